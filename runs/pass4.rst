Second full pass to GDS
=======================

Run pass-4 took the RTL of commit 310d841 from synthesis to GDS with the flow of commit
3310843 on eight threads (``make finish ECO=0``), and ran the whole
``signoff run signoff/dunnart_cre.toml --record -j 7`` on the result. The RTL is unchanged
since pass-3. The flow changed where pass-3's sign-off run and own checks called for it:

- synthesis maps each unpacked array to one register a word before it can merge the write
  ports (commit eda7b13), so that registers keep the RTL's names; pass-3's rtl check failed
  on 3,347 registers paired by the merged names;
- the clock tree balances ungated registers and early groups of registers, ends each PLL
  trunk with a second buffer at its controller, gives each unit gate the nearest scan_en
  leaf, and widens the trunk to three times the minimum (doc/plan.rst, Clock tree);
- the flow constraints add the shift mode's hold needs and a 10 ps margin at the ports after
  the tree, and bound scan_out by a minimum delay.

After the run, the flow constraints' own variables were renamed (``flow_`` prefix, in the
commit that adds this record): the name ``corner`` in the first version overwrote the clock-tree check's
variable of that name, and that check then stopped without a verdict, as it must. The
renaming changes no constraint; the stage stamps were carried over to the new content, and
the clock-tree check was run again with it.

.. image:: pass4_routing.png
   :width: 300

.. image:: pass4_clocks.png
   :width: 300

The pictures are the flow's ``final_routing`` and ``final_clocks`` views of the 6_report
stage, scaled down. ``pass4_wire_density.png`` is ``tools/wire_density.py`` on 6_final.odb:
923,162 segments, 84 x 109 tiles of 2 um, peak 1.43 of the estimated tracks.

Flow figures
------------

========================================  ===================================  =====================
Item                                      pass-4                               pass-3
========================================  ===================================  =====================
cells after synthesis                     77,635 (16,885 um2 with macros)      77,822 (16,908 um2)
registers                                 19,584                               19,604
unit clock gates after the split          6,182 (from 424)                     5,898
ungated-register and balance buffers      338 and 316 (two rounds: 261, 55)    none
hold buffers at the tree, at global route 6,310 and 367 (475 repair buffers)   6,442 and 363
global route overflow                     0                                    0
global route usage M2 to M7               46.5, 51.3, 29.7, 20.1, 13.9, 5.1%   46.5, 53.1, 30.2, ...
wire length, global and detailed          1,007,200 um and 823,577 um          1,030,550 and 845,316
vias                                      1,132,628                            1,133,505
detailed route                            0 violations after 7 iterations      0 after 7
standard cells, final                     93,410 and 5,713 taps                92,892 and 5,720
cell area (signoff placement figure)      15,759 um2; macros 5,555 um2         15,845 um2 (flow)
utilization (signoff)                     61.8%                                n/a
IR drop, flow report (slow corner)        VDD 1.15%, VSS 1.10%                 1.14%, 1.09%
========================================  ===================================  =====================

The detailed router's counts (``DRT-0199``), 1 h 34 min in all, with no other job running::

   iteration 0  33,738
   iteration 1   4,526
   iteration 2   3,132
   iteration 3      58
   iteration 4       5
   iteration 5       5
   iteration 6       0   (stubborn tiles)

Before detailed routing, timing of 4_cts.odb with wires estimated from placement at FF, in
the sign-off modes' constraints (a session a mode), gave worst hold slack of +2.0 ps (func),
+3.0 ps (shift) and +1.8 ps (capture), with the shift outputs and CHI inputs that missed in
pass-3 positive.

Sign-off run
------------

Verdict: ``SIGNOFF FAIL``, 23 checks passed; failed: rtl, drc, slack, clocks; open:
electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record (the run wrote
its 16 figures to runs/signoff.csv). Passed: lock, design, bench (18), coverage, mutants,
gatesim (24 of 24), size, equiv, structure, crossings (12 of 12), placement, macros, grid,
routing, power, ir (2.59%), lvs, corners, parasitics, constrained, exceptions, sdc, goals.

Four of the failures are pending rows with nothing left under them, which the check fails
until the row goes::

   fail pending/*: nothing fails under the pending row dunnart_cre:rtl:*: remove the row
   fail pending/rule/M6.W.3: nothing fails under the pending row dunnart_cre:drc:rule/M6.W.3
   fail pending/slew/*: nothing fails under the pending row dunnart_cre:clocks:slew/*
   fail pending/output_hold/*: nothing fails under the pending row dunnart_cre:slack:output_hold/*

Those four rows are removed from signoff/pending with this record. rtl now passes every
item, with 30 of 60,854 compare points resting on 20,000 random cycles; drc has no marker in
the 75 of 374 windows that the deck ran on (39,934 markers in 19 rules that stock blocks break
too, not judged); clock slew is 54.6 ps at most at TT. What remains is listed::

   fail hold/func/FF: -0.001101 ns, u_scoreboard.dbid_q[316]$_DFFE_PP_/QN to u_scoreboard.dbid_q[354]$_DFFE_PP_/SI; 8 of 46315 endpoints
   fail hold/shift/FF: -0.001101 ns, same path; 6 of 46335 endpoints
   fail hold/capture/FF: -0.001101 ns, same path; 8 of 46319 endpoints
   fail slew/func/SS: 330 pins over; worst _130241__split_52/SE 0.4063 ns (at most 0.32)

The slew misses are on the same pins in every mode (104 at TT, 109 at FF), all on scan_en
leaf nets. Pass-4 gave each unit gate the nearest leaf's net, which put up to 150 pins on
one leaf inverter (scan_en_leaf_net_163, INVx11), and the flow's repair, with estimated
wires, saw no violation there. Pass-3 had 135 pins at 0.366 ns. A second full run on the same
database with the four rows removed (``signoff run signoff/dunnart_cre.toml -j 7 --out
build/signoff_verify`` at commit cea55f9) ended ``SIGNOFF OPEN``: 27 checks passed (rtl,
drc, clocks and record among them, record within 2% of this run's figures); open: slack,
electrical; not applicable: frozen, antenna, rebuilt, levels, faults.

Worst slack in ps from the run's figures (``setup_slack_MODE_CORNER_ns``,
``hold_slack_MODE_CORNER_ns``)::

   mode     corner  setup    hold
   func     SS      +22.8    +6.4
   func     TT      +219.6   +2.4
   func     FF      +262.2   -1.1  (8 endpoints)
   shift    SS      +108.6   +12.2
   shift    TT      +260.9   +6.7
   shift    FF      +347.8   -1.1  (6 endpoints)
   capture  SS      +22.8    +6.4
   capture  TT      +219.6   +2.4
   capture  FF      +262.2   -1.1  (8 endpoints)

Output hold is positive everywhere (worst +42.5 ps, shift FF; pass-3 -19.0 ps). Port skew
passes in every mode and corner (mesh 23.2 ps against 62.5 ps at SS).

Own checks on the final database
--------------------------------

=====================================  =========================================
Check                                  Result
=====================================  =========================================
make vt-share                          pass, SLVT 14.89% of standard cells
make gating-share                      pass, 19,277 of 19,570 (98.50%)
make clock-tree (extracted, SS)        fail: mesh 308.5 to 409.2 ps against
                                       310 to 390, skew 53.0 ps (limit 80);
                                       trace 175.3 to 237.9 ps, skew 33.5 (pass)
make scan-shift                        pass, 16 chains (9 x 1,371, 5 x 1,370,
                                       293, 67), 1,435 shift cycles
make scan-shift-broken                 fails as it must (1,371 flops off a chain)
make occ-netlist                       pass, 12 captures
make occ-netlist-broken                fails as it must
make idle-power (extracted, TT)        pass, 2.192 mW idle against 36.914 mW, 5.94%
make idle-power-bad                    fails as it must (153.05% with gates open)
make reset-x (RTL of 310d841)          pass, 53,549 checks
=====================================  =========================================

Mesh skew fell from 104.4 ps to 53.0 ps. The window still fails at both ends: the latest
register, u_ingest.fifo_data[110], arrives at 409.2 ps with the 5% late derate, and the
earliest at 308.5 ps with the early derate. The derates alone spread one arrival by about
36 ps, and the tree's mean sits about 20 ps above 350 ps, which the root delay chains, able
only to add delay, cannot lower.

The macros' idle and full-load figures (1.160 and 30.265 mW) rest on the typical-only SRAM
views and are estimates; the idle limit is judged on standard cells.

Not run
-------

The ECO (``make eco``) was not run on this database. ``make views`` ran after the sign-off
run; its models were not read back by a parent.

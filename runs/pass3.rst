First full pass to GDS
======================

Run pass-3 took the RTL of commit 310d841 (the reset synchronizer change after the freeze,
doc/plan.rst) from synthesis to GDS with the flow of commit 3d6db90, on eight threads, and
ran the whole ``signoff run signoff/dunnart_cre.toml --record -j 7`` on the result
(commit 33af9c4 for the configuration's ``patience``). The ECO stage failed (below), so the
final database is the router's own result (``make finish ECO=0``).

.. image:: pass3_routing.png
   :width: 300

The picture is the flow's final routing view (``final_routing`` of the 6_report stage,
scaled down). ``pass3_wire_density.png`` is ``tools/wire_density.py`` on 6_final.odb: signal
wire length per 2 um tile on M2 to M7, 924,593 segments, peak 1.06 of the estimated tracks,
in the macro channel at the lower middle.

Flow figures
------------

========================================  ===================================
Item                                      pass-3
========================================  ===================================
cells after synthesis                     77,822 (16,908 um2 with macros)
instances after placement resize          83,331
unit clock gates after the split          5,898 (from 424)
hold buffers at the tree, at global route 6,442 and 363 (557 repair buffers)
global route overflow                     0
global route usage M2 to M7               46.5, 53.1, 30.2, 21.9, 12.7, 5.9%
wire length, global and detailed          1,030,550 um and 845,316 um
vias                                      1,133,505
detailed route                            0 violations after 7 iterations
standard cells, final (with 5,720 taps)   98,612 (15,845 um2); macros 5,555 um2
IR drop, flow report (slow corner)        VDD 1.14%, VSS 1.09%
========================================  ===================================

The detailed router's counts (``DRT-0199``), 1 h 22 min in all::

   iteration 0  33,368   (24 min 51 s)
   iteration 1   4,583
   iteration 2   3,136
   iteration 3      87
   iteration 4       6
   iteration 5       6
   iteration 6       0   (stubborn tiles)

Pass-2 had 2,057 after nine iterations, most of them rectangle-only markers on the clock
trunk's wide wires on M4 and M5; with the wide rule held to M6 and M7 they are gone.

ECO
---

``make eco`` listed 241 capture-mode endpoints at FF below the 5 ps hold margin (worst
-2.66 ps, ``u_chi_port.rxrsp_flit[21]``), inserted one buffer for each, and the flow's
repair added 7 hold buffers; no setup miss was found (worst +34.65 ps). 248 cells changed and
496 nets lost their wires. The detailed route then reported 4,316,709 markers after
iteration 0 and stopped with ``checkConnectivity break`` on ``chi_txdat_flit[216]`` and a
segmentation fault. Its cause has not been found (signoff/pending, eco-routed).

Sign-off run
------------

Verdict: ``SIGNOFF FAIL``, 23 checks passed; failed: rtl, drc, slack, clocks, electrical;
not applicable: frozen, antenna, rebuilt, levels, faults, record. The figures are in
runs/signoff.csv, which the run's ``--record`` wrote. Passed: lock, design, bench (18), coverage, mutants, gatesim (24 of 24 on
the final netlist), size, equiv, structure, crossings (12 of 12), placement, macros, grid,
routing, power, ir, lvs (metal traced to the pins; the kit has no LVS deck), corners,
parasitics, sdc, constrained, exceptions, goals.

Worst slack in ps from the sign-off timing reports (first path of each report), and the
check's own worst where it failed::

   mode     corner  setup    hold
   func     SS      +369.1   +31.4
   func     TT      +622.4   +17.4
   func     FF      +761.0   -2.6  (check: 7 endpoints)
   shift    SS      +258.5   +159.3
   shift    TT      +368.0   output hold -5.2 (21 endpoints)
   shift    FF      +428.7   -5.7 (11), output hold -19.0 (35 endpoints)
   capture  SS      +258.5   +10.7
   capture  TT      +368.0   +3.4
   capture  FF      +428.7   -2.6  (check: 10 endpoints)

The run's own worst setup figure is +34.6 ps (``setup_slack_ns``) and worst hold -19.0 ps.
The failing items::

   fail hold/func/FF: -0.002556 ns, chi_rxrsp_flit[21] to u_chi_port.rxrsp_flit[21]$_DFFE_PP_/D
   fail output_hold/shift/FF: -0.019032 ns, u_regs.hold_wdata_q[15]$_DFFE_PP_/QN to scan_out[8]
   fail slew/func/SS: 135 pins over; worst _130790_/SE 0.366 ns (at most 0.32)
   fail slew/func/TT (clocks): 87.326 ps (at most 60), u_occ_mesh.u_capture_sync.stage1_q$_DFF_P_/CLK
   fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width'
   fail outputs (rtl): 33 of 629 outputs differ from the RTL

DRC ran on 75 of the die's 374 windows; 41,303 markers lie in 18 rules that stock blocks
break too and are not judged. Antenna: not applicable, since the kit has no antenna rules.

Own checks on the final database
--------------------------------

=====================================  =========================================
Check                                  Result
=====================================  =========================================
make vt-share                          pass, SLVT 13.10% of cells (16.08% of area)
make gating-share                      pass, 19,296 of 19,590 (98.50%)
make clock-tree (extracted, SS)        fail: mesh 257.6 to 401.4 ps, skew 104.4;
                                       trace 163.1 to 230.6 ps, skew 39.4 (pass)
make scan-shift                        pass, 16 chains, 1,437 shift cycles
make scan-shift-broken                 fails as it must (1,372 flops off a chain)
make occ-netlist                       pass, 12 captures
make occ-netlist-broken                fails as it must
make idle-power (extracted, TT)        pass, 1.902 mW idle against 34.302 mW, 5.54%
make idle-power-bad                    fails as it must (155.69% with gates open)
make reset-x (RTL of 310d841)          pass, 53,549 checks
=====================================  =========================================

The macros' idle and full-load figures (1.160 and 30.265 mW) rest on the typical-only SRAM
views and are estimates; the idle limit is judged on standard cells.

Not run
-------

The ECO's result, and therefore a sign-off of it, does not exist. ``make views`` ran to the
end (three corners, one a session) but its models were not read back by a parent.

Release 1.1
===========

Run release-1.1 is one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit
867a131, at /work/rel11 beside the locked limits so that ``lock`` is judged, with an empty
build folder, on eight threads. No step was started by hand. The flow changed from release 1.0
in three places:

- ``make clock-tree`` measures insertion from the clock pin, without the OCV derates, at SS
  with extracted parasitics, earliest early to latest late arrival (doc/plan.rst, Clock tree)
- the ECO stage starts with a clock step at SS that swaps the mesh trunk cells that every
  mesh register shares to slower threshold voltages, keeping every outline, so nothing is
  routed again (``flow/eco.tcl``)
- ``make views`` writes the Liberty models from constraints read without ``set_load``

.. image:: release_1_1_routing.png
   :width: 300

.. image:: release_1_1_clocks.png
   :width: 300

The pictures are the flow's ``final_routing`` and ``final_clocks`` views of the 6_report
stage, at half size.

Flow
----

Every stage up to the detailed route has the inputs of release 1.0, and its results came
out the same: the router reported the same counts in every iteration (33,040, 4,401, 3,102,
42, 1, 1, 0). Stage times on eight threads; global and detailed route ran beside the
development runs of ``make views``, ``make occ-sdf`` and a timing-only sign-off run on the
same machine (see Hand-off runs), which took them 6 and 17 minutes longer than in release 1.0:

===========================  ========  =======================================
Stage                        Time      Note
===========================  ========  =======================================
synthesis                    4 min     77,609 cells
floorplan and placement      13 min
clock tree                   11 min    mesh gated root at 348.7 ps mean, estimated
global route                 72 min    most of it hold repair to 12 ps
detailed route               104 min   0 violations
ECO                          14 min    14 clock swaps, 15 hold swaps, no route
finish and GDS               8 min
===========================  ========  =======================================

The final design holds 99,277 standard cells and 5,720 taps, of which 12,990 are hold
buffers (BUFx2, RVT) from the flow's hold repair at the tree and global route stages, as in
release 1.0. The ECO added none.

Mesh insertion
--------------

The clock step's 14 swaps, in the order taken (``reports/.../5_4_eco_swaps.txt``), with the
earliest mesh arrival before and after each::

   depth 1  mesh_clk_input11947 (pin buffer)           BUFx12f SL -> L -> R   274.5 -> 291.5 ps
   depth 2  mesh_clk_local11949, u_occ_mesh gate_free,
            u_occ_mesh gate_gated (ICGx2)              SL -> L -> R           291.5 -> 311.7 ps
   depth 5  six BUFx12f below the controller's muxes   SL -> L                311.7 -> 316.0 ps

Each round of the step tried the next swap of every depth of the trunk and took the one that
widened the spread least for the delay that it added to the earliest register. The pin buffer
and the controller's gates delay both branches alike (skew stayed at 50.4 ps), while the
controller's muxes (depth 3) widen it by 5 ps for every 7 ps added to the earliest register,
because the gated branch's mux drives the heavier load, and were left as they were.

``make clock-tree`` before and after, at SS from the clock pin without derates, with the
figures counted as until release 1.0 (with the 5% derates, from the driver model ahead of
the pin) in brackets. "Before" is release-1.0's final database, which is this run's routed
database before the ECO; on it the new check fails, as it must::

   ============  ==========================  ==========================  =============
   mesh_clk      earliest (early analysis)   latest (late analysis)      skew (late)
   ============  ==========================  ==========================  =============
   before, SS    274.5 ps (283.4)            341.0 ps (383.9)            50.4 ps (52.9)
   after, SS     316.0 ps (322.4)            384.6 ps (429.3)            51.7 ps (54.3)
   after, FF     192.6 ps (193.1)            252.4 ps (276.6)            50.5 ps (53.0)
   ============  ==========================  ==========================  =============

The span from the earliest to the latest register is 66.5 ps before and 68.6 ps after,
within the window's 80 ps. The trace domain is untouched: 129.4 to 158.2 ps at SS, skew 20.0
ps (145.0 to 191.5 ps derated), and 81.5 to 100.3 ps at FF.

Hold and setup
--------------

Moving the mesh tree by 42 ps changed hold and setup little, because the delay is common to
every mesh register, the port budgets follow the mean arrival of the port registers, and the
crossings are bounded without clock latency. In the ECO's own view (each mode's constraints,
one corner a session):

==============================================  ==================  ==================
Figure                                          release 1.0         release 1.1
==============================================  ==================  ==================
hold at FF before the hold swaps, func          -1.09 ps            -1.31 ps
hold at FF before the hold swaps, capture       -0.65 ps            -1.06 ps
endpoints under the 5 ps hold margin            func 10, capture 1  func 11, capture 2
hold swaps                                      13                  15
hold at FF after the ECO (func, capture)        +5.04 ps            +5.32, +5.05 ps
setup at SS after the ECO (func, capture)       +72.95 ps           +73.39 ps
setup at SS after the ECO (shift)               +105.21 ps          +105.21 ps
==============================================  ==================  ==================

The controller's enable paths to its two trunk gates, in capture mode (func holds both
gates open), read on release-1.0's database and on a development run's ECO result with the same swaps
and SPEF:
hold at FF 122.78 and 147.82 ps before, 133.65 and 158.72 ps after (free and gated gate);
setup at SS 879.97 and 783.32 ps before, 812.45 and 731.77 ps after. The controller's
own flip-flops moved later with the local buffer that was swapped at depth 2, which
launches the enables later.

The hold buffer count stays at 12,990; this release adds none and removes none.

Sign-off
--------

``signoff run signoff/dunnart_cre.toml --release`` ran inside ``make signoff`` and ended,
after 40 minutes::

   SIGNOFF PASS dunnart_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` passed (2 of 2 items: no locked file missing or changed, the locked limits
included), because the clone stood beside the locked limits.

==================================  =====================================================
Figure                              release-1.1 (release-1.0 in brackets)
==================================  =====================================================
setup worst, all modes and corners  +73.39 ps (+72.95)
hold worst, all modes and corners   +5.05 ps at FF (+5.04)
static IR drop                      2.59% VDD, 2.48% VSS (the same)
power at the workload, TT           77.72 mW (77.74)
DRC                                 no marker in 75 of 374 windows (the same)
LVS                                 7 of 7 items
mutants, design's bench alone       26 of 30, 15 of 20 in control (the same)
coverage                            99.48% lines, 97.37% branches (the same)
RTL against the final netlist       19,631 of 19,661 registers proved, 64 random runs, no
                                    difference (the same)
record                              18 of 18 figures within 2% of runs/signoff.csv
==================================  =====================================================

The record is that of pass-5's second run; no figure left its 2%, so the file was not
written again.

Own checks
----------

All ran inside ``make signoff``, which exited with status 0.

======================  ========  ==========================================================
Check                   Result    Figures
======================  ========  ==========================================================
views                   pass      standalone SDC of all three modes read alone with no
                                  warning; the models' latest clock-to-output within -7.2 ps
                                  (SS), -8.3 (TT) and -9.7 (FF) of the block, against 15;
                                  setup and hold within 0.01 ps (doc/integration.rst)
reset-x                 pass      53,549 checks, no unknown control output
vt-share                pass      SLVT 13.57% of standard cells (13.58%), limit 28%
gating-share            pass      19,277 of 19,570 flip-flops, 98.50%, limit 90%
clock-tree              pass      mesh 316.0 to 384.6 ps at SS against 310 to 390, skew
                                  51.7 ps; trace 129.4 to 158.2 ps, skew 20.0 ps
scan-shift              pass      16 chains: 9 x 1,371, 5 x 1,370, 293, 67
scan-shift-broken       pass      fails on chain 5 of the cut copy and on no other
occ-netlist             pass      12 captures
occ-netlist-broken      pass      fails with the mesh gated root held open
idle-power              pass      2.220 against 36.071 mW, 6.15% (6.19%), limit 15%
idle-power-bad          pass      153.28% with every clock gate held open, so the check fails
======================  ========  ==========================================================

Hand-off runs
-------------

``make occ-sdf`` at SS and FF ran on a development build of the release commit: a clean clone
of 867a131 whose build folder started from release 1.0's routed database, so that only its ECO
and finish stages ran, while release-1.1 was routing. Its ECO made the same 29 swaps, and its
final netlist has the same SHA-256 as release-1.1's (``6_final.v``, 1deb1b0e76de...). Both
corners passed: 12 captures, 16 chains clean, no SDF message; the mesh capture pulses were
618.2 to 626.4 ps wide at SS (625.8 to 633.6 in release 1.0, the controller's gates and muxes
now being slower) and 628.4 to 629.9 ps at FF, the trace pulses 719.0 to 719.3 and 716.5 ps.
``make occ-sdf-broken`` was not run again; its check is unchanged since release 1.0, where it
failed as it must.

The same development build gave a timing-only sign-off run (8 of 8 timing checks pass, setup
+73.39 ps, hold +5.05 ps), ``make views`` and ``make clock-tree`` with the figures above. The
controller's enable figures above were read on an earlier development run of the same ECO on
release 1.0's routed database, whose swaps are those of this run.

What failed or was not checked
------------------------------

- The review findings without a fix (R1 and R14 are high) and the testbench's limits stay
  listed in ``signoff/pending``.
- The DRC check ran on 75 of 374 windows, as signoff chooses for a die of this size.
- The rebuilt views (LEF, Liberty) are not judged by signoff: no ``[[rebuilt]]`` entry.
- Detailed route ran beside the development runs and took 104 minutes, against 87 in
  release 1.0; its results are the same.

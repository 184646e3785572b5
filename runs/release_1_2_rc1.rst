Release 1.2, first release run
==============================

Run release-1.2-rc1 is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit
0e4fa27 with an empty build folder, on twelve threads, started at 02:50 UTC. It lays out the
RTL of commit 0489c05, in which an answer I without data from a buffer line's owner frees that
line, with the flow of release-1.2-dev2. Its ``make signoff`` also runs ``make occ-sdf`` at
SS and FF once the sign-off run has ended (commit 0e4fa27). The run fails: the mesh clock
misses its insertion window, five apb clock pins exceed the clock slew limit, and the record
of release-1.2-dev2 no longer holds its setup slack.

.. image:: release_1_2_rc1_routing.png
   :width: 300

.. image:: release_1_2_rc1_clocks.png
   :width: 300

The pictures are the flow's ``final_routing`` and ``final_clocks`` views of the 6_report
stage, at half size. The third is the clock tree step's ``cts_mesh_clk`` view of the mesh
tree (latency against the tree's order, SS, estimated wires), at half size:

.. image:: release_1_2_rc1_cts_mesh.png
   :width: 300

Flow
----

===========================  ========  ==============================================
Stage                        Time      Note
===========================  ========  ==============================================
synthesis                    5 min     80,199 cells
floorplan and placement      14 min
clock tree                   13 min    worst setup +0.9 ps on estimated wires after
                                       repair; 6,095 hold buffers
global route                 113 min   no overflow; 1,764 hold buffers; the slew check
                                       found no pin over 256 ps
detailed route               108 min   0 violations in the seventh iteration
ECO                          19 min    clock step failed (below); 22 hold swaps
finish and GDS               10 min
===========================  ========  ==============================================

The router's counts by iteration were 34,038, 4,527, 2,813, 46, 12, 12 and 0, against 24,038,
3,950, 2,687, 55, 11, 11 and 0 in release-1.2-dev2. GDS was written at 07:32, 4 h 41 min
after the start.

The mesh tree left the clock tree step with 69.9 ps of skew at SS, against 43.9 ps in
release-1.2-dev2, and 81.3 ps from the earliest to the latest register. The ECO's clock step
swaps trunk cells, which move every mesh register together, so it cannot bring a spread over
74 ps into its window of 313 to 387 ps (the specification's 310 to 390 ps less 3 ps each
side)::

   ECO clock before: mesh 276.7 to 358.0 ps, skew 69.9 ps, window 313.0 to 387.0 ps
   ECO clock after: mesh 303.8 to 385.6 ps, skew 66.9 ps
   Error: eco.tcl, 301 the mesh tree stays outside 313.0 to 387.0 ps: 303.8 to 385.6 ps

The flow went on with the swapped trunk, so the ECO's hold and setup steps ran and the run
reached GDS, with the ECO marked failed. The setup step found no endpoint under 3 ps at SS,
the hold sessions made 22 swaps at FF (7 in func, 15 in capture), and the setup check after
them read +50.63 ps in func and +49.87 ps in shift and capture at SS.

In the clock tree picture one branch near the middle of the tree arrives about 30 ps after
its neighbours, and the west and east edges hold the earliest registers. ``make clock-tree``
names the extremes at SS: the earliest, 303.8 ps, is ``u_reconstructor.crc_seen_q[29][1]``
behind an ungated-register buffer (``mesh_clk_gated_ungated_*``, BUFx4 SLVT) at the west
edge, (19.1, 188.5) um; the latest, 385.6 ps, is ``u_chi_port.u_wdb.queue_data_q[1][248]``
behind a four-register split of a unit clock gate (ICGx5 SLVT) on leaf
``clkbuf_leaf_566_mesh_clk_gated``, near the north edge at (114.9, 204.1) um.

Sign-off
--------

``signoff run --release`` took 53 minutes beside the views and the own checks::

   SIGNOFF FAIL dunnart_cre (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

The two failures::

   fail slew/func/TT: 127.63 ps (at most 60), u_regs.prdata[18]$_SDFFE_PN0P_/CLK; 5 of 19596 pins over
   fail excepted_endpoints: 58342, recorded as 58476 (within 0.02)
   fail setup_slack_ns: 0.049865, recorded as 0.011528 (within 0.025)

The same clock slew failure is printed for shift and capture. The five pins hang on the apb
leaf net ``clknet_2_3__leaf_apb_clk_root_regs`` (17 sinks), whose BUFx12f driver stands at
(80.9, 106.1) um while its sinks run from y = 3.0 um (the APB read-data registers beside the
south edge's APB pins) to y = 139.9 um, a leaf 137 um tall. The record's setup slack is 38 ps
better than release-1.2-dev2's, over the 25 ps that the record allows, and the record was
not renewed from this run.

==================================  =================================  ===================
Figure                              release-1.2-rc1                    release-1.2-dev2
==================================  =================================  ===================
setup worst, all modes and corners  +49.87 ps (shift, capture, SS)     +11.53 ps
setup worst, func                   +50.63 ps (SS)                     +11.53 ps
hold worst, all modes and corners   +5.14 ps (FF)                      +5.02 ps
signal slew worst                   304.8 ps (FF), none over 320       310.8 ps
clock slew worst                    127.6 ps (TT), 5 pins over 60      56.8 ps
mesh insertion at SS, clock pin     303.8 to 385.6 ps, skew 66.9       322.2 to 383.7, 44.5
trace insertion at SS, clock pin    128.3 to 164.0 ps, skew 27.4       127.5 to 157.2, 21.0
static IR drop from the M9 pins     1.64% VDD, 1.63% VSS at 78.8 mW    1.64%, 1.63% at 79.0
synthesized cells                   80,190                             79,517
placed cells                        102,461                            101,390
wire length                         849,099 um                         864,047 um
router violations                   0                                  0
DRC markers, 75 of 374 windows      0                                  0
LVS                                 7 of 7                             7 of 7
RTL against the final netlist       19,642 of 19,672 registers         60,854 of 60,884
                                    proved, 629 of 629 outputs         points
gate-level bench                    24 of 24                           24 of 24
mutants, design's bench alone       26 of 30, 15 of 20                 26 of 30, 16 of 20
coverage, design's bench alone      99.9% lines, 98.6% branches        99.9%, 98.6%
==================================  =================================  ===================

Own checks and views
--------------------

- ``make views``: the SDC of each mode reads alone, and the models pass their check at SS,
  FF and TT
- ``make clock-tree`` fails: mesh 303.8 to 385.6 ps at SS against 310 to 390 ps
- ``make reset-x`` passes (53,549 checks); ``make vt-share``: 12.56% SLVT;
  ``make gating-share``: 98.50% (19,288 of 19,582)
- ``make scan-shift`` passes (16 chains, 8 x 1,371, 6 x 1,372, 293 and 67);
  ``make occ-netlist``: 12 captures pass, and the copy with the mesh gated root held open
  fails as it must
- ``make idle-power``: 6.53% (2.436 against 37.303 mW at TT), limit 15%; the copy with every
  clock gate held open reads 150.76% and fails as it must
- ``make occ-sdf`` in this run is the flat simulation of commit 0e4fa27, which had overrun its
  7,200 s time-out twice on release-1.2-dev2's database. Both corners were stopped by hand
  three minutes after their simulations started, at 08:48, because the grouped simulation of
  commit 0e26b13 had by then passed on this run's database (below). ``make signoff`` then
  ended with its failure, 5 h 58 min after the start.

Checks outside the run
----------------------

``make occ-sdf`` of commit 0e26b13 (the grouped netlist) ran at SS and FF on this run's final
database, side by side beside its sign-off run, from a worktree whose ``GATESIM_DIR`` lay
outside the run's build folder. Both corners passed, SS in 51 minutes and FF in 46:

.. code-block:: none

   SS: OCC SDF PASS (12 captures); full shift 1436 cycles, 16 of 16 chains clean; 0 SDF errors and warnings
       mesh pulses 626.2 to 631.5 ps wide, 1250.0 apart; trace 718.4 to 718.7, 1428.6 apart
   FF: OCC SDF PASS (12 captures); full shift 1436 cycles, 16 of 16 chains clean; 0 SDF errors and warnings
       mesh pulses 630.8 to 631.7 ps wide, 1250.0 apart; trace 716.0, 1428.6 apart

The grouped copy held 102,470 cells and 73,767 wire delay cells in 401 groups.

The ECO's clock step of commit 553b196, which goes on with the early registers' own clock
drivers when no trunk step fits, ran alone on this run's routed database and its ECO SPEF. It
took the mesh domain from the trunk steps' 303.8 to 385.6 ps to 312.3 to 385.6 ps (skew
58.6 ps) in two rounds of 991 and 236 slower drivers, and then stopped: the earliest
register, ``u_decoder.alloc_rec[196]``, is behind a gate that is already RVT on a leaf that
also feeds later registers. That meets the specification's 310 ps but not the ECO's 3 ps
margin, and it is a trial of one ECO session, not a layout result.

The clock tree step of commit 1212090, which moves the loads of each apb tree net that lie
more than 20 um from its driver behind buffers of their own, ran alone on this run's
placement. With placement-estimated wires at the flow's default corner, the worst apb clock
pin slew read 33.9 ps (54 loads behind 14 buffers), against 88.3 ps on this run's own clock
tree database and 63.9 ps with a reach of 40 um. This run's routed slew on the failing leaf
was 40 ps over its estimate, so the trial does not show the limit after routing.

Register arrivals at SS (``make clock-tree``, this run): 607 mesh registers arrive before
310 ps, behind 121 ICGx3 SLVT gates and 26 BUFx4 SLVT ungated-register buffers, and 360 arrive
after 360 ps, almost all behind ICGx5 SLVT splits on leaves 565 to 581 and 1361 to 1424 of
``mesh_clk_gated``, which the clock tree step had already sized up as late groups.

Release 1.2, third development run
==================================

Run release-1.2-dev3 is ``make signoff SIGNOFF_ARGS=--record`` on fourteen threads in a clean
clone of commit 1aeb96b, with an empty build folder, started at 02:14 UTC. Its clock tree
step stopped or was stopped three times, and each time the clone was brought to the next
commit and ``make signoff SIGNOFF_ARGS=--record`` was started again, which redid the stages
from the clock tree on (the earlier stages' inputs did not change). The last start, at 03:48,
was on commit 42f0a9b, whose flow inputs every later commit of this round keeps. It lays out
the RTL of commit 0489c05, as release-1.2-rc1 did, with these changes to the flow:

- the clock tree step's mesh balance works from the late end (``flow/cts.tcl``, Balance):
  the late groups are sized up as before, then every group more than 25 ps before the 99th
  percentile of the groups' arrivals gets a BUFx4 ahead of it, at most four groups a buffer,
  in rounds until none is early, and a balance buffer whose groups end more than 10 ps after
  the reference is sized up to a BUFx8
- each apb tree net's loads beyond 20 um from its driver move behind buffers, level by level,
  until none is left (commit 1212090, and ``flow/cts.tcl``, APB leaves)
- the clock tree step and global route report the worst clock pin slew
- ``make signoff`` starts the grouped ``make occ-sdf`` at SS and FF beside the sign-off run
- fourteen threads in place of twelve (``Makefile``)

.. image:: release_1_2_dev3_routing.png
   :width: 300

.. image:: release_1_2_dev3_clocks.png
   :width: 300

The pictures are the flow's ``final_routing`` and ``final_clocks`` views of the 6_report
stage, at half size. The third is the clock tree step's ``cts_mesh_clk`` view of the mesh
tree (latency against the tree's order, the flow's default corner, estimated wires), at half
size; one branch near the middle still ends about 30 ps after its neighbours:

.. image:: release_1_2_dev3_cts_mesh.png
   :width: 300

Clock tree
----------

The first three starts of the clock tree step, all on the same placement:

=======  ==========================================  =============================================
Commit   Balance                                     Outcome
=======  ==========================================  =============================================
1aeb96b  band 20 ps under the 99th percentile,       stopped by its own check: ``get_pins`` given
         taken again each round                      the list of names found no macro clock pin
5005a5f  the same, each pin found alone              stopped by hand after four rounds: the
                                                     reference climbed from 377.4 to 397.4 ps
                                                     (1,591, 791, 382 and 764 buffers)
f29cb4e  band 25 ps, reference taken once            stopped by hand: 352.4 to 411.2 ps after
                                                     1,845 buffers, one group 34 ps late
42f0a9b  at most four groups a buffer, overshooting  the run below
         buffers sized up
=======  ==========================================  =============================================

The step's log on commit 42f0a9b (placement-estimated wires, SS; a group's arrival is the mean
of its registers')::

   Mesh groups after the tree: 6228 mesh groups, min 274.1, p1 311.0, median 352.5, p99 371.9, max 389.8 ps, spread 115.6 ps
   Late groups: 407 leaf buffers and gates sized up
   Balance reference: 377.4 ps, the 99th percentile of the mesh groups
   Balance round 0: 6228 mesh groups, reference 377.4 ps, 3078 delayed behind 1252 buffers
   Balance round 1: 6228 mesh groups, reference 377.4 ps, 703 delayed behind 472 buffers
   Balance round 2: 6228 mesh groups, reference 377.4 ps, 125 delayed behind 105 buffers
   Balance round 3: 6228 mesh groups, reference 377.4 ps, 18 delayed behind 16 buffers
   Balance round 4: no group earlier than 352.4 ps
   Mesh groups after 1845 balance buffers: 6228 mesh groups, min 352.4, p1 352.7, median 371.4, p99 380.8, max 411.2 ps, spread 58.8 ps
   Mesh groups after 1 overshooting balance buffers sized up: 6228 mesh groups, min 352.4, p1 352.7, median 371.4, p99 380.8, max 392.2 ps, spread 39.8 ps
   Root mesh_clk_gated: mean arrival 366.6 ps
   APB leaves: 54 loads moved behind buffers of their own
   APB leaves: worst apb clock pin slew 33.9 ps on estimated wires

The latest groups all sit on leaves 565, 566 and 570 of ``mesh_clk_gated``, behind BUFx12f
leaf buffers that the late sizing had put there. The mean of the gated root was above 350 ps,
so no root delay buffer went in. The step then inserted 6,796 hold buffers and took 30 minutes
in all, against 13 in release-1.2-rc1.

``make clock-tree`` with placement-estimated wires (the platform's wire model, not the step's)
on the step's database read the mesh domain at 291.2 to 355.0 ps at SS, skew 44.4 ps.

A trial of the same step with the late sizing left out, on the same placement in a clone of
its own, needed 1,086 groups delayed behind 929 balance buffers, and ended at 346.9 to
387.2 ps (median 355.7, p99 375.3, root mean 357.3 ps); ``make clock-tree`` with estimated
wires read 286.4 to 348.6 ps, skew 43.1 ps. The late sizing thus moved the 99th percentile from
371.9 to 377.4 ps and doubled the balance buffers, for a latest group 5 ps later.

Global route
------------

Global route took 112 minutes, 92 of them in ``repair_timing``, which inserted 7,337 hold
buffers (1,764 in release-1.2-rc1). No layer overflowed (M3 at 52.9% of its resources, M7 at
3.7%)::

   SLEW CHECK: 0 pins over 256 ps at global route
   CLOCK SLEW: worst 62.1 ps at u_scoreboard.g_payload_32.u_payload.u_ram/rclk, 1 clock pins over 60 ps at global route

The clock slew line is at the slowest loaded corner (SS); the sign-off run judges clock slew
at TT. Eight of the nine macros have a clock pin driven by a balance buffer (a BUFx4, or the
BUFx8 of the one overshooting buffer, which drives both clock pins of
``u_scoreboard.g_payload_32.u_payload.u_ram``) placed between the macro's own buffer and its
pins, because the balance counts a macro clock pin as a group (read from the global route
database).

Detailed route
--------------

Detailed route took 108 minutes (peak 40.1 GB) and ended with 0 violations in the seventh
iteration. The router's counts by iteration were 34,767, 4,702, 3,137, 94, 7, 7 and 0, against
34,038, 4,527, 2,813, 46, 12, 12 and 0 in release-1.2-rc1.

ECO
---

The ECO took about 25 minutes. Its clock step brought the mesh tree into the window with two
trunk swaps of the pin buffer and three rounds of slower flavours on the early registers' own
clock drivers (157, 8 and 1)::

   ECO clock before: mesh 291.5 to 365.7 ps, skew 56.6 ps, window 313.0 to 387.0 ps
   ECO clock: depth 1 swapped (mesh_clk_input13043 BUFx12f_ASAP7_75t_L): mesh 297.6 to 372.1 ps, skew 56.6 ps
   ECO clock: depth 1 swapped (mesh_clk_input13043 BUFx12f_ASAP7_75t_R): mesh 308.5 to 383.3 ps, skew 56.6 ps
   ECO clock: 157 early drivers swapped: mesh 311.8 to 383.3 ps, skew 52.9 ps
   ECO clock: 8 early drivers swapped: mesh 312.9 to 383.3 ps, skew 52.3 ps
   ECO clock: 1 early drivers swapped: mesh 313.0 to 383.3 ps, skew 52.3 ps
   ECO clock after: mesh 313.0 to 383.3 ps, skew 52.3 ps

After routing, the mesh registers thus spread over 74.2 ps, against 39.8 ps between the
groups' means on the clock tree step's estimate and 63.8 ps from register to register in
``make clock-tree`` with placement-estimated wires; the earliest routed register sat behind a
unit gate, the latest behind a sized-up ICGx5 on leaf 566, as in release-1.2-rc1.

The setup step found four endpoints under 3 ps in func at SS (worst -16.15 ps) and mended them
with one swap. The hold sessions at FF made 8 swaps in func and 4 in capture; three capture
endpoints, u_regs.hold_wdata_q[14], [13] and [11], stayed under the ECO's 5 ps margin at 2.94,
3.68 and 3.91 ps. The setup check after them read::

   ECO func: setup worst 10.72 ps
   ECO shift: setup worst 51.33 ps
   ECO capture: setup worst 10.72 ps

Sign-off
--------

GDS was written at 08:29, 6 h 15 min after the first start and 4 h 41 min after the last
(clock tree 30 min, global route 112, detailed route 108, ECO 18, finish and GDS 10).
``signoff run --record`` took about 53 minutes beside the views, the own checks and both
``make occ-sdf`` corners, and ended::

   SIGNOFF PASS dunnart_cre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` reads N/A here because the clone has no locked limits beside it; the record was
written, not compared, and ``runs/signoff.csv`` of this round is that file::

   figures: bench_replay_cycles_per_request=1.987 bench_workload_start_ns=488.9 bench_workload_end_ns=1480.1 synth_cells=80190 die_area_um2=36385 core_area_um2=34820 cell_area_um2=16671 wire_length_um=8.5275e+05 power_mw=82.9 period_ns=1.25 setup_slack_ns=0.010721 hold_slack_ns=0.002938 timed_endpoints=1.9067e+05 exceptions=42 excepted_endpoints=58342 max_delays_ns=13.679 multicycles=11

==================================  =================================  ===================
Figure                              release-1.2-dev3                   release-1.2-rc1
==================================  =================================  ===================
setup worst, all modes and corners  +10.72 ps (func, capture, SS)      +49.87 ps
setup worst, shift                  +51.33 ps (SS)                     +49.87 ps
hold worst, all modes and corners   +2.94 ps (capture, FF)             +5.14 ps
clock slew (signoff clocks)         pass, figure clock_slew_ps 25.73   127.6 ps, 5 pins over
mesh insertion at SS, clock pin     313.0 to 383.3 ps, skew 52.3       303.8 to 385.6, 66.9
trace insertion at SS, clock pin    128.2 to 164.2 ps, skew 27.7       128.3 to 164.0, 27.4
static IR drop from the M9 pins     1.65% (11.5 mV) at 82.9 mW         1.64% at 78.8 mW
synthesized cells                   80,190                             80,190
cell area                           16,671 um2                         16,456 um2
wire length                         852,748 um                         849,099 um
router violations                   0                                  0
==================================  =================================  ===================

Own checks and views, as printed by ``make signoff`` by 09:23:

- ``make views``: the SDC of each mode reads alone, and the models pass their check at SS,
  FF and TT
- ``make clock-tree`` passes at SS on the routed database: mesh 313.0 to 383.3 ps (skew
  52.3 ps), trace 128.2 to 164.2 ps (27.7 ps); apb, not judged, 177.0 to 260.5 ps
- ``make reset-x`` passes (53,549 checks); ``make vt-share``: 13.57% SLVT;
  ``make gating-share``: 98.50% (19,288 of 19,582)
- ``make scan-shift`` passes (16 chains, 1,436 shift cycles), and the cut copy fails on chain
  5 alone; ``make occ-netlist``: 12 captures pass

Not yet run
-----------

``make occ-netlist-broken`` then passed (the copy with the mesh gated root held open fails),
and ``make idle-power`` printed ``IDLE POWER PASS``; its ratio was not read for this record.
``make occ-sdf`` passed at SS and at FF beside the sign-off run, in about 70 minutes each
(12 captures, a full shift of 1,436 cycles with 16 of 16 chains clean, 0 SDF errors and
warnings). ``make idle-power-bad`` then passed, and ``make signoff`` exited 0 at 09:47, 7 h 33
min after the first start.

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

Not yet run
-----------

At the time of this record the run was in detailed routing (its third iteration, 4,111
violations after the second, against 4,527 in release-1.2-rc1). Detailed route, the ECO, GDS,
the sign-off run with ``--record``, the views and the own checks, ``make clock-tree`` on the
routed database among them, had not ended, so no routed clock, slew or timing figure of this
run is stated here.

ECO 1.2, development run
========================

Run eco-1.2-dev is the first run of release 1.2's functional ECO (doc/plan.rst, Release 1.2
ECO) on the final database of release 1.1, taken from run release-1.1's build folder, whose
netlist is that of commit 867a131. It ran stage by stage with ``make eco_finish`` from the
working tree of commit 681243c, on eight threads, with the patched design's bench run
beside it. It decided the form of the ECO and gave the bounds of the size goals. It is not
a release run.

Patch
-----

The RTL patch changes three units. Synthesis of the released RTL with each of R14's two
fixes alone gave the figures that chose the fix (doc/design_review.rst, R14):

==========================================  ===========  ==========  ===================
Synthesis of the released RTL               cells        area (um2)  flip-flops and gates
==========================================  ===========  ==========  ===================
release 1.1                                 77,609       16,863      (base)
pool of ``SB_ENTRIES`` grants               +2,327       +338        +416
drop of entries that wait for a grant       +253         +25         0
eco/rtl.patch                               +531         +68         0
==========================================  ===========  ==========  ===================

``tools/eco_netlist.py`` compared 22,048 roots of the release's synthesized netlist with the
patched one. 13,383 have the same structure, 8,595 differ in structure and were proved equal
(random patterns, then Yosys), and 70 changed: the drain's state and flush registers (5),
the reconstructor's answer registers (5) and every scoreboard entry's ``valid_q`` and
``done_q`` (60). The plan copies 1,217 cells and reuses 497 database nets (260 equal by
structure, 237 by proof). It adds no register and changes no clock gate. The tool found no
change when both netlists were the release's, found a gate changed by hand in ``u_wdb``, and
the plan applied to the database's netlist was proved equal to the patched netlist on all 70
roots.

Patch session
-------------

From ``flow/eco_patch.tcl``'s report::

    plan build/eco/plan.tcl: 1217 new cells (0 ties), 0 flops, 0 clock gates, 70 pins reconnected, 0 registers removed
    sweep: 229 cells removed
    placement: 1217 new cells legalized, mean move 0.85 um, largest 5.83 um (eco_cell_304)
    timing at the 70 endpoints of new cells before repair: setup 19.5 ps, hold 13.8 ps
    repair: 0 buffers added, 0 new cells resized
    cells: 1217 added, 229 swept, 0 registers removed, 0 start cells moved or resized
    nets: 2732 to route (1217 new, 1515 changed lost their wires)

The session took 10 minutes, most of it in the incremental global route of the changed
nets. The timing figures rest on placement estimates. signoff's frozen check on the patched,
unrouted database read 1,217 cells added, 229 removed, none moved or resized, and 2,321 nets
whose wires differ, with pins and outline unchanged and the 229 removed cells as the only
placement changes. These figures set the goals in doc/plan.rst.

A partial sign-off run of ``signoff/dunnart_cre_eco.toml`` with the patched database in
place of the final one (``--only frozen,goals,structure,equiv``) gave::

    PASS  structure    7 of 7 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 121 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  frozen       4 of 4 items passed, 178 s
            note: placement: frozen.except allows 229 changes
            pass cells_added: 1217 (at most 1300)
            pass cells_removed: 229 (at most 250)
            pass nets_rerouted: 2321 (at most 3000)

So the patched netlist equals the patched RTL's synthesis register by register, and the
change stays inside the goals before routing. The goals check itself reported an error,
because the limits' other goals need figures that this partial run does not measure.

Bench
-----

The patched design's bench passed its 12 runs (``make eco_bench`` configuration with
coverage and mutants, 18 of 18 items). Lines 99.5% and branches 97.4% by the design's own
bench. Mutants: control 14 of 20 by the design's own bench (the bar is 14), all modules 25
of 30 by it (the bar is 26), 27 of 30 with the test-mode bench. The new survivor, 5, is the
enable of the drain's word registers, which the re-read of R1 leaves with no observer
(pending row ``dunnart_cre_eco:mutants:all``). Survivor 109 (``cgrant_q[3]`` stuck at 1),
caught in an earlier run of the same bench with tool time-outs a third as long, survived
here, so its catch rests on a time-out and not on a check. On the released RTL the new
disarm segments for R1 and R6 and the retry segments for R14 fail, as they must.

Route
-----

A 160-cell test plan with three new flops, a new clock gate, a removed register and a
moved output port routed first (53 minutes, 34.7 GB): the router reported 2,175, 123, 92
and 0 violations, every marker on a rerouted net or on a pin of a new flop, and finish and
GDS ran clean with all 19,551 scan flops on the 16 chains. No DRT-1231 stop occurred.

The patch's own route (``flow/eco_route.tcl``, eight threads, up to eight iterations) gave
many more markers than the test plan, for 2,732 nets against 628::

    [INFO DRT-0199]   Number of violations = 18309.
    [INFO DRT-0267] cpu time = 03:13:41, elapsed time = 00:25:27, memory = 32216.55 (MB), peak = 34791.08 (MB)
    [INFO DRT-0199]   Number of violations = 8879.
    [INFO DRT-0267] cpu time = 03:22:33, elapsed time = 00:26:54, memory = 33178.18 (MB), peak = 35805.21 (MB)
    [ERROR DRT-1231] Pin u_scoreboard.slot_q\[146\]$_DFFE_PP_/D does not have access point

The stop came seven minutes into the third iteration, on the input of a register that the
patch did not touch and whose net is not among the 2,732. As the route session is written
for this case, that net lost its wire and the detailed route started again from pin access,
so a second attempt costs as much as the first (about an hour), because every iteration
sweeps the whole die. The second attempt did worse, not better::

    [INFO DRT-0199]   Number of violations = 26993.
        Completing 30% with 24511 violations.

It was stopped there, 30% into its second iteration, as a route that was not converging in
the time left. The swap sessions, finish, the sign-off run on the routed database and the
own checks on the ECO's database did not run.

The picture (``make eco_image``, from the patched database before the route) shows where
the new cells went, drawn in red and grown by 0.5 um, with the macros in blue.

.. image:: eco_1_2_dev_cells.png
   :width: 300

1,043 of the 1,217 new cells lie in a 60 x 75 um corner at the lower left, beside the
scoreboard's entry registers, because each copied cone is placed at the centroid of its
pins, and most of them read and drive the same 60 registers. That corner was already at the
block's density before the patch, so the new cells fill every gap there, and the router's
markers of the first iteration are likely to sit there too. This was not checked before the
session ended.

Not run or not known
--------------------

- The ECO's routed, extracted timing, its hold after the swap sessions, and every sign-off
  check that needs its final database (rtl, equiv and frozen after route, goals, DRC, LVS,
  IR, timing).
- Whether 18,309 markers after the first iteration, against 2,175 for the test plan, come
  from the crowded corner, as the picture suggests, or from the number of nets. The next run
  should read the router's markers by place and layer, and spread the scoreboard's new
  cones (a smaller plan, or placement with padding) before it routes again.
- The release run (``make signoff SIGNOFF_ARGS=--release`` from a clean clone), which
  remains pending as ``eco-release-1-2``.

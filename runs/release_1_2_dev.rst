Release 1.2, development run
============================

Run release-1.2-dev is the first layout of the release 1.2 RTL: ``make finish`` and then
``signoff run signoff/dunnart_cre.toml`` in a worktree of commit 2175d31 (stages up to the
clock tree from ac8bf35, whose flow inputs are the same), with an empty build folder, on
eight threads, beside bench, coverage and mutant runs of four threads or fewer. It changes
the layout inputs of release 1.1 in two places:

- the flow constraints give ``scan_en`` its 4.0 ns budget on ``scan_clk`` from the mean
  register arrival in shift, with the multicycles to the PLL clocks of the capture mode,
  instead of a 10 ns bound with no hold check (``constraints/dunnart_cre_flow.sdc``)
- the M7 and M8 straps of the grid run at a 10.8 um pitch instead of 21.6 um
  (``flow/pdn.tcl``)

.. image:: release_1_2_dev_routing.png
   :width: 300

.. image:: release_1_2_dev_clocks.png
   :width: 300

The pictures are the flow's ``final_routing`` and ``final_clocks`` views of the 6_report
stage, at half size.

Flow
----

===========================  ========  ==============================================
Stage                        Time      Note
===========================  ========  ==============================================
synthesis                    4 min     79,757 cells
floorplan and placement      16 min    worst setup +90.7 ps at SS on estimated wires
clock tree                   10 min    mesh gated root at 350.6 ps mean, estimated;
                                       5,941 hold buffers
global route                 91 min    no overflow, M7 at 5.7% of its tracks; 6,654 hold
                                       buffers
detailed route               130 min   0 violations in the ninth iteration
ECO                          13 min    17 clock swaps, 23 hold swaps, no route; the
                                       setup check failed in func and capture
finish and GDS               10 min
===========================  ========  ==============================================

The router's counts by iteration were 34,263, 4,641, 3,402, 77, 6, 5, 5, 9 and 0, against
33,040, 4,401, 3,102, 42, 1, 1 and 0 in release 1.1. The denser M7 straps took no signal
layer over its capacity at global route::

   M6              589440         85674           14.53%             0 /  0 /  0
   M7              599739         34373            5.73%             0 /  0 /  0
   Total          4639613       1442456           31.09%             0 /  0 /  0

The ECO's clock step brought the mesh tree into its window in six swaps::

   ECO clock before: mesh 268.0 to 337.1 ps, skew 57.0 ps, window 313.0 to 387.0 ps
   ECO clock after: mesh 315.1 to 381.1 ps, skew 50.8 ps

Slew at global route
--------------------

The flow's check at global route found 20 pins over 256 ps (the 320 ps limit less the
repair's 20% margin), and the run went on, because the check only leaves a file that fails
``make signoff``. Thirteen of them are the loads of one net, ``net11769``, which a BUFx3
that placement's repair inserted drives from ``u_chi_port.u_wdb.queue_head_q`` to 14 write
data gates of the buffer's first macro. Its loads span 67 um along the macro's pin edge,
and the router took it on M2 and M3. With the routed wires extracted, at SS::

   _080584_/A1                           310.00  352.37  -42.37 (VIOLATED)
   _080658_/A1                           310.00  334.30  -24.30 (VIOLATED)
   _103296_/A1                           310.00  321.54  -11.54 (VIOLATED)

The wire, not the driver, sets that slew. In a trial session on the routed database, SLVT
in place of LVT for the BUFx3 and for the inverter of the second net brought the worst pin
only to 339.7 ps, so a swap of the kind the ECO makes cannot mend it. The net needs a second
buffer, placed among its loads, which the next layout run must give it by a slew repair
after the hold repair at global route, or an ECO that routes a new cell.

Setup after the ECO
-------------------

Hold came out at +5.97 ps (func), +5.47 ps (shift) and +4.94 ps (capture) at FF after the
hold swaps, but the ECO's setup check at SS failed in func and capture, where the same three
paths miss::

   u_chi_port.u_wdb.g_macro[0].u_sram.u_ram/wd_in[42] (fakeram7_64x256) 1540.83 1572.65  -31.82 (VIOLATED)
   u_chi_port.u_wdb.g_macro[0].u_sram.u_ram/wd_in[41] (fakeram7_64x256) 1540.83 1567.32  -26.49 (VIOLATED)
   u_chi_port.u_wdb.g_macro[0].u_sram.u_ram/wd_in[18] (fakeram7_64x256) 1540.83 1563.16  -22.33 (VIOLATED)

Each starts at ``u_reconstructor.rc_dat_line``, the line that an answer from the shadow looks
up in the write-data buffer, runs through the buffer's lookup and its write-data select, and
ends at a write-data pin of the first macro through two hold buffers (BUFx2, RVT, 110 ps
together) that the flow's hold repair put there for the macro's 50 ps hold time. The
macro's clock pin is also 43 ps earlier than the launching register's. At placement the
same paths had +90.7 ps on ideal clocks. Total negative slack is -80.64 ps, and shift is
met at +123.31 ps.

The ECO mends only hold, by slower flavours, and checks setup without mending it. In a
trial session on the final database, SLVT for the three buffers and the OR3
that the three paths share took the worst to -8.58 ps. A setup step of faster flavours on
these paths, with a hold check at FF after each swap, is what the ECO lacks.

Sign-off
--------

``signoff run signoff/dunnart_cre.toml`` ran on the final database after ``make finish``, in
43 minutes, with ``make clock-tree``, ``vt-share``, ``gating-share``, ``idle-power``,
``scan-shift``, ``occ-netlist`` and ``views`` beside it::

   SIGNOFF FAIL dunnart_cre (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compares with release 1.1's figures in ``runs/signoff.csv``, which this run was
not meant to renew (no ``--record``). The other two failures are the misses above::

   fail setup/func/SS: -0.031818 ns (at least 0), u_reconstructor.rc_dat_line[0]$_DFFE_PP_/QN to u_chi_port.u_wdb.g_macro[0].u_sram.u_ram/wd_in[42]; 3 of 45718 endpoints miss, by 0.08064 ns in all
   fail slew/func/SS: 14 pins over; worst _080584_/A1 0.3524 ns (at most 0.32), _080579_/A1 0.3522 ns (at most 0.32)

==================================  =================================  ===================
Figure                              release-1.2-dev                    release-1.1
==================================  =================================  ===================
setup worst, all modes and corners  -31.82 ps (func, capture, SS)      +73.39 ps
setup worst, shift                  +123.31 ps (SS)                    +105.21 ps
hold worst, all modes and corners   +4.94 ps (FF)                      +5.05 ps
scan_en setup worst                 +220.5 ps (shift, SS)              not timed
static IR drop, from the M9 pins    1.63% VDD, 1.62% VSS               2.59%, 2.48%
power at the workload, TT           77.22 mW                           77.72 mW
DRC                                 no marker in 75 of 374 windows     the same
LVS                                 7 of 7 items                       7 of 7
mutants, design's bench alone       25 of 30, 16 of 20 in control      26 of 30, 15 of 20
coverage, design's bench alone      99.7% lines, 97.9% branches        99.5%, 97.4%
RTL against the final netlist       60,860 of 60,890 points proved,    19,631 of 19,661
                                    the rest in random cycles          registers proved
placed cells                        100,761                            99,277
wire length                         848,237 um                         812,284 um
==================================  =================================  ===================

Own checks on the final database: mesh insertion 315.1 to 381.1 ps at SS with 50.8 ps skew,
trace 130.7 to 164.5 ps with 24.9 ps (``make clock-tree``, pass); SLVT 12.30% of cells;
19,288 of 19,582 flip-flops behind a clock gate (98.50%); idle power 6.42% of full load
(2.283 against 35.560 mW); shift through all 16 chains and 12 captures of both controllers
pass. ``make views`` wrote the views and passed the SDC checks and the SS model check, but the FF model's latest clock to output is 15.6 and 18.1 ps early on ``chi_txdat_flitv`` and ``chi_txdat_flit[23]``, over the 15 ps bound, so the target stopped before TT. ``make occ-sdf`` was not run.

The flow's own drop report (6_report, at its own power of 42.1 mW at SS) reads 0.68% on
both nets, against 1.12% and 1.07% in release 1.0.

What failed or went unchecked
-----------------------------

- setup at three macro pins and slew on one net, as above; neither has been mended
- the release's figures are not recorded, and no ``--release`` run has been made
- the ECO has no setup step, and a route of new cells was not tried

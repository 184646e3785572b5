Release 1.2, second development run
===================================

Run release-1.2-dev2 is the layout of the release 1.2 RTL at commit 4dd6cf3: ``make signoff
SIGNOFF_ARGS=--record`` in a worktree of commit 2def6d6 that was brought to commit 1104889
(benches and documents only, the same stage hashes) before the sign-off run started, with an empty build folder, on twelve threads, beside bench and mutant runs of four
threads or fewer. It changes release-1.2-dev's inputs in four places:

- an answer from a record takes a buffer line only when its recorded owner is the record's
  requester (``rtl/cre_reconstructor.sv``)
- the write-data buffer selects its macros' write data by the queue head alone, without
  ``read_go``, and keeps the queue head in entry 0, so no select by queue position sits in
  front of the 512 write-data pins (``rtl/cre_wdb.sv``)
- a slew repair after hold repair at global route (``flow/grt_check.tcl``), and a setup step
  of faster flavours in the ECO (``flow/eco.tcl``)
- twelve threads in place of eight (``Makefile``)

.. image:: release_1_2_dev2_routing.png
   :width: 300

.. image:: release_1_2_dev2_clocks.png
   :width: 300

The pictures are the flow's ``final_routing`` and ``final_clocks`` views of the 6_report
stage, at half size.

Flow
----

===========================  ========  ==============================================
Stage                        Time      Note
===========================  ========  ==============================================
synthesis                    4 min     79,526 cells
floorplan and placement      13 min
clock tree                   13 min    worst setup +0.3 ps on estimated wires after
                                       repair; 6,063 hold buffers
global route                 93 min    no overflow, M7 at 4.2% of its tracks; 3,542 hold
                                       buffers; the second slew repair found nothing
detailed route               74 min    0 violations in the seventh iteration
ECO                          13 min    8 clock swaps in 4 steps, 3 setup swaps, 16 hold
                                       swaps, no route
finish and GDS               8 min
===========================  ========  ==============================================

The router's counts by iteration were 24,038, 3,950, 2,687, 55, 11, 11 and 0, against 34,263,
4,641, 3,402, 77, 6, 5, 5, 9 and 0 in release-1.2-dev. The slew check at global route read::

   SLEW CHECK: 0 pins over 256 ps at global route

The ECO's clock step brought the mesh tree into its window in four swaps of the trunk::

   ECO clock before: mesh 282.9 to 342.1 ps, skew 43.9 ps, window 313.0 to 387.0 ps
   ECO clock after: mesh 322.2 to 383.7 ps, skew 44.5 ps

After it, func missed setup at SS by 15.5 ps on the enables of two clock gates, which the
new setup step mended with three swaps before the hold sessions::

   ECO setup func: place8512 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, _134157__split_49/ENA -15.54 -> -1.79 ps
   ECO setup func: wire19765 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_L, _134157__split_49/ENA -1.79 -> 11.53 ps
   ECO setup func: _085168_ INVx3_ASAP7_75t_L -> INVx3_ASAP7_75t_SL, _133762__split_53/ENA 2.06 -> 15.16 ps
   ECO setup func: 16 endpoints below 3 ps at SS, 16 mended, 0 short

The worst path still starts at ``u_reconstructor.rc_dat_line`` and runs through the write-data
buffer's line lookup, but it now ends at the enables of the clock gates of the ingest FIFO's
output registers (``u_ingest.fifo_data``) in place of 512 write-data pins. The hold sessions at FF then mended 11 endpoints in func and 4 in capture and left the setup
swaps alone, and the setup check at SS read +11.53 ps in func and capture and +64.22 ps in
shift.

Sign-off
--------

``signoff run`` took 60 minutes beside the views and the own checks::

   SIGNOFF FAIL dunnart_cre (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Each failure was only a pending row that had nothing left to fail under::

   fail pending/setup/*/SS: nothing fails under the pending row dunnart_cre:slack:setup/*/SS: remove the row
   fail pending/slew/*: nothing fails under the pending row dunnart_cre:electrical:slew/*: remove the row
   fail pending/*: nothing fails under the pending row dunnart_cre:record:*: remove the row

The three rows were removed, with the record that the run wrote, in commit 9e8a77b, and a
second ``signoff run`` on the same database passed (Verdict).

==================================  =================================  ===================
Figure                              release-1.2-dev2                   release-1.2-dev
==================================  =================================  ===================
setup worst, all modes and corners  +11.53 ps (func, capture, SS)      -31.82 ps
setup worst, shift                  +64.22 ps (SS)                     +123.31 ps
scan_en setup, shift                +68.7 ps (SS)                      +220.5 ps
hold worst, all modes and corners   +5.02 ps (FF)                      +4.94 ps
signal slew worst                   310.8 ps (FF), none over 320       352.4 ps, 14 over
clock slew worst                    56.8 ps (TT)
static IR drop from the M9 pins     1.64% VDD, 1.63% VSS at 79.0 mW    1.63%, 1.62% at 77.2
synthesized cells                   79,517                             79,748
placed cells                        101,390                            100,761
wire length                         864,047 um                         848,237 um
router violations                   0                                  0
DRC markers, 75 of 374 windows      0                                  0
LVS                                 7 of 7                             7 of 7
RTL against the final netlist       60,854 of 60,884 points proved     60,860 of 60,890
gate-level bench                    24 of 24                           24 of 24
mutants, design's bench alone       26 of 30, 16 of 20                 25 of 30, 16 of 20
coverage, design's bench alone      99.9% lines, 98.6% branches        99.7%, 97.9%
==================================  =================================  ===================

Own checks and views
--------------------

``make signoff`` ran every own check and the views beside the sign-off run:

- ``make views``: the SDC of each mode reads alone, and the models match the block at SS, FF
  and TT. The latest clock to output of the models reads early by at most 6.1 ps (SS), 8.0
  (FF) and 6.3 (TT) on the CHI outputs, within the 15 ps bound
- ``make clock-tree``: mesh 322.2 to 383.7 ps, skew 44.5 ps, trace 127.5 to 157.2 ps, skew
  21.0 ps, at SS from the clock pin
- ``make vt-share``: 13.09% SLVT; ``make gating-share``: 98.50% (19,287 of 19,581)
- ``make scan-shift``: 16 chains (8 x 1,371, 6 x 1,372, 293, 67) pass, and the cut copy fails
  on its chain 5 only; ``make occ-netlist``: 12 captures pass, and the copy with the mesh
  gated root held open fails
- ``make reset-x`` passes (53,549 checks)
- ``make idle-power``: 6.51% (2.437 against 37.452 mW at TT), limit 15%
- ``make occ-sdf`` at SS and FF, run side by side beside the sign-off run, failed at both
  corners on its 7,200 s time-out, after the simulation had printed all twelve captures
  (two pulses on the captured domain's roots, none on the other's) but before its verdict
  line, so the controllers' captures with routed delays are not signed off on this run

Verdict
-------

The second ``signoff run signoff/dunnart_cre.toml`` on the same database, at commit 9e8a77b
(pending rows removed, record renewed), took 45 minutes::

   SIGNOFF PASS dunnart_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed its 19 items against the renewed file. This was not a release run: the
release bars (``--release``) were not applied, the flow was not run from a clean clone, and
the design's bench caught 26 of 30 mutants, which the release bar of 26 would pass. Every own
check of ``make signoff`` and the views passed. Release 1.2 is signed off only by
``make signoff SIGNOFF_ARGS=--release`` from a clean clone, which has not been run.

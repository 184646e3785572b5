Release 1.0
===========

Run release-1.0 is one ``make signoff SIGNOFF_ARGS='--release --record'`` from a clean clone
of commit 2d9eaad with an empty build folder, on eight threads, followed by
``signoff run signoff/dunnart_cre.toml --release`` on the same build. The flow changed from
run pass-5 in the ECO stage only:

- the ECO mends hold by threshold-voltage swaps on the data path, which keep every cell's
  outline and pins, so nothing is routed again (``flow/eco.tcl``, doc/plan.rst)
- it reads each mode's own constraints at FF, one corner a session, and checks each mode's
  setup at SS afterwards
- it extracts in a session of its own that writes only the SPEF, because extraction
  rewrites the database's wires and drops the router's patches

.. image:: release_1_0_routing.png
   :width: 300

.. image:: release_1_0_clocks.png
   :width: 300

The pictures are the flow's ``final_routing`` and ``final_clocks`` views of the 6_report
stage, at half size.

Flow
----

Every stage up to the detailed route has the inputs of run pass-5, and its results came out
the same: the stage hashes match, the router reported the same counts in every iteration
(33,040, 4,401, 3,102, 42, 1, 1, 0), and the ECO made the same swaps as on pass-5's routed
database. Stage times on eight threads:

===========================  ========  =======================================
Stage                        Time      Note
===========================  ========  =======================================
synthesis                    4 min     77,609 cells
floorplan and placement      13 min
clock tree                   11 min
global route                 66 min    most of it hold repair to 12 ps
detailed route               87 min    0 violations, 36.6 GB peak
ECO                          7 min     13 swaps, no route
finish and GDS               7 min
===========================  ========  =======================================

The ECO's 13 swaps (``reports/.../5_4_eco_swaps.txt``)::

   func     place8208  BUFx2 L -> R, _078040_ AO21x1 SL -> L -> R   wd_in[134]  -1.09 -> 6.12 ps
   func     9 more buffers and AO21x1 cells on WDB macro inputs    2.03 to 4.91 -> 5.32 to 7.73 ps
   capture  u_chi_port.chi_txreq_flit[71] SDFHx1 L -> R            s2_hold_q[12]/SI  -0.65 -> 9.70 ps

Hold at FF after the ECO is +5.04 ps in func and capture in the ECO's own view. In shift
the ECO saw no endpoint under 5 ps, because OpenSTA does not time the registers behind clock
gates whose SE is held at 1 (``eco-shift-gated``); the one shift miss of pass-5 lay on the
func path that was mended. Setup worst stayed at +72.95 ps in func and capture and +105.21 ps
in shift.

Sign-off
--------

The ``signoff run`` inside ``make signoff`` stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``, because
``--release`` and ``--record`` cannot be combined. The release run was then started by hand
on the same build, as below, and the Makefile's note now says ``SIGNOFF_ARGS=--release``.

``signoff run signoff/dunnart_cre.toml --release -j 8`` on the build of ``make signoff``
ended, after 37 minutes::

   SIGNOFF PASS dunnart_cre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

==================================  =====================================================
Figure                              release-1.0 (pass-5 in brackets)
==================================  =====================================================
setup worst, all modes and corners  +72.95 ps (+72.95)
hold worst, all modes and corners   +5.04 ps (-1.09, 2 endpoints)
static IR drop                      2.59% VDD, 2.48% VSS (the same)
signal slew worst                   282 ps on a unit gate's ENA at SS, limit 320
DRC                                 no marker in 75 of 374 windows
LVS                                 7 of 7 items
mutants, design's bench alone       26 of 30, 15 of 20 in control
record                              18 of 18 figures within 2% of runs/signoff.csv
==================================  =====================================================

The record is that of pass-5's second run. The hold figure moved by 6.1 ps, inside the
2% of the period that the record allows, so the file was not written again.

Own checks
----------

======================  ========  ==========================================================
Check                   Result    Figures
======================  ========  ==========================================================
views                   fail      standalone SDC of all three modes read alone with no
                                  warning; the SS model's latest clock-to-output 28.9 ps over
                                  the block's, against 15 (``views-model-output``)
reset-x                 pass
vt-share                pass      SLVT 13.58% of standard cells, limit 28%
gating-share            pass      19,277 of 19,570 flip-flops, 98.50%, limit 90%
clock-tree              fail      mesh 283.4 to 383.9 ps at SS against 310 to 390, skew
                                  52.9 ps; trace 145.0 to 191.5 ps, skew 21.0 ps
scan-shift              pass      16 chains: 9 x 1,371, 5 x 1,370, 293, 67
scan-shift-broken       pass      fails on chain 5 of the cut copy and on no other
occ-netlist             pass      12 captures
occ-netlist-broken      pass      fails with the mesh gated root held open
idle-power              pass      2.233 against 36.087 mW, 6.19%, limit 15%
idle-power-bad          pass      153.26% with every clock gate held open, so the check fails
======================  ========  ==========================================================

``make signoff`` therefore failed, on the sign-off call, views and clock-tree.

Hand-off runs
-------------

- ``make views`` ran inside ``make signoff``. It stops at the first corner whose model check
  fails, so the FF and TT model checks were run by hand with the target's two commands; FF
  passes and TT fails (doc/integration.rst, Timing model).
- ``make occ-sdf`` at SS and FF and ``make occ-sdf-broken`` at SS ran on a database built by
  the release commit's ECO and finish stages from run pass-5's routed database, while the
  release run was routing. Its final netlist has the same SHA-256 as release-1.0's
  (``6_final.v``, d6e7c0d51a6f...), and its ``6_final.spef`` is the same apart from the
  date line. Both corners passed (doc/controller_simulation.rst). ``make occ-sdf-broken`` failed on the
  open mesh gated root with no SDF message, as it must.
- ``make idle-power`` ran inside ``make signoff`` (doc/idle_power.rst).

What failed or was not checked
------------------------------

- The mesh insertion window (``clock-insertion-skew``) and the model's clock-to-output
  (``views-model-output``) stay open.
- The DRC check ran on 75 of 374 windows, as signoff chooses for a die of this size.
- The rebuilt views (LEF, Liberty) are not judged by signoff: no ``[[rebuilt]]`` entry.

Runs
====

Each row is one run of the flow on the full design (``dunnart_cre``, ``SB_ENTRIES`` = 32 up to
place-4 and 30 from place-5) at the
slow corner, with scan flops, clock gates, 5% derates and 40 ps of setup uncertainty. Slacks are
in ps with ideal clocks until the tree is built. Area is standard cells plus macros. Overflow is the
global placer's density overflow until global routing gives its own.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - place-1
     - global placement, stopped
     - n/a
     - n/a
     - n/a
     - 0.63
     - n/a
     - n/a
     - `place_scan_enable.rst`_
   * - place-2
     - global placement, failed
     - n/a
     - n/a
     - n/a
     - 0.63
     - n/a
     - n/a
     - `place_scan_enable.rst`_
   * - place-3
     - detailed placement
     - not kept
     - not kept
     - not kept
     - not kept
     - n/a
     - not kept
     - `place_scan_enable.rst`_
   * - place-4
     - detailed placement
     - +11
     - 0
     - -8
     - 0.100
     - n/a
     - 19,295
     - `place_first.rst`_

   * - place-5
     - detailed placement
     - +175
     - 0
     - -13
     - 0.193
     - n/a
     - 16,875 (synthesis)
     - `place_timing.rst`_
   * - pass-1
     - clock tree and global route trials, stopped
     - not kept
     - not kept
     - 17,699 hold buffers at the limit, then 6,865
     - stopped, then 0
     - n/a
     - not kept
     - `clock_tree_first.rst`_
   * - pass-2
     - detailed route, stopped in iteration 9
     - no violation found at global route
     - 0
     - repaired at global route (365 buffers)
     - 0
     - 2,057 (router, iteration 8)
     - 21,233 (global route)
     - `first_full_pass.rst`_
   * - pass-3
     - GDS and full sign-off (ECO failed, router's result)
     - +34.6 (signoff, all modes and corners)
     - 0
     - -19.0 (shift output hold, FF); -2.6 on registers
     - 0
     - 0 (router); 2 M6.W.3 in signoff's drc
     - 21,400 (final, 15,845 cells and 5,555 macros)
     - `pass3.rst`_

   * - pass-4
     - GDS and full sign-off (no ECO, router's result)
     - +22.8 (signoff, all modes and corners)
     - 0
     - -1.1 (scan hops, FF)
     - 0
     - 0 (router and signoff's drc)
     - 21,314 (final, 15,759 cells and 5,555 macros)
     - `pass4.rst`_

   * - pass-5a
     - clock tree trials on a placement
     - n/a
     - n/a
     - 5 ps margin at the tree
     - n/a
     - n/a
     - n/a
     - `pass5a_tree.rst`_

   * - pass-5
     - GDS and full sign-off from a clean clone (ECO stopped, router's result)
     - +73.0 (signoff, all modes and corners)
     - 0
     - -1.09 (FF, 2 endpoints)
     - 0
     - 0 (router and signoff's drc)
     - 21,634 (final, 16,079 cells and 5,555 macros)
     - `pass5.rst`_
   * - release-1.0
     - GDS and release sign-off from a clean clone of 2d9eaad, ECO by swaps
     - +73.0 (signoff, all modes and corners)
     - 0
     - +5.04 (FF)
     - 0
     - 0 (router and signoff's drc)
     - 21,634 (final, 16,079 cells and 5,555 macros)
     - `release_1_0.rst`_
   * - release-1.1
     - GDS and release sign-off in one make signoff from a clean clone of 867a131, mesh trunk and hold by swaps
     - +73.4 (signoff, all modes and corners)
     - 0
     - +5.05 (FF)
     - 0
     - 0 (router and signoff's drc)
     - 21,634 (final, 16,079 cells and 5,555 macros)
     - `release_1_1.rst`_
   * - eco-1.2-dev
     - functional ECO on release-1.1's final database: plan and patch, detailed route stopped
       by DRT-1231, second attempt stopped as not converging
     - +19.5 at the new endpoints (placement estimates)
     - n/a
     - +13.8 at the new endpoints (placement estimates)
     - n/a (the incremental global route prints none)
     - 8,879 after the first attempt's second iteration, 26,993 after the second attempt's first
     - n/a
     - `eco_1_2_dev.rst`_

   * - release-1.2-dev
     - GDS from make finish on 2175d31 (new RTL, scan_en constraints, M7 and M8 at 10.8 um),
       then signoff run: fails slack, electrical and record
     - -31.8 (signoff, func and capture at SS)
     - -80.6
     - +4.94 (FF)
     - 0
     - 0 (router and signoff's drc)
     - 21,812 (final, 16,257 cells and 5,555 macros)
     - `release_1_2_dev.rst`_
   * - release-1.2-dev2
     - GDS from make signoff --record on 2def6d6 (RTL of 4dd6cf3: record answers and the
       write-data select; slew repair after hold repair, ECO setup step, twelve threads)
     - +11.5 (signoff, func and capture at SS)
     - 0
     - +5.02 (FF)
     - 0
     - 0 (router and signoff's drc)
     - 21,960 (final, 16,405 cells and 5,555 macros)
     - `release_1_2_dev2.rst`_
   * - release-1.2-rc1
     - GDS from make signoff --release on a clean clone of 0e4fa27 (RTL of 0489c05: given-up
       buffer lines freed); fails clocks (apb clock slew), record and the mesh insertion window
     - +49.9 (signoff, shift and capture at SS)
     - 0
     - +5.14 (FF)
     - 0
     - 0 (router and signoff's drc)
     - 22,011 (final, 16,456 cells and 5,555 macros)
     - `release_1_2_rc1.rst`_
   * - release-1.2-dev3
     - GDS from make signoff --record on a clean clone of 42f0a9b (RTL of 0489c05; mesh
       balance from the late end, apb leaves split to every level, fourteen threads);
       SIGNOFF PASS without the release bars, record renewed
     - +10.7 (signoff, func and capture at SS)
     - 0
     - +2.94 (FF)
     - 0
     - 0 (router and signoff's drc)
     - 22,226 (final, 16,671 cells and 5,555 macros)
     - `release_1_2_dev3.rst`_


.. _release_1_2_rc1.rst: release_1_2_rc1.rst
.. _release_1_2_dev3.rst: release_1_2_dev3.rst
.. _release_1_2_dev.rst: release_1_2_dev.rst
.. _release_1_2_dev2.rst: release_1_2_dev2.rst
.. _eco_1_2_dev.rst: eco_1_2_dev.rst
.. _release_1_0.rst: release_1_0.rst
.. _release_1_1.rst: release_1_1.rst
.. _pass3.rst: pass3.rst
.. _pass5.rst: pass5.rst
.. _pass5a_tree.rst: pass5a_tree.rst
.. _pass4.rst: pass4.rst
.. _place_timing.rst: place_timing.rst
.. _clock_tree_first.rst: clock_tree_first.rst
.. _first_full_pass.rst: first_full_pass.rst
.. _place_scan_enable.rst: place_scan_enable.rst
.. _place_first.rst: place_first.rst

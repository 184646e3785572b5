Placement: first full-size result
=================================

.. image:: place.png
   :width: 320

The run synthesized the RTL, swapped in scan flops, placed the macros and pins by script, built
the grid, stitched sixteen chains after global placement and finished detailed placement. The
picture shows the FIFO column on the west edge, the write-data buffer in the north-east and the
shadow and payload macros in the south-east.

The RTL of this run was the working tree at 21:39, while the pipelining changes for 800 MHz
were being made, so it matches no commit exactly. The run is kept for its floorplan, placement
and check results; the timing record of the committed RTL is the next placement run.

Synthesis
---------

From the synthesis report (slow corner, before scan)::

   81581 1.74E+04 cells
   Chip area for module '\dunnart_cre': 17397.332520
     of which used for sequential elements: 5990.076360 (34.43%)

There are 20,524 flops, 444 unit clock gates and four controller gates. A hierarchical
synthesis with the stock script put about 41,000 cells in the scoreboard (3,800 of them in the
age matrix) and 37,600 in the snoop and response reconstructor. These are estimates, since that
synthesis infers no clock gates.

Floorplan and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core (width x height)
     - 166.3 x 216.0 um
   * - utilization at the floorplan, cells and macros, taps left out
     - 53.15%
   * - placed instances, taps included
     - 86,919
   * - standard-cell area after placement
     - 13,740 um2
   * - SLVT share of placed cells
     - 6.7%
   * - flops behind a clock gate
     - 98.5%
   * - scan chains
     - 14 of 1,439 to 1,440 (mesh), 1 of 293 (trace), 1 of 67 (APB)

Timing after detailed placement, ideal clocks, flow constraints (test pins free, clock muxes on
the functional clocks)::

   worst slack max 11.22
   tns max 0.00
   worst slack min -8.14

.. list-table::
   :header-rows: 1

   * - group
     - worst setup slack (ps)
     - worst path
   * - mesh_clk
     - +11
     - scan flop to ``wd_in[199]`` of a write-data buffer macro, 1149 ps through 16 cells
   * - trace_clk
     - +499
     - ``trace_ready_q`` to the ``trace_ready`` pin
   * - apb_clk
     - +4778
     - ``apb_penable`` to ``pslverr``
   * - bounded paths
     - +143
     - ``mesh_rst_n`` to ``chi_txdat_flitv``

The hold figure is before the clock tree and hold repair.

Checks
------

- The supply check after detailed placement found both nets whole::

     [INFO PSM-0040] All shapes on net VDD are connected.
     [INFO PSM-0040] All shapes on net VSS are connected.
- The floorplan and scan check passed on this database (``FLOORPLAN CHECK PASSED``). On a copy
  with one write-data buffer turned to R90, and with a settings file whose top signal layer was
  M8, it failed as it should::

     FAIL u_chi_port.u_wdb.g_macro\[1\].u_sram.u_ram has orientation R90
     FAIL 1728 rows or cells inside macro keep-outs
     FAIL signal routing reaches M8
     FLOORPLAN CHECK FAILED: 3 findings

- ``signoff run --early`` on this database passed in all three modes::

     PASS  placement    2 of 2 items passed, 7 s
     PASS  exceptions   3 of 3 items passed, 213 s
     PASS  constrained  26 of 26 items passed, 213 s
     PASS  sdc          32 of 32 items passed, 214 s
     SIGNOFF PARTIAL dunnart_cre (not signed off): 5 passed

  The same check on the previous run's global placement noted that the hold false paths on the
  crossings are false paths inside one clock in shift mode, where both ends run on
  ``scan_clk``. They rest on the argument in the constraints (no D pin is sampled while
  ``scan_en`` is high) and have no proof or bench assertion yet.

Not checked
-----------

The clock tree, routing, extraction and every sign-off timing figure are still to come. The
bench part of CI (``signoff run --only lock,design,bench``) and ``.ci/run`` as a whole were not
run. The flow from synthesis to detailed placement took about 21 minutes on eight threads, over
the 20 minutes that CI aims at, with the early check adding about four more.

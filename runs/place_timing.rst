Placement: pipelined RTL at 30 entries
======================================

.. image:: place_5.png
   :width: 320

This run (place-5) took commit 3801603 from a clean checkout through synthesis, the floorplan,
scan stitching and detailed placement with ``make place``, then ``make timing``, ``make check``,
``make early`` and ``make image``. It is the first placement of committed RTL, with
``SB_ENTRIES`` at 30 (`sizing.rst`_) and the reset, gate-enable and TX link paths pipelined.
The drain fix of commit 0e7f7b2 came after it and is not in this database.

Cause and fix
-------------

Before the pipelining, a placement of the same flow in a separate session gave -361 ps on
``mesh_clk``. The worst paths ran from the synchronized mesh reset to the CHI control outputs
(10 levels, through the reset's buffer tree), from the root gate enable into the FIFO macros'
read enable (14 levels), and from the TX link state into the write-data buffer's write data
(18 levels). Each reset synchronizer now has a port copy of its last stage for the outputs,
and ``engine_on`` and ``beat_ready`` are registered from next-state terms. Synthesis had also
merged the FIFO's Gray read pointer into the next-pointer logic, which took the crossing out
of its bound; the pointer's Gray copy now follows ``head_q``.

Results
-------

From ``make timing`` (slow corner, ideal clocks, scan flops, clock gates, 5% derates, 40 ps
setup and 8 ps hold uncertainty)::

   worst slack max 174.77
   tns max 0.00
   worst slack min -13.08
   placed standard cells 76610, SLVT 8.0%, flops 19594, behind a clock gate 98.5%

.. list-table::
   :header-rows: 1

   * - group
     - place-4 (RTL between commits, 32 entries)
     - place-5 (3801603, 30 entries)
     - worst path in place-5
   * - mesh_clk setup
     - +11 ps
     - +175 ps
     - buffer write data into ``wd_in[151]`` of a fakeram7_64x256, 11 cells
   * - trace_clk setup
     - +499 ps
     - +522 ps
     - trace reset synchronizer to ``trace_ready``
   * - apb_clk setup
     - +4,778 ps
     - +5,084 ps
     - ``apb_penable`` to ``prdata``
   * - hold (before the tree)
     - -8 ps
     - -13 ps
     - port register to a fakeregfile_64x64 write data pin, fast corner

.. list-table::
   :header-rows: 1

   * - figure
     - place-5
   * - cells after synthesis
     - 77,649 (16,875 um2 with macros)
   * - placed standard cells
     - 76,610
   * - core
     - 34,756 um2, about 163.6 x 212.5 um, height over width 1.299
   * - utilization at the floorplan
     - 53.13%
   * - global placement density overflow at the end
     - 0.193
   * - SLVT share
     - 8.0%
   * - flops behind a clock gate
     - 98.5%
   * - scan chains
     - 14 of 1,371 to 1,372 (mesh), 1 of 293 (trace), 1 of 67 (APB)

The floorplan and scan check passed (``FLOORPLAN CHECK PASSED``), and ``signoff run --early``
on ``3_place.odb`` passed placement, constrained, exceptions and sdc in all three modes
(``SIGNOFF PARTIAL``). Its lock check was not applicable there, because the clean checkout
stood outside the project folder. The hold misses are left to the clock tree stage, which
repairs hold at the fast corner.

Not checked
-----------

The clock tree, routing, extraction and every sign-off timing figure are still to come, so
skew and insertion delay, which will take part of the setup margin, are not known. The
placed instance count is 53% over the plan's 50,000. The layout picture shows mostly the
power grid, because the straps are drawn over the cells.

.. _sizing.rst: sizing.rst

Dunnart-CRE controller simulation
=================================

Each PLL domain has its own clock controller, ``u_occ_mesh`` on ``mesh_clk`` (800 MHz) and
``u_occ_trace`` on ``trace_clk`` (700 MHz), both instances of ``cre_occ``. A controller
drives a gated and a free root, each an ICG on the PLL clock followed by an AO22 clock mux
that selects ``scan_clk`` in shift. In capture the fall of the retimed ``scan_en`` is
synchronized to the PLL clock and opens both ICGs of the domain that ``test_capture_sel``
picks for exactly two PLL cycles. The apb root has only a mux.

This note records the netlist simulation of both controllers with the delays of the
placed and routed design. The zero-delay runs (``make occ-netlist``, ``make scan-shift``)
check the same logic and stay as they are.

Simulation
----------

The run is repeated at SS and at FF:

.. code-block:: none

   make occ-sdf GATESIM_CORNER=SS
   make occ-sdf GATESIM_CORNER=FF
   make occ-sdf-broken GATESIM_CORNER=SS

One OpenROAD session per corner reads that corner's Liberty and the database, writes the
netlist with the same renames as the zero-delay runs, extracts the routes with the kit's
rules and writes the SDF with ``write_sdf``. Only the clock definitions and the port
environment are read (``constraints/dunnart_cre_clocks.sdc``), because the case analysis of
the mode constraints would leave the scan clock's arcs through the muxes without delays.
The SS run takes the late delays of its SDF and the FF run the early ones.

Icarus (``-gspecify``) annotates every standard cell and the wires that can move a clock
edge, a shift or a controller's decision (see below). It reads the netlist in groups of
cells, with each of those wires as a delay cell (Grouped netlist, below). The cell models are
generated from the kit's Liberty as for the zero-delay runs, with one zero-delay specify
path for each delay arc (``liberty_cells.py --timed``). The testbench is
``checks/occ_sdf_tb.sv``, with the probe list of ``checks/gatesim_clocks.py`` and the chain
list of ``checks/gatesim_chains.py``. It follows the sequence of the zero-delay controller
check:

#. Functional mode in reset and disarmed: the free roots carry every PLL edge, and the gated
   roots stop once the disarmed engine is out of reset.
#. Test mode entered in reset, then twelve captures, each after eight shift cycles. The
   domains alternate, and ``scan_en`` falls 0.5, 2.1 or 4.0 ns after a ``scan_clk`` rise,
   with ``scan_clk`` running or held through the capture window.
#. A full shift through all 16 chains, checked at every ``scan_out`` after exactly the
   chain's length.
#. Back to functional mode in reset with ``scan_clk`` held.

The probes are the five roots (the mux outputs) and three registers on each root with no
unit clock gate in between. A probe rise is assigned to the last rise of its PLL clock or of
``scan_clk`` within 1 ns before it. Each probe's delay from either source is learned at its
first rise and must stay within 1 ps afterwards. The run fails on any of these:

- a probe that is unknown, rises with no source edge, or changes delay
- a high or low phase shorter than 560 ps
- a window whose edge counts differ from the expected ones (every PLL edge on an open root,
  none on a closed one, exactly two in the captured domain, none in the other domain, every
  ``scan_clk`` edge on the apb root)
- a capture pulse at a PLL root whose spacing differs from the PLL period by more than 1 ps
- a chain with a mismatch
- any SDF error or warning from Icarus, a time-out, or no pass line

Results
-------

Both corners passed on the final database of commit 2d9eaad (see "Database" below), with
every standard cell annotated and no SDF message from Icarus.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - SS
     - FF
   * - captures passed
     - 12 of 12
     - 12 of 12
   * - PLL pulses per capture, captured domain (gated and free root)
     - 2 and 2
     - 2 and 2
   * - PLL pulses per capture, other domain
     - 0
     - 0
   * - mesh root pulse width, spacing (ps)
     - 625.8 to 633.6, 1250.0
     - 630.5 to 631.9, 1250.0
   * - trace root pulse width, spacing (ps)
     - 719.0 to 719.3, 1428.6
     - 716.5, 1428.6
   * - clock pin to root, PLL (ps): mesh gated, mesh free, trace gated, trace free, apb
     - 129.2, 164.9, 88.0, 85.9, 176.3
     - 78.9, 94.2, 48.4, 47.4, 83.6
   * - clock pin to probed registers, PLL (ps)
     - 163.7 to 350.2
     - 95.4 to 216.3
   * - full shift
     - 16 of 16 chains clean in 1,435 cycles
     - 16 of 16 chains clean in 1,435 cycles
   * - cells annotated, functional wires left without delay
     - 98,796 and 182,426
     - 98,796 and 182,426
   * - SDF errors and warnings
     - 0
     - 0

The apb root carried every ``scan_clk`` edge of each capture window (3 with ``scan_clk``
running, 1 with it held). Each corner took about 110 minutes with the release run's detailed
route on the same machine. The SDF session reported 589 drivers without parasitics, all of
them without a load (unread inputs, the tree's dummy loads, unused tie and macro outputs),
and none with a load.

Database
~~~~~~~~

The simulations ran while run release-1.0 was routing, on a database built by the release
commit's ECO and finish stages from run pass-5's routed database. Run pass-5 and run
release-1.0 have the same stage inputs up to the detailed route, and the flow is repeatable
at eight threads. The final netlists of the two databases are compared in
runs/release_1_0.rst.

Trial on a clock-tree database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran both corners on a database taken through the clock tree from the RTL of commit
f6134d7, with wire parasitics estimated from placement (``GATESIM_PARASITICS=placement``).
The estimate leaves 558 drivers without parasitics, whose wires then have no delay, so
these figures show that the check works and are not the hand-off result.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - SS
     - FF
   * - captures passed
     - 12 of 12
     - 12 of 12
   * - PLL pulses per capture, captured domain (gated and free root)
     - 2 and 2
     - 2 and 2
   * - PLL pulses per capture, other domain
     - 0
     - 0
   * - mesh root pulse width, spacing (ps)
     - 631.8 to 636.6, 1250.0
     - 633.6 to 634.2, 1250.0
   * - trace root pulse width, spacing (ps)
     - 722.5 to 723.2, 1428.6
     - 720.4, 1428.6
   * - clock pin to root, PLL (ps): mesh gated, mesh free, trace gated, trace free, apb
     - 148.8, 177.5, 128.1, 134.6, 188.8
     - 97.3, 110.5, 80.7, 84.3, 105.7
   * - clock pin to probed registers, PLL (ps)
     - 234.6 to 392.0
     - 142.6 to 259.7
   * - full shift
     - 16 of 16 chains clean in 1,435 cycles
     - 16 of 16 chains clean in 1,435 cycles
   * - cells and wires annotated
     - 92,004 cells, 72,709 wires
     - 92,004 cells, 72,709 wires
   * - SDF errors and warnings
     - 0
     - 0

The chains are 9 x 1,371, 5 x 1,370, 293 and 67 flip-flops long. The apb root carried every
``scan_clk`` edge of each capture window (3 with ``scan_clk`` running, 1 with it held).
Each corner took about 85 minutes, of which roughly half is the annotation.

Grouped netlist
---------------

Icarus finds each SDF cell, and each pin of an ``INTERCONNECT``, by a linear search of the
scope that holds it. In the flat netlist that scope holds all of about 100,000 cells, so the
annotation alone grows with the square of the cell count: on the database of run
release-1.2-dev2 it had not ended after 36 minutes beside a detailed route, and both corners
overran the 7,200 s time-out twice, once beside the sign-off run and once beside the flow.
``checks/gatesim_group.py`` therefore writes a copy of the netlist, the SDF and the probe
list in which the same cells, in the netlist's order, sit in modules of 256 cells under the
top (397 groups). A net that joins two groups becomes a port of each, an output in the group
of its driver and an input elsewhere, and the top keeps its own ports.

Icarus annotates an ``INTERCONNECT`` only between two pins of one net, and refuses one whose
net passes a module port (``Could not insert intermodpath``). Each wire delay of the SDF
therefore becomes a delay cell, a buffer with no delay of its own, between the net and the
load pin, in the load's group, with the wire's rise and fall delays as its ``IOPATH``.
Icarus applies an ``INTERCONNECT`` delay at the load pin as well, so the load sees the same
edges at the same times. No cell, pin or delay of the netlist or the SDF is left out, and
the script fails when an SDF cell or wire names no cell or pin of the netlist, when a wire's
source does not drive its load's net, when a probe names no cell, or when an
``INTERCONNECT`` is left. With a wire whose source was changed from ``mesh_clk`` to
``apb_clk`` it failed as it must (``GROUP FAIL: SDF line 15: port apb_clk is not the net of
mesh_clk_input12880/A``).

Limits of the annotation
------------------------

Every wire could now be annotated as a delay cell, but no run has done so. The default
(``GATESIM_SDF_WIRES=timing``) keeps the delays of these wires:

- every wire of the clock network, traced from the four clock pins through buffers,
  inverters, clock gates and clock muxes
- every wire into a clock, scan input or scan enable pin
- every wire into a cell of the two controllers and of the apb clock mux

The other wires carry functional data, which these simulations never compare, and are left
without delay. Every standard cell keeps its path delays.

Icarus applies path and wire delays but no timing check. The SDF preparation
(``checks/gatesim_sdf.py``) therefore drops these entries and counts them:

- Setup, hold, width, recovery and removal checks. A violation does not turn a register
  unknown here.
- Conditional path entries. Icarus ignores them, so each path takes the SDF's unconditional
  entry. Where a path has conditional entries only, the largest value is taken at SS and the
  smallest at FF.
- The nine macros, which have behavioural models without paths. The wires to their pins
  keep their delays.

Two further steps are needed before Icarus accepts the files, ahead of the grouping. It splits every SDF name at
its dots, even at escaped ones, so the simulation reads a copy of the netlist in which the
dots of escaped names are bars, and the SDF follows the same rule. The SDF header's
voltage, process and temperature are left out, because Icarus rejects their empty typical
field.

The pulses' timing therefore rests on the simulation only for the delays along the clock
paths. The following rests on static timing in the capture mode
(``constraints/dunnart_cre_capture.sdc``, judged by sign-off at SS and FF):

- setup and hold of the controller's own registers (capture synchronizer, pulse shift
  register) and of the ICG enables against the PLL clock, which decide that the gate opens
  for exactly the two pulses
- setup and hold of every register captured by the two pulses
- ``scan_en`` from its pin to the mode flip-flops, and to the SE pins and test enables of
  each domain ahead of its first pulse, which the shift mode also times against the last
  and first shift edges

The mux select does not rest on static timing. Every mode sets the mux pins by case
analysis, so no timer follows the select from the mode flip-flops to the mux. That it
changes only while both of its clocks are low rests on the order of edges, since the mode
flip-flops change on the falling ``scan_clk`` edge while the PLL gates are closed, and on
this simulation, which checks it only at the pin delays above.

The crossing of the retimed ``scan_en`` into the PLL domain goes through ``cre_sync``, whose
metastability is not modelled.

Kit models
----------

The kit ships Verilog models with specify blocks in
``$FLOW_HOME/platforms/asap7/verilog/stdcell`` (``$PDK_ROOT/asap7`` holds none). They
cannot be used from where they lie:

- They cover the RVT cells only (202 modules), while the netlist also uses LVT and SLVT.
- Icarus does not compile the sequential file (``ifnone with an edge-sensitive path is not
  supported``, three times, in ``DFFASRHQNx1_ASAP7_75t_R``).
- Their time scale is ``1ns/10ps``, which would round every annotated delay to 10 ps.

Verilator does not annotate SDF. The simulation therefore uses Icarus with the generated
models.

Failing input
-------------

``make occ-sdf-broken`` runs the same testbench on a copy of the netlist whose mesh gated
root gate has its test enable tied high (``gatesim_clocks.py --open-gate``). The wire from
the tie cell to that pin is left out of the copy's SDF. The target passes only when the
check fails on that root with no SDF message. On the final database at SS it failed as it
must:

.. code-block:: none

   ERROR 381.100 ns: functional, disarmed, mesh gated root: 80 PLL and 0 scan_clk edges, expected 0 and 0
   ERROR 381.100 ns: functional, disarmed, mesh gated leaf u_chi_port.u_wdb.beats_q[0]$_SDFFE_PP0P_ (depth 8): 80 PLL and 0 scan_clk edges, expected 0 and 0

The trial on the clock-tree database failed the same way, and also reported the open gate's
clock reaching the root while the mux switches from ``scan_clk`` to the PLL clock.

``make gatesim-sdf`` fails on a database without routes when parasitics are to be
extracted (``FAIL 94309 drivers have no parasitics``), on a missing database, and on a
corner other than SS or FF.

Not run
-------

- No run annotated every wire (``GATESIM_SDF_WIRES=all``).
- ``make occ-sdf-broken`` ran at SS only.
- ``make occ-sdf-broken`` was not run again for release 1.1.
- No run compared the grouped and the flat netlist to the end, because the flat one did not
  finish; the capture lines were compared (Release 1.2).

Release 1.1
-----------

Release 1.1's ECO swaps the mesh controller's two clock gates and the pin and local buffers
ahead of them to RVT (runs/release_1_1.rst). ``make occ-sdf`` ran again at SS and FF on a
development build of commit 867a131 whose final netlist has the same SHA-256 as run
release-1.1's (1deb1b0e76de...). Both corners passed with 12 captures, 16 chains clean and no
SDF message. The mesh capture pulses were 618.2 to 626.4 ps wide at SS (625.8 to 633.6 in
release 1.0) and 628.4 to 629.9 ps at FF, the trace pulses 719.0 to 719.3 ps and 716.5 ps.

Release 1.2
-----------

On the final database of run release-1.2-dev2 (RTL of commit 4dd6cf3), the flat netlist
overran the 7,200 s time-out at both corners twice: beside the sign-off run, and again
beside the layout run of release-1.2-rc1. Both times the simulation had printed the
twelve captures but not the full shift. In a probe of the flat SS simulation, Icarus was
still annotating the wires after 36 minutes (a stack sample showed it in
``sdf_interconnect_delays``, looking up a pin by name).

With the grouped netlist (``checks/gatesim_group.py``) both corners then passed on that
database, run side by side beside release-1.2-rc1's detailed route, ECO and sign-off run:
the annotation took about four minutes, SS about 78 minutes in all and FF about 68. The
grouped copy held 101,399 cells and 73,927 wire delay cells in 397 groups, with 64,276 nets
between groups, and Icarus printed no SDF message. Each capture line (the edge counts of
the five roots and the width and spacing of each pulse) equals the line that the flat
simulation printed before its time-out, at both corners.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - SS
     - FF
   * - captures passed
     - 12 of 12
     - 12 of 12
   * - mesh root pulse width, spacing (ps)
     - 621.4 to 626.0, 1250.0
     - 629.9 to 630.5, 1250.0
   * - trace root pulse width, spacing (ps)
     - 718.4 to 718.6, 1428.6
     - 715.9 to 716.0, 1428.6
   * - clock pin to root, PLL (ps): mesh gated, mesh free, trace gated, trace free, apb
     - 178.1, 204.0, 84.8, 81.8, 156.9
     - 97.9, 109.2, 45.8, 44.3, 82.3
   * - clock pin to probed registers, PLL (ps)
     - 165.8 to 393.3
     - 95.5 to 234.3
   * - full shift
     - 16 of 16 chains clean in 1,436 cycles
     - 16 of 16 chains clean in 1,436 cycles
   * - SDF errors and warnings
     - 0
     - 0

``make occ-sdf-broken`` at SS on the same database, with the grouped copy of the open-gate
netlist (73,926 wire delay cells, the tied pin's wire left out), failed as it must with no
SDF message::

   ERROR 381.100 ns: functional, disarmed, mesh gated root: 80 PLL and 0 scan_clk edges, expected 0 and 0
   OCC SDF FAIL (stopped at 40 errors)

On the final database of run release-1.2-rc1 (RTL of commit 0489c05), beside that run's
sign-off run, both corners passed with the grouped netlist: SS in 51 minutes and FF in 46, 12
captures, 16 chains clean in 1,436 cycles and no SDF message, with 102,470 cells and 73,767
wire delay cells in 401 groups. The mesh pulses were 626.2 to 631.5 ps wide at SS and 630.8 to
631.7 ps at FF, the trace pulses 718.4 to 718.7 ps and 716.0 ps, all at the PLL period
(runs/release_1_2_rc1.rst).


Dunnart-CRE integration notes
=============================

Dunnart-CRE is the debug module's coherent-traffic replay engine. It is delivered as one hard
block, ``dunnart_cre``, placed beside a mesh stop with its CHI port on the east edge facing
that mesh stop. In shipping servers it sits disarmed with its clocks running, and it then costs
little more than leakage. These notes give what the debug-module integrator must provide and
observe. The ports, registers and protocol rules are in *Dunnart-CRE interface*, and the
design is in *Dunnart-CRE specification*.

Release 1.1 (commit 867a131, run release-1.1) passes the ``signoff`` command at the release
bars, and every own check of the project, the clock insertion window and the hand-off models'
check among them. The known limits are listed at the end, and every figure here names the
run that measured it.

Release 1.2 is a new layout run from the RTL, with the outline, the pins and the macro
places of release 1.1, so a top that has placed the 1.1 views keeps its floorplan and takes
new views. Three rules of *Dunnart-CRE interface* matter most to the home nodes. Snoop
answers from the shadow must be matched by TxnID and count, because their source ID names a
holder and not the snooped node. The engine takes up to ten snoops, and its RXSNP credits
count the free entries of its two-entry snoop queue. The drain ends after a PCrdGrant pool
overflow without a mesh reset. Release 1.2 is not signed off, and its views are not issued:
its release run release-1.2-rc1 missed the mesh clock's insertion window (303.8 to 385.6 ps
at SS against 310 to 390 ps) and the clock slew limit on five apb register clock pins. Its
development run release-1.2-dev2, on the RTL before the last mend, met every target that it
judged (README, Targets). The clock and timing-model figures below are release 1.1's until
a release run issues the 1.2 views.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final database
(``6_final.odb``) with the installed tools. None of them needs a file of this repository or
of the sign-off installation, only the ASAP7 kit.

==============================  ==============================================================
File                            Contents
==============================  ==============================================================
``dunnart_cre.gds``             routed block with the kit's cell and macro layouts merged
``dunnart_cre.lef``             abstract with the signal pins, the supply pins on M9 and
                                obstructions over every occupied layer
``dunnart_cre.v``               scan-inserted netlist, without taps and fill
``dunnart_cre_slow.spef``       extracted parasitics for SS, and ``_fast`` for FF and
                                ``_typical`` for TT
``dunnart_cre_slow.lib``        timing model at SS, and ``_fast`` at FF and ``_typical`` at TT
``dunnart_cre_func.sdc``        standalone constraints of ``func``, and ``_shift`` and
                                ``_capture`` for the test modes
``dunnart_cre_scan.stil``       the 16 scan chains for test pattern generation
==============================  ==============================================================

- The SPEF files are extracted with the kit's OpenRCX rules, which hold a single process
  corner. SS with maximum RC, FF with minimum RC and TT therefore get the same parasitics,
  and one file is written for each corner so that each corner reads its own. The via
  resistances, which the kit's LEF leaves out, are those of the platform's ``setRC.tcl``.
- Verilog keeps instances and nets in one name space, and a few clock-trunk and scan_en
  buffers carry the name of the net that they drive. These instances get the suffix ``_cell``
  in the netlist, and the SPEF and SDC use the same names.
- Each SDC is written by ``flow/views_sdc.tcl`` from the mode's source in ``constraints/``. The
  source is read on the final database with all three corners loaded, and every constraint
  is written as the timer received it, with its objects named in full. Each port budget
  counts from the register nearest the domain's mean clock arrival, which the file names as
  a ``-reference_pin``. ``make views`` then reads each file alone in OpenSTA with the
  netlist and fails on any warning, such as a name that matches nothing.
- Times are in ps and capacitances in fF.
- ``build/views/work`` holds the checks' logs and the copies of the kit's SEQ libraries that
  the views are timed with (see "Timing model"). It is not part of the hand-off.

Clocks
------

=============  ========  ==========================  ==========================================
Clock          Rate      Source                      Pin
=============  ========  ==========================  ==========================================
``mesh_clk``   800 MHz   mesh PLL                    middle of the east edge
``trace_clk``  700 MHz   debug PLL                   west edge
``apb_clk``    100 MHz   debug-module APB clock      south edge
``scan_clk``   100 MHz   tester, through a test pin  south edge, shift only
=============  ========  ==========================  ==========================================

- The four clocks are asynchronous to each other. The block contains the synchronizers
  that it needs.
- ``mesh_clk`` must reach the block's registers 350 ps after the pin at SS, clock controller
  included, within 40 ps. The mesh stop's tree must have the same insertion, because the CHI
  port budgets assume that the two are balanced.
- ``trace_clk`` insertion is at most 350 ps. The trace source's budget is 700 ps of input
  delay and 640 ps for ``trace_ready``, against the engine's registers.
- ``scan_clk`` need not toggle in functional mode. Both PLL clocks must run in capture,
  because the capture pulses are cut from them.

The insertion below is measured by ``make clock-tree`` with extracted parasitics, from the
clock pin to every register and macro clock pin of the domain: the arrival of the constraints'
driver model at the port is subtracted, and its slew at the pin is kept. The judged figures
carry no OCV derate (earliest early arrival to latest late arrival). The parent balances the
mesh stop against them, and its own timing of the CHI paths applies the derates, as
sign-off's does. The figures with the 5% derates, counted from the driver model ahead of the
pin as until release 1.0, are given in brackets.

======  ==================================  ==================================  =============================
Domain  SS, earliest to latest              FF, earliest to latest              Skew at SS and FF
======  ==================================  ==================================  =============================
mesh    316.0 to 384.6 ps (322.4 to 429.3)  192.6 to 252.4 ps (193.1 to 276.6)  51.7 and 50.5 ps (54.3, 53.0)
trace   129.4 to 158.2 ps (145.0 to 191.5)  81.5 to 100.3 ps (87.6 to 117.0)    20.0 and 14.2 ps (21.0, 15.0)
======  ==================================  ==================================  =============================

The figures are from run release-1.1 (commit 867a131). The apb domain is not measured,
because its registers talk to the parent only through the APB budgets. The Liberty models also
carry each clock pin's earliest and latest insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, without derates. Their earliest figure is that of the clock
controller's own flip-flops ahead of the gate, so the parent balances against the registers'
figures above.

Resets
------

``mesh_rst_n``, ``trace_rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously and
released in the block by its synchronizers. The rules are:

- Each reset must be held at least 100 ns with all clocks running.
- The resets may be asserted in any order and together.
- ``mesh_rst_n`` must be asserted only together with the reset of the mesh stop and of the
  home nodes. It drops the CHI links without the deactivation handshake, and the home nodes
  would otherwise keep trackers open for the engine's node IDs.
- To stop the engine alone, software clears ``CTRL.ARM`` and waits for ``STATUS.busy`` to
  fall. A reset is not used for this.
- ``trace_rst_n`` alone loses the words in the log FIFO. It is safe while the engine is
  disarmed.
- ``mesh_rst_n`` drops ``trace_ready`` at its assertion, as ``trace_rst_n`` does, with no
  relation to ``trace_clk``. The trace source must therefore be reset with the engine, or
  take ``trace_ready`` through a synchronizer at that moment.
- ``apb_rst_n`` alone ends the APB access in progress without a response. If its access
  phase was sampled before the reset, it can still take effect in the registers, and an
  access that the master still holds is served again after the release.
- ``test_mode`` may change only while all three resets are asserted.

Node IDs and routing
--------------------

The engine replays eight requesters, each a CHI RN-F with a node ID of its own. The IDs are
``NODE_BASE`` to ``NODE_BASE`` + 7, and ``NODE_BASE`` is reset to 0x10, so the mesh must route
0x10 to 0x17 to this port unless software moves the range.

- The mesh stop must route all eight IDs to this port, for RSP, DAT and SNP.
- The home nodes must know the eight IDs as RN-Fs and must send them neither forwarding
  snoops (direct cache transfer) nor stash snoops. Direct memory transfer is allowed.
- Software may change ``NODE_BASE`` only while ``STATUS.busy`` is low, and the system's node
  ID map must then route the new range. ``NODE_BASE`` + 7 must not exceed 0x7F.
- Snoops to lines that the engine does not hold are expected. While the engine is disarmed
  and idle (``CTRL.ARM`` and ``STATUS.busy`` low) it answers each snoop with SnpResp I from
  ``NODE_BASE``, without a shadow search and without starting its main clock.

Link rules
----------

- The receive link may be activated by the mesh at any time after ``mesh_rst_n`` is
  released. The engine acknowledges it and keeps it up for as long as the mesh requests it,
  armed or not.
- The engine requests its transmit link when it is armed, while it drains, and whenever it
  holds a snoop. It takes the link down once none of these holds, returning its credits.
- The mesh must give transmit credits on TXRSP and TXDAT while a snoop is held, or the snoop
  cannot be answered.
- ``chi_rx*_flitpend`` are not used and may be tied low. ``chi_rxsactive`` holds the receive
  link out of STOP while it is high. ``chi_txsactive`` shows that the engine has work in
  progress.

Pins and layers
---------------

The outline is a rectangle with height 1.3 times width, 167.301 x 217.483 um, fixed in the
flow's configuration.
Signals are routed on M2 to M7, and M8 and M9 carry the power mesh. The parent routes no
signal over the block.

=======  =====  ====  ====  ==============================================================
Edge     Layer  In    Out   Pins
=======  =====  ====  ====  ==============================================================
east     M4     555   594   CHI: TXDAT and RXDAT in the north 45%, TXREQ, TXRSP, RXRSP,
                            RXSNP and the link pins in the south 45%, ``mesh_clk`` between
west     M4     260   1     ``trace_data``, ``trace_valid``, ``trace_ready``, ``trace_clk``,
                            ``trace_rst_n``, over the middle 90%
south    M5     77    50    APB, ``apb_clk``, ``mesh_rst_n`` and ``apb_rst_n`` from 5% to
                            45% of the width, ``scan_clk``, scan and test pins from 50% to
                            80%
north                       none
=======  =====  ====  ====  ==============================================================

- Pins stand at least two tracks (96 nm) apart, so each has a free track beside it.
- Inputs are budgeted against a BUFx4 driver and outputs against a 10 fF load.
- The supply pins ``VDD`` and ``VSS`` are straps of the block's M9 mesh (21.6 um pitch) and
  appear in the LEF on M9.

Power and IR drop
-----------------

The parent connects its grid to the M9 supply pins. The specification's static IR-drop limit
is 3% of the supply on each rail, from the supply to the cells. Drops at the two levels of
the hierarchy add, so the limit is shared:

- The block takes 2% per rail (14 mV at 0.7 V) in its own grid, measured from its M9 pins.
  The block's figure assumes 1.5 mW for each single-port macro and 2 mW for each two-port
  macro.
- The parent's grid must deliver the supply to the M9 pins within 1% per rail (7 mV).

The sign-off IR check feeds each supply net over the M9 pins, so its figure is the block's
share. In run release-1.2-dev2 it gives 1.64% on VDD and 1.63% on VSS at 79.0 mW (the
workload's activity at TT, with the macro powers above), within the block's 2%. Release 1.1,
whose M7 and M8 straps are at twice that pitch, drops 2.59% on VDD and 2.48% on VSS by the
same check (run release-1.1), over its share, so with the parent at 1% its cells see up to
3.6%.

Timing model
------------

Each Liberty model is written by ``write_timing_model`` from the routed database with its
extracted parasitics and the func constraints. Each is written in a session with one corner
loaded, because with several loaded the fast model takes the slow clock-to-output delays.

The nine macros have a single typical timing view, which the block's timing uses at every
corner with a 10% derate on the macros' own delays. The block's setup and hold figures at SS
and FF are therefore estimates for the paths that start or end at a macro. Every port is
registered beside its pin, so no setup, hold or clock-to-output arc of the models starts or
ends at a macro.

The parent must use the models as follows:

- The inputs are modelled without a driving cell, clock pins included, because the model
  would otherwise count the BUFx4 of the constraints into every arc. The parent's own
  drivers then give the input slew.
- ``write_timing_model`` sets the constraints' derates aside, so the models carry no OCV
  margin. The 5% derates of sign-off move the block's own figures by the amounts in the last
  column below. A ``-cell_delay`` derate in the parent scales the model's clock-to-output
  arcs but not its setup and hold checks, so the parent must allow the setup and hold amounts
  at the block's pins.
- Each output has one clock-to-output arc, the latest. The parent's hold check at a block
  output is therefore optimistic by the spread between the earliest and latest arrival,
  given below, and output hold toward the mesh stop must be judged with the netlist and
  SPEF.
- The outputs are modelled without the constraints' 10 fF load. ``write_timing_model`` sets
  the port loads aside while it builds the model, but the timer still timed each output with
  that load, and the writer then added the output driver's delay from the output's own wire to
  the table's load on top, so release 1.0's clock-to-output arcs read late by up to 28.9 ps at
  SS. Since release 1.1 the views read the constraints without ``set_load``.
- The output arcs' load tables count the parent's load alone and leave out the block's own
  wire from its output buffer to the pin, so the latest clock-to-output can read a few ps
  early where that wire is long.
- The clock-to-output arcs include the block's own insertion. With ideal clocks in the
  parent, OpenSTA takes the clock pin's ``max_clock_tree_path`` off them again, so the
  parent's clocks must be propagated.
- In func mode both free roots' clock gates are held open. OpenSTA passes no rising edge
  through an ICG whose enable is held at 1, because of the condition on its falling-only arc,
  so a timer that reads the netlist and SPEF must read the kit's SEQ libraries without that
  condition, as the views do. The models need no such change.

``tools/check_timing_model.tcl`` reads each model back in OpenSTA, instantiated once in a
wrapper, and compares it with the block's own timing at the same corner: the routed database
with its extracted parasitics and the standalone func SDC, with the inputs driven ideally as
the model was written. Each CHI, trace and APB port gets a zero port delay from its own clock.
Setup is data arrival less clock latency plus the register's setup time, hold is clock
latency less data arrival plus the hold time, and clock to output is the arrival at the port
with the 10 fF load. ``make views`` fails when a setup or hold figure of the model differs
from the block's by more than 3 ps, a latest clock-to-output figure by more than 15 ps, or
when a figure exists on one side only. The earliest clock-to-output is reported and not
judged.

The figures below are from the final database of run release-1.1 with its extracted
parasitics, as ``make views`` printed them inside ``make signoff``; all three corners pass.
Each entry is the largest model figure less the block's, in ps, over the group's ports. These
are 421 CHI inputs and 471 CHI outputs, 257 trace inputs and one output, and 31 APB inputs and
34 outputs, because the inputs that the engine does not read and the constant outputs have no
figure on either side. The last column is what the 5% derates add to the block's setup, hold
and latest clock-to-output.

======  =====  =====  =====  ==============  ================  ======================
Corner  Group  Setup  Hold   Latest output   Earliest output   Derate effect
======  =====  =====  =====  ==============  ================  ======================
SS      CHI    0.0    0.0    -7.2            +214.1            30.0, 26.2, 38.4
SS      trace  0.0    0.0    -0.4            +53.6             12.0, 12.3, 28.7
SS      APB    0.0    0.0    -1.2            +57.1             34.0, 23.2, 25.9
FF      CHI    0.0    0.0    -9.7            +111.7            22.4, 16.3, 21.7
FF      trace  0.0    0.0    -0.4            +20.8             6.8, 7.1, 14.5
FF      APB    0.0    0.0    -1.1            +37.1             18.9, 13.3, 14.6
TT      CHI    0.0    0.0    -8.3            +145.8            25.0, 20.1, 27.7
TT      trace  0.0    0.0    -0.4            +32.1             8.5, 8.9, 19.5
TT      APB    0.0    0.0    -1.0            +43.3             24.1, 16.9, 18.7
======  =====  =====  =====  ==============  ================  ======================

Setup and hold agree within 0.01 ps at every corner. The latest clock-to-output of the models
now reads early by up to 7.2 ps at SS, 8.3 at TT and 9.7 at FF on the CHI outputs, where the
block's own wire from an output buffer to its pin is longest, and within 1.2 ps on the trace
and APB outputs. In release 1.0 the same arcs read late by up to 28.9, 18.5 and 13.2 ps,
because the models were written with the constraints' 10 fF load (see above). The early error
is on the unsafe side for setup at the parent, by at most 9.7 ps, and on the safe side for
hold; a parent that needs the exact figure times the netlist and SPEF. The earliest
clock-to-output is not judged: the model carries only the latest, and the parent must judge
output hold on the netlist and SPEF. Given the FF model against the SS figures of the block, the check
fails as it must, which a development run of release 1.0 showed with 1,822 figures out of
bounds.

Test
----

==========================  ==========  ===========================================
Pin                         Mode        Use
==========================  ==========  ===========================================
``test_mode``               all         0 in functional mode, 1 in shift and capture
``scan_en``                 test        1 in shift, 0 in capture
``test_capture_sel``        capture     0 pulses the mesh domain, 1 the trace domain
``scan_in``, ``scan_out``   shift       16 chains
``scan_clk``                shift       100 MHz shift clock
==========================  ==========  ===========================================

In functional mode ``test_mode`` and ``scan_en`` must be held at 0. A test session runs as
follows:

- With all three resets asserted, ``test_mode`` is raised. The reset synchronizers are then
  bypassed, and the tester drives the resets directly and changes them only with the clocks
  stopped.
- Shift: ``scan_en`` is 1 and ``scan_clk`` runs at up to 100 MHz. Every clock gate is open and
  every domain runs on ``scan_clk``. The longest chain sets the number of shift cycles.
- Capture: ``test_capture_sel`` is set before the pattern and held through it. ``scan_en``
  falls in a high phase of ``scan_clk`` after the last shift edge, and at the next falling
  edge the selected domain's controller starts exactly two pulses of its PLL clock. The other
  domains get none.
- ``scan_clk`` must then be stopped low until ``scan_en`` has risen again, because the apb
  domain's clock mux follows the raw ``test_mode`` pin and would pass its edges. ``scan_en``
  stays low for at least 30 ns.
- To leave test mode, all three resets are asserted with ``scan_en`` low, and ``test_mode``
  falls while they are held.

The chains do not mix domains: 14 chains in the mesh domain, one in the trace domain and one
in the apb domain. Run release-1.0's chains hold 9 x 1,371, 5 x 1,370, 293 and 67 flip-flops.
``dunnart_cre_scan.stil`` is written from the delivered netlist by
``tools/write_scan_chains.py``, which follows each chain with the tracer of the project's
shift simulation. For each chain it gives ``scan_in`` and ``scan_out``, the length, the scan
cells in order from ``scan_in``, and the inversions:

- Every stage is an SDFH, which has only QN, so the data is inverted between consecutive
  cells. A ``!`` before a cell marks an inversion from the cell before it (or from
  ``scan_in``), buffers and inverters on the path included, and ``ScanInversion`` gives the
  polarity of ``scan_out`` against ``scan_in``.
- Each ``scan_out`` is ANDed with ``scan_en``, so it is low in functional mode.
- The clock controllers' flip-flops, the reset synchronizers and the SRAM macros are not
  scanned. The macros are black boxes to the patterns.

Open misses
-----------

The open misses stand in ``signoff/pending``, each with its cause and best figure, which the
integrator should read there. They are listed here by their keys, with what each means at
integration:

- ``eco-routing``: the release's last hold misses are mended by threshold-voltage swaps
  only. The functional ECO's route session routes new cells, but the swap stage does not
  use it.
- ``review-drain-snoop``: three outcomes of the drain and snoop review stay as limits. In
  release 1.2 a drain request whose PCrdGrant is lost to a full pool still leaves the drain
  waiting until a mesh reset, which is allowed only together with the mesh stop and home
  nodes. In release 1.1 any lost PCrdGrant does so. The other two let the drain send a
  WriteBackFull with Resp I and no valid byte for a line that a snoop answered from the
  shadow has already taken, which the home nodes must accept.
- ``release-1-2``: release 1.2 is not signed off, so its views are not issued. Its release
  run release-1.2-rc1 missed the mesh insertion window by 6.2 ps at its early end and the
  60 ps clock slew limit on five apb register clock pins (127.6 ps); the mesh stop's tree
  must not be balanced against its figures.
- ``shift-hold-false-paths``: the crossings' hold checks are cut in shift because
  ``scan_en`` holds every SE pin high there. ``scan_en`` itself is timed from its pin in
  shift and capture, with 4.0 ns on ``scan_clk``.
- ``bench-identical-snoops``, ``bench-capacity-count``,
  ``bench-open-limits``, ``bench-test-mode`` and ``bench-mutant-survivors`` are limits of the
  testbench and change nothing at the pins.

Dunnart-CRE integration notes
=============================

Dunnart-CRE is the debug module's coherent-traffic replay engine. It is delivered as one hard
block, ``dunnart_cre``, placed beside a mesh stop, with its CHI port on the east edge facing
that mesh stop. In shipping servers it sits disarmed with its clocks running, and it must
then cost little more than leakage. These notes give what the debug-module integrator must
provide and observe. The ports, registers and protocol rules are in *Dunnart-CRE interface*.

Clocks
------

=============  ========  ==========================  ==========================================
Clock          Rate      Source                      Notes
=============  ========  ==========================  ==========================================
``mesh_clk``   800 MHz   mesh PLL                    pin in the middle of the east edge
``trace_clk``  700 MHz   debug PLL                   west edge
``apb_clk``    100 MHz   debug-module APB clock      south edge
``scan_clk``   100 MHz   tester, through a test pin  south edge, shift only
=============  ========  ==========================  ==========================================

- The four clocks are asynchronous to each other. The block contains the synchronizers
  that it needs.
- Inside the block, ``mesh_clk`` reaches its registers 350 ps after the pin at SS, clock
  controller included, within 40 ps. The mesh stop's tree must have the same insertion,
  because the CHI port budgets assume the two are balanced.
- ``trace_clk`` insertion is at most 350 ps. The trace source's budget is 700 ps of input
  delay and 640 ps for ``trace_ready``, measured against the engine's registers.
- ``scan_clk`` need not toggle in functional mode. Both PLL clocks must run in capture, since
  the capture pulses are cut from them.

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
- ``apb_rst_n`` alone loses only the APB access in progress.
- ``test_mode`` may change only while all resets are asserted.

Node IDs and routing
--------------------

The engine replays eight requesters, each a CHI RN-F with a node ID of its own. The IDs are
``NODE_BASE`` to ``NODE_BASE`` + 7, and ``NODE_BASE`` is reset to 0x10.

- The mesh stop must route all eight IDs to this port, for RSP, DAT and SNP.
- The home nodes must know the eight IDs as RN-Fs and must send them neither forwarding
  snoops (direct cache transfer) nor stash snoops. Direct memory transfer is allowed.
- Software may change ``NODE_BASE`` only while ``STATUS.busy`` is low, and the system's node
  ID map must then route the new range. ``NODE_BASE`` + 7 must not exceed 0x7F.
- Snoops to lines that the engine does not hold are expected. While the engine is idle it
  answers each snoop with SnpResp I from ``NODE_BASE``.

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
  link out of STOP while it is high.
  ``chi_txsactive`` shows that the engine has work in progress.

Hand-off views
--------------

The Makefile builds the views from a clean checkout with the installed tools.

===================  ==========================================================
View                 Contents
===================  ==========================================================
GDS                  routed block with the ASAP7 cell and macro layouts merged
LEF                  abstract with pins on M4 (east, west) and M5 (south),
                     supply pins on M9, obstructions on M1 to M9
Liberty              timing model of the block at SS and FF
netlist              scan-inserted Verilog netlist
SPEF                 extracted parasitics of the routed block
SDC                  one file each for ``func``, ``shift`` and ``capture``
===================  ==========================================================

Pins and outline
----------------

- The outline is a rectangle with height 1.3 times width, about 170 x 221 um from the first
  synthesis. It will move until the RTL is frozen. The north edge has no signal pins.
- The east edge holds the CHI port and ``mesh_clk``: 1,149 pins on M4, data channels in the
  north part and the request, response and snoop channels in the south part.
- The west edge holds the trace stream, ``trace_clk`` and ``trace_rst_n``.
- The south edge holds APB, ``apb_clk``, ``mesh_rst_n``, ``apb_rst_n``, ``scan_clk`` and the
  scan and test pins.
- Inputs are budgeted against a BUFx4 driver and outputs against a 10 fF load.

Power and IR drop
-----------------

The supply pins are on M9. The block uses M1 to M7 for signals and M8 and M9 for its power
mesh. The parent connects its grid to the M9 supply pins and routes no signals over the
block.

The specification's static IR-drop limit is 3% of the supply on each rail, from the supply to
the cells. Drops at different levels of the hierarchy add, so the limit is split between the
levels. The block takes 2% per rail (14 mV at 0.7 V) in its grid, measured from its M9 pins,
and the parent's grid must deliver the supply to those pins within 1% per rail (7 mV). The block's
figure assumes 1.5 mW for each single-port macro and 2 mW for each two-port macro.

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

- In functional mode ``test_mode`` and ``scan_en`` must be held at 0.
- In shift all clock gates are open and all domains run on ``scan_clk``. Chains do not mix
  domains, which gives 14 chains in the mesh domain, one in the trace domain and one in the
  apb domain.
- In capture the block makes its own pulses. ``scan_en`` falls in a high phase of
  ``scan_clk`` after the last shift edge, and at the next falling edge the selected domain's
  controller starts two pulses of its PLL clock. The other domains get none.
- ``scan_clk`` must then be stopped low until ``scan_en`` has risen again, because the apb
  domain's clock mux follows the raw ``test_mode`` pin and would pass its edges. ``scan_en``
  stays low for at least 30 ns, and ``test_capture_sel`` must not change during a pattern.
- The clock controllers' flip-flops, the reset synchronizers and the SRAM macros are not
  scanned.

Not yet signed off
------------------

Sign-off results are not yet available. In particular:

- the outline comes from the first synthesis of RTL that is not frozen, and the pin
  placement and IR split are derived estimates
- timing in the three modes at SS and FF, the port budgets and the clock insertion have not
  been measured on a routed block
- idle power, the clock-gating share and the SLVT share have not been measured
- the controller netlist simulation and the scan shift simulation have not been run
- the RTL is not frozen

Figures here will be replaced by measured ones, each naming the run that made it.

Dunnart-CRE specification
=========================

Dunnart-CRE is the coherent-traffic replay engine of the debug module. It reads a
captured log of coherent requests and reissues them into the mesh through one AMBA CHI
Issue E requester port, so that the original order of requests, snoops and responses is
reproduced and a silicon race can be seen again. There is one engine on each die.

The block is one flat level, ``dunnart_cre``, in ASAP7 at 800 MHz on ``mesh_clk``, with nine
SRAM macros. It was planned at about 50,000 placed instances, an estimate. Its synthesis at
30 entries has 77,609 cells and the layout about 99,000 standard cells (section "Size").
What is seen at the ports and registers is specified in *Dunnart-CRE interface*, and the
integrator's rules are in *Dunnart-CRE integration notes*.

Design
------

The log enters on the west edge as a 256-bit valid/ready stream and CHI leaves on the east
edge, so data flows from west to east.

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 44

   * - Unit
     - Module
     - Clock
     - Contents
   * - Clock controller A
     - ``cre_occ`` (``u_occ_mesh``)
     - mesh_clk, scan_clk
     - gated and free roots of the mesh domain
   * - Clock controller B
     - ``cre_occ`` (``u_occ_trace``)
     - trace_clk, scan_clk
     - gated and free roots of the trace domain
   * - Log ingest
     - ``cre_ingest``
     - trace_clk, mesh_clk
     - trace port register, 64-entry two-clock FIFO in four fakeregfile_64x64, Gray pointers
   * - Record decoder
     - ``cre_decoder``
     - mesh_clk
     - splits request, snoop-response, data and control records, checks sequence numbers,
       runs the disarm drain
   * - Race-ordering scoreboard
     - ``cre_scoreboard``
     - mesh_clk
     - ``SB_ENTRIES`` entries, dependency vectors, age matrix, oldest-ready select, payload
       in one fakeregfile_32x46
   * - Directory shadow
     - ``cre_shadow``
     - mesh_clk
     - 512 line slots in two fakeram_256x64, read-modify-write pipeline with bypass
   * - Snoop and response reconstructor
     - ``cre_reconstructor``
     - mesh_clk
     - held snoops, snoop-response records in log order, CRC-32 of read data
   * - Mesh port
     - ``cre_chi_port``
     - mesh_clk
     - CHI link layer, credits, 64-line write-data buffer in two fakeram7_64x256
   * - Registers
     - ``cre_regs``
     - apb_clk, mesh_clk
     - APB4 slave, four-phase handshake, register file on the mesh side

SRAMs, clock gates, clock muxes and synchronizers are used only through the wrappers
``cre_sram_*``, ``cre_clock_gate``, ``cre_clock_mux``, ``cre_sync`` and ``cre_reset_sync``.
No macro is replaced by flip-flops.

Request life
~~~~~~~~~~~~

- The decoder reads one FIFO word a cycle. Request records go to the scoreboard, data
  records to the write-data buffer ahead of their request, and snoop-response records to the
  reconstructor's queue.
- Each of the eight replayed requesters is a separate CHI node, with SrcID ``NODE_BASE``
  plus the requester number.
- On allocation the new entry takes a dependency bit for each older entry on the same line
  slot, and reads the slot's shadow word once. Later writes to the slot are forwarded into the
  entry's copy, and the entry does not read the shadow again.
- An entry is ready when its dependency vector is empty and its copy of the shadow state
  equals the logged pre-state. The oldest ready entry is granted, one a cycle.
- An entry retires when all responses that its opcode expects have arrived, its CompAck has
  left and its write data has been read from the buffer for TXDAT. Only then is its TxnID
  free and its post-state written to the shadow.
- The reconstructor answers home-node snoops in log order and checks the CRC-32 of read data
  against the log.

The release and retire rules, the snoop rules and the outcome of each collision are given in
*Dunnart-CRE interface* (section "Collisions").

Scoreboard size
~~~~~~~~~~~~~~~

An entry is held for the mesh round trip L plus about nine cycles of the engine's
pipeline (allocation to grant, grant to flit, response to retire). One request every two mesh
cycles therefore needs

.. math::

   \mathrm{SB\_ENTRIES} \ge \frac{L + 9}{2}

The testbench's mesh model returns the first CompData beat 40 mesh cycles after the TXREQ
flit leaves the pins (a system-cache hit), which gives 24.5, so at least 25 entries.
The RTL holds an entry for about 15 cycles of its own pipeline rather than 9, so the
workload run measured the real bound: 26 entries give 2.110 cycles per request and 28 give
1.995 (runs/sizing.rst). ``SB_ENTRIES`` is 30, inside the accepted range of 24 to 48, which
keeps about four cycles of pipeline margin at 1.987. A DRAM-like round trip of 80 cycles would
need about 48 entries, so the stated throughput holds for the testbench's round trip only. The workload run prints ``FIGURE replay_cycles_per_request``, which must be at most 2.0.

Two other resources can limit a replay before the entry count does:

- The 64 write-data buffer lines serve the data records of writes, by a reservation
  for every granted read that can return dirty data (ReadShared, ReadUnique,
  ReadNotSharedDirty), and by the dirty lines that the engine's requesters hold, one a slot.
  Each entry holds at most one line. Besides the entries' lines, one line may be taken by a
  data record whose request is not yet allocated and one sits in the decoder's offer, so a
  read grant always finds a line while at most 64 - ``SB_ENTRIES`` - 2 slots are dirty. That
  is 32 slots at 30 entries and 14 at 48. Beyond it, a grant can fail with a capacity error,
  which stops the replay.
- The capture tool assigns the 512 line slots in order of first use, so a log touches at most
  512 distinct lines.

Wake budget
~~~~~~~~~~~

A response sampled at the RXRSP or RXDAT port register at edge N must make a dependent entry
ready within six mesh cycles without contention, shadow read-modify-write included. The
pipeline below is the one that the cycle-level Murphi model checks.

=========  ========================================================================
Edge       Step
=========  ========================================================================
N          response flit in the port register, opcode and TxnID decoded
N+1        expected-response bit of the entry cleared, retire picked, word merged
N+2        shadow write register loaded, slot compared against all entries and the
           allocation in flight
N+3        word in the bank and forwarded to the dependents' copies, dependency column
           of the retired entry cleared, TxnID free
N+4        dependent's ``ready`` registered
N+5        grant registered
N+6        payload read and TXREQ stage loaded
N+7        flit in the TXREQ port register
=========  ========================================================================

The dependent is ready at N+4, two cycles inside the budget. A snoop update that is between
its shadow read and its write holds off the retire pick until its write is issued, which is
the contention that the budget excludes.

Clocks
------

=============  ==========  =================================  ===========================
Clock          Period      Source                             Domain roots
=============  ==========  =================================  ===========================
``mesh_clk``   1250 ps     mesh PLL, controller A             gated and free
``trace_clk``  1428.57 ps  debug PLL, controller B            gated and free
``apb_clk``    10 ns       system, clock mux only             one
``scan_clk``   10 ns       test pin, shift only               feeds all roots in shift
=============  ==========  =================================  ===========================

The four clocks are asynchronous to each other. The SDC clock name equals the port name.

Clock controllers
~~~~~~~~~~~~~~~~~

Both controllers are instances of ``cre_occ``, designed for this block. Each drives a gated
root and a free root. Each root is an ICG on the PLL clock followed by a clock mux that
selects ``scan_clk`` in shift, so the path from the clock pin to a root is two cells deep.

- The gated root's ICG is both the capture pulse gate and the domain's idle gate. Its
  functional enable is registered on the free root. In the mesh domain it is the arm bit, or
  the engine busy as ``STATUS.busy`` shows it, or a reset of either FIFO domain stretched for
  16 cycles after release. A snoop while the engine is disarmed and idle does not make it busy,
  because the idle snoop responder answers it from the free root. In the trace domain the
  enable is the arm bit seen there, or a write in progress, or the same stretched reset.
- The free root's ICG only passes capture pulses and is open in functional mode.
- ``test_mode`` and ``scan_en`` are retimed on the falling edge of ``scan_clk``. The mux select
  and the capture start are the retimed value ANDed with the raw ``test_mode`` pin. In
  functional mode ``scan_clk`` is not running, and without the AND the select would hang on a
  flip-flop that is not clocked. ``test_mode`` may change only while all resets are asserted.
- In capture the fall of the retimed ``scan_en`` is synchronized to the PLL clock, and a
  two-bit shift register opens the ICG for exactly two PLL cycles. ``test_capture_sel``
  picks the domain (0 mesh, 1 trace).
- The controller's flip-flops run on the PLL clock ahead of the gate, are not scanned, and
  are timed in all modes.
- Unit-level clock gates are inferred by synthesis from register enables. Their test enable
  is ``scan_en``, so they are open in shift and exercised in capture.
- The apb domain has only a clock mux, selecting ``scan_clk`` when ``test_mode`` is high.

Modes
~~~~~

=========  =========  =======  ================================  ================================  ========
Mode       test_mode  scan_en  mesh domain                       trace domain                      apb
=========  =========  =======  ================================  ================================  ========
func       0          0        mesh_clk                          trace_clk                         apb_clk
shift      1          1        scan_clk, all gates open          scan_clk, all gates open          scan_clk
capture    1          0        two mesh_clk pulses when          two trace_clk pulses when         none [#]_
                               ``test_capture_sel`` is 0         ``test_capture_sel`` is 1
=========  =========  =======  ================================  ================================  ========

.. [#] The apb root's mux follows the raw ``test_mode`` pin, so ``scan_clk`` must be stopped
   during the capture window, or the apb domain receives its edges.

The SDC for each mode is in ``constraints/``. In capture only the selected domain receives
pulses, one domain per pattern.

The tester drops ``scan_en`` in the high phase of ``scan_clk`` after the last shift edge,
which the 4.0 ns input delay gives, and the falling edge that follows starts the capture.
``scan_en`` rises again either in a high phase with ``scan_clk`` running or, with ``scan_clk``
stopped for the capture, while it is low. The capture takes the synchronizer's two PLL cycles
and the two pulses, about 11 ns at 700 MHz, so ``scan_en`` stays low for at least 30 ns.

Crossings
~~~~~~~~~

Each crossing goes through a two-flop ``cre_sync``:

- the FIFO's Gray write and read pointers, bounded by ``set_max_delay -ignore_clock_latency``
  of 1000 ps, below the 1250 ps after which the read pointer can change again, so at most
  one bit of a pointer is ever in flight
- the arm bit into the trace domain, and each FIFO domain's reset into the other domain
- the APB four-phase handshake, with the data held stable while the request is high
- the mesh reset into the apb domain

The pointers are bounded at 1000 ps, and the other crossings at one period of the
destination clock, each with ``set_false_path -hold``. There are no clock groups.

Resets
------

``mesh_rst_n``, ``trace_rst_n`` and ``apb_rst_n`` are active low. Each enters a
``cre_reset_sync`` on its domain's free root, which asserts asynchronously and releases after
three edges: two synchronizer stages and a domain stage, with the port copy beside the domain
stage. In test mode the synchronizer is bypassed to the raw pin. All other registers
reset synchronously, because the ASAP7 scan flip-flops have no reset pin. The port control
outputs are the output register ANDed with the synchronized reset, so they fall at the
asserting edge, before any clock.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held at least 100 ns with all clocks running. That is 80 mesh cycles, 70
trace cycles and 10 apb cycles. The longest thing that a reset must clear is the APB
handshake, as the derivation below shows.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Reset
     - What must settle while it is asserted
     - Time, worst case
   * - any
     - gated root re-opened by the reset term of its enable (ICG latch, one edge), then one
       edge for the synchronous resets behind it
     - 2 cycles of the domain
   * - ``trace_rst_n``
     - reset synchronized into the mesh domain (3 mesh edges), mesh-side pointers cleared (1),
       cleared pointers through both Gray synchronizers (2 edges each side)
     - 3 trace + 6 mesh cycles, 11.8 ns
   * - ``mesh_rst_n``
     - reset synchronized into the trace and apb domains (3 edges each), an APB access in
       flight ended with PSLVERR and its request dropped (1 apb), request low seen on the mesh
       side (2 mesh)
     - 4 apb + 2 mesh + 4 trace cycles, 48.2 ns
   * - ``apb_rst_n``
     - request dropped (1 apb), seen on the mesh side (2 mesh), acknowledge dropped (1 mesh),
       acknowledge low seen on the apb side (2 apb)
     - 3 apb + 3 mesh cycles, 33.8 ns

The worst case is 48.2 ns, and the specification states 100 ns so that one figure serves all three resets with
a margin of about two. The counter that stretches the gated root's enable runs after
release and adds no length. The resets may be asserted in any order and together.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``mesh_rst_n`` clears the register file (so the engine is disarmed), the scoreboard, the
  reconstructor, the link layer and the mesh-side FIFO pointers. Through its synchronized copy
  it also clears the trace-side pointers and ends an APB access in flight with PSLVERR. The
  CHI control outputs fall at once, which drops both links without the deactivation
  handshake. That is only legal together with the reset of the mesh stop and the home nodes
  (see *Dunnart-CRE integration notes*).
- ``trace_rst_n`` clears the trace port register and both pointer sets, so the FIFO is empty and
  its words are lost. ``trace_ready`` stays low until both sides are out of reset and the
  engine is armed. If a running replay lost a record, its next record fails the sequence
  check and the replay stops with a sequence error.
- ``apb_rst_n`` clears the APB front end and the apb side of the handshake. An access in
  flight ends without ``apb_pready``, but once the mesh side has seen its request it still
  takes effect in the register file.

The port view of each reset, and the first access after it, are in
*Dunnart-CRE interface*.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``make reset-x`` simulates the RTL top in Icarus with every memory and flip-flop starting
unknown and every input driven to a known value. All three resets are asserted from time zero
for 200 ns with the functional clocks running. After release the engine idles for 300 mesh
cycles, four registers are read (one of them unmapped), and the engine is armed with an empty
log and then disarmed until the drain ends, against a model of the mesh stop that completes
both link handshakes and grants four credits on each transmit channel. The engine is then
armed again and all three resets are asserted between clock edges. Every reset-forced output
must be low 50 ps later, and after a second release the outputs are checked for another 300
mesh cycles.

From 40 mesh cycles after each release, any X or Z on a control output fails the check. The
control outputs are the six ``flitv`` and ``flitpend``, the three ``lcrdv``, the link request
and acknowledge and ``txsactive``, ``trace_ready``, ``apb_pready``, ``apb_pslverr`` and
``scan_out``, because each makes the receiver act on its own. The flit buses count only while
their ``flitv`` is high and ``apb_prdata`` only while ``apb_pready`` is high.
``make reset-x CHECKS_RESET_BAD=1`` compiles a copy of ``cre_chi_link.sv`` in which ``rx_ack_q``
has lost its reset, and the check then fails on ``chi_rxlinkactiveack`` and the receive
credits.

Floorplan
---------

Outline
~~~~~~~

The outline is sized for 53% utilization (standard cells and macros over the core area) with
height 1.3 times width. The macro area is exact. The standard-cell area is an estimate, which
includes the payload fields kept in flip-flops, until the first synthesis gives the figure.

=====================  ======  ================  ========
Macro                  Count   Size (um)         um2
=====================  ======  ================  ========
fakeregfile_64x64      4       8.36 x 28.0       936.3
fakeregfile_32x46      1       6.08 x 16.8       102.1
fakeram_256x64         2       16.72 x 42.0      1,404.5
fakeram7_64x256        2       33.25 x 46.8      3,112.2
total                  9                         5,555.1
=====================  ======  ================  ========

The plan's estimate was 9,500 um2 of standard cells. That gives a placed area of 15,055 um2
and a core of 15,055 / 0.53 = 28,406 um2. With the 1.3 ratio applied to the die outline and a
core margin of 2 um on each side, the die would be 151.4 x 196.8 um around a core of
147.4 x 192.8 um.

The estimate was low. Counting the registers of each unit (about 260 bits in each scoreboard
entry, the reconstructor's record queue and CRC state, the port registers and the buffer's
line table) gives about 18,000 flip-flops, and after scan insertion each is an SDFHx1 of
0.36 um2 against 0.29 um2 for DFFHQNx1. Run place-5 (runs/place_timing.rst, commit 3801603, 30
entries) gave the first figures. The frozen RTL gives the figures below, from the second
pass's floorplan and placement (runs/first_full_pass.rst).

==========================================  ==================
Item                                        Frozen RTL
==========================================  ==================
cells after synthesis                       77,816
area after synthesis, macros included       16,906 um2
placed standard cells (before the tree)     77,127 (12,977 um2)
flip-flops                                  19,598
core                                        163.242 x 213.300 um, 34,819 um2
die, with a 2 um margin                     167.301 x 217.483 um, 36,385 um2
die height over width                       1.300
utilization after placement                 53.2%
==========================================  ==================

Since the freeze the outline is fixed by coordinates in the flow settings, the die at
(0, 0) to (167.301, 217.483) um and the core at (2.052, 2.160) to (165.294, 215.460) um, 790
rows of 3,023 sites. An RTL change after the freeze then moves the utilization and leaves
the die as it is. Before the freeze the flow sized the core from a utilization of 53% and a
core ratio of 1.3073. The die area of 36,385 um2 is held to the specification's limit of
36,400 um2, and tools/check_floorplan.tcl fails on any other die or on a utilization more
than three points from 53%.

Size
~~~~

The statement's figure of about 50,000 placed instances was an estimate made before the
registers were counted. With ``SB_ENTRIES`` at 30 the frozen netlist has 77,609 cells after
synthesis (16,900 um2 with the macros), and the layout adds the cells below. The planned size
is therefore that of the frozen netlist, and the design is neither padded nor cut to meet the
estimate. Figures are from run pass-5 at global routing (runs/pass5.rst).

=================================================  ==========
Cells at global routing                            Count
=================================================  ==========
logic and registers from synthesis, after the      71,196
placer's buffer removal
unit clock gates split off by location             5,299
clock tree: builder's buffers and dummy loads      2,448
clock tree: own buffers (pins, ungated, balance,   625
macros, root delay)
scan enable inverters and scan output gates        876
repair buffers (slew, capacitance, setup)          5,843
hold buffers                                       12,990
standard cells in all                              99,277
tap cells                                          5,720
macros                                             9
=================================================  ==========

The hold buffers are the largest part. Every scan hop is a hold path between neighbouring
flops. The tree stage repairs hold to 5 ps and the global route stage to 12 ps at FF
(``flow/route_layers.tcl``), because run pass-4's extracted hold fell 6.1 ps short of the
5 ps that its global route stage had repaired to. The tree stage took 6,211 buffers and the
global route stage the rest.

Extraction still moves a few endpoints past that margin (two in run pass-5, by up to
1.09 ps). The ECO stage (``flow/eco.tcl``) mends them on the routed database by swapping the
cell nearest the endpoint on the path to its next slower threshold voltage, SLVT to LVT to
RVT. The kit draws the three flavours with the same outline and pins, so no wire changes and
the router is not run again, because an ECO that added hold buffers did not route on this
design (``eco-routing`` in ``signoff/pending``). Each mode's own constraints are read at FF
with one corner loaded, and each mode is then checked for setup at SS. A clock session at
SS comes first, and moves the mesh tree into its insertion window by the same kind of swap
(*Clock tree* below).

Placement
~~~~~~~~~

.. code-block:: text

                     north (no signal pins)
          +---------------------------------------------+
          | decoder      reconstructor     | WDB 64x256 |  TXDAT
   trace  | +--+                           | WDB 64x256 |  RXDAT
   pins   | |FI|                           +------------+
   west   | |FO|  controller B                          |  mesh_clk
          | |x4|           controller A                 |
          | +--+  scoreboard logic    payload  shadow   |  TXREQ, TXRSP
          |       (age matrix)        32x46   256x64 x2 |  RXRSP, RXSNP
          | regs                                        |
          +---------------------------------------------+
               APB pins          scan and test pins
                            south

- The FIFO column stands 10 um from the west edge, centred, which leaves a channel for the
  trace port registers between the pins and the macros. The macros are mirrored (MY), so their
  pins face east toward the decoder.
- The write-data buffer is stacked in the north-east corner, 14 um from the east edge,
  mirrored so that its pins face east. The 512-bit read path to the TXDAT registers then
  crosses only the east channel, which also holds the CHI port registers.
- The two shadow banks and the payload macro sit side by side along the south edge in the
  east half, unmirrored, so their pins face west toward the scoreboard and the shadow
  pipeline.
- Controller A sits near the centroid of the mesh-domain registers, fed from the mesh_clk pin
  in the middle of the east edge. The clock trunk runs on M6 and M7.
- Controller B sits between the FIFO and the trace-domain registers near the west edge.
- Each macro has a 4 um halo and keeps R0, MY, MX or R180, since its pins are on M4. Gaps of
  6 um between neighbouring macros leave room to reach their pins.
- Signals are routed on M1 to M7. M8 and M9 carry power.

Pins
~~~~

The edges are 170.0 um (north and south) and 221.0 um (east and west). Pins on the east and
west edges are on M4 and pins on the south edge on M5. Both layers have a 48 nm track pitch,
and we place pins at two tracks (96 nm), which leaves a free track beside each pin.

.. list-table::
   :header-rows: 1
   :widths: 12 46 12 12 18

   * - Edge
     - Pins
     - Out
     - In
     - Length at 96 nm
   * - east
     - TXREQ 147 + TXRSP 65 + TXDAT 370 flit bits out, RXRSP 65 + RXDAT 370 + RXSNP 107 in,
       18 flitpend, flitv and lcrdv, 6 link and sactive, ``mesh_clk``
     - 594
     - 555
     - 110.3 um of 221.0
   * - west
     - ``trace_data`` 256, ``trace_valid``, ``trace_ready``, ``trace_clk``, ``trace_rst_n``
     - 1
     - 259
     - 25.0 um of 221.0
   * - south
     - APB 88, scan and test 35, ``apb_clk``, ``scan_clk``, ``mesh_rst_n``, ``apb_rst_n``
     - 50
     - 77
     - 12.2 um of 170.0
   * - north
     - none
     -
     -
     -

The east edge holds 1,149 pins in 110.3 um, so it fits on M4 alone with 111 um to spare. We
use the room to keep each channel beside its logic rather than packing the pins:

- TXDAT and RXDAT (746 pins, 71.6 um packed) spread over the north 45% of the edge (99.5
  um), beside the write-data buffer stack, which gives a mean pitch of 133 nm.
- TXREQ, TXRSP, RXRSP, RXSNP and the link pins (402 pins, 38.6 um packed) spread over the
  south 45%, beside the scoreboard and shadow, at a mean pitch of 247 nm.
- ``mesh_clk`` sits in the middle 2% between the two groups.
- The trace pins spread over the middle 90% of the west edge, alongside the FIFO column.
- On the south edge, APB and the resets take 5% to 45% of the width, and the scan and test
  pins 50% to 80%.

Port budgets
~~~~~~~~~~~~

Each port is registered beside its pin. The external delays count from the mean clock
arrival at the port registers, so the insertion delay is cancelled and the internal path gets
what is left of the period after the external delay, the setup uncertainty, the 5% derate on
the clock paths (18 ps of 350 ps) and the spread of the port registers around their mean
(30 ps). The internal path is then derated by 5% itself.

=======================  ==========  ========  ===========  ===========  ===================
Port group               Period      External  Uncertainty  Clock terms  Left for the path
=======================  ==========  ========  ===========  ===========  ===================
CHI inputs               1250 ps     560 ps    40 ps        48 ps        602 ps
CHI outputs              1250 ps     560 ps    40 ps        48 ps        602 ps
``trace_valid``, data    1428.6 ps   700 ps    40 ps        48 ps        641 ps
``trace_ready``          1428.6 ps   640 ps    40 ps        48 ps        701 ps
APB in and out           10 ns       4.5 ns    40 ps        48 ps        5.41 ns
scan and test (shift)    10 ns       4.0 ns    40 ps        48 ps        5.91 ns
=======================  ==========  ========  ===========  ===========  ===================

An input path is pin, input buffer and wire to the register's D pin plus setup. An output
path is clock to Q, wire and output buffer. Both are well under 600 ps when the register sits
within about 20 um of its pin. The minimum external delay is 0 ps, so a hold check of 8 ps
plus the register spread applies at each input, which a short input path can fail. Hold
buffers on the CHI and trace inputs are expected.

Clock tree
----------

``mesh_clk`` must reach the registers of the domain 350 ps after the pin at SS, controller
included, to balance with the mesh stop, within 40 ps (half the skew budget). Skew in each
domain is at most 80 ps among the registers behind the controller. ``trace_clk`` insertion
is at most 350 ps. The controller's flip-flops sit ahead of the gate, share no path with
the domain's registers, and are reported apart from the skew.

The tree is built by the flow in these steps, before and after the tree builder
(``flow/cts_prepare.tcl`` and ``flow/cts.tcl``):

- Each PLL clock input gets a BUFx12f at its pin, which drives the trunk to its controller.
- Each controller's gates, muxes and flip-flops are moved to the centroid of the loads of its
  gated root, and its gates and muxes are SLVT, because they are on every register's path.
- Synthesis gives one unit gate to each enable, up to 256 registers spread over a payload
  array. Each unit gate is split by location into gates of at most 8 registers within 12 um
  (width plus height), which drive their registers directly.
- The tree builder works only from the roots (the controllers' mux outputs, the apb mux
  output and the clock inputs) down to the unit gates and the ungated registers, with SLVT
  buffers, a BUFx12f root buffer and four gates within 20 um under each leaf buffer. Every
  register is then one gate below a leaf of its root's tree.
- The macros' clock pins are taken off before the tree, because the tree builder would
  otherwise give them a tree of their own that reaches them well ahead of the registers.
  After it each macro gets a BUFx8 of its own beside its clock pins, fed from the net that
  feeds the nearest leaf buffer. Joined to a leaf directly, a macro pin slowed that leaf's
  gates by 40 ps (runs/pass5a_tree.rst).
- The ungated registers on each mesh tree net get a buffer of their own, which stands in for
  the unit gate's delay. In run pass-3 the gated mesh registers arrived 29 ps after the
  ungated ones on average at SS, most of the 104 ps of skew. The tree builder hangs some
  registers on inner nets of the tree, so every net of the tree counts, not only the leaves.
- Each unit gate, ungated registers' buffer and macro clock pin of the mesh tree is a group
  of registers with one arrival. Run pass-3's gates arrived from 350 to 401 ps at SS (p5 to
  maximum), each gate's registers within 1 ps of each other, so the spread lies between the
  groups.
- Groups more than 10 ps after the median get a BUFx12f leaf buffer and an ICGx5 gate.
- The early groups are then brought to the late end, because the window is judged from the
  earliest to the latest register and the ECO's trunk swaps move every register together.
  Each group more than 25 ps before the 99th percentile of the groups' arrivals, taken once
  after the late groups are sized up, gets a BUFx4 ahead of it, one for each set of at most
  four early loads of a net, split by place, and the rounds repeat after a new estimate, up
  to six, so that a group far ahead gets a chain. Such a buffer adds 25 to 30 ps at SS, and a
  reference taken again each round climbed with the groups that overshot the band. A balance
  buffer whose groups end more than 10 ps after the reference is then sized up to a BUFx8. A
  balance that only delayed groups more than 12 ps before the median, in two rounds, left
  81.3 ps from the earliest to the latest register after routing in run release-1.2-rc1.
- Each mesh root gets a chain of buffers after its mux to bring its mean arrival to 350 ps
  if it comes in early, and the earlier trace root is delayed to the later one. The tree's
  own mean must therefore stay below 350 ps, and in run pass-5a it was 349.3 ps at the tree.
- A second BUFx12f beside each controller ends the trunk from the pin, so that the
  controller's own flip-flops do not sit at the end of the long wire (87 ps of clock slew at
  TT in run pass-3, against 60). The controller's two clock gates stay on the trunk ahead of
  it, which takes 4.6 ps off every register.
- Each unit gate's test enable comes from the nearest scan_en leaf inverter with fewer than
  40 pins within 10 um, or from a new leaf inverter of its own, because a split gate
  otherwise keeps the leaf net of the gate it was cloned from (0.366 ns of slew at SS on such
  a net in run pass-3, against 0.32), and the nearest leaf alone took up to 150 pins in run
  pass-4 (0.406 ns).
- The apb tree has few registers, and the tree builder can hang registers far apart on one
  leaf: in run release-1.2-rc1 one leaf ran 137 um from its driver to the APB read-data
  registers at the south edge, and its farthest clock pins reached 127.6 ps of slew against
  60. On each apb tree net, the loads more than 20 um from the driver, by the quarter of the
  plane that they lie in, move behind a BUFx4 at their centre, and each new buffer's net is
  split in turn, up to four levels; the step stops the flow if a load is still beyond 20 um.
  The apb domain meets the others only through synchronizers, and its paths have 10 ns.
- Every clock net that drives the tree's own buffers gets a rule of triple width and double
  spacing on M6 and M7. The width is an odd multiple of the minimum, because the rules M6.W.3
  and M7.W.3 forbid even multiples. Clock nets are routed on M4 to M7.

The plan put the trunk on M6 and M7. The router counts every clock net that ends on a unit
gate as trunk, because a gate is not a register, and kept on M6 and M7 the via stacks down to
the gates overflowed those layers. Clock nets are therefore routed on M4 to M7, and the wide
rule marks the trunk on M6 and M7. Widened on M4 and M5 too, the trunk broke the
rectangle-only rule at the buffers' pins (runs/first_full_pass.rst).

The first four steps came from four trials on the first pass's placement, with wires
estimated from placement at SS (runs/clock_tree_first.rst):

===============================================  =============  ============  ============
Trial                                            Mesh gated     Mesh free     Hold buffers
===============================================  =============  ============  ============
stock tree, 416 unit gates with their own trees  561 to 707 ps  561 to 707    17,699 (limit)
gates split to 16 registers, tree to the gates   525 ps mean    578 ps mean   17,140 (limit)
controllers placed, SLVT tree, hold margin 5 ps  424 ps mean    450 ps mean   6,865
clock inputs buffered at the pins                393 ps mean    361 ps mean   7,363
===============================================  =============  ============  ============

``make clock-tree`` measures the tree on the routed database. The parasitics are extracted
with the kit's rules, or read from a SPEF named by ``CHECKS_SPEF``. The flow constraints are
read with the tree marked as built, so every clock is propagated. Each corner is loaded in a
session of its own, because with both corners loaded the latency behind a clock gate mixes
them. The registers are the flip-flops and every clock pin of the nine macros, the
controllers' own flip-flops listed apart. Since release 1.1 insertion is measured as follows:

- from the clock pin: the clock's own arrival at its port, which is the delay of the driver
  model (BUFx4) that the constraints place outside the block, is subtracted in each analysis,
  and that driver's slew at the pin is kept. The timer puts the driver's delay on the wire from
  the port to its first cell, so the port's arrival is read at that cell's input, and that
  wire (under 1 ps at SS) is counted with the driver;
- at SS with extracted parasitics, without the on-chip-variation derates, in the early and
  the late analysis both;
- ``mesh_clk`` is judged on the earliest early arrival and the latest late arrival, against
  310 to 390 ps; ``trace_clk``'s latest late arrival at most 350 ps; skew, the spread of the
  late arrivals, at most 80 ps in each domain.

The reason: until release 1.0 the check judged the earliest arrival under the 5% early derate
and the latest under the late derate, counted from the driver model ahead of the port. On one
register of release 1.0 (``u_reconstructor.store_q[7][12]``) that gave 283.4 ps early and
331.6 ps late, 48 ps on one register, 31 ps of it from the derates. With the driver model's
24 ps outside the block counted in as well, the 80 ps window left the tree 32 ps of its own
spread, against the 80 ps of skew that the specification allows. The specification's target
runs from the clock pin. The derates stay in every timing check that sign-off makes, the CHI
port paths included, and those paths are where the balance with the mesh stop is timed. The
check prints the derated figures counted the old way beside the judged ones.

The tree stage aims the mesh mean at 350 ps on estimated wires, but extracted from the routes
the arrivals come in earlier (33 ps for the earliest register in run pass-5). The ECO stage
therefore brings the mesh domain into its window on the routed database: a session at SS
measures the domain as ``make clock-tree`` does and swaps the trunk cells that every mesh
register shares: the input buffer, the controller's gates and muxes, and each further depth of
the tree whose cells, at most 16, lie above every register of the domain between them. A step
swaps every cell of one depth to its next slower flavour (SLVT to LVT, or LVT to RVT). Each
round tries the next step of every depth and keeps, among those that leave the latest arrival
3 ps inside the window, the one that widens the spread least for the delay that it adds to the
earliest arrival, until the earliest arrival lies 3 ps inside the window. The input buffer and
the controller's gates delay both branches alike, while the muxes and the depths below them
slow the heavier gated branch more than the free one and so widen the spread. The swaps keep
every outline and pin, so no wire changes, and a delay common to the whole domain leaves the
paths inside it as they were, the port budgets follow the mean arrival, and the crossings are
bounded without clock latency. The hold sessions of the ECO stage run after it, and each mode
is checked for setup at SS at the end.

Power grid and IR drop
----------------------

The grid uses M1 rails doubled on M2, M5 and M6 straps at a 5.4 um pitch, M7 and M8 straps
at a 10.8 um pitch and M9 straps at a 21.6 um pitch, which are the block's supply pins. Over
the macros, M5 straps at a 2.16 um pitch cross the macros' M4 supply pins. Release 1.1 had
its M7 and M8 straps at 21.6 um and dropped 2.59% on VDD from the M9 pins. From the kit's
sheet resistances, most of the mean drop then lay in the M7 straps and in the M6 and M8 runs
between straps, and halving the M7 and M8 pitch cuts that part to about a third. The M7
straps take about 12% of the M7 tracks. Static IR drop is analysed at TT with 1.5 mW for
each single-port macro (fakeram_256x64, fakeram7_64x256) and 2 mW for each two-port macro
(fakeregfile_64x64, fakeregfile_32x46), 16 mW in all.

The specification's limit is 3% of the supply on each rail. Drops at different levels of a
hierarchy add, so the limit is split between this block and the grid of its parent. The
block is flat and has no inner level to share with. We budget 2% per rail (14 mV at 0.7 V)
for the block's grid, measured from its M9 pins, and leave 1% per rail (7 mV) for the
parent's grid down to those pins. Sign-off feeds each net over the M9 pins and checks the
block against 3%, so its figure is the block's share, the 2% is a design target of ours and
the integrator's 1% is stated in *Dunnart-CRE integration notes*. Run release-1.2-dev2 gives
1.64% on VDD and 1.63% on VSS.

Idle power and clock gating
---------------------------

Idle is the engine disarmed with all clocks running. Standard-cell idle power must be at most
15% of full-load standard-cell power at TT, and at least 90% of the flip-flops must sit
behind a clock gate (a root ICG or a unit ICG).

In idle both gated roots are closed, so the only switching is on the free roots and in the
apb domain. The flip-flops that are behind no gate are:

- the reset synchronizers and the two-flop synchronizers of the crossings
- the counters that stretch the resets into the gate enables
- the CHI link-layer state machines, credit counters and the ``flitv``, ``flitpend`` and
  ``lcrdv`` port registers
- the idle snoop responder's control
- the control flip-flops of the APB front end

These are a few hundred of the 20,538 flip-flops of the first synthesis, well under the 10%
allowed. Each wide register (flit payloads, record fields, register file) has an enable, so it
gets a unit gate even on the free root.

``make gating-share`` walks the clock pin of every flip-flop back to its port in the final
database, through buffers and inverters, the functional input of each clock mux, and every
clock gate. A flip-flop counts as gated when it passes a root or unit gate other than the
free root's gate, which is always open in functional mode. The controllers' flip-flops are
listed apart and left out of the share. ``CHECKS_GATING_BAD=1`` feeds the mesh gated root's
mux straight from the PLL clock in memory, and the check then fails.

Both power figures come from simulations of the final netlist, with parasitics extracted from
the routed database and the TT Liberty of every Vt. The macros have a typical view only, so
both figures are estimates.

- Full load is the testbench's workload run on the netlist. Activity is taken from the first
  TXREQ request to the last (400 requests in about 990 ns), which leaves out power-up and the
  tail after the last request.
- Idle is a testbench of its own. The three resets are held for 120 ns, and 2 us after their
  release STATUS must read neither armed, busy nor draining. Activity is then taken for 4 us
  with ``mesh_clk`` at 800 MHz, ``trace_clk`` at 700 MHz, ``apb_clk`` at 100 MHz, ``scan_clk``
  static and every test pin low. The mesh stop keeps the receive links active and sends no
  flits, and the trace stream stays idle.
- The timer reads each run's VCD, and at least 95% of the pins must take their activity
  from it.

Standard-cell power is the total less the macros. ``make idle-power`` fails when the idle
figure exceeds 15% of the full-load figure or when either run annotates too few pins.
``make idle-power-bad`` repeats the idle run with both root gates forced open and ``scan_en``
high, which opens every unit gate, and passes only when the check fails (180% of full load on
the first pass's clock-tree database). On that database, with wires estimated from placement,
idle was 1.35 mW against 21.33 mW at full load (6.3%). Most of the idle figure is the free
roots' clock network (0.96 mW), and leakage is 0.24 mW.

Vt mix
------

Synthesis and timing repair may use RVT, LVT and SLVT cells, with SLVT at most 28% of the
standard cells by count. Run place-5 has 8.0% SLVT cells after placement and its timing
repair. The paths expected to need SLVT are the oldest-ready
select with its age-matrix fan-in, the wake path from the RXRSP register to the retire pick,
and the 512-bit buffer read path to the TXDAT registers.

``make vt-share`` counts the standard cells of the final database by the Vt suffix of their
cell names (``_L``, ``_R``, ``_SL``), leaving out macros, taps, fill and decap, and judges the
share by count with the area share printed beside it. ``CHECKS_VT_BAD=1`` swaps every LVT
cell for its SLVT twin in memory, and the check then fails.

Scan
----

Sixteen chains are stitched by location after global placement, by an odb script of the
flow. Chains do not mix domains, so the mesh domain takes 14 chains of balanced length,
the trace domain one and the apb domain one. On the first pass's clock-tree database the mesh
chains hold 1,372 or 1,373 flip-flops, the trace chain 293 and the apb chain 67, so a pattern
shifts in 13.7 us at 100 MHz. No chain ends on a synchronizer's first stage. Every SDFH stage
inverts, and each ``scan_out`` is gated with ``scan_en`` so that it stays low in functional
mode.

Not scanned:

- the controllers' flip-flops, which must keep running on the PLL clock to make the
  capture pulses, and whose mode flip-flops change on the falling edge of ``scan_clk``
- the reset synchronizers and the other flip-flops with an asynchronous reset, because ASAP7
  has no scan flip-flop with a reset pin
- the SRAM macros, which are black boxes to the patterns. Their inputs are observed and their
  outputs controlled through the scanned registers around them.

Scan enable timing
~~~~~~~~~~~~~~~~~~

The shift and capture constraints leave ``scan_en`` free and time it from its pin, 4.0 ns
after the mean ``scan_clk`` arrival, to the four mode flip-flops, every SE pin and every unit
gate's test enable. Each change is checked against the first edge that follows it in the
protocol. The func constraints hold it at 0.

==========================  =======  ===================================  ==============
Endpoints                   Mode     First edge after the change          Left after pin
==========================  =======  ===================================  ==============
``shift_q``, ``capture_q``  both     falling ``scan_clk``, 5 ns           1.0 ns
SE and test enables         shift    next ``scan_clk`` rise, 10 ns        6.0 ns
same, apb domain            capture  next ``scan_clk`` rise, 10 ns        6.0 ns
same, mesh domain           capture  sixth ``mesh_clk`` edge, 7.50 ns     3.50 ns
same, trace domain          capture  sixth ``trace_clk`` edge, 8.57 ns    4.57 ns
==========================  =======  ===================================  ==============

Times count from the ``scan_clk`` rise before the change. The shift mode also holds the fall
against the last shift edge. In capture the first edge that a PLL domain sees is its first
pulse. ``capture_q`` rises on the falling ``scan_clk`` edge, and the pulse comes on the third
PLL edge after the one at which the synchronizer's first stage takes it, so at least 5 ns and
three PLL periods after the rise (8.75 ns for ``mesh_clk``, 9.29 ns for ``trace_clk``). The
sixth PLL edge leaves 1.25 ns and 0.71 ns of that for the PLL insertion at the synchronizer.
``make coverage_shift_hold`` checks at the RTL that no first pulse comes earlier. The PLL
domains' hold checks stay on the launching edge, although the last pulse comes more than
17 ns before ``scan_en`` rises. The flow constraints give these paths the same budgets, from
the flow's estimate of the shift mean after the tree.

Gate-level simulation
~~~~~~~~~~~~~~~~~~~~~

We simulate the netlist written from the routed database with zero-delay cell models.
``make gatesim-cells`` generates a SystemVerilog model of every ASAP7 standard cell from the
typical Liberty files, and the macros use the models in ``sim/``. The clock-gate cells are
latches and are written by hand: the latch is transparent while ``CLK`` is low and ``GCLK`` is
``CLK`` ANDed with it, so each enabled cycle passes exactly one full pulse. A short bench with
random enables checks this before the library is kept.

``make scan-shift`` traces each chain in the netlist from ``scan_in`` through the scan inputs,
buffers and inverters to the ``scan_out`` gate, and takes the chain's length and polarity from
that trace. The bench holds the functional clocks low, sets ``test_mode`` and ``scan_en``, and
runs ``scan_clk`` at 10 ns. Each chain receives its own pseudo-random sequence, which must
appear at its ``scan_out`` from exactly its length onward, for 64 bits past the longest chain.
``make scan-shift-broken`` ties low the scan input of the middle flip-flop of chain 5 in a copy
of the netlist, and passes only when the trace and the simulation both fail on chain 5 alone.

``make occ-netlist`` runs ``mesh_clk`` at 800 MHz and ``trace_clk`` at 700 MHz throughout and
watches the five clock mux outputs and three registers on each root with no unit gate in
between. Every rise must fall in the time step of a rise of the probe's own PLL clock or of
``scan_clk``, and no high or low phase may be shorter than 625 ps, half the mesh period.

=============================  ============  ==============================================
Step                           scan_clk      Expected on the probes
=============================  ============  ==============================================
functional, in reset           held low      every PLL rise on every root
functional, disarmed           held low      free and apb roots every PLL rise, gated none
shift, 8 cycles per capture    running       8 scan_clk rises on every root, no PLL rise
capture                        running/held  two PLL pulses on both roots of the selected
                                             domain, none on the other, apb root only the
                                             scan_clk rises of the window
full shift                     running       every chain clean, as in the scan shift check
functional again, in reset     held low      every PLL rise on every root
=============================  ============  ==============================================

There are 12 captures: each domain with ``scan_en`` falling 0.5, 2.1 and 4.0 ns after the
``scan_clk`` rise, with ``scan_clk`` running and held. ``make occ-netlist-broken`` ties high the
test enable of the mesh gated root's gate in a copy, and the check must fail. The simulation
has no delays, so it checks the order of edges and the controllers' logic. Static timing
covers the root gates' enables in capture and ``scan_en`` into the mode flip-flops, the SE
pins and the unit gates' test enables (see Scan enable timing). The mux select itself
is set by case analysis in every mode, so that it settles while both of its clocks are low is
checked only by the delayed simulation (*Dunnart-CRE controller simulation*). Test-mode
entry is not checked, because ``test_mode`` changes only while the resets are asserted.

Signal slew
-----------

``scan_en`` reaches every scan flop and unit gate, over 25,000 pins, through two levels of
inverters. The leaves are bounded by their load, because the flow's repair works on
estimated wires and did not see the leaves that failed at sign-off (0.366 ns in run pass-3,
0.406 ns in run pass-4, against 0.32 ns at SS).

- A leaf takes at most 32 flops of one 10 um tile, and the unit gates join the nearest leaf
  with fewer than 40 pins within 10 um, or get a leaf of their own. That is at most 41 fF of
  SE pins at SS (1.02 fF a scan flop, 0.40 fF a gate) and about 13 fF of wire, which an
  INVx4 drives at about 200 ps.
- Each leaf inverter is placed at the load nearest the centroid of its own loads.
- Every repair aims 20% under the limit (``SLEW_MARGIN``), 0.256 ns. The global route stage
  holds every pin at every corner to that figure on the router's parasitics
  (``flow/grt_check.tcl``), and a miss fails ``make signoff``.

The margin covers the step from the estimated wires to the extracted ones. Run pass-4's worst
leaf passed the flow's repair and read 0.406 ns extracted, 27% over the limit, but that leaf
carried 150 pins over 20 by 10 um, beyond the bounds above. On the bounded leaves of run
pass-5 the extracted slew was 0.942 times the global router's estimate on average and 1.104
times at most, and the worst leaf pin read 238.1 ps estimated and 245.8 ps extracted at SS
(runs/pass5.rst), so the margin covers the step with room. No pin broke the limit.

Protocol model checking
-----------------------

The replay protocol and the scoreboard and shadow pipeline are model-checked in Murphi with
rumur before the scoreboard RTL is written. ``make model`` builds each model with
``cc -O2 -mcx16`` and runs it with a five-minute limit, outside CI. A run fails on any error,
uncovered cover, missing tool or time-out. One run with rumur 2025.02.02 gave:

=======================  ===========  ==========  ==================
Model                    States       Run time    Result
=======================  ===========  ==========  ==================
``cre_messages.m``       4,203,208    119 s       no error found
``cre_pipeline.m``       256,406      17 s        no error found
=======================  ===========  ==========  ==================

Message model
~~~~~~~~~~~~~

The message model replays every legal log of three requests (ReadShared, ReadUnique,
WriteUniqueFull) from two requesters with separate node IDs over two lines, with one or two
scoreboard entries. Two kinds of invalid log are added, one with a snoop-response record one
place late and one with the record missing. The home node has an exact snoop filter,
serializes each line, may send DBIDResp and Comp in either order, and retries one request per
run, with RetryAck and PCrdGrant in either order. The network does not order messages. A
message that an entry or the home node does not expect is an error.

It checks that at most one requester holds a line unique, that every holder has the last
written data and every read the logged CRC, that requests to one line reach the home node in
log order, that snoops are answered in log order, that a valid log never diverges and ends
with the shadow equal to the home node's view, that every log ends, and that a TxnID is not
reused while a response for it is in flight.

It leaves out dirty lines, WriteBack, Evict, SnpRespData and the write-data buffer, more than
one retry, link credits, the disarm drain, snoops from agents outside the engine, and the
oldest-ready order (any ready entry may be granted, which covers more orders). The snoop wait
runs out only when nothing else can move, so a wait that expires while the home node is still
working is not modelled.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model runs the scoreboard and shadow pipeline one mesh edge at a time, with three
entries, two slots in one bank so that every access can collide, every log of five requests
over the two slots, entry reuse, and at most one snoop update provoked by one of the
requests. It checks that every valid entry's copy equals the shadow word in every state, that
retires and snoop updates merge from the previous writer's word in log order, that a grant is
one-hot, oldest ready, never repeated and only made when the shadow holds the pre-state and
older requests on the slot have retired, and that every log completes. It leaves out the
second bank, two completions in one cycle, TXREQ backpressure and snoop updates that no
request in the scoreboard provoked.

Decisions
~~~~~~~~~

Building the models settled these points, which the RTL follows:

- The snoop update is handed to the shadow before the answer goes to the port, and no retire
  is picked while a snoop update is between its read and its write. The snoop merge then
  needs no bypass.
- Ready is cleared in the cycle of a write to the entry's slot. The modelled logs never need
  it, but a snoop that no engine request provoked can change the slot of a ready entry.
- The decoder still reads past one held request. With the log rule a valid log does not need
  it, but late records diverge less often with it.
- On the modelled logs the pre-state check never holds back a request that the dependency
  check has released. A store after a clean fill is not modelled, and there the check holds
  the next request on the line for good (*Dunnart-CRE interface*, Limits).
- The home node matches CompAck and write data by its DBID, so the engine frees the TxnID
  once it has sent them.
- A home node must not make WriteUniqueFull data visible before its snoops are done.

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample below was found while building the models or by removing one part of the
design, and each is to become a directed testbench run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 22 40

   * - #
     - Part removed or wrong
     - Failure
     - Directed test
   * - 1
     - mask of the retiring entry on a new entry's dependency row
     - deadlock
     - request B on slot 17 allocated while A's retire on slot 17 is in the write register,
       and at one to three edges either side. B must be ready within four cycles.
   * - 2
     - allocation bypass from the write register
     - copy filled without read data
     - as 1, and B's copy must hold A's post-state
   * - 3
     - fill priority of a write that the read missed
     - copy differs from the shadow, B never ready
     - A completes on the edge at which B is offered, and B must be granted
   * - 4
     - retire bypass from the write register
     - retire merged from a stale word
     - ReadShared by requester 1 of a line that requester 0 holds unique, with the snoop
       write in the write register when the retire is picked. The shadow must end SC with
       both sharers.
   * - 5
     - hold of retires during a snoop update
     - retire merged from a stale word
     - as 4 with CompData one edge earlier
   * - 6
     - grant term in the ready equation
     - entry granted twice
     - one ready request must give exactly one TXREQ flit
   * - 7
     - retire of WriteUniqueFull on DBIDResp without Comp
     - TxnID reused while Comp is in flight
     - WriteUniqueFull with DBIDResp first and Comp later, a read allocated to the same TxnID
       between them, then the other order
   * - 8
     - dependency check in the release rule
     - request sent out of log order
     - WriteUniqueFull then ReadShared by one requester to one line with two entries. The
       read's TXREQ must follow the write's retire.
   * - 9
     - CompAck matched by TxnID (model fault)
     - TxnID reused while CompAck is in flight
     - ReadShared and CompAck, then a new request on the same TxnID before the home node has
       taken the CompAck
   * - 10
     - home node writing WriteUniqueFull data before its snoop is answered (model fault)
     - holder's data differs
     - WriteUniqueFull by requester 1 while requester 0 holds the line, DBIDResp before the
       snoop. Requester 0's next read must return the new data.
   * - 11
     - snoop-response record late or missing (invalid logs)
     - snoop wait runs out
     - late and unlogged snoops set divergence and are answered from the shadow without a
       hang

Verification plan
-----------------

- A Python reference model (``model/cre_ref.py``) is written from this specification ahead
  of the RTL. It produces the expected CHI flits, snoop answers and register values for a log.
- The self-checking testbench is written from this specification by someone other than the
  RTL's author. Its runs are listed in *Dunnart-CRE design review* against the faults that
  they cover.
- The workload run replays a conflict-free, read-only log with a 40-cycle round trip,
  measures ``replay_cycles_per_request`` and gives the activity for power. The idle run gives
  the idle activity.
- Each Murphi counterexample becomes a directed testbench run. The snoops run holds
  counterexample 11, and the race and writes runs hold cases close to 1 to 3, 7 and 8. The
  others are not yet tied to a run.
- Scripts of the project cover the scan shift through all chains, a four-state reset simulation
  with Icarus in which no control output is unknown after reset, the controller netlist
  simulation (exactly two pulses per capture at 800 and 700 MHz, none in the other domain, a
  clean shift through all chains), idle power, the SLVT share, the clock-gating share,
  insertion delay and skew.

RTL freeze
----------

The RTL is frozen as of commit 0e7f7b2, the last change to ``rtl/`` and ``design.json``, and
the freeze is declared with the first full pass. The outline at 53% utilization for the
frozen netlist is a die of 167.301 x 217.483 um (36,385 um2) around a core of 163.242 x
213.300 um (34,819 um2), in the table under Floorplan. A later RTL change needs a reason from
a report, a review or a failing test, and the commit that makes it names that reason.

Changes after the freeze:

- ``cre_reset_sync`` gets a third stage, which drives the domain reset, and the port copy is
  taken from the second stage beside it. Reason: signoff's crossings check on the pass-2
  netlist found the first stage feeding both the second stage and the port copy, so a
  metastable first stage could release the port control outputs one cycle apart from the
  domain. Driving the ports from the domain reset instead was ruled out by the -361 ps of the
  earlier placement (runs/place_timing.rst). Each reset now releases one cycle later. The
  design's bench passed all its runs on the changed RTL (``signoff run --only
  lock,design,bench``).
- A snoop answered from the shadow clears only the answering holder's sharer bit, which
  ``cre_shadow`` does in the word as it reads it at the answer's write, and the slot stays in
  SC while other holders are left. Reason: finding O1 of *Dunnart-CRE design review*. In the
  disarm run, two SnpUnique snoops to one line held by requesters 2 and 5 during the drain got
  their second answer from ``NODE_BASE`` + 0, so the home never heard from requester 5.
- A drain write-back with no buffered data sends CopyBackWrData with Resp I
  (``cre_scoreboard``), and ``cre_wdb`` drives every BE bit low in CopyBackWrData with Resp I.
  Reason: finding O2. In the disarm and errors runs the WriteBackFull of a line whose store
  the log does not carry wrote zeros over memory. Findings O3 and O4 are left as limits of
  the interface specification and change no RTL.

  Both changes together add 36 cells to a flattened generic-gate synthesis of the whole
  design (84,614 before, 84,650 after), so the frozen outline stands. The design's bench,
  coverage and mutants passed on the changed RTL (``signoff run --only
  lock,design,bench,mutants,coverage``): lines 99.5% and branches 97.4% by the design's own
  bench, and mutants 26 of 30 and 15 of 20 by it, the same survivors as before.

Flow changes after the freeze leave the RTL as it is but change the netlist:

- Synthesis maps each unpacked array to one register a word before it can merge the write
  ports (commit eda7b13). Reason: the rtl check of run pass-3 paired registers by the merged
  names and failed on 3,347 registers. The netlist has 77,635 cells (16,885 um2) against
  77,822 (16,908 um2) before, and run pass-4's die at 53% is 167.202 x 217.354 um
  (36,342 um2).

Release 1.2
-----------

Release 1.2 is a new layout run of the whole block from its RTL, with the changes to the
drain, the snoop places and the answers from the shadow that *Dunnart-CRE interface*
describes. The outline, the pins and the macro places are those of release 1.1, so a top
that has placed the 1.1 views keeps its floorplan, but the cells, the clock tree and the
routing are new, and the top takes the new views.

Release 1.2 was first tried as a functional ECO on release 1.1's final database. Its
detailed route did not converge (runs/eco_1_2_dev.rst). The patches, scripts and sign-off
configuration of that ECO are kept in ``eco/release_1_2``, outside the build and CI, and run
as they stand at commit 445b61e.

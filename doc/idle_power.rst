Dunnart-CRE idle power
======================

In a shipping server the engine stays disarmed with all its clocks running, and its power
counts against the package's idle budget. The specification's limit is an idle
standard-cell power of at most 15% of the full-load standard-cell power, with at least 90%
of the flip-flops behind clock gates.

Two kinds of gate keep the disarmed engine quiet:

- The gated root of each PLL domain passes through the ICG of its clock controller. In the
  mesh domain its enable is the arm bit, the engine busy, or a FIFO reset stretched for 16
  cycles after release. In the trace domain it is the arm bit seen there, a write in
  progress, or the same stretched reset. Disarmed and idle, both gated roots are stopped. A
  snoop to the idle engine is answered by the idle responder on the free root and leaves the
  engine idle, so it does not open the mesh gated root.
- Synthesis inserts a unit-level gate for every group of at least four registers that share
  an enable, so most registers on the free roots are stopped as well.

What keeps running are the registers on the free roots that no unit gate covers (among
them the reset synchronizers, the enable registers and the pointer synchronizers), the apb
domain and the clock trees up to the gates.

Method
------

Both activities come from the final netlist, written from the final database, and both
are read by OpenSTA with the same parasitics and constraints:

- Full load is the testbench's workload run (a conflict-free, read-only log with a 40-cycle
  mesh round trip, one request every two mesh cycles), built with Verilator.
- Idle is ``checks/idle_power_tb.sv`` in Icarus: the engine out of reset and disarmed, the
  mesh stop holding both links up and sending no flits, every functional clock running. The
  dump covers 4 us, after 2 us for the stretched resets and the link handshake to settle.
- Power is computed at TT with the functional constraints and propagated clocks, on
  parasitics extracted from the routes with the kit's rules.

The commands are listed below. ``make idle-power-bad`` repeats the idle run with both root
gates forced open and ``scan_en`` high, and passes only when the idle check fails on the
ratio.

.. code-block:: none

   make idle-power
   make idle-power-bad
   make gating-share

The check also fails when either run annotates less than 95% of the pins from its dump,
because the figures would then rest on default activities.

Results
-------

The figures are from run release-1.0's final database, commit 2d9eaad, at TT with
parasitics extracted from the routes (``build/checks/power/idle_power.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (TT)
     - Full load
     - Idle
     - Idle / full load
   * - standard cells, total (mW)
     - 36.087
     - 2.233
     - 6.2% (limit 15%)
   * - sequential (mW)
     - 6.207
     - 0.317
     - 5.1%
   * - combinational (mW)
     - 5.576
     - 0.088
     - 1.6%
   * - clock network (mW)
     - 24.307
     - 1.828
     - 7.5%
   * - leakage (mW)
     - 0.425
     - 0.493
     - 116%
   * - pins annotated from the dump
     - 100.00%
     - 100.00%
     -
   * - flops behind a clock gate
     - 98.50% (limit 90%)
     -
     -
   * - macros, nine instances (mW, estimate)
     - 30.265
     - 1.160
     -

The clock network is most of what is left when idle: the trees up to the root gates and
the free roots' registers that no unit gate covers. Leakage is higher idle than at full
load, because it depends on the cells' input states, and it is the second largest part of
the idle figure. The gating share is that of ``make gating-share`` (19,277 of 19,570
flip-flops, the clock controllers' own flip-flops left out); the power report counts them
in and gives 98.4%. With both root gates forced open and ``scan_en`` high,
``make idle-power-bad`` fails on the ratio as it must.

Macros
------

The nine SRAM macros are outside the limit, which is judged on standard cells alone. Their
Liberty views exist for the typical corner only, so the macro figures are estimates. In
pass-4 they were 1.160 mW idle and 30.265 mW at full load.

Integration notes
-----------------

- The figures are at TT. The SS and FF corners were not reported.
- The idle dump starts after the stretched resets have run out. For 16 mesh cycles after
  any FIFO reset the mesh gated root runs, which is short against any idle period.
- Test-mode power (shift and capture) is not covered here.

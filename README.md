# Dunnart-CRE

Dunnart-CRE is the coherent-traffic replay engine of a server processor's debug module. It
takes a captured log of coherent requests on a 256-bit trace stream and reissues it into the
mesh through an AMBA CHI Issue E requester port, keeping the logged order of requests, snoops
and responses, so that a silicon race can be reproduced. The block runs on three asynchronous
clocks (mesh 800 MHz, trace 700 MHz, APB 100 MHz) with a scan clock, two on-chip clock
controllers and three modes (func, shift, capture), holds nine SRAM macros, and is built flat
in ASAP7 from RTL to GDS.

<img src="runs/release_1_0_routing.png" width="240" alt="routed dunnart_cre, release 1.0">

Release 1.0 is commit 2d9eaad. Its run, release-1.0, is one `make signoff` from a clean
clone of that commit with an empty build folder, followed by
`signoff run signoff/dunnart_cre.toml --release` on the same build (runs/release_1_0.rst).
The release run ended `SIGNOFF PASS`: 28 checks pass and six are not
applicable (lock, frozen, antenna, rebuilt, levels, faults), so the block is signed off by the
`signoff` command at the release bars. Hold, open since run pass-4, is met at +5.04 ps
after the ECO's 13 threshold-voltage swaps.

Two targets of the specification stay open, each listed in `signoff/pending` with its best
figure and cause: the mesh clock's insertion window (283.4 to 383.9 ps at SS against 310 to
390 ps, after three attempts) and the hand-off Liberty models' clock-to-output, which reads
up to 28.9 ps late at SS against the model check's 15 ps. `make signoff` therefore fails on
the project's own `clock-tree` and `views` checks. The pending list also holds the
review findings without a fix (R1 and R14 are high) and the testbench's known limits.

## Targets

Figures are from run release-1.0, commit 2d9eaad, unless the row says otherwise. Slow corner
is ASAP7 SS.

| target | specification | measured | run | status |
|---|---|---|---|---|
| setup, three modes, SS, TT and FF | 1250 ps and 1428.57 ps, 40 ps uncertainty, 5% OCV | worst +73.0 ps | release-1.0 signoff | met |
| hold, three modes, SS, TT and FF | no violation | worst +5.04 ps (FF); 13 threshold-voltage swaps in the ECO | release-1.0 signoff | met |
| throughput | at most 2.0 mesh cycles per request | 1.987 | release-1.0 signoff bench | met |
| coverage | 90% of lines and branches | 99.5% lines, 97.4% branches by the design's bench | release-1.0 signoff | met |
| mutants | 26 of 30 overall, 14 of 20 in control, by the design's bench at a release | 26 of 30 and 15 of 20 | release-1.0 signoff | met |
| gate-level bench | every run on both netlists | 24 of 24 | release-1.0 signoff | met |
| RTL against final netlist | equivalent | every item passes: 629 of 629 outputs, 19,631 of 19,661 registers proved, the rest in 64 random runs of 20,000 cycles with no difference | release-1.0 signoff | met |
| SLVT share | at most 28% of cells | 13.58% | release-1.0, make vt-share | met |
| flops behind clock gates | at least 90% | 98.50% (19,277 of 19,570) | release-1.0, make gating-share | met |
| idle power | at most 15% of full load, TT | 6.2% (2.233 against 36.087 mW) | release-1.0, make idle-power | met |
| outline | die at most 36,400 um2, height 1.3 x width | 167.301 x 217.483 um, 36,385 um2 | release-1.0 | met |
| placed instances | about 50,000 (an estimate) | 99,277 standard cells and 5,720 taps; the plan is corrected to the frozen netlist (doc/plan.rst, Size) | release-1.0 | stated |
| scan | 16 balanced chains, no mixed domains | 9 x 1,371, 5 x 1,370, 293, 67; shift simulation passes | release-1.0, make scan-shift | met |
| clock controllers | two pulses per capture, none in the other domain | 12 captures pass in the zero-delay simulation, and at SS and FF with routed delays | release-1.0, make occ-netlist; make occ-sdf (runs/release_1_0.rst) | met |
| insertion delay | mesh 310 to 390 ps with 5% derates, trace at most 350 | mesh 283.4 to 383.9 ps, trace 145.0 to 191.5 ps (extracted, SS) | release-1.0, make clock-tree | mesh open |
| clock skew per domain | at most 80 ps | mesh 52.9 ps, trace 21.0 ps | release-1.0, make clock-tree | met |
| clock and signal slew | 60 ps clock, 320 ps signal | no pin over either limit | release-1.0 signoff | met |
| crossings | every crossing by its scheme | 12 of 12 | release-1.0 signoff | met |
| routing | signals M2 to M7, M8 and M9 for power | 0 router violations after 7 iterations | release-1.0 | met |
| static IR drop | within 3% per rail | 2.59% VDD, 2.48% VSS | release-1.0 signoff | met |
| DRC, LVS | clean | no marker in the 75 of 374 windows run; LVS passes | release-1.0 signoff | met in the windows run |
| hand-off views | models within 3 ps (setup, hold) and 15 ps (clock to output) of the block | setup and hold within 0.01 ps; clock to output up to 28.9 ps late at SS, 18.5 at TT, 13.2 at FF | release-1.0, make views | open |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `dunnart_cre` |
| sim/ | simulation models of the macros and of the kit cells that the RTL instantiates |
| tb/ | self-checking testbench (twelve runs) |
| model/ | Murphi protocol models and the Python reference model |
| tests/ | test logs written by the reference model (cases/), the controller and test-mode benches, the shift hold checks |
| checks/ | the project's own checks: gate-level scan shift and controller simulations, four-state reset, idle power, Vt and gating shares, clock tree |
| constraints/ | SDC for the func, shift and capture modes, and the flow's SDC |
| flow/ | flow settings and Tcl: synthesis, scan, floorplan, macros, pins, power grid, clock tree, routing, hand-off views |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification (plan.rst), interface, design review, integration notes, controller simulation and idle-power report |
| runs/ | run table and records |

## Tools

The project needs the `signoff` command installed on the build machine, which judges every
result, together with OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 kit. `make model` also needs
rumur, from the Debian package of that name.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/dunnart_cre.toml --only lock,design,bench,mutants,coverage` beside
the flow through detailed placement (failing on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), then the floorplan and scan
check, `signoff run --early` on the placed database, and the shift hold checks (RTL
assertions and the scan enables of the placed database). On a clean clone of commit 5595eb4
with an empty HOME, `.ci/run` passed in 1,230 s, with an eight-thread detailed route running
on the same machine; the bench part took about five minutes and the flow part the rest. That
is just over the 20 minutes that CI aims at.

Outside CI:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stage by stage; a stage is rebuilt when the content of its inputs changes. The router stops after eight iterations (`ROUTE_END_ITERATION`) |
| `make eco` | hold repair on the routed database by threshold-voltage swaps that keep every outline, in each mode's constraints at FF, then a setup check of each mode at SS (flow/eco.tcl); `ECO=0` passes the routed database on unchanged |
| `make views` | GDS, abstract LEF, netlist, a SPEF and a Liberty model per corner, the mode constraints as standalone SDC and the scan chains, in build/views, each model checked against the block's own timing |
| `make signoff` | the flow to GDS, then `signoff run signoff/dunnart_cre.toml $(SIGNOFF_ARGS)` beside the views and every own check below; it fails when any of them fails, when the ECO left a miss or when global route left a pin over the slew margin. A release passes `SIGNOFF_ARGS=--release` |
| `make reset-x` | four-state reset simulation of the RTL in Icarus |
| `make scan-shift`, `scan-shift-broken` | shift through all 16 chains of the final netlist, and the same on a broken chain, which must fail |
| `make occ-netlist`, `occ-netlist-broken` | capture pulses of both clock controllers on the final netlist |
| `make occ-sdf`, `occ-sdf-broken` | the same with routed delays from an SDF at `GATESIM_CORNER` (SS or FF), about 85 minutes a corner (doc/controller_simulation.rst) |
| `make clock-tree` | insertion delay and skew per domain at SS and FF from the routed database |
| `make idle-power`, `idle-power-bad` | idle against full-load standard-cell power at TT |
| `make vt-share`, `gating-share` | SLVT share of cells and share of flip-flops behind a clock gate |
| `make model` | the Murphi models |

`make signoff` ran as one command from a clean clone in run release-1.0 (runs/release_1_0.rst):
3 h 16 min to GDS on eight threads, then the own checks and views beside the sign-off run.

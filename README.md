# Dunnart-CRE

Dunnart-CRE is the coherent-traffic replay engine of a server processor's debug module. It
takes a captured log of coherent requests on a 256-bit trace stream and reissues it into the
mesh through an AMBA CHI Issue E requester port, keeping the logged order of requests, snoops
and responses, so that a silicon race can be reproduced. The block runs on three asynchronous
clocks (mesh 800 MHz, trace 700 MHz, APB 100 MHz) with a scan clock, two on-chip clock
controllers and three modes (func, shift, capture), holds nine SRAM macros, and is built flat
in ASAP7 from RTL to GDS.

<img src="runs/release_1_1_routing.png" width="240" alt="routed dunnart_cre, release 1.1">

Release 1.1 is commit 867a131. Its run, release-1.1, is one
`make signoff SIGNOFF_ARGS=--release` from a clean clone of that commit with an empty build
folder, beside the locked limits, with no step started by hand (runs/release_1_1.rst).
The run ended with `make signoff` passing: the `signoff` command gave `SIGNOFF PASS` at the
release bars (29 checks pass, `lock` among them, and five are not applicable: frozen, antenna,
rebuilt, levels, faults), and every own check and the hand-off views passed. The block is
therefore signed off at every target of the specification that the project measures, with the
limits and open review findings listed below, and two weaknesses. Its static drop from the M9
pins, 2.59% on VDD and 2.48% on VSS, is over the block's 2% share of the specification's 3%,
so release 1.1 meets the 3% only where the parent's grid drops at most 0.41% on VDD and 0.52%
on VSS. Its constraints held `scan_en` constant in every sign-off mode, so the 4.0 ns budget
of that pin was never timed.

Release 1.1 measures clock insertion from the clock pin without the OCV derates, as the
specification's target reads (doc/plan.rst, Clock tree), and its ECO stage brings the mesh
tree into its window by threshold-voltage swaps of the trunk cells that every mesh register
shares, which keep every outline and route. The mesh domain now reads 316.0 to 384.6 ps at SS against
310 to 390 ps. The hand-off Liberty models are written without the constraints' output load,
which the model writer had counted twice, and now match the block within the model check's
bounds at SS, TT and FF.

Release 1.2, in progress, is a new layout run of the whole block from its RTL. It mends
eight faults of the drain and snoop logic that show at the ports (dirty data carried by both
a snoop answer and a write-back, snoops from the shadow that wait without bound, a head
record's snoop left without a place, answers that undo a retire or pass stale data, answers
and write-backs that pass a buffer line whose owner has given the line up, also after that
owner takes the line back, an idle responder that never acts, and a control word after a data
record taken without a sequence error),
times `scan_en` from its pin in shift and capture, and doubles the M7 and M8 straps of the
grid to bring the block's static drop within its 2% share. The outline, the pins and the
macro places are release 1.1's. Each fault's bench segments fail with that fault's mend
taken out of the RTL (runs/release_1_2_faults.rst, and for the buffer line left behind the
disarm run's segments 12 to 15, commits 5f53b3f and 0489c05).

Release 1.2 is not signed off (`release-1-2`). Its release run release-1.2-rc1
(runs/release_1_2_rc1.rst), `make signoff SIGNOFF_ARGS=--release` from a clean clone of
commit 0e4fa27, laid out the RTL of commit 0489c05 and failed: the mesh clock missed its
insertion window (303.8 to 385.6 ps at SS against 310 to 390 ps), because its clock tree came
out with 69.9 ps of skew and the ECO's trunk swaps move every mesh register together; five
apb register clock pins exceeded the 60 ps clock slew limit (127.6 ps); and the record no
longer held its setup slack (+49.9 ps). Every other sign-off check passed at the release bars,
with setup +49.87 ps and hold +5.14 ps. The clock tree step now brings the early mesh groups
to the late end of the tree in rounds, so that the spread fits the window, and splits every
apb tree net until no load lies more than 20 um from its driver (doc/plan.rst, Clock tree;
commit 42f0a9b). Development run release-1.2-dev3 (runs/release_1_2_dev3.rst), `make signoff
SIGNOFF_ARGS=--record` from a clean clone on that flow, gave `SIGNOFF PASS` without the
release bars and renewed the record in `runs/signoff.csv`: mesh 313.0 to 383.3 ps at SS after
the ECO (skew 52.3 ps, `make clock-tree` passes), no clock pin over the slew limit, setup
+10.72 ps and hold +2.94 ps; `make occ-sdf` passed at SS and FF beside the sign-off run. `make
signoff` exited 0. Release 1.2
needs the release run from a clean clone of the commit that holds this record. The development
run release-1.2-dev2 (runs/release_1_2_dev2.rst), on the RTL of commit 4dd6cf3, met every
target in the table below and renewed the record in `runs/signoff.csv`; a `signoff run` on
its database gave `SIGNOFF PASS` without the release bars. The controllers' simulation with
routed delays (`make occ-sdf`) overran its time-out on the flat netlist; since commit 0e26b13
it reads the netlist in groups of cells, and it passed at SS and FF on the databases of
release-1.2-dev2 and release-1.2-rc1 (doc/controller_simulation.rst), beside rc1's sign-off
run, where `make signoff` now starts it. An earlier attempt at release 1.2 as a
functional ECO on release 1.1's final database did not converge in detailed route
(runs/eco_1_2_dev.rst). Its patches, scripts and sign-off configuration are kept in
eco/release_1_2, outside the build and CI, and run at commit 445b61e.

The pending list (`signoff/pending`) also holds the three outcomes of the review that stay as
limits, the ECO's known limits and the testbench's known limits. Release 1.0 was commit
2d9eaad (runs/release_1_0.rst).

## Targets

Figures are from run release-1.1, commit 867a131, unless the row says otherwise. Slow corner
is ASAP7 SS.

| target | specification | measured | run | status |
|---|---|---|---|---|
| setup, three modes, SS, TT and FF | 1250 ps and 1428.57 ps, 40 ps uncertainty, 5% OCV | worst +73.4 ps; at SS and FF an estimate for paths that start or end at a macro (single typical view with a 10% derate) | release-1.1 signoff | met |
| hold, three modes, SS, TT and FF | no violation | worst +5.05 ps (FF); 15 threshold-voltage swaps in the ECO's hold sessions; at SS and FF an estimate for paths that start or end at a macro (single typical view with a 10% derate) | release-1.1 signoff | met |
| throughput | at most 2.0 mesh cycles per request | 1.987 | release-1.1 signoff bench | met |
| coverage | 90% of lines and branches | 99.5% lines, 97.4% branches by the design's bench | release-1.1 signoff | met |
| mutants | 26 of 30 overall, 14 of 20 in control, by the design's bench at a release | 26 of 30 and 15 of 20 | release-1.1 signoff | met |
| gate-level bench | every run on both netlists | 24 of 24 | release-1.1 signoff | met |
| RTL against final netlist | equivalent | every item passes: 629 of 629 outputs, 19,631 of 19,661 registers proved, the rest in 64 random runs of 20,000 cycles with no difference | release-1.1 signoff | met |
| SLVT share | at most 28% of cells | 13.57% | release-1.1, make vt-share | met |
| flops behind clock gates | at least 90% | 98.50% (19,277 of 19,570) | release-1.1, make gating-share | met |
| idle power | at most 15% of full load, TT | 6.15% (2.220 against 36.071 mW) | release-1.1, make idle-power | met |
| outline | die at most 36,400 um2, height 1.3 x width | 167.301 x 217.483 um, 36,385 um2 | release-1.1 | met |
| placed instances | about 50,000 (an estimate) | 99,277 standard cells and 5,720 taps, 12,990 of them hold buffers; the plan is corrected to the frozen netlist (doc/plan.rst, Size) | release-1.1 | stated |
| scan | 16 balanced chains, no mixed domains | 9 x 1,371, 5 x 1,370, 293, 67; shift simulation passes | release-1.1, make scan-shift | met |
| clock controllers | two pulses per capture, none in the other domain | 12 captures pass in the zero-delay simulation, and at SS and FF with routed delays | release-1.1, make occ-netlist; make occ-sdf (runs/release_1_1.rst) | met |
| insertion delay | mesh 310 to 390 ps from the clock pin, trace at most 350, at SS without OCV derates | mesh 316.0 to 384.6 ps, trace 129.4 to 158.2 ps (extracted, SS) | release-1.1, make clock-tree | met |
| clock skew per domain | at most 80 ps | mesh 51.7 ps, trace 20.0 ps | release-1.1, make clock-tree | met |
| clock and signal slew | 60 ps clock, 320 ps signal | no pin over either limit | release-1.1 signoff | met |
| crossings | every crossing by its scheme | 12 of 12 | release-1.1 signoff | met |
| routing | signals M2 to M7, M8 and M9 for power | 0 router violations after 7 iterations | release-1.1 | met |
| static IR drop | within 3% per rail, shared with the parent: the block's 2% from its M9 pins | 2.59% VDD, 2.48% VSS from the M9 pins, over the block's 2%, so up to 3.6% at the cells with the parent at 1% | release-1.1 signoff | missed the block's share |
| DRC, LVS | clean | no marker in the 75 of 374 windows run; LVS 7 of 7 | release-1.1 signoff | met in the windows run |
| hand-off views | models within 3 ps (setup, hold) and 15 ps (clock to output) of the block | setup and hold within 0.01 ps; latest clock to output within 7.2 ps (SS), 8.3 (TT) and 9.7 (FF), all early | release-1.1, make views | met |

### Release 1.2, development run

Figures from run release-1.2-dev2 (runs/release_1_2_dev2.rst): `make signoff
SIGNOFF_ARGS=--record` on the RTL of commit 4dd6cf3 and the flow of commit 2def6d6, with
the benches of commit 1104889, then `signoff run` at commit 9e8a77b: `SIGNOFF PASS`. Release
1.2 is not signed off: its release run, release-1.2-rc1, missed the mesh insertion window.

| target | measured | status |
|---|---|---|
| setup, three modes, SS, TT and FF | worst +11.53 ps at SS in func and capture; shift +64.22 ps; 3 faster-flavour swaps in the ECO's setup step | met |
| hold, three modes, SS, TT and FF | worst +5.02 ps (FF, func and capture); 9,605 hold buffers from the flow's repair; 16 threshold-voltage swaps in the ECO's hold sessions | met |
| scan_en from its pin, shift and capture | worst setup +68.7 ps at SS (to the mesh controller's capture_q); every hold item passes | met |
| throughput | 1.987 mesh cycles per request | met |
| coverage | 99.9% lines, 98.6% branches by the design's bench | met |
| mutants | 26 of 30 and 16 of 20 by the design's bench, the release bars | met |
| gate-level bench | 24 of 24 | met |
| RTL against final netlist | every item passes: 60,854 of 60,884 compare points proved, the rest in 20,000 random cycles with no difference | met |
| SLVT share | 13.09% of cells (make vt-share) | met |
| flops behind clock gates | 98.50% (19,287 of 19,581, make gating-share) | met |
| idle power | 6.51% (2.437 against 37.452 mW, make idle-power) | met |
| insertion delay | mesh 322.2 to 383.7 ps, trace 127.5 to 157.2 ps (extracted, SS, make clock-tree) | met |
| clock skew per domain | mesh 44.5 ps, trace 21.0 ps | met |
| clock and signal slew | no pin over either limit; worst signal 310.8 ps (FF), clock 56.8 ps | met |
| routing | 0 router violations after 7 iterations | met |
| static IR drop, block's share from the M9 pins | 1.64% VDD, 1.63% VSS at 79.0 mW, within the block's 2% and the specification's 3% | met |
| DRC, LVS | no marker in the 75 of 374 windows run; LVS 7 of 7 | met in the windows run |
| scan and clock controllers | 16 chains (8 x 1,371, 6 x 1,372, 293, 67), shift simulation passes (make scan-shift); 12 captures pass in the zero-delay simulation (make occ-netlist); make occ-sdf on the flat netlist failed on its 7,200 s time-out at SS and FF, and with the grouped netlist of commit 0e26b13 12 captures pass at SS and FF (78 and 68 minutes) | met |
| hand-off views | SDC checks pass in each mode; the models' latest clock to output within 6.1 ps (SS), 8.0 (FF) and 6.3 (TT), setup and hold within 0.01 ps (make views) | met |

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
| signoff/ | sign-off configuration with its common part, locked limits and the pending list |
| eco/ | the functional ECO first tried for release 1.2, which runs at commit 445b61e |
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
assertions and the scan enables of the placed database). CI passed on commit f0e6e44 in
1,791 s, and on a clean clone of that commit with an empty HOME and nothing else running
`.ci/run` passed in 1,754 s (`make bench` alone took 5 min 54 s on that commit). That is
over the 20 minutes that CI aims at.

Outside CI:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stage by stage; a stage is rebuilt when the content of its inputs changes. The router stops after eight iterations (`ROUTE_END_ITERATION`) |
| `make eco` | on the routed database, by threshold-voltage swaps that keep every outline: the mesh trunk moved into its insertion window at SS (and, when no trunk step fits, slower flavours on the early registers' own clock drivers), faster flavours on the paths under 3 ps of setup at SS in func and capture, then hold repair in each mode's constraints at FF that keeps those cells, then a setup check of each mode at SS (flow/eco.tcl); `ECO=0` passes the routed database on unchanged |
| `make views` | GDS, abstract LEF, netlist, a SPEF and a Liberty model per corner, the mode constraints as standalone SDC and the scan chains, in build/views, each model checked against the block's own timing |
| `make signoff` | the flow to GDS, then `signoff run signoff/dunnart_cre.toml $(SIGNOFF_ARGS)` beside the views and every own check below; it fails when any of them fails, when the ECO left a miss or when global route left a pin over the slew margin. A release passes `SIGNOFF_ARGS=--release` |
| `make reset-x` | four-state reset simulation of the RTL in Icarus |
| `make scan-shift`, `scan-shift-broken` | shift through all 16 chains of the final netlist, and the same on a broken chain, which must fail |
| `make occ-netlist`, `occ-netlist-broken` | capture pulses of both clock controllers on the final netlist |
| `make occ-sdf`, `occ-sdf-broken` | the same with routed delays from an SDF at `GATESIM_CORNER` (SS or FF), on a copy of the netlist in groups of 256 cells, 68 to 78 minutes a corner beside a layout run and 46 to 51 beside a sign-off run (doc/controller_simulation.rst); `make signoff` runs both corners side by side, beside the sign-off run |
| `make clock-tree` | insertion delay and skew per domain at SS and FF from the routed database, from the clock pin without derates (the derated figures beside) |
| `make idle-power`, `idle-power-bad` | idle against full-load standard-cell power at TT |
| `make vt-share`, `gating-share` | SLVT share of cells and share of flip-flops behind a clock gate |
| `make model` | the Murphi models |

`make signoff SIGNOFF_ARGS=--release` ran as one command from a clean clone in run release-1.1
(runs/release_1_1.rst): 3 h 44 min to GDS on eight threads, 4 h 46 min in all with the
sign-off run, the views and the own checks. On twelve threads, `make signoff
SIGNOFF_ARGS=--record` took 3 h 39 min to GDS and 4 h 49 min in all in run release-1.2-dev2
(runs/release_1_2_dev2.rst), and the release run release-1.2-rc1 4 h 41 min to GDS. The flow
now runs on fourteen threads, pinned in the Makefile.

# Dunnart-CRE

Dunnart-CRE is the coherent-traffic replay engine of a server processor's debug module. It
takes a captured log of coherent requests on a 256-bit trace stream and reissues it into the
mesh through an AMBA CHI Issue E requester port, keeping the logged order of requests, snoops
and responses, so that a silicon race can be reproduced. The block runs on three asynchronous
clocks (mesh 800 MHz, trace 700 MHz, APB 100 MHz) with a scan clock, two on-chip clock
controllers and three modes (func, shift, capture), holds nine SRAM macros, and is built flat
in ASAP7 from RTL to GDS.

<img src="runs/pass2_grt.png" width="240" alt="globally routed dunnart_cre, run pass-2">

The design is **not signed off**. The RTL is frozen at commit 0e7f7b2 (doc/plan.rst), and it has been taken through the
clock tree and global routing (run pass-2), with no setup violation and no overflow at global
route, but detailed routing had not converged when the last session closed, so there is no
GDS and the full sign-off run has not been made. Open items stand in `signoff/pending`.

## Targets

Figures name their run (records in `runs/`) and commit. Slow corner is ASAP7 SS. Figures from
wires estimated from placement or global routing are marked as estimates.

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| setup, three modes, SS and FF | 1250 ps and 1428.57 ps, 40 ps uncertainty, 5% OCV | worst +48.1 ps (func and capture, SS) at global route | pass-2, ec0a323 | estimate, not routed |
| hold, three modes, SS and FF, 8 ps | no violation | -0.6 ps (capture, FF, one APB input), else at least +5.0 ps, at global route | pass-2, ec0a323 | open, estimate |
| throughput | at most 2.0 mesh cycles per request | 1.987 | bench workload, 0e7f7b2 | met |
| coverage | 90% of lines and branches | 99.54% lines, 97.64% branches | signoff coverage, 310d841 | met |
| mutants | 26 of 30 overall, 14 of 20 in control | 28 of 30, 15 of 20 with the test-mode bench; 26 and 14 by the design's bench | signoff mutants, 310d841 | met |
| gate-level bench | every run on both netlists | 24 of 24 (global-route netlist) | pass-2, ec0a323 | met before detailed routing |
| SLVT share | at most 28% of cells | 13.17% | pass-2 global route | met |
| flops behind clock gates | at least 90% | 98.53% | pass-2 global route | met |
| idle power | at most 15% of full load, TT | 5.6% (1.90 against 34.20 mW) | pass-2 global route | estimate |
| outline | height 1.3 x width, 53% utilization | die 167.301 x 217.483 um (1.300), 53.2% | pass-2, ec0a323 | met |
| placed instances | about 50,000 | 77,127 at placement, 92,605 at global route | pass-2, ec0a323 | over, see runs/sizing.rst |
| scan | 16 balanced chains, no mixed domains | 13 x 1,372, 1,373, 293, 67; shift simulation passes | pass-2, ec0a323 | met |
| clock controllers | two pulses per capture, none in the other domain | 12 captures pass in the netlist simulation | pass-2, ec0a323 | met |
| insertion delay | mesh 350 ps within 40, trace at most 350 | mesh 269 to 412 ps, trace 158 to 220 ps | pass-2 clock tree | mesh open, estimate |
| clock skew per domain | at most 80 ps | mesh 100 ps, trace 36 ps | pass-2 clock tree | mesh open, estimate |
| crossings | every crossing by its scheme | 12 of 12 on the placed scan netlist (`signoff run --only crossings` on a copy of the configuration that names 3_place.odb) | pass-3, 310d841 | met at placement |
| routing | signals M2 to M7, M8 and M9 for power | no global route overflow; detailed route not converged (2,057 after iteration 8) | pass-2 | open |
| static IR drop | within 3% per rail | not measured | | open |
| DRC, LVS | clean | not run | | open |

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
| doc/ | specification (plan.rst), interface, design review table and integration notes |
| runs/ | run table and records |

## Tools

The project needs the `signoff` command installed on the build machine, which judges every
result, together with OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 kit. `make model` also needs
rumur, from the Debian package of that name.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/dunnart_cre.toml --only lock,design,bench,mutants,coverage`, the
flow through detailed placement (failing on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check,
`signoff run --early` on the placed database, and the shift hold checks (RTL assertions and the
scan enables of the placed database). `.ci/run` passed in a clean clone of commit e9b4e14 with
an empty HOME in 1,686 s on eight threads, with a detailed route running beside it, over the
20 minutes that CI aims at.

Outside CI:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stage by stage; a stage is rebuilt when the content of its inputs changes. The router stops after eight iterations (`ROUTE_END_ITERATION`) |
| `make eco` | hold buffers for the capture-mode misses and repair at SS and FF on the routed, extracted database, then an incremental detailed route (flow/eco.tcl); `ECO=0` passes the routed database on unchanged |
| `make views` | GDS, abstract LEF, netlist, SPEF, a Liberty model per corner and the mode constraints, in build/views |
| `make signoff` | the flow to GDS, the views, `signoff run signoff/dunnart_cre.toml` and every own check below |
| `make reset-x` | four-state reset simulation of the RTL in Icarus |
| `make scan-shift`, `scan-shift-broken` | shift through all 16 chains of the final netlist, and the same on a broken chain, which must fail |
| `make occ-netlist`, `occ-netlist-broken` | capture pulses of both clock controllers on the final netlist |
| `make clock-tree` | insertion delay and skew per domain at SS and FF from the routed database |
| `make idle-power`, `idle-power-bad` | idle against full-load standard-cell power at TT |
| `make vt-share`, `gating-share` | SLVT share of cells and share of flip-flops behind a clock gate |
| `make model` | the Murphi models |

`make views`, `make signoff` and the own checks' extraction of a routed database are written
but have not run to the end, because no routed database exists yet.

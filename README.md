# Dunnart-CRE

Dunnart-CRE is the coherent-traffic replay engine of a server processor's debug module. It
takes a captured log of coherent requests on a 256-bit trace stream and reissues it into the
mesh through an AMBA CHI Issue E requester port, keeping the logged order of requests, snoops
and responses, so that a silicon race can be reproduced. The block runs on three asynchronous
clocks (mesh 800 MHz, trace 700 MHz, APB 100 MHz) with a scan clock, two on-chip clock
controllers and three modes (func, shift, capture), holds nine SRAM macros, and is built flat
in ASAP7 from RTL to GDS.

<img src="runs/pass3_routing.png" width="240" alt="routed dunnart_cre, run pass-3">

The design is **not signed off**. The RTL is frozen at commit 0e7f7b2 with one later change
for a crossings finding (commit 310d841, doc/plan.rst). Run pass-3 took it to GDS with no
detailed-route violation, and the full `signoff run` in all three modes at SS, TT and FF
ended `SIGNOFF FAIL`: 23 checks pass, and rtl, drc, slack, clocks and electrical fail, each
item listed in `signoff/pending` (runs/pass3.rst). The ECO stage crashed in its detailed
route, so the database that the sign-off run judged is the router's own result.

## Targets

Figures name their run (records in `runs/`) and commit. Slow corner is ASAP7 SS.

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| setup, three modes, SS, TT and FF | 1250 ps and 1428.57 ps, 40 ps uncertainty, 5% OCV | worst +34.6 ps | pass-3 signoff, 33af9c4 | met |
| hold, three modes, SS, TT and FF | no violation | -2.6 ps on registers (func, capture FF), -5.7 ps (shift FF), output hold -19.0 ps (shift FF, scan_out) | pass-3 signoff, 33af9c4 | open |
| throughput | at most 2.0 mesh cycles per request | 1.987 | signoff bench, 310d841 | met |
| coverage | 90% of lines and branches | 99.54% lines, 97.64% branches | signoff coverage, 310d841 | met |
| mutants | 26 of 30 overall, 14 of 20 in control | 28 of 30, 15 of 20 with the test-mode bench; 26 and 14 by the design's bench | signoff mutants, 310d841 | met |
| gate-level bench | every run on both netlists | 24 of 24 on the final netlist | pass-3 signoff | met |
| RTL against final netlist | equivalent | synthesis to final passes (equiv); RTL to final fails on 33 outputs, unmatched registers not analysed | pass-3 signoff | open |
| SLVT share | at most 28% of cells | 13.10% | pass-3 final, make vt-share | met |
| flops behind clock gates | at least 90% | 98.50% | pass-3 final, make gating-share | met |
| idle power | at most 15% of full load, TT | 5.54% (1.902 against 34.302 mW, extracted) | pass-3 final, make idle-power | met |
| outline | height 1.3 x width, 53% utilization | die 167.301 x 217.483 um (1.300) | pass-3 | met |
| placed instances | about 50,000 | 92,892 standard cells and 5,720 taps at the end | pass-3 | over, see runs/sizing.rst |
| scan | 16 balanced chains, no mixed domains | 13 x 1,372, 1,373, 293, 67; shift simulation passes | pass-3 final | met |
| clock controllers | two pulses per capture, none in the other domain | 12 captures pass in the netlist simulation | pass-3 final | met |
| insertion delay | mesh 350 ps within 40, trace at most 350 | mesh 257.6 to 401.4 ps, trace 163.1 to 230.6 ps (extracted, SS) | pass-3 final, make clock-tree | mesh open |
| clock skew per domain | at most 80 ps | mesh 104.4 ps, trace 39.4 ps | pass-3 final, make clock-tree | mesh open |
| clock and signal slew | 60 ps clock, 320 ps signal | 5 clock pins at 87.3 ps (TT); 135 SE pins up to 366 ps (SS) | pass-3 signoff | open |
| crossings | every crossing by its scheme | 12 of 12 | pass-3 signoff, 310d841 | met |
| routing | signals M2 to M7, M8 and M9 for power | 0 router violations after 7 iterations; signoff routing passes | pass-3 | met |
| static IR drop | within 3% per rail | signoff ir passes; flow report 1.14% VDD, 1.09% VSS | pass-3 | met |
| DRC, LVS | clean | DRC: 2 M6.W.3 markers in 75 of 374 windows; LVS passes | pass-3 signoff | DRC open |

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

`make views` and the own checks ran on run pass-3's final database. `make signoff` as one
command has not been run from a clean checkout; its parts were run one after another in
pass-3 (runs/pass3.rst).

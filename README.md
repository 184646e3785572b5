# Dunnart-CRE

Dunnart-CRE is the coherent-traffic replay engine of a server processor's debug module. It
takes a captured log of coherent requests on a 256-bit trace stream and reissues it into the
mesh through an AMBA CHI Issue E requester port, keeping the logged order of requests, snoops
and responses, so that a silicon race can be reproduced. The block runs on three asynchronous
clocks (mesh 800 MHz, trace 700 MHz, APB 100 MHz) with a scan clock, two on-chip clock
controllers and three modes (func, shift, capture), holds nine SRAM macros, and is built flat
in ASAP7 from RTL to GDS.

<img src="runs/pass4_routing.png" width="240" alt="routed dunnart_cre, run pass-4">

The design is **not signed off**. The RTL is frozen at commit 0e7f7b2 with one later change
for a crossings finding (commit 310d841, doc/plan.rst). Run pass-4 took it to GDS with no
detailed-route violation, and the full `signoff run` in all three modes at SS, TT and FF
ended `SIGNOFF FAIL` (runs/pass4.rst): 23 checks pass; rtl, drc and clocks failed only on
pending rows with nothing left under them, which are now removed; hold misses by 1.1 ps at FF
on scan hops, and 330 scan-enable pins exceed the slew limit. Both are listed in
`signoff/pending`. A second full run on the same database, after those rows were removed
(`signoff run signoff/dunnart_cre.toml -j 7 --out build/signoff_verify`, commit cea55f9),
ended `SIGNOFF OPEN`: 27 checks pass, and slack and electrical are open. The ECO stage does not work (its detailed route crashes), so the
database judged is the router's own result.

## Targets

Figures name their run (records in `runs/`) and commit. Slow corner is ASAP7 SS.

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| setup, three modes, SS, TT and FF | 1250 ps and 1428.57 ps, 40 ps uncertainty, 5% OCV | worst +22.8 ps | pass-4 signoff, 3310843 | met |
| hold, three modes, SS, TT and FF | no violation | -1.1 ps at FF in every mode (6 to 8 scan-hop endpoints); output hold +42.5 ps at worst | pass-4 signoff, 3310843 | open |
| throughput | at most 2.0 mesh cycles per request | 1.987 | signoff bench, 310d841 | met |
| coverage | 90% of lines and branches | 99.54% lines, 97.64% branches | signoff coverage, 310d841 | met |
| mutants | 26 of 30 overall, 14 of 20 in control | 28 of 30, 15 of 20 with the test-mode bench; 26 and 14 by the design's bench | signoff mutants, 310d841 | met |
| gate-level bench | every run on both netlists | 24 of 24 on the final netlist | pass-4 signoff | met |
| RTL against final netlist | equivalent | every item passes (30 of 60,854 points by 20,000 random cycles); synthesis to final passes too | pass-4 signoff | met |
| SLVT share | at most 28% of cells | 14.89% | pass-4 final, make vt-share | met |
| flops behind clock gates | at least 90% | 98.50% | pass-4 final, make gating-share | met |
| idle power | at most 15% of full load, TT | 5.94% (2.192 against 36.914 mW, extracted) | pass-4 final, make idle-power | met |
| outline | height 1.3 x width, 53% utilization | die 167.202 x 217.354 um (1.300) | pass-4 signoff | met |
| placed instances | about 50,000 | 93,410 standard cells and 5,713 taps at the end | pass-4 | over, see runs/sizing.rst |
| scan | 16 balanced chains, no mixed domains | 9 x 1,371, 5 x 1,370, 293, 67; shift simulation passes | pass-4 final | met |
| clock controllers | two pulses per capture, none in the other domain | 12 captures pass in the netlist simulation | pass-4 final | met |
| insertion delay | mesh 350 ps within 40, trace at most 350 | mesh 308.5 to 409.2 ps, trace 175.3 to 237.9 ps (extracted, SS, with 5% derates) | pass-4 final, make clock-tree | mesh open |
| clock skew per domain | at most 80 ps | mesh 53.0 ps, trace 33.5 ps | pass-4 final, make clock-tree | met |
| clock and signal slew | 60 ps clock, 320 ps signal | clock 54.6 ps at most (TT); 330 scan-enable pins up to 406 ps (SS) | pass-4 signoff | signal open |
| crossings | every crossing by its scheme | 12 of 12 | pass-4 signoff | met |
| routing | signals M2 to M7, M8 and M9 for power | 0 router violations after 7 iterations; signoff routing passes | pass-4 | met |
| static IR drop | within 3% per rail | signoff ir 2.59%; flow report 1.15% VDD, 1.10% VSS | pass-4 | met |
| DRC, LVS | clean | DRC: no marker in 75 of 374 windows; LVS passes | pass-4 signoff | met in the windows run |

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
scan enables of the placed database). CI passed in 1,179 s at the landing of commit e3b2d0c,
within the 20 minutes that it aims at; it has not been timed since synthesis changed (commit
eda7b13).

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

`make views` and the own checks ran on run pass-4's final database. `make signoff` as one
command has not been run from a clean checkout; its parts were run one after another in
pass-4 (runs/pass4.rst).

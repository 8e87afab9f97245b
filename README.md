# Quiraing-OPU

Quiraing-OPU is the occlusion predicate unit of a desktop GPU. For each draw
it decides whether any part of the draw's screen-space bounding box can lie in
front of the depth already in the hierarchical depth pyramid, and returns a
13-bit predicate (query tag, visible) in query order. It is built in ASAP7 at
1.125 GHz as eight identical hardened tiles (`opu_tile`) around a top
(`opu_top`) that holds intake, dispatch, retire, the block update path,
AXI4-Lite control, MBIST and all 16 SRAM macros.

![routed top TN5: control column on the west, eight banks in the spine, tiles above and below](runs/top_routed_tn5.png)

The design is **not signed off** as a whole. The tile is signed off by T12,
its full sign-off on the ECO of run R12 at the 90.72 um outline and on the
current RTL, which ends in SIGNOFF PASS; `make signoff` in a fresh clone
(run F1) rebuilt it to the same figures. On the current RTL the top is routed
(TN7, and F1 the same) and its ECO in F1 (FE1) routed clean, but its
sign-off FS1 ends in SIGNOFF FAIL: setup -181.1 ps and hold -39.6 ps, on
paths through the ECO's hold delay cells, whose output nets the ECO timed
without wire, 14 slew pins and 8 port registers outside the clock window
(`runs/top_eco_03.rst`, `signoff/pending`). The ECO itself had read
+1.4 ps and +3.9 ps before its route.

Open points are listed at the end of the run records in `runs/`, the
limitations that concern chip integration under Known limitations in the
integration notes, and every sign-off miss with its figure in
`signoff/pending`.

## Targets and results

Figures come from the runs named in the last column, and "not run" means
that no run has measured it yet. Sign-off runs are `signoff run` 1.6d. On the
tile, S1 is the full run on run R6, S2 the layout and timing checks on its ECO
E1, S3 and S4 full runs on the ECO'd tile (S3 with `--record`, S4 after it),
S5 the same on the tile built again, and T12 the full run (with `--record`)
on the ECO of run R12, at the 90.72 um outline and on the RTL after freeze.
On the top, TS1 is the full run (with `--record`) on the routed TC5, TS2 the
same on the routed TC6, and TS3 (with `--record`) on TE7, the ECO of the
routed TC6. FS1 (with `--record`) is the full run on FE1, the ECO of the
current RTL's routed top in the fresh-clone build F1 (commit 0a42449); FE1
marks the project's own checks run on that build.

| target | goal | measured | from |
|---|---|---|---|
| bank operations per 1,000 cycles, full load | at least 7,600 | 8,002 | `signoff --only bench`, run `workload` |
| eight-block boxes per 1,000 cycles | at least 950 | 1,000 | same, run `boxrate` |
| box-to-predicate latency | at most 18 cycles | 16 | same, run `latency` |
| random large boxes, bank operations per 1,000 cycles | recorded, no goal | 6,753 | same, run `workload` |
| bench runs | all pass | 12 of 12 at both levels; gate-level 24 of 24 at both levels | `signoff --only bench`; S4 and TS1 `gatesim` |
| mutants, all modules / control | 26 of 30 / 14 of 20 | top 29 / 20, tile 28 / 19 | `signoff --only mutants`, CI rehearsal of commit b67d445 |
| coverage, lines / branches | 90% / 90% | 100% / 99.5% (top) | `signoff --only coverage` |
| tile cells (synthesized) | about 26,000 | 25,633 | T12 `synth_cells` |
| top cells of its own (synthesized) | about 17,000 | 29,892 | TS1 `synth_cells` |
| tile setup / hold WNS, extracted, every mode and corner | not negative | +14.4 / +6.1 ps at the 90.72 um outline (S4 at 93.96 um: +4.6 / +6.9 ps) | T12 on run R12's ECO (S4) |
| tile slew, port buffers, port registers near the mean | met | met (T11 on R11: 94 of 680 port registers outside the window) | T12 (T11) |
| top setup / hold WNS, extracted, every mode and corner | not negative | -181.1 / -39.6 ps (271 setup endpoints at the slow corner; 26 hold endpoints at the fast and 1 at the typical), through the ECO's hold delay cells (`runs/top_eco_03.rst`); TS3 on the frozen RTL -108.6 / -3.4 ps | FS1 (TS3) |
| top slew, port buffers, port registers near the mean | met | 14 slew pins at the slow corner, 6 at the typical and fast ones; clock slew met; scan-out ports buffered; 8 of 833 port registers outside the window (TS3: 3 and 6 pins, 1 clock pin) | FS1 (TS3) |
| top global-route overflow | none | none (TC4 on the 7 um intake channel: 117 gcell-tracks) | runs TC5, TC6 (TC4) |
| tile DRC, LVS, equivalence | clean | clean (DRC on sign-off's sample of 36 of 100 windows) | T12 |
| top DRC, LVS, equivalence | clean | clean (TS3 on the frozen RTL clean too; TS2: one short at a scan-out port on a VSS strap) | FS1 (TS3, TS2) |
| tile utilization after the keep-out | 58% | 58.1% routed (R6 at 93.96 um: 55.6%) | `make tile-utilization`, run R12's ECO and F1 |
| tile outline, aspect | aspect at most 1.2, at most 8,500 um2 | 90.72 x 90.72 um (8,230.1 um2) | `flow/opu_tile/config.mk`, T12 `die_area_um2` |
| channels between tiles | at most 12 um | 1.94 to 2.09 um | `make channels` on the placed top |
| flops behind clock gates | at least 95% | tile 99.95% (5,823 of 5,826), top 99.64% (7,108 of 7,134) | `make clock-gates` on the final netlists (FE1) |
| SLVT share | at most 35% per level | tile 16.3%, top 4.9% (final netlists) | `make slvt-share` (FE1) |
| SRAM enables without an access, idle and workload | none | none (before the RTL change after freeze: 3,382 unused reads per intake slice in the workload) | `make macro-enables` on the RTL of commit e9a5226 |
| idle / partial-load power against full load | at most 15% / 30% | 8.0% / 16.9% of 85.3 mW (routed top and tile, extracted) | `make power-ratio` (TE7) |
| static IR drop at 1.25 x full load | at most 3% per rail | unit VDD 1.59%, VSS 1.68%; tile 0.56% / 0.43%, top 1.53% / 1.68%, each within its share (TC5, before the grid change: unit 2.14%, 2.15%, top over its share) | `make ir-maps` (TE7) |
| IR drop in sign-off (its own workload) | tile 0.8%, top 1.6% | tile passes; top passes (TS3: VDD 1.24%, VSS 1.42%) | S4, FS1 (TS3) |
| top power, sign-off workload | recorded | 114.8 mW | TS3 |
| tile power, sign-off workload | recorded | 6.63 mW | T12 |
| scan shift through every chain | all chains | tile 4 of 4 (5,826 scan flops), top 16 of 16 (53,742 scan flops), final netlists | `make scan-shift-tile`, `make scan-shift-top` (FE1) |
| clock insertion and skew, slow corner | recorded (no budget) | tile registers 362.2 to 404.5 ps (skew 42.3 ps); top registers 626.5 to 755.5 ps (skew 129.0 ps), tile clock pins 349.1 to 388.5 ps, aclk skew 4.2 ps | `make clock-skew` (TC5) |
| four-state reset simulation | no unknown control output | both levels pass | `make xreset` |
| flat timing across both levels | not negative | func setup -181.1 ps (slow), hold -39.6 ps (fast), the paths of FS1; shift mode met (see `signoff/pending`) | `make flat-timing` (FE1) |
| MBIST on the final netlist | passes | passes (gate-level bench, 24 of 24 at the top) | FS1 `gatesim` |

The ordering models (`make model`) pass with three design runs, all covers
reached and twelve planted faults caught (see the ordering model document).

`EDGES_PER_CYCLE` is 5, the value whose tile came nearest 26,000 cells at
the first synthesis (the tile synthesis run record). The top's own logic is
well above the plan's 17,000 cells because dispatch forms each edge's start
value with two small multiplications.

## RTL freeze

The RTL is frozen. A change after the freeze needs a reason from a report, a
review or a failing test, written in its commit. The outlines measured at
the freeze are:

| level | die width | die height | die area | from |
|---|---|---|---|---|
| `opu_tile` | 93.96 um | 93.96 um | 8,828.5 um2 | run R6, sign-off S1 (`die_area_um2`) |
| `opu_top` | 425 um | 300 um | 127,500 um2 | `flow/opu_top/plan.tcl`, run TC1 |

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, ordering model |
| `rtl/` | SystemVerilog: `common/` (package, clock gate wrapper), `tile/`, `top/`, `macros/` (behavioural SRAM models for simulation) |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the ordering rules |
| `flow/` | ORFS settings, constraints and Tcl hooks for each level |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `scripts/` | the project's own checks (floorplan, scan shift, reset, clock gates, Vt, skew, SRAM enables, power, IR, flat timing), Liberty copies, CI driver |
| `tests/` | the reset and SRAM-enable benches and the clock-gate model they share |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit
(`$PDK_ROOT`), Yosys with its built-in `read_slang`, Verilator 5, Icarus,
OpenROAD, KLayout and its Python module (`$PYTHON_EXE`), the `signoff`
command, and rumur (Debian package) for `make model`. `signoff` is the
project's sign-off, and only its SIGNOFF PASS counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI checks (`.ci/run`): the four-state reset simulation and its bad case, lock, design, bench, coverage and mutants at both levels, the tile through placement with its constraint and floorplan checks, the top synthesized, placed and checked, and `signoff run --early` at both levels. 7 of 7 passing in 51 minutes in a fresh clone of commit b67d445 with an empty `build/` and HOME, beside two top runs on 12 threads (19 minutes for commit 7c0a773, beside sign-off and flat-timing runs); the later commits change the top's tree hook, records and documents only |
| `make bench` | design and bench checks of both levels |
| `make mutants` | the same with mutants |
| `make model` | the ordering models (outside CI, about eight minutes) |
| `make tile-place`, `tile-cts`, `tile-route`, `tile-final`, `tile-eco`, `tile-abstract` | tile stages; `OPU_TILE_ABSTRACT_FROM=eco` takes the views from the ECO'd routed tile |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-views` | top stages, on the tile's views |
| `make top-eco` | the top's ECO on its routed database, a variant of its own whose results are the top's final ones: the grid built again from the grid script (stopping if anything below M8 differs), a register moved off a clock branch net, slew repair, hold buffers on setup misses made plain buffers, early clock gates clocked later within the port registers' window, setup repair by sizing, hold delay cells at the endpoints, scan-out port buffers, ports moved off supply shapes, and a route of the changed nets and their neighbours that may leave no more violations than the base route (run record `top_eco_01`) |
| `make signoff` | every level to GDS, `signoff run` on each and the own checks (hours, outside CI) |
| `make handoff` | GDS, abstract LEF, Liberty at each corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make scan-shift-tile`, `scan-shift-top`, `xreset`, `flat-timing`, `clock-gates`, `slvt-share`, `tile-utilization`, `channels`, `clock-skew`, `macro-enables`, `power-ratio`, `ir-maps` | the own checks; each has a `-bad` twin that must fail, except `channels` |

Each flow stage runs again only when the content of its inputs changes.
`build/` holds every result and is never committed.

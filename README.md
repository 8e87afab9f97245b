# Quiraing-OPU

Quiraing-OPU is the occlusion predicate unit of a desktop GPU. For each draw
it decides whether any part of the draw's screen-space bounding box can lie in
front of the depth already in the hierarchical depth pyramid, and returns a
13-bit predicate (query tag, visible) in query order. It is built in ASAP7 at
1.125 GHz as eight identical hardened tiles (`opu_tile`) around a top
(`opu_top`) that holds intake, dispatch, retire, the block update path,
AXI4-Lite control, MBIST and all 16 SRAM macros.

![routed top FE10, the handed-over layout: control column on the west, the spine with its eight banks across the middle, tiles above and below as outlines](runs/top_routed_fe10.png)

Both levels end in SIGNOFF PASS.

- Run F3 rebuilt both levels from an empty `build/` with the targets of
  `make signoff`, the top with the AXI read order of commit 141b48e
  (`runs/rebuild_02.rst`). The tile's sign-off T14 ends in SIGNOFF PASS.
- Run F4 laid the top out again from its floorplan, with F3's synthesis and
  tile, on a grid that joins every cell rail to an M5 strap of its net
  within 1.35 um of the rail's end (`runs/top_grid_01.rst`). Its ECO ran
  again with a step that clocks late port registers earlier, and a last
  stage mends setup and slew on the routed database
  (`runs/top_window_01.rst`). FS6, the top's sign-off of that result
  (FE10), ends in SIGNOFF PASS: setup +5.1 ps, hold +2.0 ps, every port
  register inside its window (the farthest 30.6 ps from the mean against
  44.4 ps), IR drop VDD 1.05% and VSS 1.08%.
- The project's own flat timing of both levels together still fails
  (setup -66.9 ps on a path that the tile's view passes, see
  `signoff/pending`).
- The window of the `aclk` port edge against the `clk` port edge on FE10 is
  28.4 ps before to 12.8 ps after (integration notes, Clocks).

Every open point stands with its figure in `signoff/pending`, the open
points of each run at the end of its record in `runs/`, and the limitations
that concern chip integration under Known limitations in the integration
notes. The layout was made at commit 8d3a721; commit ee41bf3 changes a
comment of the top's grid script only, so the top's stage keys from the
floorplan on no longer match the committed files, and `make` lays the top
out again from its floorplan.

## Targets and results

Figures come from the runs named in the last column, and "not run" means
that no run has measured it yet. Sign-off runs are `signoff run` 1.6d, full
runs with `--record` unless the row says otherwise. T14 is the tile's, on
run F3, both levels rebuilt from an empty `build/` (commit 9e338c3); its
layout figures equal those of T13 (F2, commit c8ec7fd) and T12. FS6 is the
top's, on FE10, the result of the top's ECO run again on F4 with its last
stage (commit 8d3a721); FE10 also marks the project's own checks on that
build. FS5 is the top's on FE9, the same ECO with the last stage's swaps
alone (commit d00b50e), FS4 the top's on FE6, F4's first ECO (commit
b479de9), FS3 the top's on FE4, the second ECO pass of F3 (commit 1aa8d98),
FS2 the top's on FE3, its first pass alone, FS1 the top's on FE1 (commit
0a42449), TS1 to TS3 the top's runs on the frozen RTL (commit 7c0a773 for
TS3), and S1 to S5 the tile's before R12 (`runs/README.rst`).

| target | goal | measured | from |
|---|---|---|---|
| bank operations per 1,000 cycles, full load | at least 7,600 | 7,971 (bank reads and updates inside the window only) | `signoff --only bench` on commit 141b48e, run `workload` |
| eight-block boxes per 1,000 cycles | at least 950 | 1,000 | same, run `boxrate` |
| box-to-predicate latency | at most 18 cycles | 16 | same, run `latency` |
| random large boxes, bank operations per 1,000 cycles | recorded, no goal | 6,727 | same, run `workload` |
| bench runs | all pass | 12 of 12 at both levels; gate-level 24 of 24 at both levels | `signoff --only bench`; S4 and TS1 `gatesim` |
| mutants, all modules / control | 26 of 30 / 14 of 20 | top 29 / 20, tile 28 / 19 | `signoff --only mutants`, CI rehearsal of commit b67d445 |
| coverage, lines / branches | 90% / 90% | 100% / 99.5% (top) | `signoff --only coverage` |
| tile cells (synthesized) | about 26,000 | 25,633 | T14 `synth_cells` (9e338c3) |
| top cells of its own (synthesized) | about 17,000 | 31,060 (frozen RTL, TS1: 29,892) | FS6 `synth_cells` (8d3a721) |
| tile setup / hold WNS, extracted, every mode and corner | not negative | +14.4 / +6.1 ps at the 90.72 um outline (S4 at 93.96 um: +4.6 / +6.9 ps) | T14 (9e338c3), T12 (S4) |
| tile slew, port buffers, port registers near the mean | met | met (T11 on R11: 94 of 680 port registers outside the window) | T14 (T11) |
| top setup / hold WNS, extracted, every mode and corner | not negative | setup +5.1 ps (slow corner, `u_box_input.record_box[32]` into an intake macro's write data), hold +2.0 ps (fast corner) (FS5 on FE9: +5.2 / +1.9 ps; FS4 on FE6: -1.6 ps / +2.2 ps; FS1: -181.1 / -39.6 ps) | FS6 (8d3a721), FS5, FS4, FS1 |
| top slew, port buffers, port registers near the mean | met | slew and clock slew met (worst 312.2 ps against 320 ps, slow corner); scan-out ports buffered; every port register inside the window at every corner, the farthest `u_update_path.pin_data[80]` 30.6 ps before the mean at the slow corner, against 44.4 ps (FS5: 8 pins up to 323.8 ps at the fast corner; FS4: 21 of 833 port registers outside, up to 52.2 ps late) | FS6 (8d3a721), FS5, FS4 |
| top global-route overflow | none | the box inputs' congestion as before (GRT-0115), and every detailed route ends with no violation | F4 (b479de9), FE7 to FE10 (8d3a721), F3, F2, TN7 |
| tile DRC, LVS, equivalence | clean | clean (DRC on sign-off's sample of 36 of 100 windows) | T14 (9e338c3) |
| top DRC, LVS, equivalence | clean | clean (DRC on sign-off's sample of 267 of 1,333 windows; TS2: one short at a scan-out port on a VSS strap) | FS6 (8d3a721), FS5, FS4 |
| tile utilization after the keep-out | 58% | 58.1% routed (R6 at 93.96 um: 55.6%) | `make tile-utilization` on F3 (9e338c3) |
| tile outline, aspect | aspect at most 1.2, at most 8,500 um2 | 90.72 x 90.72 um (8,230.1 um2) | `flow/opu_tile/config.mk`, T14 `die_area_um2` (9e338c3) |
| channels between tiles | at most 12 um | 1.94 to 2.09 um | `make channels` on the placed top |
| flops behind clock gates | at least 95% | tile 99.95% (5,823 of 5,826), top 99.62% (7,108 of 7,135) | `make clock-gates` on the final netlists (FE10) |
| SLVT share | at most 35% per level | tile 16.3%, top 6.8% (final netlists) | `make slvt-share` (FE10) |
| SRAM enables without an access, idle and workload | none | none | `make macro-enables` (FE10) |
| idle / partial-load power against full load | at most 15% / 30% | 8.0% / 16.9% of 85.3 mW (routed top and tile, extracted); not run on F3, F4 or the ECO runs after them | `make power-ratio` (TE7) |
| static IR drop at 1.25 x full load | at most 3% per rail | unit VDD 1.59%, VSS 1.68%; tile 0.56% / 0.43%, top 1.53% / 1.68%, each within its share; not run on F3, F4 or the ECO runs after them | `make ir-maps` (TE7) |
| IR drop in sign-off (its own workload) | tile 0.8%, top 1.6% | tile passes; top VDD 1.05%, VSS 1.08% (FS3 on F3: 1.45% and 1.73%, over the top's share on VSS) | T14 (9e338c3), FS6 (8d3a721), FS3 |
| top power, sign-off workload | recorded | 113.4 mW (FS4: 113.4 mW, FS3: 113.5 mW) | FS6 (8d3a721), FS4, FS3 |
| tile power, sign-off workload | recorded | 6.61 mW (the bench's workload since commit 141b48e; T13: 6.63 mW) | T14 (9e338c3) |
| scan shift through every chain | all chains | tile 4 of 4 (5,826 scan flops), top 16 of 16 (53,743 scan flops), final netlists | `make scan-shift-tile` on F3, `make scan-shift-top` on FE10 |
| clock insertion and skew, slow corner | recorded (no budget) | tile registers 362.2 to 404.5 ps (skew 42.3 ps); top registers 626.5 to 755.5 ps (skew 129.0 ps), tile clock pins 349.1 to 388.5 ps, aclk skew 4.2 ps | `make clock-skew` (TC5) |
| four-state reset simulation | no unknown control output | both levels pass | `make xreset` (9e338c3) |
| flat timing across both levels | not negative | func setup -66.9 ps (slow, 9 endpoints, the worst from the broadcast's wake register into g_tile[3]'s wake register, a path that the tile's view hides from sign-off), hold -0.7 ps (fast, 4 endpoints, `upd_data` into the pin registers, against a mean that includes the tiles' registers); shift mode not judged, its gated flops untimed (see `signoff/pending`) | `make flat-timing` (FE10) |
| MBIST on the final netlist | passes | passes (gate-level bench, 24 of 24 at each level) | FS6 `gatesim` (8d3a721), T14 |
| window of the aclk port edge against clk's | recorded | 28.4 ps before to 12.8 ps after, set by the fast corner (FE6: 22.9 before to 11.8 after) | `make clock-window` (FE10) |

The ordering models (`make model`) pass with three design runs, all covers
reached and twelve planted faults caught (see the ordering model document).

`EDGES_PER_CYCLE` is 5, and the top's own logic is well above the plan's
17,000 cells (Sizes and margins in the specification). The RTL is frozen: a
change after the freeze needs a reason from a report, a review or a failing
test, written in its commit.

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
| `make test` | the CI checks (`.ci/run`): the four-state reset simulation and its bad case, lock, design, bench, coverage and mutants at both levels, the tile through placement with its constraint and floorplan checks, the top synthesized, placed and checked, and `signoff run --early` at both levels. 7 of 7 passing in 28 minutes in a fresh clone of commit ee41bf3 with an empty `build/` and HOME, at low priority beside the top's sign-off; the later commits change records, documents and the pending list only |
| `make bench` | design and bench checks of both levels |
| `make mutants` | the same with mutants |
| `make model` | the ordering models (outside CI, about eight minutes) |
| `make tile-place`, `tile-cts`, `tile-route`, `tile-final`, `tile-eco`, `tile-abstract` | tile stages; `OPU_TILE_ABSTRACT_FROM=eco` takes the views from the ECO'd routed tile |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-views` | top stages, on the tile's views |
| `make top-eco` | the top's ECO on its routed database, a variant of its own whose results are the top's final ones: the grid built again from the grid script (stopping if anything below M8 differs), a register moved off a clock branch net, slew repair, hold buffers on setup misses made plain buffers, early clock gates and early port registers clocked later within the port registers' window, late port registers clocked earlier by one tree buffer less, setup repair by sizing, hold delay cells at the endpoints, scan-out port buffers, ports moved off supply shapes, and a route of the changed nets and their neighbours that may leave no more violations than the base route, twice; then a last stage on the routed second pass: threshold-voltage swaps in place for the endpoints under 5 ps of setup and the pins within 5 ps of the slew limit, and a twin of a driver whose pins stay over that, with only its nets routed again (run records `top_eco_01`, `top_window_01`) |
| `flow/opu_top/grid_trial.tcl` | the top's grid built again from a grid script on a copy of a routed database, for sign-off's IR check on that copy alone (outside the build and CI; run on FE4 at commit b479de9, record `top_grid_01`) |
| `make signoff` | every level to GDS, `signoff run` on each and the own checks (hours, outside CI) |
| `make handoff` | GDS, abstract LEF, Liberty at each corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make scan-shift-tile`, `scan-shift-top`, `xreset`, `flat-timing`, `clock-gates`, `slvt-share`, `tile-utilization`, `channels`, `clock-skew`, `clock-window`, `macro-enables`, `power-ratio`, `ir-maps` | the own checks; each has a `-bad` twin that must fail, except `channels` |

Each flow stage runs again only when the content of its inputs changes.
`build/` holds every result and is never committed.

# Quiraing-OPU

Quiraing-OPU is the occlusion predicate unit of a desktop GPU. For each draw
it decides whether any part of the draw's screen-space bounding box can lie in
front of the depth already in the hierarchical depth pyramid, and returns a
13-bit predicate (query tag, visible) in query order. It is built in ASAP7 at
1.125 GHz as eight identical hardened tiles (`opu_tile`) around a shared top
(`opu_top`) that holds the intake, dispatch, retire, the block update path,
AXI4-Lite control, MBIST and all 16 SRAM macros.

![placed top: control column on the west, eight banks in the spine, tiles above and below](runs/top_placed.png)

The design is **not signed off** as a whole. The tile is: its full sign-off
on the ECO'd routed tile ends in SIGNOFF PASS (S4, and S5 on the same tile
built again from an empty build folder), with its figures recorded in
`runs/signoff.csv`. The top is routed, on the TC6 floorplan, and its full
sign-off run TS2 ends in SIGNOFF FAIL: setup -104.2 ps and hold -47.4 ps,
70 pins over the slew limit, unbuffered scan-out ports, two clock pins over
the clock slew limit, IR drop (VDD 2.08%, VSS 1.93%) over the top's 1.6%,
and one M5 short between VSS and a scan-out wire at the north edge. DRC is
clean, and equivalence, MBIST on the final netlist and 18 more checks pass.
Every miss has its row in `signoff/pending`. The earlier floorplan (TC5,
TS1) left 13 spacing violations and an LVS short at pins beside supply
straps, which TC6 keeps pins away from. The run records in `runs/` give the
causes.

## RTL freeze

The RTL is frozen at this revision. A later change needs a reason from a
report, a review or a failing test, written in its commit. The outlines
measured at the freeze are:

| level | die width | die height | die area | from |
|---|---|---|---|---|
| `opu_tile` | 93.96 um | 93.96 um | 8,828.5 um2 | run R6, sign-off S1 (`die_area_um2`) |
| `opu_top` | 425 um | 300 um | 127,500 um2 | `flow/opu_top/plan.tcl`, run TC1 |

## Targets and results

Figures come from the runs named in the last column. "Not run" means that no
run has measured it yet. Sign-off runs are `signoff run` 1.6d; S1 is the
tile's full run on run R6, S2 the layout and timing checks on its ECO E1, S3
and S4 full runs on the ECO'd tile (S3 with `--record`, S4 after it), S5 the
same on the tile built again, TS1 the top's full run on the routed TC5
(with `--record`) and TS2 the same on the routed TC6.

| target | goal | measured | from |
|---|---|---|---|
| bank operations per 1,000 cycles, full load | at least 7,600 | 8,002 | `signoff --only bench`, run `workload` |
| eight-block boxes per 1,000 cycles | at least 950 | 1,000 | same, run `boxrate` |
| box-to-predicate latency | at most 18 cycles | 16 | same, run `latency` |
| random large boxes, bank operations per 1,000 cycles | recorded, no goal | 6,753 | same, run `workload` |
| bench runs | all pass | 12 of 12 at both levels; gate-level 24 of 24 at both levels | `signoff --only bench`; S4 and TS1 `gatesim` |
| mutants, all modules / control | 26 of 30 / 14 of 20 | top 29 / 19, tile 28 / 19 | `signoff --only mutants` |
| coverage, lines / branches | 90% / 90% | 100% / 99.5% (top) | `signoff --only coverage` |
| tile cells (synthesized) | about 26,000 | 26,223 | S1 `synth_cells` |
| top cells of its own (synthesized) | about 17,000 | 29,892 | TS1 `synth_cells` |
| tile setup / hold WNS, extracted, every mode and corner | not negative | +4.6 / +6.9 ps (+4.9 / +2.6 before the ECO) | S4 (S1) |
| tile slew, port buffers, port registers near the mean | met | met (25 slew pins, 4 ports and 2 registers before the ECO) | S4 (S1) |
| top setup / hold WNS, extracted, every mode and corner | not negative | -104.2 / -47.4 ps (95 and 366 endpoints); TC5 -89.5 / -38.7 ps | TS2 (TS1) |
| top slew, port buffers, port registers near the mean | met | 70 slew pins and 2 clock pins, 15 scan-out ports; port registers met (TC5: 8 over) | TS2 (TS1) |
| top global-route overflow | none | none (TC4 on the 7 um intake channel: 117 gcell-tracks) | runs TC5, TC6 (TC4) |
| tile DRC, LVS, equivalence | clean | clean | S1, S2, S4 |
| top DRC, LVS, equivalence | clean | DRC clean, LVS 1 short (a scan-out wire at the north edge), equivalence clean; TC5 had 16 DRC markers and an LVS short at pins on straps | TS2 (TS1) |
| tile utilization after the keep-out | 58% | 55.6% routed | `make tile-utilization`, run R6 |
| tile outline, aspect | aspect at most 1.2 | 93.96 x 93.96 um | `flow/opu_tile/config.mk` |
| channels between tiles | at most 12 um | 1.94 to 2.09 um | `make channels` on the placed top |
| flops behind clock gates | at least 95% | tile 99.95% (5,823 of 5,826), top 99.93% (7,240 of 7,245) | `make clock-gates` on the final netlists (TC5) |
| SLVT share | at most 35% per level | tile 13.8%, top 6.0% (routed) | `make slvt-share` (TC5) |
| SRAM enables without an access, idle and workload | none | idle none; workload 3,382 unused reads per intake slice | `make macro-enables` |
| idle / partial-load power against full load | at most 15% / 30% | 8.1% / 17.0% of 85.5 mW (routed top and tile, extracted) | `make power-ratio` (TC5) |
| static IR drop at 1.25 x full load | at most 3% per rail | VDD 2.14%, VSS 2.15% (routed top); the top alone is over its 2.0% share (2.08%, 2.15%) | `make ir-maps` (TC5) |
| IR drop in sign-off (its own workload) | tile 0.8%, top 1.6% | tile passes; top VDD 2.08%, VSS 1.93% (TC5 1.90%, 1.87%) | S4, TS2 (TS1) |
| top power, sign-off workload | recorded | 115.2 mW | TS1 |
| tile power, sign-off workload | recorded | 6.98 mW | S4 |
| scan shift through every chain | all chains | tile 4 of 4, top 16 of 16 (53,853 scan flops), final netlists | `make scan-shift-tile scan-shift-top` (TC5) |
| clock insertion and skew, slow corner | recorded (no budget) | tile registers 362.2 to 404.5 ps (skew 42.3 ps); top registers 626.5 to 755.5 ps (skew 129.0 ps), tile clock pins 349.1 to 388.5 ps, aclk skew 4.2 ps | `make clock-skew` (TC5) |
| four-state reset simulation | no unknown control output | both levels pass | `make xreset` |
| flat timing across both levels | not negative | func setup -129.6 ps (slow), hold -35.5 ps (fast); shift hold -581.6 ps at clock-gate enables from inputs, not seen by sign-off; inside the tiles positive | `make flat-timing` (TC5, S5 ECO tile) |
| MBIST on the final netlist | passes | passes (gate-level bench, 24 of 24 at the top) | TS1 `gatesim` |

The ordering models (`make model`) pass: three design runs, all covers
reached, and twelve planted faults caught (see the ordering model document).

`EDGES_PER_CYCLE` is 5, the value whose tile came nearest 26,000 cells at
the first synthesis (the tile synthesis run record). The top's own logic is
well above the plan's 17,000 cells because dispatch forms each edge's start
value with two small multiplications.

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
| `make test` | the CI checks, called by `.ci/run` (24 minutes, 7 of 7 passing, in a fresh clone of the TC6 floorplan commit with an empty `build/` and HOME, beside one flow run on 5 threads; the later commits add the top's ECO stage, which CI does not run): the four-state reset simulation and its bad case, lock, design, bench, coverage and mutants at both levels, the tile through placement with its constraint and floorplan checks, the top synthesized, placed and checked, and `signoff run --early` at both levels |
| `make bench` | design and bench checks of both levels |
| `make mutants` | the same with mutants |
| `make model` | the ordering models (outside CI, about eight minutes) |
| `make tile-place`, `tile-cts`, `tile-route`, `tile-final`, `tile-eco`, `tile-abstract` | tile stages; `OPU_TILE_ABSTRACT_FROM=eco` takes the views from the ECO'd routed tile |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-views` | top stages, on the tile's views |
| `make top-eco` | repair on the routed top (slew, setup by sizing, hold, scan-out buffers) and a route of the changed nets, as a variant of its own; its one run so far (TE1) was stopped in detailed routing |
| `make signoff` | every level to GDS, `signoff run` on each and the own checks (hours, outside CI) |
| `make handoff` | GDS, abstract LEF, Liberty at each corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make scan-shift-tile`, `scan-shift-top`, `xreset`, `flat-timing`, `clock-gates`, `slvt-share`, `tile-utilization`, `channels`, `clock-skew`, `macro-enables`, `power-ratio`, `ir-maps` | the own checks; each has a `-bad` twin that must fail, except `channels` |

Each flow stage runs again only when the content of its inputs changes.
`build/` holds every result and is never committed.

## Known weaknesses

- The top's clock tree. The tree builder's gated branches differ by about
  -48 to +58 ps at the slow corner and -28 to +32 ps at the fast one (TC3's
  tree), and global routing moves some further (the box gate's branch to
  +72 ps at the slow corner). Hold repair then puts delay cells on the box
  inputs and the intake write data that their setup cannot spare.
- The SRAMs are clocked 40 ps before the registers' mean to spare their
  inputs' hold buffers; the intake register files' write data comes from the
  box record's registers through logic and missed setup by up to 249 ps at
  global route in TC3 (238 ps in TC4). In TC5 the worst paths lie elsewhere.
- The top's global route left 88 to 119 gcell-tracks over capacity beside
  the box input pins in TC2 to TC4, when the west intake channel was 7 um
  wide; TC5's 12 um channel has none. TC5's detailed route still took 3 h
  54 min on 12 threads: its middle iterations were spent in the corner of
  bank 4's pin channel at the north tiles' edge, packed to 70%, and its last
  13 violations are box input pins that the pin placer put 0.001 to 0.063 um
  from M6 straps at the die's edge. TC6 mends both in the floorplan and
  routed in 1 h 23 min on 5 threads with one short left, at a scan-out
  port's wire; its setup is worse on the inputs into clock-gate enables
  (-104.2 ps in TS2). Global routing is the project's own
  session, because ORFS's stage stops on congestion.
- TC3 was built on the tile's tree-stage views, whose insertion (376.3 ps)
  is 31.4 ps over the routed tile's (344.9 ps), so its tiles run ahead of
  its registers by that much against the views that sign-off reads. TC4 is
  built on the ECO'd tile's views.
- Setup at the top (TS1 on TC5) misses inside dispatch, where each edge's start
  value is formed by multiplication (`hold_rows` into `stage_corner`,
  -89.5 ps), on clock-gate enables fed from inputs with large budgets
  (`upd_valid` into the MBIST control gate) and on `box_valid` into the box
  input's `used_q`. Hold misses on the `upd_done_draw` inputs at the fast
  corner (-38.7 ps), and the broadcast box bus reaches the far tiles' pins
  with up to 501.5 ps of slew. The top's first ECO run (TE1) was stopped in
  its detailed route, so these misses stand.
- The tile's routed utilization is 55.6%, not 58%: the outline was sized for
  more repair growth than the run needed.
- The top still broadcasts the four fraction bits of each edge's start value,
  which the tiles do not read (24 unread tile inputs, allowed in the tile's
  sign-off).
- Surviving mutants: at the top, `axi_reset` stuck at 0 in the register
  access handover (it only repeats an access at an AXI reset, whose outcome
  the interface leaves undefined) and the tile walker's `busy` stuck at 1 in a
  clock-gate enable (power only). At the tile, the walker's address reset
  value (seen only on `bank_addr` while `bank_req` is low), the default arm of
  the words-per-row table (levels 4 to 6 never step a row pair) and the root
  gate enable stuck at 1 (power only).
- The intake reads a record again in every cycle in which dispatch cannot
  take it, instead of holding it in a second buffer. `make macro-enables`
  counts 3,382 such reads per slice in the workload run.
- The scan shift simulation has no delays, so it proves the chains'
  connections and order of shifting, not their hold timing, and takes each
  chain's expected length from the netlist itself.

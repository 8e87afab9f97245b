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
T12 on the ECO of run R12, at the 90.72 um outline and on the current RTL,
ends in SIGNOFF PASS, with its figures recorded in `runs/signoff.csv`
(earlier, S4 and S5 at the 93.96 um outline). The top is routed on the TC6 floorplan and repaired by
its ECO stage (TE7); its full sign-off run TS3 (with `--record`) ends in
SIGNOFF FAIL with these open: setup -108.6 ps over 119 endpoints (inputs
from the update port into the MBIST start logic and two clock-gate enables,
and paths behind the ECO's hold delay cells), hold -3.4 ps over 5
endpoints, clock slew on one register pin (102.3 ps against 60 ps), and 3 to
6 pins over the slew limit, two of them at a clock net's leaf buffers. DRC,
LVS, routing and IR drop (VDD 1.24%, VSS 1.42% against 1.6%) are clean, and
equivalence, MBIST on the final netlist and the rest pass; TS3 also failed
`routing`, `ir`, `lvs` and `electrical` on pending rows that those checks
had outgrown (scan-out buffers among them), now
removed. Every miss has its row in `signoff/pending`, and the run records
in `runs/` give the causes.

The top's sign-off figures predate the RTL changes after freeze and the
tile's 90.72 um outline. On the current revision the tile has been rebuilt from an
empty build folder through routing and its ECO stage (run R12, 58.1% of the
core less the keep-out), with its read branch moved to the mean clock
arrival at the tree and setup repaired in the ECO; its full sign-off on that
database, T12, passes (see `runs/tile_route_04.rst`). The top on the current RTL
has reached global route only (TN5: setup -97.0 ps over the box data
inputs, TNS -6.5 ns, hold -21.9 ps, 2 gcell-tracks over capacity), on the
private-chain clock tree with
SRAM clock repeaters and gated branches balanced to the mean; two spine
trunks have been tried and not adopted (`runs/top_cts_03.rst`,
`runs/top_route_04.rst`, `runs/top_route_05.rst`). The top has no sign-off
run on the current RTL, and `make signoff` has not been run from a clean
checkout.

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
(with `--record`), TS2 the same on the routed TC6, and TS3 (with `--record`) on
TE7, the ECO of the routed TC6. T12 is the tile's full run (with `--record`)
on the ECO of run R12, at the 90.72 um outline and on the RTL after freeze.

| target | goal | measured | from |
|---|---|---|---|
| bank operations per 1,000 cycles, full load | at least 7,600 | 8,002 | `signoff --only bench`, run `workload` |
| eight-block boxes per 1,000 cycles | at least 950 | 1,000 | same, run `boxrate` |
| box-to-predicate latency | at most 18 cycles | 16 | same, run `latency` |
| random large boxes, bank operations per 1,000 cycles | recorded, no goal | 6,753 | same, run `workload` |
| bench runs | all pass | 12 of 12 at both levels; gate-level 24 of 24 at both levels | `signoff --only bench`; S4 and TS1 `gatesim` |
| mutants, all modules / control | 26 of 30 / 14 of 20 | top 29 / 19, tile 28 / 19 | `signoff --only mutants` |
| coverage, lines / branches | 90% / 90% | 100% / 99.5% (top) | `signoff --only coverage` |
| tile cells (synthesized) | about 26,000 | 25,633 | T12 `synth_cells` |
| top cells of its own (synthesized) | about 17,000 | 29,892 | TS1 `synth_cells` |
| tile setup / hold WNS, extracted, every mode and corner | not negative | +14.4 / +6.1 ps at the 90.72 um outline (S4 at 93.96 um: +4.6 / +6.9 ps) | T12 on run R12's ECO (S4) |
| tile slew, port buffers, port registers near the mean | met | met (T11 on R11: 94 of 680 port registers outside the window) | T12 (T11) |
| top setup / hold WNS, extracted, every mode and corner | not negative | -108.6 / -3.4 ps (119 and 5 endpoints); before the ECO -104.2 / -47.4 ps (TS2), TC5 -89.5 / -38.7 ps | TS3 (TS2, TS1) |
| top slew, port buffers, port registers near the mean | met | 3 slew pins at the slow corner, 6 at the fast one (TS2: 70), 1 clock pin (TS2: 2); scan-out ports buffered; port registers met | TS3 (TS2) |
| top global-route overflow | none | none (TC4 on the 7 um intake channel: 117 gcell-tracks) | runs TC5, TC6 (TC4) |
| tile DRC, LVS, equivalence | clean | clean (DRC on sign-off's sample of 36 of 100 windows) | T12 |
| top DRC, LVS, equivalence | clean | clean (TS2: one short at a scan-out port on a VSS strap; TC5 16 DRC markers and an LVS short) | TS3 (TS2, TS1) |
| tile utilization after the keep-out | 58% | 58.1% routed (R6 at 93.96 um: 55.6%) | `make tile-utilization`, run R12's ECO |
| tile outline, aspect | aspect at most 1.2, at most 8,500 um2 | 90.72 x 90.72 um (8,230.1 um2) | `flow/opu_tile/config.mk`, T12 `die_area_um2` |
| channels between tiles | at most 12 um | 1.94 to 2.09 um | `make channels` on the placed top |
| flops behind clock gates | at least 95% | tile 99.95% (5,823 of 5,826), top 99.93% (7,240 of 7,245) | `make clock-gates` on the final netlists (TE7) |
| SLVT share | at most 35% per level | tile 13.8%, top 5.3% (routed) | `make slvt-share` (TE7) |
| SRAM enables without an access, idle and workload | none | none (before the RTL change after freeze: 3,382 unused reads per intake slice in the workload) | `make macro-enables` on the RTL of commit e9a5226 |
| idle / partial-load power against full load | at most 15% / 30% | 8.0% / 16.9% of 85.3 mW (routed top and tile, extracted) | `make power-ratio` (TE7) |
| static IR drop at 1.25 x full load | at most 3% per rail | unit VDD 1.59%, VSS 1.68%; tile 0.56% / 0.43%, top 1.53% / 1.68%, each within its share (TC5, before the grid change: unit 2.14%, 2.15%, top over its share) | `make ir-maps` (TE7) |
| IR drop in sign-off (its own workload) | tile 0.8%, top 1.6% | tile passes; top VDD 1.24%, VSS 1.42% (TS2 2.08%, 1.93%) | S4, TS3 (TS2) |
| top power, sign-off workload | recorded | 114.8 mW | TS3 |
| tile power, sign-off workload | recorded | 6.63 mW | T12 |
| scan shift through every chain | all chains | tile 4 of 4, top 16 of 16 (53,853 scan flops), final netlists | `make scan-shift-tile` (TC5), `make scan-shift-top` (TE7) |
| clock insertion and skew, slow corner | recorded (no budget) | tile registers 362.2 to 404.5 ps (skew 42.3 ps); top registers 626.5 to 755.5 ps (skew 129.0 ps), tile clock pins 349.1 to 388.5 ps, aclk skew 4.2 ps | `make clock-skew` (TC5) |
| four-state reset simulation | no unknown control output | both levels pass | `make xreset` |
| flat timing across both levels | not negative | func setup -139.7 ps (slow), hold -7.7 ps (fast, broadcast payload into a tile's box queue, which the tile's timing view reads 14.6 ps better); the shift-mode port figures are the script's own artefact (see `signoff/pending`) | `make flat-timing` (TE7, S5 ECO tile) |
| MBIST on the final netlist | passes | passes (gate-level bench, 24 of 24 at the top) | TS3 `gatesim` |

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
| `make test` | the CI checks, called by `.ci/run` (19 minutes, 7 of 7 passing, in a fresh clone of commit 7c0a773 with an empty `build/` and HOME, beside sign-off and flat-timing runs; 22 minutes on d9ed9f7 beside a 12-thread ECO run; the commits after 7c0a773 change only documents, run records and the pending list): the four-state reset simulation and its bad case, lock, design, bench, coverage and mutants at both levels, the tile through placement with its constraint and floorplan checks, the top synthesized, placed and checked, and `signoff run --early` at both levels |
| `make bench` | design and bench checks of both levels |
| `make mutants` | the same with mutants |
| `make model` | the ordering models (outside CI, about eight minutes) |
| `make tile-place`, `tile-cts`, `tile-route`, `tile-final`, `tile-eco`, `tile-abstract` | tile stages; `OPU_TILE_ABSTRACT_FROM=eco` takes the views from the ECO'd routed tile |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-views` | top stages, on the tile's views |
| `make top-eco` | the top's ECO on its routed database, as a variant of its own whose results are the top's final ones: the power grid built again from the grid script (stopping if anything below M8 differs), a register moved off a clock branch net, slew repair, the flow's hold buffers on setup misses swapped for plain buffers, early clock gates clocked later within the port registers' window, setup repair by sizing, hold delay cells at the endpoints, buffers under the scan-out ports, ports moved off supply shapes, and a route of the changed nets and their neighbours, which must leave no more violations than the base route (run record `top_eco_01`) |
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
- Setup at the top (TS3 on TE7) misses where inputs from the update port
  reach the MBIST start logic in the cycle they arrive (`mbist_go` reads
  `upd_valid` and `box_accept`, -108.6 ps into the MBIST control gate), at
  two clock gates fed from the update inputs, which sit on the tree up to
  233 ps before the registers the port delays count from and which the ECO
  moves later only within the port registers' 44.4 ps window, and behind the
  ECO's hold delay cells (`u_mbist.active` into the banks' write data, -44.7
  ps; `upd_data` into the pin registers, -13.0 ps). The ECO placed those
  cells with the flow's parasitics, which read those paths faster than
  sign-off's. The first two need either the RTL (register the inputs before
  the MBIST start and the gate enables; a change after freeze with TS3's
  report as its reason) or a tree that clocks the top's gates later; neither
  was done. Hold misses by 3.4 ps at five endpoints.
- The top's ECO (TE7) started from TC6, routed with the former grid, and
  built the grid again on it; a fresh `make` builds the new grid at the
  floorplan. Only M8 and M9 differ, which no signal, cell or route uses.
  TE7 also started with three pins on the stage's reroute list from TE3 to
  TE5, which a fresh build does not have. The cause of TE3 to TE5's DRT-1231
  stops (a kept wire whose pin lost its access point beside a changed cell)
  is the likely one, not a confirmed one.
- TC6's pin placement hook leaves out of pin placement only the supply
  straps that reach the die's edge; an M5 VSS strap ending 7 nm short of the
  north edge took `scan_out[9]` onto its end. The ECO moves such ports; the
  hook itself is not yet mended, since that would move every pin of a new run.
- Two leaf buffers of dispatch's stage clock (`u_dispatch.g_edge[0].u_edge.stage_clk`)
  take 326 to 344 ps of slew at their inputs, and one leaf takes 140 ps of
  delay at the slow corner; the ECO holds clock nets, so neither is
  repaired, and the stage registers behind them are where hold still misses.
  One broadcast payload register's clock pin has 102.3 ps of clock slew at
  the typical corner, not yet looked into.
- Flat timing on TE7 reads hold 7.7 ps short on broadcast payload paths into
  a north tile's box queue, which sign-off meets through the tile's timing
  view; the ECO's hold margin of 10 ps at the tile pins did not cover the
  14.6 ps by which the view reads better than the flat netlist.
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

Rebuild F3 with the AXI read order, the top's ECO in two passes, and sign-offs T14, FS2 and FS3
================================================================================================

``build/`` started empty again, on a machine about twice as fast as F2's.
Run F3 rebuilt both levels from the committed files with the targets of
``make signoff`` (``OPU_TILE_ABSTRACT_FROM=eco make tile-eco tile-abstract``,
``make top-final``, ``make top-eco``). The top's RTL carries the AXI slave's
new read order (commit 141b48e): a read that was offered at the edge that
took the previous write goes first, which adds one flop to the AXI protocol
state. No tile flow file changed since F2.

Tile
----
Stage times on 8 threads: synthesis 60 s, floorplan 70 s, placement 261 s,
tree 136 s, global route 245 s, detailed route 1,429 s, final 146 s, ECO
1,722 s (one DRT-1231 rerun on ``u_queue.g_entry[0].entry[399]``'s SE pin,
as in F1 and F2). The tile took 68 minutes, against 128 in F2.

T14 is its full sign-off (``signoff run signoff/opu_tile.toml -j 4
--record``, 34 min beside the top's route, commit 9e338c3)::

   SIGNOFF PASS opu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... bench_bank_ops_per_kcycle=7971 bench_random_bank_ops_per_kcycle=6727 synth_cells=25633
            die_area_um2=8230.1 cell_area_um2=4522.7 power_mw=6.6054 setup_slack_ns=0.014409
            hold_slack_ns=0.006087 timed_endpoints=23373

The layout figures equal T13's. The bench figures changed with the
workload's count (bank operations inside the window only), and the power
figure with the bench's activity (6.63 to 6.61 mW).

Own checks on the tile: ``make scan-shift-tile`` passes (4 chains, 5,826 of
5,826 scan flops), ``make tile-utilization`` passes, and ``make xreset``
passes at both levels.

Top to its route
----------------
Stage times on 14 threads: synthesis 89 s, floorplan 88 s, placement 588 s,
tree 570 s, global route 292 s, detailed route 2,574 s (0 violations after
the last iteration), final 266 s. The flow's own readings:

=================  ==========  ==========  =========
stage              setup (ps)  TNS (ps)    hold (ps)
=================  ==========  ==========  =========
tree (F2)          -79.4       -2,637.7    -20.5
tree (F3)          -54.0       -340.5      -27.4
global route (F2)  -97.0       -6,485.0    -21.9
global route (F3)  -58.1       -1,601.8    -30.2
final (F3)         -67.1       -1,179.8    not read
=================  ==========  ==========  =========

Global routing left the top's usual congestion at the box inputs
(GRT-0115) with 1,016,019 um of wire.

An early run of the same top on the tile's tree-stage views (in a copy of
the repository, 6 threads) served as a trial database while the tile was
routed: the ECO's edits were tried on its global-route database with
placement-estimated parasitics (smoke runs a to d), the new ``clock-window``
check was written on it, and ``signoff run --early`` on its placed database
ended in SIGNOFF PARTIAL with exceptions, constrained and sdc passing, as CI
now runs it.

First ECO pass (FE3)
--------------------
``make top-eco`` at commit 9e338c3 (2,842 s with its route and final
views). The ECO's step readings, at the three corners with the routed SPEF
and the new nets' estimated wire:

=====================================  ==========  ==========  =========
step                                   setup (ps)  TNS (ps)    hold (ps)
=====================================  ==========  ==========  =========
routed                                 -71.0       -1,388.7    -38.0
clock steps, legalized, with wire      -50.7       -553.0      -54.7
setup repair                           +10.2       0           -61.1
hold round 1 (2,366 + 108 cells)       -71.2       -547.8      -19.0
recovery 1                             +4.4        0           -19.0
hold round 2                           -17.5       -206.3      -4.0
recovery 2                             +4.4        0           -4.1
hold round 3 (guard x 2)               -5.0        -5.0        -1.8
recovery 3, stronger drivers           +4.4        0           -1.8
=====================================  ==========  ==========  =========

FE2 had ended at +1.4 ps and -18.8 ps. The third round and the wire on the
clock steps' nets from the start did most of that. 56 registers were on
clock nets of the ECO and took 20 ps more hold margin. Before the route,
93 drivers were made stronger and no pin was over the slew limit. 8,650
nets were routed again, and the route ended with no violation.

FS2, the top's sign-off of FE3 (``signoff run signoff/opu_top.toml -j 8
--record``, 32 min)::

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 4 pins over; worst eco_hold_20542/A 0.3289 ns, wire13396/A 0.3261 ns
           fail slew/func/TT: 1 pins over; worst wire13396/A 0.3233 ns
           fail slew/func/FF: 1 pins over; worst wire13396/A 0.3243 ns
           (the same in the shift mode)
   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.085002 ns, u_mbist.macro_active[7]$_SDFFE_PN0P_/QN to
             g_tile[7].u_bank.u_ram/wd_in[108]; 200 of 22481 endpoints miss, by 3.85 ns in all
           fail hold/func/TT: -2.1e-05 ns, u_retire.g_order[7].tag[11]/QN to u_retire.g_order[6].tag[11]/SI; 1 endpoint
           fail hold/func/FF: -0.003774 ns, u_mbist.fail[4]/QN to u_retire.g_order[11].mask[1]/SI; 13 endpoints
           fail hold/shift/TT, hold/shift/FF: the same paths and figures
   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.04472 ns (at most 0.044444), u_reset.tap_n[0]/CLK at 0.7408,
             mean 0.6961; 1 of 833 port registers over
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 1.7286 % (at most 1.6), 12.1 mV at wire13319 (195.426, 147.15)
   SIGNOFF FAIL opu_top (not signed off): 25 passed; failed: ir; open: slack, clocks, electrical

The worst setup path shows what the first pass could not see: the MBIST
register is clocked through ``eco_clock_slew_17`` (105.4 ps, where its
input net now carries the routed wire of its new place), and the data
reaches the bank through ``place9718`` (BUFx2 into 23.1 fF) and the ECO's
``eco_hold_19818`` (HB3xp67, 182.1 ps). The hold misses are again scan
links between flops, now by 3.8 ps at most. The VSS drop is new against FS1,
which passed at 113.8 mW (FS2 reads 113.5 mW): its worst point is the clock repair
buffer ``wire13319`` (BUFx16f SLVT, 42.2 fF) in the spine, about 25 um from
the nearest VSS bumps. Its cause has not been read further.

Second ECO pass (FE4)
---------------------
The ECO's own reading of FE3, with FE3's extracted SPEF, equals sign-off's
(setup -85.0 ps, hold -3.8 ps), so a second pass of the same script on the
routed first pass repairs with the real wire. ``flow/top.mk`` now runs the
ECO twice (commit 1aa8d98). In F3 the second pass was run by hand with the
recipe's commands on FE3's database, because ``make top-eco`` would have
run the first pass again for the changed script; the first pass's script
differs from the committed one only in the naming of clock-slew buffers,
which the first pass does not reach.

=====================================  ==========  ==========  =========
step                                   setup (ps)  TNS (ps)    hold (ps)
=====================================  ==========  ==========  =========
routed (FE3)                           -85.0       -3,846.1    -3.8
macro clock trims                      -70.9       -528.8      -9.6
setup repair                           +10.2       0           -19.7
hold round 1 (186 + 18 cells)          -6.6        -35.8       +7.3
recovery 1                             +5.2        0           +3.5
rounds 2 and 3, recoveries             +5.2        0           +3.5
stronger drivers (17 steps)            +5.2        0           +3.5
=====================================  ==========  ==========  =========

186 delay cells went in and 32 came out again. The route of the changed
nets ended with no violation; the pass took 2,497 s with its final views.

FS3, the top's sign-off of FE4 (``signoff run signoff/opu_top.toml -j 8
--record``, 36 min, commit 1aa8d98, with FS2's pending list)::

   FAIL  electrical   11 of 15 items passed
           fail slew/func/SS: 1 pins over; worst wire13396/A 0.322 ns (at most 0.32)
           fail slew/shift/SS: the same pin
           (and the pending rows slew/func/TT and slew/func/FF, which nothing fails under any more)
   FAIL  slack        35 of 40 items passed
           fail setup/func/SS: -0.028072 ns (at least 0), upd_data[88] to u_update_path.pin_data[88]$_DFF_P_/D;
             7 of 22481 endpoints miss, by 0.05814 ns in all
           (and the four pending hold rows, which nothing fails under any more)
   FAIL  clocks       16 of 17 items passed
           (the pending port_skew row, which nothing fails under any more)
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 1.7286 % (at most 1.6), 12.1 mV at wire13319 (195.426, 147.15)
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL opu_top (not signed off): 25 passed; failed: ir, slack, clocks, electrical
   figures: synth_cells=31060 cell_area_um2=6627.9 wire_length_um=9.3935e+05 power_mw=113.51
            setup_slack_ns=-0.028072 hold_slack_ns=8.4e-05

Hold is met in both modes at every corner (+0.08 ps at the worst), and so
are the port registers' window and clock slew. The setup miss is the input
path from ``upd_data[88]``: its input delay counts from a register clocked
at 750.9 ps, the pin register is clocked at 636.9 ps, and the path holds
the flow's ``hold14952`` (HB4xp67, 107.8 ps) and the second pass's
``eco_hold_21981`` (HB2xp67, 112.5 ps), which the fast corner's hold on
the same ports asks for. ``signoff/pending`` now holds FS3's misses, the
VSS drop among them. A partial run with that list on FE4 (``--only
slack,clocks,electrical,ir``, commit 795dced) reads slack, electrical and
ir OPEN and clocks PASS, with no pending row left unused; no full sign-off
has run with it.

Own checks
----------
On FE3 and the tile's ECO: ``make scan-shift-top`` passes (16 chains,
53,743 of 53,743 scan flops), ``clock-gates``, ``slvt-share``,
``clock-skew`` and ``macro-enables`` pass, and ``clock-window`` passes with
a window of the ``aclk`` port edge from 19.0 ps before to 9.9 ps after the
``clk`` port edge (fast corner; the slow corner allows -53.8 to +49.2 ps,
the typical -34.3 to +26.7 ps). On F3's routed top before the ECO it was
-18.7 to +4.5 ps. Its first run, started while the ECO's first session was
loading, lost its slow and typical sessions without a message in their
logs and failed ("2 of 3 corners gave no window"); the next run passed, and
the cause of the lost sessions was not found.

On FE4, ``scan-shift-top`` (53,743 scan flops), ``clock-gates`` (top
99.62%), ``slvt-share`` (top 5.5%) and ``macro-enables`` pass again, and
``clock-window`` gives 18.0 ps before to 11.4 ps after (slow -53.3 to
+50.2, typical -33.2 to +27.6, fast -18.0 to +11.4 ps).

``make flat-timing`` fails on both. On FE3 it read func setup -96.8 ps at
the slow corner and hold -12.8 ps at the fast corner, and on FE4 setup
-107.0 ps (``u_broadcast.g_column[3].wake_q[0]`` into ``g_tile[3]``'s
wake register, a path that the tile's view hides) and hold -14.0 ps
(``upd_data`` into the update path's pin registers, which sign-off times
through the port budgets and passes). The shift mode leaves 105,783
endpoints untimed, as before. ``power-ratio`` and ``ir-maps`` were not run
on F3.

``make handoff HANDOFF_FROM=`` on FE4 and the tile's ECO wrote every view;
its read-back passed at both levels, the functional SDC check among it
(``HANDOFF sdc opu_top_func.sdc PASS: scan_en and test_mode at 0, no
test-input multicycle paths``, and the same for the tile).

Top grid at row ends: the VSS hot spot of F3, run F4 and sign-off FS4
=====================================================================

FS2 and FS3 (on FE3 and FE4, the ECO passes of run F3) failed sign-off's IR
check on VSS at 1.7286% (12.1 mV) against the top's 1.6%, at the clock
repair buffer ``wire13319``; FS1 had passed on the same grid. This record
reads the cause on FE4, judges a grid change on a copy of FE4, and gives the
top laid out again with that grid (run F4) and its sign-off FS4.

The hot spot on FE4
-------------------
Read from FS3's ``ir/VSS.voltage.csv`` and ``power/instances.tsv`` and from
FE4's database (scratch scripts, not kept):

- ``wire13319`` is a BUFx16f SLVT at (194.8, 146.9) um, in the bank channel
  east of ``g_tile[1].u_bank`` (x 194.724 to 203.796 um), drawing 35.9 uW at
  sign-off's workload. It lies on the clock net between ``max_length13320``
  (BUFx12f SLVT) and the leaf buffer ``clkbuf_leaf_32_clk`` and
  ``delaybuf_35_clk``: the tree builder's long-wire repair of the clock
  (``clock_tree_synthesis -repair_clock_nets``) made both buffers in F3's
  tree stage, and they sit where the clock wire crosses the channel. The
  repair chose SLVT for both, and the flow has no rule on where such a
  buffer may sit against the grid.
- Within 5 um of it sit 358 cells drawing 0.157 mW, ``wire13319`` the
  largest; the rest are BUFx5 placement buffers of about 5.5 uW and the
  update path's flops. Within 10 um, 1,246 cells draw 0.361 mW, the
  BUFx24 ``delaybuf_35_clk`` (15.3 uW) among them.
- FE1's database was not kept (``build/`` was emptied before F2), so what
  FE1 had at that place cannot be read.

The cause is the rail, not the bumps. A cell rail reaches the grid only
where an M5 strap of its net lies wholly over it. The M5 pair (VSS at
0.24 um, VDD at 0.432 um, every 5.4 um) does not line up with the rows'
ends, which stop at the macros' halos and at the control column's edges.
In the channel east of bank 1 the VSS strap at x 194.64 um overlaps the
rail (from 194.724 um) by 36 nm only, and pdngen drops those vias
(PDN-0195, 56 times in every build of this grid). The VSS rails there hang
5.4 um from their first via at x 200.1 um.

Along the VSS rail at y 147.15 um the voltage map reads 5.16 mV at that via
and 12.10 mV at ``wire13319``. So 6.9 mV of the 12.1 mV falls along 4.7 um
of M1 and M2 rail (about 29 ohm per um for the pair, from the map's slope
next to the buffer). That is nearly all the buffer's own 51 uA. The other
5.2 mV is the drop at the via, through the stack, straps and M9 to the
bumps, which the spine's whole current shares.

Counted over every row segment of FE4, 2,108 of the 4,271 rail segments of
each net had an end more than 4 um from their net's nearest via. The worst were
5.4 um (VSS, channel east of bank 1) and 5.3 um (VDD, the easternmost
channel), and the control column's west segment hung 4.1 to 4.3 um. The
second hot spot of FS3, ``eco_clock_slew_1`` (BUFx12f, 11.4 mV), sits on
the hanging east end of that segment.

The mend
--------
``flow/opu_top/pdn.tcl`` (commit b479de9) gives each row end one more M5
strap of a net when that net's nearest joined strap lies more than a
quarter strap period (1.35 um) from the end. The strap goes at the first
place inside the end that keeps 0.2 um from every other strap; pdngen
dropped added straps set at the pair's own 0.072 um spacing. This holds for
any cell at any row end of the top, not for the one instance. On FE4's rows
it adds 32 straps, and every rail end of both nets then lies within 1.27 um
of a via.

Trial on a copy of FE4 (``flow/opu_top/grid_trial.tcl``: the grid built
again with ``pdngen -ripup`` on a copy, then ``signoff run --only ir`` with
a scratch configuration naming the copy; signal wires were not checked
against the new straps, so the copy is no layout):

===============================  =========  =========
grid                             VDD        VSS
===============================  =========  =========
as in F3 (FS3)                   1.45 %     1.7286 %
with the rail-end straps         1.19 %     1.41 %
===============================  =========  =========

In that copy ``wire13319`` reads 4.63 mV (was 12.10).

Run F4
------
``OPU_TILE_ABSTRACT_FROM=eco make top-final`` and ``make top-eco`` on 14
threads, with F3's tile. The tile's views were written again with the same
inputs, because the abstract's stage key was missing. The top's synthesis
ran again for a missing key and gave F3's netlist byte for byte. Stage
times: synthesis 85 s, floorplan 76 s, placement 599 s, tree 584 s, global
route 251 s, detailed route 3,007 s (0 violations), final 263 s. ECO pass 1
took 5,240 s, with one DRT-1231 rerun on
``u_intake.g_draw[44].draw[10]``'s SI pin. Pass 2 took 2,536 s.

===================  ==========  ==========  =========
stage                setup (ps)  TNS (ps)    hold (ps)
===================  ==========  ==========  =========
tree (F3)            -54.0       -340.5      -27.4
tree (F4)            -43.9       -133.4      -13.5
global route (F3)    -58.1       -1,601.8    -30.2
global route (F4)    -40.8       -878.7      -36.3
final (F3)           -67.1       -1,179.8    not read
final (F4)           -33.7       -399.4      not read
routed, ECO's read   -33.3       -364.8      -23.7
===================  ==========  ==========  =========

The flow's own IR report of F4's final stage reads 0.85% (VDD) and 1.00%
(VSS), with supplies on every top strap. Sign-off's IR check on F4's routed
base before the ECO, through a scratch configuration naming a copy of it,
read VDD 1.05% and VSS 1.08%. The worst VSS point was the leaf buffer
``clkbuf_leaf_3_u_box_input.box_clk`` at (3.1, 152.6) um, on the die's
west edge.

ECO pass 2 on FE5 (FE5's own reading is the pass's routed row):

=====================================  ==========  ==========  =========
step                                   setup (ps)  TNS (ps)    hold (ps)
=====================================  ==========  ==========  =========
routed (FE5)                           -97.0       -2,859.5    -35.0
macro clock trims                      -79.2       -934.0      -35.1
setup repair                           +10.2       0           -35.1
hold round 1 (212 + 173 cells)         -31.4       -149.6      +1.7
recovery 1                             -2.7        -2.7        +0.4
rounds 2 and 3, recoveries             -0.2        -0.2        +2.4
stronger drivers (10 steps)            -0.2        -0.2        +2.4
=====================================  ==========  ==========  =========

The route of its 1,780 changed nets ended with no violation.

Sign-off FS4
------------
FS4 is ``signoff run signoff/opu_top.toml -j 8 --record`` on FE6 (commit
017aa3d with the IR row taken out of ``signoff/pending``, 31 min)::

   FAIL  electrical   13 of 15 items passed
           fail pending/slew/func/SS, pending/slew/shift/SS: nothing fails under the pending row
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.001592 ns, u_box_input.record_box[55]$_DFF_P_/QN to
             u_intake.g_slice[7].u_ram.u_ram/wdata_in[20]; 1 of 22481 endpoints miss
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.052153 ns (at most 0.044444),
             u_retire.g_result[4].read_q[0]$_SDFF_PN0_/CLK at 0.7427, mean 0.6905; 21 of 833 port registers over
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed (267 of 1,333 windows)
   SIGNOFF FAIL opu_top (not signed off): 26 passed; failed: clocks, electrical; open: slack
   figures: synth_cells=31060 cell_area_um2=6573.4 wire_length_um=9.38e+05 power_mw=113.41
            setup_slack_ns=-0.001592 hold_slack_ns=0.002156 timed_endpoints=45088

==========================  ======================  ======================
figure                      FS3 (FE4)               FS4 (FE6)
==========================  ======================  ======================
IR drop, VDD                1.45% (10.2 mV)         1.05% (7.38 mV)
IR drop, VSS                1.7286% (12.1 mV)       1.09% (7.60 mV)
setup, slow corner          -28.1 ps, 7 endpoints   -1.6 ps, 1 endpoint
hold, worst                 +0.08 ps                +2.2 ps
slew pins over 320 ps       1                       0
port registers outside      0 of 833                21 of 833 (52.2 ps)
the window
port registers' mean, SS    696.8 ps                690.5 ps
cell area                   6,627.9 um2             6,573.4 um2
power                       113.51 mW               113.41 mW
wire length                 939,350 um              938,000 um
DRC, LVS, equivalence,      pass                    pass
gate-level MBIST
==========================  ======================  ======================

The setup miss runs from ``u_box_input.record_box[55]`` (clocked at
742.3 ps) through the first pass's ``eco_hold_20900`` (HB3xp67, 104.2 ps)
into the intake macro's write data. The ECO moves early port registers to
later clocks but has no step for late ones, and F4's tree leaves 21 of them
more than 44.4 ps after the mean. ``signoff/pending`` now holds these two
misses. A partial run with that list (``signoff run signoff/opu_top.toml
-j 8 --only slack,clocks,electrical,ir --out build/signoff/opu_top.partial``)
reads electrical and ir PASS, slack and clocks OPEN, with no pending row
left unused; no full sign-off has run with that list.

``make handoff HANDOFF_FROM=`` on FE6 and the tile's ECO wrote every view,
and its read-back passed at both levels (the same pin and arc counts as on
F3, and the functional SDC check).

Own checks on FE6
-----------------
- ``make scan-shift-top`` passes: 16 chains, 53,743 of 53,743 scan flops.
- ``clock-gates`` passes (top 99.62%), and so do ``slvt-share`` (top 6.8%,
  was 5.5%) and ``macro-enables``.
- ``clock-window`` passes: the ``aclk`` port edge may lie from 22.9 ps
  before to 11.8 ps after the ``clk`` port edge (fast corner; slow -47.4
  to +74.3, typical -38.0 to +37.8 ps).
- ``make flat-timing`` fails. Func setup reads -66.9 ps at the slow
  corner on 9 endpoints, the worst again the broadcast's wake register into
  ``g_tile[3]``'s wake register. The next, -61.9 ps, is a scan link into
  ``g_tile[3]``'s scan input that this check times at the functional
  period. Func hold reads -0.8 ps at the fast corner on 9 endpoints,
  ``upd_data`` ports into the pin registers. On FE4 it had read -107.0 ps
  over 11 endpoints and -14.0 ps over 157. The check now counts failing
  endpoints.
- ``power-ratio`` and ``ir-maps`` were not run on F4.

Open
----
- Setup -1.6 ps on one endpoint, and 21 late port registers (both in
  ``signoff/pending``).
- Flat timing, as above.
- The tile's grid has the same pattern at its row ends. On T14's database
  its rails end up to 2.9 um past their last via, at the east edge and at
  the monitor keep-out. The tile passes its own 0.8% share, and its grid
  was not changed.

Top ECO on the routed TC6 (TE2 to TE5), power grid trial (IR1)
================================================================

All ECO runs start from TC6's routed top (``top_route_03``, signed off as TS2)
and run ``make top-eco`` (``flow/opu_top/eco_grid.tcl`` and
``flow/opu_top/eco.tcl``) on 12 threads. Figures inside an ECO session are the
session's own: the routed database's parasitics from the flow's extraction at
the slow and fast corners together, functional and shift paths both timed
(scan enable left free). Sign-off's figures are in the sign-off records.

TE2: the committed ECO on TC6, stopped
--------------------------------------

The ECO stage as committed before this record. Its session read setup
-166.9 ps where TS2 had read -104.2 ps: the constraints were read before the
parasitics, so the register from which the port delays count
(``at_mean_arrival``) was chosen without wire delays, and fell on
``u_dispatch.g_edge[5].u_edge.stage_corner[16]``, 62 ps later at the slow
corner than sign-off's choice. That hides hold misses at the ports as much as
it adds setup misses. The run was stopped after the first detailed-routing
iteration (6,243 violations after 8 min 49 s on 12 threads, 1,774 nets
rerouted). From TE3 on, the parasitics are read before the constraints and
again after them, and the session's figures at the routed start equal TS2's
(setup -104.6 ps, hold -47.4 ps).

IR1: three M8 and M9 straps a bump pitch
----------------------------------------

TS2's drop lay over the 1.6% limit only in the control column's part of the
spine rows (x 0 to 50 um, y 100 to 200 um); elsewhere it read under 1.2%. The
grid was built again (``pdngen -ripup``, then the grid script) on a copy of
TC6's routed database with other M8 and M9 patterns, and each copy was judged
by ``signoff run --only ir`` with a scratch configuration naming that copy:

==========================================  =========  =========
grid on M8 and M9 (1.6 um straps)            VDD        VSS
==========================================  =========  =========
as committed, built again (control)          2.089 %    1.941 %
one strap each 25/3 um, from x and y = 25    1.25 %     1.49 %
one strap each 5 um, from 25                 not run    not run
one strap each 25/3 um, from the edges       1.24 %     1.42 %
==========================================  =========  =========

The control reproduces TS2 (2.08% and 1.93%), and the grid built again keeps
every shape below M8 (101,671 shapes compared). The last pattern is
committed in ``flow/opu_top/pdn.tcl``: each rail has a strap through every
bump and two more between bumps, on both layers. The 5 um pitch left no room
for the straps that pdngen keeps just inside the north and east edges, on
which the feed points of those bump rows lie, so it was not judged.

The ECO's first session builds the grid again from the same script and stops
when anything below M8 differs. Seen to fail: with the M7 strap offset moved
by 1 um in a copy of the script, it stopped with FLW-0969 (101,671 shapes
before, 101,783 after); with the committed script it passed.

TE3: grid, constraints order, a clock register moved
----------------------------------------------------

New in TE3: the grid session; parasitics before the constraints; the
register ``u_update_path.spine_data[71]``, which the tree builder had left on
a branch net 84.2 um from its driver (TS2's 179.4 ps of clock slew), moved to
the nearest leaf buffer's net of its branch (3.8 um). The first ECO session
crashed with ORD-2008 when pdngen ran in it with the timer loaded, hence the
separate grid session.

==============================  ===========  ==========  ==========
step (session's own figures)    setup (ps)   TNS (ps)    hold (ps)
==============================  ===========  ==========  ==========
routed start                    -104.6       -2,885.3    -47.4
slew repair (108 nets)          -104.6       -2,885.3    -47.4
setup repair (150 resized)      -104.6       -626.3      -47.4
hold repair (648 buffers)       -104.6       -1,678.6    -32.3
==============================  ===========  ==========  ==========

Its detailed route stopped in the second iteration with DRT-1231 on
``u_dispatch.g_edge[4].u_edge.hold_rows[36]$_DFF_P_/D``, a net the ECO had not
touched; the stage ran the session again with that net rerouted too (5,532,
1,088 and 993 violations after iterations 0 to 2) and was then stopped for
TE4. Hold repair left the update path's pin registers at -32.3 ps and took
setup's total negative slack from -626 to -1,679 ps, because it buffers a net
at its driver and the upd_data nets also feed the MBIST controller.

Hold trials on TC6's routed database
------------------------------------

Scratch sessions with the ECO's set-up, without slew and setup repair:

* The flow's hold buffers that sit on paths missing setup (30, among them
  ``hold20410`` on box_valid, HB4xp67, 111 ps at the slow corner) swapped for
  BUFx2: setup TNS -2,885 to -1,290 ps, hold -47.4 to -56.0 ps.
* A delay cell at each hold endpoint's own input, grown from HB1xp67 to
  HB4xp67 while that endpoint's setup allows: 749 cells, hold -15.5 ps, setup
  TNS -1,263 ps; 223 endpoints short of the 10 ps margin, among them
  ``u_dispatch.g_edge[2].u_edge.stage_a[11]``, which needed more than one
  HB4xp67.
* The same with up to three cells in a row: 763 cells, hold -3.4 ps, setup
  TNS -1,338 ps. The worst left are ``u_dispatch`` stage registers whose
  clock arrives 127 ps after their launching registers' at the fast corner
  (a leaf buffer of ``u_dispatch.g_edge[0].u_edge.stage_clk`` with 140 ps of
  delay at the slow corner).
* Buffers in front of the clock pins of clock gates whose enables miss setup,
  as far as the paths launched from their registers allow (BUFx4, counted at
  27 ps each): five gates moved, ``u_intake.u_done_gate`` -97.8 to -7.5 ps,
  ``u_update_path.u_pin_data_gate`` -89.0 to -54.4 ps (its registers' paths
  allowed two buffers), ``u_retire.u_input_gate`` -45.6 to +23.0 ps;
  ``u_mbist.u_control_gate`` (-104.6 ps) was left, since its registers'
  paths already miss setup (-7.8 ps); setup TNS -1,290 to -1,095 ps; with the
  endpoint delay cells after it, hold -7.4 ps.

TE4 and TE5: hold at the endpoints, clock gates clocked later
-------------------------------------------------------------

TE4 is TE3 with the flow's hold buffers on setup misses swapped for BUFx2
ahead of setup repair, and the endpoint delay cells in place of
``repair_timing -hold``. Its detailed route stopped in the second iteration
with DRT-1231 on ``u_dispatch.hold_tag[8]$_DFF_P_/SI`` (7,808 and 1,177
violations after iterations 0 and 1). The stage runs the session again with
the script as it then stands, and by then the script had the clock-gate step
too, so the second and third sessions are TE5: TE4 with buffers in front of
the clock gates, placed after the swap and before slew repair. TE5's second
session stopped the same way on ``u_dispatch.hold_tag[10]$_DFF_P_/SI`` (7,691
and 1,204 violations), and its third was stopped by hand, because a scratch
session had shown that its clock-gate step breaks sign-off's port skew (below).

==============================  ===========  ==========  ==========  ==========
step (session's own figures)    TE4 setup    TE4 TNS     TE5 setup   TE5 TNS
                                (hold)                   (hold)
==============================  ===========  ==========  ==========  ==========
routed start                    -104.6       -2,885.3    -104.6      -2,885.3
                                (-47.4)                  (-47.4)
30 hold buffers made BUFx2      -104.6       -1,289.9    -104.6      -1,289.9
                                (-56.0)                  (-56.0)
5 clock gates later (TE5)       not run      not run     -104.6      -1,094.9
                                                         (-67.6)
setup repair                    -104.6       -626.0      -104.6      -476.6
endpoint delay cells            -104.6       -675.3      -104.6      -525.9
                                (-3.3)                   (-7.4)
==============================  ===========  ==========  ==========  ==========

TE4 put 792 delay cells at hold endpoints (201 short of the 10 ps margin)
and rerouted 2,060 nets; TE5 832 (18 short) and 2,142 nets.

The port registers' window
--------------------------

Sign-off holds every port register's clock within 5% of the period (44.4 ps)
of the mean arrival. TE5's step moved ``u_intake.u_done_gate`` by four
buffers and ``u_update_path.u_pin_data_gate`` by two, and both gate port
registers: ``u_intake.done_q[40]`` sat 41.9 ps before the mean in TS2 and one
BUFx4 moves it about 24 ps, so four would put it near 56 ps after. From TE6
on, the step counts the port registers as sign-off does (902 of them: the
registers that a data input reaches, or that reach an output, through logic
alone; sign-off counts 849 on clk and 53 on aclk) and their latency as the
port budgets do (midway between early and late, 659.9 ps for
``done_q[40]`` at the slow corner against a mean of 701.9 ps, as in TS2), and
moves a gate only within the window less 10 ps. In a scratch session this
moved three gates: ``u_intake.u_done_gate`` by two buffers (-97.8 to
-52.7 ps, ``done_q[40]`` to 708.7 ps), ``u_retire.u_input_gate`` by three and
``u_retire.u_pred_data_gate`` by one; ``u_update_path.u_pin_data_gate`` (31.9 ps
of window) and ``u_retire.g_result[0].u_pointer_gate`` (28.7 ps) stay.

TE6: port window, neighbours routed again
-----------------------------------------

Every DRT-1231 so far fell on a dispatch register's pin, on a net the ECO had
not rerouted, among the new delay cells; a kept wire whose pin loses its
access point once a cell beside it changes would explain it, but that was not
confirmed. From TE6 on, the ECO routes again the nets of every cell within
0.3 um of a new, moved or resized cell in its row, and the clock-gate step
keeps to the port registers' window. TE6 also started with the three pins that
had stopped TE3 to TE5 on the stage's reroute list.

==============================  ===========  ==========  ==========
step (session's own figures)    setup (ps)   TNS (ps)    hold (ps)
==============================  ===========  ==========  ==========
routed start                    -104.6       -2,885.3    -47.4
30 hold buffers made BUFx2      -104.6       -1,289.9    -56.0
3 clock gates later             -104.6       -1,182.8    -67.6
setup repair                    -104.6       -564.6      -67.6
823 endpoint delay cells        -104.6       -613.8      -3.3
==============================  ===========  ==========  ==========

1,088 new, moved or resized cells and 1,480 cells beside them: 3,739 nets
rerouted. The route ran through without DRT-1231 (11,783, 1,410, 1,144, 193
violations after iterations 0 to 3, 7 from the 10th to the 24th), and the
stage's guard then stopped it (FLW-0963: 7 violations against the base's 1),
so TE6 has no result. All seven are the base route's short at
``scan_out[9]``, counted now as a short, a cut short and five end-of-line
keep-outs on M4, V4 and M5 at (11.05, 299.96) um. The port sat on the end of
an M5 VSS strap (x 11.040 to 11.160 um, up to 299.993 um; the pin 11.040 to
11.064 um), which TC6's pin placement hook did not keep pins from. Commit
8e5bdde mends the hook, which now closes an edge's stretch to pins wherever a
supply strap comes within 2 um of that edge.

From TE7 on, the ECO moves a port that lies within 0.1 um of a supply shape on
its layer to the nearest track that keeps 0.2 um from every supply shape and
0.1 um from every other pin, and routes its net again. On TC6 it moves two:
``scan_out[9]`` from 11.052 to 10.812 um and ``s_axi_wdata[26]`` from 37.932
to 38.604 um, both on the north edge.

TE7: ports off the supply straps
--------------------------------

TE6 with the port step, on 13 threads; its session figures before the route
are TE6's (setup -104.6 ps, TNS -613.8 ps, hold -3.3 ps). 3,740 nets were
rerouted; detailed routing took 37 min (peak 25.4 GB) and ended with no
violation (11,722, 1,395, 1,145, 199, 107, 90, 64, 64, 21, 21, 21 and 0 after
iterations 0 to 11); the whole stage, final views and GDS included, took
43 min (2,585 s). TE7 is the top's result from here on
(``results/asap7/opu_top/eco``).

.. image:: top_routed_te7.png

Sign-off TS3
------------

``signoff run signoff/opu_top.toml -j 12 --record`` on TE7 from the main
checkout (16 min), with the pending list of the commit before this record:

.. code-block:: text

   FAIL  electrical   7 of 14 items passed, 74 s
           fail pending/port_buffers: nothing fails under the pending row ...: remove the row
           fail slew/func/SS: 3 pins over; worst wire18345/A 0.3435 ns (at most 0.32),
             u_update_path.g_column[1].data[249]$_DFF_P_/SI 0.3249 ns
           fail slew/func/FF: 6 pins over; worst clkbuf_leaf_9_u_dispatch.g_edge[0].u_edge.stage_clk/A 0.3441 ns
   OPEN  slack        31 of 36 items passed, 78 s
           fail setup/func/SS: -0.10856 ns (at least 0), upd_valid to u_mbist.u_control_gate.u_icg/ENA;
             119 of 22705 endpoints miss, by 1.694 ns in all
           fail hold/func/SS: -0.00301 ns, u_control.response_data[23]$_SDFF_PN0_/QN to
             u_control.u_axi_slave.s_axi_rdata[23]$_SDFF_PN0_/D; 1 of 22705 endpoints miss
           fail hold/func/FF: -0.003406 ns, u_dispatch.g_edge[5].u_edge.hold_rows[17]$_DFF_P_/QN to
             u_dispatch.g_edge[5].u_edge.stage_corner[18]$_DFF_P_/D; 4 of 22705 endpoints miss
   FAIL  routing      6 of 8 items passed, 295 s
           fail pending/rules/*: nothing fails under the pending row ...: remove the row
           fail pending/shorts: nothing fails under the pending row ...: remove the row
   FAIL  ir           2 of 4 items passed, 310 s
           fail pending/drop/VDD: nothing fails under the pending row ...: remove the row
           fail pending/drop/VSS: nothing fails under the pending row ...: remove the row
   OPEN  clocks       14 of 16 items passed, 355 s
           fail slew/func/TT: 102.33 ps (at most 60), u_broadcast.g_column[3].payload_q[237]$_DFF_P_/CLK;
             1 of 7246 pins over
   FAIL  lvs          7 of 8 items passed, 360 s
           fail pending/shorts: nothing fails under the pending row ...: remove the row
   PASS  drc          3 of 3 items passed, 958 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL opu_top (not signed off): 23 passed; failed: routing, ir, lvs, electrical;
     open: slack, clocks

Routing, IR drop (VDD 1.24%, VSS 1.42%), LVS, DRC and the scan-out port
buffers now pass; routing, ir, lvs and electrical failed on the pending rows
that they had outgrown, which are removed. Power 114.8 mW, cell area
6,486.2 um2. Against TS2:

================================  ==================  ==================
item                              TS2 (TC6 routed)    TS3 (TE7)
================================  ==================  ==================
setup WNS / endpoints / TNS       -104.2 / 95 / -2.9  -108.6 / 119 / -1.7
hold WNS slow / fast              -47.4 / -34.6       -3.0 / -3.4
hold endpoints slow / fast        200 / 366           1 / 4
slew pins over, slow corner       70 (485.7 ps)       3 (343.5 ps)
clock slew pins over              2 (179.4 ps)        1 (102.3 ps)
scan-out ports unbuffered         15                  0
IR drop VDD / VSS                 2.08% / 1.93%       1.24% / 1.42%
shorts (routing, LVS)             1                   0
================================  ==================  ==================

Setup misses now fall in four groups: ``upd_valid`` into the MBIST control
gate and MBIST registers (the RTL's ``mbist_go`` reads ``upd_valid`` and
``box_accept`` from the ports in the cycle they arrive), the pin-data and
done clock gates fed from the update inputs (their gates clocked early, moved
later only within the port registers' window), ``u_mbist.active`` into the
banks' write data (-44.7 ps, 50 endpoints) and ``upd_data`` into the pin
registers (-13.0 ps, 40 endpoints). The last two lie behind the ECO's hold
delay cells, which the session placed with setup to spare by its own reading
of the flow's parasitics; sign-off's extraction reads those paths slower.
Dispatch's edge multiplication and ``box_valid`` into ``used_q``, which
missed by up to 94.5 ps in TS2, meet. The RTL after freeze removes the first
two groups, because it registers the update inputs on the ungated clock before
the gate enables and starts MBIST from registers only (commits 41cc630 and
e9a5226), but no top on that RTL has been routed yet.

Own checks on TE7: scan shift 16 of 16 chains (53,853 scan flops, after the
Verilator object folder of the TC5 run was removed: its first attempt failed
to build on a stale precompiled header), clock gates 99.93% of the top's
flops, SLVT 5.3% of the top's cells, idle and partial standard-cell power
8.0% and 16.9% of 85.3 mW (``make power-ratio``), clock skew figures
(``make clock-skew``).
``make ir-maps`` on TE7 at 1.25 times full load: unit VDD 1.59%, VSS 1.68%
(limit 3%), the top's own drop 1.53% and 1.68% within its 2.0% share, the
tile's 0.56% and 0.43% within its 1.0% (TC5 with the old grid: unit 2.14% and
2.15%, the top over its share). VSS map of the unit:

.. image:: top_ir_vss_te7.png

``make flat-timing`` on TE7 with the ECO'd tile: func setup -139.7 ps (slow,
``upd_valid`` into the MBIST control gate; sign-off -108.6 ps), func hold
-7.7 ps (fast) from ``u_broadcast.g_column[3].payload_q[409]`` into
``g_tile[7].u_tile/u_queue.in_box[409]``, which sign-off meets through the
tile's timing view, and -3.4 ps at dispatch as in sign-off. Shift mode reads
-642.8 ps at clock-gate enables from ``aresetn`` and the AXI valids: with
``scan_en`` held at 1 no aclk register has a clock arrival in OpenSTA, so the
aclk port delays count from the ideal edge (``signoff/pending``).

With the pending list of this record, ``signoff run --only
electrical,slack,clocks,routing,ir,lvs`` on TE7 reads routing, IR and LVS as
PASS and electrical, slack and clocks as OPEN, each miss under its row.

Open points
-----------

- Setup misses in TS3 behind the ECO's hold delay cells, by 44.7 ps from
  ``u_mbist.active`` into the banks' write data and by 13.0 ps from
  ``upd_data`` into the pin registers. The session placed those cells by the
  flow's parasitics, which read these paths faster than sign-off's
  extraction.
- Two leaf buffers of dispatch's stage clock
  (``u_dispatch.g_edge[0].u_edge.stage_clk``) see 326 to 344 ps of slew at
  their inputs, and one leaf takes 140 ps of delay at the slow corner. The ECO
  holds the clock nets, so neither is repaired. Hold still misses at the
  stage registers behind them (-3.4 ps at four endpoints at the fast corner)
  and at one AXI read-data register (-3.0 ps at the slow corner).
- One broadcast payload register's clock pin
  (``u_broadcast.g_column[3].payload_q[237]``) sees 102.3 ps of clock slew at
  the typical corner, against 60 ps. It has not been looked into.
- Flat timing on TE7 reads hold 7.7 ps short from the broadcast payload into
  a north tile's box queue, which sign-off meets through the tile's timing
  view. The ECO's hold margin of 10 ps at the tile pins does not cover the
  14.6 ps by which the view reads those pins better than the flat netlist.
  The tile keeps 15 ps of hold margin at its spine inputs from R7 on
  (tile_route_02), which no flat timing run has checked yet.
- TE7 is not what a fresh build gives. It started from TC6, routed with the
  former grid, and built the new grid on it, whereas a fresh ``make`` builds
  that grid at the floorplan. Only M8 and M9 differ, and no signal, cell or
  route uses them. TE7 also started with three pins on the stage's reroute
  list from TE3 to TE5, which a fresh build does not have (since commit
  83152da the stage empties that list at each start).
- The cause of the DRT-1231 stops in TE3 to TE5, a kept wire whose pin lost
  its access point beside a changed cell, is the likely one but has not been
  confirmed.

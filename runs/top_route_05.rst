Top runs TN2 to TN4: MBIST copies, SRAM clock repeaters, gated branches
=======================================================================

TN2 is the top rebuilt from synthesis on the RTL with a copy of the MBIST
select and write-data registers beside each macro (commit 4bc7b66), on the
views of tile run R12's routed base (4 threads). TN3 and TN4 run again from
its tree stage with one change each. None was taken to detailed routing.

TN2: the bank that was clocked from far away
--------------------------------------------

The copies did not help. At the tree stage the worst paths still ran from
``u_mbist.macro_active[7]`` into ``g_tile[7]``'s bank, now at -182.3 ps, and
at global route at -273.7 ps (TNS -44.1 ns). Each path carried a 215 ps
HB4xp67 delay cell that hold repair had put behind the copy. The cause is the
bank's clock: the tree hook had hung it on ``clknet_leaf_32_clk`` 136.5 um
away, through one BUFx12f at the net's sink, so the clock reached the bank
over 136 um of wire::

  fast:  118.9  505.5 ^ clkbuf_leaf_32_clk/Y (BUFx24_ASAP7_75t_L)
          58.8  564.2 ^ sram_clock_7/Y (BUFx12f_ASAP7_75t_L)
         123.9  688.1 ^ g_tile[7].u_bank.u_ram/clk (fakeram7_256x256)

Wire delay hardly scales between the corners, and the register tree's cell
delay does, so the bank sat 163 ps after its MBIST register at the fast
corner (hold, hence the delay cell) and 88 ps before it at the slow one
(setup). The tree hook now places a BUFx12f repeater every 40 um from the
net's sink to the macro (commit b290dca).

TN3: repeaters; TN4: gated branches
-----------------------------------

With the repeaters the MBIST paths left the top of the list. What remains at
global route comes in three classes, each with a hold delay cell on it and
a clock skew against it:

- ``u_update_path.bank_write[4]`` into the MBIST controller's clock gate
  enable (-149.2 ps). The enable ends the die-wide idle check of the start
  decision, and the gate's clock pin is at 462.6 ps against the launching
  register's 847.1 ps. The RTL now opens that gate for the whole start window
  (``start_confirm``), a register, instead of the decision; this change came
  after TN4 and has not been through a layout yet.
- ``box_valid`` into ``u_box_input.used_q`` (-145.9 ps): the input delay
  counts from 773.2 ps and the register is clocked at 670.1 ps, with a
  150.6 ps delay cell at the port.
- the dispatch's ``hold_b`` into ``stage_offset`` (-136.8 ps): launch at
  791.3 ps, capture at 653.2 ps, a 126.3 ps delay cell after the launch.

TN4 adds to the tree hook the balancing that fixed the tile's read branch
(tile_route_04): a leaf gate whose registers arrive more than 15 ps after the
mean moves its clock pin up its own branch, and one whose registers arrive
more than 15 ps before it gets delay stages in front of its clock pin. On
TN3's database the step found 78 leaf gates outside the window, among them
the box register gate (448 registers, 30.9 ps early), the dispatch's
hold-data gate (816 registers, 34.7 ps early) and two broadcast payload gates
(400 registers each, about 80 ps late).

==========================  ===========  ===========  ===========
figure                      TN2          TN3          TN4
==========================  ===========  ===========  ===========
tree: setup WNS (ps)        -182.3       -152.6       -77.3
tree: setup TNS (ns)        -21.2        -5.7         -1.7
tree: hold WNS (ps)         -27.4        -27.4        -33.4
global rt.: setup WNS (ps)  -273.7       -149.2       -86.7
global rt.: setup TNS (ns)  -44.1        -8.3         -3.3
global rt.: hold WNS (ps)   -38.6        -40.2        -36.0
overflow (gcell-tracks)     2            2            2
wire length (um)            1,017,351    1,016,856    1,019,730
==========================  ===========  ===========  ===========

On TN4's tree the step moved 30 late gates and put 13 delay stages in front
of 9 early ones::

  opu_top: 30 late gates moved, 13 delay stages before 9 early gates

The dispatch's hold-to-stage paths dropped to -54.4 ps at global route
(``hold_a[3]`` into ``stage_offset[22]`` of edge 5), and the worst paths are
now ``axi_reset`` into the MBIST controller's gate enable (-86.7 ps, which
the start-window change removes from that enable) and the box data inputs
into the box register (``box_data[369]``, -68.8 ps).

Run times on 4 threads: synthesis 145 s, floorplan 159 s, placement 1,083 s,
tree 1,219 s (TN2), 1,055 s (TN3) and 1,329 s (TN4), global route 730 s,
735 s and 726 s.

The worst hold paths at global route run from ``u_control.response_data``
into the AXI read-data registers on ``aclk`` (-38.6 ps in TN2, -36.0 ps in
TN4), between the two clocks' trees. Global routing left 2 gcell-tracks over
capacity in every run.

TN5: start window, views of the signed-off tile
-----------------------------------------------

TN5 is built from synthesis on the RTL with the start-window change (commit
e9a5226), the views of R12's ECO database (which T12 signed off) and TN4's
tree hook. The MBIST gate enable left the list, and hold improved, but the
box data inputs now lead at both stages:

==========================  ===========
figure                      TN5
==========================  ===========
placed: setup / hold (ps)   +0.4 / -45.3
tree: setup WNS (ps)        -79.4
tree: setup TNS (ns)        -2.6
tree: hold WNS (ps)         -20.5
global rt.: setup WNS (ps)  -97.0
global rt.: setup TNS (ns)  -6.5
global rt.: hold WNS (ps)   -21.9
overflow (gcell-tracks)     2
wire length (um)            1,023,414
==========================  ===========

The ten worst paths at global route all start at ``box_data`` ports
(``box_data[33]`` -97.0 ps); the next class is ``upd_data`` (-21.9 ps).
As in TN3's ``box_valid`` path, the input delay counts from a register
clocked at 796.6 ps, the box register captures at 677.9 ps, and the path
carries three HB4xp67 hold delay cells (413 ps at the slow corner)::

   796.6  796.6   clock network delay (propagated)
   356.0 1152.6 v input external delay
   134.8 1291.9 v hold19521/Y (HB4xp67_ASAP7_75t_R)
   156.1 1448.0 v hold14741/Y (HB4xp67_ASAP7_75t_R)
   122.1 1614.2 v hold14742/Y (HB4xp67_ASAP7_75t_R)
   677.9 1566.8   clock network delay (propagated)
   -97.0   slack (VIOLATED)

The tree hook moved 38 late gates and put 33 stages before 27 early ones,
but the box register's branch still sits 119 ps before the input's
reference, and hold repair pays for that skew at the fast corner with delay
that setup then lacks at the slow one. Run times: synthesis 140 s,
floorplan 154 s, placement 1,051 s, tree 1,166 s, global route 871 s.

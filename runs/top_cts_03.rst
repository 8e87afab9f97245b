Top clock tree: spine trunk, second attempt
===========================================

The second spine trunk is built by two new hooks, ``flow/opu_top/trunk_pre.tcl``
and ``flow/opu_top/trunk.tcl``.
All runs start from one placement of the top (``make top-place``, 1,051 s on
4 threads, RTL of commit 4bc7b66, on the tile's views at its tree stage, with R11's tree),
copied before the tree stage, so that only the tree differs. The hooks take
the places of ``PRE_CTS_TCL`` and ``POST_CTS_TCL`` on make's command line::

  make top-grt OPU_TOP_TILE_VIEWS= OPU_TILE_VIEWS=<tile views> \
    PRE_CTS_TCL=$PWD/flow/opu_top/trunk_pre.tcl POST_CTS_TCL=$PWD/flow/opu_top/trunk.tcl

Design
------

The trunk starts at a BUFx16f beside the ``clk`` port and reaches every tile
column at the same depth: the port buffer drives a buffer in the channel
between columns 0 and 1, that one the middle of the spine, and the middle two
branch points between columns 0 and 1 and between columns 2 and 3, each of
which drives the taps of its two columns. The buffers stand in the banks' pin
channels on the spine's centre line. A tap drives its two tiles' clock pins
and a BUFx12f at the head of the column's register branch; the control
column's tap hangs on the port buffer. Clock gates that placement left more
than 20 um from their registers' centre (19 of them, among them the last
column's broadcast payload gate, 80 um away) are moved beside them first.

The tree builder is given the column branches, ``aclk`` and every gated net as
roots (``-clk_nets``), so the trunk keeps its buffers. After the tree, stages
of BUFx4 (LVT) are added where the arrivals must move: in front of gates whose
registers are early against their column's mean, in front of each column's
branch until its registers arrive the tiles' insertion after the tile pins,
in front of the SRAM clock pins (40 ps before their column's registers) and at
the ``aclk`` port. Each count is chosen to minimize the larger of the slow and
fast misses, measured in rounds. Repair after the tree is the committed hook's.

Runs
----

===========  ===============================  ==========================================================
run          folder                           tree
===========  ===============================  ==========================================================
baseline     ``opu_top_trunk_base``           committed hooks (``cts_pre.tcl``, ``cts.tcl``)
trunk A      ``opu_top_trunk``                trunk, gate branches brought to their column's mean
trunk B      ``opu_top_trunk2`` (stopped)     A plus ungated registers balanced; stopped in the tree stage
trunk C      ``opu_top_trunk2``               B plus late gates moved up their branches; no global route
===========  ===============================  ==========================================================

Figures come from one session per database (``5_1_grt.odb`` with global-route
parasitics, ``4_cts.odb`` with placement parasitics), slow and fast loaded
together as in the flow, and typical alone for the typical slew. Insertion is
the mean clock arrival of the 7,082 ``clk`` registers; "tile flops" is a tile
pin's arrival plus the tile's insertion from its view of that corner (369.2,
280.9 and 231.6 ps), less the registers' mean. The global-route stage makes no
repair, so its figures are those of the tree stage's repair at global-route
parasitics.

Figures
-------

Slow (S), fast (F) and typical (T) corners, in ps unless stated.

=============================================  ==================  ==================  ==================
figure                                         baseline            trunk A             trunk C
=============================================  ==================  ==================  ==================
**tree stage** (``4_cts.odb``)
register insertion, mean S / F                 734.9 / 465.9       670.5 / 426.2       670.4 / 426.0
register spread (max - min) S / F              124.4 / 94.0        271.2 / 207.4       205.7 / 153.1
tile flops - register mean, S                  -4 to +9            -19 to -15          -19 to -15
tile flops - register mean, F                  -16 to +1           +8 to +11           +8 to +11
setup WNS (ps) / TNS (ns), S                     -70.4 / -1.96       -153.0 / -15.14     -86.4 / -2.47
hold WNS (ps) / TNS (ns), S                      -24.0 / -0.30       -14.5 / -0.01       -1.2 / -0.00
hold WNS (ps) / TNS (ns), F                      -59.5 / -1.64       -55.3 / -0.08       -4.6 / -0.01
shared clock, worst top-to-tile setup path     port only (37.5)    to root (53.2)      to root (53.2)
shared clock, worst tile-to-top setup path     port only (37.5)    to middle (176.5)   to middle (176.5)
hold buffers inserted by the tree stage        0                   7                   69
delay stages on the clock trees                181                 209                 225
**global route** (``5_1_grt.odb``)
register insertion, mean S / F                 737.9 / 465.8       688.4 / 438.2       not run
register spread S / F                          129.7 / 86.5        270.7 / 204.6       not run
tile flops - register mean, S                  +2 to +18           -48 to -26          not run
tile flops - register mean, F                  -15 to +13          -19 to +1           not run
setup WNS (ps) / TNS (ns), S                     -112.5 / -6.02      -175.8 / -21.54     not run
setup WNS, T / F                               +87.7 / +130.1      -13.4 / +50.9       not run
hold WNS (ps) / TNS (ns), S                      -42.1 / -0.36       -18.6 / -0.06       not run
hold WNS (ps) / TNS (ns), T                      -18.3 / -0.28       -42.5 / -0.38       not run
hold WNS (ps) / TNS (ns), F                      -21.9 / -0.77       -58.7 / -1.07       not run
flop clock slew max, T (pins over 60 ps)       157.3 (56)          158.3 (58)          not run
flop clock slew max, S                         159.1               160.2               not run
SRAM clock pin slew max, T                     256.1               208.5               not run
aclk - clk mean, S / F                         +73.8 / -16.6       +29.1 / -21.7       not run
shared clock, worst top-to-tile setup path     port only (38.0)    to root (55.9)      not run
shared clock, worst tile-to-top setup path     port only (38.9)    to middle (166.4)   not run
shared clock, worst top-to-tile hold path      port only (14.1)    to root (29.2)      not run
shared clock, worst tile-to-top hold path      port only (14.7)    to middle (97.5)    not run
overflow (gcell-tracks)                        2                   2                   not run
=============================================  ==================  ==================  ==================

"Delay stages" counts the buffers that only add delay: for the baseline the
tree builder's 85, 8 at the port, 40 before the tiles, 16 before the SRAMs
and 32 on ``aclk``; for the trunk the tree builder's 3 and the hook's stages.
"Shared clock" names the last pin that the launch and capture clock paths of
the worst path have in common, with its arrival (S for setup, F for hold).
The worst top-to-tile setup path starts in the control column in both trees
(``u_control.response_data`` into ``g_tile[6]`` or ``[7]``), so it shares
only the root of the trunk; the worst tile-to-top path shares the trunk up to
the middle of the spine. In the baseline no clock path is shared beyond the
port.

Lines from the logs (``logs/asap7/opu_top/base/4_1_cts.log`` of each folder):

.. code-block:: text

   baseline:  final |  3 | 1857 | 102 | 15 | 93 | +0.0% | -54.336 | -62192.4 | -95.5 | 7 | u_mbist.u_control_gate.u_icg/ENA
   trunk A:   final |  3 | 2114 | 220 |  6 | 237 | +0.0% | -151.838 | -63109.2 | -779.5 | 32 | u_box_input.box_ready$_DFF_P_/D
   trunk A:   opu_top: column control registers slow 672.1 fast 417.4, targets slow 653.1 fast 435.0, 11 stages on the registers
   trunk A:   opu_top: clk mean slow 667.5 fast 424.7, aclk slow 695.7 fast 404.9 after 21 stages
   trunk C:   final |  3 | 2010 | 218 |  5 | 247 | +0.0% | -62.995 | -62514.0 | -399.5 | 27 | u_dispatch.g_edge\[3\].u_edge.sta...
   trunk C:   final |  2 |   69 |   0 | +0.5% | -4.530 | -10.291 | u_update_path.pin_data[184]$_DFF_P_/D
   trunk C:   opu_top: u_mbist.u_control_gate.u_icg 48.9 ps late, clock from clknet_1_0__leaf_clk_column_0


Diagnosis
---------

Trunk A is worse than the baseline on setup at both stages and on fast hold
at global route. Its worst setup paths run inside the dispatch, from the
``hold_*`` registers behind ``u_dispatch.u_hold_data_gate`` (816 registers,
control column) to the ``stage_*`` registers behind
``u_dispatch.u_stage_data_gate`` (571 registers, column 0):

.. code-block:: text

   619.4 ^ u_dispatch.u_hold_data_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   758.6 ^ u_dispatch.g_edge[4].u_edge.hold_rows[26]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   ...
   613.8 1502.7   clock network delay (propagated)
  -153.0   slack (VIOLATED)

Three causes were found:

- With a list of roots the tree builder builds each gated net as a tree of
  its own and balances none against another. Delay stages bring early
  branches up (139 stages on 59 gates in A), but a late branch cannot be
  brought down: the hold-data branch arrived 87 ps after the control column's
  mean, because the control column's tree spans the die's full height.
- The same builder drove each column's ungated registers (reset taps,
  ``box_ready``, ``upd_ready``) from a net balanced only against the gates'
  clock pins, about 190 ps before the column's mean (register minimum 478 ps
  against a mean of 670 ps); ``box_ready`` missed setup by 152 ps.
- Columns are assigned by the gate's position, so the dispatch, whose logic
  sits on the boundary of the control column and column 0, is clocked from
  two branches with separate delay chains.

The trunk itself reaches the tile pins at about 284 ps (slow) after five
BUFx16f levels, whose stages on 93 to 150 um of wire take 50 to 68 ps each.
That sets the top's insertion at 284 + 369 = 653 ps, only 70 ps under the
baseline's. The corners cannot be matched by buffer count alone: the tile's
insertion shrinks by a factor of 0.63 from slow to fast, a BUFx4 stage's by
0.52, so each column ends 15 to 19 ps early at slow and 8 to 11 ps late at
fast after the fit (A, tree stage), and global routing moved the columns to
26 to 48 ps early at slow.

Run B added the ungated registers to the branch balancing; C also moves every
gate whose registers are more than 15 ps late onto the buffer net up its own
branch that is earlier by that amount, and balances the columns again. C moved
only one gate (``u_mbist.u_control_gate``, 48.9 ps late). Why the hold-data gate was not
among them was not traced. One candidate is ``repair_design``, which runs
after the hook's balancing and before the tree's cells are protected, and
which put a BUFx16f (SLVT) on the trunk's root net in both runs.

What failed and what was not checked
------------------------------------

- No trunk run is at least as good as the baseline on setup and hold.
- C's global route did not run to its end, so its global-route column is
  empty and C is judged at the tree stage only.
- C at the tree stage is better than the baseline on hold (slow -1.2 against
  -24.0 ps, fast -4.6 against -59.5 ps, 69 hold buffers against none) and
  worse on setup (-86.4 against -70.4 ps, TNS -2.47 against -1.96 ns). Its
  worst setup path runs from ``u_control.response_data[11]`` in the control
  column into ``g_tile[7]``, which shares only the trunk's root with its
  launch, and whose flops arrive 16 ps before the registers' mean at slow.
- Register clock slew is over 60 ps at typical in both trees on 56 to 58 pins
  (the worst, 157 to 158 ps, on ``u_mbist.bank_addr[7]``, a gate's small
  branch); neither meets the limit by construction.
- No picture of the tree was made.
- The trunk is not adopted: the flow keeps the private-chain tree of
  ``cts.tcl``. The hooks stay in the tree for the third attempt, which should
  let the tree builder balance each column's gates itself rather than build
  each gated net as a root, put the dispatch on one branch, use shorter trunk
  segments, and match the tiles' corner ratio with stages whose delay scales
  like the tiles' insertion.

Tile run R6: global and detailed routing, GDS and the first full sign-off
=========================================================================

R6 continues R5's clock-tree database (five edges a cycle, 93.96 um square)
through global routing, detailed routing, filler cells and the GDS, on 8
threads. The stages are ``make tile-final``; the timing views that the top
reads come from its SPEF (``make tile-abstract OPU_TILE_ABSTRACT_FROM=final``).

Global routing found no overflow at the first pass, and the repair at its
parasitics left setup at +10.8 ps. Detailed routing needed seven passes and
ended with no violation:

.. code-block:: text

   M2   198358   90930   45.84%   0 / 0 / 0
   M3   295191  108915   36.90%   0 / 0 / 0
   M4   226465   44878   19.82%   0 / 0 / 0
   Total 1075720 262465  24.40%   0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 10435.   (pass 0)
   [INFO DRT-0199]   Number of violations = 1374.    (pass 1)
   [INFO DRT-0199]   Number of violations = 0.       (pass 6)

Detailed routing took 63 minutes and 12.4 GB, far more than the other stages
(global route 9 minutes, final report 4 minutes). The first pass starts from
10,435 violations, most of them at pin access in the dense texel evaluators
under the north edge.

Sign-off (run S1, ``signoff run signoff/opu_tile.toml``, 1.6d) failed four
checks and passed the rest, with gate-level simulation, equivalence, DRC,
LVS, IR and power among them:

.. code-block:: text

   FAIL  structure  unread_input: 24 unread inputs ... bc_box[146] ...
   FAIL  electrical slew/func/SS: 25 pins over; worst _31862_/A 0.3344 ns (at most 0.32)
                    port_buffers: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   FAIL  clocks     port_skew/func/SS/clk: 0.06099 ns (at most 0.044444),
                    wake_q$_DFF_P_/CLK at 0.4311, mean 0.3701; 2 of 680 port registers over
   ERROR record     runs/signoff.csv has no row for opu_tile
   figures: setup_slack_ns=0.004852 hold_slack_ns=0.002609 power_mw=7.0244
            cell_area_um2=4649.2 wire_length_um=1.5402e+05

The unread inputs are the four fraction bits of each edge's start value, which
the tile drops by design; they are now listed under ``[[allow]]``. The RTL
after freeze no longer broadcasts them (``bc_box`` of 400 bits, commit
41cc630), and the allow entries went with it. The slew misses are the 103
loads of one buffer (``place2324``, BUFx10) that the repair at global-route
parasitics did not split. The chains end on the scan flops' outputs with no
buffer before ``scan_out``. ``wake_q`` and one more register outside every
clock gate sit on a branch 61 ps later than the mean. These three are left to
an ECO on the routed database.

=================  ==========  ==========  =========
figure             placed R5   tree R5     routed R6
=================  ==========  ==========  =========
setup WNS (ps)     +124.2      +14.5       +4.9
hold WNS (ps)      -7.9        +6.1        +2.6
cell area (um2)    4,193       4,477       4,649
utilization        49.7%       53.1%       55.6%
=================  ==========  ==========  =========

The routed figures are sign-off's (S1) apart from utilization, which is
``make tile-utilization`` (cells with taps over the core less the keep-out).
It is 2.4 points short of the 58% that sized the outline, because the routed
cells take 4,649 um2 against the 4,885 um2 that the outline was sized for. A
tile of about 91.7 um square would have met it. The 90.72 um outline of
commit 4fe7a7d mends it, and R12 reaches 58.1% after its ECO (tile_route_04).

Top clock tree, second design (TC2)
===================================

TC2 builds the top on the ECO'd tile's views (the tile's result, signed off
in S4). Synthesis, floorplan and placement ran again for the new views
(6 threads, 886 s for placement; placed WNS 0.0 ps, hold -43.3 ps before the
tree). The tree stage is new:

- The eight tile clock pins come off ``clk`` with the SRAMs' before the tree
  is built (``flow/opu_top/cts_pre.tcl``), so the tree builder's macro tree
  holds only the top's 145 clock gates and balances them against its five
  ungated registers (TC1: 153 macro sinks, the tiles among them).
- Each tile pin gets a chain of BUFx16f from the ``clk`` port, one every
  65 um along the spine and the logic band beside its tile row. The pin is
  timed to the registers' mean arrival less the tile's insertion from its slow
  view (midway between ``min_clock_tree_path`` and ``max_clock_tree_path``,
  344.9 ps). Where the farthest tile cannot be reached that early, buffers at
  the port delay the register tree instead.
- Each SRAM goes onto the nearest register-tree net that arrives at least
  30 ps before the mean, through a buffer at that net's sink, with delay
  stages beside the SRAM up to the mean.
- All delay stages are LVT like the tree, the tree's cells stay out of setup
  repair, and hold repair may use the kit's delay cells.

Trials, each of which changed the hook:

======  ==============================================================  =========================================
trial   what it showed                                                  change
======  ==============================================================  =========================================
a       A brace in a regular expression stopped the hook.               pattern written with ``format``
b       ``yCenter`` is not a method of an instance's box.               centre from ``yMin`` and ``yMax``
c       Trial on TC1's placement: tile chains of BUFx12f every 50 um    BUFx16f every 65 um, first stage at the
        reached the farthest tile at 325.8 ps.                          port
d       Tile delay stages sized from one measurement overshot by up to  delay stages added in rounds, measured
        353 ps (the port's load changed as the register delay went      again after each round; SRAMs behind a
        in); register files hung straight on a leaf net were clocked    buffer at the net's sink
        up to 172 ps late, and that net's registers with them.
e       Setup repair swapped 29 of the tree's buffers to SLVT, because  tree cells kept out of setup repair
        input ports count from a register's clock pin; the swapped
        branch moved against the rest by 91 ps at the fast corner.
f       Hold repair stopped with RSZ-3009 on a clock gate's enable      clock gates free again for hold repair
        that it was not allowed to touch.
g       The aclk chain and the SRAM delay stages were RVT: aclk's       all delay stages LVT
        registers came out 75 ps ahead of clk's at the fast corner.
h       32 pins over the 320 ps slew limit after the stage (up to       ``repair_design`` before timing repair
        428 ps on a payload gate's enable).
i       Freeing the delay cells for hold repair (401 of them) left      delay cells barred; SRAMs clocked 40 ps
        hold at -110 ps on ``rst_n`` and put chains of HB4xp67 on       before the mean; a second detailed
        ``box_data`` inputs (about 35 ps each at the fast corner, 140   placement with a larger reach where the
        to 190 ps at the slow one): setup -159.0 ps, TNS -18.3 ns. The  first one fails
        same stage with plain buffers (on 4 threads) fixed every hold
        miss with 5,962 buffers, but detailed placement then failed on
        330 of them.
j       With plain buffers, hold repair fixed every miss (6,414         delay cells freed again for hold repair
        buffers, WNS +7.6 ps); 257 cells went far from their pins,
        setup fell to -360.8 ps on ``box_data``, and global routing
        did not converge: 2,472 gcells over capacity after 15 extra
        iterations, all of them in the control column at x 0 to 50 um,
        y 75 to 175 um, around the box input pins.
======  ==============================================================  =========================================

The tree of the run that went on (TC2, the committed hook, 6 threads,
976 s), at the slow corner with M5's resistance for clock wires:

.. code-block:: text

   opu_top: registers' mean 479.3 ps, tile insertion 344.9 ps, latest tile pin 334.7 ps
   opu_top: registers' mean 691.1 ps after 8 delay buffers at the port
   opu_top: g_tile\[0\].u_tile clock pin at 361.3 ps against 346.1 ps, 8 delay buffers
   opu_top: g_tile\[3\].u_tile clock pin at 342.2 ps against 346.1 ps, 1 delay buffers
   opu_top: g_tile\[7\].u_tile clock pin at 364.4 ps against 346.1 ps, 2 delay buffers
   opu_top: 48 buffers on the tiles' clock chains, 37 delay buffers
   opu_top: g_tile\[1\].u_bank.u_ram clocked at 652.0 ps against 651.1 ps (registers' mean 691.1 ps), 0 delay buffers
   opu_top: u_intake.g_slice\[7\].u_ram.u_ram clocked at 699.0 ps against 651.1 ps (registers' mean 691.1 ps), 0 delay buffers
   opu_top: clk mean arrival 691.1 ps, aclk 698.2 ps after 31 delay buffers

The registers' mean is 691.1 ps against TC1's 790.6 ps, and the tile pins sit
within -4 to +18 ps of their target. The SRAMs come out 1 to 48 ps after their
target: where the nearest early net is far away, the buffer at that net and
its wire alone take more than the 30 ps allowed for them.

Repair after the tree, in the flow's reading (both corners, parasitics from
placement, scan inputs free):

=================================  ==========================================
step                               result
=================================  ==========================================
slew repair                        8 buffers, 15 nets
setup repair                       WNS -81.2 ps, 34 endpoints, TNS -0.47 ns
hold repair (margin 10 ps)         5,309 endpoints; 516 buffers, WNS -109.5 ps, TNS -2.76 ns
after detailed placement: setup    WNS -145.1 ps, TNS -16.5 ns
after detailed placement: hold     WNS -109.5 ps (``rst_n`` into ``u_reset.tap_n[0]``)
=================================  ==========================================

TC1 after its tree: setup -133.0 ps (TNS -1.9 ns, setup repair only) and
5,241 hold endpoints in sign-off's reading, worst -259.9 ps.

The setup misses are on the box inputs: the ``record_box`` registers' branch
is clocked later than the port budgets' reference register at the fast
corner and earlier at the slow one (+77 ps and -91 ps in trial e), so hold
repair puts delay cells on inputs whose setup cannot spare their delay at the
slow corner. Hold on ``rst_n`` into the first reset tap is left at -109.5 ps:
the five ungated registers sit behind a chain of 16 BUFx24 that the tree
builder added to balance them against the gates, and that branch is late at
the fast corner. Both come from the spread between branches of the top's
tree, which this stage does not yet balance at both corners.

Global route
------------

With the layer adjustments of TC1's trial (M2 0.20, M4 0.15, M6 0.15, M7
0.15), TC2's tree database still had 534 gcells over capacity after five
extra passes, all in the control column beside the box input pins (x 0 to
50 um, y 100 to 150 um), where 370 inputs enter on M4 and M6 within about
50 um of the west edge. With M2 0.15, M4 0.10, M6 0.05 and M7 0.10
(``flow/opu_top/global_route_pre.tcl``) the count fell to 154 after five
passes, 85 after ten, 65 after twenty, and 81 gcell-tracks were left after
all thirty (22.4 min, 6 threads):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1015039        236278           23.28%             1 /  0 /  4
   M4              972003        239062           24.59%             2 /  0 / 18
   M5             1099651        363719           33.08%             1 /  1 /  6
   M6             1192750        397418           33.32%             2 /  0 / 53
   M7             1194090        164064           13.74%             0 /  0 /  0
   Total          6599273       1746502           26.47%             6 /  1 / 81
   [ERROR GRT-0116] Global routing finished with congestion.

ORFS stops the stage there, and the database it writes on that failure holds
no routes: the detailed route stage refused it ("Global routing failed").
With ``-allow_congestion`` in ``GLOBAL_ROUTE_ARGS``, the first route passed,
but the incremental route that closes the stage's power recovery stopped on
the same congestion (GRT-0116). The top's global route is therefore the
project's own session (``flow/opu_top/grt_run.tcl``): the same hooks, ten
passes, ``-allow_congestion``, no timing repair (as before) and no antenna
repair (the kit has no antenna rules). It ran in 11 min on 6 threads and left
119 gcell-tracks over capacity, which go to the detailed router, against the
rule of no overflow before it:

.. code-block:: text

   M2             1015039        234540           23.11%             1 /  0 /  1
   M4              972003        236768           24.36%             3 /  0 / 42
   M5             1099651        355179           32.30%             0 /  1 /  2
   M6             1192750        399411           33.49%             3 /  0 / 74
   M7             1194090        160033           13.40%             0 /  0 /  0
   Total          6599273       1724810           26.14%             7 /  1 / 119

At global-route parasitics the flow reads setup -258.7 ps (TNS -53.1 ns)
and hold -92.5 ps. The worst setup paths run from the box record's
registers through the intake's logic into the intake register files' write
data: the launching branch is clocked at 832.5 ps and the register file at
630.3 ps, against the 40 ps that the file's earlier clock was meant to take.
TC5, whose west intake channel is 12 um wide (commit 15d3958), ended its
global route with no overflow, and these paths no longer led (top_route_01).

Open points
-----------

- The top's global route is still the project's own session, because ORFS's
  stage stops on congestion. Every top run on the RTL after freeze (TN1 to
  TN5) left 2 gcell-tracks over capacity at global route, and none has been
  taken to detailed routing.

Top clock tree: tiles' insertion, SRAMs and aclk
================================================

These runs build the top's clock tree on the routed tile's views (R6). The
top RTL now registers each bank's MBIST word reduction beside the bank, and
the flow's tree hook does three things the tree builder does not:

- The 16 SRAMs' 24 clock pins come off ``clk`` before the tree is built, and
  afterwards go onto the nearest net of the free tree whose clock arrives
  before the registers' mean, with buffers in front of each SRAM up to that
  mean.
- ``aclk`` gets a chain of buffers at its port until its registers' mean
  arrival matches ``clk``'s at the slow corner.
- The SDC is read again with ``::clock_tree_built`` set, then repair.

A trial on the tree-stage tile views (TC0) found the hook's faults one at a
time: the register files' clock pins are ``rclk`` and ``wclk``, scan flops
are ``SDFH``, ``insert_buffer`` crashes in ``dbBlock::makeNewName`` on SRAM
pins (the buffers are now made in the database), and a timing update after
every buffer took too long. It also showed the SRAMs on late nets clocked up
to 218 ps after the mean, so the hook now picks only nets that arrive early.

The tree builder balances the tiles' clock pins against the insertion in
their views (``min_clock_tree_path`` and ``max_clock_tree_path``, 330 to
482 ps at the slow corner) and puts the clock gates on the same macro tree.
That is what the plan asks, but it places the top's registers near 790 ps:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 153 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 5 sinks.
   opu_top: clk mean arrival 790.6 ps, aclk 800.9 ps after 28 delay buffers
   Clock clk
     864.8 source latency u_reset.tap_n[2]$_DFF_P_/CLK ^
    -311.5 target latency g_tile[1].u_tile/clk ^

The first run of TC1 overshot ``aclk`` (1,074 ps after 40 buffers, because
the first stage's delay, driving the whole ``aclk`` tree, was taken for all
of them); it now adds the chain in rounds and measures after each.

Repair then failed on hold. With setup and hold repaired together, hold
repair stopped at its buffer limit:

.. code-block:: text

   final |  1 |  9148 |  0 | +0.7% | -128.303 | -65949.523 | u_reset.tap_n[3]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

The tree stage now repairs setup only, and the repair at global-route
parasitics is left out for the same reason. On the tree database, hold in
the functional mode at the fast corner, as sign-off reads it, misses at
5,241 endpoints:

=============  =========  ==========
endpoints      count      worst (ps)
=============  =========  ==========
data pins      1,964      -259.9
scan inputs    1,691      -203.6
SRAM inputs    1,586      -185.6
=============  =========  ==========

These misses come from the spread between gated branches, not from short
paths: the gated subtrees hang off a tree balanced to the tiles, and the
ungated reset taps sit 75 ps after the mean. Setup after repair is -133.0 ps
(TNS -1.88 ns), on clock-gate enables fed from inputs with large budgets,
such as ``upd_valid`` (489 ps) into the update path's pin gate, and on paths
that lose the 5% derate on 790 ps of tree.

Global routing of the tree database then left 343 gcells over capacity by
one or two tracks (M6 191, M4 94, M2 56), scattered along the tiles' spine
edges, and each extra congestion pass took three to five minutes without
clearing them. The flow now runs five passes and leaves the rest to the
detailed router.

Next: build the top's tree without balancing the clock gates to the tiles
(the gates' subtrees are short), hang the tiles on an early branch of their
own, and give the hold repair the kit's delay cells.

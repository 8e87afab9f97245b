Pins off the straps, channel corners at half density (TC6)
==========================================================

TC5's detailed route (top_route_02) showed two floorplan faults. Its last 13
violations, and the two LVS shorts of TS1, are pins beside or on supply
straps at the die's edges, and its slowest iterations were spent in the
crowded corner of bank 4's pin channel. TC6 is TC5 with a fix for each,
judged through global route on 3 threads.

Pins beside the straps
----------------------

The grid's M5 and M6 straps reach the die's edges, as M7's do, and the pin
placer does not keep its pins away from them. A hook before pin placement
(``flow/opu_top/io_place_pre.tcl``) now finds every supply wire on a pin
layer that meets an edge and leaves that stretch of the edge, with three
track pitches on either side, out of pin placement (``place_pins
-exclude``). It left out 278 stretches. The first trial used one pitch, and
still put a pin 0.001 um outside an excluded stretch and 0.063 um from the
strap; the pin layer's spacing to a wide strap needs more.

========================================  ===========  ===========
pin to supply wire on the same layer      TC5          TC6
========================================  ===========  ===========
nearest, any edge                         0.001 um     0.183 um
pins within 0.4 um of a strap             66           48
========================================  ===========  ===========

Channel corners
---------------

Each bank's pin channel had a partial blockage of 50% from the bank's bottom
to its top, so the placer packed the channel's ends, between the bank and
the tiles, with the logic that the blockage turned away. The blockage now
reaches from the south tiles' edge to the north tiles' edge. Cell
utilization in a 9 um wide strip west of each bank's corner, at the north
and south ends, for the two banks next to the control column:

==========================  ===============  ===============
corner                      TC5              TC6
==========================  ===============  ===============
bank 0, north / south       0.49 / 0.47      0.28 / 0.31
bank 4, north / south       0.55 / 0.58      0.32 / 0.39
==========================  ===============  ===============

Those are the figures after the tree, hold buffers included. After placement
alone they were 0.44 to 0.48 in TC5 and 0.24 to 0.29 in TC6.

Timing and global route
-----------------------

==========================  ===============  ===============
figure                      TC5              TC6
==========================  ===============  ===============
setup, placed               +0.4 ps          +0.0 ps
hold, placed                -44.2 ps         -41.7 ps
setup after the tree        -96.7 ps         -121.3 ps
setup TNS after the tree    -6.4 ns          -3.1 ns
hold after the tree         -19.2 ps         -30.3 ps
hold buffers at the tree    1,611            538
global-route overflow       0                0
setup at global route       -109.1 ps        -125.5 ps
setup TNS at global route   -8.6 ns          -5.4 ns
hold at global route        -42.9 ps         -38.8 ps
==========================  ===============  ===============

TC6's worst setup paths at global route are the ones from inputs into clock
gate enables (``upd_valid`` into the MBIST control gate, -125.5 ps, and into
the update path's pin data gate, -113.0 ps), which TC5 had too at -104.4 ps.
TC6 has not been routed in detail. Stage times on 3 threads: placement
575 s, tree 581 s, global route 599 s.

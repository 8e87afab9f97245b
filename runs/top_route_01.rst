Top to detailed routing (TC3, TC4, TC5)
=======================================

The build folder was lost with its machine, so the tile and the top ran
again from synthesis. The tile repeated its earlier results exactly (S5 in
tile_signoff_01). To have the top routed within the session, TC3 started on
the tile's views written after its tree, while the tile went on through
routing and its ECO, and TC4 started again on the ECO'd tile's views once
they were written. Both used 6 threads.

TC3: the tile's tree-stage views
--------------------------------

The tree-stage view puts the tile's insertion at 376.3 ps (midway between
329.6 and 423.1 ps on the rising edge), 31.4 ps over the routed tile's
344.9 ps. The top's tree times the tile pins against that figure, so in TC3
the tiles' registers run about 31 ps ahead of the top's, against the views
that sign-off reads. The tree hook was TC2's. From TC4 on (commit 027c4eb)
the top is built on the views of a routed tile, apart from the tree trials of
top_cts_03.

.. code-block:: text

   opu_top: registers' mean 482.1 ps, tile insertion 376.3 ps, latest tile pin 330.7 ps
   opu_top: registers' mean 721.2 ps after 9 delay buffers at the port
   [INFO RSZ-0032] Inserted 306 hold buffers.
   worst slack max -141.5
   worst slack min -150.1

Hold kept its miss on ``rst_n`` into ``u_reset.tap_n[0]``. A one-corner
study of the tree database found no protected cell on that path and setup
slack of +295 ps at the tap. The port net also feeds ``core_hold``, whose
paths into the gate enables miss setup at the slow corner, and hold repair
buffers every load of the net under its margin, then takes the buffer out
again when that setup suffers. A buffer of the tap's own, tried in memory,
let repair fix it with two delay cells.

The same study read the slew at every pin with the kit's 320 ps limit set on
the design. The tiles' views carry no slew limit on their inputs, so the wires
to the far tiles' ``test_mode`` pins (up to 2.35 ns of slew at global route)
and to tile 7's ``scan_in[0]`` (2.05 ns, a 681 ps wire from the control
column) had never been buffered.

Global routing left 88 gcell-tracks over capacity (M4 56, M6 32), all beside
the box input pins, with setup at -248.7 ps (TNS -21.2 ns) and hold at
-139.5 ps at its parasitics. The worst setup paths, at the slow corner:

============================================  =======================  =====  ==================
from                                          to                       paths  slack (ps)
============================================  =======================  =====  ==================
``u_box_input.record_box[*]``                 intake slice 7 data      9      -223.2 to -248.7
``box_data[*]`` ports                         ``record_box[*]``        10     -160.1 to -207.5
``u_control.response_data[9]``                tile 7 ``scan_in[0]``    1      -182.7
============================================  =======================  =====  ==================

On the worst one the launching register's clock arrives at 951.3 ps and
slice 7's write clock at 692.0 ps, and the data path takes 885.1 ps, mostly
delay cells from hold repair. Global routing added about 95 ps to that skew
(one leaf buffer's input wire grew from 7 to 83 ps in the control column) and
110 ps to the data path.

Detailed routing converged slowly. It started at 19,751 violations, had 326
after seven iterations and 33 after twenty, and then stayed between 17 and 36.
The "stubborn tiles" iterations grew from about 12 minutes to more than 55,
and the run was stopped in its 54th iteration (of 64), 4 h 15 min after it
started, with 17 violations after the 53rd. The violations that remain are shorts and spacing on M4
and M6 between x 0 and 9 um at y 122 to 127 um, where the pins of intake
slice 1 face the die's west edge across a 7 um channel that also carries the
box input pins:

.. code-block:: text

   violation type: Short
     srcs: net:u_intake.g_slice\[1\].u_ram.read_data\[50\] net:VSS
     bbox = (7.0960, 126.1920) - (8.8190, 126.2160) on Layer M4
   violation type: Metal Spacing
     srcs: net:box_data[340] net:VSS
     bbox = (0.0000, 124.8320) - (0.1710, 124.8390) on Layer M6

The west intake stack's pin channel is the cause of both the global-route
overflow and the router's tail. Widening it needs a wider control column,
and with the die's sides on a 25 um grid, a die of 450 um instead of 425 um.

TC4: the ECO'd tile's views
---------------------------

TC4 ran from synthesis on the ECO'd tile's views (insertion 344.9 ps, as in
TC2) with two changes to the tree hook: the first reset tap gets a buffer of
its own before hold repair, and the kit's 320 ps slew limit is set on every
pin before slew repair.

==========================  ===============  ===============  ===============
figure                      TC2              TC3              TC4
==========================  ===============  ===============  ===============
tile views                  ECO (E2)         tree stage       ECO (S5)
registers' mean (slow)      691.1 ps         721.2 ps         691.1 ps
setup after the tree        -145.1 ps        -141.5 ps        -145.1 ps
hold after the tree         -109.5 ps        -150.1 ps        -22.1 ps
pins over 320 ps, tree      not measured     10 (kit limits)  2 (every pin)
global-route overflow       119              88               117
setup at global route       -258.7 ps        -248.7 ps        -237.7 ps
setup TNS at global route   -53.1 ns         -21.2 ns         -50.3 ns
hold at global route        -92.5 ps         -139.5 ps        -41.2 ps
==========================  ===============  ===============  ===============

TC4's tree and global route took 525 s and 343 s. Its detailed routing
started from the same floorplan and was stopped once TC3 had shown the tail.

TC5: a wider channel at the west intake stack
---------------------------------------------

TC5 is TC4 with two floorplan changes aimed at the cause above. Both
intake stacks move 5 um east, so the channel between the west stack and the
die's edge is 12 um instead of 7 um (the channel between the stacks keeps its
7 um, and the east stack still ends 6.9 um inside the control column). The box pins may
use the west edge from 45 um below the spine up to the clock pin, where they
had only the spine's lower half. The pin placer still keeps them near their
registers, between about 87 and 155 um. Global routing then ends with no
overflow on any layer, and timing improves at every stage:

.. code-block:: text

   M4              970956        234280           24.13%             0 /  0 /  0
   M6             1192750        389671           32.67%             0 /  0 /  0
   Total          6599024       1667961           25.28%             0 /  0 /  0

==========================  ===============  ===============
figure                      TC4              TC5
==========================  ===============  ===============
setup, placed               +0.0 ps          +0.4 ps
hold, placed                -43.3 ps         -44.2 ps
registers' mean (slow)      691.1 ps         676.9 ps
setup after the tree        -145.1 ps        -96.7 ps
setup TNS after the tree    -16.6 ns         -6.4 ns
hold after the tree         -22.1 ps         -19.2 ps
global-route overflow       117              0
setup at global route       -237.7 ps        -109.1 ps
setup TNS at global route   -50.3 ns         -8.6 ns
hold at global route        -41.2 ps         -42.9 ps
==========================  ===============  ===============

The box record paths into the intake no longer lead, and no later run has had
them among its worst paths (commit 15d3958 widened the channel). At global
route the worst setup paths are inside dispatch (``hold_rows`` into
``stage_corner`` of edges 0 and 5, down to -109.1 ps), ``upd_valid`` into the
MBIST control gate's enable (-104.4 ps), dispatch's ``order_mask`` into the
payload gate (-100.7 ps) and ``box_valid`` into the box input's ``used_q``
(-99.0 ps). Hold repair at the tree needed 1,611 buffers for 5,713 endpoints,
and two nets were left over the slew limit (up to 470 ps on ``wire18306/A``).
The floorplan and pin checks (``make top-check-floorplan`` and its bad case)
pass on TC5's placement. TC5 has not been routed in detail.

Stage times
-----------

===========  =========  =========  =========
stage        TC3        TC4        TC5
===========  =========  =========  =========
synthesis    105 s      63 s       70 s
floorplan    95 s       70 s       72 s
placement    705 s      536 s      452 s
tree         459 s      525 s      606 s
global rt.   285 s      343 s      257 s
===========  =========  =========  =========

Open points
-----------

- The gated branches of TC3's tree differ by about -48 to +58 ps at the slow
  corner and -28 to +32 ps at the fast one, and global routing moves some of
  them further (the box gate's branch to +72 ps at the slow corner). Hold
  repair then puts delay cells on the box inputs and the intake write data
  that their setup cannot spare. Since TN4 (commit 14f8cbf) the tree hook
  balances leaf gates against the registers' mean, but in TN5 the box
  register's branch still sits 119 ps before the input's reference, and the
  worst box data path carries three hold delay cells (top_route_05).

Tile runs R7 to R10: the outline at 58% and a hold margin at the spine inputs
=============================================================================

R6 routed at 55.6% of the core less the keep-out in a 93.96 um square, and
the outline goal of 8,500 um2 came with the freeze. We also wanted hold
margin at the tile's spine inputs, because flat timing on TE7 read the
broadcast payload into ``g_tile[7]``'s box queue 7.7 ps short while the
tile's timing view read those pins 14.6 ps better than the flat netlist. All
four runs are ``make tile-final`` (R10 ``make tile-eco``) on 8 threads from
synthesis.

R7: 91.80 um and 20 ps of input hold margin
-------------------------------------------

R7 kept the frozen RTL and shrank the outline to 91.80 um (336 rows), sized
from R6's 4,649 um2 of routed cells. The spine inputs got
``set_input_delay -min -20``. Hold repair, which may only use plain buffers
in the tile, left 3,463 BUFx2 in the tree's database against R6's 2,805,
nearly all of them between the broadcast pins and the input
registers at the east half of the pin edge. Global routing gave up:

.. code-block:: text

   M3   283384  119594  42.20%   0 /  9 /  586
   M5   209124   19324   9.24%   0 / 13 / 1244
   Total 1031112 292336 28.35%  12 / 23 / 2352
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing gcell lay within 12 um of the pin edge, between x = 50 and
90 um, where the 450 broadcast pins sit about 0.1 um apart.

R8: delay cells for hold
------------------------

The tree hook now lets hold repair use the kit's delay cells (HB1xp67 to
HB4xp67, which the flow bars along with every other xp cell), and the margin
is 15 ps, just over the view's 14.6 ps error. The same repair then took 1,161
HB4xp67 and one BUFx2. Global routing had no overflow and 15% less wire
(193,556 um against 229,383), and detailed routing ended clean after 16
minutes. Its final report read -5.3 ps of setup on one walker path at the
flow's extraction, which the ECO stage repairs.

R9: the new RTL at 91.80 um
---------------------------

R9 is R8 on the RTL after freeze (``bc_box`` 400 bits). It routed clean in 17
minutes and came to 4,541 um2 of cells, 56.5% of the core less the
keep-out. That is within the check's 2 points but short of the 58% the
outline is for, so the outline was sized again from this figure: 7,829 um2
free at 58% is 89.58 um square, rounded up to 332 rows (89.64 um), a
90.72 um die. R9's ECO stage was stopped a few minutes in for R10.

======================  =========  =========  =========  =========
figure                  R6         R7         R8         R9
======================  =========  =========  =========  =========
outline (um)            93.96      91.80      91.80      91.80
input hold margin (ps)  0          20         15         15
hold cells              2,805      3,463      1,162      1,167
                        BUFx2      BUFx2      HB4 + 1    HB4 + 1
tree: setup WNS (ps)    +14.5      +34.8      +9.2       +9.5
tree: hold WNS (ps)     +6.1       +5.9       +6.0       +6.1
global route overflow   0          2,352      0          0
global route setup      +10.8      failed     +13.1      +15.3
detailed route DRC      0          not run    0          0
routed cell area (um2)  4,649      not run    not kept   4,541
utilization             55.6%      not run    not kept   56.5%
======================  =========  =========  =========  =========

Hold cells are those in the tree stage's database. R8's routed area was not
measured. The tree and global-route setup figures are the flow's, at the
slow corner with estimated and global-route parasitics.

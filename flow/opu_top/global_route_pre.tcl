# opu_top before global route: track adjustments by layer
# The platform keeps a quarter of every layer's tracks back from global
# routing. At the top, that left gcells over capacity by one or two tracks on
# the horizontal layers (M6 187, M4 71, M2 53) along the tiles' spine edges,
# where the tiles' abstracts block M1 to M6 and the broadcast and read buses
# turn into the tile pins, while M7 carried 12% (run record: Top clock tree).
# With 0.20, 0.15 and 0.15 kept back on M2, M4 and M6, TC2's tree database
# still left 534 gcells over after five extra passes, nearly all in the
# control column beside the box input pins, where 370 inputs enter on M4 and
# M6 within about 50 um of the west edge (run record: Top clock tree, second
# design). The horizontal layers therefore keep back less, M7 too; M3 and M5
# stay near the platform's value. The settings are made here rather than in
# the floorplan, because the placer reads them too.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10

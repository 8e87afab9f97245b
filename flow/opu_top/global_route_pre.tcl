# opu_top before global route: track adjustments by layer
# The platform keeps a quarter of every layer's tracks back from global
# routing. At the top, that left gcells over capacity by one or two tracks on
# the horizontal layers (M6 187, M4 71, M2 53) along the tiles' spine edges,
# where the tiles' abstracts block M1 to M6 and the broadcast and read buses
# turn into the tile pins, while M7 carried 12% (run record: Top clock tree).
# The horizontal layers keep back less here, M7 too; M3 and M5 stay at the
# platform's value. On the tree database of run TC1 this routed with no
# overflow. The settings are made here rather than in the floorplan, because
# the placer reads them too.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

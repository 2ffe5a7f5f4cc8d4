# routing layers of the top, shared by its global and detailed routing stages
# the top routes to M7, and over the lanes it may use M7 alone, which the lanes' abstracts enforce
set_routing_layers -signal M2-M7 -clock M4-M7
# the buses that cross the strip run straight on M4 and M6, whose long wires need less reserve than the
# local layers. With 0.25 on every layer, 52 gcells along the edges of the rank column stayed one track
# over after five rerouting passes. On the grid with M8 straps over the whole core, 0.15 left 121 gcells over,
# on M2, M4 and M6 at the edges of the rank column and inside it, after three passes, and 0.10 left 26.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10


# pfc_channel global routing capacity
# The platform derates M2 to M5 by a quarter. With that, three edges under slot bank 2 stayed
# over capacity after sixty rounds, where the return path's write data and bank 3's read data
# cross the grid's strap column. A fifth leaves room there.
set_global_routing_layer_adjustment M2-M5 0.2
# With chain 0's head on a rising-edge flop, two M4 edges beside the strap columns at x = 114.6
# and 119.7 um stayed one track over after a hundred rounds, and the router asked for 14% on M4.
set_global_routing_layer_adjustment M4 0.15

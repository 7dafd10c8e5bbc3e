# above M3 the layers carry no cell pin access, and the macro pins on M4 lie in the channels, which
# hold no cells, so the router holds back less of them than of M2 and M3
set_global_routing_layer_adjustment M4-M7 0.15

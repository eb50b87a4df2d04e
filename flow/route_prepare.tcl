# Clock trunk levels on M5 and M6 only, as the clock tree's estimate assumed

set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)

# laypnr: hold the clock trunk's nets to the trunk's layers, which
# set_routing_layers -clock leaves to the router's choice
set_net_routing -layers $trunk_layers [get_nets {core_clk clock_trunk_*}]

# Global route settings

source $::env(FLOW_DIR)/padding.tcl

# Hold back more of the lower layers, where the cells' pins crowd them.
# Larger cuts (0.45 and 0.35 on met1 and met2) overflowed the SRAM channel.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.05

# Repair in every mode after global routing
source $::env(FLOW_DIR)/modes.tcl

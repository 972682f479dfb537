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

# Repair in every mode after global routing, to the setup margin behind
# the tree where the product sets one. The stock step's repair reads
# SETUP_SLACK_MARGIN, which the floorplan's repair also takes.
source $::env(FLOW_DIR)/modes.tcl
if {[info exists ::env(TREE_SETUP_SLACK_MARGIN)] && $::env(TREE_SETUP_SLACK_MARGIN) ne ""} {
  set ::env(SETUP_SLACK_MARGIN) $::env(TREE_SETUP_SLACK_MARGIN)
}

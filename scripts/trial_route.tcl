# Trial global route of a placed layout, to judge a floorplan

# Run in OpenROAD's GUI on a virtual display (make trial-route), with
# TRIAL_DEF, TRIAL_LEFS (technology LEF first) and TRIAL_OUT set; the
# congestion map is filled only with the GUI up. Routes
# with the flow's layers and adjustments (flow/global_route.tcl), allows
# overflow so that it is reported, and writes the congestion report and the
# routing congestion map as CSV; scripts/trial_congestion.py reads it by
# region and draws it.
foreach lef $::env(TRIAL_LEFS) {
  read_lef $lef
}
read_def $::env(TRIAL_DEF)
set out $::env(TRIAL_OUT)

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.05
global_route -allow_congestion -congestion_report_file $out/overflow.rpt -verbose

gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $out/congestion.csv

puts "trial_route: wrote $out/congestion.csv"
exit

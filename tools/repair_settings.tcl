# Repair settings of the router

# Price power against area in sizing and buffering, where the product
# sets a weight; the design keeps the setting for the later stages
if {[info exists ::env(REPAIR_POWER_WEIGHT)] && $::env(REPAIR_POWER_WEIGHT) ne ""} {
  set_opt_config -area_per_power $::env(REPAIR_POWER_WEIGHT)
  puts "repair_settings: power weighed at $::env(REPAIR_POWER_WEIGHT) % of area for 1 % of power"
}

# Register clock-pin power

# Sign-off's power inputs: its libraries, layout, typical parasitics,
# port drivers and loads, and the simulated activity of every pin
foreach library $::env(POWER_LIBS) { read_liberty $library }
read_db $::env(POWER_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
puts "power-groups: inputs read"

proc plain_name {object} { string map {\\ {}} [get_full_name $object] }

# Write every instance's power as sign-off does
set scene [sta::cmd_scene]
set table [open $::env(POWER_OUT)/full.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set clocked {}
foreach instance [sta::network_leaf_instances] {
  set cell [get_property $instance ref_name]
  puts $table [join [list [plain_name $instance] $cell {*}[sta::instance_power $instance $scene]] \t]
  if {[regexp {__(s?e?df|dl[xr])|^sky130_sram_} $cell]} { lappend clocked $instance }
}
close $table
puts "power-groups: full power of every instance written, [llength $clocked] registers and SRAMs"

# Stop every pin of the registers and SRAMs but the clock. The duty of
# the simulated activity is kept, so the clock pin's state-dependent
# energy is weighed as before.
set clock_pins {CLK CLK_N GATE GATE_N clk0 clk1}
set stops {}
set stopped 0
foreach instance $clocked {
  set clocks 0
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[lsearch -exact $clock_pins [get_property $pin lib_pin_name]] >= 0} {
      incr clocks
      continue
    }
    lappend stops $pin [lindex $::so::activity([string map {\\ {} / .} [get_full_name $pin]]) 1]
  }
  if {$clocks == 0} {
    puts "power-groups: ERROR [plain_name $instance] has no connected clock pin"
    exit 1
  }
}

# Set them only now: a property read between two sets would propagate
# the activity of the whole design again
foreach {pin duty} $stops {
  sta::set_power_pin_activity $pin 0 $duty
  incr stopped
}
puts "power-groups: $stopped data, control and output pins stopped"

# Write the internal power that the clock pins alone cause
set table [open $::env(POWER_OUT)/clock_pins.tsv w]
puts $table "instance\tcell\tclock_internal_w"
foreach instance $clocked {
  puts $table [join [list [plain_name $instance] [get_property $instance ref_name] \
    [lindex [sta::instance_power $instance $scene] 0]] \t]
}
close $table
puts "power-groups: clock-pin power written"

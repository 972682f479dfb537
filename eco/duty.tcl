# Duty-cycle ECO on the clock mux

set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set report_dir $::env(ECO_REPORTS)
set first_cell $::env(DUTY_FIRST_CELL)
set second_cell $::env(DUTY_SECOND_CELL)
set load_pin $::env(DUTY_LOAD_PIN)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $eco_input
source $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Find the mux input that the pair will drive, and its driver
lassign [split $load_pin /] load_name load_term
set load_inst [$block findInst $load_name]
if {$load_inst eq "NULL"} {
  error "eco: no instance $load_name"
}
set load_iterm [$load_inst findITerm $load_term]
set clock_net [$load_iterm getNet]
if {$clock_net eq "NULL"} {
  error "eco: $load_pin is not connected"
}
set driver [$clock_net getFirstOutput]
if {$driver eq "NULL"} {
  error "eco: no driver on [$clock_net getName]"
}
set driver_inst [$driver getInst]
puts "eco: [$clock_net getName] from [$driver_inst getName]/[[$driver getMTerm] getName] to $load_pin"

# Note each cell's master, place and status before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental

# Clear the filler cells between the driver and the load, where the pair
# goes. Where they leave less than twice the pair's width, the window grows
# by a row and 6 um on each side at a time: on release 1.7's layout the
# first window held six fillers, too few for the pair
lassign [$driver_inst getLocation] driver_x driver_y
lassign [$load_inst getLocation] load_x load_y
set pair_width 0
foreach name [list $first_cell $second_cell] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  incr pair_width [$master getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fillers {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
for {set grow 0} {$grow <= 8} {incr grow} {
  set margin [expr {round((6.0 + 6.0 * $grow) * $dbu)}]
  set window_x0 [expr {min($driver_x, $load_x) - $margin}]
  set window_x1 [expr {max($driver_x, $load_x) + $margin}]
  set window_y0 [expr {min($driver_y, $load_y) - $grow * $row_height}]
  set window_y1 [expr {max($driver_y, $load_y) + $grow * $row_height}]
  set chosen {}
  set free 0
  foreach inst $fillers {
    set box [$inst getBBox]
    if {[$box xMax] > $window_x0 && [$box xMin] < $window_x1 && [$box yMax] > $window_y0 && [$box yMin] < $window_y1} {
      lappend chosen $inst
      incr free [expr {[$box xMax] - [$box xMin]}]
    }
  }
  if {$free >= 2 * $pair_width} {
    break
  }
}
set cleared {}
foreach inst $chosen {
  lappend cleared [$inst getName]
  odb::dbInst_destroy $inst
}
puts "eco: [llength $cleared] filler cells cleared: [join $cleared { }]"

# Insert the inverter pair ahead of the load, in the load's fence
set first_master [$db findMaster $first_cell]
set second_master [$db findMaster $second_cell]
if {$first_master eq "NULL" || $second_master eq "NULL"} {
  error "eco: no master $first_cell or $second_cell"
}
set prefix [file rootname $load_name]
set first [odb::dbInst_create $block $first_master $prefix.u_duty_first]
set second [odb::dbInst_create $block $second_master $prefix.u_duty_second]
set middle_net [odb::dbNet_create $block $prefix.duty_middle]
set output_net [odb::dbNet_create $block $prefix.duty_output]
# The mux cells are kept from the repairs: lift that for the edit alone
set load_kept [$load_inst isDoNotTouch]
set net_kept [$clock_net isDoNotTouch]
$load_inst setDoNotTouch 0
$clock_net setDoNotTouch 0
$load_iterm disconnect
[$first findITerm A] connect $clock_net
[$first findITerm Y] connect $middle_net
[$second findITerm A] connect $middle_net
[$second findITerm Y] connect $output_net
$load_iterm connect $output_net
foreach object [list $load_inst $first $second] {
  $object setDoNotTouch $load_kept
}
foreach object [list $clock_net $middle_net $output_net] {
  $object setDoNotTouch $net_kept
}
set group [$load_inst getGroup]
foreach inst [list $first $second] {
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  $inst setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
  $inst setPlacementStatus PLACED
}
puts "eco: $first_cell [$first getName] and $second_cell [$second getName] ahead of $load_pin"

# Resize the cells that DUTY_RESIZE names, each as INSTANCE=MASTER
foreach change $::env(DUTY_RESIZE) {
  lassign [split $change =] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot resize $name to $master_name"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [[$inst getMaster] getName]
  $inst swapMaster $master
  $inst setDoNotTouch $kept
  puts "eco: $name from $old to $master_name"
}

# Legalise the new cells alone: every other cell is locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  set resized [expr {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]}]
  if {$inst ne $first && $inst ne $second && !$resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [list $first $second] {
  lassign [$inst getLocation] x y
  puts [format "eco: %s at (%.2f, %.2f) %s" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [$inst getOrient]]
}
global_connect

# Strip the wires of every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL" && $name ni $cleared} {
    error "eco: $name was removed"
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route: [join [dict keys $touched] { }]"
global_route -end_incremental

# Route the changed nets, then refill the cleared rows and the metal fill
detailed_route -output_drc $report_dir/duty_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $report_dir/duty_antennas.rpt
filler_placement -prefix ECO_FILLER_ sky130_fd_sc_hd__fill_*
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
density_fill -rules $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/fill.json
global_connect
check_placement -verbose

# Count what changed against the start
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![string match ECO_FILLER_* $name]} {
      incr added
    }
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
    puts "eco: moved $name"
  }
}
puts "eco: $added cells added, $resized resized, $moved moved, [llength $cleared] filler cells replaced"

write_db $eco_output
puts "eco: wrote $eco_output"

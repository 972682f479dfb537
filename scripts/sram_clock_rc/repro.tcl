# Cell in front of SRAM clock pins: estimate, then routed and extracted

set out_dir $::env(RC_STUDY_OUT)
set pins $::env(RC_STUDY_PINS)
set master_name $::env(RC_STUDY_CELL)
set place_mode $::env(RC_STUDY_PLACE)

foreach lib $::env(RC_STUDY_LIBS) {
  read_liberty $lib
}
read_db $::env(RC_STUDY_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set ::clock_tree_built 1
set ::env(CONSTRAINTS_DIR) [pwd]/constraints
read_sdc [pwd]/constraints/func_hi.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}
proc slew {name} {
  return [get_property [get_pins $name] slew_max]
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc report {tag} {
  foreach pin $::pins {
    set line [format "sram-clock-rc: %-10s %-36s arrival %.4f slew %.4f" $tag $pin [arrival $pin] [slew $pin]]
    if {[info exists ::cells($pin)]} {
      set cell $::cells($pin)
      lassign [$cell getLocation] x y
      set driver [[[$cell findITerm A] getNet] getFirstOutput]
      append line [format " | driver %.4f/%.4f cell A %.4f/%.4f X %.4f/%.4f at (%.1f, %.1f)" \
        [arrival [$driver getName /]] [slew [$driver getName /]] \
        [arrival [$cell getName]/A] [slew [$cell getName]/A] [arrival [$cell getName]/X] [slew [$cell getName]/X] [um $x] [um $y]]
    }
    puts $line
  }
  foreach pin $::env(RC_STUDY_REFERENCE) {
    puts [format "sram-clock-rc: %-10s %-36s arrival %.4f slew %.4f (reference)" $tag $pin [arrival $pin] [slew $pin]]
  }
}

# Measure on sign-off's extraction, then on the estimate
read_spef $::env(RC_STUDY_SPEF)
report signoff
estimate_parasitics -placement
report estimate

# Add the cells the way the closure stage does
remove_fillers
global_route -start_incremental
set master [$db findMaster $master_name]
set touched {}
set count 0
foreach pin $pins {
  set iterm [$block findITerm $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  set name study_cell_$count
  incr count
  set cell [odb::dbInst_create $block $master $name]
  set cell_net [odb::dbNet_create $block ${name}_net]
  $cell_net setSigType CLOCK
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $cell_net
  $iterm connect $cell_net
  lassign [$iterm getAvgXY] ok px py
  set macro [$iterm getInst]
  if {![[$macro getMaster] isBlock]} {
    set place_mode origin
  }
  set bbox [$macro getBBox]
  switch $place_mode {
    origin {
      # The closure stage's own choice: the sink instance's origin
      $cell setLocation {*}[$macro getLocation]
    }
    driver {
      $cell setLocation {*}[[$driver getInst] getLocation]
    }
    pin {
      # Stand the cell just outside the macro edge that holds the pin
      set gap [expr {int(5 * $dbu)}]
      set width [$master getWidth]
      set height [$master getHeight]
      if {$px <= [$bbox xMin] + $dbu} {
        $cell setLocation [expr {[$bbox xMin] - $gap - $width}] [expr {$py - $height / 2}]
      } elseif {$py >= [$bbox yMax] - $dbu} {
        $cell setLocation [expr {$px - $width / 2}] [expr {[$bbox yMax] + $gap}]
      } else {
        $cell setLocation [expr {$px - $width / 2}] [expr {[$bbox yMin] - $gap - $height}]
      }
    }
  }
  $cell setPlacementStatus PLACED
  set ::cells($pin) $cell
  lappend touched $net $cell_net
  lassign [$cell getLocation] x y
  puts [format "sram-clock-rc: %s in front of %s (pin at %.1f, %.1f), first at (%.1f, %.1f), %.1f um from the pin" \
    $name $pin [um $px] [um $py] [um $x] [um $y] [expr {abs([um $px] - [um $x]) + abs([um $py] - [um $y])}]]
}
estimate_parasitics -placement
report est_added

# Legalize with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {![string match study_cell_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach pin $pins {
  lassign [[$block findITerm $pin] getAvgXY] ok px py
  lassign [$::cells($pin) getLocation] x y
  puts [format "sram-clock-rc: %s legal at (%.1f, %.1f), %.1f um from the pin" [$::cells($pin) getName] [um $x] [um $y] \
    [expr {abs([um $px] - [um $x]) + abs([um $py] - [um $y])}]]
}
estimate_parasitics -placement -spef_file $out_dir/est_legal.spef
report est_legal

# Route the touched nets
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing -spef_file $out_dir/est_grt.spef
report est_grt
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
density_fill -rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json

# Extract as sign-off does
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $out_dir/routed.spef
read_spef $out_dir/routed.spef
report routed

# Wire of each touched net
foreach net $touched {
  set wire [$net getWire]
  set length 0
  if {$wire ne "NULL"} {
    set length [um [$wire getLength]]
  }
  puts [format "sram-clock-rc: net %-44s routed %.1f um" [$net getName] $length]
}
write_def $out_dir/routed.def

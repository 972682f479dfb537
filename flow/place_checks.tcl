# Checks of the placed design

# PLACE_CHECK names the check: layout for the macros, supplies and
# placement, or a mode whose constraints are read and judged.
set check $::env(PLACE_CHECK)
set failures {}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

if {$check eq "layout"} {

  # Collect the macros
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    lappend failures "no macro found in the design"
  }

  # Hold each macro inside the core, on the grid and fixed
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name at ([microns [$box xMin]], [microns [$box yMin]]) lies outside the core"
    }
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$edge % $grid} {
        lappend failures "macro $name has an edge at [microns $edge] um, off the [microns $grid] um grid"
        break
      }
    }
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
      lappend failures "macro $name is $status, not fixed"
    }
  }

  # Find overlapping macros
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [lindex $macros $i]
    set a [$first getBBox]
    foreach second [lrange $macros [expr {$i + 1}] end] {
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  puts "place-checks: [llength $macros] macros checked"

  # Hold every supply pin to a net of its own kind. Some cells leave the
  # well pins VPB and VNB as signals in their LEF, so these go by name.
  set power_pins {VPWR VPB vccd1}
  set ground_pins {VGND VNB vssd1}
  set supply_count 0
  set supply_failures 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      set type [$mterm getSigType]
      if {$pin in $power_pins || ($type eq "POWER" && $pin ni $ground_pins)} {
        set wanted POWER
      } elseif {$pin in $ground_pins || $type eq "GROUND"} {
        set wanted GROUND
      } else {
        continue
      }
      incr supply_count
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set fault "is unconnected"
      } elseif {[$net getSigType] ne $wanted} {
        set fault "is on [$net getName], a [$net getSigType] net"
      } else {
        continue
      }
      if {[incr supply_failures] <= 20} {
        lappend failures "supply pin [$inst getName]/$pin $fault"
      }
    }
  }
  if {$supply_failures > 20} {
    lappend failures "[expr {$supply_failures - 20}] more supply pins fail"
  }
  if {!$supply_count} {
    lappend failures "no supply pin found"
  }
  puts "place-checks: $supply_count supply pins checked"

  # Check that each supply net's shapes reach every pin
  set supply_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_nets
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend failures "supply net [$net getName] is not connected: $message"
    }
  }
  if {!$supply_nets} {
    lappend failures "no supply net found"
  }

  # Check the placement of the cells
  if {[catch {check_placement -verbose} message]} {
    lappend failures "the placement is not legal: $message"
  }

} elseif {$check eq "port_gates"} {

  # Hold each SRAM port gate of a product that has them to its pin: a
  # clock gate, fixed, driving one SRAM clock pin alone, within
  # PORT_GATE_REACH of it (flow/port_gates.tcl)
  set reach $::env(PORT_GATE_REACH)
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_averager\.u_sram_[iq][0-3]\.u_(read|write)_gate\.u_cell$} [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    incr found
    set name [$inst getName]
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      lappend failures "port gate $name is a [[$inst getMaster] getName], not a clock gate"
      continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "port gate $name is not fixed ([$inst getPlacementStatus])"
    }
    set net [[$inst findITerm GCLK] getNet]
    set loads {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      lappend failures "port gate $name does not drive one SRAM clock pin alone"
      continue
    }
    set pin [lindex $loads 0]
    lassign [lrange [$pin getAvgXY] end-1 end] pin_x pin_y
    lassign [lrange [[$inst findITerm GCLK] getAvgXY] end-1 end] gate_x gate_y
    set distance [expr {hypot($gate_x - $pin_x, $gate_y - $pin_y) / $dbu}]
    if {$distance > $reach} {
      lappend failures [format "port gate %s stands %.1f um from %s, over %.1f um" $name $distance [$pin getName /] $reach]
    } else {
      puts [format "place-checks: port gate %s %.1f um from %s" $name $distance [$pin getName /]]
    }
  }
  if {$found != 16} {
    lappend failures "found $found of the 16 SRAM port gates"
  }

} else {

  # Read the mode's constraints and keep what they warn of, because an
  # object that matches nothing is only a warning to the timer
  set ::clock_tree_built 0
  if {[catch {with_output_to_variable messages {read_sdc $::env(CONSTRAINTS_DIR)/$check.sdc}} message]} {
    lappend failures "the constraints of $check can't be read: $message"
    set messages ""
  }
  foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line]} {
      lappend failures "constraints of $check: [string trim $line]"
    }
  }

  # Find endpoints without a constraint. The timer also lists those
  # that only a max delay from an unclocked input times, so an endpoint
  # fails only where it has no setup slack.
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  }
  set kind ""
  set listed 0
  set expected 0
  set endpoints 0
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count kind]} {
      incr expected $count
      if {![string match "unconstrained endpoint*" $kind]} {
        lappend failures "$check: $count $kind"
      }
      continue
    }
    if {$kind eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
      lappend failures "$check: unparsed line of the setup check: $line"
      continue
    }
    incr listed
    if {![string match "unconstrained endpoint*" $kind]} {
      lappend failures "$check:   $name"
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend failures "$check: endpoint $name is not found"
    } elseif {[get_property $pin slack_max] eq "INF"} {
      lappend failures "$check: endpoint $name is unconstrained"
      incr endpoints
    }
  }
  if {$listed != $expected} {
    lappend failures "$check: the setup check counts $expected and lists $listed"
  }
  puts "place-checks: $check has $endpoints unconstrained endpoints"
}

# Fail on any fault found
if {[llength $failures]} {
  foreach line $failures {
    puts "place-checks: error: $line"
  }
  error "place-checks: $check failed with [llength $failures] faults"
}
puts "place-checks: $check passed"

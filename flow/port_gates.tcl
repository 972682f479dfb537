# SRAM port gates at their pins
#
# The floorplan's last step for a product with port gates (release 1.6):
# after the supply pins, each of the 16 SRAM port clock gates of the
# patched RTL is placed by query at the macro pin that it drives, on a
# legal site, and fixed, before global placement. A gate goes just
# outside the macro edge nearest its pin, PORT_GATE_DISTANCE from it:
# clk0's beside the left edge of the macro in its own orientation, at the
# pin's height, and clk1's beyond its top edge above the pin. A gate left
# to the placer, or put at the macro's origin, lands up to 1,077 um from
# its pin, where its wire extracts 0.11 to 0.18 ns slower than the tree's
# estimate (runs/pd-eco-gate.rst). Each gate takes PORT_GATE_CELL, and the
# step fails unless every gate stands within PORT_GATE_REACH of its pin.
source $::env(FLOW_DIR)/supply_pins.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gate_master [[ord::get_db] findMaster $::env(PORT_GATE_CELL)]
if {$gate_master eq "NULL"} {
  utl::error FLW 80 "port gates: no cell $::env(PORT_GATE_CELL)"
}
set gap [expr {round($::env(PORT_GATE_DISTANCE) * $dbu)}]
set reach [expr {$::env(PORT_GATE_REACH) * $dbu}]

# The macro pin that a gate drives: the only load of its GCLK net
proc port_gate_pin {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 81 "port gates: [$gate getName] drives nothing"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    utl::error FLW 82 "port gates: [$gate getName] does not drive one SRAM clock pin alone"
  }
  return [lindex $loads 0]
}

# Does a box overlap a placed cell or a hard placement blockage?
proc site_taken {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  foreach blockage [$block getBlockages] {
    # Soft and partial blockages keep the placer's cells out, not a
    # fixed cell: the gates of clk1 stand in the soft row gaps
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      continue
    }
    set box [$blockage getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# The legal site nearest a point, on a row that covers it, free of other
# cells: rows by distance, then sites outward from the point
proc legal_site {master x y} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set start [expr {$origin + round(double($x - $width / 2 - $origin) / $site_width) * $site_width}]
    for {set step 0} {$step < 200} {incr step} {
      foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        if {![site_taken $candidate [$box yMin] [expr {$candidate + $width}] [$box yMax]]} {
          return [list $candidate [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  utl::error FLW 83 "port gates: no free site near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_averager\.u_sram_[iq][0-3]\.u_(read|write)_gate\.u_cell$} [string map {\\ {}} [$inst getName]]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 16} {
  utl::error FLW 84 "port gates: found [llength $gates] of the 16 SRAM port gates"
}

set farthest 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  $gate swapMaster $gate_master
  set pin [port_gate_pin $gate]
  set macro [$pin getInst]
  lassign [lrange [$pin getAvgXY] end-1 end] pin_x pin_y
  set box [$macro getBBox]

  # The macro edge nearest the pin, and the point outside it
  set edges [list \
    [expr {abs($pin_x - [$box xMin])}] [list [expr {[$box xMin] - $gap}] $pin_y] \
    [expr {abs([$box xMax] - $pin_x)}] [list [expr {[$box xMax] + $gap}] $pin_y] \
    [expr {abs($pin_y - [$box yMin])}] [list $pin_x [expr {[$box yMin] - $gap}]] \
    [expr {abs([$box yMax] - $pin_y)}] [list $pin_x [expr {[$box yMax] + $gap}]]]
  set nearest 1e12
  foreach {distance point} $edges {
    if {$distance < $nearest} {
      set nearest $distance
      lassign $point gate_x gate_y
    }
  }
  lassign [legal_site $gate_master $gate_x $gate_y] site_x site_y orient
  $gate setOrient $orient
  $gate setLocation $site_x $site_y
  $gate setPlacementStatus LOCKED

  # Distance from the gate's output pin to the SRAM pin
  lassign [lrange [[$gate findITerm GCLK] getAvgXY] end-1 end] out_x out_y
  set distance [expr {hypot($out_x - $pin_x, $out_y - $pin_y)}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $reach} {
    utl::error FLW 85 [format "port gates: %s at (%.2f, %.2f), aimed at (%.2f, %.2f), stands %.1f um from %s at (%.2f, %.2f), over %.1f um" \
      [$gate getName] [expr {double($out_x) / $dbu}] [expr {double($out_y) / $dbu}] [expr {double($gate_x) / $dbu}] \
      [expr {double($gate_y) / $dbu}] [expr {$distance / $dbu}] [$pin getName /] [expr {double($pin_x) / $dbu}] \
      [expr {double($pin_y) / $dbu}] [expr {$reach / $dbu}]]
  }
  puts [format "port_gates: %s at (%.2f, %.2f) %s, %.1f um from %s" [$gate getName] \
    [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}] $orient [expr {$distance / $dbu}] [$pin getName /]]
}
puts [format "port_gates: 16 gates fixed at their pins, the farthest %.1f um from its pin" [expr {$farthest / $dbu}]]

# Where READOUT_REGION is set (the gated compact derivative), keep the
# cells that READOUT_REGION_CELLS names (a pattern of instance names) in
# a region at the east edge, READOUT_REGION_WIDTH wide, or east of the Q
# column where no width is given. Release 1.4's derivative placed the
# readout port's registers east of the Q column unaided; on the patched
# RTL's netlist 11 of its 66 stayed in the channel beside the FIFO, at x
# 1,260 to 1,289 um. The placer keeps other cells out of a region, so a
# region over the whole east strip pushed the FIFO's storage west into
# the channel, where its clock gate copies made the tree's latest
# branches (3.465 ns on the first trial tree).
if {[info exists ::env(READOUT_REGION)] && $::env(READOUT_REGION) ne ""} {
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend columns [[$inst getBBox] xMax]
    }
  }
  set core [$block getCoreArea]
  set west_edge [tcl::mathfunc::max {*}$columns]
  if {[info exists ::env(READOUT_REGION_WIDTH)] && $::env(READOUT_REGION_WIDTH) ne ""} {
    set west_edge [expr {[$core xMax] - round($::env(READOUT_REGION_WIDTH) * $dbu)}]
  }
  set region [odb::dbRegion_create $block u_async_fifo_readout]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west_edge [$core yMin] [$core xMax] [$core yMax]
  set group [odb::dbGroup_create $region u_async_fifo_readout]
  set count 0
  set readout 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $::env(READOUT_REGION_CELLS) $name]} {
      $group addInst $inst
      incr count
      if {[regexp {^u_async_fifo\.rd_(data|last|valid)} $name] && [[$inst getMaster] isSequential]} {
        incr readout
      }
    }
  }
  if {$readout != 66} {
    utl::error FLW 86 "port gates: the region holds $readout readout port registers, where 66 are expected"
  }
  puts [format "port_gates: %d cells, the 66 readout port registers among them, kept east of x %.1f um" $count \
    [expr {double($west_edge) / $dbu}]]
}

# Outline from the synthesized netlist

# Outline frozen at RTL freeze, from the netlist at TAPS = 6
set frozen_core_width 2831.76
set frozen_core_height 2023.68

set target_utilization 0.46
set aspect 1.4
set core_margin 10.12

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Size the core at the target utilization and aspect
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set height [expr {sqrt($core_area / $aspect)}]
set width [expr {$height * $aspect}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]

if {[info exists ::env(FLOORPLAN_CORE_SIZE)] && $::env(FLOORPLAN_CORE_SIZE) ne ""} {
  # A derivative's own outline, derived in its specification from the
  # frozen netlist's areas and the SRAM field
  lassign $::env(FLOORPLAN_CORE_SIZE) width height
  set width [expr {round($width / $site_width) * $site_width}]
  set height [expr {round($height / $row_height) * $row_height}]
  puts "floorplan: core of the derivative $width x $height um"
} elseif {$frozen_core_width ne ""} {
  set width $frozen_core_width
  set height $frozen_core_height
  puts "floorplan: core frozen at $width x $height um"
}

set core_lx $core_margin
set core_ly [expr {round($core_margin / $row_height) * $row_height}]
set core_ux [expr {$core_lx + $width}]
set core_uy [expr {$core_ly + $height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_ly}]

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: %d cells, %.0f um2" $cell_count $cell_area]
puts [format "floorplan: %d macros, %.0f um2" $macro_count $macro_area]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2), aspect %.3f, utilization %.2f%%" \
  $width $height [expr {$width * $height / 1e6}] [expr {$width / $height}] $utilization]
puts [format "floorplan: die %.2f x %.2f um (%.3f mm2)" $die_ux $die_uy [expr {$die_ux * $die_uy / 1e6}]]
puts [format "floorplan: to freeze, set frozen_core_width %.2f and frozen_core_height %.2f" $width $height]

# Duty-cycle correction of the clock mux, where DUTY_PAIR names it as
# FIRST_CELL SECOND_CELL LOAD_PIN: an inverter pair ahead of the load pin,
# named and wired as the duty-cycle ECO of release 1.1 names and wires it
set duty_cells {}
if {[info exists ::env(DUTY_PAIR)] && [llength $::env(DUTY_PAIR)]} {
  if {[llength $::env(DUTY_PAIR)] != 3} {
    utl::error FLW 60 "DUTY_PAIR needs a first cell, a second cell and a load pin: $::env(DUTY_PAIR)"
  }
  lassign $::env(DUTY_PAIR) first_cell second_cell load_pin
  lassign [split $load_pin /] load_name load_term
  set load_inst [$block findInst $load_name]
  if {$load_inst eq "NULL" || [$load_inst findITerm $load_term] eq "NULL"} {
    utl::error FLW 61 "no load pin $load_pin for the duty-cycle pair"
  }
  set load_iterm [$load_inst findITerm $load_term]
  set clock_net [$load_iterm getNet]
  set first_master [[ord::get_db] findMaster $first_cell]
  set second_master [[ord::get_db] findMaster $second_cell]
  if {$clock_net eq "NULL" || $first_master eq "NULL" || $second_master eq "NULL"} {
    utl::error FLW 62 "cannot insert $first_cell and $second_cell ahead of $load_pin"
  }
  set prefix [file rootname $load_name]
  set first [odb::dbInst_create $block $first_master $prefix.u_duty_first]
  set second [odb::dbInst_create $block $second_master $prefix.u_duty_second]
  set middle_net [odb::dbNet_create $block $prefix.duty_middle]
  set output_net [odb::dbNet_create $block $prefix.duty_output]
  $load_iterm disconnect
  [$first findITerm A] connect $clock_net
  [$first findITerm Y] connect $middle_net
  [$second findITerm A] connect $middle_net
  [$second findITerm Y] connect $output_net
  $load_iterm connect $output_net
  set duty_cells [list $first $second]
  foreach inst $duty_cells {
    $inst setDoNotTouch 1
  }
  puts "floorplan: $first_cell [$first getName] and $second_cell [$second getName] ahead of $load_pin"
}

# Keep the clock mux cells and their joining nets as instantiated, so
# that repair leaves the matched stages alone
set kept $duty_cells
foreach inst [$block getInsts] {
  if {[string match u_clock_mux.* [$inst getName]] && [string match *__nand2_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
foreach inst $kept {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set inner 1
    foreach load [$net getITerms] {
      if {[$load getInst] ni $kept} {
        set inner 0
      }
    }
    if {$inner && ![llength [$net getBTerms]]} {
      $net setDoNotTouch 1
    }
  }
}
puts "floorplan: [llength $kept] clock mux cells kept as instantiated"

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_ux $die_uy]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]

# SRAM field

set sram_master $::env(SRAM_MASTER)
set reference_width $::env(SRAM_REFERENCE_WIDTH)
set reference_column_x $::env(SRAM_COLUMN_X)
set channel_width $::env(SRAM_CHANNEL)
set row_gap $::env(SRAM_ROW_GAP)
set halo $::env(SRAM_HALO)

# Keep each top edge just above a routing grid line, which routed clean
set grid_pitch 6.9
set grid_offset 0.8

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Find the SRAMs by master, in name order
set west {}
set east {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {[string match {*u_sram_i*} [$inst getName]]} {
    lappend west $inst
  } elseif {[string match {*u_sram_q*} [$inst getName]]} {
    lappend east $inst
  } else {
    utl::error FLW 10 "SRAM [$inst getName] belongs to neither column"
  }
}
if {[llength $west] != 4 || [llength $east] != 4} {
  utl::error FLW 11 "expected four SRAMs in each column, found [llength $west] west and [llength $east] east"
}

set master [[lindex $west 0] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set column_height [expr {4 * $sram_height + 3 * $row_gap}]
if {$column_height + 2 * $halo > $core_height} {
  utl::error FLW 12 "core of $core_height um is too low for the SRAM column of $column_height um"
}

# Scale the west column to the outline and snap both columns to the sites
set west_x [expr {$core_lx + $reference_column_x * $core_width / $reference_width}]
set west_x [expr {$core_lx + round(($west_x - $core_lx) / $site_width) * $site_width}]
set east_x [expr {$west_x + $sram_width + $channel_width}]
set east_x [expr {$core_lx + round(($east_x - $core_lx) / $site_width) * $site_width}]
if {$east_x + $sram_width + $halo > $core_lx + $core_width} {
  utl::error FLW 13 "east column ends past the core"
}

# Pick a row-aligned bottom edge near the target whose top edge meets the grid offset
proc sram_row_y {target core_ly row_height sram_height grid_pitch grid_offset} {
  set best ""
  set best_error 1e9
  set nearest [expr {round(($target - $core_ly) / $row_height)}]
  for {set row [expr {$nearest - 3}]} {$row <= $nearest + 3} {incr row} {
    set y [expr {$core_ly + $row * $row_height}]
    set error [expr {fmod($y + $sram_height - $grid_offset + 1000 * $grid_pitch, $grid_pitch)}]
    set error [expr {min($error, $grid_pitch - $error) + 0.02 * abs($y - $target)}]
    if {$error < $best_error} {
      set best $y
      set best_error $error
    }
  }
  return $best
}

# Stack the rows from the bottom, mirroring alternate rows so that each
# row gap holds the data pins of two SRAMs
set target [expr {$core_ly + ($core_height - $column_height) / 2.0}]
for {set row 0} {$row < 4} {incr row} {
  set y [sram_row_y $target $core_ly $row_height $sram_height $grid_pitch $grid_offset]
  set orientation [expr {$row % 2 == 0 ? "R0" : "MX"}]
  foreach inst [list [lindex $west $row] [lindex $east $row]] x [list $west_x $east_x] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts [format "macros: %s at (%.2f, %.2f) %s, top edge %.2f" [$inst getName] $x $y $orientation [expr {$y + $sram_height}]]
  }
  lappend row_bottoms $y
  set target [expr {$y + $sram_height + $row_gap}]
}

# Keep cells a halo away from each SRAM
cut_rows -halo_width_x $halo -halo_width_y $halo

# Soft-block the gaps between rows, where the data pins route
foreach x [list $west_x $east_x] {
  for {set row 0} {$row < 3} {incr row} {
    set gap_ly [expr {[lindex $row_bottoms $row] + $sram_height + $halo}]
    set gap_uy [expr {[lindex $row_bottoms [expr {$row + 1}]] - $halo}]
    set blockage [odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($gap_ly * $dbu)}] \
      [expr {round(($x + $sram_width) * $dbu)}] [expr {round($gap_uy * $dbu)}]]
    $blockage setSoft
  }
}

# Cap the cell density in the channel between the columns, along the
# SRAM rows. Every vertical wire between the rows passes there, and with
# the channel filled to a third by the FIFO, the readout and half the
# averager, global routing overflowed on met2 and met4 there. The cap
# binds global placement only (flow/detail_place.tcl removes it).
set channel_lx [expr {$west_x + $sram_width + $halo}]
set channel_ux [expr {$east_x - $halo}]
set field_ly [lindex $row_bottoms 0]
set field_uy [expr {[lindex $row_bottoms 3] + $sram_height}]
create_blockage -region [list $channel_lx $field_ly $channel_ux $field_uy] -max_density $::env(SRAM_CHANNEL_DENSITY)

# Where SRAM_MARGIN_DENSITY is set, cap the density in the margins south
# and north of the field as well. On the compact derivative's 75 um
# margins the placer's spill from the sample path took the horizontal
# tracks under the west column, where the wires from the sample path pass
# round the field, and global routing overflowed there.
if {[info exists ::env(SRAM_MARGIN_DENSITY)] && $::env(SRAM_MARGIN_DENSITY) ne ""} {
  set field_lx [expr {$west_x - $halo}]
  set field_ux [expr {$east_x + $sram_width + $halo}]
  create_blockage -region [list $field_lx $core_ly $field_ux [expr {$field_ly - $halo}]] \
    -max_density $::env(SRAM_MARGIN_DENSITY)
  create_blockage -region [list $field_lx [expr {$field_uy + $halo}] $field_ux [expr {$core_ly + $core_height}]] \
    -max_density $::env(SRAM_MARGIN_DENSITY)
  puts "macros: margins south and north of the field capped at $::env(SRAM_MARGIN_DENSITY)% density"
}

puts [format "macros: west column at x %.2f, east column at x %.2f, channel %.2f um" \
  $west_x $east_x [expr {$east_x - $west_x - $sram_width}]]

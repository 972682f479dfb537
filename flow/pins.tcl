# Pin placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

set side_pitch 3.4
set pass_pitch 1.67

# Collect ports by pattern, bus bits in index order
proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Place a row of pins along one edge from a start coordinate
proc place_row {names edge start pitch die_width die_height} {
  set layer [expr {$edge in {left right} ? "met3" : "met2"}]
  set position $start
  foreach name $names {
    switch $edge {
      left   { set location [list 0 $position] }
      right  { set location [list $die_width $position] }
      bottom { set location [list $position 0] }
      top    { set location [list $position $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Clocks together at mid-height of the west edge
set middle [expr {$die_height / 2.0}]
set clocks {clk_hi clk_lo scan_clk clk_sys}
set clock_start [expr {$middle - 1.5 * $side_pitch}]
place_row $clocks left $clock_start $side_pitch $die_width $die_height

# Samples split north and south of the clocks
set samples [ports_matching $block {smp_valid smp_data*}]
set south_count [expr {[llength $samples] / 2}]
set south [lrange $samples 0 [expr {$south_count - 1}]]
set north [lrange $samples $south_count end]
set south_start [expr {$clock_start - 2 * $side_pitch - $south_count * $side_pitch}]
place_row $south left $south_start $side_pitch $die_width $die_height
set north_start [expr {$clock_start + 5 * $side_pitch}]
set north_end [place_row $north left $north_start $side_pitch $die_width $die_height]

# Resets and rate handshake above the samples
set control [ports_matching $block {core_rst_n sys_rst_n rate_sel rate_ack core_ready}]
place_row $control left [expr {$north_end + 2 * $side_pitch}] $side_pitch $die_width $die_height

# Test and scan ports below the samples
set test [concat {test_mode scan_en} [ports_matching $block {scan_in* scan_out*}]]
set test_start [expr {$south_start - (2 + [llength $test]) * $side_pitch}]
place_row $test left $test_start $side_pitch $die_width $die_height

# Readout at mid-height of the east edge, at a pitch of its own where
# PIN_READOUT_PITCH sets one
set readout_pitch $side_pitch
if {[info exists ::env(PIN_READOUT_PITCH)] && $::env(PIN_READOUT_PITCH) ne ""} {
  set readout_pitch $::env(PIN_READOUT_PITCH)
}
set readout [ports_matching $block {rd_valid rd_last rd_ready rd_data*}]
set readout_start [expr {$middle - [llength $readout] * $readout_pitch / 2.0}]
place_row $readout right $readout_start $readout_pitch $die_width $die_height

# Pass-through bus under and above the central channel
set sram_width [expr {double([[[ord::get_db] findMaster $::env(SRAM_MASTER)] getWidth]) / $dbu}]
set column_x [expr {$core_lx + $::env(SRAM_COLUMN_X) * $core_width / $::env(SRAM_REFERENCE_WIDTH)}]
set channel_middle [expr {$column_x + $sram_width + $::env(SRAM_CHANNEL) / 2.0}]
set pass_in [ports_matching $block {pt_in*}]
set pass_start [expr {$channel_middle - ([llength $pass_in] - 1) * $pass_pitch / 2.0}]
place_row $pass_in bottom $pass_start $pass_pitch $die_width $die_height
place_row [ports_matching $block {pt_out*}] top $pass_start $pass_pitch $die_width $die_height

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 20 "ports without a pin: $unplaced"
}
puts [format "pins: %d ports placed, channel middle at x %.2f um" [llength [$block getBTerms]] $channel_middle]

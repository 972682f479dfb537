# SRAM port clock gating ECO

set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set report_dir $::env(ECO_REPORTS)
set gate_cell $::env(GATE_CELL)
set gate_delay $::env(GATE_DELAY)
set inverter_master_name $::env(GATE_INVERTER)
set inverter_delay $::env(GATE_INVERTER_DELAY)
set gate_distance $::env(GATE_DISTANCE)
set hold_cell_size $::env(GATE_HOLD_SIZE)
set feeds $::env(GATE_FEEDS)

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

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# The one cell whose name, without escapes, starts with a prefix
proc find_one {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: $prefix matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Time the released layout on sign-off's extraction in func_hi at ss
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func_hi.sdc
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Note each cell's master, place and status before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Range of the clk_core register clock arrivals on the rising edge, SRAM
# clock pins left out
set latest 0.0
set earliest 1e9
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock] || [lsearch -exact [get_full_name [get_property $pin clocks]] clk_core] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 5.0} {
    continue
  }
  set latest [expr {max($latest, $arrival)}]
  set earliest [expr {min($earliest, $arrival)}]
}
puts [format "eco: register clock arrivals at ss from %.3f to %.3f ns" $earliest $latest]

# Walk up a clock pin's branch and list its nets with their polarity. The
# outputs of the branch balance's delay cells are left out: such a cell
# drives one tap beside it, and on release 1.0's layout of the readout's
# queue three gates fed from one of them took its slew to 0.95 ns at ss
# and made its tap's registers late enough to miss hold.
proc branch_feeds {pin_name} {
  set block [ord::get_db_block]
  set feeds {}
  set pin [get_pins $pin_name]
  set inverted 0
  for {set depth 0} {$depth < 12} {incr depth} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match clk_core_delay_* [get_full_name $cell]]} {
      set edge [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
      lappend feeds [list [get_full_name $net] [get_property $driver $edge] $depth $inverted]
    }
    set master [get_property $cell ref_name]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      break
    }
    if {[regexp {__(clk)?inv_|__bufinv_} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
      break
    }
    set pin $inputs
  }
  return $feeds
}

# Choose each SRAM clock pin's feed: the point of its branch whose arrival
# plus the gate's delay, and an inverter's on an inverted point, lands
# inside the registers' range and nearest the pin's own arrival there, or
# else nearest the range. Where a pin's own leaf is as late as the
# registers, the gate behind it would end a gate stage later, past the
# latest register: a point further up, or the inverted net one stage up
# through an inverter, lands inside. GATE_FEEDS names a feed by hand as
# PIN=NET.
set ports {}
foreach bank {0 1 2 3} {
  foreach column {i q} {
    set sram u_averager.u_sram_$column$bank
    set macro [$block findInst $sram.u_macro]
    if {$macro eq "NULL"} {
      error "eco: no macro $sram.u_macro"
    }
    foreach {port clock_pin select_pin gate_name} {write clk0 csb0 u_write_gate read clk1 csb1 u_read_gate} {
      set pin_name $sram.u_macro/$clock_pin
      set arrival [get_property [get_pins $pin_name] arrival_max_rise]
      set aim [expr {min(max($arrival, $earliest), $latest)}]
      set best {}
      set best_outside 1e9
      set best_error 1e9
      foreach feed [branch_feeds $pin_name] {
        lassign $feed net_name feed_arrival depth inverted
        set estimate [expr {$feed_arrival + $gate_delay + $inverted * $inverter_delay}]
        set outside [expr {max($earliest - $estimate, $estimate - $latest, 0.0)}]
        set error [expr {abs($estimate - $aim)}]
        if {$outside < $best_outside || ($outside == $best_outside && $error < $best_error)} {
          set best $feed
          set best_outside $outside
          set best_error $error
        }
      }
      foreach choice $feeds {
        lassign [split $choice =] choice_pin choice_net
        if {$choice_pin eq $pin_name} {
          set best [list $choice_net [get_property [get_pins -of_objects [get_nets $choice_net] -filter "direction == output"] arrival_max_rise] by_hand 0]
        }
      }
      lassign $best feed_name feed_arrival depth inverted
      puts [format "eco: %s arrives at %.3f ns, fed from %s (%.3f ns, depth %s%s), estimate %.3f ns" \
        $pin_name $arrival $feed_name $feed_arrival $depth [expr {$inverted ? ", inverted" : ""}] \
        [expr {$feed_arrival + $gate_delay + $inverted * $inverter_delay}]]
      lappend ports [list $bank $column $port $clock_pin $select_pin $gate_name $feed_name $inverted]
    }
  }
}

# Note the release's nets, which the repair below must leave alone
set release_nets [dict create]
foreach net [$block getNets] {
  dict set release_nets [$net getName] 1
}

global_route -start_incremental

# Take out every filler cell, so that the new cells find room, and refill
# after routing
set cleared {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
    lappend cleared [$inst getName]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $cleared] filler cells taken out"

# Add a cell at a point
set added_cells {}
proc add_cell {master_name name x y} {
  global added_cells
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend added_cells $inst
  return $inst
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Centre of a cell
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Inputs of the write holds: the last cycle's stream write and its bank,
# the armed state and the core reset
set valid_flop [find_one {u_averager.w1_valid$}]
set index_high [pin_net [find_one {u_averager.w1_index[10]$}] Q]
set index_low [pin_net [find_one {u_averager.w1_index[9]$}] Q]
set valid [pin_net $valid_flop Q]
set reset_net [pin_net $valid_flop RESET_B]
set state_nets {}
foreach bit {0 1 2} {
  lappend state_nets [pin_net [find_one "u_averager.state\[$bit\]\$"] Q]
}
lassign [centre $valid_flop] logic_x logic_y

# Decode the armed state (2)
set armed_cell [add_cell sky130_fd_sc_hd__nor3b_2 u_averager.eco_armed $logic_x $logic_y]
set armed [odb::dbNet_create $block u_averager.armed]
connect $armed_cell A [lindex $state_nets 2]
connect $armed_cell B [lindex $state_nets 0]
connect $armed_cell C_N [lindex $state_nets 1]
connect $armed_cell Y $armed

# One hold a bank: a stream write to the bank in the last cycle, the
# armed state after the clear, or core reset
set holds {}
foreach bank {0 1 2 3} {
  set name "u_averager.eco_write_last\\\[$bank\\\]"
  set net [odb::dbNet_create $block "u_averager.write_last\\\[$bank\\\]"]
  switch $bank {
    0 {
      set cell [add_cell sky130_fd_sc_hd__nor3b_1 $name $logic_x $logic_y]
      connect $cell A $index_high
      connect $cell B $index_low
      connect $cell C_N $valid
      connect $cell Y $net
    }
    1 {
      set cell [add_cell sky130_fd_sc_hd__and3b_1 $name $logic_x $logic_y]
      connect $cell A_N $index_high
      connect $cell B $valid
      connect $cell C $index_low
      connect $cell X $net
    }
    2 {
      set cell [add_cell sky130_fd_sc_hd__and3b_1 $name $logic_x $logic_y]
      connect $cell A_N $index_low
      connect $cell B $valid
      connect $cell C $index_high
      connect $cell X $net
    }
    3 {
      set cell [add_cell sky130_fd_sc_hd__and3_1 $name $logic_x $logic_y]
      connect $cell A $valid
      connect $cell B $index_high
      connect $cell C $index_low
      connect $cell X $net
    }
  }
  set hold_name "u_averager.write_hold\\\[$bank\\\]"
  set hold_net [odb::dbNet_create $block $hold_name]
  set hold_cell [add_cell sky130_fd_sc_hd__or3b_$hold_cell_size "u_averager.eco_write_hold\\\[$bank\\\]" $logic_x $logic_y]
  connect $hold_cell A $net
  connect $hold_cell B $armed
  connect $hold_cell C_N $reset_net
  connect $hold_cell X $hold_net
  lappend holds $hold_net
}

# Gate each SRAM clock pin: the gate takes the pin's place on its branch,
# or a point further up, and sits just outside the macro at the pin
set gates {}
set old_nets {}
set local_pins {}
foreach entry $ports {
  lassign $entry bank column port clock_pin select_pin gate_name feed_name inverted
  set sram u_averager.u_sram_$column$bank
  set macro [$block findInst $sram.u_macro]
  set pending_flop [find_one "$sram.read_pending\$"]
  set clock_iterm [$macro findITerm $clock_pin]
  set old_net [$clock_iterm getNet]
  set feed_net [$block findNet $feed_name]
  set select_net [pin_net $macro $select_pin]

  # Place beside the pin, outside the macro and its halo
  lassign [lrange [$clock_iterm getAvgXY] end-1 end] pin_x pin_y
  set box [$macro getBBox]
  set gap [expr {round($gate_distance * $dbu)}]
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

  # The gate's enable: the access or the hold
  set enable_name $sram.${port}_clock_enable
  set enable_net [odb::dbNet_create $block $enable_name]
  if {$port eq "write"} {
    set enable_cell [add_cell sky130_fd_sc_hd__nand2b_1 $sram.eco_write_enable $gate_x $gate_y]
    connect $enable_cell A_N [lindex $holds $bank]
    connect $enable_cell B $select_net
  } else {
    lassign [centre $pending_flop] pending_x pending_y
    set hold_cell [add_cell sky130_fd_sc_hd__or2b_2 $sram.eco_read_hold $pending_x $pending_y]
    set hold_net [odb::dbNet_create $block $sram.read_hold]
    connect $hold_cell A [pin_net $pending_flop Q]
    connect $hold_cell B_N [pin_net $pending_flop RESET_B]
    connect $hold_cell X $hold_net
    set enable_cell [add_cell sky130_fd_sc_hd__nand2b_1 $sram.eco_read_enable $gate_x $gate_y]
    connect $enable_cell A_N $hold_net
    connect $enable_cell B $select_net
  }
  connect $enable_cell Y $enable_net

  set gate [add_cell $gate_cell $sram.$gate_name.u_cell $gate_x $gate_y]
  set gated_net [odb::dbNet_create $block $sram.${port}_clk]
  $gated_net setSigType CLOCK
  $clock_iterm disconnect
  if {$inverted} {
    set inverter [add_cell $inverter_master_name $sram.eco_${port}_clock_inverter $gate_x $gate_y]
    set inverted_net [odb::dbNet_create $block $sram.${port}_clock_feed]
    $inverted_net setSigType CLOCK
    connect $inverter A $feed_net
    connect $inverter Y $inverted_net
    set feed_net $inverted_net
  }
  connect $gate CLK $feed_net
  connect $gate GATE $enable_net
  lappend local_pins [list $gate SCE SCE $sram.eco_${port}_scan_buffer]
  connect $gate GCLK $gated_net
  $clock_iterm connect $gated_net
  lappend gates [list $gate $clock_iterm $old_net]
  lappend old_nets [$old_net getName]
}

# Take out the branch cells that drive nothing now
set removed {}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL"} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    puts "eco: removed [$inst getName] ([[$inst getMaster] getName]), which drove only [$net getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$next ne "NULL"} {
      lappend old_nets [$next getName]
    }
    set net $next
  }
}

# Legalise the new cells alone: every other cell is locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Take scan_en from the nearest scan register, through a buffer of the
# gate's own beside that register, so that no leaf of its tree gets a long
# branch or more than one new load. Every scan input is on scan_en. Taken
# straight from the leaf within 100 um, two gates pushed their leaf nets
# to 0.79 ns of slew at ss on release 1.7's layout.
set new_names [dict create]
foreach inst $added_cells {
  dict set new_names [$inst getName] 1
}
set sources [dict create SCE {}]
foreach flop [$block getInsts] {
  set iterm [$flop findITerm SCE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $new_names [$flop getName]]} {
    dict lappend sources SCE [concat [centre $flop] [list $iterm]]
  }
}
puts "eco: [llength [dict get $sources SCE]] scan inputs"
foreach entry $local_pins {
  lassign $entry inst pin flop_pin buffer_name
  lassign [centre $inst] x y
  set nearest NULL
  set best 1e18
  foreach source [dict get $sources $flop_pin] {
    lassign $source flop_x flop_y iterm
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $iterm
    }
  }
  if {$nearest eq "NULL"} {
    error "eco: no register with $flop_pin near [$inst getName]"
  }
  set net [$nearest getNet]

  lassign [centre [$nearest getInst]] flop_x flop_y
  set buffer [add_cell sky130_fd_sc_hd__buf_2 $buffer_name $flop_x $flop_y]
  connect $buffer A $net
  set net [odb::dbNet_create $block [string map {eco_ {}} $buffer_name]]
  connect $buffer X $net
  dict set new_names $buffer_name 1
  connect $inst $pin $net
  puts [format "eco: %s/%s on %s from %s, %.1f um away" [$inst getName] $pin [$net getName] \
    [[$nearest getInst] getName] [expr {$best / double($dbu)}]]
}

# Buffer the new long nets, the write holds to both columns and the
# pending copies, with every cell and net of the release kept
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $release_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
# The repair sees the new nets on placement estimates; routed, they came
# out at up to 0.772 ns of slew at ss against 0.75 ns, so it keeps a fifth
# of each limit in hand
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set buffered 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [lsearch $added_cells $inst] < 0} {
    lappend added_cells $inst
    incr buffered
  }
}
puts "eco: $buffered buffers from the repair of the new nets"
foreach object $kept {
  $object setDoNotTouch 0
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Report each gate's place and its distance from the pin
set farthest 0.0
foreach entry $gates {
  lassign $entry gate clock_iterm
  lassign [centre $gate] x y
  lassign [lrange [$clock_iterm getAvgXY] end-1 end] pin_x pin_y
  set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  puts [format "eco: %s %s at (%.2f, %.2f), %.1f um from %s" [$gate getName] [[$gate getMaster] getName] \
    [um $x] [um $y] $distance [[$clock_iterm getInst] getName]/[[$clock_iterm getMTerm] getName]]
}
puts [format "eco: farthest gate %.1f um from its pin" $farthest]
foreach inst $added_cells {
  if {[string match *gate* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  puts [format "eco: %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}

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
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach entry $ports {
  set feed [$block findNet [lindex $entry 6]]
  dict set touched [$feed getName] $feed
}
set expected [dict create]
foreach name [concat $cleared $removed] {
  dict set expected $name 1
}
foreach name [dict keys $before] {
  if {![dict exists $expected $name] && [$block findInst $name] eq "NULL"} {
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
detailed_route -output_drc $report_dir/gated_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $report_dir/gated_antennas.rpt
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![string match ECO_FILLER_* $name]} {
      incr added
    }
    continue
  }
  if {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
    puts "eco: moved $name"
  }
}
puts "eco: $added cells added, [llength $removed] removed, $moved moved, [llength $cleared] filler cells replaced"

write_db $eco_output
puts "eco: wrote $eco_output"

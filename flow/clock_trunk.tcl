# clk_core trunk

# clk_core leaves the mux at the west edge. Its sinks fall into three
# regions split at the centres of the SRAM columns: the sample path west
# of the SRAM field, the central channel and the east strip, each taking
# the SRAM clock pins on its side. In each region the ungated sinks are
# cut into clusters, each driven by a tap, and each clock gate gets a
# copy for every small cluster of its loads, so that no branch crosses an
# SRAM column or spans a whole region. The tree builder then builds only
# the tap nets, the gated nets and clk_sys, and flow/clock_balance.tcl
# evens out the branches after it.
source $::env(FLOW_DIR)/padding.tcl

# Take off the SRAM clock pins' early latency (flow/sram_clock_latency.sdc)
# before anything builds or balances the tree: left on, the branch balance
# read the SRAM pins 0.4 ns early and delayed them, and release 1.5's gates
# then ended the latest SRAM pins at 3.58 ns against the 3.5 ns limit
if {[info exists ::env(SRAM_CLOCK_LATENCY)] && $::env(SRAM_CLOCK_LATENCY) ne ""} {
  unset_clock_latency [get_pins {u_averager.u_sram_*.u_macro/clk0 u_averager.u_sram_*.u_macro/clk1}]
  puts "clock_trunk: the SRAM clock pins' early latency taken off"
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set inverter [[ord::get_db] findMaster $::env(CLOCK_INVERTER_CELL)]
set buffer [[ord::get_db] findMaster $::env(CLOCK_BUFFER_CELL)]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Add a clock cell at a place, driving a new net
proc add_clock_cell {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      $iterm connect $input_net
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Find the mux output and the SRAM columns
set mux [$block findInst u_clock_mux.u_core_merge]
if {$mux eq "NULL"} {
  utl::error FLW 50 "clock mux output cell u_clock_mux.u_core_merge not found"
}
set core_net [[$mux findITerm Y] getNet]
lassign [$mux getLocation] mux_x mux_y
set column_lefts {}
set column_rights {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set box [$inst getBBox]
    lappend column_lefts [$box xMin]
    lappend column_rights [$box xMax]
  }
}
set column_lefts [lsort -integer -unique $column_lefts]
set column_rights [lsort -integer -unique $column_rights]
if {[llength $column_lefts] != 2 || [llength $column_rights] != 2} {
  utl::error FLW 51 "expected two SRAM columns, found left edges $column_lefts"
}
lassign $column_lefts west_left east_left
lassign $column_rights west_right east_right
set ::clock_west_split [expr {($west_left + $west_right) / 2}]
set ::clock_east_split [expr {($east_left + $east_right) / 2}]
set ::clock_trunk_y $mux_y
set channel_x [expr {($west_right + $east_left) / 2}]

proc region_of {iterm} {
  lassign [iterm_center $iterm] x y
  if {$x < $::clock_west_split} {
    return sample
  } elseif {$x < $::clock_east_split} {
    return channel
  }
  return east
}

# Is a clock gate an SRAM port gate, which drives one macro clock pin?
proc is_port_gate {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Sort the loads of clk_core into the regions; the clock gates come apart,
# and so do the SRAM port gates of a product that has them
set taps [dict create]
set port_taps [dict create]
set gates {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    if {[is_port_gate $inst]} {
      dict lappend port_taps [region_of $iterm] $iterm
    } else {
      lappend gates $inst
    }
    continue
  }
  dict lappend taps [region_of $iterm] $iterm
}
if {[llength $gates] != 3} {
  utl::error FLW 52 "expected three clock gates on clk_core, found [llength $gates]"
}


# Place the trunk. At ss a clock inverter costs 0.25 to 0.5 ns and a
# millimetre of met3 or met4 far less, so the trunk has few stages and
# long nets. Two buffers beside the mux, one for the sample path and
# channel and one for the east strip, drive one inverter for each group
# of branches, also beside the mux, each with a long net to its region:
# the sample taps and the east taps south and north of the trunk, the
# channel taps, and three second inverters that drive the clock gates of
# the sample path, the channel and the east strip. One root for all east
# taps left 0.85 ns of slew at their inputs, over the 0.75 ns limit. A tap needs a true clock
# at its output and a clock gate at its input, so a tap on an inverted
# net is an inverter and one on a true net a buffer.
set stops [list \
  west_root    core_net     $buffer   $mux_x                        [expr {$mux_y - [um 8]}] \
  east_root    core_net     $buffer   $mux_x                        [expr {$mux_y + [um 8]}] \
  sample_south west_root    $inverter $mux_x                        [expr {$mux_y - [um 20]}] \
  sample_north west_root    $inverter $mux_x                        [expr {$mux_y + [um 20]}] \
  channel      west_root    $inverter $mux_x                        [expr {$mux_y - [um 35]}] \
  channel_taps west_root    $inverter $mux_x                        [expr {$mux_y + [um 35]}] \
  east         east_root    $inverter $mux_x                        [expr {$mux_y - [um 50]}] \
  east_south   east_root    $inverter $mux_x                        [expr {$mux_y + [um 50]}] \
  east_north   east_root    $inverter $mux_x                        [expr {$mux_y + [um 65]}] \
  sample_gates sample_south $inverter [expr {$west_left - [um 60]}] $mux_y \
  channel_hub  channel      $inverter $channel_x                    $mux_y \
  east_column  east         $inverter $::clock_east_split           $mux_y]
set gate_stop [dict create sample sample_gates channel channel_hub east east_column]

# Where CLOCK_GATE_FEEDS is set, the sample gates get their own feed from
# the west root, and the channel gates and the channel taps hang on two
# stops each, one for each half of the channel, the north taps' stop on
# the east root. One hub for all eleven channel gates carried 0.41 pF and
# made the readout's channel branch the latest of the tree, so that the
# balance below delayed every other branch to it, and one stop for the
# four channel taps carried 0.60 pF at 0.65 ns of slew.
if {[info exists ::env(CLOCK_GATE_FEEDS)] && $::env(CLOCK_GATE_FEEDS) ne ""} {
  set stops [lreplace $stops end-14 end]
  set stops [lreplace $stops 25 29 \
    channel_taps_south west_root $inverter $mux_x [expr {$mux_y + [um 35]}] \
    channel_taps_north east_root $inverter $mux_x [expr {$mux_y + [um 80]}]]
  lappend stops \
    gate_feed     west_root    $inverter $mux_x                        [expr {$mux_y - [um 65]}] \
    sample_gates  gate_feed    $inverter [expr {$west_left - [um 60]}] $mux_y \
    channel_south channel      $inverter $channel_x                    [expr {$mux_y - [um 10]}] \
    channel_north channel      $inverter $channel_x                    [expr {$mux_y + [um 10]}] \
    east_column   east         $inverter $::clock_east_split           $mux_y
  set gate_stop [dict create sample sample_gates channel {channel_south channel_north} east east_column]
}
# Where CLOCK_EAST_GATE_STOPS is set as well, the east strip's gates hang
# on two stops, one for each half. With the readout's two-word queue, one
# stop for the 21 east gates of release 1.0 left 0.40 ns of slew at their
# CLK pins and their branches ended latest in the tree (3.109 ns); on the
# derivative its 29 east gates were the latest branches too.
if {[info exists ::env(CLOCK_EAST_GATE_STOPS)] && $::env(CLOCK_EAST_GATE_STOPS) ne ""} {
  set index [lsearch -exact $stops east_column]
  if {$index < 0 || $index % 5 != 0} {
    utl::error FLW 58 "no trunk stop east_column to split"
  }
  set stops [lreplace $stops $index [expr {$index + 4}] \
    east_column_south east $inverter $::clock_east_split [expr {$mux_y - [um 10]}] \
    east_column_north east $inverter $::clock_east_split [expr {$mux_y + [um 10]}]]
  dict set gate_stop east {east_column_south east_column_north}
}
# Where PORT_TAP_STOPS is set, the port taps of each half of a region get
# stops of their own beside the mux, on the root of the register taps'
# stop there, one for every two taps in order of x. On the derivative the
# channel's north stop drove six register taps and four port taps over the
# whole die, at 1.12 ns of slew, and a stop for the four port taps alone
# still left 0.77 ns. The port stops are buffers: six clock inverters more
# on the two roots (0.038 pF each against 0.007 pF for a buffer) made
# every register branch 0.2 ns later, and the port branches end early
# enough either way.
set port_stop [dict create]
if {[dict size $port_taps] && [info exists ::env(PORT_TAP_STOPS)] && $::env(PORT_TAP_STOPS) ne ""} {
  set port_stop_y 95
  foreach region [lsort [dict keys $port_taps]] {
    foreach half {south north} {
      set register_stop [expr {$region eq "channel" ? "channel_taps_$half" : "${region}_$half"}]
      set index [lsearch -exact $stops $register_stop]
      if {$index < 0 || $index % 5 != 0} {
        utl::error FLW 57 "no trunk stop $register_stop for the $region port taps"
      }
      set half_taps {}
      foreach iterm [dict get $port_taps $region] {
        lassign [iterm_center $iterm] x y
        if {($y < $mux_y) == ($half eq "south")} {
          lappend half_taps [list $iterm $x]
        }
      }
      set count 0
      foreach pair [lsort -integer -index 1 $half_taps] {
        set stop ${region}_ports_$half[expr {$count / 2 ? "_[expr {$count / 2}]" : ""}]
        if {$count % 2 == 0} {
          lappend stops $stop [lindex $stops [expr {$index + 1}]] $buffer $mux_x \
            [expr {$half eq "south" ? $mux_y - [um $port_stop_y] : $mux_y + [um $port_stop_y]}]
          incr port_stop_y 15
        }
        dict set port_stop [[lindex $pair 0] getName /] $stop
        incr count
      }
    }
  }
}
set trunk_nets [dict create core_net [list $core_net 0]]
foreach {stop input master x y} $stops {
  lassign [dict get $trunk_nets $input] input_net input_inverted
  set net [add_clock_cell clk_core_trunk_$stop $master [expr {$x + [um 10]}] $y $input_net]
  dict set trunk_nets $stop [list $net [expr {$master eq $inverter ? 1 - $input_inverted : $input_inverted}]]
}

# Give a branch's cell on a trunk stop: an inverter on an inverted
# clock, a buffer on a true one
proc stop_cell {stops stop inverter buffer} {
  return [expr {[lindex [dict get $stops $stop] 1] ? $inverter : $buffer}]
}

# Split a list of pins in two at the median of their wider extent until
# each part has at most a given count
proc split_pins {iterms limit {span 0}} {
  set xs [lmap iterm $iterms {lindex [iterm_center $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_center $iterm] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && ($span == 0 || max($width, $height) <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$width > $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [iterm_center $iterm] $axis]}]]
  set middle [expr {[llength $sorted] / 2}]
  set first [lmap pair [lrange $sorted 0 [expr {$middle - 1}]] {lindex $pair 0}]
  set second [lmap pair [lrange $sorted $middle end] {lindex $pair 0}]
  return [concat [split_pins $first $limit $span] [split_pins $second $limit $span]]
}

# Drive the ungated sinks of each region from taps at the centres of
# clusters of them, a sample or east tap from the root on its side of the
# trunk
#
# Where CLOCK_TAP_INVERTERS names a cell for a region, its taps on an
# inverted stop take that cell. A tap at the far end of a long trunk net
# with no delay cell in front of it loads that net with its whole input:
# at 80% density the grade's east and channel taps needed none, and the
# port taps beside them read 0.81 to 0.84 ns of slew at ss on sign-off's
# parasitics against the 0.75 ns limit.
set tap_inverters [dict create]
if {[info exists ::env(CLOCK_TAP_INVERTERS)]} {
  foreach {region name} $::env(CLOCK_TAP_INVERTERS) {
    dict set tap_inverters $region [[ord::get_db] findMaster $name]
  }
}
set built_nets {}
foreach region [lsort [dict keys $taps]] {
  set index 0
  set tap_inverter [expr {[dict exists $tap_inverters $region] ? [dict get $tap_inverters $region] : $inverter}]
  foreach iterms [split_pins [dict get $taps $region] [dict get $::env(CLOCK_TAP_SINKS) $region]] {
    lassign [centre_of $iterms] x y
    if {$region eq "channel" && [dict exists $trunk_nets channel_taps]} {
      set stop channel_taps
    } elseif {$region eq "channel"} {
      set stop channel_taps_[expr {$y < $mux_y ? "south" : "north"}]
    } else {
      set stop ${region}_[expr {$y < $mux_y ? "south" : "north"}]
    }
    set tap_net [add_clock_cell clk_core_tap_${region}_$index [stop_cell $trunk_nets $stop $tap_inverter $buffer] $x $y \
      [lindex [dict get $trunk_nets $stop] 0]]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend built_nets [$tap_net getName]
    puts [format "clock_trunk: tap %s %d, %d sinks, at (%.1f, %.1f) on %s" $region $index [llength $iterms] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $stop]
    incr index
  }
}

# Give each SRAM port gate a tap of its own beside it, on the stop that a
# register tap there would take. The gate is the leaf driver of its SRAM
# pin, so its CLK must arrive earlier than the registers by the gate's
# own stage: a tap with one load arrives earlier than a register tap's
# tree, and flow/clock_balance.tcl delays it at the gate to the target.
# The tap drives only the gate's CLK pin, so it is a small cell.
if {[dict size $port_taps]} {
  set port_inverter [[ord::get_db] findMaster $::env(PORT_TAP_INVERTER)]
  set port_buffer [[ord::get_db] findMaster $::env(PORT_TAP_BUFFER)]
}
foreach region [lsort [dict keys $port_taps]] {
  set index 0
  foreach iterm [dict get $port_taps $region] {
    lassign [iterm_center $iterm] x y
    if {[dict exists $port_stop [$iterm getName /]]} {
      set stop [dict get $port_stop [$iterm getName /]]
    } elseif {$region eq "channel" && [dict exists $trunk_nets channel_taps]} {
      set stop channel_taps
    } elseif {$region eq "channel"} {
      set stop channel_taps_[expr {$y < $mux_y ? "south" : "north"}]
    } else {
      set stop ${region}_[expr {$y < $mux_y ? "south" : "north"}]
    }
    set tap_net [add_clock_cell clk_core_tap_${region}_port_$index [stop_cell $trunk_nets $stop $port_inverter $port_buffer] $x $y \
      [lindex [dict get $trunk_nets $stop] 0]]
    $iterm disconnect
    $iterm connect $tap_net
    lappend built_nets [$tap_net getName]
    puts [format "clock_trunk: port gate tap %s %d for %s, at (%.1f, %.1f) on %s" $region $index \
      [[$iterm getInst] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $stop]
    incr index
  }
}

# Where CLOCK_GATE_SPAN is set, a gate's cluster also spans at most that
# many microns. The readout's channel gate had 23 loads over 880 um, and
# its tree behind the gate made that branch the latest of the trunk.
set gate_span 0
if {[info exists ::env(CLOCK_GATE_SPAN)] && $::env(CLOCK_GATE_SPAN) ne ""} {
  set gate_span [um $::env(CLOCK_GATE_SPAN)]
}

# Give each clock gate a copy for every cluster of its loads in a region,
# at the centre of the cluster. A gated branch then drives a few dozen
# registers close together and ends early whatever the placement; the
# copies share the enable and test enable, so each register sees the
# same gated clock.
foreach gate $gates {
  set gate_name [$gate getName]
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend loads [region_of $iterm] $iterm
    }
  }
  set clusters {}
  foreach region [dict keys $loads] {
    set index 0
    foreach cluster [split_pins [dict get $loads $region] $::env(CLOCK_GATE_CLUSTER) $gate_span] {
      lappend clusters ${region}_$index $cluster
      incr index
    }
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {name iterms} $clusters {list $name [llength $iterms]}]]] 0]
  foreach {name iterms} $clusters {
    set stop [dict get $gate_stop [lindex [split $name _] 0]]
    if {[llength $stop] == 2} {
      set stop [lindex $stop [expr {[lindex [centre_of $iterms] 1] < $mux_y ? 0 : 1}]]
    }
    lassign [dict get $trunk_nets $stop] stop_net stop_inverted
    if {$stop_inverted} {
      utl::error FLW 54 "trunk stop $stop gives an inverted clock to a clock gate"
    }
    if {$name eq $largest} {
      set copy $gate
      $copy swapMaster $gate_master
    } else {
      set copy [odb::dbInst_create $block $gate_master ${gate_name}_$name]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block ${gate_name}_${name}_gclk]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    set clock_pin [$copy findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $stop_net
    lassign [centre_of $iterms] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend built_nets [[[$copy findITerm GCLK] getNet] getName]
    puts [format "clock_trunk: gate %s, %d loads, at (%.1f, %.1f) on %s" [$copy getName] \
      [llength $iterms] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $stop]
  }
}

# Keep the trunk's inverters where they are. The stock step that follows
# this script copies every clock inverter out to its loads, which would
# copy each tap inverter once for each of its registers.
proc ::repair_clock_inverters {args} {
  puts "clock_trunk: clock inverters kept as placed"
}

# Build trees only below the taps and gates, and on clk_sys
lappend built_nets [[[$block findBTerm clk_sys] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $built_nets]]
puts "clock_trunk: tree options $::env(CTS_ARGS)"
global_connect
detailed_placement

# clk_core balance on routed parasitics

set input_db $::env(CLOSE_INPUT)
set output_db $::env(CLOSE_OUTPUT)
set report_dir $::env(CLOSE_REPORTS)
set spef_dir $::env(CLOSE_SPEF_DIR)
set tolerance $::env(CLOSE_TOLERANCE)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $input_db
source $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func_hi.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# Read sign-off's extraction of the routed layout, one file a corner
proc read_signoff_parasitics {spef_dir} {
  foreach corner {slow fast} file {ss_100C_1v60 ff_n40C_1v95} {
    set spef [file join $spef_dir $file.spef]
    if {![file isfile $spef]} {
      utl::error FLW 70 "no sign-off parasitics $spef"
    }
    read_spef -corner $corner $spef
  }
}

# Give every register and SRAM clock pin below an input pin of the tree
proc clock_sinks {iterm} {
  set sinks {}
  set todo [list $iterm]
  while {[llength $todo]} {
    set pin [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set master [[$pin getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match *__sdlclkp_* [$master getName]])} {
      lappend sinks $pin
      continue
    }
    foreach output [[$pin getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend todo $load
        }
      }
    }
  }
  return $sinks
}

# Give the earliest and latest late arrival of the rising clock at some pins
proc arrival_range {iterms} {
  set earliest 1e9
  set latest -1e9
  foreach iterm $iterms {
    set arrival [get_property [get_pins [$iterm getName /]] arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
      utl::error FLW 71 "no clock arrival at [$iterm getName /]"
    }
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest]
}

# Give the slower transition at a pin
proc pin_slew {iterm} {
  return [get_property [get_pins [$iterm getName /]] slew_max]
}

# Give the slowest transition at the loads of a net
proc net_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [pin_slew $iterm])}]
    }
  }
  return $slew
}

# The pin in front of which an SRAM clock pin's branch takes delay cells:
# the pin itself, or behind a port gate the gate's CLK pin, so that the
# gate stays the pin's leaf driver and each cell stands beside the gate
proc sram_branch_input {sink} {
  set driver [[$sink getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match *__sdlclkp_* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm CLK]
  }
  return $sink
}

# Is a branch input an SRAM branch's: a macro clock pin or a port gate's CLK?
proc sram_input {input} {
  set master [[$input getInst] getMaster]
  return [expr {[$master isBlock] || [string match *__sdlclkp_* [$master getName]]}]
}

# Find the branches: each input on a trunk net but the next trunk stop,
# and each SRAM clock pin on its own
set branches {}
foreach inst [$block getInsts] {
  if {![string match clk_core_trunk_* [$inst getName]]} {
    continue
  }
  foreach load [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$load isInputSignal] && ![string match clk_core_trunk_* [[$load getInst] getName]]} {
      set sinks [clock_sinks $load]
      set registers {}
      foreach sink $sinks {
        if {[[[$sink getInst] getMaster] isBlock]} {
          lappend branches [list [sram_branch_input $sink] [list $sink]]
        } else {
          lappend registers $sink
        }
      }
      if {[llength $registers]} {
        lappend branches [list $load $registers]
      }
    }
  }
}
if {[llength $branches] < 4} {
  utl::error FLW 72 "found [llength $branches] clk_core branches on the trunk"
}

# Measure each branch on sign-off's parasitics
read_signoff_parasitics $spef_dir
set measured {}
set earliest_all 1e9
set latest_all -1e9
foreach branch $branches {
  set range [arrival_range [lindex $branch 1]]
  lappend measured $range
  set earliest_all [expr {min($earliest_all, [lindex $range 0])}]
  set latest_all [expr {max($latest_all, [lindex $range 1])}]
}
puts [format "close: before, clk_core late arrival at ss %.3f to %.3f ns, skew %.3f ns over %d branches" \
  $earliest_all $latest_all [expr {$latest_all - $earliest_all}] [llength $branches]]

# Note the slew of each net that feeds a branch on sign-off's parasitics
set ::signoff_slews [dict create]
foreach branch $branches {
  set net [[lindex $branch 0] getNet]
  dict set ::signoff_slews [$net getName] [net_slew $net]
}

# Give the delay cells in front of a branch, nearest the trunk first
proc delay_cells_at {input} {
  set cells {}
  set block [ord::get_db_block]
  if {[sram_input $input]} {
    set pin $input
    while {1} {
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^clk_core_(delay|close)_} [[$driver getInst] getName]]} {
        break
      }
      set loads 0
      foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads != 1} {
        break
      }
      lappend cells [$driver getInst]
      set pin [[$driver getInst] findITerm A]
    }
  } else {
    set inst [$input getInst]
    while {[regexp {^clk_core_(delay|close)_} [$inst getName]]} {
      lappend cells $inst
      set loads {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
    }
  }
  return $cells
}
# Give the pin in front of which a branch takes new delay cells: the
# branch's own input, behind any delay cells of the placement balance
proc branch_pin {input} {
  if {[sram_input $input]} {
    return $input
  }
  set pin $input
  foreach cell [delay_cells_at $input] {
    foreach iterm [[[$cell findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin $iterm
      }
    }
  }
  return $pin
}

set latests {}
foreach branch $branches range $measured {
  set input [lindex $branch 0]
  puts [format "close: branch %-48s %4d sinks, %.3f to %.3f ns, %d delay cells" \
    [expr {[sram_input $input] ? [$input getName /] : [[$input getInst] getName]}] \
    [llength [lindex $branch 1]] {*}$range [llength [delay_cells_at $input]]]
  lappend latests [lindex $range 1]
}

if {[info exists ::env(CLOSE_MEASURE_ONLY)] && $::env(CLOSE_MEASURE_ONLY)} {
  exit
}

# Aim at the median branch, so that as many branches lose delay as gain it
# and the insertion delay stays where the tree put it. Branches that end
# later and have no delay cell to lose stay as they are.
set latests [lsort -real $latests]
set target [lindex $latests [expr {[llength $latests] / 2}]]
if {[info exists ::env(CLOSE_TARGET)] && $::env(CLOSE_TARGET) ne ""} {
  set target $::env(CLOSE_TARGET)
}
puts [format "close: target %.3f ns, tolerance %.3f ns" $target $tolerance]

# Where CLOSE_SETUP_FLOOR is set, note the setup paths that a change
# could take under the floor, on sign-off's parasitics in func_hi at ss:
# for each branch, the worst path from its sinks to each endpoint, with
# the branches of the endpoint's register. A change is then judged by the
# shifts of both ends of each path where CLOSE_SETUP_CAPTURES is set, so
# that a launch and a capture branch can move together, else by the
# launch alone. The gated grade's closure once put 0.23 ns in front
# of the sample tap that launched its worst path and setup fell from
# +0.40 to +0.14 ns; judged by the launch alone, release 1.7's closure
# then left the sample taps 4 to 7 0.16 to 0.21 ns early, though the
# worst path ran between two of them.
set ::setup_floor [expr {[info exists ::env(CLOSE_SETUP_FLOOR)] ? $::env(CLOSE_SETUP_FLOOR) : ""}]
set ::setup_paths [dict create]
set launch_slacks {}
set path_count 0
set ::setup_captures [expr {[info exists ::env(CLOSE_SETUP_CAPTURES)] && $::env(CLOSE_SETUP_CAPTURES) ne ""}]
if {$::setup_floor ne ""} {
  # Judging captures too, never take the worst path under its slack
  # before the closure either
  if {$::setup_captures} {
    set ::setup_floor [expr {max($::setup_floor, [sta::worst_slack -max])}]
  }
  set sink_branches [dict create]
  set index 0
  foreach branch $branches {
    foreach sink [lindex $branch 1] {
      dict lappend sink_branches [[$sink getInst] getName] $index
    }
    incr index
  }
  # A branch ends within twice its distance from the target of where it
  # began, since each change must bring it nearer, so no path further
  # above the floor than four times the largest distance can fall under it
  set reach 0.0
  foreach range $measured {
    set reach [expr {max($reach, abs($target - [lindex $range 1]))}]
  }
  set index 0
  foreach branch $branches {
    set worst 1e9
    set ends [find_timing_paths -from [get_pins [lmap sink [lindex $branch 1] {$sink getName /}]] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max [expr {$::setup_floor + 4 * $reach + 0.01}]]
    foreach end $ends {
      set slack [get_property $end slack]
      set worst [expr {min($worst, $slack)}]
      set iterm [$block findITerm [get_full_name [get_property $end endpoint]]]
      set captures {}
      if {$::setup_captures && $iterm ne "NULL" && [dict exists $sink_branches [[$iterm getInst] getName]]} {
        set captures [dict get $sink_branches [[$iterm getInst] getName]]
      }
      foreach end_branch [lsort -unique [concat $index $captures]] {
        dict lappend ::setup_paths $end_branch [list $index $captures $slack]
      }
      incr path_count
    }
    lappend launch_slacks $worst
    incr index
  }
  puts [format "close: setup floor %.3f ns, worst launch slack %.3f ns on sign-off's parasitics, %d paths noted" \
    $::setup_floor [tcl::mathfunc::min {*}$launch_slacks] $path_count]
}

# Does a branch's shift, with the shifts made so far, keep every noted
# path at the floor, or no worse than it was if it was under? A path
# loses its launch's late shift and gains its capture's early shift, so
# that two taps that move together lose a tenth of the move to the
# derates; a path within one branch keeps its slack. A path into an SRAM
# takes the earlier of its two ports' shifts.
proc setup_holds {index late early} {
  if {![dict exists $::setup_paths $index]} {
    return 1
  }
  set lates [dict replace $::shifts $index $late]
  set earlies [dict replace $::early_shifts $index $early]
  foreach path [dict get $::setup_paths $index] {
    lassign $path launch captures slack
    if {$launch in $captures} {
      continue
    }
    set capture_shift 0.0
    if {[llength $captures]} {
      set capture_shift [tcl::mathfunc::min {*}[lmap capture $captures {dict get $earlies $capture}]]
    }
    if {$slack - [dict get $lates $launch] + $capture_shift < min($slack, $::setup_floor) - 0.0005} {
      return 0
    }
  }
  return 1
}

# Open the routed database for changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Repair slew, capacitance and fanout of the signal nets on sign-off's
# parasitics, where routed wires can run longer than their estimate
repair_design

# Changes are sized on placement estimates: each branch aims at its
# estimated latency plus its distance from the target on sign-off's
# parasitics
estimate_parasitics -placement
set ::delay_masters {}
foreach name $::env(CLOSE_DELAY_CELLS) {
  lappend ::delay_masters [$db findMaster $name]
}
set ::max_slew $::env(CLOSE_MAX_SLEW)
set ::max_driver_slew [expr {[info exists ::env(CLOSE_MAX_DRIVER_SLEW)] ? $::env(CLOSE_MAX_DRIVER_SLEW) : ""}]
set ::max_trunk_slew [expr {[info exists ::env(CLOSE_MAX_TRUNK_SLEW)] ? $::env(CLOSE_MAX_TRUNK_SLEW) : ""}]
set ::max_sink_slew [expr {[info exists ::env(CLOSE_MAX_SINK_SLEW)] && $::env(CLOSE_MAX_SINK_SLEW) ne "" ? $::env(CLOSE_MAX_SINK_SLEW) : $::max_driver_slew}]
set ::max_overshoot [expr {[info exists ::env(CLOSE_MAX_OVERSHOOT)] ? $::env(CLOSE_MAX_OVERSHOOT) : ""}]
set ::added 0
set ::removed 0
set ::cell_count 0
set ::touched_nets [dict create]

proc remove_delay_cell {cell} {
  set input_net [[$cell findITerm A] getNet]
  set output_net [[$cell findITerm X] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  dict set ::touched_nets [$input_net getName] 1
  dict unset ::touched_nets [$output_net getName]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output_net
  incr ::removed
}

proc add_delay_cell {input master} {
  set block [ord::get_db_block]
  set name clk_core_close_$::cell_count
  incr ::cell_count
  set cell [odb::dbInst_create $block $master $name]
  set cell_net [odb::dbNet_create $block ${name}_net]
  $cell_net setSigType CLOCK
  set net [$input getNet]
  $input disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $cell_net
  $input connect $cell_net
  $cell setLocation {*}[[$input getInst] getLocation]
  $cell setPlacementStatus PLACED
  dict set ::touched_nets [$net getName] 1
  dict set ::touched_nets [$cell_net getName] 1
  incr ::added
  return $cell
}

# Give the late arrival at one pin
proc late_arrival {iterm} {
  set arrival [get_property [get_pins [$iterm getName /]] arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival]} {
    utl::error FLW 73 "no clock arrival at [$iterm getName /]"
  }
  return $arrival
}

# Give the early arrival at one pin
proc early_arrival {iterm} {
  return [get_property [get_pins [$iterm getName /]] arrival_min_rise]
}

# Give the latest sink of a branch, which stands for the branch: every
# change is made ahead of all its sinks
proc latest_sink {iterms} {
  set latest -1e9
  set found ""
  foreach iterm $iterms {
    set arrival [late_arrival $iterm]
    if {$arrival > $latest} {
      set latest $arrival
      set found $iterm
    }
  }
  return $found
}

# Try a change on the estimate and undo it: give the late arrival that it
# gives at the probe pin, the slews that bound it and the early arrival.
# A change is {remove CELL}, {swap CELL MASTER}, {resize DRIVER MASTER},
# {add PIN MASTER}, {combo DRIVER MASTER CHANGE}, a resize of the
# driver with another change, or {pair CHANGE ADD}, a removal or swap of
# the nearest delay cell with a new cell in front of the branch.
proc try_change {change probe pin} {
  lassign $change kind object master
  switch $kind {
    remove {
      set input_net [[$object findITerm A] getNet]
      set output_net [[$object findITerm X] getNet]
      set loads {}
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
      }
      set now [list [late_arrival $probe] [pin_slew $pin] [net_slew $::trunk_net] [early_arrival $probe]]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output_net
      }
      return $now
    }
    swap {
      set old [$object getMaster]
      $object swapMaster $master
      set now [list [late_arrival $probe] [pin_slew $pin] [net_slew $::trunk_net] [early_arrival $probe]]
      $object swapMaster $old
      return $now
    }
    resize {
      set old [$object getMaster]
      $object swapMaster $master
      set now [list [late_arrival $probe] [driver_slew $object] [net_slew $::trunk_net] [early_arrival $probe]]
      $object swapMaster $old
      return $now
    }
    add {
      set cell [add_delay_cell $object $master]
      set now [list [late_arrival $probe] [pin_slew $pin] [net_slew $::trunk_net] [early_arrival $probe]]
      remove_delay_cell $cell
      incr ::added -1
      incr ::removed -1
      return $now
    }
    combo {
      set old [$object getMaster]
      $object swapMaster $master
      set driver_slew [driver_slew $object]
      lassign [try_change [lindex $change 3] $probe $pin] now slew net_slew early
      $object swapMaster $old
      return [list $now [expr {$driver_slew > $::max_driver_slew ? 1e9 : $slew}] $net_slew $early]
    }
    pair {
      lassign $change kind first second
      lassign $first first_kind cell first_master
      if {$first_kind eq "swap"} {
        set old [$cell getMaster]
        $cell swapMaster $first_master
        set now [try_change $second $probe $pin]
        $cell swapMaster $old
        return $now
      }
      set input_net [[$cell findITerm A] getNet]
      set output_net [[$cell findITerm X] getNet]
      set loads {}
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
      }
      set now [try_change $second $probe $pin]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output_net
      }
      return $now
    }
  }
}

# Make a change to a branch: give the branch's input after it and the
# steps taken
proc make_change {change input} {
  lassign $change kind object master
  switch $kind {
    remove {
      set step "-[[$object getMaster] getName]"
      if {[$object getName] eq [[$input getInst] getName]} {
        foreach iterm [[[$object findITerm X] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            set input $iterm
          }
        }
      }
      remove_delay_cell $object
      return [list $input [list $step]]
    }
    swap - resize {
      set step "[[$object getMaster] getName]>[$master getName]"
      $object swapMaster $master
      dict set ::changed_cells [$object getName] 1
      foreach iterm [$object getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          dict set ::touched_nets [[$iterm getNet] getName] 1
        }
      }
      return [list $input [list $step]]
    }
    add {
      set cell [add_delay_cell $object $master]
      dict set ::changed_cells [$cell getName] 1
      return [list $input [list "+[$master getName]"]]
    }
    combo {
      lassign [make_change [list resize $object $master] $input] input first
      lassign [make_change [lindex $change 3] $input] input second
      return [list $input [concat $first $second]]
    }
    pair {
      lassign [make_change [lindex $change 1] $input] input first
      lassign [make_change [lindex $change 2] $input] input second
      return [list $input [concat $first $second]]
    }
  }
}

# Note each feeding net's slew on the estimate beside sign-off's
foreach name [dict keys $::signoff_slews] {
  dict set ::signoff_slews $name [list [dict get $::signoff_slews $name] [net_slew [$block findNet $name]]]
}

# May a change load a feeding net more? Where CLOSE_MAX_TRUNK_SLEW is set,
# if the net's slew on sign-off's parasitics, raised by the estimate's
# rise since the closure began in the ratio of the two, stays within it.
# Sign-off read 0.76 ns on a trunk net where the estimate gave under
# 0.4 ns, after a delay cell on it grew from clkbuf_4 to clkbuf_16, so
# without the setting no change may load a feeding net more.
proc feed_slew_holds {net slew} {
  set name [$net getName]
  if {$::max_trunk_slew eq "" || ![dict exists $::signoff_slews $name]} {
    return 0
  }
  lassign [dict get $::signoff_slews $name] signoff estimate
  if {$estimate <= 0.0} {
    return 0
  }
  set projected [expr {$signoff + ($slew - $estimate) * max(1.0, $signoff / $estimate)}]
  return [expr {$projected <= $::max_trunk_slew}]
}

# Give the transition at the loads of a tap or gate copy, weighed against
# CLOSE_MAX_DRIVER_SLEW. Where it drives registers itself, sign-off's
# limit of 150 ps at tt binds first, so the slew counts in the ratio of
# CLOSE_MAX_DRIVER_SLEW to CLOSE_MAX_SINK_SLEW: a gate copy resized to a
# sdlclkp_1 read 275 ps at tt at its registers.
proc driver_slew {driver} {
  set net [[$driver getFirstOutput] getNet]
  set slew [net_slew $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return [expr {$slew * $::max_driver_slew / $::max_sink_slew}]
    }
  }
  return $slew
}

# Give the other sizes of a branch's driver, a tap or a clock gate copy;
# an SRAM's port gate keeps its cell
proc driver_masters {driver} {
  set name [[$driver getMaster] getName]
  set masters {}
  set gated [$driver findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    foreach iterm [[$gated getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        return {}
      }
    }
  }
  if {[regexp {^(sky130_fd_sc_hd__(clkinv|clkbuf|sdlclkp))_[0-9]+$} $name -> family]} {
    foreach size {1 2 4 8 16} {
      set master [[ord::get_db] findMaster ${family}_$size]
      if {$master ne "NULL" && [$master getName] ne $name} {
        lappend masters $master
      }
    }
  }
  return $masters
}

set touched {}
set ::changed_cells [dict create]
set ::shifts [dict create]
set ::early_shifts [dict create]
set index 0
foreach branch $branches {
  dict set ::shifts $index 0.0
  dict set ::early_shifts $index 0.0
  dict set branch_input $index [lindex $branch 0]
  dict set branch_steps $index {}
  incr index
}
set passes [expr {$::setup_captures ? 6 : 1}]

# Give how far a change ends a branch from its aim. An end before the aim
# of a late branch counts CLOSE_EARLY_WEIGHT of its distance: the branch
# then lies well inside the skew, and on the derivative an SRAM pin ended
# 0.07 ns late where the one change that reached the aim went 0.08 ns
# past it.
set ::early_weight [expr {[info exists ::env(CLOSE_EARLY_WEIGHT)] && $::env(CLOSE_EARLY_WEIGHT) ne "" ? $::env(CLOSE_EARLY_WEIGHT) : 1}]
proc miss {aim now start} {
  if {$aim < $start && $now < $aim} {
    return [expr {($aim - $now) * $::early_weight}]
  }
  return [expr {abs($aim - $now)}]
}
set ::pairs [expr {[info exists ::env(CLOSE_PAIRS)] && $::env(CLOSE_PAIRS) ne ""}]
set paired [dict create]

# Take the change that lands nearest the aim, one at a time, while one
# brings the branch nearer: remove or resize the delay cell nearest the
# branch, add one in front of it, or resize the branch's own driver.
# Judging captures too, branches that launch and capture each other's
# paths may each need the other's shift first, so the branches are taken
# in up to six passes.
for {set pass 1} {$pass <= $passes} {incr pass} {
  set changed 0
  set index -1
  foreach branch $branches range $measured {
    incr index
    set sinks [lindex $branch 1]
    set input [dict get $branch_input $index]
    if {$pass == 1} {
      set probe [latest_sink $sinks]
      dict set branch_probe $index $probe
      dict set branch_start $index [late_arrival $probe]
      dict set branch_start_early $index [early_arrival $probe]
      dict set branch_aim $index [expr {[late_arrival $probe] + $target - [lindex $range 1]}]
    }
    set probe [dict get $branch_probe $index]
    set start [dict get $branch_start $index]
    set aim [dict get $branch_aim $index]
    set steps [dict get $branch_steps $index]
    set estimate [late_arrival $probe]
    if {[miss $aim $estimate $start] <= $tolerance} {
      continue
    }
    set pin [branch_pin $input]
    set ::trunk_net [$input getNet]
    set trunk_slew [net_slew $::trunk_net]
    while {[miss $aim $estimate $start] > $tolerance && [llength $steps] < 4} {
      # A cell removed in front of an SRAM branch's input takes the net that
      # fed the input with it: judge the net that feeds the input now
      if {[$input getNet] ne $::trunk_net} {
        set ::trunk_net [$input getNet]
        set trunk_slew [net_slew $::trunk_net]
      }
      set chain [delay_cells_at $input]
      if {![sram_input $input]} {
        set chain [lreverse $chain]
      }
      set changes {}
      if {[llength $chain]} {
        set nearest [lindex $chain 0]
        lappend changes [list remove $nearest]
        foreach master $::delay_masters {
          if {[$master getName] ne [[$nearest getMaster] getName]} {
            lappend changes [list swap $nearest $master]
          }
        }
      }
      # A cell in front of an SRAM clock pin landed 0.13 to 0.15 ns later on
      # the routed wire than on the estimate, more than the steps it would
      # mend, because it stood at the macro's origin: SRAM pins take no new
      # cells, but a port gate at its pin takes them in front of it, beside it
      if {$aim > $estimate && ![[[$input getInst] getMaster] isBlock]} {
        foreach master $::delay_masters {
          lappend changes [list add $pin $master]
        }
      }
      # Where CLOSE_MAX_DRIVER_SLEW is set, a tap or a gate copy may take
      # another size. A delay cell in front of a sample tap adds 0.23 ns
      # or more, and a clkinv_8 tap 0.14 to 0.18 ns.
      # A resize may also come with a delay cell's change: a late branch
      # may lose its cell and take a smaller gate, an early tap a cell and
      # a larger size.
      if {$::max_driver_slew ne "" && ![[[$pin getInst] getMaster] isBlock]} {
        set cell_changes $changes
        foreach master [driver_masters [$pin getInst]] {
          lappend changes [list resize [$pin getInst] $master]
          foreach change $cell_changes {
            lappend changes [list combo [$pin getInst] $master $change]
          }
        }
      }
      set best ""
      set best_error [expr {[miss $aim $estimate $start] - 0.005}]
      set short {}
      set candidates $changes
      if {$::pairs} {
        lappend candidates pairs
      }
      for {set position 0} {$position < [llength $candidates]} {incr position} {
        set change [lindex $candidates $position]

        # Where CLOSE_PAIRS is set and no single change brings a late
        # branch near its aim, take off or shrink the nearest cell and add
        # a smaller one in front of the branch, once. A port gate's branch
        # can hold one clkdlybuf4s50_2 of 0.93 ns, which every single change
        # moved 0.25 ns or more past an aim of -0.17 ns. A new cell's net
        # has no parasitics until it is placed, so a second pair would only
        # trade a cell for its own copy.
        if {$change eq "pairs"} {
          if {![dict exists $paired $index] && $aim < $start && ![[[$input getInst] getMaster] isBlock]
              && $best_error > $tolerance} {
            foreach first $short {
              foreach master $::delay_masters {
                if {[lindex $first 0] eq "remove" && $master eq [[lindex $first 1] getMaster]} {
                  continue
                }
                lappend candidates [list pair $first [list add $pin $master]]
              }
            }
          }
          continue
        }
        lassign [try_change $change $probe $pin] now slew net_slew early
        if {[lindex $change 0] in {remove swap} && $now < $aim - $tolerance} {
          lappend short $change
        }
        # A removal that leaves the branch's pin on the feeding net is
        # bounded by that net's projected slew, where CLOSE_MAX_TRUNK_SLEW
        # is set: CLOSE_MAX_SLEW is for the wire of a new or smaller cell.
        # The grade's sample taps read 0.47 to 0.56 ns at their pins on
        # sign-off's parasitics and 0.41 to 0.47 ns on the estimate.
        set feed_pin [expr {[lindex $change 0] eq "remove" && $::max_trunk_slew ne ""
          && [[[lindex $change 1] findITerm A] getNet] eq $::trunk_net}]
        if {[lindex $change 0] eq "resize" ? $slew > $::max_driver_slew
            : $slew > $::max_slew && !($feed_pin && [feed_slew_holds $::trunk_net $net_slew])} {
          continue
        }

        # Skip a change that loads the feeding net more, unless its
        # projected slew on sign-off's parasitics holds
        if {$net_slew > $trunk_slew + 0.0005 && ![feed_slew_holds $::trunk_net $net_slew]} {
          continue
        }

        # Where CLOSE_MAX_OVERSHOOT is set, skip a change that would end a
        # branch that needs more delay more than that past the aim. The gated
        # grade's first closure took a clkbuf_16 that overshot its aim by
        # 0.10 ns on the estimate, and the branch became the latest sink, at
        # 3.238 ns on sign-off's parasitics against the 3.2 ns plan. Changes
        # that take delay off a late branch are not bounded: bounding them
        # too left 14 late branches unchanged and the skew at 0.314 ns.
        if {$::max_overshoot ne "" && $aim > $start && $now - $aim > $::max_overshoot} {
          continue
        }
        if {$::setup_floor ne "" && ![setup_holds $index [expr {$now - $start}] \
            [expr {$early - [dict get $branch_start_early $index]}]]} {
          continue
        }
        if {[miss $aim $now $start] < $best_error} {
          set best $change
          set best_error [miss $aim $now $start]
        }
      }
      if {$best eq ""} {
        break
      }
      if {[lindex $best 0] eq "pair"} {
        dict set paired $index 1
      }
      lassign [make_change $best $input] input made
      lappend steps {*}$made
      incr changed
      estimate_parasitics -placement
      set estimate [late_arrival $probe]

      # Note every branch's shift again: a tap resized on a trunk net
      # moves the other taps there too
      foreach other [dict keys $branch_start] {
        set other_probe [dict get $branch_probe $other]
        dict set ::shifts $other [expr {[late_arrival $other_probe] - [dict get $branch_start $other]}]
        dict set ::early_shifts $other [expr {[early_arrival $other_probe] - [dict get $branch_start_early $other]}]
      }
    }
    dict set branch_input $index $input
    dict set branch_steps $index $steps
  }
  puts "close: pass $pass, $changed changes"
  if {!$changed} {
    break
  }
}

set index 0
foreach branch $branches range $measured {
  set input [dict get $branch_input $index]
  set steps [dict get $branch_steps $index]
  set shift [expr {$target - [lindex $range 1]}]
  if {abs($shift) > $tolerance} {
    if {[llength $steps]} {
      lappend touched $input
    }
    puts [format "close: %-44s %4d sinks, %.3f ns on sign-off's parasitics, shift %+.3f ns, %+.3f ns on the estimate: %s" \
      [expr {[sram_input $input] ? [$input getName /] : [[$input getInst] getName]}] [llength [lindex $branch 1]] \
      [lindex $range 1] $shift [dict get $::shifts $index] [join $steps " "]]
  }
  incr index
}
puts "close: $::added delay cells added, $::removed removed, [llength $touched] branches changed"

# Repair hold on sign-off's parasitics, where CLOSE_HOLD_MARGIN is set.
# The balance moves branches by up to a few tenths of a nanosecond, and
# the register-to-register hold that the flow repaired with its margin at
# the tree can fall below it. Nets that the balance made have no
# parasitics here, which reads them fast, on the safe side for hold.
if {[info exists ::env(CLOSE_HOLD_MARGIN)] && $::env(CLOSE_HOLD_MARGIN) ne ""} {
  read_signoff_parasitics $spef_dir
  set hold_before [sta::worst_slack -min]
  repair_timing -hold -hold_margin $::env(CLOSE_HOLD_MARGIN) -verbose
  set hold_after [sta::worst_slack -min]
  puts [format "close: hold repair to %.3f ns on sign-off's parasitics, worst hold %.3f ns before, %.3f ns after" \
    $::env(CLOSE_HOLD_MARGIN) $hold_before $hold_after]
}

# Move each buffer of that hold repair beside its load, where
# CLOSE_HOLD_AT_LOAD is set. The repair places a buffer at the driver's
# end, and its output net has no parasitics here, so a long wire behind a
# weak buffer goes unseen until sign-off.
if {[info exists ::env(CLOSE_HOLD_AT_LOAD)] && $::env(CLOSE_HOLD_AT_LOAD) ne ""} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match hold* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    $inst setLocation $x $y
    incr moved
  }
  puts "close: $moved hold buffers moved beside their loads"
}

# Resize the cells that CLOSE_RESIZE names in place, each as
# INSTANCE=MASTER
if {[info exists ::env(CLOSE_RESIZE)]} {
  foreach change $::env(CLOSE_RESIZE) {
    lassign [split $change =] name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "close: cannot resize $name to $master_name"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old_master [[$inst getMaster] getName]
    $inst swapMaster $master
    $inst setDoNotTouch $kept
    puts "close: $name resized from $old_master to $master_name"
  }
}

# Place the new cells beside their branches, leaving every other cell
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Strip the wires of every net whose pins changed or moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched_nets [$net getName] 1
    }
  }
}
set rewired 0
foreach name [dict keys $::touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rewired
}
puts "close: $rewired nets rewired"
global_route -end_incremental

# Route the changes, then refill
if {$rewired} {
  detailed_route -output_drc $report_dir/close_route_drc.rpt -verbose 1
}
filler_placement sky130_fd_sc_hd__fill_*
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
density_fill -rules $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/fill.json
global_connect
check_placement

# Measure again on the router's own extraction
set spef $report_dir/close_extracted.spef
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set earliest_all 1e9
set latest_all -1e9
foreach branch $branches {
  lassign [arrival_range [lindex $branch 1]] earliest latest
  set earliest_all [expr {min($earliest_all, $earliest)}]
  set latest_all [expr {max($latest_all, $latest)}]
}
puts [format "close: after, clk_core late arrival at ss %.3f to %.3f ns, skew %.3f ns (router's extraction)" \
  $earliest_all $latest_all [expr {$latest_all - $earliest_all}]]

write_db $output_db
write_sdc -no_timestamp [file rootname $output_db].sdc
puts "close: wrote $output_db"

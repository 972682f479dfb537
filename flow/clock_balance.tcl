# clk_core branch balance

# The tree builder balances each tap and gated net on its own, so the
# branches off the trunk end at different latencies. Delay the early
# branches at their input until each ends within a step of the latest
# one, measured at the slow corner. Delay cells go beside the branch
# input, one at a time, largest first, and a cell that overshoots is
# swapped for the next smaller one.
set block [ord::get_db_block]
set ::clock_tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set ::clock_delay_masters {}
foreach name $::env(CLOCK_DELAY_CELLS) {
  lappend ::clock_delay_masters [[ord::get_db] findMaster $name]
}

# Give every register clock pin below an input pin of the clock network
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

# Give the latest late arrival of clk_core's rising edge at some pins
proc latest_arrival {iterms} {
  set latest 0.0
  foreach iterm $iterms {
    set pin [get_pins [$iterm getName /]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
      utl::error FLW 56 "no arrival at [$iterm getName /]"
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

# Find the branches: every input on a trunk net but the next trunk stop
set branches {}
foreach inst [$block getInsts] {
  if {![string match clk_core_trunk_* [$inst getName]]} {
    continue
  }
  foreach load [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$load isInputSignal] && ![string match clk_core_trunk_* [[$load getInst] getName]]} {
      lappend branches [list $load [clock_sinks $load]]
    }
  }
}
if {[llength $branches] < 4} {
  utl::error FLW 55 "found [llength $branches] clk_core branches on the trunk"
}

# Delay one branch at its input until it ends near the target
proc delay_branch {input sinks latency target} {
  set block [ord::get_db_block]
  set index 0
  set added 0
  while {$target - $latency > $::clock_tolerance && $index < [llength $::clock_delay_masters]} {
    set net [$input getNet]
    set name clk_core_delay_$::clock_delay_count
    set cell [odb::dbInst_create $block [lindex $::clock_delay_masters $index] $name]
    set cell_net [odb::dbNet_create $block ${name}_net]
    $cell_net setSigType CLOCK
    $input disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $cell_net
    $input connect $cell_net
    $cell setLocation {*}[[$input getInst] getLocation]
    $cell setPlacementStatus PLACED
    estimate_parasitics -placement
    set new_latency [latest_arrival $sinks]
    if {$new_latency - $target > $::clock_tolerance} {
      $input disconnect
      $input connect $net
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $cell_net
      incr index
      continue
    }
    set latency $new_latency
    incr ::clock_delay_count
    incr added
  }
  return $latency
}

# Give the pin in front of which a branch takes delay cells: its input,
# or for the tap of one SRAM port gate the gate's CLK pin, so that the
# cells stand beside the gate and the closure stage sees them
proc gate_input {input sinks} {
  if {[llength $sinks] != 1 || ![[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
    return $input
  }
  set driver [[[lindex $sinks 0] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match *__sdlclkp_* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm CLK]
  }
  return $input
}

# Add delay cells until every branch ends near the latest
estimate_parasitics -placement
set latencies {}
foreach branch $branches {
  lappend latencies [latest_arrival [lindex $branch 1]]
}
set target [tcl::mathfunc::max {*}$latencies]
set ::clock_delay_count 0
foreach branch $branches latency $latencies {
  lassign $branch input sinks
  set input [gate_input $input $sinks]
  set done [delay_branch $input $sinks $latency $target]
  puts [format "clock_balance: %-44s %5d sinks, %.3f ns, %.3f ns after the delay cells" [[$input getInst] getName] \
    [llength $sinks] $latency $done]
}

# Delay each SRAM clock pin that the tree builder left early. The builder
# serves the SRAM pins of a tap ahead of its registers, up to 0.7 ns. An
# SRAM pin behind a port gate takes its delay cells in front of the gate,
# beside it, so that the gate stays the pin's leaf driver.
foreach branch $branches {
  foreach sink [lindex $branch 1] {
    if {![[[$sink getInst] getMaster] isBlock]} {
      continue
    }
    set input $sink
    set driver [[$sink getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *__sdlclkp_* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm CLK]
    }
    set latency [latest_arrival [list $sink]]
    set done [delay_branch $input [list $sink] $latency $target]
    if {$done != $latency} {
      puts [format "clock_balance: %-44s %.3f ns, %.3f ns after the delay cells" [$sink getName /] $latency $done]
    }
  }
}
puts [format "clock_balance: target %.3f ns, %d delay cells" $target $::clock_delay_count]
global_connect
detailed_placement
estimate_parasitics -placement

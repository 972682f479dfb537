# Loads and register count of the clock nets that feed the port gates

foreach lef $::env(R83_LEFS) {
  read_lef $lef
}
read_def $::env(R83_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set label $::env(R83_LABEL)

proc um {value} {
  return [format %.1f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]]
}

# Count the register clock pins below a net through buffers and inverters,
# and list them under the net's name
proc registers {net top} {
  global listing
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv)_|__clkdlybuf|__dlygate} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          incr count [registers [$out getNet] $top]
        }
      }
    } elseif {[[$iterm getMTerm] getName] in {CLK CLK_N}} {
      puts $listing "$top\t[$inst getName]/[[$iterm getMTerm] getName]"
      incr count
    }
  }
  return $count
}

set listing [open $::env(R83_LISTING) w]
foreach name $::env(R83_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "tap_trees: $label has no net $name"
    continue
  }
  puts "tap_trees: $label $name, [registers $net $name] register clock pins below"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts [format "tap_trees: %s   %s %s/%s (%s) at (%s, %s)" $label [expr {[$iterm isOutputSignal] ? "driver" : "load  "}] \
      [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [um $x] [um $y]]
  }
}
close $listing

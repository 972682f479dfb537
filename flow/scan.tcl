# Scan insertion

# The flow sources this file inside a procedure, so the settings that
# the procedures below read live in the global namespace. ::scan_step
# names the step: swap after the floorplan, stitch after global placement.
set ::scan_block [ord::get_db_block]
set ::scan_core_root u_clock_mux.u_core_merge
set scan_db [ord::get_db]
set scan_chain_count 16
set scan_chain_limit 400
set scan_core_chains 15

# Trace a flop's clock back to its root through buffers, inverters and
# clock gates. Gives {root falling}, with root a port or instance name.
proc scan_clock_root {inst} {
  set iterm [$inst findITerm CLK]
  set falling 0
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
    set falling 1
  }
  if {$iterm eq "NULL"} {
    return [list "" 0]
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $falling]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list "" $falling]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf|s?dlclkp)} $master -> - kind]} {
      return [list [$inst getName] $falling]
    }
    if {[string match *inv* $kind]} {
      set falling [expr {!$falling}]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return [list "" $falling]
}

# Name a flop's domain: core, sys, raw (a leg flop of the clock mux) or
# the root itself where it is none of these
proc scan_domain {inst} {
  lassign [scan_clock_root $inst] root falling
  if {$root in {clk_hi clk_lo} && [string match u_clock_mux.* [$inst getName]]} {
    return raw
  }
  if {$falling} {
    return "$root (falling edge)"
  }
  if {$root eq $::scan_core_root} {
    return core
  }
  if {$root eq "clk_sys"} {
    return sys
  }
  return $root
}

# Give the twin of a flop master, none for a flop without one, or ""
proc scan_twin {master} {
  if {[regexp {^sky130_fd_sc_hd__(df(rtp|stp|xtp|rbp|sbp|bbp)|edfxtp|edfxbp)_(\d)$} $master -> kind - size]} {
    return sky130_fd_sc_hd__s${kind}_$size
  }
  if {[regexp {^sky130_fd_sc_hd__(df|edf|sdf|sedf)} $master]} {
    return none
  }
  return ""
}

proc scan_port_net {name} {
  set bterm [$::scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $bterm connect $net
  }
  return $net
}

if {$::scan_step eq "swap"} {

  # Swap every flop but the mux legs' for its twin
  set scan_en_net [scan_port_net scan_en]
  set swapped 0
  set raw {}
  set failures {}
  foreach inst [$::scan_block getInsts] {
    set master [[$inst getMaster] getName]
    set twin [scan_twin $master]
    if {$twin eq ""} {
      continue
    }
    set domain [scan_domain $inst]
    if {$domain eq "raw"} {
      lappend raw [$inst getName]
      continue
    }
    if {$domain ni {core sys}} {
      lappend failures "[$inst getName] ($master) is clocked from $domain"
      continue
    }
    if {$twin eq "none"} {
      lappend failures "[$inst getName] ($master) has no scan twin"
      continue
    }
    set scan_master [$scan_db findMaster $twin]
    if {$scan_master eq "NULL"} {
      lappend failures "[$inst getName]: no master $twin"
      continue
    }

    # Rebuild the instance under its own name on the twin
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename "$name.unscanned"
    set twin_inst [odb::dbInst_create $::scan_block $scan_master $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $pins {
      [$twin_inst findITerm $pin] connect $net
    }
    [$twin_inst findITerm SCE] connect $scan_en_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $twin_inst setOrient $orient
      $twin_inst setLocation {*}$location
      $twin_inst setPlacementStatus $status
    }
    incr swapped
  }

  puts "scan: $swapped flops swapped for scan flops"
  puts "scan: [llength $raw] flops of the clock mux legs stay unscanned:"
  foreach name [lsort $raw] {
    puts "scan:   $name"
  }
  if {[llength $failures]} {
    foreach line $failures {
      puts "scan: error: $line"
    }
    error "scan: [llength $failures] flops can't be scanned"
  }

} elseif {$::scan_step eq "stitch"} {

  # Collect the scan flops of each domain with their places
  set flops [dict create core {} sys {}]
  set failures {}
  foreach inst [$::scan_block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
      continue
    }
    set domain [scan_domain $inst]
    if {$domain ni {core sys}} {
      lappend failures "[$inst getName] is clocked from $domain"
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $x $y $inst]
  }
  foreach inst [$::scan_block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ni {"" none} && [scan_domain $inst] ne "raw"} {
      lappend failures "[$inst getName] is an unswapped flop"
    }
  }
  if {[llength $failures]} {
    foreach line $failures {
      puts "scan: error: $line"
    }
    error "scan: [llength $failures] flops can't be stitched"
  }

  # Order each domain along a Hilbert curve over the die, so that each
  # piece of the order is a compact patch, and cut it into chains of
  # equal length. Chains 0 to 14 take the clk_core flops and chain 15
  # the clk_sys flops, as the constraints time their ports.
  proc scan_hilbert {size x y} {
    set index 0
    for {set half [expr {$size / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
      set right [expr {($x & $half) > 0}]
      set upper [expr {($y & $half) > 0}]
      incr index [expr {$half * $half * ((3 * $right) ^ $upper)}]
      if {!$upper} {
        if {$right} {
          set x [expr {$size - 1 - $x}]
          set y [expr {$size - 1 - $y}]
        }
        lassign [list $y $x] x y
      }
    }
    return $index
  }

  set die [$::scan_block getDieArea]
  set grid 1024
  set cell [expr {max([$die dx], [$die dy]) / double($grid) + 1}]
  set chains {}
  foreach {domain count} [list core $scan_core_chains sys [expr {$scan_chain_count - $scan_core_chains}]] {
    set keyed {}
    foreach flop [dict get $flops $domain] {
      lassign $flop x y inst
      set column [expr {int(($x - [$die xMin]) / $cell)}]
      set row [expr {int(($y - [$die yMin]) / $cell)}]
      lappend keyed [list [scan_hilbert $grid $column $row] [$inst getName] $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -index 1 $keyed]]
    set total [llength $ordered]
    if {$total > $count * $scan_chain_limit} {
      error "scan: $total $domain flops don't fit $count chains of $scan_chain_limit"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      lappend chains $domain [lmap item [lrange $ordered $first $last] {lindex $item 2}]
    }
  }

  # A synchronizer's first stage: the first flop of a synchronizer wrapper,
  # whose name the database may hold with escaped brackets, or a flop fed
  # straight from a flop of another domain
  proc scan_first_stage {inst} {
    if {[regexp {_sync\.(stage|chain)_q\\?\[0\\?\]} [$inst getName]]} {
      return 1
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
        if {[scan_twin [[$source getMaster] getName]] ne ""} {
          return [expr {[scan_domain $source] ne [scan_domain $inst]}]
        }
      }
    }
    return 0
  }

  # Find the net that a flop drives, making one for an unused output
  proc scan_output_net {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL"} {
      set q [$inst findITerm X]
    }
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::scan_block "[$inst getName].scan_q"]
      $q connect $net
    }
    return $net
  }

  set buffer_master [$scan_db findMaster sky130_fd_sc_hd__buf_2]
  set report {}
  set index 0
  foreach {domain members} $chains {

    # Move a first stage off the end of the chain
    set end [expr {[llength $members] - 1}]
    set spare $end
    while {$spare >= 0 && [scan_first_stage [lindex $members $spare]]} {
      incr spare -1
    }
    if {$spare < 0} {
      error "scan: chain $index holds only first stages"
    }
    if {$spare != $end} {
      set members [concat [lreplace $members $spare $spare] [list [lindex $members $spare]]]
    }

    # Join scan_in to the first flop, past its port buffer if it has
    # one, and each flop to the next
    set source [scan_port_net "scan_in\[$index\]"]
    set loads [$source getITerms]
    if {[llength $loads] == 1 && [string match *__buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set source [scan_output_net [[lindex $loads 0] getInst]]
    }
    set length 0
    set previous ""
    foreach inst $members {
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} {
        $scd disconnect
      }
      $scd connect $source
      set source [scan_output_net $inst]
      if {$previous ne ""} {
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $inst
    }

    # Drive scan_out from the last flop through a buffer in place of the
    # tie that the netlist has there
    set out_net [scan_port_net "scan_out\[$index\]"]
    set ties {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[string match *__buf* [[$driver getMaster] getName]]} {
          set input [$driver findITerm A]
          set old [$input getNet]
          $input disconnect
          $input connect $source
          if {$old ne "NULL"} {
            foreach other [$old getITerms] {
              if {[$other isOutputSignal]} {
                lappend ties [$other getInst]
              }
            }
          }
        } else {
          $iterm disconnect
          lappend ties $driver
          set buffer [odb::dbInst_create $::scan_block $buffer_master "scan_out_buffer_$index"]
          [$buffer findITerm A] connect $source
          [$buffer findITerm X] connect $out_net
          $buffer setLocation {*}[$previous getLocation]
          $buffer setPlacementStatus PLACED
        }
      }
    }
    if {![llength [$out_net getITerms]]} {
      set buffer [odb::dbInst_create $::scan_block $buffer_master "scan_out_buffer_$index"]
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $out_net
      $buffer setLocation {*}[$previous getLocation]
      $buffer setPlacementStatus PLACED
    }

    # Remove a tie that now drives nothing
    foreach tie [lsort -unique $ties] {
      set used 0
      foreach iterm [$tie getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            set used 1
          }
        }
      }
      if {!$used} {
        foreach iterm [$tie getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            $iterm disconnect
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
              odb::dbNet_destroy $net
            }
          }
        }
        odb::dbInst_destroy $tie
      }
    }

    set microns [expr {$length / [$::scan_block getDefUnits]}]
    set line [format "scan: chain %2d %-4s %3d flops, %6d um, %s to %s" $index $domain \
      [llength $members] $microns [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts $line
    lappend report $line
    incr index
  }

  if {[info exists ::env(REPORTS_DIR)]} {
    set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
    puts $file [join $report \n]
    close $file
  }

} else {
  error "scan: set ::scan_step to swap or stitch"
}

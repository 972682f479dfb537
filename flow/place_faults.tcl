# Faulty copies of a placed design

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set fault $::env(FAULT)

# Take the first two macros by name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
lassign [lmap item [lsort -index 0 $macros] {lindex $item 1}] first second
lassign [$first getLocation] x y

# Move a fixed macro, which odb refuses while it is fixed
proc move {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

switch $fault {
  macro_outside {
    # Move the first macro 10 um west of the core
    move $first [expr {[[$block getCoreArea] xMin] - 10000}] $y
  }
  macro_off_grid {
    # Move the first macro by one database unit
    move $first [expr {$x + 1}] $y
  }
  macro_unfixed {
    $first setPlacementStatus PLACED
  }
  macro_overlap {
    # Put the second macro onto the first
    move $second $x $y
  }
  supply_open {
    # Disconnect the power pin of the first cell that has one
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm VPWR]
      if {$iterm ne "NULL" && ![[$inst getMaster] isBlock]} {
        $iterm disconnect
        puts "place-faults: [$inst getName]/VPWR disconnected"
        break
      }
    }
  }
  port_gate_moved {
    # Move the first SRAM port gate 100 um south of its place
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      if {[string match {u_averager.u_sram_*.u_*_gate.u_cell} [string map {\\ {}} [$inst getName]]]} {
        lassign [$inst getLocation] gate_x gate_y
        move $inst $gate_x [expr {$gate_y - 100 * [$block getDefUnits]}]
        puts "place-faults: [$inst getName] moved 100 um south"
        break
      }
    }
  }
  default {
    error "place-faults: no fault $fault"
  }
}
if {$fault eq "macro_overlap"} {
  puts "place-faults: [$second getName] moved onto [$first getName]"
} elseif {[string match macro_* $fault]} {
  puts "place-faults: [$first getName] is [$first getPlacementStatus] at [$first getLocation]"
}

write_db $::env(FAULT_DB)

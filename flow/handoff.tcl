# Hand-off views of the final layout

set platform_dir $::env(FLOW_HOME)/platforms/$::env(PLATFORM)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
file mkdir $out

# Read the layout
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Load one corner only, so that each timing view has its own delays
switch $corner {
  slow {
    set libs $::env(SLOW_LIB_FILES)
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    set name ss_100C_1v60
  }
  fast {
    set libs $::env(FAST_LIB_FILES)
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
    set name ff_n40C_1v95
  }
  default {
    utl::error FLW 40 "unknown corner $corner"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func_hi.sdc

# Extract and write the parasitics of this corner
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $out/mousebird_pca.$name.spef
puts "handoff: wrote mousebird_pca.$name.spef"

# Write the timing view from these parasitics
write_timing_model -library_name mousebird_pca_$name -cell_name mousebird_pca $out/mousebird_pca.$name.lib
puts "handoff: wrote mousebird_pca.$name.lib"

# Views that do not depend on the corner, written once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/mousebird_pca.lef
  puts "handoff: wrote mousebird_pca.lef"
  write_verilog $out/mousebird_pca.v
  puts "handoff: wrote mousebird_pca.v"

  # Record the pin order by edge
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along $x
      } else {
        set edge north
        set along $x
      }
      lappend rows [list $edge $along [$bterm getName] $layer $x $y]
    }
  }
  set handle [open $out/pin_order.txt w]
  puts $handle "# edge position_um port layer x_um y_um, from the final DEF"
  foreach row [lsort -index 1 -real [lsort -index 0 $rows]] {
    puts $handle [format "%-6s %10.3f %-14s %-5s %10.3f %10.3f" {*}$row]
  }
  close $handle
  puts "handoff: wrote pin_order.txt with [llength $rows] pins"
}

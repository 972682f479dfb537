# SDF of the final layout at one corner

set corner $::env(CORNER)
set sdf $::env(SDF)

proc require_file {path} {
  if {![file isfile $path]} {
    error "write_sdf: missing file $path"
  }
  return $path
}

# Load this corner's libraries alone, so that the file holds its delays
foreach lib $::env(CORNER_LIBS) {
  read_liberty [require_file $lib]
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef [require_file $lef]
}
read_def [require_file $::env(LAYOUT_DEF)]

# The mode constraints hold one leg's gate at 0 by case analysis, which
# takes that leg's arcs out of the timing graph. Only the clocks, the
# drivers and the loads of common.sdc are set here, so both legs and the
# scan_clk path keep their delays and the input slews stay as in sign-off.
set clk_hi_period 11.111
if {[info exists ::env(CLK_HI_PERIOD)]} {
  set clk_hi_period $::env(CLK_HI_PERIOD)
}
create_clock -name clk_hi -period $clk_hi_period [get_ports clk_hi]
create_clock -name clk_lo -period 16.667 [get_ports clk_lo]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
create_clock -name clk_sys -period 20.0 [get_ports clk_sys]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Time the set and reset arcs too, so that the file holds their delays
set sta_preset_clear_arcs_enabled 1

# Annotate sign-off's extracted parasitics of this corner
read_spef [require_file $::env(SPEF)]
report_parasitic_annotation

# Write the delays
file mkdir [file dirname $sdf]
write_sdf -digits 4 $sdf
puts "write_sdf: $corner written to $sdf"

# Print the delay from each clock pin to the mux output and to the leaf,
# without the driving cell, for the simulation to compare with. Take the
# early arrivals, because without derates they follow the direct path from
# the pin, where the late fall can come through a leg enable flop.
set targets [list u_clock_mux.u_core_merge/Y]
if {[info exists ::env(LEAF_PIN)] && $::env(LEAF_PIN) ne ""} {
  lappend targets $::env(LEAF_PIN)
}
foreach target $targets {
  foreach clock {clk_hi clk_lo scan_clk} {
    set arrivals {}
    foreach pin [list [get_ports $clock] [get_pins $target]] {
      with_output_to_variable report {report_arrival -digits 4 $pin}
      set rise ""
      set fall ""
      foreach line [split $report \n] {
        set line [string trim $line]
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):} $line -> name value] && $name eq $clock} {
          set rise $value
        }
        if {[regexp {^\((\S+) v\) r \S+ f ([-0-9.]+):} $line -> name value] && $name eq $clock} {
          set fall $value
        }
      }
      if {$rise eq "" || $fall eq ""} {
        error "write_sdf: no arrival of $clock at [get_full_name $pin]"
      }
      lappend arrivals $rise $fall
    }
    lassign $arrivals pin_rise pin_fall rise fall
    puts [format "write_sdf: %s %s pin to %s rise %.4f ns fall %.4f ns" $corner $clock $target \
      [expr {$rise - $pin_rise}] [expr {$fall - $pin_fall}]]
  }
}

# Clock stages of each leg, rise against fall

set corner $::env(CORNER)
set report $::env(REPORT)

proc require_file {path} {
  if {![file isfile $path]} {
    error "duty_stages: missing file $path"
  }
  return $path
}

# Load this corner alone, with the clocks, drivers and loads of the SDF
foreach lib $::env(CORNER_LIBS) {
  read_liberty [require_file $lib]
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef [require_file $lef]
}
read_def [require_file $::env(LAYOUT_DEF)]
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
read_spef [require_file $::env(SPEF)]

# Where DUTY_STAGES_SWAP names them as INSTANCE=MASTER, time the chain
# with those cells resized, on the same wires: an estimate to choose a
# leg's own stage before the layout is built with it
if {[info exists ::env(DUTY_STAGES_SWAP)]} {
  foreach change $::env(DUTY_STAGES_SWAP) {
    lassign [split $change =] name master
    set cell [get_cells $name]
    if {[llength $cell] != 1 || [llength [get_lib_cells */$master]] == 0} {
      error "duty_stages: cannot resize $name to $master"
    }
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    puts "duty_stages: $name resized to $master on the same wires"
  }
}

# Early arrival of one clock edge at a pin, in the sense that the chain
# gives it there; the late one can come through a leg enable flop
proc edge_arrival {pin clock edge sense} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):\S+ f (\S+):\S+$} $line -> name clock_edge rise fall]} {
      continue
    }
    if {$name ne $clock || $clock_edge ne $edge} {
      continue
    }
    set value [expr {$sense eq "rise" ? $rise : $fall}]
    if {$value eq "---"} {
      break
    }
    return $value
  }
  error "duty_stages: no $sense arrival of $clock $edge at [get_full_name $pin]"
}

proc net_load {pin} {
  with_output_to_variable text {report_net -digits 4 [get_nets -of_objects $pin]}
  if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high]} {
    error "duty_stages: no load on the net of [get_full_name $pin]"
  }
  return $high
}

proc inverts {cell} {
  set master [get_property $cell ref_name]
  return [regexp {__(nand|nor|inv|clkinv)} $master]
}

# Find the chain from each clock pin to the mux output by the netlist,
# then from the mux output to the leaf by walking back from the leaf
set mux_output [get_pins u_clock_mux.u_core_merge/Y]
set leaf [get_pins $::env(LEAF_PIN)]
if {[llength $leaf] != 1} {
  error "duty_stages: the leaf $::env(LEAF_PIN) matches [llength $leaf] pins"
}
set tree {}
set pin $leaf
while {[get_full_name $pin] ne [get_full_name $mux_output]} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "duty_stages: no single driver ahead of [get_full_name $pin]"
  }
  set tree [linsert $tree 0 $driver $pin]
  if {[get_full_name $driver] eq [get_full_name $mux_output]} {
    break
  }
  set cell [get_cells -of_objects $driver]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set clock_inputs [lsearch -all -inline -regexp [lmap input $inputs {get_full_name $input}] {/(A|CLK)$}]
  if {[llength $clock_inputs] != 1} {
    error "duty_stages: no clock input on [get_full_name $cell]"
  }
  set pin [get_pins [lindex $clock_inputs 0]]
}

set out [open $report w]
foreach clock {clk_hi clk_lo scan_clk} {
  set chain [list [get_ports $clock]]
  set pin [get_ports $clock]
  while {[get_full_name $pin] ne [get_full_name $mux_output]} {
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set next {}
    foreach load $loads {
      if {[string match u_clock_mux.u_* [get_full_name $load]]} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      error "duty_stages: [llength $next] mux inputs on the net of [get_full_name $pin]"
    }
    set output [get_pins -of_objects [get_cells -of_objects $next] -filter "direction == output"]
    lappend chain [lindex $next 0] $output
    set pin $output
  }
  lappend chain {*}[lrange $tree 1 end]

  # Print each pin's arrival for both edges of the clock, with slew and load
  set sense rise
  set previous {}
  foreach pin $chain {
    set name [get_full_name $pin]
    if {$previous ne ""} {
      set previous_name [get_full_name $previous]
      set same_cell [expr {[string first / $previous_name] >= 0 && [file dirname $previous_name] eq [file dirname $name]}]
      if {$same_cell && [inverts [get_cells -of_objects $previous]]} {
        set sense [expr {$sense eq "rise" ? "fall" : "rise"}]
      }
    }
    set other [expr {$sense eq "rise" ? "fall" : "rise"}]
    set rise_edge [edge_arrival $pin $clock ^ $sense]
    set fall_edge [edge_arrival $pin $clock v $other]
    set master -
    set load -
    if {[string first / $name] < 0} {
      set load [net_load $pin]
    } else {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[get_property $pin direction] ne "input"} {
        set load [net_load $pin]
      }
    }
    puts $out [format "stage %s %s %s %s %s %.4f %.4f %.4f %.4f %s" $clock $corner $name $master $sense \
      $rise_edge $fall_edge [get_property $pin slew_min_$sense] [get_property $pin slew_min_$other] $load]
    set previous $pin
  }
  puts "duty_stages: $clock at $corner, [llength $chain] pins"
}
close $out
puts "duty_stages: wrote $report"

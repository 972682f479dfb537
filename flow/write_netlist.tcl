# Stage database to a netlist

read_db $::env(STAGE_DB)

# Leave out cells without signal pins, such as taps
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni {VPB VNB}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "flow: leaving out [llength $physical] masters without signal pins: [join $physical {, }]"

write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
puts "flow: wrote $::env(STAGE_NETLIST)"

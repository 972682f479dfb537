# Clock mux fence beside the clock pins

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [expr {round($::env(CLOCK_MUX_FENCE_WIDTH) * $dbu)}]
set height [expr {round($::env(CLOCK_MUX_FENCE_HEIGHT) * $dbu)}]
set middle [expr {[$die yCenter]}]

set region [odb::dbRegion_create $block u_clock_mux]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {$middle - $height / 2}] \
  [expr {[$core xMin] + $width}] [expr {$middle + $height / 2}]
set group [odb::dbGroup_create $region u_clock_mux]
set count 0
foreach inst [$block getInsts] {
  if {[string match u_clock_mux.* [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
if {!$count} {
  utl::error FLW 30 "no clock mux cells to fence"
}
puts [format "regions: %d clock mux cells fenced in %.0f x %.0f um at the west edge" $count \
  $::env(CLOCK_MUX_FENCE_WIDTH) $::env(CLOCK_MUX_FENCE_HEIGHT)]

# no rows inside the macro halos, so the logic keeps its distance from the SRAM pins
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# the global placer reads no rows, so the halos are also hard placement blockages: without them it
# left input buffers and tie cells inside the halos of the placed database (engine-place-2)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set hx [expr {round($halo_x * $dbu)}]
set hy [expr {round($halo_y * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $hx, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $hy, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $hx, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $hy, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  puts "halo blockage for [$inst getName]: ($x0 $y0) ($x1 $y1)"
}

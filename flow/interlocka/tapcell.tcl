# rows stop at the engine halo; the wider SRAM halo is completed by hard placement blockages
cut_rows -halo_width_x $::env(ENGINE_HALO) -halo_width_y $::env(ENGINE_HALO)

set block [ord::get_db_block]
set halo [expr {round($::env(SRAM_HALO) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  # the strip between the packet buffers' halos and the west edge is left to routing, since its short rail
  # pieces reach no strap (the smp_clk mux there failed the supply check)
  set core [$block getCoreArea]
  if {$x0 - [$core xMin] < 2 * $halo} {
    set x0 [$core xMin]
  }
  odb::dbBlockage_create $block $x0 [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

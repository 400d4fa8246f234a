# Sample domain in the southwest region (Interlocka-DFE specification, sections Regions and Sample clock).
# Every register on smp_clk_tree, the output of the smp_clk test clock mux, is set on a loose grid in
# the southwest corner of the core beside the sample pads, and the mux at the grid's pad side. They stay
# FIRM through global placement, which pulls their logic towards them, and sample_release.tcl frees them
# for legalization. A placement region for the same cells made the global placer diverge (GPL-0304),
# and without one the timing-driven placer drew them into the packet buffer channels (top-route-1).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set net [$block findNet smp_clk_tree]
if {$net eq "NULL"} {
  error "sample_place: no net smp_clk_tree"
}
set mux ""
set registers {}
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    set mux $inst
  } else {
    lappend registers $inst
  }
}
if {$mux eq "" || [llength $registers] == 0} {
  error "sample_place: smp_clk_tree has no driver or no registers"
}

# the port's capture registers first, so that they take the column nearest the pads
proc capture_first {a b} {
  set a_capture [string match *smp_rx* [$a getName]]
  set b_capture [string match *smp_rx* [$b getName]]
  if {$a_capture != $b_capture} {
    return [expr {$b_capture - $a_capture}]
  }
  return [string compare [$a getName] [$b getName]]
}
set registers [lsort -command capture_first $registers]

# grid in core coordinates: columns 30 um apart from x 40, every second row from y 40, filled column by
# column from the west edge, ten registers a column (76 um), so that about 200 registers take 600 x 76 um
set site 0.48
set row 3.78
set x0 40.0
set y0 40.0
set column_pitch 30.0
set per_column 10
set index 0
foreach inst $registers {
  set column [expr {$index / $per_column}]
  set slot [expr {$index % $per_column}]
  set x [expr {round(($x0 + $column * $column_pitch) / $site) * $site}]
  set y [expr {round(($y0 + $slot * 2 * $row) / $row) * $row}]
  $inst setLocation [expr {[$core xMin] + round($x * $dbu)}] [expr {[$core yMin] + round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr index
}

# the mux at the west edge of the core, level with the smp_clk pad or, where the packet buffers' halo
# blockages cover the edge there, in the first free row below them. It stays FIRM from here on, so that
# legalization moves its neighbours instead (placed, it was pushed 326 um away)
set pad [$block findInst u_pad_smp_clk]
if {$pad eq "NULL"} {
  error "sample_place: no u_pad_smp_clk"
}
set pad_box [$pad getBBox]
set mux_width [[$mux getMaster] getWidth]
set mux_height [[$mux getMaster] getHeight]
set x [expr {[$core xMin] + round(2.0 / $site) * round($site * $dbu)}]
set y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set moved 1
while {$moved} {
  set moved 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x < [$box xMax] && $x + $mux_width > [$box xMin] && $y < [$box yMax] && $y + $mux_height > [$box yMin]} {
      set y [expr {[$box yMin] - $mux_height - round(10.0 * $dbu)}]
      set moved 1
    }
  }
}
set row_height [expr {round($row * $dbu)}]
set y [expr {[$core yMin] + max(0, ($y - [$core yMin]) / $row_height) * $row_height}]
$mux setLocation $x $y
$mux setPlacementStatus FIRM
puts "sample_place: [llength $registers] registers on smp_clk_tree and [$mux getName] held in the southwest region"

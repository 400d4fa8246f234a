# frees the sample-domain registers that sample_place.tcl held through global placement, so that
# legalization and repair may move them
set block [ord::get_db_block]
set net [$block findNet smp_clk_tree]
set released 0
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  # the mux stays where sample_place.tcl put it, beside its pad
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "sample_release: $released cells freed"

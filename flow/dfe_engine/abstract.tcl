# one corner a session, because with several loaded the fast view takes the slow clock-to-output and hides hold at the top
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
set views [file normalize $::env(ENGINE_VIEWS)]
file mkdir $views

# one corner only
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
# the source stage: final (routed, the default), cts (built tree, placement estimates) or placed (global
# placement, ideal clock). Only final views are signed off; the others let the top start early
set source [expr {[info exists ::env(ENGINE_VIEW_SOURCE)] ? $::env(ENGINE_VIEW_SOURCE) : "final"}]
set databases [dict create final 6_final.odb cts 4_cts.odb placed 3_3_place_gp.odb]
if {![dict exists $databases $source]} {
  error "ENGINE_VIEW_SOURCE $source is not one of [dict keys $databases]"
}
read_db $::env(RESULTS_DIR)/[dict get $databases $source]

# port drivers stay out of the views, as write_timing_model would count them into every arc. With a tree,
# every arc carries the clock insertion
set ::engine_views 1
set ::clock_tree_built [expr {$source ne "placed"}]
read_sdc $::env(ENGINE_SDC)
if {$source eq "final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
puts "engine views from $source"
report_clock_min_period

write_timing_model -library_name dfe_engine_$corner -cell_name dfe_engine $views/dfe_engine_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/dfe_engine.lef
}

# Release 1.2 ECO on the base's routed engine: every clock gate's SCE moves onto scan_en (ECO 2). Only
# connections change, so the base layers stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc
set block [ord::get_db_block]
source $::env(ECO_TCL)

# The rerouted nets' guides end at Metal3, but the router also reroutes neighbours in the boxes where it
# repairs, on every layer up to Metal5 (the trial on engine-route-8 moved 51 untouched nets, some of them
# on Metal4 and Metal5). The engine's own metal fill is therefore laid again on all five signal metals.
set eco_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set top_layer Metal3
set removed 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] in $eco_layers} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "eco: $removed fill shapes removed on $eco_layers"

global_route -start_incremental
eco_gate_test_enables [[$block findBTerm scan_en] getNet] [[$block findBTerm test_mode] getNet]
eco_route $top_layer $::env(REPORTS_DIR)

# fill on the ECO's layers only, with the base's rules
set rules $::env(RESULTS_DIR)/fill_eco.json
exec python3 -c "import json, sys; rules = json.load(open(sys.argv\[1\])); rules\['layers'\] = {name: rule for name, rule in rules\['layers'\].items() if name in sys.argv\[3:\]}; json.dump(rules, open(sys.argv\[2\], 'w'), indent=2)" \
  $::env(RESULTS_DIR)/fill_engine.json $rules {*}$eco_layers
density_fill -rules $rules
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

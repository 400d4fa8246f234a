# Metal-only ECO on the base's routed engine: every clock gate's SCE moves onto scan_en (ECO 2), and the
# equalizer start (ECOs 3 and 4). Only connections change, so the base layers stay as they are.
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

# ECO 3: at FF_WORDS = 1 the window's word offset is 0. The fetch addresses and the start cursor see W = 0 in
# place of W = 1, which gives offset 0 there and changes no other W. A net in their cone whose value then
# differs takes an AND with W[1] | W[2] | W[3] | W[4], where that gives its new value at every W.
set words {}
foreach bit {0 1 2 3 4} {
  lappend words [[[$block findInst "ff_words_q\\\[$bit\\\]\$_DFF_PN0_"] findITerm Q] getNet]
}
set cut [eco_cone_cut [lindex $words 0] {^(u_fetch\.pb_addr|u_fetch\.pb_req|u_mac\.operand_a)[^/]*/D$}]
lassign [[[lindex $cut 0] getInst] getLocation] x y
set upper ""
set masked [dict create]
set moved 0
foreach iterm $cut {
  set net [$iterm getNet]
  set table {}
  set new_table {}
  set masked_table {}
  for {set value 0} {$value < 32} {incr value} {
    set seen [expr {$value == 1 ? 0 : $value}]
    set plain_values [dict create]
    set seen_values [dict create]
    foreach bit {0 1 2 3 4} word $words {
      dict set plain_values [$word getName] [expr {($value >> $bit) & 1}]
      dict set seen_values [$word getName] [expr {($seen >> $bit) & 1}]
    }
    lappend table [eco_value $net $plain_values]
    lappend new_table [eco_value $net $seen_values]
    lappend masked_table [expr {[lindex $table end] && ($value >> 1) != 0}]
  }
  if {$new_table eq $table} {
    continue
  }
  if {$new_table ne $masked_table} {
    error "eco: [$net getName] reads $new_table over W = 0 to 31, not its old value AND W\[4:1\] != 0"
  }
  if {$upper eq ""} {
    set low [eco_spare_gate sg13g2_nor2_1 [dict create A [lindex $words 1] B [lindex $words 4]] $x $y eco_words_1_4_n]
    set high [eco_spare_gate sg13g2_nor2_1 [dict create A [lindex $words 2] B [lindex $words 3]] $x $y eco_words_2_3_n]
    set upper [list $low $high]
  }
  if {![dict exists $masked $table]} {
    set stem eco_[string trim [regsub -all {[^A-Za-z0-9]+} [$net getName] _] _]
    set inverted [eco_inverter $net $x $y ${stem}_n]
    dict set masked $table [eco_spare_gate sg13g2_a21oi_1 [dict create A1 $low A2 $high B1 $inverted] $x $y ${stem}_words]
  }
  eco_move_pin $iterm [dict get $masked $table]
  incr moved
  puts "eco: [[$iterm getInst] getName] [[$iterm getMTerm] getName] leaves [$net getName] for [[dict get $masked $table] getName]"
}
if {!$moved} {
  error "eco: no load in the start arithmetic sees W = 1"
}

# ECO 4: the reverse engine starts its cursor on tap 2a. Where the start cursor's compare reads
# init_count[0], it reads init_count[0] ^ reverse_q, by a copy of the gate that takes it there.
set count [[[$block findInst "u_ctrl.init_count\\\[0\\\]\$_DFFE_PN0P_"] findITerm Q] getNet]
set reverse [[[$block findInst "reverse_q\$_DFF_PN0_"] findITerm Q] getNet]
set cut [eco_cone_cut $count {^u_mac\.operand_a[^/]*/D$}]
if {[llength $cut] != 1} {
  error "eco: the start cursor takes init_count\[0\] at [llength $cut] pins, not one"
}
set iterm [lindex $cut 0]
set gate [[eco_driver [$iterm getNet]] getInst]
lassign [$gate getLocation] x y
set inverted [eco_inverter $count $x $y eco_init_count_0_n]
set parity [eco_spare_gate sg13g2_mux2_1 [dict create A0 $count A1 $inverted S $reverse] $x $y eco_init_count_0_reverse]
set inputs [dict create]
set found 0
foreach input [$gate getITerms] {
  if {![$input isInputSignal]} {
    continue
  }
  set net [$input getNet]
  set source $net
  while {[set driver [eco_driver $source]] ne "NULL" && [eco_is_buffer [$driver getInst]]} {
    set source [[[$driver getInst] findITerm A] getNet]
  }
  if {$source eq $count} {
    set net $parity
    incr found
  }
  dict set inputs [[$input getMTerm] getName] $net
}
regexp {^sg13g2_(.+)_\d+$} [[$gate getMaster] getName] -> kind
set spares {inv sg13g2_inv_2 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 mux2 sg13g2_mux2_1}
if {$found != 1 || ![dict exists $spares $kind]} {
  error "eco: [$gate getName] ([[$gate getMaster] getName]) takes init_count\[0\] at $found inputs, and one with a spare of its kind is needed"
}
set copy [eco_spare_gate [dict get $spares $kind] $inputs $x $y eco_start_cursor]
eco_move_pin $iterm $copy
puts "eco: [[$iterm getInst] getName] [[$iterm getMTerm] getName] leaves [$gate getName] for a copy on init_count\[0\] ^ reverse_q"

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

# the flow sources hooks inside a procedure, so values shared with the procs below are global
set ::block [ord::get_db_block]
set block $::block
set core [$block getCoreArea]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set ::core_x [expr {[$core xMin] / double($dbu)}]
set ::core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set middle [expr {[$core dy] / double($dbu) / 2.0}]

# place by lower left corner in core coordinates, on the Metal2 pitch and the row grid
proc place_at {inst x y orient} {
  set x [expr {round(($::core_x + $x) / 0.48) * 0.48}]
  set y [expr {round(($::core_y + $y) / 3.78) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
}

# The packet buffers stand 60 um in from the west edge of the core. Over an SRAM only Metal5 is free, and
# it runs east-west, so without this strip every net between the packet buffer channels had to climb the
# west gap or detour through the pad ring (top-route-1: zero-capacity overflow there and 0.7 pF nets)
set west_strip 60.0

# centre column: u_eng_rev mirrored below the central channel, u_eng_fwd above, both with control pins facing it
set engine_x [expr {880.0 + $west_strip}]
set channel 150.0
set engine_rev [$block findInst u_eng_rev]
set engine_fwd [$block findInst u_eng_fwd]
place_at $engine_rev $engine_x [expr {$middle - $channel / 2 - [height_of $engine_rev]}] MX
place_at $engine_fwd $engine_x [expr {$middle + $channel / 2}] R0

# west column: packet buffers in two facing pairs around 120 um read-register channels, the lower of each pair mirrored
set packet_buffers [instances_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
if {[llength $packet_buffers] != 4} {
  error "expected 4 packet buffer SRAMs, found [llength $packet_buffers]"
}
foreach inst $packet_buffers offset {-840.0 -384.0 50.0 506.0} orient {MX R0 MX R0} {
  place_at $inst $west_strip [expr {$middle + $offset}] $orient
}

# east column: soft-output SRAMs flush with the east edge, pins facing the free band between them
set soft_buffers [instances_of RM_IHPSG13_1P_1024x32_c2_bm_bist]
if {[llength $soft_buffers] != 2} {
  error "expected 2 soft-output SRAMs, found [llength $soft_buffers]"
}
set band 420.0
set soft_upper [lindex $soft_buffers 0]
set soft_lower [lindex $soft_buffers 1]
if {[string match *rev* [$soft_upper getName]]} {
  set soft_upper [lindex $soft_buffers 1]
  set soft_lower [lindex $soft_buffers 0]
}
set soft_width [expr {[[$soft_lower getMaster] getWidth] / double($dbu)}]
place_at $soft_lower [expr {$core_width - $soft_width}] [expr {$middle - $band / 2 - [height_of $soft_lower]}] MX
place_at $soft_upper [expr {$core_width - $soft_width}] [expr {$middle + $band / 2}] R0

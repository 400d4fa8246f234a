set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# io rows
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

set die_side [lindex [ord::get_die_area] 2]
set row_first [expr {$io_offset + $::env(IO_LENGTH)}]
set row_last [expr {$die_side - $row_first}]

# place pads in order, each at the start of its own share of the span
proc spread_pads {row names first last} {
  set gap [expr {($last - $first - [llength $names] * $::env(IO_WIDTH)) / [llength $names]}]
  set position [expr {$first + $gap / 2.0}]
  foreach name $names {
    place_pad -row $row -location [expr {round($position)}] $name
    set position [expr {$position + $::env(IO_WIDTH) + $gap}]
  }
}

proc pack_pads {row names first pitch} {
  set position $first
  foreach name $names {
    place_pad -row $row -location $position $name
    set position [expr {$position + $pitch}]
  }
  return $position
}

# north, west to east: clk takes the slot next to the northwest corner
spread_pads IO_NORTH {
  u_pad_clk
  u_pad_iovdd_0 u_pad_vdd_0 u_pad_vss_0 u_pad_iovss_0
  u_pad_iovdd_1 u_pad_vdd_1 u_pad_vss_1 u_pad_iovss_1
  u_pad_iovdd_2 u_pad_vdd_2 u_pad_vss_2 u_pad_iovss_2
  u_pad_iovdd_3 u_pad_vdd_3 u_pad_vss_3
} $row_first $row_last

# west, south to north: the sample port is packed at 90 um from the southwest corner, smp_clk among its data
set packed_pitch 90
set sample_end [pack_pads IO_WEST {
  u_pad_smp_valid u_pad_smp_tag_0 u_pad_smp_tag_1
  u_pad_smp_data_0 u_pad_smp_data_1 u_pad_smp_data_2 u_pad_smp_data_3
  u_pad_smp_clk
  u_pad_smp_data_4 u_pad_smp_data_5 u_pad_smp_data_6 u_pad_smp_data_7
} [expr {$row_first + 10}] $packed_pitch]
spread_pads IO_WEST {u_pad_vdd_4 u_pad_vss_4 u_pad_iovdd_4 u_pad_iovss_3} $sample_end $row_last

# east, south to north: the output port is centred on the die, facing the free band
set output_pads {
  u_pad_out_data_0 u_pad_out_data_1 u_pad_out_data_2 u_pad_out_data_3
  u_pad_out_valid u_pad_out_sop u_pad_out_clk u_pad_out_ready
  u_pad_out_data_4 u_pad_out_data_5 u_pad_out_data_6 u_pad_out_data_7
}
set output_first [expr {round(($die_side - [llength $output_pads] * $packed_pitch) / 2.0)}]
spread_pads IO_EAST {u_pad_vdd_5 u_pad_vss_5} $row_first $output_first
set output_end [pack_pads IO_EAST $output_pads $output_first $packed_pitch]
spread_pads IO_EAST {u_pad_iovdd_5 u_pad_iovss_4} $output_end $row_last

# south, west to east
spread_pads IO_SOUTH {
  u_pad_rst_n u_pad_status_0 u_pad_status_1 u_pad_scan_en u_pad_test_mode
  u_pad_vdd_6 u_pad_vss_6 u_pad_iovss_5
  u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_in_3
  u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2 u_pad_scan_out_3
} $row_first $row_last

# corners and fillers
# every gap gets filler, since the kit's supply pads break its rules where they abut another pad
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# bond pads and port terminals
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
place_io_terminals -allow_non_top_layer u_pad_*/pad

# place_io_terminals puts each signal port on the pad pin's highest shape, TopMetal2, above the signal layers'
# top (Metal5, Interlocka-DFE specification, section Power). The pad pin has the same
# rectangle on every layer from Metal2 up, so the port is moved down to its Metal5 shape
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$boxes eq {}} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $metal5 {*}$box
    }
    $bpin setPlacementStatus $status
    incr moved
  }
}
puts "pad.tcl: $moved port terminals moved from TopMetal2 to Metal5"
remove_io_rows

set ::failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

proc warnings_in {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {WARNING (STA|ORD|ODB)-[0-9]+} $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

# database and libraries
set odb $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints as the flow reads them, where any warning means a name that matches nothing or a rejected command
utl::teeStringBegin
read_sdc $::env(ENGINE_SDC)
set read_log [utl::teeStringEnd]
foreach line [warnings_in $read_log] {
  fail "constraints: $line"
}

# endpoints, except scan data and enable pins that have no net until the chains are stitched
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay
set setup_log [utl::teeStringEnd]
set section ""
set unstitched 0
set spare_flops 0
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  # the database keeps bus brackets escaped
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
  set pin_name [file tail $name]
  if {[string match "*unconstrained endpoint*" $section] && $inst ne "NULL" && $pin_name in {SCD SCE}
      && [[$inst findITerm $pin_name] getNet] eq "NULL"} {
    incr unstitched
    continue
  }
  if {[string match "*unclocked*" $section] && $inst ne "NULL" && [regexp {^spare_\d+_\d+$} [$inst getName]]
      && $pin_name eq "CLK" && [string match spare_* [[[$inst findITerm CLK] getNet] getName]]} {
    incr spare_flops
    continue
  }
  fail "check_setup: $section $name"
}
if {$unstitched > 0} {
  puts "note: $unstitched unconnected scan pins (SCD, SCE) are left to scan stitching and not judged here"
}
if {$spare_flops > 0} {
  puts "note: $spare_flops spare flops keep their clock on a tie until the tree is built, and are not judged here"
}

# sign-off modes, read after the checks above so that their case analysis leaves the flow mode alone
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  utl::teeStringBegin
  read_sdc $::env(ENGINE_SDC)
  set read_log [utl::teeStringEnd]
  foreach line [warnings_in $read_log] {
    fail "constraints in $mode: $line"
  }
}
unset ::env(SIGNOFF_MODE)

# macros: placed, inside the core, on the manufacturing grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macro found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supply pins on a supply net of their own kind
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 10 || [[$inst getMaster] isBlock]} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "$open_pins supply pins in all are open or on the wrong net"
}

# grid connectivity of each supply net, fixed objects only, since globally placed cells are not on their rows yet
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
    continue
  }
  incr supplies
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "check_power_grid on [$net getName]: $message"
  }
}
if {$supplies < 2} {
  fail "expected a power and a ground net, found $supplies supply nets"
}

if {$::failures > 0} {
  puts "check_placed: $::failures failures in $odb"
  exit 1
}
set marker [open $::env(RESULTS_DIR)/check_placed.pass w]
puts $marker $odb
close $marker
puts "check_placed: passed for $odb"

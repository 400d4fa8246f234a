#!/bin/sh
# restart under sta, which takes no script arguments, so they travel in the environment \
exec env BOARD_TIMING_ARGS="$*" BOARD_TIMING_ROOT="$(cd "$(dirname "$0")/.." && pwd)" sta -no_splash -exit -threads 2 "$0"

# usage: scripts/board_timing.tcl RUN
# RUN names the sign-off run whose outputs lie in build/signoff, for example top-route-6

set arguments [expr {[info exists ::env(BOARD_TIMING_ARGS)] ? $::env(BOARD_TIMING_ARGS) : {}}]
set root [expr {[info exists ::env(BOARD_TIMING_ROOT)] ? $::env(BOARD_TIMING_ROOT) : [pwd]}]
set script [file normalize [info script]]

proc fail {message} {
  puts "FAIL board_timing: $message"
  exit 1
}

# sign-off runs of the variant; the ECO's runs are NAME_eco
set variant [expr {[info exists ::env(RELEASE_VARIANT)] ? $::env(RELEASE_VARIANT) : "base"}]
if {$variant ni {base eco}} {
  fail "RELEASE_VARIANT is $variant, not base or eco"
}
set suffix [dict get {base "" eco _eco} $variant]
set build $root/build/scripts/board_timing$suffix
set output $root/doc/board_timing_figures.rst

set corners {slow fast}
set modes {func shift}

# port groups: name, mode, direction, ports, reference clock, timed checks
# rst_n has no hold check, because its release is bounded by a max delay and its hold is a false path
set groups {
  sample    func  in  {smp_data[*] smp_tag[*] smp_valid} smp_clk {setup hold}
  output    func  out {out_data[*] out_valid out_sop}    out_clk {setup hold}
  out_ready func  in  {out_ready}                        out_clk {setup hold}
  status    func  out {status[*]}                        clk     {setup hold}
  rst_n     func  in  {rst_n}                            clk     {setup}
  scan_in   shift in  {scan_in[*]}                       clk     {setup hold}
  scan_en   shift in  {scan_en}                          clk     {setup hold}
  scan_out  shift out {scan_out[*]}                      clk     {setup hold}
  rst_n     shift in  {rst_n}                            clk     {setup}
}

# levels that the SDC holds by case analysis: name, mode, ports, level
set static_levels {
  scan_en   func  {scan_en}     0
  test_mode func  {test_mode}   0
  scan_out  func  {scan_out[*]} 0
  test_mode shift {test_mode}   1
}

# One session per corner and mode. This sta keeps modes apart with set_mode and define_scene, but a
# scene defined that way loses the ports' set_load, so the 10 pF board load would be missing.
if {[lindex $arguments 0] eq "-session"} {
  set corner [lindex $arguments 1]
  set mode [lindex $arguments 2]
  set figures_file [lindex $arguments 3]

  # libraries of the corner, as scripts/flat_timing.tcl reads them
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set stdcell_lib [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set sram_lib [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  set io_lib [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell_lib.lib \
    $kit/sg13g2_io/lib/sg13g2_io_$io_lib.lib]
  foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${sram}_$sram_lib.lib
  }
  foreach library $libraries {
    if {![file readable $library]} {
      fail "no Liberty file $library"
    }
  }

  # sign-off netlists and extracted parasitics of both levels
  set signoff_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  foreach level {dfe_engine interlocka} {
    set netlist($level) $root/build/signoff/$level$suffix/layout/final.v
    set spef($level) $root/build/signoff/$level$suffix/parasitics/$signoff_corner.spef
    foreach file [list $netlist($level) $spef($level)] {
      if {![file readable $file]} {
        fail "no sign-off output $file"
      }
    }
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlist(dfe_engine)
  read_verilog $netlist(interlocka)
  link_design interlocka
  foreach instance {u_eng_fwd u_eng_rev} {
    set cell [get_cells $instance]
    if {[llength $cell] != 1 || [get_property $cell is_hierarchical] != 1} {
      fail "$instance is not linked as the engine's netlist"
    }
  }

  # one flat SPEF, since a net across an engine pin read from two files keeps only the top's part
  set flat_spef $build/flat_${corner}_$mode.spef
  if {[catch {exec python3 $root/scripts/flat_spef.py --top $spef(interlocka) \
        --block $spef(dfe_engine) u_eng_fwd u_eng_rev --output $flat_spef 2>@1} message]} {
    fail "cannot merge the SPEF files: $message"
  }
  sta::redirect_string_begin
  set read_error [catch {read_spef $flat_spef} read_result]
  set text [sta::redirect_string_end]
  if {$read_error || !$read_result || [regexp -line {^(Warning|Error)} $text]} {
    fail "$flat_spef does not read cleanly: $read_result $text"
  }

  # constraints of the mode
  set ::env(SIGNOFF_MODE) $mode
  set sdc $root/constraints/interlocka.sdc
  if {![file readable $sdc]} {
    fail "no SDC at $sdc"
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set handle [open $figures_file w]
  proc record {name value} {
    puts $::handle "$name $value"
  }
  proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
  }

  # port delays as the timer holds them, read back from its own SDC
  set written $build/${corner}_$mode.sdc
  write_sdc -digits 4 $written
  set sdc_handle [open $written]
  foreach line [split [read $sdc_handle] \n] {
    if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]} \
        $line -> kind value clock options port]} {
      continue
    }
    set sides {min max}
    if {[string match *-min* $options]} {
      set sides min
    } elseif {[string match *-max* $options]} {
      set sides max
    }
    foreach side $sides {
      set port_delay($port,$side) $value
    }
    set port_clock($port) $clock
  }
  close $sdc_handle

  proc group_delay {name ports reference side} {
    set values {}
    foreach port $ports {
      if {![info exists ::port_clock($port)] || ![info exists ::port_delay($port,$side)]} {
        fail "$name: $port has no port delay in the SDC"
      }
      if {$::port_clock($port) ne $reference} {
        fail "$name: $port is constrained against $::port_clock($port), not $reference"
      }
      lappend values $::port_delay($port,$side)
    }
    set values [lsort -unique -real $values]
    if {[llength $values] != 1} {
      fail "$name: ports differ in their $side delay ($values)"
    }
    return [lindex $values 0]
  }

  # setup and hold per group, worst over its ports; every port must have a constrained path
  foreach {name group_mode direction patterns reference checks} $groups {
    if {$group_mode ne $mode} {
      continue
    }
    set ports {}
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        lappend ports [get_full_name $port]
      }
    }
    if {$ports eq {}} {
      fail "$name: no port matches $patterns"
    }
    set key ${name}_$mode
    record ${key}_period_ns [format %.3f [get_property [get_clocks $reference] period]]
    foreach check $checks {
      set path_kind [dict get {setup max hold min} $check]
      set side [dict get {setup max hold min} $check]
      set delay [group_delay $name $ports $reference $side]
      record ${key}_${side}_delay_ns $delay
      set worst ""
      foreach port $ports {
        set direction_flag [dict get {in -from out -to} $direction]
        set ends [find_timing_paths -path_delay $path_kind $direction_flag [get_ports $port]]
        if {$ends eq {}} {
          fail "$name: no constrained $check path [dict get {in from out to} $direction] $port in mode $mode"
        }
        foreach end $ends {
          if {$direction eq "out" && [get_name [$end target_clk]] ne $reference} {
            fail "$name: $port is captured by [get_name [$end target_clk]], not $reference"
          }
          set slack [$end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      record ${key}_${check}_ns [ns $worst]
    }

    # output transition at the pad pin, in the pad library's 10-90% thresholds
    if {$direction eq "out"} {
      foreach edge {rise fall} {
        set slowest ""
        foreach port $ports {
          set pad_pin [get_pins -quiet u_pad_[string map {[ _ ] {}} $port]/pad]
          if {[llength $pad_pin] != 1} {
            fail "$name: no pad pin for $port"
          }
          set slew [get_property $pad_pin slew_max_$edge]
          if {![string is double -strict $slew]} {
            fail "$name: cannot read the $edge transition of $port"
          }
          if {$slowest eq "" || $slew > $slowest} {
            set slowest $slew
          }
        }
        record ${key}_transition_${edge}_ns [format %.3f $slowest]
      }
    }
  }

  # case analysis levels
  foreach {name level_mode patterns level} $static_levels {
    if {$level_mode ne $mode} {
      continue
    }
    foreach port [get_ports $patterns] {
      set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
      if {$value ne $level} {
        fail "[get_full_name $port] reads $value in mode $mode, not $level"
      }
    }
    record ${name}_${mode}_level $level
  }

  # clock periods, and out_clk at its pin against clk at its pin
  foreach clock [all_clocks] {
    record clock_[get_name $clock]_${mode}_period_ns [format %.3f [get_property $clock period]]
  }
  if {$mode eq "func"} {
    sta::redirect_string_begin
    sta::report_arrival [sta::get_port_pin [get_ports out_clk]]
    set text [sta::redirect_string_end]
    if {![regexp {\(out_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> rise_early rise_late]
        || ![regexp {\(out_clk v\) r \S+ f (-?[0-9.]+):(-?[0-9.]+)} $text -> fall_early fall_late]} {
      fail "cannot read the out_clk edges from: $text"
    }
    # the falling edge comes from the clk edge two periods after the rise
    set half [expr {[get_property [get_clocks out_clk] period] / 2.0}]
    set fall_early [expr {$fall_early - $half}]
    set fall_late [expr {$fall_late - $half}]
    record out_clk_rise_early_ns [format %.2f $rise_early]
    record out_clk_rise_late_ns [format %.2f $rise_late]
    record out_clk_fall_early_ns [format %.2f $fall_early]
    record out_clk_fall_late_ns [format %.2f $fall_late]
    set period [get_property [get_clocks out_clk] period]
    set high_early [expr {$half + $fall_early - $rise_early}]
    set high_late [expr {$half + $fall_late - $rise_late}]
    record out_clk_high_min_ns [format %.2f [expr {min($high_early, $high_late)}]]
    record out_clk_high_max_ns [format %.2f [expr {max($high_early, $high_late)}]]
    record out_clk_duty_min_pct [format %.1f [expr {100.0 * min($high_early, $high_late) / $period}]]
    record out_clk_duty_max_pct [format %.1f [expr {100.0 * max($high_early, $high_late) / $period}]]
    foreach edge {rise fall} {
      set slew [get_property [get_pins u_pad_out_clk/pad] slew_max_$edge]
      if {![string is double -strict $slew]} {
        fail "cannot read the $edge transition of out_clk"
      }
      record out_clk_transition_${edge}_ns [format %.3f $slew]
    }
  }

  close $handle
  exit 0
}

# main session: one child session per corner and mode, then the include file
set run [lindex $arguments 0]
if {[llength $arguments] != 1 || ![regexp {^[a-z0-9][a-z0-9.-]*$} $run]} {
  fail "usage: board_timing.tcl RUN (the sign-off run, for example top-route-6)"
}
file mkdir $build

# The ECO's figures must come from a sign-off run of the ECO'd top, so its database is looked up among the
# run's inputs, and the sheet names it with the sha256 that sign-off recorded.
if {$variant eq "eco"} {
  set report $root/build/signoff/interlocka$suffix/report.json
  set database build/interlocka/results/ihp-sg13g2/interlocka/eco/6_final.odb
  if {[catch {exec python3 -c {import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])} \
        $report $database} checksum] || ![regexp {^[0-9a-f]{64}$} $checksum]} {
    fail "sign-off run in [file dirname $report] did not read $database"
  }
  puts "eco: sign-off outputs of build/signoff/interlocka$suffix and build/signoff/dfe_engine$suffix,\
    top database $database (sha256 [string range $checksum 0 15]...)"
}

foreach corner $corners {
  foreach mode $modes {
    set figures_file $build/${corner}_$mode.txt
    set log $build/${corner}_$mode.log
    file delete -force $figures_file
    set ::env(BOARD_TIMING_ARGS) [list -session $corner $mode $figures_file]
    set ::env(BOARD_TIMING_ROOT) $root
    set status [catch {exec sta -no_splash -exit -threads 2 $script > $log 2>@1} message]
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {[regexp -line {^FAIL board_timing: .*$} $text line]} {
      fail "$corner $mode: [string range $line 19 end]"
    }
    if {$status != 0 || ![file readable $figures_file]} {
      fail "$corner $mode: the session stopped without figures (see $log)"
    }
    set handle [open $figures_file]
    foreach line [split [read $handle] \n] {
      if {$line eq ""} {
        continue
      }
      if {[llength $line] != 2} {
        fail "unparsed line in $figures_file: $line"
      }
      set figure($corner,[lindex $line 0]) [lindex $line 1]
    }
    close $handle
    puts "$corner $mode: figures from $log"
  }
}

proc value {corner name} {
  if {![info exists ::figure($corner,$name)]} {
    fail "no figure $name at the $corner corner"
  }
  return $::figure($corner,$name)
}
proc signed {value} {
  format %+.3f $value
}
proc number {value} {
  set text [format %.3f $value]
  if {$text eq "-0.000"} {
    set text 0.000
  }
  return $text
}
proc span {low high} {
  expr {$low eq $high ? $low : "$low to $high"}
}

foreach name [lsort [array names figure]] {
  lassign [split $name ,] corner key
  puts "FIGURE board_${key}_$corner $figure($name)"
}

# include file
set lines {}
if {$variant eq "base"} {
  lappend lines ".. Generated by scripts/board_timing.tcl from the sign-off outputs of $run; do not edit."
  lappend lines ".. Regenerate with: make board-timing RUN=$run"
} else {
  lappend lines ".. Generated by scripts/board_timing.tcl from the sign-off outputs of $run, variant $variant, on\
    $database (sha256 [string range $checksum 0 15]...); do not edit."
  lappend lines ".. Regenerate with: make board-timing RELEASE_VARIANT=$variant RUN=$run"
}
lappend lines ""

proc table {title header rows} {
  upvar lines lines
  lappend lines ".. list-table:: $title" "   :header-rows: 1" ""
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      lappend lines [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  lappend lines ""
}

proc group_label {patterns} {
  join [lmap pattern $patterns {string cat "``" $pattern "``"}] ", "
}

# clocks
set rows {}
lappend rows [list "``clk`` period, ``func`` and ``shift``" \
  "[number [value slow clock_clk_func_period_ns]] and [number [value slow clock_clk_shift_period_ns]] ns" \
  "[number [value fast clock_clk_func_period_ns]] and [number [value fast clock_clk_shift_period_ns]] ns"]
lappend rows [list "``smp_clk`` period, ``func``" "[number [value slow clock_smp_clk_func_period_ns]] ns" \
  "[number [value fast clock_smp_clk_func_period_ns]] ns"]
lappend rows [list "``out_clk`` period, ``func``" "[number [value slow clock_out_clk_func_period_ns]] ns" \
  "[number [value fast clock_out_clk_func_period_ns]] ns"]
foreach edge {rise fall} {
  set row [list "``out_clk`` $edge after ``clk`` rises at its pin"]
  foreach corner $corners {
    lappend row "[span [value $corner out_clk_${edge}_early_ns] [value $corner out_clk_${edge}_late_ns]] ns"
  }
  lappend rows $row
}
set row [list "``out_clk`` high time"]
foreach corner $corners {
  lappend row "[span [value $corner out_clk_high_min_ns] [value $corner out_clk_high_max_ns]] ns"
}
lappend rows $row
set row [list "``out_clk`` duty cycle"]
foreach corner $corners {
  lappend row "[span [value $corner out_clk_duty_min_pct] [value $corner out_clk_duty_max_pct]]%"
}
lappend rows $row
set row [list "``out_clk`` transition into 10 pF, rise and fall (10% to 90%)"]
foreach corner $corners {
  lappend row "[number [value $corner out_clk_transition_rise_ns]] and [number [value $corner out_clk_transition_fall_ns]] ns"
}
lappend rows $row
table "Clocks at the pins, $run" {Figure Slow Fast} $rows

# inputs and outputs of each mode
foreach mode $modes {
  set input_rows {}
  set output_rows {}
  foreach {name group_mode direction patterns reference checks} $groups {
    if {$group_mode ne $mode} {
      continue
    }
    set key ${name}_$mode
    foreach corner $corners {
      set setup [value $corner ${key}_setup_ns]
      set late [value $corner ${key}_max_delay_ns]
      if {"hold" in $checks} {
        set hold [value $corner ${key}_hold_ns]
        set early [value $corner ${key}_min_delay_ns]
      }
      if {$direction eq "in"} {
        if {"hold" in $checks} {
          set constrained "[span [number $early] [number $late]] ns after ``$reference``"
          set latest [number [expr {$late + $setup}]]
          set earliest [number [expr {$early - $hold}]]
          set hold [signed $hold]
        } else {
          set constrained "max delay from the pin, no hold check"
          set latest "asynchronous"
          set earliest "asynchronous"
          set hold "not timed"
        }
        lappend input_rows [list [group_label $patterns] $constrained $corner [signed $setup] $hold $latest $earliest]
      } else {
        set period [value $corner ${key}_period_ns]
        set window "[number [expr {$hold - $early}]] to [number [expr {$period - $late - $setup}]]"
        set transition "[number [value $corner ${key}_transition_rise_ns]] and [number [value $corner ${key}_transition_fall_ns]]"
        lappend output_rows [list [group_label $patterns] "setup [number $late] ns, hold [number [expr {-$early}]] ns at ``$reference``" \
          $corner [signed $setup] [signed $hold] $window $transition]
      }
    }
  }
  table "Inputs in ``$mode``, $run" \
    {Ports Constrained Corner "Setup margin (ns)" "Hold margin (ns)" "Latest arrival accepted (ns after the edge)" "Earliest change accepted (ns after the edge)"} \
    $input_rows
  table "Outputs in ``$mode``, $run" \
    {Ports "Constrained at the receiver" Corner "Setup margin (ns)" "Hold margin (ns)" "Outputs change (ns after the edge)" "Transition, rise and fall (ns, 10% to 90%)"} \
    $output_rows
}

# case analysis levels
set rows {}
foreach {name level_mode patterns level} $static_levels {
  foreach corner $corners {
    value $corner ${name}_${level_mode}_level
  }
  lappend rows [list [group_label $patterns] "``$level_mode``" [expr {$level ? "high" : "low"}]]
}
table "Static levels, $run" {Ports Mode Level} $rows

set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts "PASS board_timing: wrote [file tail $output] from $run"

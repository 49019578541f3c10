# Hold delay cells of a routed partition, by the check each one serves
#
#   DELAY_ODB        the routed layout
#   DELAY_SPEF_DIR   sign-off's parasitics of that layout, one SPEF a corner
#   DELAY_MODE       func or shift (constraints/fec_core.<mode>.sdc)
#   DELAY_OUT        one line a delay cell and one an endpoint, tab-separated
#   DELAY_STAGES     optional "stage odb ..." pairs, earliest first: a cell is
#                    put down to the first stage whose layout holds its name
#
# With DELAY_TABLES (the DELAY_OUT files of both modes) and DELAY_REPORT
# instead, the script writes the report from them and times nothing.

proc field {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "delay_cells: $name is not set"
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

set root [file normalize [file join [file dirname [info script]] ..]]
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}


# report from the tables

proc median {values} {
  if {![llength $values]} { return "" }
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc print_row {out widths values} {
  set cells {}
  foreach width $widths value $values { lappend cells [format "%-${width}s" $value] }
  puts $out [string trimright [join $cells "  "]]
}

proc print_table {out title header widths rows} {
  puts $out "\n$title\n"
  print_row $out $widths $header
  print_row $out $widths [lmap width $widths { string repeat - $width }]
  foreach values $rows { print_row $out $widths $values }
}

# Each cell's worst hold check over the modes' tables
proc read_tables {files} {
  set cells [dict create]
  set paths [dict create]
  foreach file $files {
    set in [open $file]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    if {[lindex $lines end] ne "# end"} { error "delay_cells: $file is incomplete" }
    if {![regexp {^# mode (\S+),} [lindex $lines 0] -> mode]} { error "delay_cells: $file names no mode" }
    foreach line [lrange $lines 1 end-1] {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        end continue
        cell {
          set name [lindex $fields 1]
          set slack [lindex $fields 5]
          if {$slack eq ""} { set slack 1e9 }
          if {![dict exists $cells $name] || $slack < [dict get $cells $name slack]} {
            dict set cells $name [dict create mode $mode stage [lindex $fields 2] unit [lindex $fields 3] \
              corner [lindex $fields 4] slack $slack end [lindex $fields 6] end_kind [lindex $fields 7] \
              start [lindex $fields 8] start_kind [lindex $fields 9] delay [lindex $fields 10] \
              reaches [lindex $fields 11] meet [lindex $fields 12] clocks [lrange $fields 13 end]]
          }
        }
        default { error "delay_cells: cannot read '$line' in $file" }
      }
    }
  }
  return $cells
}

proc write_report {files report_file} {
  set cells [read_tables $files]
  set out [open $report_file w]
  puts $out "Hold delay cells (sg13g2_dlygate*) of the final partition: [dict size $cells]"
  puts $out "Tables: [join $files {, }]"
  puts $out "Each cell is counted once, under the worst hold check through it over both modes and"
  puts $out "both corners. Slack without cells is that check's slack less the delay of every delay"
  puts $out "cell on its path, as the timer gives them."

  # classes
  set classes [dict create]
  dict for {name cell} $cells {
    dict with cell {
      dict lappend classes [list $end_kind $start_kind $mode $corner] [list $slack $delay [expr {$slack - $delay}]]
    }
  }
  set rows {}
  foreach key [lsort [dict keys $classes]] {
    set records [dict get $classes $key]
    lappend rows [list {*}$key [llength $records] [tcl::mathfunc::min {*}[lmap record $records { lindex $record 0 }]] \
      [median [lmap record $records { lindex $record 0 }]] [median [lmap record $records { lindex $record 1 }]] \
      [format %.4f [median [lmap record $records { lindex $record 2 }]]]]
  }
  set rows [lsort -integer -decreasing -index 4 $rows]
  print_table $out "Classes" {end start mode corner cells "worst slack" "median slack" "median delay" "median slack without"} \
    {12 12 5 6 5 11 12 12 20} $rows

  # stage by end kind
  set stages [dict create]
  set kinds {}
  dict for {name cell} $cells {
    dict incr stages [list [dict get $cell stage] [dict get $cell end_kind]]
    lappend kinds [dict get $cell end_kind]
  }
  set kinds [lsort -unique $kinds]
  set rows {}
  foreach stage {cts eco_1 eco_2 ""} {
    set counts [lmap kind $kinds { expr {[dict exists $stages [list $stage $kind]] ? [dict get $stages [list $stage $kind]] : 0} }]
    if {[tcl::mathop::+ 0 {*}$counts]} { lappend rows [list [expr {$stage eq "" ? "unknown" : $stage}] {*}$counts [tcl::mathop::+ {*}$counts]] }
  }
  print_table $out "Stage that added the cell, by end kind" [list stage {*}$kinds all] \
    [lrepeat [expr {[llength $kinds] + 2}] 12] $rows

  # units
  set units [dict create]
  dict for {name cell} $cells { dict incr units [dict get $cell unit] }
  set rows [lsort -integer -decreasing -index 1 [lmap unit [dict keys $units] { list $unit [dict get $units $unit] }]]
  print_table $out "Units" {unit cells} {36 5} $rows

  # scan shift: where the two flops' clock trees meet
  set levels [dict create]
  set shift 0
  dict for {name cell} $cells {
    if {[dict get $cell end_kind] ne "scan_data" || [dict get $cell start_kind] ne "register"} continue
    incr shift
    set meet [dict get $cell meet]
    dict incr levels [expr {$meet eq "" ? "apart" : $meet}]
  }
  set rows [lmap level [lsort -dictionary [dict keys $levels]] { list $level [dict get $levels $level] }]
  print_table $out "Register to SCD ($shift cells, either mode): levels above the leaf net where the two flops' clock trees meet (0: one leaf net)" \
    {level cells} {6 5} $rows

  # launch to capture skew of the paths through the cells
  set paths [dict create]
  dict for {name cell} $cells {
    if {[dict get $cell start_kind] ne "register" || [llength [dict get $cell clocks]] != 2} continue
    lassign [dict get $cell clocks] launch capture
    dict set paths [list [dict get $cell start] [dict get $cell end]] [expr {1000 * ($capture - $launch)}]
  }
  set skews [dict values $paths]
  set rows {}
  foreach limit {0 50 100 200 300} {
    lappend rows [list "> $limit ps" [llength [lmap skew $skews { if {$skew > $limit} { set skew } else continue }]]]
  }
  lappend rows [list "median" [format %.0f [median $skews]]] [list "largest" [format %.0f [tcl::mathfunc::max {*}$skews]]]
  print_table $out "Capture clock later than launch, register to register paths of the cells ([llength $skews] paths)" \
    {skew paths} {12 6} $rows
  close $out
  puts "wrote $report_file"
}

if {[info exists ::env(DELAY_TABLES)]} {
  write_report $::env(DELAY_TABLES) [field DELAY_REPORT]
  return
}

set mode [field DELAY_MODE]
set sdc $root/constraints/fec_core.$mode.sdc
set spef_dir [field DELAY_SPEF_DIR]
set odb [field DELAY_ODB]
set out_file [field DELAY_OUT]

# inputs: a missing one stops the run
set inputs [list $odb $sdc]
dict for {corner pvt} $corners {
  lappend inputs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$pvt.lib $spef_dir/$pvt.spef
  foreach macro $srams {
    lappend inputs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
  }
}
foreach input $inputs {
  if {![file readable $input]} { error "delay_cells: cannot read $input" }
}

# design, as sign-off times it
define_corners {*}[dict keys $corners]
dict for {corner pvt} $corners {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$pvt.lib
  foreach macro $srams {
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
  }
}
read_db $odb
set block [ord::get_db_block]

# The SDC's port budgets read the clock tree, so the parasitics go in before
# it, and again after it for the loads that it sets
proc read_parasitics {} {
  dict for {corner pvt} $::corners { read_spef -corner $corner $::spef_dir/$pvt.spef }
}
read_parasitics
set ::clock_tree_built 1
set here [pwd]
cd $root
source $sdc
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# delay cells and the stage that added each
set delay_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    dict set delay_cells [$inst getName] [dict create stage ""]
  }
}
puts "delay cells: [dict size $delay_cells]"
if {[info exists ::env(DELAY_STAGES)]} {
  foreach {stage file} $::env(DELAY_STAGES) {
    set database [odb::dbDatabase_create]
    odb::read_db $database $file
    foreach inst [[[$database getChip] getBlock] getInsts] {
      set name [$inst getName]
      if {[dict exists $delay_cells $name] && [dict get $delay_cells $name stage] eq ""} {
        dict set delay_cells $name stage $stage
      }
    }
    odb::dbDatabase_destroy $database
  }
}

# Pins that a delay cell's output reaches through buffers, inverters and
# other delay cells
proc transparent {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc reached {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[transparent $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[reached [$output getNet]] }
      }
    } else {
      lappend found [$iterm getName /]
    }
  }
  foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
  return $found
}

set output_pins [dict create]
dict for {name record} $delay_cells {
  set inst [$block findInst $name]
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  dict set output_pins $name/X $name
  dict set delay_cells $name reaches [lsort -unique [reached [$output getNet]]]
}

# Kinds of the ends of a check
proc macro {pin} {
  expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}
}

proc end_kind {pin} {
  if {[$pin is_top_level_port]} { return output_port }
  if {[macro $pin]} { return sram_input }
  set port [lindex [split [get_full_name $pin] /] end]
  set kinds {D data SCD scan_data SCE scan_enable RESET_B removal GATE clock_gate}
  if {[dict exists $kinds $port]} { return [dict get $kinds $port] }
  return other_$port
}

proc start_kind {pin} {
  if {[$pin is_top_level_port]} { return input_port }
  if {[macro $pin]} { return sram_output }
  return register
}

# Clock arrivals and delay through delay cells, read from the timer's own
# report of the path
proc path_figures {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set clocks {}
  set delay 0.0
  set arrived 0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} { set arrived 1 }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> step time]} { lappend clocks $time }
    if {!$arrived && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((sg13g2_dlygate\S*)\)} $line -> step time pin]} {
      set delay [expr {$delay + $step}]
    }
  }
  if {![regexp {slack} $text]} { error "delay_cells: cannot read the report of [get_full_name [$end pin]]" }
  return [list $clocks $delay]
}

# Every endpoint's worst hold check at each corner, and the delay cells on it
set options {-format full -digits 4}
sta::parse_report_path_options report_checks options full 0
set out [open $out_file w]
puts $out "# mode $mode, layout $odb, parasitics $spef_dir"
set worst [dict create]
foreach corner [dict keys $corners] {
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 10000000 -endpoint_path_count 1]
  puts "$corner: [llength $ends] hold checks"
  foreach end $ends {
    set pin [$end pin]
    set end_name [get_full_name $pin]
    set start [get_property $end startpoint]
    set slack [ns [$end slack]]
    set on_path [lmap path_pin [[$end path] pins] {
      set key [get_full_name $path_pin]
      if {[dict exists $output_pins $key]} { dict get $output_pins $key } else continue
    }]
    set clocks {}
    set delay 0.0
    if {[llength $on_path]} { lassign [path_figures $end] clocks delay }
    puts $out [join [list end $corner $end_name [end_kind $pin] [get_full_name $start] [start_kind $start] \
      $slack [format %.4f $delay] [llength $on_path] {*}$clocks] \t]
    foreach name $on_path {
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack $corner $end_name [end_kind $pin] [get_full_name $start] [start_kind $start] \
          [format %.4f $delay] $clocks]
      }
    }
  }
}

# A cell on no endpoint's worst check: its own worst check through it
dict for {name record} $delay_cells {
  if {[dict exists $worst $name]} continue
  set best ""
  foreach corner [dict keys $corners] {
    set end [lindex [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/X] -group_path_count 1] 0]
    if {$end eq ""} continue
    set slack [ns [$end slack]]
    if {$best ne "" && $slack >= [lindex $best 0]} continue
    lassign [path_figures $end] clocks delay
    set start [get_property $end startpoint]
    set best [list $slack $corner [get_full_name [$end pin]] [end_kind [$end pin]] [get_full_name $start] [start_kind $start] \
      [format %.4f $delay] $clocks]
  }
  if {$best eq ""} { set best [list "" "" "" untimed "" "" "" {}] }
  dict set worst $name $best
}

# Clock tree nets above a register's clock pin, leaf first
proc clock_nets {pin_name} {
  set inst_name [regsub {/[^/]+$} $pin_name {}]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]] }
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} { return {} }
  set nets {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength $nets] < 40} {
    lappend nets [$net getName]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return $nets
}

# Levels above the leaf net at which two registers' trees meet
proc meeting_level {start_pin end_pin} {
  set launch [clock_nets $start_pin]
  set capture [clock_nets $end_pin]
  foreach net $launch level [lsearch -all $launch *] {
    if {$net in $capture} { return [expr {max($level, [lsearch -exact $capture $net])}] }
  }
  return ""
}

dict for {name record} $delay_cells {
  lassign [dict get $worst $name] slack corner end_name end_kind start_name start_kind delay clocks
  set unit [lindex [split [string map {\\ {}} $name] /] 0]
  if {[string first / $name] < 0} {
    set unit [expr {[string first / $end_name] < 0 ? "ports" : [lindex [split [string map {\\ {}} $end_name] /] 0]}]
    if {[string match {*$_*} $unit]} { set unit top }
  }
  set meet ""
  if {$start_kind eq "register" && $end_kind ni {output_port sram_input}} { set meet [meeting_level $start_name $end_name] }
  puts $out [join [list cell $name [dict get $record stage] $unit $corner $slack $end_name $end_kind $start_name $start_kind \
    $delay [llength [dict get $record reaches]] $meet {*}$clocks] \t]
}
puts $out "# end"
close $out
puts "wrote $out_file"

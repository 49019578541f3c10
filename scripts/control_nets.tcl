# Control nets of a level: each asynchronous reset, set and scan-enable pin
# followed back through buffers, inverters and delay cells to its driver.
# For each driver: loads, buffers in series at most, delay cells, and the
# worst slew at any pin of the tree at the slow corner.
#
#   CONTROL_ODB      the database
#   CONTROL_LIBERTY  Liberty files of the slow corner
#   CONTROL_SPEF     parasitics of the slow corner (optional: placement estimate)
#   CONTROL_OUT      report, one line a driver
#   CONTROL_DEPTH    most buffers in series (default 8)
#   CONTROL_SLEW     slew limit in ns (default 0.5)

read_db $::env(CONTROL_ODB)
foreach file $::env(CONTROL_LIBERTY) {
  read_liberty $file
}
set block [ord::get_db_block]
if {[info exists ::env(CONTROL_SPEF)] && $::env(CONTROL_SPEF) ne ""} {
  read_spef $::env(CONTROL_SPEF)
} else {
  estimate_parasitics -placement
}
set depth_limit [expr {[info exists ::env(CONTROL_DEPTH)] ? $::env(CONTROL_DEPTH) : 8}]
set slew_limit [expr {[info exists ::env(CONTROL_SLEW)] ? $::env(CONTROL_SLEW) : 0.5}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] \
                  || [string match sg13g2_dlygate* $master]}]
}

proc pin_slew {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} { return 0.0 }
  return [get_property $pin slew_max]
}

# walk back from every control pin
set roots [dict create]
set spare_pins 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {RESET_B SET_B SCE} || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set buffers 0
    set delays 0
    set worst [pin_slew $iterm]
    set root ""
    while {1} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        set ports [$net getBTerms]
        set root [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "undriven [$net getName]"}]
        break
      }
      set cell [$driver getInst]
      if {![is_repeater $cell]} {
        set root "[$cell getName]/[[$driver getMTerm] getName]"
        break
      }
      incr buffers
      if {[string match sg13g2_dlygate* [[$cell getMaster] getName]]} { incr delays }
      set input [lindex [lmap term [$cell getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
      set worst [expr {max($worst, [pin_slew $input])}]
      set net [$input getNet]
    }
    if {![dict exists $roots $root]} {
      dict set roots $root [dict create loads 0 depth 0 delays 0 slew 0.0 deepest ""]
    }
    set entry [dict get $roots $root]
    dict incr entry loads
    if {$buffers > [dict get $entry depth]} {
      dict set entry depth $buffers
      dict set entry deepest "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    dict set entry delays [expr {max([dict get $entry delays], $delays)}]
    dict set entry slew [expr {max([dict get $entry slew], $worst)}]
    dict set roots $root $entry
  }
}

# Report. Drivers of more than eight loads are the control nets; the rest
# are listed for completeness.
set out [open $::env(CONTROL_OUT) w]
puts $out [format "%-60s %6s %6s %6s %8s  %s" driver loads depth delay slew_ns deepest]
set failed 0
set nets 0
foreach root [lsort [dict keys $roots]] {
  set entry [dict get $roots $root]
  if {[dict get $entry loads] <= 8} continue
  incr nets
  set line [format "%-60s %6d %6d %6d %8.3f  %s" $root [dict get $entry loads] [dict get $entry depth] \
              [dict get $entry delays] [dict get $entry slew] [dict get $entry deepest]]
  if {[dict get $entry depth] > $depth_limit || [dict get $entry delays] > 0 || [dict get $entry slew] > $slew_limit} {
    append line "  FAIL"
    incr failed
  }
  puts $out $line
}
close $out
puts "control nets: $nets drivers of more than 8 control pins, $failed over a limit (depth $depth_limit, no delay cell, slew $slew_limit ns)"
if {!$nets} {
  error "control nets: no control pin found"
}
if {$failed} {
  error "control nets: $failed over a limit"
}

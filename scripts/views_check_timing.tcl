# Parasitics and constraints of a level read back with its netlist at one corner

set failed 0
proc verdict {ok view text} {
    if {!$ok} { set ::failed 1 }
    puts [format "%-4s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $view $text]
}

# Warnings and errors of one command, printed and returned
proc reader_warnings {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} { append text "\nError: $message" }
    if {$text ne ""} { puts $text }
    return [lsearch -all -inline -regexp [split $text \n] {(?i)warning|error}]
}

foreach library $::env(VIEWS_LIBERTY) { read_liberty $library }
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

# parasitics
set spef_view [file tail $::env(VIEWS_SPEF)]
set complaints [reader_warnings { read_spef $::env(VIEWS_SPEF) }]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    verdict 0 $spef_view "no annotation report"
    set unannotated -1
    set partial -1
}

# A driver without wires is complete only where its net has no load (unread
# inputs, the tree's dummy loads)
set loaded {}
foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {[llength [get_ports -quiet $name]]} {
        set driver [get_ports $name]
        set net [get_nets -quiet $name]
    } else {
        set driver [get_pins -quiet $name]
        set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : ""}]
    }
    set loads [expr {$net ni {"" NULL} ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
    if {![llength $driver] || $loads} { lappend loaded $name }
}
if {$unannotated >= 0} {
    verdict [expr {![llength $complaints] && $partial == 0 && ![llength $loaded]}] $spef_view \
        "[llength $complaints] reader warnings, $unannotated drivers without wires, $partial partly annotated, with loads {[lrange $loaded 0 9]}"
}

# constraints
set sdc_view "[file tail $::env(VIEWS_SDC)] at $::env(VIEWS_CORNER)"
set file [open $::env(VIEWS_SDC)]
set lines [split [string map [list "\\\n" " "] [read $file]] \n]
close $file
set sources [llength [lsearch -all -regexp $lines {^\s*source\M}]]
set budgets {input {} output {} max {}}
foreach line $lines {
    if {![regexp {^set_(input|output|max)_delay} $line -> kind]} continue
    foreach {-> name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] { dict set budgets $kind $name 1 }
}

set complaints [reader_warnings { read_sdc $::env(VIEWS_SDC) }]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set clock_ports [lmap clock [all_clocks] { lmap port [get_property $clock sources] { get_name $port } }]
set cases [lsort [lmap name {scan_en test_mode} { expr {[sta::pin_sim_logic_value [sta::find_pin $name]] eq "0" ? $name : [continue]} }]]

# Every input has a budget except the clocks and the asynchronous inputs,
# which are bounded by set_max_delay instead
set open {}
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in [concat {*}$clock_ports $cases] || [dict exists $budgets input $name] || [dict exists $budgets max $name]} continue
    lappend open $name
}
foreach port [all_outputs] {
    if {![dict exists $budgets output [get_name $port]]} { lappend open [get_name $port] }
}
verdict [expr {$sources == 0 && ![llength $complaints] && $clocks eq {aclk clk} && $cases eq {scan_en test_mode} && ![llength $open]}] $sdc_view \
    "$sources source lines, [llength $complaints] reader warnings, clocks {$clocks}, held at 0 {$cases},\
[dict size [dict get $budgets input]] inputs and [dict size [dict get $budgets output]] outputs with budgets,\
[dict size [dict get $budgets max]] bounded by set_max_delay, without a budget {[lrange $open 0 9]}"

# slack against sign-off's
foreach {side reference} [list setup $::env(VIEWS_SIGNOFF_SETUP) hold $::env(VIEWS_SIGNOFF_HOLD)] {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd [expr {$side eq "setup" ? "max" : "min"}]]]
    set tolerance $::env(VIEWS_TOLERANCE)
    if {![string is double -strict $slack] || ![string is double -strict $reference]} {
        verdict 0 "$side slack at $::env(VIEWS_CORNER)" "unparsed: '$slack' against sign-off's '$reference'"
        continue
    }
    verdict [expr {abs($slack - $reference) <= $tolerance}] "$side slack at $::env(VIEWS_CORNER)" \
        [format "%.4f ns against sign-off's %.4f ns (tolerance %.3f ns)" $slack $reference $tolerance]
}
puts "views: timing check done, [expr {$failed ? "failed" : "passed"}]"
if {$failed} { exit 1 }

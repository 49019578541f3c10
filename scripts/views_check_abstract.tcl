# Abstract and timing models of a level read back against its netlist

set top $::env(VIEWS_TOP)
set failed 0
proc verdict {ok view text} {
    if {!$ok} { set ::failed 1 }
    puts [format "%-4s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $view $text]
}

# Ports from the netlist
set netlist [open $::env(VIEWS_NETLIST)]
set ports {}
set declarations {}
set in_top 0
foreach line [split [read $netlist] \n] {
    if {[regexp "^module $top\\M" $line]} { set in_top 1 }
    if {$in_top && [regexp {^endmodule} $line]} break
    if {!$in_top || ![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} continue
    dict set declarations $name [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
    if {$msb eq ""} {
        dict set ports $name $direction
    } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { dict set ports "$name\[$bit\]" $direction }
    }
}
close $netlist
if {![dict size $ports]} { error "no ports of $top in $::env(VIEWS_NETLIST)" }

# Wrapper that ties every port of the block to a port of its own
set wrapper [open $::env(VIEWS_WRAPPER) w]
puts $wrapper "module views_wrapper ();"
set connections {}
dict for {name range} $declarations {
    puts $wrapper "  wire ${range}w_$name;"
    lappend connections "    .$name (w_$name)"
}
puts $wrapper "  $top u_block (\n[join $connections ,\n]\n  );\nendmodule"
close $wrapper

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
foreach library $::env(VIEWS_LIBERTY) { read_liberty $library }
read_verilog $::env(VIEWS_WRAPPER)
link_design views_wrapper

# abstract: pins, directions, size
set lef_view [file tail $::env(VIEWS_LEF)]
set master [[ord::get_db] findMaster $top]
set signals {}
set supplies {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        dict set supplies [$term getName] $term
    } else {
        dict set signals [$term getName] [string tolower [$term getIoType]]
    }
}
set missing [lsort [lmap name [dict keys $ports] { expr {[dict exists $signals $name] ? [continue] : $name} }]]
set extra [lsort [lmap name [dict keys $signals] { expr {[dict exists $ports $name] ? [continue] : $name} }]]
set turned [lsort [lmap name [dict keys $ports] {
    expr {[dict exists $signals $name] && [dict get $signals $name] ne [dict get $ports $name] ? $name : [continue]}
}]]
verdict [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] $lef_view \
    "[dict size $signals] signal pins for [dict size $ports] ports, missing {$missing}, extra {$extra}, direction {$turned}"
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts "views: $lef_view size $width $height"

# abstract: supply taps as the floorplan recorded them
set record [open $::env(VIEWS_TAPS)]
set taps 0
set unmatched {}
foreach line [split [read $record] \n] {
    if {![regexp {^sources\.(\w+) = (.*)$} $line -> net points]} continue
    foreach {layer x y} [regsub -all {[][",]} $points " "] {
        incr taps
        set found 0
        if {[dict exists $supplies $net]} {
            foreach pin [[dict get $supplies $net] getMPins] {
                foreach box [$pin getGeometry] {
                    if {[[$box getTechLayer] getName] ne $layer} continue
                    set inside [expr {[ord::dbu_to_microns [$box xMin]] <= $x && $x <= [ord::dbu_to_microns [$box xMax]] &&
                        [ord::dbu_to_microns [$box yMin]] <= $y && $y <= [ord::dbu_to_microns [$box yMax]]}]
                    if {$inside} { set found 1 }
                }
            }
        }
        if {!$found} { lappend unmatched "$net $layer $x $y" }
    }
}
close $record
verdict [expr {$taps > 0 && ![llength $unmatched]}] "$lef_view supply" \
    "$taps recorded taps on pins [lsort [dict keys $supplies]], without a pin {$unmatched}"

# timing models: pins and directions
foreach path $::env(VIEWS_LIBERTY) {
    set view [file tail $path]
    set library [sta::find_liberty [file rootname $view]]
    set cell [expr {$library eq "" ? "" : [$library find_liberty_cell $top]}]
    if {$cell in {"" NULL}} { verdict 0 $view "no cell $top"; continue }
    set pins {}
    set rails {}
    foreach pin [get_lib_pins -quiet [get_name $library]/$top/*] {
        # write_timing_model gives the supply pins as plain inputs without arcs
        if {[$pin is_pwr_gnd] || [dict exists $supplies [get_name $pin]]} {
            lappend rails [get_name $pin]
        } elseif {![$pin is_bus]} {
            dict set pins [get_name $pin] [get_property $pin direction]
        }
    }
    set missing [lsort [lmap name [dict keys $ports] { expr {[dict exists $pins $name] ? [continue] : $name} }]]
    set extra [lsort [lmap name [dict keys $pins] { expr {[dict exists $ports $name] ? [continue] : $name} }]]
    set turned [lsort [lmap name [dict keys $ports] {
        expr {[dict exists $pins $name] && [dict get $pins $name] ne [dict get $ports $name] ? $name : [continue]}
    }]]
    set rails [lsort $rails]
    verdict [expr {![llength $missing] && ![llength $extra] && ![llength $turned] && $rails eq [lsort [dict keys $supplies]]}] $view \
        "supplies {$rails}, [dict size $pins] pins for [dict size $ports] ports, missing {$missing}, extra {$extra}, direction {$turned}"
}

# link of the wrapper
set instance [[ord::get_db_block] findInst u_block]
set unconnected [lmap term [$instance getITerms] {
    expr {[[$term getMTerm] getSigType] ni {POWER GROUND} && [$term getNet] eq "NULL" ? [[$term getMTerm] getName] : [continue]}
}]
verdict [expr {![llength $unconnected]}] "wrapper link" "[llength [$instance getITerms]] pins of u_block, unconnected {$unconnected}"
puts "views: abstract check done, [expr {$failed ? "failed" : "passed"}]"
if {$failed} { exit 1 }

# Supply netlist and power intent of a level read back together

set top $::env(VIEWS_TOP)
set failed 0
proc verdict {ok view text} {
    if {!$ok} { set ::failed 1 }
    puts [format "%-4s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $view $text]
}

# Status and messages of one command, from the logger or else from Tcl
proc tool_says {script} {
    utl::redirectStringBegin
    set status [catch {uplevel 1 $script} message]
    set text [string trim [utl::redirectStringEnd]]
    if {$status && $text eq ""} { set text $message }
    return [list $status $text]
}

proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# Supply netlist, linked on the cells' abstracts alone: with Liberty loaded
# the reader drops the supply pins, which the kit's models do not declare
utl::suppress_message ORD 2011
read_lef $::env(VIEWS_TECH_LEF)
foreach lef $::env(VIEWS_CELL_LEFS) { read_lef $lef }
read_verilog $::env(VIEWS_NETLIST)
link_design $top
set block [ord::get_db_block]
set netlist_view [file tail $::env(VIEWS_NETLIST)]
set upf_view [file tail $::env(VIEWS_UPF)]
set file [open $::env(VIEWS_UPF)]
set upf [read $file]
close $file

# The UPF's supplies, domains and strategies, read here for the commands
# that OpenROAD does not take
set supply_ports {}
set port_nets {}
set pin_nets {}
set domains {}
set strategies {}
proc upf_record {command args} {
    set name [lindex $args 0]
    set options [lrange $args 1 end]
    switch -- $command {
        create_supply_port { lappend ::supply_ports $name }
        connect_supply_net {
            foreach port [dict get $options -ports] {
                if {[string first / $port] >= 0} { dict set ::pin_nets $port $name } else { dict set ::port_nets $port $name }
            }
        }
        create_power_domain {
            set elements [expr {"-include_scope" in $options ? "scope" : [dict get $options -elements]}]
            dict set ::domains $name elements $elements
        }
        set_domain_supply_net {
            dict set ::domains $name power [dict get $options -primary_power_net]
            dict set ::domains $name ground [dict get $options -primary_ground_net]
        }
        set_isolation {
            set known [expr {[dict exists $::strategies $name] ? [dict get $::strategies $name] : {}}]
            dict set ::strategies $name [dict merge $known $options]
        }
        use_interface_cell { dict set ::strategies [dict get $options -strategy] -lib_cells [dict get $options -lib_cells] }
    }
}
set reader [interp create]
foreach command {create_supply_port connect_supply_net create_power_domain set_domain_supply_net set_isolation use_interface_cell} {
    $reader alias $command upf_record $command
}
foreach command {set_scope create_supply_net add_port_state create_pst add_pst_state set_level_shifter} {
    $reader eval [list proc $command {args} {}]
}
set unread [catch { $reader eval $upf } message]
interp delete $reader
if {$unread} { verdict 0 $upf_view "unread here: $message" }

# Constructs of the UPF that OpenROAD has no command or option for. The
# comparison with the project's file and the supply checks below stand in
# for them.
set missing_commands {set_scope create_supply_port create_supply_net connect_supply_net set_domain_supply_net
    add_port_state create_pst add_pst_state}
set missing_options {
    create_power_domain {-include_scope 0}
    set_isolation {-elements 1 -isolation_power_net 1 -isolation_ground_net 1}
}

# read_upf of the view as it stands
lassign [tool_says { read_upf -file $::env(VIEWS_UPF) }] status whole
set whole [expr {$status ? "read_upf stopped with '[lindex [split $whole \n] 0]'" : "read_upf took the whole file"}]

# a copy without those constructs
set dropped {}
set refused {}
set stripped {}
set command ""
foreach line [split $upf \n] {
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} continue
    append command $line \n
    if {![info complete $command] || [string match {*\\} [string trimright $line]]} continue
    set words [string trim [string map [list "\\\n" " "] $command]]
    set command ""
    set name [lindex $words 0]
    if {$name in $missing_commands && ![llength [info commands $name]]} {
        dict incr dropped $name
        if {![dict exists $refused $name]} { dict set refused $name [lindex [tool_says { $name }] 1] }
        continue
    }
    if {[dict exists $missing_options $name]} {
        set kept [list $name]
        for {set i 1} {$i < [llength $words]} {incr i} {
            set word [lindex $words $i]
            if {[dict exists $missing_options $name $word]} {
                dict incr dropped "$name $word"
                if {![dict exists $refused "$name $word"]} {
                    set trial [list $name [lindex $words 1] $word]
                    if {[dict get $missing_options $name $word]} { lappend trial [lindex $words $i+1] }
                    dict set refused "$name $word" [lindex [tool_says { {*}$trial }] 1]
                }
                incr i [dict get $missing_options $name $word]
            } else {
                lappend kept $word
            }
        }
        set words $kept
    }
    append stripped $words \n
}
set copy $::env(VIEWS_WORK)/stripped.upf
set file [open $copy w]
puts -nonewline $file $stripped
close $file
lassign [tool_says { read_upf -file $copy }] status copy_says

# what OpenROAD made of the copy, against the netlist
set read {}
set absent {}
foreach domain [$block getPowerDomains] {
    set elements [$domain getElements]
    lappend read "domain [$domain getName] {$elements}"
    foreach element $elements { if {[$block findInst $element] eq "NULL"} { lappend absent "instance $element" } }
}
foreach strategy [$block getIsolations] {
    set cells [lmap master [$strategy getIsolationCells] { $master getName }]
    lappend read "isolation [$strategy getName] [$strategy getClampValue] [$strategy getIsolationSignal]\
[$strategy getIsolationSense] [$strategy getLocation] {$cells}"
    if {[$block findNet [$strategy getIsolationSignal]] eq "NULL"} { lappend absent "net [$strategy getIsolationSignal]" }
    if {![llength $cells]} { lappend absent "cells of [$strategy getName]" }
}
foreach shifter [$block getLevelShifters] { lappend read "level shifter [$shifter getName]" }
set domain_count [llength [$block getPowerDomains]]
set isolation_count [llength [$block getIsolations]]
set commands [lmap {construct count} $dropped { expr {[llength $construct] == 1 ? "$construct ($count)" : [continue]} }]
set options [lmap {construct count} $dropped { expr {[llength $construct] > 1 ? "$construct ($count)" : [continue]} }]
set messages [lmap {construct message} $refused { expr {[llength $construct] > 1 ? "'$message'" : [continue]} }]
verdict [expr {!$unread && !$status && $copy_says eq "" && $domain_count == [dict size $domains] &&
    $isolation_count == [dict size $strategies] && ![llength $absent]}] "$upf_view in OpenROAD" \
    "$whole. OpenROAD has no command [join $commands {, }] and refuses [join $options {, }] ([join $messages {, }]).\
A copy without them read [expr {$status ? "with '$copy_says'" : "without a message"}], giving [join $read {, }],\
not in $netlist_view {$absent}. The comparison with the project's file and the checks of $netlist_view stand in for the rest."

# supply ports
set lost {}
foreach port $supply_ports {
    set bterm [$block findBTerm $port]
    set net [expr {[dict exists $port_nets $port] ? [dict get $port_nets $port] : ""}]
    if {$bterm eq "NULL" || $net eq "" || [[$bterm getNet] getName] ne $net} { lappend lost $port }
}
verdict [expr {[llength $supply_ports] && ![llength $lost]}] "$netlist_view ports" \
    "supply ports {$supply_ports} of the UPF, not on their nets {$lost}"

# Supply pins against the rails of each instance's domain, or the net that
# the UPF connects to that very pin
set scope ""
set owner {}
dict for {domain settings} $domains {
    if {[dict get $settings elements] eq "scope"} { set scope $domain; continue }
    foreach element [dict get $settings elements] { dict set owner $element $domain }
}
set checked {}
set kinds {}
set pins {}
set wrong {}
set unconnected {}
foreach instance [$block getInsts] {
    set name [string map {\\/ /} [$instance getName]]
    set domain [expr {[dict exists $owner $name] ? [dict get $owner $name] : $scope}]
    set group [expr {$domain eq $scope ? "strip" : "partition"}]
    dict lappend checked $group $name
    if {$group eq "strip"} { dict incr kinds [[$instance getMaster] getType] }
    foreach iterm [$instance getITerms] {
        set pin [[$iterm getMTerm] getName]
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[dict exists $pin_nets $name/$pin]} {
            set rail [dict get $pin_nets $name/$pin]
        } elseif {[dict exists $domains $domain [expr {$type eq "POWER" ? "power" : "ground"}]]} {
            set rail [dict get $domains $domain [expr {$type eq "POWER" ? "power" : "ground"}]]
        } else {
            set rail "none"
        }
        set net [net_name $iterm]
        dict lappend pins $group "$name/$pin $net"
        if {$net eq ""} {
            dict lappend unconnected $group $name/$pin
        } elseif {$net ne $rail} {
            dict lappend wrong $group "$name/$pin on $net, not $rail"
        }
    }
}
foreach group {partition strip} {
    foreach list {checked pins wrong unconnected} {
        if {![dict exists [set $list] $group]} { dict set $list $group {} }
    }
}
set partition [dict get $checked partition]
verdict [expr {[llength $partition] && [llength [dict get $pins partition]] && ![llength [dict get $wrong partition]] &&
    ![llength [dict get $unconnected partition]]}] "$netlist_view partition" \
    "[llength $partition] instances {$partition} with supply pins [lsort [dict get $pins partition]],\
wrong {[dict get $wrong partition]}, unconnected {[dict get $unconnected partition]}"
verdict [expr {[llength [dict get $checked strip]] && ![llength [dict get $wrong strip]] && ![llength [dict get $unconnected strip]]}] \
    "$netlist_view strip" "[llength [dict get $checked strip]] instances of $scope by type {$kinds} with\
[llength [dict get $pins strip]] supply pins on [dict get $domains $scope power] and [dict get $domains $scope ground],\
wrong {[lrange [dict get $wrong strip] 0 4]}, unconnected {[lrange [dict get $unconnected strip] 0 4]}"

# The net that drives a clamp's enable, found back through buffers, since
# the enable's loads may hang on a buffer tree
proc enable_source {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} break
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { set input $iterm }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    expr {$net eq "NULL" ? "" : [string map {\\/ /} [$net getName]]}
}

# Clamps: each output of the switched domain's instances feeds a cell of its
# strategy, enabled by the strategy's isolation signal, and that cell runs on
# the strategy's supplies
set clamps {}
set bare {}
set astray {}
set misled {}
dict for {domain settings} $domains {
    if {$domain eq $scope} continue
    foreach element [dict get $settings elements] {
        set instance [$block findInst $element]
        if {$instance eq "NULL"} { lappend bare $element; continue }
        foreach iterm [$instance getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
            set pin $element/[[$iterm getMTerm] getName]
            set strategy ""
            dict for {name options} $strategies {
                if {[dict get $options -domain] ne $domain} continue
                if {[dict exists $options -elements] && ($pin in [dict get $options -elements] ||
                    [regsub {\[\d+\]$} $pin {}] in [dict get $options -elements])} { set strategy $name; break }
                if {[dict exists $options -applies_to] && [dict get $options -applies_to] in {outputs both}} { set strategy $name }
            }
            set net [$iterm getNet]
            set found {}
            if {$strategy ne "" && $net ne "NULL"} {
                foreach load [$net getITerms] {
                    if {[[$load getInst] getMaster] ni [lmap cell [dict get $strategies $strategy -lib_cells] { [ord::get_db] findMaster $cell }]} continue
                    lappend found [$load getInst]
                }
            }
            if {![llength $found]} { lappend bare $pin; continue }
            foreach clamp $found {
                set clamp_name [string map {\\/ / \\[ [ \\] ]} [$clamp getName]]
                dict lappend clamps $strategy $clamp_name
                set signal [dict get $strategies $strategy -isolation_signal]
                foreach iterm [$clamp getITerms] {
                    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
                    if {[$iterm getNet] eq $net} continue
                    set enable [enable_source [$iterm getNet]]
                    if {$enable ne $signal} { lappend misled "$clamp_name/[[$iterm getMTerm] getName] on '$enable', not $signal" }
                }
                foreach iterm [$clamp getITerms] {
                    set type [[$iterm getMTerm] getSigType]
                    if {$type ni {POWER GROUND}} continue
                    set rail [dict get $strategies $strategy [expr {$type eq "POWER" ? "-isolation_power_net" : "-isolation_ground_net"}]]
                    if {[net_name $iterm] ne $rail} { lappend astray "$clamp_name/[[$iterm getMTerm] getName] on '[net_name $iterm]', not $rail" }
                }
            }
        }
    }
}
verdict [expr {[dict size $clamps] && ![llength $bare] && ![llength $astray] && ![llength $misled]}] "$netlist_view clamps" \
    "[join [lmap {strategy names} $clamps { expr {"[llength $names] of $strategy on\
[dict get $strategies $strategy -isolation_power_net] and [dict get $strategies $strategy -isolation_ground_net]\
enabled by [dict get $strategies $strategy -isolation_signal]"} }] {, }],\
outputs without a clamp {[lrange $bare 0 4]}, off their supplies {[lrange $astray 0 4]},\
[llength $misled] enabled by another signal {[lrange $misled 0 4]}"
puts "views: power check done, [expr {$failed ? "failed" : "passed"}]"
if {$failed} { exit 1 }

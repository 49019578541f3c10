# Scan chains stitched by location
#
# execute_dft_plan mixes clocks in a chain and may end one on a synchronizer's
# first stage, so the chains are built here from the placed scan flops: every
# clock gets its own chains, flops are ordered along a serpentine of
# horizontal bands, and the stages of each synchronizer stay together in
# order, so a first stage is always followed by its own second stage.

set ::scan_band 60.0
set ::scan_branch_levels 2
set ::synchronizer_modules {sync_2ff reset_sync}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one clock, from the timer
proc flops_of_clock {clock flops} {
  set clocked [dict create]
  foreach cell [all_registers -cells -clock $clock] {
    dict set clocked [string map {\\ ""} [get_full_name $cell]] 1
  }
  set found {}
  foreach inst $flops {
    if {[dict exists $clocked [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# Synchronizers as lists of flops from first stage to last
proc synchronizer_groups {flops} {
  set paths [module_paths $::env(RESULTS_DIR)/1_2_yosys.v [[ord::get_db_block] getName]]
  set members [insts_in_modules $paths $::synchronizer_modules]
  set groups {}
  foreach inst $members {
    if {$inst ni $flops} continue
    set driver [driving_flop $inst $members]
    if {$driver ne ""} continue
    set group [list $inst]
    set next [driven_flop $inst $members]
    while {$next ne ""} {
      lappend group $next
      set next [driven_flop $next $members]
    }
    if {[llength $group] > 1} {
      lappend groups $group
    }
  }
  return $groups
}

# The synchronizer flop that feeds this one's D, or the one that its Q feeds,
# through the inverters that a set flop is built with on this kit
proc driving_flop {inst members} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] in $members} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} { return "" }
    if {[is_flop [$driver getMaster]]} { return $driver }
    set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc driven_flop {inst members} {
  set queue [list [[$inst findITerm Q] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || $load ni $members || ![$iterm isInputSignal]} continue
      if {[is_flop [$load getMaster]]} {
        if {[[$iterm getMTerm] getName] eq "D"} { return $load }
      } else {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return ""
}

# Units in serpentine order: single flops, or a synchronizer's stages together
proc serpentine_units {flops groups} {
  set band [ord::microns_to_dbu $::scan_band]
  set grouped {}
  set units {}
  foreach group $groups {
    if {[lindex $group 0] ni $flops} continue
    foreach inst $group { lappend grouped $inst }
    lappend units $group
  }
  foreach inst $flops {
    if {$inst ni $grouped} {
      lappend units [list $inst]
    }
  }
  set keyed {}
  foreach unit $units {
    lassign [inst_center [lindex $unit 0]] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Cut the ordered units into chains of nearly equal length
proc split_units {units chains} {
  set total 0
  foreach unit $units { incr total [llength $unit] }
  set result {}
  set chain {}
  set length 0
  set done 0
  foreach unit $units {
    lappend chain {*}$unit
    incr length [llength $unit]
    incr done [llength $unit]
    set remaining [expr {$chains - [llength $result] - 1}]
    if {$remaining > 0 && $done >= $total * ([llength $result] + 1) / $chains} {
      lappend result $chain
      set chain {}
    }
  }
  lappend result $chain
  return $result
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# The RTL drives scan_out low: the port leaves its tie cell for the last flop
proc drive_port_from {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc stitch_chain {chain scan_in scan_out enable} {
  set previous [port_net $scan_in]
  foreach inst $chain {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous
    }
  }
  drive_port_from $scan_out $previous
}

proc stitch_scan_chains {plan} {
  set flops [scan_flops]
  set groups [synchronizer_groups $flops]
  set enable [port_net scan_en]
  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  foreach entry $plan {
    set clock [dict get $entry clock]
    set clocked [flops_of_clock $clock $flops]
    set units [serpentine_units $clocked $groups]
    set bit [dict get $entry first_bit]
    foreach chain [split_units $units [dict get $entry chains]] {
      stitch_chain $chain "scan_in\[$bit\]" "scan_out\[$bit\]" $enable
      puts $report "chain $bit clock $clock length [llength $chain]"
      foreach inst $chain {
        puts $report "  [plain_name $inst]"
      }
      puts "scan chain $bit: [llength $chain] flops on $clock"
      incr bit
    }
  }
  close $report
  set unstitched [expr {[llength $flops] - [llength [concat {*}[lmap e $plan { flops_of_clock [dict get $e clock] $flops }]]]}]
  if {$unstitched} {
    error "$unstitched scan flops are on no planned clock"
  }
}

# Once the clock tree is built, the flops between two fixed points of a
# chain are taken leaf net by leaf net, with the leaves in the tree's own
# order, so that a shift from one leaf to the next crosses as little of the
# tree as it can. Such shifts are hold paths across the tree's skew: in
# release 1.1 they took 627 of the partition's 1,079 delay cells, and most of
# those joined flops whose clock paths parted at the root. The ends of a
# chain and the synchronizer stages stay where they are.
proc reorder_scan_chains {chains} {
  set block [ord::get_db_block]
  set anchors [dict create]
  foreach group [synchronizer_groups [scan_flops]] {
    foreach inst $group { dict set anchors [$inst getName] 1 }
  }
  set hops_before 0
  set hops_after 0
  set length_before 0.0
  set length_after 0.0
  for {set bit 0} {$bit < $chains} {incr bit} {
    set chain {}
    set net [port_net "scan_in\[$bit\]"]
    while {[set next [scan_successor $net]] ne ""} {
      lappend chain $next
      set net [[$next findITerm Q] getNet]
    }
    if {[llength $chain] < 3} {
      error "scan chain $bit: [llength $chain] flops found from scan_in\[$bit\]"
    }
    set leaf [dict create]
    foreach inst $chain {
      set clock [[$inst findITerm CLK] getNet]
      dict set leaf [$inst getName] [expr {$clock eq "NULL" ? "" : [$clock getName]}]
    }

    # segments between fixed flops, each grouped by leaf net
    set order {}
    set segment {}
    set last [expr {[llength $chain] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
      set inst [lindex $chain $index]
      if {$index == 0 || $index == $last || [dict exists $anchors [$inst getName]]} {
        lappend order {*}[group_by_leaf $segment $leaf] $inst
        set segment {}
      } else {
        lappend segment $inst
      }
    }

    set previous [[[lindex $order 0] findITerm SCD] getNet]
    set previous_leaf ""
    foreach inst $chain {
      if {$previous_leaf ne "" && [dict get $leaf [$inst getName]] ne $previous_leaf} { incr hops_before }
      set previous_leaf [dict get $leaf [$inst getName]]
    }
    set length_before [expr {$length_before + [chain_length $chain]}]
    set length_after [expr {$length_after + [chain_length $order]}]
    set previous_leaf ""
    foreach inst $order {
      set scan_input [$inst findITerm SCD]
      set old [$scan_input getNet]
      if {$old ne $previous} {
        $scan_input disconnect
        $scan_input connect $previous
        remove_unloaded_buffers $old
      }
      set previous [[$inst findITerm Q] getNet]
      if {$previous_leaf ne "" && [dict get $leaf [$inst getName]] ne $previous_leaf} { incr hops_after }
      set previous_leaf [dict get $leaf [$inst getName]]
    }
  }
  puts [format "scan chains by leaf: %d shifts between leaf nets before, %d after; %.0f um from flop to flop before, %.0f after" \
    $hops_before $hops_after $length_before $length_after]
}

proc chain_length {insts} {
  set length 0
  set previous ""
  foreach inst $insts {
    set point [inst_center $inst]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
  }
  return [ord::dbu_to_microns $length]
}

# The scan flop whose SCD this net reaches, directly or through buffers
proc scan_successor {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
      if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

# Buffers that a rewired scan input leaves without a load go, up the chain
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf_|dlygate)} [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc group_by_leaf {insts leaf} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [dict get $leaf [$inst getName]] $inst
  }
  set branches [dict create]
  foreach net [dict keys $groups] {
    set path [split [tree_path $net] |]
    set branch [join [lrange $path 0 end-$::scan_branch_levels] |]
    if {![dict exists $branches $branch]} { dict set branches $branch [dict size $branches] }
  }
  set keyed [lmap net [dict keys $groups] {
    set path [split [tree_path $net] |]
    list [dict get $branches [join [lrange $path 0 end-$::scan_branch_levels] |]] [tree_path $net] $net
  }]
  set order [lsort -index 0 -integer [lsort -index 1 $keyed]]
  return [concat {*}[lmap entry $order { dict get $groups [lindex $entry 2] }]]
}

# A leaf net's nets up to the clock port, root first, through buffers,
# inverters and clock gates
proc tree_path {name} {
  if {[info exists ::tree_paths($name)]} { return $::tree_paths($name) }
  set path {}
  set net [[ord::get_db_block] findNet $name]
  while {$net ne "NULL" && [llength $path] < 64} {
    set path [linsert $path 0 [$net getName]]
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input "NULL"
    foreach pin {A CLK} {
      if {[$driver findITerm $pin] ne "NULL"} { set input [$driver findITerm $pin] }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  set ::tree_paths($name) [join $path |]
  return $::tree_paths($name)
}

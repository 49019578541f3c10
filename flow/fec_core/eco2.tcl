# fec_core ECO, second round: the misses that sign-off found on the first
# round's layout (record 008), timed with sign-off's extraction of that layout

source $::env(FLOW_LIB)/clock_arrival.tcl

# Slack and slew limits that the edits aim at, slow corner
set ::read_target 0.15
set ::clock_slew_target 0.12
set ::port_slack_spare 1.5

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc sink_iterms {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest leaf of the register tree with room under the fanout limit
proc nearest_leaf {point} {
  set best ""
  foreach leaf [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_*_clk_regs [$leaf getName]] || [llength [$leaf getITerms]] > 8} continue
    set driver [driver_iterm $leaf]
    if {$driver eq ""} continue
    set gap [manhattan $point [dbu_point $driver]]
    if {$best eq "" || $gap < [lindex $best 1]} { set best [list $leaf $gap] }
  }
  return $best
}

# A buffer of its own for some clock sinks, fed from the given net and placed
# at the sinks' centre
proc clock_buffer {source sinks name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set buffer [odb::dbInst_create $block $master eco2_clkbuf_$name]
  set branch [odb::dbNet_create $block eco2_clknet_$name]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $branch
  set xs [lmap iterm $sinks { lindex [dbu_point $iterm] 0 }]
  set ys [lmap iterm $sinks { lindex [dbu_point $iterm] 1 }]
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $branch
  }
  return $branch
}

# Clock buffers left without loads go, up the chain
proc remove_unloaded {net} {
  set removed {}
  while {$net ne "NULL" && [llength [sink_iterms $net]] == 0} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  return [list $removed $net]
}

proc eco_edits {} {
  set block [ord::get_db_block]
  set touched {}

  # Everything is read before the first edit, while the extraction still
  # matches the nets
  set early_moves {}
  foreach net [$block getNets] {
    if {![string match early_clk_* [$net getName]]} continue
    foreach iterm [sink_iterms $net] {
      set q [sta::find_pin "[[$iterm getInst] getName]/Q"]
      if {$q eq "NULL"} continue
      set slack [get_property $q slack_max]
      if {$slack > $::port_slack_spare} { lappend early_moves [list $iterm $slack] }
    }
  }

  set macro_pins {}
  set slow_sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      set slack [get_property $pin slack_max]
      set slew [get_property $pin slew_max]
      if {$slack < $::read_target || $slew > $::clock_slew_target} {
        lappend macro_pins [list $iterm $slack $slew [clock_arrival $pin slow]]
      }
    } elseif {[get_property $pin slew_max] > $::clock_slew_target && ![string match early_clk_* [$net getName]]} {
      dict lappend slow_sinks [$net getName] $iterm
    }
  }

  # Port registers whose outputs have time to spare leave the early branch
  # for the nearest leaf. Placed by the partition's other logic, they lay up
  # to 700 um from their branch buffers (0.35 ns of clock slew at the typical
  # corner), and one came 0.51 ns before the mean.
  set emptied {}
  foreach entry $early_moves {
    lassign $entry iterm slack
    set old [$iterm getNet]
    lassign [nearest_leaf [dbu_point $iterm]] leaf gap
    $iterm disconnect
    $iterm connect $leaf
    lappend touched [$old getName] [$leaf getName]
    lappend emptied $old
    puts "ECO: [[$iterm getInst] getName] (output slack [format %.2f $slack] ns) from [$old getName]\
      to [$leaf getName], [format %.0f [ord::dbu_to_microns $gap]] um from its buffer"
  }
  foreach net [lsort -unique $emptied] {
    lassign [remove_unloaded $net] removed kept
    if {[llength $removed]} {
      puts "ECO: removed $removed"
      lappend touched $kept
    }
  }

  # SRAM clocks. A read that misses the target gets a buffer of its own at
  # the clock pin, fed from the tree far enough up to give the read its time
  # back: the tree builder balanced the macros to the registers through
  # chains of delay buffers, so the macro is clocked up to 0.43 ns after the
  # mean register. The write side has over 2 ns to spare. A pin whose only
  # fault is slew gets its buffer fed from its driver's input, which keeps
  # its arrival.
  set index 0
  foreach entry $macro_pins {
    lassign $entry iterm slack slew arrival
    set net [$iterm getNet]
    set driver [driver_iterm $net]
    set source [[[$driver getInst] findITerm A] getNet]
    if {$slack < $::read_target} {
      set wanted [expr {$arrival - ($::read_target + 0.07 - $slack) * 1e-9 - 0.13e-9}]
      set chain $net
      for {set level 0} {$level < 8} {incr level} {
        set up [driver_iterm $chain]
        if {$up eq "" || ![string match sg13g2_buf_* [[[$up getInst] getMaster] getName]]} break
        set chain [[[$up getInst] findITerm A] getNet]
        set source $chain
        set up [driver_iterm $chain]
        if {$up eq ""} break
        set at [clock_arrival [sta_pin $up] slow]
        if {$at ne "" && $at <= $wanted} break
      }
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    $iterm disconnect
    set branch [clock_buffer $source [list $iterm] $index]
    lappend touched [$net getName] [$source getName] [$branch getName]
    lassign [remove_unloaded $net] removed kept
    if {[llength $removed]} { lappend touched [$kept getName] }
    puts "ECO: $name (read slack [format %.3f $slack] ns, slew [format %.3f $slew] ns,\
      clock [format %.3f [expr {$arrival * 1e9}]] ns) fed from [$source getName]; removed [llength $removed] buffers"
    incr index
  }

  # Register clock pins far from their leaf buffer: a buffer at each group
  # of them, at most eight within 120 um, fed from the leaf
  dict for {name sinks} $slow_sinks {
    set net [$block findNet $name]
    set origin [dbu_point [driver_iterm $net]]
    set sinks [lsort -integer -decreasing -index 1 [lmap iterm $sinks { list $iterm [manhattan $origin [dbu_point $iterm]] }]]
    set sinks [lmap entry $sinks { lindex $entry 0 }]
    while {[llength $sinks]} {
      set seed [dbu_point [lindex $sinks 0]]
      set group {}
      set rest {}
      foreach iterm $sinks {
        if {[llength $group] < 8 && [manhattan $seed [dbu_point $iterm]] <= [ord::microns_to_dbu 120]} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set branch [clock_buffer $net $group $index]
      lappend touched $name [$branch getName]
      puts "ECO: [llength $group] clock pins of $name get eco2_clkbuf_$index"
      set sinks $rest
      incr index
    }
  }

  # Electrical misses that the first round's repair could not mend: a
  # nor3_2 driving 720 um (makeBufferedNet failed, RSZ-0075), a buf_1 driving
  # the BIST element bus over 2.3 mm, and an SRAM output over its 64 fF
  set weak [$block findInst {g_chan\[2\].u_deint/_1108_}]
  set bus [$block findInst fanout15106]
  set sram [$block findInst {g_chan\[2\].u_deint/u_di32/u_macro}]
  if {$weak eq "NULL" || $bus eq "NULL" || $sram eq "NULL"} {
    error "ECO: the instances of the electrical misses are not in this netlist"
  }
  $bus swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  lappend touched [[[$bus findITerm X] getNet] getName]
  set index 0
  foreach output [list [$weak findITerm Y] [$sram findITerm {A_DOUT[26]}]] {
    set net [$output getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco2_buf_$index]
    set stub [odb::dbNet_create $block eco2_net_$index]
    $output disconnect
    $output connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
    set box [$output getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend touched [$net getName] [$stub getName]
    incr index
  }

  global_connect
  return [lsort -unique $touched]
}

source $::env(FLOW_LIB)/eco_round.tcl

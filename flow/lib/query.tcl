# Finding instances by master, by generate index and by RTL module

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [plain_name $a] [plain_name $b]]
}

# The generate index of a channel: the first [N] in the instance's path
proc index_in_name {inst} {
  if {[regexp {\[(\d+)\]} [plain_name $inst] -> index]} {
    return $index
  }
  return -1
}

# Hierarchical synthesis keeps each RTL module as a netlist module named
# MODULE$PATH. Walk the instantiations down from the top and return a dict
# from instance path (with / between levels, as OpenROAD names leaf cells) to
# the RTL module's name.
proc module_paths {netlist top} {
  set file [open $netlist]
  set children [dict create]
  set module ""
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> name]} {
      set module $name
      dict set children $module {}
    } elseif {$module ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type name]} {
      dict lappend children $module [list $type $name]
    }
  }
  close $file

  set paths [dict create]
  set queue [list [list $top ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry module prefix
    if {![dict exists $children $module]} continue
    foreach child [dict get $children $module] {
      lassign $child type name
      if {![dict exists $children $type]} continue
      set path [expr {$prefix eq "" ? $name : "$prefix/$name"}]
      dict set paths $path [lindex [split $type \$] 0]
      lappend queue [list $type $path]
    }
  }
  return $paths
}

# Leaf instances below any instance of the named RTL modules
proc insts_in_modules {paths modules} {
  set roots {}
  dict for {path module} $paths {
    if {$module in $modules} {
      lappend roots $path/
    }
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    foreach root $roots {
      if {[string equal -length [string length $root] $root $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc is_buffer_or_tie {master} {
  return [regexp {^sg13g2_(buf|tiehi|tielo)} [$master getName]]
}

proc is_flop {master} {
  return [regexp {^sg13g2_s?df} [$master getName]]
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# The control trees' nets (flow/lib/control_trees.tcl), with their roots and
# the port nets ahead of the roots' buffers: dont_touch while the resizer
# repairs, free while antenna diodes go in, since odb refuses any connection
# to a dont_touch net
proc control_nets_dont_touch {flag} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match control_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set input [$driver findITerm A]
      if {[string match control_* [$driver getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} continue
      if {[llength [[$input getNet] getBTerms]]} {
        dict set nets [[$input getNet] getName] [$input getNet]
      }
    }
  }
  dict for {name net} $nets {
    $net setDoNotTouch $flag
  }
  return [dict size $nets]
}

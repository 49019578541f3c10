# Clock arrivals at registers, for the post-tree hooks

# Clock arrival (s) of a rise at a register's clock pin, latest path, one corner
proc clock_arrival {pin corner} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> path_corner] || $path_corner ne $corner} continue
    # unreached tags carry an infinite or undefined arrival
    set arrival [$path arrival]
    if {[catch {expr {abs($arrival) < 1e-6}} finite] || !$finite} continue
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

# Mean arrival over the registers, macros and blocks left out as sign-off
# leaves them out
proc mean_register_arrival {corner {macros {RM_IHPSG13_* fec_core}}} {
  # arrivals exist only once the timer has searched
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[lsearch -glob $macros $master] >= 0} continue
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

# Where a pin lies, for distances and buffer positions: a standard cell's
# centre, or a macro pin's own shapes. A macro's centre put buffers meant for
# an SRAM's clock pin, which lies on its south edge, 220 um away across the
# macro on its north side, where the legalizer found the nearer rows: in run
# 016's first ECO round, u_sv0's clock buffers stood at y = 699 um against
# pins at 438 um, and its clock slew stayed at 0.22 ns.
proc dbu_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

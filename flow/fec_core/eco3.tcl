# fec_core ECO, third round: electrical repair alone on the second round's
# layout, timed with sign-off's extraction of it. That layout passed setup,
# hold, clock slew and port skew in sign-off, and left one output over the
# capacitance limit (g_chan[2].u_deint/ring_q[70] Q, 316 fF against 300, on
# a 700 um net). Without margins and without timing repair the round touches
# only the nets over a limit.

set ::eco_margin 0
set ::eco_timing 0

# repair_design left that output as it was in a first try of this round, so
# an output over the capacitance limit in sign-off's extraction gets a buf_4
# beside it, which takes over the net
proc eco_edits {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set touched {}
  set index 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name pin]} continue
    set inst [$block findInst [regsub -all {[][]} $name {\\&}]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    if {$inst eq "NULL"} { error "ECO: no instance $name" }
    set output [$inst findITerm $pin]
    if {![$output isOutputSignal] || [lsearch -exact $touched [[$output getNet] getName]] >= 0} continue
    set net [$output getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco3_buf_$index]
    set stub [odb::dbNet_create $block eco3_net_$index]
    $output disconnect
    $output connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
    set box [$output getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend touched [$net getName] [$stub getName]
    puts "ECO: $name/$pin over the capacitance limit, buffered by eco3_buf_$index"
    incr index
  }
  if {$index == 0} { puts "ECO: no output over the capacitance limit" }
  global_connect
  return $touched
}

source $::env(FLOW_LIB)/eco_round.tcl

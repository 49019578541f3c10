==========================================================
014: balanced clocks and fanout trees, toward release 1.1
==========================================================

Run: ``make signoff`` in a fresh clone of commit 0546f9b with an empty build
folder, started at 22:23 with ``NUM_CORES=8`` for the partition. Beside its
first 26 minutes ran ``make ci CI_SHARE=2`` with an empty HOME in a clone of
its own: it passed in 1,538 s. The partition's ECO stage then failed its
re-check three times, each for a cause of its own, and each cause was fixed
in the ECO stage (commits d1a48aa, fb7f70f and c050a27), and a fourth
attempt stopped on one antenna estimate. The partition's stages up to
routing are those of commit 0546f9b; none of the fixes touches them. Figures
marked "flow" are the flow's own estimates.

What changed since run 013
==========================

Release 1.0 passed with thin margins whose causes lay in the clock plan and
the fanout repair. The partition's port budgets counted from its clock pin
with minimums of -0.5 ns while its registers were clocked about 1.45 ns after
that pin, so every input carried about 2 ns of hold delay at the fast corner.
Its worst setup path in run 013 (+0.088 ns) was ``sym_chan[0]`` to
``u_sym_in/in_chan_is[1]`` through six ``sg13g2_dlygate4sd3_1`` (4.13 ns of
4.43 ns), and its worst logic path ran through eight fanout buffers in series
(3.24 ns of 7.62 ns), as ``scripts/path_summary.py`` reads sign-off's report::

    +0.088  sym_chan[0] -> u_sym_in/in_chan_is[1]$_DFF_PN0_/D  [input port budget, mostly delay cells]
            (4.43 ns from the start's clock or port, 6 delay cells 4.13 ns, 1 buffers 0.14 ns, 1 logic cells)
    +0.260  g_engine[11].u_engine/select_2[2]$_DFF_PN0_ -> g_engine[11].u_engine/exchange_bank[83]$_DFF_P_/D
            [register to register, mostly buffers] (7.62 ns, 8 buffers 3.24 ns, 23 logic cells)

The partition's budgets now count from the mean clock arrival at its own
registers, with every minimum at -0.2 ns, and the top brings that mean to the
strip's (specification, Clock balance). ``u_core_cg`` takes ``clk`` from the
port, ahead of the strip's tree, and the strip's trees of ``clk`` and
``aclk`` carry root delay of ``sg13g2_buf_8`` until the strip's mean meets
the partition pin's arrival plus the partition's own mean insertion. The
partition's views record that insertion at each corner from sign-off's
extraction. The ``dec_*`` registers left their early branch. Nets over the
fanout limit of 8 are built as buffer trees by location before the resizer
repairs the placement (``flow/lib/fanout_trees.tcl``). The changed plan was
put through twelve cases before any layout was built on it (design review, B1
to B12), and its findings changed the flat check, the clock stage and the
insertion record.

The flat timing check compares the two levels' mean register arrivals and
fails beyond 0.1 ns, holds the strip's port registers to 0.2 ns of its mean,
splits each boundary path at the partition's mean, and fails on any tool
warning (``scripts/flat_warnings.py``, with a planted case). Its 1,964
warnings in run 013 came from its own parasitics section, which passed the
name ``NULL`` of 491 unconnected driver pins on to ``get_pins`` and
``get_ports``. Such pins are now counted and left out; on run 013's inputs
the check then printed no warning. The hand-off views add an SDC for each
mode, the supply netlist is read back against the UPF's rails, and the UPF is
read by OpenROAD's ``read_upf``. The partition's sign-off runs the kit's
extra DRC rules.

Partition to routing
====================

=======================  ==============  ==============  ==========================================
stage                    run 013         run 014         note
=======================  ==============  ==============  ==========================================
placement, fanout trees  n/a             668 nets,       largest net 8,438 loads; the resizer then
                                         3,912 buffers   added 231 buffers for slew and capacitance
clock tree, hold buffers 435             487             flow, after the tree
clock tree, setup        +0.13 ns        +0.24 ns        flow
port registers moved     6 early branch  23 to a branch  over 0.25 ns from the mean; no early branch
                                         at the mean
delay cells from ports   about 140       24              driven through buffers from a partition
                                                         input, after the tree
global route             no overflow     no overflow
detailed route           59.8 min        45.9 min        0 violations, antenna rounds to 0
finish, setup            +0.11 ns        +0.10 ns        flow
=======================  ==============  ==============  ==========================================

The routed partition before its ECO stage, by ``scripts/buffer_counts.tcl``:

===================================  ==============  ==============
routed partition, variant base       run 013         run 014
===================================  ==============  ==============
delay cells                          435             487
data buffers                         5,163           4,579
nets with 3 or more buffers in       251             63
series below their driver
deepest                              13 (rst_n)      13 (scan_en), 12 (rst_n)
===================================  ==============  ==============

Of the 487 delay cells, 450 follow a register and 185 end at a scan data
input (run 013's had 44 after its tree). Those serve hold in scan
shift, whose paths the flow times with ``scan_en`` free. The reset's 12
buffers in series are five levels of its tree and the repeaters that carry
the port's net about 700 um to the tree's root at the loads' centre.

Clock balance at the top
========================

Before the clean run, the top's clock stage was run on views of run 014's
partition written at its clock tree (``ABSTRACT_SOURCE=4_cts``, insertion on
Metal4 and Metal5 wires), in the development build::

    root delay: 10 buffers on clk, 17 on aclk
    slow: strip clk mean 2.205 ns, aclk +0.017 ns from it, partition pin 0.623 ns, partition mean 2.164 ns (-0.040 ns)
    fast: strip clk mean 0.978 ns, aclk -0.006 ns from it, partition pin 0.265 ns, partition mean 0.980 ns (+0.002 ns)

The top's hold repair after the tree then found 9 endpoints and added 10
buffers. On run 013's top, the strip's clock estimate on Metal4 and Metal5
wires came within 0.04 ns of sign-off's extraction at the slow corner and
0.003 ns at the fast one (``clk`` mean 1.240 against 1.282 ns, 0.569 against
0.566 ns), and the partition pin's within 0.033 ns, so the balance made at
the tree holds after routing to within that.

ECO stage
=========

On sign-off's extraction of the routed partition the stage found six
classes::

    ECO class setup: 3 targets, worst -0.4888 ns at g_chan[2].u_deint/rotation_q[7]$_DFFE_PN0P_/D
    ECO class hold_fast: 111 targets, worst -0.1837 ns at g_chan[2].u_deint/a_addr_q[3]$_DFF_P_/D
    ECO class max_slew: 15 targets, worst 4.838 ns (limit 2.507) at u_dq_merge/wire7889/A
    ECO class max_capacitance: 8 targets, worst 0.4075 pF (limit 0.3)
    ECO class clock_slew: 5 targets, worst 0.503 ns (limit 0.15) at g_chan[2].u_deint/u_di64/u_macro/A_CLK
    ECO class macro_antenna: 27 targets, worst 231.5 ratio (limit 150)

The setup miss is an electrical one: ``g_chan[2].u_deint/_1517_``, an
``sg13g2_nand2_1``, drove 0.349 pF once routed (2.47 ns, 3.23 ns of slew),
and the capacitance class buffers it.

The first attempt's re-check left 22 slew misses at SRAM data inputs (up to
1.79 ns against 0.595 ns), one capacitance miss and four hold misses (up to
-0.029 ns). The resizer counts antenna diodes as fanout loads, which the rule
leaves out, so nets into SRAM pins with eight loads and a diode were split
onto ``sg13g2_buf_1`` that missed the pins' slew limit once routed. The
round's clock edits also moved a trunk's arrival, which left the hold misses
after rerouting. Commit d1a48aa placed the stage's own diodes after the
repairs and added a second round on sign-off's extraction of the first
round's layout. Round 1 then left 18 slew misses (up to 0.87 ns), two
capacitance and four hold misses, and round 2 fixed the hold misses but
split the same nets again, since the router's own diodes stayed on them:
``set_max_fanout`` on the design (commit fb7f70f) does not lift Liberty's
limit. Commit c050a27 takes every antenna diode off its net while the
resizer repairs and puts it back after, and first sizes a buffer whose net
misses a slew limit up to ``sg13g2_buf_8`` in place.

Round 2 was run again from round 1's layout with commit c050a27. It sized
up three buffers, the resizer found no fanout miss and added 4 buffers, and
with 172 hold buffers the round added 178 cells and rerouted 183 nets. Its
re-check on its own extraction found no miss of setup, hold, slew,
capacitance, fanout or clock, but one SRAM input over the stage's antenna
target, on a net that the round had rerouted::

    ECO re-check class macro_antenna: 1 targets, worst 165.5 ratio (limit 150) at g_chan\[2\].u_deint/u_di64/u_macro/A_DIN[32]

The target of 150 is the stage's own, below the strict deck's 200, and the
stage stops on it. ``core-eco`` now has a third round (commit a0d20ce). Run
on round 2's layout in the same clone, with the same commands as the target,
it placed one diode, rerouted that net and the one net that the router's
antenna check then found, and its re-check found no miss in any class::

    ECO class macro_antenna: 1 targets, worst 165.5 ratio (limit 150) at g_chan\[2\].u_deint/u_di64/u_macro/A_DIN[32]
    ECO: 1 cells added, 0 resized, 1 nets to reroute
    ECO: antenna round 1, 1 nets over the rule
    ECO: antenna round 2, 0 nets over the rule
    ECO: re-check: no misses

The three rounds together ran on the routed partition of commit 0546f9b,
round 1 at d1a48aa, round 2 at c050a27 and round 3 at a0d20ce, which differ
from each other only in the ECO stage.

After the ECO stage
===================

The same script then ran ``core-fill`` (649 s), ``core-abstract`` (332 s,
with sign-off's extraction for the insertion record), the top's build
(978 s), ``check-power-sources`` and ``check-floorplan-final``, all passing,
and started the partition's sign-off with ``--record``. The partition's mean
insertion behind its pin came to 1.659 ns at the slow corner, 0.772 ns at the
fast one and 1.097 ns at the typical one, and the top's clock stage balanced
the strip to it::

    root delay: 11 buffers on clk, 18 on aclk
    slow: strip clk mean 2.302 ns, aclk +0.017 ns from it, partition pin 0.611 ns, partition mean 2.292 ns (-0.009 ns)
    fast: strip clk mean 1.020 ns, aclk -0.006 ns from it, partition pin 0.259 ns, partition mean 1.040 ns (+0.020 ns)

The partition's sign-off had not ended when this was written: every check
had reported except drc, and clocks had failed with 8 of its 10 items, for
items that its report names and that were not read. Its timing files give
the worst setup slack at the slow corner as +0.760 ns and the worst hold
slack at the fast corner as +0.065 ns (``worst max`` and ``worst min`` in
``timing/func/*/sta.tsv``), against +0.088 ns and +0.028 ns in run 013.
``scripts/path_summary.py`` reads the five worst paths of each::

    setup, func, slow
    +0.760  g_engine[10].u_engine/select_2[0] -> g_engine[10].u_engine/exchange_bank[28]/D  [register to register]
            (7.02 ns, 3 buffers 1.60 ns, 22 logic cells)
    +0.764  g_engine[10].u_engine/select_2[0] -> g_engine[10].u_engine/exchange_bank[100]/D  (same path shape)
    +0.782  g_chan[0].u_deint/u_di64/u_macro -> g_chan[0].u_deint/u_di64/rdata[22]/D  [SRAM read] (7.57 ns)
    +0.785  g_engine[10].u_engine/select_2[0] -> g_engine[10].u_engine/exchange_bank[64]/D  (same path shape)
    +0.894  u_sym_in/in_soft[0] -> g_engine[11].u_engine/branch_2[25]/D  [register to register, mostly buffers]
            (6.81 ns, 6 buffers 3.29 ns, 11 logic cells)

    hold, func, fast
    +0.065  u_sym_in/chan_locked[2] -> chan_locked[2]  [output port budget] (0.35 ns, 1 buffer)
    +0.093  u_dec_out/dec_phase[1] -> dec_phase[1]  [output port budget] (0.43 ns, 1 delay cell 0.25 ns)
    +0.097  u_rs_dec/u_solve/corr_q[9][4] -> scan_out[6]  [output port budget] (0.61 ns, 1 delay cell)
    +0.097  g_engine[4].u_engine/g_context[1].metric_q[21] -> g_engine[11].u_engine/best_state[1]/SCD  [scan data input]
    +0.097  u_sv0/u_collar/mem_write -> u_sv0/u_macro/A_BIST_MEN  [SRAM input]

No port path among them runs through more than one delay cell, and the
engines' worst path, limited by its logic, now carries 3 fanout buffers
(1.60 ns) where run 013's carried 8 (3.24 ns). The finished partition holds
1,160 delay cells and 4,611 data buffers (972 and 5,181 in run 013): the
three ECO rounds added hold buffers on internal and scan paths.

The clocks check's two failed items, read from its console output after the
session that ran it had stopped (the run itself was cut off in drc, so its
``report.json`` was never written)::

    fail port_skew/func/slow_1p08V_125C/clk: 0.67378 ns (at most 0.5), u_traceback/g_unit[1].u_unit/tag_count_2[3]$_DFF_PN0_/CLK at 2.388, mean 1.714; 110 of 2000 port registers over
    fail port_skew/func/typ_1p20V_25C/clk: 0.54132 ns (at most 0.5), u_traceback/g_unit[1].u_unit/tag_count_2[3]$_DFF_PN0_/CLK at 1.661, mean 1.119; 52 of 2000 port registers over

All 110 are late, and they are only the port registers among about 1,770
registers clocked 1.9 to 2.7 ns at the slow corner, where most lie between
1.5 and 1.8 ns (run 013: 1.3 to 2.0 ns). Their clock paths, read in OpenSTA
on sign-off's layout and extraction, share the register tree's right half
(``clkbuf_1_1_0_clk_regs``), which the root reaches over 1.3 mm of wire.
Two faults put it there:

- the tree stage's rule for displaced buffers (``flow/fec_core/clock.tcl``)
  moved each buffer over 50 um outside its loads' box onto the load nearest
  its driver. It moved both level-1 buffers onto children, and then the
  root, now 85 um outside its new box, onto ``clkbuf_1_0_0_clk_regs`` at
  (731, 254) um, 1.3 mm from the other child at (2051, 308). In run 013 the
  root stood at (1343, 394), between its children at 866 and 1848 um;
- the tree stage hung SRAM group 5 (``g_chan[2].u_deint/u_di64``) on the
  root net 521 um away, and its buffer drove 624 um of wire (0.31 pF) into
  the macro at 0.503 ns of slew. The ECO stage's first round, at 0546f9b,
  mended that by moving the buffer to the macro, fed from its driver's
  input, which was the root net: the root net's load rose from 0.196 to
  0.370 pF, the slew at ``clkbuf_1_1_0_clk_regs`` from 0.16 to 0.41 ns,
  and the half's registers came about 0.2 ns later than on the routed base
  layout.

On the routed base layout, before the ECO stage, the latest port register
stood +0.555 ns from the mean at the slow corner (OpenSTA on the layout and
the base variant's sign-off extraction), so the first fault alone would have
failed the check. Commit a22fde3 fixes both at their cause: a displaced
buffer moves to the nearest point of its loads' box; an SRAM is hung only on
a net with at most 500 clock sinks below it (through buffers and clock
gates), with a second buffer at the group where its tap is over 300 um away;
and the ECO stage repeats a slew-only SRAM clock at the pin where its
driver's input net has more sinks below it than that.

Hand-off views and flat check on run 013's build
================================================

The new views and their read-back ran on run 013's build, whose top is
release 1.0's: ``make views`` and ``make views-check`` gave 44 of 44 verdicts
(mode slack within 4 ps of sign-off's at every corner), and ``make
views-bad`` failed all 17 planted cases for their reasons. OpenROAD's
``read_upf`` stops at the file's first line (``invalid command name
"set_scope"``); it has no command for the supply constructs and the power
state table and refuses ``-include_scope``, ``-isolation_power_net``,
``-isolation_ground_net`` and ``-elements``. A copy without those reads
without a message, and the comparison with the project's file and the supply
netlist checks stand in for them (integration notes, Hand-off views). The
new flat check on run 013's inputs printed no warning and failed on that
layout's balance, as it must: the partition's registers sat +1.410 ns after
the strip's mean. ``make flat-timing-bad`` failed all three planted cases on
the placed levels of the development build.

What failed or was not run
==========================

- ``make signoff`` at 0546f9b failed at the partition's ECO re-check, as
  above, and so did the second round at d1a48aa and at fb7f70f, and the
  second round at c050a27 on one antenna estimate. The later rounds and the
  steps after them were run in the same clone by a script that repeats the
  target's steps, not by one ``make signoff``.
- When this was written the partition's sign-off had not ended (drc was
  running, clocks had failed on the two port skew items above), and the top's
  sign-off, the gate-level simulations, the strict antenna deck, flat
  timing, the IR sum and the views had not run on this layout. No verdict
  of release 1.1 exists in this record. The aims (setup of at least
  0.30 ns at both levels and flat, hold of at least 0.03 ns, port skew of
  at most 0.40 ns) stand measured only at the partition's timing files
  above; its port skew, its DRC with the extra rules, the top's and the
  flat figures, the shift mode's paths and the decision loop's worst path
  are not measured.
- The three rounds have not run as one ``core-eco`` target.

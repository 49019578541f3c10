=======================================================
009: partition ECO rounds 2 and 3, final sign-off runs
=======================================================

Run: ``flow/fec_core/eco2.tcl`` on the ECO layout of record 007 (variant eco),
then ``flow/fec_core/eco3.tcl`` on its result (variant eco2), each timed with
sign-off's extraction of the layout it starts from (``signoff run
signoff/fec_core.toml --only parasitics -D variant=...``), ``NUM_CORES=8``.
Both use the round of ``flow/lib/eco_round.tcl``. The third round's layout
(variant eco3) is the partition's final layout; ``make core-eco2 core-eco3``
runs both rounds from a clean build.

Causes
======

Sign-off of the first round's layout (record 008) left six misses. We read
their paths and nets in the round's own session before writing any edit.

=================================  ===============================================================
miss in record 008                 cause
=================================  ===============================================================
setup -0.064 ns, ``u_cw`` read     ``u_cw/u_macro/B_CLK`` arrives at 2.745 ns, 0.13 ns after the
                                   mean register (2.614 ns), behind nine delay buffers that the
                                   tree builder used to balance the macro. Three more SRAMs read
                                   with under 0.1 ns to spare.
clock slew, 11 pins at typ         The port registers' early branch grouped them by x alone. The
                                   BIST status registers lie beside their collars, so three
                                   branch nets spanned 670 to 1,050 um (0.46 ns slew at slow).
                                   Three leaf nets of ``g_chan[2].u_deint``'s ring clock reach
                                   registers 600 um away, and a copy that the first round made
                                   drives ``u_cw``'s write clock over 550 um.
port skew 0.514 ns                 ``bist_fail_q[4]`` alone on its branch buffer, 0.54 ns before
                                   the mean in the round's own timing.
slew, 12 pins                      ``g_chan[2].u_deint/_1108_`` (``nor3_2``) drives 720 um, and
                                   ``fanout15106`` (``buf_1``) the BIST element bus over 2.3 mm.
capacitance, 2 pins                ``fanout15106`` at 429 fF, and
                                   ``g_chan[2].u_deint/u_di32/u_macro/A_DOUT[26]`` at 68.7 fF.
=================================  ===============================================================

Second round
============

The edits, all read before the first one so that the extraction still
matches the nets:

1. Port registers whose outputs have over 1.5 ns of setup slack leave the
   early branch for the nearest leaf of the register tree: the BIST status
   registers and ``u_ts_out``'s stream registers (2.7 to 4.5 ns of slack).
   Five branch buffers lost every load and were removed. The ``dec_*``
   registers stay on the branch.
2. Each SRAM clock pin whose read has under 0.15 ns, or whose slew is over
   0.12 ns at the slow corner, gets a ``buf_8`` of its own at the pin. For a
   late read it is fed far enough up the delay chain to bring the read to
   about 0.22 ns (``u_cw`` B from ``u_cw/delaynet_38_clk``, the single-port
   macros of ``g_chan[2]`` and ``u_sv1`` B likewise), else from the driver's
   input net, which keeps the arrival.
3. Register clock pins over 0.12 ns of slew get a ``buf_8`` at each group of
   at most eight within 120 um, fed from their leaf (nine ring registers in
   five groups).
4. ``fanout15106`` becomes ``buf_8``, and ``buf_4`` cells go in after
   ``_1108_`` and after ``A_DOUT[26]``.

Then the round's repairs (20% margins, 0.1 ns setup and hold margins) added
9 buffers for 18 nets and 108 hold buffers. 129 cells were added and 148 nets rerouted, with two
antenna rounds (7 diodes). The round took 36 minutes and the finish 7.

Sign-off of that layout (``--only parasitics,slack,electrical,clocks,routing``,
``build/signoff_runs/fec_core.eco2_quick``) passed slack, clocks and routing
and failed electrical on one pin: ``g_chan[2].u_deint/ring_q[70]`` Q at
316.2 fF against 300, a 700 um net to a ``buf_8``.

Third round
===========

Electrical repair alone, with no margin and no timing repair, so that only
nets over a limit change. A first try left the pin as it was:
``repair_design`` counted one capacitance miss but put its two buffers on
the BIST mode net, which was over the fanout limit, and sign-off of that
layout again read 316.2 fF. The round now gives every output over the
capacitance limit in sign-off's extraction a ``buf_4`` beside it, which
takes over the net (``eco3_buf_0`` after ``ring_q[70]``), before the same
repair. In that run 3 cells were added (``eco3_buf_0`` and the same two on
the mode net), 2 nets were rerouted, and one antenna round added a diode; the
round took 31 minutes and the finish 5.

Results
=======

Partition sign-off
------------------

``signoff run signoff/fec_core.toml -j 8 --record`` on the third round's
layout (commit d909e01, started 18:37, 71 minutes, set by DRC at 4,270 s beside
the other checks): **SIGNOFF PASS fec_core**, 28 checks passed, with levels, goals,
faults, frozen and rebuilt not applicable. From its report::

    PASS  slack        39 of 39 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 4270 s
    SIGNOFF PASS fec_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

==================================  ==================  =====================  =====================
item, sign-off                      record 008 (eco)    eco2 (electrical,      record 009 (eco3)
                                                        slack, clocks only)
==================================  ==================  =====================  =====================
setup WNS, slow                     -0.064 ns           +0.080 ns              +0.080 ns
hold WNS, worst corner (fast)       met                 +0.088 ns              +0.088 ns
pins over slew, slow                12                  0                      0
pins over capacitance, slow         2                   1 (316.2 fF)           0
port skew, worst of the corners     0.514 ns            0.496 ns               0.496 ns
worst register clock slew, typ      348 ps              67.9 ps                67.9 ps
DRC, LVS                            LVS clean, DRC      not run                clean, clean
                                    not finished
mutants, all and control            25 of 30            not run                26 of 30, 18 of 20
cell area                           1.027 mm2 (006)     not read               1.038 mm2
IR drop, VDD and VSS                0.43%               not run                0.43%, 0.43%
power at the peak workload          47.7 mW             not run                47.7 mW
==================================  ==================  =====================  =====================

The port skew passes by 4 ps: ``u_dec_out/dec_phase[0]`` on the early
branch is 0.496 ns before the mean at the slow corner. The 26th mutant is the
traceback run's (``tb/README.rst``, Traceback run); one of the 26 comes from
the field run, which a release does not count, so a ``--release`` would read
25 of 30 on the design's own list. DRC ran the main and the extra rules, not
the density rules, which the configuration does not ask for.

The project's own checks on this layout: scan shift through the 8 chains
(``make gate-scan``, PASS, 99 s), standby power cycle (PASS), memory BIST of
the 9 macros (PASS, 5,288 cycles), and flat timing across both levels with
sign-off's parasitics (``make signoff-flat``: setup +0.080 ns at the slow
corner, hold +0.064 ns at the fast corner). The floorplan check on the final
databases still fails the partition on utilization (55.8%) and on the loop
cluster's region, which is removed before the tree (as in record 008), and
passes the top.

Top sign-off
------------

The top's layout is record 008's, with three changes for this run:

- the partition's views were written again from the third round's layout,
  one corner a session (``make core-abstract``); its abstract LEF is
  byte for byte the first round's, so the top's placement and routing stand;
- the top's GDS was streamed again with the partition's final GDS (a first
  start of this run failed LVS with ``gds/macros: 1 macros differ from their
  own GDS files: fec_core``);
- the north supply taps were added (below).

With the partition signed off, sign-off counts its 47.69 mW at the top. Fed
only at the three south taps of each rail, as the top's configuration had
it, the top then read 0.6155% on VDD_SW and 0.5259% on VSS against 0.4%
(``drop/VDD_SW: 0.6155 % (at most 0.4), 7.39 mV at u_core``). The plan puts
three more taps of each rail on the north edge, where the chip's TopMetal2
grid meets the partition's TopMetal1 straps, and feeds both levels' IR
analyses at all of them. The top had no metal there, so sign-off refused
the north points (``lies on no wire of VDD_SW``). ``flow/fec_top/taps.tcl``
now carries the partition's straps on to the north edge with a 13 um
TopMetal1 joint, as it does to the south, and makes the north taps pins of
the top; ``make top-north-taps`` added the same joints and pins to this
routed database (``flow/fec_top/north_taps.tcl``) and streamed its GDS again.

``signoff run signoff/fec_top.toml -j 12 --record`` (started 20:20, 19
minutes): **SIGNOFF PASS fec_top**, 30 checks passed, with frozen, rebuilt,
faults and record not applicable::

    PASS  ir           3 of 3 items passed, 496 s
    PASS  lvs          10 of 10 items passed, 531 s
    PASS  drc          3 of 3 items passed, 994 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS fec_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================  ====================================================
item, top, sign-off                    record 009
=====================================  ====================================================
setup WNS, slow                        +0.593 ns, ``sym_valid`` into ``u_core``
hold WNS, worst corner                 +0.064 ns
IR drop VDD, VSS, VDD_SW               0.097%, 0.075%, 0.034% (at most 0.4%)
power at the peak workload             51.9 mW, of which 47.7 mW in the partition
DRC, LVS                               clean (main and extra rules), clean
mutants, all and control               28 of 30, 18 of 20
coverage, lines and branches           98.7%, 97.5%
levels                                 ``build/signoff/fec_core/report.json says PASS``
=====================================  ====================================================

The run's configuration held ``[decks] extra_rules = false``, added to save
the extra rules' time at this level. Sign-off ignores it below 10,000 cells
and ran them (``decks.extra_rules = false holds only over 10,000 cells, and
this design has 3,343: the extra rules were run``), so the line was taken out
after the run. The density rules were not run at either level.

IR drop summed over both levels (``make ir-sum``, on both reports)::

    rail    fec_core        %      mV    fec_top        %      mV      sum %      mV
    VDD_SW       VDD   0.4294    5.15     VDD_SW   0.0344    0.41     0.4638    5.56   ok
    VSS          VSS   0.4301    5.16        VSS   0.0751    0.90     0.5052    6.06   ok
    VDD            -                         VDD   0.0972    1.17     0.0972    1.17   ok
    IR SUM PASS: worst VSS at 0.5052% of 1.6% summed

Not checked: the top reports its worst VDD_SW point at ``u_core`` and notes
that ``fec_core`` counts with the 47.69 mW of its own run; how sign-off
spreads that current over the partition's pins at the top was not read, so
the top's 0.034% on VDD_SW says little beyond the joints and the straps over
the strip. The partition's own run covers its straps from its six taps. Both
analyses are static, with ideal supplies at the taps.

CI
==

``.ci/run`` on a clean clone of commit a683c75, with an empty HOME, passed in
750 s on this machine: the model tests, the reset simulation and the IR sum
with their failing cases, then the bench, coverage and mutants of both
levels beside the partition's flow through placement and early sign-off.

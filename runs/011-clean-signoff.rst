=====================================================
011: one clean make signoff at commit 9b83bd3
=====================================================

Run: ``make signoff`` in a fresh clone of commit 9b83bd3 with an empty build
folder, started at 03:38, with ``NUM_CORES=8`` for the partition and 4 for
the top as the target pins them. It follows the fixes below, each made at
the stage that caused a miss of run 010. Figures from the flow are its own
estimates; sign-off figures are marked.

Causes and fixes
================

Port skew (0.789 ns in run 010). The tree builder sets its branch buffers at
the branch points of its own topology, and some of those lie over an SRAM
row. Legalization then moves them to the nearest free row.
``clkbuf_7_125__f_clk_regs`` drove its four leaf buffers from 670 um away,
across row C and back, and its subtree came 0.77 ns after the mean once
routed, against 0.21 ns in the tree's estimate. The clock stage now moves
every buffer of the register tree that lies over 50 um outside its loads'
box onto the load nearest its driver, leaves first, and legalizes (36 buffers
in this run, up to 691 um). It also counts the reset port's recovery and
removal endpoints among the port registers, as sign-off does (1,992
registers, where the stage had judged 301), and hangs those over
0.25 ns from the mean on a branch of their own.

Output load (302 fF in run 010). Global placement left the ``bist_fail``
output buffers beside their registers north of the SRAM rows, so a
``buf_1`` drove 600 um to its pin on the south edge. Placement now moves
every output buffer to its pin before the port register joins it (46
buffers, 22 registers).

Fill shapes (M2Fil and M3Fil in run 010). Where a via's keep-out and one of
the flow's fill shapes meet corner to corner, two of the fill step's pieces
touched at a point. The width and space markers there have no area, so the
filter that drops faulty pieces matched nothing. The markers are now grown
by one database unit, and the fill stops with an error if any width or
space fault is left among its pieces. ``make fill-bad`` plants two Metal1
tiles that touch at a corner. A full re-fill of run 010's partition passed
the check (344 s for the fill, 312 s for the check, on two threads).

TopMetal2. The flow's fill no longer draws TopMetal2 (commit 4314702), so the
database and the GDS agree. The kit's density rules, whose TM2.c can only be
met by the chip, are left to the chip (specification, Metal fill), and the
fill step's own check judges Activ and Metal1 to Metal5. The kit's extra
rules are left out of DRC, as at a release of this size.

Stages
======

``build/steps/times.txt`` gives the steps of ``make signoff``; the
partition's stages are read from its results' times. It ran in 2 hours and
48 minutes, from 03:38 to 06:26, with every step passing.

=======================================  =========  ==========================================
step                                     minutes    note
=======================================  =========  ==========================================
partition synthesis                      1.3
partition floorplan                      1.0
partition placement                      6.6        46 output buffers to their pins
partition clock tree                     3.0        36 tree buffers moved to their loads
partition global route                   5.7        no overflow, 3,315,384 um
partition detailed route                 38.7       0 violations, one antenna round (1 net)
partition finish                         5.2        flow's setup +0.11 ns
partition ECO stage                      33.6       extraction 1.7, fixes and reroute 26.3,
                                                    report and GDS 5.6
partition fill and its check             9.1        FILL CHECK PASS
partition views, three corners           1.6
partition sign-off                       33.9       beside the top's build
top build with fill                      16.6       4 threads
floorplan check, supply taps             0.2
top sign-off                             26.4       beside the gate-level simulations
gate-level scan, standby, BIST, reset    3.8
flat timing, IR sum                      1.4
=======================================  =========  ==========================================

The ECO stage found four classes on sign-off's extraction of the routed
partition, fixed them and reran its check on its own extraction with no miss
left:

==================  ========  ===========================================================
class               targets   worst
==================  ========  ===========================================================
hold, fast          62        -0.215 ns at ``u_sv1/u_collar/mem_addr[8]`` RESET_B
slew                19        3.10 ns against 2.51 at ``u_dq_merge/wire12393`` A
capacitance         9         0.436 pF against 0.3 at ``fanout10667`` X
clock slew (slow)   2         0.273 ns against 0.15 at ``g_chan[2].u_deint/u_di32`` A_CLK
==================  ========  ===========================================================

It added 557 cells and rerouted 556 nets, with two antenna rounds (4 nets,
then none). No setup miss reached it.

Sign-off
========

Both runs were made by ``make signoff`` with ``--record``, and both end in
**SIGNOFF PASS**::

    PASS  clocks       10 of 10 items passed, 304 s
    PASS  drc          3 of 3 items passed, 1831 s
    SIGNOFF PASS fec_core: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    PASS  drc          3 of 3 items passed, 1581 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS fec_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

==================================  ==========================  ==========================
figure                              run 010                     run 011
==================================  ==========================  ==========================
partition setup, slow               +0.186 ns                   +0.082 ns
partition hold, fast                +0.002 ns                   +0.025 ns
partition port skew                 0.789 ns, fails             0.439 ns
partition clock slew, typ           57.6 ps                     46.4 ps
partition largest load              302 fF, fails               under 300 fF
partition IR drop                   0.47%                       0.46%
partition power                     44.1 mW                     43.8 mW
partition DRC, LVS                  fail (fill shapes,          clean, clean
                                    TopMetal2 fill)
top setup, hold                     passed (run not finished)   +0.488 ns, +0.110 ns
top port skew, clock slew           not finished                0.158 ns, 73.6 ps
top DRC, LVS, levels                not finished                clean, clean, pass
flat setup, flat hold               +0.100 ns, +0.007 ns        +0.202 ns, +0.030 ns
IR drop summed, worst rail          not run                     0.51% (VSS) of 1.6%
utilization over both levels        52.2%                       52.2%
==================================  ==========================  ==========================

The mutants of the partition's draw were caught 26 of 30 and 18 of 20 by the
design's own runs alone (the bar at a release is 26 and 14), the top's 28 of
30 and 18 of 20. Coverage by the design's own runs was 99.2% of lines and
98.5% of branches in the partition.

Port skew passes with 61 ps to spare. Before the ECO stage, on sign-off's
extraction, ``g_chan[2].u_deint/a_en_q`` came 0.453 ns after the mean at the
slow corner, where the tree's estimate had put it at +0.192 ns: the leaf net
that feeds it carries 0.34 pF once routed against 0.20 pF estimated. The
clock stage's own window (0.25 ns) is what leaves room for that error.

Release bars
============

After the figures were committed (commit c7311a4), ``make release`` ran
``signoff run --release`` at both levels on the same build, side by side
(31 minutes). Both end in **SIGNOFF PASS** with ``"release": true`` in their
reports::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

At a release only the design's own runs count: the partition's draw was
caught 26 of 30 and 18 of 20, the top's 28 of 30 and 18 of 20. The lock is
not applicable in the clean clone, which has no copy of it beside it; ``signoff
lock`` in the project's own checkout passed (0 of 2 locked files missing or
changed).

Strict antenna deck
===================

``make antenna-strict`` ran the kit's stricter antenna deck on the top's
filled GDS (1,164 s on two threads). It found 18 nets over the rule, all of
them inside the partition and none across its edge, where the diodes now
stand. Four are over a ratio of 220::

    OVER  246.0 of 200 (Ant.b_TopMetal2): gates at (1822.91, 490.00) in fec_core
    OVER  222.7 of 200 (Ant.b_TopMetal2): gates at (2076.22, 857.57) in fec_core
    OVER  221.5 of 200 (Ant.b_TopMetal2): gates at (2076.22, 861.73) in fec_core
    OVER  220.1 of 200 (Ant.b_TopMetal2): gates at (2084.39, 844.93) in fec_core

Each of these gates lies inside an SRAM, behind its address pins: the first
in ``u_sv1``'s macro (port B), the other three in ``g_chan[2].u_deint/u_di64``'s
(port A). The strict deck counts only the metal below the layer that it
judges and the diodes that this metal reaches (for the worst net 97.5 on
Metal2 and 147.5 on Metal3 against the SRAM pin's gate). The kit's own deck,
which sign-off runs, also counts the driver's diffusion, which on these nets
only a higher metal joins. A diode beside each SRAM input whose net climbs
above Metal3, as the partition's edge has, would clear them, and has not been
built.

Layouts
=======

.. image:: img/fec_core_final.png
   :width: 600

.. image:: img/fec_top_final.png
   :width: 600

The partition after its ECO stage and the top with the partition as a
block, from the flow's final pictures of this run (``final_all``), scaled
with ImageMagick.

Not checked or left open
========================

- The four nets above stay over a ratio of 220 in the strict deck; the kit's
  own antenna deck and sign-off's check pass them.
- The partition's DRC leaves out the kit's extra rules; the top ran them.
- The kit's density rules ran on neither level (specification, Metal fill);
  the fill step's check passed on both.
- A preview of placement, the clock stage and global routing was made in a
  separate build before this run (identical scripts); its tree differed from
  this run's in detail, and its figures are not used here.

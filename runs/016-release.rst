============================================================
016: clean make signoff at 0e7b59f, stopped at the ECO stage
============================================================

Run: ``make signoff`` in a fresh clone of commit 0e7b59f with an empty build
folder, on a new machine of the same kind (15 cores, 47 GB), started at
08:27 with ``NUM_CORES=8`` for the partition. Beside its first 15 minutes ran
``make ci CI_SHARE=2`` with an empty HOME in a clone of commit 9158974 (which
differs from 0e7b59f in documents and ``scripts/release_table.py``): it
passed in 900 s.

Partition to routing
====================

Synthesis to the routed base layout took 36 minutes here (detailed routing
23.2 minutes, against 62 in run 015), with 0 violations and 0 antenna nets
after the router's repair. The tree stage gave the same figures as in run
015: no port register over 0.25 ns from the mean in its own estimate, and
241 hold buffers from its repair.

ECO stage
=========

The first round's query on sign-off's extraction of the routed base layout
found the same targets as in run 015::

    ECO class setup: 1 targets, worst -0.06344 ns at g_chan[2].u_deint/rotation_q[7]$_DFFE_PN0P_/D
    ECO class hold_slow: 14 targets, worst -0.1756 ns at u_sv0/u_macro/A_ADDR[4]
    ECO class hold_fast: 104 targets, worst -0.1955 ns at u_rs_dec/u_solve/b_prev_q[0]$_DFFE_PP_/D
    ECO class max_slew: 5 targets, worst 4.571 ns (limit 2.507) at ANTENNA_10/A
    ECO class max_capacitance: 8 targets, worst 0.373 pF (limit 0.3) at g_chan[1].u_deint/u_di64/u_collar/mem_read$_DFFE_PN0P_/Q
    ECO class clock_slew: 2 targets, worst 0.2123 ns (limit 0.15) at u_sv0/u_macro/B_CLK
    ECO class port_skew: 121 targets, worst 0.6482 ns (limit 0.3) at g_chan[2].u_deint/u_di64/read_pending_q$_DFF_PN0_/CLK
    ECO class macro_antenna: 26 targets, worst 268.4 ratio (limit 150) at u_sv1/u_macro/B_ADDR[3]

The port skew class hung the 121 registers in 18 groups on taps 7 to 231 um
away, each estimated within 0.15 ns of the mean, and after the round's
reroute its re-check found no port register over 0.30 ns from the mean. The
round left misses at one SRAM, ``u_sv0``, and at one input of another::

    ECO: ECO re-check: misses left for the next round: hold_slow at u_sv0/u_macro/A_BM[16] (-0.1235, limit 0; 8 in all);
      hold_fast at u_sv0/u_macro/A_ADDR[1] (-0.1128, limit 0; 27 in all); max_slew at g_chan[2].u_deint/u_di64/u_macro/A_DIN[7]
      (0.8245, limit 0.5952; 12 in all); clock_slew at u_sv0/u_macro/B_CLK (0.2199, limit 0.15; 2 in all); macro_antenna at
      g_chan\[2\].u_deint/u_di64/u_macro/A_DIN[7] (200.9, limit 150; 1 in all)

The second and third rounds cleared the slew and antenna misses but not
``u_sv0``'s, which grew, and the stage stopped with an error after the third
(``core-eco``)::

    Error: eco_fix.tcl, 1383 ECO re-check: misses remain: hold_slow at u_sv0/u_macro/A_BM[16] (-0.1777, limit 0; 20 in all);
      hold_fast at u_sv0/u_macro/A_ADDR[1] (-0.1736, limit 0; 42 in all); clock_slew at u_sv0/u_macro/B_CLK (0.2698, limit 0.15; 2 in all)

Every later step of ``make signoff`` then failed for want of the partition's
final layout (``build/steps/times.txt``: ``core-build`` exit 2 after 4,924 s).

Cause
=====

Each round fed ``u_sv0``'s two clock pins from new ``sg13g2_buf_8`` on the
net ``clknet_sram_7_tap``, and the slew at the pins did not fall. Read in
OpenROAD on the first round's layout: the macro spans y = 438.48 to 658.25
um with both clock pins on its south edge (y = 438.48 um), while the new
buffers stood at y = 699.30 and 706.86 um, north of the macro, and so did
the tree stage's own buffer for the group, ``clkbuf_sram_7`` at (1099.20,
699.30) um. Each clock wire ran about 260 um round the macro.

The buffers were set there by the flow's own position of a pin
(``dbu_point`` in ``flow/lib/clock_arrival.tcl``), which is the centre of
the pin's instance. For a macro that is its centre, 110 um from both of its
long edges, and the legalizer took the north rows. The legalizer was not the
cause: an ``sg13g2_buf_8`` set at the pin's own location on the routed base
layout, with every other cell locked, was legalized to (1063.68, 393.12) um,
45 um south of the pin. The same position was used for SRAM data pins in the
fanout trees and in the ECO stage's groups, and for the distances from SRAM
pins to their taps in the tree stage.

Commit 09961c7 gives a macro pin its own shapes' position (the centre of
standard cells is kept). It changes the tree stage, the fanout trees and the
ECO stage, so run 017 repeats ``make signoff`` from a clean checkout of that
commit.

What failed or was not run
==========================

- ``core-eco`` failed after three rounds, as above; no sign-off of either
  level ran on a final layout, and this record holds no verdict.
- The max_slew miss at ``g_chan[2].u_deint/u_di64/u_macro/A_DIN[7]`` after
  the first round (0.8245 ns against 0.5952 ns) was not traced; it lies on
  an SRAM data pin, where the same position was used.

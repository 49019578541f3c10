=================================================
006: the partition routed, and its first sign-off
=================================================

Run: the whole partition from a clean build folder, ``make core-synth
top-netlist``, ``core-floorplan``, ``core-place``, ``core-cts``, ``core-route``,
``core-finish`` and ``core-abstract`` with ``NUM_CORES=8``, at commit 0a981bc
(synthesis and placement at dc37c3e, whose partition flow is the same). Then
``signoff run signoff/fec_core.toml -j 8`` on that layout, which is the base
variant (``build/signoff/fec_core``, started 12:47). The ECO round that follows
from this run is record 007.

.. image:: img/fec_core_final.png
   :width: 700

The routed partition (the flow's final picture): the three SRAM rows, the
loop cluster in the south-west, the pins on the south edge.

Clock tree
==========

Record 005 left ``dec_*`` at -0.35 ns after the tree. Two changes went into
``flow/fec_core/clock.tcl``. The ten ``dec_*`` port registers are placed at
their output buffers, and the buffers between them are removed, because the
stage into these registers has over 6 ns of slack. The early branch now
leads the mean by 0.42 ns (was 0.35 ns).

=====================================  ==============  ==============
item, after the tree                   record 005      this run
=====================================  ==============  ==============
mean register arrival, slow and fast   2.851, 1.513    2.852, 1.513
``dec_*`` setup, slow                  -0.35 ns        -0.20 ns
port registers off the mean, slow      -0.34..+0.29    -0.50..+0.29
hold buffers from the tree's repair    1,458           1,469
=====================================  ==============  ==============

The earliest port register (``bist_fail_q[4]``) sits 0.498 ns before the
mean, at the edge of sign-off's 0.5 ns. Sign-off passed the port skew on this
layout.

Routing
=======

Global routing took 26 minutes. It overflowed at first and cleared in extra
iterations (Metal2 46.9%, Metal3 38.0%, Metal4 11.6%, Metal5 5.9%, 3.34 m of
wire). Repair at global route added 62 buffers for slew and capacitance and
232 hold buffers. Antenna repair found 100 violations and ended with none
after 151 diodes and 67 jumpers. Global-route timing read -0.53 ns setup on
``dec_*`` and -0.005 ns hold (``sym_in``).

Detailed routing took 49 minutes on 8 threads (first pass 13,886 violations,
0 after the sixth stubborn-tiles pass, then two antenna rounds). The flow's
final report, on its own extraction, read -0.27 ns setup (``sym_soft[9]``
through eight hold delay cells) and -0.13 ns recovery on ``rst_n``.

==========  ======  ========  =========  =====================================
stage       time    setup     hold       other
==========  ======  ========  =========  =====================================
synthesis   1.6 m                        36,361 cells, 8,439 flops
placement   9 m     0.00      ideal      ideal clocks
clock tree  4 m     -0.20     -0.013     1,469 hold buffers
global      26 m    -0.53     -0.005     0 overflow, 0 antenna violations
detailed    49 m                         0 DRC violations
finish      5 m     -0.27                54,076 cells, 2.169 mm2 with SRAMs
==========  ======  ========  =========  =====================================

Sign-off of the routed run
==========================

The run took 1 h 49 min, most of it in DRC. Verdict::

    SIGNOFF FAIL fec_core (not signed off): 23 passed; failed: structure, slack,
    clocks, electrical; open: mutants
    figures: synth_cells=38737 core_area_um2=3.4554e+06 cell_area_um2=1.0274e+06
    wire_length_um=2.4152e+06 power_mw=47.671 setup_slack_ns=-0.48642
    hold_slack_ns=-0.27168 bench_msym_per_s=43.128 bench_decision_latency_cycles=5

Passed: lock, design, size, crossings, equiv, bench, antenna, coverage,
placement, parasitics, grid, corners, exceptions, constrained, sdc, routing,
macros, power, gatesim, ir, lvs, rtl and drc (no violation in any deck). IR drop is 0.43% on VDD and VSS
against the partition's 1.2%. The mutant draw stays OPEN at 25 of 30 (its
pending row).

Failed:

- structure: three constant outputs (``chan_locked[3]``, ``bist_fail[10:9]``),
  which three channels tie low as the interface says. They are now listed
  under ``[[allow]]``.
- electrical: 45 clock buffers over the fanout limit of 8 (up to 32), 21 pins
  over the capacitance limit (``u_cw/u_collar/bist_done`` 414 fF against
  300), 11 over the slew limit.
- slack: setup -0.49 ns (``g_chan[2].u_deint/in_lock`` into ``ring_q[7]``
  through a net at 3.0 ns of slew), recovery -0.46 ns on ``rst_n`` into the
  deinterleavers, and hold -0.27 ns at the slow corner and -0.17 ns at the
  fast one on the SRAMs' BIST address pins (81 endpoints at the fast corner).
- clocks: ten register clock pins over 150 ps of slew at the typical corner
  (408 ps at ``g_chan[2].u_deint/b_addr_q[1]``).

``dec_*`` met its budget after extraction. The hold misses at the SRAMs'
BIST pins are the library's hold time of 0.63 ns at ``A_BIST_CLK``, which the
flow's repair did not see with its own parasitics, while OpenROAD reports the
same -0.27 ns once sign-off's SPEF is read.

Causes of the electrical misses:

- With trunk buffers every 500 um, the tree builder gives a compact gated
  group no branch buffers, so the root buffer of each gated net drives all of
  its leaf buffers (32 for ``u_rs_dec/u_solve/list_clk``, 16 for each engine
  context).
- One register (``g_chan[2].u_deint/b_addr_q[1]``) hangs on a trunk net whose
  driver is 550 um away.
- A few long data nets kept their capacitance after the last repair.

Not checked here
================

The top was not signed off against these views (see record 008).

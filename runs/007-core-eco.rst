==========================================
007: ECO round on the routed partition
==========================================

Run: ``flow/fec_core/eco.tcl`` (with ``flow/lib/eco_round.tcl``) on the routed
partition of record 006, timed with sign-off's extraction of that layout
(``signoff run signoff/fec_core.toml --only parasitics -D variant=base``),
``NUM_CORES=8``. The result is the eco variant, finished by ORFS
``do-6_report do-gds``, and is the partition's final layout; ``make core-eco``
runs the same round from a clean build.

What the round does
===================

1. Clock buffers over the fanout limit get copies beside them on the same
   input net, each copy taking at most eight of the loads, grouped by
   position. This adds no level to the tree.
2. A register hanging on a trunk net more than 150 um from its buffer moves to
   the nearest leaf net of the same tree with room under the fanout limit (two
   registers, one of them ``g_chan[2].u_deint/b_addr_q[1]``).
3. ``repair_design`` with 20% slew and capacitance margins, then
   ``repair_timing`` for setup and for hold with 0.1 ns margins.
4. Unchanged cells are locked, new and resized cells are legalized, and every
   net whose pins changed is rerouted (global route incremental, detailed
   route), then up to three rounds of antenna repair and detailed routing.

Attempts
========

Four rounds were tried in this order. Each was judged by sign-off's timing
checks or by its own repair log, and the next one carries the fix.

============================  ===============================================  =============================================
round                         result                                           change for the next round
============================  ===============================================  =============================================
new buffers at group centres  sign-off (``fec_core.eco1``): setup -0.157 ns    copies beside the buffer, not new buffers at
(margins 0.05 ns)             on an SRAM read, hold -0.21 ns (fast), 14        the groups' centres; slew and capacitance
                              capacitance and 12 slew pins over, 20 port       margins; larger timing margins; stray
                              registers up to 0.75 ns after the mean, 5        registers; antenna repair after routing
                              antenna violations
hold margin 0.2 ns            7,529 endpoints under the margin, 6,300 cells    stopped before routing; margins 0.1 ns
                              added (+4.7% area)
margins 0.1 ns                453 cells added, 507 nets rerouted, 11 antenna   final round
                              violations after the first route, repaired
============================  ===============================================  =============================================

The first round's fanout repair put one new ``sg13g2_buf_16`` at the centre
of each group of leaf buffers. Those leaf buffers are spread over the gated
group, so the new buffers drove long wires, and 20 registers of
``g_chan[2].u_deint`` (ring clock) came 0.75 ns after the mean, past sign-off's
0.5 ns for registers on port paths. Copies of the root buffer at its own
position keep the wires as they were.

Final round
===========

From its log (``build/logs/core_eco5.log``): 46 clock buffers over the fanout
limit (12 to 32 loads) got copies, two registers moved off trunk nets,
``repair_design`` found 32 slew, 22 fanout and 27 capacitance misses and
inserted 68 buffers, setup repair resized 9 cells for 70 endpoints, and hold
repair inserted 333 buffers for 460 endpoints under the margin. In the
round's own view (sign-off's parasitics for unchanged nets, none for new ones)
setup ended at +0.11 ns and hold at +0.10 ns. 453 cells were added and 507
nets rerouted. Antenna repair took three rounds (11 nets, then 2, then none;
25 diodes), each with a detailed route. The round took 47 minutes on 8
threads, most of it in the four detailed routes.

See record 008 for the sign-off run on this layout.

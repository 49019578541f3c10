==================================================
008: first full pass of both levels, sign-off runs
==================================================

Run: the partition's ECO layout of record 007 (variant eco), its views written
one corner a session from that layout, and the top placed, given its tree,
routed and finished against them (``make top-synth top-floorplan top-place
top-cts top-route top-finish``, ``NUM_CORES=4``), with the strip's RTL of
commit 699cd1f (RTL freeze, see below). Then ``signoff run`` in full at each
level, and the project's own checks on the final netlists.

.. image:: img/fec_top_final.png
   :width: 700

The top: the partition as a macro above the always-on strip, ports on the
west, east and south edges of the strip.

The top
=======

The top's tree no longer balances the strip to the partition's insertion
delay (``-no_insertion_delay``), and ``u_core_cg`` drives the partition's
clock pin through its own ``sg13g2_buf_16``, fed from the tree net that puts
the pin at the strip's mean (``flow/fec_top/clock.tcl``).

===================================  ==========================  ==========================
item, top after the tree, slow       stock tree                  this run
===================================  ==========================  ==========================
delay buffers ahead of the strip     30 (3 ns)                   none
strip registers                      1.71 to 4.29 ns             0.63 ns and later, mean 1.25
partition clock pin                  9.99 - 8.70 = 1.29 ns       1.44 ns
setup after the tree                 -2.48 ns (``u_core/rst_n``)  no violation
===================================  ==========================  ==========================

The trial top against views from the partition's tree stage passed slack,
clocks, electrical, sdc, constrained, exceptions, routing, grid, placement,
macros and antenna in sign-off (``build/signoff_runs/fec_top.trial``), and
needed ``related_clocks`` for ``aclk`` and ``clk``, the two reset crossings, three
constant partition outputs as a static crossing and the AXI4-Lite fields that
the register map leaves out. Its first final run then failed electrical on
one net in ``u_pwr`` (2.78 ns of slew against 2.51 on a 1 mm net from a
``nand3_1``), so the top now repairs with 20% slew and capacitance margins and
was placed and routed again.

The partition's final layout
============================

The first sign-off run on the ECO layout (started 15:05) failed routing with
360 shorts between rerouted nets and the metal fill that the routed run had
placed: the ECO round rerouted through the fill. The fill was removed and
placed again on that layout (``density_fill``, 284,488 shapes), and the ECO
round now does both itself. The run was stopped there. Its other results, on
the layout before the new fill:

==============================  =====================  =====================
item                            routed run (006)       ECO layout
==============================  =====================  =====================
setup WNS, slow                 -0.486 ns              -0.064 ns, 1 endpoint
recovery, slow                  -0.457 ns              met
hold WNS, worst corner          -0.272 ns              met
pins over slew, slow            11                     12
pins over capacitance, slow     21                     2
clock buffers over fanout 8     45                     0
port registers over 0.5 ns      0                      1 (0.514 ns)
clock pins over 150 ps, typ     10                     11
==============================  =====================  =====================

Passed there: lock, design, size, structure, placement, antenna, grid,
crossings, equiv, parasitics, coverage, corners, bench, exceptions,
constrained, sdc, macros and power.

RTL freeze
==========

The RTL is frozen at commit 699cd1f. The last change (``axis_out``: the main
register loads zero unless it takes a beat) came from the standby simulation
of the final netlists, in which unknown beats of the partition reached
``m_axis_tdata`` after a wake. Coverage runs in CI with the bench and mutants
(``BENCH_CHECKS``); on the frozen RTL the partition's bench covers 99.2% of
lines and 98.5% of branches and the top's 98.7% and 97.5%.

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

The project's own checks on the final netlists
==============================================

All on the final layouts of this record (the partition's ECO layout after the
new fill, the top after its second placement).

================================  ===================================================================  ======
check                             result                                                               twin
================================  ===================================================================  ======
flat timing, slow (``signoff-     FAIL: setup -0.062 ns, one endpoint (``u_core/u_cw/rd_data[26]``,    fails
flat``)                           the partition's own SRAM-read miss)
flat timing, fast                 PASS: hold +0.041 ns                                                 fails
scan shift (``gate-scan``)        PASS: 10 top chains of 73 to 1,055 flops and 8 partition chains of   fails
                                  1,054 to 1,055, lengths as traced in the netlist; ``pwr_switch_en``
                                  and 339 reset nets steady (119 s)
standby (``gate-standby``)        PASS: 3 power cycles with 54,353 partition nets unknown while off,   fails
                                  late rail-good fall, 3- and 2-cycle glitches; outputs known, 57
                                  clamps held, RUNNING after every wake (89 s)
memory BIST (``gate-bist``)       PASS: DONE, all 9 macros' FAIL bits clear, 5,288 cycles (51 s)      fails
four-state reset (``xreset``)     PASS on the frozen RTL (CI)                                          fails
floorplan and scan, partition     FAIL: utilization 55.8% (window up to 54%), loop cluster region      fails
(``check-floorplan-final``)       missing (removed before the tree by design, checked at placement);
                                  every other item passes, 8 chains of 1,054 to 1,055
floorplan and scan, top           PASS
IR sum (``ir-sum``)               not run: it reads both runs' report.json, written only at a run's   fails
                                  end; summed by hand from the two runs' IR logs, VDD_SW 0.43%,
                                  VSS 0.51%, VDD 0.10% against 1.6%
================================  ===================================================================  ======

The flat timing script needed one fix for routed netlists: the top's SDC
takes its budgets from the mean clock arrival at its own registers, and in a
flat session the partition's 8,438 registers moved that mean by the
partition's insertion delay, which put every symbol input 3 ns late
(-2.04 ns). The script now leaves the partition's registers out of that mean,
as sign-off does when it times the partition by its views. The floorplan
check failed to read a routed DEF (wire points parsed as connections) and was
fixed.

Sign-off runs on the final layouts
==================================

Both runs were started at 15:35 (partition, ``-j 8``) and 15:40 (top,
``-j 6``), after the partition's fill was redone. When this record was
written, DRC at both levels and the checks that close a run had not finished,
and every other check had. The
routed run of record 006 had DRC and LVS clean on a layout that differs from
this one only by the ECO round.

Partition (``build/signoff/fec_core``): passed lock, design, size,
structure, placement, antenna, bench, crossings, grid, equiv, parasitics,
corners, coverage, macros, constrained, exceptions, sdc, routing (no short
after the new fill), gatesim, power, ir (0.43% on VDD and VSS against the
partition's 1.2%), lvs and rtl. Open on their pending rows: slack (setup
-0.064 ns at one SRAM read; hold met at every corner, recovery met), electrical (12 slew and 2 capacitance pins) and clocks
(one port register 0.514 ns before the mean, 11 clock pins over 150 ps at the
typical corner) and mutants (25 of 30, its pending row).

Top (``build/signoff/fec_top``): passed lock, size, structure, equiv,
crossings, antenna, grid, placement, parasitics, corners, electrical, slack
(worst setup +4.46 ns at the slow corner, worst hold +0.35 ns at the fast
one, timed with the partition's views), design, routing, constrained, clocks,
exceptions, sdc, macros, bench, rtl, coverage, gatesim, mutants, power and ir (VDD 0.10%,
VDD_SW 0.00%, VSS 0.08%, against the top's 0.4%). LVS stops at the partition
("nothing shows that this macro is clean"), which waits for a passing run of
the partition.

The top's VDD_SW figure of 0.00% carries no current: at the top the partition
is a macro without a power model, so the partition's current through the
top's VDD_SW straps from the south taps is not counted at either level. The
summed IR check inherits that gap.

RTL freeze
==========

The RTL is frozen at commit 699cd1f. The last change (``axis_out``: the main
register loads zero unless it takes a beat) came from the standby simulation
of the final netlists, in which unknown beats of the partition reached
``m_axis_tdata`` after a wake. Coverage runs in CI with the bench and mutants
(``BENCH_CHECKS``); on the frozen RTL the partition's bench covers 99.2% of
lines and 98.5% of branches and the top's 98.7% and 97.5%.

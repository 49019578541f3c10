=============================================
005: clock tree and routing of the partition
=============================================

Run: the placed partition of record 003 (commit 13ae409, RTL of the
partition unchanged since), then its clock tree, global routing and the later
stages with ``NUM_CORES=8``. The stages were started as ORFS ``do-`` targets
(``do-cts``, ``do-5_1_grt`` and so on) with the settings of
``flow/fec_core/config.mk``. ``make core-cts`` itself would have synthesized
and placed the partition again, because the strip's RTL changed after the
partition was synthesized and ORFS makes synthesis depend on every file in
``rtl/``. The console logs are ``build/flow/fec_core/make-do-*.log``.

Setup is read at the slow corner and hold at the fast corner, after the tree
with propagated clocks and placement parasitics, unless said otherwise.

Clock tree
==========

The tree is built by TritonCTS with clusters of at most 8 sinks, then
``flow/fec_core/clock.tcl`` reads the functional SDC again (with
``::clock_tree_built`` set), propagates the clock, moves the port registers to
an early branch and repairs setup and hold with margins of 0.05 ns.

Problems met and their fixes
----------------------------

Built as the flow's tree step builds it, in a scratch session on the placed
database, the tree's detailed placement failed::

    [ERROR DPL-0036] Detailed placement failed.

on 586 instances, 582 of them clock buffers (``clkbuf*``, ``clkload*``,
``delaybuf*``) that the builder had dropped inside the loop cluster's
regions. The legalizer keeps every cell that is not in a region's group out
of it, and ORFS gives no hook between the tree and its legalization. The regions have done their work once the cells are
placed, so ``flow/fec_core/free_regions.tcl`` (``PRE_CTS_TCL``) removes them
before the tree.

With buffers every 100 um on the trunk (the shared setting) the slow-corner
insertion delay came to 3.61 ns over 15 levels, against the 1.5 to 2 ns that
the port budgets were derived with. We built the tree on the placed database
in a scratch session with other buffer distances:

=======================  ===========  ===========  ===========
buffer distance          100 um       250 um       500 um
=======================  ===========  ===========  ===========
mean register arrival    3.61 ns      2.96 ns      2.82 ns
earliest, latest         3.31, 3.91   2.60, 3.21   2.42, 3.15
fast corner, mean        not read     1.51 ns      1.49 ns
=======================  ===========  ===========  ===========

The partition now uses 500 um (``CTS_BUF_DISTANCE`` in its ``config.mk``).
Most of what is left is balancing. The clock gates and the SRAMs get a tree of
their own (125 sinks, 9 to 10 levels) and the gated branches below them are
slower than the register tree, so the builder puts eight delay buffers
(``delaybuf_111`` to ``delaybuf_118``, 0.8 ns) in front of the register tree.
Every ungated register therefore carries about 1 ns of pure delay.

Early branch for the port registers
-----------------------------------

The 33 ungated registers that drive ``dec_*``, ``ts_*``, ``bist_done`` and
``bist_fail`` are taken off their leaves in groups of at most eight along
the south edge. Each group gets an ``sg13g2_buf_8`` at its centre, fed from the
nearest tree net that arrives about 0.5 ns before the mean and still has room
under the fanout limit of 8. The lead was first set to 0.4 ns before the new
buffer, with a wide window for the feeding net, and the branch came out
0.55 to 0.69 ns early, past sign-off's bar of 0.5 ns for registers on port
paths. A lead of 0.35 ns and a window of 0.15 ns put them inside it.

From ``reports/.../4_port_registers.rpt``, after repair (arrival minus the mean
over all registers, SRAMs left out):

===================================  ==================  ==================
registers on port paths              slow (mean 2.851)   fast (mean 1.513)
===================================  ==================  ==================
``dec_out`` port register, first     -0.69 to -0.55 ns   not read
try
``dec_out`` port register            -0.34 to -0.27 ns   -0.23 to -0.18 ns
every register driving an output     -0.33 to +0.29 ns   -0.18 to +0.31 ns
===================================  ==================  ==================

The earliest register is 1.16 ns and the latest 3.18 ns after the clock pin
over both corners (``report_clock_latency``).

Timing after the tree
---------------------

The repair added 1,458 hold buffers (1.1% of the area). Almost all hold
misses were port paths: every input has a minimum delay of -0.5 ns against
the clock pin, and with 2.85 ns of insertion each input register needed about
3 ns of delay (worst -3.01 ns before repair).

From the tree's log::

    final |  0 |  32 |  7 | 0 | 0 | +0.0% | -0.342 | -1.9 | -1.9 | 10 | dec_phase[0]
    [WARNING RSZ-0062] Unable to repair all setup violations.
    final |  0 | 1458 |  0 | +1.1% | -0.013 | -0.017 | u_sym_in/in_chan[1]$_DFF_PN0_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    tns max -5.97
    wns max -0.35

==================================  ==============  ==============
item                                first try       after
==================================  ==============  ==============
setup WNS, slow                     -0.19 ns        -0.35 ns
setup TNS, slow                     -4.47 ns        -5.97 ns
failing setup endpoints             7               10
hold WNS, worst corner              -0.013 ns       -0.013 ns
hold buffers                        1,472           1,458
port registers off the mean, max    0.69 ns         0.33 ns
==================================  ==============  ==============

Every failing setup endpoint is a ``dec_*`` output. From
``4_decisions.rpt``::

    0.20    0.20 ^ clk (in)
    0.21    0.42 ^ delaybuf_111_clk/X (sg13g2_buf_16)
    ...
    0.11    1.21 ^ delaybuf_118_clk/X (sg13g2_buf_16)
    ...
    0.17    2.51 ^ early_clkbuf_2/X (sg13g2_buf_8)
    0.41    2.92 v u_dec_out/dec_chan[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
    0.16    3.08 v rebuffer12225/X (sg13g2_buf_16)
    0.20    3.28 v output7527/X (sg13g2_buf_8)
            2.93   data required time
           -0.35   slack (VIOLATED)

The ``dec_*`` budget leaves 2.93 ns from the clock pin to the output pin,
and the register to pin takes 0.77 ns, so the port register must be clocked
by 2.16 ns. Sign-off holds it within 0.5 ns of the mean, so the mean would
have to be 2.66 ns or less. The trade between the two is fixed: the first try
met the budget better (-0.19 ns on ``dec_*``) by breaking the port rule. The
real fix is a shorter tree, most simply by taking the balancing delay out of
the register tree (the gated branches are the slow ones), and that is the
next work.

Changes
=======

==============================================================  =====================================
change                                                          where
==============================================================  =====================================
loop cluster regions removed before the tree                    ``flow/fec_core/free_regions.tcl``
trunk buffers every 500 um (was 100), clock tree hook before,   ``flow/fec_core/config.mk``
metal fill in the finish stage (``USE_FILL = 1``)
SDC read again with ``::clock_tree_built``, clocks propagated,  ``flow/fec_core/clock.tcl``
early branch, setup and hold repair, reports of latency, skew
and port registers against the mean at each corner
views from an SDC without the driving cell on ``clk``            ``Makefile`` (``core-abstract``)
three times the tools' time-outs in sign-off                    ``signoff/fec_core.toml``
==============================================================  =====================================

Global routing
==============

Global routing runs on Metal2 to Metal5 with the shared settings: tracks on
the cells' grid (0.48 um across, 0.42 um up), and layer adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, set before global routing
only. The grid is on Metal5 (over the SRAMs) and TopMetal1. It took 23 minutes,
most of it in pin access and in the hold repair on global-route parasitics.

The first pass overflowed and seven extra iterations cleared it::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          201328         93814           46.60%             0 /  0 /  0
    Metal3          372593        140345           37.67%             0 /  0 /  0
    Metal4          489832         56953           11.63%             0 /  0 /  0
    Metal5          645034         38219            5.93%             0 /  0 /  0
    Total          1708787        329331           19.27%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3326133 um

There is no overflow map to read, since no tile overflows at the end. Antenna
repair found 92 violations and ended with none after 145 diodes, and
``check_antennas`` then reports nothing.

The repair at global route brought the setup endpoints under the 0.05 ns
margin from 107 to 24, and added 821 hold buffers. Before that repair the worst
hold paths ended on SRAM address inputs (-0.75 ns at channel 0's 512x64). From
``5_global_route.rpt``::

    tns max -4.86
    wns max -0.54
    clk period_min = 9.24 fmax = 108.23

The worst setup path is still ``dec_chan[0]`` (-0.54 ns, slow). The worst
register path is the read of SV0 into its capture register (-0.02 ns, slow),
and the worst hold path runs inside the channel 1 deinterleaver
(``a_addr_q[7]`` to ``di_data[1]``, -0.13 ns, fast).

===============================  ==============  ==============
item                             after the tree  global route
===============================  ==============  ==============
setup WNS, slow                  -0.35 ns        -0.54 ns
setup TNS, slow                  -5.97 ns        -4.86 ns
hold WNS, worst corner           -0.013 ns       -0.13 ns
overflow                         not routed      0
antenna violations               not routed      0 (145 diodes)
===============================  ==============  ==============

We judged this state good enough for detailed routing. The overflow is zero,
and the remaining setup miss is the ``dec_*`` budget against the tree's
insertion delay, which routing will not change. Setup at global route reads
worse than after extraction on this kit, so the figures above are expected to
improve at sign-off.

State at this record
====================

Detailed routing, fill and metal fill (``USE_FILL = 1``, fill cells only), the
GDS, the views for the top and the sign-off run were started one after the
other (``build/core_backend/chain.sh``, log ``build/flow/fec_core/chain.log``)
and had not finished when this record was written. Detailed routing was at
80% of its first pass, with 5,779 violations, which is usual for a first pass
and says nothing yet about the end. For that reason there are
no figures here for detailed routing (DRC count), the final area, extracted
timing or any sign-off check, and no picture of the routed partition.

The views are written by ``make core-abstract`` from a copy of the stage's
SDC without the driving cell on ``clk`` (``6_views.sdc``, beside the
results), one corner a session. This is the fix for the 14 ns clock tree path
of record 004. It has not run yet.

Not checked
===========

- Detailed routing, DRC, LVS, extracted timing, IR drop, power and every other
  sign-off check. No row was added to ``signoff/pending``, because no sign-off
  run has finished. The misses we expect are ``dec_*`` setup (the budget
  against 2.85 ns of insertion) and hold inside the deinterleavers at the
  fast corner.
- The clock slew at the typical corner (sign-off's 150 ps) was not read.
- Port-register arrivals were read with placement parasitics after the tree,
  and only for registers that drive outputs. Sign-off also counts registers
  captured from inputs, which through ``rst_n`` is nearly every register. In
  the scratch tree at 500 um the registers spread from 0.40 ns before the mean
  to 0.33 ns after it, inside the bar, but this was not read on the repaired
  tree or at global route.
- ``make check-floorplan`` was not run. Its loop cluster check reads the
  regions, which are now removed before the tree, so it applies to
  ``3_place.odb`` only.
- The top was not touched. Its tree must now allow for the partition's
  2.85 ns mean insertion delay, not the 1.5 to 2 ns that the boundary budgets
  assumed.

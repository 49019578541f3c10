==========================================================================
028: make signoff at a3d5cc0, and release 1.3's UPF and flat check mended
==========================================================================

Run: ``make signoff`` in a fresh clone of commit a3d5cc0 with an empty build
folder, on a new machine of the same kind (15 cores, 47 GB), started at
05:34 with ``NUM_CORES=8`` for the partition and nothing else running. It
rebuilt release 1.2's layouts and release 1.3's metal-only change on both
levels. Every step passed in 166 minutes, and ``signoff run --record`` left
``runs/signoff.csv`` byte for byte as commit e3fcb68 wrote it.

- ``SIGNOFF PASS fec_core_rev2: 29 passed`` (setup +0.732, hold +0.054 ns,
  port skew 0.277 ns) and ``SIGNOFF PASS fec_top_rev2: 30 passed`` (setup
  +1.852, hold +0.075 ns), the figures of run 027.
- The partition's final netlist has run 024's and run 027's checksum
  (``cb912587ead51da8f9f18c4184e6518a`` for ``eco/6_final.v``). The ECO
  stages took 361 s and 41 s, with 0 router violations.
- ``FLAT TIMING PASS (slow): worst setup slack 0.732 ns``, ``FLAT TIMING
  PASS (fast): worst hold slack 0.058 ns``, ``IR SUM PASS: worst VSS at
  0.5272% of 1.6% summed``, ``VIEWS CHECK PASS: 44 of 44``, 362 delay
  cells, ``ANTENNA STRICT PASS``, and the gate-level scan, standby and BIST
  simulations, ``xreset``, both spare checks and both density runs as in
  run 027.

.. code-block:: text

   core-build 0 05:34 5103
   rev2-synth 0 06:59 66
   top-build 0 06:59 479
   core-rev2 0 07:07 789
   top-rev2 0 07:20 277
   signoff-core 0 07:20 2473
   density-core 0 07:25 946
   signoff-top 0 08:01 762
   density-top 0 08:01 859
   antenna-strict 0 08:02 586
   signoff-flat 0 08:15 58
   views 0 08:19 9
   views-check 0 08:19 8
   rev2-compare 0 08:20 39

The layouts are those of run 027, so no picture was added
(``runs/img/fec_core_025.png`` and ``runs/img/fec_top_025.png`` show them).

The decision clamps' enable in the UPF
======================================

``upf/fec_top.upf`` applied ``clamp_low`` to every output of PD_SW with
``-isolation_signal clamp_n``. In ``rtl/fec_top.sv`` the ten clamps of
``dec_valid``, ``dec_chan``, ``dec_phase`` and ``dec_symbol`` take
``dec_clamp_n`` (from ``u_pwr.dec_open_q``, kept by the west ports since
record 004), and only the other 46 ``clamp_lo`` gates take ``clamp_n``. The
two enables are equal in every sequencer state, so the silicon works, but a
tool that reads the hand-off UPF with the netlist finds ten isolation cells
whose enable is not their strategy's. The views read-back checked each
clamp's cell and supplies, not its enable, so it passed.

Commit 9436d1e gives the ``dec_*`` outputs a strategy of their own,
``clamp_low_dec`` on ``dec_clamp_n``, and the read-back now traces each
clamp's enable pin back through buffers (the final netlist drives it from
``fanout_net_*`` trees) and compares that net with its strategy's isolation
signal. The standby SDC's comment, which named ``clamp_en_q`` alone, names
both enables; its case values were right. On this run's release 1.2 top
netlist:

=====================================  ============================================
read-back, UPF                         ``fec_top.pwr.v clamps``
=====================================  ============================================
old read-back, old UPF                 PASS: 56 of clamp_low, 1 of clamp_high
new read-back, old UPF                 FAIL: 10 enabled by another signal
                                       (``g_clamp[53].u_clamp/u_cell/B on
                                       'dec_clamp_n', not clamp_n``, ...)
new read-back, new UPF                 PASS: 46 of clamp_low enabled by clamp_n,
                                       10 of clamp_low_dec by dec_clamp_n,
                                       1 of clamp_high by clamp
=====================================  ============================================

Two planted cases join ``tests/cases/views_bad/cases``: ``upf_clamp_enable``
(the new strategy removed, which is the UPF as it stood) and
``pwr_clamp_enable`` (``g_clamp[0]``, a ``clamp_n`` clamp, rewired to
``dec_clamp_n`` in the supply netlist). At commit 4310349 ``make views
views-check views-bad`` on this run's layouts gave ``VIEWS CHECK PASS: 44 of
44`` and ``views-check failed every planted case for its reason``, 19 cases.

Flat hold at the slow corner
============================

The Makefile ran ``scripts/flat_timing.tcl`` once at slow for setup and
once at fast for hold, so the boundary paths were never timed for hold at
the slow corner, which the requirements ask for. The boundary paths have
long non-common clock paths (the partition's gate takes ``clk`` at the port,
the strip's trees carry root delay), and their 5% derates open about twice
as wide at slow, so a boundary hold path could be worse there and only the
per-level sign-offs would see it, through the partition's model.

Commit 4310349 takes the check as ``FLAT_CHECK`` apart from the corner and
runs three sessions, setup and hold at slow and hold at fast, each with the
budget split, the means' comparison and the warning check. Every session
runs before the target fails. On this run's layouts:

======================  ==================  ==================  ==================
session                 worst slack         boundary paths      partition minus
                                            over a side         strip (means)
======================  ==================  ==================  ==================
setup, slow             +0.732 ns           0 of 86             -0.059 ns
hold, slow (new)        +0.168 ns           0 of 86             -0.059 ns
hold, fast              +0.058 ns           0 of 86             -0.024 ns
======================  ==================  ==================  ==================

The worst hold path at slow is inside the partition
(``u_sv1/u_macro/B_ADDR[8]``). On the boundary the top's side keeps at least
0.243 ns at slow (``bist_fail[5]``) against 0.204 ns at fast, and the
partition's side at least 0.651 ns (``ts_tready``) against 0.071 ns
(``ts_tuser``).

The twin's new case ``tests/cases/flat_timing_bad/slow_hold.tcl`` makes
the clamp behind ``bist_fail[5]`` ten times faster (early) and the clock
leaf of its strip register, ``clkbuf_leaf_21_clk``, 2.1 times slower
(late). It runs in all three sessions:

.. code-block:: text

   FLAT TIMING PASS (slow, setup): worst setup slack 0.732 ns
   FLAT TIMING PASS (fast, hold): worst hold slack 0.058 ns
   FLAT TIMING FAIL (slow, hold): 1 boundary paths use more than their side of the budget
   bist_fail[5]  out  0.250  1.220  -0.017  0.970  0.952

The top's side is -0.017 ns at slow and +0.095 ns at fast, and the leaf's
registers stand 0.184 ns from the strip's mean at slow, inside the 0.2 ns
limit, so slow setup passes too. The factors were found in four trials on
these layouts. A leaf three times slower alone failed slow setup as well,
on the port register spread, and the clamp alone took only 0.099 ns at
slow. ``make flat-timing-bad`` failed all five cases, each for its own
reason.

Documents
=========

The integration notes give release 1.3's mean clock arrivals, the skew
allowed between ``clk`` and ``aclk`` at the pins and the delay from a rail
fault to the last clamp. The figures were read in OpenSTA sessions on this
run's views with the functional and standby SDCs at each corner
(``mean_clock_arrival`` and the worst path between the two clocks by
``find_timing_paths``), which is not a project script:

======================================  ==============  ==============  ==============
figure                                  slow            typical         fast
======================================  ==============  ==============  ==============
mean arrival, ``clk`` / ``aclk`` (ns)   2.154 / 2.136   1.368 / 1.353   0.947 / 0.941
hold, ``clk`` to ``aclk`` (ns)          0.503 (irq)     0.298           0.174
hold, ``aclk`` to ``clk`` (ns)          0.290           0.151           0.075
setup, either way (ns), at least        5.136           6.490           7.173
last clamp output after ``clk`` (ns)    4.344           2.691           1.775
======================================  ==============  ==============  ==============

Release bars
============

``make release`` in the same clone at commit ec576c1, whose standby SDC
carries the corrected comment, passed at both levels in about 19 minutes:
``SIGNOFF PASS fec_core_rev2: 30 passed`` and ``SIGNOFF PASS fec_top_rev2:
31 passed``, 17 of 17 recorded figures matched at each level.

What stays open
===============

- Flat timing runs in the functional mode only. Scan shift and standby
  boundaries rest on each level's sign-off through the partition's model.
- The slow-hold case is tuned on these layouts (17 ps past its budget, 16 ps
  inside the spread limit).
- No clean ``make signoff`` ran at 4310349 or later. The steps that its
  changes touch (views, their read-back and twin, flat timing and its twin,
  and both levels' release runs) ran at those commits on this run's
  databases.

Continuous integration
======================

``.ci/run`` with an empty HOME in a fresh clone of commit 128de25 passed in
13 minutes 22 seconds.

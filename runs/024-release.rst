=========================================================================
024: make signoff at 63b89b1, release 1.2, every step passed
=========================================================================

Run: ``make signoff`` in a fresh clone of commit 63b89b1 with an empty build
folder, started at 05:47 with ``NUM_CORES=8`` for the partition, on the
machine of runs 020 and 022 (15 cores, 47 GB). Then ``make release`` in
the same clone at commit 6457e87, which adds this run's recorded figures to
``runs/signoff.csv``.

The flow is run 022's, plus the four changes of commits 3a9cc6f and 63b89b1
that close what run 022 left open:

- Flat timing splits a hold budget from the partition's mean earliest clock
  arrival. A setup budget is still split from the mean latest arrival. The
  reason is in the specification, Port budgets: the timer takes the
  partition's reference register at its earliest arrival in a hold check.
- The partition's output port registers and buffers go to their pins before
  the fanout and control trees are built (``flow/fec_core/resize.tcl``). The
  placement hook moves them again after legalization.
- Control trees:

  - groups are bounded by their box: 160 um at the leaves, then 500 and
    1,000 um, as half the perimeter;
  - a level is added while the driver and its loads spread over more than
    1,000 um;
  - a driver that is a logic gate gets a buffer beside it.
- The top repairs hold with a margin of 0.08 ns (``flow/fec_top/config.mk``).

Before the run, these were tried on placements:

- The flat check's new split was run on run 022's flat inputs. The fast
  corner then had 0 of 86 boundary paths over either side. The slow corner
  was unchanged.
- The tree rules were tried on the partition's global placement from an
  earlier start of this run at 3a9cc6f (stopped at routing), with the
  trees' builder run alone on it. The worst slew on the placement estimate
  was 0.555 ns with the groups bounded by a seed's reach of 1,500 um. Then:

  - 0.387 ns with boxes of 160, 500 and 1,000 um (kept);
  - 0.436 ns with boxes of 160, 500, 1,200 and 1,600 um;
  - 0.903 ns with boxes of 160, 500 and 800 um;
  - 0.599 ns with boxes of 160, 500, 1,000 and 1,200 um;
  - 0.470 ns with boxes of 160, 600 and 1,100 um.

  The top's trees, built alone on run 022's global placement, came to a
  worst of 0.287 ns.

Steps
=====

From ``build/steps/times.txt`` (exit status, start, seconds)::

    core-build 0 05:47 4740
    top-build 0 07:06 443
    check-power-sources 0 07:13 1
    check-floorplan-final 0 07:13 5
    spares-check 0 07:13 7
    density-core 0 07:13 1111
    signoff-core 0 07:06 2413
    gate-scan 0 07:46 45
    gate-standby 0 07:47 28
    gate-bist 0 07:47 18
    xreset 0 07:48 3
    antenna-strict 0 07:48 620
    signoff-top 0 07:46 775
    density-top 0 07:46 883
    signoff-flat 0 08:01 58
    control-nets 0 08:02 76
    delay-cells 0 08:03 118
    ir-sum 0 08:05 0
    views 0 08:05 12
    views-check 0 08:05 10

``make signoff: every step passed`` (2 hours 18 minutes). The verdicts:

- ``SIGNOFF PASS fec_core: 27 passed`` (with the kit's extra DRC rules) and
  ``SIGNOFF PASS fec_top: 29 passed``.
- ``FLAT TIMING PASS (slow): worst setup slack 0.732 ns`` and ``FLAT TIMING
  PASS (fast): worst hold slack 0.058 ns``, with 0 of 86 boundary paths over
  either side at both corners.
- ``GATE SIM scan PASS``: 10 chains at the top and 8 of 1,054 to 1,055 flops
  in the partition.
- ``IR SUM PASS: worst VSS at 0.5271% of 1.6% summed``.
- ``ANTENNA STRICT PASS: 1 net over the limit and within 1.1 times it,
  worst ratio 200.4``.
- ``VIEWS CHECK PASS: 44 of 44 verdicts``.

``make flat-timing-bad`` on this build afterwards failed on all four
planted cases, each for its own fault. The new case derates the register
and buffer behind ``u_core/ts_tuser`` at the fast corner, and its check
fails because one boundary path uses more than its side of the budget.

The partition's ECO found 3 setup, 11 slow-corner hold and 208 fast-corner
hold targets in its first round, on sign-off's extraction of the routed
partition. Run 022 had 4, 1 and 95 with its slew and load classes, which
this run did not have. The second and third rounds found no miss.

What the release asks for
=========================

Spares (``make spares-check``, both levels passed every item):

=========  ======  ===========  ===========  ==========
level      groups  area         share        farthest
=========  ======  ===========  ===========  ==========
fec_core   53      14,136 um2   1.38%        136.7 um
fec_top    11      1,078 um2    1.83%        135.6 um
=========  ======  ===========  ===========  ==========

The mix is run 022's: 901 cells in the partition and 66 in the strip.
"Farthest" is the largest distance from a standard cell's centre to a group
(the farthest free row site: 137.2 um and 137.9 um). Layouts with the groups
highlighted: ``runs/img/fec_core_024.png`` and ``runs/img/fec_top_024.png``
(``make spares-pictures SPARES_WIDTH=1100``).

Control nets (``make control-nets``, slow corner, sign-off's extraction):

==============  =========================  =====  =====  ===========  =================================
level           driver                     loads  depth  slew (ns)    recovery / removal, worst corner
==============  =========================  =====  =====  ===========  =================================
fec_core        ``rst_n``                  1,785  6      0.272        +4.622 slow / +0.157 fast
fec_core        ``scan_en``                8,438  8      0.328
fec_core        ``test_mode``              101    6      0.337
fec_top         ``scan_en``                425    5      0.245
fec_top         ``aclk`` reset              56     3      0.220        +6.450 slow / +0.421 fast
fec_top         ``clk`` reset              103    4      0.219
==============  =========================  =====  =====  ===========  =================================

Every control net is under the 0.5 ns aim. In run 022 the worst were
1.706 ns on the partition and 1.625 ns on the top. No control net has a
delay cell. ``scan_en`` in the partition is eight buffers deep, which is the
aim's limit: its port buffer and seven levels, since boxes of 1,000 um
halve the count of its upper levels at most. Recovery and removal are
positive at every corner. The typical corner gives +5.500 / +0.417 ns on
the partition and +7.209 / +0.677 ns on the top.

Delay cells (``make delay-cells``): 362 on the final partition, against
1,079 in release 1.1 and 345 in run 022:

==============  ============  =====  =====  ================  =====================
end             start         mode   cells  median slack, ns  median slack without
==============  ============  =====  =====  ================  =====================
SRAM input      register      func   251    0.220             -0.074
output port     register      func   43     0.225             -0.059
data D          input port    func   20     0.173             -0.080
scan data SCD   register      func   14     0.298             0.017
data D          register      func   13     0.305             0.053
scan data SCD   input port    func   11     0.306             -0.165
SRAM input      register      shift  7      0.311             -0.017
output port     register      shift  2      0.258             -0.059
scan data SCD   register      shift  1      0.310             0.028
==============  ============  =====  =====  ================  =====================

By class, against release 1.1 (record 021): scan shifts between registers
15 (617), SRAM inputs 258 (251), ports 76 (83), other register paths 13
(128). The clock stage added 215 and the ECO's first round 147. Of the 319
register paths that the cells sit on, 25 have the capture clock more than
100 ps after the launch clock. Sign-off's clock skew figure for the
partition is 0.585 ns (0.661 ns in release 1.1).

Boundary budgets: 0 of 86 boundary paths over either side at the slow and
the fast corner. The partition's and the strip's mean register arrivals are
0.057 ns apart at the slow corner and 0.024 ns apart at the fast one. The
62 strip port registers lie within 0.034 ns of the strip's mean.

Density: ``make density-core`` and ``density-top`` ran the kit's density
rules on each final GDS. Every rule passed at both levels except TM2.c
(TopMetal2's global minimum of 25%), which stands open in
``signoff/pending``, since TopMetal2 belongs to the chip: ``SIGNOFF PARTIAL
fec_core_density``, ``OPEN drc 3 of 4 items passed`` (19 minutes), and the
same at the top (15 minutes).

Utilization over both levels: 52.7% (``check-floorplan-final``, window 52.0
to 54.0%), on release 1.0's outline.

Worst paths
===========

``scripts/path_summary.py --count 5`` on sign-off's reports.

Partition, functional mode, setup at slow:

- +0.732 ns at ``u_cw/u_macro -> u_cw/rd_data[25]``, the codeword buffer's
  read: 7.49 ns from the clock, one buffer and two logic cells;
- then ``g_chan[0].u_deint/u_di64`` to ``rdata[22]`` at +0.742 ns;
- then ``u_cw`` to ``rd_data[29]``, ``[26]`` and ``[24]`` up to +0.791 ns.

Partition, hold at fast (both modes): +0.054 ns at
``u_sv0/u_collar/write_value_q -> u_sv0/u_macro/A_BIST_DIN[20]``, then the
same register to ``A_BIST_DIN[21]``, ``[19]``, ``[22]`` and ``[18]`` up to
+0.056 ns. This is an SRAM BIST data input behind one buffer. It lies above
the ECO's hold target of 0.05 ns, which repairs only endpoints under that
target.

Partition, shift mode, setup at slow: +26.399 ns at ``scan_in[5]``, then
``scan_in[6]``, ``[3]``, ``[2]`` and ``[1]`` up to +26.831 ns.

Top, functional mode, setup at slow: +1.854 ns at ``sym_valid ->
u_core/sym_valid``, then ``sym_chan[0]`` at +1.996 ns, then
``u_pwr/dec_open_q`` to ``dec_valid``, ``dec_phase[3]`` and ``[0]`` up to
+2.166 ns. Shift mode: +27.238 ns at ``scan_in[5] -> u_core/scan_in[5]``.
Standby mode: +3.010 ns at ``m_axis_tready ->
u_axis_out/skid_beat_q[7]``.

Top, hold at fast (all three modes): +0.076 ns at ``u_regs/irq_clear[1] ->
u_status/irq_clear_prev_q[1]``, then ``irq_clear[0]`` at +0.077 ns,
``u_regs/bist_start -> u_pwr/start_prev_q`` at +0.078 ns, and
``irq_clear[3]`` and ``[4]`` at +0.082 ns. These are register-to-register
paths with no logic between. The register interface's inputs
(+0.047 ns in run 022) are no longer among the five. The top's tree stage
inserted 23 hold buffers at its margin of 0.08 ns (3 in run 022).

Release bars
============

``make release`` in the clone at 6457e87, 08:07 to 08:24, both levels side
by side: ``SIGNOFF PASS fec_core: 28 passed`` and ``SIGNOFF PASS fec_top: 30
passed``. The ``record`` check matched 17 of 17 figures at each level with
``runs/signoff.csv``. As before, the release's DRC of the partition leaves
out the kit's extra rules, which ran in its sign-off above.

CI
==

A local ``.ci/run`` with an empty HOME, in a clean clone of commit c001404,
passed in 10 minutes 48 seconds beside no other run. It includes the
partition's flow through placement with this release's control trees.

Open
====

- The partition's ``scan_en`` tree is eight buffers deep, which is the
  aim's limit (above).
- The partition's hold slack, +0.054 ns, is above the aim of 0.05 ns but
  below release 1.1's +0.096 ns, because the ECO's hold target is now
  0.05 ns.
- The UPF's supply and power-state constructs are still not read by
  ``read_upf``.
- TM2.c stays with the chip.

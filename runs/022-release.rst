=========================================================================
022: make signoff at 60f657f, release 1.2 layouts, three steps failed
=========================================================================

Run: ``make signoff`` in a fresh clone of commit 60f657f with an empty build
folder, started at 01:40 with ``NUM_CORES=8`` for the partition, on the
machine of run 020 (15 cores, 47 GB). It holds the flow of release 1.2: spare
groups on both levels, control nets built as trees, scan chains regrouped by
clock leaf, the ECO's hold margin at 0.05 + 0.02 ns, and the boundary budgets
derived again (record 021 gives the experiments behind them). Then
``make release`` in the same clone at commit 6316b6e, which adds this run's
recorded figures to ``runs/signoff.csv``.

Steps
=====

From ``build/steps/times.txt`` (exit status, start, seconds)::

    core-build 0 01:40 4892
    top-build 0 03:02 389
    check-power-sources 0 03:08 1
    check-floorplan-final 0 03:08 6
    spares-check 0 03:08 6
    density-core 0 03:08 1029
    signoff-core 0 03:02 2522
    gate-scan 2 03:44 77
    gate-standby 0 03:45 36
    gate-bist 0 03:46 23
    xreset 0 03:46 3
    signoff-top 0 03:44 923
    antenna-strict 0 03:46 901
    density-top 0 03:44 1108
    signoff-flat 2 04:02 76
    control-nets 2 04:04 90
    delay-cells 0 04:05 134
    ir-sum 0 04:07 0
    views 0 04:07 13
    views-check 0 04:08 13

``SIGNOFF PASS fec_core: 27 passed`` (with the kit's extra DRC rules) and
``SIGNOFF PASS fec_top: 29 passed``; ``VIEWS CHECK PASS: 44 of 44
verdicts``; ``IR SUM PASS: worst VSS at 0.5282% of 1.6% summed``. Three
project steps failed:

- ``gate-scan``: ``fec_core: 106 scan flops on no chain, for example
  spare_000_flop0`` (117 at the top, with the strip's 11). Every chain
  shifted as in the netlist; the item counted the spare flops, which stay
  out of the chains by design. Commit 591ba85 leaves them out, and
  ``gate-scan`` and ``gate-scan-bad`` at 591ba85 on this build passed
  (``GATE SIM scan PASS``, 8 chains of 1,054 to 1,055 flops and 10 at the top;
  the bad twin failed on every planted fault).
- ``signoff-flat``: setup +0.710 ns at the slow corner and hold +0.047 ns at
  the fast corner, both met, but ``FLAT TIMING FAIL (fast): 2 boundary paths
  use more than their side of the budget``: ``ts_tdata[0]`` and ``ts_tuser``
  reach the partition's pin 0.016 and 0.025 ns before the hold-side split,
  with 0.453 and 0.493 ns to spare on the top's side. The budgets were
  derived again at the slow corner only, and the hold side kept its
  minimum of -0.2 ns. At the slow corner no path is over (0 of 86).
- ``control-nets``: depth and delay cells are met everywhere, but the slew
  at the slow corner is over 0.5 ns on the partition's reset (1.645 ns) and
  ``scan_en`` (1.706 ns) trees and on the strip's two resets (1.625 and
  0.518 ns). Each leaf buffer over the limit drives seven loads within 41 um
  and one about 1,200 um away (``control_310``: 2 to 28 um and 1,220 um).
  The partition's placement hook moves output port registers beside their
  pins at the south edge after the trees are built, and those registers keep
  their leaf. Sign-off's own slew limits (2.5 ns) pass.

What the release asks for
=========================

Spares (``make spares-check``, both levels passed every item):

=========  ======  ===============================================  ===========  ===========  ==========
level      groups  cells                                            area         share        farthest
=========  ======  ===============================================  ===========  ===========  ==========
fec_core   53      106 flops, 53 mux2, 106 each of NAND2, NOR2,      14,136 um2   1.38%        136.7 um
                   XOR2 and inverter, 53 AOI21, 53 buf_4, 212 tie
fec_top    11      11 flops, 11 each of NAND2, NOR2 and inverter,    1,078 um2    1.84%        136.0 um
                   22 tie
=========  ======  ===============================================  ===========  ===========  ==========

The partition's groups are on VDD_SW and the strip's on VDD; every spare is
fixed, every input is on a tie net of its own group and every output is
open. "Farthest" is the largest distance from a standard cell's centre to a
group. Layouts with the groups highlighted: ``runs/img/fec_core_022.png``
and ``runs/img/fec_top_022.png``.

Control nets (``make control-nets``, slow corner, sign-off's extraction):

==============  =========================  =====  =====  ===========  =================================
level           driver                     loads  depth  slew (ns)    recovery / removal, worst corner
==============  =========================  =====  =====  ===========  =================================
fec_core        ``rst_n``                  1,785  4      1.645        +3.249 slow / +0.153 fast
fec_core        ``scan_en``                8,438  5      1.706
fec_core        ``test_mode``              101    4      0.411
fec_top         ``scan_en``                425    4      0.277
fec_top         ``aclk`` reset              56     2      0.518        +5.918 slow / +0.452 fast
fec_top         ``clk`` reset              103    2      1.625
==============  =========================  =====  =====  ===========  =================================

No control net has a delay cell (release 1.1: 13, 13 and 7 buffers in
series on the partition's nets and a delay cell on the reset). Recovery
and removal are positive at every corner on both levels; the typical
corner gives +4.602 / +0.336 ns on the partition and +6.916 / +0.746 ns on
the top. The reset counts include the spare flops' tied pins.

Delay cells (``make delay-cells``): 345 on the final partition, against
1,079 in release 1.1 (record 021 gives release 1.1's classes):

==============  ============  =====  =====  ================  =====================
end             start         mode   cells  median slack, ns  median slack without
==============  ============  =====  =====  ================  =====================
SRAM input      register      func   223    0.213             -0.067
output port     register      func   42     0.224             -0.065
scan data SCD   register      func   22     0.320             0.038
data D          input port    func   20     0.174             -0.068
data D          register      func   17     0.316             0.063
scan data SCD   input port    func   10     0.277             -0.105
output port     register      shift  5      0.231             -0.065
SRAM input      register      shift  5      0.295             -0.039
scan data SCD   register      shift  1      0.318             0.014
==============  ============  =====  =====  ================  =====================

The clock stage added 221, the ECO's rounds 96 and 28 (a third round found
no miss). Scan shifts between registers took 23 cells against 617; SRAM
inputs, whose hold times at the fast corner reach 1.3 ns, keep 228 against
251 and are the class that remains. Of the 309 register paths that the
cells sit on, 38 have the capture clock more than 100 ps after the launch
clock (645 of 1,023 in release 1.1). Sign-off's clock skew figure for the
partition is 0.606 ns (0.661 ns).

Boundary budgets: with the split derived again (specification, Port
budgets), flat timing has no path over either side at the slow corner, and
two over the partition's side at the fast one (above).

Density: ``make density-core`` and ``density-top`` ran the kit's density
rules on each final GDS. Every rule passed at both levels except TM2.c
(TopMetal2's global minimum of 25%), which stands open in
``signoff/pending``, since TopMetal2 belongs to the chip: ``SIGNOFF PARTIAL
fec_core_density``, ``OPEN drc 3 of 4 items passed`` (17 minutes), and the
same at the top (18 minutes).

Worst paths
===========

``scripts/path_summary.py --count 5`` on sign-off's reports.

Partition, functional mode, setup at slow: +0.710 ns at
``u_cw/u_macro -> u_cw/rd_data[31]`` (the codeword buffer's read, 7.50 ns
from the clock, two buffers and two logic cells), then ``rd_data[27]``,
``[28]``, ``[26]`` and ``[30]`` up to +0.811 ns. The trellis engines'
add-compare-select, release 1.1's worst path, is no longer among the five.

Partition, hold at fast (both modes): +0.070 ns at
``u_traceback/g_unit[1].u_unit/walk_word[3] -> u_sv1/u_macro/B_ADDR[3]``,
+0.070 ns at ``g_chan[0].u_deint/a_addr_q[8] -> u_di64/u_macro/A_ADDR[8]``,
+0.071 ns at ``u_rs_dec/cw_rd_addr[3] -> u_cw/u_macro/B_ADDR[3]`` (one delay
cell), +0.072 ns at ``u_ts_out/ts_tuser -> ts_tuser`` and +0.072 ns at
``g_engine[2].u_engine/oldest_3[11] -> g_context[1].metric_q[3]/SCD``, each
at the ECO's target of 0.07 ns.

Partition, shift mode, setup at slow: +26.542 ns at ``scan_in[5]``, then
``scan_in[6]``, ``[2]``, ``[1]`` and ``[4]`` up to +26.844 ns.

Top, functional mode, setup at slow: +1.917 ns at ``sym_valid ->
u_core/sym_valid``, then ``u_pwr/dec_open_q -> dec_phase[0]``, ``[2]``,
``dec_valid`` and ``dec_phase[3]`` up to +2.001 ns. Shift mode: +27.410 ns
at ``scan_in[5] -> u_core/scan_in[5]``. Standby mode: +2.997 ns at
``m_axis_tready -> u_axis_out/skid_beat_q[0]``.

Top, hold at fast (all three modes): +0.047 ns at ``s_axil_araddr[3] ->
u_regs/ar_word_q[1]/D``, then ``s_axil_bready`` +0.051, ``s_axil_awaddr[3]``
+0.052, ``s_axil_araddr[5]`` and ``[7]`` +0.054 ns. These register-interface
inputs have a minimum input delay of 0 ns, and the top's clock stage repairs
hold to 0.05 ns on placement estimates, with no allowance for the
difference to sign-off's extraction of the routed layout.

Release bars
============

``make release`` in the clone at 6316b6e, 04:09 to about 04:32, both levels
side by side: ``SIGNOFF PASS fec_core: 28 passed`` and ``SIGNOFF PASS
fec_top: 30 passed``, the ``record`` check matching 17 of 17 figures at each
level with ``runs/signoff.csv``. As before, the release's DRC of the
partition leaves out the kit's extra rules, which ran in its sign-off
above.

Open
====

- The flat hold-side split of ``ts_tdata[0]`` and ``ts_tuser`` (above).
- The control trees' slew, from registers moved after the trees were built
  (above). Rebuilding their leaves after the move is the fix.
- The top's hold slack, +0.047 ns against the aim of 0.05 ns, at the
  register-interface inputs; the top's clock-stage hold margin has no
  allowance for what routing takes back, as the partition's ECO now has.
- Run 023, the clean ``make signoff`` of 591ba85 (this flow with the
  gate-scan fix), was started at 04:01 and stopped unfinished in its
  partition build; its flow is this run's, so ``signoff-flat`` and
  ``control-nets`` would fail in it as here.

=========================================================================
019: clean make signoff at 59d4331, both levels PASS, release bars
=========================================================================

Run: ``make signoff`` in a fresh clone of commit 59d4331 with an empty build
folder, on the machine of run 018 (15 cores, 47 GB), started at 18:17 with
``NUM_CORES=8`` for the partition; beside its first 15 minutes ran the end of
run 018 and the experiments behind commit 59d4331. Then ``make release`` in
the same clone at commit 161206b, which adds only the figures that this
run's ``signoff run --record`` wrote.

Steps
=====

From ``build/steps/times.txt`` (exit status, start, seconds)::

    core-build 0 18:16 4507
    top-build 0 19:31 391
    check-power-sources 0 19:38 1
    check-floorplan-final 0 19:38 6
    signoff-core 0 19:31 2154
    gate-scan 0 20:07 58
    gate-standby 0 20:08 29
    gate-bist 0 20:09 18
    xreset 0 20:09 3
    antenna-strict 0 20:09 638
    signoff-top 0 20:07 748
    signoff-flat 0 20:20 63
    ir-sum 0 20:21 1
    views 0 20:21 7
    views-check 2 20:21 10

Every step passed but ``views-check``: 43 of 44 verdicts, with ::

    FAIL  standby setup slack at fast: 4.1543 ns against sign-off's 4.1661 ns (tolerance 0.010 ns)

(run 018 had the same miss, 4.1547 against 4.1664 ns). The standalone SDC of
each mode gives every input and output budget a reference pin, the register
that sign-off's ``at_mean_arrival`` finds nearest the mean clock arrival.
``scripts/views_sdc.tcl`` read only the slow corner's libraries and
parasitics, so it picked the pin nearest the slow corner's mean, while
sign-off times each corner in a session of its own and picks the pin for that
corner; the standby SDC's pin stood about 0.012 ns off the fast corner's
mean. Commit 4106c84 writes each SDC with the three corners loaded, so that
the pin is the one nearest the mean at all of them. On this run's build, in
a clone of 4106c84 whose build folder linked to this run's flow and sign-off
results, ``make views`` and ``make views-check`` gave ``VIEWS CHECK PASS: 44
of 44 verdicts`` (standby setup at fast 4.1651 ns against 4.1661; func setup
at slow 1.8580 against 1.8526) and ``make views-bad`` ended with "views-check
failed every planted case for its reason". That is a step rerun on this
build, not a clean ``make signoff``; run 020 is that run of 4106c84.

Sign-off
========

``SIGNOFF PASS fec_core: 27 passed`` with the kit's extra DRC rules (``drc``
3 of 3 items, 2,147 s, 862 rules, no marker), and ``SIGNOFF PASS fec_top: 29
passed``. Release 1.0 against this run, by ``scripts/release_table.py
--old-figures runs/release-1.0.csv`` (the old column transcribed from record
013, record 014 and ``runs/signoff.csv`` at 39c1139; the new one read from
this run's build folder and from ``scripts/buffer_counts.tcl`` on the final
partition):

=================================  ===========================================  ==========================
figure                             1.0 (run 013)                                1.1 (run 019)
=================================  ===========================================  ==========================
verdict, fec_core                  SIGNOFF PASS                                 PASS
setup, fec_core, slow (ns)         +0.088                                       +0.583
hold, fec_core, worst corner (ns)  +0.028                                       +0.096
port skew, fec_core (ns)           0.435                                        0.278
clock slew, fec_core, typ (ps)     46.4                                         60.0
static IR drop, fec_core (%)       0.46                                         0.46
power, fec_core (mW)               43.8                                         44.0
cells at synthesis, fec_core       38,737                                       38,737
placed cells, fec_core             not in record 013                            52,101
DRC, fec_core                      PASS, 0 markers (no extra rules)             pass, 0 markers, 862 rules
delay cells, fec_core final        972                                          1,079
data buffers, fec_core final       5,181                                        4,538
verdict, fec_top                   SIGNOFF PASS                                 PASS
setup, fec_top, slow (ns)          +0.491                                       +1.853
hold, fec_top, worst corner (ns)   +0.110                                       +0.053
clock slew, fec_top, typ (ps)      73.6                                         48.5
static IR drop, fec_top (%)        0.12                                         0.13
power, fec_top (mW)                48.2                                         48.6
cells at synthesis, fec_top        2,696                                        2,696
placed cells, fec_top              not in record 013                            3,434
DRC, fec_top                       PASS, 0 markers, with extra rules            pass, 0 markers, 862 rules
flat setup, slow (ns)              +0.208                                       +0.601
flat hold, fast (ns)               +0.032                                       +0.053
IR drop over both levels (%)       0.5104                                       0.5606
step core-build (min)              142.9                                        75.1
step signoff-core (min)            36.4                                         35.9
step top-build (min)               15.7                                         6.5
step check-power-sources (min)     0.2 with check-floorplan-final               0.0
step check-floorplan-final (min)   0.2 with check-power-sources                 0.1
step signoff-top (min)             31.5                                         12.5
step gate-scan (min)               4.6 with gate-standby, gate-bist, xreset     1.0
step gate-standby (min)            4.6 with gate-scan, gate-bist, xreset        0.5
step gate-bist (min)               4.6 with gate-scan, gate-standby, xreset     0.3
step xreset (min)                  4.6 with gate-scan, gate-standby, gate-bist  0.1
step antenna-strict (min)          22.4                                         10.6
step signoff-flat (min)            2.0 with ir-sum                              1.1
step ir-sum (min)                  2.0 with signoff-flat                        0.0
step views (min)                   0.4 with views-check                         0.1
step views-check (min)             0.4 with views                               0.2 (exit 2)
make signoff, start to end (min)   212                                          125
=================================  ===========================================  ==========================

The clock skew figure of the partition's sign-off is 0.661 ns (1.236 ns in
run 018), and the ECO stage's first query
found no setup target (three in run 018, worst -0.430 ns), 94 hold targets
at the fast corner (117) and port skew at worst 0.396 ns (0.494 ns). The
stage ended after two rounds (758 and 154 cells added), the second re-check
printing ``ECO: re-check: no misses``.

Worst paths
===========

Five per level, mode and check, from sign-off's own reports
(``build/signoff/<level>/timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``)
through ``scripts/path_summary.py --count 5``; register names without their
cell suffixes. "Limited by" is read from each path's report.

Partition, functional mode, setup at slow_1p08V_125C::

    +0.583  g_engine[10].u_engine/select_2[0] -> g_engine[10].u_engine/exchange_bank[28]/D
    +0.592  g_engine[10].u_engine/select_2[0] -> g_engine[10].u_engine/exchange_bank[100]/D
    +0.617  g_engine[10].u_engine/select_2[0] -> g_engine[10].u_engine/exchange_bank[64]/D
    +0.661  g_engine[10].u_engine/select_2[0] -> g_engine[10].u_engine/g_context[2].metric_q[30]/D
    +0.663  g_engine[10].u_engine/select_2[0] -> g_engine[10].u_engine/g_context[0].metric_q[30]/D

Limited by logic: the add-compare-select of one trellis engine, 21 logic
cells and 3 fanout buffers (1.70 ns) in 7.27 ns, no delay cell. The same
path is the flat check's worst and the decision loop's worst
(``engines to engines``, +0.601 ns flat).

Partition, functional and scan shift modes, hold at fast_1p32V_m40C (the
same five in both modes)::

    +0.096  scan_in[1] -> u_byte_asm/g_channel[2].g_lane[7].lane[4]/SCD  (input budget, 1 delay cell)
    +0.098  u_rs_dec/u_solve/corr_q[0][5] -> u_rs_dec/u_solve/b_prev_q[5]/D
    +0.100  u_rs_dec/u_solve/corr_q[0][1] -> u_rs_dec/u_solve/b_prev_q[1]/D
    +0.100  g_engine[5].u_engine/g_context[1].metric_q[7] -> g_engine[5].u_engine/metric_3[17]/SCD
    +0.100  g_engine[3].u_engine/oldest_3[11] -> g_engine[3].u_engine/branch_2[13]/SCD

Limited by the hold repair's margin: each ends about 0.1 ns over its
requirement, the hold margin of the ECO stage's repair (``eco_hold_margin``
0.1 ns in ``flow/lib/eco_fix.tcl``).

Partition, scan shift mode, setup at slow: +26.391 ns at ``scan_in[6] ->
g_engine[1].u_engine/g_context[1].metric_q[23]/SCD``, then ``scan_in[5]``,
``scan_in[7]``, ``scan_in[3]`` and ``scan_out[3]`` paths up to +26.821 ns,
limited by the shift clock's period.

Top, functional mode, setup at slow::

    +1.853  sym_valid -> u_core/sym_valid          (input budget into the partition's model)
    +1.934  sym_chan[0] -> u_core/sym_chan[0]
    +2.085  sym_chan[1] -> u_core/sym_chan[1]
    +2.139  u_pwr/dec_open_q -> dec_chan[1]        (output budget, 3 logic cells)
    +2.169  u_pwr/dec_open_q -> dec_valid

Limited by the port budgets: the input paths end at the partition's pins
in its timing model, the output paths at the ``dec_*`` output budget.

Top, every mode, hold at fast::

    +0.053  s_axil_araddr[2] -> u_regs/ar_word_q[0]/D
    +0.056  s_axil_araddr[7] -> u_regs/ar_word_q[5]/D
    +0.056  s_axil_araddr[3] -> u_regs/ar_word_q[1]/D
    +0.057  s_axil_wdata[2] -> u_regs/w_data_q[2]/D
    +0.058  s_axil_araddr[5] -> u_regs/ar_word_q[3]/D

Limited by the register interface's input budget (``set_input_delay -min
0.0`` on aclk, at the mean arrival of aclk's registers): one buffer and two
logic cells, about 0.05 ns over the requirement, the hold margin of the
tree stage's repair.

Top, scan shift mode, setup at slow: +27.224 ns at ``scan_in[6] ->
u_core/scan_in[6]``; standby mode, setup at slow: +2.977 ns at
``m_axis_tready -> u_axis_out/skid_beat_q[7]/D`` (input budget of 3.5 ns,
three buffers and three logic cells), then ``skid_beat_q[6]``, ``[5]``,
``[0]`` and ``[4]`` up to +3.076 ns.

Flat timing and clock balance
=============================

``signoff-flat``: worst setup +0.601 ns at the slow corner, worst hold
+0.053 ns at the fast corner, and no tool warning in either log. The
partition's mean register arrival is 2.170 ns at the slow corner against the
strip's port registers' 2.262 ns (0.952 against 0.996 ns at the fast one).
Of the 86 boundary paths, six use more than the top's side of their budget,
all with over 3 ns of slack on the whole path: ``ts_tvalid`` by 0.333 ns,
``rst_n`` by 0.088 ns, ``ts_tlast`` by 0.063 ns, ``ts_tdata[0]`` by 0.036 ns,
``ts_tdata[1]`` by 0.013 ns and ``ts_tid[0]`` by 0.001 ns.

Delay cells and fanout buffers
==============================

On the final partition (``scripts/buffer_counts.tcl``): 1,079 delay cells
and 4,538 data buffers (972 and 5,181 in release 1.0). Behind the partition's
input ports, followed through buffers and delay cells, at most two delay
cells stand in series: on ``scan_in[3]``, ``scan_in[7]`` and ``bist_elem[1]``;
27 inputs have one and 5 none (in release 1.0, six on ``sym_chan[0]``).
The deepest runs of buffers in series are 13 below ``scan_en`` and 12 below
the reset's net, then 7 below ``bist_elem_q[1]`` and ``test_mode``.

Release bars
============

``make release`` in the clone at 161206b, 20:27 to 20:47, both levels side by
side: ``SIGNOFF PASS fec_core: 28 passed`` and ``SIGNOFF PASS fec_top: 30
passed``, the ``record`` check comparing the figures with
``runs/signoff.csv`` (17 of 17 items at the top). The release's own DRC of
the partition leaves out the kit's extra rules ("this is a release of over
10,000 cells"), which ran in its sign-off above.

What stays open
===============

- ``views-check`` failed in this clean run; its fix (4106c84) passed on this
  run's build as a rerun of the step, and run 020, a clean ``make signoff``
  of 4106c84 started at 20:35, passed every step (record 020).
- The delay cells did not fall: 1,079 against 972. By instance name, 148
  stand in ``u_rs_dec``, 54 to 66 in each deinterleaver, 6 to 52 in each
  trellis engine and 195 carry no hierarchy in their names; at most two
  stand in series behind an input port, so the aim of no chain of delay
  cells on a port path is met only in the sense that no port path holds
  more than two.
- The top's hold slack (+0.053 ns) is half release 1.0's (+0.110 ns),
  limited by the register interface's input budget.
- The reset reaches its farthest register (``bist_done``) through one delay
  cell and eleven buffers in series, most of them the resizer's wire
  repeaters and fanout buffers; ``fanout_274`` drives 0.40 pF at 0.64 ns of
  slew. The recovery check passes with +3.353 ns at the slow corner, but the
  reset is not yet a distribution built by location as the fanout nets
  are.
- Six boundary paths exceed the top's side of their budget (above); the
  budgets hold with over 3 ns of path slack, but the split of the
  ``ts_*`` budgets is not re-derived.

Layouts (``final_all`` of the final databases, scaled):
``runs/img/fec_core_019.png``, ``runs/img/fec_top_019.png``.

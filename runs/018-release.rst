=========================================================================
018: clean make signoff at 8850bf4, partition PASS, top failed on names
=========================================================================

Run: ``make signoff`` in a fresh clone of commit 8850bf4 (whose flow is that
of 09961c7; the commits between change documents only) with an empty build
folder, on a new machine of the same kind (15 cores, 47 GB), started at
15:54 with ``NUM_CORES=8`` for the partition.

Steps
=====

From ``build/steps/times.txt`` (exit status, start, seconds)::

    core-build 0 15:54 5173
    top-build 0 17:20 478
    check-power-sources 0 17:28 0
    check-floorplan-final 0 17:28 8
    signoff-core 0 17:20 2317
    gate-scan 2 17:59 3
    gate-standby 2 17:59 5
    gate-bist 2 17:59 3
    xreset 0 17:59 4
    antenna-strict 0 17:59 742
    signoff-top 2 17:59 783
    signoff-flat 2 18:12 30
    ir-sum 2 18:12 0
    views 0 18:12 5
    views-check 2 18:13 9

The partition's build repeated run 017's to the figure: the same three ECO
rounds (814, 81 and 1 cells added) with no misses in their re-checks, and
detailed routing of the base layout with 0 violations.

Partition sign-off
==================

``SIGNOFF PASS fec_core: 27 passed``, with the kit's extra DRC rules in the
``drc`` check (3 of 3 items, 2,309 s, no marker). Figures of its
``report.json``:

=========================  ===============  ======================
figure                     run 018          release 1.0 (run 013)
=========================  ===============  ======================
setup, slow                +0.171 ns        +0.088 ns
hold, fast                 +0.094 ns        +0.028 ns
port skew                  0.276 ns         0.435 ns
clock slew, typical        60.4 ps          46.4 ps
static IR drop             0.46%            0.46%
power                      44.1 mW          43.8 mW
delay cells, final         1,080            972
data buffers, final        4,539            5,181
=========================  ===============  ======================

Delay cells and data buffers are counted on the final database by
``scripts/buffer_counts.tcl``; the deepest runs of buffers in series are on
``scan_en`` (13) and ``rst_n`` (12), then 7 on ``bist_elem_q[1]`` and
``test_mode``.

The five worst paths of each of the partition's modes, from sign-off's own
reports through ``scripts/path_summary.py --count 5`` (functional mode; the
scan shift mode's hold paths are the same but the fifth)::

    setup, slow_1p08V_125C
    +0.171  u_rs_dec/u_solve/round_q[0] -> u_rs_dec/u_solve/mac_term_q[3]/D  [register to register, mostly delay cells]
            (8.71 ns, 7 delay cells 4.61 ns, 2 buffers 0.54 ns, 15 logic cells)
    +0.478  u_rs_dec/u_solve/round_q[0] -> u_rs_dec/u_solve/mac_term_q[0]/D  [register to register, mostly delay cells]
    +0.703  g_engine[10].u_engine/select_2[0] -> g_engine[10].u_engine/exchange_bank[28]/D  [register to register]
            (7.16 ns, 3 buffers 1.67 ns, 21 logic cells)
    +0.706  g_engine[10].u_engine/select_2[0] -> .../exchange_bank[100]/D
    +0.734  g_engine[10].u_engine/select_2[0] -> .../exchange_bank[64]/D
    hold, fast_1p32V_m40C
    +0.094  scan_in[1] -> u_byte_asm/g_channel[2].g_lane[7].lane[4]/SCD  [input port budget]
    +0.097  u_rs_dec/u_solve/corr_q[0][7] -> u_rs_dec/u_solve/b_prev_q[7]/D  [register to register]
    +0.098  u_rs_dec/u_solve/corr_q[0][1] -> u_rs_dec/u_solve/b_prev_q[1]/D
    +0.098  u_rs_dec/u_solve/omega_q[3][12] -> u_rs_dec/u_solve/acc_q[5]/SCD  [scan data input]
    +0.100  g_engine[4].u_engine/exchange_bank[86] -> g_engine[4].u_engine/exchange_bank[14]/SCD
    scan shift, setup, slow: +26.365 ns at scan_in[6] -> g_engine[1].u_engine/g_context[1].metric_q[23]/SCD

No input port path of the functional mode holds a chain of delay cells in
these lists; the worst setup path does, on a register-to-register path.

Cause of the worst setup path
=============================

Of the path's 8.71 ns, 4.61 ns are seven ``sg13g2_dlygate4sd3_1`` (hold8360
to hold8365 along its logic, one after ``round_q[0]``). Its capture clock
reaches ``mac_term_q[3]`` at 2.50 ns at the slow corner, its launch clock at
1.81 ns. The capture branch runs through four tree buffers that alternate
between the rows at y = 393 um and y = 934 um (read from the final
database)::

    clkbuf_1_1_0_clk_regs     (1912.3, 393.1)
    clkbuf_3_7_0_clk_regs     (2057.3, 933.7)
    clkbuf_5_28_0_clk_regs    (2116.8, 393.1)
    clkbuf_7_115__f_clk_regs  (2110.6, 933.7)   loads: clkload19 (2107.7, 945.0),
    clkbuf_leaf_364_clk_regs  (1967.0, 173.9)          leaves at y = 174, 386, 363

The tree stage moves a tree buffer that lies over 50 um outside the box of
its loads; ``clkbuf_7_115__f_clk_regs`` was counted inside its box, because
the box held the builder's dummy load ``clkload19``, which stands beside the
buffer wherever legalization put it. Counted without dummy loads, seven
tree buffers of this placement lie 79 to 686 um outside their loads' box.
The late branch then asks the hold repair for delay on every short path into
``u_rs_dec/u_solve``'s registers behind it, and some of those delay cells
sit on the long paths too.

Commit 3711252 leaves dummy loads out of the box and moves them with their
buffer. Repeated on this run's placement (its own clone and build folder,
4 threads) and measured at global route with the same parasitics estimate
on both databases:

==========================================  ===========  =============
global route, slow corner unless named      run 018      with 3711252
==========================================  ===========  =============
mean register clock arrival                 1.719 ns     1.720 ns
latest register clock arrival               2.573 ns     2.089 ns
latest register clock arrival, fast         1.475 ns     1.092 ns
registers over 0.3 ns after the mean, fast  194          25
setup WNS                                   +0.647 ns    +0.700 ns
hold WNS                                    -0.347 ns    -0.189 ns
hold buffers from the tree stage's repair   245          237
==========================================  ===========  =============

Top
===

``SIGNOFF FAIL fec_top``: ``parasitics`` failed at each corner with "8 of
3445 loaded nets have no or partial parasitics" on ``clk_root_delay_0`` and
seven ``aclk_root_delay_*`` nets, and ``rtl``, ``structure``, ``crossings``,
``equiv``, ``power``, ``ir`` and ``gatesim`` ended in errors. The gate-level
simulations stopped in Icarus Verilog::

    6_final.v:3406: error: 'aclk_root_delay_0' has already been declared in this scope.

The top's clock stage gave each root delay buffer and its output net the same
name, so the netlist declared a wire and an instance of one name, and the
SPEF's name map could not tell them apart. The flat check
(``FLAT TIMING FAIL (slow): 16 loaded nets without parasitics``) and the
views check (``40 of 44 verdicts passed``: the three SPEF read-backs, and the
standby setup figure at the fast corner, 4.155 ns against sign-off's 4.166
ns with a tolerance of 0.010 ns) failed on it too,
and ``ir-sum`` found no IR figure in the top's report. Commit 59d4331 names
the net ``<clock>_root_delay_net_<n>``. With it, the top built again on this
run's partition (a clone of its own) passed ``gate-scan`` (10 chains at the
top, 8 in the partition) and sign-off's ``parasitics`` check alone (3 of 3
items); no other step ran on that build.

The top's timing figures of this run (+1.860 ns setup, +0.054 ns hold) come
from a netlist with eight clock nets unannotated and are not results.

What failed or was not run
==========================

- The top's sign-off, the gate-level scan, standby and BIST simulations,
  flat timing, the IR sum and the views check failed, all on the clash of
  names above; ``make release`` was not run.
- The partition's setup slack of +0.171 ns misses the aim of 0.30 ns, on the
  path above; the aims at the top and flat were not measured.
- The partition holds more delay cells than release 1.0 (1,080 against 972),
  most of them in ``u_rs_dec/u_solve`` behind the late branch; not counted by
  region.
- Run 019, a clean ``make signoff`` of commit 59d4331 with both fixes, was
  started at 18:17.

Layout of the final partition (``final_all`` of the ECO variant, scaled):
``runs/img/fec_core_018.png``.

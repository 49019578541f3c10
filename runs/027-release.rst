==========================================================================
027: make signoff at 047a50e, release 1.3 (revision 2), every step passed
==========================================================================

Run: ``make signoff`` in a fresh clone of commit 047a50e with an empty build
folder, started at 17:13 with ``NUM_CORES=8`` for the partition, on the
machine of runs 024 to 026 (15 cores, 47 GB), while run 026 (below) ran
beside it for its first 110 minutes, so its step times are longer than
run 025's. It rebuilds release 1.2's layouts of both levels, makes revision
2's metal-only change on each as a scripted ECO stage, and signs off the
revised design under ``signoff/fec_core_rev2.toml`` and
``signoff/fec_top_rev2.toml``. Every step passed; the run took 168 minutes.
Then ``make release`` in the same clone at commit e3fcb68, which adds this
run's recorded figures to ``runs/signoff.csv``, passed at both levels in 27
minutes: ``SIGNOFF PASS fec_core_rev2: 30 passed`` and ``SIGNOFF PASS
fec_top_rev2: 31 passed``, 17 of 17 recorded figures matched at each level.

Commit 047a50e differs from run 025's commit in the ECO stage only: a plan
may name nets with ``clear``, and new wiring keeps 2 um clear, on their own
layer, of those nets' wires longer than 10 um. The strip's plan names the
``clk`` and ``aclk`` input nets; the partition's plan names none. Section
"The strip kept clear of the clock inputs" gives the reason and the trial.

Layout pictures: those of record 025 (``runs/img/fec_core_025.png`` and
``runs/img/fec_top_025.png``). ``make spares-pictures`` on this run's
revised layouts wrote files byte for byte equal to them, so none was added.

Run 026: the same at 38c902b
============================

``make signoff`` in a fresh clone of commit 38c902b (run 025's flow with the
``ir-sum`` fix of 87e2352), started at 16:21, passed every step in 161
minutes: SIGNOFF PASS fec_core_rev2 (29 checks) and fec_top_rev2 (30),
partition +0.732 / +0.054 ns, top +1.848 / +0.067 ns, flat +0.732 / +0.058
ns, ``IR SUM PASS`` at 0.5271%, ``VIEWS CHECK PASS`` 44 of 44. It is the
clean run that record 025 lacked, at the stage without ``clear``. No
``make release`` was run on it: run 027 replaces it as release 1.3.

.. code-block:: text

   core-build 0 16:21 4008
   rev2-synth 0 17:28 74
   top-build 0 17:28 446
   core-rev2 0 17:35 800
   top-rev2 0 17:48 308
   check-power-sources 0 17:54 0
   check-floorplan-final 0 17:54 6
   spares-check 0 17:54 8
   density-core 0 17:54 1292
   signoff-core 0 17:48 3048
   gate-scan 0 18:39 89
   gate-standby 0 18:41 34
   gate-bist 0 18:41 23
   xreset 0 18:42 5
   signoff-top 0 18:39 892
   antenna-strict 0 18:42 823
   density-top 0 18:39 1018
   signoff-flat 0 18:56 60
   control-nets 0 18:57 82
   delay-cells 0 18:59 122
   ir-sum 0 19:01 1
   views 0 19:01 10
   views-check 0 19:01 11
   rev2-compare 0 19:01 42

Release 1.2 rebuilt
===================

The partition's final netlist of runs 026 and 027 has run 024's checksum
(``cb912587ead51da8f9f18c4184e6518a`` for ``eco/6_final.v``), and run 027's
synthesis netlist has run 024's as well
(``754eee9586167ec122c8215f2988d226``).

The strip kept clear of the clock inputs
========================================

In run 025 the top's worst hold at fast fell from +0.076 to +0.067 ns, on
strip register paths (``u_regs/irq_clear`` to ``u_status``) that the change
does not touch. In sign-off's hold report the ``clk`` input net's load rose
from 98.7 to 108.7 fF and the capturing clock arrived 10 ps later (the
launching one 1 ps later). In the slow extraction the net's two nodes on its
Metal5 trunk (886 to 1,546 um along x at y = 81 um) rose from 29.8 to 35.5
(SPEF units) each, and its coupling list gained ``eco_rev2_id_read`` and
``eco_rev2_rdata_9_n``. In the database, 260 um of ``eco_rev2_id_read`` ran
on Metal5 on the second track beside that trunk.

Four trials on run 025's databases, in a build folder of their own, each
with the top's ECO stage and ``signoff run --only
parasitics,slack,clocks,electrical,frozen,routing``, and the partition's
stage where the rule reached it:

======================================================  ==============  ==============  ==========================
keep-out while routing                                  top setup (ns)  top hold (ns)   partition's stage
======================================================  ==============  ==============  ==========================
none (run 025)                                          +1.8482         +0.0675         0 violations
one pitch beside every clock wire                       +1.8505         +0.0712         42 violations after 13 min
one pitch beside every clock wire, 2 um beside those    +1.8539         +0.0762         not run
over 10 um
2 um beside every clock wire over 10 um                 +1.8539         +0.0762         52 violations after five
                                                                                        passes, stopped
2 um beside the ``clk`` and ``aclk`` input nets' wires  +1.8517         +0.0753         not applied
over 10 um (``clear``, this run)
======================================================  ==============  ==============  ==========================

A one-pitch keep-out covers only the first track, so ``eco_rev2_id_read``
kept its 260 um on the second one and still coupled; in this run its long
run lies 5 um off the trunk.
Keep-outs over every clock wire took the access to pins beside the
partition's clock leaves (40 of the 42 were shorts), and those over its long
clock wires alone still left 52. The partition's timing did not move in run
025, so its plan names no net. The strip's plan names its two clock input
nets, and the stage fails on a ``clear`` net that does not exist or that the
plan also routes (both seen once on a copy of the plan). With it, the
``clk`` input net reads 98.72 fF at fast in sign-off's hold report (release
1.2: 98.67 fF, run 025: 108.70 fF).

The change
==========

The plan and the connections are record 025's, and so are the partition's
results: its ECO summary, its GDS layer comparison and its revised final
netlist (``194cd5519c07a88d934943bc9a4f2633``) equal run 025's. The strip's
revised netlist equals run 025's too (``79aed1cd98c960297e04d121168a36b8``);
only its wiring differs.

==================================  ======================  ======================
item                                partition               strip
==================================  ======================  ======================
spares used                         10 in groups 022, 023   6 in groups 004, 005
spares used by kind                 3 NOR2, 2 AND-OR-       2 NAND2 (1 as
                                    invert (1 as NOR2), 2   inverter), 2 NOR2, 2
                                    NAND2, 2 multiplexer    inverters
                                    (as AND), 1 inverter
spare flops used                    0                       0
nets cut                            7                       6
nets extended                       10                      2
nets made                           10                      6
nets moved (routed again)           0                       3
nets routed                         27                      17
nets kept clear                     none                    ``clk``, ``aclk`` (5
                                                            wires over 10 um)
new wire, Metal2 / 3 / 4 / 5 (um)   792 / 914 / 722 / 734   188 / 974 / 168 / 897
router violations                   0                       0
stage time, ECO and final report    387 s                   40 s
==================================  ======================  ======================

Sign-off's frozen check against release 1.2's database passed at both
levels (7 of 7 items: base layers, pins, outline and TopVia1 to TopMetal2
with 0 changes), with ``cells_added``, ``cells_removed``, ``cells_moved``
and ``cells_resized`` 0 at both levels and ``nets_rerouted`` 28 in the
partition (the 27 nets and the displaced metal fill, counted as one) and 17
in the strip, within the goals. ``make spares-check`` passed with 10 and 6
spares listed as used.

GDS layers that differ
======================

``make rev2-compare``, each level's filled GDS against release 1.2's:

===================  ===================  ==============  ===============  ==========
layer                partition, polygons  partition, um2  strip, polygons  strip, um2
===================  ===================  ==============  ===============  ==========
Metal1.drawing 8/0   43                   2.357           13               0.836
Metal2.drawing 10/0  171                  161.010         62               46.758
Metal2.filler 10/22  104                  417.301         43               224.098
Via1.drawing 19/0    46                   1.442           14               0.505
Via2.drawing 29/0    206                  7.437           76               2.744
Metal3.drawing 30/0  118                  238.190         44               238.297
Metal3.filler 30/22  128                  550.982         170              1106.112
Via3.drawing 49/0    67                   2.419           22               0.794
Metal4.drawing 50/0  41                   153.327         17               43.871
Metal4.filler 50/22  125                  686.002         164              1723.979
Via4.drawing 66/0    23                   0.830           28               0.505
Metal5.drawing 67/0  10                   161.464         7                235.510
Metal5.filler 67/22  188                  1346.336        741              7881.964
===================  ===================  ==============  ===============  ==========

The top's GDS holds 72 via instances that release 1.2's lacks and lacks 54
that it holds; of the cells below the top only ``fec_core`` and its fill
cell differ. No base layer (Activ, GatPoly, Cont, implants, wells) and no
layer above Metal5 differs at either level; Metal1 differs only in the
bottom enclosures of the Via1 cuts added or removed at the plan's pins.

Results
=======

.. code-block:: text

   SIGNOFF PASS fec_core_rev2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS fec_top_rev2: 30 passed; not applicable: lock, rebuilt, faults, record
   FLAT TIMING PASS (slow): worst setup slack 0.732 ns
   FLAT TIMING PASS (fast): worst hold slack 0.058 ns
   GATE SIM standby PASS: 3 power cycles (51448 nets of u_core unknown while off), outputs known, 57 clamps held, RUNNING after every wake
   GATE SIM scan PASS: fec_top 10 chains of 73 to 1055 flops, fec_core 8 chains of 1054 to 1055 flops
   GATE SIM bist PASS: BIST_RESULT 00010000: DONE, 9 macros with FAIL clear, run of 5288 cycles
   XRESET PASS
   SPARES PASS
   IR SUM PASS: worst VSS at 0.5272% of 1.6% summed
   ANTENNA STRICT PASS: 1 net over the limit and within 1.1 times it, worst ratio 200.4
   VIEWS CHECK PASS: 44 of 44 verdicts passed in build/views/fec_top

Release 1.2 (run 024) against release 1.3 (this run), by
``scripts/release_table.py --new-configs fec_core_rev2,fec_top_rev2``:

=================================  ==========================  ==========================
figure                             1.2 (run 024)               1.3 (run 027)
=================================  ==========================  ==========================
verdict, fec_core                  PASS                        PASS
setup, fec_core, slow (ns)         +0.732                      +0.732
hold, fec_core, worst corner (ns)  +0.054                      +0.054
port skew, fec_core (ns)           0.277                       0.277
clock slew, fec_core, typ (ps)     75.5                        75.5
static IR drop, fec_core (%)       0.47                        0.47
power, fec_core (mW)               44.3                        44.3
cells at synthesis, fec_core       38,737                      38,708
placed cells, fec_core             52,243                      52,243
DRC, fec_core                      pass, 0 markers, 862 rules  pass, 0 markers, 862 rules
delay cells, fec_core final        362                         362
data buffers, fec_core final       4,509                       4,509
verdict, fec_top                   PASS                        PASS
setup, fec_top, slow (ns)          +1.854                      +1.852
hold, fec_top, worst corner (ns)   +0.076                      +0.075
clock slew, fec_top, typ (ps)      42.0                        42.0
static IR drop, fec_top (%)        0.13                        0.13
power, fec_top (mW)                48.8                        48.8
cells at synthesis, fec_top        2,696                       2,691
placed cells, fec_top              3,537                       3,537
DRC, fec_top                       pass, 0 markers, 862 rules  pass, 0 markers, 862 rules
flat setup, slow (ns)              +0.732                      +0.732
flat hold, fast (ns)               +0.058                      +0.058
IR drop over both levels (%)       0.5271                      0.5272
step core-build (min)              79.0                        79.0
step top-build (min)               7.4                         8.2
step check-power-sources (min)     0.0                         0.0
step check-floorplan-final (min)   0.1                         0.1
step spares-check (min)            0.1                         0.1
step density-core (min)            18.5                        14.8
step signoff-core (min)            40.2                        40.2
step gate-scan (min)               0.8                         1.2
step gate-standby (min)            0.5                         0.6
step gate-bist (min)               0.3                         0.3
step xreset (min)                  0.1                         0.1
step antenna-strict (min)          10.3                        14.7
step signoff-top (min)             12.9                        16.5
step density-top (min)             14.7                        18.8
step signoff-flat (min)            1.0                         1.4
step control-nets (min)            1.3                         1.9
step delay-cells (min)             2.0                         2.6
step ir-sum (min)                  0.0                         0.0
step views (min)                   0.2                         0.2
step views-check (min)             0.2                         0.2
make signoff, start to end (min)   138                         168
step rev2-synth (min)              not run                     1.3
step core-rev2 (min)               not run                     14.0
step top-rev2 (min)                not run                     4.4
step rev2-compare (min)            not run                     0.9
=================================  ==========================  ==========================

The partition's figures, its control nets (``scan_en`` 8 deep at 0.328 ns,
worst slew 0.337 ns, no delay cell) and its 362 delay cells are release
1.2's. The change adds no cell, so utilization stays at 52.7%. The five
worst setup and hold paths of each level and mode are in
``runs/027-paths.txt``; none passes through the change, and the partition's
lines equal record 025's.

Steps
=====

.. code-block:: text

   core-build 0 17:13 4743
   rev2-synth 0 18:32 76
   top-build 0 18:32 490
   core-rev2 0 18:40 842
   top-rev2 0 18:54 262
   check-power-sources 0 18:59 0
   check-floorplan-final 0 18:59 6
   spares-check 0 18:59 8
   density-core 0 18:59 891
   signoff-core 0 18:54 2411
   gate-scan 0 19:35 73
   gate-standby 0 19:36 36
   gate-bist 0 19:36 20
   xreset 0 19:37 3
   signoff-top 0 19:35 988
   antenna-strict 0 19:37 884
   density-top 0 19:35 1125
   signoff-flat 0 19:53 86
   control-nets 0 19:55 112
   delay-cells 0 19:57 159
   ir-sum 0 19:59 1
   views 0 19:59 13
   views-check 0 19:59 12
   rev2-compare 0 20:00 55

CI
==

A local ``.ci/run`` with an empty HOME passed at commit 58cb448 in 12
minutes 51 seconds, with the revised design's bench at both levels
(``signoff run --only lock,design,bench``) and the patched model's tests.

Not run or still open
=====================

- Nets that only gain a load are rerouted whole (design review E2), not
  extended.
- Metal1 changes in the enclosures of the Via1 cuts added or removed at
  the plan's pins (43 and 13 Metal1 XOR polygons, 2.4 and 0.8 um2); the
  frozen check leaves Metal1 out with its reason.
- The top's worst hold is 1 ps short of release 1.2's (+0.075 against
  +0.076 ns); the remaining difference was not traced.
- ``clear`` is a plan entry, not a rule over all clock wiring: keep-outs
  beside every clock wire left the partition's routing with shorts.
- The project has no ATPG pattern set (design review E5); the scan shift
  simulation ran on the revised netlists.
- Carried over from release 1.2: the partition's ``scan_en`` tree at the
  aim's depth limit, the UPF's supply constructs not read by ``read_upf``,
  and TM2.c with the chip.

=========================================================================
025: make signoff at 2aac740, release 1.3 (revision 2), one step failed
=========================================================================

Run: ``make signoff`` in a fresh clone of commit 2aac740 with an empty build
folder, started at 12:41 with ``NUM_CORES=8`` for the partition, on the
machine of run 024 (15 cores, 47 GB). It rebuilds release 1.2's layouts of
both levels, makes revision 2's metal-only change on each as a scripted ECO
stage, and signs off the revised design under ``signoff/fec_core_rev2.toml``
and ``signoff/fec_top_rev2.toml``. Then ``make release`` in the same clone at
commit fbbe965, which adds this run's recorded figures to
``runs/signoff.csv``, passed at both levels: ``SIGNOFF PASS fec_core_rev2:
30 passed`` and ``SIGNOFF PASS fec_top_rev2: 31 passed``, 17 of 17 recorded
figures matched at each level.

Layout pictures: ``runs/img/fec_core_025.png`` and
``runs/img/fec_top_025.png`` (``make spares-pictures`` on the revised
layouts, spare groups highlighted).

Release 1.2 rebuilt
===================

The partition's final netlist of this run has the same checksum as run
024's (``cb912587ead51da8f9f18c4184e6518a`` for ``eco/6_final.v``), as had
a rebuild at the same flow files earlier in the day, and so has its
synthesis netlist (``754eee9586167ec122c8215f2988d226``).

The change
==========

The plan is in the specification, "Revision 2 as a metal-only change", and
was reviewed before the stage was written (design review E1 to E12). The
stage (``flow/lib/metal_eco.py``) makes the connections of
``eco/rev2/fec_core.eco`` and ``eco/rev2/fec_top.eco`` on release 1.2's
final databases, holds every other net's wiring fixed and routes only the
plan's nets. Its summaries:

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
new wire, Metal2 / 3 / 4 / 5 (um)   792 / 914 / 722 / 734   186 / 821 / 167 / 1,055
router violations                   0                       0
metal fill removed (shapes)         112 (Metal2 to 5)       none in the database
stage time, ECO and final report    322 s           35 s
==================================  ======================  ======================

Sign-off's frozen check against release 1.2's database passed at both
levels (7 of 7 items): no cell added, removed, resized or moved, the base
layers, pins, outline and TopVia1 to TopMetal2 as released. Its figure
``nets_rerouted`` is 28 in the partition (the plan's 27 nets and the
displaced metal fill, which it counts as one) and 17 in the strip, within
the goals.

GDS layers that differ
======================

``make rev2-compare`` compares each level's filled GDS with release 1.2's,
layer by layer (XOR of the top cell's shapes and of the instances that only
one file has):

===================  ===================  ==============  ===============  ==========
layer                partition, polygons  partition, um2  strip, polygons  strip, um2
===================  ===================  ==============  ===============  ==========
Metal1.drawing 8/0   43                   2.357           14               0.674
Metal2.drawing 10/0  171                  161.010         58               46.625
Metal2.filler 10/22  104                  417.301         41               217.884
Via1.drawing 19/0    46                   1.442           14               0.410
Via2.drawing 29/0    206                  7.437           71               2.563
Metal3.drawing 30/0  118                  238.190         41               206.082
Metal3.filler 30/22  128                  550.982         158              1040.759
Via3.drawing 49/0    67                   2.419           22               0.794
Metal4.drawing 50/0  41                   153.327         17               43.449
Metal4.filler 50/22  125                  686.002         157              1609.428
Via4.drawing 66/0    23                   0.830           28               0.505
Metal5.drawing 67/0  10                   161.464         7                267.166
Metal5.filler 67/22  188                  1346.336        734              7886.928
===================  ===================  ==============  ===============  ==========

The partition's GDS also holds 224 via instances that release 1.2's lacks
and lacks 120 that it holds, and its fill cell differs. The top's holds 71
and lacks 50, and its copy of the partition differs, as it should.

No base layer (Activ, GatPoly, Cont, implants, wells) and no layer above
Metal5 differs at either level. Metal1 differs only in the bottom
enclosures of the Via1 cuts that were added or removed at the plan's pins.

What was found while the stage was built
========================================

- With the router's pin access run again, the router crashed writing the
  access points back (``odb::dbITerm::setAccessPoint`` in
  ``updateDbAccessPoints``), on the database read from .odb. The stage runs
  ``detailed_route -no_pin_access`` and uses the released access points.
- Held wiring was first written as special wires of shape type NONE, which
  the router extends by half a width at each end. One Metal2 spacing fault
  to ``u_ts_out/_0996_`` stayed over 50 iterations. Written with another
  shape type, the boxes are taken as they are.
- The path shapes of a wire leave out its patches. The first trial build
  left 86,478 patches out of the held wiring, and sign-off's routing check
  and DRC found three Metal2 spacing faults (M2.b) between ``header_q`` and
  patches of released nets. The stage now holds the patches as well, and
  the next trial's routing check and DRC passed.
- In the strip, released Metal2 wiring of three nets covers the output pins
  of group 005's spares: six shorts remained after routing. The plan names
  those three nets to be routed again.
- Sign-off's ``[frozen]`` layers are the layers that must stay, so the
  revised configurations name TopVia1 to TopMetal2. Metal1 is left out with
  its reason.

Results
=======

Both levels signed off under the revised configurations, with every
timing figure but the top's hold as in release 1.2:

.. code-block:: text

   SIGNOFF PASS fec_core_rev2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS fec_top_rev2: 30 passed; not applicable: lock, rebuilt, faults, record
   FLAT TIMING PASS (slow): worst setup slack 0.732 ns
   FLAT TIMING PASS (fast): worst hold slack 0.058 ns
   GATE SIM standby PASS: 3 power cycles, outputs known, 57 clamps held, RUNNING after every wake
   GATE SIM scan PASS: fec_top 10 chains of 73 to 1055 flops, fec_core 8 chains of 1054 to 1055 flops
   GATE SIM bist PASS: BIST_RESULT 00010000: DONE, 9 macros with FAIL clear
   XRESET PASS
   SPARES PASS (both levels: 10 and 6 spares listed as used, 53 and 11 groups with unused spares)

Release 1.2 (run 024) against release 1.3 (this run), by
``scripts/release_table.py`` (``--new-configs fec_core_rev2,fec_top_rev2``,
and the IR sum of the rerun below):

=================================  ==========================  ==========================
figure                             1.2 (run 024)               1.3 (run 025)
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
setup, fec_top, slow (ns)          +1.854                      +1.848
hold, fec_top, worst corner (ns)   +0.076                      +0.067
clock slew, fec_top, typ (ps)      42.0                        42.0
static IR drop, fec_top (%)        0.13                        0.13
power, fec_top (mW)                48.8                        48.8
cells at synthesis, fec_top        2,696                       2,691
placed cells, fec_top              3,537                       3,537
DRC, fec_top                       pass, 0 markers, 862 rules  pass, 0 markers, 862 rules
flat setup, slow (ns)              +0.732                      +0.732
flat hold, fast (ns)               +0.058                      +0.058
IR drop over both levels (%)       0.5271                      0.5271
step core-build (min)              79.0                        65.7
step top-build (min)               7.4                         6.2
step check-power-sources (min)     0.0                         0.0
step check-floorplan-final (min)   0.1                         0.1
step spares-check (min)            0.1                         0.1
step density-core (min)            18.5                        13.1
step signoff-core (min)            40.2                        35.3
step gate-scan (min)               0.8                         0.8
step gate-standby (min)            0.5                         0.5
step gate-bist (min)               0.3                         0.3
step xreset (min)                  0.1                         0.1
step antenna-strict (min)          10.3                        10.2
step signoff-top (min)             12.9                        12.4
step density-top (min)             14.7                        14.1
step signoff-flat (min)            1.0                         1.0
step control-nets (min)            1.3                         1.3
step delay-cells (min)             2.0                         2.1
step ir-sum (min)                  0.0                         0.0 (exit 2)
step views (min)                   0.2                         0.1
step views-check (min)             0.2                         0.1
make signoff, start to end (min)   138                         138
step rev2-synth (min)              not run                     0.9
step core-rev2 (min)               not run                     11.4
step top-rev2 (min)                not run                     3.9
step rev2-compare (min)            not run                     0.7
=================================  ==========================  ==========================

The paths through the changed logic have 4.39 ns (``skid_data_q[7]``) and
4.44 ns (``ts_tdata[7]``) of setup slack at the slow corner, against 5.14 ns
in release 1.2, read in OpenROAD on sign-off's extraction of the revised
partition. The five worst setup and hold paths of each level and mode are in
``runs/025-paths.txt``; none passes through the change at either level.
The top's worst hold went from +0.076 to +0.067 ns, on the strip's
``irq_clear`` registers, which the change does not touch. In the two
sign-off reports the load on the ``clk`` input net rose from 98.7 to
108.7 fF, which delays the capturing clock by 10 ps, while the partition's
clock pin stays at 86.8 fF in both views. The added load is the coupling of
the new strip wiring to that net; the wire that runs beside it was not
singled out.

The partition's hold slack (+0.054 ns), port skew (0.277 ns), delay cells
(362) and control nets (``scan_en`` 8 deep at 0.328 ns, no delay cell,
reset removal +0.157 ns at the fast corner) are release 1.2's. The change
adds no cell, so utilization stays at 52.7%.

Steps
=====

.. code-block:: text

   core-build 0 12:42 3943
   rev2-synth 0 13:47 53
   top-build 0 13:47 369
   core-rev2 0 13:54 682
   top-rev2 0 14:05 235
   check-power-sources 0 14:09 0
   check-floorplan-final 0 14:09 5
   spares-check 0 14:09 7
   density-core 0 14:09 784
   signoff-core 0 14:05 2117
   gate-scan 0 14:40 50
   gate-standby 0 14:41 29
   gate-bist 0 14:41 17
   xreset 0 14:42 3
   antenna-strict 0 14:42 612
   signoff-top 0 14:40 745
   density-top 0 14:40 847
   signoff-flat 0 14:54 60
   control-nets 0 14:55 76
   delay-cells 0 14:57 124
   ir-sum 2 14:59 0
   views 0 14:59 9
   views-check 0 14:59 8
   rev2-compare 0 14:59 40

``ir-sum`` failed: ``IR SUM FAIL: build/signoff/fec_core_rev2/report.json
is the run of 'fec_core_rev2', not fec_core``. The script's guard against
swapped levels took only the level's own configuration name. Commit 87e2352
accepts a revision's configuration of the same level, and ``make ir-sum``
with the revision's settings then passed on this run's build, at that
commit: ``IR SUM PASS: worst VSS at 0.5271% of 1.6% summed``. Its failing
twin (``make ir-sum-bad``) still failed every planted case. Every other
step passed.

CI
==

A local ``.ci/run`` with an empty HOME passed at commit 6881c7e in 11
minutes 36 seconds, with the revised design's bench at both levels
(``signoff run --only lock,design,bench``) and the patched model's 23 tests.

Not run or still open
=====================

- The run is not one clean ``make signoff`` that passed every step: its
  ``ir-sum`` step failed on the script's name guard, and the step passed
  only when rerun at the fix (commit 87e2352) on the same build. A clean run
  at that commit was not made in the time left.
- Metal1 changes in the enclosures of the Via1 cuts added or removed at
  the plan's pins (43 and 14 Metal1 XOR polygons, 2.4 and 0.7 um2, at the
  two levels). The frozen check leaves Metal1 out
  with its reason; the router was not limited to access points whose
  enclosure lies inside the pin.
- Nets that only gain a load are rerouted whole (design review E2), not
  extended.
- The top's hold slack fell by 9 ps on paths the change does not touch,
  through 10 fF of coupling from the new strip wiring onto the ``clk``
  input net. Keeping the new wires off that net was not tried.
- The project has no ATPG pattern set (design review E5); the scan shift
  simulation ran on the revised netlists.
- Carried over from release 1.2: the partition's ``scan_en`` tree at the
  aim's depth limit, the UPF's supply constructs not read by ``read_upf``,
  and TM2.c with the chip.

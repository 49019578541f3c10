=======================================================
015: clock tree fixes, a run cut off in its ECO stage
=======================================================

Run: ``make signoff`` in a fresh clone of commit a22fde3 with an empty build
folder, started at 05:44 with ``NUM_CORES=8`` for the partition. The clone
was moved on to commit 4681fc8 at about 06:25, while the partition was being
routed and before its ECO stage began. The commits between them change the
ECO stage (``flow/lib/eco_fix.tcl``), record 014 and
``scripts/release_table.py``; no step before the ECO stage reads them. The
run ended in the first ECO round, when the machine it ran on was replaced,
and its build folder went with it. Its figures below were read from its logs
while it ran; none of them can be read again.

Full DRC on run 014's final partition
=====================================

``signoff run signoff/fec_core.toml --only drc -j 4`` on run 014's final
partition (the layout after its three ECO rounds) passed, 3 of 3 items, in
4,964 s. The kit's extra rules took 4,156 s of that with no error, and every
extra deck gave 0 markers. This is the first run of the extra rules on the
partition since record 009, and the first on the present outline.

What the run reached
====================

- The tree stage, with the displaced-buffer rule of commit a22fde3, gave the
  same tree as its test on run 014's placement: port registers within
  -0.187 and +0.149 ns of the mean register arrival at the slow corner
  (-0.186 and +0.256 ns with the old rule), with 241 hold buffers from the
  tree stage's repair.
- Detailed routing took 62 minutes and ended with 0 violations.
- The first ECO round found 121 port registers over 0.30 ns from the mean on
  the routed base layout with sign-off's extraction (worst 0.648 ns), hung
  every group on a tap within 224 um, with estimates within 0.15 ns of the
  mean, and repeated the clock of ``u_sv0``'s SRAM from
  ``clknet_sram_7_tap`` to mend its slew. The round was rerouting when the
  run ended.
- ``make eco-fix-bad`` on the routed base layout (variant ``base``,
  sign-off's extraction) caught every class it plants, port skew included
  (121 targets, worst 0.648 ns), and commit 0e7b59f added that class to it.

What failed or was not run
==========================

- The run did not end: the ECO stage, the views and every sign-off step
  after them did not run, so this record holds no verdict. Run 016 repeats
  ``make signoff`` from a clean checkout of commit 0e7b59f.

==========================================================
020: clean make signoff at 4106c84, every step passed
==========================================================

Run: ``make signoff`` in a fresh clone of commit 4106c84 (run 019's flow
with the hand-off SDC written at all three corners) with an empty build
folder, on the machine of run 019, started at 20:35 with ``NUM_CORES=8``
for the partition; ``make release`` of run 019 ran beside its first 12
minutes. Then ``make release`` in the same clone, fast-forwarded to commit
7f0ed11, which adds documents only.

From ``build/steps/times.txt`` (exit status, start, seconds)::

    core-build 0 20:35 4782
    top-build 0 21:55 425
    check-power-sources 0 22:02 0
    check-floorplan-final 0 22:02 6
    signoff-core 0 21:55 2328
    gate-scan 0 22:34 72
    gate-standby 0 22:35 32
    gate-bist 0 22:35 20
    xreset 0 22:36 3
    signoff-top 0 22:34 811
    antenna-strict 0 22:36 735
    signoff-flat 0 22:48 68
    ir-sum 0 22:49 0
    views 0 22:49 12
    views-check 0 22:49 13

``make signoff: every step passed``, with ``SIGNOFF PASS fec_core: 27
passed`` (the kit's extra DRC rules in its ``drc`` check), ``SIGNOFF PASS
fec_top: 29 passed``, flat timing +0.601 ns setup and +0.053 ns hold, and
``VIEWS CHECK PASS: 44 of 44 verdicts``. The final netlists of both levels
have the same checksums as run 019's, the partition's ECO stage added the
same cells in its two rounds (758 and 154), and ``signoff run --record``
left ``runs/signoff.csv`` unchanged at both levels: every figure of record
019 stands for this run. It took 2 hours 15 minutes, against run 019's 2
hours 5 minutes without a release beside it.

Release bars
============

``make release`` in the clone at 7f0ed11, 22:51 to 23:13, both levels side by
side: ``SIGNOFF PASS fec_core: 28 passed`` and ``SIGNOFF PASS fec_top: 30
passed``. As in run 019, the release's own DRC of the partition leaves out
the kit's extra rules ("this is a release of over 10,000 cells"); they ran
in the partition's sign-off above.

What stays open is listed in record 019 and in the README's section
"Release 1.1".

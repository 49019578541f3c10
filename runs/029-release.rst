====================================================
029: make signoff at 4fc8141, release 1.3 end to end
====================================================

Run: ``make signoff`` in a fresh clone of commit 4fc8141 with an empty build
folder, started at 13:51 with ``NUM_CORES=8`` for the partition. A local
``.ci/run`` shared the machine for its first 11 minutes. It is the first
clean run since commit 4310349, so the UPF with ``clamp_low_dec``, the
views read-back that traces clamp enables, and flat timing with its three
sessions all ran inside one ``make signoff``. Every step passed
(``make signoff: every step passed``) in 164 minutes. ``signoff run
--record`` left ``runs/signoff.csv`` byte for byte as commit e3fcb68 wrote
it.

- ``SIGNOFF PASS fec_core_rev2: 29 passed`` (setup +0.732, hold +0.054 ns)
  and ``SIGNOFF PASS fec_top_rev2: 30 passed`` (setup +1.852, hold
  +0.075 ns). These are the figures of runs 027 and 028. Frozen was 7 of 7
  at both levels.
- The partition's final netlist has the checksum of runs 024, 027 and 028
  (``cb912587ead51da8f9f18c4184e6518a`` for ``eco/6_final.v``). The ECO
  stages took 188 s and 18 s, each with 0 router violations.
- Flat timing gave these verdicts:
  ``FLAT TIMING PASS (slow, setup): worst setup slack 0.732 ns``,
  ``FLAT TIMING PASS (slow, hold): worst hold slack 0.168 ns`` and
  ``FLAT TIMING PASS (fast, hold): worst hold slack 0.058 ns``.
- The views read-back gave ``VIEWS CHECK PASS: 44 of 44``.
- ``IR SUM PASS: worst VSS at 0.5272% of 1.6% summed``.
- ``ANTENNA STRICT PASS``, with 1 net over the limit and within 1.1 times
  it (worst ratio 200.4).
- Also passed: the gate-level scan, standby (3 power cycles, 57 clamps
  held) and BIST simulations (``BIST_RESULT 00010000`` after 5,288 cycles),
  ``xreset``, both spare checks, both density runs, control nets, delay
  cells and ``rev2-compare``.

.. code-block:: text

   core-build 0 13:51 4375
   rev2-synth 0 15:04 68
   top-build 0 15:04 500
   core-rev2 0 15:12 840
   top-rev2 0 15:26 298
   check-power-sources 0 15:31 1
   check-floorplan-final 0 15:31 8
   spares-check 0 15:31 11
   density-core 0 15:31 1059
   signoff-core 0 15:26 2612
   gate-scan 0 16:10 57
   gate-standby 0 16:11 36
   gate-bist 0 16:11 22
   xreset 0 16:12 3
   antenna-strict 0 16:12 818
   signoff-top 0 16:10 953
   density-top 0 16:10 1114
   signoff-flat 0 16:28 102
   control-nets 0 16:30 84
   delay-cells 0 16:31 137
   ir-sum 0 16:34 0
   views 0 16:34 13
   views-check 0 16:34 11
   rev2-compare 0 16:34 44

The layouts are those of run 027, so no picture was added.
``runs/img/fec_core_025.png`` and ``runs/img/fec_top_025.png`` show them.

Twins and release bars
======================

The following ran in the same clone and on the same databases, with the
revised configurations:

- ``make views-bad``: ``views-check failed every planted case for its
  reason``, with all 19 cases.
- ``make flat-timing-bad FLAT_STAGE=6_final FLAT_SLACK_LIMIT=0``: ``flat
  timing failed the five bad cases for their planted faults, the slow-hold
  case at slow hold only``.
- ``make release`` passed in 21 minutes. It gave ``SIGNOFF PASS
  fec_core_rev2: 30 passed`` and ``SIGNOFF PASS fec_top_rev2: 31 passed``,
  with 17 of 17 recorded figures matched at each level.

What stays open
===============

- Record 028 listed that no clean ``make signoff`` had run at 4310349 or
  later. This run closes that item.
- Flat timing runs in the functional mode only.
- The slow-hold case is tuned on these layouts.
- The items carried from release 1.2 and 1.3 are unchanged. They are listed
  in the README's section "Release 1.3".

Continuous integration
======================

``.ci/run`` with an empty HOME passed in about 11 minutes, in a fresh clone
of commit 4fc8141.

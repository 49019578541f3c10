==========================================================
013: clean make signoff at commit 7ab3f96, release 1.0
==========================================================

Run: ``make signoff`` in a fresh clone of commit 7ab3f96 with an empty build
folder, started at 14:48, with ``NUM_CORES=8`` for the partition and 4 for
the top as the target pins them. Beside its first 28 minutes ran ``make ci
CI_SHARE=2`` in a clone of its own (passed, 1,682 s). Figures from the flow
are its own estimates; sign-off figures are marked.

What changed since run 011
==========================

The ECO stage has a class of its own for antennas at SRAM inputs
(``macro_antenna`` in ``flow/lib/eco_fix.tcl``). The kit's strict antenna
deck had found four nets over a ratio of 220 in run 011, each into an SRAM
address pin inside the partition (record 011). The class estimates each macro
input's ratio as the strict deck counts it, layer by layer with only the
metal below the judged layer and the diodes that metal reaches, and places an
``sg13g2_antennanp`` at every macro input without a diode whose estimate is
over 150. On run 011's layout the estimate read 245.1 where the deck read
246.0, and its 20 pins over 150 held all nine of the deck's nets over 200.
``make signoff`` now runs ``antenna-strict`` beside the top's sign-off.
Nothing else in the RTL, constraints or flow changed.

Stages
======

``build/steps/times.txt`` gives the steps of ``make signoff``; the
partition's stages are read from the times of its logs and results. It ran in
3 hours and 32 minutes, from 14:48 to 18:20, with every step passing
(``make signoff: every step passed``).

=======================================  =========  ==========================================
step                                     minutes    note
=======================================  =========  ==========================================
partition synthesis                      2.0
partition floorplan                      1.4
partition placement                      8.8
partition clock tree                     4.5
partition global route                   8.9        no overflow
partition detailed route                 59.8       0 violations, antenna rounds to 0
partition finish                         6.4
partition ECO stage                      39.7       fixes, reroute, re-check, report and GDS
partition fill and its check             9.6        FILL CHECK PASS
partition views, three corners           1.8
partition sign-off                       36.4       beside the top's build
top build with fill                      15.7       4 threads
supply taps, floorplan check             0.2        POWER SOURCES PASS, 10 passed
top sign-off                             31.5       beside the gate-level simulations and
                                                    the strict antenna deck
gate-level scan, standby, BIST, reset    4.6
strict antenna deck, top                 22.4       4 threads
flat timing, IR sum                      2.0
views, read-back                         0.4
=======================================  =========  ==========================================

Detailed routing took 59.8 minutes where run 011 took 38.7 minutes on another
machine, with the same result: no violation.

ECO stage
=========

The stage found the four classes of run 011, with the same targets, and the
new class on sign-off's extraction of the routed partition::

    ECO class hold_fast: 62 targets, worst -0.2153 ns at u_sv1/u_collar/mem_addr[8]$_DFFE_PN0P_/RESET_B
    ECO class max_slew: 19 targets, worst 3.097 ns (limit 2.507) at u_dq_merge/wire12393/A
    ECO class max_capacitance: 9 targets, worst 0.4358 pF (limit 0.3) at fanout10667/X
    ECO class clock_slew: 2 targets, worst 0.2732 ns (limit 0.15) at g_chan[2].u_deint/u_di32/u_macro/A_CLK
    ECO class macro_antenna: 20 targets, worst 245.1 ratio (limit 150) at u_sv1/u_macro/B_ADDR[4]
    ECO: 577 cells added, 0 resized, 575 nets to reroute
    ECO: antenna round 1, 4 nets over the rule
    ECO: antenna round 2, 0 nets over the rule
    ECO: re-check: no misses

The 20 antenna targets are inputs of five SRAMs, estimated from 245.1 down
to 150.3: ``u_sv1`` (B_ADDR 2, 4 and 6, A_DIN 18 and 28), the channel 2 and
channel 1 ``u_di64`` (BIST address bits, 7 and 5 pins), ``u_cw`` (A_DIN 22
and 30) and ``u_sv0`` (A_ADDR 2). Each got one diode at its pin; the other
557 cells are the hold buffers and drivers of run 011's four classes.

``make eco-fix-bad`` (the stage's query alone, ``ECO_DRY_RUN=1``, 1 minute)
ran on this run's routed partition after the release bars. With its default
list of classes at commit 7ab3f96 it failed with ``not caught: setup``: that
list also named setup, hold at the slow corner, clock fanout and SRAM read,
which the routed layouts of records 006 to 008 had and this one has not.
Asked for the five classes above, it found each (``eco_fix.tcl found the
misses of base in every class asked for``), and those five are now its
default (``mk/eco.mk``, after the release commit; the layouts do not depend
on it).

Sign-off
========

Both runs were made by ``make signoff`` with ``--record``, and both end in
**SIGNOFF PASS**::

    PASS  drc          3 of 3 items passed, 1980 s
    PASS  mutants      2 of 2 items passed, 2055 s
    PASS  rtl          6 of 6 items passed, 2170 s
    SIGNOFF PASS fec_core: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    PASS  drc          3 of 3 items passed, 1883 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS fec_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

==================================  ==========================  ==========================
figure                              run 011                     run 013
==================================  ==========================  ==========================
partition setup, slow               +0.082 ns                   +0.088 ns
partition hold, fast                +0.025 ns                   +0.028 ns
partition port skew                 0.439 ns                    0.435 ns
partition clock slew, typ           46.4 ps                     46.4 ps
partition IR drop                   0.46%                       0.46%
partition power                     43.8 mW                     43.8 mW
partition DRC, LVS                  clean, clean                clean, clean
top setup, hold                     +0.488 ns, +0.110 ns        +0.491 ns, +0.110 ns
top port skew, clock slew           0.158 ns, 73.6 ps           0.158 ns, 73.6 ps
top DRC, LVS, levels                clean, clean, pass          clean, clean, pass
top power                           48.2 mW                     48.2 mW
flat setup, flat hold               +0.202 ns, +0.030 ns        +0.208 ns, +0.032 ns
IR drop summed, worst rail          0.51% (VSS) of 1.6%         0.51% (VSS) of 1.6%
utilization over both levels        52.2%                       52.2%
strict antenna deck, nets over 220  4 (up to 246.0)             0, and no marker at all
==================================  ==========================  ==========================

The partition's port skew is set by ``g_chan[2].u_deint/a_en_q``, 2.065 ns
against a mean of 1.630 ns at the slow corner; it passes with 65 ps to spare.
The mutants of the partition's draw were caught 26 of 30 and 18 of 20 by the
design's own runs alone, the top's 28 of 30 and 18 of 20. Coverage by the
design's own runs was 99.4% of lines and 98.7% of branches in the partition,
98.7% and 97.5% in the top.

Project checks
==============

Each line is the verdict of its step's log in ``build/steps``::

    POWER SOURCES PASS: signoff/fec_top.toml
    10 passed, 0 failed                          (check-floorplan-final)
    GATE SIM scan PASS: fec_top 10 chains of 73 to 1055 flops as in the netlist, 348 reset nets
        and pwr_switch_en steady; fec_core 8 chains of 1054 to 1055 flops as in the netlist,
        312 reset nets steady (112 s)
    GATE SIM standby PASS: 3 power cycles (52506 nets of u_core unknown while off), late
        rail-good fall, 3- and 2-cycle glitches, 5073 cycles in 79 s; outputs known, 57 clamps
        held, RUNNING after every wake (84 s)
    GATE SIM bist PASS: BIST_RESULT 00010000: DONE, 9 macros with FAIL clear, run of 5288
        cycles, 65 s (72 s)
    XRESET PASS                                  (0 unknown samples, RUNNING at cycle 659)
    ANTENNA STRICT PASS: no marker               (1,342 s on 4 threads)
    FLAT TIMING PASS (slow): worst setup slack 0.208 ns
    FLAT TIMING PASS (fast): worst hold slack 0.032 ns
    IR SUM PASS: worst VSS at 0.5104% of 1.6% summed
    VIEWS CHECK PASS: 21 of 21 verdicts passed in build/views/fec_top

The IR sum per rail, partition plus top: VDD_SW 0.462% + 0.032% = 0.494%,
VSS 0.438% + 0.072% = 0.510%, VDD 0.115% (top only). The read-back of the
hand-off views gave the same verdicts as in record 012; its slack at each
corner is within 4 ps of sign-off's (setup at slow 0.4926 ns against 0.4910
ns, hold at fast 0.1081 ns against 0.1103 ns).

Release bars
============

After the figures were committed (commit 39c1139), ``make release`` ran
``signoff run --release`` at both levels on the same build, side by side.
It took 34 minutes, from 18:33 to 19:07. Both end in **SIGNOFF PASS** with
``"release": true`` in their reports::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fec_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock is not applicable in the clean clone, which has no copy of it beside
it; ``signoff lock`` in the project's own checkout passed (0 of 2 locked
files missing or changed). With the clean run above, every project check
passing and these release bars, this run's layouts are release 1.0.

Layouts
=======

.. image:: img/fec_core_013.png
   :width: 600

.. image:: img/fec_top_013.png
   :width: 600

The partition after its ECO stage and the top with the partition as a
block, from the flow's final pictures of this run (``final_all``), scaled
with ImageMagick (``convert -resize 1200x -colors 64`` and ``1000x``); the
README's small picture is the top's at 480 pixels.

Not checked or left open
========================

- The partition's DRC leaves out the kit's extra rules; the top ran them.
- The kit's density rules ran on neither level (specification, Metal fill);
  the fill step's check passed on both.
- The partition's port skew passes by 65 ps (above).
- ``make eco-fix-bad`` with the default classes of commit 7ab3f96 fails on
  this run's layout (above); the default now names the five classes it has.

=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it,
working concrete cases through it by reading and arithmetic. A second review of
the plan added cases S1 to S6. Every case below held for the plan as first
written, and the plan was fixed. The last column names the test or run that
covers the fix; "open" marks coverage that does not exist yet.

R1 to R10
=========

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Taking a data symbol's encoder as its position in the segment modulo 12
       starts every segment on engine 0, but the encoders run on through the
       four sync symbols (832 mod 12 = 4), so segment 1 starts on encoder 4.
       Two segments in three would be decoded with the wrong context.
     - high
     - Encoder ``(j + 4 (s mod 3)) mod 12`` with ``s`` counted from the field
       sync; bytes follow the standard's group rule (S1).
     - Model test: transmitter and receiver agree over 12 segments; testbench
       transmitter compared with the model; every bench run decodes clean
       packets through every segment position.
   * - R2
     - Partition height: two SRAM rows, a 100 um channel, row C and the loop
       region need 1,332 um of a 1,300 um partition, and the channel leaves
       20 um of rows for the deinterleaver control.
     - high
     - 200 um channel including halos, row C flush east, south band of about
       440 um; heights redone from the first synthesis.
     - Trial placement picture (run records 002 and 003) and the floorplan
       check in CI.
   * - R3
     - The loop cluster (about 14,700 cells) fills 85% of the planned
       800 x 550 um before the clock tree.
     - high
     - L-shaped region of at least 0.65 mm2, at most 65% after the tree.
     - Placed timing of the decision loop with the cluster density (run
       record 003: 58% of 0.739 mm2, every loop stage positive).
   * - R4
     - Partition port budgets counted from its registers leave ``dec_*`` about
       1.9 ns short once its clock insertion delay appears at the top.
     - medium
     - Budgets against the partition's clock pin, port registers on an early
       branch, top tree within 500 ps of the strip's port registers, boundary
       hold repaired inside the partition.
     - Flat timing script on placed netlists (run record 004, +0.59 ns) and
       on the routed netlists with sign-off's parasitics (run record 009:
       setup +0.080 ns, hold +0.064 ns; record 008 had -0.062 ns at one SRAM
       read inside the partition).
   * - R5
     - SRAM clock-to-output of 6.4 to 6.7 ns leaves 1.2 ns; any logic or long
       wire after a macro misses setup.
     - medium
     - Read-data capture registers at every macro's pins; pipelined BIST
       compare.
     - Placed timing of every SRAM read path (run record 003: +0.59 to
       +0.92 ns). After routing one read missed by 0.064 ns, with the macro
       clocked 0.13 ns after the mean register (run record 008). Each late
       macro clock is now fed from higher up its delay chain, and the reads
       meet setup in sign-off (run record 009).
   * - R6
     - Setting the clamps in mid-packet drops TVALID without a handshake and
       loses owed decisions.
     - medium
     - Standby entry waits 5 cycles and for the packet's TLAST.
     - Bench run ``standby`` with AXI4-Stream protocol assertions.
   * - R7
     - Scan shift toggles ``pwr_switch_en`` and fires the partition's reset.
     - medium
     - ``test_mode`` holds the sequencer's outputs and bypasses reset
       synchronizers.
     - Scan shift simulation of the final netlists (run record 008: 10 top
       chains and 8 partition chains, supply request and 339 reset nets
       steady).
   * - R8
     - A rail-good that falls late is taken as a completed power cycle, so the
       clamps open on an unpowered partition.
     - medium
     - A wake needs a real low, a fresh rising edge and a settle count.
     - Bench run ``standby`` (late fall) and ``rail_fault`` (glitch);
       power-cycle simulation of the final netlists with the partition
       forced unknown, late fall and glitches (run record 008).
   * - R9
     - ``NUM_CHANNELS`` passed as an override to the hardened partition.
     - medium
     - A constant in ``fec_pkg``.
     - ``signoff run --only design`` at both levels.
   * - R10
     - Strip VDD straps only on Metal5 meet few of the 19 Metal1 VDD rails.
     - medium
     - Short TopMetal1 VDD straps across the strip.
     - Unconnected-supply check in CI and ``check_power_grid`` at the top.

Second review (S1 to S6)
========================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - "Byte n to encoder n mod 12" contradicts the standard's byte-to-symbol
       table from segment 1 on: symbol 36 of segment 1 starts byte 216 on
       encoder 4, not encoder 0. Model, transmitter and RTL following the same
       wrong rule would agree while a real broadcast fails RS.
     - high
     - Each group of 12 bytes is loaded in encoder order from the encoder whose
       turn it is.
     - Model test against entries typed in from the A/53 table.
   * - S2
     - Deinterleaver output is used before its delay lines are full: cells left
       at zero by BIST decode as valid all-zero codewords, and after a supply
       cycle they read unknown.
     - high
     - Discard the first 10,608 output bytes of a channel after every reset,
       wake and relock; the first codeword starts at the next byte.
     - Every bench run that checks packets. The power-cycle simulation of the
       final netlists carries no traffic, so the netlist half stays open (run
       record 008).
   * - S3
     - A reset of ``clk`` alone leaves the sequencer in an undefined state, or
       takes a stale rail-good for a completed power cycle.
     - medium
     - Sequencer resets to OFF with clamps set; rail-good synchronizer resets
       to 1.
     - Bench run ``reset_clk``.
   * - S4
     - One reset asserting alone changes a crossing flop's output at an
       arbitrary time relative to the other clock.
     - medium
     - Crossing flops take a synchronous reset from their own clock's
       synchronized reset.
     - Bench runs ``reset_clk`` and ``reset_aclk``; static timing.
   * - S5
     - Legal but frequent TREADY stalls overflow the codeword buffer with no
       defined behaviour.
     - medium
     - Carried stall density stated; beyond it the newest codeword is dropped
       whole, the derandomizer advanced, a sticky overflow bit set.
     - Bench run ``overflow``.
   * - S6
     - A rail fault in mid-packet withdraws TVALID and leaves a packet without
       TLAST.
     - medium
     - Always-on ``m_axis`` register in the strip closes the open packet with a
       flagged TLAST beat; partition reset before the clamps open.
     - Bench run ``rail_fault``.

Later findings (L1 and L2)
==========================

These came up after the plan was fixed, while the units were built and tested.
Both changed the sequencer, so they were worked through in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A BIST run started with codewords queued overwrites ``u_cw`` with the
       march pattern; an all-zero codeword is valid, so the queued codewords
       would later leave as false good packets, and a packet in transfer would
       read march data.
     - high
     - BIST is a sequencer state: the datapath drains as for standby, the march
       runs, and the partition is then reset as in a wake; codeword events are
       masked during the run.
     - Strip unit bench with a stalled packet in transfer; bench run ``bist``.
       A top-level run that queues codewords before BIST is still missing.
   * - L2
     - A rail-good low of 2 or 3 cycles while running: OFF took the low that
       the synchronizer still showed, raised ``pwr_switch_en`` again at once,
       the rail never fell, and POWER_UP waited for good for a rise that had
       already happened.
     - medium
     - OFF raises ``pwr_switch_en`` only while rail-good reads low, so the next
       rise is always a fresh one.
     - Bench run ``rail_fault`` (a 6-cycle and a 3-cycle low).

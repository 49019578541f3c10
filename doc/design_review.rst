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

Clock balance across the hierarchy (B1 to B12)
==============================================

Release 1.1 moved the partition's insertion delay out of its port budgets:
the partition's budgets count from its own mean register arrival, and the
top brings that mean to the strip's (specification, Clock balance). Before
any layout was built on it, the changed plan was put through concrete cases,
separately from its writing, by reading and arithmetic with Liberty numbers.
The three medium and two high findings were fixed in the flow and checks.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Hold at the fast corner from strip registers into the partition
       (control, ``rst_n`` removal), with the strip's port register 0.2 ns
       early and the partition 0.1 ns late: +0.030 ns against the -0.2 ns
       budget. ``sym_*`` gains the top's path delay. OpenSTA gives no
       common-path credit to an input delay with a reference pin, so the
       partition's own check already carries the on-chip variation of the
       whole clock path.
     - holds
     - none
     - Partition sign-off and flat hold (record 014).
   * - B2
     - The plan said a clamp adds 0.1 ns at the fast corner, but
       ``sg13g2_and2_1`` and ``sg13g2_or2_1`` take 0.045 to 0.09 ns. On
       partition outputs to strip registers the margin is about +0.003 ns
       with a scan flop capturing, and negative with a plain one.
     - low
     - The derivation now rests on the capturing scan flop's hold time of
       about -0.09 ns. Every strip register is a scan flop.
     - Top sign-off and flat hold (record 014).
   * - B3
     - The -0.2 ns minimum needs the strip's port registers within 0.2 ns of
       its mean, which sign-off does not hold (it allows 0.5 ns at a level
       with macros).
     - low
     - The flat timing check fails a strip port register more than 0.2 ns
       from the strip's mean.
     - Flat timing check (record 014).
   * - B4
     - Partition sign-off alone: SRAMs and clock gates stay out of the mean,
       moving stray port registers shifts the mean by under 1 ps, and a
       gated port register's offset is charged inside the partition.
     - holds
     - none
     - Partition sign-off (record 014).
   * - B5
     - Scan shift at 40 ns: chains stay inside one level, and the partition
       reset under ``test_mode`` is bounded with no hold check at both
       levels.
     - holds
     - none
     - Shift mode in sign-off at both levels.
   * - B6
     - Standby wake: the gate ``u_core_cg`` is clocked about 1.5 ns before
       the strip's registers that drive its enable, which leaves at least
       4.9 ns of setup and about 0.9 ns of hold.
     - holds
     - none
     - Top sign-off, gate-level standby simulation.
   * - B7
     - ``aclk`` against ``clk``, and the strip against the partition, at the
       fast corner after a balance made at the slow corner: the root chains
       scale by 0.51 from slow to fast and the trees by 0.44 to 0.5, about
       0.03 to 0.05 ns apart.
     - holds
     - none
     - The clock stage's figures at both corners, and the flat check.
   * - B8
     - The flat timing check still judged the partition's clock pin within
       0.5 ns of the strip's registers and split budgets from the pin.
     - high
     - It now compares the two levels' mean register arrivals (0.1 ns at
       most) and splits budgets from the partition's mean.
     - Flat timing check (record 014).
   * - B9
     - The strip is balanced at clock tree synthesis on estimated wires,
       against the partition's routed insertion. In release 1.0 the strip's
       estimate was about 0.15 ns over its routed arrival.
     - high
     - The top's clock wires are estimated on Metal4 and Metal5, the layers
       that global routing gives clocks. The flat check on sign-off's
       extraction judges the result. A correction after routing is not
       built.
     - Flat timing check (record 014).
   * - B10
     - The partition's insertion was read from the flow's nominal
       extraction, with an ideal edge at its clock pin.
     - medium
     - It is read from sign-off's extraction at each corner, with the edge
       of the top's ``sg13g2_buf_16`` at the pin.
     - Clock stage log (record 014).
   * - B11
     - The root delay loop stopped at the first count within 0.04 ns under
       the slow target and never looked at the fast corner.
     - medium
     - The count kept is the better of the last two over both corners, and
       the stage stops with an error beyond 0.1 ns at either corner.
     - Clock stage log (record 014).
   * - B12
     - Views written before the partition's tree record no insertion, and
       the stage silently added nothing.
     - medium
     - The stage says so and leaves the strip as built. Such top builds
       serve early views only.
     - Clock stage log of an early build.

Revision 2 (E1 to E12)
======================

The plan of the metal-only change (specification, "Revision 2 as a
metal-only change") was reviewed by a reviewer who got only the revised
interface and the plan. The reviewer worked every gate's truth table (2,048
cases in the partition, 16 in the strip) and found the logic right. The
findings below are about the method, timing and coverage.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Every new Via1 that lands on a cell's Metal1 pin, and every old Via1
       at a cut pin, changes Metal1 where its enclosure passes the pin's
       shape, which a frozen table of Metal2 to Metal5 and Via1 to Via4
       fails.
     - high
     - Metal1 is left out of the frozen layers with its reason written in
       the configurations and the plan. The frozen table holds TopVia1 to
       TopMetal2, the base layers, pins and outline.
     - Frozen check and the GDS comparison (``make rev2-compare``).
   * - E2
     - The stage reroutes whole nets that only gain a load (``index_q``,
       ``header_q``, ``bad_q``, ``read_go``), so every released path on
       them changes, not only the new branches.
     - medium
     - None in the stage: the router keeps no part of a net's old wiring.
       Every path is timed again by sign-off on the revised layout.
     - Sign-off timing of the revised configurations.
   * - E3
     - Running the GDS fill again may change fill on frozen layers.
     - high
     - The fill step is deterministic and places Activ and GatPoly fill from
       the cells alone. The comparison of the filled GDS files lists every
       layer that differs.
     - ``make rev2-compare``.
   * - E4
     - A top stage that keeps release 1.2's partition would read ID 0x02
       but never set bit 7.
     - medium
     - The top's final report, GDS and sign-off read the revised
       partition's views and GDS (``CORE_RESULTS``, the configuration's
       macro entry).
     - Flat timing and the gate-level simulations on both revised netlists.
   * - E5
     - Test patterns made for release 1.2 capture the old values of the
       changed bits.
     - medium
     - The project delivers no pattern set. The changes sit on the D side of
       mux-D scan flops, so shift is unchanged.
     - Scan shift simulation on the revised netlists.
   * - E6
     - New paths from ``index_q[6]`` (six gates) and the strip's ``RDATA``
       paths (up to 600 um of wire) are not budgeted.
     - medium
     - Timed by sign-off at every corner.
     - Sign-off timing, five worst paths in the release record.
   * - E7
     - Long strip wires driven by size-1 spare gates can break the slew
       limit.
     - medium
     - The strip's groups hold no multiplexer or AND-OR-invert, so the work
       cannot stay in group 005. Slew is judged by sign-off.
     - Sign-off electrical check of the revised top.
   * - E8
     - A net that gains loads can pass Liberty's fanout limit of 8.
     - medium
     - Counted: ``index_q[4]`` and ``header_q`` reach 8, every other net
       stays below.
     - Sign-off fanout check.
   * - E9
     - If the multiplexer's tie were high, the gate would be an OR.
     - medium
     - The plan states that every spare input is tied low and that the
       AND-OR-invert is the 2-1 kind (``sg13g2_a21oi_1``).
     - Equivalence check of the revised partition.
   * - E10
     - New Metal5 in the partition could meet top wiring over it.
     - none
     - The partition's abstract blocks Metal5 over its whole core.
     - Top DRC.
   * - E11
     - The plan's net counts did not follow from the connection lists.
     - low
     - The counts are the stage's own summary of each plan.
     - ECO summaries in the release record.
   * - E12
     - Equivalence proves the netlist against the patched RTL, not against
       the interface.
     - low
     - The patched bench checks bit 7 of beat 1 on every packet, a good
       packet with bit 7 set, a corrected packet, a cut at beat 1, and the
       ID revision.
     - Bench on the patched RTL and on both final netlists.

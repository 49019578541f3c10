============================
Oswego-FEC integration notes
============================

``fec_top`` is the forward error correction back end of the chip's ATSC
8-VSB demodulator, delivered as one hard macro. It takes soft symbols from the
equalizer on its west edge, returns tentative decisions to it on the same
edge, and sends transport packets to the TS demultiplexer on its east edge.
Control, supply handshake, clocks, resets and test enter on the south edge.
Inside, the datapath partition ``fec_core`` sits on the switched supply
VDD_SW above a full-width always-on strip on VDD along the south edge. The
block is built with three channels (``NUM_CHANNELS`` = 3) and nine SRAMs.

Figures in these notes come from run 013, the clean ``make signoff`` at commit
7ab3f96 in which both levels ended in SIGNOFF PASS (run record 013), the
layouts of release 1.0. The
function, registers and timing rules behind them are in the design
specification and the interface document.

The block as a macro
====================

The outline is a 2:1 rectangle, long side west to east, sized for 53%
utilization over both levels (specification, Floorplan). Coordinates in
these notes are in the macro's own frame, with the origin at the die's
lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value (run 013)
   * - die
     - 2,923.20 x 1,474.20 um (4,309,381 um2)
   * - core
     - 2,903.04 x 1,451.52 um, with margins of 10.08 um (west and east) and
       11.34 um (south and north)
   * - always-on strip
     - full core width, 38 rows, 143.64 um high, from y = 11.34 um
   * - partition ``u_core``
     - 2,903.04 x 1,297.88 um at (10.08, 164.98) um
   * - utilization over both levels
     - 52.2%
   * - signal routing
     - Metal1 to Metal5
   * - power grid
     - Metal5 and TopMetal1
   * - TopMetal2
     - not used by the block, left whole to the chip

Sign-off found no net above Metal5 and no supply shape above TopMetal1 on the
top. The chip can therefore route and run its own grid on TopMetal2 over the
whole block, and on no lower layer.

The sign-off figures that matter at the chip are these.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (run 013)
     - ``fec_core``
     - ``fec_top``
   * - setup slack, slow corner
     - +0.088 ns
     - +0.491 ns
   * - hold slack, worst corner
     - +0.028 ns
     - +0.110 ns
   * - flat timing over both levels (setup, hold)
     - +0.208 ns, +0.032 ns
     -
   * - power, typical corner, peak workload
     - 43.8 mW
     - 48.2 mW (both levels)
   * - DRC, LVS
     - clean, clean
     - clean, clean

Pins
----

Every signal pin is a 0.20 by 0.72 um rectangle at the die edge. The west and
east pins lie within the strip's height. Positions below are the lower-left corners of the pin shapes,
read from the final top database of run 013.

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 10 30

   * - edge
     - ports
     - pins
     - layer
     - position (um)
   * - west
     - ``sym_valid``, ``sym_soft[9:0]``, ``sym_chan[1:0]``,
       ``sym_seg_sync``, ``sym_field_sync``, ``dec_valid``,
       ``dec_chan[1:0]``, ``dec_phase[3:0]``, ``dec_symbol[2:0]``
     - 25
     - Metal3
     - x = 0, y = 134.72 to 154.88
   * - east
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[7:0]``,
       ``m_axis_tlast``, ``m_axis_tid[1:0]``, ``m_axis_tuser``
     - 14
     - Metal3
     - x = 2,922.48, y = 79.28 to 126.32
   * - south
     - ``s_axil_*`` (98 pins), clocks, resets, supply handshake, ``irq`` and
       test pins
     - 127
     - Metal2
     - y = 0, x = 2.30 to 2,366.78

The single pins of the south edge sit as follows.

=================  ==========  ===================  ==========
pin                x (um)      pin                  x (um)
=================  ==========  ===================  ==========
``scan_en``        656.06      ``pwr_switch_en``    1,133.18
``clk``            666.62      ``aresetn``          1,217.66
``test_mode``      962.30      ``aclk``             1,225.34
``rst_n``          968.06      ``irq``              1,306.94
``pwr_rail_good``  1,117.82
=================  ==========  ===================  ==========

``s_axil_*`` spans x = 2.30 to 1,801.34 um, ``scan_in[9:0]`` 884.54 to
1,870.46 um and ``scan_out[9:0]`` 874.94 to 2,366.78 um.

Behind nearly every pin is one cell of the block. Each input drives an
``sg13g2_buf_4`` and each output is driven by one, with these exceptions:
``clk`` and ``aclk`` drive an ``sg13g2_buf_16``, ``scan_in[9:8]`` a delay cell,
and ``test_mode`` fans out to the partition and a few gates of the strip. The
33 AXI4-Lite inputs that the register map does not decode
(``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``, ``s_axil_wdata[31:6]`` and
``s_axil_wstrb[3:1]``) have nothing behind them, and ``s_axil_bresp`` and
``s_axil_rresp`` are tied low, because every response is OKAY.

Supply taps
===========

The block has three supplies, all at 1.2 V: VDD (always on, for the strip),
VDD_SW (the datapath, switched on the board) and VSS. There are no level
shifters and no isolation cells. The partition's own pins VDD and VSS are
VDD_SW and VSS at the top (the UPF, ``upf/fec_top.upf``).

The block's grid ends on TopMetal1, and the chip's TopMetal2 grid feeds it at
16 taps. Each tap is a pin of its net, a 6 by 6 um square on TopMetal1 over a
strap of the block, and the chip must drop a via stack from TopMetal2 onto
every one of them. Each tap sits on the strap nearest to the point that the
specification's Floorplan section gives for it. Positions are the centres of
the squares.

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 30

   * - net
     - taps
     - x (um)
     - y (um)
   * - VDD
     - 4, in the strip
     - 377.66, 1,097.66, 1,817.66, 2,537.66
     - 83.16
   * - VDD_SW
     - 3 south, 3 north
     - 535.16, 1,435.16, 2,425.16
     - 3.00 and 1,471.20
   * - VSS
     - 3 south, 3 north
     - 490.16, 1,480.16, 2,470.16
     - 3.00 and 1,471.20

VDD and VSS must be on whenever the block is in use, standby included. VDD_SW
comes from the board's switch, which follows ``pwr_switch_en`` (Supply
sequence, below). Under ``test_mode`` the block holds ``pwr_switch_en`` high,
so VDD_SW must be on during scan test.

At the peak workload of the three-channel build (every channel at full rate
and ten byte errors in every codeword, bench run ``workload``), sign-off's
IR analysis of the top in run 013 drew the following at the typical corner.
The currents are the power divided by 1.2 V.

=======  ==========  ===============  ================================
rail     power       current          largest current in one segment
=======  ==========  ===============  ================================
VDD_SW   43.8 mW     about 36.5 mA    11.5 mA
VDD      4.39 mW     about 3.7 mA     0.95 mA
VSS      48.2 mW     about 40.2 mA    12.3 mA
=======  ==========  ===============  ================================

IR drop
=======

The specification allows 2% static drop per rail at 1.25 times the peak
workload. Drop is linear in current, so that is 1.6% at the peak workload.
The drops of the two levels add, so we share the limit between them, with
1.2% for the partition and 0.4% for the top on every rail (specification,
Floorplan). Both
levels' analyses take the taps above as ideal sources. The drop of the chip's
own grid up to the taps is therefore not part of these figures, and the
block's documents set no share for it. The chip must budget it on its side.

.. list-table::
   :header-rows: 1
   :widths: 13 22 22 22 21

   * - rail
     - ``fec_core`` (share 1.2%)
     - ``fec_top`` (share 0.4%)
     - sum (limit 1.6%)
     - source
   * - VDD_SW
     - 0.46% (5.55 mV)
     - 0.03% (0.38 mV)
     - 0.49% (5.93 mV)
     - run 013, ``ir-sum``
   * - VSS
     - 0.44% (5.26 mV)
     - 0.07% (0.87 mV)
     - 0.51% (6.13 mV)
     - run 013, ``ir-sum``
   * - VDD
     - no VDD in the partition
     - 0.12% (1.38 mV)
     - 0.12% (1.38 mV)
     - run 013, ``ir-sum``

Clocks
======

The block has two functional clocks. ``aclk`` is divided from ``clk`` by the
chip with rising edges aligned, and the block times the two together as
synchronous clocks, so crossings between them carry no synchronizers and
the alignment is a hard requirement.

.. list-table::
   :header-rows: 1
   :widths: 10 18 16 56

   * - clock
     - period
     - pin (south)
     - use
   * - ``clk``
     - 8.695 ns (115 MHz)
     - x = 666.62 um
     - datapath, supply sequencer, BIST, status counters, packet and symbol
       ports
   * - ``aclk``
     - 17.39 ns (57.5 MHz)
     - x = 1,225.34 um
     - AXI4-Lite slave and its register bank
   * - both, scan shift
     - 40 ns (25 MHz)
     - as above
     - scan chains, rising edges aligned

Uncertainty is 0.26 ns for setup and 0.05 ns for hold, with 5% OCV early and
late. The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). Both clocks must keep running in standby, because the sequencer and the
register bank stay in use.

The chip must balance its clocks in two places:

- ``clk`` and ``aclk`` must rise together at the block's two clock pins,
  within the skew in the table below. The block's constraints start both
  clocks at their pins at time zero, and the difference between the two
  internal trees is covered by the block's own sign-off.
- Each interface's registers on the chip side must be clocked at the block's
  mean register arrival, not at its clock pin, because the port budgets
  count from that arrival (Port budgets, below).

The partition's registers and the strip's registers share one mean arrival.
The partition's clock gate takes ``clk`` ahead of the strip's tree, and both
of the strip's trees carry a chain of ``sg13g2_buf_8`` at their roots for
the partition's insertion delay. The block's mean clock arrival at its
registers in release 1.3 (run 028, functional mode, with sign-off's
extraction; standby's differ by at most 0.005 ns) is as follows.

=========  ===========  ===========  ===========
clock      slow         typical      fast
=========  ===========  ===========  ===========
``clk``    2.154 ns     1.368 ns     0.947 ns
``aclk``   2.136 ns     1.353 ns     0.941 ns
=========  ===========  ===========  ===========

Sign-off holds every port register within 0.5 ns of that mean.

The crossings between ``clk`` and ``aclk`` have no synchronizers, so a skew
between the two clock pins moves every path between the clocks. With
``aclk`` late, the paths from ``aclk`` to ``clk`` lose setup slack and those
from ``clk`` to ``aclk`` lose hold slack, and with ``aclk`` early the
reverse. The skew that the chip may leave at the pins is the smaller of the
two slacks that it eats, from release 1.3's worst paths between the clocks
in the functional and standby modes (run 028), rounded down to 10 ps:

=========  ======================  =======================  ==================================================
corner     ``aclk`` after ``clk``  ``aclk`` before ``clk``  limiting hold paths (slack)
=========  ======================  =======================  ==================================================
slow       0.50 ns                 0.29 ns                  ``u_status/irq`` to ``irq`` (0.503 ns),
                                                            ``u_regs/irq_clear`` to ``u_status`` (0.290 ns)
typical    0.29 ns                 0.15 ns                  the same two (0.298 and 0.151 ns)
fast       0.17 ns                 0.07 ns                  the same two (0.174 and 0.075 ns)
=========  ======================  =======================  ==================================================

The setup slacks on these paths are over 5 ns at every corner and do not
limit. With ``aclk`` more than 0.07 ns ahead of ``clk`` at the fast corner,
a W1C of IRQ_STATUS, a CLEAR or a BIST_START strobe into its edge detector
in the ``clk`` domain can be lost.

Port budgets
============

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. Minimum delays are 0 ns on every port.
Inputs are taken as driven by ``sg13g2_buf_4`` and outputs as loaded with
10 fF. The budgets apply at the slow, typical and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 14 14 22

   * - ports
     - edge
     - clock
     - input
     - output
     - modes
   * - ``sym_*`` (equalizer)
     - west
     - ``clk``
     - 4.0 ns
     -
     - all
   * - ``dec_*`` (equalizer)
     - west
     - ``clk``
     -
     - 4.3 ns
     - all
   * - ``m_axis_*`` (TS demultiplexer)
     - east
     - ``clk``
     - 3.5 ns
     - 3.5 ns
     - all
   * - ``s_axil_*``
     - south
     - ``aclk``
     - 7.8 ns
     - 7.8 ns
     - all
   * - ``pwr_switch_en``
     - south
     - ``clk``
     -
     - 1.0 ns
     - all
   * - ``irq``
     - south
     - ``aclk``
     -
     - 1.0 ns
     - all
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - south
     - ``clk``
     - 1.0 ns, 10.0 ns in shift
     - 1.0 ns, 10.0 ns in shift
     - all
   * - ``scan_in[9]``, ``scan_out[9]``
     - south
     - ``aclk``
     - 1.0 ns, 10.0 ns in shift
     - 1.0 ns, 10.0 ns in shift
     - all

``rst_n``, ``aresetn`` and ``pwr_rail_good`` are asynchronous. Each is held
to one ``clk`` period (8.695 ns, or 40 ns in shift) from its pin to the first
register inside and has no hold check, so the chip need not time them
against a clock.

Resets
======

Two resets enter the block, active low. Each is asserted asynchronously and
released through its own two-stage synchronizer, and neither disturbs the
other domain's registers. They can therefore be released in either order, or
together, as the testbench does after holding both from before the first
clock edge for ten ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - what it does when asserted alone (interface, Resets)
   * - ``rst_n``
     - Clears the ``clk`` registers of the strip. The sequencer goes to OFF,
       which drops ``pwr_switch_en``, sets the clamps, stops the partition's
       clock and resets the partition, so all data in flight is lost.
       IRQ_STATUS, BIST_RESULT and the counters clear, and
       ``m_axis_tvalid`` goes low, abandoning any open packet. CTRL keeps its
       value, and with RUN still set the sequencer wakes again once it has
       seen ``pwr_rail_good`` low.
   * - ``aresetn``
     - Clears the AXI4-Lite slave, CTRL and IRQ_ENABLE. No transfer is taken
       until one ``aclk`` edge after the synchronized release. RUN returning
       to 0 starts an orderly standby entry.

Because ``rst_n`` abandons an open packet, the TS demultiplexer should be
reset with ``rst_n``. The first access after either reset ends is served
normally. Under ``test_mode`` every register's reset comes straight from
``rst_n`` or ``aresetn``, so both must be held high while the chains shift.

Supply sequence
===============

The board switches VDD_SW at the request of ``pwr_switch_en`` (an output on
``clk``) and reports the rail on ``pwr_rail_good`` (an asynchronous input,
high when VDD_SW is good). The supply sequencer ``pwr_seq`` in the strip
drives the handshake, and software only sets and clears CTRL.RUN (register
0x04, bit 0). A power-up from reset runs as follows.

#. VDD and VSS are on, both clocks run and both resets are asserted. The
   sequencer is in OFF with ``pwr_switch_en`` low and the clamps set, and
   VDD_SW is off.
#. The resets are released and software writes 1 to CTRL.RUN.
#. The sequencer raises ``pwr_switch_en``, but only while the synchronized
   rail-good reads low. The synchronizer resets to 1, so a stale high never
   counts as a completed power-up.
#. The board switches VDD_SW on and raises ``pwr_rail_good``. The sequencer
   waits for this fresh rise.
#. It counts 256 cycles with rail-good high, then runs the partition's clock
   for 16 cycles with its reset asserted and releases the reset.
#. Four cycles later the clamps open, symbols are accepted, STATUS.PWR_STATE
   reads RUNNING (5) and the WAKE_DONE interrupt is set.

In the final netlist's standby simulation, with the testbench's model of the
board switch, RUNNING was read 336 cycles after the RUN write (run 013). Every
channel then locks on its next field sync, and its first packet follows as the
interface's Standby section gives.

A fall of ``pwr_rail_good`` at any time after the rise is a rail fault. The
constraints allow the fall one ``clk`` period from the pin to the rail-good
synchronizer. It passes the synchronizer's two stages, and the sequencer sets
the clamps on the next edge. The clamps therefore close on the third ``clk``
edge after the fall reaches the synchronizer, which is no later than the fourth
``clk`` edge after the fall at the pin, at most 34.8 ns after it at 115 MHz.
The last clamp output settles 4.35 ns after that edge at the ``clk`` pin at
the slow corner (``g_clamp[24]``, clock insertion and the enable's buffer
tree included, run 028), so every output of the partition is clamped at most
39.2 ns after the fall at the pin. Until then ``dec_*`` and the strip's
status, stream and BIST registers follow the partition's outputs. The board
must therefore lower ``pwr_rail_good`` at least 40 ns before VDD_SW leaves
its operating range.

On the edge that sets the clamps the partition is also stopped and reset,
``pwr_switch_en`` drops, RAIL_FAULT is set and the sequencer returns to OFF.
It wakes by the normal path if RUN is still set. An open packet is closed
with one extra beat (TDATA 0, TLAST 1, TUSER 1), so the demultiplexer never
sees TVALID withdrawn.

Standby
=======

Software enters standby by clearing CTRL.RUN. Symbol intake stops a few
cycles after the write, owed decisions still leave, and the packet in transfer
is finished through TLAST (TREADY may stall it). The interface's Standby
section gives the edges. The clamps are then set, on the next cycle the
partition's clock stops and its reset is asserted, and on the cycle after
``pwr_switch_en`` drops and the sequencer reaches OFF with SLEEP_DONE set.
The board then switches VDD_SW off and takes ``pwr_rail_good`` low. Setting
RUN again wakes the datapath by the power-up steps above.

In standby the chip sees the following:

- ``dec_*`` and ``m_axis_*`` are held low by the clamps and the strip.
- AXI4-Lite works, and every register and counter keeps its value. The
  standby mode times the strip with both clocks running.
- Data held in the datapath is discarded, and every channel relocks and
  discards again after the wake.

The library has no isolation cells, so each of the partition's outputs
passes through a clamp built from one standard gate in the strip (57 clamps,
56 holding 0 and one holding ``out_idle`` at 1). The UPF describes these
instances as isolation, and no tool is meant to insert cells for them. It
has three strategies, one for each enable net: ``clamp_low`` (46 clamps on
``clamp_n``), ``clamp_low_dec`` (the ten clamps of ``dec_*`` on
``dec_clamp_n``, a copy of the enable kept by the west ports) and
``clamp_high`` (``out_idle`` on ``clamp``).

The final netlists' standby simulation of run 013 drove the switched domain
unknown (52,506 nets, 8,539 flops and latches and 9 SRAMs) through three
power cycles, a late rail-good fall and rail-good glitches of 3 and 2 cycles.
Every output stayed known, the 57 clamps held and the block reached RUNNING
after every wake.

Scan test
=========

The block has full scan with ten chains, each inside one level and so inside
one supply domain, and each on one clock. No chain ends on a synchronizer's
first stage. The chains were stitched by location on the placed flops
(``flow/lib/scan.tcl``), and in the partition regrouped by clock leaf once
the tree was built. The lengths below are those of the final netlists in run
013 and are unchanged since; the gate-level shift through every chain passed
in each release run. The spare flops are on no chain.

================  ==================  ========  ======
chain (bit)       domain              clock     flops
================  ==================  ========  ======
0 and 4           partition (VDD_SW)  ``clk``   1,054
1 to 3, 5 to 7    partition (VDD_SW)  ``clk``   1,055
8                 strip (VDD)         ``clk``   352
9                 strip (VDD)         ``aclk``  73
================  ==================  ========  ======

That is 8,438 scan flops in the partition and 425 in the strip. A full load
takes 1,055 shift cycles, which is 42.2 us at 40 ns.

The test pins are ``test_mode``, ``scan_en``, ``scan_in[9:0]`` and
``scan_out[9:0]``, all on the south edge. For shift, ``test_mode`` and
``scan_en`` are 1 and both clocks run at 40 ns with rising edges aligned.
The tester's budget is 10 ns on each side of the scan ports. Under
``test_mode`` the sequencer's outputs are held, with ``pwr_switch_en`` high,
the clamps transparent and the partition's clock running, so shifting never
switches the supply or resets a chain. Clock gates are ``sg13g2_slgcp_1``
with ``test_mode`` on their test enable. In the gate-level shift of run 013
the 348 reset nets and ``pwr_switch_en`` stayed steady.

Spare cells
===========

Both levels carry spare cells for metal-only changes (specification, Spare
cells and metal-only changes): 53 groups in the partition, each with two
scan flops with reset, a 2:1 multiplexer, two NAND2, two NOR2, two XOR2, an
AND-OR-invert, two inverters and a buffer, and 11 groups along the strip's
middle row, each with one scan flop, a NAND2, a NOR2 and an inverter. Every
standard cell lies within 150 um of a group. All spare inputs are tied low by
tie cells of their own group, so the flops sit in reset with their clocks
low. A change may rewire Metal2 to Metal5 and Via1 to Via4 and must leave the
base layers, Metal1 and the TopMetal1 grid alone. ``make spares-list
SPARES_LEVEL=fec_core SPARES_POINT="x y"`` gives the nearest spare of each
kind to a point, in the level's own coordinates.

Memory BIST
===========

The controller ``mbist_ctrl`` in the strip runs a March C- over all nine
SRAMs through each macro's own BIST port and keeps one fail bit per macro. A
run is a state of the supply sequencer (BIST, PWR_STATE 7). The datapath is
first drained as for standby, then the march runs, and the partition is then
reset as in a wake. Codewords waiting in the partition are lost, and every
channel relocks and discards its first 10,608 bytes afterwards.

To run it, with the sequencer in RUNNING:

#. Write 0x3 to CTRL (0x04), which keeps RUN and sets BIST_START.
   BIST_START is ignored in any other state.
#. Wait for the end of the run. Either read STATUS (0x08) until PWR_STATE
   leaves 7 and BIST_BUSY (bit 8) clears, or enable BIST_DONE (bit 3 of
   IRQ_ENABLE, 0x10) and wait for ``irq``. A run with no packet in transfer
   lasts 5,252 cycles (45.7 us).
#. Read BIST_RESULT (0x14). DONE is bit 16 and bits 10:0 hold FAIL per
   macro. With three channels a pass reads 0x0001_0000, because bits 9 and
   10 belong to the fourth channel and read 0.
#. Clear BIST_DONE by writing 0x8 to IRQ_STATUS (0x0C).

============  ==============================================
FAIL bit      macro
============  ==============================================
0, 1          ``u_sv0``, ``u_sv1`` (survivors, 2P 512x32)
2             ``u_cw`` (codeword buffer, 2P 512x32)
3, 5, 7       ``u_di64`` of channels 0, 1, 2 (1P 512x64)
4, 6, 8       ``u_di32`` of channels 0, 1, 2 (1P 512x32)
============  ==============================================

Clearing RUN during a run lets the march finish, and the datapath then goes
to standby. A run cut by a rail fault reports FAIL on every macro and sets DONE
and BIST_DONE. The bench run ``bist`` exercises all of these cases (testbench,
Runs). In run 013 the gate-level BIST simulation of the final netlist read
BIST_RESULT as 0x0001_0000, every macro passing, 5,288 cycles after the
BIST_START write.

Antennas
========

OpenROAD's abstract of the partition carries no antenna values, so the
top's router cannot see the gates behind the partition's pins. The top's
flow therefore places antenna diodes (``sg13g2_antennanp``) at the
partition's edge before global routing: one on the strip's side under each
input pin of the partition, and one beside every gate that a partition
output drives (``flow/fec_top/boundary_diodes.tcl``). The final top has 92 of
them. Sign-off's antenna check of the top passed with no net over a rule.

Inside the partition, the ECO stage places one more diode at every SRAM
input without one whose net climbs above Metal3 and whose antenna ratio, as
the kit's stricter deck counts it, it estimates over 150 (20 address inputs
in run 013).

The kit's stricter antenna deck (``make antenna-strict``) ran on the top's
GDS in run 013 (1,342 s on four threads) and found no marker at all. That
deck counts only the metal below the layer that it judges and the diodes
which that metal reaches, where the kit's own deck, which sign-off runs,
also counts a driver's diffusion that only a higher metal joins. Before the
SRAM input diodes (run 011) it found 18 nets over the limit of 200 inside the
partition, up to 246.0; none crossed the partition's edge.

At the block's own pins, each chip net ends on the input of a buffer (Pins,
above). The block's abstract is written by the same command as the
partition's and is expected to carry no antenna values either. The chip
should therefore judge the nets that enter the block on the merged GDS, as
``make antenna-strict`` does here, rather than on the abstract.

Fill and density
================

Each level's GDS is filled after its flow (``make core-fill`` and ``make
top-fill``) on the kit's fill datatype for Activ and Metal1 to Metal5, in the
level's own top cell. The fill keeps 0.5 um from drawn metal and vias and,
on Activ, 1.6 um outside every placed cell. Pieces are at most 4 um, and
each 40 um bin is filled up to 50% on metal or 45% on Activ. The SRAMs keep
fill off the layers that they use, and the top keeps its fill off the
partition, which carries its own. TopMetal1 carries only the grid, and the
block draws no TopMetal2 at all.

The fill step checks its own result (``scripts/fill_gds.py check``): each
filled layer must reach the kit's global minimum and its minimum in every
800 um window, stay below the maximum, and keep the width and spacing rules
of fill shapes. The top's check passed in run 013 with these densities.

==========  ========  ======================
layer       global    800 um windows
==========  ========  ======================
Activ       37.0%     35.2% to 39.3%
Metal1      43.6%     40.8% to 44.9%
Metal2      40.2%     35.2% to 43.3%
Metal3      41.9%     36.1% to 45.2%
Metal4      46.9%     42.8% to 48.4%
Metal5      48.2%     46.8% to 49.1%
TopMetal1   42.8%     grid only, no fill
==========  ========  ======================

The kit's density rules run on each level's final GDS in a sign-off run of
their own. In runs 022 and 024 every rule passed at both levels except
TM2.c, the global TopMetal2 density of 25%, which only the chip's grid and
fill can meet. The chip must therefore fill TopMetal2 over the block as it does
elsewhere, and should add no fill on Activ and Metal1 to Metal5 inside the
block's outline.

Hand-off views
==============

``make views`` writes the hand-off views of the routed top into
``build/views/fec_top/``. Like every build product, they are not kept in the
repository.

========================  =====================================================
view                      contents
========================  =====================================================
``fec_top.gds``           the filled layout that sign-off checked
``fec_top.v``             netlist without supply pins, fill cells left out
``fec_top.pwr.v``         the same netlist with the supply pins of every cell
``fec_top.upf``           the power intent, a copy of ``upf/fec_top.upf``
``fec_top.lef``           abstract with the TopMetal1 supply taps, which
                          ``fec_top.taps.toml`` records
``fec_top_slow.lib``      timing model at each corner (also ``_typ`` and
                          ``_fast``), from sign-off's extraction
``fec_top_slow.spef``     sign-off's extraction at each corner (also ``_typ``
                          and ``_fast``)
``fec_top.func.sdc``      constraints of the functional mode
``fec_top.shift.sdc``     constraints of scan shift
``fec_top.standby.sdc``   constraints of standby, with the case values on the
                          clamp gates and the partition's clock gate
========================  =====================================================

Each SDC is written by OpenSTA from the project's constraints of its mode,
read with the libraries and parasitics of the slow, typical and fast
corners and the clocks propagated. Every port budget is then a number
against one reference register, the one whose clock arrival lies nearest
the mean at all three corners together, and the file sources nothing.
Sign-off picks that register at each corner in a session of its own, so the
budgets of one SDC can stand a few picoseconds off sign-off's at a corner;
on run 019's build the worst difference of slack was 5.4 ps (functional and
scan shift setup at the slow corner), within the read-back's 10 ps.

``make views-check`` reads every view back with a tool that consumes it, and
``make views-bad`` plants one fault in a copy of the views for each case of
``tests/cases/views_bad/cases`` and requires the read-back to fail on it for
its reason. The read-back gives 44 verdicts:

- The GDS is read in KLayout and compared with the abstract.
- The abstract and the three models are linked in OpenROAD under a wrapper
  that connects every port.
- Each mode's SDC is read in OpenSTA with the netlist and the SPEF at every
  corner at which sign-off timed that mode. It must state the same clocks,
  case values, budgets, loads, drivers, derates and exceptions as the
  project's constraints of the mode, and its worst setup and hold slack must
  be within 10 ps of sign-off's.
- The supply netlist is linked in OpenROAD on the cells' abstracts, and each
  supply pin is compared with the rail that the UPF gives its domain. The
  partition's VDD must be on VDD_SW and its VSS on VSS, and every cell of the
  strip must be on VDD and VSS. Each output of the partition must drive a
  clamp of its isolation strategy, powered from that strategy's supplies
  and enabled by that strategy's isolation signal, traced back through any
  buffers on the enable net.
- The UPF must equal ``upf/fec_top.upf`` and is read by OpenROAD's
  ``read_upf``.

OpenROAD reads only part of the UPF standard, and ``read_upf`` stops at the
file's first line. The check therefore gives OpenROAD a copy without the
constructs below, which it reads without a message, and confirms that the
domain's instance and the isolation signals and cells are in the netlist.
The dropped constructs rest on the comparison with the project's file and
on the supply netlist checks, as the table shows.

=================================================  =============  ==========================================
construct                                          OpenROAD       stands in
=================================================  =============  ==========================================
``set_scope``, ``create_supply_port``,             no command     supply ports, partition and strip checks
``create_supply_net``, ``connect_supply_net``,                    of ``fec_top.pwr.v``
``set_domain_supply_net``
``add_port_state``, ``create_pst``,                no command     comparison with ``upf/fec_top.upf`` only
``add_pst_state``
``create_power_domain -include_scope``             no option      strip check, which gives every instance
                                                                  outside PD_SW to PD_AON
``set_isolation -isolation_power_net``,            no option      clamp check of ``fec_top.pwr.v``
``-isolation_ground_net``, ``-elements``
=================================================  =============  ==========================================

Without ``-elements``, OpenROAD takes ``clamp_high`` and ``clamp_low_dec``
to cover every output of PD_SW, not ``out_idle`` and ``dec_*`` alone. The
clamp check applies each strategy as the UPF states it, an output named in
``-elements`` before ``-applies_to outputs``.

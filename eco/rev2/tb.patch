diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 09:13:57.973841919 +0000
+++ b/tb/README.rst	2026-12-23 09:26:28.581293920 +0000
@@ -19,8 +19,8 @@
 channel and in order. The first packet after a lock is packet 0 of the field
 whose sync the channel locked on, and every packet is compared beat by beat
 with what was sent, including TUSER. A packet whose codeword had more than ten
-byte errors is expected with the damaged bytes as sent and TUSER high on
-every beat.
+byte errors is expected with the damaged bytes as sent, bit 7 of byte 1 (the
+transport error indicator) set and TUSER high on every beat.
 
 Files
 =====
@@ -130,8 +130,9 @@
        owed decisions, TLAST before the supply drops, outputs low in standby;
        pwr_switch_en drops at cycle 0, rail-good falls at 2,000 and RUN is
        set at 1,000, and nothing wakes before the real low; settings and
-       counters kept; a packet after relock from stale SRAM contents
-     - 245,453
+       counters kept; a packet after relock from stale SRAM contents; the
+       next packet, uncorrectable, cut by a rail fault at byte 1 (below)
+     - 247,339
      - 4.0
    * - ``+test=rail_fault``
      - a 6-cycle rail-good low while a beat is pending: the held beat, the
@@ -149,11 +150,11 @@
      - 23,514
      - 0.3
    * - ``+test=regs``
-     - reset values, RW, WSTRB, address and data in either order, unaligned
-       addresses, a write and a read of the same register together, RO
-       registers and holes ignore writes, W1C and the irq pin, the settle
-       count before RUNNING, SLEEP_DONE and RAIL_FAULT
-     - 2,389
+     - reset values with ID revision 0x02, RW, WSTRB, address and data in
+       either order, unaligned addresses, a write and a read of the same
+       register together, RO registers and holes ignore writes, W1C and the
+       irq pin, the settle count before RUNNING, SLEEP_DONE and RAIL_FAULT
+     - 2,401
      - 0.03
    * - ``+test=burst``
      - bursts of 384 symbols then 640 idle cycles; channel 0 takes three
@@ -275,6 +276,101 @@
 symbols of its last bytes have all been sent then (they end at symbol
 45,159).
 
+Transport error indicator
+-------------------------
+
+Byte 1 of every packet is checked like every other byte. An uncorrectable
+packet is expected with bit 7 of byte 1 set on top of the byte as sent, and
+every other packet with byte 1 exactly as sent, so a bit 7 that was sent set
+stays set. Each run with packets prints an ``indicator:`` line with its
+counts, and fails unless it has checked at least one good packet that was
+sent with the bit set. The uncorrectable run also needs an uncorrectable
+packet that was sent with the bit clear, where the bit can only come from
+the design. A cut packet is checked over the beats it delivered, and its
+closing beat must be TDATA 0 wherever it falls.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 28 18 18 18 18
+
+   * - run (seed 1)
+     - uncorrectable
+     - of them sent clear
+     - good, sent set
+     - good, sent clear
+   * - workload
+     - 0
+     - 0
+     - 3
+     - 3
+   * - noisy
+     - 1
+     - 0
+     - 1
+     - 1
+   * - uncorrectable
+     - 4
+     - 3
+     - 3
+     - 1
+   * - reset_clk
+     - 0
+     - 0
+     - 1
+     - 0
+   * - reset_aclk
+     - 0
+     - 0
+     - 3
+     - 0
+   * - standby
+     - 0
+     - 0
+     - 2
+     - 1
+   * - rail_fault
+     - 0
+     - 0
+     - 2
+     - 0
+   * - burst
+     - 0
+     - 0
+     - 1
+     - 1
+   * - overflow
+     - 0
+     - 0
+     - 4
+     - 6
+   * - traceback
+     - 4
+     - 2
+     - 3
+     - 5
+   * - field
+     - 0
+     - 0
+     - 141
+     - 121
+
+The cut packet of the rail_fault run delivers byte 1 and counts with the
+good packets. The standby run's cut packet ends before byte 1 and is counted
+apart.
+
+The closing beat takes the place of byte 1 only if the sync byte is the last
+beat that the strip's output registers took before the fault. The standby
+run gets there after its relock: TREADY is held low on the last beat of
+packet 0 until CW_COUNT shows packet 1 decoded, and 64 cycles more, so that
+the sync byte of packet 1 waits behind that beat. A 6-cycle rail-good low
+then cuts packet 1, both held beats leave, and the closing beat must be
+beat 2. Packet 1 has 12 byte errors, so the closing beat follows a flagged
+sync byte. With seed 1 the low starts at cycle 247,069. A strip that set
+bit 7 on the beat after a flagged sync byte (a planted change, not kept)
+passes every other run with packets, the uncorrectable and rail_fault runs
+included, and fails here with ``packet of channel 0 ends on beat 2 with
+data 80, tuser 1``.
+
 Stimulus
 ========
 
@@ -353,6 +449,10 @@
   which drives the switched domain unknown.
 - The context reuse distance is asserted on the stimulus. The engines
   themselves are out of reach of the bench.
+- A packet that starts on an idle output and is cut between its sync byte
+  and byte 1 is not aimed at. The rail-good synchronizer needs more cycles
+  than the ports give notice of a packet start, so the bench reaches a cut
+  at byte 1 only with the sync byte queued behind a held beat.
 - Only the noisy and traceback runs trace bytes, and so check both halves of
   ERR_COUNT under channel noise. The other runs inject byte errors into
   clean codewords and know both halves from what they injected.
diff -ru a/tb/axis_sink.sv b/tb/axis_sink.sv
--- a/tb/axis_sink.sv	2026-12-23 09:13:57.973996318 +0000
+++ b/tb/axis_sink.sv	2026-12-23 09:18:17.495922828 +0000
@@ -32,6 +32,10 @@
   // of a packet cut by a supply fault, which the test allows for a while
   bit cut_allowed;
 
+  // TREADY low while this many beats of the open packet are taken, -1 for
+  // none, so that the next beat waits for the test
+  int hold_beat;
+
   // no packet may begin after this cycle (standby entry), -1 for none
   int last_start_cycle;
 
@@ -61,6 +65,7 @@
     tail_beats = 0;
     tail_count = 0;
     cut_allowed = 0;
+    hold_beat = -1;
     last_start_cycle = -1;
     armed = 0;
     open_packet = null;
@@ -77,7 +82,7 @@
   end
 
   function automatic bit next_ready();
-    if (starve)
+    if (starve || beats == hold_beat)
       return 0;
     if (tail_beats > 0 && beats >= PACKET_BEATS - tail_beats) begin
       tail_count++;
diff -ru a/tb/fec_tb.sv b/tb/fec_tb.sv
--- a/tb/fec_tb.sv	2026-12-23 09:13:57.974097197 +0000
+++ b/tb/fec_tb.sv	2026-12-23 09:19:35.256371924 +0000
@@ -24,6 +24,14 @@
   localparam bit [31:0] CTRL_CLEAR = 32'h4;
   localparam bit [31:0] ALL_MACROS = (32'h1 << NUM_MACROS) - 1;
 
+  // ID of revision 2
+  localparam bit [31:0] ID_EXPECTED = {16'h0FEC, 8'h02, 8'(NUM_CHANNELS)};
+  localparam bit [31:0] ID_REVISION_MASK = 32'h0000_FF00;
+
+  // transport error indicator, bit 7 of the byte after the sync byte
+  localparam int INDICATOR_BEAT = 1;
+  localparam bit [7:0] TRANSPORT_ERROR = 8'h80;
+
   // symbol slots
   localparam int RATE = 0;
   localparam int BURST = 1;
@@ -234,6 +242,15 @@
   int packets_skipped[MAX_CHANNELS];
   int first_skip_after;
   int cut_packets;
+  int last_cut_beats;
+  bit last_cut_flagged;
+
+  // packets by the indicator as sent and as expected
+  int indicator_flagged;
+  int indicator_raised;
+  int indicator_kept;
+  int indicator_clear;
+  int indicator_cut_early;
 
   // workload figures
   int window_first;
@@ -300,6 +317,13 @@
     decisions_off = 0;
     allow_drops = 0;
     cut_packets = 0;
+    last_cut_beats = -1;
+    last_cut_flagged = 0;
+    indicator_flagged = 0;
+    indicator_raised = 0;
+    indicator_kept = 0;
+    indicator_clear = 0;
+    indicator_cut_early = 0;
     window_first = -1;
     window_last = -1;
     window_symbols = 0;
@@ -543,35 +567,56 @@
 
   // packets
 
+  // An uncorrectable packet leaves with bit 7 of byte 1 set, whatever the
+  // sent byte held there. Every other byte is expected as sent.
+  function automatic bit [7:0] expected_beat(tx_packet sent, int beat);
+    if (beat == INDICATOR_BEAT && sent.flagged)
+      return sent.data[beat] | TRANSPORT_ERROR;
+    return sent.data[beat];
+  endfunction
+
   function automatic bit same_packet(axis_packet received, tx_packet sent);
     if (received.data.size() != PACKET_BYTES)
       return 0;
     for (int i = 0; i < PACKET_BYTES; i++)
-      if (received.data[i] != sent.data[i] || received.user[i] != sent.flagged)
+      if (received.data[i] != expected_beat(sent, i) || received.user[i] != sent.flagged)
         return 0;
     return 1;
   endfunction
 
-  // a packet cut by a supply fault: a prefix of the sent one and a closing beat
+  // A packet cut by a supply fault: a prefix of the sent one and a closing
+  // beat of TDATA 0, also where the closing beat stands in for byte 1
   function automatic bit is_cut_packet(axis_packet received, tx_packet sent);
     int beats;
     beats = received.data.size() - 1;
     if (beats >= PACKET_BYTES || received.data[beats] != 0 || !received.user[beats])
       return 0;
     for (int i = 0; i < beats; i++)
-      if (received.data[i] != sent.data[i] || received.user[i] != sent.flagged)
+      if (received.data[i] != expected_beat(sent, i) || received.user[i] != sent.flagged)
         return 0;
     return 1;
   endfunction
 
   function automatic string first_difference(axis_packet received, tx_packet sent);
     for (int i = 0; i < received.data.size() && i < PACKET_BYTES; i++)
-      if (received.data[i] != sent.data[i] || received.user[i] != sent.flagged)
+      if (received.data[i] != expected_beat(sent, i) || received.user[i] != sent.flagged)
         return $sformatf("beat %0d is %02x/%0d, expected %02x/%0d", i + 1, received.data[i], received.user[i],
-                         sent.data[i], sent.flagged);
+                         expected_beat(sent, i), sent.flagged);
     return $sformatf("%0d beats", received.data.size());
   endfunction
 
+  function automatic void count_indicator(tx_packet sent);
+    if (sent.flagged) begin
+      indicator_flagged++;
+      if (!sent.data[INDICATOR_BEAT][7])
+        indicator_raised++;
+    end else if (sent.data[INDICATOR_BEAT][7]) begin
+      indicator_kept++;
+    end else begin
+      indicator_clear++;
+    end
+  endfunction
+
   function automatic void check_packet(axis_packet received);
     int channel;
     int skip;
@@ -591,7 +636,13 @@
     end else if (u_sink.cut_allowed && is_cut_packet(received, sent)) begin
       void'(transmitter[channel].sent.pop_front());
       cut_packets++;
-      $display("cut packet %0d of channel %0d after %0d beats", sent.number, channel, received.data.size() - 1);
+      last_cut_beats = received.data.size() - 1;
+      last_cut_flagged = sent.flagged;
+      if (last_cut_beats > INDICATOR_BEAT)
+        count_indicator(sent);
+      else
+        indicator_cut_early++;
+      $display("cut packet %0d of channel %0d after %0d beats", sent.number, channel, last_cut_beats);
       return;
     end else begin
       skip = 0;
@@ -616,6 +667,7 @@
     end
 
     packets_received[channel]++;
+    count_indicator(sent);
     if (sent.flagged)
       flagged_received[channel]++;
     else
@@ -873,6 +925,77 @@
              decisions_off, max_latency);
   endtask
 
+  // A run with packets must have checked the indicator on a good packet
+  // that was sent with bit 7 of byte 1 set, and where codewords are made
+  // uncorrectable, on such a packet whose byte was sent with the bit clear.
+  function automatic void check_indicator(bit need_raised);
+    $display("indicator: %0d uncorrectable packets with bit 7 set (%0d sent clear), %0d good packets sent with bit 7 set, %0d sent clear, %0d cut before byte 1",
+             indicator_flagged, indicator_raised, indicator_kept, indicator_clear, indicator_cut_early);
+    if (indicator_kept == 0)
+      fail("indicator: no good packet sent with bit 7 of byte 1 set");
+    if (need_raised && indicator_raised == 0)
+      fail("indicator: no uncorrectable packet sent with bit 7 of byte 1 clear");
+  endfunction
+
+  // A rail fault while the last beat of a packet waits for TREADY and the
+  // sync byte of the next packet is queued behind it in the output
+  // registers. Both beats still leave, and the closing beat then stands in
+  // for byte 1 of the next packet.
+  task automatic cut_at_second_byte(int channel);
+    bit [31:0] count_before;
+    bit [31:0] count;
+    int fault_cycle;
+    int start;
+    int cuts_before;
+    start = int'(cycle);
+    u_sink.hold_beat = PACKET_BYTES - 1;
+    do begin
+      @(negedge clk);
+      if (int'(cycle) - start > 160000)
+        fail("no last beat held for the cut at byte 1");
+    end while (!(u_sink.beats == PACKET_BYTES - 1 && u_sink.seen_valid && !u_sink.seen_ready));
+
+    // the next codeword decoded, and its first beat taken by the output
+    u_axil.read(8'(REG_CW_COUNT + 4 * channel), count_before);
+    start = int'(cycle);
+    do begin
+      wait_cycles(16);
+      u_axil.read(8'(REG_CW_COUNT + 4 * channel), count);
+      if (int'(cycle) - start > 8000)
+        fail("no codeword decoded behind the held last beat");
+    end while (count == count_before);
+    wait_cycles(64);
+
+    fault_cycle = int'(cycle);
+    cuts_before = cut_packets;
+    make_optional_from(fault_cycle - LATENCY);
+    intake_base = REFUSED;
+    u_sink.cut_allowed = 1;
+    u_board.glitch(6);
+    $display("rail-good glitch at cycle %0d with the last beat of a packet of channel %0d held", fault_cycle,
+             channel);
+    while (switch_fall_cycle <= fault_cycle) begin
+      @(negedge clk);
+      if (int'(cycle) - fault_cycle > 100)
+        fail("pwr_switch_en did not fall after the rail fault behind a held last beat");
+    end
+    u_sink.hold_beat = -1;
+    while (cut_packets == cuts_before) begin
+      @(negedge clk);
+      if (int'(cycle) - fault_cycle > 2000)
+        fail("packet queued behind the held last beat not closed after the rail fault");
+    end
+    if (last_cut_beats != INDICATOR_BEAT)
+      fail($sformatf("packet cut after %0d beats, expected the closing beat in place of byte 1", last_cut_beats));
+    if (!last_cut_flagged)
+      fail("bench: the packet cut at byte 1 is not an uncorrectable one");
+    u_sink.last_start_cycle = int'(cycle);
+    stop_streams();
+    foreach (packets_expected[c])
+      packets_expected[c] = 0;
+    u_sink.cut_allowed = 0;
+  endtask
+
   // tests
 
   // all channels at 3 symbols in 8 cycles, ten byte errors in every codeword
@@ -1234,14 +1357,19 @@
     expect_register(REG_CW_COUNT, count_asleep, 32'hFFFF_FFFF, "CW_COUNT after standby");
     expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_WAKE_DONE, 32'hFFFF_FFFF, "WAKE_DONE");
 
-    // traffic again after relock, with stale deinterleaver contents
+    // traffic again after relock, with stale deinterleaver contents. The
+    // second packet is uncorrectable, and a rail fault cuts it at byte 1.
     packets_received[0] = 0;
     u_sink.last_start_cycle = -1;
+    error_plan = '{0, 12};
     start_streams(4'b0001);
-    if ($test$plusargs("short"))
+    if ($test$plusargs("short")) begin
       wait_symbols(0, 4000);
-    else
-      wait_packets(4'b0001, 1, 160000);
+    end else begin
+      cut_at_second_byte(0);
+      if (packets_received[0] != 1)
+        fail($sformatf("%0d packets before the cut, expected 1", packets_received[0]));
+    end
     stop_streams();
     drain(256, 30000);
     print_summary();
@@ -1430,7 +1558,8 @@
     watchdog_cycles = 30000;
     u_axil.slow_responses = 1;
 
-    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+    expect_register(REG_ID, ID_EXPECTED, ~ID_REVISION_MASK, "ID");
+    expect_register(REG_ID, ID_EXPECTED, ID_REVISION_MASK, "ID revision");
     expect_register(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL");
     expect_register(REG_STATUS, 0, 32'hFFFF_FFFF, "STATUS");
     expect_register(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS");
@@ -1470,7 +1599,7 @@
     u_axil.write(REG_ERR_COUNT, 32'hFFFF_FFFF);
     u_axil.write(REG_DROP_COUNT, 32'hFFFF_FFFF);
     u_axil.write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
-    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
+    expect_register(REG_ID, ID_EXPECTED, 32'hFFFF_FFFF, "ID after a write");
     expect_register(REG_STATUS, 0, 32'hFFFF_FFF7, "STATUS after a write");
     expect_register(REG_BIST_RESULT, 0, 32'hFFFF_FFFF, "BIST_RESULT after a write");
     expect_register(REG_CW_COUNT, 0, 32'hFFFF_FFFF, "CW_COUNT after a write");
@@ -1708,6 +1837,8 @@
       "field": test_field();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if (!(test_name inside {"bist", "regs"}))
+      check_indicator(test_name == "uncorrectable");
     wait_cycles(2);
 
     $display("test %s done at cycle %0d", test_name, cycle);

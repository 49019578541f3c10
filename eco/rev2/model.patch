diff -ru a/model/fec_rx.py b/model/fec_rx.py
--- a/model/fec_rx.py	2026-12-23 09:13:57.979826390 +0000
+++ b/model/fec_rx.py	2026-12-23 09:22:48.589739240 +0000
@@ -34,6 +34,9 @@
 DISCARD_BYTES = (BRANCHES - 1) * CELL_BYTES * BRANCHES
 FIELD_SYNC_SEGMENT = -1
 
+# Transport error indicator, bit 7 of the byte after the sync byte
+TRANSPORT_ERROR = 0x80
+
 
 class Decision(NamedTuple):
     channel: int
@@ -270,5 +273,7 @@
         decoded = rs.decode(codeword)
         offset = (channel.packet % SEGMENTS_PER_FIELD) * PAYLOAD_BYTES
         payload = bytes(decoded.codeword[i] ^ RANDOMIZER[offset + i] for i in range(PAYLOAD_BYTES))
+        if decoded.failed:
+            payload = bytes([payload[0] | TRANSPORT_ERROR]) + payload[1:]
         self.packets.append(Packet(channel.number, bytes([SYNC_BYTE]) + payload, decoded.failed, decoded.corrected))
         channel.packet += 1
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 09:13:57.979926999 +0000
+++ b/model/test_model.py	2026-12-23 09:23:06.308247978 +0000
@@ -226,6 +226,42 @@
     assert rs.decode(received) == rs.Decoded(received, 0, True)
 
 
+# Transport error indicator
+
+def packet_of(codeword):
+    receiver = fec_rx.Receiver(channels=1)
+    channel = receiver.channels[0]
+    channel.lock()
+    receiver.correct(channel, codeword)
+    return receiver.packets[0]
+
+
+def test_transport_error_indicator():
+    rng = random.Random(15)
+    payload = [rng.randrange(256) for _ in range(rs.K)]
+
+    # Good packets leave as sent, with bit 7 of byte 1 set or clear
+    for first in (payload[0] | 0x80, payload[0] & 0x7F):
+        message = [first] + payload[1:]
+        sent = rs.encode(atsc_tx.randomize(message, 0))
+        clean = packet_of(sent)
+        corrected = packet_of(corrupt(sent, 10, rng))
+        assert clean.data == corrected.data == bytes([atsc_tx.SYNC_BYTE] + message)
+        assert not corrected.error and corrected.corrected == 10
+
+    # Byte 1 of a flagged packet gets the indicator. Byte 0 of the codeword
+    # is left intact, so the bit is set by the receiver and not by an error.
+    payload[0] &= 0x7F
+    codeword = rs.encode(atsc_tx.randomize(payload, 0))
+    received = corrupt(codeword, 11, rng, positions=rng.sample(range(1, rs.N), 11))
+    flagged = packet_of(received)
+    uncorrected = atsc_tx.randomize(received[:rs.K], 0)
+    assert flagged.error and flagged.corrected == 0
+    assert flagged.data[0] == atsc_tx.SYNC_BYTE
+    assert flagged.data[1] == payload[0] | fec_rx.TRANSPORT_ERROR
+    assert flagged.data[2:] == bytes(uncorrected[1:])
+
+
 # Trellis decoding against the transmitter (design review R1)
 
 @lru_cache(maxsize=None)
@@ -345,6 +381,7 @@
 def test_full_chain_clean():
     packets, received = full_chain(0)
     assert packet_mismatches(received, packets) == []
+    assert any(packet.data[1] & fec_rx.TRANSPORT_ERROR for packet in received)
 
 
 def test_full_chain_ten_errors_corrected():
@@ -357,6 +394,7 @@
     packets, received = full_chain(12)
     assert all(packet.error and packet.corrected == 0 for packet in received)
     assert all(packet.data[0] == atsc_tx.SYNC_BYTE for packet in received)
+    assert all(packet.data[1] & fec_rx.TRANSPORT_ERROR for packet in received)
     assert packet_mismatches(received, packets) == list(range(len(received)))
 
 

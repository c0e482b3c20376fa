--- a/model/wdb_model.py
+++ b/model/wdb_model.py
@@ -38,7 +38,7 @@
 REG_ID = 0x000
 REG_STATUS = 0x004
 REG_LINES = 0x008
-ID_VALUE = 0x57444231
+ID_VALUE = 0x57444232
 CHANNEL_BASE = 0x100
 CHANNEL_STRIDE = 0x40
 CHANNEL_REGISTERS = {
@@ -173,11 +173,11 @@
 
 def offer_word(line, address, partial, replay):
     word = (address & ((1 << 38) - 1)) | ((line & 0x7F) << 38) | (int(partial) << 45) | (int(replay) << 46)
-    return word | (parity(word) << 47)
+    return word | ((parity(word) ^ 1) << 47)
 
 
 def parse_offer(word):
-    if parity(word):
+    if not parity(word):
         raise ValueError("offer parity error: %012x" % word)
     return {
         "address": word & ((1 << 38) - 1),
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -167,13 +167,27 @@
         partial = generator.randrange(2)
         replay = generator.randrange(2)
         word = wm.offer_word(line, address_value, partial, replay)
-        assert bin(word).count("1") % 2 == 0
+        assert bin(word).count("1") % 2 == 1
         assert wm.parse_offer(word) == {"address": address_value, "line": line,
                                         "partial": partial, "replay": replay}
         with pytest.raises(ValueError):
             wm.parse_offer(word ^ (1 << generator.randrange(48)))
 
 
+def test_offer_word_examples():
+    print("offer words carry odd parity")
+    assert wm.offer_word(0, 0, 0, 0) == 1 << 47
+    assert wm.offer_word(0, 1, 0, 0) == 1
+    assert wm.offer_word(127, (1 << 38) - 1, 1, 1) == (1 << 47) - 1
+    with pytest.raises(ValueError):
+        wm.parse_offer(0)
+
+
+def test_id_value():
+    print("ID reads WDB2")
+    assert wm.ID_VALUE.to_bytes(4, "big") == b"WDB2"
+
+
 def test_steering():
     value = (0x12345 << 4) | (2 << 2) | 3
     assert wm.steer(value) == (3, 2, value >> 2)

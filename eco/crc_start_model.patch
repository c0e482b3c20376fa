--- a/model/wdb_model.py
+++ b/model/wdb_model.py
@@ -75,7 +75,10 @@
 
 # CRC-8
 
-def crc8(data, crc=0):
+CRC_START = 0xFF
+
+
+def crc8(data, crc=CRC_START):
     for byte in data:
         crc ^= byte
         for _ in range(8):
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -72,12 +72,20 @@
 
 def test_crc_check_value():
     print("CRC-8 check value")
-    assert wm.crc8(b"123456789") == 0xF4
-    assert wm.crc8(bytes(32)) == 0x00
-    assert wm.crc8(b"\x01") == 0x07
-    assert wm.crc8(b"\x80") == 0x89
-    assert wm.crc8(bytes(range(32))) == 0x06
-    assert wm.crc8(b"\xff" * 32) == 0x09
+    assert wm.crc8(b"123456789") == 0xFB
+    assert wm.crc8(bytes(32)) == 0xF5
+    assert wm.crc8(b"\x01") == 0xF4
+    assert wm.crc8(b"\x80") == 0x7A
+    assert wm.crc8(bytes(range(32))) == 0xF3
+    assert wm.crc8(b"\xff" * 32) == 0xFC
+
+
+def test_crc_start_share():
+    print("CRC-8 start value adds 0xF5 to every burst")
+    generator = random.Random(11)
+    for _ in range(200):
+        data = bytes(generator.randrange(256) for _ in range(32))
+        assert wm.crc8(data) == wm.crc8(data, 0x00) ^ 0xF5
 
 
 # 11b7s encoding
@@ -105,10 +113,16 @@
     masked, _, crc, wrdata = wm.encode_burst(bytes(range(32)), 0xFFFFFFFF)
     vector = int.from_bytes(masked, "little") | (crc << 256)
     groups = {g: (vector >> (11 * g)) & 0x7FF for g in (0, 1, 23)}
-    assert groups == {0: 256, 1: 64, 23: 48}
+    assert groups == {0: 256, 1: 64, 23: 1944}
     assert wm.encode_group(64) == [1, 0, 1, 2, 0, 0, 0]
-    assert wm.encode_group(48) == [0, 1, 2, 1, 0, 0, 0]
+    assert wm.encode_group(1944) == [0, 0, 0, 0, 0, 2, 2]
     assert wrdata & 0x3FFF == 0x0415
+
+    # The all-zero burst carries its CRC in group 23
+    _, _, zero_crc, zero_wrdata = wm.encode_burst(bytes(32), 0xFFFFFFFF)
+    assert zero_crc == 0xF5
+    assert zero_wrdata == wm.encode_vector(1960 << (11 * 23))
+    assert wm.encode_group(1960) == [1, 2, 1, 0, 0, 2, 2]
     with pytest.raises(ValueError):
         wm.encode_group(2048)
 

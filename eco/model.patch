model.patch : reference model and test cases of revision 1

Generated with "diff -ruN a/model b/model", a/ holding the model/ of
release 1.0. The patched model gives the ID of revision 1 and keeps the
reserved-address accesses of the register case off 0x18. make applies it
to a copy in build/eco and writes the test cases again from it.

diff -ruN a/model/attn_model.py b/model/attn_model.py
--- a/model/attn_model.py	2026-12-25 13:18:10.246732696 +0000
+++ b/model/attn_model.py	2026-12-25 13:18:10.361245009 +0000
@@ -308,7 +308,8 @@
 ERROR_START = 1 << 5
 ERROR_NAN   = 1 << 6
 
-ID_VALUE    = 0x4D410000 | ROWS
+REVISION    = 1
+ID_VALUE    = 0x4D410000 | (REVISION << 4) | ROWS
 KV_BEATS    = 512
 Q_BEATS     = 2 * ROWS
 CODES_BEATS = 64
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 13:18:10.246789471 +0000
+++ b/model/gen_cases.py	2026-12-25 13:18:10.390277159 +0000
@@ -535,10 +535,10 @@
 def case_regs():
     rng = random.Random(8008)
     builder = StreamBuilder(drain_bounded=False)
-    for address in (REG_ID, REG_NODES, REG_BLOCKS, REG_STATUS, REG_ERRORS, REG_BLOCKS_DONE, 0x18, 0xFC, 0x02, 0x05):
+    for address in (REG_ID, REG_NODES, REG_BLOCKS, REG_STATUS, REG_ERRORS, REG_BLOCKS_DONE, 0x20, 0xFC, 0x02, 0x05):
         builder.read(address)
     for address, data in ((REG_NODES, 0x12345678), (REG_BLOCKS, 0xFFFFABCD), (REG_ID, 0), (REG_STATUS, 0xFF),
-                          (REG_BLOCKS_DONE, 5), (0x18, 0xFFFFFFFF), (REG_ERRORS, 0x7F)):
+                          (REG_BLOCKS_DONE, 5), (0x20, 0xFFFFFFFF), (REG_ERRORS, 0x7F)):
         builder.write(address, data)
         builder.read(address)
     builder.error_beat(6, rng.getrandbits(128), ERROR_TAG)

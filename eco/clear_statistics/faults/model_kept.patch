deliberate test bug: the block model ignores a write to DROPS
diff -ruN a/model/bfe/block.py b/model/bfe/block.py
--- a/model/bfe/block.py
+++ b/model/bfe/block.py
@@ -112,10 +112,6 @@
         if address == ADDR_EVENTS:
             self.events &= ~data
             return False
-        if address == ADDR_DROPS:
-            self.framer.drop_words = 0
-            self.accumulator.drop_snapshots = 0
-            return False
         if ADDR_WAVENUMBER <= address < ADDR_WAVENUMBER + 4 * NUM_BINS:
             self.wavenumber[(address - ADDR_WAVENUMBER) // 4] = data & 0xFFFF
             return False

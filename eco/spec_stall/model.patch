--- a/model/bfe/block.py
+++ b/model/bfe/block.py
@@ -9,7 +9,7 @@
 MAX_WIDTH = 160
 MAX_HEIGHT = 120
 
-ID_VALUE = 0x4246_0001
+ID_VALUE = 0x4246_0002
 ADDR_ID = 0x000
 ADDR_CTRL = 0x004
 ADDR_STATUS = 0x008

--- a/model/tracker_model.py
+++ b/model/tracker_model.py
@@ -9,7 +9,7 @@
 
 ID_VALUE = 0xCA1D
 BASE_REVISION = 0x13
-METAL_REVISION = 0
+METAL_REVISION = 1
 REV_VALUE = (BASE_REVISION << 8) | METAL_REVISION
 
 REG_ID = 0x00

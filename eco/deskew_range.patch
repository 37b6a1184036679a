--- a/rtl/trg_pkg.sv
+++ b/rtl/trg_pkg.sv
@@ -9,9 +9,10 @@
   localparam int TOP_SCAN_CHAINS   = 20;   // top: 17 core, 3 ring
   localparam int SCAN_CHAINS       = TOP_SCAN_CHAINS + LANES * LANE_SCAN_CHAINS;
 
-  // DESKEW: the range is EB_DEPTH - 7 lane words, the window covers it in core cycles
-  localparam int DESKEW_RANGE      = EB_DEPTH - 7;
-  localparam int DESKEW_WINDOW     = (9 * DESKEW_RANGE + 7) / 8;
+  // DESKEW: the range is EB_DEPTH - 8 lane words at every clock phase. The window covers it in core cycles, and
+  // one cycle more, since each lane's mark crosses to the core on its own synchronizer.
+  localparam int DESKEW_RANGE      = EB_DEPTH - 8;
+  localparam int DESKEW_WINDOW     = (9 * DESKEW_RANGE + 15) / 8;
 
   // FLIT LAYOUT (byte offsets in a 256-byte flit)
   localparam int FLIT_TLP_BYTES    = 236;

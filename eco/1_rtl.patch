diff --git a/rtl/wvac_word_compare.v b/rtl/wvac_word_compare.v
index 1537767..7694849 100644
--- a/rtl/wvac_word_compare.v
+++ b/rtl/wvac_word_compare.v
@@ -5,8 +5,8 @@ module wvac_word_compare (
   output wire        smaller
 );
 
-  // Depth alone decides, so a depth tie keeps the incumbent
-  localparam WIDTH = 32;
+  // The whole word decides, depth above primitive ID, so a depth tie goes to the lower ID
+  localparam WIDTH = 64;
 
   wire [WIDTH-1:0] left = candidate[63:64-WIDTH];
   wire [WIDTH-1:0] right = incumbent[63:64-WIDTH];

--- a/tb/wvac_tb.sv
+++ b/tb/wvac_tb.sv
@@ -111,6 +111,7 @@
 
   // RUN STATE
   string       test_name = "";
+  string       case_root = "tests/cases";    // +cases= names another folder of model cases
   int          error_count = 0;
   longint      cycle_count = 0;
 
@@ -544,7 +545,8 @@
   vector_maker maker = new;
 
   // REFERENCE MODEL
-  // Lanes act in lane order, and a word replaces the stored one only with a strictly smaller depth.
+  // Lanes act in lane order, and a word replaces the stored one only when it is smaller as a whole, depth
+  // above primitive ID.
   function automatic void apply_vector(input vector_t v);
     logic [9:0] pixel;
     logic [63:0] word;
@@ -552,7 +554,7 @@
       if (v.lane_en[i]) begin
         pixel = v.pixel[10*i +: 10];
         word = v.word[64*i +: 64];
-        if (word[63:32] < tile_words[pixel][63:32])
+        if (word < tile_words[pixel])
           tile_words[pixel] = word;
       end
     end
@@ -1260,7 +1262,7 @@
     int vectors;
     int markers;
     loaded = 1'b0;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, "/", name, "/"};
     case_count[0] = '1;
     case_count[1] = '1;
     for (int i = 0; i < MAX_CASE_VECTORS; i++) begin
@@ -1969,6 +1971,7 @@
     real watchdog_ns;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
+    void'($value$plusargs("cases=%s", case_root));
     if ($value$plusargs("seed=%d", seed))
       maker.state = 32'h2545_f491 ^ (32'(seed) * 32'h9E37_79B9);
     if ($value$plusargs("period_ns=%f", clk_period_ns) == 0)

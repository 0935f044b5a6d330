--- a/tb/wvac_tb.sv
+++ b/tb/wvac_tb.sv
@@ -190,6 +190,12 @@
   logic [512:0]   case_beats [MAX_CASE_BEATS];
   logic [31:0]    case_count [2];
 
+  // tie cases
+  bit             word_rule = 1'b0;
+  bit             count_misses = 1'b0;
+  int             words_checked = 0;
+  int             missed_words = 0;
+
   // APB master
   bit          apb_judged = 1'b0;
   int          apb_reset_edges = 0;
@@ -668,7 +674,10 @@
       end
       expected_n = offer_file_n;
     end
-    apply_vector(v);
+    if (word_rule)
+      apply_word_rule(v);
+    else
+      apply_vector(v);
     if (v.tile_end)
       end_tile();
 
@@ -735,16 +744,25 @@
     logic [63:0] actual_word;
     int span;
     real rate;
+    string message;
     expected = expected_beats.pop_front();
+    if (count_misses)
+      words_checked += 8;
     if (flush_data !== expected) begin
       for (int j = 0; j < 8; j++) begin
         expected_word = expected[64*j +: 64];
         actual_word = flush_data[64*j +: 64];
         if (expected_word !== actual_word) begin
-          fail($sformatf("tile %0d beat %0d pixel x=%0d y=%0d: %016h expected, %016h drained",
-                         tiles_done, beat_in_tile, 8 * (beat_in_tile % 4) + j, beat_in_tile / 4,
-                         expected_word, actual_word));
-          break;
+          message = $sformatf("tile %0d beat %0d pixel x=%0d y=%0d: %016h expected, %016h drained",
+                              tiles_done, beat_in_tile, 8 * (beat_in_tile % 4) + j, beat_in_tile / 4,
+                              expected_word, actual_word);
+          if (!count_misses) begin
+            fail(message);
+            break;
+          end
+          missed_words++;
+          if (missed_words <= MAX_FAILURES)
+            $display("tie miss %0d: %s", missed_words, message);
         end
       end
     end
@@ -1313,12 +1331,38 @@
     loaded = 1'b1;
   endtask
 
-  task automatic test_model_cases();
-    string names [4];
+  task automatic run_case(input string name);
     vector_t v;
     int vectors;
     int checked_before;
     bit loaded;
+    load_case(name, loaded);
+    if (!loaded)
+      return;
+    vectors = int'(case_count[0]);
+    beats_from_file = 1'b1;
+    case_tile_index = 0;
+    case_disagreement = 1'b0;
+    checked_before = n_checked;
+    for (int i = 0; i < vectors; i++) begin
+      v = case_vectors[i][1200:0];
+      push(v, int'(case_cycles[i]));
+    end
+    // Empty vectors after the last one let its cycle count show.
+    push_padding(3);
+    wait_idle(6000);
+    beats_from_file = 1'b0;
+    if (case_tile_index != case_tile_count)
+      fail($sformatf("case %s: %0d tiles drained, count.hex gives %0d", name, case_tile_index, case_tile_count));
+    $display("case %s: %0d vectors, %0d tiles, %0d cycle counts checked", name, vectors, case_tile_count,
+             n_checked - checked_before);
+    if (n_checked - checked_before < vectors)
+      fail($sformatf("case %s: only %0d of %0d cycle counts checked", name, n_checked - checked_before, vectors));
+    check_counters_exact();
+  endtask
+
+  task automatic test_model_cases();
+    string names [4];
     names = '{"random_conflicts", "same_pixel", "markers", "aligned"};
     pad_markers = 1'b1;
     foreach (names[c]) begin
@@ -1328,32 +1372,42 @@
         rst_n = 1'b1;
         wait_core_ready();
       end
-      load_case(names[c], loaded);
-      if (!loaded)
-        continue;
-      vectors = int'(case_count[0]);
-      beats_from_file = 1'b1;
-      case_tile_index = 0;
-      case_disagreement = 1'b0;
-      checked_before = n_checked;
-      for (int i = 0; i < vectors; i++) begin
-        v = case_vectors[i][1200:0];
-        push(v, int'(case_cycles[i]));
-      end
-      // Empty vectors after the last one let its cycle count show.
-      push_padding(3);
-      wait_idle(6000);
-      beats_from_file = 1'b0;
-      if (case_tile_index != case_tile_count)
-        fail($sformatf("case %s: %0d tiles drained, count.hex gives %0d", names[c], case_tile_index, case_tile_count));
-      $display("case %s: %0d vectors, %0d tiles, %0d cycle counts checked", names[c], vectors, case_tile_count,
-               n_checked - checked_before);
-      if (n_checked - checked_before < vectors)
-        fail($sformatf("case %s: only %0d of %0d cycle counts checked", names[c], n_checked - checked_before, vectors));
-      check_counters_exact();
+      run_case(names[c]);
     end
   endtask
 
+  // TIE CASES
+  // Under the ECO's rule the whole word is compared, so on equal depth the lower primitive ID wins.
+  function automatic void apply_word_rule(input vector_t v);
+    logic [9:0] pixel;
+    logic [63:0] word;
+    for (int i = 0; i < 16; i++) begin
+      if (v.lane_en[i]) begin
+        pixel = v.pixel[10*i +: 10];
+        word = v.word[64*i +: 64];
+        if (word < tile_words[pixel])
+          tile_words[pixel] = word;
+      end
+    end
+  endfunction
+
+  // The expected words follow the ECO's rule, in beats.hex and in the bench's own model. Every drained word
+  // is compared and the misses are counted, so the run does not stop at the failure limit.
+  task automatic test_ties();
+    int tiles;
+    pad_markers = 1'b1;
+    word_rule = 1'b1;
+    count_misses = 1'b1;
+    run_case("ties");
+    count_misses = 1'b0;
+    tiles = int'(case_count[1]);
+    $display("ties: %0d of %0d drained words missed", missed_words, words_checked);
+    if (missed_words != 0)
+      fail($sformatf("ties: %0d drained words differ from the word rule", missed_words));
+    if (words_checked != tiles * BEATS * 8)
+      fail($sformatf("ties: %0d words checked, %0d tiles hold %0d", words_checked, tiles, tiles * BEATS * 8));
+  endtask
+
   // DR-1: marker followed at once by vectors on the marker's pixels
   // With the buffer select flipped at the edge after the marker's last write, the read of the next vector
   // at that edge went to the old buffer. The lower words then showed in the old tile's drain, and the
@@ -2024,6 +2078,7 @@
       "first_cycle": test_first_cycle();
       "registers": test_registers();
       "short_tiles": test_short_tiles();
+      "ties": test_ties();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
 

diff -ruN a/rtl/bank/cmb_clear_engine.sv b/rtl/bank/cmb_clear_engine.sv
--- a/rtl/bank/cmb_clear_engine.sv
+++ b/rtl/bank/cmb_clear_engine.sv
@@ -35,7 +35,9 @@
   assign done = granted && (word == final_word);
 
   // Sweep all 512 words after reset, else clear the requested range. A start
-  // while busy is ignored.
+  // while busy is ignored. A first word above the last clears up to word 511
+  // and on from word 0, since the top starts only the banks that a range
+  // reaches.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       active <= 1'b1;
@@ -51,7 +53,7 @@
         word <= word + 1'b1;
       end
     end else if (requested) begin
-      active <= (requested_first <= requested_last);
+      active <= 1'b1;
       word <= requested_first;
       final_word <= requested_last;
     end
diff -ruN a/rtl/top/cmb_region_clear.sv b/rtl/top/cmb_region_clear.sv
--- a/rtl/top/cmb_region_clear.sv
+++ b/rtl/top/cmb_region_clear.sv
@@ -14,19 +14,30 @@
 );
 
   logic range_clk;
+  logic wrapped;
   logic [BANKS-1:0] nonempty;
   logic [BANKS-1:0][8:0] bank_first;
   logic [BANKS-1:0][8:0] bank_last;
 
+  assign wrapped = first_offset > last_offset;
+
   // Word w of bank b holds buffer word 8w + b. A bank whose range runs off
-  // either end of its 512 words gets no start pulse.
+  // either end of its 512 words gets no start pulse. A wrapped range keeps
+  // its upper part up to word 511 and its lower part from word 0, and the
+  // 9-bit words then run past 511 to 0 in the bank. A bank that neither part
+  // reaches has first word 512 and last word -1, which would read as the
+  // whole bank, so it gets no start pulse either.
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
       logic [10:0] first_word;
       logic [10:0] last_word;
       first_word = {2'b0, first_offset[11:3]} + 11'(3'(b) < first_offset[2:0]);
       last_word = {2'b0, last_offset[11:3]} - 11'(3'(b) > last_offset[2:0]);
-      nonempty[b] = !last_word[10] && first_word <= last_word;
+      if (wrapped) begin
+        nonempty[b] = !(first_word[9] && last_word[10]);
+      end else begin
+        nonempty[b] = !last_word[10] && first_word <= last_word;
+      end
       bank_first[b] = first_word[8:0];
       bank_last[b] = last_word[8:0];
     end

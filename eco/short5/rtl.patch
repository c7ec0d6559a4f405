--- a/rtl/top_egress.sv
+++ b/rtl/top_egress.sv
@@ -87,13 +87,54 @@
     .gated_clk   (status_clk)
   );
 
+  // Word 0 of the two samples before the latest. The leaving block's beat 0
+  // reaches this stage 6 cycles after its arriving block's first beat. A block
+  // of 4 or 5 beats can be followed by one or two arrivals in the 5 cycles
+  // between, whose samples replace its own before the copy below is taken, and
+  // its status beat 3 carries word 0. A block that reaches a later status beat
+  // has 8 beats or more, so words 1 to 7 are never replaced in time. Bits 9
+  // to 0 of word 0 are zero in every sample.
+  logic [1:0][28:10] earlier_word0;
+
   always_ff @(posedge status_clk) begin
-    status_words <= status_next;
+    status_words  <= status_next;
+    earlier_word0 <= {earlier_word0[0], status_words[0][28:10]};
   end
 
+  // Arrivals in the 5 cycles before this one, counted a cycle ahead so that
+  // the copy's select comes straight from registers
+  logic [3:0] recent_first;
+  logic [4:0] recent_next;
+  logic       later_arrivals;
+  logic       two_arrivals;
+
+  assign recent_next = {recent_first, block_first};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      recent_first   <= '0;
+      later_arrivals <= 1'b0;
+      two_arrivals   <= 1'b0;
+    end else begin
+      recent_first   <= recent_next[3:0];
+      later_arrivals <= |recent_next;
+      two_arrivals   <= |(recent_next & (recent_next - 5'd1));
+    end
+  end
+
+  // word 0 of the sample taken at the first beat of the block whose beat 0
+  // is leaving now: the latest if no block arrived since, else the one before
+  // each arrival
+  logic [28:0] leaving_word0;
+
+  assign leaving_word0[9:0]   = status_words[0][9:0];
+  assign leaving_word0[28:10] = !later_arrivals ? status_words[0][28:10]
+                              : !two_arrivals   ? earlier_word0[0]
+                              :                   earlier_word0[1];
+
   // An arriving block closed short just after a status beat takes the next sample
   // before that beat is out, so the leaving block reads a copy taken at its own
-  // beat 0.
+  // beat 0, with word 0 from the sample of its own arriving block.
   logic [7:0][28:0] leaving_words;
   logic             leaving_clk;
 
@@ -105,7 +146,7 @@
   );
 
   always_ff @(posedge leaving_clk) begin
-    leaving_words <= status_words;
+    leaving_words <= {status_words[7:1], leaving_word0};
   end
 
   // beat position in the leaving block

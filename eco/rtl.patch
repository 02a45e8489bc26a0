--- a/rtl/wte.sv
+++ b/rtl/wte.sv
@@ -135,6 +135,7 @@
   logic link_down;
   logic [3:0] counter_select;
   logic [47:0] counter_value;
+  logic [3:0] dropped;
 
   // lanes
   logic [3:0] walk_busy;
@@ -623,7 +624,8 @@
     .root_empty     (root_empty),
     .link_down      (link_down),
     .counter_select (counter_select),
-    .counter_value  (counter_value)
+    .counter_value  (counter_value),
+    .dropped        (dropped)
   );
 
   wte_counters u_counters (
@@ -635,7 +637,8 @@
     .drop_pulse    (drop_pulse),
     .beat_written  (beat_written),
     .read_select   (counter_select),
-    .read_value    (counter_value)
+    .read_value    (counter_value),
+    .dropped       (dropped)
   );
 
   assign scan_out = '0;
--- a/rtl/wte_counters.sv
+++ b/rtl/wte_counters.sv
@@ -7,7 +7,8 @@
   input  logic [3:0]  drop_pulse,
   input  logic        beat_written,
   input  logic [3:0]  read_select,
-  output logic [47:0] read_value
+  output logic [47:0] read_value,
+  output logic [3:0]  dropped
 );
 
   logic [47:0] beats_q;
@@ -34,6 +35,13 @@
     end
   end
 
+  // drop flags, added in release 1.1: a flag is set while its drop counter is not zero
+  always_comb begin
+    for (int sm = 0; sm < 4; sm++) begin
+      dropped[sm] = |drops_q[sm];
+    end
+  end
+
   // read port
   always_comb begin
     case (read_select[1:0])
--- a/rtl/wte_csr.sv
+++ b/rtl/wte_csr.sv
@@ -41,7 +41,8 @@
   input  logic        root_empty,
   input  logic        link_down,
   output logic [3:0]  counter_select,
-  input  logic [47:0] counter_value
+  input  logic [47:0] counter_value,
+  input  logic [3:0]  dropped
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h5754_4501;
@@ -457,7 +458,7 @@
     case (ar_word_q)
       WORD_ID: read_data = BLOCK_ID;
       WORD_CTRL: read_data = {29'b0, addr_filter_q, 1'b0, enable_q};
-      WORD_STATUS: read_data = {28'b0, link_up_q, flush_done_q, flush_state_q != FLUSH_IDLE, capturing_q};
+      WORD_STATUS: read_data = {24'b0, dropped, link_up_q, flush_done_q, flush_state_q != FLUSH_IDLE, capturing_q};
       WORD_SM_ENABLE: read_data = {28'b0, sm_enable_q};
       WORD_WARP_MASK_LO: read_data = warp_mask_q[31:0];
       WORD_WARP_MASK_HI: read_data = warp_mask_q[63:32];

--- a/rtl/calendula.sv
+++ b/rtl/calendula.sv
@@ -250,7 +250,7 @@
     .run_start       (run_start),
     .decim           (decim),
     .clearing        (clearing),
-    .overrun         (tick_overrun || discard),
+    .overrun         ({tick_overrun, discard}),
     .busy            (busy),
     .smp_start       (smp_start),
     .samples         (samples),
--- a/rtl/sample_buffer.sv
+++ b/rtl/sample_buffer.sv
@@ -83,9 +83,12 @@
         end
       end
 
-      // a frame that ends while stopped is dropped
+      // a frame that ends while stopped is dropped and counted as lost
       if (frame_end && (state[fill_bank] == FILL)) begin
         state[fill_bank] <= run ? FULL : FREE;
+        if (!run) begin
+          discard <= 1'b1;
+        end
         if (!bank_full[!fill_bank]) begin
           next_bank <= fill_bank;
         end
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -13,7 +13,7 @@
   output logic        run_start,
   output logic [4:0]  decim,
   output logic        clearing,
-  input  logic        overrun,
+  input  logic [1:0]  overrun,
   input  logic        busy,
   input  logic        smp_start,
   input  logic [15:0] samples,
@@ -63,6 +63,7 @@
   localparam logic [6:0] ADDR_VALID1 = 7'h23;
   localparam logic [6:0] ADDR_SAMPLES = 7'h24;
   localparam logic [6:0] ADDR_QN = 7'h25;
+  localparam logic [6:0] ADDR_LOST = 7'h26;
 
   // pin synchronizers
   logic sck_sync;
@@ -344,7 +345,7 @@
   // status
   always_comb begin
     sticky_set = 8'd0;
-    sticky_set[0] = overrun;
+    sticky_set[0] = |overrun;
     sticky_set[1] = wr_ctrl && write_data[0] && !run && (!write_data[1] || bist_running);
     sticky_set[2] = wr_cmd && write_data[0] && !clear_accept;
     sticky_set[3] = wr_cmd && write_data[1] && !bist_accept;
@@ -368,6 +369,23 @@
     end
   end
 
+  // lost frame count
+  // a clearing write and events in one cycle leave the count of those events
+  logic [15:0] lost;
+  logic [15:0] lost_base;
+  logic [16:0] lost_sum;
+
+  assign lost_base = (wr_status && write_data[0]) ? 16'd0 : lost;
+  assign lost_sum = {1'b0, lost_base} + {16'd0, overrun[0]} + {16'd0, overrun[1]};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lost <= 16'd0;
+    end else begin
+      lost <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
+    end
+  end
+
   // host window
   // host_wdata and host_wmask come straight from the registers, which is safe because a write
   // is served within 2T cycles while the next SPI transaction needs hundreds of cycles
@@ -506,6 +524,7 @@
       ADDR_VALID1: read_value = lane_valid1;
       ADDR_SAMPLES: read_value = samples;
       ADDR_QN: read_value = qn;
+      ADDR_LOST: read_value = lost;
       default: read_value = 16'd0;
     endcase
   end

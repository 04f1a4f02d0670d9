--- a/tb/calendula_tb.sv
+++ b/tb/calendula_tb.sv
@@ -25,6 +25,10 @@
   localparam logic [7:0] OP_OUTPUT_COUNT = 8'h10;
   localparam logic [7:0] OP_PARTIAL = 8'h11;
   localparam logic [7:0] OP_MODE_RESET = 8'h12;
+  localparam logic [7:0] OP_ORIGIN = 8'h13;
+  localparam logic [7:0] OP_AT = 8'h14;
+  localparam logic [7:0] OP_TICK_AT = 8'h15;
+  localparam logic [7:0] OP_FSYNC_CHECK = 8'h16;
 
   localparam logic [6:0] REG_STATUS = 7'h03;
   localparam logic [6:0] REG_CMD = 7'h02;
@@ -56,6 +60,7 @@
   logic [127:0] window [0:MAX_WINDOW-1];
   logic [31:0]  sizes [0:3];
   string        test_name;
+  string        cases;
   string        folder;
   logic         cases_loaded = 1'b0;
   int           errors = 0;
@@ -192,6 +197,57 @@
     sample_tick = 1'b0;
   endtask
 
+  // clk edges for timed operations, read only away from an edge
+  int      clk_edges = 0;
+  realtime clk_edge_time = 0.0;
+  int      origin = 0;
+  int      fsync_rises = 0;
+  int      fsync_edge = 0;
+  int      origin_fsync_rises = 0;
+
+  always @(posedge clk_in) begin
+    clk_edges++;
+    clk_edge_time = $realtime;
+  end
+
+  always @(posedge adc_fsync) begin
+    #0.5;
+    fsync_rises++;
+    fsync_edge = clk_edges;
+  end
+
+  // returns half a nanosecond after edge target, or at once when the bench is already there
+  task automatic wait_edge(input int target);
+    if (clk_edges > target)
+      fail($sformatf("edge %0d of the origin has passed, the bench is at edge %0d", target - origin, clk_edges - origin));
+    while (clk_edges < target) begin
+      @(posedge clk_in);
+      #0.5;
+    end
+  endtask
+
+  task automatic mid_cycle();
+    if ($realtime < clk_edge_time + period_ns / 2.0)
+      #(clk_edge_time + period_ns / 2.0 - $realtime);
+  endtask
+
+  // Ticks driven between edges, each first sampled at 1 by edge first + n * pitch and held for
+  // width edges. The train runs beside the script, so that ticks meet SPI transactions.
+  task automatic tick_train(input int first, input int width, input int count, input int pitch);
+    fork
+      for (int n = 0; n < count; n++) begin
+        wait_edge(first + n * pitch - 1);
+        mid_cycle();
+        if (sample_tick !== 1'b0)
+          fail($sformatf("timed tick at edge %0d of the origin meets a tick still high", first + n * pitch - origin));
+        sample_tick = 1'b1;
+        wait_edge(first + n * pitch + width - 1);
+        mid_cycle();
+        sample_tick = 1'b0;
+      end
+    join_none
+  endtask
+
   task automatic do_poll(input logic [127:0] op);
     logic [15:0] data;
     logic [15:0] value;
@@ -444,7 +500,10 @@
         repeat (8) @(posedge clk_in);
       end
       OP_SPI_SETUP:
-        u_spi.setup(real'(op[95:64]) / 1000.0, real'(op[63:32]) / 1000.0);
+        if (op[112])
+          u_spi.setup_clocked(int'(op[95:64]), real'(op[63:32]) / 1000.0);
+        else
+          u_spi.setup(real'(op[95:64]) / 1000.0, real'(op[63:32]) / 1000.0);
       OP_PIN: begin
         data[0] = op[95:64] == 0 ? irq : bist_fail;
         if (data[0] !== op[32])
@@ -462,6 +521,24 @@
         u_spi.transfer_bits(op[87:64], int'(op[63:32]), op[112], data);
       OP_MODE_RESET:
         do_mode_reset(op);
+      OP_ORIGIN: begin
+        @(posedge adc_sclk);
+        #1.0;
+        origin = clk_edges;
+        origin_fsync_rises = fsync_rises;
+      end
+      OP_AT: begin
+        #0.5;
+        wait_edge(origin + int'(op[95:64]) - 1);
+      end
+      OP_TICK_AT:
+        tick_train(origin + int'(op[95:64]), int'(op[63:32]), int'(op[31:0]), int'(op[111:96]));
+      OP_FSYNC_CHECK: begin
+        count = fsync_rises - origin_fsync_rises;
+        if (count != int'(op[95:64]) || (count > 0 && fsync_edge - origin != int'(op[63:32])))
+          fail($sformatf("adc_fsync rose %0d times since the origin, last at edge %0d; expected %0d, last at edge %0d",
+                         count, fsync_edge - origin, op[95:64], op[63:32]));
+      end
       OP_OUTPUT_COUNT: begin
         repeat (64) @(posedge clk_in);
         if (u_receiver.received != int'(op[95:64]))
@@ -479,7 +556,9 @@
     sample_tick = 1'b0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    folder = {"tests/cases/", test_name, "/"};
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases/";
+    folder = {cases, test_name, "/"};
     for (int k = 0; k < 4; k++)
       sizes[k] = '0;
     $readmemh({folder, "sizes.hex"}, sizes);
--- a/tb/spi_host.sv
+++ b/tb/spi_host.sv
@@ -10,6 +10,7 @@
 
   real     half_ns = 50.0;
   real     phase_ns = 0.1;
+  int      half_cycles = 0;
   logic    selected = 1'b0;
   int      burst_edges = 0;
   realtime last_rise = 0.0;
@@ -24,6 +25,23 @@
   task automatic setup(input real half, input real phase);
     half_ns = half;
     phase_ns = phase;
+    half_cycles = 0;
+  endtask
+
+  // every spi_sck and spi_cs_n edge a fixed phase after a clk edge, so that the
+  // slave samples each at a known clk edge
+  task automatic setup_clocked(input int cycles, input real phase);
+    half_cycles = cycles;
+    phase_ns = phase;
+  endtask
+
+  task automatic half_bit();
+    if (half_cycles > 0) begin
+      repeat (half_cycles) @(posedge clk);
+      #(phase_ns);
+    end else begin
+      #(half_ns);
+    end
   endtask
 
   task automatic transfer(input logic [23:0] frame, input logic hold, output logic [15:0] data);
@@ -44,7 +62,7 @@
     end
     for (int i = 23; i >= 24 - bits; i--) begin
       spi_mosi = frame[i];
-      #(half_ns);
+      half_bit();
       spi_sck = 1'b1;
       last_rise = $realtime;
       if (i == 16)
@@ -52,15 +70,15 @@
       burst_edges = burst_edges + 1;
       if (i < 16)
         data[i] = spi_miso;
-      #(half_ns);
+      half_bit();
       spi_sck = 1'b0;
     end
     if (!hold) begin
-      #(half_ns);
+      half_bit();
       spi_cs_n = 1'b1;
       spi_mosi = 1'b0;
       selected = 1'b0;
-      #(3.0 * half_ns);
+      repeat (3) half_bit();
     end
   endtask
 
--- a/design.json
+++ b/design.json
@@ -60,7 +60,8 @@
       "+test=registers",
       "+test=schedule",
       "+test=passes",
-      "+test=edges"
+      "+test=edges",
+      "+test=lost"
     ],
     "timescale": "1ns/1ps",
     "defines": [

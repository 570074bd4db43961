--- a/design.json
+++ b/design.json
@@ -55,6 +55,7 @@
     "rtl/of_top.sv",
     "rtl/spi_frame_guard.sv",
     "rtl/spi_slave.sv",
+    "rtl/rf_drop_counter.sv",
     "rtl/rf_top.sv",
     "rtl/mbist_top.sv",
     "rtl/demod_core.sv",
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -52,6 +52,7 @@
 rtl/of_top.sv
 rtl/spi_frame_guard.sv
 rtl/spi_slave.sv
+rtl/rf_drop_counter.sv
 rtl/rf_top.sv
 rtl/mbist_top.sv
 rtl/demod_core.sv
--- a/rtl/rf_drop_counter.sv
+++ b/rtl/rf_drop_counter.sv
@@ -0,0 +1,30 @@
+module rf_drop_counter (
+  input  logic       clk,
+  input  logic       datapath_rst_n,
+  input  logic       scan_en,
+  input  logic       drop,
+  output logic [7:0] count
+);
+
+  logic count_enable;
+  logic count_clk;
+
+  // the gate holds the count at 255, so the flops need no enable of their own
+  assign count_enable = drop & ~(&count);
+
+  crt_clock_gate u_gate (
+    .clk       (clk),
+    .enable    (count_enable),
+    .scan_en   (scan_en),
+    .gated_clk (count_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge datapath_rst_n) begin
+    if (!datapath_rst_n) begin
+      count <= '0;
+    end else begin
+      count <= count + 8'd1;
+    end
+  end
+
+endmodule
--- a/rtl/rf_top.sv
+++ b/rtl/rf_top.sv
@@ -88,8 +88,11 @@
   localparam logic [6:0] ADDRESS_BLOCK_COUNT = 7'h19;
   localparam logic [6:0] ADDRESS_PILOT_I = 7'h1a;
   localparam logic [6:0] ADDRESS_PILOT_Q = 7'h1b;
+  localparam logic [6:0] ADDRESS_REVISION = 7'h1c;
+  localparam logic [6:0] ADDRESS_DROP_COUNT = 7'h1d;
 
   localparam logic [15:0] CHIP_ID = 16'h4844;
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
 
   logic        write_request;
   logic [6:0]  write_address;
@@ -156,6 +159,7 @@
   logic        status_update_late;
   logic [15:0] status_word;
   logic [15:0] perf_busy_high;
+  logic [7:0]  drop_count;
   logic [15:0] code_entry_word [16];
 
   spi_slave u_spi (
@@ -494,6 +498,15 @@
     end
   end
 
+  // dropped pairs since the datapath reset
+  rf_drop_counter u_drop_counter (
+    .clk            (clk),
+    .datapath_rst_n (datapath_running),
+    .scan_en        (scan_en),
+    .drop           (fifo_overflow),
+    .count          (drop_count)
+  );
+
   // read mux
   always_comb begin
     read_value = '0;
@@ -528,6 +541,8 @@
         ADDRESS_BLOCK_COUNT: read_value = block_count;
         ADDRESS_PILOT_I: read_value = pilot_i[23:8];
         ADDRESS_PILOT_Q: read_value = pilot_q[23:8];
+        ADDRESS_REVISION: read_value = {12'b0, METAL_REVISION};
+        ADDRESS_DROP_COUNT: read_value = {8'b0, drop_count};
         default: read_value = '0;
       endcase
     end

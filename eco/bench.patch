--- a/tb/bench_revision.svh
+++ b/tb/bench_revision.svh
@@ -0,0 +1,176 @@
+  localparam logic [6:0] REG_REVISION   = 7'h1C;
+  localparam logic [6:0] REG_DROP_COUNT = 7'h1D;
+
+  // 25 ns keeps every drop three core cycles from the next, inside the rate at which each is counted
+  localparam realtime DROP_PERIOD = 25.0;
+  localparam int      SETTLE_EDGES = 4;
+
+  int drop_edges = 0;
+
+  // runs the given number of falling edges of adc_clk at one period, then stops it
+  task automatic adc_edges_at(input int count, input realtime period);
+    adc_halt();
+    adc_period = period;
+    adc_source = ADC_RANDOM;
+    adc_edges = 0;
+    adc_last_edge = count;
+    adc_running = 1'b1;
+    wait (!adc_idle);
+    wait (adc_idle);
+    adc_period = 130.208;
+    drop_edges += count;
+  endtask
+
+  // datapath reset with adc_clk still, so that every later edge writes or drops exactly one pair
+  task automatic restart_datapath();
+    adc_halt();
+    spi_write(REG_CTRL, CTRL_DP_RESET);
+    #(1000.0);
+    spi_write(REG_CTRL, 16'h0000);
+    poll_status(STATUS_RUNNING, STATUS_RUNNING, 20000.0, "datapath start");
+    drop_edges = 0;
+  endtask
+
+  // Pairs taken since the datapath reset, from PERF_CHIPS once the FIFO is empty. With the timing loop off,
+  // n pairs give n - 2 interpolator outputs and (n - 2) / 2 chips, so one more pair tells the parity.
+  task automatic pairs_taken(output int pairs);
+    logic [15:0] chips;
+    logic [15:0] later;
+    logic [15:0] count;
+    logic [15:0] count_later;
+
+    #(6000.0);
+    spi_read(REG_PERF_CHIPS, chips);
+    spi_read(REG_DROP_COUNT, count);
+    adc_edges_at(1, 130.208);
+    drop_edges--;
+    #(6000.0);
+    spi_read(REG_PERF_CHIPS, later);
+    spi_read(REG_DROP_COUNT, count_later);
+    check(later == chips || later == chips + 1, $sformatf("PERF_CHIPS moves from %0d to %0d for one pair", chips, later));
+    check_value("DROP_COUNT after a pair into an empty FIFO", count_later, count);
+    pairs = 2 * chips + 2 + (later - chips);
+  endtask
+
+  // drops since the datapath reset, from the edges sent and the pairs taken
+  task automatic expect_drop_count(input string what);
+    logic [15:0] value;
+    int          pairs;
+    int          dropped;
+
+    adc_edges_at(SETTLE_EDGES, 130.208);
+    #(6000.0);
+    spi_read(REG_DROP_COUNT, value);
+    pairs_taken(pairs);
+    dropped = drop_edges - pairs;
+    $display("%0.1f us: %s: %0d edges, %0d pairs taken, %0d dropped, DROP_COUNT %0d", $realtime / 1000.0, what,
+             drop_edges, pairs, dropped, value);
+    check(dropped > 0, $sformatf("%s: no pair was dropped", what));
+    check_value($sformatf("DROP_COUNT after %s", what), value, dropped > 255 ? 255 : dropped);
+  endtask
+
+  // reads during drops
+  task automatic burst_with_reads(input int count, input realtime period, input int phase);
+    logic [15:0] value;
+    logic [15:0] last;
+    bit          done;
+
+    done = 1'b0;
+    last = 16'h0000;
+    fork
+      begin
+        adc_edges_at(count, period);
+        done = 1'b1;
+      end
+      while (!done) begin
+        @(posedge clk);
+        #(phase * core_period / 7.0);
+        spi_read(REG_DROP_COUNT, value);
+        check(value >= last && value <= 16'd255, $sformatf("DROP_COUNT reads %0d after %0d", value, last));
+        last = value;
+      end
+    join
+  endtask
+
+  task automatic test_revision();
+    realtime fraction;
+    realtime target;
+
+    watchdog_ns = $realtime + 1.5e6;
+    fraction = (seed % 5) * core_period / 5.0;
+    power_on();
+    port_cut_allowed = 1'b1;
+
+    // reset values, and writes to read-only registers
+    expect_register(REG_REVISION, 16'h0001);
+    expect_register(REG_DROP_COUNT, 16'h0000);
+    spi_write(REG_REVISION, 16'hFFFF);
+    spi_write(REG_DROP_COUNT, 16'hFFFF);
+    expect_register(REG_REVISION, 16'h0001);
+    expect_register(REG_DROP_COUNT, 16'h0000);
+    poll_status(STATUS_CODE_READY, STATUS_CODE_READY, 1.3e6, "CODE_READY");
+
+    // the ADC reset ends with adc_clk running, so that the capture takes every later edge
+    spi_write(REG_CTRL, CTRL_DP_RESET);
+    #(1000.0);
+
+    // short overflow
+    restart_datapath();
+    expect_register(REG_DROP_COUNT, 16'h0000);
+    adc_edges_at(40, DROP_PERIOD);
+    expect_drop_count("40 pairs 25 ns apart");
+    expect_register(REG_STATUS, STATUS_FIFO_OVERFLOW, STATUS_FIFO_OVERFLOW);
+
+    // reads in the cycles of drops
+    for (int phase = 0; phase < 3; phase++) begin
+      restart_datapath();
+      burst_with_reads(150, 40.0, 2 * phase + 1);
+      expect_drop_count($sformatf("150 pairs 40 ns apart, reads at phase %0d", phase));
+    end
+
+    // saturation
+    restart_datapath();
+    adc_edges_at(1600, DROP_PERIOD);
+    expect_drop_count("1600 pairs 25 ns apart");
+    adc_edges_at(200, DROP_PERIOD);
+    #(6000.0);
+    expect_register(REG_DROP_COUNT, 16'd255);
+
+    // clear by the datapath reset
+    spi_write(REG_CTRL, CTRL_DP_RESET);
+    expect_register(REG_DROP_COUNT, 16'h0000);
+    spi_write(REG_CTRL, 16'h0000);
+    expect_register(REG_DROP_COUNT, 16'h0000);
+    expect_register(REG_STATUS, STATUS_FIFO_OVERFLOW, STATUS_FIFO_OVERFLOW);
+    spi_write(REG_STATUS, STATUS_FIFO_OVERFLOW);
+    expect_register(REG_STATUS, 16'h0000, STATUS_FIFO_OVERFLOW);
+    expect_register(REG_REVISION, 16'h0001);
+
+    // datapath reset while pairs are dropped, swept over the drops; none of them is counted after it
+    for (int step = 0; step < 6; step++) begin
+      restart_datapath();
+      adc_period = DROP_PERIOD;
+      adc_edges = 0;
+      adc_last_edge = -1;
+      adc_running = 1'b1;
+      target = next_adc_fall($realtime + 5000.0) + step * core_period / 2.0 + fraction;
+      spi_write_ending_at(target, REG_CTRL, CTRL_DP_RESET);
+      #(1000.0);
+      adc_halt();
+      adc_period = 130.208;
+      spi_write(REG_CTRL, 16'h0000);
+      poll_status(STATUS_RUNNING, STATUS_RUNNING, 20000.0, "datapath start");
+      expect_register(REG_DROP_COUNT, 16'h0000);
+      expect_register(REG_STATUS, STATUS_FIFO_OVERFLOW, STATUS_FIFO_OVERFLOW);
+      spi_write(REG_STATUS, STATUS_FIFO_OVERFLOW);
+      restart_datapath();
+      adc_edges_at(40, DROP_PERIOD);
+      expect_drop_count($sformatf("40 pairs after the reset at step %0d", step));
+    end
+
+    // chip reset
+    chip_reset(420.0);
+    #(1.0);
+    expect_register(REG_REVISION, 16'h0001);
+    expect_register(REG_DROP_COUNT, 16'h0000);
+  endtask
--- a/tb/bench_tests.svh
+++ b/tb/bench_tests.svh
@@ -433,7 +433,7 @@
     logic [15:0] data;
     logic [15:0] previous;
     logic [63:0] word [4];
-    logic [6:0]  unlisted [5] = '{7'h1C, 7'h1F, 7'h30, 7'h5A, 7'h7F};
+    logic [6:0]  unlisted [5] = '{7'h1E, 7'h1F, 7'h30, 7'h5A, 7'h7F};
     int          cut [5] = '{1, 8, 16, 24, 31};
 
     watchdog_ns = 1.5e6;
--- a/tb/demod_chip_tb.sv
+++ b/tb/demod_chip_tb.sv
@@ -48,6 +48,7 @@
   `include "bench_port.svh"
   `include "bench_cases.svh"
   `include "bench_tests.svh"
+  `include "bench_revision.svh"
 
   initial begin
     real period;
@@ -83,8 +84,13 @@
       "spi":        test_spi();
       "bist":       test_bist();
       "shift":      test_shift();
-      "fifo":       test_fifo();
+      // the sign-off bench takes twelve runs at most, so the FIFO run also carries the revision B test
+      "fifo": begin
+        test_fifo();
+        test_revision();
+      end
       "update_timing": test_update_timing();
+      "revision":   test_revision();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 

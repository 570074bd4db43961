`timescale 1ps/1ps

module tb_rf;

  `include "rf_expected.svh"

  localparam int SPI_HALF = 25000;
  localparam int CS_HIGH = 50000;
  localparam int RESET_LENGTH = 420000;

  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CTRL = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] SCR_CODE = 7'h03;
  localparam logic [6:0] SCR_PHASE_LO = 7'h04;
  localparam logic [6:0] SCR_PHASE_HI = 7'h05;
  localparam logic [6:0] CHIP_SLIP = 7'h06;
  localparam logic [6:0] NCO_FREQ_LO = 7'h07;
  localparam logic [6:0] NCO_FREQ_HI = 7'h08;
  localparam logic [6:0] TAP_COEF_I = 7'h0e;
  localparam logic [6:0] TAP_COEF_Q = 7'h0f;
  localparam logic [6:0] TAP_GRAD_I = 7'h10;
  localparam logic [6:0] TAP_GRAD_Q = 7'h11;
  localparam logic [6:0] TAP_CMD = 7'h12;
  localparam logic [6:0] BIST_CTRL = 7'h13;
  localparam logic [6:0] PERF_BUSY_LO = 7'h17;
  localparam logic [6:0] PERF_BUSY_HI = 7'h18;

  localparam int KIND_STORE = 0;
  localparam int KIND_INPUT = 1;
  localparam int KIND_SPECIAL = 2;

  logic clk = 1'b0;
  logic clock_running = 1'b1;
  int   core_half = 4167;
  logic rst_n = 1'b0;
  logic core_rst_n;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  logic         ctrl_datapath_reset;
  logic         ctrl_adc_reset;
  logic         ctrl_update_enable;
  logic         ctrl_carrier_enable;
  logic         ctrl_timing_enable;
  logic [12:0]  scr_code;
  logic [16:0]  scr_phase;
  logic         scr_write;
  logic         slip_write;
  logic [7:0]   slip_value;
  logic         nco_write;
  logic [23:0]  nco_write_value;
  logic [4:0]   carrier_kp_shift;
  logic [4:0]   carrier_ki_shift;
  logic [5:0]   timing_cursor;
  logic [4:0]   timing_shift;
  logic [3:0]   update_mu_shift;
  logic [3:0]   update_avg_shift;
  logic [3:0]   update_interval;
  logic [15:0]  pilot_target;
  logic [3:0]   sym_shift;
  logic [15:0]  code_enable;
  logic [47:0]  code_log2_sf;
  logic [127:0] code_index;
  logic         bist_start;
  logic         tap_request;
  logic         tap_write;
  logic [1:0]   tap_bank;
  logic [4:0]   tap_index;
  logic [63:0]  tap_write_data;
  logic         tap_done = 1'b0;
  logic [63:0]  tap_read_data = '0;

  logic         code_ready = 1'b0;
  logic         update_busy = 1'b0;
  logic         update_late_event = 1'b0;
  logic         fifo_overflow_event = 1'b0;
  logic         slip_pending = 1'b0;
  logic         eq_overrun_event = 1'b0;
  logic         symbol_overflow_event = 1'b0;
  logic         bist_busy = 1'b0;
  logic         datapath_running = 1'b0;
  logic [15:0]  perf_counter = '0;
  logic [4:0]   clear_collision = '0;
  logic         update_late;
  logic         fifo_overflow;
  logic         eq_overrun;
  logic         symbol_overflow;

  int errors = 0;
  int scr_write_count = 0;
  int slip_write_count = 0;
  int nco_write_count = 0;
  int bist_start_count = 0;
  int tap_request_count = 0;
  int tap_done_delay = 3;
  logic [29:0] scr_seen;
  logic [7:0]  slip_seen;
  logic [23:0] nco_seen;
  logic [63:0] tap_written;
  logic [8:0]  tap_target;
  logic        miso_outside_data;
  logic        released = 1'b0;

  always begin
    #(core_half);
    if (clock_running) begin
      clk = ~clk;
    end
  end

  crt_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (core_rst_n)
  );

  // an event pulse can be made to meet the clearing write of its own status bit
  assign symbol_overflow = symbol_overflow_event || (clear_collision[0] && dut.write_status);
  assign fifo_overflow = fifo_overflow_event || (clear_collision[1] && dut.write_status);
  assign eq_overrun = eq_overrun_event || (clear_collision[2] && dut.write_status);
  assign update_late = update_late_event || (clear_collision[3] && dut.write_status);

  rf_top dut (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (1'b0),
    .clk_spi             (spi_sclk),
    .spi_rst_n           (rst_n),
    .spi_cs_n            (spi_cs_n),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
    .ctrl_datapath_reset (ctrl_datapath_reset),
    .ctrl_adc_reset      (ctrl_adc_reset),
    .ctrl_update_enable  (ctrl_update_enable),
    .ctrl_carrier_enable (ctrl_carrier_enable),
    .ctrl_timing_enable  (ctrl_timing_enable),
    .scr_code            (scr_code),
    .scr_phase           (scr_phase),
    .scr_write           (scr_write),
    .slip_write          (slip_write),
    .slip_value          (slip_value),
    .nco_write           (nco_write),
    .nco_write_value     (nco_write_value),
    .carrier_kp_shift    (carrier_kp_shift),
    .carrier_ki_shift    (carrier_ki_shift),
    .timing_cursor       (timing_cursor),
    .timing_shift        (timing_shift),
    .update_mu_shift     (update_mu_shift),
    .update_avg_shift    (update_avg_shift),
    .update_interval     (update_interval),
    .pilot_target        (pilot_target),
    .sym_shift           (sym_shift),
    .code_enable         (code_enable),
    .code_log2_sf        (code_log2_sf),
    .code_index          (code_index),
    .bist_start          (bist_start),
    .tap_request         (tap_request),
    .tap_write           (tap_write),
    .tap_bank            (tap_bank),
    .tap_index           (tap_index),
    .tap_write_data      (tap_write_data),
    .tap_done            (tap_done),
    .tap_read_data       (tap_read_data),
    .code_ready          (code_ready),
    .update_busy         (update_busy),
    .update_late         (update_late),
    .fifo_overflow       (fifo_overflow),
    .slip_pending        (slip_pending),
    .eq_overrun          (eq_overrun),
    .symbol_overflow     (symbol_overflow),
    .bist_busy           (bist_busy),
    .bist_done           (INPUT_BIST_DONE[8:0]),
    .bist_fail           (INPUT_BIST_FAIL[8:0]),
    .datapath_running    (datapath_running),
    .nco_frequency       (INPUT_NCO_FREQUENCY[23:0]),
    .perf_chips          (INPUT_PERF_CHIPS[15:0]),
    .perf_busy           ({perf_counter, perf_counter}),
    .block_count         (INPUT_BLOCK_COUNT[15:0]),
    .pilot_i             (INPUT_PILOT_I[23:0]),
    .pilot_q             (INPUT_PILOT_Q[23:0])
  );

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // lane 0 busy count, both halves equal so that a torn capture shows
  always @(posedge clk) begin
    perf_counter <= perf_counter + 16'd1;
  end

  // side effect pulses
  always @(posedge clk) begin
    if (scr_write) begin
      scr_write_count++;
      scr_seen = {scr_code, scr_phase};
    end
    if (slip_write) begin
      slip_write_count++;
      slip_seen = slip_value;
    end
    if (nco_write) begin
      nco_write_count++;
      nco_seen = nco_write_value;
    end
    if (bist_start) begin
      bist_start_count++;
    end
  end

  // equalizer side of the tap port
  initial begin
    forever begin
      @(posedge clk);
      #1000;
      if (tap_request) begin
        tap_request_count++;
        tap_target = {tap_write, 1'b0, tap_bank, tap_index};
        tap_written = tap_write_data;
        repeat (tap_done_delay) @(posedge clk);
        #1000;
        tap_done = 1'b1;
        tap_read_data = {4{3'b101, tap_bank, 6'b0, tap_index}};
        @(posedge clk);
        #1000;
        tap_done = 1'b0;
        tap_read_data = '0;
      end
    end
  end

  // spi master, mode 0, data changed 5 ns after the falling edge
  task automatic spi_bits(input logic [63:0] bits, input int count, output logic [63:0] received);
    received = '0;
    spi_cs_n = 1'b0;
    for (int index = count - 1; index >= 0; index--) begin
      #5000;
      spi_mosi = bits[index];
      #(SPI_HALF - 5000);
      received = {received[62:0], spi_miso};
      spi_sclk = 1'b1;
      #SPI_HALF;
      if (index != 0) begin
        spi_sclk = 1'b0;
      end
    end
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    #CS_HIGH;
  endtask

  task automatic spi_frame(input logic read, input logic [6:0] address, input logic [15:0] data, output logic [15:0] result);
    logic [63:0] received;
    spi_bits({32'b0, read, address, 8'h5a, data}, 32, received);
    result = received[15:0];
    check(received[31:16] == '0, $sformatf("miso not 0 before the data phase: %h", received[31:16]));
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_frame(1'b0, address, data, unused);
    check(unused == '0, "miso not 0 in a write");
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame(1'b1, address, $urandom(), data);
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_read(address, value);
    check(value == expected, $sformatf("%s: read %02h gave %04h, expected %04h", what, address, value, expected));
  endtask

  task automatic pulse(input int which);
    @(posedge clk);
    #1000;
    case (which)
      0: symbol_overflow_event = 1'b1;
      1: fifo_overflow_event = 1'b1;
      2: eq_overrun_event = 1'b1;
      default: update_late_event = 1'b1;
    endcase
    @(posedge clk);
    #1000;
    symbol_overflow_event = 1'b0;
    fifo_overflow_event = 1'b0;
    eq_overrun_event = 1'b0;
    update_late_event = 1'b0;
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
  endtask

  function automatic logic [15:0] status_expected(input logic [4:0] sticky);
    return {6'b0, datapath_running, sticky[4], sticky[3], bist_busy, slip_pending, sticky[2], sticky[1], sticky[0], update_busy, code_ready};
  endfunction

  // miso is 0 whenever spi_cs_n is high, once the first chip reset has ended
  always @(spi_miso or spi_cs_n) begin
    #1;
    if (spi_cs_n && spi_miso && !miso_outside_data && released) begin
      miso_outside_data = 1'b1;
      $display("%0t miso high with spi_cs_n high, chip reset %b", $time, rst_n);
    end
  end

  initial begin
    logic [15:0] value;
    logic [15:0] value_high;
    logic [63:0] received;
    int count_before;

    miso_outside_data = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
    released = 1'b1;
    #100000;

    // reset values of the whole map
    for (int address = 0; address < 128; address++) begin
      if (EXPECT_KIND[address] != KIND_SPECIAL) begin
        expect_read(7'(address), EXPECT_READ[address], "reset");
      end
    end
    expect_read(STATUS, status_expected('0), "status at reset");
    expect_read(TAP_CMD, 16'h0000, "tap command at reset");
    expect_read(BIST_CTRL, 16'h0000, "bist control at reset");
    expect_read(CHIP_SLIP, 16'h0000, "chip slip reads 0");
    expect_read(PERF_BUSY_HI, 16'h0000, "perf high at reset");
    check(ctrl_datapath_reset && ctrl_adc_reset && !ctrl_update_enable, "ctrl outputs at reset");
    check(sym_shift == 4'd3 && pilot_target == 16'h03e8 && timing_cursor == 6'd16, "control outputs at reset");

    // write and read back every register
    count_before = scr_write_count;
    for (int address = 0; address < 128; address++) begin
      if (EXPECT_KIND[address] != KIND_SPECIAL) begin
        spi_write(7'(address), EXPECT_WRITE[address]);
        if (EXPECT_KIND[address] == KIND_STORE) begin
          expect_read(7'(address), EXPECT_WRITE[address] & EXPECT_MASK[address], "read back");
        end else begin
          expect_read(7'(address), EXPECT_READ[address], "read only or absent");
        end
      end
    end
    check(scr_write_count == count_before + 3, $sformatf("scr_write pulses %0d", scr_write_count - count_before));
    check(scr_seen == {EXPECT_WRITE[3][12:0], EXPECT_WRITE[5][0], EXPECT_WRITE[4]}, "scr values with the last pulse");
    check(scr_code == EXPECT_WRITE[3][12:0], "scr_code output");
    check(carrier_kp_shift == EXPECT_WRITE[9][4:0] && carrier_ki_shift == EXPECT_WRITE[9][12:8], "carrier gain outputs");
    check(timing_cursor == EXPECT_WRITE[10][5:0] && timing_shift == EXPECT_WRITE[10][12:8], "timing outputs");
    check({update_interval, update_avg_shift, update_mu_shift} == EXPECT_WRITE[11][11:0], "update outputs");
    check(pilot_target == EXPECT_WRITE[12] && sym_shift == EXPECT_WRITE[13][3:0], "target and shift outputs");
    check(tap_write_data == {EXPECT_WRITE[14], EXPECT_WRITE[15], EXPECT_WRITE[16], EXPECT_WRITE[17]}, "staging outputs");
    for (int entry = 0; entry < 16; entry++) begin
      check(code_enable[entry] == EXPECT_WRITE[32 + entry][15], $sformatf("code entry %0d enable", entry));
      check(code_log2_sf[3 * entry +: 3] == EXPECT_WRITE[32 + entry][10:8], $sformatf("code entry %0d sf", entry));
      check(code_index[8 * entry +: 8] == EXPECT_WRITE[32 + entry][7:0], $sformatf("code entry %0d index", entry));
    end
    spi_write(CTRL, 16'h0003);

    // write pulses
    count_before = slip_write_count;
    spi_write(CHIP_SLIP, 16'h80f3);
    check(slip_write_count == count_before + 1 && slip_seen == 8'hf3, "slip pulse");
    expect_read(CHIP_SLIP, 16'h0000, "chip slip is write only");
    count_before = nco_write_count;
    spi_write(NCO_FREQ_LO, 16'hbeef);
    check(nco_write_count == count_before, "nco pulse on the low half");
    spi_write(NCO_FREQ_HI, 16'h12a5);
    check(nco_write_count == count_before + 1 && nco_seen == 24'ha5beef, $sformatf("nco pulse value %h", nco_seen));
    expect_read(NCO_FREQ_LO, INPUT_NCO_FREQUENCY[15:0], "nco low reads the frequency in use");

    // writes against the core clock phase, spi_cs_n 25 ns after the last edge
    for (int phase = 0; phase < 32; phase++) begin
      @(posedge clk);
      #(phase * 8333 / 32);
      count_before = scr_write_count;
      spi_write(SCR_PHASE_LO, 16'(phase * 16'h0813));
      check(scr_write_count == count_before + 1, $sformatf("phase %0d: %0d write pulses", phase, scr_write_count - count_before));
      #(phase * 997);
      expect_read(SCR_PHASE_LO, 16'(phase * 16'h0813), $sformatf("phase %0d", phase));
    end

    // sticky status
    code_ready = 1'b1;
    slip_pending = 1'b1;
    datapath_running = 1'b1;
    expect_read(STATUS, status_expected('0), "status read-only bits");
    pulse(0);
    pulse(1);
    pulse(2);
    pulse(3);
    expect_read(STATUS, status_expected(5'b11011), "sticky set");
    expect_read(STATUS, status_expected(5'b11011), "sticky kept after a read");
    spi_write(STATUS, 16'h0008);
    expect_read(STATUS, status_expected(5'b11001), "fifo overflow cleared alone");
    clear_collision = 5'b00001;
    spi_write(STATUS, 16'hffff);
    clear_collision = '0;
    expect_read(STATUS, status_expected(5'b00001), "set wins over clear");
    spi_write(STATUS, 16'h0004);
    expect_read(STATUS, status_expected('0), "all clear");
    code_ready = 1'b0;
    slip_pending = 1'b0;

    // tap port write and read
    spi_write(TAP_COEF_I, 16'h1111);
    spi_write(TAP_COEF_Q, 16'h2222);
    spi_write(TAP_GRAD_I, 16'h3333);
    spi_write(TAP_GRAD_Q, 16'h4444);
    count_before = tap_request_count;
    spi_write(TAP_CMD, 16'h8091);
    check(tap_request_count == count_before + 1, "tap write issued once");
    check(tap_target == 9'h151 && tap_written == 64'h1111222233334444, $sformatf("tap write %h %h", tap_target, tap_written));
    spi_write(TAP_CMD, 16'h0045);
    check(tap_target == 9'h025, "tap read target");
    expect_read(TAP_COEF_I, 16'ha805, "tap read coefficient i");
    expect_read(TAP_GRAD_Q, 16'ha805, "tap read gradient q");
    expect_read(TAP_CMD, 16'h0000, "tap idle");
    expect_read(STATUS, status_expected('0), "no reject yet");

    // tap rejects
    count_before = tap_request_count;
    spi_write(CTRL, 16'h0007);
    spi_write(TAP_CMD, 16'h8001);
    spi_write(CTRL, 16'h0003);
    update_busy = 1'b1;
    spi_write(TAP_CMD, 16'h8001);
    update_busy = 1'b0;
    bist_busy = 1'b1;
    spi_write(TAP_CMD, 16'h8001);
    check(tap_request_count == count_before, "rejected writes issued nothing");
    expect_read(STATUS, status_expected(5'b00100), "tap reject set");
    bist_busy = 1'b0;
    spi_write(STATUS, 16'h0010);
    spi_write(CTRL, 16'h0007);
    spi_write(TAP_CMD, 16'h0002);
    check(tap_request_count == count_before + 1, "a read is taken while the update is enabled");
    spi_write(CTRL, 16'h0003);
    tap_done_delay = 2000;
    spi_write(TAP_CMD, 16'h0003);
    expect_read(TAP_CMD, 16'h0001, "tap busy while pending");
    spi_write(TAP_CMD, 16'h0004);
    expect_read(STATUS, status_expected(5'b00100), "command while pending rejected");
    wait (!dut.tap_pending);
    tap_done_delay = 3;
    check(tap_request_count == count_before + 2, "pending command issued once");
    spi_write(STATUS, 16'h0010);

    // bist start
    count_before = bist_start_count;
    spi_write(BIST_CTRL, 16'h0001);
    check(bist_start_count == count_before + 1, "bist start pulse");
    bist_busy = 1'b1;
    expect_read(BIST_CTRL, 16'h0001, "bist busy");
    spi_write(BIST_CTRL, 16'h0001);
    bist_busy = 1'b0;
    spi_write(BIST_CTRL, 16'h0000);
    check(bist_start_count == count_before + 1, "no start while busy or on 0");

    // lane 0 busy count halves from one capture
    for (int trial = 0; trial < 4; trial++) begin
      spi_read(PERF_BUSY_LO, value);
      #(trial * 3000);
      spi_read(PERF_BUSY_HI, value_high);
      check(value == value_high, $sformatf("perf halves %h %h", value_high, value));
    end
    datapath_running = 1'b0;
    #20000;
    expect_read(PERF_BUSY_HI, 16'h0000, "perf high cleared by the datapath reset");

    // frame ended early
    count_before = scr_write_count;
    spi_bits({32'b0, 1'b0, SCR_CODE, 8'h00, 16'h0777}, 20, received);
    check(scr_write_count == count_before, "short frame wrote");

    // chip reset cutting a frame, whose last 32 bits would form a valid write
    fork
      spi_bits({1'b0, SCR_CODE, 8'h00, 16'h0abc, 1'b0, SCR_CODE, 8'h00, 16'h0bad}, 64, received);
      begin
        #(1600000 - RESET_LENGTH);
        chip_reset();
      end
    join
    check(received == '0, "miso in a cut frame");
    #100000;
    expect_read(SCR_CODE, 16'h0000, "cut frame ignored after the reset");
    check(ctrl_datapath_reset, "registers cleared by the chip reset");

    // frame starting in the first moment after the reset
    rst_n = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
    #1000;
    spi_write(SCR_CODE, 16'h0123);
    expect_read(SCR_CODE, 16'h0123, "first frame after the reset");

    // reset ending after the frame
    fork
      spi_write(SCR_CODE, 16'h0456);
      begin
        #(20 * 2 * SPI_HALF);
        rst_n = 1'b0;
      end
    join
    #RESET_LENGTH;
    rst_n = 1'b1;
    #1000;
    expect_read(SCR_CODE, 16'h0000, "frame cut by a reset released after it");
    spi_write(SCR_CODE, 16'h0789);
    expect_read(SCR_CODE, 16'h0789, "frame after a cut frame");

    // chip reset in each core cycle of a write crossing into the core
    for (int cycle = 0; cycle < 6; cycle++) begin
      fork
        spi_write(SCR_CODE, 16'h0100 + 16'(cycle));
        begin
          #(1575000 + cycle * 8333);
          chip_reset();
        end
      join
      #100000;
      expect_read(SCR_CODE, 16'h0000, $sformatf("write %0d cycles before the reset", cycle));
      spi_write(SCR_CODE, 16'h0200 + 16'(cycle));
      expect_read(SCR_CODE, 16'h0200 + 16'(cycle), $sformatf("write after a reset at cycle %0d", cycle));
    end

    // read with the core clock stopped returns 0
    clock_running = 1'b0;
    expect_read(SCR_CODE, 16'h0000, "core clock stopped");
    clock_running = 1'b1;
    #100000;
    expect_read(SCR_CODE, 16'h0205, "core clock running again");

    // core clock off its nominal period
    core_half = 4300;
    spi_write(SCR_CODE, 16'h0aaa);
    expect_read(SCR_CODE, 16'h0aaa, "slow core clock");
    core_half = 4167;

    check(!miso_outside_data, "miso high while spi_cs_n was high");

    if (errors == 0) begin
      $display("PASS rf: %0d scr writes, %0d tap requests", scr_write_count, tap_request_count);
      $finish;
    end else begin
      $fatal(1, "FAIL rf: %0d errors", errors);
    end
  end

endmodule

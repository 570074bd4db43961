`timescale 1ns/1ps

module bist_tb;

  localparam int MACROS = 9;
  localparam realtime CLK_HALF = 4.1665;
  localparam realtime ADC_HALF = 65.104;
  localparam realtime SPI_HALF = 25.0;
  localparam realtime SPI_GAP = 100.0;
  localparam realtime RESET_LENGTH = 1000.3;
  localparam realtime POLL_INTERVAL = 10000.0;
  localparam realtime BIST_LIMIT = 400000.0;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_BIST_CTRL = 7'h13;
  localparam logic [6:0] REG_BIST_DONE = 7'h14;
  localparam logic [6:0] REG_BIST_FAIL = 7'h15;
  localparam logic [15:0] CHIP_ID = 16'h4844;
  localparam logic [15:0] STATUS_BIST_BUSY = 16'h0040;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic       adc_clk = 1'b0;
  logic [7:0] adc_a_i = 8'h00;
  logic [7:0] adc_a_q = 8'h00;
  logic [7:0] adc_b_i = 8'h00;
  logic [7:0] adc_b_q = 8'h00;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        sym_clk;
  wire        sym_valid;
  wire        sym_start;
  wire  [7:0] sym_data;

  demod_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .adc_clk   (adc_clk),
    .adc_a_i   (adc_a_i),
    .adc_a_q   (adc_a_q),
    .adc_b_i   (adc_b_i),
    .adc_b_q   (adc_b_q),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .sym_clk   (sym_clk),
    .sym_valid (sym_valid),
    .sym_start (sym_start),
    .sym_data  (sym_data)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(ADC_HALF) adc_clk = ~adc_clk;

  // macro pins, in BIST_DONE bit order, taken from the netlist by the driver
  wire [MACROS-1:0] macro_clock;
  wire [MACROS-1:0] macro_enable;
  wire [MACROS-1:0] macro_bist_mode;
  wire [MACROS-1:0] macro_bist_enable;
  wire [MACROS-1:0] macro_bist_write;
  wire [MACROS-1:0] macro_bist_read;
  string            macro_names [MACROS];
  int               macro_words [MACROS];

  `include "bist_macros.svh"

  // accesses, start order and the A_BIST_EN rule at every macro
  int          reads [MACROS];
  int          writes [MACROS];
  int          order [MACROS];
  int          changes [MACROS];
  int          violations [MACROS];
  realtime     first_access [MACROS];
  realtime     last_access [MACROS];
  int          started = 0;

  for (genvar k = 0; k < MACROS; k++) begin : g_monitor
    logic mode_last = 1'b0;
    logic quiet_last = 1'b1;
    logic quiet;

    assign quiet = macro_enable[k] === 1'b0 && macro_bist_enable[k] === 1'b0;

    initial order[k] = -1;

    always @(posedge macro_clock[k]) begin
      if (rst_n) begin
        if (macro_bist_mode[k] !== mode_last) begin
          changes[k]++;
          if (!(quiet && quiet_last)) begin
            violations[k]++;
            if (violations[k] == 1)
              $display("%0.3f ns: A_BIST_EN of %s changes with an enable high", $realtime, macro_names[k]);
          end
        end
        if (macro_bist_mode[k] === 1'b1 && macro_bist_enable[k] === 1'b1) begin
          if (order[k] < 0) begin
            order[k] = started;
            first_access[k] = $realtime;
            started++;
          end
          last_access[k] = $realtime;
          if (macro_bist_write[k] === 1'b1)
            writes[k]++;
          if (macro_bist_read[k] === 1'b1)
            reads[k]++;
        end
      end
      mode_last = macro_bist_mode[k];
      quiet_last = quiet;
    end
  end

  // mode 0 frame, data sampled just before the rising edge that takes it
  task automatic spi_frame(input logic [31:0] word, output logic [15:0] value);
    value = 16'h0000;
    spi_cs_n = 1'b0;
    for (int n = 0; n < 32; n++) begin
      spi_mosi = word[31 - n];
      #(SPI_HALF - 1.0);
      if (n >= 16)
        value[31 - n] = spi_miso;
      #(1.0);
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;

    spi_frame({1'b0, address, 8'h00, data}, unused);
    $display("%0.3f ns: write 0x%02h = 0x%04h", $realtime, address, data);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame({1'b1, address, 8'h00, 16'h0000}, data);
  endtask

  task automatic finish_run(input string verdict);
    $display("BIST RESULT %s", verdict);
    $finish;
  endtask

  initial begin
    logic [15:0] value;
    logic [15:0] done;
    logic [15:0] failed;
    logic [15:0] status;
    realtime     start;
    realtime     busy_end;
    realtime     limit;
    int          stuck;
    int          failing;
    bit          pass;

    stuck = -1;
    void'($value$plusargs("stuck=%d", stuck));
    limit = BIST_LIMIT;
    void'($value$plusargs("limit_ns=%f", limit));
    if (stuck >= MACROS) begin
      $display("BIST ERROR no macro %0d to give a stuck bit", stuck);
      finish_run("FAIL");
    end
    if (stuck >= 0) begin
      stick(stuck);
      $display("stuck: A_DOUT[0] of %s held at 0", macro_names[stuck]);
    end

    // bist mode, chip reset with clk and adc_clk running
    $display("mode: bist, test_mode 0, scan_en 0, clk %0.3f ns, adc_clk %0.3f ns, spi_sclk %0.0f ns, rst_n low %0.0f ns",
             2.0 * CLK_HALF, 2.0 * ADC_HALF, 2.0 * SPI_HALF, RESET_LENGTH);
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(2000.0);

    spi_read(REG_ID, value);
    $display("%0.3f ns: ID 0x%04h", $realtime, value);
    if (value !== CHIP_ID) begin
      $display("BIST ERROR ID reads 0x%04h, not 0x%04h, so SPI does not answer", value, CHIP_ID);
      finish_run("FAIL");
    end

    spi_write(REG_BIST_CTRL, 16'h0001);
    start = $realtime;
    spi_read(REG_BIST_CTRL, value);
    if (value !== 16'h0001) begin
      $display("BIST ERROR BIST_CTRL reads 0x%04h right after the start, not busy", value);
      finish_run("FAIL");
    end

    // poll busy
    do begin
      #(POLL_INTERVAL);
      spi_read(REG_BIST_CTRL, value);
      if ($realtime - start > limit) begin
        $display("BIST TIMEOUT BIST_CTRL reads 0x%04h %0.0f ns after the start", value, $realtime - start);
        finish_run("FAIL");
      end
    end while (value === 16'h0001);
    busy_end = $realtime;
    if (value !== 16'h0000) begin
      $display("BIST ERROR BIST_CTRL reads 0x%04h", value);
      finish_run("FAIL");
    end

    spi_read(REG_BIST_DONE, done);
    spi_read(REG_BIST_FAIL, failed);
    spi_read(REG_STATUS, status);
    $display("BIST REGISTERS done 0x%04h fail 0x%04h status 0x%04h", done, failed, status);
    $display("BIST TIME busy ended between %0.0f and %0.0f ns after the start, %0.0f ns simulated",
             busy_end - start - POLL_INTERVAL, busy_end - start, $realtime);
    if (order[0] >= 0 && order[MACROS - 1] >= 0)
      $display("BIST TIME %0.0f cycles from the first access of %s to the last of %s",
               (last_access[MACROS - 1] - first_access[0]) / (2.0 * CLK_HALF) + 1.0, macro_names[0],
               macro_names[MACROS - 1]);
    if ((^done) === 1'bx || (^failed) === 1'bx || (^status) === 1'bx) begin
      $display("BIST ERROR a result register has unknown bits");
      finish_run("FAIL");
    end
    pass = done[15:MACROS] == '0 && failed[15:MACROS] == '0 && (status & STATUS_BIST_BUSY) == '0;
    if (!pass)
      $display("BIST ERROR bits beyond the nine macros, or STATUS.BIST_BUSY, are set");

    // one line a macro
    failing = 0;
    for (int k = 0; k < MACROS; k++) begin
      bit good;

      good = done[k] && !failed[k] && reads[k] == 5 * macro_words[k] && writes[k] == 5 * macro_words[k] &&
             order[k] == k && changes[k] == 2 && violations[k] == 0;
      $display("BIST MACRO %0d %s %s done %0d fail %0d reads %0d writes %0d words %0d order %0d changes %0d violations %0d",
               k, macro_names[k], good ? "PASS" : "FAIL", done[k], failed[k], reads[k], writes[k],
               macro_words[k], order[k], changes[k], violations[k]);
      if (!good)
        failing++;
    end
    finish_run(pass && failing == 0 ? "PASS" : "FAIL");
  end

endmodule

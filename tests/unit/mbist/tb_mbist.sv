`timescale 1ps/1ps

module tb_mbist;

  `include "mbist_expected.svh"

`ifdef STUCK_AT
  localparam logic [8:0] EXPECT_FAIL = 9'h084;
`else
  localparam logic [8:0] EXPECT_FAIL = 9'h000;
`endif

  logic clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic bist_start = 1'b0;
  logic       bist_busy;
  logic [8:0] bist_done;
  logic [8:0] bist_fail;
  logic [8:0] bist_select;
  logic       bist_enable;
  logic       bist_write;
  logic [8:0] bist_address;
  logic       bist_background;
  logic       bist_check;
  logic       bist_expect;
  logic [8:0] bist_error;

  logic [63:0] tap_data [4];
  logic [31:0] input_data [2];
  logic [47:0] despread_data [2];
  logic [15:0] symbol_data;

  logic [14:0] operations [OPERATION_COUNT];
  int errors = 0;
  int operation_index = 0;
  int busy_cycles = 0;
  logic [8:0] select_previous = '0;
  logic       enable_previous = 1'b0;
  logic [1:0] read_history = '0;
  logic [1:0] data_history = '0;
  logic [8:0] done_seen;
  logic [8:0] fail_seen;

  always #4167 clk = ~clk;

  mbist_top dut (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_error      (bist_error)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : gen_tap_bank
    sram_64x64 u_tap_bank (
      .clk             (clk),
      .test_mode       (1'b0),
      .scan_en         (1'b0),
      .enable          (1'b0),
      .write           (1'b0),
      .address         (6'd0),
      .write_data      (64'd0),
      .read_data       (tap_data[bank]),
      .bist_select     (bist_select[bank]),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_background (bist_background),
      .bist_check      (bist_check),
      .bist_expect     (bist_expect),
      .bist_error      (bist_error[bank])
    );
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_input_buffer
    sram_512x32 u_input_buffer (
      .clk             (clk),
      .test_mode       (1'b0),
      .scan_en         (1'b0),
      .enable          (1'b0),
      .write           (1'b0),
      .address         (9'd0),
      .write_data      (32'd0),
      .read_data       (input_data[buffer]),
      .bist_select     (bist_select[4 + buffer]),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_background (bist_background),
      .bist_check      (bist_check),
      .bist_expect     (bist_expect),
      .bist_error      (bist_error[4 + buffer])
    );
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_despread_buffer
    sram_256x48 u_despread_buffer (
      .clk             (clk),
      .test_mode       (1'b0),
      .scan_en         (1'b0),
      .enable          (1'b0),
      .write           (1'b0),
      .address         (8'd0),
      .write_data      (48'd0),
      .read_data       (despread_data[buffer]),
      .bist_select     (bist_select[6 + buffer]),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_background (bist_background),
      .bist_check      (bist_check),
      .bist_expect     (bist_expect),
      .bist_error      (bist_error[6 + buffer])
    );
  end

  sram_512x16 u_symbol_buffer (
    .clk             (clk),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .enable          (1'b0),
    .write           (1'b0),
    .address         (9'd0),
    .write_data      (16'd0),
    .read_data       (symbol_data),
    .bist_select     (bist_select[8]),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_error      (bist_error[8])
  );

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("%0t ERROR %s", $time, message);
      end
    end
  endtask

  function automatic logic [3:0] selected(input logic [8:0] select);
    for (int macro = 0; macro < 9; macro++) begin
      if (select[macro]) begin
        return 4'(macro);
      end
    end
    return 4'hf;
  endfunction

  // the bus in the cycle that just ended
  always @(posedge clk) begin
    if (core_rst_n) begin
      if (bist_busy) begin
        busy_cycles++;
      end

      if (bist_select != select_previous) begin
        check(!enable_previous && !bist_enable, $sformatf("select %h to %h with an enable high", select_previous, bist_select));
      end

      if (bist_enable) begin
        check($onehot(bist_select), $sformatf("select %h", bist_select));
        check(operation_index < OPERATION_COUNT, "operation after the last one");
        check({selected(bist_select), bist_write, bist_background, bist_address} == operations[operation_index],
              $sformatf("operation %0d: macro %0d write %b data %b address %0d, expected %h", operation_index,
                        selected(bist_select), bist_write, bist_background, bist_address, operations[operation_index]));
        operation_index++;
      end

      check(bist_check == read_history[1], $sformatf("check %b two cycles after a read %b", bist_check, read_history[1]));
      if (bist_check) begin
        check(bist_expect == data_history[1], "expected background");
      end
      read_history <= {read_history[0], bist_enable && !bist_write};
      data_history <= {data_history[0], bist_background};
      select_previous <= bist_select;
      enable_previous <= bist_enable;
    end
  end

  // the reset falls just after time zero, so that registers behind the clock gate leave their random start
  initial begin
    #1;
    core_rst_n = 1'b0;
  end

  initial begin
    $readmemh("mbist_operations.hex", operations);

`ifdef STUCK_AT
    // a cell stuck at 1 in despreading buffer 1 and one stuck at 0 in tap bank 2
    gen_despread_buffer[1].u_despread_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_address = 8'd200;
    gen_despread_buffer[1].u_despread_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_bit = 33;
    gen_despread_buffer[1].u_despread_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_value = 1'b1;
    gen_despread_buffer[1].u_despread_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_enable = 1'b1;
    gen_tap_bank[2].u_tap_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_address = 6'd5;
    gen_tap_bank[2].u_tap_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_bit = 0;
    gen_tap_bank[2].u_tap_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_value = 1'b0;
    gen_tap_bank[2].u_tap_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_enable = 1'b1;
`endif

    repeat (4) @(posedge clk);
    #1000;
    core_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1000;
    bist_start = 1'b1;
    @(posedge clk);
    #1000;
    bist_start = 1'b0;
    @(posedge clk);
    #1000;
    check(bist_busy, "busy after the start");
    wait (!bist_busy);
    repeat (4) @(posedge clk);

    check(operation_index == OPERATION_COUNT, $sformatf("%0d operations, expected %0d", operation_index, OPERATION_COUNT));
    check(bist_done == 9'h1ff, $sformatf("done %h", bist_done));
    check(bist_fail == EXPECT_FAIL, $sformatf("fail %h, expected %h", bist_fail, EXPECT_FAIL));
    check(busy_cycles < OPERATION_COUNT + 100, $sformatf("%0d busy cycles", busy_cycles));
    done_seen = bist_done;
    fail_seen = bist_fail;

    // a start clears the flags
    bist_start = 1'b1;
    @(posedge clk);
    #1000;
    bist_start = 1'b0;
    @(posedge clk);
    #1000;
    check(bist_done == 9'h000 && bist_fail == 9'h000, "flags cleared by a new start");

    if (errors == 0) begin
      $display("PASS mbist: %0d operations in %0d busy cycles, done %h, fail %h", operation_index, busy_cycles, done_seen, fail_seen);
      $finish;
    end else begin
      $fatal(1, "FAIL mbist: %0d errors", errors);
    end
  end

endmodule

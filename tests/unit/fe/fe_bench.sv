`timescale 1ns/1ps

module fe_bench;

  logic        clk = 1'b0;
  realtime     clk_half = 4.167ns;
  logic        adc_clk = 1'b0;
  logic        adc_run = 1'b1;
  logic        rst_n = 1'b0;
  logic        datapath_hold = 1'b1;
  logic        adc_reset_request = 1'b1;
  logic [7:0]  adc_a_i = '0;
  logic [7:0]  adc_a_q = '0;
  logic [7:0]  adc_b_i = '0;
  logic [7:0]  adc_b_q = '0;

  logic        nco_write_request = 1'b0;
  logic [23:0] nco_write_request_value = '0;
  logic        nco_at_correction = 1'b0;
  logic [23:0] nco_at_correction_value = '0;
  logic        nco_write;
  logic [23:0] nco_write_value;
  logic        slip_write = 1'b0;
  logic [7:0]  slip_value = '0;
  logic        carrier_enable = 1'b1;
  logic        carrier_valid = 1'b0;
  logic [7:0]  carrier_block = '0;
  logic [21:0] carrier_phase_step = '0;
  logic [15:0] carrier_frequency_step = '0;
  logic        timing_enable = 1'b1;
  logic        timing_valid = 1'b0;
  logic [7:0]  timing_block = '0;
  logic [14:0] timing_delta = '0;

  logic        clk_g0;
  logic        clk_adc;
  logic        core_rst_n;
  logic        datapath_rst_n;
  logic        adc_rst_n;
  logic        adc_capture_rst_n;
  logic [23:0] nco_frequency;
  logic        slip_pending;
  logic        fifo_overflow;
  logic        sample_valid;
  logic        sample_odd;
  logic [9:0]  sample_a_i;
  logic [9:0]  sample_a_q;
  logic [9:0]  sample_b_i;
  logic [9:0]  sample_b_q;
  logic [15:0] sample_label;
  logic        sample_skip;

  int          log_file;
  int          adc_edge = 0;
  int          outputs = 0;
  int          since_sample = 100;
  int          fetched = 0;
  int          served_block = -1;
  int          delta_index = 0;
  logic        corrections_on = 1'b0;
  logic        frequency_step_positive = 1'b0;
  logic [31:0] seed = 32'h1234_5678;

  // clocks: 120 MHz core, 7.68 MHz adc, which stops low when its run flag drops
  always begin
    #(clk_half);
    clk = ~clk;
  end

  always begin
    #65.104;
    if (adc_run || adc_clk) begin
      adc_clk = ~adc_clk;
    end
  end

  crt_top u_crt (
    .clk                 (clk),
    .adc_clk             (adc_clk),
    .spi_sclk            (1'b0),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .datapath_hold       (datapath_hold),
    .adc_reset_request   (adc_reset_request),
    .sym_data_functional (8'd0),
    .clk_g0              (clk_g0),
    .clk_g1              (),
    .clk_g2              (),
    .clk_g3              (),
    .clk_adc             (clk_adc),
    .clk_spi             (),
    .core_rst_n          (core_rst_n),
    .datapath_rst_n      (datapath_rst_n),
    .adc_rst_n           (adc_rst_n),
    .adc_capture_rst_n   (adc_capture_rst_n),
    .spi_rst_n           (),
    .sym_data            ()
  );

  // a write can be aimed at the cycle in which a carrier correction is applied
  assign nco_write = nco_write_request | (nco_at_correction & u_fe.u_control.correct);
  assign nco_write_value = nco_at_correction ? nco_at_correction_value : nco_write_request_value;

  fe_top u_fe (
    .clk_adc                (clk_adc),
    .adc_rst_n              (adc_rst_n),
    .adc_capture_rst_n      (adc_capture_rst_n),
    .adc_a_i                (adc_a_i),
    .adc_a_q                (adc_a_q),
    .adc_b_i                (adc_b_i),
    .adc_b_q                (adc_b_q),
    .clk                    (clk_g0),
    .core_rst_n             (core_rst_n),
    .datapath_rst_n         (datapath_rst_n),
    .scan_en                (1'b0),
    .nco_write              (nco_write),
    .nco_write_value        (nco_write_value),
    .nco_frequency          (nco_frequency),
    .slip_write             (slip_write),
    .slip_value             (slip_value),
    .slip_pending           (slip_pending),
    .carrier_enable         (carrier_enable),
    .carrier_valid          (carrier_valid),
    .carrier_block          (carrier_block),
    .carrier_phase_step     (carrier_phase_step),
    .carrier_frequency_step (carrier_frequency_step),
    .timing_enable          (timing_enable),
    .timing_valid           (timing_valid),
    .timing_block           (timing_block),
    .timing_delta           (timing_delta),
    .fifo_overflow          (fifo_overflow),
    .sample_valid           (sample_valid),
    .sample_odd             (sample_odd),
    .sample_a_i             (sample_a_i),
    .sample_a_q             (sample_a_q),
    .sample_b_i             (sample_b_i),
    .sample_b_q             (sample_b_q),
    .sample_label           (sample_label),
    .sample_skip            (sample_skip)
  );

  function automatic logic [31:0] next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  // adc samples, valid well before the falling edge that takes them
  always @(posedge adc_clk) begin
    logic [31:0] value;
    #20;
    value = next_random();
    adc_a_i = 8'(37 * adc_edge + 11);
    adc_a_q = value[7:0];
    adc_b_i = value[15:8];
    adc_b_q = value[23:16];
    $fdisplay(log_file, "edge %0d %0d %0d %0d %0d %0d", adc_edge, adc_capture_rst_n,
              $signed(adc_a_i), $signed(adc_a_q), $signed(adc_b_i), $signed(adc_b_q));
  end

  always @(negedge adc_clk) begin
    adc_edge <= adc_edge + 1;
  end

  // observation on the falling core clock edge, between the registers' updates
  always @(negedge clk) begin
    if (u_fe.u_fifo_read.fetch) begin
      fetched <= fetched + 1;
      $fdisplay(log_file, "fetch %0d %0d %0d %0d", $signed(u_fe.read_data[31:24]),
                $signed(u_fe.read_data[23:16]), $signed(u_fe.read_data[15:8]), $signed(u_fe.read_data[7:0]));
    end
    since_sample <= sample_valid ? 1 : since_sample + 1;
    if (sample_valid && since_sample < 14) begin
      $fdisplay(log_file, "error samples %0d cycles apart", since_sample);
    end
    if (sample_valid) begin
      outputs <= outputs + 1;
      $fdisplay(log_file, "output %0d %0d %0d %0d %0d %0d %0d %0d", sample_odd, sample_label, sample_skip,
                $signed(sample_a_i), $signed(sample_a_q), $signed(sample_b_i), $signed(sample_b_q),
                slip_pending);
    end
    if (fifo_overflow) begin
      $fdisplay(log_file, "overflow");
    end
  end

  always @(posedge clk) begin
    if (nco_at_correction && u_fe.u_control.correct) begin
      $fdisplay(log_file, "nco_at_correction %0d %0d", nco_at_correction_value, outputs + 1);
      nco_at_correction <= 1'b0;
    end
  end

  // the pilot loops' corrections: block b is sent once the labels are well into block b + 1
  always @(negedge clk) begin
    logic [31:0] value;
    logic [14:0] deltas [8];
    int          block;
    carrier_valid <= 1'b0;
    timing_valid <= 1'b0;
    deltas = '{15'sd16383, -15'sd16384, 15'sd16000, 15'sd16383, 15'sd9000, -15'sd16384, -15'sd12000, 15'sd16383};
    block = int'(sample_label[15:8]);
    if (corrections_on && sample_valid && sample_odd && sample_label[7:0] >= 8'd64 && block != served_block
        && sample_label >= 16'd256) begin
      served_block <= block;
      value = next_random();
      carrier_valid <= 1'b1;
      carrier_block <= 8'(block - 1);
      carrier_phase_step <= value[21:0];
      carrier_frequency_step <= frequency_step_positive ? {1'b0, value[30:16]} : value[31:16];
      timing_valid <= 1'b1;
      timing_block <= 8'(block - 1);
      timing_delta <= deltas[delta_index % 8];
      delta_index <= delta_index + 1;
      $fdisplay(log_file, "carrier %0d %0d %0d %0d", 8'(block - 1), $signed(value[21:0]),
                frequency_step_positive ? $signed({1'b0, value[30:16]}) : $signed(value[31:16]), outputs + 1);
      $fdisplay(log_file, "timing %0d %0d %0d", 8'(block - 1), $signed(deltas[delta_index % 8]), outputs + 1);
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_odd_output();
    do begin
      @(negedge clk);
    end while (!(sample_valid && sample_odd));
  endtask

  task automatic wait_label(input int label);
    do begin
      @(negedge clk);
    end while (!(sample_valid && sample_odd && int'(sample_label) >= label));
  endtask

  task automatic write_nco(input logic [23:0] value);
    nco_write_request <= 1'b1;
    nco_write_request_value <= value;
    $fdisplay(log_file, "nco %0d %0d", value, fetched);
    @(negedge clk);
    nco_write_request <= 1'b0;
  endtask

  // a slip or an enable change written with an odd sample acts from the next chip on
  task automatic slip_after_odd(input int value);
    wait_odd_output();
    slip_write <= 1'b1;
    slip_value <= 8'(value);
    $fdisplay(log_file, "slip %0d %0d", value, outputs + 1);
    @(negedge clk);
    slip_write <= 1'b0;
  endtask

  task automatic carrier_enable_after_odd(input logic value);
    wait_odd_output();
    carrier_enable <= value;
    $fdisplay(log_file, "carrier_enable %0d %0d", value, outputs + 1);
  endtask

  task automatic timing_enable_after_odd(input logic value);
    wait_odd_output();
    timing_enable <= value;
    $fdisplay(log_file, "timing_enable %0d %0d", value, outputs + 1);
  endtask

  task automatic log_frequency();
    wait_odd_output();
    $fdisplay(log_file, "frequency %0d %0d", nco_frequency, outputs + 1);
  endtask

  task automatic release_datapath();
    datapath_hold <= 1'b0;
    do begin
      @(negedge clk);
    end while (!datapath_rst_n);
    outputs = 0;
    fetched = 0;
    served_block = -1;
    $fdisplay(log_file, "epoch");
  endtask

  // resets at their minimum lengths: 420 ns for the chip, three periods for the adc, one spi frame
  // of 32 bits at 20 MHz for the datapath
  task automatic chip_reset();
    rst_n <= 1'b0;
    datapath_hold <= 1'b1;
    adc_reset_request <= 1'b1;
    carrier_enable <= 1'b1;
    timing_enable <= 1'b1;
    #420;
    rst_n <= 1'b1;
    $fdisplay(log_file, "chip_reset");
    do begin
      @(negedge clk);
    end while (!core_rst_n);
    if (nco_frequency != 24'd0 || slip_pending || fifo_overflow || sample_valid) begin
      $fdisplay(log_file, "error chip reset left frequency %0d slip %0d", nco_frequency, slip_pending);
    end
    write_nco(24'h00_A5A5);
  endtask

  initial begin
    log_file = $fopen("fe_bench.log", "w");

    // start with adc_clk held still while the adc reset clears, so the first pair is known
    #600;
    rst_n = 1'b1;
    $fdisplay(log_file, "chip_reset");
    core_cycles(20);
    write_nco(24'h01_2345);
    core_cycles(10);
    datapath_hold <= 1'b0;
    do begin
      @(negedge clk);
    end while (!datapath_rst_n);
    $fdisplay(log_file, "epoch");
    write_nco(24'h01_35F1);
    wait (adc_clk == 1'b0);
    adc_run = 1'b0;
    #300;
    adc_reset_request <= 1'b0;
    #300;
    $fdisplay(log_file, "adc_restart %0d", adc_edge);
    adc_run = 1'b1;
    corrections_on <= 1'b1;

    // long negative slips, whose skips come 32 chips apart
    wait_label(40);
    slip_after_odd(-100);
    wait_label(300);
    slip_after_odd(3);
    wait_label(700);
    carrier_enable_after_odd(1'b0);
    wait_label(900);
    carrier_enable_after_odd(1'b1);
    slip_after_odd(-120);
    wait_label(1100);
    timing_enable_after_odd(1'b0);
    slip_after_odd(-7);
    slip_after_odd(2);
    wait_label(1300);
    timing_enable_after_odd(1'b1);
    log_frequency();

    // adc reset alone in mid-traffic
    @(posedge adc_clk);
    adc_reset_request <= 1'b1;
    repeat (3) @(posedge adc_clk);
    adc_reset_request <= 1'b0;
    $fdisplay(log_file, "adc_reset_released");

    // a core clock of 40 MHz cannot keep up, so the fifo fills and drops pairs
    wait_label(1400);
    clk_half = 12.5ns;
    repeat (40) @(posedge adc_clk);
    clk_half = 4.167ns;

    // frequency write while the datapath waits for a pair
    wait_label(1450);
    do begin
      @(negedge clk);
    end while (!(u_fe.u_control.state == 2'd0 && !u_fe.u_fifo_read.pair_valid && !u_fe.u_fifo_read.fetch));
    write_nco(24'hFF_8001);

    // frequency write in the cycle of a carrier step, which it overrides
    nco_at_correction_value <= 24'h00_4321;
    nco_at_correction <= 1'b1;
    slip_after_odd(-128);
    wait_label(2000);
    log_frequency();

    // datapath reset in mid-traffic, a write during it and one in its first cycle after
    datapath_hold <= 1'b1;
    core_cycles(100);
    write_nco(24'h7F_F000);
    core_cycles(91);
    frequency_step_positive <= 1'b1;
    datapath_hold <= 1'b0;
    do begin
      @(negedge clk);
    end while (!datapath_rst_n);
    outputs = 0;
    fetched = 0;
    served_block = -1;
    $fdisplay(log_file, "epoch");
    slip_write <= 1'b1;
    slip_value <= 8'(-100);
    $fdisplay(log_file, "slip %0d %0d", -100, 0);
    @(negedge clk);
    slip_write <= 1'b0;
    wait_label(700);
    slip_after_odd(-128);
    wait_label(1100);
    log_frequency();

    // chip reset in mid-traffic, then the adc released with its clock running
    chip_reset();
    frequency_step_positive <= 1'b0;
    release_datapath();
    core_cycles(30);
    adc_reset_request <= 1'b0;
    wait_label(100);
    slip_after_odd(-128);
    wait_label(600);
    log_frequency();

    $fdisplay(log_file, "end");
    $fclose(log_file);
    $finish;
  end

  initial begin
    #20ms;
    $display("timeout");
    $fclose(log_file);
    $finish;
  end

endmodule

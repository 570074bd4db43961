module demod_core #(
  parameter int TAPS = 32
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  input  logic       adc_clk,
  input  logic [7:0] adc_a_i,
  input  logic [7:0] adc_a_q,
  input  logic [7:0] adc_b_i,
  input  logic [7:0] adc_b_q,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       sym_clk,
  output logic       sym_valid,
  output logic       sym_start,
  output logic [7:0] sym_data
);

  // clocks and resets
  logic clk_g0;
  logic clk_g1;
  logic clk_g2;
  logic clk_g3;
  logic clk_adc;
  logic clk_spi;
  logic core_rst_n;
  logic datapath_rst_n;
  logic adc_rst_n;
  logic adc_capture_rst_n;
  logic spi_rst_n;

  // register file outputs
  logic        ctrl_datapath_reset;
  logic        ctrl_adc_reset;
  logic        ctrl_update_enable;
  logic        ctrl_carrier_enable;
  logic        ctrl_timing_enable;
  logic [12:0] scr_code;
  logic [16:0] scr_phase;
  logic        scr_write;
  logic        slip_write;
  logic [7:0]  slip_value;
  logic        nco_write;
  logic [23:0] nco_write_value;
  logic [4:0]  carrier_kp_shift;
  logic [4:0]  carrier_ki_shift;
  logic [5:0]  timing_cursor;
  logic [4:0]  timing_shift;
  logic [3:0]  update_mu_shift;
  logic [3:0]  update_avg_shift;
  logic [3:0]  update_interval;
  logic [15:0] pilot_target;
  logic [3:0]  sym_shift;
  logic [15:0] code_enable;
  logic [47:0] code_log2_sf;
  logic [127:0] code_index;
  logic        bist_start;

  // tap access port
  logic        tap_request;
  logic        tap_write;
  logic [1:0]  tap_bank;
  logic [4:0]  tap_index;
  logic [63:0] tap_write_data;
  logic        tap_done;
  logic [63:0] tap_read_data;

  // status
  logic        code_ready;
  logic        update_busy;
  logic        update_late;
  logic        fifo_overflow;
  logic        slip_pending;
  logic        eq_overrun;
  logic        symbol_overflow;
  logic        bist_busy;
  logic [8:0]  bist_done;
  logic [8:0]  bist_fail;
  logic [23:0] nco_frequency;
  logic [15:0] perf_chips;
  logic [31:0] perf_busy;
  logic [15:0] block_count;
  logic [23:0] pilot_i;
  logic [23:0] pilot_q;

  // front end to equalizer and pilot loops
  logic        sample_valid;
  logic        sample_odd;
  logic [9:0]  sample_a_i;
  logic [9:0]  sample_a_q;
  logic [9:0]  sample_b_i;
  logic [9:0]  sample_b_q;
  logic [15:0] sample_label;
  logic        sample_skip;

  // loop corrections
  logic        carrier_valid;
  logic [7:0]  carrier_block;
  logic [21:0] carrier_phase_step;
  logic [15:0] carrier_frequency_step;
  logic        timing_valid;
  logic [7:0]  timing_block;
  logic [14:0] timing_delta;

  // equalizer to despreader
  logic        chip_valid;
  logic [15:0] chip_label;
  logic        chip_skip;
  logic [15:0] chip_i;
  logic [15:0] chip_q;
  logic [15:0] lane_label;

  // tap update bank channels
  logic [3:0]       update_request;
  logic [3:0]       update_write;
  logic [3:0]       update_shadow;
  logic [3:0][4:0]  update_index;
  logic [3:0][63:0] update_write_data;
  logic [3:0]       update_grant;
  logic [3:0]       update_read_valid;
  logic [3:0][63:0] update_read_data;
  logic             swap_request;
  logic [15:0]      swap_label;
  logic             swap_done;

  // despreader to pilot loops and formatter
  logic        block_state_valid;
  logic [7:0]  block_state_block;
  logic [35:0] block_state;
  logic [15:0] block_frame_index;
  logic [17:0] frame_start_x;
  logic        pilot_valid;
  logic [7:0]  pilot_block;
  logic        symbol_valid;
  logic [23:0] symbol_i;
  logic [23:0] symbol_q;
  logic [3:0]  symbol_log2_sf;
  logic        symbol_block_end;

  // memory bist
  logic       bist_enable;
  logic       bist_write;
  logic [8:0] bist_address;
  logic       bist_background;
  logic       bist_check;
  logic       bist_expect;
  logic [8:0] bist_select;
  logic [8:0] bist_error;

  logic [7:0] sym_data_functional;
  logic       datapath_hold;

  // a new code state is only waited for on the way out of reset, so a code write while running stops nothing
  assign datapath_hold = ctrl_datapath_reset | bist_busy | (~code_ready & ~datapath_rst_n);

  crt_top u_crt (
    .clk                 (clk),
    .adc_clk             (adc_clk),
    .spi_sclk            (spi_sclk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .datapath_hold       (datapath_hold),
    .adc_reset_request   (ctrl_adc_reset),
    .sym_data_functional (sym_data_functional),
    .clk_g0              (clk_g0),
    .clk_g1              (clk_g1),
    .clk_g2              (clk_g2),
    .clk_g3              (clk_g3),
    .clk_adc             (clk_adc),
    .clk_spi             (clk_spi),
    .core_rst_n          (core_rst_n),
    .datapath_rst_n      (datapath_rst_n),
    .adc_rst_n           (adc_rst_n),
    .adc_capture_rst_n   (adc_capture_rst_n),
    .spi_rst_n           (spi_rst_n),
    .sym_data            (sym_data)
  );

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
    .scan_en                (scan_en),
    .nco_write              (nco_write),
    .nco_write_value        (nco_write_value),
    .nco_frequency          (nco_frequency),
    .slip_write             (slip_write),
    .slip_value             (slip_value),
    .slip_pending           (slip_pending),
    .carrier_enable         (ctrl_carrier_enable),
    .carrier_valid          (carrier_valid),
    .carrier_block          (carrier_block),
    .carrier_phase_step     (carrier_phase_step),
    .carrier_frequency_step (carrier_frequency_step),
    .timing_enable          (ctrl_timing_enable),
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

  eq_top #(
    .TAPS (TAPS)
  ) u_eq (
    .clk_a             (clk_g0),
    .clk_b             (clk_g1),
    .core_rst_n        (core_rst_n),
    .datapath_rst_n    (datapath_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .sample_valid      (sample_valid),
    .sample_odd        (sample_odd),
    .sample_a_i        (sample_a_i),
    .sample_a_q        (sample_a_q),
    .sample_b_i        (sample_b_i),
    .sample_b_q        (sample_b_q),
    .sample_label      (sample_label),
    .sample_skip       (sample_skip),
    .chip_valid        (chip_valid),
    .chip_label        (chip_label),
    .chip_skip         (chip_skip),
    .chip_i            (chip_i),
    .chip_q            (chip_q),
    .lane_label        (lane_label),
    .eq_overrun        (eq_overrun),
    .perf_chips        (perf_chips),
    .perf_busy         (perf_busy),
    .update_request    (update_request),
    .update_write      (update_write),
    .update_shadow     (update_shadow),
    .update_index      (update_index),
    .update_write_data (update_write_data),
    .update_grant      (update_grant),
    .update_read_valid (update_read_valid),
    .update_read_data  (update_read_data),
    .swap_request      (swap_request),
    .swap_label        (swap_label),
    .swap_done         (swap_done),
    .tap_request       (tap_request),
    .tap_write         (tap_write),
    .tap_bank          (tap_bank),
    .tap_index         (tap_index),
    .tap_write_data    (tap_write_data),
    .tap_done          (tap_done),
    .tap_read_data     (tap_read_data),
    .bist_select       (bist_select[3:0]),
    .bist_enable       (bist_enable),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_background   (bist_background),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_error        (bist_error[3:0])
  );

  ds_top u_ds (
    .clk               (clk_g2),
    .core_rst_n        (core_rst_n),
    .datapath_rst_n    (datapath_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scr_code          (scr_code),
    .scr_phase         (scr_phase),
    .scr_write         (scr_write),
    .code_ready        (code_ready),
    .code_enable       (code_enable),
    .code_log2_sf      (code_log2_sf),
    .code_index        (code_index),
    .chip_valid        (chip_valid),
    .chip_label        (chip_label),
    .chip_skip         (chip_skip),
    .chip_i            (chip_i),
    .chip_q            (chip_q),
    .block_state_valid (block_state_valid),
    .block_state_block (block_state_block),
    .block_state       (block_state),
    .block_frame_index (block_frame_index),
    .frame_start_x     (frame_start_x),
    .pilot_valid       (pilot_valid),
    .pilot_block       (pilot_block),
    .pilot_i           (pilot_i),
    .pilot_q           (pilot_q),
    .symbol_valid      (symbol_valid),
    .symbol_i          (symbol_i),
    .symbol_q          (symbol_q),
    .symbol_log2_sf    (symbol_log2_sf),
    .symbol_block_end  (symbol_block_end),
    .block_count       (block_count),
    .bist_select       (bist_select[7:6]),
    .bist_enable       (bist_enable),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_background   (bist_background),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_error        (bist_error[7:6])
  );

  pl_top #(
    .TAPS (TAPS)
  ) u_pl (
    .clk                    (clk_g2),
    .core_rst_n             (core_rst_n),
    .datapath_rst_n         (datapath_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .sample_valid           (sample_valid),
    .sample_odd             (sample_odd),
    .sample_a_i             (sample_a_i),
    .sample_a_q             (sample_a_q),
    .sample_b_i             (sample_b_i),
    .sample_b_q             (sample_b_q),
    .sample_label           (sample_label),
    .sample_skip            (sample_skip),
    .block_state_valid      (block_state_valid),
    .block_state_block      (block_state_block),
    .block_state            (block_state),
    .block_frame_index      (block_frame_index),
    .frame_start_x          (frame_start_x),
    .pilot_valid            (pilot_valid),
    .pilot_block            (pilot_block),
    .pilot_i                (pilot_i),
    .pilot_q                (pilot_q),
    .update_enable          (ctrl_update_enable),
    .update_mu_shift        (update_mu_shift),
    .update_avg_shift       (update_avg_shift),
    .update_interval        (update_interval),
    .pilot_target           (pilot_target),
    .timing_cursor          (timing_cursor),
    .timing_shift           (timing_shift),
    .carrier_kp_shift       (carrier_kp_shift),
    .carrier_ki_shift       (carrier_ki_shift),
    .carrier_valid          (carrier_valid),
    .carrier_block          (carrier_block),
    .carrier_phase_step     (carrier_phase_step),
    .carrier_frequency_step (carrier_frequency_step),
    .timing_valid           (timing_valid),
    .timing_block           (timing_block),
    .timing_delta           (timing_delta),
    .lane_label             (lane_label),
    .update_request         (update_request),
    .update_write           (update_write),
    .update_shadow          (update_shadow),
    .update_index           (update_index),
    .update_write_data      (update_write_data),
    .update_grant           (update_grant),
    .update_read_valid      (update_read_valid),
    .update_read_data       (update_read_data),
    .swap_request           (swap_request),
    .swap_label             (swap_label),
    .swap_done              (swap_done),
    .update_busy            (update_busy),
    .update_late            (update_late),
    .bist_select            (bist_select[5:4]),
    .bist_enable            (bist_enable),
    .bist_write             (bist_write),
    .bist_address           (bist_address),
    .bist_background        (bist_background),
    .bist_check             (bist_check),
    .bist_expect            (bist_expect),
    .bist_error             (bist_error[5:4])
  );

  of_top u_of (
    .clk              (clk_g3),
    .core_rst_n       (core_rst_n),
    .datapath_rst_n   (datapath_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .sym_shift        (sym_shift),
    .symbol_valid     (symbol_valid),
    .symbol_i         (symbol_i),
    .symbol_q         (symbol_q),
    .symbol_log2_sf   (symbol_log2_sf),
    .symbol_block_end (symbol_block_end),
    .symbol_overflow  (symbol_overflow),
    .sym_clk          (sym_clk),
    .sym_valid        (sym_valid),
    .sym_start        (sym_start),
    .sym_data         (sym_data_functional),
    .bist_select      (bist_select[8]),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_background  (bist_background),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_error       (bist_error[8])
  );

  rf_top u_rf (
    .clk                 (clk_g3),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .clk_spi             (clk_spi),
    .spi_rst_n           (spi_rst_n),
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
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .datapath_running    (datapath_rst_n),
    .nco_frequency       (nco_frequency),
    .perf_chips          (perf_chips),
    .perf_busy           (perf_busy),
    .block_count         (block_count),
    .pilot_i             (pilot_i),
    .pilot_q             (pilot_q)
  );

  mbist_top u_mbist (
    .clk             (clk_g3),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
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

endmodule

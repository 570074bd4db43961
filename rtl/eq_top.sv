module eq_top #(
  parameter int TAPS = 48
) (
  input  logic             clk_a,
  input  logic             clk_b,
  input  logic             core_rst_n,
  input  logic             datapath_rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             sample_valid,
  input  logic             sample_odd,
  input  logic [9:0]       sample_a_i,
  input  logic [9:0]       sample_a_q,
  input  logic [9:0]       sample_b_i,
  input  logic [9:0]       sample_b_q,
  input  logic [15:0]      sample_label,
  input  logic             sample_skip,
  output logic             chip_valid,
  output logic [15:0]      chip_label,
  output logic             chip_skip,
  output logic [15:0]      chip_i,
  output logic [15:0]      chip_q,
  output logic [15:0]      lane_label,
  output logic             eq_overrun,
  output logic [15:0]      perf_chips,
  output logic [31:0]      perf_busy,
  input  logic [3:0]       update_request,
  input  logic [3:0]       update_write,
  input  logic [3:0]       update_shadow,
  input  logic [3:0][4:0]  update_index,
  input  logic [3:0][63:0] update_write_data,
  output logic [3:0]       update_grant,
  output logic [3:0]       update_read_valid,
  output logic [3:0][63:0] update_read_data,
  input  logic             swap_request,
  input  logic [15:0]      swap_label,
  output logic             swap_done,
  input  logic             tap_request,
  input  logic             tap_write,
  input  logic [1:0]       tap_bank,
  input  logic [4:0]       tap_index,
  input  logic [63:0]      tap_write_data,
  output logic             tap_done,
  output logic [63:0]      tap_read_data,
  input  logic [3:0]       bist_select,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic [8:0]       bist_address,
  input  logic             bist_background,
  input  logic             bist_check,
  input  logic             bist_expect,
  output logic [3:0]       bist_error
);

  localparam int HALF = TAPS / 2;
  localparam int MUX_WIDTH = $clog2(HALF + 2);

  // sequencer
  logic                 issue_valid;
  logic                 issue_first;
  logic                 issue_last;
  logic [4:0]           issue_index;
  logic [MUX_WIDTH-1:0] issue_mux;
  logic                 swap;
  logic [15:0]          result_label;
  logic                 result_skip;
  logic                 result_lost;

  // lane control, group a for lanes 0 and 1, group b for lanes 2 and 3
  logic                 read_valid_a;
  logic [4:0]           read_index_a;
  logic [MUX_WIDTH-1:0] mux_index_a;
  logic                 accumulate_valid_a;
  logic                 accumulate_first_a;
  logic                 result_valid_a;
  logic                 read_valid_b;
  logic [4:0]           read_index_b;
  logic [MUX_WIDTH-1:0] mux_index_b;
  logic                 accumulate_valid_b;
  logic                 accumulate_first_b;
  logic                 result_valid_b;

  // delay lines and lanes
  logic [TAPS+1:0][19:0] line_a;
  logic [TAPS+1:0][19:0] line_b;
  logic [3:0][27:0]      lane_i;
  logic [3:0][27:0]      lane_q;

  // banks
  logic [3:0]       bank_clock;
  logic [3:0]       lane_read_valid;
  logic [3:0][4:0]  lane_read_index;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][5:0]  bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_read_data;

  // tap port
  logic [3:0]       port_request;
  logic [3:0]       port_grant;
  logic             port_write;
  logic [4:0]       port_index;

  eq_sequencer #(
    .TAPS (TAPS)
  ) u_sequencer (
    .clk            (clk_a),
    .datapath_rst_n (datapath_rst_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_odd     (sample_odd),
    .sample_label   (sample_label),
    .sample_skip    (sample_skip),
    .swap_request   (swap_request),
    .swap_label     (swap_label),
    .issue_valid    (issue_valid),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .issue_index    (issue_index),
    .issue_mux      (issue_mux),
    .swap           (swap),
    .swap_done      (swap_done),
    .lane_label     (lane_label),
    .result_label   (result_label),
    .result_skip    (result_skip),
    .result_lost    (result_lost),
    .eq_overrun     (eq_overrun)
  );

  eq_lane_control #(
    .TAPS (TAPS)
  ) u_control_a (
    .clk              (clk_a),
    .datapath_rst_n   (datapath_rst_n),
    .sample_valid     (sample_valid),
    .issue_valid      (issue_valid),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_index      (issue_index),
    .issue_mux        (issue_mux),
    .read_valid       (read_valid_a),
    .read_index       (read_index_a),
    .mux_index        (mux_index_a),
    .accumulate_valid (accumulate_valid_a),
    .accumulate_first (accumulate_first_a),
    .result_valid     (result_valid_a)
  );

  eq_lane_control #(
    .TAPS (TAPS)
  ) u_control_b (
    .clk              (clk_b),
    .datapath_rst_n   (datapath_rst_n),
    .sample_valid     (sample_valid),
    .issue_valid      (issue_valid),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_index      (issue_index),
    .issue_mux        (issue_mux),
    .read_valid       (read_valid_b),
    .read_index       (read_index_b),
    .mux_index        (mux_index_b),
    .accumulate_valid (accumulate_valid_b),
    .accumulate_first (accumulate_first_b),
    .result_valid     (result_valid_b)
  );

  eq_delay_line #(
    .TAPS (TAPS)
  ) u_line_a (
    .clk            (clk_a),
    .datapath_rst_n (datapath_rst_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_i       (sample_a_i),
    .sample_q       (sample_a_q),
    .entries        (line_a)
  );

  eq_delay_line #(
    .TAPS (TAPS)
  ) u_line_b (
    .clk            (clk_b),
    .datapath_rst_n (datapath_rst_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_i       (sample_b_i),
    .sample_q       (sample_b_q),
    .entries        (line_b)
  );

  // lanes, coefficient bits 15 to 4 of the stored I and Q words
  eq_lane #(
    .TAPS (TAPS)
  ) u_lane_0 (
    .clk              (clk_a),
    .datapath_rst_n   (datapath_rst_n),
    .scan_en          (scan_en),
    .window           (line_a[HALF+1:0]),
    .mux_index        (mux_index_a),
    .coef_i           (bank_read_data[0][63:52]),
    .coef_q           (bank_read_data[0][47:36]),
    .accumulate_valid (accumulate_valid_a),
    .accumulate_first (accumulate_first_a),
    .sum_i            (lane_i[0]),
    .sum_q            (lane_q[0])
  );

  eq_lane #(
    .TAPS (TAPS)
  ) u_lane_1 (
    .clk              (clk_a),
    .datapath_rst_n   (datapath_rst_n),
    .scan_en          (scan_en),
    .window           (line_a[TAPS+1:HALF]),
    .mux_index        (mux_index_a),
    .coef_i           (bank_read_data[1][63:52]),
    .coef_q           (bank_read_data[1][47:36]),
    .accumulate_valid (accumulate_valid_a),
    .accumulate_first (accumulate_first_a),
    .sum_i            (lane_i[1]),
    .sum_q            (lane_q[1])
  );

  eq_lane #(
    .TAPS (TAPS)
  ) u_lane_2 (
    .clk              (clk_b),
    .datapath_rst_n   (datapath_rst_n),
    .scan_en          (scan_en),
    .window           (line_b[HALF+1:0]),
    .mux_index        (mux_index_b),
    .coef_i           (bank_read_data[2][63:52]),
    .coef_q           (bank_read_data[2][47:36]),
    .accumulate_valid (accumulate_valid_b),
    .accumulate_first (accumulate_first_b),
    .sum_i            (lane_i[2]),
    .sum_q            (lane_q[2])
  );

  eq_lane #(
    .TAPS (TAPS)
  ) u_lane_3 (
    .clk              (clk_b),
    .datapath_rst_n   (datapath_rst_n),
    .scan_en          (scan_en),
    .window           (line_b[TAPS+1:HALF]),
    .mux_index        (mux_index_b),
    .coef_i           (bank_read_data[3][63:52]),
    .coef_q           (bank_read_data[3][47:36]),
    .accumulate_valid (accumulate_valid_b),
    .accumulate_first (accumulate_first_b),
    .sum_i            (lane_i[3]),
    .sum_q            (lane_q[3])
  );

  eq_combiner u_combiner (
    .clk            (clk_b),
    .datapath_rst_n (datapath_rst_n),
    .scan_en        (scan_en),
    .result_valid_a (result_valid_a),
    .result_valid_b (result_valid_b),
    .result_lost    (result_lost),
    .result_label   (result_label),
    .result_skip    (result_skip),
    .lane_i         (lane_i),
    .lane_q         (lane_q),
    .chip_valid     (chip_valid),
    .chip_label     (chip_label),
    .chip_skip      (chip_skip),
    .chip_i         (chip_i),
    .chip_q         (chip_q)
  );

  // performance counters
  eq_perf_counter #(
    .WIDTH (32)
  ) u_busy_counter (
    .clk            (clk_a),
    .datapath_rst_n (datapath_rst_n),
    .scan_en        (scan_en),
    .increment      (accumulate_valid_a),
    .count          (perf_busy)
  );

  eq_perf_counter #(
    .WIDTH (16)
  ) u_chip_counter (
    .clk            (clk_b),
    .datapath_rst_n (datapath_rst_n),
    .scan_en        (scan_en),
    .increment      (chip_valid),
    .count          (perf_chips)
  );

  eq_tap_port u_tap_port (
    .clk            (clk_a),
    .core_rst_n     (core_rst_n),
    .tap_request    (tap_request),
    .tap_write      (tap_write),
    .tap_bank       (tap_bank),
    .tap_index      (tap_index),
    .bank_grant     (port_grant),
    .bank_read_data (bank_read_data),
    .bank_request   (port_request),
    .port_write     (port_write),
    .port_index     (port_index),
    .tap_done       (tap_done),
    .tap_read_data  (tap_read_data)
  );

  // tap banks
  assign bank_clock = {clk_b, clk_b, clk_a, clk_a};
  assign lane_read_valid = {read_valid_b, read_valid_b, read_valid_a, read_valid_a};
  assign lane_read_index = {read_index_b, read_index_b, read_index_a, read_index_a};
  assign update_read_data = bank_read_data;

  for (genvar k = 0; k < 4; k++) begin : gen_bank
    eq_bank_arbiter u_arbiter (
      .clk               (bank_clock[k]),
      .core_rst_n        (core_rst_n),
      .swap              (swap),
      .lane_valid        (lane_read_valid[k]),
      .lane_index        (lane_read_index[k]),
      .update_request    (update_request[k]),
      .update_write      (update_write[k]),
      .update_shadow     (update_shadow[k]),
      .update_index      (update_index[k]),
      .update_write_data (update_write_data[k]),
      .port_request      (port_request[k]),
      .port_write        (port_write),
      .port_index        (port_index),
      .port_write_data   (tap_write_data),
      .update_grant      (update_grant[k]),
      .update_read_valid (update_read_valid[k]),
      .port_grant        (port_grant[k]),
      .bank_enable       (bank_enable[k]),
      .bank_write        (bank_write[k]),
      .bank_address      (bank_address[k]),
      .bank_write_data   (bank_write_data[k])
    );

    sram_64x64 u_bank (
      .clk             (bank_clock[k]),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .enable          (bank_enable[k]),
      .write           (bank_write[k]),
      .address         (bank_address[k]),
      .write_data      (bank_write_data[k]),
      .read_data       (bank_read_data[k]),
      .bist_select     (bist_select[k]),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_background (bist_background),
      .bist_check      (bist_check),
      .bist_expect     (bist_expect),
      .bist_error      (bist_error[k])
    );
  end

endmodule

module pl_top #(
  parameter int TAPS = 48
) (
  input  logic             clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             core_rst_n,
  // verilator lint_on UNUSEDSIGNAL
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
  input  logic             block_state_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]       block_state_block,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [35:0]      block_state,
  input  logic [15:0]      block_frame_index,
  input  logic [17:0]      frame_start_x,
  input  logic             pilot_valid,
  input  logic [7:0]       pilot_block,
  input  logic [23:0]      pilot_i,
  input  logic [23:0]      pilot_q,
  input  logic             update_enable,
  input  logic [3:0]       update_mu_shift,
  input  logic [3:0]       update_avg_shift,
  input  logic [3:0]       update_interval,
  input  logic [15:0]      pilot_target,
  input  logic [5:0]       timing_cursor,
  input  logic [4:0]       timing_shift,
  input  logic [4:0]       carrier_kp_shift,
  input  logic [4:0]       carrier_ki_shift,
  output logic             carrier_valid,
  output logic [7:0]       carrier_block,
  output logic [21:0]      carrier_phase_step,
  output logic [15:0]      carrier_frequency_step,
  output logic             timing_valid,
  output logic [7:0]       timing_block,
  output logic [14:0]      timing_delta,
  input  logic [15:0]      lane_label,
  output logic [3:0]       update_request,
  output logic [3:0]       update_write,
  output logic [3:0]       update_shadow,
  output logic [3:0][4:0]  update_index,
  output logic [3:0][63:0] update_write_data,
  input  logic [3:0]       update_grant,
  input  logic [3:0]       update_read_valid,
  input  logic [3:0][63:0] update_read_data,
  output logic             swap_request,
  output logic [15:0]      swap_label,
  input  logic             swap_done,
  output logic             update_busy,
  output logic             update_late,
  input  logic [1:0]       bist_select,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic [8:0]       bist_address,
  input  logic             bist_background,
  input  logic             bist_check,
  input  logic             bist_expect,
  output logic [1:0]       bist_error
);

  logic             write_enable;
  logic [8:0]       write_address;
  logic [31:0]      write_data_a;
  logic [31:0]      write_data_b;
  logic             block_end;
  logic [7:0]       block_number;
  logic             read_enable;
  logic [8:0]       read_address;
  logic [31:0]      read_data_a;
  logic [31:0]      read_data_b;
  logic             buffer_enable;
  logic [8:0]       buffer_address;

  logic             pass_start;
  logic [7:0]       pass_block;
  logic             pass_done;
  logic [5:0]       written_floor;
  logic [3:0]       pass_write_valid;
  logic [4:0]       pass_write_index;
  logic [31:0]      pass_write_value;
  logic [3:0]       pass_write_done;
  logic             pass_write_allowed;

  logic             timing_request;
  logic             timing_subtract;
  logic [3:0][15:0] timing_values;
  logic             timing_taken;
  logic             timing_product_valid;
  logic [31:0]      timing_product;
  logic             timing_idle;

  logic [15:0]      error_i;
  logic [15:0]      error_q;
  logic [3:0]       mu_shift;
  logic [3:0]       avg_shift;
  logic             run;
  logic             write_allowed;
  logic [1:0]       engine_idle;
  logic [1:0]       engine_done;
  logic [1:0]       engine_write_waiting;
  logic [1:0]       compute_request;
  logic [1:0]       compute_accept;
  logic [1:0][15:0] engine_r_i;
  logic [1:0][15:0] engine_r_q;
  logic [1:0][15:0] engine_coefficient_i;
  logic [1:0][15:0] engine_coefficient_q;
  logic [1:0][15:0] engine_gradient_i;
  logic [1:0][15:0] engine_gradient_q;
  logic [1:0]       result_load_i;
  logic [1:0]       result_load_q;
  logic [15:0]      result_coefficient;
  logic [15:0]      result_gradient;

  // input chip buffers
  pl_chip_writer u_chip_writer (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_odd    (sample_odd),
    .sample_a_i    (sample_a_i),
    .sample_a_q    (sample_a_q),
    .sample_b_i    (sample_b_i),
    .sample_b_q    (sample_b_q),
    .sample_label  (sample_label),
    .sample_skip   (sample_skip),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data_a  (write_data_a),
    .write_data_b  (write_data_b),
    .block_end     (block_end),
    .block_number  (block_number)
  );

  assign buffer_enable = write_enable | read_enable;
  assign buffer_address = write_enable ? write_address : read_address;

  sram_512x32 u_chip_buffer_a (
    .clk             (clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enable          (buffer_enable),
    .write           (write_enable),
    .address         (buffer_address),
    .write_data      (write_data_a),
    .read_data       (read_data_a),
    .bist_select     (bist_select[0]),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_error      (bist_error[0])
  );

  sram_512x32 u_chip_buffer_b (
    .clk             (clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enable          (buffer_enable),
    .write           (write_enable),
    .address         (buffer_address),
    .write_data      (write_data_b),
    .read_data       (read_data_b),
    .bist_select     (bist_select[1]),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_error      (bist_error[1])
  );

  // correlation pass
  pl_correlator #(
    .TAPS (TAPS)
  ) u_correlator (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .scan_en           (scan_en),
    .write_enable      (write_enable),
    .block_end         (block_end),
    .block_number      (block_number),
    .block_state_valid (block_state_valid),
    .block_state       (block_state),
    .block_frame_index (block_frame_index),
    .frame_start_x     (frame_start_x),
    .timing_cursor     (timing_cursor),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data_a       (read_data_a),
    .read_data_b       (read_data_b),
    .pass_start        (pass_start),
    .pass_block        (pass_block),
    .pass_done         (pass_done),
    .written_floor     (written_floor),
    .pass_write_valid  (pass_write_valid),
    .pass_write_index  (pass_write_index),
    .pass_write_value  (pass_write_value),
    .pass_write_done   (pass_write_done),
    .timing_request    (timing_request),
    .timing_subtract   (timing_subtract),
    .timing_values     (timing_values),
    .timing_taken      (timing_taken)
  );

  // carrier and timing loops
  pl_carrier_loop u_carrier (
    .clk                    (clk),
    .rst_n                  (datapath_rst_n),
    .scan_en                (scan_en),
    .pilot_valid            (pilot_valid),
    .pilot_block            (pilot_block),
    .pilot_i                (pilot_i),
    .pilot_q                (pilot_q),
    .kp_shift               (carrier_kp_shift),
    .ki_shift               (carrier_ki_shift),
    .carrier_valid          (carrier_valid),
    .carrier_block          (carrier_block),
    .carrier_phase_step     (carrier_phase_step),
    .carrier_frequency_step (carrier_frequency_step)
  );

  pl_timing_loop u_timing (
    .clk              (clk),
    .rst_n            (datapath_rst_n),
    .scan_en          (scan_en),
    .pass_start       (pass_start),
    .pass_done        (pass_done),
    .pass_block       (pass_block),
    .timing_shift     (timing_shift),
    .product_valid    (timing_product_valid),
    .product          (timing_product),
    .products_idle    (timing_idle),
    .timing_valid     (timing_valid),
    .timing_block     (timing_block),
    .timing_delta     (timing_delta)
  );

  // tap update
  pl_update_control u_control (
    .clk                  (clk),
    .rst_n                (datapath_rst_n),
    .scan_en              (scan_en),
    .pass_start           (pass_start),
    .start_block          (block_number),
    .pass_block           (pass_block),
    .update_enable        (update_enable),
    .update_mu_shift      (update_mu_shift),
    .update_avg_shift     (update_avg_shift),
    .update_interval      (update_interval),
    .pilot_valid          (pilot_valid),
    .pilot_block          (pilot_block),
    .pilot_scaled_i       (pilot_i[23:8]),
    .pilot_scaled_q       (pilot_q[23:8]),
    .pilot_target         (pilot_target),
    .error_i              (error_i),
    .error_q              (error_q),
    .mu_shift             (mu_shift),
    .avg_shift            (avg_shift),
    .lane_label           (lane_label),
    .swap_done            (swap_done),
    .swap_request         (swap_request),
    .swap_label           (swap_label),
    .update_busy          (update_busy),
    .update_late          (update_late),
    .engine_idle          (engine_idle),
    .engine_done          (engine_done),
    .engine_write_waiting (engine_write_waiting),
    .run                  (run),
    .write_allowed        (write_allowed),
    .pass_write_allowed   (pass_write_allowed)
  );

  pl_update_arithmetic u_arithmetic (
    .clk                     (clk),
    .rst_n                   (datapath_rst_n),
    .scan_en                 (scan_en),
    .error_i                 (error_i),
    .error_q                 (error_q),
    .avg_shift               (avg_shift),
    .mu_shift                (mu_shift),
    .compute_request         (compute_request),
    .compute_accept          (compute_accept),
    .update_read_valid       (update_read_valid),
    .engine_r_i              (engine_r_i),
    .engine_r_q              (engine_r_q),
    .engine_coefficient_i    (engine_coefficient_i),
    .engine_coefficient_q    (engine_coefficient_q),
    .engine_gradient_i       (engine_gradient_i),
    .engine_gradient_q       (engine_gradient_q),
    .result_load_i           (result_load_i),
    .result_load_q           (result_load_q),
    .result_coefficient      (result_coefficient),
    .result_gradient         (result_gradient),
    .timing_request          (timing_request),
    .timing_subtract         (timing_subtract),
    .timing_values           (timing_values),
    .timing_taken            (timing_taken),
    .timing_product_valid    (timing_product_valid),
    .timing_product          (timing_product),
    .timing_idle             (timing_idle)
  );

  // update engines, one an antenna
  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_engine
    pl_update_engine #(
      .TAPS (TAPS)
    ) u_engine (
      .clk                (clk),
      .rst_n              (datapath_rst_n),
      .scan_en            (scan_en),
      .run                (run),
      .write_allowed      (write_allowed),
      .written_floor      (written_floor),
      .pass_write_valid   (pass_write_valid[2 * antenna +: 2]),
      .pass_write_allowed (pass_write_allowed),
      .pass_write_index   (pass_write_index),
      .pass_write_value   (pass_write_value),
      .pass_write_done    (pass_write_done[2 * antenna +: 2]),
      .request            (update_request[2 * antenna +: 2]),
      .write              (update_write[2 * antenna +: 2]),
      .shadow             (update_shadow[2 * antenna +: 2]),
      .index              (update_index[2 * antenna +: 2]),
      .write_data         (update_write_data[2 * antenna +: 2]),
      .grant              (update_grant[2 * antenna +: 2]),
      .read_valid         (update_read_valid[2 * antenna +: 2]),
      .read_data          (update_read_data[2 * antenna +: 2]),
      .compute_request    (compute_request[antenna]),
      .compute_accept     (compute_accept[antenna]),
      .result_load_i      (result_load_i[antenna]),
      .result_load_q      (result_load_q[antenna]),
      .result_coefficient (result_coefficient),
      .result_gradient    (result_gradient),
      .r_i                (engine_r_i[antenna]),
      .r_q                (engine_r_q[antenna]),
      .coefficient_i      (engine_coefficient_i[antenna]),
      .coefficient_q      (engine_coefficient_q[antenna]),
      .gradient_i         (engine_gradient_i[antenna]),
      .gradient_q         (engine_gradient_q[antenna]),
      .idle               (engine_idle[antenna]),
      .done               (engine_done[antenna]),
      .write_waiting      (engine_write_waiting[antenna])
    );
  end

endmodule

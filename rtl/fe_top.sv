module fe_top (
  input  logic        clk_adc,
  input  logic        adc_rst_n,
  input  logic        adc_capture_rst_n,
  input  logic [7:0]  adc_a_i,
  input  logic [7:0]  adc_a_q,
  input  logic [7:0]  adc_b_i,
  input  logic [7:0]  adc_b_q,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        datapath_rst_n,
  input  logic        scan_en,
  input  logic        nco_write,
  input  logic [23:0] nco_write_value,
  output logic [23:0] nco_frequency,
  input  logic        slip_write,
  input  logic [7:0]  slip_value,
  output logic        slip_pending,
  input  logic        carrier_enable,
  input  logic        carrier_valid,
  input  logic [7:0]  carrier_block,
  input  logic [21:0] carrier_phase_step,
  input  logic [15:0] carrier_frequency_step,
  input  logic        timing_enable,
  input  logic        timing_valid,
  input  logic [7:0]  timing_block,
  input  logic [14:0] timing_delta,
  output logic        fifo_overflow,
  output logic        sample_valid,
  output logic        sample_odd,
  output logic [9:0]  sample_a_i,
  output logic [9:0]  sample_a_q,
  output logic [9:0]  sample_b_i,
  output logic [9:0]  sample_b_q,
  output logic [15:0] sample_label,
  output logic        sample_skip
);

  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;
  logic [2:0]        read_address;
  logic [31:0]       read_data;
  logic              overflow_toggle;
  logic              running;
  logic              pair_valid;
  logic              pair_consume;
  logic [31:0]       pair;
  logic              advance;
  logic              hold;
  logic              correct;
  logic [21:0]       phase_step;
  logic [15:0]       frequency_step;
  logic signed [9:0] cosine;
  logic signed [9:0] sine;
  logic              issue;
  logic              issue_interpolate;
  logic              issue_second;
  logic [1:0]        issue_component;
  logic [6:0]        coefficient_index;
  logic              info_odd;
  logic [15:0]       info_label;
  logic              info_skip;

  // adc clock domain
  fe_capture u_capture (
    .clk_adc           (clk_adc),
    .adc_rst_n         (adc_rst_n),
    .adc_capture_rst_n (adc_capture_rst_n),
    .scan_en           (scan_en),
    .adc_a_i           (adc_a_i),
    .adc_a_q           (adc_a_q),
    .adc_b_i           (adc_b_i),
    .adc_b_q           (adc_b_q),
    .read_pointer      (read_pointer),
    .read_address      (read_address),
    .write_pointer     (write_pointer),
    .read_data         (read_data),
    .overflow_toggle   (overflow_toggle)
  );

  // core clock domain
  fe_fifo_read u_fifo_read (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .datapath_rst_n  (datapath_rst_n),
    .scan_en         (scan_en),
    .running         (running),
    .write_pointer   (write_pointer),
    .read_data       (read_data),
    .overflow_toggle (overflow_toggle),
    .pair_consume    (pair_consume),
    .read_pointer    (read_pointer),
    .read_address    (read_address),
    .pair_valid      (pair_valid),
    .pair            (pair),
    .fifo_overflow   (fifo_overflow)
  );

  fe_control u_control (
    .clk                    (clk),
    .datapath_rst_n         (datapath_rst_n),
    .scan_en                (scan_en),
    .running                (running),
    .pair_valid             (pair_valid),
    .pair_consume           (pair_consume),
    .advance                (advance),
    .hold                   (hold),
    .correct                (correct),
    .phase_step             (phase_step),
    .frequency_step         (frequency_step),
    .issue                  (issue),
    .issue_interpolate      (issue_interpolate),
    .issue_second           (issue_second),
    .issue_component        (issue_component),
    .coefficient_index      (coefficient_index),
    .info_odd               (info_odd),
    .info_label             (info_label),
    .info_skip              (info_skip),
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
    .timing_delta           (timing_delta)
  );

  fe_nco u_nco (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .datapath_rst_n  (datapath_rst_n),
    .scan_en         (scan_en),
    .running         (running),
    .nco_write       (nco_write),
    .nco_write_value (nco_write_value),
    .advance         (advance),
    .correct         (correct),
    .phase_step      (phase_step),
    .frequency_step  (frequency_step),
    .hold            (hold),
    .frequency       (nco_frequency),
    .cosine          (cosine),
    .sine            (sine)
  );

  fe_datapath u_datapath (
    .clk               (clk),
    .datapath_rst_n    (datapath_rst_n),
    .scan_en           (scan_en),
    .issue             (issue),
    .issue_interpolate (issue_interpolate),
    .issue_second      (issue_second),
    .issue_component   (issue_component),
    .coefficient_index (coefficient_index),
    .pair              (pair),
    .cosine            (cosine),
    .sine              (sine),
    .info_odd          (info_odd),
    .info_label        (info_label),
    .info_skip         (info_skip),
    .sample_valid      (sample_valid),
    .sample_odd        (sample_odd),
    .sample_a_i        (sample_a_i),
    .sample_a_q        (sample_a_q),
    .sample_b_i        (sample_b_i),
    .sample_b_q        (sample_b_q),
    .sample_label      (sample_label),
    .sample_skip       (sample_skip)
  );

endmodule

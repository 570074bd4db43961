module eq_combiner (
  input  logic             clk,
  input  logic             datapath_rst_n,
  input  logic             scan_en,
  input  logic             result_valid_a,
  input  logic             result_valid_b,
  input  logic             result_lost,
  input  logic [15:0]      result_label,
  input  logic             result_skip,
  input  logic [3:0][27:0] lane_i,
  input  logic [3:0][27:0] lane_q,
  output logic             chip_valid,
  output logic [15:0]      chip_label,
  output logic             chip_skip,
  output logic [15:0]      chip_i,
  output logic [15:0]      chip_q
);

  logic               pair_valid;
  logic [1:0][28:0]   pair_i;
  logic [1:0][28:0]   pair_q;
  logic signed [29:0] total_i;
  logic signed [29:0] total_q;
  logic               rounded_valid;
  logic [15:0]        rounded_label;
  logic               rounded_skip;
  logic [23:0]        rounded_i;
  logic [23:0]        rounded_q;
  logic [15:0]        saturated_i;
  logic [15:0]        saturated_q;
  logic               output_clk;

  function automatic logic [28:0] pair_sum(input logic [27:0] first, input logic [27:0] second);
    return {first[27], first} + {second[27], second};
  endfunction

  function automatic logic [29:0] extend(input logic [28:0] value);
    return {value[28], value};
  endfunction

  function automatic logic [15:0] saturate(input logic [23:0] value);
    if (value[23:15] == {9{value[23]}}) begin
      return value[15:0];
    end
    return {value[23], {15{~value[23]}}};
  endfunction

  // lane pairs of each antenna
  // The lane sums of antennas A and B come from the two lane strips on either side of the middle tap
  // banks, so each pair is added and registered beside its lanes before the total.
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      pair_valid <= 1'b0;
      pair_i <= '0;
      pair_q <= '0;
    end else begin
      pair_valid <= result_valid_a & result_valid_b & ~result_lost;
      pair_i[0] <= pair_sum(lane_i[0], lane_i[1]);
      pair_i[1] <= pair_sum(lane_i[2], lane_i[3]);
      pair_q[0] <= pair_sum(lane_q[0], lane_q[1]);
      pair_q[1] <= pair_sum(lane_q[2], lane_q[3]);
    end
  end

  // sum of the pairs, rounded at bit 6
  assign total_i = extend(pair_i[0]) + extend(pair_i[1]) + 30'd32;
  assign total_q = extend(pair_q[0]) + extend(pair_q[1]) + 30'd32;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      rounded_valid <= 1'b0;
      rounded_i <= '0;
      rounded_q <= '0;
    end else begin
      rounded_valid <= pair_valid;
      rounded_i <= 24'(total_i >>> 6);
      rounded_q <= 24'(total_q >>> 6);
    end
  end

  // labels and chip output
  crt_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (pair_valid | rounded_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      rounded_label <= '0;
      rounded_skip <= 1'b0;
    end else if (pair_valid) begin
      rounded_label <= result_label;
      rounded_skip <= result_skip;
    end
  end

  // saturation to 16 bits
  assign saturated_i = saturate(rounded_i);
  assign saturated_q = saturate(rounded_q);

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      chip_valid <= 1'b0;
    end else begin
      chip_valid <= rounded_valid;
    end
  end

  always_ff @(posedge output_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      chip_label <= '0;
      chip_skip <= 1'b0;
      chip_i <= '0;
      chip_q <= '0;
    end else if (rounded_valid) begin
      chip_label <= rounded_label;
      chip_skip <= rounded_skip;
      chip_i <= saturated_i;
      chip_q <= saturated_q;
    end
  end

endmodule

module eq_lane #(
  parameter int  TAPS      = 48,
  localparam int MUX_WIDTH = $clog2(TAPS / 2 + 2)
) (
  input  logic                    clk,
  input  logic                    datapath_rst_n,
  input  logic                    scan_en,
  input  logic [TAPS/2+1:0][19:0] window,
  input  logic [MUX_WIDTH-1:0]    mux_index,
  input  logic [11:0]             coef_i,
  input  logic [11:0]             coef_q,
  input  logic                    accumulate_valid,
  input  logic                    accumulate_first,
  output logic [27:0]             sum_i,
  output logic [27:0]             sum_q
);

  logic [2**MUX_WIDTH-1:0][19:0] padded;
  logic [19:0]                   selected;
  logic [19:0]                   sample;
  logic [22:0]                   product_i;
  logic [22:0]                   product_q;
  logic [27:0]                   extended_i;
  logic [27:0]                   extended_q;
  logic                          sum_clk;

  // delay line read
  always_comb begin
    padded = '0;
    padded[TAPS/2+1:0] = window;
  end

  assign selected = padded[mux_index];

  // stage 1
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      sample <= '0;
    end else begin
      sample <= selected;
    end
  end

  // stages 2 and 3
  eq_complex_multiplier u_multiplier (
    .clk            (clk),
    .datapath_rst_n (datapath_rst_n),
    .sample_i       (sample[19:10]),
    .sample_q       (sample[9:0]),
    .coef_i         (coef_i),
    .coef_q         (coef_q),
    .product_i      (product_i),
    .product_q      (product_q)
  );

  // stage 4, the first tap loads the product
  assign extended_i = {{5{product_i[22]}}, product_i};
  assign extended_q = {{5{product_q[22]}}, product_q};

  crt_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (accumulate_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= accumulate_first ? extended_i : sum_i + extended_i;
      sum_q <= accumulate_first ? extended_q : sum_q + extended_q;
    end
  end

endmodule

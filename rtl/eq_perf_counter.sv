module eq_perf_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             datapath_rst_n,
  input  logic             scan_en,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  logic count_clk;

  crt_clock_gate u_gate (
    .clk       (clk),
    .enable    (increment),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      count <= '0;
    end else if (increment && !(&count)) begin
      count <= count + 1'b1;
    end
  end

endmodule

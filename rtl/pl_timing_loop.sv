module pl_timing_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        pass_done,
  input  logic [7:0]  pass_block,
  input  logic [4:0]  timing_shift,
  input  logic        product_valid,
  input  logic [31:0] product,
  input  logic        products_idle,
  output logic        timing_valid,
  output logic [7:0]  timing_block,
  output logic [14:0] timing_delta
);

  logic signed [31:0] error;
  logic               output_pending;
  logic               shifting;
  logic [4:0]         shift_count;
  logic               loop_clk;

  crt_clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (pass_start | pass_done | product_valid | output_pending | shifting | timing_valid),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  // error accumulator, the late squares arrive negated
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (pass_start) begin
      error <= '0;
    end else if (product_valid) begin
      error <= error + $signed(product);
    end else if (shifting && shift_count != 5'd0) begin
      error <= error >>> 1;
    end
  end

  // squares still in the multiplier must land before the error is shifted
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pending <= 1'b0;
      shifting <= 1'b0;
      shift_count <= '0;
      timing_block <= '0;
    end else if (pass_done) begin
      output_pending <= 1'b1;
      timing_block <= pass_block;
    end else if (output_pending && products_idle) begin
      output_pending <= 1'b0;
      shifting <= 1'b1;
      shift_count <= timing_shift;
    end else if (shifting && shift_count != 5'd0) begin
      shift_count <= shift_count - 5'd1;
    end else begin
      shifting <= 1'b0;
    end
  end

  // saturated step
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_valid <= 1'b0;
      timing_delta <= '0;
    end else begin
      timing_valid <= shifting && shift_count == 5'd0;
      if (shifting && shift_count == 5'd0) begin
        if (error > 32'sd16383) begin
          timing_delta <= 15'h3fff;
        end else if (error < -32'sd16384) begin
          timing_delta <= 15'h4000;
        end else begin
          timing_delta <= error[14:0];
        end
      end
    end
  end

endmodule

module pl_carrier_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pilot_valid,
  input  logic [7:0]  pilot_block,
  input  logic [23:0] pilot_i,
  input  logic [23:0] pilot_q,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  ki_shift,
  output logic        carrier_valid,
  output logic [7:0]  carrier_block,
  output logic [21:0] carrier_phase_step,
  output logic [15:0] carrier_frequency_step
);

  logic signed [24:0] error;
  logic               shifting;
  logic [4:0]         shift_count;
  logic [4:0]         kp_held;
  logic [4:0]         ki_held;
  logic               last_shift;
  logic               loop_clk;

  // the pilot is sent at 45 degrees, so e = P_q - P_i, shifted one bit a cycle and taken at each gain
  // The gains are held from the pilot, since a write that lowers a shift below the count already reached
  // would match no cycle and leave the previous block's step in place.
  assign last_shift = shift_count == 5'd31;

  crt_clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (pilot_valid | shifting | carrier_valid),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      shifting <= 1'b0;
      shift_count <= '0;
      kp_held <= '0;
      ki_held <= '0;
      carrier_block <= '0;
    end else if (pilot_valid) begin
      error <= 25'($signed(pilot_q)) - 25'($signed(pilot_i));
      shifting <= 1'b1;
      shift_count <= '0;
      kp_held <= kp_shift;
      ki_held <= ki_shift;
      carrier_block <= pilot_block;
    end else if (shifting) begin
      error <= error >>> 1;
      shifting <= !last_shift;
      shift_count <= shift_count + 5'd1;
    end
  end

  // saturated steps
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_phase_step <= '0;
      carrier_frequency_step <= '0;
      carrier_valid <= 1'b0;
    end else begin
      carrier_valid <= shifting && last_shift;
      if (shifting && shift_count == kp_held) begin
        if (error > 25'sd2097151) begin
          carrier_phase_step <= 22'h1fffff;
        end else if (error < -25'sd2097152) begin
          carrier_phase_step <= 22'h200000;
        end else begin
          carrier_phase_step <= error[21:0];
        end
      end
      if (shifting && shift_count == ki_held) begin
        if (error > 25'sd32767) begin
          carrier_frequency_step <= 16'h7fff;
        end else if (error < -25'sd32768) begin
          carrier_frequency_step <= 16'h8000;
        end else begin
          carrier_frequency_step <= error[15:0];
        end
      end
    end
  end

endmodule

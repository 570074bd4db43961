module pl_update_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic [7:0]  start_block,
  input  logic [7:0]  pass_block,
  input  logic        update_enable,
  input  logic [3:0]  update_mu_shift,
  input  logic [3:0]  update_avg_shift,
  input  logic [3:0]  update_interval,
  input  logic        pilot_valid,
  input  logic [7:0]  pilot_block,
  input  logic [15:0] pilot_scaled_i,
  input  logic [15:0] pilot_scaled_q,
  input  logic [15:0] pilot_target,
  output logic [15:0] error_i,
  output logic [15:0] error_q,
  output logic [3:0]  mu_shift,
  output logic [3:0]  avg_shift,
  input  logic [15:0] lane_label,
  input  logic        swap_done,
  output logic        swap_request,
  output logic [15:0] swap_label,
  output logic        update_busy,
  output logic        update_late,
  input  logic [1:0]  engine_idle,
  input  logic [1:0]  engine_done,
  input  logic [1:0]  engine_write_waiting,
  output logic        run,
  output logic        write_allowed,
  output logic        pass_write_allowed
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_PILOT,
    RUN,
    SWAP,
    DROP
  } update_state_t;

  update_state_t      state;
  logic [7:0]         update_block;
  logic [7:0]         error_block;
  logic               error_valid;
  logic [16:0]        error_i_wide;
  logic [16:0]        error_q_wide;
  logic [7:0]         dividend;
  logic [4:0]         remainder;
  logic [3:0]         modulo_count;
  logic [4:0]         divisor;
  logic               enable_held;
  logic [5:0]         partial;
  logic [4:0]         next_remainder;
  logic               wanted_valid;
  logic               wanted;
  logic [7:0]         wanted_block;
  logic signed [15:0] deadline_distance;
  logic               deadline_reached;
  logic               error_clk;

  // pilot error
  assign error_i_wide = 17'($signed(pilot_target)) - 17'($signed(pilot_scaled_i));
  assign error_q_wide = 17'($signed(pilot_target)) - 17'($signed(pilot_scaled_q));

  crt_clock_gate u_error_gate (
    .clk       (clk),
    .enable    (pilot_valid | pass_start | (modulo_count != 4'd0) | wanted_valid),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i <= '0;
      error_q <= '0;
      error_block <= '0;
      error_valid <= 1'b0;
    end else if (pilot_valid) begin
      error_i <= error_i_wide[16:15] == 2'b01 ? 16'h7fff : error_i_wide[16:15] == 2'b10 ? 16'h8000 : error_i_wide[15:0];
      error_q <= error_q_wide[16:15] == 2'b01 ? 16'h7fff : error_q_wide[16:15] == 2'b10 ? 16'h8000 : error_q_wide[15:0];
      error_block <= pilot_block;
      error_valid <= 1'b1;
    end
  end

  // block number modulo interval
  // The interval and the enable are held from the pass start, since the division takes eight cycles
  // and a write within them would mix two divisors.
  assign partial = {remainder, dividend[7]};
  assign next_remainder = partial >= {1'b0, divisor} ? 5'(partial - {1'b0, divisor}) : partial[4:0];

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      dividend <= '0;
      remainder <= '0;
      modulo_count <= '0;
      divisor <= '0;
      enable_held <= 1'b0;
      wanted_valid <= 1'b0;
      wanted <= 1'b0;
      wanted_block <= '0;
    end else if (pass_start) begin
      dividend <= start_block;
      remainder <= '0;
      modulo_count <= 4'd8;
      divisor <= {1'b0, update_interval} + 5'd1;
      enable_held <= update_enable;
    end else if (modulo_count != 4'd0) begin
      dividend <= {dividend[6:0], 1'b0};
      remainder <= next_remainder;
      modulo_count <= modulo_count - 4'd1;
      if (modulo_count == 4'd1) begin
        wanted_valid <= 1'b1;
        wanted <= next_remainder == 5'd0 && enable_held;
        wanted_block <= pass_block;
      end
    end else if (state == IDLE) begin
      wanted_valid <= 1'b0;
    end
  end

  // swap label and deadline
  assign swap_label = {update_block + 8'd2, 8'h00};
  assign deadline_distance = lane_label - swap_label;
  assign deadline_reached = deadline_distance >= 16'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      update_block <= '0;
      mu_shift <= '0;
      avg_shift <= '0;
      run <= 1'b0;
      write_allowed <= 1'b0;
      update_busy <= 1'b0;
      update_late <= 1'b0;
      swap_request <= 1'b0;
    end else begin
      update_late <= 1'b0;
      case (state)
        IDLE: begin
          if (wanted_valid && wanted) begin
            update_block <= wanted_block;
            state <= WAIT_PILOT;
          end
        end
        WAIT_PILOT: begin
          if (deadline_reached) begin
            update_late <= 1'b1;
            state <= IDLE;
          end else if (error_valid && error_block == update_block) begin
            mu_shift <= update_mu_shift;
            avg_shift <= update_avg_shift;
            run <= 1'b1;
            state <= RUN;
          end
        end
        RUN: begin
          if (&engine_done) begin
            run <= 1'b0;
            swap_request <= 1'b1;
            state <= SWAP;
          end else if (deadline_reached) begin
            update_late <= 1'b1;
            run <= 1'b0;
            state <= DROP;
          end else if (|engine_write_waiting && update_enable) begin
            write_allowed <= 1'b1;
            update_busy <= 1'b1;
          end else if (|engine_write_waiting) begin
            run <= 1'b0;
            state <= DROP;
          end
        end
        SWAP: begin
          if (swap_done) begin
            swap_request <= 1'b0;
            write_allowed <= 1'b0;
            update_busy <= 1'b0;
            state <= IDLE;
          end
        end
        DROP: begin
          if (&engine_idle) begin
            write_allowed <= 1'b0;
            update_busy <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the next pass writes into the half that becomes shadow with the pending swap, so it waits
  assign pass_write_allowed = !swap_request;

endmodule

module fe_control (
  input  logic        clk,
  input  logic        datapath_rst_n,
  input  logic        scan_en,
  output logic        running,
  input  logic        pair_valid,
  output logic        pair_consume,
  output logic        advance,
  output logic        hold,
  output logic        correct,
  output logic [21:0] phase_step,
  output logic [15:0] frequency_step,
  output logic        issue,
  output logic        issue_interpolate,
  output logic        issue_second,
  output logic [1:0]  issue_component,
  output logic [6:0]  coefficient_index,
  output logic        info_odd,
  output logic [15:0] info_label,
  output logic        info_skip,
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
  input  logic [14:0] timing_delta
);

  typedef enum logic [1:0] {
    IDLE,
    DEROTATE,
    DECIDE,
    INTERPOLATE
  } state_t;

  state_t      state;
  logic [2:0]  step;
  logic [1:0]  lead;
  logic [1:0]  lead_next;
  logic [15:0] mu;
  logic [17:0] position_sum;
  logic        odd;
  logic [15:0] label;
  logic [7:0]  correction_block;
  logic        chip_drop;
  logic        drop;
  logic        skip;
  logic        emit;
  logic signed [7:0] slip;
  logic [4:0]  skip_spacing;
  logic [3:0]  spacing;
  logic        decide;
  logic        carrier_pending;
  logic [7:0]  carrier_held_block;
  logic        carrier_due;
  logic        timing_pending;
  logic [7:0]  timing_held_block;
  logic [14:0] delta;
  logic        timing_due;
  logic        timing_apply;
  logic        last_derotate;
  logic        last_interpolate;
  logic        decision_clk;

  // running flag
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // sequence; the first interpolation issues five cycles after the first derotation, when the new sample
  // has reached its window
  assign last_derotate = state == DEROTATE && step == 3'd3;
  assign last_interpolate = state == INTERPOLATE && step == 3'd7;

  // a decision waits until the last interpolation started 13 cycles ago, so samples leave at least
  // 14 cycles apart and a register write seen with one sample acts from the next one
  assign decide = state == DECIDE && spacing <= 4'd1;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      state <= IDLE;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (pair_valid) begin
            state <= DEROTATE;
            step <= '0;
          end
        end
        DEROTATE: begin
          step <= step + 3'd1;
          if (last_derotate) begin
            if (lead == 2'd0) begin
              state <= DECIDE;
            end else begin
              state <= IDLE;
            end
          end
        end
        DECIDE: begin
          step <= '0;
          if (decide && emit) begin
            state <= INTERPOLATE;
          end else if (decide) begin
            if (pair_valid) begin
              state <= DEROTATE;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          step <= step + 3'd1;
          if (last_interpolate && lead == 2'd0) begin
            state <= DECIDE;
          end else if (last_interpolate) begin
            if (pair_valid) begin
              state <= DEROTATE;
            end else begin
              state <= IDLE;
            end
            step <= '0;
          end
        end
      endcase
    end
  end

  assign pair_consume = last_derotate;
  assign advance = state == DEROTATE && step == 3'd0;
  assign hold = state == DEROTATE && step != 3'd3;
  assign issue = state == DEROTATE || state == INTERPOLATE;
  assign issue_interpolate = state == INTERPOLATE;
  assign issue_second = step[0];
  assign issue_component = state == INTERPOLATE ? step[2:1] : step[1:0];

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      spacing <= '0;
    end else if (state == INTERPOLATE && step == 3'd0) begin
      spacing <= 4'd13;
    end else if (spacing != 4'd0) begin
      spacing <= spacing - 4'd1;
    end
  end

  // chip fate, decided with the even sample; the label register holds the last chip's label, so it
  // starts at -1
  // A skip shortens its block by one chip, so skips come at least 32 labelled chips apart. A block then
  // spans at least 248 chips, which leaves the transform, the correlation pass and the update their time.
  assign skip = slip < 0 && skip_spacing == 5'd0;
  assign drop = odd ? chip_drop : slip > 0;
  assign emit = ~drop;
  assign info_label = label;

  // corrections of block b act after the odd sample of the first chip that ends with label 256 (b + 2) - 1
  // or passes it
  assign correction_block = label[15:8] + {7'd0, &label[7:0]} - 8'd2;
  assign carrier_due = decide & emit & odd & carrier_pending & (correction_block == carrier_held_block);
  assign timing_due = decide & emit & odd & timing_pending & (correction_block == timing_held_block);
  assign timing_apply = timing_due & timing_enable;
  assign correct = carrier_due & carrier_enable;

  // position: lead is m + 2 minus the newest sample index
  assign position_sum = {2'b00, mu} + {{3{delta[14]}}, delta};

  always_comb begin
    lead_next = lead + 2'd1;
    if (timing_apply && position_sum[17]) begin
      lead_next = lead;
    end else if (timing_apply && position_sum[16]) begin
      lead_next = lead + 2'd2;
    end
  end

  // position
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      lead <= 2'd3;
      coefficient_index <= '0;
    end else begin
      if (advance) begin
        lead <= lead - 2'd1;
      end else if (decide) begin
        lead <= lead_next;
      end
      if (decide) begin
        coefficient_index <= {1'b0, mu[15:10]};
      end else if (state == INTERPOLATE) begin
        coefficient_index <= 7'd64 - coefficient_index;
      end
    end
  end

  // chip state and held corrections
  // The gate also opens while running is low. A reset held from power-up has no edge in a two-state
  // simulation, so the label would otherwise keep zero instead of its reset value.
  crt_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (decide | carrier_valid | timing_valid | ~running),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  always_ff @(posedge decision_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      mu <= '0;
      odd <= 1'b0;
      label <= 16'hFFFF;
      chip_drop <= 1'b0;
      info_odd <= 1'b0;
      info_skip <= 1'b0;
    end else begin
      if (timing_apply) begin
        mu <= position_sum[15:0];
      end
      if (decide) begin
        odd <= ~odd;
      end
      if (decide && !odd) begin
        chip_drop <= drop;
      end
      if (decide && !odd && emit) begin
        label <= label + (skip ? 16'd2 : 16'd1);
        info_skip <= skip;
      end
      if (decide && emit) begin
        info_odd <= odd;
      end
    end
  end

  // slip
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      slip <= '0;
    end else if (slip_write) begin
      slip <= slip_value;
    end else if (decide && !odd && (skip || drop)) begin
      slip <= slip + (skip ? 8'sd1 : -8'sd1);
    end
  end

  assign slip_pending = slip != 8'sd0;

  // skip spacing
  always_ff @(posedge decision_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      skip_spacing <= '0;
    end else if (decide && !odd && emit && skip) begin
      skip_spacing <= 5'd31;
    end else if (decide && !odd && emit && skip_spacing != 5'd0) begin
      skip_spacing <= skip_spacing - 5'd1;
    end
  end

  // held corrections
  always_ff @(posedge decision_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      carrier_pending <= 1'b0;
      carrier_held_block <= '0;
      phase_step <= '0;
      frequency_step <= '0;
    end else if (carrier_valid) begin
      carrier_pending <= 1'b1;
      carrier_held_block <= carrier_block;
      phase_step <= carrier_phase_step;
      frequency_step <= carrier_frequency_step;
    end else if (carrier_due) begin
      carrier_pending <= 1'b0;
    end
  end

  always_ff @(posedge decision_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      timing_pending <= 1'b0;
      timing_held_block <= '0;
      delta <= '0;
    end else if (timing_valid) begin
      timing_pending <= 1'b1;
      timing_held_block <= timing_block;
      delta <= timing_delta;
    end else if (timing_due) begin
      timing_pending <= 1'b0;
    end
  end

  no_lead_underflow : assert property (@(posedge clk)
    advance |-> lead != 2'd0);

  decide_after_window : assert property (@(posedge clk)
    decide |-> lead == 2'd0);

endmodule

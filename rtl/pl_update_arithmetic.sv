module pl_update_arithmetic (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0]      error_i,
  input  logic [15:0]      error_q,
  input  logic [3:0]       avg_shift,
  input  logic [3:0]       mu_shift,
  input  logic [1:0]       compute_request,
  output logic [1:0]       compute_accept,
  input  logic [3:0]       update_read_valid,
  input  logic [1:0][15:0] engine_r_i,
  input  logic [1:0][15:0] engine_r_q,
  input  logic [1:0][15:0] engine_coefficient_i,
  input  logic [1:0][15:0] engine_coefficient_q,
  input  logic [1:0][15:0] engine_gradient_i,
  input  logic [1:0][15:0] engine_gradient_q,
  output logic [1:0]       result_load_i,
  output logic [1:0]       result_load_q,
  output logic [15:0]      result_coefficient,
  output logic [15:0]      result_gradient,
  input  logic             timing_request,
  input  logic             timing_subtract,
  input  logic [3:0][15:0] timing_values,
  output logic             timing_taken,
  output logic             timing_product_valid,
  output logic [31:0]      timing_product,
  output logic             timing_idle
);

  logic [1:0][15:0]   staged_r_i;
  logic [1:0][15:0]   staged_r_q;
  logic [1:0][15:0]   staged_coefficient_i;
  logic [1:0][15:0]   staged_coefficient_q;
  logic [1:0][15:0]   staged_gradient_i;
  logic [1:0][15:0]   staged_gradient_q;
  logic               words_loaded;
  logic               staged_clk;
  logic               job_clk;

  logic               job_active;
  logic               job_timing;
  logic               job_subtract;
  logic               job_engine;
  logic [2:0]         job_slot;
  logic [1:0]         job_step;
  logic               job_free;
  logic               issue;
  logic               timing_start;
  logic               engine_start;
  logic               start_engine;
  logic [15:0]        operand_a;
  logic [15:0]        operand_b;
  logic [31:0]        product;

  logic [3:0]         tag_valid;
  logic [3:0]         tag_timing;
  logic [3:0]         tag_engine;
  logic [3:0][1:0]    tag_step;

  logic signed [32:0] gradient_sum;
  logic               sum_valid;
  logic               sum_quadrature;
  logic               sum_engine;
  logic signed [15:0] sum_saturated;
  logic signed [15:0] sum_old_gradient;
  logic signed [16:0] difference;
  logic               difference_valid;
  logic               difference_quadrature;
  logic               difference_engine;
  logic signed [15:0] difference_old_gradient;
  logic signed [16:0] difference_shifted;
  logic               difference_round;
  logic signed [15:0] gradient_sum_new;
  logic signed [15:0] new_gradient;
  logic               gradient_valid;
  logic               gradient_quadrature;
  logic               gradient_engine;
  logic signed [15:0] old_coefficient;
  logic signed [15:0] gradient_step;
  logic               gradient_round;
  logic signed [16:0] coefficient_sum;
  logic [15:0]        coefficient_saturated;

  // engine words
  // The engines sit on either side of the east macro stack, so their words are registered here before any
  // logic. An engine holds them from its compute request until its results return, so this adds no cycle.
  // An engine word changes only after an update read return or a result load, so the copy is clocked only
  // in the cycle that follows one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_loaded <= 1'b0;
    end else begin
      words_loaded <= |update_read_valid | |result_load_i | |result_load_q;
    end
  end

  crt_clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (words_loaded),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_r_i <= '0;
      staged_r_q <= '0;
      staged_coefficient_i <= '0;
      staged_coefficient_q <= '0;
      staged_gradient_i <= '0;
      staged_gradient_q <= '0;
    end else begin
      staged_r_i <= engine_r_i;
      staged_r_q <= engine_r_q;
      staged_coefficient_i <= engine_coefficient_i;
      staged_coefficient_q <= engine_coefficient_q;
      staged_gradient_i <= engine_gradient_i;
      staged_gradient_q <= engine_gradient_q;
    end
  end

  // timing squares go first, because the pass waits for them
  assign job_step = job_slot[2:1];
  assign job_free = !job_active || job_slot == 3'd7;
  assign issue = job_active && !job_slot[0];
  assign timing_taken = job_active && job_timing && job_slot == 3'd6;
  assign timing_start = job_free && timing_request;
  assign engine_start = job_free && !timing_start && |compute_request;
  assign start_engine = !compute_request[0];
  assign compute_accept = engine_start ? 2'b01 << start_engine : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_timing <= 1'b0;
      job_subtract <= 1'b0;
      job_engine <= 1'b0;
      job_slot <= '0;
    end else if (timing_start) begin
      job_active <= 1'b1;
      job_timing <= 1'b1;
      job_subtract <= timing_subtract;
      job_slot <= '0;
    end else if (engine_start) begin
      job_active <= 1'b1;
      job_timing <= 1'b0;
      job_subtract <= 1'b0;
      job_engine <= start_engine;
      job_slot <= '0;
    end else if (job_active) begin
      job_active <= job_slot != 3'd7;
      job_slot <= job_slot + 3'd1;
    end
  end

  // operand select; a late square and e_i r_q enter negated, which cannot overflow since |r16| is at most 2^14
  always_comb begin
    operand_a = '0;
    operand_b = '0;
    if (job_timing) begin
      operand_a = job_subtract ? -timing_values[job_step] : timing_values[job_step];
      operand_b = timing_values[job_step];
    end else begin
      case (job_step)
        2'd0: begin
          operand_a = error_i;
          operand_b = staged_r_i[job_engine];
        end
        2'd1: begin
          operand_a = error_q;
          operand_b = staged_r_q[job_engine];
        end
        2'd2: begin
          operand_a = error_q;
          operand_b = staged_r_i[job_engine];
        end
        default: begin
          operand_a = error_i;
          operand_b = -staged_r_q[job_engine];
        end
      endcase
    end
  end

  // multiplier and gradient sum clock
  crt_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (job_active | (|tag_valid) | sum_valid),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  pl_multiplier u_multiplier (
    .clk       (job_clk),
    .rst_n     (rst_n),
    .start     (issue),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .product   (product)
  );

  // product tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_timing <= '0;
      tag_engine <= '0;
      tag_step <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], issue};
      tag_timing <= {tag_timing[2:0], job_timing};
      tag_engine <= {tag_engine[2:0], job_engine};
      tag_step <= {tag_step[2:0], job_step};
    end
  end

  assign timing_product_valid = tag_valid[3] && tag_timing[3];
  assign timing_product = product;
  assign timing_idle = !(job_active && job_timing) && (tag_valid & tag_timing) == 4'b0000;

  // gradient sums, with the 2^15 of round_16 added to the first product
  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_sum <= '0;
      sum_valid <= 1'b0;
      sum_quadrature <= 1'b0;
      sum_engine <= 1'b0;
    end else if (tag_valid[3] && !tag_timing[3]) begin
      gradient_sum <= tag_step[3][0] ? gradient_sum + 33'($signed(product)) : 33'($signed(product)) + 33'sd32768;
      sum_valid <= tag_step[3][0];
      sum_quadrature <= tag_step[3][1];
      sum_engine <= tag_engine[3];
    end else begin
      sum_valid <= 1'b0;
    end
  end

  // gs - G
  always_comb begin
    if (gradient_sum[32:31] == 2'b01) begin
      sum_saturated = 16'sh7fff;
    end else if (gradient_sum[32:31] == 2'b10) begin
      sum_saturated = 16'sh8000;
    end else begin
      sum_saturated = gradient_sum[31:16];
    end
  end

  assign sum_old_gradient = sum_quadrature ? staged_gradient_q[sum_engine] : staged_gradient_i[sum_engine];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      difference_valid <= 1'b0;
      difference_quadrature <= 1'b0;
      difference_engine <= 1'b0;
    end else begin
      difference <= 17'(sum_saturated) - 17'(sum_old_gradient);
      difference_valid <= sum_valid;
      difference_quadrature <= sum_quadrature;
      difference_engine <= sum_engine;
    end
  end

  // round_a(x) is (x >>> a) plus the last bit shifted out; the new gradient lies between G and gs, so it needs no saturation
  assign difference_old_gradient = difference_quadrature ? staged_gradient_q[difference_engine] : staged_gradient_i[difference_engine];
  assign difference_shifted = difference >>> avg_shift;
  assign difference_round = avg_shift != 4'd0 && difference[5'(avg_shift) - 5'd1];
  assign gradient_sum_new = 16'(17'(difference_old_gradient) + difference_shifted + 17'(difference_round));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_gradient <= '0;
      gradient_valid <= 1'b0;
      gradient_quadrature <= 1'b0;
      gradient_engine <= 1'b0;
    end else begin
      new_gradient <= gradient_sum_new;
      gradient_valid <= difference_valid;
      gradient_quadrature <= difference_quadrature;
      gradient_engine <= difference_engine;
    end
  end

  // new coefficient
  assign old_coefficient = gradient_quadrature ? staged_coefficient_q[gradient_engine] : staged_coefficient_i[gradient_engine];
  assign gradient_step = new_gradient >>> mu_shift;
  assign gradient_round = mu_shift != 4'd0 && new_gradient[mu_shift - 4'd1];
  assign coefficient_sum = 17'(old_coefficient) + 17'(gradient_step) + 17'(gradient_round);

  always_comb begin
    if (coefficient_sum[16:15] == 2'b01) begin
      coefficient_saturated = 16'h7fff;
    end else if (coefficient_sum[16:15] == 2'b10) begin
      coefficient_saturated = 16'h8000;
    end else begin
      coefficient_saturated = coefficient_sum[15:0];
    end
  end

  // results, registered before they cross back to the engines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_coefficient <= '0;
      result_gradient <= '0;
      result_load_i <= '0;
      result_load_q <= '0;
    end else begin
      result_coefficient <= coefficient_saturated;
      result_gradient <= new_gradient;
      result_load_i <= gradient_valid && !gradient_quadrature ? 2'b01 << gradient_engine : 2'b00;
      result_load_q <= gradient_valid && gradient_quadrature ? 2'b01 << gradient_engine : 2'b00;
    end
  end

endmodule

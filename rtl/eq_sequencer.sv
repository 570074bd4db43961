module eq_sequencer #(
  parameter int  TAPS      = 48,
  localparam int MUX_WIDTH = $clog2(TAPS / 2 + 2)
) (
  input  logic                 clk,
  input  logic                 datapath_rst_n,
  input  logic                 scan_en,
  input  logic                 sample_valid,
  input  logic                 sample_odd,
  input  logic [15:0]          sample_label,
  input  logic                 sample_skip,
  input  logic                 swap_request,
  input  logic [15:0]          swap_label,
  output logic                 issue_valid,
  output logic                 issue_first,
  output logic                 issue_last,
  output logic [4:0]           issue_index,
  output logic [MUX_WIDTH-1:0] issue_mux,
  output logic                 swap,
  output logic                 swap_done,
  output logic [15:0]          lane_label,
  output logic [15:0]          result_label,
  output logic                 result_skip,
  output logic                 result_lost,
  output logic                 eq_overrun
);

  localparam int HALF = TAPS / 2;

  // chips waiting for the lanes, entry 0 oldest
  logic [1:0]         wait_valid;
  logic [1:0][15:0]   wait_label;
  logic [1:0]         wait_skip;
  logic [1:0][1:0]    wait_offset;

  logic [1:0]         queue_valid;
  logic [1:0][15:0]   queue_label;
  logic [1:0]         queue_skip;
  logic [1:0][1:0]    queue_offset;

  // chip being issued
  logic               sweep_busy;
  logic [4:0]         next_index;
  logic [2:0]         sweep_offset;
  logic               sweep_skip;
  logic               sweep_lost;
  logic               first_in_stage0;

  logic               arrive;
  logic               head_lost;
  logic               start;
  logic               pop;
  logic               arrival_lost;
  logic               first_read_lost;
  logic [2:0]         offset_now;
  logic [2:0]         offset_next;
  logic signed [15:0] label_distance;
  logic               chip_update;
  logic               chip_clk;

  assign arrive = sample_valid & sample_odd;

  // an offset counts the samples written since the chip's odd sample
  // a waiting chip at offset 2 loses its oldest sample with the next shift
  assign head_lost = wait_valid[0] & sample_valid & (wait_offset[0] == 2'd2);
  assign start = ~sweep_busy & wait_valid[0] & ~head_lost;
  assign pop = start | head_lost;

  // a chip started at offset 2 is also lost if a sample arrives before its first read in stage 1
  assign first_read_lost = first_in_stage0 & sample_valid & (sweep_offset == 3'd2);

  // issue the oldest tap first, since its sample is the first to leave the delay line
  assign issue_valid = sweep_busy | start;
  assign issue_first = start;
  assign issue_last = sweep_busy & (next_index == 5'd0);
  assign issue_index = start ? 5'(HALF - 1) : next_index;
  assign offset_now = start ? {1'b0, wait_offset[0]} : sweep_offset;
  assign offset_next = offset_now + {2'b00, sample_valid};
  assign issue_mux = MUX_WIDTH'(issue_index) + MUX_WIDTH'(offset_next);

  // bank swap
  assign label_distance = signed'(wait_label[0] - swap_label);
  assign swap = start & swap_request & (label_distance >= 0);

  // waiting queue
  always_comb begin
    queue_valid = wait_valid;
    queue_label = wait_label;
    queue_skip = wait_skip;
    queue_offset = wait_offset;
    arrival_lost = 1'b0;

    if (pop) begin
      queue_valid = {1'b0, wait_valid[1]};
      queue_label[0] = wait_label[1];
      queue_skip[0] = wait_skip[1];
      queue_offset[0] = wait_offset[1];
    end

    if (sample_valid) begin
      queue_offset[0] = queue_offset[0] + 2'd1;
      queue_offset[1] = queue_offset[1] + 2'd1;
    end

    if (arrive) begin
      if (!queue_valid[0]) begin
        queue_valid[0] = 1'b1;
        queue_label[0] = sample_label;
        queue_skip[0] = sample_skip;
        queue_offset[0] = 2'd0;
      end else if (!queue_valid[1]) begin
        queue_valid[1] = 1'b1;
        queue_label[1] = sample_label;
        queue_skip[1] = sample_skip;
        queue_offset[1] = 2'd0;
      end else begin
        arrival_lost = 1'b1;
      end
    end
  end

  // queue and label clock
  assign chip_update = sample_valid | (wait_valid[0] & ~sweep_busy) | issue_last;

  crt_clock_gate u_chip_gate (
    .clk       (clk),
    .enable    (chip_update),
    .scan_en   (scan_en),
    .gated_clk (chip_clk)
  );

  always_ff @(posedge chip_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      wait_valid <= '0;
      wait_label <= '0;
      wait_skip <= '0;
      wait_offset <= '0;
    end else begin
      wait_valid <= queue_valid;
      wait_label <= queue_label;
      wait_skip <= queue_skip;
      wait_offset <= queue_offset;
    end
  end

  // sweep state
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      sweep_busy <= 1'b0;
      next_index <= '0;
      sweep_offset <= '0;
      first_in_stage0 <= 1'b0;
    end else begin
      first_in_stage0 <= start;
      if (issue_valid) begin
        sweep_busy <= ~issue_last;
        next_index <= issue_index - 5'd1;
        sweep_offset <= offset_next;
      end
    end
  end

  // labels
  always_ff @(posedge chip_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      sweep_skip <= 1'b0;
      sweep_lost <= 1'b0;
      lane_label <= '0;
      result_label <= '0;
      result_skip <= 1'b0;
      result_lost <= 1'b0;
    end else begin
      if (start) begin
        lane_label <= wait_label[0];
        sweep_skip <= wait_skip[0];
      end

      if (start) begin
        sweep_lost <= 1'b0;
      end else if (first_read_lost) begin
        sweep_lost <= 1'b1;
      end

      if (issue_last) begin
        result_label <= lane_label;
        result_skip <= sweep_skip;
        result_lost <= sweep_lost;
      end
    end
  end

  // events
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      swap_done <= 1'b0;
      eq_overrun <= 1'b0;
    end else begin
      swap_done <= swap;
      eq_overrun <= head_lost | arrival_lost | first_read_lost;
    end
  end

  start_in_range : assert property (@(posedge clk) !(start && offset_next > 3'd2));
  queue_in_order : assert property (@(posedge clk) !(wait_valid[1] && !wait_valid[0]));

endmodule

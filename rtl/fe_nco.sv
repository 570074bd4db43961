module fe_nco (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               datapath_rst_n,
  input  logic               scan_en,
  input  logic               running,
  input  logic               nco_write,
  input  logic [23:0]        nco_write_value,
  input  logic               advance,
  input  logic               correct,
  input  logic [21:0]        phase_step,
  input  logic [15:0]        frequency_step,
  input  logic               hold,
  output logic [23:0]        frequency,
  output logic signed [9:0]  cosine,
  output logic signed [9:0]  sine
);

  logic [23:0]        written;
  logic [24:0]        frequency_sum;
  logic [23:0]        frequency_stepped;
  logic [23:0]        phase;
  logic [23:0]        phase_increment;
  logic [1:0]         quadrant;
  logic [8:0]         table_cosine;
  logic [8:0]         table_sine;
  logic signed [9:0]  cosine_next;
  logic signed [9:0]  sine_next;
  logic               step_clk;

  // frequency
  assign frequency_sum = {frequency[23], frequency} + {{9{frequency_step[15]}}, frequency_step};

  always_comb begin
    if (frequency_sum[24] != frequency_sum[23]) begin
      frequency_stepped = {frequency_sum[24], {23{~frequency_sum[24]}}};
    end else begin
      frequency_stepped = frequency_sum[23:0];
    end
  end

  crt_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (nco_write | ~running | advance | correct),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  // the datapath reset reloads the written frequency, and a write wins over a loop step
  always_ff @(posedge step_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      written <= '0;
      frequency <= '0;
    end else begin
      if (nco_write) begin
        written <= nco_write_value;
        frequency <= nco_write_value;
      end else if (!running) begin
        frequency <= written;
      end else if (correct) begin
        frequency <= frequency_stepped;
      end
    end
  end

  // phase
  assign phase_increment = advance ? frequency : {{2{phase_step[21]}}, phase_step};

  always_ff @(posedge step_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      phase <= '0;
    end else if (advance || correct) begin
      phase <= phase + phase_increment;
    end
  end

  // cosine and sine from the quarter wave
  assign quadrant = phase[23:22];

  fe_cosine_table u_table (
    .index  (phase[21:16]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine_next = $signed({1'b0, table_cosine});
        sine_next = $signed({1'b0, table_sine});
      end
      2'd1: begin
        cosine_next = -$signed({1'b0, table_sine});
        sine_next = $signed({1'b0, table_cosine});
      end
      2'd2: begin
        cosine_next = -$signed({1'b0, table_cosine});
        sine_next = -$signed({1'b0, table_sine});
      end
      default: begin
        cosine_next = $signed({1'b0, table_sine});
        sine_next = -$signed({1'b0, table_cosine});
      end
    endcase
  end

  // the derotation reads cosine and sine over four cycles, so they hold meanwhile
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      cosine <= 10'sd511;
      sine <= '0;
    end else if (!hold) begin
      cosine <= cosine_next;
      sine <= sine_next;
    end
  end

  advance_alone : assert property (@(posedge clk)
    !(advance && correct));

endmodule

module of_top (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        datapath_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  sym_shift,
  input  logic        symbol_valid,
  input  logic [23:0] symbol_i,
  input  logic [23:0] symbol_q,
  input  logic [3:0]  symbol_log2_sf,
  input  logic        symbol_block_end,
  output logic        symbol_overflow,
  output logic        sym_clk,
  output logic        sym_valid,
  output logic        sym_start,
  output logic [7:0]  sym_data,
  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_background,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_error
);

  logic        pipeline_clk;
  logic        pipeline_enable;
  logic [8:0]  symbol_count;
  logic [8:0]  symbol_count_next;
  logic        block_overflow;
  logic [7:0]  block_number;
  logic        keep;
  logic        drop;
  logic        input_valid;
  logic [8:0]  input_address;
  logic [23:0] input_i;
  logic [23:0] input_q;
  logic [4:0]  input_shift;
  logic        scaled_valid;
  logic [8:0]  scaled_address;
  logic [7:0]  result_i;
  logic [7:0]  result_q;
  logic        buffer_enable;
  logic        buffer_write;
  logic [8:0]  buffer_address;
  logic [15:0] buffer_read_data;
  logic        read_request;
  logic [8:0]  read_address;
  logic        read_waiting;
  logic [8:0]  read_waiting_address;
  logic        read_wanted;
  logic        read_granted;
  logic        read_returning;
  logic        read_ready;

  // block bookkeeping
  assign keep = symbol_valid && !symbol_count[8];
  assign drop = symbol_valid && symbol_count[8];
  assign symbol_count_next = symbol_count + {8'd0, keep};

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      symbol_count <= '0;
      block_overflow <= 1'b0;
      block_number <= '0;
      symbol_overflow <= 1'b0;
      input_valid <= 1'b0;
      input_address <= '0;
      scaled_valid <= 1'b0;
      scaled_address <= '0;
    end else begin
      symbol_overflow <= drop;
      input_valid <= keep;
      input_address <= {block_number[0], symbol_count[7:0]};
      scaled_valid <= input_valid;
      scaled_address <= input_address;
      if (symbol_block_end) begin
        symbol_count <= '0;
        block_overflow <= 1'b0;
        block_number <= block_number + 8'd1;
      end else begin
        symbol_count <= symbol_count_next;
        block_overflow <= block_overflow || drop;
      end
    end
  end

  // rounding pipeline, clocked only while a symbol is in it
  assign pipeline_enable = keep || input_valid || scaled_valid;

  crt_clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      input_i <= '0;
      input_q <= '0;
      input_shift <= '0;
    end else begin
      input_i <= symbol_i;
      input_q <= symbol_q;
      input_shift <= {1'b0, symbol_log2_sf} + {1'b0, sym_shift};
    end
  end

  of_round u_round_i (
    .clk            (pipeline_clk),
    .datapath_rst_n (datapath_rst_n),
    .value          (input_i),
    .shift          (input_shift),
    .result         (result_i)
  );

  of_round u_round_q (
    .clk            (pipeline_clk),
    .datapath_rst_n (datapath_rst_n),
    .value          (input_q),
    .shift          (input_shift),
    .result         (result_q)
  );

  // symbol writes win the port, and a read waits for the next free cycle
  assign read_wanted = read_request || read_waiting;
  assign read_granted = read_wanted && !scaled_valid;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      buffer_enable <= 1'b0;
      buffer_write <= 1'b0;
      buffer_address <= '0;
      read_waiting <= 1'b0;
      read_waiting_address <= '0;
      read_returning <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      buffer_enable <= scaled_valid || read_granted;
      buffer_write <= scaled_valid;
      if (scaled_valid) begin
        buffer_address <= scaled_address;
      end else if (read_request) begin
        buffer_address <= read_address;
      end else begin
        buffer_address <= read_waiting_address;
      end

      read_waiting <= read_wanted && scaled_valid;
      if (read_request) begin
        read_waiting_address <= read_address;
      end

      read_returning <= buffer_enable && !buffer_write;
      if (read_request) begin
        read_ready <= 1'b0;
      end else if (read_returning) begin
        read_ready <= 1'b1;
      end
    end
  end

  sram_512x16 u_symbol_buffer (
    .clk             (clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enable          (buffer_enable),
    .write           (buffer_write),
    .address         (buffer_address),
    .write_data      ({result_i, result_q}),
    .read_data       (buffer_read_data),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_error      (bist_error)
  );

  of_port u_port (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .datapath_rst_n (datapath_rst_n),
    .block_close    (symbol_block_end),
    .close_block    (block_number),
    .close_overflow (block_overflow || drop),
    .close_count    (symbol_count_next),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_ready     (read_ready),
    .read_data      (buffer_read_data),
    .sym_clk        (sym_clk),
    .sym_valid      (sym_valid),
    .sym_start      (sym_start),
    .sym_data       (sym_data)
  );

endmodule

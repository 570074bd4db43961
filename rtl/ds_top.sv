module ds_top (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         datapath_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [12:0]  scr_code,
  input  logic [16:0]  scr_phase,
  input  logic         scr_write,
  output logic         code_ready,
  input  logic [15:0]  code_enable,
  input  logic [47:0]  code_log2_sf,
  input  logic [127:0] code_index,
  input  logic         chip_valid,
  input  logic [15:0]  chip_label,
  input  logic         chip_skip,
  input  logic [15:0]  chip_i,
  input  logic [15:0]  chip_q,
  output logic         block_state_valid,
  output logic [7:0]   block_state_block,
  output logic [35:0]  block_state,
  output logic [15:0]  block_frame_index,
  output logic [17:0]  frame_start_x,
  output logic         pilot_valid,
  output logic [7:0]   pilot_block,
  output logic [23:0]  pilot_i,
  output logic [23:0]  pilot_q,
  output logic         symbol_valid,
  output logic [23:0]  symbol_i,
  output logic [23:0]  symbol_q,
  output logic [3:0]   symbol_log2_sf,
  output logic         symbol_block_end,
  output logic [15:0]  block_count,
  input  logic [1:0]   bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [8:0]   bist_address,
  input  logic         bist_background,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [1:0]   bist_error
);

  logic [17:0] start_x;
  logic [17:0] start_y;
  logic [17:0] start_frame_x;
  logic [15:0] start_frame_index;
  logic        step;
  logic        code_i;
  logic        code_q;
  logic [17:0] state_x;
  logic [17:0] state_y;

  logic        fill_valid;
  logic [15:0] fill_label;
  logic [16:0] fill_i;
  logic [16:0] fill_q;
  logic [47:0] fill_data;
  logic        block_complete;

  logic [3:0]  entry;
  logic [2:0]  entry_field;
  logic [7:0]  entry_index;
  logic [5:0]  field_present;
  logic        transform_busy;
  logic        transform_buffer;
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [47:0] port_write_data;

  logic [1:0]        buffer_enable;
  logic [1:0]        buffer_write;
  logic [1:0][7:0]   buffer_address;
  logic [1:0][47:0]  buffer_write_data;
  logic [1:0][47:0]  buffer_read_data;

  // scrambling code
  ds_code_start u_code_start (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .scr_code          (scr_code),
    .scr_phase         (scr_phase),
    .scr_write         (scr_write),
    .code_ready        (code_ready),
    .start_x           (start_x),
    .start_y           (start_y),
    .start_frame_x     (start_frame_x),
    .start_frame_index (start_frame_index)
  );

  ds_code_generator u_code_generator (
    .clk               (clk),
    .datapath_rst_n    (datapath_rst_n),
    .scan_en           (scan_en),
    .start_x           (start_x),
    .start_y           (start_y),
    .start_frame_x     (start_frame_x),
    .start_frame_index (start_frame_index),
    .step              (step),
    .code_i            (code_i),
    .code_q            (code_q),
    .state_x           (state_x),
    .state_y           (state_y),
    .frame_index       (block_frame_index),
    .frame_start_x     (frame_start_x)
  );

  assign block_state = {state_x, state_y};

  // descrambled chips into the filling buffer
  ds_descrambler u_descrambler (
    .clk               (clk),
    .datapath_rst_n    (datapath_rst_n),
    .scan_en           (scan_en),
    .chip_valid        (chip_valid),
    .chip_label        (chip_label),
    .chip_skip         (chip_skip),
    .chip_i            (chip_i),
    .chip_q            (chip_q),
    .code_i            (code_i),
    .code_q            (code_q),
    .step              (step),
    .block_state_valid (block_state_valid),
    .block_state_block (block_state_block),
    .fill_valid        (fill_valid),
    .fill_label        (fill_label),
    .fill_i            (fill_i),
    .fill_q            (fill_q)
  );

  assign fill_data = {{7{fill_i[16]}}, fill_i, {7{fill_q[16]}}, fill_q};
  assign block_complete = fill_valid & (fill_label[7:0] == 8'hFF);

  // transform and read-out of the completed buffer
  ds_code_table u_code_table (
    .clk            (clk),
    .datapath_rst_n (datapath_rst_n),
    .scan_en        (scan_en),
    .code_enable    (code_enable),
    .code_log2_sf   (code_log2_sf),
    .code_index     (code_index),
    .snapshot       (block_complete),
    .entry          (entry),
    .entry_field    (entry_field),
    .entry_index    (entry_index),
    .field_present  (field_present)
  );

  ds_transform u_transform (
    .clk              (clk),
    .datapath_rst_n   (datapath_rst_n),
    .scan_en          (scan_en),
    .start            (block_complete),
    .start_buffer     (fill_label[8]),
    .start_block      (fill_label[15:8]),
    .read_data_0      (buffer_read_data[0]),
    .read_data_1      (buffer_read_data[1]),
    .entry_field      (entry_field),
    .entry_index      (entry_index),
    .field_present    (field_present),
    .entry            (entry),
    .busy             (transform_busy),
    .buffer           (transform_buffer),
    .port_enable      (port_enable),
    .port_write       (port_write),
    .port_address     (port_address),
    .port_write_data  (port_write_data),
    .symbol_valid     (symbol_valid),
    .symbol_i         (symbol_i),
    .symbol_q         (symbol_q),
    .symbol_log2_sf   (symbol_log2_sf),
    .symbol_block_end (symbol_block_end),
    .pilot_valid      (pilot_valid),
    .pilot_block      (pilot_block),
    .pilot_i          (pilot_i),
    .pilot_q          (pilot_q),
    .block_count      (block_count)
  );

  // buffer port select
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (transform_busy && transform_buffer == 1'(b)) begin
        buffer_enable[b] = port_enable;
        buffer_write[b] = port_write;
        buffer_address[b] = port_address;
        buffer_write_data[b] = port_write_data;
      end else begin
        buffer_enable[b] = fill_valid & (fill_label[8] == 1'(b));
        buffer_write[b] = 1'b1;
        buffer_address[b] = fill_label[7:0];
        buffer_write_data[b] = fill_data;
      end
    end
  end

  sram_256x48 u_buffer_0 (
    .clk             (clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enable          (buffer_enable[0]),
    .write           (buffer_write[0]),
    .address         (buffer_address[0]),
    .write_data      (buffer_write_data[0]),
    .read_data       (buffer_read_data[0]),
    .bist_select     (bist_select[0]),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_error      (bist_error[0])
  );

  sram_256x48 u_buffer_1 (
    .clk             (clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enable          (buffer_enable[1]),
    .write           (buffer_write[1]),
    .address         (buffer_address[1]),
    .write_data      (buffer_write_data[1]),
    .read_data       (buffer_read_data[1]),
    .bist_select     (bist_select[1]),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_error      (bist_error[1])
  );

  // buffer invariants
  buffer_overrun : assert property (@(posedge clk)
    !(fill_valid && transform_busy && fill_label[8] == transform_buffer));

  transform_overlap : assert property (@(posedge clk)
    !(block_complete && transform_busy));

endmodule

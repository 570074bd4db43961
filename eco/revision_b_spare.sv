// Revision B's own logic, cut from the frozen netlist at the D pins of read_word[7:0]. Those pins take
// read_stage ? read_value : read_word, and the old read value is 0 at 0x1C and 0x1D, so the new terms are
// ORed onto the existing D nets behind read_stage.
module revision_b_spare (
  input  logic       clk,
  input  logic       datapath_rst_n,
  input  logic       scan_en,
  input  logic       fifo_overflow,
  input  logic       read_stage,
  input  logic [6:0] read_address_core,
  input  logic [7:0] read_word_d,
  output logic [7:0] read_word_d_eco
);

  logic [7:0] drop_count;
  logic       revision_read;
  logic       drop_count_read;

  rf_drop_counter u_drop_counter (
    .clk            (clk),
    .datapath_rst_n (datapath_rst_n),
    .scan_en        (scan_en),
    .drop           (fifo_overflow),
    .count          (drop_count)
  );

  // new read mux terms
  assign revision_read = read_stage & (read_address_core == 7'h1c);
  assign drop_count_read = read_stage & (read_address_core == 7'h1d);
  assign read_word_d_eco[0] = read_word_d[0] | revision_read | (drop_count_read & drop_count[0]);
  assign read_word_d_eco[7:1] = read_word_d[7:1] | ({7{drop_count_read}} & drop_count[7:1]);

endmodule

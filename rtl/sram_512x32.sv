module sram_512x32 (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              write,
  input  logic [8:0]        address,
  input  logic [31:0]       write_data,
  output logic [31:0]       read_data,
  input  logic              bist_select,
  input  logic              bist_enable,
  input  logic              bist_write,
  input  logic [8:0]        bist_address,
  input  logic              bist_background,
  input  logic              bist_check,
  input  logic              bist_expect,
  output logic              bist_error
);

  logic              macro_enable;
  logic              macro_read;
  logic              bist_mode;
  logic              bist_macro_enable;
  logic              bist_read;
  logic [31:0]       macro_dout;
  logic              read_pending;
  logic              read_clk;

  // test mode keeps every enable low, so a scan pattern cannot switch A_BIST_EN under an access
  assign macro_enable = enable & ~test_mode;
  assign macro_read = enable & ~write;
  assign bist_mode = bist_select & ~test_mode;
  assign bist_macro_enable = bist_enable & bist_select & ~test_mode;
  assign bist_read = bist_enable & ~bist_write;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (macro_read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_macro_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address[8:0]),
    .A_BIST_DIN  ({32{bist_background}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // output register at the macro pins
  always_ff @(posedge clk) begin
    read_pending <= (macro_enable & macro_read) | (bist_macro_enable & bist_read);
  end

  crt_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_dout;
  end

  // background compare
  always_ff @(posedge clk) begin
    bist_error <= bist_check & bist_select & (read_data != {32{bist_expect}});
  end

endmodule

// Functional models of the kit cells that the RTL instantiates, after their Liberty functions, for the
// revision B bench. The kit's own Verilog declares pad pins inout, which Verilator will not drive from a
// top-level input, and its flop and latch primitives make the bench build many times slower.
module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  output wire pad,
  input  wire c2p
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_inv_2 (
  input  wire A,
  output wire Y
);
  assign Y = ~A;
endmodule

module sg13g2_mux2_1 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_2 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_tielo (
  output wire L_LO
);
  assign L_LO = 1'b0;
endmodule

// the enable is taken while CLK is low
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;
endmodule

// with both controls low the set wins, as in the Liberty model
module sg13g2_sdfbbp_1 (
  input  wire CLK,
  input  wire D,
  input  wire SCD,
  input  wire SCE,
  input  wire SET_B,
  input  wire RESET_B,
  output wire Q,
  output wire Q_N
);
  logic state;

  always_ff @(posedge CLK or negedge SET_B or negedge RESET_B) begin
    if (!SET_B) begin
      state <= 1'b1;
    end else if (!RESET_B) begin
      state <= 1'b0;
    end else begin
      state <= SCE ? SCD : D;
    end
  end

  assign Q = state;
  assign Q_N = ~state;
endmodule

module \$_DFF_PN0_ (
  input  D,
  input  C,
  input  R,
  output Q
);
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (
    .CLK     (C),
    .D       (D),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .RESET_B (R),
    .Q       (Q)
  );
endmodule

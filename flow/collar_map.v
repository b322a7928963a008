// ----------------------------------------------------------------------------
// collar_map.v
// Map of an SRAM collar multiplexer onto one AND-OR gate
// ----------------------------------------------------------------------------

// Y = S ? B : A as (A & !S) | (B & S). The select inverter is shared by all
// multiplexers of one collar once ABC has merged the copies, so the
// functional value passes one gate to the SRAM pin.
module \$_MUX_ (
  input  A,
  input  B,
  input  S,
  output Y
);

  wire select_n;

  \$_NOT_ select_inverter (
    .A (S),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .A1 (A),
    .A2 (select_n),
    .B1 (B),
    .B2 (S),
    .Y  (Y)
  );

endmodule

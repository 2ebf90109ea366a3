// ----------------------------------------------------------------------------
// clock_mux.v : functional or test clock select for ctl_clk
// ----------------------------------------------------------------------------

module clock_mux (
  input  clock0,
  input  clock1,
  input  select,
  output clock_out
);

  wire select_low;

  assign select_low = ~select;

  // The select is one kit cell, so that the clock tree starts at its output pin.
  // No glitch protection is needed, since the select moves only when the tester
  // enters or leaves shift mode and both resets are applied after it leaves.
  AO22x2_ASAP7_75t_R u_select (
    .A1 (clock0),
    .A2 (select_low),
    .B1 (clock1),
    .B2 (select),
    .Y  (clock_out)
  );

endmodule

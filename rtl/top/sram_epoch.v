// ----------------------------------------------------------------------------
// sram_epoch.v : epoch table macro with BIST access
// ----------------------------------------------------------------------------

module sram_epoch (
  input          clk,
  input          enable,
  input          write,
  input  [5:0]   address,
  input  [255:0] write_data,
  output [255:0] read_data,
  input          bist_select,
  input          bist_enable,
  input          bist_write,
  input  [5:0]   bist_address,
  input          bist_data,
  input          bist_expect,
  output         bist_mismatch
);

  wire         macro_enable;
  wire         macro_write;
  wire [5:0]   macro_address;
  wire [255:0] macro_data;

  // BIST multiplexers
  assign macro_enable  = bist_select ? bist_enable  : enable;
  assign macro_write   = bist_select ? bist_write   : write;
  assign macro_address = bist_select ? bist_address : address;
  assign macro_data    = bist_select ? {256{bist_data}} : write_data;

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .wd_in   (macro_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .ce_in   (macro_enable),
    .clk     (clk)
  );

  // read compare
  assign bist_mismatch = |(read_data ^ {256{bist_expect}});

endmodule

// ----------------------------------------------------------------------------
// sram_way.v : way table macro with test multiplexers
// ----------------------------------------------------------------------------

module sram_way (
  input         clk,

  input         enable,
  input         write,
  input  [7:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data,

  input         bist_select,
  input         bist_enable,
  input         bist_write,
  input  [7:0]  bist_address,
  input  [63:0] bist_data
);

  wire        macro_enable;
  wire        macro_write;
  wire [7:0]  macro_address;
  wire [63:0] macro_data;

  assign macro_enable  = bist_select ? bist_enable  : enable;
  assign macro_write   = bist_select ? bist_write   : write;
  assign macro_address = bist_select ? bist_address : address;
  assign macro_data    = bist_select ? bist_data    : write_data;

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .wd_in   (macro_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .ce_in   (macro_enable),
    .clk     (clk)
  );

endmodule

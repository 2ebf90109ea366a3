// ----------------------------------------------------------------------------
// sram_path.v : path record macro with test multiplexers
// ----------------------------------------------------------------------------

module sram_path (
  input         clk,

  input         read_enable,
  input  [6:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [6:0]  write_address,
  input  [63:0] write_data,
  input  [63:0] write_mask,

  input         bist_select,
  input         bist_read_enable,
  input  [6:0]  bist_read_address,
  input         bist_write_enable,
  input  [6:0]  bist_write_address,
  input  [63:0] bist_data
);

  wire        macro_read_enable;
  wire [6:0]  macro_read_address;
  wire        macro_write_enable;
  wire [6:0]  macro_write_address;
  wire [63:0] macro_data;
  wire [63:0] macro_mask;

  // the test side always writes whole words
  assign macro_read_enable   = bist_select ? bist_read_enable   : read_enable;
  assign macro_read_address  = bist_select ? bist_read_address  : read_address;
  assign macro_write_enable  = bist_select ? bist_write_enable  : write_enable;
  assign macro_write_address = bist_select ? bist_write_address : write_address;
  assign macro_data          = bist_select ? bist_data          : write_data;
  assign macro_mask          = bist_select ? {64{1'b1}}         : write_mask;

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (macro_data),
    .raddr_in  (macro_read_address),
    .waddr_in  (macro_write_address),
    .wmask_in  (macro_mask),
    .wen_in    (macro_write_enable),
    .ren_in    (macro_read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule

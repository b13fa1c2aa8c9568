// One swath buffer, a single-port 256 x 64 macro shared by the write unit and the read unit.
module swath_buffer (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // PORT SHARING
  // The sequencer never reads a set while it is written, so the two requests never meet.
  logic       chip_enable;
  logic [7:0] address;

  assign chip_enable = read_enable | write_enable;
  assign address     = write_enable ? write_address : read_address;

  // MACRO
  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule

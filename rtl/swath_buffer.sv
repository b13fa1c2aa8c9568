// One swath buffer, a single-port 256 x 64 macro shared by the write unit and the read unit.
module swath_buffer (
  input  logic        clk,
  input  logic        scan_en,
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

  // MACRO CLOCK GATE
  // The macro's clock pin draws its full energy at every edge, enabled or not, so it is clocked only for an access.
  logic ram_clk;

  clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  // MACRO
  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (ram_clk),
    .ce_in   (chip_enable)
  );

endmodule

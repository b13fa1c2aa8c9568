// Tile stream intake, framing and swath-buffer writes.
module write_unit
  import kohuhu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,            // port register of rst_n, for s_tile_tready only
  input  logic        scan_en,

  // TILE STREAM
  input  logic        s_tile_tvalid,
  output logic        s_tile_tready,
  input  logic [63:0] s_tile_tdata,
  input  logic        s_tile_tlast,

  // SET STATE
  input  logic [1:0]  set_full,
  input  logic        read_valid,          // read presented at the coming edge
  input  logic        read_set,

  // SWATH BUFFER WRITES
  output logic [7:0]  write_enable,        // one per macro, 4 * set + die / 2
  output logic [7:0]  write_address,
  output logic [63:0] write_data,

  // TILE EVENTS AND STATUS
  output logic        tile_complete,
  output logic        tile_complete_set,
  output logic        tile_discarded,
  output logic        discarding,
  output logic        tile_open
);

  localparam int BEAT_BITS    = $clog2(TILE_BEATS);
  localparam int ADDRESS_BITS = 1 + $clog2(DIE_BEATS);

  // STAGE STATE
  logic                 main_valid;
  logic [63:0]          main_data;
  logic                 main_last;
  logic                 spare_valid;
  logic [63:0]          spare_data;
  logic                 spare_last;
  logic                 write_valid;
  logic                 write_final;
  logic                 write_set;
  logic [1:0]           write_macro;
  logic [BEAT_BITS-1:0] beat_count;
  logic                 dropping;
  logic                 fill_set;

  // WRITE FIRE
  // A write goes to the macro when its set has no tile waiting to be read and the read presented at this edge
  // is of the other set, so a set can be written from the cycle after its last read.
  logic write_fire;
  logic write_free;

  assign write_fire = write_valid & !set_full[write_set] & !(read_valid & read_set == write_set);
  assign write_free = !write_valid | write_fire;

  // FRAMING
  logic accept;
  logic main_take;
  logic main_load;
  logic last_beat;
  logic good_last;
  logic early_last;
  logic missing_last;
  logic write_load;

  assign accept       = s_tile_tvalid & s_tile_tready;
  assign main_take    = main_valid & (dropping | write_free);
  assign main_load    = !main_valid | main_take;
  assign last_beat    = beat_count == BEAT_BITS'(TILE_BEATS - 1);
  assign good_last    = main_last & last_beat;
  assign early_last   = main_last & !last_beat;
  assign missing_last = !main_last & last_beat;
  assign write_load   = main_take & !dropping & !early_last & !missing_last;

  logic framing_clk;

  clock_gate u_framing_gate (
    .clk         (clk),
    .enable      (main_take | rst),
    .test_enable (scan_en),
    .gated_clk   (framing_clk)
  );

  always_ff @(posedge framing_clk) begin
    if (rst) begin
      beat_count <= '0;
      dropping   <= 1'b0;
      fill_set   <= 1'b0;
    end
    else begin
      beat_count <= (dropping | main_last | last_beat) ? '0 : beat_count + 1'b1;
      dropping   <= dropping ? !main_last : missing_last;
      fill_set   <= fill_set ^ (!dropping & good_last);
    end
  end

  assign tile_discarded = main_take & !dropping & (early_last | missing_last);
  assign discarding     = dropping;
  assign tile_open      = write_valid | beat_count != '0;

  // INPUT SKID
  // s_tile_tready is registered, so the spare register takes the beat accepted while the main register waits.
  logic main_bank_clk;
  logic spare_bank_clk;
  logic spare_valid_next;

  assign spare_valid_next = spare_valid ? !main_load : accept & !main_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      main_valid  <= main_load ? spare_valid | accept : 1'b1;
      spare_valid <= spare_valid_next;
    end
  end

  // Ready falls from the second edge at which rst_n is sampled low, ahead of the reset tree.
  always_ff @(posedge clk) begin
    if (port_rst | rst)
      s_tile_tready <= 1'b0;
    else
      s_tile_tready <= !spare_valid_next;
  end

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load & (spare_valid | accept) | rst),
    .test_enable (scan_en),
    .gated_clk   (main_bank_clk)
  );

  always_ff @(posedge main_bank_clk) begin
    main_data <= spare_valid ? spare_data : s_tile_tdata;
    main_last <= spare_valid ? spare_last : s_tile_tlast;
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (accept & !main_load | rst),
    .test_enable (scan_en),
    .gated_clk   (spare_bank_clk)
  );

  always_ff @(posedge spare_bank_clk) begin
    spare_data <= s_tile_tdata;
    spare_last <= s_tile_tlast;
  end

  // WRITE REGISTER
  // Die d, beat b goes to macro d / 2 of the set at address (d mod 2) * 128 + b, which are the beat count's
  // upper two bits and lower eight bits.
  logic write_bank_clk;

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= write_load | (write_valid & !write_fire);
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load | rst),
    .test_enable (scan_en),
    .gated_clk   (write_bank_clk)
  );

  always_ff @(posedge write_bank_clk) begin
    write_data    <= main_data;
    write_address <= beat_count[ADDRESS_BITS-1:0];
    write_macro   <= beat_count[BEAT_BITS-1:ADDRESS_BITS];
    write_set     <= fill_set;
    write_final   <= good_last;
  end

  for (genvar macro = 0; macro < 8; macro++) begin : g_write_enable
    assign write_enable[macro] = write_fire & write_set == 1'(macro / 4) & write_macro == 2'(macro % 4);
  end

  assign tile_complete     = write_fire & write_final;
  assign tile_complete_set = write_set;

endmodule

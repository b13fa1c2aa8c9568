// Mask buffer with its read, gather and write logic, holding each pass's die masks for the next pass.
module mask_unit
  import kohuhu_pkg::*;
#(
  localparam int INDEX_BITS = TAG_WIDTH - 1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       stall_next,

  // READ PRESENTED AT THE COMING EDGE
  input  logic                       read_valid,
  input  logic [1:0]                 read_pass,
  input  logic [INDEX_BITS-1:0]      read_index,

  // READ WHOSE DATA IS ON THE MACRO OUTPUTS
  input  logic                       current_valid,
  input  logic [1:0]                 current_pass,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [INDEX_BITS-1:0]      current_index,       // slot bits only
  /* verilator lint_on UNUSEDSIGNAL */

  // LANE ENTRY
  input  logic                       entry_first_pass,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAG_WIDTH-1:0]       entry_tag,           // slot bits only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0][7:0]      entry_mask,

  // LANE MASK OUTPUTS
  input  logic                       mask_valid,
  input  logic [LANES-1:0][7:0]      mask_bits,
  input  logic [TAG_WIDTH-1:0]       mask_tag,
  input  logic                       mask_last
);

  // A word holds the masks of 32 positions, position i in bits [8i+7:8i], and serves SLOTS lane cycles.
  localparam int SLOTS      = 32 / LANES;
  localparam int SLOT_BITS  = $clog2(SLOTS);
  localparam int SLOT_WIDTH = 8 * LANES;

  // The last slot of a word is gathered LANE_MASK_LATENCY + 4 edges after its read index was presented, and the
  // word is written at the next unstalled edge. Neither edge may be the read of a word, at slot 1.
  if ((LANE_MASK_LATENCY + 3) % SLOTS == 1 || (LANE_MASK_LATENCY + 4) % SLOTS == 1) begin : g_phase_check
    $error("mask write meets a mask read for LANE_MASK_LATENCY %0d", LANE_MASK_LATENCY);
  end

  // STALL COPY
  logic stall;

  always_ff @(posedge clk) begin
    stall <= rst ? 1'b0 : stall_next;
  end

  // MASK READ
  // A pass reads the half that the pass before wrote, each word with the read of its second slot, so it lands
  // in the read register at the edge at which the previous word's last slot enters the lanes. Pass 1 reads nothing.
  logic                  mask_read;
  logic [5:0]            read_address;
  logic                  read_capture;
  logic [255:0]          read_data;
  logic [255:0]          read_word;
  logic                  read_clk;

  assign mask_read    = read_valid & read_pass != 2'd0 & read_index[SLOT_BITS-1:0] == SLOT_BITS'(1);
  assign read_address = {!read_pass[0], read_index[INDEX_BITS-1:SLOT_BITS]};
  assign read_capture = !stall & current_valid & current_pass != 2'd0 & current_index[SLOT_BITS-1:0] == SLOT_BITS'(1);

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_capture | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_data;
  end

  // LANE MASKS
  logic [SLOT_BITS-1:0] entry_slot;

  assign entry_slot = entry_tag[SLOT_BITS-1:0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_entry
    assign entry_mask[lane] = entry_first_pass ? 8'hFF : read_word[8 * (LANES * entry_slot + lane) +: 8];
  end

  // GATHER
  // Slot s collects the new masks of every lane for the word's s-th lane cycle. The last pass writes nothing.
  logic                      gather;
  logic [SLOT_BITS-1:0]      mask_slot;
  logic [SLOTS-1:0][SLOT_WIDTH-1:0] gather_word;

  assign gather    = !stall & mask_valid & !mask_last;
  assign mask_slot = mask_tag[SLOT_BITS-1:0];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                  slot_clk;
    logic [SLOT_WIDTH-1:0] slot_bits;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (gather & mask_slot == SLOT_BITS'(slot) | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_bits <= mask_bits;
    end

    assign gather_word[slot] = slot_bits;
  end

  // MASK WRITE
  // The gather register is written as it stands at the edge after its last slot loads, at a fixed phase of the
  // word period. The next word's first slot loads at that same edge, so no separate write register is needed.
  logic       word_complete;
  logic       write_pending;
  logic [5:0] write_address;
  logic       address_clk;

  assign word_complete = gather & mask_slot == SLOT_BITS'(SLOTS - 1);

  always_ff @(posedge clk) begin
    if (rst)
      write_pending <= 1'b0;
    else if (!stall)
      write_pending <= word_complete;
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (word_complete | rst),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_address <= {mask_tag[INDEX_BITS], mask_tag[INDEX_BITS-1:SLOT_BITS]};
  end

  // MACRO CLOCK GATE
  // The macro's clock pin draws its full energy at every edge, enabled or not, so it is clocked only for an access.
  logic chip_enable;
  logic ram_clk;

  assign chip_enable = mask_read | write_pending;

  clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  // MACRO
  fakeram7_64x256 u_ram (
    .rd_out  (read_data),
    .addr_in (write_pending ? write_address : read_address),
    .we_in   (write_pending),
    .wd_in   (gather_word),
    .clk     (ram_clk),
    .ce_in   (chip_enable)
  );

endmodule

// Swath-buffer read schedule, word capture, die alignment and lane entry.
module read_unit
  import kohuhu_pkg::*;
#(
  localparam int INDEX_BITS = TAG_WIDTH - 1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        stall_next,

  // READ PRESENTED AT THE COMING EDGE
  input  logic                        read_valid,
  input  logic                        read_set,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [INDEX_BITS-1:0]       read_index,      // slice bits select at the capture
  /* verilator lint_on UNUSEDSIGNAL */

  // READ WHOSE DATA IS ON THE MACRO OUTPUTS
  input  logic                        current_valid,
  input  logic                        current_set,
  input  logic [1:0]                  current_pass,
  input  logic                        current_last,
  input  logic [INDEX_BITS-1:0]       current_index,

  // RECIPES
  input  logic [1:0][2:0][K_BITS-1:0] set_k,

  // SWATH BUFFERS
  output logic [1:0]                  read_enable,     // one per set
  output logic [7:0]                  read_address,
  input  logic [7:0][63:0]            read_data,       // macro 4 * set + die / 2

  // LANE ENTRY
  output logic                        entry_valid,
  output logic [LANES-1:0][63:0]      entry_pixels,
  output logic [K_BITS-1:0]           entry_k,
  output logic                        entry_last,
  output logic                        entry_first_pass,
  output logic [TAG_WIDTH-1:0]        entry_tag
);

  // Every read serves two cycles of the lanes, so it returns 16 bits per lane of each die's word.
  localparam int SLICE_BITS   = 16 * LANES;
  localparam int SLICES       = 64 / SLICE_BITS;
  localparam int SLICE_SELECT = $clog2(SLICES);
  localparam int BUFFERS      = DIES / 2;

  // STALL COPY
  logic stall;

  always_ff @(posedge clk) begin
    stall <= rst ? 1'b0 : stall_next;
  end

  // READ SCHEDULE
  // Every macro of the read set is read in every cycle, the earlier die at even indices and the later die at odd
  // ones. Index i reads the word and slice that the lanes take at indices i and i ^ 1.
  assign read_enable[0] = read_valid & !read_set;
  assign read_enable[1] = read_valid & read_set;
  assign read_address   = {read_index[0], read_index[INDEX_BITS-1:1+SLICE_SELECT]};

  // WORD CAPTURE AND ALIGNMENT
  // The earlier die's slice waits in the capture register for one cycle, then moves to the aligned register as
  // the later die's slice is captured, and both hold for the two cycles of their pairs.
  logic [SLICE_SELECT-1:0]                current_slice;
  logic [BUFFERS-1:0][SLICE_BITS-1:0]     current_words;
  logic [BUFFERS-1:0][SLICE_BITS-1:0]     capture_earlier;
  logic [BUFFERS-1:0][SLICE_BITS-1:0]     aligned_earlier;
  logic [BUFFERS-1:0][SLICE_BITS-1:0]     aligned_later;
  logic                                   capture_clk;
  logic                                   align_clk;

  assign current_slice = current_index[SLICE_SELECT:1];

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_select
    logic [63:0] word;

    assign word                  = current_set ? read_data[BUFFERS + buffer] : read_data[buffer];
    assign current_words[buffer] = word[SLICE_BITS * current_slice +: SLICE_BITS];
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (!stall & current_valid & !current_index[0] | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_earlier <= current_words;
  end

  clock_gate u_align_gate (
    .clk         (clk),
    .enable      (!stall & current_valid & current_index[0] | rst),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    aligned_earlier <= capture_earlier;
    aligned_later   <= current_words;
  end

  // CONTROL DELAY
  // Two stages carry the read's pass and index beside the capture and the alignment.
  logic                  capture_valid;
  logic                  capture_set;
  logic [1:0]            capture_pass;
  logic                  capture_last;
  logic [INDEX_BITS-1:0] capture_index;
  logic                  align_valid;
  logic                  align_set;
  logic [1:0]            align_pass;
  logic                  align_last;
  logic [INDEX_BITS-1:0] align_index;
  logic                  control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!stall | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      align_valid   <= 1'b0;
    end
    else begin
      capture_valid <= current_valid;
      align_valid   <= capture_valid;
    end
    capture_set   <= current_set;
    capture_pass  <= current_pass;
    capture_last  <= current_last;
    capture_index <= current_index;
    align_set     <= capture_set;
    align_pass    <= capture_pass;
    align_last    <= capture_last;
    align_index   <= capture_index;
  end

  // LANE ENTRY
  // Lane l takes position LANES * index + l, die 2b from the aligned earlier slice and die 2b + 1 from the later.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
      assign entry_pixels[lane][16 * buffer +: 8]     = aligned_earlier[buffer][8 * (LANES * align_index[0] + lane) +: 8];
      assign entry_pixels[lane][16 * buffer + 8 +: 8] = aligned_later[buffer][8 * (LANES * align_index[0] + lane) +: 8];
    end
  end

  logic [2:0][K_BITS-1:0] align_recipe;

  assign align_recipe = align_set ? set_k[1] : set_k[0];

  always_comb begin
    case (align_pass)
      2'd1:    entry_k = align_recipe[1];
      2'd2:    entry_k = align_recipe[2];
      default: entry_k = align_recipe[0];
    endcase
  end

  assign entry_valid      = align_valid;
  assign entry_last       = align_last;
  assign entry_first_pass = align_pass == 2'd0;
  assign entry_tag        = {align_pass[0], align_index};

endmodule

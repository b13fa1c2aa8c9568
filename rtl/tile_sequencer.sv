// Set states, pass and pair counters, per-set recipes and core events.
module tile_sequencer
  import kohuhu_pkg::*;
#(
  localparam int INDEX_BITS = TAG_WIDTH - 1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       stall_next,

  // COMMITTED RECIPE
  input  logic [1:0]                 recipe_passes,
  input  logic [K_BITS-1:0]          recipe_k1,
  input  logic [K_BITS-1:0]          recipe_k2,
  input  logic [K_BITS-1:0]          recipe_k3,

  // UNIT EVENTS
  input  logic                       tile_complete,
  input  logic                       tile_complete_set,
  input  logic                       tile_discarded,
  input  logic                       tile_open,
  input  logic                       tile_done,

  // READ PRESENTED AT THE COMING EDGE
  output logic                       read_valid,
  output logic                       read_set,
  output logic [1:0]                 read_pass,
  output logic [INDEX_BITS-1:0]      read_index,

  // READ WHOSE DATA IS ON THE MACRO OUTPUTS
  output logic                       current_valid,
  output logic                       current_set,
  output logic [1:0]                 current_pass,
  output logic                       current_last,
  output logic [INDEX_BITS-1:0]      current_index,

  // SET STATE AND RECIPES
  output logic [1:0]                 set_full,
  output logic [1:0][2:0][K_BITS-1:0] set_k,

  // REGISTER FILE
  input  logic                       axil_toggle,
  output logic                       axil_edge_next,
  output logic                       tile_discarded_event,
  output logic [15:0]                tiles_discarded,
  output logic                       core_busy
);

  localparam int UNITS = POSITIONS / LANES;

  // STALL COPY
  logic stall;

  always_ff @(posedge clk) begin
    stall <= rst ? 1'b0 : stall_next;
  end

  // READ DESCRIPTORS
  // The current read is the one presented at the last edge. During a stall it is presented again, so the macro
  // outputs still hold its data when the pipeline moves on.
  logic                  next_valid;
  logic                  next_set;
  logic [1:0]            next_pass;
  logic                  next_last;
  logic [INDEX_BITS-1:0] next_index;
  logic                  read_pointer;         // set of the next tile to start
  logic [1:0][1:0]       set_passes;

  logic                  end_of_pass;
  logic                  start_ready;
  logic                  first_read;
  logic                  final_read;

  assign end_of_pass = next_index == INDEX_BITS'(UNITS - 1);
  assign start_ready = set_full[read_pointer] | (tile_complete & tile_complete_set == read_pointer);
  assign first_read  = next_valid & next_pass == 2'd0 & next_index == '0;
  assign final_read  = next_valid & next_last & end_of_pass;

  logic descriptor_clk;

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (!stall | rst),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
      read_pointer  <= 1'b0;
    end
    else begin
      current_valid <= next_valid;
      current_set   <= next_set;
      current_pass  <= next_pass;
      current_last  <= next_last;
      current_index <= next_index;

      if (next_valid & !end_of_pass) begin
        next_index <= next_index + 1'b1;
      end
      else if (next_valid & !next_last) begin
        next_pass  <= next_pass + 1'b1;
        next_last  <= next_pass + 2'd2 == set_passes[next_set];
        next_index <= '0;
      end
      else begin
        next_valid   <= start_ready;
        next_set     <= read_pointer;
        next_pass    <= 2'd0;
        next_last    <= 1'b0;
        next_index   <= '0;
        read_pointer <= read_pointer ^ start_ready;
      end
    end
  end

  assign read_valid = stall ? current_valid : next_valid;
  assign read_set   = stall ? current_set : next_set;
  assign read_pass  = stall ? current_pass : next_pass;
  assign read_index = stall ? current_index : next_index;

  // SET STATE
  // A set is full from the write of its tile's last beat to the presentation of its last read.
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic filled;
    logic released;
    logic latch;
    logic                   recipe_clk;
    logic [1:0]             passes;
    logic [2:0][K_BITS-1:0] k;

    assign filled   = tile_complete & tile_complete_set == 1'(set);
    assign released = !stall & final_read & next_set == 1'(set);
    assign latch    = !stall & first_read & next_set == 1'(set);

    always_ff @(posedge clk) begin
      if (rst)
        set_full[set] <= 1'b0;
      else
        set_full[set] <= filled | (set_full[set] & !released);
    end

    // The recipe is latched at the first read of the tile's pass 1.
    clock_gate u_recipe_gate (
      .clk         (clk),
      .enable      (latch | rst),
      .test_enable (scan_en),
      .gated_clk   (recipe_clk)
    );

    always_ff @(posedge recipe_clk) begin
      passes <= recipe_passes;
      k      <= {recipe_k3, recipe_k2, recipe_k1};
    end

    assign set_passes[set] = passes;
    assign set_k[set]      = k;
  end

  // BUSY
  // Tiles from the write of their last beat to the handshake of their last result beat, three at most.
  logic [1:0] tiles_held;

  always_ff @(posedge clk) begin
    if (rst)
      tiles_held <= 2'd0;
    else
      tiles_held <= tiles_held + 2'(tile_complete) - 2'(tile_done);
  end

  assign core_busy = tiles_held != 2'd0 | tile_open;

  // AXIL_CLK EDGES
  // The toggle inverts at every axil_clk edge, so the coming clk edge is an axil_clk edge exactly when the toggle
  // still equals the copy taken at the last clk edge. A toggle held in axil reset marks every edge.
  logic toggle_seen;

  always_ff @(posedge clk) begin
    toggle_seen <= axil_toggle;
  end

  assign axil_edge_next = axil_toggle == toggle_seen;

  // DISCARD EVENT AND COUNTER
  logic count_clk;

  always_ff @(posedge clk) begin
    if (rst)
      tile_discarded_event <= 1'b0;
    else
      tile_discarded_event <= tile_discarded | (tile_discarded_event & !axil_edge_next);
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (tile_discarded | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst)
      tiles_discarded <= 16'd0;
    else
      tiles_discarded <= tiles_discarded + 16'd1;
  end

endmodule

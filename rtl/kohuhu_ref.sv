// Top of kohuhu-ref, the sigma-clipped multi-die reference builder of one sensor tap.
module kohuhu_ref
  import kohuhu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,

  // TILE STREAM
  input  logic        s_tile_tvalid,
  output logic        s_tile_tready,
  input  logic [63:0] s_tile_tdata,
  input  logic        s_tile_tlast,

  // RESULT STREAM
  output logic        m_res_tvalid,
  input  logic        m_res_tready,
  output logic [95:0] m_res_tdata,
  output logic        m_res_tlast,

  // AXI4-LITE SLAVE
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  s_axil_wstrb,        // every write writes the whole register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  // SCAN
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,             // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int INDEX_BITS = TAG_WIDTH - 1;
  localparam int LEAVES     = 5 + LANES;

  // CORE RESET TREE
  // The port register drives only the two stream handshake registers, which must fall at the second edge at
  // which rst_n is sampled low. Everything else resets from a leaf two stages further on.
  localparam int WRITE_LEAF     = 0;
  localparam int READ_LEAF      = 1;
  localparam int MASK_LEAF      = 2;
  localparam int SEQUENCER_LEAF = 3;
  localparam int RESULT_LEAF    = 4;
  localparam int LANE_LEAF      = 5;

  logic              core_port_rst;
  logic              core_tree_rst;
  logic [LEAVES-1:0] core_rst;

  always_ff @(posedge clk) begin
    core_port_rst <= !rst_n;
    core_tree_rst <= core_port_rst;
  end

  // Each leaf is a separate kept process, since synthesis would otherwise merge the leaves into one register.
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_core_leaf
    (* keep *) always_ff @(posedge clk) begin
      core_rst[leaf] <= core_tree_rst;
    end
  end

  // REGISTER RESET
  // The register file's handshake outputs must fall at the second axil_clk edge at which axil_rst_n is sampled
  // low, and its single reset input has to come straight from the port register for that.
  logic axil_port_rst;

  always_ff @(posedge axil_clk) begin
    axil_port_rst <= !axil_rst_n;
  end

  // SCAN
  assign scan_out = '0;

  // INTERCONNECT
  logic                              stall_next;
  logic [1:0]                        recipe_passes;
  logic [K_BITS-1:0]                 recipe_k1;
  logic [K_BITS-1:0]                 recipe_k2;
  logic [K_BITS-1:0]                 recipe_k3;
  logic                              axil_toggle;
  logic                              axil_edge_next;
  logic                              tile_complete;
  logic                              tile_complete_set;
  logic                              tile_discarded;
  logic                              tile_discarded_event;
  logic [15:0]                       tiles_discarded;
  logic                              discarding;
  logic                              tile_open;
  logic                              tile_done;
  logic                              tile_done_event;
  logic [15:0]                       tiles_done;
  logic                              core_busy;
  logic                              read_valid;
  logic                              read_set;
  logic [1:0]                        read_pass;
  logic [INDEX_BITS-1:0]             read_index;
  logic                              current_valid;
  logic                              current_set;
  logic [1:0]                        current_pass;
  logic                              current_last;
  logic [INDEX_BITS-1:0]             current_index;
  logic [1:0]                        set_full;
  logic [1:0][2:0][K_BITS-1:0]       set_k;
  logic [1:0]                        read_enable;
  logic [7:0]                        read_address;
  logic [7:0][63:0]                  read_data;
  logic [7:0]                        write_enable;
  logic [7:0]                        write_address;
  logic [63:0]                       write_data;
  logic                              entry_valid;
  logic [LANES-1:0][63:0]            entry_pixels;
  logic [LANES-1:0][7:0]             entry_mask;
  logic [K_BITS-1:0]                 entry_k;
  logic                              entry_last;
  logic                              entry_first_pass;
  logic [TAG_WIDTH-1:0]              entry_tag;
  logic [LANES-1:0][7:0]             mask_bits;
  logic [LANES-1:0][FIELD_BITS-1:0]  result;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]                  mask_valid;          // lane 0 serves all lanes
  logic [LANES-1:0][TAG_WIDTH-1:0]   mask_tag;
  logic [LANES-1:0]                  mask_last;
  logic [LANES-1:0]                  result_valid;
  logic [LANES-1:0][TAG_WIDTH-1:0]   result_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  // WRITE UNIT
  write_unit u_write_unit (
    .clk               (clk),
    .rst               (core_rst[WRITE_LEAF]),
    .port_rst          (core_port_rst),
    .scan_en           (scan_en),
    .s_tile_tvalid     (s_tile_tvalid),
    .s_tile_tready     (s_tile_tready),
    .s_tile_tdata      (s_tile_tdata),
    .s_tile_tlast      (s_tile_tlast),
    .set_full          (set_full),
    .read_valid        (read_valid),
    .read_set          (read_set),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .tile_complete     (tile_complete),
    .tile_complete_set (tile_complete_set),
    .tile_discarded    (tile_discarded),
    .discarding        (discarding),
    .tile_open         (tile_open)
  );

  // SWATH BUFFERS
  // Buffer 4s + b of set s holds dies 2b and 2b + 1.
  for (genvar buffer = 0; buffer < 8; buffer++) begin : g_swath
    swath_buffer u_swath_buffer (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[buffer / 4]),
      .read_address  (read_address),
      .write_enable  (write_enable[buffer]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_data     (read_data[buffer])
    );
  end

  // TILE SEQUENCER
  tile_sequencer u_tile_sequencer (
    .clk                  (clk),
    .rst                  (core_rst[SEQUENCER_LEAF]),
    .scan_en              (scan_en),
    .stall_next           (stall_next),
    .recipe_passes        (recipe_passes),
    .recipe_k1            (recipe_k1),
    .recipe_k2            (recipe_k2),
    .recipe_k3            (recipe_k3),
    .tile_complete        (tile_complete),
    .tile_complete_set    (tile_complete_set),
    .tile_discarded       (tile_discarded),
    .tile_open            (tile_open),
    .tile_done            (tile_done),
    .read_valid           (read_valid),
    .read_set             (read_set),
    .read_pass            (read_pass),
    .read_index           (read_index),
    .current_valid        (current_valid),
    .current_set          (current_set),
    .current_pass         (current_pass),
    .current_last         (current_last),
    .current_index        (current_index),
    .set_full             (set_full),
    .set_k                (set_k),
    .axil_toggle          (axil_toggle),
    .axil_edge_next       (axil_edge_next),
    .tile_discarded_event (tile_discarded_event),
    .tiles_discarded      (tiles_discarded),
    .core_busy            (core_busy)
  );

  // READ UNIT
  read_unit u_read_unit (
    .clk              (clk),
    .rst              (core_rst[READ_LEAF]),
    .scan_en          (scan_en),
    .stall_next       (stall_next),
    .read_valid       (read_valid),
    .read_set         (read_set),
    .read_index       (read_index),
    .current_valid    (current_valid),
    .current_set      (current_set),
    .current_pass     (current_pass),
    .current_last     (current_last),
    .current_index    (current_index),
    .set_k            (set_k),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .entry_valid      (entry_valid),
    .entry_pixels     (entry_pixels),
    .entry_k          (entry_k),
    .entry_last       (entry_last),
    .entry_first_pass (entry_first_pass),
    .entry_tag        (entry_tag)
  );

  // MASK UNIT
  mask_unit u_mask_unit (
    .clk              (clk),
    .rst              (core_rst[MASK_LEAF]),
    .scan_en          (scan_en),
    .stall_next       (stall_next),
    .read_valid       (read_valid),
    .read_pass        (read_pass),
    .read_index       (read_index),
    .current_valid    (current_valid),
    .current_pass     (current_pass),
    .current_index    (current_index),
    .entry_first_pass (entry_first_pass),
    .entry_tag        (entry_tag),
    .entry_mask       (entry_mask),
    .mask_valid       (mask_valid[0]),
    .mask_bits        (mask_bits),
    .mask_tag         (mask_tag[0]),
    .mask_last        (mask_last[0])
  );

  // LANES
  // Lane 0 takes the even positions and lane 1 the odd ones. The lanes run in step, so the valid flags and tags
  // of lane 0 serve both.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane u_lane (
      .clk          (clk),
      .rst          (core_rst[LANE_LEAF + lane]),
      .scan_en      (scan_en),
      .stall_next   (stall_next),
      .in_valid     (entry_valid),
      .in_pixels    (entry_pixels[lane]),
      .in_mask      (entry_mask[lane]),
      .in_k         (entry_k),
      .in_last      (entry_last),
      .in_tag       (entry_tag),
      .mask_valid   (mask_valid[lane]),
      .mask_bits    (mask_bits[lane]),
      .mask_tag     (mask_tag[lane]),
      .mask_last    (mask_last[lane]),
      .result_valid (result_valid[lane]),
      .result       (result[lane]),
      .result_tag   (result_tag[lane])
    );
  end

  // RESULT UNIT
  result_unit u_result_unit (
    .clk             (clk),
    .rst             (core_rst[RESULT_LEAF]),
    .port_rst        (core_port_rst),
    .scan_en         (scan_en),
    .result_valid    (result_valid[0]),
    .result          (result),
    .result_tag      (result_tag[0]),
    .m_res_tvalid    (m_res_tvalid),
    .m_res_tready    (m_res_tready),
    .m_res_tdata     (m_res_tdata),
    .m_res_tlast     (m_res_tlast),
    .stall_next      (stall_next),
    .axil_edge_next  (axil_edge_next),
    .tile_done       (tile_done),
    .tile_done_event (tile_done_event),
    .tiles_done      (tiles_done)
  );

  // REGISTER FILE
  register_file u_register_file (
    .axil_clk             (axil_clk),
    .rst                  (axil_port_rst),
    .scan_en              (scan_en),
    .awvalid              (s_axil_awvalid),
    .awready              (s_axil_awready),
    .awaddr               (s_axil_awaddr),
    .wvalid               (s_axil_wvalid),
    .wready               (s_axil_wready),
    .wdata                (s_axil_wdata),
    .bvalid               (s_axil_bvalid),
    .bready               (s_axil_bready),
    .bresp                (s_axil_bresp),
    .arvalid              (s_axil_arvalid),
    .arready              (s_axil_arready),
    .araddr               (s_axil_araddr),
    .rvalid               (s_axil_rvalid),
    .rready               (s_axil_rready),
    .rdata                (s_axil_rdata),
    .rresp                (s_axil_rresp),
    .irq                  (irq),
    .recipe_passes        (recipe_passes),
    .recipe_k1            (recipe_k1),
    .recipe_k2            (recipe_k2),
    .recipe_k3            (recipe_k3),
    .axil_toggle          (axil_toggle),
    .tile_done_event      (tile_done_event),
    .tile_discarded_event (tile_discarded_event),
    .core_busy            (core_busy),
    .core_discarding      (discarding),
    .tiles_done           (tiles_done),
    .tiles_discarded      (tiles_discarded)
  );

endmodule

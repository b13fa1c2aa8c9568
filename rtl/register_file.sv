// AXI4-Lite register file holding the recipe, the status and the interrupt.
module register_file
  import kohuhu_pkg::*;
(
  input  logic        axil_clk,
  input  logic        rst,                 // synchronous, active high
  input  logic        scan_en,

  // AXI4-LITE SLAVE
  input  logic        awvalid,
  output logic        awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  awaddr,              // bits [1:0] ignored
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,               // no register is wider than 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  araddr,              // bits [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        irq,

  // COMMITTED RECIPE
  output logic [1:0]  recipe_passes,
  output logic [15:0] recipe_k1,
  output logic [15:0] recipe_k2,
  output logic [15:0] recipe_k3,

  // AXIL_CLK EDGE MARKER
  output logic        axil_toggle,

  // CORE EVENTS AND STATUS
  input  logic        tile_done_event,
  input  logic        tile_discarded_event,
  input  logic        core_busy,
  input  logic        core_discarding,
  input  logic [15:0] tiles_done,
  input  logic [15:0] tiles_discarded
);

  // REGISTER MAP
  localparam logic [7:0] ID_OFFSET              = 8'h00;
  localparam logic [7:0] STATUS_OFFSET          = 8'h04;
  localparam logic [7:0] IRQ_STATUS_OFFSET      = 8'h08;
  localparam logic [7:0] IRQ_ENABLE_OFFSET      = 8'h0C;
  localparam logic [7:0] STAGE_PASSES_OFFSET    = 8'h10;
  localparam logic [7:0] STAGE_K1_OFFSET        = 8'h14;
  localparam logic [7:0] STAGE_K2_OFFSET        = 8'h18;
  localparam logic [7:0] STAGE_K3_OFFSET        = 8'h1C;
  localparam logic [7:0] COMMIT_OFFSET          = 8'h20;
  localparam logic [7:0] RECIPE_PASSES_OFFSET   = 8'h24;
  localparam logic [7:0] RECIPE_K1_OFFSET       = 8'h28;
  localparam logic [7:0] RECIPE_K2_OFFSET       = 8'h2C;
  localparam logic [7:0] RECIPE_K3_OFFSET       = 8'h30;
  localparam logic [7:0] TILES_DONE_OFFSET      = 8'h34;
  localparam logic [7:0] TILES_DISCARDED_OFFSET = 8'h38;

  // RESET VALUES AND CONSTANTS
  localparam logic [15:0] ID_DESIGN     = 16'h4B52;
  localparam logic [7:0]  VERSION       = 8'd1;      // metal-programmable, see version_tie
  localparam logic [1:0]  PASSES_RESET  = 2'd2;
  localparam logic [15:0] K_RESET       = 16'h0400;   // 4.0, clipping beyond two sigma
  localparam logic [1:0]  RESPONSE_OKAY = 2'b00;

  // IRQ_STATUS BITS
  localparam int TILE_DONE_BIT      = 0;
  localparam int TILE_DISCARDED_BIT = 1;
  localparam int COMMIT_REFUSED_BIT = 2;

  logic        aw_handshake;
  logic        w_handshake;
  logic        ar_handshake;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [7:2]  write_address;
  logic [15:0] write_data;
  logic [7:2]  read_address;
  logic        write_enable;
  logic        read_done;
  logic [31:0] read_value;
  logic [7:0]  version;

  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_stage_passes;
  logic        write_stage_k1;
  logic        write_stage_k2;
  logic        write_stage_k3;
  logic        commit_request;
  logic        stage_passes_valid;
  logic        commit_accepted;
  logic        commit_refused;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_clear;
  logic [2:0]  irq_set;
  logic [1:0]  stage_passes;
  logic [15:0] stage_k1;
  logic [15:0] stage_k2;
  logic [15:0] stage_k3;

  logic        write_address_clk;
  logic        write_data_clk;
  logic        read_address_clk;
  logic        read_data_clk;
  logic        stage_k1_clk;
  logic        stage_k2_clk;
  logic        stage_k3_clk;
  logic        recipe_clk;

  // HANDSHAKES
  assign aw_handshake = awvalid & awready;
  assign w_handshake  = wvalid & wready;
  assign ar_handshake = arvalid & arready;
  assign read_done    = rvalid & rready;

  // A write waits until both halves are held and the previous response is taken.
  assign write_enable = aw_full & w_full & ~bvalid;

  // WRITE ADDRESS HOLD
  always_ff @(posedge axil_clk)
    if (rst)
      aw_full <= 1'b0;
    else if (aw_handshake)
      aw_full <= 1'b1;
    else if (write_enable)
      aw_full <= 1'b0;

  always_ff @(posedge axil_clk)
    if (rst)
      awready <= 1'b0;
    else if (aw_handshake)
      awready <= 1'b0;
    else if (write_enable || !aw_full)
      awready <= 1'b1;

  clock_gate u_gate_write_address (
    .clk         (axil_clk),
    .enable      (aw_handshake | rst),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge write_address_clk)
    write_address <= awaddr[7:2];

  // WRITE DATA HOLD
  always_ff @(posedge axil_clk)
    if (rst)
      w_full <= 1'b0;
    else if (w_handshake)
      w_full <= 1'b1;
    else if (write_enable)
      w_full <= 1'b0;

  always_ff @(posedge axil_clk)
    if (rst)
      wready <= 1'b0;
    else if (w_handshake)
      wready <= 1'b0;
    else if (write_enable || !w_full)
      wready <= 1'b1;

  clock_gate u_gate_write_data (
    .clk         (axil_clk),
    .enable      (w_handshake | rst),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk)
    write_data <= wdata[15:0];

  // WRITE RESPONSE
  always_ff @(posedge axil_clk)
    if (rst)
      bvalid <= 1'b0;
    else if (write_enable)
      bvalid <= 1'b1;
    else if (bready)
      bvalid <= 1'b0;

  assign bresp = RESPONSE_OKAY;

  // WRITE DECODE
  assign write_irq_status   = write_enable & (write_address == IRQ_STATUS_OFFSET[7:2]);
  assign write_irq_enable   = write_enable & (write_address == IRQ_ENABLE_OFFSET[7:2]);
  assign write_stage_passes = write_enable & (write_address == STAGE_PASSES_OFFSET[7:2]);
  assign write_stage_k1     = write_enable & (write_address == STAGE_K1_OFFSET[7:2]);
  assign write_stage_k2     = write_enable & (write_address == STAGE_K2_OFFSET[7:2]);
  assign write_stage_k3     = write_enable & (write_address == STAGE_K3_OFFSET[7:2]);
  assign commit_request     = write_enable & (write_address == COMMIT_OFFSET[7:2]) & write_data[0];

  // STAGED RECIPE
  always_ff @(posedge axil_clk)
    if (rst)
      stage_passes <= PASSES_RESET;
    else if (write_stage_passes)
      stage_passes <= write_data[1:0];

  clock_gate u_gate_stage_k1 (
    .clk         (axil_clk),
    .enable      (write_stage_k1 | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_k1_clk)
  );

  always_ff @(posedge stage_k1_clk)
    if (rst)
      stage_k1 <= K_RESET;
    else
      stage_k1 <= write_data;

  clock_gate u_gate_stage_k2 (
    .clk         (axil_clk),
    .enable      (write_stage_k2 | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_k2_clk)
  );

  always_ff @(posedge stage_k2_clk)
    if (rst)
      stage_k2 <= K_RESET;
    else
      stage_k2 <= write_data;

  clock_gate u_gate_stage_k3 (
    .clk         (axil_clk),
    .enable      (write_stage_k3 | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_k3_clk)
  );

  always_ff @(posedge stage_k3_clk)
    if (rst)
      stage_k3 <= K_RESET;
    else
      stage_k3 <= write_data;

  // COMMIT
  assign stage_passes_valid = (stage_passes == 2'd2) || (stage_passes == 2'd3);
  assign commit_accepted    = commit_request & stage_passes_valid;
  assign commit_refused     = commit_request & ~stage_passes_valid;

  clock_gate u_gate_recipe (
    .clk         (axil_clk),
    .enable      (commit_accepted | rst),
    .test_enable (scan_en),
    .gated_clk   (recipe_clk)
  );

  always_ff @(posedge recipe_clk)
    if (rst) begin
      recipe_passes <= PASSES_RESET;
      recipe_k1     <= K_RESET;
      recipe_k2     <= K_RESET;
      recipe_k3     <= K_RESET;
    end else begin
      recipe_passes <= stage_passes;
      recipe_k1     <= stage_k1;
      recipe_k2     <= stage_k2;
      recipe_k3     <= stage_k3;
    end

  // INTERRUPT
  // An event sets its bit even when a W1C write clears it at the same edge.
  assign irq_clear = write_irq_status ? write_data[2:0] : 3'b000;

  always_comb begin
    irq_set                     = 3'b000;
    irq_set[TILE_DONE_BIT]      = tile_done_event;
    irq_set[TILE_DISCARDED_BIT] = tile_discarded_event;
    irq_set[COMMIT_REFUSED_BIT] = commit_refused;
  end

  always_ff @(posedge axil_clk)
    if (rst)
      irq_status <= 3'b000;
    else
      irq_status <= (irq_status & ~irq_clear) | irq_set;

  always_ff @(posedge axil_clk)
    if (rst)
      irq_enable <= 3'b000;
    else if (write_irq_enable)
      irq_enable <= write_data[2:0];

  always_ff @(posedge axil_clk)
    if (rst)
      irq <= 1'b0;
    else
      irq <= |(irq_status & irq_enable);

  // EDGE MARKER
  always_ff @(posedge axil_clk)
    if (rst)
      axil_toggle <= 1'b0;
    else
      axil_toggle <= ~axil_toggle;

  // READ ADDRESS HOLD
  // The held address is decoded at the next edge, which loads rdata and raises rvalid.
  always_ff @(posedge axil_clk)
    if (rst)
      ar_full <= 1'b0;
    else
      ar_full <= ar_handshake;

  always_ff @(posedge axil_clk)
    if (rst)
      arready <= 1'b0;
    else if (ar_handshake)
      arready <= 1'b0;
    else if (read_done || (!ar_full && !rvalid))
      arready <= 1'b1;

  clock_gate u_gate_read_address (
    .clk         (axil_clk),
    .enable      (ar_handshake | rst),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk)
    read_address <= araddr[7:2];

  // VERSION FIELD
  // Each bit comes from a tie pair of its own, so that a metal-only change can set the version.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_version
    version_tie #(
      .VALUE (VERSION[bit_index])
    ) u_version_tie (
      .value (version[bit_index])
    );
  end

  // READ DECODE
  always_comb
    case ({read_address, 2'b00})
      ID_OFFSET:              read_value = {ID_DESIGN, version, 8'(LANES)};
      STATUS_OFFSET:          read_value = {30'd0, core_discarding, core_busy};
      IRQ_STATUS_OFFSET:      read_value = {29'd0, irq_status};
      IRQ_ENABLE_OFFSET:      read_value = {29'd0, irq_enable};
      STAGE_PASSES_OFFSET:    read_value = {30'd0, stage_passes};
      STAGE_K1_OFFSET:        read_value = {16'd0, stage_k1};
      STAGE_K2_OFFSET:        read_value = {16'd0, stage_k2};
      STAGE_K3_OFFSET:        read_value = {16'd0, stage_k3};
      RECIPE_PASSES_OFFSET:   read_value = {30'd0, recipe_passes};
      RECIPE_K1_OFFSET:       read_value = {16'd0, recipe_k1};
      RECIPE_K2_OFFSET:       read_value = {16'd0, recipe_k2};
      RECIPE_K3_OFFSET:       read_value = {16'd0, recipe_k3};
      TILES_DONE_OFFSET:      read_value = {16'd0, tiles_done};
      TILES_DISCARDED_OFFSET: read_value = {16'd0, tiles_discarded};
      default:                read_value = 32'd0;
    endcase

  // READ DATA
  clock_gate u_gate_read_data (
    .clk         (axil_clk),
    .enable      (ar_full | rst),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk)
    if (rst)
      rdata <= 32'd0;
    else
      rdata <= read_value;

  always_ff @(posedge axil_clk)
    if (rst)
      rvalid <= 1'b0;
    else if (ar_full)
      rvalid <= 1'b1;
    else if (rready)
      rvalid <= 1'b0;

  assign rresp = RESPONSE_OKAY;

endmodule

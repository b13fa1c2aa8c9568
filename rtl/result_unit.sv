// Result beat packing, output skid and the common stall request.
module result_unit
  import kohuhu_pkg::*;
#(
  localparam int INDEX_BITS = TAG_WIDTH - 1
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             port_rst,        // port register of rst_n, for m_res_tvalid only
  input  logic                             scan_en,

  // LANE RESULTS
  input  logic                             result_valid,
  input  logic [LANES-1:0][FIELD_BITS-1:0] result,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAG_WIDTH-1:0]             result_tag,       // pair index only
  /* verilator lint_on UNUSEDSIGNAL */

  // RESULT STREAM
  output logic                             m_res_tvalid,
  input  logic                             m_res_tready,
  output logic [95:0]                      m_res_tdata,
  output logic                             m_res_tlast,

  // STALL
  output logic                             stall_next,

  // TILE DONE
  input  logic                             axil_edge_next,
  output logic                             tile_done,
  output logic                             tile_done_event,
  output logic [15:0]                      tiles_done
);

  localparam int UNITS      = POSITIONS / LANES;
  localparam int BEAT_BITS  = 2 * FIELD_BITS + 2;   // two fields, tile start and last
  localparam int SKID_DEPTH = 2;

  // STALL COPY
  logic stall;

  always_ff @(posedge clk) begin
    stall <= rst ? 1'b0 : stall_next;
  end

  // BEAT PACKING
  // A lane output is new at every unstalled edge, so it is taken only then.
  logic                 arrive;
  logic [BEAT_BITS-1:0] incoming;
  logic                 tile_start;
  logic                 tile_last;

  assign tile_start = result_tag[INDEX_BITS-1:0] == '0;
  assign tile_last  = result_tag[INDEX_BITS-1:0] == INDEX_BITS'(UNITS - 1);

  if (LANES == 2) begin : g_two_lanes
    assign arrive   = result_valid & !stall;
    assign incoming = {tile_last, result[1], tile_start, result[0]};
  end
  else begin : g_one_lane
    // The even position of a beat waits one lane cycle for the odd one.
    logic                  even_start;
    logic [FIELD_BITS-1:0] even_result;
    logic                  even_clk;

    clock_gate u_even_gate (
      .clk         (clk),
      .enable      (result_valid & !stall & !result_tag[0] | rst),
      .test_enable (scan_en),
      .gated_clk   (even_clk)
    );

    always_ff @(posedge even_clk) begin
      even_start  <= tile_start;
      even_result <= result[0];
    end

    assign arrive   = result_valid & !stall & result_tag[0];
    assign incoming = {tile_last, result[0], even_start, even_result};
  end

  // OUTPUT SKID
  // The port register holds the oldest beat and the skid the ones behind it. m_res_tready only pops, so the port
  // budget covers the pop logic alone.
  logic                                   pop;
  logic                                   port_free;
  logic                                   port_from_skid;
  logic                                   port_load;
  logic                                   skid_push;
  logic [1:0]                             skid_count;
  logic                                   skid_head;
  logic                                   skid_tail;
  logic [SKID_DEPTH-1:0][BEAT_BITS-1:0]   skid_beat;
  logic [BEAT_BITS-1:0]                   skid_head_beat;
  logic [BEAT_BITS-2:0]                   port_beat;

  assign pop            = m_res_tvalid & m_res_tready;
  assign port_free      = !m_res_tvalid | pop;
  assign port_from_skid = port_free & skid_count != 2'd0;
  assign port_load      = port_free & (skid_count != 2'd0 | arrive);
  assign skid_push      = arrive & !(port_free & skid_count == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
    end
    else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(port_from_skid);
      skid_head  <= skid_head ^ port_from_skid;
      skid_tail  <= skid_tail ^ skid_push;
    end
  end

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] beat;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (skid_push & skid_tail == 1'(entry) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= incoming;
    end

    assign skid_beat[entry] = beat;
  end

  assign skid_head_beat = skid_head ? skid_beat[1] : skid_beat[0];

  // STALL REQUEST
  // The request cannot see m_res_tready, so a beat arriving now is counted into the skid. The lanes stop one edge
  // after the request, and the skid keeps room for the beat that arrives at that edge.
  assign stall_next = 3'(skid_count) + 3'(arrive & m_res_tvalid) >= 3'(SKID_DEPTH);

  // PORT REGISTER
  logic port_clk;

  // m_res_tvalid falls from the second edge at which rst_n is sampled low, ahead of the reset tree.
  always_ff @(posedge clk) begin
    if (port_rst | rst)
      m_res_tvalid <= 1'b0;
    else
      m_res_tvalid <= port_load | !port_free;
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_beat <= port_from_skid ? skid_head_beat[BEAT_BITS-2:0] : incoming[BEAT_BITS-2:0];
  end

  // The last flag is reset as well, so that no control output is unknown after reset.
  always_ff @(posedge port_clk) begin
    if (rst)
      m_res_tlast <= 1'b0;
    else
      m_res_tlast <= port_from_skid ? skid_head_beat[BEAT_BITS-1] : tile_last;
  end

  assign m_res_tdata[TILE_START_BIT:0]                           = port_beat[TILE_START_BIT:0];
  assign m_res_tdata[POSITION_BITS-1:TILE_START_BIT+1]           = '0;
  assign m_res_tdata[POSITION_BITS+FIELD_BITS-1:POSITION_BITS]   = port_beat[TILE_START_BIT+FIELD_BITS:TILE_START_BIT+1];
  assign m_res_tdata[95:POSITION_BITS+FIELD_BITS]                = '0;

  // TILE DONE EVENT AND COUNTER
  logic count_clk;

  assign tile_done = pop & m_res_tlast;

  always_ff @(posedge clk) begin
    if (rst)
      tile_done_event <= 1'b0;
    else
      tile_done_event <= tile_done | (tile_done_event & !axil_edge_next);
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (tile_done | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst)
      tiles_done <= 16'd0;
    else
      tiles_done <= tiles_done + 16'd1;
  end

endmodule

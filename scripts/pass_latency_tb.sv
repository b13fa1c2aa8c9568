// Pass latency of every position, from the earliest swath-buffer read it uses to the first edge at which its result can be sampled.
module pass_latency_tb;
  import kohuhu_pkg::*;

  // Tile 0 runs clean. Tile t then runs the same data with read t - 1 of its last pass poisoned, and every
  // position whose result changes uses that read. With K above 7.0 nothing is ever clipped, so a poisoned
  // sample (bit 7 set on data below 128) always changes the sum and the mean.
  localparam int UNITS         = POSITIONS / LANES;
  localparam int TILES         = 1 + UNITS;
  localparam int LIMIT         = 24;
`ifdef RESULT_DELAY
  localparam int EXTRA_DELAY   = `RESULT_DELAY;
`else
  localparam int EXTRA_DELAY   = 0;
`endif

  // CLOCKS AND PORTS
  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic        s_tile_tvalid = 1'b0;
  logic        s_tile_tready;
  logic [63:0] s_tile_tdata = '0;
  logic        s_tile_tlast = 1'b0;
  logic        m_res_tvalid;
  logic [95:0] m_res_tdata;
  logic        m_res_tlast;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arready;
  logic        s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        irq;
  logic        m_res_tready = 1'b1;
  logic [3:0]  s_axil_wstrb = 4'hF;
  logic        s_axil_arvalid = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #1 clk = ~clk;

  initial begin
    #1;
    forever begin
      axil_clk = 1'b1;
      #2;
      axil_clk = 1'b0;
      #2;
    end
  end

  kohuhu_ref dut (.*);

  // EDGE COUNT
  // Edge n is the rising edge that sets edge_count to n.
  longint edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // RECIPE
  int passes;

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    logic address_done;
    logic data_done;

    @(negedge axil_clk);
    s_axil_awvalid      = 1'b1;
    s_axil_awaddr       = address;
    s_axil_wvalid       = 1'b1;
    s_axil_wdata        = data;
    address_done = 1'b0;
    data_done    = 1'b0;
    while (!(address_done && data_done)) begin
      address_done = address_done | (s_axil_awvalid & s_axil_awready);
      data_done    = data_done | (s_axil_wvalid & s_axil_wready);
      @(negedge axil_clk);
      s_axil_awvalid = s_axil_awvalid & !address_done;
      s_axil_wvalid  = s_axil_wvalid & !data_done;
    end

    s_axil_bready = 1'b1;
    while (!s_axil_bvalid) begin
      @(negedge axil_clk);
    end
    @(negedge axil_clk);
    s_axil_bready = 1'b0;
  endtask

  // TILE STREAM
  logic [63:0] beat_data [TILE_BEATS];
  logic        recipe_ready = 1'b0;

  initial begin
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      beat_data[beat] = {$urandom, $urandom} & 64'h7F7F_7F7F_7F7F_7F7F;
    end
  end

  initial begin
    wait (recipe_ready);
    @(negedge clk);
    for (int tile = 0; tile < TILES; tile++) begin
      for (int beat = 0; beat < TILE_BEATS; beat++) begin
        logic accepted;

        s_tile_tvalid = 1'b1;
        s_tile_tdata  = beat_data[beat];
        s_tile_tlast  = beat == TILE_BEATS - 1;
        accepted      = 1'b0;
        while (!accepted) begin
          accepted = s_tile_tready;
          @(negedge clk);
        end
      end
    end
    s_tile_tvalid = 1'b0;
  end

  // READ POISONING
  // A read belongs to the edge at which the macro samples its address. The word is poisoned before that edge
  // and restored after it, so only that one read returns it.
  longint read_count = 0;
  longint poison_edge [TILES];
  logic   [7:0] poison_active = '0;

  for (genvar macro = 0; macro < 8; macro++) begin : g_poison
    logic [7:0]  address;
    logic [63:0] saved;

    always @(negedge clk) begin
      longint tile;
      longint read;

      if (poison_active[macro]) begin
        dut.g_swath[macro].u_swath_buffer.u_ram.mem[address] = saved;
        poison_active[macro] = 1'b0;
      end

      if (dut.g_swath[macro].u_swath_buffer.u_ram.ce_in && !dut.g_swath[macro].u_swath_buffer.u_ram.we_in) begin
        tile = read_count / (passes * UNITS);
        read = read_count % (passes * UNITS) - (passes - 1) * UNITS;
        if (tile > 0 && tile < TILES && read == tile - 1) begin
          address = dut.g_swath[macro].u_swath_buffer.u_ram.addr_in;
          saved   = dut.g_swath[macro].u_swath_buffer.u_ram.mem[address];
          dut.g_swath[macro].u_swath_buffer.u_ram.mem[address] = saved | 64'h8080_8080_8080_8080;
          poison_active[macro] = 1'b1;
          poison_edge[tile]    = edge_count + 1;
        end
      end
    end
  end

  // Every macro of the read set is read at the same edges, so a read edge counts once.
  logic [7:0] macro_reading;

  for (genvar macro = 0; macro < 8; macro++) begin : g_reading
    assign macro_reading[macro] = dut.g_swath[macro].u_swath_buffer.u_ram.ce_in
                                  & !dut.g_swath[macro].u_swath_buffer.u_ram.we_in;
  end

  always @(negedge clk) begin
    if (macro_reading != '0) begin
      read_count <= read_count + 1;
    end
  end

  // RESULT STREAM
  // RESULT_DELAY models a design that is that many cycles slower, to show that the check fails.
  logic   [EXTRA_DELAY:0]       delayed_valid;
  logic   [EXTRA_DELAY:0][95:0] delayed_data;
  logic   [95:0] result_beat [TILES * RESULT_BEATS];
  longint        result_edge [TILES * RESULT_BEATS];
  int            beats = 0;

  assign delayed_valid[0] = m_res_tvalid;
  assign delayed_data[0]  = m_res_tdata;

  always @(posedge clk) begin
    for (int stage = 1; stage <= EXTRA_DELAY; stage++) begin
      delayed_valid[stage] <= delayed_valid[stage - 1];
      delayed_data[stage]  <= delayed_data[stage - 1];
    end

    if (delayed_valid[EXTRA_DELAY] && beats < TILES * RESULT_BEATS) begin
      result_beat[beats] <= delayed_data[EXTRA_DELAY];
      result_edge[beats] <= edge_count + 1;
      beats <= beats + 1;
    end
  end

  // LATENCY
  initial begin
    int     worst [POSITIONS];
    int     highest;
    int     lowest;
    int     highest_position;
    int     missing;
    int     histogram [64];

    if (!$value$plusargs("passes=%d", passes)) begin
      passes = 2;
    end

    repeat (8) @(negedge axil_clk);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    repeat (4) @(negedge axil_clk);
    axil_write(8'h10, passes);
    axil_write(8'h14, 32'hFFFF);
    axil_write(8'h18, 32'hFFFF);
    axil_write(8'h1C, 32'hFFFF);
    axil_write(8'h20, 32'h1);
    recipe_ready = 1'b1;

    while (beats < TILES * RESULT_BEATS && edge_count < 64'd4000 * TILES) begin
      @(negedge clk);
    end
    if (beats < TILES * RESULT_BEATS) begin
      $display("FAIL: %0d of %0d result beats after %0d cycles", beats, TILES * RESULT_BEATS, edge_count);
      $finish;
    end

    for (int position = 0; position < POSITIONS; position++) begin
      worst[position] = -1;
    end
    for (int tile = 1; tile < TILES; tile++) begin
      for (int beat = 0; beat < RESULT_BEATS; beat++) begin
        for (int half = 0; half < 2; half++) begin
          logic [47:0] clean;
          logic [47:0] poisoned;
          int          latency;

          clean    = result_beat[beat][48 * half +: 48];
          poisoned = result_beat[RESULT_BEATS * tile + beat][48 * half +: 48];
          latency  = int'(result_edge[RESULT_BEATS * tile + beat] - poison_edge[tile]);
          if (clean != poisoned && latency > worst[2 * beat + half]) begin
            worst[2 * beat + half] = latency;
          end
        end
      end
    end

    highest          = -1;
    lowest           = 1 << 30;
    highest_position = 0;
    missing          = 0;
    for (int bin = 0; bin < 64; bin++) begin
      histogram[bin] = 0;
    end
    for (int position = 0; position < POSITIONS; position++) begin
      if (worst[position] < 0) begin
        missing++;
      end
      else begin
        histogram[worst[position] < 63 ? worst[position] : 63]++;
        if (worst[position] > highest) begin
          highest          = worst[position];
          highest_position = position;
        end
        lowest = worst[position] < lowest ? worst[position] : lowest;
      end
    end

    for (int bin = 0; bin < 64; bin++) begin
      if (histogram[bin] != 0) begin
        $display("latency %2d cycles: %4d positions", bin, histogram[bin]);
      end
    end
    $display("passes %0d, lanes %0d: worst %0d cycles at position %0d, best %0d, limit %0d", passes, LANES, highest,
             highest_position, lowest, LIMIT);
    $display("FIGURE pass_latency_%0dpass %0d", passes, highest);

    if (missing != 0) begin
      $display("FAIL: %0d positions use no read of their last pass", missing);
    end
    else if (highest > LIMIT) begin
      $display("FAIL: pass latency %0d cycles over the limit of %0d", highest, LIMIT);
    end
    else begin
      $display("PASS");
    end
    $finish;
  end

endmodule

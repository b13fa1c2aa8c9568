`timescale 1ps / 1ps

module four_state_tb;

  localparam int TILE_BEATS  = 1024;
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_LIMIT = 3000;
  localparam int SETTLE      = 5;
`ifdef RESET_CYCLES
  localparam int RESET_LENGTH = `RESET_CYCLES;
`else
  localparam int RESET_LENGTH = 5;
`endif

  // CLOCKS AND PORTS
  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = RESET_LENGTH == 0;
  logic        axil_rst_n = RESET_LENGTH == 0;
  logic        s_tile_tvalid = 1'b0;
  logic        s_tile_tready;
  logic [63:0] s_tile_tdata = '0;
  logic        s_tile_tlast = 1'b0;
  logic        m_res_tvalid;
  logic [95:0] m_res_tdata;
  logic        m_res_tlast;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic        s_axil_bvalid;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arready;
  logic        s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        irq;
  logic        m_res_tready = 1'b1;
  logic        s_axil_awvalid = 1'b0;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bready = 1'b0;
  logic        s_axil_arvalid = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // axil_clk toggles at every clk rising edge, so its rising edges fall on every other one.
  initial begin
    forever begin
      #445;
      clk      = 1'b1;
      axil_clk = !axil_clk;
      #444;
      clk      = 1'b0;
    end
  end

  kohuhu_ref dut (.*);

  // RESETS
  // Both start low together, unless RESET_CYCLES is 0. Each rises after its own minimum length, on a clk falling
  // edge, which is never an edge of either clock.
  int core_edges = 0;
  int register_edges = 0;
  int core_released = -1;
  int register_released = -1;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge axil_clk) begin
    register_edges <= register_edges + 1;
  end

  always @(negedge clk) begin
    if (core_released < 0 && core_edges >= RESET_LENGTH) begin
      rst_n         = 1'b1;
      core_released = core_edges;
    end
    if (register_released < 0 && register_edges >= RESET_LENGTH) begin
      axil_rst_n        = 1'b1;
      register_released = register_edges;
    end
  end

  // CHECKS
  // Outputs are sampled on clk falling edges, half a cycle after they were loaded.
  int unknown_count = 0;
  int core_checks = 0;
  int register_checks = 0;

  task automatic check(input string name, input logic value);
    if ((^value) === 1'bx) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("unknown: %s is %b at %0t ps", name, value, $time);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_released >= 0 && core_edges >= core_released + SETTLE) begin
      check("s_tile_tready", s_tile_tready);
      check("m_res_tvalid", m_res_tvalid);
      check("m_res_tlast", m_res_tlast);
      core_checks++;
    end
    if (register_released >= 0 && register_edges >= register_released + SETTLE) begin
      check("s_axil_awready", s_axil_awready);
      check("s_axil_wready", s_axil_wready);
      check("s_axil_bvalid", s_axil_bvalid);
      check("s_axil_arready", s_axil_arready);
      check("s_axil_rvalid", s_axil_rvalid);
      check("irq", irq);
      register_checks++;
    end
  end

  // RESULT COUNT
  int result_beats = 0;
  int last_beats = 0;

  always @(posedge clk) begin
    if (m_res_tvalid === 1'b1) begin
      result_beats <= result_beats + 1;
    end
    if (m_res_tvalid === 1'b1 && m_res_tlast === 1'b1) begin
      last_beats <= last_beats + 1;
    end
  end

  // SEQUENCE
  // Idle, then one tile, then idle until its last result beat has left.
  int beat = 0;
  int cycles = 0;

  initial begin
    wait (core_released >= 0 && register_released >= 0);
    repeat (IDLE_CYCLES) @(negedge clk);

    while (beat < TILE_BEATS && cycles < DRAIN_LIMIT) begin
      s_tile_tvalid = 1'b1;
      s_tile_tdata  = {$urandom, $urandom} & 64'h7F7F_7F7F_7F7F_7F7F;
      s_tile_tlast  = beat == TILE_BEATS - 1;
      @(posedge clk);
      if (s_tile_tready === 1'b1) begin
        beat++;
      end
      cycles++;
      @(negedge clk);
    end
    s_tile_tvalid = 1'b0;
    s_tile_tlast  = 1'b0;

    while (last_beats == 0 && cycles < 2 * DRAIN_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    repeat (IDLE_CYCLES) @(negedge clk);

    $display("core outputs checked in %0d cycles, register outputs in %0d, %0d tile beats in, %0d result beats out",
      core_checks, register_checks, beat, result_beats);
    if (unknown_count > 0) begin
      $display("FAIL: %0d unknown control outputs", unknown_count);
    end
    else if (core_checks == 0 || register_checks == 0) begin
      $display("FAIL: no cycle was checked");
    end
    else if (last_beats == 0) begin
      $display("FAIL: the tile's last result beat never came out");
    end
    else begin
      $display("PASS");
    end
    $finish(0);
  end

endmodule

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // SCAN CLOCK
  // Both clock ports take the same 100 MHz clock.
  logic scan_clock = 1'b0;

  always #5 scan_clock = !scan_clock;

  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Resets stay inactive, so a clock gate that opens only in reset cannot hide a missing test enable.
  kohuhu_ref dut (
    .clk            (scan_clock),
    .rst_n          (1'b1),
    .axil_clk       (scan_clock),
    .axil_rst_n     (1'b1),
    .s_tile_tvalid  (1'b0),
    .s_tile_tready  (),
    .s_tile_tdata   (64'h0),
    .s_tile_tlast   (1'b0),
    .m_res_tvalid   (),
    .m_res_tready   (1'b0),
    .m_res_tdata    (),
    .m_res_tlast    (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (8'h00),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (8'h00),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .irq            (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAINS
  // Length and inversion of each chain, as traced in the netlist. +scan_drop=N pulls scan_en low in shift cycle
  // N, which must make the check fail.
  int lengths [CHAINS];
  int inverted [CHAINS];
  int longest = 0;
  int drop = -1;

  initial begin
    int value;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain]  = $value$plusargs($sformatf("length%0d=%%d", chain), value) ? value : -1;
      inverted[chain] = $value$plusargs($sformatf("inverted%0d=%%d", chain), value) ? value : 0;
      longest         = lengths[chain] > longest ? lengths[chain] : longest;
    end
    void'($value$plusargs("scan_drop=%d", drop));
  end

  // SHIFT
  // Inputs change on falling edges. The value seen at the falling edge of cycle n left scan_in in cycle
  // n - length of its chain.
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] observed [];
  int cycles;

  initial begin
    #1;
    cycles   = 2 * longest + 32;
    pattern  = new[cycles];
    observed = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = CHAINS'($urandom);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clock);
      observed[cycle] = scan_out;
      scan_in         = pattern[cycle];
      scan_en         = cycle != drop;
    end

    check_chains();
    $finish(0);
  end

  // CHECK
  task automatic check_chains();
    int failed = 0;
    logic [CHAINS-1:0] sent;
    logic [CHAINS-1:0] received;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = lengths[chain];
      int errors = 0;
      int compared = 0;

      if (length < 1) begin
        $display("chain %2d: no length from the netlist  FAIL", chain);
        failed++;
        continue;
      end
      for (int cycle = length; cycle < cycles; cycle++) begin
        sent     = pattern[cycle - length];
        received = observed[cycle];
        if (received[chain] !== (sent[chain] ^ inverted[chain][0])) begin
          errors++;
        end
        compared++;
      end
      if (errors > 0 || compared <= length) begin
        failed++;
      end
      $display("chain %2d: %5d flops, %s, %0d of %0d bits wrong  %s", chain, length,
        inverted[chain] ? "inverting" : "not inverting", errors, compared,
        errors > 0 || compared <= length ? "FAIL" : "pass");
    end

    if (failed > 0) begin
      $display("FAIL: %0d of %0d chains", failed, CHAINS);
    end
    else begin
      $display("PASS");
    end
  endtask

endmodule

module kohuhu_ref_tb;

  // SIZES AND CASES
  localparam int TILE_BEATS   = 1024;
  localparam int RESULT_BEATS = 512;
  localparam int CASES        = 6;
  localparam int MAX_TILES    = 30;
  localparam int ERROR_LIMIT  = 20;

  localparam int WORKLOAD   = 0;
  localparam int THREE_PASS = 1;

  // REGISTER MAP
  localparam bit [7:0] REG_ID              = 8'h00;
  localparam bit [7:0] REG_STATUS          = 8'h04;
  localparam bit [7:0] REG_IRQ_STATUS      = 8'h08;
  localparam bit [7:0] REG_IRQ_ENABLE      = 8'h0C;
  localparam bit [7:0] REG_STAGE_PASSES    = 8'h10;
  localparam bit [7:0] REG_STAGE_K1        = 8'h14;
  localparam bit [7:0] REG_STAGE_K2        = 8'h18;
  localparam bit [7:0] REG_STAGE_K3        = 8'h1C;
  localparam bit [7:0] REG_COMMIT          = 8'h20;
  localparam bit [7:0] REG_RECIPE_PASSES   = 8'h24;
  localparam bit [7:0] REG_RECIPE_K1       = 8'h28;
  localparam bit [7:0] REG_RECIPE_K2       = 8'h2C;
  localparam bit [7:0] REG_RECIPE_K3       = 8'h30;
  localparam bit [7:0] REG_TILES_DONE      = 8'h34;
  localparam bit [7:0] REG_TILES_DISCARDED = 8'h38;

  localparam bit [31:0] ID_VALUE     = 32'h4B52_0102;
  localparam bit [31:0] DEFAULT_K    = 32'h0000_0400;
  localparam bit [63:0] DEFAULT_RECIPE = {16'd2, 16'h0400, 16'h0400, 16'h0400};
  localparam bit [31:0] TILE_DONE      = 32'h1;
  localparam bit [31:0] TILE_DISCARDED = 32'h2;
  localparam bit [31:0] COMMIT_REFUSED = 32'h4;

  // TILE DRIVER JOBS
  localparam int JOB_NONE  = 0;
  localparam int JOB_TILE  = 1;  // a whole tile of a case, checked against the model
  localparam int JOB_SHORT = 2;  // tlast before beat 1,023
  localparam int JOB_LONG  = 3;  // beat 1,023 without tlast, tlast on the final beat
  localparam int JOB_IDLE  = 4;  // tvalid low for a number of cycles

  // RECEIVER MODES
  localparam int READY_ALWAYS      = 0;
  localparam int READY_RANDOM      = 1;
  localparam int READY_AFTER_VALID = 2;  // tready only once tvalid is seen
  localparam int READY_LOW         = 3;

  // DUT PORTS
  logic        clk;
  logic        rst_n;
  logic        axil_clk;
  logic        axil_rst_n;
  logic        s_tile_tvalid;
  logic        s_tile_tready;
  logic [63:0] s_tile_tdata;
  logic        s_tile_tlast;
  logic        m_res_tvalid;
  logic        m_res_tready;
  logic [95:0] m_res_tdata;
  logic        m_res_tlast;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [7:0]  s_axil_awaddr;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        irq;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  kohuhu_ref dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_tile_tvalid  (s_tile_tvalid),
    .s_tile_tready  (s_tile_tready),
    .s_tile_tdata   (s_tile_tdata),
    .s_tile_tlast   (s_tile_tlast),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (m_res_tready),
    .m_res_tdata    (m_res_tdata),
    .m_res_tlast    (m_res_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int    seed;
  int    axil_phase;
  real   period_ns;
  int    high_ps;
  int    low_ps;
  int    watchdog_cycles = 200000;

  // CASE DATA
  string     case_names [CASES] = '{"workload", "three_pass", "recipes", "edges", "mask_words", "wide"};
  int        case_sizes [CASES] = '{8, 6, 6, 4, 4, 2};
  int        case_first [CASES];
  bit [63:0] tile_memory   [MAX_TILES * TILE_BEATS];
  bit [95:0] result_memory [MAX_TILES * RESULT_BEATS];
  bit [15:0] recipe_memory [MAX_TILES * 4];
  bit [15:0] meta_memory   [1];

  // BENCH STATE
  int    cycle = 0;               // clk rising edges so far
  int    core_reset_edges = 0;    // consecutive clk edges that sampled rst_n low
  int    axil_reset_edges = 0;    // consecutive axil_clk edges that sampled axil_rst_n low
  bit    monitors_on = 1'b0;
  int    error_count = 0;
  bit [63:0] random_state [4];

  // CLOCKS
  // axil_clk toggles on every rising edge of clk, starting on the first or the second edge, so its rising edges
  // coincide with odd or with even clk edges.
  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    if (!$value$plusargs("axil_phase=%d", axil_phase)) begin
      axil_phase = 0;
    end
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;

    #(low_ps * 1ps);
    clk = 1'b1;
    if (axil_phase == 0) begin
      axil_clk = 1'b1;
    end
    #(high_ps * 1ps);
    clk = 1'b0;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge axil_clk) begin
    axil_reset_edges <= axil_rst_n ? 0 : axil_reset_edges + 1;
  end

  // CHECKS AND RANDOM NUMBERS
  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    end
    if (error_count == ERROR_LIMIT) begin
      $display("ERROR %s: error limit reached", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int random_below(int stream, int limit);
    bit [63:0] value;
    random_state[stream] += 64'h9e37_79b9_7f4a_7c15;
    value = random_state[stream];
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    value = value ^ (value >> 31);
    return int'(value % 64'(limit));
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + random_below(stream, high - low + 1);
  endfunction

  task automatic next_cycle(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // The bench acts at falling clk edges. One that follows a rising edge of axil_clk is an axil_clk tick.
  task automatic next_axil_cycle(int count = 1);
    repeat (count) begin
      @(negedge clk);
      while (!axil_clk) begin
        @(negedge clk);
      end
    end
  endtask

  // CASE FILES
  task automatic load_cases();
    int first;
    string folder;

    first = 0;
    for (int index = 0; index < CASES; index++) begin
      case_first[index] = first;
      folder = {"tests/cases/", case_names[index], "/"};
      meta_memory[0] = 16'hffff;
      for (int beat = first * TILE_BEATS; beat < (first + case_sizes[index]) * TILE_BEATS; beat++) begin
        tile_memory[beat] = 64'hdead_beef_dead_beef;
      end
      for (int beat = first * RESULT_BEATS; beat < (first + case_sizes[index]) * RESULT_BEATS; beat++) begin
        result_memory[beat] = '1;
      end
      $readmemh({folder, "meta.hex"}, meta_memory);
      $readmemh({folder, "recipes.hex"}, recipe_memory, first * 4, (first + case_sizes[index]) * 4 - 1);
      $readmemh({folder, "tiles.hex"}, tile_memory, first * TILE_BEATS, (first + case_sizes[index]) * TILE_BEATS - 1);
      $readmemh({folder, "results.hex"}, result_memory, first * RESULT_BEATS,
                (first + case_sizes[index]) * RESULT_BEATS - 1);

      // Loaded data
      if (meta_memory[0] != 16'(case_sizes[index])) begin
        fail($sformatf("case %s: meta.hex gives %0d tiles, the bench expects %0d", case_names[index],
                       meta_memory[0], case_sizes[index]));
      end
      for (int tile = first; tile < first + case_sizes[index]; tile++) begin
        if (tile_memory[tile * TILE_BEATS + TILE_BEATS - 1] == 64'hdead_beef_dead_beef) begin
          fail($sformatf("case %s: tiles.hex is missing or short", case_names[index]));
        end
        if (result_memory[tile * RESULT_BEATS][47:42] != 6'b000001 ||
            result_memory[tile * RESULT_BEATS + 1][47:42] != 6'b000000 ||
            result_memory[tile * RESULT_BEATS + RESULT_BEATS - 1][95:90] != 6'b000000) begin
          fail($sformatf("case %s: results.hex is missing, short or without the tile-start bit", case_names[index]));
        end
        if (recipe_memory[tile * 4] != 2 && recipe_memory[tile * 4] != 3) begin
          fail($sformatf("case %s: recipes.hex is missing or gives %0d passes", case_names[index],
                         recipe_memory[tile * 4]));
        end
      end
      first += case_sizes[index];
    end
  endtask

  // A tile number of MAX_TILES or more stands for the case tile below it with every pair of neighbouring pixels
  // swapped, which sends each position through the other lane. Positions are independent, so its results are the
  // model's with the two position words of each beat swapped and the tile-start bit left on the even one.
  function automatic string tile_label(int tile);
    string label;

    label = "unknown tile";
    for (int index = 0; index < CASES; index++) begin
      if (tile % MAX_TILES >= case_first[index]) begin
        label = $sformatf("%s tile %0d", case_names[index], tile % MAX_TILES - case_first[index]);
      end
    end
    if (tile >= MAX_TILES) begin
      label = {label, " with lanes swapped"};
    end
    return label;
  endfunction

  function automatic bit [63:0] tile_beat(int tile, int beat);
    bit [63:0] data;
    bit [63:0] swapped;

    data = tile_memory[(tile % MAX_TILES * TILE_BEATS + beat) % (MAX_TILES * TILE_BEATS)];
    if (tile < MAX_TILES) begin
      return data;
    end
    for (int pixel = 0; pixel < 8; pixel++) begin
      swapped[8 * pixel +: 8] = data[8 * (pixel ^ 1) +: 8];
    end
    return swapped;
  endfunction

  function automatic bit [95:0] result_beat_of(int tile, int beat);
    bit [95:0] data;
    bit [47:0] even;
    bit [47:0] odd;

    data = result_memory[tile % MAX_TILES * RESULT_BEATS + beat];
    if (tile < MAX_TILES) begin
      return data;
    end
    even = data[95:48];
    odd = data[47:0];
    even[42] = odd[42];
    odd[42] = 1'b0;
    return {odd, even};
  endfunction

  function automatic string position_fields(bit [47:0] word);
    return $sformatf("mean 0x%03h variance 0x%05h count %0d mask 0x%02h start %0d", word[11:0], word[29:12],
                     word[33:30], word[41:34], word[42]);
  endfunction

  // RECIPE BOOKKEEPING
  int recipes_ready;           // tiles of the recipe sequence whose recipe is committed
  int        recipe_tiles [$];    // case tile of each tile in the recipe sequence
  bit [63:0] recipe_values [$];   // and the recipe it is committed with

  function automatic bit [63:0] recipe_of(int tile);
    int first;
    first = tile % MAX_TILES * 4;
    return {recipe_memory[first], recipe_memory[first + 1], recipe_memory[first + 2], recipe_memory[first + 3]};
  endfunction

  // TILE STREAM DRIVER
  // The aligner is not reset with rst_n: it carries on with its tile and leaves the framing rule to discard the
  // remainder. A job waiting for a recipe holds back its last beat until that recipe has been committed.
  int  job_kinds   [$];
  int  job_tiles   [$];
  int  job_lengths [$];
  int  job_recipes [$];
  int  drive_kind;
  int  drive_tile;
  int  drive_length;
  int  drive_recipe;
  int  drive_beat;
  bit  drive_broken;           // rst_n came after the job's first beat was taken
  int  drive_beats_after_reset;
  bit  tile_ready_held;
  int  gap_cycles;
  int  gap_percent;            // chance of a gap before a beat
  int  gap_longest;
  int  input_stall_cycles;     // tvalid high and tready low
  int  tiles_sent;             // whole tiles handed to the result checker
  int  discards_expected;      // since the last rst_n
  int  discards_total;
  int  beats_sent;

  function automatic void queue_job(int kind, int tile, int length, int recipe);
    job_kinds.push_back(kind);
    job_tiles.push_back(tile);
    job_lengths.push_back(length);
    job_recipes.push_back(recipe);
  endfunction

  function automatic void queue_tile(int tile, int recipe = -1);
    queue_job(JOB_TILE, tile, TILE_BEATS, recipe);
  endfunction

  function automatic bit driver_idle();
    return drive_kind == JOB_NONE && job_kinds.size() == 0;
  endfunction

  function automatic void drop_jobs();
    job_kinds.delete();
    job_tiles.delete();
    job_lengths.delete();
    job_recipes.delete();
    drive_kind = JOB_NONE;
    s_tile_tvalid = 1'b0;
    s_tile_tlast = 1'b0;
    gap_cycles = 0;
  endfunction

  function automatic void finish_job();
    bit during_reset;

    during_reset = core_reset_edges != 0;
    if (drive_broken) begin
      if (drive_beats_after_reset > 0 && !during_reset) begin
        discards_expected++;
        discards_total++;
      end
    end else if (!during_reset) begin
      if (drive_kind == JOB_TILE) begin
        expected_tiles.push_back(drive_tile);
        tiles_sent++;
        last_beat_cycles.push_back(cycle);
      end else begin
        discards_expected++;
        discards_total++;
      end
    end
    drive_kind = JOB_NONE;
  endfunction

  function automatic void tile_beat_taken();
    beats_sent++;
    drive_beat++;
    if (core_reset_edges == 0) begin
      drive_beats_after_reset++;
    end
    if (drive_beat == drive_length) begin
      finish_job();
    end
  endfunction

  function automatic void next_tile_beat();

    if (s_tile_tvalid && !tile_ready_held) begin
      return;
    end
    s_tile_tvalid = 1'b0;
    s_tile_tlast = 1'b0;
    if (drive_kind == JOB_NONE && job_kinds.size() != 0) begin
      drive_kind = job_kinds.pop_front();
      drive_tile = job_tiles.pop_front();
      drive_length = job_lengths.pop_front();
      drive_recipe = job_recipes.pop_front();
      drive_beat = 0;
      drive_broken = 1'b0;
      drive_beats_after_reset = 0;
    end
    if (drive_kind == JOB_NONE) begin
      return;
    end
    if (drive_kind == JOB_IDLE) begin
      drive_beat++;
      if (drive_beat >= drive_length) begin
        drive_kind = JOB_NONE;
      end
      return;
    end

    // Gaps
    if (gap_cycles > 0) begin
      gap_cycles--;
      return;
    end
    if (gap_percent > 0 && random_below(0, 100) < gap_percent) begin
      gap_cycles = random_below(1, 100) < 5 ? random_range(1, 20, 120) : random_range(1, 0, gap_longest);
      return;
    end
    if (drive_kind == JOB_TILE && drive_beat == TILE_BEATS - 1 && drive_recipe >= recipes_ready) begin
      return;
    end

    s_tile_tvalid = 1'b1;
    s_tile_tdata = tile_beat(drive_tile, drive_beat);
    s_tile_tlast = drive_beat == drive_length - 1;
  endfunction

  always @(negedge clk) begin
    if (monitors_on) begin
      if (s_tile_tvalid && tile_ready_held) begin
        tile_beat_taken();
      end else if (s_tile_tvalid && core_reset_edges == 0) begin
        input_stall_cycles++;
      end
      if (core_reset_edges != 0 && drive_kind != JOB_NONE && drive_kind != JOB_IDLE && drive_beat > 0) begin
        drive_broken = 1'b1;
      end
      if (core_reset_edges != 0) begin
        drive_beats_after_reset = 0;
        discards_expected = 0;
      end
      next_tile_beat();
      tile_ready_held = s_tile_tready;
    end
  end

  // RESULT STREAM RECEIVER AND CHECKER
  // The checker takes the place of the detector: it drops an unfinished tile on rst_n, and otherwise expects every
  // tile handed to it by the driver to come back whole, in order and bit for bit equal to the model.
  int        expected_tiles [$];
  int        last_beat_cycles [$];   // rising edge that took each whole tile's last input beat
  int        done_cycles [$];        // rising edge that took each tile's last result beat
  bit        result_valid_held;
  bit        result_ready_held;
  bit [95:0] result_data_held;
  bit        result_last_held;
  int        result_tile;            // tile being received, -1 for none, -2 for one not checked
  int        result_beat;
  int        result_beat_cycle;      // rising edge that took the latest result beat
  bit        check_results;
  int        ready_mode;
  int        ready_percent;
  int        ready_delay;
  int        ready_wait;
  int        ready_mode_cycles;      // cycles between random receiver mode changes, 0 to keep the mode
  int        ready_mode_left;
  int        tiles_started;
  int        tiles_done;             // since the last rst_n
  int        tiles_done_total;
  int        tiles_dropped;          // unfinished when rst_n came
  int        beats_checked;
  int        beats_wrong;
  int        tiles_wrong;
  bit        tile_wrong;
  int        result_stall_cycles;

  function automatic void take_result_beat(bit [95:0] data, bit last);
    bit [95:0] expected;

    if (data[42]) begin
      if (result_tile != -1) begin
        fail($sformatf("tile start at beat %0d of an unfinished result tile (%s)", result_beat,
                       result_tile >= 0 ? tile_label(result_tile) : "unchecked"));
      end
      result_beat = 0;
      tile_wrong = 1'b0;
      tiles_started++;
      if (!check_results) begin
        result_tile = -2;
      end else if (expected_tiles.size() == 0) begin
        fail("a result tile starts with no whole tile sent");
        result_tile = -2;
      end else begin
        result_tile = expected_tiles.pop_front();
      end
    end else if (result_tile == -1) begin
      fail($sformatf("result beat 0x%024h outside a tile", data));
      return;
    end

    if (result_tile >= 0) begin
      expected = result_beat_of(result_tile, result_beat);
      if (data != expected) begin
        beats_wrong++;
        tile_wrong = 1'b1;
        if (beats_wrong <= 4) begin
          fail($sformatf("%s beat %0d: expected 0x%024h, got 0x%024h", tile_label(result_tile), result_beat,
                         expected, data));
          for (int half = 0; half < 2; half++) begin
            if (data[48 * half +: 48] != expected[48 * half +: 48]) begin
              $display("  position %0d expected %s", 2 * result_beat + half,
                       position_fields(expected[48 * half +: 48]));
              $display("  position %0d got      %s", 2 * result_beat + half,
                       position_fields(data[48 * half +: 48]));
            end
          end
        end
      end
      beats_checked++;
    end
    if (last != (result_beat == RESULT_BEATS - 1)) begin
      fail($sformatf("m_res_tlast is %0d on result beat %0d", last, result_beat));
    end

    result_beat++;
    result_beat_cycle = cycle;
    if (result_beat == RESULT_BEATS) begin
      tiles_done++;
      tiles_done_total++;
      done_cycles.push_back(cycle);
      tiles_wrong += tile_wrong;
      result_tile = -1;
    end
  endfunction

  function automatic bit choose_result_ready();
    if (ready_mode_cycles > 0) begin
      ready_mode_left--;
      if (ready_mode_left <= 0) begin
        ready_mode_left = random_range(2, ready_mode_cycles / 4, ready_mode_cycles);
        ready_mode = random_below(2, 4);
        ready_percent = random_range(2, 5, 95);
        ready_delay = random_range(2, 0, 3);
      end
    end
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return random_below(2, 100) < ready_percent;
      READY_AFTER_VALID: begin
        if (!m_res_tvalid || result_valid_held && result_ready_held) begin
          ready_wait = 0;
          return 1'b0;
        end
        if (ready_wait < ready_delay) begin
          ready_wait++;
          return 1'b0;
        end
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  always @(negedge clk) begin
    if (monitors_on) begin
      if (result_valid_held && result_ready_held) begin
        take_result_beat(result_data_held, result_last_held);
      end

      // Beat held until taken
      if (result_valid_held && !result_ready_held && core_reset_edges == 0) begin
        result_stall_cycles++;
        if (!m_res_tvalid) begin
          fail("m_res_tvalid fell before its beat was taken");
        end else if (m_res_tdata != result_data_held || m_res_tlast != result_last_held) begin
          fail($sformatf("m_res_tdata changed from 0x%024h to 0x%024h before its beat was taken", result_data_held,
                         m_res_tdata));
        end
      end

      // Core reset
      if (core_reset_edges >= 2) begin
        if (m_res_tvalid) begin
          fail($sformatf("m_res_tvalid high at the %0d. edge of rst_n", core_reset_edges));
        end
        if (s_tile_tready) begin
          fail($sformatf("s_tile_tready high at the %0d. edge of rst_n", core_reset_edges));
        end
      end
      if (core_reset_edges == 2) begin
        if (result_tile != -1) begin
          tiles_dropped++;
        end
        result_tile = -1;
        expected_tiles.delete();
        tiles_done = 0;
      end

      m_res_tready = choose_result_ready();
      result_valid_held = m_res_tvalid;
      result_ready_held = m_res_tready;
      result_data_held = m_res_tdata;
      result_last_held = m_res_tlast;
    end
  end

  // SET HAND-OVER
  // Outside reset, s_tile_tready may be low only while both swath sets hold tiles whose reads have not finished.
  // Such a tile has not yet given its last result beat, so at least two whole tiles must be held. The check waits
  // for s_tile_tready to rise after each rst_n. +handover_tiles=3 demands one tile more, which a run with input
  // backpressure must fail.
  int handover_tiles;
  bit handover_armed;
  bit handover_reported;
  int handover_low_cycles;
  int handover_least;

  function automatic int tiles_held();
    return expected_tiles.size() + (result_tile != -1 ? 1 : 0);
  endfunction

  always @(negedge clk) begin
    if (monitors_on) begin
      if (core_reset_edges != 0 || !rst_n) begin
        handover_armed = 1'b0;
      end else if (s_tile_tready) begin
        handover_armed = 1'b1;
        handover_reported = 1'b0;
      end else if (handover_armed) begin
        handover_low_cycles++;
        if (tiles_held() < handover_least) begin
          handover_least = tiles_held();
        end
        if (tiles_held() < handover_tiles && !handover_reported) begin
          handover_reported = 1'b1;
          fail($sformatf("s_tile_tready low with %0d whole tiles held, %0d needed", tiles_held(), handover_tiles));
        end
      end
    end
  end

  // Waits until every queued job is sent and every whole tile is back.
  task automatic wait_results(string what, int limit = 20000);
    int start;
    int last_progress;
    int last_beats;

    start = cycle;
    last_progress = cycle;
    last_beats = beats_checked + beats_sent;
    while (!(driver_idle() && expected_tiles.size() == 0 && result_tile == -1)) begin
      next_cycle();
      if (beats_checked + beats_sent != last_beats) begin
        last_beats = beats_checked + beats_sent;
        last_progress = cycle;
      end
      if (cycle - last_progress > limit) begin
        fail($sformatf({"%s: no progress for %0d cycles, %0d jobs queued, job %0d at beat %0d, tvalid %0d tready %0d, ",
                        "%0d tiles awaited, result beat %0d, m_res_tvalid %0d"},
                       what, limit, job_kinds.size(), drive_kind, drive_beat, s_tile_tvalid, s_tile_tready,
                       expected_tiles.size(), result_beat, m_res_tvalid));
        return;
      end
    end
  endtask

  // AXI4-LITE MASTER
  // One process, the server, runs every transaction that the tests request, so that its code exists once: the
  // simulator copies a task with timing controls into each caller. Hand-driven tests hold the master with
  // axil_acquire. A transaction that axil_rst_n catches is abandoned.
  bit        request_pending;
  bit        request_write;
  bit [7:0]  request_address;
  bit [31:0] request_data;
  bit [3:0]  request_strobe;
  bit        request_check;
  string     request_label;
  bit [31:0] response_data;
  event      request_posted;
  event      request_finished;
  int        requests_posted;
  int        requests_done;
  bit axil_busy;
  bit axil_random_timing;
  bit axil_aborted;
  int axil_writes;
  int axil_reads;

  task automatic axil_acquire();
    while (axil_busy) begin
      next_axil_cycle();
    end
    axil_busy = 1'b1;
  endtask

  task automatic axil_release();
    axil_busy = 1'b0;
  endtask

  task automatic axil_abandon();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    axil_aborted = 1'b1;
  endtask

  task automatic serve_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe);
    int  address_delay;
    int  data_delay;
    int  response_delay;
    bit  address_done;
    bit  data_done;
    bit  address_fire;
    bit  data_fire;
    bit  response_fire;
    bit  response_seen;
    int  waited;

    axil_acquire();
    axil_aborted = 1'b0;
    address_delay = 0;
    data_delay = 0;
    response_delay = 0;
    if (axil_random_timing) begin
      address_delay = random_below(3, 4) == 0 ? random_range(3, 1, 4) : 0;
      data_delay = random_below(3, 4) == 0 ? random_range(3, 1, 4) : 0;
      response_delay = random_below(3, 3) == 0 ? random_range(3, 1, 4) : 0;
    end
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      if (!address_done && address_delay == 0) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = address;
      end
      if (!data_done && data_delay == 0) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
      end
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      if (s_axil_bvalid) begin
        fail($sformatf("bvalid high before the write to 0x%02h was taken", address));
      end
      next_axil_cycle();
      if (axil_reset_edges != 0) begin
        axil_abandon();
        axil_release();
        return;
      end
      if (address_fire) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_fire) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      address_delay = address_delay > 0 ? address_delay - 1 : 0;
      data_delay = data_delay > 0 ? data_delay - 1 : 0;
      waited++;
      if (waited == 1000) begin
        fail($sformatf("write to 0x%02h not taken in 1,000 axil_clk cycles", address));
        axil_abandon();
        axil_release();
        return;
      end
    end

    response_seen = 1'b0;
    waited = 0;
    forever begin
      s_axil_bready = response_delay == 0;
      if (response_seen && !s_axil_bvalid) begin
        fail($sformatf("bvalid of the write to 0x%02h fell before bready", address));
      end
      if (s_axil_bvalid) begin
        response_seen = 1'b1;
        if (s_axil_bresp != 2'b00) begin
          fail($sformatf("bresp 0x%0h for the write to 0x%02h", s_axil_bresp, address));
        end
      end
      response_fire = s_axil_bvalid && s_axil_bready;
      next_axil_cycle();
      if (axil_reset_edges != 0) begin
        axil_abandon();
        axil_release();
        return;
      end
      if (response_fire) begin
        break;
      end
      if (response_seen && response_delay > 0) begin
        response_delay--;
      end
      waited++;
      if (waited == 1000) begin
        fail($sformatf("no write response for 0x%02h in 1,000 axil_clk cycles", address));
        axil_abandon();
        axil_release();
        return;
      end
    end
    s_axil_bready = 1'b0;
    axil_writes++;
    axil_release();
  endtask

  task automatic serve_read(bit [7:0] address, output bit [31:0] data);
    int  address_delay;
    int  response_delay;
    bit  address_fire;
    bit  response_fire;
    bit  response_seen;
    bit [31:0] data_seen;
    int  waited;

    data = 32'hdead_beef;
    axil_acquire();
    axil_aborted = 1'b0;
    address_delay = 0;
    response_delay = 0;
    if (axil_random_timing) begin
      address_delay = random_below(3, 4) == 0 ? random_range(3, 1, 4) : 0;
      response_delay = random_below(3, 3) == 0 ? random_range(3, 1, 4) : 0;
    end
    waited = 0;
    forever begin
      if (address_delay == 0) begin
        s_axil_arvalid = 1'b1;
        s_axil_araddr = address;
      end
      address_fire = s_axil_arvalid && s_axil_arready;
      if (s_axil_rvalid) begin
        fail($sformatf("rvalid high before the read of 0x%02h was taken", address));
      end
      next_axil_cycle();
      if (axil_reset_edges != 0) begin
        axil_abandon();
        axil_release();
        return;
      end
      if (address_fire) begin
        break;
      end
      address_delay = address_delay > 0 ? address_delay - 1 : 0;
      waited++;
      if (waited == 1000) begin
        fail($sformatf("read of 0x%02h not taken in 1,000 axil_clk cycles", address));
        axil_abandon();
        axil_release();
        return;
      end
    end
    s_axil_arvalid = 1'b0;

    response_seen = 1'b0;
    data_seen = 0;
    waited = 0;
    forever begin
      s_axil_rready = response_delay == 0;
      if (response_seen && (!s_axil_rvalid || s_axil_rdata != data_seen)) begin
        fail($sformatf("read data of 0x%02h changed or rvalid fell before rready", address));
      end
      if (s_axil_rvalid) begin
        response_seen = 1'b1;
        data_seen = s_axil_rdata;
        if (s_axil_rresp != 2'b00) begin
          fail($sformatf("rresp 0x%0h for the read of 0x%02h", s_axil_rresp, address));
        end
      end
      response_fire = s_axil_rvalid && s_axil_rready;
      next_axil_cycle();
      if (axil_reset_edges != 0) begin
        axil_abandon();
        axil_release();
        return;
      end
      if (response_fire) begin
        break;
      end
      if (response_seen && response_delay > 0) begin
        response_delay--;
      end
      waited++;
      if (waited == 1000) begin
        fail($sformatf("no read data for 0x%02h in 1,000 axil_clk cycles", address));
        axil_abandon();
        axil_release();
        return;
      end
    end
    s_axil_rready = 1'b0;
    data = data_seen;
    axil_reads++;
    axil_release();
  endtask

  task automatic serve_requests();
    bit [31:0] data;
    forever begin
      while (!request_pending) begin
        @(request_posted);
      end
      if (request_write) begin
        serve_write(request_address, request_data, request_strobe);
      end else begin
        serve_read(request_address, data);
        response_data = data;
        if (request_check && data != request_data && !axil_aborted) begin
          fail($sformatf("%s %s: expected 0x%08h, got 0x%08h", register_name(request_address), request_label,
                         request_data, data));
        end
      end
      requests_done = requests_posted;
      request_pending = 1'b0;
      -> request_finished;
    end
  endtask

  task automatic post_request(bit write, bit check, bit [7:0] address, bit [31:0] data, bit [3:0] strobe,
                              string label);
    int ticket;
    while (request_pending) begin
      @(request_finished);
    end
    request_write = write;
    request_check = check;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_label = label;
    request_pending = 1'b1;
    requests_posted++;
    ticket = requests_posted;
    -> request_posted;
    while (requests_done < ticket) begin
      @(request_finished);
    end
  endtask

  task automatic axil_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
    post_request(1'b1, 1'b0, address, data, strobe, "");
  endtask

  task automatic axil_read(bit [7:0] address, output bit [31:0] data);
    post_request(1'b0, 1'b0, address, 0, 0, "");
    data = response_data;
  endtask

  task automatic read_expect(bit [7:0] address, bit [31:0] expected, string when);
    post_request(1'b0, 1'b1, address, expected, 0, when);
  endtask

  function automatic string register_name(bit [7:0] address);
    case (address)
      REG_ID:              return "ID";
      REG_STATUS:          return "STATUS";
      REG_IRQ_STATUS:      return "IRQ_STATUS";
      REG_IRQ_ENABLE:      return "IRQ_ENABLE";
      REG_STAGE_PASSES:    return "STAGE_PASSES";
      REG_STAGE_K1:        return "STAGE_K1";
      REG_STAGE_K2:        return "STAGE_K2";
      REG_STAGE_K3:        return "STAGE_K3";
      REG_COMMIT:          return "COMMIT";
      REG_RECIPE_PASSES:   return "RECIPE_PASSES";
      REG_RECIPE_K1:       return "RECIPE_K1";
      REG_RECIPE_K2:       return "RECIPE_K2";
      REG_RECIPE_K3:       return "RECIPE_K3";
      REG_TILES_DONE:      return "TILES_DONE";
      REG_TILES_DISCARDED: return "TILES_DISCARDED";
      default:             return $sformatf("0x%02h", address);
    endcase
  endfunction

  // Reads the whole map and compares it with the reset values, leaving out the core's counters and STATUS when
  // they are not at their reset values.
  task automatic check_register_defaults(string when, bit core_too = 1'b1);
    bit [7:0]  addresses [15] = '{REG_ID, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_STAGE_PASSES, REG_STAGE_K1,
                                  REG_STAGE_K2, REG_STAGE_K3, REG_COMMIT, REG_RECIPE_PASSES, REG_RECIPE_K1,
                                  REG_RECIPE_K2, REG_RECIPE_K3, REG_STATUS, REG_TILES_DONE, REG_TILES_DISCARDED};
    bit [31:0] values [15] = '{ID_VALUE, 0, 0, 2, DEFAULT_K, DEFAULT_K, DEFAULT_K, 0, 2, DEFAULT_K, DEFAULT_K,
                               DEFAULT_K, 0, 0, 0};
    for (int index = 0; index < (core_too ? 15 : 12); index++) begin
      read_expect(addresses[index], values[index], when);
    end
  endtask

  task automatic check_recipe(bit [63:0] recipe, string when);
    for (int index = 0; index < 4; index++) begin
      read_expect(REG_RECIPE_PASSES + 8'(4 * index), 32'(recipe[48 - 16 * index +: 16]), when);
    end
  endtask

  task automatic stage_recipe(bit [63:0] recipe);
    for (int index = 0; index < 4; index++) begin
      axil_write(REG_STAGE_PASSES + 8'(4 * index), 32'(recipe[48 - 16 * index +: 16]));
    end
  endtask

  bit [63:0] committed_recipe;
  int        commits;

  task automatic commit_recipe(bit [63:0] recipe);
    stage_recipe(recipe);
    axil_write(REG_COMMIT, 1);
    committed_recipe = recipe;
    commits++;
  endtask

  // Commits a recipe unless it is already the committed one, which after a reset is the reset recipe.
  task automatic ensure_recipe(bit [63:0] recipe);
    if (recipe != committed_recipe) begin
      commit_recipe(recipe);
    end
  endtask

  // Commits each tile's recipe after the previous tile's first result beat, so after its latch, and before the
  // tile's last beat, which waits for it. The tile after the refused commits gets another recipe committed first,
  // and the last commit must apply.
  int refused_at;
  int refused_commits;

  task automatic program_recipes();
    bit [63:0] recipe;
    bit [31:0] status;

    for (int index = 0; index < recipe_tiles.size(); index++) begin
      recipe = recipe_values[index];
      while (tiles_started < index) begin
        next_axil_cycle();
      end
      if (index == refused_at + 1) begin
        commit_recipe({recipe[63:48] ^ 16'd1, ~recipe[47:0]});
      end
      ensure_recipe(recipe);
      if (index == refused_at) begin
        for (int passes = 0; passes < 2; passes++) begin
          stage_recipe({16'(passes), 16'h1234, 16'h5678, 16'h9abc});
          axil_write(REG_COMMIT, 1);
          axil_read(REG_IRQ_STATUS, status);
          if (!status[2]) begin
            fail($sformatf("COMMIT_REFUSED not set by a commit of %0d passes", passes));
          end
          axil_write(REG_IRQ_STATUS, COMMIT_REFUSED);
          check_recipe(recipe, "after a refused commit");
          refused_commits++;
        end
      end
      recipes_ready = index + 1;
    end
  endtask

  // Queues the tiles of a sequence, each one holding its last beat until its recipe is committed.
  task automatic stream_with_recipes(int tiles [$], bit [63:0] recipes [$]);
    recipe_tiles = tiles;
    recipe_values = recipes;
    recipes_ready = 0;
    tiles_started = 0;
    for (int index = 0; index < tiles.size(); index++) begin
      queue_tile(tiles[index], index);
    end
    program_recipes();
  endtask

  // INTERRUPT LINE AND SERVICE ROUTINE
  bit irq_held;
  int irq_rises;
  int irq_rise_cycles [$];
  bit isr_on;
  int isr_done;
  int isr_discarded;
  int isr_refused;

  always @(negedge clk) begin
    if (monitors_on && axil_clk) begin
      if (axil_reset_edges >= 2) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid || irq) begin
          fail($sformatf("AXI4-Lite ready, valid or irq high at the %0d. edge of axil_rst_n", axil_reset_edges));
        end
      end
      if (irq && !irq_held) begin
        irq_rises++;
        irq_rise_cycles.push_back(cycle);
      end
      irq_held = irq;
    end
  end

  task automatic service_interrupts();
    bit [31:0] status;
    forever begin
      next_axil_cycle();
      if (isr_on && irq && axil_reset_edges == 0) begin
        axil_read(REG_IRQ_STATUS, status);
        if (status[2:0] != 0 && !axil_aborted) begin
          axil_write(REG_IRQ_STATUS, status);
          isr_done += status[0];
          isr_discarded += status[1];
          isr_refused += status[2];
        end
      end
    end
  endtask

  // RESETS
  task automatic core_reset(int length = 5);
    rst_n = 1'b0;
    next_cycle(length);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(int length = 5);
    axil_rst_n = 1'b0;
    next_axil_cycle(length);
    axil_rst_n = 1'b1;
  endtask

  task automatic both_resets(int length = 5);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    next_axil_cycle(length);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    next_axil_cycle(8);
    monitors_on = 1'b1;
    next_axil_cycle(1);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    next_axil_cycle(1);
  endtask

  // FIGURES
  function automatic real mean_interval(int first);
    if (done_cycles.size() < first + 2) begin
      return 0.0;
    end
    return real'(done_cycles[done_cycles.size() - 1] - done_cycles[first]) / real'(done_cycles.size() - 1 - first);
  endfunction

  function automatic string figure_text(real value);
    if (value == real'(int'(value))) begin
      return $sformatf("%0d", int'(value));
    end
    return $sformatf("%0.2f", value);
  endfunction

  // TESTS
  // Hand-driven AXI4-Lite channels for the tests of the slave's handshakes. The caller holds the master, sets the
  // valid and ready inputs between ticks, and hand_tick takes one axil_clk cycle and drops each valid that was taken.
  int        hand_address_taken;
  int        hand_data_taken;
  int        hand_response_taken;
  int        hand_read_taken;
  int        hand_read_done;
  bit [31:0] hand_read_data;

  task automatic hand_tick();
    bit address_fire;
    bit data_fire;
    bit response_fire;
    bit read_fire;
    bit read_data_fire;

    address_fire = s_axil_awvalid && s_axil_awready;
    data_fire = s_axil_wvalid && s_axil_wready;
    response_fire = s_axil_bvalid && s_axil_bready;
    read_fire = s_axil_arvalid && s_axil_arready;
    read_data_fire = s_axil_rvalid && s_axil_rready;
    if (s_axil_bvalid && s_axil_bresp != 2'b00 || s_axil_rvalid && s_axil_rresp != 2'b00) begin
      fail("a response other than OKAY");
    end
    if (read_data_fire) begin
      hand_read_data = s_axil_rdata;
    end
    next_axil_cycle();
    if (address_fire) begin
      s_axil_awvalid = 1'b0;
      hand_address_taken++;
    end
    if (data_fire) begin
      s_axil_wvalid = 1'b0;
      hand_data_taken++;
    end
    if (read_fire) begin
      s_axil_arvalid = 1'b0;
      hand_read_taken++;
    end
    hand_response_taken += response_fire;
    hand_read_done += read_data_fire;
  endtask

  task automatic hand_clear();
    hand_address_taken = 0;
    hand_data_taken = 0;
    hand_response_taken = 0;
    hand_read_taken = 0;
    hand_read_done = 0;
  endtask

  // Drives a write whose address and data are taken at the axil_clk edge given, or fails if that edge has passed
  // or the slave is not ready for it. Returns once the response is taken.
  int timed_write_edge;

  task automatic write_at_edge(bit [7:0] address, bit [31:0] data, int edge_cycle);
    axil_acquire();
    while (cycle < edge_cycle - 2) begin
      next_axil_cycle();
    end
    if (cycle != edge_cycle - 2) begin
      fail($sformatf("a write meant for edge %0d can only be taken at edge %0d", edge_cycle, cycle + 2));
    end
    if (!s_axil_awready || !s_axil_wready) begin
      fail($sformatf("awready %0d and wready %0d before a timed write", s_axil_awready, s_axil_wready));
    end
    hand_clear();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_bready = 1'b1;
    hand_tick();
    timed_write_edge = cycle;
    if (hand_address_taken != 1 || hand_data_taken != 1) begin
      fail($sformatf("a timed write was not taken at edge %0d", timed_write_edge));
    end
    for (int tick = 0; tick < 100 && hand_response_taken == 0; tick++) begin
      hand_tick();
    end
    s_axil_bready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (hand_response_taken == 0) begin
      fail("no response to a timed write");
    end
    axil_writes++;
    axil_release();
  endtask

  function automatic bit [7:0] random_register(int stream);
    return 8'(4 * random_below(stream, 18)) | 8'(random_below(stream, 8) == 0 ? random_below(stream, 4) : 0);
  endfunction

  // Random register traffic for the random start of the reset runs.
  bit random_traffic_on;

  task automatic random_register_traffic();
    bit [31:0] data;
    bit [7:0]  address;
    while (random_traffic_on) begin
      address = random_register(3);
      data = {16'(random_below(3, 65536)), 16'(random_below(3, 65536))};
      if (random_below(3, 8) == 0) begin
        data = {30'd0, 2'(random_below(3, 4))};
      end
      if (random_below(3, 3) == 0) begin
        axil_read(address, data);
      end else begin
        axil_write(address, data);
      end
      next_axil_cycle(random_below(3, 12));
    end
  endtask

  function automatic void queue_random_jobs(int count);
    int kind;
    for (int job = 0; job < count; job++) begin
      kind = random_below(0, 10);
      if (kind < 5) begin
        queue_tile(random_below(0, MAX_TILES));
      end else if (kind < 7) begin
        queue_job(JOB_SHORT, random_below(0, MAX_TILES), random_range(0, 1, TILE_BEATS - 1), -1);
      end else if (kind < 8) begin
        queue_job(JOB_LONG, random_below(0, MAX_TILES), random_range(0, TILE_BEATS + 1, TILE_BEATS + 600), -1);
      end else begin
        queue_job(JOB_IDLE, 0, random_range(0, 1, 200), -1);
      end
    end
  endfunction

  task automatic wait_for(string what, int limit);
    if (cycle >= limit) begin
      fail($sformatf("%s did not happen in time", what));
    end
  endtask

  // WORKLOAD AND THREE PASSES
  // Back-to-back tiles of one recipe with the result stream always ready. The register file is left alone while
  // the tiles stream, so the run also gives the activity for power.
  task automatic test_sustained(int case_index, string figure, int bound);
    int first;
    real interval;

    first = case_first[case_index];
    watchdog_cycles = 40000;
    check_register_defaults("after power-up");
    ensure_recipe(recipe_of(first));
    check_recipe(recipe_of(first), "before the stream");
    next_axil_cycle(4);

    input_stall_cycles = 0;
    for (int tile = 0; tile < case_sizes[case_index]; tile++) begin
      queue_tile(first + tile);
    end
    wait_results(case_names[case_index]);

    interval = mean_interval(0);
    $display("%s: %0d back-to-back tiles of %0d passes, last result beats %s cycles apart on average", test_name,
             case_sizes[case_index], recipe_memory[first * 4], figure_text(interval));
    $display("%s: tile stream stalled %0d cycles", test_name, input_stall_cycles);
    $display("FIGURE %s %s", figure, figure_text(interval));
    if (interval > real'(bound)) begin
      fail($sformatf("last result beats %s cycles apart, the specification gives %0d", figure_text(interval), bound));
    end
    if (bound == TILE_BEATS && input_stall_cycles != 0) begin
      fail($sformatf("the tile stream stalled %0d cycles at two passes with the result stream ready", input_stall_cycles));
    end

    next_axil_cycle(10);
    read_expect(REG_TILES_DONE, tiles_done, "after the stream");
    read_expect(REG_TILES_DISCARDED, 0, "after the stream");
    read_expect(REG_STATUS, 0, "after the stream");
    read_expect(REG_IRQ_STATUS, TILE_DONE, "after the stream");
    if (irq) begin
      fail("irq high with IRQ_ENABLE clear");
    end
  endtask

  // STALLS AND RECIPES
  // Random gaps in the tile stream, a receiver that changes between random tready, tready only after tvalid, and
  // long stalls, AXI4-Lite with random channel order and response delays, and a recipe committed for every tile
  // by the rule of the interface, with two refused commits in the middle. The case tiles come again with their
  // lanes swapped, and at two passes with K3 inverted, since K3 is then unused.
  //
  // Then the two-pass tiles come again at three passes, with a pass that clips nothing put first, second or last,
  // to exercise the high bits of K in each pass and set. No sample can fail at K >= 0x0700, because
  // 256 D^2 <= 256 (c - 1) V, so the model's two-pass results stand. A lower K in that pass clips and shows,
  // unless a later pass of K = 0 clips the same samples anyway, so tiles with a K of 0 are left out.
  // +no_clip_half selects three of the six values, and each goes to two tiles in a row, one in each set.
  localparam bit [15:0] NO_CLIP_K [6] = '{16'h07ff, 16'h0800, 16'h1000, 16'h2000, 16'h4000, 16'h8000};

  task automatic test_stalls();
    string     cases;
    int        tiles [$];
    bit [63:0] recipes [$];
    int        case_tiles;
    int        two_pass [$];
    int        no_clip_half;
    int        tile;
    bit [15:0] value;
    bit [63:0] recipe;
    string     names [$];
    int        start;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "recipes";
    end
    start = 0;
    for (int index = 0; index <= cases.len(); index++) begin
      if (index == cases.len() || cases[index] == 8'h2c) begin
        names.push_back(cases.substr(start, index - 1));
        start = index + 1;
      end
    end
    foreach (names[index]) begin
      int found;
      found = -1;
      for (int name = 0; name < CASES; name++) begin
        if (names[index] == case_names[name]) begin
          found = name;
        end
      end
      if (found < 0) begin
        fail($sformatf("unknown case %s in +cases", names[index]));
        return;
      end
      for (int tile = 0; tile < case_sizes[found]; tile++) begin
        tiles.push_back(case_first[found] + tile);
      end
    end
    case_tiles = tiles.size();
    for (int index = 0; index < case_tiles; index++) begin
      recipes.push_back(recipe_of(tiles[index]));
    end
    for (int index = 0; index < case_tiles; index++) begin
      recipe = recipe_of(tiles[index]);
      if (recipe[63:48] == 2) begin
        recipe[15:0] = ~recipe[15:0];
      end
      tiles.push_back(tiles[index] + MAX_TILES);
      recipes.push_back(recipe);
      if (recipe[63:48] == 2 && recipe[47:32] != 0 && recipe[31:16] != 0) begin
        two_pass.push_back(tiles[index]);
      end
    end
    if (!$value$plusargs("no_clip_half=%d", no_clip_half)) begin
      no_clip_half = 0;
    end
    for (int pair = 0; two_pass.size() != 0 && pair < 9; pair++) begin
      tile = two_pass[pair % two_pass.size()];
      recipe = recipe_of(tile);
      value = NO_CLIP_K[3 * (no_clip_half % 2) + pair / 3];
      case (pair % 3)
        0:       recipe = {16'd3, value, recipe[47:32], recipe[31:16]};
        1:       recipe = {16'd3, recipe[47:32], value, recipe[31:16]};
        default: recipe = {16'd3, recipe[47:32], recipe[31:16], value};
      endcase
      for (int copy = 0; copy < 2; copy++) begin
        tiles.push_back(tile);
        recipes.push_back(recipe);
      end
    end
    watchdog_cycles = 400000;

    gap_percent = 12;
    gap_longest = 6;
    ready_mode_cycles = 600;
    ready_mode_left = 0;
    axil_random_timing = 1'b1;
    refused_at = 2;
    stream_with_recipes(tiles, recipes);
    wait_results("stalls", 30000);
    ready_mode_cycles = 0;
    ready_mode = READY_ALWAYS;

    $display("%s: %0d tiles of %s, again with lanes swapped", test_name, case_tiles, cases);
    $display("%s: %0d two-pass tiles at three passes with a pass that clips nothing", test_name,
             tiles.size() - 2 * case_tiles);
    $display("%s: %0d commits, %0d refused, tile stream stalled %0d cycles, result stream %0d", test_name, commits,
             refused_commits, input_stall_cycles, result_stall_cycles);
    if (refused_commits != 2) begin
      fail("the refused commits did not run");
    end
    next_axil_cycle(10);
    read_expect(REG_TILES_DONE, tiles.size(), "after the stream");
    read_expect(REG_TILES_DISCARDED, 0, "after the stream");
    read_expect(REG_STATUS, 0, "after the stream");
    check_recipe(recipes[recipes.size() - 1], "after the stream");
  endtask

  // FRAMING
  task automatic test_framing();
    int        first;
    int        limit;
    bit [31:0] status;

    first = case_first[WORKLOAD];
    watchdog_cycles = 60000;
    ensure_recipe(recipe_of(first));
    axil_write(REG_IRQ_ENABLE, TILE_DONE | TILE_DISCARDED);
    isr_on = 1'b1;

    queue_tile(first);
    queue_job(JOB_SHORT, first + 1, 500, -1);
    queue_tile(first + 1);
    queue_job(JOB_SHORT, first + 2, 1, -1);
    queue_tile(first + 2);
    queue_job(JOB_LONG, first + 3, TILE_BEATS + 200, -1);
    queue_tile(first + 3);
    queue_job(JOB_LONG, first + 4, TILE_BEATS + 2500, -1);
    queue_tile(first + 4);
    queue_job(JOB_SHORT, first + 5, TILE_BEATS - 1, -1);
    queue_job(JOB_SHORT, first + 5, 1, -1);
    queue_job(JOB_SHORT, first + 6, 1, -1);
    queue_job(JOB_SHORT, first + 6, 128, -1);
    queue_tile(first + 5);
    queue_tile(first + 6);

    // Busy while the first tile is held
    limit = cycle + 5000;
    while (tiles_sent == 0 && cycle < limit) begin
      next_cycle();
    end
    wait_for("the first tile", limit);
    axil_read(REG_STATUS, status);
    if (!status[0]) begin
      fail($sformatf("STATUS 0x%08h, BUSY clear with a tile just taken", status));
    end

    // Discarding while beats are dropped after a beat 1,023 without tlast
    limit = cycle + 20000;
    while (!(drive_kind == JOB_LONG && drive_length == TILE_BEATS + 2500 && drive_beat >= 1400) && cycle < limit) begin
      next_cycle();
    end
    wait_for("the long discard", limit);
    axil_read(REG_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("STATUS 0x%08h, DISCARDING clear while beats are dropped", status));
    end
    while (drive_kind == JOB_LONG && cycle < limit) begin
      next_cycle();
    end
    next_cycle(20);
    axil_read(REG_STATUS, status);
    if (status[1]) begin
      fail($sformatf("STATUS 0x%08h, DISCARDING still set after the tlast", status));
    end

    wait_results("framing", 30000);
    next_axil_cycle(40);
    isr_on = 1'b0;
    axil_acquire();
    axil_release();

    $display("%s: early tlast at beats 499, 0, 1,022, 0, 0 and 127, %0d good tiles between", test_name, tiles_sent);
    $display("%s: beat 1,023 without tlast followed by 200 and by 2,500 beats", test_name);
    $display("%s: %0d discards expected, the interrupt routine cleared TILE_DISCARDED %0d times and TILE_DONE %0d times",
             test_name, discards_expected, isr_discarded, isr_done);
    read_expect(REG_TILES_DISCARDED, discards_expected, "after the framing errors");
    read_expect(REG_TILES_DONE, tiles_done, "after the framing errors");
    read_expect(REG_STATUS, 0, "after the framing errors");
    read_expect(REG_IRQ_STATUS, 0, "after the interrupt routine");
    if (discards_expected != 8) begin
      fail($sformatf("the bench counted %0d discards, 8 planned", discards_expected));
    end
    if (isr_done != 7) begin
      fail($sformatf("TILE_DONE cleared %0d times for 7 tiles", isr_done));
    end
    // The last four discards follow each other closely, so their events may merge into fewer sets.
    if (isr_discarded < 5 || isr_discarded > 8) begin
      fail($sformatf("TILE_DISCARDED cleared %0d times for 8 discards in 5 groups", isr_discarded));
    end
  endtask

  // REGISTER MAP
  task automatic test_registers();
    bit [7:0]  unmapped [7] = '{8'h3C, 8'h40, 8'h44, 8'h7C, 8'h80, 8'hC0, 8'hFC};
    bit [7:0]  read_only [8] = '{REG_ID, REG_STATUS, REG_RECIPE_PASSES, REG_RECIPE_K1, REG_RECIPE_K2, REG_RECIPE_K3,
                                 REG_TILES_DONE, REG_TILES_DISCARDED};
    bit [7:0]  writable [5] = '{REG_IRQ_ENABLE, REG_STAGE_PASSES, REG_STAGE_K1, REG_STAGE_K2, REG_STAGE_K3};
    bit [31:0] widths [5] = '{32'h7, 32'h3, 32'hffff, 32'hffff, 32'hffff};
    bit [7:0]  same [2] = '{REG_IRQ_ENABLE, REG_STAGE_K2};
    bit [31:0] before_values [2] = '{32'h2, 32'h0900};
    bit [31:0] after_values [2] = '{32'h5, 32'h0321};
    bit [63:0] two_passes;
    bit [63:0] three_passes;
    int        sent_before;
    int        commit_edge;
    int        first;
    int        limit;

    first = case_first[WORKLOAD];
    watchdog_cycles = 80000;

    // Reset values, unmapped addresses and read-only registers
    check_register_defaults("after power-up");
    foreach (unmapped[index]) begin
      read_expect(unmapped[index], 0, "unmapped");
      axil_write(unmapped[index], 32'hffff_ffff);
    end
    check_register_defaults("after writes to unmapped addresses");
    foreach (read_only[index]) begin
      axil_write(read_only[index], 32'hffff_ffff);
    end
    check_register_defaults("after writes to read-only registers");

    // Writable bits, ignored address bits and ignored strobes
    foreach (writable[index]) begin
      axil_write(writable[index], 32'hffff_ffff);
      read_expect(writable[index], widths[index], "after writing all ones");
      axil_write(writable[index], 0);
      read_expect(writable[index], 0, "after writing zero");
    end
    axil_write(REG_IRQ_ENABLE | 8'h2, 5);
    read_expect(REG_IRQ_ENABLE, 5, "written at byte address 0x0E");
    read_expect(REG_IRQ_ENABLE | 8'h3, 5, "read at byte address 0x0F");
    axil_write(REG_STAGE_K1, 32'h0000_abcd, 4'h0);
    read_expect(REG_STAGE_K1, 32'h0000_abcd, "written with wstrb 0");
    axil_write(REG_IRQ_ENABLE, 0);

    // Commit
    stage_recipe({16'd3, 16'h1111, 16'h2222, 16'h3333});
    axil_write(REG_COMMIT, 2);
    check_recipe(DEFAULT_RECIPE, "after a COMMIT write with bit 0 clear");
    axil_write(REG_COMMIT, 1);
    check_recipe({16'd3, 16'h1111, 16'h2222, 16'h3333}, "after a commit");
    read_expect(REG_COMMIT, 0, "after a commit");
    read_expect(REG_IRQ_STATUS, 0, "after a commit");

    // Refused commits and the interrupt line
    stage_recipe({16'd0, 16'h4444, 16'h5555, 16'h6666});
    axil_write(REG_COMMIT, 1);
    check_recipe({16'd3, 16'h1111, 16'h2222, 16'h3333}, "after a commit of 0 passes");
    read_expect(REG_IRQ_STATUS, COMMIT_REFUSED, "after a commit of 0 passes");
    next_axil_cycle(2);
    if (irq) begin
      fail("irq high with IRQ_ENABLE clear");
    end
    axil_write(REG_IRQ_ENABLE, COMMIT_REFUSED);
    next_axil_cycle(2);
    if (!irq) begin
      fail("irq low with COMMIT_REFUSED set and enabled");
    end
    axil_write(REG_IRQ_STATUS, 0);
    axil_write(REG_IRQ_STATUS, TILE_DONE | TILE_DISCARDED);
    read_expect(REG_IRQ_STATUS, COMMIT_REFUSED, "after W1C of other bits");
    axil_write(REG_IRQ_STATUS, COMMIT_REFUSED);
    read_expect(REG_IRQ_STATUS, 0, "after W1C of COMMIT_REFUSED");
    next_axil_cycle(2);
    if (irq) begin
      fail("irq high after IRQ_STATUS was cleared");
    end
    axil_write(REG_STAGE_PASSES, 1);
    axil_write(REG_COMMIT, 1);
    check_recipe({16'd3, 16'h1111, 16'h2222, 16'h3333}, "after a commit of 1 pass");
    read_expect(REG_IRQ_STATUS, COMMIT_REFUSED, "after a commit of 1 pass");
    axil_write(REG_IRQ_STATUS, COMMIT_REFUSED);
    commit_recipe(recipe_of(first));
    check_recipe(recipe_of(first), "after a commit of 2 passes");
    read_expect(REG_IRQ_STATUS, 0, "after a commit of 2 passes");

    // Events of the core
    queue_job(JOB_SHORT, first, 1, -1);
    limit = cycle + 2000;
    while (!driver_idle() && cycle < limit) begin
      next_cycle();
    end
    next_axil_cycle(10);
    read_expect(REG_IRQ_STATUS, TILE_DISCARDED, "after a one-beat tile");
    read_expect(REG_TILES_DISCARDED, 1, "after a one-beat tile");
    queue_tile(first);
    wait_results("one tile");
    next_axil_cycle(10);
    read_expect(REG_IRQ_STATUS, TILE_DONE | TILE_DISCARDED, "after a tile");
    read_expect(REG_TILES_DONE, 1, "after a tile");
    axil_write(REG_STAGE_PASSES, 0);
    axil_write(REG_COMMIT, 1);
    read_expect(REG_IRQ_STATUS, 7, "with every event");

    // Interrupt enables one at a time
    for (int enable = 0; enable < 8; enable++) begin
      axil_write(REG_IRQ_ENABLE, enable);
      next_axil_cycle(2);
      if (irq != (enable != 0)) begin
        fail($sformatf("irq %0d with IRQ_STATUS 7 and IRQ_ENABLE %0d", irq, enable));
      end
    end
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      axil_write(REG_IRQ_ENABLE, 1 << bit_index);
      next_axil_cycle(2);
      if (!irq) begin
        fail($sformatf("irq low with IRQ_STATUS bit %0d set and enabled", bit_index));
      end
      axil_write(REG_IRQ_STATUS, 1 << bit_index);
      read_expect(REG_IRQ_STATUS, 7 & ~(1 << bit_index), $sformatf("after W1C of bit %0d", bit_index));
      next_axil_cycle(2);
      if (irq) begin
        fail($sformatf("irq high with IRQ_STATUS bit %0d clear and only its enable set", bit_index));
      end
      if (bit_index == 0) begin
        queue_tile(first + 1);
        wait_results("second tile");
      end else if (bit_index == 1) begin
        queue_job(JOB_SHORT, first, 7, -1);
        next_cycle(40);
      end else begin
        axil_write(REG_COMMIT, 1);
      end
      next_axil_cycle(10);
      read_expect(REG_IRQ_STATUS, 7, $sformatf("after a new event of bit %0d", bit_index));
      if (!irq) begin
        fail($sformatf("irq low after a new event of IRQ_STATUS bit %0d", bit_index));
      end
    end
    axil_write(REG_IRQ_STATUS, 7);
    axil_write(REG_IRQ_ENABLE, 0);
    stage_recipe(recipe_of(first));

    // A read and a write of one register taken at the same edge return the old value
    foreach (same[index]) begin
      axil_write(same[index], before_values[index]);
      axil_acquire();
      next_axil_cycle();
      if (!s_axil_awready || !s_axil_wready || !s_axil_arready) begin
        fail("the slave is not ready for a write and a read at once");
      end
      hand_clear();
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = same[index];
      s_axil_wvalid = 1'b1;
      s_axil_wdata = after_values[index];
      s_axil_arvalid = 1'b1;
      s_axil_araddr = same[index];
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
      hand_tick();
      if (hand_address_taken != 1 || hand_data_taken != 1 || hand_read_taken != 1) begin
        fail("the write and the read were not taken at one edge");
      end
      for (int tick = 0; tick < 50 && (hand_response_taken == 0 || hand_read_done == 0); tick++) begin
        hand_tick();
      end
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      axil_release();
      if (hand_read_done != 1 || hand_response_taken != 1) begin
        fail("no response to a write and a read at one edge");
      end else if (hand_read_data != before_values[index]) begin
        fail($sformatf("%s read at the edge of its write: expected the old 0x%08h, got 0x%08h",
                       register_name(same[index]), before_values[index], hand_read_data));
      end
      read_expect(same[index], after_values[index], "after a write and a read at one edge");
    end

    // Address before data
    axil_acquire();
    hand_clear();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_IRQ_ENABLE;
    s_axil_bready = 1'b1;
    hand_tick();
    for (int tick = 0; tick < 4; tick++) begin
      if (s_axil_awready || s_axil_bvalid || !s_axil_wready) begin
        fail($sformatf("awready %0d bvalid %0d wready %0d with a write address held and no data",
                       s_axil_awready, s_axil_bvalid, s_axil_wready));
      end
      hand_tick();
    end
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 6;
    for (int tick = 0; tick < 50 && hand_response_taken == 0; tick++) begin
      hand_tick();
    end
    if (hand_address_taken != 1 || hand_data_taken != 1 || hand_response_taken != 1) begin
      fail("a write with its address first did not complete");
    end

    // Data before address
    hand_clear();
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 3;
    hand_tick();
    for (int tick = 0; tick < 4; tick++) begin
      if (s_axil_wready || s_axil_bvalid || !s_axil_awready) begin
        fail($sformatf("wready %0d bvalid %0d awready %0d with write data held and no address",
                       s_axil_wready, s_axil_bvalid, s_axil_awready));
      end
      hand_tick();
    end
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_STAGE_PASSES;
    for (int tick = 0; tick < 50 && hand_response_taken == 0; tick++) begin
      hand_tick();
    end
    s_axil_bready = 1'b0;
    if (hand_address_taken != 1 || hand_data_taken != 1 || hand_response_taken != 1) begin
      fail("a write with its data first did not complete");
    end
    axil_release();
    read_expect(REG_IRQ_ENABLE, 6, "written with the address first");
    read_expect(REG_STAGE_PASSES, 3, "written with the data first");

    // A second write waits for the first response, and a read meanwhile sees the first write
    axil_acquire();
    hand_clear();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_STAGE_K3;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h0111;
    for (int tick = 0; tick < 50 && !s_axil_bvalid; tick++) begin
      hand_tick();
    end
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_STAGE_K3;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h0222;
    for (int tick = 0; tick < 6; tick++) begin
      if (!s_axil_bvalid) begin
        fail("bvalid fell while bready was low");
      end
      hand_tick();
    end
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_STAGE_K3;
    s_axil_rready = 1'b1;
    for (int tick = 0; tick < 50 && hand_read_done == 0; tick++) begin
      hand_tick();
    end
    s_axil_rready = 1'b0;
    if (hand_read_data != 32'h0111) begin
      fail($sformatf("STAGE_K3 0x%08h while the first write's response waits, expected 0x00000111", hand_read_data));
    end
    if (hand_response_taken != 0) begin
      fail("a write response was taken with bready low");
    end
    s_axil_bready = 1'b1;
    for (int tick = 0; tick < 50 && hand_response_taken < 2; tick++) begin
      hand_tick();
    end
    s_axil_bready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (hand_response_taken != 2) begin
      fail($sformatf("%0d responses to two writes", hand_response_taken));
    end
    axil_release();
    read_expect(REG_STAGE_K3, 32'h0222, "after two writes");

    // Read data held until rready, and no second read taken meanwhile
    axil_acquire();
    hand_clear();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_ID;
    for (int tick = 0; tick < 50 && !s_axil_rvalid; tick++) begin
      hand_tick();
    end
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_STAGE_K3;
    for (int tick = 0; tick < 5; tick++) begin
      if (!s_axil_rvalid || s_axil_rdata != ID_VALUE) begin
        fail($sformatf("rvalid %0d rdata 0x%08h while rready was low", s_axil_rvalid, s_axil_rdata));
      end
      if (hand_read_taken > 1) begin
        fail("a second read address was taken while read data waited");
      end
      hand_tick();
    end
    s_axil_rready = 1'b1;
    for (int tick = 0; tick < 50 && hand_read_done < 2; tick++) begin
      hand_tick();
    end
    s_axil_rready = 1'b0;
    s_axil_arvalid = 1'b0;
    if (hand_read_done != 2 || hand_read_data != 32'h0222) begin
      fail($sformatf("%0d reads done, the second gave 0x%08h", hand_read_done, hand_read_data));
    end
    axil_release();

    $display("%s: reset values, 7 unmapped addresses, read-only and writable bits, commits and refusals", test_name);
    $display("%s: each interrupt bit and enable, channel order, held responses, a write and a read at one edge",
             test_name);

    // Commits around the recipe latch. Each commit lands at another edge near a tile's last beat and switches
    // between the case's two-pass recipe and a three-pass one that begins with a pass that clips nothing. Both give
    // the model's results, and a tile that took parts of each would not.
    two_passes = recipe_of(first);
    three_passes = {16'd3, 16'h0800, two_passes[47:32], two_passes[31:16]};
    ensure_recipe(two_passes);
    sent_before = tiles_sent;
    for (int index = 0; index < 24; index++) begin
      queue_tile(first + index % case_sizes[WORKLOAD]);
    end
    for (int index = 0; index < 24; index++) begin
      stage_recipe(index % 2 == 0 ? three_passes : two_passes);
      limit = cycle + 5000;
      while (!(drive_kind == JOB_TILE && tiles_sent == sent_before + index && drive_beat >= TILE_BEATS - 24) &&
             cycle < limit) begin
        next_cycle();
      end
      wait_for("the end of a tile", limit);
      commit_edge = cycle + TILE_BEATS - drive_beat - 16 + 2 * index;
      commit_edge += (commit_edge + axil_phase) % 2 == 0 ? 1 : 0;
      write_at_edge(REG_COMMIT, 1, commit_edge);
      committed_recipe = index % 2 == 0 ? three_passes : two_passes;
    end
    wait_results("commits around the latch");
    $display("%s: 24 tiles with a commit from 16 clk edges before to 30 after their last beat, none took a torn recipe",
             test_name);
  endtask

  // INTERRUPTS
  // Measures the edges from a tile's last result beat to TILE_DONE and from a W1C to the clear through irq, then
  // lands a W1C at five axil_clk edges around the edge that sets TILE_DONE, and a W1C of TILE_DISCARDED at three.
  // Then counts the interrupts of a stream of tiles served by the interrupt routine.
  task automatic test_interrupts();
    int        first;
    int        limit;
    int        done;
    int        rise;
    int        fall;
    int        handshake;
    int        set_latency;
    int        clear_latency;
    int        predicted;
    int        set_edge;
    int        clear_edge;
    int        same_edge;
    int        hit_delta;
    int        irq_before;
    int        tiles_before;
    bit        seen;
    bit [31:0] status;

    first = case_first[WORKLOAD];
    watchdog_cycles = 40000;
    ensure_recipe(recipe_of(first));
    axil_write(REG_IRQ_ENABLE, TILE_DONE);

    // Latency of the event and of the clear
    queue_tile(first);
    wait_results("calibration tile");
    done = done_cycles[done_cycles.size() - 1];
    limit = cycle + 100;
    while (!irq && cycle < limit) begin
      next_axil_cycle();
    end
    wait_for("irq after the first tile", limit);
    rise = cycle;
    set_latency = rise - 2 - done;

    axil_acquire();
    hand_clear();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_IRQ_STATUS;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = TILE_DONE;
    s_axil_bready = 1'b1;
    hand_tick();
    handshake = cycle;
    if (hand_address_taken != 1 || hand_data_taken != 1) begin
      fail("the W1C was not taken at once");
    end
    limit = cycle + 100;
    while (irq && cycle < limit) begin
      hand_tick();
    end
    fall = cycle;
    for (int tick = 0; tick < 50 && hand_response_taken == 0; tick++) begin
      hand_tick();
    end
    s_axil_bready = 1'b0;
    axil_release();
    clear_latency = fall - 2 - handshake;
    $display("%s: TILE_DONE set %0d clk edges after the last result beat, a W1C acts %0d edges after it is taken",
             test_name, set_latency, clear_latency);

    // W1C around the edge of the event. irq rises one axil_clk cycle after TILE_DONE is set whether or not the
    // W1C clears it afterwards, so each tile's own set edge is read from irq.
    same_edge = 0;
    hit_delta = 0;
    for (int delta = -6; delta <= 2; delta += 2) begin
      queue_tile(first + 4 + delta / 2);
      limit = cycle + 5000;
      while (!(result_tile >= 0 && result_beat >= RESULT_BEATS - 24) && cycle < limit) begin
        next_cycle();
      end
      wait_for("the end of a result tile", limit);
      predicted = result_beat_cycle + RESULT_BEATS - result_beat;
      clear_edge = predicted + set_latency + delta;
      clear_edge += (clear_edge + axil_phase) % 2 == 0 ? 1 : 0;
      irq_before = irq_rises;
      write_at_edge(REG_IRQ_STATUS, TILE_DONE, clear_edge - clear_latency);
      clear_edge = timed_write_edge + clear_latency;
      wait_results("W1C tile");
      done = done_cycles[done_cycles.size() - 1];
      next_axil_cycle(8);
      axil_read(REG_IRQ_STATUS, status);
      if (irq_rises == irq_before) begin
        fail($sformatf("TILE_DONE lost: no irq after a tile ending at edge %0d and a W1C acting at edge %0d", done,
                       clear_edge));
      end else begin
        set_edge = irq_rise_cycles[irq_before] - 2;
        if (clear_edge == set_edge) begin
          same_edge++;
          hit_delta = delta;
        end
        if (status[0] != (clear_edge <= set_edge)) begin
          fail($sformatf("TILE_DONE %0d after a W1C acting at edge %0d and an event setting it at edge %0d",
                         status[0], clear_edge, set_edge));
        end
        $display("%s: W1C acting %0d clk edges from the edge that sets TILE_DONE leaves it %0d", test_name,
                 clear_edge - set_edge, status[0]);
      end
      axil_write(REG_IRQ_STATUS, 7);
      next_axil_cycle(4);
    end
    if (same_edge == 0) begin
      fail("no W1C acted at the edge of its event");
    end

    // W1C of TILE_DISCARDED at edges around the one that sets TILE_DONE. Each bit follows its own request.
    same_edge = 0;
    for (int delta = hit_delta - 2; delta <= hit_delta + 2; delta += 2) begin
      queue_job(JOB_SHORT, first, 1, -1);
      next_cycle(40);
      read_expect(REG_IRQ_STATUS, TILE_DISCARDED, "after a one-beat tile");
      queue_tile(first + 6 + (delta - hit_delta) / 2);
      limit = cycle + 5000;
      while (!(result_tile >= 0 && result_beat >= RESULT_BEATS - 24) && cycle < limit) begin
        next_cycle();
      end
      wait_for("the end of a result tile", limit);
      predicted = result_beat_cycle + RESULT_BEATS - result_beat;
      clear_edge = predicted + set_latency + delta;
      clear_edge += (clear_edge + axil_phase) % 2 == 0 ? 1 : 0;
      irq_before = irq_rises;
      write_at_edge(REG_IRQ_STATUS, TILE_DISCARDED, clear_edge - clear_latency);
      clear_edge = timed_write_edge + clear_latency;
      wait_results("W1C tile");
      next_axil_cycle(8);
      read_expect(REG_IRQ_STATUS, TILE_DONE, "after a W1C of TILE_DISCARDED near the TILE_DONE event");
      if (irq_rises == irq_before) begin
        fail("no irq after a tile with TILE_DONE enabled");
      end else begin
        same_edge += clear_edge == irq_rise_cycles[irq_before] - 2;
        $display("%s: W1C of TILE_DISCARDED acting %0d clk edges from the edge that sets TILE_DONE", test_name,
                 clear_edge - irq_rise_cycles[irq_before] + 2);
      end
      axil_write(REG_IRQ_STATUS, 7);
      next_axil_cycle(4);
    end
    if (same_edge == 0) begin
      fail("no W1C of TILE_DISCARDED acted at the edge that sets TILE_DONE");
    end

    // Counting with the interrupt routine
    next_axil_cycle(4);
    irq_before = irq_rises;
    tiles_before = tiles_done_total;
    isr_done = 0;
    isr_on = 1'b1;
    if (axil_phase != 0) begin
      ready_mode_cycles = 300;
      ready_mode_left = 0;
    end
    for (int tile = 0; tile < 6; tile++) begin
      queue_tile(first + (1 + tile) % case_sizes[WORKLOAD]);
    end
    wait_results("interrupt stream", 30000);
    ready_mode_cycles = 0;
    ready_mode = READY_ALWAYS;
    next_axil_cycle(40);
    isr_on = 1'b0;
    axil_acquire();
    axil_release();
    $display("%s: %0d tiles, %0d interrupts, %0d TILE_DONE clears", test_name, tiles_done_total - tiles_before,
             irq_rises - irq_before, isr_done);
    if (isr_done != tiles_done_total - tiles_before || irq_rises - irq_before != tiles_done_total - tiles_before) begin
      fail($sformatf("%0d tiles gave %0d interrupts and %0d TILE_DONE clears", tiles_done_total - tiles_before,
                     irq_rises - irq_before, isr_done));
    end
    read_expect(REG_TILES_DONE, tiles_done, "after the interrupt stream");
    read_expect(REG_IRQ_STATUS, 0, "after the interrupt routine");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    int        first;
    int        workload;
    int        limit;
    int        done_before;
    int        valid_cycles;
    bit [31:0] counter;
    bit [63:0] three;

    first = case_first[THREE_PASS];
    workload = case_first[WORKLOAD];
    three = recipe_of(first);
    watchdog_cycles = 60000;
    axil_write(REG_IRQ_ENABLE, TILE_DONE);
    commit_recipe(three);
    axil_write(REG_STAGE_K3, 32'h0123);

    // In mid-tile, with a counter read in progress
    for (int tile = 0; tile < 4; tile++) begin
      queue_tile(first + tile);
    end
    limit = cycle + 10000;
    while (!(drive_kind == JOB_TILE && drive_tile == first + 2 && drive_beat >= 441) && cycle < limit) begin
      next_cycle();
    end
    wait_for("beat 441 of the third tile", limit);
    next_axil_cycle();
    done_before = tiles_done;
    fork
      axil_read(REG_TILES_DONE, counter);
      core_reset(5);
    join
    if (counter != done_before && counter != 0) begin
      fail($sformatf("TILES_DONE read across rst_n gave %0d, expected %0d or 0", counter, done_before));
    end
    if (!s_tile_tvalid) begin
      fail("the bench meant the aligner to hold a beat when rst_n ends");
    end
    read_expect(REG_RECIPE_PASSES, 3, "read from the first cycle after rst_n");
    wait_results("after rst_n in mid-tile");
    next_axil_cycle(10);
    $display("%s: rst_n for 5 cycles at beat 441 of a tile with another in its passes, %0d dropped, %0d discarded after",
             test_name, tiles_dropped, discards_expected);
    read_expect(REG_TILES_DISCARDED, 1, "after rst_n in mid-tile");
    read_expect(REG_TILES_DONE, tiles_done, "after rst_n in mid-tile");
    read_expect(REG_IRQ_ENABLE, TILE_DONE, "after rst_n");
    read_expect(REG_STAGE_PASSES, 3, "after rst_n");
    read_expect(REG_STAGE_K1, 32'(three[47:32]), "after rst_n");
    read_expect(REG_STAGE_K2, 32'(three[31:16]), "after rst_n");
    read_expect(REG_STAGE_K3, 32'h0123, "after rst_n");
    check_recipe(three, "after rst_n");
    read_expect(REG_IRQ_STATUS, TILE_DONE | TILE_DISCARDED, "after rst_n in mid-tile");
    if (!irq) begin
      fail("irq low with TILE_DONE set and enabled after rst_n");
    end
    if (tiles_done != 1 || discards_expected != 1) begin
      fail($sformatf("the bench saw %0d tiles and %0d discards after rst_n, planned 1 and 1", tiles_done,
                     discards_expected));
    end
    axil_write(REG_IRQ_STATUS, 7);

    // With the result port stalled and the aligner between tiles
    ready_mode = READY_LOW;
    queue_tile(first + 4);
    limit = cycle + 10000;
    valid_cycles = 0;
    while (valid_cycles < 30 && cycle < limit) begin
      next_cycle();
      valid_cycles = m_res_tvalid ? valid_cycles + 1 : 0;
    end
    wait_for("a stalled result beat", limit);
    rst_n = 1'b0;
    next_cycle(2);
    ready_mode = READY_ALWAYS;
    queue_tile(first + 5);
    next_cycle(3);
    rst_n = 1'b1;
    if (!s_tile_tvalid) begin
      fail("the bench meant the aligner to hold beat 0 when rst_n ends");
    end
    read_expect(REG_TILES_DONE, 0, "read from the first cycle after rst_n");
    wait_results("after rst_n with the result port stalled");
    next_axil_cycle(10);
    read_expect(REG_TILES_DONE, 1, "after rst_n with the result port stalled");
    read_expect(REG_TILES_DISCARDED, 0, "after rst_n between tiles");
    $display("%s: rst_n for 5 cycles with a result beat stalled 30 cycles and the aligner between tiles", test_name);

    // Idle, with a commit in progress
    stage_recipe(recipe_of(workload));
    next_axil_cycle();
    fork
      axil_write(REG_COMMIT, 1);
      begin
        next_cycle(1);
        core_reset(5);
      end
    join
    committed_recipe = recipe_of(workload);
    check_recipe(recipe_of(workload), "after rst_n during a commit");
    queue_tile(workload);
    wait_results("after rst_n during a commit");
    next_axil_cycle(10);
    read_expect(REG_TILES_DONE, 1, "after rst_n during a commit");
    $display("%s: rst_n for 5 cycles while idle with a commit in progress, next tile on the new recipe", test_name);
  endtask

  // REGISTER RESET
  task automatic test_register_reset();
    int        first;
    int        workload;
    int        limit;
    int        valid_cycles;
    bit [63:0] three;

    first = case_first[THREE_PASS];
    workload = case_first[WORKLOAD];
    three = recipe_of(first);
    watchdog_cycles = 50000;

    // Idle, with every writable register away from its reset value
    axil_write(REG_IRQ_ENABLE, 5);
    commit_recipe(three);
    axil_write(REG_STAGE_PASSES, 0);
    axil_write(REG_COMMIT, 1);
    stage_recipe({16'd3, 16'h0777, 16'h0888, 16'h0999});
    read_expect(REG_IRQ_STATUS, COMMIT_REFUSED, "before axil_rst_n");
    next_axil_cycle(2);
    if (!irq) begin
      fail("irq low before axil_rst_n");
    end
    next_axil_cycle(3);
    register_reset(5);
    committed_recipe = DEFAULT_RECIPE;
    read_expect(REG_ID, ID_VALUE, "read from the first cycle after axil_rst_n");
    check_register_defaults("after axil_rst_n while idle");
    $display("%s: axil_rst_n for 5 axil_clk cycles while idle, every register back to its reset value", test_name);

    // With a tile in its passes and a write and a read waiting for their responses
    axil_write(REG_IRQ_ENABLE, 7);
    commit_recipe(three);
    recipes_ready = 0;
    queue_tile(first);
    queue_tile(workload, 0);
    limit = cycle + 5000;
    while (tiles_sent == 0 && cycle < limit) begin
      next_cycle();
    end
    wait_for("the last beat of the three-pass tile", limit);
    next_cycle(100);
    axil_acquire();
    hand_clear();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_STAGE_K2;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h0555;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_ID;
    for (int tick = 0; tick < 20 && !(s_axil_bvalid && s_axil_rvalid); tick++) begin
      hand_tick();
    end
    if (!s_axil_bvalid || !s_axil_rvalid) begin
      fail("no write and read response waiting before axil_rst_n");
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    register_reset(5);
    axil_release();
    committed_recipe = DEFAULT_RECIPE;
    read_expect(REG_ID, ID_VALUE, "read from the first cycle after axil_rst_n");
    check_register_defaults("after axil_rst_n with a tile running", 1'b0);
    read_expect(REG_TILES_DONE, 0, "after axil_rst_n with a tile running");
    read_expect(REG_STATUS, 1, "after axil_rst_n with a tile running");
    axil_write(REG_IRQ_ENABLE, TILE_DONE);
    ensure_recipe(recipe_of(workload));
    recipes_ready = 1;
    wait_results("after axil_rst_n with a tile running");
    next_axil_cycle(10);
    read_expect(REG_TILES_DONE, 2, "after axil_rst_n with a tile running");
    read_expect(REG_IRQ_STATUS, TILE_DONE, "after the tiles that followed axil_rst_n");
    if (!irq) begin
      fail("irq low with TILE_DONE set and enabled");
    end
    $display("%s: axil_rst_n during a three-pass tile with a write and a read response waiting, the tile kept its recipe",
             test_name);

    // With the result port stalled
    ready_mode = READY_LOW;
    queue_tile(workload + 1);
    limit = cycle + 10000;
    valid_cycles = 0;
    while (valid_cycles < 30 && cycle < limit) begin
      next_cycle();
      valid_cycles = m_res_tvalid ? valid_cycles + 1 : 0;
    end
    wait_for("a stalled result beat", limit);
    register_reset(5);
    check_register_defaults("after axil_rst_n with the result port stalled", 1'b0);
    ready_mode = READY_ALWAYS;
    wait_results("after axil_rst_n with the result port stalled");
    next_axil_cycle(10);
    read_expect(REG_TILES_DONE, 3, "after axil_rst_n with the result port stalled");
    $display("%s: axil_rst_n for 5 axil_clk cycles with a result beat stalled", test_name);
  endtask

  // SWEEP OF AXIL_RST_N AROUND TILE_DONE
  // Tiles stream back to back. For each tile axil_rst_n starts at another clk edge relative to the tile's last
  // result beat, so that first the reset's end and then its start pass the event's crossing. An event more
  // than four axil_clk cycles after the reset must be in IRQ_STATUS, one taken before the reset must be gone with
  // it, and TILES_DONE counts every tile. The reset also clears the recipe, so each next tile holds its last beat
  // until the recipe is committed again.
  task automatic test_register_reset_sweep();
    int        first;
    int        tiles;
    int        offset;
    int        limit;
    int        predicted;
    int        low_edge;
    int        high_edge;
    int        done;
    int        kept;
    int        dropped;
    int        set_points;
    int        clear_points;
    bit [31:0] status;

    first = case_first[WORKLOAD];
    tiles = 23;
    watchdog_cycles = 60000;
    kept = 0;
    dropped = 0;
    set_points = 0;
    clear_points = 0;
    ensure_recipe(recipe_of(first));
    recipes_ready = 1;
    for (int index = 0; index < tiles; index++) begin
      queue_tile(first + index % case_sizes[WORKLOAD], index);
    end

    for (int index = 0; index < tiles; index++) begin
      offset = index < 11 ? index - 22 : index - 16;
      limit = cycle + 5000;
      while (!(result_tile >= 0 && tiles_started == index + 1 && result_beat >= RESULT_BEATS - 24) && cycle < limit) begin
        next_cycle();
      end
      wait_for("the end of a result tile", limit);
      predicted = result_beat_cycle + RESULT_BEATS - result_beat;
      do begin
        next_axil_cycle();
      end while (cycle < predicted + offset - 2);
      low_edge = cycle + 2;
      register_reset(5);
      high_edge = cycle + 2;
      committed_recipe = DEFAULT_RECIPE;
      ensure_recipe(recipe_of(first));
      recipes_ready = index + 2;

      limit = cycle + 2000;
      while (tiles_done_total < index + 1 && cycle < limit) begin
        next_cycle();
      end
      wait_for("the tile's last result beat", limit);
      done = done_cycles[done_cycles.size() - 1];
      next_axil_cycle(8);
      read_expect(REG_TILES_DONE, tiles_done, "after axil_rst_n near a tile's end");
      axil_read(REG_IRQ_STATUS, status);
      if (done <= low_edge - 4) begin
        clear_points++;
        if (status[0]) begin
          fail($sformatf("TILE_DONE set after axil_rst_n from edge %0d, the tile ended at %0d", low_edge, done));
        end
      end else if (done > high_edge + 8) begin
        set_points++;
        if (!status[0]) begin
          fail($sformatf("TILE_DONE lost: tile ended at edge %0d, axil_rst_n sampled high from %0d", done,
                         high_edge));
        end
      end else if (status[0]) begin
        kept++;
      end else begin
        dropped++;
      end
      axil_write(REG_IRQ_STATUS, 7);
    end
    wait_results("sweep", 5000);
    if (irq_rises != 0) begin
      fail("irq rose with IRQ_ENABLE at its reset value");
    end
    $display("%s: %0d tiles, axil_rst_n from 22 to 12 and from 5 to 0 clk edges before a last result beat, to 6 after",
             test_name, tiles);
    $display("%s: TILE_DONE clear in %0d points before the reset, set in %0d after it, %0d kept and %0d dropped between",
             test_name, clear_points, set_points, kept, dropped);
    if (clear_points == 0 || set_points == 0 || kept + dropped == 0) begin
      fail("the sweep missed a part of the window");
    end
  endtask

  // SWEEP OF RST_N AROUND TILE_DONE AND COMMIT, AND BOTH RESETS FROM RANDOM STATES
  // rst_n starts at another clk edge around each tile's last result beat while a commit of the next tile's recipe
  // is taken at another edge around the reset. The commit must stand after the reset and the next tile must use it.
  task automatic test_core_reset_sweep();
    int        workload;
    int        three_pass;
    int        commit_offsets [8] = '{-4, -2, 0, 2, 4, 6, -1, 1};
    int        limit;
    int        tile;
    int        predicted;
    int        low_edge;
    int        commit_edge;
    int        done_before;
    int        done;
    bit        finished;
    bit [63:0] next_recipe;
    bit [31:0] status;

    workload = case_first[WORKLOAD];
    three_pass = case_first[THREE_PASS];
    watchdog_cycles = 90000;
    axil_write(REG_IRQ_ENABLE, TILE_DONE);
    ensure_recipe(recipe_of(workload));

    for (int index = 0; index < 8; index++) begin
      tile = index % 2 == 0 ? workload + index / 2 : three_pass + index / 2;
      next_recipe = recipe_of(index % 2 == 0 ? three_pass : workload);
      stage_recipe(next_recipe);
      axil_write(REG_IRQ_STATUS, 7);
      done_before = tiles_done_total;
      queue_tile(tile);
      limit = cycle + 6000;
      while (!(result_tile >= 0 && result_beat >= RESULT_BEATS - 24) && cycle < limit) begin
        next_cycle();
      end
      wait_for("the end of a result tile", limit);
      predicted = result_beat_cycle + RESULT_BEATS - result_beat;
      low_edge = predicted + index - 3;
      commit_edge = low_edge + commit_offsets[index];
      commit_edge += (commit_edge + axil_phase) % 2 == 0 ? 1 : 0;
      fork
        begin
          while (cycle < low_edge - 1) begin
            next_cycle();
          end
          low_edge = cycle + 1;
          core_reset(5);
        end
        write_at_edge(REG_COMMIT, 1, commit_edge);
      join
      committed_recipe = next_recipe;
      finished = tiles_done_total != done_before;
      done = finished ? done_cycles[done_cycles.size() - 1] : 0;
      next_axil_cycle(8);
      axil_read(REG_IRQ_STATUS, status);
      if (!finished && status[0]) begin
        fail("TILE_DONE set with no tile finished");
      end
      if (finished && done <= low_edge - 2 && !status[0]) begin
        fail($sformatf("TILE_DONE lost: tile ended at edge %0d, rst_n sampled low from %0d", done, low_edge));
      end
      read_expect(REG_TILES_DONE, 0, "after rst_n near a tile's end");
      check_recipe(next_recipe, "after rst_n during a commit");
    end
    queue_tile(workload + 4);
    wait_results("after the rst_n sweep");
    $display("%s: rst_n from 3 clk edges before to 4 after a tile's last result beat", test_name);
    $display("%s: a commit taken from 4 edges before to 6 after the reset, each next tile on the new recipe", test_name);

    // Both resets from random states
    for (int start = 0; start < 3; start++) begin
      check_results = 1'b0;
      gap_percent = 10;
      gap_longest = 10;
      ready_mode_cycles = 200;
      ready_mode_left = 0;
      axil_random_timing = 1'b1;
      random_traffic_on = 1'b1;
      queue_random_jobs(30);
      fork
        random_register_traffic();
      join_none
      next_cycle(random_range(1, 300, 4000));

      random_traffic_on = 1'b0;
      rst_n = 1'b0;
      axil_rst_n = 1'b0;
      drop_jobs();
      next_cycle(3);
      check_results = 1'b1;
      gap_percent = 0;
      ready_mode_cycles = 0;
      ready_mode = READY_ALWAYS;
      axil_random_timing = 1'b0;
      committed_recipe = DEFAULT_RECIPE;
      recipes_ready = 0;
      queue_tile(workload + 5 + start, 0);
      next_axil_cycle(5);
      rst_n = 1'b1;
      axil_rst_n = 1'b1;
      read_expect(REG_ID, ID_VALUE, "read from the first cycle after both resets");
      check_register_defaults("after both resets from a random state", 1'b0);
      read_expect(REG_TILES_DONE, 0, "after both resets from a random state");
      read_expect(REG_TILES_DISCARDED, 0, "after both resets from a random state");
      ensure_recipe(recipe_of(workload));
      recipes_ready = 1;
      wait_results("after both resets");
      next_axil_cycle(10);
      read_expect(REG_TILES_DONE, 1, "after both resets from a random state");
      read_expect(REG_STATUS, 0, "after both resets from a random state");
      read_expect(REG_IRQ_STATUS, TILE_DONE, "after both resets from a random state");
    end
    $display("%s: both resets for 5 axil_clk cycles after random traffic, three times", test_name);
  endtask

  task automatic run_test();
    case (test_name)
      "workload":             test_sustained(WORKLOAD, "tile_cycles_2pass", TILE_BEATS);
      "three_pass":           test_sustained(THREE_PASS, "tile_cycles_3pass", 3 * TILE_BEATS / 2);
      "stalls":               test_stalls();
      "framing":              test_framing();
      "registers":            test_registers();
      "interrupts":           test_interrupts();
      "core_reset":           test_core_reset();
      "register_reset":       test_register_reset();
      "register_reset_sweep": test_register_reset_sweep();
      "core_reset_sweep":     test_core_reset_sweep();
      default:                fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
  // WATCHDOG
  initial begin
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog at %0d cycles: %0d jobs queued, job %0d at beat %0d, %0d tiles awaited, result beat %0d",
                   watchdog_cycles, job_kinds.size(), drive_kind, drive_beat, expected_tiles.size(), result_beat));
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    s_tile_tvalid = 1'b0;
    s_tile_tdata = '0;
    s_tile_tlast = 1'b0;
    m_res_tready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_kind = JOB_NONE;
    drive_beat = 0;
    drive_broken = 1'b0;
    drive_beats_after_reset = 0;
    tile_ready_held = 1'b0;
    gap_cycles = 0;
    gap_percent = 0;
    gap_longest = 0;
    input_stall_cycles = 0;
    tiles_sent = 0;
    discards_expected = 0;
    discards_total = 0;
    beats_sent = 0;
    result_valid_held = 1'b0;
    result_ready_held = 1'b0;
    result_data_held = '0;
    result_last_held = 1'b0;
    result_tile = -1;
    result_beat = 0;
    result_beat_cycle = 0;
    check_results = 1'b1;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_delay = 0;
    ready_wait = 0;
    ready_mode_cycles = 0;
    ready_mode_left = 0;
    tiles_started = 0;
    tiles_done = 0;
    tiles_done_total = 0;
    tiles_dropped = 0;
    beats_checked = 0;
    beats_wrong = 0;
    tiles_wrong = 0;
    tile_wrong = 1'b0;
    result_stall_cycles = 0;
    handover_armed = 1'b0;
    handover_reported = 1'b0;
    handover_low_cycles = 0;
    handover_least = MAX_TILES;
    recipes_ready = 0;
    refused_at = -1;
    refused_commits = 0;
    committed_recipe = DEFAULT_RECIPE;
    commits = 0;
    request_pending = 1'b0;
    request_write = 1'b0;
    request_address = '0;
    request_data = '0;
    request_strobe = '0;
    response_data = '0;
    request_check = 1'b0;
    request_label = "";
    requests_posted = 0;
    requests_done = 0;
    axil_busy = 1'b0;
    axil_random_timing = 1'b0;
    axil_aborted = 1'b0;
    axil_writes = 0;
    axil_reads = 0;
    irq_held = 1'b0;
    irq_rises = 0;
    irq_rise_cycles.delete();
    isr_on = 1'b0;
    isr_done = 0;
    isr_discarded = 0;
    isr_refused = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("handover_tiles=%d", handover_tiles)) begin
      handover_tiles = 2;
    end
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = {32'(seed), 32'(stream + 1)} * 64'h2545_f491_4f6c_dd1d;
    end
    $display("%s: seed %0d, clk period %0.3f ns, axil_clk rising with %s clk edges", test_name, seed, period_ns,
             axil_phase == 0 ? "odd" : "even");

    load_cases();
    fork
      serve_requests();
      service_interrupts();
    join_none
    power_up();
    run_test();

    next_cycle(20);
    $display("%s: %0d tiles sent whole, %0d result tiles taken, %0d beats compared with the model, %0d wrong in %0d tiles",
             test_name, tiles_sent, tiles_done_total, beats_checked, beats_wrong, tiles_wrong);
    $display("%s: %0d AXI4-Lite writes, %0d reads, %0d interrupt rises, %0d cycles", test_name, axil_writes,
             axil_reads, irq_rises, cycle);
    if (handover_low_cycles != 0) begin
      $display("%s: s_tile_tready low %0d cycles outside reset, with at least %0d whole tiles held", test_name,
               handover_low_cycles, handover_least);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

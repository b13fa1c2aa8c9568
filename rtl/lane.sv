// Statistics pipeline of one lane, from the die samples of a position to its new mask, mean and variance.
module lane
  import kohuhu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  stall_next,
  input  logic                  in_valid,
  input  logic [63:0]           in_pixels,
  input  logic [7:0]            in_mask,
  input  logic [15:0]           in_k,
  input  logic                  in_last,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  output logic                  mask_valid,
  output logic [7:0]            mask_bits,
  output logic [TAG_WIDTH-1:0]  mask_tag,
  output logic                  mask_last,
  output logic                  result_valid,
  output logic [FIELD_BITS-1:0] result,
  output logic [TAG_WIDTH-1:0]  result_tag
);

  // STALL COPIES AND CLOCK GATES
  localparam int STAGES = 15;
  localparam int GROUPS = 4;

  logic [GROUPS-1:0]          group_stall;    // L0 to L3, L4 to L7, L8 to L11, L12 to L14
  logic [STAGES-1:0]          stage_clk;

  // Each copy is a separate kept process, since synthesis would otherwise merge the copies into one register
  // with a lane-wide fanout.
  for (genvar group = 0; group < GROUPS; group++) begin : g_stall_copy
    (* keep *) always_ff @(posedge clk) begin
      group_stall[group] <= rst ? 1'b0 : stall_next;
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (!group_stall[stage / 4] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // L0: ENTRY
  logic                       l0_valid;
  logic [DIES-1:0][7:0]       l0_sample;
  logic [DIES-1:0]            l0_mask;
  logic [K_BITS-1:0]          l0_k;
  logic                       l0_last;
  logic [TAG_WIDTH-1:0]       l0_tag;

  always_ff @(posedge stage_clk[0]) begin
    l0_valid  <= rst ? 1'b0 : in_valid;
    l0_sample <= in_pixels;
    l0_mask   <= in_mask;
    l0_k      <= in_k;
    l0_last   <= in_last;
    l0_tag    <= in_tag;
  end

  // L1: MASKED SAMPLES, SQUARES AND COUNT
  // Bit 1 of a square is always 0 and bit 0 equals bit 0 of its root, so a square register holds bits 2 and up.
  // A sum of squares has the parity of the plain sum, so a square sum register holds bits 1 and up.
  logic [DIES-1:0][7:0]       masked_pixel;
  logic [DIES-1:0][15:0]      pixel_square;
  logic [3:0]                 kept_count;

  always_comb begin
    kept_count = 4'd0;
    for (int d = 0; d < DIES; d++) begin
      masked_pixel[d] = l0_mask[d] ? l0_sample[d] : 8'd0;
      pixel_square[d] = 16'(masked_pixel[d]) * 16'(masked_pixel[d]);
      kept_count      = kept_count + 4'(l0_mask[d]);
    end
  end

  logic                       l1_valid;
  logic [DIES-1:0][7:0]       l1_sample;
  logic [DIES-1:0][13:0]      l1_square;      // bits 15:2
  logic [DIES-1:0]            l1_mask;
  logic [3:0]                 l1_count;
  logic [K_BITS-1:0]          l1_k;
  logic                       l1_last;
  logic [TAG_WIDTH-1:0]       l1_tag;

  always_ff @(posedge stage_clk[1]) begin
    l1_valid <= rst ? 1'b0 : l0_valid;
    for (int d = 0; d < DIES; d++) begin
      l1_sample[d] <= masked_pixel[d];
      l1_square[d] <= 14'(pixel_square[d] >> 2);
    end
    l1_mask  <= l0_mask;
    l1_count <= kept_count;
    l1_k     <= l0_k;
    l1_last  <= l0_last;
    l1_tag   <= l0_tag;
  end

  // L2: HALF SUMS
  logic [DIES-1:0][15:0]      full_square;
  logic [1:0][9:0]            half_sum;
  logic [1:0][17:0]           half_square_sum;

  for (genvar d = 0; d < DIES; d++) begin : g_full_square
    assign full_square[d] = {l1_square[d], 1'b0, l1_sample[d][0]};
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_sum[h]        = 10'd0;
      half_square_sum[h] = 18'd0;
      for (int d = 0; d < 4; d++) begin
        half_sum[h]        = half_sum[h] + 10'(l1_sample[4 * h + d]);
        half_square_sum[h] = half_square_sum[h] + 18'(full_square[4 * h + d]);
      end
    end
  end

  logic                       l2_valid;
  logic [DIES-1:0][7:0]       l2_sample;
  logic [1:0][9:0]            l2_sum;         // dies 0 to 3, dies 4 to 7
  logic [1:0][16:0]           l2_square_sum;  // bits 17:1
  logic [DIES-1:0]            l2_mask;
  logic [3:0]                 l2_count;
  logic [K_BITS-1:0]          l2_k;
  logic                       l2_last;
  logic [TAG_WIDTH-1:0]       l2_tag;

  always_ff @(posedge stage_clk[2]) begin
    l2_valid      <= rst ? 1'b0 : l1_valid;
    l2_sample     <= l1_sample;
    l2_sum        <= half_sum;
    for (int h = 0; h < 2; h++) begin
      l2_square_sum[h] <= 17'(half_square_sum[h] >> 1);
    end
    l2_mask       <= l1_mask;
    l2_count      <= l1_count;
    l2_k          <= l1_k;
    l2_last       <= l1_last;
    l2_tag        <= l1_tag;
  end

  // L3: S AND Q
  logic [18:0]                square_sum;

  assign square_sum = 19'({l2_square_sum[0], l2_sum[0][0]}) + 19'({l2_square_sum[1], l2_sum[1][0]});

  logic                       l3_valid;
  logic [DIES-1:0][7:0]       l3_sample;
  logic [10:0]                l3_sum;
  logic [17:0]                l3_square_sum;  // bits 18:1
  logic [DIES-1:0]            l3_mask;
  logic [3:0]                 l3_count;
  logic [K_BITS-1:0]          l3_k;
  logic                       l3_last;
  logic [TAG_WIDTH-1:0]       l3_tag;

  always_ff @(posedge stage_clk[3]) begin
    l3_valid      <= rst ? 1'b0 : l2_valid;
    l3_sample     <= l2_sample;
    l3_sum        <= 11'(l2_sum[0]) + 11'(l2_sum[1]);
    l3_square_sum <= 18'(square_sum >> 1);
    l3_mask       <= l2_mask;
    l3_count      <= l2_count;
    l3_k          <= l2_k;
    l3_last       <= l2_last;
    l3_tag        <= l2_tag;
  end

  // L4: c*Q AND S^2
  // V is below 2^20, so both terms are kept modulo 2^20.
  logic [19:0]                sum_squared;

  always_comb begin
    sum_squared = 20'(l3_sum) * 20'(l3_sum);
  end

  logic                       l4_valid;
  logic [DIES-1:0][7:0]       l4_sample;
  logic [10:0]                l4_sum;
  logic [19:0]                l4_scaled_square_sum;  // c*Q, bits 19:0
  logic [17:0]                l4_sum_squared;        // S^2, bits 19:2
  logic [DIES-1:0]            l4_mask;
  logic [3:0]                 l4_count;
  logic [K_BITS-1:0]          l4_k;
  logic                       l4_last;
  logic [TAG_WIDTH-1:0]       l4_tag;

  always_ff @(posedge stage_clk[4]) begin
    l4_valid             <= rst ? 1'b0 : l3_valid;
    l4_sample            <= l3_sample;
    l4_sum               <= l3_sum;
    l4_scaled_square_sum <= 20'(l3_count) * 20'({l3_square_sum, l3_sum[0]});
    l4_sum_squared       <= 18'(sum_squared >> 2);
    l4_mask              <= l3_mask;
    l4_count             <= l3_count;
    l4_k                 <= l3_k;
    l4_last              <= l3_last;
    l4_tag               <= l3_tag;
  end

  // L5: V
  logic                       l5_valid;
  logic [DIES-1:0][7:0]       l5_sample;
  logic [10:0]                l5_sum;
  logic [19:0]                l5_variance;    // c*Q - S^2, at most 1,040,400
  logic [DIES-1:0]            l5_mask;
  logic [3:0]                 l5_count;
  logic [K_BITS-1:0]          l5_k;
  logic                       l5_last;
  logic [TAG_WIDTH-1:0]       l5_tag;

  always_ff @(posedge stage_clk[5]) begin
    l5_valid    <= rst ? 1'b0 : l4_valid;
    l5_sample   <= l4_sample;
    l5_sum      <= l4_sum;
    l5_variance <= l4_scaled_square_sum - {l4_sum_squared, 1'b0, l4_sum[0]};
    l5_mask     <= l4_mask;
    l5_count    <= l4_count;
    l5_k        <= l4_k;
    l5_last     <= l4_last;
    l5_tag      <= l4_tag;
  end

  // L6: K*V IN FOUR SLICES, |D| PER DIE
  // Only floor(K*V / 256) reaches the test, so the low 4 bits of the lowest slice product are not stored.
  logic [DIES-1:0][11:0]      deviation;
  logic [DIES-1:0][10:0]      deviation_magnitude;

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      deviation[d]           = 12'(l5_count) * 12'(l5_sample[d]) - 12'(l5_sum);
      deviation_magnitude[d] = $signed(deviation[d]) < 0 ? 11'(-deviation[d]) : 11'(deviation[d]);
    end
  end

  logic                       l6_valid;
  logic [DIES-1:0][7:0]       l6_sample;
  logic [19:0]                l6_kv_part0;    // K[3:0] * V / 16
  logic [23:0]                l6_kv_part1;    // K[7:4] * V
  logic [23:0]                l6_kv_part2;    // K[11:8] * V
  logic [23:0]                l6_kv_part3;    // K[15:12] * V
  logic [DIES-1:0][10:0]      l6_deviation;   // |c*x - S|
  logic [DIES-1:0]            l6_mask;
  logic                       l6_clip_allowed;
  logic                       l6_last;
  logic [TAG_WIDTH-1:0]       l6_tag;

  always_ff @(posedge stage_clk[6]) begin
    l6_valid        <= rst ? 1'b0 : l5_valid;
    l6_sample       <= l5_sample;
    l6_kv_part0     <= 20'((24'(l5_k[3:0]) * 24'(l5_variance)) >> 4);
    l6_kv_part1     <= 24'(l5_k[7:4]) * 24'(l5_variance);
    l6_kv_part2     <= 24'(l5_k[11:8]) * 24'(l5_variance);
    l6_kv_part3     <= 24'(l5_k[15:12]) * 24'(l5_variance);
    l6_deviation    <= deviation_magnitude;
    l6_mask         <= l5_mask;
    l6_clip_allowed <= l5_count >= 4'd3;
    l6_last         <= l5_last;
    l6_tag          <= l5_tag;
  end

  // L7: THRESHOLD AND D^2 PER DIE
  // 256*D^2 > K*V holds exactly when D^2 > floor(K*V / 256), so the test runs on 28 bits instead of 36.
  logic [DIES-1:0][21:0]      deviation_square;
  logic [DIES-1:0]            deviation_parity;

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      deviation_square[d] = 22'(l6_deviation[d]) * 22'(l6_deviation[d]);
    end
  end

  for (genvar d = 0; d < DIES; d++) begin : g_deviation_parity
    assign deviation_parity[d] = l6_deviation[d][0];
  end

  logic                       l7_valid;
  logic [DIES-1:0][7:0]       l7_sample;
  logic [27:0]                l7_threshold;           // floor(K*V / 256)
  logic [DIES-1:0][19:0]      l7_deviation_square;    // D^2, bits 21:2
  logic [DIES-1:0]            l7_deviation_parity;    // D^2 bit 0
  logic [DIES-1:0]            l7_mask;
  logic                       l7_clip_allowed;
  logic                       l7_last;
  logic [TAG_WIDTH-1:0]       l7_tag;

  always_ff @(posedge stage_clk[7]) begin
    l7_valid     <= rst ? 1'b0 : l6_valid;
    l7_sample    <= l6_sample;
    l7_threshold <= 28'((32'(l6_kv_part0) + 32'(l6_kv_part1) + (32'(l6_kv_part2) << 4)
                         + (32'(l6_kv_part3) << 8)) >> 4);
    for (int d = 0; d < DIES; d++) begin
      l7_deviation_square[d] <= 20'(deviation_square[d] >> 2);
    end
    l7_deviation_parity <= deviation_parity;
    l7_mask         <= l6_mask;
    l7_clip_allowed <= l6_clip_allowed;
    l7_last         <= l6_last;
    l7_tag          <= l6_tag;
  end

  // L8: OUTLIER TEST AND NEW MASK
  logic [DIES-1:0]            outlier;

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      outlier[d] = 28'({l7_deviation_square[d], 1'b0, l7_deviation_parity[d]}) > l7_threshold;
    end
  end

  logic                       l8_valid;
  logic [DIES-1:0][7:0]       l8_sample;
  logic [DIES-1:0]            l8_mask;
  logic                       l8_last;
  logic [TAG_WIDTH-1:0]       l8_tag;

  always_ff @(posedge stage_clk[8]) begin
    l8_valid  <= rst ? 1'b0 : l7_valid;
    l8_sample <= l7_sample;
    l8_mask   <= l7_mask & ~(outlier & {DIES{l7_clip_allowed}});
    l8_last   <= l7_last;
    l8_tag    <= l7_tag;
  end

  assign mask_valid = l8_valid;
  assign mask_bits  = l8_mask;
  assign mask_tag   = l8_tag;
  assign mask_last  = l8_last;

  // L9: SAMPLES AND SQUARES UNDER THE NEW MASK
  // Only positions of the last pass go on from here, so valid now means valid and last.
  logic [DIES-1:0][7:0]       kept_pixel;
  logic [DIES-1:0][15:0]      kept_square;
  logic [3:0]                 new_count;

  always_comb begin
    new_count = 4'd0;
    for (int d = 0; d < DIES; d++) begin
      kept_pixel[d]  = l8_mask[d] ? l8_sample[d] : 8'd0;
      kept_square[d] = 16'(kept_pixel[d]) * 16'(kept_pixel[d]);
      new_count      = new_count + 4'(l8_mask[d]);
    end
  end

  logic                       l9_valid;
  logic [DIES-1:0][7:0]       l9_sample;
  logic [DIES-1:0][13:0]      l9_square;      // bits 15:2
  logic [DIES-1:0]            l9_mask;
  logic [3:0]                 l9_count;
  logic [TAG_WIDTH-1:0]       l9_tag;

  always_ff @(posedge stage_clk[9]) begin
    l9_valid <= rst ? 1'b0 : l8_valid & l8_last;
    for (int d = 0; d < DIES; d++) begin
      l9_sample[d] <= kept_pixel[d];
      l9_square[d] <= 14'(kept_square[d] >> 2);
    end
    l9_mask  <= l8_mask;
    l9_count <= new_count;
    l9_tag   <= l8_tag;
  end

  // L10: S' AND Q'
  logic [DIES-1:0][15:0]      kept_full_square;
  logic [10:0]                new_sum;
  logic [18:0]                new_square_sum;

  for (genvar d = 0; d < DIES; d++) begin : g_kept_full_square
    assign kept_full_square[d] = {l9_square[d], 1'b0, l9_sample[d][0]};
  end

  always_comb begin
    new_sum        = 11'd0;
    new_square_sum = 19'd0;
    for (int d = 0; d < DIES; d++) begin
      new_sum        = new_sum + 11'(l9_sample[d]);
      new_square_sum = new_square_sum + 19'(kept_full_square[d]);
    end
  end

  logic                       l10_valid;
  logic [10:0]                l10_sum;
  logic [17:0]                l10_square_sum; // bits 18:1
  logic [DIES-1:0]            l10_mask;
  logic [3:0]                 l10_count;
  logic [TAG_WIDTH-1:0]       l10_tag;

  always_ff @(posedge stage_clk[10]) begin
    l10_valid      <= rst ? 1'b0 : l9_valid;
    l10_sum        <= new_sum;
    l10_square_sum <= 18'(new_square_sum >> 1);
    l10_mask       <= l9_mask;
    l10_count      <= l9_count;
    l10_tag        <= l9_tag;
  end

  // L11: c'*Q' AND S'^2
  // V' is below 2^20, so both terms are kept modulo 2^20.
  logic [19:0]                new_sum_squared;

  always_comb begin
    new_sum_squared = 20'(l10_sum) * 20'(l10_sum);
  end

  logic                       l11_valid;
  logic [10:0]                l11_sum;
  logic [19:0]                l11_scaled_square_sum;  // c'*Q', bits 19:0
  logic [17:0]                l11_sum_squared;        // S'^2, bits 19:2
  logic [DIES-1:0]            l11_mask;
  logic [3:0]                 l11_count;
  logic [TAG_WIDTH-1:0]       l11_tag;

  always_ff @(posedge stage_clk[11]) begin
    l11_valid             <= rst ? 1'b0 : l10_valid;
    l11_sum               <= l10_sum;
    l11_scaled_square_sum <= 20'(l10_count) * 20'({l10_square_sum, l10_sum[0]});
    l11_sum_squared       <= 18'(new_sum_squared >> 2);
    l11_mask              <= l10_mask;
    l11_count             <= l10_count;
    l11_tag               <= l10_tag;
  end

  // L12: V' AND RECIPROCALS
  // The mean rounds S'*Rm >> 14 with Rm = floor(2^18 / c'), and the variance rounds V'*Rv >> 25 with
  // Rv = floor(2^29 / c'^2). These 19-bit and 28-bit tables, with 14 and 25 fraction bits, are the narrowest that
  // give the exactly rounded quotient for every S' up to 2,040 and V' up to 1,040,400, checked exhaustively.
  // Entry 0 gives mean and variance 0. At c' = 1 V' is always 0, so its variance entry is 0 as well.
  logic [18:0]                mean_reciprocal;
  logic [27:0]                variance_reciprocal;

  always_comb begin
    case (l11_count)
      4'd1:    mean_reciprocal = 19'd262144;
      4'd2:    mean_reciprocal = 19'd131072;
      4'd3:    mean_reciprocal = 19'd87381;
      4'd4:    mean_reciprocal = 19'd65536;
      4'd5:    mean_reciprocal = 19'd52428;
      4'd6:    mean_reciprocal = 19'd43690;
      4'd7:    mean_reciprocal = 19'd37449;
      4'd8:    mean_reciprocal = 19'd32768;
      default: mean_reciprocal = 19'd0;
    endcase

    case (l11_count)
      4'd2:    variance_reciprocal = 28'd134217728;
      4'd3:    variance_reciprocal = 28'd59652323;
      4'd4:    variance_reciprocal = 28'd33554432;
      4'd5:    variance_reciprocal = 28'd21474836;
      4'd6:    variance_reciprocal = 28'd14913080;
      4'd7:    variance_reciprocal = 28'd10956549;
      4'd8:    variance_reciprocal = 28'd8388608;
      default: variance_reciprocal = 28'd0;
    endcase
  end

  logic                       l12_valid;
  logic [10:0]                l12_sum;
  logic [19:0]                l12_variance;   // c'*Q' - S'^2
  logic [18:0]                l12_mean_reciprocal;
  logic [27:0]                l12_variance_reciprocal;
  logic [DIES-1:0]            l12_mask;
  logic [3:0]                 l12_count;
  logic [TAG_WIDTH-1:0]       l12_tag;

  always_ff @(posedge stage_clk[12]) begin
    l12_valid               <= rst ? 1'b0 : l11_valid;
    l12_sum                 <= l11_sum;
    l12_variance            <= l11_scaled_square_sum - {l11_sum_squared, 1'b0, l11_sum[0]};
    l12_mean_reciprocal     <= mean_reciprocal;
    l12_variance_reciprocal <= variance_reciprocal;
    l12_mask                <= l11_mask;
    l12_count               <= l11_count;
    l12_tag                 <= l11_tag;
  end

  // L13: RECIPROCAL PRODUCTS
  // S'*Rm and V'*Rv are formed from slices of the reciprocals and summed in the next stage. The low bits of the
  // lowest slice products never reach the rounded results. S' is at most 255*c' and V' at most c'^2 * 127.5^2,
  // which keeps the upper mean slice product below 2^16 and the highest variance slice product below 2^22.
  logic                       l13_valid;
  logic [10:0]                l13_mean_part0;         // S'*Rm[9:0] / 2^10
  logic [15:0]                l13_mean_part1;         // S'*Rm[18:10]
  logic [19:0]                l13_variance_part0;     // V'*Rv[6:0] / 2^7
  logic [26:0]                l13_variance_part1;     // V'*Rv[13:7]
  logic [26:0]                l13_variance_part2;     // V'*Rv[20:14]
  logic [21:0]                l13_variance_part3;     // V'*Rv[27:21]
  logic [DIES-1:0]            l13_mask;
  logic [3:0]                 l13_count;
  logic [TAG_WIDTH-1:0]       l13_tag;

  always_ff @(posedge stage_clk[13]) begin
    l13_valid          <= rst ? 1'b0 : l12_valid;
    l13_mean_part0     <= 11'((21'(l12_sum) * 21'(l12_mean_reciprocal[9:0])) >> 10);
    l13_mean_part1     <= 16'(l12_sum) * 16'(l12_mean_reciprocal[18:10]);
    l13_variance_part0 <= 20'((27'(l12_variance) * 27'(l12_variance_reciprocal[6:0])) >> 7);
    l13_variance_part1 <= 27'(l12_variance) * 27'(l12_variance_reciprocal[13:7]);
    l13_variance_part2 <= 27'(l12_variance) * 27'(l12_variance_reciprocal[20:14]);
    l13_variance_part3 <= 22'(l12_variance) * 22'(l12_variance_reciprocal[27:21]);
    l13_mask           <= l12_mask;
    l13_count          <= l12_count;
    l13_tag            <= l12_tag;
  end

  // L14: ROUNDING AND RESULT
  logic [MEAN_BITS-1:0]       mean;
  logic [VAR_BITS-1:0]        variance;

  always_comb begin
    mean     = MEAN_BITS'((17'(l13_mean_part0) + 17'(l13_mean_part1) + 17'd8) >> 4);
    variance = VAR_BITS'((36'(l13_variance_part0) + 36'(l13_variance_part1) + (36'(l13_variance_part2) << 7)
                          + (36'(l13_variance_part3) << 14) + 36'd131072) >> 18);
  end

  logic                       l14_valid;
  logic [FIELD_BITS-1:0]      l14_result;
  logic [TAG_WIDTH-1:0]       l14_tag;

  always_ff @(posedge stage_clk[14]) begin
    l14_valid  <= rst ? 1'b0 : l13_valid;
    l14_result <= {l13_mask, l13_count, variance, mean};
    l14_tag    <= l13_tag;
  end

  assign result_valid = l14_valid;
  assign result       = l14_result;
  assign result_tag   = l14_tag;

endmodule

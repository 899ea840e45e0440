// ============================================================================
// dtf_layer_unit.sv : per-layer prediction, hit index and weighted residual
// ============================================================================

module dtf_layer_unit
  import dtf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            stage1_valid,
  input  logic [15:0]                     stage1_x,
  input  logic [15:0]                     stage1_slope,
  input  logic [15:0]                     offset,
  input  logic [15:0]                     z_coefficient,
  input  logic [7:0]                      weight,

  input  logic [1:0]                      scan_slot,
  input  logic [SLOTS-1:0]                scan_slot_select,

  input  logic                            frame_open,
  input  logic                            frame_bank,
  input  logic                            index_write,
  input  logic                            index_bank,
  input  logic [5:0]                      index_word,
  input  logic                            index_hit,
  input  logic [15:0]                     index_low,
  input  logic [15:0]                     index_high,

  input  logic                            hit_write_enable,
  input  logic [7:0]                      hit_write_address,
  input  logic [127:0]                    hit_write_data,

  output logic                            term_valid,
  output logic [TERM_BITS-1:0]            term
);

  localparam int FIRST = 2;
  localparam int LAST  = 13;

  // ---------------------------------------------------------------------------
  // Valid chain and stage clock gates
  // ---------------------------------------------------------------------------
  // valid[k] marks the hypothesis held in the registers of stage k.
  logic [LAST:1]     valid;
  logic [LAST:FIRST] valid_chain;
  logic [LAST:FIRST] stage_clk;

  assign valid = {valid_chain, stage1_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_chain <= '0;
    end else begin
      valid_chain <= valid[LAST-1:FIRST-1];
    end
  end

  for (genvar stage = FIRST; stage <= LAST; stage++) begin : g_gate
    dtf_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // ---------------------------------------------------------------------------
  // Stage 1: seed fields and table offset
  // ---------------------------------------------------------------------------
  logic        [15:0] x2;
  logic signed [15:0] slope2;
  logic signed [15:0] offset2;

  always_ff @(posedge stage_clk[2]) begin
    x2      <= stage1_x;
    slope2  <= stage1_slope;
    offset2 <= offset;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: partial products, seed x plus offset
  // ---------------------------------------------------------------------------
  // The coefficient is cut into four digits of 4 bits. Each digit product
  // fits in 20 bits because the slope is at most 2^15 in size.
  logic signed [3:0][19:0] product_part3;
  logic signed [17:0]      position3;

  for (genvar digit = 0; digit < 4; digit++) begin : g_product
    logic signed [19:0] part;

    assign part = slope2 * $signed({1'b0, z_coefficient[4*digit +: 4]});

    always_ff @(posedge stage_clk[3]) begin
      product_part3[digit] <= part;
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    position3 <= $signed({2'b00, x2}) + $signed({{2{offset2[15]}}, offset2});
  end

  // ---------------------------------------------------------------------------
  // Stage 3: deflection
  // ---------------------------------------------------------------------------
  // The floor shift drops the low product bits.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [31:0] product;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [19:0] deflection4;
  logic signed [17:0] position4;

  assign product = $signed({{12{product_part3[0][19]}}, product_part3[0]})
                 + $signed({{8{product_part3[1][19]}}, product_part3[1], 4'd0})
                 + $signed({{4{product_part3[2][19]}}, product_part3[2], 8'd0})
                 + $signed({product_part3[3], 12'd0});

  always_ff @(posedge stage_clk[4]) begin
    deflection4 <= product[31:DEFLECTION_SHIFT];
    position4   <= position3;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: predicted x
  // ---------------------------------------------------------------------------
  logic signed [20:0] prediction5;

  always_ff @(posedge stage_clk[5]) begin
    prediction5 <= $signed({{3{position4[17]}}, position4}) + $signed({deflection4[19], deflection4});
  end

  // ---------------------------------------------------------------------------
  // Hit index
  // ---------------------------------------------------------------------------
  // Two banks, for the even and the odd slots, with one entry per word. The
  // entry is registered here one cycle after the write path sends it.
  logic        update;
  logic        update_clk;
  logic        update_bank;
  logic [5:0]  update_word;
  logic        update_hit;
  logic [15:0] update_low;
  logic [15:0] update_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= 1'b0;
    end else begin
      update <= index_write;
    end
  end

  dtf_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (index_write),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_bank <= index_bank;
    update_word <= index_word;
    update_hit  <= index_hit;
    update_low  <= index_low;
    update_high <= index_high;
  end

  logic [1:0][WORDS-1:0]       entry_hit;
  logic [1:0][WORDS-1:0][15:0] entry_low;
  logic [1:0][WORDS-1:0][15:0] entry_high;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic clear;

    assign clear = !rst_n || (frame_open && frame_bank == 1'(bank));

    for (genvar word = 0; word < WORDS; word++) begin : g_entry
      logic        entry_clk;
      logic        hit_n;
      logic [15:0] low_n;
      logic [15:0] high_n;

      dtf_clock_gate u_gate (
        .clk         (clk),
        .enable      (clear || (update && update_bank == 1'(bank) && update_word == 6'(word))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // The entry is stored inverted, because the kit's flops have only an
      // inverted output, which then drives the compare without an inverter.
      // The hit values need no clear, because a clear entry is never read.
      always_ff @(posedge entry_clk) begin
        hit_n  <= clear || !update_hit;
        low_n  <= ~update_low;
        high_n <= ~update_high;
      end

      assign entry_hit[bank][word]  = !hit_n;
      assign entry_low[bank][word]  = ~low_n;
      assign entry_high[bank][word] = ~high_n;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: range check, entry compare and neighbour words
  // ---------------------------------------------------------------------------
  // The scan bank select goes to every entry, so each group of four entries
  // has its own copy of it. A copy trails the scan slot by one cycle, and the
  // first lookup of a scan comes several cycles after the slot is set.
  // The lower word is the highest entry at or below the prediction and the
  // upper word the lowest entry above it. Only the lower word's highest hit
  // and the upper word's lowest hit can be the closest hit of the layer.
  localparam int GROUPS = WORDS / 4;

  logic [1:0]              scan_bank;
  logic [GROUPS-1:0][1:0]  bank_copy;
  logic [WORDS-1:0]        scan_hit;
  logic [WORDS-1:0]        below;
  logic [WORDS-1:0]        above;
  logic [WORDS-1:0]        below_higher;
  logic [WORDS-1:0]        above_lower;
  logic [WORDS-1:0]        lower_select;
  logic [WORDS-1:0]        upper_select;
  logic [WORDS-1:0][15:0]  lower_part;
  logic [WORDS-1:0][15:0]  upper_part;
  logic [5:0]              lower_word;
  logic [5:0]              upper_word;
  logic [15:0]             lower_high;
  logic [15:0]             upper_low;
  logic                    in_range;
  logic                    found6;
  logic                    has_lower6;
  logic                    has_upper6;
  logic [5:0]              lower_word6;
  logic [5:0]              upper_word6;
  logic [15:0]             lower_high6;
  logic [15:0]             upper_low6;
  logic [15:0]             prediction6;

  assign scan_bank = {scan_slot_select[1] || scan_slot_select[3], scan_slot_select[0] || scan_slot_select[2]};

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    dtf_select_copy u_bank_copy (
      .clk (clk),
      .d   (scan_bank),
      .q   (bank_copy[group])
    );
  end

  for (genvar word = 0; word < WORDS; word++) begin : g_compare
    logic        bank_even;
    logic        bank_odd;
    logic [15:0] low;
    logic [15:0] high;

    assign bank_even      = bank_copy[word / 4][0];
    assign bank_odd       = bank_copy[word / 4][1];
    assign scan_hit[word] = (bank_even && entry_hit[0][word]) || (bank_odd && entry_hit[1][word]);
    assign low            = (entry_low[0][word] & {16{bank_even}}) | (entry_low[1][word] & {16{bank_odd}});
    assign high           = (entry_high[0][word] & {16{bank_even}}) | (entry_high[1][word] & {16{bank_odd}});
    assign below[word]    = scan_hit[word] && low <= prediction5[15:0];
    assign above[word]    = scan_hit[word] && !below[word];

    if (word < WORDS - 1) begin : g_higher
      assign below_higher[word] = |below[WORDS-1:word+1];
    end else begin : g_highest
      assign below_higher[word] = 1'b0;
    end

    if (word > 0) begin : g_lower
      assign above_lower[word] = |above[word-1:0];
    end else begin : g_lowest
      assign above_lower[word] = 1'b0;
    end

    assign lower_select[word] = below[word] && !below_higher[word];
    assign upper_select[word] = above[word] && !above_lower[word];
    assign lower_part[word]   = high & {16{lower_select[word]}};
    assign upper_part[word]   = low & {16{upper_select[word]}};
  end

  always_comb begin
    lower_word = '0;
    upper_word = '0;
    lower_high = '0;
    upper_low  = '0;
    for (int word = 0; word < WORDS; word++) begin
      lower_word = lower_word | (6'(word) & {6{lower_select[word]}});
      upper_word = upper_word | (6'(word) & {6{upper_select[word]}});
      lower_high = lower_high | lower_part[word];
      upper_low  = upper_low | upper_part[word];
    end
  end

  assign in_range = prediction5[20:16] == 5'd0;

  always_ff @(posedge stage_clk[6]) begin
    found6      <= in_range && scan_hit != '0;
    has_lower6  <= below != '0;
    has_upper6  <= above != '0;
    lower_word6 <= lower_word;
    upper_word6 <= upper_word;
    lower_high6 <= lower_high;
    upper_low6  <= upper_low;
    prediction6 <= prediction5[15:0];
  end

  // ---------------------------------------------------------------------------
  // Stage 6: word select
  // ---------------------------------------------------------------------------
  // The upper word is read when its lowest hit lies closer to the prediction
  // than the lower word's highest hit, or when no entry is at or below the
  // prediction. On a tie the lower word is read.
  logic [16:0] neighbour_sum;
  logic        upper_closer;
  logic [5:0]  read_word;

  assign neighbour_sum = {1'b0, lower_high6} + {1'b0, upper_low6};
  assign upper_closer  = has_upper6 && neighbour_sum < {prediction6, 1'b0};
  assign read_word     = !has_lower6 || upper_closer ? upper_word6 : lower_word6;

  // ---------------------------------------------------------------------------
  // Stages 6 and 7: address register and memory read
  // ---------------------------------------------------------------------------
  logic         found7;
  logic [15:0]  prediction7;
  logic         found8;
  logic [15:0]  prediction8;
  // The fiber fields of the hits are carried but not used.
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] word8;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge stage_clk[7]) begin
    found7      <= found6;
    prediction7 <= prediction6;
  end

  always_ff @(posedge stage_clk[8]) begin
    found8      <= found7;
    prediction8 <= prediction7;
  end

  dtf_layer_ram u_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (valid[6] && found6),
    .read_address  ({scan_slot, read_word}),
    .write_enable  (hit_write_enable),
    .write_address (hit_write_address),
    .write_data    (hit_write_data),
    .read_data     (word8)
  );

  // ---------------------------------------------------------------------------
  // Stage 8: four differences
  // ---------------------------------------------------------------------------
  // The memory output arrives late in the cycle, so each difference is cut
  // at bit 10 into three short subtractions that run side by side. The high
  // part, corrected by the low borrow, tells whether the distance is within
  // 1023, and the low parts give its size in either direction. The output
  // is unknown after a cycle without a read, so found8 masks the valid bits.
  logic [3:0][RESIDUAL_BITS-1:0] distance;
  logic [3:0][RESIDUAL_BITS-1:0] distance9;

  for (genvar hit = 0; hit < 4; hit++) begin : g_hit
    logic [15:0] hit_x;
    logic        hit_valid;
    logic [10:0] low_up;
    logic [9:0]  low_down;
    logic [6:0]  high;
    logic        positive;
    logic        negative;

    assign hit_x     = word8[32*hit +: 16];
    assign hit_valid = found8 && word8[32*hit+31];
    assign low_up    = {1'b0, hit_x[9:0]} - {1'b0, prediction8[9:0]};
    assign low_down  = prediction8[9:0] - hit_x[9:0];
    assign high      = {1'b0, hit_x[15:10]} - {1'b0, prediction8[15:10]};
    assign positive  = low_up[10] ? high == 7'd1 : high == 7'd0;
    assign negative  = (low_up[10] ? high == 7'd0 : high == 7'h7f) && low_up[9:0] != 10'd0;

    assign distance[hit] = !hit_valid ? RESIDUAL_BITS'(NO_HIT_RESIDUAL) :
                           positive   ? low_up[9:0] :
                           negative   ? low_down :
                                        RESIDUAL_BITS'(NO_HIT_RESIDUAL);
  end

  always_ff @(posedge stage_clk[9]) begin
    distance9 <= distance;
  end

  // ---------------------------------------------------------------------------
  // Stage 9: closest of four
  // ---------------------------------------------------------------------------
  logic [RESIDUAL_BITS-1:0] closest_low;
  logic [RESIDUAL_BITS-1:0] closest_high;
  logic [RESIDUAL_BITS-1:0] residual10;

  assign closest_low  = distance9[1] < distance9[0] ? distance9[1] : distance9[0];
  assign closest_high = distance9[3] < distance9[2] ? distance9[3] : distance9[2];

  always_ff @(posedge stage_clk[10]) begin
    residual10 <= closest_high < closest_low ? closest_high : closest_low;
  end

  // ---------------------------------------------------------------------------
  // Stage 10: square
  // ---------------------------------------------------------------------------
  // Each cross product appears twice in the square, so row k holds bit k
  // squared and twice its products with the higher bits. This halves the
  // partial products of a plain multiplier.
  logic [RESIDUAL_BITS-1:0][2*RESIDUAL_BITS-1:0] square_row;
  logic [2*RESIDUAL_BITS-1:0]                    square;
  logic [2*RESIDUAL_BITS-1:0]                    square11;

  for (genvar bit_index = 0; bit_index < RESIDUAL_BITS; bit_index++) begin : g_square
    logic [2*RESIDUAL_BITS-1:0] row;

    if (bit_index < RESIDUAL_BITS - 1) begin : g_cross
      assign row = (2*RESIDUAL_BITS)'(residual10[RESIDUAL_BITS-1:bit_index+1]) << (2 * bit_index + 2);
    end else begin : g_top
      assign row = '0;
    end

    assign square_row[bit_index] = residual10[bit_index] ? row | ((2*RESIDUAL_BITS)'(1) << (2 * bit_index)) : '0;
  end

  always_comb begin
    square = '0;
    for (int bit_index = 0; bit_index < RESIDUAL_BITS; bit_index++) begin
      square = square + square_row[bit_index];
    end
  end

  always_ff @(posedge stage_clk[11]) begin
    square11 <= square;
  end

  // ---------------------------------------------------------------------------
  // Stages 11 and 12: weight
  // ---------------------------------------------------------------------------
  // The weight is cut into four digits of 2 bits, as for the coefficient.
  logic [3:0][2*RESIDUAL_BITS+1:0] weighted_part12;
  logic [TERM_BITS-1:0]            term13;

  for (genvar digit = 0; digit < 4; digit++) begin : g_weight
    always_ff @(posedge stage_clk[12]) begin
      weighted_part12[digit] <= square11 * weight[2*digit +: 2];
    end
  end

  always_ff @(posedge stage_clk[13]) begin
    term13 <= {6'd0, weighted_part12[0]}
            + {4'd0, weighted_part12[1], 2'd0}
            + {2'd0, weighted_part12[2], 4'd0}
            + {weighted_part12[3], 6'd0};
  end

  assign term_valid = valid[LAST];
  assign term       = term13;

endmodule

// ============================================================================
// dtf_write_path.sv : event writes and hit index entries
// ============================================================================

module dtf_write_path
  import dtf_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic                                        beat_valid,
  input  logic [1:0]                                  beat_kind,
  input  logic [2:0]                                  beat_layer,
  input  logic [5:0]                                  beat_index,
  input  logic [127:0]                                beat_data,
  input  logic                                        frame_open,
  input  logic [1:0]                                  frame_slot,

  output logic [1:0]                                  write_slot,
  output logic [SEEDS-1:0]                            seed_bitmap,

  output logic                                        index_write,
  output logic [2:0]                                  index_layer,
  output logic                                        index_bank,
  output logic [5:0]                                  index_word,
  output logic                                        index_hit,
  output logic [15:0]                                 index_low,
  output logic [15:0]                                 index_high,

  output logic                                        hit_write_valid,
  output logic [2:0]                                  hit_write_layer,
  output logic [7:0]                                  hit_write_address,
  output logic [127:0]                                hit_write_data
);

  localparam int DELAY_STAGES = 7;

  logic seed_write;
  logic hit_beat;

  assign seed_write = beat_valid && beat_kind == KIND_SEED;
  assign hit_beat   = beat_valid && beat_kind == KIND_HIT;

  // ---------------------------------------------------------------------------
  // Event slot and seed bitmap
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0][SEEDS-1:0] bitmap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (frame_open) begin
      write_slot <= frame_slot;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_bitmap
    logic [SEEDS-1:0] seeds;

    always_ff @(posedge clk) begin
      if (!rst_n || (frame_open && frame_slot == 2'(slot))) begin
        seeds <= '0;
      end else if (seed_write && write_slot == 2'(slot)) begin
        seeds[beat_index[4:0]] <= 1'b1;
      end
    end

    assign bitmap[slot] = seeds;
  end

  assign seed_bitmap = bitmap[write_slot];

  // ---------------------------------------------------------------------------
  // Hit write delay line
  // ---------------------------------------------------------------------------
  // The word waits seven stages for the bubble that its beat left in the
  // hypothesis chain, then takes the port register of its layer. The data
  // has one more register, which holds it at the macro pins during the write.
  logic [DELAY_STAGES:1]               delay_valid;
  logic [DELAY_STAGES:0][2:0]          delay_layer;
  logic [DELAY_STAGES:0][1:0]          delay_slot;
  logic [DELAY_STAGES:0][5:0]          delay_word;
  logic [DELAY_STAGES+1:0][127:0]      delay_data;
  logic [DELAY_STAGES+1:1]             delay_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY_STAGES-1:1], hit_beat};
    end
  end

  assign delay_load     = {delay_valid, hit_beat};
  assign delay_layer[0] = beat_layer;
  assign delay_slot[0]  = write_slot;
  assign delay_word[0]  = beat_index;
  assign delay_data[0]  = beat_data;

  for (genvar stage = 1; stage <= DELAY_STAGES + 1; stage++) begin : g_delay
    logic         stage_clk;
    logic [127:0] data;

    dtf_clock_gate u_gate (
      .clk         (clk),
      .enable      (delay_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= delay_data[stage-1];
    end

    assign delay_data[stage] = data;

    if (stage <= DELAY_STAGES) begin : g_address
      logic [2:0] layer;
      logic [1:0] slot;
      logic [5:0] word;

      always_ff @(posedge stage_clk) begin
        layer <= delay_layer[stage-1];
        slot  <= delay_slot[stage-1];
        word  <= delay_word[stage-1];
      end

      assign delay_layer[stage] = layer;
      assign delay_slot[stage]  = slot;
      assign delay_word[stage]  = word;
    end
  end

  assign hit_write_valid   = delay_valid[DELAY_STAGES];
  assign hit_write_layer   = delay_layer[DELAY_STAGES];
  assign hit_write_address = {delay_slot[DELAY_STAGES], delay_word[DELAY_STAGES]};
  assign hit_write_data    = delay_data[DELAY_STAGES+1];

  // ---------------------------------------------------------------------------
  // Index entry from the first delay stage
  // ---------------------------------------------------------------------------
  // The valid hits of a word are sorted by x, so the first valid position
  // holds the lowest hit and the last valid position the highest.
  assign index_write = delay_valid[1];
  assign index_layer = delay_layer[1];
  assign index_bank  = delay_slot[1][0];
  assign index_word  = delay_word[1];
  assign index_hit   = delay_data[1][31] || delay_data[1][63] || delay_data[1][95] || delay_data[1][127];

  assign index_low = delay_data[1][31] ? delay_data[1][15:0] :
                     delay_data[1][63] ? delay_data[1][47:32] :
                     delay_data[1][95] ? delay_data[1][79:64] :
                                         delay_data[1][111:96];

  assign index_high = delay_data[1][127] ? delay_data[1][111:96] :
                      delay_data[1][95]  ? delay_data[1][79:64] :
                      delay_data[1][63]  ? delay_data[1][47:32] :
                                           delay_data[1][15:0];

endmodule

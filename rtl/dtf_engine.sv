// ============================================================================
// dtf_engine.sv : sector engine partition of the track finder
// ============================================================================

module dtf_engine
  import dtf_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,

  input  logic                 str_valid,
  input  logic [1:0]           str_kind,
  input  logic [2:0]           str_layer,
  input  logic [5:0]           str_index,
  input  logic [DATA_BITS-1:0] str_data,

  input  logic                 frm_open,
  input  logic [1:0]           frm_slot,
  input  logic                 frm_close,
  input  logic [2:0]           frm_sector,

  input  logic                 res_rd_en,
  input  logic [4:0]           res_rd_addr,
  output logic [WORD_BITS-1:0] res_rd_data,
  output logic                 res_rd_valid,

  input  logic                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]           scan_out
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic                 rst_n;
  logic                 beat_valid;
  logic [1:0]           beat_kind;
  logic [2:0]           beat_layer;
  logic [5:0]           beat_index;
  logic [DATA_BITS-1:0] beat_data;
  logic                 frame_open;
  logic [1:0]           frame_slot;
  logic                 frame_close;
  logic [2:0]           sector;
  logic                 read_enable;
  logic [4:0]           read_address;

  // The reset register is in step with the stream registers, so a reset and
  // the beat of the same stream step reach the engine in the same cycle.
  always_ff @(posedge clk_core) begin
    rst_n        <= rst_core_n;
    beat_valid   <= str_valid;
    beat_kind    <= str_kind;
    beat_layer   <= str_layer;
    beat_index   <= str_index;
    beat_data    <= str_data;
    frame_open   <= frm_open;
    frame_slot   <= frm_slot;
    frame_close  <= frm_close;
    sector       <= frm_sector;
    read_enable  <= res_rd_en;
    read_address <= res_rd_addr;
  end

  logic seed_write;
  logic hit_beat;
  logic config_write;

  assign seed_write   = beat_valid && beat_kind == KIND_SEED;
  assign hit_beat     = beat_valid && beat_kind == KIND_HIT;
  assign config_write = beat_valid && beat_kind == KIND_CONFIG;

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Write path
  // ---------------------------------------------------------------------------
  logic [1:0]                                 write_slot;
  logic [SEEDS-1:0]                           seed_bitmap;
  logic                                       index_write;
  logic [2:0]                                 index_layer;
  logic                                       index_bank;
  logic [5:0]                                 index_word;
  logic                                       index_hit;
  logic [15:0]                                index_low;
  logic [15:0]                                index_high;
  logic                                       hit_write_valid;
  logic [2:0]                                 hit_write_layer;
  logic [7:0]                                 hit_write_address;
  logic [127:0]                               hit_write_data;

  dtf_write_path u_write_path (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_kind         (beat_kind),
    .beat_layer        (beat_layer),
    .beat_index        (beat_index),
    .beat_data         (beat_data),
    .frame_open        (frame_open),
    .frame_slot        (frame_slot),
    .write_slot        (write_slot),
    .seed_bitmap       (seed_bitmap),
    .index_write       (index_write),
    .index_layer       (index_layer),
    .index_bank        (index_bank),
    .index_word        (index_word),
    .index_hit         (index_hit),
    .index_low         (index_low),
    .index_high        (index_high),
    .hit_write_valid   (hit_write_valid),
    .hit_write_layer   (hit_write_layer),
    .hit_write_address (hit_write_address),
    .hit_write_data    (hit_write_data)
  );

  // ---------------------------------------------------------------------------
  // Seed queue and issue
  // ---------------------------------------------------------------------------
  logic [1:0]       scan_slot;
  logic [SLOTS-1:0] scan_slot_select;
  logic             issue_valid;
  logic [3:0]       issue_hypothesis;
  logic             stage1_valid;
  logic [15:0]      stage1_x;
  logic [15:0]      stage1_slope;
  logic [31:0]      current_id;
  logic [4:0]       current_index;

  dtf_seed_queue u_seed_queue (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .seed_write       (seed_write),
    .write_slot       (write_slot),
    .write_index      (beat_index[4:0]),
    .write_data       (beat_data[95:0]),
    .hit_beat         (hit_beat),
    .frame_close      (frame_close),
    .seed_bitmap      (seed_bitmap),
    .scan_slot        (scan_slot),
    .scan_slot_select (scan_slot_select),
    .issue_valid      (issue_valid),
    .issue_hypothesis (issue_hypothesis),
    .stage1_valid     (stage1_valid),
    .stage1_x         (stage1_x),
    .stage1_slope     (stage1_slope),
    .current_id       (current_id),
    .current_index    (current_index)
  );

  // ---------------------------------------------------------------------------
  // Hypothesis table
  // ---------------------------------------------------------------------------
  logic [LAYERS-1:0][15:0]   offset;
  logic [LAYERS-1:0][15:0]   z_coefficient;
  logic [LAYERS-1:0][7:0]    weight;
  logic [THRESHOLD_BITS-1:0] threshold;

  dtf_hypothesis_table u_hypothesis_table (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .config_write     (config_write),
    .config_address   (beat_data[41:32]),
    .config_data      (beat_data[29:0]),
    .frame_close      (frame_close),
    .issue_hypothesis (issue_hypothesis),
    .offset           (offset),
    .z_coefficient    (z_coefficient),
    .weight           (weight),
    .threshold        (threshold)
  );

  // ---------------------------------------------------------------------------
  // Layer units
  // ---------------------------------------------------------------------------
  logic [LAYERS-1:0]                term_valid;
  logic [LAYERS-1:0][TERM_BITS-1:0] term;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    dtf_layer_unit u_layer_unit (
      .clk               (clk_core),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .stage1_valid      (stage1_valid),
      .stage1_x          (stage1_x),
      .stage1_slope      (stage1_slope),
      .offset            (offset[layer]),
      .z_coefficient     (z_coefficient[layer]),
      .weight            (weight[layer]),
      .scan_slot         (scan_slot),
      .scan_slot_select  (scan_slot_select),
      .frame_open        (frame_open),
      .frame_bank        (frame_slot[0]),
      .index_write       (index_write && index_layer == 3'(layer)),
      .index_bank        (index_bank),
      .index_word        (index_word),
      .index_hit         (index_hit),
      .index_low         (index_low),
    .index_high        (index_high),
      .hit_write_enable  (hit_write_valid && hit_write_layer == 3'(layer)),
      .hit_write_address (hit_write_address),
      .hit_write_data    (hit_write_data),
      .term_valid        (term_valid[layer]),
      .term              (term[layer])
    );
  end

  // ---------------------------------------------------------------------------
  // Chi-square sum and best select
  // ---------------------------------------------------------------------------
  logic        select_valid;
  logic        record_write;
  logic [58:0] record;

  dtf_chi2_select u_chi2_select (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .issue_valid      (issue_valid),
    .issue_hypothesis (issue_hypothesis),
    .current_id       (current_id),
    .current_index    (current_index),
    .term_valid       (term_valid[0]),
    .term             (term),
    .threshold        (threshold),
    .select_valid     (select_valid),
    .record_write     (record_write),
    .record           (record)
  );

  // ---------------------------------------------------------------------------
  // Result buffer
  // ---------------------------------------------------------------------------
  dtf_result_buffer u_result_buffer (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (frame_close),
    .record_write (record_write),
    .record       (record),
    .sector       (sector),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (res_rd_data),
    .read_valid   (res_rd_valid)
  );

  // ---------------------------------------------------------------------------
  // Chain length check
  // ---------------------------------------------------------------------------
  // The issue history is kept apart from the datapath, so a stage added to
  // or removed from the chain shows here. A hypothesis in stage 0 must reach
  // stage 15 exactly 15 cycles later, and the select checks that the best
  // register takes it at the next edge.
  logic [CHAIN_STAGES-1:1] issue_history;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      issue_history <= '0;
    end else begin
      issue_history <= {issue_history[CHAIN_STAGES-2:1], issue_valid};
    end
  end

  logic [15:0] check_key;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      check_key <= CHECK_KEY;
    end
  end

  always @(posedge clk_core) begin
    if (rst_n && check_key == CHECK_KEY) begin
      assert (select_valid == issue_history[CHAIN_STAGES-1]);
      assert (term_valid == {LAYERS{term_valid[0]}});
    end
  end

endmodule

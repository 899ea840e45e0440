// ============================================================================
// dtf_seed_queue.sv : seed memory, prefetch queue and hypothesis issue
// ============================================================================

module dtf_seed_queue
  import dtf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             seed_write,
  input  logic [1:0]       write_slot,
  input  logic [4:0]       write_index,
  input  logic [95:0]      write_data,
  input  logic             hit_beat,
  input  logic             frame_close,
  input  logic [SEEDS-1:0] seed_bitmap,

  output logic [1:0]       scan_slot,
  output logic [SLOTS-1:0] scan_slot_select,

  output logic             issue_valid,
  output logic [3:0]       issue_hypothesis,
  output logic             stage1_valid,
  output logic [15:0]      stage1_x,
  output logic [15:0]      stage1_slope,

  output logic [31:0]      current_id,
  output logic [4:0]       current_index
);

  typedef struct packed {
    logic [4:0]  index;
    logic [31:0] id;
    logic [15:0] slope;
    logic [15:0] x;
  } seed_entry_t;

  // ---------------------------------------------------------------------------
  // Fetch
  // ---------------------------------------------------------------------------
  logic [SEEDS-1:0] mask;
  logic [4:0]       next_seed;
  logic             read_pending;
  logic [4:0]       read_index;
  logic [1:0]       queue_count;
  logic             fetch;

  always_comb begin
    next_seed = '0;
    for (int seed = SEEDS - 1; seed >= 0; seed--) begin
      if (mask[seed]) begin
        next_seed = 5'(seed);
      end
    end
  end

  // A seed write owns the port in its own cycle, so the fetch waits.
  assign fetch = mask != '0 && (queue_count == 2'd0 || (queue_count == 2'd1 && !read_pending)) && !seed_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask             <= '0;
      scan_slot        <= '0;
      scan_slot_select <= '0;
      read_pending     <= 1'b0;
    end else begin
      read_pending <= fetch;
      if (frame_close) begin
        mask             <= seed_bitmap;
        scan_slot        <= write_slot;
        scan_slot_select <= SLOTS'(1) << write_slot;
      end else if (fetch) begin
        mask[next_seed] <= 1'b0;
      end
    end
  end

  // Loaded every cycle, it holds the fetched index in the read cycle.
  always_ff @(posedge clk) begin
    read_index <= next_seed;
  end

  // ---------------------------------------------------------------------------
  // Seed memory pair
  // ---------------------------------------------------------------------------
  logic        ram_enable;
  logic [6:0]  ram_address;
  // Seed y, slope y and the unused high half are stored but never scanned.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] low_data;
  logic [63:0] high_data;
  // verilator lint_on UNUSEDSIGNAL

  assign ram_enable  = seed_write || fetch;
  assign ram_address = seed_write ? {write_slot, write_index} : {scan_slot, next_seed};

  // The gates take the same-cycle enable, because a registered one would move
  // every fetch by a cycle.
  logic low_clk;
  logic high_clk;

  dtf_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (ram_enable),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  dtf_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (ram_enable),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  dtf_sram_128x64 u_low (
    .clk          (low_clk),
    .chip_enable  (ram_enable),
    .write_enable (seed_write),
    .address      (ram_address),
    .write_data   (write_data[63:0]),
    .read_data    (low_data)
  );

  dtf_sram_128x64 u_high (
    .clk          (high_clk),
    .chip_enable  (ram_enable),
    .write_enable (seed_write),
    .address      (ram_address),
    .write_data   ({32'd0, write_data[95:64]}),
    .read_data    (high_data)
  );

  // ---------------------------------------------------------------------------
  // Queue of two fetched seeds
  // ---------------------------------------------------------------------------
  seed_entry_t incoming;
  seed_entry_t head;
  seed_entry_t tail;
  seed_entry_t current;
  logic        current_valid;
  logic [3:0]  current_hypothesis;
  logic        issue;
  logic        finish;
  logic        load;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;
  logic        current_clk;

  assign incoming.index = read_index;
  assign incoming.id    = high_data[31:0];
  assign incoming.slope = low_data[47:32];
  assign incoming.x     = low_data[15:0];

  assign issue  = current_valid && !hit_beat;
  assign finish = issue && current_hypothesis == 4'd15;
  assign load   = queue_count != 2'd0 && (!current_valid || finish);

  // The fetch rule never lets a read arrive at a full queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, read_pending} - {1'b0, load};
    end
  end

  assign head_load = (read_pending && (queue_count == 2'd0 || (queue_count == 2'd1 && load))) || (load && queue_count == 2'd2);
  assign tail_load = read_pending && queue_count == 2'd1 && !load;

  dtf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  dtf_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= queue_count == 2'd2 ? tail : incoming;
  end

  always_ff @(posedge tail_clk) begin
    tail <= incoming;
  end

  // ---------------------------------------------------------------------------
  // Current seed and issue
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (load) begin
      current_valid <= 1'b1;
    end else if (finish) begin
      current_valid <= 1'b0;
    end
  end

  dtf_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= head;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current_hypothesis <= '0;
    end else if (issue) begin
      current_hypothesis <= current_hypothesis + 4'd1;
    end
  end

  assign current_id    = current.id;
  assign current_index = current.index;

  // Stage 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  logic [15:0] issue_x;
  logic [15:0] issue_slope;

  always_ff @(posedge clk) begin
    issue_hypothesis <= current_hypothesis;
    issue_x          <= current.x;
    issue_slope      <= current.slope;
  end

  // Stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_x     <= issue_x;
    stage1_slope <= issue_slope;
  end

endmodule

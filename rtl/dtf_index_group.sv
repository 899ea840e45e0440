// ============================================================================
// dtf_index_group.sv : four hit index entries of both banks
// ============================================================================

module dtf_index_group
  import dtf_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic             clk,
  input  logic             scan_en,

  input  logic [1:0]       clear,
  input  logic             update,
  input  logic             update_bank,
  input  logic [5:0]       update_word,
  input  logic             update_hit,
  input  logic [15:0]      update_low,

  input  logic [SLOTS-1:0] scan_slot_select,
  input  logic [15:0]      prediction,

  output logic [3:0]       scan_hit,
  output logic [3:0]       below
);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [1:0][3:0]       entry_hit;
  logic [1:0][3:0][15:0] entry_low;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic        entry_clk;
      logic        hit;
      logic [15:0] low;

      dtf_clock_gate u_gate (
        .clk         (clk),
        .enable      (clear[bank] || (update && update_bank == 1'(bank) && update_word == 6'(4 * GROUP + entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // The low value needs no clear, because a clear entry is never read.
      always_ff @(posedge entry_clk) begin
        hit <= !clear[bank] && update_hit;
        low <= update_low;
      end

      assign entry_hit[bank][entry] = hit;
      assign entry_low[bank][entry] = low;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan bank and compare
  // ---------------------------------------------------------------------------
  // Every group keeps its own copy of the scan bank, because a single select
  // would fan out to every entry of the layer. The copy trails the scan slot by
  // one cycle, and the first lookup of a scan comes several cycles after it.
  logic bank_even;
  logic bank_odd;

  always_ff @(posedge clk) begin
    bank_even <= scan_slot_select[0] || scan_slot_select[2];
    bank_odd  <= scan_slot_select[1] || scan_slot_select[3];
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_compare
    logic [15:0] low;

    assign scan_hit[entry] = (bank_even && entry_hit[0][entry]) || (bank_odd && entry_hit[1][entry]);
    assign low             = (entry_low[0][entry] & {16{bank_even}}) | (entry_low[1][entry] & {16{bank_odd}});
    assign below[entry]    = scan_hit[entry] && low <= prediction;
  end

endmodule

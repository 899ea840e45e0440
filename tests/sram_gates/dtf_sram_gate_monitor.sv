// ============================================================================
// dtf_sram_gate_monitor.sv : SRAM accesses against gated clock edges
// ============================================================================

module dtf_sram_gate_monitor #(
  parameter string KIND = "layer"
) (
  input logic core_clk,
  input logic macro_clk,
  input logic chip_enable,
  input logic write_enable
);

  // Counts
  int cycles;
  int reads;
  int writes;
  int edges;
  int enabled_edges;
  int idle_edges;
  int lost_accesses;
  int stray_edges;

  // Current core cycle
  bit      core_edge_seen;
  realtime core_stamp;
  bit      core_access;
  realtime macro_stamps  [$];
  bit      macro_enabled [$];

  initial begin
    cycles         = 0;
    reads          = 0;
    writes         = 0;
    edges          = 0;
    enabled_edges  = 0;
    idle_edges     = 0;
    lost_accesses  = 0;
    stray_edges    = 0;
    core_edge_seen = 0;
    core_access    = 0;
  end

  always @(posedge core_clk) begin
    cycles++;
    core_edge_seen = 1;
    core_stamp     = $realtime;
    core_access    = chip_enable === 1'b1;
    if (core_access) begin
      if (write_enable === 1'b1)
        writes++;
      else
        reads++;
    end
  end

  always @(posedge macro_clk) begin
    edges++;
    if (chip_enable === 1'b1)
      enabled_edges++;
    else
      idle_edges++;
    macro_stamps.push_back($realtime);
    macro_enabled.push_back(chip_enable === 1'b1);
  end

  // The two edges of one time step can run in either order, so they are
  // matched only at the falling core edge that closes the cycle.
  function automatic void close_cycle();
    bit matched;
    bit served;

    matched = 0;
    served  = 0;
    foreach (macro_stamps[i]) begin
      if (core_edge_seen && !matched && macro_stamps[i] == core_stamp) begin
        matched = 1;
        served  = macro_enabled[i];
      end else begin
        stray_edges++;
      end
    end
    if (core_edge_seen && core_access && !served)
      lost_accesses++;

    macro_stamps.delete();
    macro_enabled.delete();
    core_edge_seen = 0;
    core_access    = 0;
  endfunction

  always @(negedge core_clk) begin
    close_cycle();
  end

  // The bench stops with the core clock high, so the last cycle closes here.
  final begin
    close_cycle();
    $display("SRAM_GATE %m kind %s cycles %0d reads %0d writes %0d edges %0d enabled %0d idle %0d lost %0d stray %0d",
             KIND, cycles, reads, writes, edges, enabled_edges, idle_edges, lost_accesses, stray_edges);
  end

endmodule

// The macro sees only its own gated clock pin, so the engine's clock port is
// reached by an upward name through the module dtf_engine.
bind fakeram_256x64 dtf_sram_gate_monitor #(.KIND("layer")) u_gate_monitor (
  .core_clk     (dtf_engine.clk_core),
  .macro_clk    (clk),
  .chip_enable  (ce_in),
  .write_enable (we_in)
);

bind fakeram7_128x64 dtf_sram_gate_monitor #(.KIND("seed")) u_gate_monitor (
  .core_clk     (dtf_engine.clk_core),
  .macro_clk    (clk),
  .chip_enable  (ce_in),
  .write_enable (we_in)
);

// ============================================================================
// dtf_select_copy.sv : select register copy kept apart in synthesis
// ============================================================================

// Synthesis merges registers with equal inputs. Each copy sits in its own
// instance of this module, whose hierarchy synthesis keeps, so that every
// copy drives only its own group of loads.
module dtf_select_copy #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule

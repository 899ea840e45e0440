// eco_access_names.v : netlist of the ECO access check (scripts/check_eco_access.tcl)
//
// Two levels named as synthesis names the engine's layer units: a generate
// instance of a layer unit holding a scan flop of a bank entry, so that the
// flat cell name has brackets and dots in both levels and a slash between
// them, as in 'g_layer[2].u_layer_unit/g_bank[1].g_entry[1].low_n[11]$_DFF_P_'.
module eco_access_unit (clk, d, si, se, q);
  input clk;
  input d;
  input si;
  input se;
  output q;
  wire clk;
  wire d;
  wire si;
  wire se;
  wire q;
  SDFHx1_ASAP7_75t_R \g_bank[1].g_entry[1].low_n[11]$_DFF_P_  (
    .CLK(clk),
    .D(d),
    .SE(se),
    .SI(si),
    .QN(q)
  );
endmodule

module eco_access_names (clk, d, si, se, q);
  input clk;
  input d;
  input si;
  input se;
  output q;
  wire clk;
  wire d;
  wire si;
  wire se;
  wire q;
  eco_access_unit \g_layer[2].u_layer_unit  (
    .clk(clk),
    .d(d),
    .si(si),
    .se(se),
    .q(q)
  );
endmodule

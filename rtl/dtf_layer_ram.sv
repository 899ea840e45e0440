// ============================================================================
// dtf_layer_ram.sv : rebanked layer word memory and its port register
// ============================================================================

module dtf_layer_ram
  import dtf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         read_enable,
  input  logic [7:0]   read_address,

  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  output logic [127:0] read_data
);

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  logic       access;
  logic       chip_enable;
  logic       write_strobe;
  logic [7:0] address;
  logic       address_clk;

  assign access = read_enable || write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable  <= 1'b0;
      write_strobe <= 1'b0;
    end else begin
      chip_enable  <= access;
      write_strobe <= write_enable;
    end
  end

  dtf_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  // A hit write only ever lands in the bubble left for it, so the write side
  // of the mux never meets a read. It wins all the same, to keep the stored
  // event intact if the issue rule were ever broken.
  always_ff @(posedge address_clk) begin
    address <= write_enable ? write_address : read_address;
  end

  // ---------------------------------------------------------------------------
  // Macro clock gates
  // ---------------------------------------------------------------------------
  // Each macro has a gate of its own, so that the gate can stand beside the
  // macro's clock pin. It passes exactly the edges at which the macro sees
  // chip_enable high.
  logic low_clk;
  logic high_clk;

  dtf_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  dtf_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  // ---------------------------------------------------------------------------
  // Macro pair
  // ---------------------------------------------------------------------------
  // Low macro holds hits 0 and 1, high macro hits 2 and 3.
  dtf_sram_256x64 u_low (
    .clk          (low_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_strobe),
    .address      (address),
    .write_data   (write_data[63:0]),
    .read_data    (read_data[63:0])
  );

  dtf_sram_256x64 u_high (
    .clk          (high_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_strobe),
    .address      (address),
    .write_data   (write_data[127:64]),
    .read_data    (read_data[127:64])
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  logic [15:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_key <= CHECK_KEY;
    end
  end

  always @(posedge clk) begin
    if (rst_n && check_key == CHECK_KEY) begin
      assert (!(read_enable && write_enable));
    end
  end

endmodule

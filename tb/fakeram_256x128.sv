// SRAM macro model

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // Leave the array and the read register uninitialised, so that they start
  // as X in four-state simulation and as the simulator's fill in two-state.
  logic [127:0] rows [256];

  // Read the old row on every enabled cycle, then write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= rows[addr_in];
      if (we_in) begin
        rows[addr_in] <= wd_in;
      end
    end
  end

endmodule

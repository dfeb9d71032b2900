// SRAM macro model

`ifdef ONAWA_STALL_CHECK
// Stalled cycles, marked by the top-level bench
package onawa_stall_check;
  bit stalled = 1'b0;
endpackage
`endif

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input  wire [7:0]   addr_in;
  input  wire         we_in;
  input  wire [127:0] wd_in;
  input  wire         clk;
  input  wire         ce_in;

  reg [127:0] mem [0:255];

  // Read before write, write the word as given
  // Without an access the last word is inverted, so that any stage that
  // relies on a held output fails.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= ~rd_out;
    end
  end

`ifdef ONAWA_STALL_CHECK
  // Refuse an access in a stalled cycle
  // The top-level bench marks the cycles in which the global stall is high, in a package so that the
  // model also builds without the bench. Every chip enable must carry the stall, so a read there would
  // repeat one that has already been taken.
  always @(posedge clk) begin
    if (onawa_stall_check::stalled && ce_in !== 1'b0)
      $error("%m: macro accessed in a stalled cycle (ce_in = %b)", ce_in);
  end
`endif

endmodule

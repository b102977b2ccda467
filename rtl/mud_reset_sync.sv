// Two-flop synchronizer of an active-low reset.
module mud_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic reset_out              // synchronized, active high
);

  logic first;
  logic second;

  // Plain flops: the raw reset is sampled like data, so assertion and release both follow the clock.
  always_ff @(posedge clk) begin
    first <= ~rst_n_in;
    second <= first;
  end

  // Test mode holds the domain out of reset for scan.
  assign reset_out = second & ~test_mode;

endmodule

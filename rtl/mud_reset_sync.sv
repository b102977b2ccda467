// Two-flop synchronizer of an active-low reset.
module mud_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_n;
  logic second_n;

  // Plain flops: the raw reset is sampled like data, so assertion and release both follow the clock.
  always_ff @(posedge clk) begin
    first_n <= rst_n_in;
    second_n <= first_n;
  end

  // Test mode holds the domain out of reset for scan.
  assign rst_n_out = second_n | test_mode;

endmodule

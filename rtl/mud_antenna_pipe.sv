// Two register stages of the antenna bus, passed through from west to east.
module mud_antenna_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  input  logic [15:0]  in_tag,
  output logic [511:0] out_data,
  output logic         out_valid,
  output logic [15:0]  out_tag
);

  logic         first_valid;
  logic [511:0] first_data;
  logic [15:0]  first_tag;
  logic         first_clk;
  logic         second_clk;

  // VALID
  // The valid flops run on every edge so that valid falls two cycles after the input's.
  always_ff @(posedge clk) begin
    first_valid <= in_valid;
    out_valid <= first_valid;
  end

  // STAGE 1
  mud_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= in_data;
    first_tag <= in_tag;
  end

  // STAGE 2
  mud_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (first_valid),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    out_data <= first_data;
    out_tag <= first_tag;
  end

endmodule

// Channel bank: one fakeram_256x128 with its read data registered.
module mud_ram_256x128 (
  input  logic         clk,
  input  logic         enable,        // access this cycle
  input  logic         write_enable,  // write when enabled, else read
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data      // valid 2 cycles after a read, held until the next read
);

  logic         read_issued;
  logic [127:0] macro_data;

  // MACRO
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_issued <= enable & ~write_enable;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= macro_data;
    end
  end

endmodule

// P store bank: one fakeregfile_64x64 with its read data registered.
module mud_rf_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,      // valid 2 cycles after a read, held until the next read
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask      // 1 writes the bit
);

  logic        read_issued;
  logic [63:0] macro_data;

  // MACRO
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (macro_data)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_issued <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= macro_data;
    end
  end

endmodule

`timescale 1ns/1ps
module scan_shift_tb;

  localparam real HALF_PERIOD = 2.5;          // 200 MHz shift clock

  // Both clocks shift together, as on the tester.
  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Functional outputs stay open. The resets are released, and test_mode holds both domains out of reset anyway.
  mud dut (
    .clk           (clk),
    .axil_clk      (axil_clk),
    .rst_n         (1'b1),
    .axil_rst_n    (1'b1),
    .ant_in_data   (512'd0),
    .ant_in_valid  (1'b0),
    .ant_in_tag    (16'd0),
    .ant_out_data  (),
    .ant_out_valid (),
    .ant_out_tag   (),
    .ch_tdata      (128'd0),
    .ch_tvalid     (1'b0),
    .ch_tready     (),
    .ch_tlast      (1'b0),
    .flt_tdata     (),
    .flt_tvalid    (),
    .flt_tready    (1'b0),
    .flt_tlast     (),
    .flt_tuser     (),
    .axil_awaddr   (12'd0),
    .axil_awvalid  (1'b0),
    .axil_awready  (),
    .axil_wdata    (32'd0),
    .axil_wstrb    (4'd0),
    .axil_wvalid   (1'b0),
    .axil_wready   (),
    .axil_bresp    (),
    .axil_bvalid   (),
    .axil_bready   (1'b0),
    .axil_araddr   (12'd0),
    .axil_arvalid  (1'b0),
    .axil_arready  (),
    .axil_rdata    (),
    .axil_rresp    (),
    .axil_rvalid   (),
    .axil_rready   (1'b0),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) axil_clk = ~axil_clk;

  // SHIFT
  // The pattern flips with a chance of one in eight, so the logic between the flops stays quiet while every
  // chain still carries both values, single bits and long runs. The first bits are set at time 0, ahead of the
  // first rising edge. Each line of the record holds the bits that went in before an edge and scan_out half a
  // period after it.
  initial begin
    string record;
    int shifts;
    int file;
    logic [31:0] state [16];
    logic [15:0] applied;

    if (!$value$plusargs("shifts=%d", shifts) || !$value$plusargs("record=%s", record)) begin
      $display("FAIL: +shifts= and +record= are needed");
      $finish;
    end
    file = $fopen(record, "w");
    if (file == 0) begin
      $display("FAIL: cannot write %s", record);
      $finish;
    end
    for (int index = 0; index < 16; index++) begin
      state[index] = 32'h1234_5677 + 32'(index) * 32'h9e37_79b9;
    end

    for (int cycle = 0; cycle < shifts; cycle++) begin
      for (int index = 0; index < 16; index++) begin
        state[index] = state[index] ^ (state[index] << 13);
        state[index] = state[index] ^ (state[index] >> 17);
        state[index] = state[index] ^ (state[index] << 5);
        if (state[index][2:0] == 3'd0) begin
          scan_in[index] = ~scan_in[index];
        end
      end
      applied = scan_in;
      @(negedge clk);
      $fdisplay(file, "%b %b", applied, scan_out);
    end
    $fclose(file);
    $display("%0d shifts recorded", shifts);
    $finish;
  end

endmodule

module lane_tb;

  localparam int DEPTH = 1 << 16;
  localparam int LATENCY = 5;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic in_valid = 1'b0;
  logic in_first;
  logic in_last;
  logic in_load;
  logic in_subtract;
  logic [5:0] in_shift;
  logic signed [23:0] in_a_re;
  logic signed [23:0] in_a_im;
  logic signed [23:0] in_b_re;
  logic signed [23:0] in_b_im;
  logic signed [23:0] in_addend_re;
  logic signed [23:0] in_addend_im;
  logic [7:0] in_tag;
  logic out_valid;
  logic signed [39:0] out_acc_re;
  logic signed [39:0] out_acc_im;
  logic signed [23:0] out_round_re;
  logic signed [23:0] out_round_im;
  logic out_saturated;
  logic [7:0] out_tag;

  mud_lane #(
      .TAG_WIDTH(8)
  ) dut (
      .*
  );

  always #1 clk = ~clk;

  // CASES
  logic [167:0] stimulus [DEPTH];
  logic [139:0] expected [DEPTH];
  string folder;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) folder = "build/unit-arith";
    $readmemh({folder, "/lane_stimulus.hex"}, stimulus);
    $readmemh({folder, "/lane_expected.hex"}, expected);
  end

  // CHECK
  int cycle = 0;
  int last_cycles [$];
  int results = 0;
  int main_results;
  int errors = 0;
  logic [136:0] held;
  logic [136:0] observed;

  assign observed = {out_tag, out_saturated, out_round_im, out_round_re, out_acc_im, out_acc_re};

  task automatic check_outputs();
    int due;
    if (out_valid) begin
      if (last_cycles.size() == 0) begin
        $display("ERROR cycle %0d: out_valid without a pending accumulation", cycle);
        errors++;
      end else begin
        due = last_cycles.pop_front();
        if (cycle != due + LATENCY) begin
          $display("ERROR cycle %0d: result of the term in cycle %0d came after %0d cycles", cycle, due,
                   cycle - due);
          errors++;
        end
        if (observed !== expected[results][136:0]) begin
          $display("ERROR result %0d: got acc %h %h round %h %h sat %b tag %h", results, out_acc_re, out_acc_im,
                   out_round_re, out_round_im, out_saturated, out_tag);
          $display("      expected acc %h %h round %h %h sat %b tag %h", expected[results][39:0],
                   expected[results][79:40], expected[results][103:80], expected[results][127:104],
                   expected[results][128], expected[results][136:129]);
          errors++;
        end
      end
      results++;
      held = observed;
    end else if (results > 0 && observed !== held) begin
      $display("ERROR cycle %0d: outputs changed without out_valid", cycle);
      errors++;
    end
    if (last_cycles.size() > 0 && cycle > last_cycles[0] + LATENCY) begin
      $display("ERROR cycle %0d: no result for the term in cycle %0d", cycle, last_cycles[0]);
      errors++;
      void'(last_cycles.pop_front());
    end
  endtask

  // DRIVE
  initial begin
    int line;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    line = 0;
    forever begin
      @(negedge clk);
      cycle++;
      check_outputs();
      if (stimulus[line][167]) break;
      {in_tag, in_addend_im, in_addend_re, in_b_im, in_b_re, in_a_im, in_a_re, in_shift, in_subtract, in_load,
       in_last, in_first, in_valid} = stimulus[line][162:0];
      if (in_valid && in_last) last_cycles.push_back(cycle);
      line++;
    end
    in_valid = 1'b0;
    repeat (LATENCY + 2) begin
      @(negedge clk);
      cycle++;
      check_outputs();
    end
    if (last_cycles.size() != 0) begin
      $display("ERROR: %0d results missing", last_cycles.size());
      errors++;
    end

    // RESET IN FLIGHT
    // Three single-term accumulations enter, reset drops them, and the first
    // one is then repeated and must give its own result.
    for (int k = 0; k < 3; k++) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      {in_tag, in_addend_im, in_addend_re, in_b_im, in_b_re, in_a_im, in_a_re, in_shift, in_subtract, in_load,
       in_last, in_first, in_valid} = stimulus[k][162:0];
    end
    @(negedge clk);
    cycle++;
    check_outputs();
    in_valid = 1'b0;
    main_results = results;
    results = 0;
    reset = 1'b1;
    repeat (2) begin
      @(negedge clk);
      cycle++;
      check_outputs();
    end
    reset = 1'b0;
    @(negedge clk);
    cycle++;
    check_outputs();
    {in_tag, in_addend_im, in_addend_re, in_b_im, in_b_re, in_a_im, in_a_re, in_shift, in_subtract, in_load,
     in_last, in_first, in_valid} = stimulus[0][162:0];
    last_cycles.push_back(cycle);
    @(negedge clk);
    cycle++;
    check_outputs();
    in_valid = 1'b0;
    repeat (LATENCY + 2) begin
      @(negedge clk);
      cycle++;
      check_outputs();
    end
    if (results != 1 || last_cycles.size() != 0) begin
      $display("ERROR: %0d results after the reset, expected 1", results);
      errors++;
    end
    if (errors != 0 || main_results == 0) begin
      $fatal(1, "LANE FAIL: %0d errors in %0d results", errors, main_results + results);
    end
    $display("LANE PASS: %0d results over %0d cycles, latency %0d, reset in flight", main_results + results, cycle,
             LATENCY);
    $finish;
  end

  initial begin
    #10000000;
    $fatal(1, "LANE FAIL: watchdog");
  end

endmodule

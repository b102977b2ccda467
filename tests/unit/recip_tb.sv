module recip_tb;

  localparam int DEPTH = 1 << 16;
  localparam int SWEEP = 1 << 23;
  localparam int LATENCY = 8;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic in_valid = 1'b0;
  logic [63:0] in_x;
  logic [7:0] in_tag;
  logic out_valid;
  logic [22:0] out_mant;
  logic [5:0] out_exp;
  logic out_zero;
  logic [7:0] out_tag;

  mud_recip #(
      .TAG_WIDTH(8)
  ) dut (
      .*
  );

  always #1 clk = ~clk;

  // CASES
  // With +sweep the bench drives every 24-bit mantissa once, with random low bits below it.
  logic [75:0] stimulus [DEPTH];
  logic [39:0] expected [DEPTH];
  logic [22:0] sweep_expected [SWEEP];
  logic sweep;
  string folder;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) folder = "build/unit-arith";
    sweep = $test$plusargs("sweep");
    if (sweep) begin
      $readmemh({folder, "/recip_sweep.hex"}, sweep_expected);
    end else begin
      $readmemh({folder, "/recip_stimulus.hex"}, stimulus);
      $readmemh({folder, "/recip_expected.hex"}, expected);
    end
  end

  // CHECK
  int cycle = 0;
  int input_cycles [$];
  int results = 0;
  int main_results;
  int errors = 0;
  logic [37:0] held;
  logic [37:0] observed;
  logic [37:0] wanted;

  assign observed = {out_tag, out_zero, out_exp, out_mant};

  task automatic check_outputs();
    int due;
    if (out_valid) begin
      wanted = sweep ? {results[7:0], 1'b0, 6'd63, sweep_expected[results]} : expected[results][37:0];
      if (input_cycles.size() == 0) begin
        $display("ERROR cycle %0d: out_valid without a pending input", cycle);
        errors++;
      end else begin
        due = input_cycles.pop_front();
        if (cycle != due + LATENCY) begin
          $display("ERROR cycle %0d: result of the input in cycle %0d came after %0d cycles", cycle, due,
                   cycle - due);
          errors++;
        end
        if (observed !== wanted) begin
          if (errors < 20) begin
            $display("ERROR result %0d: got mant %h exp %0d zero %b tag %h, expected mant %h exp %0d zero %b tag %h",
                     results, out_mant, out_exp, out_zero, out_tag, wanted[22:0], wanted[28:23], wanted[29],
                     wanted[37:30]);
          end
          errors++;
        end
      end
      results++;
      held = observed;
    end else if (results > 0 && observed !== held) begin
      $display("ERROR cycle %0d: outputs changed without out_valid", cycle);
      errors++;
    end
    if (input_cycles.size() > 0 && cycle > input_cycles[0] + LATENCY) begin
      $display("ERROR cycle %0d: no result for the input in cycle %0d", cycle, input_cycles[0]);
      errors++;
      void'(input_cycles.pop_front());
    end
  endtask

  // DRIVE
  initial begin
    int line;
    logic [22:0] index;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    line = 0;
    forever begin
      @(negedge clk);
      cycle++;
      check_outputs();
      if (sweep) begin
        if (line == SWEEP) break;
        index = 23'(line);
        in_valid = 1'b1;
        in_x = {1'b1, index, $urandom(), 8'($urandom())};
        in_tag = 8'(line);
      end else begin
        if (stimulus[line][75]) break;
        {in_tag, in_x, in_valid} = stimulus[line][72:0];
      end
      if (in_valid) input_cycles.push_back(cycle);
      line++;
    end
    in_valid = 1'b0;
    repeat (LATENCY + 2) begin
      @(negedge clk);
      cycle++;
      check_outputs();
    end
    if (input_cycles.size() != 0) begin
      $display("ERROR: %0d results missing", input_cycles.size());
      errors++;
    end

    // RESET IN FLIGHT
    // Three inputs enter, reset drops them, and the first case is then repeated
    // and must give its own result.
    if (!sweep) begin
      in_valid = 1'b1;
      for (int k = 0; k < 3; k++) begin
        @(negedge clk);
        cycle++;
        check_outputs();
        {in_tag, in_x, in_valid} = stimulus[k][72:0];
      end
      repeat (4) begin
        @(negedge clk);
        cycle++;
        check_outputs();
        in_valid = 1'b0;
      end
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
      {in_tag, in_x, in_valid} = stimulus[0][72:0];
      input_cycles.push_back(cycle);
      @(negedge clk);
      cycle++;
      check_outputs();
      in_valid = 1'b0;
      repeat (LATENCY + 2) begin
        @(negedge clk);
        cycle++;
        check_outputs();
      end
      if (results != 1 || input_cycles.size() != 0) begin
        $display("ERROR: %0d results after the reset, expected 1", results);
        errors++;
      end
    end
    if (sweep) begin
      main_results = results;
      results = 0;
    end
    if (errors != 0 || main_results == 0) begin
      $fatal(1, "RECIP FAIL: %0d errors in %0d results", errors, main_results + results);
    end
    if (sweep) begin
      $display("RECIP PASS: every mantissa, %0d results over %0d cycles, latency %0d", main_results, cycle, LATENCY);
    end else begin
      $display("RECIP PASS: %0d results over %0d cycles, latency %0d, reset in flight", main_results + results, cycle,
               LATENCY);
    end
    $finish;
  end

  initial begin
    #100000000;
    $fatal(1, "RECIP FAIL: watchdog");
  end

endmodule

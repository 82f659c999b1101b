// Clock, reset pulses and verdict shared by the cell testbenches

  localparam PERIOD = 10000;

  reg     clk = 1'b0;
  reg     rst_n = 1'b0;
  integer seed = 1;
  integer cycle = 0;
  integer mismatches = 0;
  integer resets = 0;
  integer reset_hold = 3;

  always #(PERIOD / 2) clk = ~clk;

  initial
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

  function automatic [31:0] random32;
    random32 = $random(seed);
  endfunction

  function automatic [95:0] random96;
    random96 = {random32(), random32(), random32()};
  endfunction

  // Inputs change 2 ns after the edge
  task automatic start_cycle;
    @(posedge clk);
    cycle = cycle + 1;
    #(PERIOD / 5);
  endtask

  // The reset is asserted and released 3 ns after the edge, away from it, so
  // that the RTL and the netlist see the same order of events. Outputs are
  // compared 8 ns after the edge, after any asynchronous reset has acted.
  task automatic reset_step(input integer rate);
    #(PERIOD / 10);
    if (reset_hold == 0 && rate != 0 && random32() % rate == 0) begin
      reset_hold = 1 + random32() % 3;
      resets = resets + 1;
    end
    rst_n = reset_hold == 0;
    if (reset_hold != 0)
      reset_hold = reset_hold - 1;
    #(PERIOD / 2);
  endtask

  task automatic report_mismatch(input [127:0] rtl_value, input [127:0] netlist_value, input [8*16-1:0] name);
    mismatches = mismatches + 1;
    if (mismatches <= 10)
      $display("MISMATCH cycle %0d %0s: rtl %h netlist %h", cycle, name, rtl_value, netlist_value);
  endtask

  task automatic finish(input exercised);
    if (!exercised)
      $display("traffic did not reach every case it must cover");
    $display("RESULT %0s cycles=%0d mismatches=%0d resets=%0d", mismatches == 0 && exercised ? "PASS" : "FAIL",
             cycle, mismatches, resets);
    $finish;
  endtask

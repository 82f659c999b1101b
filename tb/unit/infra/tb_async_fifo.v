// Crossing FIFO: random traffic, each side reset alone in mid-traffic
`timescale 1ns/1ps

module tb_async_fifo;

  localparam W = 16;

  integer passed = 0;
  integer failed = 0;

  task check(input ok, input [8*48-1:0] what);
    begin
      if (ok)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        if (failed < 20)
          $display("FAIL %0s at %0t", what, $time);
      end
    end
  endtask

  // clocks, periods changed per phase
  real whalf = 5.0;
  real rhalf = 3.65;
  reg  wclk = 0, rclk = 0;
  always #(whalf) wclk = ~wclk;
  always #(rhalf) rclk = ~rclk;

  reg          wrst_n = 1, rrst_n = 1;
  reg          w_valid = 0;
  reg  [W-1:0] w_data = 0;
  wire         w_ready;
  wire [3:0]   w_used;
  wire         r_valid;
  reg          r_ready = 0;
  wire [W-1:0] r_data;

  acq_async_fifo #(.WIDTH(W), .DEPTH(8), .ABITS(3)) dut (
    .wclk(wclk), .wrst_n(wrst_n), .w_valid(w_valid), .w_ready(w_ready),
    .w_data(w_data), .w_used(w_used),
    .rclk(rclk), .rrst_n(rrst_n), .r_valid(r_valid), .r_ready(r_ready),
    .r_data(r_data));

  // scoreboard: words accepted and not yet read, flushed by any reset
  reg [W-1:0] queue [0:1023];
  integer head = 0, tail = 0;
  integer w_rate = 70, r_rate = 70;
  integer words = 0;
  integer w_first = 0, r_first = 0;
  reg     running = 0;

  always @(negedge wrst_n or negedge rrst_n)
    head = tail;

  // writer
  always @(posedge wclk) begin
    if (w_valid && w_ready) begin
      queue[tail % 1024] = w_data;
      tail = tail + 1;
      words = words + 1;
      if (w_first == 1)
        check(1'b1, "write accepted after reset");
      w_first = 0;
    end
    if (!wrst_n || !rrst_n)
      check(w_ready === 1'b0, "no write accepted in reset");
    check(w_used <= 8, "used within depth");
    #0.5;
    if (!w_valid || w_ready) begin
      w_valid <= running && ($urandom % 100 < w_rate);
      w_data  <= $urandom;
    end
  end

  // reader
  always @(posedge rclk) begin
    if (r_valid && r_ready) begin
      check(head < tail, "no read from an empty FIFO");
      check(r_data === queue[head % 1024], "data in order");
      head = head + 1;
    end
    if (!wrst_n || !rrst_n)
      check(r_valid === 1'b0, "empty in reset");
    #0.5;
    r_ready <= !running || ($urandom % 100 < r_rate);
  end

  task reset_write_side(input integer len);
    begin
      @(posedge wclk);
      #(whalf * 0.7);
      wrst_n = 0;
      repeat (len) @(posedge wclk);
      #0.2 wrst_n = 1;
      w_first = 1;
      w_valid = 1;
      w_data  = $urandom;
    end
  endtask

  task reset_read_side(input integer len);
    begin
      @(posedge rclk);
      #(rhalf * 0.3);
      rrst_n = 0;
      repeat (len) @(posedge rclk);
      #0.2 rrst_n = 1;
      r_ready = 1;
    end
  endtask

  integer phase, k;
  integer total_words;

  initial begin
    total_words = 0;
    for (phase = 0; phase < 3; phase = phase + 1) begin
      if (phase == 1) begin whalf = 3.1; rhalf = 8.3; end
      if (phase == 2) begin whalf = 5.0; rhalf = 5.0; end
      #1 wrst_n = 0; rrst_n = 0;
      running = 0;
      #100;
      @(posedge wclk) #0.2 wrst_n = 1;
      @(posedge rclk) #0.2 rrst_n = 1;
      running = 1;
      for (k = 0; k < 150; k = k + 1) begin
        w_rate = 20 + $urandom % 80;
        r_rate = 20 + $urandom % 80;
        #($urandom % 2000 + 200);
        case ($urandom % 4)
          0: reset_write_side(1 + $urandom % 5);
          1: reset_read_side(1 + $urandom % 5);
          2: begin
               // full FIFO, then a read-side reset
               r_rate = 0;
               #300;
               reset_read_side(2);
             end
          default: ;
        endcase
      end
      running = 0;
      #500;
      check(head == tail, "drained at the end of a phase");
      total_words = total_words + words;
      words = 0;
    end
    check(total_words > 10000, "enough traffic");
    $display("%0d words through", total_words);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule

// USB bridge: random and long TXE backpressure, single-cycle TXE pulses and
// usb resets in mid-record; every record must arrive complete and in order
`timescale 1ps/1ps

module tb_usb_bridge;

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

  reg clk_core = 0, clk_usb = 0;
  always #10173 clk_core = ~clk_core;
  always #7500  clk_usb = ~clk_usb;

  reg rst_core_n = 1, rst_usb_n = 1;

  reg         rec_valid = 0;
  wire        rec_ready;
  reg  [15:0] rec_data = 0;
  reg         rec_last = 0;
  wire        resent, dropped;
  wire [15:0] usb_d_o_d;
  wire        usb_d_oe_d, usb_wr_n_d;
  reg         usb_txe_n_q = 1;

  acq_usb_bridge dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_usb(clk_usb), .rst_usb_n(rst_usb_n),
    .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data),
    .rec_last(rec_last), .resent(resent), .dropped(dropped),
    .tr_valid(1'b0), .tr_ready(), .tr_data(16'd0), .tr_last(1'b0),
    .usb_d_o_d(usb_d_o_d), .usb_d_oe_d(usb_d_oe_d), .usb_wr_n_d(usb_wr_n_d),
    .usb_txe_n_q(usb_txe_n_q));

  // I/O registers and the 245 FIFO: a word is taken on a clock edge with
  // WR# and TXE# low
  reg  [15:0] pad_d = 0;
  reg         pad_wr_n = 1;
  reg         txe_n = 1;
  reg  [15:0] host [0:262143];
  integer     host_words = 0;
  integer     bounces = 0;
  reg         rejected = 0;

  // a word taken right after a rejected one is out of order
  always @(posedge clk_usb) begin
    if (pad_wr_n === 1'b0 && txe_n === 1'b0 && rejected)
      bounces = bounces + 1;
    rejected = (pad_wr_n === 1'b0 && txe_n === 1'b1);
    if (pad_wr_n === 1'b0 && txe_n === 1'b0) begin
      host[host_words] = pad_d;
      host_words = host_words + 1;
    end
    if (!rst_usb_n)
      check(usb_wr_n_d === 1'b1, "no write in usb reset");
    pad_d       <= #1500 usb_d_o_d;
    pad_wr_n    <= #1500 usb_wr_n_d;
    usb_txe_n_q <= txe_n;
  end

  // TXE patterns
  integer txe_mode = 0;
  integer txe_left = 0;
  reg     txe_next;
  always @(posedge clk_usb) begin
    #2000;
    if (txe_left > 0)
      txe_left = txe_left - 1;
    else begin
      txe_next = !txe_n;
      case (txe_mode)
        0: txe_left = txe_next ? 2 + $urandom % 6 : $urandom % 30;
        1: txe_left = txe_next ? 2 + $urandom % 3000 : $urandom % 400;
        default: txe_left = $urandom % 3;
      endcase
      txe_n = txe_next;
    end
  end

  // record source: header, sequence, length, payload, checksum
  integer seq = 0;
  integer pos = 0;
  integer len = 8;
  reg [15:0] sum = 0;
  reg        source_on = 0;
  integer    resent_count = 0;
  integer    full_cycles = 0;

  always @(posedge clk_core) begin
    if (resent)
      resent_count = resent_count + 1;
    check(dropped === 1'b0, "dropped stays low");
    if (!rst_core_n)
      check(rec_ready === 1'b0, "no record word in core reset");
    if (rst_core_n && rec_valid && !rec_ready)
      full_cycles = full_cycles + 1;
    if (rec_valid && rec_ready) begin
      sum = sum + rec_data;
      pos = pos + 1;
      if (rec_last) begin
        seq = seq + 1;
        pos = 0;
        sum = 0;
      end
    end
    #1;
    if (!rec_valid || rec_ready) begin
      rec_valid = source_on && ($urandom % 100 < 90);
      if (pos == 0)
        len = 6 + $urandom % 15;
      case (pos)
        0: rec_data = 16'ha5c1;
        1: rec_data = seq;
        2: rec_data = len;
        default: begin
          rec_data = $urandom;
          if (rec_data == 16'ha5c1)
            rec_data = 16'h1234;
        end
      endcase
      rec_last = (pos == len - 1);
      if (rec_last)
        rec_data = -sum;
    end
  end

  // scan the host stream for complete records
  integer i, j, found, expect_seq, fragments, in_fragment, rlen;
  reg [15:0] rsum;

  task scan;
    begin
      i = 0; found = 0; expect_seq = 0; fragments = 0; in_fragment = 0;
      while (i < host_words) begin
        rlen = 0;
        if (host[i] == 16'ha5c1 && i + 2 < host_words)
          rlen = host[i + 2];
        rsum = 0;
        if (rlen >= 6 && rlen <= 20 && i + rlen <= host_words)
          for (j = 0; j < rlen; j = j + 1)
            rsum = rsum + host[i + j];
        if (rlen >= 6 && rlen <= 20 && i + rlen <= host_words && rsum == 0) begin
          check(host[i + 1] == expect_seq, "records complete and in order");
          expect_seq = host[i + 1] + 1;
          found = found + 1;
          i = i + rlen;
          in_fragment = 0;
        end else begin
          if (!in_fragment)
            fragments = fragments + 1;
          in_fragment = 1;
          i = i + 1;
        end
      end
    end
  endtask

  task usb_reset;
    begin
      @(posedge clk_usb) #(1000 + $urandom % 6000) rst_usb_n = 0;
      repeat (1 + $urandom % 5) @(posedge clk_usb);
      #1 rst_usb_n = 1;
    end
  endtask

  localparam US = 1000000;
  integer k, resets;

  initial begin
    #1000 rst_core_n = 0; rst_usb_n = 0;
    #200000;
    @(posedge clk_core) #1 rst_core_n = 1;
    @(posedge clk_usb) #1 rst_usb_n = 1;
    source_on = 1;
    resets = 0;

    // short and long backpressure, single-cycle pulses, usb resets
    for (k = 0; k < 60; k = k + 1) begin
      txe_mode = k % 3;
      #((20 + $urandom % 60) * US);
      if ($urandom % 2) begin
        usb_reset;
        resets = resets + 1;
      end
    end

    // drain
    source_on = 0;
    txe_mode = 0;
    #(200 * US);
    scan;
    $display("%0d records sent, %0d found at the host, %0d fragments, %0d resent, %0d usb resets, %0d out of order, %0d host words",
             seq, found, fragments, resent_count, resets, bounces, host_words);
    check(found == seq && expect_seq == seq, "every record arrived");
    // adjacent fragments merge at the host, so only bounds are checked
    check(fragments <= resent_count, "a resent pulse for every fragment");
    check(resent_count <= resets + bounces, "resent only after a reset or bounce");
    // The bridge sends one word every three usb_clk cycles, so about 1,800 records fit in the run
    check(seq > 1500, "enough records");
    check(resent_count > 0, "resends seen");
    check(full_cycles > 10000, "record buffer filled by backpressure");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule

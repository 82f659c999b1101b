// USB bridge: cut records, resets of each kind, rate and random stress
`timescale 1ps/1ps

module tb_usb_rules;
  integer passed = 0, failed = 0;
  task check(input ok, input [8*64-1:0] what);
    begin
      if (ok) passed = passed + 1;
      else begin failed = failed + 1; $display("FAIL %0s at %0t", what, $time); end
    end
  endtask

  reg clk_core = 0, clk_usb = 0, usb_run = 1;
  always #10173 clk_core = ~clk_core;
  always #7500 if (usb_run) clk_usb = ~clk_usb; else clk_usb = clk_usb;

  reg rst_core_n = 1, rst_usb_n = 1, rst_pin_n = 1;
  integer io_route = 0;          // route delay from the bridge to the I/O registers, ps

  reg rec_valid = 0, rec_last = 0; reg [15:0] rec_data = 0; wire rec_ready;
  reg tr_valid = 0, tr_last = 0;   reg [15:0] tr_data = 0;  wire tr_ready;
  wire resent, dropped;
  wire [15:0] usb_d_o_d; wire usb_d_oe_d, usb_wr_n_d;
  reg txe_pin = 1, txe_f = 1;

  acq_usb_bridge dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_usb(clk_usb), .rst_usb_n(rst_usb_n),
    .rst_pin_n(rst_pin_n),
    .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data), .rec_last(rec_last),
    .tr_valid(tr_valid), .tr_ready(tr_ready), .tr_data(tr_data), .tr_last(tr_last),
    .resent(resent), .dropped(dropped),
    .usb_d_o_d(usb_d_o_d), .usb_d_oe_d(usb_d_oe_d), .usb_wr_n_d(usb_wr_n_d), .usb_txe_n_f(txe_f));

  // routes to the I/O cells
  reg [15:0] d_route; reg wr_route, oe_route;
  always @(usb_d_o_d)  d_route  <= #(io_route) usb_d_o_d;
  always @(usb_wr_n_d) wr_route <= #(io_route) usb_wr_n_d;
  always @(usb_d_oe_d) oe_route <= #(io_route) usb_d_oe_d;

  // I/O registers, pin reset alone
  reg [15:0] pad_d = 0; reg pad_wr_n = 1, pad_oe = 0;
  always @(posedge clk_usb or negedge rst_pin_n)
    if (!rst_pin_n) begin pad_wr_n <= 1'b1; pad_oe <= 1'b0; end
    else begin pad_d <= d_route; pad_wr_n <= wr_route; pad_oe <= oe_route; end
  always @(negedge clk_usb or negedge rst_pin_n)
    if (!rst_pin_n) txe_f <= 1'b1; else txe_f <= txe_pin;

  // chip
  reg [15:0] host [0:2097151];
  integer host_words = 0, disagree = 0, floating = 0;
  reg verbose = 0;
  always @(posedge clk_usb) begin
    if (pad_wr_n === 1'b0 && txe_pin === 1'b0 && rst_pin_n) begin
      if (!pad_oe) floating = floating + 1;
      host[host_words] = pad_d;
      host_words = host_words + 1;
      if (verbose) $display("%0t chip takes %h (bridge acc %b)", $time, pad_d, dut.acc);
    end
    if ((pad_wr_n === 1'b0 && txe_pin === 1'b0 && rst_pin_n) !== (dut.acc === 1'b1)) begin
      disagree = disagree + 1;
      $display("%0t chip %s the word on the pins, the bridge counts it %s", $time,
               (pad_wr_n === 1'b0 && txe_pin === 1'b0) ? "takes" : "does not take",
               dut.acc ? "taken" : "not taken");
    end
  end
  // the host drops what it received before a bridge chip reset
  always @(negedge rst_pin_n) host_words = 0;

  // The end pointer reaches the drive logic through two flops, so the I/O
  // registers take a record's first word at the third edge after the edge
  // that wrote its last word into the record buffer, or later. Each slot
  // keeps the edge at which its word came in and a running word number, so
  // a start can be traced to its record's last word, and a start with a
  // word missing counts as early.
  integer edges_usb = 0, words_in = 0, starts = 0, early_starts = 0, start_gap_min = 1000;
  integer start_gap, slot, first_number, m;
  integer slot_edge [0:31];
  integer slot_number [0:31];
  reg     slot_last [0:31];
  initial
    for (m = 0; m < 32; m = m + 1) begin
      slot_edge[m] = 0;
      slot_number[m] = -100;
      slot_last[m] = 1'b0;
    end

  always @(posedge clk_usb)
    if (rst_pin_n) begin
      edges_usb = edges_usb + 1;
      if (dut.word_take === 1'b1) begin
        slot_edge[dut.wp[4:0]] = edges_usb;
        slot_number[dut.wp[4:0]] = words_in;
        slot_last[dut.wp[4:0]] = dut.word[16];
        words_in = words_in + 1;
      end

      if (dut.drive === 1'b1 && dut.hold === 1'b0 && dut.nxt_mid === 1'b0) begin
        slot = dut.nxt_idx[4:0];
        first_number = slot_number[slot];
        start_gap = -1;
        for (m = 0; m < 32 && start_gap < 0; m = m + 1)
          if (slot_number[(slot + m) % 32] != first_number + m)
            start_gap = 0;
          else if (slot_last[(slot + m) % 32])
            start_gap = edges_usb - slot_edge[(slot + m) % 32];
        starts = starts + 1;
        if (start_gap < 3)
          early_starts = early_starts + 1;
        if (start_gap < start_gap_min)
          start_gap_min = start_gap;
      end
    end

  // candidate source: A5C1, seq, 12, eight payload words, checksum
  integer cand_seq = 0, cand_pos = 0, cand_limit = 0; reg [15:0] cand_sum = 0;
  always @(posedge clk_core) begin
    if (rec_valid && rec_ready) begin
      cand_sum = cand_sum + rec_data; cand_pos = cand_pos + 1;
      if (rec_last) begin cand_seq = cand_seq + 1; cand_pos = 0; cand_sum = 0; end
    end
    if (!rst_core_n) begin cand_pos = 0; cand_sum = 0; end
    #1;
    rec_valid = rst_core_n && (cand_seq < cand_limit || cand_pos != 0);
    case (cand_pos)
      0: rec_data = 16'ha5c1;
      1: rec_data = cand_seq;
      2: rec_data = 16'd12;
      11: rec_data = -cand_sum;
      default: rec_data = {cand_seq[7:0], 4'h0, cand_pos[3:0]} ^ 16'h3c00;
    endcase
    rec_last = cand_pos == 11;
  end

  // trace source: 7E57, seq, five payload words, checksum, one word per cycle
  integer tr_seq = 0, tr_pos = 0, tr_limit = 0; reg [15:0] tr_sum = 0;
  integer tr_first_time = 0, tr_last_time = 0;
  always @(posedge clk_core) begin
    if (tr_valid && tr_ready) begin
      tr_sum = tr_sum + tr_data; tr_pos = tr_pos + 1;
      if (tr_last) begin tr_seq = tr_seq + 1; tr_pos = 0; tr_sum = 0; end
    end
    if (!rst_core_n) begin tr_pos = 0; tr_sum = 0; end
    #1;
    tr_valid = rst_core_n && (tr_seq < tr_limit || tr_pos != 0);
    case (tr_pos)
      0: tr_data = 16'h7e57;
      1: tr_data = tr_seq;
      7: tr_data = -tr_sum;
      default: tr_data = {tr_seq[7:0], 5'h0, tr_pos[2:0]} ^ 16'h0f00;
    endcase
    tr_last = tr_pos == 7;
  end

  // host parser: header, length by type, zero sum
  integer i, j, cands_found, traces_found, stray, rlen, next_cand, cand_gap, cand_dup;
  integer last_trace, trace_order_bad;
  reg [15:0] rsum;
  task scan;
    begin
      i = 0; cands_found = 0; traces_found = 0; stray = 0; next_cand = 0; cand_gap = 0; cand_dup = 0;
      last_trace = -1; trace_order_bad = 0;
      while (i < host_words) begin
        rlen = host[i] == 16'ha5c1 ? 12 : host[i] == 16'h7e57 ? 8 : 0;
        rsum = 0;
        if (rlen != 0 && i + rlen <= host_words)
          for (j = 0; j < rlen; j = j + 1) rsum = rsum + host[i + j];
        if (rlen != 0 && i + rlen <= host_words && rsum == 0) begin
          if (rlen == 12) begin
            cands_found = cands_found + 1;
            if (host[i + 1] > next_cand) cand_gap = cand_gap + 1;
            if (host[i + 1] < next_cand) cand_dup = cand_dup + 1;
            next_cand = host[i + 1] + 1;
          end else begin
            traces_found = traces_found + 1;
            if ($signed({16'd0, host[i + 1]}) <= last_trace) trace_order_bad = trace_order_bad + 1;
            last_trace = host[i + 1];
          end
          i = i + rlen;
        end else begin
          stray = stray + 1;
          i = i + 1;
        end
      end
      $display("host: %0d words, %0d candidate records (next %0d, %0d gaps, %0d repeats), %0d trace records, %0d stray words",
               host_words, cands_found, next_cand, cand_gap, cand_dup, traces_found, stray);
    end
  endtask

  integer resent_count = 0, dropped_count = 0;
  always @(posedge clk_core) begin
    if (resent) resent_count = resent_count + 1;
    if (dropped) dropped_count = dropped_count + 1;
  end

  task release_all;
    begin
      #1000 rst_pin_n = 0; rst_core_n = 0; rst_usb_n = 0;
      #50000 rst_pin_n = 1;
      #50000;
      @(posedge clk_core) #1 rst_core_n = 1;
      @(posedge clk_usb) #1 rst_usb_n = 1;
    end
  endtask

  // the first word of the next record sits refused on the pins
  task first_word_refused;
    begin
      wait (dut.on_pins && !dut.mid && dut.hold);
      repeat (3) @(posedge clk_usb);
      check(dut.on_pins && !dut.mid && pad_wr_n == 1'b0, "first word refused on the pins");
    end
  endtask

  reg [8*24-1:0] test;
  reg [3:0] cut_word = 4;
  reg early = 0;
  integer seed, kind, usb_resets = 0, core_resets = 0, stress_rounds = 40;
  reg txe_random = 0, cand_feed = 0, released;

  // candidate records now and then
  always begin
    #(2000000 + $urandom % 20000000);
    if (cand_feed) cand_limit = cand_seq + 1 + $urandom % 3;
  end

  // chip readiness, random runs
  integer txe_left = 0, txe_mode = 0;
  always @(posedge clk_usb) begin
    #2000;
    if (txe_random) begin
      if (txe_left > 0) txe_left = txe_left - 1;
      else begin
        txe_pin = !txe_pin;
        txe_mode = $urandom % 3;
        case (txe_mode)
          0: txe_left = txe_pin ? 1 + $urandom % 6 : $urandom % 30;
          1: txe_left = txe_pin ? $urandom % 400 : $urandom % 100;
          default: txe_left = $urandom % 2;
        endcase
      end
    end
  end

  integer k, t0, t1;
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "cut_usb";
    if (!$value$plusargs("route=%d", io_route)) io_route = 0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("rounds=%d", stress_rounds)) stress_rounds = 40;
    if ($value$plusargs("cut=%d", k)) cut_word = k;
    early = $test$plusargs("early");
    if ($value$plusargs("seed=%d", seed)) seed = $urandom(seed);
    release_all;

    if (test == "split") begin
      // A usb reset 1 ns before the edge at which the refused first word is
      // withdrawn, the chip ready from the next edge on. With +route the I/O
      // cells see the bridge's outputs that much later than its own flops.
      cand_limit = 3;
      first_word_refused;
      @(posedge clk_usb) #(15000 - 1000) rst_usb_n = 0;
      @(posedge clk_usb) #2000 txe_pin = 0;
      repeat (4) @(posedge clk_usb);
      #1 rst_usb_n = 1;
      #(20 * 1000000);
      scan;
      $display("acks %0d, USB_RESENT %0d, USB_DROPPED %0d", dut.acks_bin, resent_count, dropped_count);
      check(disagree == 0, "chip and bridge agree at every edge");
      check(cands_found == 3 && cand_gap == 0 && cand_dup == 0, "three candidate records in order");
      check(stray == 0, "no stray word at the host");
    end

    if (test == "cut_usb" || test == "cut_core" || test == "lock") begin
      // a record cut in its fifth word, the chip refusing from then on
      cand_limit = 4;
      txe_pin = 0;
      wait (dut.on_pins && dut.mid && dut.rp[3:0] == cut_word);
      @(posedge clk_usb) #2000 txe_pin = 1;
      repeat (5) @(posedge clk_usb);
      #3000;
      if (test == "cut_usb") rst_usb_n = 0;
      if (test == "cut_core") rst_core_n = 0;
      if (test == "lock") begin rst_usb_n = 0; rst_core_n = 0; end
      repeat (20) @(posedge clk_usb);
      check(pad_wr_n == 1'b0 && pad_oe, "cut word stays on the pins");
      // the reset ends before the chip takes the rest of the record, or after
      if (early) begin
        @(posedge clk_core) #1 rst_core_n = 1;
        @(posedge clk_usb) #1 rst_usb_n = 1;
        repeat (20) @(posedge clk_usb);
      end
      @(posedge clk_usb) #2000 txe_pin = 0;
      repeat (40) @(posedge clk_usb);
      if (!early)
        check(pad_wr_n == 1'b1, "WR# high after the cut record");
      @(posedge clk_core) #1 rst_core_n = 1;
      @(posedge clk_usb) #1 rst_usb_n = 1;
      if (test != "cut_usb") begin cand_limit = cand_seq + 2; end
      #(20 * 1000000);
      scan;
      $display("acks %0d, USB_RESENT %0d, USB_DROPPED %0d", dut.acks_bin, resent_count, dropped_count);
      check(disagree == 0 && floating == 0, "chip and bridge agree at every edge");
      check(stray == 0, "no stray word at the host");
      if (test == "cut_usb")
        check(cands_found == 4 && cand_gap == 0 && cand_dup == 0 && resent_count == 1, "four records, one resent");
      else
        check(resent_count == 0 && cands_found >= 3, "cut record finished, the records after the reset follow");
      if (test != "cut_usb")
        check(dut.acks_bin == cands_found - 1, "the record finished through the reset counted nowhere");
    end


    if (test == "stop_withdraw") begin
      // first word refused, usb_clk stopped, usb reset, usb_clk back
      cand_limit = 2;
      first_word_refused;
      @(negedge clk_usb) #1000 usb_run = 0;
      #200000 rst_usb_n = 0;
      #200000 usb_run = 1;

      // The drive logic sees the reset at the second edge, withdraws the
      // word at the third and releases usb_d at the fourth.
      released = 1;
      for (k = 1; k <= 5; k = k + 1) begin
        @(posedge clk_usb) #100;
        $display("edge %0d after the restart: usb_wr_n %b, usb_d %s", k, pad_wr_n, pad_oe ? "driven" : "released");
        if (k == 3)
          check(pad_wr_n === 1'b1, "refused word withdrawn at the third edge");
        if (k >= 4 && pad_oe !== 1'b0)
          released = 0;
      end
      check(released, "usb_d released after the withdrawal");
      @(posedge clk_usb) #1 rst_usb_n = 1;
      txe_pin = 0;
      #(20 * 1000000);
      scan;
      check(disagree == 0 && stray == 0 && cands_found == 2, "two records after the withdrawal");
    end

    if (test == "pin") begin
      cand_limit = 4;
      txe_pin = 0;
      wait (dut.on_pins && dut.mid && dut.rp[3:0] == 4'd4);
      #3000 rst_pin_n = 0; rst_core_n = 0; rst_usb_n = 0;
      #1;
      check(pad_wr_n === 1'b1 && pad_oe === 1'b0, "pins idle at once in the pin reset");
      #100000;
      cand_limit = 0;
      #1000 rst_pin_n = 1;
      #50000;
      @(posedge clk_core) #1 rst_core_n = 1;
      @(posedge clk_usb) #1 rst_usb_n = 1;
      cand_limit = cand_seq + 2;
      #(20 * 1000000);
      scan;
      check(disagree == 0 && stray == 0 && cands_found == 2, "two records after the pin reset");
    end

    if (test == "rate") begin
      txe_pin = 0;
      tr_limit = 400;
      wait (tr_seq == 50); t0 = $time;
      wait (tr_seq == 350); t1 = $time;
      $display("trace records: 300 taken from the framer in %0d core cycles, %0.2f cycles each",
               (t1 - t0) / 20346, (t1 - t0) / 20346.0 / 300.0);
      #(30 * 1000000);
      scan;
      check((t1 - t0) / 20346.0 / 300.0 < 8.05, "one trace record every 8 core cycles");
      check(traces_found == 400 && stray == 0, "every trace record at the host");
    end


    if (test == "stress" || test == "stress_all") begin
      // random backpressure, usb resets and stopped usb_clk; with stress_all
      // also core resets and losses of lock
      cand_feed = 1;
      tr_limit = 1 << 30;
      txe_random = 1;
      for (k = 0; k < stress_rounds; k = k + 1) begin
        #((2 + $urandom % 20) * 1000000);
        kind = $urandom % (test == "stress" ? 3 : 6);
        #($urandom % 15000);
        case (kind)
          0, 1: begin
            rst_usb_n = 0; usb_resets = usb_resets + 1;
            #(1000 + $urandom % 60000);
            rst_usb_n = 1;
          end
          2: begin
            usb_run = 0;
            #($urandom % 3000000);
            if ($urandom % 2) begin
              rst_usb_n = 0; usb_resets = usb_resets + 1;
              #($urandom % 100000);
              rst_usb_n = 1;
            end
            #($urandom % 1000000);
            usb_run = 1;
          end
          3: begin
            rst_core_n = 0; core_resets = core_resets + 1;
            #(1000 + $urandom % 60000);
            @(posedge clk_core) #1 rst_core_n = 1;
          end
          default: begin
            rst_core_n = 0; rst_usb_n = 0; core_resets = core_resets + 1;
            #(1000 + $urandom % 2000000);
            @(posedge clk_core) #1 rst_core_n = 1;
            @(posedge clk_usb) #1 rst_usb_n = 1;
          end
        endcase
      end
      cand_feed = 0; cand_limit = cand_seq + 1; tr_limit = 0;
      #(5 * 1000000);
      @(posedge clk_usb) #2000 txe_random = 0;
      txe_pin = 0;
      #(200 * 1000000);
      scan;
      $display("%0d usb resets, %0d core resets or losses of lock; %0d candidate and %0d trace records from the sources",
               usb_resets, core_resets, cand_seq, tr_seq);
      $display("USB_RESENT %0d, USB_DROPPED %0d, trace records at the host plus dropped %0d", resent_count, dropped_count,
               traces_found + dropped_count);
      check(disagree == 0 && floating == 0, "chip and bridge agree at every edge");
      check(stray == 0, "no stray word at the host");
      check(cand_dup == 0 && trace_order_bad == 0, "no record repeated or out of order");
      if (test == "stress") begin
        check(cands_found == cand_seq && cand_gap == 0, "every candidate record at the host");
        check(traces_found + dropped_count == tr_seq, "every trace record at the host or counted dropped");
      end
    end
    $display("%0d disagreements, %0d floating words", disagree, floating);
    $display("%0d record starts, the earliest %0d edges after the record's last word came in",
             starts, start_gap_min);
    check(starts > 0 && early_starts == 0, "no record on the pins before the third edge after its last word");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // time-out
  initial begin
    #(64'd5000000000);
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule

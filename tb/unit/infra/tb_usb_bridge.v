// USB bridge against a 245 chip model: rates, random and long backpressure,
// single-cycle TXE pulses, and usb, core and pin resets in mid-record
`timescale 1ps/1ps

module tb_usb_bridge;

  integer passed = 0;
  integer failed = 0;

  task check(input ok, input [8*64-1:0] what);
    begin
      if (ok)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        if (failed <= 100)
          $display("FAIL %0s at %0t", what, $time);
      end
    end
  endtask

  reg clk_core = 0, clk_usb = 0;
  always #10173 clk_core = ~clk_core;
  always #7500  clk_usb = ~clk_usb;

  reg rst_core_n = 1, rst_usb_n = 1, rst_pin_n = 1;

  reg         rec_valid = 0;
  wire        rec_ready;
  reg  [15:0] rec_data = 0;
  reg         rec_last = 0;
  reg         tr_valid = 0;
  wire        tr_ready;
  reg  [15:0] tr_data = 0;
  reg         tr_last = 0;
  wire        resent, dropped;
  wire [15:0] usb_d_o_d;
  wire        usb_d_oe_d, usb_wr_n_d;
  reg         usb_txe_n_f = 1;

  acq_usb_bridge dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_usb(clk_usb), .rst_usb_n(rst_usb_n), .rst_pin_n(rst_pin_n),
    .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data),
    .rec_last(rec_last), .resent(resent), .dropped(dropped),
    .tr_valid(tr_valid), .tr_ready(tr_ready), .tr_data(tr_data), .tr_last(tr_last),
    .usb_d_o_d(usb_d_o_d), .usb_d_oe_d(usb_d_oe_d), .usb_wr_n_d(usb_wr_n_d),
    .usb_txe_n_f(usb_txe_n_f));

  // I/O registers as in acq_top, reset by the pin reset alone
  reg [15:0] pad_d = 0;
  reg        pad_oe = 0;
  reg        pad_wr_n = 1;

  always @(posedge clk_usb or negedge rst_pin_n)
    if (!rst_pin_n) begin
      pad_oe   <= 1'b0;
      pad_wr_n <= 1'b1;
    end else begin
      pad_d    <= usb_d_o_d;
      pad_oe   <= usb_d_oe_d;
      pad_wr_n <= usb_wr_n_d;
    end

  // The chip moves TXE# 2 ns after a rising edge and uses the new level at
  // the next one. The falling-edge register therefore holds the level for
  // the coming edge.
  reg txe_n = 1;

  always @(negedge clk_usb or negedge rst_pin_n)
    if (!rst_pin_n)
      usb_txe_n_f <= 1'b1;
    else
      usb_txe_n_f <= txe_n;

  // TXE patterns: 0 short, 1 long, 2 single cycles, 3 always ready, 4 never
  integer txe_mode = 3;
  integer txe_left = 0;
  reg     txe_next;

  always @(posedge clk_usb) begin
    #2000;
    if (txe_mode == 3)
      txe_n = 1'b0;
    else if (txe_mode == 4)
      txe_n = 1'b1;
    else if (txe_left > 0)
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

  function [15:0] payload;
    input dummy;
    reg [15:0] value;
    begin
      value = $urandom;
      if (value[15:4] == 12'ha5c)
        value = 16'h1234;
      payload = value;
    end
  endfunction

  // Candidate source: header, sequence, length, payload, checksum. A record
  // cut at the source by a core reset is abandoned, and its number is not
  // used again.
  integer    seq = 0;
  integer    pos = 0;
  integer    len = 8;
  integer    fixed_len = 0;
  integer    valid_pct = 90;
  reg [15:0] sum = 0;
  reg        source_on = 0;
  integer    cand_words_in = 0;
  integer    full_cycles = 0;
  integer    resent_count = 0;
  integer    dropped_count = 0;
  integer    core_cycles = 0;
  time       cand_in_time [0:65535];

  always @(posedge clk_core) begin
    core_cycles = core_cycles + 1;
    if (resent)
      resent_count = resent_count + 1;
    if (dropped)
      dropped_count = dropped_count + 1;
    if (!rst_core_n)
      check(rec_ready === 1'b0 && tr_ready === 1'b0, "no word taken in core reset");
    if (rst_core_n && rec_valid && !rec_ready)
      full_cycles = full_cycles + 1;
    if (rec_valid && rec_ready) begin
      cand_words_in = cand_words_in + 1;
      sum = sum + rec_data;
      pos = pos + 1;
      if (rec_last) begin
        cand_in_time[seq] = $time;
        seq = seq + 1;
        pos = 0;
        sum = 0;
      end
    end
    if (!rst_core_n && pos != 0) begin
      seq = seq + 1;
      pos = 0;
      sum = 0;
    end
    #1;
    if (!rec_valid || rec_ready || !rst_core_n) begin
      rec_valid = (source_on || pos != 0) && ($urandom % 100 < valid_pct);
      if (pos == 0)
        len = fixed_len ? fixed_len : 6 + $urandom % 15;
      case (pos)
        0: rec_data = 16'ha5c1;
        1: rec_data = seq;
        2: rec_data = len;
        default: rec_data = payload(0);
      endcase
      rec_last = (pos == len - 1);
      if (rec_last)
        rec_data = -sum;
    end
  end

  // Trace source: eight-word records, one word per core cycle once begun,
  // as the framer sends them
  integer    trace_seq = 0;
  integer    trace_pos = 0;
  reg [15:0] trace_sum = 0;
  reg        trace_on = 0;
  time       trace_in_time [0:65535];

  always @(posedge clk_core) begin
    if (tr_valid && tr_ready) begin
      trace_sum = trace_sum + tr_data;
      trace_pos = trace_pos + 1;
      if (tr_last) begin
        trace_in_time[trace_seq] = $time;
        trace_seq = trace_seq + 1;
        trace_pos = 0;
        trace_sum = 0;
      end
    end
    #1;
    if (!tr_valid || tr_ready) begin
      tr_valid = trace_on || trace_pos != 0;
      case (trace_pos)
        0: tr_data = 16'ha5c3;
        1: tr_data = trace_seq;
        default: tr_data = payload(0);
      endcase
      tr_last = trace_pos == 7;
      if (tr_last)
        tr_data = -trace_sum;
    end
  end

  // Chip and host. The host keeps every word taken, with the time at which
  // it was first offered on the pins, and restarts its scan after a chip
  // reset.
  reg  [15:0] host [0:262143];
  time        offer_time [0:262143];
  integer     host_words = 0;
  integer     segment_end [0:7];
  integer     segments = 0;

  // live view of the record at the chip
  integer     chip_pos = 0;
  integer     chip_len = 20;
  integer     chip_ord = -1;
  reg  [15:0] chip_head = 0;
  reg  [15:0] chip_sum = 0;
  integer     rec_seq [0:65535];
  reg         rec_good [0:65535];
  reg         rec_trace [0:65535];

  // resets seen from the pins
  wire        stream_reset = !rst_usb_n || !rst_core_n;
  integer     down_edges = 0;
  integer     up_edges = 100;
  integer     quiet_edges = 0;
  integer     usb_edges = 100;
  reg         usb_down_before = 0;
  integer     last_cut = -1;
  integer     resent_expected = 0;

  // measurements
  reg         measuring = 0;
  integer     edges = 0;
  integer     inside_edges = 0;
  integer     inside_ready = 0;
  integer     inside_taken = 0;
  integer     taken = 0;
  integer     trace_taken = 0;
  integer     idle_inside = 0;
  integer     refused_lost = 0;
  integer     started_down = 0;
  integer     started_window = 0;
  integer     driven_down = 0;
  integer     oe_down = 0;
  integer     withdrawn = 0;
  integer     finished_down = 0;

  reg         offered_before = 0;
  reg         took_before = 0;
  reg         refused_before = 0;
  reg  [15:0] refused_word = 0;
  reg         take;
  reg         cut_now;

  always @(posedge clk_usb) begin
    take = rst_pin_n && pad_wr_n === 1'b0 && txe_n === 1'b0;

    if (stream_reset) begin
      down_edges = down_edges + 1;
      up_edges = 0;
    end else begin
      down_edges = 0;
      up_edges = up_edges + 1;
    end
    usb_edges = (!rst_usb_n && !usb_down_before) ? 1 : usb_edges + 1;
    usb_down_before = !rst_usb_n;

    if (rst_pin_n) begin
      // inside a record a word is on the pins at every edge
      if (chip_pos > 0 && pad_wr_n !== 1'b0)
        idle_inside = idle_inside + 1;

      // a refused word stays on the pins, unless the stream went down
      // between records and the word is withdrawn
      if (refused_before && !(pad_wr_n === 1'b0 && pad_d === refused_word)) begin
        if (chip_pos == 0 && pad_wr_n === 1'b1 && (stream_reset || up_edges <= 4))
          withdrawn = withdrawn + 1;
        else
          refused_lost = refused_lost + 1;
      end

      // While the stream is down only a record in progress is driven on.
      // Every reset here lands clear of a usb_clk edge, so the drive logic
      // sees it at the second edge and can still put a first word on the
      // pins there, which the chip may take at the third.
      if (down_edges >= 4 && chip_pos == 0 && pad_wr_n !== 1'b1)
        driven_down = driven_down + 1;
      if (down_edges >= 4 && chip_pos == 0 && take)
        started_down = started_down + 1;
      if (down_edges >= 1 && down_edges <= 3 && chip_pos == 0 && take)
        started_window = started_window + 1;
      quiet_edges = (chip_pos == 0 && pad_wr_n === 1'b1) ? quiet_edges + 1 : 0;
      if (down_edges >= 4 && quiet_edges >= 2 && pad_oe !== 1'b0)
        oe_down = oe_down + 1;
      if (take && pad_oe !== 1'b1)
        oe_down = oe_down + 1;
      if (take && down_edges >= 2)
        finished_down = finished_down + 1;
    end

    if (measuring) begin
      edges = edges + 1;
      if (chip_pos > 0) begin
        inside_edges = inside_edges + 1;
        if (txe_n === 1'b0)
          inside_ready = inside_ready + 1;
        if (take)
          inside_taken = inside_taken + 1;
      end
      if (take)
        taken = taken + 1;
    end

    if (rst_pin_n && pad_wr_n === 1'b0 && !(offered_before && !took_before))
      offer_time[host_words] = $time;
    offered_before = rst_pin_n && pad_wr_n === 1'b0;
    took_before = take;
    refused_before = rst_pin_n && pad_wr_n === 1'b0 && txe_n === 1'b1;
    refused_word = pad_d;

    if (take) begin
      host[host_words] = pad_d;
      host_words = host_words + 1;
      if (chip_pos == 0) begin
        chip_ord = chip_ord + 1;
        chip_head = pad_d;
        chip_len = pad_d == 16'ha5c3 ? 8 : 20;
        chip_sum = 0;
        rec_trace[chip_ord] = pad_d == 16'ha5c3;
        rec_good[chip_ord] = 1'b0;
        rec_seq[chip_ord] = -1;
      end
      chip_sum = chip_sum + pad_d;
      if (chip_pos == 1)
        rec_seq[chip_ord] = pad_d;
      if (chip_pos == 2 && chip_head == 16'ha5c1)
        chip_len = pad_d;
      chip_pos = chip_pos + 1;
      if (chip_pos >= chip_len) begin
        rec_good[chip_ord] = chip_sum == 0 && (chip_head == 16'ha5c1 || chip_head == 16'ha5c3);
        if (measuring && chip_head == 16'ha5c3)
          trace_taken = trace_taken + 1;
        chip_pos = 0;
      end
    end

    // A record counts as resent if it is in progress once the drive logic
    // has seen a usb reset, at its second edge, including one whose first
    // word the chip takes at the third edge.
    cut_now = rst_core_n && chip_pos > 0 && chip_ord != last_cut && usb_edges >= 2 &&
              (!rst_usb_n || usb_edges <= 3);
    if (cut_now) begin
      resent_expected = resent_expected + 1;
      last_cut = chip_ord;
    end
  end

  // The chip and host are reset with the pin reset
  always @(negedge rst_pin_n) begin
    segment_end[segments] = host_words;
    segments = segments + 1;
    chip_pos = 0;
  end

  // Host scan: find each record by header, length and sum. A candidate record
  // may go missing only if a core reset came after it.
  integer i, j, k, found, trace_found, last_cand, last_trace, fragments, rlen;
  integer missing_bad, early, duplicates, seg_start, seg_stop, loss_limit, rseq;
  reg [15:0] rsum;

  task scan;
    begin
      found = 0; trace_found = 0; last_cand = -1; last_trace = -1; fragments = 0;
      missing_bad = 0; early = 0; duplicates = 0; seg_start = 0;
      segment_end[segments] = host_words;
      for (k = 0; k <= segments; k = k + 1) begin
        seg_stop = segment_end[k];
        i = seg_start;
        while (i < seg_stop) begin
          rlen = 0;
          if (host[i] == 16'ha5c3)
            rlen = 8;
          else if (host[i] == 16'ha5c1 && i + 2 < seg_stop && host[i + 2] >= 6 && host[i + 2] <= 20)
            rlen = host[i + 2];
          rsum = 0;
          if (rlen != 0 && i + rlen <= seg_stop)
            for (j = 0; j < rlen; j = j + 1)
              rsum = rsum + host[i + j];
          if (rlen != 0 && i + rlen <= seg_stop && rsum == 0) begin
            rseq = host[i + 1];
            if (host[i] == 16'ha5c1) begin
              if (rseq <= last_cand)
                duplicates = duplicates + 1;
              for (j = last_cand + 1; j < rseq; j = j + 1)
                if (j >= loss_limit)
                  missing_bad = missing_bad + 1;
              if (offer_time[i] <= cand_in_time[rseq])
                early = early + 1;
              last_cand = rseq;
              found = found + 1;
            end else begin
              if (rseq != last_trace + 1)
                duplicates = duplicates + 1;
              if (offer_time[i] <= trace_in_time[rseq])
                early = early + 1;
              last_trace = rseq;
              trace_found = trace_found + 1;
            end
            i = i + rlen;
          end else if (k < segments && seg_stop - i < 20) begin
            // the tail of a record cut by the pin reset is discarded
            i = seg_stop;
          end else begin
            fragments = fragments + 1;
            i = i + 1;
          end
        end
        seg_start = seg_stop;
      end
      for (j = last_cand + 1; j < seq; j = j + 1)
        if (j >= loss_limit)
          missing_bad = missing_bad + 1;
    end
  endtask

  // resets
  task usb_reset;
    begin
      @(posedge clk_usb) #(1000 + $urandom % 6000);
      rst_usb_n = 0;
      repeat (1 + $urandom % 5) @(posedge clk_usb);
      #1 rst_usb_n = 1;
    end
  endtask

  task core_reset;
    begin
      @(posedge clk_core) #(1000 + $urandom % 18000);
      rst_core_n = 0;
      repeat (2 + $urandom % 4) @(posedge clk_core);
      loss_limit = seq;
      #1 rst_core_n = 1;
    end
  endtask

  localparam US = 1000000;
  integer timeout, cut_ord, cut_seq, first_after, words_before, resets;
  integer fill_cycles, resent_before, capacity;
  real    word_rate, trace_rate;

  task wait_mid_record;
    begin
      timeout = 0;
      while (!(chip_pos >= 2 && chip_pos < chip_len - 3 && chip_head == 16'ha5c1) && timeout < 40000) begin
        @(posedge clk_usb) #3000;
        timeout = timeout + 1;
      end
      check(timeout < 40000, "a record in progress on the pins");
      cut_ord = chip_ord;
      cut_seq = rec_seq[chip_ord];
    end
  endtask

  task wait_records;
    input integer count;
    begin
      timeout = 0;
      while (chip_ord < cut_ord + count && timeout < 40000) begin
        @(posedge clk_usb);
        timeout = timeout + 1;
      end
      check(timeout < 40000, "records reach the chip after the reset");
      #1;
    end
  endtask

  task wait_header_refused;
    begin
      timeout = 0;
      while (!(chip_pos == 0 && pad_wr_n === 1'b0 && pad_d == 16'ha5c1 && txe_n) && timeout < 40000) begin
        @(posedge clk_usb) #3000;
        timeout = timeout + 1;
      end
      check(timeout < 40000, "a header refused on the pins");
      cut_ord = chip_ord;
      cut_seq = rec_seq[chip_ord];
    end
  endtask

  // fill the core-side buffer with the chip not ready, in 20-word records
  task fill;
    begin
      txe_mode = 4;
      valid_pct = 100;
      fixed_len = 20;
      words_before = cand_words_in;
      source_on = 1;
      timeout = 0;
      fill_cycles = 0;
      while (timeout < 3000 && fill_cycles < 100000) begin
        @(posedge clk_core);
        timeout = rec_ready ? 0 : timeout + 1;
        fill_cycles = fill_cycles + 1;
      end
      check(fill_cycles < 100000, "buffer fills with the chip not ready");
      capacity = cand_words_in - words_before;
      source_on = 0;
    end
  endtask

  initial begin
    loss_limit = 0;
    for (k = 0; k < 65536; k = k + 1) begin
      cand_in_time[k] = 0;
      trace_in_time[k] = 0;
    end
    #1000 rst_core_n = 0; rst_usb_n = 0; rst_pin_n = 0;
    #200000;
    #1 rst_pin_n = 1;
    @(posedge clk_core) #1 rst_core_n = 1;
    @(posedge clk_usb) #1 rst_usb_n = 1;
    #(2 * US);

    // Trace records at the framer's rate with the chip always ready: one
    // record every eight core cycles, one word per edge inside a record
    txe_mode = 3;
    trace_on = 1;
    #(5 * US);
    edges = 0; inside_edges = 0; inside_ready = 0; inside_taken = 0; taken = 0; trace_taken = 0;
    k = core_cycles;
    measuring = 1;
    #(40 * US);
    measuring = 0;
    trace_on = 0;
    trace_rate = 1.0 * trace_taken / (core_cycles - k);
    $display("trace, chip ready: %0d records in %0d core cycles (one per %0.3f), %0d of %0d edges inside records took a word",
             trace_taken, core_cycles - k, 1.0 / trace_rate, inside_taken, inside_edges);
    check(trace_rate > 0.98 / 8 && trace_rate <= 1.0 / 8 + 0.002, "trace records at one per 8 core cycles");
    check(inside_edges > 0 && inside_taken == inside_edges, "a word every edge inside a record");
    #(5 * US);

    // Candidate records offered at every core cycle with the chip always
    // ready: the bridge keeps up with the core
    valid_pct = 100;
    source_on = 1;
    #(5 * US);
    edges = 0; inside_edges = 0; inside_ready = 0; inside_taken = 0; taken = 0;
    k = core_cycles;
    j = full_cycles;
    measuring = 1;
    #(40 * US);
    measuring = 0;
    source_on = 0;
    word_rate = 1.0 * taken / (core_cycles - k);
    $display("candidates, chip ready: %0d words in %0d core cycles (%0.3f per cycle, %0.2f M words/s), %0d of %0d edges inside records took a word",
             taken, core_cycles - k, word_rate, word_rate * 49.152, inside_taken, inside_edges);
    check(word_rate > 0.97 && word_rate < 1.03 && full_cycles == j, "candidate words at one per core cycle");
    check(inside_edges > 0 && inside_taken == inside_edges, "a word every edge inside a record, candidates");
    #(5 * US);

    // The buffer takes exactly BUF_DEPTH words with the chip not ready
    fill;
    $display("candidate buffer took %0d words with TXE# high", capacity);
    check(capacity == 1024, "candidate buffer holds 1024 words");
    txe_mode = 3;
    fixed_len = 0;
    valid_pct = 90;
    #(40 * US);

    // Random soak: short and long backpressure, single-cycle pulses, usb resets
    source_on = 1;
    resets = 0;
    for (k = 0; k < 60; k = k + 1) begin
      txe_mode = k % 3;
      #((20 + $urandom % 60) * US);
      if ($urandom % 2) begin
        usb_reset;
        resets = resets + 1;
      end
    end
    txe_mode = 0;
    #(100 * US);

    // Usb reset in mid-record: the record is finished and counted as resent,
    // and the next one follows it in order
    repeat (4) begin
      resent_before = resent_expected;
      wait_mid_record;
      usb_reset;
      resets = resets + 1;
      repeat (3) @(posedge clk_usb);
      #1;
      check(resent_expected == resent_before + 1, "usb reset found a record in progress");
      wait_records(2);
      check(rec_good[cut_ord] && rec_seq[cut_ord] == cut_seq, "record cut by a usb reset finished whole");
      check(rec_seq[cut_ord + 1] == cut_seq + 1, "next record after a usb reset in order");
    end

    // Usb reset with a header refused on the pins: withdrawn, then sent again
    txe_mode = 2;
    repeat (3) begin
      wait_header_refused;
      txe_mode = 4;
      usb_reset;
      resets = resets + 1;
      repeat (4) @(posedge clk_usb);
      txe_mode = 2;
      wait_records(2);
      check(rec_good[cut_ord + 1] && rec_seq[cut_ord + 1] == rec_seq[cut_ord] + 1,
            "withdrawn record sent again in order");
    end
    txe_mode = 0;

    // Core reset in mid-record: the record is finished, counted nowhere, and
    // followed by the records sent after the reset
    repeat (4) begin
      resent_before = resent_count;
      wait_mid_record;
      core_reset;
      wait_records(2);
      check(rec_good[cut_ord] && rec_seq[cut_ord] == cut_seq, "record cut by a core reset finished whole");
      check(rec_seq[cut_ord + 1] == loss_limit, "first record after a core reset follows the cut one");
      check(resent_count == resent_before, "no resent pulse for a core reset");
    end

    // The finished record must not free a record of the new core side:
    // once drained, the buffer still holds exactly 1024 words
    wait_mid_record;
    core_reset;
    wait_records(1);
    source_on = 0;
    txe_mode = 3;
    #(60 * US);
    fill;
    $display("candidate buffer took %0d words after a core reset in mid-record", capacity);
    check(capacity == 1024, "candidate buffer restarts empty after a core reset");
    fixed_len = 0;
    valid_pct = 90;
    source_on = 1;
    txe_mode = 0;
    #(60 * US);

    // Core reset with a header refused on the pins: withdrawn and lost
    txe_mode = 2;
    repeat (3) begin
      wait_header_refused;
      txe_mode = 4;
      core_reset;
      repeat (4) @(posedge clk_usb);
      txe_mode = 2;
      wait_records(2);
      check(rec_good[cut_ord + 1] && rec_seq[cut_ord + 1] == loss_limit,
            "after a withdrawn record, the first record after the core reset");
    end
    txe_mode = 0;
    #(40 * US);

    // Pin reset in mid-record: the pins go idle at once, and the host starts
    // its scan anew
    wait_mid_record;
    #(2000 + $urandom % 5000);
    rst_pin_n = 0; rst_core_n = 0; rst_usb_n = 0;
    #1;
    check(usb_wr_n_d === 1'b1 && usb_d_oe_d === 1'b0, "bridge outputs idle at once in a pin reset");
    #(2 * US);
    check(usb_wr_n_d === 1'b1 && usb_d_oe_d === 1'b0, "bridge outputs idle through a pin reset");
    loss_limit = seq;
    first_after = seq;
    rst_pin_n = 1;
    @(posedge clk_core) #1 rst_core_n = 1;
    @(posedge clk_usb) #1 rst_usb_n = 1;
    cut_ord = chip_ord;
    wait_records(2);
    check(rec_good[cut_ord + 1] && rec_seq[cut_ord + 1] == first_after, "first record after a pin reset");

    // drain
    source_on = 0;
    txe_mode = 0;
    #(200 * US);
    scan;
    $display("%0d candidate records sent, %0d found at the host, %0d trace records, %0d fragment words, %0d host words",
             seq, found, trace_found, fragments, host_words);
    $display("%0d usb resets, %0d resent pulses for %0d records cut on the pins, %0d buffer-full cycles",
             resets, resent_count, resent_expected, full_cycles);
    $display("%0d words taken while the stream was down, %0d refused headers withdrawn, %0d records started in the window",
             finished_down, withdrawn, started_window);
    check(fragments == 0, "no word outside a whole record");
    check(duplicates == 0, "no record repeated or out of order");
    check(missing_bad == 0, "no record lost except by a core reset");
    check(early == 0, "no record offered before its last word was in");
    check(idle_inside == 0, "a word on the pins at every edge inside a record");
    check(refused_lost == 0, "a refused word driven again");
    check(started_down == 0, "no record started while the stream is down");
    check(driven_down == 0, "usb_wr_n high between records while the stream is down");
    check(oe_down == 0, "usb_d released between records while the stream is down");
    check(trace_found == trace_seq, "every trace record arrived");
    check(dropped_count == 0, "USB_DROPPED stays low without trace losses");
    check(resent_count == resent_expected && resent_expected > 4, "USB_RESENT once for each record cut by a usb reset");
    check(found > 5000, "enough records");
    check(finished_down > 0 && withdrawn >= 6, "records finished and withdrawn in resets");
    check(full_cycles > 10000, "record buffer filled by backpressure");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule

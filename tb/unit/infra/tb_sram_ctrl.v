// SRAM controller against the ZBT model: lane and capture traffic, data,
// turnaround, lane rates, the last-word report and resets in mid-traffic
`timescale 1ps/1ps

module tb_sram_ctrl;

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

  // clocks: 49.152 MHz core, 98.304 MHz SRAM (periods rounded to 1 ps)
  integer core_half = 10173;
  integer sram_half = 5086;
  reg clk_core = 0, clk_sram = 0;
  always #(core_half) clk_core = ~clk_core;
  always #(sram_half) clk_sram = ~clk_sram;

  // I/O cell clock-to-out plus trace, and the forwarded clock, which leads
  // clk_sram by a quarter period and goes through the same kind of output
  localparam T_OUT = 3500;
  reg clk_at_sram = 0;
  always @(clk_sram)
    clk_at_sram <= #(sram_half * 3 / 2 + T_OUT) clk_sram;

  reg rst_core_n = 1, rst_sram_n = 1;

  // DUT
  reg  [1:0]  rq_valid = 0;
  wire [1:0]  rq_ready;
  reg  [37:0] rq_word = 0;
  reg  [21:0] rq_len = 0;
  wire [1:0]  rd_valid;
  reg  [1:0]  rd_ready = 0;
  wire [71:0] rd_data;
  reg         cw_valid = 0;
  wire        cw_ready;
  reg  [18:0] cw_word = 0;
  reg  [35:0] cw_data = 0;
  reg         cw_last = 0;
  wire        cw_last_done;

  wire [18:0] sram_a_d;
  wire        sram_we_n_d, sram_ce_n_d, sram_adv_d, sram_oe_n_d, sram_dq_oe_d;
  wire [3:0]  sram_bw_n_d;
  wire [35:0] sram_dq_o_d;
  reg  [35:0] sram_dq_i_q;

  acq_sram_ctrl dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_sram(clk_sram), .rst_sram_n(rst_sram_n),
    .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_word(rq_word), .rq_len(rq_len),
    .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data),
    .cw_valid(cw_valid), .cw_ready(cw_ready), .cw_word(cw_word), .cw_data(cw_data),
    .cw_last(cw_last), .cw_last_done(cw_last_done),
    .sram_a_d(sram_a_d), .sram_we_n_d(sram_we_n_d), .sram_ce_n_d(sram_ce_n_d),
    .sram_adv_d(sram_adv_d), .sram_bw_n_d(sram_bw_n_d), .sram_oe_n_d(sram_oe_n_d),
    .sram_dq_o_d(sram_dq_o_d), .sram_dq_oe_d(sram_dq_oe_d), .sram_dq_i_q(sram_dq_i_q));

  // I/O registers of the top level
  reg [18:0] pad_a = 0;
  reg        pad_we_n = 1, pad_ce_n = 1, pad_adv = 0, pad_oe_n = 1, pad_dq_oe = 0;
  reg [3:0]  pad_bw_n = 4'hf;
  reg [35:0] pad_dq_o = 0;

  always @(posedge clk_sram) begin
    pad_a     <= #(T_OUT) sram_a_d;
    pad_we_n  <= #(T_OUT) sram_we_n_d;
    pad_ce_n  <= #(T_OUT) sram_ce_n_d;
    pad_adv   <= #(T_OUT) sram_adv_d;
    pad_oe_n  <= #(T_OUT) sram_oe_n_d;
    pad_bw_n  <= #(T_OUT) sram_bw_n_d;
    pad_dq_o  <= #(T_OUT) sram_dq_o_d;
    pad_dq_oe <= #(T_OUT) sram_dq_oe_d;
  end

  wire [35:0] dq = pad_dq_oe ? pad_dq_o : 36'bz;

  always @(posedge clk_sram)
    sram_dq_i_q <= dq;

  zbt_sram #(.T_CO(3500)) sram (
    .clk(clk_at_sram), .a(pad_a), .dq(dq), .ce_n(pad_ce_n), .we_n(pad_we_n),
    .adv(pad_adv), .oe_n(pad_oe_n), .bw_n(pad_bw_n), .cen_n(1'b0), .zz(1'b0));

  // expected memory contents
  reg [35:0] expect_mem [0:(1<<19)-1];
  reg        known [0:(1<<19)-1];

  function [35:0] pattern(input [18:0] a);
    pattern = {a[16:0] ^ 17'h15a5a, a};
  endfunction

  // command sequence at the SRAM pins
  reg       after_read = 0;
  integer   idle_cycles = 0;
  integer   turnarounds = 0;
  always @(posedge clk_at_sram) begin
    if (pad_ce_n === 1'b0 && pad_we_n === 1'b0) begin
      if (after_read) begin
        check(idle_cycles >= 2, "two idle cycles before a write after a read");
        turnarounds = turnarounds + 1;
      end
      after_read = 0;
      idle_cycles = 0;
    end else if (pad_ce_n === 1'b0) begin
      after_read = 1;
      idle_cycles = 0;
    end else begin
      idle_cycles = idle_cycles + 1;
    end
  end

  // bus contention between the FPGA and the SRAM
  time overlap_start = 0;
  time max_overlap = 0;
  reg  both = 0;
  always @(pad_dq_oe or sram.drive) begin
    if (pad_dq_oe && sram.drive && !both) begin
      both = 1;
      overlap_start = $time;
    end else if (!(pad_dq_oe && sram.drive) && both) begin
      both = 0;
      if ($time - overlap_start > max_overlap)
        max_overlap = $time - overlap_start;
    end
  end

  integer cap_base = 262144;
  integer cap_count = 0;

  // lanes: queue of accepted requests, checked word by word
  reg  [18:0] q_addr [0:1][0:63];
  reg  [10:0] q_len  [0:1][0:63];
  integer     q_head [0:1];
  integer     q_tail [0:1];
  integer     q_off  [0:1];
  integer     pending [0:1];
  integer     words_read [0:1];
  integer     starved [0:1];
  integer     wants [0:1];
  reg         rate_mode = 0;
  reg         stress = 0;
  reg         lanes_on = 0;
  reg         readback = 0;
  integer     readback_next [0:1];
  integer     readback_end;
  integer     checked = 0;
  integer     lane;
  reg [18:0]  a;

  // capture words marked last, in order, until their report
  reg  [18:0] last_addr [0:63];
  reg  [35:0] last_data [0:63];
  integer     last_head = 0;
  integer     last_tail = 0;
  integer     last_reports = 0;

  // a reset of either domain drops every request and word in flight
  always @(negedge rst_sram_n or negedge rst_core_n) begin
    last_head = last_tail;
    for (lane = 0; lane < 2; lane = lane + 1) begin
      q_head[lane] = q_tail[lane];
      q_off[lane] = 0;
      pending[lane] = 0;
    end
    for (a = 0; a < cap_count; a = a + 1)
      known[cap_base + a] = 1'b0;
  end

  integer l2;
  always @(posedge clk_core) begin
    for (l2 = 0; l2 < 2; l2 = l2 + 1) begin
      // request accepted
      if (rq_valid[l2] && rq_ready[l2]) begin
        q_addr[l2][q_tail[l2] % 64] = rq_word[19*l2 +: 19];
        q_len[l2][q_tail[l2] % 64]  = rq_len[11*l2 +: 11];
        q_tail[l2] = q_tail[l2] + 1;
        pending[l2] = pending[l2] + rq_len[11*l2 +: 11];
      end

      // data word
      if (rd_valid[l2] && rd_ready[l2]) begin
        check(q_head[l2] != q_tail[l2], "no data without a request");
        a = q_addr[l2][q_head[l2] % 64] + q_off[l2];
        if (known[a]) begin
          check(rd_data[36*l2 +: 36] === expect_mem[a], "read data");
          checked = checked + 1;
        end
        words_read[l2] = words_read[l2] + 1;
        pending[l2] = pending[l2] - 1;
        q_off[l2] = q_off[l2] + 1;
        if (q_off[l2] == q_len[l2][q_head[l2] % 64]) begin
          q_off[l2] = 0;
          q_head[l2] = q_head[l2] + 1;
        end
      end

      if (rate_mode && rd_ready[l2]) begin
        wants[l2] = wants[l2] + 1;
        if (!rd_valid[l2])
          starved[l2] = starved[l2] + 1;
      end
    end

    #1;
    for (l2 = 0; l2 < 2; l2 = l2 + 1) begin
      // next request
      if (!rq_valid[l2] || rq_ready[l2]) begin
        rq_valid[l2] = 1'b0;
        if (readback) begin
          if (readback_next[l2] < readback_end) begin
            rq_valid[l2] = 1'b1;
            rq_word[19*l2 +: 19] = readback_next[l2];
            rq_len[11*l2 +: 11] = 11'd64;
            readback_next[l2] = readback_next[l2] + 64;
          end
        end else if (lanes_on && pending[l2] < 2100) begin
          rq_valid[l2] = 1'b1;
          rq_word[19*l2 +: 19] = $urandom % 200000;
          if (stress && ($urandom % 2))
            rq_len[11*l2 +: 11] = 1 + $urandom % 40;
          else
            rq_len[11*l2 +: 11] = 1024 + $urandom % 2;
        end
      end

      // consumer: one sample a cycle is one word every second cycle
      if (rate_mode)
        rd_ready[l2] = ~rd_ready[l2];
      else if (stress)
        rd_ready[l2] = ($urandom % 100) < 60;
      else
        rd_ready[l2] = 1'b1;
    end
  end

  // capture: one word every 48 core cycles, or bursts under stress
  integer cap_timer = 0;
  integer cap_wait = 0;
  integer cap_max_wait = 0;
  reg     cap_on = 0;

  always @(posedge clk_core) begin
    if (cw_valid && cw_ready) begin
      expect_mem[cw_word] = cw_data;
      known[cw_word] = 1'b1;
      if (cw_last) begin
        last_addr[last_tail % 64] = cw_word;
        last_data[last_tail % 64] = cw_data;
        last_tail = last_tail + 1;
      end
      cap_count = cap_count + 1;
      cap_wait = 0;
    end else if (cw_valid) begin
      cap_wait = cap_wait + 1;
      if (cap_wait > cap_max_wait && rst_core_n && rst_sram_n)
        cap_max_wait = cap_wait;
    end
    #1;
    if (!cw_valid || cw_ready) begin
      cw_valid = 1'b0;
      cap_timer = cap_timer + 1;
      if (cap_on && (stress ? ($urandom % 8 == 0) : (cap_timer >= 48))) begin
        cap_timer = 0;
        cw_valid = 1'b1;
        cw_word = cap_base + cap_count;
        cw_data = {$urandom, $urandom};
        cw_last = cap_count % 16 == 15;
      end
    end
  end

  // The last-word report is high in the cycle that the marked word's data is
  // on the DQ pins, and the SRAM has the word at the end of that cycle
  reg [18:0] report_addr;
  reg [35:0] report_data;
  always @(posedge clk_sram) begin
    #(T_OUT + 200);
    if (cw_last_done === 1'b1 && rst_sram_n && rst_core_n) begin
      last_reports = last_reports + 1;
      check(last_head != last_tail, "last-word report for a marked word");
      report_addr = last_addr[last_head % 64];
      report_data = last_data[last_head % 64];
      last_head = last_head + 1;
      check(pad_dq_oe === 1'b1 && pad_dq_o === report_data, "last word on the pins with its report");
      @(posedge clk_at_sram);
      #1;
      check(sram.mem[report_addr] === report_data, "SRAM holds the last word after its report cycle");
    end
  end

  task domain_reset(input integer which);
    begin
      if (which == 0) begin
        @(posedge clk_sram) #2000 rst_sram_n = 0;
        repeat (1 + $urandom % 6) @(posedge clk_sram);
        #1 rst_sram_n = 1;
      end else begin
        @(posedge clk_core) #7000 rst_core_n = 0;
        repeat (1 + $urandom % 4) @(posedge clk_core);
        #1 rst_core_n = 1;
      end
      // fresh capture region after a reset
      cap_base = cap_base + cap_count + 16;
      cap_count = 0;
    end
  endtask

  localparam US = 1000000;
  integer k, total_reads, bus_errors_rate;
  integer first_base;

  initial begin
    for (k = 0; k < (1 << 19); k = k + 1) begin
      sram.mem[k] = pattern(k);
      expect_mem[k] = pattern(k);
      known[k] = 1'b1;
    end
    for (k = 0; k < 2; k = k + 1) begin
      q_head[k] = 0; q_tail[k] = 0; q_off[k] = 0; pending[k] = 0;
      words_read[k] = 0; starved[k] = 0; wants[k] = 0;
    end

    #1000 rst_core_n = 0; rst_sram_n = 0;
    #100000;
    @(posedge clk_sram) #1 rst_sram_n = 1;
    @(posedge clk_core) #1 rst_core_n = 1;

    // rates: both lanes at full rate with capture running
    lanes_on = 1;
    cap_on = 1;
    rate_mode = 1;
    #(50 * US);
    for (k = 0; k < 2; k = k + 1) begin
      starved[k] = 0;
      wants[k] = 0;
    end
    #(1000 * US);
    rate_mode = 0;
    $display("lane 0: %0d of %0d wanted cycles starved", starved[0], wants[0]);
    $display("lane 1: %0d of %0d wanted cycles starved", starved[1], wants[1]);
    check(starved[0] == 0 && wants[0] > 20000, "lane 0 never starves");
    check(starved[1] == 0 && wants[1] > 20000, "lane 1 never starves");
    $display("capture longest wait %0d core cycles", cap_max_wait);
    check(cap_max_wait <= 2, "capture is never held up");
    bus_errors_rate = sram.bus_errors;
    check(bus_errors_rate == 0, "write data driven");

    // stress with resets of each domain in mid-traffic
    stress = 1;
    for (k = 0; k < 12; k = k + 1) begin
      #((20 + $urandom % 40) * US);
      domain_reset(k % 2);
    end
    #(30 * US);

    // drain, then read back the last capture region
    lanes_on = 0;
    cap_on = 0;
    stress = 0;
    #(10 * US);
    first_base = cap_base;
    readback_next[0] = first_base;
    readback_next[1] = first_base + 64;
    readback_end = first_base + cap_count;
    readback = 1;
    #(50 * US);
    readback = 0;
    check(pending[0] == 0 && pending[1] == 0, "every request answered");
    $display("%0d last-word reports", last_reports);
    check(last_reports > 100 && last_head == last_tail, "every marked word reported once");

    total_reads = words_read[0] + words_read[1];
    $display("%0d words read, %0d checked, %0d SRAM writes, %0d turnarounds, longest overlap %0d ps",
             total_reads, checked, sram.writes, turnarounds, max_overlap);
    check(total_reads > 80000, "enough reads");
    check(turnarounds > 100, "turnarounds seen");
    check(max_overlap == 0, "no drive overlap at the turnaround");
    check(sram.setup_errors == 0, "SRAM setup");
    check(sram.hold_errors == 0, "SRAM hold");
    check(sram.protocol_errors == 0, "SRAM control");
    // a write whose data phase falls in a reset has nothing on the bus
    check(sram.bus_errors - bus_errors_rate <= 3 * 12, "write data driven outside resets");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule

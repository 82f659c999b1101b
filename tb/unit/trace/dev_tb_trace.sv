// Development bench of acq_trace: directed shots against hand-made expectations
`timescale 1ns/1ps

module dev_tb_trace;

    reg clk = 1'b0;
    always #10 clk = ~clk;

    reg rst_n = 1'b0;
    reg ctl_phase = 1'b0;
    always @(posedge clk) ctl_phase <= rst_n ? ~ctl_phase : 1'b0;

    // configuration
    reg        arm = 0, disarm = 0, force_trigger = 0;
    reg        cfg_continuous = 0;
    reg [2:0]  cfg_source = 0;
    reg [1:0]  cfg_trigger = 0;
    reg [3:0]  cfg_event = 0;
    reg        cfg_lane = 0, cfg_both = 0;
    reg [4:0]  cfg_segment = 0;
    reg        cfg_any_segment = 0;
    reg [3:0]  cfg_block = 0;
    reg        cfg_any_block = 0;
    reg [10:0] cfg_first_row = 0, cfg_last_row = 0, cfg_pre = 0;
    reg [31:0] cfg_threshold = 0;
    reg [63:0] cfg_mask = 0, cfg_value = 0;

    // probes
    reg        cw_valid = 0, cw_ready = 0;
    reg [18:0] cw_word = 0;
    reg [35:0] cw_data = 0;
    reg [1:0]  corr_valid = 0, corr_tag = 0;
    reg [9:0]  corr_segment = 0;
    reg [7:0]  corr_block = 0;
    reg [21:0] corr_delay = 0;
    reg [17:0] corr_re = 0, corr_im = 0;
    reg [1:0]  power_valid = 0, power_tag = 0;
    reg [9:0]  power_segment = 0;
    reg [21:0] power_row = 0;
    reg [9:0]  power_col = 0;
    reg [25:0] power_value = 0;

    // events
    reg        job_start = 0, job_error = 0, job_end = 0, pass_end = 0;
    reg        lost_event = 0, back_event = 0, start_event = 0, done_event = 0;
    reg [7:0]  job_id = 0, job_status = 0;
    reg [31:0] prn_mask = 0, sample_count = 0;
    reg [15:0] job_passes = 0;
    reg [17:0] pass_best = 0;
    reg        capture_slot = 0, done_valid = 0;

    wire        tr_valid, tr_last;
    wire [15:0] tr_data;
    reg         tr_ready = 1;
    wire        armed, triggered, done, lost_seen, irq_triggered, irq_done;
    wire [11:0] waiting;
    wire [31:0] lost_count, sent_count;

    acq_trace dut (.*);

    // Host side: collect records, check each checksum
    localparam MAX_RECORDS = 4096;
    reg [15:0] rec_words [0:MAX_RECORDS-1][0:7];
    integer    rec_count = 0;
    reg [15:0] cur [0:7];
    integer    cur_len = 0;
    integer    failures = 0;
    integer    checks = 0;
    integer    ready_percent = 100;

    always @(posedge clk) begin
        if (tr_valid && tr_ready) begin
            cur[cur_len] = tr_data;
            cur_len = cur_len + 1;
            if (tr_last) begin
                if (cur_len != 8) begin
                    $display("FAIL record of %0d words", cur_len);
                    failures = failures + 1;
                end else begin
                    for (int k = 0; k < 8; k++)
                        rec_words[rec_count][k] = cur[k];
                    rec_count = rec_count + 1;
                end
                cur_len = 0;
            end
        end
    end

    always @(negedge clk)
        tr_ready <= ($urandom % 100) < ready_percent;

    task automatic check(input bit ok, input string what);
        checks = checks + 1;
        if (!ok) begin
            failures = failures + 1;
            $display("FAIL %s", what);
        end
    endtask

    function automatic [15:0] word_sum(input integer r);
        word_sum = 0;
        for (int k = 0; k < 8; k++)
            word_sum = word_sum + rec_words[r][k];
    endfunction

    function automatic [63:0] rec_entry(input integer r);
        rec_entry = {rec_words[r][3], rec_words[r][4], rec_words[r][5], rec_words[r][6]};
    endfunction

    // Command pulses as the register file gives them: one control cycle long
    task automatic command(input bit a, input bit d, input bit f);
        @(negedge clk);
        while (ctl_phase) @(negedge clk);
        arm = a; disarm = d; force_trigger = f;
        @(negedge clk);
        @(negedge clk);
        arm = 0; disarm = 0; force_trigger = 0;
    endtask

    task automatic cycles(input integer n);
        repeat (n) @(negedge clk);
    endtask

    task automatic drain_wait;
        integer guard;
        guard = 0;
        while ((tr_valid || waiting != 0) && guard < 200000) begin
            @(negedge clk);
            guard = guard + 1;
        end
        cycles(20);
    endtask

    // One capture word, word k of slot 0
    function automatic [35:0] capture_data(input integer k);
        capture_data = {2'b00, k[1:0] == 2'd3, k[2:0] == 3'd5, 16'(k * 7 + 3), 16'(k * 13)};
    endfunction

    task automatic capture_word(input integer k);
        @(negedge clk);
        cw_valid = 1; cw_ready = 1;
        cw_word = {1'b0, 18'(k)};
        cw_data = capture_data(k);
        @(negedge clk);
        cw_valid = 0; cw_ready = 0;
    endtask

    function automatic [63:0] capture_entry(input integer k);
        reg [35:0] data;
        data = capture_data(k);
        capture_entry = {1'b0, 18'(k), 1'b0, data[33:32], 10'd0, data[31:0]};
    endfunction

    task automatic hold_event(ref reg pulse);
        @(negedge clk);
        pulse = 1;
        while (!ctl_phase) @(negedge clk);
        @(negedge clk);
        pulse = 0;
    endtask

    task automatic reset_unit;
        rst_n = 0;
        cycles(4);
        rst_n = 1;
        rec_count = 0;
        cycles(4);
    endtask

    // Single capture shot with PRE = 3, masked trigger on capture word
    // trig - 1 (entry number trig after ARM), words 0 to total - 1
    task automatic single_capture_shot(input integer trig, input integer total, input integer expected);
        integer first, r;
        bit ok_entries, ok_index, ok_flags;
        rec_count = 0;
        ready_percent = 70;
        cfg_continuous = 0; cfg_source = 0; cfg_trigger = 2; cfg_pre = 3;
        cfg_mask = 64'h7FFF_F000_0000_0000;
        cfg_value = {1'b0, 18'(trig - 1), 1'b0, 44'd0};
        command(1, 0, 0);
        for (int k = 0; k < total; k++) begin
            capture_word(k);
            if (($urandom % 4) == 0) cycles($urandom % 3);
        end
        drain_wait();
        first = (trig > 3) ? trig - 4 : 0;
        check(rec_count == expected, $sformatf("single shot, trigger on e%0d: %0d records, expected %0d",
              trig, rec_count, expected));
        ok_entries = 1; ok_index = 1; ok_flags = 1;
        for (r = 0; r < rec_count; r++) begin
            if (rec_entry(r) !== capture_entry(first + r)) ok_entries = 0;
            if (rec_words[r][1] != 16'(r) || rec_words[r][0] != 16'hA5C3 || word_sum(r) != 0) ok_index = 0;
            if (rec_words[r][2] != {4'd0, dut.parity, r == rec_count - 1, 1'b0, (first + r) == trig - 1, 8'd0})
                ok_flags = 0;
        end
        check(ok_entries, "single shot entries follow the capture words");
        check(ok_index, "single shot headers, indices and checksums");
        check(ok_flags, "single shot trigger and shot-end flags");
        check(!armed && triggered && done, "single shot: ARMED clear, TRIGGERED and DONE set");
        check(sent_count == expected && lost_count == 0, $sformatf("single shot: SENT %0d LOST %0d",
              sent_count, lost_count));
    endtask

    // Correlation items of lane 0: segment 3, block 2, tag changes after 1000
    task automatic corr_item(input integer k, input bit tag);
        @(negedge clk);
        corr_valid = 2'b01;
        corr_tag = {1'b0, tag};
        corr_segment = 10'd3;
        corr_block = 8'd2;
        corr_delay = {11'd0, 11'(k)};
        corr_re = {9'd0, 9'(k)};
        corr_im = {9'd0, 9'(k >> 3)};
    endtask

    integer seen_irq_triggered = 0, seen_irq_done = 0;
    always @(posedge clk) begin
        if (irq_triggered && ctl_phase) seen_irq_triggered = seen_irq_triggered + 1;
        if (irq_done && ctl_phase) seen_irq_done = seen_irq_done + 1;
    end

    initial begin
        integer gaps, sum_gaps, r, index_prev, lane_prev;
        bit ok;

        reset_unit();

        // Source 4, event trigger on job start: the interface example record
        cfg_source = 4; cfg_trigger = 1; cfg_event = 1; cfg_pre = 0; cfg_continuous = 0;
        command(1, 0, 0);
        job_id = 8'h12; prn_mask = 32'h0000_0005;
        hold_event(job_start);
        cycles(40);
        check(rec_count == 1, $sformatf("job start record sent (%0d records)", rec_count));
        check(rec_words[0][0] == 16'hA5C3 && rec_words[0][1] == 16'h0000 && rec_words[0][2] == 16'h4100 &&
              rec_words[0][3] == 16'h1120 && rec_words[0][4] == 16'h0000 && rec_words[0][5] == 16'h0000 &&
              rec_words[0][6] == 16'h0005 && rec_words[0][7] == 16'h0818,
              $sformatf("job start record %h %h %h %h %h %h %h %h", rec_words[0][0], rec_words[0][1],
              rec_words[0][2], rec_words[0][3], rec_words[0][4], rec_words[0][5], rec_words[0][6], rec_words[0][7]));
        check(seen_irq_triggered == 1 && armed && triggered && !done, "job start shot triggered and armed");

        // Events 1 and 4 in one control cycle go in ascending order, pass ends counted
        job_status = 8'h32; job_passes = 16'd7; pass_best = 18'h2ABCD;
        hold_event(pass_end);
        hold_event(pass_end);
        fork
            hold_event(job_error);
            hold_event(job_end);
        join
        cycles(80);
        check(rec_count == 5, $sformatf("five event records (%0d)", rec_count));
        check(rec_entry(1) == {4'd2, 8'h12, 16'd0, 4'd0, 14'd0, 18'h2ABCD}, "event 2, first pass");
        check(rec_entry(2) == {4'd2, 8'h12, 16'd1, 4'd0, 14'd0, 18'h2ABCD}, "event 2, second pass");
        check(rec_entry(3) == {4'd3, 8'h12, 16'd7, 4'd0, 24'd0, 8'h32}, "event 3 before event 4");
        check(rec_entry(4) == {4'd4, 8'h12, 16'd7, 4'd0, 28'd0, 4'h3}, "event 4 after event 3");

        // DISARM after the trigger: DONE once drained
        command(0, 1, 0);
        cycles(20);
        check(!armed && done && seen_irq_done == 1, "DISARM after the trigger gives DONE");

        // Single shots of the shot rules example
        single_capture_shot(10, 2100, 2048);
        single_capture_shot(2, 2100, 2046);
        // PRE = 2047 would need 2047 entries of history, so PRE = 3 with the
        // trigger on the first entry covers the short-history end
        single_capture_shot(1, 2100, 2045);

        // Continuous, ARM with FORCE, bridge stalled: the buffer fills and drops
        rec_count = 0;
        ready_percent = 0;
        cfg_continuous = 1; cfg_source = 1; cfg_trigger = 0; cfg_pre = 0; cfg_lane = 0;
        cfg_segment = 3; cfg_any_segment = 0; cfg_block = 2; cfg_any_block = 0;
        command(1, 0, 1);
        for (int k = 0; k < 2200; k++)
            corr_item(k, k >= 1000);
        @(negedge clk) corr_valid = 0;
        cycles(10);
        check(waiting == 12'd2048, $sformatf("continuous stalled: waiting %0d", waiting));
        ready_percent = 70;
        drain_wait();
        for (int k = 2200; k < 2205; k++)
            corr_item(k, 1);
        @(negedge clk) corr_valid = 0;
        drain_wait();
        sum_gaps = 0; ok = 1;
        for (r = 1; r < rec_count; r++) begin
            gaps = 16'(rec_words[r][1] - rec_words[r - 1][1] - 16'd1);
            sum_gaps = sum_gaps + gaps;
            if ((gaps != 0) != rec_words[r][2][9]) ok = 0;
        end
        check(ok, "LOST flag exactly where the index has a gap");
        check(rec_count == 2054, $sformatf("continuous: %0d records", rec_count));
        check(sum_gaps == 2200 - 2049 && lost_count == sum_gaps,
              $sformatf("continuous: gaps %0d, TRACE_LOST %0d", sum_gaps, lost_count));
        ok = 1;
        for (r = 0; r < rec_count; r++) begin
            reg [63:0] e;
            integer k;
            e = rec_entry(r);
            k = rec_words[r][1];
            if (e[63:48] != ((k >= 1000) ? 16'd1 : 16'd0) || e[47:43] != 5'd3 || e[42:39] != 4'd2 ||
                e[38:28] != 11'(k) || e[17:9] != 9'(k) || e[8:0] != 9'(k >> 3))
                ok = 0;
        end
        check(ok, "correlation entries carry the pass count and their fields");
        check(rec_words[0][2][8] && rec_words[0][1] == 0, "FORCE with ARM triggers on the first entry");
        command(0, 1, 0);
        cycles(10);
        check(done && !armed, "continuous shot DONE after DISARM");

        // Source 3, both lanes, rows 2046 to 1 (wrapping): lane 0 first, the queue overflows
        rec_count = 0;
        ready_percent = 100;
        cfg_continuous = 1; cfg_source = 3; cfg_both = 1; cfg_first_row = 11'd2046; cfg_last_row = 11'd1;
        cfg_trigger = 3; cfg_threshold = 32'd100;
        command(1, 0, 0);
        for (int k = 0; k < 40; k++) begin
            @(negedge clk);
            power_valid = 2'b11;
            power_tag = 2'b00;
            power_segment = {5'd4, 5'd4};
            power_row = {11'(2046 + (k % 4)), 11'(2046 + (k % 4))};
            power_col = {5'd9, 5'd1};
            power_value = {13'(k), 13'(k + 90)};
        end
        @(negedge clk) power_valid = 0;
        cycles(30);
        // one more entry carries the last drops
        @(negedge clk) power_valid = 2'b01;
        @(negedge clk) power_valid = 0;
        drain_wait();
        ok = 1; sum_gaps = 0; lane_prev = -1;
        for (r = 0; r < rec_count; r++) begin
            reg [63:0] e;
            e = rec_entry(r);
            if (r > 0) sum_gaps = sum_gaps + 16'(rec_words[r][1] - rec_words[r - 1][1] - 16'd1);
            if (e[41:31] != 11'd2046 && e[41:31] != 11'd2047 && e[41:31] != 11'd0 && e[41:31] != 11'd1) ok = 0;
            if (e[30:26] != (e[42] ? 5'd9 : 5'd1) || e[47:43] != 5'd4) ok = 0;
        end
        check(ok, "source 3 rows inside the wrapping range, lane fields");
        check(rec_entry(0)[42] == 1'b0 && rec_entry(0)[12:0] == 13'd100, "trigger on lane 0's first value at 100");
        check(rec_entry(1)[42] == 1'b1, "lane 1's entry of the same cycle follows");
        check(lost_count == sum_gaps && lost_count > 0, $sformatf("queue drops: gaps %0d, TRACE_LOST %0d",
              sum_gaps, lost_count));
        command(0, 1, 0);
        cycles(10);

        // ARM while entries wait: discarded and counted, the open record completes
        rec_count = 0;
        ready_percent = 0;
        cfg_continuous = 1; cfg_source = 0; cfg_trigger = 0; cfg_pre = 0;
        command(1, 0, 1);
        for (int k = 0; k < 50; k++)
            capture_word(k);
        cycles(10);
        command(1, 0, 0);
        cycles(4);
        check(lost_count == 49 && waiting == 0, $sformatf("ARM discards 49 waiting entries (LOST %0d)", lost_count));
        ready_percent = 100;
        cycles(40);
        check(rec_count == 1 && rec_words[0][2][11] == ~dut.parity && sent_count == 1,
              "record open at ARM completes with the old parity and counts in the new TRACE_SENT");
        check(armed && !triggered && !done, "new shot armed and waiting for its trigger");

        $display("%0d passed, %0d failed", checks - failures, failures);
        $finish;
    end

endmodule

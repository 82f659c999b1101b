// Development bench of the bridge with candidate and trace records, TXE# patterns and usb resets
`timescale 1ps/1ps

module dev_tb_bridge;

    integer passed = 0, failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok)
            passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL %s", what);
        end
    endtask

    reg clk_core = 0, clk_usb = 0;
    always #10173 clk_core = ~clk_core;
    always #7500 clk_usb = ~clk_usb;

    reg rst_core_n = 1, rst_usb_n = 1;

    reg         rec_valid = 0, rec_last = 0;
    reg  [15:0] rec_data = 0;
    wire        rec_ready;
    reg         tr_valid = 0, tr_last = 0;
    reg  [15:0] tr_data = 0;
    wire        tr_ready;
    wire        resent, dropped;
    wire [15:0] usb_d_o_d;
    wire        usb_d_oe_d, usb_wr_n_d;
    reg         usb_txe_n_f = 1;

    acq_usb_bridge dut (
        .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_usb(clk_usb), .rst_usb_n(rst_usb_n),
        .rst_pin_n(1'b1),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data), .rec_last(rec_last),
        .tr_valid(tr_valid), .tr_ready(tr_ready), .tr_data(tr_data), .tr_last(tr_last),
        .resent(resent), .dropped(dropped),
        .usb_d_o_d(usb_d_o_d), .usb_d_oe_d(usb_d_oe_d), .usb_wr_n_d(usb_wr_n_d), .usb_txe_n_f(usb_txe_n_f));

    // Pin registers and the bridge chip, which a usb reset does not reach.
    // The chip moves TXE# 2 ns after a rising edge and takes the word on the
    // pins at the next edge if TXE# and usb_wr_n are low there. The
    // falling-edge register holds TXE# for the coming edge.
    reg  [15:0] pad_d = 0;
    reg         pad_wr_n = 1;
    reg         txe_n = 1;
    reg  [15:0] host [0:1048575];
    integer     host_words = 0;

    always @(posedge clk_usb) begin
        if (pad_wr_n === 1'b0 && txe_n === 1'b0) begin
            host[host_words] = pad_d;
            host_words = host_words + 1;
        end
        pad_d    <= usb_d_o_d;
        pad_wr_n <= usb_wr_n_d;
    end

    always @(negedge clk_usb)
        usb_txe_n_f <= txe_n;

    integer txe_mode = 0, txe_left = 0;
    always @(posedge clk_usb) begin
        #2000;
        if (txe_left > 0)
            txe_left = txe_left - 1;
        else begin
            txe_n = !txe_n;
            case (txe_mode)
                0: txe_left = txe_n ? 2 + $urandom % 6 : $urandom % 30;
                1: txe_left = txe_n ? 2 + $urandom % 800 : $urandom % 400;
                default: txe_left = $urandom % 3;
            endcase
        end
    end

    // Candidate source: 12-word records, header, sequence, payload, checksum
    integer    cand_seq = 0, cand_pos = 0;
    reg [15:0] cand_sum = 0;
    reg        cand_on = 0;

    function automatic [15:0] payload;
        reg [15:0] value;
        value = $urandom;
        if (value[15:4] == 12'hA5C)
            value = 16'h1234;
        payload = value;
    endfunction

    always @(posedge clk_core) begin
        if (rec_valid && rec_ready) begin
            cand_sum = cand_sum + rec_data;
            cand_pos = cand_pos + 1;
            if (rec_last) begin
                cand_seq = cand_seq + 1;
                cand_pos = 0;
                cand_sum = 0;
            end
        end
        #1;
        // One record start in 100 cycles, with trace words in every other cycle
        if (!rec_valid || rec_ready) begin
            rec_valid = cand_on && ($urandom % 100 < 1 || cand_pos != 0);
            case (cand_pos)
                0: rec_data = 16'hA5C1;
                1: rec_data = cand_seq;
                default: rec_data = payload();
            endcase
            rec_last = cand_pos == 11;
            if (rec_last)
                rec_data = -cand_sum;
        end
    end

    // Trace source: one word per cycle once a record has begun, as the framer sends them
    integer    trace_index = 0, trace_pos = 0, trace_sent = 0, dropped_count = 0, resent_count = 0;
    reg [15:0] trace_sum = 0;
    reg        trace_on = 0;
    integer    open_max = 0;
    integer    late_trace = 0;

    always @(posedge clk_core) begin
        if (dropped) dropped_count = dropped_count + 1;
        if (resent) resent_count = resent_count + 1;
        if (dut.traces_open > open_max) open_max = dut.traces_open;
        if (tr_valid && tr_ready && trace_pos == 0 && dut.sending && !(dut.send_ptr == dut.rec_end && !dut.hold_valid))
            late_trace = late_trace + 1;
        if (tr_valid && tr_ready) begin
            trace_sum = trace_sum + tr_data;
            trace_pos = trace_pos + 1;
            if (tr_last) begin
                trace_sent = trace_sent + 1;
                trace_index = trace_index + 1;
                trace_pos = 0;
                trace_sum = 0;
            end
        end
        #1;
        if (!tr_valid || tr_ready) begin
            tr_valid = trace_on || trace_pos != 0;
            case (trace_pos)
                0: tr_data = 16'hA5C3;
                1: tr_data = trace_index;
                2: tr_data = 16'h4000;
                default: tr_data = payload();
            endcase
            tr_last = trace_pos == 7;
            if (tr_last)
                tr_data = -trace_sum;
        end
    end

    // Host parser of the interface specification
    integer cand_got, cand_dup, cand_order, trace_got, trace_order, last_trace, skipped;

    task automatic parse;
        integer i, length, k;
        reg [15:0] sum;
        cand_got = 0; cand_dup = 0; cand_order = 0; trace_got = 0; trace_order = 0; last_trace = -1; skipped = 0;
        i = 0;
        while (i < host_words) begin
            length = (host[i] == 16'hA5C1) ? 12 : (host[i] == 16'hA5C3) ? 8 : 0;
            sum = 0;
            if (length != 0 && i + length <= host_words)
                for (k = 0; k < length; k++)
                    sum = sum + host[i + k];
            if (length != 0 && i + length <= host_words && sum == 0) begin
                if (length == 12) begin
                    if (host[i + 1] < cand_got) cand_dup = cand_dup + 1;
                    else if (host[i + 1] != cand_got) cand_order = cand_order + 1;
                    else cand_got = cand_got + 1;
                end else begin
                    if (integer'(host[i + 1]) <= last_trace) trace_order = trace_order + 1;
                    last_trace = host[i + 1];
                    trace_got = trace_got + 1;
                end
                i = i + length;
            end else begin
                skipped = skipped + 1;
                i = i + 1;
            end
        end
    endtask

    task automatic usb_reset;
        @(posedge clk_usb) #(1000 + $urandom % 6000) rst_usb_n = 0;
        repeat (1 + $urandom % 5) @(posedge clk_usb);
        #1 rst_usb_n = 1;
    endtask

    integer step, resets = 0;

    initial begin
        #1000 rst_core_n = 0; rst_usb_n = 0;
        #200000;
        @(posedge clk_core) #1 rst_core_n = 1;
        @(posedge clk_usb) #1 rst_usb_n = 1;
        cand_on = 1;
        trace_on = 1;
        for (step = 0; step < 60; step++) begin
            txe_mode = step % 3;
            #(($urandom % 40 + 10) * 1000000);
            if ($urandom % 2) begin
                usb_reset();
                resets = resets + 1;
            end
        end
        cand_on = 0;
        trace_on = 0;
        txe_mode = 0;
        #(300 * 1000000);
        parse();
        $display("%0d candidates sent, %0d received, %0d trace records sent, %0d received, %0d dropped, %0d resent, %0d resets, %0d skipped words",
                 cand_seq, cand_got, trace_sent, trace_got, dropped_count, resent_count, resets, skipped);
        check(cand_got == cand_seq && cand_dup == 0 && cand_order == 0,
              $sformatf("candidates complete, in order, once (%0d dup, %0d out of order)", cand_dup, cand_order));
        check(trace_order == 0, "trace records never sent again or out of order");
        check(trace_got + dropped_count == trace_sent, "good trace records plus USB_DROPPED equal TRACE_SENT");
        check(dropped_count > 0 && trace_got > 500, "trace records both lost and received");
        check(late_trace == 0, $sformatf("no trace record started while a candidate record waits (%0d)", late_trace));
        check(open_max <= 8, $sformatf("at most eight incomplete trace records (%0d)", open_max));
        check(skipped == 0, $sformatf("no word at the host outside a whole record (%0d)", skipped));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

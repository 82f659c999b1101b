// acq_core with behavioural lanes, accumulator, peak search, SRAM controller
// and bridge, and the real capture path: SPI register port, register file,
// sequencer and resets
`timescale 1ps/1ps
module tb_ctrl;

    // Clocks
    localparam CORE_HALF = 10173;
    localparam SRAM_HALF = 5086;
    localparam ADC_HALF  = 61035;
    localparam USB_HALF  = 7500;
    // SCK half period, just over four core cycles (SCK at core / 8), and the
    // delay of CS from the start of a frame
    integer spi_half = 81400;
    integer spi_skew = 0;
    initial begin
        if ($value$plusargs("spi_half=%d", spi_half)) ;
        if ($value$plusargs("spi_skew=%d", spi_skew)) ;
    end

    reg clk_core = 1'b0;
    reg clk_sram = 1'b0;
    reg clk_adc  = 1'b0;
    reg clk_usb  = 1'b0;
    always #(CORE_HALF) clk_core = ~clk_core;
    always #(SRAM_HALF) clk_sram = ~clk_sram;
    always #(ADC_HALF)  clk_adc  = ~clk_adc;
    always #(USB_HALF)  clk_usb  = ~clk_usb;

    reg rst_async_n = 1'b0;
    reg spi_sck = 1'b0;
    reg spi_cs_n = 1'b1;
    reg spi_mosi = 1'b0;
    wire spi_miso, spi_miso_oe, irq_n;

    wire [18:0] sram_a_d;
    wire        sram_we_n_d, sram_ce_n_d, sram_adv_d, sram_oe_n_d, sram_dq_oe_d;
    wire [3:0]  sram_bw_n_d;
    wire [35:0] sram_dq_o_d;
    wire [15:0] usb_d_o_d;
    wire        usb_d_oe_d, usb_wr_n_d;

    acq_core dut (
        .clk_core     (clk_core),
        .clk_sram     (clk_sram),
        .clk_adc      (clk_adc),
        .clk_usb      (clk_usb),
        .rst_async_n  (rst_async_n),
        .rst_pin_n    (rst_async_n),
        .pll_lock     (rst_async_n),
        .sram_a_d     (sram_a_d),
        .sram_we_n_d  (sram_we_n_d),
        .sram_ce_n_d  (sram_ce_n_d),
        .sram_adv_d   (sram_adv_d),
        .sram_bw_n_d  (sram_bw_n_d),
        .sram_oe_n_d  (sram_oe_n_d),
        .sram_dq_o_d  (sram_dq_o_d),
        .sram_dq_oe_d (sram_dq_oe_d),
        .sram_dq_i_q  (36'd0),
        .adc_i_q      (8'd0),
        .adc_q_q      (8'd0),
        .adc_ovr_q    (2'd0),
        .usb_d_o_d    (usb_d_o_d),
        .usb_d_oe_d   (usb_d_oe_d),
        .usb_wr_n_d   (usb_wr_n_d),
        .usb_txe_n_f  (1'b1),
        .usb_rxf_n_q  (1'b1),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .spi_miso_oe  (spi_miso_oe),
        .irq_n        (irq_n)
    );

    // Results
    integer passed = 0;
    integer failed = 0;

    task check(input cond, input [8*72-1:0] what);
        begin
            if (cond === 1'b1)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL at %0t ns: %0s", $time / 1000, what);
            end
        end
    endtask

    task check_eq(input [63:0] got, input [63:0] want, input [8*72-1:0] what);
        begin
            if (got === want)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL at %0t ns: %0s: got %h, want %h", $time / 1000, what, got, want);
            end
        end
    endtask

    task finish;
        begin
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1, "control testbench failed");
            $finish;
        end
    endtask

    // Watchdog
    initial begin
        #(30_000_000_000);
        failed = failed + 1;
        $display("FAIL: time-out");
        finish;
    end

    // MISO must never drive while CS is high
    integer oe_errors = 0;
    always @(spi_cs_n or spi_miso_oe)
        #1 if (rst_async_n && spi_cs_n && spi_miso_oe !== 1'b0)
            oe_errors = oe_errors + 1;

    // Writes posted by the SPI slave after the last pin reset
    integer spi_writes_posted = 0;
    always @(posedge clk_core)
        if (!rst_async_n)
            spi_writes_posted = 0;
        else if (dut.u_regs.u_spi.wr_pend && dut.ctl_phase)
            spi_writes_posted = spi_writes_posted + 1;

    // ADC samples since the adc reset ended, the reference for SAMPLE_COUNT
    integer adc_samples = 0;
    always @(posedge clk_adc)
        if (!dut.rst_adc_n)
            adc_samples = 0;
        else
            adc_samples = adc_samples + 1;

    // START forced into the first control cycle after the core reset ends
    reg start_after_core_reset = 1'b0;
    reg first_phase;
    always @(posedge dut.rst_core_n) begin
        if (start_after_core_reset) begin
            start_after_core_reset = 1'b0;
            #1;
            force dut.u_regs.start = 1'b1;
            first_phase = dut.ctl_phase;
            @(posedge clk_core);
            if (!first_phase) begin
                #1;
                @(posedge clk_core);
            end
            #1;
            force dut.u_regs.start = 1'b0;
            @(posedge clk_core);
            @(posedge clk_core);
            release dut.u_regs.start;
        end
    end

    // ------------------------------------------------------------------
    // SPI master, mode 0

    reg [7:0] tx [0:1100];
    reg [7:0] rx [0:1100];

    // Send nbits of tx[], MSB first; CS stays low if keep is set
    task spi_frame(input integer nbits, input keep);
        integer i;
        begin
            #(spi_skew);
            spi_cs_n = 1'b0;
            for (i = 0; i < nbits; i = i + 1) begin
                spi_mosi = tx[i / 8][7 - i % 8];
                #(spi_half);
                rx[i / 8][7 - i % 8] = spi_miso;
                spi_sck = 1'b1;
                #(spi_half);
                spi_sck = 1'b0;
            end
            if (!keep) begin
                #(spi_half);
                spi_cs_n = 1'b1;
                #(2 * spi_half);
            end
        end
    endtask

    task spi_write(input [11:0] addr, input [31:0] data);
        begin
            tx[0] = {4'h0, addr[11:8]};
            tx[1] = addr[7:0];
            {tx[2], tx[3], tx[4], tx[5]} = data;
            spi_frame(48, 1'b0);
        end
    endtask

    task spi_read(input [11:0] addr, output [31:0] data);
        begin
            tx[0] = {4'h8, addr[11:8]};
            tx[1] = addr[7:0];
            tx[2] = 8'h00;
            {tx[3], tx[4], tx[5], tx[6]} = 32'hFFFF_FFFF;
            spi_frame(56, 1'b0);
            data = {rx[3], rx[4], rx[5], rx[6]};
        end
    endtask

    reg [31:0] burst [0:255];

    task spi_burst_write(input [11:0] addr, input integer words);
        integer k;
        begin
            tx[0] = {4'h0, addr[11:8]};
            tx[1] = addr[7:0];
            for (k = 0; k < words; k = k + 1)
                {tx[2 + 4 * k], tx[3 + 4 * k], tx[4 + 4 * k], tx[5 + 4 * k]} = burst[k];
            spi_frame(16 + 32 * words, 1'b0);
        end
    endtask

    task spi_burst_read(input [11:0] addr, input integer words);
        integer k;
        begin
            tx[0] = {4'h8, addr[11:8]};
            tx[1] = addr[7:0];
            for (k = 2; k < 3 + 4 * words; k = k + 1)
                tx[k] = 8'h00;
            spi_frame(24 + 32 * words, 1'b0);
            for (k = 0; k < words; k = k + 1)
                burst[k] = {rx[3 + 4 * k], rx[4 + 4 * k], rx[5 + 4 * k], rx[6 + 4 * k]};
        end
    endtask

    reg [31:0] value;

    task expect_reg(input [11:0] addr, input [31:0] want, input [8*72-1:0] what);
        begin
            spi_read(addr, value);
            check_eq(value, want, what);
        end
    endtask

    // SAMPLE_COUNT runs with the ADC clock. The low word latches the count
    // during its own frame, a few samples late, and the high word reads the
    // latched valid bit and count 47:32.
    task expect_sample_count(input [8*72-1:0] what);
        integer count_start;
        begin
            count_start = adc_samples;
            spi_read(12'h018, value);
            check(value + 8 >= count_start && value <= adc_samples, {what, ": SAMPLE_COUNT_LO"});
            expect_reg(12'h019, 32'h8000_0000, {what, ": SAMPLE_COUNT_HI"});
        end
    endtask

    // ------------------------------------------------------------------
    // Register map

    integer core_cycle = 0;
    always @(posedge clk_core) core_cycle = core_cycle + 1;

    // Rate-table accesses against the zero sweep after each pin reset. No
    // table write may meet the sweep: the earliest write completes 47 SCK
    // periods (376 core cycles) after a frame starts, and the sweep ends 256
    // cycles after the register reset.
    integer sweep_writes = 0;
    integer unswept_reads = 0;
    integer release_cycle = 0;
    integer first_table_write = -1;
    reg     regs_up = 1'b0;
    always @(posedge clk_core) begin
        if (dut.rst_regs_n === 1'b1 && !regs_up) begin
            release_cycle = core_cycle;
            first_table_write = -1;
        end
        regs_up = dut.rst_regs_n === 1'b1;
        if (regs_up && dut.u_regs.tbl_write === 1'b1) begin
            if (dut.u_regs.sweeping === 1'b1)
                sweep_writes = sweep_writes + 1;
            if (first_table_write < 0)
                first_table_write = core_cycle - release_cycle;
        end
        if (regs_up && dut.u_regs.tbl_ren === 1'b1 && dut.u_regs.sweeping === 1'b1 &&
            dut.u_regs.tbl_raddr >= dut.u_regs.sweep[7:0])
            unswept_reads = unswept_reads + 1;
    end

    task wait_core(input integer n);
        begin
            repeat (n) @(posedge clk_core);
        end
    endtask

    // Poll STATUS until BUSY is low
    task wait_idle(input integer max_polls);
        integer n;
        begin
            n = 0;
            spi_read(12'h003, value);
            while (value[0] && n < max_polls) begin
                wait_core(200);
                spi_read(12'h003, value);
                n = n + 1;
            end
            check(value[0] == 1'b0, "job ends");
        end
    endtask

    task wait_clear_done;
        begin
            while (dut.clearing !== 1'b0)
                @(posedge clk_core);
        end
    endtask

    // Rate table entries used by the job tests
    reg [11:0] t_nwin   [0:15];
    reg [47:0] t_f0     [0:15];
    reg [47:0] t_fstep  [0:15];
    reg [31:0] t_chirp  [0:15];
    reg [31:0] t_sig0   [0:15];
    reg [31:0] t_sigstep[0:15];
    reg [31:0] t_alpha0 [0:15];
    reg [31:0] t_astep  [0:15];
    reg [31:0] t_beta   [0:15];
    reg [31:0] t_kcol   [0:15];
    reg [31:0] t_jchirp [0:15];
    reg [31:0] t_kjerk  [0:15];

    integer entry;
    initial
        for (entry = 0; entry < 16; entry = entry + 1) begin
            t_jchirp[entry] = 32'd0;
            t_kjerk[entry] = 32'd0;
        end

    task write_entry(input integer r);
        begin
            burst[0]  = {20'hABCDE, t_nwin[r]};
            burst[1]  = t_f0[r][31:0];
            burst[2]  = {16'h5A5A, t_f0[r][47:32]};
            burst[3]  = t_fstep[r][31:0];
            burst[4]  = {16'hA5A5, t_fstep[r][47:32]};
            burst[5]  = t_chirp[r];
            burst[6]  = t_sig0[r];
            burst[7]  = t_sigstep[r];
            burst[8]  = t_alpha0[r];
            burst[9]  = t_astep[r];
            burst[10] = t_beta[r];
            burst[11] = t_kcol[r];
            burst[12] = t_jchirp[r];
            burst[13] = t_kjerk[r];
            spi_burst_write(12'h100 + 16 * r, 14);
        end
    endtask

    // ------------------------------------------------------------------
    // Expected descriptor sequence of a job

    reg [31:0] sig_lane   = 32'hFFFF_FE0B;
    reg [31:0] alpha_lane = 32'hFFFF_ECDF;

    integer lane0_base, lane1_base, peak_base;

    task mark_logs;
        begin
            lane0_base = dut.lanes[0].u_lane.count;
            lane1_base = dut.lanes[1].u_lane.count;
            peak_base  = dut.u_peak.count;
        end
    endtask

    // Check the logs of one job against prn_mask, rate_count and the table
    task check_job(input [31:0] prn_mask, input integer rate_count, input [7:0] job_id,
                   input [7:0] status, input [8*24-1:0] name);
        integer p, r, w, i0, i1, ip, pass, rep_index, prn_passes, seen_prns, nprns;
        reg [47:0] f;
        reg [31:0] s, a;
        reg        buf_sel;
        reg        ok0, ok1, okp, order_ok;
        begin
            i0 = lane0_base;
            i1 = lane1_base;
            ip = peak_base;
            pass = 0;
            ok0 = 1'b1;
            ok1 = 1'b1;
            okp = 1'b1;
            order_ok = 1'b1;
            nprns = 0;
            for (p = 0; p < 32; p = p + 1)
                nprns = nprns + prn_mask[p];
            rep_index = dut.lanes[0].u_lane.rep_count - nprns;
            seen_prns = 0;
            buf_sel = 1'b0;
            for (p = 1; p <= 32; p = p + 1) begin
                if (prn_mask[p - 1]) begin
                    // Replica block into the buffer not in use
                    if (dut.lanes[0].u_lane.log_kind[i0] !== 2'd1 || dut.lanes[0].u_lane.log_prn[i0] !== p)
                        ok0 = 1'b0;
                    if (seen_prns == 0)
                        buf_sel = dut.lanes[0].u_lane.log_rbuf[i0];
                    else if (dut.lanes[0].u_lane.log_rbuf[i0] !== ~buf_sel)
                        ok0 = 1'b0;
                    else
                        buf_sel = ~buf_sel;
                    i0 = i0 + 1;
                    prn_passes = 0;
                    for (r = 0; r < rate_count; r = r + 1) begin
                        for (w = 0; w < t_nwin[r]; w = w + 1) begin
                            f = t_f0[r] + w * t_fstep[r];
                            s = t_sig0[r] + w * t_sigstep[r];
                            a = t_alpha0[r] + w * t_astep[r];
                            if (dut.lanes[0].u_lane.log_kind[i0] !== 2'd0 ||
                                dut.lanes[0].u_lane.log_prn[i0] !== p ||
                                dut.lanes[0].u_lane.log_tag[i0] !== pass[0] ||
                                dut.lanes[0].u_lane.log_rbuf[i0] !== buf_sel ||
                                dut.lanes[0].u_lane.log_freq[i0] !== f ||
                                dut.lanes[0].u_lane.log_sigma[i0] !== s ||
                                dut.lanes[0].u_lane.log_alpha[i0] !== a ||
                                dut.lanes[0].u_lane.log_chirp[i0] !== t_chirp[r] ||
                                dut.lanes[0].u_lane.log_beta[i0] !== t_beta[r] ||
                                dut.lanes[0].u_lane.log_kcol[i0] !== t_kcol[r] ||
                                dut.lanes[0].u_lane.log_jchirp[i0] !== t_jchirp[r] ||
                                dut.lanes[0].u_lane.log_kjerk[i0] !== t_kjerk[r]) begin
                                ok0 = 1'b0;
                                $display("  lane 0 descriptor %0d differs (PRN %0d rate %0d window %0d)", i0 - lane0_base, p, r, w);
                            end
                            if (dut.lanes[1].u_lane.log_kind[i1] !== 2'd0 ||
                                dut.lanes[1].u_lane.log_prn[i1] !== p ||
                                dut.lanes[1].u_lane.log_tag[i1] !== pass[0] ||
                                dut.lanes[1].u_lane.log_rbuf[i1] !== buf_sel ||
                                dut.lanes[1].u_lane.log_freq[i1] !== f + 48'h08_0000_0000 ||
                                dut.lanes[1].u_lane.log_sigma[i1] !== s + sig_lane ||
                                dut.lanes[1].u_lane.log_alpha[i1] !== a + alpha_lane ||
                                dut.lanes[1].u_lane.log_chirp[i1] !== t_chirp[r] ||
                                dut.lanes[1].u_lane.log_beta[i1] !== t_beta[r] ||
                                dut.lanes[1].u_lane.log_kcol[i1] !== t_kcol[r] ||
                                dut.lanes[1].u_lane.log_jchirp[i1] !== t_jchirp[r] ||
                                dut.lanes[1].u_lane.log_kjerk[i1] !== t_kjerk[r]) begin
                                ok1 = 1'b0;
                                $display("  lane 1 descriptor %0d differs (PRN %0d rate %0d window %0d)", i1 - lane1_base, p, r, w);
                            end
                            // Lane 1 starts a PRN only after its replica is written
                            if (prn_passes == 0 &&
                                dut.lanes[1].u_lane.log_time[i1] <= dut.lanes[0].u_lane.rep_time[rep_index + seen_prns])
                                order_ok = 1'b0;
                            if (dut.u_peak.log_kind[ip] !== 1'b0 || dut.u_peak.log_prn[ip] !== p ||
                                dut.u_peak.log_rate[ip] !== r || dut.u_peak.log_window[ip] !== w ||
                                dut.u_peak.log_job[ip] !== job_id || dut.u_peak.log_flags[ip] !== 8'd0 ||
                                dut.u_peak.log_last[ip] !== (r == rate_count - 1 && w == t_nwin[r] - 1)) begin
                                okp = 1'b0;
                                $display("  pass info %0d differs", ip - peak_base);
                            end
                            i0 = i0 + 1;
                            i1 = i1 + 1;
                            ip = ip + 1;
                            pass = pass + 1;
                            prn_passes = prn_passes + 1;
                        end
                    end
                    seen_prns = seen_prns + 1;
                end
            end
            // End of job to each lane, then the job-end entry
            if (dut.lanes[0].u_lane.log_kind[i0] !== 2'd2) ok0 = 1'b0;
            if (dut.lanes[1].u_lane.log_kind[i1] !== 2'd2) ok1 = 1'b0;
            if (dut.u_peak.log_kind[ip] !== 1'b1 || dut.u_peak.log_status[ip] !== status ||
                dut.u_peak.log_passes[ip] !== pass || dut.u_peak.log_job[ip] !== job_id)
                okp = 1'b0;
            check(ok0, {name, ": lane 0 descriptors"});
            check(ok1, {name, ": lane 1 descriptors"});
            check(okp, {name, ": pass info"});
            check(order_ok, {name, ": lane 1 waits for each replica"});
            check_eq(dut.lanes[0].u_lane.count - lane0_base, i0 + 1 - lane0_base, {name, ": lane 0 count"});
            check_eq(dut.lanes[1].u_lane.count - lane1_base, i1 + 1 - lane1_base, {name, ": lane 1 count"});
            check_eq(dut.u_peak.count - peak_base, ip + 1 - peak_base, {name, ": pass info count"});
            expect_reg(12'h020, pass, {name, ": PASS_COUNT"});
        end
    endtask

    // ------------------------------------------------------------------
    // Register reset values and access types

    reg [11:0] addrs   [0:63];
    reg [31:0] resets  [0:63];
    reg [31:0] rwmask  [0:63];
    integer    nregs;

    task add_reg(input [11:0] addr, input [31:0] reset, input [31:0] mask);
        begin
            addrs[nregs]  = addr;
            resets[nregs] = reset;
            rwmask[nregs] = mask;
            nregs = nregs + 1;
        end
    endtask

    integer i, k, n;
    integer lanes_before, peak_before, sram_before, clears_before, records_before;
    integer force_cycle;
    time    stop_time;

    // Core cycles at which RST_SRAM was last set and BUSY last fell
    integer rst_sram_cycle = 0;
    integer busy_fall_cycle = 0;
    reg     rst_sram_last = 1'b0;
    reg     busy_last = 1'b0;
    always @(posedge clk_core) begin
        if (dut.rst_sram_bit === 1'b1 && !rst_sram_last)
            rst_sram_cycle = core_cycle;
        if (dut.u_sequencer.busy === 1'b0 && busy_last)
            busy_fall_cycle = core_cycle;
        rst_sram_last = dut.rst_sram_bit === 1'b1;
        busy_last = dut.u_sequencer.busy === 1'b1;
    end

    // Data descriptors taken by a lane since the last mark
    function integer data_count(input integer lane);
        integer j, c;
        begin
            c = 0;
            if (lane == 0) begin
                for (j = lane0_base; j < dut.lanes[0].u_lane.count; j = j + 1)
                    if (dut.lanes[0].u_lane.log_kind[j] == 2'd0) c = c + 1;
            end else begin
                for (j = lane1_base; j < dut.lanes[1].u_lane.count; j = j + 1)
                    if (dut.lanes[1].u_lane.log_kind[j] == 2'd0) c = c + 1;
            end
            data_count = c;
        end
    endfunction
    reg [31:0] pattern;
    reg        lagged;

    // ------------------------------------------------------------------
    // STOP across the end of a job, then START at once (slot_stop_crossing)

    // Half a core cycle before the next control edge
    task ctl_step;
        begin
            @(negedge clk_core);
            while (dut.ctl_phase !== 1'b1)
                @(negedge clk_core);
        end
    endtask

    // The sequencer counts a job as running up to DRAIN. In JOB_END it queues
    // the job-end entry with the status byte already taken, so from there on
    // a STOP is treated like one while idle and the job ends DONE without
    // ABORTED, which keeps STATUS and the job-end record in agreement.
    function stop_applies(input [3:0] state);
        stop_applies = !(state == dut.u_sequencer.IDLE || state == dut.u_sequencer.JOB_END ||
                         state == dut.u_sequencer.SETTLE || state == dut.u_sequencer.PEAK_WAIT ||
                         state == dut.u_sequencer.ABORT || state == dut.u_sequencer.ABORT_CLEAR);
    endfunction

    // Two pass-info entries alike, the job-end status compared as given
    function entries_equal(input integer got, input integer want, input [7:0] want_status);
        begin
            entries_equal = dut.u_peak.log_kind[got] === dut.u_peak.log_kind[want] &&
                            dut.u_peak.log_job[got] === dut.u_peak.log_job[want] &&
                            dut.u_peak.log_prn[got] === dut.u_peak.log_prn[want] &&
                            dut.u_peak.log_rate[got] === dut.u_peak.log_rate[want] &&
                            dut.u_peak.log_window[got] === dut.u_peak.log_window[want] &&
                            dut.u_peak.log_last[got] === dut.u_peak.log_last[want] &&
                            dut.u_peak.log_flags[got] === dut.u_peak.log_flags[want] &&
                            dut.u_peak.log_passes[got] === dut.u_peak.log_passes[want] &&
                            (dut.u_peak.log_kind[got] !== 1'b1 || dut.u_peak.log_status[got] === want_status);
        end
    endfunction

    // Reference run and outcome counts
    integer   crossing_end;
    integer   crossing_peak_a, crossing_peak_b, crossing_entries_a, crossing_entries_b;
    integer   crossing_records_a, crossing_records_b, crossing_words_b;
    reg [7:0] crossing_status_a;
    reg [3:0] crossing_trace [0:8191];
    reg [3:0] crossing_ref_trace [0:8191];
    integer   crossing_aborts, crossing_ignored;

    // Job A takes START at control edge 0 and STOP at edges first_stop to
    // first_stop + stops - 1. Job B takes START at the first edge after A
    // has ended, and both run with the same configuration.
    task stop_crossing_run(input integer first_stop, input integer stops, input [8*24-1:0] name);
        integer   cycle, end_a, end_b, peak_a, peak_b, records_a, records_b, words_b, j;
        reg       reference, want_aborted, start_now, ok;
        reg       done_a, aborted_a;
        reg [3:0] error_a;
        begin
            reference = stops == 0;
            want_aborted = 1'b0;
            end_a = -1;
            end_b = -1;
            peak_b = 0;
            records_b = 0;
            words_b = 0;
            done_a = 1'b0;
            aborted_a = 1'b0;
            error_a = 4'd0;
            ctl_step;
            peak_a = dut.u_peak.count;
            records_a = dut.u_usb.records;

            cycle = 0;
            while (end_b < 0 && cycle < 8192) begin
                crossing_trace[cycle] = dut.u_sequencer.state;
                start_now = cycle == 0 || (end_a >= 0 && cycle == end_a + 1);
                force dut.u_regs.start = start_now;
                if (cycle >= first_stop && cycle < first_stop + stops) begin
                    force dut.u_regs.stop = 1'b1;
                    if (end_a < 0)
                        want_aborted = want_aborted | stop_applies(dut.u_sequencer.state);
                end else begin
                    force dut.u_regs.stop = 1'b0;
                end
                if (start_now && cycle != 0) begin
                    mark_logs;
                    peak_b = dut.u_peak.count;
                    records_b = dut.u_usb.records;
                    words_b = dut.u_usb.words;
                end
                ctl_step;
                if (end_a < 0 && cycle > 0 && dut.u_sequencer.busy === 1'b0) begin
                    end_a = cycle;
                    done_a = dut.u_sequencer.done;
                    aborted_a = dut.u_sequencer.aborted;
                    error_a = dut.u_sequencer.error;
                end else if (end_a >= 0 && cycle > end_a + 1 && dut.u_sequencer.busy === 1'b0) begin
                    end_b = cycle;
                end
                cycle = cycle + 1;
            end
            force dut.u_regs.start = 1'b0;
            force dut.u_regs.stop = 1'b0;
            ctl_step;
            release dut.u_regs.start;
            release dut.u_regs.stop;
            check(end_b > 0, {name, ": both jobs end"});

            if (reference) begin
                crossing_end = end_a;
                crossing_peak_a = peak_a;
                crossing_peak_b = peak_b;
                crossing_entries_a = peak_b - peak_a;
                crossing_entries_b = dut.u_peak.count - peak_b;
                crossing_status_a = dut.u_peak.log_status[peak_b - 1];
                crossing_records_a = records_b - records_a;
                crossing_records_b = dut.u_usb.records - records_b;
                crossing_words_b = dut.u_usb.words - words_b;
                for (j = 0; j <= end_a; j = j + 1)
                    crossing_ref_trace[j] = crossing_trace[j];
            end else begin
                // The first STOP meets the sequencer in the reference run's state
                check(first_stop > end_a || crossing_trace[first_stop] === crossing_ref_trace[first_stop],
                      {name, ": STOP at the intended state"});
                $display("%0s: first STOP in sequencer state %0d, job A must end %0s", name,
                         crossing_trace[first_stop], want_aborted ? "ABORTED" : "DONE only");
                if (want_aborted)
                    crossing_aborts = crossing_aborts + 1;
                else
                    crossing_ignored = crossing_ignored + 1;

                // Job A
                check(done_a === 1'b1 && error_a === 4'd0, {name, ": job A DONE"});
                check_eq(aborted_a, want_aborted, {name, ": job A ABORTED"});
                if (!want_aborted)
                    check_eq(end_a, crossing_end, {name, ": job A ends as without STOP"});
                ok = peak_b - peak_a == crossing_entries_a;
                for (j = 0; j < crossing_entries_a && ok; j = j + 1)
                    ok = entries_equal(peak_a + j, crossing_peak_a + j,
                                       crossing_status_a | (want_aborted ? 8'h04 : 8'h00));
                check(ok, {name, ": job A pass info"});
                check_eq(records_b - records_a, crossing_records_a, {name, ": job A records"});

                // Job B in full, as without STOP
                ok = dut.u_peak.count - peak_b == crossing_entries_b;
                for (j = 0; j < crossing_entries_b && ok; j = j + 1)
                    ok = entries_equal(peak_b + j, crossing_peak_b + j, 8'h02);
                check(ok, {name, ": job B pass info and job end"});
                check_eq(dut.u_usb.records - records_b, crossing_records_b, {name, ": job B records"});
                check_eq(dut.u_usb.words - words_b, crossing_words_b, {name, ": job B record words"});
                check(dut.u_sequencer.aborted === 1'b0 && dut.u_sequencer.done === 1'b1,
                      {name, ": job B DONE without ABORTED"});
            end
            check_job(32'h0001_0004, 2, 8'h6B, 8'h02, name);
            // The forced STARTs bypass the register decode, so START_IGNORED
            // keeps whatever the earlier tests left in it
            spi_read(12'h003, value);
            check_eq(value & 32'hFFFF_7FFF, 32'h0000_0302, {name, ": STATUS after job B"});
            spi_write(12'h004, 32'hF);
        end
    endtask

    task slot_stop_crossing;
        integer   k;
        reg [8*24-1:0] name;
        begin
            spi_write(12'h008, 32'h0002_6B01);
            spi_write(12'h009, 32'h0001_0004);
            dut.lanes[0].u_lane.pass_cycles = 60;
            dut.lanes[1].u_lane.pass_cycles = 90;
            crossing_aborts = 0;
            crossing_ignored = 0;

            stop_crossing_run(-1, 0, "crossing reference");
            $display("slot_stop_crossing: sequencer states over the last 8 control edges: %0d %0d %0d %0d %0d %0d %0d %0d",
                     crossing_ref_trace[crossing_end - 7], crossing_ref_trace[crossing_end - 6],
                     crossing_ref_trace[crossing_end - 5], crossing_ref_trace[crossing_end - 4],
                     crossing_ref_trace[crossing_end - 3], crossing_ref_trace[crossing_end - 2],
                     crossing_ref_trace[crossing_end - 1], crossing_ref_trace[crossing_end]);

            // One STOP in each of the last 8 control cycles
            for (k = 7; k >= 0; k = k - 1) begin
                $sformat(name, "STOP %0d before end", k);
                stop_crossing_run(crossing_end - k, 1, name);
            end
            check(crossing_aborts > 0 && crossing_ignored > 0, "STOP positions straddle the end of running");

            // STOP together with the START of the next job
            stop_crossing_run(crossing_end + 1, 1, "STOP with the next START");

            // Three STOPs in a row, ending on the job's last control cycle
            stop_crossing_run(crossing_end - 2, 3, "three STOPs at end");
            // and from the last running cycle on
            k = crossing_end;
            while (k > 0 && !stop_applies(crossing_ref_trace[k]))
                k = k - 1;
            stop_crossing_run(k, 3, "three STOPs over end");
        end
    endtask

    // ------------------------------------------------------------------
    // Column check with the jerk term, entry 1 of a two-entry job

    function fits_window(input [31:0] kcol, input [31:0] kjerk);
        reg signed [63:0] linear, square;
        begin
            linear = 64'sd19 * $signed(kcol);
            square = 64'sd361 * $signed(kjerk);
            fits_window = linear + square >= -64'sd425984 && linear + square < 64'sd425984 &&
                          square - linear >= -64'sd425984 && square - linear < 64'sd425984;
        end
    endfunction

    task column_case(input [31:0] kcol, input [31:0] kjerk, input want_fits);
        reg [8*72-1:0] name;
        integer descriptors, clears;
        begin
            $sformat(name, "KCOL %0d KJERK %0d", $signed(kcol), $signed(kjerk));
            check(fits_window(kcol, kjerk) === want_fits, {name, ": expectation agrees with the limit"});
            t_kcol[1] = kcol;
            t_jchirp[1] = kjerk ^ 32'hA5A5_0F0F;
            t_kjerk[1] = kjerk;
            burst[0] = t_kcol[1];
            burst[1] = t_jchirp[1];
            burst[2] = t_kjerk[1];
            spi_burst_write(12'h11B, 3);

            descriptors = dut.lanes[0].u_lane.count + dut.lanes[1].u_lane.count;
            clears = dut.u_accum.clear_starts;
            mark_logs;
            spi_write(12'h002, 32'h1);
            wait_idle(100);
            if (want_fits) begin
                expect_reg(12'h003, 32'h0000_0302, {name, ": job runs"});
                check_job(32'h0000_0004, 2, 8'h6C, 8'h02, name[8*24-1:0]);
            end else begin
                expect_reg(12'h003, 32'h0000_0332, {name, ": ERROR 3"});
                check(dut.u_peak.log_kind[peak_base] === 1'b1 && dut.u_peak.log_status[peak_base] === 8'h32 &&
                      dut.u_peak.log_passes[peak_base] === 32'd0, {name, ": job-end entry with no passes"});
                check_eq(dut.lanes[0].u_lane.count + dut.lanes[1].u_lane.count, descriptors,
                         {name, ": no descriptors"});
                check_eq(dut.u_accum.clear_starts, clears, {name, ": no clear"});
            end
            spi_write(12'h004, 32'hF);
        end
    endtask

    initial begin
        nregs = 0;
        add_reg(12'h000, 32'h4143_5131, 32'h0);
        add_reg(12'h001, 32'h0001_0400, 32'h0);
        add_reg(12'h003, 32'h0,         32'h0);
        add_reg(12'h004, 32'h0,         32'h0);
        add_reg(12'h005, 32'h0,         32'h0000_003F);
        // RESET_CAUSE: rst_async_n drives both of its sources here
        add_reg(12'h006, 32'h3,         32'h0);
        add_reg(12'h008, 32'h0001_0000, 32'h001F_FF01);
        add_reg(12'h009, 32'h0,         32'hFFFF_FFFF);
        add_reg(12'h00A, 32'h02AA_0124, 32'h07FF_07FF);
        add_reg(12'h00B, 32'h0A08_0555, 32'h1F0F_07FF);
        add_reg(12'h00C, 32'h0,         32'hFFFF_FFFF);
        add_reg(12'h00D, 32'h0,         32'hFFFF_FFFF);
        add_reg(12'h010, 32'h0,         32'h0000_0002);
        add_reg(12'h011, 32'h0,         32'hFFFF_FFFF);
        add_reg(12'h012, 32'h4,         32'h0000_000F);
        add_reg(12'h013, 32'd48,        32'h0000_00FF);
        add_reg(12'h014, 32'h0,         32'h0);
        add_reg(12'h015, 32'h0,         32'h0);
        add_reg(12'h016, 32'h0,         32'h0);
        add_reg(12'h017, 32'h0,         32'h0);
        add_reg(12'h018, 32'h0,         32'h0);
        add_reg(12'h019, 32'h0,         32'h0);
        add_reg(12'h020, 32'h0,         32'h0);
        add_reg(12'h021, 32'h0,         32'h0);
        add_reg(12'h022, 32'h0,         32'h0);
        add_reg(12'h023, 32'h0,         32'h0);
        add_reg(12'h024, 32'h0,         32'h0);
        add_reg(12'h025, 32'h0,         32'h0);
        // unmapped
        add_reg(12'h00F, 32'h0,         32'h0);
        add_reg(12'h00E, 32'h0,         32'h0);
        add_reg(12'h01A, 32'h0,         32'h0);
        add_reg(12'h026, 32'h0,         32'h0);
        add_reg(12'h0FF, 32'h0,         32'h0);
        add_reg(12'h200, 32'h0,         32'h0);
        add_reg(12'hFFF, 32'h0,         32'h0);

        // Pin reset, then a read of the last rate-table entry in a frame that
        // starts in the first cycle after the register reset ends. The sweep
        // has not reached the entry when its first word is read, and the
        // macro still holds its random power-up contents there.
        #(100_000);
        n = 0;
        for (i = 240; i < 256; i = i + 1)
            if (dut.u_regs.u_rate_table.mem[i] !== 32'd0) n = n + 1;
        check(n > 0, "last rate-table entry holds power-up noise");
        rst_async_n = 1'b1;
        @(posedge dut.rst_regs_n);
        spi_burst_read(12'h1F0, 16);
        n = 0;
        for (i = 0; i < 16; i = i + 1)
            if (burst[i] !== 32'd0) n = n + 1;
        check_eq(n, 0, "last rate-table entry reads 0 in the first frame after reset");
        check(unswept_reads > 0, "first-frame read served before the sweep reached the word");
        expect_reg(12'h000, 32'h4143_5131, "ID after reset");

        // Reset values, after the accumulator's power-up clear
        wait_clear_done;
        for (i = 0; i < nregs; i = i + 1)
            if (addrs[i] == 12'h018)
                expect_sample_count("reset value");
            else if (addrs[i] != 12'h019)
                expect_reg(addrs[i], resets[i], "reset value");
        expect_reg(12'h002, 32'h0, "CONTROL reset value");
        spi_burst_read(12'h100, 256);
        n = 0;
        for (i = 0; i < 256; i = i + 1)
            if (burst[i] !== 32'd0) n = n + 1;
        check_eq(n, 0, "rate table reads 0 after reset");
        check(irq_n === 1'b1, "irq_n high after reset");

        // Access types: RW fields hold exactly their bits, RO and unmapped ignore writes
        for (k = 0; k < 2; k = k + 1) begin
            pattern = k == 0 ? 32'hFFFF_FFFF : 32'h5AC3_96E1;
            for (i = 0; i < nregs; i = i + 1)
                if (addrs[i] != 12'h004 && addrs[i] != 12'h006)
                    spi_write(addrs[i], pattern);
            // Both patterns set ARM. The first starts a capture into slot 1,
            // and the second, for slot 0, is refused while it runs.
            for (i = 0; i < nregs; i = i + 1)
                if (addrs[i] == 12'h003)
                    expect_reg(addrs[i], k == 0 ? 32'h0000_0800 : 32'h0000_4800, "access type");
                else if (addrs[i] == 12'h018)
                    expect_sample_count("access type");
                else if (addrs[i] != 12'h004 && addrs[i] != 12'h019)
                    expect_reg(addrs[i], (pattern & rwmask[i]) | (resets[i] & ~rwmask[i]), "access type");
        end
        check(dut.u_capture.capture_active === 1'b1 && dut.u_capture.slot === 1'b1,
              "ARM starts a capture into slot 1");
        for (i = 0; i < nregs; i = i + 1)
            if (rwmask[i] != 0)
                spi_write(addrs[i], resets[i]);

        // CONTROL: START and STOP read 0, reset bits read back
        spi_write(12'h009, 32'h0);
        spi_write(12'h002, 32'h0000_0F00);
        expect_reg(12'h002, 32'h0000_0F00, "CONTROL reset bits");
        check(dut.rst_core_n === 1'b0 && dut.rst_sram_n === 1'b0 && dut.rst_usb_n === 1'b0 &&
              dut.u_rst_adc.rst_n === 1'b0, "domains held in reset by CONTROL");
        expect_reg(12'h000, 32'h4143_5131, "register port works with every domain in reset");
        spi_write(12'h002, 32'h0000_0000);
        wait_clear_done;

        // The domain resets failed the capture. An accepted ARM clears
        // CAPTURE_REFUSED, and an adc reset fails that capture too.
        expect_reg(12'h003, 32'h0000_4000, "domain resets fail the capture");
        expect_reg(12'h004, 32'h0000_0004, "capture-done interrupt for a failed capture");
        spi_write(12'h004, 32'h0000_0004);
        spi_write(12'h010, 32'h0000_0001);
        expect_reg(12'h003, 32'h0000_0800, "ARM taken, CAPTURE_REFUSED cleared");
        spi_write(12'h002, 32'h0000_0400);
        spi_write(12'h002, 32'h0000_0000);
        expect_reg(12'h003, 32'h0000_0000, "adc reset fails the capture, slot 0 invalid");
        expect_reg(12'h004, 32'h0000_0004, "capture-done interrupt after the adc reset");
        spi_write(12'h004, 32'h0000_0004);

        spi_write(12'h002, 32'h0000_0003);
        expect_reg(12'h002, 32'h0, "START and STOP read 0");
        wait_idle(100);
        expect_reg(12'h003, 32'h0000_0032, "STOP with START from idle is ignored");
        expect_reg(12'h004, 32'h0000_0009, "IRQ_STATUS after an error job");
        spi_write(12'h004, 32'h0000_0001);
        expect_reg(12'h004, 32'h0000_0008, "IRQ_STATUS write 1 clears");
        spi_write(12'h004, 32'h0000_0008);
        expect_reg(12'h004, 32'h0000_0000, "IRQ_STATUS cleared");

        // Rate table: every word, field widths, reserved words
        for (i = 0; i < 256; i = i + 1)
            burst[i] = {i[7:0], ~i[7:0], i[7:0] ^ 8'h3C, i[7:0] + 8'd17};
        spi_burst_write(12'h100, 256);
        spi_burst_read(12'h100, 256);
        n = 0;
        for (i = 0; i < 256; i = i + 1) begin
            pattern = {i[7:0], ~i[7:0], i[7:0] ^ 8'h3C, i[7:0] + 8'd17};
            case (i % 16)
                0:              pattern = pattern & 32'h0000_0FFF;
                2, 4:           pattern = pattern & 32'h0000_FFFF;
                14, 15:         pattern = 32'd0;
                default: ;
            endcase
            if (burst[i] !== pattern) n = n + 1;
        end
        check_eq(n, 0, "rate table burst write and read");
        expect_reg(12'h10B, {8'h0B, 8'hF4, 8'h37, 8'h1C}, "rate table single read");
        spi_write(12'h10B, 32'hDEAD_BEEF);
        expect_reg(12'h10B, 32'hDEAD_BEEF, "rate table single write");

        // Burst over ordinary registers
        burst[0] = 32'h1111_1111; burst[1] = 32'h2222_2222; burst[2] = 32'h3333_3333;
        spi_burst_write(12'h00B, 3);
        spi_burst_read(12'h00A, 4);
        check_eq(burst[0], 32'h02AA_0124, "burst read SCALE");
        check_eq(burst[1], 32'h1111_1111 & 32'h1F0F_07FF, "burst write SCALE2");
        check_eq(burst[2], 32'h2222_2222, "burst write SIG_LANE");
        check_eq(burst[3], 32'h3333_3333, "burst write ALPHA_LANE");

        // Frames cut short leave the partial word unwritten
        tx[0] = 8'h00; tx[1] = 8'h09; tx[2] = 8'hAB; tx[3] = 8'hCD; tx[4] = 8'hEF; tx[5] = 8'h01;
        spi_frame(47, 1'b0);
        expect_reg(12'h009, 32'h0, "write cut one bit short");
        spi_frame(10, 1'b0);
        expect_reg(12'h009, 32'h0, "frame cut in the address");
        burst[0] = 32'h0000_00A5; burst[1] = 32'h1234_5678;
        tx[0] = 8'h00; tx[1] = 8'h09;
        {tx[2], tx[3], tx[4], tx[5]} = burst[0];
        {tx[6], tx[7], tx[8], tx[9]} = burst[1];
        spi_frame(16 + 32 + 20, 1'b0);
        expect_reg(12'h009, 32'h0000_00A5, "burst cut in its second word keeps the first");
        expect_reg(12'h00A, 32'h02AA_0124, "burst cut in its second word drops it");
        tx[0] = 8'h80; tx[1] = 8'h00;
        spi_frame(30, 1'b0);
        expect_reg(12'h001, 32'h0001_0400, "read after a cut read frame");
        check_eq(oe_errors, 0, "MISO released while CS is high");

        // ---------------------------------------------------------------
        // Job with two PRNs, two rate entries of two and three windows
        t_nwin[0] = 12'd2;  t_f0[0] = 48'hF123_4567_89AB; t_fstep[0] = 48'h0000_1C00_0000;
        t_chirp[0] = 32'h0000_1234; t_sig0[0] = 32'hFFFF_F000; t_sigstep[0] = 32'h0000_0123;
        t_alpha0[0] = 32'hFFF0_0000; t_astep[0] = 32'h0000_1000; t_beta[0] = 32'h0000_0042;
        t_kcol[0] = 32'd22420;
        t_jchirp[0] = 32'h8765_4321;
        t_nwin[1] = 12'd3;  t_f0[1] = 48'hFFFF_F800_0000; t_fstep[1] = 48'h0000_0600_0000;
        t_chirp[1] = 32'hFFFF_FFFB; t_sig0[1] = 32'h7FFF_FFF0; t_sigstep[1] = 32'h0000_0010;
        t_alpha0[1] = 32'h8000_0005; t_astep[1] = 32'hFFFF_FFF0; t_beta[1] = 32'hFFFF_FF00;
        t_kcol[1] = -32'sd22420;
        t_jchirp[1] = 32'h7FFF_FFFF;
        write_entry(0);
        write_entry(1);
        spi_write(12'h009, 32'h0001_0004);
        spi_write(12'h00A, 32'h02AA_0124);
        spi_write(12'h00B, 32'h0A08_0555);
        spi_write(12'h00C, sig_lane);
        spi_write(12'h00D, alpha_lane);
        spi_write(12'h008, 32'h0002_5A01);
        spi_write(12'h005, 32'h0000_0001);

        // A good job on slot 1, which no capture has filled: ERROR 1 and a
        // job-end record with no passes
        lanes_before = dut.lanes[0].u_lane.count + dut.lanes[1].u_lane.count;
        clears_before = dut.u_accum.clear_starts;
        peak_before = dut.u_peak.count;
        records_before = dut.u_usb.records;
        spi_write(12'h002, 32'h0000_0001);
        wait_idle(100);
        expect_reg(12'h003, 32'h0000_0012, "ERROR 1 for a slot never captured");
        check(dut.u_peak.log_kind[peak_before] === 1'b1 && dut.u_peak.log_status[peak_before] === 8'h12 &&
              dut.u_peak.log_passes[peak_before] === 32'd0 && dut.u_peak.log_job[peak_before] === 8'h5A,
              "job-end entry of a job on an invalid slot");
        check_eq(dut.u_peak.count - peak_before, 1, "no pass info for a job on an invalid slot");
        wait_core(200);
        check_eq(dut.u_usb.records - records_before, 1, "job-end record for a job on an invalid slot");
        check_eq(dut.lanes[0].u_lane.count + dut.lanes[1].u_lane.count, lanes_before,
                 "no descriptors for a job on an invalid slot");
        check_eq(dut.u_accum.clear_starts, clears_before, "no clear for a job on an invalid slot");
        expect_reg(12'h020, 32'd0, "PASS_COUNT of a job on an invalid slot");
        expect_reg(12'h004, 32'h9, "error interrupt for a job on an invalid slot");
        spi_write(12'h004, 32'hF);

        // The job tests search slots that a capture would have filled
        force dut.slot_valid = 2'b11;
        dut.lanes[0].u_lane.drops_per_pass = 2;
        dut.lanes[1].u_lane.drops_per_pass = 3;
        mark_logs;
        clears_before = dut.u_accum.clear_starts;
        spi_write(12'h002, 32'h0000_0001);
        expect_reg(12'h003, 32'h0000_2301, "BUSY and ACC_CLEARING after START");
        wait_idle(400);
        check_job(32'h0001_0004, 2, 8'h5A, 8'h02, "two PRNs");
        expect_reg(12'h003, 32'h0000_0302, "DONE");
        check_eq(dut.u_accum.clear_starts - clears_before, 1, "one clear per job");
        check(dut.u_accum.clear_end_time < dut.lanes[0].u_lane.log_time[lane0_base], "clear ends before the first descriptor");
        check(dut.lanes[0].u_lane.log_slot[lane0_base + 1] === 1'b1, "slot passed to the lanes");
        check(irq_n === 1'b0, "irq_n low at job end");
        expect_reg(12'h004, 32'h1, "job-done interrupt");
        spi_write(12'h004, 32'h1);
        wait_core(8);
        check(irq_n === 1'b1, "irq_n released by the clear");
        expect_reg(12'h021, 32'd30, "STALL_LANE0");
        expect_reg(12'h022, 32'd30, "STALL_LANE1");
        expect_reg(12'h023, 32'd50, "TRACK_DROPS");
        check_eq(dut.u_usb.bad_frames, 0, "records framed");
        dut.lanes[0].u_lane.drops_per_pass = 0;
        dut.lanes[1].u_lane.drops_per_pass = 0;

        // Same job with lane 1 lagging far behind, started together with a
        // STOP, which applies only to a running job
        dut.lanes[1].u_lane.pass_cycles = 700;
        mark_logs;
        spi_write(12'h002, 32'h0000_0003);
        wait_idle(400);
        check_job(32'h0001_0004, 2, 8'h5A, 8'h02, "lane 1 lagging");
        lagged = 1'b0;
        for (i = 0; i < 10; i = i + 1)
            if (dut.lanes[0].u_lane.log_time[lane0_base + 2 + i] < dut.lanes[1].u_lane.log_time[lane1_base + i])
                lagged = 1'b1;
        check(lagged, "lane 0 ran ahead of lane 1");
        expect_reg(12'h023, 32'd0, "TRACK_DROPS cleared at START");
        dut.lanes[1].u_lane.pass_cycles = 60;

        // Event counters count pulses in consecutive cycles
        dut.u_usb.resent_pulses = 5;
        dut.u_usb.dropped_pulses = 7;
        wait_core(20);
        expect_reg(12'h025, 32'd5, "USB_RESENT");
        expect_reg(12'h024, 32'd7, "USB_DROPPED");

        // ---------------------------------------------------------------
        // Config writes while BUSY are ignored
        t_nwin[0] = 12'd40;
        write_entry(0);
        dut.lanes[0].u_lane.pass_cycles = 400;
        dut.lanes[1].u_lane.pass_cycles = 400;
        spi_write(12'h008, 32'h0001_3300);
        mark_logs;
        spi_write(12'h002, 32'h0000_0001);
        spi_write(12'h009, 32'hFFFF_FFFF);
        spi_write(12'h00A, 32'h0);
        spi_write(12'h00B, 32'h0);
        spi_write(12'h00C, 32'h0);
        spi_write(12'h00D, 32'h0);
        spi_write(12'h008, 32'h0);
        spi_write(12'h100, 32'h0);
        spi_write(12'h10B, 32'h0);
        spi_write(12'h011, 32'h1234_5678);
        expect_reg(12'h009, 32'h0001_0004, "PRN_MASK write ignored while busy");
        expect_reg(12'h00A, 32'h02AA_0124, "SCALE write ignored while busy");
        expect_reg(12'h00B, 32'h0A08_0555, "SCALE2 write ignored while busy");
        expect_reg(12'h00C, sig_lane, "SIG_LANE write ignored while busy");
        expect_reg(12'h00D, alpha_lane, "ALPHA_LANE write ignored while busy");
        expect_reg(12'h008, 32'h0001_3300, "JOB_CONFIG write ignored while busy");
        expect_reg(12'h100, 32'd40, "rate table write ignored while busy");
        expect_reg(12'h011, 32'h1234_5678, "IF_FREQ writable while busy");
        spi_read(12'h003, value);
        check_eq(value & 32'h1FFF, 32'h1301, "CFG_WRITE_IGNORED while busy");

        // START while busy: ignored, START_IGNORED set, the job goes on
        spi_write(12'h002, 32'h0000_0001);
        expect_reg(12'h003, 32'h0000_9301, "START while busy sets START_IGNORED");
        wait_idle(200);
        check_job(32'h0001_0004, 1, 8'h33, 8'h02, "START while busy");
        expect_reg(12'h003, 32'h0000_9302, "job ends without error after an ignored START");
        expect_reg(12'h004, 32'h1, "job-done interrupt only");
        spi_write(12'h004, 32'hF);

        // START clears CFG_WRITE_IGNORED and START_IGNORED
        t_nwin[0] = 12'd2;
        write_entry(0);
        spi_write(12'h008, 32'h0002_5A01);
        dut.lanes[0].u_lane.pass_cycles = 60;
        dut.lanes[1].u_lane.pass_cycles = 60;
        mark_logs;
        spi_write(12'h002, 32'h0000_0001);
        wait_idle(400);
        expect_reg(12'h003, 32'h0000_0302, "START clears CFG_WRITE_IGNORED and START_IGNORED");
        check_job(32'h0001_0004, 2, 8'h5A, 8'h02, "rerun");

        // ---------------------------------------------------------------
        // ARM during a job: refused into the searched slot, taken into the
        // other one, which an adc reset then fails
        dut.lanes[0].u_lane.pass_cycles = 900;
        dut.lanes[1].u_lane.pass_cycles = 900;
        mark_logs;
        spi_write(12'h002, 32'h0000_0001);
        spi_write(12'h010, 32'h0000_0003);
        spi_read(12'h003, value);
        check_eq(value & ~32'h2000, 32'h0000_4301, "ARM into the searched slot refused");
        check(dut.u_capture.capture_active === 1'b0, "no capture into the searched slot");
        spi_write(12'h010, 32'h0000_0001);
        expect_reg(12'h003, 32'h0000_0B01, "ARM into the other slot taken");
        check(dut.u_capture.capture_active === 1'b1 && dut.u_capture.slot === 1'b0,
              "capture into slot 0 during the job");
        wait_idle(400);
        check_job(32'h0001_0004, 2, 8'h5A, 8'h02, "capture during a job");
        spi_write(12'h002, 32'h0000_0400);
        spi_write(12'h002, 32'h0000_0000);
        expect_reg(12'h003, 32'h0000_0302, "adc reset fails the capture");
        expect_reg(12'h004, 32'h5, "job-done and capture-done interrupts");
        spi_write(12'h004, 32'hF);
        dut.lanes[0].u_lane.pass_cycles = 60;
        dut.lanes[1].u_lane.pass_cycles = 60;

        // ---------------------------------------------------------------
        // Bad jobs end with ERROR 3 and touch nothing
        lanes_before = dut.lanes[0].u_lane.count + dut.lanes[1].u_lane.count;
        clears_before = dut.u_accum.clear_starts;
        spi_write(12'h008, 32'h0000_5A01);
        peak_before = dut.u_peak.count;
        spi_write(12'h002, 32'h1);
        wait_idle(100);
        expect_reg(12'h003, 32'h0000_0332, "ERROR 3 for RATE_COUNT 0");
        check(dut.u_peak.log_kind[peak_before] === 1'b1 && dut.u_peak.log_status[peak_before] === 8'h32 &&
              dut.u_peak.log_passes[peak_before] === 32'd0, "job-end entry of a bad job");

        spi_write(12'h008, 32'h0002_5A01);
        spi_write(12'h009, 32'h0);
        spi_write(12'h002, 32'h1);
        wait_idle(100);
        expect_reg(12'h003, 32'h0000_0332, "ERROR 3 for an empty PRN_MASK");
        spi_write(12'h009, 32'h0001_0004);

        spi_write(12'h110, 32'h0);
        spi_write(12'h002, 32'h1);
        wait_idle(100);
        expect_reg(12'h003, 32'h0000_0332, "ERROR 3 for NWIN 0");
        spi_write(12'h110, 32'd3);

        spi_write(12'h11B, 32'd22421);
        spi_write(12'h002, 32'h1);
        wait_idle(100);
        expect_reg(12'h003, 32'h0000_0332, "ERROR 3 for a column walk over the guard");
        spi_write(12'h11B, -32'sd22421);
        spi_write(12'h002, 32'h1);
        wait_idle(100);
        expect_reg(12'h003, 32'h0000_0332, "ERROR 3 for a negative column walk over the guard");
        spi_write(12'h11B, t_kcol[1]);

        // ERROR 1 for a slot that is not valid
        force dut.slot_valid = 2'b01;
        spi_write(12'h002, 32'h1);
        wait_idle(100);
        expect_reg(12'h003, 32'h0000_0112, "ERROR 1 for slot 1 not valid");
        force dut.slot_valid = 2'b11;
        check_eq(dut.lanes[0].u_lane.count + dut.lanes[1].u_lane.count, lanes_before, "no descriptors for bad jobs");
        check_eq(dut.u_accum.clear_starts, clears_before, "no clear for bad jobs");
        expect_reg(12'h004, 32'h9, "error interrupt for bad jobs");
        spi_write(12'h004, 32'hF);

        // ---------------------------------------------------------------
        // STOP mid-PRN: the passes taken finish, the rest are dropped, the
        // PRN's records are sent, and the job ends with ABORTED
        t_nwin[0] = 12'd4;
        write_entry(0);
        spi_write(12'h008, 32'h0001_7701);
        spi_write(12'h009, 32'h0000_0003);
        dut.lanes[0].u_lane.pass_cycles = 300;
        dut.lanes[1].u_lane.pass_cycles = 900;
        lanes_before = dut.lanes[0].u_lane.resets + dut.lanes[1].u_lane.resets;
        sram_before = dut.u_sram_ctrl.sram_resets;
        records_before = dut.u_usb.records;
        mark_logs;
        spi_write(12'h002, 32'h1);
        // Lane 0 two passes ahead of lane 1 in PRN 1
        while (data_count(0) < 3)
            wait_core(10);
        n = data_count(0);
        k = data_count(1);
        spi_write(12'h002, 32'h2);
        stop_time = $time;
        wait_idle(400);
        check(k < n, "lane 1 behind lane 0 at STOP");
        check(data_count(0) - n <= 1, "lane 0 takes no pass after STOP");
        check_eq(data_count(1), data_count(0), "lane 1 catches up with lane 0");
        check_eq(dut.lanes[0].u_lane.log_kind[dut.lanes[0].u_lane.count - 1], 2'd2, "lane 0 ends with an end of job");
        check_eq(dut.lanes[1].u_lane.log_kind[dut.lanes[1].u_lane.count - 1], 2'd2, "lane 1 ends with an end of job");
        check_eq(dut.lanes[0].u_lane.resets + dut.lanes[1].u_lane.resets, lanes_before, "STOP resets nothing");
        check_eq(dut.u_sram_ctrl.sram_resets, sram_before, "STOP leaves the sram domain");
        spi_read(12'h020, value);
        check_eq(value, data_count(0), "PASS_COUNT counts the passes taken");
        k = dut.u_peak.count - 1;
        check(dut.u_peak.log_kind[k] === 1'b1 && dut.u_peak.log_status[k] === 8'h06 &&
              dut.u_peak.log_passes[k] === value, "job-end entry after STOP");
        check_eq(k - peak_base, value, "one pass info per pass taken");
        check(dut.u_peak.log_last[k - 1] === 1'b1 && dut.u_peak.log_prn[k - 1] === 6'd1,
              "the last pass before STOP closes its PRN");
        check_eq(dut.u_usb.records - records_before, 2, "candidate and job-end records after STOP");
        check(($time - stop_time) / (2 * CORE_HALF) < 4000, "STOP ends the job within a pass and the flush");
        expect_reg(12'h003, 32'h0000_0306, "ABORTED");
        expect_reg(12'h004, 32'h1, "job-done interrupt after STOP");
        spi_write(12'h004, 32'hF);

        // The next job runs in full
        t_nwin[0] = 12'd2;
        t_nwin[1] = 12'd3;
        write_entry(0);
        write_entry(1);
        spi_write(12'h008, 32'h0002_5A01);
        spi_write(12'h009, 32'h0001_0004);
        dut.lanes[0].u_lane.pass_cycles = 60;
        dut.lanes[1].u_lane.pass_cycles = 60;
        mark_logs;
        spi_write(12'h002, 32'h1);
        wait_idle(400);
        check_job(32'h0001_0004, 2, 8'h5A, 8'h02, "after STOP");

        // ---------------------------------------------------------------
        // sram reset mid-job with the bridge full, PRN 1's candidate record
        // held by the peak search: the abort goes ahead at once, BUSY falls
        // within the bound while the bridge is still full, the held record
        // is lost, and the job-end record follows once the bridge has room
        t_nwin[0] = 12'd3;
        write_entry(0);
        spi_write(12'h008, 32'h0001_7801);
        spi_write(12'h009, 32'h0000_0003);
        dut.lanes[0].u_lane.pass_cycles = 300;
        dut.lanes[1].u_lane.pass_cycles = 300;
        dut.u_usb.record_limit = 0;
        lanes_before = dut.lanes[0].u_lane.resets;
        sram_before = dut.u_sram_ctrl.sram_resets;
        records_before = dut.u_usb.records;
        mark_logs;
        spi_write(12'h002, 32'h1);
        while (!(dut.rec_valid === 1'b1 && dut.rec_ready === 1'b0))
            wait_core(10);
        spi_write(12'h002, 32'h200);
        while (dut.u_sequencer.busy === 1'b1 && core_cycle - rst_sram_cycle < 20000)
            @(posedge clk_core);
        wait_core(2);
        $display("sram reset with the bridge full: BUSY fell %0d core cycles after RST_SRAM",
                 busy_fall_cycle - rst_sram_cycle);
        check(dut.u_sequencer.busy === 1'b0 && busy_fall_cycle > rst_sram_cycle &&
              busy_fall_cycle - rst_sram_cycle <= 1200,
              "BUSY falls within 1,200 core cycles of RST_SRAM, bridge full");
        check_eq(dut.u_usb.records - records_before, 0, "no record taken while the bridge is full");
        check_eq(dut.lanes[0].u_lane.resets - lanes_before, 1, "sram reset aborts through a lane reset");
        check_eq(dut.u_sram_ctrl.sram_resets - sram_before, 1, "sram domain reset");
        expect_reg(12'h003, 32'h0000_0322, "ERROR 2 while the bridge is still full");
        dut.u_usb.record_limit = -1;
        wait_core(200);
        check_eq(dut.u_usb.records - records_before, 1, "one record once the bridge has room");
        check_eq(dut.u_usb.last_header, 16'hA5C2, "the held candidate record is lost, the job end follows");
        check_eq(dut.u_usb.bad_frames, 0, "no record cut by the abort");
        spi_read(12'h020, value);
        k = dut.u_peak.count - 1;
        check(dut.u_peak.log_kind[k] === 1'b1 && dut.u_peak.log_status[k] === 8'h22 &&
              dut.u_peak.log_passes[k] === value, "job-end entry after an sram reset");
        expect_reg(12'h003, 32'h0000_0322, "ERROR 2 for an sram reset");
        n = 0;
        for (i = lane0_base; i < dut.lanes[0].u_lane.count; i = i + 1)
            if (dut.lanes[0].u_lane.log_time[i] > dut.lanes[0].u_lane.reset_time) n = n + 1;
        check_eq(n, 0, "no descriptor after the abort");
        check(dut.u_accum.clear_end_time > dut.lanes[0].u_lane.reset_time, "accumulator cleared after the abort");
        spi_write(12'h002, 32'h201);
        wait_idle(100);
        expect_reg(12'h003, 32'h0000_0322, "START with the sram domain in reset");
        expect_reg(12'h004, 32'h9, "error interrupt for an sram reset");
        spi_write(12'h004, 32'hF);

        // The release frame, then STATUS and a START at the minimum gap
        t_nwin[0] = 12'd2;
        write_entry(0);
        spi_write(12'h008, 32'h0002_5A01);
        spi_write(12'h009, 32'h0001_0004);
        dut.lanes[0].u_lane.pass_cycles = 60;
        dut.lanes[1].u_lane.pass_cycles = 60;
        mark_logs;
        spi_write(12'h002, 32'h0);
        expect_reg(12'h003, 32'h0000_0322, "STATUS after the sram reset ends");
        spi_write(12'h002, 32'h1);
        wait_idle(400);
        check_job(32'h0001_0004, 2, 8'h5A, 8'h02, "after sram reset");

        // sram reset while the peak search writes a record into the bridge:
        // the datapath reset waits for the record's last word, so the record
        // arrives whole, and the job ends with ERROR 2. The reset bit is
        // forced to place it inside the record.
        t_nwin[0] = 12'd3;
        write_entry(0);
        spi_write(12'h008, 32'h0001_7801);
        spi_write(12'h009, 32'h0000_0003);
        dut.lanes[0].u_lane.pass_cycles = 300;
        dut.lanes[1].u_lane.pass_cycles = 300;
        records_before = dut.u_usb.records;
        spi_write(12'h002, 32'h1);
        while (!(dut.rec_open === 1'b1 && dut.u_usb.header === 16'hA5C1))
            @(negedge clk_core);
        force dut.rst_sram_bit = 1'b1;
        force_cycle = core_cycle;
        @(posedge dut.dp_abort);
        #1;
        $display("sram reset inside a record: datapath reset %0d core cycles later", core_cycle - force_cycle);
        check(dut.u_usb.records - records_before == 1 && dut.u_usb.open_words == 0,
              "the record being written completes before the datapath reset");
        check(core_cycle - force_cycle <= 14, "datapath reset within 14 core cycles of the reset bit");
        release dut.rst_sram_bit;
        wait_idle(100);
        expect_reg(12'h003, 32'h0000_0322, "ERROR 2 for an sram reset inside a record");
        check_eq(dut.u_usb.bad_frames, 0, "no record cut by an sram reset inside a record");
        spi_write(12'h004, 32'hF);
        t_nwin[0] = 12'd2;
        write_entry(0);
        spi_write(12'h008, 32'h0002_5A01);
        spi_write(12'h009, 32'h0001_0004);
        dut.lanes[0].u_lane.pass_cycles = 60;
        dut.lanes[1].u_lane.pass_cycles = 60;

        // ---------------------------------------------------------------
        // Core reset alone, mid-job; the register port stays usable
        lanes_before = dut.lanes[0].u_lane.resets;
        spi_write(12'h002, 32'h1);
        wait_core(3000);
        spi_write(12'h002, 32'h100);
        expect_reg(12'h003, 32'h0000_2300, "core reset ends the job and clears its status");
        expect_reg(12'h000, 32'h4143_5131, "ID during core reset");
        spi_write(12'h00C, 32'h0BAD_F00D);
        expect_reg(12'h00C, 32'h0BAD_F00D, "write during core reset");
        spi_write(12'h00C, sig_lane);
        expect_reg(12'h009, 32'h0001_0004, "configuration kept through core reset");
        check_eq(dut.lanes[0].u_lane.resets - lanes_before, 1, "core reset resets the lanes");
        check(dut.u_sequencer.busy === 1'b0, "sequencer held in reset");
        spi_write(12'h002, 32'h101);
        wait_core(20);
        check(dut.u_sequencer.busy === 1'b0 && dut.rst_core_n === 1'b0, "START ignored while the core is in reset");
        expect_reg(12'h003, 32'h0000_A300, "START_IGNORED for a START in core reset");

        // The release frame, then STATUS and a START at the minimum gap
        mark_logs;
        spi_write(12'h002, 32'h0);
        expect_reg(12'h003, 32'h0000_A300, "STATUS after the core reset ends, accumulator clearing");
        spi_write(12'h002, 32'h1);
        wait_idle(400);
        check_job(32'h0001_0004, 2, 8'h5A, 8'h02, "after core reset, by SPI");

        // START in the same write that releases the core reset is ignored
        spi_write(12'h002, 32'h100);
        spi_write(12'h002, 32'h1);
        wait_core(20);
        expect_reg(12'h003, 32'h0000_A300, "START releasing the core reset is ignored");
        spi_write(12'h002, 32'h100);

        // START in the first control cycle after the core reset ends
        dut.lanes[0].u_lane.pass_cycles = 60;
        dut.lanes[1].u_lane.pass_cycles = 60;
        mark_logs;
        start_after_core_reset = 1'b1;
        spi_write(12'h002, 32'h0);
        wait_core(10);
        check(dut.u_sequencer.busy === 1'b1, "START taken in the first cycle after core reset");
        wait_idle(400);
        check_job(32'h0001_0004, 2, 8'h5A, 8'h02, "after core reset");

        // ---------------------------------------------------------------
        // STOP in each of the last control cycles of a job, START at once
        slot_stop_crossing;

        // ---------------------------------------------------------------
        // Column check with the jerk term. Both sums are multiples of 19, so
        // no entry meets an end of the range exactly, and the limit reads
        // |KCOL| + 19 |KJERK| <= 22,420. Each pair below sits one LSB inside
        // or outside it, and the four at KCOL +-22,402 each break one of the
        // four bounds alone. The large values land inside the range when a
        // product or sum of the check is kept in 32 to 39 bits, and KCOL
        // 19000 with KJERK -1000 passes on one side only.
        for (i = 0; i < 3; i = i + 1) begin
            t_nwin[i] = 12'd1;
            t_f0[i] = 48'h0123_4567_89AB + i * 48'h0100_0000_0000;
            t_fstep[i] = 48'h0000_1C00_0000;
            t_chirp[i] = 32'hFFFE_6B9A + i;
            t_sig0[i] = 32'hFFFF_FF00 + i;
            t_sigstep[i] = 32'h0000_0011;
            t_alpha0[i] = 32'hFFFF_E000 - i;
            t_astep[i] = 32'h0000_00AA;
            t_beta[i] = 32'h0000_0123 + i;
        end
        t_kcol[0] = 32'd19661;
        t_jchirp[0] = -32'sd257698;
        t_kjerk[0] = -32'sd98;
        t_kcol[2] = 32'd0;
        t_jchirp[2] = 32'h8000_0000;
        t_kjerk[2] = 32'd1181;
        write_entry(0);
        write_entry(1);
        write_entry(2);
        spi_write(12'h008, 32'h0002_6C01);
        spi_write(12'h009, 32'h0000_0004);
        dut.lanes[0].u_lane.pass_cycles = 60;
        dut.lanes[1].u_lane.pass_cycles = 60;

        column_case(32'd22420, 32'd0, 1'b1);
        column_case(32'd22421, 32'd0, 1'b0);
        column_case(-32'sd22420, 32'd0, 1'b1);
        column_case(-32'sd22421, 32'd0, 1'b0);
        column_case(32'd0, 32'd1180, 1'b1);
        column_case(32'd0, 32'd1181, 1'b0);
        column_case(32'd0, -32'sd1180, 1'b1);
        column_case(32'd0, -32'sd1181, 1'b0);
        column_case(32'd3420, 32'd1000, 1'b1);
        column_case(32'd3421, 32'd1000, 1'b0);
        column_case(32'd3420, 32'd1001, 1'b0);
        column_case(-32'sd3420, 32'd1000, 1'b1);
        column_case(-32'sd3421, 32'd1000, 1'b0);
        column_case(-32'sd3420, 32'd1001, 1'b0);
        column_case(32'd3420, -32'sd1000, 1'b1);
        column_case(32'd3421, -32'sd1000, 1'b0);
        column_case(32'd3420, -32'sd1001, 1'b0);
        column_case(-32'sd3420, -32'sd1000, 1'b1);
        column_case(-32'sd3421, -32'sd1000, 1'b0);
        column_case(-32'sd3420, -32'sd1001, 1'b0);
        column_case(32'd22401, 32'd1, 1'b1);
        column_case(32'd22402, 32'd1, 1'b0);
        column_case(-32'sd22401, -32'sd1, 1'b1);
        column_case(-32'sd22402, -32'sd1, 1'b0);
        column_case(-32'sd22401, 32'd1, 1'b1);
        column_case(-32'sd22402, 32'd1, 1'b0);
        column_case(32'd22401, -32'sd1, 1'b1);
        column_case(32'd22402, -32'sd1, 1'b0);
        column_case(32'd19661, 32'd98, 1'b1);
        column_case(-32'sd19661, -32'sd98, 1'b1);
        column_case(32'd19000, -32'sd1000, 1'b0);
        column_case(-32'sd19000, -32'sd1000, 1'b0);
        column_case(32'd0, 32'd11897416, 1'b0);
        column_case(32'd0, -32'sd11897416, 1'b0);
        column_case(32'd226050910, 32'd0, 1'b0);
        column_case(-32'sd226050910, 32'd0, 1'b0);
        column_case(32'd452101821, 32'd0, 1'b0);
        column_case(32'd904203641, 32'd0, 1'b0);
        column_case(32'd1808407283, 32'd0, 1'b0);
        column_case(32'd0, 32'd226050910, 1'b0);
        column_case(32'd0, -32'sd226050910, 1'b0);
        column_case(32'd0, 32'd452101821, 1'b0);
        column_case(32'd0, 32'd904203641, 1'b0);
        column_case(32'd0, 32'd1808407283, 1'b0);
        column_case(32'd0, 32'd23794833, 1'b0);
        column_case(32'd0, 32'd47589665, 1'b0);
        column_case(32'd0, 32'd95179331, 1'b0);
        column_case(32'd0, 32'd190358661, 1'b0);
        column_case(32'd0, 32'd380717323, 1'b0);
        column_case(32'd0, 32'd761434645, 1'b0);
        column_case(32'd0, 32'd1522869291, 1'b0);
        column_case(32'd0, -32'sd1522869291, 1'b0);
        column_case(32'h7FFF_FFFF, 32'd0, 1'b0);
        column_case(32'h8000_0000, 32'd0, 1'b0);
        column_case(32'd0, 32'h7FFF_FFFF, 1'b0);
        column_case(32'd0, 32'h8000_0000, 1'b0);
        column_case(32'h8000_0000, 32'h8000_0000, 1'b0);
        column_case(32'h7FFF_FFFF, 32'h8000_0000, 1'b0);

        // Entry 2 fails the check, and counts only when RATE_COUNT takes it in
        column_case(32'd3420, 32'd1000, 1'b1);
        spi_write(12'h008, 32'h0003_6C01);
        clears_before = dut.u_accum.clear_starts;
        spi_write(12'h002, 32'h1);
        wait_idle(100);
        expect_reg(12'h003, 32'h0000_0332, "ERROR 3 for entry 2 of three");
        check_eq(dut.u_accum.clear_starts, clears_before, "no clear for a failing last entry");
        t_kjerk[2] = 32'd1180;
        write_entry(2);
        mark_logs;
        spi_write(12'h002, 32'h1);
        wait_idle(100);
        expect_reg(12'h003, 32'h0000_0302, "three entries at the limit run");
        check_job(32'h0000_0004, 3, 8'h6C, 8'h02, "three jerk entries");
        t_kjerk[0] = 32'd1181;
        write_entry(0);
        spi_write(12'h002, 32'h1);
        wait_idle(100);
        expect_reg(12'h003, 32'h0000_0332, "ERROR 3 for entry 0 of three");
        spi_write(12'h004, 32'hF);

        release dut.slot_valid;

        // ---------------------------------------------------------------
        // Pin reset in the middle of a write frame: the frame is ignored
        tx[0] = 8'h00; tx[1] = 8'h09; tx[2] = 8'h12; tx[3] = 8'h34; tx[4] = 8'h56; tx[5] = 8'h78;
        spi_frame(12, 1'b1);
        rst_async_n = 1'b0;
        wait_core(5);
        rst_async_n = 1'b1;
        for (i = 0; i < 8; i = i + 1)
            tx[i] = 8'h09;
        spi_frame(60, 1'b0);
        check_eq(spi_writes_posted, 0, "frame across a pin reset ignored");
        expect_reg(12'h000, 32'h4143_5131, "read after a frame across a pin reset");

        // With data in the last rate-table entry, the first frame after a
        // pin reset reads it as 0 while the sweep runs
        for (i = 0; i < 16; i = i + 1)
            burst[i] = 32'h5A5A_A5A5 ^ i;
        spi_burst_write(12'h1F0, 16);
        spi_read(12'h1F1, value);
        check_eq(value, 32'h5A5A_A5A4, "last rate-table entry written before the pin reset");
        rst_async_n = 1'b0;
        wait_core(5);
        rst_async_n = 1'b1;
        unswept_reads = 0;
        @(posedge dut.rst_regs_n);
        spi_burst_read(12'h1F0, 16);
        n = 0;
        for (i = 0; i < 16; i = i + 1)
            if (burst[i] !== 32'd0) n = n + 1;
        check_eq(n, 0, "old entry reads 0 in the first frame after a pin reset");
        check(unswept_reads > 0, "that read was served before the sweep reached the word");

        // A write of the last entry in the first frame after a pin reset,
        // then a read-back. The write comes after the sweep has ended.
        rst_async_n = 1'b0;
        wait_core(5);
        rst_async_n = 1'b1;
        for (i = 0; i < 16; i = i + 1)
            burst[i] = 32'hC0DE_0000 + i * 32'h0101_0101;
        @(posedge dut.rst_regs_n);
        spi_burst_write(12'h1F0, 16);
        $display("first rate-table write %0d core cycles after the register reset, sweep 256", first_table_write);
        check(first_table_write > 256, "first-frame write after the sweep");
        spi_burst_read(12'h1F0, 16);
        n = 0;
        for (i = 0; i < 16; i = i + 1) begin
            pattern = 32'hC0DE_0000 + i * 32'h0101_0101;
            case (i)
                0:              pattern = pattern & 32'h0000_0FFF;
                2, 4:           pattern = pattern & 32'h0000_FFFF;
                14, 15:         pattern = 32'd0;
                default: ;
            endcase
            if (burst[i] !== pattern) n = n + 1;
        end
        check_eq(n, 0, "last entry written in the first frame reads back");
        check_eq(sweep_writes, 0, "no rate-table write while the sweep runs");

        check_eq(oe_errors, 0, "MISO released while CS is high");
        finish;
    end


endmodule

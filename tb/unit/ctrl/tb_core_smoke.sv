// acq_core with the real units: register port, sequencer, peak search and
// bridge wiring, through a bad job, a job on an invalid slot, a stopped job,
// an sram reset, a one-pass job and an sram reset with the bridge held full
`timescale 1ps/1ps
module tb_core_smoke;

    localparam CORE_HALF = 10173;
    localparam SRAM_HALF = 5086;
    localparam ADC_HALF  = 61035;
    localparam USB_HALF  = 7500;
    localparam SPI_HALF  = 81400;

    reg clk_core = 1'b0;
    reg clk_sram = 1'b0;
    reg clk_adc  = 1'b0;
    reg clk_usb  = 1'b0;
    always #(CORE_HALF) clk_core = ~clk_core;
    always #(SRAM_HALF) clk_sram = ~clk_sram;
    always #(ADC_HALF)  clk_adc  = ~clk_adc;
    always #(USB_HALF)  clk_usb  = ~clk_usb;

    reg rst_async_n = 1'b0;
    reg usb_txe_n = 1'b0;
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

    // SRAM that returns a fixed pattern five clk_sram cycles after each read
    reg  [35:0] sram_dq_i_q = 36'd0;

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
        .sram_dq_i_q  (sram_dq_i_q),
        .adc_i_q      (8'd0),
        .adc_q_q      (8'd0),
        .adc_ovr_q    (2'd0),
        .usb_d_o_d    (usb_d_o_d),
        .usb_d_oe_d   (usb_d_oe_d),
        .usb_wr_n_d   (usb_wr_n_d),
        .usb_txe_n_f  (usb_txe_n_f),
        .usb_rxf_n_q  (1'b1),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .spi_miso_oe  (spi_miso_oe),
        .irq_n        (irq_n)
    );

    always @(posedge clk_sram)
        sram_dq_i_q <= {4'd0, sram_a_d[7:0], 8'h11, sram_a_d[15:8], 8'hF3};

    integer passed = 0;
    integer failed = 0;

    task check_eq(input [63:0] got, input [63:0] want, input [8*64-1:0] what);
        begin
            if (got === want)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL at %0t ns: %0s: got %h, want %h", $time / 1000, what, got, want);
            end
        end
    endtask

    // Pin registers and the bridge chip. The chip moves TXE# just after a
    // rising edge, to the level that the test asks for, and takes the word
    // on the pins at an edge where usb_wr_n and its TXE# are low.
    reg [15:0] usb_d = 16'd0;
    reg        usb_d_oe = 1'b0;
    reg        usb_wr_n = 1'b1;
    reg        txe_pin = 1'b1;
    reg        usb_txe_n_f = 1'b1;
    wire       usb_take = usb_wr_n === 1'b0 && usb_d_oe === 1'b1 && txe_pin === 1'b0;

    always @(posedge clk_usb or negedge rst_async_n)
        if (!rst_async_n) begin
            usb_d_oe <= 1'b0;
            usb_wr_n <= 1'b1;
        end else begin
            usb_d    <= usb_d_o_d;
            usb_d_oe <= usb_d_oe_d;
            usb_wr_n <= usb_wr_n_d;
        end

    always @(posedge clk_usb)
        txe_pin <= #2000 usb_txe_n;

    always @(negedge clk_usb or negedge rst_async_n)
        if (!rst_async_n)
            usb_txe_n_f <= 1'b1;
        else
            usb_txe_n_f <= txe_pin;

    // Words taken by the chip. While TXE# is high no word is taken.
    reg [15:0] usb_words [0:255];
    integer    usb_count = 0;
    always @(posedge clk_usb)
        if (rst_async_n && usb_take) begin
            usb_words[usb_count & 255] <= usb_d;
            usb_count <= usb_count + 1;
        end

    // Records of the word stream, by header and checksum
    integer    rec_left = 0;
    reg [15:0] rec_sum = 16'd0;
    reg [15:0] rec_header = 16'd0;
    reg [15:0] rec_status = 16'd0;
    reg [15:0] rec_sequence = 16'd0;
    integer    rec_word = 0;
    integer    good_ends = 0;
    integer    good_candidates = 0;
    integer    bad_records = 0;
    always @(posedge clk_usb)
        if (rst_async_n && usb_take) begin
            if (rec_left == 0) begin
                rec_header = usb_d;
                rec_left = usb_d == 16'hA5C1 ? 12 : usb_d == 16'hA5C2 ? 6 : 1;
                rec_sum = 16'd0;
                rec_word = 0;
            end
            if (rec_word == 1)
                rec_sequence = usb_d;
            if (rec_word == 2)
                rec_status = usb_d;
            rec_sum = rec_sum + usb_d;
            rec_word = rec_word + 1;
            rec_left = rec_left - 1;
            if (rec_left == 0) begin
                if (rec_sum != 16'd0 || rec_header[15:4] != 12'hA5C)
                    bad_records = bad_records + 1;
                else if (rec_header == 16'hA5C1)
                    good_candidates = good_candidates + 1;
                else
                    good_ends = good_ends + 1;
            end
        end

    // The bridge never refuses a word inside a record, because its record
    // limit comes before its word limit. The abort's wait for a record
    // boundary rests on that.
    integer words_inside = 0;
    always @(posedge clk_core)
        if (dut.rst_core_n && dut.rec_open && dut.rec_valid && !dut.rec_ready)
            words_inside = words_inside + 1;

    // Core cycles at which RST_SRAM was last set and BUSY last fell
    integer core_cycle = 0;
    integer rst_sram_cycle = 0;
    integer busy_fall_cycle = 0;
    always @(posedge clk_core) core_cycle = core_cycle + 1;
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

    // SPI master, mode 0
    reg [7:0] tx [0:7];
    reg [7:0] rx [0:7];

    task spi_frame(input integer nbits);
        integer i;
        begin
            spi_cs_n = 1'b0;
            for (i = 0; i < nbits; i = i + 1) begin
                spi_mosi = tx[i / 8][7 - i % 8];
                #(SPI_HALF);
                rx[i / 8][7 - i % 8] = spi_miso;
                spi_sck = 1'b1;
                #(SPI_HALF);
                spi_sck = 1'b0;
            end
            #(SPI_HALF);
            spi_cs_n = 1'b1;
            #(2 * SPI_HALF);
        end
    endtask

    task spi_write(input [11:0] addr, input [31:0] data);
        begin
            tx[0] = {4'h0, addr[11:8]};
            tx[1] = addr[7:0];
            {tx[2], tx[3], tx[4], tx[5]} = data;
            spi_frame(48);
        end
    endtask

    reg [31:0] value;

    task spi_read(input [11:0] addr);
        begin
            tx[0] = {4'h8, addr[11:8]};
            tx[1] = addr[7:0];
            tx[2] = 8'h00;
            {tx[3], tx[4], tx[5], tx[6]} = 32'd0;
            spi_frame(56);
            value = {rx[3], rx[4], rx[5], rx[6]};
        end
    endtask

    task wait_core(input integer n);
        begin
            repeat (n) @(posedge clk_core);
        end
    endtask

    task wait_done(input integer max_polls);
        integer n;
        begin
            n = 0;
            spi_read(12'h003);
            while (value[0] && n < max_polls) begin
                wait_core(5000);
                spi_read(12'h003);
                n = n + 1;
            end
        end
    endtask

    // Job-end record at usb word index first
    task check_job_end(input integer first, input [15:0] job_status, input [31:0] passes,
                       input [8*32-1:0] what);
        reg [15:0] sum;
        integer k;
        begin
            check_eq(usb_words[first & 255], 16'hA5C2, {what, ": job-end record"});
            check_eq(usb_words[(first + 2) & 255], job_status, {what, ": job and status"});
            check_eq({usb_words[(first + 3) & 255], usb_words[(first + 4) & 255]}, passes, {what, ": passes"});
            sum = 16'd0;
            for (k = 0; k < 6; k = k + 1)
                sum = sum + usb_words[(first + k) & 255];
            check_eq(sum, 16'd0, {what, ": checksum"});
        end
    endtask

    integer words_before;
    integer fill;
    integer ends_before;
    integer candidates_before;

    initial begin
        #(100_000);
        rst_async_n = 1'b1;
        wait_core(2000);

        spi_read(12'h000);
        check_eq(value, 32'h4143_5131, "ID");
        spi_read(12'h003);
        check_eq(value, 32'h0000_0000, "STATUS after the power-up clear");

        // Bad job: the job-end record comes out of the bridge
        spi_write(12'h005, 32'h1);
        spi_write(12'h008, 32'h0000_3C00);
        spi_write(12'h009, 32'h0000_0001);
        words_before = usb_count;
        spi_write(12'h002, 32'h1);
        wait_done(50);
        check_eq(value, 32'h0000_0032, "ERROR 3");
        wait_core(200);
        check_eq(usb_count - words_before, 6, "one record for a bad job");
        check_job_end(words_before, 16'h3C32, 32'd0, "bad job");
        check_eq(irq_n, 1'b0, "job-done interrupt");
        spi_write(12'h004, 32'hF);

        // One PRN, one rate, one window at a = 0
        spi_write(12'h100, 32'd1);
        spi_write(12'h101, 32'h0);
        spi_write(12'h102, 32'h0);
        spi_write(12'h008, 32'h0001_3D00);
        spi_write(12'h009, 32'h0000_0040);

        // Slot 0 holds no snapshot yet
        words_before = usb_count;
        spi_write(12'h002, 32'h1);
        wait_done(50);
        check_eq(value, 32'h0000_0012, "ERROR 1");
        wait_core(200);
        check_eq(usb_count - words_before, 6, "one record for a job on an invalid slot");
        check_job_end(words_before, 16'h3D12, 32'd0, "invalid slot");
        spi_write(12'h004, 32'hF);

        // The remaining jobs search slot 0 as if a capture had filled it
        force dut.slot_valid = 2'b01;

        // Stopped a little way into the pass, which still finishes
        words_before = usb_count;
        spi_write(12'h002, 32'h1);
        wait_core(60000);
        spi_read(12'h003);
        check_eq(value & 32'h1, 32'h1, "busy in the pass");
        spi_write(12'h002, 32'h2);
        wait_done(400);
        check_eq(value, 32'h0000_0106, "ABORTED");
        spi_read(12'h020);
        check_eq(value, 32'd1, "PASS_COUNT after STOP");
        wait_core(200);
        check_eq(usb_count - words_before, 18, "candidate and job-end records after STOP");
        check_eq(usb_words[words_before & 255], 16'hA5C1, "candidate record after STOP");
        check_job_end(words_before + 12, 16'h3D06, 32'd1, "stopped job");
        spi_write(12'h004, 32'hF);

        // sram reset a little way into the pass
        words_before = usb_count;
        spi_write(12'h002, 32'h1);
        wait_core(60000);
        spi_write(12'h002, 32'h200);
        wait_done(50);
        check_eq(value, 32'h0000_0122, "ERROR 2");
        spi_write(12'h002, 32'h0);
        wait_core(200);
        check_eq(usb_count - words_before, 6, "one record after an sram reset");
        check_job_end(words_before, 16'h3D22, 32'd0, "sram reset");
        spi_write(12'h004, 32'hF);

        // The same job to its end
        words_before = usb_count;
        spi_write(12'h002, 32'h1);
        wait_done(400);
        check_eq(value, 32'h0000_0102, "DONE");
        spi_read(12'h020);
        check_eq(value, 32'd1, "PASS_COUNT");
        wait_core(200);
        check_eq(usb_count - words_before, 18, "candidate and job-end records");
        check_eq(usb_words[words_before & 255], 16'hA5C1, "candidate record");
        check_eq(usb_words[(words_before + 2) & 255], 16'h3D07, "candidate job and PRN");
        check_job_end(words_before + 12, 16'h3D02, 32'd1, "full job");

        // sram reset with the bridge held full. Bad jobs fill the bridge to
        // its 64 records, so PRN 1's candidate record waits in the peak
        // search, and the reset comes during PRN 2's pass.
        check_eq(bad_records, 0, "every record so far whole");
        usb_txe_n = 1'b1;
        wait_core(200);
        words_before = usb_count;
        ends_before = good_ends;
        candidates_before = good_candidates;
        spi_write(12'h008, 32'h0000_3C00);
        fill = 0;
        while (dut.u_usb.ends_full !== 1'b1 && fill < 80) begin
            spi_write(12'h002, 32'h1);
            wait_done(50);
            fill = fill + 1;
        end
        check_eq(dut.u_usb.ends_full, 1'b1, "bridge full of job-end records");
        spi_write(12'h008, 32'h0001_3E00);
        spi_write(12'h009, 32'h0000_0041);
        spi_write(12'h002, 32'h1);
        wait (dut.rec_valid === 1'b1 && dut.rec_ready === 1'b0);
        spi_read(12'h003);
        check_eq(value & 32'h1, 32'h1, "job running with PRN 1's record held");
        spi_write(12'h002, 32'h200);
        wait (dut.u_sequencer.busy === 1'b0 || core_cycle - rst_sram_cycle > 20000);
        wait_core(2);
        $display("sram reset with the bridge full: BUSY fell %0d core cycles after RST_SRAM",
                 busy_fall_cycle - rst_sram_cycle);
        check_eq(dut.u_sequencer.busy === 1'b0 && busy_fall_cycle > rst_sram_cycle &&
              busy_fall_cycle - rst_sram_cycle <= 1200, 1,
                 "BUSY falls within 1,200 core cycles of RST_SRAM, bridge full");
        spi_read(12'h003);
        check_eq(value, 32'h0000_0122, "ERROR 2 with the bridge full");
        check_eq(usb_count, words_before, "no word sent while TXE# is high");

        // Bridge and sram domain back: the job-end records of the bad jobs,
        // then the one of the aborted job with sequence number 0, and no
        // candidate record
        spi_write(12'h002, 32'h0);
        usb_txe_n = 1'b0;
        wait_core(40000);
        check_eq(good_ends - ends_before, fill + 1, "job-end records once the bridge sends");
        check_eq(good_candidates, candidates_before, "PRN 1's held candidate record lost in the abort");
        check_eq(bad_records, 0, "no cut record at the host");
        check_eq(rec_header, 16'hA5C2, "last record is the job end");
        check_eq(rec_sequence, 16'd0, "job end numbered 0 after the abort");
        check_eq(rec_status, 16'h3E22, "job end with ERROR 2");
        check_eq(words_inside, 0, "the bridge never refused a word inside a record");
        release dut.slot_valid;

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "smoke test failed");
        $finish;
    end

    initial begin
        #(200_000_000_000);
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule

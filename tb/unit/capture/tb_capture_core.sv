// acq_core with a short snapshot: capture registers, STATUS and IRQ bits,
// stamps, refusal during a job, clock loss, seen through the SPI port
`timescale 1ps/1ps
module tb_capture_core;

    localparam CORE_HALF = 10173;
    localparam SRAM_HALF = 5086;
    localparam ADC_HALF  = 61035;
    localparam USB_HALF  = 7500;
    localparam SPI_HALF  = 81400;
    localparam WORDS     = 32;

    reg clk_core = 1'b0;
    reg clk_sram = 1'b0;
    reg clk_adc  = 1'b0;
    reg clk_usb  = 1'b0;
    reg adc_running = 1'b1;
    always #(CORE_HALF) clk_core = ~clk_core;
    always #(SRAM_HALF) clk_sram = ~clk_sram;
    always #(ADC_HALF)  clk_adc  = adc_running ? ~clk_adc : 1'b0;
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

    // ADC input registers
    reg [7:0] adc_i_q = 8'd0;
    reg [7:0] adc_q_q = 8'd0;
    reg [1:0] adc_ovr_q = 2'd0;
    always @(posedge clk_adc) begin
        adc_i_q   <= $urandom;
        adc_q_q   <= $urandom;
        adc_ovr_q <= 2'd0;
    end

    acq_core #(.CAPTURE_WORDS(WORDS)) dut (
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
        .adc_i_q      (adc_i_q),
        .adc_q_q      (adc_q_q),
        .adc_ovr_q    (adc_ovr_q),
        .usb_d_o_d    (usb_d_o_d),
        .usb_d_oe_d   (usb_d_oe_d),
        .usb_wr_n_d   (usb_wr_n_d),
        .usb_txe_n_f  (1'b0),
        .usb_rxf_n_q  (1'b1),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .spi_miso_oe  (spi_miso_oe),
        .irq_n        (irq_n)
    );

    // Capture writes seen on the SRAM command
    integer writes [0:1];
    integer first_addr [0:1];
    initial begin
        writes[0] = 0;
        writes[1] = 0;
        first_addr[0] = -1;
        first_addr[1] = -1;
    end
    always @(posedge clk_sram)
        if (rst_async_n && !sram_ce_n_d && !sram_we_n_d) begin
            if (first_addr[sram_a_d[18]] < 0)
                first_addr[sram_a_d[18]] = sram_a_d;
            writes[sram_a_d[18]] = writes[sram_a_d[18]] + 1;
        end

    // Results
    integer passed = 0;
    integer failed = 0;

    task check(input cond, input string what);
        if (cond)
            passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL at %0t ns: %s", $time / 1000, what);
        end
    endtask

    // SPI master, mode 0
    reg [55:0] spi_out;
    reg [55:0] spi_in;

    task spi_frame(input integer nbits);
        integer k;
        begin
            spi_cs_n = 1'b0;
            #(SPI_HALF);
            for (k = nbits - 1; k >= 0; k = k - 1) begin
                spi_mosi = spi_out[k];
                #(SPI_HALF);
                spi_sck = 1'b1;
                spi_in = {spi_in[54:0], spi_miso};
                #(SPI_HALF);
                spi_sck = 1'b0;
            end
            #(SPI_HALF);
            spi_cs_n = 1'b1;
            #(4 * SPI_HALF);
        end
    endtask

    task spi_write(input [11:0] addr, input [31:0] data);
        begin
            spi_out = {8'h00, 4'd0, addr, data};
            spi_frame(48);
        end
    endtask

    reg [31:0] rd;
    task spi_read(input [11:0] addr);
        begin
            spi_out = {4'h8, addr[11:8], addr[7:0], 8'd0, 32'd0};
            spi_frame(56);
            rd = spi_in[31:0];
        end
    endtask

    task wait_us(input integer n);
        #(n * 1000000);
    endtask

    // Poll STATUS until CAPTURE_ACTIVE falls
    task wait_capture;
        integer polls;
        begin
            polls = 0;
            spi_read(12'h003);
            while (rd[11] && polls < 400) begin
                spi_read(12'h003);
                polls = polls + 1;
            end
            check(!rd[11], "capture ends within the poll limit");
        end
    endtask

    reg [31:0] stamp_lo, stamp_hi, count_lo, count_hi;

    initial begin
        #(1000000);
        rst_async_n = 1'b1;
        wait_us(20);

        // Reset values and configuration
        spi_read(12'h003);
        check(rd == 32'h0, "STATUS after reset, no slot valid, clock present");
        spi_read(12'h013);
        check(rd == 32'd48, "LOSS_CYCLES reset value");
        spi_read(12'h012);
        check(rd == 32'd4, "CAP_SHIFT reset value");
        spi_write(12'h011, 32'h0123_4567);
        spi_read(12'h011);
        check(rd == 32'h0123_4567, "IF_FREQ read back");
        spi_write(12'h005, 32'h6);

        // Capture into slot 0
        spi_write(12'h010, 32'h1);
        spi_read(12'h003);
        check(rd[11] && !rd[8], "ARM: CAPTURE_ACTIVE set, SLOT0_VALID clear");
        wait_capture();
        check(rd[8] && !rd[9] && !rd[14], "slot 0 valid after the capture");
        check(writes[0] == WORDS && first_addr[0] == 0, "slot 0 written from word 0, every word once");
        spi_read(12'h004);
        check(rd[2] && !rd[1], "IRQ_STATUS capture done");
        check(irq_n == 1'b0, "irq_n low for an enabled capture-done bit");
        spi_write(12'h004, 32'h4);
        spi_read(12'h004);
        check(rd[2] == 1'b0, "capture-done bit cleared by write 1");
        spi_read(12'h014);
        stamp_lo = rd;
        spi_read(12'h015);
        stamp_hi = rd;
        check(stamp_hi[31], "SLOT0_STAMP valid");
        spi_read(12'h018);
        count_lo = rd;
        spi_read(12'h019);
        count_hi = rd;
        check(count_hi[31], "SAMPLE_COUNT valid");
        check({count_hi[15:0], count_lo} > {stamp_hi[15:0], stamp_lo} + 48'd8 * WORDS,
              "SAMPLE_COUNT beyond the snapshot's last sample");

        // A job on slot 0: ARM of slot 0 is refused, slot 1 accepted
        spi_write(12'h100, 32'd1);
        spi_write(12'h008, 32'h0001_0500);
        spi_write(12'h009, 32'h0000_0001);
        spi_write(12'h002, 32'h1);
        spi_read(12'h003);
        check(rd[0] && rd[7:4] == 4'd0, "job on slot 0 running");
        spi_write(12'h010, 32'h1);
        spi_read(12'h003);
        check(rd[14] && !rd[11] && rd[8], "ARM slot 0 during its search refused, slot kept valid");
        spi_read(12'h015);
        check(rd == stamp_hi, "slot 0 stamp kept after the refusal");
        spi_write(12'h010, 32'h3);
        spi_read(12'h003);
        check(!rd[14] && rd[11], "ARM slot 1 during the job accepted");
        wait_capture();
        check(rd[8] && rd[9] && rd[0], "slot 1 valid while the job still runs");
        check(writes[1] == WORDS && first_addr[1] == 262144, "slot 1 written from word 262,144");
        spi_read(12'h017);
        check(rd[31], "SLOT1_STAMP valid");

        // End the job with a core reset; completed snapshots survive it
        spi_write(12'h002, 32'h100);
        spi_write(12'h002, 32'h0);
        wait_us(30);
        spi_read(12'h003);
        check(!rd[0] && rd[8] && rd[9], "core reset ends the job, slots stay valid");

        // Clock loss
        spi_write(12'h004, 32'hF);
        adc_running = 1'b0;
        wait_us(3);
        spi_read(12'h003);
        check(rd[10], "ADC_CLOCK_LOST while the clock is stopped");
        spi_read(12'h004);
        check(rd[1], "IRQ_STATUS clock lost");
        spi_read(12'h015);
        check(!rd[31], "SLOT0_STAMP invalid after the loss");
        spi_read(12'h018);
        spi_read(12'h019);
        check(!rd[31], "SAMPLE_COUNT invalid while the clock is lost");
        adc_running = 1'b1;
        wait_us(3);
        spi_read(12'h003);
        check(!rd[10] && rd[8] && rd[9], "clock back: ADC_CLOCK_LOST clear, slots still valid");

        // LOSS_CYCLES below the healthy toggle interval flags a running clock
        spi_write(12'h004, 32'hF);
        spi_write(12'h013, 32'd3);
        wait_us(2);
        spi_read(12'h004);
        check(rd[1], "LOSS_CYCLES 3 flags the running clock");
        spi_write(12'h013, 32'd48);
        spi_write(12'h004, 32'hF);
        wait_us(5);
        spi_read(12'h004);
        check(!rd[1], "LOSS_CYCLES 48 quiet again");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "capture core testbench failed");
        $finish;
    end

    initial begin
        #(80_000_000_000);
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule

// Top-level testbench: acq_top with the board around it
`timescale 1ps/1ps

// Hierarchical taps, overridden from the make fragment when the design changes
`ifndef TOPTB_ACCUM
 `define TOPTB_ACCUM dut.u_core.u_accum
`endif
`ifndef TOPTB_SRAM_CTRL
 `define TOPTB_SRAM_CTRL dut.u_core.u_sram_ctrl
`endif
`ifndef TOPTB_SCAN_READY
 `define TOPTB_SCAN_READY `TOPTB_ACCUM.s_ready
`endif
`ifndef TOPTB_DQ_OE
 `define TOPTB_DQ_OE (!dut.g_sram_dq[0].hiz_q)
`endif

`ifndef TOPTB_CAPTURE
 `define TOPTB_CAPTURE dut.u_core.u_capture
`endif
`ifndef TOPTB_LANE0
 `define TOPTB_LANE0 dut.u_core.lanes[0].u_lane
`endif
`ifndef TOPTB_LANE1
 `define TOPTB_LANE1 dut.u_core.lanes[1].u_lane
`endif

module tb_top (
    input  wire rst_n_pin,
    input  wire spi_sck,
    input  wire spi_cs_n,
    input  wire spi_mosi,
    input  wire [1:0] mark_slot_valid,
    output wire spi_miso,
    output wire irq_n,
    output reg  [63:0] sram_edges,
    output reg  [63:0] lane_wait_0,
    output reg  [63:0] lane_wait_1,
    output reg  [63:0] lane_wait_inner_0,
    output reg  [63:0] lane_wait_inner_1,
    output wire [47:0] held_stamp,
    output wire        held_stamp_ok
);

    import "DPI-C" function void toptb_core_tick();
    import "DPI-C" function void toptb_lane_request(input int lane, input int word, input int length);
    import "DPI-C" function void toptb_lane_data(input int lane, input longint data);
    import "DPI-C" function void toptb_lane_flush();
    import "DPI-C" function void toptb_pass_start(input int lane);
    import "DPI-C" function void toptb_scan(input int row, input int col, input longint cells_low,
                                            input int cells_high, input int first, input int last,
                                            input int dmax, input int dmin);

    // Board oscillator, 24.576 MHz
    reg osc_clk = 1'b0;
    always #20345 osc_clk = ~osc_clk;

    // ADC clock and data from the driver's pin model. The card launches each
    // word 1.0 to 8.0 ns after the falling edge and the input registers see the
    // clock 3.0 to 5.0 ns after the pin, so against this clock the word may
    // change from 4.0 ns before to 5.0 ns after the falling edge. The pins
    // carry the inverted word in that window.
    import "DPI-C" function longint toptb_adc_high_ps();
    import "DPI-C" function longint toptb_adc_low_ps();
    import "DPI-C" function int toptb_adc_word(input int in_reset);

    reg        adc_clk = 1'b0;
    reg [17:0] adc_pins = 18'd0;
    reg [17:0] adc_next = 18'd0;
    longint    adc_high_ps, adc_low_ps;
    integer    adc_word;

    initial begin
        #(toptb_adc_low_ps());
        forever begin
            adc_clk = 1'b1;
            adc_high_ps = toptb_adc_high_ps();
            #(adc_high_ps - 4000);
            adc_word = toptb_adc_word({31'd0, !`TOPTB_CAPTURE.rst_adc_n});
            adc_next = adc_word[17:0];
            adc_pins = ~adc_next;
            #4000;
            adc_clk = 1'b0;
            adc_low_ps = toptb_adc_low_ps();
            #5000;
            adc_pins = adc_next;
            #(adc_low_ps - 5000);
        end
    end

    // Backdoor slot valid. A job needs a valid slot, and a 200 ms capture costs
    // ten million core cycles, so the driver preloads the snapshot and then sets
    // the slot's valid bit here for one cycle; the capture logic keeps it after
    // the release.
    reg [1:0] slot_valid_next;
    always @(posedge `TOPTB_CAPTURE.clk_core)
        if (mark_slot_valid != 2'b00) begin
            slot_valid_next = `TOPTB_CAPTURE.slot_valid | mark_slot_valid;
            force `TOPTB_CAPTURE.slot_valid = slot_valid_next;
            @(posedge `TOPTB_CAPTURE.clk_core);
            release `TOPTB_CAPTURE.slot_valid;
        end

    // Pins
    wire        sram_clk;
    wire [18:0] sram_a;
    wire [35:0] sram_dq;
    wire        sram_ce_n, sram_we_n, sram_adv, sram_oe_n, sram_cen_n, sram_zz;
    wire [3:0]  sram_bw_n;
    wire        usb_clk;
    wire [15:0] usb_d;
    wire [1:0]  usb_be;
    wire        usb_txe_n, usb_rxf_n, usb_wr_n, usb_rd_n, usb_oe_n, usb_rst_n, usb_wakeup_n;
    wire        miso_pin;

    assign spi_miso = miso_pin;

    acq_top dut (
        .osc_clk      (osc_clk),
        .rst_n_pin    (rst_n_pin),
        .adc_clk      (adc_clk),
        .adc_i        (adc_pins[7:0]),
        .adc_q        (adc_pins[15:8]),
        .adc_ovr      (adc_pins[17:16]),
        .sram_clk     (sram_clk),
        .sram_a       (sram_a),
        .sram_dq      (sram_dq),
        .sram_ce_n    (sram_ce_n),
        .sram_we_n    (sram_we_n),
        .sram_adv     (sram_adv),
        .sram_oe_n    (sram_oe_n),
        .sram_bw_n    (sram_bw_n),
        .sram_cen_n   (sram_cen_n),
        .sram_zz      (sram_zz),
        .usb_clk      (usb_clk),
        .usb_d        (usb_d),
        .usb_be       (usb_be),
        .usb_txe_n    (usb_txe_n),
        .usb_rxf_n    (usb_rxf_n),
        .usb_wr_n     (usb_wr_n),
        .usb_rd_n     (usb_rd_n),
        .usb_oe_n     (usb_oe_n),
        .usb_rst_n    (usb_rst_n),
        .usb_wakeup_n (usb_wakeup_n),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (miso_pin),
        .irq_n        (irq_n)
    );

    toptb_zbt_sram sram (
        .clk        (sram_clk),
        .a          (sram_a),
        .dq         (sram_dq),
        .ce_n       (sram_ce_n),
        .we_n       (sram_we_n),
        .adv        (sram_adv),
        .oe_n       (sram_oe_n),
        .bw_n       (sram_bw_n),
        .cen_n      (sram_cen_n),
        .zz         (sram_zz),
        .fpga_drive (`TOPTB_DQ_OE)
    );

    toptb_usb_fifo usb (
        .usb_clk      (usb_clk),
        .usb_d        (usb_d),
        .usb_be       (usb_be),
        .usb_txe_n    (usb_txe_n),
        .usb_rxf_n    (usb_rxf_n),
        .usb_wr_n     (usb_wr_n),
        .usb_rd_n     (usb_rd_n),
        .usb_oe_n     (usb_oe_n),
        .usb_rst_n    (usb_rst_n),
        .usb_wakeup_n (usb_wakeup_n)
    );

    // Core cycles and the accumulator's scan stream
    always @(posedge `TOPTB_ACCUM.clk) begin
        toptb_core_tick();
        if (`TOPTB_ACCUM.s_valid && `TOPTB_SCAN_READY)
            toptb_scan({21'd0, `TOPTB_ACCUM.s_row}, {27'd0, `TOPTB_ACCUM.s_col},
                       `TOPTB_ACCUM.s_data[63:0], {24'd0, `TOPTB_ACCUM.s_data[71:64]},
                       {31'd0, `TOPTB_ACCUM.s_first}, {31'd0, `TOPTB_ACCUM.s_last},
                       {{26{`TOPTB_ACCUM.s_dmax[5]}}, `TOPTB_ACCUM.s_dmax},
                       {{26{`TOPTB_ACCUM.s_dmin[5]}}, `TOPTB_ACCUM.s_dmin});
    end

    // First update of each lane's pass, to measure how far the lanes are out of step
    reg [1:0] update_tag = 2'b00;
    reg [1:0] update_seen = 2'b00;
    integer accum_lane;
    always @(posedge `TOPTB_ACCUM.clk)
        for (accum_lane = 0; accum_lane < 2; accum_lane = accum_lane + 1)
            if (!`TOPTB_ACCUM.rst_n)
                update_seen[accum_lane] <= 1'b0;
            else if (`TOPTB_ACCUM.u_valid[accum_lane] && `TOPTB_ACCUM.u_ready[accum_lane]) begin
                if (!update_seen[accum_lane] || `TOPTB_ACCUM.u_tag[accum_lane] != update_tag[accum_lane])
                    toptb_pass_start(accum_lane);
                update_seen[accum_lane] <= 1'b1;
                update_tag[accum_lane] <= `TOPTB_ACCUM.u_tag[accum_lane];
            end

    // Lane read requests and the words delivered for them
    integer lane;
    always @(posedge `TOPTB_SRAM_CTRL.clk_core) begin
        if (!`TOPTB_SRAM_CTRL.rst_core_n || !`TOPTB_SRAM_CTRL.rst_sram_n)
            toptb_lane_flush();
        for (lane = 0; lane < 2; lane = lane + 1) begin
            if (`TOPTB_SRAM_CTRL.rq_valid[lane] && `TOPTB_SRAM_CTRL.rq_ready[lane])
                toptb_lane_request(lane, {13'd0, `TOPTB_SRAM_CTRL.rq_word[19 * lane +: 19]},
                                   {21'd0, `TOPTB_SRAM_CTRL.rq_len[11 * lane +: 11]});
            if (`TOPTB_SRAM_CTRL.rd_valid[lane] && `TOPTB_SRAM_CTRL.rd_ready[lane])
                toptb_lane_data(lane, {28'd0, `TOPTB_SRAM_CTRL.rd_data[36 * lane +: 36]});
        end
    end

    // The stamp that capture done will load, before SLOTn_STAMP shows it
    assign held_stamp = `TOPTB_CAPTURE.stamp_copy;
    assign held_stamp_ok = `TOPTB_CAPTURE.stamp_got;

    // SRAM clock edges, the time base of the load figures
    initial sram_edges = 64'd0;
    always @(posedge sram_clk)
        sram_edges <= sram_edges + 64'd1;

    // Core cycles in which a lane waits for SRAM data, in all and after a block's first word
    initial begin
        lane_wait_0 = 64'd0;
        lane_wait_1 = 64'd0;
        lane_wait_inner_0 = 64'd0;
        lane_wait_inner_1 = 64'd0;
    end
    always @(posedge `TOPTB_SRAM_CTRL.clk_core) begin
        if (`TOPTB_LANE0.need_word && !`TOPTB_SRAM_CTRL.rd_valid[0]) begin
            lane_wait_0 <= lane_wait_0 + 64'd1;
            if (`TOPTB_LANE0.frontend.sample_index != 11'd0)
                lane_wait_inner_0 <= lane_wait_inner_0 + 64'd1;
        end
        if (`TOPTB_LANE1.need_word && !`TOPTB_SRAM_CTRL.rd_valid[1]) begin
            lane_wait_1 <= lane_wait_1 + 64'd1;
            if (`TOPTB_LANE1.frontend.sample_index != 11'd0)
                lane_wait_inner_1 <= lane_wait_inner_1 + 64'd1;
        end
    end

endmodule

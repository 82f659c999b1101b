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
`ifndef TOPTB_PLL
 `define TOPTB_PLL dut.u_pll
`endif
`ifndef TOPTB_CORE
 `define TOPTB_CORE dut.u_core
`endif

module tb_top (
    input  wire rst_n_pin,
    input  wire spi_sck,
    input  wire spi_cs_n,
    input  wire spi_mosi,
    input  wire [1:0] mark_slot_valid,
    input  wire lock_drop,
    input  wire [1:0] unlock_mode,
    input  wire release_watch,
    output wire spi_miso,
    output wire irq_n,
    output reg  [63:0] sram_edges,
    output reg  [63:0] lane_wait_0,
    output reg  [63:0] lane_wait_1,
    output reg  [63:0] lane_wait_inner_0,
    output reg  [63:0] lane_wait_inner_1,
    output wire [47:0] held_stamp,
    output wire        held_stamp_ok,
    output wire        miso_driven,
    output reg  [63:0] fwd_edges,
    output reg  [63:0] fwd_swallowed,
    output wire        usb_reset_n,
    output wire        usb_stream_n,
    output wire        usb_released,
    output wire        usb_write_n,
    output reg  [63:0] usb_edges,
    output reg  [63:0] usb_edge_ps,
    output reg  [63:0] usb_reset_fall_ps,
    output reg  [63:0] usb_reset_edge_ps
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
    import "DPI-C" function int toptb_adc_running();

    reg        adc_clk = 1'b0;
    reg [17:0] adc_pins = 18'd0;
    reg [17:0] adc_next = 18'd0;
    longint    adc_high_ps, adc_low_ps;
    integer    adc_word;

    initial begin
        #(toptb_adc_low_ps());
        forever begin
            while (toptb_adc_running() == 0)
                #10000;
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

`ifndef TOPTB_NO_BOARD_TAPS
    // PLL lock, dropped by the driver while the PLL's outputs run on
    always @(lock_drop)
        `TOPTB_PLL.lock_lost = lock_drop;
    always @(unlock_mode)
        `TOPTB_PLL.unlock_mode = unlock_mode;

    // Release order. The edges of each clock are counted from the rise of
    // rst_async_n, or of the reset that a step waits for, and each step is
    // reported once with the number of the edge that made it. A flop here
    // sees the values from before the edge, so a level that an edge set is
    // reported at the next edge with the count of the one before.
    import "DPI-C" function void toptb_release_step(input int step, input int count);
    import "DPI-C" function void toptb_port_sample(input int after_release, input int faults);

    wire rst_async_n = dut.rst_async_n;
    wire clk_core    = dut.clk_core;
    wire clk_sram    = dut.clk_sram;
    wire rst_regs_n  = `TOPTB_CORE.rst_regs_n;
    wire rst_core_n  = `TOPTB_CORE.rst_core_n;
    wire rst_dp_n    = `TOPTB_CORE.rst_dp_n;
    wire rst_adc_n   = `TOPTB_CORE.rst_adc_n;

    // Pad drivers. Verilator resolves no high impedance at the pins, so a pad
    // counts as released when its tristate input is set.
    wire [35:0] dq_hiz;
    wire [17:0] usb_hiz = dut.usb_pads_hiz;
    wire        miso_hiz = dut.u_miso.T;
    assign miso_driven = !miso_hiz;

    // usb domain resets and bridge pins, with the time of the last usb_clk edge
    assign usb_reset_n  = `TOPTB_CORE.rst_usb_n;
    assign usb_stream_n = `TOPTB_CORE.u_usb.rst_n;
    assign usb_released = &usb_hiz[15:0];
    assign usb_write_n  = usb_wr_n;
    initial begin
        usb_edges = 64'd0;
        usb_edge_ps = 64'd0;
        usb_reset_fall_ps = 64'd0;
        usb_reset_edge_ps = 64'd0;
    end

    // The first rising edge after rst_usb_n falls takes the word that was on
    // the pins when the reset came. Later words of the record are the finish.
    always @(posedge usb_clk) begin
        usb_edges <= usb_edges + 64'd1;
        usb_edge_ps <= $time;
        if (usb_reset_fall_ps > usb_edge_ps)
            usb_reset_edge_ps <= $time;
    end
    always @(negedge `TOPTB_CORE.rst_usb_n)
        usb_reset_fall_ps <= $time;
    genvar dq_bit;
    generate
        for (dq_bit = 0; dq_bit < 36; dq_bit = dq_bit + 1) begin : g_dq_hiz
            assign dq_hiz[dq_bit] = dut.g_sram_dq[dq_bit].hiz_q;
        end
    endgenerate

    reg [15:0] core_count = 16'd0, sram_count = 16'd0, usb_count = 16'd0, adc_count = 16'd0;
    reg [15:0] sram_after_dp = 16'd0, usb_after_core = 16'd0, core_after_adc = 16'd0;

    always @(posedge clk_core or negedge rst_async_n)
        if (!rst_async_n) core_count <= 16'd0;
        else if (~&core_count) core_count <= core_count + 16'd1;
    always @(posedge clk_sram or negedge rst_async_n)
        if (!rst_async_n) sram_count <= 16'd0;
        else if (~&sram_count) sram_count <= sram_count + 16'd1;
    always @(posedge usb_clk or negedge rst_async_n)
        if (!rst_async_n) usb_count <= 16'd0;
        else if (~&usb_count) usb_count <= usb_count + 16'd1;
    always @(posedge adc_clk or negedge rst_async_n)
        if (!rst_async_n) adc_count <= 16'd0;
        else if (~&adc_count) adc_count <= adc_count + 16'd1;
    always @(posedge clk_sram or negedge rst_dp_n)
        if (!rst_dp_n) sram_after_dp <= 16'd0;
        else if (~&sram_after_dp) sram_after_dp <= sram_after_dp + 16'd1;
    always @(posedge usb_clk or negedge rst_core_n)
        if (!rst_core_n) usb_after_core <= 16'd0;
        else if (~&usb_after_core) usb_after_core <= usb_after_core + 16'd1;
    always @(posedge clk_core or negedge rst_adc_n)
        if (!rst_adc_n) core_after_adc <= 16'd0;
        else if (~&core_after_adc) core_after_adc <= core_after_adc + 16'd1;

    // Core steps
    reg [7:0] core_seen = 8'd0;
    reg       clear_seen = 1'b0;
    always @(posedge clk_core or negedge rst_async_n)
        if (!rst_async_n) begin
            core_seen  <= 8'd0;
            clear_seen <= 1'b0;
        end else begin
            if (!core_seen[0] && rst_regs_n) begin
                core_seen[0] <= 1'b1;
                toptb_release_step(0, {16'd0, core_count});
            end
            if (!core_seen[1] && rst_core_n) begin
                core_seen[1] <= 1'b1;
                toptb_release_step(1, {16'd0, core_count});
            end
            if (!core_seen[2] && rst_dp_n) begin
                core_seen[2] <= 1'b1;
                toptb_release_step(2, {16'd0, core_count});
            end
            if (!core_seen[3] && `TOPTB_CORE.ctl_phase) begin
                core_seen[3] <= 1'b1;
                toptb_release_step(3, {16'd0, core_count});
            end
            if (!core_seen[4] && `TOPTB_CORE.adc_clock_lost) begin
                core_seen[4] <= 1'b1;
                toptb_release_step(4, {16'd0, core_count});
            end
            if (!core_seen[5] && `TOPTB_CORE.u_regs.irq_status[1]) begin
                core_seen[5] <= 1'b1;
                toptb_release_step(5, {16'd0, core_count});
            end
            if (!core_seen[6] && rst_regs_n && !`TOPTB_CORE.u_regs.sweeping) begin
                core_seen[6] <= 1'b1;
                toptb_release_step(6, {16'd0, core_count});
            end
            if (`TOPTB_CORE.clearing)
                clear_seen <= 1'b1;
            if (!core_seen[7] && clear_seen && !`TOPTB_CORE.clearing) begin
                core_seen[7] <= 1'b1;
                toptb_release_step(7, {16'd0, core_count});
            end
        end

    // SRAM steps
    reg [2:0] sram_seen = 3'd0;
    always @(posedge clk_sram or negedge rst_async_n)
        if (!rst_async_n)
            sram_seen <= 3'd0;
        else begin
            if (!sram_seen[0] && `TOPTB_CORE.rst_sram_n) begin
                sram_seen[0] <= 1'b1;
                toptb_release_step(8, {16'd0, sram_count});
            end
            if (!sram_seen[1] && `TOPTB_SRAM_CTRL.rst_n) begin
                sram_seen[1] <= 1'b1;
                toptb_release_step(9, {16'd0, sram_after_dp});
            end
            if (!sram_seen[2] && rst_dp_n && !sram_oe_n) begin
                sram_seen[2] <= 1'b1;
                toptb_release_step(10, {16'd0, sram_after_dp});
            end
        end

    // USB steps
    reg [3:0] usb_seen = 4'd0;
    always @(posedge usb_clk or negedge rst_async_n)
        if (!rst_async_n)
            usb_seen <= 4'd0;
        else begin
            if (!usb_seen[0] && `TOPTB_CORE.rst_usb_n) begin
                usb_seen[0] <= 1'b1;
                toptb_release_step(11, {16'd0, usb_count});
            end
            if (!usb_seen[1] && `TOPTB_CORE.u_usb.rst_n) begin
                usb_seen[1] <= 1'b1;
                toptb_release_step(12, {16'd0, usb_after_core});
            end
            if (!usb_seen[2] && `TOPTB_CORE.u_usb.keep_rst_n) begin
                usb_seen[2] <= 1'b1;
                toptb_release_step(13, {16'd0, usb_after_core});
            end
            if (!usb_seen[3] && rst_core_n && !usb_hiz[0]) begin
                usb_seen[3] <= 1'b1;
                toptb_release_step(14, {16'd0, usb_after_core});
            end
        end

    // ADC steps. The tagged push happens on the edge it is seen before.
    reg [2:0] adc_seen = 3'd0;
    reg       fifo_read_seen = 1'b0;
    always @(posedge adc_clk or negedge rst_async_n)
        if (!rst_async_n)
            adc_seen <= 3'd0;
        else begin
            if (!adc_seen[0] && rst_adc_n) begin
                adc_seen[0] <= 1'b1;
                toptb_release_step(15, {16'd0, adc_count});
            end
            if (!adc_seen[1] && `TOPTB_CAPTURE.u_fifo.w_rst_n) begin
                adc_seen[1] <= 1'b1;
                toptb_release_step(16, {16'd0, adc_count});
            end
            if (!adc_seen[2] && `TOPTB_CAPTURE.u_adc.push && `TOPTB_CAPTURE.u_adc.first) begin
                adc_seen[2] <= 1'b1;
                toptb_release_step(17, {16'd0, adc_count} + 32'd1);
            end
        end
    always @(posedge clk_core or negedge rst_async_n)
        if (!rst_async_n)
            fifo_read_seen <= 1'b0;
        else if (!fifo_read_seen && `TOPTB_CAPTURE.u_fifo.r_rst_n) begin
            fifo_read_seen <= 1'b1;
            toptb_release_step(18, {16'd0, core_after_adc});
        end

    // Ports in reset, by rule: CE# and WE# high, OE# high, address 0 once
    // clk_sram has run, ADV, CEN# and ZZ low, DQ released, usb_d and usb_be
    // released, usb_wr_n high, the other bridge strobes high, usb_rst_n
    // following the pin, MISO released, irq_n high, BW# high
    function automatic int reset_faults(input bit with_address);
        int faults;
        faults = 0;
        if (!(sram_ce_n && sram_we_n)) faults = faults | 1;
        if (!(&sram_bw_n)) faults = faults | 2048;
        if (!sram_oe_n) faults = faults | 2;
        if (with_address && sram_a != 19'd0) faults = faults | 4;
        if (sram_adv || sram_cen_n || sram_zz) faults = faults | 8;
        if (!(&dq_hiz)) faults = faults | 16;
        if (!(&usb_hiz)) faults = faults | 32;
        if (!usb_wr_n) faults = faults | 64;
        if (!(usb_rd_n && usb_oe_n && usb_wakeup_n)) faults = faults | 128;
        if (usb_rst_n != rst_n_pin) faults = faults | 256;
        if (!miso_hiz) faults = faults | 512;
        if (!irq_n) faults = faults | 1024;
        return faults;
    endfunction

    // Ports after the release, until the driver closes the watch before the
    // first access: the same rules with OE# and BW# low and usb_d driven once their
    // steps have come, usb_rst_n high and MISO released while CS is high
    function automatic int release_faults();
        int faults;
        faults = 0;
        if (!(sram_ce_n && sram_we_n)) faults = faults | 1;
        if (sram_seen[2] && (|sram_bw_n)) faults = faults | 2048;
        if (sram_seen[2] && sram_oe_n) faults = faults | 2;
        if (sram_since_reset >= 16'd2 && sram_a != 19'd0) faults = faults | 4;
        if (sram_adv || sram_cen_n || sram_zz) faults = faults | 8;
        if (!(&dq_hiz)) faults = faults | 16;
        if (usb_seen[3] && (|usb_hiz)) faults = faults | 32;
        if (!usb_wr_n) faults = faults | 64;
        if (!(usb_rd_n && usb_oe_n && usb_wakeup_n)) faults = faults | 128;
        if (!usb_rst_n) faults = faults | 256;
        if (spi_cs_n && !miso_hiz) faults = faults | 512;
        if (!irq_n) faults = faults | 1024;
        return faults;
    endfunction

    // clk_sram edges since rst_async_n last fell, counted on through the
    // release, so sram_a is checked only once clk_sram has run after a stop
    reg [15:0] sram_since_reset = 16'd0;
    always @(negedge rst_async_n)
        sram_since_reset = 16'd0;
    always @(posedge clk_sram)
        if (~&sram_since_reset)
            sram_since_reset = sram_since_reset + 16'd1;

    // The asynchronous presets act within the pads' 3.5 ns, then every
    // sram_clk edge is sampled, the address from the second edge on. A 10 ns
    // grid samples them as well, so a reset with the PLL outputs stopped is
    // seen too.
    import "DPI-C" function void toptb_cause_sample(input int faults);
    import "DPI-C" function void toptb_reset_pin_change(input int pin);
    reg [15:0] reset_edges = 16'd0;
    reg        presets_settled = 1'b0;
    always @(negedge rst_async_n) begin
        presets_settled = 1'b0;
        #5000;
        presets_settled = !rst_async_n;
        while (!rst_async_n) begin
            toptb_port_sample(0, reset_faults(sram_since_reset >= 16'd2));
            toptb_cause_sample({30'd0, !rst_n_pin && !`TOPTB_CORE.u_regs.cause_pin,
                                !dut.pll_lock && !`TOPTB_CORE.u_regs.cause_lock});
            #10000;
        end
    end
    always @(posedge rst_async_n)
        presets_settled = 1'b0;
    initial begin
        #5000;
        presets_settled = !rst_async_n;
    end

    // Any change of a control output in reset once the presets have acted,
    // by pin: 0 CE#, 1 WE#, 2 OE#, 3 BW#, 4 ADV, CEN# or ZZ, 5 sram_dq drive,
    // 6 usb_d drive, 7 usb_wr_n, 8 other bridge strobes, 9 MISO drive,
    // 10 irq_n, 11 sram_a to a value other than 0
    always @(sram_ce_n)    if (presets_settled) toptb_reset_pin_change(0);
    always @(sram_we_n)    if (presets_settled) toptb_reset_pin_change(1);
    always @(sram_oe_n)    if (presets_settled) toptb_reset_pin_change(2);
    always @(sram_bw_n)    if (presets_settled) toptb_reset_pin_change(3);
    always @(sram_adv or sram_cen_n or sram_zz) if (presets_settled) toptb_reset_pin_change(4);
    always @(dq_hiz)       if (presets_settled) toptb_reset_pin_change(5);
    always @(usb_hiz)      if (presets_settled) toptb_reset_pin_change(6);
    always @(usb_wr_n)     if (presets_settled) toptb_reset_pin_change(7);
    always @(usb_rd_n or usb_oe_n or usb_wakeup_n) if (presets_settled) toptb_reset_pin_change(8);
    always @(miso_hiz)     if (presets_settled) toptb_reset_pin_change(9);
    always @(irq_n)        if (presets_settled) toptb_reset_pin_change(10);
    always @(sram_a)       if (presets_settled && sram_a != 19'd0) toptb_reset_pin_change(11);

    // Rising edges of clk_fwd, and those that follow a low time shorter than
    // the ODDR's pad delay, which swallows them
    time fwd_fell = 0;
    initial begin
        fwd_edges = 64'd0;
        fwd_swallowed = 64'd0;
    end
    always @(posedge `TOPTB_PLL.CLKOS2) begin
        fwd_edges <= fwd_edges + 64'd1;
        if ($time - fwd_fell < 64'd3500)
            fwd_swallowed <= fwd_swallowed + 64'd1;
    end
    always @(negedge `TOPTB_PLL.CLKOS2)
        fwd_fell = $time;
    always @(posedge sram_clk) begin
        if (rst_async_n) begin
            reset_edges <= 16'd0;
            if (release_watch)
                toptb_port_sample(1, release_faults());
        end else begin
            if (~&reset_edges)
                reset_edges <= reset_edges + 16'd1;
            if (presets_settled)
                toptb_port_sample(0, reset_faults(reset_edges >= 16'd2));
        end
    end
`else
    assign miso_driven = 1'b0;
    assign usb_reset_n = 1'b1;
    assign usb_stream_n = 1'b1;
    assign usb_released = 1'b0;
    assign usb_write_n = usb_wr_n;
    initial begin
        usb_edges = 64'd0;
        usb_edge_ps = 64'd0;
        usb_reset_fall_ps = 64'd0;
        usb_reset_edge_ps = 64'd0;
        fwd_edges = 64'd0;
        fwd_swallowed = 64'd0;
    end
`endif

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

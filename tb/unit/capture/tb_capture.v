// Capture path with the SRAM controller and the reset structure of acq_core
module tb_capture #(
    parameter [17:0] WORDS = 18'd64
) (
    input         clk_core,
    input         clk_sram,
    input         clk_adc,
    input         rst_pin_n,
    input         rst_core_bit,
    input         rst_sram_bit,
    input         rst_adc_bit,

    input         arm,
    input         arm_slot,
    input  [31:0] if_freq,
    input  [3:0]  cap_shift,
    input  [7:0]  loss_cycles,
    input         search_busy,
    input         search_slot,

    // ADC pins, registered here as in the I/O cells
    input  [7:0]  adc_i,
    input  [7:0]  adc_q,
    input  [1:0]  adc_ovr,

    input  [1:0]  rq_valid,
    output [1:0]  rq_ready,
    input  [37:0] rq_word,
    input  [21:0] rq_len,
    output [1:0]  rd_valid,

    output        ctl_phase,
    output [18:0] sram_a_d,
    output        sram_we_n_d,
    output        sram_ce_n_d,
    output [35:0] sram_dq_o_d,
    output        sram_dq_oe_d,
    output        cw_valid,
    output        cw_ready,
    output [18:0] cw_word,
    output        cw_last_done,

    output [1:0]  slot_valid,
    output        clock_lost,
    output        capture_active,
    output        capture_refused,
    output [1:0]  stamp_valid,
    output [47:0] slot0_stamp,
    output [47:0] slot1_stamp,
    output        sample_count_valid,
    output [47:0] sample_count,
    output        lost_event,
    output        done_event
);

    // Resets as in acq_core
    wire rst_regs_n, rst_core_n, rst_sram_n, rst_adc_n;
    acq_reset_sync u_rst_regs (.clk(clk_core), .rst_async_n(rst_pin_n), .rst_n(rst_regs_n));
    acq_reset_sync u_rst_core (.clk(clk_core), .rst_async_n(rst_pin_n & ~rst_core_bit), .rst_n(rst_core_n));
    acq_reset_sync u_rst_sram (.clk(clk_sram), .rst_async_n(rst_pin_n & ~rst_sram_bit), .rst_n(rst_sram_n));
    acq_reset_sync u_rst_adc (.clk(clk_adc), .rst_async_n(rst_pin_n & ~rst_adc_bit), .rst_n(rst_adc_n));

    // Control phase, high in the first cycle after reset's second cycle
    reg phase;
    always @(posedge clk_core or negedge rst_regs_n)
        if (!rst_regs_n)
            phase <= 1'b0;
        else
            phase <= ~phase;
    assign ctl_phase = phase;

    reg [7:0] adc_i_q, adc_q_q;
    reg [1:0] adc_ovr_q;
    always @(posedge clk_adc) begin
        adc_i_q   <= adc_i;
        adc_q_q   <= adc_q;
        adc_ovr_q <= adc_ovr;
    end

    wire [35:0] cw_data;
    wire        cw_last;

    // trace events, not checked here
    /* verilator lint_off UNUSEDSIGNAL */
    wire trace_back, trace_start, trace_slot, trace_done_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    acq_capture #(.WORDS(WORDS)) u_capture (
        .clk_adc            (clk_adc),
        .rst_adc_n          (rst_adc_n),
        .rst_async_n        (rst_pin_n),
        .adc_i              (adc_i_q),
        .adc_q              (adc_q_q),
        .adc_ovr            (adc_ovr_q),
        .clk_core           (clk_core),
        .rst_regs_n         (rst_regs_n),
        .rst_core_n         (rst_core_n),
        .ctl_phase          (ctl_phase),
        .core_reset         (rst_core_bit),
        .adc_reset          (rst_adc_bit),
        .sram_reset         (rst_sram_bit),
        .arm                (arm),
        .arm_slot           (arm_slot),
        .if_freq            (if_freq),
        .cap_shift          (cap_shift),
        .loss_cycles        (loss_cycles),
        .search_busy        (search_busy),
        .search_slot        (search_slot),
        .cw_valid           (cw_valid),
        .cw_ready           (cw_ready),
        .cw_word            (cw_word),
        .cw_data            (cw_data),
        .cw_last            (cw_last),
        .clk_sram           (clk_sram),
        .rst_sram_n         (rst_sram_n),
        .cw_last_done       (cw_last_done),
        .slot_valid         (slot_valid),
        .clock_lost         (clock_lost),
        .capture_active     (capture_active),
        .capture_refused    (capture_refused),
        .stamp_valid        (stamp_valid),
        .slot0_stamp        (slot0_stamp),
        .slot1_stamp        (slot1_stamp),
        .sample_count_valid (sample_count_valid),
        .sample_count       (sample_count),
        .lost_event         (lost_event),
        .done_event         (done_event),
        .back_event         (trace_back),
        .start_event        (trace_start),
        .capture_slot       (trace_slot),
        .done_valid         (trace_done_valid)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    acq_sram_ctrl u_sram_ctrl (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .clk_sram     (clk_sram),
        .rst_sram_n   (rst_sram_n),
        .rq_valid     (rq_valid),
        .rq_ready     (rq_ready),
        .rq_word      (rq_word),
        .rq_len       (rq_len),
        .rd_valid     (rd_valid),
        .rd_ready     (2'b11),
        .rd_data      (),
        .cw_valid     (cw_valid),
        .cw_ready     (cw_ready),
        .cw_word      (cw_word),
        .cw_data      (cw_data),
        .cw_last      (cw_last),
        .cw_last_done (cw_last_done),
        .sram_a_d     (sram_a_d),
        .sram_we_n_d  (sram_we_n_d),
        .sram_ce_n_d  (sram_ce_n_d),
        .sram_adv_d   (),
        .sram_bw_n_d  (),
        .sram_oe_n_d  (),
        .sram_dq_o_d  (sram_dq_o_d),
        .sram_dq_oe_d (sram_dq_oe_d),
        .sram_dq_i_q  (36'd0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule

// Behavioural SRAM controller for the control tests: serves no lane, drops
// capture words and counts its resets
module acq_sram_ctrl (
    input         clk_core,
    input         rst_core_n,
    input         clk_sram,
    input         rst_sram_n,
    input  [1:0]  rq_valid,
    output [1:0]  rq_ready,
    input  [37:0] rq_word,
    input  [21:0] rq_len,
    output [1:0]  rd_valid,
    input  [1:0]  rd_ready,
    output [71:0] rd_data,
    input         cw_valid,
    output        cw_ready,
    input  [18:0] cw_word,
    input  [35:0] cw_data,
    input         cw_last,
    output        cw_last_done,
    output [18:0] sram_a_d,
    output        sram_we_n_d,
    output        sram_ce_n_d,
    output        sram_adv_d,
    output [3:0]  sram_bw_n_d,
    output        sram_oe_n_d,
    output [35:0] sram_dq_o_d,
    output        sram_dq_oe_d,
    input  [35:0] sram_dq_i_q
);
    integer core_resets = 0;
    integer sram_resets = 0;
    integer cw_seen = 0;
    always @(negedge rst_core_n) core_resets = core_resets + 1;
    always @(negedge rst_sram_n) sram_resets = sram_resets + 1;
    always @(posedge clk_sram) if (cw_valid !== 1'b0) cw_seen = cw_seen + 1;

    assign rq_ready     = 2'b00;
    assign rd_valid     = 2'b00;
    assign rd_data      = 72'd0;
    // Capture words are taken and dropped, and no write reaches the pads, so a
    // capture never reports done. It then stays active until a reset fails it.
    assign cw_ready     = rst_core_n & rst_sram_n;
    assign cw_last_done = 1'b0;
    assign sram_a_d     = 19'd0;
    assign sram_we_n_d  = 1'b1;
    assign sram_ce_n_d  = 1'b1;
    assign sram_adv_d   = 1'b0;
    assign sram_bw_n_d  = 4'hF;
    assign sram_oe_n_d  = 1'b1;
    assign sram_dq_o_d  = 36'd0;
    assign sram_dq_oe_d = 1'b0;
endmodule

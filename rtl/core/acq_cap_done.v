// Last-word watcher on the SRAM command stream (clk_sram)
//
// The SRAM controller offers no write acknowledge, so we watch the command it
// hands to the output registers. A write to the last word of either slot
// reaches the pins one cycle later and its data is taken by the SRAM two
// cycles after that, so the done toggle flips four cycles after the command
// is seen, when the word is in the SRAM.
module acq_cap_done #(
    parameter [17:0] WORDS = 18'd204800
) (
    input        clk,
    input        rst_n,
    input        we_n,
    input        ce_n,
    input [18:0] addr,
    output reg   done_toggle
);

    localparam [17:0] LAST_WORD = WORDS - 18'd1;

    // The slot bit is left out, the core knows which slot it captures
    /* verilator lint_off UNUSEDSIGNAL */
    wire slot_bit = addr[18];
    /* verilator lint_on UNUSEDSIGNAL */
    wire hit = ~we_n & ~ce_n & (addr[17:0] == LAST_WORD);

    reg [3:0] delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay       <= 4'd0;
            done_toggle <= 1'b0;
        end else begin
            delay <= {delay[2:0], hit};
            if (delay[3])
                done_toggle <= ~done_toggle;
        end
    end

endmodule

// Capture done toggle on clk_sram
//
// The SRAM controller raises last_done in the cycle that the snapshot's last
// word is on the DQ pins. The toggle flips on the edge that ends that cycle,
// about when the SRAM takes the word, and the two synchronizer flops on the
// core side put capture done at least one core cycle later.
module acq_cap_done (
    input      clk,
    input      rst_n,
    input      last_done,
    output reg done_toggle
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            done_toggle <= 1'b0;
        else if (last_done)
            done_toggle <= ~done_toggle;
    end

endmodule

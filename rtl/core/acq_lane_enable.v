// One copy of the lane's gate enable flop. The hierarchy is kept so that
// synthesis cannot merge the copies back into one flop. The gate stays closed
// in reset and in the first cycle after it, so no lane port takes a transfer then.
(* keep_hierarchy *)
module acq_lane_enable (
    input      clk,
    input      rst_n,
    input      next,
    output reg enable
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            enable <= 1'b0;
        else
            enable <= next;
    end

endmodule

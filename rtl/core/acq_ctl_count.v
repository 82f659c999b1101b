// Saturating event counter on the control phase, fed by core-rate pulses
module acq_ctl_count #(
    parameter INPUTS = 1
) (
    input               clk,
    input               rst_n,
    input               ctl_phase,
    input               clear,
    input  [INPUTS-1:0] pulse,
    output reg [31:0]   count
);

    localparam SUM_BITS = $clog2(2 * INPUTS + 1);

    // Pulses of this cycle
    reg [SUM_BITS-1:0] now;
    integer i;
    always @(*) begin
        now = {SUM_BITS{1'b0}};
        for (i = 0; i < INPUTS; i = i + 1)
            now = now + {{(SUM_BITS - 1){1'b0}}, pulse[i]};
    end

    // Pulses of the cycle between two control-phase cycles are held at the core rate
    reg [SUM_BITS-1:0] held;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            held <= {SUM_BITS{1'b0}};
        else
            held <= ctl_phase ? {SUM_BITS{1'b0}} : now;
    end

    wire [32:0] sum = {1'b0, count} + {{(33 - SUM_BITS){1'b0}}, held} + {{(33 - SUM_BITS){1'b0}}, now};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count <= 32'd0;
        else if (ctl_phase)
            count <= clear ? 32'd0 : (sum[32] ? 32'hFFFF_FFFF : sum[31:0]);
    end

endmodule

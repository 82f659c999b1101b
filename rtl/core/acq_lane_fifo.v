// Small flop FIFO for block tags and the output skid buffer
module acq_lane_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4,
    parameter ABITS = 2
) (
    input              clk,
    input              rst_n,
    input              gen,
    input              push,
    input  [WIDTH-1:0] din,
    input              pop,
    output [WIDTH-1:0] dout,
    output             empty,
    output [ABITS:0]   count
);

    reg [WIDTH-1:0] slots [0:DEPTH-1];
    reg [ABITS-1:0] wptr, rptr;
    reg [ABITS:0]   fill;
    integer i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wptr <= {ABITS{1'b0}};
            rptr <= {ABITS{1'b0}};
            fill <= {(ABITS+1){1'b0}};
            for (i = 0; i < DEPTH; i = i + 1)
                slots[i] <= {WIDTH{1'b0}};
        end else if (gen) begin
            if (push) begin
                slots[wptr] <= din;
                wptr <= wptr + 1'b1;
            end
            if (pop)
                rptr <= rptr + 1'b1;
            fill <= fill + {{ABITS{1'b0}}, push} - {{ABITS{1'b0}}, pop};
        end
    end

    assign dout = slots[rptr];
    assign empty = (fill == {(ABITS+1){1'b0}});
    assign count = fill;

endmodule

// Forward-difference polynomial generator
//
// The value of a polynomial in the step count is kept with ORDER forward
// differences, all 40 bits and wrapping. A load sets the start value and the
// differences, a step adds each difference to the one above it, and the value
// is read rounded to whole units (rnd(v, 16)). A jerk term only needs ORDER
// raised by one and one more difference at the load.
module acq_trajgen #(
    parameter ORDER = 2,
    parameter WIDTH = 40,
    parameter FRAC = 16
) (
    input                    clk,
    input                    rst_n,
    input                    gen,
    input                    load,
    input                    step,
    input  [WIDTH-1:0]       start,
    input  [ORDER*WIDTH-1:0] diff,
    output [WIDTH-1:0]       value,
    output [WIDTH-FRAC-1:0]  rounded
);

    reg [WIDTH-1:0] state [0:ORDER];
    integer i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i <= ORDER; i = i + 1)
                state[i] <= {WIDTH{1'b0}};
        end else if (gen) begin
            if (load) begin
                state[0] <= start;
                for (i = 1; i <= ORDER; i = i + 1)
                    state[i] <= diff[(i-1)*WIDTH +: WIDTH];
            end else if (step) begin
                for (i = 0; i < ORDER; i = i + 1)
                    state[i] <= state[i] + state[i+1];
            end
        end
    end

    assign value = state[0];
    assign rounded = state[0][WIDTH-1:FRAC] + {{(WIDTH-FRAC-1){1'b0}}, state[0][FRAC-1]};

endmodule

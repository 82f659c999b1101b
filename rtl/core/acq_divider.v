// Sequential unsigned divider, one quotient bit per cycle
module acq_divider #(
    parameter NW = 26,
    parameter DW = 20
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          start,
    input  wire [NW-1:0] dividend,
    input  wire [DW-1:0] divisor,
    output reg           busy,
    output reg           done,
    output reg  [NW-1:0] quotient
);

    reg  [DW-1:0] remainder;
    reg  [DW-1:0] denominator;
    reg  [5:0]    count;
    wire [DW:0]   shifted = {remainder, quotient[NW-1]};
    wire [DW+1:0] trial = {1'b0, shifted} - {2'b00, denominator};
    wire          take = ~trial[DW+1];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            busy  <= 1'b0;
            done  <= 1'b0;
            count <= 6'd0;
        end else begin
            done <= busy & (count == 6'd1);
            if (start) begin
                busy  <= 1'b1;
                count <= NW[5:0];
            end else if (busy) begin
                count <= count - 6'd1;
                if (count == 6'd1)
                    busy <= 1'b0;
            end
        end

    // The dividend shifts out of the quotient register as the quotient bits shift in
    always @(posedge clk)
        if (start) begin
            quotient    <= dividend;
            remainder   <= {DW{1'b0}};
            denominator <= divisor;
        end else if (busy) begin
            quotient  <= {quotient[NW-2:0], take};
            remainder <= take ? trial[DW-1:0] : shifted[DW-1:0];
        end

endmodule

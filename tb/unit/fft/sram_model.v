// Behavioural acq_sram_1r1w for the unit testbench, random contents at start

// The file is named for its role, the module for the cell it stands in for
/* verilator lint_off DECLFILENAME */
module acq_sram_1r1w #(
    parameter WIDTH = 18,
    parameter DEPTH = 1024,
    parameter ABITS = 10
) (
    input                  clk,
    input                  rst_n,
    input                  wen,
    input  [ABITS-1:0]     waddr,
    input  [WIDTH-1:0]     wdata,
    input                  ren,
    input  [ABITS-1:0]     raddr,
    output [WIDTH-1:0]     rdata
);

    reg [WIDTH-1:0] mem [0:DEPTH-1];
    reg [WIDTH-1:0] read_q;
    reg [WIDTH-1:0] bypass_data;
    reg             bypass;
    reg             loaded;

`ifndef SYNTHESIS
    // Keep the low WIDTH bits of a wide random word
    /* verilator lint_off WIDTHTRUNC */
    integer i;
    initial
        for (i = 0; i < DEPTH; i = i + 1)
            mem[i] = {(WIDTH + 31) / 32 {$random}};
    /* verilator lint_on WIDTHTRUNC */
`endif

    always @(posedge clk) begin
        if (wen) mem[waddr] <= wdata;
        if (ren) read_q <= mem[raddr];
    end

    // Same-address read during write returns the new data
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            loaded <= 1'b0;
            bypass <= 1'b0;
            bypass_data <= {WIDTH{1'b0}};
        end else if (ren) begin
            loaded <= 1'b1;
            bypass <= wen && waddr == raddr;
            bypass_data <= wdata;
        end

    assign rdata = !loaded ? {WIDTH{1'b0}} : bypass ? bypass_data : read_q;

endmodule

// Behavioural 1R1W macro for simulation, random contents at power-up
module acq_sram_1r1w #(
    parameter WIDTH = 18,
    parameter DEPTH = 1024,
    parameter ABITS = 10
) (
    input              clk,
    input              rst_n,
    input              wen,
    input  [ABITS-1:0] waddr,
    input  [WIDTH-1:0] wdata,
    input              ren,
    input  [ABITS-1:0] raddr,
    output [WIDTH-1:0] rdata
);

    reg [WIDTH-1:0] memory [0:DEPTH-1];
    reg [WIDTH-1:0] data_q;
    integer i;

    initial begin
        for (i = 0; i < DEPTH; i = i + 1)
            memory[i] = WIDTH'($urandom);
    end

    // A read of the address being written returns the new data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q <= {WIDTH{1'b0}};
        end else if (ren) begin
            data_q <= (wen && waddr == raddr) ? wdata : memory[raddr];
        end
    end

    always @(posedge clk) begin
        if (wen)
            memory[waddr] <= wdata;
    end

    assign rdata = data_q;

endmodule

// Behavioural 1R1W macro for the accumulator testbench
module acq_sram_1r1w #(
    parameter WIDTH = 18,
    parameter DEPTH = 1024,
    parameter ABITS = 10
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             wen,
    input  wire [ABITS-1:0] waddr,
    input  wire [WIDTH-1:0] wdata,
    input  wire             ren,
    input  wire [ABITS-1:0] raddr,
    output reg  [WIDTH-1:0] rdata
);

    import "DPI-C" function int accum_ram_register(input string name);
    import "DPI-C" function int accum_ram_power_up(input int id, input int addr);
    import "DPI-C" function void accum_ram_write(input int id, input int addr, input int data);

    reg [WIDTH-1:0] mem [0:DEPTH-1];
    integer id;
    integer i;
    /* verilator lint_off UNUSEDSIGNAL */
    integer word;
    /* verilator lint_on UNUSEDSIGNAL */

    // Power-up contents come from the testbench, as a silicon macro's would be arbitrary
    initial begin
        id = accum_ram_register($sformatf("%m"));
        for (i = 0; i < DEPTH; i = i + 1)
        begin
            word = accum_ram_power_up(id, i);
            mem[i] = word[WIDTH-1:0];
        end
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            rdata <= {WIDTH{1'b0}};
        else if (ren)
            rdata <= (wen && waddr == raddr) ? wdata : mem[raddr];

    always @(posedge clk)
        if (wen) begin
            mem[waddr] <= wdata;
            accum_ram_write(id, {{(32-ABITS){1'b0}}, waddr}, {{(32-WIDTH){1'b0}}, wdata});
        end

endmodule

// C/A code generator for the lane testbench, chips taken from the reference model
module acq_ca_code (
    input       clk,
    input       rst_n,
    input       gen,
    input       load,
    input [5:0] prn,
    input       step,
    output      chip
);
    import "DPI-C" function int lane_ca_chip(input int prn, input int index);

    reg [5:0] code_prn;
    reg [9:0] index;
    reg       chip_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_prn <= 6'd1;
            index <= 10'd0;
            chip_q <= 1'b0;
        end else if (gen) begin
            if (load) begin
                code_prn <= prn;
                index <= 10'd0;
                chip_q <= lane_ca_chip({26'd0, prn}, 0) != 0;
            end else if (step) begin
                index <= (index == 10'd1022) ? 10'd0 : index + 10'd1;
                chip_q <= lane_ca_chip({26'd0, code_prn}, (index == 10'd1022) ? 0 : {22'd0, index} + 1) != 0;
            end
        end
    end

    assign chip = chip_q;
endmodule

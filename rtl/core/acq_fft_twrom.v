// Registered quadrant twiddle table, 2^TBITS entries of TW[0..511] or
// of their conjugates

module acq_fft_twrom #(
    parameter TBITS = 9,
    parameter CONJ = 0
) (
    input                 clk,
    input                 en,
    input  [TBITS-1:0]    index,
    output reg [23:0]     data
);

`include "acq_twiddle.vh"

    // The two largest tables go to block RAM on the FPGA. Tables of 128
    // entries and fewer are kept in logic, where they cost less than an EBR.
    generate
        if (TBITS == 9) begin : table_512
            always @(posedge clk)
                if (en) data <= CONJ ? acq_twiddle_conj_512(index) : acq_twiddle_512(index);
        end else if (TBITS == 8) begin : table_256
            always @(posedge clk)
                if (en) data <= CONJ ? acq_twiddle_conj_256(index) : acq_twiddle_256(index);
        end else if (TBITS == 7) begin : table_128
            (* rom_style = "logic" *) reg [23:0] data_q;
            always @(posedge clk)
                if (en) data_q <= CONJ ? acq_twiddle_conj_128(index) : acq_twiddle_128(index);
            always @* data = data_q;
        end else if (TBITS == 6) begin : table_64
            (* rom_style = "logic" *) reg [23:0] data_q;
            always @(posedge clk)
                if (en) data_q <= CONJ ? acq_twiddle_conj_64(index) : acq_twiddle_64(index);
            always @* data = data_q;
        end else if (TBITS == 5) begin : table_32
            (* rom_style = "logic" *) reg [23:0] data_q;
            always @(posedge clk)
                if (en) data_q <= CONJ ? acq_twiddle_conj_32(index) : acq_twiddle_32(index);
            always @* data = data_q;
        end else if (TBITS == 4) begin : table_16
            (* rom_style = "logic" *) reg [23:0] data_q;
            always @(posedge clk)
                if (en) data_q <= CONJ ? acq_twiddle_conj_16(index) : acq_twiddle_16(index);
            always @* data = data_q;
        end else if (TBITS == 3) begin : table_8
            (* rom_style = "logic" *) reg [23:0] data_q;
            always @(posedge clk)
                if (en) data_q <= CONJ ? acq_twiddle_conj_8(index) : acq_twiddle_8(index);
            always @* data = data_q;
        end else if (TBITS == 2) begin : table_4
            (* rom_style = "logic" *) reg [23:0] data_q;
            always @(posedge clk)
                if (en) data_q <= CONJ ? acq_twiddle_conj_4(index) : acq_twiddle_4(index);
            always @* data = data_q;
        end
    endgenerate

endmodule

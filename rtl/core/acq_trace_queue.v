// Trace input queue: up to two words in a cycle, one out, head falls through

module acq_trace_queue #(
    parameter WIDTH = 74
) (
    input              clk,
    input              rst_n,
    input              flush,

    input              first_valid,
    input  [WIDTH-1:0] first_data,
    input              second_valid,
    input  [WIDTH-1:0] second_data,

    output             out_valid,
    input              out_ready,
    output [WIDTH-1:0] out_data,
    output [4:0]       count
);

    // Neighbouring positions sit in different halves, so the two words of a
    // cycle never share a write port and each half maps to distributed RAM.
    reg [WIDTH-1:0] even_half [0:7];
    reg [WIDTH-1:0] odd_half  [0:7];
    reg [4:0]       wr_pos;
    reg [4:0]       rd_pos;

    wire [2:0] next_half = wr_pos[3:1] + 3'd1;
    wire       pop      = out_valid & out_ready;

    // The caller offers the second word only with the first
    wire       even_we   = wr_pos[0] ? second_valid : first_valid;
    wire       odd_we    = wr_pos[0] ? first_valid : second_valid;
    wire [2:0] even_addr = wr_pos[0] ? next_half : wr_pos[3:1];
    wire [WIDTH-1:0] even_data = wr_pos[0] ? second_data : first_data;
    wire [WIDTH-1:0] odd_data  = wr_pos[0] ? first_data : second_data;

    always @(posedge clk) begin
        if (even_we)
            even_half[even_addr] <= even_data;
        if (odd_we)
            odd_half[wr_pos[3:1]] <= odd_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_pos <= 5'd0;
            rd_pos <= 5'd0;
        end else if (flush) begin
            rd_pos <= wr_pos;
        end else begin
            wr_pos <= wr_pos + {4'd0, first_valid} + {4'd0, second_valid};
            rd_pos <= rd_pos + {4'd0, pop};
        end
    end

    assign count     = wr_pos - rd_pos;
    assign out_valid = count != 5'd0;
    assign out_data  = rd_pos[0] ? odd_half[rd_pos[3:1]] : even_half[rd_pos[3:1]];

endmodule

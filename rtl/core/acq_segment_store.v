// Segment store with in-place transpose
//
// One segment of correlations (20,480 x 18 bits) in twenty 1024-word macros.
// Item t of segment m reads and then overwrites the word at
// A_m(t) = t S_m mod 20,479 (A_m(20,479) = 20,479), where S_m = 2048^m mod
// 20,479, so the writes of segment m in production order land where the reads
// of segment m + 1 find them in delay-major order. The read is issued with the
// item and the write one cycle later, because the macro returns the new data
// on a read of the address being written.
module acq_segment_store (
    input         clk,
    input         rst_n,
    input         gen,
    input         restart,
    input         in_valid,
    input         in_first,
    input         in_write,
    input  [17:0] in_data,
    output [17:0] rd_data
);

    localparam [14:0] MODULUS = 15'd20479;

    // Item index and address
    reg  [14:0] count;
    reg  [14:0] address;
    reg  [14:0] stride;
    reg  [14:0] stride_next;
    reg  [3:0]  stride_steps;
    reg         started;

    wire [14:0] index = in_first ? 15'd0 : count + 15'd1;
    wire [15:0] sum = {1'b0, address} + {1'b0, stride};
    wire [15:0] wrapped = sum - {1'b0, MODULUS};
    wire [14:0] address_step = wrapped[15] ? sum[14:0] : wrapped[14:0];
    wire [14:0] read_address = in_first ? 15'd0 :
                               (index == MODULUS) ? MODULUS : address_step;

    // Stride of the next segment, one doubling per cycle after a segment start
    wire [15:0] doubled = {stride_next, 1'b0};
    wire [15:0] doubled_wrapped = doubled - {1'b0, MODULUS};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 15'd0;
            address <= 15'd0;
            stride <= 15'd1;
            stride_next <= 15'd1;
            stride_steps <= 4'd0;
            started <= 1'b0;
        end else if (gen) begin
            if (in_valid) begin
                count <= index;
                if (read_address != MODULUS)
                    address <= read_address;
            end

            if (restart) begin
                started <= 1'b0;
                stride_steps <= 4'd0;
            end else if (in_valid && in_first) begin
                started <= 1'b1;
                stride <= started ? stride_next : 15'd1;
                stride_next <= started ? stride_next : 15'd1;
                stride_steps <= 4'd11;
            end else if (stride_steps != 4'd0) begin
                stride_next <= doubled_wrapped[15] ? doubled[14:0] : doubled_wrapped[14:0];
                stride_steps <= stride_steps - 4'd1;
            end
        end
    end

    // Write one cycle after the read of the same address
    reg        write_pending;
    reg [14:0] write_address;
    reg [17:0] write_data;
    reg [4:0]  read_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            write_address <= 15'd0;
            write_data <= 18'd0;
            read_bank <= 5'd0;
        end else if (gen) begin
            write_pending <= in_valid && in_write;
            if (in_valid) begin
                write_address <= read_address;
                write_data <= in_data;
                read_bank <= read_address[14:10];
            end
        end
    end

    // Macros
    wire [17:0] bank_data [0:19];

    genvar b;
    generate
        for (b = 0; b < 20; b = b + 1) begin : bank
            acq_sram_1r1w #(.WIDTH(18), .DEPTH(1024), .ABITS(10)) macro (
                .clk(clk),
                .rst_n(rst_n),
                .wen(gen && write_pending && write_address[14:10] == b),
                .waddr(write_address[9:0]),
                .wdata(write_data),
                .ren(gen && in_valid && read_address[14:10] == b),
                .raddr(read_address[9:0]),
                .rdata(bank_data[b])
            );
        end
    endgenerate

    assign rd_data = bank_data[read_bank];

endmodule

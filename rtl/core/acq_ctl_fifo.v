// Small FIFO on the control phase
module acq_ctl_fifo #(
    parameter WIDTH = 8,
    parameter ABITS = 1
) (
    input              clk,
    input              rst_n,
    input              ctl_phase,
    input              flush,
    input              push,
    input  [WIDTH-1:0] push_data,
    input              pop,
    output             not_empty,
    output             not_full,
    output [WIDTH-1:0] head
);

    localparam DEPTH = 1 << ABITS;

    reg [WIDTH-1:0] slots [0:DEPTH-1];
    reg [ABITS-1:0] rd_ptr;
    reg [ABITS-1:0] wr_ptr;
    reg [ABITS:0]   fill;

    assign not_empty = fill != {(ABITS + 1){1'b0}};
    assign not_full  = fill != DEPTH[ABITS:0];
    assign head      = slots[rd_ptr];

    wire do_push = push & not_full;
    wire do_pop  = pop & not_empty;

    // Reset slots keep the outputs known while the FIFO is empty
    integer i;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < DEPTH; i = i + 1)
                slots[i] <= {WIDTH{1'b0}};
        end else if (ctl_phase && do_push) begin
            slots[wr_ptr] <= push_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_ptr <= {ABITS{1'b0}};
            wr_ptr <= {ABITS{1'b0}};
            fill   <= {(ABITS + 1){1'b0}};
        end else if (ctl_phase) begin
            if (flush) begin
                rd_ptr <= {ABITS{1'b0}};
                wr_ptr <= {ABITS{1'b0}};
                fill   <= {(ABITS + 1){1'b0}};
            end else begin
                if (do_push)
                    wr_ptr <= wr_ptr + {{(ABITS - 1){1'b0}}, 1'b1};
                if (do_pop)
                    rd_ptr <= rd_ptr + {{(ABITS - 1){1'b0}}, 1'b1};
                if (do_push && !do_pop)
                    fill <= fill + {{ABITS{1'b0}}, 1'b1};
                else if (do_pop && !do_push)
                    fill <= fill - {{ABITS{1'b0}}, 1'b1};
            end
        end
    end

endmodule

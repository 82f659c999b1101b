// ADC side of the capture path: sample counter, clock-monitor toggle, first
// sample tag and the held registers that the core reads by handshake.
//
// Every ADC cycle pushes one sample into the crossing FIFO. The first sample
// after a change of the core's start count, or the first one after an adc
// reset, is tagged as a snapshot's first sample, and its counter value is
// held as the stamp. A push refused by a full FIFO within the snapshot's span
// flips the refused toggle, which the following samples carry and which also
// goes to the core directly, because a blocked core may never pop another
// sample.
module acq_cap_adc #(
    parameter [17:0] WORDS = 18'd204800
) (
    input             clk,
    input             rst_n,
    input             rst_async_n,

    input      [7:0]  adc_i,
    input      [7:0]  adc_q,
    input      [1:0]  adc_ovr,

    output reg        toggle,

    input      [1:0]  start_gray,

    output            w_valid,
    input             w_ready,
    output     [21:0] w_data,
    output reg        refused,

    input             count_req,
    output reg        count_ack,
    output reg [47:0] count_held,
    output reg [49:0] stamp_held
);

    // Clock-monitor toggle. It is reset only by the pin, so that an adc reset
    // never looks like a stopped clock, and released without a synchronizer,
    // because a late release only delays the first change by a cycle. Through
    // a synchronizer the first change would come two ADC cycles after the
    // monitor starts counting, too late for LOSS_CYCLES at the silicon clock.
    always @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n)
            toggle <= 1'b0;
        else
            toggle <= ~toggle;
    end

    // Crossings from the core
    wire [1:0] start_sync;
    wire       req_sync;

    acq_sync2 #(.WIDTH(2)) u_start_sync (.clk(clk), .rst_n(rst_n), .d(start_gray), .q(start_sync));
    acq_sync2 #(.WIDTH(1)) u_req_sync (.clk(clk), .rst_n(rst_n), .d(count_req), .q(req_sync));

    // ADC samples after the first one that still belong to the snapshot,
    // m[4 (2 WORDS - 1) + 6] being its last
    localparam [21:0] SPAN = {1'b0, WORDS, 3'd2};

    // Sample counter, tag, span and refusals
    reg  [47:0] count;
    reg  [1:0]  settle;
    reg  [1:0]  tag_seen;
    reg         tag_valid;
    reg  [21:0] span_left;
    reg         gap;

    // The core keeps its start count through an adc reset and may arm before
    // the first edge, so the first settled sample after the reset is tagged
    // whatever the count
    wire first   = settle[1] & (~tag_valid | (start_sync != tag_seen));
    wire push    = w_ready;
    wire in_span = span_left != 22'd0;

    assign w_valid = 1'b1;
    assign w_data  = {first, start_sync, refused, adc_ovr, adc_q, adc_i};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count      <= 48'd0;
            settle     <= 2'd0;
            tag_seen   <= 2'd0;
            tag_valid  <= 1'b0;
            span_left  <= 22'd0;
            gap        <= 1'b0;
            refused    <= 1'b0;
            stamp_held <= 50'd0;
            count_held <= 48'd0;
            count_ack  <= 1'b0;
        end else begin
            count <= count + 48'd1;

            // The start synchronizer holds its reset value for two edges
            if (!settle[1])
                settle <= settle + 2'd1;

            if (push && first)
                span_left <= SPAN;
            else if (in_span)
                span_left <= span_left - 22'd1;

            // One flip for each run of refused samples in the span
            gap <= ~push;
            if (!push && !gap && in_span)
                refused <= ~refused;

            if (push && first) begin
                tag_seen   <= start_sync;
                tag_valid  <= 1'b1;
                stamp_held <= {start_sync, count};
            end

            if (req_sync != count_ack) begin
                count_held <= count;
                count_ack  <= req_sync;
            end
        end
    end

endmodule

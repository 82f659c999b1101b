// ADC side of the capture path: sample counter, clock-monitor toggle, first
// sample tag and the held registers that the core reads by handshake.
//
// Every ADC cycle pushes one sample into the crossing FIFO. When the capture
// start count from the core changes, the next pushed sample is tagged as a
// snapshot's first sample with that count, and its counter value is held as
// the stamp. A push refused by a full FIFO sets the gap bit of the next one.
module acq_cap_adc (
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

    // Sample counter, tag and gap
    reg  [47:0] count;
    reg  [1:0]  tag_seen;
    reg         gap;

    wire first = start_sync != tag_seen;
    wire push  = w_ready;

    assign w_valid = 1'b1;
    assign w_data  = {first, start_sync, gap, adc_ovr, adc_q, adc_i};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count      <= 48'd0;
            tag_seen   <= 2'd0;
            gap        <= 1'b0;
            stamp_held <= 50'd0;
            count_held <= 48'd0;
            count_ack  <= 1'b0;
        end else begin
            count <= count + 48'd1;

            if (push) begin
                gap <= 1'b0;
                if (first) begin
                    tag_seen   <= start_sync;
                    stamp_held <= {start_sync, count};
                end
            end else
                gap <= 1'b1;

            if (req_sync != count_ack) begin
                count_held <= count;
                count_ack  <= req_sync;
            end
        end
    end

endmodule

// Shared parts of the block-buffering transform stand-ins
    integer blk_re [0:2047];
    integer blk_im [0:2047];
    integer res_re [0:2047];
    integer res_im [0:2047];
    integer tw_re [0:1023];
    integer tw_im [0:1023];
    integer fill;
    reg [10:0] mask;
    reg filled;
    reg out_valid_q, out_first_q;
    reg [9:0] out_re_q, out_im_q;

    function automatic integer lround(input real x);
        lround = x >= 0.0 ? $rtoi(x + 0.5) : -$rtoi(-x + 0.5);
    endfunction

    function automatic integer rnd1(input integer x);
        rnd1 = (x + 1) >>> 1;
    endfunction

    // halving of the inverse transform's scaled stages, half to even
    function automatic integer rne1(input integer x);
        rne1 = (x + ((x >>> 1) & 1)) >>> 1;
    endfunction

    function automatic integer rnd10(input longint x);
        rnd10 = int'((x + 512) >>> 10);
    endfunction

    function automatic integer sat10(input integer x);
        sat10 = x > 511 ? 511 : (x < -512 ? -512 : x);
    endfunction

    initial begin
        for (int e = 0; e < 1024; e++) begin
            tw_re[e] = lround(1024.0 * $cos(2.0 * 3.14159265358979323846 * e / 2048.0));
            tw_im[e] = lround(-1024.0 * $sin(2.0 * 3.14159265358979323846 * e / 2048.0));
        end
    end

    task automatic cmul10(input integer dr, input integer di, input integer wr, input integer wi,
                          output integer pr, output integer pi);
        pr = sat10(rnd10(longint'(dr) * wr - longint'(di) * wi));
        pi = sat10(rnd10(longint'(dr) * wi + longint'(di) * wr));
    endtask

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill = 0;
            filled <= 1'b0;
            mask <= 11'd0;
            out_valid_q <= 1'b0;
            out_first_q <= 1'b0;
            out_re_q <= 10'd0;
            out_im_q <= 10'd0;
        end else if (gen) begin
            out_valid_q <= 1'b0;
            if (in_valid) begin
                if (in_first) begin
                    fill = 0;
                    mask <= in_scale;
                end
                out_valid_q <= filled;
                out_first_q <= fill == 0;
                out_re_q <= 10'(res_re[fill]);
                out_im_q <= 10'(res_im[fill]);
                blk_re[fill] = $signed(in_re);
                blk_im[fill] = $signed(in_im);
                if (fill == 2047) begin
                    transform(in_first ? in_scale : mask);
                    filled <= 1'b1;
                    fill = 0;
                end else begin
                    fill = fill + 1;
                end
            end
        end
    end

    assign out_valid = out_valid_q;
    assign out_first = out_first_q;
    assign out_re = out_re_q;
    assign out_im = out_im_q;

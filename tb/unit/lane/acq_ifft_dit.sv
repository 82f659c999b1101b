// Inverse transform stand-in: whole-block array formulas, latency 2048 advances
// verilator lint_off BLKSEQ
// verilator lint_off WIDTHEXPAND
// verilator lint_off UNUSEDSIGNAL
module acq_ifft_dit (
    input         clk,
    input         rst_n,
    input         gen,
    input         in_valid,
    input         in_first,
    input  [10:0] in_scale,
    input  [9:0]  in_re,
    input  [9:0]  in_im,
    output        out_valid,
    output        out_first,
    output [9:0]  out_re,
    output [9:0]  out_im
);
    `include "lane_transform_model.svh"

    task automatic transform(input [10:0] scale);
        integer y_re [0:2047];
        integer y_im [0:2047];
        integer br, bi, sr, si, dr, di, h, g;
        for (int i = 0; i < 2048; i++) begin
            y_re[i] = blk_re[i];
            y_im[i] = blk_im[i];
        end
        for (int s = 0; s < 11; s++) begin
            h = 1 << s;
            for (int i = 0; i < 2048; i++) begin
                if ((i & h) == 0) begin
                    g = (i & (h - 1)) << (10 - s);
                    cmul10(y_re[i + h], y_im[i + h], tw_re[g], -tw_im[g], br, bi);
                    sr = y_re[i] + br;
                    si = y_im[i] + bi;
                    dr = y_re[i] - br;
                    di = y_im[i] - bi;
                    if (scale[s]) begin
                        sr = rne1(sr); si = rne1(si); dr = rne1(dr); di = rne1(di);
                    end
                    y_re[i] = sat10(sr);
                    y_im[i] = sat10(si);
                    y_re[i + h] = sat10(dr);
                    y_im[i + h] = sat10(di);
                end
            end
        end
        for (int i = 0; i < 2048; i++) begin
            res_re[i] = y_re[i];
            res_im[i] = y_im[i];
        end
    endtask
endmodule

// Forward transform stand-in: whole-block array formulas, latency 2048 advances
// verilator lint_off BLKSEQ
// verilator lint_off WIDTHEXPAND
// verilator lint_off UNUSEDSIGNAL
module acq_fft_dif (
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
        integer x_re [0:2047];
        integer x_im [0:2047];
        integer sr, si, dr, di, h, g;
        for (int i = 0; i < 2048; i++) begin
            x_re[i] = blk_re[i];
            x_im[i] = blk_im[i];
        end
        for (int s = 0; s < 11; s++) begin
            h = 1024 >> s;
            for (int i = 0; i < 2048; i++) begin
                if ((i & h) == 0) begin
                    sr = x_re[i] + x_re[i + h];
                    si = x_im[i] + x_im[i + h];
                    dr = x_re[i] - x_re[i + h];
                    di = x_im[i] - x_im[i + h];
                    if (scale[s]) begin
                        sr = rnd1(sr); si = rnd1(si); dr = rnd1(dr); di = rnd1(di);
                    end
                    g = (i & (h - 1)) << s;
                    x_re[i] = sat10(sr);
                    x_im[i] = sat10(si);
                    cmul10(sat10(dr), sat10(di), tw_re[g], tw_im[g], x_re[i + h], x_im[i + h]);
                end
            end
        end
        for (int i = 0; i < 2048; i++) begin
            res_re[i] = x_re[i];
            res_im[i] = x_im[i];
        end
    endtask
endmodule

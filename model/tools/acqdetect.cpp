// Detection probability over a full search, and the handoff after a full search
#include "acq_model.h"
#include "siggen.h"
#include "handoff.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cmath>
#include <complex>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <functional>
#include <memory>
#include <mutex>
#include <random>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

using namespace acq;

namespace {

int g_threads = 5;
std::atomic<int> g_passed{0};
std::atomic<int> g_failed{0};
FILE* g_log = nullptr;
std::mutex g_log_mutex;

void say(const char* format, ...) {
    std::lock_guard<std::mutex> lock(g_log_mutex);
    va_list args;
    va_start(args, format);
    std::vprintf(format, args);
    va_end(args);
    std::fflush(stdout);
    if (g_log) {
        va_start(args, format);
        std::vfprintf(g_log, format, args);
        va_end(args);
        std::fflush(g_log);
    }
}

bool check(bool ok) {
    ++(ok ? g_passed : g_failed);
    return ok;
}

void parallel_for(int count, const std::function<void(int)>& body) {
    std::atomic<int> next{0};
    std::vector<std::thread> pool;
    for (int t = 0; t < g_threads; ++t)
        pool.emplace_back([&] {
            for (int i = next++; i < count; i = next++)
                body(i);
        });
    for (std::thread& t : pool)
        t.join();
}

double seconds_since(std::chrono::steady_clock::time_point start) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

inline int32_t clamp10(int32_t x) { return std::min(511, std::max(-512, x)); }
inline int32_t clamp9(int32_t x) { return std::min(255, std::max(-256, x)); }
inline int32_t round_shift(int32_t x, int n) { return n > 0 ? (x + (int32_t(1) << (n - 1))) >> n : x; }
// Halving of a scaled inverse-transform stage, half to even; shift is 0 or 1
inline int32_t halve(int32_t x, int shift) { return (x + (shift & (x >> 1))) >> shift; }

// Transform stages on split re and im arrays. The small strides are unrolled so that the
// compiler vectorizes across butterflies. The AVX2 clone is picked at run time.
#define ACQ_VECTOR __attribute__((target_clones("avx2", "default")))

template <int H>
ACQ_VECTOR void forward_small(int32_t* __restrict re, int32_t* __restrict im, const int32_t* __restrict wr,
                              const int32_t* __restrict wi, int shift) {
    for (int base = 0; base < kBlock; base += 2 * H)
        for (int g = 0; g < H; ++g) {
            int32_t ar = re[base + g], ai = im[base + g], br = re[base + g + H], bi = im[base + g + H];
            int32_t dr = clamp10((ar - br + shift) >> shift);
            int32_t di = clamp10((ai - bi + shift) >> shift);
            re[base + g] = clamp10((ar + br + shift) >> shift);
            im[base + g] = clamp10((ai + bi + shift) >> shift);
            re[base + g + H] = clamp10((dr * wr[g] - di * wi[g] + 512) >> 10);
            im[base + g + H] = clamp10((dr * wi[g] + di * wr[g] + 512) >> 10);
        }
}

ACQ_VECTOR void forward_span(int32_t* __restrict ar, int32_t* __restrict ai, int32_t* __restrict br,
                             int32_t* __restrict bi, const int32_t* __restrict wr, const int32_t* __restrict wi,
                             int h, int shift) {
    for (int g = 0; g < h; ++g) {
        int32_t dr = clamp10((ar[g] - br[g] + shift) >> shift);
        int32_t di = clamp10((ai[g] - bi[g] + shift) >> shift);
        ar[g] = clamp10((ar[g] + br[g] + shift) >> shift);
        ai[g] = clamp10((ai[g] + bi[g] + shift) >> shift);
        br[g] = clamp10((dr * wr[g] - di * wi[g] + 512) >> 10);
        bi[g] = clamp10((dr * wi[g] + di * wr[g] + 512) >> 10);
    }
}

template <int H>
ACQ_VECTOR void inverse_small(int32_t* __restrict re, int32_t* __restrict im, const int32_t* __restrict vr,
                              const int32_t* __restrict vi, int shift) {
    for (int base = 0; base < kBlock; base += 2 * H)
        for (int g = 0; g < H; ++g) {
            int32_t ar = re[base + g], ai = im[base + g], br = re[base + g + H], bi = im[base + g + H];
            int32_t pr = clamp10((br * vr[g] - bi * vi[g] + 512) >> 10);
            int32_t pi = clamp10((br * vi[g] + bi * vr[g] + 512) >> 10);
            re[base + g] = clamp10(halve(ar + pr, shift));
            im[base + g] = clamp10(halve(ai + pi, shift));
            re[base + g + H] = clamp10(halve(ar - pr, shift));
            im[base + g + H] = clamp10(halve(ai - pi, shift));
        }
}

ACQ_VECTOR void inverse_span(int32_t* __restrict ar, int32_t* __restrict ai, int32_t* __restrict br,
                             int32_t* __restrict bi, const int32_t* __restrict vr, const int32_t* __restrict vi,
                             int h, int shift) {
    for (int g = 0; g < h; ++g) {
        int32_t pr = clamp10((br[g] * vr[g] - bi[g] * vi[g] + 512) >> 10);
        int32_t pi = clamp10((br[g] * vi[g] + bi[g] * vr[g] + 512) >> 10);
        int32_t a_re = ar[g], a_im = ai[g];
        ar[g] = clamp10(halve(a_re + pr, shift));
        ai[g] = clamp10(halve(a_im + pi, shift));
        br[g] = clamp10(halve(a_re - pr, shift));
        bi[g] = clamp10(halve(a_im - pi, shift));
    }
}

ACQ_VECTOR void multiply_block(int32_t* __restrict re, int32_t* __restrict im, const int32_t* __restrict sr,
                               const int32_t* __restrict si, int shift) {
    for (int i = 0; i < kBlock; ++i) {
        int32_t xr = re[i], xi = im[i];
        re[i] = clamp10(round_shift(xr * sr[i] - xi * si[i], shift));
        im[i] = clamp10(round_shift(xr * si[i] + xi * sr[i], shift));
    }
}

ACQ_VECTOR void correlation_round(const int32_t* __restrict re, const int32_t* __restrict im,
                                  int32_t* __restrict out_re, int32_t* __restrict out_im) {
    for (int d = 0; d < kBlock; ++d) {
        out_re[d] = clamp9((re[d] + 1) >> 1);
        out_im[d] = clamp9((im[d] + 1) >> 1);
    }
}

ACQ_VECTOR void horner_step(int32_t* __restrict yr, int32_t* __restrict yi, const int32_t* __restrict cr,
                            const int32_t* __restrict ci, int32_t rr, int32_t ri) {
    for (int d = 0; d < kBlock; ++d) {
        int32_t a = yr[d], b = yi[d];
        yr[d] = ((a * rr - b * ri + 512) >> 10) + cr[d];
        yi[d] = ((a * ri + b * rr + 512) >> 10) + ci[d];
    }
}

ACQ_VECTOR void accumulate_span(uint32_t* __restrict cells, const int32_t* __restrict yr,
                                const int32_t* __restrict yi, int count, int pshift) {
    for (int d = 0; d < count; ++d) {
        int32_t power = yr[d] * yr[d] + yi[d] * yi[d];
        uint32_t u = uint32_t(std::min(8191, round_shift(power, pshift)));
        cells[d] = std::min(262143u, cells[d] + u);
    }
}

// Bit-exact pass engine
//
// Same arithmetic as the library's lane_segment and run_job, rearranged into flat loops over
// whole blocks so that the compiler vectorizes them. Every run compares some of its passes
// against run_job cell by cell (see matches_library).
class FixedPass {
public:
    FixedPass(const JobConfig& job, int prn) : job_(job), replica_(replica_spectrum(prn, job.rscale)) {
        for (int p = 0; p < 1024; ++p) {
            cos_[p] = cos127(p);
            sin_[p] = sin127(p);
        }
        for (int s = 0; s < 11; ++s) {
            int h = 1024 >> s;
            for (int g = 0; g < h; ++g) {
                Iq w = twiddle(g << s);
                forward_re_[s].push_back(w.re);
                forward_im_[s].push_back(w.im);
            }
            h = 1 << s;
            for (int g = 0; g < h; ++g) {
                Iq v = twiddle(g << (10 - s));
                inverse_re_[s].push_back(v.re);
                inverse_im_[s].push_back(-v.im);
            }
        }
        for (int i = 0; i < kBlock; ++i) {
            replica_re_[i] = replica_[i].re;
            replica_im_[i] = replica_[i].im;
        }
        for (int k = 0; k < kFineCells; ++k) {
            rotation_re_[k] = horner_rotation(k).re;
            rotation_im_[k] = horner_rotation(k).im;
        }
        column_grid_.resize(size_t(kColumns) * kRows);
    }

    // One pass; grid is row-major like the library's
    PassResult run(const Snapshot& snap, const RateEntry& entry, int window, std::vector<uint32_t>* grid_out = nullptr) {
        int dmax, dmin;
        column_walk(entry.kcol, entry.kjerk, dmax, dmin);
        std::fill(column_grid_.begin(), column_grid_.end(), 0);
        for (int lane = 0; lane < 2; ++lane) {
            LaneParams params = lane_params(entry, window, lane, job_);
            for (int m = 0; m < kSegments; ++m)
                segment(snap, params, lane, m);
        }
        std::vector<uint32_t>& grid = grid_out ? *grid_out : row_grid_;
        grid.resize(size_t(kColumns) * kRows);
        for (int c = 0; c < kColumns; ++c)
            for (int r = 0; r < kRows; ++r)
                grid[size_t(r) * kColumns + c] = column_grid_[size_t(c) * kRows + r];
        return peak_search(grid.data(), dmax, dmin);
    }

private:
    void segment(const Snapshot& snap, const LaneParams& lane, int lane_index, int m) {
        Nco nco = nco_start(lane.freq, chirp_of_segment(lane.chirp, lane.jchirp, m));
        const uint64_t mask48 = (uint64_t(1) << 48) - 1;
        for (int j = 0; j < kBlocksPerSegment; ++j) {
            int64_t x0 = block_start(m, j, lane.sigma);
            const Sample* in = &snap[size_t(x0)];

            // Mixer
            uint64_t phase = nco.phase, freq = nco.freq;
            for (int n = 0; n < kBlock; ++n) {
                int p = int((phase >> 38) & 1023);
                int32_t c = cos_[p], s = sin_[p];
                int32_t i = in[n].i, q = in[n].q;
                re_[n] = clamp10((i * c + q * s + 64) >> 7);
                im_[n] = clamp10((q * c - i * s + 64) >> 7);
                phase = (phase + freq) & mask48;
                freq = (freq + nco.chirp) & mask48;
            }
            nco.phase = phase;
            nco.freq = freq;

            forward();
            multiply_block(re_, im_, replica_re_, replica_im_, job_.mshift);
            inverse();
            correlation_round(re_, im_, corr_re_[j], corr_im_[j]);
        }

        // Fine-Doppler bank and accumulator, one fine cell at a time over all delays
        int row_offset = dd(lane.alpha, lane.beta, m) & (kRows - 1);
        int col_offset = 6 + 10 * lane_index + dcol(lane.kcol, lane.kjerk, m);
        for (int k = 0; k < kFineCells; ++k) {
            int col = col_offset + k;
            if (col < 0 || col >= kColumns)
                continue;
            std::copy(corr_re_[0], corr_re_[0] + kBlock, y_re_);
            std::copy(corr_im_[0], corr_im_[0] + kBlock, y_im_);
            for (int j = 1; j < kBlocksPerSegment; ++j)
                horner_step(y_re_, y_im_, corr_re_[j], corr_im_[j], rotation_re_[k], rotation_im_[k]);

            // Delay d lands on row d + row_offset, so the rows wrap once
            uint32_t* cells = &column_grid_[size_t(col) * kRows];
            int head = kRows - row_offset;
            accumulate_span(cells + row_offset, y_re_, y_im_, head, job_.pshift);
            accumulate_span(cells, y_re_ + head, y_im_ + head, row_offset, job_.pshift);
        }
    }

    void forward() {
        for (int s = 0; s < 11; ++s) {
            const int h = 1024 >> s;
            const int shift = (job_.fscale >> s) & 1;
            const int32_t* wr = forward_re_[s].data();
            const int32_t* wi = forward_im_[s].data();
            if (h == 1)
                forward_small<1>(re_, im_, wr, wi, shift);
            else if (h == 2)
                forward_small<2>(re_, im_, wr, wi, shift);
            else if (h == 4)
                forward_small<4>(re_, im_, wr, wi, shift);
            else if (h == 8)
                forward_small<8>(re_, im_, wr, wi, shift);
            else
                for (int base = 0; base < kBlock; base += 2 * h)
                    forward_span(re_ + base, im_ + base, re_ + base + h, im_ + base + h, wr, wi, h, shift);
        }
    }

    void inverse() {
        for (int s = 0; s < 11; ++s) {
            const int h = 1 << s;
            const int shift = (job_.iscale >> s) & 1;
            const int32_t* vr = inverse_re_[s].data();
            const int32_t* vi = inverse_im_[s].data();
            if (h == 1)
                inverse_small<1>(re_, im_, vr, vi, shift);
            else if (h == 2)
                inverse_small<2>(re_, im_, vr, vi, shift);
            else if (h == 4)
                inverse_small<4>(re_, im_, vr, vi, shift);
            else if (h == 8)
                inverse_small<8>(re_, im_, vr, vi, shift);
            else
                for (int base = 0; base < kBlock; base += 2 * h)
                    inverse_span(re_ + base, im_ + base, re_ + base + h, im_ + base + h, vr, vi, h, shift);
        }
    }

    JobConfig job_;
    Block replica_;
    int32_t cos_[1024], sin_[1024];
    std::vector<int32_t> forward_re_[11], forward_im_[11], inverse_re_[11], inverse_im_[11];
    alignas(64) int32_t re_[kBlock], im_[kBlock];
    alignas(64) int32_t replica_re_[kBlock], replica_im_[kBlock];
    alignas(64) int32_t corr_re_[kBlocksPerSegment][kBlock], corr_im_[kBlocksPerSegment][kBlock];
    alignas(64) int32_t y_re_[kBlock], y_im_[kBlock];
    int32_t rotation_re_[kFineCells], rotation_im_[kFineCells];
    std::vector<uint32_t> column_grid_, row_grid_;
};

// Float twin pass engine
//
// Same blocks, track and peak search as run_job_float. The mixer phasor comes from a table of
// the top 16 phase bits and a series for the rest instead of a sine and cosine per sample, so
// grid cells agree with run_job_float to about 1e-13 rather than exactly.
using Complex = std::complex<double>;

template <int H>
ACQ_VECTOR void butterfly_small(double* __restrict re, double* __restrict im, const double* __restrict wr,
                                const double* __restrict wi) {
    for (int base = 0; base < kBlock; base += 2 * H)
        for (int g = 0; g < H; ++g) {
            double ar = re[base + g], ai = im[base + g], br = re[base + g + H], bi = im[base + g + H];
            double pr = br * wr[g] - bi * wi[g];
            double pi = br * wi[g] + bi * wr[g];
            re[base + g] = ar + pr;
            im[base + g] = ai + pi;
            re[base + g + H] = ar - pr;
            im[base + g + H] = ai - pi;
        }
}

ACQ_VECTOR void butterfly_span(double* __restrict ar, double* __restrict ai, double* __restrict br,
                               double* __restrict bi, const double* __restrict wr, const double* __restrict wi,
                               int h) {
    for (int g = 0; g < h; ++g) {
        double pr = br[g] * wr[g] - bi[g] * wi[g];
        double pi = br[g] * wi[g] + bi[g] * wr[g];
        double a_re = ar[g], a_im = ai[g];
        ar[g] = a_re + pr;
        ai[g] = a_im + pi;
        br[g] = a_re - pr;
        bi[g] = a_im - pi;
    }
}

ACQ_VECTOR void float_horner_step(double* __restrict yr, double* __restrict yi, const double* __restrict cr,
                                  const double* __restrict ci, double rr, double ri) {
    for (int d = 0; d < kBlock; ++d) {
        double a = yr[d], b = yi[d];
        yr[d] = (a * rr - b * ri) + cr[d];
        yi[d] = (a * ri + b * rr) + ci[d];
    }
}

ACQ_VECTOR void float_accumulate_span(double* __restrict cells, const double* __restrict yr,
                                      const double* __restrict yi, int count) {
    for (int d = 0; d < count; ++d)
        cells[d] += yr[d] * yr[d] + yi[d] * yi[d];
}

class FloatPass {
public:
    FloatPass(const JobConfig& job, int prn) : job_(job) {
        constexpr double kPi = 3.14159265358979323846;
        for (int i = 0; i < kBlock; ++i)
            bit_reverse_[i] = int(bitrev11(uint32_t(i)));
        for (int s = 0; s < 11; ++s) {
            int h = 1 << s;
            for (int g = 0; g < h; ++g) {
                Complex forward = std::polar(1.0, -kPi * g / h);
                Complex inverse = std::polar(1.0, kPi * g / h);
                forward_re_[s].push_back(forward.real());
                forward_im_[s].push_back(forward.imag());
                inverse_re_[s].push_back(inverse.real());
                inverse_im_[s].push_back(inverse.imag());
            }
        }
        for (int t = 0; t < 65536; ++t) {
            Complex v = std::polar(1.0, -2.0 * kPi * t / 65536.0);
            phasor_re_.push_back(v.real());
            phasor_im_.push_back(v.imag());
        }

        // Replica, conjugated
        Block code = replica_block(prn);
        for (int n = 0; n < kBlock; ++n) {
            re_[n] = code[n].re / 127.0;
            im_[n] = 0.0;
        }
        transform(forward_re_, forward_im_);
        for (int i = 0; i < kBlock; ++i) {
            replica_re_[i] = re_[i];
            replica_im_[i] = -im_[i];
        }
        for (int k = 0; k < kFineCells; ++k) {
            Complex r = std::polar(1.0, 2.0 * kPi * (k - 4.5) / 40.0);
            rotation_re_[k] = r.real();
            rotation_im_[k] = r.imag();
        }
        column_grid_.resize(size_t(kColumns) * kRows);
    }

    FloatPassResult run(const Snapshot& snap, const RateEntry& entry, int window,
                        std::vector<double>* grid_out = nullptr) {
        int dmax, dmin;
        column_walk(entry.kcol, entry.kjerk, dmax, dmin);
        std::fill(column_grid_.begin(), column_grid_.end(), 0.0);
        for (int lane = 0; lane < 2; ++lane) {
            LaneParams params = lane_params(entry, window, lane, job_);
            for (int m = 0; m < kSegments; ++m)
                segment(snap, params, lane, m);
        }
        std::vector<double>& grid = grid_out ? *grid_out : row_grid_;
        grid.resize(size_t(kColumns) * kRows);
        for (int c = 0; c < kColumns; ++c)
            for (int r = 0; r < kRows; ++r)
                grid[size_t(r) * kColumns + c] = column_grid_[size_t(c) * kRows + r];
        return peak_search_float(grid.data(), dmax, dmin);
    }

private:
    void segment(const Snapshot& snap, const LaneParams& lane, int lane_index, int m) {
        // Phase in 2^-56 cycle with the segment's unrounded chirp, as in the library's twin
        constexpr double kRadiansPerCount = 2.0 * 3.14159265358979323846 / 72057594037927936.0;
        int64_t chirp = 256 * int64_t(lane.chirp) + int64_t(lane.jchirp) * u_of(m);
        uint64_t phase = 0;
        uint64_t freq = uint64_t(256 * lane.freq - 10240 * chirp) & kMask56;
        for (int j = 0; j < kBlocksPerSegment; ++j) {
            int64_t x0 = block_start(m, j, lane.sigma);
            const Sample* in = &snap[size_t(x0)];

            // Mixer: exp(-j angle) from the top 16 phase bits and a series for the low 40
            for (int n = 0; n < kBlock; ++n) {
                double x = double(phase & 0xFFFFFFFFFFull) * kRadiansPerCount;
                double x2 = x * x;
                double c = 1.0 - x2 * (0.5 - x2 * (1.0 / 24.0));
                double s = -x * (1.0 - x2 * (1.0 / 6.0 - x2 * (1.0 / 120.0)));
                int top = int(phase >> 40);
                double tr = phasor_re_[top], ti = phasor_im_[top];
                double pr = tr * c - ti * s, pi = tr * s + ti * c;
                int bin = bit_reverse_[n];
                re_[bin] = in[n].i * pr - in[n].q * pi;
                im_[bin] = in[n].i * pi + in[n].q * pr;
                phase = (phase + freq) & kMask56;
                freq = (freq + uint64_t(chirp)) & kMask56;
            }
            stages(forward_re_, forward_im_);
            for (int i = 0; i < kBlock; ++i) {
                double xr = re_[i], xi = im_[i];
                double pr = xr * replica_re_[i] - xi * replica_im_[i];
                double pi = xr * replica_im_[i] + xi * replica_re_[i];
                scratch_[bit_reverse_[i]] = pr;
                scratch2_[bit_reverse_[i]] = pi;
            }
            std::copy(scratch_, scratch_ + kBlock, re_);
            std::copy(scratch2_, scratch2_ + kBlock, im_);
            stages(inverse_re_, inverse_im_);
            std::copy(re_, re_ + kBlock, corr_re_[j]);
            std::copy(im_, im_ + kBlock, corr_im_[j]);
        }

        // Fine-Doppler bank and accumulator
        int row_offset = dd(lane.alpha, lane.beta, m) & (kRows - 1);
        int col_offset = 6 + 10 * lane_index + dcol(lane.kcol, lane.kjerk, m);
        for (int k = 0; k < kFineCells; ++k) {
            int col = col_offset + k;
            if (col < 0 || col >= kColumns)
                continue;
            std::copy(corr_re_[0], corr_re_[0] + kBlock, y_re_);
            std::copy(corr_im_[0], corr_im_[0] + kBlock, y_im_);
            for (int j = 1; j < kBlocksPerSegment; ++j)
                float_horner_step(y_re_, y_im_, corr_re_[j], corr_im_[j], rotation_re_[k], rotation_im_[k]);
            double* cells = &column_grid_[size_t(col) * kRows];
            int head = kRows - row_offset;
            float_accumulate_span(cells + row_offset, y_re_, y_im_, head);
            float_accumulate_span(cells, y_re_ + head, y_im_ + head, row_offset);
        }
    }

    // Natural order in and out
    void transform(const std::vector<double>* wr, const std::vector<double>* wi) {
        for (int i = 0; i < kBlock; ++i) {
            scratch_[bit_reverse_[i]] = re_[i];
            scratch2_[bit_reverse_[i]] = im_[i];
        }
        std::copy(scratch_, scratch_ + kBlock, re_);
        std::copy(scratch2_, scratch2_ + kBlock, im_);
        stages(wr, wi);
    }

    // Bit-reversed order in, natural order out
    void stages(const std::vector<double>* wr, const std::vector<double>* wi) {
        butterfly_small<1>(re_, im_, wr[0].data(), wi[0].data());
        butterfly_small<2>(re_, im_, wr[1].data(), wi[1].data());
        butterfly_small<4>(re_, im_, wr[2].data(), wi[2].data());
        for (int s = 3; s < 11; ++s) {
            int h = 1 << s;
            for (int base = 0; base < kBlock; base += 2 * h)
                butterfly_span(re_ + base, im_ + base, re_ + base + h, im_ + base + h, wr[s].data(), wi[s].data(),
                               h);
        }
    }

    static constexpr uint64_t kMask56 = (uint64_t(1) << 56) - 1;
    JobConfig job_;
    int bit_reverse_[kBlock];
    std::vector<double> forward_re_[11], forward_im_[11], inverse_re_[11], inverse_im_[11];
    std::vector<double> phasor_re_, phasor_im_;
    alignas(64) double re_[kBlock], im_[kBlock], scratch_[kBlock], scratch2_[kBlock];
    alignas(64) double replica_re_[kBlock], replica_im_[kBlock];
    alignas(64) double corr_re_[kBlocksPerSegment][kBlock], corr_im_[kBlocksPerSegment][kBlock];
    alignas(64) double y_re_[kBlock], y_im_[kBlock];
    double rotation_re_[kFineCells], rotation_im_[kFineCells];
    std::vector<double> column_grid_, row_grid_;
};


// Full search of one PRN: the 13 rate entries over the +-50 kHz span
constexpr double kSpanLow = -50000;
constexpr double kSpanHigh = 50000;
constexpr int kRateEntries = 13;

double rate_of_entry(int entry) { return 250.0 * (entry - 6); }

struct PlannedPass {
    int rate = 0;
    int window = 0;
    double low_hz = 0;       // edges of the candidate columns, reference epoch
    double high_hz = 0;
};

struct SearchPlan {
    std::vector<RateEntry> rates;
    std::vector<PlannedPass> passes;
};

SearchPlan full_search_plan() {
    SearchPlan plan;
    for (int r = 0; r < kRateEntries; ++r) {
        RateEntry entry = make_rate_entry(rate_of_entry(r), kSpanLow, kSpanHigh);
        int dmax, dmin;
        column_walk(entry.kcol, entry.kjerk, dmax, dmin);
        for (int w = 0; w < entry.nwin; ++w) {
            double f0 = nco_to_hz(wrap(entry.f0 + int64_t(w) * entry.fstep, 48));
            plan.passes.push_back({r, w, f0 + (7 + dmax - 11) * kFineCellHz, f0 + (24 + dmin - 10) * kFineCellHz});
        }
        plan.rates.push_back(entry);
    }
    return plan;
}

JobConfig make_job(int prn) {
    JobConfig job;
    job.prn_mask = uint32_t(1) << (prn - 1);
    set_default_offsets(job);
    return job;
}

// Windows first..first+count-1 of an entry, as an entry of their own
RateEntry window_slice(const RateEntry& entry, int first, int count) {
    RateEntry slice = entry;
    slice.f0 = wrap(entry.f0 + int64_t(first) * entry.fstep, 48);
    slice.sig0 = int32_t(entry.sig0 + int64_t(first) * entry.sigstep);
    slice.alpha0 = int32_t(entry.alpha0 + int64_t(first) * entry.astep);
    slice.nwin = count;
    return slice;
}

enum Model { kFixed = 0, kFloat = 1 };
const char* model_name(Model model) { return model == kFixed ? "bit-exact" : "float twin"; }

// Peak of one pass, in the model's own power unit
struct PassPeak {
    double best = 0;
    double next = 0;
    int row = 0;
    int col = 0;
};

class Engine {
public:
    Engine(Model model, int prn) : model_(model), job_(make_job(prn)) {
        if (model == kFixed)
            fixed_ = std::make_unique<FixedPass>(job_, prn);
        else
            floating_ = std::make_unique<FloatPass>(job_, prn);
    }

    PassPeak run(const Snapshot& snap, const RateEntry& entry, int window) {
        if (model_ == kFixed) {
            PassResult r = fixed_->run(snap, entry, window);
            return {double(r.best), double(r.next), r.row, r.col};
        }
        FloatPassResult r = floating_->run(snap, entry, window);
        return {r.best, r.next, r.row, r.col};
    }

    // Grid of one pass against the library's run_job or run_job_float
    bool matches_library(const Snapshot& snap, const RateEntry& entry, int window, std::string& note) {
        JobConfig job = job_;
        job.rates = {window_slice(entry, window, 1)};
        char text[160];
        if (model_ == kFixed) {
            std::vector<uint32_t> mine, reference;
            PassResult own = fixed_->run(snap, entry, window, &mine);
            PassResult library;
            run_job(job, snap, [&](const PassInfo&, const uint32_t* grid, const PassResult& r) {
                reference.assign(grid, grid + kRows * kColumns);
                library = r;
            });
            long differing = 0;
            for (size_t i = 0; i < mine.size(); ++i)
                differing += mine[i] != reference[i];
            std::snprintf(text, sizeof text, "%ld cells differ, best %u/%u", differing, own.best, library.best);
            note = text;
            return differing == 0 && own.best == library.best && own.row == library.row && own.col == library.col &&
                   own.next == library.next && own.frac == library.frac;
        }
        std::vector<double> mine, reference;
        FloatPassResult own = floating_->run(snap, entry, window, &mine);
        FloatPassResult library;
        run_job_float(job, snap, [&](const PassInfo&, const double* grid, const FloatPassResult& r) {
            reference.assign(grid, grid + kRows * kColumns);
            library = r;
        });
        double worst = 0;
        for (size_t i = 0; i < mine.size(); ++i)
            worst = std::max(worst, std::fabs(mine[i] - reference[i]) / std::max(1e-300, std::fabs(reference[i])));
        std::snprintf(text, sizeof text, "largest relative cell difference %.2g", worst);
        note = text;
        return worst < 1e-9 && own.row == library.row && own.col == library.col;
    }

private:
    Model model_;
    JobConfig job_;
    std::unique_ptr<FixedPass> fixed_;
    std::unique_ptr<FloatPass> floating_;
};

// Trial draws, the same for every model and C/N0
uint64_t noise_seed(int index) { return 7000001 + uint64_t(index); }

SignalSpec trial_signal(int index, double cn0) {
    std::mt19937_64 random(9100003 + uint64_t(index) * 7919);
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    SignalSpec s;
    s.prn = 1 + int(unit(random) * 32);
    s.delay = unit(random) * kRows;
    s.doppler = -49000 + unit(random) * 98000;
    s.rate = -1500 + unit(random) * 3000;
    s.phase = unit(random);
    s.cn0 = cn0;
    s.data_seed = random() | 1;
    s.data_phase = int(unit(random) * 20);
    return s;
}

Snapshot trial_snapshot(int index, const SignalSpec* signal) {
    SignalConfig config;
    config.seed = noise_seed(index);
    if (signal)
        config.signals.push_back(*signal);
    return generate_snapshot(config);
}

// Rank 0 of a set of passes: largest best, ties to the earlier pass
struct Rank0 {
    int pass = -1;
    PassPeak peak;
};

void consider(Rank0& rank0, int pass, const PassPeak& peak) {
    if (rank0.pass < 0 || peak.best > rank0.peak.best || (peak.best == rank0.peak.best && pass < rank0.pass))
        rank0 = {pass, peak};
}

double cell_centre_hz(const SearchPlan& plan, int pass, int col) {
    const PlannedPass& p = plan.passes[pass];
    const RateEntry& entry = plan.rates[p.rate];
    return nco_to_hz(wrap(entry.f0 + int64_t(p.window) * entry.fstep, 48)) + (col - 10.5) * kFineCellHz;
}

// Right cell: the peak's row within one cell of the row holding the true delay, and its column
// centre within one cell of the column holding the true Doppler
bool right_cell(const SearchPlan& plan, const Rank0& rank0, const SignalSpec& s) {
    if (rank0.pass < 0)
        return false;
    long true_row = std::lround(s.delay) % kRows;
    int d = (rank0.peak.row - int(true_row)) & (kRows - 1);
    int row_error = std::min(d, kRows - d);
    return row_error <= 1 && std::fabs(cell_centre_hz(plan, rank0.pass, rank0.peak.col) - s.doppler) <= 37.5;
}

// Passes searched on the signal snapshot; all others come from the noise-only search of the same seed
constexpr double kNearHz = 1500;

bool near_pass(const PlannedPass& p, double doppler) {
    return p.high_hz >= doppler - kNearHz && p.low_hz <= doppler + kNearHz;
}

// Noise-only full search
struct NoiseSearch {
    std::vector<PassPeak> peaks;
    Rank0 rank0;
    bool library_match = false;
    std::string note;
    double seconds = 0;
};

NoiseSearch noise_search(Model model, int index, const SearchPlan& plan) {
    auto start = std::chrono::steady_clock::now();
    SignalSpec draw = trial_signal(index, 0);
    Snapshot snap = trial_snapshot(index, nullptr);
    Engine engine(model, draw.prn);
    NoiseSearch search;
    search.peaks.resize(plan.passes.size());
    for (size_t p = 0; p < plan.passes.size(); ++p) {
        search.peaks[p] = engine.run(snap, plan.rates[plan.passes[p].rate], plan.passes[p].window);
        consider(search.rank0, int(p), search.peaks[p]);
    }
    const PlannedPass& spot = plan.passes[(size_t(index) * 2654435761u) % plan.passes.size()];
    search.library_match = engine.matches_library(snap, plan.rates[spot.rate], spot.window, search.note);
    search.seconds = seconds_since(start);
    return search;
}

// Signal trial: near passes on the signal snapshot, the rest from the noise-only search
struct SignalTrial {
    SignalSpec signal;
    Rank0 rank0;
    Rank0 near;
    Rank0 far;
    int near_passes = 0;
    bool right = false;
    bool library_match = false;
    std::string note;
};

SignalTrial signal_trial(Model model, int index, int base, double cn0, const SearchPlan& plan,
                         const NoiseSearch& noise, bool full) {
    SignalTrial trial;
    trial.signal = trial_signal(index, cn0);
    trial.signal.prn = trial_signal(base, cn0).prn;
    Snapshot snap = trial_snapshot(base, &trial.signal);
    Engine engine(model, trial.signal.prn);
    for (size_t p = 0; p < plan.passes.size(); ++p) {
        bool near = near_pass(plan.passes[p], trial.signal.doppler);
        if (!near && !full) {
            consider(trial.far, int(p), noise.peaks[p]);
            continue;
        }
        PassPeak peak = engine.run(snap, plan.rates[plan.passes[p].rate], plan.passes[p].window);
        consider(near ? trial.near : trial.far, int(p), peak);
        trial.near_passes += near;
    }
    trial.rank0 = trial.near;
    consider(trial.rank0, trial.far.pass, trial.far.peak);
    trial.right = right_cell(plan, trial.rank0, trial.signal);
    const PlannedPass& spot = plan.passes[trial.near.pass];
    trial.library_match = engine.matches_library(snap, plan.rates[spot.rate], spot.window, trial.note);
    return trial;
}

// Gumbel fit by maximum likelihood
struct Gumbel {
    double location = 0;
    double scale = 1;
    double quantile(double p) const { return location - scale * std::log(-std::log(p)); }
    double cdf(double x) const { return std::exp(-std::exp(-(x - location) / scale)); }
};

Gumbel fit_gumbel(const std::vector<double>& x) {
    double mean = 0, var = 0;
    for (double v : x)
        mean += v / x.size();
    for (double v : x)
        var += (v - mean) * (v - mean) / (x.size() - 1);
    double scale = std::sqrt(6.0 * var) / 3.14159265358979323846;

    // scale = mean - sum(x e^(-x/scale)) / sum(e^(-x/scale)), by fixed-point iteration
    for (int iteration = 0; iteration < 500; ++iteration) {
        double top = 0, bottom = 0;
        for (double v : x) {
            double w = std::exp(-(v - mean) / scale);
            top += v * w;
            bottom += w;
        }
        double next = mean - top / bottom;
        if (std::fabs(next - scale) < 1e-12 * std::fabs(scale)) {
            scale = next;
            break;
        }
        scale = 0.5 * (scale + next);
    }
    double sum = 0;
    for (double v : x)
        sum += std::exp(-(v - mean) / scale);
    return {mean - scale * std::log(sum / x.size()), scale};
}

struct Threshold {
    Gumbel fit;
    double value = 0;
    double low = 0, high = 0;      // bootstrap 95 %
    int above = 0;                 // noise maxima at or above the threshold
    double ks = 0;                 // Kolmogorov-Smirnov distance of the fit
};

Threshold set_threshold(const std::vector<double>& maxima, double p_fa) {
    Threshold t;
    t.fit = fit_gumbel(maxima);
    t.value = t.fit.quantile(1 - p_fa);
    std::mt19937_64 random(424242);
    std::vector<double> values;
    for (int b = 0; b < 2000; ++b) {
        std::vector<double> resample;
        for (size_t i = 0; i < maxima.size(); ++i)
            resample.push_back(maxima[random() % maxima.size()]);
        values.push_back(fit_gumbel(resample).quantile(1 - p_fa));
    }
    std::sort(values.begin(), values.end());
    t.low = values[size_t(0.025 * values.size())];
    t.high = values[size_t(0.975 * values.size()) - 1];
    std::vector<double> sorted = maxima;
    std::sort(sorted.begin(), sorted.end());
    for (size_t i = 0; i < sorted.size(); ++i) {
        double f = t.fit.cdf(sorted[i]);
        t.ks = std::max({t.ks, std::fabs(f - double(i) / sorted.size()), std::fabs(f - double(i + 1) / sorted.size())});
        t.above += sorted[i] >= t.value;
    }
    return t;
}

// Wilson score interval, 95 %
void wilson(int k, int n, double& low, double& high) {
    const double z = 1.959963984540054;
    double p = double(k) / n;
    double centre = (p + z * z / (2 * n)) / (1 + z * z / n);
    double half = z * std::sqrt(p * (1 - p) / n + z * z / (4.0 * n * n)) / (1 + z * z / n);
    low = std::max(0.0, centre - half);
    high = std::min(1.0, centre + half);
}

std::string hz_text(double f) {
    char text[32];
    std::snprintf(text, sizeof text, "%+.1f", f);
    return text;
}

// Noise-only searches are kept in OUTDIR so that --reuse can skip them
void save_searches(const std::string& path, const std::vector<NoiseSearch>& searches) {
    FILE* file = std::fopen(path.c_str(), "wb");
    if (!file)
        throw std::runtime_error("cannot write " + path);
    uint64_t header[2] = {searches.size(), searches.empty() ? 0 : searches[0].peaks.size()};
    std::fwrite(header, sizeof header, 1, file);
    for (const NoiseSearch& s : searches) {
        std::fwrite(s.peaks.data(), sizeof(PassPeak), s.peaks.size(), file);
        uint8_t match = s.library_match;
        std::fwrite(&match, 1, 1, file);
        std::fwrite(&s.seconds, sizeof s.seconds, 1, file);
    }
    std::fclose(file);
}

bool load_searches(const std::string& path, size_t count, size_t passes, std::vector<NoiseSearch>& searches) {
    FILE* file = std::fopen(path.c_str(), "rb");
    if (!file)
        return false;
    uint64_t header[2] = {0, 0};
    bool ok = std::fread(header, sizeof header, 1, file) == 1 && header[0] >= count && header[1] == passes;
    searches.assign(count, NoiseSearch());
    for (size_t i = 0; ok && i < count; ++i) {
        NoiseSearch& s = searches[i];
        s.peaks.resize(passes);
        uint8_t match = 0;
        ok = std::fread(s.peaks.data(), sizeof(PassPeak), passes, file) == passes && std::fread(&match, 1, 1, file) == 1 &&
             std::fread(&s.seconds, sizeof s.seconds, 1, file) == 1;
        s.library_match = match;
        s.note = "loaded";
        for (size_t p = 0; p < passes; ++p)
            consider(s.rank0, int(p), s.peaks[p]);
    }
    std::fclose(file);
    return ok;
}

struct DetectOptions {
    int noise[2] = {60, 20};
    int trials[2] = {60, 40};
    int full_trials = 4;
    double p_fa = 0.01;
    bool reuse = false;
    std::vector<double> cn0s = {25, 27.5, 30, 32.5, 35, 40, 45};
};

int run_detect(const std::string& outdir, const DetectOptions& options) {
    int failures = 0;
    SearchPlan plan = full_search_plan();
    say("# detection: full search of one PRN, %zu passes (%d rate entries, -1,500 to +1,500 Hz/s, +-50 kHz), "
        "noise 16 LSB per component, 50 bit/s data, P_fa %.3g per full search\n",
        plan.passes.size(), kRateEntries, options.p_fa);
    for (int r = 0; r < kRateEntries; ++r)
        say("rate %+6.0f Hz/s: %d windows\n", rate_of_entry(r), plan.rates[r].nwin);

    // Engines against the library, and their speed
    double pass_seconds[2] = {0, 0};
    for (Model model : {kFixed, kFloat}) {
        SignalSpec s = trial_signal(0, 45);
        Snapshot snap = trial_snapshot(0, &s);
        Engine engine(model, s.prn);
        for (size_t p = 0; p < plan.passes.size(); p += plan.passes.size() / 3) {
            std::string note;
            bool ok = check(engine.matches_library(snap, plan.rates[plan.passes[p].rate], plan.passes[p].window, note));
            failures += !ok;
            say("%s engine, pass %zu against the library: %s%s\n", model_name(model), p, note.c_str(),
                ok ? "" : ", MISMATCH");
        }
        auto start = std::chrono::steady_clock::now();
        for (int p = 0; p < 3; ++p)
            engine.run(snap, plan.rates[6], p);
        pass_seconds[model] = seconds_since(start) / 3;
        say("%s engine: %.1f ms a pass, %.0f s a full search on one thread\n", model_name(model),
            pass_seconds[model] * 1e3, pass_seconds[model] * plan.passes.size());
    }
    if (failures)
        return failures;

    // Noise-only searches
    std::vector<NoiseSearch> noise[2];
    const char* cache[2] = {"noise-bit-exact.bin", "noise-float-twin.bin"};
    std::vector<std::pair<Model, int>> tasks;
    for (Model model : {kFloat, kFixed}) {
        std::string path = outdir + "/" + cache[model];
        if (options.reuse && load_searches(path, options.noise[model], plan.passes.size(), noise[model])) {
            say("%s: %d noise-only searches loaded from %s\n", model_name(model), options.noise[model], path.c_str());
            continue;
        }
        noise[model].assign(options.noise[model], NoiseSearch());
        for (int i = 0; i < options.noise[model]; ++i)
            tasks.push_back({model, i});
    }
    auto start = std::chrono::steady_clock::now();
    std::atomic<int> done{0};
    parallel_for(int(tasks.size()), [&](int t) {
        Model model = tasks[t].first;
        int i = tasks[t].second;
        noise[model][i] = noise_search(model, i, plan);
        say("noise %s %d: %.0f s (%d of %zu done, %.0f s)\n", model_name(model), i, noise[model][i].seconds, ++done,
            tasks.size(), seconds_since(start));
    });
    for (Model model : {kFixed, kFloat})
        if (!tasks.empty())
            save_searches(outdir + "/" + cache[model], noise[model]);

    FILE* noise_file = std::fopen((outdir + "/detect-noise.txt").c_str(), "w");
    Threshold threshold[2];
    for (Model model : {kFixed, kFloat}) {
        std::vector<double> maxima;
        int matched = 0;
        double seconds = 0;
        for (size_t i = 0; i < noise[model].size(); ++i) {
            const NoiseSearch& n = noise[model][i];
            const PlannedPass& p = plan.passes[n.rank0.pass];
            maxima.push_back(n.rank0.peak.best);
            matched += check(n.library_match);
            seconds += n.seconds;
            std::fprintf(noise_file, "%s noise %zu prn %d best %.6g next %.6g ratio %.4f rate %+.0f window %d row %d col %d, %s\n",
                         model_name(model), i, trial_signal(int(i), 0).prn, n.rank0.peak.best, n.rank0.peak.next,
                         n.rank0.peak.best / n.rank0.peak.next, rate_of_entry(p.rate), p.window, n.rank0.peak.row,
                         n.rank0.peak.col, n.note.c_str());
        }
        failures += matched != int(noise[model].size());
        Threshold& t = threshold[model];
        t = set_threshold(maxima, options.p_fa);
        bool usable = maxima.size() >= 10 && std::isfinite(t.value) && std::isfinite(t.low) && std::isfinite(t.high);
        failures += !check(usable);
        if (!usable)
            say("%s: NO THRESHOLD, the fit needs at least 10 noise-only searches (%zu given)\n", model_name(model),
                maxima.size());
        std::vector<double> sorted = maxima;
        std::sort(sorted.begin(), sorted.end());
        say("%s: %zu noise-only searches (%.0f s each on average), one pass of each equal to the library in %d; "
            "largest best: min %.6g median %.6g max %.6g; Gumbel location %.6g scale %.6g, KS distance %.3f; "
            "threshold for P_fa %.3g: %.6g (95 %% bootstrap %.6g to %.6g), %d of %zu maxima at or above it\n",
            model_name(model), noise[model].size(), seconds / std::max<size_t>(1, noise[model].size()), matched,
            sorted.front(), sorted[sorted.size() / 2], sorted.back(), t.fit.location, t.fit.scale, t.ks, options.p_fa,
            t.value, t.low, t.high, t.above, sorted.size());
        say("%s: Gumbel 0.9 quantile %.6g, %d of %zu maxima above it\n", model_name(model), t.fit.quantile(0.9),
            int(std::count_if(maxima.begin(), maxima.end(), [&](double v) { return v >= t.fit.quantile(0.9); })),
            maxima.size());
    }
    std::fclose(noise_file);

    // Signal trials; trial i shares seed and PRN with noise search i modulo the searches run
    struct SignalTask {
        Model model;
        double cn0;
        int index;
        bool full;
    };
    std::vector<SignalTask> signal_tasks;
    std::vector<double> full_cn0 = {30, 45};
    for (int v = 0; v < options.full_trials; ++v)
        signal_tasks.push_back({kFixed, full_cn0[v % 2], v / 2, true});
    for (Model model : {kFixed, kFloat})
        for (double cn0 : options.cn0s)
            for (int i = 0; i < options.trials[model]; ++i)
                signal_tasks.push_back({model, cn0, i, false});
    std::vector<SignalTrial> results(signal_tasks.size());
    start = std::chrono::steady_clock::now();
    done = 0;
    parallel_for(int(signal_tasks.size()), [&](int t) {
        const SignalTask& task = signal_tasks[t];
        int base = task.index % int(noise[task.model].size());
        SignalTrial& trial = results[t];
        trial = signal_trial(task.model, task.index, base, task.cn0, plan, noise[task.model][base], task.full);
        int count = ++done;
        if (count % 50 == 0 || task.full)
            say("signal trials: %d of %zu done (%.0f s)\n", count, signal_tasks.size(), seconds_since(start));
    });

    FILE* trial_file = std::fopen((outdir + "/detect-trials.txt").c_str(), "w");
    auto trial_line = [&](const SignalTask& task, const SignalTrial& trial) {
        const SignalSpec& s = trial.signal;
        const PlannedPass& p = plan.passes[trial.rank0.pass];
        std::fprintf(trial_file,
                     "%s cn0 %.1f trial %d%s prn %d delay %.2f doppler %.1f rate %.1f: rank 0 best %.6g rate %+.0f "
                     "row %d cell %s Hz, %s; near passes %d best %.6g, far best %.6g; library %s\n",
                     model_name(task.model), task.cn0, task.index, task.full ? " full" : "", s.prn, s.delay, s.doppler,
                     s.rate, trial.rank0.peak.best, rate_of_entry(p.rate), trial.rank0.peak.row,
                     hz_text(cell_centre_hz(plan, trial.rank0.pass, trial.rank0.peak.col)).c_str(),
                     trial.right ? "right cell" : "wrong cell", trial.near_passes, trial.near.peak.best,
                     trial.far.peak.best, trial.note.c_str());
    };
    for (size_t t = 0; t < signal_tasks.size(); ++t) {
        trial_line(signal_tasks[t], results[t]);
        failures += !check(results[t].library_match);
    }
    std::fclose(trial_file);

    // Full searches against the near-pass shortcut
    say("# full searches with the signal against near passes plus the noise-only search\n");
    for (size_t t = 0; t < signal_tasks.size(); ++t) {
        const SignalTask& task = signal_tasks[t];
        if (!task.full)
            continue;
        for (size_t u = 0; u < signal_tasks.size(); ++u) {
            const SignalTask& other = signal_tasks[u];
            if (other.full || other.model != task.model || other.cn0 != task.cn0 || other.index != task.index)
                continue;
            const SignalTrial& full = results[t];
            const SignalTrial& quick = results[u];
            double t_value = threshold[task.model].value;
            bool same = full.rank0.pass == quick.rank0.pass && full.rank0.peak.row == quick.rank0.peak.row &&
                        full.rank0.peak.col == quick.rank0.peak.col &&
                        (full.right && full.rank0.peak.best >= t_value) == (quick.right && quick.rank0.peak.best >= t_value);
            failures += !check(same);
            say("%s cn0 %.0f trial %d: full search rank 0 best %.6g pass %d row %d %s; near passes best %.6g; far passes "
                "best %.6g with the signal, %.6g in the noise-only search; %s\n",
                model_name(task.model), task.cn0, task.index, full.rank0.peak.best, full.rank0.pass, full.rank0.peak.row,
                full.right ? "right cell" : "wrong cell", quick.near.peak.best, full.far.peak.best, quick.far.peak.best,
                same ? "same rank 0 and decision" : "DIFFERENT");
        }
    }

    // Detection tables
    for (Model model : {kFixed, kFloat}) {
        const Threshold& t = threshold[model];
        say("# %s, threshold %.6g (P_fa %.3g), bootstrap range %.6g to %.6g\n", model_name(model), t.value, options.p_fa,
            t.low, t.high);
        say("| C/N0 | Trials | Rank 0 at the right cell | Detected | P_d | 95 %% Wilson | P_d at %.6g / %.6g |\n", t.low,
            t.high);
        for (double cn0 : options.cn0s) {
            int n = 0, right = 0, detected = 0, detected_low = 0, detected_high = 0;
            for (size_t k = 0; k < signal_tasks.size(); ++k) {
                const SignalTask& task = signal_tasks[k];
                if (task.full || task.model != model || task.cn0 != cn0)
                    continue;
                const SignalTrial& r = results[k];
                ++n;
                right += r.right;
                detected += r.right && r.rank0.peak.best >= t.value;
                detected_low += r.right && r.rank0.peak.best >= t.low;
                detected_high += r.right && r.rank0.peak.best >= t.high;
            }
            double low, high;
            wilson(detected, n, low, high);
            say("| %.1f dB-Hz | %d | %d | %d | %.3f | %.3f to %.3f | %.3f / %.3f |\n", cn0, n, right, detected,
                double(detected) / n, low, high, double(detected_low) / n, double(detected_high) / n);
        }
    }
    return failures;
}

// One full search, passes spread over the threads
std::vector<PassPeak> parallel_search(Model model, int prn, const Snapshot& snap, const SearchPlan& plan) {
    std::vector<PassPeak> peaks(plan.passes.size());
    std::atomic<size_t> next{0};
    std::vector<std::thread> pool;
    for (int t = 0; t < g_threads; ++t)
        pool.emplace_back([&] {
            Engine engine(model, prn);
            for (size_t p = next++; p < peaks.size(); p = next++)
                peaks[p] = engine.run(snap, plan.rates[plan.passes[p].rate], plan.passes[p].window);
        });
    for (std::thread& t : pool)
        t.join();
    return peaks;
}

// Handoff of the specification after a full search, with jerk and data bits in every snapshot
struct HandoffTrial {
    SignalSpec signal;                      // at T0's reference epoch
    handoff::Motion motion;
    Rank0 search;
    Candidate found;
    bool cached = false;
    bool library_match = false;
    bool right = false;
    bool detected = false;
    handoff::Refine start, pair;
};

struct HandoffDraw {
    uint64_t seed;
    double cn0;
    std::mt19937_64 random;
    HandoffDraw(uint64_t s, double c) : seed(s), cn0(c), random(s * 15485863 + uint64_t(c)) {}
    double unit() { return std::uniform_real_distribution<double>(0.0, 1.0)(random); }
};

// T0 and T1 snapshots, with the draws of release 1.0's run
Snapshot handoff_capture(HandoffDraw& draw, const HandoffTrial& trial, double dt, uint64_t index) {
    SignalConfig config;
    config.seed = draw.seed * 10 + index + uint64_t(draw.cn0) * 100000 + 50000000;
    SignalSpec now = trial.signal;
    now.phase = draw.unit();
    now.data_seed = draw.random() | 1;
    now.data_phase = int(draw.unit() * 20);
    config.signals.push_back(trial.motion.signal(dt, now));
    return generate_snapshot(config);
}

// T0 searches are kept in OUTDIR, one line per C/N0 and trial, so that --reuse can skip them
std::string cache_key(double cn0, int trial) {
    char text[40];
    std::snprintf(text, sizeof text, "%.1f %d", cn0, trial);
    return text;
}

void load_t0_cache(const std::string& path, std::vector<std::pair<std::string, std::string>>& lines) {
    FILE* file = std::fopen(path.c_str(), "r");
    if (!file)
        return;
    char text[256];
    while (std::fgets(text, sizeof text, file)) {
        double cn0;
        int trial, consumed = 0;
        if (std::sscanf(text, "%lf %d %n", &cn0, &trial, &consumed) == 2)
            lines.push_back({cache_key(cn0, trial), text + consumed});
    }
    std::fclose(file);
}

bool parse_t0_line(const std::string& text, const HandoffTrial& trial, Rank0& rank0) {
    int prn = 0, pass = 0, row = 0, col = 0;
    double doppler = 0, best = 0, next = 0;
    if (std::sscanf(text.c_str(), "prn %d doppler %lf pass %d best %lf next %lf row %d col %d", &prn, &doppler, &pass,
                    &best, &next, &row, &col) != 7)
        return false;
    if (prn != trial.signal.prn || std::fabs(doppler - trial.signal.doppler) > 0.01)
        return false;
    rank0.pass = pass;
    rank0.peak = {best, next, row, col};
    return true;
}

uint64_t mix_seed(uint64_t a, uint64_t b) {
    uint64_t z = a * 0x9E3779B97F4A7C15ull + b + 0x632BE59BD9B4E019ull;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

int spec_id(const handoff::ChainSpec& spec) {
    return int(spec.profile) * 100 + spec.gap * 10 + spec.placement * 2 + (spec.duration > 0.5);
}

// Snapshots after T1 draw their phase and data bits from the chain's own stream
handoff::Outcome handoff_chain(const HandoffTrial& trial, uint64_t seed, double cn0, const handoff::ChainSpec& spec,
                               int snapshots, bool last_pair, handoff::Motion& truth) {
    uint64_t base = mix_seed(seed * 1000 + uint64_t(cn0 * 10) + 50000000, uint64_t(spec_id(spec)));
    handoff::Chain chain;
    int prn = trial.signal.prn;
    chain.job = [prn] { return make_job(prn); };
    chain.truth = trial.motion;
    chain.random.seed(base);
    chain.snapshots = snapshots;
    chain.last_pair = last_pair;
    chain.spacing_random.seed(mix_seed(base, 1000));
    SignalSpec signal = trial.signal;
    chain.capture = [signal, base](handoff::Chain& c, double epoch, int index) {
        SignalConfig config;
        config.seed = mix_seed(base, uint64_t(index));
        SignalSpec now = signal;
        now.phase = c.unit();
        now.data_seed = c.random() | 1;
        int drawn = int(c.unit() * 20);
        now.data_phase = c.data_phase_shift >= 0 ? (c.last_data_phase + c.data_phase_shift) % 20 : drawn;
        c.last_data_phase = now.data_phase;
        c.data_phase_shift = -1;
        config.signals.push_back(c.truth.signal(epoch, now));
        return generate_snapshot(config);
    };
    double spacing = handoff::apply_profile(spec, chain);
    truth = chain.truth;
    return handoff::run_chain_caught(chain, 0, trial.start.f, trial.start.entry_rate, trial.pair,
                                     handoff::kGaps[spec.gap], spacing);
}

bool listed(const std::vector<double>& list, double value) {
    return std::find(list.begin(), list.end(), value) != list.end();
}

struct HandoffOptions {
    int trials = 20;
    std::vector<double> steady = {40, 35, 30, 27.5};
    std::vector<double> throttle = {40, 35, 30};
    std::vector<double> cutoff;
    bool reuse = false;
    int snapshots = 4;
    bool last_pair = false;
};

int run_handoff_search(const std::string& outdir, const HandoffOptions& options) {
    SearchPlan plan = full_search_plan();
    say("# handoff after a full search (%zu passes): %d trials per C/N0, jerk +-%.2f Hz/s^2, 50 bit/s data in every "
        "snapshot, T1 - T0 = T3 - T2 = 1 s, T2 - T1 = 1 s or 10.8 s, %d snapshots before the handoff, each after "
        "T3 1.00 to 1.05 s after the one before, handoff %.1f s after the last one's epoch%s, detection threshold %.0f, T2 windows +-%.0f Hz and +-%.0f Hz; throttle %.1f Hz/s^2 from "
        "T2 - 0.5 s; cutoff %.0f Hz/s\n",
        plan.passes.size(), options.trials, handoff::kSteadyJerk, options.snapshots, handoff::kLatency,
        options.last_pair ? " (the last captured again 305 ms on, a third 303 ms later on a mismatch)" : "",
        handoff::kThreshold,
        handoff::t2_half_span(1), handoff::t2_half_span(10.8), handoff::kThrottleJerk, handoff::kCutoffRate);
    std::string cache_path = outdir + "/handoff-search-t0.txt";
    std::vector<std::pair<std::string, std::string>> cache;
    if (options.reuse)
        load_t0_cache(cache_path, cache);
    FILE* cache_file = std::fopen(cache_path.c_str(), options.reuse ? "a" : "w");
    if (!cache_file)
        throw std::runtime_error("cannot write " + cache_path);
    std::vector<double> cn0s = options.steady;
    for (const std::vector<double>* list : {&options.throttle, &options.cutoff})
        for (double cn0 : *list)
            if (!listed(cn0s, cn0))
                cn0s.push_back(cn0);
    int trials = options.trials;
    int failures = 0;
    for (double cn0 : cn0s) {
        std::vector<HandoffTrial> results(trials);
        std::vector<HandoffDraw> draws;
        for (int i = 0; i < trials; ++i)
            draws.emplace_back(uint64_t(i + 1), cn0);
        auto start = std::chrono::steady_clock::now();

        // Full search of slot 0 at T0
        for (int i = 0; i < trials; ++i) {
            HandoffTrial& trial = results[i];
            HandoffDraw& draw = draws[i];
            SignalSpec& s = trial.signal;
            s.prn = 1 + int(draw.unit() * 32);
            s.delay = draw.unit() * kRows;
            s.doppler = -49000 + draw.unit() * 98000;
            s.rate = -1500 + draw.unit() * 3000;
            s.cn0 = cn0;
            handoff::Motion& m = trial.motion;
            m.delay = s.delay;
            m.doppler = s.doppler;
            m.rate = s.rate;
            m.jerk = draw.unit() < 0.5 ? -handoff::kSteadyJerk : handoff::kSteadyJerk;
            Snapshot snap0 = handoff_capture(draw, trial, 0, 0);
            for (const auto& line : cache)
                if (line.first == cache_key(cn0, i) && parse_t0_line(line.second, trial, trial.search))
                    trial.cached = true;
            if (!trial.cached) {
                std::vector<PassPeak> peaks = parallel_search(kFixed, s.prn, snap0, plan);
                for (size_t p = 0; p < peaks.size(); ++p)
                    consider(trial.search, int(p), peaks[p]);
                std::fprintf(cache_file, "%s prn %d doppler %.4f pass %d best %.17g next %.17g row %d col %d\n",
                             cache_key(cn0, i).c_str(), s.prn, s.doppler, trial.search.pass, trial.search.peak.best,
                             trial.search.peak.next, trial.search.peak.row, trial.search.peak.col);
                std::fflush(cache_file);
            }

            // The winning pass again on the library, for frac and as a check
            const PlannedPass& win = plan.passes[trial.search.pass];
            JobConfig job = make_job(s.prn);
            job.rates = {window_slice(plan.rates[win.rate], win.window, 1)};
            trial.found = run_job(job, snap0).candidates.at(0);
            trial.library_match = trial.found.result.best == uint32_t(trial.search.peak.best) &&
                                  trial.found.result.row == trial.search.peak.row &&
                                  trial.found.result.col == trial.search.peak.col;
            handoff::Refine& f0 = trial.start;
            f0.f = candidate_doppler_hz(trial.found.pass.freq_lane0, trial.found.result.col, trial.found.result.frac);
            f0.entry_rate = rate_of_entry(win.rate);
            f0.best = trial.found.result.best;
            f0.error = f0.f - s.doppler;
            trial.right = right_cell(plan, trial.search, s);
            trial.detected = trial.right && trial.search.peak.best >= handoff::kThreshold;
            say("cn0 %.1f trial %d: prn %d doppler %.1f rate %.1f, full search rank 0 best %u rate %+.0f row %d, "
                "f_0 error %+.2f Hz, %s%s%s%s (%.0f s)\n",
                cn0, i, s.prn, s.doppler, s.rate, trial.found.result.best, rate_of_entry(win.rate),
                trial.found.result.row, f0.error, trial.right ? "right cell" : "WRONG CELL",
                trial.search.peak.best >= handoff::kThreshold ? "" : ", UNDER THRESHOLD",
                trial.library_match ? "" : ", LIBRARY MISMATCH", trial.cached ? ", cached" : "", seconds_since(start));
        }

        // Refine pair on the library. Firmware goes on whenever rank 0 reaches the threshold.
        parallel_for(trials, [&](int i) {
            HandoffTrial& trial = results[i];
            if (trial.search.peak.best < handoff::kThreshold)
                return;
            handoff::Chain chain;
            int prn = trial.signal.prn;
            chain.job = [prn] { return make_job(prn); };
            chain.truth = trial.motion;
            Snapshot snap1 = handoff_capture(draws[i], trial, 1, 1);
            trial.pair = handoff::refine_pair(chain, snap1, 1, trial.start.f, trial.start.entry_rate, 0);
        });

        // One chain per profile and gap
        std::vector<handoff::ChainSpec> specs = handoff::chain_specs(
            listed(options.steady, cn0), listed(options.throttle, cn0), listed(options.cutoff, cn0),
            options.snapshots);
        std::vector<handoff::ChainRecord> records;
        for (int i = 0; i < trials; ++i)
            if (results[i].search.peak.best >= handoff::kThreshold)
                for (const handoff::ChainSpec& spec : specs)
                    records.push_back({i, results[i].detected, spec, {}, {}});
        parallel_for(int(records.size()), [&](int k) {
            handoff::ChainRecord& r = records[k];
            r.outcome = handoff_chain(results[r.trial], uint64_t(r.trial + 1), cn0, r.spec, options.snapshots, options.last_pair,
                                      r.truth);
        });

        int detected = 0, pair_fallbacks = 0;
        uint32_t weakest = ~0u;
        std::vector<double> f0, f1, rate01;
        for (int i = 0; i < trials; ++i) {
            const HandoffTrial& t = results[i];
            failures += !check(t.library_match);
            if (!t.detected) {
                if (t.search.peak.best >= handoff::kThreshold)
                    say("cn0 %.1f trial %d: false detection at T0\n", cn0, i);
                continue;
            }
            ++detected;
            pair_fallbacks += t.pair.fallback;
            weakest = std::min({weakest, t.found.result.best, t.pair.best});
            f0.push_back(std::fabs(t.start.error));
            f1.push_back(std::fabs(t.pair.error));
            rate01.push_back(std::fabs(t.pair.error - t.start.error));
            say("cn0 %.1f trial %d: f_1 %+.2f Hz best %u%s%s, a_01 %+.2f Hz/s\n", cn0, i, t.pair.error, t.pair.best,
                t.pair.fallback ? " (run again with every rate)" : "", t.pair.hit ? "" : " MISS",
                t.pair.error - t.start.error);
        }
        double low, high;
        wilson(detected, trials, low, high);
        say("cn0 %.1f: detected %d/%d (95 %% Wilson %.3f to %.3f), refine pair run again %d, weakest rank 0 best of "
            "a detected trial %u, |f_0| max %.2f Hz, |f_1| max %.2f Hz, |a_01| max %.2f Hz/s, %zu chains (%.0f s)\n",
            cn0, detected, trials, low, high, pair_fallbacks, weakest, handoff::percentile(f0, 1),
            handoff::percentile(f1, 1), handoff::percentile(rate01, 1), records.size(), seconds_since(start));
        failures += handoff::report(say, cn0, records, check, options.snapshots);
        failures += !check(detected == trials);
    }
    std::fclose(cache_file);
    return failures;
}

// Comma-separated C/N0 values, or "none"
std::vector<double> parse_cn0s(const char* text) {
    std::vector<double> values;
    if (!std::strcmp(text, "none"))
        return values;
    for (const char* item = text; *item;) {
        char* end = nullptr;
        double value = std::strtod(item, &end);
        if (end == item || value < 10 || value > 60 || (*end && *end != ','))
            throw std::invalid_argument(std::string("bad C/N0 list ") + text);
        values.push_back(value);
        item = *end == ',' ? end + 1 : end;
    }
    if (values.empty())
        throw std::invalid_argument("empty C/N0 list");
    return values;
}

}  // namespace

int main(int argc, char** argv) {
    std::vector<std::string> args;
    DetectOptions options;
    HandoffOptions handoff_options;
    auto number = [&](int& i) {
        if (i + 1 >= argc)
            throw std::invalid_argument(std::string(argv[i]) + " needs a value");
        return std::atoi(argv[++i]);
    };
    auto text = [&](int& i) {
        if (i + 1 >= argc)
            throw std::invalid_argument(std::string(argv[i]) + " needs a value");
        return argv[++i];
    };
    try {
        for (int i = 1; i < argc; ++i) {
            if (!std::strcmp(argv[i], "--threads"))
                g_threads = std::max(1, number(i));
            else if (!std::strcmp(argv[i], "--noise"))
                options.noise[kFixed] = number(i);
            else if (!std::strcmp(argv[i], "--noise-float"))
                options.noise[kFloat] = number(i);
            else if (!std::strcmp(argv[i], "--trials"))
                handoff_options.trials = options.trials[kFixed] = number(i);
            else if (!std::strcmp(argv[i], "--trials-float"))
                options.trials[kFloat] = number(i);
            else if (!std::strcmp(argv[i], "--full"))
                options.full_trials = number(i);
            else if (!std::strcmp(argv[i], "--reuse"))
                options.reuse = handoff_options.reuse = true;
            else if (!std::strcmp(argv[i], "--cn0"))
                options.cn0s = handoff_options.steady = parse_cn0s(text(i));
            else if (!std::strcmp(argv[i], "--throttle-cn0"))
                handoff_options.throttle = parse_cn0s(text(i));
            else if (!std::strcmp(argv[i], "--cutoff-cn0"))
                handoff_options.cutoff = parse_cn0s(text(i));
            else if (!std::strcmp(argv[i], "--snapshots"))
                handoff_options.snapshots = number(i);
            else if (!std::strcmp(argv[i], "--last-pair"))
                handoff_options.last_pair = true;
            else if (argv[i][0] == '-')
                throw std::invalid_argument(std::string("unknown option ") + argv[i]);
            else
                args.push_back(argv[i]);
        }
        if (args.size() != 2 || (args[0] != "detect" && args[0] != "handoff") ||
            options.noise[kFixed] < 1 || options.noise[kFloat] < 1 || handoff_options.trials < 1 ||
            (handoff_options.snapshots != 3 && handoff_options.snapshots != 4) ||
            (handoff_options.last_pair && handoff_options.snapshots != 4))
            throw std::invalid_argument("bad arguments");
    } catch (const std::exception& e) {
        std::fprintf(stderr,
                     "acqdetect: %s\nusage: acqdetect [--threads N] detect OUTDIR [--noise N] [--noise-float N] "
                     "[--trials N] [--trials-float N] [--full N] [--reuse] [--cn0 LIST]\n"
                     "       acqdetect [--threads N] handoff OUTDIR [--trials N] [--cn0 LIST] [--throttle-cn0 LIST] "
                     "[--cutoff-cn0 LIST] [--snapshots 3|4] [--last-pair] [--reuse]\n",
                     e.what());
        return 2;
    }
    std::string outdir = args[1];
    std::string mkdir = "mkdir -p '" + outdir + "'";
    if (std::system(mkdir.c_str()) != 0)
        return 2;

    int failures = 0;
    std::string name = args[0] == "detect" ? "detect" : "handoff-search";
    g_log = std::fopen((outdir + "/" + name + ".txt").c_str(), "w");
    if (!g_log) {
        std::fprintf(stderr, "acqdetect: cannot write to %s\n", outdir.c_str());
        return 2;
    }
    auto start = std::chrono::steady_clock::now();
    try {
        if (args[0] == "detect")
            failures = run_detect(outdir, options);
        else
            failures = run_handoff_search(outdir, handoff_options);
    } catch (const std::exception& e) {
        say("acqdetect: %s\n", e.what());
        failures = 1;
        ++g_failed;
    }
    say("(%s: %.0f s on %d threads)\n", name.c_str(), seconds_since(start), g_threads);
    say("%d passed, %d failed\n", g_passed.load(), g_failed.load());
    std::fclose(g_log);
    return failures || g_failed ? 1 : 0;
}

// Floating-point twin of the job: same blocks, grid, track and peak search
#include "acq_model.h"

#include <algorithm>
#include <cmath>
#include <complex>

namespace acq {

namespace {

using Complex = std::complex<double>;
constexpr double kPi = 3.14159265358979323846;

// Radix-2 transform, natural order in and out, sign -1 forward and +1 inverse
void transform(std::vector<Complex>& x, int sign) {
    const int n = kBlock;
    for (int i = 0; i < n; ++i) {
        int r = int(bitrev11(uint32_t(i)));
        if (r > i)
            std::swap(x[i], x[r]);
    }
    for (int h = 1; h < n; h <<= 1) {
        for (int g = 0; g < h; ++g) {
            Complex w = std::polar(1.0, sign * kPi * g / h);
            for (int i = g; i < n; i += 2 * h) {
                Complex a = x[i];
                Complex b = x[i + h] * w;
                x[i] = a + b;
                x[i + h] = a - b;
            }
        }
    }
}

struct FloatLane {
    const Snapshot& snap;
    const std::vector<Complex>& replica_conj;
    FloatOptions options;

    void segment(const LaneParams& lane, int lane_index, int m, std::vector<double>& grid) const {
        std::vector<Complex> corr(kSegmentSamples);
        std::vector<Complex> x(kBlock);
        const double jerk = entry_jerk(lane.jchirp);

        // The cubic delay moves the whole segment by a fraction of a row, so it is applied to the
        // product spectrum as a linear phase. The Nyquist bin takes the real part of its rotation.
        std::vector<Complex> delay_ramp;
        if (options.cubic_delay) {
            double delay = cubic_delay_samples(jerk, m);
            delay_ramp.resize(kBlock);
            for (int i = 0; i < kBlock; ++i) {
                int k = i < kBlock / 2 ? i : i - kBlock;
                delay_ramp[i] = i == kBlock / 2 ? Complex(std::cos(kPi * delay), 0.0)
                                                : std::polar(1.0, -2.0 * kPi * k * delay / kBlock);
            }
        }

        // The segment's chirp is kept unrounded, in 2^-56 cycle/sample^2, and the phase is exact
        // modulo 2^56. With JCHIRP = 0 it is the NCO's phase times 256, so the angle is the same.
        const uint64_t mask56 = (uint64_t(1) << 56) - 1;
        int64_t chirp = 256 * int64_t(lane.chirp) + int64_t(lane.jchirp) * u_of(m);
        uint64_t freq = uint64_t(256 * lane.freq - 10240 * chirp);
        const double cycles_per_count = 1.0 / std::ldexp(1.0, 56);
        for (int j = 0; j < kBlocksPerSegment; ++j) {
            int64_t x0 = block_start(m, j, lane.sigma);
            for (int n = 0; n < kBlock; ++n) {
                const Sample& s = snap[x0 + n];
                uint64_t q = uint64_t(j) * kBlock + uint64_t(n);
                uint64_t phase = (q * freq + uint64_t(chirp) * (q * (q - 1) / 2)) & mask56;
                double angle = 2.0 * kPi * double(phase) * cycles_per_count;
                if (options.cubic_phase)
                    angle += cubic_phase_rad(jerk, int(q));
                x[n] = Complex(s.i, s.q) * std::polar(1.0, -angle);
            }
            transform(x, -1);
            for (int i = 0; i < kBlock; ++i)
                x[i] *= replica_conj[i];
            if (options.cubic_delay)
                for (int i = 0; i < kBlock; ++i)
                    x[i] *= delay_ramp[i];
            transform(x, +1);
            for (int d = 0; d < kBlock; ++d)
                corr[j * kBlock + d] = x[d];
        }

        int row_offset = dd(lane.alpha, lane.beta, m);
        int col_offset = 6 + 10 * lane_index + dcol(lane.kcol, lane.kjerk, m);
        Complex rotation[kFineCells];
        for (int k = 0; k < kFineCells; ++k)
            rotation[k] = std::polar(1.0, 2.0 * kPi * (k - 4.5) / 40.0);
        for (int d = 0; d < kBlock; ++d) {
            for (int k = 0; k < kFineCells; ++k) {
                int col = col_offset + k;
                if (col < 0 || col >= kColumns)
                    continue;
                Complex y = 0;
                for (int j = 0; j < kBlocksPerSegment; ++j)
                    y = y * rotation[k] + corr[j * kBlock + d];
                grid[((d + row_offset) & (kRows - 1)) * kColumns + col] += std::norm(y);
            }
        }
    }
};

int row_distance(int a, int b) {
    int d = (a - b) & (kRows - 1);
    return d > kRows / 2 ? kRows - d : d;
}

}  // namespace

double entry_jerk(int32_t jchirp) {
    return -double(jchirp) * kSampleRate * kSampleRate / (5e-3 * std::ldexp(1.0, 56));
}

double cubic_phase_rad(double jerk, int q) {
    double tau = (q - kSegmentSamples / 2) / kSampleRate;
    return 2.0 * kPi * jerk * tau * tau * tau / 6.0;
}

double cubic_delay_samples(double jerk, int m) {
    double dt = -u_of(m) * 5e-3;
    return kSampleRate / kCarrierL1 * jerk * dt * dt * dt / 6.0;
}

FloatPassResult peak_search_float(const double* grid, int dmax, int dmin) {
    FloatPassResult result;
    int first = 7 + dmax;
    int last = 24 + dmin;
    result.col = first;
    if (first > last || first < 1 || last > kColumns - 2)
        return result;

    std::vector<double> rowmax(kRows, 0.0);
    bool found = false;
    for (int r = 0; r < kRows; ++r) {
        for (int c = first; c <= last; ++c) {
            double v = grid[r * kColumns + c];
            rowmax[r] = std::max(rowmax[r], v);
            if (!found || v > result.best) {
                result.best = v;
                result.row = r;
                result.col = c;
                found = true;
            }
        }
    }
    for (int r = 0; r < kRows; ++r)
        if (row_distance(r, result.row) > 2)
            result.next = std::max(result.next, rowmax[r]);
    result.ratio = result.next > 0 ? result.best / result.next : HUGE_VAL;

    double vm = grid[result.row * kColumns + result.col - 1];
    double vp = grid[result.row * kColumns + result.col + 1];
    double num = vp - vm;
    double den = 2.0 * (2.0 * result.best - vm - vp);
    if (den > 0.0)
        result.frac = std::copysign(std::min(0.5, std::fabs(num) / den), num);
    return result;
}

std::vector<FloatCandidate> run_job_float(const JobConfig& job, const Snapshot& snap,
                                          const FloatPassCallback& on_pass, const FloatOptions& options) {
    std::vector<FloatCandidate> out;
    if (job_error(job) != 0)
        return out;
    std::vector<double> grid(kRows * kColumns);
    int index = 0;

    for (int prn = 1; prn <= 32; ++prn) {
        if (!((job.prn_mask >> (prn - 1)) & 1))
            continue;
        Block code = replica_block(prn);
        std::vector<Complex> replica(kBlock);
        for (int n = 0; n < kBlock; ++n)
            replica[n] = Complex(code[n].re / 127.0, 0.0);
        transform(replica, -1);
        for (Complex& v : replica)
            v = std::conj(v);
        FloatLane lane_model{snap, replica, options};
        std::vector<FloatCandidate> passes;

        for (size_t rate = 0; rate < job.rates.size(); ++rate) {
            const RateEntry& entry = job.rates[rate];
            int dmax, dmin;
            column_walk(entry.kcol, entry.kjerk, dmax, dmin);
            for (int window = 0; window < entry.nwin; ++window) {
                std::fill(grid.begin(), grid.end(), 0.0);
                for (int lane = 0; lane < 2; ++lane) {
                    LaneParams params = lane_params(entry, window, lane, job);
                    for (int m = 0; m < kSegments; ++m)
                        lane_model.segment(params, lane, m, grid);
                }
                FloatCandidate c;
                c.pass.index = index++;
                c.pass.prn = prn;
                c.pass.rate = int(rate);
                c.pass.window = window;
                c.pass.dmax = dmax;
                c.pass.dmin = dmin;
                c.pass.freq_lane0 = lane_params(entry, window, 0, job).freq;
                c.result = peak_search_float(grid.data(), dmax, dmin);
                if (on_pass)
                    on_pass(c.pass, grid.data(), c.result);
                passes.push_back(c);
            }
        }

        std::stable_sort(passes.begin(), passes.end(), [](const FloatCandidate& a, const FloatCandidate& b) {
            return a.result.best > b.result.best;
        });
        for (size_t i = 0; i < passes.size() && i < 4; ++i) {
            passes[i].rank = int(i);
            out.push_back(passes[i]);
        }
    }
    return out;
}

}  // namespace acq

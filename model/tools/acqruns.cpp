// Model runs: track signs, jerk signs, speed, scaling, fixed-point loss, jerk loss, C/N0 calibration, handoff,
// window boundary, rate bias, cubic terms
#include "acq_model.h"
#include "siggen.h"
#include "handoff.h"

#include <algorithm>
#include <array>
#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <functional>
#include <mutex>
#include <random>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

using namespace acq;

namespace {

int g_threads = 3;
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

// Run body(i) for i = 0..count-1 on g_threads threads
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

struct ScaleSet {
    uint32_t fscale, iscale, rscale;
    int mshift, pshift;
};

const ScaleSet kResetScale = {0x124, 0x2AA, 0x155, 9, 5};
ScaleSet g_recommended = {0x124, 0x2AA, 0x555, 8, 10};

JobConfig make_job(int prn, const ScaleSet& scale) {
    JobConfig job;
    job.prn_mask = uint32_t(1) << (prn - 1);
    job.fscale = scale.fscale;
    job.iscale = scale.iscale;
    job.rscale = scale.rscale;
    job.mshift = scale.mshift;
    job.pshift = scale.pshift;
    set_default_offsets(job);
    return job;
}

// Windows first..first+count-1 of an entry, as an entry of their own
RateEntry window_slice(const RateEntry& entry, int first, int count) {
    RateEntry slice = entry;
    first = std::max(0, std::min(first, entry.nwin - 1));
    count = std::min(count, entry.nwin - first);
    slice.f0 = wrap(entry.f0 + int64_t(first) * entry.fstep, 48);
    slice.sig0 = int32_t(entry.sig0 + int64_t(first) * entry.sigstep);
    slice.alpha0 = int32_t(entry.alpha0 + int64_t(first) * entry.astep);
    slice.nwin = count;
    return slice;
}

// Window of an entry whose candidate columns hold f_hz
int window_of(const RateEntry& entry, double f_hz) {
    int dmax, dmin;
    column_walk(entry.kcol, entry.kjerk, dmax, dmin);
    double lowest = nco_to_hz(entry.f0) + (7 + dmax - 10.5) * kFineCellHz;
    int w = int(std::floor((f_hz - lowest + 12.5) / nco_to_hz(entry.fstep)));
    return std::max(0, std::min(w, entry.nwin - 1));
}

double reported_doppler(const Candidate& c) {
    return candidate_doppler_hz(c.pass.freq_lane0, c.result.col, c.result.frac);
}

double cell_centre(const Candidate& c) { return candidate_doppler_hz(c.pass.freq_lane0, c.result.col, 0); }

int nearest_row(double delay) {
    long row = std::lround(delay) % kRows;
    return int(row < 0 ? row + kRows : row);
}

int row_error(int row, double delay) {
    int d = (row - nearest_row(delay)) & (kRows - 1);
    return d > kRows / 2 ? d - kRows : d;
}

Candidate best_of(const JobConfig& job, const Snapshot& snap) {
    JobResult result = run_job(job, snap);
    if (result.candidates.empty())
        throw std::runtime_error("job gave no candidate");
    return result.candidates[0];
}

std::vector<double> abs_values(std::vector<double> values) {
    for (double& v : values)
        v = std::fabs(v);
    return values;
}

double seconds_since(std::chrono::steady_clock::time_point start) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

// Track signs: per-segment peak position and job result at large Doppler and rate
int run_signs() {
    say("# track signs: PRN 7, delay 1234.3, no noise, amplitude 3 LSB; a flipped coefficient must give a weaker "
        "peak\n");
    int failures = 0;
    const double dopplers[] = {45000.0, -45000.0};
    const double rates[] = {1500.0, -1500.0, 0.0};
    const char* flips[] = {"none", "kcol", "alpha", "beta", "chirp", "sigma"};

    for (double doppler : dopplers) {
        for (double rate : rates) {
            SignalConfig config;
            config.noise_sigma = 0;
            config.signals.push_back({7, 1234.3, doppler + 3.0, rate, 0, 3.0, 0.2});
            Snapshot snap = generate_snapshot(config);
            RateEntry base = make_rate_entry(rate, doppler - 300, doppler + 300);
            int window = window_of(base, doppler + 3.0);
            uint32_t best_unflipped = 0;

            for (const char* flip : flips) {
                RateEntry entry = base;
                if (!std::strcmp(flip, "kcol"))
                    entry.kcol = -entry.kcol;
                if (!std::strcmp(flip, "alpha"))
                    entry.alpha0 = -entry.alpha0, entry.astep = -entry.astep;
                if (!std::strcmp(flip, "beta"))
                    entry.beta = -entry.beta;
                if (!std::strcmp(flip, "chirp"))
                    entry.chirp = -entry.chirp;
                if (!std::strcmp(flip, "sigma"))
                    entry.sig0 = -entry.sig0, entry.sigstep = -entry.sigstep;
                bool rate_term = !std::strcmp(flip, "kcol") || !std::strcmp(flip, "beta") || !std::strcmp(flip, "chirp");
                if (rate == 0 && rate_term)
                    continue;

                JobConfig job = make_job(7, g_recommended);
                job.rates.push_back(window_slice(entry, window, 1));
                Block replica = replica_spectrum(7, job.rscale);

                // Per-segment peak of lane 0 and 1 together
                int segments_on_track = 0;
                for (int m = 0; m < kSegments; ++m) {
                    int64_t best = -1;
                    int best_row = -1, best_col = -1;
                    for (int lane = 0; lane < 2; ++lane) {
                        LaneParams p = lane_params(job.rates[0], 0, lane, job);
                        Scaling s{job.fscale, job.iscale, job.mshift};
                        for (const Update& u : lane_segment(snap, p, lane, m, replica, s)) {
                            int64_t v = int64_t(u.re) * u.re + int64_t(u.im) * u.im;
                            if (v > best)
                                best = v, best_row = u.row, best_col = u.col;
                        }
                    }
                    double f_col = nco_to_hz(job.rates[0].f0) + (best_col - 10.5) * kFineCellHz;
                    if (std::abs(row_error(best_row, 1234.3)) <= 1 && std::fabs(f_col - (doppler + 3.0)) <= 37.5)
                        ++segments_on_track;
                }

                JobResult result = run_job(job, snap);
                const Candidate& c = result.candidates.at(0);
                double error = reported_doppler(c) - (doppler + 3.0);
                bool on_cell = std::fabs(cell_centre(c) - (doppler + 3.0)) <= 12.5;
                bool pass = row_error(c.result.row, 1234.3) == 0 && on_cell && segments_on_track == kSegments;
                bool unflipped = !std::strcmp(flip, "none");
                if (unflipped)
                    best_unflipped = c.result.best;
                bool weaker = c.result.best < best_unflipped;
                bool observable = std::strcmp(flip, "beta") && std::strcmp(flip, "sigma");
                if (!unflipped && observable)
                    failures += !check(weaker);
                say("doppler %+8.0f rate %+6.0f flipped %-6s segments on track %2d/20 row %4d col %2d best %6u "
                    "error %+7.2f Hz %s%s\n",
                    doppler + 3.0, rate, flip, segments_on_track, c.result.row, c.result.col, c.result.best, error,
                    pass ? "on track" : "off track",
                    unflipped ? "" : (weaker ? ", weaker" : (observable ? ", NOT WEAKER" : ", same, not observable")));
                if (unflipped)
                    failures += !check(pass);
            }
        }
    }
    say("track signs: %d failed\n", failures);
    return failures;
}

// Per-segment check of one pass: the strongest update of each segment, both lanes together, on the
// true delay within a row and on the reference-epoch Doppler within a column and a half
int segments_on_track(const Snapshot& snap, const JobConfig& job, int prn, double delay, double doppler) {
    Block replica = replica_spectrum(prn, job.rscale);
    Scaling scaling{job.fscale, job.iscale, job.mshift};
    int on_track = 0;
    for (int m = 0; m < kSegments; ++m) {
        int64_t best = -1;
        int best_row = -1, best_col = -1;
        for (int lane = 0; lane < 2; ++lane) {
            LaneParams p = lane_params(job.rates[0], 0, lane, job);
            for (const Update& u : lane_segment(snap, p, lane, m, replica, scaling)) {
                int64_t v = int64_t(u.re) * u.re + int64_t(u.im) * u.im;
                if (v > best)
                    best = v, best_row = u.row, best_col = u.col;
            }
        }
        double f_col = nco_to_hz(job.rates[0].f0) + (best_col - 10.5) * kFineCellHz;
        if (std::abs(row_error(best_row, delay)) <= 1 && std::fabs(f_col - doppler) <= 37.5)
            ++on_track;
    }
    return on_track;
}

// Residual chirp in Hz/s of segment m after the dechirp, from the quadratic term of the phase of the
// ten block correlations at the strongest delay, with lane 0 centred on the segment's frequency
double residual_chirp(const Snapshot& snap, const RateEntry& entry, int prn, double segment_hz, int m) {
    JobConfig job = make_job(prn, g_recommended);
    LaneParams lane = lane_params(entry, 0, 0, job);
    lane.freq = hz_to_nco(segment_hz);
    std::vector<Iq> corr;
    lane_correlate(snap, lane, m, replica_spectrum(prn, job.rscale), {job.fscale, job.iscale, job.mshift}, corr);
    int best = 0;
    double largest = -1;
    for (int d = 0; d < kBlock; ++d) {
        double sum = 0;
        for (int j = 0; j < kBlocksPerSegment; ++j)
            sum += std::hypot(corr[j * kBlock + d].re, corr[j * kBlock + d].im);
        if (sum > largest)
            largest = sum, best = d;
    }
    double sx2 = 0, sx4 = 0, sy = 0, sx2y = 0, previous = 0;
    for (int j = 0; j < kBlocksPerSegment; ++j) {
        const Iq& c = corr[j * kBlock + best];
        double phase = std::atan2(c.im, c.re);
        if (j > 0)
            phase = previous + std::remainder(phase - previous, 2 * M_PI);
        previous = phase;
        double x = j - 4.5;
        sx2 += x * x;
        sx4 += x * x * x * x;
        sy += phase;
        sx2y += x * x * phase;
    }
    double curvature = (10 * sx2y - sx2 * sy) / (10 * sx4 - sx2 * sx2);
    return curvature / (M_PI * 1e-6);
}

// Jerk signs: the signal's own entry against entries with KJERK, JCHIRP or the whole jerk negated,
// at the corners of the rate and jerk span and at +-45 kHz
int run_jerk_signs() {
    say("# jerk signs: PRN 7, delay 1234.3, no noise, amplitude 3 LSB; the entry with the signal's jerk must find it "
        "on track, and a negated KJERK or the opposite jerk must give a weaker peak\n");
    struct Case {
        double doppler, rate, jerk;
    };
    std::vector<Case> cases;
    for (double doppler : {45003.0, -44997.0})
        for (double rate : {1500.0, -1500.0, 0.0})
            for (double jerk : {3000.0, -3000.0})
                cases.push_back({doppler, rate, jerk});
    const char* variants[] = {"own", "kjerk", "jchirp", "opposite", "none"};
    std::vector<std::vector<std::string>> lines(cases.size());
    std::vector<int> failed(cases.size(), 0);

    parallel_for(int(cases.size()), [&](int i) {
        const Case& c = cases[i];
        SignalConfig config;
        config.noise_sigma = 0;
        SignalSpec signal{7, 1234.3, c.doppler, c.rate, 0, 3.0, 0.2, c.jerk};
        config.signals.push_back(signal);
        Snapshot snap = generate_snapshot(config);
        uint32_t own_best = 0;
        for (const char* variant : variants) {
            double jerk = !std::strcmp(variant, "opposite") ? -c.jerk : (!std::strcmp(variant, "none") ? 0 : c.jerk);
            RateEntry base = make_rate_entry(c.rate, jerk, c.doppler - 300, c.doppler + 300);
            RateEntry entry = window_slice(base, window_of(base, c.doppler), 1);
            if (!std::strcmp(variant, "kjerk"))
                entry.kjerk = -entry.kjerk;
            if (!std::strcmp(variant, "jchirp"))
                entry.jchirp = -entry.jchirp;
            JobConfig job = make_job(7, g_recommended);
            job.rates.push_back(entry);
            JobResult result = run_job(job, snap);
            const Candidate& top = result.candidates.at(0);
            double offset = track_offset_hz(entry);
            double error = reported_doppler(top) - offset - c.doppler;
            bool own = !std::strcmp(variant, "own");
            char text[256];
            if (own) {
                own_best = top.result.best;
                int on_track = segments_on_track(snap, job, 7, 1234.3, c.doppler);
                bool pass = on_track == kSegments && row_error(top.result.row, 1234.3) == 0 && std::fabs(error) <= 12.5;
                failed[i] += !check(pass);
                std::snprintf(text, sizeof text,
                              "doppler %+8.0f rate %+6.0f jerk %+6.0f entry %-8s segments on track %2d/20 row %4d "
                              "col %2d best %6u offset %+5.2f Hz error %+6.2f Hz %s\n",
                              c.doppler, c.rate, c.jerk, variant, on_track, top.result.row, top.result.col,
                              top.result.best, offset, error, pass ? "on track" : "OFF TRACK");
            } else {
                bool weaker = top.result.best < own_best;
                bool judged = !std::strcmp(variant, "kjerk") || !std::strcmp(variant, "opposite");
                if (judged)
                    failed[i] += !check(weaker);
                std::snprintf(text, sizeof text,
                              "doppler %+8.0f rate %+6.0f jerk %+6.0f entry %-8s row %4d col %2d best %6u "
                              "offset %+5.2f Hz error %+6.2f Hz %s\n",
                              c.doppler, c.rate, c.jerk, variant, top.result.row, top.result.col, top.result.best,
                              offset, error,
                              weaker ? "weaker" : (judged ? "NOT WEAKER" : "not weaker, not judged"));
            }
            lines[i].push_back(text);
        }
    });
    int failures = 0;
    for (size_t i = 0; i < cases.size(); ++i) {
        for (const std::string& line : lines[i])
            say("%s", line.c_str());
        failures += failed[i];
    }

    // At these jerks JCHIRP changes the pass by less than the datapath's rounding does, so its sign
    // is judged from the chirp that the dechirp leaves in the outermost segments, at ten times the jerk
    say("# JCHIRP sign: residual chirp of segments 0 and 19 with the entry's JCHIRP and with it negated, "
        "which must be within a quarter of the segment's rate change of 0 and of twice the change\n");
    for (double doppler : {45003.0, -44997.0}) {
        for (double rate : {250.0, -250.0}) {
            for (double jerk : {30000.0, -30000.0}) {
                SignalConfig config;
                config.noise_sigma = 0;
                SignalSpec signal{7, 1234.3, doppler, rate, 0, 3.0, 0.2, jerk};
                config.signals.push_back(signal);
                Snapshot snap = generate_snapshot(config);
                RateEntry entry = make_rate_entry(rate, jerk, doppler - 100, doppler + 100);
                RateEntry negated = entry;
                negated.jchirp = -entry.jchirp;
                for (int m : {0, kSegments - 1}) {
                    double dt = -u_of(m) * 5e-3;
                    double segment_hz = doppler + rate * dt + jerk * dt * dt / 2;
                    double change = jerk * dt;
                    double kept = residual_chirp(snap, entry, 7, segment_hz, m);
                    double doubled = residual_chirp(snap, negated, 7, segment_hz, m);
                    bool pass = std::fabs(kept) <= 0.25 * std::fabs(change) &&
                                std::fabs(doubled - 2 * change) <= 0.25 * std::fabs(change);
                    failures += !check(pass);
                    say("doppler %+8.0f rate %+6.0f jerk %+7.0f segment %2d: rate change %+7.0f Hz/s, residual %+7.0f "
                        "Hz/s, with JCHIRP negated %+7.0f Hz/s %s\n",
                        doppler, rate, jerk, m, change, kept, doubled, pass ? "" : "FAIL");
                }
            }
        }
    }
    say("jerk signs: %d failed\n", failures);
    return failures;
}

// Speed of one full pass, both lanes
int run_speed() {
    say("# speed\n");
    SignalConfig config;
    config.signals.push_back({3, 500, 1000, 0, 45});
    Snapshot snap = generate_snapshot(config);
    JobConfig job = make_job(3, kResetScale);
    job.rates.push_back(make_rate_entry(0, 900, 1100));
    for (int repeat = 0; repeat < 3; ++repeat) {
        auto start = std::chrono::steady_clock::now();
        JobResult result = run_job(job, snap);
        double fixed = seconds_since(start);
        start = std::chrono::steady_clock::now();
        run_job_float(job, snap);
        double twin = seconds_since(start);
        say("pass %u: bit-exact %.3f s, float twin %.3f s\n", result.passes, fixed, twin);
    }
    return 0;
}

// Peak-to-floor deflection of a grid about a known peak
template <typename T>
double deflection(const T* grid, int peak_row, int peak_col, int dmax, int dmin) {
    int first = 7 + dmax, last = 24 + dmin;
    double sum = 0, sum2 = 0;
    long count = 0;
    for (int r = 0; r < kRows; ++r) {
        int d = (r - peak_row) & (kRows - 1);
        if (d <= 2 || d >= kRows - 2)
            continue;
        for (int c = first; c <= last; ++c) {
            double v = double(grid[r * kColumns + c]);
            sum += v;
            sum2 += v * v;
            ++count;
        }
    }
    double mean = sum / count;
    double sigma = std::sqrt(std::max(1e-30, sum2 / count - mean * mean));
    double peak = 0;
    for (int dr = -1; dr <= 1; ++dr)
        for (int dc = -1; dc <= 1; ++dc) {
            int c = peak_col + dc;
            if (c >= first && c <= last)
                peak = std::max(peak, double(grid[((peak_row + dr) & (kRows - 1)) * kColumns + c]));
        }
    return (peak - mean) / sigma;
}

struct LossTrial {
    double twin = 0;
    std::vector<double> fixed;
    std::vector<int> clipped;
    std::vector<bool> same_cell;
};

// One random signal in the window that holds it, float twin against every scale set
LossTrial loss_trial(uint64_t seed, double cn0, const std::vector<ScaleSet>& scales) {
    std::mt19937_64 random(seed * 7919 + uint64_t(cn0 * 10));
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    int prn = 1 + int(unit(random) * 32);
    double delay = unit(random) * 2048;
    double doppler = -49000 + unit(random) * 98000;
    double rate = -1500 + unit(random) * 3000;
    double grid_rate = 250.0 * std::round(rate / 250.0);

    SignalConfig config;
    config.seed = seed * 1000 + uint64_t(cn0);
    config.signals.push_back({prn, delay, doppler, rate, cn0, -1, unit(random)});
    Snapshot snap = generate_snapshot(config);

    RateEntry entry = make_rate_entry(grid_rate, -50000, 50000);
    JobConfig job = make_job(prn, scales[0]);
    job.rates.push_back(window_slice(entry, window_of(entry, doppler), 1));

    LossTrial trial;
    int peak_row = 0, peak_col = 0, dmax = 0, dmin = 0;
    run_job_float(job, snap, [&](const PassInfo& pass, const double* grid, const FloatPassResult& r) {
        peak_row = r.row;
        peak_col = r.col;
        dmax = pass.dmax;
        dmin = pass.dmin;
        trial.twin = deflection(grid, r.row, r.col, pass.dmax, pass.dmin);
    });
    for (const ScaleSet& s : scales) {
        JobConfig fixed = make_job(prn, s);
        fixed.rates = job.rates;
        double value = 0;
        int clipped = 0;
        bool same = false;
        run_job(fixed, snap, [&](const PassInfo&, const uint32_t* grid, const PassResult& r) {
            value = deflection(grid, peak_row, peak_col, dmax, dmin);
            same = r.row == peak_row && r.col == peak_col;
        });

        // Clipped updates in the signal's own cells
        for (int lane = 0; lane < 2; ++lane) {
            LaneParams p = lane_params(fixed.rates[0], 0, lane, fixed);
            Block replica = replica_spectrum(prn, s.rscale);
            Scaling sc{s.fscale, s.iscale, s.mshift};
            for (int m = 0; m < kSegments; m += 19)
                for (const Update& u : lane_segment(snap, p, lane, m, replica, sc))
                    clipped += update_value({u.re, u.im}, s.pshift) == 8191;
        }
        trial.fixed.push_back(value);
        trial.clipped.push_back(clipped);
        trial.same_cell.push_back(same);
    }
    return trial;
}

// Returns the number of C/N0 values at which the last scale set loses more than 1 dB
int report_loss(const char* title, const std::vector<ScaleSet>& scales, const std::vector<double>& cn0s,
                int trials, bool check_last) {
    int failures = 0;
    say("# %s: %d trials per C/N0, loss = 10 log10(mean twin deflection / mean fixed deflection)\n", title,
        trials);
    for (double cn0 : cn0s) {
        std::vector<LossTrial> results(trials);
        auto start = std::chrono::steady_clock::now();
        parallel_for(trials, [&](int i) { results[i] = loss_trial(uint64_t(i + 1), cn0, scales); });
        double twin = 0;
        for (const LossTrial& t : results)
            twin += t.twin / trials;
        for (size_t k = 0; k < scales.size(); ++k) {
            double fixed = 0, worst = 0;
            int clipped = 0, same = 0;
            for (const LossTrial& t : results) {
                fixed += t.fixed[k] / trials;
                worst = std::max(worst, 10 * std::log10(t.twin / t.fixed[k]));
                clipped += t.clipped[k];
                same += t.same_cell[k];
            }
            const ScaleSet& s = scales[k];
            say("cn0 %4.1f FSCALE 0x%03X ISCALE 0x%03X RSCALE 0x%03X MSHIFT %2d PSHIFT %2d: twin %8.2f fixed %8.2f "
                "loss %5.2f dB (worst trial %5.2f dB) peak cell same as twin %d/%d, clipped updates %d\n",
                cn0, s.fscale, s.iscale, s.rscale, s.mshift, s.pshift, twin, fixed, 10 * std::log10(twin / fixed),
                worst, same, trials, clipped);
            if (check_last && k + 1 == scales.size())
                failures += !check(10 * std::log10(twin / fixed) <= 1.0);
        }
        say("(%.1f s)\n", seconds_since(start));
    }
    return failures;
}

int run_scaling(int trials) {
    std::vector<ScaleSet> scales = {
        kResetScale,
        {0x124, 0x2AA, 0x155, 9, 7},
        {0x124, 0x2AA, 0x555, 9, 7},
        {0x124, 0x2AA, 0x555, 8, 8},
        {0x124, 0x2AA, 0x555, 8, 9},
        {0x124, 0x2AA, 0x555, 8, 10},
        {0x124, 0x2AA, 0x155, 10, 7},
        {0x122, 0x2AA, 0x555, 8, 9},
        {0x125, 0x2AA, 0x555, 8, 9},
        {0x124, 0x2AB, 0x555, 8, 9},
        {0x124, 0x2A8, 0x555, 8, 9},
    };
    return report_loss("scaling sweep", scales, {30, 35, 40, 45, 50}, trials, false);
}

int run_loss(int trials) {
    return report_loss("fixed-point loss", {kResetScale, g_recommended}, {25, 30, 35, 40, 45}, trials, true);
}

// Jerk loss: ascent profiles searched with the launch-vehicle table of 15 entries and with its five
// J = 0 entries, each entry on the window that holds the signal
const double kLaunchRates[5] = {-500, -250, 0, 250, 500};
const double kLaunchJerks[3] = {-2000, 0, 2000};
const char* const kAscentProfiles[3] = {"jerk", "cutoff 0.1 s", "cutoff 1 s"};

struct JerkLossTrial {
    double twin_all = 0, fixed_all = 0, twin_level = 0, fixed_level = 0;
    int winner_all = 0, winner_level = 0;
    double error_all = 0, error_level = 0;
    double rate = 0, jerk = 0;              // at the reference epoch
    bool same_winner = false;
};

JerkLossTrial jerk_loss_trial(uint64_t seed, double cn0, int profile) {
    std::mt19937_64 random(seed * 7919 + uint64_t(cn0 * 10) + uint64_t(profile) * 1000003);
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    SignalSpec signal;
    signal.prn = 1 + int(unit(random) * 32);
    signal.delay = unit(random) * 2048;
    signal.doppler = -49000 + unit(random) * 98000;
    signal.rate = -460 + unit(random) * 920;
    signal.cn0 = cn0;
    signal.phase = unit(random);
    JerkLossTrial trial;
    trial.rate = signal.rate;
    if (profile == 0) {
        signal.jerk = -3000 + unit(random) * 6000;
        trial.jerk = signal.jerk;
    } else {
        signal.jerk = unit(random) < 0.5 ? -0.86 : 0.86;
        signal.event_time = -0.1 + 0.2 * unit(random);
        signal.event_duration = profile == 1 ? 0.1 : 1.0;
        signal.event_rate = -206;
        double ramp = std::min(1.0, std::max(0.0, -signal.event_time / signal.event_duration));
        trial.rate += ramp * signal.event_rate;
        bool ramping = signal.event_time < 0 && ramp < 1;
        trial.jerk = signal.jerk + (ramping ? signal.event_rate / signal.event_duration : 0);
    }
    SignalConfig config;
    config.seed = seed * 1000 + uint64_t(cn0) + uint64_t(profile) * 7000001;
    config.signals.push_back(signal);
    Snapshot snap = generate_snapshot(config);

    JobConfig job = make_job(signal.prn, g_recommended);
    for (double rate : kLaunchRates)
        for (double jerk : kLaunchJerks) {
            RateEntry entry = make_rate_entry(rate, jerk, -50000, 50000);
            job.rates.push_back(window_slice(entry, window_of(entry, signal.doppler), 1));
        }
    int passes = int(job.rates.size());

    // Deflection of every pass, the bit-exact one at the twin's peak
    std::vector<int> peak_row(passes), peak_col(passes), dmax(passes), dmin(passes);
    std::vector<double> twin(passes), fixed(passes);
    std::vector<double> twin_best(passes);
    std::vector<Candidate> found(passes);
    run_job_float(job, snap, [&](const PassInfo& pass, const double* grid, const FloatPassResult& r) {
        int p = pass.rate;
        peak_row[p] = r.row, peak_col[p] = r.col, dmax[p] = pass.dmax, dmin[p] = pass.dmin;
        twin_best[p] = r.best;
        twin[p] = deflection(grid, r.row, r.col, pass.dmax, pass.dmin);
    });
    run_job(job, snap, [&](const PassInfo& pass, const uint32_t* grid, const PassResult& r) {
        int p = pass.rate;
        fixed[p] = deflection(grid, peak_row[p], peak_col[p], dmax[p], dmin[p]);
        found[p] = {pass, r, 0};
    });

    // Rank 0 of each table, ties to the earlier pass, and its Doppler after the track offset
    auto winner = [&](bool level_only) {
        int best = -1;
        for (int p = 0; p < passes; ++p)
            if ((!level_only || kLaunchJerks[p % 3] == 0) &&
                (best < 0 || found[p].result.best > found[best].result.best))
                best = p;
        return best;
    };
    auto error_of = [&](int p) {
        return reported_doppler(found[p]) - track_offset_hz(job.rates[p]) - signal.doppler;
    };
    int twin_winner = -1;
    for (int p = 0; p < passes; ++p) {
        trial.twin_all = std::max(trial.twin_all, twin[p]);
        trial.fixed_all = std::max(trial.fixed_all, fixed[p]);
        if (kLaunchJerks[p % 3] == 0) {
            trial.twin_level = std::max(trial.twin_level, twin[p]);
            trial.fixed_level = std::max(trial.fixed_level, fixed[p]);
        }
        if (twin_winner < 0 || twin_best[p] > twin_best[twin_winner])
            twin_winner = p;
    }
    trial.winner_all = winner(false);
    trial.winner_level = winner(true);
    trial.error_all = error_of(trial.winner_all);
    trial.error_level = error_of(trial.winner_level);
    trial.same_winner = trial.winner_all == twin_winner;
    return trial;
}

int run_jerk_loss(int trials) {
    say("# jerk loss: %d trials per profile and C/N0, rate in +-460 Hz/s, launch-vehicle table of 15 entries "
        "(rates -500 to 500 Hz/s, jerks -2,000, 0, 2,000 Hz/s^2) and its five J = 0 entries, one window per entry "
        "about the signal; deflection of a table = largest of its passes, the bit-exact one at the twin's peak "
        "cell\n",
        trials);
    int failures = 0;
    for (int profile = 0; profile < 3; ++profile)
        for (double cn0 : {30.0, 35.0, 40.0}) {
            std::vector<JerkLossTrial> results(trials);
            auto start = std::chrono::steady_clock::now();
            parallel_for(trials, [&](int i) { results[i] = jerk_loss_trial(uint64_t(i + 1), cn0, profile); });
            double twin_all = 0, fixed_all = 0, twin_level = 0, fixed_level = 0, worst = -INFINITY;
            int wins[3] = {0, 0, 0}, nearest = 0, same = 0, within_all = 0, within_level = 0;
            std::vector<double> errors_all, errors_level;
            for (int i = 0; i < trials; ++i) {
                const JerkLossTrial& t = results[i];
                twin_all += t.twin_all / trials;
                fixed_all += t.fixed_all / trials;
                twin_level += t.twin_level / trials;
                fixed_level += t.fixed_level / trials;
                worst = std::max(worst, 10 * std::log10(t.twin_all / t.fixed_all));
                ++wins[t.winner_all % 3];
                double rate = kLaunchRates[t.winner_all / 3];
                nearest += std::fabs(rate - t.rate) <= 125;
                same += t.same_winner;
                errors_all.push_back(t.error_all);
                errors_level.push_back(t.error_level);
                within_all += std::fabs(t.error_all) <= handoff::kHalfCell;
                within_level += std::fabs(t.error_level) <= handoff::kHalfCell;
                say("%s cn0 %.0f trial %d: rate %+6.1f Hz/s jerk %+7.1f Hz/s^2; deflection twin %.2f fixed %.2f, "
                    "J = 0 fixed %.2f; winner (%+.0f, %+.0f) error %+6.2f Hz, J = 0 winner (%+.0f, 0) error %+6.2f Hz\n",
                    kAscentProfiles[profile], cn0, i + 1, t.rate, t.jerk, t.twin_all, t.fixed_all, t.fixed_level,
                    rate, kLaunchJerks[t.winner_all % 3], t.error_all, kLaunchRates[t.winner_level / 3],
                    t.error_level);
            }
            double loss = 10 * std::log10(twin_all / fixed_all);
            say("%s cn0 %.0f: fixed-point loss %.2f dB (twin %.2f, fixed %.2f, worst trial %.2f dB) %s\n",
                kAscentProfiles[profile], cn0, loss, twin_all, fixed_all, worst, loss <= 1.0 ? "" : "OVER 1 dB");
            say("%s cn0 %.0f: J = 0 table against 15 entries: bit-exact %.2f dB (%.2f against %.2f), twin %.2f dB\n",
                kAscentProfiles[profile], cn0, 10 * std::log10(fixed_all / fixed_level), fixed_level, fixed_all,
                10 * std::log10(twin_all / twin_level));
            say("%s cn0 %.0f: 15-entry winner jerk -2,000/0/+2,000: %d/%d/%d, rate entry nearest the epoch rate %d/%d, "
                "bit-exact winner same as the twin's %d/%d\n",
                kAscentProfiles[profile], cn0, wins[0], wins[1], wins[2], nearest, trials, same, trials);
            say("%s cn0 %.0f: Doppler error after the track offset, 15 entries rms %.2f max %.2f Hz within 12.5 Hz %d/%d; "
                "J = 0 rms %.2f max %.2f Hz within %d/%d (%.0f s)\n",
                kAscentProfiles[profile], cn0, handoff::rms(errors_all), handoff::percentile(abs_values(errors_all), 1),
                within_all, trials, handoff::rms(errors_level), handoff::percentile(abs_values(errors_level), 1),
                within_level, trials, seconds_since(start));
            failures += !check(loss <= 1.0);
        }
    return failures;
}

// Mean rank-0 best of a refine against C/N0, on signals with data bits, for the C/N0 estimate of the
// handoff. The refine is the T3 or T4 kind: the true rate within 10 Hz/s, windows +-125 Hz about a
// prediction within 60 Hz.
int run_cn0_calibration(int trials) {
    const std::vector<double> cn0s = {27.5, 30, 32.5, 35, 37.5, 40, 45};
    say("# C/N0 calibration: %d refines per C/N0, data bits, fit of the mean best over 30 to 45 dB-Hz against "
        "floor + slope x 10^(C/N0 / 10); the run's constants are floor %.0f, slope %.3f\n",
        trials, handoff::kBestFloor, handoff::kBestPerHz);
    std::vector<double> means;
    std::vector<std::vector<double>> bests(cn0s.size()), errors(cn0s.size());
    for (size_t k = 0; k < cn0s.size(); ++k) {
        double cn0 = cn0s[k];
        bests[k].resize(trials);
        errors[k].resize(trials);
        parallel_for(trials, [&](int i) {
            std::mt19937_64 random(uint64_t(i + 1) * 6700417 + uint64_t(cn0 * 10));
            std::uniform_real_distribution<double> unit(0.0, 1.0);
            SignalSpec s;
            s.prn = 1 + int(unit(random) * 32);
            s.delay = unit(random) * 2048;
            s.doppler = -49000 + unit(random) * 98000;
            s.rate = -1500 + unit(random) * 3000;
            s.cn0 = cn0;
            s.phase = unit(random);
            s.data_seed = random() | 1;
            s.data_phase = int(unit(random) * 20);
            double rate = s.rate - 10 + 20 * unit(random);
            double centre = s.doppler - 60 + 120 * unit(random);
            SignalConfig config;
            config.seed = uint64_t(i + 1) * 1000 + uint64_t(cn0 * 10) + 90000000;
            config.signals.push_back(s);
            JobConfig job = make_job(s.prn, g_recommended);
            job.rates.push_back(make_rate_entry(rate, centre - 125, centre + 125));
            Candidate c = best_of(job, generate_snapshot(config));
            bests[k][i] = c.result.best;
            errors[k][i] = reported_doppler(c) - s.doppler;
        });
        means.push_back(handoff::mean(bests[k]));
    }

    // Least squares of mean best on 10^(C/N0 / 10) over 30 to 45 dB-Hz, weighted for relative error
    double sw = 0, sx = 0, sy = 0, sxx = 0, sxy = 0;
    for (size_t k = 0; k < cn0s.size(); ++k)
        if (cn0s[k] >= 30) {
            double x = std::pow(10.0, cn0s[k] / 10), w = 1 / (means[k] * means[k]);
            sw += w, sx += w * x, sy += w * means[k], sxx += w * x * x, sxy += w * x * means[k];
        }
    double slope = (sw * sxy - sx * sy) / (sw * sxx - sx * sx);
    double floor = (sy - slope * sx) / sw;
    say("fit: floor %.1f, slope %.4f\n", floor, slope);

    int failures = 0;
    for (size_t k = 0; k < cn0s.size(); ++k) {
        std::vector<double> single, triple, on_signal;
        for (int i = 0; i < trials; ++i) {
            if (std::fabs(errors[k][i]) < 37.5)
                on_signal.push_back(errors[k][i]);
            single.push_back(handoff::estimate_cn0(bests[k][i]) - cn0s[k]);
            if (i + 2 < trials && i % 3 == 0)
                triple.push_back(handoff::estimate_cn0((bests[k][i] + bests[k][i + 1] + bests[k][i + 2]) / 3) - cn0s[k]);
        }
        double bias = handoff::estimate_cn0(means[k]) - cn0s[k];
        bool pass = cn0s[k] < 30 || std::fabs(bias) <= 0.5;
        say("cn0 %4.1f: Doppler error rms %.2f Hz over %zu refines within 37.5 Hz (sigma_e %.2f Hz)\n", cn0s[k],
            handoff::rms(on_signal), on_signal.size(), handoff::expected_sigma(cn0s[k]));
        say("cn0 %4.1f: mean best %8.1f (min %.0f max %.0f), estimate from the mean %+.2f dB, single refine error "
            "rms %.2f dB, mean of three rms %.2f dB %s\n",
            cn0s[k], means[k], *std::min_element(bests[k].begin(), bests[k].end()),
            *std::max_element(bests[k].begin(), bests[k].end()), bias,
            handoff::rms(single), handoff::rms(triple), pass ? "" : "OFF BY MORE THAN 0.5 dB");
        if (cn0s[k] >= 30)
            failures += !check(pass);
    }
    return failures;
}

// Handoff over random Doppler, rate and jerk: T0 searched on the windows about the signal, the
// refine pair, then one chain of the procedure per profile and gap
uint64_t mix_seed(uint64_t a, uint64_t b) {
    uint64_t z = a * 0x9E3779B97F4A7C15ull + b + 0x632BE59BD9B4E019ull;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

struct HandoffTrial {
    int prn = 0;
    handoff::Motion motion;
    bool went_on = false;
    bool detected = false;
    handoff::Refine search, pair;
    double a0 = 0;
};

// T0 and T1 draw the signals of release 1.0's run, so the search and the pair are the same
HandoffTrial handoff_start(uint64_t seed, double cn0) {
    std::mt19937_64 random(seed * 104729 + uint64_t(cn0));
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    HandoffTrial trial;
    trial.prn = 1 + int(unit(random) * 32);
    handoff::Motion& m = trial.motion;
    m.delay = unit(random) * 2048;
    m.doppler = -50000 + unit(random) * 100000;
    m.rate = -1500 + unit(random) * 3000;
    m.jerk = unit(random) < 0.5 ? -handoff::kSteadyJerk : handoff::kSteadyJerk;
    auto capture = [&](double dt, uint64_t index) {
        SignalConfig config;
        config.seed = seed * 10 + index + uint64_t(cn0) * 100000;
        SignalSpec s;
        s.prn = trial.prn;
        s.cn0 = cn0;
        s.phase = unit(random);
        config.signals.push_back(m.signal(dt, s));
        return generate_snapshot(config);
    };

    // Full search of slot 0, run on the windows about the signal for every rate
    Snapshot snap0 = capture(0, 0);
    JobConfig search = make_job(trial.prn, g_recommended);
    for (int r = -6; r <= 6; ++r) {
        RateEntry entry = make_rate_entry(250.0 * r, -50000, 50000);
        search.rates.push_back(window_slice(entry, window_of(entry, m.doppler) - 1, 3));
    }
    Candidate c0 = best_of(search, snap0);
    handoff::Refine& s = trial.search;
    s.f = reported_doppler(c0);
    s.entry_rate = 250.0 * (c0.pass.rate - 6);
    s.best = c0.result.best;
    s.row = c0.result.row;
    s.error = s.f - m.doppler;
    s.hit = std::fabs(s.error) < 100 && handoff::delay_distance(c0.result.row, m.delay) < 1.0;
    trial.went_on = s.found();
    trial.detected = s.hit && s.found();
    if (!trial.went_on)
        return trial;

    // Refine pair on slot 1 at T1 = T0 + 1 s
    handoff::Chain chain;
    chain.job = [&] { return make_job(trial.prn, g_recommended); };
    chain.truth = m;
    Snapshot snap1 = capture(1, 1);
    trial.pair = handoff::refine_pair(chain, snap1, 1, s.f, s.entry_rate, 0);
    return trial;
}

int spec_id(const handoff::ChainSpec& spec) {
    return int(spec.profile) * 100 + spec.gap * 10 + spec.placement * 2 + (spec.duration > 0.5);
}

handoff::Outcome handoff_chain(uint64_t seed, double cn0, const HandoffTrial& trial, const handoff::ChainSpec& spec,
                               int snapshots, bool last_pair, handoff::Motion& truth) {
    uint64_t base = mix_seed(seed * 1000 + uint64_t(cn0 * 10), uint64_t(spec_id(spec)));
    handoff::Chain chain;
    int prn = trial.prn;
    chain.job = [prn] { return make_job(prn, g_recommended); };
    chain.truth = trial.motion;
    chain.random.seed(base);
    chain.snapshots = snapshots;
    chain.last_pair = last_pair;
    chain.spacing_random.seed(mix_seed(base, 1000));
    chain.capture = [prn, cn0, base](handoff::Chain& c, double epoch, int index) {
        SignalConfig config;
        config.seed = mix_seed(base, uint64_t(index));
        SignalSpec s;
        s.prn = prn;
        s.cn0 = cn0;
        s.phase = c.unit();
        config.signals.push_back(c.truth.signal(epoch, s));
        return generate_snapshot(config);
    };
    double spacing = handoff::apply_profile(spec, chain);
    truth = chain.truth;
    return handoff::run_chain_caught(chain, 0, trial.search.f, trial.search.entry_rate, trial.pair,
                              handoff::kGaps[spec.gap], spacing);
}

bool listed(const std::vector<double>& list, double value) {
    return std::find(list.begin(), list.end(), value) != list.end();
}

int run_handoff(int trials, const std::vector<double>& steady_cn0s, const std::vector<double>& throttle_cn0s,
                const std::vector<double>& cutoff_cn0s, int snapshots, bool last_pair) {
    say("# handoff: %d trials per C/N0, jerk +-%.2f Hz/s^2, T1 - T0 = T3 - T2 = 1 s, T2 - T1 = 1 s or 10.8 s, "
        "%d snapshots before the handoff, each after T3 1.00 to 1.05 s after the one before, handoff %.1f s after "
        "the last one's epoch%s, T2 windows +-%.0f Hz and +-%.0f Hz, detection threshold %.0f; throttle %.1f Hz/s^2 "
        "from T2 - 0.5 s; cutoff %.0f Hz/s\n",
        trials, handoff::kSteadyJerk, snapshots, handoff::kLatency,
        last_pair ? " (the last captured again 305 ms on, a third 303 ms later on a mismatch)" : "", handoff::t2_half_span(1), handoff::t2_half_span(10.8),
        handoff::kThreshold, handoff::kThrottleJerk, handoff::kCutoffRate);
    std::vector<double> cn0s = steady_cn0s;
    for (const std::vector<double>* list : {&throttle_cn0s, &cutoff_cn0s})
        for (double cn0 : *list)
            if (!listed(cn0s, cn0))
                cn0s.push_back(cn0);
    int failures = 0;
    for (double cn0 : cn0s) {
        auto start = std::chrono::steady_clock::now();
        std::vector<HandoffTrial> results(trials);
        parallel_for(trials, [&](int i) { results[i] = handoff_start(uint64_t(i + 1), cn0); });

        std::vector<handoff::ChainSpec> specs =
            handoff::chain_specs(listed(steady_cn0s, cn0), listed(throttle_cn0s, cn0), listed(cutoff_cn0s, cn0),
                                 snapshots);
        std::vector<handoff::ChainRecord> records;
        for (int i = 0; i < trials; ++i)
            if (results[i].went_on)
                for (const handoff::ChainSpec& spec : specs)
                    records.push_back({i + 1, results[i].detected, spec, {}, {}});
        parallel_for(int(records.size()), [&](int k) {
            handoff::ChainRecord& r = records[k];
            r.outcome = handoff_chain(uint64_t(r.trial), cn0, results[r.trial - 1], r.spec, snapshots, last_pair,
                                      r.truth);
        });

        int detected = 0, pair_fallbacks = 0;
        std::vector<double> f0, f1, rate01;
        for (int i = 0; i < trials; ++i) {
            const HandoffTrial& t = results[i];
            if (!t.detected) {
                say("cn0 %.1f trial %d: not detected at T0, f_0 %+.2f Hz best %u row %d\n", cn0, i + 1, t.search.error,
                    t.search.best, t.search.row);
                continue;
            }
            ++detected;
            pair_fallbacks += t.pair.fallback;
            if (t.pair.fallback || !t.pair.hit)
                say("cn0 %.1f trial %d: refine pair %s, f_1 %+.2f Hz best %u\n", cn0, i + 1,
                    t.pair.fallback ? "run again with every rate" : "MISS", t.pair.error, t.pair.best);
            f0.push_back(std::fabs(t.search.error));
            f1.push_back(std::fabs(t.pair.error));
            rate01.push_back(std::fabs(t.pair.error - t.search.error));
        }
        say("cn0 %.1f: detected %d/%d, refine pair run again %d, |f_0 error| max %.2f Hz, |f_1 error| max %.2f Hz, "
            "|a_01 error| max %.2f Hz/s, %zu chains (%.0f s)\n",
            cn0, detected, trials, pair_fallbacks, handoff::percentile(f0, 1), handoff::percentile(f1, 1),
            handoff::percentile(rate01, 1), records.size(), seconds_since(start));
        failures += handoff::report(say, cn0, records, check, snapshots);
        failures += !check(detected == trials);
    }
    return failures;
}

// Signal at every position across a window boundary, rate 0, no noise
int run_boundary() {
    say("# window boundary: rate 0, no noise, amplitude 3 LSB, 6.25 Hz steps over the candidate columns of "
        "windows 0 and 1\n");
    RateEntry entry = make_rate_entry(0, 1000, 1000 + 35 * kFineCellHz);
    const int positions = 145;
    std::vector<Candidate> found(positions);
    parallel_for(positions, [&](int i) {
        SignalConfig config;
        config.noise_sigma = 0;
        config.signals.push_back({11, 812.0, 987.5 + 6.25 * i, 0, 0, 3.0, 0.37});
        Snapshot snap = generate_snapshot(config);
        JobConfig job = make_job(11, g_recommended);
        job.rates.push_back(entry);
        found[i] = run_job(job, snap).candidates.at(0);
    });

    int failures = 0;
    double worst = 0;
    for (int i = 0; i < positions; ++i) {
        const Candidate& c = found[i];
        double doppler = 987.5 + 6.25 * i;
        double error = reported_doppler(c) - doppler;
        worst = std::max(worst, std::fabs(error));
        bool pass = std::fabs(error) < 6.25 && row_error(c.result.row, 812.0) == 0;
        failures += !check(pass);
        say("doppler %8.2f window %d col %2d frac %+4d best %6u reported %8.2f error %+6.2f Hz %s\n", doppler,
            c.pass.window, c.result.col, c.result.frac, c.result.best, reported_doppler(c), error,
            pass ? "" : "FAIL");
    }
    say("window boundary: worst |error| %.2f Hz, %d positions at 6.25 Hz or more or off the delay cell\n", worst,
        failures);
    return failures;
}

// Reported Doppler bias over the rate span, exact rate, no noise
int run_rate_bias() {
    say("# rate bias: exact rate, no noise, amplitude 3 LSB, five Doppler offsets across a cell per rate, "
        "windows planned from 19,900 Hz\n");
    int failures = 0;
    for (int r = -6; r <= 6; ++r) {
        double rate = 250.0 * r;
        std::vector<double> errors(5);
        parallel_for(5, [&](int k) {
            double doppler = 20000 + 5.0 * k + 1.3;
            SignalConfig config;
            config.noise_sigma = 0;
            config.signals.push_back({21, 1500.6, doppler, rate, 0, 3.0, 0.1});
            Snapshot snap = generate_snapshot(config);
            JobConfig job = make_job(21, g_recommended);
            job.rates.push_back(make_rate_entry(rate, 19900, 20100));
            JobResult result = run_job(job, snap);
            errors[k] = reported_doppler(result.candidates.at(0)) - doppler;
        });
        double mean = 0, worst = 0;
        for (double e : errors) {
            mean += e / errors.size();
            worst = std::max(worst, std::fabs(e));
        }
        failures += !check(worst < 6.25);
        say("rate %+6.0f Hz/s: bias %+6.2f Hz, max |error| %5.2f Hz, errors %+.2f %+.2f %+.2f %+.2f %+.2f\n", rate,
            mean, worst, errors[0], errors[1], errors[2], errors[3], errors[4]);
    }
    return failures;
}

// Cubic terms: the float twin with and without the cubic phase and delay of the entry's jerk, on
// noiseless signals at the corners of the rate and jerk span and of the launch-vehicle table
struct CubicBounds {
    double phase_rad = 5.2e-4;
    double delay_samples = 7.4e-4;
    double jerk = 4000;
};
CubicBounds g_cubic_bounds;
std::vector<double> g_cubic_planted_jerks;
constexpr double kPi = 3.14159265358979323846;

struct CubicPeak {
    double best = 0, doppler = 0, delay = 0;
    int row = 0, col = 0;
};

CubicPeak cubic_peak(const JobConfig& job, const Snapshot& snap, const FloatOptions& options) {
    CubicPeak peak;
    run_job_float(job, snap, [&](const PassInfo& pass, const double* grid, const FloatPassResult& r) {
        peak.best = r.best;
        peak.row = r.row;
        peak.col = r.col;
        peak.doppler = nco_to_hz(pass.freq_lane0) + (r.col - 10.5 + r.frac) * kFineCellHz;
        double below = grid[((r.row - 1) & (kRows - 1)) * kColumns + r.col];
        double above = grid[((r.row + 1) & (kRows - 1)) * kColumns + r.col];
        double den = 2.0 * (2.0 * r.best - below - above);
        peak.delay = r.row + (den > 0 ? (above - below) / den : 0.0);
    }, options);
    return peak;
}

double two_digits(double x) {
    double scale = std::pow(10.0, std::floor(std::log10(std::fabs(x))) - 1);
    return std::round(x / scale) * scale;
}

// Coherent gain of ten blocks of 1 ms at a frequency offset
double segment_gain(double hz) {
    double x = kPi * hz * 1e-3;
    return std::fabs(x) < 1e-12 ? 1.0 : std::fabs(std::sin(10 * x) / (10 * std::sin(x)));
}

int run_cubic() {
    const CubicBounds& bound = g_cubic_bounds;
    const double half_segment = 5e-3;
    const double chip_samples = kSampleRate / kChipRate;
    say("# cubic terms: PRN 7, delay 1234.3, no noise, amplitude 100 LSB, one window about the signal; float twin "
        "without and with the cubic phase and delay of the entry's jerk; bounds %.2g rad and %.2g samples at "
        "%.0f Hz/s^2\n",
        bound.phase_rad, bound.delay_samples, bound.jerk);
    int failures = 0;

    // The stated bounds from their own formulas at the stated jerk, to their two digits
    double phase_at_bound = 2 * kPi * bound.jerk * std::pow(half_segment, 3) / 6;
    double delay_at_bound = kSampleRate / kCarrierL1 * bound.jerk * std::pow(95e-3, 3) / 6;
    bool stated = two_digits(phase_at_bound) == two_digits(bound.phase_rad) &&
                  two_digits(delay_at_bound) == two_digits(bound.delay_samples);
    failures += !check(stated);
    say("bounds at %.0f Hz/s^2: cubic phase %.4g rad against %.2g stated, cubic delay %.4g samples against %.2g "
        "stated %s\n",
        bound.jerk, phase_at_bound, bound.phase_rad, delay_at_bound, bound.delay_samples,
        stated ? "" : "FAIL (stated bound does not follow from its formula)");

    // A segment holds the coherent amplitude to within the phase bound plus the delay bound over the
    // correlation's slope, and it lands at most one fine cell and one row from the signal, so its
    // amplitude there is at least the floor below
    double change = bound.phase_rad + bound.delay_samples / chip_samples;
    double floor = segment_gain(kFineCellHz) * (1 - 1 / chip_samples);
    double loss_limit = 10 * std::log10(1 + 2 * change / floor);

    // The best line through the cubic phase bound over a segment is a frequency, and the peak
    // search's interpolation passes it on with at most the steepest slope it has on a segment's lobe
    double fit_hz = bound.phase_rad * 3 / 5 / (2 * kPi * half_segment);
    double slope = 0;
    auto interpolated = [](double cells) {
        double best = std::pow(segment_gain(cells * kFineCellHz), 2);
        double below = std::pow(segment_gain((cells + 1) * kFineCellHz), 2);
        double above = std::pow(segment_gain((cells - 1) * kFineCellHz), 2);
        return (above - below) / (2 * (2 * best - below - above));
    };
    for (double cells = -0.5; cells < 0.5; cells += 0.01)
        slope = std::max(slope, (interpolated(cells + 0.01) - interpolated(cells)) / 0.01);
    double doppler_limit = fit_hz * slope;
    say("limits: loss %.4f dB, Doppler shift %.4f Hz (%.4f Hz of the phase bound, interpolation slope %.3f), "
        "delay shift %.2g samples and no change of the reported row\n",
        loss_limit, doppler_limit, fit_hz, slope, bound.delay_samples);

    struct Case {
        const char* group;
        double rate, jerk, entry_rate, entry_jerk;
    };
    std::vector<Case> cases;
    for (double rate : {1500.0, -1500.0})
        for (double jerk : {3000.0, -3000.0})
            cases.push_back({"span corner", rate, jerk, rate, jerk});
    for (double rate : {500.0, -500.0})
        for (double jerk : {2000.0, -2000.0})
            cases.push_back({"table corner", rate, jerk, rate, jerk});
    for (double rate : {625.0, -625.0})
        for (double jerk : {3000.0, -3000.0})
            cases.push_back({"table edge", rate, jerk, rate > 0 ? 500.0 : -500.0, jerk > 0 ? 2000.0 : -2000.0});
    for (double jerk : g_cubic_planted_jerks)
        cases.push_back({"planted", 0, jerk, 0, jerk});

    const FloatOptions variants[4] = {{false, false}, {true, false}, {false, true}, {true, true}};
    std::vector<std::array<CubicPeak, 4>> peaks(cases.size());
    std::vector<double> dopplers(cases.size()), jerks(cases.size());
    parallel_for(int(cases.size()) * 4, [&](int i) {
        const Case& c = cases[i / 4];
        double doppler = c.rate > 0 ? 45003.3 : -44996.7;
        SignalConfig config;
        config.noise_sigma = 0;
        config.signals.push_back({7, 1234.3, doppler, c.rate, 0, 100.0, 0.2, c.jerk});
        Snapshot snap = generate_snapshot(config);
        RateEntry base = make_rate_entry(c.entry_rate, c.entry_jerk, doppler - 300, doppler + 300);
        JobConfig job = make_job(7, g_recommended);
        job.rates.push_back(window_slice(base, window_of(base, doppler), 1));
        peaks[i / 4][i % 4] = cubic_peak(job, snap, variants[i % 4]);
        dopplers[i / 4] = doppler;
        jerks[i / 4] = entry_jerk(job.rates[0].jchirp);
    });

    say("%-12s %6s %6s %6s %6s %9s %9s %9s %9s %9s %6s %9s %9s\n", "case", "a", "J", "a_e", "J_e", "phase",
        "delay", "loss", "doppler", "phase-Dop", "row", "delay", "result");
    say("%-12s %6s %6s %6s %6s %9s %9s %9s %9s %9s %6s %9s\n", "", "Hz/s", "Hz/s^2", "Hz/s", "Hz/s^2", "rad",
        "samples", "dB", "Hz", "Hz", "rows", "samples");
    for (size_t k = 0; k < cases.size(); ++k) {
        const Case& c = cases[k];
        const std::array<CubicPeak, 4>& p = peaks[k];
        double jerk = jerks[k];

        // Largest terms that the datapath leaves out, over the segment's samples and the segments
        double phase = 0, delay = 0;
        for (int q = 0; q < kSegmentSamples; ++q)
            phase = std::max(phase, std::fabs(cubic_phase_rad(jerk, q)));
        for (int m = 0; m < kSegments; ++m)
            delay = std::max(delay, std::fabs(cubic_delay_samples(jerk, m)));

        double loss = 10 * std::log10(p[3].best / p[0].best);
        double doppler_shift = p[3].doppler - p[0].doppler;
        int row_shift = p[3].row - p[0].row;
        double delay_shift = p[3].delay - p[0].delay;

        // The phase term alone must move the Doppler against the jerk, by at least half of its line's frequency
        double phase_shift = p[1].doppler - p[0].doppler;
        double expected = -jerk * half_segment * half_segment / 10;
        bool phase_applied = phase_shift * expected > 0 && std::fabs(phase_shift) >= 0.5 * std::fabs(expected);
        bool delay_applied = p[2].best != p[0].best;

        std::string why;
        auto require = [&](bool ok, const char* what) {
            failures += !check(ok);
            if (!ok)
                why += std::string(why.empty() ? "" : ", ") + what;
        };
        require(phase <= bound.phase_rad, "cubic phase over the bound");
        require(delay <= bound.delay_samples, "cubic delay over the bound");
        require(std::fabs(loss) <= loss_limit, "loss over the limit");
        require(std::fabs(doppler_shift) <= doppler_limit, "Doppler shift over the limit");
        require(row_shift == 0 && p[3].col == p[0].col, "reported row or column moved");
        require(std::fabs(delay_shift) <= bound.delay_samples, "delay shift over the limit");
        require(phase_applied, "phase term not seen in the Doppler");
        require(delay_applied, "delay term not seen in the peak");
        say("%-12s %+6.0f %+6.0f %+6.0f %+6.0f %9.3e %9.3e %+9.2e %+9.2e %+9.2e %+6d %+9.2e %s\n", c.group, c.rate,
            c.jerk, c.entry_rate, c.entry_jerk, phase, delay, loss, doppler_shift, phase_shift, row_shift, delay_shift,
            why.empty() ? "pass" : ("FAIL (" + why + ")").c_str());
        say("%-12s   Doppler %+.1f Hz, peak row %d col %d, interpolated %.4f Hz and %.5f rows without; loss of the "
            "phase term alone %+.2e dB, of the delay term alone %+.2e dB\n",
            "", dopplers[k], p[0].row, p[0].col, p[0].doppler, p[0].delay, 10 * std::log10(p[1].best / p[0].best),
            10 * std::log10(p[2].best / p[0].best));
    }
    say("cubic terms: %d failed\n", failures);
    return failures;
}

}  // namespace

// Comma-separated C/N0 values, or "none"
bool parse_cn0s(const char* text, std::vector<double>& values) {
    values.clear();
    if (!std::strcmp(text, "none"))
        return true;
    for (const char* item = text; *item;) {
        char* end = nullptr;
        double value = std::strtod(item, &end);
        if (end == item || value < 10 || value > 60 || (*end && *end != ','))
            return false;
        values.push_back(value);
        item = *end == ',' ? end + 1 : end;
    }
    return !values.empty();
}

int main(int argc, char** argv) {
    std::vector<std::string> args;
    std::vector<double> handoff_cn0s = {40, 35, 30, 27.5};
    std::vector<double> throttle_cn0s = {40, 35, 30};
    std::vector<double> cutoff_cn0s = {40};
    int snapshots = 4;
    bool last_pair = false;
    bool bad = false;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "--threads") && i + 1 < argc)
            g_threads = std::max(1, std::atoi(argv[++i]));
        else if (!std::strcmp(argv[i], "--cn0") && i + 1 < argc)
            bad |= !parse_cn0s(argv[++i], handoff_cn0s);
        else if (!std::strcmp(argv[i], "--throttle-cn0") && i + 1 < argc)
            bad |= !parse_cn0s(argv[++i], throttle_cn0s);
        else if (!std::strcmp(argv[i], "--cutoff-cn0") && i + 1 < argc)
            bad |= !parse_cn0s(argv[++i], cutoff_cn0s);
        else if (!std::strcmp(argv[i], "--snapshots") && i + 1 < argc)
            snapshots = std::atoi(argv[++i]);
        else if (!std::strcmp(argv[i], "--last-pair"))
            last_pair = true;
        else if (!std::strcmp(argv[i], "--cubic-jerk") && i + 1 < argc)
            g_cubic_planted_jerks.push_back(std::atof(argv[++i]));
        else if (!std::strcmp(argv[i], "--cubic-bounds") && i + 1 < argc)
            bad |= std::sscanf(argv[++i], "%lf,%lf", &g_cubic_bounds.phase_rad, &g_cubic_bounds.delay_samples) != 2;
        else if (argv[i][0] == '-')
            bad = true;
        else
            args.push_back(argv[i]);
    }
    const std::vector<std::string> names = {"signs", "jerk-signs", "speed", "scaling", "loss", "jerk-loss",
                                            "cn0cal", "handoff", "boundary", "ratebias", "cubic", "all"};
    int trials = args.size() > 2 ? std::atoi(args[2].c_str()) : 0;
    if (bad || (snapshots != 3 && snapshots != 4) || (last_pair && snapshots != 4) || args.size() < 2 || args.size() > 3 || trials < 0 || (args.size() > 2 && trials == 0) ||
        std::find(names.begin(), names.end(), args[0]) == names.end()) {
        std::fprintf(stderr, "usage: acqruns [--threads N] [--cn0 LIST] [--throttle-cn0 LIST] [--cutoff-cn0 LIST] "
                             "[--snapshots 3|4] [--last-pair] [--cubic-jerk J] [--cubic-bounds RAD,SAMPLES] "
                             "signs|jerk-signs|speed|scaling|loss|jerk-loss|cn0cal|handoff|boundary|ratebias|cubic|all "
                             "OUTDIR [trials]\n");
        return 2;
    }
    std::string what = args[0];
    std::string outdir = args[1];
    std::string mkdir = "mkdir -p '" + outdir + "'";
    if (std::system(mkdir.c_str()) != 0)
        return 2;

    int failures = 0;
    auto run = [&](const std::string& name, const std::function<int()>& body) {
        if (what != name && what != "all")
            return;
        g_log = std::fopen((outdir + "/" + name + ".txt").c_str(), "w");
        if (!g_log)
            throw std::runtime_error("cannot write to " + outdir);
        auto start = std::chrono::steady_clock::now();
        failures += body();
        say("(%s: %.0f s)\n", name.c_str(), seconds_since(start));
        std::fclose(g_log);
        g_log = nullptr;
    };
    try {
        run("signs", [] { return run_signs(); });
        run("jerk-signs", [] { return run_jerk_signs(); });
        run("speed", [] { return run_speed(); });
        run("scaling", [&] { return run_scaling(trials ? trials : 16); });
        run("loss", [&] { return run_loss(trials ? trials : 60); });
        run("jerk-loss", [&] { return run_jerk_loss(trials ? trials : 60); });
        run("cn0cal", [&] { return run_cn0_calibration(trials ? trials : 120); });
        run("handoff", [&] {
            return run_handoff(trials ? trials : 100, handoff_cn0s, throttle_cn0s, cutoff_cn0s, snapshots, last_pair);
        });
        run("boundary", [] { return run_boundary(); });
        run("ratebias", [] { return run_rate_bias(); });
        run("cubic", [] { return run_cubic(); });
    } catch (const std::exception& e) {
        std::fprintf(stderr, "acqruns: %s\n", e.what());
        return 1;
    }
    std::printf("%d passed, %d failed\n", g_passed.load(), g_failed.load());
    return failures || g_failed ? 1 : 0;
}

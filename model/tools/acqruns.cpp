// Model runs: track signs, jerk signs, speed, scaling, fixed-point loss, handoff, window boundary, rate bias
#include "acq_model.h"
#include "siggen.h"

#include <algorithm>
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

// Circular distance in samples between a row and a true delay
double delay_distance(int row, double delay) {
    double d = std::fmod(row - delay, double(kRows));
    if (d < 0)
        d += kRows;
    return std::min(d, kRows - d);
}

double percentile(std::vector<double> values, double p) {
    if (values.empty())
        return NAN;
    std::sort(values.begin(), values.end());
    size_t index = size_t(std::ceil(p * values.size())) - 1;
    return values[std::min(index, values.size() - 1)];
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

// Handoff over random Doppler and rate, two pairs of snapshots 1 s apart
constexpr double kJerk = 0.86;          // Hz/s^2, launch vehicle from 1.5 g to 4 g in 150 s
constexpr double kLatency = 0.2;        // T3's reference epoch to the handoff
constexpr double kHalfCell = 12.5;
constexpr uint32_t kThreshold = 610;    // detection threshold for g_recommended, the registers' reset values
const double kGaps[2] = {1.0, 10.8};    // T2 - T1

// Half span of refine 2. Over a long gap the prediction f_1 + a_01 (T2 - T1) is off by the
// error of a_01 times the gap, which reaches 250 Hz at 30 dB-Hz with data bits, plus the jerk term.
constexpr double kRateErrorBound = 40;  // Hz/s, error of a_01 at the lowest C/N0 run

double refine2_half_span(double gap) {
    return std::max(250.0, 125 + kRateErrorBound * gap + kJerk * gap * (gap + 1) / 2);
}

// Rank 0 of one step, against the truth at the snapshot's epoch
struct HandoffStep {
    double error = 0;
    uint32_t best = 0;
    int row = 0;
    bool hit = false;
};

struct HandoffTrial {
    double doppler = 0, rate = 0;
    bool detected = false;
    bool retried = false;
    HandoffStep search, refine1, refine2[2], refine3[2];
    double search_delay_error = 0, rate_error01 = 0;
    double rate_error23[2] = {0, 0}, handoff_error[2] = {0, 0};
    bool missed(int k) const { return !refine1.hit || !refine2[k].hit || !refine3[k].hit; }
};

// Wilson score interval, 95 %
void wilson(int k, int n, double& low, double& high) {
    const double z = 1.959963984540054;
    if (n <= 0) {
        low = 0, high = 1;
        return;
    }
    double p = double(k) / n;
    double centre = (p + z * z / (2 * n)) / (1 + z * z / n);
    double half = z * std::sqrt(p * (1 - p) / n + z * z / (4.0 * n * n)) / (1 + z * z / n);
    low = std::max(0.0, centre - half);
    high = std::min(1.0, centre + half);
}

Candidate best_of(const JobConfig& job, const Snapshot& snap) {
    JobResult result = run_job(job, snap);
    if (result.candidates.empty())
        throw std::runtime_error("job gave no candidate");
    return result.candidates[0];
}

HandoffTrial handoff_trial(uint64_t seed, double cn0, const ScaleSet& scale) {
    std::mt19937_64 random(seed * 104729 + uint64_t(cn0));
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    int prn = 1 + int(unit(random) * 32);
    double delay0 = unit(random) * 2048;
    double f0 = -50000 + unit(random) * 100000;
    double rate = -1500 + unit(random) * 3000;
    double jerk = unit(random) < 0.5 ? -kJerk : kJerk;

    // True Doppler, code delay and snapshots, dt from T0's reference epoch
    auto doppler_at = [&](double dt) { return f0 + rate * dt + jerk * dt * dt / 2; };
    auto delay_at = [&](double dt) {
        double cycles = f0 * dt + rate * dt * dt / 2 + jerk * dt * dt * dt / 6;
        return delay0 - cycles / kCarrierL1 * kSampleRate;
    };
    auto capture = [&](double dt, uint64_t index) {
        SignalConfig config;
        config.seed = seed * 10 + index + uint64_t(cn0) * 100000;
        config.signals.push_back({prn, delay_at(dt), doppler_at(dt), rate + jerk * dt, cn0, -1, unit(random), jerk});
        return generate_snapshot(config);
    };
    auto step_of = [&](const Candidate& c, double dt) {
        HandoffStep step;
        step.error = reported_doppler(c) - doppler_at(dt);
        step.best = c.result.best;
        step.row = c.result.row;
        step.hit = std::fabs(step.error) < 37.5 && delay_distance(c.result.row, delay_at(dt)) < 1.0;
        return step;
    };
    // Refine job, each rate entry with the windows about its own extrapolation
    auto refine_on = [&](const Snapshot& snap, double dt, const std::vector<double>& rates, double from_f, double gap,
                         double half_span) {
        JobConfig job = make_job(prn, scale);
        for (double r : rates) {
            double centre = from_f + r * gap;
            job.rates.push_back(make_rate_entry(r, centre - half_span, centre + half_span));
        }
        return step_of(best_of(job, snap), dt);
    };
    auto refine = [&](double dt, uint64_t index, const std::vector<double>& rates, double from_f, double gap,
                      double half_span) { return refine_on(capture(dt, index), dt, rates, from_f, gap, half_span); };
    HandoffTrial trial;
    trial.doppler = f0;
    trial.rate = rate;

    // Full search of slot 0, run on the windows about the signal for every rate
    Snapshot snap0 = capture(0, 0);
    JobConfig search = make_job(prn, scale);
    for (int r = -6; r <= 6; ++r) {
        RateEntry entry = make_rate_entry(250.0 * r, -50000, 50000);
        search.rates.push_back(window_slice(entry, window_of(entry, f0) - 1, 3));
    }
    Candidate c0 = best_of(search, snap0);
    trial.search = step_of(c0, 0);
    double found_f0 = reported_doppler(c0);
    double found_a0 = 250.0 * (c0.pass.rate - 6);
    trial.search_delay_error = delay_distance(c0.result.row, delay0);
    trial.detected = std::fabs(trial.search.error) < 100 && trial.search_delay_error < 1.0 && c0.result.best >= kThreshold;
    if (c0.result.best < kThreshold)
        return trial;

    // Refine on slot 1 at T1 = T0 + 1 s, rate hypotheses next to a_0 within the table's span
    std::vector<double> rates1, every_rate;
    for (double r = found_a0 - 250; r <= found_a0 + 250; r += 250)
        if (std::fabs(r) <= 1500)
            rates1.push_back(r);
    for (int r = -6; r <= 6; ++r)
        every_rate.push_back(250.0 * r);
    Snapshot snap1 = capture(1, 1);
    trial.refine1 = refine_on(snap1, 1, rates1, found_f0, 1, 125);
    if (trial.refine1.best < kThreshold) {
        trial.retried = true;
        trial.refine1 = refine_on(snap1, 1, every_rate, found_f0, 1, 125);
    }
    double found_f1 = doppler_at(1) + trial.refine1.error;
    double rate01 = found_f1 - found_f0;
    trial.rate_error01 = rate01 - (doppler_at(1) - doppler_at(0));

    // Second pair just before the handoff
    for (int k = 0; k < 2; ++k) {
        double t2 = 1 + kGaps[k];
        double t3 = t2 + 1;
        trial.refine2[k] = refine(t2, 2 + 2 * k, {rate01}, found_f1, kGaps[k], refine2_half_span(kGaps[k]));
        double found_f2 = doppler_at(t2) + trial.refine2[k].error;
        trial.refine3[k] = refine(t3, 3 + 2 * k, {rate01}, found_f2, 1, 125);
        double found_f3 = doppler_at(t3) + trial.refine3[k].error;
        double rate23 = found_f3 - found_f2;
        trial.rate_error23[k] = rate23 - (rate + jerk * (t3 + t2) / 2);
        trial.handoff_error[k] = found_f3 + rate23 * kLatency - doppler_at(t3 + kLatency);
    }
    return trial;
}

std::string step_text(const HandoffStep& step) {
    char text[80];
    std::snprintf(text, sizeof text, "%+.2f Hz best %u row %d%s", step.error, step.best, step.row,
                  step.hit ? "" : " MISS");
    return text;
}

int run_handoff(int trials, const std::vector<double>& cn0s) {
    say("# handoff: %d trials per C/N0, jerk +-%.2f Hz/s^2, T1 - T0 = T3 - T2 = 1 s, T2 - T1 = 1 s or 10.8 s, "
        "handoff %.1f s after T3's epoch, refine 2 windows +-%.0f Hz and +-%.0f Hz, detection threshold %u\n",
        trials, kJerk, kLatency, refine2_half_span(kGaps[0]), refine2_half_span(kGaps[1]), kThreshold);
    int failures = 0;
    for (double cn0 : cn0s) {
        std::vector<HandoffTrial> results(trials);
        auto start = std::chrono::steady_clock::now();
        parallel_for(trials, [&](int i) { results[i] = handoff_trial(uint64_t(i + 1), cn0, g_recommended); });
        int detected = 0, retried = 0;
        uint32_t weakest = ~0u;
        std::vector<double> search, refine, rate01, f2[2], f3[2], rate23[2], handoff[2];
        for (int i = 0; i < trials; ++i) {
            const HandoffTrial& t = results[i];
            if (!t.detected) {
                say("cn0 %.1f trial %d: not detected at T0, search %s, delay error %.1f samples\n", cn0, i + 1,
                    step_text(t.search).c_str(), t.search_delay_error);
                continue;
            }
            ++detected;
            retried += t.retried;
            if (t.retried)
                say("cn0 %.1f trial %d: refine 1 under the threshold, run again with every rate: f_1 %s\n", cn0, i + 1,
                    step_text(t.refine1).c_str());
            search.push_back(std::fabs(t.search.error));
            refine.push_back(std::fabs(t.refine1.error));
            rate01.push_back(std::fabs(t.rate_error01));
            weakest = std::min({weakest, t.search.best, t.refine1.best});
            for (int k = 0; k < 2; ++k) {
                f2[k].push_back(std::fabs(t.refine2[k].error));
                f3[k].push_back(std::fabs(t.refine3[k].error));
                rate23[k].push_back(std::fabs(t.rate_error23[k]));
                handoff[k].push_back(std::fabs(t.handoff_error[k]));
                weakest = std::min({weakest, t.refine2[k].best, t.refine3[k].best});
                if (t.missed(k) || std::fabs(t.handoff_error[k]) > kHalfCell)
                    say("cn0 %.1f trial %d, T2 - T1 = %.1f s: doppler %.1f rate %.1f; f_0 %s; f_1 %s; f_2 %s; "
                        "f_3 %s; a_23 error %+.2f Hz/s, handoff error %+.2f Hz\n",
                        cn0, i + 1, kGaps[k], t.doppler, t.rate, step_text(t.search).c_str(),
                        step_text(t.refine1).c_str(), step_text(t.refine2[k]).c_str(),
                        step_text(t.refine3[k]).c_str(), t.rate_error23[k], t.handoff_error[k]);
            }
        }
        say("cn0 %.1f: detected %d/%d, refine 1 run again %d, weakest rank 0 best of a detected trial %u (%.0f s)\n",
            cn0, detected, trials, retried, weakest, seconds_since(start));
        say("  |f_0 error|      max %6.2f Hz   95%% %6.2f Hz\n", percentile(search, 1), percentile(search, 0.95));
        say("  |f_1 error|      max %6.2f Hz   95%% %6.2f Hz\n", percentile(refine, 1), percentile(refine, 0.95));
        say("  |a_01 error|     max %6.2f Hz/s 95%% %6.2f Hz/s\n", percentile(rate01, 1), percentile(rate01, 0.95));
        for (int k = 0; k < 2; ++k) {
            int misses = 0, within = 0;
            for (const HandoffTrial& t : results)
                if (t.detected) {
                    misses += t.missed(k);
                    within += std::fabs(t.handoff_error[k]) <= kHalfCell;
                }
            double worst = percentile(handoff[k], 1);
            double low, high, low_all, high_all;
            wilson(within, detected, low, high);
            wilson(within, trials, low_all, high_all);
            say("  T2 - T1 = %4.1f s: |f_2 error| max %6.2f Hz, |f_3 error| max %6.2f Hz, |a_23 error| max %6.2f Hz/s "
                "95%% %6.2f Hz/s\n",
                kGaps[k], percentile(f2[k], 1), percentile(f3[k], 1), percentile(rate23[k], 1),
                percentile(rate23[k], 0.95));
            say("  T2 - T1 = %4.1f s: refine misses %d, |handoff error| max %6.2f Hz 95%% %6.2f Hz, within 12.5 Hz "
                "%d/%d detected (95 %% Wilson %.3f to %.3f), %d/%d overall (%.3f to %.3f) %s\n",
                kGaps[k], misses, worst, percentile(handoff[k], 0.95), within, detected, low, high, within, trials,
                low_all, high_all, detected > 0 && worst <= kHalfCell ? "within 12.5 Hz" : "OVER 12.5 Hz");
            failures += !check(detected > 0 && worst <= kHalfCell);
        }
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

}  // namespace

int main(int argc, char** argv) {
    std::vector<std::string> args;
    std::vector<double> handoff_cn0s = {40, 35, 30, 27.5};
    bool bad = false;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "--threads") && i + 1 < argc)
            g_threads = std::max(1, std::atoi(argv[++i]));
        else if (!std::strcmp(argv[i], "--cn0") && i + 1 < argc) {
            handoff_cn0s.clear();
            for (const char* item = argv[++i]; *item && !bad;) {
                char* end = nullptr;
                double value = std::strtod(item, &end);
                bad = end == item || value < 10 || value > 60 || (*end && *end != ',');
                handoff_cn0s.push_back(value);
                item = *end == ',' ? end + 1 : end;
            }
        } else if (argv[i][0] == '-')
            bad = true;
        else
            args.push_back(argv[i]);
    }
    int trials = args.size() > 2 ? std::atoi(args[2].c_str()) : 0;
    if (bad || args.size() < 2 || args.size() > 3 || trials < 0 || (args.size() > 2 && trials == 0)) {
        std::fprintf(stderr, "usage: acqruns [--threads N] [--cn0 LIST] "
                             "signs|jerk-signs|speed|scaling|loss|handoff|boundary|ratebias|all OUTDIR [trials]\n");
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
        run("handoff", [&] { return run_handoff(trials ? trials : 100, handoff_cn0s); });
        run("boundary", [] { return run_boundary(); });
        run("ratebias", [] { return run_rate_bias(); });
    } catch (const std::exception& e) {
        std::fprintf(stderr, "acqruns: %s\n", e.what());
        return 1;
    }
    std::printf("%d passed, %d failed\n", g_passed.load(), g_failed.load());
    return failures || g_failed ? 1 : 0;
}

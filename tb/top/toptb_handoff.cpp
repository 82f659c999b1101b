// Handoff procedure through the pins, with the firmware arithmetic in the testbench
#include "toptb_bench.h"

#include "siggen.h"

#include <cmath>
#include <cstdio>
#include <fstream>
#include <sstream>

namespace toptb {

namespace {

constexpr double kHalfCell = 12.5;
constexpr double kStep = 1.0;               // T1 - T0, and from T2 to T5
constexpr double kSecondCapture = 0.305;    // T5b - T5
constexpr double kThirdCapture = 0.303;     // T5c - T5b
constexpr double kLatency = 0.2;            // last capture's epoch to the handoff
constexpr double kEventJerk = 40;
constexpr uint32_t kThreshold = 610;

std::string text(const char* format, double a, double b = 0, double c = 0) {
    char line[200];
    std::snprintf(line, sizeof line, format, a, b, c);
    return line;
}

// The case's signal moved on by its true motion, times from T0's reference epoch. An event in the case
// ramps the rate by event_rate over event_duration from event_time, as the signal generator makes it.
struct Truth {
    acq::SignalConfig config;

    const acq::SignalSpec& start() const { return config.signals.at(0); }

    double event_frequency(double t) const {
        const acq::SignalSpec& s = start();
        double x = t - s.event_time;
        if (s.event_duration <= 0 || x <= 0)
            return 0;
        if (x < s.event_duration)
            return s.event_rate * x * x / (2 * s.event_duration);
        return s.event_rate * (x - s.event_duration / 2);
    }

    double event_cycles(double t) const {
        const acq::SignalSpec& s = start();
        double x = t - s.event_time;
        if (s.event_duration <= 0 || x <= 0)
            return 0;
        if (x < s.event_duration)
            return s.event_rate * x * x * x / (6 * s.event_duration);
        double after = x - s.event_duration;
        return s.event_rate * (s.event_duration * s.event_duration / 6 + s.event_duration * after / 2 +
                               after * after / 2);
    }

    double cycles(double t) const {
        const acq::SignalSpec& s = start();
        return s.doppler * t + s.rate * t * t / 2 + s.jerk * t * t * t / 6 + event_cycles(t) - event_cycles(0) -
               event_frequency(0) * t;
    }

    double doppler(double t) const {
        const acq::SignalSpec& s = start();
        return s.doppler + s.rate * t + s.jerk * t * t / 2 + event_frequency(t) - event_frequency(0);
    }

    double rate(double t) const { return (doppler(t + 1e-3) - doppler(t - 1e-3)) / 2e-3; }

    double delay(double t) const { return start().delay - cycles(t) / acq::kCarrierL1 * acq::kSampleRate; }

    // Each snapshot has its own noise. Without the signal it is noise alone, a capture that finds nothing.
    // The generator adds the event's own rate about the snapshot's epoch, so the rate given is the base one.
    acq::Snapshot snapshot(double t, int index, bool signal = true) const {
        acq::SignalConfig moved = config;
        acq::SignalSpec& s = moved.signals[0];
        double phase = start().phase + cycles(t);
        s.phase = phase - std::floor(phase);
        s.doppler = doppler(t);
        s.rate = start().rate + start().jerk * t;
        s.delay = delay(t);
        s.event_time = start().event_time - t;
        moved.seed = config.seed + uint64_t(index);
        if (!signal)
            moved.signals.clear();
        return acq::generate_snapshot(moved);
    }
};

double delay_distance(int row, double delay) {
    double d = std::fmod(row - delay, double(acq::kRows));
    if (d < 0)
        d += acq::kRows;
    return std::min(d, acq::kRows - d);
}

// Rate of every entry of the case's search, as firmware keeps its own table
std::vector<double> table_rates(const std::string& path) {
    std::vector<double> rates;
    std::ifstream in(path);
    for (std::string line; std::getline(in, line);) {
        std::istringstream fields(line.substr(0, line.find('#')));
        std::string key;
        double rate = 0;
        if (fields >> key && key == "rate" && fields >> rate)
            rates.push_back(rate);
    }
    return rates;
}

struct Found {
    bool ok = false;
    int entry = 0;
    int row = 0;
    uint32_t best = 0;
    double doppler = 0;
};

// Rank 0 candidate record of a job as it came over USB, Doppler from the table that was programmed.
// With +spoil=frac the sign of frac is inverted, to see the truth checks fail.
Found rank0(const Bench& b, size_t first_record, const acq::JobConfig& job, int prn) {
    Found found;
    for (size_t i = first_record; i < b.usb.records.size() && !found.ok; ++i) {
        const std::vector<uint16_t>& w = b.usb.records[i].words;
        if (w.size() != 12 || w[0] != 0xA5C1 || (w[3] >> 12) != 0 || (w[2] & 0x3F) != prn)
            continue;
        found.entry = (w[3] >> 8) & 0xF;
        if (found.entry >= int(job.rates.size()))
            break;
        int window = w[4];
        found.row = w[5] & 0x7FF;
        int col = w[6] >> 11;
        int frac = w[6] & 0x1FF;
        if (frac & 0x100)
            frac -= 512;
        if (b.spoiled("frac"))
            frac = -frac;
        found.best = (uint32_t(w[7] & 3) << 16) | w[8];

        const acq::RateEntry& entry = job.rates[size_t(found.entry)];
        int64_t lane0 = acq::wrap(entry.f0 + int64_t(window) * entry.fstep, 48);
        found.doppler = acq::nco_to_hz(lane0) + (col - 10.5 + frac / 256.0) * acq::kFineCellHz;
        found.ok = true;
    }
    return found;
}

uint16_t next_sequence(const Bench& b) {
    return b.usb.records.empty() ? 0 : uint16_t(b.usb.records.back().sequence + 1);
}

// One job through SPI and USB, checked against the model, then its rank 0 against the truth
Found run_step(Bench& b, const std::string& name, const acq::JobConfig& job, const acq::Snapshot& snap,
               const Truth& truth, double epoch, bool signal = true) {
    b.preload(job.slot, snap);
    b.mark_valid(job.slot);
    Expected expected = b.expect(job, snap, next_sequence(b));
    size_t first_record = b.usb.records.size();
    size_t first_pass = b.scan.passes.size();
    uint64_t start_cycle = b.core_cycles;

    b.program(job);
    b.write(kControl, kStart);
    uint32_t status = b.read(kStatus);
    b.check((status & kBusy) && !(status & kStartIgnored), name + ": job accepted");
    status = b.wait_job_end(b.job_timeout_ps(expected));
    b.check(status != 0xFFFFFFFFu && (status & 0xF7) == kDone, name + ": job ends DONE without error");
    if (status == 0xFFFFFFFFu)
        return Found();
    std::printf("%s: %zu passes in %llu core cycles\n", name.c_str(), expected.passes.size(),
                (unsigned long long)(b.core_cycles - start_cycle));

    bool arrived = b.wait_records(first_record + expected.records.size(), 20000000000ull);
    b.check(arrived, name + ": every record arrives at the bridge");
    b.run_ps(2000000);
    b.compare_records(name, first_record, expected.records);
    b.compare_grids(name, first_pass, expected);
    uint32_t passes = b.read(kPassCount);
    b.check(passes == expected.job.passes, name + ": PASS_COUNT " + std::to_string(passes) + ", model " +
                                               std::to_string(expected.job.passes));

    int prn = truth.start().prn;
    Found found = rank0(b, first_record, job, prn);
    b.check(found.ok, name + ": rank 0 candidate record of PRN " + std::to_string(prn));
    if (!found.ok)
        return found;

    // Firmware's Doppler against the model's rank 0, then against the truth
    const acq::Candidate& model = expected.job.candidates.at(0);
    double model_doppler = acq::candidate_doppler_hz(model.pass.freq_lane0, model.result.col, model.result.frac);
    b.check(found.doppler == model_doppler,
            name + text(": firmware Doppler %.3f Hz, model's rank 0 %.3f Hz", found.doppler, model_doppler));

    if (!signal) {
        std::printf("%s: entry %d row %d best %u, Doppler %.2f Hz, snapshot without the signal\n", name.c_str(),
                    found.entry, found.row, found.best, found.doppler);
        return found;
    }
    double true_doppler = truth.doppler(epoch);
    if (b.spoiled("truth"))
        true_doppler += acq::kFineCellHz;
    double error = found.doppler - true_doppler;
    double distance = delay_distance(found.row, truth.delay(epoch));
    std::printf("%s: entry %d row %d best %u, Doppler %.2f Hz, truth %.2f Hz, error %+.2f Hz, delay %.2f, "
                "row off by %.2f samples\n",
                name.c_str(), found.entry, found.row, found.best, found.doppler, true_doppler, error,
                truth.delay(epoch), distance);
    b.check(distance < 1.0, name + text(": rank 0 row within one sample of the true delay (%.2f)", distance));
    b.check(std::fabs(error) <= kHalfCell, name + text(": Doppler error %+.2f Hz within 12.5 Hz", error));
    return found;
}

// Rate entries of a refine job, each with the windows about its own extrapolation
acq::JobConfig refine_job(const acq::JobConfig& search, int slot, int job_id, const std::vector<double>& rates,
                          double from, double gap, double half_span) {
    acq::JobConfig job = search;
    job.slot = slot;
    job.job_id = job_id;
    job.rates.clear();
    for (double r : rates) {
        double centre = from + r * gap;
        job.rates.push_back(acq::make_rate_entry(r, centre - half_span, centre + half_span));
    }
    return job;
}

// One rate entry about a given centre
acq::JobConfig centred_job(const acq::JobConfig& search, int slot, int job_id, double rate, double centre,
                           double half_span) {
    return refine_job(search, slot, job_id, {rate}, centre, 0, half_span);
}

struct Point {
    double epoch;
    double doppler;
    uint32_t best;
};

// Least-squares polynomial of degree 1 or 2, in time from the points' mean epoch
struct Fit {
    double origin = 0;
    double coefficient[3] = {0, 0, 0};
    std::vector<double> jerk_weights;   // J = sum of jerk_weights[i] x f_i

    double at(double t) const {
        double x = t - origin;
        return coefficient[0] + coefficient[1] * x + coefficient[2] * x * x;
    }

    double jerk() const { return 2 * coefficient[2]; }
};

Fit least_squares(const std::vector<Point>& points, int degree) {
    Fit fit;
    size_t count = points.size();
    int size = degree + 1;
    for (const Point& p : points)
        fit.origin += p.epoch / double(count);

    // Normal matrix beside the identity, then Gauss-Jordan
    double matrix[3][6] = {};
    for (const Point& p : points) {
        double x = p.epoch - fit.origin;
        double power[3] = {1, x, x * x};
        for (int i = 0; i < size; ++i)
            for (int j = 0; j < size; ++j)
                matrix[i][j] += power[i] * power[j];
    }
    for (int i = 0; i < size; ++i)
        matrix[i][size + i] = 1;
    for (int i = 0; i < size; ++i) {
        double pivot = matrix[i][i];
        for (int j = 0; j < 2 * size; ++j)
            matrix[i][j] /= pivot;
        for (int k = 0; k < size; ++k) {
            if (k == i)
                continue;
            double factor = matrix[k][i];
            for (int j = 0; j < 2 * size; ++j)
                matrix[k][j] -= factor * matrix[i][j];
        }
    }

    // Weight of each point in each coefficient
    fit.jerk_weights.assign(count, 0);
    for (size_t n = 0; n < count; ++n) {
        double x = points[n].epoch - fit.origin;
        double power[3] = {1, x, x * x};
        for (int k = 0; k < size; ++k) {
            double weight = 0;
            for (int j = 0; j < size; ++j)
                weight += matrix[k][size + j] * power[j];
            fit.coefficient[k] += weight * points[n].doppler;
            if (k == 2)
                fit.jerk_weights[n] = 2 * weight;
        }
    }
    return fit;
}

// Interpolation error expected at the C/N0 that the mean rank-0 best shows
double sigma_e(double mean_best, double* cn0 = nullptr) {
    double estimate = 10 * std::log10(std::max(mean_best - 198, 1.0) / 1.085);
    if (cn0)
        *cn0 = estimate;
    return 2.8 * std::pow(10.0, (35 - estimate) / 20);
}

double mean_best(const std::vector<Point>& points) {
    double sum = 0;
    for (const Point& p : points)
        sum += p.best;
    return sum / double(points.size());
}

void test_handoff_refine(Bench& b) {
    const std::string name = "handoff";
    std::string path = b.option("case", "tests/cases/handoff.case");
    acq::CaseFile file = b.load_case(path);
    std::vector<double> search_rates = table_rates(path);
    b.check(file.signal.signals.size() == 1 && search_rates.size() == file.job.rates.size() &&
                !search_rates.empty() && file.job.slot == 0,
            name + ": case has one signal and a search on slot 0 with its rates");
    if (file.signal.signals.size() != 1 || search_rates.size() != file.job.rates.size() || search_rates.empty())
        return;
    Truth truth{file.signal};
    double pair_gap = double(b.option_int("pair_gap_ms", 10800)) * 1e-3;   // T2 - T1
    int pairs = int(b.option_int("pairs", 2));
    bool force_third = b.option_int("force_third", 0) != 0;
    const acq::SignalSpec& s = truth.start();
    std::printf("%s: PRN %d, Doppler %.2f Hz, rate %.2f Hz/s, jerk %.2f Hz/s^2 at T0, C/N0 %.1f dB-Hz, "
                "T2 - T1 %.1f s\n",
                name.c_str(), s.prn, s.doppler, s.rate, s.jerk, s.cn0, pair_gap);
    if (s.event_duration > 0)
        std::printf("%s: jerk %+.2f Hz/s^2 more from %.2f s to %.2f s\n", name.c_str(),
                    s.event_rate / s.event_duration, s.event_time, s.event_time + s.event_duration);

    // Search at T0 on slot 0
    double t1 = kStep;
    Found search = run_step(b, name + " search T0", file.job, truth.snapshot(0, 0), truth, 0);
    if (!search.ok)
        return;
    double f0 = search.doppler;
    double a0 = search_rates[size_t(search.entry)];
    std::printf("%s: f_0 %.2f Hz, a_0 %.0f Hz/s\n", name.c_str(), f0, a0);

    // Refine at T1 on slot 1, rates next to a_0 within the table's span
    std::vector<double> rates1;
    for (double r = a0 - 250; r <= a0 + 250; r += 250)
        if (std::fabs(r) <= 1500)
            rates1.push_back(r);
    acq::JobConfig job1 = refine_job(file.job, 1, file.job.job_id + 1, rates1, f0, t1, 125);
    Found refine1 = run_step(b, name + " refine T1", job1, truth.snapshot(t1, 1), truth, t1);
    if (!refine1.ok)
        return;
    double f1 = refine1.doppler;
    double a01 = (f1 - f0) / t1;
    double true01 = (truth.doppler(t1) - truth.doppler(0)) / t1;
    std::printf("%s: f_1 %.2f Hz from entry %d (%.0f Hz/s), a_01 %.2f Hz/s, error %+.2f Hz/s\n", name.c_str(), f1,
                refine1.entry, rates1.at(size_t(refine1.entry)), a01, a01 - true01);
    if (pairs < 2) {
        double handoff = f1 + a01 * kLatency;
        double error = handoff - truth.doppler(t1 + kLatency);
        std::printf("%s: first pair only, f_1 + a_01 x %.1f s = %.2f Hz, error %+.2f Hz\n", name.c_str(), kLatency,
                    handoff, error);
        b.check(std::fabs(error) <= kHalfCell, name + text(": first-pair handoff error %+.2f Hz within 12.5 Hz", error));
        return;
    }

    // Refines at T2 to T5 at the rate a_01, slots 0, 1, 0, 1
    double epoch[4] = {t1 + pair_gap, t1 + pair_gap + kStep, t1 + pair_gap + 2 * kStep, t1 + pair_gap + 3 * kStep};
    double half2 = std::max(250.0, 125.0 + 40.0 * pair_gap + 51.5 * pair_gap +
                                       0.86 * pair_gap * (pair_gap + kStep) / 2);
    std::vector<Point> run;
    for (int k = 0; k < 4; ++k) {
        double t = epoch[k];
        double centre = 0;
        if (k == 0)
            centre = f1 + a01 * pair_gap;
        else if (k == 1)
            centre = run[0].doppler + a01 * (t - epoch[0]);
        else
            centre = run[k - 1].doppler +
                     (run[k - 1].doppler - run[k - 2].doppler) / (epoch[k - 1] - epoch[k - 2]) * (t - epoch[k - 1]);
        double half = k == 0 ? half2 : 125.0;
        std::string step = name + " refine T" + std::to_string(k + 2);
        std::printf("%s: prediction %.2f Hz +- %.0f Hz, error %+.2f Hz\n", step.c_str(), centre, half,
                    centre - truth.doppler(t));
        acq::JobConfig job = centred_job(file.job, k % 2, file.job.job_id + 2 + k, a01, centre, half);
        Found found = run_step(b, step, job, truth.snapshot(t, 2 + k), truth, t);
        if (!found.ok)
            return;
        run.push_back({t, found.doppler, found.best});
    }
    double t4 = epoch[2];
    double t5 = epoch[3];
    double f4 = run[2].doppler;
    double f5 = run[3].doppler;

    // Prediction from T5 with the jerk of the four-point parabola
    double j4 = least_squares(run, 2).jerk();
    double jerk_term = b.spoiled("jerk_sign") ? -j4 : j4;
    double rate5 = (f5 - f4) / (t5 - t4) + jerk_term * (t5 - t4) / 2;
    auto predict = [&](double t) { return f5 + rate5 * (t - t5) + jerk_term * (t - t5) * (t - t5) / 2; };
    std::printf("%s: J_4 %.2f Hz/s^2, rate at T5 %.2f Hz/s, error %+.2f Hz/s\n", name.c_str(), j4, rate5,
                rate5 - truth.rate(t5));
    double four_cn0 = 0;
    double four_sigma = sigma_e(mean_best(run), &four_cn0);
    double prediction_limit = 4 * std::sqrt(2.0) * four_sigma;

    // T5b and T5c at a_01 about the prediction, and once more over every rate entry of the table when the
    // rank 0 is below the threshold. force_weak takes a refine as weak whatever its best, and force_miss
    // captures noise alone, so that the refine and its rerun find nothing.
    std::string weak_steps = "," + b.option("force_weak") + ",";
    std::string miss_steps = "," + b.option("force_miss") + ",";
    auto refine_last = [&](const std::string& label, int slot, int job_id, int rerun_id, double t, int index) {
        std::string step = name + " refine " + label;
        double centre = predict(t);
        double error = centre - truth.doppler(t);
        std::printf("%s: prediction %.2f Hz +- 125 Hz, error %+.2f Hz\n", step.c_str(), centre, error);
        b.check(std::fabs(error) <= prediction_limit,
                step + text(": prediction error %+.2f Hz within 4 sqrt(2) sigma_e = %.2f Hz (sigma_e at %.1f dB-Hz)",
                            error, prediction_limit, four_cn0));

        std::string key = label;
        key[0] = 't';
        bool signal = miss_steps.find("," + key + ",") == std::string::npos;
        acq::Snapshot snap = truth.snapshot(t, index, signal);
        Found found = run_step(b, step, centred_job(file.job, slot, job_id, a01, centre, 125), snap, truth, t, signal);
        bool weak = !found.ok || found.best < kThreshold;
        bool forced = !weak && weak_steps.find("," + key + ",") != std::string::npos;
        if (!weak && !forced)
            return found;
        std::printf("%s: rank 0 best %u%s, run again over every rate entry\n", step.c_str(), found.best,
                    forced ? ", taken as below the threshold by force_weak" : " below the threshold");

        std::vector<double> rates = search_rates;
        if (b.spoiled("rerun_rates"))
            rates.pop_back();
        double rerun_centre = b.spoiled("rerun_centre") ? centre + 500 : centre;
        acq::JobConfig job = refine_job(file.job, slot, rerun_id, rates, rerun_centre, 0, 125);
        b.check(rates == search_rates,
                step + text(": rerun over %.0f rate entries, the table has %.0f", double(rates.size()),
                            double(search_rates.size())));
        Found again = run_step(b, step + " rerun", job, snap, truth, t, signal);
        if (again.ok)
            std::printf("%s rerun: rank 0 from entry %d (%.0f Hz/s), best %u\n", step.c_str(), again.entry,
                        rates.at(size_t(again.entry)), again.best);
        return again;
    };

    // Second capture of T5 on slot 0
    double t5b = t5 + kSecondCapture;
    Found second = refine_last("T5b", 0, file.job.job_id + 6, file.job.job_id + 8, t5b, 6);
    Point p5 = run[3];
    std::vector<Point> kept(run.begin(), run.begin() + 3);
    double last_epoch = t5b;
    bool third_taken = false;
    if (!second.ok || second.best < kThreshold) {
        kept.push_back(p5);
        std::printf("%s: T5b below %u over every rate entry, fit over T2 to T5 alone\n", name.c_str(), kThreshold);
    } else {
        Point p5b{t5b, second.doppler, second.best};
        double mismatch = p5b.doppler - predict(t5b);
        double pair_cn0 = 0;
        double pair_sigma = sigma_e(mean_best({p5, p5b}), &pair_cn0);
        double mismatch_limit = 4 * std::sqrt(2.0) * pair_sigma;
        bool agree = std::fabs(mismatch) <= mismatch_limit;
        std::printf("%s: mismatch %+.2f Hz, limit %.2f Hz (sigma_e %.2f Hz at %.1f dB-Hz)%s\n", name.c_str(),
                    mismatch, mismatch_limit, pair_sigma, pair_cn0,
                    agree ? (force_third ? ", taken as mismatched by force_third" : "") : ", mismatched");

        if (agree && !force_third) {
            kept.push_back(p5);
            kept.push_back(p5b);
        } else {
            // Third capture on slot 1, then the two of three that agree best, each referred to T5
            double t5c = t5b + kThirdCapture;
            last_epoch = t5c;
            third_taken = true;
            Found third = refine_last("T5c", 1, file.job.job_id + 7, file.job.job_id + 9, t5c, 7);
            if (third.ok && third.best >= kThreshold) {
                Point p5c{t5c, third.doppler, third.best};
                Point candidates[3] = {p5, p5b, p5c};
                double referred[3];
                for (int i = 0; i < 3; ++i)
                    referred[i] = candidates[i].doppler - (predict(candidates[i].epoch) - f5);
                int pairs_of[3][2] = {{0, 1}, {0, 2}, {1, 2}};
                int closest = 0;
                for (int i = 1; i < 3; ++i)
                    if (std::fabs(referred[pairs_of[i][0]] - referred[pairs_of[i][1]]) <
                        std::fabs(referred[pairs_of[closest][0]] - referred[pairs_of[closest][1]]))
                        closest = i;
                const char* label[3] = {"T5", "T5b", "T5c"};
                std::printf("%s: referred to T5 %.2f, %.2f, %.2f Hz, kept %s and %s\n", name.c_str(), referred[0],
                            referred[1], referred[2], label[pairs_of[closest][0]], label[pairs_of[closest][1]]);
                kept.push_back(candidates[pairs_of[closest][0]]);
                kept.push_back(candidates[pairs_of[closest][1]]);
            } else {
                bool second_kept = p5b.best > p5.best;
                if (b.spoiled("kept"))
                    second_kept = !second_kept;
                Point one = second_kept ? p5b : p5;
                kept.push_back(one);
                std::printf("%s: T5c below %u over every rate entry, kept %s alone\n", name.c_str(), kThreshold,
                            second_kept ? "T5b" : "T5");
                b.check(one.best == std::max(p5.best, p5b.best),
                        name + text(": kept point's best %.0f is the larger of T5's %.0f and T5b's %.0f",
                                    double(one.best), double(p5.best), double(p5b.best)));
            }
        }
    }

    // Outcome that the case and its options call for
    std::string expect_third = b.option("expect_third");
    if (!expect_third.empty())
        b.check(third_taken == (expect_third != "0"),
                name + (third_taken ? ": third capture taken" : ": no third capture") + ", expected " +
                    (expect_third != "0" ? "one" : "none"));
    long long expect_points = b.option_int("expect_points", 0);
    if (expect_points > 0)
        b.check(kept.size() == size_t(expect_points),
                name + text(": %.0f points in the fit, expected %.0f", double(kept.size()), double(expect_points)));

    // Line and parabola over the kept points
    Fit line = least_squares(kept, 1);
    Fit parabola = least_squares(kept, 2);
    double jerk = 0;
    double weight_squares = 0;
    for (size_t i = 0; i < kept.size(); ++i) {
        jerk += parabola.jerk_weights[i] * kept[i].doppler;
        weight_squares += parabola.jerk_weights[i] * parabola.jerk_weights[i];
    }
    double cn0 = 0;
    double sigma = sigma_e(mean_best(kept), &cn0);
    double threshold = 3 * std::sqrt(weight_squares) * sigma;
    double squares = 0;
    for (const Point& p : kept)
        squares += (p.doppler - parabola.at(p.epoch)) * (p.doppler - parabola.at(p.epoch));
    double residual = std::sqrt(squares / double(kept.size()));
    std::printf("%s: %zu points, sigma_e %.2f Hz at %.1f dB-Hz, J_e %+.2f Hz/s^2, threshold %.2f Hz/s^2, "
                "residual %.2f Hz, limit %.2f Hz\n",
                name.c_str(), kept.size(), sigma, cn0, jerk, threshold, residual, 3 * sigma);

    // A steady signal must not look like an event
    b.check(std::fabs(jerk) <= kEventJerk,
            name + text(": |J_e| %.2f Hz/s^2 within 40 Hz/s^2, no event expected in a steady case", std::fabs(jerk)));
    b.check(residual <= 3 * sigma,
            name + text(": fit residual %.2f Hz within 3 sigma_e = %.2f Hz, no event expected in a steady case",
                        residual, 3 * sigma));

    // Handoff 0.2 s after the last capture
    double handoff_time = last_epoch + kLatency;
    bool use_line = std::fabs(jerk) < threshold;
    double handoff = use_line ? line.at(handoff_time) : parabola.at(handoff_time);
    double true_handoff = truth.doppler(handoff_time);
    if (b.spoiled("truth"))
        true_handoff += acq::kFineCellHz;
    double error = handoff - true_handoff;
    std::printf("%s: %s at %.3f s = %.2f Hz, truth %.2f Hz, error %+.2f Hz\n", name.c_str(),
                use_line ? "line" : "parabola", handoff_time, handoff, true_handoff, error);
    b.check(std::fabs(error) <= kHalfCell, name + text(": handoff error %+.2f Hz within 12.5 Hz", error));
}

}  // namespace

bool run_handoff_test(Bench& b, const std::string& test) {
    if (test != "handoff_refine")
        return false;
    test_handoff_refine(b);
    return true;
}

}  // namespace toptb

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
constexpr double kPairGap = 1.0;        // T1 - T0 and T3 - T2
constexpr double kLatency = 0.2;        // T3's reference epoch to the handoff

std::string text(const char* format, double a, double b = 0, double c = 0) {
    char line[200];
    std::snprintf(line, sizeof line, format, a, b, c);
    return line;
}

// The case's signal moved on by its true motion, times from T0's reference epoch
struct Truth {
    acq::SignalConfig config;

    const acq::SignalSpec& start() const { return config.signals.at(0); }

    double cycles(double t) const {
        const acq::SignalSpec& s = start();
        return s.doppler * t + s.rate * t * t / 2 + s.jerk * t * t * t / 6;
    }

    double doppler(double t) const {
        const acq::SignalSpec& s = start();
        return s.doppler + s.rate * t + s.jerk * t * t / 2;
    }

    double delay(double t) const { return start().delay - cycles(t) / acq::kCarrierL1 * acq::kSampleRate; }

    // Each snapshot has its own noise
    acq::Snapshot snapshot(double t, int index) const {
        acq::SignalConfig moved = config;
        acq::SignalSpec& s = moved.signals[0];
        double phase = start().phase + cycles(t);
        s.phase = phase - std::floor(phase);
        s.doppler = doppler(t);
        s.rate = start().rate + start().jerk * t;
        s.delay = delay(t);
        moved.seed = config.seed + uint64_t(index);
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
               const Truth& truth, double epoch) {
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
    const acq::SignalSpec& s = truth.start();
    std::printf("%s: PRN %d, Doppler %.2f Hz, rate %.2f Hz/s, jerk %.2f Hz/s^2 at T0, C/N0 %.1f dB-Hz, "
                "T2 - T1 %.1f s\n",
                name.c_str(), s.prn, s.doppler, s.rate, s.jerk, s.cn0, pair_gap);

    // Search at T0 on slot 0
    double t1 = kPairGap;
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

    // Second pair, slot 0 at T2 and slot 1 at T3, refined about the predictions at a_01
    double t2 = t1 + pair_gap;
    double t3 = t2 + kPairGap;
    double predicted2 = f1 + a01 * pair_gap;
    std::printf("%s: prediction for T2 %.2f Hz, error %+.2f Hz\n", name.c_str(), predicted2,
                predicted2 - truth.doppler(t2));
    // Wider after a long gap: the error of a_01 and the jerk both grow with it
    double half2 = std::max(250.0, 125.0 + 40.0 * pair_gap + 0.86 * pair_gap * (pair_gap + kPairGap) / 2);
    acq::JobConfig job2 = refine_job(file.job, 0, file.job.job_id + 2, {a01}, f1, pair_gap, half2);
    Found refine2 = run_step(b, name + " refine T2", job2, truth.snapshot(t2, 2), truth, t2);
    if (!refine2.ok)
        return;
    double f2 = refine2.doppler;
    acq::JobConfig job3 = refine_job(file.job, 1, file.job.job_id + 3, {a01}, f2, kPairGap, 125);
    Found refine3 = run_step(b, name + " refine T3", job3, truth.snapshot(t3, 3), truth, t3);
    if (!refine3.ok)
        return;
    double f3 = refine3.doppler;
    double a23 = (f3 - f2) / kPairGap;
    double true23 = (truth.doppler(t3) - truth.doppler(t2)) / kPairGap;
    std::printf("%s: f_2 %.2f Hz, f_3 %.2f Hz, a_23 %.2f Hz/s, error %+.2f Hz/s\n", name.c_str(), f2, f3, a23,
                a23 - true23);

    // Handoff 0.2 s after T3's epoch
    double handoff = f3 + a23 * kLatency;
    double true_handoff = truth.doppler(t3 + kLatency);
    if (b.spoiled("truth"))
        true_handoff += acq::kFineCellHz;
    double error = handoff - true_handoff;
    std::printf("%s: f_3 + a_23 x %.1f s = %.2f Hz, truth %.2f Hz, error %+.2f Hz\n", name.c_str(), kLatency,
                handoff, true_handoff, error);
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

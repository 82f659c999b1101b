// Jerk term at the top level: jobs with jerk entries, the column check, the ascent profile
#include "toptb_bench.h"

#include "siggen.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <sstream>

namespace toptb {

namespace {

std::string hex(uint32_t v) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%08x", v);
    return text;
}

std::string text(const char* format, double a, double b = 0, double c = 0, double d = 0) {
    char line[240];
    std::snprintf(line, sizeof line, format, a, b, c, d);
    return line;
}

uint16_t next_sequence(const Bench& b) {
    return b.usb.records.empty() ? 0 : uint16_t(b.usb.records.back().sequence + 1);
}

// Words 12 and 13 of each entry go in a burst of their own. +spoil=jchirp and
// +spoil=kjerk program the wrong sign, to see the comparison with the model fail.
void program(Bench& b, const acq::JobConfig& job) {
    b.program(job);
    for (size_t r = 0; r < job.rates.size() && r < 16; ++r) {
        int32_t jchirp = b.spoiled("jchirp") ? -job.rates[r].jchirp : job.rates[r].jchirp;
        int32_t kjerk = b.spoiled("kjerk") ? -job.rates[r].kjerk : job.rates[r].kjerk;
        b.write_burst(kRateTable + 16 * uint32_t(r) + 12, {uint32_t(jchirp), uint32_t(kjerk)});
    }
}

struct Run {
    bool done = false;
    Expected expected;
    size_t first_record = 0;
    size_t first_pass = 0;
};

// One job from START to its last record, checked against the model
Run run_job(Bench& b, const std::string& name, const acq::JobConfig& job, const acq::Snapshot& snap) {
    Run run;
    run.expected = b.expect(job, snap, next_sequence(b));
    const Expected& expected = run.expected;
    run.first_record = b.usb.records.size();
    run.first_pass = b.scan.passes.size();
    b.pass_start[0].clear();
    b.pass_start[1].clear();
    uint64_t start_cycle = b.core_cycles;

    program(b, job);
    b.write(kControl, kStart);
    uint32_t status = b.read(kStatus);
    b.check((status & kBusy) && !(status & kStartIgnored), name + ": job accepted, STATUS " + hex(status));
    status = b.wait_job_end(b.job_timeout_ps(expected));
    b.check(status != 0xFFFFFFFFu, name + ": job ends before the time-out");
    if (status == 0xFFFFFFFFu)
        return run;
    b.check((status & 0xF7) == kDone, name + ": STATUS " + hex(status) + ", DONE without error");
    std::printf("%s: job took %llu core cycles for %zu passes\n", name.c_str(),
                (unsigned long long)(b.core_cycles - start_cycle), expected.passes.size());

    bool arrived = b.wait_records(run.first_record + expected.records.size(), 20000000000ull);
    b.check(arrived, name + ": every record arrives at the bridge");
    b.run_ps(2000000);
    b.compare_records(name, run.first_record, expected.records);
    b.compare_grids(name, run.first_pass, expected);
    b.report_skew(name, 0, expected.passes.size(), b.option_int("expect_skew", 0) != 0);

    uint32_t passes = b.read(kPassCount);
    b.check(passes == expected.job.passes,
            name + ": PASS_COUNT " + std::to_string(passes) + ", model " + std::to_string(expected.job.passes));
    uint32_t drops = b.read(kTrackDrops);
    b.check(drops == expected.job.track_drops, name + ": TRACK_DROPS " + std::to_string(drops));
    uint32_t stall0 = b.read(kStallLane0);
    uint32_t stall1 = b.read(kStallLane1);
    double pass_cycles = 409600.0 * double(expected.passes.size());
    std::printf("%s: accumulator stalls lane 0 %u, lane 1 %u cycles (%.2f %% and %.2f %% of the pass time)\n",
                name.c_str(), stall0, stall1, 100.0 * stall0 / pass_cycles, 100.0 * stall1 / pass_cycles);
    b.check(stall0 <= 0.05 * pass_cycles && stall1 <= 0.05 * pass_cycles,
            name + ": accumulator stalls within 5 % of the pass time");

    std::string dump = b.option("dump");
    if (!dump.empty())
        b.dump(dump, run.first_record, run.first_pass);
    run.done = true;
    return run;
}

// (a, J) of every rate line of a case file, in table order
struct Hypothesis {
    double rate = 0;
    double jerk = 0;
};

std::vector<Hypothesis> case_hypotheses(const std::string& path) {
    std::vector<Hypothesis> table;
    std::ifstream in(path);
    for (std::string line; std::getline(in, line);) {
        std::istringstream fields(line.substr(0, line.find('#')));
        std::string key, low, high, extra;
        Hypothesis h;
        if (!(fields >> key) || key != "rate" || !(fields >> h.rate >> low >> high))
            continue;
        if (fields >> extra && extra.compare(0, 5, "jerk=") == 0)
            h.jerk = std::stod(extra.substr(5));
        table.push_back(h);
    }
    return table;
}

void test_jerk_job(Bench& b) {
    const std::string name = "jerk job";
    std::string path = b.option("case");
    b.check(!path.empty(), name + ": +case= given");
    if (path.empty())
        return;
    acq::CaseFile file = b.load_case(path);
    acq::Snapshot snap = b.snapshot(file);
    b.preload(file.job.slot, snap);
    b.mark_valid(file.job.slot);

    // The case must hold jerks of both signs and a signal with a jerk
    int positive = 0, negative = 0;
    for (const acq::RateEntry& e : file.job.rates) {
        positive += e.kjerk < 0 && e.jchirp < 0;
        negative += e.kjerk > 0 && e.jchirp > 0;
    }
    bool signal_jerk = false;
    for (const acq::SignalSpec& s : file.signal.signals)
        signal_jerk = signal_jerk || s.jerk != 0;
    b.check(positive > 0 && negative > 0 && signal_jerk,
            name + ": case has " + std::to_string(positive) + " entries with J > 0 and " + std::to_string(negative) +
                " with J < 0, and a signal with a jerk");

    Run run = run_job(b, name, file.job, snap);
    if (!run.done)
        return;

    // Candidate columns change between passes, which the scan must not see early
    int changes = 0;
    std::string walks = name + ": dmax/dmin of the passes:";
    for (size_t p = 0; p < run.expected.passes.size(); ++p) {
        const acq::PassInfo& info = run.expected.passes[p].info;
        walks += " " + std::to_string(info.dmax) + "/" + std::to_string(info.dmin);
        if (p > 0) {
            const acq::PassInfo& before = run.expected.passes[p - 1].info;
            changes += info.dmax != before.dmax || info.dmin != before.dmin;
        }
    }
    std::printf("%s\n", walks.c_str());
    b.check(changes >= int(b.option_int("walk_changes", 2)),
            name + ": candidate columns change at " + std::to_string(changes) + " pass boundaries");
}

// An entry whose walk fits ends nothing; one outside the guard columns ends the job with ERROR 3
struct Entry {
    const char* name;
    int32_t kcol;
    int32_t kjerk;
    bool fits;
};

const Entry kEntries[] = {
    {"KJERK 1,181 at KCOL 0", 0, 1181, false},
    {"KJERK -1,181 at KCOL 0", 0, -1181, false},
    {"19 KCOL + 361 KJERK = 425,999", 20521, 100, false},
    {"-19 KCOL + 361 KJERK = -425,999", 20521, -100, false},
    {"19 KCOL wrapping to -6 in 32 bits", 226050910, 0, false},
    {"KJERK 1,180 at KCOL 0", 0, 1180, true},
    {"KJERK -1,180 at KCOL 0", 0, -1180, true},
    {"19 KCOL + 361 KJERK = 425,980", 20520, 100, true},
    {"-19 KCOL + 361 KJERK = -425,980", 20520, -100, true},
};

void abort_job(Bench& b) {
    b.write(kControl, kRstCore);
    b.write(kControl, 0);
    b.usb.restart_sequence();
    b.wait_for([&] { return !(b.read(kStatus) & kAccClearing); }, 200000000);
}

void test_jerk_errors(Bench& b) {
    std::string path = b.option("case");
    b.check(!path.empty(), "jerk errors: +case= given");
    if (path.empty())
        return;
    acq::CaseFile file = b.load_case(path);
    b.preload(file.job.slot, b.snapshot(file));
    b.mark_valid(file.job.slot);
    size_t last = file.job.rates.size() - 1;

    // Words 12 and 13 hold all 32 bits, 14 and 15 read 0
    const uint32_t words[] = {0xA5A5A5A5u, 0x5A5A5A5Au, 0xFFFFFFFFu, 0xFFFFFFFFu};
    b.write_burst(kRateTable + 16 * 15 + 12, {words[0], words[1], words[2], words[3]});
    for (uint32_t word = 12; word < 16; ++word) {
        uint32_t value = b.read(kRateTable + 16 * 15 + word);
        uint32_t want = word < 14 ? words[word - 12] : 0;
        if (b.spoiled("readback"))
            want ^= 1;
        b.check(value == want, "jerk errors: rate table entry 15 word " + std::to_string(word) + " reads " + hex(value) +
                                   ", expected " + hex(want));
    }

    // A core reset ends each job that runs, and the record sequence starts again after it
    uint16_t sequence = next_sequence(b);
    for (const Entry& e : kEntries) {
        std::string name = std::string("jerk errors: ") + e.name + " in the last entry";
        acq::JobConfig config = file.job;
        config.rates[last].kcol = e.kcol;
        config.rates[last].kjerk = e.kjerk;
        bool fits = b.spoiled("fits") ? !e.fits : e.fits;
        int model = acq::job_error(config);
        b.check(model == (fits ? 0 : 3), name + ": model's job_error " + std::to_string(model));

        size_t first_record = b.usb.records.size();
        program(b, config);
        b.write(kControl, kStart);
        if (fits) {
            b.run_ps(20000000);
            uint32_t status = b.read(kStatus);
            b.check((status & kBusy) && status_error(status) == 0, name + ": job runs, STATUS " + hex(status));
            abort_job(b);
            sequence = 0;
            continue;
        }
        uint32_t status = b.wait_job_end(2000000000ull);
        b.check(status != 0xFFFFFFFFu && (status & 0xF7) == (kDone | (3u << 4)),
                name + ": job ends at once with ERROR 3, STATUS " + hex(status));
        bool arrived = b.wait_records(first_record + 1, 5000000000ull);
        std::vector<uint16_t> want = acq::encode_job_end(sequence++, config.job_id, acq::kStatusDone | (3 << 4), 0);
        b.check(arrived && b.usb.records.size() == first_record + 1 && b.usb.records.back().words == want,
                name + ": job-end record with ERROR 3 and no passes");
    }

    // Only the entries in use are checked
    acq::JobConfig config = file.job;
    b.write_burst(kRateTable + 16 * 15 + 11, {0u, 0u, 1181u});
    program(b, config);
    b.write(kControl, kStart);
    b.run_ps(20000000);
    uint32_t status = b.read(kStatus);
    b.check((status & kBusy) && status_error(status) == 0,
            "jerk errors: KJERK 1,181 in entry 15, not in use, is not checked, STATUS " + hex(status));
    abort_job(b);
}

// Doppler of a signal at time t from the reference epoch, with its event as the signal generator
// makes it: the extra rate ramps over the event, and its frequency is taken from the epoch
double doppler_at(const acq::SignalSpec& s, double t) {
    double f = s.doppler + s.rate * t + s.jerk * t * t / 2;
    if (s.event_duration <= 0)
        return f;
    auto extra = [&](double x) {
        x -= s.event_time;
        if (x <= 0)
            return 0.0;
        if (x < s.event_duration)
            return s.event_rate * x * x / (2 * s.event_duration);
        return s.event_rate * (x - s.event_duration / 2);
    };
    return f + extra(t) - extra(0);
}

// The entry whose track lies closest to the signal's, in the least-squares sense over the
// segment centres with the reference frequency free, and that track's frequency at t_ref
struct Fit {
    int entry = -1;
    double spread = 0;
    double doppler = 0;
};

Fit closest_entry(const acq::SignalSpec& s, const std::vector<Hypothesis>& table) {
    Fit fit;
    for (size_t e = 0; e < table.size(); ++e) {
        double residual[acq::kSegments];
        double mean = 0;
        for (int m = 0; m < acq::kSegments; ++m) {
            double t = (m + 0.5) * 0.01 - 0.1;
            residual[m] = doppler_at(s, t) - table[e].rate * t - table[e].jerk * t * t / 2;
            mean += residual[m] / acq::kSegments;
        }
        double spread = 0;
        for (double r : residual)
            spread += (r - mean) * (r - mean) / acq::kSegments;
        spread = std::sqrt(spread);
        if (fit.entry < 0 || spread < fit.spread) {
            fit.entry = int(e);
            fit.spread = spread;
            fit.doppler = mean;
        }
    }
    return fit;
}

struct Rank {
    bool ok = false;
    int entry = 0;
    int window = 0;
    int row = 0;
    int col = 0;
    int frac = 0;
    uint32_t best = 0;
};

Rank rank_record(const Bench& b, size_t first_record, int prn, int rank) {
    Rank r;
    for (size_t i = first_record; i < b.usb.records.size(); ++i) {
        const std::vector<uint16_t>& w = b.usb.records[i].words;
        if (w.size() != 12 || w[0] != 0xA5C1 || (w[2] & 0x3F) != prn || (w[3] >> 12) != rank)
            continue;
        r.entry = (w[3] >> 8) & 0xF;
        r.window = w[4];
        r.row = w[5] & 0x7FF;
        r.col = w[6] >> 11;
        r.frac = w[6] & 0x1FF;
        if (r.frac & 0x100)
            r.frac -= 512;
        r.best = (uint32_t(w[7] & 3) << 16) | w[8];
        r.ok = true;
        break;
    }
    return r;
}

double delay_distance(int row, double delay) {
    double d = std::fmod(row - delay, double(acq::kRows));
    if (d < 0)
        d += acq::kRows;
    return std::min(d, acq::kRows - d);
}

void test_ascent(Bench& b) {
    const std::string name = "ascent";
    std::string path = b.option("case", "tests/cases/ascent.case");
    acq::CaseFile file = b.load_case(path);
    std::vector<Hypothesis> table = case_hypotheses(path);
    b.check(table.size() == file.job.rates.size() && !file.signal.signals.empty(),
            name + ": case has signals and one (a, J) per rate entry");
    if (table.size() != file.job.rates.size())
        return;
    bool single = std::all_of(file.job.rates.begin(), file.job.rates.end(),
                              [](const acq::RateEntry& e) { return e.nwin == 1; });
    b.check(single, name + ": one window per entry, so that every pass is one hypothesis");

    acq::Snapshot snap = b.snapshot(file);
    b.preload(file.job.slot, snap);
    b.mark_valid(file.job.slot);
    Run run = run_job(b, name, file.job, snap);
    if (!run.done)
        return;

    // Rank 0 names the closest hypothesis, clear of the best other pass
    double margin_db = double(b.option_int("margin_cdb", 40)) / 100.0;
    for (const acq::SignalSpec& s : file.signal.signals) {
        std::string label = name + ", PRN " + std::to_string(s.prn);
        Fit fit = closest_entry(s, table);
        if (b.spoiled("entry"))
            fit.entry = (fit.entry + 1) % int(table.size());
        Rank first = rank_record(b, run.first_record, s.prn, 0);
        Rank second = rank_record(b, run.first_record, s.prn, 1);
        b.check(first.ok && second.ok, label + ": rank 0 and rank 1 records");
        if (!first.ok || !second.ok)
            continue;
        const Hypothesis& won = table[size_t(first.entry)];
        const Hypothesis& want = table[size_t(fit.entry)];
        std::printf("%s: closest entry %d (%.0f Hz/s, %.0f Hz/s^2), track %.2f Hz rms from the signal\n",
                    label.c_str(), fit.entry, want.rate, want.jerk, fit.spread);
        b.check(first.entry == fit.entry,
                label + text(": rank 0 is entry %.0f (%.0f Hz/s, %.0f Hz/s^2)", first.entry, won.rate, won.jerk) +
                    ", the closest hypothesis is entry " + std::to_string(fit.entry));

        double margin = 10 * std::log10(double(first.best) / std::max<uint32_t>(1, second.best));
        b.check(margin >= margin_db, label + text(": rank 0 best %.0f, rank 1 best %.0f (entry %.0f), %.2f dB apart",
                                                  first.best, second.best, second.entry, margin) +
                                         text(", at least %.2f dB", margin_db));

        const acq::RateEntry& entry = file.job.rates[size_t(first.entry)];
        int64_t lane0 = acq::wrap(entry.f0 + int64_t(first.window) * entry.fstep, 48);
        double offset = acq::track_offset_hz(entry);
        double doppler = acq::candidate_doppler_hz(lane0, first.col, first.frac) - offset;
        double truth = b.spoiled("truth") ? s.doppler + acq::kFineCellHz : s.doppler;
        double error = doppler - truth;
        double distance = delay_distance(first.row, b.spoiled("truth") ? s.delay + 2 : s.delay);
        std::printf("%s: row %d (delay %.2f), Doppler %.2f Hz after the track offset of %.2f Hz, signal %.2f Hz, "
                    "fitted track %.2f Hz\n",
                    label.c_str(), first.row, s.delay, doppler, offset, s.doppler, fit.doppler);
        b.check(distance < 1.0, label + text(": rank 0 row within one sample of the delay (%.2f)", distance));
        b.check(std::fabs(error) <= acq::kFineCellHz / 2,
                label + text(": Doppler error %+.2f Hz within 12.5 Hz", error));
    }
}

}  // namespace

bool run_jerk_test(Bench& b, const std::string& test) {
    if (test == "jerk_job")
        test_jerk_job(b);
    else if (test == "jerk_errors")
        test_jerk_errors(b);
    else if (test == "ascent")
        test_ascent(b);
    else
        return false;
    return true;
}

}  // namespace toptb

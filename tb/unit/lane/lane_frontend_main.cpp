// Front-end chirp and column generators and the dechirp against the specification and the model
#include "Vtb_lane_frontend.h"
#include "verilated.h"

#include "acq_model.h"

#include <array>
#include <climits>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

// C/A chips for the testbench stand-in of acq_ca_code
extern "C" int lane_ca_chip(int prn, int index) {
    static std::map<int, std::array<uint8_t, 1023>> codes;
    auto found = codes.find(prn);
    if (found == codes.end())
        found = codes.emplace(prn, acq::ca_code(prn)).first;
    return found->second[index % 1023];
}

namespace {

int passed = 0;
int failed = 0;

void check(bool ok, const std::string& name) {
    ok ? ++passed : ++failed;
    std::printf("%s: %s\n", ok ? "PASS" : "FAIL", name.c_str());
}

int64_t sign_extend(uint64_t x, int bits) {
    return int64_t(x << (64 - bits)) >> (64 - bits);
}

int64_t wrap40(int64_t x) {
    return sign_extend(uint64_t(x), 40);
}

int64_t rnd(int64_t x, int n) {
    return (x + (int64_t(1) << (n - 1))) >> n;
}

// Generator values as the specification's table of trajectory outputs gives them
int64_t chirp_value(int32_t chirp, int32_t jchirp, int m) {
    int64_t u = 19 - 2 * m;
    return wrap40(256 * int64_t(chirp) + int64_t(jchirp) * u);
}

int32_t chirp_segment(int32_t chirp, int32_t jchirp, int m) {
    return int32_t(uint32_t(rnd(chirp_value(chirp, jchirp, m), 8)));
}

int64_t column_value(int32_t kcol, int32_t kjerk, int m) {
    int64_t u = 19 - 2 * m;
    return wrap40(int64_t(kcol) * u + int64_t(kjerk) * u * u);
}

int64_t column_segment(int32_t kcol, int32_t kjerk, int m) {
    return rnd(column_value(kcol, kjerk, m), 16);
}

bool fits_window(int32_t kcol, int32_t kjerk) {
    const int64_t limit = 6 * 65536 + 32768;
    for (int64_t side : {19, -19}) {
        int64_t p = side * kcol + 361 * int64_t(kjerk);
        if (p < -limit || p >= limit)
            return false;
    }
    return true;
}

struct Coefficients {
    std::string name;
    int32_t chirp, jchirp, kcol, kjerk;
};

struct Tally {
    int model = 0;
    int chirp = 0;
    int column = 0;
    int tags = 0;
    int samples = 0;
    int unfinished = 0;
    long chirp_values = 0;
    long column_values = 0;
    long tag_count = 0;
    long sample_count = 0;
};

// Values of one generator after each load or step, indexed by segment
struct Probe {
    int index = -1;
    std::vector<int64_t> value, rounded;
};

class Bench {
public:
    Bench() {
        snap.resize(acq::kSnapshotSamples);
        for (auto& s : snap) {
            s.i = int8_t(random() & 0xFF);
            s.q = int8_t(random() & 0xFF);
        }
        top.clk = 0;
        top.rst_n = 0;
        top.eval();
        top.rst_n = 1;
        top.eval();
    }

    void run(const Coefficients& c, Tally& tally);

    std::mt19937 random{4321};

private:
    bool coin(double p) { return std::uniform_real_distribution<double>(0, 1)(random) < p; }

    uint64_t word(uint32_t address) const {
        uint64_t value = 0;
        for (int half = 0; half < 2; ++half) {
            int64_t n = int64_t(address) * 2 + half;
            if (n >= acq::kSnapshotSamples)
                continue;
            value |= uint64_t(uint8_t(snap[n].i)) << (16 * half);
            value |= uint64_t(uint8_t(snap[n].q)) << (16 * half + 8);
        }
        return value;
    }

    Vtb_lane_frontend top;
    acq::Snapshot snap;
    bool phase = false;
};

void Bench::run(const Coefficients& c, Tally& tally) {
    int64_t freq = sign_extend((uint64_t(random()) << 16) ^ random(), 48);
    int32_t sigma = int32_t(random() % 2000001) - 1000000;
    int32_t alpha = int32_t(random());
    int32_t beta = int32_t(random()) >> 8;

    // Model against the formulas
    int model_errors = 0;
    for (int m = 0; m < acq::kSegments; ++m) {
        bool ok = acq::chirp_of_segment(c.chirp, c.jchirp, m) == chirp_segment(c.chirp, c.jchirp, m) &&
                  acq::dcol(c.kcol, c.kjerk, m) == column_segment(c.kcol, c.kjerk, m);
        if (!ok && model_errors++ < 2)
            std::printf("  %s m %d: model CHIRP_m %d dcol_m %d, formula %d %lld\n", c.name.c_str(), m,
                        acq::chirp_of_segment(c.chirp, c.jchirp, m), acq::dcol(c.kcol, c.kjerk, m),
                        chirp_segment(c.chirp, c.jchirp, m), (long long)column_segment(c.kcol, c.kjerk, m));
    }
    if (acq::entry_fits_window(c.kcol, c.kjerk) != fits_window(c.kcol, c.kjerk)) {
        std::printf("  %s: model window check %d, formula %d\n", c.name.c_str(),
                    int(acq::entry_fits_window(c.kcol, c.kjerk)), int(fits_window(c.kcol, c.kjerk)));
        ++model_errors;
    }
    tally.model += model_errors;

    // Expected mixer output of the pass, segment by segment
    std::vector<acq::Iq> want;
    want.reserve(acq::kSnapshotSamples);
    for (int m = 0; m < acq::kSegments; ++m) {
        std::vector<acq::Iq> segment;
        acq::mix_segment(snap, m, freq, chirp_segment(c.chirp, c.jchirp, m), sigma, segment);
        want.insert(want.end(), segment.begin(), segment.end());
    }

    Probe chirp, column;
    std::deque<uint32_t> pending_words;
    std::deque<uint64_t> fifo;
    bool sent = false;
    long tags = 0, samples = 0;
    int tag_errors = 0, sample_errors = 0;
    const long limit = 1500000;
    long cycle = 0;
    int quiet_run = 0;

    for (; cycle < limit; ++cycle) {
        if (!pending_words.empty() && fifo.size() < 16 && coin(0.9)) {
            fifo.push_back(word(pending_words.front()));
            pending_words.pop_front();
        }
        bool gen = coin(0.85);
        top.gen = gen;
        top.ctl_phase = phase;
        top.pd_valid = !sent;
        top.pd_freq = uint64_t(freq) & 0xFFFFFFFFFFFFULL;
        top.pd_chirp = uint32_t(c.chirp);
        top.pd_jchirp = uint32_t(c.jchirp);
        top.pd_sigma = uint32_t(sigma);
        top.pd_alpha = uint32_t(alpha);
        top.pd_beta = uint32_t(beta);
        top.pd_kcol = uint32_t(c.kcol);
        top.pd_kjerk = uint32_t(c.kjerk);
        top.rq_ready = coin(0.7);
        top.rd_valid = !fifo.empty();
        top.rd_data = fifo.empty() ? 0 : fifo.front();
        top.clk = 0;
        top.eval();

        // Transfers and probes before the edge
        if (top.pd_valid && top.pd_ready)
            sent = true;
        if (top.rq_valid && top.rq_ready)
            for (uint32_t i = 0; i < top.rq_len; ++i)
                pending_words.push_back(top.rq_word + i);
        if (top.rd_valid && top.rd_ready)
            fifo.pop_front();
        if (top.tag_push) {
            int m = int(tags / acq::kBlocksPerSegment), j = int(tags % acq::kBlocksPerSegment);
            int64_t dcol = column_segment(c.kcol, c.kjerk, m);
            int got = int(sign_extend(top.tag_dcol, 8));
            // A column offset beyond 8 bits only has to keep every output out of the window
            bool dcol_ok = (dcol >= -128 && dcol <= 127) ? got == dcol : (got >= 26 || got <= -26);
            bool ok = m < acq::kSegments && top.tag_kind == 0 && int(top.tag_segment) == m &&
                      int(top.tag_block) == j && dcol_ok;
            if (!ok && tag_errors++ < 2)
                std::printf("  %s block %ld: kind %d segment %d block %d dcol %d, want 0 %d %d %lld\n",
                            c.name.c_str(), tags, int(top.tag_kind), int(top.tag_segment), int(top.tag_block), got,
                            m, j, (long long)dcol);
            ++tags;
        }
        if (gen && top.fft_valid) {
            bool ok = samples < long(want.size()) && top.fft_first == (samples % acq::kBlock == 0) &&
                      sign_extend(top.fft_re, 10) == want[samples].re &&
                      sign_extend(top.fft_im, 10) == want[samples].im;
            if (!ok && sample_errors++ < 2)
                std::printf("  %s sample %ld (segment %ld): (%lld, %lld), want (%d, %d)\n", c.name.c_str(), samples,
                            samples / acq::kSegmentSamples, (long long)sign_extend(top.fft_re, 10),
                            (long long)sign_extend(top.fft_im, 10),
                            samples < long(want.size()) ? want[samples].re : 0,
                            samples < long(want.size()) ? want[samples].im : 0);
            ++samples;
        }
        bool chirp_load = top.chirp_load, chirp_step = top.chirp_step;
        bool column_load = top.column_load, column_step = top.column_step;

        top.clk = 1;
        top.eval();
        phase = !phase;

        // Generator state after the edge
        auto follow = [](Probe& probe, bool load, bool step, int64_t value, int64_t rounded) {
            if (load)
                probe.index = 0;
            else if (step && probe.index >= 0)
                ++probe.index;
            else
                return;
            if (probe.index < acq::kSegments) {
                probe.value.push_back(value);
                probe.rounded.push_back(rounded);
            }
        };
        follow(chirp, chirp_load, chirp_step, sign_extend(top.chirp_value, 40), int32_t(top.chirp_rounded));
        follow(column, column_load, column_step, sign_extend(top.column_value, 40),
               sign_extend(top.column_rounded, 24));

        top.clk = 0;
        top.eval();

        quiet_run = (sent && samples >= long(want.size()) && top.quiet) ? quiet_run + 1 : 0;
        if (quiet_run > 16)
            break;
    }

    // The generators must have shown every segment once, in order
    int chirp_errors = 0, column_errors = 0;
    if (chirp.value.size() != size_t(acq::kSegments)) {
        std::printf("  %s: chirp generator showed %zu segments\n", c.name.c_str(), chirp.value.size());
        ++chirp_errors;
    }
    if (column.value.size() != size_t(acq::kSegments)) {
        std::printf("  %s: column generator showed %zu segments\n", c.name.c_str(), column.value.size());
        ++column_errors;
    }
    for (size_t m = 0; m < chirp.value.size(); ++m) {
        int64_t v = chirp_value(c.chirp, c.jchirp, int(m));
        int32_t r = chirp_segment(c.chirp, c.jchirp, int(m));
        if ((chirp.value[m] != v || chirp.rounded[m] != r) && chirp_errors++ < 2)
            std::printf("  %s m %zu: chirp value %lld CHIRP_m %lld, want %lld %d\n", c.name.c_str(), m,
                        (long long)chirp.value[m], (long long)chirp.rounded[m], (long long)v, r);
    }
    for (size_t m = 0; m < column.value.size(); ++m) {
        int64_t v = column_value(c.kcol, c.kjerk, int(m));
        int64_t r = sign_extend(uint64_t(column_segment(c.kcol, c.kjerk, int(m))), 24);
        if ((column.value[m] != v || column.rounded[m] != r) && column_errors++ < 2)
            std::printf("  %s m %zu: column value %lld dcol_m %lld, want %lld %lld\n", c.name.c_str(), m,
                        (long long)column.value[m], (long long)column.rounded[m], (long long)v, (long long)r);
    }
    if (tags != 200 || samples != long(want.size())) {
        std::printf("  %s: %ld block tags and %ld samples, want 200 and %zu\n", c.name.c_str(), tags, samples,
                    want.size());
        ++tag_errors;
    }

    tally.chirp += chirp_errors;
    tally.column += column_errors;
    tally.tags += tag_errors;
    tally.samples += sample_errors;
    tally.unfinished += cycle >= limit;
    tally.chirp_values += long(chirp.value.size());
    tally.column_values += long(column.value.size());
    tally.tag_count += tags;
    tally.sample_count += samples;
}

void run_group(Bench& bench, const std::string& group, const std::vector<Coefficients>& sets) {
    Tally tally;
    for (const Coefficients& c : sets)
        bench.run(c, tally);
    std::string count = std::to_string(sets.size()) + " coefficient sets";
    std::printf("%s: %s, %ld chirp and %ld column values, %ld blocks, %ld samples\n", group.c_str(), count.c_str(),
                tally.chirp_values, tally.column_values, tally.tag_count, tally.sample_count);
    check(tally.model == 0, group + ": model CHIRP_m, dcol_m and window check equal the formulas");
    check(tally.chirp == 0, group + ": chirp generator value and CHIRP_m over segments 0 to 19");
    check(tally.column == 0, group + ": column generator value and dcol_m over segments 0 to 19");
    check(tally.tags == 0, group + ": block tags carry segment, block and dcol_m");
    check(tally.samples == 0, group + ": mixer output equals the model mixer with CHIRP_m of each segment");
    check(tally.unfinished == 0, group + ": every pass ends");
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Bench bench;

    // Wrap and rounding corners. 256 CHIRP + 19 JCHIRP passes 2^39 with both at their maximum, and
    // CHIRP = 2^31 - 1 with JCHIRP = 128 rounds up to 2^31 at u = 1. JCHIRP = +-128 and KJERK or
    // KCOL = +-32768 put every segment on a half. KCOL u + KJERK u^2 passes 2^39 at the ends of the pass
    // with KJERK at 1.6e9.
    const int32_t max = INT32_MAX, min = INT32_MIN;
    std::vector<Coefficients> corners = {
        {"CHIRP and JCHIRP maximum", max, max, max, max},
        {"CHIRP and JCHIRP minimum", min, min, min, min},
        {"CHIRP maximum, JCHIRP minimum", max, min, max, min},
        {"CHIRP minimum, JCHIRP maximum", min, max, min, max},
        {"CHIRP maximum, JCHIRP 128", max, 128, 0, 32768},
        {"CHIRP maximum, JCHIRP -128", max, -128, 0, -32768},
        {"CHIRP minimum, JCHIRP 128", min, 128, 32768, 0},
        {"CHIRP minimum, JCHIRP -128", min, -128, -32768, 0},
        {"halves of both signs", -1, 128, 32768, -32768},
        {"KJERK near 2^39 / 361", 0, 1, 0, 1600000000},
        {"KJERK near -2^39 / 361", 0, -1, 7, -1600000000},
        {"KCOL and KJERK of opposite signs near 2^31", 1, -1, max, min},
        {"zero", 0, 0, 0, 0},
    };

    // Random 32-bit coefficients, and the same scaled down so that dcol_m stays in the window's reach
    std::vector<Coefficients> random_sets;
    for (int n = 0; n < 24; ++n) {
        int shift = n < 12 ? 0 : 10 + n % 12;
        random_sets.push_back({"random " + std::to_string(n), int32_t(bench.random()), int32_t(bench.random()),
                               int32_t(bench.random()) >> shift, int32_t(bench.random()) >> shift});
    }

    // Largest legal entries, |KCOL| + 19 |KJERK| = 22,420, and the span corners from the model
    std::vector<Coefficients> legal = {
        {"KCOL 22420", 123456, -257698, 22420, 0},
        {"KJERK 1180", -123456, 3092376, 0, 1180},
        {"KJERK -1180", 98304, -3092376, 0, -1180},
        {"KCOL 3420, KJERK 1000", max, max, 3420, 1000},
        {"KCOL -3420, KJERK 1000", min, min, -3420, 1000},
        {"KCOL 3420, KJERK -1000", min, max, 3420, -1000},
        {"KCOL -22401, KJERK -1", max, min, -22401, -1},
    };
    const double rates[] = {-1500.0, 1500.0, 0.0};
    const double jerks[] = {-3000.0, 3000.0};
    for (double a : rates)
        for (double jerk : jerks) {
            acq::RateEntry e = acq::make_rate_entry(a, jerk, 1000.0, 1700.0);
            char name[64];
            std::snprintf(name, sizeof name, "a %+.0f Hz/s, J %+.0f Hz/s^2", a, jerk);
            legal.push_back({name, e.chirp, e.jchirp, e.kcol, e.kjerk});
        }
    int illegal = 0;
    for (const Coefficients& c : legal)
        if (!fits_window(c.kcol, c.kjerk)) {
            std::printf("  %s: KCOL %d KJERK %d does not fit the window\n", c.name.c_str(), c.kcol, c.kjerk);
            ++illegal;
        }
    check(illegal == 0, "largest legal entries fit the window");

    run_group(bench, "corners", corners);
    run_group(bench, "random", random_sets);
    run_group(bench, "legal", legal);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}

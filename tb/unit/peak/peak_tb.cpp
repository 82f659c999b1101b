// Peak search unit testbench: hand-made and random grids, records against two references
#include "Vacq_peak.h"
#include "acq_model.h"
#include "verilated.h"

#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr int kRows = 2048;
constexpr int kColumns = 32;
constexpr int kCells = kRows * kColumns;
constexpr int64_t kCycleLimit = 20000000;

int passed = 0;
int failed = 0;

void check(bool ok, const char* fmt, ...) __attribute__((format(printf, 2, 3)));
void check(bool ok, const char* fmt, ...) {
    va_list args;
    va_start(args, fmt);
    std::printf(ok ? "PASS " : "FAIL ");
    std::vprintf(fmt, args);
    std::printf("\n");
    va_end(args);
    ok ? ++passed : ++failed;
}

using Grid = std::vector<uint32_t>;

// Reference written from the peak search rules
struct Result {
    uint32_t best = 0, next = 0, ratio = 0;
    int row = 0, col = 0, frac = 0;
};

Result reference(const Grid& g, int dmax, int dmin) {
    Result r;
    int low = 7 + dmax, high = 24 + dmin;
    r.col = low;
    if (low > high || low < 1 || high > 30)
        return r;
    std::vector<uint32_t> row_max(kRows, 0);
    bool found = false;
    for (int row = 0; row < kRows; ++row)
        for (int col = low; col <= high; ++col) {
            uint32_t v = g[row * kColumns + col];
            row_max[row] = std::max(row_max[row], v);
            if (!found || v > r.best) {
                found = true;
                r.best = v;
                r.row = row;
                r.col = col;
            }
        }
    for (int row = 0; row < kRows; ++row) {
        int d = (row - r.row + kRows) % kRows;
        if (std::min(d, kRows - d) > 2)
            r.next = std::max(r.next, row_max[row]);
    }
    r.ratio = r.next == 0 ? 65535 : uint32_t(std::min<uint64_t>(65535, uint64_t(r.best) * 256 / r.next));
    int64_t vm = g[r.row * kColumns + r.col - 1];
    int64_t vp = g[r.row * kColumns + r.col + 1];
    int64_t num = vp - vm;
    int64_t den = 2 * (2 * int64_t(r.best) - vm - vp);
    if (den > 0 && num != 0) {
        int64_t mag = std::min<int64_t>(128, std::llabs(num) * 256 / den);
        r.frac = int(num < 0 ? -mag : mag);
    }
    return r;
}

std::vector<uint16_t> finish(std::vector<uint16_t> words) {
    uint16_t sum = 0;
    for (uint16_t w : words)
        sum = uint16_t(sum + w);
    words.push_back(uint16_t(-sum));
    return words;
}

struct Pass {
    Grid grid;
    int dmax = 0, dmin = 0, start = 0;
    int prn = 0, rate = 0, window = 0, flags = 0;
    bool last_of_prn = false;
    std::string name;
};

struct Job {
    int id = 0, status = 2;
    std::vector<Pass> passes;
};

// Expected record words of a job, from the reference above
std::vector<uint16_t> expect_records(const Job& job, uint16_t& sequence) {
    std::vector<uint16_t> out;
    std::vector<std::pair<Result, const Pass*>> list;
    for (const Pass& p : job.passes) {
        list.push_back({reference(p.grid, p.dmax, p.dmin), &p});
        if (!p.last_of_prn)
            continue;
        std::stable_sort(list.begin(), list.end(),
                         [](const auto& a, const auto& b) { return a.first.best > b.first.best; });
        for (size_t rank = 0; rank < list.size() && rank < 4; ++rank) {
            const Result& r = list[rank].first;
            const Pass& q = *list[rank].second;
            std::vector<uint16_t> w = finish({0xA5C1, sequence++, uint16_t((job.id << 8) | q.prn),
                                              uint16_t((rank << 12) | (q.rate << 8) | q.flags),
                                              uint16_t(q.window), uint16_t(r.row),
                                              uint16_t(((r.col & 31) << 11) | (r.frac & 0x1FF)),
                                              uint16_t(((r.next >> 16) << 8) | (r.best >> 16)),
                                              uint16_t(r.best), uint16_t(r.next), uint16_t(r.ratio)});
            out.insert(out.end(), w.begin(), w.end());
        }
        list.clear();
    }
    std::vector<uint16_t> w = finish({0xA5C2, sequence++, uint16_t((job.id << 8) | job.status),
                                      uint16_t(job.passes.size() >> 16), uint16_t(job.passes.size())});
    out.insert(out.end(), w.begin(), w.end());
    return out;
}

// The same records from the reference model's functions
std::vector<uint16_t> model_records(const Job& job, uint16_t& sequence) {
    std::vector<uint16_t> out;
    std::vector<acq::Candidate> list;
    int index = 0;
    for (const Pass& p : job.passes) {
        acq::Candidate c;
        c.pass.index = index++;
        c.pass.prn = p.prn;
        c.pass.rate = p.rate;
        c.pass.window = p.window;
        c.pass.dmax = p.dmax;
        c.pass.dmin = p.dmin;
        c.result = acq::peak_search(p.grid.data(), p.dmax, p.dmin);
        list.push_back(c);
        if (!p.last_of_prn)
            continue;
        for (const acq::Candidate& s : acq::sort_candidates(list)) {
            std::vector<uint16_t> w = acq::encode_candidate(s, sequence++, job.id, p.flags);
            out.insert(out.end(), w.begin(), w.end());
        }
        list.clear();
    }
    std::vector<uint16_t> w = acq::encode_job_end(sequence++, job.id, job.status, uint32_t(job.passes.size()));
    out.insert(out.end(), w.begin(), w.end());
    return out;
}

// Grids
Grid noise(std::mt19937_64& rng, uint32_t level) {
    Grid g(kCells);
    for (uint32_t& v : g)
        v = uint32_t(rng() % (level + 1));
    return g;
}

void put(Grid& g, int row, int col, uint32_t v) { g[((row % kRows + kRows) % kRows) * kColumns + col] = v; }

Pass make_pass(Grid g, int dmax, int dmin, const char* name, std::mt19937_64& rng) {
    Pass p;
    p.grid = std::move(g);
    p.dmax = dmax;
    p.dmin = dmin;
    p.start = int(rng() % kRows);
    p.name = name;
    return p;
}

std::vector<Pass> hand_passes(std::mt19937_64& rng) {
    std::vector<Pass> v;
    Grid g;

    // Equal maxima: the lower row wins although the scan reaches it later
    g = noise(rng, 100);
    put(g, 1500, 12, 5000);
    put(g, 3, 20, 5000);
    put(g, 3, 21, 5000);
    v.push_back(make_pass(g, 1, -1, "tie to the lower row, then the lower column", rng));
    v.back().start = 1000;

    // Exclusion zone across row 0
    g = noise(rng, 50);
    put(g, 0, 15, 9000);
    for (int r : {2046, 2047, 1, 2})
        put(g, r, 14, 8000);
    put(g, 2045, 14, 3000);
    put(g, 3, 16, 2900);
    v.push_back(make_pass(g, 0, 0, "exclusion zone wraps below row 0", rng));

    // Exclusion zone across row 2047
    g = noise(rng, 50);
    put(g, 2047, 15, 9000);
    for (int r : {2045, 2046, 0, 1})
        put(g, r, 14, 8000);
    put(g, 2, 14, 3100);
    put(g, 2044, 16, 3000);
    v.push_back(make_pass(g, 0, 0, "exclusion zone wraps above row 2047", rng));

    // den = 0 with num != 0, the right neighbour outside the candidates
    g = noise(rng, 20);
    put(g, 700, 24, 1000);
    put(g, 700, 23, 500);
    put(g, 700, 25, 1500);
    v.push_back(make_pass(g, 0, 0, "den = 0", rng));

    // next = 0
    g = Grid(kCells, 0);
    put(g, 900, 10, 777);
    put(g, 901, 11, 600);
    put(g, 898, 12, 500);
    v.push_back(make_pass(g, 2, -2, "next = 0", rng));

    // Empty grid
    v.push_back(make_pass(Grid(kCells, 0), 0, 0, "empty grid", rng));

    // Ratio saturates
    g = noise(rng, 3);
    put(g, 1234, 16, 262143);
    put(g, 1600, 16, 1000);
    v.push_back(make_pass(g, 0, 0, "ratio saturates at 65535", rng));

    // Offset clamps at +128 and -128
    g = noise(rng, 10);
    put(g, 40, 24, 1000);
    put(g, 40, 23, 0);
    put(g, 40, 25, 1990);
    v.push_back(make_pass(g, 0, 0, "frac clamps at +128", rng));
    g = noise(rng, 10);
    put(g, 41, 7, 1000);
    put(g, 41, 6, 1990);
    put(g, 41, 8, 0);
    v.push_back(make_pass(g, 0, 0, "frac clamps at -128", rng));

    // Negative den, from a neighbour outside the candidates above the peak
    g = noise(rng, 10);
    put(g, 1999, 24, 100);
    put(g, 1999, 23, 0);
    put(g, 1999, 25, 500);
    v.push_back(make_pass(g, 0, 0, "negative den", rng));

    // Peak in the last column of a scan word, right neighbour in the next word
    g = noise(rng, 30);
    put(g, 77, 19, 4000);
    put(g, 77, 18, 1000);
    put(g, 77, 20, 3000);
    v.push_back(make_pass(g, 0, 0, "neighbour in the next word", rng));

    // Peak in the first column of a word, left neighbour in the previous word
    g = noise(rng, 30);
    put(g, 78, 12, 4000);
    put(g, 78, 11, 3500);
    put(g, 78, 13, 100);
    v.push_back(make_pass(g, 0, 0, "neighbour in the previous word", rng));

    // Larger cells outside the candidate columns are ignored
    g = noise(rng, 30);
    put(g, 300, 3, 60000);
    put(g, 301, 28, 60000);
    put(g, 302, 12, 5000);
    v.push_back(make_pass(g, 3, -3, "only candidate columns count", rng));

    // Walk too wide for any candidate
    g = noise(rng, 30);
    v.push_back(make_pass(g, -7, 0, "no candidate columns", rng));
    return v;
}

struct Stimulus {
    int gap_percent;
    int backpressure_per_mille;
    int backpressure_cycles;
    uint64_t seed;
    int64_t hold_until = 0;     // rec_ready low before this cycle
};

struct RunResult {
    std::vector<uint16_t> words;
    std::vector<int> ends;          // word count at each rec_last
    int64_t sready_low = 0;
    int protocol_errors = 0;
    int scans_before_first_record = -1;
};

RunResult run(const std::vector<Job>& jobs, const Stimulus& st, const char* name) {
    RunResult out;
    std::mt19937_64 rng(st.seed);
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vacq_peak>(context.get());

    struct Info {
        bool end;
        const Job* job;
        const Pass* pass;
    };
    std::deque<Info> infos;
    std::vector<const Pass*> scans;
    for (const Job& j : jobs) {
        for (const Pass& p : j.passes) {
            infos.push_back({false, &j, &p});
            scans.push_back(&p);
        }
        infos.push_back({true, &j, nullptr});
    }

    top->rst_n = 0;
    top->clk = 0;
    top->eval();
    for (int i = 0; i < 3; ++i) {
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
    }
    top->rst_n = 1;

    size_t scan_pass = 0;
    int word = -1;          // -1: between passes
    int idle = 0;
    int hold = 0;
    bool rec_ready = true;
    int64_t cycle = 0;
    for (; cycle < kCycleLimit; ++cycle) {
        bool ctl = (cycle & 1) != 0;
        top->ctl_phase = ctl;

        // Scan stream, a pass only once s_ready is seen after a gap
        top->s_valid = 0;
        if (word < 0 && scan_pass < scans.size() && idle >= 40 && top->s_ready)
            word = 0;
        bool pause = word > 0 && word % 8 == 0 && int(rng() % 100) < st.gap_percent;
        if (word >= 0 && !pause) {
            const Pass& p = *scans[scan_pass];
            int row = (p.start + word / 8) % kRows;
            int col = (word % 8) * 4;
            top->s_valid = 1;
            top->s_row = row;
            top->s_col = col;
            for (int k = 0; k < 3; ++k)
                top->s_data[k] = 0;
            for (int k = 0; k < 4; ++k) {
                uint64_t v = p.grid[row * kColumns + col + k];
                int lo = 18 * k;
                top->s_data[lo / 32] |= uint32_t(v << (lo % 32));
                if (lo % 32 > 14)
                    top->s_data[lo / 32 + 1] |= uint32_t(v >> (32 - lo % 32));
            }
            top->s_first = word == 0;
            top->s_last = word == kRows * 8 - 1;
            top->s_dmax = p.dmax & 63;
            top->s_dmin = p.dmin & 63;
        }

        // Pass information in order
        top->pi_valid = 0;
        if (!infos.empty()) {
            const Info& in = infos.front();
            top->pi_valid = 1;
            top->pi_kind = in.end;
            top->pi_job = in.job->id;
            top->pi_status = in.job->status;
            top->pi_passes = uint32_t(in.job->passes.size());
            if (!in.end) {
                top->pi_prn = in.pass->prn;
                top->pi_rate = in.pass->rate;
                top->pi_window = in.pass->window;
                top->pi_last_of_prn = in.pass->last_of_prn;
                top->pi_flags = in.pass->flags;
            }
        }

        // Record backpressure, sometimes for a long time
        if (hold > 0) {
            --hold;
        } else if (int(rng() % 1000) < st.backpressure_per_mille) {
            rec_ready = false;
            hold = int(rng() % st.backpressure_cycles) + 1;
        } else {
            rec_ready = int(rng() % 100) >= 20;
        }
        if (hold == 0 && !rec_ready && int(rng() % 2))
            rec_ready = true;
        top->rec_ready = rec_ready && cycle >= st.hold_until;

        top->clk = 0;
        top->eval();

        if (top->pi_ready && !ctl)
            ++out.protocol_errors;
        if (!top->s_ready)
            ++out.sready_low;
        if (top->pi_valid && top->pi_ready)
            infos.pop_front();
        if (top->rec_valid && top->rec_ready) {
            if (out.words.empty())
                out.scans_before_first_record = int(scan_pass) + (word >= 0);
            out.words.push_back(uint16_t(top->rec_data));
            if (top->rec_last)
                out.ends.push_back(int(out.words.size()));
        }
        if (top->s_valid) {
            if (++word == kRows * 8) {
                word = -1;
                idle = 0;
                ++scan_pass;
            }
        } else if (word < 0) {
            ++idle;
        }

        top->clk = 1;
        top->eval();
        if (infos.empty() && !top->busy && !top->rec_valid && scan_pass == scans.size())
            break;
    }
    check(cycle < kCycleLimit, "%s: finished in %lld cycles", name, (long long)cycle);
    check(out.protocol_errors == 0, "%s: pi_ready only with ctl_phase high (%d errors)", name, out.protocol_errors);
    return out;
}

void compare(const std::vector<uint16_t>& got, const std::vector<uint16_t>& want, const char* what) {
    size_t first = 0;
    while (first < got.size() && first < want.size() && got[first] == want[first])
        ++first;
    bool ok = got.size() == want.size() && first == got.size();
    if (!ok)
        std::printf("  %s: %zu words against %zu, first difference at word %zu (%04x, %04x)\n", what, got.size(),
                    want.size(), first, first < got.size() ? got[first] : 0, first < want.size() ? want[first] : 0);
    check(ok, "%s (%zu words)", what, want.size());
}

}  // namespace

int main(int argc, char** argv) {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    uint64_t seed = 5;
    for (int i = 1; i < argc; ++i)
        if (std::strncmp(argv[i], "--seed=", 7) == 0)
            seed = std::strtoull(argv[i] + 7, nullptr, 0);
    std::mt19937_64 rng(seed);

    // Job 1: one pass per PRN, so every pass result shows in a record
    std::vector<Job> jobs(3);
    jobs[0].id = 0x21;
    std::vector<Pass> hand = hand_passes(rng);
    for (int i = 0; i < 30; ++i) {
        Grid g = noise(rng, uint32_t(rng() % 3000));
        int peaks = int(rng() % 4);
        for (int k = 0; k < peaks; ++k)
            put(g, int(rng() % kRows), int(rng() % kColumns), uint32_t(rng() % 262144));
        int dmax = int(rng() % 7), dmin = -int(rng() % 7);
        hand.push_back(make_pass(g, dmax, dmin, "random grid", rng));
    }
    for (size_t i = 0; i < hand.size(); ++i) {
        hand[i].prn = int(i % 32) + 1;
        hand[i].rate = int(i % 16);
        hand[i].window = int(i * 37);
        hand[i].last_of_prn = true;
        jobs[0].passes.push_back(hand[i]);
    }

    // Job 2: the four-best sort with ties, and a PRN with two passes
    jobs[1].id = 0x22;
    const uint32_t bests[] = {500, 700, 700, 300, 900, 700, 100};
    for (int i = 0; i < 7; ++i) {
        Grid g = noise(rng, 200);
        put(g, int(rng() % kRows), 10 + i, bests[i]);
        Pass p = make_pass(g, 0, 0, "sort", rng);
        p.prn = 3;
        p.rate = i / 3;
        p.window = i;
        p.flags = 1;
        p.last_of_prn = i == 6;
        jobs[1].passes.push_back(p);
    }
    for (int i = 0; i < 2; ++i) {
        Grid g = noise(rng, 200);
        put(g, 100 + i, 15, 1000 + 10 * i);
        Pass p = make_pass(g, 1, -1, "short PRN", rng);
        p.prn = 5;
        p.window = 4000 + i;
        p.last_of_prn = i == 1;
        jobs[1].passes.push_back(p);
    }
    jobs[1].status = 0x32;

    // Job 3: job end only
    jobs[2].id = 0x23;

    // Job 4: stopped before the PRN's last pass, so only the job end is sent
    jobs.emplace_back();
    jobs[3].id = 0x25;
    jobs[3].status = 0x06;
    for (int i = 0; i < 2; ++i) {
        Grid g = noise(rng, 200);
        put(g, 500 + i, 14, 2000);
        Pass p = make_pass(g, 0, 0, "stopped", rng);
        p.prn = 7;
        p.window = i;
        jobs[3].passes.push_back(p);
    }

    // Expected words from both references
    std::vector<uint16_t> want, model;
    uint16_t seq_ref = 0, seq_model = 0;
    for (const Job& j : jobs) {
        std::vector<uint16_t> w = expect_records(j, seq_ref);
        want.insert(want.end(), w.begin(), w.end());
        w = model_records(j, seq_model);
        model.insert(model.end(), w.begin(), w.end());
    }
    compare(model, want, "reference model records equal the testbench reference");
    for (const Pass& p : jobs[0].passes) {
        acq::PassResult m = acq::peak_search(p.grid.data(), p.dmax, p.dmin);
        Result r = reference(p.grid, p.dmax, p.dmin);
        if (p.name != "random grid")
            check(m.best == r.best && m.row == r.row && m.col == r.col && m.next == r.next && m.ratio == r.ratio &&
                      m.frac == r.frac,
                  "reference: %s (best %u row %d col %d next %u ratio %u frac %d)", p.name.c_str(), r.best, r.row,
                  r.col, r.next, r.ratio, r.frac);
    }

    RunResult a = run(jobs, {0, 0, 1, seed + 1}, "run A");
    compare(a.words, want, "run A: record words");
    RunResult b = run(jobs, {30, 3, 120000, seed + 2}, "run B, long rec_ready backpressure");
    compare(b.words, want, "run B: record words");
    check(b.sready_low > 100000, "run B: backpressure reached the scan (s_ready low %lld cycles)",
          (long long)b.sready_low);

    // Records held back from the start: the first PRN's records wait in the
    // sender while the second PRN's three passes are taken, and the scan of
    // the fifth pass waits for the sender.
    {
        std::vector<Job> held(1);
        held[0].id = 0x24;
        int prns[] = {1, 2, 2, 2, 3, 3};
        for (int i = 0; i < 6; ++i) {
            Grid g = noise(rng, 500);
            put(g, int(rng() % kRows), 12, 3000 + 100 * i);
            Pass p = make_pass(g, 0, 0, "held", rng);
            p.prn = prns[i];
            p.window = i;
            p.last_of_prn = i == 0 || i == 3 || i == 5;
            held[0].passes.push_back(p);
        }
        uint16_t seq = 0;
        std::vector<uint16_t> expect = expect_records(held[0], seq);
        RunResult c = run(held, {0, 0, 1, seed + 3, 300000}, "run C, records held back");
        compare(c.words, expect, "run C: record words");
        check(c.scans_before_first_record == 4, "run C: %d passes scanned before the sender moved",
              c.scans_before_first_record);
    }

    // Every record sums to zero
    int bad = 0;
    size_t begin = 0;
    for (int end : b.ends) {
        uint16_t sum = 0;
        for (size_t i = begin; i < size_t(end); ++i)
            sum = uint16_t(sum + b.words[i]);
        bad += sum != 0;
        begin = size_t(end);
    }
    check(bad == 0 && !b.ends.empty() && begin == b.words.size(), "run B: %zu records, each sums to zero",
          b.ends.size());

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}

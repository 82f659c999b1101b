// Accumulator power probe against the trace items of the reference model
#include "Vacq_accum.h"
#include "verilated.h"

#include "acq_model.h"
#include "acq_trace.h"

#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace {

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

// Planted testbench faults, selected with +fault=NAME in a -DPROBE_FAULTS build
enum Fault { kNoFault, kModelItem, kSwapRowColumn, kTagZero, kDropAfterStall };
Fault fault = kNoFault;

std::mt19937_64 power_up(5);

}  // namespace

// Bank macro hooks of the behavioural macro
extern "C" int accum_ram_register(const char* name) {
    const char* at = std::strstr(name, "banks[");
    return at ? std::atoi(at + 6) : 0;
}

extern "C" int accum_ram_power_up(int, int) { return int(power_up() & 0x3FFFF); }

extern "C" void accum_ram_write(int, int, int) {}

namespace {

constexpr int kScanWords = acq::kRows * 8;

// One update as the lane sends it
struct Offer {
    acq::Update u;
    int tag, segment, pass;
    bool last, rowend;
};

struct Pass {
    int dmax = 0, dmin = 0;
    std::vector<uint32_t> grid;
};

struct Job {
    std::vector<Offer> lane[2];
    std::vector<uint64_t> want[2];   // source-2 items of each lane
    std::vector<Pass> passes;
    int pshift = 0;
};

// Probe item of one lane
struct Item {
    int tag, segment, row, col;
    uint32_t value;
};

// Source-2 entry of the specification's entry table
uint64_t entry_of(int pass, int lane, const Item& item) {
    return uint64_t(pass & 0xFFFF) << 48 | uint64_t(item.segment & 31) << 43 | uint64_t(lane & 1) << 42 |
           uint64_t(item.row & 0x7FF) << 31 | uint64_t(item.col & 31) << 26 | uint64_t(item.value & 0x1FFF);
}

std::string describe(uint64_t entry) {
    auto field = [&](int low, int bits) { return int((entry >> low) & ((uint64_t(1) << bits) - 1)); };
    char text[96];
    std::snprintf(text, sizeof text, "pass %d m %d lane %d row %d col %d U %d", field(48, 16), field(43, 5),
                  field(42, 1), field(31, 11), field(26, 5), field(0, 13));
    return text;
}

Job model_job(const acq::JobConfig& config, const acq::Snapshot& snap, long passes) {
    Job job;
    job.pshift = config.pshift;
    acq::JobProbe probe;
    probe.pass_limit = passes;
    probe.on_segment = [&](const acq::PassInfo& pass, int lane, int m, const std::vector<acq::Iq>&,
                           const std::vector<acq::Update>& updates) {
        acq::TraceConfig trace;
        trace.source = acq::kTracePower;
        trace.lane = lane;
        trace.any_segment = true;
        acq::update_items(trace, pass.index, lane, m, updates, config.pshift, job.want[lane]);
        for (size_t i = 0; i < updates.size(); ++i) {
            bool rowend = i + 1 == updates.size() || updates[i + 1].row != updates[i].row;
            job.lane[lane].push_back({updates[i], pass.index & 1, m, pass.index, m == 19, rowend});
        }
    };
    acq::run_job(
        config, snap,
        [&](const acq::PassInfo& pass, const uint32_t* grid, const acq::PassResult&) {
            job.passes.push_back({pass.dmax, pass.dmin, std::vector<uint32_t>(grid, grid + acq::kRows * acq::kColumns)});
        },
        0, &probe);
    return job;
}

struct Stalls {
    const char* name;
    int gap_percent;      // chance of a gap after each update taken
    int drift_updates;    // how far one lane may run ahead of the other
    int lane1_delay;      // lane 1 starts this many cycles late
    int sready_percent;   // s_ready toggles
    uint64_t seed;
};

void run(const Job& job, const Stalls& st) {
    std::printf("run: %s\n", st.name);
    std::mt19937_64 rng(st.seed);
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vacq_accum>(context.get());

    int64_t cycle = 0;
    auto edge = [&]() {
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        ++cycle;
    };

    size_t next[2] = {0, 0};
    bool valid[2] = {false, false};
    int gap[2] = {0, st.lane1_delay};

    // Trace unit pass count of each probe point, from the job start
    int count[2] = {0, 0}, last_tag[2] = {0, 0};
    std::vector<uint64_t> got[2];
    std::vector<Item> items[2];
    int mismatches[2] = {0, 0}, toggles[2] = {0, 0}, misplaced_toggles[2] = {0, 0};
    int repeats[2] = {0, 0}, out_of_order[2] = {0, 0};
    bool first_tag_ok[2] = {true, true};
    long stray_clearing = 0, stray_idle = 0, stray_ahead[2] = {0, 0};
    int64_t stall_pulses[2] = {0, 0}, refused[2] = {0, 0};
#ifdef PROBE_FAULTS
    bool stalled_before[2] = {false, false};
#endif

    int scan_pass = -1, scan_word = 0, scan_errors = 0;
    std::vector<std::vector<uint32_t>> scanned;
    bool sready = true;
    int sready_hold = 0;
    int clear_state = 0;          // 0 reset clear, 1 clear_req, 2 wait, 3 run
    int64_t idle_since = -1;
    const int64_t limit = 4000000;

    top->pshift = uint32_t(job.pshift);
    top->rst_n = 0;
    top->clk = 0;
    top->clear_req = 0;
    top->u_valid = 0;
    top->s_ready = 1;
    top->eval();
    for (int i = 0; i < 4; ++i)
        edge();
    top->rst_n = 1;

    for (; cycle < limit; ++cycle) {
        bool ctl = (cycle & 1) != 0;
        top->ctl_phase = ctl;

        // Clear after the reset, then one more from clear_req as a job start gives
        top->clear_req = 0;
        if (clear_state == 0 && !top->clearing && ctl) {
            top->clear_req = 1;
            clear_state = 1;
        } else if (clear_state == 1) {
            clear_state = 2;
        } else if (clear_state == 2 && !top->clearing) {
            clear_state = 3;
        }

        // Lane offers
        bool running = clear_state == 3;
        for (int lane = 0; lane < 2; ++lane) {
            int other = 1 - lane;
            int64_t lead = int64_t(next[lane]) - int64_t(next[other]);
            bool ahead = next[other] < job.lane[other].size() && lead > st.drift_updates;
            if (running && !valid[lane] && next[lane] < job.lane[lane].size() && !ahead) {
                if (gap[lane] > 0)
                    --gap[lane];
                else
                    valid[lane] = true;
            }
        }
        uint32_t row = 0, col = 0, re = 0, im = 0, tag = 0, last = 0, rowend = 0, segment = 0;
        for (int lane = 0; lane < 2; ++lane) {
            if (next[lane] >= job.lane[lane].size())
                continue;
            const Offer& o = job.lane[lane][next[lane]];
            row |= uint32_t(o.u.row) << (11 * lane);
            col |= uint32_t(o.u.col & 31) << (5 * lane);
            re |= uint32_t(o.u.re & 0x3FFF) << (14 * lane);
            im |= uint32_t(o.u.im & 0x3FFF) << (14 * lane);
            tag |= uint32_t(o.tag) << lane;
            last |= uint32_t(o.last) << lane;
            rowend |= uint32_t(o.rowend) << lane;
            segment |= uint32_t(o.segment) << (5 * lane);
            if (lane == 0) {
                top->seg_dmax = uint32_t(job.passes.at(size_t(o.pass)).dmax) & 63;
                top->seg_dmin = uint32_t(job.passes.at(size_t(o.pass)).dmin) & 63;
            }
        }
        top->u_valid = (valid[0] ? 1 : 0) | (valid[1] ? 2 : 0);
        top->u_row = row;
        top->u_col = col;
        top->u_re = re;
        top->u_im = im;
        top->u_tag = tag;
        top->u_last = last;
        top->u_rowend = rowend;
        top->u_segment = segment;

        if (sready_hold > 0)
            --sready_hold;
        else if (int(rng() % 100000) < st.sready_percent * 10) {
            sready = !sready;
            sready_hold = sready ? 20 : int(rng() % 3000);
        }
        top->s_ready = sready;
        top->eval();

        // Probe
        bool idle = next[0] == job.lane[0].size() && next[1] == job.lane[1].size() &&
                    scan_pass + 1 == int(job.passes.size()) && scan_word == kScanWords;
        for (int lane = 0; lane < 2; ++lane) {
            bool stall = lane == 0 ? top->stall_l0 : top->stall_l1;
            stall_pulses[lane] += stall;
            bool probe_valid = (top->power_valid >> lane) & 1;
#ifdef PROBE_FAULTS
            if (fault == kDropAfterStall && stalled_before[lane])
                probe_valid = false;
            stalled_before[lane] = stall;
#endif
            if (!probe_valid)
                continue;
            if (top->clearing)
                ++stray_clearing;
            if (idle)
                ++stray_idle;
            Item item{int((top->power_tag >> lane) & 1), int((top->power_segment >> (5 * lane)) & 31),
                      int((top->power_row >> (11 * lane)) & 0x7FF), int((top->power_col >> (5 * lane)) & 31),
                      uint32_t((top->power_value >> (13 * lane)) & 0x1FFF)};
#ifdef PROBE_FAULTS
            if (fault == kSwapRowColumn && lane == 0)
                std::swap(item.row, item.col);
            if (fault == kTagZero)
                item.tag = 0;
#endif
            if (item.tag != last_tag[lane]) {
                ++count[lane];
                ++toggles[lane];
                last_tag[lane] = item.tag;
                bool first_of_pass = item.segment == 0 && (items[lane].empty() || items[lane].back().segment == 19);
                misplaced_toggles[lane] += !first_of_pass;
            }
            if (items[lane].empty() && item.tag != 0)
                first_tag_ok[lane] = false;

            // Against the lane's own updates, in the order they were taken
            size_t at = items[lane].size();
            if (!items[lane].empty()) {
                const Item& p = items[lane].back();
                if (p.tag == item.tag && p.segment == item.segment && p.row == item.row && p.col == item.col)
                    ++repeats[lane];
            }
            if (at >= next[lane]) {
                ++stray_ahead[lane];
            } else {
                const Offer& o = job.lane[lane][at];
                bool same = o.tag == item.tag && o.segment == item.segment && o.u.row == item.row && o.u.col == item.col;
                if (!same && out_of_order[lane] < 3)
                    std::printf("  lane %d item %zu: m %d row %d col %d tag %d, taken update m %d row %d col %d tag %d\n",
                                lane, at, item.segment, item.row, item.col, item.tag, o.segment, o.u.row, o.u.col, o.tag);
                out_of_order[lane] += !same;
            }

            uint64_t entry = entry_of(count[lane], lane, item);
            if (at >= job.want[lane].size() || entry != job.want[lane][at]) {
                if (mismatches[lane] < 5)
                    std::printf("  lane %d item %zu: %s, want %s\n", lane, at, describe(entry).c_str(),
                                at < job.want[lane].size() ? describe(job.want[lane][at]).c_str() : "none");
                ++mismatches[lane];
            }
            got[lane].push_back(entry);
            items[lane].push_back(item);
        }

        // Scan words
        if (top->s_valid) {
            if (top->s_first) {
                ++scan_pass;
                scan_word = 0;
                scanned.emplace_back(acq::kRows * acq::kColumns, 0xFFFFFFFFu);
            }
            if (scan_pass < 0 || scan_pass >= int(job.passes.size()) || scan_word >= kScanWords) {
                ++scan_errors;
            } else {
                for (int k = 0; k < 4; ++k) {
                    int low = 18 * k;
                    uint64_t word = top->s_data[low / 32];
                    if (low / 32 + 1 < 3)
                        word |= uint64_t(top->s_data[low / 32 + 1]) << 32;
                    scanned[size_t(scan_pass)][top->s_row * acq::kColumns + top->s_col + k] =
                        uint32_t(word >> (low % 32)) & 0x3FFFF;
                }
                ++scan_word;
            }
        }

        // Handshakes
        for (int lane = 0; lane < 2; ++lane) {
            bool ready = (top->u_ready >> lane) & 1;
            refused[lane] += valid[lane] && !ready;
            if (valid[lane] && ready) {
                ++next[lane];
                valid[lane] = false;
                gap[lane] = int(rng() % 100) < st.gap_percent ? int(rng() % 6) + 1 : 0;
            }
        }

        top->clk = 1;
        top->eval();
        top->clk = 0;

        // Quiet tail: the probe must stay silent while nothing is sent
        if (idle && idle_since < 0)
            idle_since = cycle;
        if (idle_since >= 0 && cycle > idle_since + 200)
            break;
    }

#ifdef PROBE_FAULTS
    if (fault == kModelItem)
        std::printf("  (planted fault: model item %zu of lane 0 altered)\n", job.want[0].size() / 2);
#endif
    std::printf("  %lld cycles, items %zu and %zu, stall pulses %lld and %lld, refused offers %lld and %lld\n",
                (long long)cycle, got[0].size(), got[1].size(), (long long)stall_pulses[0],
                (long long)stall_pulses[1], (long long)refused[0], (long long)refused[1]);
    check(cycle < limit, "%s: every update taken and every pass scanned", st.name);
    for (int lane = 0; lane < 2; ++lane) {
        check(mismatches[lane] == 0 && got[lane].size() == job.want[lane].size(),
              "%s: lane %d power stream equals the model's source-2 items in order, %zu items", st.name, lane,
              job.want[lane].size());
        check(first_tag_ok[lane] && misplaced_toggles[lane] == 0 && toggles[lane] == int(job.passes.size()) - 1,
              "%s: lane %d pass tag 0 in the first pass, toggling only at the first item of a pass, %d toggles for "
              "%zu passes",
              st.name, lane, toggles[lane], job.passes.size());
        check(repeats[lane] == 0, "%s: lane %d no item repeated, %lld stall pulses", st.name, lane,
              (long long)stall_pulses[lane]);
        check(out_of_order[lane] == 0 && got[lane].size() >= next[lane],
              "%s: lane %d no item dropped, item k is the k-th update taken (%zu taken)", st.name, lane, next[lane]);
        check(stray_ahead[lane] == 0 && got[lane].size() <= next[lane],
              "%s: lane %d one item per update taken, none for scan or clear operations (%zu items)", st.name, lane,
              got[lane].size());
    }
    check(stray_clearing == 0 && stray_idle == 0,
          "%s: probe silent through both clears and the idle tail (%ld and %ld stray items)", st.name,
          stray_clearing, stray_idle);
    check(stall_pulses[0] > 0 && stall_pulses[1] > 0, "%s: both lanes' heads were held", st.name);

    int bad = scan_errors;
    for (size_t n = 0; n < job.passes.size(); ++n)
        bad += n >= scanned.size() || scanned[n] != job.passes[n].grid;
    check(bad == 0 && scanned.size() == job.passes.size(), "%s: every pass scanned equal to the model's grid", st.name);
}

}  // namespace

int main(int argc, char** argv) {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    Verilated::commandArgs(argc, argv);
    const char* path = nullptr;
    for (int i = 1; i < argc; ++i) {
        if (std::strncmp(argv[i], "+fault=", 7) == 0) {
            std::string name = argv[i] + 7;
            fault = name == "model" ? kModelItem : name == "swap" ? kSwapRowColumn : name == "tag" ? kTagZero
                    : name == "drop" ? kDropAfterStall : kNoFault;
#ifndef PROBE_FAULTS
            fault = kNoFault;
#endif
            if (fault == kNoFault) {
                std::fprintf(stderr, "accum_probe: unknown or unavailable fault %s\n", argv[i]);
                std::printf("0 passed, 1 failed\n");
                return 1;
            }
        } else if (argv[i][0] != '+') {
            path = argv[i];
        }
    }
    if (!path) {
        std::fprintf(stderr, "usage: accum_probe SNAPSHOT [+fault=model|swap|tag|drop]\n");
        std::printf("0 passed, 1 failed\n");
        return 1;
    }
    acq::Snapshot snap;
    try {
        snap = acq::read_snapshot(path);
    } catch (const std::exception& e) {
        std::fprintf(stderr, "accum_probe: %s\n", e.what());
        std::printf("0 passed, 1 failed\n");
        return 1;
    }

    // PRN 5 for two windows, then PRN 7. PSHIFT 7 saturates U on the strongest cells.
    acq::JobConfig config;
    acq::set_default_offsets(config);
    config.prn_mask = (1u << 4) | (1u << 6);
    config.fscale = 0x124;
    config.iscale = 0x2AA;
    config.rscale = 0x155;
    config.mshift = 9;
    config.pshift = 7;
    acq::RateEntry entry = acq::make_rate_entry(-750.0, 1000.0, 1700.0);
    entry.nwin = 2;
    config.rates = {entry};
    Job job = model_job(config, snap, 3);
#ifdef PROBE_FAULTS
    if (fault == kModelItem)
        job.want[0][job.want[0].size() / 2] ^= 1;
#endif
    size_t saturated = 0, zero = 0;
    for (const auto& items : job.want)
        for (uint64_t e : items) {
            saturated += (e & 0x1FFF) == 8191;
            zero += (e & 0x1FFF) == 0;
        }
    std::printf("model: %zu passes, %zu and %zu items, %zu with U = 8191, %zu with U = 0\n", job.passes.size(),
                job.want[0].size(), job.want[1].size(), saturated, zero);

    run(job, {"lanes at full rate, lane 1 late", 0, 1000000, 57, 0, 21});
    run(job, {"gaps, drift and scan backpressure", 30, 300, 0, 30, 22});

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}

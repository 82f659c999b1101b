// Accumulator unit testbench: lane-shaped update streams against a C++ sum
#include "Vacq_accum.h"
#include "verilated.h"

#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr int kRows = 2048;
constexpr int kColumns = 32;
constexpr int kCells = kRows * kColumns;
constexpr int kSegments = 20;
constexpr int kPshift = 6;
constexpr int kScanWords = kRows * 8;
constexpr int64_t kCycleLimit = 12000000;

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

int64_t rnd(int64_t x, int n) { return n == 0 ? x : (x + (int64_t(1) << (n - 1))) >> n; }

uint32_t update_value(int re, int im) {
    int64_t u = rnd(int64_t(re) * re + int64_t(im) * im, kPshift);
    return uint32_t(std::min<int64_t>(u, 8191));
}

struct Update {
    int row, col, re, im;
    bool rowend, last;
};

struct Pass {
    int tag = 0;
    bool complete = true;      // false: the lanes stop early, then a clear or a reset
    bool reset = false;        // end an incomplete pass with a reset instead of clear_req
    int keep_per_mille = 1000; // share of each lane's stream sent when incomplete
    bool lockstep = false;     // no gaps, both lanes on the same cells
    int dmax = 0, dmin = 0;
    int start[2] = {0, 0};
    std::vector<Update> lane[2];
    std::vector<uint32_t> sum;
    std::vector<uint16_t> count;
};

// Stream shaped like a lane's output: rows ascending from dd_m, ten columns per row
void make_pass(Pass& p, std::mt19937_64& rng, int tag, int start_skew, bool lockstep, bool hammer) {
    p.tag = tag;
    p.lockstep = lockstep;
    p.sum.assign(kCells, 0);
    p.count.assign(kCells, 0);
    int64_t kcol = int64_t(rng() % 40001) - 20000;
    int64_t alpha = int64_t(rng() % 40001) - 20000;
    int64_t beta = int64_t(rng() % 1001) - 500;
    int dcol[kSegments], dd[kSegments];
    p.dmax = -99;
    p.dmin = 99;
    for (int m = 0; m < kSegments; ++m) {
        int u = 19 - 2 * m;
        dcol[m] = int(rnd(kcol * u, 16));
        dd[m] = int(rnd(alpha * u + beta * u * u, 16));
        p.dmax = std::max(p.dmax, dcol[m]);
        p.dmin = std::min(p.dmin, dcol[m]);
    }
    auto value = [&]() {
        int pick = int(rng() % 100);
        int span = pick < 70 ? 300 : pick < 95 ? 2600 : 8192;
        int v = int(rng() % (2 * span)) - span;
        return std::max(-8192, std::min(8191, v));
    };
    for (int lane = 0; lane < 2; ++lane) {
        std::vector<Update>& s = p.lane[lane];
        if (hammer)
            for (int i = 0; i < 40; ++i)
                s.push_back({5, 12, 8191, -8192, false, false});
        for (int m = 0; m < kSegments; ++m) {
            int offset = lane == 1 ? start_skew : 0;
            int first_row = ((dd[m] + offset) % kRows + kRows) % kRows;
            if (m == kSegments - 1)
                p.start[lane] = first_row;
            for (int d = 0; d < kRows; ++d) {
                int row = (first_row + d) % kRows;
                for (int k = 0; k < 10; ++k) {
                    int col = 6 + (lockstep ? 0 : 10 * lane) + k + dcol[m];
                    s.push_back({row, col, value(), value(), k == 9, m == kSegments - 1});
                }
            }
        }
        for (const Update& u : s) {
            uint32_t& cell = p.sum[u.row * kColumns + u.col];
            cell = std::min<uint32_t>(262143, cell + update_value(u.re, u.im));
            p.count[u.row * kColumns + u.col]++;
        }
    }
}

// Bank macro hooks
struct Write {
    int64_t edge;
    int cell;
    uint32_t data;
};

int64_t g_edge = 0;
bool g_trace = false;
std::vector<Write> g_writes;
std::mt19937_64 g_power_up(1);
std::map<std::string, int> g_bank_ids;

}  // namespace

extern "C" int accum_ram_register(const char* name) {
    std::string s(name);
    size_t at = s.find("banks[");
    if (at == std::string::npos) {
        std::printf("FAIL cannot place macro %s\n", name);
        std::exit(2);
    }
    return std::atoi(s.c_str() + at + 6);
}

extern "C" int accum_ram_power_up(int, int) { return int(g_power_up() & 0x3FFFF); }

extern "C" void accum_ram_write(int id, int addr, int data) {
    if (!g_trace)
        return;
    int row = addr * 2 + (id >> 5);
    g_writes.push_back({g_edge, row * kColumns + (id & 31), uint32_t(data)});
}

namespace {

template <typename Wide>
uint32_t scan_cell(const Wide& data, int k) {
    int lo = 18 * k;
    uint64_t word = data[lo / 32];
    if (lo / 32 + 1 < 3)
        word |= uint64_t(data[lo / 32 + 1]) << 32;
    return uint32_t(word >> (lo % 32)) & 0x3FFFF;
}

struct Scan {
    std::vector<uint32_t> grid;
    std::vector<int64_t> clear_edge;   // per cell, edge of the scan's clearing write
    int words = 0;
};

struct Stalls {
    int gap_percent;
    int drift_rows;
    int sready_percent;
    uint64_t seed;
};

struct RunResult {
    std::vector<Scan> scans;   // per complete pass
    int64_t cycles = 0;
    int64_t stalls[2] = {0, 0};
};

RunResult run(const std::vector<Pass>& passes, const Stalls& st, const char* name) {
    RunResult result;
    std::mt19937_64 rng(st.seed);
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vacq_accum>(context.get());
    g_writes.clear();
    g_trace = true;

    // Concatenated streams with the pass of each update
    struct Item {
        const Update* u;
        int pass;
    };
    std::vector<Item> stream[2];
    std::vector<size_t> pass_end[2];
    for (int lane = 0; lane < 2; ++lane) {
        for (size_t n = 0; n < passes.size(); ++n) {
            const Pass& p = passes[n];
            size_t len = p.complete ? p.lane[lane].size() : p.lane[lane].size() * p.keep_per_mille / 1000;
            for (size_t i = 0; i < len; ++i)
                stream[lane].push_back({&p.lane[lane][i], int(n)});
            pass_end[lane].push_back(stream[lane].size());
        }
    }

    std::vector<int> complete_index(passes.size(), -1);
    for (size_t n = 0; n < passes.size(); ++n)
        if (passes[n].complete) {
            complete_index[n] = int(result.scans.size());
            result.scans.push_back({std::vector<uint32_t>(kCells, 0xFFFFFFFF), std::vector<int64_t>(kCells, -1), 0});
        }

    size_t index[2] = {0, 0};
    bool valid[2] = {false, false};
    int gap[2] = {0, 0};
    int scan_pass = -1;           // pass the scan stream belongs to
    int expect_word = 0;
    int scans_done = 0;
    int complete_passes = int(result.scans.size());
    int order_errors = 0, pulse_errors = 0, clear_accepts = 0, ready_in_clear = 0;
    int64_t stall_cycles[2] = {0, 0}, stall_pulses[2] = {0, 0};
    bool clear_wait_seen[2] = {false, false};
    int clear_phase = 0;          // 0 run, 1 wait, 2 request, 3 wait for clearing
    int reset_cycles = 0;
    int clear_wait = 0;
    int blocked_pass = -1;
    std::vector<int64_t> clear_done;   // edges at which clearing fell
    bool prev_clearing = true;
    int sready_hold = 0;
    bool sready = true;

    top->rst_n = 0;
    top->clk = 0;
    top->pshift = kPshift;
    top->eval();
    for (int i = 0; i < 4; ++i) {
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
    }
    top->rst_n = 1;

    int64_t cycle = 0;
    for (; cycle < kCycleLimit; ++cycle) {
        bool ctl = (cycle & 1) != 0;
        int pass_of[2];
        for (int lane = 0; lane < 2; ++lane)
            pass_of[lane] = index[lane] < stream[lane].size() ? stream[lane][index[lane]].pass : -1;

        // Stop both lanes at the end of an incomplete pass, then clear
        if (clear_phase == 0) {
            for (int lane = 0; lane < 2; ++lane)
                if (pass_of[lane] >= 0 && !passes[pass_of[lane]].complete)
                    blocked_pass = pass_of[lane];
            if (blocked_pass >= 0 && index[0] == pass_end[0][blocked_pass] &&
                index[1] == pass_end[1][blocked_pass] && !valid[0] && !valid[1]) {
                clear_phase = 1;
                clear_wait = 50;
            }
        }
        top->clear_req = 0;
        if (clear_phase == 1 && --clear_wait <= 0 && !ctl) {
            clear_phase = 2;
            clear_wait = 2;
            if (passes[blocked_pass].reset) {
                reset_cycles = 3;
                clear_phase = 3;
            }
        }
        if (clear_phase == 2) {
            top->clear_req = 1;
            if (--clear_wait == 0)
                clear_phase = 3;
        }
        top->rst_n = reset_cycles == 0;
        if (reset_cycles > 0)
            --reset_cycles;

        for (int lane = 0; lane < 2; ++lane) {
            int other = 1 - lane;
            bool blocked = blocked_pass >= 0 && index[lane] >= pass_end[lane][blocked_pass];
            bool lockstep = pass_of[lane] >= 0 && passes[pass_of[lane]].lockstep;
            // In a lock-step pass the lanes stay within one update of each other
            int64_t lead = int64_t(index[lane]) - int64_t(index[other]);
            bool ahead = index[other] < stream[other].size() && lead > (lockstep ? 1 : int64_t(st.drift_rows) * 10);
            if (!valid[lane] && index[lane] < stream[lane].size() && !blocked && !ahead) {
                if (gap[lane] > 0 && !lockstep)
                    --gap[lane];
                else
                    valid[lane] = true;
            }
        }

        // Lane ports
        uint32_t row = 0, col = 0, re = 0, im = 0, tag = 0, last = 0, rowend = 0;
        for (int lane = 0; lane < 2; ++lane) {
            if (index[lane] >= stream[lane].size())
                continue;
            const Item& it = stream[lane][index[lane]];
            row |= uint32_t(it.u->row) << (11 * lane);
            col |= uint32_t(it.u->col & 31) << (5 * lane);
            re |= uint32_t(it.u->re & 0x3FFF) << (14 * lane);
            im |= uint32_t(it.u->im & 0x3FFF) << (14 * lane);
            tag |= uint32_t(passes[it.pass].tag) << lane;
            last |= uint32_t(it.u->last) << lane;
            rowend |= uint32_t(it.u->rowend) << lane;
            if (lane == 0) {
                top->seg_dmax = passes[it.pass].dmax & 63;
                top->seg_dmin = passes[it.pass].dmin & 63;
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
        top->ctl_phase = ctl;

        if (sready_hold > 0)
            --sready_hold;
        else if (int(rng() % 100000) < st.sready_percent * 10) {
            sready = !sready;
            sready_hold = sready ? 20 : int(rng() % 3000);
        }
        top->s_ready = sready;
        top->clk = 0;
        top->eval();

        // Outputs of the last edge
        bool clearing = top->clearing;
        // The clear's own writes land up to four edges after clearing falls,
        // and no update can be written before the eighth.
        if (prev_clearing && !clearing)
            clear_done.push_back(g_edge + 6);
        if (!prev_clearing && clearing && clear_phase == 3) {
            clear_phase = 0;
            blocked_pass = -1;
        }
        prev_clearing = clearing;
        if (clearing && top->u_ready)
            ++ready_in_clear;
        // A lane refused at its port has a head that waited in the cycle
        // before, and a lane waiting for the clear is counted a cycle later.
        for (int lane = 0; lane < 2; ++lane) {
            bool pulse = lane == 0 ? top->stall_l0 : top->stall_l1;
            bool refused = valid[lane] && !((top->u_ready >> lane) & 1) && top->rst_n && !clearing;
            stall_pulses[lane] += pulse;
            if ((refused || clear_wait_seen[lane]) && !pulse)
                ++pulse_errors;
            clear_wait_seen[lane] = valid[lane] && clearing && top->rst_n;
        }

        // A pass cut in segment 19 may leave a partial scan, which a clear or
        // reset ends; the next word must then start the next pass.
        if (top->s_valid) {
            if (top->s_first) {
                if (scan_pass >= 0 && expect_word != 0 && passes[scan_pass].complete)
                    ++order_errors;
                do
                    ++scan_pass;
                while (scan_pass < int(passes.size()) && !passes[scan_pass].complete &&
                       passes[scan_pass].keep_per_mille <= 950);
                expect_word = 0;
            }
            if (scan_pass < 0 || scan_pass >= int(passes.size()) || (expect_word == 0 && !top->s_first)) {
                if (order_errors < 5)
                    std::printf("  scan word outside a pass at row %u col %u\n", top->s_row, top->s_col);
                ++order_errors;
            } else {
                const Pass& p = passes[scan_pass];
                int d = (p.start[1] - p.start[0] + kRows) % kRows;
                int start = d < kRows / 2 ? p.start[1] : p.start[0];
                int want_row = (start + expect_word / 8) % kRows;
                int want_col = (expect_word % 8) * 4;
                bool ok = top->s_row == uint32_t(want_row) && top->s_col == uint32_t(want_col) &&
                          top->s_first == (expect_word == 0) && top->s_last == (expect_word == kScanWords - 1) &&
                          top->s_dmax == uint32_t(p.dmax & 63) && top->s_dmin == uint32_t(p.dmin & 63);
                if (!ok && order_errors < 5)
                    std::printf("  scan word %d of pass %d: row %u col %u first %u last %u\n", expect_word,
                                scan_pass, top->s_row, top->s_col, top->s_first, top->s_last);
                order_errors += !ok;
                if (p.complete) {
                    Scan& s = result.scans[complete_index[scan_pass]];
                    for (int k = 0; k < 4; ++k) {
                        int cell = int(top->s_row) * kColumns + int(top->s_col) + k;
                        s.grid[cell] = scan_cell(top->s_data, k);
                        s.clear_edge[cell] = g_edge - 1;
                    }
                    ++s.words;
                }
                if (++expect_word == kScanWords) {
                    expect_word = 0;
                    scans_done += p.complete;
                }
            }
        }

        // Handshakes
        for (int lane = 0; lane < 2; ++lane) {
            bool ready = (top->u_ready >> lane) & 1;
            stall_cycles[lane] += valid[lane] && !ready && top->rst_n;
            if (valid[lane] && ready) {
                if (clearing)
                    ++clear_accepts;
                ++index[lane];
                valid[lane] = false;
                gap[lane] = int(rng() % 100) < st.gap_percent ? int(rng() % 6) + 1 : 0;
            }
        }

        top->clk = 1;
        ++g_edge;
        top->eval();

        bool done = index[0] == stream[0].size() && index[1] == stream[1].size();
        if (done && scans_done == complete_passes)
            break;
    }
    result.cycles = cycle;
    result.stalls[0] = stall_pulses[0];
    result.stalls[1] = stall_pulses[1];
    g_trace = false;

    check(cycle < kCycleLimit, "%s: run finished in %lld cycles", name, (long long)cycle);
    check(order_errors == 0, "%s: scan order and flags (%d errors)", name, order_errors);
    check(clear_accepts == 0 && ready_in_clear == 0, "%s: no update taken while clearing (%d, %d)", name,
          clear_accepts, ready_in_clear);
    check(pulse_errors == 0 && stall_pulses[0] >= stall_cycles[0] && stall_pulses[1] >= stall_cycles[1],
          "%s: stall pulses %lld/%lld cover the refused cycles %lld/%lld (%d misses)", name,
          (long long)stall_pulses[0], (long long)stall_pulses[1], (long long)stall_cycles[0],
          (long long)stall_cycles[1], pulse_errors);

    // Scanned sums
    for (size_t n = 0; n < passes.size(); ++n) {
        if (!passes[n].complete)
            continue;
        const Scan& s = result.scans[complete_index[n]];
        int bad = 0;
        for (int c = 0; c < kCells; ++c)
            if (s.grid[c] != passes[n].sum[c]) {
                if (bad < 3)
                    std::printf("  pass %zu cell row %d col %d: scanned %u, sum %u\n", n, c / kColumns,
                                c % kColumns, s.grid[c], passes[n].sum[c]);
                ++bad;
            }
        check(bad == 0 && s.words == kScanWords, "%s: pass %zu scan equals the C++ sum (%d words, %d cells off)",
              name, n, s.words, bad);
    }

    // Writes between two scans of a cell belong to exactly one pass. The
    // prototype wrapper has no write hook, so this needs the behavioural macro.
#ifndef ACCUM_FPGA_WRAPPER
    std::vector<std::vector<std::pair<int64_t, uint32_t>>> per_cell(kCells);
    for (const Write& w : g_writes)
        per_cell[w.cell].push_back({w.edge, w.data});
    std::vector<int64_t> window_start(kCells, clear_done.empty() ? 0 : clear_done[0]);
    size_t clear_next = 1;
    for (size_t n = 0; n < passes.size(); ++n) {
        int64_t forwarded = 0;
        if (!passes[n].complete) {
            if (clear_next < clear_done.size())
                std::fill(window_start.begin(), window_start.end(), clear_done[clear_next++]);
            continue;
        }
        const Scan& s = result.scans[complete_index[n]];
        int bad = 0;
        for (int c = 0; c < kCells; ++c) {
            int64_t end = s.clear_edge[c];
            int writes = 0;
            bool cleared = false;
            uint32_t last = 0;
            int64_t prev_edge = -10;
            for (const auto& w : per_cell[c]) {
                if (w.first == end)
                    cleared = w.second == 0;
                if (w.first <= window_start[c] || w.first >= end)
                    continue;
                ++writes;
                last = w.second;
                if (w.first == prev_edge + 1)
                    ++forwarded;
                prev_edge = w.first;
            }
            bool ok = cleared && writes == passes[n].count[c] && (writes == 0 || last == passes[n].sum[c]);
            if (!ok && bad < 3)
                std::printf("  pass %zu cell row %d col %d: %d writes for %d updates, cleared %d\n", n,
                            c / kColumns, c % kColumns, writes, passes[n].count[c], cleared);
            bad += !ok;
            window_start[c] = end;
        }
        check(bad == 0, "%s: pass %zu writes land between its own row clears (%d cells off)", name, n, bad);
        if (passes[n].lockstep)
            check(forwarded > 300000, "%s: pass %zu has %lld back-to-back writes to one cell", name, n,
                  (long long)forwarded);
    }
#endif
    std::printf("%s: %lld cycles, lane stalls %lld and %lld\n", name, (long long)cycle,
                (long long)stall_pulses[0], (long long)stall_pulses[1]);
    return result;
}


// Directed tests: fixed stimulus per lane, cycle 0 is the first cycle after the clear

struct Offer {
    int64_t at;   // earliest cycle
    Update u;
    int tag;
    int pass;
};

struct Directed {
    std::vector<Offer> lane[2];
    std::vector<Offer> dirty[2];   // sent before a clear_req and never scanned
    int passes = 1;
    std::vector<std::pair<int, int>> walk;   // dmax and dmin of each pass, 0 when empty
};

struct DirectedResult {
    std::vector<int64_t> accept[2];
    std::vector<uint8_t> stall[2];   // pulse caused by each cycle
    std::vector<uint8_t> ready[2];
    std::vector<uint8_t> clearing;
    std::vector<Scan> scans;
    std::vector<std::vector<uint32_t>> sums;
    int64_t base = 0;                // edge that closes cycle 0
    int64_t cycles = 0;
    bool finished = false;
    int order_errors = 0;
    int walk_errors = 0;             // scan words whose s_dmax or s_dmin is not their pass's
    int live_differs = 0;            // scan words out while seg_dmax or seg_dmin was not their pass's
    std::vector<int64_t> scan_last;  // cycle of each pass's last scan word
};

std::mt19937_64 g_directed_rng(3);

Update cell_update(int row, int col, bool rowend = false, bool last = false) {
    int re = 100 + int(g_directed_rng() % 300);
    int im = int(g_directed_rng() % 300) - 150;
    return {row, col, re, im, rowend, last};
}

void first_segment(std::vector<Offer>& v, int pass, int tag, std::vector<std::pair<int, int>> cells, int64_t at = 0) {
    for (auto c : cells)
        v.push_back({at, cell_update(c.first, c.second), tag, pass});
}

template <typename Column>
void last_segment(std::vector<Offer>& v, int pass, int tag, int start, Column column, int64_t at = 0, int spacing = 0) {
    for (int i = 0; i < kRows; ++i) {
        int row = (start + i) % kRows;
        v.push_back({at + int64_t(i) * spacing, cell_update(row, column(row), true, true), tag, pass});
    }
}

void last_segment(std::vector<Offer>& v, int pass, int tag, int start, int col, int64_t at = 0, int spacing = 0) {
    last_segment(v, pass, tag, start, [col](int) { return col; }, at, spacing);
}

// A segment over every row, so that the next pass cannot reach its last
// segment before the scan of this one has ended
void full_segment(std::vector<Offer>& v, int pass, int tag, int col, int start = 0) {
    for (int i = 0; i < kRows; ++i)
        v.push_back({0, cell_update((start + i) % kRows, col, true, false), tag, pass});
}

DirectedResult run_directed(const Directed& d, int64_t limit = 400000) {
    DirectedResult r;
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vacq_accum>(context.get());
    g_writes.clear();
    g_trace = true;
    r.sums.assign(d.passes, std::vector<uint32_t>(kCells, 0));
    for (int lane = 0; lane < 2; ++lane)
        for (const Offer& o : d.lane[lane]) {
            uint32_t& c = r.sums[o.pass][o.u.row * kColumns + o.u.col];
            c = std::min<uint32_t>(262143, c + update_value(o.u.re, o.u.im));
        }

    int64_t cycle_count = 0;
    auto drive = [&](int lane, const Offer* o) {
        uint32_t keep = lane == 0 ? 0xFFFFF800u : 0x7FFu;
        top->u_row = (top->u_row & keep) | (o ? uint32_t(o->u.row) << (11 * lane) : 0);
        top->u_col = (top->u_col & (lane == 0 ? 0x3E0u : 0x1Fu)) | (o ? uint32_t(o->u.col) << (5 * lane) : 0);
        uint32_t mask14 = lane == 0 ? 0xFFFC000u : 0x3FFFu;
        top->u_re = (top->u_re & mask14) | (o ? uint32_t(o->u.re & 0x3FFF) << (14 * lane) : 0);
        top->u_im = (top->u_im & mask14) | (o ? uint32_t(o->u.im & 0x3FFF) << (14 * lane) : 0);
        uint32_t bit = 1u << lane;
        top->u_valid = (top->u_valid & ~bit) | (o ? bit : 0);
        top->u_tag = (top->u_tag & ~bit) | (o && o->tag ? bit : 0);
        top->u_last = (top->u_last & ~bit) | (o && o->u.last ? bit : 0);
        top->u_rowend = (top->u_rowend & ~bit) | (o && o->u.rowend ? bit : 0);
    };
    auto step = [&]() {
        top->ctl_phase = (cycle_count & 1) != 0;
        top->clk = 1;
        ++g_edge;
        top->eval();
        top->clk = 0;
        top->eval();
        ++cycle_count;
    };

    top->pshift = kPshift;
    top->seg_dmax = 0;
    top->seg_dmin = 0;
    top->s_ready = 1;
    auto walk_of = [&](int pass) {
        return d.walk.empty() ? std::pair<int, int>(0, 0) : d.walk[size_t(pass)];
    };
    top->clear_req = 0;
    drive(0, nullptr);
    drive(1, nullptr);
    top->rst_n = 0;
    top->clk = 0;
    top->eval();
    for (int i = 0; i < 4; ++i)
        step();
    top->rst_n = 1;
    top->eval();
    while (top->clearing)
        step();

    // Dirty the macros, then clear them with clear_req
    bool dirty = !d.dirty[0].empty() || !d.dirty[1].empty();
    if (dirty) {
        size_t next[2] = {0, 0};
        while (next[0] < d.dirty[0].size() || next[1] < d.dirty[1].size()) {
            for (int lane = 0; lane < 2; ++lane)
                drive(lane, next[lane] < d.dirty[lane].size() ? &d.dirty[lane][next[lane]] : nullptr);
            top->eval();
            for (int lane = 0; lane < 2; ++lane)
                if (next[lane] < d.dirty[lane].size() && ((top->u_ready >> lane) & 1))
                    ++next[lane];
            step();
        }
        drive(0, nullptr);
        drive(1, nullptr);
        for (int i = 0; i < 20 || (cycle_count & 1); ++i)
            step();
        top->clear_req = 1;
        step();
        step();
        top->clear_req = 0;
    }
    r.base = g_edge + 1;

    size_t next[2] = {0, 0};
    int scan_index = -1, word = 0;
    int64_t last_activity = 0;
    for (int64_t c = 0; c < limit; ++c) {
        for (int lane = 0; lane < 2; ++lane) {
            bool offer = next[lane] < d.lane[lane].size() && d.lane[lane][next[lane]].at <= c;
            drive(lane, offer ? &d.lane[lane][next[lane]] : nullptr);
        }

        // The lane holds seg_dmax and seg_dmin until its next last segment,
        // but the port promises them only while u_last updates are sent. They
        // change here as soon as lane 0 moves on to the next pass.
        if (!d.lane[0].empty()) {
            int pass = d.lane[0][std::min(next[0], d.lane[0].size() - 1)].pass;
            top->seg_dmax = uint32_t(walk_of(pass).first) & 63;
            top->seg_dmin = uint32_t(walk_of(pass).second) & 63;
        }
        top->eval();

        if (c > 0) {
            r.stall[0].push_back(top->stall_l0);
            r.stall[1].push_back(top->stall_l1);
        }
        r.clearing.push_back(top->clearing);
        for (int lane = 0; lane < 2; ++lane)
            r.ready[lane].push_back((top->u_ready >> lane) & 1);

        if (top->s_valid) {
            if (top->s_first) {
                ++scan_index;
                word = 0;
                if (scan_index < d.passes)
                    r.scans.push_back({std::vector<uint32_t>(kCells, 0xFFFFFFFF), std::vector<int64_t>(kCells, -1), 0});
            }
            if (scan_index < 0 || scan_index >= d.passes || top->s_col != uint32_t(word % 8) * 4 ||
                top->s_first != (word == 0) || top->s_last != (word == kScanWords - 1)) {
                ++r.order_errors;
            } else {
                Scan& s = r.scans[scan_index];
                for (int k = 0; k < 4; ++k) {
                    int cell = int(top->s_row) * kColumns + int(top->s_col) + k;
                    s.grid[cell] = scan_cell(top->s_data, k);
                    s.clear_edge[cell] = g_edge - 1;
                }
                ++s.words;
                uint32_t dmax = uint32_t(walk_of(scan_index).first) & 63;
                uint32_t dmin = uint32_t(walk_of(scan_index).second) & 63;
                if (top->s_dmax != dmax || top->s_dmin != dmin) {
                    auto walk6 = [](uint32_t v) { return int(v & 31) - int(v & 32); };
                    if (r.walk_errors < 3)
                        std::printf("  scan word %d of pass %d: dmax %d dmin %d, pass %d %d\n", word, scan_index,
                                    walk6(top->s_dmax), walk6(top->s_dmin), walk6(dmax), walk6(dmin));
                    ++r.walk_errors;
                }
                r.live_differs += top->seg_dmax != dmax || top->seg_dmin != dmin;
                if (top->s_last)
                    r.scan_last.push_back(c);
            }
            ++word;
            last_activity = c;
        }

        for (int lane = 0; lane < 2; ++lane) {
            bool offered = (top->u_valid >> lane) & 1;
            if (offered && ((top->u_ready >> lane) & 1)) {
                r.accept[lane].push_back(c);
                ++next[lane];
                last_activity = c;
            }
        }
        step();
        r.cycles = c + 1;

        bool sent = next[0] == d.lane[0].size() && next[1] == d.lane[1].size();
        if (sent && scan_index + 1 == d.passes && word == kScanWords && c > last_activity + 40) {
            r.finished = true;
            break;
        }
    }
    g_trace = false;
    return r;
}

bool scans_match(const DirectedResult& r, int passes) {
    if (!r.finished || r.order_errors != 0 || r.walk_errors != 0 || int(r.scans.size()) != passes) {
        std::printf("  run finished %d after %lld cycles, %d order errors, %d walk errors, %zu scans\n", r.finished,
                    (long long)r.cycles, r.order_errors, r.walk_errors, r.scans.size());
        return false;
    }
    bool ok = true;
    for (int p = 0; p < passes; ++p)
        for (int c = 0; c < kCells; ++c)
            if (r.scans[p].grid[c] != r.sums[p][c]) {
                if (ok)
                    std::printf("  pass %d cell row %d col %d: scanned %u, sum %u\n", p, c / kColumns, c % kColumns,
                                r.scans[p].grid[c], r.sums[p][c]);
                ok = false;
            }
    return ok;
}

// Edges of the writes to one cell, with their data
std::vector<std::pair<int64_t, uint32_t>> cell_writes(int row, int col, int64_t from) {
    std::vector<std::pair<int64_t, uint32_t>> out;
    for (const Write& w : g_writes)
        if (w.cell == row * kColumns + col && w.edge >= from)
            out.push_back({w.edge, w.data});
    return out;
}

// First write to the cell after a given edge that is not a scan's zero
int64_t update_write(int row, int col, int64_t after) {
    for (const auto& w : cell_writes(row, col, after + 1))
        if (w.second != 0)
            return w.first;
    return -1;
}

int count(const std::vector<uint8_t>& v, int64_t from, int64_t to) {
    int n = 0;
    for (int64_t c = std::max<int64_t>(0, from); c < to && c < int64_t(v.size()); ++c)
        n += v[c];
    return n;
}

void acc_same_cell() {
    for (int swap = 0; swap < 2; ++swap)
        for (int d = 0; d <= 3; ++d) {
            Directed t;
            int first = swap ? 0 : 1;
            t.lane[first].push_back({0, cell_update(100, 16), 0, 0});
            t.lane[1 - first].push_back({d, cell_update(100, 16), 0, 0});
            last_segment(t.lane[0], 0, 0, 0, 6);
            last_segment(t.lane[1], 0, 0, 0, 20);
            DirectedResult r = run_directed(t);
            bool ok = scans_match(r, 1);
            uint32_t u1 = update_value(t.lane[first][0].u.re, t.lane[first][0].u.im);
            uint32_t u2 = update_value(t.lane[1 - first][0].u.re, t.lane[1 - first][0].u.im);
            ok = ok && r.scans[0].grid[100 * kColumns + 16] == u1 + u2;
            if (d == 0) {
                // Lane 0 wins the bank, lane 1 follows one cycle later
                auto w = cell_writes(100, 16, r.base);
                uint32_t lane0 = update_value(t.lane[0][0].u.re, t.lane[0][0].u.im);
                ok = ok && w.size() >= 2 && w[0].second == lane0 && w[1].first == w[0].first + 1 &&
                     count(r.stall[1], 0, 5) == 1 && count(r.stall[0], 0, 5) == 0;
            }
            check(ok, "acc_same_cell: lane %d first, d = %d, cell holds U1 + U2 = %u", first, d, u1 + u2);
        }
}

void acc_clear_forward() {
    // Lane 1 starts its last segment late, so lane 0 is done with pass 0 and
    // waits with its pass 1 update when the scan reaches row 40.
    int64_t first_write = -1, free_latency = -1;
    for (int k = 0; k <= 2; ++k) {
        g_directed_rng.seed(11);
        Directed t;
        t.passes = 2;
        first_segment(t.lane[0], 0, 0, {{10, 8}, {11, 9}});
        last_segment(t.lane[0], 0, 0, 0, 6);
        first_segment(t.lane[1], 0, 0, {{10, 18}});
        last_segment(t.lane[1], 0, 0, 0, 20, 2100);
        int64_t at = k == 0 ? 0 : first_write + k - free_latency;
        t.lane[0].push_back({at, cell_update(40, 7), 1, 1});
        full_segment(t.lane[0], 1, 1, 8);
        last_segment(t.lane[0], 1, 1, 0, 6);
        full_segment(t.lane[1], 1, 1, 18);
        last_segment(t.lane[1], 1, 1, 0, 20);
        DirectedResult r = run_directed(t);
        bool ok = scans_match(r, 2) && r.scans[1].grid[40 * kColumns + 7] == r.sums[1][40 * kColumns + 7];
        int64_t cleared = r.finished ? r.scans[0].clear_edge[40 * kColumns + 31] : -1;
        int64_t written = update_write(40, 7, r.finished ? r.scans[0].clear_edge[40 * kColumns + 7] : 0);
        if (k == 0) {
            free_latency = update_write(10, 8, r.base) - (r.base + r.accept[0][0]);
            first_write = written - r.base;
            ok = ok && written == cleared + 1;
        } else {
            ok = ok && written - r.base == first_write + k;
        }

        check(ok, "acc_clear_forward: pass 1 update to (40, 7) offered for release %d cycles after the first "
                  "possible one, written at edge %lld, own value only", k, (long long)(written - r.base));
    }
}

void acc_hold_next() {
    Directed t;
    t.passes = 2;
    first_segment(t.lane[1], 0, 0, {{12, 17}});
    last_segment(t.lane[1], 0, 0, 0, 20);
    t.lane[1].push_back({0, cell_update(0, 21), 1, 1});
    full_segment(t.lane[1], 1, 1, 18);
    last_segment(t.lane[1], 1, 1, 0, 20);
    first_segment(t.lane[0], 0, 0, {{12, 7}});
    last_segment(t.lane[0], 0, 0, 0, 6, 5000, 16);
    full_segment(t.lane[0], 1, 1, 8);
    last_segment(t.lane[0], 1, 1, 0, 6);
    DirectedResult r = run_directed(t, 600000);
    bool ok = scans_match(r, 2);
    int64_t free_latency = update_write(12, 17, r.base) - (r.base + r.accept[1][0]);
    size_t index = 1 + kRows;
    int64_t accepted = r.accept[1].size() > index ? r.accept[1][index] : 0;
    int64_t written = update_write(0, 21, r.base);
    int64_t held = written - (r.base + accepted) - free_latency;
    int pulses = count(r.stall[1], 0, accepted + 1 + held);
    int64_t lane0_done = r.accept[0].size() > size_t(kRows) ? r.accept[0][kRows] : 0;
    int lane0_pulses = count(r.stall[0], 0, lane0_done + 10);
    ok = ok && held > 1000 && pulses == held && lane0_pulses == 0;
    check(ok, "acc_hold_next: lane 1 held %lld cycles with %d stall pulses, lane 0 held %d cycles",
          (long long)held, pulses, lane0_pulses);
}

void acc_start_offset() {
    Directed t;
    first_segment(t.lane[0], 0, 0, {{20, 8}});
    last_segment(t.lane[0], 0, 0, 500, 6);
    first_segment(t.lane[1], 0, 0, {{20, 18}});
    t.lane[1].push_back({0, cell_update(499, 20, true, true), 0, 0});
    for (int i = 1; i < kRows; ++i)
        t.lane[1].push_back({210, cell_update((499 + i) % kRows, 20, true, true), 0, 0});
    DirectedResult r = run_directed(t);
    bool ok = scans_match(r, 1);
    int64_t lane1_row500 = update_write(500, 20, r.base);
    int64_t read = r.finished ? r.scans[0].clear_edge[500 * kColumns] - 2 : -1;
    ok = ok && lane1_row500 > 0 && read > lane1_row500;
    check(ok, "acc_start_offset: row 500 read at edge %lld, after lane 1 wrote it at edge %lld",
          (long long)(read - r.base), (long long)(lane1_row500 - r.base));
}

void acc_held_no_block() {
    Directed t;
    t.passes = 2;
    first_segment(t.lane[0], 0, 0, {{30, 8}});
    last_segment(t.lane[0], 0, 0, 0, 6);
    t.lane[0].push_back({0, cell_update(4, 16), 1, 1});
    full_segment(t.lane[0], 1, 1, 8);
    last_segment(t.lane[0], 1, 1, 0, 6);
    first_segment(t.lane[1], 0, 0, {{30, 18}});
    last_segment(t.lane[1], 0, 0, 0, [](int row) { return row == 6 ? 16 : 20; }, 3000);
    full_segment(t.lane[1], 1, 1, 18);
    last_segment(t.lane[1], 1, 1, 0, 20);
    DirectedResult r = run_directed(t);
    bool ok = scans_match(r, 2);
    int64_t free_latency = update_write(30, 18, r.base) - (r.base + r.accept[1][0]);
    int64_t accepted = r.accept[1].size() > 7 ? r.accept[1][7] : 0;
    int64_t written = update_write(6, 16, r.base);
    int64_t held_lane0 = update_write(4, 16, r.base);
    ok = ok && written - (r.base + accepted) == free_latency && held_lane0 > written;
    check(ok, "acc_held_no_block: lane 1 update to (6, 16) written %lld cycles after it was taken, "
              "lane 0's held (4, 16) after it",
          (long long)(written - r.base - accepted));
}

void acc_walk_held() {
    // Largest lane skew: lane 0 sends all of pass 0 while lane 1 has not
    // started its last segment, then waits with pass 1's first update on the
    // scan's last row, so seg_dmax and seg_dmin carry pass 1's walk for the
    // whole scan of pass 0. Lane 1 writes its last segment at 12 cycles a row.
    Directed t;
    t.passes = 2;
    t.walk = {{5, -6}, {1, 0}};
    first_segment(t.lane[0], 0, 0, {{30, 8}, {31, 9}});
    last_segment(t.lane[0], 0, 0, 0, 6);
    full_segment(t.lane[0], 1, 1, 8, kRows - 1);
    last_segment(t.lane[0], 1, 1, 0, 6);
    first_segment(t.lane[1], 0, 0, {{30, 18}});
    last_segment(t.lane[1], 0, 0, 0, 20, 4000, 12);
    full_segment(t.lane[1], 1, 1, 18);
    last_segment(t.lane[1], 1, 1, 0, 20);
    DirectedResult r = run_directed(t, 200000);
    bool ok = scans_match(r, 2) && r.scan_last.size() == 2;

    // Lane 0 may hold two pass 1 updates at its head, and the third shows it moving again
    size_t pass0 = 2 + kRows;
    int64_t lane0_done = r.accept[0].size() > pass0 ? r.accept[0][pass0 - 1] : -1;
    int64_t lane1_first = r.accept[1].size() > 1 ? r.accept[1][1] : -1;
    int64_t lane1_done = r.accept[1].size() > pass0 - 1 ? r.accept[1][pass0 - 2] : -1;
    int64_t lane0_third = r.accept[0].size() > pass0 + 2 ? r.accept[0][pass0 + 2] : -1;
    int64_t scan_end = r.scan_last.empty() ? -1 : r.scan_last[0];
    ok = ok && lane0_done < lane1_first && lane0_third > lane1_done && r.live_differs >= kScanWords;
    check(ok, "acc_walk_held: lane 0 done with pass 0 at cycle %lld, lane 1's last segment from %lld to %lld, "
              "lane 0's third pass 1 update taken at %lld, last scan word of pass 0 at %lld, pass 1's walk on "
              "seg_dmax during %d scan words, %d words with a wrong dmax or dmin",
          (long long)lane0_done, (long long)lane1_first, (long long)lane1_done, (long long)lane0_third,
          (long long)scan_end, r.live_differs, r.walk_errors);
}

void acc_walk_next_pass() {
    // Passes of two segments with the lanes in step: pass 1's first segment
    // follows the scan of pass 0 row by row, so its last segment reaches the
    // accumulator while the last words of that scan are still on their way out.
    Directed t;
    t.passes = 2;
    t.walk = {{5, -6}, {1, 0}};
    first_segment(t.lane[0], 0, 0, {{30, 8}, {31, 9}});
    last_segment(t.lane[0], 0, 0, 0, 6);
    full_segment(t.lane[0], 1, 1, 8);
    last_segment(t.lane[0], 1, 1, 0, 6);
    first_segment(t.lane[1], 0, 0, {{30, 18}});
    last_segment(t.lane[1], 0, 0, 0, 20);
    full_segment(t.lane[1], 1, 1, 18);
    last_segment(t.lane[1], 1, 1, 0, 20);
    DirectedResult r = run_directed(t, 200000);
    bool ok = scans_match(r, 2) && r.scan_last.size() == 2;
    size_t last1 = 2 + 2 * kRows;
    int64_t lane0_last1 = r.accept[0].size() > last1 ? r.accept[0][last1] : -1;
    int64_t scan_end = r.scan_last.empty() ? -1 : r.scan_last[0];
    ok = ok && lane0_last1 >= 0 && lane0_last1 < scan_end;
    check(ok, "acc_walk_next_pass: lane 0's first pass 1 update of its last segment taken at cycle %lld, last scan "
              "word of pass 0 at %lld, %d words with a wrong dmax or dmin",
          (long long)lane0_last1, (long long)scan_end, r.walk_errors);
}

void acc_clear_hold() {
    Directed t;
    for (int i = 0; i < 300; ++i) {
        t.dirty[0].push_back({0, cell_update(int(g_directed_rng() % kRows), 6 + int(g_directed_rng() % 10)), 0, 0});
        t.dirty[1].push_back({0, cell_update(int(g_directed_rng() % kRows), 16 + int(g_directed_rng() % 10)), 0, 0});
    }
    for (int i = 0; i < 20; ++i) {
        t.lane[0].push_back({0, cell_update(50, 10 + i), 1, 0});
        t.lane[1].push_back({0, cell_update(50, 10 + i), 1, 0});
    }
    last_segment(t.lane[0], 0, 1, 0, 6);
    last_segment(t.lane[1], 0, 1, 0, 20);
    DirectedResult r = run_directed(t);
    bool ok = scans_match(r, 1);
    int64_t clear_end = 0;
    while (clear_end < int64_t(r.clearing.size()) && (clear_end == 0 || r.clearing[clear_end]))
        ++clear_end;
    ok = ok && clear_end > 1000 && !r.accept[0].empty() && r.accept[0][0] >= clear_end && r.accept[1][0] >= clear_end;
    // Lane 1 loses the bank to lane 0, so its skid fills and its ready falls after two updates
    int taken = 0;
    int64_t c = clear_end;
    while (c < int64_t(r.ready[1].size()) && r.ready[1][c]) {
        taken += std::count(r.accept[1].begin(), r.accept[1].end(), c) > 0;
        ++c;
    }
    ok = ok && taken == 2;
    check(ok, "acc_clear_hold: nothing taken during the %lld-cycle clear, lane 1 ready falls after %d updates",
          (long long)clear_end, taken);
}
}  // namespace

int main(int argc, char** argv) {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    uint64_t seed = 7;
    for (int i = 1; i < argc; ++i)
        if (std::strncmp(argv[i], "--seed=", 7) == 0)
            seed = std::strtoull(argv[i] + 7, nullptr, 0);
    std::mt19937_64 rng(seed);
    g_power_up.seed(seed * 31 + 1);

    // Pass plan: two plain passes with the start rows skewed both ways, a
    // forwarding pass, a plain pass, a pass cut in its last segment and
    // cleared, a plain pass, a pass cut in its last segment by a reset, and a
    // plain pass with the tag of the one before.
    std::vector<Pass> passes(8);
    make_pass(passes[0], rng, 1, 1, false, false);
    make_pass(passes[1], rng, 0, -1, false, false);
    make_pass(passes[2], rng, 1, 0, true, true);
    make_pass(passes[3], rng, 0, 1, false, false);
    make_pass(passes[4], rng, 1, 0, false, false);
    passes[4].complete = false;
    passes[4].keep_per_mille = 975;
    make_pass(passes[5], rng, 0, -1, false, false);
    make_pass(passes[6], rng, 1, 1, false, false);
    passes[6].complete = false;
    passes[6].reset = true;
    passes[6].keep_per_mille = 990;
    make_pass(passes[7], rng, 1, 0, false, false);

#ifndef ACCUM_FPGA_WRAPPER
    g_directed_rng.seed(seed + 3);
    acc_same_cell();
    acc_clear_forward();
    acc_hold_next();
    acc_start_offset();
    acc_held_no_block();
    acc_walk_held();
    acc_walk_next_pass();
    acc_clear_hold();
#endif

    RunResult a = run(passes, {10, 4, 0, seed + 100}, "run A");
    RunResult b = run(passes, {35, 2, 30, seed + 200}, "run B");

    for (size_t n = 0; n < a.scans.size() && n < b.scans.size(); ++n)
        check(a.scans[n].grid == b.scans[n].grid, "pass %zu scanned the same in both stall patterns", n);

    // Lanes at full rate, two plain passes back to back: the accumulator's
    // own stalls (conflicts and scan) must stay within 5 % of the pass time
    std::vector<Pass> full = {passes[0], passes[1]};
    RunResult c = run(full, {0, 1, 0, seed + 300}, "run C, lanes at full rate");
    double per_pass = double(c.cycles) / 2;
    double share = double(std::max(c.stalls[0], c.stalls[1])) / double(c.cycles);
    check(share < 0.05, "run C: %.0f cycles per pass, stall share %.3f %%", per_pass, 100 * share);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}

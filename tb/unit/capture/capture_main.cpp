// Capture path unit tests: snapshot words against the reference, clock
// monitor, slot rules and time stamps, on three free-running clocks
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtb_capture.h"
#include "capture_ref.h"
#include "verilated.h"

#ifndef CAPTURE_WORDS
#define CAPTURE_WORDS 64
#endif
static const int WORDS = CAPTURE_WORDS;
static const uint32_t SLOT_BASE[2] = {0, 262144};

static int passed = 0;
static int failed = 0;

static void check(bool ok, const std::string& what) {
    if (ok) {
        passed++;
    } else {
        failed++;
        std::printf("FAIL: %s\n", what.c_str());
    }
}

struct Config {
    double core_mhz = 49.152;
    double adc_drift = 0.0;  // fraction, +-0.01 at the limits
    int loss_cycles = 48;
    bool lane_traffic = true;
    uint32_t seed = 1;
};

class Bench {
public:
    explicit Bench(const Config& config) : cfg(config), rng(config.seed) {
        context = std::make_unique<VerilatedContext>();
        top = std::make_unique<Vtb_capture>(context.get());
        core_half = 1e6 / cfg.core_mhz / 2;
        sram_half = 1e6 / 98.304 / 2;
        adc_period = 1e6 / (8.192 * (1.0 + cfg.adc_drift));
        mem.assign(1 << 19, 0);
        written.assign(1 << 19, -1.0);
        written_edge.assign(1 << 19, 0);
        for (auto& word : mem)
            word = rng() & 0xFFFFFFFFFULL;

        top->rst_pin_n = 0;
        top->loss_cycles = cfg.loss_cycles;
        top->cap_shift = 4;
        top->if_freq = 0;
        next_sample();
        top->eval();
        run_ps(200000);
        top->rst_pin_n = 1;
        run_ps(2e6);
    }

    ~Bench() { top->final(); }

    Config cfg;
    std::mt19937 rng;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vtb_capture> top;

    double now = 0;
    double core_half, sram_half, adc_period;
    double core_next = 0, sram_next = 0, adc_rise = 0, adc_fall = -1;
    bool adc_high = false;
    double adc_gap = 0;  // next rising-edge interval when non-zero

    uint64_t core_cycles = 0;
    uint64_t adc_edges = 0;
    std::vector<capref::Sample> samples;  // samples[j] is set up before ADC edge j
    int overrange_rate = 40;
    int amplitude = 128;

    // SRAM model: command seen on the controller's D outputs, data two edges later
    struct Pending {
        uint32_t addr;
        uint64_t due;
    };
    std::deque<Pending> pending;
    uint64_t sram_edges = 0;
    std::vector<uint64_t> mem;
    std::vector<double> written;
    std::vector<uint64_t> written_edge;
    std::vector<uint64_t> last_reports;  // SRAM edges that showed the last-word report
    int garbage_writes = 0;
    uint32_t first_write_addr = 0xFFFFFFFF;
    bool watch_first_write = false;

    // Observed events and handshakes
    int done_events = 0, lost_events = 0;
    bool lost_seen = false;
    uint64_t cw_words = 0;
    std::function<void()> on_core;

    int arm_step = 0;
    uint64_t arm_edge = 0;

    void next_sample() {
        capref::Sample s;
        s.i = static_cast<int>(rng() % (2 * amplitude)) - amplitude;
        s.q = static_cast<int>(rng() % (2 * amplitude)) - amplitude;
        s.ovr = (rng() % overrange_rate == 0) ? 1 + static_cast<int>(rng() % 3) : 0;
        samples.push_back(s);
        top->adc_i = static_cast<uint8_t>(s.i);
        top->adc_q = static_cast<uint8_t>(s.q);
        top->adc_ovr = s.ovr;
    }

    void core_edge() {
        core_cycles++;
        if (top->done_event && top->ctl_phase)
            done_events++;
        if (top->lost_event && top->ctl_phase)
            lost_events++;
        if (top->clock_lost)
            lost_seen = true;
        if (top->cw_valid && top->cw_ready)
            cw_words++;

        // ARM as the register file drives it: high for a cycle pair that
        // ends with the control phase
        if (arm_step == 1 && !top->ctl_phase) {
            top->arm = 1;
            arm_step = 2;
        } else if (arm_step == 2) {
            arm_step = 3;
            arm_edge = adc_edges;
        } else if (arm_step == 3) {
            top->arm = 0;
            arm_step = 0;
        }

        if (cfg.lane_traffic) {
            for (int lane = 0; lane < 2; lane++) {
                const bool moved = ((top->rq_valid >> lane) & 1) && ((top->rq_ready >> lane) & 1);
                if (moved || !((top->rq_valid >> lane) & 1)) {
                    const uint64_t word = rng() % 400000;
                    const uint64_t len = 16 + rng() % 200;
                    top->rq_word = (top->rq_word & ~(0x7FFFFULL << (19 * lane))) | (word << (19 * lane));
                    top->rq_len = (top->rq_len & ~(0x7FFU << (11 * lane))) | (static_cast<uint32_t>(len) << (11 * lane));
                    top->rq_valid |= 1 << lane;
                }
            }
        }
        if (on_core)
            on_core();
    }

    void sram_edge() {
        sram_edges++;
        while (!pending.empty() && pending.front().due <= sram_edges) {
            const Pending p = pending.front();
            pending.pop_front();
            if (top->sram_dq_oe_d) {
                mem[p.addr] = top->sram_dq_o_d;
            } else {
                mem[p.addr] = rng() & 0xFFFFFFFFFULL;
                garbage_writes++;
            }
            // The SRAM takes the data one cycle and three quarters later
            written[p.addr] = now + 3.5 * sram_half;
            written_edge[p.addr] = sram_edges;
        }
        if (top->cw_last_done)
            last_reports.push_back(sram_edges);
        if (!top->sram_ce_n_d && !top->sram_we_n_d) {
            pending.push_back({static_cast<uint32_t>(top->sram_a_d), sram_edges + 2});
            if (watch_first_write) {
                first_write_addr = top->sram_a_d;
                watch_first_write = false;
            }
        }
    }

    void adc_edge() {
        adc_edges++;
        next_sample();
    }

    // One clock transition, the earliest of the three
    void step() {
        double t = core_next;
        int which = 0;
        if (sram_next < t) {
            t = sram_next;
            which = 1;
        }
        const double adc_next = adc_high ? adc_fall : adc_rise;
        if (adc_next < t) {
            t = adc_next;
            which = 2;
        }
        now = t;
        if (which == 0) {
            top->clk_core = !top->clk_core;
            core_next += core_half;
            top->eval();
            if (top->clk_core) {
                core_edge();
                top->eval();
            }
        } else if (which == 1) {
            top->clk_sram = !top->clk_sram;
            sram_next += sram_half;
            top->eval();
            if (top->clk_sram) {
                sram_edge();
                top->eval();
            }
        } else {
            adc_high = !adc_high;
            top->clk_adc = adc_high;
            top->eval();
            if (adc_high) {
                adc_fall = now + adc_period / 2;
                adc_rise = now + (adc_gap > 0 ? adc_gap : adc_period);
                adc_gap = 0;
                adc_edge();
                top->eval();
            }
        }
    }

    void run_ps(double span) {
        const double end = now + span;
        while (now < end)
            step();
    }

    void run_core(uint64_t cycles) {
        const uint64_t end = core_cycles + cycles;
        while (core_cycles < end)
            step();
    }

    bool run_until(const std::function<bool()>& done, double limit_ps) {
        const double end = now + limit_ps;
        while (!done()) {
            if (now > end)
                return false;
            step();
        }
        return true;
    }

    void wait_ctl_cycle_start() {
        run_until([&] { return !top->ctl_phase; }, 1e6);
    }

    // ARM and wait until the capture unit has taken or refused it
    void arm(int slot) {
        top->arm_slot = slot;
        arm_step = 1;
        run_until([&] { return arm_step == 0; }, 1e6);
    }

    bool wait_end(double limit_ps) {
        return run_until([&] { return !top->capture_active; }, limit_ps);
    }

    // Snapshot duration at the nominal rate, for time-outs
    double capture_ps() const { return (8.0 * WORDS + 64) * adc_period * 1.05; }

    // Index of the first ADC sample of the snapshot in a slot, or -1 when no
    // start in [from, to] gives the slot's words
    long find_start(int slot, uint64_t from, uint64_t to, uint32_t if_freq, int shift) {
        for (uint64_t j = from; j <= to; j++) {
            const auto head = capref::words(samples, j, if_freq, shift, 1);
            if (head.empty() || head[0] != mem[SLOT_BASE[slot]])
                continue;
            if (mismatches(slot, j, if_freq, shift) == 0)
                return static_cast<long>(j);
        }
        return -1;
    }

    int mismatches(int slot, uint64_t first, uint32_t if_freq, int shift) {
        const auto want = capref::words(samples, first, if_freq, shift, WORDS);
        if (want.empty())
            return WORDS;
        int bad = 0;
        for (int w = 0; w < WORDS; w++)
            bad += mem[SLOT_BASE[slot] + w] != want[w];
        return bad;
    }

    uint64_t stamp(int slot) const { return slot ? top->slot1_stamp : top->slot0_stamp; }
    bool slot_valid(int slot) const { return (top->slot_valid >> slot) & 1; }
    bool stamp_valid(int slot) const { return (top->stamp_valid >> slot) & 1; }

    void set_reset(int which, int value) {
        wait_ctl_cycle_start();
        if (which == 0)
            top->rst_core_bit = value;
        else if (which == 1)
            top->rst_sram_bit = value;
        else
            top->rst_adc_bit = value;
    }
};

static const char* RESET_NAME[3] = {"core", "sram", "adc"};

static std::string tag(const Config& c, const std::string& what) {
    char buf[96];
    std::snprintf(buf, sizeof buf, " (core %.3f MHz, drift %+.0f%%, loss %d)", c.core_mhz,
                  c.adc_drift * 100, c.loss_cycles);
    return what + buf;
}

// One complete capture, checked word by word; returns the first sample index
static long good_capture(Bench& b, int slot, uint32_t if_freq, int shift, const std::string& what) {
    b.top->if_freq = if_freq;
    b.top->cap_shift = shift;
    const int done_before = b.done_events;
    const size_t reports_before = b.last_reports.size();
    b.arm(slot);
    const uint64_t armed = b.arm_edge;
    check(b.top->capture_active && !b.top->capture_refused, what + ": ARM accepted");
    check(!b.slot_valid(slot), what + ": ARM clears the slot's valid bit");
    const bool ended = b.wait_end(b.capture_ps() + 2e6);
    check(ended, what + ": capture ends");
    b.run_core(4);
    check(b.slot_valid(slot), what + ": slot valid after done");
    check(b.stamp_valid(slot), what + ": stamp valid after done");
    check(b.done_events == done_before + 1, what + ": one capture-done event");

    // The controller reports the last word in the cycle after its data left
    // the D outputs, which is when the word is on the pins
    const uint32_t last = SLOT_BASE[slot] + WORDS - 1;
    check(b.last_reports.size() == reports_before + 1 &&
              b.last_reports.back() == b.written_edge[last] + 1,
          what + ": one last-word report, in the data cycle of the last word");
    const long first = b.find_start(slot, armed > 4 ? armed - 4 : 0, armed + 40, if_freq, shift);
    check(first >= 0, what + ": snapshot words equal the reference");
    if (first >= 0)
        check(first >= static_cast<long>(armed) && first <= static_cast<long>(armed) + 6,
              what + ": first sample within six ADC cycles of ARM");
    return first;
}

// Reference words for several IF steps and shifts, both slots
static void test_reference() {
    Config c;
    Bench b(c);
    const uint32_t freqs[4] = {0x12345678u, 0xC0000001u, 0x00000000u, 0x7FFFFFFFu};
    const int shifts[4] = {4, 0, 2, 7};
    long offset = 0;
    int saturated = 0;
    for (int k = 0; k < 4; k++) {
        const int slot = k & 1;
        const long first = good_capture(b, slot, freqs[k], shifts[k], "reference run " + std::to_string(k));
        // Shift 0 needs full-scale samples to reach sat8
        for (int w = 0; w < WORDS && k == 1; w++) {
            const uint64_t word = b.mem[SLOT_BASE[1] + w];
            for (int part = 0; part < 4; part++) {
                const int v = static_cast<int8_t>((word >> (8 * part)) & 0xFF);
                saturated += v == 127 || v == -128;
            }
        }
        if (first >= 0) {
            const long this_offset = static_cast<long>(b.stamp(slot)) - first;
            if (k == 0)
                offset = this_offset;
            else
                check(this_offset == offset, "reference run " + std::to_string(k) +
                                                 ": stamp minus first sample index is constant");
        }
    }
    check(b.lost_events == 0 && !b.lost_seen, "no clock loss in the reference runs");
    check(b.garbage_writes == 0, "every capture write had its data driven");
    check(saturated > 0, "shift 0 run reaches sat8");
}

// Healthy clock at both drift limits and both core clocks: no false alarm,
// words exact, stamps consistent with the running sample count
static void test_drift() {
    const double cores[2] = {49.152, 196.608};
    const double drifts[2] = {-0.01, 0.01};
    for (double core : cores) {
        for (double drift : drifts) {
            Config c;
            c.core_mhz = core;
            c.adc_drift = drift;
            c.seed = 7 + static_cast<uint32_t>(core) + (drift > 0);
            Bench b(c);
            const long first = good_capture(b, 1, 0x0F0F1234u, 3, tag(c, "drift"));
            check(!b.lost_seen && b.lost_events == 0, tag(c, "healthy clock never flagged lost"));

            // Sample count against the stamp: the count is a few cycles old
            if (first >= 0) {
                const long offset = static_cast<long>(b.stamp(1)) - first;
                bool in_range = true;
                bool valid = true;
                for (int k = 0; k < 40; k++) {
                    b.run_core(37 + b.rng() % 200);
                    const long count = static_cast<long>(b.top->sample_count);
                    const long now = static_cast<long>(b.adc_edges) - 1 + offset;
                    valid = valid && b.top->sample_count_valid;
                    in_range = in_range && count <= now && count >= now - 6;
                }
                check(valid, tag(c, "sample count valid while the clock runs"));
                check(in_range, tag(c, "sample count within six samples of the stamp's time base"));
            }
        }
    }
}

// Clock stops: a rising-edge interval just below and just above the threshold
// and longer ones, during a capture and while idle
static void test_stops() {
    const double cores[2] = {49.152, 196.608};
    const double drifts[2] = {-0.01, 0.01};
    struct Stop {
        double cycles;  // rising-edge interval in core cycles, 0: use ns
        double ns;
        bool lost;
    };
    for (double core : cores) {
        for (double drift : drifts) {
            Config c;
            c.core_mhz = core;
            c.adc_drift = drift;
            c.seed = 100 + static_cast<uint32_t>(core) + (drift > 0);
            const double L = c.loss_cycles;
            const Stop stops[5] = {
                {L - 1.5, 0, false}, {L + 2.5, 0, true}, {0, 2000, true}, {0, 20000, true}, {0, 150, false}};
            for (const Stop& s : stops) {
                Bench b(c);
                const double gap = s.cycles > 0 ? s.cycles * 2 * b.core_half : s.ns * 1000;
                if (gap < b.adc_period * 1.01)
                    continue;
                char label[64];
                std::snprintf(label, sizeof label, "stop of %.1f ns", gap / 1000);
                b.top->if_freq = 0x2468ACE0u;
                b.top->cap_shift = 4;
                b.arm(0);
                const uint64_t armed = b.arm_edge;

                // Stop after word 30
                bool stopped = false;
                uint64_t edges_at_stop = 0;
                b.on_core = [&] {
                    if (!stopped && b.cw_words >= 30) {
                        b.adc_gap = gap;
                        edges_at_stop = b.adc_edges;
                        stopped = true;
                    }
                };
                b.wait_end(b.capture_ps() + gap + 2e6);
                b.on_core = nullptr;
                b.run_until([&] { return stopped && b.adc_edges > edges_at_stop + 2; }, gap + 2e6);
                b.run_core(8);
                check(stopped, tag(c, std::string(label) + ": stop applied"));
                check(b.lost_seen == s.lost, tag(c, std::string(label) + (s.lost ? ": flagged lost" : ": not flagged")));
                check(b.lost_events == (s.lost ? 1 : 0), tag(c, std::string(label) + ": lost events"));
                check(b.slot_valid(0) == !s.lost, tag(c, std::string(label) + ": snapshot valid exactly when not lost"));
                if (!s.lost) {
                    // A short stop only stretches the time base; the samples are all there
                    check(b.find_start(0, armed, armed + 6, 0x2468ACE0u, 4) >= 0,
                          tag(c, std::string(label) + ": words equal the reference"));
                } else {
                    check(!b.stamp_valid(0) && !b.stamp_valid(1), tag(c, std::string(label) + ": stamps invalid"));
                    check(!b.top->clock_lost, tag(c, std::string(label) + ": ADC_CLOCK_LOST follows the clock back"));
                    good_capture(b, 0, 0x13572468u, 5, tag(c, std::string(label) + ": capture again without reset"));
                }
            }
        }
    }
}

// A reset of one domain during a capture fails it, and the next capture starts
// at the slot's first word
static void test_resets_mid_capture() {
    for (int which = 0; which < 3; which++) {
        for (int slot = 0; slot < 2; slot++) {
            Config c;
            c.seed = 300 + which * 2 + slot;
            Bench b(c);
            const std::string name = std::string(RESET_NAME[which]) + " reset in slot " + std::to_string(slot);
            good_capture(b, slot ^ 1, 0x01000000u, 4, name + ": other slot first");
            b.top->if_freq = 0x00ABCDEFu;
            b.arm(slot);
            b.run_until([&] { return b.cw_words >= 30 + 2 * WORDS - WORDS; }, 1e8);
            b.set_reset(which, 1);
            b.run_core(20);
            check(!b.top->capture_active, name + ": capture ended");
            check(!b.slot_valid(slot), name + ": snapshot invalid");
            check(b.slot_valid(slot ^ 1), name + ": completed snapshot in the other slot stays valid");
            if (which == 2)
                check(!b.stamp_valid(0) && !b.stamp_valid(1), name + ": stamps invalid");
            else
                check(b.stamp_valid(slot ^ 1), name + ": other slot's stamp kept");
            b.set_reset(which, 0);
            b.run_core(40);
            b.watch_first_write = true;
            good_capture(b, slot, 0x00ABCDEFu, 4, name + ": next capture");
            check(b.first_write_addr == SLOT_BASE[slot], name + ": next capture writes the slot's first word first");
        }
    }
}

// An sram reset in each of the last 16 core cycles before done: valid only if
// the SRAM had taken the last word before the reset
static void test_sram_last(double core_mhz) {
    Config c;
    c.seed = 555;
    c.core_mhz = core_mhz;
    c.lane_traffic = false;
    const std::string name = tag(c, "slot_sram_last");
    uint64_t done_cycle = 0;
    {
        Bench b(c);
        b.top->if_freq = 0x11111111u;
        b.arm(1);
        b.wait_end(b.capture_ps() + 2e6);
        done_cycle = b.core_cycles;
        check(b.slot_valid(1), name + ": reference run valid");
    }

    // The bit rises right after core edge done_cycle - k, as the register
    // file drives it; the runs repeat the reference run edge for edge
    int valid_runs = 0;
    for (int k = -2; k < 16; k++) {
        Bench b(c);
        b.top->if_freq = 0x11111111u;
        b.arm(1);
        b.run_until([&] { return b.core_cycles >= done_cycle - k; }, 1e9);
        b.top->rst_sram_bit = 1;
        b.top->eval();
        const double applied = b.now;
        b.run_core(10);
        b.top->rst_sram_bit = 0;
        b.run_core(40);
        const uint32_t last = SLOT_BASE[1] + WORDS - 1;
        const bool valid = b.slot_valid(1);
        valid_runs += valid;
        check(!valid || (b.written[last] > 0 && b.written[last] < applied),
              name + ": reset " + std::to_string(k) + " cycles before done, valid only after the write");
        check(!b.top->capture_active, name + ": capture ended, reset " + std::to_string(k));
        if (k < 0)
            check(valid, name + ": reset after done keeps the snapshot valid");
    }
    check(valid_runs < 18, name + ": the sweep reaches resets before the write");
}

// Stamps against the sample count across an adc reset
static void test_stamps() {
    Config c;
    c.seed = 901;
    Bench b(c);
    const long first0 = good_capture(b, 0, 0x3C3C3C3Cu, 4, "stamp slot 0");
    b.run_ps(3e6);
    const long first1 = good_capture(b, 1, 0x3C3C3C3Cu, 4, "stamp slot 1");
    if (first0 >= 0 && first1 >= 0)
        check(static_cast<long>(b.stamp(1) - b.stamp(0)) == first1 - first0,
              "stamp difference equals the sample distance");
    check(b.top->sample_count_valid, "sample count valid");

    b.set_reset(2, 1);
    b.run_core(4);
    check(!b.stamp_valid(0) && !b.stamp_valid(1), "adc reset invalidates both stamps");
    check(!b.top->sample_count_valid, "sample count invalid during the adc reset");
    check(b.slot_valid(0) && b.slot_valid(1), "adc reset keeps completed snapshots");
    b.set_reset(2, 0);
    b.run_core(200);
    check(b.top->sample_count_valid, "sample count valid again after the adc reset");
    check(b.top->sample_count < 60, "sample count restarts from zero");
    const long first2 = good_capture(b, 0, 0x3C3C3C3Cu, 4, "stamp after adc reset");
    if (first2 >= 0)
        check(b.stamp(0) < static_cast<uint64_t>(first2), "stamp counts from the adc reset");
}

// Refusals: slot being searched, capture running, domain in reset
static void test_refuse() {
    Config c;
    c.seed = 42;
    Bench b(c);
    good_capture(b, 0, 0x100u, 4, "refuse: slot 0");
    const uint64_t stamp0 = b.stamp(0);
    b.top->search_busy = 1;
    b.top->search_slot = 0;
    b.run_core(10);
    b.arm(0);
    b.run_core(4);
    check(!b.top->capture_active, "slot_arm_searched: ARM into the searched slot does not start");
    check(b.top->capture_refused, "slot_arm_searched: CAPTURE_REFUSED set");
    check(b.slot_valid(0) && b.stamp_valid(0) && b.stamp(0) == stamp0, "slot_arm_searched: slot 0 keeps valid bit and stamp");
    b.arm(1);
    check(b.top->capture_active && !b.top->capture_refused, "slot_arm_searched: ARM into the other slot accepted, bit cleared");
    b.arm(0);
    check(b.top->capture_refused, "refuse: ARM while a capture runs is refused");
    b.wait_end(b.capture_ps() + 2e6);
    b.run_core(4);
    check(b.slot_valid(1) && b.slot_valid(0), "refuse: both slots valid after the capture");
    b.top->search_busy = 0;
    for (int which = 0; which < 3; which++) {
        b.set_reset(which, 1);
        b.run_core(4);
        b.arm(1);
        check(!b.top->capture_active && b.top->capture_refused,
              std::string("refuse: ARM during ") + RESET_NAME[which] + " reset");
        b.set_reset(which, 0);
        b.run_core(40);
    }
}

// ARM in the first control cycle after each reset ends
static void test_first_cycle() {
    for (int which = 0; which < 3; which++) {
        Config c;
        c.seed = 700 + which;
        Bench b(c);
        b.set_reset(which, 1);
        b.run_core(30);
        b.wait_ctl_cycle_start();
        b.top->arm_slot = 1;
        b.top->if_freq = 0x01234567u;
        b.top->cap_shift = 4;
        // Bit low and ARM high from the same edge: ARM is taken in the next cycle
        if (which == 0)
            b.top->rst_core_bit = 0;
        else if (which == 1)
            b.top->rst_sram_bit = 0;
        else
            b.top->rst_adc_bit = 0;
        b.top->arm = 1;
        b.run_core(2);
        b.top->arm = 0;
        const uint64_t armed = b.adc_edges;
        const std::string name = std::string("first cycle after ") + RESET_NAME[which] + " reset";
        check(b.top->capture_active, name + ": ARM accepted");
        b.watch_first_write = true;
        b.wait_end(b.capture_ps() + 2e6);
        b.run_core(4);
        check(b.slot_valid(1) && b.stamp_valid(1), name + ": snapshot and stamp valid");
        check(b.find_start(1, armed > 2 ? armed - 2 : 0, armed + 12, 0x01234567u, 4) >= 0, name + ": words exact");
        check(b.first_write_addr == SLOT_BASE[1], name + ": starts at the first word");
    }
}

// Slot-protocol cases of the Murphi model
static void test_protocol_cases() {
    // slot_loss_capture: 2 us stop in the middle, then ARM again without reset
    {
        Config c;
        c.seed = 1201;
        Bench b(c);
        b.top->if_freq = 0x5555AAAAu;
        b.arm(0);
        bool stopped = false;
        b.on_core = [&] {
            if (!stopped && b.cw_words >= WORDS / 2) {
                b.adc_gap = 2e6;
                stopped = true;
            }
        };
        b.wait_end(b.capture_ps() + 4e6);
        b.on_core = nullptr;
        b.run_core(8);
        check(!b.slot_valid(0), "slot_loss_capture: snapshot invalid");
        good_capture(b, 0, 0x5555AAAAu, 4, "slot_loss_capture: next capture");
    }

    // slot_sram_restart: sram reset in a capture into slot 1, then ARM slot 1
    {
        Config c;
        c.seed = 1202;
        Bench b(c);
        b.arm(1);
        b.run_until([&] { return b.cw_words >= WORDS / 2; }, 1e8);
        b.set_reset(1, 1);
        b.run_core(8);
        b.set_reset(1, 0);
        b.run_core(8);
        b.watch_first_write = true;
        good_capture(b, 1, 0x2222u, 4, "slot_sram_restart");
        check(b.first_write_addr == 262144, "slot_sram_restart: first write to word 262,144");
    }

    // slot_arm_lost: ARM while the clock is lost, capture after the restart
    {
        Config c;
        c.seed = 1203;
        Bench b(c);
        b.adc_gap = 30e6;
        b.run_until([&] { return b.top->clock_lost; }, 1e7);
        const uint64_t stop_edge = b.adc_edges;
        b.top->if_freq = 0x0BADBEEFu;
        b.arm(0);
        check(b.top->capture_active && !b.top->capture_refused, "slot_arm_lost: ARM accepted while lost");
        check(b.top->clock_lost, "slot_arm_lost: ADC_CLOCK_LOST reads 1");
        b.run_until([&] { return b.adc_edges > stop_edge; }, 4e7);
        b.wait_end(b.capture_ps() + 2e6);
        b.run_core(4);
        check(b.slot_valid(0) && b.stamp_valid(0), "slot_arm_lost: snapshot valid after the restart");
        const long first = b.find_start(0, stop_edge, stop_edge + 8, 0x0BADBEEFu, 4);
        check(first >= 0, "slot_arm_lost: words exact");
        // Samples before the stop belong to no snapshot; the tag needs two ADC
        // edges through the synchronizer
        check(first > static_cast<long>(stop_edge) - 1 && first <= static_cast<long>(stop_edge) + 3,
              "slot_arm_lost: first sample within three ADC cycles of the restart");
        check(b.lost_events == 1, "slot_arm_lost: one clock-lost event");
    }
}

// A stalled SRAM side backs the samples up into the ADC FIFO; the lost sample
// must fail the capture
static void test_overflow() {
    Config c;
    c.seed = 1300;
    Bench b(c);
    b.arm(0);
    b.run_until([&] { return b.cw_words >= 10; }, 1e8);
    // Hold the SRAM clock, which stops the capture FIFO from draining
    const double hold = 40e6;
    b.sram_next += hold;
    b.run_ps(hold + 1e6);
    b.wait_end(b.capture_ps() + 2e6);
    b.run_core(4);
    check(!b.slot_valid(0), "overflow: capture with a lost sample is invalid");
    check(!b.top->capture_active, "overflow: capture ended");
    good_capture(b, 0, 0x777u, 4, "overflow: next capture");
}

// The SRAM side stops for good: the samples back up into the ADC FIFO, and
// the first refused sample must end the capture while nothing drains
static void test_overflow_stalled(double core_mhz) {
    Config c;
    c.seed = 1301;
    c.core_mhz = core_mhz;
    const std::string name = tag(c, "overflow with the SRAM side stopped");
    Bench b(c);
    const int done_before = b.done_events;
    b.arm(1);
    b.run_until([&] { return b.cw_words >= 6; }, 1e8);
    const double stop = b.now;
    const double resume = stop + 1e9;
    b.sram_next = resume;
    const bool ended = b.wait_end(60e6);
    const double took = b.now - stop;
    b.run_core(8);
    check(ended && b.now < resume, name + ": capture ends while the SRAM clock is stopped");
    check(took < 30e6, name + ": within 30 us of the stop (" + std::to_string(took / 1e6) + " us)");
    check(!b.slot_valid(1) && !b.stamp_valid(1), name + ": snapshot and stamp invalid");
    check(b.done_events == done_before + 1, name + ": one capture-done event");
    b.arm(0);
    check(b.top->capture_active && !b.top->capture_refused, name + ": next ARM accepted while still stopped");

    // SRAM clock back: the ARMed capture and the next one complete
    b.sram_next = b.now + b.sram_half;
    b.wait_end(b.capture_ps() + 2e6);
    b.run_core(4);
    check(b.slot_valid(0) && b.stamp_valid(0), name + ": that capture completes once the SRAM runs");
    good_capture(b, 1, 0x0F1E2D3Cu, 4, name + ": capture after the restart");
}

// An adc reset in mid-capture with the ADC clock stopped across the release,
// and ARM once the stop is flagged, before the clock's first edge. Four rounds
// give the ARM every start count once, including the adc side's reset value.
static void test_adc_reset_start_counts() {
    Config c;
    c.seed = 1400;
    Bench b(c);
    b.top->if_freq = 0x01020304u;
    b.arm(0);
    for (int round = 1; round <= 4; round++) {
        const std::string name = "adc reset with the clock stopped, round " + std::to_string(round);
        const uint64_t words = b.cw_words;
        b.run_until([&] { return b.cw_words >= words + 20; }, 1e8);
        b.set_reset(2, 1);
        b.run_core(20);
        check(!b.top->capture_active && !b.slot_valid(0), name + ": capture ended, snapshot invalid");
        const uint64_t edges = b.adc_edges;
        b.adc_gap = 20e6;
        b.run_until([&] { return b.adc_edges > edges; }, 1e6);
        b.run_until([&] { return b.top->clock_lost; }, 5e6);
        b.set_reset(2, 0);
        b.run_core(4);
        const uint64_t stopped_at = b.adc_edges;
        b.arm(0);
        check(b.top->capture_active && b.adc_edges == stopped_at, name + ": ARM taken before the first edge");
        const bool ended = b.wait_end(b.capture_ps() + 25e6);
        b.run_core(4);
        check(ended && b.slot_valid(0) && b.stamp_valid(0), name + ": capture completes, snapshot and stamp valid");
        check(b.find_start(0, stopped_at, stopped_at + 12, 0x01020304u, 4) >= 0, name + ": words exact");
        b.arm(0);
    }
}

// Full-length snapshot, 204,800 words, at the fast drift limit with lane traffic
static void test_full() {
    Config c;
    c.adc_drift = 0.01;
    c.seed = 2024;
    Bench b(c);
    b.watch_first_write = true;
    good_capture(b, 1, 0x0A3D70A4u, 4, "full length");
    check(b.first_write_addr == SLOT_BASE[1], "full length: first write to word 262,144");
    check(b.written[SLOT_BASE[1] + WORDS - 1] > 0, "full length: last word 466,943 written");
    check(!b.lost_seen && b.garbage_writes == 0, "full length: no loss, every write driven");
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (WORDS > 4096) {
        test_full();
        std::printf("%d passed, %d failed\n", passed, failed);
        return failed ? 1 : 0;
    }
    test_reference();
    test_drift();
    test_stops();
    test_resets_mid_capture();
    test_sram_last(49.152);
    test_sram_last(196.608);
    test_stamps();
    test_refuse();
    test_first_cycle();
    test_protocol_cases();
    test_overflow();
    test_overflow_stalled(49.152);
    test_overflow_stalled(196.608);
    test_adc_reset_start_counts();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}

// Top-level tests of SPI frames across a board reset release and of a stopped usb_clk
#include "toptb_bench.h"

#include "Vtb_top.h"
#include "acq_trace.h"
#include "verilated.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>

namespace toptb {

namespace {

constexpr uint32_t kIdValue = 0x41435131;
constexpr uint32_t kVersionValue = 0x00010400;
constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1000000;
constexpr uint64_t kMs = 1000000000;

constexpr uint32_t kTraceCtrl = 0x030;
constexpr uint32_t kTraceSelect = 0x031;
constexpr uint32_t kTraceStatus = 0x039;
constexpr uint32_t kTraceLost = 0x03A;
constexpr uint32_t kTraceSent = 0x03B;
constexpr uint32_t kTraceArm = 1u << 0;
constexpr uint32_t kTraceDisarm = 1u << 1;
constexpr uint32_t kShotArmed = 1u << 0;
constexpr uint32_t kShotTriggered = 1u << 1;
constexpr uint32_t kShotDone = 1u << 2;
constexpr uint32_t kShotLost = 1u << 3;
inline uint32_t waiting(uint32_t status) { return (status >> 16) & 0xFFF; }

std::string text(const char* fmt, ...) {
    char buffer[768];
    va_list args;
    va_start(args, fmt);
    std::vsnprintf(buffer, sizeof buffer, fmt, args);
    va_end(args);
    return buffer;
}

std::vector<uint32_t> read_burst(Bench& b, uint32_t address, size_t count) {
    std::vector<uint8_t> out = {uint8_t(0x80 | ((address >> 8) & 0xF)), uint8_t(address & 0xFF), 0};
    out.resize(3 + 4 * count, 0);
    std::vector<uint8_t> in = b.spi_frame(out);
    std::vector<uint32_t> words(count);
    for (size_t n = 0; n < count; ++n)
        words[n] = (uint32_t(in[3 + 4 * n]) << 24) | (uint32_t(in[4 + 4 * n]) << 16) |
                   (uint32_t(in[5 + 4 * n]) << 8) | in[6 + 4 * n];
    return words;
}

std::vector<uint8_t> write_bytes(uint32_t address, const std::vector<uint32_t>& values) {
    std::vector<uint8_t> out = {uint8_t((address >> 8) & 0xF), uint8_t(address & 0xFF)};
    for (uint32_t v : values)
        for (int shift = 24; shift >= 0; shift -= 8)
            out.push_back(uint8_t(v >> shift));
    return out;
}

// SPI frame with CS_n low across the release of the pin reset or of a loss of lock

enum class Source { Pin, Lock };

void assert_source(Bench& b, Source source, bool asserted) {
    if (source == Source::Lock)
        b.top->lock_drop = asserted;
    else
        b.top->rst_n_pin = !asserted;
    b.top->eval();
}

// A burst write from address 0 whose first 13 words are zero. Parsed from any
// of its first 390 bits, the frame reads as a write to address 0 whose burst
// reaches JOB_CONFIG and SCALE with 0, and the last three words make most later
// starting points land on a register too. The rest shows only on MISO.
const std::vector<uint32_t> kSpanWords = {0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                          0x8f598a6e, 0x3155135a, 0xe652bc53};

struct SpanCase {
    const char* name;
    Source source;
    int unlock_mode;
    int assert_bit;                   // SCK rising edge that asserts the source, -1 before CS_n falls
    int release_bit;                  // SCK rising edge that releases it
    uint64_t cs_setup_ps;             // 0 keeps the bench's
};

const SpanCase kSpanCases[] = {
    {"pin, frame begun before the reset", Source::Pin, 0, 60, 200, 0},
    {"pin, CS_n falls in reset", Source::Pin, 0, -1, 150, 0},
    {"pin, CS_n falls 5 ns before the release", Source::Pin, 0, -1, 0, 5 * kNs},
    {"lock, clocks run, CS_n falls while unlocked", Source::Lock, 0, -1, 120, 0},
    {"lock, clocks off frequency, CS_n falls while unlocked", Source::Lock, 1, -1, 240, 0},
    {"lock, clocks stopped, CS_n falls while stopped, release at bit 3", Source::Lock, 2, -1, 3, 0},
    {"lock, clocks stopped, CS_n falls while stopped, release at bit 101", Source::Lock, 2, -1, 101, 0},
    {"lock, clocks stopped, CS_n falls while stopped, release at bit 299", Source::Lock, 2, -1, 299, 0},
    {"lock, clocks stopped inside a frame begun before", Source::Lock, 2, 30, 180, 0},
};

// Every register at its reset value, RESET_CAUSE at the cause, the rate table 0
void check_reset_map(Bench& b, const std::string& name, uint32_t cause) {
    uint32_t spoil = b.spoiled("span_reset") ? 1 : 0;
    std::vector<uint32_t> words = read_burst(b, 0x000, 0x03C);
    int wrong = 0, checked = 0;
    auto expect = [&](uint32_t address, uint32_t want, const char* what) {
        ++checked;
        if (words[address] != (want ^ spoil) && ++wrong <= 6)
            std::printf("%s: %s reads 0x%08x, expected 0x%08x\n", name.c_str(), what, words[address], want ^ spoil);
    };
    expect(kId, kIdValue, "ID");
    expect(kVersion, kVersionValue, "VERSION");
    for (const ResetValue& r : register_resets())
        expect(r.address, r.value, r.name);
    for (uint32_t address = kTraceCtrl; address <= kTraceSent; ++address)
        expect(address, 0, "trace register");
    b.check(wrong == 0, name + text(": %d registers at their reset values (%d differ)", checked, wrong));

    uint32_t want_cause = cause ^ (b.spoiled("span_cause") ? 3u : 0u);
    b.check(words[kResetCause] == want_cause,
            name + text(": RESET_CAUSE reads 0x%08x, expected 0x%08x", words[kResetCause], want_cause));

    std::vector<uint32_t> table = read_burst(b, kRateTable, 256);
    size_t nonzero = 0;
    for (size_t n = 0; n < table.size(); ++n)
        if (table[n] != spoil && ++nonzero <= 4)
            std::printf("%s: rate table word 0x%03zx reads 0x%08x\n", name.c_str(), 0x100 + n, table[n]);
    b.check(nonzero == 0, name + text(": 256 rate table words read 0 (%zu differ)", nonzero));
}

// The next frame writes, and the one after reads back
void check_next_frames(Bench& b, const std::string& name, int round) {
    uint32_t salt = uint32_t(round) * 0x01010101u;
    std::vector<uint32_t> config = {(0x00031200u + (salt & 0xFF00)) & 0x1FFF01u, 0x80000003u ^ salt,
                                    0x03330111u ^ (salt & 0x00FF00FF), 0x1104012Au ^ (salt & 0x000000FF),
                                    0x12345678u ^ salt, 0xFEDCBA98u ^ salt};
    std::vector<uint32_t> entry = {0x0ABCDEF0u ^ salt, 0x0000BEEFu, 0x13572468u ^ salt};
    b.write_burst(kJobConfig, config);
    b.write_burst(kRateTable + 16 * 7 + 1, entry);
    b.write(kIrqEnable, 0x2A);
    std::vector<uint32_t> config_back = read_burst(b, kJobConfig, config.size());
    std::vector<uint32_t> entry_back = read_burst(b, kRateTable + 16 * 7 + 1, entry.size());
    uint32_t enable = b.read(kIrqEnable);
    if (b.spoiled("span_next"))
        config[1] ^= 1;
    size_t differ = 0;
    for (size_t n = 0; n < config.size(); ++n)
        differ += config_back[n] != config[n];
    for (size_t n = 0; n < entry.size(); ++n)
        differ += entry_back[n] != entry[n];
    differ += enable != 0x2A;
    b.check(differ == 0, name + text(": next frames write JOB_CONFIG to ALPHA_LANE, three rate table words and "
                                     "IRQ_ENABLE, and read them back (%zu differ)", differ));
    b.write(kIrqEnable, 0);
}

void span_case(Bench& b, const SpanCase& c, int round) {
    const std::string name = std::string("spi release, ") + c.name;
    b.top->unlock_mode = uint8_t(c.unlock_mode);
    b.top->eval();
    b.write(kResetCause, kCausePin | kCauseLockLoss);

    // Values that the reset must clear
    b.write_burst(kJobConfig, {0x00021100, 0xFFFF, 0x01110222, 0x01020333});
    b.write(kIrqEnable, 0x3F);

    uint64_t saved_setup = b.spi_cs_setup_ps;
    if (c.cs_setup_ps)
        b.spi_cs_setup_ps = c.cs_setup_ps;
    if (c.assert_bit < 0) {
        assert_source(b, c.source, true);
        b.run_ps(5 * kUs);
    }

    // With a short CS_n setup, CS_n falls and the source is released 5 and 10 ns
    // after a core clock edge, so the next edge samples both
    if (c.cs_setup_ps)
        b.spi_align(10 * kNs);

    uint64_t cycles_before = b.core_cycles;
    uint64_t cycles_at_assert = 0;
    uint64_t cycles_stopped = 0;
    int driven_in_reset = 0, driven_after = 0, in_reset_bits = 0, after_bits = 0;
    bool released = false;
    b.spi_bit_hook = [&](size_t bit) {
        if (int(bit) == c.assert_bit) {
            assert_source(b, c.source, true);
            b.run_ps(200 * kNs);
            cycles_at_assert = b.core_cycles;
        }
        if (int(bit) == c.release_bit) {
            uint64_t since = c.assert_bit < 0 ? cycles_before : cycles_at_assert;
            cycles_stopped = b.core_cycles - since;
            uint64_t after_edge = b.now() - b.core_edge_ps;
            b.clear_release();
            assert_source(b, c.source, false);
            released = true;
            std::printf("%s: released at bit %zu, %.1f ns after a core clock edge\n", name.c_str(), bit,
                        after_edge * 1e-3);
        }
        bool driven = b.top->miso_driven != 0;
        if (released && int(bit) >= c.release_bit) {
            ++after_bits;
            driven_after += driven;
        } else if (c.assert_bit < 0 || int(bit) >= c.assert_bit) {
            ++in_reset_bits;
            driven_in_reset += driven;
        }
    };
    b.spi_frame(write_bytes(0x000, kSpanWords));
    b.spi_bit_hook = nullptr;
    b.spi_cs_setup_ps = saved_setup;

    std::printf("%s: register reset ended at clk_core edge %d of the release\n", name.c_str(),
                b.release_edge[kStepRegs]);

    // MISO
    if (b.spoiled("span_miso")) {
        ++driven_in_reset;
        ++driven_after;
    }
    b.check(driven_in_reset == 0,
            name + text(": MISO released in reset (driven at %d of %d SCK edges)", driven_in_reset, in_reset_bits));
    b.check(released && driven_after == 0,
            name + text(": MISO released from the release until CS_n rises (driven at %d of %d SCK edges)",
                        driven_after, after_bits));
    if (c.unlock_mode == 2) {
        b.check((cycles_stopped == 0) != b.spoiled("span_stop"),
                name + text(": clk_core stopped from %s to the release (%llu core cycles in between)",
                            c.assert_bit < 0 ? "before CS_n fell" : "the loss of lock",
                            (unsigned long long)cycles_stopped));
    }

    // The accumulator clear ends 1,026 core cycles after the release
    b.run_ps(25 * kUs);
    check_reset_map(b, name, c.source == Source::Pin ? kCausePin : kCauseLockLoss);
    check_next_frames(b, name, round);
    b.write(kResetCause, kCausePin | kCauseLockLoss);
}

void test_spi_release(Bench& b) {
    int round = 0;
    std::string only = b.option("span_case");
    for (const SpanCase& c : kSpanCases)
        if (only.empty() || std::to_string(round) == only || only == "all")
            span_case(b, c, ++round);
        else
            ++round;
    b.top->unlock_mode = 0;
    b.top->eval();
}

// usb reset written while usb_clk is stopped

// Jobs with an empty PRN_MASK end at once with ERROR 3, each with a job-end record
int bad_jobs(Bench& b, int count) {
    b.write(kPrnMask, 0);
    int ended = 0;
    for (int k = 0; k < count; ++k) {
        b.write_burst(kControl, {kStart});
        uint32_t status = 0;
        for (int poll = 0; poll < 20; ++poll)
            if (!((status = b.read(kStatus)) & kBusy))
                break;
        ended += (status & 0xF7) == (kDone | (3u << 4));
    }
    return ended;
}

struct PinLog {
    int reset_edge = -1;              // usb_clk rising edges after the restart
    int stream_edge = -1;
    int driven_edge = -1;
    int first_word_edge = -1;
    int off_edge = 0;                 // pin changes away from a rising edge
    int quiet_wrong = 0;              // usb_d or usb_wr_n not as the finish of the cut record gives them
    int first_edge_wrong = 0;
    int finish_words = -1;            // words taken up to the edge after the cut record's last
};

void test_usb_reset_stopped(Bench& b) {
    const std::string name = "usb reset stopped";
    const int kJobs = 4;
    b.usb.keep_stream = true;

    // Job-end records wait in the bridge
    b.bridge.force_busy = true;
    int ended = bad_jobs(b, kJobs);
    b.check(ended == kJobs - (b.spoiled("usb_setup") ? 1 : 0),
            name + text(": %d jobs with an empty PRN_MASK end with ERROR 3", ended));
    std::vector<std::vector<uint16_t>> want;
    for (int k = 0; k < kJobs; ++k)
        want.push_back(acq::encode_job_end(uint16_t(k), 0, acq::kStatusDone | (3 << 4), 0));
    if (b.spoiled("usb_records"))
        want.push_back(want.back());
    uint32_t resent = b.read(kUsbResent), dropped = b.read(kUsbDropped);

    // usb_clk stops after the second to fourth word of the first record, with
    // the next one driven. The pads move usb_d and usb_wr_n 3.5 ns after an
    // edge, so the stop waits 5 ns past the edge.
    b.bridge.force_busy = false;
    b.bridge.force_ready = true;
    b.wait_for([&] {
        size_t p = b.usb.partial_length();
        bool settled = b.now() >= b.top->usb_edge_ps + 5 * kNs;
        return b.usb.records.empty() && p >= 2 && p <= 4 && settled && !b.top->usb_released && !b.top->usb_write_n;
    }, 20 * kUs, 500);
    b.bridge.stopped = true;
    b.run_ps(100 * kNs);
    b.bridge.changes_while_stopped = 0;
    size_t partial = b.usb.partial_length();
    int owed = int(b.usb.owed());
    uint64_t words = b.usb.words;
    uint64_t bad = b.usb.bad_records;
    uint64_t edges = b.top->usb_edges;
    bool driving = !b.top->usb_released && !b.top->usb_write_n;
    b.check((b.usb.records.empty() && partial >= 2 && partial <= 4 && driving) != b.spoiled("usb_setup"),
            name + text(": usb_clk stopped after %zu words of the first record, a word driven with usb_wr_n low",
                        partial));

    // RST_USB set: the reset is asserted without a usb_clk edge
    b.run_ps(2 * kUs);
    b.write(kControl, kRstUsb);
    uint64_t delay_ps = b.top->usb_reset_fall_ps > b.spi_last_rise_ps ? b.top->usb_reset_fall_ps - b.spi_last_rise_ps
                                                                      : UINT64_MAX;
    double delay = double(delay_ps) / b.core_period_ps();
    double most = b.spoiled("usb_assert") ? 2.0 : 8.0;
    b.check(!b.top->usb_reset_n && !b.top->usb_stream_n && b.top->usb_edges == edges && delay <= most,
            name + text(": RST_USB asserts the usb and stream resets with usb_clk stopped, %.1f core cycles after "
                        "the last SCK rising edge of the write (at most %.0f)", delay, most));

    // RST_USB cleared: the release waits for the clock
    b.run_ps(5 * kUs);
    b.write(kControl, 0);
    b.run_ps(5 * kUs);
    uint64_t changes = b.bridge.changes_while_stopped + (b.spoiled("usb_pins") ? 1 : 0);
    bool held = !b.top->usb_reset_n && !b.top->usb_stream_n && b.top->usb_edges == edges;
    b.check(held != b.spoiled("usb_hold"), name + ": usb reset still asserted after RST_USB is cleared, with usb_clk stopped");
    b.check(changes == 0 && b.usb.words == words && driving == (!b.top->usb_released && !b.top->usb_write_n),
            name + text(": usb_d and usb_wr_n unchanged while usb_clk is stopped (%llu pin changes, %llu words)",
                        (unsigned long long)b.bridge.changes_while_stopped,
                        (unsigned long long)(b.usb.words - words)));

    // usb_clk runs again. Every time slot is stepped for 40 edges. The chip
    // takes the word on the pins at the first edge and the bridge finishes
    // the record at one word per edge, so usb_wr_n rises with its last word
    // (edge `owed`) and usb_d is released at the next edge, until the stream
    // runs.
    PinLog log;
    uint64_t base = b.top->usb_edges;
    bool released = b.top->usb_released, write_n = b.top->usb_write_n;
    b.bridge.stopped = false;
    while (b.top->usb_edges < base + 40) {
        b.run_until(b.top->nextTimeSlot());
        int edge = int(b.top->usb_edges - base);
        bool near_edge = edge > 0 && b.now() <= b.top->usb_edge_ps + 5 * kNs;
        if (bool(b.top->usb_released) != released || bool(b.top->usb_write_n) != write_n) {
            released = b.top->usb_released;
            write_n = b.top->usb_write_n;
            if (!near_edge)
                ++log.off_edge;
            if (!released && log.driven_edge < 0 && log.stream_edge >= 0)
                log.driven_edge = edge;
            if (!write_n && log.first_word_edge < 0 && log.stream_edge >= 0)
                log.first_word_edge = edge;
        }
        if (b.top->usb_reset_n && log.reset_edge < 0)
            log.reset_edge = edge;
        if (b.top->usb_stream_n && log.stream_edge < 0)
            log.stream_edge = edge;
        bool settled = edge >= 1 && b.now() >= b.top->usb_edge_ps + 5 * kNs;
        bool finishing_write = edge < owed;
        bool finishing_drive = edge <= owed;
        if (settled && log.stream_edge < 0 && (write_n == finishing_write || released == finishing_drive)) {
            ++log.quiet_wrong;
            if (edge == 1)
                ++log.first_edge_wrong;
        }
        if (settled && edge == owed + 1 && log.finish_words < 0)
            log.finish_words = int(b.usb.words - words);
    }
    std::printf("%s: after the restart the usb reset ends at edge %d, the stream reset at edge %d, usb_d driven "
                "from edge %d and the first usb_wr_n low at edge %d\n",
                name.c_str(), log.reset_edge, log.stream_edge, log.driven_edge, log.first_word_edge);
    int reset_edge = 2 + (b.spoiled("usb_edge") ? 1 : 0);
    b.check(log.reset_edge == reset_edge,
            name + text(": usb reset released on the second usb_clk edge after the restart (edge %d, expected %d)",
                        log.reset_edge, reset_edge));
    b.check(log.stream_edge == reset_edge + 2,
            name + text(": usb stream reset released two edges later (edge %d, expected %d)", log.stream_edge,
                        reset_edge + 2));
    if (b.spoiled("usb_quiet")) {
        ++log.off_edge;
        ++log.quiet_wrong;
    }
    b.check(log.off_edge == 0, name + text(": usb_d drive and usb_wr_n change only just after usb_clk rising edges "
                                           "(%d changes elsewhere)", log.off_edge));
    int finish_words = log.finish_words + (b.spoiled("usb_finish") ? 1 : 0);
    b.check(finish_words == owed,
            name + text(": the %d words owed of the cut record are taken at the first %d edges after the restart "
                        "(%d taken)", owed, owed, log.finish_words));
    b.check(log.quiet_wrong == 0,
            name + text(": usb_d driven and usb_wr_n low while the cut record is finished, then usb_wr_n high and "
                        "usb_d released until the stream runs (%d time slots wrong, %d at the first edge)",
                        log.quiet_wrong, log.first_edge_wrong));

    // The cut record is finished after the restart, so the host receives every record once and whole
    bool arrived = b.wait_records(want.size(), 200 * kUs);
    b.check(arrived, name + text(": %zu records arrive", want.size()));
    b.run_ps(5 * kUs);
    b.compare_records(name, 0, want);
    uint64_t failed = b.usb.bad_records - bad + (b.spoiled("usb_cut") ? 1 : 0);
    b.check(failed == 0 && b.usb.duplicates == 0 && b.usb.partial_dropped == 0 && !b.usb.in_reset,
            name + text(": the cut record is finished after the restart, no record fails the host checksum and each "
                        "is received once (%llu failed, %llu duplicates), usb_rst_n high",
                        (unsigned long long)(b.usb.bad_records - bad), (unsigned long long)b.usb.duplicates));
    uint32_t resent_now = b.read(kUsbResent), dropped_now = b.read(kUsbDropped);
    uint32_t want_resent = resent + 1 + (b.spoiled("usb_counts") ? 1 : 0);
    b.check(resent_now == want_resent && dropped_now == dropped,
            name + text(": USB_RESENT %u (expected %u, one record cut on the wire), USB_DROPPED %u (expected %u, no "
                        "trace record)", resent_now, want_resent, dropped_now, dropped));
    b.bridge.force_ready = false;
}

// Continuous trace shot through a usb_clk stop

struct JobRun {
    acq::CaseFile file;
    acq::Snapshot snap;
};

void test_usb_stop_trace(Bench& b) {
    const std::string name = "usb stop trace";
    b.usb.keep_stream = true;
    b.bridge.force_ready = true;

    JobRun job;
    job.file = b.load_case(b.option("case", "tests/cases/single_pass.case"));
    job.snap = b.snapshot(job.file);
    b.preload(job.file.job.slot, job.snap);
    b.mark_valid(job.file.job.slot);
    Expected expected = b.expect(job.file.job, job.snap, 0);

    acq::TraceConfig c;
    c.source = acq::kTracePower;
    c.lane = 0;
    c.segment = 2;
    c.continuous = true;
    c.trigger = acq::kTriggerEvent;
    c.event = acq::kEventJobStart;
    acq::JobTraceOptions options;
    options.pass_limit = 1;
    acq::TraceStreams items = acq::trace_job(job.file.job, job.snap, c, options).items;
    size_t total = items.stream[0].size();
    bool setup = !b.spoiled("trace_setup");
    b.check((total == size_t(acq::kSegmentSamples)) == setup, name + text(": model has %zu entries", total));

    uint32_t resent = b.read(kUsbResent), dropped = b.read(kUsbDropped);
    size_t first_word = b.usb.stream.size();
    b.program(job.file.job);
    acq::TraceRegisters registers = acq::trace_registers(c);
    b.write_burst(kTraceSelect, {registers.select, registers.range, registers.pre, registers.threshold,
                                 registers.mask_lo, registers.mask_hi, registers.value_lo, registers.value_hi});
    b.write(kTraceCtrl, registers.ctrl | kTraceArm);
    b.write(kControl, kStart);
    uint32_t status = b.read(kStatus);
    b.check(((status & kBusy) && !(status & kStartIgnored)) == setup, name + text(": job accepted, STATUS 0x%08x", status));

    // usb_clk stops inside a trace record once 100 records have arrived
    bool flowing = b.wait_for([&] {
        size_t p = b.usb.partial_length();
        return b.usb.trace_records >= 100 && p >= 3 && p <= 5;
    }, 5 * kMs, 2000);
    b.bridge.stopped = true;
    b.run_ps(100 * kNs);
    b.bridge.changes_while_stopped = 0;
    uint64_t before = b.usb.trace_records;
    size_t partial = b.usb.partial_length();
    size_t words = b.usb.stream.size();
    uint64_t stop_ps = b.now();
    b.check(flowing == setup, name + text(": usb_clk stopped after %zu words of trace record %llu", partial,
                                 (unsigned long long)before));

    // Held until the buffer is full and entries are dropped
    uint32_t trace = 0, lost = 0;
    bool full = b.wait_for([&] {
        trace = b.read(kTraceStatus);
        return waiting(trace) == uint32_t(acq::kTraceDepth) && (trace & kShotLost);
    }, 2 * kMs, 5 * kUs);
    b.run_ps(20 * kUs);
    trace = b.read(kTraceStatus);
    lost = b.read(kTraceLost);
    uint32_t sent = b.read(kTraceSent);
    uint32_t resent_stopped = b.read(kUsbResent), dropped_stopped = b.read(kUsbDropped);
    std::printf("%s: usb_clk stopped %.1f us, TRACE_STATUS 0x%08x, TRACE_LOST %u, TRACE_SENT %u\n", name.c_str(),
                (b.now() - stop_ps) * 1e-6, trace, lost, sent);
    if (b.spoiled("trace_full"))
        full = false;
    b.check(full && waiting(trace) == uint32_t(acq::kTraceDepth) && (trace & kShotLost) && lost > 0,
            name + text(": buffer full (WAITING %u) and entries dropped while stopped (TRACE_LOST %u)",
                        waiting(trace), lost));
    uint64_t changes = b.bridge.changes_while_stopped + (b.spoiled("trace_pins") ? 1 : 0);
    b.check(changes == 0 && b.usb.stream.size() == words && resent_stopped == resent && dropped_stopped == dropped,
            name + text(": no pin change, no word, USB_RESENT and USB_DROPPED unchanged while stopped (%llu changes)",
                        (unsigned long long)b.bridge.changes_while_stopped));

    // usb_clk runs again; the segment ends, the job ends, then DISARM and drain
    b.bridge.stopped = false;
    uint32_t end = b.wait_job_end(b.job_timeout_ps(expected));
    b.check((end != 0xFFFFFFFFu && (end & 0xF7) == kDone) == setup, name + text(": job ends DONE, STATUS 0x%08x", end));
    b.wait_records(expected.records.size(), 20 * kMs);
    b.write(kTraceCtrl, registers.ctrl | kTraceDisarm);
    bool done = b.wait_for([&] { return ((trace = b.read(kTraceStatus)) & (kShotArmed | kShotDone)) == kShotDone; },
                           5 * kMs, 10 * kUs);
    b.run_ps(20 * kUs);
    b.check(done == setup, name + text(": DONE after DISARM once the shot has drained, TRACE_STATUS 0x%08x", trace));
    b.compare_records(name, 0, expected.records);

    // The host stream: every word in a good record, the record on the pins at the stop among them
    std::vector<uint16_t> stream(b.usb.stream.begin() + long(first_word), b.usb.stream.end());
    acq::HostParse parsed = acq::parse_host_stream(stream, true);
    std::vector<acq::TraceRecord> got = acq::trace_records(parsed);
    size_t spanning = 0;
    size_t stop_at = words - first_word;
    for (const acq::HostRecord& h : parsed.records)
        spanning += h.offset < stop_at && h.offset + h.words.size() > stop_at;
    uint64_t failed = b.usb.bad_records + (b.spoiled("trace_cut") ? 1 : 0);
    b.check(parsed.skipped == 0 && failed == 0 && spanning == 1 && b.usb.duplicates == 0,
            name + text(": no record cut, the one on the pins at the stop resumes with its waiting word (%zu words "
                        "outside records, %llu failed checksums, %zu records across the stop)",
                        parsed.skipped, (unsigned long long)b.usb.bad_records, spanning));

    acq::TraceCheckOptions check;
    check.config = c;
    check.start = {0, -1};
    if (b.spoiled("trace_model"))
        items.stream[0][got.size() / 2] ^= 1;
    acq::TraceCheck result = acq::check_trace_shot(got, items, check);
    b.check(result.ok && !got.empty(),
            name + text(": %zu records follow the model's entries, gaps only with LOST (matched %zu, skipped %zu)%s%s",
                        got.size(), result.matched[0], result.missing[0], result.ok ? "" : ": ",
                        result.message.c_str()));

    // Drops start only once the buffer is full: the first LOST record comes after the
    // records received before the stop, the 2048 entries of the buffer and the few in flight
    size_t first_lost = 0;
    while (first_lost < got.size() && !got[first_lost].lost)
        ++first_lost;
    bool no_gap = first_lost == 0 || got[first_lost - 1].index == first_lost - 1;
    uint64_t low = before + uint64_t(acq::kTraceDepth) + (b.spoiled("trace_lost") ? 9 : 0);
    b.check(first_lost < got.size() && no_gap && first_lost >= low && first_lost <= low + 8,
            name + text(": %zu records without a gap before the first LOST record (expected %llu to %llu)", first_lost,
                        (unsigned long long)low, (unsigned long long)(low + 8)));

    uint64_t gaps = 0, without = 0;
    uint16_t next = 0;
    for (const acq::TraceRecord& r : got) {
        uint16_t gap = uint16_t(r.index - next);
        (r.lost ? gaps : without) += gap;
        next = uint16_t(r.index + 1);
    }
    lost = b.read(kTraceLost);
    sent = b.read(kTraceSent);
    uint32_t resent_now = b.read(kUsbResent), dropped_now = b.read(kUsbDropped);
    uint64_t missing = total - got.size() + (b.spoiled("trace_missing") ? 1 : 0);
    b.check(without == 0 && lost >= gaps && lost == missing,
            name + text(": TRACE_LOST %u equals the model's entries not received %llu and covers the LOST gaps "
                        "%llu, no gap without LOST (%llu)", lost, (unsigned long long)missing,
                        (unsigned long long)gaps, (unsigned long long)without));
    uint32_t want_sent = uint32_t(got.size()) + (b.spoiled("trace_counts") ? 1 : 0);
    b.check(sent == want_sent && resent_now == resent && dropped_now == dropped,
            name + text(": TRACE_SENT %u equals the records received %u, USB_RESENT %u and USB_DROPPED %u unchanged",
                        sent, want_sent, resent_now, dropped_now));
    b.bridge.force_ready = false;
}

}  // namespace

bool run_release_test(Bench& b, const std::string& test) {
    const std::pair<const char*, void (*)(Bench&)> tests[] = {
        {"spi_release", test_spi_release},
        {"usb_reset_stopped", test_usb_reset_stopped},
        {"usb_stop_trace", test_usb_stop_trace},
    };
    for (const auto& entry : tests)
        if (test == entry.first) {
            entry.second(b);
            return true;
        }
    return false;
}

}  // namespace toptb

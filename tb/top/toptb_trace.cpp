// Top-level trace tests, checked against the reference model's trace unit
#include "toptb_bench.h"

#include "acq_trace.h"

#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdio>
#include <functional>

namespace toptb {

namespace {

// Trace registers and bits
constexpr uint32_t kTraceCtrl = 0x030;
constexpr uint32_t kTraceSelect = 0x031;
constexpr uint32_t kTraceStatus = 0x039;
constexpr uint32_t kTraceLost = 0x03A;
constexpr uint32_t kTraceSent = 0x03B;

constexpr uint32_t kTraceArm = 1u << 0;
constexpr uint32_t kTraceDisarm = 1u << 1;
constexpr uint32_t kTraceForce = 1u << 2;

constexpr uint32_t kArmed = 1u << 0;
constexpr uint32_t kTriggered = 1u << 1;
constexpr uint32_t kShotDone = 1u << 2;
constexpr uint32_t kShotLost = 1u << 3;
inline uint32_t waiting(uint32_t status) { return (status >> 16) & 0xFFF; }

constexpr uint32_t kIrqTriggered = 1u << 4;
constexpr uint32_t kIrqShotDone = 1u << 5;
constexpr uint32_t kSlot1Valid = 1u << 9;

constexpr uint64_t kUs = 1000000;
constexpr uint64_t kMs = 1000000000;
constexpr double kPassCycles = 409600.0;

std::string text(const char* fmt, ...) {
    char buffer[768];
    va_list args;
    va_start(args, fmt);
    std::vsnprintf(buffer, sizeof buffer, fmt, args);
    va_end(args);
    return buffer;
}

std::string describe(const acq::TraceRecord& r) {
    return text("index %u source %d parity %d end %d lost %d trigger %d entry %016llx", r.index, r.source,
                int(r.parity), int(r.shot_end), int(r.lost), int(r.trigger), (unsigned long long)r.entry);
}

// Register fields, laid out as in the register map
struct Fields {
    uint32_t mode = 0;
    std::vector<uint32_t> block;      // TRACE_SELECT to TRACE_VALUE_HI
};

Fields fields_of(const acq::TraceConfig& c) {
    Fields f;
    f.mode = (c.continuous ? 1u << 3 : 0u) | (uint32_t(c.source & 7) << 4) | (uint32_t(c.trigger & 3) << 8) |
             (uint32_t(c.event & 15) << 12);
    uint32_t select = uint32_t(c.lane & 1) | (c.both_lanes ? 1u << 1 : 0u) | (uint32_t(c.segment & 31) << 8) |
                      (c.any_segment ? 1u << 13 : 0u) | (uint32_t(c.block & 15) << 16) |
                      (c.any_block ? 1u << 20 : 0u);
    uint32_t range = uint32_t(c.first_row & 0x7FF) | (uint32_t(c.last_row & 0x7FF) << 16);
    f.block = {select,
               range,
               uint32_t(c.pre & 0x7FF),
               c.threshold,
               uint32_t(c.mask),
               uint32_t(c.mask >> 32),
               uint32_t(c.value),
               uint32_t(c.value >> 32)};
    return f;
}

// Records found by the host parser in the word stream
struct Received {
    std::vector<acq::TraceRecord> records;
    std::vector<size_t> offset;       // first word in the stream
    size_t skipped = 0;               // words outside accepted records
};

Received parse(const Bench& b, size_t first_word = 0) {
    Received got;
    const std::vector<uint16_t>& stream = b.usb.stream;
    std::vector<uint16_t> words(stream.begin() + long(std::min(first_word, stream.size())), stream.end());
    acq::HostParse parsed = acq::parse_host_stream(words, true);
    got.skipped = parsed.skipped;
    for (const acq::HostRecord& h : parsed.records) {
        acq::TraceRecord r;
        if (h.kind != acq::kRecordTrace || !acq::decode_trace_record(h.words.data(), r))
            continue;
        got.records.push_back(r);
        got.offset.push_back(first_word + h.offset);
    }
    return got;
}

// Records of one parity whose first word lies in [from, to)
std::vector<acq::TraceRecord> shot_records(const Received& got, bool parity, size_t from = 0,
                                           size_t to = SIZE_MAX) {
    std::vector<acq::TraceRecord> out;
    for (size_t i = 0; i < got.records.size(); ++i)
        if (got.records[i].parity == parity && got.offset[i] >= from && got.offset[i] < to)
            out.push_back(got.records[i]);
    return out;
}

// Index gaps as the host sees them
struct Gaps {
    uint64_t with_lost = 0;           // sum of the gaps at records with LOST
    uint64_t without_lost = 0;
    size_t lost_records = 0;
    size_t saturated = 0;             // gaps of 255 or more with LOST
    size_t lost_without_gap = 0;
};

Gaps gaps_of(const std::vector<acq::TraceRecord>& records) {
    Gaps g;
    uint16_t next = 0;
    for (const acq::TraceRecord& r : records) {
        uint16_t gap = uint16_t(r.index - next);
        if (r.lost) {
            ++g.lost_records;
            g.with_lost += gap;
            g.saturated += gap >= 255;
            g.lost_without_gap += gap == 0;
        } else {
            g.without_lost += gap;
        }
        next = uint16_t(r.index + 1);
    }
    return g;
}

// Trace bytes accepted at the pins in every window of the given length
struct Rate {
    double lowest = 0;                // MB/s, over the worst window
    double mean = 0;                  // MB/s, from the first to the last trace word
    double span_ms = 0;
    size_t windows = 0;
};

Rate drain_rate(const std::vector<uint64_t>& word_ps, uint64_t from_ps, uint64_t to_ps, uint64_t window_ps,
                uint64_t step_ps) {
    Rate rate;
    std::vector<uint64_t> times;
    for (uint64_t t : word_ps)
        if (t >= from_ps && t < to_ps)
            times.push_back(t);
    if (times.size() < 2)
        return rate;
    std::sort(times.begin(), times.end());
    rate.span_ms = double(times.back() - times.front()) * 1e-9;
    rate.mean = 2.0 * double(times.size()) / (double(times.back() - times.front()) * 1e-12) * 1e-6;
    rate.lowest = 1e30;
    for (uint64_t start = times.front(); start + window_ps <= times.back(); start += step_ps) {
        auto low = std::lower_bound(times.begin(), times.end(), start);
        auto high = std::lower_bound(times.begin(), times.end(), start + window_ps);
        double megabytes = 2.0 * double(high - low) * 1e-6;
        rate.lowest = std::min(rate.lowest, megabytes / (double(window_ps) * 1e-12));
        ++rate.windows;
    }
    if (!rate.windows)
        rate.lowest = 0;
    return rate;
}

// Words of the trace records in a parse, with their times
std::vector<uint64_t> trace_word_times(const Bench& b, const Received& got) {
    std::vector<uint64_t> times;
    for (size_t i = 0; i < got.records.size(); ++i)
        for (size_t k = 0; k < size_t(acq::kTraceRecordWords); ++k)
            times.push_back(b.usb.stream_ps[got.offset[i] + k]);
    return times;
}

class Trace {
public:
    // The bridge takes every word unless a test says otherwise, because a word that
    // the chip takes after refusing an earlier one restarts the stream, and the trace
    // records lost with it show only in the per-shot count
    explicit Trace(Bench& bench) : b(bench) {
        b.usb.keep_stream = true;
        b.bridge.force_ready = true;
        spoil = b.option("spoil");
    }

    Bench& b;
    std::string spoil;                // +spoil=NAME plants one wrong expectation
    int shots = 0;                    // accepted ARMs since the core reset

    // ARM with the mode fields in the same write
    void arm(const acq::TraceConfig& c, uint32_t extra = 0) {
        Fields f = fields_of(c);
        if (!checked_model_fields_) {
            acq::TraceRegisters r = acq::trace_registers(c);
            std::vector<uint32_t> model = {r.select, r.range, r.pre, r.threshold, r.mask_lo, r.mask_hi, r.value_lo,
                                           r.value_hi};
            b.check(r.ctrl == f.mode && model == f.block,
                    text("trace: model's register fields equal the register map (mode 0x%x, model 0x%x)", f.mode,
                         r.ctrl));
            checked_model_fields_ = true;
        }
        b.write_burst(kTraceSelect, f.block);
        b.write(kTraceCtrl, f.mode | kTraceArm | extra);
        ++shots;
    }

    void command(uint32_t bits, const acq::TraceConfig& c) { b.write(kTraceCtrl, fields_of(c).mode | bits); }

    uint32_t status() { return b.read(kTraceStatus); }

    bool wait_status(uint32_t mask, uint32_t want, uint64_t timeout_ps, uint32_t* last = nullptr) {
        uint32_t s = 0;
        bool ok = b.wait_for([&] { return ((s = status()) & mask) == want; }, timeout_ps, 10 * kUs);
        if (last)
            *last = s;
        return ok;
    }

    // No word accepted at the pins for quiet_ps
    bool wait_quiet(uint64_t quiet_ps, uint64_t timeout_ps) {
        uint64_t end = b.now() + timeout_ps;
        size_t words = b.usb.stream.size();
        uint64_t since = b.now();
        while (b.now() < end) {
            b.run_ps(2 * kUs);
            if (b.usb.stream.size() != words) {
                words = b.usb.stream.size();
                since = b.now();
            } else if (b.now() - since >= quiet_ps) {
                return true;
            }
        }
        return false;
    }

    // DISARM, DONE once the stored entries have drained, then a quiet bridge
    void close(const std::string& name, const acq::TraceConfig& c, uint64_t timeout_ps) {
        command(kTraceDisarm, c);
        uint32_t s = 0;
        bool done = wait_status(kArmed | kShotDone, kShotDone, timeout_ps, &s);
        b.check(done, name + text(": DONE after DISARM once the shot has drained, TRACE_STATUS 0x%08x", s));
        b.check(wait_quiet(50 * kUs, 5 * kMs), name + ": bridge quiet after the shot");
    }

    // A core reset ends the job and the shot, and the next shot has parity 0
    void reset_core() {
        b.write(kControl, kRstCore);
        b.write(kControl, 0);
        b.usb.restart_sequence();
        shots = 0;
    }

    uint64_t cycles_ps(double cycles) const { return uint64_t(cycles * b.core_period_ps()); }

private:
    bool checked_model_fields_ = false;
};

struct JobRun {
    acq::CaseFile file;
    acq::Snapshot snap;
};

JobRun load_job(Bench& b, const std::vector<std::string>& extra = {}) {
    JobRun job;
    job.file = b.load_case(b.option("case", "tests/cases/single_pass.case"), extra);
    job.snap = b.snapshot(job.file);
    b.preload(job.file.job.slot, job.snap);
    b.mark_valid(job.file.job.slot);
    return job;
}

acq::TraceStreams model_items(const JobRun& job, const acq::TraceConfig& c, long passes = -1) {
    acq::JobTraceOptions options;
    options.pass_limit = passes;
    return acq::trace_job(job.file.job, job.snap, c, options).items;
}

// Samples the adc side has taken while the clock is stopped. The pin model drives
// word k + 1 before the edge that pushes word k, so its count is one ahead.
uint64_t samples_taken(const Bench& b) { return b.adc.count - 1; }

void start_job(Bench& b, const std::string& name) {
    b.write(kControl, kStart);
    uint32_t status = b.read(kStatus);
    b.check((status & kBusy) && !(status & kStartIgnored), name + text(": job accepted, STATUS 0x%08x", status));
}

// Records of a shot against the model's, word for word
void compare_shot(Bench& b, const std::string& name, const std::vector<acq::TraceRecord>& got,
                  const std::vector<acq::TraceRecord>& want) {
    size_t differ = 0;
    for (size_t i = 0; i < std::min(got.size(), want.size()); ++i) {
        if (acq::encode_trace_record(got[i]) == acq::encode_trace_record(want[i]))
            continue;
        if (++differ <= 4)
            std::printf("%s: record %zu\n  rtl   %s\n  model %s\n", name.c_str(), i, describe(got[i]).c_str(),
                        describe(want[i]).c_str());
    }
    if (got.size() != want.size() && !got.empty() && !want.empty())
        std::printf("%s: last record\n  rtl   %s\n  model %s\n", name.c_str(), describe(got.back()).c_str(),
                    describe(want.back()).c_str());
    b.check(got.size() == want.size() && differ == 0,
            name + text(": %zu records received, model %zu, %zu differ", got.size(), want.size(), differ));
}

// Records of a shot against the model's streams where loss or the lane interleaving depends on timing
acq::TraceCheck check_streams(Bench& b, const std::string& name, const std::vector<acq::TraceRecord>& got,
                              const acq::TraceStreams& items, const acq::TraceCheckOptions& options) {
    acq::TraceCheck result = acq::check_trace_shot(got, items, options);
    for (size_t i = result.record > 3 ? result.record - 3 : 0; !result.ok && i < got.size() && i <= result.record + 3; ++i)
        std::printf("%s: record %zu: %s, stream %d\n", name.c_str(), i, describe(got[i]).c_str(),
                    acq::trace_stream_of(options.config, got[i].entry));
    b.check(result.ok && !got.empty(),
            name + text(": %zu records follow the model's streams (matched %zu and %zu, skipped %zu and %zu)%s%s",
                        got.size(), result.matched[0], result.matched[1], result.missing[0], result.missing[1],
                        result.ok ? "" : ": ", result.message.c_str()));
    return result;
}

// Second check of a two-lane shot, by lane: each lane's records are its items in order,
// and the items a lane skips between two of its records fit in the index gaps between them.
// Unlike acq::check_trace_shot it lets a lane's items after its last record take any gap.
void check_lanes(Bench& b, const std::string& name, const std::vector<acq::TraceRecord>& got,
                 const acq::TraceStreams& items, const acq::TraceConfig& c, bool from_first, bool transit_gaps) {
    std::array<size_t, 2> next = {0, 0};
    std::array<uint64_t, 2> room = {0, 0};
    std::array<bool, 2> any = {false, false};
    std::array<bool, 2> seen = {from_first, from_first};
    uint16_t expected = 0;
    std::string fault;
    for (size_t i = 0; i < got.size() && fault.empty(); ++i) {
        const acq::TraceRecord& r = got[i];
        uint16_t gap = uint16_t(r.index - expected);
        expected = uint16_t(r.index + 1);
        if ((gap && !r.lost && !transit_gaps) || (r.lost && !gap)) {
            fault = text("record %zu: gap %u with LOST %d", i, gap, int(r.lost));
            break;
        }
        for (int lane = 0; lane < 2; ++lane) {
            room[lane] += gap;
            any[lane] = any[lane] || (r.lost && gap >= 255);
        }
        int lane = acq::trace_stream_of(c, r.entry);
        const std::vector<uint64_t>& list = items.stream[lane & 1];
        auto found = std::find(list.begin() + long(next[lane & 1]), list.end(), r.entry);
        if (found == list.end()) {
            fault = text("record %zu: not among lane %d's next items", i, lane);
            break;
        }
        size_t skipped = size_t(found - list.begin()) - next[lane & 1];
        if (seen[lane & 1] && skipped > room[lane & 1] && !any[lane & 1])
            fault = text("record %zu: lane %d skips %zu items, the gaps since its last record hold %llu", i, lane,
                         skipped, (unsigned long long)room[lane & 1]);
        next[lane & 1] = size_t(found - list.begin()) + 1;
        seen[lane & 1] = true;
        room[lane & 1] = 0;
        any[lane & 1] = false;
    }
    b.check(fault.empty(), name + ": each lane's records are its items in order, skips within the gaps" +
                               (fault.empty() ? "" : ": " + fault));
}

void check_framing(Bench& b, const std::string& name, const Received& got) {
    b.check(got.skipped == 0, name + text(": every word at the pins lies in a record with a good checksum (%zu "
                                          "outside)", got.skipped));
}

void flip_entry(std::vector<acq::TraceRecord>& records, size_t at) {
    if (at < records.size())
        records[at].entry ^= 1;
}

// Counters of a drained shot: TRACE_SENT, USB_DROPPED and TRACE_LOST by the interface's rules
void check_counters(Trace& t, const std::string& name, const std::vector<acq::TraceRecord>& got,
                    uint32_t dropped_at_arm, uint64_t missing, bool exact_lost, uint64_t lost_expected = 0) {
    Bench& b = t.b;
    uint32_t sent = b.read(kTraceSent);
    uint32_t lost = b.read(kTraceLost);
    uint32_t dropped = b.read(kUsbDropped) - dropped_at_arm;
    uint32_t status = t.status();
    Gaps gaps = gaps_of(got);
    uint32_t rule = dropped + uint32_t(got.size()) + (t.spoil == "sent" ? 1u : 0u);
    b.check(rule == sent, name + text(": USB_DROPPED increase %u plus %zu records received equals TRACE_SENT %u",
                                      dropped, got.size(), sent));
    b.check(gaps.lost_without_gap == 0, name + text(": every LOST record has an index gap (%zu without)",
                                                    gaps.lost_without_gap));
    b.check(lost >= gaps.with_lost && uint64_t(lost) + dropped >= missing,
            name + text(": TRACE_LOST %u at least the LOST gaps %llu, and with USB_DROPPED at least the model's "
                        "missing entries %llu", lost, (unsigned long long)gaps.with_lost, (unsigned long long)missing));
    if (exact_lost) {
        uint64_t want = lost_expected + (t.spoil == "lost" ? 1 : 0);
        b.check(lost == want, name + text(": TRACE_LOST %u, expected %llu", lost, (unsigned long long)want));
    }
    b.check(((status & kShotLost) != 0) == (lost != 0),
            name + text(": TRACE_STATUS LOST %d with TRACE_LOST %u", int((status & kShotLost) != 0), lost));
    std::printf("%s: %zu records, %zu with LOST (%llu entries, %zu gaps of 255), gaps without LOST %llu, "
                "TRACE_SENT %u, TRACE_LOST %u, USB_DROPPED +%u\n",
                name.c_str(), got.size(), gaps.lost_records, (unsigned long long)gaps.with_lost, gaps.saturated,
                (unsigned long long)gaps.without_lost, sent, lost, dropped);
}

// Single shot of one lane from the job start, compared record for record
void exact_job_shot(Bench& b, const std::string& name, acq::TraceConfig c) {
    Trace t(b);
    JobRun job = load_job(b);
    c.continuous = false;
    c.trigger = acq::kTriggerEvent;
    c.event = acq::kEventJobStart;
    c.pre = 0;
    acq::TraceStreams items = model_items(job, c, 1);
    acq::ShotOptions options;
    options.event_at = 0;
    acq::Shot want = acq::build_shot(c, items.stream[c.both_lanes ? 0 : c.lane], options);
    b.check(want.complete && want.records.size() == size_t(acq::kTraceDepth),
            name + text(": model shot complete with %zu records", want.records.size()));
    if (t.spoil == "entry")
        flip_entry(want.records, 100);

    size_t first_word = b.usb.stream.size();
    b.program(job.file.job);
    b.write(kIrqStatus, kIrqTriggered | kIrqShotDone);
    t.arm(c);
    uint32_t s = t.status();
    b.check((s & (kArmed | kTriggered | kShotDone)) == kArmed && b.read(kTraceLost) == 0 && b.read(kTraceSent) == 0,
            name + text(": ARM sets ARMED only, TRACE_STATUS 0x%08x", s));
    start_job(b, name);

    bool triggered = t.wait_status(kTriggered, kTriggered, t.cycles_ps(1.5 * kPassCycles), &s);
    uint32_t raised = b.read(kIrqStatus);
    b.check(triggered && (raised & kIrqTriggered),
            name + text(": TRIGGERED and IRQ 4, TRACE_STATUS 0x%08x, IRQ_STATUS 0x%08x", s, raised));
    bool done = t.wait_status(kArmed | kShotDone, kShotDone, t.cycles_ps(kPassCycles), &s);
    raised = b.read(kIrqStatus);
    b.check(done && (raised & kIrqShotDone),
            name + text(": single shot complete, ARMED clear, DONE and IRQ 5, TRACE_STATUS 0x%08x, IRQ_STATUS "
                        "0x%08x", s, raised));
    b.check(t.wait_quiet(50 * kUs, 5 * kMs), name + ": bridge quiet after the shot");

    Received got = parse(b, first_word);
    check_framing(b, name, got);
    compare_shot(b, name, shot_records(got, false), want.records);
    uint32_t sent = b.read(kTraceSent), lost = b.read(kTraceLost);
    b.check(sent == want.records.size() && lost == 0, name + text(": TRACE_SENT %u, TRACE_LOST %u", sent, lost));
    t.reset_core();
}

// Source 0: a whole capture from the ADC pins, then a capture failed by a clock stop

acq::CaptureConfig capture_setup(Bench& b) {
    acq::CaptureConfig config;
    config.if_freq = acq::if_freq_word(acq::kNominalIfHz + 1000.0);
    config.cap_shift = 4;
    acq::AdcSignal& signal = b.adc.signal;
    signal.seed = uint64_t(b.option_int("signal_seed", 5));
    signal.prn = 5;
    signal.if_hz = double(config.if_freq) * acq::kAdcRate / 4294967296.0 + 1337.0;
    signal.code_phase_chips = 365.0;
    b.write(kIfFreq, config.if_freq);
    b.write(kCapShift, uint32_t(config.cap_shift));
    return config;
}

std::vector<uint64_t> model_capture(const Bench& b, const acq::CaptureConfig& config, int slot, uint64_t first,
                                    int words) {
    std::vector<acq::AdcWord> adc =
        acq::adc_samples(b.adc.signal, first, size_t(acq::kDecimation) * 2 * size_t(words) + 3);
    std::vector<uint64_t> packed = acq::pack_words(acq::capture_samples(adc, config, 0, 2 * words));
    return acq::capture_items(slot, packed);
}

void test_capture(Bench& b) {
    const std::string name = "trace capture";
    Trace t(b);
    acq::CaptureConfig config = capture_setup(b);
    acq::TraceConfig c;
    c.source = acq::kTraceCapture;
    c.continuous = true;
    c.trigger = acq::kTriggerEvent;
    c.event = acq::kEventCaptureStart;
    uint32_t dropped = b.read(kUsbDropped);

    size_t first_word = b.usb.stream.size();
    t.arm(c);
    b.write(kIrqEnable, kIrqCaptureDone);
    b.arm(0);
    uint32_t status = b.read(kStatus);
    b.check(status & kCaptureActive, name + text(": capture into slot 0 running, STATUS 0x%08x", status));
    bool done = b.wait_for([&] { return b.irq(); }, 230 * kMs, 20 * kUs);
    status = b.read(kStatus);
    b.check(done && (status & kSlot0Valid) && !(status & kCaptureActive),
            name + text(": capture done, slot 0 valid, STATUS 0x%08x", status));
    b.write(kIrqStatus, kIrqCaptureDone);
    b.write(kIrqEnable, 0);
    bool valid = false;
    uint64_t stamp = b.read_stamp(0, valid);
    b.check(valid, name + text(": SLOT0_STAMP %llu valid", (unsigned long long)stamp));
    if (t.spoil == "stamp")
        ++stamp;
    uint32_t s = t.status();
    b.check((s & (kArmed | kTriggered)) == (kArmed | kTriggered),
            name + text(": shot armed and triggered, TRACE_STATUS 0x%08x", s));
    t.close(name, c, 20 * kMs);

    // Every word of the snapshot from the stamp the registers give
    std::vector<uint64_t> items = model_capture(b, config, 0, stamp, acq::kSnapshotWords);
    acq::ShotOptions options;
    options.event_at = 0;
    options.continuous_entries = items.size() - 1;
    acq::Shot want = acq::build_shot(c, items, options);
    Received got = parse(b, first_word);
    check_framing(b, name, got);
    std::vector<acq::TraceRecord> records = shot_records(got, false);
    compare_shot(b, name, records, want.records);
    check_counters(t, name, records, dropped, 0, true, 0);

    // Capture into slot 1 failed by a clock stop: a prefix of the model's words
    const std::string failed = name + ", failed capture";
    first_word = b.usb.stream.size();
    t.arm(c);
    b.arm(1);
    b.run_ps(300 * kUs);
    uint64_t stops = b.adc.stops;
    b.adc.stop(20 * kUs);
    b.wait_for([&] { return b.adc.stops > stops; }, 2 * kUs, 10000);
    b.run_ps(60 * kUs);
    status = b.read(kStatus);
    b.check(!(status & kCaptureActive) && !(status & kSlot1Valid),
            failed + text(": capture ended by the stop, slot 1 not valid, STATUS 0x%08x", status));
    t.close(failed, c, 5 * kMs);
    int64_t first = b.find_first_sample(1, config, int64_t(b.arm_count) - 8, int64_t(b.arm_count) + 16);
    b.check(first >= 0, failed + text(": first sample of the capture is ADC sample %lld", (long long)first));
    got = parse(b, first_word);
    check_framing(b, failed, got);
    records = shot_records(got, true);
    uint64_t written = b.capture_log[1].words;
    std::vector<uint64_t> prefix = model_capture(b, config, 1, uint64_t(std::max<int64_t>(first, 0)),
                                                 int(std::max<uint64_t>(records.size(), 1)));
    size_t differ = 0;
    for (size_t i = 0; i < records.size(); ++i)
        differ += records[i].entry != prefix[i] || records[i].index != uint16_t(i) || records[i].lost;
    b.check(!records.empty() && differ == 0,
            failed + text(": %zu records, the model's first words of the capture (%zu differ, %llu words written "
                          "to the SRAM)", records.size(), differ, (unsigned long long)written));
    t.reset_core();
}

void test_correlation(Bench& b) {
    acq::TraceConfig c;
    c.source = acq::kTraceCorrelation;
    c.lane = 1;
    c.segment = 1;
    c.block = 5;
    exact_job_shot(b, "trace correlation", c);
}

void test_power(Bench& b) {
    acq::TraceConfig c;
    c.source = acq::kTracePower;
    c.lane = 1;
    c.segment = 1;
    exact_job_shot(b, "trace power", c);
}

// Source 3: one lane in a row range record for record, then both lanes per lane
void test_accum(Bench& b) {
    std::string name = "trace accum, lane 0";
    acq::TraceConfig one;
    one.source = acq::kTraceUpdate;
    one.lane = 0;
    one.first_row = 100;
    one.last_row = 159;
    one.trigger = acq::kTriggerEvent;
    one.event = acq::kEventJobStart;

    Trace t(b);
    JobRun job = load_job(b);
    acq::TraceStreams items = model_items(job, one, 1);
    acq::ShotOptions options;
    options.event_at = 0;
    acq::Shot want = acq::build_shot(one, items.stream[0], options);
    b.check(want.complete && want.records.size() == size_t(acq::kTraceDepth) && items.stream[1].empty(),
            name + text(": model shot complete with %zu records, lane 1 none", want.records.size()));
    if (t.spoil == "entry")
        flip_entry(want.records, 1500);

    size_t first_word = b.usb.stream.size();
    b.program(job.file.job);
    t.arm(one);
    start_job(b, name);
    uint32_t s = 0;
    bool done = t.wait_status(kArmed | kShotDone, kShotDone, t.cycles_ps(kPassCycles), &s);
    b.check(done, name + text(": single shot complete, TRACE_STATUS 0x%08x", s));
    b.check(t.wait_quiet(50 * kUs, 5 * kMs), name + ": bridge quiet after the shot");
    size_t second_word = b.usb.stream.size();
    Received got = parse(b, first_word);
    check_framing(b, name, got);
    compare_shot(b, name, shot_records(got, false), want.records);

    // Both lanes on two rows: the queue sees two entries a cycle while both lanes are in the range
    name = "trace accum, both lanes";
    acq::TraceConfig both;
    both.source = acq::kTraceUpdate;
    both.both_lanes = true;
    both.first_row = 700;
    both.last_row = 701;
    both.continuous = true;
    acq::TraceStreams pair = model_items(job, both, 1);
    b.check(!pair.stream[0].empty() && !pair.stream[1].empty(),
            name + text(": model has %zu and %zu items", pair.stream[0].size(), pair.stream[1].size()));
    if (t.spoil == "lane")
        for (uint64_t& item : pair.stream[1])
            item ^= 1;
    uint32_t dropped = b.read(kUsbDropped);
    t.arm(both, kTraceForce);
    uint64_t armed_cycle = b.core_cycles;
    b.wait_for([&] { return b.core_cycles >= armed_cycle + 5 * 20480; }, t.cycles_ps(8 * 20480), 20 * kUs);
    t.close(name, both, 5 * kMs);
    size_t third_word = b.usb.stream.size();
    got = parse(b, second_word);
    check_framing(b, name, got);
    std::vector<acq::TraceRecord> records = shot_records(got, true);
    acq::TraceCheckOptions check;
    check.config = both;
    check.parity = true;
    acq::TraceCheck result = check_streams(b, name, records, pair, check);
    check_lanes(b, name, records, pair, both, false, false);
    b.check(result.matched[0] > 0 && result.matched[1] > 0,
            name + text(": records of both lanes (%zu and %zu)", result.matched[0], result.matched[1]));
    b.check(!records.empty() && records[0].trigger && records[0].index == 0,
            name + ": ARM with FORCE triggers on the first entry stored");
    check_counters(t, name, records, dropped, result.missing[0] + result.missing[1], false);

    // Both lanes, masked trigger on row 700 of segment 12 from either lane, PRE 4
    name = "trace accum, both lanes, masked";
    acq::TraceConfig compare = both;
    compare.continuous = false;
    compare.trigger = acq::kTriggerMasked;
    compare.pre = 4;
    compare.mask = (uint64_t(0x1F) << 43) | (uint64_t(0x7FF) << 31);
    compare.value = (uint64_t(12) << 43) | (uint64_t(700) << 31);
    t.arm(compare);
    bool fired = t.wait_status(kTriggered, kTriggered, t.cycles_ps(6 * 20480), &s);
    b.check(fired, name + text(": TRIGGERED, TRACE_STATUS 0x%08x", s));
    armed_cycle = b.core_cycles;
    b.wait_for([&] { return b.core_cycles >= armed_cycle + 2 * 20480; }, t.cycles_ps(3 * 20480), 20 * kUs);
    t.close(name, compare, 5 * kMs);
    got = parse(b, third_word);
    check_framing(b, name, got);
    records = shot_records(got, false);
    size_t triggers = 0, at = records.size(), early = 0;
    for (size_t i = 0; i < records.size(); ++i)
        if (records[i].trigger) {
            ++triggers;
            at = i;
        }
    for (size_t i = 0; i < at && i < records.size(); ++i)
        early += acq::trace_condition(compare, records[i].entry);
    b.check(triggers == 1 && at <= 4 && records[at].index == at && early == 0 &&
                acq::trace_condition(compare, records[at].entry),
            name + text(": one trigger, record %zu after its history, the first entry of either lane that meets the "
                        "condition", at));
    check.config = compare;
    check.parity = false;
    result = check_streams(b, name, records, pair, check);
    check_lanes(b, name, records, pair, compare, false, false);
    t.reset_core();
}

// Source 4: job, error and capture events in one continuous shot
void test_events(Bench& b) {
    const std::string name = "trace events";
    Trace t(b);
    JobRun job = load_job(b);
    acq::TraceConfig c;
    c.source = acq::kTraceEvent;
    c.continuous = true;
    c.trigger = acq::kTriggerEvent;
    c.event = acq::kEventJobStart;
    uint32_t dropped = b.read(kUsbDropped);
    size_t first_word = b.usb.stream.size();
    t.arm(c);

    // Bad job: 1, 4, 3
    acq::JobConfig bad = job.file.job;
    bad.rates[0].nwin = 0;
    b.program(bad);
    b.write(kControl, kStart);
    size_t records_before = b.usb.records.size();
    uint32_t status = b.wait_job_end(2 * kMs);
    b.check(status != 0xFFFFFFFFu && status_error(status) == 3 && b.wait_records(records_before + 1, 5 * kMs),
            name + text(": job with NWIN 0 ends with ERROR 3 and its job-end record, STATUS 0x%08x", status));

    // Capture into slot 1 ended by a clock stop: 7, 5, 8, then 6 when the clock is back
    b.arm(1);
    status = b.read(kStatus);
    b.check(status & kCaptureActive, name + text(": capture into slot 1 running, STATUS 0x%08x", status));
    b.run_ps(50 * kUs);
    uint64_t stops = b.adc.stops;
    b.adc.stop(10 * kUs);
    b.wait_for([&] { return b.adc.stops > stops; }, 2 * kUs, 10000);
    uint64_t taken = samples_taken(b);
    b.run_ps(40 * kUs);
    status = b.read(kStatus);
    b.check(!(status & (kCaptureActive | kClockLost | kSlot1Valid)),
            name + text(": capture failed, clock back, STATUS 0x%08x", status));

    // Good job: 1, 2, 3
    JobRun bad_run = job;
    bad_run.file.job = bad;
    acq::TraceStreams failed = model_items(bad_run, c);
    acq::TraceStreams good = model_items(job, c);
    uint16_t sequence = b.usb.records.empty() ? 0 : uint16_t(b.usb.records.back().sequence + 1);
    Expected expected = b.expect(job.file.job, job.snap, sequence);
    size_t first_record = b.usb.records.size();
    b.program(job.file.job);
    start_job(b, name);
    status = b.wait_job_end(b.job_timeout_ps(expected));
    b.check(status != 0xFFFFFFFFu && (status & 0xF7) == kDone, name + text(": job ends DONE, STATUS 0x%08x", status));
    b.wait_records(first_record + expected.records.size(), 100 * kMs);
    b.compare_records(name, first_record, expected.records);
    t.close(name, c, 5 * kMs);

    // Event 5's argument lies within n - 7 to n - 1
    Received got = parse(b, first_word);
    check_framing(b, name, got);
    std::vector<acq::TraceRecord> records = shot_records(got, false);
    int64_t low = int64_t(taken) - 7, high = int64_t(taken) - 1;
    if (t.spoil == "argument") {
        low += 7;
        high += 7;
    }
    uint32_t argument = uint32_t(high);
    int clock_lost = 0;
    for (const acq::TraceRecord& r : records)
        if ((r.entry >> 60) == uint64_t(acq::kEventClockLost)) {
            ++clock_lost;
            argument = uint32_t(r.entry);
        }
    b.check(clock_lost == 1 && int64_t(argument) >= low && int64_t(argument) <= high,
            name + text(": one clock-lost event, argument %u within %lld to %lld", argument, (long long)low,
                        (long long)high));

    acq::TraceStreams want;
    want.stream[0] = failed.stream[0];
    want.stream[0].insert(want.stream[0].end(), good.stream[0].begin(), good.stream[0].end());
    want.stream[1] = {acq::event_entry(acq::kEventCaptureStart, 0, 0, 1),
                      acq::event_entry(acq::kEventClockLost, 0, 0, argument),
                      acq::event_entry(acq::kEventCaptureEnd, 0, 0, 1),
                      acq::event_entry(acq::kEventClockBack, 0, 0, 0)};
    std::printf("%s: model job events", name.c_str());
    for (uint64_t e : want.stream[0])
        std::printf(" %016llx", (unsigned long long)e);
    std::printf("\n%s: received", name.c_str());
    for (const acq::TraceRecord& r : records)
        std::printf(" %016llx", (unsigned long long)r.entry);
    std::printf("\n");
    acq::TraceCheckOptions check;
    check.config = c;
    check.start = {0, 0};
    acq::TraceCheck result = check_streams(b, name, records, want, check);
    b.check(result.matched[0] == want.stream[0].size() && result.matched[1] == want.stream[1].size(),
            name + text(": every job event (%zu of %zu) and capture event (%zu of %zu)", result.matched[0],
                        want.stream[0].size(), result.matched[1], want.stream[1].size()));
    b.check(!records.empty() && records[0].trigger && records[0].entry == want.stream[0][0],
            name + ": trigger on the first job start, record 0");
    check_counters(t, name, records, dropped, 0, true, 0);
    t.reset_core();
}

// Magnitude, masked equal, FORCE and event triggers in one job
void test_trigger(Bench& b) {
    const std::string name = "trace trigger";
    Trace t(b);
    JobRun job = load_job(b);
    acq::TraceConfig c;
    c.source = acq::kTraceCorrelation;
    c.lane = 0;
    c.any_segment = true;
    c.block = 2;
    acq::TraceStreams model = model_items(job, c, 1);
    const std::vector<uint64_t>& items = model.stream[0];
    const size_t burst = acq::kBlock;
    b.check(items.size() == size_t(acq::kSegments) * burst, name + text(": model has %zu items", items.size()));
    if (items.size() != size_t(acq::kSegments) * burst)
        return;
    std::vector<size_t> marks;

    // Magnitude, PRE 50: the largest compare value of segments 0 to 2 first reaches the threshold
    std::string label = name + ", magnitude";
    acq::TraceConfig magnitude = c;
    magnitude.trigger = acq::kTriggerMagnitude;
    magnitude.pre = 50;
    for (size_t i = 0; i < 3 * burst; ++i)
        magnitude.threshold = std::max(magnitude.threshold, acq::trace_compare_value(c.source, items[i]));
    acq::Shot want_magnitude = acq::build_shot(magnitude, items, {});
    std::printf("%s: threshold %u fires on item %zu\n", label.c_str(), magnitude.threshold, want_magnitude.trigger);
    marks.push_back(b.usb.stream.size());
    b.program(job.file.job);
    t.arm(magnitude);
    start_job(b, label);
    uint32_t s = 0;
    b.check(t.wait_status(kArmed | kShotDone, kShotDone, t.cycles_ps(6 * 20480 + 100000), &s),
            label + text(": shot complete, TRACE_STATUS 0x%08x", s));
    t.wait_quiet(20 * kUs, 2 * kMs);

    // Masked equal, PRE 100: pass 0, segment 7, block 2, delay 700
    label = name + ", masked equal";
    acq::TraceConfig masked = c;
    masked.trigger = acq::kTriggerMasked;
    masked.pre = 100;
    size_t target = 7 * burst + 700;
    masked.mask = ~uint64_t(0) << 28;
    masked.value = items[target];
    std::vector<uint64_t> since_seven(items.begin() + long(7 * burst), items.end());
    acq::Shot want_masked = acq::build_shot(masked, since_seven, {});
    for (acq::TraceRecord& r : want_masked.records)
        r.parity = true;
    marks.push_back(b.usb.stream.size());
    t.arm(masked);
    b.check(t.wait_status(kArmed | kShotDone, kShotDone, t.cycles_ps(8 * 20480), &s),
            label + text(": shot complete, TRACE_STATUS 0x%08x", s));
    t.wait_quiet(20 * kUs, 2 * kMs);

    // FORCE, PRE 5, written after the ARM frame: a run of consecutive entries
    label = name + ", FORCE";
    acq::TraceConfig forced = c;
    forced.trigger = acq::kTriggerRegister;
    forced.pre = 5;
    marks.push_back(b.usb.stream.size());
    t.arm(forced);
    t.command(kTraceForce, forced);
    b.check(t.wait_status(kArmed | kShotDone, kShotDone, t.cycles_ps(3 * 20480), &s),
            label + text(": shot complete, TRACE_STATUS 0x%08x", s));
    t.wait_quiet(20 * kUs, 2 * kMs);

    // EVENT 0 never fires, and FORCE after DISARM does nothing
    label = name + ", event 0";
    acq::TraceConfig never;
    never.source = acq::kTraceEvent;
    never.trigger = acq::kTriggerEvent;
    never.event = 0;
    marks.push_back(b.usb.stream.size());
    t.arm(never);
    b.arm(1);
    b.run_ps(20 * kUs);
    s = t.status();
    b.check((s & (kArmed | kTriggered)) == kArmed && waiting(s) == 0,
            label + text(": capture start does not fire it, TRACE_STATUS 0x%08x", s));
    t.command(kTraceDisarm, never);
    t.command(kTraceForce, never);
    s = t.status();
    b.check((s & (kArmed | kTriggered | kShotDone)) == 0 && b.read(kTraceLost) == 0,
            label + text(": DISARM before the trigger leaves ARMED, TRIGGERED and DONE clear, TRACE_STATUS 0x%08x",
                         s));

    // EVENT 8, PRE 1, source 4: a clock stop gives 5, 8 (the trigger), 6
    label = name + ", event 8";
    acq::TraceConfig event = never;
    event.event = acq::kEventCaptureEnd;
    event.pre = 1;
    marks.push_back(b.usb.stream.size());
    t.arm(event);
    uint64_t stops = b.adc.stops;
    b.adc.stop(10 * kUs);
    b.wait_for([&] { return b.adc.stops > stops; }, 2 * kUs, 10000);
    uint64_t taken = samples_taken(b);
    b.run_ps(40 * kUs);
    t.close(label, event, 2 * kMs);
    marks.push_back(b.usb.stream.size());

    // Compare each shot
    Received got = parse(b, marks[0]);
    check_framing(b, name, got);
    std::vector<acq::TraceRecord> records = shot_records(got, false, marks[0], marks[1]);
    if (t.spoil == "entry")
        flip_entry(want_magnitude.records, 10);
    compare_shot(b, name + ", magnitude", records, want_magnitude.records);

    compare_shot(b, name + ", masked equal", shot_records(got, true, marks[1], marks[2]), want_masked.records);
    b.check(want_masked.trigger - want_masked.first == 100 && want_masked.records.size() == size_t(acq::kTraceDepth),
            name + text(", masked equal: model trigger after %zu entries of history",
                        want_masked.trigger - want_masked.first));

    records = shot_records(got, false, marks[2], marks[3]);
    size_t start = records.empty() ? 0 : size_t(std::find(items.begin(), items.end(), records[0].entry) - items.begin());
    size_t history = records.size();
    size_t out_of_run = 0, triggers = 0;
    for (size_t i = 0; i < records.size(); ++i) {
        out_of_run += start + i >= items.size() || records[i].entry != items[start + i] ||
                      records[i].index != uint16_t(i) || records[i].lost;
        if (records[i].trigger) {
            ++triggers;
            history = i;
        }
    }
    size_t after_masked = want_masked.first + 7 * burst + want_masked.records.size();
    b.check(!records.empty() && out_of_run == 0 && triggers == 1 && history <= 5 &&
                records.size() == size_t(acq::kTraceDepth) - 5 + history && records.back().shot_end &&
                start + history >= after_masked,
            name + text(", FORCE: %zu records from item %zu, a run of consecutive entries (%zu outside), one trigger "
                        "after %zu of history, shot end on the last, after the masked shot's item %zu",
                        records.size(), start, out_of_run, history, after_masked));

    // With less history than PRE the shot holds every entry stored since ARM. FORCE came a whole
    // frame after ARM and a burst stores one entry a cycle, so either the history ends a burst and
    // the trigger opens the next one, or the history opens a burst and the trigger follows it.
    auto delay_of = [](uint64_t entry) { return int((entry >> 28) & 0x7FF); };
    if (history < 5 && history < records.size()) {
        int shift = t.spoil == "force" ? 1 : 0;
        int trigger_delay = delay_of(records[history].entry);
        bool opens = trigger_delay == shift;
        bool follows = delay_of(records[0].entry) == shift && trigger_delay == int(history) + shift;
        b.check(opens || follows,
                name + text(", FORCE: %zu entries of history, trigger at delay %d of its block, the first entry "
                            "stored after FORCE", history, trigger_delay));
    }

    b.check(shot_records(got, true, marks[3], marks[4]).empty(), name + ", event 0: no records");

    records = shot_records(got, false, marks[4], marks[5]);
    uint32_t argument = records.empty() ? 0 : uint32_t(records[0].entry);
    b.check(int64_t(argument) >= int64_t(taken) - 7 && int64_t(argument) <= int64_t(taken) - 1,
            name + text(", event 8: clock-lost argument %u within n - 7 to n - 1, n = %llu", argument,
                        (unsigned long long)taken));
    std::vector<uint64_t> events = {acq::event_entry(acq::kEventClockLost, 0, 0, argument),
                                    acq::event_entry(acq::kEventCaptureEnd, 0, 0, 1),
                                    acq::event_entry(acq::kEventClockBack, 0, 0, 0)};
    acq::Shot want_event = acq::build_shot(event, events, {});
    compare_shot(b, name + ", event 8", records, want_event.records);
    t.reset_core();
}

// PRE 2047 and PRE 0 single shots, record for record
void test_pre(Bench& b) {
    const std::string name = "trace pre";
    Trace t(b);
    JobRun job = load_job(b);
    acq::TraceConfig c;
    c.source = acq::kTraceCorrelation;
    c.lane = 1;
    c.any_segment = true;
    c.block = 4;
    c.trigger = acq::kTriggerMasked;
    c.mask = ~uint64_t(0) << 28;
    acq::TraceStreams model = model_items(job, c, 1);
    const std::vector<uint64_t>& items = model.stream[1];
    const size_t burst = acq::kBlock;
    b.check(items.size() == size_t(acq::kSegments) * burst, name + text(": model has %zu items", items.size()));
    if (items.size() != size_t(acq::kSegments) * burst)
        return;

    // PRE 2047: the trigger entry completes the shot
    std::string label = name + " 2047";
    acq::TraceConfig deep = c;
    deep.pre = 2047;
    deep.value = items[2 * burst + 1500];
    acq::Shot want_deep = acq::build_shot(deep, items, {});
    b.check(want_deep.records.size() == size_t(acq::kTraceDepth) && want_deep.records.back().trigger &&
                want_deep.records.back().shot_end,
            label + ": model shot ends on its trigger entry");
    if (t.spoil == "entry")
        flip_entry(want_deep.records, 0);
    size_t first_word = b.usb.stream.size();
    b.program(job.file.job);
    t.arm(deep);
    start_job(b, label);

    // Before the trigger WAITING holds only the history the shot keeps
    uint32_t s = 0, most = 0;
    bool full = b.wait_for([&] {
        s = t.status();
        if (!(s & kTriggered))
            most = std::max(most, waiting(s));
        return (s & kTriggered) || waiting(s) >= 2047;
    }, t.cycles_ps(4 * 20480 + 100000), 2 * kUs);
    b.check(full && !(s & kTriggered) && most == 2047,
            label + text(": WAITING reaches 2047 before the trigger and no more (%u), TRACE_STATUS 0x%08x", most, s));
    b.check(t.wait_status(kArmed | kShotDone, kShotDone, t.cycles_ps(3 * 20480), &s),
            label + text(": shot complete, TRACE_STATUS 0x%08x", s));
    b.check(t.wait_quiet(20 * kUs, 2 * kMs), label + ": bridge quiet after the shot");
    size_t second_word = b.usb.stream.size();

    // PRE 0: the trigger entry is record 0
    label = name + " 0";
    acq::TraceConfig none = c;
    none.pre = 0;
    none.value = items[5 * burst + 300];
    std::vector<uint64_t> since_five(items.begin() + long(5 * burst), items.end());
    acq::Shot want_none = acq::build_shot(none, since_five, {});
    for (acq::TraceRecord& r : want_none.records)
        r.parity = true;
    t.arm(none);
    b.check(t.wait_status(kArmed | kShotDone, kShotDone, t.cycles_ps(6 * 20480), &s),
            label + text(": shot complete, TRACE_STATUS 0x%08x", s));
    b.check(t.wait_quiet(20 * kUs, 2 * kMs), label + ": bridge quiet after the shot");

    Received got = parse(b, first_word);
    check_framing(b, name, got);
    compare_shot(b, name + " 2047", shot_records(got, false, first_word, second_word), want_deep.records);
    compare_shot(b, label, shot_records(got, true, second_word), want_none.records);
    t.reset_core();
}

// Continuous shot of one correlation a cycle, drained with the bridge always ready
void test_drain(Bench& b) {
    const std::string name = "trace drain";
    Trace t(b);

    // Reset values of the trace registers
    int nonzero = 0;
    for (uint32_t address = kTraceCtrl; address <= kTraceSent; ++address)
        nonzero += b.read(address) != 0;
    b.check(nonzero == 0, name + text(": TRACE_CTRL to TRACE_SENT reset to 0 (%d differ)", nonzero));

    JobRun job = load_job(b);
    acq::TraceConfig c;
    c.source = acq::kTraceCorrelation;
    c.lane = 0;
    c.any_segment = true;
    c.any_block = true;
    c.continuous = true;
    acq::TraceStreams items = model_items(job, c, 1);
    if (t.spoil == "entry" && items.stream[0].size() > 3000)
        items.stream[0][3000] ^= 1;
    uint32_t dropped = b.read(kUsbDropped);
    size_t first_word = b.usb.stream.size();
    b.program(job.file.job);
    t.arm(c, kTraceForce);
    start_job(b, name);

    uint64_t measure_ps = uint64_t(b.option_int("drain_us", 1600)) * kUs;
    bool flowing = b.wait_for([&] { return b.usb.trace_records > 0; }, t.cycles_ps(150000), kUs);
    b.check(flowing, name + ": trace records reach the pins");
    uint64_t start_ps = b.now();
    b.run_ps(measure_ps);
    uint64_t stop_ps = b.now();
    uint32_t s = t.status();
    b.check((s & (kArmed | kTriggered)) == (kArmed | kTriggered) && (s & kShotLost) && waiting(s) <= 2048,
            name + text(": shot streaming with entries dropped, WAITING %u, TRACE_STATUS 0x%08x", waiting(s), s));
    t.close(name, c, 5 * kMs);

    Received got = parse(b, first_word);
    check_framing(b, name, got);
    std::vector<acq::TraceRecord> records = shot_records(got, false);
    std::vector<uint64_t> times = trace_word_times(b, got);
    double required = t.spoil == "rate" ? 240.0 : 24.0;
    Rate rate = drain_rate(times, start_ps, stop_ps, kMs, 10 * kUs);
    std::printf("%s: source 1, lane 0, any segment, any block, continuous, bridge ready: %.1f MB/s over the worst "
                "1 ms window (%zu windows), %.1f MB/s mean over %.3f ms, %.2f M records/s\n",
                name.c_str(), rate.lowest, rate.windows, rate.mean, rate.span_ms, rate.mean / 16.0);
    b.check(rate.windows > 0 && rate.span_ms >= 1.0 && rate.lowest >= required,
            name + text(": at least %.0f MB/s of trace over every 1 ms window (worst %.1f MB/s)", required,
                        rate.lowest));

    // The bridge outruns the framer, so the framer's one record every 8 core cycles (98.3 MB/s) is the rate
    double framer = t.spoil == "rate" ? 983.0 : 98.0;
    b.check(rate.lowest >= framer && rate.mean >= framer,
            name + text(": the framer's rate of one record every 8 core cycles, at least %.1f MB/s over every 1 ms "
                        "window (worst %.1f, mean %.1f MB/s)", framer, rate.lowest, rate.mean));

    acq::TraceCheckOptions check;
    check.config = c;
    check.start = {0, -1};
    acq::TraceCheck result = check_streams(b, name, records, items, check);
    b.check(!records.empty() && records[0].trigger && records[0].index == 0,
            name + ": ARM with FORCE triggers on the first entry");
    check_counters(t, name, records, dropped, result.missing[0], false);
    t.reset_core();
}

// Bridge held busy while one segment of powers arrives at one a cycle
void test_overflow(Bench& b) {
    const std::string name = "trace overflow";
    Trace t(b);
    JobRun job = load_job(b);
    acq::TraceConfig c;
    c.source = acq::kTracePower;
    c.lane = 0;
    c.segment = 2;
    c.continuous = true;
    c.trigger = acq::kTriggerEvent;
    c.event = acq::kEventJobStart;
    acq::TraceStreams items = model_items(job, c, 1);
    size_t total = items.stream[0].size();
    b.check(total == size_t(acq::kSegmentSamples), name + text(": model has %zu items", total));
    uint32_t dropped = b.read(kUsbDropped);
    size_t first_word = b.usb.stream.size();

    // usb_txe_n high from before START until 100 us after TRIGGERED is read
    uint64_t hold_after_ps = uint64_t(b.option_int("hold_us", 100)) * kUs;
    b.bridge.force_busy = true;
    uint64_t hold_start_ps = b.now();
    b.program(job.file.job);
    t.arm(c);
    start_job(b, name);
    uint32_t s = 0;
    bool triggered = t.wait_status(kTriggered, kTriggered, t.cycles_ps(4 * 20480 + 100000), &s);
    b.check(triggered, name + text(": TRIGGERED, TRACE_STATUS 0x%08x", s));
    uint64_t triggered_ps = b.now();
    b.run_ps(hold_after_ps - std::min(hold_after_ps, 10 * kUs));
    s = t.status();
    b.check(waiting(s) == 2048 && (s & kShotLost),
            name + text(": buffer full (WAITING %u) and LOST set before the release, TRACE_STATUS 0x%08x", waiting(s),
                        s));
    size_t words_in_hold = b.usb.stream.size() - first_word;
    b.bridge.force_busy = false;
    uint64_t release_ps = b.now();
    std::printf("%s: usb_txe_n held high for %.1f us, %.1f us after TRIGGERED was read\n", name.c_str(),
                double(release_ps - hold_start_ps) * 1e-6, double(release_ps - triggered_ps) * 1e-6);
    b.check(words_in_hold == 0, name + text(": no word accepted during the hold (%zu)", words_in_hold));

    // The rest of the segment arrives, then the buffer drains
    b.run_ps(t.cycles_ps(20480));
    b.wait_for([&] { return waiting(s = t.status()) == 0; }, 2 * kMs, 10 * kUs);
    t.close(name, c, 2 * kMs);

    Received got = parse(b, first_word);
    check_framing(b, name, got);
    std::vector<acq::TraceRecord> records = shot_records(got, false);
    acq::TraceCheckOptions check;
    check.config = c;
    check.start = {0, -1};
    acq::TraceCheck result = check_streams(b, name, records, items, check);

    // The records framed before the bridge filled, a full buffer, then the first drop
    size_t first_lost = 0;
    while (first_lost < records.size() && !records[first_lost].lost && records[first_lost].index == first_lost)
        ++first_lost;
    bool saturated = first_lost < records.size() && records[first_lost].lost &&
                     uint16_t(records[first_lost].index - first_lost) == 255;
    b.check(saturated && first_lost >= 2048 && first_lost <= 2048 + 8,
            name + text(": %zu records without a gap (2048 and the few framed before the bridge filled), then "
                        "LOST with a gap of 255 (index %u)",
                        first_lost, first_lost < records.size() ? records[first_lost].index : 0));
    check_counters(t, name, records, dropped, result.missing[0], true, total - records.size());
    t.reset_core();
}

// ARM while the last shot drains, ARM before the trigger, DISARM before the trigger
void test_rearm(Bench& b) {
    const std::string name = "trace rearm";
    Trace t(b);
    JobRun job = load_job(b);

    acq::TraceConfig first;
    first.source = acq::kTraceCorrelation;
    first.lane = 0;
    first.segment = 1;
    first.any_block = true;
    first.trigger = acq::kTriggerEvent;
    first.event = acq::kEventJobStart;
    acq::ShotOptions from_start;
    from_start.event_at = 0;
    acq::Shot want_first = acq::build_shot(first, model_items(job, first, 1).stream[0], from_start);

    acq::TraceConfig second;
    second.source = acq::kTraceCorrelation;
    second.lane = 0;
    second.any_segment = true;
    second.block = 3;
    second.trigger = acq::kTriggerMasked;
    second.mask = ~uint64_t(0) << 28;
    std::vector<uint64_t> items = model_items(job, second, 1).stream[0];
    second.value = items.size() > 4 * 2048 ? items[4 * 2048] : 0;
    std::vector<uint64_t> since_four(items.begin() + long(std::min<size_t>(items.size(), 4 * 2048)), items.end());
    acq::ShotOptions odd;
    odd.parity = t.spoil != "parity";
    acq::Shot want_second = acq::build_shot(second, since_four, odd);

    // Shot A from the job start, ARM for shot B while A drains
    size_t first_word = b.usb.stream.size();
    b.program(job.file.job);
    b.write(kIrqEnable, 0);
    t.arm(first);
    start_job(b, name);
    bool draining = b.wait_for([&] { return b.usb.trace_records >= 500; }, t.cycles_ps(3 * 20480 + 100000), kUs);
    b.check(draining, name + text(": shot A drains (%llu records)", (unsigned long long)b.usb.trace_records));
    b.write(kIrqStatus, kIrqTriggered | kIrqShotDone);
    t.arm(second);
    uint32_t s = t.status();
    b.check((s & (kArmed | kTriggered | kShotDone)) == kArmed,
            name + text(": ARM during the drain restarts the shot, TRACE_STATUS 0x%08x", s));
    b.run_ps(20 * kUs);
    s = t.status();
    uint32_t raised = b.read(kIrqStatus);
    b.check(!(s & kShotDone) && !(raised & (kIrqShotDone | kIrqTriggered)),
            name + text(": shot A's last record sets neither DONE nor IRQ 5, TRACE_STATUS 0x%08x, IRQ_STATUS 0x%08x",
                        s, raised));

    // Shot B
    bool triggered = t.wait_status(kTriggered, kTriggered, t.cycles_ps(4 * 20480), &s);
    raised = b.read(kIrqStatus);
    b.check(triggered && (raised & kIrqTriggered) && !(raised & kIrqShotDone),
            name + text(": shot B triggered, IRQ_STATUS 0x%08x", raised));
    b.write(kIrqEnable, kIrqShotDone);
    bool done = b.wait_for([&] { return b.irq(); }, t.cycles_ps(2 * 20480), 2 * kUs);
    s = t.status();
    b.check(done && (s & (kArmed | kShotDone)) == kShotDone,
            name + text(": shot B complete, DONE and irq_n with IRQ 5, TRACE_STATUS 0x%08x", s));
    b.write(kIrqEnable, 0);
    b.write(kIrqStatus, kIrqTriggered | kIrqShotDone);
    b.check(t.wait_quiet(20 * kUs, 2 * kMs), name + ": bridge quiet after shot B");
    uint32_t sent = b.read(kTraceSent), lost = b.read(kTraceLost);
    size_t third_word = b.usb.stream.size();

    // Shot C armed before its trigger, restarted by ARM D, then DISARM
    acq::TraceConfig idle = second;
    idle.pre = 100;
    idle.value = ~uint64_t(0);
    t.arm(idle);
    bool history = t.wait_status(0xFFF0000u, 100u << 16, t.cycles_ps(3 * 20480), &s);
    b.check(history && (s & (kArmed | kTriggered)) == kArmed,
            name + text(": shot C keeps 100 entries of history, TRACE_STATUS 0x%08x", s));
    t.arm(idle);
    s = t.status();
    uint32_t lost_rearm = b.read(kTraceLost);
    b.check((s & (kArmed | kTriggered)) == kArmed && lost_rearm == 0 && waiting(s) <= 100,
            name + text(": ARM before the trigger discards the history uncounted, TRACE_LOST %u, TRACE_STATUS 0x%08x",
                        lost_rearm, s));
    t.wait_status(0xFFF0000u, 100u << 16, t.cycles_ps(3 * 20480), &s);
    t.command(kTraceDisarm, idle);
    s = t.status();
    b.check((s & (kArmed | kTriggered | kShotDone)) == 0 && waiting(s) == 0 && b.read(kTraceLost) == 0,
            name + text(": DISARM before the trigger, TRACE_STATUS 0x%08x", s));
    b.run_ps(50 * kUs);

    // Records: A's are a prefix of its shot with parity 0, B's are exact with parity 1
    Received got = parse(b, first_word);
    check_framing(b, name, got);
    std::vector<acq::TraceRecord> a = shot_records(got, false, first_word, third_word);
    std::vector<acq::TraceRecord> bshot = shot_records(got, true, first_word, third_word);
    size_t late = 0;
    bool seen_b = false;
    for (size_t i = 0; i < got.records.size() && got.offset[i] < third_word; ++i) {
        seen_b = seen_b || got.records[i].parity;
        late += seen_b && !got.records[i].parity;
    }
    size_t mismatched = 0;
    for (size_t i = 0; i < a.size(); ++i)
        mismatched += i >= want_first.records.size() ||
                      acq::encode_trace_record(a[i]) != acq::encode_trace_record(want_first.records[i]);
    b.check(!a.empty() && a.size() < want_first.records.size() && mismatched == 0 && late == 0,
            name + text(": shot A sent %zu of %zu records, its first ones (%zu differ), all before shot B's", a.size(),
                        want_first.records.size(), mismatched));
    compare_shot(b, name + ", shot B", bshot, want_second.records);
    b.check(lost == want_first.records.size() - a.size(),
            name + text(": shot B's TRACE_LOST %u counts the %zu entries of A discarded at the ARM", lost,
                        want_first.records.size() - a.size()));
    b.check(sent >= bshot.size() && sent <= bshot.size() + 1,
            name + text(": shot B's TRACE_SENT %u is its %zu records plus A's record in framing at the ARM", sent,
                        bshot.size()));
    b.check(got.records.size() == a.size() + bshot.size(), name + ": no record of shots C and D");
    t.reset_core();
}

// usb resets while candidate and trace records share the bridge
void test_usb_reset(Bench& b) {
    const std::string name = "trace usb reset";
    Trace t(b);
    JobRun job = load_job(b);
    acq::TraceConfig c;
    c.source = acq::kTraceCorrelation;
    c.lane = 0;
    c.any_segment = true;
    c.block = 9;
    c.continuous = true;
    c.trigger = acq::kTriggerEvent;
    c.event = acq::kEventJobStart;
    acq::TraceStreams items = model_items(job, c, 1);
    Expected expected = b.expect(job.file.job, job.snap, 0);
    size_t first_record = b.usb.records.size();
    uint32_t dropped = b.read(kUsbDropped);
    uint32_t resent = b.read(kUsbResent);
    size_t first_word = b.usb.stream.size();

    b.program(job.file.job);
    t.arm(c);
    start_job(b, name);

    // Hold the bridge from segment 17 of 20 to the job end, so candidates and trace wait together. The
    // place is timed from START, because the records received by then depend on the bridge's rate.
    uint64_t late_cycle = b.core_cycles + uint64_t((t.spoil == "late" ? 24 : 17) * kPassCycles / 20);
    bool late = b.wait_for([&] { return b.core_cycles >= late_cycle; }, t.cycles_ps(1.5 * kPassCycles), 5 * kUs);
    bool running = (b.read(kStatus) & kBusy) != 0;
    b.check(late && running && b.usb.trace_records > 0,
            name + text(": job still running at segment 17 with %llu trace records received",
                        (unsigned long long)b.usb.trace_records));
    b.bridge.force_busy = true;
    uint32_t status = b.wait_job_end(t.cycles_ps(kPassCycles));
    b.check(status != 0xFFFFFFFFu && (status & 0xF7) == kDone, name + text(": job ends DONE, STATUS 0x%08x", status));

    // First usb reset 20 words after the release, the second once the candidates are in
    // Frames take effect at their last byte, a chip-select gap before write() returns
    auto usb_reset = [&](const std::string& label) {
        b.write(kControl, kRstUsb);
        uint64_t reset_ps = b.now() - b.spi_gap_ps;
        b.run_ps(10 * kUs);
        b.write(kControl, 0);
        uint64_t release_ps = b.now() - b.spi_gap_ps;
        size_t in_reset = 0, words = b.usb.stream.size();
        while (words > 0 && b.usb.stream_ps[words - 1] >= release_ps)
            --words;
        for (size_t i = words; i-- > 0 && b.usb.stream_ps[i] >= reset_ps + kUs;)
            ++in_reset;
        bool flowing = b.wait_for([&] { return b.usb.stream.size() > words; }, 100 * kUs, 50000);
        double cycles = flowing ? double(b.usb.stream_ps[words] - release_ps) / 15000.0 : -1.0;
        std::printf("%s: first word %.1f usb_clk cycles after the release\n", label.c_str(), cycles);
        b.check(in_reset == 0, label + text(": no word taken from 1 us into the reset to its release (%zu)", in_reset));
        b.check(flowing, label + ": words flow again after the release with usb_txe_n low");
    };
    b.bridge.force_busy = false;
    size_t release_words = b.usb.stream.size();
    b.wait_for([&] { return b.usb.stream.size() >= release_words + 20; }, 100 * kUs, 20000);
    usb_reset(name + ", first reset");
    bool arrived = b.wait_records(first_record + expected.records.size(), 20 * kMs);
    b.check(arrived, name + ": every candidate and job-end record arrives");
    uint64_t seen = b.usb.trace_records;
    b.wait_for([&] { return b.usb.trace_records >= seen + 100; }, 2 * kMs, 2 * kUs);
    usb_reset(name + ", second reset");

    b.wait_for([&] { return waiting(t.status()) == 0; }, 5 * kMs, 10 * kUs);
    t.close(name, c, 5 * kMs);
    b.compare_records(name, first_record, expected.records);
    std::printf("%s: USB_RESENT +%u\n", name.c_str(), b.read(kUsbResent) - resent);

    Received got = parse(b, first_word);
    std::vector<acq::TraceRecord> records = shot_records(got, false);
    acq::TraceCheckOptions check;
    check.config = c;
    check.start = {0, -1};
    check.transit_gaps = true;
    acq::TraceCheck result = check_streams(b, name, records, items, check);
    uint32_t lost_in_transit = b.read(kUsbDropped) - dropped;
    b.check(lost_in_transit > 0, name + text(": USB_DROPPED counts %u trace records lost to the resets", lost_in_transit));
    check_counters(t, name, records, dropped, result.missing[0], false);
    t.reset_core();
}

// The heaviest source beside a whole job: records, grid and stalls still match the model
void test_job(Bench& b) {
    const std::string name = "trace job";
    Trace t(b);
    b.bridge.force_ready = false;
    JobRun job = load_job(b);
    acq::TraceConfig c;
    c.source = acq::kTraceUpdate;
    c.both_lanes = true;
    c.first_row = 0;
    c.last_row = 2047;
    c.continuous = true;
    acq::TraceStreams items = model_items(job, c);
    if (t.spoil == "lane")
        for (uint64_t& item : items.stream[1])
            item ^= 1;
    Expected expected = b.expect(job.file.job, job.snap, 0);
    size_t first_record = b.usb.records.size();
    size_t first_pass = b.scan.passes.size();
    uint32_t dropped = b.read(kUsbDropped);
    size_t first_word = b.usb.stream.size();

    b.program(job.file.job);
    t.arm(c, kTraceForce);
    start_job(b, name);
    uint32_t status = b.wait_job_end(b.job_timeout_ps(expected));
    b.check(status != 0xFFFFFFFFu && (status & 0xF7) == kDone, name + text(": job ends DONE, STATUS 0x%08x", status));
    bool arrived = b.wait_records(first_record + expected.records.size(), 20 * kMs);
    b.check(arrived, name + ": every record arrives at the bridge");
    b.compare_records(name, first_record, expected.records);
    b.compare_grids(name, first_pass, expected);
    uint32_t passes = b.read(kPassCount), drops = b.read(kTrackDrops);
    b.check(passes == expected.job.passes && drops == expected.job.track_drops,
            name + text(": PASS_COUNT %u, TRACK_DROPS %u", passes, drops));
    uint32_t stall0 = b.read(kStallLane0), stall1 = b.read(kStallLane1);
    double budget = 0.05 * kPassCycles * double(expected.passes.size());
    std::printf("%s: accumulator stalls lane 0 %u, lane 1 %u cycles\n", name.c_str(), stall0, stall1);
    b.check(stall0 <= budget && stall1 <= budget, name + ": accumulator stalls within 5 % of the pass time");

    t.close(name, c, 10 * kMs);
    Received got = parse(b, first_word);
    std::vector<acq::TraceRecord> records = shot_records(got, false);
    std::printf("%s: %zu words outside good records, from stream restarts\n", name.c_str(), got.skipped);
    acq::TraceCheckOptions check;
    check.config = c;
    check.transit_gaps = true;
    acq::TraceCheck result = check_streams(b, name, records, items, check);
    check_lanes(b, name, records, items, c, true, true);
    b.check(result.matched[0] > 0 && result.matched[1] > 0,
            name + text(": records of both lanes (%zu and %zu)", result.matched[0], result.matched[1]));
    check_counters(t, name, records, dropped, result.missing[0] + result.missing[1], false);
    t.reset_core();
}

// The host parser and the shot checks, each fed one bad input
void test_selftest(Bench& b) {
    const std::string name = "trace selftest";
    acq::TraceConfig c;
    c.source = acq::kTraceCapture;
    c.continuous = true;
    c.trigger = acq::kTriggerRegister;
    std::vector<uint64_t> items;
    for (int x = 0; x < 64; x += 2)
        items.push_back(acq::capture_entry(0, x, 0xA5C3A5C1ull + uint64_t(x)));
    acq::ShotOptions options;
    options.force_at = 0;
    options.continuous_entries = items.size() - 1;
    acq::Shot shot = acq::build_shot(c, items, options);

    // A record cut on the wire, a header value among the data and a candidate record
    UsbMonitor monitor;
    monitor.keep_stream = true;
    std::vector<uint16_t> words = shot.words();
    std::vector<uint16_t> cut(words.begin() + 8, words.begin() + 13);
    std::vector<uint16_t> wire(words.begin(), words.begin() + 8);
    wire.insert(wire.end(), cut.begin(), cut.end());
    acq::Candidate candidate;
    candidate.pass.prn = 5;
    candidate.result.best = 1000;
    std::vector<uint16_t> record = acq::encode_candidate(candidate, 0, 1, 0);
    wire.insert(wire.end(), record.begin(), record.end());
    wire.insert(wire.end(), words.begin() + 8, words.end());
    for (uint16_t w : wire)
        monitor.word(w, 3, 0);
    acq::HostParse parsed = acq::parse_host_stream(wire, true);
    size_t trace_count = acq::trace_records(parsed).size();
    b.check(trace_count == items.size() && parsed.records.size() == items.size() + 1 && parsed.skipped == cut.size(),
            name + text(": host parser resumes after a cut record (%zu trace records, %zu skipped)", trace_count,
                        parsed.skipped));
    b.check(monitor.errors.empty() && monitor.records.size() == 1 && monitor.trace_records == items.size(),
            name + text(": bridge monitor keeps trace records apart and resumes after the cut (%zu errors)",
                        monitor.errors.size()));
    monitor.word(0x1234, 3, 0);
    b.check(!monitor.errors.empty(), name + ": word outside a record still caught by the monitor");

    int passed = b.passed, failed = b.failed;
    b.quiet = true;
    auto failures = [&](const std::function<void()>& run) {
        int before = b.failed;
        run();
        return b.failed - before;
    };
    std::vector<acq::TraceRecord> good = acq::trace_records(acq::parse_host_stream(words, true));
    int caught_good = failures([&] { compare_shot(b, "selftest", good, shot.records); });
    std::vector<acq::TraceRecord> bad = good;
    flip_entry(bad, 7);
    int caught_entry = failures([&] { compare_shot(b, "selftest", bad, shot.records); });
    bad = good;
    bad[5].parity = !bad[5].parity;
    int caught_parity = failures([&] { compare_shot(b, "selftest", bad, shot.records); });
    acq::TraceStreams streams;
    streams.stream[0] = items;
    acq::TraceCheckOptions check;
    check.config = c;
    check.start = {0, -1};
    bad = good;
    bad.erase(bad.begin() + 10, bad.begin() + 13);
    int caught_gap = failures([&] { check_streams(b, "selftest", bad, streams, check); });
    bad[10].lost = true;
    int caught_lost = failures([&] { check_streams(b, "selftest", bad, streams, check); });
    b.quiet = false;
    b.passed = passed;
    b.failed = failed;
    b.check(caught_good == 0, name + ": matching shot passes the record comparison");
    b.check(caught_entry > 0, name + ": one wrong entry bit caught by the record comparison");
    b.check(caught_parity > 0, name + ": wrong shot parity caught by the record comparison");
    b.check(caught_gap > 0, name + ": index gap without LOST caught by the stream check");
    b.check(caught_lost == 0, name + ": the same gap with LOST accepted by the stream check");
    Gaps gaps = gaps_of(bad);
    b.check(gaps.with_lost == 3 && gaps.lost_records == 1, name + text(": LOST gap summed as %llu",
                                                                       (unsigned long long)gaps.with_lost));

    // Two lanes into a full 16-entry queue, one entry taken every eighth cycle
    acq::TraceConfig pair;
    pair.source = acq::kTraceUpdate;
    pair.both_lanes = true;
    pair.continuous = true;
    acq::TraceStreams lanes;
    std::vector<acq::TraceRecord> shared;
    std::vector<uint64_t> queue;
    int dropped = 0;
    for (int cycle = 0; cycle < 800; ++cycle) {
        for (int lane = 0; lane < 2; ++lane) {
            lanes.stream[lane].push_back(acq::update_entry(0, 0, lane, cycle, lane, uint32_t(cycle)));
            if (queue.size() < 16)
                queue.push_back(lanes.stream[lane].back());
            else
                ++dropped;
        }
        if (cycle % 8 == 7) {
            acq::TraceRecord r;
            r.source = acq::kTraceUpdate;
            r.entry = queue.front();
            r.lost = dropped > 0;
            r.index = uint16_t(shared.empty() ? 0 : shared.back().index + 1 + dropped);
            queue.erase(queue.begin());
            shared.push_back(r);
            dropped = 0;
        }
    }
    b.quiet = true;
    passed = b.passed;
    failed = b.failed;
    int caught_lanes_good = failures([&] { check_lanes(b, "selftest", shared, lanes, pair, true, false); });
    bad = shared;
    std::swap(bad[40], bad[42]);
    int caught_order = failures([&] { check_lanes(b, "selftest", bad, lanes, pair, true, false); });
    bad = shared;
    bad[60].index = uint16_t(bad[59].index + 1);
    bad[60].lost = false;
    int caught_short = failures([&] { check_lanes(b, "selftest", bad, lanes, pair, true, false); });
    b.quiet = false;
    b.passed = passed;
    b.failed = failed;
    b.check(caught_lanes_good == 0, name + ": interleaved lanes with queue drops pass the lane check");
    b.check(caught_order > 0, name + ": two records of one lane swapped caught by the lane check");
    b.check(caught_short > 0, name + ": items skipped with no gap caught by the lane check");

    // Rate over 1 ms windows: 16 bytes every 0.7 us is 22.9 MB/s and fails the requirement
    std::vector<uint64_t> slow, fast;
    for (uint64_t k = 0; k < 3000; ++k)
        for (uint64_t w = 0; w < 8; ++w) {
            slow.push_back(k * 700000 + w * 15000);
            fast.push_back(k * 600000 + w * 15000);
        }
    Rate low = drain_rate(slow, 0, ~uint64_t(0), kMs, 10 * kUs);
    Rate high = drain_rate(fast, 0, ~uint64_t(0), kMs, 10 * kUs);
    b.check(low.lowest < 24.0 && high.lowest >= 24.0,
            name + text(": rate measure gives %.2f and %.2f MB/s for records every 0.7 and 0.6 us", low.lowest,
                        high.lowest));
}

// Word 2 and the flags of one shot's records
struct ShotFlags {
    size_t triggers = 0;
    size_t trigger = SIZE_MAX;        // first record with the trigger flag
    size_t ends = 0;
    size_t wrong_word2 = 0;           // other source or reserved bits set
};

ShotFlags flags_of(const std::vector<acq::TraceRecord>& records, int source) {
    ShotFlags f;
    for (size_t i = 0; i < records.size(); ++i) {
        const acq::TraceRecord& r = records[i];
        f.wrong_word2 += r.source != source || r.reserved != 0;
        if (r.trigger && f.triggers++ == 0)
            f.trigger = i;
        f.ends += r.shot_end;
    }
    return f;
}

// Position of an entry among a lane's items, -1 when it is not there
long item_position(const acq::TraceStreams& items, int lane, uint64_t entry) {
    const std::vector<uint64_t>& list = items.stream[lane & 1];
    auto found = std::find(list.begin(), list.end(), entry);
    return found == list.end() ? -1 : long(found - list.begin());
}

// First or last record of lane 0 in a shot, -1 when the lane has none
long lane_record(const std::vector<acq::TraceRecord>& records, const acq::TraceConfig& c, bool last) {
    for (size_t k = 0; k < records.size(); ++k) {
        size_t i = last ? records.size() - 1 - k : k;
        if (acq::trace_stream_of(c, records[i].entry) == 0)
            return long(i);
    }
    return -1;
}

// START, then wait until the updates of both lanes reach the accumulator
void start_updates(Bench& b, Trace& t, const std::string& name, bool wrong) {
    b.pass_start[0].clear();
    b.pass_start[1].clear();
    start_job(b, name);
    bool flowing = b.wait_for([&] { return !b.pass_start[0].empty() && !b.pass_start[1].empty(); },
                              t.cycles_ps(kPassCycles), 10 * kUs);
    unsigned long long first[2] = {0, 0};
    for (int lane = 0; lane < 2; ++lane)
        if (!b.pass_start[lane].empty())
            first[lane] = (unsigned long long)b.pass_start[lane][0];
    b.check(flowing != wrong, name + text(": updates of both lanes reach the accumulator (lane 0 at cycle %llu, "
                                          "lane 1 at cycle %llu)", first[0], first[1]));
    b.run_ps(t.cycles_ps(4096));
}

// Core cycles between the last bits of two register writes of the same length
double cycles_between(const Bench& b, uint64_t first_ps, uint64_t second_ps) {
    return double(second_ps - first_ps) / b.core_period_ps();
}

// Source 3 on both lanes and every row gives two entries a cycle against one stored, so the input
// queue stays full. It holds entries at an ARM, at a single shot's completion and at DISARM.
void test_queue(Bench& b) {
    const std::string name = "trace queue";
    Trace t(b);
    const uint32_t wrong = t.spoil == "queue" ? 1 : 0;
    JobRun job = load_job(b);
    acq::TraceConfig c;
    c.source = acq::kTraceUpdate;
    c.both_lanes = true;
    c.first_row = 0;
    c.last_row = 2047;
    c.continuous = true;
    acq::TraceStreams items = model_items(job, c, 1);
    if (wrong)
        for (uint64_t& item : items.stream[0])
            item ^= 1;
    uint32_t dropped = b.read(kUsbDropped);
    b.program(job.file.job);
    start_updates(b, t, name, wrong != 0);

    // Shot A streams from ARM with FORCE, then the bridge is held until the buffer is full and the
    // framer waits inside a record, so WAITING and TRACE_SENT stand still
    std::string label = name + ", ARM";
    size_t a_word = b.usb.stream.size();
    t.arm(c, kTraceForce);
    b.run_ps(100 * kUs);
    b.bridge.force_busy = true;
    b.run_ps(50 * kUs);
    uint32_t sent_held = b.read(kTraceSent);
    uint32_t s = t.status();
    uint32_t sent_again = b.read(kTraceSent);
    uint32_t waiting_held = waiting(s);
    b.check((s & (kArmed | kTriggered | kShotLost | kShotDone)) == (kArmed | kTriggered | kShotLost) &&
                waiting_held == 2048 - wrong && sent_again == sent_held,
            label + text(": shot A held with its buffer full, WAITING %u, TRACE_SENT %u then %u, TRACE_STATUS "
                         "0x%08x", waiting_held, sent_held, sent_again, s));

    // Shot B, single, PRE 0, armed without FORCE: A's unframed entries, the buffer's and the queue's,
    // are counted at once, and B's own drops before its trigger are not
    acq::TraceConfig single = c;
    single.continuous = false;
    t.arm(single);
    uint32_t lost_arm = b.read(kTraceLost);
    s = t.status();
    uint32_t sent_arm = b.read(kTraceSent);
    b.run_ps(20 * kUs);
    uint32_t lost_later = b.read(kTraceLost);
    uint32_t queued = lost_arm - waiting_held;
    std::printf("%s: TRACE_LOST %u at the ARM, %u of them from the input queue\n", label.c_str(), lost_arm, queued);
    b.check((s & (kArmed | kTriggered | kShotDone)) == kArmed && waiting(s) == wrong && sent_arm == 0,
            label + text(": ARM restarts with nothing stored, TRACE_SENT %u, TRACE_STATUS 0x%08x", sent_arm, s));
    b.check(lost_arm >= waiting_held + 1 - wrong && lost_arm <= waiting_held + 16 - 16 * wrong,
            label + text(": TRACE_LOST %u counts A's %u waiting entries and its queued ones (1 to 16)", lost_arm,
                         waiting_held));
    b.check(lost_later == lost_arm + wrong,
            label + text(": drops before B's trigger uncounted, TRACE_LOST %u 20 us later", lost_later));

    // FORCE: B takes 2048 entries into the buffer while the bridge is still held
    label = name + ", single shot";
    t.command(kTraceForce, single);
    bool complete = t.wait_status(kArmed | kTriggered, kTriggered, t.cycles_ps(30000), &s);
    uint32_t lost_complete = b.read(kTraceLost);
    b.run_ps(20 * kUs);
    uint32_t lost_after = b.read(kTraceLost);
    b.check(complete && waiting(s) == 2048 - wrong && !(s & kShotDone),
            label + text(": shot B complete with 2048 entries stored and none framed, TRACE_STATUS 0x%08x", s));
    b.check(lost_after == lost_complete + wrong,
            label + text(": nothing counted after completion, TRACE_LOST %u then %u", lost_complete, lost_after));

    // Release: A's record in framing goes first, then B's shot
    b.bridge.force_busy = false;
    bool done = t.wait_status(kShotDone, kShotDone, 5 * kMs, &s);
    b.check(done != bool(wrong), label + text(": DONE once B has drained, TRACE_STATUS 0x%08x", s));
    b.check(t.wait_quiet(50 * kUs, 5 * kMs) != bool(wrong), label + ": bridge quiet after shot B");
    uint32_t sent_b = b.read(kTraceSent), lost_b = b.read(kTraceLost);
    uint32_t dropped_b = b.read(kUsbDropped) - dropped;
    size_t c_word = b.usb.stream.size();

    Received got = parse(b, a_word);
    check_framing(b, name, got);
    std::vector<acq::TraceRecord> first_shot = shot_records(got, false, a_word, c_word);
    std::vector<acq::TraceRecord> second_shot = shot_records(got, true, a_word, c_word);
    size_t late = 0;
    bool seen_b = false;
    for (size_t i = 0; i < got.records.size() && got.offset[i] < c_word; ++i) {
        seen_b = seen_b || got.records[i].parity;
        late += seen_b && !got.records[i].parity;
    }
    label = name + ", ARM";
    ShotFlags fa = flags_of(first_shot, c.source);
    b.check(first_shot.size() == size_t(sent_held) + 1 + wrong && late == 0 && dropped_b == 0,
            label + text(": shot A sent %zu records, the %u handed over before the ARM and the one in framing, all "
                         "before B's (%zu after), USB_DROPPED +%u",
                         first_shot.size(), sent_held, late, dropped_b));
    b.check(!first_shot.empty() && fa.triggers == 1 && fa.trigger == wrong && first_shot[0].index == 0 &&
                fa.ends == 0 && fa.wrong_word2 == 0,
            label + text(": shot A triggers on its first record, no shot end (%zu triggers, %zu ends)", fa.triggers,
                         fa.ends));
    check_lanes(b, label + ", shot A", first_shot, items, c, false, false);

    label = name + ", single shot";
    ShotFlags fb = flags_of(second_shot, c.source);
    Gaps gaps = gaps_of(second_shot);
    b.check(second_shot.size() == size_t(acq::kTraceDepth) - wrong && fb.triggers == 1 && fb.trigger == 0 &&
                second_shot[0].index == 0 && fb.ends == 1 && second_shot.back().shot_end && fb.wrong_word2 == 0,
            label + text(": shot B has %zu records, the trigger first with index 0, the shot end on the last",
                         second_shot.size()));
    check_lanes(b, label + ", shot B", second_shot, items, c, false, false);
    b.check(gaps.lost_records > (wrong ? second_shot.size() : 0),
            label + text(": queue drops seen in B (%zu records with LOST, %llu entries)", gaps.lost_records,
                         (unsigned long long)gaps.with_lost));
    uint64_t beyond = uint64_t(lost_b) - lost_arm - gaps.with_lost;
    std::printf("%s: TRACE_LOST %u = %u at the ARM + %llu in LOST gaps + %lld after the last entry taken\n",
                label.c_str(), lost_b, lost_arm, (unsigned long long)gaps.with_lost,
                (long long)lost_b - lost_arm - (long long)gaps.with_lost);
    b.check(lost_b == lost_arm + gaps.with_lost + wrong && beyond == 0,
            label + text(": TRACE_LOST %u is the ARM's %u plus B's LOST gaps %llu, nothing counted after the "
                         "shot's last entry is taken",
                         lost_b, lost_arm, (unsigned long long)gaps.with_lost));
    b.check(sent_b == second_shot.size() + 1 + wrong,
            label + text(": TRACE_SENT %u is B's %zu records and A's record in framing at the ARM", sent_b,
                         second_shot.size()));
    long a_last = lane_record(first_shot, c, true), b_first = lane_record(second_shot, c, false);
    long a_position = a_last < 0 ? -1 : item_position(items, 0, first_shot[size_t(a_last)].entry);
    long b_position = b_first < 0 ? -1 : item_position(items, 0, second_shot[size_t(b_first)].entry);
    b.check(a_position >= 0 && b_position > a_position + long(waiting_held),
            label + text(": B's first lane 0 entry is item %ld, after A's last one (item %ld) and the %u entries "
                         "discarded from the buffer", b_position, a_position, waiting_held));

    // Shot C: ARM with FORCE, then DISARM one frame later with the bridge ready and the buffer far
    // from full. The write port stores one entry a cycle, so C holds at most one entry per cycle
    // from ARM to DISARM, and the queued entries must not follow.
    label = name + ", DISARM";
    dropped = b.read(kUsbDropped);
    t.arm(c, kTraceForce);
    uint64_t armed_ps = b.now() - b.spi_gap_ps;
    t.command(kTraceDisarm, c);
    uint64_t disarmed_ps = b.now() - b.spi_gap_ps;
    uint32_t lost_disarm = b.read(kTraceLost);
    s = t.status();
    b.check((s & (kArmed | kTriggered)) == (kTriggered | (wrong ? kArmed : 0)),
            label + text(": DISARM after the trigger clears ARMED, TRACE_STATUS 0x%08x", s));
    done = t.wait_status(kShotDone, kShotDone, 2 * kMs, &s);
    b.check((done && t.wait_quiet(50 * kUs, 2 * kMs)) != bool(wrong),
            label + text(": DONE and a quiet bridge, TRACE_STATUS 0x%08x", s));
    uint32_t lost_c = b.read(kTraceLost), sent_c = b.read(kTraceSent);
    uint32_t dropped_c = b.read(kUsbDropped) - dropped;
    size_t d_word = b.usb.stream.size();
    got = parse(b, c_word);
    check_framing(b, label, got);
    std::vector<acq::TraceRecord> third_shot = shot_records(got, false, c_word, d_word);
    double cycles = cycles_between(b, armed_ps, disarmed_ps);
    std::printf("%s: %zu records for %.1f core cycles from ARM to DISARM\n", label.c_str(), third_shot.size(),
                cycles);
    b.check(!third_shot.empty() && double(third_shot.size()) <= cycles + 4.0 - 16.0 * wrong &&
                double(third_shot.size()) >= cycles / 2,
            label + text(": %zu records, no more than one stored entry a cycle from ARM to DISARM (%.1f cycles)",
                         third_shot.size(), cycles));
    b.check(sent_c == third_shot.size() + wrong && dropped_c == 0,
            label + text(": TRACE_SENT %u equals the records received, USB_DROPPED +%u", sent_c, dropped_c));
    ShotFlags fc = flags_of(third_shot, c.source);
    gaps = gaps_of(third_shot);
    b.check(fc.triggers == 1 && fc.trigger == wrong && fc.ends == 0 && fc.wrong_word2 == 0 && gaps.lost_records > 0,
            label + text(": trigger on record 0, no shot end, queue drops seen (%zu LOST records)",
                         gaps.lost_records));
    check_lanes(b, label + ", shot C", third_shot, items, c, false, false);
    std::printf("%s: TRACE_LOST %u, %llu in LOST gaps\n", label.c_str(), lost_c, (unsigned long long)gaps.with_lost);
    b.check(lost_c == lost_disarm + wrong && lost_c >= gaps.with_lost,
            label + text(": TRACE_LOST %u fixed from DISARM on (%u) and at least the LOST gaps %llu", lost_c,
                         lost_disarm, (unsigned long long)gaps.with_lost));

    // Shot D: DISARM with the buffer full and the bridge held, then released. Exactly the 2048
    // waiting entries and the record in framing follow.
    label = name + ", DISARM held";
    t.arm(c, kTraceForce);
    b.run_ps(100 * kUs);
    b.bridge.force_busy = true;
    b.run_ps(50 * kUs);
    uint32_t sent_d_held = b.read(kTraceSent);
    s = t.status();
    uint32_t waiting_d = waiting(s);
    t.command(kTraceDisarm, c);
    b.bridge.force_busy = false;
    done = t.wait_status(kShotDone, kShotDone, 5 * kMs, &s);
    b.check((done && t.wait_quiet(50 * kUs, 2 * kMs)) != bool(wrong),
            label + text(": DONE and a quiet bridge, TRACE_STATUS 0x%08x", s));
    uint32_t sent_d = b.read(kTraceSent);
    got = parse(b, d_word);
    check_framing(b, label, got);
    std::vector<acq::TraceRecord> fourth_shot = shot_records(got, true, d_word);
    b.check(waiting_d == 2048 && sent_d == sent_d_held + waiting_d + 1 + wrong &&
                fourth_shot.size() == sent_d,
            label + text(": TRACE_SENT %u before DISARM with WAITING %u, %u after, %zu records", sent_d_held,
                         waiting_d, sent_d, fourth_shot.size()));
    ShotFlags fd = flags_of(fourth_shot, c.source);
    b.check(fd.triggers == 1 && fd.trigger == wrong && fd.ends == 0 && fd.wrong_word2 == 0,
            label + ": trigger on record 0, no shot end");
    check_lanes(b, label + ", shot D", fourth_shot, items, c, false, false);
    t.reset_core();
}

// FORCE written one frame after ARM, with PRE 2047 so the history is every entry taken since ARM.
// The trigger entry is the first one taken into the input queue after FORCE. The write port
// stores at most one entry a cycle and the queue holds 16, so the trigger's index is at most the
// cycles from ARM to FORCE with an empty queue (one lane), and 16 more with a full one (both lanes).
void test_force(Bench& b) {
    const std::string name = "trace force";
    Trace t(b);
    const double wrong = t.spoil == "force" ? 16.0 : 0.0;
    JobRun job = load_job(b);
    acq::TraceConfig c;
    c.source = acq::kTraceUpdate;
    c.first_row = 0;
    c.last_row = 2047;
    c.continuous = true;
    c.pre = 2047;
    acq::TraceConfig both = c;
    both.both_lanes = true;
    acq::TraceStreams items = model_items(job, both, 1);
    if (wrong > 0)
        for (uint64_t& item : items.stream[0])
            item ^= 1;
    b.program(job.file.job);
    start_updates(b, t, name, wrong > 0);

    for (int round = 0; round < 2; ++round) {
        const acq::TraceConfig& shot = round ? both : c;
        const std::string label = name + (round ? ", both lanes" : ", lane 0");
        size_t first_word = b.usb.stream.size();
        t.arm(shot);
        uint64_t armed_ps = b.now() - b.spi_gap_ps;
        t.command(kTraceForce, shot);
        uint64_t forced_ps = b.now() - b.spi_gap_ps;
        uint32_t s = t.status();
        b.check((s & (kArmed | kTriggered | kShotDone)) == (kArmed | kTriggered | (wrong > 0 ? kShotDone : 0)),
                label + text(": FORCE triggers the shot, TRACE_STATUS 0x%08x", s));
        t.command(kTraceDisarm, shot);
        bool done = t.wait_status(kShotDone, kShotDone, 2 * kMs, &s);
        b.check((done && t.wait_quiet(50 * kUs, 2 * kMs)) != (wrong > 0),
                label + text(": DONE after DISARM and a quiet bridge, TRACE_STATUS 0x%08x", s));

        Received got = parse(b, first_word);
        check_framing(b, label, got);
        std::vector<acq::TraceRecord> records = shot_records(got, round != 0);
        ShotFlags f = flags_of(records, c.source);
        double cycles = cycles_between(b, armed_ps, forced_ps);
        size_t history = f.trigger;
        std::printf("%s: trigger on record %zu, %.1f core cycles from ARM to FORCE (excess %.1f), frames end at "
                    "%.3f and %.3f us\n", label.c_str(), history, cycles, double(history) - cycles, armed_ps * 1e-6,
                    forced_ps * 1e-6);
        b.check(f.triggers == 1 && f.ends == 0 && f.wrong_word2 == 0 && history < records.size() &&
                    records[history].index == history + (wrong > 0 ? 1 : 0),
                label + text(": one trigger flag, on record %zu with index %u", history,
                             history < records.size() ? records[history].index : 0));
        double queued = round ? 16.0 : 0.0;
        bool bounded =
            f.triggers == 1 && double(history) <= cycles + 4.0 + queued - wrong && double(history) >= cycles / 2;
        for (size_t i = history > 16 ? history - 16 : 0; !bounded && i < records.size() && i <= history + 2; ++i)
            std::printf("%s: record %zu: lane %d, %s\n", label.c_str(), i, acq::trace_stream_of(both, records[i].entry),
                        describe(records[i]).c_str());
        b.check(bounded, label + text(": the trigger entry is the first taken after FORCE, %zu entries after ARM "
                                      "against at most one stored a cycle for %.1f cycles and %.0f queued",
                                      history, cycles, queued));
        if (round == 0) {
            // One lane: every entry stored, so the shot is the model's items from the first record on
            long start = records.empty() ? -1 : item_position(items, 0, records[0].entry);
            std::vector<uint64_t> from(items.stream[0].begin() + std::max<long>(start, 0), items.stream[0].end());
            acq::ShotOptions options;
            options.force_at = long(history);
            options.continuous_entries = records.size() > history ? records.size() - history - 1 : 0;
            acq::Shot want = acq::build_shot(c, from, options);
            b.check(start >= 0, label + text(": first record is lane 0's item %ld", start));
            compare_shot(b, label, records, want.records);
        } else {
            Gaps gaps = gaps_of(records);
            b.check(gaps.lost_records > (wrong > 0 ? records.size() : 0) && history < records.size() &&
                        acq::trace_stream_of(both, records[history].entry) == 0,
                    label + text(": queue full (%zu records with LOST), trigger entry of lane 0", gaps.lost_records));
            check_lanes(b, label, records, items, both, false, false);
        }
    }
    t.reset_core();
}

// Candidate and job-end records against trace records waiting at the same record boundary. The
// trace shot stores one entry a cycle, so trace records always wait. One job runs with the bridge
// ready, the next one with the bridge held from late in the pass until the job has ended, so every
// candidate record is whole in the buffer when the bridge is released.
void test_priority(Bench& b) {
    const std::string name = "trace priority";
    Trace t(b);
    const bool wrong = t.spoil == "priority";
    JobRun job = load_job(b);
    acq::TraceConfig c;
    c.source = acq::kTraceCorrelation;
    c.lane = 0;
    c.any_segment = true;
    c.any_block = true;
    c.continuous = true;
    acq::TraceStreams items = model_items(job, c, 1);
    if (wrong)
        for (uint64_t& item : items.stream[0])
            item ^= 1;

    for (int round = 0; round < 2; ++round) {
        const bool hold = round == 1;
        const std::string label = name + (hold ? ", bridge held" : ", bridge ready");
        uint16_t sequence = b.usb.records.empty() ? 0 : uint16_t(b.usb.records.back().sequence + 1);
        Expected expected = b.expect(job.file.job, job.snap, sequence);
        size_t first_record = b.usb.records.size();
        uint32_t dropped = b.read(kUsbDropped);
        size_t first_word = b.usb.stream.size();
        uint64_t first_trace = b.usb.trace_records;

        b.program(job.file.job);
        t.arm(c, kTraceForce);
        start_job(b, label);
        size_t release_word = 0;
        if (hold) {
            uint64_t late_cycle = b.core_cycles + uint64_t(17 * kPassCycles / 20);
            bool late = b.wait_for([&] { return b.core_cycles >= late_cycle; }, t.cycles_ps(1.5 * kPassCycles),
                                   5 * kUs);
            bool running = (b.read(kStatus) & kBusy) != 0;
            b.check((late && running && b.usb.trace_records > first_trace) != wrong,
                    label + text(": job still running at segment 17 with %llu trace records received",
                                 (unsigned long long)(b.usb.trace_records - first_trace)));
            b.bridge.force_busy = true;
        }
        uint32_t status = b.wait_job_end(b.job_timeout_ps(expected));
        b.check((status != 0xFFFFFFFFu && (status & 0xF7) == kDone) != wrong,
                label + text(": job ends DONE, STATUS 0x%08x", status));
        if (hold) {
            b.run_ps(50 * kUs);
            uint32_t s = t.status();
            size_t early = b.usb.records.size() - first_record;
            b.check(waiting(s) == 2048u - wrong && early == 0,
                    label + text(": at the release %u trace entries wait and no candidate record has left (%zu)",
                                 waiting(s), early));
            release_word = b.usb.stream.size();
            b.bridge.force_busy = false;
        }
        bool arrived = b.wait_records(first_record + expected.records.size(), 20 * kMs);
        b.check(arrived != wrong, label + ": every candidate and job-end record arrives");
        b.run_ps(100 * kUs);
        t.close(label, c, 5 * kMs);
        b.compare_records(label, first_record, expected.records);

        // Every word at the pins lies in a whole record, so no record starts inside another
        std::vector<uint16_t> words(b.usb.stream.begin() + long(first_word), b.usb.stream.end());
        acq::HostParse parsed = acq::parse_host_stream(words, true);
        size_t candidates = 0, trace = 0;
        for (const acq::HostRecord& h : parsed.records)
            (h.kind == acq::kRecordTrace ? trace : candidates) += 1;
        b.check(parsed.skipped == 0 && candidates == expected.records.size() + wrong,
                label + text(": %zu candidate and job-end records among %zu trace records, every word in a whole "
                             "record (%zu outside)",
                             candidates, trace, parsed.skipped));

        std::string between;
        for (size_t i = 0, last = SIZE_MAX; i < parsed.records.size(); ++i)
            if (parsed.records[i].kind != acq::kRecordTrace) {
                if (last != SIZE_MAX)
                    between += text(" %zu", i - last - 1);
                last = i;
            }
        std::printf("%s: trace records between consecutive candidate and job-end records:%s\n", label.c_str(),
                    between.c_str());

        if (hold) {
            // After the release only the trace records already pushed may finish before the first
            // candidate record, and no trace record may start between the waiting candidate records
            size_t release = release_word - first_word;
            size_t first = parsed.records.size(), finishing = 0;
            for (size_t i = 0; i < parsed.records.size(); ++i) {
                const acq::HostRecord& h = parsed.records[i];
                if (h.kind != acq::kRecordTrace) {
                    first = i;
                    break;
                }
                finishing += h.offset + h.words.size() > release;
            }
            size_t together = 0;
            while (first + together < parsed.records.size() &&
                   parsed.records[first + together].kind != acq::kRecordTrace)
                ++together;
            bool resumed = first + together < parsed.records.size();
            std::printf("%s: %zu trace records finish after the release before the first candidate record\n",
                        label.c_str(), finishing);
            b.check(first < parsed.records.size() && finishing <= (wrong ? 0u : 8u),
                    label + text(": %zu trace records finish before the candidate records, at most the 8 that may "
                                 "be pushed and incomplete", finishing));
            b.check(together == expected.records.size() + wrong && resumed,
                    label + text(": the %zu waiting candidate and job-end records leave back to back (%zu), then "
                                 "trace resumes", expected.records.size(), together));
        }

        Received got = parse(b, first_word);
        std::vector<acq::TraceRecord> records = shot_records(got, hold);
        acq::TraceCheckOptions check;
        check.config = c;
        check.parity = hold;
        check.start = {0, -1};
        acq::TraceCheck result = check_streams(b, label, records, items, check);
        b.check(!records.empty() && records[0].trigger != wrong && records[0].index == 0,
                label + ": ARM with FORCE triggers on the first entry");
        check_counters(t, label, records, dropped, result.missing[0], false);
    }
    t.reset_core();
}

// Source 4 over a whole capture into slot 1: the capture end with the valid bit, triggered on itself
void test_capture_end(Bench& b) {
    const std::string name = "trace capture end";
    Trace t(b);
    const uint32_t wrong = t.spoil == "valid" ? 1 : 0;
    capture_setup(b);
    acq::TraceConfig c;
    c.source = acq::kTraceEvent;
    c.continuous = true;
    c.trigger = acq::kTriggerEvent;
    c.event = acq::kEventCaptureEnd;
    c.pre = 1;
    uint32_t dropped = b.read(kUsbDropped);
    size_t first_word = b.usb.stream.size();
    t.arm(c);
    b.write(kIrqStatus, kIrqCaptureDone | kIrqTriggered);
    b.write(kIrqEnable, kIrqCaptureDone);
    b.arm(1);
    uint32_t status = b.read(kStatus);
    uint32_t s = t.status();
    b.check((status & kCaptureActive) && (s & (kArmed | kTriggered)) == kArmed && waiting(s) == 1 + wrong,
            name + text(": capture into slot 1 running, the capture start held as history, STATUS 0x%08x, "
                        "TRACE_STATUS 0x%08x", status, s));

    bool done = b.wait_for([&] { return b.irq(); }, 230 * kMs, 20 * kUs);
    status = b.read(kStatus);
    uint32_t raised = b.read(kIrqStatus);
    b.check((done && (status & kSlot1Valid) && !(status & (kCaptureActive | kClockLost))) != bool(wrong),
            name + text(": capture done, slot 1 valid, no clock loss, STATUS 0x%08x", status));
    b.write(kIrqStatus, kIrqCaptureDone | kIrqTriggered);
    b.write(kIrqEnable, 0);
    bool valid = false;
    uint64_t stamp = b.read_stamp(1, valid);
    b.check(valid != bool(wrong), name + text(": SLOT1_STAMP %llu valid", (unsigned long long)stamp));
    s = t.status();
    b.check(((s & (kArmed | kTriggered)) == (kArmed | kTriggered) && (raised & kIrqTriggered)) != bool(wrong),
            name + text(": shot triggered by the capture end, TRACE_STATUS 0x%08x, IRQ_STATUS 0x%08x", s, raised));
    t.close(name, c, 5 * kMs);

    // Event 7 (slot 1) as history, event 8 with slot 1 and valid as the trigger
    std::vector<uint64_t> events = {acq::event_entry(acq::kEventCaptureStart, 0, 0, 1),
                                    acq::event_entry(acq::kEventCaptureEnd, 0, 0, wrong ? 1 : 3)};
    acq::Shot want = acq::build_shot(c, events, {});
    Received got = parse(b, first_word);
    check_framing(b, name, got);
    std::vector<acq::TraceRecord> records = shot_records(got, false);
    for (const acq::TraceRecord& r : records)
        std::printf("%s: %s\n", name.c_str(), describe(r).c_str());
    b.check(want.records.size() == 2 + wrong && want.records[1].trigger,
            name + text(": model shot of %zu records, the trigger last", want.records.size()));
    compare_shot(b, name, records, want.records);
    check_counters(t, name, records, dropped, 0, true, 0);
    t.reset_core();
}

}  // namespace

bool run_trace_test(Bench& b, const std::string& test) {
    const std::pair<const char*, void (*)(Bench&)> tests[] = {
        {"trace_selftest", test_selftest}, {"trace_capture", test_capture},   {"trace_correlation", test_correlation},
        {"trace_power", test_power},       {"trace_accum", test_accum},       {"trace_events", test_events},
        {"trace_trigger", test_trigger},   {"trace_pre", test_pre},           {"trace_drain", test_drain},
        {"trace_overflow", test_overflow}, {"trace_rearm", test_rearm},       {"trace_usb_reset", test_usb_reset},
        {"trace_job", test_job},           {"trace_queue", test_queue},       {"trace_force", test_force},
        {"trace_priority", test_priority}, {"trace_capture_end", test_capture_end},
    };
    for (const auto& entry : tests)
        if (test == entry.first) {
            entry.second(b);
            return true;
        }
    return false;
}

}  // namespace toptb

// Records finished on the USB pins through a core reset, a loss of lock and a pin reset, and the trace drain rate
#include "toptb_bench.h"

#include "Vtb_top.h"
#include "acq_trace.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>

namespace toptb {

namespace {

constexpr uint32_t kTraceCtrl = 0x030;
constexpr uint32_t kTraceSelect = 0x031;
constexpr uint32_t kTraceStatus = 0x039;
constexpr uint32_t kTraceSent = 0x03B;

constexpr uint32_t kTraceArm = 1u << 0;
constexpr uint32_t kTraceDisarm = 1u << 1;

constexpr uint32_t kArmed = 1u << 0;
constexpr uint32_t kShotDone = 1u << 2;

constexpr uint32_t kSlot1Valid = 1u << 9;

constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1000000;
constexpr uint64_t kMs = 1000000000;

constexpr size_t kTraceWords = 8;

// Job that fails its check, and the trace record of its job start
constexpr int kCutJobId = 0xC8;
constexpr uint32_t kCutPrnMask = 0xA5C3037A;
const std::vector<uint16_t> kCutRecord = {0xA5C3, 0x0000, 0x4100, 0x1C80, 0x0000, 0xA5C3, 0x037A, 0x5380};

// Job sent after a release, so that its records differ from the cut one
constexpr int kLaterJobId = 0x5A;
constexpr uint32_t kLaterPrnMask = 0x00000021;

using Words = std::vector<uint16_t>;

std::string text(const char* fmt, ...) {
    char buffer[1024];
    va_list args;
    va_start(args, fmt);
    std::vsnprintf(buffer, sizeof buffer, fmt, args);
    va_end(args);
    return buffer;
}

// A check whose expectation +spoil=tag turns round
void expect(Bench& b, const char* tag, bool ok, const std::string& what) { b.check(ok != b.spoiled(tag), what); }

std::string hex(const Words& words) {
    std::string out;
    for (uint16_t w : words)
        out += text(" %04X", w);
    return out.empty() ? out : out.substr(1);
}

bool is_trace(const Words& record) { return !record.empty() && record[0] == acq::kTraceHeader; }

// Records of a job at the interface, split into trace and candidate-class records
struct Records {
    std::vector<Words> trace;
    std::vector<Words> others;
    std::vector<Words> all() const {
        std::vector<Words> out = trace;
        out.insert(out.end(), others.begin(), others.end());
        return out;
    }
};

Records split(const std::vector<Words>& records) {
    Records out;
    for (const Words& r : records)
        (is_trace(r) ? out.trace : out.others).push_back(r);
    return out;
}

std::vector<Words> shot_words(const acq::TraceConfig& config, const std::vector<uint64_t>& entries) {
    std::vector<Words> out;
    for (const acq::TraceRecord& r : acq::build_shot(config, entries).records)
        out.push_back(acq::encode_trace_record(r));
    return out;
}

class Finisher {
public:
    explicit Finisher(Bench& bench) : b(bench), record(kCutRecord) {
        b.usb.keep_stream = true;
        b.bridge.force_ready = true;
        if (b.spoiled("record"))
            record[3] ^= 1;
    }

    Bench& b;
    Words record;                     // the job-start record as the checks expect it

    void wait_clear(const std::string& name) {
        uint32_t status = 0;
        bool clear = b.wait_for([&] { return !((status = b.read(kStatus)) & kAccClearing); }, 200 * kMs, 20 * kUs);
        expect(b, "clear", clear, name + text(": accumulator clear done, STATUS 0x%08x", status));
    }

    // Single source-4 shot with PRE 0, triggered by one event
    acq::TraceConfig arm_events(int event) {
        acq::TraceConfig c;
        c.source = acq::kTraceEvent;
        c.trigger = acq::kTriggerEvent;
        c.event = event;
        acq::TraceRegisters r = acq::trace_registers(c);
        b.write_burst(kTraceSelect, {r.select, r.range, r.pre, r.threshold, r.mask_lo, r.mask_hi, r.value_lo,
                                     r.value_hi});
        b.write(kTraceCtrl, r.ctrl | kTraceArm);
        return c;
    }

    void disarm(const std::string& name, const acq::TraceConfig& c) {
        b.write(kTraceCtrl, acq::trace_registers(c).ctrl | kTraceDisarm);
        uint32_t s = 0;
        bool done = b.wait_for([&] { return ((s = b.read(kTraceStatus)) & (kArmed | kShotDone)) == kShotDone; },
                               2 * kMs, 10 * kUs);
        expect(b, "done", done, name + text(": DONE after DISARM, TRACE_STATUS 0x%08x", s));
    }

    // START of a job with RATE_COUNT 0 on slot 0, and the records the model sends for it
    Records bad_job(int job_id, uint32_t prn_mask, const acq::TraceConfig& c) {
        acq::JobConfig job;
        job.job_id = job_id;
        job.prn_mask = prn_mask;
        acq::JobTrace model = acq::trace_job(job, acq::Snapshot(), c);
        Records out;
        out.trace = shot_words(c, model.items.stream[0]);
        for (const HostRecord& r : host_parse(model.result.records, 0).records)
            out.others.push_back(r.words);
        b.write(kJobConfig, uint32_t(job_id & 0xFF) << 8);
        b.write(kPrnMask, prn_mask);
        b.write(kControl, kStart);
        return out;
    }

    // The chip takes `count` more words and then holds usb_txe_n high
    bool take(size_t count, uint64_t timeout_ps) {
        size_t target = b.usb.stream.size() + count;
        b.bridge.budget = (long long)count;
        return b.wait_for([&] { return b.usb.stream.size() >= target; }, timeout_ps, 10 * kNs);
    }

    void full() { b.bridge.budget = 0; }
    void ready() { b.bridge.budget = -1; }

    bool wait_quiet(uint64_t quiet_ps, uint64_t timeout_ps) {
        uint64_t end = b.now() + timeout_ps;
        size_t words = b.usb.stream.size();
        uint64_t since = b.now();
        while (b.now() < end) {
            b.run_ps(kUs);
            if (b.usb.stream.size() != words) {
                words = b.usb.stream.size();
                since = b.now();
            } else if (b.now() - since >= quiet_ps) {
                return true;
            }
        }
        return false;
    }

    Words stream_from(size_t base) const {
        const Words& s = b.usb.stream;
        return Words(s.begin() + long(std::min(base, s.size())), s.end());
    }

    // Chip resets that fell after `base`, as positions in stream_from(base)
    std::vector<size_t> resets_from(size_t base) const {
        std::vector<size_t> out;
        for (size_t r : b.usb.chip_resets)
            if (r > base)
                out.push_back(r - base);
        return out;
    }
};

// usb_wr_n and usb_d over a stretch, sampled every 100 ps
struct PinLog {
    uint64_t samples = 0;
    uint64_t writing = 0;             // usb_wr_n low
    uint64_t driven = 0;              // usb_d driven
    uint64_t changes = 0;
    uint64_t off_edge = 0;            // changes not seen 3.0 to 4.5 ns after a usb_clk rising edge
};

// The I/O cell models put 3.5 ns between the usb_clk edge and the pad, and a
// change made on a falling edge would show 7.5 ns later than that
constexpr uint64_t kPadEarliest = 3000;
constexpr uint64_t kPadLatest = 4500;

PinLog watch_pins(Bench& b, uint64_t span_ps) {
    PinLog log;
    uint64_t earliest = b.spoiled("edge") ? kPadLatest : kPadEarliest;
    uint64_t end = b.now() + span_ps;
    int write_n = b.top->usb_write_n;
    int released = b.top->usb_released;
    while (b.now() < end) {
        b.run_ps(100);
        ++log.samples;
        log.writing += !b.top->usb_write_n;
        log.driven += !b.top->usb_released;
        if (b.top->usb_write_n != write_n || b.top->usb_released != released) {
            uint64_t after = b.now() - b.top->usb_edge_ps;
            ++log.changes;
            log.off_edge += after < earliest || after > kPadLatest;
            write_n = b.top->usb_write_n;
            released = b.top->usb_released;
        }
    }
    return log;
}

std::string share(const PinLog& log, uint64_t count) {
    return text("%llu of %llu samples", (unsigned long long)count, (unsigned long long)log.samples);
}

// Host side of the checks: every word the chip took since `base`, through the
// host parser with the bridge chip resets. `framed` holds every record that the
// design put together, also those that a reset may drop, and `want` the
// records that the rules say the host receives, in order.
struct HostCheck {
    std::vector<Words> accepted;
    size_t false_records = 0;
};

HostCheck check_host(Bench& b, Finisher& f, const std::string& name, size_t base, const std::vector<Words>& framed,
                     const std::vector<Words>& want, bool ordered) {
    HostCheck out;
    Words stream = f.stream_from(base);
    std::vector<size_t> resets = f.resets_from(base);

    // The false record that a cut job-start record made with the capture-start record before commit 3bb1933
    if (b.spoiled("splice")) {
        const Words splice = {0xA5C3, 0x037A, 0xA5C3, 0x0000, 0x4100, 0x7000, 0x0000, 0x0000};
        stream.insert(stream.begin(), splice.begin(), splice.end());
        for (size_t& r : resets)
            r += splice.size();
    }
    HostStream parsed = host_parse(stream, 0, resets);
    for (const HostRecord& r : parsed.records) {
        bool sent = std::find(framed.begin(), framed.end(), r.words) != framed.end();
        out.false_records += !sent;
        out.accepted.push_back(r.words);
        std::printf("%s: word %zu accepted %s%s\n", name.c_str(), r.offset, hex(r.words).c_str(),
                    sent ? "" : "  never sent as one record");
    }
    std::printf("%s: %zu words, %zu records accepted, %zu failed headers, %zu words outside records\n", name.c_str(),
                stream.size(), parsed.records.size(), parsed.failed.size(), parsed.outside);
    b.check(out.false_records == 0,
            name + text(": the host parser accepts no record that was not sent as one (%zu false)", out.false_records));

    bool same = false;
    if (ordered) {
        same = out.accepted == want;
    } else {
        Records got = split(out.accepted);
        Records expected = split(want);
        same = got.trace == expected.trace && got.others == expected.others;
    }
    b.check(same, name + text(": the host receives exactly the %zu records the rules give, %s (%zu accepted)",
                              want.size(), ordered ? "in order" : "trace and other records each in order",
                              out.accepted.size()));
    return out;
}

size_t copies(const std::vector<Words>& records, const Words& record) {
    return size_t(std::count(records.begin(), records.end(), record));
}

// A job-start record on the pins with `taken` of its words taken and the chip full
struct Cut {
    size_t base = 0;
    Records before;                   // records of the cut job, from the model
    bool placed = false;
};

Cut cut_job_start(Bench& b, Finisher& f, const std::string& name, size_t taken) {
    Cut cut;
    f.wait_clear(name);
    cut.base = b.usb.stream.size();
    f.full();
    acq::TraceConfig c = f.arm_events(acq::kEventJobStart);
    cut.before = f.bad_job(kCutJobId, kCutPrnMask, c);
    bool model = !cut.before.trace.empty() && cut.before.trace[0] == f.record;
    b.check(model, name + text(": the model's job-start record is %s (%s)", hex(f.record).c_str(),
                               cut.before.trace.empty() ? "none" : hex(cut.before.trace[0]).c_str()));
    uint32_t status = b.read(kStatus);
    expect(b, "error", !(status & kBusy) && status_error(status) == 3,
           name + text(": the job fails its check with ERROR 3, STATUS 0x%08x", status));

    bool took = f.take(taken, 50 * kUs);
    b.run_ps(5 * kUs);
    Words got = f.stream_from(cut.base);
    Words head(f.record.begin(), f.record.begin() + long(taken));
    cut.placed = took && got == head;
    expect(b, "taken", cut.placed,
           name + text(": the chip took the first %zu words of the job-start record (%s)", taken, hex(got).c_str()));
    uint64_t refused = b.usb.refused_words;
    b.run_ps(200 * kNs);
    bool waiting = b.usb.refused_words > refused && b.usb.last_refused == f.record[taken] && !b.top->usb_write_n;
    expect(b, "waiting", waiting,
           name + text(": word %zu (0x%04X) waits on the pins with usb_wr_n low while the chip is full (0x%04X)",
                       taken, f.record[taken], b.usb.last_refused));
    return cut;
}

// Core reset with a job-start record cut after `taken` words, then a capture
// shot. The capture is ended by a 10 us stop of the ADC clock unless
// +capture_end=full asks for the whole 200 ms snapshot.
void test_finish_core(Bench& b) {
    size_t taken = size_t(b.option_int("taken", 7));
    bool whole_capture = b.option("capture_end", "stop") == "full";
    const std::string name = text("usb finish core, %zu words taken", taken);
    Finisher f(b);
    Cut cut = cut_job_start(b, f, name, taken);

    b.write(kControl, kRstCore);
    b.write(kControl, 0);
    f.ready();
    b.usb.restart_sequence();
    acq::TraceConfig c = f.arm_events(acq::kEventCaptureStart);
    b.write(kIrqStatus, 0xFF);
    b.write(kIrqEnable, kIrqCaptureDone);
    b.arm(1);
    uint32_t status = b.read(kStatus);
    expect(b, "capture", status & kCaptureActive, name + text(": capture into slot 1 running, STATUS 0x%08x", status));

    // Capture end
    uint32_t end_argument = 3;
    int64_t lost_low = 0, lost_high = 0;
    if (whole_capture) {
        bool done = b.wait_for([&] { return b.irq(); }, 230 * kMs, 20 * kUs);
        status = b.read(kStatus);
        expect(b, "ended", done && (status & kSlot1Valid) && !(status & kCaptureActive),
               name + text(": capture done, slot 1 valid, STATUS 0x%08x", status));
    } else {
        b.run_ps(50 * kUs);
        uint64_t stops = b.adc.stops;
        b.adc.stop(10 * kUs);
        b.wait_for([&] { return b.adc.stops > stops; }, 2 * kUs, 10 * kNs);
        lost_high = int64_t(b.adc.count) - 2;
        lost_low = lost_high - 6;
        b.run_ps(40 * kUs);
        status = b.read(kStatus);
        expect(b, "ended", !(status & (kCaptureActive | kClockLost | kSlot1Valid)),
               name + text(": capture ended by the clock stop, clock back, STATUS 0x%08x", status));
        end_argument = 1;
    }
    b.write(kIrqEnable, 0);
    f.disarm(name, c);
    f.wait_quiet(20 * kUs, 2 * kMs);

    // Capture events with the clock-lost argument as received
    std::vector<uint64_t> events = {acq::event_entry(acq::kEventCaptureStart, 0, 0, 1)};
    if (!whole_capture) {
        uint32_t argument = 0;
        int found = 0;
        for (const HostRecord& r : host_parse(f.stream_from(cut.base), 0).records) {
            acq::TraceRecord t;
            if (acq::decode_trace_record(r.words.data(), t) && (t.entry >> 60) == uint64_t(acq::kEventClockLost) &&
                ((t.entry >> 52) & 0xFF) == 0) {
                argument = uint32_t(t.entry);
                ++found;
            }
        }
        expect(b, "argument", found == 1 && int64_t(argument) >= lost_low && int64_t(argument) <= lost_high,
               name + text(": one clock-lost event, argument %u within %lld to %lld", argument, (long long)lost_low,
                           (long long)lost_high));
        events.push_back(acq::event_entry(acq::kEventClockLost, 0, 0, argument));
    }
    events.push_back(acq::event_entry(acq::kEventCaptureEnd, 0, 0, end_argument));
    if (!whole_capture)
        events.push_back(acq::event_entry(acq::kEventClockBack, 0, 0, 0));
    std::vector<Words> after = shot_words(c, events);
    Words capture_start = after.front();
    Words capture_end = after[whole_capture ? 1 : 2];

    std::vector<Words> want = {f.record};
    want.insert(want.end(), after.begin(), after.end());
    std::vector<Words> framed = cut.before.all();
    framed.insert(framed.end(), after.begin(), after.end());

    // Exact words: the cut record finished, then the capture shot
    Words stream = f.stream_from(cut.base);
    Words expected;
    for (const Words& r : want)
        expected.insert(expected.end(), r.begin(), r.end());
    b.check(stream == expected,
            name + text(": the chip took the job-start record whole and then the %zu capture shot records, %zu words "
                        "(%zu taken)", after.size(), expected.size(), stream.size()));

    HostCheck host = check_host(b, f, name, cut.base, framed, want, true);
    size_t cut_copies = copies(host.accepted, f.record);
    expect(b, "copies", cut_copies == 1,
           name + text(": the cut job-start record is received whole, once (%zu)", cut_copies));
    expect(b, "arrive", copies(host.accepted, capture_start) == 1 && copies(host.accepted, capture_end) == 1,
           name + text(": the capture-start record %s and the capture-end record %s both arrive",
                       hex(capture_start).c_str(), hex(capture_end).c_str()));

    uint32_t dropped = b.read(kUsbDropped);
    uint32_t resent = b.read(kUsbResent);
    uint32_t sent = b.read(kTraceSent);
    expect(b, "counted", dropped == 0 && resent == 0,
           name + text(": the finished record is counted nowhere, USB_DROPPED %u, USB_RESENT %u", dropped, resent));
    expect(b, "sent", sent == after.size(),
           name + text(": TRACE_SENT %u for the %zu capture shot records", sent, after.size()));
}

// Loss of PLL lock with a job-start record cut after `taken` words. The chip
// becomes ready while the PLL is unlocked, or with +ready=relock only once the
// reset sequence after the relock is over.
void test_finish_lock(Bench& b) {
    size_t taken = size_t(b.option_int("taken", 6));
    bool after_relock = b.option("ready", "unlocked") == "relock";
    int hold_us = int(b.option_int("hold_us", 20));
    const std::string name = text("usb finish lock, %zu words taken, chip ready %s", taken,
                                  after_relock ? "after the relock" : "while unlocked");
    Finisher f(b);
    Cut cut = cut_job_start(b, f, name, taken);

    // LOCK falls with the chip full
    size_t words = b.usb.stream.size();
    b.top->lock_drop = 1;
    b.top->eval();
    uint64_t drop_ps = b.now();
    b.usb.restart_sequence();
    uint64_t refused = b.usb.refused_words;
    PinLog held = watch_pins(b, 5 * kUs);
    expect(b, "held", held.writing == held.samples && held.driven == held.samples && b.usb.refused_words > refused &&
               b.usb.last_refused == f.record[taken],
           name + text(": word %zu stays on the pins with usb_wr_n low after LOCK falls (usb_wr_n low %s, usb_d "
                       "driven %s, 0x%04X refused)",
                       taken, share(held, held.writing).c_str(), share(held, held.driven).c_str(),
                       b.usb.last_refused));

    size_t rest = kTraceWords - taken;
    if (!after_relock) {
        f.ready();
        uint64_t ready_ps = b.now();
        PinLog finish = watch_pins(b, 2 * kUs);
        bool finished = b.usb.stream.size() == words + rest;
        double last_ns = b.usb.stream.size() > words ? (b.usb.stream_ps.back() - ready_ps) * 1e-3 : 0;
        expect(b, "finished", finished,
               name + text(": the chip takes the other %zu words of the record while the PLL is unlocked, the last "
                           "%.1f ns after it becomes ready, and nothing more (%zu)",
                           rest, last_ns, b.usb.stream.size() - words));
        b.check(finish.changes > 0 && finish.off_edge == 0 && b.top->usb_write_n && b.top->usb_released,
                name + text(": usb_wr_n and usb_d go idle at a usb_clk rising edge after the record (%llu changes, "
                            "%llu of them not 3.0 to 4.5 ns after a rising edge)",
                            (unsigned long long)finish.changes, (unsigned long long)finish.off_edge));
        uint64_t left = drop_ps + uint64_t(hold_us) * kUs;
        PinLog idle = watch_pins(b, left > b.now() ? left - b.now() : 0);
        bool quiet = idle.samples > 0 && idle.writing == 0 && idle.driven == 0 && b.usb.stream.size() == words + rest;
        expect(b, "idle", quiet,
               name + text(": usb_wr_n high and usb_d released up to the relock (usb_wr_n low %s, usb_d driven %s)",
                           share(idle, idle.writing).c_str(), share(idle, idle.driven).c_str()));
    } else {
        b.run_until(drop_ps + uint64_t(hold_us) * kUs);
    }

    // Relock and the release after it
    b.top->lock_drop = 0;
    b.top->eval();
    b.run_ps(30 * kUs);
    uint32_t id = b.read(kId);
    expect(b, "id", id == 0x41435131, name + text(": ID reads 0x%08x after the relock", id));
    if (after_relock) {
        expect(b, "full", b.usb.stream.size() == words && !b.top->usb_write_n && !b.top->usb_released,
               name + text(": nothing taken while the chip is full, usb_wr_n low and usb_d driven after the relock "
                           "(%zu taken)", b.usb.stream.size() - words));
        f.ready();
        bool finished = b.wait_for([&] { return b.usb.stream.size() >= words + rest; }, 2 * kUs, kNs);
        b.run_ps(30 * kNs);
        PinLog idle = watch_pins(b, 5 * kUs);

        expect(b, "finished", finished && b.usb.stream.size() == words + rest,
               name + text(": the chip takes the other %zu words of the record once ready, and nothing more (%zu)",
                           rest, b.usb.stream.size() - words));

        // The stream comes back once the record is finished and the buffer dropped,
        // so usb_d may be released for a few cycles before it is driven again
        bool stream = idle.writing == 0 && idle.changes <= 2 && idle.off_edge == 0 && !b.top->usb_released;
        expect(b, "stream", stream,
               name + text(": then usb_wr_n stays high and usb_d is driven again by the stream (usb_wr_n low %s, usb_d "
                           "released %s, %llu changes, %llu off a rising edge)",
                           share(idle, idle.writing).c_str(), share(idle, idle.samples - idle.driven).c_str(),
                           (unsigned long long)idle.changes, (unsigned long long)idle.off_edge));
    }

    // A trace shot armed after the release, and a second job that fails its check
    size_t later_base = b.usb.stream.size();
    f.wait_clear(name);
    acq::TraceConfig c = f.arm_events(acq::kEventJobStart);
    Records later = f.bad_job(kLaterJobId, kLaterPrnMask, c);
    f.wait_quiet(20 * kUs, 2 * kMs);
    f.disarm(name, c);

    std::vector<Words> want = {f.record};
    std::vector<Words> fresh = later.all();
    want.insert(want.end(), fresh.begin(), fresh.end());
    std::vector<Words> framed = cut.before.all();
    framed.insert(framed.end(), fresh.begin(), fresh.end());
    b.check(f.stream_from(cut.base).size() >= kTraceWords &&
                Words(b.usb.stream.begin() + long(cut.base), b.usb.stream.begin() + long(cut.base + kTraceWords)) ==
                    f.record,
            name + ": the chip took the job-start record whole before anything else");
    HostCheck host = check_host(b, f, name, cut.base, framed, want, false);
    size_t cut_copies = copies(host.accepted, f.record);
    expect(b, "copies", cut_copies == 1,
           name + text(": the cut job-start record is received whole, once (%zu)", cut_copies));
    size_t fresh_got = 0;
    for (const Words& r : fresh)
        fresh_got += copies(host.accepted, r) == 1;
    expect(b, "arrive", fresh_got == fresh.size() && b.usb.stream.size() > later_base,
           name + text(": the %zu records of the job after the release arrive once each (%zu)", fresh.size(),
                       fresh_got));
    uint32_t cause = b.read(kResetCause);
    expect(b, "cause", cause & kCauseLockLoss, name + text(": RESET_CAUSE 0x%x holds LOCK_LOSS", cause));
}

// Pin reset with a job-start record cut after `taken` words
void test_finish_pin(Bench& b) {
    size_t taken = size_t(b.option_int("taken", 6));
    const std::string name = text("usb finish pin, %zu words taken", taken);
    Finisher f(b);
    Cut cut = cut_job_start(b, f, name, taken);

    // Pin reset 1 ns after a usb_clk rising edge, so that a change made at the
    // next edge would show 6.5 ns later than an asynchronous one
    size_t resets = b.usb.chip_resets.size();
    uint64_t edges = b.top->usb_edges;
    b.wait_for([&] { return b.top->usb_edges != edges; }, 100 * kNs, 100);
    b.run_until(b.top->usb_edge_ps + kNs);
    edges = b.top->usb_edges;
    b.top->rst_n_pin = 0;
    b.top->eval();
    uint64_t fall_ps = b.now();
    uint64_t idle_ps = 0;
    uint64_t edges_between = 0;
    while (b.now() < fall_ps + 12 * kNs) {
        if (!idle_ps && b.top->usb_write_n && b.top->usb_released) {
            idle_ps = b.now();
            edges_between = b.top->usb_edges - edges;
        }
        b.run_ps(100);
    }
    uint64_t latest = b.spoiled("pad") ? kPadEarliest : kPadLatest;
    bool at_once = idle_ps && idle_ps - fall_ps <= latest && edges_between == 0;
    b.check(at_once,
            name + text(": usb_wr_n high and usb_d released %s%.1f ns after the reset pin falls, with %llu usb_clk "
                        "rising edges between (the pad delay of at most 4.5 ns, no edge)",
                        idle_ps ? "" : "not within ", idle_ps ? (idle_ps - fall_ps) * 1e-3 : 12.0,
                        (unsigned long long)edges_between));
    PinLog in_reset = watch_pins(b, 2 * kUs);
    size_t words = b.usb.stream.size();
    expect(b, "reset", in_reset.writing == 0 && in_reset.driven == 0 && b.usb.in_reset &&
               b.usb.chip_resets.size() == resets + 1,
           name + text(": usb_rst_n low, usb_wr_n high and usb_d released through the pin reset (usb_wr_n low %s, "
                       "usb_d driven %s)",
                       share(in_reset, in_reset.writing).c_str(), share(in_reset, in_reset.driven).c_str()));

    b.top->rst_n_pin = 1;
    b.top->eval();
    b.run_ps(uint64_t(b.option_int("lock_wait_ps", 30000000)));
    uint32_t id = b.read(kId);
    expect(b, "id", id == 0x41435131 && !b.usb.in_reset, name + text(": ID reads 0x%08x after the release", id));
    b.usb.restart_sequence();
    f.ready();
    b.run_ps(5 * kUs);
    expect(b, "nothing", b.usb.stream.size() == words,
           name + text(": no word of the cut record after the release (%zu)", b.usb.stream.size() - words));

    f.wait_clear(name);
    acq::TraceConfig c = f.arm_events(acq::kEventJobStart);
    Records later = f.bad_job(kLaterJobId, kLaterPrnMask, c);
    f.wait_quiet(20 * kUs, 2 * kMs);
    f.disarm(name, c);

    std::vector<Words> want = later.all();
    std::vector<Words> framed = cut.before.all();
    framed.insert(framed.end(), want.begin(), want.end());
    HostCheck host = check_host(b, f, name, cut.base, framed, want, false);
    size_t fresh_got = 0;
    for (const Words& r : want)
        fresh_got += copies(host.accepted, r) == 1;
    expect(b, "arrive", fresh_got == want.size(),
           name + text(": the %zu records of the job after the release arrive once each (%zu)", want.size(),
                       fresh_got));

    // The reset rule on the words taken before the reset, followed by the rest of the cut record
    Words joined(b.usb.stream.begin() + long(cut.base), b.usb.stream.begin() + long(std::min(words, cut.base + taken)));
    joined.insert(joined.end(), f.record.begin() + long(taken), f.record.end());
    std::vector<size_t> marks = {b.spoiled("chip_reset") ? joined.size() : taken};
    HostStream rule = host_parse(joined, 0, marks);
    b.check(joined.size() == kTraceWords && rule.records.empty(),
            name + text(": the host parser drops the %zu words taken before the chip reset, even where the words "
                        "after it would complete the record (%zu accepted)",
                        taken, rule.records.size()));

    // The same stream without the reset rule, for comparison only
    HostStream plain = host_parse(f.stream_from(cut.base), 0);
    std::printf("%s: without the chip reset rule the parser accepts %zu records, %zu failed headers\n", name.c_str(),
                plain.records.size(), plain.failed.size());
    uint32_t cause = b.read(kResetCause);
    expect(b, "cause", cause & kCausePin, name + text(": RESET_CAUSE 0x%x holds PIN", cause));
}

// A one-pass job with a continuous shot of lane 0's correlations from the job
// start, drained with the chip always ready
void test_drain_full(Bench& b) {
    const std::string name = "trace drain full";
    Finisher f(b);
    f.wait_clear(name);
    acq::CaseFile file = b.load_case(b.option("case", "tests/cases/single_pass.case"));
    acq::Snapshot snap = b.snapshot(file);
    bool one_pass =
        file.job.rates.size() == 1 && file.job.rates[0].nwin == 1 && __builtin_popcount(file.job.prn_mask) == 1;
    expect(b, "case", one_pass,
           name + ": one PRN and one rate entry with NWIN = 1, so one pass");
    b.preload(file.job.slot, snap);
    b.mark_valid(file.job.slot);

    acq::TraceConfig c;
    c.source = acq::kTraceCorrelation;
    c.lane = 0;
    c.any_segment = true;
    c.any_block = true;
    c.continuous = true;
    c.trigger = acq::kTriggerEvent;
    c.event = acq::kEventJobStart;
    acq::TraceRegisters r = acq::trace_registers(c);
    size_t base = b.usb.stream.size();
    uint64_t busy = b.bridge.busy_cycles;
    b.program(file.job);
    b.write_burst(kTraceSelect, {r.select, r.range, r.pre, r.threshold, r.mask_lo, r.mask_hi, r.value_lo, r.value_hi});
    b.write(kTraceCtrl, r.ctrl | kTraceArm);
    b.write(kControl, kStart);

    double period = b.core_period_ps();
    uint32_t status = b.wait_job_end(uint64_t(2 * (60000 + 469600) * period));
    expect(b, "job", status != 0xFFFFFFFFu && (status & 0xF7) == kDone,
           name + text(": job ends DONE, STATUS 0x%08x", status));
    b.write(kTraceCtrl, r.ctrl | kTraceDisarm);
    uint32_t s = 0;
    bool done = b.wait_for([&] { return ((s = b.read(kTraceStatus)) & (kArmed | kShotDone)) == kShotDone; }, 5 * kMs,
                           20 * kUs);
    expect(b, "done", done, name + text(": DONE after DISARM once the shot has drained, TRACE_STATUS 0x%08x", s));
    f.wait_quiet(50 * kUs, 5 * kMs);
    expect(b, "txe", b.bridge.busy_cycles == busy, name + text(": usb_txe_n low throughout (%llu busy cycles)",
                                                     (unsigned long long)(b.bridge.busy_cycles - busy)));

    // Trace records with the time of their header and their place in the pass (t = 20,480 m + 2048 j + d)
    HostStream parsed = host_parse(f.stream_from(base), 0);
    std::vector<uint64_t> at;
    std::vector<int64_t> place;
    size_t foreign = 0;
    for (const HostRecord& h : parsed.records) {
        acq::TraceRecord t;
        if (h.words[0] != acq::kTraceHeader)
            continue;
        if (!acq::decode_trace_record(h.words.data(), t) || t.source != acq::kTraceCorrelation || (t.entry >> 48)) {
            ++foreign;
            continue;
        }
        int m = int(t.entry >> 43) & 31, j = int(t.entry >> 39) & 15, d = int(t.entry >> 28) & 0x7FF;
        at.push_back(b.usb.stream_ps[base + h.offset]);
        place.push_back(int64_t(m) * acq::kSegmentSamples + 2048 * j + d);
    }
    bool rising = std::is_sorted(place.begin(), place.end()) &&
                  std::adjacent_find(place.begin(), place.end()) == place.end();
    expect(b, "order", !at.empty() && foreign == 0 && parsed.failed.empty() && rising,
           name + text(": %zu correlation records of pass 0 in production order, %zu others, %zu failed headers",
                       at.size(), foreign, parsed.failed.size()));
    if (at.empty())
        return;

    // Record interval over a steady stretch, from 1 ms to 3 ms after the first record
    double want = b.spoiled("interval") ? 9.0 : 8.0;
    uint64_t from = at.front() + uint64_t(b.option_int("steady_from_us", 1000)) * kUs;
    uint64_t to = at.front() + uint64_t(b.option_int("steady_to_us", 3000)) * kUs;
    auto first = std::lower_bound(at.begin(), at.end(), from);
    auto last = std::lower_bound(at.begin(), at.end(), to);
    size_t count = size_t(last - first);
    double interval = 0, records_per_s = 0;
    if (count >= 2) {
        double span = double(*(last - 1) - *first);
        interval = span / double(count - 1) / period;
        records_per_s = double(count - 1) / (span * 1e-12);
    }
    std::printf("%s: %zu records from %.3f to %.3f ms, one every %.3f core cycles, %.3f M records/s, %.1f MB/s\n",
                name.c_str(), count, (from - at.front()) * 1e-9, (to - at.front()) * 1e-9, interval,
                records_per_s * 1e-6, records_per_s * 16e-6);
    b.check(count > 1000 && std::abs(interval / want - 1) <= 0.01,
            name + text(": one trace record every %.3f core cycles over the steady stretch, %.0f within 1 %%",
                        interval, want));

    // Loss over the first segment: the buffer fills after 2048 k / (k - 1) entries and then keeps one in k
    double k = b.spoiled("fill") ? 9.0 : 8.0;
    double fill = acq::kTraceDepth * k / (k - 1);
    size_t kept = 0;
    while (kept < place.size() && place[kept] == int64_t(kept))
        ++kept;
    size_t later = size_t(std::count_if(place.begin(), place.end(), [&](int64_t p) {
        return p >= int64_t(kept) && p < acq::kSegmentSamples;
    }));
    double ratio = double(later) / double(acq::kSegmentSamples - int64_t(kept));
    std::printf("%s: first segment, %zu entries before the first loss (%.1f from the rates), then %zu of %lld kept, "
                "one in %.2f\n",
                name.c_str(), kept, fill, later, (long long)(acq::kSegmentSamples - int64_t(kept)),
                ratio > 0 ? 1 / ratio : 0.0);
    b.check(std::abs(double(kept) / fill - 1) <= 0.01,
            name + text(": the first segment overflows after %zu entries, %.0f within 1 %%", kept, fill));
    b.check(ratio > 0 && std::abs(ratio * k - 1) <= 0.01,
            name + text(": then one entry in %.2f is kept, one in %.0f within 1 %%", ratio > 0 ? 1 / ratio : 0.0, k));
}

}  // namespace

bool run_usb_finish_test(Bench& b, const std::string& test) {
    if (test == "usb_finish_core")
        test_finish_core(b);
    else if (test == "usb_finish_lock")
        test_finish_lock(b);
    else if (test == "usb_finish_pin")
        test_finish_pin(b);
    else if (test == "trace_drain_full")
        test_drain_full(b);
    else
        return false;
    return true;
}

}  // namespace toptb

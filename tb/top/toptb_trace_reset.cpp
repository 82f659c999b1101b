// Top-level trace tests across core, sram and adc resets
#include "toptb_bench.h"

#include "acq_trace.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <utility>

namespace toptb {

namespace {

// Trace registers and bits
constexpr uint32_t kTraceCtrl = 0x030;
constexpr uint32_t kTraceSelect = 0x031;
constexpr uint32_t kTraceValueHi = 0x038;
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
constexpr uint32_t kShotBits = kArmed | kTriggered | kShotDone | kShotLost;
inline uint32_t waiting(uint32_t status) { return (status >> 16) & 0xFFF; }

constexpr uint32_t kIrqTriggered = 1u << 4;
constexpr uint32_t kIrqShotDone = 1u << 5;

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

// TRACE_SELECT to TRACE_VALUE_HI
std::vector<uint32_t> block_of(const acq::TraceConfig& c) {
    acq::TraceRegisters r = acq::trace_registers(c);
    return {r.select, r.range, r.pre, r.threshold, r.mask_lo, r.mask_hi, r.value_lo, r.value_hi};
}

uint32_t mode_of(const acq::TraceConfig& c) { return acq::trace_registers(c).ctrl; }

// Trace records found by the host parser, with the offset of each one's first word
struct Received {
    std::vector<acq::TraceRecord> records;
    std::vector<size_t> offset;
    size_t skipped = 0;
};

Received parse(const Bench& b, size_t first_word) {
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

std::vector<acq::TraceRecord> of_parity(const Received& got, bool parity, size_t from = 0, size_t to = SIZE_MAX) {
    std::vector<acq::TraceRecord> out;
    for (size_t i = 0; i < got.records.size(); ++i)
        if (got.records[i].parity == parity && got.offset[i] >= from && got.offset[i] < to)
            out.push_back(got.records[i]);
    return out;
}

// Records of one parity whose first word lies at or after mark
size_t records_from(const Received& got, bool parity, size_t mark) {
    size_t count = 0;
    for (size_t i = 0; i < got.records.size(); ++i)
        count += got.records[i].parity == parity && got.offset[i] >= mark;
    return count;
}

class Session {
public:
    // The bridge takes every word, so that no stream restart mixes into the reset cases
    explicit Session(Bench& bench) : b(bench) {
        b.usb.keep_stream = true;
        b.bridge.force_ready = true;
        spoil = b.option("spoil");
    }

    Bench& b;
    std::string spoil;                // +spoil=NAME plants one wrong expectation

    void load(const acq::TraceConfig& c) { b.write_burst(kTraceSelect, block_of(c)); }
    void command(const acq::TraceConfig& c, uint32_t bits) { b.write(kTraceCtrl, mode_of(c) | bits); }
    void arm(const acq::TraceConfig& c) {
        load(c);
        command(c, kTraceArm);
    }
    uint32_t status() { return b.read(kTraceStatus); }

    // Time of the last frame's final SCK edge, where its write took effect
    uint64_t frame_ps() const { return b.now() - b.spi_gap_ps; }

    bool wait_status(uint32_t mask, uint32_t want, uint64_t timeout_ps, uint32_t* last = nullptr) {
        uint32_t s = 0;
        bool ok = b.wait_for([&] { return ((s = status()) & mask) == want; }, timeout_ps, 10 * kUs);
        if (last)
            *last = s;
        return ok;
    }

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

    // Clear the domain's reset bit, then ARM in the very next frame. The SPI port cannot
    // act sooner, so this is the first access the trace unit can see after the release.
    void release_and_arm(const std::string& name, const acq::TraceConfig& c) {
        b.write(kControl, 0);
        uint64_t released = frame_ps();
        command(c, kTraceArm);
        uint64_t armed = frame_ps();
        std::printf("%s: ARM takes effect %.1f core cycles after the release\n", name.c_str(),
                    double(armed - released) / b.core_period_ps());
    }

    uint64_t cycles_ps(double cycles) const { return uint64_t(cycles * b.core_period_ps()); }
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

void start_job(Bench& b, const std::string& name) {
    b.write(kControl, kStart);
    uint32_t status = b.read(kStatus);
    b.check((status & kBusy) && !(status & kStartIgnored), name + text(": job accepted, STATUS 0x%08x", status));
}

// Single shot of one lane triggered by the job start, from the model
acq::Shot job_start_shot(Bench& b, const std::string& name, const JobRun& job, const acq::TraceConfig& c,
                         bool parity) {
    acq::ShotOptions options;
    options.event_at = 0;
    options.parity = parity;
    acq::Shot want = acq::build_shot(c, model_items(job, c, 1).stream[c.lane & 1], options);
    b.check(want.complete && want.records.size() == size_t(acq::kTraceDepth),
            name + text(": model shot complete with %zu records", want.records.size()));
    return want;
}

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
    b.check(got.size() == want.size() && differ == 0,
            name + text(": %zu records received, model %zu, %zu differ", got.size(), want.size(), differ));
}

acq::TraceCheck check_streams(Bench& b, const std::string& name, const std::vector<acq::TraceRecord>& got,
                              const acq::TraceStreams& items, const acq::TraceCheckOptions& options) {
    acq::TraceCheck result = acq::check_trace_shot(got, items, options);
    for (size_t i = result.record > 3 ? result.record - 3 : 0; !result.ok && i < got.size() && i <= result.record + 3;
         ++i)
        std::printf("%s: record %zu: %s\n", name.c_str(), i, describe(got[i]).c_str());
    b.check(result.ok && !got.empty(),
            name + text(": %zu records follow the model's items (matched %zu, skipped %zu)%s%s", got.size(),
                        result.matched[0] + result.matched[1], result.missing[0] + result.missing[1],
                        result.ok ? "" : ": ", result.message.c_str()));
    return result;
}

// RST_CORE mid-pass while lane 0's fine-cell powers stream, then a shot on the next job
void test_core(Bench& b) {
    const std::string name = "trace reset core";
    Session t(b);
    JobRun job = load_job(b);

    acq::TraceConfig during;
    during.source = acq::kTracePower;
    during.lane = 0;
    during.any_segment = true;
    during.continuous = true;
    during.trigger = acq::kTriggerEvent;
    during.event = acq::kEventJobStart;
    acq::TraceStreams items = model_items(job, during, 1);
    if (t.spoil == "entry" && items.stream[0].size() > 200)
        items.stream[0][200] ^= 1;

    acq::TraceConfig after;
    after.source = acq::kTraceCorrelation;
    after.lane = 1;
    after.segment = 1;
    after.block = 5;
    after.trigger = acq::kTriggerEvent;
    after.event = acq::kEventJobStart;
    acq::Shot want = job_start_shot(b, name, job, after, t.spoil == "parity");

    // The streaming shot gets parity 1 from a second ARM, so none of its records can pass for
    // one of the first shot after the reset
    uint32_t dropped = b.read(kUsbDropped);
    size_t first_word = b.usb.stream.size();
    b.program(job.file.job);
    b.write(kIrqStatus, kIrqTriggered | kIrqShotDone);
    t.arm(during);
    t.command(during, kTraceArm);
    start_job(b, name);
    uint64_t first_trace = b.usb.trace_records;
    bool streaming = b.wait_for([&] { return b.usb.trace_records >= first_trace + 3000; },
                                t.cycles_ps(kPassCycles), 5 * kUs);
    uint32_t sent_before = b.read(kTraceSent);
    uint32_t lost_before = b.read(kTraceLost);
    uint32_t s = t.status();
    uint32_t status = b.read(kStatus);
    b.check(streaming && (status & kBusy) && (s & (kArmed | kTriggered | kShotLost)) == (kArmed | kTriggered | kShotLost),
            name + text(": job in mid-pass, shot streaming with entries dropped (%llu records, TRACE_SENT %u, "
                        "TRACE_LOST %u), STATUS 0x%08x, TRACE_STATUS 0x%08x",
                        (unsigned long long)(b.usb.trace_records - first_trace), sent_before, lost_before, status, s));

    // Core reset held
    b.write(kControl, kRstCore);
    uint64_t reset_ps = t.frame_ps();
    b.usb.restart_sequence();
    s = t.status();
    uint32_t lost = b.read(kTraceLost), sent = b.read(kTraceSent);
    uint32_t raised = b.read(kIrqStatus);
    b.check(s == 0 && lost == 0 && sent == 0,
            name + text(": in reset TRACE_STATUS 0x%08x, TRACE_LOST %u, TRACE_SENT %u read 0", s, lost, sent));
    b.check(raised & kIrqTriggered, name + text(": IRQ_STATUS keeps the trace trigger bit, 0x%08x", raised));

    std::vector<uint32_t> written = block_of(during);
    written.insert(written.begin(), mode_of(during));
    if (t.spoil == "kept")
        written[3] ^= 1;
    std::vector<uint32_t> kept;
    for (uint32_t address = kTraceCtrl; address <= kTraceValueHi; ++address)
        kept.push_back(b.read(address));
    size_t changed = 0;
    for (size_t i = 0; i < kept.size(); ++i)
        changed += kept[i] != written[i];
    b.check(changed == 0, name + text(": TRACE_CTRL to TRACE_VALUE_HI keep their values (%zu differ)", changed));

    // Commands in reset are dropped and their mode fields stored
    t.load(after);
    acq::TraceConfig other = after;
    other.source = acq::kTraceEvent;
    other.continuous = true;
    t.command(other, kTraceArm | kTraceForce);
    uint32_t ctrl = b.read(kTraceCtrl);
    s = t.status();
    b.check(s == 0 && ctrl == mode_of(other),
            name + text(": ARM with FORCE in reset ignored, mode fields stored (TRACE_CTRL 0x%08x, TRACE_STATUS "
                        "0x%08x)", ctrl, s));
    t.command(other, kTraceDisarm);
    s = t.status();
    b.check(s == 0, name + text(": DISARM in reset ignored, TRACE_STATUS 0x%08x", s));
    b.run_ps(20 * kUs);
    size_t held_word = b.usb.stream.size();
    b.run_ps(20 * kUs);
    b.check(b.usb.stream.size() == held_word,
            name + text(": no word at the pins while the core is held in reset (%zu)", b.usb.stream.size() - held_word));

    size_t release_word = b.usb.stream.size();
    t.release_and_arm(name, after);
    s = t.status();
    lost = b.read(kTraceLost);
    sent = b.read(kTraceSent);
    status = b.read(kStatus);
    b.check((s & kShotBits) == kArmed && waiting(s) == 0 && lost == 0 && sent == 0 && !(status & kBusy),
            name + text(": ARM in the first frame after the release taken with nothing stored, job aborted "
                        "(TRACE_STATUS 0x%08x, TRACE_LOST %u, TRACE_SENT %u, STATUS 0x%08x)", s, lost, sent, status));
    b.run_ps(50 * kUs);
    b.check(b.usb.stream.size() == release_word,
            name + text(": nothing drains after the release (%zu words)", b.usb.stream.size() - release_word));

    // Next job: the new shot triggers on its start, and its records and the candidates match the model
    Expected expected = b.expect(job.file.job, job.snap, 0);
    size_t first_record = b.usb.records.size();
    size_t next_word = b.usb.stream.size();
    b.program(job.file.job);
    start_job(b, name + ", next job");
    bool done = t.wait_status(kArmed | kShotDone, kShotDone, t.cycles_ps(1.5 * kPassCycles), &s);
    b.check(done, name + text(": new shot complete, TRACE_STATUS 0x%08x", s));
    status = b.wait_job_end(b.job_timeout_ps(expected));
    b.check(status != 0xFFFFFFFFu && (status & 0xF7) == kDone, name + text(": next job ends DONE, STATUS 0x%08x", status));
    b.wait_records(first_record + expected.records.size(), 20 * kMs);
    b.check(t.wait_quiet(50 * kUs, 5 * kMs), name + ": bridge quiet after the next job");
    b.compare_records(name + ", next job", first_record, expected.records);

    // The old shot up to the reset, at most one record cut
    Received got = parse(b, first_word);
    std::vector<acq::TraceRecord> old_shot = of_parity(got, true);
    std::vector<acq::TraceRecord> new_shot = of_parity(got, false);
    std::printf("%s: %zu records of the streaming shot, %zu words outside good records, reset at %.3f us\n",
                name.c_str(), old_shot.size(), got.skipped, reset_ps * 1e-6);
    b.check(got.skipped < size_t(acq::kTraceRecordWords),
            name + text(": at most one record cut by the reset (%zu words outside good records)", got.skipped));
    acq::TraceCheckOptions check;
    check.config = during;
    check.parity = true;
    check.start = {0, -1};
    check_streams(b, name + ", streaming shot", old_shot, items, check);
    b.check(old_shot.size() >= sent_before && records_from(got, true, release_word) == 0,
            name + text(": %zu records of the streaming shot, at least the %u handed over before the reset, none "
                        "after the release", old_shot.size(), sent_before));

    compare_shot(b, name + ", new shot", of_parity(got, false, next_word), want.records);
    b.check(new_shot.size() == of_parity(got, false, next_word).size(),
            name + ": every parity-0 record belongs to the new job's shot");
    lost = b.read(kTraceLost);
    sent = b.read(kTraceSent);
    uint32_t dropped_now = b.read(kUsbDropped);
    b.check(sent == want.records.size() && lost == 0 && dropped_now == dropped,
            name + text(": new shot TRACE_SENT %u, TRACE_LOST %u, USB_DROPPED %u then %u (the record lost in the "
                        "bridge is not counted)", sent, lost, dropped, dropped_now));
}

// RST_SRAM mid-pass while lane 0's correlations of block 2 stream, then a shot on the next job
void test_sram(Bench& b) {
    const std::string name = "trace reset sram";
    Session t(b);
    JobRun job = load_job(b);

    acq::TraceConfig during;
    during.source = acq::kTraceCorrelation;
    during.lane = 0;
    during.any_segment = true;
    during.block = 2;
    during.continuous = true;
    during.trigger = acq::kTriggerEvent;
    during.event = acq::kEventJobStart;
    acq::TraceStreams items = model_items(job, during, 1);
    if (t.spoil == "entry" && items.stream[0].size() > 3000)
        items.stream[0][3000] ^= 1;

    acq::TraceConfig after;
    after.source = acq::kTraceUpdate;
    after.lane = 0;
    after.first_row = 100;
    after.last_row = 159;
    after.trigger = acq::kTriggerEvent;
    after.event = acq::kEventJobStart;
    acq::Shot want = job_start_shot(b, name, job, after, t.spoil != "parity");

    // Reset early in segment 2's drain, with most of its burst still in the buffer
    uint32_t dropped = b.read(kUsbDropped);
    size_t first_word = b.usb.stream.size();
    b.program(job.file.job);
    t.arm(during);
    start_job(b, name);
    uint64_t first_trace = b.usb.trace_records;
    bool streaming = b.wait_for([&] { return b.usb.trace_records >= first_trace + 2 * 2048 + 100; },
                                t.cycles_ps(kPassCycles), 2 * kUs);
    b.check(streaming, name + text(": %llu records by segment 2", (unsigned long long)(b.usb.trace_records - first_trace)));
    b.write(kControl, kRstSram);
    size_t reset_word = b.usb.stream.size();
    b.usb.restart_sequence();
    uint32_t s = t.status();
    uint32_t waiting_at_reset = waiting(s);
    b.check((s & (kArmed | kTriggered)) == (kArmed | kTriggered) && waiting(s) > 0,
            name + text(": %u entries wait at the reset, TRACE_STATUS 0x%08x", waiting(s), s));

    uint32_t status = 0;
    b.wait_for([&] { return !((status = b.read(kStatus)) & kBusy); }, 2 * kMs, 5 * kUs);
    b.check((status & 0xF7) == (kDone | (2u << 4)), name + text(": job ends with DONE and ERROR 2, STATUS 0x%08x", status));
    b.write(kIrqStatus, 0x3F);

    // The shot drains what it holds, and its source stays quiet while the reset is held
    bool drained = b.wait_for([&] { return waiting(t.status()) == 0; }, 5 * kMs, 10 * kUs);
    b.check(drained && t.wait_quiet(50 * kUs, 5 * kMs), name + ": stored entries drain in reset, then the bridge is quiet");
    uint64_t records_held = b.usb.trace_records;
    uint32_t lost_before = b.read(kTraceLost);
    b.run_ps(200 * kUs);
    s = t.status();
    uint32_t sent_held = b.read(kTraceSent), lost_held = b.read(kTraceLost);
    b.check((s & (kArmed | kTriggered | kShotDone)) == (kArmed | kTriggered) && waiting(s) == 0 &&
                b.usb.trace_records == records_held && lost_held == lost_before,
            name + text(": shot still armed and triggered, no entry taken in 200 us of reset (%llu records, "
                        "TRACE_LOST %u then %u), TRACE_STATUS 0x%08x",
                        (unsigned long long)(b.usb.trace_records - records_held), lost_before, lost_held, s));

    t.load(after);
    t.release_and_arm(name, after);
    s = t.status();
    uint32_t lost = b.read(kTraceLost), sent = b.read(kTraceSent);
    b.check((s & kShotBits) == kArmed && waiting(s) == 0 && lost == 0 && sent == 0,
            name + text(": ARM in the first frame after the release restarts the shot, nothing discarded "
                        "(TRACE_STATUS 0x%08x, TRACE_LOST %u, TRACE_SENT %u)", s, lost, sent));

    size_t next_word = b.usb.stream.size();
    b.program(job.file.job);
    start_job(b, name + ", next job");
    bool done = t.wait_status(kArmed | kShotDone, kShotDone, t.cycles_ps(1.5 * kPassCycles), &s);
    b.check(done, name + text(": new shot complete, TRACE_STATUS 0x%08x", s));
    status = b.wait_job_end(t.cycles_ps(2 * kPassCycles));
    b.check(status != 0xFFFFFFFFu && (status & 0xF7) == kDone, name + text(": next job ends DONE, STATUS 0x%08x", status));
    b.check(t.wait_quiet(50 * kUs, 5 * kMs), name + ": bridge quiet after the next job");

    Received got = parse(b, first_word);
    b.check(got.skipped == 0, name + text(": every word at the pins lies in a good record (%zu outside)", got.skipped));
    std::vector<acq::TraceRecord> old_shot = of_parity(got, false, first_word, next_word);
    acq::TraceCheckOptions check;
    check.config = during;
    check.start = {0, -1};
    acq::TraceCheck result = check_streams(b, name + ", streaming shot", old_shot, items, check);
    size_t after_reset = records_from(got, false, reset_word);
    uint32_t dropped_now = b.read(kUsbDropped);
    b.check(old_shot.size() == sent_held && dropped_now == dropped && lost_held == 0 && result.missing[0] == 0,
            name + text(": streaming shot sent %zu records, TRACE_SENT %u, none missing from the model's (%llu), "
                        "TRACE_LOST %u", old_shot.size(), sent_held, (unsigned long long)result.missing[0],
                        lost_held));
    b.check(after_reset >= waiting_at_reset && after_reset <= 2048,
            name + text(": %zu records follow the reset, at least the %u entries waiting a frame after it",
                        after_reset, waiting_at_reset));
    compare_shot(b, name + ", new shot", of_parity(got, true, next_word), want.records);
}

// RST_SRAM mid-pass with a source-4 shot: job start, then error and end of the aborted job
void test_sram_events(Bench& b) {
    const std::string name = "trace reset sram, events";
    Session t(b);
    JobRun job = load_job(b);
    acq::TraceConfig c;
    c.source = acq::kTraceEvent;
    c.continuous = true;
    c.trigger = acq::kTriggerEvent;
    c.event = acq::kEventJobStart;
    std::vector<uint64_t> whole = model_items(job, c).stream[0];
    const int job_id = job.file.job.job_id & 0xFF;

    size_t first_word = b.usb.stream.size();
    b.program(job.file.job);
    t.arm(c);
    start_job(b, name);
    uint64_t start = b.core_cycles;
    b.wait_for([&] { return b.core_cycles >= start + 150000; }, t.cycles_ps(200000), 10 * kUs);
    uint32_t status = b.read(kStatus);
    b.check(status & kBusy, name + text(": job in mid-pass before the reset, STATUS 0x%08x", status));

    b.write(kControl, kRstSram);
    b.usb.restart_sequence();
    b.wait_for([&] { return !((status = b.read(kStatus)) & kBusy); }, 2 * kMs, 5 * kUs);
    uint32_t passes = b.read(kPassCount);
    b.check((status & 0xF7) == (kDone | (2u << 4)), name + text(": job ends with DONE and ERROR 2, STATUS 0x%08x", status));
    b.write(kIrqStatus, 0x3F);
    b.check(t.wait_quiet(50 * kUs, 5 * kMs), name + ": bridge quiet in reset");
    uint32_t s = t.status();
    b.check((s & kShotBits) == (kArmed | kTriggered) && waiting(s) == 0,
            name + text(": shot armed and triggered, nothing waiting, TRACE_STATUS 0x%08x", s));

    // Job start, the pass ends before the reset, then 4 and 3 with PASS_COUNT in the pass field
    std::vector<uint64_t> events = {whole.empty() ? 0 : whole[0]};
    for (uint64_t e : whole)
        if ((e >> 60) == uint64_t(acq::kEventPassEnd) && ((e >> 36) & 0xFFFF) < passes)
            events.push_back(e);
    uint64_t error = acq::event_entry(acq::kEventJobError, job_id, int(passes), 2);
    uint64_t end = acq::event_entry(acq::kEventJobEnd, job_id, int(passes), uint32_t(acq::kStatusDone | (2 << 4)));
    if (t.spoil == "order")
        std::swap(error, end);
    events.push_back(error);
    events.push_back(end);
    acq::ShotOptions options;
    options.continuous_entries = events.size() - 1;
    acq::Shot aborted = acq::build_shot(c, events, options);

    t.release_and_arm(name, c);
    s = t.status();
    b.check((s & kShotBits) == kArmed && waiting(s) == 0 && b.read(kTraceLost) == 0,
            name + text(": ARM in the first frame after the release taken, TRACE_STATUS 0x%08x", s));
    size_t next_word = b.usb.stream.size();

    // A whole job on the new shot: 1, 2, 3 as the model gives them
    Expected expected = b.expect(job.file.job, job.snap, 1);
    size_t first_record = b.usb.records.size();
    b.program(job.file.job);
    start_job(b, name + ", next job");
    status = b.wait_job_end(b.job_timeout_ps(expected));
    b.check(status != 0xFFFFFFFFu && (status & 0xF7) == kDone, name + text(": next job ends DONE, STATUS 0x%08x", status));
    b.wait_records(first_record + expected.records.size(), 20 * kMs);
    b.compare_records(name + ", next job", first_record, expected.records);
    t.command(c, kTraceDisarm);
    bool done = t.wait_status(kArmed | kShotDone, kShotDone, 2 * kMs, &s);
    b.check(done && t.wait_quiet(50 * kUs, 2 * kMs),
            name + text(": DONE after DISARM and a quiet bridge, TRACE_STATUS 0x%08x", s));
    options.continuous_entries = whole.size() - 1;
    options.parity = true;
    acq::Shot next = acq::build_shot(c, whole, options);

    Received got = parse(b, first_word);
    b.check(got.skipped == 0, name + text(": every word at the pins lies in a good record (%zu outside)", got.skipped));
    std::printf("%s: PASS_COUNT %u at the abort\n", name.c_str(), passes);
    compare_shot(b, name + ", aborted job", of_parity(got, false, first_word, next_word), aborted.records);
    compare_shot(b, name + ", next job", of_parity(got, true, next_word), next.records);
    b.check(of_parity(got, false, next_word).empty() && of_parity(got, true, first_word, next_word).empty(),
            name + ": each shot's records lie on its own side of the ARM");
}

// Source 0 and 4 around adc resets in mid-capture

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

// Source-0 records of a capture against the model's first words of it, from the capture's first sample
void check_capture_prefix(Bench& b, const std::string& name, const acq::CaptureConfig& config, int slot,
                          const std::vector<acq::TraceRecord>& records, int shift) {
    int64_t first = b.find_first_sample(slot, config, int64_t(b.arm_count) - 8, int64_t(b.arm_count) + 16);
    b.check(first >= 0, name + text(": first sample of the capture is ADC sample %lld", (long long)first));
    size_t words = std::max<size_t>(records.size(), 1);
    std::vector<acq::AdcWord> adc =
        acq::adc_samples(b.adc.signal, uint64_t(std::max<int64_t>(first, 0) + shift), acq::kDecimation * 2 * words + 3);
    std::vector<uint64_t> packed = acq::pack_words(acq::capture_samples(adc, config, 0, int(2 * words)));
    std::vector<uint64_t> items = acq::capture_items(slot, packed);
    size_t differ = 0;
    for (size_t i = 0; i < records.size(); ++i) {
        bool bad = records[i].entry != items[i] || records[i].index != uint16_t(i) || records[i].lost ||
                   records[i].trigger != (i == 0) || records[i].shot_end;
        if (bad && ++differ <= 4)
            std::printf("%s: record %zu: %s, model entry %016llx\n", name.c_str(), i, describe(records[i]).c_str(),
                        (unsigned long long)items[i]);
    }
    b.check(records.size() >= 100 && differ == 0,
            name + text(": %zu records, the model's first words of the capture from the trigger on x = 0 (%zu differ, "
                        "%llu words written to the SRAM)", records.size(), differ,
                        (unsigned long long)b.capture_log[slot].words));
}

void test_adc(Bench& b) {
    const std::string name = "trace reset adc";
    Session t(b);
    acq::CaptureConfig config = capture_setup(b);
    const int shift = t.spoil == "sample" ? 1 : 0;

    acq::TraceConfig events;
    events.source = acq::kTraceEvent;
    events.continuous = true;
    events.trigger = acq::kTriggerEvent;
    events.event = acq::kEventCaptureStart;
    acq::TraceConfig samples = events;
    samples.source = acq::kTraceCapture;

    // Capture into slot 1 cut by an adc reset, seen as events: 7, then 8 with valid 0 and no clock event
    size_t first_word = b.usb.stream.size();
    t.arm(events);
    b.arm(1);
    uint32_t status = b.read(kStatus);
    b.check(status & kCaptureActive, name + text(": capture into slot 1 running, STATUS 0x%08x", status));
    b.run_ps(100 * kUs);
    b.write(kControl, kRstAdc);
    b.run_ps(20 * kUs);
    status = b.read(kStatus);
    b.check(!(status & (kCaptureActive | kClockLost)) && !(status & (kSlot0Valid << 1)),
            name + text(": capture ended by the reset, slot 1 not valid, no clock loss, STATUS 0x%08x", status));
    b.check(t.wait_quiet(20 * kUs, kMs), name + ": bridge quiet in reset");
    std::vector<uint64_t> seen = {acq::event_entry(acq::kEventCaptureStart, 0, 0, 1),
                                  acq::event_entry(acq::kEventCaptureEnd, 0, 0, t.spoil == "valid" ? 3 : 1)};
    acq::ShotOptions options;
    options.continuous_entries = seen.size() - 1;
    acq::Shot want_events = acq::build_shot(events, seen, options);

    // Source 0 armed in the first frame after the release, then a capture into slot 0 cut by a reset
    t.load(samples);
    t.release_and_arm(name, samples);
    uint32_t s = t.status();
    b.check((s & kShotBits) == kArmed && waiting(s) == 0,
            name + text(": ARM in the first frame after the release taken, TRACE_STATUS 0x%08x", s));
    size_t capture_word = b.usb.stream.size();
    b.arm(0);
    b.run_ps(300 * kUs);
    b.write(kControl, kRstAdc);
    b.check(t.wait_quiet(20 * kUs, kMs), name + ": bridge quiet after the reset");
    uint64_t records_held = b.usb.trace_records;
    b.run_ps(100 * kUs);
    s = t.status();
    status = b.read(kStatus);
    b.check((s & kShotBits) == (kArmed | kTriggered) && waiting(s) == 0 && b.usb.trace_records == records_held &&
                !(status & (kCaptureActive | kSlot0Valid)),
            name + text(": source 0 stopped, shot armed and triggered with nothing waiting (%llu records in 100 us), "
                        "TRACE_STATUS 0x%08x, STATUS 0x%08x",
                        (unsigned long long)(b.usb.trace_records - records_held), s, status));
    Received got = parse(b, capture_word);
    check_capture_prefix(b, name + ", cut capture", config, 0, of_parity(got, true), shift);

    // Source 0 again, armed in the first frame after the release, on a whole new capture start
    t.release_and_arm(name + ", second release", samples);
    s = t.status();
    b.check((s & kShotBits) == kArmed && waiting(s) == 0,
            name + text(": ARM in the first frame after the second release taken, TRACE_STATUS 0x%08x", s));
    size_t next_word = b.usb.stream.size();
    b.arm(0);
    b.run_ps(300 * kUs);
    t.command(samples, kTraceDisarm);
    bool done = t.wait_status(kShotDone, kShotDone, kMs, &s);
    b.check(done && t.wait_quiet(20 * kUs, kMs), name + text(": DONE after DISARM, TRACE_STATUS 0x%08x", s));

    got = parse(b, first_word);
    b.check(got.skipped == 0, name + text(": every word at the pins lies in a good record (%zu outside)", got.skipped));
    compare_shot(b, name + ", events", of_parity(got, false, first_word, capture_word), want_events.records);
    check_capture_prefix(b, name + ", next capture", config, 0, of_parity(got, false, next_word), shift);
}

// STOP mid-pass with source 3 on both lanes, then a job whose start clears the accumulator
void test_clear(Bench& b) {
    const std::string name = "trace clear";
    Session t(b);
    JobRun stopped = load_job(b, {"rate 250 1200 1300", "rate 500 1200 1300"});
    acq::TraceConfig c;
    c.source = acq::kTraceUpdate;
    c.both_lanes = true;
    c.first_row = 700;
    c.last_row = 701;
    c.continuous = true;
    c.trigger = acq::kTriggerEvent;
    c.event = acq::kEventJobStart;

    size_t first_word = b.usb.stream.size();
    b.program(stopped.file.job);
    t.arm(c);
    start_job(b, name);
    uint64_t start = b.core_cycles;
    b.wait_for([&] { return b.core_cycles >= start + 200000; }, t.cycles_ps(250000), 10 * kUs);
    b.write(kControl, kStop);
    uint32_t status = b.wait_job_end(t.cycles_ps(3 * kPassCycles));
    uint32_t passes = b.read(kPassCount);
    b.check(status != 0xFFFFFFFFu && (status & kAborted) && !(status & kBusy) && status_error(status) == 0,
            name + text(": job ends ABORTED after %u passes, STATUS 0x%08x", passes, status));
    bool drained = b.wait_for([&] { return waiting(t.status()) == 0; }, 5 * kMs, 10 * kUs);
    b.check(drained && t.wait_quiet(50 * kUs, 5 * kMs), name + ": stopped job's entries drained");

    // Next job straight away, on a new shot
    JobRun next = load_job(b);
    uint16_t sequence = b.usb.records.empty() ? 0 : uint16_t(b.usb.records.back().sequence + 1);
    Expected expected = b.expect(next.file.job, next.snap, sequence);
    size_t first_record = b.usb.records.size();
    size_t first_pass = b.scan.passes.size();
    size_t next_word = b.usb.stream.size();
    t.arm(c);
    b.program(next.file.job);
    start_job(b, name + ", next job");
    status = b.wait_job_end(b.job_timeout_ps(expected));
    b.check(status != 0xFFFFFFFFu && (status & 0xF7) == kDone, name + text(": next job ends DONE, STATUS 0x%08x", status));
    b.wait_records(first_record + expected.records.size(), 20 * kMs);
    b.compare_records(name + ", next job", first_record, expected.records);
    b.compare_grids(name + ", next job", first_pass, expected);
    t.command(c, kTraceDisarm);
    uint32_t s = 0;
    bool done = t.wait_status(kArmed | kShotDone, kShotDone, 5 * kMs, &s);
    b.check(done && t.wait_quiet(50 * kUs, 2 * kMs), name + text(": DONE after DISARM, TRACE_STATUS 0x%08x", s));

    // Every update of both lanes in rows 700 and 701, of the passes that ran
    acq::TraceStreams items = model_items(stopped, c, long(passes));
    acq::TraceStreams next_items = model_items(next, c, 1);
    if (t.spoil == "entry" && next_items.stream[1].size() > 10)
        next_items.stream[1][10] ^= 1;
    Received got = parse(b, first_word);
    b.check(got.skipped == 0, name + text(": every word at the pins lies in a good record (%zu outside)", got.skipped));
    acq::TraceCheckOptions check;
    check.config = c;
    check.start = {0, 0};
    const std::pair<const char*, bool> shots[] = {{", stopped job", false}, {", next job", true}};
    for (const auto& shot : shots) {
        const acq::TraceStreams& want = shot.second ? next_items : items;
        std::vector<acq::TraceRecord> records =
            shot.second ? of_parity(got, true, next_word) : of_parity(got, false, first_word, next_word);
        check.parity = shot.second;
        acq::TraceCheck result = check_streams(b, name + shot.first, records, want, check);
        b.check(result.matched[0] == want.stream[0].size() && result.matched[1] == want.stream[1].size(),
                name + shot.first + text(": every item of both lanes received (%zu of %zu, %zu of %zu)",
                                         result.matched[0], want.stream[0].size(), result.matched[1],
                                         want.stream[1].size()));
    }
}

}  // namespace

bool run_trace_reset_test(Bench& b, const std::string& test) {
    const std::pair<const char*, void (*)(Bench&)> tests[] = {
        {"trace_reset_core", test_core},
        {"trace_reset_sram", test_sram},
        {"trace_reset_sram_events", test_sram_events},
        {"trace_reset_adc", test_adc},
        {"trace_clear", test_clear},
    };
    for (const auto& entry : tests)
        if (test == entry.first) {
            entry.second(b);
            return true;
        }
    return false;
}

}  // namespace toptb

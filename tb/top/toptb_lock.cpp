// Top-level tests of a loss of PLL lock with a capture, a job or a trace shot in flight
#include "toptb_bench.h"

#include "Vtb_top.h"
#include "acq_trace.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>

namespace toptb {

namespace {

constexpr uint32_t kIdValue = 0x41435131;
constexpr uint32_t kVersionValue = 0x00010400;
constexpr uint64_t kUs = 1000000;
constexpr uint64_t kMs = 1000000000;
constexpr uint32_t kIrqError = 1u << 3;

constexpr uint32_t kTraceCtrl = 0x030;
constexpr uint32_t kTraceSelect = 0x031;
constexpr uint32_t kTraceValueHi = 0x038;
constexpr uint32_t kTraceStatus = 0x039;
constexpr uint32_t kTraceLost = 0x03A;
constexpr uint32_t kTraceSent = 0x03B;
constexpr uint32_t kTraceArm = 1u << 0;
constexpr uint32_t kArmed = 1u << 0;
constexpr uint32_t kTriggered = 1u << 1;
constexpr uint32_t kShotDone = 1u << 2;
inline uint32_t waiting(uint32_t status) { return (status >> 16) & 0xFFF; }

std::string text(const char* fmt, ...) {
    char buffer[768];
    va_list args;
    va_start(args, fmt);
    std::vsnprintf(buffer, sizeof buffer, fmt, args);
    va_end(args);
    return buffer;
}

// A check whose expectation +spoil=tag turns round
void expect(Bench& b, const char* tag, bool ok, const std::string& what) { b.check(ok != b.spoiled(tag), what); }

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

struct JobRun {
    acq::CaseFile file;
    acq::Snapshot snap;
};

JobRun load_job(Bench& b, int slot) {
    JobRun job;
    job.file = b.load_case(b.option("case", "tests/cases/single_pass.case"), {"slot " + std::to_string(slot)});
    job.snap = b.snapshot(job.file);
    b.preload(slot, job.snap);
    b.mark_valid(slot);
    return job;
}

// Counts at the moment LOCK falls
struct Drop {
    uint64_t time_ps = 0;
    uint64_t core_cycles = 0;
    uint64_t sram_reads = 0;
    uint64_t sram_writes = 0;
    uint64_t sram_edges = 0;
    uint64_t fwd_edges = 0;
    uint64_t fwd_swallowed = 0;
    uint64_t usb_words = 0;
    size_t records = 0;
    uint64_t bad_records = 0;
    size_t stream = 0;
    size_t partial = 0;
    size_t owed = 0;
    uint64_t pipeline = 0;
};

Drop drop_lock(Bench& b, const std::string& name) {
    Drop d;
    d.core_cycles = b.core_cycles;
    d.sram_reads = b.sram_reads;
    d.sram_writes = b.sram_writes;
    d.sram_edges = b.top->sram_edges;
    d.fwd_edges = b.top->fwd_edges;
    d.fwd_swallowed = b.top->fwd_swallowed;
    d.usb_words = b.usb.words;
    d.records = b.usb.records.size();
    d.bad_records = b.usb.bad_records;
    d.stream = b.usb.stream.size();
    d.partial = b.usb.partial_length();
    d.owed = b.usb.owed();
    b.ports = PortWatch();
    b.usb_drive_change_ps = 0;
    b.reset_watch = ResetWatch();
    b.clear_release();
    b.top->lock_drop = 1;
    b.top->eval();
    d.time_ps = b.now();
    b.usb.restart_sequence_after_finish();

    // The SRAM completes, two edges later, the commands of the two edges
    // before the loss and of one edge inside the pads' 3.5 ns, or after the
    // relock when its clock stops
    b.wait_for([&] { return b.top->sram_edges >= d.sram_edges + 3; }, 40000, 100);
    d.pipeline = (b.sram_reads - d.sram_reads) + (b.sram_writes - d.sram_writes);
    d.sram_reads = b.sram_reads;
    d.sram_writes = b.sram_writes;
    std::printf("%s: LOCK falls at %.3f us (unlock mode %d), %zu words of a record on the pins\n", name.c_str(),
                d.time_ps * 1e-6, b.unlock_mode, d.partial);
    return d;
}

// LOCK held low, then released with CS_n of the next frame falling in the
// first core cycle after the register reset ends
void hold_and_release(Bench& b, const std::string& name, const Drop& d, int microseconds) {
    b.run_until(d.time_ps + uint64_t(microseconds) * kUs);
    check_port_rules(b, name, false);
    check_lock_reset(b, name, d.sram_edges, d.fwd_edges, d.fwd_swallowed, microseconds);
    expect(b, "quiet", d.pipeline <= 3 && b.sram_reads == d.sram_reads && b.sram_writes == d.sram_writes &&
                           b.usb.words == d.usb_words + d.owed,
           name + text(": no SRAM access while LOCK is low, and no usb word but the %zu owed of the record on the "
                       "pins (%llu commands from before the presets completed, then %llu reads, %llu writes, %llu "
                       "words)", d.owed, (unsigned long long)d.pipeline,
                       (unsigned long long)(b.sram_reads - d.sram_reads),
                       (unsigned long long)(b.sram_writes - d.sram_writes),
                       (unsigned long long)(b.usb.words - d.usb_words)));
    expect(b, "quiet", !b.usb.in_reset, name + ": usb_rst_n stays high while LOCK is low");

    b.top->release_watch = 1;
    b.top->lock_drop = 0;
    b.top->eval();
    uint64_t cycles = b.core_cycles;
    b.wait_for([&] { return b.core_cycles >= cycles + 2; }, 2 * kUs, 100);
    b.run_ps(1000);
    std::printf("%s: LOCK rises after %d us, CS_n falls %.1f ns after clk_core edge %llu of the release\n",
                name.c_str(), microseconds, (b.now() - b.core_edge_ps) * 1e-3,
                (unsigned long long)(b.core_cycles - cycles));
}

// Release order and the ports between the release and the first access
void check_release(Bench& b, const std::string& name) {
    check_release_steps(b, name, false);
    check_release_steps(b, name, true);
    check_port_rules(b, name, true);
}

// Close the port watch at the last SCK edge of the next frame, before the
// access it starts can reach the pins
void close_watch_in_frame(Bench& b, size_t bits) {
    b.spi_bit_hook = [&b, bits](size_t bit) {
        if (bit + 1 == bits)
            b.top->release_watch = 0;
    };
}

// Capture into slot 0 and a job on slot 1 when LOCK falls

struct Capture {
    acq::CaptureConfig config;
};

Capture capture_setup(Bench& b) {
    Capture c;
    c.config.if_freq = acq::if_freq_word(acq::kNominalIfHz + 1000.0);
    c.config.cap_shift = 4;
    acq::AdcSignal& signal = b.adc.signal;
    signal.seed = uint64_t(b.option_int("signal_seed", 5));
    signal.prn = 5;
    signal.if_hz = double(c.config.if_freq) * acq::kAdcRate / 4294967296.0 + 1337.0;
    signal.code_phase_chips = 365.0;
    b.write(kIfFreq, c.config.if_freq);
    b.write(kCapShift, uint32_t(c.config.cap_shift));
    return c;
}

int64_t locate(Bench& b, const std::string& name, const acq::CaptureConfig& config) {
    int64_t first = b.find_first_sample(0, config, int64_t(b.arm_count) - 8, int64_t(b.arm_count) + 16);
    expect(b, "sample", first >= 0, name + text(": first sample of the snapshot is ADC sample %lld, %lld after the ARM frame",
                                    (long long)first, (long long)(first - int64_t(b.arm_count))));
    return first;
}

void check_words(Bench& b, const std::string& name, const acq::CaptureConfig& config, int64_t first, uint64_t words) {
    int differ = b.compare_capture(name, 0, config, first, int(words));
    b.check(words > 0 && differ == 0,
            name + text(": %llu words of slot 0 equal the model (%d differ)", (unsigned long long)words, differ));
}

void test_capture(Bench& b) {
    const std::string name = "lock capture";
    const int hold = int(b.option_int("hold_us", 20));
    Capture c = capture_setup(b);
    b.write(kResetCause, kCausePin | kCauseLockLoss);

    // Capture into slot 0, then a job on slot 1
    JobRun job = load_job(b, 1);
    b.program(job.file.job);
    b.write(kIrqEnable, kIrqJobDone | kIrqCaptureDone | kIrqError);
    b.arm(0);
    b.write(kControl, kStart);
    uint32_t status = b.read(kStatus);
    expect(b, "setup", (status & (kBusy | kCaptureActive)) == (kBusy | kCaptureActive) && !(status & kSlot0Valid) &&
                (status & (kSlot0Valid << 1)) && !(status & (kCaptureRefused | kStartIgnored)),
            name + text(": capture into slot 0 and job on slot 1 running, STATUS 0x%08x", status));
    b.wait_for([&] { return b.capture_log[0].words >= 64; }, 2 * kMs, 2 * kUs);
    int64_t first = locate(b, name, c.config);

    b.run_ps(uint64_t(b.option_int("capture_ms", 3)) * kMs);
    status = b.read(kStatus);
    uint32_t passes = b.read(kPassCount);
    expect(b, "setup", (status & (kBusy | kCaptureActive)) == (kBusy | kCaptureActive) && !b.irq() &&
                           b.usb.records.empty(),
            name + text(": capture filling and job in mid-pass (PASS_COUNT %u), no IRQ, no record, STATUS 0x%08x",
                        passes, status));

    // LOCK falls
    uint64_t written = b.capture_log[0].words;
    Drop d = drop_lock(b, name);
    hold_and_release(b, name, d, hold);

    // First frame: ID to RESET_CAUSE
    std::vector<uint32_t> first_frame = read_burst(b, kId, 7);
    std::vector<uint32_t> want = {kIdValue, kVersionValue, 0, kAccClearing, 0, 0, kCauseLockLoss};
    if (b.spoiled("first"))
        want[6] |= kCausePin;
    size_t differ = 0;
    for (size_t k = 0; k < want.size(); ++k)
        if (first_frame[k] != want[k] && ++differ <= 4)
            std::printf("%s: 0x%03zx reads 0x%08x, expected 0x%08x\n", name.c_str(), k, first_frame[k], want[k]);
    b.check(differ == 0, name + text(": frame in the first cycle reads ID to RESET_CAUSE as expected (%zu differ)",
                                     differ));
    status = first_frame[3];
    expect(b, "outcome", !(status & (kBusy | kDone | kCaptureActive | kSlot0Valid | (kSlot0Valid << 1))),
           name + text(": capture ended and job lost, BUSY, DONE, CAPTURE_ACTIVE, SLOT0_VALID and SLOT1_VALID 0, "
                       "STATUS 0x%08x", status));
    expect(b, "outcome", first_frame[4] == 0,
           name + text(": no capture-done, job-done or error IRQ, IRQ_STATUS 0x%08x", first_frame[4]));
    expect(b, "outcome", first_frame[6] == kCauseLockLoss,
           name + text(": RESET_CAUSE 0x%08x, LOCK_LOSS and not PIN", first_frame[6]));

    // Every other register at its reset value, and both stamps invalid
    std::vector<uint32_t> words = read_burst(b, kJobConfig, kUsbResent - kJobConfig + 1);
    int wrong = 0, checked = 0;
    for (const ResetValue& r : register_resets()) {
        if (r.address < kJobConfig)
            continue;
        ++checked;
        uint32_t value = words[r.address - kJobConfig] ^ (b.spoiled("reset") ? 1u : 0u);
        if (value != r.value && ++wrong <= 4)
            std::printf("%s: %s reads 0x%08x, resets to 0x%08x\n", name.c_str(), r.name, value, r.value);
    }
    b.check(wrong == 0, name + text(": %d registers from JOB_CONFIG to USB_RESENT at their reset values (%d differ)",
                                    checked, wrong));
    bool valid0 = true, valid1 = true;
    b.read_stamp(0, valid0);
    b.read_stamp(1, valid1);
    expect(b, "outcome", !valid0 && !valid1, name + text(": SLOT0_STAMP %s, SLOT1_STAMP %s",
                                                         valid0 ? "valid" : "invalid", valid1 ? "valid" : "invalid"));
    b.top->release_watch = 0;
    b.run_ps(25 * kUs);
    check_release(b, name);

    // Nothing of the job or the capture comes back
    uint64_t reads = b.sram_reads, writes = b.sram_writes;
    b.run_ps(kMs);
    status = b.read(kStatus);
    uint32_t raised = b.read(kIrqStatus);
    expect(b, "lost", b.usb.records.size() == d.records && b.usb.bad_records == d.bad_records && !b.irq() &&
                          raised == 0 && (status & ~kAccClearing) == 0,
           name + text(": 1 ms on, no record (%zu), no IRQ (IRQ_STATUS 0x%08x), STATUS 0x%08x",
                       b.usb.records.size() - d.records, raised, status));
    expect(b, "lost", b.sram_reads == reads && b.sram_writes == writes,
           name + text(": no SRAM access after the release (%llu reads, %llu writes)",
                       (unsigned long long)(b.sram_reads - reads), (unsigned long long)(b.sram_writes - writes)));
    check_words(b, name + ", words written before the loss of lock", c.config, first, written);

    // A job on slot 1 now ends with ERROR 1 and its job-end record
    acq::JobConfig failing = job.file.job;
    failing.slot_valid = false;
    Expected expected = b.expect(failing, job.snap, 0);
    if (b.spoiled("record"))
        expected.records.back()[2] ^= 0x10;
    size_t first_record = b.usb.records.size();
    b.program(failing);
    b.write(kControl, kStart);
    status = b.wait_job_end(b.job_timeout_ps(expected));
    expect(b, "error1", status != 0xFFFFFFFFu && (status & 0xF7) == (kDone | (1u << 4)),
           name + text(": job on slot 1 ends DONE with ERROR 1, STATUS 0x%08x", status));
    b.wait_records(first_record + expected.records.size(), 5 * kMs);
    b.run_ps(2 * kUs);
    b.compare_records(name + ", job on slot 1", first_record, expected.records);

    // Second loss of lock, in mid-capture with the PLL outputs as the mode
    // gives them, then ARM in the first frame after the release. IF_FREQ and
    // CAP_SHIFT are at their reset values then, so the capture uses 0 and 4.
    const std::string again = name + ", second loss";
    b.arm(0);
    b.wait_for([&] { return b.capture_log[0].words >= 200; }, 2 * kMs, 2 * kUs);
    status = b.read(kStatus);
    expect(b, "setup", (status & kCaptureActive) != 0, again + text(": capture filling, STATUS 0x%08x", status));
    d = drop_lock(b, again);
    hold_and_release(b, again, d, hold);
    uint64_t release_ps = b.now();
    close_watch_in_frame(b, 48);
    b.arm(0);
    b.spi_bit_hook = nullptr;
    uint64_t arm_ps = b.now() - b.spi_gap_ps;
    acq::CaptureConfig reset_config;
    reset_config.if_freq = 0;
    reset_config.cap_shift = 4;
    status = b.read(kStatus);
    expect(b, "capture", (status & kCaptureActive) && !(status & (kCaptureRefused | kSlot0Valid)),
            again + text(": ARM in the first frame after the release accepted, STATUS 0x%08x", status));
    bool started = b.wait_for([&] { return b.capture_log[0].words >= 64; }, 2 * kMs, 2 * kUs);
    expect(b, "capture", started, again + text(": capture writes (%llu words)", (unsigned long long)b.capture_log[0].words));
    int64_t restart = locate(b, again, reset_config);

    // ADC samples since the adc domain's release, counted at the ARM frame's end
    double since_release = double(arm_ps - release_ps) * 8.192e-6;
    expect(b, "count", double(b.arm_count) <= since_release + 4.0 && restart >= 0 && restart <= int64_t(since_release) + 24,
           again + text(": ADC count %llu at the ARM frame's end and first sample %lld, counted from the adc "
                        "domain's release %.0f samples before the ARM took effect",
                        (unsigned long long)b.arm_count, (long long)restart, since_release));

    b.run_ps(uint64_t(b.option_int("recapture_ms", 6)) * kMs);
    status = b.read(kStatus);
    expect(b, "capture", (status & kCaptureActive) != 0, again + text(": capture still running, STATUS 0x%08x", status));
    const CaptureLog& log = b.capture_log[0];
    expect(b, "capture", log.out_of_order == 0 && log.restarts == 0,
            again + text(": words written in order from the slot's first word (%llu out of order, %llu restarts)",
                         (unsigned long long)log.out_of_order, (unsigned long long)log.restarts));
    check_words(b, again, reset_config, restart, log.words);
    int64_t stamp_want = restart + (b.spoiled("stamp") ? 1 : 0);
    b.check(b.top->held_stamp_ok && int64_t(b.top->held_stamp) == stamp_want,
            again + text(": stamp held for capture done %lld%s, first sample %lld", (long long)b.top->held_stamp,
                         b.top->held_stamp_ok ? "" : " (not taken)", (long long)restart));
    uint32_t cause = b.read(kResetCause);
    expect(b, "outcome", cause == kCauseLockLoss, again + text(": RESET_CAUSE 0x%08x, LOCK_LOSS", cause));
}

// Trace shot streaming when LOCK falls

acq::TraceStreams model_items(const JobRun& job, const acq::TraceConfig& c, long passes) {
    acq::JobTraceOptions options;
    options.pass_limit = passes;
    return acq::trace_job(job.file.job, job.snap, c, options).items;
}

std::vector<uint32_t> block_of(const acq::TraceConfig& c) {
    acq::TraceRegisters r = acq::trace_registers(c);
    return {r.select, r.range, r.pre, r.threshold, r.mask_lo, r.mask_hi, r.value_lo, r.value_hi};
}

struct Received {
    std::vector<acq::TraceRecord> records;
    std::vector<size_t> offset;
    size_t skipped = 0;
};

Received parse(const Bench& b, size_t first_word) {
    Received got;
    std::vector<uint16_t> words(b.usb.stream.begin() + long(std::min(first_word, b.usb.stream.size())),
                                b.usb.stream.end());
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

std::vector<acq::TraceRecord> of_parity(const Received& got, bool parity, size_t from, size_t to = SIZE_MAX) {
    std::vector<acq::TraceRecord> out;
    for (size_t i = 0; i < got.records.size(); ++i)
        if (got.records[i].parity == parity && got.offset[i] >= from && got.offset[i] < to)
            out.push_back(got.records[i]);
    return out;
}

size_t differing(const std::vector<acq::TraceRecord>& got, const std::vector<acq::TraceRecord>& want) {
    size_t differ = 0;
    for (size_t i = 0; i < std::min(got.size(), want.size()); ++i)
        differ += acq::encode_trace_record(got[i]) != acq::encode_trace_record(want[i]);
    return differ;
}

void test_trace(Bench& b, bool continuous) {
    const std::string name = continuous ? "lock trace continuous" : "lock trace single";
    const int hold = int(b.option_int("hold_us", 20));
    b.usb.keep_stream = true;
    b.bridge.force_ready = true;
    JobRun job = load_job(b, 0);

    // Shot of the running job: a single shot of lane 1's correlations of
    // segment 1, block 5, or a continuous one of lane 0's fine-cell powers
    acq::TraceConfig during;
    during.trigger = acq::kTriggerEvent;
    during.event = acq::kEventJobStart;
    if (continuous) {
        during.source = acq::kTracePower;
        during.lane = 0;
        during.any_segment = true;
        during.continuous = true;
    } else {
        during.source = acq::kTraceCorrelation;
        during.lane = 1;
        during.segment = 1;
        during.block = 5;
    }
    acq::TraceStreams items = model_items(job, during, 1);
    acq::ShotOptions old_options;
    old_options.event_at = 0;
    old_options.parity = true;
    acq::Shot old_want = acq::build_shot(during, items.stream[during.lane & 1], old_options);
    if (b.spoiled("stream") && items.stream[during.lane & 1].size() > 100) {
        items.stream[during.lane & 1][100] ^= 1;
        old_want.records[100].entry ^= 1;
    }

    // Shot armed after the release: TRACE_SELECT to TRACE_VALUE_HI are at 0
    // then, which selects lane 0, segment 0, block 0, so only the mode fields
    // of the ARM write are set
    acq::TraceConfig after;
    after.source = acq::kTraceCorrelation;
    after.trigger = acq::kTriggerEvent;
    after.event = acq::kEventJobStart;
    std::vector<uint32_t> after_block = block_of(after);
    expect(b, "setup", std::all_of(after_block.begin(), after_block.end(), [](uint32_t v) { return v == 0; }),
            name + ": the shot after the release needs no TRACE_SELECT to TRACE_VALUE_HI write");
    acq::ShotOptions new_options;
    new_options.event_at = 0;
    acq::Shot new_want = acq::build_shot(after, model_items(job, after, 1).stream[0], new_options);
    expect(b, "setup", new_want.complete && new_want.records.size() == size_t(acq::kTraceDepth),
            name + text(": model shot after the release complete with %zu records", new_want.records.size()));
    if (b.spoiled("after"))
        new_want.records[7].entry ^= 1;

    // Two ARMs give the streaming shot parity 1, so none of its records can pass for the next shot's
    b.write(kResetCause, kCausePin | kCauseLockLoss);
    size_t first_word = b.usb.stream.size();
    b.program(job.file.job);
    b.write_burst(kTraceSelect, block_of(during));
    uint32_t mode = acq::trace_registers(during).ctrl;
    b.write(kTraceCtrl, mode | kTraceArm);
    b.write(kTraceCtrl, mode | kTraceArm);
    b.write(kControl, kStart);
    uint64_t first_trace = b.usb.trace_records;
    bool streaming = b.wait_for([&] { return b.usb.trace_records >= first_trace + 300; }, 12 * kMs, 2 * kUs);
    uint32_t status = b.read(kStatus);
    uint32_t shot = b.read(kTraceStatus);
    expect(b, "setup", streaming && (status & kBusy) && (shot & kTriggered),
            name + text(": job in mid-pass and shot streaming (%llu records), STATUS 0x%08x, TRACE_STATUS 0x%08x",
                        (unsigned long long)(b.usb.trace_records - first_trace), status, shot));

    // LOCK falls with two to six words of a trace record on the pins
    bool placed = b.wait_for([&] {
        size_t p = b.usb.partial_length();
        return p >= 2 && p <= 6 && b.usb.stream[b.usb.stream.size() - p] == acq::kTraceHeader;
    }, 50 * kUs, 500);
    expect(b, "setup", placed, name + text(": %zu words of a trace record on the pins", b.usb.partial_length()));
    Drop d = drop_lock(b, name);
    hold_and_release(b, name, d, hold);
    size_t release_word = b.usb.stream.size();

    // The single case arms in the first frame, the continuous case reads the
    // trace registers first and arms in the next frame
    uint64_t release_ps = b.now();
    if (continuous) {
        std::vector<uint32_t> trace = read_burst(b, kTraceCtrl, kTraceSent - kTraceCtrl + 1);
        size_t nonzero = 0;
        for (uint32_t v : trace)
            nonzero += (v ^ (b.spoiled("reset") ? 1u : 0u)) != 0;
        b.check(nonzero == 0, name + text(": first frame reads TRACE_CTRL to TRACE_SENT at 0 (%zu differ)", nonzero));
    }
    b.write(kTraceCtrl, acq::trace_registers(after).ctrl | kTraceArm);
    std::printf("%s: ARM takes effect %.0f core cycles after the release\n", name.c_str(),
                double(b.now() - b.spi_gap_ps - release_ps) / b.core_period_ps());
    std::vector<uint32_t> trace = read_burst(b, kTraceCtrl, kTraceSent - kTraceCtrl + 1);
    std::vector<uint32_t> trace_want(trace.size(), 0);
    trace_want[0] = acq::trace_registers(after).ctrl;
    trace_want[kTraceStatus - kTraceCtrl] = kArmed;
    if (b.spoiled("reset"))
        trace_want[1] = 1;
    size_t differ = 0;
    for (size_t k = 0; k < trace.size(); ++k)
        if (trace[k] != trace_want[k] && ++differ <= 4)
            std::printf("%s: 0x%03zx reads 0x%08x, expected 0x%08x\n", name.c_str(), size_t(kTraceCtrl + k), trace[k],
                        trace_want[k]);
    b.check(differ == 0, name + text(": after ARM, TRACE_CTRL holds the mode, TRACE_SELECT to TRACE_VALUE_HI, "
                                     "TRACE_LOST and TRACE_SENT read 0 and TRACE_STATUS ARMED alone (%zu differ)",
                                     differ));
    uint32_t cause = b.read(kResetCause);
    expect(b, "outcome", cause == kCauseLockLoss, name + text(": RESET_CAUSE 0x%08x, LOCK_LOSS", cause));
    b.top->release_watch = 0;
    b.run_ps(50 * kUs);
    check_release(b, name);
    expect(b, "lost", b.usb.stream.size() == release_word && b.usb.records.size() == d.records,
           name + text(": nothing drains after the release (%zu words)", b.usb.stream.size() - release_word));

    // Next job, its shot triggered by its start
    b.mark_valid(0);
    Expected expected = b.expect(job.file.job, job.snap, 0);
    if (b.spoiled("record"))
        expected.records.back()[4] ^= 1;
    size_t first_record = b.usb.records.size();
    size_t first_pass = b.scan.passes.size();
    b.program(job.file.job);
    b.write(kControl, kStart);
    status = b.wait_job_end(b.job_timeout_ps(expected));
    expect(b, "next", status != 0xFFFFFFFFu && (status & 0xF7) == kDone,
           name + text(": next job ends DONE, STATUS 0x%08x", status));
    b.wait_records(first_record + expected.records.size(), 20 * kMs);
    uint32_t s = 0;
    bool done = b.wait_for([&] { return ((s = b.read(kTraceStatus)) & (kArmed | kShotDone)) == kShotDone; }, 5 * kMs,
                           10 * kUs);
    expect(b, "next", done, name + text(": new shot complete, TRACE_STATUS 0x%08x", s));
    b.run_ps(20 * kUs);
    b.compare_records(name + ", next job", first_record, expected.records);
    b.compare_grids(name + ", next job", first_pass, expected);

    // Host side: the streaming shot up to the loss of lock, the record on the
    // pins finished whole, and nothing of it after
    Received got = parse(b, first_word);
    std::vector<acq::TraceRecord> old_shot = of_parity(got, true, first_word);
    size_t late = of_parity(got, true, d.stream).size();
    std::printf("%s: %zu records of the streaming shot, %zu words outside good records\n", name.c_str(),
                old_shot.size(), got.skipped);
    uint64_t bad = b.usb.bad_records - d.bad_records;
    expect(b, "cut", d.owed > 0 && bad == 0 && got.skipped == 0,
           name + text(": the record on the pins (%zu words taken, %zu owed) is finished, and none fails its checksum "
                       "at the host (%llu dropped, %zu words outside good records)",
                       d.partial, d.owed, (unsigned long long)bad, got.skipped));
    expect(b, "cut", late == 0, name + text(": no record of the streaming shot after the loss of lock (%zu)", late));
    if (continuous) {
        acq::TraceCheckOptions check;
        check.config = during;
        check.parity = true;
        check.start = {0, -1};
        acq::TraceCheck result = acq::check_trace_shot(old_shot, items, check);
        b.check(result.ok && !old_shot.empty(),
                name + text(": %zu records of the streaming shot follow the model's items (matched %zu)%s%s",
                            old_shot.size(), result.matched[0], result.ok ? "" : ": ", result.message.c_str()));
    } else {
        size_t wrong = differing(old_shot, old_want.records);
        b.check(!old_shot.empty() && old_shot.size() < old_want.records.size() && wrong == 0,
                name + text(": %zu records of the single shot, the model's first ones (%zu differ)", old_shot.size(),
                            wrong));
    }

    // The shot armed after the release, parity 0, against the model
    std::vector<acq::TraceRecord> new_shot = of_parity(got, false, release_word);
    size_t wrong = differing(new_shot, new_want.records);
    b.check(new_shot.size() == new_want.records.size() && wrong == 0 &&
                of_parity(got, false, first_word, release_word).empty(),
            name + text(": shot armed after the release, parity 0, %zu records, model %zu, %zu differ", new_shot.size(),
                        new_want.records.size(), wrong));
    uint32_t lost = b.read(kTraceLost), sent = b.read(kTraceSent);
    expect(b, "next", sent == uint32_t(acq::kTraceDepth) && lost == 0,
            name + text(": TRACE_SENT %u, TRACE_LOST %u", sent, lost));
    b.bridge.force_ready = false;
}

void test_trace_single(Bench& b) { test_trace(b, false); }
void test_trace_continuous(Bench& b) { test_trace(b, true); }

}  // namespace

bool run_lock_test(Bench& b, const std::string& test) {
    const std::pair<const char*, void (*)(Bench&)> tests[] = {
        {"lock_capture", test_capture},
        {"lock_trace_single", test_trace_single},
        {"lock_trace_continuous", test_trace_continuous},
    };
    for (const auto& entry : tests)
        if (test == entry.first) {
            entry.second(b);
            return true;
        }
    return false;
}

}  // namespace toptb

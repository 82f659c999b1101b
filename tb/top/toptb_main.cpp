// Top-level tests, one per run, selected with +test=NAME
#include "toptb_bench.h"

#include "Vtb_top.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include <chrono>
#include <cstdio>
#include <fstream>
#include <stdexcept>

using namespace toptb;

namespace toptb {
bool run_jerk_test(Bench& b, const std::string& test);
bool run_trace_test(Bench& b, const std::string& test);
bool run_bridge_test(Bench& b, const std::string& test);
bool run_trace_reset_test(Bench& b, const std::string& test);
bool run_usb_cut_test(Bench& b, const std::string& test);
bool run_usb_finish_test(Bench& b, const std::string& test);
bool run_handoff_test(Bench& b, const std::string& test);
bool run_board_test(Bench& b, const std::string& test);
bool run_lock_test(Bench& b, const std::string& test);
bool run_release_test(Bench& b, const std::string& test);

const std::vector<ResetValue>& register_resets() {
    static const std::vector<ResetValue> table = {
        {kControl, 0, "CONTROL"},
        {kStatus, 0, "STATUS"},
        {kIrqStatus, 0, "IRQ_STATUS"},
        {kIrqEnable, 0, "IRQ_ENABLE"},
        {kJobConfig, 0x00010000, "JOB_CONFIG"},
        {kPrnMask, 0, "PRN_MASK"},
        {kScale, 0x02AA0124, "SCALE"},
        {kScale2, 0x0A080555, "SCALE2"},
        {kSigLane, 0, "SIG_LANE"},
        {kAlphaLane, 0, "ALPHA_LANE"},
        {kCaptureCtrl, 0, "CAPTURE_CTRL"},
        {kIfFreq, 0, "IF_FREQ"},
        {kCapShift, 4, "CAP_SHIFT"},
        {kLossCycles, 48, "LOSS_CYCLES"},
        {kSlot0StampLo, 0, "SLOT0_STAMP_LO"},
        {kSlot0StampHi, 0, "SLOT0_STAMP_HI"},
        {kSlot1StampLo, 0, "SLOT1_STAMP_LO"},
        {kSlot1StampHi, 0, "SLOT1_STAMP_HI"},
        {kPassCount, 0, "PASS_COUNT"},
        {kStallLane0, 0, "STALL_LANE0"},
        {kStallLane1, 0, "STALL_LANE1"},
        {kTrackDrops, 0, "TRACK_DROPS"},
        {kUsbDropped, 0, "USB_DROPPED"},
        {kUsbResent, 0, "USB_RESENT"},
    };
    return table;
}
}

namespace {

constexpr uint32_t kIdValue = 0x41435131;

struct Job {
    acq::CaseFile file;
    acq::Snapshot snap;
};

std::vector<std::string> case_lines(Bench& b) {
    std::vector<std::string> lines;
    for (int i = 1; i <= 8; ++i) {
        std::string line = b.option("case_line" + std::to_string(i));
        if (!line.empty())
            lines.push_back(line);
    }
    return lines;
}

Job load(Bench& b, const std::string& path, const std::vector<std::string>& extra = {}) {
    Job job;
    std::vector<std::string> lines = case_lines(b);
    lines.insert(lines.end(), extra.begin(), extra.end());
    job.file = b.load_case(path, lines);
    job.snap = b.snapshot(job.file);
    b.preload(job.file.job.slot, job.snap);
    b.mark_valid(job.file.job.slot);
    return job;
}

uint16_t next_sequence(const Bench& b) {
    return b.usb.records.empty() ? 0 : uint16_t(b.usb.records.back().sequence + 1);
}

std::string hex(uint32_t v) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%08x", v);
    return text;
}

// Records and grids of a finished job against the model
void compare_job(Bench& b, const std::string& name, const Expected& expected, size_t first_record,
                 size_t first_pass) {
    bool arrived = b.wait_records(first_record + expected.records.size(), 20000000000ull);
    b.check(arrived, name + ": every record arrives at the bridge");
    b.run_ps(2000000);
    b.compare_records(name, first_record, expected.records);
    b.compare_grids(name, first_pass, expected);
}

// One job from START to its last record, checked against the model
void run_and_compare(Bench& b, const std::string& name, const Job& job,
                     const std::function<void()>& during = nullptr, uint32_t start = kStart) {
    Expected expected = b.expect(job.file.job, job.snap, next_sequence(b));
    size_t first_record = b.usb.records.size();
    size_t first_pass = b.scan.passes.size();
    b.pass_start[0].clear();
    b.pass_start[1].clear();
    uint64_t start_cycle = b.core_cycles;

    b.program(job.file.job);
    b.write(kControl, start);
    uint32_t status = b.read(kStatus);
    b.check((status & kBusy) && !(status & kStartIgnored), name + ": job accepted, STATUS " + hex(status));
    if (during)
        during();

    status = b.wait_job_end(b.job_timeout_ps(expected));
    b.check(status != 0xFFFFFFFFu, name + ": job ends before the time-out");
    if (status == 0xFFFFFFFFu)
        return;
    b.check((status & 0xF7) == kDone, name + ": STATUS " + hex(status) + ", DONE without error");
    uint64_t cycles = b.core_cycles - start_cycle;
    std::printf("%s: job took %llu core cycles for %zu passes\n", name.c_str(), (unsigned long long)cycles,
                expected.passes.size());

    compare_job(b, name, expected, first_record, first_pass);
    b.report_skew(name, 0, expected.passes.size(), b.option_int("expect_skew", 0) != 0);

    uint32_t passes = b.read(kPassCount);
    b.check(passes == expected.job.passes,
            name + ": PASS_COUNT " + std::to_string(passes) + ", model " + std::to_string(expected.job.passes));
    uint32_t drops = b.read(kTrackDrops);
    b.check(drops == expected.job.track_drops, name + ": TRACK_DROPS " + std::to_string(drops));
    uint32_t stall0 = b.read(kStallLane0);
    uint32_t stall1 = b.read(kStallLane1);
    double budget = 0.05 * 409600.0 * double(expected.passes.size());
    std::printf("%s: accumulator stalls lane 0 %u, lane 1 %u cycles (%.2f %% and %.2f %% of the pass time)\n",
                name.c_str(), stall0, stall1, 100.0 * stall0 / (409600.0 * expected.passes.size()),
                100.0 * stall1 / (409600.0 * expected.passes.size()));
    b.check(stall0 <= budget && stall1 <= budget, name + ": accumulator stalls within 5 % of the pass time");

    std::string dump = b.option("dump");
    if (!dump.empty()) {
        b.dump(dump, first_record, first_pass);
        for (size_t p = 0; p < expected.passes.size(); ++p) {
            std::ofstream grid(dump + "/model_grid_" + std::to_string(p) + ".bin", std::ios::binary);
            grid.write(reinterpret_cast<const char*>(expected.passes[p].grid.data()),
                       std::streamsize(expected.passes[p].grid.size() * sizeof(uint32_t)));
        }
    }
}

void test_job(Bench& b) {
    std::string path = b.option("case");
    b.check(!path.empty(), "job: +case= given");
    if (path.empty())
        return;
    Job job = load(b, path);
    run_and_compare(b, "job", job);
}

// Register port
void test_registers(Bench& b) {
    b.check(b.read(kId) == kIdValue, "registers: ID reads " + hex(b.read(kId)));
    b.check(b.read(kVersion) == 0x00010400, "registers: VERSION reads " + hex(b.read(kVersion)));

    for (const ResetValue& r : register_resets()) {
        uint32_t value = b.read(r.address);
        b.check(value == r.value, std::string("registers: ") + r.name + " resets to " + hex(r.value) + " (reads " +
                                      hex(value) + ")");
    }

    // The bench holds the pin low from power-up until after the PLL has locked
    uint32_t cause = b.read(kResetCause);
    b.check(cause == 0x3, "registers: RESET_CAUSE reads 0x00000003 after power-up (reads " + hex(cause) + ")");
    int nonzero = 0;
    for (int entry : {0, 15})
        for (int word = 0; word < 16; ++word)
            nonzero += b.read(kRateTable + 16 * entry + word) != 0;
    b.check(nonzero == 0, "registers: RATE_TABLE entries 0 and 15 reset to 0 (" + std::to_string(nonzero) +
                              " words differ)");

    // Read back through the field masks
    struct Field {
        uint32_t address;
        uint32_t mask;
        const char* name;
    };
    const Field fields[] = {
        {kJobConfig, 0x001FFF01, "JOB_CONFIG"},
        {kPrnMask, 0xFFFFFFFF, "PRN_MASK"},
        {kScale, 0x07FF07FF, "SCALE"},
        {kScale2, 0x1F0F07FF, "SCALE2"},
        {kSigLane, 0xFFFFFFFF, "SIG_LANE"},
        {kAlphaLane, 0xFFFFFFFF, "ALPHA_LANE"},
        {kIrqEnable, 0x0000000F, "IRQ_ENABLE"},
        {kIfFreq, 0xFFFFFFFF, "IF_FREQ"},
        {kCapShift, 0x0000000F, "CAP_SHIFT"},
        {kLossCycles, 0x000000FF, "LOSS_CYCLES"},
        {kRateTable + 0, 0x00000FFF, "RATE_TABLE NWIN"},
        {kRateTable + 2, 0x0000FFFF, "RATE_TABLE F0 high"},
        {kRateTable + 16 * 15 + 11, 0xFFFFFFFF, "RATE_TABLE 15 KCOL"},
    };
    for (uint32_t pattern : {0xA5A5A5A5u, 0x5A5A5A5Au}) {
        for (const Field& f : fields)
            b.write(f.address, pattern);
        for (const Field& f : fields) {
            uint32_t value = b.read(f.address) & f.mask;
            b.check(value == (pattern & f.mask),
                    std::string("registers: ") + f.name + " holds " + hex(pattern & f.mask) + " (reads " + hex(value) + ")");
        }
    }
    uint32_t reserved = b.read(kRateTable + 14);
    b.check(reserved == 0, "registers: reserved rate table word reads 0 (" + hex(reserved) + ")");
    b.write(kIrqEnable, 0);
    b.write(kIfFreq, 0);
    b.write(kCapShift, 4);
    b.write(kLossCycles, 48);

    // Control bits read 0, STOP while idle does nothing
    b.write(kControl, kStop);
    b.check(b.read(kControl) == 0, "registers: STOP reads back 0");
    uint32_t idle = b.read(kStatus);
    b.check((idle & (kBusy | kAborted)) == 0, "registers: STOP while idle leaves STATUS " + hex(idle));

    // Configuration writes while busy
    Job job = load(b, b.option("case", "tests/cases/single_pass.case"));
    b.program(job.file.job);
    b.write(kControl, kStart);
    uint32_t status = b.read(kStatus);
    b.check(status & kBusy, "registers: job running, STATUS " + hex(status));
    b.check(!(status & kCfgWriteIgnored), "registers: CFG_WRITE_IGNORED clear after START");
    const uint32_t config[] = {kJobConfig, kPrnMask, kScale, kScale2, kSigLane, kAlphaLane, kRateTable + 1};
    for (uint32_t address : config) {
        uint32_t before = b.read(address);
        b.write(address, ~before);
        uint32_t after = b.read(address);
        b.check(after == before, "registers: write to " + hex(address) + " while busy ignored (" + hex(after) + ")");
    }
    status = b.read(kStatus);
    b.check((status & kBusy) && (status & kCfgWriteIgnored),
            "registers: CFG_WRITE_IGNORED set by writes while busy, STATUS " + hex(status));

    // End the job with a core reset, then START clears the flag
    b.write(kControl, kRstCore);
    b.write(kControl, 0);
    status = b.read(kStatus);
    b.check(!(status & kBusy), "registers: core reset ends the job, STATUS " + hex(status));
    b.usb.restart_sequence();
    b.wait_for([&] { return !(b.read(kStatus) & kAccClearing); }, 200000000);
    b.write(kControl, kStart);
    status = b.read(kStatus);
    b.check((status & kBusy) && !(status & kCfgWriteIgnored),
            "registers: START clears CFG_WRITE_IGNORED, STATUS " + hex(status));
    b.write(kControl, kRstCore);
    b.write(kControl, 0);
    b.usb.restart_sequence();
}

// START while busy and bad jobs
void test_errors(Bench& b) {
    Job job = load(b, b.option("case", "tests/cases/single_pass.case"));

    // START while busy is ignored and the job goes on unchanged
    run_and_compare(b, "errors: START while busy", job, [&] {
        b.run_ps(200000000);
        b.write(kControl, kStart);
        uint32_t status = b.read(kStatus);
        b.check((status & kBusy) && (status & kStartIgnored),
                "errors: second START ignored, job running, STATUS " + hex(status));
    });
    uint32_t after = b.read(kStatus);
    b.check(after & kStartIgnored, "errors: START_IGNORED held after the job, STATUS " + hex(after));

    struct Bad {
        const char* name;
        std::function<void(acq::JobConfig&)> spoil;
    };
    const Bad bad[] = {
        {"RATE_COUNT 0", [](acq::JobConfig& j) { j.rates.clear(); }},
        {"RATE_COUNT 17", [](acq::JobConfig& j) { j.rates.resize(17, j.rates[0]); }},
        {"NWIN 0", [](acq::JobConfig& j) { j.rates[0].nwin = 0; }},
        {"empty PRN_MASK", [](acq::JobConfig& j) { j.prn_mask = 0; }},
        {"column walk over the guard columns", [](acq::JobConfig& j) { j.rates[0].kcol = 7 * 65536 / 19; }},
    };
    for (const Bad& c : bad) {
        acq::JobConfig config = job.file.job;
        c.spoil(config);
        std::string name = std::string("errors: ") + c.name;
        size_t first_record = b.usb.records.size();
        uint16_t sequence = next_sequence(b);
        b.program(config);
        b.write(kControl, kStart);
        uint32_t status = b.wait_job_end(2000000000ull);
        b.check(status != 0xFFFFFFFFu && (status & 0xF7) == (kDone | (3u << 4)) && !(status & kStartIgnored),
                name + " ends at once with ERROR 3, STATUS " + hex(status));
        bool arrived = b.wait_records(first_record + 1, 5000000000ull);
        std::vector<uint16_t> want = acq::encode_job_end(sequence, config.job_id, acq::kStatusDone | (3 << 4), 0);
        b.check(arrived && b.usb.records.size() == first_record + 1 && b.usb.records.back().words == want,
                name + ": job-end record with ERROR 3 and no passes");
    }
}

// Reset of one domain in mid-traffic
void test_reset(Bench& b) {
    std::string domain = b.option("domain");
    bool full = b.option_int("full", 0) != 0;
    uint32_t bit = domain == "core" ? kRstCore : domain == "sram" ? kRstSram : domain == "adc" ? kRstAdc
                 : domain == "usb"  ? kRstUsb : 0;
    b.check(bit != 0, "reset: +domain= names core, sram, adc or usb");
    if (!bit)
        return;
    std::string name = "reset " + domain;
    Job job = load(b, b.option("case", "tests/cases/single_pass.case"));
    Expected first = b.expect(job.file.job, job.snap, next_sequence(b));
    size_t first_record = b.usb.records.size();
    size_t first_pass = b.scan.passes.size();

    b.program(job.file.job);
    b.write(kControl, kStart);
    uint64_t start = b.core_cycles;
    b.wait_for([&] { return b.core_cycles >= start + 150000; }, 100000000000ull, 1000000);
    uint64_t sram_reads = b.sram_reads;
    b.check(b.read(kStatus) & kBusy, name + ": job in mid-pass before the reset");

    // Hold the reset while traffic would run
    if (domain == "usb")
        b.bridge.force_ready = true;
    b.write(kControl, bit);
    if (domain == "core" || domain == "sram")
        b.usb.restart_sequence();
    uint64_t usb_words = b.usb.words;
    sram_reads = b.sram_reads;
    b.run_ps(20000000);
    b.check(b.read(kId) == kIdValue, name + ": register port answers during the reset");
    if (domain == "sram")
        b.check(b.sram_reads == sram_reads, name + ": no SRAM read while the sram domain is in reset");
    if (domain == "usb")
        b.check(b.usb.words == usb_words && !b.usb.in_reset, name + ": bridge chip not reset (usb_rst_n follows the pin reset) and no word written");
    if (domain == "core") {
        b.write(kControl, kRstCore | kStart);
        uint32_t held = b.read(kStatus);
        b.check(!(held & kBusy) && (held & kStartIgnored),
                name + ": START while RST_CORE is 1 ignored, STATUS " + hex(held));
    }

    // Release, then the next frame reads STATUS and the one after starts a job
    b.write(kControl, 0);
    uint32_t status = b.read(kStatus);
    if (domain == "core") {
        b.check(!(status & kBusy), name + ": job aborted, STATUS " + hex(status));
    } else if (domain == "sram") {
        b.wait_for([&] { return !(b.read(kStatus) & kBusy); }, 10000000);
        status = b.read(kStatus);
        b.check((status & 0xF7) == (kDone | (2u << 4)), name + ": job ends with DONE and ERROR 2, STATUS " + hex(status));
        bool arrived = b.wait_records(first_record + 1, 5000000000ull);
        std::vector<uint16_t> want =
            acq::encode_job_end(0, job.file.job.job_id, acq::kStatusDone | (2 << 4), 0);
        b.check(arrived && b.usb.records.back().words == want,
                name + ": job-end record with ERROR 2, no passes and sequence number 0");
        b.write(kIrqStatus, 0xF);
    } else {
        b.check((status & kBusy) && status_error(status) == 0,
                name + ": job goes on through the reset, STATUS " + hex(status));
        b.bridge.force_ready = false;
    }

    if (domain == "adc" || domain == "usb") {
        if (!full) {
            b.write(kControl, kRstCore);
            b.write(kControl, 0);
            b.usb.restart_sequence();
            return;
        }
        uint32_t end = b.wait_job_end(b.job_timeout_ps(first));
        b.check(end != 0xFFFFFFFFu && (end & 0xF7) == kDone, name + ": job ends normally, STATUS " + hex(end));
        b.wait_records(first_record + first.records.size(), 20000000000ull);
        b.run_ps(2000000);
        b.compare_records(name, first_record, first.records);
        b.compare_grids(name, first_pass, first);
        return;
    }

    // New job straight after the release
    if (!full) {
        b.write(kControl, kStart);
        status = b.read(kStatus);
        b.check(status & kBusy, name + ": START accepted after the reset, STATUS " + hex(status));
        b.write(kControl, kRstCore);
        b.write(kControl, 0);
        b.usb.restart_sequence();
        return;
    }
    run_and_compare(b, name + ", next job", job);
}

// STOP mid-pass, then a new job
void test_stop(Bench& b) {
    Job job = load(b, b.option("case", "tests/cases/single_pass.case"), {"rate 250 1200 1300", "rate 500 1200 1300"});
    Expected stopped = b.expect(job.file.job, job.snap, next_sequence(b));
    size_t first_record = b.usb.records.size();
    size_t first_pass = b.scan.passes.size();
    b.program(job.file.job);
    b.write(kControl, kStart);
    uint64_t start = b.core_cycles;
    b.wait_for([&] { return b.core_cycles >= start + 200000; }, 100000000000ull, 1000000);

    // At most two passes (the one running and the one each lane took early) and the
    // flush after STOP, with a tenth for the scan and the records
    b.write(kControl, kStop);
    uint64_t stop_cycle = b.core_cycles;
    uint32_t status = b.wait_job_end(uint64_t(3 * 409600 * b.core_period_ps()));
    uint64_t took = b.core_cycles - stop_cycle;
    b.check(status != 0xFFFFFFFFu && (status & kAborted) && !(status & kBusy) && status_error(status) == 0,
            "stop: job ends ABORTED, STATUS " + hex(status));
    b.check(took <= (2 * 409600 + 20480) * 11 / 10,
            "stop: job ends " + std::to_string(took) + " core cycles after STOP, within two passes and the flush");
    b.wait_for([&] {
        return b.usb.records.size() > first_record && b.usb.records.back().words[0] == 0xA5C2;
    }, 5000000000ull);
    bool ended = b.usb.records.size() > first_record && b.usb.records.back().words[0] == 0xA5C2;
    b.check(ended && (b.usb.records.back().words[2] & kAborted), "stop: job-end record with ABORTED");
    size_t scanned = b.scan.passes.size() - first_pass;
    b.check(scanned >= 1 && scanned < stopped.passes.size(),
            "stop: " + std::to_string(scanned) + " of " + std::to_string(stopped.passes.size()) + " passes ran");
    for (size_t p = 0; p < scanned && p < stopped.passes.size(); ++p)
        b.check(b.scan.passes[first_pass + p].grid == stopped.passes[p].grid,
                "stop: grid of finished pass " + std::to_string(p) + " matches the model");

    // Candidates of the finished passes, then the job end with ABORTED
    std::vector<acq::Candidate> finished;
    for (size_t p = 0; p < scanned && p < stopped.passes.size(); ++p) {
        acq::Candidate c;
        c.pass = stopped.passes[p].info;
        c.result = stopped.passes[p].result;
        finished.push_back(c);
    }
    std::vector<std::vector<uint16_t>> want;
    uint16_t sequence = stopped.job.next_sequence - uint16_t(stopped.records.size());
    for (const acq::Candidate& c : acq::sort_candidates(finished))
        want.push_back(acq::encode_candidate(c, sequence++, job.file.job.job_id, job.file.job.flags));
    want.push_back(acq::encode_job_end(sequence, job.file.job.job_id, acq::kStatusDone | kAborted,
                                       uint32_t(scanned)));
    b.compare_records("stop", first_record, want);

    // START and STOP in one write while idle run the job in full
    Job next = load(b, b.option("case", "tests/cases/single_pass.case"));
    run_and_compare(b, "stop, START with STOP", next, nullptr, kStart | kStop);
}

// Capture into the other slot while a job searches slot 0
void test_capture_search(Bench& b) {
    Job job = load(b, b.option("case", "tests/cases/single_pass.case"));
    run_and_compare(b, "capture during search", job, [&] {
        b.run_ps(50000000);
        b.write(kCaptureCtrl, 1u);
        uint32_t status = b.read(kStatus);
        b.check((status & kCaptureRefused) && !(status & kCaptureActive),
                "capture during search: capture into the searched slot refused, STATUS " + hex(status));
        b.write(kCaptureCtrl, 1u | (1u << 1));
        status = b.read(kStatus);
        b.check((status & kCaptureActive) && !(status & kCaptureRefused),
                "capture during search: capture into the other slot running, STATUS " + hex(status));
    });
    std::printf("capture during search: %llu SRAM words written\n", (unsigned long long)b.sram_writes);
    b.check(b.sram_writes > 0 && b.sram_writes_slot0 == 0,
            "capture during search: capture writes reach slot 1 only (" + std::to_string(b.sram_writes_slot0) +
                " in slot 0)");
}

// usb reset while a record is half sent
void test_usb_record(Bench& b) {
    Job job = load(b, b.option("case", "tests/cases/single_pass.case"));
    Expected expected = b.expect(job.file.job, job.snap, next_sequence(b));
    size_t first_record = b.usb.records.size();
    b.bridge.force_busy = true;
    b.program(job.file.job);
    b.write(kControl, kStart);
    uint32_t status = b.wait_job_end(b.job_timeout_ps(expected));
    b.check(status != 0xFFFFFFFFu && (status & 0xF7) == kDone, "usb record: job ends, STATUS " + hex(status));

    b.bridge.force_busy = false;
    bool cut = b.wait_for([&] { return b.usb.partial_length() >= 4; }, 100000000, 5000);
    b.bridge.force_busy = true;
    b.run_ps(100000);
    size_t partial = b.usb.partial_length();
    b.check(cut && partial > 0, "usb record: bridge stopped mid-record after " + std::to_string(partial) + " words");
    uint64_t bad_before = b.usb.bad_records;
    b.write(kControl, kRstUsb);
    b.run_ps(5000000);
    b.check(!b.usb.in_reset, "usb record: the bridge chip is not reset by RST_USB (usb_rst_n follows the pin reset)");
    b.bridge.force_busy = false;
    b.bridge.force_ready = true;
    b.write(kControl, 0);

    // The usb domain leaves reset when the write of CONTROL completes; with TXE low
    // the first word may go out in the bridge's first cycle
    uint64_t words_at_release = b.usb.words;
    uint64_t release_ps = b.now();
    b.wait_for([&] { return b.usb.words > words_at_release; }, 10000000, 100000);
    double cycles = b.usb.words > words_at_release ? double(b.now() - release_ps) / 15000.0 : -1.0;
    b.check(cycles >= 0, "usb record: words flow again with TXE low after RST_USB is cleared");
    std::printf("usb record: first word within %.1f usb_clk cycles after RST_USB is cleared\n", cycles);
    b.bridge.force_ready = false;

    bool arrived = b.wait_records(first_record + expected.records.size(), 20000000000ull);
    b.check(arrived, "usb record: every record arrives after the reset");
    b.run_ps(2000000);
    b.check(b.usb.bad_records == bad_before,
            "usb record: the cut record is finished after the release, so no record fails its checksum at the host (" +
                std::to_string(b.usb.bad_records - bad_before) + ")");
    b.compare_records("usb record", first_record, expected.records);
    uint32_t resent = b.read(kUsbResent);
    b.check(resent == 1, "usb record: USB_RESENT counts " + std::to_string(resent) + ", the cut record once");
}

// Capture from the ADC pins

constexpr uint64_t kUs = 1000000;
constexpr uint64_t kMs = 1000000000;

struct Capture {
    acq::CaptureConfig config;
    acq::CaseFile file;
};

// IF_FREQ 1 kHz above the nominal IF, so the NCO visits every table entry, and
// PRN 5 at +1,337 Hz after the mix, inside the single_pass job's windows
Capture capture_setup(Bench& b, int slot) {
    Capture c;
    c.config.if_freq = acq::if_freq_word(acq::kNominalIfHz + double(b.option_int("if_offset_hz", 1000)));
    c.config.cap_shift = int(b.option_int("cap_shift", 4));
    acq::AdcSignal& signal = b.adc.signal;
    signal.seed = uint64_t(b.option_int("signal_seed", 5));
    signal.prn = 5;
    signal.if_hz = double(c.config.if_freq) * acq::kAdcRate / 4294967296.0 + 1337.0;
    signal.code_phase_chips = 365.0;
    c.file = b.load_case(b.option("case", "tests/cases/single_pass.case"), case_lines(b));
    c.file.job.slot = slot;
    b.write(kIfFreq, c.config.if_freq);
    b.write(kCapShift, uint32_t(c.config.cap_shift));
    return c;
}

std::string number(long long value) { return std::to_string(value); }

bool wait_words(Bench& b, int slot, uint64_t words, uint64_t timeout_ps = 2 * kMs) {
    return b.wait_for([&] { return b.capture_log[slot].words >= words; }, timeout_ps, 2 * kUs);
}

// The snapshot's first ADC sample, found from the data near the ARM frame
int64_t locate(Bench& b, const std::string& name, int slot, const Capture& c) {
    int64_t first = b.find_first_sample(slot, c.config, int64_t(b.arm_count) - 8, int64_t(b.arm_count) + 16);
    b.check(first >= 0, name + ": first sample of the snapshot is ADC sample " + number(first) + ", " +
                            number(first - int64_t(b.arm_count)) + " after the ARM frame");
    return first;
}

void check_words(Bench& b, const std::string& name, int slot, const Capture& c, int64_t first, uint64_t words) {
    int differ = b.compare_capture(name, slot, c.config, first, int(words));
    b.check(words > 0 && differ == 0,
            name + ": " + number(words) + " words equal the model (" + number(differ) + " differ)");
}

void check_order(Bench& b, const std::string& name, int slot) {
    const CaptureLog& log = b.capture_log[slot];
    b.check(log.out_of_order == 0 && log.restarts == 0,
            name + ": words written in order from the slot's first word (" + number(log.out_of_order) +
                " out of order, " + number(log.restarts) + " restarts)");
}

// Capture done: IRQ, slot valid, every word and the stamp
void finish_capture(Bench& b, const std::string& name, int slot, const Capture& c, int64_t first) {
    b.write(kIrqEnable, kIrqCaptureDone);
    bool done = b.wait_for([&] { return b.irq(); }, 220 * kMs, 10 * kUs);
    uint32_t raised = b.read(kIrqStatus);
    uint32_t status = b.read(kStatus);
    b.check(done && (raised & kIrqCaptureDone), name + ": capture-done IRQ, IRQ_STATUS " + hex(raised));
    b.check((status & (kSlot0Valid << slot)) && !(status & kCaptureActive),
            name + ": slot valid at capture done, STATUS " + hex(status));
    b.write(kIrqStatus, kIrqCaptureDone);
    check_order(b, name, slot);
    b.check(b.capture_log[slot].words == uint64_t(acq::kSnapshotWords),
            name + ": " + number(b.capture_log[slot].words) + " words written, a snapshot has 204800");
    check_words(b, name, slot, c, first, acq::kSnapshotWords);
    bool valid = false;
    uint64_t stamp = b.read_stamp(slot, valid);
    if (b.spoiled("stamp"))
        ++first;
    b.check(valid && int64_t(stamp) == first, name + ": SLOT" + number(slot) + "_STAMP " + number(int64_t(stamp)) +
                                                  (valid ? " valid" : " not valid") + ", first sample " +
                                                  number(first));
}

// The stamp the capture holds for capture done, read through a tap
void check_held_stamp(Bench& b, const std::string& name, int64_t first) {
    if (b.spoiled("stamp"))
        ++first;
    b.check(b.top->held_stamp_ok && int64_t(b.top->held_stamp) == first,
            name + ": stamp held for capture done " + number(int64_t(b.top->held_stamp)) +
                (b.top->held_stamp_ok ? "" : " (not taken)") + ", first sample " + number(first));
}

void report_adc(Bench& b, const std::string& name) {
    double slow = 1e6 / b.adc.longest_ps;
    double fast = 1e6 / b.adc.shortest_ps;
    std::printf("%s: ADC clock %.4f to %.4f MHz, %llu edges, %llu stops\n", name.c_str(), slow, fast,
                (unsigned long long)b.adc.edges, (unsigned long long)b.adc.stops);
    // A run longer than one wander period must span the static offset
    double target = 8.192 * (1.0 + double(b.option_int("adc_ppm", 0)) * 1e-6);
    double wander = 8.192 * (double(b.option_int("adc_wander_ppm", 2000)) + 100.0) * 1e-6;
    bool whole = double(b.adc.last_rise_ps) > double(b.option_int("adc_wander_us", 5000)) * 1e6 + 1e8;
    b.check(slow >= target - wander && fast <= target + wander && (!whole || (slow <= target && fast >= target)),
            name + ": ADC clock within " + std::to_string(target) + " MHz +- " + std::to_string(wander * 1e3) +
                " kHz" + (whole ? " and spanning it" : ""));
}

// SAMPLE_COUNT is latched when the address of its LO word is complete, and
// it may lag the ADC side by six samples and the crossing by about two more
void check_sample_count(Bench& b, const std::string& name) {
    bool valid = false;
    uint32_t low = b.read(kSampleCountLo);
    int64_t at_address = int64_t(b.address_end_count);
    uint32_t high = b.read(kSampleCountHi);
    valid = (high >> 31) != 0;
    int64_t count = int64_t((uint64_t(high & 0xFFFF) << 32) | low);
    if (b.spoiled("count"))
        at_address += 11;
    b.check(valid && count >= at_address - 8 && count <= at_address + 2,
            name + ": SAMPLE_COUNT " + number(count) + " valid, " + number(at_address - count) +
                " behind the ADC count when the read's address was complete");
}

acq::Snapshot captured_snapshot(Bench& b, const Capture& c, int64_t first) {
    std::vector<acq::AdcWord> adc = acq::adc_samples(b.adc.signal, uint64_t(first), size_t(acq::kSnapshotAdcSamples));
    return acq::snapshot_from_samples(acq::capture_samples(adc, c.config));
}

// A snapshot from the pins, word by word, then the single_pass job on it
void test_capture(Bench& b) {
    const std::string name = "capture";
    int slot = int(b.option_int("slot", 0)) & 1;
    long long short_ms = b.option_int("capture_ms", 0);
    Capture c = capture_setup(b, slot);
    b.write(kIrqEnable, kIrqCaptureDone);

    b.arm(slot);
    uint32_t status = b.read(kStatus);
    b.check((status & kCaptureActive) && !(status & kCaptureRefused) && !(status & (kSlot0Valid << slot)),
            name + ": capture running and the slot not valid, STATUS " + hex(status));
    wait_words(b, slot, 64);
    int64_t first = locate(b, name, slot, c);

    if (short_ms != 0) {
        b.run_ps(uint64_t(short_ms) * kMs);
        status = b.read(kStatus);
        b.check(status & kCaptureActive, name + ": capture still running after " + number(short_ms) + " ms");
        check_order(b, name, slot);
        check_words(b, name, slot, c, first, b.capture_log[slot].words);
        check_held_stamp(b, name, first);
        check_sample_count(b, name);
        report_adc(b, name);
        return;
    }

    finish_capture(b, name, slot, c, first);
    report_adc(b, name);
    Job job;
    job.file = c.file;
    job.snap = captured_snapshot(b, c, first);
    run_and_compare(b, name + " job", job);
}

// One clock stop: the next rising-edge interval becomes gap_ps
void clock_stop(Bench& b, const std::string& label, uint64_t gap_ps, bool lost) {
    b.write(kIrqStatus, kIrqClockLost | kIrqCaptureDone);
    bool running = (b.read(kStatus) & kCaptureActive) != 0;
    uint64_t stops = b.adc.stops;
    b.adc.stop(gap_ps);
    b.wait_for([&] { return b.adc.stops > stops; }, 2 * kUs, 10000);
    uint64_t start = b.adc.stop_start_ps;
    uint64_t edges = b.adc.edges;

    // irq_n polled every 10 ns; IRQ_ENABLE holds only the clock-lost bit
    uint64_t until = lost ? start + 100 * kUs : start + gap_ps + 100 * kUs;
    bool flagged = b.wait_for([&] { return b.irq(); }, until - std::min(until, b.now()), 10000);
    double after_us = double(b.now() - start) * 1e-6;
    if (lost)
        b.check(flagged, label + ": clock-lost IRQ " + std::to_string(after_us) + " us after the last edge");
    else
        b.check(!flagged, label + ": no clock-lost IRQ" + (flagged ? " (raised after " + std::to_string(after_us) + " us)" : ""));

    if (lost && gap_ps >= 10 * kUs) {
        uint32_t during = b.read(kStatus);
        b.check(during & kClockLost, label + ": STATUS ADC_CLOCK_LOST during the stop, STATUS " + hex(during));
    }
    if (lost && gap_ps >= 100 * kUs) {
        int answers = 0, reads = 0;
        bool count_valid = false;
        while (b.now() + 30 * kUs < start + gap_ps) {
            ++reads;
            answers += b.read(kId) == kIdValue;
            bool valid = true;
            b.read_sample_count(valid);
            count_valid = count_valid || valid;
        }
        b.check(reads > 0 && answers == reads && !count_valid,
                label + ": SPI answers during the stop (" + number(answers) + " of " + number(reads) +
                    " ID reads), SAMPLE_COUNT never valid");
    }

    b.wait_for([&] { return b.adc.edges >= edges + 8; }, gap_ps + 10 * kUs, 100000);
    b.run_ps(2 * kUs);
    uint32_t status = b.read(kStatus);
    uint32_t raised = b.read(kIrqStatus);
    b.check(!(status & kClockLost), label + ": ADC_CLOCK_LOST clear with the clock back, STATUS " + hex(status));
    if (lost) {
        b.check((raised & kIrqClockLost) && (!running || (raised & kIrqCaptureDone)),
                label + ": IRQ_STATUS " + hex(raised) + " holds clock lost" + (running ? " and capture done" : ""));
        if (running)
            b.check(!(status & kCaptureActive) && !(status & kSlot0Valid),
                    label + ": capture ended, slot 0 not valid, STATUS " + hex(status));
        bool valid0 = true, valid1 = true;
        b.read_stamp(0, valid0);
        b.read_stamp(1, valid1);
        b.check(!valid0 && !valid1, label + ": both stamps not valid");
    } else {
        b.check(!(raised & kIrqClockLost) && (status & kCaptureActive) == (running ? kCaptureActive : 0),
                label + ": not flagged, capture " + (running ? "still running" : "idle") + ", IRQ_STATUS " +
                    hex(raised));
    }
    b.write(kIrqStatus, kIrqClockLost | kIrqCaptureDone);
}

// Clock stops around the threshold and far above it while a job runs on slot 1
void test_clock_loss(Bench& b) {
    const std::string name = "clock loss";
    bool full = b.option_int("full", 0) != 0;
    Capture c = capture_setup(b, 0);
    Job job = load(b, b.option("case", "tests/cases/single_pass.case"), {"slot 1"});
    Expected expected = b.expect(job.file.job, job.snap, next_sequence(b));
    size_t first_record = b.usb.records.size();
    size_t first_pass = b.scan.passes.size();
    b.program(job.file.job);
    b.write(kIrqEnable, kIrqClockLost);
    b.write(kControl, kStart);
    uint32_t status = b.read(kStatus);
    b.check(status & kBusy, name + ": job on slot 1 running, STATUS " + hex(status));

    double threshold = double(b.read(kLossCycles));
    uint64_t below = uint64_t((threshold - 1.5) * b.core_period_ps());
    uint64_t above = uint64_t((threshold + 2.5) * b.core_period_ps());
    struct Stop {
        std::string label;
        uint64_t gap;
    };
    const Stop stops[] = {{"stop of " + number(below / 1000) + " ns", above},
                          {"stop of 10 us", 10 * kUs},
                          {"stop of 1 ms", kMs}};

    // First capture: a stop just below the threshold, then each stop above it
    // ends a capture, which is armed again without a reset
    for (int k = 0; k < 3; ++k) {
        std::string label = name + ", " + (k == 0 ? "stop of " + number(above / 1000) + " ns" : stops[k].label);
        b.arm(0);
        status = b.read(kStatus);
        b.check((status & kCaptureActive) && !(status & kCaptureRefused),
                label + ": capture armed without a reset, STATUS " + hex(status));
        wait_words(b, 0, 64);
        int64_t first = locate(b, label, 0, c);
        if (k == 0)
            clock_stop(b, name + ", stop of " + number(below / 1000) + " ns", below, b.spoiled("below"));
        uint64_t before = b.capture_log[0].words;
        clock_stop(b, label, stops[k].gap, true);
        check_words(b, label + ", words before the stop", 0, c, first, before);
        b.check(b.read(kStatus) & kBusy, label + ": job still running");
    }

    // Final capture with three stops just below the threshold
    std::string label = name + ", capture after the stops";
    b.arm(0);
    wait_words(b, 0, 64);
    int64_t first = locate(b, label, 0, c);
    for (uint64_t words : {64, 1500, 3000}) {
        wait_words(b, 0, words);
        clock_stop(b, label + ", stop of " + number(below / 1000) + " ns", below, false);
    }

    // The job ends normally
    status = b.wait_job_idle(b.job_timeout_ps(expected));
    uint32_t raised = b.read(kIrqStatus);
    b.check(status != 0xFFFFFFFFu && (status & 0xF7) == kDone && (raised & kIrqJobDone),
            name + ": job ends DONE without error, STATUS " + hex(status) + ", IRQ_STATUS " + hex(raised));
    compare_job(b, name + " job", expected, first_record, first_pass);
    b.write(kIrqStatus, 0xF);

    if (!full) {
        status = b.read(kStatus);
        b.check(status & kCaptureActive, label + ": capture still running at the job end");
        check_order(b, label, 0);
        check_words(b, label, 0, c, first, b.capture_log[0].words);
        check_held_stamp(b, label, first);
    } else {
        finish_capture(b, label, 0, c, first);

        // A completed snapshot keeps its valid bit through a loss, its stamp does not
        b.write(kIrqEnable, kIrqClockLost);
        clock_stop(b, name + ", stop after the capture", 10 * kUs, true);
        status = b.read(kStatus);
        b.check(status & kSlot0Valid, name + ": slot 0 still valid after the loss, STATUS " + hex(status));
    }
    report_adc(b, name);
}

// An sram or adc reset in mid-capture, and a capture right after the release
void test_capture_reset(Bench& b) {
    std::string domain = b.option("domain");
    bool full = b.option_int("full", 0) != 0;
    uint32_t bit = domain == "sram" ? kRstSram : domain == "adc" ? kRstAdc : 0;
    b.check(bit != 0, "capture reset: +domain= names sram or adc");
    if (!bit)
        return;
    const std::string name = "capture " + domain + " reset";
    Capture c = capture_setup(b, 0);

    // Slot 1 stands for a completed snapshot
    b.mark_valid(1);
    b.write(kIrqEnable, kIrqCaptureDone);
    b.arm(0);
    wait_words(b, 0, 200);
    int64_t first = locate(b, name, 0, c);

    // For the adc domain every start count (Gray 11, 10, 00, 01) is once the
    // first after a reset
    int rounds = domain == "adc" ? 4 : 1;
    for (int round = 0; round < rounds; ++round) {
        std::string label = name + " " + number(round + 1);

        // Reset in mid-capture
        b.write(kIrqStatus, 0xF);
        uint64_t written = b.capture_log[0].words;
        b.write(kControl, bit);
        uint32_t status = b.read(kStatus);
        uint32_t raised = b.read(kIrqStatus);
        b.check(!(status & kCaptureActive) && !(status & kSlot0Valid) && (status & (kSlot0Valid << 1)),
                label + ": capture ended, slot 0 not valid, slot 1 still valid, STATUS " + hex(status));
        b.check(raised & kIrqCaptureDone, label + ": capture-done IRQ, IRQ_STATUS " + hex(raised));
        b.write(kIrqStatus, 0xF);
        if (written > 0)
            check_words(b, label + ", words before the reset", 0, c, first, written);
        uint64_t writes = b.sram_writes;
        b.arm(0);
        status = b.read(kStatus);
        b.check((status & kCaptureRefused) && !(status & kCaptureActive),
                label + ": ARM during the reset refused, STATUS " + hex(status));
        b.check(b.read(kId) == kIdValue, label + ": register port answers during the reset");
        bool valid0 = true, valid1 = true;
        b.read_stamp(0, valid0);
        b.read_stamp(1, valid1);
        if (domain == "adc") {
            bool count_valid = true;
            b.read_sample_count(count_valid);
            b.check(!valid0 && !valid1 && !count_valid, label + ": stamps and SAMPLE_COUNT not valid");
        }
        b.check(b.sram_writes == writes, label + ": no SRAM write during the reset");

        // For the adc domain the clock is stopped across the release, so the
        // capture is armed before the domain's first cycle out of reset
        uint64_t edges = b.adc.edges;
        if (domain == "adc") {
            b.adc.stop(40 * kUs);
            b.run_ps(5 * kUs);
            edges = b.adc.edges;
        }
        b.capture_log[0] = CaptureLog();
        b.write(kControl, 0);
        b.arm(0);
        status = b.read(kStatus);
        b.check((status & kCaptureActive) && !(status & kCaptureRefused),
                label + ": ARM in the frame after the release accepted, STATUS " + hex(status));
        bool started = wait_words(b, 0, 64, 3 * kMs);
        b.check(started, label + ": capture writes again (" + number(b.capture_log[0].words) + " words)");
        if (!started)
            continue;
        check_order(b, label + ", next capture", 0);
        if (domain == "adc") {
            int64_t found = b.find_first_sample(0, c.config, 0, 12);
            b.check(found >= 0 && found <= 3 && b.adc.edges > edges,
                    label + ": first sample is ADC sample " + number(found) +
                        " after the reset, counted from 0 at the first edge out of reset");
            first = found;
        } else {
            first = locate(b, label + ", next capture", 0, c);
        }
        wait_words(b, 0, 1000);
        check_words(b, label + ", next capture", 0, c, first, b.capture_log[0].words);
        check_held_stamp(b, label, first);
    }

    if (full) {
        finish_capture(b, name + ", last capture", 0, c, first);
        if (domain == "adc") {
            b.write(kControl, kRstAdc);
            b.write(kControl, 0);
            bool valid = true;
            b.read_stamp(0, valid);
            uint32_t status = b.read(kStatus);
            b.check(!valid && (status & kSlot0Valid),
                    name + ": adc reset clears the stamp, slot 0 stays valid, STATUS " + hex(status));
        }
    }
    report_adc(b, name);
}

// Two slots captured one after the other, each stamp against the data
void test_snapshot_stamp(Bench& b) {
    const std::string name = "snapshot stamp";
    Capture c = capture_setup(b, 0);
    int64_t first[2] = {-1, -1};
    for (int slot = 0; slot < 2; ++slot) {
        std::string label = name + ", slot " + number(slot);
        b.arm(slot);
        wait_words(b, slot, 64);
        first[slot] = locate(b, label, slot, c);
        check_held_stamp(b, label, first[slot]);
        finish_capture(b, label, slot, c, first[slot]);

        check_sample_count(b, label);
    }
    bool valid = false;
    uint64_t stamp = b.read_stamp(0, valid);
    b.check(valid && int64_t(stamp) == first[0], name + ": slot 0 stamp kept through the slot 1 capture");
    std::printf("%s: the snapshots start %.3f ms apart\n", name.c_str(),
                double(first[1] - first[0]) / acq::kAdcRate * 1e3);
    report_adc(b, name);
}

// A whole pass with both lanes at full rate while capture writes
void test_capture_priority(Bench& b) {
    const std::string name = "capture priority";
    Capture c = capture_setup(b, 0);
    Job job = load(b, b.option("case", "tests/cases/single_pass.case"), {"slot 1"});
    Expected expected = b.expect(job.file.job, job.snap, next_sequence(b));
    size_t first_record = b.usb.records.size();
    size_t first_pass = b.scan.passes.size();
    b.program(job.file.job);
    b.write(kIrqEnable, 0);
    b.arm(0);
    b.load_armed = true;
    b.write(kControl, kStart);
    wait_words(b, 0, 64);
    int64_t first = locate(b, name, 0, c);

    uint32_t status = b.wait_job_idle(b.job_timeout_ps(expected));
    b.load_armed = false;
    b.check(status != 0xFFFFFFFFu && (status & 0xF7) == kDone && (status & kCaptureActive),
            name + ": job ends DONE without error with the capture still running, STATUS " + hex(status));
    compare_job(b, name, expected, first_record, first_pass);
    check_order(b, name, 0);
    check_words(b, name, 0, c, first, b.capture_log[0].words);

    // Load over the window from the first to the last lane word. A switch from
    // reads to a write costs the smallest read-to-write gap seen; idle cycles
    // beyond it are time in which no request was waiting.
    SramLoad& a = b.load_first;
    SramLoad& z = b.load_last;
    double seconds = double(z.time_ps - a.time_ps) * 1e-12;
    double cycles = double(z.edges - a.edges);
    double reads = double(z.reads - a.reads), writes = double(z.writes - a.writes);
    double turns = double(z.turns - a.turns);
    int gap = 0;
    while (gap < 16 && z.turn_gaps[gap] == a.turn_gaps[gap])
        ++gap;
    double turn = turns * gap;
    double lane_rate = double(z.lane_words - a.lane_words) / double(z.core_cycles - a.core_cycles);
    double megabytes = (reads + writes) * 4.0 / seconds * 1e-6;
    double used = (reads + writes + turn) / cycles;
    std::printf("%s: window %.3f ms, %.0f SRAM cycles: reads %.0f (%.2f %%), writes %.0f (%.2f %%), "
                "%.0f read-to-write switches of at least %d idle cycles (%.2f %%), %.0f idle cycles before writes\n",
                name.c_str(), seconds * 1e3, cycles, reads, 100 * reads / cycles, writes, 100 * writes / cycles, turns,
                gap, 100 * turn / cycles, double(z.idle_before_write - a.idle_before_write));
    std::printf("%s: SRAM carries %.1f MB/s (lanes %.1f, capture %.1f) and uses %.1f %% of its cycles, "
                "against 275.3 MB/s usable (70 %% of 393.2)\n",
                name.c_str(), megabytes, reads * 4 / seconds * 1e-6, writes * 4 / seconds * 1e-6, 100 * used);
    b.check(lane_rate >= 0.95, name + ": lanes read " + std::to_string(lane_rate) +
                                   " words per core cycle together, at least 0.95 of full rate");
    b.check(writes > 0 && megabytes <= 275.3 && used <= 0.70,
            name + ": load within the usable 275.3 MB/s and 70 % of the cycles");
    for (int lane = 0; lane < 2; ++lane) {
        uint64_t wait = z.lane_wait[lane] - a.lane_wait[lane];
        uint64_t inner = z.lane_wait_inner[lane] - a.lane_wait_inner[lane];
        std::printf("%s: lane %d waited %llu core cycles for SRAM data, %llu of them after a block's first word\n",
                    name.c_str(), lane, (unsigned long long)wait, (unsigned long long)inner);
        b.check(inner == 0, name + ": lane " + number(lane) + " never starved inside a block");
    }
    report_adc(b, name);
}

// Power-up without an ADC clock: the loss is flagged, a capture armed meanwhile
// waits, a job on the other slot runs, and the capture goes on once the clock starts
void test_adc_absent(Bench& b) {
    const std::string name = "adc absent";
    b.check((b.adc.held && b.adc.edges == 0) != b.spoiled("setup"), name + ": no ADC clock edge since power-up");
    if (!b.adc.held)
        return;

    // Flagged at clk_core edge 51 after the release (LOSS_CYCLES 48), IRQ bit 1 three edges later
    check_release_steps(b, name, false);
    int lost = b.release_edge[kStepClockLost];
    int raised = b.release_edge[kStepClockLostIrq];
    double lost_us = lost * b.core_period_ps() * 1e-6;
    int expect_lost = b.spoiled("lost") ? 53 : 51;
    b.check(lost >= expect_lost && lost <= expect_lost + 1 && lost_us < 100.0,
            name + ": ADC_CLOCK_LOST set at clk_core edge " + number(lost) + " after the release, " +
                std::to_string(lost_us) + " us, within 100 us");
    int irq_after = 3 + expect_lost - 51;
    b.check(raised >= lost + irq_after && raised <= lost + irq_after + 1,
            name + ": IRQ_STATUS bit 1 set at edge " + number(raised) + ", three edges after the flag");
    int adc_steps = 0;
    for (int step : {kStepAdc, kStepAdcFifoWrite, kStepAdcTagged, kStepAdcFifoRead})
        adc_steps += b.release_edge[step] >= 0;
    b.check((adc_steps == 0) != b.spoiled("release"),
            name + ": the adc domain and both sides of its FIFO stay in reset without the clock");

    // Ports in the power-up reset, from PLL lock to the pin release, and since
    check_port_rules(b, name + ", power-up", false);
    b.top->release_watch = 0;
    check_port_rules(b, name + ", power-up", true);

    // Reset values, apart from the documented flags of a missing clock
    int wrong = 0;
    for (const ResetValue& r : register_resets()) {
        uint32_t want = r.address == kStatus ? kClockLost : r.address == kIrqStatus ? kIrqClockLost : r.value;
        if (b.spoiled("reset"))
            want ^= 1;
        uint32_t value = b.read(r.address);
        if (value != want && ++wrong <= 4)
            std::printf("%s: %s reads %s, expected %s\n", name.c_str(), r.name, hex(value).c_str(), hex(want).c_str());
    }
    b.check(wrong == 0, name + ": every register at its reset value, STATUS ADC_CLOCK_LOST and IRQ_STATUS bit 1 set (" +
                            number(wrong) + " differ)");
    bool count_valid = true;
    b.read_sample_count(count_valid);
    b.check((!count_valid && !b.irq()) != b.spoiled("reset"),
            name + ": SAMPLE_COUNT not valid, irq_n high with IRQ_ENABLE 0");

    // A capture armed now is accepted and waits with its slot not valid
    Capture c = capture_setup(b, 0);
    b.arm(0);
    uint32_t status = b.read(kStatus);
    b.check((status & kCaptureActive) && !(status & kCaptureRefused) && !(status & kSlot0Valid),
            name + ": capture into slot 0 accepted while the clock is lost, slot 0 not valid, STATUS " + hex(status));

    // A job on slot 1 and host access meanwhile
    Job job = load(b, b.option("case", "tests/cases/single_pass.case"), {"slot 1"});
    run_and_compare(b, name + " job", job, [&] {
        b.run_ps(2 * kMs);
        int answers = 0;
        for (int k = 0; k < 20; ++k)
            answers += b.read(kId) == kIdValue;
        uint32_t during = b.read(kStatus);
        b.check(answers == 20 && (during & kClockLost) && (during & kCaptureActive),
                name + ": " + number(answers) + " of 20 ID reads answer in mid-job, the clock lost and the capture "
                "waiting, STATUS " + hex(during));
    });
    status = b.read(kStatus);
    bool stamp_valid = true;
    b.read_stamp(0, stamp_valid);
    b.check((status & kCaptureActive) && (status & kClockLost) && !(status & kSlot0Valid) && !stamp_valid &&
                b.capture_log[0].words == 0,
            name + ": after the job the capture still waits, slot 0 and its stamp not valid, " +
                number(b.capture_log[0].words) + " words written, STATUS " + hex(status));

    // The clock starts, and the same capture goes on without any reset
    b.adc.held = false;
    bool started = wait_words(b, 0, 64, kMs);
    b.check(started, name + ": capture writes once the ADC clock runs (" + number(b.capture_log[0].words) + " words)");
    if (!started)
        return;
    check_release_steps(b, name, true);
    int64_t first = b.find_first_sample(0, c.config, 0, 12);
    int64_t lowest = b.spoiled("sample") ? 4 : 0;
    b.check(first >= lowest && first <= lowest + 3,
            name + ": first word from ADC sample " + number(first) + ", counted from the first edge out of reset");
    b.run_ps(2 * kMs);
    status = b.read(kStatus);
    uint32_t lost_flag = b.spoiled("lost") ? kClockLost : 0;
    b.check((status & kCaptureActive) && (status & kClockLost) == lost_flag,
            name + ": capture running and ADC_CLOCK_LOST clear, STATUS " + hex(status));
    check_order(b, name, 0);
    check_words(b, name, 0, c, first, b.capture_log[0].words);
    check_held_stamp(b, name, first);
    check_sample_count(b, name);
    report_adc(b, name);
}

// The checkers themselves, each fed one bad input
void test_selftest(Bench& b) {
    auto record = [](uint16_t sequence) {
        acq::Candidate c;
        c.pass.prn = 5;
        c.result.best = 1000;
        return acq::encode_candidate(c, sequence, 1, 0);
    };
    auto feed = [](UsbMonitor& m, const std::vector<uint16_t>& words) {
        for (uint16_t w : words)
            m.word(w, 3, 0);
    };
    {
        UsbMonitor m;
        feed(m, record(0));
        feed(m, record(1));
        feed(m, record(1));
        b.check(m.errors.empty() && m.records.size() == 2 && m.duplicates == 1,
                "selftest: good records accepted, identical re-sent record dropped");
    }
    {
        UsbMonitor m;
        std::vector<uint16_t> w = record(0);
        w[11] ^= 1;
        feed(m, w);
        b.check(m.errors.empty() && m.records.empty() && m.bad_records == 1,
                "selftest: record with a bad checksum dropped");
        feed(m, record(1));
        b.check(!m.errors.empty(), "selftest: record dropped and never sent again caught");
    }
    {
        UsbMonitor m;
        feed(m, record(0));
        feed(m, record(2));
        b.check(!m.errors.empty(), "selftest: missing sequence number caught");
    }
    {
        UsbMonitor m;
        feed(m, record(0));
        std::vector<uint16_t> w = record(0);
        w[8] = 999;
        w[11] = 0;
        w[11] = uint16_t(-[&] { uint16_t s = 0; for (uint16_t x : w) s = uint16_t(s + x); return s; }());
        feed(m, w);
        b.check(!m.errors.empty(), "selftest: re-sent record with other contents caught");
    }
    {
        UsbMonitor m;
        m.word(0x1234, 3, 0);
        b.check(!m.errors.empty(), "selftest: word outside a record caught");
    }
    {
        UsbMonitor m;
        std::vector<uint16_t> w = record(0);
        m.word(w[0], 1, 0);
        b.check(!m.errors.empty(), "selftest: usb_be other than 11 caught");
    }
    {
        UsbMonitor m;
        std::vector<uint16_t> w = record(0);
        feed(m, std::vector<uint16_t>(w.begin(), w.begin() + 5));
        m.reset(true, 0);
        m.reset(false, 0);
        feed(m, w);
        b.check(m.errors.empty() && m.partial_dropped == 1 && m.records.size() == 1,
                "selftest: record cut by a bridge reset dropped, the re-sent copy kept");
        m.reset(true, 0);
        m.word(w[0], 3, 0);
        b.check(!m.errors.empty(), "selftest: word during bridge reset caught");
    }

    // Record and grid comparison against a deliberately altered model result
    acq::Snapshot snap(acq::kSnapshotSamples);
    Expected expected;
    expected.records = {record(0), acq::encode_job_end(1, 1, acq::kStatusDone, 1)};
    ModelPass pass;
    pass.grid.assign(acq::kRows * acq::kColumns, 5);
    expected.passes.push_back(pass);

    int passed0 = b.passed, failed0 = b.failed;
    b.quiet = true;
    auto failures = [&](const std::function<void()>& run) {
        int before = b.failed;
        run();
        return b.failed - before;
    };
    auto scan_pass = [&](int skip_row, int bad_row) {
        b.scan.passes.clear();
        for (int row = 0; row < acq::kRows; ++row)
            for (int col = 0; col < 32; col += 4) {
                if (row == skip_row && col == 8)
                    continue;
                uint64_t cell = row == bad_row && col == 0 ? 6 : 5;
                uint64_t low = cell | (5ull << 18) | (5ull << 36) | (5ull << 54);
                b.scan.word(row, col, low, 5 >> 10, row == 0 && col == 0, row == acq::kRows - 1 && col == 28, 0, 0,
                            0);
            }
    };
    int caught_record = failures([&] {
        b.usb.records.clear();
        for (const std::vector<uint16_t>& w : expected.records)
            b.usb.records.push_back({w[1], w, 0});
        b.usb.records[0].words[9] ^= 0x100;
        b.compare_records("selftest", 0, expected.records);
    });
    int caught_cell = failures([&] {
        scan_pass(-1, 100);
        b.compare_grids("selftest", 0, expected);
    });
    int caught_hole = failures([&] {
        scan_pass(300, -1);
        b.compare_grids("selftest", 0, expected);
    });
    int caught_good = failures([&] {
        scan_pass(-1, -1);
        b.compare_grids("selftest", 0, expected);
    });
    b.quiet = false;
    b.passed = passed0;
    b.failed = failed0;
    b.usb.records.clear();
    b.scan.passes.clear();
    b.check(caught_record > 0, "selftest: altered record caught by the record comparison");
    b.check(caught_cell > 0, "selftest: one wrong cell caught by the grid comparison");
    b.check(caught_hole > 0, "selftest: unscanned cells caught by the grid comparison");
    b.check(caught_good == 0, "selftest: matching grid passes the grid comparison");

    b.scan.word(0, 0, 0, 0, true, false, 0, 0, 0);
    b.scan.word(0, 4, 0, 0, true, false, 0, 0, 0);
    b.check(!b.scan.errors.empty(), "selftest: s_first inside an open pass caught");
    b.scan.errors.clear();
}

}  // namespace

int main(int argc, char** argv) {
    Bench b(argc, argv);
    std::string test = b.option("test");
    auto wall_start = std::chrono::steady_clock::now();
    int code = 0;
    try {
        b.board_reset();
        uint32_t id = b.read(kId);
        b.check(id == kIdValue, "board: ID reads " + hex(id) + " after reset");

        if (run_jerk_test(b, test)) {
        } else if (test == "job")
            test_job(b);
        else if (test == "registers")
            test_registers(b);
        else if (test == "errors")
            test_errors(b);
        else if (test == "reset")
            test_reset(b);
        else if (test == "stop")
            test_stop(b);
        else if (test == "usb_record")
            test_usb_record(b);
        else if (test == "capture_search")
            test_capture_search(b);
        else if (test == "capture")
            test_capture(b);
        else if (test == "clock_loss")
            test_clock_loss(b);
        else if (test == "capture_reset")
            test_capture_reset(b);
        else if (test == "snapshot_stamp")
            test_snapshot_stamp(b);
        else if (test == "capture_priority")
            test_capture_priority(b);
        else if (test == "adc_absent")
            test_adc_absent(b);
        else if (test == "selftest")
            test_selftest(b);
        else if (!run_trace_test(b, test) && !run_bridge_test(b, test) && !run_trace_reset_test(b, test) &&
                 !run_usb_cut_test(b, test) && !run_usb_finish_test(b, test) &&
                 !run_spi_test(b, test) && !run_handoff_test(b, test) && !run_board_test(b, test) &&
                 !run_lock_test(b, test) && !run_release_test(b, test))
            b.check(false, "unknown test '" + test + "'");
        b.run_ps(1000000);
        b.check_monitors(test);
    } catch (const std::exception& e) {
        b.check(false, std::string("test stopped: ") + e.what());
    }

#if VM_COVERAGE
    std::string coverage = b.option("coverage_file");
    if (!coverage.empty())
        b.context->coveragep()->write(coverage.c_str());
#endif

    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    std::printf("simulated %.3f ms, %llu core cycles in %.1f s wall (%.0f core cycles/s)\n", b.now() * 1e-9,
                (unsigned long long)b.core_cycles, seconds, b.core_cycles / std::max(seconds, 1e-3));
    std::printf("usb: %llu words, %zu records, %llu re-sent, txe busy %.1f %% (longest %llu cycles)\n",
                (unsigned long long)b.usb.words, b.usb.records.size(), (unsigned long long)b.usb.duplicates,
                100.0 * b.bridge.busy_cycles / std::max<uint64_t>(1, b.bridge.cycles),
                (unsigned long long)b.bridge.longest_busy);
    std::printf("%d passed, %d failed\n", b.passed, b.failed);
    if (b.failed || !b.passed)
        code = 1;
    return code;
}

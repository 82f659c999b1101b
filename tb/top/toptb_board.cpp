// Top-level tests of board events: loss of PLL lock, the reset pin, RESET_CAUSE and a stopped usb_clk
#include "toptb_bench.h"

#include "Vtb_top.h"
#include "acq_trace.h"
#include "verilated.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <map>

namespace toptb {

namespace {

constexpr uint32_t kIdValue = 0x41435131;
constexpr uint32_t kVersionValue = 0x00010400;
constexpr uint64_t kUs = 1000000;
constexpr uint64_t kMs = 1000000000;
constexpr double kPassCycles = 409600.0;

constexpr uint32_t kTraceCtrl = 0x030;
constexpr uint32_t kTraceSelect = 0x031;
constexpr uint32_t kTraceStatus = 0x039;
constexpr uint32_t kTraceLost = 0x03A;
constexpr uint32_t kTraceSent = 0x03B;
constexpr uint32_t kTraceArm = 1u << 0;
constexpr uint32_t kShotArmed = 1u << 0;
constexpr uint32_t kShotTriggered = 1u << 1;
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

// Words of a burst that differ from want, printed
size_t count_differ(const std::string& name, uint32_t address, const std::vector<uint32_t>& got,
                    const std::vector<uint32_t>& want) {
    size_t differ = 0;
    for (size_t n = 0; n < got.size() && n < want.size(); ++n)
        if (got[n] != want[n] && ++differ <= 4)
            std::printf("%s: 0x%03x reads 0x%08x, expected 0x%08x\n", name.c_str(), unsigned(address + n), got[n],
                        want[n]);
    return differ;
}

struct Step {
    ReleaseStep step;
    int edge;
    const char* what;
};

// Release after rst_async_n rises (clock and reset plan, Release after power-up)
const Step kSteps[] = {
    {kStepRegs, 2, "clk_core 2: register reset ends"},
    {kStepCore, 2, "clk_core 2: core reset ends"},
    {kStepDatapath, 2, "clk_core 2: datapath reset ends"},
    {kStepDivider, 3, "clk_core 3: div_en rises"},
    {kStepSweep, 258, "clk_core 258: rate-table sweep done"},
    {kStepClear, 1026, "clk_core 1026: accumulator clear done"},
    {kStepSram, 2, "clk_sram 2: sram reset ends"},
    {kStepSramCtrl, 2, "clk_sram 2 after clk_core 2: SRAM controller leaves reset"},
    {kStepSramOe, 4, "sram_oe_n low two clk_sram edges later"},
    {kStepUsb, 2, "usb_clk 2: usb reset ends"},
    {kStepUsbStream, 2, "usb_clk 2 after clk_core 2: usb stream reset ends"},
    {kStepUsbKeep, 2, "usb_clk 2 after clk_core 2: usb keep reset ends"},
    {kStepUsbDriven, 6, "usb_d and usb_be driven from the fourth usb_clk edge after the stream reset ends"},
};

const Step kAdcSteps[] = {
    {kStepAdc, 2, "adc_clk 2: adc reset ends"},
    {kStepAdcFifoWrite, 4, "ADC FIFO write side two ADC edges later"},
    {kStepAdcTagged, 5, "adc_clk 5: first settled sample pushed and tagged"},
    {kStepAdcFifoRead, 2, "ADC FIFO read side two core edges after the adc reset ends"},
};

void check_steps(Bench& b, const std::string& name, const Step* steps, size_t count) {
    int shift = b.spoiled("release") ? 2 : 0;
    for (size_t k = 0; k < count; ++k) {
        const Step& s = steps[k];
        int got = b.release_edge[s.step];
        b.check(got >= s.edge + shift && got <= s.edge + shift + 1,
                name + text(": %s, seen at edge %d", s.what, got));
    }
}

const char* const kRuleNames[2][kPortRules] = {
    {"sram_ce_n and sram_we_n high", "sram_oe_n high", "sram_a 0 once clk_sram has run",
     "sram_adv, sram_cen_n and sram_zz low", "sram_dq released", "usb_d and usb_be released", "usb_wr_n high",
     "usb_rd_n, usb_oe_n and usb_wakeup_n high", "usb_rst_n follows the pin", "spi_miso released", "irq_n high",
     "sram_bw_n high"},
    {"sram_ce_n and sram_we_n high before the first access", "sram_oe_n low once the SRAM controller runs",
     "sram_a 0 before the first access once clk_sram has run",
     "sram_adv, sram_cen_n and sram_zz low", "sram_dq released", "usb_d and usb_be driven once the usb stream runs",
     "usb_wr_n high before the first word", "usb_rd_n, usb_oe_n and usb_wakeup_n high", "usb_rst_n high",
     "spi_miso released while spi_cs_n is high", "irq_n high while no enabled IRQ bit is set",
     "sram_bw_n low once the SRAM controller runs"},
};

void check_ports(Bench& b, const std::string& name, int phase) {
    const char* when = phase ? "after the release" : "in reset";
    uint64_t samples = b.ports.samples[phase];
    uint64_t least = b.spoiled("port") ? UINT64_MAX : 10;
    std::string settled;
    if (!phase && b.usb_drive_change_ps)
        settled = text(", usb_d's drive last changed %.1f ns after the loss was seen", b.usb_drive_change_ps * 1e-3);
    b.check(samples >= least, name + text(": ports sampled %llu times %s (%llu of them with usb_d and usb_wr_n excused "
                                          "while a record is finished%s)",
                                          (unsigned long long)samples, when,
                                          (unsigned long long)(phase ? 0 : b.ports.finishing), settled.c_str()));
    for (int rule = 0; rule < kPortRules; ++rule) {
        uint64_t faults = b.ports.faults[phase][rule];
        if (b.spoiled("port"))
            faults = samples - faults;
        b.check(faults == 0, name + text(": %s %s (%llu of %llu samples wrong)", kRuleNames[phase][rule], when,
                                         (unsigned long long)faults, (unsigned long long)samples));
    }
}

// sram_clk follows clk_fwd in reset, whatever the PLL does while unlocked:
// at the nominal rate (mode 0), off frequency with the pulses that the pad's
// delay swallows left out (mode 1), or not at all (mode 2)
void check_clocks_in_reset(Bench& b, const std::string& name, uint64_t sram_before, uint64_t fwd_before,
                           uint64_t swallowed_before, int microseconds, int mode) {
    int64_t sram_edges = int64_t(b.top->sram_edges - sram_before);
    int64_t fwd_edges = int64_t(b.top->fwd_edges - fwd_before);
    int64_t passed = fwd_edges - int64_t(b.top->fwd_swallowed - swallowed_before);
    if (b.spoiled("follow"))
        passed += 5;
    b.check(sram_edges >= passed - 1 && sram_edges <= passed + 1,
            name + text(": sram_clk follows clk_fwd in reset (%lld sram_clk edges, %lld clk_fwd edges, %lld of "
                        "them too close to pass the pad)", (long long)sram_edges, (long long)fwd_edges,
                        (long long)(fwd_edges - passed + (b.spoiled("follow") ? 5 : 0))));
    int64_t nominal = int64_t(microseconds) * 98;
    bool rate = !b.spoiled("rate");
    if (mode == 0)
        b.check((sram_edges >= nominal - nominal / 30) == rate,
                name + text(": sram_clk runs at its rate in reset (%lld edges in %d us)", (long long)sram_edges,
                            microseconds));
    else if (mode == 1)
        b.check((fwd_edges >= nominal / 2 && b.top->fwd_swallowed > swallowed_before) == rate,
                name + text(": PLL outputs glitch while unlocked (%lld clk_fwd edges in %d us, %llu runt "
                            "pulses)", (long long)fwd_edges, microseconds,
                            (unsigned long long)(b.top->fwd_swallowed - swallowed_before)));
    else
        b.check((fwd_edges == 0 && sram_edges <= 1) == rate,
                name + text(": PLL outputs stopped while unlocked (%lld clk_fwd edges, %lld sram_clk edges, one "
                            "allowed inside the pad delay)", (long long)fwd_edges, (long long)sram_edges));
}

// Control outputs held at their reset levels, and RESET_CAUSE set by its source
// on the 10 ns grid, from the presets on
void check_reset_watch(Bench& b, const std::string& name, bool lock) {
    static const char* const pins[kResetPins] = {
        "sram_ce_n", "sram_we_n", "sram_oe_n", "sram_bw_n", "sram_adv/sram_cen_n/sram_zz", "sram_dq drive",
        "usb_d drive", "usb_wr_n", "usb_rd_n/usb_oe_n/usb_wakeup_n", "spi_miso drive", "irq_n", "sram_a"};
    ResetWatch watch = b.reset_watch;
    if (b.spoiled("held"))
        ++watch.changes[kPinWe];
    std::string changed;
    for (int pin = 0; pin < kResetPins; ++pin)
        if (watch.changes[pin])
            changed += text(" %s %llu", pins[pin], (unsigned long long)watch.changes[pin]);
    b.check(watch.total() == 0,
            name + text(": no control output leaves its reset level in reset, no SRAM strobe, sram_a only to 0 "
                        "(%llu changes%s)", (unsigned long long)watch.total(), changed.c_str()));
    uint64_t faults = watch.cause_faults + (b.spoiled("causeheld") ? 1 : 0);
    b.check(watch.cause_samples >= 10 && faults == 0,
            name + text(": RESET_CAUSE %s set all through the reset (%llu of %llu samples clear)",
                        lock ? "LOCK_LOSS" : "PIN", (unsigned long long)faults,
                        (unsigned long long)watch.cause_samples));
}

uint32_t wait_idle(Bench& b) {
    uint32_t status = 0;
    for (int k = 0; k < 20; ++k)
        if (!((status = b.read(kStatus)) & kBusy))
            break;
    return status;
}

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

// Jobs with an empty PRN_MASK end at once with ERROR 3, each with a job-end record
void bad_jobs(Bench& b, const std::string& name, int count) {
    b.write(kPrnMask, 0);
    int ended = 0;
    for (int k = 0; k < count; ++k) {
        b.write_burst(kControl, {kStart});
        uint32_t status = wait_idle(b);
        ended += (status & 0xF7) == (kDone | (3u << 4));
    }
    if (b.spoiled("setup"))
        ++ended;
    b.check(ended == count,
            name + text(": %d of %d jobs with an empty PRN_MASK end at once with ERROR 3", ended, count));
}

// Loss of PLL lock or a pin reset in mid-job

enum class Source { Lock, Pin };

void assert_source(Bench& b, Source source, bool asserted) {
    if (source == Source::Lock)
        b.top->lock_drop = asserted;
    else
        b.top->rst_n_pin = !asserted;
    b.top->eval();
}

struct Cut {
    bool seen = false;
    bool miso = false;
    bool irq = false;
    size_t partial = 0;
    size_t owed = 0;
    size_t records = 0;
    uint64_t time_ps = 0;
    uint64_t usb_words = 0;
    uint64_t sram_reads = 0;
    uint64_t sram_writes = 0;
    uint64_t sram_edges = 0;
    uint64_t fwd_edges = 0;
    uint64_t fwd_swallowed = 0;
    uint64_t bad_records = 0;
    uint64_t partial_dropped = 0;
    uint64_t pipeline = 0;
};

void test_board_reset(Bench& b, Source source) {
    const bool lock = source == Source::Lock;
    const std::string name = lock ? "lock drop" : "pin reset";
    uint32_t cause = lock ? kCauseLockLoss : kCausePin;
    if (b.spoiled("cause"))
        cause ^= kCausePin | kCauseLockLoss;

    // Firmware clears the power-up cause once it has set the subsystem up
    b.write(kResetCause, kCausePin | kCauseLockLoss);
    uint32_t cleared = b.read(kResetCause);
    uint32_t none = b.spoiled("cause") ? kCausePin | kCauseLockLoss : 0;
    b.check(cleared == none, name + text(": RESET_CAUSE cleared after power-up, reads 0x%08x", cleared));

    // Job-end records of three bad jobs wait in the bridge, then a job runs on slot 0
    JobRun job = load_job(b);
    b.bridge.force_busy = true;
    b.write(kIrqEnable, kIrqJobDone);
    bad_jobs(b, name, 3);
    b.program(job.file.job);
    b.write(kControl, kStart);
    uint64_t start = b.core_cycles;
    b.wait_for([&] { return b.core_cycles >= start + 150000; }, 100 * kMs, kUs);
    uint32_t status = b.read(kStatus);
    bool setup = !b.spoiled("setup");
    b.check(((status & kBusy) && b.usb.records.empty() && b.irq()) == setup,
            name + text(": job in mid-pass, no record yet taken by the bridge, irq_n low, STATUS 0x%08x", status));

    // At bit 20 of a STATUS read the bridge starts taking words, and the source
    // goes down once one record is whole and the next is partly sent
    Cut cut;
    b.spi_bit_hook = [&](size_t bit) {
        if (bit != 20)
            return;
        cut.miso = b.top->miso_driven;
        b.bridge.force_busy = false;
        b.bridge.force_ready = true;
        b.wait_for([&] {
            size_t p = b.usb.partial_length();
            return !b.usb.records.empty() && p >= 2 && p <= 4;
        }, 5 * kUs, 500);
        cut.seen = true;
        cut.partial = b.usb.partial_length();
        cut.owed = b.usb.owed();
        cut.records = b.usb.records.size();
        cut.irq = b.irq();
        cut.usb_words = b.usb.words;
        cut.sram_reads = b.sram_reads;
        cut.sram_writes = b.sram_writes;
        cut.sram_edges = b.top->sram_edges;
        cut.fwd_edges = b.top->fwd_edges;
        cut.fwd_swallowed = b.top->fwd_swallowed;
        b.reset_watch = ResetWatch();
        cut.bad_records = b.usb.bad_records;
        cut.partial_dropped = b.usb.partial_dropped;
        b.ports = PortWatch();
        b.usb_drive_change_ps = 0;
        b.clear_release();
        assert_source(b, source, true);
        cut.time_ps = b.now();
        if (source == Source::Lock)
            b.usb.restart_sequence_after_finish();
        else
            b.usb.restart_sequence();

        // The SRAM still completes, two edges later, the commands issued just before the assertion
        uint64_t edges = b.top->sram_edges;
        b.wait_for([&] { return b.top->sram_edges >= edges + 3; }, 40000, 100);
        cut.pipeline = (b.sram_reads - cut.sram_reads) + (b.sram_writes - cut.sram_writes);
        cut.sram_reads = b.sram_reads;
        cut.sram_writes = b.sram_writes;
        std::printf("%s: source asserted at %.3f us, %zu words of a record on the pins\n", name.c_str(),
                    cut.time_ps * 1e-6, cut.partial);
    };
    b.read(kStatus);
    b.spi_bit_hook = nullptr;
    b.check((cut.seen && cut.miso && cut.irq && cut.partial >= 2 && cut.partial <= 4) == setup,
            name + text(": asserted with a read frame driving MISO, irq_n low and %zu words of a record sent",
                        cut.partial));

    // Held for 20 us, the read frame ending inside it
    b.run_until(cut.time_ps + 20 * kUs);
    check_ports(b, name, 0);
    check_clocks_in_reset(b, name, cut.sram_edges, cut.fwd_edges, cut.fwd_swallowed, 20, lock ? b.unlock_mode : 0);
    check_reset_watch(b, name, lock);
    // A loss of lock leaves the record on the pins to be finished on usb_clk, the pin reset cuts it
    uint64_t pipeline = b.spoiled("pipeline") ? 0 : 3;
    uint64_t finish = lock ? cut.owed : 0;
    b.check(cut.pipeline <= pipeline && b.sram_reads == cut.sram_reads && b.sram_writes == cut.sram_writes &&
                b.usb.words == cut.usb_words + finish,
            name + text(": no SRAM access in reset and no usb word beyond the %llu owed of the record on the pins "
                        "(%llu commands from before the assertion completed, then %llu reads, %llu writes, %llu "
                        "words)",
                        (unsigned long long)finish, (unsigned long long)cut.pipeline,
                        (unsigned long long)(b.sram_reads - cut.sram_reads),
                        (unsigned long long)(b.sram_writes - cut.sram_writes),
                        (unsigned long long)(b.usb.words - cut.usb_words)));
    if (lock)
        b.check(!b.usb.in_reset, name + ": usb_rst_n stays high through the loss of lock");
    else
        b.check(b.usb.in_reset, name + ": usb_rst_n low while the pin is low");

    // Release, and a read frame whose CS_n falls in the first core cycle after
    // the register reset ends
    b.top->release_watch = 1;
    uint64_t cycles = b.core_cycles;
    assert_source(b, source, false);
    uint64_t release_ps = b.now();
    b.wait_for([&] { return b.core_cycles >= cycles + 2; }, kUs, 100);
    b.run_ps(1000);
    std::printf("%s: CS_n falls %.1f ns after clk_core edge %llu of the release\n", name.c_str(),
                (b.now() - b.core_edge_ps) * 1e-3, (unsigned long long)(b.core_cycles - cycles));
    std::vector<uint32_t> first = read_burst(b, kId, 7);
    std::vector<uint32_t> want = {kIdValue, kVersionValue, 0, kAccClearing, 0, 0, cause};
    size_t differ = count_differ(name, kId, first, want);
    b.check(differ == 0, name + text(": frame in the first cycle reads ID to RESET_CAUSE as 0x%08x 0x%08x 0 0x%x 0 0 "
                                     "0x%x (%zu differ)", kIdValue, kVersionValue, kAccClearing, cause, differ));
    b.check(first[3] == kAccClearing,
            name + text(": STATUS 0x%08x, ACC_CLEARING alone: no job, no IRQ, both slots not valid", first[3]));
    b.check(first[6] == cause, name + text(": RESET_CAUSE reads 0x%08x, %s", first[6],
                                           lock ? "LOCK_LOSS and not PIN" : "PIN and not LOCK_LOSS"));

    // Every other register at its reset value, either before the next job (lock)
    // or while it runs (pin), so the job starts as early as firmware can start it
    auto check_resets = [&](uint32_t low, uint32_t high) {
        std::vector<uint32_t> words = read_burst(b, low, high - low + 1);
        int wrong = 0, checked = 0;
        uint32_t spoil = b.spoiled("reset") ? 1 : 0;
        for (const ResetValue& r : register_resets()) {
            if (r.address < low || r.address > high)
                continue;
            ++checked;
            uint32_t value = words[r.address - low];
            if (value != (r.value ^ spoil) && ++wrong <= 4)
                std::printf("%s: %s reads 0x%08x, resets to 0x%08x\n", name.c_str(), r.name, value, r.value);
        }
        b.check(wrong == 0, name + text(": %d registers from 0x%03x to 0x%03x at their reset values (%d differ)",
                                        checked, low, high, wrong));
    };
    auto check_zero = [&](uint32_t address, size_t count, const char* what) {
        std::vector<uint32_t> words = read_burst(b, address, count);
        size_t nonzero = count_differ(name, address, words, std::vector<uint32_t>(count, b.spoiled("reset") ? 1 : 0));
        b.check(nonzero == 0, name + text(": %s read 0 (%zu differ)", what, nonzero));
    };
    auto start_job = [&] {
        b.program(job.file.job);
        b.mark_valid(job.file.job.slot);
        b.top->release_watch = 0;
        b.write(kControl, kStart);
        std::printf("%s: START takes effect %.0f core cycles after the release\n", name.c_str(),
                    double(b.now() - b.spi_gap_ps - release_ps) / b.core_period_ps());
        uint32_t s = b.read(kStatus);
        b.check((s & kBusy) && !(s & kStartIgnored), name + text(": next job accepted, STATUS 0x%08x", s));
    };

    Expected expected = b.expect(job.file.job, job.snap, 0);
    size_t first_record = b.usb.records.size();
    size_t first_pass = b.scan.passes.size();
    if (lock) {
        check_resets(0x008, 0x025);
        check_zero(kTraceCtrl, 12, "TRACE_CTRL to TRACE_SENT");
        check_zero(kRateTable, 16, "rate table entry 0");
        check_zero(kRateTable + 16 * 15, 16, "rate table entry 15");
        start_job();
    } else {
        start_job();
        check_resets(0x010, 0x017);
        check_resets(0x024, 0x025);
        check_zero(kTraceCtrl, 12, "TRACE_CTRL to TRACE_SENT");
        check_zero(kRateTable + 14, 2, "rate table entry 0 words 14 and 15");
        check_zero(kRateTable + 16 * 15, 16, "rate table entry 15");
    }

    // Release order and the ports between the release and the job
    check_steps(b, name, kSteps, sizeof kSteps / sizeof kSteps[0]);
    check_steps(b, name, kAdcSteps, sizeof kAdcSteps / sizeof kAdcSteps[0]);
    bool quiet = b.release_edge[kStepClockLost] < 0 && b.release_edge[kStepClockLostIrq] < 0;
    b.check(quiet != b.spoiled("release"),
            name + ": no clock loss flagged with the ADC clock running");
    check_ports(b, name, 1);

    // The job matches the model, with sequence numbers from 0
    status = b.wait_job_end(b.job_timeout_ps(expected));
    b.check(status != 0xFFFFFFFFu && (status & 0xF7) == kDone,
            name + text(": next job ends DONE, STATUS 0x%08x", status));
    size_t more = b.spoiled("record") ? 1 : 0;
    bool arrived = b.wait_records(first_record + expected.records.size() + more, 20 * kMs);
    b.check(arrived, name + ": every record of the next job arrives");
    b.run_ps(2 * kUs);
    b.compare_records(name, first_record, expected.records);
    b.compare_grids(name, first_pass, expected);

    // Host side: the records before the cut are whole, and after a loss of
    // lock the one on the pins as well. The pin reset drops that one, and
    // nothing of the old job follows.
    size_t before = cut.records + (lock ? 1 : 0);
    size_t whole = 0;
    for (size_t k = 0; k < before && k < b.usb.records.size(); ++k)
        whole += b.usb.records[k].words == acq::encode_job_end(uint16_t(k), 0, acq::kStatusDone | (3 << 4), 0);
    if (b.spoiled("cut"))
        ++whole;
    b.check(cut.records >= 1 && cut.records < 3 && whole == before,
            name + text(": %zu job-end records with ERROR 3 whole before the %s, the rest lost", whole,
                        lock ? "loss of lock, the one on the pins finished" : "cut"));
    uint64_t bad = b.usb.bad_records - cut.bad_records;
    uint64_t dropped = b.usb.partial_dropped - cut.partial_dropped;
    if (b.spoiled("cut"))
        ++bad;
    if (lock)
        b.check(bad == 0 && dropped == 0,
                name + text(": the record on the pins is finished, none fails its checksum at the host (%llu "
                            "dropped on the checksum, %llu cut)", (unsigned long long)bad,
                            (unsigned long long)dropped));
    else
        b.check(bad + dropped == 1, name + text(": the cut record is dropped (%llu with the bridge chip's reset, "
                                                "%llu on the checksum)", (unsigned long long)dropped,
                                                (unsigned long long)bad));
    b.bridge.force_ready = false;
}

void test_lock_drop(Bench& b) { test_board_reset(b, Source::Lock); }
void test_pin_reset(Bench& b) { test_board_reset(b, Source::Pin); }

// RESET_CAUSE: set by its sources, kept through the reset it records, cleared by writing 1

void pulse(Bench& b, bool pin, bool lock) {
    if (lock)
        assert_source(b, Source::Lock, true);
    if (pin)
        assert_source(b, Source::Pin, true);
    b.run_ps(2 * kUs);
    if (lock)
        assert_source(b, Source::Lock, false);
    b.run_ps(kUs);
    if (pin)
        assert_source(b, Source::Pin, false);
    b.run_ps(2 * kUs);
}

void test_reset_cause(Bench& b) {
    const std::string name = "reset cause";
    const uint32_t both = kCausePin | kCauseLockLoss;
    uint32_t spoil = b.spoiled("cause") ? kCausePin : 0;
    auto expect = [&](uint32_t want, const std::string& what) {
        uint32_t value = b.read(kResetCause);
        b.check(value == (want ^ spoil), name + text(": %s, reads 0x%08x", what.c_str(), value));
    };

    expect(both, "power-up with the pin low until after lock sets PIN and LOCK_LOSS");
    b.write(kResetCause, 0);
    expect(both, "a write of 0 clears nothing");
    b.write(kResetCause, ~both);
    expect(both, "writes to bits 31:2 change nothing");
    b.write(kResetCause, kCausePin);
    expect(kCauseLockLoss, "writing 1 to PIN clears PIN alone");
    b.write(kResetCause, kCauseLockLoss);
    expect(0, "writing 1 to LOCK_LOSS clears it");

    b.write(kControl, kRstCore | kRstSram | kRstAdc | kRstUsb);
    expect(0, "software resets of every domain set no bit");
    b.write(kControl, 0);

    pulse(b, true, false);
    expect(kCausePin, "a pin reset sets PIN and not LOCK_LOSS, kept through the reset");
    b.write(kControl, kRstCore | kRstSram | kRstAdc | kRstUsb);
    b.write(kControl, 0);
    expect(kCausePin, "software resets of every domain leave PIN set");
    b.write(kResetCause, kCauseLockLoss);
    expect(kCausePin, "writing 1 to LOCK_LOSS leaves PIN");
    b.write(kResetCause, kCausePin);
    expect(0, "writing 1 to PIN clears it");

    pulse(b, false, true);
    expect(kCauseLockLoss, "a loss of lock sets LOCK_LOSS and not PIN, kept through the reset");
    b.write(kResetCause, both);
    expect(0, "writing 1 to both bits clears them");

    pulse(b, true, true);
    expect(both, "a loss of lock inside a pin reset sets both bits");
    b.write(kResetCause, both);
    expect(0, "cleared again");
    uint32_t id = b.read(kId);
    b.check((id == kIdValue) != b.spoiled("setup"),
            name + text(": register port answers after the resets, ID 0x%08x", id));
}

// usb_clk stopped in mid-stream until the record buffer is full and the job waits

std::vector<acq::TraceRecord> trace_of(const Bench& b, size_t first_word, bool parity, size_t& skipped) {
    std::vector<uint16_t> words(b.usb.stream.begin() + long(std::min(first_word, b.usb.stream.size())),
                                b.usb.stream.end());
    acq::HostParse parsed = acq::parse_host_stream(words, true);
    skipped = parsed.skipped;
    std::vector<acq::TraceRecord> out;
    for (const acq::TraceRecord& r : acq::trace_records(parsed))
        if (r.parity == parity)
            out.push_back(r);
    return out;
}

void test_usb_clk_stop(Bench& b) {
    const std::string name = "usb clock stop";
    const int kBadJobs = 61;
    b.usb.keep_stream = true;

    // First job's records and the job-end records of the bad jobs wait in the
    // bridge, 63 records in all, the first of them a candidate record
    JobRun first_job = load_job(b);
    acq::CaseFile second_file =
        b.load_case(b.option("case", "tests/cases/single_pass.case"), {"prns 9", "job_id 3"});
    Expected first = b.expect(first_job.file.job, first_job.snap, 0);
    size_t first_pass = b.scan.passes.size();
    b.bridge.force_busy = true;
    b.program(first_job.file.job);
    b.write(kControl, kStart);
    uint32_t status = b.wait_job_end(b.job_timeout_ps(first));
    bool setup = !b.spoiled("setup");
    b.check((status != 0xFFFFFFFFu && (status & 0xF7) == kDone) == setup,
            name + text(": first job ends DONE, STATUS 0x%08x", status));
    b.compare_grids(name + ", first job", first_pass, first);
    bad_jobs(b, name, kBadJobs);
    b.write(kIrqStatus, 0x3F);
    uint16_t sequence = uint16_t(first.records.size() + kBadJobs);
    Expected second = b.expect(second_file.job, first_job.snap, sequence);

    std::vector<std::vector<uint16_t>> want = first.records;
    for (int k = 0; k < kBadJobs; ++k)
        want.push_back(acq::encode_job_end(uint16_t(first.records.size() + k), first_job.file.job.job_id,
                                           acq::kStatusDone | (3 << 4), 0));
    want.insert(want.end(), second.records.begin(), second.records.end());
    if (b.spoiled("record"))
        want.push_back(want.back());

    // A single shot on lane 1's correlations of segment 1, block 5, triggered by the second job's start
    acq::TraceConfig shot;
    shot.source = acq::kTraceCorrelation;
    shot.lane = 1;
    shot.segment = 1;
    shot.block = 5;
    shot.trigger = acq::kTriggerEvent;
    shot.event = acq::kEventJobStart;
    acq::JobTraceOptions trace_options;
    trace_options.pass_limit = 1;
    acq::ShotOptions shot_options;
    shot_options.event_at = 0;
    acq::Shot want_shot =
        acq::build_shot(shot, acq::trace_job(second_file.job, first_job.snap, shot, trace_options).items.stream[1],
                        shot_options);
    b.check((want_shot.complete && want_shot.records.size() == size_t(acq::kTraceDepth)) == setup,
            name + text(": model shot complete with %zu records", want_shot.records.size()));
    acq::TraceRegisters registers = acq::trace_registers(shot);
    b.write_burst(kTraceSelect, {registers.select, registers.range, registers.pre, registers.threshold,
                                 registers.mask_lo, registers.mask_hi, registers.value_lo, registers.value_hi});
    b.write(kTraceCtrl, registers.ctrl | kTraceArm);

    uint32_t resent = b.read(kUsbResent), dropped = b.read(kUsbDropped);
    size_t first_word = b.usb.stream.size();
    b.program(second_file.job);
    b.write(kControl, kStart);
    uint64_t start = b.core_cycles;
    status = b.read(kStatus);
    b.check(((status & kBusy) && !(status & kStartIgnored)) == setup,
            name + text(": second job accepted, STATUS 0x%08x", status));

    // The bridge takes words, and usb_clk stops inside the first record
    b.bridge.force_busy = false;
    b.bridge.force_ready = true;
    b.wait_for([&] { size_t p = b.usb.partial_length(); return p >= 4 && p <= 8; }, 20 * kUs, 500);
    b.bridge.stopped = true;
    b.bridge.changes_while_stopped = 0;
    size_t partial = b.usb.partial_length();
    uint64_t words = b.usb.words;
    uint64_t stop_ps = b.now();
    b.check((b.usb.records.empty() && partial >= 4 && partial <= 8 && b.usb.stream.size() > first_word &&
             b.usb.stream[first_word] == 0xA5C1) == setup,
            name + text(": usb_clk stops after %zu words of the first candidate record", partial));

    // Held until well past the time the second job takes without the stop
    double job_cycles = double(second.passes.size()) * kPassCycles + 60000.0;
    b.wait_for([&] { return double(b.core_cycles - start) >= 1.4 * job_cycles; }, 200 * kMs, 10 * kUs);
    status = b.read(kStatus);
    uint32_t passes = b.read(kPassCount);
    uint32_t trace = b.read(kTraceStatus), lost = b.read(kTraceLost), sent = b.read(kTraceSent);
    std::printf("%s: %.0f core cycles into the second job, PASS_COUNT %u, STATUS 0x%08x, TRACE_STATUS 0x%08x, "
                "TRACE_LOST %u, TRACE_SENT %u\n", name.c_str(), double(b.core_cycles - start), passes, status, trace,
                lost, sent);
    b.check(status & kBusy, name + text(": second job still BUSY at 1.4 times its length, PASS_COUNT %u, STATUS 0x%08x",
                                        passes, status));
    // WAITING leaves out an entry that the framer has taken, whose record waits behind the candidates
    b.check((trace & (kShotArmed | kShotTriggered | kShotDone)) == kShotTriggered &&
                waiting(trace) + 1 >= uint32_t(acq::kTraceDepth) && waiting(trace) <= uint32_t(acq::kTraceDepth) &&
                lost == (b.spoiled("trace") ? 1u : 0u) && sent == 0,
            name + text(": the single shot is complete and keeps its entries (TRACE_STATUS 0x%08x, WAITING %u, "
                        "TRACE_LOST %u, TRACE_SENT %u)", trace, waiting(trace), lost, sent));
    uint64_t changes = b.bridge.changes_while_stopped + (b.spoiled("pins") ? 1 : 0);
    b.check(b.usb.words == words && changes == 0,
            name + text(": usb_d and usb_wr_n still while usb_clk is stopped (%llu words, %llu pin changes)",
                        (unsigned long long)(b.usb.words - words),
                        (unsigned long long)b.bridge.changes_while_stopped));

    // usb_clk runs again. TXE stays low, so that no refused word restarts the
    // stream and every trace record lost would be one lost to the stop.
    b.bridge.stopped = false;
    std::printf("%s: usb_clk stopped for %.3f ms\n", name.c_str(), (b.now() - stop_ps) * 1e-9);
    status = b.wait_job_end(b.job_timeout_ps(second));
    b.check((status != 0xFFFFFFFFu && (status & 0xF7) == kDone) == setup,
            name + text(": second job ends DONE, STATUS 0x%08x", status));
    bool arrived = b.wait_records(want.size(), 20 * kMs);
    b.check(arrived, name + ": every record arrives");
    bool drained = b.wait_for([&] { return (b.read(kTraceStatus) & kShotDone) != 0; }, 10 * kMs, 10 * kUs);
    b.run_ps(10 * kUs);
    b.compare_records(name, 0, want);
    uint64_t bad = b.usb.bad_records + (b.spoiled("cut") ? 1 : 0);
    b.check(b.usb.duplicates == 0 && bad == 0 && b.usb.partial_dropped == 0,
            name + text(": no record sent twice or cut (%llu again, %llu bad)", (unsigned long long)b.usb.duplicates,
                        (unsigned long long)b.usb.bad_records));
    b.compare_grids(name + ", second job", first_pass + first.passes.size(), second);
    uint32_t resent_now = b.read(kUsbResent), dropped_now = b.read(kUsbDropped);
    if (b.spoiled("counts"))
        ++resent;
    b.check(resent_now == resent && dropped_now == dropped,
            name + text(": USB_RESENT %u and USB_DROPPED %u unchanged", resent_now, dropped_now));

    size_t skipped = 0;
    std::vector<acq::TraceRecord> got = trace_of(b, first_word, false, skipped);
    if (b.spoiled("trace"))
        want_shot.records[100].entry ^= 1;
    size_t differ = 0;
    for (size_t i = 0; i < std::min(got.size(), want_shot.records.size()); ++i) {
        if (acq::encode_trace_record(got[i]) == acq::encode_trace_record(want_shot.records[i]))
            continue;
        if (++differ <= 3)
            std::printf("%s: trace record %zu index %u entry %016llx, model index %u entry %016llx\n", name.c_str(), i,
                        got[i].index, (unsigned long long)got[i].entry, want_shot.records[i].index,
                        (unsigned long long)want_shot.records[i].entry);
    }
    lost = b.read(kTraceLost);
    sent = b.read(kTraceSent);
    b.check(drained && skipped == 0 && got.size() == want_shot.records.size() && differ == 0,
            name + text(": shot done, %zu trace records equal the model's %zu (%zu differ, %zu words outside records)",
                        got.size(), want_shot.records.size(), differ, skipped));
    b.check(sent == uint32_t(acq::kTraceDepth) && lost == (b.spoiled("trace") ? 1u : 0u),
            name + text(": TRACE_SENT %u, TRACE_LOST %u", sent, lost));
    b.bridge.force_ready = false;
}

}  // namespace

bool run_board_test(Bench& b, const std::string& test) {
    const std::pair<const char*, void (*)(Bench&)> tests[] = {
        {"lock_drop", test_lock_drop},
        {"pin_reset", test_pin_reset},
        {"reset_cause", test_reset_cause},
        {"usb_clk_stop", test_usb_clk_stop},
    };
    for (const auto& entry : tests)
        if (test == entry.first) {
            entry.second(b);
            return true;
        }
    return false;
}

void check_port_rules(Bench& b, const std::string& name, bool after_release) {
    check_ports(b, name, after_release ? 1 : 0);
}

void check_lock_reset(Bench& b, const std::string& name, uint64_t sram_before, uint64_t fwd_before,
                      uint64_t swallowed_before, int microseconds) {
    check_clocks_in_reset(b, name, sram_before, fwd_before, swallowed_before, microseconds, b.unlock_mode);
    check_reset_watch(b, name, true);
}

void check_release_steps(Bench& b, const std::string& name, bool adc) {
    if (adc)
        check_steps(b, name, kAdcSteps, sizeof kAdcSteps / sizeof kAdcSteps[0]);
    else
        check_steps(b, name, kSteps, sizeof kSteps / sizeof kSteps[0]);
}

}  // namespace toptb

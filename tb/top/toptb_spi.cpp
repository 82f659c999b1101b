// Top-level tests of the SPI register port at the edges of its timing budget
#include "toptb_bench.h"

#include "Vtb_top.h"
#include "verilated.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <stdexcept>

namespace toptb {

namespace {

std::string format(const char* fmt, ...) {
    char text[512];
    va_list args;
    va_start(args, fmt);
    std::vsnprintf(text, sizeof text, fmt, args);
    va_end(args);
    return text;
}

constexpr uint32_t kIdValue = 0x41435131;
constexpr uint32_t kVersionValue = 0x00010400;

// The budget's MISO allowance (I/O timing budget, SPI register port): SCK
// trace, input path and synchronizer setup, output path, MISO trace and the
// master's setup. The simulated pins have none of these delays, so MISO must
// settle this long before each sampling edge.
constexpr uint64_t kMisoAllowancePs = 18600;

// Registers that keep all 32 bits
const uint32_t kSingles[] = {0x009, 0x00C, 0x00D, 0x011, 0x034, 0x038};

// One sweep: SPI times as the synchronizers see them. The swept phase to the
// core clock is that of the edge which comes lead before the first SCK rising
// edge of a frame, the first edge of the pair that the sweep tests.
struct Sweep {
    std::string name;
    uint64_t high;
    uint64_t low;
    uint64_t cs_setup;
    int64_t cs_hold;
    uint64_t gap;
    uint64_t miso_setup;
    int64_t lead;
};

struct SweepResult {
    std::vector<int> failing_phases;
    uint64_t least_ps = UINT64_MAX;
    uint64_t least_phase_ps = 0;
};

uint32_t pattern(const std::string& sweep, int phase, int word) {
    uint32_t h = 2166136261u;
    for (char c : sweep)
        h = (h ^ uint8_t(c)) * 16777619u;
    h = (h ^ uint32_t(phase)) * 16777619u;
    h = (h ^ uint32_t(word)) * 16777619u;
    return h ^ (h >> 15);
}

std::vector<uint32_t> read_words(Bench& b, uint32_t address, size_t count) {
    std::vector<uint8_t> out = {uint8_t(0x80 | ((address >> 8) & 0xF)), uint8_t(address & 0xFF), 0};
    out.resize(3 + 4 * count, 0);
    std::vector<uint8_t> in = b.spi_frame(out);
    std::vector<uint32_t> words(count);
    for (size_t n = 0; n < count; ++n)
        words[n] = (uint32_t(in[3 + 4 * n]) << 24) | (uint32_t(in[4 + 4 * n]) << 16) |
                   (uint32_t(in[5 + 4 * n]) << 8) | in[6 + 4 * n];
    return words;
}

void run_sweep(Bench& b, const Sweep& s, int phases) {
    uint64_t period = b.core_edge_period_ps;
    SweepResult result;
    b.spi_high_ps = s.high;
    b.spi_low_ps = s.low;
    b.spi_cs_setup_ps = s.cs_setup;
    b.spi_cs_hold_ps = s.cs_hold;
    b.spi_gap_ps = s.gap;
    b.spi_miso_setup_ps = s.miso_setup;
    b.spi_miso_checked = 0;
    b.spi_miso_late = 0;

    std::printf("%s: SCK high %.3f ns, low %.3f ns, CS_n setup %.3f ns, hold %.3f ns, gap %.3f ns, "
                "MISO setup %.3f ns, core period %llu ps\n",
                s.name.c_str(), s.high * 1e-3, s.low * 1e-3, s.cs_setup * 1e-3, s.cs_hold * 1e-3, s.gap * 1e-3,
                s.miso_setup * 1e-3, (unsigned long long)period);

    uint64_t frames = 0, misplaced = 0;
    for (int k = 0; k < phases; ++k) {
        uint64_t phase = uint64_t(k) * period / uint64_t(phases);
        int64_t shifted = (int64_t(phase) + s.lead) % int64_t(period);
        uint64_t rise_phase = uint64_t(shifted < 0 ? shifted + int64_t(period) : shifted);
        b.spi_miso_least_ps = UINT64_MAX;
        b.spi_align(rise_phase);

        int wrong = 0;
        std::string first_wrong;
        auto expect = [&](const std::string& what, uint32_t got, uint32_t want) {
            if (got == want)
                return;
            if (++wrong == 1)
                first_wrong = format(", first %s reads 0x%08x, expected 0x%08x", what.c_str(), got, want);
        };
        auto placed = [&] {
            ++frames;
            uint64_t wanted_phase = rise_phase + (b.spoiled("phase") ? 1 : 0);
            if (b.spi_first_rise_phase_ps != wanted_phase && ++misplaced <= 3)
                std::printf("%s: frame at phase %llu ps, expected %llu ps\n", s.name.c_str(),
                            (unsigned long long)b.spi_first_rise_phase_ps, (unsigned long long)wanted_phase);
        };

        // Write and read back one register
        uint32_t single = kSingles[k % 6];
        uint32_t value = pattern(s.name, k, 0);
        b.write(single, value);
        placed();
        expect(format("register 0x%03x", single), read_words(b, single, 1)[0], value);
        placed();

        // ID and VERSION in one frame
        std::vector<uint32_t> ids = read_words(b, 0x000, 2);
        placed();
        expect("ID", ids[0], kIdValue);
        expect("VERSION", ids[1], kVersionValue);

        // Three words in one frame, trace registers or a rate table entry
        uint32_t block = (k & 1) ? 0x100 + 16 * uint32_t((k / 2) % 16) + 5 : 0x035;
        std::vector<uint32_t> values = {pattern(s.name, k, 1), pattern(s.name, k, 2), pattern(s.name, k, 3)};
        b.write_burst(block, values);
        placed();
        std::vector<uint32_t> back = read_words(b, block, 3);
        placed();
        for (size_t n = 0; n < 3; ++n)
            expect(format("register 0x%03x", block + uint32_t(n)), back[n], values[n]);

        if (wrong)
            result.failing_phases.push_back(k);
        if (b.spi_miso_least_ps < result.least_ps) {
            result.least_ps = b.spi_miso_least_ps;
            result.least_phase_ps = phase;
        }
        b.check(wrong == 0, format("%s phase %d of %d (%llu ps): 5 frames, 7 words read as expected (%d wrong%s)",
                                   s.name.c_str(), k, phases, (unsigned long long)phase, wrong, first_wrong.c_str()));
    }

    // 192 read data bits a phase: one word, ID and VERSION, three words
    uint64_t wanted = uint64_t(phases) * 192 + (b.spoiled("miso") ? 1 : 0);
    std::string least = result.least_ps == UINT64_MAX ? "none" : format("%.3f ns", result.least_ps * 1e-3);
    b.check(b.spi_miso_late == 0 && b.spi_miso_checked == wanted,
            format("%s: MISO stable %.3f ns before each of %llu read data edges (%llu checked, %llu late, least %s "
                   "at phase %llu ps)",
                   s.name.c_str(), s.miso_setup * 1e-3, (unsigned long long)wanted,
                   (unsigned long long)b.spi_miso_checked, (unsigned long long)b.spi_miso_late, least.c_str(),
                   (unsigned long long)result.least_phase_ps));
    b.check(misplaced == 0, format("%s: each of %llu frames at its SCK phase, back to back (%llu misplaced)",
                                   s.name.c_str(), (unsigned long long)frames, (unsigned long long)misplaced));
    if (!result.failing_phases.empty()) {
        std::string list;
        for (int k : result.failing_phases)
            list += " " + std::to_string(k);
        std::printf("%s: phases with wrong reads:%s\n", s.name.c_str(), list.c_str());
    }
    b.spi_miso_setup_ps = 0;
}

// irq_n after the last SCK rising edge of a write to IRQ_ENABLE or IRQ_STATUS
void check_irq_delay(Bench& b, const std::string& what, int wanted_irq_n) {
    uint64_t period = b.core_edge_period_ps;
    uint64_t rise = b.spi_last_rise_ps;
    uint64_t deadline = rise + 20 * period;
    bool late_start = (b.top->irq_n & 1) == wanted_irq_n;
    while (!late_start && (b.top->irq_n & 1) != wanted_irq_n && b.now() < deadline)
        b.run_until(std::min(deadline, b.top->nextTimeSlot()));
    uint64_t delay = b.now() - rise;

    // The write lands 2 cycles after the first core edge that sees SCK high,
    // IRQ_* on the next control phase and irq_n on the one after
    uint64_t low = 5 * period, high = 7 * period;
    if (b.spoiled("irq")) {
        low = 3 * period;
        high = 5 * period;
    }
    bool ok = !late_start && (b.top->irq_n & 1) == wanted_irq_n && delay > low && delay <= high;
    b.check(ok, format("irq: %s, irq_n %s %.3f ns (%.2f core cycles) after the last SCK rising edge, "
                       "expected more than %.0f and at most %.0f cycles",
                       what.c_str(), wanted_irq_n ? "rises" : "falls", delay * 1e-3, double(delay) / double(period),
                       double(low) / double(period), double(high) / double(period)));
}

void test_spi(Bench& b, const std::string& test) {
    uint64_t period = b.core_edge_period_ps;
    if (period == 0)
        throw std::runtime_error("core clock not running");
    uint64_t step = uint64_t(b.option_int("spi_step_ps", 100));
    int phases = int(b.option_int("spi_phases", 64));
    uint64_t sck = 8 * period;

    // Shortest SCK high time at the synchronizers (MOSI changes with the
    // falling edge), shortest CS_n setup and gap, no CS_n hold
    Sweep high = {"spi high", period, sck - period, period, 0, period, kMisoAllowancePs, 0};

    // Shortest SCK low time, reads and writes alike. The CS_n hold keeps each
    // frame a whole number of core cycles long, so all frames of a phase keep it.
    uint64_t low_time = period;
    Sweep low = {"spi low", sck - low_time, low_time, period, 0, period, kMisoAllowancePs, 0};
    low.cs_hold = int64_t((period - (low.high % period)) % period);
    low.lead = -int64_t(low.high);

    // One step outside the budget, the other times moved to keep the phase
    std::vector<Sweep> sweeps;
    if (test == "spi_timing") {
        sweeps = {high, low};
    } else if (test == "spi_outside_high") {
        high.name = "spi outside high";
        high.high = period - step;
        high.low = sck - high.high;
        high.cs_hold = int64_t(step);
        sweeps = {high};
    } else if (test == "spi_outside_low") {
        low.name = "spi outside low";
        low.low = period - step;
        low.high = sck - low.low;
        low.cs_hold = int64_t((period - (low.high % period)) % period);
        low.lead = -int64_t(low.high);
        sweeps = {low};
    } else if (test == "spi_outside_setup") {
        high.name = "spi outside setup";
        high.cs_setup = period - step;
        high.gap = period + step;
        high.lead = int64_t(high.cs_setup);
        sweeps = {high};
    } else if (test == "spi_outside_hold") {
        high.name = "spi outside hold";
        high.cs_hold = -int64_t(step);
        high.gap = period + step;
        sweeps = {high};
    } else if (test == "spi_outside_gap") {
        high.name = "spi outside gap";
        high.gap = period - step;
        high.cs_setup = period + step;
        high.lead = int64_t(high.cs_setup + high.gap);
        sweeps = {high};
    }

    for (const Sweep& s : sweeps)
        run_sweep(b, s, phases);
    if (test != "spi_timing")
        return;

    // Interrupt pin: a lost ADC clock sets IRQ_STATUS bit 1, then the enable
    // and the clear are written at the shortest SCK high time
    b.spi_high_ps = high.high;
    b.spi_low_ps = high.low;
    b.spi_cs_setup_ps = high.cs_setup;
    b.spi_cs_hold_ps = high.cs_hold;
    b.spi_gap_ps = high.gap;
    b.write(kIrqEnable, 0);
    b.write(kIrqStatus, 0x3F);
    uint64_t stops = b.adc.stops;
    b.adc.stop(10000000);
    b.wait_for([&] { return b.adc.stops > stops; }, 2000000, 10000);
    b.run_ps(20000000);
    uint32_t raised = b.read(kIrqStatus);
    uint32_t wanted = b.spoiled("irq_source") ? kIrqJobDone : kIrqClockLost;
    b.check((raised & wanted) && (b.top->irq_n & 1),
            format("irq: ADC clock stop sets IRQ_STATUS bit 1 (0x%02x) with irq_n high while disabled", raised));
    b.spi_align(0);
    b.write(kIrqEnable, kIrqClockLost);
    check_irq_delay(b, "IRQ_ENABLE bit 1 written", 0);
    b.spi_align(period / 2);
    b.write(kIrqStatus, kIrqClockLost);
    check_irq_delay(b, "IRQ_STATUS bit 1 cleared", 1);
    b.write(kIrqEnable, 0);
}

}  // namespace

bool run_spi_test(Bench& b, const std::string& test) {
    static const char* const tests[] = {"spi_timing",        "spi_outside_high", "spi_outside_low",
                                        "spi_outside_setup", "spi_outside_hold", "spi_outside_gap"};
    for (const char* name : tests)
        if (test == name) {
            test_spi(b, test);
            return true;
        }
    return false;
}

}  // namespace toptb

// Top-level testbench: simulation control, pin models and checks
#include "toptb_bench.h"

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "verilated.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <fstream>
#include <stdexcept>
#include <sys/stat.h>

namespace toptb {

Bench* bench = nullptr;

namespace {

std::string format(const char* fmt, ...) {
    char text[512];
    va_list args;
    va_start(args, fmt);
    std::vsnprintf(text, sizeof text, fmt, args);
    va_end(args);
    return text;
}

uint16_t word_sum(const std::vector<uint16_t>& words) {
    uint16_t sum = 0;
    for (uint16_t w : words)
        sum = uint16_t(sum + w);
    return sum;
}

}  // namespace

// USB monitor

void UsbMonitor::word(uint16_t data, int be, uint64_t time_ps) {
    ++words;
    last_word_ps = time_ps;
    if (refusal_open_ && data == refused_data_) {
        refusal_open_ = false;
    } else if (refusal_open_) {
        if (!out_of_order++)
            first_out_of_order_ps = time_ps;
        passed_refusal_ = true;
    }
    if (keep_stream) {
        stream.push_back(data);
        stream_ps.push_back(time_ps);
    }
    if (trace)
        std::printf("%.3f us: usb word 0x%04x\n", time_ps * 1e-6, data);
    if (release_ps && !first_word_after_release_ps)
        first_word_after_release_ps = time_ps;
    if (in_reset) {
        ++words_in_reset;
        errors.push_back(format("word 0x%04x written while the bridge is in reset", data));
    }
    if (be != 3)
        errors.push_back(format("usb_be = %d on a write, expected 3", be));
    frame(data, time_ps);
}

void UsbMonitor::frame(uint16_t data, uint64_t time_ps) {
    bool header = data == 0xA5C1 || data == 0xA5C2 || data == 0xA5C3;
    if (partial_.empty() && !header) {
        if (!resync_ && !after_refusal_)
            errors.push_back(format("word 0x%04x outside a record at %.3f us", data, time_ps * 1e-6));
        return;
    }
    partial_.push_back(data);
    size_t length = partial_[0] == 0xA5C1 ? 12 : partial_[0] == 0xA5C3 ? 8 : 6;
    if (partial_.size() == length)
        complete(time_ps);
}

void UsbMonitor::complete(uint64_t time_ps) {
    std::vector<uint16_t> words_of_record;
    words_of_record.swap(partial_);
    const std::vector<uint16_t>& w = words_of_record;
    uint16_t sequence = w[1];

    // A record that fails its checksum is dropped, as the host does; the bridge
    // sends it again whole, and a record that never arrives intact shows up as a
    // gap in the sequence numbers or a missing record in the comparison.
    if (word_sum(w) != 0) {
        ++bad_records;
        if (trace)
            std::printf("%.3f us: record %u dropped, checksum leaves 0x%04x\n", time_ps * 1e-6, sequence,
                        word_sum(w));

        // A record cut on the wire runs into the next one, so the scan resumes at
        // the word after the failed header, as the host does
        resync_ = true;
        for (size_t k = 1; k < w.size(); ++k)
            frame(w[k], time_ps);
        return;
    }
    resync_ = false;
    after_refusal_ = false;
    if (w[0] == 0xA5C3) {
        ++trace_records;
        return;
    }
    if (w[0] == 0xA5C1) {
        int prn = w[2] & 0x3F;
        int frac = int(w[6] & 0x1FF);
        if (frac & 0x100)
            frac -= 0x200;
        if (w[2] & 0xC0)
            errors.push_back(format("record %u: word 2 bits 7:6 set", sequence));
        if (prn < 1 || prn > 32)
            errors.push_back(format("record %u: PRN %d out of range", sequence, prn));
        if ((w[3] >> 12) > 3)
            errors.push_back(format("record %u: rank %d above 3", sequence, w[3] >> 12));
        if (w[5] & 0xF800)
            errors.push_back(format("record %u: word 5 bits 15:11 set", sequence));
        if (frac < -128 || frac > 128)
            errors.push_back(format("record %u: frac %d outside -128..128", sequence, frac));
        if (w[7] & 0xFCFC)
            errors.push_back(format("record %u: word 7 reserved bits set (0x%04x)", sequence, w[7]));
    }

    auto earlier = seen_.find(sequence);
    if (earlier != seen_.end()) {
        if (earlier->second != w)
            errors.push_back(format("record %u sent again with different contents", sequence));
        ++duplicates;
        return;
    }
    if (sequence != uint16_t(next_sequence_))
        errors.push_back(format("record sequence %u, expected %u", sequence, unsigned(uint16_t(next_sequence_))));
    seen_[sequence] = w;
    next_sequence_ = sequence + 1;
    records.push_back({sequence, w, time_ps});
    if (records.size() == restart_at_) {
        restart_at_ = SIZE_MAX;
        restart_sequence();
    }
}

// A word that the chip takes after refusing an earlier one restarts the stream, and
// the words taken out of order lie outside any record until the next good one
void UsbMonitor::refused(uint16_t data) {
    ++refused_words;
    last_refused = data;
    after_refusal_ = true;
    // The first refused word stays the one owed until it is driven again. Once a
    // word has been taken past it, the next refusal starts a new count.
    if (!refusal_open_ || passed_refusal_) {
        refusal_open_ = true;
        passed_refusal_ = false;
        refused_data_ = data;
    }
}

void UsbMonitor::reset(bool asserted, uint64_t time_ps) {
    if (!asserted && in_reset) {
        release_ps = time_ps;
        first_word_after_release_ps = 0;
    }
    // A word refused before a usb reset may belong to a trace record that the reset drops
    if (asserted)
        refusal_open_ = false;
    if (asserted && !in_reset && keep_stream)
        chip_resets.push_back(stream.size());
    if (asserted && !partial_.empty()) {
        ++partial_dropped;
        partial_.clear();
    }
    in_reset = asserted;
}

void UsbMonitor::restart_sequence() {
    seen_.clear();
    next_sequence_ = 0;
}

size_t UsbMonitor::owed() const {
    if (partial_.empty())
        return 0;
    size_t length = partial_[0] == 0xA5C1 ? 12 : partial_[0] == 0xA5C3 ? 8 : 6;
    return length - partial_.size();
}

void UsbMonitor::restart_sequence_after_finish() {
    if (!partial_.empty() && partial_[0] != 0xA5C3)
        restart_sequence_after(records.size() + 1);
    else
        restart_sequence();
}

void UsbMonitor::restart_sequence_after(size_t count) {
    if (records.size() >= count)
        restart_sequence();
    else
        restart_at_ = count;
}

// usb_clk and usb_txe_n

void UsbBridgeTiming::configure(uint64_t seed, int drift_ppm, int drift_period_us) {
    random_.seed(seed);
    random_on_ = seed != 0;
    drift_ = drift_ppm * 1e-6;
    drift_period_ps_ = drift_period_us * 1e6;
    phase_ = std::uniform_real_distribution<double>(0, 2 * M_PI)(random_);
}

int UsbBridgeTiming::half_period_ps(uint64_t now_ps) {
    double period = 15000.0 * (1.0 + drift_ * std::sin(2 * M_PI * double(now_ps) / drift_period_ps_ + phase_));
    return int(std::lround(period / 2));
}

void UsbBridgeTiming::configure_fifo(uint64_t seed, int depth, double drain) {
    fifo_random_.seed(seed);
    fifo_depth = depth;
    fifo_drain_ = drain;
    fifo_level = 0;
}

void UsbBridgeTiming::taken() {
    ++taken_;
    if (budget > 0)
        --budget;
}

int UsbBridgeTiming::txe_n(bool in_reset) {
    ++cycles;
    int taken = taken_;
    taken_ = 0;
    if (in_reset || force_busy || budget == 0) {
        ++busy_cycles;
        return 1;
    }

    // Chip FIFO: the word taken at this edge goes in, then the host may take one out
    if (fifo_depth > 0) {
        fifo_level += taken;
        if (fifo_level > 0 && std::bernoulli_distribution(fifo_drain_)(fifo_random_))
            --fifo_level;
        bool full = fifo_level >= fifo_depth;
        if (full) {
            ++busy_cycles;
            ++fifo_full_cycles;
        }
        return full ? 1 : 0;
    }
    if (force_ready || !random_on_)
        return 0;
    if (run_left_ == 0) {
        busy_ = !busy_;
        std::uniform_int_distribution<int> one_in(0, 255);
        if (busy_ && one_in(random_) == 0)
            run_left_ = std::uniform_int_distribution<uint64_t>(2000, 20000)(random_);
        else if (busy_)
            run_left_ = 1 + std::geometric_distribution<uint64_t>(1.0 / 6)(random_);
        else
            run_left_ = 1 + std::geometric_distribution<uint64_t>(1.0 / 40)(random_);
        busy_run_ = 0;
    }
    --run_left_;
    if (busy_) {
        ++busy_cycles;
        if (++busy_run_ > longest_busy)
            longest_busy = busy_run_;
    }
    return busy_ ? 1 : 0;
}

// Host parser

HostStream host_parse(const std::vector<uint16_t>& stream, size_t from, const std::vector<size_t>& resets) {
    HostStream parsed;
    size_t i = from;
    while (i < stream.size()) {
        size_t end = stream.size();
        for (size_t r : resets)
            if (r > i)
                end = std::min(end, r);
        uint16_t w = stream[i];
        size_t length = w == 0xA5C1 ? 12 : w == 0xA5C2 ? 6 : w == 0xA5C3 ? 8 : 0;
        if (!length) {
            ++parsed.outside;
            ++i;
            continue;
        }
        uint16_t sum = 0;
        for (size_t k = 0; k < length && i + k < end; ++k)
            sum = uint16_t(sum + stream[i + k]);
        if (i + length > end || sum != 0) {
            parsed.failed.push_back(i);
            ++parsed.outside;
            ++i;
            continue;
        }
        parsed.records.push_back({i, std::vector<uint16_t>(stream.begin() + long(i), stream.begin() + long(i + length))});
        i += length;
    }
    return parsed;
}

// ADC pins

void AdcPins::configure(double offset_ppm, double wander_ppm, double wander_period_us, uint64_t seed) {
    offset_ = offset_ppm * 1e-6;
    wander_ = wander_ppm * 1e-6;
    wander_period_ps_ = wander_period_us * 1e6;
    std::mt19937_64 random(seed);
    phase_ = std::uniform_real_distribution<double>(0, 2 * M_PI)(random);
}

double AdcPins::period_ps(uint64_t now_ps) const {
    double drift = offset_ + wander_ * std::sin(2 * M_PI * double(now_ps) / wander_period_ps_ + phase_);
    return 1e12 / (acq::kAdcRate * (1.0 + drift));
}

int64_t AdcPins::high_ps(uint64_t now_ps) {
    if (edges > 0) {
        double interval = double(now_ps - last_rise_ps);
        if (in_stop_) {
            stop_end_ps = now_ps;
        } else {
            shortest_ps = std::min(shortest_ps, interval);
            longest_ps = std::max(longest_ps, interval);
        }
    }
    in_stop_ = false;
    ++edges;
    last_rise_ps = now_ps;

    // Half periods are rounded to the picosecond around an exact time base
    if (std::fabs(ideal_ps_ - double(now_ps)) > 1.0)
        ideal_ps_ = double(now_ps);
    ideal_ps_ += period_ps(now_ps) / 2;
    high_now_ps_ = std::llround(ideal_ps_) - int64_t(now_ps);
    return high_now_ps_;
}

int64_t AdcPins::low_ps(uint64_t now_ps) {
    if (std::fabs(ideal_ps_ - double(now_ps)) > 1.0)
        ideal_ps_ = double(now_ps);
    if (stop_gap_ps_ != 0 && edges > 0) {
        int64_t low = std::max<int64_t>(int64_t(stop_gap_ps_) - high_now_ps_, 10000);
        stop_gap_ps_ = 0;
        in_stop_ = true;
        stop_start_ps = last_rise_ps;
        ++stops;
        ideal_ps_ = double(now_ps) + double(low);
        return low;
    }
    ideal_ps_ += period_ps(now_ps) / 2;
    return std::llround(ideal_ps_) - int64_t(now_ps);
}

uint32_t AdcPins::word(bool in_reset) {
    uint64_t n = 0;
    if (in_reset)
        count = 0;
    else
        n = ++count;
    acq::AdcWord w = acq::adc_sample(signal, n);
    return uint32_t(uint8_t(w.i)) | (uint32_t(uint8_t(w.q)) << 8) | (uint32_t(w.ovr & 3) << 16);
}

void AdcPins::stop(uint64_t gap_ps) { stop_gap_ps_ = gap_ps; }

// Scan monitor

void ScanMonitor::word(int row, int col, uint64_t low, uint32_t high, bool first, bool last, int dmax,
                       int dmin, uint64_t cycle) {
    if (first) {
        if (open_)
            errors.push_back(format("s_first at cycle %llu inside an open pass", (unsigned long long)cycle));
        current_ = ScanPass();
        current_.grid.assign(acq::kRows * acq::kColumns, kUnscanned);
        open_ = true;
    }
    if (!open_) {
        if (errors.size() < 20)
            errors.push_back(format("scan word at cycle %llu outside a pass", (unsigned long long)cycle));
        return;
    }
    unsigned __int128 cells = (unsigned __int128)low | ((unsigned __int128)(high & 0xFF) << 64);
    for (int k = 0; k < 4; ++k) {
        int c = col + k;
        if (c >= acq::kColumns || row >= acq::kRows) {
            errors.push_back(format("scan word row %d column %d out of the window", row, c));
            continue;
        }
        uint32_t& cell = current_.grid[row * acq::kColumns + c];
        if (cell != kUnscanned)
            ++current_.rewritten;
        cell = uint32_t(cells >> (18 * k)) & 0x3FFFF;
    }
    ++current_.words;
    if (last) {
        current_.dmax = dmax;
        current_.dmin = dmin;
        current_.end_cycle = cycle;
        passes.push_back(std::move(current_));
        open_ = false;
    }
}

// Bench

Bench::Bench(int argc, char** argv) : context(new VerilatedContext) {
    bench = this;
    context->commandArgs(argc, argv);
    context->timeunit(-12);
    context->timeprecision(-12);
    top.reset(new Vtb_top(context.get(), "TOP"));

    std::mt19937_64 fill(uint64_t(option_int("sram_seed", 7)));
    sram.resize(1u << 19);
    for (uint64_t& word : sram)
        word = fill() & 0xFFFFFFFFFull;

    bridge.configure(uint64_t(option_int("txe_seed", 1)), int(option_int("usb_drift_ppm", 3000)),
                     int(option_int("usb_drift_period_us", 150)));
    usb.trace = option_int("usb_trace", 0) != 0;
    spoil = option("spoil");
    adc.configure(double(option_int("adc_ppm", 0)), double(option_int("adc_wander_ppm", 2000)),
                  double(option_int("adc_wander_us", 5000)), uint64_t(option_int("adc_seed", 3)));
    long long spi_khz = option_int("spi_khz", 6144);
    spi_half_ps = uint64_t(std::ceil(1e9 / (2.0 * double(spi_khz))));
    spi_high_ps = spi_low_ps = spi_cs_setup_ps = spi_half_ps;
    spi_cs_hold_ps = int64_t(spi_half_ps);
    spi_gap_ps = 4 * spi_half_ps;

    top->rst_n_pin = 0;
    top->spi_sck = 0;
    top->spi_cs_n = 1;
    top->spi_mosi = 0;
    top->mark_slot_valid = 0;
    top->lock_drop = 0;
    unlock_mode = int(option_int("unlock_mode", 0) & 3);
    top->unlock_mode = unlock_mode;
    top->release_watch = option_int("watch_release", 0) != 0;
    adc.held = option_int("adc_absent", 0) != 0;
    clear_release();
    top->eval();
}

void Bench::clear_release() {
    for (int& edge : release_edge)
        edge = -1;
}

uint64_t ResetWatch::total() const {
    uint64_t sum = 0;
    for (uint64_t c : changes)
        sum += c;
    return sum;
}

Bench::~Bench() {
    top->final();
    bench = nullptr;
}

std::string Bench::option(const std::string& name, const std::string& fallback) const {
    std::string match = context->commandArgsPlusMatch((name + "=").c_str());
    if (match.empty())
        return fallback;
    return match.substr(name.size() + 2);
}

long long Bench::option_int(const std::string& name, long long fallback) const {
    std::string text = option(name);
    if (text.empty())
        return fallback;
    return std::stoll(text, nullptr, 0);
}

void Bench::check(bool ok, const std::string& what) {
    if (ok)
        ++passed;
    else
        ++failed;
    std::printf("%s: %s\n", quiet ? (ok ? "selftest pass" : "selftest fail") : ok ? "PASS" : "FAIL", what.c_str());
    std::fflush(stdout);
}

uint64_t Bench::now() const { return context->time(); }

void Bench::run_until(uint64_t t) {
    while (!context->gotFinish()) {
        if (!top->eventsPending())
            throw std::runtime_error("simulation has no pending events");
        uint64_t next = top->nextTimeSlot();
        if (next > t)
            break;
        context->time(next);
        top->eval();
    }
    if (context->gotFinish())
        throw std::runtime_error("$finish called by the design");
    if (t > context->time())
        context->time(t);
}

void Bench::run_ps(uint64_t ps) { run_until(now() + ps); }

bool Bench::wait_for(const std::function<bool()>& condition, uint64_t timeout_ps, uint64_t poll_ps) {
    uint64_t end = now() + timeout_ps;
    while (!condition()) {
        if (now() >= end)
            return false;
        run_ps(poll_ps);
    }
    return true;
}

void Bench::board_reset() {
    top->rst_n_pin = 0;
    top->eval();
    run_ps(2000000);
    top->rst_n_pin = 1;
    top->eval();
    run_ps(option_int("lock_wait_ps", 30000000));
}

bool Bench::irq() const { return top->irq_n == 0; }

void Bench::drive_spi(int sck, int cs_n, int mosi) {
    top->spi_sck = sck;
    top->spi_cs_n = cs_n;
    top->spi_mosi = mosi;
    top->eval();
}

// With a MISO setup to check, every time slot is stepped so that the last
// MISO change before each sampling edge is seen
void Bench::run_spi(uint64_t ps) {
    uint64_t end = now() + ps;
    if (spi_miso_setup_ps == 0) {
        run_until(end);
        return;
    }
    while (true) {
        int miso = top->spi_miso & 1;
        if (miso != spi_miso_seen_) {
            spi_miso_seen_ = miso;
            spi_miso_change_ps_ = now();
        }
        if (now() >= end || !top->eventsPending())
            break;
        run_until(std::min(end, top->nextTimeSlot()));
    }
    if (now() < end)
        run_until(end);
}

void Bench::spi_align(uint64_t phase_ps) {
    if (core_edge_period_ps == 0)
        throw std::runtime_error("SCK phase asked for before the core clock runs");
    int64_t period = int64_t(core_edge_period_ps);
    int64_t first_rise = int64_t(core_edge_ps) + int64_t(phase_ps % core_edge_period_ps);
    int64_t earliest = int64_t(now()) + int64_t(spi_cs_setup_ps);
    if (first_rise < earliest)
        first_rise += (earliest - first_rise + period - 1) / period * period;
    run_spi(uint64_t(first_rise - earliest));
}

std::vector<uint8_t> Bench::spi_frame(const std::vector<uint8_t>& out) {
    std::vector<uint8_t> in(out.size(), 0);
    size_t bits = out.size() * 8;
    bool reading = !out.empty() && (out[0] & 0x80);
    auto bit_of = [&](size_t i) { return (out[i / 8] >> (7 - i % 8)) & 1; };
    drive_spi(0, 0, bit_of(0));
    run_spi(spi_cs_setup_ps);
    spi_first_rise_phase_ps = core_edge_period_ps ? (now() - core_edge_ps) % core_edge_period_ps : 0;
    uint64_t gap_left = spi_gap_ps;
    for (size_t i = 0; i < bits; ++i) {
        int miso = top->spi_miso & 1;
        in[i / 8] = uint8_t(in[i / 8] | (miso << (7 - i % 8)));

        // Read data from the first data byte on
        if (reading && i >= 24 && spi_miso_setup_ps > 0) {
            uint64_t stable = now() - spi_miso_change_ps_;
            ++spi_miso_checked;
            spi_miso_least_ps = std::min(spi_miso_least_ps, stable);
            if (stable < spi_miso_setup_ps)
                ++spi_miso_late;
        }

        drive_spi(1, 0, bit_of(i));
        spi_last_rise_ps = now();
        if (i == 15)
            address_end_count = adc.count;
        if (spi_bit_hook)
            spi_bit_hook(i);
        if (i + 1 == bits && spi_cs_hold_ps < 0) {
            // CS_n rises while SCK is still high, and the gap runs from there
            uint64_t early = uint64_t(-spi_cs_hold_ps);
            run_spi(spi_high_ps > early ? spi_high_ps - early : 0);
            drive_spi(1, 1, bit_of(i));
            run_spi(early);
            drive_spi(0, 1, 0);
            gap_left = spi_gap_ps > early ? spi_gap_ps - early : 0;
            break;
        }
        run_spi(spi_high_ps);
        drive_spi(0, 0, i + 1 < bits ? bit_of(i + 1) : 0);
        run_spi(i + 1 < bits ? spi_low_ps : uint64_t(spi_cs_hold_ps));
    }
    drive_spi(0, 1, 0);
    frame_end_count = adc.count;
    run_spi(gap_left);
    return in;
}

void Bench::write(uint32_t address, uint32_t value) {
    write_burst(address, {value});
    if (address == kControl)
        std::printf("%.3f us: CONTROL <- 0x%08x\n", now() * 1e-6, value);
}

void Bench::write_burst(uint32_t address, const std::vector<uint32_t>& values) {
    std::vector<uint8_t> out = {uint8_t((address >> 8) & 0xF), uint8_t(address & 0xFF)};
    for (uint32_t v : values)
        for (int shift = 24; shift >= 0; shift -= 8)
            out.push_back(uint8_t(v >> shift));
    spi_frame(out);
}

uint32_t Bench::read(uint32_t address) {
    std::vector<uint8_t> in =
        spi_frame({uint8_t(0x80 | ((address >> 8) & 0xF)), uint8_t(address & 0xFF), 0, 0, 0, 0, 0});
    return (uint32_t(in[3]) << 24) | (uint32_t(in[4]) << 16) | (uint32_t(in[5]) << 8) | in[6];
}

double Bench::core_period_ps() const { return 1e12 / 49.152e6; }

SramLoad Bench::load_now() const {
    SramLoad now = load;
    now.time_ps = this->now();
    now.core_cycles = core_cycles;
    now.edges = top->sram_edges;
    now.lane_wait[0] = top->lane_wait_0;
    now.lane_wait[1] = top->lane_wait_1;
    now.lane_wait_inner[0] = top->lane_wait_inner_0;
    now.lane_wait_inner[1] = top->lane_wait_inner_1;
    return now;
}

// In a loss of lock with the pin high, the bridge finishes the record on the
// USB pins and then goes idle at usb_clk edges. usb_d and usb_wr_n are
// excused while the host still waits for words of that record, for
// `settle_edges` usb_clk periods and the pads' delay after its last word, and
// for `loss_edges` periods and the pads' delay after the loss.
bool Bench::usb_finishing(uint64_t settle_edges, uint64_t loss_edges) {
    if (!top->lock_drop || !top->rst_n_pin || spoiled("excuse")) {
        lock_loss_ps = 0;
        return false;
    }
    if (!lock_loss_ps)
        lock_loss_ps = now();
    bool settling = now() <= usb.last_word_ps + settle_edges * 15100 + 5000;
    return usb.owed() > 0 || settling || now() <= lock_loss_ps + loss_edges * 15100 + 5000;
}

bool Bench::spoiled(const std::string& name) const {
    return ("," + spoil + ",").find("," + name + ",") != std::string::npos;
}

void Bench::arm(int slot) {
    capture_log[slot & 1] = CaptureLog();
    write(kCaptureCtrl, kArm | (uint32_t(slot & 1) << 1));
    arm_count = frame_end_count;
}

uint32_t Bench::wait_job_idle(uint64_t timeout_ps) {
    uint32_t status = 0;
    bool idle = wait_for([&] { return !((status = read(kStatus)) & kBusy); }, timeout_ps, 100000000);
    return idle ? status : 0xFFFFFFFFu;
}

int64_t Bench::find_first_sample(int slot, const acq::CaptureConfig& config, int64_t lo, int64_t hi, int words) {
    int64_t found = -1;
    uint32_t base = acq::kSlotWordBase[slot & 1];
    for (int64_t n = std::max<int64_t>(lo, 0); n <= hi; ++n) {
        std::vector<acq::AdcWord> samples = acq::adc_samples(adc.signal, uint64_t(n), size_t(8 * words + 3));
        std::vector<uint64_t> want = acq::pack_words(acq::capture_samples(samples, config, 0, 2 * words));
        bool same = true;
        for (int k = 0; k < words && same; ++k)
            same = sram[base + k] == want[k];
        if (same) {
            if (found >= 0)
                return -2;
            found = n;
        }
    }
    return found;
}

int Bench::compare_capture(const std::string& name, int slot, const acq::CaptureConfig& config, int64_t first,
                           int words) {
    if (first < 0 || words <= 0)
        return -1;
    std::vector<acq::AdcWord> samples = acq::adc_samples(adc.signal, uint64_t(first), size_t(8 * int64_t(words) + 3));
    std::vector<uint64_t> want = acq::pack_words(acq::capture_samples(samples, config, 0, 2 * words));
    if (spoiled("word"))
        want[size_t(words / 2)] ^= 1;
    uint32_t base = acq::kSlotWordBase[slot & 1];
    int differ = 0;
    for (int k = 0; k < words; ++k) {
        uint64_t have = sram[base + uint32_t(k)];
        if (have != want[size_t(k)] && ++differ <= 5)
            std::printf("%s: slot %d word %d holds %09llx, model %09llx\n", name.c_str(), slot & 1, k,
                        (unsigned long long)have, (unsigned long long)want[size_t(k)]);
    }
    return differ;
}

uint64_t Bench::read_stamp(int slot, bool& valid) {
    uint32_t low = read(kSlot0StampLo + 2 * uint32_t(slot & 1));
    uint32_t high = read(kSlot0StampHi + 2 * uint32_t(slot & 1));
    valid = (high >> 31) != 0;
    return (uint64_t(high & 0xFFFF) << 32) | low;
}

uint64_t Bench::read_sample_count(bool& valid) {
    uint32_t low = read(kSampleCountLo);
    uint32_t high = read(kSampleCountHi);
    valid = (high >> 31) != 0;
    return (uint64_t(high & 0xFFFF) << 32) | low;
}

void Bench::preload(int slot, const acq::Snapshot& snap) {
    for (int x = 0; x < acq::kSnapshotSamples; ++x) {
        uint32_t sample_address = uint32_t(slot) * 524288u + uint32_t(x);
        uint64_t& word = sram[sample_address >> 1];
        uint64_t half = uint64_t(uint8_t(snap[x].i)) | (uint64_t(uint8_t(snap[x].q)) << 8);
        if (sample_address & 1)
            word = (word & 0xFFFFull) | (half << 16);
        else
            word = (word & 0xFFFF0000ull) | half;
    }
}

bool Bench::mark_valid(int slot) {
    uint32_t valid = slot ? 0x200u : 0x100u;
    top->mark_slot_valid = uint8_t(1u << (slot & 1));
    top->eval();
    run_ps(100000);
    top->mark_slot_valid = 0;
    top->eval();
    bool done = (read(kStatus) & valid) != 0;
    check(done, format("backdoor sets SLOT%d_VALID", slot & 1));
    return done;
}

acq::CaseFile Bench::load_case(const std::string& path, const std::vector<std::string>& extra) {
    return acq::read_case(path, extra);
}

acq::Snapshot Bench::snapshot(const acq::CaseFile& file) { return acq::generate_snapshot(file.signal); }

Expected Bench::expect(const acq::JobConfig& job, const acq::Snapshot& snap, uint16_t first_sequence) {
    Expected expected;
    expected.job = acq::run_job(
        job, snap,
        [&](const acq::PassInfo& info, const uint32_t* grid, const acq::PassResult& result) {
            expected.passes.push_back({info, result, std::vector<uint32_t>(grid, grid + acq::kRows * acq::kColumns)});
        },
        first_sequence);
    const std::vector<uint16_t>& words = expected.job.records;
    for (size_t i = 0; i < words.size();) {
        size_t length = words[i] == 0xA5C1 ? 12 : 6;
        expected.records.emplace_back(words.begin() + i, words.begin() + std::min(words.size(), i + length));
        i += length;
    }
    return expected;
}

void Bench::program(const acq::JobConfig& job) {
    write(kJobConfig, uint32_t(job.slot & 1) | (uint32_t(job.job_id & 0xFF) << 8) |
                          (uint32_t(job.rates.size() & 0x1F) << 16));
    write(kPrnMask, job.prn_mask);
    write(kScale, (job.fscale & 0x7FF) | ((job.iscale & 0x7FF) << 16));
    write(kScale2, (job.rscale & 0x7FF) | (uint32_t(job.mshift & 0xF) << 16) | (uint32_t(job.pshift & 0x1F) << 24));
    write(kSigLane, uint32_t(job.sig_lane));
    write(kAlphaLane, uint32_t(job.alpha_lane));
    for (size_t r = 0; r < job.rates.size() && r < 16; ++r) {
        const acq::RateEntry& e = job.rates[r];
        write_burst(kRateTable + 16 * uint32_t(r),
                    {uint32_t(e.nwin) & 0xFFF, uint32_t(e.f0), uint32_t(uint64_t(e.f0) >> 32) & 0xFFFF,
                     uint32_t(e.fstep), uint32_t(uint64_t(e.fstep) >> 32) & 0xFFFF, uint32_t(e.chirp),
                     uint32_t(e.sig0), uint32_t(e.sigstep), uint32_t(e.alpha0), uint32_t(e.astep),
                     uint32_t(e.beta), uint32_t(e.kcol), uint32_t(e.jchirp), uint32_t(e.kjerk)});
    }
    write(kIrqEnable, 0x9);
}

uint64_t Bench::job_timeout_ps(const Expected& expected) const {
    // Pass time plus fill, replica and clear, with twice the margin for stalls
    double cycles = 60000.0 + double(expected.passes.size()) * (409600.0 + 60000.0) * 2.0;
    return uint64_t(cycles * core_period_ps() * double(option_int("timeout_scale", 1)));
}

uint32_t Bench::wait_job_end(uint64_t timeout_ps) {
    if (!wait_for([&] { return irq(); }, timeout_ps, 2000000))
        return 0xFFFFFFFFu;
    uint32_t status = read(kStatus);
    uint32_t raised = read(kIrqStatus);
    check(raised & 1, format("job-done IRQ raised at the job end (IRQ_STATUS 0x%x)", raised));
    write(kIrqStatus, 0xF);
    return status;
}

bool Bench::wait_records(size_t count, uint64_t timeout_ps) {
    return wait_for([&] { return usb.records.size() >= count; }, timeout_ps, 1000000);
}

void Bench::compare_records(const std::string& name, size_t first_record,
                            const std::vector<std::vector<uint16_t>>& want) {
    size_t got = usb.records.size() > first_record ? usb.records.size() - first_record : 0;
    check(got == want.size(), format("%s: %zu records received, model has %zu", name.c_str(), got, want.size()));
    int mismatched = 0;
    for (size_t i = 0; i < std::min(got, want.size()); ++i) {
        const std::vector<uint16_t>& have = usb.records[first_record + i].words;
        if (have != want[i]) {
            if (++mismatched <= 3) {
                std::string text = format("%s: record %zu differs:", name.c_str(), i);
                for (size_t k = 0; k < std::max(have.size(), want[i].size()); ++k)
                    text += format(" %04x/%04x", k < have.size() ? have[k] : 0, k < want[i].size() ? want[i][k] : 0);
                std::printf("%s\n", text.c_str());
            }
        }
    }
    check(mismatched == 0 && got == want.size(),
          format("%s: every record matches the model bit for bit (%d differ)", name.c_str(), mismatched));
}

void Bench::compare_grids(const std::string& name, size_t first_pass, const Expected& expected) {
    size_t got = scan.passes.size() > first_pass ? scan.passes.size() - first_pass : 0;
    check(got == expected.passes.size(),
          format("%s: %zu passes scanned, model has %zu", name.c_str(), got, expected.passes.size()));
    for (size_t p = 0; p < std::min(got, expected.passes.size()); ++p) {
        const ScanPass& have = scan.passes[first_pass + p];
        const ModelPass& want = expected.passes[p];
        int unscanned = 0, differ = 0;
        for (size_t i = 0; i < want.grid.size(); ++i) {
            if (have.grid[i] == kUnscanned) {
                ++unscanned;
            } else if (have.grid[i] != want.grid[i]) {
                if (++differ <= 5)
                    std::printf("%s: pass %zu row %zu col %zu: rtl %u model %u\n", name.c_str(), p, i / 32, i % 32,
                                have.grid[i], want.grid[i]);
            }
        }
        check(unscanned == 0 && have.rewritten == 0 && have.words == acq::kRows * acq::kColumns / 4,
              format("%s: pass %zu scan covers every cell once (%d words, %d unscanned, %d read twice)", name.c_str(),
                     p, have.words, unscanned, have.rewritten));
        check(differ == 0, format("%s: pass %zu grid matches the model (%d of 65536 cells differ)", name.c_str(), p,
                                  differ));
        check(have.dmax == want.info.dmax && have.dmin == want.info.dmin,
              format("%s: pass %zu dmax %d dmin %d, model %d %d", name.c_str(), p, have.dmax, have.dmin,
                     want.info.dmax, want.info.dmin));
    }
}

void Bench::report_skew(const std::string& name, size_t first_pass, size_t passes, bool expect_skew) {
    long long largest = 0;
    std::string text = name + ": lane 1 starts each pass this many core cycles after lane 0:";
    for (size_t p = first_pass; p < first_pass + passes; ++p) {
        if (p >= pass_start[0].size() || p >= pass_start[1].size()) {
            text += " ?";
            continue;
        }
        long long skew = (long long)pass_start[1][p] - (long long)pass_start[0][p];
        text += " " + std::to_string(skew);
        largest = std::max(largest, skew < 0 ? -skew : skew);
    }
    std::printf("%s\n", text.c_str());
    if (expect_skew)
        check(largest > 0, format("%s: lanes out of step (largest skew %lld core cycles)", name.c_str(), largest));
}

void Bench::dump(const std::string& directory, size_t first_record, size_t first_pass) const {
    mkdir(directory.c_str(), 0777);
    std::ofstream records(directory + "/records.txt");
    for (size_t i = first_record; i < usb.records.size(); ++i) {
        for (uint16_t w : usb.records[i].words)
            records << format("%04x ", w);
        records << "\n";
    }
    for (size_t p = first_pass; p < scan.passes.size(); ++p) {
        std::ofstream grid(directory + format("/grid_%zu.bin", p - first_pass), std::ios::binary);
        grid.write(reinterpret_cast<const char*>(scan.passes[p].grid.data()),
                   std::streamsize(scan.passes[p].grid.size() * sizeof(uint32_t)));
    }
}

void Bench::check_monitors(const std::string& name) {
    for (size_t i = 0; i < usb.errors.size() && i < 10; ++i)
        std::printf("%s: usb: %s\n", name.c_str(), usb.errors[i].c_str());
    check(usb.errors.empty(), format("%s: usb records well formed and in order (%zu errors)", name.c_str(),
                                     usb.errors.size()));
    for (size_t i = 0; i < scan.errors.size() && i < 10; ++i)
        std::printf("%s: scan: %s\n", name.c_str(), scan.errors[i].c_str());
    check(scan.errors.empty(), format("%s: scan stream well formed (%zu errors)", name.c_str(), scan.errors.size()));
    check(contention == 0, format("%s: no SRAM bus contention (%llu cycles)", name.c_str(),
                                  (unsigned long long)contention));
    check(lane_word_errors == 0, format("%s: every SRAM word delivered to the lanes matches memory (%llu words, %llu wrong)",
                                        name.c_str(), (unsigned long long)lane_words,
                                        (unsigned long long)lane_word_errors));
    check(sram_bad_pins == 0, format("%s: sram_cen_n and sram_zz held low (%llu violations)", name.c_str(),
                                     (unsigned long long)sram_bad_pins));
    for (size_t i = 0; i < events.size() && i < 10; ++i)
        std::printf("%s: %s\n", name.c_str(), events[i].c_str());
    check(events.empty(), format("%s: no pin protocol violations (%zu)", name.c_str(), events.size()));
}

}  // namespace toptb

using toptb::bench;

// DPI functions called from the SystemVerilog models

void toptb_core_tick() {
    if (!bench)
        return;
    ++bench->core_cycles;
    uint64_t edge = bench->now();
    if (bench->core_edge_ps != 0)
        bench->core_edge_period_ps = edge - bench->core_edge_ps;
    bench->core_edge_ps = edge;
}

void toptb_scan(int row, int col, long long cells_low, int cells_high, int first, int last, int dmax, int dmin) {
    if (bench)
        bench->scan.word(row, col, uint64_t(cells_low), uint32_t(cells_high), first != 0, last != 0, dmax, dmin,
                         bench->core_cycles);
}

long long toptb_sram_read(int address) {
    if (!bench)
        return 0;
    ++bench->sram_reads;
    ++bench->load.reads;
    bench->last_access_read = true;
    bench->last_access_edge = bench->top->sram_edges;
    return (long long)bench->sram[uint32_t(address) & 0x7FFFF];
}

void toptb_sram_write(int address, long long data, int bw_n) {
    if (!bench)
        return;
    ++bench->sram_writes;
    if ((uint32_t(address) & 0x7FFFF) < 262144)
        ++bench->sram_writes_slot0;

    uint64_t edge = bench->top->sram_edges;
    ++bench->load.writes;
    if (bench->last_access_read) {
        uint64_t gap = edge - bench->last_access_edge - 1;
        bench->load.idle_before_write += gap;
        ++bench->load.turns;
        ++bench->load.turn_gaps[std::min<uint64_t>(gap, 16)];
    }
    bench->last_access_read = false;
    bench->last_access_edge = edge;

    // Capture writes run from the slot's first word upwards
    uint32_t index = uint32_t(address) & 0x3FFFF;
    toptb::CaptureLog& log = bench->capture_log[(uint32_t(address) >> 18) & 1];
    if (index == 0) {
        if (log.words)
            ++log.restarts;
        log.words = 0;
        log.next = 0;
    }
    if (index != log.next && ++log.out_of_order <= 5)
        std::printf("sram: capture write to word %05x of slot %d, expected %05x at %.3f us\n", index,
                    (address >> 18) & 1, log.next, bench->now() * 1e-6);
    log.next = index + 1;
    ++log.words;
    log.last_write_ps = bench->now();
    uint64_t& word = bench->sram[uint32_t(address) & 0x7FFFF];
    for (int lane = 0; lane < 4; ++lane) {
        if ((bw_n >> lane) & 1)
            continue;
        uint64_t mask = (0xFFull << (8 * lane)) | (1ull << (32 + lane));
        word = (word & ~mask) | (uint64_t(data) & mask);
    }
}

void toptb_sram_event(int kind, int address) {
    if (!bench)
        return;
    if (kind == 0) {
        if (++bench->contention <= 5)
            std::printf("sram: bus contention at %.3f us\n", bench->now() * 1e-6);
    } else {
        ++bench->sram_bad_pins;
    }
    (void)address;
}

void toptb_lane_request(int lane, int word, int length) {
    if (!bench)
        return;
    std::vector<uint32_t>& expected = bench->lane_expected[lane & 1];
    for (int i = 0; i < length; ++i)
        expected.push_back(uint32_t(word + i) & 0x7FFFF);
}

void toptb_lane_data(int lane, long long data) {
    if (!bench)
        return;
    std::vector<uint32_t>& expected = bench->lane_expected[lane & 1];
    size_t& next = bench->lane_next[lane & 1];
    ++bench->lane_words;
    ++bench->load.lane_words;
    if (bench->load_armed) {
        toptb::SramLoad now = bench->load_now();
        if (!bench->load_started) {
            bench->load_first = now;
            bench->load_started = true;
        }
        bench->load_last = now;
    }
    if (next >= expected.size()) {
        if (++bench->lane_word_errors <= 5)
            std::printf("sram: lane %d got a word it did not request at %.3f us\n", lane, bench->now() * 1e-6);
        return;
    }
    uint32_t address = expected[next++];
    if (uint64_t(data) != bench->sram[address] && ++bench->lane_word_errors <= 5)
        std::printf("sram: lane %d word %05x reads %09llx, memory holds %09llx at %.3f us\n", lane, address,
                    (unsigned long long)data, (unsigned long long)bench->sram[address], bench->now() * 1e-6);
    if (next > 65536) {
        expected.erase(expected.begin(), expected.begin() + long(next));
        next = 0;
    }
}

void toptb_pass_start(int lane) {
    if (bench)
        bench->pass_start[lane & 1].push_back(bench->core_cycles);
}

void toptb_lane_flush() {
    if (!bench)
        return;
    for (int lane = 0; lane < 2; ++lane) {
        bench->lane_expected[lane].clear();
        bench->lane_next[lane] = 0;
    }
}

int toptb_usb_half_ps() { return bench ? bench->bridge.half_period_ps(bench->now()) : 7500; }

int toptb_usb_running() {
    if (!bench)
        return 1;
    if (bench->bridge.stopped)
        return 0;
    bench->bridge.last_toggle_ps = bench->now();
    return 1;
}

// The pads' output delay moves them 3.5 ns after the last edge
void toptb_usb_pins_changed() {
    if (bench && bench->bridge.stopped && bench->now() > bench->bridge.last_toggle_ps + 5000)
        ++bench->bridge.changes_while_stopped;
}

int toptb_usb_txe_n(int in_reset) { return bench ? bench->bridge.txe_n(in_reset != 0) : 1; }

void toptb_usb_word(int data, int be) {
    if (!bench)
        return;
    bench->bridge.taken();
    bench->usb.word(uint16_t(data), be, bench->now());
}

void toptb_usb_refused(int data) {
    if (bench)
        bench->usb.refused(uint16_t(data));
}

void toptb_usb_reset(int asserted) {
    if (bench)
        bench->usb.reset(asserted != 0, bench->now());
}

void toptb_usb_event(int kind) {
    if (!bench)
        return;
    static const char* const names[] = {"usb_wr_n low while usb_rst_n is low", "usb_rd_n or usb_oe_n low",
                                        "usb_wakeup_n low"};
    if (bench->events.size() < 100)
        bench->events.push_back(toptb::format("%s at %.3f us", names[kind & 3], bench->now() * 1e-6));
}

long long toptb_adc_high_ps() { return bench ? bench->adc.high_ps(bench->now()) : 61035; }

long long toptb_adc_low_ps() { return bench ? bench->adc.low_ps(bench->now()) : 61035; }

int toptb_adc_word(int in_reset) { return bench ? int(bench->adc.word(in_reset != 0)) : 0; }

int toptb_adc_running() { return bench && bench->adc.held ? 0 : 1; }

void toptb_release_step(int step, int count) {
    if (bench && step >= 0 && step < toptb::kReleaseSteps && bench->release_edge[step] < 0)
        bench->release_edge[step] = count;
}

void toptb_port_sample(int after_release, int faults) {
    if (!bench)
        return;
    int phase = after_release ? 1 : 0;
    ++bench->ports.samples[phase];
    bool driven = bench->usb_finishing(2, toptb::kUsbDriveLossEdges);
    bool writing = bench->usb_finishing(1, 1);
    if (!phase && driven) {
        ++bench->ports.finishing;
        faults &= ~((1 << toptb::kRuleUsbD) | (writing ? 1 << toptb::kRuleUsbWr : 0));
    }
    for (int rule = 0; rule < toptb::kPortRules; ++rule)
        if ((faults >> rule) & 1)
            ++bench->ports.faults[phase][rule];
}

void toptb_cause_sample(int faults) {
    if (!bench)
        return;
    ++bench->reset_watch.cause_samples;
    if (faults)
        ++bench->reset_watch.cause_faults;
}

void toptb_reset_pin_change(int pin) {
    if (pin == toptb::kPinUsbD && bench && bench->usb_finishing(2, toptb::kUsbDriveLossEdges)) {
        bench->usb_drive_change_ps = bench->now() - bench->lock_loss_ps;
        return;
    }
    if (pin == toptb::kPinUsbWr && bench && bench->usb_finishing(1, 1))
        return;
    if (bench && pin >= 0 && pin < toptb::kResetPins)
        ++bench->reset_watch.changes[pin];
}

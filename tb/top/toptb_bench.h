// Top-level testbench: board models, register access and checking
#pragma once

#include "acq_capture.h"
#include "acq_model.h"
#include "jobfile.h"

#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

class VerilatedContext;
class Vtb_top;

namespace toptb {

// Register map
enum Register : uint32_t {
    kId = 0x000,
    kVersion = 0x001,
    kControl = 0x002,
    kStatus = 0x003,
    kIrqStatus = 0x004,
    kIrqEnable = 0x005,
    kResetCause = 0x006,
    kJobConfig = 0x008,
    kPrnMask = 0x009,
    kScale = 0x00A,
    kScale2 = 0x00B,
    kSigLane = 0x00C,
    kAlphaLane = 0x00D,
    kCaptureCtrl = 0x010,
    kIfFreq = 0x011,
    kCapShift = 0x012,
    kLossCycles = 0x013,
    kSlot0StampLo = 0x014,
    kSlot0StampHi = 0x015,
    kSlot1StampLo = 0x016,
    kSlot1StampHi = 0x017,
    kSampleCountLo = 0x018,
    kSampleCountHi = 0x019,
    kPassCount = 0x020,
    kStallLane0 = 0x021,
    kStallLane1 = 0x022,
    kTrackDrops = 0x023,
    kUsbDropped = 0x024,
    kUsbResent = 0x025,
    kRateTable = 0x100,
};

constexpr uint32_t kStart = 1u << 0;
constexpr uint32_t kStop = 1u << 1;
constexpr uint32_t kRstCore = 1u << 8;
constexpr uint32_t kRstSram = 1u << 9;
constexpr uint32_t kRstAdc = 1u << 10;
constexpr uint32_t kRstUsb = 1u << 11;

constexpr uint32_t kArm = 1u << 0;

constexpr uint32_t kBusy = 1u << 0;
constexpr uint32_t kDone = 1u << 1;
constexpr uint32_t kAborted = 1u << 2;
constexpr uint32_t kSlot0Valid = 1u << 8;
constexpr uint32_t kClockLost = 1u << 10;
constexpr uint32_t kCaptureActive = 1u << 11;
constexpr uint32_t kCfgWriteIgnored = 1u << 12;
constexpr uint32_t kAccClearing = 1u << 13;
constexpr uint32_t kCaptureRefused = 1u << 14;
constexpr uint32_t kStartIgnored = 1u << 15;
inline uint32_t status_error(uint32_t status) { return (status >> 4) & 0xF; }

constexpr uint32_t kCausePin = 1u << 0;
constexpr uint32_t kCauseLockLoss = 1u << 1;

constexpr uint32_t kIrqJobDone = 1u << 0;
constexpr uint32_t kIrqClockLost = 1u << 1;
constexpr uint32_t kIrqCaptureDone = 1u << 2;

// usb_clk edges after a loss of lock in which usb_d may stay driven with no
// word owed. The drive logic sees the stream down at the third edge at the
// latest, withdraws a refused first word at the fourth, and the tristate
// register follows at the fifth.
constexpr uint64_t kUsbDriveLossEdges = 5;

struct Record {
    uint16_t sequence = 0;
    std::vector<uint16_t> words;
    uint64_t time_ps = 0;
};

// USB bridge side: framing, checksum, sequence and re-sent records
class UsbMonitor {
public:
    void word(uint16_t data, int be, uint64_t time_ps);
    void reset(bool asserted, uint64_t time_ps);
    void restart_sequence();          // after a core reset or an sram abort
    std::vector<Record> records;      // unique records in arrival order
    std::vector<std::string> errors;
    uint64_t words = 0;
    uint64_t duplicates = 0;
    uint64_t bad_records = 0;         // failed the checksum and were dropped
    uint64_t partial_dropped = 0;
    bool in_reset = false;
    uint64_t words_in_reset = 0;
    bool trace = false;
    uint64_t release_ps = 0;
    uint64_t first_word_after_release_ps = 0;
    size_t partial_length() const { return partial_.size(); }
    size_t owed() const;              // words still to come of the record in progress
    uint64_t last_word_ps = 0;
    uint64_t trace_records = 0;       // good trace records, kept out of records
    bool keep_stream = false;         // every accepted word and its time, for the host parser
    std::vector<uint16_t> stream;
    std::vector<uint64_t> stream_ps;
    void refused(uint16_t data);      // the chip refused a word
    uint64_t refused_words = 0;
    uint64_t out_of_order = 0;        // words taken while an earlier refused word was not yet taken
    uint64_t first_out_of_order_ps = 0;
    void restart_sequence_after(size_t count);  // once `count` records are in, as after an sram abort
    std::vector<size_t> chip_resets;  // stream positions at which usb_rst_n fell, with keep_stream
    uint16_t last_refused = 0;
    void restart_sequence_after_finish();       // after the candidate-class record in progress, if any

private:
    void frame(uint16_t data, uint64_t time_ps);
    void complete(uint64_t time_ps);
    bool resync_ = false;
    bool after_refusal_ = false;
    bool refusal_open_ = false;
    bool passed_refusal_ = false;
    uint16_t refused_data_ = 0;
    size_t restart_at_ = SIZE_MAX;
    std::vector<uint16_t> partial_;
    std::map<uint16_t, std::vector<uint16_t>> seen_;
    int next_sequence_ = 0;
};

// usb_clk period and usb_txe_n pattern
class UsbBridgeTiming {
public:
    void configure(uint64_t seed, int drift_ppm, int drift_period_us);
    int half_period_ps(uint64_t now_ps);
    int txe_n(bool in_reset);
    bool force_ready = false;

    // Chip FIFO of `depth` words that its host drains by one word with the given
    // probability in each usb_clk cycle, on when depth is not 0
    void configure_fifo(uint64_t seed, int depth, double drain);
    void taken();
    long long budget = -1;            // words the chip takes before it reports full, -1 for no limit
    int fifo_depth = 0;
    int fifo_level = 0;
    uint64_t fifo_full_cycles = 0;
    bool force_busy = false;
    bool stopped = false;             // usb_clk held at its level
    uint64_t last_toggle_ps = 0;
    uint64_t changes_while_stopped = 0;
    uint64_t busy_cycles = 0;
    uint64_t cycles = 0;
    uint64_t longest_busy = 0;

private:
    std::mt19937_64 random_;
    bool random_on_ = true;
    bool busy_ = false;
    uint64_t run_left_ = 0;
    uint64_t busy_run_ = 0;
    double drift_ = 0.002;
    double drift_period_ps_ = 200e6;
    double phase_ = 0;
    std::mt19937_64 fifo_random_;
    double fifo_drain_ = 0.5;
    int taken_ = 0;
};

// Host parser of the interface: a header word starts a record of its type's
// length, accepted when the 16-bit sum is zero, and the scan resumes at the
// word after a header that fails. A bridge chip reset at one of `resets` (the
// first word after it) discards the words before it that are not yet in a
// record, and the scan starts anew there.
struct HostRecord {
    size_t offset = 0;
    std::vector<uint16_t> words;
};

struct HostStream {
    std::vector<HostRecord> records;
    std::vector<size_t> failed;       // headers whose record failed, or ran past the last word or a chip reset
    size_t outside = 0;               // words in no accepted record
};

HostStream host_parse(const std::vector<uint16_t>& stream, size_t from, const std::vector<size_t>& resets = {});

// ADC at the pins. The clock runs at 8.192 MHz with a static offset and a slow
// sinusoidal wander, both in ppm. Word n is the model's stimulus sample n,
// where n counts rising edges since the adc domain left reset exactly as the
// RTL's sample counter does: the counter is 0 at the first edge out of reset,
// and that edge takes the word the input registers caught on the edge before.
class AdcPins {
public:
    void configure(double offset_ppm, double wander_ppm, double wander_period_us, uint64_t seed);
    int64_t high_ps(uint64_t now_ps);
    int64_t low_ps(uint64_t now_ps);
    uint32_t word(bool in_reset);
    void stop(uint64_t gap_ps);       // the next rising-edge interval lasts gap_ps
    bool held = false;                // no edge at all until cleared
    double period_ps(uint64_t now_ps) const;

    acq::AdcSignal signal;
    uint64_t count = 0;               // the RTL's counter once the next rising edge is taken
    uint64_t edges = 0;
    uint64_t last_rise_ps = 0;
    uint64_t stop_start_ps = 0;       // last rising edge before the latest stop
    uint64_t stop_end_ps = 0;         // first rising edge after it
    uint64_t stops = 0;
    double shortest_ps = 1e30;        // healthy rising-edge intervals seen
    double longest_ps = 0;

private:
    double offset_ = 0;
    double wander_ = 0;
    double wander_period_ps_ = 5e9;
    double phase_ = 0;
    double ideal_ps_ = 0;
    uint64_t stop_gap_ps_ = 0;
    bool in_stop_ = false;
    int64_t high_now_ps_ = 0;
};

// SRAM bus use, counted from the SRAM model's accesses on the sram_clk edge count
struct SramLoad {
    uint64_t time_ps = 0;
    uint64_t core_cycles = 0;
    uint64_t edges = 0;
    uint64_t reads = 0;
    uint64_t writes = 0;
    uint64_t idle_before_write = 0;   // idle cycles between a read and the next write
    uint64_t turns = 0;
    uint64_t turn_gaps[17] = {};      // read-to-write switches by idle cycles, 16 and more last
    uint64_t lane_wait[2] = {0, 0};
    uint64_t lane_wait_inner[2] = {0, 0};
    uint64_t lane_words = 0;
};

// Capture writes seen by the SRAM model, per slot
struct CaptureLog {
    uint64_t words = 0;               // since the last write to the slot's first word
    uint32_t next = 0;
    uint64_t out_of_order = 0;
    uint64_t restarts = 0;
    uint64_t last_write_ps = 0;
};

// Accumulator scan stream, assembled into one grid per pass
struct ScanPass {
    std::vector<uint32_t> grid;       // row * 32 + col, kUnscanned where never read
    int dmax = 0;
    int dmin = 0;
    int words = 0;
    int rewritten = 0;
    uint64_t end_cycle = 0;
};
constexpr uint32_t kUnscanned = 0xFFFFFFFFu;

class ScanMonitor {
public:
    void word(int row, int col, uint64_t low, uint32_t high, bool first, bool last, int dmax, int dmin,
              uint64_t cycle);
    std::vector<ScanPass> passes;
    std::vector<std::string> errors;
    bool open() const { return open_; }

private:
    ScanPass current_;
    bool open_ = false;
};

// Release order after rst_async_n rises, as the wrapper reports it: the edge
// of each step, counted on the clock and from the reset given in the clock
// and reset plan
enum ReleaseStep {
    kStepRegs, kStepCore, kStepDatapath, kStepDivider, kStepClockLost, kStepClockLostIrq, kStepSweep,
    kStepClear, kStepSram, kStepSramCtrl, kStepSramOe, kStepUsb, kStepUsbStream, kStepUsbKeep,
    kStepUsbDriven, kStepAdc, kStepAdcFifoWrite, kStepAdcTagged, kStepAdcFifoRead, kReleaseSteps
};

// Port rules sampled on every sram_clk edge, in reset and after the release
enum PortRule {
    kRuleStrobes, kRuleOe, kRuleAddress, kRuleConstant, kRuleDq, kRuleUsbD, kRuleUsbWr, kRuleUsbStrobes,
    kRuleUsbReset, kRuleMiso, kRuleIrq, kRuleByteWrites, kPortRules
};

struct PortWatch {
    uint64_t samples[2] = {0, 0};
    uint64_t faults[2][kPortRules] = {};
    uint64_t finishing = 0;           // samples in a loss of lock with the USB pins excused
};

// Control outputs that change in reset once the presets have acted, and the
// RESET_CAUSE flop of each active source, sampled on a 10 ns grid in reset
enum ResetPin {
    kPinCe, kPinWe, kPinOe, kPinBw, kPinConstant, kPinDq, kPinUsbD, kPinUsbWr, kPinUsbStrobes, kPinMiso, kPinIrq,
    kPinAddress, kResetPins
};

struct ResetWatch {
    uint64_t changes[kResetPins] = {};
    uint64_t cause_samples = 0;
    uint64_t cause_faults = 0;
    uint64_t total() const;
};

struct ModelPass {
    acq::PassInfo info;
    acq::PassResult result;
    std::vector<uint32_t> grid;
};

struct Expected {
    acq::JobResult job;
    std::vector<ModelPass> passes;
    std::vector<std::vector<uint16_t>> records;
};

class Bench {
public:
    Bench(int argc, char** argv);
    ~Bench();

    // Results
    void check(bool ok, const std::string& what);
    int passed = 0;
    int failed = 0;
    bool quiet = false;

    // Time
    uint64_t now() const;
    void run_ps(uint64_t ps);
    void run_until(uint64_t t);
    bool wait_for(const std::function<bool()>& condition, uint64_t timeout_ps, uint64_t poll_ps = 1000000);
    uint64_t core_cycles = 0;
    double core_period_ps() const;

    // Board
    void board_reset();
    bool irq() const;

    // SPI master, mode 0. MOSI changes on the SCK falling edge and MISO is
    // taken just before the rising edge. Times are at the pins and follow
    // +spi_khz with a 50 % duty cycle unless a test sets them.
    std::vector<uint8_t> spi_frame(const std::vector<uint8_t>& out);
    std::function<void(size_t)> spi_bit_hook;   // after the SCK rising edge of each bit
    void spi_align(uint64_t phase_ps);
    void write(uint32_t address, uint32_t value);
    void write_burst(uint32_t address, const std::vector<uint32_t>& values);
    uint32_t read(uint32_t address);
    uint64_t spi_half_ps = 81381;
    uint64_t spi_high_ps = 81381;
    uint64_t spi_low_ps = 81381;
    uint64_t spi_cs_setup_ps = 81381;     // CS_n falling edge to the first SCK rising edge
    int64_t spi_cs_hold_ps = 81381;       // last SCK falling edge to CS_n rising, negative if before it
    uint64_t spi_gap_ps = 325524;         // CS_n high between frames
    uint64_t spi_miso_setup_ps = 0;       // MISO stable this long before each read data edge, 0 unchecked
    uint64_t spi_miso_checked = 0;
    uint64_t spi_miso_late = 0;
    uint64_t spi_miso_least_ps = UINT64_MAX;
    uint64_t spi_first_rise_phase_ps = 0; // of the last frame, after the core clock edge before it
    uint64_t spi_last_rise_ps = 0;
    uint64_t core_edge_ps = 0;
    uint64_t core_edge_period_ps = 0;

    // SRAM backdoor
    std::vector<uint64_t> sram;
    void preload(int slot, const acq::Snapshot& snap);
    bool mark_valid(int slot);
    uint64_t sram_reads = 0;
    uint64_t sram_writes = 0;
    uint64_t sram_writes_slot0 = 0;
    uint64_t contention = 0;
    uint64_t sram_bad_pins = 0;
    std::vector<uint32_t> lane_expected[2];
    size_t lane_next[2] = {0, 0};
    uint64_t lane_words = 0;
    uint64_t lane_word_errors = 0;
    std::vector<uint64_t> pass_start[2];
    CaptureLog capture_log[2];
    SramLoad load;                    // running totals
    SramLoad load_first, load_last;   // at the first and the latest lane word of the window
    bool load_armed = false;
    bool load_started = false;
    bool last_access_read = false;
    uint64_t last_access_edge = 0;
    SramLoad load_now() const;
    void report_skew(const std::string& name, size_t first_pass, size_t passes, bool expect_skew);

    // Job helpers
    acq::CaseFile load_case(const std::string& path, const std::vector<std::string>& extra = {});
    acq::Snapshot snapshot(const acq::CaseFile& file);
    Expected expect(const acq::JobConfig& job, const acq::Snapshot& snap, uint16_t first_sequence);
    void program(const acq::JobConfig& job);
    uint64_t job_timeout_ps(const Expected& expected) const;
    uint32_t wait_job_end(uint64_t timeout_ps);
    bool wait_records(size_t count, uint64_t timeout_ps);
    void compare_records(const std::string& name, size_t first_record,
                         const std::vector<std::vector<uint16_t>>& want);
    void compare_grids(const std::string& name, size_t first_pass, const Expected& expected);
    void dump(const std::string& directory, size_t first_record, size_t first_pass) const;
    void check_monitors(const std::string& name);

    // Capture helpers
    void arm(int slot);
    uint64_t arm_count = 0;           // ADC count when the ARM frame ends
    uint64_t frame_end_count = 0;
    uint64_t address_end_count = 0;   // ADC count when the last frame's address was complete
    bool wait_irq_bit(uint32_t bit, uint64_t timeout_ps, uint64_t poll_ps);
    uint32_t wait_job_idle(uint64_t timeout_ps);
    int64_t find_first_sample(int slot, const acq::CaptureConfig& config, int64_t lo, int64_t hi, int words = 16);
    int compare_capture(const std::string& name, int slot, const acq::CaptureConfig& config, int64_t first,
                        int words);
    uint64_t read_stamp(int slot, bool& valid);
    uint64_t read_sample_count(bool& valid);
    AdcPins adc;
    std::string spoil;                // +spoil=NAME,... plants wrong expectations, to see checks fail
    bool spoiled(const std::string& name) const;

    std::string option(const std::string& name, const std::string& fallback = "") const;
    long long option_int(const std::string& name, long long fallback) const;

    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vtb_top> top;
    UsbMonitor usb;
    UsbBridgeTiming bridge;
    int release_edge[kReleaseSteps];
    void clear_release();
    PortWatch ports;
    ResetWatch reset_watch;
    bool usb_finishing(uint64_t settle_edges, uint64_t loss_edges);
    uint64_t lock_loss_ps = 0;        // first look at the current loss of lock, 0 while locked
    uint64_t usb_drive_change_ps = 0; // last excused change of usb_d's drive, from the loss
    int unlock_mode = 0;
    ScanMonitor scan;
    std::vector<std::string> events;

private:
    void drive_spi(int sck, int cs_n, int mosi);
    void run_spi(uint64_t ps);
    int spi_miso_seen_ = -1;
    uint64_t spi_miso_change_ps_ = 0;
};

extern Bench* bench;

bool run_spi_test(Bench& b, const std::string& test);

// Reset values of the register map, apart from ID, VERSION, RESET_CAUSE,
// SAMPLE_COUNT, the trace registers and the rate table
struct ResetValue {
    uint32_t address;
    uint32_t value;
    const char* name;
};
const std::vector<ResetValue>& register_resets();

// Release order after rst_async_n rises, against the clock and reset plan: the
// core, sram and usb steps, or the adc steps once the ADC clock runs
void check_release_steps(Bench& b, const std::string& name, bool adc);

// sram_clk against the PLL's clk_fwd, the control outputs and RESET_CAUSE
// LOCK_LOSS, from the counts at the loss of lock to now
void check_lock_reset(Bench& b, const std::string& name, uint64_t sram_before, uint64_t fwd_before,
                      uint64_t swallowed_before, int microseconds);

// Port levels in reset or after the release (clock and reset plan), from the samples since Bench::ports was cleared
void check_port_rules(Bench& b, const std::string& name, bool after_release);

}  // namespace toptb

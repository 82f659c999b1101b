// Trace unit of the reference model: entries, item streams, shots and the host's record parser
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

#include "acq_model.h"

namespace acq {

// Sources, trigger kinds and event codes
constexpr int kTraceCapture = 0;
constexpr int kTraceCorrelation = 1;
constexpr int kTracePower = 2;
constexpr int kTraceUpdate = 3;
constexpr int kTraceEvent = 4;

constexpr int kTriggerRegister = 0;
constexpr int kTriggerEvent = 1;
constexpr int kTriggerMasked = 2;
constexpr int kTriggerMagnitude = 3;

constexpr int kEventJobStart = 1;
constexpr int kEventPassEnd = 2;
constexpr int kEventJobEnd = 3;
constexpr int kEventJobError = 4;
constexpr int kEventClockLost = 5;
constexpr int kEventClockBack = 6;
constexpr int kEventCaptureStart = 7;
constexpr int kEventCaptureEnd = 8;

constexpr int kTraceDepth = 2048;
constexpr int kTraceRecordWords = 8;
constexpr uint16_t kTraceHeader = 0xA5C3;

// TRACE_* fields as the unit takes them at ARM
struct TraceConfig {
    int source = 0;                                // 5 to 7 make no entries
    bool continuous = false;
    int trigger = kTriggerRegister;
    int event = 0;                                 // 0 or above 8 never fires
    int lane = 0;
    bool both_lanes = false;
    int segment = 0;
    bool any_segment = false;
    int block = 0;
    bool any_block = false;
    int first_row = 0;
    int last_row = 0;
    int pre = 0;                                   // 0 to 2047
    uint32_t threshold = 0;
    uint64_t mask = 0;
    uint64_t value = 0;
};

struct TraceRegisters {
    uint32_t ctrl = 0;                             // mode fields only, ARM, DISARM and FORCE clear
    uint32_t select = 0;
    uint32_t range = 0;
    uint32_t pre = 0;
    uint32_t threshold = 0;
    uint32_t mask_lo = 0;
    uint32_t mask_hi = 0;
    uint32_t value_lo = 0;
    uint32_t value_hi = 0;
};
TraceConfig trace_config(const TraceRegisters& registers);
TraceRegisters trace_registers(const TraceConfig& config);

// Entries, laid out as in the specification's entry table
uint64_t capture_entry(int slot, int x, uint64_t word);   // x even, word as pack_word makes it
uint64_t correlation_entry(int pass, int m, int j, int d, Iq corr);
uint64_t update_entry(int pass, int m, int lane, int row, int col, uint32_t u);
uint64_t event_entry(int code, int job_id, int pass, uint32_t argument);
uint32_t trace_compare_value(int source, uint64_t entry);
// Masked-equal and magnitude conditions; false for the register and event kinds
bool trace_condition(const TraceConfig& config, uint64_t entry);

// Selections of TRACE_SELECT and TRACE_RANGE
bool row_in_range(int row, int first_row, int last_row);
bool takes_correlation(const TraceConfig& config, int lane, int m, int j);
bool takes_power(const TraceConfig& config, int lane, int m);
bool takes_update(const TraceConfig& config, int lane, int row);

// Items of one source in the orders that do not depend on timing. Stream 0 and 1 are the two
// lanes for sources 1 to 3, the job events (1 to 4) and the capture events (5 to 8) for source 4,
// and source 0 uses stream 0 only.
struct TraceStreams {
    std::array<std::vector<uint64_t>, 2> stream;
};
int trace_stream_of(const TraceConfig& config, uint64_t entry);

// Items of one lane segment that the configuration selects, appended to out. Correlations are in
// production order (t = 2048 j + d), updates in the lane's output order with U from PSHIFT.
void correlation_items(const TraceConfig& config, int pass, int lane, int m, const std::vector<Iq>& corr,
                       std::vector<uint64_t>& out);
void update_items(const TraceConfig& config, int pass, int lane, int m, const std::vector<Update>& updates,
                  int pshift, std::vector<uint64_t>& out);
// Source-0 items of the words of a capture into slot, words[k] being the slot's word first_word + k
std::vector<uint64_t> capture_items(int slot, const std::vector<uint64_t>& words, int first_word = 0);

// One job through run_job, collecting the items of the configured source on the way: sources 1
// to 3 by lane, and for source 4 the job events 1 to 4 in stream 0. A job cut short by
// pass_limit has no job-end or job-error event.
struct JobTraceOptions {
    long pass_limit = -1;                          // passes to run, -1 for the whole job
    PassCallback on_pass;                          // handed on to run_job
    uint16_t first_sequence = 0;
};
struct JobTrace {
    TraceStreams items;
    JobResult result;
    bool complete = true;                          // false when pass_limit cut the job short
};
JobTrace trace_job(const JobConfig& job, const Snapshot& snap, const TraceConfig& config,
                   const JobTraceOptions& options = {});

// Trace records
struct TraceRecord {
    uint16_t index = 0;
    int source = 0;
    bool parity = false;
    bool shot_end = false;
    bool lost = false;
    bool trigger = false;
    int reserved = 0;                              // word 2 bits 7:0, 0 in a good record
    uint64_t entry = 0;
};
std::vector<uint16_t> encode_trace_record(const TraceRecord& record);
// False when the eight words lack the header or a zero sum
bool decode_trace_record(const uint16_t* words, TraceRecord& record);

// Shot without loss from the entries stored since ARM, in the order they were stored. force_at is
// the position of the first entry stored after FORCE, and event_at that of the first entry stored
// after the trigger event for sources 0 to 3 (source 4 finds its event entry itself), -1 for none.
// A continuous shot takes continuous_entries entries after the trigger. The drain is taken to keep
// up, so a continuous shot with PRE = 2047 loses nothing at its start either.
struct ShotOptions {
    long force_at = -1;
    long event_at = -1;
    bool parity = false;
    size_t continuous_entries = 0;
};
struct Shot {
    bool triggered = false;
    size_t trigger = 0;                            // positions in the entries
    size_t first = 0;
    bool complete = false;                         // single shot with all its 2048 - PRE + history entries
    std::vector<TraceRecord> records;
    std::vector<uint16_t> words() const;
};
// Position of the trigger entry, or -1 when the trigger does not fire
long find_trigger(const TraceConfig& config, const std::vector<uint64_t>& entries, long force_at = -1,
                  long event_at = -1);
Shot build_shot(const TraceConfig& config, const std::vector<uint64_t>& entries, const ShotOptions& options = {});

// Host parser of the bridge stream: a header word (0xA5C1, 0xA5C2, 0xA5C3) starts a record of 12,
// 6 or 8 words, which is accepted when its sum is zero; otherwise the scan resumes at the word
// after the header. With at_end false a record that runs past the last word stops the parse at
// its header (pending), so the caller can append more words and parse again from there.
constexpr int kRecordCandidate = 1;
constexpr int kRecordJobEnd = 2;
constexpr int kRecordTrace = 3;
struct HostRecord {
    int kind = 0;
    size_t offset = 0;
    std::vector<uint16_t> words;
};
struct HostParse {
    std::vector<HostRecord> records;
    size_t skipped = 0;                            // words outside accepted records, before pending
    size_t pending = 0;                            // words.size() when every word was decided
};
HostParse parse_host_stream(const std::vector<uint16_t>& words, bool at_end = true);
// Trace records of a parse, in order
std::vector<TraceRecord> trace_records(const HostParse& parse);

// Check of one shot's records against the model's streams, for records with loss or with a
// timing-dependent interleaving. Each record's entry must be the next item of its stream, and
// items may be missing only where the index shows a gap: a gap needs LOST, unless transit_gaps
// allows records lost on the way (usb reset, stream restart), and a gap of 255 or more with LOST
// (256 or more with transit_gaps) stands for any larger number. start gives each stream's position
// of its first item in the shot, -1 to take the first occurrence of the stream's first record.
// complete asks for a complete single shot (shot-end on the last record, 2047 - PRE records after
// the trigger when none was lost on the way); otherwise no record may carry shot-end. forced says
// that FORCE or an event may have fired before the condition of a masked or magnitude trigger.
struct TraceCheckOptions {
    TraceConfig config;
    bool parity = false;
    std::array<long, 2> start = {-1, -1};
    bool transit_gaps = false;
    bool complete = false;
    bool forced = false;
};
struct TraceCheck {
    bool ok = true;
    size_t record = 0;                             // position of the first mismatch among the records
    std::string message;
    std::array<size_t, 2> matched = {0, 0};        // records per stream
    std::array<size_t, 2> missing = {0, 0};        // model items skipped per stream
};
TraceCheck check_trace_shot(const std::vector<TraceRecord>& records, const TraceStreams& model,
                            const TraceCheckOptions& options);

}  // namespace acq

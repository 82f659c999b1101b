// Trace unit: entries, selections, item streams, shots, records and the stream check
#include "acq_trace.h"

#include <algorithm>
#include <cstdio>
#include <stdexcept>

namespace acq {

namespace {

constexpr long kNone = -1;

int signed_field(uint64_t value, int bits) { return int(wrap(int64_t(value & ((uint64_t(1) << bits) - 1)), bits)); }

int magnitude(int value) { return value < 0 ? -value : value; }

std::string hex(uint64_t value) {
    char text[24];
    std::snprintf(text, sizeof text, "0x%016llx", static_cast<unsigned long long>(value));
    return text;
}

long find_from(const std::vector<uint64_t>& items, size_t from, uint64_t entry) {
    for (size_t k = from; k < items.size(); ++k)
        if (items[k] == entry)
            return long(k);
    return kNone;
}

bool stream_in_use(const TraceConfig& config, int stream) {
    switch (config.source) {
    case kTraceCapture:
        return stream == 0;
    case kTraceCorrelation:
    case kTracePower:
        return stream == config.lane;
    case kTraceUpdate:
        return config.both_lanes || stream == config.lane;
    case kTraceEvent:
        return true;
    default:
        return false;
    }
}

}  // namespace

// Registers
TraceConfig trace_config(const TraceRegisters& registers) {
    TraceConfig config;
    config.continuous = (registers.ctrl >> 3) & 1;
    config.source = int((registers.ctrl >> 4) & 7);
    config.trigger = int((registers.ctrl >> 8) & 3);
    config.event = int((registers.ctrl >> 12) & 15);
    config.lane = int(registers.select & 1);
    config.both_lanes = (registers.select >> 1) & 1;
    config.segment = int((registers.select >> 8) & 31);
    config.any_segment = (registers.select >> 13) & 1;
    config.block = int((registers.select >> 16) & 15);
    config.any_block = (registers.select >> 20) & 1;
    config.first_row = int(registers.range & 0x7FF);
    config.last_row = int((registers.range >> 16) & 0x7FF);
    config.pre = int(registers.pre & 0x7FF);
    config.threshold = registers.threshold;
    config.mask = uint64_t(registers.mask_hi) << 32 | registers.mask_lo;
    config.value = uint64_t(registers.value_hi) << 32 | registers.value_lo;
    return config;
}

TraceRegisters trace_registers(const TraceConfig& config) {
    TraceRegisters registers;
    registers.ctrl = uint32_t(config.continuous) << 3 | uint32_t(config.source & 7) << 4 |
                     uint32_t(config.trigger & 3) << 8 | uint32_t(config.event & 15) << 12;
    registers.select = uint32_t(config.lane & 1) | uint32_t(config.both_lanes) << 1 |
                       uint32_t(config.segment & 31) << 8 | uint32_t(config.any_segment) << 13 |
                       uint32_t(config.block & 15) << 16 | uint32_t(config.any_block) << 20;
    registers.range = uint32_t(config.first_row & 0x7FF) | uint32_t(config.last_row & 0x7FF) << 16;
    registers.pre = uint32_t(config.pre & 0x7FF);
    registers.threshold = config.threshold;
    registers.mask_lo = uint32_t(config.mask);
    registers.mask_hi = uint32_t(config.mask >> 32);
    registers.value_lo = uint32_t(config.value);
    registers.value_hi = uint32_t(config.value >> 32);
    return registers;
}

// Entries
uint64_t capture_entry(int slot, int x, uint64_t word) {
    return uint64_t(slot & 1) << 63 | uint64_t(x & 0x7FFFF) << 44 | ((word >> 33) & 1) << 43 |
           ((word >> 32) & 1) << 42 | (word & 0xFFFFFFFF);
}

uint64_t correlation_entry(int pass, int m, int j, int d, Iq corr) {
    return uint64_t(pass & 0xFFFF) << 48 | uint64_t(m & 31) << 43 | uint64_t(j & 15) << 39 |
           uint64_t(d & 0x7FF) << 28 | uint64_t(corr.re & 0x1FF) << 9 | uint64_t(corr.im & 0x1FF);
}

uint64_t update_entry(int pass, int m, int lane, int row, int col, uint32_t u) {
    return uint64_t(pass & 0xFFFF) << 48 | uint64_t(m & 31) << 43 | uint64_t(lane & 1) << 42 |
           uint64_t(row & 0x7FF) << 31 | uint64_t(col & 31) << 26 | uint64_t(u & 0x1FFF);
}

uint64_t event_entry(int code, int job_id, int pass, uint32_t argument) {
    return uint64_t(code & 15) << 60 | uint64_t(job_id & 0xFF) << 52 | uint64_t(pass & 0xFFFF) << 36 | argument;
}

uint32_t trace_compare_value(int source, uint64_t entry) {
    switch (source) {
    case kTraceCapture: {
        int largest = 0;
        for (int byte = 0; byte < 4; ++byte)
            largest = std::max(largest, magnitude(signed_field(entry >> (8 * byte), 8)));
        return uint32_t(largest);
    }
    case kTraceCorrelation:
        return uint32_t(std::max(magnitude(signed_field(entry >> 9, 9)), magnitude(signed_field(entry, 9))));
    case kTracePower:
    case kTraceUpdate:
        return uint32_t(entry & 0x1FFF);
    case kTraceEvent:
        return uint32_t(entry);
    default:
        return 0;
    }
}

bool trace_condition(const TraceConfig& config, uint64_t entry) {
    if (config.trigger == kTriggerMasked)
        return (entry & config.mask) == (config.value & config.mask);
    if (config.trigger == kTriggerMagnitude)
        return trace_compare_value(config.source, entry) >= config.threshold;
    return false;
}

// Selections
bool row_in_range(int row, int first_row, int last_row) {
    return ((row - first_row) & (kRows - 1)) <= ((last_row - first_row) & (kRows - 1));
}

bool takes_correlation(const TraceConfig& config, int lane, int m, int j) {
    return config.source == kTraceCorrelation && lane == config.lane && (config.any_segment || m == config.segment) &&
           (config.any_block || j == config.block);
}

bool takes_power(const TraceConfig& config, int lane, int m) {
    return config.source == kTracePower && lane == config.lane && (config.any_segment || m == config.segment);
}

bool takes_update(const TraceConfig& config, int lane, int row) {
    return config.source == kTraceUpdate && (config.both_lanes || lane == config.lane) &&
           row_in_range(row, config.first_row, config.last_row);
}

int trace_stream_of(const TraceConfig& config, uint64_t entry) {
    switch (config.source) {
    case kTraceCorrelation:
        return config.lane & 1;
    case kTracePower:
    case kTraceUpdate:
        return int((entry >> 42) & 1);
    case kTraceEvent:
        return (entry >> 60) >= uint64_t(kEventClockLost) ? 1 : 0;
    default:
        return 0;
    }
}

// Item streams
void correlation_items(const TraceConfig& config, int pass, int lane, int m, const std::vector<Iq>& corr,
                       std::vector<uint64_t>& out) {
    for (int j = 0; j < kBlocksPerSegment; ++j) {
        if (!takes_correlation(config, lane, m, j))
            continue;
        for (int d = 0; d < kBlock; ++d)
            out.push_back(correlation_entry(pass, m, j, d, corr.at(size_t(j) * kBlock + d)));
    }
}

void update_items(const TraceConfig& config, int pass, int lane, int m, const std::vector<Update>& updates,
                  int pshift, std::vector<uint64_t>& out) {
    if (config.source == kTracePower && !takes_power(config, lane, m))
        return;
    if (config.source != kTracePower && config.source != kTraceUpdate)
        return;
    for (const Update& u : updates) {
        if (config.source == kTraceUpdate && !takes_update(config, lane, u.row))
            continue;
        out.push_back(update_entry(pass, m, lane, u.row, u.col, update_value({u.re, u.im}, pshift)));
    }
}

std::vector<uint64_t> capture_items(int slot, const std::vector<uint64_t>& words, int first_word) {
    std::vector<uint64_t> items(words.size());
    for (size_t k = 0; k < words.size(); ++k)
        items[k] = capture_entry(slot, 2 * (first_word + int(k)), words[k]);
    return items;
}

JobTrace trace_job(const JobConfig& job, const Snapshot& snap, const TraceConfig& config,
                   const JobTraceOptions& options) {
    JobTrace trace;
    std::vector<uint64_t>& events = trace.items.stream[0];
    bool events_wanted = config.source == kTraceEvent;
    int job_id = job.job_id & 0xFF;

    JobProbe probe;
    probe.pass_limit = options.pass_limit;
    if (config.source >= kTraceCorrelation && config.source <= kTraceUpdate) {
        probe.on_segment = [&](const PassInfo& pass, int lane, int m, const std::vector<Iq>& corr,
                               const std::vector<Update>& updates) {
            std::vector<uint64_t>& out = trace.items.stream[lane];
            if (config.source == kTraceCorrelation)
                correlation_items(config, pass.index, lane, m, corr, out);
            else
                update_items(config, pass.index, lane, m, updates, job.pshift, out);
        };
    }

    if (events_wanted)
        events.push_back(event_entry(kEventJobStart, job_id, 0, job.prn_mask));
    trace.result = run_job(
        job, snap,
        [&](const PassInfo& pass, const uint32_t* grid, const PassResult& result) {
            if (events_wanted)
                events.push_back(event_entry(kEventPassEnd, job_id, pass.index, result.best & 0x3FFFF));
            if (options.on_pass)
                options.on_pass(pass, grid, result);
        },
        options.first_sequence, &probe);
    trace.complete = !probe.stopped;

    // Job error before job end
    if (events_wanted && trace.complete) {
        int error = (trace.result.status >> 4) & 15;
        int passes = int(trace.result.passes & 0xFFFF);
        if (error)
            events.push_back(event_entry(kEventJobError, job_id, passes, uint32_t(error)));
        events.push_back(event_entry(kEventJobEnd, job_id, passes, uint32_t(trace.result.status & 0xFF)));
    }
    return trace;
}

// Records
std::vector<uint16_t> encode_trace_record(const TraceRecord& record) {
    std::vector<uint16_t> words = {
        kTraceHeader,
        record.index,
        uint16_t((record.source & 15) << 12 | int(record.parity) << 11 | int(record.shot_end) << 10 |
                 int(record.lost) << 9 | int(record.trigger) << 8 | (record.reserved & 0xFF)),
        uint16_t(record.entry >> 48),
        uint16_t(record.entry >> 32),
        uint16_t(record.entry >> 16),
        uint16_t(record.entry),
    };
    words.push_back(record_checksum(words));
    return words;
}

bool decode_trace_record(const uint16_t* words, TraceRecord& record) {
    if (words[0] != kTraceHeader)
        return false;
    uint16_t sum = 0;
    for (int k = 0; k < kTraceRecordWords; ++k)
        sum = uint16_t(sum + words[k]);
    if (sum != 0)
        return false;
    record.index = words[1];
    record.source = words[2] >> 12;
    record.parity = (words[2] >> 11) & 1;
    record.shot_end = (words[2] >> 10) & 1;
    record.lost = (words[2] >> 9) & 1;
    record.trigger = (words[2] >> 8) & 1;
    record.reserved = words[2] & 0xFF;
    record.entry = uint64_t(words[3]) << 48 | uint64_t(words[4]) << 32 | uint64_t(words[5]) << 16 | words[6];
    return true;
}

// Shots
std::vector<uint16_t> Shot::words() const {
    std::vector<uint16_t> out;
    out.reserve(records.size() * kTraceRecordWords);
    for (const TraceRecord& record : records) {
        std::vector<uint16_t> words = encode_trace_record(record);
        out.insert(out.end(), words.begin(), words.end());
    }
    return out;
}

long find_trigger(const TraceConfig& config, const std::vector<uint64_t>& entries, long force_at, long event_at) {
    long trigger = kNone;
    if (config.trigger == kTriggerMasked || config.trigger == kTriggerMagnitude) {
        for (size_t k = 0; k < entries.size() && trigger == kNone; ++k)
            if (trace_condition(config, entries[k]))
                trigger = long(k);
    } else if (config.trigger == kTriggerEvent && config.event >= 1 && config.event <= 8) {
        if (config.source == kTraceEvent) {
            for (size_t k = 0; k < entries.size() && trigger == kNone; ++k)
                if ((entries[k] >> 60) == uint64_t(config.event))
                    trigger = long(k);
        } else {
            trigger = event_at;
        }
    }
    if (force_at >= 0 && (trigger == kNone || force_at < trigger))
        trigger = force_at;
    if (trigger >= long(entries.size()) || trigger < 0)
        return kNone;
    return trigger;
}

Shot build_shot(const TraceConfig& config, const std::vector<uint64_t>& entries, const ShotOptions& options) {
    if (config.pre < 0 || config.pre >= kTraceDepth)
        throw std::invalid_argument("build_shot: PRE " + std::to_string(config.pre) + " outside 0..2047");
    Shot shot;
    long trigger = find_trigger(config, entries, options.force_at, options.event_at);
    if (trigger == kNone)
        return shot;
    shot.triggered = true;
    shot.trigger = size_t(trigger);
    shot.first = shot.trigger - std::min<size_t>(size_t(config.pre), shot.trigger);

    // Entries after the trigger
    size_t end;
    if (config.continuous) {
        end = std::min(entries.size(), shot.trigger + 1 + options.continuous_entries);
    } else {
        end = shot.trigger + 1 + size_t(kTraceDepth - 1 - config.pre);
        shot.complete = end <= entries.size();
        end = std::min(end, entries.size());
    }

    for (size_t k = shot.first; k < end; ++k) {
        TraceRecord record;
        record.index = uint16_t(k - shot.first);
        record.source = config.source;
        record.parity = options.parity;
        record.trigger = k == shot.trigger;
        record.shot_end = shot.complete && k + 1 == end;
        record.entry = entries[k];
        shot.records.push_back(record);
    }
    return shot;
}

// Host parser
HostParse parse_host_stream(const std::vector<uint16_t>& words, bool at_end) {
    HostParse parse;
    size_t i = 0;
    while (i < words.size()) {
        size_t length = 0;
        int kind = 0;
        if (words[i] == 0xA5C1) {
            length = 12;
            kind = kRecordCandidate;
        } else if (words[i] == 0xA5C2) {
            length = 6;
            kind = kRecordJobEnd;
        } else if (words[i] == kTraceHeader) {
            length = kTraceRecordWords;
            kind = kRecordTrace;
        }
        if (!length) {
            ++parse.skipped;
            ++i;
            continue;
        }
        if (i + length > words.size()) {
            if (!at_end) {
                parse.pending = i;
                return parse;
            }
            ++parse.skipped;
            ++i;
            continue;
        }

        uint16_t sum = 0;
        for (size_t k = 0; k < length; ++k)
            sum = uint16_t(sum + words[i + k]);
        if (sum != 0) {
            ++parse.skipped;
            ++i;
            continue;
        }
        auto start = words.begin() + long(i);
        parse.records.push_back({kind, i, std::vector<uint16_t>(start, start + long(length))});
        i += length;
    }
    parse.pending = words.size();
    return parse;
}

std::vector<TraceRecord> trace_records(const HostParse& parse) {
    std::vector<TraceRecord> records;
    for (const HostRecord& host : parse.records) {
        TraceRecord record;
        if (host.kind == kRecordTrace && decode_trace_record(host.words.data(), record))
            records.push_back(record);
    }
    return records;
}

// Stream check
namespace {

constexpr int64_t kUnbounded = int64_t(1) << 62;

int64_t bounded_sum(int64_t a, int64_t b) {
    return a >= kUnbounded || b >= kUnbounded ? kUnbounded : std::min(a + b, kUnbounded);
}

// Index gaps and model items skipped, per record
struct GapLedger {
    std::vector<uint16_t> gap;
    std::vector<bool> open;
    std::vector<int> stream;
    std::vector<bool> closes;                      // the record ends a demand window of its stream
    std::vector<uint64_t> skipped;
    std::vector<size_t> since;                     // first record of that window
    std::array<bool, 2> anchored = {false, false};
    std::array<bool, 2> watched = {false, false};  // in use and with model items
    std::array<long, 2> first_record = {kNone, kNone};
    std::array<long, 2> last_record = {kNone, kNone};
};

struct GapFault {
    bool ok = true;
    size_t record = 0;
    bool outside = false;                          // a gap in no demand window must be taken in full
    int64_t low = 0;                               // what the window's gaps can account for
    int64_t high = 0;
};

// The items that a stream skips between two of its records must come from the gaps at the records
// after the first, up to the second. We sweep the records and keep the set of (a, b) that the open
// windows of streams 0 and 1 can have taken so far. The set is bounded on a, b and a + b, and every bound
// is attained, so a gap adds its own bounds and the end of a window cuts the set at its demand. With
// exact, a gap inside a window of every watched stream is taken in full. Elsewhere the rest can belong
// to a stream whose drops cannot be seen there.
GapFault account_gaps(const GapLedger& ledger, bool exact, size_t records) {
    std::array<int64_t, 3> low = {0, 0, 0};
    std::array<int64_t, 3> high = {0, 0, 0};
    auto in_window = [&ledger](int stream, size_t record) {
        bool anchored = ledger.anchored[size_t(stream)] ||
                        (ledger.first_record[size_t(stream)] != kNone &&
                         size_t(ledger.first_record[size_t(stream)]) < record);
        return anchored && ledger.last_record[size_t(stream)] != kNone &&
               size_t(ledger.last_record[size_t(stream)]) >= record;
    };

    for (size_t i = 0; i < records; ++i) {
        if (ledger.gap[i]) {
            std::array<bool, 2> window = {in_window(0, i), in_window(1, i)};
            bool strict = exact && !ledger.open[i];
            for (int stream = 0; stream < 2; ++stream)
                if (ledger.watched[size_t(stream)] && !window[size_t(stream)])
                    strict = false;
            int64_t room = ledger.open[i] ? kUnbounded : int64_t(ledger.gap[i]);
            int64_t taken = strict ? room : 0;
            if (window[0] && window[1]) {
                high[0] = bounded_sum(high[0], room);
                high[1] = bounded_sum(high[1], room);
            } else if (window[0] || window[1]) {
                size_t stream = window[0] ? 0 : 1;
                low[stream] = bounded_sum(low[stream], taken);
                high[stream] = bounded_sum(high[stream], room);
            } else if (taken) {
                return {false, i, true, 0, 0};
            }
            if (window[0] || window[1]) {
                low[2] = bounded_sum(low[2], taken);
                high[2] = bounded_sum(high[2], room);
            }
        }

        // Window end: the stream's usage is its demand, the other stream keeps what fits beside it
        if (!ledger.closes[i])
            continue;
        size_t stream = size_t(ledger.stream[i]);
        size_t other = 1 - stream;
        int64_t demand = int64_t(ledger.skipped[i]);
        if (demand < low[stream] || demand > high[stream])
            return {false, i, false, low[stream], high[stream]};
        int64_t rest_low = std::max(low[other], low[2] - demand);
        int64_t rest_high = std::min(high[other], high[2] >= kUnbounded ? kUnbounded : high[2] - demand);
        if (rest_low > rest_high)
            return {false, i, false, low[stream], high[stream]};
        low = {0, 0, rest_low};
        high = {0, 0, rest_high};
        low[other] = rest_low;
        high[other] = rest_high;
    }
    return {};
}

}  // namespace

TraceCheck check_trace_shot(const std::vector<TraceRecord>& records, const TraceStreams& model,
                            const TraceCheckOptions& options) {
    const TraceConfig& config = options.config;
    if (config.continuous && options.complete)
        throw std::invalid_argument("check_trace_shot: a continuous shot is never complete");

    TraceCheck check;
    auto fail = [&](size_t position, const std::string& message) {
        check.ok = false;
        check.record = position;
        check.message = "record " + std::to_string(position) + ": " + message;
        return check;
    };

    GapLedger ledger;
    ledger.gap.resize(records.size());
    ledger.open.resize(records.size());
    ledger.stream.resize(records.size());
    ledger.closes.resize(records.size());
    ledger.skipped.resize(records.size());
    ledger.since.resize(records.size());
    std::vector<long> from_item(records.size(), kNone);

    std::array<long, 2> next = options.start;
    std::array<long, 2>& first_record = ledger.first_record;
    std::array<long, 2>& last_record = ledger.last_record;
    long trigger_record = kNone;
    uint16_t previous_index = 0;

    // Per-record checks, up to the first fault
    size_t checked = records.size();
    std::string record_fault;
    auto stop = [&](size_t position, const std::string& message) {
        checked = position;
        record_fault = message;
        return false;
    };
    auto take = [&](size_t i) {
        const TraceRecord& record = records[i];
        auto where = [&record]() { return "index " + std::to_string(record.index) + ", entry " + hex(record.entry); };

        // Word 2
        if (record.source != config.source)
            return stop(i, where() + ", source " + std::to_string(record.source) + " instead of " +
                               std::to_string(config.source));
        if (record.reserved)
            return stop(i, where() + ", word 2 bits 7:0 are " + std::to_string(record.reserved));
        if (record.parity != options.parity)
            return stop(i, where() + ", shot parity " + std::to_string(int(record.parity)));
        if (record.shot_end && (i + 1 != records.size() || !options.complete))
            return stop(i, where() + ", shot-end flag on a record that does not end a complete single shot");
        if (record.trigger) {
            if (trigger_record != kNone)
                return stop(i, where() + ", second trigger flag (the first at record " +
                                   std::to_string(trigger_record) + ")");
            trigger_record = long(i);
        }

        // Index gap
        uint16_t gap = i == 0 ? record.index : uint16_t(record.index - previous_index - 1);
        if (record.lost && gap == 0)
            return stop(i, where() + ", LOST without an index gap");
        if (gap && !record.lost && !options.transit_gaps)
            return stop(i, where() + ", index gap of " + std::to_string(gap) + " without LOST");
        ledger.gap[i] = gap;
        ledger.open[i] = (record.lost && gap >= 255) || (options.transit_gaps && gap >= 256);
        previous_index = record.index;

        // Entry against its stream
        int stream = trace_stream_of(config, record.entry);
        const std::vector<uint64_t>& items = model.stream[size_t(stream)];
        auto name = [stream]() { return "stream " + std::to_string(stream); };
        long position;
        uint64_t skipped = 0;
        if (next[size_t(stream)] < 0) {
            position = find_from(items, 0, record.entry);
            if (position == kNone)
                return stop(i, where() + " is not among the " + std::to_string(items.size()) + " model items of " +
                                   name());
        } else {
            size_t expected = size_t(next[size_t(stream)]);
            position = find_from(items, expected, record.entry);
            if (position == kNone) {
                if (expected >= items.size())
                    return stop(i, where() + " after the last of the " + std::to_string(items.size()) +
                                       " model items of " + name());
                return stop(i, where() + " is not among the model items of " + name() + " from item " +
                                   std::to_string(expected) + " (" + hex(items[expected]) + ") on");
            }
            skipped = uint64_t(position) - expected;
        }

        ledger.stream[i] = stream;
        ledger.closes[i] = next[size_t(stream)] >= 0;
        ledger.skipped[i] = skipped;
        ledger.since[i] = size_t(last_record[size_t(stream)] + 1);
        from_item[i] = next[size_t(stream)];

        if (first_record[size_t(stream)] == kNone)
            first_record[size_t(stream)] = long(i);
        last_record[size_t(stream)] = long(i);
        next[size_t(stream)] = position + 1;
        check.matched[size_t(stream)]++;
        check.missing[size_t(stream)] += skipped;
        return true;
    };
    for (size_t i = 0; i < records.size(); ++i)
        if (!take(i))
            break;

    // Missing items against the index gaps, first by room alone and then with every gap taken in full
    // where each watched stream is bracketed by its records
    for (int stream = 0; stream < 2; ++stream) {
        ledger.anchored[size_t(stream)] = options.start[size_t(stream)] >= 0;
        ledger.watched[size_t(stream)] = stream_in_use(config, stream) && !model.stream[size_t(stream)].empty();
    }
    for (bool exact : {false, true}) {
        // Before a record fault only room can be judged, because later records decide which gaps are exact
        if (exact && checked < records.size())
            break;
        GapFault fault = account_gaps(ledger, exact, checked);
        if (fault.ok)
            continue;
        size_t i = fault.record;
        const TraceRecord& record = records[i];
        std::string where = "index " + std::to_string(record.index) + ", entry " + hex(record.entry);
        if (fault.outside)
            return fail(i, where + ", index gap of " + std::to_string(ledger.gap[i]) +
                               " entries that no stream's missing items can account for");
        int stream = ledger.stream[i];
        const std::vector<uint64_t>& items = model.stream[size_t(stream)];
        int64_t skipped = int64_t(ledger.skipped[i]);
        std::string missing = std::to_string(skipped) + " model items of stream " + std::to_string(stream);
        if (skipped)
            missing += " from item " + std::to_string(from_item[i]) + " (" + hex(items[size_t(from_item[i])]) + ")";
        std::string since = "the index gaps since record " + std::to_string(ledger.since[i]);
        if (skipped > fault.high)
            return fail(i, where + ": " + missing + " are missing, " + std::to_string(skipped - fault.high) +
                               " more than " + since + " can hold" +
                               (exact ? " beside the other stream's missing items" : ""));
        return fail(i, where + ": " + since + " leave at least " + std::to_string(fault.low) + " entries to stream " +
                           std::to_string(stream) + ", " + std::to_string(fault.low - skipped) + " more than the " +
                           std::to_string(skipped) + " model items missing there");
    }

    if (checked < records.size())
        return fail(checked, record_fault);

    // Shot rules
    if (records.empty()) {
        if (options.complete)
            return fail(0, "no records in a complete shot");
        return check;
    }
    if (trigger_record == kNone) {
        if (!options.transit_gaps)
            return fail(0, "no record carries the trigger flag");
        return check;
    }
    size_t trigger = size_t(trigger_record);
    if (trigger > size_t(config.pre))
        return fail(trigger, "trigger after " + std::to_string(trigger) + " records of history, PRE is " +
                                 std::to_string(config.pre));
    bool condition_kind = config.trigger == kTriggerMasked || config.trigger == kTriggerMagnitude;
    bool event_kind = config.trigger == kTriggerEvent && config.source == kTraceEvent && config.event >= 1 &&
                      config.event <= 8;
    if (!options.forced && (condition_kind || event_kind)) {
        auto fires = [&](uint64_t entry) {
            return condition_kind ? trace_condition(config, entry) : (entry >> 60) == uint64_t(config.event);
        };
        if (!fires(records[trigger].entry))
            return fail(trigger, "the trigger entry " + hex(records[trigger].entry) + " does not meet the condition");
        for (size_t i = 0; i < trigger; ++i)
            if (fires(records[i].entry))
                return fail(i, "history entry " + hex(records[i].entry) + " already meets the trigger condition");
    }
    if (!config.continuous) {
        size_t after = records.size() - 1 - trigger;
        size_t allowed = size_t(kTraceDepth - 1 - config.pre);
        if (after > allowed)
            return fail(trigger + allowed + 1, "more than 2047 - PRE = " + std::to_string(allowed) +
                                                   " records after the trigger");
        if (options.complete && !options.transit_gaps && after != allowed)
            return fail(records.size() - 1, std::to_string(after) + " records after the trigger instead of " +
                                                std::to_string(allowed));
    }
    if (options.complete && !records.back().shot_end)
        return fail(records.size() - 1, "the last record of a complete shot has no shot-end flag");
    return check;
}

}  // namespace acq

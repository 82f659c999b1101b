// Unit tests of the model's trace unit against the specification's rules and examples
#include <algorithm>
#include <array>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <deque>
#include <exception>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <utility>
#include <vector>

#include "acq_model.h"
#include "acq_trace.h"
#include "spec_reference.h"

namespace {

class Check {
public:
    void fail(const std::string& note)
    {
        failures++;
        if (notes.size() < 20)
            notes.push_back(note);
    }

    void equal(int64_t got, int64_t want, const std::string& what)
    {
        if (got != want) {
            std::ostringstream text;
            text << what << ": model " << got << ", expected " << want;
            fail(text.str());
        }
    }

    void equal_hex(uint64_t got, uint64_t want, const std::string& what)
    {
        if (got != want) {
            char text[64];
            std::snprintf(text, sizeof text, ": model 0x%llx, expected 0x%llx", static_cast<unsigned long long>(got),
                          static_cast<unsigned long long>(want));
            fail(what + text);
        }
    }

    void truth(bool condition, const std::string& what)
    {
        if (!condition)
            fail(what);
    }

    int failures = 0;
    std::vector<std::string> notes;
};

std::string str(int64_t value)
{
    return std::to_string(value);
}

// Entries e1, e2, ... as distinct source-2 entries whose U is the entry number
std::vector<uint64_t> numbered_entries(int count)
{
    std::vector<uint64_t> entries;
    for (int n = 1; n <= count; n++)
        entries.push_back(acq::update_entry(0, n / 2048, 0, n % 2048, 5, uint32_t(n) & 0x1FFF));
    return entries;
}

uint64_t numbered(int n)
{
    return acq::update_entry(0, n / 2048, 0, n % 2048, 5, uint32_t(n) & 0x1FFF);
}

acq::TraceConfig single_shot(int source, int pre)
{
    acq::TraceConfig config;
    config.source = source;
    config.pre = pre;
    return config;
}

// Masked-equal trigger on exactly one entry
acq::TraceConfig trigger_on(uint64_t entry, int pre)
{
    acq::TraceConfig config = single_shot(acq::kTracePower, pre);
    config.trigger = acq::kTriggerMasked;
    config.mask = ~uint64_t(0);
    config.value = entry;
    return config;
}

void expect_record(Check& check, const acq::TraceRecord& record, uint64_t entry, int index, bool trigger,
                   bool shot_end, const std::string& what)
{
    check.equal_hex(record.entry, entry, what + " entry");
    check.equal(record.index, index, what + " index");
    check.equal(record.trigger, trigger, what + " trigger flag");
    check.equal(record.shot_end, shot_end, what + " shot-end flag");
    check.equal(record.lost, 0, what + " LOST flag");
}

// Entry layouts, typed in from the entry table
void test_entry_layouts(Check& check)
{
    // Source 0: slot 1, x 409,598, samples (-128, 5) and (-1, 127), overrange on the odd sample
    uint64_t word = 0x27FFF0580ull;
    check.equal_hex(acq::capture_entry(1, 409598, word), 0xE3FFE8007FFF0580ull, "capture entry");
    check.equal(acq::trace_compare_value(acq::kTraceCapture, 0xE3FFE8007FFF0580ull), 128,
                "capture compare value, abs(-128)");
    check.equal_hex(acq::capture_entry(0, 2, 0x100000000ull), 0x0000240000000000ull,
                    "capture entry, overrange of sample x in bit 42");

    // Source 1: I in 17:9 and Q in 8:0, the reverse of the segment store word
    uint64_t corr = acq::correlation_entry(0xBEEF, 19, 9, 2047, acq::Iq{-256, 255});
    check.equal_hex(corr, 0xBEEF9CFFF00200FFull, "correlation entry");
    check.equal(acq::trace_compare_value(acq::kTraceCorrelation, corr), 256, "correlation compare value");
    check.equal(acq::trace_compare_value(acq::kTraceCorrelation, acq::correlation_entry(0, 0, 0, 0, acq::Iq{3, -7})),
                7, "correlation compare value from Q");

    // Sources 2 and 3
    uint64_t update = acq::update_entry(0x0102, 7, 1, 1365, 31, 8191);
    check.equal_hex(update, 0x01023EAAFC001FFFull, "update entry");
    check.equal(acq::trace_compare_value(acq::kTracePower, update), 8191, "source 2 compare value");
    check.equal(acq::trace_compare_value(acq::kTraceUpdate, update), 8191, "source 3 compare value");

    // Source 4
    uint64_t event = acq::event_entry(acq::kEventPassEnd, 0xA5, 0x1234, 0x3FFFF);
    check.equal_hex(event, 0x2A5123400003FFFFull, "pass-end event entry");
    check.equal(acq::trace_compare_value(acq::kTraceEvent, event), 0x3FFFF, "event compare value");
    check.equal(acq::trace_compare_value(5, event), 0, "source 5 compare value");
}

// The interface's example record, and the shot parity in word 2 bit 11
void test_example_record(Check& check)
{
    acq::JobConfig job;
    job.job_id = 0x12;
    job.prn_mask = 0x00000005;
    acq::TraceConfig config = single_shot(acq::kTraceEvent, 0);
    config.trigger = acq::kTriggerEvent;
    config.event = acq::kEventJobStart;

    // No rate entries: the job fails its check and runs no pass
    acq::JobTrace trace = acq::trace_job(job, acq::Snapshot(), config);
    const std::vector<uint64_t>& events = trace.items.stream[0];
    check.equal(int64_t(events.size()), 3, "events of a job that fails its check");
    if (events.size() != 3)
        return;
    check.equal_hex(events[0], acq::event_entry(1, 0x12, 0, 0x5), "job start");
    check.equal_hex(events[1], acq::event_entry(4, 0x12, 0, 3), "job error, ERROR 3 and PASS_COUNT 0");
    check.equal_hex(events[2], acq::event_entry(3, 0x12, 0, 0x32), "job end, STATUS 0x32 and PASS_COUNT 0");

    acq::Shot shot = acq::build_shot(config, events);
    check.truth(shot.triggered && shot.trigger == 0, "trigger on the job start");
    std::vector<uint16_t> words = shot.words();
    const uint16_t want[8] = {0xA5C3, 0x0000, 0x4100, 0x1120, 0x0000, 0x0000, 0x0005, 0x0818};
    check.equal(int64_t(words.size()), 24, "words of the shot");
    for (int k = 0; k < 8 && k < int(words.size()); k++)
        check.equal_hex(words[size_t(k)], want[k], "example record word " + str(k));

    acq::ShotOptions odd;
    odd.parity = true;
    std::vector<uint16_t> second = acq::build_shot(config, events, odd).words();
    check.equal_hex(second.at(2), 0x4900, "word 2 with shot parity 1");
    check.equal_hex(second.at(7), 0x0018, "checksum with shot parity 1");

    acq::TraceRecord back;
    check.truth(acq::decode_trace_record(words.data(), back), "example record decodes");
    check.equal_hex(back.entry, 0x1120000000000005ull, "decoded entry");
    check.equal(back.source, 4, "decoded source");
}

// PRE = 3 with the trigger on e10: e7 to e9, e10 with the trigger flag, e11 to e2054
void test_shot_pre3_e10(Check& check)
{
    std::vector<uint64_t> entries = numbered_entries(3000);
    acq::Shot shot = acq::build_shot(trigger_on(numbered(10), 3), entries);
    check.truth(shot.triggered, "shot triggered");
    check.equal(int64_t(shot.records.size()), 2048, "records");
    if (shot.records.size() != 2048)
        return;
    for (int k = 0; k < 2048; k++)
        expect_record(check, shot.records[size_t(k)], numbered(7 + k), k, k == 3, k == 2047, "record " + str(k));
    check.truth(shot.complete, "shot complete");
}

// PRE = 3 with the trigger on e2: one entry of history, 2046 records
void test_shot_pre3_e2(Check& check)
{
    std::vector<uint64_t> entries = numbered_entries(3000);
    acq::Shot shot = acq::build_shot(trigger_on(numbered(2), 3), entries);
    check.equal(int64_t(shot.records.size()), 2046, "records");
    if (shot.records.size() != 2046)
        return;
    for (int k = 0; k < 2046; k++)
        expect_record(check, shot.records[size_t(k)], numbered(1 + k), k, k == 1, k == 2045, "record " + str(k));
}

// Rows of the interface's trace control table
void test_shot_rules(Check& check)
{
    std::vector<uint64_t> entries = numbered_entries(6000);

    // Trigger on entry k <= PRE: 2047 - PRE + k records, trigger index k - 1
    for (int k : {1, 5, 100}) {
        acq::Shot shot = acq::build_shot(trigger_on(numbered(k), 100), entries);
        check.equal(int64_t(shot.records.size()), 2047 - 100 + k, "records with the trigger on e" + str(k));
        if (!shot.records.empty())
            check.equal(shot.records[size_t(k - 1)].trigger, 1, "trigger index " + str(k - 1));
    }

    // PRE = 0
    acq::Shot zero = acq::build_shot(trigger_on(numbered(500), 0), entries);
    check.equal(int64_t(zero.records.size()), 2048, "PRE 0 records");
    if (!zero.records.empty())
        expect_record(check, zero.records[0], numbered(500), 0, true, false, "PRE 0 first record");

    // PRE = 2047: the trigger completes the shot, more than 2048 entries before it
    acq::Shot full = acq::build_shot(trigger_on(numbered(5000), 2047), entries);
    check.equal(int64_t(full.records.size()), 2048, "PRE 2047 records");
    if (full.records.size() == 2048) {
        expect_record(check, full.records[0], numbered(2953), 0, false, false, "PRE 2047 oldest history");
        expect_record(check, full.records[2047], numbered(5000), 2047, true, true, "PRE 2047 trigger record");
    }

    // Source stops before the post-trigger entries are in
    acq::Shot cut = acq::build_shot(trigger_on(numbered(5500), 10), entries);
    check.equal(int64_t(cut.records.size()), 511, "records of a shot whose source stops");
    check.truth(!cut.complete, "a shot whose source stops is not complete");
    for (const acq::TraceRecord& record : cut.records)
        check.truth(!record.shot_end, "no shot-end flag before the shot is complete");

    // Continuous: every later entry, never a shot-end flag
    acq::TraceConfig continuous = trigger_on(numbered(20), 4);
    continuous.continuous = true;
    acq::ShotOptions taken;
    taken.continuous_entries = 3000;
    acq::Shot stream = acq::build_shot(continuous, entries, taken);
    check.equal(int64_t(stream.records.size()), 3005, "continuous records");
    if (stream.records.size() == 3005) {
        expect_record(check, stream.records[4], numbered(20), 4, true, false, "continuous trigger record");
        expect_record(check, stream.records[3004], numbered(3020), 3004, false, false, "continuous last record");
    }

    // FORCE against the condition, whichever comes first
    acq::ShotOptions force;
    force.force_at = 29;
    check.equal(acq::build_shot(trigger_on(numbered(40), 0), entries, force).trigger, 29, "FORCE before the condition");
    force.force_at = 59;
    check.equal(acq::build_shot(trigger_on(numbered(40), 0), entries, force).trigger, 39, "condition before FORCE");
    acq::TraceConfig registered = single_shot(acq::kTracePower, 0);
    check.truth(!acq::build_shot(registered, entries).triggered, "register trigger without FORCE");

    // EVENT of 0 or above 8 never fires
    std::vector<uint64_t> events;
    for (int code = 1; code <= 8; code++)
        events.push_back(acq::event_entry(code, 0, 0, 0));
    acq::TraceConfig on_event = single_shot(acq::kTraceEvent, 0);
    on_event.trigger = acq::kTriggerEvent;
    for (int code : {0, 9, 15}) {
        on_event.event = code;
        check.truth(!acq::build_shot(on_event, events).triggered, "EVENT " + str(code) + " fires");
    }
    on_event.event = acq::kEventCaptureStart;
    check.equal(acq::build_shot(on_event, events).trigger, 6, "trigger on the capture start event");

    // Magnitude: compare value at least THRESHOLD
    acq::TraceConfig magnitude = single_shot(acq::kTracePower, 0);
    magnitude.trigger = acq::kTriggerMagnitude;
    magnitude.threshold = 1000;
    check.equal(acq::build_shot(magnitude, entries).trigger, 999, "magnitude trigger on U = 1000");
}

// TRACE_SELECT and TRACE_RANGE
void test_selections(Check& check)
{
    check.truth(acq::row_in_range(2047, 2040, 5) && acq::row_in_range(0, 2040, 5) && acq::row_in_range(5, 2040, 5),
                "circular range 2040 to 5 holds 2047, 0 and 5");
    check.truth(!acq::row_in_range(6, 2040, 5) && !acq::row_in_range(2039, 2040, 5),
                "circular range 2040 to 5 leaves out 6 and 2039");
    check.truth(acq::row_in_range(77, 77, 77) && !acq::row_in_range(78, 77, 77), "one-row range");
    int all = 0;
    for (int row = 0; row < 2048; row++)
        all += acq::row_in_range(row, 100, 99);
    check.equal(all, 2048, "rows in the range 100 to 99");

    acq::TraceConfig config;
    config.source = acq::kTraceCorrelation;
    config.segment = 20;
    config.any_block = true;
    bool any = false;
    for (int m = 0; m < 20; m++)
        for (int j = 0; j < 10; j++)
            any = any || acq::takes_correlation(config, 0, m, j);
    check.truth(!any, "segment 20 selects a correlation");
    config.segment = 3;
    config.any_block = false;
    config.block = 10;
    any = false;
    for (int j = 0; j < 10; j++)
        any = any || acq::takes_correlation(config, 0, 3, j);
    check.truth(!any, "block 10 selects a correlation");
    config.block = 4;
    check.truth(acq::takes_correlation(config, 0, 3, 4) && !acq::takes_correlation(config, 1, 3, 4),
                "source 1 takes lane LANE only");

    acq::TraceConfig update;
    update.source = acq::kTraceUpdate;
    update.lane = 1;
    update.first_row = 10;
    update.last_row = 12;
    check.truth(acq::takes_update(update, 1, 11) && !acq::takes_update(update, 0, 11), "source 3, one lane");
    update.both_lanes = true;
    check.truth(acq::takes_update(update, 0, 11) && !acq::takes_update(update, 0, 13), "source 3, both lanes");

    acq::TraceRegisters registers;
    registers.ctrl = 0x3339;
    registers.select = 0x1F3F03;
    registers.range = 0x07FF0001;
    acq::TraceConfig decoded = acq::trace_config(registers);
    check.truth(decoded.continuous && decoded.source == 3 && decoded.trigger == 3 && decoded.event == 3,
                "TRACE_CTRL fields");
    check.truth(decoded.lane == 1 && decoded.both_lanes && decoded.segment == 31 && decoded.any_segment &&
                    decoded.block == 15 && decoded.any_block,
                "TRACE_SELECT fields");
    check.truth(decoded.first_row == 1 && decoded.last_row == 2047, "TRACE_RANGE fields");
}

// One pass of a real job: item counts of the trace rates table, orders, and U against the accumulator
void test_job_items(Check& check)
{
    std::vector<spec::Satellite> sats(1);
    sats[0].prn = 5;
    sats[0].delay = 731;
    sats[0].doppler = 1250;
    sats[0].amplitude = 2;
    acq::Snapshot snap = spec::synthesize(sats, 16.0, 21);
    acq::JobConfig job;
    job.job_id = 7;
    job.prn_mask = 1u << 4;
    job.rates.push_back(acq::make_rate_entry(0, 1200, 1300));
    acq::set_default_offsets(job);
    job.pshift = 10;
    check.equal(job.rates[0].nwin, 1, "windows of the job");

    struct Selection {
        const char* name;
        acq::TraceConfig config;
        int64_t items;
    };
    std::vector<Selection> selections;
    auto add = [&](const char* name, int source, int lane, int segment, bool any_segment, int block, bool any_block,
                   int64_t items) {
        acq::TraceConfig config;
        config.source = source;
        config.lane = lane;
        config.segment = segment;
        config.any_segment = any_segment;
        config.block = block;
        config.any_block = any_block;
        selections.push_back({name, config, items});
    };
    add("source 1, one segment, one block", 1, 0, 4, false, 7, false, 2048);
    add("source 1, one segment, any block", 1, 1, 19, false, 0, true, 20480);
    add("source 1, any segment, one block", 1, 0, 0, true, 9, false, 20 * 2048);
    add("source 1, any segment and block", 1, 1, 0, true, 0, true, 409600);
    add("source 2, one segment", 2, 1, 0, false, 0, false, 20480);
    add("source 2, any segment", 2, 0, 0, true, 0, false, 409600);
    add("source 3, one lane, 7 rows", 3, 1, 0, false, 0, false, 20 * 10 * 7);
    selections.back().config.first_row = 2045;
    selections.back().config.last_row = 3;
    add("source 3, both lanes, every row", 3, 0, 0, false, 0, false, 2 * 409600);
    selections.back().config.both_lanes = true;
    selections.back().config.last_row = 2047;

    std::vector<acq::TraceStreams> streams(selections.size());
    std::vector<std::vector<acq::Iq>> corr_lane1_m19;
    std::vector<acq::Update> updates_lane1_m0;
    acq::JobProbe probe;
    probe.on_segment = [&](const acq::PassInfo& pass, int lane, int m, const std::vector<acq::Iq>& corr,
                           const std::vector<acq::Update>& updates) {
        for (size_t s = 0; s < selections.size(); s++) {
            std::vector<uint64_t>& out = streams[s].stream[size_t(lane)];
            if (selections[s].config.source == acq::kTraceCorrelation)
                acq::correlation_items(selections[s].config, pass.index, lane, m, corr, out);
            else
                acq::update_items(selections[s].config, pass.index, lane, m, updates, job.pshift, out);
        }
        if (lane == 1 && m == 19)
            corr_lane1_m19.push_back(corr);
        if (lane == 1 && m == 0)
            updates_lane1_m0 = updates;
    };
    std::vector<uint32_t> grid;
    acq::JobResult result = acq::run_job(
        job, snap,
        [&](const acq::PassInfo&, const uint32_t* cells, const acq::PassResult&) {
            grid.assign(cells, cells + acq::kRows * acq::kColumns);
        },
        0, &probe);
    acq::JobResult plain = acq::run_job(job, snap);
    check.truth(result.records == plain.records, "records with and without the probe");
    check.truth(!probe.stopped, "probe stopped a whole job");

    for (size_t s = 0; s < selections.size(); s++) {
        const acq::TraceStreams& got = streams[s];
        int64_t total = int64_t(got.stream[0].size() + got.stream[1].size());
        check.equal(total, selections[s].items, std::string(selections[s].name) + ": items of the pass");
    }

    // Production order t = 2048 j + d in source 1
    const std::vector<uint64_t>& segment19 = streams[1].stream[1];
    if (segment19.size() == 20480 && corr_lane1_m19.size() == 1) {
        int wrong = 0;
        for (int t = 0; t < 20480; t++) {
            uint64_t want = acq::correlation_entry(0, 19, t / 2048, t % 2048, corr_lane1_m19[0][size_t(t)]);
            wrong += segment19[size_t(t)] != want;
        }
        check.equal(wrong, 0, "source 1 items out of production order");
    }

    // Output order and U in source 2
    const std::vector<uint64_t>& segment0 = streams[4].stream[1];
    if (segment0.size() == updates_lane1_m0.size()) {
        int wrong = 0;
        for (size_t k = 0; k < segment0.size(); k++) {
            const acq::Update& u = updates_lane1_m0[k];
            acq::Iq y{u.re, u.im};
            uint32_t power = uint32_t(int64_t(u.re) * u.re + int64_t(u.im) * u.im);
            uint32_t want_u = std::min<uint32_t>(8191, uint32_t(spec::round_shift(power, job.pshift)));
            check.equal(acq::update_value(y, job.pshift), want_u, "U of update " + str(int64_t(k)));
            wrong += segment0[k] != acq::update_entry(0, 0, 1, u.row, u.col, want_u);
        }
        check.equal(wrong, 0, "source 2 items out of the lane's output order");
    }

    // The cells are the sums of the U of both lanes' source-3 items
    std::vector<uint32_t> sums(size_t(acq::kRows) * acq::kColumns, 0);
    for (int lane = 0; lane < 2; lane++)
        for (uint64_t entry : streams.back().stream[size_t(lane)]) {
            check.equal(int64_t((entry >> 42) & 1), lane, "lane bit of a source 3 item");
            size_t row = size_t((entry >> 31) & 0x7FF), col = size_t((entry >> 26) & 31);
            sums[row * acq::kColumns + col] += uint32_t(entry & 0x1FFF);
        }
    check.truth(sums == grid, "source 3 sums against the accumulator of the pass");
}

// Job events of a pass, and a job cut short
void test_job_events(Check& check)
{
    std::vector<spec::Satellite> sats(1);
    sats[0].prn = 3;
    sats[0].delay = 100;
    sats[0].doppler = -800;
    sats[0].amplitude = 2;
    acq::Snapshot snap = spec::synthesize(sats, 16.0, 22);
    acq::JobConfig job;
    job.job_id = 0x5A;
    job.prn_mask = 1u << 2;
    job.rates.push_back(acq::make_rate_entry(0, -1000, 200));
    acq::set_default_offsets(job);
    job.pshift = 10;
    check.truth(job.rates[0].nwin >= 2, "the job has two windows or more");

    acq::TraceConfig config = single_shot(acq::kTraceEvent, 0);
    acq::JobTraceOptions options;
    options.pass_limit = 1;
    std::vector<uint32_t> best;
    options.on_pass = [&](const acq::PassInfo&, const uint32_t*, const acq::PassResult& result) {
        best.push_back(result.best);
    };
    acq::JobTrace trace = acq::trace_job(job, snap, config, options);
    check.truth(!trace.complete, "a job cut short by the pass limit");
    check.equal(trace.result.passes, 1, "passes run");
    const std::vector<uint64_t>& events = trace.items.stream[0];
    check.equal(int64_t(events.size()), 2, "events of one pass of a job cut short");
    if (events.size() == 2 && best.size() == 1) {
        check.equal_hex(events[0], acq::event_entry(1, 0x5A, 0, 1u << 2), "job start");
        check.equal_hex(events[1], acq::event_entry(2, 0x5A, 0, best[0] & 0x3FFFF), "pass end of pass 0");
    }
    check.truth(trace.items.stream[1].empty(), "capture events from a job");
}

// Host parser: header, length and a zero sum, resuming after a failed header
void test_host_parser(Check& check)
{
    acq::TraceRecord record;
    record.source = acq::kTraceEvent;
    record.entry = 0xA5C2A5C1A5C30000ull;
    std::vector<uint16_t> trace = acq::encode_trace_record(record);
    acq::Candidate candidate;
    candidate.pass.prn = 9;
    std::vector<uint16_t> cand = acq::encode_candidate(candidate, 4, 1, 0);
    std::vector<uint16_t> end = acq::encode_job_end(5, 1, acq::kStatusDone, 3);

    std::vector<uint16_t> words = {0x1234, 0xA5C3};
    words.insert(words.end(), trace.begin(), trace.end());
    std::vector<uint16_t> cut(trace.begin(), trace.begin() + 4);
    words.insert(words.end(), cut.begin(), cut.end());
    words.insert(words.end(), cand.begin(), cand.end());
    std::vector<uint16_t> bad = trace;
    bad[6] ^= 1;
    words.insert(words.end(), bad.begin(), bad.end());
    words.insert(words.end(), end.begin(), end.end());

    acq::HostParse parse = acq::parse_host_stream(words);
    check.equal(int64_t(parse.records.size()), 3, "records found");
    if (parse.records.size() == 3) {
        check.equal(parse.records[0].kind, acq::kRecordTrace, "first record kind");
        check.equal(int64_t(parse.records[0].offset), 2, "first record offset");
        check.equal(parse.records[1].kind, acq::kRecordCandidate, "second record kind");
        check.equal(int64_t(parse.records[1].offset), 14, "candidate after a cut record");
        check.equal(parse.records[2].kind, acq::kRecordJobEnd, "third record kind");
        check.equal(int64_t(parse.records[2].offset), 34, "job end after a failed record");
    }
    check.equal(int64_t(parse.skipped), int64_t(words.size()) - 26, "words skipped");
    std::vector<acq::TraceRecord> decoded = acq::trace_records(parse);
    check.truth(decoded.size() == 1 && decoded[0].entry == record.entry, "trace record decoded");

    std::vector<uint16_t> partial(words.begin(), words.begin() + 20);
    acq::HostParse open = acq::parse_host_stream(partial, false);
    check.equal(int64_t(open.pending), 14, "pending header of a record not yet complete");
    check.equal(int64_t(open.records.size()), 1, "records before the pending header");
}

// Comparison rules of the interface's timing-dependent trace fields
acq::TraceRecord with_index(acq::TraceRecord record, int index, bool lost)
{
    record.index = uint16_t(index);
    record.lost = lost;
    return record;
}

void test_checker_one_stream(Check& check)
{
    std::vector<uint64_t> entries = numbered_entries(4000);
    acq::TraceConfig config = trigger_on(numbered(300), 10);
    acq::TraceStreams model;
    model.stream[0] = entries;
    acq::TraceCheckOptions options;
    options.config = config;
    options.complete = true;

    acq::Shot shot = acq::build_shot(config, entries);
    acq::TraceCheck good = acq::check_trace_shot(shot.records, model, options);
    check.truth(good.ok, "shot without loss: " + good.message);
    check.equal(int64_t(good.matched[0]), 2048, "records matched");

    // One entry changed
    std::vector<acq::TraceRecord> changed = shot.records;
    changed[700].entry ^= 1;
    acq::TraceCheck one = acq::check_trace_shot(changed, model, options);
    check.truth(!one.ok && one.record == 700, "changed entry reported at record 700: " + one.message);

    // A continuous shot with drops: five missing before record 50, shown by LOST and a gap of 5
    config.continuous = true;
    options.config = config;
    options.complete = false;
    acq::ShotOptions taken;
    taken.continuous_entries = 1000;
    std::vector<acq::TraceRecord> stream = acq::build_shot(config, entries, taken).records;
    std::vector<acq::TraceRecord> dropped(stream.begin(), stream.begin() + 50);
    for (size_t k = 55; k < stream.size(); k++)
        dropped.push_back(with_index(stream[k], int(k), k == 55));
    check.truth(acq::check_trace_shot(dropped, model, options).ok, "five drops shown by LOST");

    std::vector<acq::TraceRecord> short_gap = dropped;
    for (size_t k = 50; k < short_gap.size(); k++)
        short_gap[k].index = uint16_t(short_gap[k].index - 1);
    acq::TraceCheck four = acq::check_trace_shot(short_gap, model, options);
    check.truth(!four.ok && four.record == 50, "gap of 4 for five drops reported at record 50: " + four.message);

    std::vector<acq::TraceRecord> long_gap = dropped;
    for (size_t k = 50; k < long_gap.size(); k++)
        long_gap[k].index = uint16_t(long_gap[k].index + 1);
    acq::TraceCheck six = acq::check_trace_shot(long_gap, model, options);
    check.truth(!six.ok && six.record == 50, "gap of 6 for five drops reported at record 50: " + six.message);

    // A gap counts only for the entries missing just before its record
    std::vector<acq::TraceRecord> late = long_gap;
    late.erase(late.begin() + 80);
    for (size_t k = 80; k < late.size(); k++)
        late[k].index = uint16_t(late[k].index - 1);
    acq::TraceCheck moved = acq::check_trace_shot(late, model, options);
    check.truth(!moved.ok && moved.record == 80, "item missing at record 80 without a gap: " + moved.message);

    std::vector<acq::TraceRecord> unflagged = dropped;
    unflagged[50].lost = false;
    acq::TraceCheck quiet = acq::check_trace_shot(unflagged, model, options);
    check.truth(!quiet.ok && quiet.record == 50, "gap without LOST reported at record 50: " + quiet.message);

    // A drop count saturated at 255 stands for more
    std::vector<acq::TraceRecord> many(stream.begin(), stream.begin() + 20);
    for (size_t k = 420; k < stream.size(); k++)
        many.push_back(with_index(stream[k], int(k) - 400 + 255, k == 420));
    check.truth(acq::check_trace_shot(many, model, options).ok, "400 drops shown as 255");
}

void test_checker_two_lanes(Check& check)
{
    acq::TraceConfig config;
    config.source = acq::kTraceUpdate;
    config.both_lanes = true;
    config.continuous = true;
    config.first_row = 0;
    config.last_row = 2047;
    acq::TraceStreams model;
    for (int k = 0; k < 400; k++) {
        model.stream[0].push_back(acq::update_entry(0, 0, 0, k, 3, uint32_t(k)));
        model.stream[1].push_back(acq::update_entry(0, 0, 1, k, 13, uint32_t(k)));
    }

    // Lane 1 trails lane 0 by three entries, lane 0 first in a shared cycle
    std::vector<uint64_t> merged;
    for (int k = 0; k < 400; k++) {
        merged.push_back(model.stream[0][size_t(k)]);
        if (k >= 3)
            merged.push_back(model.stream[1][size_t(k - 3)]);
    }
    acq::TraceCheckOptions options;
    options.config = config;
    options.start = {0, 0};
    acq::ShotOptions taken;
    taken.force_at = 0;
    taken.continuous_entries = merged.size();
    std::vector<acq::TraceRecord> records = acq::build_shot(config, merged, taken).records;
    acq::TraceCheck good = acq::check_trace_shot(records, model, options);
    check.truth(good.ok, "two lanes without loss: " + good.message);

    // Drops of both lanes at the queue, flagged on the next stored entry
    std::vector<acq::TraceRecord> lossy;
    int index = 0, gap = 0;
    for (size_t k = 0; k < records.size(); k++) {
        if (k >= 100 && k < 108) {
            gap++;
            continue;
        }
        acq::TraceRecord record = records[k];
        record.index = uint16_t(index + gap);
        record.lost = gap > 0 && k == 108;
        lossy.push_back(record);
        index = int(record.index) + 1;
        gap = 0;
    }
    acq::TraceCheck drops = acq::check_trace_shot(lossy, model, options);
    check.truth(drops.ok, "eight drops across both lanes: " + drops.message);
    check.equal(int64_t(drops.missing[0] + drops.missing[1]), 8, "items missing in both lanes");

    // Swapping the order within one lane is a mismatch, across the lanes it is not
    std::vector<acq::TraceRecord> across = records;
    std::swap(across[20].entry, across[21].entry);
    check.truth((across[20].entry >> 42 & 1) != (across[21].entry >> 42 & 1), "records 20 and 21 are of both lanes");
    check.truth(acq::check_trace_shot(across, model, options).ok, "lanes interleaved in another order");
    std::vector<acq::TraceRecord> within = records;
    std::swap(within[20].entry, within[22].entry);
    acq::TraceCheck order = acq::check_trace_shot(within, model, options);
    check.truth(!order.ok && order.record == 20, "lane order broken at record 20: " + order.message);
}

// Source 3 with both lanes through the 16-entry input queue. Lane 0 offers first in a cycle, one entry
// is stored every period cycles, and the entries that find the queue full count on the next entry that
// enters it. With flush the lanes pause until the queue is empty and then offer one entry each.
struct QueueShot {
    acq::TraceConfig config;
    acq::TraceStreams model;
    std::vector<acq::TraceRecord> records;
    std::vector<std::array<int, 2>> drops;         // per record, the entries of each lane in its gap
    std::vector<int> lane;
    std::vector<int> item;                          // position among its lane's items
};

uint64_t lane_item(int lane, int k)
{
    return acq::update_entry(k >> 16, (k >> 11) & 31, lane, k & 0x7FF, 3 + 10 * lane, uint32_t(k) & 0x1FFF);
}

QueueShot queue_shot(int cycles, int period, const std::function<bool(int, int)>& offers, bool flush)
{
    QueueShot shot;
    shot.config.source = acq::kTraceUpdate;
    shot.config.both_lanes = true;
    shot.config.continuous = true;
    shot.config.first_row = 0;
    shot.config.last_row = 2047;

    struct Queued {
        uint64_t entry;
        int lane;
        int item;
        int index;
        std::array<int, 2> drops;
    };
    std::deque<Queued> queue;
    std::array<int, 2> pending = {0, 0};
    int made = 0;
    auto offer = [&](int lane) {
        std::vector<uint64_t>& items = shot.model.stream[size_t(lane)];
        items.push_back(lane_item(lane, int(items.size())));
        if (queue.size() == 16) {
            pending[size_t(lane)]++;
        } else {
            queue.push_back({items.back(), lane, int(items.size()) - 1, made, pending});
            pending = {0, 0};
        }
        made++;
    };
    auto store = [&]() {
        const Queued& head = queue.front();
        acq::TraceRecord record;
        record.index = uint16_t(head.index);
        record.source = acq::kTraceUpdate;
        record.lost = head.drops[0] + head.drops[1] > 0;
        record.trigger = shot.records.empty();
        record.entry = head.entry;
        shot.records.push_back(record);
        shot.drops.push_back(head.drops);
        shot.lane.push_back(head.lane);
        shot.item.push_back(head.item);
        queue.pop_front();
    };

    for (int cycle = 0; cycle < cycles; cycle++) {
        for (int lane = 0; lane < 2; lane++)
            if (offers(cycle, lane))
                offer(lane);
        if (cycle % period == period - 1 && !queue.empty())
            store();
    }
    while (!queue.empty())
        store();
    if (flush) {
        offer(0);
        offer(1);
        store();
        store();
    }
    return shot;
}

acq::TraceCheckOptions queue_options(const QueueShot& shot, bool anchored)
{
    acq::TraceCheckOptions options;
    options.config = shot.config;
    if (anchored)
        options.start = {0, 0};
    return options;
}

// Items a lane skips between its first record (or item 0) and its last record
std::array<int64_t, 2> skipped_items(const QueueShot& shot, bool anchored)
{
    std::array<int64_t, 2> skipped = {0, 0};
    for (int lane = 0; lane < 2; lane++) {
        int64_t first = -1, last = -1, count = 0;
        for (size_t i = 0; i < shot.records.size(); i++) {
            if (shot.lane[i] != lane)
                continue;
            if (first < 0)
                first = shot.item[i];
            last = shot.item[i];
            count++;
        }
        if (count)
            skipped[size_t(lane)] = last + 1 - (anchored ? 0 : first) - count;
    }
    return skipped;
}

int records_of(const QueueShot& shot, int lane)
{
    return int(std::count(shot.lane.begin(), shot.lane.end(), lane));
}

int gap_of(const std::vector<acq::TraceRecord>& records, size_t i)
{
    return i == 0 ? records[i].index : uint16_t(records[i].index - records[i - 1].index - 1);
}

// Index changes keep LOST on exactly the records with a gap, so only the accounting can fail
void shift_indices(std::vector<acq::TraceRecord>& records, size_t from, size_t to, int delta)
{
    for (size_t i = from; i < to && i < records.size(); i++)
        records[i].index = uint16_t(records[i].index + delta);
    for (size_t i = 0; i < records.size(); i++)
        records[i].lost = gap_of(records, i) != 0;
}

// Lane 1 offers nothing before cycle late
std::function<bool(int, int)> random_offers(unsigned seed, int cycles, double lane0, double lane1, int late = 0)
{
    auto table = std::make_shared<std::vector<std::array<bool, 2>>>(size_t(cycles));
    std::mt19937 random(seed);
    for (int k = 0; k < cycles; k++) {
        (*table)[size_t(k)][0] = random() < lane0 * 4294967296.0;
        (*table)[size_t(k)][1] = random() < lane1 * 4294967296.0 && k >= late;
    }
    return [table](int cycle, int lane) { return (*table)[size_t(cycle)][size_t(lane)]; };
}

// Lane 0 offers in every cycle but two in 97 and lane 1 from cycle 40 on, and one entry is stored every
// eighth cycle. Lane 1 then gets through only after an idle cycle of lane 0, and its drops before its
// first record and after its last one share the gaps of lane 0's records.
bool lane0_first(int cycle, int lane)
{
    return lane == 0 ? cycle % 97 > 1 : cycle >= 40;
}

void test_checker_queue_shots(Check& check)
{
    struct Case {
        const char* name;
        QueueShot shot;
    };
    std::vector<Case> cases;
    cases.push_back({"lane 0 first", queue_shot(4000, 8, lane0_first, false)});
    cases.push_back({"lane 0 first, flushed", queue_shot(4000, 8, lane0_first, true)});
    cases.push_back({"random offers", queue_shot(3000, 2, random_offers(11, 3000, 0.6, 0.5), false)});
    cases.push_back({"random offers, flushed", queue_shot(3000, 2, random_offers(12, 3000, 0.5, 0.6), true)});
    cases.push_back({"lane 1 idle", queue_shot(1500, 3, [](int c, int lane) { return lane == 0 || c > 1000; }, false)});

    const QueueShot& first = cases[0].shot;
    int lane1 = records_of(first, 1);
    check.truth(lane1 >= 3 && lane1 * 20 < records_of(first, 0),
                "lane 0 first: lane 1 has few records (" + str(lane1) + " of " + str(int64_t(first.records.size())) +
                    ")");
    size_t first1 = first.lane.size(), last1 = 0;
    for (size_t i = 0; i < first.lane.size(); i++)
        if (first.lane[i] == 1) {
            first1 = std::min(first1, i);
            last1 = i;
        }
    int64_t before = 0, after = 0;
    for (size_t i = 0; i < first.drops.size(); i++) {
        before += i <= first1 ? first.drops[i][1] : 0;
        after += i > last1 ? first.drops[i][1] : 0;
    }
    check.truth(before > 100 && after > 100, "lane 0 first: lane 1 drops before its first record (" + str(before) +
                                                 ") and after its last (" + str(after) + ")");

    for (const Case& c : cases)
        for (bool anchored : {false, true}) {
            std::string name = std::string(c.name) + (anchored ? ", from item 0" : "");
            acq::TraceCheckOptions options = queue_options(c.shot, anchored);
            acq::TraceCheck result = acq::check_trace_shot(c.shot.records, c.shot.model, options);
            check.truth(result.ok, name + ": " + result.message);
            std::array<int64_t, 2> skipped = skipped_items(c.shot, anchored);
            for (int lane = 0; lane < 2; lane++) {
                check.equal(int64_t(result.matched[size_t(lane)]), records_of(c.shot, lane),
                            name + ": records of lane " + str(lane));
                check.equal(int64_t(result.missing[size_t(lane)]), skipped[size_t(lane)],
                            name + ": items skipped in lane " + str(lane));
            }
        }

    // Saturated and transit gaps: records 40 to 199 of a shot lost on the way or behind a gap of 255
    QueueShot& random = cases[2].shot;
    std::vector<acq::TraceRecord> cut(random.records.begin(), random.records.begin() + 40);
    cut.insert(cut.end(), random.records.begin() + 200, random.records.end());
    acq::TraceCheckOptions transit = queue_options(random, false);
    transit.transit_gaps = true;
    check.truth(gap_of(cut, 40) >= 256, "records 40 to 199 leave a gap of 256 or more");
    acq::TraceCheck lost_on_way = acq::check_trace_shot(cut, random.model, transit);
    check.truth(lost_on_way.ok, "records lost on the way: " + lost_on_way.message);
    shift_indices(cut, 40, cut.size(), 255 - gap_of(cut, 40));
    acq::TraceCheck saturated = acq::check_trace_shot(cut, random.model, queue_options(random, false));
    check.truth(saturated.ok, "gap of 255 with LOST: " + saturated.message);
    cut[40].lost = false;
    acq::TraceCheck bounded = acq::check_trace_shot(cut, random.model, transit);
    check.truth(!bounded.ok, "a transit gap of 255 is bounded");
}

// A window of a lane whose gaps hold that lane's drops alone: its first and last record
bool own_window(const QueueShot& shot, size_t& from, size_t& to)
{
    for (size_t q = 1; q < shot.records.size(); q++) {
        int lane = shot.lane[q];
        size_t p = q;
        while (p > 0 && shot.lane[p - 1] != lane)
            p--;
        if (p == 0)
            continue;
        int own = 0, other = 0;
        for (size_t i = p; i <= q; i++) {
            own += shot.drops[i][size_t(lane)];
            other += shot.drops[i][size_t(1 - lane)];
        }
        if (own >= 2 && other == 0 && p >= 2 && q + 2 < shot.records.size()) {
            from = p;
            to = q;
            return true;
        }
    }
    return false;
}

void test_checker_queue_faults(Check& check)
{
    // From item 0 and flushed, every gap lies where both lanes are bracketed, so the gaps must hold the
    // skipped items exactly
    for (bool lane0 : {true, false}) {
        QueueShot shot = lane0 ? queue_shot(3000, 8, lane0_first, true)
                               : queue_shot(3000, 2, random_offers(21, 3000, 0.6, 0.6), true);
        std::string name = lane0 ? "lane 0 first" : "random offers";
        acq::TraceCheckOptions options = queue_options(shot, true);
        acq::TraceCheck good = acq::check_trace_shot(shot.records, shot.model, options);
        check.truth(good.ok, name + ": " + good.message);

        // Gap one larger
        size_t at = shot.records.size() / 2;
        while (gap_of(shot.records, at) == 0)
            at++;
        std::vector<acq::TraceRecord> larger = shot.records;
        shift_indices(larger, at, larger.size(), 1);
        acq::TraceCheck wide = acq::check_trace_shot(larger, shot.model, options);
        check.truth(!wide.ok && wide.record >= at, name + ": gap one larger at record " + str(int64_t(at)) +
                                                      " reported at or after it: " + wide.message);
        std::vector<acq::TraceRecord> smaller = shot.records;
        shift_indices(smaller, at, smaller.size(), -1);
        acq::TraceCheck narrow = acq::check_trace_shot(smaller, shot.model, options);
        check.truth(!narrow.ok && narrow.record >= at, name + ": gap one smaller at record " + str(int64_t(at)) +
                                                         " reported at or after it: " + narrow.message);

        // A record missing without a gap, once of each lane
        for (int lane = 0; lane < 2; lane++) {
            size_t gone = shot.records.size() / 3;
            while (shot.lane[gone] != lane || shot.lane[gone + 1] == lane)
                gone++;
            std::vector<acq::TraceRecord> missing = shot.records;
            missing.erase(missing.begin() + long(gone));
            shift_indices(missing, gone, missing.size(), -1);
            acq::TraceCheck quiet = acq::check_trace_shot(missing, shot.model, options);
            check.truth(!quiet.ok && quiet.record >= gone, name + ": record " + str(int64_t(gone)) + " of lane " +
                                                              str(lane) + " missing without a gap: " + quiet.message);
        }

        // Two items of one lane swapped
        size_t a = shot.records.size() / 4;
        while (shot.lane[a] != 1)
            a++;
        size_t b = a + 1;
        while (shot.lane[b] != 1)
            b++;
        std::vector<acq::TraceRecord> swapped = shot.records;
        std::swap(swapped[a].entry, swapped[b].entry);
        acq::TraceCheck order = acq::check_trace_shot(swapped, shot.model, options);
        check.truth(!order.ok && (order.record == a || order.record == b),
                    name + ": lane 1 items of records " + str(int64_t(a)) + " and " + str(int64_t(b)) +
                        " swapped: " + order.message);
    }

    // Drops of a lane moved to a gap outside its window, ahead of it and behind it
    QueueShot shot = queue_shot(3000, 3, random_offers(31, 3000, 0.45, 0.45), false);
    size_t from = 0, to = 0;
    bool found = own_window(shot, from, to);
    check.truth(found, "a window whose gaps hold the drops of its lane alone");
    if (!found)
        return;
    for (bool anchored : {false, true}) {
        acq::TraceCheckOptions options = queue_options(shot, anchored);
        acq::TraceCheck good = acq::check_trace_shot(shot.records, shot.model, options);
        check.truth(good.ok, "random offers, period 3: " + good.message);
        size_t donor = from;
        while (gap_of(shot.records, donor) == 0)
            donor++;
        std::string window = "window of records " + str(int64_t(from)) + " to " + str(int64_t(to));

        std::vector<acq::TraceRecord> later = shot.records;
        shift_indices(later, donor, to + 1, -1);
        acq::TraceCheck behind = acq::check_trace_shot(later, shot.model, options);
        check.truth(!behind.ok && behind.record == to, "a drop of the " + window + " moved to record " +
                                                           str(int64_t(to + 1)) + ": " + behind.message);

        std::vector<acq::TraceRecord> earlier = shot.records;
        shift_indices(earlier, from - 1, donor, 1);
        acq::TraceCheck ahead = acq::check_trace_shot(earlier, shot.model, options);
        check.truth(!ahead.ok && ahead.record == to, "a drop of the " + window + " moved to record " +
                                                         str(int64_t(from - 1)) + ": " + ahead.message);
    }
}

// Whether some split of every gap between the lanes' windows meets each window's skipped items, found
// by listing the usage pairs that the windows open at each record can have reached
bool split_exists(const std::vector<acq::TraceRecord>& records, const acq::TraceStreams& model,
                  std::array<long, 2> start)
{
    size_t n = records.size();
    std::array<std::vector<size_t>, 2> at;
    std::array<std::vector<long>, 2> item;
    for (size_t i = 0; i < n; i++) {
        size_t lane = size_t(records[i].entry >> 42 & 1);
        const std::vector<uint64_t>& items = model.stream[lane];
        size_t from = item[lane].empty() ? 0 : size_t(item[lane].back() + 1);
        auto found = std::find(items.begin() + long(from), items.end(), records[i].entry);
        if (found == items.end())
            return false;
        at[lane].push_back(i);
        item[lane].push_back(long(found - items.begin()));
    }

    std::array<std::vector<int>, 2> window;
    std::array<std::vector<long>, 2> demand;
    for (size_t lane = 0; lane < 2; lane++) {
        window[lane].assign(n, -1);
        demand[lane].assign(at[lane].size(), 0);
        for (size_t k = 0; k < at[lane].size(); k++) {
            if (k == 0 && start[lane] < 0)
                continue;
            size_t from = k == 0 ? 0 : at[lane][k - 1] + 1;
            demand[lane][k] = k == 0 ? item[lane][0] - start[lane] : item[lane][k] - item[lane][k - 1] - 1;
            for (size_t g = from; g <= at[lane][k]; g++)
                window[lane][g] = int(k);
        }
    }

    std::set<std::pair<long, long>> reached = {{0, 0}};
    for (size_t i = 0; i < n; i++) {
        long gap = gap_of(records, i);
        int w0 = window[0][i], w1 = window[1][i];
        bool strict = true;
        for (size_t lane = 0; lane < 2; lane++)
            if (!model.stream[lane].empty() && window[lane][i] < 0)
                strict = false;
        std::set<std::pair<long, long>> next;
        for (const auto& usage : reached)
            for (long x = 0; x <= (w0 >= 0 ? gap : 0); x++)
                for (long y = 0; y <= (w1 >= 0 ? gap - x : 0); y++) {
                    if (strict && x + y != gap)
                        continue;
                    long a = usage.first + x, b = usage.second + y;
                    if ((w0 >= 0 && a > demand[0][size_t(w0)]) || (w1 >= 0 && b > demand[1][size_t(w1)]))
                        continue;
                    next.insert({a, b});
                }
        reached.swap(next);

        size_t lane = size_t(records[i].entry >> 42 & 1);
        int k = window[lane][i];
        if (k >= 0 && at[lane][size_t(k)] == i) {
            std::set<std::pair<long, long>> kept;
            for (const auto& usage : reached) {
                long used = lane == 0 ? usage.first : usage.second;
                if (used == demand[lane][size_t(k)])
                    kept.insert(lane == 0 ? std::make_pair(0L, usage.second) : std::make_pair(usage.first, 0L));
            }
            reached.swap(kept);
        }
        if (reached.empty())
            return false;
    }
    return true;
}

// Small queue shots with one index or record changed, against the listing of every split
void test_checker_exhaustive(Check& check)
{
    std::mt19937 random(2027);
    int agree = 0, feasible_changed = 0, infeasible = 0;
    for (int trial = 0; trial < 3000; trial++) {
        int cycles = 30 + int(random() % 50);
        int period = 2 + int(random() % 3);
        double lane0 = 0.3 + 0.7 * (random() % 100) / 100.0, lane1 = 0.3 + 0.7 * (random() % 100) / 100.0;
        int late = random() % 2 ? 0 : int(random() % 30);
        QueueShot shot = queue_shot(cycles, period, random_offers(unsigned(random()), cycles, lane0, lane1, late),
                                    random() % 2);
        std::vector<acq::TraceRecord> records = shot.records;
        size_t n = records.size();
        int change = int(random() % 5);
        size_t r = 1 + random() % (n - 1), other = random() % n;
        if (change == 1) {
            shift_indices(records, r, n, 1);
        } else if (change == 2 && gap_of(records, r) > 0) {
            shift_indices(records, r, n, -1);
        } else if (change == 3 && gap_of(records, r) > 0 && other != r) {
            if (other > r)
                shift_indices(records, r, other, -1);
            else
                shift_indices(records, other, r, 1);
        } else if (change == 4) {
            records.erase(records.begin() + long(r));
            shift_indices(records, r, records.size(), -1);
        } else {
            change = 0;
        }

        std::array<long, 2> start = {random() % 2 ? 0L : -1L, random() % 2 ? 0L : -1L};
        acq::TraceCheckOptions options = queue_options(shot, false);
        options.start = start;
        bool want = split_exists(records, shot.model, start);
        acq::TraceCheck got = acq::check_trace_shot(records, shot.model, options);
        if (got.ok == want)
            agree++;
        else
            check.fail("trial " + str(trial) + ", change " + str(change) + ": checker " + str(got.ok) +
                       ", listing " + str(want) + " " + got.message);
        feasible_changed += change && want;
        infeasible += !want;
        if (change == 0)
            check.truth(want, "trial " + str(trial) + ": unchanged shot has a split");
    }
    check.equal(agree, 3000, "trials where the checker agrees with the listing");
    check.truth(feasible_changed > 100 && infeasible > 300,
                "changed shots both accepted and refused (" + str(feasible_changed) + " and " + str(infeasible) + ")");
}

// 30,000 records of lane 0 first, checked in well under a second
void test_checker_speed(Check& check)
{
    QueueShot shot = queue_shot(240000, 8, lane0_first, false);
    check.truth(shot.records.size() >= 30000, "records of the shot: " + str(int64_t(shot.records.size())));
    auto begin = std::chrono::steady_clock::now();
    acq::TraceCheck result = acq::check_trace_shot(shot.records, shot.model, queue_options(shot, false));
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    check.truth(result.ok, "long shot: " + result.message);
    check.truth(seconds < 1.0, "check of " + str(int64_t(shot.records.size())) + " records took " +
                                   std::to_string(seconds) + " s");
}

struct TestCase {
    const char* name;
    void (*run)(Check&);
};

const TestCase kTests[] = {
    {"trace_entry_layouts", test_entry_layouts},
    {"trace_example_record", test_example_record},
    {"trace_shot_pre3_e10", test_shot_pre3_e10},
    {"trace_shot_pre3_e2", test_shot_pre3_e2},
    {"trace_shot_rules", test_shot_rules},
    {"trace_selections", test_selections},
    {"trace_job_items", test_job_items},
    {"trace_job_events", test_job_events},
    {"trace_host_parser", test_host_parser},
    {"trace_checker_one_stream", test_checker_one_stream},
    {"trace_checker_two_lanes", test_checker_two_lanes},
    {"trace_checker_queue_shots", test_checker_queue_shots},
    {"trace_checker_queue_faults", test_checker_queue_faults},
    {"trace_checker_exhaustive", test_checker_exhaustive},
    {"trace_checker_speed", test_checker_speed},
};

}  // namespace

int main(int argc, char** argv)
{
    bool verbose = false;
    const char* only = nullptr;
    for (int i = 1; i < argc; i++) {
        if (std::strcmp(argv[i], "-v") == 0)
            verbose = true;
        else
            only = argv[i];
    }

    int passed = 0, failed = 0;
    for (const TestCase& test : kTests) {
        if (only && std::strcmp(only, test.name) != 0)
            continue;
        Check check;
        try {
            test.run(check);
        } catch (const std::exception& error) {
            check.fail(std::string("exception: ") + error.what());
        } catch (...) {
            check.fail("unknown exception");
        }
        if (check.failures == 0) {
            passed++;
            std::printf("PASS %s\n", test.name);
        } else {
            failed++;
            std::printf("FAIL %s: %s (%d failed checks)\n", test.name, check.notes[0].c_str(), check.failures);
            if (verbose)
                for (size_t i = 1; i < check.notes.size(); i++)
                    std::printf("     %s\n", check.notes[i].c_str());
        }
        std::fflush(stdout);
    }
    if (only && passed + failed == 0) {
        std::printf("no test named %s\n", only);
        failed = 1;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}

// Directed tests of a record cut by a usb reset and finished by the bridge
#include "toptb_bench.h"

#include "Vtb_top.h"
#include "acq_trace.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <functional>
#include <iterator>
#include <set>

namespace toptb {

namespace {

constexpr uint32_t kTraceCtrl = 0x030;
constexpr uint32_t kTraceStatus = 0x039;
constexpr uint32_t kTraceLost = 0x03A;
constexpr uint32_t kTraceSent = 0x03B;

constexpr uint32_t kTraceArm = 1u << 0;
constexpr uint32_t kTraceDisarm = 1u << 1;
constexpr uint32_t kTraceForce = 1u << 2;
constexpr uint32_t kTraceContinuous = 1u << 3;

constexpr uint32_t kArmed = 1u << 0;
constexpr uint32_t kShotDone = 1u << 2;

constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1000000;

constexpr size_t kTraceWords = 8;
constexpr size_t kJobEndWords = 6;

// Words held between the framer and the pins once usb_txe_n has been high
// for a few microseconds (the crossing FIFO and 32 in the record buffer of
// the usb side). The tests check the place it gives through TRACE_SENT.
//
// The core side pushes on a ready registered a cycle earlier, so a fill or
// top-up without a pause ends with 16 words in the FIFO. When the chip has
// taken a single word of the held stream the FIFO keeps 15, because one free
// place is not room for two.
size_t in_flight(size_t taken) { return taken == 1 ? 47 : 48; }

std::string text(const char* fmt, ...) {
    char buffer[1024];
    va_list args;
    va_start(args, fmt);
    std::vsnprintf(buffer, sizeof buffer, fmt, args);
    va_end(args);
    return buffer;
}

size_t records_for(size_t words) { return (words + kTraceWords - 1) / kTraceWords; }

struct ShotRecord {
    size_t offset = 0;
    acq::TraceRecord record;
};

class Cutter {
public:
    explicit Cutter(Bench& bench) : b(bench) {
        b.usb.keep_stream = true;
        b.bridge.force_ready = true;
    }

    Bench& b;

    // usb_clk edges as the chip model counts them
    uint64_t edge() const { return b.bridge.cycles; }

    void step_to(uint64_t target) {
        while (b.bridge.cycles < target)
            b.run_ps(1000);
    }

    void hold(bool busy) { b.bridge.force_busy = busy; }

    bool wait_idle(uint64_t quiet, uint64_t timeout = 20000) {
        if (b.spoiled("quiet"))
            quiet = timeout + 1;
        uint64_t end = edge() + timeout;
        size_t words = b.usb.stream.size();
        uint64_t since = edge();
        while (edge() < end) {
            step_to(edge() + 1);
            if (b.usb.stream.size() != words) {
                words = b.usb.stream.size();
                since = edge();
            } else if (edge() - since >= quiet) {
                return true;
            }
        }
        return false;
    }

    bool wait_quiet(uint64_t quiet_ps, uint64_t timeout_ps) {
        if (b.spoiled("quiet"))
            quiet_ps = timeout_ps + 1;
        uint64_t end = b.now() + timeout_ps;
        size_t words = b.usb.stream.size();
        uint64_t since = b.now();
        while (b.now() < end) {
            b.run_ps(kUs);
            if (b.usb.stream.size() != words) {
                words = b.usb.stream.size();
                since = b.now();
            } else if (b.now() - since >= quiet_ps) {
                return true;
            }
        }
        return false;
    }

    // usb_txe_n low for as many edges as words are missing to `count` from
    // `base` on, then high again. The bridge drives a word at every edge, and
    // the chip sees a flag set just after an edge from the second edge on.
    size_t let_through(size_t base, size_t count) {
        size_t missing = count - std::min(count, b.usb.stream.size() - base);
        step_to(edge() + 1);
        hold(false);
        step_to(edge() + missing);
        hold(true);
        step_to(edge() + 6);
        return b.usb.stream.size() - base;
    }

    // Words taken from `base` on while the usb reset is still asserted
    size_t finished_in_reset(size_t base) {
        b.run_ps(kUs);
        return b.usb.stream.size() - base;
    }

    // CONTROL write driven here, so that `action` can run at offset_ps from
    // the last SCK rising edge and `watch` after every nanosecond from it
    void control(uint32_t value, int64_t offset_ps, const std::function<void()>& action,
                 const std::function<void()>& watch) {
        std::vector<uint8_t> out = {uint8_t((kControl >> 8) & 0xF), uint8_t(kControl & 0xFF), uint8_t(value >> 24),
                                    uint8_t(value >> 16), uint8_t(value >> 8), uint8_t(value)};
        size_t bits = out.size() * 8;
        uint64_t half = b.spi_half_ps;
        uint64_t start = b.now();
        uint64_t last_edge = start + half + 2 * half * (bits - 1);
        uint64_t action_at = uint64_t(std::max<int64_t>(int64_t(start), int64_t(last_edge) + offset_ps));
        bool pending = bool(action);
        auto advance = [&](uint64_t until) {
            while (b.now() < until) {
                uint64_t step = b.now() >= last_edge ? 1000 : until - b.now();
                if (pending && action_at > b.now())
                    step = std::min(step, action_at - b.now());
                b.run_ps(std::min(step, until - b.now()));
                if (pending && b.now() >= action_at) {
                    action();
                    pending = false;
                }
                if (watch && b.now() >= last_edge)
                    watch();
            }
        };
        auto pins = [&](int sck, int cs_n, int mosi) {
            b.top->spi_sck = sck;
            b.top->spi_cs_n = cs_n;
            b.top->spi_mosi = mosi;
            b.top->eval();
        };
        auto bit_of = [&](size_t i) { return (out[i / 8] >> (7 - i % 8)) & 1; };

        uint64_t t = start;
        pins(0, 0, bit_of(0));
        advance(t += half);
        for (size_t i = 0; i < bits; ++i) {
            pins(1, 0, bit_of(i));
            advance(t += half);
            pins(0, 0, i + 1 < bits ? bit_of(i + 1) : 0);
            advance(t += half);
        }
        pins(0, 1, 0);
        advance(t += std::max<uint64_t>(b.spi_gap_ps, 2 * kUs));
        if (pending)
            action();
    }

    // Job-end records: START with RATE_COUNT 0 on the valid slot 1 ends at
    // once with ERROR 3. JOB_CONFIG is written once, so a record needs one
    // frame and the trace queue does not overflow while the bridge is held.
    int jobs = 0;
    int job_id = 0;

    void configure_jobs(int id) {
        job_id = id & 0xFF;
        b.write(kJobConfig, 1u | (uint32_t(job_id) << 8));
    }

    std::vector<uint16_t> bad_job() {
        b.write(kControl, kStart);
        return acq::encode_job_end(uint16_t(jobs++), job_id, acq::kStatusDone | (3 << 4), 0);
    }

    // Continuous source-0 shot of the capture into slot 0
    size_t shot_first = 0;
    uint32_t shot_dropped = 0;
    int arms = 0;
    bool parity = false;

    void arm() {
        shot_dropped = b.read(kUsbDropped);
        shot_first = b.usb.stream.size();
        b.write(kTraceCtrl, kTraceContinuous | kTraceArm | kTraceForce);
        parity = (arms++ & 1) != 0;
    }

    bool wait_trace(uint64_t records) {
        uint64_t target = b.usb.trace_records + records + (b.spoiled("flow") ? 1000000 : 0);
        return b.wait_for([&] { return b.usb.trace_records >= target; }, 100 * kUs, 200 * kNs);
    }

    // TRACE_LOST is read before DISARM, which counts the entries in the input
    // queue at that cycle as lost. With source 0 one can be there by chance.
    uint32_t lost_at_close = 0;

    void close(const std::string& name) {
        lost_at_close = b.read(kTraceLost);
        b.write(kTraceCtrl, kTraceContinuous | kTraceDisarm);
        uint32_t s = 0;
        uint32_t want = b.spoiled("done") ? kArmed : kShotDone;
        bool done = b.wait_for([&] { return ((s = b.read(kTraceStatus)) & (kArmed | kShotDone)) == want; },
                               500 * kUs, 10 * kUs);
        b.check(done, name + text(": DONE after DISARM once the shot has drained, TRACE_STATUS 0x%08x", s));
        b.check(wait_quiet(20 * kUs, 2000 * kUs), name + ": bridge quiet after the shot");
    }

    // Good trace records of the current shot, through the host parser
    std::vector<ShotRecord> shot() const {
        const std::vector<uint16_t>& stream = b.usb.stream;
        std::vector<uint16_t> words(stream.begin() + long(std::min(shot_first, stream.size())), stream.end());
        acq::HostParse parsed = acq::parse_host_stream(words, true);
        std::vector<ShotRecord> out;
        for (const acq::HostRecord& h : parsed.records) {
            ShotRecord s;
            if (h.kind != acq::kRecordTrace || !acq::decode_trace_record(h.words.data(), s.record) ||
                s.record.parity != parity)
                continue;
            s.offset = shot_first + h.offset;
            out.push_back(s);
        }
        return out;
    }

    size_t records_before(size_t word) const {
        std::vector<ShotRecord> got = shot();
        return size_t(std::count_if(got.begin(), got.end(), [&](const ShotRecord& s) { return s.offset < word; }));
    }

    // Index of the next trace record of the shot after those received so far
    uint16_t next_index() const {
        std::vector<ShotRecord> got = shot();
        return got.empty() ? 0 : uint16_t(got.back().record.index + 1);
    }

    // Host parser over every word since the board reset: no failed header and no word outside a record
    void check_parse(const std::string& label) {
        acq::HostParse parsed = acq::parse_host_stream(b.usb.stream, true);
        size_t covered = 0;
        size_t first_gap = SIZE_MAX;
        for (const acq::HostRecord& h : parsed.records) {
            if (h.offset != covered && first_gap == SIZE_MAX)
                first_gap = covered;
            covered = h.offset + h.words.size();
        }
        if (covered != b.usb.stream.size() && first_gap == SIZE_MAX)
            first_gap = covered;
        b.check(parsed.skipped == (b.spoiled("parse") ? 1u : 0u),
                label + text(": the host parser accepts every one of the %zu words since reset (%zu outside a record, "
                             "first at word %lld)",
                             b.usb.stream.size(), parsed.skipped,
                             first_gap == SIZE_MAX ? -1ll : (long long)first_gap));
    }

    // Per-shot rules once the bridge is quiet, and the increase of USB_DROPPED
    uint32_t check_shot(const std::string& label) {
        std::vector<ShotRecord> got = shot();
        if (b.spoiled("index") && got.size() > 2)
            got.insert(got.begin() + 1, got[1]);
        uint32_t sent = b.read(kTraceSent) + (b.spoiled("sent") ? 1u : 0u);
        uint32_t lost = b.read(kTraceLost);
        uint32_t dropped = b.read(kUsbDropped) - shot_dropped;
        size_t repeated = 0, flagged = 0, other = 0;
        uint64_t gap = 0;
        uint16_t next = 0;
        for (const ShotRecord& s : got) {
            uint16_t step = uint16_t(s.record.index - next);
            if (step >= 0x8000)
                ++repeated;
            else
                gap += step;
            flagged += s.record.lost;
            other += s.record.source != acq::kTraceCapture;
            next = uint16_t(s.record.index + 1);
        }
        b.check(!got.empty() && repeated == 0 && other == 0 && flagged == 0 && lost_at_close == 0,
                label + text(": %zu source-0 records, none twice or out of order (%zu), none with LOST (%zu), "
                             "TRACE_LOST %u before DISARM (%u after)",
                             got.size(), repeated, flagged, lost_at_close, lost));
        b.check(gap == dropped && dropped + got.size() == sent,
                label + text(": index gap %llu and USB_DROPPED +%u, which plus %zu good records equals TRACE_SENT %u",
                             (unsigned long long)gap, dropped, got.size(), sent));
        return dropped;
    }

    bool stream_equals(size_t at, const std::vector<uint16_t>& words) const {
        const std::vector<uint16_t>& s = b.usb.stream;
        return at + words.size() <= s.size() && std::equal(words.begin(), words.end(), s.begin() + long(at));
    }

    // The trace record of the shot that starts at `at`, if whole there
    bool trace_at(size_t at, acq::TraceRecord& record) const {
        const std::vector<uint16_t>& s = b.usb.stream;
        return at + kTraceWords <= s.size() && acq::decode_trace_record(&s[at], record) && record.parity == parity &&
               record.source == acq::kTraceCapture && !record.lost;
    }

    size_t copies(uint16_t index) const {
        std::vector<ShotRecord> got = shot();
        return size_t(std::count_if(got.begin(), got.end(), [&](const ShotRecord& s) {
            return s.record.index == index;
        }));
    }
};

std::string list(const std::set<size_t>& values) {
    std::string out;
    for (size_t v : values)
        out += text(" %zu", v);
    return out;
}

// Trace record cut after k words with a job-end record waiting, then a
// job-end record cut after k words with trace records behind it. The bridge
// finishes the cut record in reset, and the core sends the job-end records
// not yet complete again after the release.
void test_cut_replay(Bench& b) {
    const std::string name = "usb cut replay";
    Cutter c(b);
    b.mark_valid(1);
    c.configure_jobs(0x5A);
    b.arm(0);
    b.check(b.read(kStatus) & (b.spoiled("capture") ? kCaptureRefused : kCaptureActive),
            name + ": capture into slot 0 runs as the trace source");

    std::set<size_t> seen;
    size_t most_open = 0;
    for (int run = 0; run < 14 && seen.size() < kTraceWords - 1; ++run) {
        size_t target = 1;
        while (seen.count(target))
            ++target;
        std::string label = name + text(", trace record cut after word %zu", target);
        uint32_t resent = b.read(kUsbResent);
        c.arm();
        b.check(c.wait_trace(2), label + ": trace records flow");
        b.check(c.wait_idle(20), label + ": stream idle between records");

        size_t base = b.usb.stream.size();
        c.hold(true);
        b.run_ps(10 * kUs);
        uint16_t held = c.next_index();
        size_t before = c.records_before(base);
        size_t taken = c.let_through(base, target);
        b.run_ps(2 * kUs);
        std::vector<uint16_t> job_end = c.bad_job();
        size_t first_record = b.usb.records.size();
        b.run_ps(2 * kUs);

        // Place of the framer: the cut record and every record started after it are incomplete
        size_t pushed = taken + in_flight(taken);
        size_t open = records_for(pushed);
        uint32_t sent = b.read(kTraceSent);
        bool placed = taken >= 1 && taken < kTraceWords &&
                      sent == before + pushed / kTraceWords + (b.spoiled("placed") ? 1 : 0);
        b.check(placed, label + text(": %zu words taken, TRACE_SENT %u with %zu records framed whole, so %zu trace "
                                     "records incomplete and the job-end record waiting",
                                     taken, sent, before + pushed / kTraceWords, open));

        b.write(kControl, kRstUsb);
        b.run_ps(2 * kUs);
        c.hold(false);
        size_t in_reset = c.finished_in_reset(base) + (b.spoiled("finish") ? 1 : 0);
        b.check(in_reset == kTraceWords,
                label + text(": record %u finished in reset, %zu words from the cut on taken before the release",
                             held, in_reset));
        b.write(kControl, 0);
        bool arrived = b.wait_records(first_record + 1 + (b.spoiled("arrive") ? 1 : 0), 500 * kUs);
        b.check(arrived, label + ": the job-end record arrives");
        b.run_ps(20 * kUs);
        c.close(label);

        // Stream from the cut: the trace record whole, then the job-end record
        acq::TraceRecord first;
        bool whole = c.trace_at(base, first) && first.index == held;
        std::vector<uint16_t> want = job_end;
        if (b.spoiled("order"))
            want = std::vector<uint16_t>(b.usb.stream.begin() + long(base), b.usb.stream.begin() + long(base + 6));
        bool next = c.stream_equals(base + kTraceWords, want);
        b.check(whole && next,
                label + text(": record %u is whole at the cut and the job-end record follows it (record %s, index %u, "
                             "job-end %s)",
                             held, whole ? "whole" : "broken", unsigned(first.index), next ? "next" : "not next"));
        size_t count = c.copies(held) + (b.spoiled("copies") ? 1 : 0);
        b.check(count == 1, label + text(": record %u received once (%zu)", held, count));
        c.check_parse(label);
        b.compare_records(label, first_record, {job_end});

        uint32_t rise = b.read(kUsbResent) - resent;
        b.check(rise == (b.spoiled("resent") ? 2u : 1u), label + text(": USB_RESENT rises by %u", rise));
        uint32_t dropped = c.check_shot(label);
        uint32_t others = uint32_t(open - 1) + (b.spoiled("dropped") ? 1u : 0u);
        b.check(dropped == others,
                label + text(": USB_DROPPED rises by %u, the %u other incomplete trace records", dropped, others));
        if (placed && whole) {
            seen.insert(taken);
            most_open = std::max(most_open, open);
        }
    }
    b.check(seen.size() == kTraceWords - 1, name + text(": trace records cut after words 1 to 7 (%s )",
                                                        list(seen).c_str()));
    std::printf("%s: at most %zu trace records incomplete at the reset\n", name.c_str(), most_open);

    // Job-end record cut after k words, trace records pushed behind it and a second job-end record waiting
    std::set<size_t> cut;
    for (int run = 0; run < 10 && cut.size() < kJobEndWords - 1; ++run) {
        size_t target = 1;
        while (cut.count(target))
            ++target;
        std::string label = name + text(", job-end record cut after word %zu", target);
        uint32_t resent = b.read(kUsbResent);
        b.check(c.wait_idle(20), label + ": stream idle");
        size_t base = b.usb.stream.size();
        size_t first_record = b.usb.records.size();
        c.hold(true);
        std::vector<uint16_t> cut_record = c.bad_job();
        b.run_ps(3 * kUs);
        c.arm();
        b.run_ps(8 * kUs);
        size_t taken = c.let_through(base, target);
        b.run_ps(2 * kUs);
        std::vector<uint16_t> waiting = c.bad_job();
        b.run_ps(2 * kUs);

        size_t trace_words = in_flight(taken) - kJobEndWords + taken;
        size_t open = records_for(trace_words);
        uint32_t sent = b.read(kTraceSent);
        bool placed = taken >= 1 && taken < kJobEndWords &&
                      sent == trace_words / kTraceWords + (b.spoiled("placed") ? 1 : 0);
        b.check(placed, label + text(": %zu words taken, TRACE_SENT %u, so %zu trace records incomplete behind it",
                                     taken, sent, open));

        b.write(kControl, kRstUsb);
        b.run_ps(2 * kUs);
        c.hold(false);
        size_t in_reset = c.finished_in_reset(base) + (b.spoiled("finish") ? 1 : 0);
        b.check(in_reset == kJobEndWords,
                label + text(": the cut record finished in reset, %zu words from the cut on taken before the release",
                             in_reset));
        b.write(kControl, 0);
        bool arrived = b.wait_records(first_record + 2 + (b.spoiled("arrive") ? 1 : 0), 500 * kUs);
        b.check(arrived, label + ": both job-end records arrive");
        b.run_ps(20 * kUs);
        c.close(label);

        std::vector<uint16_t> pair = cut_record;
        pair.insert(pair.end(), waiting.begin(), waiting.end());
        if (b.spoiled("record"))
            pair[3] ^= 1;
        acq::TraceRecord after;
        bool trace_next = c.trace_at(base + 2 * kJobEndWords, after) && after.index == open;
        b.check(c.stream_equals(base, pair) && trace_next,
                label + text(": the cut record whole at the cut, then the waiting one, then trace record %zu (%u)",
                             open, unsigned(after.index)));
        c.check_parse(label);
        b.compare_records(label, first_record, {cut_record, waiting});
        uint32_t rise = b.read(kUsbResent) - resent;
        b.check(rise == (b.spoiled("resent") ? 2u : 1u), label + text(": USB_RESENT rises by %u", rise));
        uint32_t dropped = c.check_shot(label);
        uint32_t want = uint32_t(open) + (b.spoiled("dropped") ? 1u : 0u);
        b.check(dropped == want, label + text(": USB_DROPPED rises by %u, every trace record pushed (%u)", dropped,
                                              want));
        if (placed)
            cut.insert(taken);
    }
    b.check(cut.size() == kJobEndWords - 1,
            name + text(": job-end records cut after words 1 to 5 (%s )", list(cut).c_str()));
    b.check(b.usb.out_of_order == (b.spoiled("refused") ? 1u : 0u),
            name + text(": no word taken behind a refused one (%llu)", (unsigned long long)b.usb.out_of_order));
}

// Trace record cut after two words with the chip refusing the third, a
// second usb reset while the bridge still owes the rest, and a third once
// four of its words are at the host. The bridge finishes it in the last one.
void test_cut_twice(Bench& b) {
    const std::string name = "usb cut twice";
    Cutter c(b);
    b.mark_valid(1);
    b.arm(0);
    b.check(b.read(kStatus) & (b.spoiled("capture") ? kCaptureRefused : kCaptureActive),
            name + ": capture into slot 0 runs as the trace source");

    // usb_clk stops as the stream reset ends after the first reset, with word
    // 2 of the cut record refused on the pins, and starts again shortly before
    // the second reset lands. A run is classified by the usb_clk edges between
    // the restart and the fall of the stream reset, and the restart offset
    // moves until every wanted count has been seen.
    std::set<size_t> wanted = {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10};
    if (b.spoiled("landing"))
        wanted.insert(99);
    std::set<size_t> seen;
    int64_t offset = 0;
    for (int run = 0; run < 40 && seen.size() < wanted.size(); ++run) {
        size_t target = 0;
        while (seen.count(target))
            ++target;
        std::string label = name + text(", restart %+.1f ns", offset * 1e-3);
        uint32_t resent = b.read(kUsbResent);
        c.arm();
        b.check(c.wait_trace(2), label + ": trace records flow");
        b.check(c.wait_idle(20), label + ": stream idle between records");
        size_t base = b.usb.stream.size();
        c.hold(true);
        b.run_ps(10 * kUs);
        uint16_t held = c.next_index();
        size_t first = c.let_through(base, 2);
        b.run_ps(2 * kUs);
        b.write(kControl, kRstUsb);
        b.run_ps(2 * kUs);

        // First release, usb_clk stopped as soon as the stream reset ends
        bool stopped = false;
        c.control(0, 0, nullptr, [&] {
            if (!stopped && b.top->usb_stream_n) {
                b.bridge.stopped = true;
                stopped = true;
            }
        });
        b.run_ps(3 * kUs);

        // Second reset, with usb_clk running again from offset_ps after the frame's last SCK edge
        uint64_t restart_edges = 0;
        uint64_t fall_edges = 0;
        bool fell = false;
        c.control(kRstUsb, offset, [&] {
            restart_edges = b.top->usb_edges;
            b.bridge.stopped = false;
        }, [&] {
            if (!fell && !b.top->usb_stream_n) {
                fall_edges = b.top->usb_edges;
                fell = true;
            }
        });
        b.bridge.stopped = false;
        size_t edges = fell && fall_edges > restart_edges ? size_t(fall_edges - restart_edges) : 0;
        b.run_ps(2 * kUs);
        b.write(kControl, 0);
        b.run_ps(3 * kUs);
        size_t second = b.usb.stream.size() - base;

        // Third reset once four words of the record are at the host
        size_t third = c.let_through(base, 4);
        b.run_ps(2 * kUs);
        b.write(kControl, kRstUsb);
        b.run_ps(2 * kUs);
        c.hold(false);
        size_t in_reset = c.finished_in_reset(base) + (b.spoiled("finish") ? 1 : 0);
        b.check(in_reset == kTraceWords,
                label + text(": record %u finished in the third reset, %zu words from the cut on taken before the "
                             "release", held, in_reset));
        b.write(kControl, 0);
        b.run_ps(20 * kUs);
        c.close(label);
        std::printf("%s: %zu usb_clk edges from the restart to the second reset\n", label.c_str(), edges);

        bool placed = stopped && fell && first == 2 && second == 2 && third == 4 + (b.spoiled("placed") ? 1 : 0);
        b.check(placed, label + text(": cut after 2 words, the stream back with usb_clk stopped, the second reset "
                                     "%zu edges after the restart with nothing taken (%zu), the third after 4 (%zu)",
                                     edges, second, third));
        acq::TraceRecord record;
        bool whole = c.trace_at(base, record) && record.index == held;
        size_t count = c.copies(held) + (b.spoiled("copies") ? 1 : 0);
        b.check(whole && count == 1,
                label + text(": record %u whole at the cut and received once (%zu)", held, count));
        c.check_parse(label);
        uint32_t rise = b.read(kUsbResent) - resent;
        b.check(rise == (b.spoiled("resent") ? 2u : 1u),
                label + text(": USB_RESENT rises by %u over three resets", rise));
        c.check_shot(label);
        if (placed && wanted.count(edges))
            seen.insert(edges);

        if (!fell || edges == 0)
            offset -= 60 * int64_t(kNs);
        else
            offset += (int64_t(edges) - int64_t(target)) * 15 * int64_t(kNs) + (run % 2 ? 4 : -4) * int64_t(kNs);
    }
    std::set<size_t> missing;
    std::set_difference(wanted.begin(), wanted.end(), seen.begin(), seen.end(),
                        std::inserter(missing, missing.begin()));
    b.check(missing.empty(), name + text(": second reset seen 0 to 10 usb_clk edges after the restart (missing%s )",
                                         list(missing).c_str()));
    b.check(b.usb.out_of_order == (b.spoiled("refused") ? 1u : 0u),
            name + text(": no word taken behind a refused one (%llu)", (unsigned long long)b.usb.out_of_order));
}

}  // namespace

bool run_usb_cut_test(Bench& b, const std::string& test) {
    if (test == "usb_cut_replay")
        test_cut_replay(b);
    else if (test == "usb_cut_twice")
        test_cut_twice(b);
    else
        return false;
    return true;
}

}  // namespace toptb

// Directed tests of the USB bridge's record protocol at the pins
#include "toptb_bench.h"

#include "Vtb_top.h"
#include "acq_trace.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <functional>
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
inline uint32_t waiting(uint32_t status) { return (status >> 16) & 0xFFF; }

constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1000000;
constexpr int64_t kUsbPeriodPs = 15000;

// The bridge drives a word at every usb_clk edge while the chip takes them
constexpr int64_t kWordCycles = 1;

constexpr size_t kTraceWords = 8;
constexpr size_t kJobEndWords = 6;

// Words the bridge holds between the framer and the pins once usb_txe_n has
// been high for a while: the crossing FIFO and the 32-word record buffer of
// the usb side. It only places the stimulus, and the tests that hold the
// framer inside a trace record check the place through TRACE_SENT.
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

// Trace records of one shot as the host parser finds them
struct Received {
    std::vector<acq::TraceRecord> records;
    std::vector<size_t> offset;
    size_t skipped = 0;
};

struct Tally {
    size_t records = 0;
    uint32_t dropped = 0;
    uint32_t sent = 0;
    uint64_t gap = 0;
};

// Where the usb reset stopped the words that flowed from `first` on
struct Landing {
    size_t base = 0;                  // record boundary before the stream was held
    size_t first = 0;                 // first word after usb_txe_n went low
    int taken = 0;                    // words taken up to the first usb_clk edge after the reset
    int finished = 0;                 // words taken after that and before the release
    bool on_pins = false;             // the last counted word was on the pins when the reset came
    int span = 0;                     // usb_clk cycles from the first to the last of them
    bool steady = false;              // one word every kWordCycles cycles
    std::vector<int> after;           // usb_clk edge of each finished word, counted from the reset's first edge
    int count() const { return int(first - base) + taken; }     // words from base to the reset
    int last() const { return count() - 1; }

    // Words of the record in progress that the bridge still owes
    int rest(size_t length) const {
        int within = count() % int(length);
        return within ? int(length) - within : 0;
    }
};

class Bridge {
public:
    explicit Bridge(Bench& bench) : b(bench) {
        b.usb.keep_stream = true;
        b.bridge.force_ready = true;
    }

    Bench& b;

    // usb_clk edges, counted by the bridge model's usb_txe_n calls. A flag set
    // just after edge n is returned at edge n + 1 and seen by the chip at n + 2.
    uint64_t edge() const { return b.bridge.cycles; }

    void step_to(uint64_t target) {
        while (b.bridge.cycles < target)
            b.run_ps(1000);
    }

    void hold(bool busy) { b.bridge.force_busy = busy; }

    // usb_txe_n low at exactly `edges` edges of the chip, then high again. It
    // is set just after an edge, so the chip sees it from the second edge on.
    void open_for(uint64_t edges) {
        step_to(edge() + 1);
        hold(false);
        step_to(edge() + edges);
        hold(true);
    }

    // No word taken for `quiet` edges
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

    // Register write whose last SCK rising edge, where the slave completes the
    // word, is returned. The action runs offset_ps from that edge.
    uint64_t write_timed(uint32_t address, uint32_t value, int64_t offset_ps, const std::function<void()>& action) {
        std::vector<uint8_t> out = {uint8_t((address >> 8) & 0xF), uint8_t(address & 0xFF), uint8_t(value >> 24),
                                    uint8_t(value >> 16), uint8_t(value >> 8), uint8_t(value)};
        size_t bits = out.size() * 8;
        uint64_t half = b.spi_half_ps;
        uint64_t start = b.now();
        uint64_t last_edge = start + half + 2 * half * (bits - 1);
        uint64_t action_at = uint64_t(std::max<int64_t>(int64_t(start), int64_t(last_edge) + offset_ps));
        bool pending = bool(action);
        uint64_t t = start;
        auto advance = [&](uint64_t span) {
            t += span;
            if (pending && action_at <= t) {
                b.run_until(action_at);
                action();
                pending = false;
            }
            b.run_until(t);
        };
        auto pins = [&](int sck, int cs_n, int mosi) {
            b.top->spi_sck = sck;
            b.top->spi_cs_n = cs_n;
            b.top->spi_mosi = mosi;
            b.top->eval();
        };
        auto bit_of = [&](size_t i) { return (out[i / 8] >> (7 - i % 8)) & 1; };

        pins(0, 0, bit_of(0));
        advance(half);
        for (size_t i = 0; i < bits; ++i) {
            pins(1, 0, bit_of(i));
            advance(half);
            pins(0, 0, i + 1 < bits ? bit_of(i + 1) : 0);
            advance(half);
        }
        pins(0, 1, 0);
        advance(b.spi_gap_ps);
        if (pending)
            action();
        if (address == kControl)
            std::printf("%.3f us: CONTROL <- 0x%08x (last SCK edge %.3f us)\n", b.now() * 1e-6, value,
                        last_edge * 1e-6);
        return last_edge;
    }

    // Job-end records: a START of a job with RATE_COUNT 0 on the valid slot 1
    // ends at once with ERROR 3
    std::vector<std::vector<uint16_t>> expected;
    int jobs = 0;

    void job_id(int id) {
        id_ = id & 0xFF;
        b.write(kJobConfig, 1u | (uint32_t(id_) << 8));
    }

    void bad_job() {
        b.write(kControl, kStart);
        std::vector<uint16_t> want = acq::encode_job_end(uint16_t(jobs), id_, acq::kStatusDone | (3 << 4), 0);
        if (b.spoiled("record") && jobs == 0)
            want = acq::encode_job_end(uint16_t(jobs), id_ + 1, acq::kStatusDone | (3 << 4), 0);
        expected.push_back(want);
        ++jobs;
    }

    std::vector<std::vector<uint16_t>> expected_from(size_t first) const {
        return std::vector<std::vector<uint16_t>>(expected.begin() + long(first), expected.end());
    }

    // Position of a record's words in the stream at or after `from`, or npos
    size_t find(const std::vector<uint16_t>& record, size_t from) const {
        const std::vector<uint16_t>& s = b.usb.stream;
        for (size_t i = from; i + record.size() <= s.size(); ++i)
            if (std::equal(record.begin(), record.end(), s.begin() + long(i)))
                return i;
        return std::string::npos;
    }

    bool stream_equals(size_t at, const std::vector<uint16_t>& words) const {
        const std::vector<uint16_t>& s = b.usb.stream;
        return at + words.size() <= s.size() && std::equal(words.begin(), words.end(), s.begin() + long(at));
    }

    // Trace shots of source 0 (capture words, one about every 48 core cycles)
    int arms = 0;
    size_t shot_first = 0;
    uint32_t shot_dropped = 0;
    bool shot_parity = false;

    void start_capture(const std::string& name) {
        b.arm(0);
        uint32_t status = b.read(kStatus);
        uint32_t active = b.spoiled("capture") ? kCaptureRefused : kCaptureActive;
        b.check(status & active, name + text(": capture into slot 0 runs as the trace source, STATUS 0x%08x",
                                                     status));
    }

    void arm() {
        shot_dropped = b.read(kUsbDropped);
        shot_first = b.usb.stream.size();
        b.write(kTraceCtrl, kTraceContinuous | kTraceArm | kTraceForce);
        ++arms;
        shot_parity = ((arms - 1) & 1) != 0;
    }

    bool wait_trace(uint64_t records, uint64_t timeout_ps = 100 * kUs) {
        uint64_t target = b.usb.trace_records + records;
        return b.wait_for([&] { return b.usb.trace_records >= target; }, timeout_ps, 200 * kNs);
    }

    // TRACE_LOST is read before DISARM, which counts the entries in the input
    // queue at that cycle as lost. With source 0 one can be there by chance.
    uint32_t lost_at_close = 0;

    void close(const std::string& name) {
        lost_at_close = b.read(kTraceLost);
        b.write(kTraceCtrl, kTraceContinuous | kTraceDisarm);
        uint32_t s = 0;
        bool done = b.wait_for([&] { return ((s = b.read(kTraceStatus)) & (kArmed | kShotDone)) == kShotDone; },
                               2000 * kUs, 10 * kUs);
        b.check(done, name + text(": DONE after DISARM once the shot has drained, TRACE_STATUS 0x%08x", s));
        b.check(wait_quiet(20 * kUs, 2000 * kUs), name + ": bridge quiet after the shot");
    }

    Received received() const {
        Received got;
        const std::vector<uint16_t>& stream = b.usb.stream;
        std::vector<uint16_t> words(stream.begin() + long(std::min(shot_first, stream.size())), stream.end());
        acq::HostParse parsed = acq::parse_host_stream(words, true);
        got.skipped = parsed.skipped;
        for (const acq::HostRecord& h : parsed.records) {
            acq::TraceRecord r;
            if (h.kind != acq::kRecordTrace || !acq::decode_trace_record(h.words.data(), r) || r.parity != shot_parity)
                continue;
            got.records.push_back(r);
            got.offset.push_back(shot_first + h.offset);
        }
        return got;
    }

    // Trace records of the shot that begin before `word`
    size_t records_before(const Received& got, size_t word) const {
        return size_t(std::count_if(got.offset.begin(), got.offset.end(), [&](size_t o) { return o < word; }));
    }

    // Per-shot rules once the bridge is idle
    Tally check_shot(const std::string& name) {
        Received got = received();
        std::vector<acq::TraceRecord> records = got.records;
        if (b.spoiled("index") && records.size() > 4)
            records.insert(records.begin() + 3, records[2]);
        Tally t;
        t.records = records.size();
        t.sent = b.read(kTraceSent);
        uint32_t lost = b.read(kTraceLost);
        t.dropped = b.read(kUsbDropped) - shot_dropped;

        size_t repeated = 0, flagged = 0, other_source = 0;
        uint16_t next = 0;
        for (const acq::TraceRecord& r : records) {
            uint16_t step = uint16_t(r.index - next);
            if (step >= 0x8000)
                ++repeated;
            else
                t.gap += step;
            flagged += r.lost;
            other_source += r.source != acq::kTraceCapture;
            next = uint16_t(r.index + 1);
        }
        b.check(!records.empty() && repeated == 0 && other_source == 0,
                name + text(": %zu source-0 records, no index received twice or out of order (%zu)", records.size(),
                            repeated));
        b.check(flagged == 0 && lost_at_close == 0,
                name + text(": no entry dropped in the subsystem (TRACE_LOST %u before DISARM, %u after, %zu records "
                            "with LOST)", lost_at_close, lost, flagged));
        uint64_t gap = t.gap + (b.spoiled("gap") ? 1 : 0);
        b.check(gap == t.dropped,
                name + text(": index gap without LOST %llu equals the increase of USB_DROPPED %u",
                            (unsigned long long)t.gap, t.dropped));
        uint32_t rule = t.dropped + uint32_t(records.size()) + (b.spoiled("sent") ? 1u : 0u);
        b.check(rule == t.sent, name + text(": USB_DROPPED increase %u plus %zu good records equals TRACE_SENT %u",
                                            t.dropped, records.size(), t.sent));
        return t;
    }

    // usb reset while usb_txe_n is held high, with usb_txe_n going low offset_ps
    // from the RST_USB frame's last SCK edge, so that the words flow for a set
    // time before the reset lands
    Landing land_reset(size_t base, int64_t offset_ps) {
        Landing l;
        l.base = base;
        l.first = b.usb.stream.size();
        write_timed(kControl, kRstUsb, offset_ps, [&] { hold(false); });
        b.run_ps(2 * kUs);
        uint64_t clear_ps = b.now();
        uint64_t reset_edge_ps = b.top->usb_reset_edge_ps;
        b.write(kControl, 0);

        // The word on the pins when the reset came is taken at the first edge
        // after it, and the record it belongs to is finished from there
        const std::vector<uint64_t>& at = b.usb.stream_ps;
        size_t end = l.first;
        while (end < at.size() && at[end] <= reset_edge_ps)
            ++end;
        size_t release = end;
        while (release < at.size() && at[release] < clear_ps)
            ++release;
        l.taken = int(end - l.first);
        l.finished = int(release - end);
        for (size_t i = end; i < release; ++i)
            l.after.push_back(int((at[i] - reset_edge_ps + kUsbPeriodPs / 2) / kUsbPeriodPs));
        l.on_pins = end > l.first && at[end - 1] + uint64_t(kUsbPeriodPs / 2) > reset_edge_ps;
        l.steady = true;
        for (size_t i = l.first + 1; i < release; ++i)
            l.steady = l.steady && at[i] - at[i - 1] < uint64_t(kWordCycles * kUsbPeriodPs + kUsbPeriodPs / 2);
        l.span = l.taken ? int((at[end - 1] - at[l.first] + kUsbPeriodPs / 2) / kUsbPeriodPs) + 1 : 0;
        std::printf("usb reset landed after %d words taken over %d usb_clk cycles (%s), last word %d of the held "
                    "stream, %d words finished in reset%s\n",
                    l.taken, l.span, l.steady ? "at the full rate" : "with gaps", l.last(), l.finished,
                    l.on_pins ? ", the last of them on the pins at the reset" : "");
        return l;
    }

    // The record in progress is finished in reset. The drive logic sees the
    // stream go down through two flops, at the second or third edge after the
    // reset, and a record it started until then is finished if the chip takes
    // its first word at the next edge. So a whole record may follow whose
    // first word came at most three edges after the reset's first edge.
    void check_finish(const std::string& label, const Landing& l, size_t length) {
        int rest = l.rest(length) + (b.spoiled("finish") ? 1 : 0);
        int window = b.spoiled("window") ? 1 : 3;
        int extra = l.finished - rest;
        int start = extra > 0 && size_t(rest) < l.after.size() ? l.after[size_t(rest)] : -1;
        bool next = extra == int(length) && start >= 1 && start <= window;
        std::string more = extra == 0 ? std::string(" and nothing more")
                                      : text(" and %d more from edge %d after the reset's first (one whole record "
                                             "from edge %d at the latest)",
                                             extra, start, window);
        b.check(extra == 0 || next,
                label + text(": %d words taken in reset after word %d of the held stream, the rest of its record "
                             "(%d)%s",
                             l.finished, l.last(), rest, more.c_str()));
    }

    void check_chip(const std::string& name) {
        bool reset = b.usb.in_reset || b.usb.words_in_reset != 0;
        b.check(reset == b.spoiled("chip"),
                name + ": the bridge chip is not reset (usb_rst_n follows the pin reset)");
    }

private:
    int id_ = 0;
};

// Release offsets swept until the usb reset has landed after every wanted
// count of words. The landing moves with the phase of the SPI frame against
// clk_core and clk_usb, so each trial is classified from the pins.
void sweep(Bench& b, const std::string& name, std::vector<int> wanted, const std::function<Landing(int64_t)>& trial) {
    if (b.spoiled("landing"))
        wanted.push_back(99);
    std::set<int> missing(wanted.begin(), wanted.end());
    int64_t offset = -100 * int64_t(kNs);
    int trials = 0;
    int empty = 0;

    // A bridge that sends nothing before the reset four times in a row is not
    // moved on by the offset, so the sweep gives up rather than run to the time-out
    for (int attempt = 0; attempt < int(6 * wanted.size()) && !missing.empty() && empty < 4; ++attempt) {
        int target = *missing.begin();
        Landing l = trial(offset);
        ++trials;
        empty = l.taken == 0 ? empty + 1 : 0;
        if (l.steady && l.taken > 0 && missing.count(l.count()))
            missing.erase(l.count());
        int64_t dither = (attempt % 3 == 1 ? 5 : attempt % 3 == 2 ? -5 : 0) * int64_t(kNs);
        if (l.taken == 0)
            offset -= 150 * int64_t(kNs);
        else
            offset += int64_t(l.count() - target) * kWordCycles * kUsbPeriodPs + dither;
    }
    std::string left;
    for (int n : missing)
        left += " " + std::to_string(n);
    b.check(missing.empty(), name + text(": the reset landed after each wanted word count in %d trials%s%s", trials,
                                         missing.empty() ? "" : ", missing:", left.c_str()));
}

// usb reset around the last word of a trace record and of a job-end record
void test_reset_on_pins(Bench& b) {
    const std::string name = "usb reset on pins";
    Bridge br(b);
    b.mark_valid(1);
    br.start_capture(name);

    // Trace records: the last word taken before the reset is word 6 or 7 of
    // the first held record, or word 0 or 1 of the next. A record cut on the
    // pins is finished in reset, so the first one arrives once in every case.
    std::set<int> seen;
    sweep(b, name + ", trace", {7, 8, 9, 10}, [&](int64_t offset) {
        std::string label = name + text(", trace, release %+.1f ns", offset * 1e-3);
        br.arm();
        b.check(br.wait_trace(2), label + ": trace records flow");
        b.check(br.wait_idle(20), label + ": stream idle between records");
        size_t base = b.usb.stream.size();
        br.hold(true);
        b.run_ps(10 * kUs);
        Received before = br.received();
        uint16_t held_index = before.records.empty() ? 0 : uint16_t(before.records.back().index + 1);
        Landing l = br.land_reset(base, offset);
        br.check_finish(label, l, kTraceWords);
        b.run_ps(20 * kUs);
        br.close(label);
        br.check_chip(label);
        Tally t = br.check_shot(label);

        int word = l.last() - 7;
        if (l.steady && l.taken > 0 && word >= -1 && word <= 2) {
            Received got = br.received();
            size_t copies = 0;
            for (size_t i = 0; i < got.records.size(); ++i)
                copies += got.records[i].index == held_index;
            bool whole = !b.spoiled("whole");
            b.check(copies == (whole ? 1u : 0u),
                    label + text(": reset %d words after word 7, record %u received %zu times (expected %d), "
                                 "USB_DROPPED +%u",
                                 word, held_index, copies, whole ? 1 : 0, t.dropped));
            seen.insert(word);
        }
        return l;
    });

    // Job-end records: three held, the reset around the last word of the first or second
    std::set<int> cut;
    sweep(b, name + ", job-end", {5, 6, 7, 8}, [&](int64_t offset) {
        std::string label = name + text(", job-end, release %+.1f ns", offset * 1e-3);
        b.check(br.wait_idle(20), label + ": stream idle");
        size_t base = b.usb.stream.size();
        size_t first_record = b.usb.records.size();
        size_t first_expected = br.expected.size();
        uint64_t duplicates = b.usb.duplicates;
        uint32_t resent = b.read(kUsbResent);
        br.hold(true);
        br.job_id(0x40 + br.jobs);
        for (int k = 0; k < 3; ++k)
            br.bad_job();
        b.run_ps(2 * kUs);
        Landing l = br.land_reset(base, offset);
        br.check_finish(label, l, kJobEndWords);
        bool arrived = b.wait_records(first_record + 3, 500 * kUs);
        b.check(arrived, label + ": the three job-end records arrive after the release");
        br.wait_quiet(10 * kUs, 500 * kUs);
        br.check_chip(label);
        b.compare_records(label, first_record, br.expected_from(first_expected));
        b.check(b.usb.duplicates == duplicates,
                label + text(": each received exactly once (%llu duplicates)",
                             (unsigned long long)(b.usb.duplicates - duplicates)));

        // A record stopped on the wire is finished in reset and counted in
        // USB_RESENT. That includes a record whose last word was on the pins
        // when the reset came, because the chip takes that word afterwards.
        if (l.steady && l.taken > 0 && l.count() < int(3 * kJobEndWords)) {
            uint32_t fragments = l.on_pins ? 1 : 0;
            uint32_t rise = b.read(kUsbResent) - resent + (b.spoiled("resent") ? 1u : 0u);
            b.check(rise == fragments,
                    label + text(": USB_RESENT rises by %u, the records cut on the wire %u", rise, fragments));
        }
        // Words taken past the last word of the first or second record
        int last = l.last();
        int from_end = (last + 1) % int(kJobEndWords);
        int word = from_end <= 2 ? from_end : from_end == 5 ? -1 : 9;
        if (l.steady && l.taken > 0 && last >= 4 && last <= 13 && word <= 2)
            cut.insert(word);
        return l;
    });
    b.check(seen.size() == 4, name + text(": resets after words 6 to 9 of the trace stream all seen (%zu)", seen.size()));
    b.check(cut.size() == 4, name + text(": resets from one word before to two after a job-end record's last word all "
                                         "seen (%zu)",
                                         cut.size()));
}

// usb reset after a trace record's last word is accepted and after each word
// of the next record, which spans the eight cycles in which the completion
// crosses to the core, and with the framer held inside a record
void test_lost_count(Bench& b) {
    const std::string name = "usb lost count";
    Bridge br(b);
    br.start_capture(name);

    sweep(b, name, {8, 9, 10, 11, 12, 13, 14, 15, 16}, [&](int64_t offset) {
        std::string label = name + text(", release %+.1f ns", offset * 1e-3);
        br.arm();
        b.check(br.wait_trace(2), label + ": trace records flow");
        b.check(br.wait_idle(20), label + ": stream idle between records");
        size_t base = b.usb.stream.size();
        br.hold(true);
        b.run_ps(10 * kUs);
        Received before = br.received();
        uint16_t held_index = before.records.empty() ? 0 : uint16_t(before.records.back().index + 1);
        Landing l = br.land_reset(base, offset);
        br.check_finish(label, l, kTraceWords);
        b.run_ps(20 * kUs);
        br.close(label);
        Tally t = br.check_shot(label);
        int word = l.last() - 7;
        if (l.steady && word >= 0 && word <= 8) {
            Received got = br.received();
            bool whole = std::any_of(got.records.begin(), got.records.end(),
                                     [&](const acq::TraceRecord& r) { return r.index == held_index; });
            b.check(whole != b.spoiled("whole"),
                    label + text(": reset %d words after record %u's last word was accepted, the record is "
                                 "received and USB_DROPPED rises by %u",
                                 word, held_index, t.dropped));
        }
        return l;
    });

    // Four words of the first held record taken, which holds the framer inside
    // the seventh, then the reset with usb_txe_n still high. The first record is
    // finished once usb_txe_n falls, and the rest are lost.
    const std::string held = name + ", record half pushed";
    br.arm();
    b.check(br.wait_trace(2), held + ": trace records flow");
    b.check(br.wait_idle(20), held + ": stream idle between records");
    size_t base = b.usb.stream.size();
    br.hold(true);
    b.run_ps(10 * kUs);
    br.open_for(4);
    br.step_to(br.edge() + 6);
    size_t taken = b.usb.stream.size() - base;
    Received before = br.received();
    uint32_t sent = b.read(kTraceSent);
    size_t pushed = taken + in_flight(taken);
    uint32_t whole = uint32_t(br.records_before(before, base) + pushed / kTraceWords);
    b.check(sent == whole + (b.spoiled("stall") ? 1u : 0u) && pushed % kTraceWords != 0,
            held + text(": the framer is held after word %zu of a record (TRACE_SENT %u, %u records handed whole)",
                        pushed % kTraceWords, sent, whole));
    b.write(kControl, kRstUsb);
    b.run_ps(5 * kUs);
    br.hold(false);
    b.write(kControl, 0);
    b.run_ps(20 * kUs);
    br.close(held);
    Tally t = br.check_shot(held);
    uint32_t flight = uint32_t((pushed + kTraceWords - 1) / kTraceWords);
    uint32_t started = uint32_t((taken + kTraceWords - 1) / kTraceWords);
    uint32_t lost = flight - started;
    b.check(t.dropped == lost + (b.spoiled("dropped") ? 1u : 0u),
            held + text(": USB_DROPPED rises by %u, the %u records in flight with the one half pushed less the %u "
                        "started at the pins (%zu words taken)",
                        t.dropped, flight, started, taken));
}

// usb resets while trace records wait and no candidate record does
void test_trace_restart(Bench& b) {
    const std::string name = "usb trace restart";
    Bridge br(b);
    br.start_capture(name);

    // Resets at any point of the stream until one finds no trace record in flight
    bool none_in_flight = false;
    for (int run = 0; run < 4 && !none_in_flight; ++run) {
        std::string label = name + text(", free-running stream %d", run);
        br.arm();
        b.check(br.wait_trace(2), label + ": trace records flow");
        b.write(kControl, kRstUsb);
        b.run_ps(20 * kUs);
        uint32_t s = b.read(kTraceStatus);
        b.check(waiting(s) > (b.spoiled("waiting") ? 4096u : 0u),
                label + text(": entries wait during the reset (WAITING %u)", waiting(s)));
        b.write(kControl, 0);
        b.run_ps(20 * kUs);
        br.close(label);
        Tally t = br.check_shot(label);
        none_in_flight = t.dropped == (b.spoiled("flight") ? 99u : 0u);
    }
    b.check(none_in_flight, name + ": one reset came with no trace record in flight (USB_DROPPED +0)");

    // Bridge held, so records are in flight and more wait behind them
    std::string label = name + ", bridge held";
    br.arm();
    b.check(br.wait_trace(2), label + ": trace records flow");
    br.hold(true);
    b.run_ps(10 * kUs);
    b.write(kControl, kRstUsb);
    b.run_ps(20 * kUs);
    br.hold(false);
    b.write(kControl, 0);
    b.run_ps(20 * kUs);
    br.close(label);
    Tally t = br.check_shot(label);
    b.check(t.dropped >= (b.spoiled("flight") ? 99u : 2u),
            label + text(": the records in flight are lost (USB_DROPPED +%u)", t.dropped));

    // Second reset one frame after the first is released
    label = name + ", second reset one frame after the release";
    br.arm();
    b.check(br.wait_trace(2), label + ": trace records flow");
    br.hold(true);
    b.run_ps(10 * kUs);
    b.write(kControl, kRstUsb);
    br.hold(false);
    b.write(kControl, 0);
    b.write(kControl, kRstUsb);
    b.run_ps(10 * kUs);
    b.write(kControl, 0);
    b.run_ps(20 * kUs);
    br.close(label);
    br.check_shot(label);
}

// Job-end records with one word refused while the core still pushes
void test_bounce_push(Bench& b) {
    const std::string name = "usb bounce push";
    Bridge br(b);
    b.mark_valid(1);
    std::set<size_t> refused_at;
    for (size_t word = 1; word <= 14; ++word) {
        std::string label = name + text(", refusal at word %zu", word);
        b.check(br.wait_idle(20), label + ": stream idle");
        size_t first_record = b.usb.records.size();
        size_t first_expected = br.expected.size();
        uint64_t duplicates = b.usb.duplicates;
        uint64_t refused = b.usb.refused_words;
        uint64_t out_of_order = b.usb.out_of_order;
        br.hold(true);
        br.job_id(0x80 + int(word));
        for (int k = 0; k < 8; ++k)
            br.bad_job();
        b.run_ps(2 * kUs);

        // usb_txe_n low for `word` edges, then high until a word is refused. The
        // first word is refused on the pins all through the hold and until the
        // chip sees usb_txe_n low, so the refusals are counted from the closing.
        size_t first = b.usb.stream.size();
        br.open_for(word);
        refused = b.usb.refused_words;
        uint64_t limit = br.edge() + 400;
        while (b.usb.refused_words == refused && br.edge() < limit)
            br.step_to(br.edge() + 1);
        size_t at = b.usb.stream.size() - first;
        br.hold(false);

        bool arrived = b.wait_records(first_record + 8, 1000 * kUs);
        b.check(arrived, label + ": all eight job-end records arrive");
        br.wait_quiet(10 * kUs, 500 * kUs);
        std::vector<uint16_t> flat;
        for (size_t i = first_expected; i < br.expected.size(); ++i)
            flat.insert(flat.end(), br.expected[i].begin(), br.expected[i].end());
        if (b.spoiled("bounce"))
            std::swap(flat[at], flat[at + 1]);
        bool once = br.stream_equals(first, flat) && b.usb.stream.size() == first + flat.size();
        b.check(b.usb.refused_words > refused && once && b.usb.out_of_order == out_of_order,
                label + text(": word %zu refused (%llu refusals), then taken next, and the eight records go out once "
                             "with nothing in between",
                             at, (unsigned long long)(b.usb.refused_words - refused)));
        b.compare_records(label, first_record, br.expected_from(first_expected));
        b.check(b.usb.duplicates == duplicates,
                label + text(": each received exactly once (%llu duplicates)",
                             (unsigned long long)(b.usb.duplicates - duplicates)));
        refused_at.insert(at);
    }
    size_t covered = size_t(std::count_if(refused_at.begin(), refused_at.end(), [](size_t w) {
        return w >= 1 && w <= 14;
    }));
    b.check(covered == 14, name + text(": a refusal seen at each of words 1 to 14 (%zu)", covered));
}

// Job-end record arriving while the framer is held at each word of a trace record
void test_cand_priority(Bench& b) {
    const std::string name = "usb candidate priority";
    Bridge br(b);
    b.mark_valid(1);
    br.start_capture(name);
    br.job_id(0x20);

    std::set<int> covered;
    for (int run = 0; run < 24 && covered.size() < kTraceWords; ++run) {
        int target = 0;
        while (covered.count(int((size_t(target) + in_flight(size_t(target))) % kTraceWords)))
            ++target;
        br.arm();
        b.check(br.wait_trace(2), name + ": trace records flow");
        b.check(br.wait_idle(20), name + ": stream idle between records");

        // Hold the bridge until the next record is on the pins, then let `target` of its words through
        size_t base = b.usb.stream.size();
        br.hold(true);
        b.run_ps(10 * kUs);
        br.open_for(uint64_t(target));
        br.step_to(br.edge() + 4);
        size_t taken = b.usb.stream.size() - base;
        b.run_ps(10 * kUs);
        size_t pushed = taken + in_flight(taken);
        int word = int(pushed % kTraceWords);
        std::string label = name + text(", framer held after word %d", word);

        Received before = br.received();
        uint32_t sent = b.read(kTraceSent);
        uint32_t status = b.read(kTraceStatus);
        uint32_t whole = uint32_t(br.records_before(before, base) + pushed / kTraceWords);
        bool placed = sent == whole + (b.spoiled("stall") ? 1u : 0u) &&
                      waiting(status) > (b.spoiled("waiting") ? 4096u : 0u);
        b.check(placed, label + text(": TRACE_SENT %u, %u records handed whole, and WAITING %u entries behind", sent,
                                     whole, waiting(status)));

        size_t first_record = b.usb.records.size();
        size_t first_expected = br.expected.size();
        br.bad_job();
        b.run_ps(5 * kUs);
        br.hold(false);
        bool arrived = b.wait_records(first_record + 1, 500 * kUs);
        b.check(arrived, label + ": the job-end record arrives");
        b.run_ps(10 * kUs);
        br.close(label);
        b.compare_records(label, first_record, br.expected_from(first_expected));

        // Right after the record in progress, or first when both wait at a boundary
        size_t want = base + kTraceWords * ((pushed + kTraceWords - 1) / kTraceWords) +
                      (b.spoiled("order") ? kTraceWords : 0);
        size_t at = br.find(br.expected.back(), base);
        Received got = br.received();
        auto starts = [&](size_t o) { return std::find(got.offset.begin(), got.offset.end(), o) != got.offset.end(); };
        bool framed = at != std::string::npos && at >= kTraceWords && starts(at - kTraceWords) &&
                      starts(at + kJobEndWords);
        b.check(at == want && framed,
                label + text(": the job-end record starts at word %lld of the held stream (expected %zu), between two "
                             "whole trace records",
                             at == std::string::npos ? -1ll : (long long)(at - base), want - base));
        b.check(got.skipped == 0, label + text(": every word at the pins lies in a good record (%zu outside)",
                                               got.skipped));
        br.check_shot(label);
        if (placed)
            covered.insert(word);
    }
    b.check(covered.size() == kTraceWords,
            name + text(": the framer was held after each of the 8 words (%zu seen)", covered.size()));
}

// A job-end record's last word refused, then driven again, or cut by a usb reset
void test_last_rejected(Bench& b) {
    const std::string name = "usb last rejected";
    Bridge br(b);
    b.mark_valid(1);

    // usb_txe_n high once words 0 to 10 of the held stream are taken, so the
    // second record's last word is refused, for `high` more edges or until a reset
    for (int high = 2; high <= 5; ++high) {
        bool reset = high == 5;
        std::string label = name + (reset ? std::string(", usb reset before it is driven again")
                                          : text(", usb_txe_n high %d cycles", high));
        b.check(br.wait_idle(20), label + ": stream idle");
        size_t first_record = b.usb.records.size();
        size_t first_expected = br.expected.size();
        uint64_t duplicates = b.usb.duplicates;
        uint64_t refused = b.usb.refused_words;
        uint32_t resent = b.read(kUsbResent);
        br.hold(true);
        br.job_id(0x60 + high);
        for (int k = 0; k < 3; ++k)
            br.bad_job();
        b.run_ps(2 * kUs);

        size_t first = b.usb.stream.size();
        br.open_for(11);
        refused = b.usb.refused_words;
        uint64_t limit = br.edge() + 400;
        while (b.usb.refused_words == refused && br.edge() < limit)
            br.step_to(br.edge() + 1);
        size_t taken = b.usb.stream.size() - first;
        if (reset) {
            b.run_ps(2 * kUs);
            b.write(kControl, kRstUsb);
            b.run_ps(2 * kUs);
            br.hold(false);
            b.write(kControl, 0);
        } else {
            br.step_to(br.edge() + uint64_t(high));
            br.hold(false);
        }

        bool arrived = b.wait_records(first_record + 3, 500 * kUs);
        b.check(arrived, label + ": the three job-end records arrive");
        br.wait_quiet(10 * kUs, 500 * kUs);
        b.check(taken + (b.spoiled("placed") ? 1 : 0) == 11 && b.usb.refused_words > refused,
                label + text(": words 0 to 10 taken, and word %zu refused", taken));

        // The refused word is the next one taken, also across the reset, so the stream is the three records once
        std::vector<uint16_t> whole = br.expected[first_expected];
        for (size_t k = 1; k < 3; ++k)
            whole.insert(whole.end(), br.expected[first_expected + k].begin(), br.expected[first_expected + k].end());
        if (b.spoiled("resend"))
            std::swap(whole[11], whole[12]);
        b.check(br.stream_equals(first, whole) && b.usb.stream.size() == first + whole.size(),
                label + ": the refused last word is the next word taken, and nothing is sent twice");
        if (reset) {
            uint32_t rise = b.read(kUsbResent) - resent + (b.spoiled("resent") ? 1u : 0u);
            b.check(rise == 1, label + text(": USB_RESENT rises by %u for the cut record", rise));
        }
        b.compare_records(label, first_record, br.expected_from(first_expected));
        b.check(b.usb.duplicates == duplicates,
                label + text(": each received exactly once (%llu duplicates)",
                             (unsigned long long)(b.usb.duplicates - duplicates)));
    }
}

// usb reset cutting six trace records in flight behind a job-end record
void test_restart_lost(Bench& b) {
    const std::string name = "usb restart lost";
    Bridge br(b);
    b.mark_valid(1);
    br.start_capture(name);
    br.job_id(0x33);

    // Job-end record first into the held bridge, then the first trace records of a shot
    b.check(br.wait_idle(20), name + ": stream idle");
    size_t first_record = b.usb.records.size();
    br.hold(true);
    br.bad_job();
    b.run_ps(3 * kUs);
    size_t first = b.usb.stream.size();
    br.arm();
    b.run_ps(10 * kUs);
    uint32_t sent = b.read(kTraceSent);
    size_t trace_words = in_flight(0) - kJobEndWords;
    uint32_t cut = uint32_t((trace_words + kTraceWords - 1) / kTraceWords);
    b.check(sent == trace_words / kTraceWords + (b.spoiled("stall") ? 1u : 0u) && cut == 6,
            name + text(": held with the job-end record and %u trace records in flight, TRACE_SENT %u", cut, sent));

    b.write(kControl, kRstUsb);
    b.run_ps(5 * kUs);
    br.hold(false);
    uint64_t release = br.write_timed(kControl, 0, 0, nullptr);
    bool flowing = b.wait_for([&] { return b.usb.stream.size() > first; }, 20 * kUs, 50 * kNs);
    double cycles = flowing ? double(b.usb.stream_ps[first] - release) / double(kUsbPeriodPs) : -1.0;
    double limit = b.spoiled("restart") ? 1.0 : 100.0;
    b.check(flowing && cycles < limit,
            name + text(": words flow %.1f usb_clk cycles after RST_USB is cleared, without waiting for the cut "
                        "records",
                        cycles));
    bool arrived = b.wait_records(first_record + 1, 200 * kUs);
    b.check(arrived, name + ": the job-end record arrives");
    b.run_ps(10 * kUs);
    br.close(name);

    // The job-end record, then the next trace entry
    Received got = br.received();
    bool next = !got.records.empty() && got.offset[0] == first + kJobEndWords &&
                got.records[0].index == uint16_t(cut + (b.spoiled("first") ? 1 : 0)) && !got.records[0].lost;
    b.check(br.stream_equals(first, br.expected.back()) && next,
            name + text(": the stream restarts with the job-end record and then the trace entry with index %u (%u)",
                        cut, got.records.empty() ? 0u : unsigned(got.records[0].index)));
    b.compare_records(name, first_record, br.expected_from(br.expected.size() - 1));
    Tally t = br.check_shot(name);
    b.check(t.dropped == cut + (b.spoiled("dropped") ? 1u : 0u),
            name + text(": USB_DROPPED rises by %u for the six cut records", t.dropped));
}

// Candidate and job-end records of a parse, in order
std::vector<std::vector<uint16_t>> candidate_class(const HostStream& parsed) {
    std::vector<std::vector<uint16_t>> out;
    for (const HostRecord& r : parsed.records)
        if (r.words[0] != acq::kTraceHeader)
            out.push_back(r.words);
    return out;
}

std::string failed_at(const HostStream& parsed, size_t base) {
    std::string list;
    for (size_t i = 0; i < parsed.failed.size() && i < 6; ++i)
        list += text(" %zu", parsed.failed[i] - base);
    return list;
}

// Records held in the bridge while an sram reset aborts the job. The bridge
// chip takes nothing until the end, so 64 job-end records of ERROR 3 fill the
// record buffer and the aborted job's records wait behind them.
void test_abort_held(Bench& b, bool candidate) {
    const std::string name = candidate ? "usb abort, candidate waiting" : "usb abort, job-end waiting";
    Bridge br(b);
    size_t base = b.usb.stream.size();
    br.hold(true);
    b.write(kIrqEnable, 0x9);

    // 64 jobs with RATE_COUNT 0 on slot 0, which is not valid yet
    constexpr int kBuffer = 64;
    size_t first_record = b.usb.records.size();
    std::vector<std::vector<uint16_t>> want;
    int ended = 0;
    for (int k = 0; k < kBuffer; ++k) {
        b.write(kJobConfig, uint32_t(k + 1) << 8);
        b.write(kControl, kStart);
        uint32_t status = b.read(kStatus);
        ended += (status & 0xFFF7) == (kDone | (3u << 4));
        want.push_back(acq::encode_job_end(uint16_t(k), k + 1, acq::kStatusDone | (3 << 4), 0));
    }
    b.check(ended == kBuffer, name + text(": %d of %d jobs with RATE_COUNT 0 end at once with ERROR 3 and BUSY 0",
                                          ended, kBuffer));
    b.write(kIrqStatus, 0xF);

    int job_id = 0x70;
    uint32_t passes = 0;
    uint32_t status = 0;
    if (candidate) {
        acq::CaseFile file = b.load_case("tests/cases/single_pass.case");
        acq::Snapshot snap = b.snapshot(file);
        file.job.job_id = job_id;
        b.check(file.job.rates.size() == 1 && file.job.rates[0].nwin == 1 && __builtin_popcount(file.job.prn_mask) == 1,
                name + ": one PRN and one rate entry with NWIN = 1");
        b.preload(0, snap);
        b.mark_valid(0);
        b.program(file.job);
        b.write(kIrqStatus, 0xF);
        b.write(kControl, kStart);

        // The pass runs and is scanned, and its candidate record cannot enter the full buffer
        b.wait_for([&] { return b.read(kPassCount) >= 1; }, uint64_t(2 * 409600 * b.core_period_ps()), 100 * kUs);
        b.run_ps(1000 * kUs);
        passes = b.read(kPassCount);
        status = b.read(kStatus) & 0xFFFF;
        b.check(status == 0x101 && passes == 1,
                name + text(": pass done and held behind the full buffer, STATUS 0x%03x, PASS_COUNT %u", status,
                            passes));
    } else {
        job_id = kBuffer + 1;
        b.write(kJobConfig, uint32_t(job_id) << 8);
        b.write(kControl, kStart);
        b.run_ps(20 * kUs);
        status = b.read(kStatus) & 0xFFFF;
        b.check(status == 0x31, name + text(": the 65th job-end record waits, STATUS 0x%03x", status));
    }
    b.write(kIrqStatus, 0xF);
    b.check(!b.irq(), name + ": no job-done IRQ before the reset");

    // BUSY falls with the job-done IRQ, timed from the RST_SRAM frame's last SCK edge
    uint64_t set_cycle = 0;
    br.write_timed(kControl, kRstSram, 0, [&] { set_cycle = b.core_cycles; });
    bool fell = b.wait_for([&] { return b.irq(); }, uint64_t(3000 * b.core_period_ps()), 10 * kNs);
    uint64_t cycles = b.core_cycles - set_cycle;
    b.write(kControl, 0);
    b.run_ps(100 * kUs);
    uint32_t after = b.read(kStatus);
    uint64_t budget = b.spoiled("abort") ? 0 : 1200;
    b.check(fell && cycles <= budget,
            name + text(": BUSY falls %s%llu core cycles after RST_SRAM with the bridge full (at most %llu)",
                        fell ? "" : "not within ", (unsigned long long)cycles, (unsigned long long)budget));
    b.check((after & 0xF7) == (kDone | (2u << 4)),
            name + text(": job ends with DONE and ERROR 2 while usb_txe_n is high, STATUS 0x%03x", after & 0xFFFF));

    // The host drains: the 64 records, then the job-end record of ERROR 2 numbered 0
    want.push_back(acq::encode_job_end(0, job_id, acq::kStatusDone | (2 << 4), passes));
    b.usb.restart_sequence_after(first_record + kBuffer);
    br.hold(false);
    bool arrived = b.wait_records(first_record + want.size(), 2000 * kUs);
    br.wait_quiet(20 * kUs, 500 * kUs);
    b.check(arrived, name + text(": %zu records arrive once the host drains", want.size()));
    b.compare_records(name, first_record, want);

    HostStream parsed = host_parse(b.usb.stream, base);
    std::vector<std::vector<uint16_t>> got = candidate_class(parsed);
    size_t candidates = size_t(std::count_if(got.begin(), got.end(), [](const std::vector<uint16_t>& w) {
        return w[0] == 0xA5C1;
    }));
    const std::vector<uint16_t>* last = got.empty() ? nullptr : &got.back();
    std::printf("%s: last record 0x%04x 0x%04x 0x%04x passes %u, %zu records, %zu candidate\n", name.c_str(),
                last ? (*last)[0] : 0, last ? (*last)[1] : 0, last ? (*last)[2] : 0,
                last && last->size() == 6 ? (uint32_t((*last)[3]) << 16 | (*last)[4]) : 0u, got.size(), candidates);
    b.check(got == want && parsed.failed.empty() && candidates == 0,
            name + text(": the host parser finds the 64 records of ERROR 3, no candidate record, then ERROR 2 with "
                        "sequence number 0 (%zu records, %zu failed headers)",
                        got.size(), parsed.failed.size()));
}

void test_abort_candidate(Bench& b) { test_abort_held(b, true); }
void test_abort_job_end(Bench& b) { test_abort_held(b, false); }

// A one-pass job with a continuous shot of lane 0's powers, drained through a
// bridge chip whose 8-word FIFO its host empties at random
void test_backpressure_parse(Bench& b) {
    const std::string name = "usb backpressure parse";
    Bridge br(b);
    b.bridge.force_ready = false;

    // The host must drain slower than the bridge's one word per cycle, or the chip's FIFO never fills
    uint64_t seed = uint64_t(b.option_int("fifo_seed", 33));
    int drain = int(b.option_int("fifo_drain_pct", 25));
    b.bridge.configure_fifo(seed, 8, drain * 0.01);
    std::printf("%s: chip FIFO of 8 words drained with probability %.2f per cycle, seed %llu\n", name.c_str(),
                drain * 0.01, (unsigned long long)seed);

    acq::CaseFile file = b.load_case(b.option("case", "tests/cases/single_pass.case"));
    acq::Snapshot snap = b.snapshot(file);
    b.preload(file.job.slot, snap);
    b.mark_valid(file.job.slot);
    Expected expected = b.expect(file.job, snap, 0);

    acq::TraceConfig c;
    c.source = acq::kTracePower;
    c.lane = 0;
    c.any_segment = true;
    c.any_block = true;
    c.continuous = true;
    c.trigger = acq::kTriggerEvent;
    c.event = acq::kEventJobStart;
    acq::TraceStreams items = acq::trace_job(file.job, snap, c).items;
    if (b.spoiled("entry") && items.stream[0].size() > 100)
        items.stream[0][100] ^= 1;

    size_t first_word = b.usb.stream.size();
    size_t first_record = b.usb.records.size();
    uint32_t dropped = b.read(kUsbDropped);
    b.program(file.job);
    acq::TraceRegisters r = acq::trace_registers(c);
    b.write_burst(0x031, {r.select, r.range, r.pre, r.threshold, r.mask_lo, r.mask_hi, r.value_lo, r.value_hi});
    b.write(kTraceCtrl, r.ctrl | kTraceArm);
    b.write(kControl, kStart);

    uint32_t status = b.wait_job_end(b.job_timeout_ps(expected));
    b.check(status != 0xFFFFFFFFu && (status & 0xF7) == kDone, name + text(": job ends DONE, STATUS 0x%08x", status));
    b.wait_records(first_record + expected.records.size(), 5000 * kUs);
    b.write(kTraceCtrl, r.ctrl | kTraceDisarm);
    uint32_t s = 0;
    bool done = b.wait_for([&] { return ((s = b.read(kTraceStatus)) & (kArmed | kShotDone)) == kShotDone; },
                           5000 * kUs, 20 * kUs);
    b.check(done, name + text(": DONE after DISARM once the shot has drained, TRACE_STATUS 0x%08x", s));
    b.check(br.wait_quiet(50 * kUs, 5000 * kUs), name + ": bridge quiet after the shot");
    uint32_t sent = b.read(kTraceSent);
    uint32_t lost = b.read(kTraceLost);
    uint32_t usb_dropped = b.read(kUsbDropped) - dropped;

    // Every word the chip took, through the host's parser. The splice spoil puts
    // eight words that sum to zero, a header and the start of a second record,
    // in place of the 100th record, as a word taken out of order could.
    std::vector<uint16_t> stream = b.usb.stream;
    HostStream parsed = host_parse(stream, first_word);
    if (b.spoiled("splice") && parsed.records.size() > 100) {
        const uint16_t splice[kTraceWords] = {0xA5C3, 0xD231, 0x2200, 0x0000, 0xCC00, 0xA5C3, 0xD249, 0x2200};
        std::copy(splice, splice + kTraceWords, stream.begin() + long(parsed.records[100].offset));
        parsed = host_parse(stream, first_word);
    }
    std::vector<acq::TraceRecord> trace;
    size_t foreign = 0, repeated = 0;
    std::vector<std::vector<uint16_t>> others;
    uint16_t next = 0;
    for (const HostRecord& h : parsed.records) {
        if (h.words[0] != acq::kTraceHeader) {
            others.push_back(h.words);
            continue;
        }
        acq::TraceRecord t;
        if (!acq::decode_trace_record(h.words.data(), t) || t.source != c.source || t.parity) {
            ++foreign;
            continue;
        }
        repeated += !trace.empty() && uint16_t(t.index - next) >= 0x8000;
        next = uint16_t(t.index + 1);
        trace.push_back(t);
    }

    // A record that was never sent carries an entry that the lane never made
    std::set<uint64_t> made(items.stream[0].begin(), items.stream[0].end());
    size_t unknown = size_t(std::count_if(trace.begin(), trace.end(),
                                          [&](const acq::TraceRecord& t) { return !made.count(t.entry); }));
    acq::TraceCheckOptions options;
    options.config = c;
    options.start = {0, -1};
    options.transit_gaps = true;
    acq::TraceCheck result = acq::check_trace_shot(trace, items, options);
    std::printf("%s: %zu words, %zu records accepted (%zu trace), %zu failed headers, %zu words outside, "
                "TRACE_SENT %u, TRACE_LOST %u, USB_DROPPED +%u, chip full %.1f %% of cycles\n",
                name.c_str(), b.usb.stream.size() - first_word, parsed.records.size(), trace.size(),
                parsed.failed.size(), parsed.outside, sent, lost, usb_dropped,
                100.0 * double(b.bridge.fifo_full_cycles) / double(std::max<uint64_t>(1, b.bridge.cycles)));

    b.check(foreign == 0 && unknown == 0 && result.ok && !trace.empty(),
            name + text(": every accepted trace record is one the lane made, in the model's order (%zu not from the "
                        "shot, %zu with an entry never made)%s%s",
                        foreign, unknown, result.ok ? "" : ", ", result.message.c_str()));
    b.check(repeated == 0, name + text(": no trace record accepted twice (%zu)", repeated));
    b.check(uint64_t(trace.size()) + usb_dropped == sent,
            name + text(": %zu good trace records plus USB_DROPPED +%u equal TRACE_SENT %u", trace.size(),
                        usb_dropped, sent));
    b.check(others == expected.records,
            name + text(": every candidate and job-end record accepted once and whole (%zu, model %zu)",
                        others.size(), expected.records.size()));
    b.compare_records(name, first_record, expected.records);
    b.check(b.usb.out_of_order == 0 && b.usb.refused_words > 0,
            name + text(": the chip refuses words and never takes a word behind a refused one (%llu words, first at "
                        "%.3f us, %llu refused)",
                        (unsigned long long)b.usb.out_of_order, b.usb.first_out_of_order_ps * 1e-6,
                        (unsigned long long)b.usb.refused_words));

    // A full chip refuses the word on the pins, which is taken at a later edge, so the stream shows a gap before
    // it. Such stalls must come before each word of a trace record.
    const std::vector<uint64_t>& at = b.usb.stream_ps;
    uint64_t full_rate = uint64_t(kWordCycles * kUsbPeriodPs + kUsbPeriodPs / 2);
    std::set<size_t> places;
    size_t stalls = 0;
    for (const HostRecord& h : parsed.records) {
        if (h.words[0] != acq::kTraceHeader || h.offset == 0)
            continue;
        for (size_t k = 0; k < h.words.size(); ++k)
            if (at[h.offset + k] - at[h.offset + k - 1] > full_rate) {
                places.insert(k);
                ++stalls;
            }
    }
    if (b.spoiled("places"))
        places.clear();
    b.check(places.size() == kTraceWords,
            name + text(": the stream stalls before each of the %zu words of a trace record (%zu places, %zu stalls)",
                        kTraceWords, places.size(), stalls));
}

// Where a usb reset cut a record held in the bridge: the words of the stream
// taken from `base` on when the chip was held again
struct Cut {
    size_t base = 0;
    size_t taken = 0;
};

// Words of the held stream let through one usb_clk edge at a time until
// `target` are taken, then usb_txe_n high, a usb reset and the release
Cut cut_held(Bench& b, Bridge& br, size_t base, size_t target) {
    Cut cut;
    cut.base = base;
    br.open_for(target);
    br.step_to(br.edge() + 6);
    cut.taken = b.usb.stream.size() - base;
    b.run_ps(2 * kUs);
    b.write(kControl, kRstUsb);
    b.run_ps(2 * kUs);
    br.hold(false);
    b.write(kControl, 0);
    std::printf("usb reset with %zu words of the held stream taken (target %zu)\n", cut.taken, target);
    return cut;
}

// No failed header after the cut, and every word in an accepted record
void check_whole(Bench& b, const std::string& label, const HostStream& parsed, size_t base) {
    b.check(parsed.failed.empty() && parsed.outside == 0,
            label + text(": no fragment, %zu failed headers (at%s) and %zu words outside records", parsed.failed.size(),
                         failed_at(parsed, base).c_str(), parsed.outside));
}

// Job-end records cut after each of their words 1 to 5
void test_cut_job_end(Bench& b) {
    const std::string name = "usb cut job-end";
    Bridge br(b);
    b.mark_valid(1);
    std::set<size_t> seen;
    for (size_t target = 1; target <= 9 && seen.size() < kJobEndWords - 1; ++target) {
        size_t want_cut = target % kJobEndWords;
        if (!want_cut || seen.count(want_cut))
            continue;
        std::string label = name + text(", reset after word %zu", target);
        b.check(br.wait_idle(20), label + ": stream idle");
        size_t base = b.usb.stream.size();
        size_t first_record = b.usb.records.size();
        size_t first_expected = br.expected.size();
        uint32_t resent = b.read(kUsbResent);
        br.hold(true);
        br.job_id(0x50 + int(target));
        for (int k = 0; k < 3; ++k)
            br.bad_job();
        b.run_ps(2 * kUs);
        Cut cut = cut_held(b, br, base, target);
        bool arrived = b.wait_records(first_record + 3, 500 * kUs);
        br.wait_quiet(10 * kUs, 500 * kUs);
        b.check(arrived, label + ": the three job-end records arrive");

        HostStream parsed = host_parse(b.usb.stream, base);
        check_whole(b, label, parsed, base);
        std::vector<std::vector<uint16_t>> want = br.expected_from(first_expected);
        if (b.spoiled("record"))
            want[1][2] ^= 1;
        b.check(candidate_class(parsed) == want,
                label + text(": the host receives the three records once and whole, in order (%zu)",
                             candidate_class(parsed).size()));
        b.compare_records(label, first_record, want);
        size_t within = cut.taken % kJobEndWords;
        uint32_t rise = b.read(kUsbResent) - resent;
        b.check(rise == (within ? 1u : 0u),
                label + text(": USB_RESENT rises by %u with %zu words of the cut record taken", rise, within));
        if (cut.taken < 3 * kJobEndWords && within)
            seen.insert(within);
    }
    std::string list;
    for (size_t k : seen)
        list += text(" %zu", k);
    b.check(seen.size() == kJobEndWords - 1, name + text(": cut after words 1 to 5 each seen (%s )", list.c_str()));
    b.check(b.usb.out_of_order == 0, name + text(": no word taken behind a refused one (%llu)",
                                                 (unsigned long long)b.usb.out_of_order));
}

// Trace records of a capture shot cut after each of their words 1 to 7
void test_cut_trace(Bench& b) {
    const std::string name = "usb cut trace";
    Bridge br(b);
    b.mark_valid(1);
    br.start_capture(name);
    std::set<size_t> seen;
    for (int run = 0; run < 14 && seen.size() < kTraceWords - 1; ++run) {
        size_t target = 1;
        while (seen.count(target))
            ++target;
        std::string label = name + text(", reset after word %zu", target);
        uint32_t resent = b.read(kUsbResent);
        br.arm();
        b.check(br.wait_trace(2), label + ": trace records flow");
        b.check(br.wait_idle(20), label + ": stream idle between records");
        size_t base = b.usb.stream.size();
        br.hold(true);
        b.run_ps(10 * kUs);
        Received before = br.received();
        uint16_t held = before.records.empty() ? 0 : uint16_t(before.records.back().index + 1);
        Cut cut = cut_held(b, br, base, target);
        b.run_ps(20 * kUs);
        br.close(label);
        br.check_chip(label);

        size_t within = cut.taken % kTraceWords;
        HostStream parsed = host_parse(b.usb.stream, br.shot_first);
        check_whole(b, label, parsed, base);
        Received got = br.received();
        size_t copies = size_t(std::count_if(got.records.begin(), got.records.end(),
                                             [&](const acq::TraceRecord& r) { return r.index == held; }));
        if (b.spoiled("copies"))
            ++copies;
        if (cut.taken < kTraceWords && within) {
            b.check(copies == 1, label + text(": record %u, cut after its word %zu, is received once and whole (%zu)",
                                              held, within, copies));
            seen.insert(within);
        }
        uint32_t rise = b.read(kUsbResent) - resent;
        b.check(rise == (within ? 1u : 0u),
                label + text(": USB_RESENT rises by %u with %zu words of the cut record taken", rise, within));
        br.check_shot(label);
    }
    std::string list;
    for (size_t k : seen)
        list += text(" %zu", k);
    b.check(seen.size() == kTraceWords - 1, name + text(": cut after words 1 to 7 each seen (%s )", list.c_str()));
    b.check(b.usb.out_of_order == 0, name + text(": no word taken behind a refused one (%llu)",
                                                 (unsigned long long)b.usb.out_of_order));
}

// A one-pass job's candidate record cut on the pins, then its job-end record
void test_cut_candidate(Bench& b) {
    const std::string name = "usb cut candidate";
    Bridge br(b);
    acq::CaseFile file = b.load_case(b.option("case", "tests/cases/single_pass.case"));
    acq::Snapshot snap = b.snapshot(file);
    b.preload(file.job.slot, snap);
    b.mark_valid(file.job.slot);
    Expected expected = b.expect(file.job, snap, 0);
    b.check(expected.records.size() == 2 && expected.records[0].size() == 12,
            name + text(": the model sends one candidate record and the job-end record (%zu)",
                        expected.records.size()));

    size_t base = b.usb.stream.size();
    size_t first_record = b.usb.records.size();
    br.hold(true);
    b.program(file.job);
    b.write(kControl, kStart);
    uint32_t status = b.wait_job_end(b.job_timeout_ps(expected));
    b.check(status != 0xFFFFFFFFu && (status & 0xF7) == kDone,
            name + text(": job ends DONE with its records held, STATUS 0x%08x", status));
    b.run_ps(5 * kUs);

    size_t target = size_t(b.option_int("cut", 7));
    uint32_t resent = b.read(kUsbResent);
    Cut cut = cut_held(b, br, base, target);
    b.check(cut.taken >= 1 && cut.taken < expected.records[0].size(),
            name + text(": candidate record cut after its word %zu on the pins", cut.taken));
    b.run_ps(5 * kUs);
    uint32_t rise = b.read(kUsbResent) - resent;
    b.check(rise == 1, name + text(": USB_RESENT rises by %u", rise));

    bool arrived = b.wait_records(first_record + 2, 500 * kUs);
    br.wait_quiet(10 * kUs, 500 * kUs);
    b.check(arrived, name + ": both records arrive");

    HostStream parsed = host_parse(b.usb.stream, base);
    check_whole(b, name, parsed, base);
    std::vector<std::vector<uint16_t>> want = expected.records;
    if (b.spoiled("record"))
        want[0][5] ^= 1;
    b.check(candidate_class(parsed) == want,
            name + text(": the candidate and job-end records are received once and whole, numbered 0 and 1 (%zu)",
                        candidate_class(parsed).size()));
    b.compare_records(name, first_record, want);
    b.check(b.usb.out_of_order == 0, name + text(": no word taken behind a refused one (%llu)",
                                                 (unsigned long long)b.usb.out_of_order));
}

}  // namespace

bool run_bridge_test(Bench& b, const std::string& test) {
    const std::pair<const char*, void (*)(Bench&)> tests[] = {
        {"usb_reset_on_pins", test_reset_on_pins}, {"usb_bounce_push", test_bounce_push},
        {"usb_lost_count", test_lost_count},       {"usb_trace_restart", test_trace_restart},
        {"usb_cand_priority", test_cand_priority}, {"usb_last_rejected", test_last_rejected},
        {"usb_restart_lost", test_restart_lost},
        {"usb_abort_candidate", test_abort_candidate},
        {"usb_abort_job_end", test_abort_job_end},
        {"usb_backpressure_parse", test_backpressure_parse},
        {"usb_cut_job_end", test_cut_job_end},
        {"usb_cut_trace", test_cut_trace},
        {"usb_cut_candidate", test_cut_candidate},
    };
    for (const auto& entry : tests)
        if (test == entry.first) {
            entry.second(b);
            return true;
        }
    return false;
}

}  // namespace toptb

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

constexpr size_t kTraceWords = 8;
constexpr size_t kJobEndWords = 6;

// Words the bridge holds between the framer and the pins once usb_txe_n has
// been high for a while: the 16-word crossing FIFO and the 4 words of the usb
// side. It only places the stimulus, and the tests that hold the framer
// inside a trace record check the place through TRACE_SENT.
constexpr size_t kInFlight = 20;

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
    int taken = 0;                    // words taken between that and the reset
    int span = 0;                     // usb_clk cycles from the first to the last of them
    bool steady = false;              // one word in every cycle
    int count() const { return int(first - base) + taken; }     // words from base to the reset
    int reach() const { return int(first - base) + span; }
    int last() const { return count() - 1; }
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

    void close(const std::string& name) {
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
        b.check(flagged == 0 && lost == 0,
                name + text(": no entry dropped in the subsystem (TRACE_LOST %u, %zu records with LOST)", lost,
                            flagged));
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
        b.write(kControl, 0);

        const std::vector<uint64_t>& at = b.usb.stream_ps;
        size_t end = l.first;
        while (end < at.size() && at[end] < clear_ps)
            ++end;
        l.taken = int(end - l.first);
        l.steady = true;
        for (size_t i = l.first + 1; i < end; ++i)
            l.steady = l.steady && at[i] - at[i - 1] < uint64_t(kUsbPeriodPs * 3 / 2);
        l.span = l.taken ? int((at[end - 1] - at[l.first] + kUsbPeriodPs / 2) / kUsbPeriodPs) + 1 : 0;
        std::printf("usb reset landed after %d words taken over %d usb_clk cycles (%s), last word %d of the held "
                    "stream\n",
                    l.taken, l.span, l.steady ? "one a cycle" : "with gaps", l.last());
        return l;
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
            offset += int64_t(l.reach() - target) * kUsbPeriodPs + dither;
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
    // the first held record, or word 0 or 1 of the next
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
        b.run_ps(20 * kUs);
        br.close(label);
        br.check_chip(label);
        Tally t = br.check_shot(label);

        int cycle = l.last() - 7;
        if (l.steady && l.taken > 0 && cycle >= -1 && cycle <= 2) {
            Received got = br.received();
            size_t copies = 0;
            for (size_t i = 0; i < got.records.size(); ++i)
                copies += got.records[i].index == held_index;
            bool whole = (cycle >= 0) != b.spoiled("whole");
            b.check(copies == (whole ? 1u : 0u),
                    label + text(": reset %d cycles after word 7 was driven, record %u received %zu times (expected "
                                 "%d), USB_DROPPED +%u",
                                 cycle, held_index, copies, whole ? 1 : 0, t.dropped));
            seen.insert(cycle);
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
        bool arrived = b.wait_records(first_record + 3, 500 * kUs);
        b.check(arrived, label + ": the three job-end records arrive after the release");
        br.wait_quiet(10 * kUs, 500 * kUs);
        br.check_chip(label);
        b.compare_records(label, first_record, br.expected_from(first_expected));
        b.check(b.usb.duplicates == duplicates,
                label + text(": each received exactly once (%llu duplicates)",
                             (unsigned long long)(b.usb.duplicates - duplicates)));

        // A record stopped on the wire is sent again and counted in USB_RESENT
        if (l.steady && l.taken > 0 && l.count() < int(3 * kJobEndWords)) {
            uint32_t fragments = l.count() % int(kJobEndWords) != 0 ? 1 : 0;
            uint32_t rise = b.read(kUsbResent) - resent + (b.spoiled("resent") ? 1u : 0u);
            b.check(rise == fragments,
                    label + text(": USB_RESENT rises by %u, the records cut on the wire %u", rise, fragments));
        }
        // Cycle of the reset from the driving of the last word of the first or second record
        int last = l.last();
        int from_end = (last + 1) % int(kJobEndWords);
        int cycle = from_end <= 2 ? from_end : from_end == 5 ? -1 : 9;
        if (l.steady && l.taken > 0 && last >= 4 && last <= 13 && cycle <= 2)
            cut.insert(cycle);
        return l;
    });
    b.check(seen.size() == 4, name + text(": trace record cycles -1 to 2 around word 7 all seen (%zu)", seen.size()));
    b.check(cut.size() == 4, name + text(": job-end cycles -1 to 2 around the last word all seen (%zu)", cut.size()));
}

// usb reset in each of the eight cycles after a trace record's last word is
// accepted, and with the framer held inside a record
void test_lost_count(Bench& b) {
    const std::string name = "usb lost count";
    Bridge br(b);
    br.start_capture(name);

    sweep(b, name, {9, 10, 11, 12, 13, 14, 15, 16}, [&](int64_t offset) {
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
        b.run_ps(20 * kUs);
        br.close(label);
        Tally t = br.check_shot(label);
        int cycle = l.last() - 7;
        if (l.steady && cycle >= 1 && cycle <= 8) {
            Received got = br.received();
            bool whole = std::any_of(got.records.begin(), got.records.end(),
                                     [&](const acq::TraceRecord& r) { return r.index == held_index; });
            b.check(whole != b.spoiled("whole"),
                    label + text(": reset %d cycles after record %u's last word was accepted, the record is "
                                 "received and USB_DROPPED rises by %u",
                                 cycle, held_index, t.dropped));
        }
        return l;
    });

    // Framer held inside the third record, then the reset with usb_txe_n still high
    const std::string held = name + ", record half pushed";
    br.arm();
    b.check(br.wait_trace(2), held + ": trace records flow");
    b.check(br.wait_idle(20), held + ": stream idle between records");
    size_t base = b.usb.stream.size();
    br.hold(true);
    b.run_ps(10 * kUs);
    size_t taken = b.usb.stream.size() - base;
    Received before = br.received();
    uint32_t sent = b.read(kTraceSent);
    size_t pushed = taken + kInFlight;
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
    uint32_t in_flight = uint32_t((pushed + kTraceWords - 1) / kTraceWords);
    b.check(t.dropped == in_flight + (b.spoiled("dropped") ? 1u : 0u),
            held + text(": USB_DROPPED rises by %u, the %u records in flight with the one half pushed", t.dropped,
                        in_flight));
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

// Job-end records cut by a word accepted out of order while the core still pushes
void test_bounce_push(Bench& b) {
    const std::string name = "usb bounce push";
    Bridge br(b);
    b.mark_valid(1);
    for (int late = 3; late <= 16; ++late) {
        std::string label = name + text(", refusal at word %d", late - 2);
        b.check(br.wait_idle(20), label + ": stream idle");
        size_t first_record = b.usb.records.size();
        size_t first_expected = br.expected.size();
        uint64_t duplicates = b.usb.duplicates;
        uint64_t refused = b.usb.refused_words;
        br.hold(true);
        br.job_id(0x80 + late);
        for (int k = 0; k < 8; ++k)
            br.bad_job();
        b.run_ps(2 * kUs);

        // usb_txe_n low from chip edge r on, and high at edge r + late only
        size_t first = b.usb.stream.size();
        uint64_t release = br.edge();
        br.hold(false);
        uint64_t r = release + 2;
        br.step_to(r + uint64_t(late) - 2);
        br.hold(true);
        br.step_to(r + uint64_t(late) - 1);
        br.hold(false);
        br.step_to(r + uint64_t(late) + 4);

        // Word late - 2 refused and word late - 1 taken in its place
        std::vector<uint16_t> flat;
        for (size_t i = first_expected; i < br.expected.size(); ++i)
            flat.insert(flat.end(), br.expected[i].begin(), br.expected[i].end());
        size_t at = first + size_t(late) - 2;
        bool bounced = b.usb.refused_words == refused + (b.spoiled("bounce") ? 2 : 1) && b.usb.stream.size() > at &&
                       std::equal(flat.begin(), flat.begin() + late - 2, b.usb.stream.begin() + long(first)) &&
                       b.usb.stream[at] == flat[size_t(late) - 1];
        b.check(bounced, label + text(": word %d refused and word %d taken after it (%llu refused)", late - 2,
                                      late - 1, (unsigned long long)(b.usb.refused_words - refused)));

        bool arrived = b.wait_records(first_record + 8, 1000 * kUs);
        b.check(arrived, label + ": all eight job-end records arrive");
        br.wait_quiet(10 * kUs, 500 * kUs);
        b.compare_records(label, first_record, br.expected_from(first_expected));
        b.check(b.usb.duplicates == duplicates,
                label + text(": each received exactly once (%llu duplicates)",
                             (unsigned long long)(b.usb.duplicates - duplicates)));

        // The cut record goes out again from its header after the restart
        size_t cut = size_t(late - 2) / kJobEndWords;
        std::vector<uint16_t> record = br.expected[first_expected + cut];
        if (b.spoiled("cut"))
            record[2] ^= 1;
        size_t again = br.find(record, at);
        b.check(again != std::string::npos,
                label + text(": record %zu of the eight, cut at its word %zu, is sent again whole", cut,
                             size_t(late - 2) % kJobEndWords));
    }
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
        while (covered.count(int((size_t(target) + kInFlight) % kTraceWords)))
            ++target;
        br.arm();
        b.check(br.wait_trace(2), name + ": trace records flow");
        b.check(br.wait_idle(20), name + ": stream idle between records");

        // Let `target` words of the next record through, then hold the bridge
        size_t base = b.usb.stream.size();
        uint64_t limit = br.edge() + 400;
        while (b.usb.stream.size() - base < size_t(target) && br.edge() < limit)
            br.step_to(br.edge() + 1);
        br.hold(true);
        br.step_to(br.edge() + 4);
        size_t taken = b.usb.stream.size() - base;
        b.run_ps(10 * kUs);
        size_t pushed = taken + kInFlight;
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

    // usb_txe_n high from chip edge r + 13, where the second record's last word
    // (word 11 of the held stream) would be taken, for `high` edges or until a reset
    for (int high = 2; high <= 5; ++high) {
        bool reset = high == 5;
        std::string label = name + (reset ? std::string(", usb reset before it is driven again")
                                          : text(", usb_txe_n high %d cycles", high));
        b.check(br.wait_idle(20), label + ": stream idle");
        size_t first_record = b.usb.records.size();
        size_t first_expected = br.expected.size();
        uint64_t duplicates = b.usb.duplicates;
        uint32_t resent = b.read(kUsbResent);
        br.hold(true);
        br.job_id(0x60 + high);
        for (int k = 0; k < 3; ++k)
            br.bad_job();
        b.run_ps(2 * kUs);

        size_t first = b.usb.stream.size();
        uint64_t release = br.edge();
        br.hold(false);
        uint64_t r = release + 2;
        std::vector<uint64_t> edge_ps;
        while (br.edge() < r + 11) {
            br.step_to(br.edge() + 1);
            edge_ps.push_back(b.now());
        }
        br.hold(true);
        if (reset) {
            b.run_ps(2 * kUs);
            b.write(kControl, kRstUsb);
            b.run_ps(2 * kUs);
            br.hold(false);
            b.write(kControl, 0);
        } else {
            br.step_to(r + 11 + uint64_t(high));
            br.hold(false);
        }

        bool arrived = b.wait_records(first_record + 3, 500 * kUs);
        b.check(arrived, label + ": the three job-end records arrive");
        br.wait_quiet(10 * kUs, 500 * kUs);

        // Word 0 taken at chip edge r + 2 and word 10 at r + 12, then nothing until the refusal ends
        const std::vector<uint64_t>& at = b.usb.stream_ps;
        uint64_t word0_ps = edge_ps[size_t(r + 1 - release)];
        bool placed = at.size() > first + 11 && at[first] <= word0_ps && word0_ps - at[first] <= 2 * kNs &&
                      at[first + 10] - at[first] < uint64_t(10 * kUsbPeriodPs) + 5 * kNs &&
                      at[first + 11] > at[first + 10] + uint64_t(high) * 14 * kNs + (b.spoiled("placed") ? kUs : 0);
        b.check(placed, label + ": words 0 to 10 taken from the release on, and word 11 refused");

        std::vector<uint16_t> je0 = br.expected[first_expected];
        std::vector<uint16_t> je1 = br.expected[first_expected + 1];
        std::vector<uint16_t> je2 = br.expected[first_expected + 2];
        if (!reset) {
            std::vector<uint16_t> whole = je0;
            whole.insert(whole.end(), je1.begin(), je1.end());
            whole.insert(whole.end(), je2.begin(), je2.end());
            if (b.spoiled("resend"))
                std::swap(whole[11], whole[12]);
            b.check(br.stream_equals(first, whole) && b.usb.stream.size() == first + whole.size(),
                    label + ": the refused last word is the next word taken, and nothing is sent twice");
        } else {
            std::vector<uint16_t> again = je0;
            again.insert(again.end(), je1.begin(), je1.begin() + 5);
            again.insert(again.end(), je1.begin(), je1.end());
            again.insert(again.end(), je2.begin(), je2.end());
            b.check(br.stream_equals(first, again) && b.usb.stream.size() == first + again.size(),
                    label + ": after the reset the cut record is sent again whole from its header, then the next");
            uint32_t rise = b.read(kUsbResent) - resent + (b.spoiled("resent") ? 1u : 0u);
            b.check(rise == 1, label + text(": USB_RESENT rises by %u for the record sent again", rise));
        }
        b.compare_records(label, first_record, br.expected_from(first_expected));
        b.check(b.usb.duplicates == duplicates,
                label + text(": each received exactly once (%llu duplicates)",
                             (unsigned long long)(b.usb.duplicates - duplicates)));
    }
}

// usb reset cutting two trace records in flight behind a job-end record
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
    size_t trace_words = kInFlight - kJobEndWords;
    uint32_t cut = uint32_t((trace_words + kTraceWords - 1) / kTraceWords);
    b.check(sent == trace_words / kTraceWords + (b.spoiled("stall") ? 1u : 0u) && cut == 2,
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
            name + text(": USB_DROPPED rises by %u for the two cut records", t.dropped));
}

}  // namespace

bool run_bridge_test(Bench& b, const std::string& test) {
    const std::pair<const char*, void (*)(Bench&)> tests[] = {
        {"usb_reset_on_pins", test_reset_on_pins}, {"usb_bounce_push", test_bounce_push},
        {"usb_lost_count", test_lost_count},       {"usb_trace_restart", test_trace_restart},
        {"usb_cand_priority", test_cand_priority}, {"usb_last_rejected", test_last_rejected},
        {"usb_restart_lost", test_restart_lost},
    };
    for (const auto& entry : tests)
        if (test == entry.first) {
            entry.second(b);
            return true;
        }
    return false;
}

}  // namespace toptb

// Lane correlation probe against the trace items of the reference model
#include "Vacq_lane.h"
#include "verilated.h"

#include "acq_model.h"
#include "acq_trace.h"

#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

#ifndef LANE_INDEX
#define LANE_INDEX 0
#endif

// C/A chips for the testbench stand-in of acq_ca_code
extern "C" int lane_ca_chip(int prn, int index) {
    static std::map<int, std::array<uint8_t, 1023>> codes;
    auto found = codes.find(prn);
    if (found == codes.end())
        found = codes.emplace(prn, acq::ca_code(prn)).first;
    return found->second[index % 1023];
}

namespace {

int passed = 0;
int failed = 0;

void check(bool ok, const std::string& name) {
    ok ? ++passed : ++failed;
    std::printf("%s: %s\n", ok ? "PASS" : "FAIL", name.c_str());
}

// Planted testbench faults, selected with +fault=NAME in a -DPROBE_FAULTS build
enum Fault { kNoFault, kModelItem, kSwapIq, kTagZero, kDropAfterStall };
Fault fault = kNoFault;

enum Kind { kData = 0, kReplica = 1, kEnd = 2 };

struct Descriptor {
    Kind kind = kData;
    int tag = 0;
    int rbuf = 0;
    int prn = 1;
    acq::LaneParams params;
};

struct Scenario {
    std::string name;
    std::vector<Descriptor> descriptors;
    std::vector<uint64_t> want;   // source-1 items of this lane
    int passes = 0;
    double word_rate = 1.0;
    double slow_word_rate = -1;   // alternates with word_rate every 4096 cycles when set
    double accept_rate = 1.0;
    double request_rate = 1.0;
};

const uint32_t kFscale = 0x124, kIscale = 0x2AA, kRscale = 0x155;
const int kMshift = 9;

// Probe item as the trace unit sees it
struct Item {
    int tag, segment, block, delay, re, im;
};

// Source-1 entry of the specification's entry table
uint64_t entry_of(int pass, const Item& item) {
    return uint64_t(pass & 0xFFFF) << 48 | uint64_t(item.segment & 31) << 43 | uint64_t(item.block & 15) << 39 |
           uint64_t(item.delay & 0x7FF) << 28 | uint64_t(item.re & 0x1FF) << 9 | uint64_t(item.im & 0x1FF);
}

std::string describe(uint64_t entry) {
    auto field = [&](int low, int bits) { return int((entry >> low) & ((uint64_t(1) << bits) - 1)); };
    auto signed9 = [&](int low) { int v = field(low, 9); return v >= 256 ? v - 512 : v; };
    char text[96];
    std::snprintf(text, sizeof text, "pass %d m %d j %d d %d (%d, %d)", field(48, 16), field(43, 5), field(39, 4),
                  field(28, 11), signed9(9), signed9(0));
    return text;
}

// Position of an item in production order, passes counted from the tag
struct Position {
    int pass = 0, segment = 0, block = 0, delay = 0;
    bool operator==(const Position& o) const {
        return pass == o.pass && segment == o.segment && block == o.block && delay == o.delay;
    }
};

Position successor(Position p) {
    if (++p.delay < acq::kBlock)
        return p;
    p.delay = 0;
    if (++p.block < acq::kBlocksPerSegment)
        return p;
    p.block = 0;
    if (++p.segment < acq::kSegments)
        return p;
    p.segment = 0;
    ++p.pass;
    return p;
}

struct Bench {
    Vacq_lane top;
    std::mt19937 random{2025};
    const acq::Snapshot& snap;
    std::vector<uint32_t> replica_store[2];
    uint32_t replica_read = 0;
    bool phase = false;

    explicit Bench(const acq::Snapshot& s) : snap(s) {
        for (auto& buffer : replica_store) {
            buffer.resize(2048);
            for (auto& word : buffer)
                word = random() & 0xFFFFF;
        }
        top.clk = 0;
        top.rst_n = 0;
        top.eval();
        top.rst_n = 1;
        top.eval();
    }

    bool coin(double p) { return p >= 1.0 || std::uniform_real_distribution<double>(0, 1)(random) < p; }

    // Snapshot in slot 0
    uint64_t word(uint32_t w) {
        uint64_t value = 0;
        for (int half = 0; half < 2; ++half) {
            uint64_t n = uint64_t(w) * 2 + half;
            if (n >= uint64_t(acq::kSnapshotSamples))
                continue;
            value |= uint64_t(uint8_t(snap[n].i)) << (16 * half);
            value |= uint64_t(uint8_t(snap[n].q)) << (16 * half + 8);
        }
        return value;
    }

    void drive_descriptor(const Descriptor& d) {
        top.pd_kind = d.kind;
        top.pd_tag = d.tag;
        top.pd_slot = 0;
        top.pd_rbuf = d.rbuf;
        top.pd_prn = d.prn;
        top.pd_freq = uint64_t(d.params.freq) & 0xFFFFFFFFFFFFULL;
        top.pd_chirp = uint32_t(d.params.chirp);
        top.pd_sigma = uint32_t(d.params.sigma);
        top.pd_alpha = uint32_t(d.params.alpha);
        top.pd_beta = uint32_t(d.params.beta);
        top.pd_kcol = uint32_t(d.params.kcol);
        top.pd_jchirp = 0;
        top.pd_kjerk = 0;
        top.pd_fscale = kFscale;
        top.pd_iscale = kIscale;
        top.pd_rscale = kRscale;
        top.pd_mshift = kMshift;
    }

    Item probe() {
        Item item{int(top.corr_tag), int(top.corr_segment), int(top.corr_block), int(top.corr_delay),
                  int(top.corr_re), int(top.corr_im)};
#ifdef PROBE_FAULTS
        if (fault == kSwapIq)
            std::swap(item.re, item.im);
        if (fault == kTagZero)
            item.tag = 0;
#endif
        return item;
    }

    void run(const Scenario& sc);
};

void Bench::run(const Scenario& sc) {
    std::printf("scenario: %s\n", sc.name.c_str());
    int replicas = 0;
    for (const Descriptor& d : sc.descriptors)
        replicas += d.kind == kReplica;

    size_t next_descriptor = 0;
    std::deque<uint32_t> pending_words;
    std::deque<uint64_t> fifo;
    int rep_done = 0;
    long stall_cycles = 0, waiting_cycles = 0;
#ifdef PROBE_FAULTS
    bool stalled_before = false;
#endif

    // Trace unit pass count, from the job start
    int count = 0, last_tag = 0;
    std::vector<uint64_t> got;
    long before_data = 0, after_last = 0;
    bool data_taken = false;

    int mismatches = 0, repeats = 0, drops = 0, misplaced_toggles = 0, toggles = 0;
    bool first_tag_ok = true;
    Position previous;
    bool have_previous = false;

    int idle_run = 0;
    long cycle = 0;
    const long limit = 8000000;
    for (; cycle < limit; ++cycle) {
        double rate = (sc.slow_word_rate >= 0 && (cycle >> 12) % 2) ? sc.slow_word_rate : sc.word_rate;
        if (!pending_words.empty() && fifo.size() < 16 && coin(rate)) {
            fifo.push_back(word(pending_words.front()));
            pending_words.pop_front();
        }
        top.ctl_phase = phase;
        top.pd_valid = next_descriptor < sc.descriptors.size();
        if (top.pd_valid)
            drive_descriptor(sc.descriptors[next_descriptor]);
        top.rq_ready = coin(sc.request_rate);
        top.rd_valid = !fifo.empty();
        top.rd_data = fifo.empty() ? 0 : fifo.front();
        top.u_ready = coin(sc.accept_rate);
        top.rep_rdata = replica_read;
        top.clk = 0;
        top.eval();

        bool pd_take = top.pd_valid && top.pd_ready;
        bool rq_take = top.rq_valid && top.rq_ready;
        bool rd_take = top.rd_valid && top.rd_ready;
        bool we = top.rep_we, ren = top.rep_ren;
        uint32_t wbuf = top.rep_wbuf, waddr = top.rep_waddr, wdata = top.rep_wdata;
        uint32_t rbuf = top.rep_rbuf, raddr = top.rep_raddr;
        if (top.rep_done && phase)
            ++rep_done;
        stall_cycles += top.stall;

        // Probe
        bool valid = top.corr_valid;
#ifdef PROBE_FAULTS
        if (fault == kDropAfterStall && stalled_before)
            valid = false;
        stalled_before = top.stall;
#endif
        if (valid) {
            Item item = probe();
            if (item.tag != last_tag) {
                ++count;
                ++toggles;
                last_tag = item.tag;
                if (item.segment != 0 || item.block != 0 || item.delay != 0)
                    ++misplaced_toggles;
            }
            if (got.empty() && item.tag != 0)
                first_tag_ok = false;
            uint64_t entry = entry_of(count, item);
            size_t at = got.size();
            if (at >= sc.want.size()) {
                ++after_last;
                if (after_last <= 3)
                    std::printf("  item %zu after the last item: %s\n", at, describe(entry).c_str());
            } else if (entry != sc.want[at]) {
                if (mismatches < 5)
                    std::printf("  item %zu: %s, want %s\n", at, describe(entry).c_str(),
                                describe(sc.want[at]).c_str());
                ++mismatches;
            }
            if (!data_taken && at < sc.want.size())
                ++before_data;
            got.push_back(entry);

            Position here{count, item.segment, item.block, item.delay};
            if (have_previous && here == previous) {
                if (repeats < 3)
                    std::printf("  item %zu repeats the one before (%s)\n", at, describe(entry).c_str());
                ++repeats;
            } else if (have_previous ? !(here == successor(previous)) : !(here == Position{})) {
                if (drops < 3)
                    std::printf("  item %zu (%s) does not follow the one before\n", at, describe(entry).c_str());
                ++drops;
            }
            previous = here;
            have_previous = true;
        }

        if (pd_take) {
            data_taken |= sc.descriptors[next_descriptor].kind == kData;
            ++next_descriptor;
        }
        if (rq_take)
            for (uint32_t i = 0; i < top.rq_len; ++i)
                pending_words.push_back(top.rq_word + i);
        if (rd_take)
            fifo.pop_front();

        top.clk = 1;
        top.eval();
        phase = !phase;

        // A read of the address being written returns the new data
        if (we)
            replica_store[wbuf][waddr] = wdata;
        if (ren)
            replica_read = replica_store[rbuf][raddr];

        top.clk = 0;
        top.eval();
        waiting_cycles += top.rd_ready && !top.rd_valid;

        // Run on while idle, with the control phase toggling, to see the probe stay silent
        bool done = next_descriptor == sc.descriptors.size() && rep_done == replicas;
        idle_run = (done && top.idle) ? idle_run + 1 : 0;
        if (idle_run > 256)
            break;
    }

#ifdef PROBE_FAULTS
    if (fault == kModelItem && !sc.want.empty())
        std::printf("  (planted fault: model item %zu altered)\n", sc.want.size() / 3);
#endif
    std::printf("  %ld cycles, %zu items, %ld stall cycles, %ld cycles the lane waited for a word\n", cycle,
                got.size(), stall_cycles, waiting_cycles);
    std::string n = std::to_string(sc.want.size());
    check(cycle < limit, sc.name + ": lane returns to idle after the end of job");
    check(mismatches == 0 && got.size() >= sc.want.size(),
          sc.name + ": correlation stream equals the model's source-1 items in order, " + n + " items");
    check(before_data == 0 && after_last == 0,
          sc.name + ": probe silent before the first data pass and through the flush and idle, " +
              std::to_string(before_data) + " and " + std::to_string(after_last) + " stray items");
    if (sc.passes > 0)
        check(first_tag_ok && misplaced_toggles == 0 && toggles == sc.passes - 1,
              sc.name + ": pass tag 0 in the first pass, toggling only at the first item of a pass, " +
                  std::to_string(toggles) + " toggles for " + std::to_string(sc.passes) + " passes");
    check(repeats == 0, sc.name + ": no item repeated, " + std::to_string(stall_cycles) + " stall cycles and " +
                            std::to_string(waiting_cycles) + " word waits");
    check(drops == 0, sc.name + ": no item dropped, every item follows the one before in production order");
    if (sc.accept_rate < 1.0 || sc.word_rate < 1.0)
        check(stall_cycles > 0 && waiting_cycles > 0, sc.name + ": the lane stalls for the accumulator and for words");
}

// Passes of a job from the model, with this lane's source-1 items
Scenario job_scenario(const std::string& name, const acq::JobConfig& job, const acq::Snapshot& snap, long passes) {
    Scenario sc;
    sc.name = name;
    sc.passes = int(passes);
    acq::TraceConfig config;
    config.source = acq::kTraceCorrelation;
    config.lane = LANE_INDEX;
    config.any_segment = true;
    config.any_block = true;

    std::vector<acq::PassInfo> seen;
    acq::JobProbe probe;
    probe.pass_limit = passes;
    probe.on_segment = [&](const acq::PassInfo& pass, int lane, int m, const std::vector<acq::Iq>& corr,
                           const std::vector<acq::Update>&) {
        if (seen.empty() || seen.back().index != pass.index)
            seen.push_back(pass);
        if (lane == LANE_INDEX)
            acq::correlation_items(config, pass.index, lane, m, corr, sc.want);
    };
    acq::run_job(job, snap, nullptr, 0, &probe);

    int rbuf = 1, prn = 0;
    for (const acq::PassInfo& pass : seen) {
        if (pass.prn != prn) {
            prn = pass.prn;
            rbuf ^= 1;
            Descriptor replica;
            replica.kind = kReplica;
            replica.prn = prn;
            replica.rbuf = rbuf;
            sc.descriptors.push_back(replica);
        }
        Descriptor data;
        data.kind = kData;
        data.prn = prn;
        data.rbuf = rbuf;
        data.tag = pass.index & 1;
        data.params = acq::lane_params(job.rates.at(size_t(pass.rate)), pass.window, LANE_INDEX, job);
        sc.descriptors.push_back(data);
    }
    Descriptor end;
    end.kind = kEnd;
    sc.descriptors.push_back(end);
    return sc;
}

// Lane 1 reads the spectra that lane 0 writes, so its store is loaded up front
void load_replicas(Bench& bench, std::vector<Descriptor>& descriptors) {
    std::vector<Descriptor> kept;
    for (const Descriptor& d : descriptors) {
        if (d.kind != kReplica) {
            kept.push_back(d);
            continue;
        }
        acq::Block s = acq::replica_spectrum(d.prn, kRscale);
        for (int i = 0; i < 2048; ++i)
            bench.replica_store[d.rbuf][i] = (uint32_t(s[i].re) & 0x3FF) | ((uint32_t(s[i].im) & 0x3FF) << 10);
    }
    descriptors = kept;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    const char* path = nullptr;
    for (int i = 1; i < argc; ++i) {
        if (std::strncmp(argv[i], "+fault=", 7) == 0) {
            std::string name = argv[i] + 7;
            fault = name == "model" ? kModelItem : name == "swap" ? kSwapIq : name == "tag" ? kTagZero
                    : name == "drop" ? kDropAfterStall : kNoFault;
#ifndef PROBE_FAULTS
            fault = kNoFault;
#endif
            if (fault == kNoFault) {
                std::fprintf(stderr, "lane_probe: unknown or unavailable fault %s\n", argv[i]);
                std::printf("0 passed, 1 failed\n");
                return 1;
            }
        } else if (argv[i][0] != '+') {
            path = argv[i];
        }
    }
    if (!path) {
        std::fprintf(stderr, "usage: lane_probe SNAPSHOT [+fault=model|swap|tag|drop]\n");
        std::printf("0 passed, 1 failed\n");
        return 1;
    }
    acq::Snapshot snap;
    try {
        snap = acq::read_snapshot(path);
    } catch (const std::exception& e) {
        std::fprintf(stderr, "lane_probe: %s\n", e.what());
        std::printf("0 passed, 1 failed\n");
        return 1;
    }

    // PRN 5 for two windows, then PRN 7, so the tag toggles twice and a replica block sits between passes
    acq::JobConfig job;
    acq::set_default_offsets(job);
    job.prn_mask = (1u << 4) | (1u << 6);
    job.fscale = kFscale;
    job.iscale = kIscale;
    job.rscale = kRscale;
    job.mshift = kMshift;
    acq::RateEntry entry = acq::make_rate_entry(-750.0, 1000.0, 1700.0);
    entry.nwin = 2;
    job.rates = {entry};

    Bench bench(snap);

    // Replica block and end of job only
    Scenario quiet;
    quiet.name = LANE_INDEX == 0 ? "replica block and end of job" : "end of job only";
    {
        Descriptor replica;
        replica.kind = kReplica;
        replica.prn = 9;
        replica.rbuf = 0;
        Descriptor end;
        end.kind = kEnd;
        quiet.descriptors = {replica, end};
    }
    if (LANE_INDEX != 0)
        load_replicas(bench, quiet.descriptors);
    bench.run(quiet);

    Scenario plain = job_scenario("three passes, PRN change, no stalls", job, snap, 3);
#ifdef PROBE_FAULTS
    if (fault == kModelItem)
        plain.want[plain.want.size() / 3] ^= 1;
#endif
    if (LANE_INDEX != 0)
        load_replicas(bench, plain.descriptors);
    bench.run(plain);

    Scenario stalled = plain;
    stalled.name = "three passes, PRN change, stalls";
    stalled.word_rate = 0.8;
    stalled.slow_word_rate = 0.3;
    stalled.accept_rate = 0.7;
    stalled.request_rate = 0.5;
    bench.run(stalled);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}

// Whole lane with jerk entries against the reference model
#include "Vacq_lane.h"
#include "verilated.h"

#include "acq_model.h"

#include <algorithm>
#include <array>
#include <climits>
#include <cstdint>
#include <cstdio>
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

int64_t sign_extend(uint64_t x, int bits) {
    return int64_t(x << (64 - bits)) >> (64 - bits);
}

const uint32_t kFscale = 0x124, kIscale = 0x2AA, kRscale = 0x155;
const int kMshift = 9;
const int kPrn = 5;

struct Pass {
    std::string name;
    acq::RateEntry entry;
};

struct Update {
    int row, col, re, im, tag, last, rowend;
    int segment;
};

struct Pacing {
    double word_rate = 1.0;
    double accept_rate = 1.0;
    double request_rate = 1.0;
};

class Bench {
public:
    explicit Bench(const acq::Snapshot& snapshot) : snap(snapshot) {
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

    void run(const std::vector<Pass>& passes, const acq::JobConfig& job, const Pacing& pacing);

private:
    bool coin(double p) { return p >= 1.0 || std::uniform_real_distribution<double>(0, 1)(random) < p; }

    uint64_t word(uint32_t address) const {
        uint64_t value = 0;
        for (int half = 0; half < 2; ++half) {
            int64_t n = int64_t(address) * 2 + half;
            if (n >= acq::kSnapshotSamples)
                continue;
            value |= uint64_t(uint8_t(snap[n].i)) << (16 * half);
            value |= uint64_t(uint8_t(snap[n].q)) << (16 * half + 8);
        }
        return value;
    }

    Vacq_lane top;
    std::mt19937 random{4711};
    const acq::Snapshot& snap;
    std::vector<uint32_t> replica_store[2];
};

void Bench::run(const std::vector<Pass>& passes, const acq::JobConfig& job, const Pacing& pacing) {
    acq::Scaling scaling{kFscale, kIscale, kMshift};
    acq::Block spectrum = acq::replica_spectrum(kPrn, kRscale);

    // Lane 0 writes the replica itself; lane 1 finds the store as lane 0 would leave it
    struct Descriptor {
        int kind, tag;
        acq::LaneParams params;
    };
    std::vector<Descriptor> descriptors;
    if (LANE_INDEX == 0) {
        descriptors.push_back({1, 0, {}});
    } else {
        for (int i = 0; i < 2048; ++i)
            replica_store[0][i] = (uint32_t(spectrum[i].re) & 0x3FF) | ((uint32_t(spectrum[i].im) & 0x3FF) << 10);
    }

    // Expected stream of every pass
    std::vector<Update> want;
    std::vector<std::pair<uint32_t, uint32_t>> want_requests;
    std::vector<std::pair<int, int>> want_walk;
    std::vector<size_t> pass_end;
    std::vector<int> want_drops;
    for (size_t p = 0; p < passes.size(); ++p) {
        acq::LaneParams params = acq::lane_params(passes[p].entry, 0, LANE_INDEX, job);
        descriptors.push_back({0, int(p & 1), params});

        int dmax, dmin;
        acq::column_walk(params.kcol, params.kjerk, dmax, dmin);
        want_walk.push_back({dmax, dmin});
        std::printf("%s: chirp %d jchirp %d kcol %d kjerk %d, CHIRP_m %d..%d, dcol_m %d..%d, dmax %d dmin %d\n",
                    passes[p].name.c_str(), params.chirp, params.jchirp, params.kcol, params.kjerk,
                    acq::chirp_of_segment(params.chirp, params.jchirp, 0),
                    acq::chirp_of_segment(params.chirp, params.jchirp, 19), acq::dcol(params.kcol, params.kjerk, 0),
                    acq::dcol(params.kcol, params.kjerk, 19), dmax, dmin);

        int drops = 0;
        int64_t strongest = 0;
        for (int m = 0; m < acq::kSegments; ++m) {
            for (int j = 0; j < acq::kBlocksPerSegment; ++j) {
                int64_t x0 = acq::block_start(m, j, params.sigma);
                want_requests.push_back({uint32_t(x0 >> 1), uint32_t(1024 + (x0 & 1))});
            }
            int segment_drops = 0;
            std::vector<acq::Update> segment =
                acq::lane_segment(snap, params, LANE_INDEX, m, spectrum, scaling, &segment_drops);
            drops += segment_drops;
            for (size_t i = 0; i < segment.size(); ++i) {
                bool rowend = i + 1 == segment.size() || segment[i + 1].row != segment[i].row;
                want.push_back({segment[i].row, segment[i].col, segment[i].re, segment[i].im, int(p & 1), m == 19,
                                rowend, m});
                strongest = std::max(strongest, int64_t(segment[i].re) * segment[i].re +
                                                    int64_t(segment[i].im) * segment[i].im);
            }
        }
        std::printf("  largest |Y|^2 of a segment %lld\n", (long long)strongest);
        want_drops.push_back(drops);
        pass_end.push_back(want.size());
    }
    descriptors.push_back({2, 0, {}});

    size_t next_descriptor = 0, got_updates = 0, got_requests = 0;
    std::deque<uint32_t> pending_words;
    std::deque<uint64_t> fifo;
    std::vector<std::array<int, acq::kSegments>> segment_errors(passes.size());
    std::vector<int> request_errors(passes.size()), walk_errors(passes.size()), drop_pulses(passes.size());
    for (auto& errors : segment_errors)
        errors.fill(0);
    uint32_t replica_read = 0;
    bool phase = false;
    int idle_run = 0;
    long cycle = 0;
    const long limit = 1000000L * long(passes.size() + 1);

    for (; cycle < limit; ++cycle) {
        if (!pending_words.empty() && fifo.size() < 16 && coin(pacing.word_rate)) {
            fifo.push_back(word(pending_words.front()));
            pending_words.pop_front();
        }
        top.ctl_phase = phase;
        top.pd_valid = next_descriptor < descriptors.size();
        if (top.pd_valid) {
            const Descriptor& d = descriptors[next_descriptor];
            top.pd_kind = d.kind;
            top.pd_tag = d.tag;
            top.pd_slot = 0;
            top.pd_rbuf = 0;
            top.pd_prn = kPrn;
            top.pd_freq = uint64_t(d.params.freq) & 0xFFFFFFFFFFFFULL;
            top.pd_chirp = uint32_t(d.params.chirp);
            top.pd_jchirp = uint32_t(d.params.jchirp);
            top.pd_sigma = uint32_t(d.params.sigma);
            top.pd_alpha = uint32_t(d.params.alpha);
            top.pd_beta = uint32_t(d.params.beta);
            top.pd_kcol = uint32_t(d.params.kcol);
            top.pd_kjerk = uint32_t(d.params.kjerk);
            top.pd_fscale = kFscale;
            top.pd_iscale = kIscale;
            top.pd_rscale = kRscale;
            top.pd_mshift = kMshift;
        }
        top.rq_ready = coin(pacing.request_rate);
        top.rd_valid = !fifo.empty();
        top.rd_data = fifo.empty() ? 0 : fifo.front();
        top.u_ready = coin(pacing.accept_rate);
        top.rep_rdata = replica_read;
        top.clk = 0;
        top.eval();

        // Transfers of this cycle
        size_t pass = 0;
        while (pass + 1 < pass_end.size() && got_updates >= pass_end[pass])
            ++pass;
        if (top.pd_valid && top.pd_ready)
            ++next_descriptor;
        if (top.track_drop && phase)
            ++drop_pulses[pass];
        if (top.rq_valid && top.rq_ready) {
            uint32_t address = top.rq_word, length = top.rq_len;
            size_t request_pass = std::min(got_requests / 200, passes.size() - 1);
            if (got_requests >= want_requests.size() || want_requests[got_requests].first != address ||
                want_requests[got_requests].second != length) {
                if (request_errors[request_pass]++ < 3)
                    std::printf("  request %zu: word %u length %u\n", got_requests, address, length);
            }
            ++got_requests;
            for (uint32_t i = 0; i < length; ++i)
                pending_words.push_back(address + i);
        }
        if (top.rd_valid && top.rd_ready)
            fifo.pop_front();
        if (top.u_valid && top.u_ready) {
            Update g{int(top.u_row), int(top.u_col), int(sign_extend(top.u_re, 14)), int(sign_extend(top.u_im, 14)),
                     int(top.u_tag), int(top.u_last), int(top.u_rowend), -1};
            if (got_updates < want.size()) {
                const Update& w = want[got_updates];
                bool ok = g.row == w.row && g.col == w.col && g.re == w.re && g.im == w.im && g.tag == w.tag &&
                          g.last == w.last && g.rowend == w.rowend;
                if (!ok && segment_errors[pass][w.segment]++ == 0)
                    std::printf("  %s segment %d, update %zu: row %d col %d (%d, %d) tag %d last %d rowend %d, "
                                "want row %d col %d (%d, %d) tag %d last %d rowend %d\n",
                                passes[pass].name.c_str(), w.segment, got_updates, g.row, g.col, g.re, g.im, g.tag,
                                g.last, g.rowend, w.row, w.col, w.re, w.im, w.tag, w.last, w.rowend);
                if (g.last) {
                    int dmax = int(sign_extend(top.seg_dmax, 6)), dmin = int(sign_extend(top.seg_dmin, 6));
                    if ((dmax != want_walk[pass].first || dmin != want_walk[pass].second) && walk_errors[pass]++ < 3)
                        std::printf("  %s: seg_dmax %d seg_dmin %d, want %d %d\n", passes[pass].name.c_str(), dmax,
                                    dmin, want_walk[pass].first, want_walk[pass].second);
                }
            } else {
                ++segment_errors[pass][acq::kSegments - 1];
            }
            ++got_updates;
        }
        bool write = top.rep_we, read = top.rep_ren;
        uint32_t write_buffer = top.rep_wbuf, write_address = top.rep_waddr, write_data = top.rep_wdata;
        uint32_t read_buffer = top.rep_rbuf, read_address = top.rep_raddr;

        top.clk = 1;
        top.eval();
        phase = !phase;

        // Replica store: a read of the address being written returns the new data
        if (write)
            replica_store[write_buffer][write_address] = write_data;
        if (read)
            replica_read = replica_store[read_buffer][read_address];

        top.clk = 0;
        top.eval();

        bool done = next_descriptor == descriptors.size() && got_updates >= want.size();
        idle_run = done && top.idle ? idle_run + 1 : 0;
        if (idle_run > 64)
            break;
    }

    std::printf("  %ld cycles, %zu updates, %zu requests\n", cycle, got_updates, got_requests);
    check(cycle < limit, "lane returns to idle after the end of job");
    check(got_updates == want.size(),
          "update count " + std::to_string(got_updates) + ", model " + std::to_string(want.size()));
    check(got_requests == want_requests.size(), "block request count " + std::to_string(got_requests) + ", model " +
                                                    std::to_string(want_requests.size()));
    for (size_t p = 0; p < passes.size(); ++p) {
        const std::string& name = passes[p].name;
        size_t count = pass_end[p] - (p ? pass_end[p - 1] : 0);
        std::string differing;
        for (int m = 0; m < acq::kSegments; ++m)
            if (segment_errors[p][m])
                differing += " " + std::to_string(m);
        check(differing.empty(), name + ": segments 0 to 19 equal the model, " + std::to_string(count) + " updates" +
                                     (differing.empty() ? "" : ", differing in segments" + differing));
        check(request_errors[p] == 0, name + ": block requests equal the model's block starts");
        check(walk_errors[p] == 0, name + ": seg_dmax and seg_dmin equal the model's column walk");
        // Drops in one control-phase period merge into one pulse, so only their presence is compared
        check((want_drops[p] == 0) == (drop_pulses[p] == 0),
              name + ": track_drop pulses " + std::to_string(drop_pulses[p]) + ", model drops " +
                  std::to_string(want_drops[p]));
    }
}

// Lane 0 of window 0 is centred near the signal's 1,337 Hz
acq::RateEntry entry(double rate, double jerk) {
    return acq::make_rate_entry(rate, jerk, 1250.0, 1950.0);
}

// An entry at the limit of the window check, with chirp fields of any value
acq::RateEntry extreme(double rate, int32_t chirp, int32_t jchirp, int32_t kcol, int32_t kjerk) {
    acq::RateEntry e = acq::make_rate_entry(rate, 1250.0, 1950.0);
    e.chirp = chirp;
    e.jchirp = jchirp;
    e.kcol = kcol;
    e.kjerk = kjerk;
    return e;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    bool full = false;
    const char* path = nullptr;
    for (int i = 1; i < argc; ++i) {
        if (std::strcmp(argv[i], "+full") == 0)
            full = true;
        else if (argv[i][0] != '+')
            path = argv[i];
    }
    if (!path) {
        std::fprintf(stderr, "usage: lane_jerk SNAPSHOT [+full]\n");
        std::printf("0 passed, 1 failed\n");
        return 1;
    }
    acq::Snapshot snap;
    try {
        snap = acq::read_snapshot(path);
    } catch (const std::exception& e) {
        std::fprintf(stderr, "lane_jerk: %s\n", e.what());
        std::printf("0 passed, 1 failed\n");
        return 1;
    }

    acq::JobConfig job;
    acq::set_default_offsets(job);

    // The snapshot's signal has a = -1,000 Hz/s and J = 2,500 Hz/s^2 near 1,337 Hz
    std::vector<Pass> all = {
        {"a +1500, J +3000", entry(1500.0, 3000.0)},
        {"a +1500, J -3000", entry(1500.0, -3000.0)},
        {"a -1500, J +3000", entry(-1500.0, 3000.0)},
        {"a -1500, J -3000", entry(-1500.0, -3000.0)},
        {"a 0, J -3000", entry(0.0, -3000.0)},
        {"a -1000, J +2500 (the signal)", entry(-1000.0, 2500.0)},
        {"KCOL 3420, KJERK 1000, CHIRP -2^31, JCHIRP 2^31 - 1", extreme(0.0, INT32_MIN, INT32_MAX, 3420, 1000)},
        {"KCOL -22401, KJERK -1, CHIRP 2^31 - 1, JCHIRP -2^31", extreme(0.0, INT32_MAX, INT32_MIN, -22401, -1)},
        {"KCOL 0, KJERK -1180", extreme(0.0, -100663, -3092376, 0, -1180)},
    };

    // The short run gives each lane its own corners and the signal's entry, the full run every entry with stalls
    std::vector<Pass> passes;
    Pacing pacing;
    if (full) {
        passes = all;
        pacing.word_rate = 0.8;
        pacing.accept_rate = 0.7;
        pacing.request_rate = 0.6;
    } else if (LANE_INDEX == 0) {
        passes = {all[0], all[3], all[5], all[6]};
    } else {
        passes = {all[1], all[2], all[5], all[7]};
    }

    Bench bench(snap);
    bench.run(passes, job, pacing);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}

// Lane against the model with track coefficients of both signs, far outside the search span
#include "Vacq_lane.h"
#include "verilated.h"

#include "acq_model.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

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
const int kLane = 0;

// Trajectory values the pass must produce, typed in from hand working
struct Expected {
    int32_t sigma;
    int slip_first, slip_last;          // j = 0 and j = 9
    int dd_first, dd_last;              // m = 0 and m = 19
    int dcol_first, dcol_last;
};

struct Pass {
    std::string name;
    acq::RateEntry entry;
    int window;
    Expected want;
};

struct Update {
    int row, col, re, im, tag, last, rowend;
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

    void run(const std::vector<Pass>& passes, const acq::JobConfig& job);

private:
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
    std::mt19937 random{77};
    const acq::Snapshot& snap;
    std::vector<uint32_t> replica_store[2];
};

void Bench::run(const std::vector<Pass>& passes, const acq::JobConfig& job) {
    acq::Scaling scaling{kFscale, kIscale, kMshift};
    acq::Block spectrum = acq::replica_spectrum(kPrn, kRscale);

    // Descriptors: replica block, the passes, end of job
    struct Descriptor {
        int kind, tag;
        acq::LaneParams params;
    };
    std::vector<Descriptor> descriptors = {{1, 0, {}}};

    // Expected stream of every pass from the model
    std::vector<Update> want;
    std::vector<std::pair<uint32_t, uint32_t>> want_requests;
    std::vector<std::pair<int, int>> want_walk;
    std::vector<size_t> pass_end;
    std::vector<int> want_drops;
    for (size_t p = 0; p < passes.size(); ++p) {
        const Pass& pass = passes[p];
        acq::LaneParams params = acq::lane_params(pass.entry, pass.window, kLane, job);
        descriptors.push_back({0, int(p & 1), params});

        const Expected& e = pass.want;
        bool hand = params.sigma == e.sigma && acq::slip(params.sigma, 0) == e.slip_first &&
                    acq::slip(params.sigma, 9) == e.slip_last &&
                    acq::dd(params.alpha, params.beta, 0) == e.dd_first &&
                    acq::dd(params.alpha, params.beta, 19) == e.dd_last && acq::dcol(params.kcol, 0) == e.dcol_first &&
                    acq::dcol(params.kcol, 19) == e.dcol_last;
        std::printf("%s: sigma %d alpha %d beta %d kcol %d chirp %d, slip %d..%d, dd %d..%d, dcol %d..%d\n",
                    pass.name.c_str(), params.sigma, params.alpha, params.beta, params.kcol, params.chirp,
                    acq::slip(params.sigma, 0), acq::slip(params.sigma, 9), acq::dd(params.alpha, params.beta, 0),
                    acq::dd(params.alpha, params.beta, 19), acq::dcol(params.kcol, 0), acq::dcol(params.kcol, 19));
        check(hand, pass.name + ": model trajectory values equal the hand working");

        int dmax, dmin;
        acq::column_walk(params.kcol, dmax, dmin);
        want_walk.push_back({dmax, dmin});
        int drops = 0;
        for (int m = 0; m < acq::kSegments; ++m) {
            for (int j = 0; j < acq::kBlocksPerSegment; ++j) {
                int64_t x0 = acq::block_start(m, j, params.sigma);
                want_requests.push_back({uint32_t(x0 >> 1), uint32_t(1024 + (x0 & 1))});
            }
            int segment_drops = 0;
            std::vector<acq::Update> segment =
                acq::lane_segment(snap, params, kLane, m, spectrum, scaling, &segment_drops);
            drops += segment_drops;
            for (size_t i = 0; i < segment.size(); ++i) {
                bool rowend = i + 1 == segment.size() || segment[i + 1].row != segment[i].row;
                want.push_back({segment[i].row, segment[i].col, segment[i].re, segment[i].im, int(p & 1), m == 19,
                                rowend});
            }
        }
        want_drops.push_back(drops);
        pass_end.push_back(want.size());
    }
    descriptors.push_back({2, 0, {}});

    size_t next_descriptor = 0, got_updates = 0, got_requests = 0;
    std::deque<uint32_t> pending_words;
    std::deque<uint64_t> fifo;
    std::vector<int> update_errors(passes.size()), request_errors(passes.size()), walk_errors(passes.size());
    std::vector<int> drop_pulses(passes.size());
    uint32_t replica_read = 0;
    bool phase = false;
    int idle_run = 0;
    long cycle = 0;
    const long limit = 600000L * long(passes.size() + 1);

    for (; cycle < limit; ++cycle) {
        if (!pending_words.empty() && fifo.size() < 16) {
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
        top.rq_ready = 1;
        top.rd_valid = !fifo.empty();
        top.rd_data = fifo.empty() ? 0 : fifo.front();
        top.u_ready = 1;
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
                    std::printf("  request %zu: word %u length %u, want %u %u\n", got_requests, address, length,
                                got_requests < want_requests.size() ? want_requests[got_requests].first : 0,
                                got_requests < want_requests.size() ? want_requests[got_requests].second : 0);
            }
            ++got_requests;
            for (uint32_t i = 0; i < length; ++i)
                pending_words.push_back(address + i);
        }
        if (top.rd_valid && top.rd_ready)
            fifo.pop_front();
        if (top.u_valid && top.u_ready) {
            Update g{int(top.u_row), int(top.u_col), int(sign_extend(top.u_re, 14)), int(sign_extend(top.u_im, 14)),
                     int(top.u_tag), int(top.u_last), int(top.u_rowend)};
            bool ok = got_updates < want.size();
            if (ok) {
                const Update& w = want[got_updates];
                ok = g.row == w.row && g.col == w.col && g.re == w.re && g.im == w.im && g.tag == w.tag &&
                     g.last == w.last && g.rowend == w.rowend;
                if (!ok && update_errors[pass] < 3) {
                    size_t first = pass ? pass_end[pass - 1] : 0;
                    std::printf("  %s update %zu (segment %zu): row %d col %d (%d, %d) tag %d last %d rowend %d, "
                                "want row %d col %d (%d, %d) tag %d last %d rowend %d\n",
                                passes[pass].name.c_str(), got_updates - first, (got_updates - first) / 20480, g.row,
                                g.col, g.re, g.im, g.tag, g.last, g.rowend, w.row, w.col, w.re, w.im, w.tag, w.last,
                                w.rowend);
                }
                if (g.last) {
                    int dmax = int(sign_extend(top.seg_dmax, 6)), dmin = int(sign_extend(top.seg_dmin, 6));
                    if ((dmax != want_walk[pass].first || dmin != want_walk[pass].second) && walk_errors[pass]++ < 3)
                        std::printf("  %s: seg_dmax %d seg_dmin %d, want %d %d\n", passes[pass].name.c_str(), dmax,
                                    dmin, want_walk[pass].first, want_walk[pass].second);
                }
            }
            if (!ok)
                ++update_errors[pass];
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
    check(got_updates == want.size(), "update count " + std::to_string(got_updates) + ", model " +
                                          std::to_string(want.size()));
    check(got_requests == want_requests.size(), "block request count " + std::to_string(got_requests) + ", model " +
                                                    std::to_string(want_requests.size()));
    for (size_t p = 0; p < passes.size(); ++p) {
        const std::string& name = passes[p].name;
        size_t count = pass_end[p] - (p ? pass_end[p - 1] : 0);
        check(update_errors[p] == 0, name + ": update stream equals the model, " + std::to_string(count) + " updates");
        check(request_errors[p] == 0, name + ": block requests equal the model's block starts");
        check(walk_errors[p] == 0, name + ": seg_dmax and seg_dmin equal the model's column walk");
        // Drops in one control-phase period merge into one pulse, so only their presence is compared
        check((want_drops[p] == 0) == (drop_pulses[p] == 0),
              name + ": track_drop pulses while its updates were taken " + std::to_string(drop_pulses[p]) +
                  ", model drops " + std::to_string(want_drops[p]));
    }
}

acq::RateEntry rate_entry(double f0_hz, double fstep_hz, int32_t chirp, int32_t sig0, int32_t sigstep, int32_t alpha0,
                          int32_t astep, int32_t beta, int32_t kcol) {
    acq::RateEntry entry;
    entry.nwin = 64;
    entry.f0 = acq::hz_to_nco(f0_hz);
    entry.fstep = acq::hz_to_nco(fstep_hz);
    entry.chirp = chirp;
    entry.sig0 = sig0;
    entry.sigstep = sigstep;
    entry.alpha0 = alpha0;
    entry.astep = astep;
    entry.beta = beta;
    entry.kcol = kcol;
    return entry;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::fprintf(stderr, "usage: lane_signs SNAPSHOT\n");
        std::printf("0 passed, 1 failed\n");
        return 1;
    }
    acq::Snapshot snap;
    try {
        snap = acq::read_snapshot(argv[1]);
    } catch (const std::exception& e) {
        std::fprintf(stderr, "lane_signs: %s\n", e.what());
        std::printf("0 passed, 1 failed\n");
        return 1;
    }

    acq::JobConfig job;
    acq::set_default_offsets(job);

    // Entry A has SIGSTEP and ASTEP negative, so sigma and alpha change sign between windows 0 and 6.
    // Entry B puts BETA u^2 beyond 40 bits at the ends of the pass, where the value wraps.
    acq::RateEntry a = rate_entry(-60000.0, -450.0, -100663, 150000, -40000, 3000000, -700000, -3000000, -20000);
    acq::RateEntry b = rate_entry(75000.0, 300.0, 2000000, -200000, -50000, -20000000, 1000000, INT32_MIN, 60000);
    acq::RateEntry c = rate_entry(-150000.0, 0.0, INT32_MIN, -2000000, 0, 0, 0, -50000, -60000);
    std::vector<Pass> passes = {
        {"positive sigma, negative BETA", a, 0, {150000, -21, 21, -15656, -17395, -6, 6}},
        {"negative sigma from SIGSTEP", a, 6, {-90000, 12, -12, -16873, -16177, -6, 6}},
        {"BETA -2^31", b, 2, {-300000, 41, -41, 4942749, 4953187, 17, -17}},
        {"sigma -2000000", c, 0, {-2000000, 275, -275, -275, -275, -17, 17}},
    };
    Bench bench(snap);
    bench.run(passes, job);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}

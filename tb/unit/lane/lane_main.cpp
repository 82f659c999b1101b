// Whole-lane test: update stream, block requests and replica spectrum against the reference model
#include "Vacq_lane.h"
#include "verilated.h"

#include "acq_model.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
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
    if (ok)
        ++passed;
    else
        ++failed;
    std::printf("%s: %s\n", ok ? "PASS" : "FAIL", name.c_str());
}

int64_t sign_extend(uint64_t x, int bits) {
    uint64_t u = x << (64 - bits);
    return int64_t(u) >> (64 - bits);
}

enum Kind { kData = 0, kReplica = 1, kEnd = 2 };

struct Descriptor {
    Kind kind = kData;
    int tag = 0;
    int slot = 0;
    int rbuf = 0;
    int prn = 1;
    bool after_replica = false;   // held back until the replica block is done, as for lane 1
    acq::LaneParams params;
};

struct Expected {
    int row, col, re, im, tag, last, rowend;
    size_t pass = 0;
};

struct Scenario {
    std::string name;
    std::vector<Descriptor> descriptors;
    double word_rate = 1.0;       // chance per cycle that the read FIFO gains a word
    double slow_word_rate = -1;   // alternates with word_rate every 4096 cycles when set
    double accept_rate = 1.0;     // u_ready
    double request_rate = 1.0;    // rq_ready
    long reset_at = -1;           // core reset in mid-traffic, the scenario ends there
};

const uint32_t kFscale = 0x124, kIscale = 0x2AA, kRscale = 0x155;
const int kMshift = 9;

struct Bench {
    Vacq_lane top;
    std::mt19937 random{2024};
    const acq::Snapshot& snap;
    int snap_slot;
    std::vector<uint32_t> replica_store[2];
    uint32_t replica_read = 0;
    bool phase = false;

    Bench(const acq::Snapshot& s, int slot) : snap(s), snap_slot(slot) {
        for (auto& b : replica_store) {
            b.resize(2048);
            for (auto& w : b)
                w = random() & 0xFFFFF;
        }
        top.clk = 0;
        top.rst_n = 0;
        top.eval();
        top.rst_n = 1;
        top.eval();
    }

    bool coin(double p) { return p >= 1.0 || std::uniform_real_distribution<double>(0, 1)(random) < p; }

    uint64_t word(uint32_t w) {
        uint64_t a = uint64_t(w) * 2;
        int slot = a >= 524288;
        int64_t x = int64_t(a) - 524288 * slot;
        uint64_t value = 0;
        for (int half = 0; half < 2; ++half) {
            int64_t n = x + half;
            if (slot != snap_slot || n >= acq::kSnapshotSamples)
                continue;
            value |= uint64_t(uint8_t(snap[n].i)) << (16 * half);
            value |= uint64_t(uint8_t(snap[n].q)) << (16 * half + 8);
        }
        return value;
    }

    void drive_descriptor(const Descriptor& d) {
        top.pd_kind = d.kind;
        top.pd_tag = d.tag;
        top.pd_slot = d.slot;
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

    void run(const Scenario& full) {
        Scenario sc = full;
        if (LANE_INDEX != 0) {
            // Lane 0 writes the spectra; here the store is loaded as lane 0 would leave it
            std::vector<Descriptor> kept;
            for (const Descriptor& d : full.descriptors) {
                if (d.kind != kReplica) {
                    kept.push_back(d);
                    continue;
                }
                acq::Block s = acq::replica_spectrum(d.prn, kRscale);
                for (int i = 0; i < 2048; ++i)
                    replica_store[d.rbuf][i] = (uint32_t(s[i].re) & 0x3FF) | ((uint32_t(s[i].im) & 0x3FF) << 10);
            }
            sc.descriptors = kept;
        }
        std::printf("scenario: %s\n", sc.name.c_str());
        acq::Scaling scaling{kFscale, kIscale, kMshift};

        // Expected updates and requests from the model
        std::vector<Expected> want;
        std::vector<std::pair<uint32_t, uint32_t>> want_requests;
        std::vector<std::pair<int, int>> want_walk;
        int want_drops = 0;
        int replicas = 0;
        std::map<int, acq::Block> spectra;
        for (const Descriptor& d : sc.descriptors) {
            if (d.kind == kReplica) {
                ++replicas;
                continue;
            }
            if (d.kind != kData)
                continue;
            if (!spectra.count(d.prn))
                spectra[d.prn] = acq::replica_spectrum(d.prn, kRscale);
            int dmax, dmin;
            acq::column_walk(d.params.kcol, dmax, dmin);
            want_walk.push_back({dmax, dmin});
            for (int m = 0; m < acq::kSegments; ++m) {
                for (int j = 0; j < acq::kBlocksPerSegment; ++j) {
                    int64_t x0 = acq::block_start(m, j, d.params.sigma);
                    uint64_t a = 524288ULL * d.slot + uint64_t(x0);
                    want_requests.push_back({uint32_t(a >> 1), uint32_t(1024 + (x0 & 1))});
                }
                int drops = 0;
                std::vector<acq::Update> seg =
                    acq::lane_segment(snap, d.params, LANE_INDEX, m, spectra[d.prn], scaling, &drops);
                want_drops += drops;
                for (size_t i = 0; i < seg.size(); ++i) {
                    bool rowend = i + 1 == seg.size() || seg[i + 1].row != seg[i].row;
                    want.push_back({seg[i].row, seg[i].col, seg[i].re, seg[i].im, d.tag, m == 19, rowend,
                                    want_walk.size() - 1});
                }
            }
        }

        size_t next_descriptor = 0;
        std::deque<uint32_t> pending_words;
        std::deque<uint64_t> fifo;
        size_t got_updates = 0, got_requests = 0;
        int update_errors = 0, request_errors = 0, walk_errors = 0;
        int rep_done = 0, drops = 0, replicas_taken = 0;
        long last_word = -1, longest_word_gap = 0;
        long stall_cycles = 0, waiting_cycles = 0;
        int idle_run = 0;
        long cycle = 0;
        const long limit = 6000000;

        for (; cycle < limit; ++cycle) {
            if (cycle == sc.reset_at) {
                // The crossing FIFO restarts empty with the core reset
                fifo.clear();
                pending_words.clear();
                int busy = 0;
                top.rst_n = 0;
                for (int i = 0; i < 6; ++i) {
                    top.pd_valid = 1;
                    top.rd_valid = 1;
                    top.u_ready = 1;
                    top.rq_ready = 1;
                    top.ctl_phase = i & 1;
                    top.clk = 0;
                    top.eval();
                    // No port takes a transfer in reset or in the first cycle after it
                    busy += top.pd_ready || top.rq_valid || top.rd_ready || top.u_valid || top.rep_we || top.rep_ren ||
                            top.rep_done || top.track_drop;
                    top.clk = 1;
                    top.eval();
                    if (i == 4)
                        top.rst_n = 1;
                }
                top.clk = 0;
                top.pd_valid = 0;
                top.rd_valid = 0;
                top.eval();
                phase = false;
                std::printf("  reset after %ld cycles, %zu updates\n", cycle, got_updates);
                check(busy == 0, sc.name + ": ports take no transfer in reset and the cycle after");
                check(update_errors == 0 && request_errors == 0, sc.name + ": stream before the reset equals the model");
                return;
            }

            // Inputs of this cycle
            double rate = (sc.slow_word_rate >= 0 && (cycle >> 12) % 2) ? sc.slow_word_rate : sc.word_rate;
            if (!pending_words.empty() && fifo.size() < 16 && coin(rate)) {
                fifo.push_back(word(pending_words.front()));
                pending_words.pop_front();
            }
            top.ctl_phase = phase;
            top.pd_valid = next_descriptor < sc.descriptors.size() &&
                           (!sc.descriptors[next_descriptor].after_replica || rep_done == replicas_taken);
            if (top.pd_valid)
                drive_descriptor(sc.descriptors[next_descriptor]);
            top.rq_ready = coin(sc.request_rate);
            top.rd_valid = !fifo.empty();
            top.rd_data = fifo.empty() ? 0 : fifo.front();
            top.u_ready = coin(sc.accept_rate);
            top.rep_rdata = replica_read;
            top.clk = 0;
            top.eval();

            // Transfers
            bool pd_take = top.pd_valid && top.pd_ready;
            bool rq_take = top.rq_valid && top.rq_ready;
            bool rd_take = top.rd_valid && top.rd_ready;
            bool u_take = top.u_valid && top.u_ready;
            bool we = top.rep_we, ren = top.rep_ren;
            uint32_t wbuf = top.rep_wbuf, waddr = top.rep_waddr, wdata = top.rep_wdata;
            uint32_t rbuf = top.rep_rbuf, raddr = top.rep_raddr;
            if (top.rep_done && phase)
                ++rep_done;
            if (top.track_drop && phase)
                ++drops;
            stall_cycles += top.stall;

            if (pd_take) {
                replicas_taken += sc.descriptors[next_descriptor].kind == kReplica;
                ++next_descriptor;
            }
            if (rd_take) {
                if (last_word >= 0)
                    longest_word_gap = std::max(longest_word_gap, cycle - last_word);
                last_word = cycle;
            }
            if (rq_take) {
                uint32_t w = top.rq_word, len = top.rq_len;
                if (got_requests < want_requests.size()) {
                    auto r = want_requests[got_requests];
                    if (r.first != w || r.second != len) {
                        if (request_errors < 5)
                            std::printf("  request %zu: word %u len %u, want %u %u\n", got_requests, w, len, r.first,
                                        r.second);
                        ++request_errors;
                    }
                } else {
                    ++request_errors;
                }
                ++got_requests;
                for (uint32_t i = 0; i < len; ++i)
                    pending_words.push_back(w + i);
            }
            if (rd_take)
                fifo.pop_front();
            if (u_take) {
                Expected g{int(top.u_row), int(top.u_col), int(sign_extend(top.u_re, 14)),
                           int(sign_extend(top.u_im, 14)), int(top.u_tag), int(top.u_last), int(top.u_rowend)};
                if (got_updates < want.size()) {
                    const Expected& w = want[got_updates];
                    if (g.row != w.row || g.col != w.col || g.re != w.re || g.im != w.im || g.tag != w.tag ||
                        g.last != w.last || g.rowend != w.rowend) {
                        if (update_errors < 5)
                            std::printf("  update %zu (segment %zu): row %d col %d (%d, %d) tag %d last %d rowend %d, "
                                        "want row %d col %d (%d, %d) tag %d last %d rowend %d\n",
                                        got_updates, got_updates / 20480, g.row, g.col, g.re, g.im, g.tag, g.last,
                                        g.rowend, w.row, w.col, w.re, w.im, w.tag, w.last, w.rowend);
                        ++update_errors;
                    }
                    if (g.last) {
                        int dmax = int(sign_extend(top.seg_dmax, 6)), dmin = int(sign_extend(top.seg_dmin, 6));
                        if (dmax != want_walk[w.pass].first || dmin != want_walk[w.pass].second) {
                            if (walk_errors < 3)
                                std::printf("  seg_dmax %d seg_dmin %d, want %d %d\n", dmax, dmin,
                                            want_walk[w.pass].first, want_walk[w.pass].second);
                            ++walk_errors;
                        }
                    }
                } else {
                    ++update_errors;
                }
                ++got_updates;
            }

            // Clock edge
            top.clk = 1;
            top.eval();
            phase = !phase;

            // Replica store: a read of the address being written returns the new data
            if (we)
                replica_store[wbuf][waddr] = wdata;
            if (ren)
                replica_read = replica_store[rbuf][raddr];

            top.clk = 0;
            top.eval();
            waiting_cycles += top.rd_ready && !top.rd_valid;

            bool done = next_descriptor == sc.descriptors.size() && got_updates >= want.size();
            idle_run = (done && top.idle) ? idle_run + 1 : 0;
            if (idle_run > 64)
                break;
        }

        std::printf("  %ld cycles, %zu updates, %zu requests, %ld stall cycles, %ld cycles the lane waited for a word\n", cycle,
                    got_updates, got_requests, stall_cycles, waiting_cycles);
        check(cycle < limit, sc.name + ": lane returns to idle after the end of job");
        check(update_errors == 0 && got_updates == want.size(),
              sc.name + ": update stream equals the model, " + std::to_string(want.size()) + " updates");
        check(request_errors == 0 && got_requests == want_requests.size(),
              sc.name + ": block requests equal the model's block starts");
        check(walk_errors == 0, sc.name + ": seg_dmax and seg_dmin equal the model's column walk");
        check(rep_done == replicas, sc.name + ": one rep_done per replica block");
        // Drops in one control-phase period merge into one pulse, so only their presence is compared
        check((want_drops == 0) == (drops == 0), sc.name + ": track_drop pulses when the model drops outputs");
        if (sc.accept_rate < 1.0)
            check(stall_cycles > 0, sc.name + ": accumulator backpressure stalls the lane");
        else
            check(stall_cycles == 0, sc.name + ": no stall without backpressure");
        if (sc.accept_rate >= 1.0 && sc.word_rate >= 1.0 && sc.request_rate >= 1.0)
            check(longest_word_gap <= 2, sc.name + ": one sample per cycle across blocks and passes, longest word gap " +
                                             std::to_string(longest_word_gap) + " cycles");
        if (sc.slow_word_rate >= 0)
            check(waiting_cycles > 0, sc.name + ": the lane waits for snapshot words");

        // Replica spectra in the store
        for (const Descriptor& d : sc.descriptors) {
            if (d.kind != kReplica)
                continue;
            acq::Block s = acq::replica_spectrum(d.prn, kRscale);
            int bad = 0;
            for (int i = 0; i < 2048; ++i) {
                uint32_t w = replica_store[d.rbuf][i];
                if (int(sign_extend(w & 0x3FF, 10)) != s[i].re || int(sign_extend(w >> 10, 10)) != s[i].im)
                    ++bad;
            }
            // Only the last replica written into a buffer is still there
            bool last_in_buffer = true;
            for (const Descriptor* e = &d + 1; e < sc.descriptors.data() + sc.descriptors.size(); ++e)
                if (e->kind == kReplica && e->rbuf == d.rbuf)
                    last_in_buffer = false;
            if (last_in_buffer)
                check(bad == 0, sc.name + ": replica spectrum of PRN " + std::to_string(d.prn) + " in buffer " +
                                    std::to_string(d.rbuf));
        }
    }
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::fprintf(stderr, "usage: lane_test SNAPSHOT\n");
        std::printf("0 passed, 1 failed\n");
        return 1;
    }
    acq::Snapshot snap;
    try {
        snap = acq::read_snapshot(argv[1]);
    } catch (const std::exception& e) {
        std::fprintf(stderr, "lane_test: %s\n", e.what());
        std::printf("0 passed, 1 failed\n");
        return 1;
    }

    acq::JobConfig job;
    acq::set_default_offsets(job);
    acq::RateEntry entry = acq::make_rate_entry(-750.0, 1000.0, 1700.0);

    Bench bench(snap, 0);

    // Real signal, one window, no stalls
    Scenario plain;
    plain.name = "two passes, no stalls";
    {
        Descriptor r;
        r.kind = kReplica;
        r.prn = 5;
        r.rbuf = 0;
        Descriptor p;
        p.kind = kData;
        p.prn = 5;
        p.rbuf = 0;
        p.tag = 0;
        p.params = acq::lane_params(entry, 0, LANE_INDEX, job);
        Descriptor p2 = p;
        p2.tag = 1;
        p2.params = acq::lane_params(entry, 1, LANE_INDEX, job);
        Descriptor e;
        e.kind = kEnd;
        plain.descriptors = {r, p, p2, e};
    }
    bench.run(plain);

    // Two passes with a PRN change between them, slips, row offsets and column drops, with stalls
    Scenario stalled;
    stalled.name = "two passes, PRN change, stalls";
    stalled.word_rate = 0.8;
    stalled.slow_word_rate = 0.3;
    stalled.accept_rate = 0.7;
    stalled.request_rate = 0.5;
    {
        Descriptor r1;
        r1.kind = kReplica;
        r1.prn = 5;
        r1.rbuf = 1;
        Descriptor p1;
        p1.kind = kData;
        p1.prn = 5;
        p1.rbuf = 1;
        p1.tag = 1;
        p1.params = acq::lane_params(entry, 1, LANE_INDEX, job);
        Descriptor r2;
        r2.kind = kReplica;
        r2.prn = 7;
        r2.rbuf = 0;
        Descriptor p2;
        p2.kind = kData;
        p2.prn = 7;
        p2.rbuf = 0;
        p2.tag = 0;
        p2.params = acq::lane_params(entry, 0, LANE_INDEX, job);
        p2.params.sigma = 240000;
        p2.params.alpha = 5000000;
        p2.params.beta = 30000;
        p2.params.kcol = 58982;
        p2.after_replica = LANE_INDEX == 0;
        Descriptor e;
        e.kind = kEnd;
        stalled.descriptors = {r1, p1, r2, p2, e};
    }
    bench.run(stalled);

    // Core reset in the middle of a pass, then a new job from scratch
    Scenario interrupted;
    interrupted.name = "core reset mid-pass";
    interrupted.reset_at = 150000;
    interrupted.accept_rate = 0.8;
    interrupted.descriptors = {plain.descriptors[0], plain.descriptors[1]};
    bench.run(interrupted);

    Scenario after_reset;
    after_reset.name = "one pass after the reset";
    after_reset.descriptors = {plain.descriptors[0], stalled.descriptors[3], plain.descriptors[3]};
    after_reset.descriptors[0].prn = 7;
    after_reset.descriptors[1].rbuf = 0;
    bench.run(after_reset);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}

// Sub-unit tests of the lane against arithmetic written from the specification
#include "Vtb_lane_units.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <deque>
#include <random>
#include <vector>

namespace {

int passed = 0;
int failed = 0;

void check(bool ok, const char* name) {
    if (ok)
        ++passed;
    else
        ++failed;
    std::printf("%s: %s\n", ok ? "PASS" : "FAIL", name);
}

int64_t wrap40(int64_t x) {
    uint64_t u = uint64_t(x) << 24;
    return int64_t(u) >> 24;
}

int64_t rnd(int64_t x, int n) { return n <= 0 ? x : (x + (int64_t(1) << (n - 1))) >> n; }

int64_t sign_extend(uint64_t x, int bits) {
    uint64_t u = x << (64 - bits);
    return int64_t(u) >> (64 - bits);
}

struct Harness {
    Vtb_lane_units top;
    std::mt19937 random{12345};

    Harness() {
        top.clk = 0;
        top.rst_n = 0;
        top.gen = 1;
        top.eval();
        top.rst_n = 1;
        top.eval();
    }
    void tick() {
        top.clk = 1;
        top.eval();
        top.clk = 0;
        top.eval();
    }
    bool coin(double p) { return std::uniform_real_distribution<double>(0, 1)(random) < p; }
};

// Trajectory generator: polynomial in the step count, 40 bits, rounded by 16
void test_trajgen(Harness& h) {
    int bad = 0;
    for (int trial = 0; trial < 200; ++trial) {
        int32_t alpha = int32_t(h.random());
        int32_t beta = int32_t(h.random()) >> (trial % 16);
        if (trial % 3 == 0)
            beta = 0;
        // alpha u + beta u^2 with u = 19 - 2m, written as forward differences in m
        int64_t start = wrap40(19LL * alpha + 361LL * beta);
        int64_t diff1 = wrap40(-2LL * alpha - 72LL * beta);
        int64_t diff2 = wrap40(8LL * beta);
        h.top.traj_start = uint64_t(start) & 0xFFFFFFFFFFULL;
        h.top.traj_diff1 = uint64_t(diff1) & 0xFFFFFFFFFFULL;
        h.top.traj_diff2 = uint64_t(diff2) & 0xFFFFFFFFFFULL;
        h.top.traj_load = 1;
        h.top.gen = 1;
        h.tick();
        h.top.traj_load = 0;
        for (int m = 0; m < 20;) {
            int64_t u = 19 - 2 * m;
            int64_t want = wrap40(int64_t(alpha) * u + int64_t(beta) * u * u);
            int64_t got = sign_extend(h.top.traj_value, 40);
            int64_t want_rounded = rnd(want, 16) & 0xFFFFFF;
            if (got != want || int64_t(h.top.traj_rounded) != want_rounded) {
                if (bad < 5)
                    std::printf("  trajgen: alpha %d beta %d m %d: value %lld rounded %lld, want %lld %lld\n",
                                alpha, beta, m, (long long)got, (long long)h.top.traj_rounded,
                                (long long)want, (long long)want_rounded);
                ++bad;
            }
            h.top.gen = h.coin(0.7);
            h.top.traj_step = h.coin(0.8);
            bool stepped = h.top.gen && h.top.traj_step;
            h.tick();
            h.top.traj_step = 0;
            if (stepped)
                ++m;
        }
    }
    h.top.gen = 1;
    check(bad == 0, "trajgen follows alpha u + beta u^2 over 20 segments, 200 coefficient sets");
}

// Segment store: reads in delay-major order return the previous segment's writes
void test_store(Harness& h) {
    const int kWords = 20480;
    std::vector<uint32_t> previous(kWords), current(kWords);
    int bad = 0;
    int checked = 0;
    int segments = 0;
    bool have_previous = false;

    auto run_segment = [&](bool write, bool check_reads) {
        for (int t = 0; t < kWords; ++t)
            current[t] = h.random() & 0x3FFFF;
        int t = 0;
        bool pending_check = false;
        int pending_t = 0;
        while (t < kWords || pending_check) {
            bool gen = h.coin(0.85);
            bool valid = t < kWords && gen && h.coin(0.9);
            h.top.gen = gen;
            h.top.store_valid = valid;
            h.top.store_first = valid && t == 0;
            h.top.store_write = write;
            if (valid) {
                // Item t carries the correlation of production order t = 2048 j + d
                h.top.store_data = current[t];
            }
            h.top.store_restart = 0;
            h.top.eval();
            if (pending_check && gen) {
                int j = pending_t % 10, d = pending_t / 10;
                uint32_t want = previous[2048 * j + d];
                if (check_reads) {
                    ++checked;
                    if (h.top.store_read != want) {
                        if (bad < 5)
                            std::printf("  store: segment %d item %d read %05x, want %05x\n", segments,
                                        pending_t, h.top.store_read, want);
                        ++bad;
                    }
                }
                pending_check = false;
            }
            h.tick();
            if (valid) {
                pending_check = true;
                pending_t = t;
                ++t;
            }
        }
        if (write)
            previous = current;
        ++segments;
    };

    for (int s = 0; s < 5; ++s) {
        run_segment(true, have_previous);
        have_previous = true;
    }
    // Flush segment reads without writing, then a new job starts at stride 1
    run_segment(false, true);
    h.top.gen = 1;
    h.top.store_restart = 1;
    h.tick();
    h.top.store_restart = 0;
    run_segment(true, false);
    run_segment(true, true);
    check(bad == 0 && checked == 6 * kWords, "segment store transposes in place over 5 segments, flush and restart");
    std::printf("  store: %d reads checked\n", checked);
}

// Horner bank: ten recursions per delay, cells out in order
void test_horner(Harness& h) {
    static const int rot_re[10] = {779, 873, 946, 996, 1021, 1021, 996, 946, 873, 779};
    static const int rot_im[10] = {-665, -535, -392, -239, -80, 80, 239, 392, 535, 665};
    const int delays = 3000;
    std::vector<int> c_re(delays * 10), c_im(delays * 10);
    for (int i = 0; i < delays * 10; ++i) {
        int range = (i / 10) % 3 == 0 ? 256 : 64;
        c_re[i] = int(h.random() % (2 * range)) - range;
        c_im[i] = int(h.random() % (2 * range)) - range;
        if ((i / 10) % 7 == 0) {
            c_re[i] = (i & 1) ? 255 : -256;
            c_im[i] = (i & 2) ? -256 : 255;
        }
    }
    struct Cell {
        int k, re, im, ctx;
    };
    std::deque<Cell> want;
    for (int d = 0; d < delays; ++d)
        for (int k = 0; k < 10; ++k) {
            int64_t yr = 0, yi = 0;
            for (int j = 0; j < 10; ++j) {
                int64_t nr = rnd(yr * rot_re[k] - yi * rot_im[k], 10) + c_re[d * 10 + j];
                int64_t ni = rnd(yr * rot_im[k] + yi * rot_re[k], 10) + c_im[d * 10 + j];
                yr = nr;
                yi = ni;
            }
            want.push_back({k, int(yr), int(yi), d & 0xFFFF});
        }

    int bad = 0, seen = 0;
    int i = 0;
    int idle = 0;
    while (idle < 40) {
        bool gen = h.coin(0.8);
        bool valid = i < delays * 10 && gen && h.coin(0.85);
        h.top.gen = gen;
        h.top.horner_valid = valid;
        h.top.horner_first = valid && i % 10 == 0;
        h.top.horner_last = valid && i % 10 == 9;
        h.top.horner_re = valid ? (c_re[i] & 0x1FF) : 0;
        h.top.horner_im = valid ? (c_im[i] & 0x1FF) : 0;
        h.top.horner_ctx = valid ? (i / 10) & 0xFFFF : 0;
        h.top.eval();
        if (gen && h.top.cell_valid) {
            Cell got{int(h.top.cell_index), int(sign_extend(h.top.cell_re, 14)), int(sign_extend(h.top.cell_im, 14)),
                     int(h.top.cell_ctx)};
            if (want.empty()) {
                ++bad;
            } else {
                Cell w = want.front();
                want.pop_front();
                if (got.k != w.k || got.re != w.re || got.im != w.im || got.ctx != w.ctx) {
                    if (bad < 5)
                        std::printf("  horner: cell %d: got k %d (%d, %d) ctx %d, want k %d (%d, %d) ctx %d\n", seen,
                                    got.k, got.re, got.im, got.ctx, w.k, w.re, w.im, w.ctx);
                    ++bad;
                }
            }
            ++seen;
        }
        h.tick();
        if (valid)
            ++i;
        idle = (i == delays * 10 && !h.top.horner_busy) ? idle + 1 : 0;
    }
    check(bad == 0 && want.empty() && seen == delays * 10, "Horner bank matches the recursion for 3000 delays with gaps");
    std::printf("  horner: %d cells checked\n", seen);
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Harness h;
    test_trajgen(h);
    test_store(h);
    test_horner(h);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}

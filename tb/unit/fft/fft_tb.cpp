// Unit test of acq_fft_dif and acq_ifft_dit against the array formulas

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtb_fft.h"
#include "verilated.h"

#ifdef FFT_WITH_MODEL
#include "acq_model.h"
#endif

namespace {

constexpr int kPoints = 2048;
constexpr uint64_t kLatency = 2104;

struct Point {
    int re = 0;
    int im = 0;
};
using Block = std::vector<Point>;

// Arithmetic of the specification
int64_t floor_shift(int64_t x, int n) {
    int64_t d = int64_t(1) << n;
    return x >= 0 ? x / d : -((-x + d - 1) / d);
}
int64_t rnd(int64_t x, int n) { return n == 0 ? x : floor_shift(x + (int64_t(1) << (n - 1)), n); }
int64_t rne(int64_t x, int n) {
    if (n == 0) return x;
    int64_t bit = floor_shift(x, n) & 1;
    return floor_shift(x + (int64_t(1) << (n - 1)) - 1 + bit, n);
}
int sat10(int64_t x) { return x < -512 ? -512 : x > 511 ? 511 : int(x); }

Point twiddle(int e) {
    double angle = 2.0 * M_PI * e / 2048.0;
    return {int(std::lround(1024.0 * std::cos(angle))), int(std::lround(-1024.0 * std::sin(angle)))};
}

Point cmul10(Point d, Point w) {
    return {sat10(rnd(int64_t(d.re) * w.re - int64_t(d.im) * w.im, 10)),
            sat10(rnd(int64_t(d.re) * w.im + int64_t(d.im) * w.re, 10))};
}

void forward(Block& x, unsigned mask) {
    for (int s = 0; s <= 10; s++) {
        int h = 1024 >> s;
        for (int i = 0; i < kPoints; i++) {
            if (i & h) continue;
            Point a = x[i], b = x[i + h];
            Point w = twiddle((i & (h - 1)) << s);
            int64_t sr = a.re + b.re, si = a.im + b.im;
            int64_t dr = a.re - b.re, di = a.im - b.im;
            if (mask >> s & 1) {
                sr = rnd(sr, 1);
                si = rnd(si, 1);
                dr = rnd(dr, 1);
                di = rnd(di, 1);
            }
            x[i] = {sat10(sr), sat10(si)};
            x[i + h] = cmul10({sat10(dr), sat10(di)}, w);
        }
    }
}

void inverse(Block& y, unsigned mask) {
    for (int s = 0; s <= 10; s++) {
        int h = 1 << s;
        for (int i = 0; i < kPoints; i++) {
            if (i & h) continue;
            Point v = twiddle((i & (h - 1)) << (10 - s));
            v.im = -v.im;
            Point a = y[i], b = cmul10(y[i + h], v);
            int64_t sr = a.re + b.re, si = a.im + b.im;
            int64_t dr = a.re - b.re, di = a.im - b.im;
            if (mask >> s & 1) {
                sr = rne(sr, 1);
                si = rne(si, 1);
                dr = rne(dr, 1);
                di = rne(di, 1);
            }
            y[i] = {sat10(sr), sat10(si)};
            y[i + h] = {sat10(dr), sat10(di)};
        }
    }
}

// Test counts
int passed = 0;
int failed = 0;

void check(bool ok, const std::string& what) {
    if (ok) {
        passed++;
    } else {
        failed++;
        std::printf("FAIL %s\n", what.c_str());
    }
}

// Stimulus
std::mt19937_64 rng;

int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); }
bool chance(double p) { return std::bernoulli_distribution(p)(rng); }
int extreme() { return chance(0.5) ? -512 : 511; }

enum Kind { kRandom, kExtreme, kConstant, kImpulse, kSmall, kTone, kCode, kSpectrum, kKinds };
const char* kKindNames[kKinds] = {"random", "full-scale", "constant", "impulse", "small", "tone", "code", "spectrum"};

Block make_block(Kind kind) {
    Block x(kPoints);
    switch (kind) {
    case kRandom:
        for (auto& p : x) p = {uniform(-512, 511), uniform(-512, 511)};
        break;
    case kExtreme:
        for (auto& p : x) p = {extreme(), extreme()};
        break;
    case kConstant: {
        Point c = {extreme(), extreme()};
        for (auto& p : x) p = c;
        break;
    }
    case kImpulse: {
        int count = uniform(1, 2);
        for (int k = 0; k < count; k++) x[uniform(0, kPoints - 1)] = {extreme(), extreme()};
        break;
    }
    case kSmall:
        for (auto& p : x) p = {uniform(-4, 4), uniform(-4, 4)};
        break;
    case kTone: {
        int bin = uniform(0, kPoints - 1);
        double phase = uniform(0, 1023) * 2.0 * M_PI / 1024.0;
        for (int n = 0; n < kPoints; n++) {
            double angle = 2.0 * M_PI * bin * n / kPoints + phase;
            x[n] = {int(std::lround(450.0 * std::cos(angle))) + uniform(-30, 30),
                    int(std::lround(450.0 * std::sin(angle))) + uniform(-30, 30)};
        }
        break;
    }
    case kCode:
        for (int n = 0; n < kPoints; n++) x[n] = {(n * 1023 / 2048 * 7919 + n / 997) % 3 == 0 ? -127 : 127, 0};
        break;
    case kSpectrum:
        for (auto& p : x) p = {uniform(-200, 200), uniform(-200, 200)};
        forward(x, 0x124);
        break;
    default:
        break;
    }
    return x;
}

unsigned make_mask() {
    static const unsigned kMasks[] = {0x000, 0x7ff, 0x124, 0x155, 0x2aa};
    return chance(0.5) ? kMasks[uniform(0, 4)] : unsigned(uniform(0, 0x7ff));
}

// One transform's stream: blocks in, outputs collected and compared
struct Stream {
    std::string name;
    bool inverse_transform = false;
    std::vector<Block> blocks;
    std::vector<unsigned> masks;
    std::vector<std::string> labels;
    size_t checked_blocks = 0;
    uint64_t junk = 0;

    uint64_t position = 0;   // advances driven so far in this run
    uint64_t since_first = 0;  // advances from the first block on
    std::vector<Point> outputs;
    int order_errors = 0;
    int first_errors = 0;

    double gen_rate = 1.0;
    double valid_rate = 1.0;
    bool gen = true;
    bool valid = true;

    // Stimulus of the coming edge
    void choose() {
        gen = chance(gen_rate);
        valid = chance(valid_rate);
    }
    bool first() const { return position >= junk && (position - junk) % kPoints == 0; }
    Point sample() const {
        if (position < junk) return {int((position * 37) % 1024) - 512, int((position * 91) % 1024) - 512};
        uint64_t k = position - junk;
        size_t block = k / kPoints;
        if (block >= blocks.size()) return {0, 0};
        return blocks[block][k % kPoints];
    }
    unsigned mask() const {
        if (position < junk) return 0x7ff;
        size_t block = (position - junk) / kPoints;
        return block < masks.size() ? masks[block] : 0;
    }
    bool done() const { return outputs.size() >= checked_blocks * kPoints; }

    // Output seen at an enabled edge
    void collect(bool out_valid, bool out_first, int re, int im) {
        if (!gen || !out_valid) return;
        uint64_t expected_index = since_first - 1 - kLatency;
        if (since_first < kLatency + 1 || expected_index != outputs.size()) {
            if (order_errors++ < 3)
                std::printf("%s: output %zu after %llu advances\n", name.c_str(), outputs.size(),
                            (unsigned long long)since_first);
        }
        if (out_first != (outputs.size() % kPoints == 0)) {
            if (first_errors++ < 3) std::printf("%s: out_first wrong at output %zu\n", name.c_str(), outputs.size());
        }
        outputs.push_back({sign10(re), sign10(im)});
    }
    void advanced() {
        if (gen && valid) {
            if (position >= junk) since_first++;
            position++;
        }
    }
    static int sign10(int v) { return (v & 0x200) ? (v & 0x3ff) - 1024 : (v & 0x3ff); }

    void compare() {
        for (size_t b = 0; b < checked_blocks; b++) {
            Block expected = blocks[b];
            if (inverse_transform)
                inverse(expected, masks[b]);
            else
                forward(expected, masks[b]);
            int errors = 0;
            int first_bad = -1;
            for (int i = 0; i < kPoints; i++) {
                size_t k = b * kPoints + i;
                if (k >= outputs.size() || outputs[k].re != expected[i].re || outputs[k].im != expected[i].im) {
                    if (first_bad < 0) first_bad = i;
                    errors++;
                }
            }
            char what[160];
            std::snprintf(what, sizeof what, "%s block %zu (%s, mask 0x%03x): %d of 2048 differ, first at %d",
                          name.c_str(), b, labels[b].c_str(), masks[b], errors, first_bad);
            if (errors && first_bad >= 0 && size_t(b * kPoints + first_bad) < outputs.size()) {
                const Point& got = outputs[b * kPoints + first_bad];
                std::printf("  %s[%d] got (%d, %d) expected (%d, %d)\n", name.c_str(), first_bad, got.re, got.im,
                            expected[first_bad].re, expected[first_bad].im);
            }
            check(errors == 0, what);
        }
        check(order_errors == 0, name + ": output count follows the stated latency");
        check(first_errors == 0, name + ": out_first on the first output of every block");
    }
};

void fill_stream(Stream& stream, int block_count, bool alternate) {
    stream.blocks.clear();
    stream.masks.clear();
    stream.labels.clear();
    for (int b = 0; b < block_count; b++) {
        Kind kind = Kind(b < kKinds ? b : uniform(0, kKinds - 1));
        stream.blocks.push_back(make_block(kind));
        stream.labels.push_back(kKindNames[kind]);
        // Replica between data blocks, as lane 0 runs it
        stream.masks.push_back(alternate ? (b % 3 == 1 ? 0x155u : 0x124u) : make_mask());
    }
    stream.checked_blocks = stream.blocks.size();
    // Two more blocks push the last checked block out
    for (int b = 0; b < 2; b++) {
        stream.blocks.push_back(make_block(kRandom));
        stream.masks.push_back(make_mask());
        stream.labels.push_back("flush");
    }
}

#ifdef FFT_WITH_MODEL
void compare_with_model(const Stream& stream) {
    for (size_t b = 0; b < stream.checked_blocks; b++) {
        Block ours = stream.blocks[b];
        acq::Block theirs;
        for (int i = 0; i < kPoints; i++) theirs[i] = {ours[i].re, ours[i].im};
        if (stream.inverse_transform) {
            inverse(ours, stream.masks[b]);
            acq::ifft_dit(theirs, stream.masks[b]);
        } else {
            forward(ours, stream.masks[b]);
            acq::fft_dif(theirs, stream.masks[b]);
        }
        int errors = 0;
        for (int i = 0; i < kPoints; i++)
            if (theirs[i].re != ours[i].re || theirs[i].im != ours[i].im) errors++;
        check(errors == 0, stream.name + " block " + std::to_string(b) + " agrees with the reference model");
    }
}
#endif

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vtb_fft> top;
    uint64_t cycles = 0;
    int hold_errors = 0;

    Bench() : context(new VerilatedContext), top(new Vtb_fft(context.get())) {}

    void drive(const Stream& dif, const Stream& dit) {
        top->dif_gen = dif.gen;
        top->dif_in_valid = dif.valid;
        top->dif_in_first = dif.valid ? dif.first() : 0;
        // The mask is only defined with the first sample of a block
        top->dif_in_scale = dif.first() ? dif.mask() : unsigned(uniform(0, 0x7ff));
        top->dif_in_re = dif.sample().re & 0x3ff;
        top->dif_in_im = dif.sample().im & 0x3ff;
        top->dit_gen = dit.gen;
        top->dit_in_valid = dit.valid;
        top->dit_in_first = dit.valid ? dit.first() : 0;
        top->dit_in_scale = dit.first() ? dit.mask() : unsigned(uniform(0, 0x7ff));
        top->dit_in_re = dit.sample().re & 0x3ff;
        top->dit_in_im = dit.sample().im & 0x3ff;
    }

    void edge() {
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        cycles++;
    }

    void reset() {
        top->rst_n = 0;
        top->eval();
        for (int k = 0; k < 4; k++) edge();
        top->rst_n = 1;
        top->eval();
    }

    // A closed gate must leave every output as it was
    void check_hold(bool gen, bool valid, bool first, int re, int im, bool valid_after, bool first_after, int re_after,
                    int im_after, const char* name) {
        if (gen) return;
        if (valid != valid_after || first != first_after || re != re_after || im != im_after) {
            if (hold_errors++ < 3) std::printf("%s: output changed while gen was low\n", name);
        }
    }

    void run(Stream& dif, Stream& dit) {
        reset();
        uint64_t limit = cycles + 40 * kPoints * (dif.blocks.size() + dit.blocks.size() + 4);
        while (!(dif.done() && dit.done())) {
            if (cycles > limit) {
                check(false, "run finished within its cycle limit");
                return;
            }
            dif.choose();
            dit.choose();
            drive(dif, dit);
            top->eval();

            bool dif_valid = top->dif_out_valid, dif_first = top->dif_out_first;
            int dif_re = top->dif_out_re, dif_im = top->dif_out_im;
            bool dit_valid = top->dit_out_valid, dit_first = top->dit_out_first;
            int dit_re = top->dit_out_re, dit_im = top->dit_out_im;
            dif.collect(dif_valid, dif_first, dif_re, dif_im);
            dit.collect(dit_valid, dit_first, dit_re, dit_im);

            edge();
            check_hold(dif.gen, dif_valid, dif_first, dif_re, dif_im, top->dif_out_valid, top->dif_out_first,
                       top->dif_out_re, top->dif_out_im, "dif");
            check_hold(dit.gen, dit_valid, dit_first, dit_re, dit_im, top->dit_out_valid, top->dit_out_first,
                       top->dit_out_re, top->dit_out_im, "dit");
            dif.advanced();
            dit.advanced();
        }
    }
};

}  // namespace

int main(int argc, char** argv) {
    uint64_t seed = 1;
    for (int k = 1; k < argc; k++) {
        std::string arg = argv[k];
        if (arg.rfind("--seed=", 0) == 0) seed = std::strtoull(arg.c_str() + 7, nullptr, 0);
    }
    rng.seed(seed);
    std::printf("seed %llu, latency %llu advances\n", (unsigned long long)seed, (unsigned long long)kLatency);

    Bench bench;
    bench.context->randReset(2);
    bench.context->randSeed(int(seed));
    bench.top->clk = 0;
    bench.top->rst_n = 1;
    bench.top->eval();

    // Runs: gate and valid rates, junk advances, block count, alternating masks
    struct RunPlan {
        double gen_rate;
        double valid_rate;
        uint64_t junk;
        int blocks;
        bool alternate;
    };
    const RunPlan plans[] = {
        {1.0, 1.0, 0, 10, false},
        {0.8, 0.7, 0, 12, true},
        {0.5, 0.9, 777, 8, false},
        {0.9, 0.3, 3, 6, false},
        {1.0, 1.0, 0, 6, true},
    };

    int run_index = 0;
    for (const RunPlan& plan : plans) {
        Stream dif, dit;
        dif.name = "dif run " + std::to_string(run_index);
        dit.name = "dit run " + std::to_string(run_index);
        dit.inverse_transform = true;
        for (Stream* stream : {&dif, &dit}) {
            stream->gen_rate = plan.gen_rate;
            stream->valid_rate = plan.valid_rate;
            stream->junk = plan.junk;
            fill_stream(*stream, plan.blocks, plan.alternate);
        }
        bench.run(dif, dit);
        dif.compare();
        dit.compare();
#ifdef FFT_WITH_MODEL
        compare_with_model(dif);
        compare_with_model(dit);
#endif
        run_index++;
    }
    check(bench.hold_errors == 0, "outputs hold while gen is low");

    std::printf("%llu cycles\n", (unsigned long long)bench.cycles);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}

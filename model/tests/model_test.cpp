// Unit tests of the reference model against the specification
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <exception>
#include <functional>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "acq_model.h"
#include "jobfile.h"
#include "siggen.h"
#include "spec_reference.h"

namespace {

const uint64_t kMask48 = (uint64_t(1) << 48) - 1;

// Test bookkeeping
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

    void near(double got, double want, double tolerance, const std::string& what)
    {
        if (!(std::fabs(got - want) <= tolerance)) {
            std::ostringstream text;
            text.precision(12);
            text << what << ": model " << got << ", expected " << want << " +- " << tolerance;
            fail(text.str());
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

// Deterministic random numbers for test data
class Random {
public:
    explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 1) {}
    uint64_t next()
    {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state;
    }
    int64_t range(int64_t low, int64_t high)
    {
        return low + int64_t(next() % uint64_t(high - low + 1));
    }

private:
    uint64_t state;
};

spec::Complex to_spec(acq::Iq v)
{
    return spec::Complex{v.re, v.im};
}

acq::Iq to_model(spec::Complex v)
{
    acq::Iq out;
    out.re = int32_t(v.re);
    out.im = int32_t(v.im);
    return out;
}

acq::Iq iq(int re, int im)
{
    acq::Iq v;
    v.re = re;
    v.im = im;
    return v;
}

void compare_block(Check& check, const acq::Block& got, const spec::Array& want, const std::string& what)
{
    int mismatches = 0;
    for (int i = 0; i < acq::kBlock; i++) {
        if (got[i].re != want[i].re || got[i].im != want[i].im) {
            if (mismatches == 0)
                check.fail(what + ": index " + str(i) + " model (" + str(got[i].re) + "," + str(got[i].im) +
                           "), expected (" + str(want[i].re) + "," + str(want[i].im) + ")");
            mismatches++;
        }
    }
    if (mismatches > 1)
        check.fail(what + ": " + str(mismatches) + " of 2048 points differ");
}

// Rounding helpers
void test_rnd(Check& check)
{
    const int64_t cases[][3] = {
        {-3, 1, -1}, {-1, 1, 0}, {1, 1, 1}, {-2, 1, -1}, {3, 1, 2}, {-5, 2, -1}, {-6, 2, -1},
        {-7, 2, -2}, {6, 2, 2}, {5, 2, 1}, {-7, 0, -7}, {0, 0, 0}, {-512, 10, 0}, {-513, 10, -1},
        {511, 10, 0}, {512, 10, 1}, {-1536, 10, -1}, {-1537, 10, -2}, {16129, 7, 126},
        {-16256, 7, -127}, {-(int64_t(1) << 40) - (int64_t(1) << 15), 16, -(int64_t(1) << 24)},
        {(int64_t(1) << 40) + (int64_t(1) << 15), 16, (int64_t(1) << 24) + 1}};
    for (const auto& c : cases)
        check.equal(acq::rnd(c[0], int(c[1])), c[2], "rnd(" + str(c[0]) + ", " + str(c[1]) + ")");
}

void test_rne(Check& check)
{
    // Ties go to the even neighbour, so 5 gives 2 and 7 gives 4
    const int64_t cases[][3] = {
        {5, 1, 2}, {7, 1, 4}, {-3, 1, -2}, {-1, 1, 0}, {1, 1, 0}, {3, 1, 2}, {-5, 1, -2}, {-7, 1, -4},
        {6, 1, 3}, {-6, 1, -3}, {1022, 1, 511}, {1023, 1, 512}, {-1023, 1, -512}, {-1024, 1, -512},
        {6, 2, 2}, {10, 2, 2}, {-6, 2, -2}, {-10, 2, -2}, {5, 2, 1}, {7, 2, 2}, {-7, 0, -7}};
    for (const auto& c : cases)
        check.equal(acq::rne(c[0], int(c[1])), c[2], "rne(" + str(c[0]) + ", " + str(c[1]) + ")");
    for (int n = 1; n <= 3; n++)
        for (int64_t x = -3000; x <= 3000; x++)
            check.equal(acq::rne(x, n), spec::round_half_even(x, n), "rne(" + str(x) + ", " + str(n) + ")");
}

void test_sat_usat(Check& check)
{
    const int64_t signed_cases[][3] = {
        {511, 10, 511}, {512, 10, 511}, {-512, 10, -512}, {-513, 10, -512}, {255, 9, 255}, {256, 9, 255},
        {-256, 9, -256}, {-257, 9, -256}, {0, 10, 0}, {1000000, 10, 511}, {-1000000, 10, -512},
        {8191, 14, 8191}, {-8193, 14, -8192}, {int64_t(1) << 40, 32, 2147483647},
        {-(int64_t(1) << 40), 32, -2147483648ll}};
    for (const auto& c : signed_cases)
        check.equal(acq::sat(c[0], int(c[1])), c[2], "sat(" + str(c[0]) + ", " + str(c[1]) + ")");

    const int64_t unsigned_cases[][3] = {
        {-1, 16, 0}, {0, 16, 0}, {65535, 16, 65535}, {65536, 16, 65535}, {67108608, 16, 65535},
        {8191, 13, 8191}, {8192, 13, 8191}, {-100000, 13, 0}, {262143, 18, 262143}, {262144, 18, 262143}};
    for (const auto& c : unsigned_cases)
        check.equal(acq::usat(c[0], int(c[1])), c[2], "usat(" + str(c[0]) + ", " + str(c[1]) + ")");
}

void test_wrap(Check& check)
{
    const int64_t cases[][3] = {
        {0x80, 8, -128}, {0x17F, 8, 127}, {-129, 8, 127}, {-128, 8, -128},
        {int64_t(1) << 47, 48, -(int64_t(1) << 47)}, {(int64_t(1) << 48) + 5, 48, 5},
        {-(int64_t(1) << 47) - 1, 48, (int64_t(1) << 47) - 1}, {int64_t(1) << 31, 32, -2147483648ll}};
    for (const auto& c : cases)
        check.equal(acq::wrap(c[0], int(c[1])), c[2], "wrap(" + str(c[0]) + ", " + str(c[1]) + ")");
}

void test_cmul10(Check& check)
{
    struct Case {
        int dr, di, wr, wi, re, im;
    };
    const Case cases[] = {
        {511, -512, 1024, 0, 511, -512}, {511, -512, 0, -1024, -512, -511},
        {-512, -512, -1024, 0, 511, 511}, {1, 0, 512, 0, 1, 0}, {-1, 0, 512, 0, 0, 0},
        {-3, 0, 512, 0, -1, 0}, {300, 200, 724, -724, 354, -71}, {-512, 0, 0, 1024, 0, -512}};
    for (const Case& c : cases) {
        acq::Iq p = acq::cmul10(iq(c.dr, c.di), iq(c.wr, c.wi));
        std::string what = "cmul10((" + str(c.dr) + "," + str(c.di) + "),(" + str(c.wr) + "," + str(c.wi) + "))";
        check.equal(p.re, c.re, what + ".re");
        check.equal(p.im, c.im, what + ".im");
    }
}

// C/A code: first ten chips of each PRN in octal, as tabulated in IS-GPS-200
const int kFirstChipsOctal[32] = {
    01440, 01620, 01710, 01744, 01133, 01455, 01131, 01454, 01626, 01504, 01642,
    01750, 01764, 01772, 01775, 01776, 01156, 01467, 01633, 01715, 01746, 01763,
    01063, 01706, 01743, 01761, 01770, 01774, 01127, 01453, 01625, 01712};

void test_ca_first_chips(Check& check)
{
    for (int prn = 1; prn <= 32; prn++) {
        std::array<uint8_t, 1023> chips = acq::ca_code(prn);
        int value = 0;
        for (int c = 0; c < 10; c++)
            value = value * 2 + (chips[c] & 1);
        if (value != kFirstChipsOctal[prn - 1]) {
            char text[96];
            std::snprintf(text, sizeof text, "PRN %d first chips: model %04o, expected %04o", prn, value,
                          kFirstChipsOctal[prn - 1]);
            check.fail(text);
        }
    }
}

void test_ca_full_code(Check& check)
{
    // The direct generator must reproduce the tabulated chips before it can judge the model
    for (int prn = 1; prn <= 32; prn++) {
        std::array<uint8_t, 1023> own = spec::gold_code(prn);
        int value = 0;
        for (int c = 0; c < 10; c++)
            value = value * 2 + own[c];
        if (value != kFirstChipsOctal[prn - 1]) {
            char text[96];
            std::snprintf(text, sizeof text, "direct generator PRN %d gives %04o against the table's %04o", prn,
                          value, kFirstChipsOctal[prn - 1]);
            check.fail(text);
        }

        std::array<uint8_t, 1023> chips = acq::ca_code(prn);
        int differ = 0;
        for (int c = 0; c < 1023; c++)
            differ += (chips[c] != own[c]);
        check.equal(differ, 0, "PRN " + str(prn) + " chips differing from the G1/G2 generator");
    }
}

void test_ca_balance_period(Check& check)
{
    for (int prn = 1; prn <= 32; prn++) {
        std::array<uint8_t, 1023> chips = acq::ca_code(prn);
        int ones = 0;
        for (uint8_t c : chips)
            ones += (c == 1);
        check.equal(ones, 512, "PRN " + str(prn) + " ones");

        // Periodic autocorrelation takes only the three Gold values off peak, so no shorter period
        for (int shift = 1; shift < 1023; shift++) {
            int sum = 0;
            for (int c = 0; c < 1023; c++)
                sum += (chips[c] == chips[(c + shift) % 1023]) ? 1 : -1;
            if (sum != -1 && sum != -65 && sum != 63) {
                check.fail("PRN " + str(prn) + " autocorrelation at shift " + str(shift) + " is " + str(sum));
                break;
            }
        }
    }
}

void test_replica_block(Check& check)
{
    for (int prn : {1, 12, 32}) {
        std::array<uint8_t, 1023> chips = spec::gold_code(prn);
        acq::Block block = acq::replica_block(prn);
        spec::Array want;
        for (int n = 0; n < 2048; n++)
            want[n] = spec::Complex{chips[(n * 1023) / 2048] ? -127 : 127, 0};
        compare_block(check, block, want, "replica block PRN " + str(prn));
    }
}

// Tables
void test_table_sine_cosine(Check& check)
{
    const int hand[][3] = {{0, 127, 0}, {128, 90, 90}, {256, 0, 127}, {512, -127, 0}, {768, 0, -127},
                           {85, 110, 63}, {1023, 127, -1}};
    for (const auto& h : hand) {
        check.equal(acq::cos127(h[0]), h[1], "cos127(" + str(h[0]) + ")");
        check.equal(acq::sin127(h[0]), h[2], "sin127(" + str(h[0]) + ")");
    }
    for (int p = 0; p < 1024; p++) {
        double c = 127.0 * std::cos(2.0 * M_PI * p / 1024.0);
        double s = 127.0 * std::sin(2.0 * M_PI * p / 1024.0);
        check.truth(std::fabs(std::fabs(c - std::floor(c)) - 0.5) > 1e-6 &&
                        std::fabs(std::fabs(s - std::floor(s)) - 0.5) > 1e-6,
                    "table entry " + str(p) + " is a rounding tie");
        check.equal(acq::cos127(p), spec::cosine127(p), "cos127(" + str(p) + ")");
        check.equal(acq::sin127(p), spec::sine127(p), "sin127(" + str(p) + ")");
    }
}

void test_table_twiddle(Check& check)
{
    const int hand[][3] = {{0, 1024, 0}, {256, 724, -724}, {512, 0, -1024}, {768, -724, -724},
                           {1, 1024, -3}, {1023, -1024, -3}};
    for (const auto& h : hand) {
        acq::Iq w = acq::twiddle(h[0]);
        check.equal(w.re, h[1], "TW[" + str(h[0]) + "].re");
        check.equal(w.im, h[2], "TW[" + str(h[0]) + "].im");
    }
    for (int e = 0; e < 1024; e++) {
        acq::Iq w = acq::twiddle(e);
        spec::Complex want = spec::twiddle(e);
        check.equal(w.re, want.re, "TW[" + str(e) + "].re");
        check.equal(w.im, want.im, "TW[" + str(e) + "].im");
    }
}

void test_table_rotations(Check& check)
{
    const int re[10] = {779, 873, 946, 996, 1021, 1021, 996, 946, 873, 779};
    const int im[10] = {-665, -535, -392, -239, -80, 80, 239, 392, 535, 665};
    for (int k = 0; k < 10; k++) {
        acq::Iq r = acq::horner_rotation(k);
        check.equal(r.re, re[k], "r_" + str(k) + ".re");
        check.equal(r.im, im[k], "r_" + str(k) + ".im");
        spec::Complex formula = spec::rotation(k);
        check.truth(formula.re == re[k] && formula.im == im[k], "formula of r_" + str(k) + " differs from the table");
    }
}

// NCO and mixer
uint64_t nco_phase_after(uint64_t start_freq, uint64_t chirp, uint64_t n)
{
    return (n * start_freq + chirp * (n * (n - 1) / 2)) & kMask48;
}

void test_nco_start(Check& check)
{
    struct Case {
        int64_t freq;
        int32_t chirp;
    };
    const Case cases[] = {{0, 0}, {int64_t(1) << 35, 100663}, {-(int64_t(1) << 40), -100663},
                          {(int64_t(1) << 47) - 1, 2147483647}, {-(int64_t(1) << 47), -2147483647 - 1}};
    for (const Case& c : cases) {
        acq::Nco nco = acq::nco_start(c.freq, c.chirp);
        uint64_t want_freq = uint64_t(c.freq - 10240 * int64_t(c.chirp)) & kMask48;
        std::string what = "nco_start(" + str(c.freq) + ", " + str(c.chirp) + ")";
        check.equal(int64_t(nco.phase & kMask48), 0, what + " phase");
        check.equal(int64_t(nco.freq & kMask48), int64_t(want_freq), what + " freq");
        check.equal(int64_t(nco.chirp & kMask48), int64_t(uint64_t(int64_t(c.chirp)) & kMask48), what + " chirp");
    }
}

void test_nco_closed_form(Check& check)
{
    Random random(5);
    struct Case {
        int64_t freq;
        int32_t chirp;
    };
    const Case cases[] = {{int64_t(1) << 35, 0}, {-123456789012, 100663}, {98765432109876, -83886},
                          {-(int64_t(1) << 47), 2147483647}};
    for (const Case& c : cases) {
        acq::Nco nco = acq::nco_start(c.freq, c.chirp);
        uint64_t start = uint64_t(c.freq - 10240 * int64_t(c.chirp));
        uint64_t chirp = uint64_t(int64_t(c.chirp));
        std::string what = "F_L " + str(c.freq) + " CHIRP " + str(c.chirp);
        int mixer_errors = 0;
        for (uint64_t n = 0; n < 20480; n++) {
            if ((nco.phase & kMask48) != nco_phase_after(start, chirp, n)) {
                check.fail(what + ": phase after " + str(int64_t(n)) + " samples is " +
                           str(int64_t(nco.phase & kMask48)) + ", expected " +
                           str(int64_t(nco_phase_after(start, chirp, n))));
                break;
            }
            if ((nco.freq & kMask48) != ((start + n * chirp) & kMask48)) {
                check.fail(what + ": frequency after " + str(int64_t(n)) + " samples is wrong");
                break;
            }
            if (n == 10240)
                check.equal(int64_t(nco.freq & kMask48), int64_t(uint64_t(c.freq) & kMask48),
                            what + ": frequency at the segment centre");
            acq::Sample s;
            s.i = int8_t(random.range(-128, 127));
            s.q = int8_t(random.range(-128, 127));
            uint64_t phase = nco.phase & kMask48;
            acq::Iq out = acq::nco_mix(nco, s);
            spec::Complex want = spec::mix(s.i, s.q, phase);
            if (out.re != want.re || out.im != want.im)
                mixer_errors++;
        }
        check.equal(mixer_errors, 0, what + ": nco_mix outputs differing from mix at the current phase");
    }
}

void test_mixer_hand(Check& check)
{
    struct Case {
        int i, q;
        uint64_t phase;
        int re, im;
    };
    const uint64_t p128 = uint64_t(128) << 38;
    const Case cases[] = {
        {127, -128, 0, 126, -127}, {1, 0, 0, 1, 0}, {-1, 0, 0, -1, 0}, {-128, -128, 0, -127, -127},
        {100, -50, p128, 35, -105}, {100, -50, p128 | ((uint64_t(1) << 38) - 1), 35, -105},
        {-128, 127, uint64_t(256) << 38, 126, 127}, {-128, -128, p128, -180, 0},
        {127, 127, uint64_t(384) << 38, 0, -179}};
    for (const Case& c : cases) {
        acq::Sample s;
        s.i = int8_t(c.i);
        s.q = int8_t(c.q);
        acq::Iq out = acq::mix(s, c.phase);
        std::string what = "mix(" + str(c.i) + "," + str(c.q) + ", p=" + str(int64_t(c.phase >> 38)) + ")";
        check.equal(out.re, c.re, what + ".re");
        check.equal(out.im, c.im, what + ".im");
    }
}

void test_mixer_exhaustive(Check& check)
{
    Random random(9);
    int errors = 0;
    int largest = 0;
    for (int p = 0; p < 1024; p++) {
        uint64_t phase = (uint64_t(p) << 38) | (random.next() & ((uint64_t(1) << 38) - 1));
        for (int i = -128; i < 128; i++) {
            for (int q = -128; q < 128; q++) {
                acq::Sample s;
                s.i = int8_t(i);
                s.q = int8_t(q);
                acq::Iq out = acq::mix(s, phase);
                spec::Complex want = spec::mix(i, q, phase);
                largest = std::max(largest, int(std::max(std::abs(want.re), std::abs(want.im))));
                if (out.re != want.re || out.im != want.im) {
                    if (errors == 0)
                        check.fail("mix(" + str(i) + "," + str(q) + ", p=" + str(p) + ") model (" +
                                   str(out.re) + "," + str(out.im) + "), expected (" + str(want.re) + "," +
                                   str(want.im) + ")");
                    errors++;
                }
            }
        }
    }
    check.equal(errors, 0, "mixer outputs differing over all samples and phases");
    // 8-bit samples and a 127 table keep the product within 255, so sat10 never acts here
    check.truth(largest <= 255, "mixer output above 255");
}

void test_block_start(Check& check)
{
    struct Case {
        int m, j;
        int32_t sigma;
        int64_t want;
    };
    const Case cases[] = {
        {0, 0, 0, 0}, {3, 4, 0, 69632}, {19, 9, 0, 407552}, {0, 0, 3 * 65536, 0},
        {19, 9, 3 * 65536, 407552}, {19, 8, -3 * 65536, 405504 - 21}, {5, 2, 32768, 106496 - 2},
        {5, 7, 32768, 116736 + 3}, {5, 4, 32768, 110592}, {5, 5, 32768, 112640 + 1}};
    for (const Case& c : cases)
        check.equal(acq::block_start(c.m, c.j, c.sigma), c.want,
                    "block_start(" + str(c.m) + ", " + str(c.j) + ", " + str(c.sigma) + ")");
}

acq::Snapshot random_snapshot(uint64_t seed, int amplitude)
{
    Random random(seed);
    acq::Snapshot snap(acq::kSnapshotSamples);
    for (acq::Sample& s : snap) {
        s.i = int8_t(random.range(-amplitude, amplitude - 1));
        s.q = int8_t(random.range(-amplitude, amplitude - 1));
    }
    return snap;
}

// Mixed samples of one segment, block by block, from the specification's rules
std::vector<spec::Complex> expected_mix(const acq::Snapshot& snap, int m, int64_t freq, int32_t chirp,
                                        int32_t sigma)
{
    std::vector<spec::Complex> out(acq::kSegmentSamples);
    uint64_t start = uint64_t(freq - 10240 * int64_t(chirp));
    for (int j = 0; j < 10; j++) {
        int64_t x0 = int64_t(20480) * m + 2048 * j + spec::slip(sigma, j);
        x0 = std::max<int64_t>(0, std::min<int64_t>(407552, x0));
        for (int n = 0; n < 2048; n++) {
            uint64_t q = uint64_t(2048 * j + n);
            const acq::Sample& s = snap[x0 + n];
            out[q] = spec::mix(s.i, s.q, nco_phase_after(start, uint64_t(int64_t(chirp)), q));
        }
    }
    return out;
}

void test_mix_segment(Check& check)
{
    acq::Snapshot snap = random_snapshot(21, 128);
    struct Case {
        int m;
        int64_t freq;
        int32_t chirp;
        int32_t sigma;
    };
    const Case cases[] = {{0, 12345678901, 0, 0}, {0, -987654321012, 100663, 5 * 65536},
                          {19, 44444444444, -50331, -5 * 65536}, {7, 0, 16777, 32768}};
    for (const Case& c : cases) {
        std::vector<acq::Iq> out;
        acq::mix_segment(snap, c.m, c.freq, c.chirp, c.sigma, out);
        std::vector<spec::Complex> want = expected_mix(snap, c.m, c.freq, c.chirp, c.sigma);
        std::string what = "segment " + str(c.m) + " sigma " + str(c.sigma);
        if (out.size() != want.size()) {
            check.fail(what + ": " + str(int64_t(out.size())) + " samples");
            continue;
        }
        int errors = 0;
        for (size_t q = 0; q < want.size(); q++) {
            if (out[q].re != want[q].re || out[q].im != want[q].im) {
                if (errors == 0)
                    check.fail(what + ": first difference at q = " + str(int64_t(q)));
                errors++;
            }
        }
        check.equal(errors, 0, what + ": samples differing");
    }
}

// Transforms
spec::Array random_array(Random& random, int amplitude)
{
    spec::Array x;
    for (spec::Complex& v : x)
        v = spec::Complex{random.range(-amplitude, amplitude - 1), random.range(-amplitude, amplitude - 1)};
    return x;
}

acq::Block to_block(const spec::Array& x)
{
    acq::Block b;
    for (int i = 0; i < 2048; i++)
        b[i] = to_model(x[i]);
    return b;
}

void test_fft_random(Check& check)
{
    Random random(31);
    for (int trial = 0; trial < 24; trial++) {
        int amplitude = (trial % 3 == 0) ? 512 : (trial % 3 == 1 ? 64 : 8);
        uint32_t mask = uint32_t(random.next() & 0x7FF);
        spec::Array want = random_array(random, amplitude);
        acq::Block got = to_block(want);
        acq::fft_dif(got, mask);
        spec::forward(want, mask);
        compare_block(check, got, want, "trial " + str(trial) + " mask " + str(mask));
    }
}

void test_ifft_random(Check& check)
{
    Random random(37);
    for (int trial = 0; trial < 24; trial++) {
        int amplitude = (trial % 3 == 0) ? 512 : (trial % 3 == 1 ? 64 : 8);
        uint32_t mask = uint32_t(random.next() & 0x7FF);
        spec::Array want = random_array(random, amplitude);
        acq::Block got = to_block(want);
        acq::ifft_dit(got, mask);
        spec::inverse(want, mask);
        compare_block(check, got, want, "trial " + str(trial) + " mask " + str(mask));
    }
}

void test_fft_impulse(Check& check)
{
    // Only g = 0 twiddles meet an impulse at index 0, so every output equals the input value
    acq::Block x{};
    x[0] = iq(100, -37);
    acq::fft_dif(x, 0);
    int errors = 0;
    for (int i = 0; i < 2048; i++)
        errors += (x[i].re != 100 || x[i].im != -37);
    check.equal(errors, 0, "unscaled impulse: outputs not (100,-37)");

    // Eleven halvings: 100 50 25 13 7 4 2 1 1 1 1 1 and -37 -18 -9 -4 -2 -1 0 0 0 0 0 0
    acq::Block y{};
    y[0] = iq(100, -37);
    acq::fft_dif(y, 0x7FF);
    errors = 0;
    for (int i = 0; i < 2048; i++)
        errors += (y[i].re != 1 || y[i].im != 0);
    check.equal(errors, 0, "fully scaled impulse: outputs not (1,0)");

    // Inverse of an impulse at array index 0 is flat as well
    acq::Block z{};
    z[0] = iq(-300, 211);
    acq::ifft_dit(z, 0);
    errors = 0;
    for (int i = 0; i < 2048; i++)
        errors += (z[i].re != -300 || z[i].im != 211);
    check.equal(errors, 0, "unscaled inverse impulse: outputs not (-300,211)");
}

void test_fft_constant(Check& check)
{
    // A constant (c, -c) folds into index 0: fully scaled it stays, unscaled it saturates
    struct Case {
        int value;
        uint32_t mask;
        int re, im;
    };
    const Case cases[] = {{77, 0x7FF, 77, -77}, {-77, 0x7FF, -77, 77}, {1, 0, 511, -512}, {-1, 0, -512, 511},
                          {3, 0x700, 511, -512}, {1, 0x600, 511, -512}, {1, 0x7, 256, -256}, {-1, 0x7, -256, 256}};
    for (const Case& c : cases) {
        acq::Block x;
        for (acq::Iq& v : x)
            v = iq(c.value, -c.value);
        acq::fft_dif(x, c.mask);
        std::string what = "constant " + str(c.value) + " mask " + str(c.mask);
        check.equal(x[0].re, c.re, what + " X[0].re");
        check.equal(x[0].im, c.im, what + " X[0].im");
        int others = 0;
        for (int i = 1; i < 2048; i++)
            others += (x[i].re != 0 || x[i].im != 0);
        check.equal(others, 0, what + " nonzero outputs besides X[0]");
    }
}

void test_fft_bit_reversed(Check& check)
{
    // A tone at bin k lands at array index bitrev11(k)
    for (int bin : {1, 3, 100, 1024, 1500}) {
        acq::Block x;
        for (int n = 0; n < 2048; n++) {
            double angle = 2.0 * M_PI * double(bin) * n / 2048.0;
            x[n] = iq(int(std::lround(200.0 * std::cos(angle))), int(std::lround(200.0 * std::sin(angle))));
        }
        acq::fft_dif(x, 0x7FF);
        int peak = 0;
        int64_t peak_power = -1;
        for (int i = 0; i < 2048; i++) {
            int64_t power = int64_t(x[i].re) * x[i].re + int64_t(x[i].im) * x[i].im;
            if (power > peak_power) {
                peak_power = power;
                peak = i;
            }
        }
        check.equal(peak, int(spec::bit_reverse(uint32_t(bin))), "tone at bin " + str(bin) + ": peak index");
        check.near(std::sqrt(double(peak_power)), 200.0, 6.0, "tone at bin " + str(bin) + ": peak magnitude");
    }
}

void test_bitrev11(Check& check)
{
    const uint32_t cases[][2] = {{0, 0}, {1, 1024}, {1024, 1}, {2047, 2047}, {6, 768}, {0x555, 0x555}, {3, 1536}};
    for (const auto& c : cases)
        check.equal(acq::bitrev11(c[0]), c[1], "bitrev11(" + str(c[0]) + ")");
    for (uint32_t i = 0; i < 2048; i++)
        check.equal(acq::bitrev11(i), spec::bit_reverse(i), "bitrev11(" + str(i) + ")");
}

void test_round_trip(Check& check)
{
    // Forward 0x2AA and inverse 0x555 halve eleven times in all, so the round trip is the identity
    // up to rounding. The forward stages round add-half, and their bias gathers at the first
    // outputs, so those get a wider bound. The inverse stages round half to even (add-half
    // there as well gave 28 LSB at outputs 0 to 7 and a mean of 0.7 LSB).
    Random random(41);
    for (int trial = 0; trial < 6; trial++) {
        spec::Array input = random_array(random, 60);
        acq::Block x = to_block(input);
        acq::fft_dif(x, 0x2AA);
        acq::ifft_dit(x, 0x555);
        int64_t head = 0, rest = 0;
        double square = 0, sum = 0;
        for (int i = 0; i < 2048; i++) {
            int64_t dr = x[i].re - input[i].re;
            int64_t di = x[i].im - input[i].im;
            int64_t error = std::max(std::abs(dr), std::abs(di));
            if (i < 8)
                head = std::max(head, error);
            else
                rest = std::max(rest, error);
            square += double(dr * dr + di * di);
            sum += double(dr + di);
        }
        double rms = std::sqrt(square / 4096.0);
        double mean = sum / 4096.0;
        std::string what = "trial " + str(trial);
        check.truth(head <= 24, what + ": error " + str(head) + " LSB in outputs 0 to 7");
        check.truth(rest <= 10, what + ": error " + str(rest) + " LSB beyond output 7");
        check.truth(rms <= 1.6, what + ": rms error " + std::to_string(rms) + " LSB");
        check.truth(std::fabs(mean) <= 0.4, what + ": mean error " + std::to_string(mean) + " LSB");
    }
}

// Replica
void test_replica_spectrum(Check& check)
{
    for (int prn : {1, 17, 32}) {
        for (uint32_t rscale : {0x155u, 0x555u, 0x7FFu}) {
            std::array<uint8_t, 1023> chips = spec::gold_code(prn);
            spec::Array x;
            for (int n = 0; n < 2048; n++)
                x[n] = spec::Complex{chips[(n * 1023) / 2048] ? -127 : 127, 0};
            spec::forward(x, rscale);
            for (spec::Complex& v : x)
                v.im = spec::clamp_signed(-v.im, 10);
            acq::Block s = acq::replica_spectrum(prn, rscale);
            compare_block(check, s, x, "PRN " + str(prn) + " RSCALE " + str(rscale));
        }
    }
}

void test_replica_multiply(Check& check)
{
    struct Case {
        int xr, xi, sr, si, shift, re, im;
    };
    const Case cases[] = {{3, 4, 5, -6, 1, 20, 1},        {511, 511, 511, -511, 9, 511, 0},
                          {-512, 511, 511, 511, 9, -512, -1}, {1, 0, -1, 0, 1, 0, 0},
                          {1, 0, -3, 0, 1, -1, 0},         {-512, -512, -512, -512, 0, 0, 511},
                          {-512, 0, 511, 0, 0, -512, 0},   {100, -200, -300, 400, 9, 98, 195}};
    acq::Block x{}, s{}, p{};
    for (const Case& c : cases) {
        x[5] = iq(c.xr, c.xi);
        s[5] = iq(c.sr, c.si);
        acq::replica_multiply(x, s, c.shift, p);
        std::string what = "(" + str(c.xr) + "," + str(c.xi) + ")x(" + str(c.sr) + "," + str(c.si) + ") >> " +
                           str(c.shift);
        check.equal(p[5].re, c.re, what + " re");
        check.equal(p[5].im, c.im, what + " im");
    }

    Random random(43);
    for (int shift : {0, 5, 8, 9, 12}) {
        spec::Array a = random_array(random, 512);
        spec::Array b = random_array(random, 512);
        spec::Array want;
        for (int i = 0; i < 2048; i++) {
            want[i].re = spec::clamp_signed(spec::round_shift(a[i].re * b[i].re - a[i].im * b[i].im, shift), 10);
            want[i].im = spec::clamp_signed(spec::round_shift(a[i].re * b[i].im + a[i].im * b[i].re, shift), 10);
        }
        acq::Block got;
        acq::replica_multiply(to_block(a), to_block(b), shift, got);
        compare_block(check, got, want, "random, MSHIFT " + str(shift));
    }
}

void test_corr_round(Check& check)
{
    const int cases[][4] = {{511, -512, 255, -256}, {-3, 3, -1, 2}, {-1, 1, 0, 1}, {0, 0, 0, 0},
                            {509, -511, 255, -255}, {-2, 2, -1, 1}, {-5, 5, -2, 3}};
    for (const auto& c : cases) {
        acq::Iq out = acq::corr_round(iq(c[0], c[1]));
        std::string what = "corr_round(" + str(c[0]) + "," + str(c[1]) + ")";
        check.equal(out.re, c[2], what + ".re");
        check.equal(out.im, c[3], what + ".im");
    }
}

// Correlation of a circularly shifted code block through the whole chain. A code of +-2 keeps
// the default scaling out of saturation, which would flatten the peak.
void test_correlation_peak(Check& check)
{
    const uint32_t fscale = 0x124, iscale = 0x2AA, rscale = 0x155;
    const int mshift = 9;
    for (int prn : {1, 7, 19, 32}) {
        std::array<uint8_t, 1023> chips = spec::gold_code(prn);
        acq::Block spectrum = acq::replica_spectrum(prn, rscale);
        for (int delay : {0, 1, 731, 2047}) {
            spec::Array x;
            for (int n = 0; n < 2048; n++) {
                int m = (n - delay + 2048) % 2048;
                x[n] = spec::Complex{chips[(m * 1023) / 2048] ? -2 : 2, 0};
            }
            acq::Block block = to_block(x);
            acq::fft_dif(block, fscale);
            acq::Block product;
            acq::replica_multiply(block, spectrum, mshift, product);
            acq::ifft_dit(product, iscale);

            spec::forward(x, fscale);
            spec::Array y;
            for (int i = 0; i < 2048; i++) {
                spec::Complex s = to_spec(spectrum[i]);
                y[i].re = spec::clamp_signed(spec::round_shift(x[i].re * s.re - x[i].im * s.im, mshift), 10);
                y[i].im = spec::clamp_signed(spec::round_shift(x[i].re * s.im + x[i].im * s.re, mshift), 10);
            }
            spec::inverse(y, iscale);
            std::string what = "PRN " + str(prn) + " delay " + str(delay);
            compare_block(check, product, y, what + " chain");

            int peak = -1;
            int64_t best = -1, second = -1;
            for (int d = 0; d < 2048; d++) {
                acq::Iq c = acq::corr_round(product[d]);
                int64_t power = int64_t(c.re) * c.re + int64_t(c.im) * c.im;
                if (power > best) {
                    second = best;
                    best = power;
                    peak = d;
                } else if (power > second) {
                    second = power;
                }
            }
            check.equal(peak, delay, what + " peak delay");
            check.truth(best > 2 * second, what + " peak not clear of the side lobes");
        }
    }
}

// Segment store
uint32_t power_mod(uint64_t m)
{
    uint64_t result = 1, base = 2048;
    while (m) {
        if (m & 1)
            result = result * base % 20479;
        base = base * base % 20479;
        m >>= 1;
    }
    return uint32_t(result);
}

void test_segment_stride(Check& check)
{
    const uint32_t hand[][2] = {{0, 1}, {1, 2048}, {2, 16588}, {3, 18042}, {4, 5900}};
    for (const auto& h : hand)
        check.equal(acq::segment_stride(h[0]), h[1], "S_" + str(h[0]));
    uint32_t stride = 1;
    for (uint64_t m = 0; m < 3000; m++) {
        check.equal(acq::segment_stride(m), stride, "S_" + str(int64_t(m)));
        check.truth(stride == power_mod(m), "shifted stride differs from 2048^m mod 20,479 at m " + str(int64_t(m)));
        stride = uint32_t((uint64_t(stride) << 11) % 20479);
    }
}

void test_segment_permutation(Check& check)
{
    for (uint64_t m : {0ull, 1ull, 2ull, 7ull, 19ull, 20ull, 1000ull, 123456789ull}) {
        std::vector<int> seen(20480, 0);
        int wrong = 0;
        uint32_t stride = power_mod(m);
        uint32_t address = 0;
        for (uint32_t t = 0; t < 20480; t++) {
            uint32_t a = acq::segment_address(m, t);
            if (a >= 20480) {
                check.fail("A_" + str(int64_t(m)) + "(" + str(t) + ") = " + str(a) + " out of range");
                break;
            }
            seen[a]++;
            uint32_t want = (t < 20479) ? address : 20479;
            if (a != want)
                wrong++;
            address = (address + stride) % 20479;
        }
        int missing = int(std::count(seen.begin(), seen.end(), 0));
        check.equal(missing, 0, "m " + str(int64_t(m)) + ": addresses never used");
        check.equal(wrong, 0, "m " + str(int64_t(m)) + ": addresses off the stepped stride");
    }
}

void test_segment_transpose(Check& check)
{
    // Store model: segment m writes value t of production order and reads m-1 in delay-major order
    for (uint64_t first : {0ull, 998ull}) {
        std::vector<int64_t> store(20480, -1);
        for (uint64_t m = first; m < first + 4; m++) {
            int wrong = 0;
            for (uint32_t t = 0; t < 20480; t++) {
                uint32_t a = acq::segment_address(m, t);
                if (a >= 20480) {
                    wrong++;
                    continue;
                }
                if (m > first) {
                    uint32_t d = t / 10, j = t % 10;
                    int64_t want = int64_t(m - 1) * 20480 + 2048 * j + d;
                    if (store[a] != want)
                        wrong++;
                }
                store[a] = int64_t(m) * 20480 + t;
            }
            check.equal(wrong, 0, "segment " + str(int64_t(m)) + ": reads not in delay-major order");
        }
    }
}

// Fine-Doppler bank
void test_horner_direct(Check& check)
{
    Random random(51);
    int errors = 0;
    for (int trial = 0; trial < 20000; trial++) {
        int amplitude = (trial % 2) ? 256 : 20;
        acq::Iq c[10];
        spec::Complex sc[10];
        for (int j = 0; j < 10; j++) {
            c[j] = iq(int(random.range(-amplitude, amplitude - 1)), int(random.range(-amplitude, amplitude - 1)));
            if (trial < 4)
                c[j] = (trial & 1) ? iq(255, -256) : iq(-256, -256);
            sc[j] = to_spec(c[j]);
        }
        acq::Iq y[10];
        spec::Complex want[10];
        acq::horner_bank(c, y);
        spec::horner(sc, want);
        for (int k = 0; k < 10; k++) {
            if (y[k].re != want[k].re || y[k].im != want[k].im) {
                if (errors == 0)
                    check.fail("trial " + str(trial) + " cell " + str(k) + ": model (" + str(y[k].re) + "," +
                               str(y[k].im) + "), expected (" + str(want[k].re) + "," + str(want[k].im) + ")");
                errors++;
            }
            if (std::abs(want[k].re) > 8191 || std::abs(want[k].im) > 8192)
                check.fail("Horner value beyond 14 bits in trial " + str(trial));
        }
    }
    check.equal(errors, 0, "cells differing");
}

void test_horner_exact(Check& check)
{
    // Nine roundings of half an LSB and the constants' error of at most 0.7e-3 on values up to 3,620
    // bound the error by 18 LSB per cell.
    Random random(53);
    double largest = 0;
    for (int trial = 0; trial < 2000; trial++) {
        acq::Iq c[10];
        for (int j = 0; j < 10; j++)
            c[j] = iq(int(random.range(-256, 255)), int(random.range(-256, 255)));
        acq::Iq y[10];
        acq::horner_bank(c, y);
        for (int k = 0; k < 10; k++) {
            double theta = 2.0 * M_PI * (k - 4.5) / 40.0;
            double re = 0, im = 0;
            for (int j = 0; j < 10; j++) {
                double angle = theta * (9 - j);
                re += c[j].re * std::cos(angle) - c[j].im * std::sin(angle);
                im += c[j].re * std::sin(angle) + c[j].im * std::cos(angle);
            }
            double error = std::hypot(y[k].re - re, y[k].im - im);
            largest = std::max(largest, error);
        }
    }
    check.truth(largest <= 18.0, "largest error against the exact sum " + std::to_string(largest) + " LSB");
}

void test_horner_tone(Check& check)
{
    // A correlation turning by theta_k per block peaks in cell k
    for (int cell = 0; cell < 10; cell++) {
        double theta = 2.0 * M_PI * (cell - 4.5) / 40.0;
        acq::Iq c[10];
        for (int j = 0; j < 10; j++)
            c[j] = iq(int(std::lround(200.0 * std::cos(theta * j))), int(std::lround(200.0 * std::sin(theta * j))));
        acq::Iq y[10];
        acq::horner_bank(c, y);
        int peak = 0;
        int64_t best = -1;
        for (int k = 0; k < 10; k++) {
            int64_t power = int64_t(y[k].re) * y[k].re + int64_t(y[k].im) * y[k].im;
            if (power > best) {
                best = power;
                peak = k;
            }
        }
        check.equal(peak, cell, "tone of cell " + str(cell));
        check.near(std::sqrt(double(best)), 2000.0, 20.0, "tone of cell " + str(cell) + " magnitude");
    }
}

// Trajectories
void test_slip(Check& check)
{
    const int64_t hand[][3] = {{32768, 4, 0},   {32768, 5, 1},   {32768, 0, -4}, {32768, 9, 5},
                               {-32768, 0, 5},  {-32768, 9, -4}, {-13107, 0, 2}, {0, 3, 0},
                               {655360, 1, -70}, {-1, 0, 0},     {-1, 9, 0}};
    for (const auto& h : hand) {
        check.equal(acq::slip(int32_t(h[0]), int(h[1])), h[2], "slip(" + str(h[0]) + ", " + str(h[1]) + ")");
        check.equal(acq::slip_value(int32_t(h[0]), int(h[1])), h[0] * (2 * h[1] - 9),
                    "slip_value(" + str(h[0]) + ", " + str(h[1]) + ")");
    }
    Random random(61);
    for (int trial = 0; trial < 2000; trial++) {
        int32_t sigma = int32_t(random.range(-3000000, 3000000));
        int j = int(random.range(0, 9));
        check.equal(acq::slip(sigma, j), spec::slip(sigma, j), "slip(" + str(sigma) + ", " + str(j) + ")");
    }
}

void test_dcol(Check& check)
{
    const int64_t hand[][3] = {{32768, 0, 10}, {32768, 19, -9}, {-32768, 0, -9}, {-32768, 19, 10},
                               {19661, 0, 6},  {19661, 19, -6}, {19661, 9, 0},   {19661, 8, 1},
                               {16384, 0, 5},  {16384, 19, -5}, {16384, 9, 0},   {16384, 10, 0},
                               {16384, 8, 1},  {0, 4, 0},       {-3277, 0, -1}, {-3277, 19, 1}};
    for (const auto& h : hand)
        check.equal(acq::dcol(int32_t(h[0]), int(h[1])), h[2], "dcol(" + str(h[0]) + ", " + str(h[1]) + ")");
    Random random(67);
    for (int trial = 0; trial < 2000; trial++) {
        int32_t kcol = int32_t(random.range(-200000, 200000));
        int m = int(random.range(0, 19));
        check.equal(acq::dcol(kcol, m), spec::dcol(kcol, m), "dcol(" + str(kcol) + ", " + str(m) + ")");
    }
}

void test_dcol_symmetry(Check& check)
{
    // u_(19-m) = -u_m, so the offsets are mirrored and differ only at an exact half
    for (int32_t kcol = -30000; kcol <= 30000; kcol += 37) {
        for (int m = 0; m < 10; m++) {
            int64_t value = int64_t(kcol) * (19 - 2 * m);
            bool half = (value % 65536 == 32768 || value % 65536 == -32768);
            int sum = acq::dcol(kcol, m) + acq::dcol(kcol, 19 - m);
            if (sum != (half ? 1 : 0)) {
                check.fail("KCOL " + str(kcol) + " segments " + str(m) + " and " + str(19 - m) + ": sum " + str(sum));
                return;
            }
        }
    }
    check.equal(acq::dcol(32768, 9) + acq::dcol(32768, 10), 1, "KCOL 32768 centre segments");
}

void test_dd(Check& check)
{
    const int64_t hand[][4] = {{-1000, 300, 0, 1},      {-1000, 300, 19, 2},   {100000, -5000, 3, 7},
                               {32768, 0, 9, 1},        {32768, 0, 10, 0},     {-32768, 0, 9, 0},
                               {-32768, 0, 10, 1},      {0, 32768, 9, 1},      {0, -32768, 9, 0},
                               {-21300, 0, 0, -6},      {-21300, 0, 19, 6},    {0, 2, 0, 0},
                               {-2130000, 100, 0, -617}, {3000000, -2, 19, -870}};
    for (const auto& h : hand)
        check.equal(acq::dd(int32_t(h[0]), int32_t(h[1]), int(h[2])), h[3],
                    "dd(" + str(h[0]) + ", " + str(h[1]) + ", " + str(h[2]) + ")");
    Random random(71);
    for (int trial = 0; trial < 2000; trial++) {
        int32_t alpha = int32_t(random.range(-3000000, 3000000));
        int32_t beta = int32_t(random.range(-500, 500));
        int m = int(random.range(0, 19));
        check.equal(acq::dd(alpha, beta, m), spec::dd(alpha, beta, m),
                    "dd(" + str(alpha) + ", " + str(beta) + ", " + str(m) + ")");
    }
}

void test_column_walk(Check& check)
{
    const int32_t hand[][3] = {{0, 0, 0}, {19661, 6, -6}, {-19661, 6, -6}, {9830, 3, -3},
                               {3277, 1, -1}, {32768, 10, -9}, {-32768, 10, -9}, {1724, 0, 0}, {1725, 1, -1}};
    for (const auto& h : hand) {
        int dmax = 99, dmin = 99;
        acq::column_walk(h[0], dmax, dmin);
        check.equal(dmax, h[1], "dmax for KCOL " + str(h[0]));
        check.equal(dmin, h[2], "dmin for KCOL " + str(h[0]));
    }
}

// Jerk term of the trajectories
void test_chirp_of_segment(Check& check)
{
    // a = 500 Hz/s with J = +-2,000 Hz/s^2 gives a_0 = 310 and a_19 = 690 Hz/s, or the reverse
    const int64_t hand[][4] = {
        {33554, -171799, 0, 20803}, {33554, -171799, 19, 46305}, {33554, 171799, 0, 46305},
        {33554, 171799, 19, 20803}, {-33554, 171799, 0, -20803}, {-33554, -171799, 0, -46305},
        // 40-bit corners: a value of 2^39 - 128 or more rounds to 2^31, which the low 32 bits read as -2^31
        {2147483647, 0, 5, 2147483647}, {2147483647, 127, 9, 2147483647}, {2147483647, 128, 9, -2147483648ll},
        {2147483647, 17, 2, -2147483648ll}, {-2147483648ll, 0, 0, -2147483648ll}, {-2147483648ll, -1, 9, -2147483648ll},
        {2147483647, 2147483647, 0, -1988100097}, {-2147483648ll, -2147483648ll, 19, -1988100096},
        {2147483647, -2147483648ll, 0, 1988100095}, {-2147483648ll, 2147483647, 19, 1988100096},
        {0, 2147483647, 0, 159383552}, {0, -2147483648ll, 19, 159383552}};
    for (const auto& h : hand)
        check.equal(acq::chirp_of_segment(int32_t(h[0]), int32_t(h[1]), int(h[2])), h[3],
                    "chirp_of_segment(" + str(h[0]) + ", " + str(h[1]) + ", " + str(h[2]) + ")");

    Random random(89);
    for (int trial = 0; trial < 4000; trial++) {
        int32_t chirp = int32_t(uint32_t(random.next()));
        int32_t jchirp = trial % 2 ? int32_t(uint32_t(random.next())) : int32_t(random.range(-400000, 400000));
        int m = int(random.range(0, 19));
        std::string what = "chirp_of_segment(" + str(chirp) + ", " + str(jchirp) + ", " + str(m) + ")";
        check.equal(acq::chirp_of_segment(chirp, jchirp, m), spec::chirp_of_segment(chirp, jchirp, m), what);
        check.equal(acq::chirp_of_segment(chirp, 0, m), chirp, "JCHIRP 0, " + what);
    }

    // Against the rate of each segment over the span, with the entry's own rounding allowed
    const double per_rate = 281474976710656.0 / (2.048e6 * 2.048e6);
    for (int a = -1500; a <= 1500; a += 250) {
        for (int jerk = -3000; jerk <= 3000; jerk += 500) {
            acq::RateEntry r = acq::make_rate_entry(a, jerk, -1000, 1000);
            for (int m : {0, 9, 10, 19}) {
                double rate = a - jerk * (19 - 2 * m) * 5e-3;
                check.near(acq::chirp_of_segment(r.chirp, r.jchirp, m), rate * per_rate, 1.04,
                           "CHIRP_m for a " + str(a) + " J " + str(jerk) + " m " + str(m));
            }
        }
    }
}

// Every dcol_m within -6..6, from the exact values of all twenty segments
bool fits_by_segments(int32_t kcol, int32_t kjerk)
{
    for (int m = 0; m < 20; m++) {
        int64_t u = 19 - 2 * m;
        int64_t d = spec::round_shift(int64_t(kcol) * u + int64_t(kjerk) * u * u, 16);
        if (d < -6 || d > 6)
            return false;
    }
    return true;
}

void test_dcol_jerk(Check& check)
{
    const int64_t hand[][4] = {{0, -66, 0, 0},         {0, -66, 19, 0},          {0, 66, 9, 0},
                               {19661, -98, 0, 5},     {19661, -98, 19, -6},     {19661, 98, 0, 6},
                               {19661, 98, 19, -5},    {6554, -66, 1, 1},        {6554, 66, 1, 2},
                               {0, 1180, 0, 6},        {0, -1180, 19, -6},       {0, 1181, 0, 7},
                               {2147483647, 0, 0, 622592},  {0, 2147483647, 0, -4947968},
                               {-2147483647 - 1, -2147483647 - 1, 0, 4325376}, {2147483647, 2147483647, 0, -4325376}};
    for (const auto& h : hand)
        check.equal(acq::dcol(int32_t(h[0]), int32_t(h[1]), int(h[2])), h[3],
                    "dcol(" + str(h[0]) + ", " + str(h[1]) + ", " + str(h[2]) + ")");

    Random random(97);
    for (int trial = 0; trial < 4000; trial++) {
        int32_t kcol = trial % 2 ? int32_t(uint32_t(random.next())) : int32_t(random.range(-200000, 200000));
        int32_t kjerk = trial % 2 ? int32_t(uint32_t(random.next())) : int32_t(random.range(-5000, 5000));
        int m = int(random.range(0, 19));
        std::string what = "dcol(" + str(kcol) + ", " + str(kjerk) + ", " + str(m) + ")";
        check.equal(acq::dcol(kcol, kjerk, m), spec::dcol(kcol, kjerk, m), what);
        check.equal(acq::dcol(kcol, 0, m), acq::dcol(kcol, m), "KJERK 0, " + what);
    }

    // Over the span the offset is the segment's frequency from the reference epoch in columns,
    // rounded, and the entry must fit the window
    for (int a = -1500; a <= 1500; a += 125) {
        for (int jerk = -3000; jerk <= 3000; jerk += 250) {
            acq::RateEntry r = acq::make_rate_entry(a, jerk, -1000, 1000);
            std::string what = "a " + str(a) + " J " + str(jerk);
            int dmax = -100, dmin = 100;
            for (int m = 0; m < 20; m++) {
                double u = 19 - 2 * m;
                int d = acq::dcol(r.kcol, r.kjerk, m);
                double exact = (r.kcol * u + r.kjerk * u * u) / 65536.0;
                double physical = (a * u * 5e-3 - jerk / 2.0 * (u * 5e-3) * (u * 5e-3)) / 25.0;
                check.equal(d, int64_t(std::floor(exact + 0.5)), what + " dcol_" + str(m));
                check.near(d, physical, 0.51, what + " dcol_" + str(m) + " against the frequency walk");
                dmax = std::max(dmax, d);
                dmin = std::min(dmin, d);
            }
            int walk_max = 99, walk_min = 99;
            acq::column_walk(r.kcol, r.kjerk, walk_max, walk_min);
            check.equal(walk_max, dmax, what + " column_walk dmax");
            check.equal(walk_min, dmin, what + " column_walk dmin");
            check.truth(dmax <= 6 && dmin >= -6, what + ": walk beyond the guard columns");
            check.truth(acq::entry_fits_window(r.kcol, r.kjerk), what + ": entry_fits_window false");
        }
    }

    int dmax = 99, dmin = 99;
    acq::column_walk(19661, 0, dmax, dmin);
    check.equal(dmax * 100 + dmin, 6 * 100 - 6, "column_walk(19661, 0)");
    acq::column_walk(19661, -98, dmax, dmin);
    check.equal(dmax * 100 + dmin, 5 * 100 - 6, "column_walk(19661, -98)");
    acq::column_walk(0, 1180, dmax, dmin);
    check.equal(dmax * 100 + dmin, 6 * 100 + 0, "column_walk(0, 1180)");
}

void test_entry_fits_window(Check& check)
{
    // With KJERK = 0 it is the former bound on KCOL alone
    for (int32_t kcol = -30000; kcol <= 30000; kcol++) {
        if (acq::entry_fits_window(kcol, 0) != (std::abs(kcol) <= 22420)) {
            check.fail("KCOL " + str(kcol) + " alone");
            break;
        }
    }

    // Both bounds are multiples of 19 apart from the limit, so the check reads
    // |KCOL| + 19 |KJERK| <= 22,420. Entries one LSB inside and outside, for every KJERK.
    int disagree = 0;
    for (int32_t kjerk = -1200; kjerk <= 1200; kjerk++) {
        int32_t edge = 22420 - 19 * std::abs(kjerk);
        for (int32_t kcol = edge - 3; kcol <= edge + 3; kcol++) {
            for (int32_t sign : {1, -1}) {
                bool inside = std::abs(kcol) <= edge;
                bool got = acq::entry_fits_window(sign * kcol, kjerk);
                if (got != inside || fits_by_segments(sign * kcol, kjerk) != inside) {
                    if (disagree++ == 0)
                        check.fail("KCOL " + str(sign * kcol) + " KJERK " + str(kjerk) + ": entry_fits_window " +
                                   str(got) + ", every dcol_m within the guard columns " + str(inside));
                }
            }
        }
    }
    check.equal(disagree, 0, "entries at the window's limit misjudged");
    check.truth(acq::entry_fits_window(0, 1180) && !acq::entry_fits_window(0, 1181), "KJERK 1180 and 1181");
    check.truth(acq::entry_fits_window(0, -1180) && !acq::entry_fits_window(0, -1181), "KJERK -1180 and -1181");
    check.truth(acq::entry_fits_window(19, 1179) && !acq::entry_fits_window(20, 1179), "KCOL 19 and 20, KJERK 1179");
    check.truth(acq::entry_fits_window(10000, -653) && !acq::entry_fits_window(10000, -654),
                "KCOL 10000, KJERK -653 and -654");

    // Random entries of every size against the segments' own offsets
    Random random(101);
    auto any_size = [&random]() {
        int bits = int(random.range(1, 32));
        int64_t value = int64_t(random.next() >> (64 - bits));
        return int32_t(acq::wrap(random.next() & 1 ? value : -value, 32));
    };
    for (int trial = 0; trial < 100000; trial++) {
        int32_t kcol = any_size();
        int32_t kjerk = any_size();
        if (acq::entry_fits_window(kcol, kjerk) != fits_by_segments(kcol, kjerk)) {
            check.fail("KCOL " + str(kcol) + " KJERK " + str(kjerk) + ": entry_fits_window " +
                       str(acq::entry_fits_window(kcol, kjerk)));
            break;
        }
    }

    // Entries at the ends of the 32-bit range. The first three have end values that wrap into the
    // window in 32 or 39 bits, so a check made in fewer bits than the 42 of the sequencer passes them.
    const int32_t adversarial[][2] = {{-2147483647 - 1, -2147483647 - 1}, {0, 1522869291},  {0, -1522869291},
                                      {2147483647, 2147483647},           {-2147483647 - 1, 2147483647},
                                      {2147483647, -2147483647 - 1},      {0, 2147483647}, {2147483647, 0}};
    for (const auto& entry : adversarial) {
        std::string what = "KCOL " + str(entry[0]) + " KJERK " + str(entry[1]);
        check.truth(!acq::entry_fits_window(entry[0], entry[1]), what + ": accepted");
        check.truth(!fits_by_segments(entry[0], entry[1]), what + ": the test's own segment check accepts it");
    }
    auto low_bits_fit = [](int32_t kcol, int32_t kjerk, int bits) {
        for (int64_t linear : {19 * int64_t(kcol), -19 * int64_t(kcol)}) {
            int64_t value = acq::wrap(linear + 361 * int64_t(kjerk), bits);
            if (value < -425984 || value >= 425984)
                return false;
        }
        return true;
    };
    check.truth(low_bits_fit(-2147483647 - 1, -2147483647 - 1, 32), "-2^31, -2^31 not hidden in 32 bits");
    check.truth(low_bits_fit(0, 1522869291, 39), "0, 1522869291 not hidden in 39 bits");
    check.truth(low_bits_fit(0, -1522869291, 39), "0, -1522869291 not hidden in 39 bits");
}

void test_track_offset(Check& check)
{
    acq::RateEntry r = acq::make_rate_entry(0, 2000, -1000, 1000);
    for (int m = 0; m < 20; m++)
        check.equal(acq::dcol(r.kcol, r.kjerk, m), 0, "a 0 J 2000 dcol_" + str(m));
    check.near(acq::track_offset_hz(r), 3.3, 0.05, "track offset for a 0, J 2000");
    check.near(acq::track_offset_hz(r), 25.0 * 66 * 133 / 65536.0, 1e-9, "track offset for KJERK -66");
    check.near(acq::track_offset_hz(acq::make_rate_entry(0, -2000, -1000, 1000)), -3.3, 0.05,
               "track offset for a 0, J -2000");

    // The linear term's rounding cancels between u and -u
    for (int a = -1500; a <= 1500; a += 250)
        check.near(acq::track_offset_hz(acq::make_rate_entry(a, -1000, 1000)), 0.0, 1e-9,
                   "track offset for a " + str(a) + ", J 0");

    // Straight from the definition
    Random random(103);
    for (int trial = 0; trial < 200; trial++) {
        acq::RateEntry e;
        e.kcol = int32_t(random.range(-20000, 20000));
        e.kjerk = int32_t(random.range(-100, 100));
        double sum = 0;
        for (int m = 0; m < 20; m++) {
            int64_t u = 19 - 2 * m;
            int64_t p = int64_t(e.kcol) * u + int64_t(e.kjerk) * u * u;
            sum += double(spec::round_shift(p, 16)) - double(p) / 65536.0;
        }
        check.near(acq::track_offset_hz(e), 25.0 * sum / 20, 1e-9,
                   "track offset for KCOL " + str(e.kcol) + " KJERK " + str(e.kjerk));
    }
}

// Accumulator
void test_update_value(Check& check)
{
    const int64_t cases[][4] = {{3, 4, 0, 25},       {3, 4, 1, 13},      {-4, 0, 5, 1},       {-3, -3, 5, 1},
                                {2, 3, 5, 0},        {8191, 8191, 5, 8191}, {512, 0, 5, 8191},
                                {511, 0, 5, 8160},   {-511, 1, 5, 8160},  {-8192, 0, 13, 8191},
                                {2895, 2895, 11, 8185}, {4, 4, 5, 1},     {0, 0, 0, 0}};
    for (const auto& c : cases) {
        uint32_t u = acq::update_value(iq(int(c[0]), int(c[1])), int(c[2]));
        check.equal(u, c[3], "U(" + str(c[0]) + "," + str(c[1]) + ", PSHIFT " + str(c[2]) + ")");
    }
}

void test_cell_accumulate(Check& check)
{
    const uint32_t cases[][3] = {{262000, 8191, 262143}, {262143, 0, 262143}, {100, 5, 105},
                                 {254000, 8143, 262143}, {254001, 8143, 262143}, {262143, 8191, 262143},
                                 {0, 0, 0},             {253951, 8191, 262142}};
    for (const auto& c : cases)
        check.equal(acq::cell_accumulate(c[0], c[1]), c[2], "cell " + str(c[0]) + " + " + str(c[1]));
    uint32_t cell = 0;
    for (int i = 0; i < 20; i++)
        cell = acq::cell_accumulate(cell, 8191);
    check.equal(cell, 163820, "twenty largest updates");
}

// Peak search on hand-made grids
struct Grid {
    std::vector<uint32_t> cells = std::vector<uint32_t>(acq::kRows * acq::kColumns, 0);
    void set(int row, int col, uint32_t value) { cells[row * acq::kColumns + col] = value; }
};

void expect_peak(Check& check, const std::string& name, const Grid& grid, int dmax, int dmin, uint32_t best,
                 int row, int col, uint32_t next, uint32_t ratio, int frac)
{
    acq::PassResult r = acq::peak_search(grid.cells.data(), dmax, dmin);
    check.equal(r.best, best, name + " best");
    check.equal(r.row, row, name + " row");
    check.equal(r.col, col, name + " col");
    check.equal(r.next, next, name + " next");
    check.equal(r.ratio, ratio, name + " ratio");
    check.equal(r.frac, frac, name + " frac");
}

void test_peak_basic(Check& check)
{
    Grid grid;
    grid.set(100, 12, 1000);
    grid.set(100, 11, 600);
    grid.set(100, 13, 800);
    grid.set(100, 5, 5000);
    grid.set(600, 25, 7000);
    grid.set(102, 20, 900);
    grid.set(98, 8, 850);
    grid.set(103, 24, 700);
    grid.set(97, 7, 650);
    grid.set(1500, 6, 990);
    expect_peak(check, "interior", grid, 0, 0, 1000, 100, 12, 700, 365, 42);

    grid.set(100, 11, 801);
    grid.set(100, 13, 600);
    expect_peak(check, "negative frac", grid, 0, 0, 1000, 100, 12, 700, 365, -42);
}

void test_peak_ties(Check& check)
{
    Grid grid;
    grid.set(500, 20, 1000);
    grid.set(500, 9, 1000);
    grid.set(1200, 8, 1000);
    grid.set(1200, 7, 999);
    expect_peak(check, "ties", grid, 0, 0, 1000, 500, 9, 1000, 256, 0);
}

void test_peak_exclusion(Check& check)
{
    Grid low;
    low.set(0, 15, 2000);
    low.set(2047, 10, 1900);
    low.set(2046, 16, 1800);
    low.set(1, 15, 1700);
    low.set(2, 24, 1600);
    low.set(2045, 7, 500);
    low.set(3, 12, 400);
    expect_peak(check, "row 0", low, 0, 0, 2000, 0, 15, 500, 1024, 0);

    Grid high;
    high.set(2047, 15, 2000);
    high.set(2046, 9, 1900);
    high.set(2045, 9, 1800);
    high.set(0, 9, 1700);
    high.set(1, 9, 1600);
    high.set(2, 9, 450);
    high.set(2044, 9, 300);
    expect_peak(check, "row 2047", high, 0, 0, 2000, 2047, 15, 450, 1137, 0);
}

void test_peak_degenerate(Check& check)
{
    Grid empty;
    expect_peak(check, "empty grid", empty, 0, 0, 0, 0, 7, 0, 65535, 0);
    expect_peak(check, "empty grid, walk 2", empty, 2, -1, 0, 0, 9, 0, 65535, 0);

    Grid flat;
    flat.set(300, 6, 1000);
    flat.set(300, 7, 1000);
    flat.set(300, 8, 1000);
    flat.set(900, 20, 10);
    expect_peak(check, "den 0", flat, 0, 0, 1000, 300, 7, 10, 25600, 0);

    Grid clamp;
    clamp.set(700, 24, 1000);
    clamp.set(700, 25, 1500);
    clamp.set(10, 7, 1);
    expect_peak(check, "frac clamp", clamp, 0, 0, 1000, 700, 24, 1, 65535, 128);

    Grid lonely;
    lonely.set(5, 12, 999);
    lonely.set(5, 19, 999);
    lonely.set(6, 13, 50);
    lonely.set(7, 18, 60);
    expect_peak(check, "next 0", lonely, 6, -6, 60, 7, 18, 0, 65535, 0);
}

void test_peak_columns(Check& check)
{
    Grid grid;
    grid.set(50, 9, 9000);
    grid.set(60, 23, 9000);
    grid.set(70, 10, 300);
    grid.set(80, 22, 400);
    grid.set(80, 23, 100);
    grid.set(90, 16, 200);
    expect_peak(check, "walk +3/-2", grid, 3, -2, 400, 80, 22, 300, 341, 18);
}

// Candidate sort
acq::Candidate make_pass(int index, uint32_t best)
{
    acq::Candidate c;
    c.pass.index = index;
    c.pass.prn = 3;
    c.pass.window = index;
    c.result.best = best;
    c.result.row = index * 10;
    return c;
}

void test_sort(Check& check)
{
    const uint32_t bests[] = {50, 90, 90, 10, 70, 90, 60};
    std::vector<acq::Candidate> passes;
    for (int i = 0; i < 7; i++)
        passes.push_back(make_pass(i, bests[i]));
    std::vector<acq::Candidate> sorted = acq::sort_candidates(passes);
    const int order[] = {1, 2, 5, 4};
    check.equal(int64_t(sorted.size()), 4, "candidates kept");
    for (size_t r = 0; r < sorted.size() && r < 4; r++) {
        check.equal(sorted[r].pass.index, order[r], "rank " + str(int64_t(r)) + " pass");
        check.equal(sorted[r].rank, int64_t(r), "rank " + str(int64_t(r)) + " field");
        check.equal(sorted[r].result.best, bests[order[r]], "rank " + str(int64_t(r)) + " best");
    }

    std::vector<acq::Candidate> two = {make_pass(0, 5), make_pass(1, 5)};
    std::vector<acq::Candidate> short_list = acq::sort_candidates(two);
    check.equal(int64_t(short_list.size()), 2, "two passes kept");
    if (short_list.size() == 2) {
        check.equal(short_list[0].pass.index, 0, "tie of two: rank 0 pass");
        check.equal(short_list[1].pass.index, 1, "tie of two: rank 1 pass");
    }
}

// Records
void expect_words(Check& check, const std::vector<uint16_t>& got, const std::vector<uint16_t>& want,
                  const std::string& what)
{
    check.equal(int64_t(got.size()), int64_t(want.size()), what + " length");
    for (size_t i = 0; i < std::min(got.size(), want.size()); i++) {
        char text[80];
        std::snprintf(text, sizeof text, "%s word %zu: model 0x%04X, expected 0x%04X", what.c_str(), i, got[i],
                      want[i]);
        if (got[i] != want[i])
            check.fail(text);
    }
}

void test_candidate_record(Check& check)
{
    acq::Candidate c;
    c.pass.prn = 17;
    c.pass.rate = 11;
    c.pass.window = 300;
    c.result.row = 1234;
    c.result.col = 19;
    c.result.frac = -77;
    c.result.best = 200000;
    c.result.next = 70000;
    c.result.ratio = 732;
    c.rank = 2;
    std::vector<uint16_t> want = {0xA5C1, 0xBEEF, 0x5A11, 0x2B01, 0x012C, 0x04D2,
                                  0x99B3, 0x0103, 0x0D40, 0x1170, 0x02DC, 0x53FE};
    expect_words(check, acq::encode_candidate(c, 0xBEEF, 0x5A, 1), want, "candidate");

    c.result.frac = 128;
    c.result.col = 31;
    c.result.row = 2047;
    c.result.best = 5;
    c.result.next = 0;
    c.result.ratio = 65535;
    c.rank = 3;
    c.pass.rate = 15;
    c.pass.window = 4094;
    c.pass.prn = 32;
    want = {0xA5C1, 0x0000, 0xFF20, 0x3F00, 0x0FFE, 0x07FF, 0xF880, 0x0000, 0x0005, 0x0000, 0xFFFF, 0x0B9E};
    expect_words(check, acq::encode_candidate(c, 0, 0xFF, 0), want, "candidate at field limits");
}

void test_job_end_record(Check& check)
{
    std::vector<uint16_t> want = {0xA5C2, 0x0007, 0x3302, 0x0001, 0x2345, 0x03EF};
    expect_words(check, acq::encode_job_end(7, 0x33, 0x02, 0x12345), want, "job end");
}

void test_checksum(Check& check)
{
    check.equal(acq::record_checksum({0xA5C2, 0x0007, 0x3302, 0x0001, 0x2345}), 0x03EF, "job-end checksum");
    check.equal(acq::record_checksum({0xA5C1, 0xBEEF, 0x5A11, 0x2B01, 0x012C, 0x04D2, 0x99B3, 0x0103, 0x0D40,
                                      0x1170, 0x02DC}),
                0x53FE, "candidate checksum");
    Random random(79);
    for (int trial = 0; trial < 200; trial++) {
        std::vector<uint16_t> words(size_t(random.range(1, 11)));
        for (uint16_t& w : words)
            w = uint16_t(random.next());
        uint32_t sum = acq::record_checksum(words);
        for (uint16_t w : words)
            sum += w;
        check.equal(sum & 0xFFFF, 0, "record sum with checksum, trial " + str(trial));
    }
}

// Rate table
double nco_hz(int64_t nco)
{
    return double((long double)nco * 2.048e6L / 281474976710656.0L);
}

void test_conversions(Check& check)
{
    check.near(acq::nco_to_hz(int64_t(1) << 35), 250.0, 1e-9, "nco_to_hz(2^35)");
    check.near(acq::nco_to_hz(-(int64_t(1) << 36)), -500.0, 1e-9, "nco_to_hz(-2^36)");
    check.equal(acq::hz_to_nco(250.0), int64_t(1) << 35, "hz_to_nco(250)");
    check.equal(acq::hz_to_nco(-25.0), -3435973837ll, "hz_to_nco(-25)");
    check.equal(acq::hz_to_nco(25.0), 3435973837ll, "hz_to_nco(25)");
    check.near(acq::candidate_doppler_hz(int64_t(1) << 35, 12, 64), 293.75, 1e-9, "doppler at col 12 frac 64");
    check.near(acq::candidate_doppler_hz(0, 7, -128), -100.0, 1e-9, "doppler at col 7 frac -128");
    check.near(acq::candidate_doppler_hz(-(int64_t(1) << 35), 24, 0), 87.5, 1e-9, "doppler at col 24");
}

void test_lane_offsets(Check& check)
{
    acq::LaneOffsets offsets = acq::lane_offsets();
    check.equal(offsets.sig_lane, -11, "SIG_LANE");
    check.equal(offsets.alpha_lane, -106, "ALPHA_LANE");
    acq::JobConfig job;
    acq::set_default_offsets(job);
    check.equal(job.sig_lane, -11, "set_default_offsets SIG_LANE");
    check.equal(job.alpha_lane, -106, "set_default_offsets ALPHA_LANE");
}

void test_lane_params(Check& check)
{
    acq::RateEntry r;
    r.nwin = 10;
    r.f0 = 1000;
    r.fstep = 500;
    r.chirp = -9;
    r.sig0 = 10;
    r.sigstep = -3;
    r.alpha0 = 100;
    r.astep = -30;
    r.beta = 5;
    r.kcol = 7;
    r.jchirp = -171799;
    r.kjerk = 66;
    acq::JobConfig job;
    job.sig_lane = -11;
    job.alpha_lane = -106;
    acq::LaneParams p = acq::lane_params(r, 4, 1, job);
    check.equal(p.freq, 3000 + (int64_t(1) << 35), "F_L");
    check.equal(p.sigma, -13, "sigma_L");
    check.equal(p.alpha, -126, "alpha_L");
    check.equal(p.beta, 5, "BETA");
    check.equal(p.kcol, 7, "KCOL");
    check.equal(p.chirp, -9, "CHIRP");
    check.equal(p.jchirp, -171799, "JCHIRP");
    check.equal(p.kjerk, 66, "KJERK");

    acq::LaneParams zero = acq::lane_params(r, 0, 0, job);
    check.equal(zero.freq, 1000, "F_L window 0 lane 0");
    check.equal(zero.sigma, 10, "sigma window 0 lane 0");
    check.equal(zero.alpha, 100, "alpha window 0 lane 0");

    r.f0 = (int64_t(1) << 47) - 10;
    r.fstep = 0;
    acq::LaneParams wrapped = acq::lane_params(r, 0, 1, job);
    check.equal(wrapped.freq, -(int64_t(1) << 47) + (int64_t(1) << 35) - 10, "F_L wrapped to 48 bits");
}

struct WindowPlan {
    int dmax = 0;
    int dmin = 0;
    int walk = 0;
};

WindowPlan plan_of(int32_t kcol)
{
    WindowPlan plan;
    plan.dmax = -1000;
    plan.dmin = 1000;
    for (int m = 0; m < 20; m++) {
        int d = int(spec::dcol(kcol, m));
        plan.dmax = std::max(plan.dmax, d);
        plan.dmin = std::min(plan.dmin, d);
        plan.walk = std::max(plan.walk, std::abs(d));
    }
    return plan;
}

void test_rate_entry_fields(Check& check)
{
    const double ratio = 2.048e6 / 1575.42e6;
    for (int a = -1500; a <= 1500; a += 250) {
        acq::RateEntry r = acq::make_rate_entry(a, -50000.0, 50000.0);
        std::string what = "a " + str(a);
        check.equal(r.chirp, std::llround(a * 67.108864), what + " CHIRP");
        check.equal(r.kcol, std::llround(a * 13.1072), what + " KCOL");
        check.equal(r.beta, std::llround(ratio * a * 25e-6 / 2.0 * 65536.0), what + " BETA");

        // Integer window steps make the coefficients linear in w, so the rounding error grows
        // with the window count. We allow 0.1 sample of walk at the segment ends.
        double largest_alpha = 0, largest_sigma = 0;
        for (int w = 0; w < r.nwin; w++) {
            for (int lane = 0; lane < 2; lane++) {
                double f = nco_hz(r.f0 + int64_t(w) * r.fstep) + 250.0 * lane;
                double sigma = -ratio * f * 0.5e-3 * 65536.0;
                double alpha = -ratio * f * 5e-3 * 65536.0;
                int64_t sigma_entry = int64_t(r.sig0) + int64_t(w) * r.sigstep + lane * -11;
                int64_t alpha_entry = int64_t(r.alpha0) + int64_t(w) * r.astep + lane * -106;
                largest_sigma = std::max(largest_sigma, std::fabs(double(sigma_entry) - sigma));
                largest_alpha = std::max(largest_alpha, std::fabs(double(alpha_entry) - alpha));
            }
        }
        check.truth(largest_alpha * 19 <= 6554.0,
                    what + ": alpha error " + std::to_string(largest_alpha) + " Q16 over the windows");
        check.truth(largest_sigma * 9 <= 6554.0,
                    what + ": sigma error " + std::to_string(largest_sigma) + " Q16 over the windows");
        check.near(double(r.alpha0), -ratio * nco_hz(r.f0) * 5e-3 * 65536.0, 0.5 + 1e-6, what + " ALPHA0");
        check.near(double(r.sig0), -ratio * nco_hz(r.f0) * 0.5e-3 * 65536.0, 0.5 + 1e-6, what + " SIG0");
    }
}

void test_rate_entry_tiling(Check& check)
{
    for (int a = -1500; a <= 1500; a += 50) {
        const double spans[3][2] = {{-50000.0, 50000.0}, {1200.0, 1300.0}, {-31337.0, -20000.5}};
        for (const auto& span : spans) {
            acq::RateEntry r = acq::make_rate_entry(a, span[0], span[1]);
            WindowPlan plan = plan_of(r.kcol);
            std::string what = "a " + str(a) + " span " + std::to_string(span[0]) + ".." + std::to_string(span[1]);
            check.truth(plan.walk <= 6, what + ": column walk " + str(plan.walk));
            int dmax = 0, dmin = 0;
            acq::column_walk(r.kcol, dmax, dmin);
            check.equal(dmax, plan.dmax, what + " column_walk dmax");
            check.equal(dmin, plan.dmin, what + " column_walk dmin");
            check.near(nco_hz(r.fstep), (18 - 2 * plan.walk) * 25.0, 1e-6, what + " FSTEP");
            if (r.nwin < 1 || r.nwin > 4095) {
                check.fail(what + ": NWIN " + str(r.nwin));
                continue;
            }

            int low = 7 + plan.dmax, high = 24 + plan.dmin;
            auto column_hz = [&](int w, int col) { return nco_hz(r.f0 + int64_t(w) * r.fstep) + (col - 10.5) * 25.0; };
            check.near(column_hz(0, low), span[0], 1e-6, what + ": lowest candidate column of window 0");
            int gaps = 0;
            for (int w = 0; w + 1 < r.nwin; w++)
                if (std::fabs(column_hz(w + 1, low) - column_hz(w, high) - 25.0) > 1e-6)
                    gaps++;
            check.equal(gaps, 0, what + ": window boundaries with a gap or overlap");
            check.truth(column_hz(r.nwin - 1, high) >= span[1] - 1e-6, what + ": span not covered");
            if (r.nwin > 1)
                check.truth(column_hz(r.nwin - 2, high) < span[1] - 1e-6, what + ": one window too many");
        }
    }
    check.equal(acq::make_rate_entry(0, -50000.0, 50000.0).nwin, 223, "NWIN at a = 0 over +-50 kHz");
}

void test_rate_entry_jerk(Check& check)
{
    for (int a = -1500; a <= 1500; a += 250) {
        acq::RateEntry plain = acq::make_rate_entry(a, -31337.0, 20000.5);
        acq::RateEntry zero = acq::make_rate_entry(a, 0.0, -31337.0, 20000.5);
        std::string what = "a " + str(a) + ", J 0";
        check.equal(zero.nwin, plain.nwin, what + " NWIN");
        check.equal(zero.f0, plain.f0, what + " F0");
        check.equal(zero.fstep, plain.fstep, what + " FSTEP");
        check.equal(zero.chirp, plain.chirp, what + " CHIRP");
        check.equal(zero.sig0, plain.sig0, what + " SIG0");
        check.equal(zero.sigstep, plain.sigstep, what + " SIGSTEP");
        check.equal(zero.alpha0, plain.alpha0, what + " ALPHA0");
        check.equal(zero.astep, plain.astep, what + " ASTEP");
        check.equal(zero.beta, plain.beta, what + " BETA");
        check.equal(zero.kcol, plain.kcol, what + " KCOL");
        check.equal(zero.jchirp, 0, what + " JCHIRP");
        check.equal(zero.kjerk, 0, what + " KJERK");
    }

    // JCHIRP = round(-J x 5 ms x 2^56 / fs^2), KJERK = round(-J x (5 ms)^2 / 2 / 25 Hz x 2^16)
    const int64_t fields[][3] = {{2000, -171799, -66}, {-2000, 171799, 66}, {3000, -257698, -98},
                                 {1000, -85899, -33}, {36000, -3092376, -1180}};
    for (const auto& f : fields) {
        acq::RateEntry r = acq::make_rate_entry(0, double(f[0]), -1000, 1000);
        check.equal(r.jchirp, f[1], "JCHIRP for J " + str(f[0]));
        check.equal(r.kjerk, f[2], "KJERK for J " + str(f[0]));
    }
    for (int jerk = -3000; jerk <= 3000; jerk += 125) {
        acq::RateEntry r = acq::make_rate_entry(-750, jerk, -1000, 1000);
        check.equal(r.jchirp, std::llround(-jerk * 85.89934592), "JCHIRP for J " + str(jerk));
        check.equal(r.kjerk, std::llround(-jerk * 0.032768), "KJERK for J " + str(jerk));
    }

    // Window plan with the quadratic column term: no gap and no column in two windows
    for (int a = -1500; a <= 1500; a += 250) {
        for (int jerk : {-3000, -2000, -1000, 1000, 2000, 3000}) {
            acq::RateEntry r = acq::make_rate_entry(a, jerk, -50000.0, 50000.0);
            std::string what = "a " + str(a) + " J " + str(jerk);
            int dmax = -100, dmin = 100, walk = 0;
            for (int m = 0; m < 20; m++) {
                int d = int(spec::dcol(r.kcol, r.kjerk, m));
                dmax = std::max(dmax, d);
                dmin = std::min(dmin, d);
                walk = std::max(walk, std::abs(d));
            }
            (void)walk;
            int columns = 18 - (dmax - dmin);
            check.near(nco_hz(r.fstep), columns * 25.0, 1e-6, what + " FSTEP");
            int low = 7 + dmax, high = 24 + dmin;
            auto column_hz = [&](int w, int col) { return nco_hz(r.f0 + int64_t(w) * r.fstep) + (col - 10.5) * 25.0; };
            check.near(column_hz(0, low), -50000.0, 1e-6, what + ": lowest candidate column of window 0");
            int gaps = 0, overlaps = 0;
            for (int w = 0; w + 1 < r.nwin; w++) {
                double step = column_hz(w + 1, low) - column_hz(w, high);
                if (step > 25.0 + 1e-6)
                    gaps++;
                if (step < 25.0 - 1e-6)
                    overlaps++;
            }
            check.equal(gaps, 0, what + ": window boundaries with a gap");
            check.equal(overlaps, 0, what + ": candidate columns in two windows");
            check.truth(column_hz(r.nwin - 1, high) >= 50000.0 - 1e-6, what + ": span not covered");
            check.truth(column_hz(r.nwin - 2, low) + (columns - 1) * 25.0 < 50000.0 - 1e-6,
                        what + ": one window too many");
        }
    }

    // Entry whose columns are not odd in u: dcol from 5 to -6, so seven candidate columns
    {
        acq::RateEntry r = acq::make_rate_entry(1500, 2000, -50000.0, 50000.0);
        int dmax, dmin;
        acq::column_walk(r.kcol, r.kjerk, dmax, dmin);
        check.equal(dmax, 5, "dmax at (1,500, 2,000)");
        check.equal(dmin, -6, "dmin at (1,500, 2,000)");
        check.near(nco_hz(r.fstep), 7 * 25.0, 1e-6, "FSTEP at (1,500, 2,000)");
        check.equal(r.nwin, 572, "NWIN at (1,500, 2,000)");
    }

    // The launch-vehicle table
    const int windows[5] = {286, 251, 223, 251, 286};
    int passes = 0;
    for (int jerk : {-2000, 0, 2000}) {
        for (int i = 0; i < 5; i++) {
            acq::RateEntry r = acq::make_rate_entry(250.0 * (i - 2), jerk, -50000.0, 50000.0);
            check.equal(r.nwin, windows[i], "NWIN for a " + str(250 * (i - 2)) + " J " + str(jerk));
            passes += r.nwin;
        }
    }
    check.equal(passes, 3891, "passes of the launch-vehicle table");
}

void test_job_error(Check& check)
{
    acq::JobConfig good;
    good.prn_mask = 1;
    good.rates.push_back(acq::make_rate_entry(0, -1000, 1000));
    check.equal(acq::job_error(good), 0, "valid job");

    acq::JobConfig job = good;
    job.rates.clear();
    check.equal(acq::job_error(job), 3, "RATE_COUNT 0");
    job = good;
    job.rates.assign(17, good.rates[0]);
    check.equal(acq::job_error(job), 3, "RATE_COUNT 17");
    job.rates.assign(16, good.rates[0]);
    check.equal(acq::job_error(job), 0, "RATE_COUNT 16");
    job = good;
    job.prn_mask = 0;
    check.equal(acq::job_error(job), 3, "empty PRN_MASK");
    job = good;
    job.rates[0].nwin = 0;
    check.equal(acq::job_error(job), 3, "NWIN 0");
    job = good;
    job.rates[0].kcol = 22421;
    check.equal(acq::job_error(job), 3, "KCOL 22421, walk of seven columns");
    job.rates[0].kcol = -22421;
    check.equal(acq::job_error(job), 3, "KCOL -22421");
    job.rates[0].kcol = 22420;
    check.equal(acq::job_error(job), 0, "KCOL 22420");

    // The combined check on every entry in use
    const int32_t entries[][3] = {{0, 1180, 0},      {0, 1181, 3},      {0, -1180, 0},    {0, -1181, 3},
                                  {10000, 653, 0},   {10000, 654, 3},   {-10000, -653, 0}, {-10000, -654, 3},
                                  {19, 1179, 0},     {20, 1179, 3},     {-2147483647 - 1, -2147483647 - 1, 3},
                                  {0, 1522869291, 3}};
    for (const auto& e : entries) {
        job = good;
        job.rates.assign(3, good.rates[0]);
        job.rates[2].kcol = e[0];
        job.rates[2].kjerk = e[1];
        check.equal(acq::job_error(job), e[2], "third entry KCOL " + str(e[0]) + " KJERK " + str(e[1]));
    }
    job = good;
    job.rates[0] = acq::make_rate_entry(1500, 3000, -1000, 1000);
    check.equal(acq::job_error(job), 0, "a 1500 J 3000");
    job.rates[0] = acq::make_rate_entry(-1500, -3000, -1000, 1000);
    check.equal(acq::job_error(job), 0, "a -1500 J -3000");
    job.rates[0] = acq::make_rate_entry(1500, 9000, -1000, 1000);
    check.equal(acq::job_error(job), 3, "a 1500 J 9000");
    job.rates[0] = acq::make_rate_entry(0, 36100, -1000, 1000);
    check.equal(acq::job_error(job), 3, "a 0 J 36100");
}

void test_bad_job_record(Check& check)
{
    acq::Snapshot snap(acq::kSnapshotSamples);
    acq::JobConfig good;
    good.job_id = 0x44;
    good.prn_mask = 1;
    good.rates.push_back(acq::make_rate_entry(0, -100, 100));

    std::vector<std::pair<std::string, acq::JobConfig>> jobs;
    jobs.push_back({"empty PRN_MASK", good});
    jobs.back().second.prn_mask = 0;
    jobs.push_back({"NWIN 0", good});
    jobs.back().second.rates[0].nwin = 0;
    jobs.push_back({"RATE_COUNT 0", good});
    jobs.back().second.rates.clear();
    jobs.push_back({"KCOL 22421", good});
    jobs.back().second.rates[0].kcol = 22421;
    jobs.push_back({"a 1500 J 9000 second", good});
    jobs.back().second.rates.push_back(acq::make_rate_entry(1500, 9000, -100, 100));
    jobs.push_back({"KJERK -1181", good});
    jobs.back().second.rates[0].kjerk = -1181;
    jobs.push_back({"KCOL and KJERK -2^31", good});
    jobs.back().second.rates[0].kcol = -2147483647 - 1;
    jobs.back().second.rates[0].kjerk = -2147483647 - 1;

    for (const auto& entry : jobs) {
        acq::JobResult result = acq::run_job(entry.second, snap, nullptr, 40);
        const std::string& what = entry.first;
        check.equal((result.status >> 4) & 15, 3, what + ": ERROR field of the status");
        check.equal(result.passes, 0, what + ": passes");
        check.equal(int64_t(result.candidates.size()), 0, what + ": candidates");
        if (result.records.size() != 6 || result.records[0] != 0xA5C2) {
            check.fail(what + ": not a single job-end record");
            continue;
        }
        check.equal(result.records[1], 40, what + ": sequence number");
        check.equal(result.records[2], (0x44 << 8) | (result.status & 0xFF), what + ": JOB_ID and STATUS word");
        check.equal(result.records[3], 0, what + ": passes 31:16");
        check.equal(result.records[4], 0, what + ": passes 15:0");
    }
}

// One lane and one segment against the chain built from the direct implementations
struct SegmentCase {
    acq::LaneParams lane;
    int lane_index;
    int m;
};

std::vector<spec::Complex> expected_correlations(const acq::Snapshot& snap, const SegmentCase& c,
                                                 const acq::Block& spectrum, const acq::Scaling& scaling)
{
    int32_t chirp = int32_t(spec::chirp_of_segment(c.lane.chirp, c.lane.jchirp, c.m));
    std::vector<spec::Complex> mixed = expected_mix(snap, c.m, c.lane.freq, chirp, c.lane.sigma);
    std::vector<spec::Complex> corr(acq::kSegmentSamples);
    for (int j = 0; j < 10; j++) {
        spec::Array x;
        for (int n = 0; n < 2048; n++)
            x[n] = mixed[2048 * j + n];
        spec::forward(x, scaling.fscale);
        for (int i = 0; i < 2048; i++) {
            spec::Complex s = to_spec(spectrum[i]);
            spec::Complex p;
            p.re = spec::clamp_signed(spec::round_shift(x[i].re * s.re - x[i].im * s.im, scaling.mshift), 10);
            p.im = spec::clamp_signed(spec::round_shift(x[i].re * s.im + x[i].im * s.re, scaling.mshift), 10);
            x[i] = p;
        }
        spec::inverse(x, scaling.iscale);
        for (int d = 0; d < 2048; d++)
            corr[2048 * j + d] = spec::Complex{spec::clamp_signed(spec::round_shift(x[d].re, 1), 9),
                                               spec::clamp_signed(spec::round_shift(x[d].im, 1), 9)};
    }
    return corr;
}

std::vector<SegmentCase> segment_cases()
{
    acq::LaneParams a;
    a.freq = acq::hz_to_nco(1337.0);
    a.chirp = 33554;
    a.sigma = 3 * 65536;
    a.alpha = -21300;
    a.beta = 1;
    a.kcol = 6554;
    acq::LaneParams b;
    b.freq = acq::hz_to_nco(-41000.0);
    b.chirp = -100663;
    b.sigma = -2 * 65536;
    b.alpha = 1000000;
    b.beta = -2;
    b.kcol = 32768;
    acq::LaneParams jerk = a;
    jerk.freq = acq::hz_to_nco(1250.0);
    jerk.chirp = 20000;
    jerk.jchirp = -2576980;
    jerk.kcol = 6554;
    jerk.kjerk = -983;
    return {{a, 0, 0}, {a, 1, 19}, {b, 1, 0}, {b, 0, 7}, {jerk, 0, 0}, {jerk, 1, 19}, {jerk, 0, 4}};
}

acq::Snapshot code_snapshot()
{
    std::vector<spec::Satellite> sats(1);
    sats[0].prn = 9;
    sats[0].delay = 611;
    sats[0].doppler = 1337.0;
    sats[0].amplitude = 12;
    return spec::synthesize(sats, 16.0, 3);
}

void test_lane_correlate(Check& check)
{
    acq::Snapshot snap = code_snapshot();
    acq::Scaling scaling;
    acq::Block spectrum = acq::replica_spectrum(9, 0x155);
    for (const SegmentCase& c : segment_cases()) {
        std::vector<acq::Iq> corr;
        acq::lane_correlate(snap, c.lane, c.m, spectrum, scaling, corr);
        std::vector<spec::Complex> want = expected_correlations(snap, c, spectrum, scaling);
        std::string what = "segment " + str(c.m) + " sigma " + str(c.lane.sigma);
        if (corr.size() != want.size()) {
            check.fail(what + ": " + str(int64_t(corr.size())) + " correlations");
            continue;
        }
        int errors = 0;
        for (size_t t = 0; t < want.size(); t++) {
            if (corr[t].re != want[t].re || corr[t].im != want[t].im) {
                if (errors == 0)
                    check.fail(what + ": first difference at t = " + str(int64_t(t)));
                errors++;
            }
        }
        check.equal(errors, 0, what + ": correlations differing");
    }
}

void test_lane_segment(Check& check)
{
    acq::Snapshot snap = code_snapshot();
    acq::Scaling scaling;
    acq::Block spectrum = acq::replica_spectrum(9, 0x155);
    for (const SegmentCase& c : segment_cases()) {
        std::vector<spec::Complex> corr = expected_correlations(snap, c, spectrum, scaling);
        std::vector<acq::Update> want;
        int64_t want_drops = 0;
        int64_t shift = spec::dd(c.lane.alpha, c.lane.beta, c.m);
        int64_t walk = spec::dcol(c.lane.kcol, c.lane.kjerk, c.m);
        for (int d = 0; d < 2048; d++) {
            spec::Complex cells[10], y[10];
            for (int j = 0; j < 10; j++)
                cells[j] = corr[2048 * j + d];
            spec::horner(cells, y);
            for (int k = 0; k < 10; k++) {
                int64_t col = 6 + 10 * c.lane_index + k + walk;
                if (col < 0 || col > 31) {
                    want_drops++;
                    continue;
                }
                acq::Update u;
                u.row = int(((d + shift) % 2048 + 2048) % 2048);
                u.col = int(col);
                u.re = int32_t(y[k].re);
                u.im = int32_t(y[k].im);
                want.push_back(u);
            }
        }
        int drops = 0;
        std::vector<acq::Update> got =
            acq::lane_segment(snap, c.lane, c.lane_index, c.m, spectrum, scaling, &drops);
        std::string what = "lane " + str(c.lane_index) + " segment " + str(c.m);
        check.equal(drops, want_drops, what + " drops");
        check.equal(int64_t(got.size()), int64_t(want.size()), what + " updates");
        int errors = 0;
        for (size_t i = 0; i < std::min(got.size(), want.size()); i++) {
            const acq::Update& g = got[i];
            const acq::Update& e = want[i];
            if (g.row != e.row || g.col != e.col || g.re != e.re || g.im != e.im) {
                if (errors == 0)
                    check.fail(what + ": update " + str(int64_t(i)) + " model (" + str(g.row) + "," + str(g.col) +
                               "," + str(g.re) + "," + str(g.im) + "), expected (" + str(e.row) + "," + str(e.col) +
                               "," + str(e.re) + "," + str(e.im) + ")");
                errors++;
            }
        }
        check.equal(errors, 0, what + ": updates differing");
    }
}

// End to end on a snapshot from the direct signal synthesis, about 42 dB-Hz. PSHIFT 10 keeps the
// updates below 8191, because a saturated peak leaves ties that move the reported cell.
void run_end_to_end(Check& check, int prn, double delay, double doppler, double rate, int want_col)
{
    std::vector<spec::Satellite> sats(2);
    sats[0].prn = prn;
    sats[0].delay = delay;
    sats[0].doppler = doppler;
    sats[0].rate = rate;
    sats[0].amplitude = 2;
    sats[1].prn = prn == 30 ? 31 : 30;
    sats[1].delay = 1500;
    sats[1].doppler = -20000;
    sats[1].amplitude = 1;
    acq::Snapshot snap = spec::synthesize(sats, 16.0, 7);

    acq::JobConfig job;
    job.job_id = 9;
    job.prn_mask = 1u << (prn - 1);
    job.rates.push_back(acq::make_rate_entry(rate, doppler - 100.0, doppler + 100.0));
    acq::set_default_offsets(job);
    job.pshift = 10;
    uint32_t largest = 0;
    acq::JobResult result = acq::run_job(job, snap, [&largest](const acq::PassInfo&, const uint32_t* grid,
                                                              const acq::PassResult&) {
        for (int i = 0; i < acq::kRows * acq::kColumns; i++)
            largest = std::max(largest, grid[i]);
    });

    std::string what = "PRN " + str(prn) + " rate " + str(int64_t(rate));
    check.equal(result.status, acq::kStatusDone, what + " status");
    check.truth(largest > 0 && largest < 20 * 8191, what + ": accumulator saturated or empty");
    check.equal(int64_t(result.track_drops), 0, what + " track drops");
    if (result.candidates.empty()) {
        check.fail(what + ": no candidate");
        return;
    }
    const acq::Candidate& top = result.candidates[0];
    check.equal(top.pass.prn, prn, what + " candidate PRN");
    check.equal(top.rank, 0, what + " rank of the first candidate");
    check.equal(top.result.row, int64_t(std::lround(delay)), what + " delay cell");
    check.equal(top.result.col, want_col, what + " Doppler cell");
    check.near(acq::candidate_doppler_hz(top.pass.freq_lane0, top.result.col, top.result.frac), doppler, 12.5,
               what + " reported Doppler");
    check.truth(top.result.ratio >= 2 * 256, what + ": ratio " + str(top.result.ratio) + " below 2");

    // One candidate record, then the job-end record, numbered on from the first sequence number
    std::vector<uint16_t> want = acq::encode_candidate(top, 0, 9, 0);
    std::vector<uint16_t> end = acq::encode_job_end(1, 9, acq::kStatusDone, 1);
    want.insert(want.end(), end.begin(), end.end());
    check.equal(int64_t(result.candidates.size()), 1, what + " candidates of a one-pass job");
    check.equal(result.passes, 1, what + " passes");
    check.equal(int64_t(result.records.size()), int64_t(want.size()), what + " record words");
    if (result.records.size() == want.size())
        check.truth(result.records == want, what + ": record words differ from the encoded candidate and job end");
    check.equal(end[2], (9 << 8) | 0x02, what + " job-end status word");
    uint32_t sum = 0;
    for (uint16_t w : result.records)
        sum += w;
    check.equal(sum & 0xFFFF, 0, what + " record stream sum");
}

// FNV-1a over bytes, for fixed results
uint64_t fnv1a(uint64_t hash, const void* data, size_t bytes)
{
    const unsigned char* p = static_cast<const unsigned char*>(data);
    for (size_t i = 0; i < bytes; i++) {
        hash ^= p[i];
        hash *= 0x100000001B3ull;
    }
    return hash;
}

// A two-PRN job with two rate entries, run once and shared by the job tests
struct JobRun {
    acq::JobConfig job;
    acq::Snapshot snap;
    acq::JobResult result;
    std::vector<acq::PassInfo> passes;
    std::vector<acq::PassResult> results;
    std::vector<spec::Peak> peaks;
    std::vector<uint32_t> rate_grid;
    uint64_t grid_hash = 0xCBF29CE484222325ull;
};

const JobRun& job_run()
{
    static JobRun run;
    static bool done = false;
    if (done)
        return run;
    done = true;

    std::vector<spec::Satellite> sats(1);
    sats[0].prn = 14;
    sats[0].delay = 100;
    sats[0].doppler = -650;
    sats[0].rate = -500;
    sats[0].amplitude = 2;
    run.snap = spec::synthesize(sats, 16.0, 11);

    run.job.job_id = 0x21;
    run.job.prn_mask = (1u << 2) | (1u << 13);
    run.job.rates.push_back(acq::make_rate_entry(0, -1000, -200));
    run.job.rates.push_back(acq::make_rate_entry(-500, -700, -600));
    acq::set_default_offsets(run.job);
    run.job.pshift = 10;
    run.job.flags = 1;
    run.result = acq::run_job(
        run.job, run.snap,
        [](const acq::PassInfo& info, const uint32_t* grid, const acq::PassResult& result) {
            run.passes.push_back(info);
            run.results.push_back(result);
            run.peaks.push_back(spec::peak_search(grid, info.dmax, info.dmin));
            run.grid_hash = fnv1a(run.grid_hash, grid, sizeof(uint32_t) * acq::kRows * acq::kColumns);
            if (info.prn == 14 && info.rate == 1 && info.window == 0)
                run.rate_grid.assign(grid, grid + acq::kRows * acq::kColumns);
        },
        100);
    return run;
}

void test_job_order(Check& check)
{
    const JobRun& run = job_run();
    std::vector<acq::PassInfo> want;
    for (int prn : {3, 14}) {
        for (int rate = 0; rate < 2; rate++) {
            const acq::RateEntry& entry = run.job.rates[rate];
            for (int w = 0; w < entry.nwin; w++) {
                acq::PassInfo info;
                info.index = int(want.size());
                info.prn = prn;
                info.rate = rate;
                info.window = w;
                WindowPlan plan = plan_of(entry.kcol);
                info.dmax = plan.dmax;
                info.dmin = plan.dmin;
                info.freq_lane0 = acq::wrap(entry.f0 + int64_t(w) * entry.fstep, 48);
                want.push_back(info);
            }
        }
    }
    check.equal(int64_t(run.passes.size()), int64_t(want.size()), "passes called back");
    check.equal(run.result.passes, int64_t(want.size()), "passes in the job result");
    for (size_t i = 0; i < std::min(want.size(), run.passes.size()); i++) {
        const acq::PassInfo& got = run.passes[i];
        std::string what = "pass " + str(int64_t(i));
        check.equal(got.index, want[i].index, what + " index");
        check.equal(got.prn, want[i].prn, what + " PRN");
        check.equal(got.rate, want[i].rate, what + " rate entry");
        check.equal(got.window, want[i].window, what + " window");
        check.equal(got.dmax, want[i].dmax, what + " dmax");
        check.equal(got.dmin, want[i].dmin, what + " dmin");
        check.equal(got.freq_lane0, want[i].freq_lane0, what + " F_0");
    }
    check.equal(int64_t(run.result.track_drops), 0, "track drops");
}

void test_job_peaks(Check& check)
{
    const JobRun& run = job_run();
    for (size_t i = 0; i < run.results.size(); i++) {
        const acq::PassResult& got = run.results[i];
        const spec::Peak& want = run.peaks[i];
        std::string what = "pass " + str(int64_t(i));
        check.equal(got.best, want.best, what + " best");
        check.equal(got.row, want.row, what + " row");
        check.equal(got.col, want.col, what + " col");
        check.equal(got.next, want.next, what + " next");
        check.equal(got.ratio, want.ratio, what + " ratio");
        check.equal(got.frac, want.frac, what + " frac");
    }
    check.truth(!run.results.empty(), "no pass results");
}

void test_job_candidates(Check& check)
{
    const JobRun& run = job_run();

    // Four largest per PRN from the called-back results, stable on ties
    std::vector<std::pair<int, int>> want;
    for (int prn : {3, 14}) {
        std::vector<int> order;
        for (size_t i = 0; i < run.passes.size(); i++)
            if (run.passes[i].prn == prn)
                order.push_back(int(i));
        std::stable_sort(order.begin(), order.end(),
                         [&run](int a, int b) { return run.results[a].best > run.results[b].best; });
        for (size_t r = 0; r < order.size() && r < 4; r++)
            want.push_back({order[r], int(r)});
    }
    check.equal(int64_t(run.result.candidates.size()), int64_t(want.size()), "candidates");

    std::vector<uint16_t> records;
    uint16_t sequence = 100;
    for (size_t i = 0; i < std::min(want.size(), run.result.candidates.size()); i++) {
        const acq::Candidate& c = run.result.candidates[i];
        const acq::PassResult& pass = run.results[want[i].first];
        std::string what = "candidate " + str(int64_t(i));
        check.equal(c.pass.index, want[i].first, what + " pass");
        check.equal(c.rank, want[i].second, what + " rank");
        check.equal(c.result.best, pass.best, what + " best");
        check.equal(c.result.row, pass.row, what + " row");
        check.equal(c.result.col, pass.col, what + " col");
        check.equal(c.result.frac, pass.frac, what + " frac");
        std::vector<uint16_t> words = acq::encode_candidate(c, sequence++, 0x21, 1);
        records.insert(records.end(), words.begin(), words.end());
    }
    std::vector<uint16_t> end = acq::encode_job_end(sequence, 0x21, acq::kStatusDone, uint32_t(run.passes.size()));
    records.insert(records.end(), end.begin(), end.end());
    check.truth(run.result.records == records, "record words differ from the candidates and job end in order");

    // The signal is PRN 14 at -650 Hz, -500 Hz/s and delay 100
    for (const acq::Candidate& c : run.result.candidates) {
        if (c.pass.prn != 14 || c.rank != 0)
            continue;
        check.equal(c.pass.rate, 1, "PRN 14 best rate entry");
        check.equal(c.result.row, 100, "PRN 14 delay cell");
        check.near(acq::candidate_doppler_hz(c.pass.freq_lane0, c.result.col, c.result.frac), -650.0, 12.5,
                   "PRN 14 reported Doppler");
    }
}

void test_pass_grid(Check& check)
{
    // Sums of one rate pass rebuilt from lane_segment, with the update rule and lane values applied here
    const JobRun& run = job_run();
    if (run.rate_grid.empty()) {
        check.fail("rate pass of PRN 14 not called back");
        return;
    }
    const acq::RateEntry& entry = run.job.rates[1];
    acq::Block spectrum = acq::replica_spectrum(14, run.job.rscale);
    acq::Scaling scaling;
    scaling.fscale = run.job.fscale;
    scaling.iscale = run.job.iscale;
    scaling.mshift = run.job.mshift;
    std::vector<int64_t> grid(acq::kRows * acq::kColumns, 0);
    for (int lane = 0; lane < 2; lane++) {
        acq::LaneParams params;
        params.freq = acq::wrap(entry.f0 + lane * acq::kCoarseStep, 48);
        params.chirp = entry.chirp;
        params.sigma = entry.sig0 + lane * run.job.sig_lane;
        params.alpha = entry.alpha0 + lane * run.job.alpha_lane;
        params.beta = entry.beta;
        params.kcol = entry.kcol;
        for (int m = 0; m < acq::kSegments; m++) {
            for (const acq::Update& u : acq::lane_segment(run.snap, params, lane, m, spectrum, scaling)) {
                int64_t power = int64_t(u.re) * u.re + int64_t(u.im) * u.im;
                int64_t update = std::min<int64_t>(8191, spec::round_shift(power, run.job.pshift));
                int64_t& cell = grid[u.row * acq::kColumns + u.col];
                cell = std::min<int64_t>(262143, cell + update);
            }
        }
    }
    int differ = 0;
    for (size_t i = 0; i < grid.size(); i++) {
        if (grid[i] != int64_t(run.rate_grid[i])) {
            if (differ == 0)
                check.fail("row " + str(int64_t(i / 32)) + " col " + str(int64_t(i % 32)) + ": model " +
                           str(run.rate_grid[i]) + ", expected " + str(grid[i]));
            differ++;
        }
    }
    check.equal(differ, 0, "cells differing");
    check.truth(entry.kcol != 0 && entry.beta != 0 && entry.chirp != 0, "rate entry without a track");
}

// One pass with a jerk entry, rebuilt from lane_segment with each segment's chirp and column offset
void test_jerk_pass(Check& check)
{
    std::vector<spec::Satellite> sats(1);
    sats[0].prn = 9;
    sats[0].delay = 611;
    sats[0].doppler = -2503;
    sats[0].rate = 1500;
    sats[0].jerk = 3000;
    sats[0].amplitude = 2;
    acq::Snapshot snap = spec::synthesize(sats, 16.0, 17);

    acq::JobConfig job;
    job.prn_mask = 1u << 8;
    job.rates.push_back(acq::make_rate_entry(1500, 3000, -2550, -2450));
    acq::set_default_offsets(job);
    job.pshift = 10;
    const acq::RateEntry& entry = job.rates[0];
    check.truth(entry.jchirp != 0 && entry.kjerk != 0, "entry without a jerk");

    std::vector<uint32_t> grid;
    acq::PassInfo info;
    acq::JobResult result = acq::run_job(job, snap, [&](const acq::PassInfo& pass, const uint32_t* cells,
                                                        const acq::PassResult&) {
        info = pass;
        grid.assign(cells, cells + acq::kRows * acq::kColumns);
    });
    check.equal(result.status, acq::kStatusDone, "status");
    check.equal(result.passes, 1, "passes");
    check.equal(info.dmax, 5, "dmax");
    check.equal(info.dmin, -6, "dmin");

    acq::Block spectrum = acq::replica_spectrum(9, job.rscale);
    acq::Scaling scaling;
    scaling.fscale = job.fscale;
    scaling.iscale = job.iscale;
    scaling.mshift = job.mshift;
    std::vector<int64_t> want(acq::kRows * acq::kColumns, 0);
    for (int lane = 0; lane < 2; lane++) {
        acq::LaneParams params = acq::lane_params(entry, 0, lane, job);
        check.equal(params.jchirp, entry.jchirp, "lane " + str(lane) + " JCHIRP");
        check.equal(params.kjerk, entry.kjerk, "lane " + str(lane) + " KJERK");
        for (int m = 0; m < acq::kSegments; m++) {
            for (const acq::Update& u : acq::lane_segment(snap, params, lane, m, spectrum, scaling)) {
                int64_t power = int64_t(u.re) * u.re + int64_t(u.im) * u.im;
                int64_t update = std::min<int64_t>(8191, spec::round_shift(power, job.pshift));
                int64_t& cell = want[u.row * acq::kColumns + u.col];
                cell = std::min<int64_t>(262143, cell + update);
            }
        }
    }
    int differ = 0;
    for (size_t i = 0; i < want.size() && grid.size() == want.size(); i++)
        differ += want[i] != int64_t(grid[i]);
    check.truth(grid.size() == want.size(), "pass not called back");
    check.equal(differ, 0, "cells differing from the lane segments");

    if (result.candidates.empty()) {
        check.fail("no candidate");
        return;
    }
    const acq::Candidate& top = result.candidates[0];
    check.equal(top.result.row, 611, "delay cell");
    check.near(acq::candidate_doppler_hz(top.pass.freq_lane0, top.result.col, top.result.frac) -
                   acq::track_offset_hz(entry),
               -2503.0, 12.5, "reported Doppler less the track offset");
}

// Records, grids and the float twin's result of a job without a jerk, as the model gave them before
// the jerk term was added. Any change to a J = 0 result shows here.
void test_zero_jerk_results(Check& check)
{
    const JobRun& run = job_run();
    char text[40];
    uint64_t records = fnv1a(0xCBF29CE484222325ull, run.result.records.data(), 2 * run.result.records.size());
    std::snprintf(text, sizeof text, "0x%016llx", static_cast<unsigned long long>(records));
    check.truth(records == 0x02de28e282e438cbull, std::string("record hash ") + text);
    std::snprintf(text, sizeof text, "0x%016llx", static_cast<unsigned long long>(run.grid_hash));
    check.truth(run.grid_hash == 0xd597c3f566af2b9cull, std::string("grid hash ") + text);
    check.equal(int64_t(run.result.records.size()), 78, "record words");

    acq::JobConfig one = run.job;
    one.prn_mask = 1u << 13;
    one.rates.erase(one.rates.begin());
    std::vector<acq::FloatCandidate> twin = acq::run_job_float(one, run.snap);
    if (twin.size() != 1) {
        check.fail("float twin candidates: " + str(int64_t(twin.size())));
        return;
    }
    check.equal(twin[0].result.row, 100, "float twin row");
    check.equal(twin[0].result.col, 11, "float twin col");
    check.near(twin[0].result.best / 1.3434323204979462e+17, 1.0, 1e-12, "float twin best, relative");
    check.near(twin[0].result.next / 2468529856316154.5, 1.0, 1e-12, "float twin next, relative");
    check.near(twin[0].result.frac, -0.016894523314658703, 1e-12, "float twin frac");
}

void test_case_file_jerk(Check& check)
{
    acq::CaseFile file = acq::default_case();
    acq::parse_case_line(file, "rate 500 -1000 1000", "line 1");
    acq::parse_case_line(file, "rate 500 -1000 1000 jerk=-2000  # with a jerk", "line 2");
    acq::parse_case_line(file, "rate_entry 3 100 200 -5 6 7 8 9 10 11", "line 3");
    acq::parse_case_line(file, "rate_entry 3 100 200 -5 6 7 8 9 10 11 -171799 0x42", "line 4");
    acq::parse_case_line(file, "signal prn=4 delay=5 doppler=6 rate=7 jerk=8 event_time=-0.05 event_duration=0.1 "
                               "event_rate=-300",
                         "line 5");
    if (file.job.rates.size() != 4 || file.signal.signals.size() != 1) {
        check.fail("lines not taken");
        return;
    }
    acq::RateEntry with_jerk = acq::make_rate_entry(500, -2000, -1000, 1000);
    check.equal(file.job.rates[0].kjerk, 0, "rate without jerk: KJERK");
    check.equal(file.job.rates[1].jchirp, with_jerk.jchirp, "rate with jerk: JCHIRP");
    check.equal(file.job.rates[1].kjerk, with_jerk.kjerk, "rate with jerk: KJERK");
    check.equal(file.job.rates[1].nwin, with_jerk.nwin, "rate with jerk: NWIN");
    check.equal(file.job.rates[2].kcol, 11, "rate_entry KCOL");
    check.equal(file.job.rates[2].jchirp, 0, "rate_entry without JCHIRP");
    check.equal(file.job.rates[2].kjerk, 0, "rate_entry without KJERK");
    check.equal(file.job.rates[3].jchirp, -171799, "rate_entry JCHIRP");
    check.equal(file.job.rates[3].kjerk, 0x42, "rate_entry KJERK");
    const acq::SignalSpec& s = file.signal.signals[0];
    check.near(s.jerk, 8, 0, "signal jerk");
    check.near(s.event_time, -0.05, 0, "signal event_time");
    check.near(s.event_duration, 0.1, 0, "signal event_duration");
    check.near(s.event_rate, -300, 0, "signal event_rate");

    const char* bad[] = {"rate 500 -1000 1000 2000", "rate 500 -1000 1000 jerk=", "rate 500 -1000 1000 jerk=1 x",
                         "rate_entry 3 100 200 -5 6 7 8 9 10 11 5", "rate_entry 3 100 200 -5 6 7 8 9 10 11 5 6 7",
                         "signal prn=4 event_duration=-1", "signal prn=4 event_start=1"};
    for (const char* line : bad) {
        bool thrown = false;
        try {
            acq::CaseFile scratch = acq::default_case();
            acq::parse_case_line(scratch, line, "bad line");
        } catch (const std::runtime_error&) {
            thrown = true;
        }
        check.truth(thrown, std::string("accepted '") + line + "'");
    }
}

// Samples of two snapshots that differ, and by how much at most
struct Difference {
    int samples = 0;
    int largest = 0;
};

Difference compare_snapshots(const acq::Snapshot& a, const acq::Snapshot& b)
{
    Difference d;
    for (size_t n = 0; n < a.size() && n < b.size(); n++) {
        int step = std::max(std::abs(a[n].i - b[n].i), std::abs(a[n].q - b[n].q));
        d.samples += step != 0;
        d.largest = std::max(d.largest, step);
    }
    return d;
}

void test_signal_event(Check& check)
{
    acq::SignalConfig config;
    config.noise_sigma = 0;
    acq::SignalSpec s;
    s.prn = 21;
    s.delay = 377.25;
    s.doppler = 3210;
    s.rate = -400;
    s.amplitude = 50;
    s.jerk = 900;
    config.signals.push_back(s);
    acq::Snapshot plain = acq::generate_snapshot(config);

    // Starting after the snapshot's end, or with no duration, an event changes nothing
    for (double start : {0.1, 0.5}) {
        config.signals[0].event_time = start;
        config.signals[0].event_duration = 0.05;
        config.signals[0].event_rate = 5000;
        check.equal(compare_snapshots(acq::generate_snapshot(config), plain).samples, 0,
                    "event from " + std::to_string(start) + " s, samples changed");
    }
    config.signals[0].event_time = -0.05;
    config.signals[0].event_duration = 0;
    check.equal(compare_snapshots(acq::generate_snapshot(config), plain).samples, 0,
                "event of no duration, samples changed");

    // Ended before the snapshot, it is a constant rate change with the epoch's Doppler and phase kept
    config.signals[0].event_time = -1.0;
    config.signals[0].event_duration = 0.5;
    config.signals[0].event_rate = 700;
    acq::Snapshot before = acq::generate_snapshot(config);
    acq::SignalConfig shifted = config;
    shifted.signals[0].event_duration = 0;
    shifted.signals[0].rate = -400 + 700;
    Difference d = compare_snapshots(before, acq::generate_snapshot(shifted));
    check.truth(d.samples <= 4 && d.largest <= 1,
                "event before the snapshot against rate + 700 Hz/s: " + str(d.samples) + " samples differ, by up to " +
                    str(d.largest));

    // Inside the snapshot, against the direct synthesis of the same ramp
    const double windows[][3] = {{-0.05, 0.1, -3000}, {0.02, 0.03, 2500}, {-0.2, 0.15, 1000}, {-0.09, 0.3, -800}};
    for (const auto& w : windows) {
        config.signals[0].event_time = w[0];
        config.signals[0].event_duration = w[1];
        config.signals[0].event_rate = w[2];
        std::vector<spec::Satellite> sats(1);
        sats[0].prn = 21;
        sats[0].delay = 377.25;
        sats[0].doppler = 3210;
        sats[0].rate = -400;
        sats[0].amplitude = 50;
        sats[0].jerk = 900;
        sats[0].event_time = w[0];
        sats[0].event_duration = w[1];
        sats[0].event_rate = w[2];
        Difference e = compare_snapshots(acq::generate_snapshot(config), spec::synthesize(sats, 0.0, 1));
        check.truth(e.samples <= 4 && e.largest <= 1,
                    "event from " + std::to_string(w[0]) + " s: " + str(e.samples) + " samples differ from the direct "
                    "synthesis, by up to " + str(e.largest));
    }
}

void test_end_to_end_static(Check& check)
{
    // Window 0 puts column 7 on the span start, so the truth sits on the centre of column 11
    run_end_to_end(check, 5, 731, 1337.0, 0.0, 11);
}

void test_end_to_end_rate(Check& check)
{
    // At 750 Hz/s the walk is 3 columns, column 10 is the span start and the truth is column 14
    run_end_to_end(check, 23, 1900, -12345.0, 750.0, 14);
}

void test_code_doppler_sign(Check& check)
{
    // At +-45 kHz the code walks about 5.6 samples between the reference epoch and either end, so a
    // track with the wrong sign of ALPHA spreads the peak over some 20 rows.
    for (double doppler : {45012.5, -44987.5}) {
        std::vector<spec::Satellite> sats(1);
        sats[0].prn = 27;
        sats[0].delay = 1000;
        sats[0].doppler = doppler;
        sats[0].amplitude = 2;
        acq::Snapshot snap = spec::synthesize(sats, 16.0, 13);

        acq::JobConfig job;
        job.prn_mask = 1u << 26;
        job.rates.push_back(acq::make_rate_entry(0, doppler - 100.0, doppler + 100.0));
        acq::set_default_offsets(job);
        job.pshift = 10;
        acq::JobResult right = acq::run_job(job, snap);

        acq::RateEntry& entry = job.rates[0];
        entry.sig0 = -entry.sig0;
        entry.sigstep = -entry.sigstep;
        entry.alpha0 = -entry.alpha0;
        entry.astep = -entry.astep;
        job.sig_lane = -job.sig_lane;
        job.alpha_lane = -job.alpha_lane;
        acq::JobResult wrong = acq::run_job(job, snap);

        std::string what = "Doppler " + std::to_string(doppler);
        if (right.candidates.empty() || wrong.candidates.empty()) {
            check.fail(what + ": no candidate");
            continue;
        }
        const acq::PassResult& peak = right.candidates[0].result;
        check.equal(peak.row, 1000, what + " delay cell");
        check.equal(peak.col, 11, what + " Doppler cell");
        check.truth(peak.best > 2 * wrong.candidates[0].result.best,
                    what + ": best " + str(peak.best) + " against " + str(wrong.candidates[0].result.best) +
                        " with the sign of ALPHA flipped");
    }
}

// Jerk signs against the synthesized signal, noise-free so that small power differences are
// deterministic
acq::Snapshot jerk_snapshot(double doppler, double rate, double jerk)
{
    std::vector<spec::Satellite> sats(1);
    sats[0].prn = 7;
    sats[0].delay = 1234.3;
    sats[0].doppler = doppler;
    sats[0].rate = rate;
    sats[0].jerk = jerk;
    sats[0].amplitude = 3;
    return spec::synthesize(sats, 0.0, 1);
}

acq::JobConfig jerk_job(const acq::RateEntry& entry)
{
    acq::JobConfig job;
    job.prn_mask = 1u << 6;
    job.rates.push_back(entry);
    acq::set_default_offsets(job);
    job.pshift = 10;
    return job;
}

// Residual chirp in Hz/s of one segment after the dechirp, from the quadratic term of the block
// correlations' phase at the strongest delay. The lane is centred on the segment's frequency.
double residual_chirp(const acq::Snapshot& snap, const acq::RateEntry& entry, double segment_hz, int m)
{
    acq::JobConfig job = jerk_job(entry);
    acq::LaneParams lane = acq::lane_params(entry, 0, 0, job);
    lane.freq = acq::hz_to_nco(segment_hz);
    acq::Scaling scaling;
    std::vector<acq::Iq> corr;
    acq::lane_correlate(snap, lane, m, acq::replica_spectrum(7, job.rscale), scaling, corr);

    int best = 0;
    double largest = -1;
    for (int d = 0; d < acq::kBlock; d++) {
        double sum = 0;
        for (int j = 0; j < 10; j++)
            sum += std::hypot(corr[j * acq::kBlock + d].re, corr[j * acq::kBlock + d].im);
        if (sum > largest) {
            largest = sum;
            best = d;
        }
    }
    double phase[10];
    for (int j = 0; j < 10; j++) {
        const acq::Iq& c = corr[j * acq::kBlock + best];
        phase[j] = std::atan2(c.im, c.re);
        if (j > 0)
            phase[j] = phase[j - 1] + std::remainder(phase[j] - phase[j - 1], 2 * M_PI);
    }

    // Least squares over x = j - 4.5 ms, whose odd sums vanish: phase = c0 + c1 x + pi a x^2
    double sx2 = 0, sx4 = 0, sy = 0, sx2y = 0;
    for (int j = 0; j < 10; j++) {
        double x = j - 4.5;
        sx2 += x * x;
        sx4 += x * x * x * x;
        sy += phase[j];
        sx2y += x * x * phase[j];
    }
    double curvature = (10 * sx2y - sx2 * sy) / (10 * sx4 - sx2 * sx2);
    return curvature / (M_PI * 1e-6);
}

void test_jerk_signs(Check& check)
{
    // The entry with the signal's jerk beats the one with the opposite jerk, at both signs and a
    // nonzero rate, and finds it at its delay and Doppler
    const double cases[][3] = {{1003.0, 500.0, 2000.0}, {-12347.0, -500.0, -2000.0}, {20003.0, -700.0, 2000.0}};
    for (const auto& c : cases) {
        acq::Snapshot snap = jerk_snapshot(c[0], c[1], c[2]);
        std::string what = "a " + str(int64_t(c[1])) + " J " + str(int64_t(c[2]));
        acq::RateEntry right = acq::make_rate_entry(c[1], c[2], c[0] - 50, c[0] + 50);
        acq::RateEntry wrong = acq::make_rate_entry(c[1], -c[2], c[0] - 50, c[0] + 50);
        acq::JobResult found = acq::run_job(jerk_job(right), snap);
        acq::JobResult other = acq::run_job(jerk_job(wrong), snap);
        if (found.candidates.empty() || other.candidates.empty()) {
            check.fail(what + ": no candidate");
            continue;
        }
        const acq::Candidate& top = found.candidates[0];
        check.truth(top.result.best > other.candidates[0].result.best,
                    what + ": best " + str(top.result.best) + " with the signal's jerk, " +
                        str(other.candidates[0].result.best) + " with the opposite one");
        check.equal(top.result.row, 1234, what + " delay cell");
        double reported = acq::candidate_doppler_hz(top.pass.freq_lane0, top.result.col, top.result.frac);
        check.near(reported - acq::track_offset_hz(right), c[0], 12.5,
                   what + " reported Doppler less the track offset");
    }

    // JCHIRP: after the dechirp the outermost segments keep no chirp, where the negated JCHIRP
    // leaves twice the jerk's rate change. J is large so that the residual stands out.
    for (double sign : {1.0, -1.0}) {
        double rate = 250 * sign, jerk = 30000 * sign;
        acq::Snapshot snap = jerk_snapshot(1003.0, rate, jerk);
        acq::RateEntry entry = acq::make_rate_entry(rate, jerk, 953, 1053);
        acq::RateEntry negated = entry;
        negated.jchirp = -entry.jchirp;
        for (int m : {0, 19}) {
            double dt = -(19 - 2 * m) * 5e-3;
            double segment_hz = 1003.0 + rate * dt + jerk * dt * dt / 2;
            double change = jerk * dt;
            std::string what = "J " + str(int64_t(jerk)) + " segment " + str(m);
            double kept = residual_chirp(snap, entry, segment_hz, m);
            double doubled = residual_chirp(snap, negated, segment_hz, m);
            check.near(kept, 0.0, 0.25 * std::fabs(change), what + " residual chirp, Hz/s");
            check.near(doubled, 2 * change, 0.25 * std::fabs(change),
                       what + " residual chirp with JCHIRP negated, Hz/s");
        }
    }
}

// The float twin dechirps each segment with its exact chirp, so the right JCHIRP beats none, which
// beats the negated one, and the twin's peak sits where the bit-exact one does
void test_float_twin_jerk(Check& check)
{
    acq::Snapshot snap = jerk_snapshot(1003.0, 0.0, 30000.0);
    acq::RateEntry entry = acq::make_rate_entry(0.0, 30000.0, 953, 1053);
    double best[3] = {0, 0, 0};
    for (int variant = 0; variant < 3; variant++) {
        acq::RateEntry e = entry;
        e.jchirp = variant == 0 ? entry.jchirp : (variant == 1 ? 0 : -entry.jchirp);
        std::vector<acq::FloatCandidate> twin = acq::run_job_float(jerk_job(e), snap);
        if (twin.empty()) {
            check.fail("float twin: no candidate");
            return;
        }
        best[variant] = twin[0].result.best;
        if (variant == 0) {
            acq::JobResult exact = acq::run_job(jerk_job(e), snap);
            check.equal(twin[0].result.row, exact.candidates.at(0).result.row, "float twin row");
            check.equal(twin[0].result.col, exact.candidates.at(0).result.col, "float twin col");
            check.equal(twin[0].pass.dmax * 100 + twin[0].pass.dmin, exact.candidates.at(0).pass.dmax * 100 +
                            exact.candidates.at(0).pass.dmin, "float twin dmax and dmin");
            double reported =
                acq::nco_to_hz(twin[0].pass.freq_lane0) + (twin[0].result.col - 10.5 + twin[0].result.frac) * 25.0;
            check.near(reported - acq::track_offset_hz(e), 1003.0, 12.5, "float twin Doppler less the track offset");
        }
    }
    check.truth(best[0] > best[1] && best[1] > best[2],
                "float twin best " + std::to_string(best[0]) + " with JCHIRP, " + std::to_string(best[1]) +
                    " without, " + std::to_string(best[2]) + " negated");
}

// Snapshot files go next to the test program
std::string scratch_folder = ".";

void test_snapshot_file(Check& check)
{
    acq::Snapshot snap = random_snapshot(83, 128);
    snap[0].i = -128;
    snap[0].q = 127;
    std::string path = scratch_folder + "/snapshot_test.bin";
    acq::write_snapshot(path, snap);

    std::FILE* file = std::fopen(path.c_str(), "rb");
    if (!file) {
        check.fail("cannot open " + path);
        return;
    }
    std::vector<unsigned char> bytes(2 * acq::kSnapshotSamples + 1);
    size_t length = std::fread(bytes.data(), 1, bytes.size(), file);
    std::fclose(file);
    check.equal(int64_t(length), 2 * acq::kSnapshotSamples, "file length");
    int differ = 0;
    for (size_t n = 0; n < snap.size() && 2 * n + 1 < length; n++)
        differ += (bytes[2 * n] != (unsigned char)snap[n].i || bytes[2 * n + 1] != (unsigned char)snap[n].q);
    check.equal(differ, 0, "samples not stored as I then Q bytes in sample order");
    check.equal(bytes[0], 0x80, "first byte");
    check.equal(bytes[1], 0x7F, "second byte");

    acq::Snapshot back = acq::read_snapshot(path);
    check.equal(int64_t(back.size()), acq::kSnapshotSamples, "samples read back");
    differ = 0;
    for (size_t n = 0; n < std::min(back.size(), snap.size()); n++)
        differ += (back[n].i != snap[n].i || back[n].q != snap[n].q);
    check.equal(differ, 0, "samples read back differing");

    file = std::fopen(path.c_str(), "wb");
    if (file) {
        std::fwrite(bytes.data(), 1, 1000, file);
        std::fclose(file);
    }
    bool thrown = false;
    try {
        acq::read_snapshot(path);
    } catch (const std::runtime_error&) {
        thrown = true;
    }
    check.truth(thrown, "a 1,000-byte file was read without an error");
    thrown = false;
    try {
        acq::read_snapshot(scratch_folder + "/no_such_snapshot.bin");
    } catch (const std::runtime_error&) {
        thrown = true;
    }
    check.truth(thrown, "a missing file was read without an error");
    std::remove(path.c_str());
}

struct TestCase {
    const char* name;
    void (*run)(Check&);
};

const TestCase kTests[] = {
    {"rnd", test_rnd},
    {"rne", test_rne},
    {"snapshot_file", test_snapshot_file},
    {"sat_usat", test_sat_usat},
    {"wrap", test_wrap},
    {"cmul10", test_cmul10},
    {"ca_first_chips", test_ca_first_chips},
    {"ca_full_code", test_ca_full_code},
    {"ca_balance_period", test_ca_balance_period},
    {"replica_block", test_replica_block},
    {"table_sine_cosine", test_table_sine_cosine},
    {"table_twiddle", test_table_twiddle},
    {"table_rotations", test_table_rotations},
    {"nco_start", test_nco_start},
    {"nco_closed_form", test_nco_closed_form},
    {"mixer_hand", test_mixer_hand},
    {"mixer_exhaustive", test_mixer_exhaustive},
    {"block_start", test_block_start},
    {"mix_segment", test_mix_segment},
    {"fft_random", test_fft_random},
    {"ifft_random", test_ifft_random},
    {"fft_impulse", test_fft_impulse},
    {"fft_constant", test_fft_constant},
    {"fft_bit_reversed", test_fft_bit_reversed},
    {"bitrev11", test_bitrev11},
    {"fft_round_trip", test_round_trip},
    {"replica_spectrum", test_replica_spectrum},
    {"replica_multiply", test_replica_multiply},
    {"corr_round", test_corr_round},
    {"correlation_peak", test_correlation_peak},
    {"segment_stride", test_segment_stride},
    {"segment_permutation", test_segment_permutation},
    {"segment_transpose", test_segment_transpose},
    {"horner_direct", test_horner_direct},
    {"horner_exact", test_horner_exact},
    {"horner_tone", test_horner_tone},
    {"slip", test_slip},
    {"dcol", test_dcol},
    {"dcol_symmetry", test_dcol_symmetry},
    {"dd", test_dd},
    {"column_walk", test_column_walk},
    {"chirp_of_segment", test_chirp_of_segment},
    {"dcol_jerk", test_dcol_jerk},
    {"entry_fits_window", test_entry_fits_window},
    {"track_offset", test_track_offset},
    {"update_value", test_update_value},
    {"cell_accumulate", test_cell_accumulate},
    {"peak_basic", test_peak_basic},
    {"peak_ties", test_peak_ties},
    {"peak_exclusion", test_peak_exclusion},
    {"peak_degenerate", test_peak_degenerate},
    {"peak_columns", test_peak_columns},
    {"candidate_sort", test_sort},
    {"candidate_record", test_candidate_record},
    {"job_end_record", test_job_end_record},
    {"record_checksum", test_checksum},
    {"unit_conversions", test_conversions},
    {"lane_offsets", test_lane_offsets},
    {"lane_params", test_lane_params},
    {"rate_entry_fields", test_rate_entry_fields},
    {"rate_entry_tiling", test_rate_entry_tiling},
    {"rate_entry_jerk", test_rate_entry_jerk},
    {"job_error", test_job_error},
    {"bad_job_record", test_bad_job_record},
    {"lane_correlate", test_lane_correlate},
    {"lane_segment", test_lane_segment},
    {"job_order", test_job_order},
    {"job_peaks", test_job_peaks},
    {"job_candidates", test_job_candidates},
    {"pass_grid", test_pass_grid},
    {"jerk_pass", test_jerk_pass},
    {"zero_jerk_results", test_zero_jerk_results},
    {"case_file_jerk", test_case_file_jerk},
    {"signal_event", test_signal_event},
    {"end_to_end_static", test_end_to_end_static},
    {"end_to_end_rate", test_end_to_end_rate},
    {"code_doppler_sign", test_code_doppler_sign},
    {"jerk_signs", test_jerk_signs},
    {"float_twin_jerk", test_float_twin_jerk},
};

}  // namespace

int main(int argc, char** argv)
{
    bool verbose = false;
    const char* only = nullptr;
    std::string program = argv[0];
    size_t slash = program.find_last_of('/');
    if (slash != std::string::npos)
        scratch_folder = program.substr(0, slash);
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

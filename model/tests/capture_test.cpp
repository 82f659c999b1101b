// Unit tests of the model's capture path against the specification
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <exception>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "acq_capture.h"
#include "acq_model.h"
#include "spec_reference.h"

namespace {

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
            text.precision(10);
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

std::string hex(uint64_t value)
{
    char text[24];
    std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
    return text;
}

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

acq::AdcWord adc_word(int i, int q, int ovr = 0)
{
    acq::AdcWord word;
    word.i = int8_t(i);
    word.q = int8_t(q);
    word.ovr = uint8_t(ovr);
    return word;
}

acq::CaptureConfig capture_config(uint32_t if_freq, int cap_shift)
{
    acq::CaptureConfig config;
    config.if_freq = if_freq;
    config.cap_shift = cap_shift;
    return config;
}

acq::CaptureSample capture_sample(int i, int q, bool ovr)
{
    acq::CaptureSample sample;
    sample.i = int8_t(i);
    sample.q = int8_t(q);
    sample.ovr = ovr;
    return sample;
}

// Plain capture after the specification: phase n IF_FREQ at ADC sample n, taps 1 2 3 4 3 2 1
const int kTaps[7] = {1, 2, 3, 4, 3, 2, 1};

acq::CaptureSample reference_sample(const std::vector<acq::AdcWord>& adc, const acq::CaptureConfig& config, int x)
{
    int64_t re = 0, im = 0;
    bool ovr = false;
    for (int k = 0; k < 7; k++) {
        uint64_t n = 4 * uint64_t(x) + k;
        uint32_t phase = uint32_t(n * config.if_freq);
        spec::Complex mixed = spec::mix(adc[n].i, adc[n].q, uint64_t(phase) << 16);
        re += kTaps[k] * mixed.re;
        im += kTaps[k] * mixed.im;
        ovr = ovr || adc[n].ovr != 0;
    }
    acq::CaptureSample out;
    out.i = int8_t(spec::clamp_signed(spec::round_shift(re, config.cap_shift), 8));
    out.q = int8_t(spec::clamp_signed(spec::round_shift(im, config.cap_shift), 8));
    out.ovr = ovr;
    return out;
}

void compare_samples(Check& check, const std::vector<acq::CaptureSample>& got, const std::vector<acq::AdcWord>& adc,
                     const acq::CaptureConfig& config, int first, int count, const std::string& what)
{
    if (int(got.size()) != count) {
        check.equal(int64_t(got.size()), count, what + ": samples returned");
        return;
    }
    int errors = 0;
    for (int k = 0; k < count; k++) {
        acq::CaptureSample want = reference_sample(adc, config, first + k);
        if (got[k].i != want.i || got[k].q != want.q || got[k].ovr != want.ovr) {
            if (errors == 0)
                check.fail(what + ": sample " + str(first + k) + " model (" + str(got[k].i) + "," + str(got[k].q) +
                           "," + str(got[k].ovr) + "), expected (" + str(want.i) + "," + str(want.q) + "," +
                           str(want.ovr) + ")");
            errors++;
        }
    }
    if (errors > 1)
        check.fail(what + ": " + str(errors) + " of " + str(count) + " samples differ");
}

// Sizes and register defaults
void test_constants(Check& check)
{
    check.equal(acq::kSnapshotAdcSamples, 1638403, "ADC samples per snapshot");
    check.equal(acq::kSnapshotWords, 204800, "words per snapshot");
    check.equal(acq::kSlotWordBase[0], 0, "slot 0 first word");
    check.equal(acq::kSlotWordBase[1], 262144, "slot 1 first word");
    check.equal(acq::kDecimation, 4, "decimation");
    check.equal(acq::kCaptureTaps, 7, "filter taps");
    check.near(acq::kAdcRate, 8.192e6, 0.0, "ADC rate");

    check.near(acq::kNominalIfHz, 2.048e6, 0.0, "nominal IF");

    acq::CaptureConfig config;
    check.equal(config.if_freq, 0, "IF_FREQ reset value");
    check.equal(config.cap_shift, 4, "CAP_SHIFT reset value");

    const struct {
        double hz;
        uint32_t word;
    } words[] = {{2.048e6, 0x40000000u}, {-2.048e6, 0xC0000000u}, {1e6, 524288000u}, {1.0, 524u},
                 {-1.0, 4294966772u}, {1337.0, 700973u}, {8.192e6, 0u}, {0.0, 0u}};
    for (const auto& w : words)
        check.equal(acq::if_freq_word(w.hz), w.word, "IF_FREQ for " + std::to_string(w.hz) + " Hz");
}

void test_mix_hand(Check& check)
{
    struct Case {
        int i, q;
        uint32_t phase;
        int re, im;
    };
    const Case cases[] = {
        {127, -128, 0, 126, -127},
        {-1, 0, 0, -1, 0},
        {0, -1, 0, 0, -1},
        {64, 0, 0, 64, 0},
        {-64, 0, 0, -63, 0},
        {1, 0, 1u << 22, 1, 0},
        {0, 1, 1u << 22, 0, 1},
        {100, -50, 128u << 22, 35, -105},
        {100, -50, (128u << 22) | 0x3FFFFF, 35, -105},
        {-128, -128, 128u << 22, -180, 0},
        {-128, 127, 256u << 22, 126, 127},
        {127, 127, 384u << 22, 0, -179},
        {64, 0, 512u << 22, -63, 0},
        {0, 64, 768u << 22, -63, 0},
        {100, 0, 0xFFFFFFFFu, 99, 1},
    };
    for (const Case& c : cases) {
        acq::Iq out = acq::capture_mix(adc_word(c.i, c.q), c.phase);
        std::string what = "capture_mix(" + str(c.i) + "," + str(c.q) + ", " + hex(c.phase) + ")";
        check.equal(out.re, c.re, what + ".re");
        check.equal(out.im, c.im, what + ".im");
    }

    // The flags do not enter the mixer
    acq::Iq flagged = acq::capture_mix(adc_word(100, -50, 3), 128u << 22);
    check.truth(flagged.re == 35 && flagged.im == -105, "capture_mix depends on the overrange flags");
}

void test_mix_every_phase(Check& check)
{
    Random random(21);
    int errors = 0;
    for (int p = 0; p < 1024; p++) {
        uint32_t phase = (uint32_t(p) << 22) | uint32_t(random.next() & 0x3FFFFF);
        for (int i = -128; i < 128; i++) {
            for (int q = -128; q < 128; q++) {
                acq::Iq got = acq::capture_mix(adc_word(i, q), phase);
                spec::Complex want = spec::mix(i, q, uint64_t(phase) << 16);
                if (got.re != want.re || got.im != want.im) {
                    if (errors == 0)
                        check.fail("capture_mix(" + str(i) + "," + str(q) + ", p=" + str(p) + ") model (" +
                                   str(got.re) + "," + str(got.im) + "), expected (" + str(want.re) + "," +
                                   str(want.im) + ")");
                    errors++;
                }
            }
        }
    }
    check.equal(errors, 0, "mixer outputs differing from the lane mixer's formula");
}

// Unit impulses at IF_FREQ 0 and CAP_SHIFT 0 give the taps themselves
void test_filter_taps(Check& check)
{
    const int response[12][3] = {
        {1, 0, 0}, {2, 0, 0}, {3, 0, 0}, {4, 0, 0}, {3, 1, 0}, {2, 2, 0},
        {1, 3, 0}, {0, 4, 0}, {0, 3, 1}, {0, 2, 2}, {0, 1, 3}, {0, 0, 4},
    };
    acq::CaptureConfig config = capture_config(0, 0);
    for (int n = 0; n < 12; n++) {
        std::vector<acq::AdcWord> adc(15);
        adc[n] = adc_word(1, -1);
        std::vector<acq::CaptureSample> out = acq::capture_samples(adc, config, 0, 3);
        if (out.size() != 3) {
            check.equal(int64_t(out.size()), 3, "samples returned");
            return;
        }
        for (int x = 0; x < 3; x++) {
            std::string what = "impulse at ADC sample " + str(n) + ", snapshot sample " + str(x);
            check.equal(out[x].i, response[n][x], what + " I");
            check.equal(out[x].q, -response[n][x], what + " Q");
            check.truth(!out[x].ovr, what + ": overrange without a flag");
        }
    }
}

// Rounding ties and saturation of sat8(rnd(sum, CAP_SHIFT))
void test_output_rounding(Check& check)
{
    struct Case {
        int shift;
        int position;                  // ADC sample of the impulse, -1 for a constant input
        int i;
        int want;
    };
    const Case cases[] = {
        {4, 0, 8, 1},     {4, 0, -8, 0},    {4, 0, 24, 2},     {4, 0, -24, -1},
        {4, 3, 64, 16},   {4, 3, -64, -16}, {4, -1, 64, 64},   {4, -1, 7, 7},
        {4, -1, 127, 126}, {4, -1, -128, -127},
        {0, 3, 64, 127},  {0, 3, -64, -128}, {0, -1, 7, 112},  {0, -1, 8, 127},
        {0, -1, -8, -128}, {0, -1, 127, 127}, {0, -1, -128, -128},
        {3, -1, 8, 16},   {3, -1, 127, 127}, {3, -1, -128, -128},
        {15, 3, 64, 0},   {15, -1, 127, 0},  {15, -1, -128, 0}, {15, -1, 64, 0},
    };
    for (const Case& c : cases) {
        std::vector<acq::AdcWord> adc(7);
        for (int n = 0; n < 7; n++)
            if (c.position < 0 || n == c.position)
                adc[n] = adc_word(c.i, c.i);
        std::vector<acq::CaptureSample> out = acq::capture_samples(adc, capture_config(0, c.shift), 0, 1);
        std::string what = "CAP_SHIFT " + str(c.shift) + ", I = Q = " + str(c.i) +
                           (c.position < 0 ? std::string(" on every tap") : " at tap " + str(c.position));
        if (out.size() != 1) {
            check.equal(int64_t(out.size()), 1, what + ": samples returned");
            continue;
        }
        check.equal(out[0].i, c.want, what + ", I");
        check.equal(out[0].q, c.want, what + ", Q");
    }
}

// Phase 0 at the snapshot's first ADC sample, not at the first sample of the call
void test_phase_origin(Check& check)
{
    const int want[4][2] = {{1, 0}, {0, -2}, {-3, 0}, {0, 4}};
    for (int n = 0; n < 4; n++) {
        std::vector<acq::AdcWord> adc(7);
        adc[n] = adc_word(1, 0);
        std::vector<acq::CaptureSample> out = acq::capture_samples(adc, capture_config(1u << 30, 0), 0, 1);
        std::string what = "IF_FREQ 2^30, impulse at ADC sample " + str(n);
        if (out.size() != 1) {
            check.equal(int64_t(out.size()), 1, what + ": samples returned");
            continue;
        }
        check.equal(out[0].i, want[n][0], what + ", I");
        check.equal(out[0].q, want[n][1], what + ", Q");
    }

    std::vector<acq::AdcWord> adc(11);
    adc[0] = adc_word(64, 0);
    adc[4] = adc_word(64, 0);
    acq::CaptureConfig eighth = capture_config(1u << 29, 0);
    std::vector<acq::CaptureSample> from_zero = acq::capture_samples(adc, eighth, 0, 1);
    std::vector<acq::CaptureSample> from_one = acq::capture_samples(adc, eighth, 1, 1);
    if (from_zero.size() != 1 || from_one.size() != 1) {
        check.fail("samples returned for one requested");
        return;
    }
    check.equal(from_zero[0].i, 64 + 3 * -63, "IF_FREQ 2^29, sample 0 I");
    check.equal(from_one[0].i, -63, "IF_FREQ 2^29, sample 1 taken alone, I (ADC sample 4 at phase 1/2)");
    check.equal(from_one[0].q, 0, "IF_FREQ 2^29, sample 1 taken alone, Q");
}

// A complex tone at fs/4 is brought to DC by IF_FREQ 2^30 and moved to fs/2 by -2^30
void test_if_direction(Check& check)
{
    const int upper[4][2] = {{64, 0}, {0, 64}, {-64, 0}, {0, -64}};
    struct Case {
        int sign;
        uint32_t if_freq;
        int want;
    };
    const Case cases[] = {{1, 0x40000000u, 64}, {-1, 0xC0000000u, 64}, {1, 0xC0000000u, 1}};
    for (const Case& c : cases) {
        std::vector<acq::AdcWord> adc(4 * 99 + 7);
        for (size_t n = 0; n < adc.size(); n++)
            adc[n] = adc_word(upper[n % 4][0], c.sign * upper[n % 4][1]);
        std::vector<acq::CaptureSample> out = acq::capture_samples(adc, capture_config(c.if_freq, 4), 0, 100);
        std::string what = std::string("tone at ") + (c.sign > 0 ? "+" : "-") + "fs/4, IF_FREQ " + hex(c.if_freq);
        if (out.size() != 100) {
            check.equal(int64_t(out.size()), 100, what + ": samples returned");
            continue;
        }
        int errors = 0;
        for (int x = 0; x < 100; x++)
            errors += out[x].i != c.want || out[x].q != 0;
        if (errors)
            check.fail(what + ": " + str(errors) + " of 100 samples differ from (" + str(c.want) + ", 0), first (" +
                       str(out[0].i) + ", " + str(out[0].q) + ")");
    }
}

void test_against_reference(Check& check)
{
    Random random(5);
    const int shifts[] = {0, 4, 15, 2, 7};
    const int firsts[] = {0, 0, 1, 12345, 300};
    for (int round = 0; round < 5; round++) {
        int first = firsts[round];
        int count = 2000;
        std::vector<acq::AdcWord> adc(4 * size_t(first + count - 1) + 7);
        for (acq::AdcWord& word : adc)
            word = adc_word(int(random.range(-128, 127)), int(random.range(-128, 127)),
                            random.range(0, 99) == 0 ? int(random.range(1, 3)) : 0);
        acq::CaptureConfig config = capture_config(uint32_t(random.next()), shifts[round]);
        compare_samples(check, acq::capture_samples(adc, config, first, count), adc, config, first, count,
                        "random words, IF_FREQ " + hex(config.if_freq) + ", CAP_SHIFT " + str(config.cap_shift) +
                            ", first " + str(first));
    }
}

// Flags of ADC sample n reach snapshot samples x with 4x <= n <= 4x + 6
void test_overrange(Check& check)
{
    struct Case {
        int n;
        int flags;
        bool want[4];
    };
    const Case cases[] = {
        {0, 1, {true, false, false, false}},  {3, 2, {true, false, false, false}},
        {5, 1, {true, true, false, false}},   {6, 3, {true, true, false, false}},
        {7, 2, {false, true, false, false}},  {8, 3, {false, true, true, false}},
        {11, 1, {false, false, true, false}}, {14, 2, {false, false, true, true}},
        {5, 0xFC, {false, false, false, false}},
    };
    for (const Case& c : cases) {
        std::vector<acq::AdcWord> adc(4 * 3 + 7);
        adc[c.n].ovr = uint8_t(c.flags);
        std::vector<acq::CaptureSample> out = acq::capture_samples(adc, capture_config(0, 4), 0, 4);
        if (out.size() != 4) {
            check.equal(int64_t(out.size()), 4, "samples returned");
            continue;
        }
        for (int x = 0; x < 4; x++) {
            std::string what = "flags " + str(c.flags) + " at ADC sample " + str(c.n) + ", snapshot sample " + str(x);
            check.equal(out[x].ovr, c.want[x], what + " overrange");
            check.truth(out[x].i == 0 && out[x].q == 0, what + ": the flags changed the data");
        }
    }
}

void test_word_layout(Check& check)
{
    struct Case {
        int even_i, even_q, even_ovr, odd_i, odd_q, odd_ovr;
        uint64_t word;
    };
    const Case cases[] = {
        {-1, 2, 1, 127, -128, 0, 0x1807F02FFull},
        {0, 0, 0, 0, 0, 1, 0x200000000ull},
        {0x12, 0x34, 0, 0x56, 0x78, 0, 0x78563412ull},
        {-128, -1, 1, -1, -128, 1, 0x380FFFF80ull},
    };
    for (const Case& c : cases) {
        uint64_t got = acq::pack_word(capture_sample(c.even_i, c.even_q, c.even_ovr),
                                      capture_sample(c.odd_i, c.odd_q, c.odd_ovr));
        if (got != c.word)
            check.fail("word of (" + str(c.even_i) + "," + str(c.even_q) + "," + str(c.even_ovr) + ") and (" +
                       str(c.odd_i) + "," + str(c.odd_q) + "," + str(c.odd_ovr) + "): model " + hex(got) +
                       ", expected " + hex(c.word));
    }

    Random random(17);
    std::vector<acq::CaptureSample> samples(1000);
    for (acq::CaptureSample& s : samples)
        s = capture_sample(int(random.range(-128, 127)), int(random.range(-128, 127)), random.range(0, 1) != 0);
    std::vector<uint64_t> words = acq::pack_words(samples);
    check.equal(int64_t(words.size()), 500, "words of 1000 samples");
    int errors = 0;
    for (size_t w = 0; w < words.size() && w < 500; w++) {
        const acq::CaptureSample& even = samples[2 * w];
        const acq::CaptureSample& odd = samples[2 * w + 1];
        uint64_t want = uint64_t(uint8_t(even.i)) | uint64_t(uint8_t(even.q)) << 8 | uint64_t(uint8_t(odd.i)) << 16 |
                        uint64_t(uint8_t(odd.q)) << 24 | uint64_t(even.ovr) << 32 | uint64_t(odd.ovr) << 33;
        if (words[w] != want) {
            if (errors == 0)
                check.fail("word " + str(w) + " model " + hex(words[w]) + ", expected " + hex(want));
            errors++;
        }
        if (words[w] >> 34)
            check.fail("word " + str(w) + " has bits above 33: " + hex(words[w]));
    }

    bool refused = false;
    try {
        acq::pack_words(std::vector<acq::CaptureSample>(999));
    } catch (const std::invalid_argument&) {
        refused = true;
    }
    check.truth(refused, "pack_words accepted 999 samples");

    acq::Snapshot snap = acq::snapshot_from_samples(samples);
    check.equal(int64_t(snap.size()), 1000, "snapshot samples of 1000 capture samples");
    int data_errors = 0;
    for (size_t x = 0; x < snap.size() && x < samples.size(); x++)
        data_errors += snap[x].i != samples[x].i || snap[x].q != samples[x].q;
    check.equal(data_errors, 0, "snapshot samples differing from the capture samples");
}

// 4 (first + count - 1) + 7 ADC samples are needed, and one fewer is an error
void test_short_input(Check& check)
{
    struct Case {
        int first, count;
    };
    const Case cases[] = {{0, 1}, {0, 3}, {10, 5}, {1000, 1}};
    for (const Case& c : cases) {
        size_t needed = 4 * size_t(c.first + c.count - 1) + 7;
        std::string what = "first " + str(c.first) + ", count " + str(c.count);
        std::vector<acq::AdcWord> adc(needed);
        try {
            std::vector<acq::CaptureSample> out = acq::capture_samples(adc, capture_config(0, 4), c.first, c.count);
            check.equal(int64_t(out.size()), c.count, what + ": samples from " + str(int64_t(needed)) + " ADC words");
        } catch (const std::exception& error) {
            check.fail(what + ": " + str(int64_t(needed)) + " ADC words refused: " + error.what());
        }
        adc.pop_back();
        bool refused = false;
        try {
            acq::capture_samples(adc, capture_config(0, 4), c.first, c.count);
        } catch (const std::invalid_argument&) {
            refused = true;
        } catch (const std::exception& error) {
            check.fail(what + ": wrong exception for one ADC word short: " + error.what());
            refused = true;
        }
        check.truth(refused, what + ": " + str(int64_t(needed) - 1) + " ADC words accepted");
    }

    try {
        std::vector<acq::CaptureSample> none = acq::capture_samples({}, capture_config(0, 4), 0, 0);
        check.equal(int64_t(none.size()), 0, "samples for count 0");
    } catch (const std::exception& error) {
        check.fail(std::string("count 0 refused: ") + error.what());
    }

    const struct {
        int first, count, shift;
        const char* what;
    } bad[] = {{0, 1, 16, "CAP_SHIFT 16"}, {0, 1, -1, "CAP_SHIFT -1"}, {-1, 1, 4, "first -1"}, {0, -1, 4, "count -1"}};
    std::vector<acq::AdcWord> adc(100);
    for (const auto& b : bad) {
        bool refused = false;
        try {
            acq::capture_samples(adc, capture_config(0, b.shift), b.first, b.count);
        } catch (const std::invalid_argument&) {
            refused = true;
        }
        check.truth(refused, std::string(b.what) + " accepted");
    }
}

// A whole snapshot takes exactly 1,638,403 ADC samples, and the last one reaches the last word
void test_snapshot_length(Check& check)
{
    std::vector<acq::AdcWord> adc(acq::kSnapshotAdcSamples);
    adc.back() = adc_word(1, -1, 2);
    adc[0] = adc_word(1, 1, 1);
    acq::CaptureConfig config = capture_config(0, 0);
    std::vector<uint64_t> words = acq::capture_words(adc, config);
    check.equal(int64_t(words.size()), acq::kSnapshotWords, "words of a snapshot");
    if (words.size() == size_t(acq::kSnapshotWords)) {
        check.equal(int64_t(words.back()), 0x2FF010000ll, "last word (last ADC sample on the last tap)");
        check.equal(int64_t(words.front()), 0x100000101ll, "first word (first ADC sample on the first tap)");
        int others = 0;
        for (size_t w = 1; w + 1 < words.size(); w++)
            others += words[w] != 0;
        check.equal(others, 0, "nonzero words between the first and the last");
    }

    std::vector<acq::CaptureSample> samples = acq::capture_samples(adc, config);
    check.equal(int64_t(samples.size()), acq::kSnapshotSamples, "samples of a snapshot by default");

    std::vector<acq::AdcWord> longer = adc;
    longer.resize(longer.size() + 5, adc_word(100, 100, 3));
    check.truth(acq::capture_words(longer, config) == words, "ADC words after the snapshot's last changed the words");

    adc.pop_back();
    bool refused = false;
    try {
        acq::capture_words(adc, config);
    } catch (const std::invalid_argument&) {
        refused = true;
    }
    check.truth(refused, "capture_words accepted 1,638,402 ADC samples");
}

void test_stamp(Check& check)
{
    const uint64_t cases[][2] = {
        {0, 0},
        {1638403, 1638403},
        {(uint64_t(1) << 48) - 1, (uint64_t(1) << 48) - 1},
        {uint64_t(1) << 48, 0},
        {(uint64_t(3) << 48) + 12345, 12345},
    };
    for (const auto& c : cases) {
        acq::SlotStamp stamp = acq::stamp_of(c[0]);
        check.equal(int64_t(stamp.count), int64_t(c[1]), "stamp of ADC sample " + hex(c[0]));
        check.truth(stamp.valid, "stamp of ADC sample " + hex(c[0]) + " not valid");
    }
}

bool same_word(const acq::AdcWord& a, const acq::AdcWord& b)
{
    return a.i == b.i && a.q == b.q && a.ovr == b.ovr;
}

// Sample n does not depend on what was generated before it
void test_adc_determinism(Check& check)
{
    acq::AdcSignal signal;
    signal.seed = 99;
    const uint64_t order[] = {1000003, 5, 0, 1638402, 77, 1000000, 5, 3};
    std::vector<acq::AdcWord> single;
    for (uint64_t n : order)
        single.push_back(acq::adc_sample(signal, n));
    check.truth(same_word(single[1], single[6]), "sample 5 changed between two calls");

    std::vector<acq::AdcWord> low = acq::adc_samples(signal, 0, 80);
    std::vector<acq::AdcWord> high = acq::adc_samples(signal, 1000000, 4);
    std::vector<acq::AdcWord> tail = acq::adc_samples(signal, 1638400, 3);
    if (low.size() != 80 || high.size() != 4 || tail.size() != 3) {
        check.fail("adc_samples returned a wrong count");
        return;
    }
    check.truth(same_word(single[0], high[3]), "sample 1,000,003 alone and in a run differ");
    check.truth(same_word(single[1], low[5]), "sample 5 alone and in a run differ");
    check.truth(same_word(single[2], low[0]), "sample 0 alone and in a run differ");
    check.truth(same_word(single[3], tail[2]), "sample 1,638,402 alone and in a run differ");
    check.truth(same_word(single[4], low[77]), "sample 77 alone and in a run differ");
    check.truth(same_word(single[5], high[0]), "sample 1,000,000 alone and in a run differ");
    check.truth(same_word(single[7], low[3]), "sample 3 alone and in a run differ");

    std::vector<acq::AdcWord> backwards;
    for (int n = 79; n >= 0; n--)
        backwards.push_back(acq::adc_sample(signal, uint64_t(n)));
    int errors = 0;
    for (int n = 0; n < 80; n++)
        errors += !same_word(backwards[79 - n], low[n]);
    check.equal(errors, 0, "samples 0 to 79 made backwards differing from a run");

    acq::AdcSignal copy = signal;
    acq::AdcSignal other = signal;
    other.seed = 100;
    std::vector<acq::AdcWord> again = acq::adc_samples(copy, 0, 80);
    std::vector<acq::AdcWord> reseeded = acq::adc_samples(other, 0, 80);
    int same_seed = 0, new_seed = 0;
    for (int n = 0; n < 80 && n < int(again.size()) && n < int(reseeded.size()); n++) {
        same_seed += same_word(again[n], low[n]);
        new_seed += same_word(reseeded[n], low[n]);
    }
    check.equal(same_seed, 80, "samples of the same seed equal");
    check.truth(new_seed < 40, "another seed gives " + str(new_seed) + " of 80 samples unchanged");
}

// Clipped components carry their flag, and a signal in 20 LSB of noise is not clipped
void test_adc_saturation(Check& check)
{
    const int count = 100000;
    acq::AdcSignal loud;
    loud.seed = 3;
    loud.noise_rms = 200.0;
    std::vector<acq::AdcWord> words = acq::adc_samples(loud, 0, count);
    check.equal(int64_t(words.size()), count, "samples returned");
    int flagged[2] = {0, 0}, rails[2][2] = {{0, 0}, {0, 0}}, unclipped_flags = 0, extra_bits = 0;
    for (const acq::AdcWord& w : words) {
        int value[2] = {w.i, w.q};
        for (int c = 0; c < 2; c++) {
            bool flag = (w.ovr >> c) & 1;
            flagged[c] += flag;
            rails[c][0] += value[c] == -128;
            rails[c][1] += value[c] == 127;
            unclipped_flags += flag && value[c] != -128 && value[c] != 127;
        }
        extra_bits += (w.ovr & ~3) != 0;
    }
    check.equal(unclipped_flags, 0, "overrange flags on components inside the 8-bit range");
    check.equal(extra_bits, 0, "overrange flag bits above bit 1");
    // |N(0, 200)| > 127.5 for 52 % of the components
    for (int c = 0; c < 2; c++) {
        std::string name = c ? "Q" : "I";
        check.near(double(flagged[c]) / count, 0.524, 0.03, name + " share flagged at 200 LSB rms");
        check.truth(rails[c][0] > count / 5 && rails[c][1] > count / 5,
                    name + " not clipped on both rails: " + str(rails[c][0]) + " at -128, " + str(rails[c][1]) +
                        " at 127");
    }

    acq::AdcSignal quiet;
    quiet.seed = 4;
    words = acq::adc_samples(quiet, 0, count);
    int quiet_flags = 0;
    double sum[2] = {0, 0}, power[2] = {0, 0};
    for (const acq::AdcWord& w : words) {
        quiet_flags += w.ovr != 0;
        sum[0] += w.i;
        sum[1] += w.q;
        power[0] += double(w.i) * w.i;
        power[1] += double(w.q) * w.q;
    }
    check.equal(quiet_flags, 0, "flagged samples at 20 LSB rms");
    for (int c = 0; c < 2; c++) {
        std::string name = c ? "Q" : "I";
        double mean = sum[c] / count;
        check.near(mean, 0.0, 0.3, name + " mean at 20 LSB rms");
        check.near(std::sqrt(power[c] / count - mean * mean), 20.0, 0.6, name + " rms at noise_rms 20");
    }
}

// Noise-free samples against the stimulus definition. Samples within 1e-6 of a rounding step or a
// chip edge are skipped, because a different but equally exact evaluation may fall on either side.
void test_adc_formula(Check& check)
{
    acq::AdcSignal signal;
    signal.prn = 7;
    signal.if_hz = 2.048e6 + 1000.0;
    signal.rate_hz_per_s = 100.0;
    signal.code_phase_chips = 3.3;
    signal.noise_rms = 0.0;
    signal.amplitude = 100.0;
    signal.nav_data = false;
    check.near(acq::adc_amplitude(signal), 100.0, 0.0, "amplitude set directly");

    std::array<uint8_t, 1023> chips = acq::ca_code(signal.prn);
    Random random(8);
    int errors = 0, compared = 0;
    for (int k = 0; k < 4000; k++) {
        uint64_t n = k < 2000 ? uint64_t(k) : uint64_t(random.range(0, 2 * acq::kSnapshotAdcSamples));
        double t = double(n) / acq::kAdcRate;
        double doppler = signal.if_hz - acq::kNominalIfHz;
        double carrier = signal.if_hz * t + signal.rate_hz_per_s * t * t / 2;
        double code = signal.code_phase_chips +
                      1.023e6 * (t + (doppler * t + signal.rate_hz_per_s * t * t / 2) / acq::kCarrierL1);
        double sign = chips[int64_t(std::floor(code)) % 1023] ? -1.0 : 1.0;
        double angle = 2 * M_PI * (carrier - std::floor(carrier));
        double value[2] = {100 * sign * std::cos(angle), 100 * sign * std::sin(angle)};
        bool edge = std::fabs(code - std::round(code)) < 1e-6;
        for (double v : value)
            edge = edge || std::fabs(v + 0.5 - std::round(v + 0.5)) < 1e-6;
        if (edge)
            continue;
        compared++;
        acq::AdcWord got = acq::adc_sample(signal, n);
        int want_i = int(std::floor(value[0] + 0.5)), want_q = int(std::floor(value[1] + 0.5));
        if (got.i != want_i || got.q != want_q || got.ovr != 0) {
            if (errors == 0)
                check.fail("sample " + str(int64_t(n)) + " model (" + str(got.i) + "," + str(got.q) + "," +
                           str(got.ovr) + "), expected (" + str(want_i) + "," + str(want_q) + ",0)");
            errors++;
        }
    }
    check.equal(errors, 0, "noise-free samples differing from the stimulus formula");
    check.truth(compared > 3900, "only " + str(compared) + " of 4000 samples compared");

    // 45 dB-Hz in 20 LSB: sqrt(2 400 10^4.5 / 8.192e6)
    acq::AdcSignal standard;
    check.near(acq::adc_amplitude(standard), 1.757317, 1e-6, "amplitude at 45 dB-Hz and 20 LSB");

    bool refused = false;
    try {
        acq::AdcSignal wrong;
        wrong.prn = 33;
        acq::adc_sample(wrong, 0);
    } catch (const std::invalid_argument&) {
        refused = true;
    }
    check.truth(refused, "PRN 33 accepted");
}

// Values on and next to the rails: at the start of chip 0 the carrier phases of samples 0 to 3 are
// 0, 1/4, 1/2 and 3/4 cycle, so I and Q see +-A c exactly, and the flag is set only beyond -128..127
void test_adc_rails(Check& check)
{
    const double amplitudes[] = {126.4, 127.0, 127.4, 127.6, 128.0, 128.4, 200.0};
    int sign = acq::ca_code(7)[0] ? -1 : 1;
    for (double amplitude : amplitudes) {
        acq::AdcSignal signal;
        signal.prn = 7;
        signal.noise_rms = 0.0;
        signal.amplitude = amplitude;
        signal.nav_data = false;
        for (int n = 0; n < 4; n++) {
            double v = (n < 2 ? 1 : -1) * sign * amplitude;
            int want = int(std::max(-128.0, std::min(127.0, std::floor(v + 0.5))));
            bool flag = v < -128 || v > 127;
            acq::AdcWord got = acq::adc_sample(signal, uint64_t(n));
            int value = n % 2 ? got.q : got.i;
            int other = n % 2 ? got.i : got.q;
            std::string what = "amplitude " + std::to_string(amplitude) + ", sample " + str(n);
            check.equal(value, want, what + (n % 2 ? " Q" : " I"));
            check.equal(other, 0, what + (n % 2 ? " I" : " Q"));
            check.equal(got.ovr, flag ? (n % 2 ? 2 : 1) : 0, what + " overrange bits");
        }
    }
}

// A satellite captured from ADC sample `start` after the adc reset and searched by the model's job. The
// expected Doppler and delay cell follow from the stimulus definition at the reference epoch, the ADC
// time of snapshot sample 204,800, whose taps are centred on ADC sample start + 819,203.
void run_capture_search(Check& check, const std::string& name, const acq::AdcSignal& signal, uint64_t start)
{
    std::vector<acq::AdcWord> adc = acq::adc_samples(signal, start, acq::kSnapshotAdcSamples);
    if (adc.size() != size_t(acq::kSnapshotAdcSamples)) {
        check.equal(int64_t(adc.size()), acq::kSnapshotAdcSamples, name + ": ADC samples returned");
        return;
    }
    acq::CaptureConfig config = capture_config(1u << 30, 4);
    std::vector<acq::CaptureSample> samples = acq::capture_samples(adc, config);
    if (samples.size() != size_t(acq::kSnapshotSamples)) {
        check.equal(int64_t(samples.size()), acq::kSnapshotSamples, name + ": snapshot samples");
        return;
    }
    std::vector<acq::CaptureSample> head(samples.begin(), samples.begin() + 64);
    std::vector<acq::CaptureSample> tail(samples.end() - 64, samples.end());
    compare_samples(check, head, adc, config, 0, 64, name + ": first samples of the snapshot");
    compare_samples(check, tail, adc, config, acq::kSnapshotSamples - 64, 64, name + ": last samples of the snapshot");
    std::vector<uint64_t> words = acq::capture_words(adc, config);
    check.truth(words == acq::pack_words(samples), name + ": capture_words differs from pack_words of capture_samples");

    // Noise of 20 LSB through the taps (sum of squares 44) and CAP_SHIFT 4 is 20 sqrt(44) / 16 = 8.3 LSB
    double power = 0;
    int flagged = 0;
    for (const acq::CaptureSample& s : samples) {
        power += double(s.i) * s.i + double(s.q) * s.q;
        flagged += s.ovr;
    }
    check.near(std::sqrt(power / (2.0 * samples.size())), signal.noise_rms * std::sqrt(44.0) / 16.0, 0.4,
               name + ": snapshot rms per component");
    check.equal(flagged, 0, name + ": overrange flags at 20 LSB rms");

    acq::SlotStamp stamp = acq::stamp_of(start);
    check.truth(stamp.valid && stamp.count == start, name + ": stamp of the first ADC sample");
    double t = double(stamp.count + 4 * 204800 + 3) / acq::kAdcRate;
    double offset = signal.if_hz - acq::kNominalIfHz;
    double doppler = offset + signal.rate_hz_per_s * t;
    double code = signal.code_phase_chips +
                  1.023e6 * (t + (offset * t + signal.rate_hz_per_s * t * t / 2) / acq::kCarrierL1);
    double behind = std::fmod(code, 1023.0) * acq::kSampleRate / (acq::kChipRate * (1 + doppler / acq::kCarrierL1));
    double row = std::fmod(2048.0 - behind, 2048.0);

    acq::JobConfig job;
    job.job_id = 3;
    job.prn_mask = 1u << (signal.prn - 1);
    job.rates.push_back(acq::make_rate_entry(signal.rate_hz_per_s, doppler - 300.0, doppler + 300.0));
    acq::set_default_offsets(job);
    job.pshift = 10;
    acq::JobResult result = acq::run_job(job, acq::snapshot_from_samples(samples));
    check.equal(result.status, acq::kStatusDone, name + ": job status");
    if (result.candidates.empty()) {
        check.fail(name + ": no candidate");
        return;
    }
    const acq::Candidate& top = result.candidates[0];
    check.equal(top.pass.prn, signal.prn, name + ": candidate PRN");
    check.equal(top.rank, 0, name + ": rank of the first candidate");
    check.near(acq::candidate_doppler_hz(top.pass.freq_lane0, top.result.col, top.result.frac), doppler, 25.0,
               name + ": reported Doppler");
    double miss = std::fabs(top.result.row - row);
    check.near(std::min(miss, 2048.0 - miss), 0.0, 1.0, name + ": delay cell " + str(top.result.row) +
                                                           " against the code start at " + std::to_string(row));
    check.truth(top.result.ratio >= 2 * 256, name + ": ratio " + str(top.result.ratio) + " below 2");
}

// 48 dB-Hz at IF + 1,337 Hz, captured with IF_FREQ 2^30 (2.048 MHz) right after the adc reset. Code
// phase 511.5 chips with the filter's 0.75-sample delay puts the code start near row 1023.
void test_capture_search(Check& check)
{
    acq::AdcSignal signal;
    signal.seed = 11;
    signal.prn = 7;
    signal.if_hz = acq::kNominalIfHz + 1337.0;
    signal.code_phase_chips = 511.5;
    signal.cn0_dbhz = 48.0;
    signal.nav_data = false;
    run_capture_search(check, "static", signal, 0);
}

// Doppler -2,000 Hz at the adc reset and 750 Hz/s, with data bits, captured 0.5 s later: the reference
// epoch is 0.6 s after the reset, where the Doppler is -1,550 Hz
void test_capture_search_rate(Check& check)
{
    acq::AdcSignal signal;
    signal.seed = 12;
    signal.prn = 19;
    signal.if_hz = acq::kNominalIfHz - 2000.0;
    signal.rate_hz_per_s = 750.0;
    signal.code_phase_chips = 511.5;
    signal.cn0_dbhz = 48.0;
    run_capture_search(check, "rate", signal, 4096000);
}

struct TestCase {
    const char* name;
    void (*run)(Check&);
};

const TestCase kTests[] = {
    {"capture_constants", test_constants},
    {"capture_mix_hand", test_mix_hand},
    {"capture_mix_every_phase", test_mix_every_phase},
    {"capture_filter_taps", test_filter_taps},
    {"capture_output_rounding", test_output_rounding},
    {"capture_phase_origin", test_phase_origin},
    {"capture_if_direction", test_if_direction},
    {"capture_against_reference", test_against_reference},
    {"capture_overrange", test_overrange},
    {"capture_word_layout", test_word_layout},
    {"capture_short_input", test_short_input},
    {"capture_snapshot_length", test_snapshot_length},
    {"capture_stamp", test_stamp},
    {"adc_determinism", test_adc_determinism},
    {"adc_saturation", test_adc_saturation},
    {"adc_formula", test_adc_formula},
    {"adc_rails", test_adc_rails},
    {"capture_search", test_capture_search},
    {"capture_search_rate", test_capture_search_rate},
};

}  // namespace

int main(int argc, char** argv)
{
    bool verbose = false;
    const char* only = nullptr;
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

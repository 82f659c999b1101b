// Capture path: IF mixer, decimator, word packing and the ADC stimulus
#include "acq_capture.h"

#include <cmath>
#include <stdexcept>
#include <string>

namespace acq {

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr int kTaps[kCaptureTaps] = {1, 2, 3, 4, 3, 2, 1};
constexpr double kChipsPerDataBit = 1023.0 * 20.0;

// Hash streams of the stimulus
constexpr uint64_t kStreamRadius = 1;
constexpr uint64_t kStreamAngle = 2;
constexpr uint64_t kStreamData = 3;

uint64_t scramble(uint64_t z) {
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ULL;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBULL;
    return z ^ (z >> 31);
}

uint64_t counter_hash(uint64_t seed, uint64_t stream, uint64_t index) {
    uint64_t key = scramble(seed * 0x9E3779B97F4A7C15ULL + stream);
    return scramble(key + index * 0xD1B54A32D192ED03ULL);
}

// Uniform in (0, 1) from the top 53 bits
double open_uniform(uint64_t bits) { return (double(bits >> 11) + 0.5) * 0x1.0p-53; }

// All 32 codes once, because ca_code runs the shift registers on every call
const std::array<uint8_t, 1023>& cached_code(int prn) {
    static const std::vector<std::array<uint8_t, 1023>> codes = [] {
        std::vector<std::array<uint8_t, 1023>> all(32);
        for (int p = 1; p <= 32; ++p)
            all[p - 1] = ca_code(p);
        return all;
    }();
    if (prn < 1 || prn > 32)
        throw std::invalid_argument("PRN " + std::to_string(prn) + " out of range 1..32");
    return codes[prn - 1];
}

int8_t quantize(double value, bool& over) {
    over = value < -128.0 || value > 127.0;
    return int8_t(sat(int64_t(std::floor(value + 0.5)), 8));
}

}  // namespace

Iq capture_mix(const AdcWord& word, uint32_t phase) {
    return mix(Sample{word.i, word.q}, uint64_t(phase) << 16);
}

std::vector<CaptureSample> capture_samples(const std::vector<AdcWord>& adc, const CaptureConfig& config,
                                           int first, int count) {
    if (first < 0 || count < 0)
        throw std::invalid_argument("capture_samples: negative first or count");
    if (config.cap_shift < 0 || config.cap_shift > 15)
        throw std::invalid_argument("capture_samples: CAP_SHIFT " + std::to_string(config.cap_shift) +
                                    " out of range 0..15");
    std::vector<CaptureSample> out;
    if (count == 0)
        return out;

    size_t begin = size_t(kDecimation) * size_t(first);
    size_t end = size_t(kDecimation) * (size_t(first) + size_t(count) - 1) + kCaptureTaps;
    if (adc.size() < end)
        throw std::invalid_argument("capture_samples: " + std::to_string(end) + " ADC words needed, " +
                                    std::to_string(adc.size()) + " given");

    // Mixer, phase 0 at adc[0]
    std::vector<Iq> mixed(end - begin);
    std::vector<uint8_t> over(end - begin);
    uint32_t phase = uint32_t(uint64_t(begin) * config.if_freq);
    for (size_t n = begin; n < end; ++n) {
        mixed[n - begin] = capture_mix(adc[n], phase);
        over[n - begin] = (adc[n].ovr & 3) != 0;
        phase += config.if_freq;
    }

    // Decimator
    out.resize(size_t(count));
    for (int x = 0; x < count; ++x) {
        size_t base = size_t(kDecimation) * size_t(x);
        int64_t re = 0, im = 0;
        bool flag = false;
        for (int k = 0; k < kCaptureTaps; ++k) {
            re += kTaps[k] * int64_t(mixed[base + k].re);
            im += kTaps[k] * int64_t(mixed[base + k].im);
            flag = flag || over[base + k];
        }
        out[x].i = int8_t(sat(rnd(re, config.cap_shift), 8));
        out[x].q = int8_t(sat(rnd(im, config.cap_shift), 8));
        out[x].ovr = flag;
    }
    return out;
}

uint64_t pack_word(const CaptureSample& even, const CaptureSample& odd) {
    return uint64_t(uint8_t(even.i)) | uint64_t(uint8_t(even.q)) << 8 | uint64_t(uint8_t(odd.i)) << 16 |
           uint64_t(uint8_t(odd.q)) << 24 | uint64_t(even.ovr) << 32 | uint64_t(odd.ovr) << 33;
}

std::vector<uint64_t> pack_words(const std::vector<CaptureSample>& samples) {
    if (samples.size() % 2)
        throw std::invalid_argument("pack_words: odd sample count");
    std::vector<uint64_t> words(samples.size() / 2);
    for (size_t w = 0; w < words.size(); ++w)
        words[w] = pack_word(samples[2 * w], samples[2 * w + 1]);
    return words;
}

Snapshot snapshot_from_samples(const std::vector<CaptureSample>& samples) {
    Snapshot snap(samples.size());
    for (size_t x = 0; x < samples.size(); ++x)
        snap[x] = Sample{samples[x].i, samples[x].q};
    return snap;
}

std::vector<uint64_t> capture_words(const std::vector<AdcWord>& adc, const CaptureConfig& config) {
    return pack_words(capture_samples(adc, config, 0, kSnapshotSamples));
}

uint32_t if_freq_word(double hz) {
    double steps = std::floor(hz / kAdcRate * 4294967296.0 + 0.5);
    return uint32_t(uint64_t(int64_t(steps)));
}

double adc_amplitude(const AdcSignal& signal) {
    if (signal.amplitude >= 0)
        return signal.amplitude;
    return signal.noise_rms * std::sqrt(2.0 * std::pow(10.0, signal.cn0_dbhz / 10.0) / kAdcRate);
}

AdcWord adc_sample(const AdcSignal& signal, uint64_t n) {
    const std::array<uint8_t, 1023>& chips = cached_code(signal.prn);
    double t = double(n) / kAdcRate;

    // Carrier and code
    double doppler_cycles = (signal.if_hz - kNominalIfHz) * t + signal.rate_hz_per_s * t * t / 2;
    double carrier = signal.if_hz * t + signal.rate_hz_per_s * t * t / 2;
    double code = signal.code_phase_chips + kChipRate * (t + doppler_cycles / kCarrierL1);
    int64_t chip_count = int64_t(std::floor(code));
    int64_t chip = chip_count % 1023;
    if (chip < 0)
        chip += 1023;
    double value = chips[chip] ? -adc_amplitude(signal) : adc_amplitude(signal);
    if (signal.nav_data) {
        uint64_t bit = uint64_t(int64_t(std::floor(code / kChipsPerDataBit)));
        if (counter_hash(signal.seed, kStreamData, bit) & 1)
            value = -value;
    }
    double angle = 2.0 * kPi * (carrier - std::floor(carrier));
    double re = value * std::cos(angle);
    double im = value * std::sin(angle);

    // Noise
    if (signal.noise_rms > 0) {
        double radius = signal.noise_rms *
                        std::sqrt(-2.0 * std::log(open_uniform(counter_hash(signal.seed, kStreamRadius, n))));
        double theta = 2.0 * kPi * open_uniform(counter_hash(signal.seed, kStreamAngle, n));
        re += radius * std::cos(theta);
        im += radius * std::sin(theta);
    }

    AdcWord word;
    bool over_i = false, over_q = false;
    word.i = quantize(re, over_i);
    word.q = quantize(im, over_q);
    word.ovr = uint8_t(over_i) | uint8_t(over_q) << 1;
    return word;
}

std::vector<AdcWord> adc_samples(const AdcSignal& signal, uint64_t first, size_t count) {
    std::vector<AdcWord> out(count);
    for (size_t k = 0; k < count; ++k)
        out[k] = adc_sample(signal, first + k);
    return out;
}

}  // namespace acq

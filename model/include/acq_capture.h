// Capture path of the reference model: ADC words to snapshot words
#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

#include "acq_model.h"

namespace acq {

// One ADC word as it arrives at the pins
struct AdcWord {
    int8_t i = 0;
    int8_t q = 0;
    uint8_t ovr = 0;                               // bit 0 I overrange, bit 1 Q overrange, 7:2 ignored
};

// Capture settings, taken when the capture is armed
struct CaptureConfig {
    uint32_t if_freq = 0;                          // IF_FREQ, 2^-32 cycle per ADC sample
    int cap_shift = 4;                             // CAP_SHIFT, 0..15
};

constexpr int kDecimation = 4;
constexpr int kCaptureTaps = 7;
constexpr int64_t kSnapshotAdcSamples = int64_t(kDecimation) * kSnapshotSamples + 3;  // 1,638,403
constexpr int kSnapshotWords = kSnapshotSamples / 2;                                    // 204,800
constexpr uint32_t kSlotWordBase[2] = {0, 262144};

// Decimated sample with its overrange flag
struct CaptureSample {
    int8_t i = 0;
    int8_t q = 0;
    bool ovr = false;
};

// IF mixer output (10 bits each) of one ADC word at NCO phase `phase`. ADC
// sample n of a capture has phase n IF_FREQ mod 2^32, and the table index is
// phase[31:22]. Same arithmetic as mix() with the phase in the top 32 of 48 bits.
Iq capture_mix(const AdcWord& word, uint32_t phase);

// Decimated samples x = first .. first + count - 1 of a capture whose ADC
// samples are adc[0], adc[1], ... (adc[0] is the snapshot's first ADC sample,
// NCO phase 0). Sample x is sat8(rnd(sum, cap_shift)) of m[4x] + 2 m[4x+1] +
// 3 m[4x+2] + 4 m[4x+3] + 3 m[4x+4] + 2 m[4x+5] + m[4x+6] for re and im, and
// its flag is the OR of both ADC flags of the same seven words. Needs
// adc.size() >= 4 (first + count - 1) + 7 when count > 0; throws
// std::invalid_argument otherwise, and for a negative first or count or a
// cap_shift outside 0..15
std::vector<CaptureSample> capture_samples(const std::vector<AdcWord>& adc, const CaptureConfig& config,
                                           int first = 0, int count = kSnapshotSamples);

// 36-bit SRAM word of samples 2w and 2w + 1: bits 7:0 I and 15:8 Q of the
// even sample, 23:16 and 31:24 of the odd one, 32 even flag, 33 odd flag,
// 35:34 zero
uint64_t pack_word(const CaptureSample& even, const CaptureSample& odd);
// Samples 2w and 2w + 1 to word w; throws std::invalid_argument on an odd count
std::vector<uint64_t> pack_words(const std::vector<CaptureSample>& samples);

// Snapshot as the lanes read it back (flags dropped), one entry per sample
Snapshot snapshot_from_samples(const std::vector<CaptureSample>& samples);

// Whole capture: the slot's 204,800 words from its first kSnapshotAdcSamples
// ADC words (more are ignored, fewer throw std::invalid_argument)
std::vector<uint64_t> capture_words(const std::vector<AdcWord>& adc, const CaptureConfig& config);

// IF_FREQ for a frequency in Hz, round(hz 2^32 / kAdcRate) mod 2^32
constexpr double kAdcRate = 8.192e6;
uint32_t if_freq_word(double hz);

// Deterministic ADC stimulus: one satellite plus Gaussian noise, made
// sample by sample, so a testbench can make sample n on its own at any time.
// With t = n / kAdcRate and d = if_hz - kNominalIfHz:
//   carrier phase  if_hz t + rate t^2 / 2 cycles (0 at n = 0)
//   code phase     code_phase_chips + 1.023e6 (t + (d t + rate t^2 / 2) / 1575.42e6) chips,
//                  so the code Doppler follows the carrier Doppler d + rate t
//   data bit       bit floor(code phase / 20,460) of a 50 bit/s stream drawn from the seed
//   value          A b c (cos, sin)(2 pi carrier) + sigma (g_i, g_q) for I and Q,
//                  b = +-1 data (+1 without nav_data), c = +1 when chip
//                  ca_code(prn)[floor(code phase) mod 1023] is 0 and -1 when it is 1
// A is the amplitude per component, sqrt(2 sigma^2 10^(cn0_dbhz / 10) / kAdcRate),
// so that C/N0 = A^2 fs / (2 sigma^2) with the complex noise of power 2 sigma^2
// spread over fs = kAdcRate. noise_rms = 0 therefore gives no signal unless
// amplitude is set. g_i and g_q come from a Box-Muller transform of two
// uniforms hashed from (seed, n), with no state between samples. Each
// component is rounded as floor(v + 1/2) and saturated to -128..127, and its
// overrange bit is set when v itself is outside -128..127.
constexpr double kNominalIfHz = 2.048e6;          // IF of a zero-Doppler carrier, IF_FREQ 2^30
struct AdcSignal {
    uint64_t seed = 1;
    int prn = 7;                                   // 1..32
    double if_hz = 2.048e6;                        // carrier at the ADC at n = 0, Doppler included
    double rate_hz_per_s = 0.0;                    // Doppler rate
    double code_phase_chips = 0.0;                 // at sample 0
    double cn0_dbhz = 45.0;
    double noise_rms = 20.0;                       // sigma, LSB per component
    double amplitude = -1.0;                       // A in LSB, replaces the C/N0 rule when >= 0
    bool nav_data = true;                          // 50 bit/s data bits from the seed
};
double adc_amplitude(const AdcSignal& signal);     // A
// Sample n counts from the adc reset; throws std::invalid_argument for a PRN outside 1..32
AdcWord adc_sample(const AdcSignal& signal, uint64_t n);
std::vector<AdcWord> adc_samples(const AdcSignal& signal, uint64_t first, size_t count);

// ADC sample counter and slot stamps
struct SlotStamp {
    uint64_t count = 0;                            // 48 bits, ADC samples since the adc reset
    bool valid = false;
};
// Stamp of a capture whose first ADC sample is sample n after the adc reset
// (the first sample after the reset is n = 0)
inline SlotStamp stamp_of(uint64_t n) { return SlotStamp{n & ((uint64_t(1) << 48) - 1), true}; }

}  // namespace acq

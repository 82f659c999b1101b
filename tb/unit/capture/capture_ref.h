// Capture reference of the unit bench, taken from the reference model
#pragma once
#include <cstdint>
#include <vector>

#include "acq_capture.h"

namespace capref {

struct Sample {
    int i;
    int q;
    int ovr;  // bit 0 I overrange, bit 1 Q overrange
};

// Snapshot words from ADC samples s[first], s[first + 1], ..., with the NCO
// phase 0 at s[first]; empty when s is too short for count words
inline std::vector<uint64_t> words(const std::vector<Sample>& s, size_t first, uint32_t if_freq,
                                   int cap_shift, int count) {
    const size_t needed = 8 * static_cast<size_t>(count) + 3;
    if (first + needed > s.size())
        return {};

    // Pins are 8 and 2 bits wide
    std::vector<acq::AdcWord> adc(needed);
    for (size_t n = 0; n < needed; n++) {
        const Sample& x = s[first + n];
        adc[n].i = static_cast<int8_t>(x.i);
        adc[n].q = static_cast<int8_t>(x.q);
        adc[n].ovr = static_cast<uint8_t>(x.ovr & 3);
    }

    acq::CaptureConfig config;
    config.if_freq = if_freq;
    config.cap_shift = cap_shift;
    return acq::pack_words(acq::capture_samples(adc, config, 0, 2 * count));
}

}  // namespace capref

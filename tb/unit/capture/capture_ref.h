// Bit-exact reference of the capture mixer, decimator and snapshot words
#pragma once
#include <cmath>
#include <cstdint>
#include <vector>

namespace capref {

struct Sample {
    int i;
    int q;
    int ovr;  // bit 0 I overrange, bit 1 Q overrange
};

inline int sat(int value, int bits) {
    const int hi = (1 << (bits - 1)) - 1;
    const int lo = -(1 << (bits - 1));
    return value > hi ? hi : value < lo ? lo : value;
}

// Add half, then floor
inline int rnd(int value, int shift) {
    if (shift == 0)
        return value;
    const int biased = value + (1 << (shift - 1));
    return biased >= 0 ? biased >> shift : -((-biased + (1 << shift) - 1) >> shift);
}

struct Table {
    int cos[1024];
    int sin[1024];
    Table() {
        const double pi = std::acos(-1.0);
        for (int p = 0; p < 1024; p++) {
            cos[p] = static_cast<int>(std::lround(127.0 * std::cos(2.0 * pi * p / 1024.0)));
            sin[p] = static_cast<int>(std::lround(127.0 * std::sin(2.0 * pi * p / 1024.0)));
        }
    }
};

// Snapshot words from ADC samples s[first], s[first + 1], ...: NCO phase 0 at
// the first sample, output x from m[4x] .. m[4x + 6], taps 1 2 3 4 3 2 1.
inline std::vector<uint64_t> words(const std::vector<Sample>& s, size_t first, uint32_t if_freq,
                                   int cap_shift, int count) {
    static const Table table;
    static const int taps[7] = {1, 2, 3, 4, 3, 2, 1};
    const size_t needed = 8 * static_cast<size_t>(count) + 3;
    std::vector<uint64_t> out;
    if (first + needed > s.size())
        return out;

    std::vector<int> mix_re(needed), mix_im(needed), over(needed);
    uint32_t phase = 0;
    for (size_t n = 0; n < needed; n++) {
        const Sample& x = s[first + n];
        const int p = phase >> 22;
        const int c = table.cos[p];
        const int sn = table.sin[p];
        mix_re[n] = sat(rnd(x.i * c + x.q * sn, 7), 10);
        mix_im[n] = sat(rnd(x.q * c - x.i * sn, 7), 10);
        over[n] = x.ovr != 0;
        phase += if_freq;
    }

    for (int w = 0; w < count; w++) {
        uint64_t word = 0;
        for (int half = 0; half < 2; half++) {
            const size_t base = 4 * static_cast<size_t>(2 * w + half);
            int sum_re = 0, sum_im = 0, flag = 0;
            for (int k = 0; k < 7; k++) {
                sum_re += taps[k] * mix_re[base + k];
                sum_im += taps[k] * mix_im[base + k];
                flag |= over[base + k];
            }
            const uint64_t re = static_cast<uint8_t>(sat(rnd(sum_re, cap_shift), 8));
            const uint64_t im = static_cast<uint8_t>(sat(rnd(sum_im, cap_shift), 8));
            word |= (re | (im << 8)) << (16 * half);
            word |= static_cast<uint64_t>(flag) << (32 + half);
        }
        out.push_back(word);
    }
    return out;
}

}  // namespace capref

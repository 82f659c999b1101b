// C/A code generator and replica spectrum
#include "acq_model.h"

#include <stdexcept>

namespace acq {

namespace {

// G2 output taps per PRN, IS-GPS-200 Table 3-Ia
const int kG2Taps[32][2] = {
    {2, 6}, {3, 7}, {4, 8}, {5, 9}, {1, 9}, {2, 10}, {1, 8}, {2, 9},
    {3, 10}, {2, 3}, {3, 4}, {5, 6}, {6, 7}, {7, 8}, {8, 9}, {9, 10},
    {1, 4}, {2, 5}, {3, 6}, {4, 7}, {5, 8}, {6, 9}, {1, 3}, {4, 6},
    {5, 7}, {6, 8}, {7, 9}, {8, 10}, {1, 6}, {2, 7}, {3, 8}, {4, 9},
};

}  // namespace

std::array<uint8_t, 1023> ca_code(int prn) {
    if (prn < 1 || prn > 32)
        throw std::invalid_argument("PRN out of range 1..32");
    int t1 = kG2Taps[prn - 1][0];
    int t2 = kG2Taps[prn - 1][1];

    // stage n of each register is bit n, 1..10
    std::array<uint8_t, 11> g1, g2;
    g1.fill(1);
    g2.fill(1);
    std::array<uint8_t, 1023> chips;
    for (int c = 0; c < 1023; ++c) {
        chips[c] = g1[10] ^ g2[t1] ^ g2[t2];
        uint8_t f1 = g1[3] ^ g1[10];
        uint8_t f2 = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10];
        for (int n = 10; n > 1; --n) {
            g1[n] = g1[n - 1];
            g2[n] = g2[n - 1];
        }
        g1[1] = f1;
        g2[1] = f2;
    }
    return chips;
}

Block replica_block(int prn) {
    std::array<uint8_t, 1023> chips = ca_code(prn);
    Block x;
    for (int n = 0; n < kBlock; ++n)
        x[n] = {chips[n * 1023 / 2048] ? -127 : 127, 0};
    return x;
}

Block replica_spectrum(int prn, uint32_t rscale) {
    Block x = replica_block(prn);
    fft_dif(x, rscale);
    for (Iq& v : x)
        v.im = int32_t(sat(-int64_t(v.im), 10));
    return x;
}

}  // namespace acq

// Mixer, twiddle and fine-Doppler rotation tables
#include "acq_model.h"

#include <cmath>

namespace acq {

namespace {

constexpr double kPi = 3.14159265358979323846;

struct Tables {
    std::array<int, 1024> cos127;
    std::array<int, 1024> sin127;
    std::array<Iq, 1024> twiddle;
    std::array<Iq, 10> rotation;

    Tables() {
        for (int p = 0; p < 1024; ++p) {
            double angle = 2.0 * kPi * p / 1024.0;
            cos127[p] = int(std::lround(127.0 * std::cos(angle)));
            sin127[p] = int(std::lround(127.0 * std::sin(angle)));
        }
        for (int e = 0; e < 1024; ++e) {
            double angle = 2.0 * kPi * e / 2048.0;
            twiddle[e].re = int32_t(std::lround(1024.0 * std::cos(angle)));
            twiddle[e].im = int32_t(std::lround(-1024.0 * std::sin(angle)));
        }
        for (int k = 0; k < 10; ++k) {
            double theta = 2.0 * kPi * (k - 4.5) / 40.0;
            rotation[k].re = int32_t(std::lround(1024.0 * std::cos(theta)));
            rotation[k].im = int32_t(std::lround(1024.0 * std::sin(theta)));
        }
    }
};

const Tables& tables() {
    static const Tables instance;
    return instance;
}

}  // namespace

int cos127(int p) { return tables().cos127[p & 1023]; }
int sin127(int p) { return tables().sin127[p & 1023]; }
Iq twiddle(int e) { return tables().twiddle[e & 1023]; }
Iq horner_rotation(int k) { return tables().rotation[k]; }

}  // namespace acq

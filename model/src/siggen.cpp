// Synthetic GPS C/A snapshots
#include "siggen.h"

#include <cmath>
#include <random>

namespace acq {

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr double kReferenceEpoch = 0.1;

// Carrier phase in cycles that an acceleration event adds at dt from the reference epoch. The
// extra rate ramps from 0 at event_time to event_rate over event_duration, and its frequency and
// phase are integrated from the epoch, so both are 0 there.
double event_phase(const SignalSpec& s, double dt) {
    double ramp = s.event_rate / s.event_duration;
    auto frequency = [&](double t) {
        double x = t - s.event_time;
        if (x <= 0)
            return 0.0;
        if (x < s.event_duration)
            return ramp * x * x / 2;
        return s.event_rate * (x - s.event_duration / 2);
    };
    auto phase = [&](double t) {
        double x = t - s.event_time;
        if (x <= 0)
            return 0.0;
        if (x < s.event_duration)
            return ramp * x * x * x / 6;
        double after = x - s.event_duration;
        return s.event_rate * (s.event_duration * s.event_duration / 6 + s.event_duration * after / 2 +
                               after * after / 2);
    };
    return phase(dt) - phase(0) - frequency(0) * dt;
}

}  // namespace

double signal_amplitude(const SignalSpec& s, const SignalConfig& config) {
    if (s.amplitude >= 0)
        return s.amplitude;
    double sigma = config.noise_reference > 0 ? config.noise_reference : config.noise_sigma;

    // C/N0 = A^2 / N0 with N0 = 2 sigma^2 / fs for complex noise
    return sigma * std::sqrt(2.0 * std::pow(10.0, s.cn0 / 10.0) / kSampleRate);
}

int data_bit(const SignalSpec& s, int64_t code_period) {
    if (s.data_seed == 0)
        return 1;
    int64_t shifted = code_period + s.data_phase;
    int64_t bit = shifted >= 0 ? shifted / 20 : -((19 - shifted) / 20);

    // splitmix64 of the seed and the bit number
    uint64_t z = s.data_seed + uint64_t(bit) * 0x9E3779B97F4A7C15ull;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    z ^= z >> 31;
    return (z & 1) ? -1 : 1;
}

Snapshot generate_snapshot(const SignalConfig& config) {
    std::vector<double> re(kSnapshotSamples, 0.0), im(kSnapshotSamples, 0.0);

    // Signals, sampled from the continuous-time model
    for (const SignalSpec& s : config.signals) {
        std::array<uint8_t, 1023> chips = ca_code(s.prn);
        double amplitude = signal_amplitude(s, config);
        for (int n = 0; n < kSnapshotSamples; ++n) {
            double dt = n / kSampleRate - kReferenceEpoch;
            double carrier = s.doppler * dt + s.rate * dt * dt / 2 + s.jerk * dt * dt * dt / 6;
            if (s.event_duration > 0)
                carrier += event_phase(s, dt);
            double code = kChipRate * (dt - s.delay / kSampleRate + carrier / kCarrierL1);
            long whole = long(std::floor(code));
            long chip = whole % 1023;
            if (chip < 0)
                chip += 1023;
            double value = chips[chip] ? -amplitude : amplitude;
            if (s.data_seed)
                value *= data_bit(s, (whole - chip) / 1023);
            double angle = 2.0 * kPi * (s.phase + carrier - std::floor(s.phase + carrier));
            re[n] += value * std::cos(angle);
            im[n] += value * std::sin(angle);
        }
    }

    // Noise, Box-Muller on a standard engine so runs repeat on every host
    std::mt19937_64 engine(config.seed);
    const double scale = 1.0 / 18446744073709551616.0;
    for (int n = 0; n < kSnapshotSamples && config.noise_sigma > 0; ++n) {
        double u1 = (double(engine() >> 11) + 0.5) * (scale * 2048.0);
        double u2 = double(engine() >> 11) * (scale * 2048.0);
        double radius = config.noise_sigma * std::sqrt(-2.0 * std::log(u1));
        re[n] += radius * std::cos(2.0 * kPi * u2);
        im[n] += radius * std::sin(2.0 * kPi * u2);
    }

    // 8-bit quantizer with saturation
    Snapshot snap(kSnapshotSamples);
    for (int n = 0; n < kSnapshotSamples; ++n) {
        snap[n].i = int8_t(std::lround(std::fmin(127.0, std::fmax(-128.0, std::nearbyint(re[n])))));
        snap[n].q = int8_t(std::lround(std::fmin(127.0, std::fmax(-128.0, std::nearbyint(im[n])))));
    }
    return snap;
}

}  // namespace acq

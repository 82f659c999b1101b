// Direct implementations of the specification's formulas, kept apart from the model
#include "spec_reference.h"

#include <algorithm>
#include <cmath>

namespace spec {

int64_t round_shift(int64_t x, int n)
{
    if (n == 0)
        return x;
    int64_t sum = x + (int64_t(1) << (n - 1));
    int64_t divisor = int64_t(1) << n;
    int64_t quotient = sum / divisor;
    if (sum % divisor != 0 && sum < 0)
        quotient -= 1;
    return quotient;
}

// Nearest integer to x / 2^n, a tie going to the even one
int64_t round_half_even(int64_t x, int n)
{
    if (n == 0)
        return x;
    int64_t divisor = int64_t(1) << n;
    int64_t quotient = x / divisor;
    int64_t remainder = x % divisor;
    if (remainder < 0) {
        quotient -= 1;
        remainder += divisor;
    }
    if (2 * remainder > divisor || (2 * remainder == divisor && quotient % 2 != 0))
        quotient += 1;
    return quotient;
}

int64_t clamp_signed(int64_t x, int bits)
{
    int64_t high = (int64_t(1) << (bits - 1)) - 1;
    int64_t low = -(int64_t(1) << (bits - 1));
    return x > high ? high : (x < low ? low : x);
}

int64_t clamp_unsigned(int64_t x, int bits)
{
    int64_t high = (int64_t(1) << bits) - 1;
    return x > high ? high : (x < 0 ? 0 : x);
}

// Tables
int cosine127(int p)
{
    return int(std::lround(127.0 * std::cos(2.0 * M_PI * p / 1024.0)));
}

int sine127(int p)
{
    return int(std::lround(127.0 * std::sin(2.0 * M_PI * p / 1024.0)));
}

Complex twiddle(int e)
{
    Complex w;
    w.re = std::lround(1024.0 * std::cos(2.0 * M_PI * e / 2048.0));
    w.im = std::lround(-1024.0 * std::sin(2.0 * M_PI * e / 2048.0));
    return w;
}

Complex rotation(int k)
{
    double theta = 2.0 * M_PI * (k - 4.5) / 40.0;
    return Complex{std::lround(1024.0 * std::cos(theta)), std::lround(1024.0 * std::sin(theta))};
}

Complex cmul10(Complex d, Complex w)
{
    Complex p;
    p.re = clamp_signed(round_shift(d.re * w.re - d.im * w.im, 10), 10);
    p.im = clamp_signed(round_shift(d.re * w.im + d.im * w.re, 10), 10);
    return p;
}

Complex mix(int i, int q, uint64_t phase)
{
    static int cosine[1024], sine[1024];
    static bool ready = false;
    if (!ready) {
        for (int p = 0; p < 1024; p++) {
            cosine[p] = cosine127(p);
            sine[p] = sine127(p);
        }
        ready = true;
    }
    int p = int((phase >> 38) & 1023);
    int c = cosine[p];
    int s = sine[p];
    Complex out;
    out.re = clamp_signed(round_shift(int64_t(i) * c + int64_t(q) * s, 7), 10);
    out.im = clamp_signed(round_shift(int64_t(q) * c - int64_t(i) * s, 7), 10);
    return out;
}

// Transforms
void forward(Array& x, uint32_t scale)
{
    for (int s = 0; s <= 10; s++) {
        int h = 1024 >> s;
        for (int i = 0; i < 2048; i++) {
            if (i & h)
                continue;
            Complex a = x[i];
            Complex b = x[i + h];
            Complex w = twiddle((i & (h - 1)) << s);
            Complex sum{a.re + b.re, a.im + b.im};
            Complex diff{a.re - b.re, a.im - b.im};
            if ((scale >> s) & 1) {
                sum = Complex{round_shift(sum.re, 1), round_shift(sum.im, 1)};
                diff = Complex{round_shift(diff.re, 1), round_shift(diff.im, 1)};
            }
            x[i] = Complex{clamp_signed(sum.re, 10), clamp_signed(sum.im, 10)};
            x[i + h] = cmul10(Complex{clamp_signed(diff.re, 10), clamp_signed(diff.im, 10)}, w);
        }
    }
}

void inverse(Array& y, uint32_t scale)
{
    for (int s = 0; s <= 10; s++) {
        int h = 1 << s;
        for (int i = 0; i < 2048; i++) {
            if (i & h)
                continue;
            Complex v = twiddle((i & (h - 1)) << (10 - s));
            v.im = -v.im;
            Complex a = y[i];
            Complex b = cmul10(y[i + h], v);
            Complex sum{a.re + b.re, a.im + b.im};
            Complex diff{a.re - b.re, a.im - b.im};
            if ((scale >> s) & 1) {
                sum = Complex{round_half_even(sum.re, 1), round_half_even(sum.im, 1)};
                diff = Complex{round_half_even(diff.re, 1), round_half_even(diff.im, 1)};
            }
            y[i] = Complex{clamp_signed(sum.re, 10), clamp_signed(sum.im, 10)};
            y[i + h] = Complex{clamp_signed(diff.re, 10), clamp_signed(diff.im, 10)};
        }
    }
}

uint32_t bit_reverse(uint32_t i)
{
    uint32_t r = 0;
    for (int b = 0; b < 11; b++)
        if (i & (1u << b))
            r |= 1u << (10 - b);
    return r;
}

// Fine-Doppler bank
void horner(const Complex c[10], Complex y[10])
{
    for (int k = 0; k < 10; k++) {
        Complex r = rotation(k);
        Complex acc;
        for (int j = 0; j < 10; j++) {
            int64_t re = round_shift(acc.re * r.re - acc.im * r.im, 10) + c[j].re;
            int64_t im = round_shift(acc.re * r.im + acc.im * r.re, 10) + c[j].im;
            acc = Complex{re, im};
        }
        y[k] = acc;
    }
}

// C/A code, G2 phase selector taps of IS-GPS-200
std::array<uint8_t, 1023> gold_code(int prn)
{
    static const int taps[32][2] = {
        {2, 6}, {3, 7}, {4, 8}, {5, 9}, {1, 9}, {2, 10}, {1, 8}, {2, 9},
        {3, 10}, {2, 3}, {3, 4}, {5, 6}, {6, 7}, {7, 8}, {8, 9}, {9, 10},
        {1, 4}, {2, 5}, {3, 6}, {4, 7}, {5, 8}, {6, 9}, {1, 3}, {4, 6},
        {5, 7}, {6, 8}, {7, 9}, {8, 10}, {1, 6}, {2, 7}, {3, 8}, {4, 9}};
    std::array<uint8_t, 1023> chips{};
    int g1[10], g2[10];
    for (int i = 0; i < 10; i++)
        g1[i] = g2[i] = 1;
    for (int c = 0; c < 1023; c++) {
        chips[c] = uint8_t(g1[9] ^ g2[taps[prn - 1][0] - 1] ^ g2[taps[prn - 1][1] - 1]);
        int f1 = g1[2] ^ g1[9];
        int f2 = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];
        for (int i = 9; i > 0; i--) {
            g1[i] = g1[i - 1];
            g2[i] = g2[i - 1];
        }
        g1[0] = f1;
        g2[0] = f2;
    }
    return chips;
}

// Trajectories
int64_t dcol(int32_t kcol, int m)
{
    return round_shift(int64_t(kcol) * (19 - 2 * m), 16);
}

static int64_t signed_modulo(int64_t x, int bits)
{
    int64_t modulus = int64_t(1) << bits;
    int64_t r = ((x % modulus) + modulus) % modulus;
    return r >= modulus / 2 ? r - modulus : r;
}

// The jerk terms wrap to 40 bits, as the generators do
int64_t dcol(int32_t kcol, int32_t kjerk, int m)
{
    int64_t u = 19 - 2 * m;
    return round_shift(signed_modulo(int64_t(kcol) * u + int64_t(kjerk) * u * u, 40), 16);
}

int64_t chirp_of_segment(int32_t chirp, int32_t jchirp, int m)
{
    int64_t v = signed_modulo(256 * int64_t(chirp) + int64_t(jchirp) * (19 - 2 * m), 40);
    return signed_modulo(round_shift(v, 8), 32);
}

int64_t dd(int32_t alpha, int32_t beta, int m)
{
    int64_t u = 19 - 2 * m;
    return round_shift(int64_t(alpha) * u + int64_t(beta) * u * u, 16);
}

int64_t slip(int32_t sigma, int j)
{
    return round_shift(int64_t(sigma) * (2 * j - 9), 16);
}

// Peak search
Peak peak_search(const uint32_t* grid, int dmax, int dmin)
{
    int low = 7 + dmax, high = 24 + dmin;
    Peak peak;
    peak.col = low;
    std::vector<int64_t> row_max(2048, 0);
    bool first = true;
    for (int r = 0; r < 2048; r++) {
        for (int c = low; c <= high; c++) {
            int64_t v = grid[r * 32 + c];
            row_max[r] = std::max(row_max[r], v);
            if (first || v > peak.best) {
                peak.best = v;
                peak.row = r;
                peak.col = c;
                first = false;
            }
        }
    }
    for (int r = 0; r < 2048; r++) {
        int distance = std::abs(r - peak.row);
        distance = std::min(distance, 2048 - distance);
        if (distance > 2)
            peak.next = std::max(peak.next, row_max[r]);
    }
    peak.ratio = peak.next == 0 ? 65535 : clamp_unsigned(peak.best * 256 / peak.next, 16);

    int64_t vm = grid[peak.row * 32 + peak.col - 1];
    int64_t vp = grid[peak.row * 32 + peak.col + 1];
    int64_t num = vp - vm;
    int64_t den = 2 * (2 * peak.best - vm - vp);
    if (den > 0) {
        int64_t magnitude = std::min<int64_t>(128, std::llabs(num) * 256 / den);
        peak.frac = num < 0 ? -magnitude : magnitude;
    }
    return peak;
}

// Carrier cycles of an acceleration event. Its extra rate is a ramp written as the difference of
// two hinges, integrated twice from the reference epoch.
static double event_cycles(const Satellite& sat, double t)
{
    double slope = sat.event_rate / sat.event_duration;
    auto hinge = [](double x, int power) { return x > 0 ? std::pow(x, power) : 0.0; };
    auto frequency = [&](double s) {
        return slope * (hinge(s - sat.event_time, 2) - hinge(s - sat.event_time - sat.event_duration, 2)) / 2;
    };
    auto phase = [&](double s) {
        return slope * (hinge(s - sat.event_time, 3) - hinge(s - sat.event_time - sat.event_duration, 3)) / 6;
    };
    return phase(t) - phase(0) - frequency(0) * t;
}

// Synthetic snapshot
acq::Snapshot synthesize(const std::vector<Satellite>& satellites, double noise_sigma, uint64_t seed)
{
    const double fs = 2.048e6;
    const double chip_rate = 1.023e6;
    const double carrier = 1575.42e6;
    acq::Snapshot snap(acq::kSnapshotSamples);
    std::vector<double> re(snap.size(), 0.0), im(snap.size(), 0.0);

    for (const Satellite& sat : satellites) {
        std::array<uint8_t, 1023> chips = gold_code(sat.prn);
        for (size_t n = 0; n < snap.size(); n++) {
            double t = (double(n) - 204800.0) / fs;
            double cycles = sat.doppler * t + 0.5 * sat.rate * t * t + sat.jerk * t * t * t / 6.0;
            if (sat.event_duration > 0)
                cycles += event_cycles(sat, t);
            double code = chip_rate * (t - sat.delay / fs) + chip_rate / carrier * cycles;
            double wrapped = std::fmod(code, 1023.0);
            if (wrapped < 0)
                wrapped += 1023.0;
            int chip = int(wrapped);
            if (chip > 1022)
                chip = 1022;
            double sign = chips[chip] ? -1.0 : 1.0;
            double angle = 2.0 * M_PI * (cycles - std::floor(cycles));
            re[n] += sat.amplitude * sign * std::cos(angle);
            im[n] += sat.amplitude * sign * std::sin(angle);
        }
    }

    // Box-Muller noise from a 64-bit LCG
    uint64_t state = seed * 2862933555777941757ull + 3037000493ull;
    auto uniform = [&state]() {
        state = state * 6364136223846793005ull + 1442695040888963407ull;
        return (double(state >> 11) + 0.5) / 9007199254740992.0;
    };
    for (size_t n = 0; n < snap.size(); n++) {
        double radius = noise_sigma * std::sqrt(-2.0 * std::log(uniform()));
        double angle = 2.0 * M_PI * uniform();
        double i = std::nearbyint(re[n] + radius * std::cos(angle));
        double q = std::nearbyint(im[n] + radius * std::sin(angle));
        snap[n].i = int8_t(std::max(-128.0, std::min(127.0, i)));
        snap[n].q = int8_t(std::max(-128.0, std::min(127.0, q)));
    }
    return snap;
}

}  // namespace spec

// Direct implementations of the specification's formulas, kept apart from the model
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "acq_model.h"

namespace spec {

int64_t round_shift(int64_t x, int n);
int64_t round_half_even(int64_t x, int n);
int64_t clamp_signed(int64_t x, int bits);
int64_t clamp_unsigned(int64_t x, int bits);

struct Complex {
    int64_t re = 0;
    int64_t im = 0;
};

int cosine127(int p);
int sine127(int p);
Complex twiddle(int e);
Complex rotation(int k);
Complex cmul10(Complex d, Complex w);
Complex mix(int i, int q, uint64_t phase);

using Array = std::array<Complex, 2048>;
void forward(Array& x, uint32_t scale);
void inverse(Array& y, uint32_t scale);
uint32_t bit_reverse(uint32_t i);

void horner(const Complex c[10], Complex y[10]);

std::array<uint8_t, 1023> gold_code(int prn);

int64_t dcol(int32_t kcol, int m);
int64_t dcol(int32_t kcol, int32_t kjerk, int m);
int64_t chirp_of_segment(int32_t chirp, int32_t jchirp, int m);
int64_t dd(int32_t alpha, int32_t beta, int m);
int64_t slip(int32_t sigma, int j);

struct Peak {
    int64_t best = 0;
    int row = 0;
    int col = 0;
    int64_t next = 0;
    int64_t ratio = 0;
    int frac = 0;
};
Peak peak_search(const uint32_t* grid, int dmax, int dmin);

// Code and carrier of one satellite, sampled at 2.048 Msps
struct Satellite {
    int prn = 1;
    double delay = 0;
    double doppler = 0;
    double rate = 0;
    double amplitude = 40;
    double jerk = 0;
    double event_time = 0;
    double event_duration = 0;
    double event_rate = 0;
};
acq::Snapshot synthesize(const std::vector<Satellite>& satellites, double noise_sigma, uint64_t seed);

}  // namespace spec

// Lane datapath: mixer, transforms, replica multiply, segment store, fine-Doppler bank
#include "acq_model.h"

namespace acq {

namespace {
constexpr uint64_t kMask48 = (uint64_t(1) << 48) - 1;
}

// Arithmetic helpers
int64_t rnd(int64_t x, int n) {
    if (n <= 0)
        return x;
    return (x + (int64_t(1) << (n - 1))) >> n;
}

int64_t rne(int64_t x, int n) {
    if (n <= 0)
        return x;
    return (x + (int64_t(1) << (n - 1)) - 1 + ((x >> n) & 1)) >> n;
}

int64_t sat(int64_t x, int bits) {
    int64_t hi = (int64_t(1) << (bits - 1)) - 1;
    int64_t lo = -(int64_t(1) << (bits - 1));
    return x > hi ? hi : (x < lo ? lo : x);
}

int64_t usat(int64_t x, int bits) {
    int64_t hi = (int64_t(1) << bits) - 1;
    return x > hi ? hi : (x < 0 ? 0 : x);
}

int64_t wrap(int64_t x, int bits) {
    uint64_t u = uint64_t(x) << (64 - bits);
    return int64_t(u) >> (64 - bits);
}

Iq cmul10(Iq d, Iq w) {
    int64_t re = int64_t(d.re) * w.re - int64_t(d.im) * w.im;
    int64_t im = int64_t(d.re) * w.im + int64_t(d.im) * w.re;
    return {int32_t(sat(rnd(re, 10), 10)), int32_t(sat(rnd(im, 10), 10))};
}

// NCO and mixer
Nco nco_start(int64_t freq_lane, int32_t chirp) {
    Nco nco;
    nco.chirp = uint64_t(int64_t(chirp)) & kMask48;
    nco.phase = 0;
    nco.freq = (uint64_t(freq_lane) - 10240 * nco.chirp) & kMask48;
    return nco;
}

Iq mix(Sample s, uint64_t phase) {
    int p = int((phase >> 38) & 1023);
    int64_t c = cos127(p);
    int64_t sn = sin127(p);
    int64_t re = int64_t(s.i) * c + int64_t(s.q) * sn;
    int64_t im = int64_t(s.q) * c - int64_t(s.i) * sn;
    return {int32_t(sat(rnd(re, 7), 10)), int32_t(sat(rnd(im, 7), 10))};
}

Iq nco_mix(Nco& nco, Sample s) {
    Iq out = mix(s, nco.phase);
    nco.phase = (nco.phase + nco.freq) & kMask48;
    nco.freq = (nco.freq + nco.chirp) & kMask48;
    return out;
}

int64_t block_start(int m, int j, int32_t sigma) {
    int64_t x0 = int64_t(kSegmentSamples) * m + int64_t(kBlock) * j + slip(sigma, j);
    int64_t last = kSnapshotSamples - kBlock;
    return x0 < 0 ? 0 : (x0 > last ? last : x0);
}

void mix_segment(const Snapshot& snap, int m, int64_t freq_lane, int32_t chirp, int32_t sigma,
                 std::vector<Iq>& out) {
    out.resize(kSegmentSamples);
    Nco nco = nco_start(freq_lane, chirp);
    for (int j = 0; j < kBlocksPerSegment; ++j) {
        int64_t x0 = block_start(m, j, sigma);
        for (int n = 0; n < kBlock; ++n)
            out[j * kBlock + n] = nco_mix(nco, snap[x0 + n]);
    }
}

// Transforms
uint32_t bitrev11(uint32_t i) {
    uint32_t r = 0;
    for (int b = 0; b < 11; ++b)
        r |= ((i >> b) & 1) << (10 - b);
    return r;
}

void fft_dif(Block& x, uint32_t scale_mask) {
    for (int s = 0; s < 11; ++s) {
        int h = 1024 >> s;
        bool scale = (scale_mask >> s) & 1;
        for (int i = 0; i < kBlock; ++i) {
            if (i & h)
                continue;
            Iq a = x[i];
            Iq b = x[i + h];
            Iq w = twiddle((i & (h - 1)) << s);
            int64_t sr = int64_t(a.re) + b.re, si = int64_t(a.im) + b.im;
            int64_t dr = int64_t(a.re) - b.re, di = int64_t(a.im) - b.im;
            if (scale) {
                sr = rnd(sr, 1);
                si = rnd(si, 1);
                dr = rnd(dr, 1);
                di = rnd(di, 1);
            }
            x[i] = {int32_t(sat(sr, 10)), int32_t(sat(si, 10))};
            x[i + h] = cmul10({int32_t(sat(dr, 10)), int32_t(sat(di, 10))}, w);
        }
    }
}

void ifft_dit(Block& y, uint32_t scale_mask) {
    for (int s = 0; s < 11; ++s) {
        int h = 1 << s;
        bool scale = (scale_mask >> s) & 1;
        for (int i = 0; i < kBlock; ++i) {
            if (i & h)
                continue;
            Iq v = twiddle((i & (h - 1)) << (10 - s));
            v.im = -v.im;
            Iq a = y[i];
            Iq b = cmul10(y[i + h], v);
            int64_t sr = int64_t(a.re) + b.re, si = int64_t(a.im) + b.im;
            int64_t dr = int64_t(a.re) - b.re, di = int64_t(a.im) - b.im;
            if (scale) {
                sr = rne(sr, 1);
                si = rne(si, 1);
                dr = rne(dr, 1);
                di = rne(di, 1);
            }
            y[i] = {int32_t(sat(sr, 10)), int32_t(sat(si, 10))};
            y[i + h] = {int32_t(sat(dr, 10)), int32_t(sat(di, 10))};
        }
    }
}

void replica_multiply(const Block& x, const Block& s, int mshift, Block& p) {
    for (int i = 0; i < kBlock; ++i) {
        int64_t re = int64_t(x[i].re) * s[i].re - int64_t(x[i].im) * s[i].im;
        int64_t im = int64_t(x[i].re) * s[i].im + int64_t(x[i].im) * s[i].re;
        p[i] = {int32_t(sat(rnd(re, mshift), 10)), int32_t(sat(rnd(im, mshift), 10))};
    }
}

Iq corr_round(Iq y) {
    return {int32_t(sat(rnd(y.re, 1), 9)), int32_t(sat(rnd(y.im, 1), 9))};
}

// Segment store
uint32_t segment_stride(uint64_t m) {
    uint64_t stride = 1;
    uint64_t base = 2048;
    while (m) {
        if (m & 1)
            stride = stride * base % kStoreModulus;
        base = base * base % kStoreModulus;
        m >>= 1;
    }
    return uint32_t(stride);
}

uint32_t segment_address(uint64_t m, uint32_t t) {
    if (t == kStoreModulus)
        return kStoreModulus;
    return uint32_t(uint64_t(t) * segment_stride(m) % kStoreModulus);
}

// Fine-Doppler bank
void horner_bank(const Iq c[kBlocksPerSegment], Iq y[kFineCells]) {
    for (int k = 0; k < kFineCells; ++k) {
        Iq r = horner_rotation(k);
        int64_t yr = 0, yi = 0;
        for (int j = 0; j < kBlocksPerSegment; ++j) {
            int64_t nr = rnd(yr * r.re - yi * r.im, 10) + c[j].re;
            int64_t ni = rnd(yr * r.im + yi * r.re, 10) + c[j].im;
            yr = nr;
            yi = ni;
        }
        y[k] = {int32_t(yr), int32_t(yi)};
    }
}

// Trajectory values
int64_t slip_value(int32_t sigma, int j) { return wrap(int64_t(sigma) * (2 * j - 9), 40); }

int32_t slip(int32_t sigma, int j) { return int32_t(rnd(slip_value(sigma, j), 16)); }

int32_t dcol(int32_t kcol, int m) { return dcol(kcol, 0, m); }

int32_t dcol(int32_t kcol, int32_t kjerk, int m) {
    int64_t u = u_of(m);
    return int32_t(rnd(wrap(int64_t(kcol) * u + int64_t(kjerk) * u * u, 40), 16));
}

int32_t chirp_of_segment(int32_t chirp, int32_t jchirp, int m) {
    int64_t value = wrap(256 * int64_t(chirp) + int64_t(jchirp) * u_of(m), 40);
    return int32_t(wrap(rnd(value, 8), 32));
}

int32_t dd(int32_t alpha, int32_t beta, int m) {
    int64_t u = u_of(m);
    return int32_t(rnd(wrap(int64_t(alpha) * u + int64_t(beta) * u * u, 40), 16));
}

// Accumulator
uint32_t update_value(Iq y, int pshift) {
    int64_t power = int64_t(y.re) * y.re + int64_t(y.im) * y.im;
    int64_t u = rnd(power, pshift);
    return uint32_t(u > 8191 ? 8191 : u);
}

uint32_t cell_accumulate(uint32_t cell, uint32_t u) {
    uint32_t sum = cell + u;
    return sum > 262143 ? 262143 : sum;
}

}  // namespace acq

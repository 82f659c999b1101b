// Rate table entries and per-lane pass values
#include "acq_model.h"

#include <algorithm>
#include <cmath>
#include <stdexcept>

namespace acq {

namespace {

constexpr double kCodePerCarrier = kSampleRate / kCarrierL1;   // samples per Doppler cycle
constexpr double kQ16 = 65536.0;

int32_t round32(double x) {
    double rounded = std::round(x);
    if (!(rounded >= -2147483648.0 && rounded <= 2147483647.0))
        throw std::invalid_argument("rate entry field outside 32 bits");
    return int32_t(rounded);
}

int32_t sigma_of(double f_hz) { return round32(-kCodePerCarrier * f_hz * 0.5e-3 * kQ16); }
int32_t alpha_of(double f_hz) { return round32(-kCodePerCarrier * f_hz * 5e-3 * kQ16); }

}  // namespace

double nco_to_hz(int64_t freq) { return double(wrap(freq, 48)) * kSampleRate / std::ldexp(1.0, 48); }

int64_t hz_to_nco(double hz) { return std::llround(hz * std::ldexp(1.0, 48) / kSampleRate); }

double candidate_doppler_hz(int64_t freq_lane0, int col, int frac) {
    return nco_to_hz(freq_lane0) + (col - 10.5 + frac / 256.0) * kFineCellHz;
}

void column_walk(int32_t kcol, int& dmax, int& dmin) { column_walk(kcol, 0, dmax, dmin); }

void column_walk(int32_t kcol, int32_t kjerk, int& dmax, int& dmin) {
    dmax = dcol(kcol, kjerk, 0);
    dmin = dmax;
    for (int m = 1; m < kSegments; ++m) {
        dmax = std::max(dmax, dcol(kcol, kjerk, m));
        dmin = std::min(dmin, dcol(kcol, kjerk, m));
    }
}

bool entry_fits_window(int32_t kcol, int32_t kjerk) {
    const int64_t limit = 13 * 32768;
    for (int64_t linear : {19 * int64_t(kcol), -19 * int64_t(kcol)}) {
        int64_t value = linear + 361 * int64_t(kjerk);
        if (value < -limit || value >= limit)
            return false;
    }
    return true;
}

double track_offset_hz(const RateEntry& r) {
    double sum = 0;
    for (int m = 0; m < kSegments; ++m) {
        double u = u_of(m);
        sum += dcol(r.kcol, r.kjerk, m) - (r.kcol * u + r.kjerk * u * u) / kQ16;
    }
    return kFineCellHz * sum / kSegments;
}

RateEntry make_rate_entry(double rate_hz_per_s, double f_lo_hz, double f_hi_hz) {
    return make_rate_entry(rate_hz_per_s, 0.0, f_lo_hz, f_hi_hz);
}

RateEntry make_rate_entry(double rate_hz_per_s, double jerk_hz_per_s2, double f_lo_hz, double f_hi_hz) {
    RateEntry entry;
    entry.kcol = round32(rate_hz_per_s * 5e-3 / kFineCellHz * kQ16);
    entry.chirp = round32(rate_hz_per_s * std::ldexp(1.0, 48) / (kSampleRate * kSampleRate));
    entry.beta = round32(kCodePerCarrier * rate_hz_per_s * 5e-3 * 5e-3 / 2.0 * kQ16);
    entry.jchirp = round32(-jerk_hz_per_s2 * 5e-3 * std::ldexp(1.0, 56) / (kSampleRate * kSampleRate));
    entry.kjerk = round32(-jerk_hz_per_s2 * 5e-3 * 5e-3 / 2.0 / kFineCellHz * kQ16);

    // Window plan from the column walk
    int dmax, dmin;
    column_walk(entry.kcol, entry.kjerk, dmax, dmin);
    int columns = 18 - (dmax - dmin);
    if (columns < 1)
        throw std::invalid_argument("rate too large for the 32-column window");
    entry.fstep = hz_to_nco(columns * kFineCellHz);

    // Lowest candidate column of window 0 sits on f_lo
    entry.f0 = hz_to_nco(f_lo_hz - (7 + dmax - 10.5) * kFineCellHz);
    double cells = std::floor((f_hi_hz - f_lo_hz) / kFineCellHz + 1e-9) + 1;
    entry.nwin = std::max(1, int(std::ceil(cells / columns)));
    if (entry.nwin > 4095)
        throw std::invalid_argument("span needs more than 4095 windows");

    // Track coefficients of lane 0
    entry.sig0 = sigma_of(nco_to_hz(entry.f0));
    entry.sigstep = sigma_of(nco_to_hz(entry.fstep));
    entry.alpha0 = alpha_of(nco_to_hz(entry.f0));
    entry.astep = alpha_of(nco_to_hz(entry.fstep));
    return entry;
}

LaneOffsets lane_offsets() { return {sigma_of(250.0), alpha_of(250.0)}; }

void set_default_offsets(JobConfig& job) {
    LaneOffsets offsets = lane_offsets();
    job.sig_lane = offsets.sig_lane;
    job.alpha_lane = offsets.alpha_lane;
}

LaneParams lane_params(const RateEntry& r, int window, int lane, const JobConfig& job) {
    LaneParams p;
    p.freq = wrap(r.f0 + int64_t(window) * r.fstep + int64_t(lane) * kCoarseStep, 48);
    p.chirp = r.chirp;
    p.sigma = int32_t(wrap(int64_t(r.sig0) + int64_t(window) * r.sigstep + int64_t(lane) * job.sig_lane, 32));
    p.alpha = int32_t(wrap(int64_t(r.alpha0) + int64_t(window) * r.astep + int64_t(lane) * job.alpha_lane, 32));
    p.beta = r.beta;
    p.kcol = r.kcol;
    p.jchirp = r.jchirp;
    p.kjerk = r.kjerk;
    return p;
}

}  // namespace acq

// Handoff procedure of the model runs: refine pair, three or four refines before the handoff (the fourth
// optionally captured again), event restart
#pragma once

#include "acq_model.h"
#include "siggen.h"

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

namespace handoff {

constexpr double kThreshold = 610;          // detection threshold at the reset scaling
constexpr double kHalfCell = 12.5;
constexpr double kLatency = 0.2;            // last snapshot's reference epoch to the handoff
constexpr double kSteadyJerk = 0.86;        // Hz/s^2, 1.5 g to 4 g in 150 s
constexpr double kThrottleJerk = 25.8;      // Hz/s^2, 1 g in 2 s
constexpr double kThrottleRate = 51.5;      // Hz/s, one throttle change of 1 g
constexpr double kCutoffRate = -206;        // Hz/s, 4 g to 0
constexpr double kRateErrorBound = 40;      // Hz/s, error of a_01 at the lowest C/N0
constexpr double kEventJerk = 40;           // Hz/s^2
constexpr double kRateStep = 250;
constexpr double kRateSpan = 1500;
constexpr double kRateLimit = 1700;         // Hz/s, under the walk bound of the window
constexpr int kMaxRestarts = 3;
constexpr double kPairSpacing = 0.305;      // s from the last snapshot's start to its second capture's
constexpr int kPairBitShift = 5;            // ms that the bit edges move within a segment between them
constexpr double kThirdSpacing = 0.303;     // s from the second capture to a third, bit edges 8 ms on
constexpr int kThirdBitShift = 3;

// Mean rank-0 best of a refine against C/N0, best = kBestFloor + kBestPerHz x 10^(C/N0 / 10).
// Fitted by the cn0cal run of acqruns on refine jobs over signals with data bits.
constexpr double kBestFloor = 198;
constexpr double kBestPerHz = 1.085;

inline double estimate_cn0(double mean_best) {
    return 10 * std::log10(std::max(mean_best - kBestFloor, 1.0) / kBestPerHz);
}

// Interpolation error of one refine frequency expected at a C/N0
inline double expected_sigma(double cn0) { return 2.8 * std::pow(10.0, (35 - cn0) / 20); }

// Half span of the T2 refine after a gap g: the a_01 error, one throttle change and the steady burn
inline double t2_half_span(double gap) {
    return std::max(250.0, 125 + (kRateErrorBound + kThrottleRate) * gap + kSteadyJerk * gap * (gap + 1) / 2);
}

inline std::vector<double> every_rate() {
    std::vector<double> rates;
    for (double r = -kRateSpan; r <= kRateSpan; r += kRateStep)
        rates.push_back(r);
    return rates;
}

// True line-of-sight Doppler, time in seconds from T0's reference epoch
struct Motion {
    double doppler = 0;
    double rate = 0;
    double jerk = 0;
    double delay = 0;                       // samples at T0's reference epoch
    double throttle_start = INFINITY;
    double throttle_jerk = 0;
    double event_start = INFINITY;
    double event_duration = 0;
    double event_rate = 0;

    // Rate, frequency and cycles that the event adds from time 0 on; the event starts after 0
    void event_terms(double t, double& r, double& f, double& c) const {
        r = f = c = 0;
        if (event_duration <= 0 || t <= event_start)
            return;
        double d = event_duration, tau = t - event_start;
        if (tau <= d) {
            r = event_rate * tau / d;
            f = event_rate * tau * tau / (2 * d);
            c = event_rate * tau * tau * tau / (6 * d);
            return;
        }
        double after = tau - d;
        r = event_rate;
        f = event_rate * (d / 2 + after);
        c = event_rate * (d * d / 6 + d * after / 2 + after * after / 2);
    }

    double throttle_time(double t) const { return t > throttle_start ? t - throttle_start : 0; }

    double frequency(double t) const {
        double r, f, c, s = throttle_time(t);
        event_terms(t, r, f, c);
        return doppler + rate * t + jerk * t * t / 2 + throttle_jerk * s * s / 2 + f;
    }

    double cycles(double t) const {
        double r, f, c, s = throttle_time(t);
        event_terms(t, r, f, c);
        return doppler * t + rate * t * t / 2 + jerk * t * t * t / 6 + throttle_jerk * s * s * s / 6 + c;
    }

    double delay_at(double t) const { return delay - cycles(t) / acq::kCarrierL1 * acq::kSampleRate; }

    // Signal of a snapshot whose reference epoch is at t
    acq::SignalSpec signal(double t, acq::SignalSpec s) const {
        if (std::fabs(t - throttle_start) < 0.1)
            throw std::logic_error("throttle change starts inside a snapshot");
        s.delay = delay_at(t);
        s.doppler = frequency(t);
        s.rate = rate + jerk * t + throttle_jerk * throttle_time(t);
        s.jerk = jerk + (t > throttle_start ? throttle_jerk : 0);
        if (event_duration > 0) {
            s.event_time = event_start - t;
            s.event_duration = event_duration;
            s.event_rate = event_rate;
        }
        return s;
    }
};

inline double delay_distance(int row, double delay) {
    double d = std::fmod(row - delay, double(acq::kRows));
    if (d < 0)
        d += acq::kRows;
    return std::min(d, acq::kRows - d);
}

// Rank 0 of one refine job
struct Refine {
    double epoch = 0;
    double f = 0;
    double entry_rate = 0;
    uint32_t best = 0;
    int row = 0;
    int passes = 0;
    bool fallback = false;
    double error = 0;                       // against the truth, for the record only
    bool hit = false;
    bool found() const { return best >= kThreshold; }
};

// One chain of the procedure: its job settings, snapshots and truth
struct Chain {
    std::function<acq::JobConfig()> job;
    std::function<acq::Snapshot(Chain& chain, double epoch, int index)> capture;
    Motion truth;
    std::mt19937_64 random;
    int snapshots = 3;                      // refined before the handoff, T2 to T4 or T2 to T5
    double t5_spacing = 1;                  // T5 - T4 of the current round
    bool last_pair = false;                 // with four: T5 captured again 305 ms on, a third on a mismatch

    // Data-bit phase of the last capture, and the shift in code periods that the next capture takes on
    // from it (-1: drawn afresh). The capture function reads and sets both.
    int last_data_phase = 0;
    int data_phase_shift = -1;

    // T5 - T4 is drawn from a stream of its own, so that T2 to T4 get the same snapshots with three
    // or four
    std::mt19937_64 spacing_random;
    int captures = 0;

    acq::Snapshot take(double epoch) { return capture(*this, epoch, captures++); }
    double unit() { return std::uniform_real_distribution<double>(0.0, 1.0)(random); }
};

using Centre = std::function<double(double rate)>;

inline Refine refine_job(Chain& chain, const acq::Snapshot& snap, double epoch, const std::vector<double>& rates,
                         const Centre& centre, double half_span) {
    acq::JobConfig job = chain.job();
    for (double rate : rates) {
        double c = centre(rate);

        // A rate made from a wrong frequency can leave the window's walk bound, where
        // make_rate_entry refuses it, so it is held at the limit as firmware would
        double r = std::max(-kRateLimit, std::min(kRateLimit, rate));
        job.rates.push_back(acq::make_rate_entry(r, c - half_span, c + half_span));
    }
    acq::JobResult result = acq::run_job(job, snap);
    if (result.candidates.empty())
        throw std::runtime_error("refine job gave no candidate");
    const acq::Candidate& c = result.candidates[0];
    Refine step;
    step.epoch = epoch;
    step.f = acq::candidate_doppler_hz(c.pass.freq_lane0, c.result.col, c.result.frac);
    step.entry_rate = std::max(-kRateLimit, std::min(kRateLimit, rates[c.pass.rate]));
    step.best = c.result.best;
    step.row = c.result.row;
    step.passes = int(result.passes);
    step.error = step.f - chain.truth.frequency(epoch);
    step.hit = std::fabs(step.error) < 37.5 && delay_distance(c.result.row, chain.truth.delay_at(epoch)) < 1.0;
    return step;
}

// A refine whose rank 0 is under the threshold is run again over every rate of the full search
inline Refine refine_or_fallback(Chain& chain, const acq::Snapshot& snap, double epoch,
                                 const std::vector<double>& rates, const Centre& centre, double half_span,
                                 const Centre& fallback_centre, double fallback_half_span) {
    Refine step = refine_job(chain, snap, epoch, rates, centre, half_span);
    if (step.found())
        return step;
    int passes = step.passes;
    step = refine_job(chain, snap, epoch, every_rate(), fallback_centre, fallback_half_span);
    step.passes += passes;
    step.fallback = true;
    return step;
}

// Step 2: rates a_0 - 250, a_0 and a_0 + 250, each about its own extrapolation from (t0, f0). The
// half span is half a rate step times the gap, so neighbouring entries' windows meet.
inline Refine refine_pair(Chain& chain, const acq::Snapshot& snap, double t1, double f0, double a0, double t0) {
    double gap = t1 - t0;
    std::vector<double> rates;
    for (double r = a0 - kRateStep; r <= a0 + kRateStep + 1e-6; r += kRateStep)
        if (std::fabs(r) <= kRateSpan + kRateStep / 2)
            rates.push_back(r);
    Centre centre = [&](double r) { return f0 + r * gap; };
    return refine_or_fallback(chain, snap, t1, rates, centre, kRateStep / 2 * gap, centre, kRateStep / 2 * gap);
}

struct Round {
    Refine f1, f2, f3, f4, f5, f6, f7;      // f6 and f7: second and third capture of T5
    int refines = 1;                        // f1 onwards taken in this round
    double je = NAN, threshold = NAN, cn0 = NAN;
    double residual = NAN, residual_limit = NAN;
    double pair_mismatch = NAN, pair_limit = NAN;
    std::vector<double> fit_epochs;         // points of the four-snapshot fit
    std::vector<double> fit_values;
    std::string event;                      // why the round restarted

    std::vector<const Refine*> taken() const {
        const Refine* all[7] = {&f1, &f2, &f3, &f4, &f5, &f6, &f7};
        return std::vector<const Refine*>(all, all + refines);
    }
};

// Least-squares polynomial of a degree through (epoch, value) points, as weights on the values of the
// polynomial's value at t (derivative 0) or of its second derivative. Time is taken from the mean epoch.
inline std::vector<double> fit_weights(const std::vector<double>& epochs, int degree, double t, int derivative) {
    size_t n = epochs.size();
    int m = degree + 1;
    double mean_epoch = 0;
    for (double e : epochs)
        mean_epoch += e / n;

    // Normal equations, inverted by Gauss-Jordan
    double a[3][6] = {};
    for (int i = 0; i < m; ++i) {
        for (int j = 0; j < m; ++j)
            for (double e : epochs)
                a[i][j] += std::pow(e - mean_epoch, i + j);
        a[i][m + i] = 1;
    }
    for (int i = 0; i < m; ++i) {
        double pivot = a[i][i];
        for (int j = 0; j < 2 * m; ++j)
            a[i][j] /= pivot;
        for (int k = 0; k < m; ++k)
            if (k != i) {
                double factor = a[k][i];
                for (int j = 0; j < 2 * m; ++j)
                    a[k][j] -= factor * a[i][j];
            }
    }

    double x = t - mean_epoch;
    double basis[3] = {1, x, x * x};
    if (derivative == 2)
        basis[0] = basis[1] = 0, basis[2] = 2;
    std::vector<double> weights(n, 0);
    for (size_t k = 0; k < n; ++k)
        for (int i = 0; i < m; ++i)
            for (int j = 0; j < m; ++j)
                weights[k] += basis[i] * a[i][m + j] * std::pow(epochs[k] - mean_epoch, j);
    return weights;
}

inline double apply_weights(const std::vector<double>& weights, const std::vector<double>& values) {
    double sum = 0;
    for (size_t k = 0; k < weights.size(); ++k)
        sum += weights[k] * values[k];
    return sum;
}

inline double weight_gain(const std::vector<double>& weights) {
    double sum = 0;
    for (double w : weights)
        sum += w * w;
    return std::sqrt(sum);
}

// J_e of four points: the least-squares parabola's second derivative
inline double jerk_of_four(const std::vector<double>& epochs, const std::vector<double>& values) {
    return apply_weights(fit_weights(epochs, 2, 0, 2), values);
}

struct Outcome {
    std::vector<Round> rounds;
    bool handed_off = false;
    bool parabola = false;
    double time = NAN, f = NAN, error = NAN;
    int restarts = 0;
    int fallbacks = 0;
    bool missed = false;                    // a refine of the last round off the signal
    std::string failure;                    // exception that stopped the chain
    bool within() const { return handed_off && std::fabs(error) <= kHalfCell; }
};

// Four or more frequencies on their epochs: J_e from the least-squares parabola, switch at three times
// its noise, and a restart when the parabola leaves more than 3 sigma_e of residual. The handoff is
// kLatency after the last capture's epoch.
inline void hand_off_fit(const Chain& chain, Round& r, Outcome& out, const std::vector<const Refine*>& points) {
    std::vector<double> epochs, values;
    double bests = 0, last = -INFINITY;
    for (const Refine* p : points) {
        epochs.push_back(p->epoch);
        values.push_back(p->f);
        bests += p->best;
    }
    for (const Refine* step : r.taken())
        last = std::max(last, step->epoch);
    r.fit_epochs = epochs;
    r.fit_values = values;
    double th = last + kLatency;
    std::vector<double> jerk_weights = fit_weights(epochs, 2, 0, 2);
    r.je = apply_weights(jerk_weights, values);
    r.cn0 = estimate_cn0(bests / points.size());
    double sigma = expected_sigma(r.cn0);
    r.threshold = 3 * weight_gain(jerk_weights) * sigma;

    double squares = 0;
    for (size_t k = 0; k < epochs.size(); ++k) {
        double fitted = apply_weights(fit_weights(epochs, 2, epochs[k], 0), values);
        squares += (values[k] - fitted) * (values[k] - fitted);
    }
    r.residual = std::sqrt(squares / epochs.size());
    r.residual_limit = 3 * sigma;

    char text[64];
    if (std::fabs(r.je) > kEventJerk) {
        std::snprintf(text, sizeof text, "|J_e| %.1f Hz/s^2", std::fabs(r.je));
        r.event = text;
        return;
    }
    if (r.residual > r.residual_limit) {
        std::snprintf(text, sizeof text, "parabola residual %.1f Hz", r.residual);
        r.event = text;
        return;
    }
    out.parabola = std::fabs(r.je) >= r.threshold;
    out.f = apply_weights(fit_weights(epochs, out.parabola ? 2 : 1, th, 0), values);
    out.time = th;
    out.error = out.f - chain.truth.frequency(th);
    out.handed_off = true;
}

// T5 again kPairSpacing later, with the bit edges 5 ms further on within the segments, so that a bit edge
// in mid-segment, which flattens the peak and can move a refine by 10 to 15 Hz, does not fall in both.
// The second frequency is compared with the one that T2 to T5 predict (line of f_4 and f_5 and the
// four-point J_e); within 4 sqrt(2) sigma_e both go into the fit. Otherwise a third capture 303 ms on
// (bit edges 8 ms from T5's) is refined and the two of the three that agree best are kept, or, without a
// third, the one of the pair with the larger best.
inline void last_pair(Chain& chain, Round& r, std::vector<const Refine*>& points, double a01, Refine& last,
                      double& latest) {
    double t4 = r.f4.epoch, t5 = r.f5.epoch;
    double slope = (r.f5.f - r.f4.f) / (t5 - t4);
    double jerk = jerk_of_four({r.f2.epoch, r.f3.epoch, t4, t5}, {r.f2.f, r.f3.f, r.f4.f, r.f5.f});
    double rate5 = slope + jerk * (t5 - t4) / 2;
    auto motion = [&](double t) { return rate5 * (t - t5) + jerk * (t - t5) * (t - t5) / 2; };
    Centre predicted = [&](double) { return r.f5.f + motion(r.f5.epoch + kPairSpacing); };

    double t6 = t5 + kPairSpacing;
    latest = t6;
    chain.data_phase_shift = kPairBitShift;
    acq::Snapshot snap6 = chain.take(t6);
    r.f6 = refine_or_fallback(chain, snap6, t6, {a01}, predicted, 125, predicted, 125);
    r.refines = 6;
    if (!r.f6.found())
        return;
    last = r.f6;
    r.pair_mismatch = r.f6.f - predicted(0);
    r.pair_limit = 4 * std::sqrt(2.0) * expected_sigma(estimate_cn0((double(r.f5.best) + r.f6.best) / 2));
    if (std::fabs(r.pair_mismatch) <= r.pair_limit) {
        points.push_back(&r.f6);
        return;
    }

    double t7 = t6 + kThirdSpacing;
    latest = t7;
    chain.data_phase_shift = kThirdBitShift;
    acq::Snapshot snap7 = chain.take(t7);
    Centre third = [&](double) { return r.f5.f + motion(t7); };
    r.f7 = refine_or_fallback(chain, snap7, t7, {a01}, third, 125, third, 125);
    r.refines = 7;
    points.pop_back();
    if (!r.f7.found()) {
        points.push_back(r.f6.best > r.f5.best ? &r.f6 : &r.f5);
        return;
    }
    last = r.f7;
    const Refine* three[3] = {&r.f5, &r.f6, &r.f7};
    double at5[3];
    for (int k = 0; k < 3; ++k)
        at5[k] = three[k]->f - motion(three[k]->epoch);
    int drop = 0;
    double closest = INFINITY;
    for (int k = 0; k < 3; ++k) {
        double d = std::fabs(at5[(k + 1) % 3] - at5[(k + 2) % 3]);
        if (d < closest)
            closest = d, drop = k;
    }
    for (int k = 0; k < 3; ++k)
        if (k != drop)
            points.push_back(three[k]);
}

// Steps 2 to 5 from a found (t0, f0, a0) and the first round's step 2. gap is T2 - T1 of the first
// round and spacing its T4 - T3; a restart uses 1 s and draws the spacing.
inline Outcome run_chain(Chain& chain, double t0, double f0, double a0, const Refine& first_pair, double gap,
                         double spacing) {
    Outcome out;
    Refine f1 = first_pair;
    Refine last;
    last.epoch = t0, last.f = f0, last.entry_rate = a0;
    for (int round = 0;; ++round) {
        Round r;
        r.f1 = f1;
        if (f1.found())
            last = f1;
        double a01 = (f1.f - f0) / (f1.epoch - t0);
        double t2 = f1.epoch + gap, t3 = t2 + 1, t4 = t3 + spacing, t5 = t4 + chain.t5_spacing;
        double latest = t2;

        // T2, T3 and T4 at the rate a_01
        acq::Snapshot snap2 = chain.take(t2);
        double half2 = t2_half_span(gap);
        r.f2 = refine_or_fallback(chain, snap2, t2, {a01}, [&](double rate) { return f1.f + rate * gap; }, half2,
                                  [&](double rate) { return f1.f + rate * gap; },
                                  std::max(half2, kRateStep / 2 * gap));
        r.refines = 2;
        if (!r.f2.found()) {
            r.event = "f_2 not found";
        } else {
            last = r.f2;
            latest = t3;
            acq::Snapshot snap3 = chain.take(t3);
            Centre from_f2 = [&](double rate) { return r.f2.f + rate * (t3 - t2); };
            r.f3 = refine_or_fallback(chain, snap3, t3, {a01}, from_f2, 125, from_f2,
                                      std::max(125.0, kRateStep / 2 * (t3 - t2)));
            r.refines = 3;
            if (!r.f3.found()) {
                r.event = "f_3 not found";
            } else {
                last = r.f3;
                latest = t4;
                acq::Snapshot snap4 = chain.take(t4);
                double line = r.f2.f + (r.f3.f - r.f2.f) * (t4 - t2) / (t3 - t2);
                r.f4 = refine_or_fallback(chain, snap4, t4, {a01}, [&](double) { return line; }, 125,
                                          [&](double rate) { return r.f3.f + rate * (t4 - t3); },
                                          std::max(125.0, kRateStep / 2 * (t4 - t3)));
                r.refines = 4;
                if (!r.f4.found()) {
                    r.event = "f_4 not found";
                } else if (chain.snapshots == 4) {
                    last = r.f4;
                    latest = t5;
                    acq::Snapshot snap5 = chain.take(t5);
                    double line = r.f3.f + (r.f4.f - r.f3.f) * (t5 - t3) / (t4 - t3);
                    r.f5 = refine_or_fallback(chain, snap5, t5, {a01}, [&](double) { return line; }, 125,
                                              [&](double rate) { return r.f4.f + rate * (t5 - t4); },
                                              std::max(125.0, kRateStep / 2 * (t5 - t4)));
                    r.refines = 5;
                    if (!r.f5.found()) {
                        r.event = "f_5 not found";
                    } else {
                        last = r.f5;
                        std::vector<const Refine*> points = {&r.f2, &r.f3, &r.f4, &r.f5};
                        if (chain.last_pair)
                            last_pair(chain, r, points, a01, last, latest);
                        hand_off_fit(chain, r, out, points);
                    }
                } else {
                    last = r.f4;

                    // Jerk estimate, line and parabola on the measured epochs
                    double th = t4 + kLatency;
                    double d23 = (r.f3.f - r.f2.f) / (t3 - t2), d34 = (r.f4.f - r.f3.f) / (t4 - t3);
                    double second = (d34 - d23) / (t4 - t2);
                    r.je = 2 * second;
                    r.cn0 = estimate_cn0((double(r.f2.best) + r.f3.best + r.f4.best) / 3);
                    r.threshold = 3 * std::sqrt(6.0) * expected_sigma(r.cn0);
                    if (std::fabs(r.je) > kEventJerk) {
                        char text[64];
                        std::snprintf(text, sizeof text, "|J_e| %.1f Hz/s^2", std::fabs(r.je));
                        r.event = text;
                    } else {
                        double tm = (t2 + t3 + t4) / 3, fm = (r.f2.f + r.f3.f + r.f4.f) / 3;
                        double sxy = (t2 - tm) * (r.f2.f - fm) + (t3 - tm) * (r.f3.f - fm) + (t4 - tm) * (r.f4.f - fm);
                        double sxx = (t2 - tm) * (t2 - tm) + (t3 - tm) * (t3 - tm) + (t4 - tm) * (t4 - tm);
                        double parabola = r.f2.f + d23 * (th - t2) + second * (th - t2) * (th - t3);
                        out.parabola = std::fabs(r.je) >= r.threshold;
                        out.f = out.parabola ? parabola : fm + sxy / sxx * (th - tm);
                        out.time = th;
                        out.error = out.f - chain.truth.frequency(th);
                        out.handed_off = true;
                    }
                }
            }
        }
        for (const Refine* step : r.taken())
            out.fallbacks += step->fallback;
        out.rounds.push_back(r);
        if (out.handed_off) {
            for (const Refine* step : r.taken())
                out.missed |= !step->hit;
            return out;
        }
        if (round == kMaxRestarts)
            return out;

        // Event: step 2 again from the last frequency found, with a new pair
        ++out.restarts;
        t0 = last.epoch;
        f0 = last.f;
        a0 = last.entry_rate;
        double t1 = latest + 1;
        acq::Snapshot snap1 = chain.take(t1);
        f1 = refine_pair(chain, snap1, t1, f0, a0, t0);
        gap = 1;
        spacing = 1 + 0.05 * chain.unit();
        if (chain.snapshots == 4)
            chain.t5_spacing = 1 + 0.05 * chain.unit();
    }
}

// The same, with an exception kept as the chain's failure
inline Outcome run_chain_caught(Chain& chain, double t0, double f0, double a0, const Refine& first_pair, double gap,
                                double spacing) {
    try {
        return run_chain(chain, t0, f0, a0, first_pair, gap, spacing);
    } catch (const std::exception& e) {
        Outcome out;
        out.failure = e.what();
        return out;
    }
}

// Profiles after T1, drawn per chain
enum class Profile { kSteady, kThrottle, kCutoff };

struct ChainSpec {
    Profile profile = Profile::kSteady;
    int gap = 0;                            // index into kGaps
    int placement = 0;                      // cutoff: index into the placements of the snapshot count
    double duration = 0;                    // cutoff ramp, s
};

const double kGaps[2] = {1.0, 10.8};
const char* const kPlacements[4] = {"T1-T2", "T2-T3", "T3-T4", "T4-handoff"};
const char* const kPlacementsOfFour[5] = {"T1-T2", "T2-T3", "T3-T4", "T4-T5", "T5-handoff"};

inline const char* placement_name(int placement, int snapshots) {
    return snapshots == 4 ? kPlacementsOfFour[placement] : kPlacements[placement];
}

inline const char* profile_name(Profile p) {
    return p == Profile::kSteady ? "steady" : (p == Profile::kThrottle ? "throttle" : "cutoff");
}

// Chains of one trial at a C/N0
inline std::vector<ChainSpec> chain_specs(bool steady, bool throttle, bool cutoff, int snapshots) {
    std::vector<ChainSpec> specs;
    for (int g = 0; g < 2; ++g) {
        if (steady)
            specs.push_back({Profile::kSteady, g, 0, 0});
        if (throttle)
            specs.push_back({Profile::kThrottle, g, 0, 0});
        if (cutoff)
            for (double duration : {0.1, 1.0})
                for (int p = 0; p < snapshots + 1; ++p)
                    specs.push_back({Profile::kCutoff, g, p, duration});
    }
    return specs;
}

// Profile terms on the T0 motion and the first round's T4 - T3 (and T5 - T4). T1 is shared by every
// chain of a trial, so a cutoff in T1-T2 starts after T1's snapshot has ended.
inline double apply_profile(const ChainSpec& spec, Chain& chain) {
    double spacing = 1 + 0.05 * chain.unit();
    double t2 = 1 + kGaps[spec.gap], t3 = t2 + 1, t4 = t3 + spacing;
    if (chain.snapshots == 4)
        chain.t5_spacing = 1 + 0.05 * std::uniform_real_distribution<double>(0.0, 1.0)(chain.spacing_random);
    double t5 = t4 + chain.t5_spacing;
    if (spec.profile == Profile::kThrottle) {
        chain.truth.throttle_start = t2 - 0.5;
        chain.truth.throttle_jerk = chain.unit() < 0.5 ? -kThrottleJerk : kThrottleJerk;
    }
    if (spec.profile == Profile::kCutoff) {
        const double edges_of_three[5] = {1.1, t2, t3, t4, t4 + kLatency};
        const double edges_of_four[6] = {1.1, t2, t3, t4, t5, t5 + kLatency};
        const double* edges = chain.snapshots == 4 ? edges_of_four : edges_of_three;
        double low = edges[spec.placement], high = edges[spec.placement + 1];
        chain.truth.event_start = low + (high - low) * chain.unit();
        chain.truth.event_duration = spec.duration;
        chain.truth.event_rate = kCutoffRate;
    }
    return spacing;
}

// Wilson score interval, 95 %
inline void wilson(int k, int n, double& low, double& high) {
    const double z = 1.959963984540054;
    if (n <= 0) {
        low = 0, high = 1;
        return;
    }
    double p = double(k) / n;
    double centre = (p + z * z / (2 * n)) / (1 + z * z / n);
    double half = z * std::sqrt(p * (1 - p) / n + z * z / (4.0 * n * n)) / (1 + z * z / n);
    low = std::max(0.0, centre - half);
    high = std::min(1.0, centre + half);
}

inline double rms(const std::vector<double>& values) {
    double sum = 0;
    for (double v : values)
        sum += v * v;
    return values.empty() ? NAN : std::sqrt(sum / values.size());
}

inline double mean(const std::vector<double>& values) {
    double sum = 0;
    for (double v : values)
        sum += v;
    return values.empty() ? NAN : sum / values.size();
}

inline double percentile(std::vector<double> values, double p) {
    if (values.empty())
        return NAN;
    std::sort(values.begin(), values.end());
    size_t index = size_t(std::ceil(p * values.size())) - 1;
    return values[std::min(index, values.size() - 1)];
}

// Summary of the chains of one profile, C/N0 and gap
struct Summary {
    int chains = 0, handed_off = 0, within = 0, restarted = 0, fallbacks = 0, parabolas = 0, misses = 0;
    double worst = 0;                       // infinite when a chain did not hand off
    std::vector<double> errors, je_errors, cn0s, refine_errors;

    void add(const Outcome& o, const Motion& truth) {
        ++chains;
        restarted += o.restarts > 0;
        fallbacks += o.fallbacks;
        if (!o.handed_off) {
            worst = INFINITY;
            return;
        }
        ++handed_off;
        within += o.within();
        parabolas += o.parabola;
        misses += o.missed;
        worst = std::max(worst, std::fabs(o.error));
        errors.push_back(std::fabs(o.error));

        // J_e against the same estimate made from the true frequency
        const Round& r = o.rounds.back();
        double t2 = r.f2.epoch, t3 = r.f3.epoch, t4 = r.f4.epoch;
        if (!r.fit_epochs.empty()) {
            std::vector<double> values;
            for (double t : r.fit_epochs)
                values.push_back(truth.frequency(t));
            je_errors.push_back(r.je - apply_weights(fit_weights(r.fit_epochs, 2, 0, 2), values));
        } else {
            double d23 = (truth.frequency(t3) - truth.frequency(t2)) / (t3 - t2);
            double d34 = (truth.frequency(t4) - truth.frequency(t3)) / (t4 - t3);
            je_errors.push_back(r.je - 2 * (d34 - d23) / (t4 - t2));
        }
        cn0s.push_back(r.cn0);
        std::vector<const Refine*> steps = r.taken();
        for (size_t k = 1; k < steps.size(); ++k)
            if (steps[k]->hit)
                refine_errors.push_back(steps[k]->error);
    }
};

// One line per round of a chain, for the log
inline std::string round_text(const Round& r) {
    auto step = [](const char* name, const Refine& s) {
        char text[120];
        std::snprintf(text, sizeof text, "%s %+.2f Hz best %u%s%s", name, s.error, s.best,
                      s.fallback ? " fallback" : "", s.hit ? "" : " MISS");
        return std::string(text);
    };
    std::string text = step("f_1", r.f1);
    if (r.refines >= 2)
        text += "; " + step("f_2", r.f2);
    if (r.refines >= 3)
        text += "; " + step("f_3", r.f3);
    if (r.refines >= 4)
        text += "; " + step("f_4", r.f4);
    if (r.refines >= 5)
        text += "; " + step("f_5", r.f5);
    if (r.refines >= 6)
        text += "; " + step("f_5b", r.f6);
    if (r.refines >= 7)
        text += "; " + step("f_5c", r.f7);
    if (!std::isnan(r.pair_mismatch)) {
        char pair[96];
        std::snprintf(pair, sizeof pair, "; pair mismatch %+.1f Hz against %.1f", r.pair_mismatch, r.pair_limit);
        text += pair;
    }
    if (!std::isnan(r.je)) {
        char tail[160];
        std::snprintf(tail, sizeof tail, "; J_e %+.1f Hz/s^2 against %.1f, C/N0 estimate %.1f dB-Hz", r.je,
                      r.threshold, r.cn0);
        text += tail;
        if (!std::isnan(r.residual)) {
            std::snprintf(tail, sizeof tail, ", residual %.1f Hz against %.1f", r.residual, r.residual_limit);
            text += tail;
        }
    }
    if (!r.event.empty())
        text += "; EVENT " + r.event;
    return text;
}

struct ChainRecord {
    int trial = 0;
    bool detected = false;
    ChainSpec spec;
    Motion truth;
    Outcome outcome;
};

using Say = void (*)(const char* format, ...);

// Chain lines, summaries and the checks of one C/N0. Steady and throttle must hand off within half a
// cell in every detected trial; the cutoff chains are reported only.
inline int report(Say say, double cn0, const std::vector<ChainRecord>& records,
                  const std::function<bool(bool)>& check, int snapshots) {
    int failures = 0;
    for (const ChainRecord& c : records) {
        const Outcome& o = c.outcome;
        bool cutoff = c.spec.profile == Profile::kCutoff;
        bool third = !o.rounds.empty() && o.rounds.back().refines == 7;
        if (!c.detected ||
            (!cutoff && !o.restarts && !o.fallbacks && !o.missed && !third && o.within() && o.failure.empty()))
            continue;
        char what[96] = "";
        if (cutoff)
            std::snprintf(what, sizeof what, " %.1f s in %s at %.2f s", c.spec.duration,
                          placement_name(c.spec.placement, snapshots), c.truth.event_start);
        if (c.spec.profile == Profile::kThrottle)
            std::snprintf(what, sizeof what, " %+.1f Hz/s^2 from %.1f s", c.truth.throttle_jerk, c.truth.throttle_start);
        say("cn0 %.1f trial %d %s%s, T2 - T1 = %.1f s: doppler %.1f rate %.1f jerk %+.2f\n", cn0, c.trial,
            profile_name(c.spec.profile), what, kGaps[c.spec.gap], c.truth.doppler, c.truth.rate, c.truth.jerk);
        for (size_t k = 0; k < o.rounds.size(); ++k)
            say("  round %zu: %s\n", k, round_text(o.rounds[k]).c_str());
        if (!o.failure.empty())
            say("  CHAIN FAILED: %s\n", o.failure.c_str());
        else if (o.handed_off)
            say("  handoff at %.2f s along the %s, error %+.2f Hz%s\n", o.time, o.parabola ? "parabola" : "line",
                o.error, o.within() ? "" : " OVER 12.5 Hz");
        else
            say("  NO HANDOFF after %d restarts\n", o.restarts);
    }

    for (Profile profile : {Profile::kSteady, Profile::kThrottle}) {
        int within = 0, chains = 0;
        for (int g = 0; g < 2; ++g) {
            Summary s;
            for (const ChainRecord& c : records)
                if (c.detected && c.spec.profile == profile && c.spec.gap == g)
                    s.add(c.outcome, c.truth);
            if (s.chains == 0)
                continue;
            double low, high;
            wilson(s.within, s.chains, low, high);
            say("cn0 %.1f %s, T2 - T1 = %4.1f s: C/N0 estimate %.2f dB-Hz (sigma_e %.2f Hz), refine error rms %.2f Hz, "
                "J_e error rms %.2f Hz/s^2, parabola %d, restarted %d, fallbacks %d, refine misses %d, no handoff %d\n",
                cn0, profile_name(profile), kGaps[g], mean(s.cn0s), expected_sigma(mean(s.cn0s)), rms(s.refine_errors),
                rms(s.je_errors), s.parabolas, s.restarted, s.fallbacks, s.misses, s.chains - s.handed_off);
            say("cn0 %.1f %s, T2 - T1 = %4.1f s: |handoff error| max %.2f Hz 95 %% %.2f Hz rms %.2f Hz, within 12.5 Hz "
                "%d/%d (95 %% Wilson %.3f to %.3f) %s\n",
                cn0, profile_name(profile), kGaps[g], s.worst, percentile(s.errors, 0.95), rms(s.errors), s.within,
                s.chains, low, high, s.worst <= kHalfCell ? "within 12.5 Hz" : "OVER 12.5 Hz");
            failures += !check(s.worst <= kHalfCell);
            within += s.within;
            chains += s.chains;
        }
        if (chains)
            say("cn0 %.1f %s, both gaps: within 12.5 Hz %d/%d\n", cn0, profile_name(profile), within, chains);
    }

    for (double duration : {0.1, 1.0})
        for (int p = 0; p < snapshots + 1; ++p)
            for (int g = 0; g < 2; ++g) {
                Summary caught, missed;
                for (const ChainRecord& c : records)
                    if (c.detected && c.spec.profile == Profile::kCutoff && c.spec.duration == duration &&
                        c.spec.placement == p && c.spec.gap == g)
                        (c.outcome.restarts ? caught : missed).add(c.outcome, c.truth);
                if (caught.chains + missed.chains == 0)
                    continue;
                say("cn0 %.1f cutoff %.1f s in %-10s T2 - T1 = %4.1f s: restarted %d/%d, within 12.5 Hz %d, max "
                    "%.2f Hz, no handoff %d; not restarted %d, within %d, max %.2f Hz, fallbacks %d\n",
                    cn0, duration, placement_name(p, snapshots), kGaps[g], caught.chains, caught.chains + missed.chains,
                    caught.within, caught.worst, caught.chains - caught.handed_off, missed.chains, missed.within,
                    missed.worst, missed.fallbacks);
            }
    return failures;
}

}  // namespace handoff

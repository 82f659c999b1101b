// Synthetic GPS C/A snapshots at 2.048 Msps complex baseband
#pragma once

#include "acq_model.h"

namespace acq {

struct SignalSpec {
    int prn = 1;
    double delay = 0;        // samples, code start in the block at the reference epoch
    double doppler = 0;      // Hz at the reference epoch
    double rate = 0;         // Hz/s
    double cn0 = 45;         // dB-Hz against noise_reference
    double amplitude = -1;   // LSB, overrides cn0 when set
    double phase = 0;        // carrier phase at the reference epoch, cycles
    double jerk = 0;         // Hz/s^2
    double event_time = 0;       // s from the reference epoch at which the rate starts to change
    double event_duration = 0;   // s over which it changes linearly, 0 for no event
    double event_rate = 0;       // Hz/s, whole change of the rate over the event
    uint64_t data_seed = 0;  // 50 bit/s navigation data when nonzero
    int data_phase = 0;      // code periods from the last bit edge to the reference code period, 0..19
};

struct SignalConfig {
    uint64_t seed = 1;
    double noise_sigma = 16;        // LSB per component after the front-end gain
    double noise_reference = -1;    // sigma that C/N0 refers to, noise_sigma when unset
    std::vector<SignalSpec> signals;
};

double signal_amplitude(const SignalSpec& s, const SignalConfig& config);
int data_bit(const SignalSpec& s, int64_t code_period);   // +1 or -1, code period 0 starts at the delay
Snapshot generate_snapshot(const SignalConfig& config);

}  // namespace acq

// Acquisition subsystem reference model: bit-exact datapath and its float twin
#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <string>
#include <vector>

namespace acq {

// Grid and time base
constexpr int kBlock = 2048;
constexpr int kBlocksPerSegment = 10;
constexpr int kSegmentSamples = 20480;
constexpr int kSegments = 20;
constexpr int kSnapshotSamples = 409600;
constexpr int kRows = 2048;
constexpr int kColumns = 32;
constexpr int kFineCells = 10;
constexpr int kStoreWords = 20480;
constexpr int kStoreModulus = 20479;
constexpr double kSampleRate = 2.048e6;
constexpr double kCarrierL1 = 1575.42e6;
constexpr double kChipRate = 1.023e6;
constexpr double kFineCellHz = 25.0;
constexpr int64_t kCoarseStep = int64_t(1) << 35;  // 250 Hz in NCO units

struct Iq {
    int32_t re = 0;
    int32_t im = 0;
};

struct Sample {
    int8_t i = 0;
    int8_t q = 0;
};

using Snapshot = std::vector<Sample>;  // kSnapshotSamples entries
using Block = std::array<Iq, kBlock>;

// Arithmetic helpers
int64_t rnd(int64_t x, int n);          // (x + 2^(n-1)) >>> n, rnd(x, 0) = x
int64_t rne(int64_t x, int n);          // round half to even, (x + 2^(n-1) - 1 + x[n]) >>> n
int64_t sat(int64_t x, int bits);       // signed clamp
int64_t usat(int64_t x, int bits);      // unsigned clamp
int64_t wrap(int64_t x, int bits);      // keep the low bits, sign-extended
Iq cmul10(Iq d, Iq w);

// Tables
int cos127(int p);                      // round(127 cos(2 pi p / 1024)), p = 0..1023
int sin127(int p);
Iq twiddle(int e);                      // TW[e], e = 0..1023
Iq horner_rotation(int k);              // r_k, k = 0..9

// NCO and mixer
struct Nco {
    uint64_t phase = 0;                 // 48 bits
    uint64_t freq = 0;                  // 48 bits
    uint64_t chirp = 0;                 // CHIRP sign-extended to 48 bits
};
Nco nco_start(int64_t freq_lane, int32_t chirp);   // state at a segment start
Iq mix(Sample s, uint64_t phase);
Iq nco_mix(Nco& nco, Sample s);                    // mix, then advance

// Block start in the snapshot for segment m, block j
int64_t block_start(int m, int j, int32_t sigma);
// Carrier wipe-off of one segment: 20,480 mixed samples, block by block
void mix_segment(const Snapshot& snap, int m, int64_t freq_lane, int32_t chirp, int32_t sigma,
                 std::vector<Iq>& out);

// Transforms, in place on 2048 points
void fft_dif(Block& x, uint32_t scale_mask);       // natural in, bit-reversed out
void ifft_dit(Block& y, uint32_t scale_mask);      // bit-reversed in, natural out
void replica_multiply(const Block& x, const Block& s, int mshift, Block& p);
Iq corr_round(Iq y);                               // 9-bit correlation
uint32_t bitrev11(uint32_t i);

// Segment store
uint32_t segment_stride(uint64_t m);               // 2048^m mod 20,479
uint32_t segment_address(uint64_t m, uint32_t t);  // A_m(t)

// Fine-Doppler bank for one delay: c[j], j = 0..9, gives Y[k], k = 0..9
void horner_bank(const Iq c[kBlocksPerSegment], Iq y[kFineCells]);

// Trajectory values
int64_t slip_value(int32_t sigma, int j);          // 40-bit value before rounding
int32_t slip(int32_t sigma, int j);                // slip_j
int32_t dcol(int32_t kcol, int m);                 // dcol_m with KJERK = 0
int32_t dcol(int32_t kcol, int32_t kjerk, int m);  // dcol_m
int32_t dd(int32_t alpha, int32_t beta, int m);    // dd_m
int32_t chirp_of_segment(int32_t chirp, int32_t jchirp, int m);   // CHIRP_m
inline int u_of(int m) { return 19 - 2 * m; }

// Accumulator
uint32_t update_value(Iq y, int pshift);           // U = min(8191, rnd(P, PSHIFT))
uint32_t cell_accumulate(uint32_t cell, uint32_t u);

// Peak search
struct PassResult {
    uint32_t best = 0;
    int row = 0;
    int col = 0;
    uint32_t next = 0;
    uint32_t ratio = 0;                            // Q8.8
    int frac = 0;                                  // 1/256 cell, -128..128
};
// grid[row * kColumns + col]; candidate columns 7 + dmax to 24 + dmin
PassResult peak_search(const uint32_t* grid, int dmax, int dmin);

// Candidate sort
struct PassInfo {
    int index = 0;                                 // pass number in the job
    int prn = 0;
    int rate = 0;                                  // rate entry
    int window = 0;
    int dmax = 0;
    int dmin = 0;
    int64_t freq_lane0 = 0;                        // F_0 of the window, NCO units
};
struct Candidate {
    PassInfo pass;
    PassResult result;
    int rank = 0;
};
// Four largest best of one PRN, ties to the earlier pass, rank 0 first
std::vector<Candidate> sort_candidates(const std::vector<Candidate>& passes);

// Records
uint16_t record_checksum(const std::vector<uint16_t>& words);   // makes the sum zero
std::vector<uint16_t> encode_candidate(const Candidate& c, uint16_t sequence, int job_id, int flags);
std::vector<uint16_t> encode_job_end(uint16_t sequence, int job_id, int status, uint32_t passes);
constexpr int kStatusDone = 0x02;

// Replica
std::array<uint8_t, 1023> ca_code(int prn);                     // chips, 1 = 1, PRN 1..32
Block replica_block(int prn);                                   // +-127 samples before the FFT
Block replica_spectrum(int prn, uint32_t rscale);               // S[i] in stream order

// Rate table and job
struct RateEntry {
    int nwin = 1;
    int64_t f0 = 0;
    int64_t fstep = 0;
    int32_t chirp = 0;
    int32_t sig0 = 0;
    int32_t sigstep = 0;
    int32_t alpha0 = 0;
    int32_t astep = 0;
    int32_t beta = 0;
    int32_t kcol = 0;
    int32_t jchirp = 0;
    int32_t kjerk = 0;
};

struct JobConfig {
    int slot = 0;
    int job_id = 0;
    uint32_t prn_mask = 0;
    std::vector<RateEntry> rates;
    uint32_t fscale = 0x124;
    uint32_t iscale = 0x2AA;
    uint32_t rscale = 0x555;
    int mshift = 8;
    int pshift = 10;
    int32_t sig_lane = 0;
    int32_t alpha_lane = 0;
    int flags = 0;                                 // candidate record flags (bit 0 snapshot invalid)
    bool slot_valid = true;                        // false ends the job with ERROR 1
};

RateEntry make_rate_entry(double rate_hz_per_s, double f_lo_hz, double f_hi_hz);
RateEntry make_rate_entry(double rate_hz_per_s, double jerk_hz_per_s2, double f_lo_hz, double f_hi_hz);
struct LaneOffsets {
    int32_t sig_lane;
    int32_t alpha_lane;
};
LaneOffsets lane_offsets();                        // SIG_LANE and ALPHA_LANE for 250 Hz
void set_default_offsets(JobConfig& job);          // fills sig_lane and alpha_lane

// Per-lane values of one pass
struct LaneParams {
    int64_t freq = 0;                              // F_L, signed 48-bit
    int32_t chirp = 0;
    int32_t sigma = 0;
    int32_t alpha = 0;
    int32_t beta = 0;
    int32_t kcol = 0;
    int32_t jchirp = 0;
    int32_t kjerk = 0;
};
LaneParams lane_params(const RateEntry& r, int window, int lane, const JobConfig& job);
double nco_to_hz(int64_t freq);
int64_t hz_to_nco(double hz);
// Reference-epoch Doppler of a candidate
double candidate_doppler_hz(int64_t freq_lane0, int col, int frac);
// dmax and dmin of a rate entry
void column_walk(int32_t kcol, int& dmax, int& dmin);
void column_walk(int32_t kcol, int32_t kjerk, int& dmax, int& dmin);
// Every dcol_m within the guard columns, from the exact values at u = +-19
bool entry_fits_window(int32_t kcol, int32_t kjerk);
// Mean distance of the track from the signal, in Hz, from the rounding of the quadratic column term
double track_offset_hz(const RateEntry& r);

// One lane, one segment
struct Update {
    int row = 0;
    int col = 0;
    int32_t re = 0;
    int32_t im = 0;
};
struct Scaling {
    uint32_t fscale = 0x124;
    uint32_t iscale = 0x2AA;
    int mshift = 8;
};
// Correlations of one segment in production order t = 2048 j + d
void lane_correlate(const Snapshot& snap, const LaneParams& lane, int m, const Block& replica,
                    const Scaling& scaling, std::vector<Iq>& corr);
// Updates of one segment in emission order; outputs outside 0..31 are dropped and counted
std::vector<Update> lane_segment(const Snapshot& snap, const LaneParams& lane, int lane_index, int m,
                                 const Block& replica, const Scaling& scaling, int* drops = nullptr);
// The same from the segment's correlations (fine-Doppler stage and lane output)
std::vector<Update> lane_updates(const std::vector<Iq>& corr, const LaneParams& lane, int lane_index, int m,
                                 int* drops = nullptr);

// Job runner
using PassCallback =
    std::function<void(const PassInfo& pass, const uint32_t* grid, const PassResult& result)>;
struct JobResult {
    std::vector<uint16_t> records;
    std::vector<Candidate> candidates;             // in record order
    uint32_t passes = 0;
    int status = 0;                                // STATUS[7:0] in the job-end record
    uint64_t track_drops = 0;
    uint16_t next_sequence = 0;
};
// Probe of run_job for the trace unit. on_segment sees every lane segment with its correlations
// and in-window updates, lane 0's twenty segments of a pass before lane 1's. With pass_limit set,
// the job stops before that pass and returns only the records of its finished PRNs, no job-end
// record and status 0, and stopped is set.
struct JobProbe {
    std::function<void(const PassInfo& pass, int lane, int m, const std::vector<Iq>& corr,
                       const std::vector<Update>& updates)>
        on_segment;
    long pass_limit = -1;                          // -1 runs the whole job
    bool stopped = false;
};
// ERROR code checked at START: 3 for a bad job (RATE_COUNT 0 or above 16, NWIN 0, an entry that fails
// entry_fits_window, empty mask), 1 for a slot that is not valid, else 0
int job_error(const JobConfig& job);
JobResult run_job(const JobConfig& job, const Snapshot& snap, const PassCallback& on_pass = nullptr,
                  uint16_t first_sequence = 0, JobProbe* probe = nullptr);

// Float twin: same grid, track and peak search, double precision, no rounding or saturation
struct FloatPassResult {
    double best = 0;
    int row = 0;
    int col = 0;
    double next = 0;
    double ratio = 0;
    double frac = 0;                               // fraction of a cell, -0.5..0.5
};
struct FloatCandidate {
    PassInfo pass;
    FloatPassResult result;
    int rank = 0;
};
FloatPassResult peak_search_float(const double* grid, int dmax, int dmin);
using FloatPassCallback =
    std::function<void(const PassInfo& pass, const double* grid, const FloatPassResult& result)>;
// Cubic terms of the entry's jerk that the datapath leaves out, off unless asked for
struct FloatOptions {
    bool cubic_phase = false;                      // 2 pi J tau^3 / 6 in each segment's dechirp
    bool cubic_delay = false;                      // (fs/f_L1) J (t_m - t_ref)^3 / 6 added to dd_m
};
std::vector<FloatCandidate> run_job_float(const JobConfig& job, const Snapshot& snap,
                                          const FloatPassCallback& on_pass = nullptr,
                                          const FloatOptions& options = FloatOptions());
double entry_jerk(int32_t jchirp);                 // J in Hz/s^2 that JCHIRP stands for
double cubic_phase_rad(double jerk, int q);        // at sample q = 2048 j + n of a segment
double cubic_delay_samples(double jerk, int m);    // of segment m, in rows

// Snapshot files: 409,600 pairs of int8 (I, Q), no header
Snapshot read_snapshot(const std::string& path);   // throws std::runtime_error
void write_snapshot(const std::string& path, const Snapshot& snap);

}  // namespace acq

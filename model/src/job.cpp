// Lane segments, passes and the job runner
#include "acq_model.h"

#include <algorithm>

namespace acq {

void lane_correlate(const Snapshot& snap, const LaneParams& lane, int m, const Block& replica,
                    const Scaling& scaling, std::vector<Iq>& corr) {
    corr.resize(kSegmentSamples);
    Nco nco = nco_start(lane.freq, chirp_of_segment(lane.chirp, lane.jchirp, m));
    Block x, p;
    for (int j = 0; j < kBlocksPerSegment; ++j) {
        int64_t x0 = block_start(m, j, lane.sigma);
        for (int n = 0; n < kBlock; ++n)
            x[n] = nco_mix(nco, snap[x0 + n]);
        fft_dif(x, scaling.fscale);
        replica_multiply(x, replica, scaling.mshift, p);
        ifft_dit(p, scaling.iscale);
        for (int d = 0; d < kBlock; ++d)
            corr[j * kBlock + d] = corr_round(p[d]);
    }
}

std::vector<Update> lane_segment(const Snapshot& snap, const LaneParams& lane, int lane_index, int m,
                                 const Block& replica, const Scaling& scaling, int* drops) {
    std::vector<Iq> corr;
    lane_correlate(snap, lane, m, replica, scaling, corr);
    return lane_updates(corr, lane, lane_index, m, drops);
}

std::vector<Update> lane_updates(const std::vector<Iq>& corr, const LaneParams& lane, int lane_index, int m,
                                 int* drops) {
    int row_offset = dd(lane.alpha, lane.beta, m);
    int col_offset = 6 + 10 * lane_index + dcol(lane.kcol, lane.kjerk, m);
    std::vector<Update> updates;
    updates.reserve(kBlock * kFineCells);
    int dropped = 0;
    for (int d = 0; d < kBlock; ++d) {
        Iq c[kBlocksPerSegment];
        for (int j = 0; j < kBlocksPerSegment; ++j)
            c[j] = corr[j * kBlock + d];
        Iq y[kFineCells];
        horner_bank(c, y);
        for (int k = 0; k < kFineCells; ++k) {
            int col = col_offset + k;
            if (col < 0 || col >= kColumns) {
                ++dropped;
                continue;
            }
            updates.push_back({(d + row_offset) & (kRows - 1), col, y[k].re, y[k].im});
        }
    }
    if (drops)
        *drops = dropped;
    return updates;
}

int job_error(const JobConfig& job) {
    if (job.rates.empty() || job.rates.size() > 16 || job.prn_mask == 0)
        return 3;
    for (const RateEntry& r : job.rates)
        if (r.nwin <= 0 || r.nwin > 4095 || !entry_fits_window(r.kcol, r.kjerk))
            return 3;
    if (!job.slot_valid)
        return 1;
    return 0;
}

JobResult run_job(const JobConfig& job, const Snapshot& snap, const PassCallback& on_pass,
                  uint16_t first_sequence, JobProbe* probe) {
    JobResult result;
    uint16_t sequence = first_sequence;
    int error = job_error(job);
    Scaling scaling{job.fscale, job.iscale, job.mshift};
    std::vector<uint32_t> grid(kRows * kColumns);

    for (int prn = 1; prn <= 32 && error == 0; ++prn) {
        if (!((job.prn_mask >> (prn - 1)) & 1))
            continue;
        Block replica = replica_spectrum(prn, job.rscale);
        std::vector<Candidate> passes;

        for (size_t rate = 0; rate < job.rates.size(); ++rate) {
            const RateEntry& entry = job.rates[rate];
            int dmax, dmin;
            column_walk(entry.kcol, entry.kjerk, dmax, dmin);
            for (int window = 0; window < entry.nwin; ++window) {
                if (probe && probe->pass_limit >= 0 && long(result.passes) >= probe->pass_limit) {
                    probe->stopped = true;
                    return result;
                }

                Candidate c;
                c.pass.index = int(result.passes);
                c.pass.prn = prn;
                c.pass.rate = int(rate);
                c.pass.window = window;
                c.pass.dmax = dmax;
                c.pass.dmin = dmin;
                c.pass.freq_lane0 = lane_params(entry, window, 0, job).freq;

                std::fill(grid.begin(), grid.end(), 0);
                for (int lane = 0; lane < 2; ++lane) {
                    LaneParams params = lane_params(entry, window, lane, job);
                    for (int m = 0; m < kSegments; ++m) {
                        std::vector<Iq> corr;
                        lane_correlate(snap, params, m, replica, scaling, corr);
                        int drops = 0;
                        std::vector<Update> updates = lane_updates(corr, params, lane, m, &drops);
                        if (probe && probe->on_segment)
                            probe->on_segment(c.pass, lane, m, corr, updates);
                        for (const Update& u : updates) {
                            uint32_t& cell = grid[u.row * kColumns + u.col];
                            cell = cell_accumulate(cell, update_value({u.re, u.im}, job.pshift));
                        }
                        result.track_drops += drops;
                    }
                }

                c.result = peak_search(grid.data(), dmax, dmin);
                if (on_pass)
                    on_pass(c.pass, grid.data(), c.result);
                passes.push_back(c);
                ++result.passes;
            }
        }

        for (const Candidate& c : sort_candidates(passes)) {
            std::vector<uint16_t> words = encode_candidate(c, sequence++, job.job_id, job.flags);
            result.records.insert(result.records.end(), words.begin(), words.end());
            result.candidates.push_back(c);
        }
    }

    result.status = kStatusDone | (error << 4);
    std::vector<uint16_t> words = encode_job_end(sequence++, job.job_id, result.status, result.passes);
    result.records.insert(result.records.end(), words.begin(), words.end());
    result.next_sequence = sequence;
    return result;
}

}  // namespace acq

// Peak search, candidate sort and record encoding
#include "acq_model.h"

#include <algorithm>

namespace acq {

namespace {

int row_distance(int a, int b) {
    int d = (a - b) & (kRows - 1);
    return d > kRows / 2 ? kRows - d : d;
}

}  // namespace

PassResult peak_search(const uint32_t* grid, int dmax, int dmin) {
    PassResult result;
    int first = 7 + dmax;
    int last = 24 + dmin;
    result.col = first;
    if (first > last || first < 1 || last > kColumns - 2)
        return result;

    // Best and row maxima
    std::vector<uint32_t> rowmax(kRows, 0);
    bool found = false;
    for (int r = 0; r < kRows; ++r) {
        for (int c = first; c <= last; ++c) {
            uint32_t v = grid[r * kColumns + c];
            rowmax[r] = std::max(rowmax[r], v);
            if (!found || v > result.best) {
                result.best = v;
                result.row = r;
                result.col = c;
                found = true;
            }
        }
    }

    // Next peak outside the exclusion zone
    for (int r = 0; r < kRows; ++r)
        if (row_distance(r, result.row) > 2)
            result.next = std::max(result.next, rowmax[r]);

    // Ratio
    if (result.next == 0)
        result.ratio = 65535;
    else
        result.ratio = uint32_t(usat(int64_t(result.best) * 256 / result.next, 16));

    // Sub-cell offset
    int64_t vm = grid[result.row * kColumns + result.col - 1];
    int64_t vp = grid[result.row * kColumns + result.col + 1];
    int64_t num = vp - vm;
    int64_t den = 2 * (2 * int64_t(result.best) - vm - vp);
    // den is negative when a neighbour outside the candidate columns is larger than best
    if (den > 0) {
        int64_t mag = std::min<int64_t>(128, (num < 0 ? -num : num) * 256 / den);
        result.frac = int(num < 0 ? -mag : mag);
    }
    return result;
}

std::vector<Candidate> sort_candidates(const std::vector<Candidate>& passes) {
    std::vector<Candidate> sorted = passes;
    std::stable_sort(sorted.begin(), sorted.end(), [](const Candidate& a, const Candidate& b) {
        return a.result.best > b.result.best;
    });
    if (sorted.size() > 4)
        sorted.resize(4);
    for (size_t i = 0; i < sorted.size(); ++i)
        sorted[i].rank = int(i);
    return sorted;
}

uint16_t record_checksum(const std::vector<uint16_t>& words) {
    uint32_t sum = 0;
    for (uint16_t w : words)
        sum += w;
    return uint16_t(-sum & 0xFFFF);
}

std::vector<uint16_t> encode_candidate(const Candidate& c, uint16_t sequence, int job_id, int flags) {
    const PassResult& r = c.result;
    std::vector<uint16_t> words = {
        0xA5C1,
        sequence,
        uint16_t(((job_id & 0xFF) << 8) | (c.pass.prn & 0x3F)),
        uint16_t(((c.rank & 0xF) << 12) | ((c.pass.rate & 0xF) << 8) | (flags & 0xFF)),
        uint16_t(c.pass.window & 0xFFFF),
        uint16_t(r.row & 0x7FF),
        uint16_t(((r.col & 0x1F) << 11) | (r.frac & 0x1FF)),
        uint16_t((((r.next >> 16) & 3) << 8) | ((r.best >> 16) & 3)),
        uint16_t(r.best & 0xFFFF),
        uint16_t(r.next & 0xFFFF),
        uint16_t(r.ratio & 0xFFFF),
    };
    words.push_back(record_checksum(words));
    return words;
}

std::vector<uint16_t> encode_job_end(uint16_t sequence, int job_id, int status, uint32_t passes) {
    std::vector<uint16_t> words = {
        0xA5C2,
        sequence,
        uint16_t(((job_id & 0xFF) << 8) | (status & 0xFF)),
        uint16_t(passes >> 16),
        uint16_t(passes & 0xFFFF),
    };
    words.push_back(record_checksum(words));
    return words;
}

}  // namespace acq

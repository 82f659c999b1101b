// Runs one search job of the reference model on a snapshot file
#include "acq_model.h"
#include "jobfile.h"

#include <chrono>
#include <cstdio>
#include <cstring>
#include <stdexcept>

namespace {

void usage() {
    std::fprintf(stderr,
                 "usage: acqmodel [options] SNAPSHOT JOBFILE\n"
                 "  -c FILE       candidate list (default stdout)\n"
                 "  -r FILE       record words in hex, one record a line (default stdout)\n"
                 "  -g N FILE     accumulator grid of pass N, 2048 x 32 uint32 little-endian\n"
                 "  -e LINE       extra job file line, after the file\n"
                 "  --float       also run the float twin and list its candidates\n"
                 "  --time        report the run time on stderr\n");
}

FILE* open_output(const char* path) {
    if (!path)
        return stdout;
    FILE* f = std::fopen(path, "w");
    if (!f)
        throw std::runtime_error(std::string("cannot create ") + path);
    return f;
}

void write_grid(const char* path, const uint32_t* grid) {
    FILE* f = std::fopen(path, "wb");
    if (!f)
        throw std::runtime_error(std::string("cannot create ") + path);
    for (int i = 0; i < acq::kRows * acq::kColumns; ++i) {
        uint8_t bytes[4] = {uint8_t(grid[i]), uint8_t(grid[i] >> 8), uint8_t(grid[i] >> 16),
                            uint8_t(grid[i] >> 24)};
        std::fwrite(bytes, 1, 4, f);
    }
    if (std::fclose(f) != 0)
        throw std::runtime_error(std::string("cannot write ") + path);
}

}  // namespace

int main(int argc, char** argv) {
    const char* candidate_path = nullptr;
    const char* record_path = nullptr;
    const char* grid_path = nullptr;
    long grid_pass = -1;
    bool run_float = false;
    bool report_time = false;
    std::vector<std::string> extra;
    std::vector<const char*> positional;

    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "-c") && i + 1 < argc) {
            candidate_path = argv[++i];
        } else if (!std::strcmp(argv[i], "-r") && i + 1 < argc) {
            record_path = argv[++i];
        } else if (!std::strcmp(argv[i], "-g") && i + 2 < argc) {
            char* end = nullptr;
            grid_pass = std::strtol(argv[++i], &end, 0);
            if (*end || grid_pass < 0) {
                usage();
                return 2;
            }
            grid_path = argv[++i];
        } else if (!std::strcmp(argv[i], "-e") && i + 1 < argc) {
            extra.push_back(argv[++i]);
        } else if (!std::strcmp(argv[i], "--float")) {
            run_float = true;
        } else if (!std::strcmp(argv[i], "--time")) {
            report_time = true;
        } else if (argv[i][0] == '-') {
            usage();
            return 2;
        } else {
            positional.push_back(argv[i]);
        }
    }
    if (positional.size() != 2) {
        usage();
        return 2;
    }

    try {
        acq::Snapshot snap = acq::read_snapshot(positional[0]);
        acq::CaseFile file = acq::read_case(positional[1], extra);
        if (acq::job_error(file.job) != 0)
            std::fprintf(stderr, "acqmodel: bad job, the job-end record carries error 3\n");

        bool grid_written = false;
        auto started = std::chrono::steady_clock::now();
        acq::JobResult result = acq::run_job(
            file.job, snap, [&](const acq::PassInfo& pass, const uint32_t* grid, const acq::PassResult&) {
                if (grid_path && pass.index == grid_pass) {
                    write_grid(grid_path, grid);
                    grid_written = true;
                }
            });
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
        if (report_time)
            std::fprintf(stderr, "acqmodel: %u passes in %.2f s, %.3f s per pass\n", result.passes, seconds,
                         result.passes ? seconds / result.passes : 0.0);
        if (grid_path && !grid_written)
            throw std::runtime_error("the job has no pass " + std::to_string(grid_pass));

        // Candidates
        FILE* out = open_output(candidate_path);
        for (const acq::Candidate& c : result.candidates) {
            const acq::PassResult& r = c.result;
            std::fprintf(out,
                         "prn %d rank %d rate %d window %d row %d col %d frac %d best %u next %u ratio %u "
                         "doppler %.3f\n",
                         c.pass.prn, c.rank, c.pass.rate, c.pass.window, r.row, r.col, r.frac, r.best, r.next,
                         r.ratio, acq::candidate_doppler_hz(c.pass.freq_lane0, r.col, r.frac));
        }
        if (run_float) {
            for (const acq::FloatCandidate& c : acq::run_job_float(file.job, snap)) {
                const acq::FloatPassResult& r = c.result;
                std::fprintf(out,
                             "float prn %d rank %d rate %d window %d row %d col %d frac %.4f best %.6g next %.6g "
                             "ratio %.4f doppler %.3f\n",
                             c.pass.prn, c.rank, c.pass.rate, c.pass.window, r.row, r.col, r.frac, r.best, r.next,
                             r.ratio,
                             acq::nco_to_hz(c.pass.freq_lane0) + (r.col - 10.5 + r.frac) * acq::kFineCellHz);
            }
        }
        if (out != stdout && std::fclose(out) != 0)
            throw std::runtime_error("cannot write the candidate list");

        // Records, one a line
        out = open_output(record_path);
        size_t i = 0;
        while (i < result.records.size()) {
            size_t length = result.records[i] == 0xA5C1 ? 12 : 6;
            for (size_t k = 0; k < length; ++k)
                std::fprintf(out, k ? " %04x" : "%04x", result.records[i + k]);
            std::fprintf(out, "\n");
            i += length;
        }
        if (out != stdout && std::fclose(out) != 0)
            throw std::runtime_error("cannot write the record list");
    } catch (const std::exception& e) {
        std::fprintf(stderr, "acqmodel: %s\n", e.what());
        return 1;
    }
    return 0;
}

// Runs one search job of the reference model on a snapshot file, makes a capture, or traces a job
#include "acq_capture.h"
#include "acq_model.h"
#include "acq_trace.h"
#include "jobfile.h"

#include <chrono>
#include <cstdio>
#include <cstdlib>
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

void capture_usage() {
    std::fprintf(stderr,
                 "usage: acqmodel capture [options] [KEY=VALUE]... WORDFILE\n"
                 "  -s FILE       also write the snapshot file\n"
                 "  --time        report the run times on stderr\n"
                 "keys: seed prn if_hz rate_hz_per_s code_phase_chips cn0_dbhz noise_rms amplitude\n"
                 "      nav_data (ADC signal), if_freq cap_shift (capture settings, if_freq 0x40000000\n"
                 "      unless given), start (ADC sample of the snapshot's first sample, default 0)\n");
}

double parse_real(const std::string& key, const std::string& text) {
    char* end = nullptr;
    double value = std::strtod(text.c_str(), &end);
    if (text.empty() || *end)
        throw std::runtime_error("bad value '" + text + "' for " + key);
    return value;
}

uint64_t parse_unsigned(const std::string& key, const std::string& text) {
    char* end = nullptr;
    if (text.empty() || text[0] == '-')
        throw std::runtime_error("bad value '" + text + "' for " + key);
    unsigned long long value = std::strtoull(text.c_str(), &end, 0);
    if (*end)
        throw std::runtime_error("bad value '" + text + "' for " + key);
    return value;
}

uint64_t parse_limited(const std::string& key, const std::string& text, uint64_t limit) {
    uint64_t value = parse_unsigned(key, text);
    if (value > limit)
        throw std::runtime_error(key + " " + text + " above " + std::to_string(limit));
    return value;
}

// ADC words from the signal, then the capture path; words relative to the slot's first word
int capture_main(int argc, char** argv) {
    const char* snapshot_path = nullptr;
    bool report_time = false;
    std::vector<std::string> settings;
    std::vector<const char*> positional;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "-s") && i + 1 < argc) {
            snapshot_path = argv[++i];
        } else if (!std::strcmp(argv[i], "--time")) {
            report_time = true;
        } else if (argv[i][0] == '-') {
            capture_usage();
            return 2;
        } else if (std::strchr(argv[i], '=')) {
            settings.push_back(argv[i]);
        } else {
            positional.push_back(argv[i]);
        }
    }
    if (positional.size() != 1) {
        capture_usage();
        return 2;
    }

    try {
        acq::AdcSignal signal;
        acq::CaptureConfig config;
        config.if_freq = acq::if_freq_word(acq::kNominalIfHz);
        uint64_t start = 0;
        for (const std::string& setting : settings) {
            size_t split = setting.find('=');
            std::string key = setting.substr(0, split);
            std::string text = setting.substr(split + 1);
            if (key == "seed")
                signal.seed = parse_unsigned(key, text);
            else if (key == "prn")
                signal.prn = int(parse_limited(key, text, 32));
            else if (key == "if_hz")
                signal.if_hz = parse_real(key, text);
            else if (key == "rate_hz_per_s")
                signal.rate_hz_per_s = parse_real(key, text);
            else if (key == "code_phase_chips")
                signal.code_phase_chips = parse_real(key, text);
            else if (key == "cn0_dbhz")
                signal.cn0_dbhz = parse_real(key, text);
            else if (key == "noise_rms")
                signal.noise_rms = parse_real(key, text);
            else if (key == "amplitude")
                signal.amplitude = parse_real(key, text);
            else if (key == "nav_data")
                signal.nav_data = parse_limited(key, text, 1) != 0;
            else if (key == "if_freq")
                config.if_freq = uint32_t(parse_limited(key, text, 0xFFFFFFFFULL));
            else if (key == "cap_shift")
                config.cap_shift = int(parse_limited(key, text, 15));
            else if (key == "start")
                start = parse_limited(key, text, (uint64_t(1) << 48) - 1);
            else
                throw std::runtime_error("unknown key " + key);
        }

        auto started = std::chrono::steady_clock::now();
        std::vector<acq::AdcWord> adc = acq::adc_samples(signal, start, size_t(acq::kSnapshotAdcSamples));
        auto generated = std::chrono::steady_clock::now();
        std::vector<acq::CaptureSample> samples = acq::capture_samples(adc, config);
        std::vector<uint64_t> words = acq::pack_words(samples);
        auto captured = std::chrono::steady_clock::now();
        if (report_time)
            std::fprintf(stderr, "acqmodel: ADC signal %.3f s, capture %.3f s\n",
                         std::chrono::duration<double>(generated - started).count(),
                         std::chrono::duration<double>(captured - generated).count());

        FILE* out = open_output(positional[0]);
        for (uint64_t word : words)
            std::fprintf(out, "%09llx\n", static_cast<unsigned long long>(word));
        if (std::fclose(out) != 0)
            throw std::runtime_error(std::string("cannot write ") + positional[0]);

        if (snapshot_path)
            acq::write_snapshot(snapshot_path, acq::snapshot_from_samples(samples));

        acq::SlotStamp stamp = acq::stamp_of(start);
        std::printf("stamp 0x%012llx valid %d\n", static_cast<unsigned long long>(stamp.count), int(stamp.valid));
    } catch (const std::exception& e) {
        std::fprintf(stderr, "acqmodel capture: %s\n", e.what());
        return 1;
    }
    return 0;
}

void trace_usage() {
    std::fprintf(stderr,
                 "usage: acqmodel trace [options] [KEY=VALUE]... SNAPSHOT JOBFILE\n"
                 "  -o FILE       trace records in hex, one record a line (default stdout)\n"
                 "  -i FILE       the model's items, one \"stream entry\" line each\n"
                 "  -e LINE       extra job file line, after the file\n"
                 "  --time        report the run time on stderr\n"
                 "keys: source continuous trigger event lane both_lanes segment any_segment block any_block\n"
                 "      first_row last_row pre threshold mask value (TRACE_* fields), force_at event_at\n"
                 "      (item positions, -1 for none), parity, continuous_entries, pass_limit (-1 for all)\n");
}

long parse_position(const std::string& key, const std::string& text) {
    if (text == "-1")
        return -1;
    return long(parse_limited(key, text, 0x7FFFFFFF));
}

// Shot of a job's items, for sources whose items come in one order (all but source 3 with both lanes)
int trace_main(int argc, char** argv) {
    const char* record_path = nullptr;
    const char* item_path = nullptr;
    bool report_time = false;
    std::vector<std::string> extra;
    std::vector<std::string> settings;
    std::vector<const char*> positional;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "-o") && i + 1 < argc) {
            record_path = argv[++i];
        } else if (!std::strcmp(argv[i], "-i") && i + 1 < argc) {
            item_path = argv[++i];
        } else if (!std::strcmp(argv[i], "-e") && i + 1 < argc) {
            extra.push_back(argv[++i]);
        } else if (!std::strcmp(argv[i], "--time")) {
            report_time = true;
        } else if (argv[i][0] == '-') {
            trace_usage();
            return 2;
        } else if (std::strchr(argv[i], '=')) {
            settings.push_back(argv[i]);
        } else {
            positional.push_back(argv[i]);
        }
    }
    if (positional.size() != 2) {
        trace_usage();
        return 2;
    }

    try {
        acq::TraceConfig config;
        acq::ShotOptions shot_options;
        acq::JobTraceOptions job_options;
        for (const std::string& setting : settings) {
            size_t split = setting.find('=');
            std::string key = setting.substr(0, split);
            std::string text = setting.substr(split + 1);
            if (key == "source")
                config.source = int(parse_limited(key, text, 7));
            else if (key == "continuous")
                config.continuous = parse_limited(key, text, 1) != 0;
            else if (key == "trigger")
                config.trigger = int(parse_limited(key, text, 3));
            else if (key == "event")
                config.event = int(parse_limited(key, text, 15));
            else if (key == "lane")
                config.lane = int(parse_limited(key, text, 1));
            else if (key == "both_lanes")
                config.both_lanes = parse_limited(key, text, 1) != 0;
            else if (key == "segment")
                config.segment = int(parse_limited(key, text, 31));
            else if (key == "any_segment")
                config.any_segment = parse_limited(key, text, 1) != 0;
            else if (key == "block")
                config.block = int(parse_limited(key, text, 15));
            else if (key == "any_block")
                config.any_block = parse_limited(key, text, 1) != 0;
            else if (key == "first_row")
                config.first_row = int(parse_limited(key, text, 2047));
            else if (key == "last_row")
                config.last_row = int(parse_limited(key, text, 2047));
            else if (key == "pre")
                config.pre = int(parse_limited(key, text, 2047));
            else if (key == "threshold")
                config.threshold = uint32_t(parse_limited(key, text, 0xFFFFFFFFULL));
            else if (key == "mask")
                config.mask = parse_unsigned(key, text);
            else if (key == "value")
                config.value = parse_unsigned(key, text);
            else if (key == "force_at")
                shot_options.force_at = parse_position(key, text);
            else if (key == "event_at")
                shot_options.event_at = parse_position(key, text);
            else if (key == "parity")
                shot_options.parity = parse_limited(key, text, 1) != 0;
            else if (key == "continuous_entries")
                shot_options.continuous_entries = size_t(parse_limited(key, text, 0x7FFFFFFF));
            else if (key == "pass_limit")
                job_options.pass_limit = parse_position(key, text);
            else
                throw std::runtime_error("unknown key " + key);
        }
        if (config.source == acq::kTraceCapture)
            throw std::runtime_error("a job makes no source-0 items, capture words come from acqmodel capture");
        if (config.source == acq::kTraceUpdate && config.both_lanes)
            throw std::runtime_error("the order of the two lanes' items in source 3 depends on timing");

        acq::Snapshot snap = acq::read_snapshot(positional[0]);
        acq::CaseFile file = acq::read_case(positional[1], extra);
        auto started = std::chrono::steady_clock::now();
        acq::JobTrace trace = acq::trace_job(file.job, snap, config, job_options);
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
        if (report_time)
            std::fprintf(stderr, "acqmodel trace: %u passes in %.2f s\n", trace.result.passes, seconds);

        size_t stream = config.source == acq::kTraceEvent ? 0 : size_t(config.lane);
        const std::vector<uint64_t>& items = trace.items.stream[stream];
        acq::Shot shot = acq::build_shot(config, items, shot_options);
        if (shot.triggered)
            std::fprintf(stderr, "acqmodel trace: %zu of %zu items, trigger on item %zu, %s\n", shot.records.size(),
                         items.size(), shot.trigger, shot.complete ? "complete" : "not complete");
        else
            std::fprintf(stderr, "acqmodel trace: %zu items, no trigger\n", items.size());

        if (item_path) {
            FILE* out = open_output(item_path);
            for (int stream = 0; stream < 2; ++stream)
                for (uint64_t entry : trace.items.stream[size_t(stream)])
                    std::fprintf(out, "%d %016llx\n", stream, static_cast<unsigned long long>(entry));
            if (std::fclose(out) != 0)
                throw std::runtime_error(std::string("cannot write ") + item_path);
        }

        FILE* out = open_output(record_path);
        for (const acq::TraceRecord& record : shot.records) {
            std::vector<uint16_t> words = acq::encode_trace_record(record);
            for (size_t k = 0; k < words.size(); ++k)
                std::fprintf(out, k ? " %04x" : "%04x", words[k]);
            std::fprintf(out, "\n");
        }
        if (out != stdout && std::fclose(out) != 0)
            throw std::runtime_error("cannot write the trace records");
    } catch (const std::exception& e) {
        std::fprintf(stderr, "acqmodel trace: %s\n", e.what());
        return 1;
    }
    return 0;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc > 1 && !std::strcmp(argv[1], "capture"))
        return capture_main(argc - 1, argv + 1);
    if (argc > 1 && !std::strcmp(argv[1], "trace"))
        return trace_main(argc - 1, argv + 1);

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

// Job and case file parser
#include "jobfile.h"

#include <fstream>
#include <sstream>
#include <stdexcept>

namespace acq {

namespace {

int64_t parse_int(const std::string& text, const std::string& where) {
    size_t used = 0;
    int64_t value = 0;
    try {
        value = std::stoll(text, &used, 0);
    } catch (const std::exception&) {
        used = 0;
    }
    if (used == 0 || used != text.size())
        throw std::runtime_error(where + ": not an integer: '" + text + "'");
    return value;
}

double parse_real(const std::string& text, const std::string& where) {
    size_t used = 0;
    double value = 0;
    try {
        value = std::stod(text, &used);
    } catch (const std::exception&) {
        used = 0;
    }
    if (used == 0 || used != text.size())
        throw std::runtime_error(where + ": not a number: '" + text + "'");
    return value;
}

SignalSpec parse_signal(const std::vector<std::string>& fields, const std::string& where) {
    SignalSpec s;
    bool have_prn = false;
    for (size_t i = 1; i < fields.size(); ++i) {
        size_t eq = fields[i].find('=');
        if (eq == std::string::npos)
            throw std::runtime_error(where + ": signal field without '=': " + fields[i]);
        std::string key = fields[i].substr(0, eq);
        std::string value = fields[i].substr(eq + 1);
        if (key == "prn") {
            s.prn = int(parse_int(value, where));
            have_prn = true;
        } else if (key == "delay") {
            s.delay = parse_real(value, where);
        } else if (key == "doppler") {
            s.doppler = parse_real(value, where);
        } else if (key == "rate") {
            s.rate = parse_real(value, where);
        } else if (key == "cn0") {
            s.cn0 = parse_real(value, where);
        } else if (key == "amplitude") {
            s.amplitude = parse_real(value, where);
        } else if (key == "phase") {
            s.phase = parse_real(value, where);
        } else if (key == "jerk") {
            s.jerk = parse_real(value, where);
        } else if (key == "event_time") {
            s.event_time = parse_real(value, where);
        } else if (key == "event_duration") {
            s.event_duration = parse_real(value, where);
        } else if (key == "event_rate") {
            s.event_rate = parse_real(value, where);
        } else {
            throw std::runtime_error(where + ": unknown signal field '" + key + "'");
        }
    }
    if (!have_prn || s.prn < 1 || s.prn > 32)
        throw std::runtime_error(where + ": signal needs prn=1..32");
    if (s.event_duration < 0)
        throw std::runtime_error(where + ": negative event_duration");
    return s;
}

void expect_count(const std::vector<std::string>& fields, size_t count, const std::string& where) {
    if (fields.size() != count)
        throw std::runtime_error(where + ": '" + fields[0] + "' takes " + std::to_string(count - 1) +
                                 " values");
}

}  // namespace

CaseFile default_case() {
    CaseFile file;
    set_default_offsets(file.job);
    return file;
}

void parse_case_line(CaseFile& file, const std::string& line, const std::string& where) {
    std::string text = line.substr(0, line.find('#'));
    std::istringstream stream(text);
    std::vector<std::string> fields;
    for (std::string field; stream >> field;)
        fields.push_back(field);
    if (fields.empty())
        return;

    const std::string& key = fields[0];
    JobConfig& job = file.job;
    if (key == "signal") {
        file.signal.signals.push_back(parse_signal(fields, where));
        return;
    }
    if (key == "prns") {
        if (fields.size() < 2)
            throw std::runtime_error(where + ": 'prns' needs at least one PRN");
        for (size_t i = 1; i < fields.size(); ++i) {
            int64_t prn = parse_int(fields[i], where);
            if (prn < 1 || prn > 32)
                throw std::runtime_error(where + ": PRN out of range 1..32");
            job.prn_mask |= uint32_t(1) << (prn - 1);
        }
        return;
    }
    if (key == "rate") {
        double jerk = 0;
        if (fields.size() == 5) {
            if (fields[4].compare(0, 5, "jerk=") != 0)
                throw std::runtime_error(where + ": 'rate' takes jerk=J after the span, not '" + fields[4] + "'");
            jerk = parse_real(fields[4].substr(5), where);
        } else {
            expect_count(fields, 4, where);
        }
        try {
            job.rates.push_back(make_rate_entry(parse_real(fields[1], where), jerk, parse_real(fields[2], where),
                                                parse_real(fields[3], where)));
        } catch (const std::invalid_argument& e) {
            throw std::runtime_error(where + ": " + e.what());
        }
        return;
    }
    if (key == "rate_entry") {
        if (fields.size() != 11 && fields.size() != 13)
            throw std::runtime_error(where + ": 'rate_entry' takes 10 values, or 12 with JCHIRP and KJERK");
        RateEntry r;
        r.nwin = int(parse_int(fields[1], where));
        r.f0 = parse_int(fields[2], where);
        r.fstep = parse_int(fields[3], where);
        r.chirp = int32_t(parse_int(fields[4], where));
        r.sig0 = int32_t(parse_int(fields[5], where));
        r.sigstep = int32_t(parse_int(fields[6], where));
        r.alpha0 = int32_t(parse_int(fields[7], where));
        r.astep = int32_t(parse_int(fields[8], where));
        r.beta = int32_t(parse_int(fields[9], where));
        r.kcol = int32_t(parse_int(fields[10], where));
        if (fields.size() == 13) {
            r.jchirp = int32_t(parse_int(fields[11], where));
            r.kjerk = int32_t(parse_int(fields[12], where));
        }
        job.rates.push_back(r);
        return;
    }

    expect_count(fields, 2, where);
    const std::string& value = fields[1];
    if (key == "seed")
        file.signal.seed = uint64_t(parse_int(value, where));
    else if (key == "noise_sigma")
        file.signal.noise_sigma = parse_real(value, where);
    else if (key == "noise_reference")
        file.signal.noise_reference = parse_real(value, where);
    else if (key == "slot")
        job.slot = int(parse_int(value, where));
    else if (key == "job_id")
        job.job_id = int(parse_int(value, where));
    else if (key == "prn_mask")
        job.prn_mask = uint32_t(parse_int(value, where));
    else if (key == "fscale")
        job.fscale = uint32_t(parse_int(value, where));
    else if (key == "iscale")
        job.iscale = uint32_t(parse_int(value, where));
    else if (key == "rscale")
        job.rscale = uint32_t(parse_int(value, where));
    else if (key == "mshift")
        job.mshift = int(parse_int(value, where));
    else if (key == "pshift")
        job.pshift = int(parse_int(value, where));
    else if (key == "sig_lane")
        job.sig_lane = int32_t(parse_int(value, where));
    else if (key == "alpha_lane")
        job.alpha_lane = int32_t(parse_int(value, where));
    else if (key == "flags")
        job.flags = int(parse_int(value, where));
    else if (key == "slot_valid")
        job.slot_valid = parse_int(value, where) != 0;
    else if (key == "scale") {
        uint32_t v = uint32_t(parse_int(value, where));
        job.fscale = v & 0x7FF;
        job.iscale = (v >> 16) & 0x7FF;
    } else if (key == "scale2") {
        uint32_t v = uint32_t(parse_int(value, where));
        job.rscale = v & 0x7FF;
        job.mshift = int((v >> 16) & 0xF);
        job.pshift = int((v >> 24) & 0x1F);
    } else {
        throw std::runtime_error(where + ": unknown key '" + key + "'");
    }
}

CaseFile read_case(const std::string& path, const std::vector<std::string>& extra_lines) {
    std::ifstream in(path);
    if (!in)
        throw std::runtime_error("cannot open " + path);
    CaseFile file = default_case();
    std::string line;
    for (int number = 1; std::getline(in, line); ++number)
        parse_case_line(file, line, path + ":" + std::to_string(number));
    for (size_t i = 0; i < extra_lines.size(); ++i)
        parse_case_line(file, extra_lines[i], "option " + std::to_string(i + 1));
    return file;
}

}  // namespace acq

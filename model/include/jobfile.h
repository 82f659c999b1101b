// Job and case files: one "key value..." line each, '#' starts a comment
#pragma once

#include "acq_model.h"
#include "siggen.h"

#include <string>
#include <vector>

namespace acq {

struct CaseFile {
    JobConfig job;
    SignalConfig signal;
};

CaseFile default_case();
// Throws std::runtime_error naming the file and line on anything not understood
void parse_case_line(CaseFile& file, const std::string& line, const std::string& where);
CaseFile read_case(const std::string& path, const std::vector<std::string>& extra_lines = {});

}  // namespace acq

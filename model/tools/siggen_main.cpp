// Writes a synthetic snapshot from the signal lines of a case file
#include "jobfile.h"
#include "siggen.h"

#include <cstdio>
#include <cstring>
#include <stdexcept>

int main(int argc, char** argv) {
    std::vector<std::string> extra;
    std::vector<const char*> positional;
    for (int i = 1; i < argc; ++i) {
        bool option = argv[i][0] == '-' && argv[i][1];
        if (!std::strcmp(argv[i], "-e") && i + 1 < argc) {
            extra.push_back(argv[++i]);
        } else if (option) {
            positional.clear();
            break;
        } else {
            positional.push_back(argv[i]);
        }
    }
    if (positional.size() != 2) {
        std::fprintf(stderr,
                     "usage: siggen [-e LINE]... CASEFILE OUTPUT\n"
                     "  CASEFILE may be /dev/null when every line is given with -e\n");
        return 2;
    }

    try {
        acq::CaseFile file = acq::read_case(positional[0], extra);
        acq::Snapshot snap = acq::generate_snapshot(file.signal);
        acq::write_snapshot(positional[1], snap);

        int clipped = 0;
        for (const acq::Sample& s : snap)
            clipped += (s.i == 127 || s.i == -128) + (s.q == 127 || s.q == -128);
        for (const acq::SignalSpec& s : file.signal.signals)
            std::fprintf(stderr, "siggen: PRN %d amplitude %.4f LSB\n", s.prn,
                         acq::signal_amplitude(s, file.signal));
        std::fprintf(stderr, "siggen: %d of %d components at full scale\n", clipped, 2 * acq::kSnapshotSamples);
    } catch (const std::exception& e) {
        std::fprintf(stderr, "siggen: %s\n", e.what());
        return 1;
    }
    return 0;
}

// Snapshot files
#include "acq_model.h"

#include <cstdio>
#include <stdexcept>

namespace acq {

Snapshot read_snapshot(const std::string& path) {
    FILE* f = std::fopen(path.c_str(), "rb");
    if (!f)
        throw std::runtime_error("cannot open snapshot " + path);
    Snapshot snap(kSnapshotSamples);
    size_t got = std::fread(snap.data(), sizeof(Sample), snap.size(), f);
    int extra = std::fgetc(f);
    std::fclose(f);
    if (got != snap.size() || extra != EOF)
        throw std::runtime_error("snapshot " + path + " is not 819,200 bytes");
    return snap;
}

void write_snapshot(const std::string& path, const Snapshot& snap) {
    if (snap.size() != size_t(kSnapshotSamples))
        throw std::runtime_error("snapshot has the wrong length");
    FILE* f = std::fopen(path.c_str(), "wb");
    if (!f)
        throw std::runtime_error("cannot create snapshot " + path);
    size_t put = std::fwrite(snap.data(), sizeof(Sample), snap.size(), f);
    if (std::fclose(f) != 0 || put != snap.size())
        throw std::runtime_error("cannot write snapshot " + path);
}

}  // namespace acq

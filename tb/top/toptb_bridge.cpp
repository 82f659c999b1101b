// Directed tests of the USB bridge's record protocol at the pins
#include "toptb_bench.h"

namespace toptb {

bool run_bridge_test(Bench& b, const std::string& test) {
    (void)b;
    (void)test;
    return false;
}

}  // namespace toptb

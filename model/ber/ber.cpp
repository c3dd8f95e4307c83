// Implementation-loss runner
#include <cstdio>
#include <string>

#include "receiver.h"

int main() {
    std::printf("ber: checking receiver units in model/rx\n");
    const std::string missing = trm::missing_units();
    if (!missing.empty()) {
        std::printf("ber: FAILED, receiver units missing: %s\n", missing.c_str());
        return 1;
    }
    std::printf("ber: FAILED, every unit is present but the end-to-end assembly is not written\n");
    return 1;
}

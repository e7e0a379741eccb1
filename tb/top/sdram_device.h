// SDRAM device on the board
#pragma once

#include <random>

#include "bench.h"
#include "sdram_model.h"

namespace tb {

// The device samples the pins at each rising edge of the CK pin. Every violation that the model finds fails the
// running case.
class SdramDevice {
public:
    explicit SdramDevice(Bench& bench);

    SdramModel& model() { return model_; }

    // Read data of a CK edge is held until hold_ps after the next edge and valid from access_ps after its own.
    // The bus carries noise in between. The default access time is optimistic, the part's assumed tAC is 5.4 ns.
    uint64_t hold_ps = 3000;
    uint64_t access_ps = 3000;

private:
    void sample();
    void drive(bool valid, uint16_t data, bool noise);

    Bench& bench_;
    SdramModel model_;
    std::mt19937 noise_;
    uint8_t last_ck_ = 0;
    bool reset_pending_ = false;
    bool was_valid_ = false;
    size_t reported_ = 0;
};

}  // namespace tb

// SDRAM device on the board

#include "sdram_device.h"

#include <algorithm>

namespace tb {

SdramDevice::SdramDevice(Bench& bench)
    : bench_(bench), noise_(static_cast<uint32_t>(bench.options().seed * 2654435761u + 17))
{
    bench.watch([this] { sample(); });
}

void SdramDevice::sample()
{
    Vgw_top& top = bench_.top();

    // Note a reset of the controller, which the device sees once CKE falls
    if (!bench_.root().gw_top__DOT__subsystem__DOT__sdram_rst_n) reset_pending_ = true;

    uint8_t ck = top.sdram_ck;
    bool rising = ck && !last_ck_;
    last_ck_ = ck;
    if (!rising) return;

    // Take the pins as they stand at the CK edge
    SdramPins pins;
    pins.cke = top.sdram_cke;
    pins.cs_n = top.sdram_cs_n;
    pins.ras_n = top.sdram_ras_n;
    pins.cas_n = top.sdram_cas_n;
    pins.we_n = top.sdram_we_n;
    pins.ba = top.sdram_ba;
    pins.a = top.sdram_a;
    pins.dqm = top.sdram_dqm;
    pins.dq = top.sdram_dq__out;
    pins.dq_driven = top.sdram_dq__en != 0;
    if (reset_pending_ && !pins.cke) {
        model_.controller_reset();
        reset_pending_ = false;
    }
    model_.clock(pins);

    // Fail the case on every new violation
    while (reported_ < model_.errors().size()) bench_.fail("SDRAM " + model_.errors()[reported_++]);

    bool valid = model_.driving();
    uint16_t data = model_.output();
    if (access_ps > hold_ps && (valid || was_valid_)) bench_.after(hold_ps, [this] { drive(false, 0, true); });
    was_valid_ = valid;
    bench_.after(std::max(hold_ps, access_ps), [this, valid, data] { drive(valid, data, false); });
}

void SdramDevice::drive(bool valid, uint16_t data, bool noise)
{
    // Drive noise where no side drives the bus, so stale data never passes for read data
    Vgw_top& top = bench_.top();
    uint16_t random = static_cast<uint16_t>(noise_());
    if (valid) {
        top.sdram_dq = data;
    } else if (noise) {
        top.sdram_dq = random;
    } else {
        top.sdram_dq = static_cast<uint16_t>((top.sdram_dq__out & top.sdram_dq__en) | (random & ~top.sdram_dq__en));
    }
}

}  // namespace tb

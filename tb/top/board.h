// Board around the gateway
#pragma once

#include <array>
#include <memory>

#include "bench.h"
#include "rgmii_monitor.h"
#include "rgmii_phy.h"
#include "sdram_device.h"
#include "usb_host.h"

namespace tb {

// Register windows, bits 31:16 of the register address
constexpr uint32_t WINDOW_GLOBAL = 0x0000u << 16;
constexpr uint32_t WINDOW_CLKRST = 0x0001u << 16;
constexpr uint32_t WINDOW_CLUSTER = 0x0010u << 16;
constexpr uint32_t WINDOW_MRAM = 0x0018u << 16;
constexpr uint32_t WINDOW_KEYS = 0x0020u << 16;
constexpr uint32_t WINDOW_ROUTER = 0x0030u << 16;
constexpr uint32_t WINDOW_PACKER = 0x0031u << 16;
constexpr uint32_t WINDOW_MAC = 0x0040u << 16;
constexpr uint32_t WINDOW_CAN = 0x0050u << 16;
constexpr uint32_t WINDOW_TRACE = 0x0060u << 16;

constexpr uint32_t DEVICE_ID = 0x4D434757;
constexpr uint32_t REG_DEVICE_ID = WINDOW_GLOBAL + 0x00;
constexpr uint32_t REG_VERSION = WINDOW_GLOBAL + 0x04;
constexpr uint32_t REG_SCRATCH = WINDOW_GLOBAL + 0x08;
constexpr uint32_t REG_BAD_OPCODES = WINDOW_GLOBAL + 0x0C;
constexpr uint32_t REG_TIME_LOW = WINDOW_GLOBAL + 0x10;
constexpr uint32_t REG_TIME_HIGH = WINDOW_GLOBAL + 0x14;

constexpr uint32_t REG_RESET_REQUEST = WINDOW_CLKRST + 0x00;
constexpr uint32_t REG_RX_REJOIN = WINDOW_CLKRST + 0x04;
constexpr uint32_t REG_RESET_STATUS = WINDOW_CLKRST + 0x08;
constexpr uint32_t REG_LOSS_COUNT = WINDOW_CLKRST + 0x0C;

// Domain resets as the clock and reset unit drives them
struct DomainResets {
    bool core, proto, gtx, rx0, rx1, sdram, host;
};

class Board {
public:
    explicit Board(Bench& bench);

    Bench& bench;
    Clock osc;
    std::array<std::unique_ptr<Clock>, 2> rxc;
    UsbFifoChip usb;
    HostPort host;
    std::array<std::unique_ptr<RgmiiMonitor>, 2> uplink;
    std::array<std::unique_ptr<RgmiiPhy>, 2> phy;
    SdramDevice sdram;

    // Start every clock, hold the reset pin and wait for the core and host domains to leave reset
    bool power_up();

    // Pulse the reset pin low for the given time
    void pulse_reset_pin(uint64_t duration);

    DomainResets resets_released();
    bool core_running() { return resets_released().core; }

    // Time base in core cycles as the global registers count it
    uint64_t read_time_base();

    // Read a register and report whether its window answers at all
    bool window_answers(uint32_t address);
};

}  // namespace tb

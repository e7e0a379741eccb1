// CAN-FD channel configuration rules
#pragma once

#include <string>
#include <vector>

#include "gwmodel/routing.h"

namespace gwmodel {

constexpr unsigned CAN_CHANNELS = 16;
constexpr unsigned CAN_CHANNELS_MAX = 17;
constexpr unsigned CAN_FIRST_SOURCE = 8;
constexpr unsigned CAN_TX_FIFO_BYTES = 4096;
constexpr unsigned CAN_FRAME_BYTES_MAX = 72;      // 8-byte header and 64 payload bytes
constexpr unsigned CAN_DATA_BIT_MIN_CYCLES = 10;  // data bit less its jump width, in proto_clk cycles
constexpr unsigned CAN_BUS_SOURCES = 25;          // source numbers 0 to 24 can route to a bus

// Segment lengths in quanta and the prescaler in proto_clk cycles, as counted (not less one)
struct CanBitTiming {
    unsigned prescaler = 1;
    unsigned tseg1 = 1;
    unsigned tseg2 = 1;
    unsigned sjw = 1;

    unsigned bit_cycles() const { return prescaler * (1 + tseg1 + tseg2); }
};

// Register defaults: 1 Mbit/s and 5 Mbit/s at 80 MHz, sample points at 75 %
CanBitTiming can_default_nominal_timing();
CanBitTiming can_default_data_timing();

struct CanChannelConfiguration {
    unsigned channel = 0;
    unsigned uplink_share = 1728;
    unsigned bus_share = 2368;
    CanBitTiming nominal = can_default_nominal_timing();
    CanBitTiming data = can_default_data_timing();
};

// Bus sources (0 to 24) with at least one route into CAN channel c (destination source number 8 + c)
std::vector<unsigned> can_routed_sources(const std::vector<RouteEntry>& routes, unsigned channel);

// Storage that frames can bring in while the channel sends its longest frame, at the highest rate in bytes per
// bit time that the channel can carry: the longest frame time (extended ID, 64 bytes, every stuff bit it can have)
// times the densest frame (base ID, no stuff bits), rounded up to whole 8-byte words
unsigned can_arrival_bytes(const CanBitTiming& nominal, const CanBitTiming& data);

// Bus share that a channel needs: one longest frame from each routed bus source, which can all deliver within one
// frame time once their clocks drift into phase, and what arrives while the channel sends its longest frame
unsigned can_required_bus_share(unsigned routed_sources, const CanBitTiming& nominal, const CanBitTiming& data);

// Errors of one channel: field ranges, the data-timing rule, the share sum and the bus share
std::vector<std::string> check_can_channel(const CanChannelConfiguration& channel,
                                           const std::vector<RouteEntry>& routes);

}  // namespace gwmodel

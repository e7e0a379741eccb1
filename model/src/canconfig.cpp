// CAN-FD channel configuration rules

#include "gwmodel/canconfig.h"

#include <algorithm>
#include <set>

namespace gwmodel {

namespace {

std::string timing_text(const CanBitTiming& timing)
{
    return "prescaler " + std::to_string(timing.prescaler) + ", tseg1 " + std::to_string(timing.tseg1) +
           ", tseg2 " + std::to_string(timing.tseg2) + ", SJW " + std::to_string(timing.sjw);
}

void check_ranges(const std::string& prefix, const std::string& phase, const CanBitTiming& timing,
                  unsigned prescaler_max, unsigned tseg1_max, unsigned tseg2_max, unsigned sjw_max,
                  std::vector<std::string>& errors)
{
    if (timing.prescaler < 1 || timing.prescaler > prescaler_max || timing.tseg1 < 1 || timing.tseg1 > tseg1_max ||
        timing.tseg2 < 1 || timing.tseg2 > tseg2_max || timing.sjw < 1 || timing.sjw > sjw_max)
        errors.push_back(prefix + phase + " timing (" + timing_text(timing) + ") is outside prescaler 1 to " +
                         std::to_string(prescaler_max) + ", tseg1 1 to " + std::to_string(tseg1_max) +
                         ", tseg2 1 to " + std::to_string(tseg2_max) + ", SJW 1 to " + std::to_string(sjw_max));
}

}  // namespace

CanBitTiming can_default_nominal_timing()
{
    return CanBitTiming{1, 59, 20, 20};
}

CanBitTiming can_default_data_timing()
{
    return CanBitTiming{1, 11, 4, 4};
}

std::vector<unsigned> can_routed_sources(const std::vector<RouteEntry>& routes, unsigned channel)
{
    std::set<unsigned> sources;
    uint32_t destination = 1u << (4 + CAN_FIRST_SOURCE + channel);
    for (const RouteEntry& route : routes) {
        unsigned source = static_cast<unsigned>(route.key >> 33) & 0x1F;
        if ((route.result & destination) && source < CAN_BUS_SOURCES)
            sources.insert(source);
    }
    return std::vector<unsigned>(sources.begin(), sources.end());
}

namespace {

const unsigned fd_lengths[] = {0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24, 32, 48, 64};

unsigned stored_bytes(unsigned length)
{
    return 8 + 8 * ((length + 7) / 8);
}

// Data-phase bits of an FD frame from ESI to the end of the CRC, with the fixed stuff bits
uint64_t fd_data_bits(unsigned length)
{
    bool long_crc = length > 16;
    return 1 + 4 + 8 * uint64_t{length} + 4 + (long_crc ? 21 : 17) + (long_crc ? 7 : 6);
}

}  // namespace

unsigned can_arrival_bytes(const CanBitTiming& nominal, const CanBitTiming& data)
{
    uint64_t tn = nominal.bit_cycles();
    uint64_t td = data.bit_cycles();

    // Longest frame: extended ID and 64 bytes, up to one stuff bit in four over SOF to the data end, every stuff bit
    // and the BRS bit and CRC delimiter taken at the nominal rate. Bit counts include the 3-bit intermission.
    uint64_t classic_stuffed = 1 + 11 + 1 + 1 + 18 + 1 + 1 + 1 + 4 + 64 + 15;
    uint64_t classic_longest = (classic_stuffed + 13 + (classic_stuffed - 1) / 4) * tn;
    uint64_t fd_stuffed = 36 + 1 + 4 + 512;
    uint64_t fd_stuff = (fd_stuffed - 1) / 4;
    uint64_t fd_longest_slow = (36 + fd_data_bits(64) + 13 + fd_stuff) * tn;
    uint64_t fd_longest_fast = (36 + 13 + fd_stuff) * tn + fd_data_bits(64) * td;
    uint64_t longest = std::max(classic_longest, std::max(fd_longest_slow, fd_longest_fast));

    // Densest frame: base ID, no stuff bits, the BRS bit and CRC delimiter taken at the data rate
    uint64_t arrivals = 0;
    auto consider = [&](unsigned length, uint64_t time) {
        uint64_t bytes = (uint64_t{stored_bytes(length)} * longest + time - 1) / time;
        arrivals = std::max(arrivals, bytes);
    };
    for (unsigned length = 0; length <= 8; ++length) consider(length, (47 + 8 * uint64_t{length}) * tn);
    for (unsigned length : fd_lengths) {
        consider(length, (16 + 12 + fd_data_bits(length) + 2) * tn);
        consider(length, (16 + 12) * tn + (fd_data_bits(length) + 2) * td);
    }
    return static_cast<unsigned>((arrivals + 7) / 8 * 8);
}

unsigned can_required_bus_share(unsigned routed_sources, const CanBitTiming& nominal, const CanBitTiming& data)
{
    return CAN_FRAME_BYTES_MAX * routed_sources + can_arrival_bytes(nominal, data);
}

std::vector<std::string> check_can_channel(const CanChannelConfiguration& channel,
                                           const std::vector<RouteEntry>& routes)
{
    std::vector<std::string> errors;
    std::string prefix = "CAN channel " + std::to_string(channel.channel) + ": ";
    if (channel.channel >= CAN_CHANNELS_MAX) {
        errors.push_back(prefix + "no such channel (0 to " + std::to_string(CAN_CHANNELS_MAX - 1) + ")");
        return errors;
    }

    // Check the field ranges of the timing registers
    check_ranges(prefix, "nominal", channel.nominal, 256, 256, 128, 128, errors);
    check_ranges(prefix, "data", channel.data, 32, 32, 16, 16, errors);

    // Refuse a data bit that leaves the frame processor less than 10 cycles after the largest resynchronization
    const CanBitTiming& data = channel.data;
    long shortest = static_cast<long>(data.prescaler) * (1L + data.tseg1 + data.tseg2 - data.sjw);
    if (shortest < CAN_DATA_BIT_MIN_CYCLES)
        errors.push_back(prefix + "data bit less its jump width is " + std::to_string(shortest) +
                         " cycles (" + timing_text(data) + "), shorter than the " +
                         std::to_string(CAN_DATA_BIT_MIN_CYCLES) + " cycles between visits of the frame processor");

    // Check the split of the transmit FIFO
    if (channel.uplink_share + channel.bus_share > CAN_TX_FIFO_BYTES)
        errors.push_back(prefix + "uplink share " + std::to_string(channel.uplink_share) + " and bus share " +
                         std::to_string(channel.bus_share) + " bytes exceed the " +
                         std::to_string(CAN_TX_FIFO_BYTES) + "-byte transmit FIFO");

    // Check the bus share against the routes into the channel. The FIFO bank takes every frame that fits the free
    // part of its share, so a share of exactly the figure takes the whole load.
    std::vector<unsigned> sources = can_routed_sources(routes, channel.channel);
    unsigned arrivals = can_arrival_bytes(channel.nominal, channel.data);
    unsigned required = can_required_bus_share(static_cast<unsigned>(sources.size()), channel.nominal, channel.data);
    if (channel.bus_share < required)
        errors.push_back(prefix + "bus share of " + std::to_string(channel.bus_share) + " bytes is smaller than the " +
                         std::to_string(required) + " bytes that " + std::to_string(sources.size()) +
                         " routed bus sources need (" + std::to_string(CAN_FRAME_BYTES_MAX) + " bytes for each and " +
                         std::to_string(arrivals) + " bytes of arrivals in one frame time)");
    return errors;
}

}  // namespace gwmodel

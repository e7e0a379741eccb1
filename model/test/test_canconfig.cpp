// CAN-FD configuration rule tests

#include "check.h"
#include "gwmodel/canconfig.h"
#include "gwmodel/schedule.h"

using namespace gwmodel;
using gwtest::check;
using gwtest::check_equal;

namespace {

bool mentions(const std::vector<std::string>& errors, const std::string& text)
{
    for (const std::string& error : errors)
        if (error.find(text) != std::string::npos)
            return true;
    return false;
}

// One route from each bus source other than channel 0 (sources 0 to 7 and 9 to 23) into channel 0
std::vector<RouteEntry> every_source_to_channel0()
{
    std::vector<RouteEntry> routes;
    for (unsigned source = 0; source < 24; ++source) {
        if (source == 8)
            continue;
        RouteEntry entry;
        entry.key = source < 8 ? flexray_route_key(source, 12, false, 0) : can_route_key(source, 0x100, false);
        entry.result = route_result(UPLINK_NONE, UPLINK_NONE, 1u << 8);
        routes.push_back(entry);
    }
    return routes;
}

}  // namespace

void test_canconfig()
{
    std::vector<RouteEntry> routes = every_source_to_channel0();
    CanChannelConfiguration channel;

    // Arrivals in one frame time at the register defaults (80 and 16 cycles a bit): the longest frame is an
    // extended 64-byte FD frame without BRS, 36 + 549 + 13 bits and 138 stuff bits, 736 x 80 = 58880 cycles. The
    // densest is a base 64-byte FD frame with BRS, 28 x 80 + 551 x 16 = 11056 cycles for 72 bytes, so 383.4 bytes
    // arrive, 384 in whole words
    CanBitTiming nominal = can_default_nominal_timing();
    CanBitTiming data = can_default_data_timing();
    check_equal(can_arrival_bytes(nominal, data), 384, "arrivals in one frame time at 1 and 5 Mbit/s");

    // With the data phase as slow as the nominal one, a classic 1-byte frame (16 bytes stored for 55 bits) is the
    // densest: 16 x 58880 / 4400 = 214.1 bytes, 216 in whole words
    check_equal(can_arrival_bytes(nominal, CanBitTiming{2, 29, 10, 10}), 216, "arrivals with a 1 Mbit/s data phase");

    // Register defaults with every other bus source routed in (design review DR-13)
    check_equal(can_routed_sources(routes, 0).size(), 23, "23 bus sources route into channel 0");
    check_equal(can_routed_sources(routes, 1).size(), 0, "no source routes into channel 1");
    check_equal(can_required_bus_share(23, nominal, data), 2040, "23 sources need 23 x 72 + 384 bytes");
    check(check_can_channel(channel, routes).empty(), "default shares of 1728 and 2368 bytes pass");

    // Bus share at and below the figure. The FIFO bank takes every frame that fits the free part of the share, so the
    // figure itself is enough.
    channel.bus_share = 2040;
    check(check_can_channel(channel, routes).empty(), "bus share of exactly 2040 bytes passes");
    channel.bus_share = 2039;
    std::vector<std::string> errors = check_can_channel(channel, routes);
    check(errors.size() == 1 && mentions(errors, "bus share of 2039 bytes is smaller than the 2040 bytes that 23"),
          "bus share of 2039 bytes refused");

    // A second route from one source needs no more room
    RouteEntry second;
    second.key = can_route_key(9, 0x1ABCDEF, true);
    second.result = route_result(UPLINK_BULK, UPLINK_NONE, 1u << 8 | 1u << 9);
    routes.push_back(second);
    check_equal(can_routed_sources(routes, 0).size(), 23, "a source counts once");
    check_equal(can_routed_sources(routes, 1).size(), 1, "source 9 routes into channel 1");

    // The channel's own source and the seventeenth channel
    RouteEntry loop;
    loop.key = can_route_key(8, 0x7FF, false);
    loop.result = route_result(UPLINK_NONE, UPLINK_NONE, 1u << 8 | 1u << 24);
    routes.push_back(loop);
    check_equal(can_routed_sources(routes, 0).size(), 24, "a route from the channel to itself counts");
    check_equal(can_required_bus_share(24, nominal, data), 2112, "24 sources need 2112 bytes");
    channel.bus_share = 2111;
    check(mentions(check_can_channel(channel, routes), "2112 bytes that 24 routed"), "2111 bytes for 24 sources refused");
    channel.channel = 16;
    channel.bus_share = 72;
    check(mentions(check_can_channel(channel, routes), "72 bytes is smaller than the 456"),
          "channel 16 with one source needs 456 bytes");
    channel.channel = 0;
    channel.bus_share = 2368;

    // Transmit FIFO split
    channel.uplink_share = 1729;
    check(mentions(check_can_channel(channel, routes), "exceed the 4096-byte transmit FIFO"),
          "shares adding to 4097 bytes refused");
    channel.uplink_share = 1728;

    // Data timing: (prescaler) x (1 + tseg1 + tseg2 - SJW) must be at least 10 cycles
    channel.data = CanBitTiming{1, 8, 2, 1};
    check(check_can_channel(channel, routes).empty(), "data bit of 11 cycles with SJW 1 passes (10 cycles)");
    channel.data = CanBitTiming{1, 8, 2, 2};
    errors = check_can_channel(channel, routes);
    check(errors.size() == 1 && mentions(errors, "data bit less its jump width is 9 cycles"),
          "data bit of 11 cycles with SJW 2 refused (9 cycles)");
    channel.data = CanBitTiming{2, 3, 1, 1};
    check(mentions(check_can_channel(channel, routes), "is 8 cycles"), "prescaler 2 with 4 quanta left refused");
    channel.data = CanBitTiming{2, 4, 1, 1};
    check(check_can_channel(channel, routes).empty(), "prescaler 2 with 5 quanta left passes");
    channel.data = CanBitTiming{1, 1, 1, 16};
    check(mentions(check_can_channel(channel, routes), "is -13 cycles"), "jump width above the bit refused");

    // Field ranges
    channel.data = CanBitTiming{33, 11, 4, 4};
    check(mentions(check_can_channel(channel, routes), "data timing (prescaler 33"), "data prescaler 33 refused");
    channel.data = can_default_data_timing();
    channel.nominal = CanBitTiming{1, 59, 129, 20};
    check(mentions(check_can_channel(channel, routes), "nominal timing"), "nominal tseg2 of 129 refused");
    channel.nominal = can_default_nominal_timing();
    check_equal(channel.nominal.bit_cycles(), 80, "default nominal bit is 80 cycles");
    check_equal(channel.data.bit_cycles(), 16, "default data bit is 16 cycles");

    // Rule 4 through the configuration checker
    GatewayConfiguration configuration;
    configuration.priority_flush_cycles = 2750;
    configuration.static_payload_bytes = 44;
    configuration.routes = every_source_to_channel0();
    configuration.can_channels.resize(2);
    configuration.can_channels[1].channel = 1;
    check(check_configuration(configuration).ok(), "checker passes the default channels");
    configuration.can_channels[0].bus_share = 2000;
    ConfigurationReport report = check_configuration(configuration);
    check(!report.ok() && mentions(report.errors, "CAN channel 0: bus share of 2000 bytes"),
          "checker refuses a bus share of 2000 bytes on channel 0");
}

// FlexRay schedule and configuration checker

#include "gwmodel/schedule.h"

#include <map>
#include <stdexcept>
#include <string>

#include "gwmodel/flexray.h"

namespace gwmodel {

namespace {

int64_t macroticks_ns(const ClusterParameters& cluster, uint64_t macroticks)
{
    return static_cast<int64_t>(macroticks) * cluster.macrotick_ns;
}

std::string microseconds(int64_t ns)
{
    std::string text = std::to_string(ns / 1000);
    if (ns % 1000) {
        std::string fraction = std::to_string(1000 + ns % 1000).substr(1);
        text += "." + fraction.substr(0, fraction.find_last_not_of('0') + 1);
    }
    return text + " us";
}

}  // namespace

ClusterParameters tightest_schedule()
{
    return ClusterParameters{};
}

void check_cluster_parameters(const ClusterParameters& cluster)
{
    auto fail = [](const std::string& message) { throw std::invalid_argument(message); };

    if (cluster.macrotick_ns == 0 || cluster.bit_ns == 0)
        fail("macrotick and bit time must be positive");
    if (cluster.static_slots < 2 || cluster.static_slots > 1023)
        fail("number of static slots " + std::to_string(cluster.static_slots) + ", it must be 2 to 1023");
    if (cluster.static_slot == 0 || cluster.action_point_offset >= cluster.static_slot)
        fail("action point offset " + std::to_string(cluster.action_point_offset) +
             " MT must be shorter than the static slot of " + std::to_string(cluster.static_slot) + " MT");
    if (cluster.minislots > 0 && (cluster.minislot == 0 || cluster.minislot_action_point_offset >= cluster.minislot))
        fail("minislot action point offset " + std::to_string(cluster.minislot_action_point_offset) +
             " MT must be shorter than the minislot of " + std::to_string(cluster.minislot) + " MT");
    if (cluster.static_slots + cluster.minislots > 2047)
        fail("static slots and minislots exceed the 2047 slot IDs");
    if (cluster.tss_bits < 3 || cluster.tss_bits > 15)
        fail("TSS of " + std::to_string(cluster.tss_bits) + " bits, it must be 3 to 15");

    uint64_t sum = uint64_t{cluster.static_slots} * cluster.static_slot +
        uint64_t{cluster.minislots} * cluster.minislot + cluster.symbol_window + cluster.network_idle_time;
    if (sum != cluster.cycle)
        fail("static segment, dynamic segment, symbol window and network idle time add up to " +
             std::to_string(sum) + " MT, not the cycle length of " + std::to_string(cluster.cycle) + " MT");
}

std::vector<StaticSlotTiming> static_schedule(const ClusterParameters& cluster)
{
    check_cluster_parameters(cluster);
    std::vector<StaticSlotTiming> slots;
    for (uint32_t s = 1; s <= cluster.static_slots; ++s) {
        StaticSlotTiming timing;
        timing.slot = s;
        timing.start_ns = macroticks_ns(cluster, uint64_t{s - 1} * cluster.static_slot);
        timing.action_point_ns = timing.start_ns + macroticks_ns(cluster, cluster.action_point_offset);
        timing.end_ns = timing.start_ns + macroticks_ns(cluster, cluster.static_slot);
        slots.push_back(timing);
    }
    return slots;
}

int64_t cycle_start_ns(const ClusterParameters& cluster, uint64_t cycle_index)
{
    return macroticks_ns(cluster, cycle_index * cluster.cycle);
}

uint8_t cycle_counter(uint64_t cycle_index)
{
    return static_cast<uint8_t>(cycle_index % FR_CYCLE_COUNT);
}

int64_t dynamic_segment_start_ns(const ClusterParameters& cluster)
{
    return macroticks_ns(cluster, uint64_t{cluster.static_slots} * cluster.static_slot);
}

int64_t dynamic_segment_end_ns(const ClusterParameters& cluster)
{
    return dynamic_segment_start_ns(cluster) + macroticks_ns(cluster, uint64_t{cluster.minislots} * cluster.minislot);
}

unsigned max_static_payload_bytes(const ClusterParameters& cluster)
{
    // Take two action point offsets, propagation delay, longest TSS, FSS, FES and idle delimiter off the slot
    int64_t available_ns = macroticks_ns(cluster, cluster.static_slot) -
                           2 * macroticks_ns(cluster, cluster.action_point_offset) - cluster.propagation_delay_ns -
                           int64_t{cluster.tss_bits + 1 + 2 + FR_IDLE_DELIMITER_BITS} * cluster.bit_ns;
    if (available_ns <= 0)
        return 0;

    // Count ten bit times a byte and 8 bytes of header and trailer, then round down to 2-byte words
    int64_t bytes = available_ns / cluster.bit_ns / 10 - 8;
    if (bytes < 0)
        return 0;
    if (bytes > FR_MAX_PAYLOAD_BYTES)
        bytes = FR_MAX_PAYLOAD_BYTES;
    return static_cast<unsigned>(bytes & ~int64_t{1});
}

DynamicSegment dynamic_schedule(const ClusterParameters& cluster, const std::vector<DynamicTraffic>& traffic)
{
    check_cluster_parameters(cluster);
    std::map<uint32_t, unsigned> frames;
    for (const DynamicTraffic& t : traffic)
        frames[t.slot] = t.payload_bytes;

    int64_t segment_start = dynamic_segment_start_ns(cluster);
    int64_t minislot_ns = macroticks_ns(cluster, cluster.minislot);
    int64_t action_point_ns = macroticks_ns(cluster, cluster.minislot_action_point_offset);

    DynamicSegment segment;
    uint32_t slot = cluster.static_slots + 1;
    uint32_t minislot = 0;
    while (minislot < cluster.minislots && slot <= 2047) {
        DynamicSlotTiming timing;
        timing.slot = slot;
        timing.first_minislot = minislot;
        timing.start_ns = segment_start + minislot * minislot_ns;
        timing.action_point_ns = timing.start_ns + action_point_ns;
        timing.minislot_count = 1;

        auto frame = frames.find(slot);
        if (frame != frames.end()) {
            // Run the frame from the action point and its DTS to the next action point a bit after the FES
            int64_t frame_end =
                timing.action_point_ns + int64_t{flexray_frame_bits(frame->second, cluster.tss_bits)} * cluster.bit_ns;
            int64_t earliest = frame_end + cluster.bit_ns - segment_start - action_point_ns;
            int64_t dts_minislot = (earliest + minislot_ns - 1) / minislot_ns;
            int64_t dts_end = segment_start + dts_minislot * minislot_ns + action_point_ns + cluster.bit_ns;

            // Add the idle phase and round up to whole minislots
            int64_t slot_end = dts_end + int64_t{cluster.dynamic_slot_idle_phase} * minislot_ns;
            int64_t count = (slot_end - timing.start_ns + minislot_ns - 1) / minislot_ns;
            if (minislot + count <= cluster.minislots) {
                timing.has_frame = true;
                timing.frame_end_ns = frame_end;
                timing.dts_end_ns = dts_end;
                timing.minislot_count = static_cast<uint32_t>(count);
            } else {
                segment.not_sent.push_back(slot);
            }
        }

        timing.end_ns = timing.start_ns + timing.minislot_count * minislot_ns;
        segment.slots.push_back(timing);
        minislot += timing.minislot_count;
        ++slot;
    }
    return segment;
}

int64_t VerificationBudget::latency_ns() const
{
    int64_t cycles = int64_t{blocks_after_frame_end + transmit_blocks_ahead} * (block_cycles + ecc_cycles_per_block) +
                     verdict_cycles + key_store_cycles;
    return cycles * 1000000000 / core_clock_hz;
}

int64_t following_interval_ns(const ClusterParameters& cluster, uint32_t slot)
{
    if (slot < cluster.static_slots)
        return macroticks_ns(cluster, cluster.static_slot);
    if (cluster.minislots > 0)
        return macroticks_ns(cluster, cluster.minislot);
    return macroticks_ns(cluster, uint64_t{cluster.symbol_window} + cluster.network_idle_time + cluster.static_slot);
}

ConfigurationReport check_configuration(const GatewayConfiguration& configuration)
{
    ConfigurationReport report;
    const ClusterParameters& cluster = configuration.cluster;
    try {
        check_cluster_parameters(cluster);
    } catch (const std::invalid_argument& error) {
        report.errors.push_back(std::string("cluster parameters: ") + error.what());
        return report;
    }

    // Check that the channel is idle again before the minislot of the DTS ends
    int64_t after_action_point = macroticks_ns(cluster, cluster.minislot - cluster.minislot_action_point_offset);
    if (cluster.minislots > 0 && after_action_point <= MINISLOT_IDLE_MARGIN_NS)
        report.errors.push_back("minislot less its action point offset is " + microseconds(after_action_point) +
                                ", it must exceed " + microseconds(MINISLOT_IDLE_MARGIN_NS) +
                                " so that idle is recognized 11 bits after the DTS within the same minislot");

    // Check the static payload
    report.max_static_payload_bytes = max_static_payload_bytes(cluster);
    unsigned payload = configuration.static_payload_bytes;
    if (payload % 2 != 0)
        report.errors.push_back("static payload of " + std::to_string(payload) +
                                " bytes is not a whole number of 2-byte words");
    if (payload > report.max_static_payload_bytes)
        report.errors.push_back(
            "static payload of " + std::to_string(payload) + " bytes exceeds the " +
            std::to_string(report.max_static_payload_bytes) + " bytes that a static slot of " +
            microseconds(macroticks_ns(cluster, cluster.static_slot)) +
            " holds after two action point offsets, TSS, FSS, FES, idle delimiter and propagation delay");

    // Check that each verdict is ready before the following slot ends
    report.verification_latency_ns = configuration.verification_latency_ns >= 0
                                         ? configuration.verification_latency_ns
                                         : configuration.verification.latency_ns();
    for (uint32_t slot : configuration.secured_receive_slots) {
        if (slot < 1 || slot > cluster.static_slots) {
            report.errors.push_back("secured slot " + std::to_string(slot) + " is not a static slot (1 to " +
                                    std::to_string(cluster.static_slots) + ")");
            continue;
        }
        int64_t interval = following_interval_ns(cluster, slot);
        if (report.shortest_following_slot == 0 || interval < report.shortest_following_interval_ns) {
            report.shortest_following_interval_ns = interval;
            report.shortest_following_slot = slot;
        }
        if (interval < report.verification_latency_ns)
            report.errors.push_back("secured slot " + std::to_string(slot) + " is followed by a slot of " +
                                    microseconds(interval) + ", shorter than the worst verification latency of " +
                                    microseconds(report.verification_latency_ns));
    }

    // Check the priority flush time
    if (configuration.core_clock_hz == 0) {
        report.errors.push_back("core clock frequency must be positive");
    } else {
        int64_t flush_ns = int64_t{configuration.priority_flush_cycles} * 1000000000 / configuration.core_clock_hz;
        if (int64_t{configuration.priority_flush_cycles} * 1000000000 >
            PRIORITY_FLUSH_LIMIT_NS * int64_t{configuration.core_clock_hz})
            report.errors.push_back("priority flush time of " + std::to_string(configuration.priority_flush_cycles) +
                                    " core cycles (" + microseconds(flush_ns) + ") exceeds the limit of " +
                                    microseconds(PRIORITY_FLUSH_LIMIT_NS));
    }

    // Check the CAN channels against the routes into them
    for (const CanChannelConfiguration& channel : configuration.can_channels) {
        std::vector<std::string> errors = check_can_channel(channel, configuration.routes);
        report.errors.insert(report.errors.end(), errors.begin(), errors.end());
    }
    return report;
}

}  // namespace gwmodel

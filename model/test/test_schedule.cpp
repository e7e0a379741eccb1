// Schedule and configuration checker tests

#include "check.h"
#include "gwmodel/schedule.h"

using namespace gwmodel;
using gwtest::check;
using gwtest::check_equal;

namespace {

bool mentions(const ConfigurationReport& report, const std::string& text)
{
    for (const std::string& error : report.errors)
        if (error.find(text) != std::string::npos)
            return true;
    return false;
}

}  // namespace

void test_schedule()
{
    ClusterParameters cluster = tightest_schedule();

    // Largest static payload for the 65 us slot: 650 - 60 - 15 - 14 - 25 = 536 bit times, 10 (8 + P) <= 536
    check_equal(max_static_payload_bytes(cluster), 44, "largest static payload of the tightest schedule");

    GatewayConfiguration configuration;
    configuration.cluster = cluster;
    configuration.priority_flush_cycles = 2750;
    configuration.static_payload_bytes = 44;
    ConfigurationReport report = check_configuration(configuration);
    check(report.ok(), "44-byte static payload passes on 64 slots in 5 ms");

    configuration.static_payload_bytes = 45;
    report = check_configuration(configuration);
    check(!report.ok() && mentions(report, "exceeds the 44 bytes"), "45-byte static payload refused");
    configuration.static_payload_bytes = 46;
    check(!check_configuration(configuration).ok(), "46-byte static payload refused");
    configuration.static_payload_bytes = 44;

    // Static slots and cycles
    std::vector<StaticSlotTiming> slots = static_schedule(cluster);
    check_equal(slots.size(), 64, "64 static slots");
    check(slots[0].start_ns == 0 && slots[0].action_point_ns == 3000 && slots[0].end_ns == 65000,
          "slot 1 from 0 to 65 us, action point at 3 us");
    check(slots[63].slot == 64 && slots[63].start_ns == 4095000 && slots[63].action_point_ns == 4098000 &&
              slots[63].end_ns == 4160000,
          "slot 64 from 4095 us to 4160 us");
    check(cycle_start_ns(cluster, 65) == 325000000 && cycle_counter(65) == 1, "cycle 65 starts at 325 ms, counter 1");
    check(dynamic_segment_start_ns(cluster) == 4160000 && dynamic_segment_end_ns(cluster) == 4910000,
          "dynamic segment from 4160 us to 4910 us");

    // Idle dynamic segment: one slot a minislot
    DynamicSegment idle = dynamic_schedule(cluster, {});
    check(idle.slots.size() == 150 && idle.slots.front().slot == 65 && idle.slots.back().slot == 214 &&
              idle.slots[1].start_ns == 4165000 && idle.slots[1].end_ns == 4170000,
          "idle dynamic segment counts 150 slots from 65 to 214");

    // A 16-byte frame in slot 66: 258 bit times from the action point at 4167 us end at 4192.8 us. The DTS runs to
    // the action point at 4197 us, one high bit ends it at 4197.1 us, and with one idle minislot the slot covers
    // 8 minislots up to 4205 us
    DynamicSegment busy = dynamic_schedule(cluster, {{66, 16}});
    const DynamicSlotTiming& s66 = busy.slots[1];
    check(s66.slot == 66 && s66.has_frame && s66.first_minislot == 1 && s66.action_point_ns == 4167000 &&
              s66.frame_end_ns == 4192800 && s66.dts_end_ns == 4197100 && s66.minislot_count == 8 &&
              s66.end_ns == 4205000,
          "slot 66 with a 16-byte frame lasts 8 minislots");
    check(busy.slots[2].slot == 67 && busy.slots[2].first_minislot == 9 && busy.slots.size() == 143,
          "slot 67 starts at minislot 9 and 143 slots fit");

    // With a 7-bit TSS a 6-byte frame takes 150 bit times and ends exactly on the action point at 4177 us, so the
    // DTS must run on to the next one at 4182 us
    ClusterParameters short_tss = cluster;
    short_tss.tss_bits = 7;
    DynamicSegment exact = dynamic_schedule(short_tss, {{65, 6}});
    check(exact.slots[0].frame_end_ns == 4177000 && exact.slots[0].dts_end_ns == 4182100 &&
              exact.slots[0].minislot_count == 6,
          "frame ending on an action point holds its DTS to the next one");

    // A frame that would cross the segment end is not sent
    DynamicSegment late = dynamic_schedule(cluster, {{210, 254}});
    check(late.not_sent.size() == 1 && late.not_sent[0] == 210 && !late.slots[145].has_frame,
          "254-byte frame in slot 210 does not fit the rest of the segment");

    // Verification latency: 3 blocks of 70 cycles, 10 for the verdict and 52 for the key store at 50 MHz
    check_equal(VerificationBudget{}.latency_ns(), 5440, "default worst verification latency");
    configuration.secured_receive_slots = {10, 64};
    report = check_configuration(configuration);
    check(!report.ok() && report.shortest_following_slot == 64 && report.shortest_following_interval_ns == 5000,
          "secured slot 64 followed by a 5 us minislot refused");
    configuration.verification_latency_ns = 5000;
    check(check_configuration(configuration).ok(), "secured slot 64 followed by a 5 us minislot passes at 5 us");
    configuration.verification_latency_ns = -1;

    ClusterParameters short_minislot = cluster;
    short_minislot.minislot = 3;
    short_minislot.minislot_action_point_offset = 1;
    short_minislot.minislots = 250;
    configuration.cluster = short_minislot;
    report = check_configuration(configuration);
    check(!report.ok() && report.errors.size() == 1 && mentions(report, "secured slot 64 is followed by a slot of 3 us"),
          "secured slot 64 followed by a 3 us minislot refused");
    configuration.secured_receive_slots = {63};
    check(check_configuration(configuration).ok(), "secured slot 63 followed by a static slot passes");
    configuration.secured_receive_slots = {65};
    check(mentions(check_configuration(configuration), "not a static slot"), "slot 65 is not a static slot");
    configuration.cluster = cluster;
    configuration.secured_receive_slots = {64};
    configuration.verification_latency_ns = 5001;
    check(!check_configuration(configuration).ok(), "a latency parameter of 5001 ns refuses slot 64");
    configuration.verification_latency_ns = -1;

    // Idle recognition inside the minislot of the DTS
    ClusterParameters late_action_point = cluster;
    late_action_point.minislot_action_point_offset = 4;
    configuration.cluster = late_action_point;
    check(mentions(check_configuration(configuration), "minislot less its action point offset is 1 us"),
          "minislot with 1 us after its action point refused");
    configuration.cluster = cluster;

    // Priority flush time
    configuration.priority_flush_cycles = 2751;
    report = check_configuration(configuration);
    check(!report.ok() && mentions(report, "priority flush time of 2751"), "flush time of 2751 cycles refused");
    configuration.priority_flush_cycles = 2750;

    // Parameters that do not describe a cycle
    configuration.cluster.network_idle_time = 91;
    check(mentions(check_configuration(configuration), "add up to 5001"), "segment lengths must add up to the cycle");
}

// FlexRay schedule and configuration checker
#pragma once

#include <string>
#include <vector>

#include "gwmodel/canconfig.h"
#include "gwmodel/routing.h"
#include "gwmodel/types.h"

namespace gwmodel {

// Cluster parameters, durations in macroticks (MT) unless named otherwise
struct ClusterParameters {
    uint32_t macrotick_ns = 1000;
    uint32_t bit_ns = 100;                           // 10 Mbit/s
    uint32_t static_slot = 65;                       // gdStaticSlot
    uint32_t static_slots = 64;                      // gNumberOfStaticSlots
    uint32_t action_point_offset = 3;                // gdActionPointOffset
    uint32_t minislot = 5;                           // gdMinislot
    uint32_t minislot_action_point_offset = 2;       // gdMinislotActionPointOffset
    uint32_t minislots = 150;                        // gNumberOfMinislots
    uint32_t dynamic_slot_idle_phase = 1;            // gdDynamicSlotIdlePhase, in minislots
    uint32_t symbol_window = 0;                      // gdSymbolWindow
    uint32_t network_idle_time = 90;                 // gdNIT
    uint32_t cycle = 5000;                           // gMacroPerCycle
    uint32_t tss_bits = 15;                          // longest TSS
    uint32_t propagation_delay_ns = 2500;
};

// 64 static slots of 65 us in a 5 ms cycle
ClusterParameters tightest_schedule();

// Throws std::invalid_argument on parameters that do not describe a cycle
void check_cluster_parameters(const ClusterParameters& cluster);

constexpr unsigned FR_CYCLE_COUNT = 64;

struct StaticSlotTiming {
    uint32_t slot = 0;             // 1 to static_slots
    int64_t start_ns = 0;          // from the cycle start
    int64_t action_point_ns = 0;
    int64_t end_ns = 0;
};

std::vector<StaticSlotTiming> static_schedule(const ClusterParameters& cluster);
int64_t cycle_start_ns(const ClusterParameters& cluster, uint64_t cycle_index);
uint8_t cycle_counter(uint64_t cycle_index);
int64_t dynamic_segment_start_ns(const ClusterParameters& cluster);
int64_t dynamic_segment_end_ns(const ClusterParameters& cluster);

// Largest static payload in bytes (even) that fits a static slot
unsigned max_static_payload_bytes(const ClusterParameters& cluster);

// A frame sent or received in a dynamic slot
struct DynamicTraffic {
    uint32_t slot = 0;
    unsigned payload_bytes = 0;
};

struct DynamicSlotTiming {
    uint32_t slot = 0;
    uint32_t first_minislot = 0;    // 0-based within the dynamic segment
    uint32_t minislot_count = 1;
    int64_t start_ns = 0;           // from the cycle start
    int64_t action_point_ns = 0;
    int64_t end_ns = 0;
    bool has_frame = false;
    int64_t frame_end_ns = 0;       // end of the FES
    int64_t dts_end_ns = 0;         // end of the DTS high bit
};

struct DynamicSegment {
    std::vector<DynamicSlotTiming> slots;
    std::vector<uint32_t> not_sent;  // slots whose frame would have crossed the segment end
};

// Slot counting over the dynamic segment. An idle slot is one minislot. A slot with a frame starts the frame at the
// minislot action point, and its DTS stays low until the next minislot action point at least one bit after the
// FES, then high for one bit. The slot lasts until the DTS end plus the idle phase, rounded up to whole minislots.
DynamicSegment dynamic_schedule(const ClusterParameters& cluster, const std::vector<DynamicTraffic>& traffic);

// Worst time from the end of a secured frame to its verdict
struct VerificationBudget {
    uint32_t core_clock_hz = 50000000;
    uint32_t block_cycles = 55;               // one AES block on the 32-bit round datapath
    uint32_t ecc_cycles_per_block = 15;       // message RAM read and SECDED decode per block
    uint32_t blocks_after_frame_end = 2;
    uint32_t transmit_blocks_ahead = 1;       // transmit block that may hold the engine at the frame end
    uint32_t verdict_cycles = 10;             // compare and verdict write
    uint32_t key_store_cycles = 52;           // wait for the shared key store's read port

    int64_t latency_ns() const;
};

struct GatewayConfiguration {
    ClusterParameters cluster;
    unsigned static_payload_bytes = 0;
    std::vector<uint32_t> secured_receive_slots;
    VerificationBudget verification;
    int64_t verification_latency_ns = -1;     // the budget's latency when negative
    uint32_t core_clock_hz = 50000000;
    uint32_t priority_flush_cycles = 0;
    std::vector<RouteEntry> routes;                 // upstream routing table, for the CAN bus shares
    std::vector<CanChannelConfiguration> can_channels;
};

constexpr int64_t PRIORITY_FLUSH_LIMIT_NS = 55000;
constexpr int64_t MINISLOT_IDLE_MARGIN_NS = 1300;

struct ConfigurationReport {
    std::vector<std::string> errors;
    unsigned max_static_payload_bytes = 0;
    int64_t verification_latency_ns = 0;
    int64_t shortest_following_interval_ns = 0;  // over the secured slots, 0 when there are none
    uint32_t shortest_following_slot = 0;         // secured slot with that interval

    bool ok() const { return errors.empty(); }
};

// Length of the slot that follows a static slot. After the last static slot that is one minislot, or without a
// dynamic segment the symbol window, the network idle time and slot 1 of the next cycle.
int64_t following_interval_ns(const ClusterParameters& cluster, uint32_t slot);

ConfigurationReport check_configuration(const GatewayConfiguration& configuration);

}  // namespace gwmodel

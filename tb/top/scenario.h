// FlexRay to uplink scenario
#pragma once

#include <functional>
#include <map>
#include <memory>
#include <set>

#include "flexray_cluster.h"
#include "gateway_config.h"
#include "gwmodel/routing.h"
#include "uplink_scoreboard.h"

namespace tb {

// Everything one cluster needs: the bus nodes and the gateway's own setup
struct ClusterPlan {
    gwmodel::ClusterParameters parameters;
    double ppm = 0.0;
    std::vector<FlexRayNode> nodes;
    std::vector<StaticFrameSetup> statics;
    std::vector<DynamicFrameSetup> dynamics;
    EngineSetup engine;
    std::vector<TransmitBuffer> buffers;
    std::vector<SecuredReceive> secured;
    bool active = true;
};

// A route of the table text, kept with its classes for the expectations
struct RoutePlan {
    unsigned source = 0;
    uint16_t frame_id = 0;
    bool message_id_valid = false;
    uint16_t message_id = 0;
    uint8_t uplink_class[2] = {gwmodel::UPLINK_NONE, gwmodel::UPLINK_NONE};
};

// 8 static slots of 65 us, 40 minislots and the NIT in a 0.8 ms cycle
gwmodel::ClusterParameters short_cluster();

// The standard plan of one cluster: two coldstart nodes, one plain node, the gateway in slots 3 and 7
ClusterPlan standard_plan(unsigned cluster, const gwmodel::ClusterParameters& parameters, std::mt19937_64& random);

class Scenario {
public:
    explicit Scenario(Board& board);

    Board& board;
    GatewayConfig config;
    std::unique_ptr<UplinkScoreboard> scoreboard;
    std::array<ClusterPlan, 4> plans;
    std::map<unsigned, gwmodel::Block> keys;
    std::vector<RoutePlan> routes;
    gwmodel::PackerSettings packer;
    std::array<std::unique_ptr<FlexRayCluster>, 4> clusters;

    // The standard routes of every active cluster
    void add_standard_routes();

    // Probe every window the scenario needs and mark the test not run when one is missing
    bool units_present();

    // Configure through the host port, start the clusters and wait until every gateway node integrates
    bool bring_up(unsigned max_cycles = 14);

    // Route frames from now on, then run for the given time
    void route_from_now();
    void run_cycles(unsigned cluster, unsigned cycles);

    // Wait until every expected entry has left, then check the totals
    void finish();

    // Counts seen on the buses and from the gateway
    uint64_t injected_crc_errors = 0;
    uint64_t injected_mac_errors = 0;
    uint64_t gateway_frames_checked = 0;
    uint64_t expected_entries = 0;
    uint64_t rejected_frames = 0;

    // Frames that end in this window may be lost, because a reset falls into it
    uint64_t optional_from_ps = NEVER;
    uint64_t optional_until_ps = 0;

    // Keys that a secured gateway frame may carry a tag under, by key slot, and the candidate that each one took
    std::map<unsigned, std::vector<gwmodel::Block>> key_choices;
    std::function<void(unsigned cluster, const GatewayFrame& frame, size_t choice)> on_key_choice;

    // Key slots that bring_up leaves empty, and the received frames whose entry named one of them
    std::set<unsigned> unloaded_keys;
    uint64_t keyless_frames = 0;

    // Forget the gateway's last freshness values, after a reset that may have used some without sending
    void resync_transmitters();

private:
    struct TransmitState {
        const TransmitBuffer* buffer = nullptr;
        gwmodel::Block key{};
        uint64_t last_freshness[2] = {0, 0};
        bool seen[2] = {false, false};
    };

    void bus_frame(unsigned cluster, const BusFrame& frame);
    void gateway_frame(unsigned cluster, const GatewayFrame& frame);
    bool accepted_by_gateway(unsigned cluster, const BusFrame& frame, bool& message_id_valid, uint16_t& message_id);
    const RoutePlan* route(unsigned source, uint16_t frame_id, bool message_id_valid, uint16_t message_id) const;

    bool routing_ = false;
    bool loading_ = false;
    uint64_t routing_from_ps_ = 0;
    std::map<std::tuple<unsigned, uint32_t, unsigned>, gwmodel::SecocReceiver> receivers_;
    std::set<std::tuple<unsigned, uint32_t, unsigned>> keyless_entries_;
    std::map<std::pair<unsigned, uint32_t>, TransmitState> transmitters_;
};

}  // namespace tb

// FlexRay cluster model
#pragma once

#include <array>
#include <functional>
#include <vector>

#include "bench.h"
#include "gwmodel/aes.h"
#include "gwmodel/flexray.h"
#include "gwmodel/schedule.h"

namespace tb {

// One node of the cluster, with its own oscillator and schedule offset
struct FlexRayNode {
    double ppm = 0.0;
    int64_t offset_ns = 0;
    double drift_ppm = 0.0;         // schedule rate against the cluster time, not removed by the node's correction
};

// A static frame that one node sends
struct StaticFrameSetup {
    unsigned node = 0;
    uint32_t slot = 1;
    unsigned channels = 3;          // bit 0 A, bit 1 B
    bool sync = false;
    bool startup = false;
    unsigned cycle_base = 0;
    unsigned cycle_mask = 0;        // repetition less one
    bool secured = false;
    gwmodel::SecocProfile profile;
    gwmodel::Block key{};
    unsigned key_index = 0;
    double crc_error_rate = 0.0;    // share of transmissions with a flipped payload bit
    double mac_error_rate = 0.0;    // share of secured transmissions with a wrong tag
    uint64_t freshness = 0;         // counter of the sender, incremented before each frame
};

// A dynamic frame that one node sends in its dynamic slot
struct DynamicFrameSetup {
    unsigned node = 0;
    uint32_t slot = 0;              // frame ID, above the static slots
    unsigned channels = 1;
    unsigned payload_bytes = 8;
    bool ppi = true;
    uint16_t message_id = 0;
    unsigned cycle_base = 0;
    unsigned cycle_mask = 0;
};

// A frame as the cluster put it on one channel
struct BusFrame {
    unsigned cluster = 0;
    unsigned channel = 0;
    uint64_t cycle_index = 0;
    bool dynamic = false;
    bool corrupted = false;         // CRC error injected
    bool bad_mac = false;           // secured frame with a wrong tag
    const StaticFrameSetup* setup = nullptr;
    gwmodel::Block key{};           // key that tagged a secured frame
    gwmodel::FlexRayFrame frame;
    uint64_t start_ps = 0;
    uint64_t end_ps = 0;
    uint64_t slot_end_ps = 0;
};

// A transmission of the gateway, decoded from its TxD while TxEN was low
struct GatewayFrame {
    unsigned cluster = 0;
    unsigned channel = 0;
    uint64_t start_ps = 0;
    uint64_t end_ps = 0;
    gwmodel::FlexRayDecoded decoded;
};

// Level changes of one signal, first entry at the start of the record
struct Waveform {
    std::vector<std::pair<uint64_t, uint8_t>> changes;
    uint8_t level_at(uint64_t time) const;
};

// Decode a frame from a waveform, sampling eight times a bit at the nominal bit rate
gwmodel::FlexRayDecoded decode_waveform(const Waveform& waveform, uint64_t start_ps, uint64_t end_ps,
                                        gwmodel::Channel channel);

class FlexRayCluster {
public:
    FlexRayCluster(Bench& bench, unsigned index, const gwmodel::ClusterParameters& parameters, double ppm);

    unsigned index() const { return index_; }
    const gwmodel::ClusterParameters& parameters() const { return parameters_; }

    std::vector<FlexRayNode> nodes;
    std::vector<StaticFrameSetup> statics;
    std::vector<DynamicFrameSetup> dynamics;
    unsigned tss_bits = 10;
    unsigned static_payload_bytes = 8;
    double propagation_ns = 100.0;

    std::function<void(const BusFrame&)> on_bus_frame;
    std::function<void(const GatewayFrame&)> on_gateway_frame;

    // Start the cycle with index 0 at the given time
    void start(uint64_t at);
    void stop() { running_ = false; }

    uint64_t cycle_start_ps(uint64_t cycle_index) const;
    uint64_t static_slot_end_ps(uint64_t cycle_index, uint32_t slot) const;
    uint64_t static_action_point_ps(uint64_t cycle_index, uint32_t slot) const;
    uint64_t dynamic_end_ps(uint64_t cycle_index) const;
    uint64_t cycle_index_at(uint64_t time) const;

    uint64_t frames_sent() const { return frames_sent_; }
    uint64_t gateway_frames() const { return gateway_frames_; }

    // Record the bus of each channel for the model's own check
    bool record_bus = false;
    const Waveform& bus_waveform(unsigned channel) const { return channels_[channel].bus_record; }

private:
    struct ChannelState {
        std::vector<uint8_t> driver_level;
        unsigned low_drivers = 0;
        uint8_t bus = 1;
        uint8_t gateway_level = 1;
        bool gateway_sending = false;
        uint64_t gateway_start = 0;
        Waveform gateway_record;
        Waveform bus_record;
    };

    void run_cycle(uint64_t cycle_index);
    void send(unsigned channel, unsigned node, uint64_t start, const gwmodel::Bits& bits, double bit_ps,
              const BusFrame& info);
    void drive(unsigned channel, unsigned driver, uint8_t level);
    void watch_gateway();
    uint64_t scaled(int64_t cycle_ns) const;
    uint64_t node_time(const FlexRayNode& node, uint64_t cluster_ps) const;
    gwmodel::Bytes random_payload(unsigned bytes);

    Bench& bench_;
    unsigned index_;
    gwmodel::ClusterParameters parameters_;
    std::vector<gwmodel::StaticSlotTiming> schedule_;
    double scale_;
    uint64_t start_ps_ = 0;
    bool running_ = false;
    bool started_ = false;
    std::array<ChannelState, 2> channels_;
    uint64_t frames_sent_ = 0;
    uint64_t gateway_frames_ = 0;
};

}  // namespace tb

// FlexRay cluster model

#include "flexray_cluster.h"

#include <algorithm>
#include <cmath>

namespace tb {

uint8_t Waveform::level_at(uint64_t time) const
{
    auto after = std::upper_bound(changes.begin(), changes.end(), std::make_pair(time, uint8_t{255}));
    if (after == changes.begin()) return 1;
    return std::prev(after)->second;
}

gwmodel::FlexRayDecoded decode_waveform(const Waveform& waveform, uint64_t start_ps, uint64_t end_ps,
                                        gwmodel::Channel channel)
{
    // Sample eight times a bit from two idle bits before the start to three after the end
    constexpr uint64_t SAMPLE_PS = 12500;
    gwmodel::Bits samples;
    uint64_t from = start_ps > 2 * 8 * SAMPLE_PS ? start_ps - 2 * 8 * SAMPLE_PS : 0;
    for (uint64_t time = from; time < end_ps + 3 * 8 * SAMPLE_PS; time += SAMPLE_PS) {
        samples.push_back(time >= start_ps && time <= end_ps ? waveform.level_at(time) : 1);
    }
    gwmodel::Bits bits = gwmodel::flexray_strobe(samples, 8);
    return gwmodel::flexray_decode(bits, channel, 0);
}

FlexRayCluster::FlexRayCluster(Bench& bench, unsigned index, const gwmodel::ClusterParameters& parameters, double ppm)
    : bench_(bench), index_(index), parameters_(parameters), scale_(1.0 + ppm * 1e-6)
{
    schedule_ = gwmodel::static_schedule(parameters_);
    bench.watch([this] { watch_gateway(); });
}

uint64_t FlexRayCluster::scaled(int64_t cycle_ns) const
{
    return static_cast<uint64_t>(std::llround(static_cast<double>(cycle_ns) * 1000.0 * scale_));
}

uint64_t FlexRayCluster::node_time(const FlexRayNode& node, uint64_t cluster_ps) const
{
    // Let the node's own schedule run away from the cluster time at its drift rate
    int64_t time = static_cast<int64_t>(cluster_ps) + node.offset_ns * 1000;
    if (node.drift_ppm != 0.0) {
        time += std::llround(static_cast<double>(cluster_ps - start_ps_) * node.drift_ppm * 1e-6);
    }
    return static_cast<uint64_t>(time);
}

uint64_t FlexRayCluster::cycle_start_ps(uint64_t cycle_index) const
{
    return start_ps_ + scaled(gwmodel::cycle_start_ns(parameters_, cycle_index));
}

uint64_t FlexRayCluster::static_slot_end_ps(uint64_t cycle_index, uint32_t slot) const
{
    return cycle_start_ps(cycle_index) + scaled(schedule_.at(slot - 1).end_ns);
}

uint64_t FlexRayCluster::static_action_point_ps(uint64_t cycle_index, uint32_t slot) const
{
    return cycle_start_ps(cycle_index) + scaled(schedule_.at(slot - 1).action_point_ns);
}

uint64_t FlexRayCluster::dynamic_end_ps(uint64_t cycle_index) const
{
    return cycle_start_ps(cycle_index) + scaled(gwmodel::dynamic_segment_end_ns(parameters_));
}

uint64_t FlexRayCluster::cycle_index_at(uint64_t time) const
{
    if (time < start_ps_) return 0;
    double cycle_ps = static_cast<double>(scaled(gwmodel::cycle_start_ns(parameters_, 1)));
    return static_cast<uint64_t>((time - start_ps_) / cycle_ps);
}

gwmodel::Bytes FlexRayCluster::random_payload(unsigned bytes)
{
    gwmodel::Bytes payload(bytes);
    for (uint8_t& value : payload) value = static_cast<uint8_t>(bench_.random()());
    return payload;
}

void FlexRayCluster::start(uint64_t at)
{
    start_ps_ = at;
    running_ = true;
    started_ = true;
    for (ChannelState& channel : channels_) {
        channel.driver_level.assign(nodes.size() + 1, 1);
        channel.low_drivers = 0;
    }
    bench_.at(at, [this] { run_cycle(0); });
}

void FlexRayCluster::run_cycle(uint64_t cycle_index)
{
    if (!running_) return;
    uint8_t cycle = gwmodel::cycle_counter(cycle_index);
    std::uniform_real_distribution<double> chance(0.0, 1.0);

    // Send the static frames of this cycle at their action points
    for (StaticFrameSetup& setup : statics) {
        if ((cycle & setup.cycle_mask) != (setup.cycle_base & setup.cycle_mask)) continue;
        const FlexRayNode& node = nodes.at(setup.node);

        gwmodel::FlexRayFrame frame;
        frame.sync = setup.sync;
        frame.startup = setup.startup;
        frame.frame_id = static_cast<uint16_t>(setup.slot);
        frame.cycle = cycle;
        bool bad_mac = false;
        if (setup.secured) {
            unsigned trailer = setup.profile.freshness_bytes + setup.profile.mac_bytes;
            gwmodel::Bytes pdu = random_payload(static_payload_bytes - trailer);
            setup.freshness++;
            frame.payload = gwmodel::secoc_secure(setup.key, setup.profile, pdu, setup.freshness);
            if (chance(bench_.random()) < setup.mac_error_rate) {
                frame.payload.back() ^= 0x01;
                bad_mac = true;
            }
        } else {
            frame.payload = random_payload(static_payload_bytes);
        }

        uint64_t start = node_time(node, static_action_point_ps(cycle_index, setup.slot));
        double bit_ps = parameters_.bit_ns * 1000.0 * (1.0 + node.ppm * 1e-6);
        for (unsigned channel = 0; channel < 2; channel++) {
            if (!(setup.channels & (1u << channel))) continue;
            gwmodel::FlexRayCoding coding;
            coding.tss_bits = tss_bits;
            gwmodel::Bits bits = gwmodel::flexray_encode(frame, static_cast<gwmodel::Channel>(channel), coding);

            // Flip a data bit of the first payload byte, which leaves the byte coding intact
            bool corrupted = chance(bench_.random()) < setup.crc_error_rate;
            if (corrupted) bits.at(tss_bits + 1 + 5 * 10 + 2 + 3) ^= 1;

            BusFrame info;
            info.cluster = index_;
            info.channel = channel;
            info.cycle_index = cycle_index;
            info.corrupted = corrupted;
            info.bad_mac = bad_mac;
            info.setup = &setup;
            info.key = setup.key;
            info.frame = frame;
            info.start_ps = start;
            info.slot_end_ps = static_slot_end_ps(cycle_index, setup.slot);
            send(channel, setup.node, start, bits, bit_ps, info);
        }
    }

    // Lay out the dynamic segment and send its frames
    std::vector<gwmodel::DynamicTraffic> traffic;
    std::vector<DynamicFrameSetup*> active;
    for (DynamicFrameSetup& setup : dynamics) {
        if ((cycle & setup.cycle_mask) != (setup.cycle_base & setup.cycle_mask)) continue;
        traffic.push_back({setup.slot, setup.payload_bytes});
        active.push_back(&setup);
    }
    if (!traffic.empty() && parameters_.minislots > 0) {
        std::vector<size_t> order(traffic.size());
        for (size_t i = 0; i < order.size(); i++) order[i] = i;
        std::sort(order.begin(), order.end(), [&](size_t a, size_t b) { return traffic[a].slot < traffic[b].slot; });
        std::vector<gwmodel::DynamicTraffic> sorted;
        std::vector<DynamicFrameSetup*> sorted_setups;
        for (size_t i : order) {
            sorted.push_back(traffic[i]);
            sorted_setups.push_back(active[i]);
        }
        gwmodel::DynamicSegment segment = gwmodel::dynamic_schedule(parameters_, sorted);
        for (const gwmodel::DynamicSlotTiming& timing : segment.slots) {
            if (!timing.has_frame) continue;
            DynamicFrameSetup* setup = nullptr;
            for (DynamicFrameSetup* candidate : sorted_setups) {
                if (candidate->slot == timing.slot) setup = candidate;
            }
            if (!setup) continue;
            const FlexRayNode& node = nodes.at(setup->node);

            gwmodel::FlexRayFrame frame;
            frame.frame_id = static_cast<uint16_t>(setup->slot);
            frame.cycle = cycle;
            frame.ppi = setup->ppi;
            frame.payload = random_payload(setup->payload_bytes);
            if (setup->ppi && frame.payload.size() >= 2) {
                frame.payload[0] = static_cast<uint8_t>(setup->message_id >> 8);
                frame.payload[1] = static_cast<uint8_t>(setup->message_id);
            }

            gwmodel::FlexRayCoding coding;
            coding.tss_bits = tss_bits;
            coding.dynamic = true;
            int64_t dts_bits = (timing.dts_end_ns - timing.frame_end_ns) / parameters_.bit_ns - 1;
            coding.dts_low_bits = static_cast<unsigned>(std::max<int64_t>(1, dts_bits));

            uint64_t start = node_time(node, cycle_start_ps(cycle_index) + scaled(timing.action_point_ns));
            double bit_ps = parameters_.bit_ns * 1000.0 * (1.0 + node.ppm * 1e-6);
            for (unsigned channel = 0; channel < 2; channel++) {
                if (!(setup->channels & (1u << channel))) continue;
                gwmodel::Bits bits = gwmodel::flexray_encode(frame, static_cast<gwmodel::Channel>(channel), coding);
                BusFrame info;
                info.cluster = index_;
                info.channel = channel;
                info.cycle_index = cycle_index;
                info.dynamic = true;
                info.frame = frame;
                info.start_ps = start;
                info.slot_end_ps = cycle_start_ps(cycle_index) + scaled(timing.end_ns);
                send(channel, setup->node, start, bits, bit_ps, info);
            }
        }
    }

    uint64_t next = cycle_index + 1;
    bench_.at(cycle_start_ps(next), [this, next] { run_cycle(next); });
}

void FlexRayCluster::send(unsigned channel, unsigned node, uint64_t start, const gwmodel::Bits& bits, double bit_ps,
                          const BusFrame& info)
{
    // Schedule only the level changes, each at its bit boundary in the sender's own bit time
    uint8_t previous = 1;
    for (size_t i = 0; i < bits.size(); i++) {
        if (bits[i] == previous) continue;
        uint8_t level = bits[i];
        uint64_t time = start + static_cast<uint64_t>(std::llround(i * bit_ps));
        bench_.at(time, [this, channel, node, level] { drive(channel, node, level); });
        previous = level;
    }
    uint64_t end = start + static_cast<uint64_t>(std::llround(bits.size() * bit_ps));
    if (previous == 0) bench_.at(end, [this, channel, node] { drive(channel, node, 1); });

    BusFrame done = info;
    done.end_ps = end;
    bench_.at(end, [this, done] {
        if (on_bus_frame) on_bus_frame(done);
    });
    frames_sent_++;
}

void FlexRayCluster::drive(unsigned channel, unsigned driver, uint8_t level)
{
    ChannelState& state = channels_[channel];
    if (state.driver_level[driver] == level) return;
    state.driver_level[driver] = level;
    state.low_drivers += level ? -1u : 1u;

    // Form the wired-AND and pass it to the gateway's RxD after the propagation delay
    uint8_t bus = state.low_drivers == 0 ? 1 : 0;
    if (bus == state.bus) return;
    state.bus = bus;
    if (record_bus) state.bus_record.changes.emplace_back(bench_.now(), bus);
    unsigned pin = 2 * index_ + channel;
    bench_.after(static_cast<uint64_t>(propagation_ns * 1000), [this, pin, bus] {
        Vgw_top& top = bench_.top();
        top.fr_rxd = static_cast<uint8_t>((top.fr_rxd & ~(1u << pin)) | (bus << pin));
        top.fr_rxen_n = static_cast<uint8_t>((top.fr_rxen_n & ~(1u << pin)) | (bus << pin));
    });
}

void FlexRayCluster::watch_gateway()
{
    // Keep following the gateway after the nodes stop, or a transmission cut at the stop would hold the bus low
    if (!started_) return;
    Vgw_top& top = bench_.top();
    for (unsigned channel = 0; channel < 2; channel++) {
        unsigned pin = 2 * index_ + channel;
        bool enable = !((top.fr_txen_n >> pin) & 1);
        uint8_t level = enable ? ((top.fr_txd >> pin) & 1) : 1;
        ChannelState& state = channels_[channel];

        // Record the gateway's transmission from TxEN falling to TxEN rising
        if (enable && !state.gateway_sending) {
            state.gateway_sending = true;
            state.gateway_start = bench_.now();
            state.gateway_record.changes.clear();
            state.gateway_record.changes.emplace_back(bench_.now(), level);
        }
        if (level != state.gateway_level) {
            state.gateway_level = level;
            drive(channel, static_cast<unsigned>(nodes.size()), level);
            if (state.gateway_sending) state.gateway_record.changes.emplace_back(bench_.now(), level);
        }
        if (!enable && state.gateway_sending) {
            state.gateway_sending = false;
            GatewayFrame frame;
            frame.cluster = index_;
            frame.channel = channel;
            frame.start_ps = state.gateway_start;
            frame.end_ps = bench_.now();
            frame.decoded = decode_waveform(state.gateway_record, frame.start_ps, frame.end_ps,
                                            static_cast<gwmodel::Channel>(channel));
            gateway_frames_++;
            if (on_gateway_frame) on_gateway_frame(frame);
        }
    }
}

}  // namespace tb

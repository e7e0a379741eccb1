// FlexRay node behavior tests

#include <cmath>
#include <cstdio>
#include <map>
#include <memory>

#include "flexray_cluster.h"
#include "gateway_config.h"
#include "tests.h"

namespace tb {

namespace {

gwmodel::Block make_key(unsigned seed)
{
    gwmodel::Block key;
    for (unsigned i = 0; i < 16; i++) key[i] = static_cast<uint8_t>(seed * 37 + i * 11 + 5);
    return key;
}

gwmodel::SecocProfile make_profile(uint16_t data_id, unsigned freshness_bytes, unsigned mac_bytes)
{
    gwmodel::SecocProfile profile;
    profile.data_id = data_id;
    profile.freshness_bytes = freshness_bytes;
    profile.mac_bytes = mac_bytes;
    return profile;
}

// A gateway transmission as the cluster model decoded it
struct SentFrame {
    uint64_t cycle_index = 0;
    unsigned channel = 0;
    uint64_t start_ps = 0;
    bool decoded = false;
    gwmodel::FlexRayFrame frame;
};

// Wait until the engine of every listed cluster is in normal active, polling every 50 us
std::vector<bool> wait_normal_active(Board& board, GatewayConfig& config, const std::vector<unsigned>& clusters,
                                     uint64_t timeout)
{
    Bench& bench = board.bench;
    std::vector<bool> active(clusters.size(), false);
    uint64_t end = bench.now() + timeout;
    while (!bench.stopped() && bench.now() < end) {
        bench.run_for(50 * PS_PER_US);
        bool all = true;
        for (size_t i = 0; i < clusters.size(); i++) {
            if (!active[i]) active[i] = config.poc_state(clusters[i]) == POC_NORMAL_ACTIVE;
            all = all && active[i];
        }
        if (all) break;
    }
    return active;
}

// Counters of the buffer manager and the engine that the secured slot case follows
struct TransmitCounters {
    uint32_t tags_late = 0, snapshots_missed = 0, frames_staged = 0, tags_staged = 0, null_frames = 0;
};

TransmitCounters read_transmit_counters(HostPort& host, unsigned cluster)
{
    TransmitCounters counters;
    counters.tags_late = host.reg_read(cluster_register(cluster, BM_TAGS_LATE));
    counters.snapshots_missed = host.reg_read(cluster_register(cluster, BM_SNAPSHOTS_MISSED));
    counters.frames_staged = host.reg_read(cluster_register(cluster, BM_FRAMES_STAGED));
    counters.tags_staged = host.reg_read(cluster_register(cluster, BM_TAGS_STAGED));
    counters.null_frames = host.reg_read(cluster_register(cluster, FR_NULL_FRAMES));
    return counters;
}

// Slot 3 is secured under a key slot that is never written, slots 4 and 5 are plain and slot 6 is secured under a
// loaded key. The missing key may cost slot 3 its frames, and no other slot.
void secured_key_missing(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    GatewayConfig config(board);
    const unsigned cluster = 0;
    const unsigned payload = 12;
    const unsigned cycles = 11;
    const unsigned missing_key = 5;
    const unsigned loaded_key = 1;

    // Six static slots of 27 MT, four minislots and the NIT in a 200 us cycle
    gwmodel::ClusterParameters parameters;
    parameters.static_slots = 6;
    parameters.static_slot = 27;
    parameters.minislots = 4;
    parameters.minislot = 5;
    parameters.network_idle_time = 18;
    parameters.cycle = 6 * 27 + 4 * 5 + 18;

    // The gateway owns slots 3 to 6 on both channels and is no sync node
    EngineSetup engine;
    engine.cluster = parameters;
    engine.sync_node = false;
    engine.static_payload_bytes = payload;
    for (uint32_t slot = 3; slot <= 6; slot++) engine.transmit_slots.push_back({slot, 3, 0, 0, false});
    for (uint32_t slot : {1u, 2u}) {
        engine.static_receive[0] |= 1ull << (slot - 1);
        engine.static_receive[1] |= 1ull << (slot - 1);
    }

    std::vector<TransmitBuffer> buffers(4);
    for (unsigned b = 0; b < 4; b++) {
        TransmitBuffer& buffer = buffers[b];
        buffer.frame_id = 3 + b;
        buffer.payload_bytes = payload;
        buffer.secured = b == 0 || b == 3;
        if (b == 0) {
            buffer.profile = make_profile(0x0303, 1, 3);
            buffer.key_index = missing_key;
        }
        if (b == 3) {
            buffer.profile = make_profile(0x0606, 2, 4);
            buffer.key_index = loaded_key;
        }
        unsigned trailer = buffer.secured ? buffer.profile.freshness_bytes + buffer.profile.mac_bytes : 0;
        for (unsigned i = 0; i < payload - trailer; i++) buffer.payload.push_back(static_cast<uint8_t>(0x10 * (b + 3) + i));
    }

    // Power up, load key slot 1 alone and configure the engine and the buffers
    if (!board.power_up()) return;
    bool ready = bench.run_until([&] { return host.reg_read(mram_address(cluster, MRAM_STATUS)) & 1; },
                                 100 * PS_PER_US);
    bench.check(ready, "message RAM of cluster 0 initialized");
    config.load_key(loaded_key, make_key(loaded_key));
    uint32_t key_ready = host.reg_read(WINDOW_KEYS + KEY_READY);
    bench.check(((key_ready >> missing_key) & 1) == 0,
                "KEY_READY " + hex32(key_ready) + " shows no key in slot " + std::to_string(missing_key));
    if (!config.configure_engine(cluster, engine)) return;
    for (unsigned b = 0; b < buffers.size(); b++) config.write_transmit_buffer(cluster, b, buffers[b]);
    uint32_t lead = host.reg_read(cluster_register(cluster, BM_SNAPSHOT_LEAD));
    bench.check((lead & 0x7FF) == 2, "SNAPSHOT_LEAD reads " + hex32(lead) + ", expected its reset value 2");
    bench.note("slots 3 to 6 owned, slot 3 secured under the empty key slot 5, slot 6 under key slot 1");

    // Two coldstart nodes in slots 1 and 2
    FlexRayCluster model(bench, cluster, parameters, 20.0);
    std::uniform_int_distribution<int64_t> offset(-100, 100);
    model.nodes = {{35.0, offset(bench.random())}, {-25.0, offset(bench.random())}};
    StaticFrameSetup coldstart;
    coldstart.sync = true;
    coldstart.startup = true;
    coldstart.node = 0;
    coldstart.slot = 1;
    model.statics.push_back(coldstart);
    coldstart.node = 1;
    coldstart.slot = 2;
    model.statics.push_back(coldstart);
    model.tss_bits = engine.tss_bits;
    model.static_payload_bytes = payload;
    model.propagation_ns = engine.propagation_ns;

    std::vector<SentFrame> sent;
    model.on_gateway_frame = [&](const GatewayFrame& frame) {
        SentFrame record;
        record.cycle_index = model.cycle_index_at(frame.start_ps + 2 * PS_PER_US);
        record.channel = frame.channel;
        record.start_ps = frame.start_ps;
        record.decoded = frame.decoded.ok();
        record.frame = frame.decoded.frame;
        sent.push_back(record);
    };
    model.start(bench.now() + 5 * PS_PER_US);
    config.run_engine(cluster, true);

    uint64_t cycle_ps = model.cycle_start_ps(1) - model.cycle_start_ps(0);
    if (!wait_normal_active(board, config, {cluster}, 16 * cycle_ps)[0]) {
        bench.fail("cluster 0 did not reach normal active within 16 cycles, SYNC " +
                   hex32(host.reg_read(cluster_register(cluster, FR_SYNC))));
        return;
    }
    bench.note("gateway in normal active");

    // Count from the dynamic segment before the first cycle to that of the last, after every slot 6 frame ended
    uint64_t first = model.cycle_index_at(bench.now()) + 2;
    uint64_t last = first + cycles - 1;
    bench.run_until(model.static_slot_end_ps(first - 1, 6) + 8 * PS_PER_US);
    TransmitCounters before = read_transmit_counters(host, cluster);
    bench.run_until(model.static_slot_end_ps(last, 6) + 8 * PS_PER_US);
    TransmitCounters after = read_transmit_counters(host, cluster);
    bench.note("counted cycles " + std::to_string(first) + " to " + std::to_string(last));

    // Sort the gateway's frames of those cycles by slot and channel
    struct SlotTally {
        unsigned frames = 0, null_frames = 0, matching = 0;
        std::string first_problem;
    };
    std::map<std::pair<uint32_t, unsigned>, SlotTally> tallies;
    std::map<unsigned, uint64_t> slot6_freshness;
    std::map<unsigned, bool> slot6_seen;
    unsigned undecoded = 0;
    for (const SentFrame& record : sent) {
        if (record.cycle_index < first || record.cycle_index > last) continue;
        if (!record.decoded) {
            undecoded++;
            continue;
        }
        const gwmodel::FlexRayFrame& frame = record.frame;
        SlotTally& tally = tallies[{frame.frame_id, record.channel}];
        tally.frames++;
        if (!frame.nfi) {
            tally.null_frames++;
            continue;
        }
        if (frame.frame_id < 3 || frame.frame_id > 6) continue;
        const TransmitBuffer& buffer = buffers[frame.frame_id - 3];
        gwmodel::Bytes expected = buffer.payload;
        if (buffer.secured && frame.frame_id == 6 && frame.payload.size() == payload) {
            // Take the freshness value from the frame and require one step from the previous frame
            unsigned trailer = buffer.profile.freshness_bytes + buffer.profile.mac_bytes;
            uint64_t truncated = (static_cast<uint64_t>(frame.payload[payload - trailer]) << 8) |
                                 frame.payload[payload - trailer + 1];
            uint64_t freshness = gwmodel::secoc_reconstruct_freshness(truncated, slot6_freshness[record.channel],
                                                                      buffer.profile.freshness_bytes);
            if (slot6_seen[record.channel] && freshness != slot6_freshness[record.channel] + 1 &&
                tally.first_problem.empty()) {
                tally.first_problem = "freshness " + std::to_string(freshness) + " after " +
                                      std::to_string(slot6_freshness[record.channel]);
            }
            slot6_freshness[record.channel] = freshness;
            slot6_seen[record.channel] = true;
            expected = gwmodel::secoc_secure(make_key(loaded_key), buffer.profile, buffer.payload, freshness);
        } else if (buffer.secured) {
            expected.clear();
        }
        if (frame.payload == expected) {
            tally.matching++;
        } else if (tally.first_problem.empty()) {
            tally.first_problem = "cycle " + std::to_string(record.cycle_index) + " payload " +
                                  gwmodel::to_hex(frame.payload) + ", expected " + gwmodel::to_hex(expected);
        }
    }
    bench.check(undecoded == 0, std::to_string(undecoded) + " gateway frames did not decode");

    // Slot 3 sends a null frame in every cycle, the other slots their data
    for (unsigned channel = 0; channel < 2; channel++) {
        std::string side = channel ? "B" : "A";
        const SlotTally& secured_empty = tallies[{3, channel}];
        bench.check(secured_empty.frames == cycles && secured_empty.null_frames == cycles,
                    "slot 3 on channel " + side + ": " + std::to_string(secured_empty.null_frames) + " null frames of " +
                        std::to_string(secured_empty.frames) + " frames, expected a null frame in each of " +
                        std::to_string(cycles) + " cycles");
        for (uint32_t slot = 4; slot <= 6; slot++) {
            const SlotTally& tally = tallies[{slot, channel}];
            std::string what = slot == 6 ? "frames with the buffer's PDU and a good tag under key 1"
                                         : "frames with the buffer's data";
            bench.check(tally.frames == cycles && tally.matching == cycles && tally.first_problem.empty(),
                        "slot " + std::to_string(slot) + " on channel " + side + ": " + std::to_string(tally.matching) +
                            " " + what + ", " + std::to_string(tally.null_frames) + " null frames, " +
                            std::to_string(tally.frames) + " frames in " + std::to_string(cycles) + " cycles" +
                            (tally.first_problem.empty() ? "" : ", first problem: " + tally.first_problem));
        }
    }

    // TAGS_LATE counts every slot 3 frame, and nothing else is late, missed or sent as a null frame
    char text[240];
    std::snprintf(text, sizeof text,
                  "over %u cycles: TAGS_LATE %u to %u, SNAPSHOTS_MISSED %u to %u, FRAMES_STAGED %u to %u, TAGS_STAGED "
                  "%u to %u, NULL_FRAMES %s to %s",
                  cycles, before.tags_late, after.tags_late, before.snapshots_missed, after.snapshots_missed,
                  before.frames_staged, after.frames_staged, before.tags_staged, after.tags_staged,
                  hex32(before.null_frames).c_str(), hex32(after.null_frames).c_str());
    bench.note(text);
    auto rise = [](uint32_t from, uint32_t to, uint32_t mask) { return (to - from) & mask; };
    bench.check(rise(before.tags_late, after.tags_late, 0xFFFF) == cycles,
                "TAGS_LATE rose by " + std::to_string(rise(before.tags_late, after.tags_late, 0xFFFF)) +
                    ", expected one for the slot 3 frame of each of " + std::to_string(cycles) + " cycles");
    bench.check(rise(before.snapshots_missed, after.snapshots_missed, 0xFFFF) == 0,
                "SNAPSHOTS_MISSED rose by " +
                    std::to_string(rise(before.snapshots_missed, after.snapshots_missed, 0xFFFF)) + ", expected 0");
    bench.check(rise(before.frames_staged, after.frames_staged, 0xFFFF) == 3 * cycles,
                "FRAMES_STAGED rose by " + std::to_string(rise(before.frames_staged, after.frames_staged, 0xFFFF)) +
                    ", expected " + std::to_string(3 * cycles) + " for slots 4 to 6");
    bench.check(rise(before.tags_staged, after.tags_staged, 0xFFFF) == cycles,
                "TAGS_STAGED rose by " + std::to_string(rise(before.tags_staged, after.tags_staged, 0xFFFF)) +
                    ", expected " + std::to_string(cycles) + " for slot 6");
    for (unsigned channel = 0; channel < 2; channel++) {
        uint32_t nulls = rise(before.null_frames >> (8 * channel), after.null_frames >> (8 * channel), 0xFF);
        bench.check(nulls == cycles, std::string("NULL_FRAMES of channel ") + (channel ? "B" : "A") + " rose by " +
                                         std::to_string(nulls) + ", expected " + std::to_string(cycles) +
                                         " for slot 3");
    }

    // Load the missing key, then slot 3 carries tags under it from the next cycles on
    config.load_key(missing_key, make_key(missing_key));
    uint64_t loaded_cycle = model.cycle_index_at(bench.now());
    bench.note("key slot " + std::to_string(missing_key) + " loaded in cycle " + std::to_string(loaded_cycle));
    bench.run_until(model.static_slot_end_ps(loaded_cycle + 3, 6) + 8 * PS_PER_US);
    const TransmitBuffer& secured = buffers[0];
    unsigned tagged = 0;
    std::map<unsigned, uint64_t> slot3_freshness;
    for (const SentFrame& record : sent) {
        if (record.cycle_index < loaded_cycle + 2 || record.cycle_index > loaded_cycle + 3) continue;
        if (!record.decoded || record.frame.frame_id != 3) continue;
        std::string where = "slot 3 on channel " + std::string(record.channel ? "B" : "A") + " in cycle " +
                            std::to_string(record.cycle_index) + " after the key was loaded";
        if (!record.frame.nfi || record.frame.payload.size() != payload) {
            bench.fail(where + " is a null frame or has the wrong length");
            continue;
        }
        uint64_t freshness = gwmodel::secoc_reconstruct_freshness(record.frame.payload[payload - 4],
                                                                  slot3_freshness[record.channel], 1);
        gwmodel::Bytes expected = gwmodel::secoc_secure(make_key(missing_key), secured.profile, secured.payload,
                                                        freshness);
        bench.check(record.frame.payload == expected, where + " carries " + gwmodel::to_hex(record.frame.payload) +
                                                          ", expected " + gwmodel::to_hex(expected));
        slot3_freshness[record.channel] = freshness;
        tagged++;
    }
    bench.check(tagged == 4, std::to_string(tagged) + " slot 3 frames in the two cycles after the key was loaded, "
                                                      "expected one a cycle on each channel");
}

// Three sync nodes run k + 0.3 to k + 0.6 microticks a cycle away from the gateway's nominal clock. The gateway, a
// sync node in slot 6, applies its whole rate term in every cycle and settles at k or k + 1.
struct DriftSetting {
    double microticks;       // the middle node's offset, microticks a cycle
    unsigned limit;          // pRateCorrectionOut
};

void rate_correction_applied(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    GatewayConfig config(board);
    const std::vector<DriftSetting> settings = {{1.45, 2}, {2.45, 3}, {3.45, 4}, {-2.45, 3}};
    const unsigned settle_cycles = 12;

    // Six static slots of 15 MT, one minislot and the NIT in a 106 us cycle of 4240 microticks
    gwmodel::ClusterParameters parameters;
    parameters.static_slots = 6;
    parameters.static_slot = 15;
    parameters.action_point_offset = 2;
    parameters.minislots = 1;
    parameters.minislot = 5;
    parameters.network_idle_time = 11;
    parameters.cycle = 6 * 15 + 5 + 11;
    const unsigned payload = 2;
    const double nominal = parameters.cycle * 40.0;

    if (!board.power_up()) return;
    for (unsigned cluster = 0; cluster < settings.size(); cluster++) {
        bool ready = bench.run_until([&] { return host.reg_read(mram_address(cluster, MRAM_STATUS)) & 1; },
                                     100 * PS_PER_US);
        bench.check(ready, "message RAM of cluster " + std::to_string(cluster) + " initialized");
    }

    // Count proto_clk edges, two to a microtick, and note the count at each start of a gateway transmission
    struct ProtoCount {
        uint64_t edges = 0;
        uint8_t last_clock = 0;
        uint8_t last_enable = 0xFF;
        std::map<uint64_t, uint64_t> starts[4];
    };
    auto count = std::make_shared<ProtoCount>();
    Vgw_top___024root& root = bench.root();
    Vgw_top& top = bench.top();
    bench.watch([count, &root, &top, &bench] {
        if (root.gw_top__DOT__proto_clk && !count->last_clock) count->edges++;
        count->last_clock = root.gw_top__DOT__proto_clk;
        for (unsigned cluster = 0; cluster < 4; cluster++) {
            unsigned pin = 2 * cluster;
            bool now = (top.fr_txen_n >> pin) & 1;
            bool before = (count->last_enable >> pin) & 1;
            if (before && !now) count->starts[cluster][bench.now()] = count->edges;
        }
        count->last_enable = top.fr_txen_n;
    });

    // One cluster for each setting, the gateway a sync node in slot 6
    std::vector<std::unique_ptr<FlexRayCluster>> models;
    struct Slot6Frame {
        uint64_t cycle_index;
        uint64_t start_ps;
    };
    std::vector<std::vector<Slot6Frame>> slot6(settings.size());
    std::uniform_int_distribution<int64_t> offset(-100, 100);
    for (unsigned cluster = 0; cluster < settings.size(); cluster++) {
        const DriftSetting& setting = settings[cluster];
        EngineSetup engine;
        engine.cluster = parameters;
        engine.sync_node = true;
        engine.static_payload_bytes = payload;
        engine.rate_correction_out = setting.limit;
        engine.cluster_drift_damping = 0;
        engine.transmit_slots = {{6, 3, 0, 0, true}};
        for (uint32_t slot : {1u, 2u, 3u}) {
            engine.static_receive[0] |= 1ull << (slot - 1);
            engine.static_receive[1] |= 1ull << (slot - 1);
        }
        if (!config.configure_engine(cluster, engine)) return;
        TransmitBuffer buffer;
        buffer.frame_id = 6;
        buffer.payload_bytes = payload;
        buffer.sync = true;
        buffer.payload = {static_cast<uint8_t>(0x60 + cluster), 0x06};
        config.write_transmit_buffer(cluster, 0, buffer);

        // The cluster time runs at the middle node's rate, and the other two nodes 0.15 microticks a cycle either side
        double scale = 1.0 + bench.options().osc_ppm * 1e-6;
        double cluster_ppm = ((1.0 + setting.microticks / nominal) * scale - 1.0) * 1e6;
        auto model = std::make_unique<FlexRayCluster>(bench, cluster, parameters, cluster_ppm);
        for (int node = 0; node < 3; node++) {
            double spread_ppm = (node - 1) * 0.15 / nominal * 1e6;
            FlexRayNode setup;
            setup.ppm = cluster_ppm + spread_ppm;
            setup.drift_ppm = spread_ppm;
            setup.offset_ns = offset(bench.random());
            model->nodes.push_back(setup);
            StaticFrameSetup sync;
            sync.node = static_cast<unsigned>(node);
            sync.slot = static_cast<uint32_t>(node + 1);
            sync.sync = true;
            sync.startup = node < 2;
            model->statics.push_back(sync);
        }
        model->tss_bits = engine.tss_bits;
        model->static_payload_bytes = payload;
        model->propagation_ns = engine.propagation_ns;
        FlexRayCluster* cluster_model = model.get();
        model->on_gateway_frame = [&slot6, &bench, cluster, cluster_model](const GatewayFrame& frame) {
            if (frame.channel != 0) return;
            if (!frame.decoded.ok()) {
                bench.fail("cluster " + std::to_string(cluster) + ": gateway frame does not decode: " +
                           frame.decoded.error);
                return;
            }
            if (frame.decoded.frame.frame_id != 6) return;
            slot6[cluster].push_back({cluster_model->cycle_index_at(frame.start_ps + 2 * PS_PER_US), frame.start_ps});
        };
        models.push_back(std::move(model));
    }
    for (unsigned cluster = 0; cluster < settings.size(); cluster++) {
        models[cluster]->start(bench.now() + 5 * PS_PER_US + cluster * 23 * PS_PER_US);
        config.run_engine(cluster, true);
        char text[160];
        std::snprintf(text, sizeof text, "cluster %u: sync nodes %.2f, %.2f and %.2f microticks a cycle off, limit %u",
                      cluster, settings[cluster].microticks - 0.15, settings[cluster].microticks,
                      settings[cluster].microticks + 0.15, settings[cluster].limit);
        bench.note(text);
    }

    // Every gateway reaches normal active within 16 cycles
    uint64_t cycle_ps = models[0]->cycle_start_ps(1) - models[0]->cycle_start_ps(0);
    std::vector<unsigned> all;
    for (unsigned cluster = 0; cluster < settings.size(); cluster++) all.push_back(cluster);
    std::vector<bool> active = wait_normal_active(board, config, all, 16 * cycle_ps);
    for (unsigned cluster = 0; cluster < settings.size(); cluster++) {
        uint32_t sync = host.reg_read(cluster_register(cluster, FR_SYNC));
        uint32_t correction = host.reg_read(cluster_register(cluster, FR_CORRECTION));
        char text[200];
        std::snprintf(text, sizeof text, "cluster %u %s, SYNC %s, rate %d", cluster,
                      active[cluster] ? "in normal active" : "not in normal active", hex32(sync).c_str(),
                      static_cast<int16_t>(correction >> 16));
        bench.note(text);
        bench.check(active[cluster], "cluster " + std::to_string(cluster) +
                                         " did not reach normal active within 16 cycles, SYNC " + hex32(sync));
    }

    // Read the rate term in the middle of each even cycle, where it holds from slot 6 to slot 6 of the odd cycle
    std::vector<std::map<uint64_t, int>> rates(settings.size());
    std::vector<unsigned> left_active(settings.size(), 0);
    uint64_t first_even = models[0]->cycle_index_at(bench.now()) + 1;
    first_even += first_even & 1;
    for (uint64_t cycle = first_even; cycle < first_even + settle_cycles && !bench.stopped(); cycle += 2) {
        for (unsigned cluster = 0; cluster < settings.size(); cluster++) {
            if (!active[cluster]) continue;
            bench.run_until(models[cluster]->cycle_start_ps(cycle) + 40 * PS_PER_US);
            uint32_t state = host.reg_read(cluster_register(cluster, FR_STATE));
            uint32_t correction = host.reg_read(cluster_register(cluster, FR_CORRECTION));
            if ((state & 7) != POC_NORMAL_ACTIVE) left_active[cluster]++;
            if (((state >> 8) & 1) == 0) rates[cluster][cycle] = static_cast<int16_t>(correction >> 16);
        }
        bench.note("even cycle " + std::to_string(cycle) + " read");
    }
    bench.run_until(models[0]->cycle_start_ps(first_even + settle_cycles) + 100 * PS_PER_US);

    for (unsigned cluster = 0; cluster < settings.size(); cluster++) {
        if (!active[cluster]) continue;
        const DriftSetting& setting = settings[cluster];
        char label[80];
        std::snprintf(label, sizeof label, "cluster %u (%.2f microticks a cycle, limit %u)", cluster,
                      setting.microticks, setting.limit);
        std::string name = label;

        // The spacing of slot 6 from an even cycle to the next odd cycle is nominal + R
        std::map<uint64_t, const Slot6Frame*> by_cycle;
        for (const Slot6Frame& frame : slot6[cluster]) by_cycle[frame.cycle_index] = &frame;
        unsigned measured = 0, wrong = 0, missing = 0;
        std::string first_wrong;
        std::string spacings;
        for (const auto& [cycle, rate] : rates[cluster]) {
            auto even = by_cycle.find(cycle);
            auto odd = by_cycle.find(cycle + 1);
            auto& starts = count->starts[cluster];
            if (even == by_cycle.end() || odd == by_cycle.end() || !starts.count(even->second->start_ps) ||
                !starts.count(odd->second->start_ps)) {
                missing++;
                continue;
            }
            auto even_start = starts.find(even->second->start_ps);
            auto odd_start = starts.find(odd->second->start_ps);
            double spacing = (odd_start->second - even_start->second) / 2.0 - nominal;
            char text[80];
            std::snprintf(text, sizeof text, "%+.2f (R %d)", spacing, rate);
            spacings += (spacings.empty() ? "" : ", ") + std::string(text);
            measured++;
            if (std::fabs(spacing - rate) > 0.5) {
                wrong++;
                if (first_wrong.empty()) first_wrong = text;
            }
        }
        bench.note(name + ": even-to-odd slot 6 spacing less the nominal 4240 microticks: " + spacings);
        bench.check(rates[cluster].size() == settle_cycles / 2,
                    name + ": the gateway was in an even cycle at " + std::to_string(rates[cluster].size()) + " of " +
                        std::to_string(settle_cycles / 2) + " reads in the middle of an even cycle");
        bench.check(missing == 0, name + ": " + std::to_string(missing) + " of " +
                                      std::to_string(rates[cluster].size()) +
                                      " double cycles without a slot 6 frame in the even or the odd cycle");
        bench.check(wrong == 0, name + ": the gateway's cycle is not nominal + R in " + std::to_string(wrong) + " of " +
                                    std::to_string(measured) + " double cycles, first " + first_wrong +
                                    " microticks, expected exactly R");

        // The rate settles next to the cluster's offset within its limit
        int low = static_cast<int>(std::floor(setting.microticks));
        int high = static_cast<int>(std::ceil(setting.microticks));
        unsigned outside = 0;
        std::string values;
        for (const auto& [cycle, rate] : rates[cluster]) {
            values += (values.empty() ? "" : " ") + std::to_string(rate);
            if (cycle >= first_even + 4 && (rate < low || rate > high)) outside++;
        }
        bench.check(outside == 0, name + ": rate terms " + values + ", expected to settle at " + std::to_string(low) +
                                      " or " + std::to_string(high));

        // No clipped term and no sync loss since power-up
        uint32_t sync = host.reg_read(cluster_register(cluster, FR_SYNC));
        bench.check(((sync >> 8) & 0xFF) == 0 && ((sync >> 16) & 0xFF) == 0 && left_active[cluster] == 0,
                    name + ": SYNC " + hex32(sync) + " counts " + std::to_string((sync >> 8) & 0xFF) +
                        " sync losses and " + std::to_string((sync >> 16) & 0xFF) + " clipped terms, and the engine " +
                        "left normal active in " + std::to_string(left_active[cluster]) + " reads, expected none");
    }
}

}  // namespace

std::vector<TestCase> flexray_node_tests()
{
    return {
        {"secured_key_missing", 8000, secured_key_missing},
        {"rate_correction_applied", 6000, rate_correction_applied},
    };
}

}  // namespace tb

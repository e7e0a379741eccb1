// FlexRay to uplink scenario

#include "scenario.h"

#include <algorithm>
#include <cstdio>

namespace tb {

gwmodel::ClusterParameters short_cluster()
{
    gwmodel::ClusterParameters parameters;
    parameters.static_slots = 8;
    parameters.static_slot = 65;
    parameters.minislots = 40;
    parameters.minislot = 5;
    parameters.network_idle_time = 80;
    parameters.cycle = 8 * 65 + 40 * 5 + 80;
    return parameters;
}

namespace {

// Every CMAC engine reads the one key store, so each slot has one key for all clusters
gwmodel::Block test_key(unsigned index)
{
    gwmodel::Block key;
    for (unsigned i = 0; i < 16; i++) key[i] = static_cast<uint8_t>((index * 16 + i) * 7 + 3);
    return key;
}

gwmodel::SecocProfile profile(uint16_t data_id, unsigned freshness_bytes, unsigned mac_bytes)
{
    gwmodel::SecocProfile result;
    result.data_id = data_id;
    result.freshness_bytes = freshness_bytes;
    result.mac_bytes = mac_bytes;
    return result;
}

}  // namespace

ClusterPlan standard_plan(unsigned cluster, const gwmodel::ClusterParameters& parameters, std::mt19937_64& random)
{
    ClusterPlan plan;
    plan.parameters = parameters;
    std::uniform_real_distribution<double> drift(-150.0, 150.0);
    std::uniform_int_distribution<int64_t> offset(-150, 150);
    plan.ppm = drift(random) / 3;
    for (unsigned i = 0; i < 3; i++) plan.nodes.push_back({drift(random), offset(random)});

    unsigned last = parameters.static_slots;
    unsigned payload = 16;

    // Coldstart nodes in slots 1 and 2, the plain node in slots 4 to 6 and the last static slot
    StaticFrameSetup coldstart;
    coldstart.sync = true;
    coldstart.startup = true;
    coldstart.node = 0;
    coldstart.slot = 1;
    plan.statics.push_back(coldstart);
    coldstart.node = 1;
    coldstart.slot = 2;
    plan.statics.push_back(coldstart);

    StaticFrameSetup plain;
    plain.node = 2;
    plain.slot = 4;
    plain.crc_error_rate = 0.05;
    plan.statics.push_back(plain);
    plain.slot = 5;
    plain.crc_error_rate = 0.0;
    plan.statics.push_back(plain);

    StaticFrameSetup secured = plain;
    secured.slot = 6;
    secured.secured = true;
    secured.profile = profile(static_cast<uint16_t>(0x0600 + cluster), 1, 4);
    secured.key_index = 2;
    secured.key = test_key(secured.key_index);
    secured.mac_error_rate = 0.1;
    plan.statics.push_back(secured);
    secured.slot = last;
    secured.profile = profile(static_cast<uint16_t>(0x0800 + cluster), 2, 3);
    secured.mac_error_rate = 0.0;
    plan.statics.push_back(secured);

    // Dynamic frames on channel A: accepted and rejected message IDs and one long frame
    if (parameters.minislots > 0) {
        DynamicFrameSetup dynamic;
        dynamic.node = 2;
        dynamic.channels = 1;
        dynamic.slot = last + 2;
        dynamic.payload_bytes = 8;
        dynamic.message_id = static_cast<uint16_t>(0x1234 + cluster);
        plan.dynamics.push_back(dynamic);
        dynamic.slot = last + 4;
        dynamic.message_id = 0x5678;
        plan.dynamics.push_back(dynamic);
        dynamic.slot = last + 6;
        dynamic.payload_bytes = 100;
        dynamic.message_id = 0x0E0E;
        dynamic.cycle_mask = 1;
        plan.dynamics.push_back(dynamic);
    }

    // The gateway sends its sync frame in slot 3 and a secured frame in slot 7
    plan.engine.cluster = parameters;
    plan.engine.static_payload_bytes = payload;
    plan.engine.transmit_slots = {{3, 3, 0, 0, true}, {7, 3, 0, 0, false}};
    for (uint32_t slot : {1u, 2u, 4u, 5u, 6u, last}) {
        plan.engine.static_receive[0] |= 1ull << (slot - 1);
        plan.engine.static_receive[1] |= 1ull << (slot - 1);
    }
    plan.engine.filters = {{0, 0, static_cast<uint16_t>(last + 1), static_cast<uint16_t>(last + 5), 0x1200, 0xFF00},
                           {0, 1, static_cast<uint16_t>(last + 6), static_cast<uint16_t>(last + 6), 0, 0}};

    TransmitBuffer sync_buffer;
    sync_buffer.frame_id = 3;
    sync_buffer.payload_bytes = payload;
    sync_buffer.sync = true;
    for (unsigned i = 0; i < payload; i++) sync_buffer.payload.push_back(static_cast<uint8_t>(0x30 + cluster * 16 + i));
    plan.buffers.push_back(sync_buffer);

    TransmitBuffer secured_buffer;
    secured_buffer.frame_id = 7;
    secured_buffer.payload_bytes = payload;
    secured_buffer.secured = true;
    secured_buffer.profile = profile(static_cast<uint16_t>(0x0700 + cluster), 2, 4);
    secured_buffer.key_index = 1;
    for (unsigned i = 0; i < payload - 6; i++) secured_buffer.payload.push_back(static_cast<uint8_t>(0x70 + i));
    plan.buffers.push_back(secured_buffer);

    for (unsigned channel = 0; channel < 2; channel++) {
        for (const StaticFrameSetup& setup : plan.statics) {
            if (!setup.secured) continue;
            SecuredReceive entry;
            entry.frame_id = setup.slot;
            entry.channel = channel;
            entry.key_index = setup.key_index;
            entry.profile = setup.profile;
            plan.secured.push_back(entry);
        }
    }
    return plan;
}

Scenario::Scenario(Board& board_) : board(board_), config(board_)
{
    packer.priority_flush_cycles = 2750;
    packer.bulk_flush_cycles = 5000;
}

void Scenario::add_standard_routes()
{
    for (unsigned cluster = 0; cluster < 4; cluster++) {
        if (!plans[cluster].active) continue;
        unsigned last = plans[cluster].parameters.static_slots;
        for (unsigned channel = 0; channel < 2; channel++) {
            unsigned source = 2 * cluster + channel;
            using gwmodel::UPLINK_BULK;
            using gwmodel::UPLINK_NONE;
            using gwmodel::UPLINK_PRIORITY;
            routes.push_back({source, 1, false, 0, {UPLINK_NONE, UPLINK_BULK}});
            routes.push_back({source, 2, false, 0, {UPLINK_NONE, UPLINK_BULK}});
            routes.push_back({source, 4, false, 0, {UPLINK_PRIORITY, UPLINK_NONE}});
            routes.push_back({source, 5, false, 0, {UPLINK_BULK, UPLINK_BULK}});
            routes.push_back({source, 6, false, 0, {UPLINK_PRIORITY, UPLINK_NONE}});
            routes.push_back({source, static_cast<uint16_t>(last), false, 0, {UPLINK_NONE, UPLINK_PRIORITY}});
            if (channel == 0 && plans[cluster].parameters.minislots > 0) {
                routes.push_back({source, static_cast<uint16_t>(last + 2), true, static_cast<uint16_t>(0x1234 + cluster),
                                  {UPLINK_NONE, UPLINK_PRIORITY}});
                routes.push_back({source, static_cast<uint16_t>(last + 6), true, 0x0E0E, {UPLINK_PRIORITY, UPLINK_NONE}});
            }
        }
    }
}

bool Scenario::units_present()
{
    Bench& bench = board.bench;
    struct Probe {
        uint32_t address;
        const char* unit;
    };
    std::vector<Probe> probes = {
        {cluster_register(0, FR_STATE), "FlexRay cluster registers"},
        {cluster_register(0, BM_STATUS), "FlexRay buffer manager"},
        {mram_address(0, MRAM_STATUS), "message RAM"},
        {WINDOW_KEYS + KEY_READY, "CMAC key registers"},
        {ROUTER_ENTRIES, "router"},
        {PACKER_PRIORITY_FLUSH, "packer"},
        {WINDOW_MAC + 0x10, "uplink transmitter"},
    };
    for (const Probe& probe : probes) {
        if (!board.window_answers(probe.address)) {
            bench.not_run(std::string(probe.unit) + " window at " + hex32(probe.address) + " answers with an error");
            return false;
        }
    }
    return true;
}

bool Scenario::bring_up(unsigned max_cycles)
{
    Bench& bench = board.bench;
    if (!board.power_up()) return false;
    if (!units_present()) return false;

    // Wait for the message RAMs to finish their initialization
    for (unsigned cluster = 0; cluster < 4; cluster++) {
        bool ready = bench.run_until(
            [&] { return board.host.reg_read(mram_address(cluster, MRAM_STATUS)) & 1; }, 100 * PS_PER_US);
        bench.check(ready, "message RAM " + std::to_string(cluster) + " initialized");
    }

    // Keys, engines, transmit buffers and secured receive entries
    for (unsigned cluster = 0; cluster < 4; cluster++) {
        ClusterPlan& plan = plans[cluster];
        if (!plan.active) continue;
        for (const StaticFrameSetup& setup : plan.statics) {
            if (setup.secured) keys[setup.key_index] = setup.key;
        }
    }
    for (unsigned cluster = 0; cluster < 4; cluster++) {
        for (const TransmitBuffer& buffer : plans[cluster].buffers) {
            if (plans[cluster].active && buffer.secured) keys[buffer.key_index] = test_key(buffer.key_index);
        }
    }
    for (auto& [index, key] : keys) {
        if (!unloaded_keys.count(index)) config.load_key(index, key);
    }

    for (unsigned cluster = 0; cluster < 4; cluster++) {
        ClusterPlan& plan = plans[cluster];
        if (!plan.active) continue;
        if (!config.configure_engine(cluster, plan.engine)) return false;
        for (unsigned b = 0; b < plan.buffers.size(); b++) {
            config.write_transmit_buffer(cluster, b, plan.buffers[b]);
            TransmitState& state = transmitters_[{cluster, plan.buffers[b].frame_id}];
            state.buffer = &plan.buffers[b];
            state.key = keys[plan.buffers[b].key_index];
        }
        for (unsigned e = 0; e < plan.secured.size(); e++) {
            config.write_secured_receive(cluster, e, plan.secured[e]);
            gwmodel::SecocReceiver receiver;
            receiver.key = keys[plan.secured[e].key_index];
            receiver.profile = plan.secured[e].profile;
            receivers_[{cluster, plan.secured[e].frame_id, plan.secured[e].channel}] = receiver;
            if (unloaded_keys.count(plan.secured[e].key_index)) {
                keyless_entries_.insert({cluster, plan.secured[e].frame_id, plan.secured[e].channel});
            }
        }
    }

    // Packer and uplink transmitters
    scoreboard = std::make_unique<UplinkScoreboard>(board, packer);
    config.set_flush(packer.priority_flush_cycles, packer.bulk_flush_cycles);
    for (unsigned u = 0; u < 2; u++) {
        scoreboard->uplinks[u].source = {{0x02, 0x47, 0x57, 0x00, 0x00, static_cast<uint8_t>(0x10 + u)}};
        scoreboard->uplinks[u].destination = {{0x01, 0x80, 0xC2, 0x00, 0x00, static_cast<uint8_t>(0x0E + u)}};
        config.set_uplink(u, scoreboard->uplinks[u]);
    }
    bench.note("configuration written");

    // Start the clusters and the engines
    for (unsigned cluster = 0; cluster < 4; cluster++) {
        ClusterPlan& plan = plans[cluster];
        if (!plan.active) continue;
        auto model = std::make_unique<FlexRayCluster>(bench, cluster, plan.parameters, plan.ppm);
        model->nodes = plan.nodes;
        model->statics = plan.statics;
        model->dynamics = plan.dynamics;
        model->tss_bits = plan.engine.tss_bits;
        model->static_payload_bytes = plan.engine.static_payload_bytes;
        model->propagation_ns = plan.engine.propagation_ns;
        model->on_bus_frame = [this, cluster](const BusFrame& frame) { bus_frame(cluster, frame); };
        model->on_gateway_frame = [this, cluster](const GatewayFrame& frame) { gateway_frame(cluster, frame); };
        model->start(bench.now() + 5 * PS_PER_US + cluster * 37 * PS_PER_US);
        clusters[cluster] = std::move(model);
        config.run_engine(cluster, true);
    }

    // Wait until every engine is in normal active
    for (unsigned cluster = 0; cluster < 4; cluster++) {
        if (!plans[cluster].active) continue;
        uint64_t cycle_ps = clusters[cluster]->cycle_start_ps(1) - clusters[cluster]->cycle_start_ps(0);
        bool integrated = bench.run_until(
            [&] {
                bench.run_for(50 * PS_PER_US);
                return config.poc_state(cluster) == POC_NORMAL_ACTIVE;
            },
            max_cycles * cycle_ps);
        uint32_t state = board.host.reg_read(cluster_register(cluster, FR_STATE));
        uint32_t sync = board.host.reg_read(cluster_register(cluster, FR_SYNC));
        char text[160];
        std::snprintf(text, sizeof text, "cluster %u state %u cycle %u, sync frames %u even %u odd, %u sync losses",
                      cluster, state & 7, (state >> 8) & 63, sync & 15, (sync >> 4) & 15, (sync >> 8) & 255);
        bench.note(text);
        if (!integrated) {
            bench.fail("cluster " + std::to_string(cluster) + " did not reach normal active within " +
                       std::to_string(max_cycles) + " cycles");
            return false;
        }
    }
    return true;
}

void Scenario::route_from_now()
{
    // Build the table image with the model's builder and load it
    std::vector<gwmodel::RouteEntry> entries;
    for (const RoutePlan& plan : routes) {
        uint64_t key = gwmodel::flexray_route_key(plan.source, plan.frame_id, plan.message_id_valid, plan.message_id);
        entries.push_back({key, gwmodel::route_result(plan.uplink_class[0], plan.uplink_class[1], 0)});
    }
    gwmodel::RouteBuild build = gwmodel::build_route_table(entries);
    board.bench.check(build.ok, "routing table builds: " + build.error);
    routing_ = true;
    loading_ = true;
    config.load_route_table(build.table);
    loading_ = false;
    routing_from_ps_ = board.bench.now();
    board.bench.note("routing table of " + std::to_string(entries.size()) + " routes loaded");
}

void Scenario::run_cycles(unsigned cluster, unsigned cycles)
{
    uint64_t cycle_ps = clusters[cluster]->cycle_start_ps(1) - clusters[cluster]->cycle_start_ps(0);
    board.bench.run_for(cycles * cycle_ps);
}

const RoutePlan* Scenario::route(unsigned source, uint16_t frame_id, bool message_id_valid,
                                 uint16_t message_id) const
{
    for (const RoutePlan& plan : routes) {
        if (plan.source == source && plan.frame_id == frame_id && plan.message_id_valid == message_id_valid &&
            (!message_id_valid || plan.message_id == message_id)) {
            return &plan;
        }
    }
    return nullptr;
}

bool Scenario::accepted_by_gateway(unsigned cluster, const BusFrame& frame, bool& message_id_valid,
                                   uint16_t& message_id)
{
    const EngineSetup& engine = plans[cluster].engine;
    message_id_valid = frame.dynamic && frame.frame.ppi && frame.frame.payload.size() >= 2;
    message_id = message_id_valid ? static_cast<uint16_t>((frame.frame.payload[0] << 8) | frame.frame.payload[1]) : 0;

    // Static frames by their receive enable or a frame ID range, dynamic ones by the first matching filter
    uint32_t id = frame.frame.frame_id;
    if (!frame.dynamic && id <= 64 && ((engine.static_receive[frame.channel] >> (id - 1)) & 1)) return true;
    for (const ReceiveFilter& filter : engine.filters) {
        if (filter.channel != frame.channel || id < filter.frame_low || id > filter.frame_high) continue;
        if (!frame.dynamic) return true;
        if (!message_id_valid || (message_id & filter.message_mask) == (filter.message_id & filter.message_mask)) {
            return true;
        }
    }
    return false;
}

void Scenario::bus_frame(unsigned cluster, const BusFrame& frame)
{
    if (frame.corrupted) injected_crc_errors++;

    // Follow the verdict of every secured frame, so the freshness model stays in step
    bool message_id_valid = false;
    uint16_t message_id = 0;
    bool accepted = !frame.corrupted && accepted_by_gateway(cluster, frame, message_id_valid, message_id);
    if (!accepted && !frame.corrupted) rejected_frames++;
    auto receiver = receivers_.find({cluster, frame.frame.frame_id, frame.channel});
    if (accepted && keyless_entries_.count({cluster, frame.frame.frame_id, frame.channel})) {
        // The gateway holds no key for this entry, so the frame fails and the last accepted value stays
        keyless_frames++;
        accepted = false;
    } else if (accepted && receiver != receivers_.end()) {
        if (frame.setup && frame.setup->secured) receiver->second.key = frame.key;
        gwmodel::SecocVerdict verdict = receiver->second.receive(frame.frame.payload);
        if (!verdict.accepted) {
            if (frame.bad_mac) injected_mac_errors++;
            accepted = false;
        }
    }
    if (!accepted || !routing_ || !scoreboard) return;

    // Announce the entry to every uplink that its route names
    unsigned source = 2 * cluster + frame.channel;
    const RoutePlan* plan = route(source, frame.frame.frame_id, message_id_valid, message_id);
    if (!plan) return;
    for (unsigned u = 0; u < 2; u++) {
        uint8_t klass = plan->uplink_class[u];
        if (klass != gwmodel::UPLINK_BULK && klass != gwmodel::UPLINK_PRIORITY) continue;
        RoutedEntry routed;
        routed.entry.source = source;
        routed.entry.id = frame.frame.frame_id;
        routed.entry.cycle = frame.frame.cycle;
        routed.entry.message_id_valid = message_id_valid;
        routed.entry.message_id = message_id;
        routed.entry.payload = frame.frame.payload;
        routed.priority = klass == gwmodel::UPLINK_PRIORITY;
        routed.bus_end_ps = frame.end_ps;
        routed.deadline_ps = routed.priority ? frame.slot_end_ps + 100 * PS_PER_US : 0;
        routed.optional = loading_ || frame.end_ps < routing_from_ps_ + 10 * PS_PER_US ||
                          (frame.end_ps >= optional_from_ps && frame.end_ps <= optional_until_ps);
        if (receiver != receivers_.end()) {
            int64_t following = gwmodel::following_interval_ns(plans[cluster].parameters, frame.frame.frame_id);
            routed.arrival_deadline_ps = frame.slot_end_ps + static_cast<uint64_t>(following) * 1000;
        }
        scoreboard->expect(u, routed);
        if (!routed.optional) expected_entries++;
    }
}

void Scenario::gateway_frame(unsigned cluster, const GatewayFrame& frame)
{
    Bench& bench = board.bench;
    std::string where = "cluster " + std::to_string(cluster) + (frame.channel ? " B" : " A") + ": ";
    const gwmodel::FlexRayDecoded& decoded = frame.decoded;
    if (!decoded.ok()) {
        bench.fail(where + "gateway frame does not decode: " + decoded.error);
        return;
    }
    const gwmodel::FlexRayFrame& received = decoded.frame;
    FlexRayCluster& model = *clusters[cluster];

    // Check the position against the cluster's action point of that slot
    uint64_t cycle_index = model.cycle_index_at(frame.start_ps + 2 * PS_PER_US);
    bench.check(received.cycle == gwmodel::cycle_counter(cycle_index),
                where + "gateway frame in cycle " + std::to_string(cycle_index % 64) + " carries cycle " +
                    std::to_string(received.cycle));
    if (received.frame_id >= 1 && received.frame_id <= plans[cluster].parameters.static_slots) {
        int64_t error = static_cast<int64_t>(frame.start_ps) -
                        static_cast<int64_t>(model.static_action_point_ps(cycle_index, received.frame_id));
        bench.check(error > -1500000 && error < 1500000,
                    where + "gateway frame " + std::to_string(received.frame_id) + " starts " +
                        std::to_string(error / 1000) + " ns from its action point");
    }

    // Compare header and payload with the buffer, or with the model's SecOC frame
    auto found = transmitters_.find({cluster, received.frame_id});
    if (found == transmitters_.end()) {
        bench.fail(where + "gateway sent frame " + std::to_string(received.frame_id) + " that it does not own");
        return;
    }
    TransmitState& state = found->second;
    const TransmitBuffer& buffer = *state.buffer;
    bench.check(received.nfi, where + "gateway sent a null frame in slot " + std::to_string(received.frame_id));
    bench.check(received.sync == buffer.sync, where + "sync bit of frame " + std::to_string(received.frame_id));
    bench.check(!received.startup, where + "startup bit set by a non-coldstart node");
    bench.check(received.ppi == buffer.ppi, where + "payload preamble bit");
    if (!received.nfi) return;

    gwmodel::Bytes expected;
    if (buffer.secured) {
        unsigned trailer = buffer.profile.freshness_bytes + buffer.profile.mac_bytes;
        uint64_t truncated = 0;
        for (unsigned i = 0; i < buffer.profile.freshness_bytes; i++) {
            truncated = (truncated << 8) | received.payload.at(received.payload.size() - trailer + i);
        }
        unsigned channel = frame.channel;
        uint64_t freshness = gwmodel::secoc_reconstruct_freshness(truncated, state.last_freshness[channel],
                                                                  buffer.profile.freshness_bytes);
        if (state.seen[channel]) {
            bench.check(freshness == state.last_freshness[channel] + 1,
                        where + "freshness " + std::to_string(freshness) + " after " +
                            std::to_string(state.last_freshness[channel]));
        }
        expected = gwmodel::secoc_secure(state.key, buffer.profile, buffer.payload, freshness);

        // Take the one candidate key whose tag the frame carries, when the slot's key is being switched
        auto choices = key_choices.find(buffer.key_index);
        for (size_t k = 0; choices != key_choices.end() && k < choices->second.size(); k++) {
            gwmodel::Bytes candidate =
                gwmodel::secoc_secure(choices->second[k], buffer.profile, buffer.payload, freshness);
            if (candidate != received.payload) continue;
            expected = candidate;
            if (on_key_choice) on_key_choice(cluster, frame, k);
            break;
        }
        state.last_freshness[channel] = freshness;
        state.seen[channel] = true;
    } else {
        expected = buffer.payload;
    }
    bench.check(received.payload == expected,
                where + "payload of frame " + std::to_string(received.frame_id) + " is " +
                    gwmodel::to_hex(received.payload) + ", expected " + gwmodel::to_hex(expected));
    gateway_frames_checked++;
}

void Scenario::resync_transmitters()
{
    for (auto& [key, state] : transmitters_) state.seen[0] = state.seen[1] = false;
}

void Scenario::finish()
{
    Bench& bench = board.bench;
    // Stop the clusters and let the frames already scheduled in the current cycles go out
    uint64_t longest = 0;
    for (auto& cluster : clusters) {
        if (!cluster) continue;
        cluster->stop();
        longest = std::max(longest, cluster->cycle_start_ps(1) - cluster->cycle_start_ps(0));
    }
    bench.run_for(longest);

    // Let the last containers leave, bulk ones after their flush time
    bool drained = bench.run_until([this] { return scoreboard->outstanding() == 0; }, 400 * PS_PER_US);
    bench.check(drained, std::to_string(scoreboard->outstanding()) + " entries still outstanding at the end");
    scoreboard->finish();

    char text[200];
    std::snprintf(text, sizeof text,
                  "%llu entries expected, %llu gateway frames checked, %llu CRC and %llu MAC errors injected, "
                  "%llu frames rejected by the filters",
                  static_cast<unsigned long long>(expected_entries),
                  static_cast<unsigned long long>(gateway_frames_checked),
                  static_cast<unsigned long long>(injected_crc_errors),
                  static_cast<unsigned long long>(injected_mac_errors),
                  static_cast<unsigned long long>(rejected_frames));
    bench.note(text);
    bench.check(expected_entries > 0, "the scenario routed some entries");
}

}  // namespace tb

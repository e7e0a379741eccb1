// FlexRay and uplink tests

#include <algorithm>
#include <cstdio>
#include <map>
#include <memory>

#include "reset_watch.h"
#include "scenario.h"
#include "tests.h"

namespace tb {

namespace {

struct RunSettings {
    unsigned cycles = 8;
    bool tightest_cluster0 = false;
    bool dynamic = true;
    double ppm_scale = 1.0;
    unsigned active_clusters = 4;
    bool host_mram_traffic = false;
};

// Plan every cluster, bring the gateway up, route for some cycles and check everything at the end
void run_scenario(Board& board, Scenario& scenario, const RunSettings& settings)
{
    Bench& bench = board.bench;
    for (unsigned cluster = 0; cluster < 4; cluster++) {
        gwmodel::ClusterParameters parameters = short_cluster();
        if (cluster == 0 && settings.tightest_cluster0) parameters = gwmodel::tightest_schedule();
        if (!settings.dynamic) {
            parameters.network_idle_time += parameters.minislots * parameters.minislot - parameters.minislot;
            parameters.minislots = 1;
        }
        scenario.plans[cluster] = standard_plan(cluster, parameters, bench.random());
        ClusterPlan& plan = scenario.plans[cluster];
        plan.active = cluster < settings.active_clusters;
        plan.ppm *= settings.ppm_scale;
        for (FlexRayNode& node : plan.nodes) node.ppm *= settings.ppm_scale;
        if (!settings.dynamic) plan.dynamics.clear();
    }
    scenario.add_standard_routes();
    if (!scenario.bring_up(settings.tightest_cluster0 ? 12 : 16)) return;

    scenario.route_from_now();
    unsigned slowest = settings.tightest_cluster0 ? 0 : 1;
    std::uniform_int_distribution<uint64_t> word;
    for (unsigned c = 0; c < settings.cycles && !bench.stopped(); c++) {
        if (settings.host_mram_traffic) {
            // Write and read back an unused transmit buffer of every cluster while all other requesters run
            for (unsigned cluster = 0; cluster < settings.active_clusters; cluster++) {
                std::vector<uint64_t> data;
                for (unsigned k = 0; k < 8; k++) data.push_back(word(bench.random()));
                uint32_t base = 20 * 64 + 8 * (c % 8);
                scenario.config.write_mram(cluster, base, data);
                for (unsigned k = 0; k < 8; k++) {
                    bench.check(scenario.config.read_mram(cluster, base + k) == data[k],
                                "host message RAM word " + std::to_string(base + k) + " of cluster " +
                                    std::to_string(cluster) + " read back under traffic");
                }
            }
        }
        scenario.run_cycles(slowest, 1);
        bench.note("cycle " + std::to_string(c + 1) + " of " + std::to_string(settings.cycles) + ", " +
                   std::to_string(scenario.scoreboard->frames_checked()) + " uplink frames checked");
    }
    scenario.finish();

    // Check the gateway's counters against what the buses carried
    for (unsigned cluster = 0; cluster < settings.active_clusters; cluster++) {
        uint32_t fail_a = board.host.reg_read(cluster_register(cluster, BM_FAIL_A));
        uint32_t pass_a = board.host.reg_read(cluster_register(cluster, BM_PASS_A));
        uint32_t traced = board.host.reg_read(cluster_register(cluster, BM_TRACE_RECORDS));
        uint32_t errors = board.host.reg_read(cluster_register(cluster, FR_FRAME_ERRORS));
        uint32_t nulls = board.host.reg_read(cluster_register(cluster, FR_NULL_FRAMES));
        uint32_t discards = board.host.reg_read(cluster_register(cluster, FR_TX_DISCARDS));
        uint32_t staged = board.host.reg_read(cluster_register(cluster, BM_FRAMES_STAGED));
        uint32_t late = board.host.reg_read(cluster_register(cluster, BM_TAGS_LATE));
        char text[240];
        std::snprintf(text, sizeof text,
                      "cluster %u: %u passed, %u failed on A, %u trace records, frame errors %04X, null frames %04X, "
                      "discards %04X, %u staged, %u tags late",
                      cluster, pass_a, fail_a, traced, errors, nulls, discards, staged, late);
        bench.note(text);
        bench.check(pass_a > 0, "cluster " + std::to_string(cluster) + " verified secured frames on channel A");

        // Every frame whose header arrived is traced, accepted or not, so only the first cycle may be missing
        FlexRayCluster& model = *scenario.clusters[cluster];
        uint64_t frames = model.frames_sent();
        uint64_t per_cycle = frames / (model.cycle_index_at(bench.now()) + 1) + 1;
        bench.check(traced <= frames && traced + per_cycle >= frames,
                    "cluster " + std::to_string(cluster) + " traced " + std::to_string(traced) + " of " +
                        std::to_string(frames) + " frames on its buses");
    }

    // Every owned slot carries a frame on both channels once the gateway is in normal active
    for (unsigned cluster = 0; cluster < settings.active_clusters; cluster++) {
        uint64_t owned = 2 * 2 * settings.cycles;
        uint64_t sent = scenario.clusters[cluster]->gateway_frames();
        bench.check(sent >= owned, "cluster " + std::to_string(cluster) + ": gateway sent " + std::to_string(sent) +
                                       " frames, expected at least " + std::to_string(owned) +
                                       " in its slots 3 and 7 on both channels");
    }
}

void flexray_uplink(Board& board)
{
    Scenario scenario(board);
    RunSettings settings;
    settings.host_mram_traffic = true;
    run_scenario(board, scenario, settings);
    if (board.bench.stopped()) return;
    board.bench.check(scenario.scoreboard->long_entries() > 0, "entries with a message ID left in long headers");
    board.bench.check(scenario.scoreboard->alone_frames() > 0, "the long dynamic frame left alone");
    board.bench.check(scenario.injected_mac_errors > 0, "frames with a bad tag were sent and not forwarded");
    board.bench.check(scenario.injected_crc_errors > 0, "frames with a CRC error were sent and not forwarded");
}

void flexray_tightest(Board& board)
{
    Scenario scenario(board);
    RunSettings settings;
    settings.tightest_cluster0 = true;
    settings.cycles = 3;
    run_scenario(board, scenario, settings);
}

void flexray_message_id(Board& board)
{
    Scenario scenario(board);
    RunSettings settings;
    settings.active_clusters = 2;
    settings.cycles = 6;
    run_scenario(board, scenario, settings);
    if (board.bench.stopped()) return;
    board.bench.check(scenario.scoreboard->long_entries() > 0, "entries with a message ID left in long headers");
}

void uplink_drift(Board& board)
{
    Scenario scenario(board);
    RunSettings settings;
    settings.ppm_scale = 3.0;
    settings.cycles = 40;
    run_scenario(board, scenario, settings);
}

void secured_last_static_slot(Board& board)
{
    Scenario scenario(board);
    RunSettings settings;
    settings.dynamic = false;
    settings.active_clusters = 2;
    run_scenario(board, scenario, settings);
}

void dr9_half_word_writes(Board& board)
{
    Bench& bench = board.bench;
    GatewayConfig config(board);
    HostPort& host = board.host;
    if (!board.power_up()) return;
    if (!board.window_answers(mram_address(0, MRAM_STATUS))) {
        bench.not_run("message RAM window answers with an error");
        return;
    }
    bench.run_until([&] { return host.reg_read(mram_address(0, MRAM_STATUS)) & 1; }, 100 * PS_PER_US);

    // Read a word after initialization, then write it by back-to-back halves and by lone halves
    uint32_t word = 0x123;
    bench.check(config.read_mram(0, word) == 0, "message RAM word reads 0 after initialization");
    host.reg_write(mram_address(0, word * 8), 0x11112222);
    host.reg_write(mram_address(0, word * 8 + 4), 0x33334444);
    uint64_t value = config.read_mram(0, word);
    bench.check(value == 0x3333444411112222ull, "back-to-back halves read " + gwmodel::to_hex(
        gwmodel::Bytes{static_cast<uint8_t>(value >> 56), static_cast<uint8_t>(value >> 48),
                       static_cast<uint8_t>(value >> 40), static_cast<uint8_t>(value >> 32),
                       static_cast<uint8_t>(value >> 24), static_cast<uint8_t>(value >> 16),
                       static_cast<uint8_t>(value >> 8), static_cast<uint8_t>(value)}));
    host.reg_write(mram_address(0, word * 8 + 4), 0x55556666);
    host.reg_write(mram_address(0, word * 8), 0x77778888);
    host.reg_write(mram_address(0, (word + 1) * 8), 0x9999AAAA);
    bench.check(config.read_mram(0, word) == 0x5555666677778888ull, "lone halves merge by read-modify-write");

    // Inject a double-bit error, then a lone half must abort and a full write must repair the word
    uint32_t aborted_before = host.reg_read(mram_address(0, MRAM_ABORTED));
    uint32_t detected_before = host.reg_read(mram_address(0, MRAM_DETECTED));
    host.reg_write(mram_address(0, MRAM_INJECT_BITS), 3 | (17 << 8) | (1 << 15));
    host.reg_write(mram_address(0, MRAM_INJECT_CONTROL), word | (1 << 16));
    config.write_mram(0, word, {0x0123456789ABCDEFull});
    config.read_mram(0, word, 1);
    bench.check(host.reg_read(mram_address(0, MRAM_DETECTED)) > detected_before, "double-bit error detected");
    host.reg_write(mram_address(0, word * 8 + 4), 0xDEADBEEF);
    host.reg_write(mram_address(0, (word + 2) * 8), 0);
    bench.check(host.reg_read(mram_address(0, MRAM_ABORTED)) == aborted_before + 1,
                "lone half over a double-bit error aborted and counted");
    config.read_mram(0, word, 1);
    config.write_mram(0, word, {0x0F0E0D0C0B0A0908ull});
    bench.check(config.read_mram(0, word) == 0x0F0E0D0C0B0A0908ull, "full write repairs the word");

    // A single-bit error is corrected and counted
    uint32_t corrected_before = host.reg_read(mram_address(0, MRAM_CORRECTED));
    host.reg_write(mram_address(0, MRAM_INJECT_BITS), 40);
    host.reg_write(mram_address(0, MRAM_INJECT_CONTROL), (word + 3) | (1 << 16));
    config.write_mram(0, word + 3, {0xA5A5A5A5A5A5A5A5ull});
    bench.check(config.read_mram(0, word + 3) == 0xA5A5A5A5A5A5A5A5ull, "single-bit error corrected");
    bench.check(host.reg_read(mram_address(0, MRAM_CORRECTED)) > corrected_before, "single-bit error counted");
}

void mram_init_repair(Board& board)
{
    Bench& bench = board.bench;
    GatewayConfig config(board);
    HostPort& host = board.host;
    if (!board.power_up()) return;
    if (!board.window_answers(mram_address(0, MRAM_STATUS))) {
        bench.not_run("message RAM window answers with an error");
        return;
    }

    // Every cluster's RAM initializes, and its words read zero without errors
    for (unsigned cluster = 0; cluster < 4; cluster++) {
        bool ready = bench.run_until(
            [&] { return host.reg_read(mram_address(cluster, MRAM_STATUS)) & 1; }, 100 * PS_PER_US);
        bench.check(ready, "message RAM " + std::to_string(cluster) + " initialized");
        std::vector<uint32_t> words = host.burst_read(mram_address(cluster, 0x7F0 * 8), 64);
        bool zero = true;
        for (uint32_t value : words) zero = zero && value == 0;
        bench.check(zero, "message RAM " + std::to_string(cluster) + " reads zero after initialization");
    }

    // Corrupt a range by injection, then repair it with full host writes
    for (uint32_t word = 0x100; word < 0x108; word++) {
        host.reg_write(mram_address(1, MRAM_INJECT_BITS), (word & 63) | (((word + 5) & 63) << 8) | (1 << 15));
        host.reg_write(mram_address(1, MRAM_INJECT_CONTROL), word | (1 << 16));
        config.write_mram(1, word, {word * 0x0101010101010101ull});
        config.read_mram(1, word, 1);
        config.write_mram(1, word, {~word * 0x0001000100010001ull});
        bench.check(config.read_mram(1, word) == ~word * 0x0001000100010001ull,
                    "word " + std::to_string(word) + " repaired by a full write");
    }

    // A core reset initializes the RAM again
    board.pulse_reset_pin(1 * PS_PER_US);
    bench.run_for(2 * PS_PER_US);
    board.usb.flush_to_device();
    board.usb.from_device().clear();
    bench.run_until([&board] { return board.resets_released().host; }, 500 * PS_PER_US);
    bench.run_for(20 * PS_PER_US);
    bench.run_until([&] { return host.reg_read(mram_address(1, MRAM_STATUS)) & 1; }, 100 * PS_PER_US);
    bench.check(config.read_mram(1, 0x100) == 0, "message RAM initialized again after a core reset");
}

void dr7_static_payload_limit(Board& board)
{
    Bench& bench = board.bench;

    // Ask the model for the tightest schedule's largest static payload, then for a layout one word larger
    gwmodel::ClusterParameters tightest = gwmodel::tightest_schedule();
    unsigned largest = gwmodel::max_static_payload_bytes(tightest);
    bench.check(largest == 44, "largest static payload of the 65 us slot is " + std::to_string(largest) + " bytes");
    gwmodel::GatewayConfiguration configuration;
    configuration.cluster = tightest;
    configuration.static_payload_bytes = 44;
    bench.check(gwmodel::check_configuration(configuration).ok(), "44-byte static payload accepted");
    configuration.static_payload_bytes = 46;
    bench.check(!gwmodel::check_configuration(configuration).ok(), "46-byte static payload refused");
    configuration.static_payload_bytes = 44;
    configuration.secured_receive_slots = {64};
    configuration.cluster.minislots = 1;
    configuration.cluster.network_idle_time = 5000 - 64 * 65 - 5;
    gwmodel::ConfigurationReport report = gwmodel::check_configuration(configuration);
    bench.check(report.shortest_following_interval_ns == 5000,
                "last static slot followed by one minislot of " +
                    std::to_string(report.shortest_following_interval_ns) + " ns");
    bench.note("verification latency " + std::to_string(report.verification_latency_ns) + " ns, " +
               (report.ok() ? "accepted" : "refused"));
    bench.check(report.ok() == (report.verification_latency_ns <= 5000),
                "checker refuses a following interval shorter than the verification latency");
}

void dr10_pll_offset(Board& board)
{
    Bench& bench = board.bench;
    if (!board.power_up()) return;

    // Count the internal clocks over 20 us with the oscillator at its offset
    struct Counts {
        uint64_t core = 0, proto = 0;
        uint8_t last_core = 0, last_proto = 0;
    };
    auto counts = std::make_shared<Counts>();
    Vgw_top___024root& root = bench.root();
    bench.watch([counts, &root] {
        if (root.gw_top__DOT__core_clk && !counts->last_core) counts->core++;
        if (root.gw_top__DOT__proto_clk && !counts->last_proto) counts->proto++;
        counts->last_core = root.gw_top__DOT__core_clk;
        counts->last_proto = root.gw_top__DOT__proto_clk;
    });
    bench.run_for(20 * PS_PER_US);
    double scale = 1.0 + bench.options().osc_ppm * 1e-6;
    double core_expected = 20.0 * 50.0 / scale;
    double proto_expected = 20.0 * 80.0 / scale;
    bench.check(counts->core > core_expected - 2 && counts->core < core_expected + 2,
                "core_clk gave " + std::to_string(counts->core) + " cycles in 20 us");
    bench.check(counts->proto > proto_expected - 2 && counts->proto < proto_expected + 2,
                "proto_clk gave " + std::to_string(counts->proto) + " cycles in 20 us");
    bench.check(board.resets_released().proto && board.resets_released().core, "both PLLs stay locked");
    bench.note("the PLL model has no VCO range, so the lock margin itself is shown by place and route only");
}

// Key words as the key window takes them, first byte in bits 31:24
std::vector<uint32_t> key_words(const gwmodel::Block& key)
{
    std::vector<uint32_t> words;
    for (unsigned i = 0; i < 4; i++) {
        words.push_back((static_cast<uint32_t>(key[4 * i]) << 24) | (key[4 * i + 1] << 16) | (key[4 * i + 2] << 8) |
                        key[4 * i + 3]);
    }
    return words;
}

// Switch the active keys of the transmit and the receive key slot while secured frames are in flight on both
// channels of cluster 0, one switch of each slot per cycle
void dr16_key_switch(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    Scenario scenario(board);
    for (unsigned c = 0; c < 4; c++) {
        scenario.plans[c] = standard_plan(c, short_cluster(), bench.random());
        scenario.plans[c].active = c == 0;
    }

    // Widen the static payload to 40 bytes, so every secured message takes three CMAC blocks and the first block
    // of a received one starts while its frame is still on the bus
    ClusterPlan& plan = scenario.plans[0];
    const unsigned payload = 40;
    plan.engine.static_payload_bytes = payload;
    for (StaticFrameSetup& setup : plan.statics) {
        setup.crc_error_rate = 0.0;
        setup.mac_error_rate = 0.0;
    }
    for (TransmitBuffer& buffer : plan.buffers) {
        unsigned trailer = buffer.secured ? buffer.profile.freshness_bytes + buffer.profile.mac_bytes : 0;
        buffer.payload_bytes = payload;
        buffer.payload.clear();
        for (unsigned i = 0; i < payload - trailer; i++) buffer.payload.push_back(static_cast<uint8_t>(0x40 + 3 * i));
    }
    scenario.add_standard_routes();
    if (!scenario.bring_up()) return;
    scenario.route_from_now();
    FlexRayCluster& cluster = *scenario.clusters[0];
    unsigned last = plan.parameters.static_slots;

    // The gateway tags slot 7 under key slot 1, and the nodes tag slot 6 and the last static slot under key slot 2
    constexpr unsigned TRANSMIT_KEY = 1;
    constexpr unsigned RECEIVE_KEY = 2;
    StaticFrameSetup* receive_early = nullptr;
    StaticFrameSetup* receive_late = nullptr;
    for (StaticFrameSetup& setup : cluster.statics) {
        if (setup.secured && setup.slot == 6) receive_early = &setup;
        if (setup.secured && setup.slot == last) receive_late = &setup;
    }
    if (!receive_early || !receive_late || receive_early->key_index != RECEIVE_KEY ||
        plan.buffers[1].key_index != TRANSMIT_KEY) {
        bench.fail("standard plan no longer has the secured slots and key slots that this test switches");
        return;
    }
    std::array<gwmodel::Block, 2> transmit_keys = {scenario.keys[TRANSMIT_KEY], {}};
    std::array<gwmodel::Block, 2> receive_keys = {scenario.keys[RECEIVE_KEY], {}};
    for (unsigned i = 0; i < 16; i++) {
        transmit_keys[1][i] = static_cast<uint8_t>(bench.random()());
        receive_keys[1][i] = static_cast<uint8_t>(bench.random()());
    }
    scenario.key_choices[TRANSMIT_KEY] = {transmit_keys[0], transmit_keys[1]};
    struct Tagged {
        uint64_t cycle;
        unsigned channel;
        size_t choice;
    };
    std::vector<Tagged> tagged;
    scenario.on_key_choice = [&](unsigned, const GatewayFrame& frame, size_t choice) {
        tagged.push_back({cluster.cycle_index_at(frame.start_ps + 2 * PS_PER_US), frame.channel, choice});
    };
    scenario.run_cycles(0, 1);

    // Write both new keys into the inactive copies under traffic and wait for their K1
    uint32_t active_before = host.reg_read(WINDOW_KEYS + KEY_ACTIVE);
    host.burst_write(WINDOW_KEYS + KEY_WORDS + 0x10 * TRANSMIT_KEY, key_words(transmit_keys[1]));
    host.burst_write(WINDOW_KEYS + KEY_WORDS + 0x10 * RECEIVE_KEY, key_words(receive_keys[1]));
    uint32_t both = (1u << TRANSMIT_KEY) | (1u << RECEIVE_KEY);
    uint64_t written_ps = bench.now();
    bool derived = bench.run_until(
        [&] {
            uint32_t status = host.reg_read(WINDOW_KEYS + KEY_STATUS);
            return (status & both) == both && ((status >> 16) & both) == 0;
        },
        100 * PS_PER_US);
    bench.check(derived, "both new keys derived in their inactive copies");
    bench.note("new keys derived " + std::to_string((bench.now() - written_ps) / PS_PER_NS) + " ns after the writes");

    // One switch of each slot per cycle: the transmit key across the snapshot of slot 7, which starts with slot 5,
    // and the receive key while the slot 6 frames are in their later blocks
    unsigned switches = 8;
    std::vector<uint64_t> switch_cycles;
    std::uniform_int_distribution<int64_t> jitter(-100, 100);
    uint64_t cycle = cluster.cycle_index_at(bench.now()) + 2;
    for (unsigned j = 0; j < switches && !bench.stopped(); j++, cycle++) {
        // The last static slot comes after this cycle's receive switch, so its node takes the new key from now on
        bench.run_until(cluster.dynamic_end_ps(cycle - 1) + 10 * PS_PER_US);
        receive_late->key = receive_keys[(j + 1) % 2];

        int64_t transmit_ns = -1000 + 500 * static_cast<int64_t>(j) + jitter(bench.random());
        bench.run_until(static_cast<uint64_t>(static_cast<int64_t>(cluster.static_slot_end_ps(cycle, 4)) +
                                              transmit_ns * static_cast<int64_t>(PS_PER_NS)));
        host.reg_write(WINDOW_KEYS + KEY_ACTIVATE, TRANSMIT_KEY);

        uint64_t receive_us = 30 + 3 * (j % 3);
        bench.run_until(cluster.static_action_point_ps(cycle, 6) + receive_us * PS_PER_US);
        host.reg_write(WINDOW_KEYS + KEY_ACTIVATE, RECEIVE_KEY);

        uint32_t active = host.reg_read(WINDOW_KEYS + KEY_ACTIVE);
        uint32_t expected = (j % 2 == 0) ? active_before ^ both : active_before;
        bench.check((active & both) == (expected & both),
                    "KEY_ACTIVE " + hex32(active) + " after switch " + std::to_string(j + 1));
        char text[160];
        std::snprintf(text, sizeof text,
                      "switch %u in cycle %llu: transmit key %lld ns into slot 5, receive key %llu us after the slot 6 "
                      "action point",
                      j + 1, static_cast<unsigned long long>(cycle), static_cast<long long>(transmit_ns),
                      static_cast<unsigned long long>(receive_us));
        bench.note(text);

        bench.run_until(cluster.dynamic_end_ps(cycle) + 10 * PS_PER_US);
        receive_early->key = receive_keys[(j + 1) % 2];
        switch_cycles.push_back(cycle);
    }
    scenario.run_cycles(0, 1);
    scenario.finish();
    if (switch_cycles.size() != switches) return;

    // Every tag matched one key: the old one before each switch, the new one after it, either in its cycle
    unsigned old_in_switch = 0, new_in_switch = 0;
    std::map<uint64_t, size_t> choice_of_cycle;
    for (const Tagged& frame : tagged) {
        size_t before = 0;
        bool either = false;
        for (unsigned j = 0; j < switches; j++) {
            if (frame.cycle > switch_cycles[j]) before = (j + 1) % 2;
            if (frame.cycle == switch_cycles[j]) {
                before = j % 2;
                either = true;
            }
        }
        std::string where = "gateway frame of cycle " + std::to_string(frame.cycle) + (frame.channel ? " B" : " A");
        bool allowed = frame.choice == before || (either && frame.choice == (before + 1) % 2);
        bench.check(allowed, where + " tagged under key " + std::to_string(frame.choice));
        auto found = choice_of_cycle.find(frame.cycle);
        if (found != choice_of_cycle.end()) {
            bench.check(found->second == frame.choice, where + " under a different key than the other channel");
        } else {
            choice_of_cycle[frame.cycle] = frame.choice;
            if (either) (frame.choice == before ? old_in_switch : new_in_switch)++;
        }
    }
    char text[200];
    std::snprintf(text, sizeof text, "%zu secured gateway frames, each under one key; in the switch cycles %u took "
                  "the old key and %u the new one", tagged.size(), old_in_switch, new_in_switch);
    bench.note(text);
    bench.check(tagged.size() >= 2 * (switches + 2), "secured gateway frames seen on both channels in every cycle");
    bench.check(old_in_switch > 0 && new_in_switch > 0,
                "the transmit switches fell on both sides of a message's first block");

    // No received frame failed for a switch, and every transmit tag was staged in time
    uint32_t pass_a = host.reg_read(cluster_register(0, BM_PASS_A));
    uint32_t pass_b = host.reg_read(cluster_register(0, BM_PASS_A + 4));
    uint32_t fail_a = host.reg_read(cluster_register(0, BM_FAIL_A));
    uint32_t fail_b = host.reg_read(cluster_register(0, BM_FAIL_A + 4));
    uint32_t late = host.reg_read(cluster_register(0, BM_TAGS_LATE));
    std::snprintf(text, sizeof text, "cluster 0: passed %u on A and %u on B, failed %u and %u, %u tags late", pass_a,
                  pass_b, fail_a, fail_b, late);
    bench.note(text);
    uint32_t allowed_failures = bench.options().flip ? 1 : 0;
    bench.check(fail_a == allowed_failures && fail_b == allowed_failures, "no secured frame failed for a key switch");
    bench.check(pass_a >= 2 * switches && pass_b >= 2 * switches, "secured frames verified on both channels");
    bench.check(late == 0, std::to_string(late) + " transmit tags late");
    uint32_t ready = host.reg_read(WINDOW_KEYS + KEY_READY);
    bench.check((ready & both) == both, "KEY_READY " + hex32(ready) + " after the switches");
}

// Receive counters of one cluster, read when no secured frame of the cluster waits for its verdict
struct ReceiveCounters {
    uint32_t pass[2] = {0, 0};
    uint32_t fail[2] = {0, 0};
    uint32_t ring_full[2] = {0, 0};
    uint32_t staging_drops = 0;
};

ReceiveCounters read_receive_counters(HostPort& host, unsigned cluster)
{
    ReceiveCounters counters;
    for (unsigned channel = 0; channel < 2; channel++) {
        counters.pass[channel] = host.reg_read(cluster_register(cluster, BM_PASS_A + 4 * channel));
        counters.fail[channel] = host.reg_read(cluster_register(cluster, BM_FAIL_A + 4 * channel));
        counters.ring_full[channel] = host.reg_read(cluster_register(cluster, BM_RING_FULL_A + 4 * channel));
    }
    counters.staging_drops = host.reg_read(cluster_register(cluster, FR_STAGING_DROPS));
    return counters;
}

// Slot 4 of cluster 0 carries a secured frame on both channels whose receive entry names a key slot that is never
// written. The frame must fail, and the frames of slots 5, 6 and 8 after it must keep the latency, order and
// deadlines that the scoreboard checks for every routed frame.
void secured_rx_key_missing(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    Scenario scenario(board);
    const unsigned missing_key = 5;
    const uint32_t keyless_slot = 4;
    const unsigned cycles = 10;
    const unsigned payload = 12;

    // Eight static slots of 27 MT, four minislots and the NIT in a 254 us cycle, cluster 0 alone
    gwmodel::ClusterParameters parameters;
    parameters.static_slots = 8;
    parameters.static_slot = 27;
    parameters.minislots = 4;
    parameters.minislot = 5;
    parameters.network_idle_time = 18;
    parameters.cycle = 8 * 27 + 4 * 5 + 18;
    for (unsigned c = 0; c < 4; c++) {
        scenario.plans[c] = standard_plan(c, parameters, bench.random());
        scenario.plans[c].active = c == 0;
    }

    // Shorten every static payload to 12 bytes, drop the dynamic frames and inject no CRC or tag errors
    ClusterPlan& plan = scenario.plans[0];
    plan.engine.static_payload_bytes = payload;
    plan.dynamics.clear();
    for (TransmitBuffer& buffer : plan.buffers) {
        unsigned trailer = buffer.secured ? buffer.profile.freshness_bytes + buffer.profile.mac_bytes : 0;
        buffer.payload_bytes = payload;
        buffer.payload.resize(payload - trailer);
    }
    StaticFrameSetup* keyless = nullptr;
    for (StaticFrameSetup& setup : plan.statics) {
        setup.crc_error_rate = 0.0;
        setup.mac_error_rate = 0.0;
        if (setup.slot == keyless_slot) keyless = &setup;
    }
    if (!keyless || keyless->secured) {
        bench.fail("standard plan no longer has a plain frame in slot " + std::to_string(keyless_slot));
        return;
    }

    // Secure slot 4 under key slot 5, which the node holds and the gateway never gets
    keyless->secured = true;
    keyless->profile.data_id = 0x0400;
    keyless->profile.freshness_bytes = 1;
    keyless->profile.mac_bytes = 4;
    keyless->key_index = missing_key;
    for (unsigned i = 0; i < 16; i++) keyless->key[i] = static_cast<uint8_t>(bench.random()());
    for (unsigned channel = 0; channel < 2; channel++) {
        SecuredReceive entry;
        entry.frame_id = keyless_slot;
        entry.channel = channel;
        entry.key_index = missing_key;
        entry.profile = keyless->profile;
        plan.secured.push_back(entry);
    }
    scenario.unloaded_keys.insert(missing_key);

    // Record every arrival at the packers from the two sources of cluster 0
    struct Arrival {
        uint64_t time_ps;
        unsigned source;
    };
    auto arrivals = std::make_shared<std::vector<Arrival>>();
    Vgw_top___024root& root = bench.root();
    bench.on_core_rise([arrivals, &root, &bench] {
        for (unsigned u = 0; u < 2; u++) {
            if (!root.gw_top__DOT__subsystem__DOT__router__DOT__arrival_valid[u]) continue;
            unsigned source = root.gw_top__DOT__subsystem__DOT__router__DOT__arrival_source[u];
            if (source < 2) arrivals->push_back({bench.now(), source});
        }
    });

    scenario.add_standard_routes();
    if (!scenario.bring_up()) return;
    uint32_t key_ready = host.reg_read(WINDOW_KEYS + KEY_READY);
    bench.check(((key_ready >> missing_key) & 1) == 0,
                "KEY_READY " + hex32(key_ready) + " shows no key in slot " + std::to_string(missing_key));
    FlexRayCluster& cluster = *scenario.clusters[0];
    bench.note("slot 4 secured under the empty key slot 5, slots 6 and 8 under key slot 2, slot 5 plain");

    // Note the end of every bus frame of cluster 0 before the scenario announces it
    auto frame_end_ps = std::make_shared<std::map<std::tuple<uint64_t, uint32_t, unsigned>, uint64_t>>();
    auto announce = cluster.on_bus_frame;
    cluster.on_bus_frame = [announce, frame_end_ps](const BusFrame& frame) {
        (*frame_end_ps)[{frame.cycle_index, frame.frame.frame_id, frame.channel}] = frame.end_ps;
        announce(frame);
    };

    // Each frame after slot 4 must reach its packers within 6 us of its end: slot 5 on both uplinks (bulk), slot 6
    // on uplink 0 and slot 8 on uplink 1 (priority)
    struct Following {
        uint32_t slot;
        unsigned arrivals;
    };
    const std::vector<Following> following = {{5, 2}, {6, 1}, {8, 1}};
    const uint64_t bound_ps = 6 * PS_PER_US;
    uint64_t worst_ps = 0;

    // Read the counters at the start of a cycle, then load the routes after its slot 2, when no frame of an
    // earlier cycle can still wait for its lookup
    uint64_t first = cluster.cycle_index_at(bench.now()) + 1;
    bench.run_until(cluster.cycle_start_ps(first));
    ReceiveCounters before = read_receive_counters(host, 0);
    uint64_t keyless_before = scenario.keyless_frames;
    bench.run_until(cluster.static_slot_end_ps(first, 2));
    scenario.route_from_now();
    for (uint64_t cycle = first; cycle < first + cycles && !bench.stopped(); cycle++) {
        for (const Following& next : following) {
            bench.run_until(cluster.static_slot_end_ps(cycle, next.slot) + bound_ps);
            for (unsigned channel = 0; channel < 2; channel++) {
                std::string where = "cycle " + std::to_string(cycle) + " channel " + (channel ? "B" : "A") +
                                    ": slot " + std::to_string(next.slot) + " frame";
                auto end = frame_end_ps->find({cycle, next.slot, channel});
                if (end == frame_end_ps->end()) {
                    bench.fail(where + " not seen on the bus");
                    continue;
                }
                unsigned seen = 0;
                for (const Arrival& arrival : *arrivals) {
                    if (arrival.source != channel || arrival.time_ps <= end->second ||
                        arrival.time_ps > end->second + bound_ps) {
                        continue;
                    }
                    seen++;
                    worst_ps = std::max(worst_ps, arrival.time_ps - end->second);
                }
                bench.check(seen == next.arrivals,
                            where + " made " + std::to_string(seen) + " arrivals at the packers within 6 us of its "
                                    "end, expected " + std::to_string(next.arrivals) +
                                    " after the slot 4 frame under the empty key slot");
            }
        }
        bench.note("cycle " + std::to_string(cycle - first + 1) + " of " + std::to_string(cycles) + ", " +
                   std::to_string(scenario.scoreboard->frames_checked()) + " uplink frames checked");
    }
    if (bench.stopped()) return;
    bench.run_until(cluster.cycle_start_ps(first + cycles));
    ReceiveCounters after = read_receive_counters(host, 0);
    uint64_t keyless_sent = scenario.keyless_frames - keyless_before;
    scenario.finish();
    bench.note("slowest following frame at its packer " + std::to_string(worst_ps / PS_PER_NS) +
               " ns after its end on the bus");

    // Every slot 4 frame failed, every slot 6 and slot 8 frame passed, and no frame was dropped
    char text[200];
    for (unsigned channel = 0; channel < 2; channel++) {
        std::string side = channel ? "B" : "A";
        uint32_t failed = (after.fail[channel] - before.fail[channel]) & 0xFFFF;
        uint32_t passed = (after.pass[channel] - before.pass[channel]) & 0xFFFF;
        std::snprintf(text, sizeof text, "channel %s: FAIL %u to %u, PASS %u to %u, RING_FULL %u", side.c_str(),
                      before.fail[channel], after.fail[channel], before.pass[channel], after.pass[channel],
                      after.ring_full[channel]);
        bench.note(text);
        bench.check(failed == cycles, "FAIL_" + side + " rose by " + std::to_string(failed) + ", expected " +
                                          std::to_string(cycles) + " for the slot 4 frames under the empty key slot");
        bench.check(passed == 2 * cycles, "PASS_" + side + " rose by " + std::to_string(passed) + ", expected " +
                                              std::to_string(2 * cycles) + " for the slot 6 and slot 8 frames");
        bench.check(after.ring_full[channel] == 0,
                    "RING_FULL_" + side + " reads " + std::to_string(after.ring_full[channel]) + ", expected 0");
        uint32_t drops = ((after.staging_drops >> (8 * channel)) - (before.staging_drops >> (8 * channel))) & 0xFF;
        bench.check(drops == 0, "STAGING_DROPS of channel " + side + " rose by " + std::to_string(drops) +
                                    ", expected 0");
    }
    bench.check(keyless_sent == 2 * cycles, std::to_string(keyless_sent) +
                                                " slot 4 frames on the buses in the counted cycles, expected " +
                                                std::to_string(2 * cycles));
}

enum class Disturbance { proto_register, host_clock, rx_clock };

// Run the standard traffic and disturb one domain in the middle of it
void run_disturbed(Board& board, Disturbance kind)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    Scenario scenario(board);
    for (unsigned cluster = 0; cluster < 4; cluster++) {
        scenario.plans[cluster] = standard_plan(cluster, short_cluster(), bench.random());
    }
    scenario.add_standard_routes();
    if (!scenario.bring_up()) return;
    scenario.route_from_now();
    scenario.run_cycles(1, 2);
    std::vector<uint32_t> sync_before;
    for (unsigned cluster = 0; cluster < 4; cluster++) {
        sync_before.push_back(host.reg_read(cluster_register(cluster, FR_SYNC)));
    }

    uint32_t scratch = host.reg_read(REG_SCRATCH);
    switch (kind) {
    case Disturbance::proto_register: {
        // Reset proto alone, the engines return to configuration and integrate again
        ResetWatch watch(board, Untouched{true, false, true, true, true, true});
        watch.armed = true;
        scenario.optional_from_ps = bench.now() - 20 * PS_PER_US;
        scenario.optional_until_ps = NEVER;
        host.reg_write(REG_RESET_REQUEST, 0x1);
        bench.check(bench.run_until([&board] { return !board.resets_released().proto; }, 5 * PS_PER_US),
                    "proto domain reset by register in mid-traffic");
        std::vector<uint64_t> sent;
        for (unsigned cluster = 0; cluster < 4; cluster++) sent.push_back(scenario.clusters[cluster]->gateway_frames());
        bench.run_for(100 * PS_PER_US);
        for (unsigned cluster = 0; cluster < 4; cluster++) {
            bench.check(scenario.clusters[cluster]->gateway_frames() == sent[cluster],
                        "cluster " + std::to_string(cluster) + " gateway silent during the proto reset");
        }
        bench.check(bench.top().fr_txen_n == 0xFF && bench.top().fr_bden == 0, "bus drivers idle during the reset");
        FirstCycleAccess access(board, &DomainResets::proto);
        access.arm();
        host.reg_write(REG_RESET_REQUEST, 0x0);
        check_first_access(board, access, scratch, "proto reset in mid-traffic");
        for (unsigned cluster = 0; cluster < 4; cluster++) {
            uint64_t cycle_ps = scenario.clusters[cluster]->cycle_start_ps(1) - scenario.clusters[cluster]->cycle_start_ps(0);
            bool integrated = bench.run_until(
                [&] {
                    bench.run_for(50 * PS_PER_US);
                    return scenario.config.poc_state(cluster) == POC_NORMAL_ACTIVE;
                },
                16 * cycle_ps);
            bench.check(integrated, "cluster " + std::to_string(cluster) + " integrates again after the proto reset");
        }
        scenario.optional_until_ps = bench.now() + 20 * PS_PER_US;
        scenario.resync_transmitters();
        watch.armed = false;
        break;
    }
    case Disturbance::host_clock: {
        ResetWatch watch(board, Untouched{true, true, true, true, true, false});
        watch.armed = true;
        board.usb.stop_clock();
        bench.run_for(40 * PS_PER_US);
        bench.check(!board.resets_released().host, "host domain reset while CLKOUT is stopped");
        board.usb.flush_to_device();
        board.usb.from_device().clear();
        FirstCycleAccess access(board, &DomainResets::host);
        access.arm();
        board.usb.start(bench.now() + 1000);
        check_first_access(board, access, 0, "host clock loss in mid-traffic");
        watch.armed = false;
        break;
    }
    case Disturbance::rx_clock: {
        ResetWatch watch(board, Untouched{true, true, true, false, true, true});
        watch.armed = true;
        board.rxc[0]->stop();
        bench.run_for(40 * PS_PER_US);
        bench.check(!board.resets_released().rx0, "rx0 domain reset while RXC is stopped");
        FirstCycleAccess access(board, &DomainResets::rx0);
        access.arm();
        board.rxc[0]->start(bench.now() + 1000);
        check_first_access(board, access, 0, "rx0 clock loss in mid-traffic");
        watch.armed = false;
        break;
    }
    }

    // Keep the traffic going and check that the schedules never lost sync outside a proto reset
    scenario.run_cycles(1, 3);
    if (kind != Disturbance::proto_register) {
        for (unsigned cluster = 0; cluster < 4; cluster++) {
            uint32_t sync = host.reg_read(cluster_register(cluster, FR_SYNC));
            bench.check(((sync >> 8) & 0xFF) == ((sync_before[cluster] >> 8) & 0xFF),
                        "cluster " + std::to_string(cluster) + " kept its schedule, sync losses " + hex32(sync));
        }
    }
    scenario.finish();
}

void reset_proto_traffic(Board& board) { run_disturbed(board, Disturbance::proto_register); }
void reset_host_clock_traffic(Board& board) { run_disturbed(board, Disturbance::host_clock); }
void reset_rx_clock_traffic(Board& board) { run_disturbed(board, Disturbance::rx_clock); }

}  // namespace

std::vector<TestCase> flexray_tests()
{
    return {
        {"flexray_uplink", 40000, flexray_uplink},
        {"flexray_tightest", 120000, flexray_tightest},
        {"flexray_message_id", 30000, flexray_message_id},
        {"uplink_drift", 80000, uplink_drift},
        {"secured_last_static_slot", 40000, secured_last_static_slot},
        {"dr9_half_word_writes", 3000, dr9_half_word_writes},
        {"mram_init_repair", 4000, mram_init_repair},
        {"dr7_static_payload_limit", 10, dr7_static_payload_limit},
        {"dr10_pll_offset", 2000, dr10_pll_offset},
        {"dr16_key_switch", 40000, dr16_key_switch},
        {"secured_rx_key_missing", 12000, secured_rx_key_missing},
        {"reset_proto_traffic", 40000, reset_proto_traffic},
        {"reset_host_clock_traffic", 30000, reset_host_clock_traffic},
        {"reset_rx_clock_traffic", 30000, reset_rx_clock_traffic},
    };
}

}  // namespace tb

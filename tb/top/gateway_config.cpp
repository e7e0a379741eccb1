// Gateway configuration over the host port

#include "gateway_config.h"

#include <algorithm>

#include "gwmodel/flexray.h"

namespace tb {

std::vector<uint32_t> engine_parameter_words(const EngineSetup& setup)
{
    const gwmodel::ClusterParameters& cluster = setup.cluster;
    uint32_t micro_per_macro = cluster.macrotick_ns / 25;
    uint32_t cycle_microticks = cluster.cycle * micro_per_macro;

    // Leave the rate correction room for 600 ppm, and start the offset correction one macrotick into the NIT
    uint32_t rate_limit = setup.rate_correction_out ? setup.rate_correction_out
                                                    : std::max<uint32_t>(16, cycle_microticks * 6 / 10000);
    uint32_t offset_start = cluster.cycle - cluster.network_idle_time + 1;
    return {
        3,
        setup.sync_node ? 1u : 0u,
        setup.tss_bits,
        micro_per_macro,
        cluster.cycle,
        cluster.static_slots,
        cluster.static_slot,
        cluster.action_point_offset,
        cluster.minislots,
        cluster.minislot,
        cluster.minislot_action_point_offset,
        cluster.dynamic_slot_idle_phase,
        cluster.symbol_window,
        offset_start,
        setup.static_payload_bytes / 2,
        4 * (setup.tss_bits + 2) + 5,
        setup.propagation_ns / 25,
        setup.propagation_ns / 25,
        160,
        rate_limit,
        setup.cluster_drift_damping,
        2,
    };
}

unsigned GatewayConfig::poc_state(unsigned cluster)
{
    return host_.reg_read(cluster_register(cluster, FR_STATE)) & 7;
}

void GatewayConfig::run_engine(unsigned cluster, bool run)
{
    host_.reg_write(cluster_register(cluster, FR_RUN), run ? 1 : 0);
}

bool GatewayConfig::configure_engine(unsigned cluster, const EngineSetup& setup)
{
    Bench& bench = board_.bench;

    // Halt the engine first, the configuration takes writes only then
    run_engine(cluster, false);
    bool halted = bench.run_until(
        [&] { return (host_.reg_read(cluster_register(cluster, FR_STATE)) >> 16) & 1; }, 50 * PS_PER_US);
    if (!halted) {
        bench.fail("cluster " + std::to_string(cluster) + " engine does not report halted");
        return false;
    }

    // Write the parameters and read them back
    std::vector<uint32_t> parameters = engine_parameter_words(setup);
    host_.burst_write(cluster_register(cluster, FR_PARAMETERS), parameters);
    std::vector<uint32_t> readback = host_.burst_read(cluster_register(cluster, FR_PARAMETERS),
                                                      static_cast<unsigned>(parameters.size()));
    bench.check(readback == parameters, "cluster " + std::to_string(cluster) + " parameters read back");

    // Transmit slots, static receive enables and filters
    std::vector<uint32_t> slots(8, 0);
    for (size_t i = 0; i < setup.transmit_slots.size() && i < 8; i++) {
        const TransmitSlot& slot = setup.transmit_slots[i];
        slots[i] = 1u | (slot.slot << 1) | (slot.channels << 12) | (slot.cycle_base << 14) |
                   (slot.cycle_mask << 20) | (slot.sync ? 1u << 26 : 0u);
    }
    host_.burst_write(cluster_register(cluster, FR_TX_SLOT), slots);
    host_.burst_write(cluster_register(cluster, FR_STATIC_RECEIVE),
                      {static_cast<uint32_t>(setup.static_receive[0]),
                       static_cast<uint32_t>(setup.static_receive[0] >> 32),
                       static_cast<uint32_t>(setup.static_receive[1]),
                       static_cast<uint32_t>(setup.static_receive[1] >> 32)});
    for (const ReceiveFilter& filter : setup.filters) {
        host_.burst_write(cluster_register(cluster, FR_FILTER),
                          {static_cast<uint32_t>(filter.message_id) | (static_cast<uint32_t>(filter.message_mask) << 16),
                           static_cast<uint32_t>(filter.frame_low) | (static_cast<uint32_t>(filter.frame_high) << 16) |
                               (1u << 31),
                           (filter.index & 15) | (filter.channel << 4)});
    }
    return !bench.stopped();
}

void GatewayConfig::write_mram(unsigned cluster, uint32_t word, const std::vector<uint64_t>& data)
{
    // Write each word as its low half then its high half, which the port joins into one full write
    std::vector<uint32_t> halves;
    for (uint64_t value : data) {
        halves.push_back(static_cast<uint32_t>(value));
        halves.push_back(static_cast<uint32_t>(value >> 32));
    }
    host_.burst_write(mram_address(cluster, word * 8), halves);
}

uint64_t GatewayConfig::read_mram(unsigned cluster, uint32_t word, uint8_t expected_status)
{
    std::vector<uint32_t> halves = host_.burst_read(mram_address(cluster, word * 8), 2, expected_status);
    return halves.size() == 2 ? (static_cast<uint64_t>(halves[1]) << 32) | halves[0] : 0;
}

void GatewayConfig::write_transmit_buffer(unsigned cluster, unsigned buffer, const TransmitBuffer& setup)
{
    // Word 0 holds the configuration, the payload follows in staging byte order
    uint64_t config = static_cast<uint64_t>(setup.frame_id & 0x7FF) |
                      (static_cast<uint64_t>((setup.payload_bytes / 2) & 0x7F) << 11) |
                      (static_cast<uint64_t>(setup.cycle_base & 0x3F) << 18) |
                      (static_cast<uint64_t>(setup.cycle_mask & 0x3F) << 24) |
                      (static_cast<uint64_t>(setup.channels & 3) << 30) | (static_cast<uint64_t>(setup.enable) << 32) |
                      (static_cast<uint64_t>(setup.secured) << 33) | (static_cast<uint64_t>(setup.sync) << 34) |
                      (static_cast<uint64_t>(setup.ppi) << 35) |
                      (static_cast<uint64_t>(setup.profile.freshness_bytes & 15) << 36) |
                      (static_cast<uint64_t>((setup.profile.mac_bytes - 1) & 15) << 40) |
                      (static_cast<uint64_t>(setup.key_index & 15) << 44) |
                      (static_cast<uint64_t>(setup.profile.data_id) << 48);
    std::vector<uint64_t> words{config};
    std::vector<uint64_t> payload = gwmodel::staging_payload_words(setup.payload);
    words.insert(words.end(), payload.begin(), payload.end());
    write_mram(cluster, buffer * 64, words);
}

void GatewayConfig::write_secured_receive(unsigned cluster, unsigned entry, const SecuredReceive& setup)
{
    uint64_t word = static_cast<uint64_t>(setup.frame_id & 0x7FF) | (static_cast<uint64_t>(setup.channel & 1) << 11) |
                    (static_cast<uint64_t>(setup.enable) << 12) | (static_cast<uint64_t>(setup.key_index & 15) << 13) |
                    (static_cast<uint64_t>(setup.profile.freshness_bytes & 15) << 17) |
                    (static_cast<uint64_t>((setup.profile.mac_bytes - 1) & 15) << 21) |
                    (static_cast<uint64_t>(setup.profile.data_id) << 32);
    write_mram(cluster, 0x800 + entry, {word});
}

bool GatewayConfig::load_key(unsigned index, const gwmodel::Block& key)
{
    // Write the inactive copy of the slot, wait for its K1, then make it the active copy
    std::vector<uint32_t> words;
    for (unsigned i = 0; i < 4; i++) {
        words.push_back((static_cast<uint32_t>(key[4 * i]) << 24) | (key[4 * i + 1] << 16) | (key[4 * i + 2] << 8) |
                        key[4 * i + 3]);
    }
    host_.burst_write(WINDOW_KEYS + KEY_WORDS + 0x10 * (index & 15), words);
    bool standby = board_.bench.run_until(
        [&] { return (host_.reg_read(WINDOW_KEYS + KEY_STATUS) >> index) & 1; }, 100 * PS_PER_US);
    board_.bench.check(standby, "key " + std::to_string(index) + " derived in its inactive copy");
    host_.reg_write(WINDOW_KEYS + KEY_ACTIVATE, index & 15);
    bool ready = (host_.reg_read(WINDOW_KEYS + KEY_READY) >> index) & 1;
    board_.bench.check(ready, "key " + std::to_string(index) + " active and ready");
    return standby && ready;
}

void GatewayConfig::load_route_table(const gwmodel::RouteTable& table)
{
    // Write every valid word with its data registers and the command in one burst
    auto write = [&](unsigned target, unsigned index, const gwmodel::RouteWord& word) {
        if (!word.valid) return;
        uint64_t low = (static_cast<uint64_t>(word.key) << 33) | word.result;
        uint32_t top = static_cast<uint32_t>(0x80 | ((word.key >> 31) & 0x7F));
        host_.burst_write(WINDOW_ROUTER, {static_cast<uint32_t>(low), static_cast<uint32_t>(low >> 32), top,
                                          (target << 30) | (index & 0x3FF)});
    };
    for (unsigned i = 0; i < table.first.size(); i++) write(0, i, table.first[i]);
    for (unsigned i = 0; i < table.second.size(); i++) write(1, i, table.second[i]);
    for (unsigned i = 0; i < table.overflow.size(); i++) write(2, i, table.overflow[i]);
}

void GatewayConfig::set_flush(uint32_t priority_cycles, uint32_t bulk_cycles)
{
    host_.reg_write(PACKER_PRIORITY_FLUSH, priority_cycles);
    host_.reg_write(PACKER_BULK_FLUSH, bulk_cycles);
}

void GatewayConfig::set_uplink(unsigned uplink, const UplinkConfiguration& configuration)
{
    const gwmodel::MacAddress& d = configuration.destination;
    const gwmodel::MacAddress& s = configuration.source;
    uint32_t base = WINDOW_MAC + (uplink << 16);
    host_.burst_write(base, {(static_cast<uint32_t>(d[0]) << 24) | (d[1] << 16) | (d[2] << 8) | d[3],
                             static_cast<uint32_t>((d[4] << 8) | d[5]),
                             (static_cast<uint32_t>(s[0]) << 24) | (s[1] << 16) | (s[2] << 8) | s[3],
                             static_cast<uint32_t>((s[4] << 8) | s[5]), configuration.ethertype});
}

}  // namespace tb

// Gateway configuration over the host port
#pragma once

#include <vector>

#include "board.h"
#include "gwmodel/aes.h"
#include "gwmodel/routing.h"
#include "gwmodel/schedule.h"
#include "uplink_scoreboard.h"

namespace tb {

// Cluster register offsets
constexpr uint32_t FR_RUN = 0x0000;
constexpr uint32_t FR_STATE = 0x0004;
constexpr uint32_t FR_CORRECTION = 0x0008;
constexpr uint32_t FR_SYNC = 0x000C;
constexpr uint32_t FR_STAGING_DROPS = 0x0010;
constexpr uint32_t FR_TX_DISCARDS = 0x0014;
constexpr uint32_t FR_NULL_FRAMES = 0x0018;
constexpr uint32_t FR_SLOT_MISMATCHES = 0x001C;
constexpr uint32_t FR_FRAME_ERRORS = 0x0020;
constexpr uint32_t FR_PARAMETERS = 0x0100;
constexpr uint32_t FR_TX_SLOT = 0x0200;
constexpr uint32_t FR_STATIC_RECEIVE = 0x0300;
constexpr uint32_t FR_FILTER = 0x0400;
constexpr uint32_t FR_FILTER_FRAME = 0x0404;
constexpr uint32_t BM_CONTROL = 0x1000;
constexpr uint32_t BM_SNAPSHOT_LEAD = 0x1004;
constexpr uint32_t BM_STATUS = 0x1008;
constexpr uint32_t BM_COMMITTED_A = 0x1010;
constexpr uint32_t BM_RING_FULL_A = 0x1018;
constexpr uint32_t BM_PASS_A = 0x1020;
constexpr uint32_t BM_FAIL_A = 0x1028;
constexpr uint32_t BM_FRAMES_STAGED = 0x1030;
constexpr uint32_t BM_TAGS_STAGED = 0x1034;
constexpr uint32_t BM_TAGS_LATE = 0x1038;
constexpr uint32_t BM_SNAPSHOTS_MISSED = 0x103C;
constexpr uint32_t BM_ECC_CORRECTED = 0x1040;
constexpr uint32_t BM_ECC_DOUBLE = 0x1044;
constexpr uint32_t BM_TRACE_RECORDS = 0x104C;

// Message RAM registers, in the message RAM window
constexpr uint32_t MRAM_STATUS = 0x8000;
constexpr uint32_t MRAM_CORRECTED = 0x8004;
constexpr uint32_t MRAM_DETECTED = 0x8008;
constexpr uint32_t MRAM_ABORTED = 0x800C;
constexpr uint32_t MRAM_INJECT_CONTROL = 0x8010;
constexpr uint32_t MRAM_INJECT_BITS = 0x8014;
constexpr uint32_t MRAM_ERROR_ADDRESS = 0x8018;

// Router and packer registers
constexpr uint32_t ROUTER_TABLE_DATA0 = WINDOW_ROUTER + 0x00;
constexpr uint32_t ROUTER_TABLE_COMMAND = WINDOW_ROUTER + 0x0C;
constexpr uint32_t ROUTER_ENTRIES = WINDOW_ROUTER + 0x10;
constexpr uint32_t ROUTER_HITS = WINDOW_ROUTER + 0x14;
constexpr uint32_t ROUTER_MISSES = WINDOW_ROUTER + 0x18;
constexpr uint32_t PACKER_PRIORITY_FLUSH = WINDOW_PACKER + 0x00;
constexpr uint32_t PACKER_BULK_FLUSH = WINDOW_PACKER + 0x04;

// CMAC key window, slot k word w at KEY_WORDS + 0x10 k + 4 w
constexpr uint32_t KEY_WORDS = 0x0000;
constexpr uint32_t KEY_READY = 0x0100;
constexpr uint32_t KEY_ACTIVATE = 0x0104;
constexpr uint32_t KEY_STATUS = 0x0108;
constexpr uint32_t KEY_ACTIVE = 0x010C;

constexpr unsigned POC_NORMAL_ACTIVE = 4;

inline uint32_t cluster_register(unsigned cluster, uint32_t offset)
{
    return WINDOW_CLUSTER + (cluster << 16) + offset;
}

inline uint32_t mram_address(unsigned cluster, uint32_t offset)
{
    return WINDOW_MRAM + (cluster << 16) + offset;
}

struct TransmitSlot {
    uint32_t slot = 0;
    unsigned channels = 3;
    unsigned cycle_base = 0;
    unsigned cycle_mask = 0;
    bool sync = false;
};

struct ReceiveFilter {
    unsigned channel = 0;
    unsigned index = 0;
    uint16_t frame_low = 0;
    uint16_t frame_high = 0;
    uint16_t message_id = 0;
    uint16_t message_mask = 0;
};

// Node parameters of the gateway in one cluster
struct EngineSetup {
    gwmodel::ClusterParameters cluster;
    unsigned tss_bits = 10;
    bool sync_node = true;
    unsigned static_payload_bytes = 8;
    unsigned propagation_ns = 100;
    unsigned rate_correction_out = 0;      // microticks a cycle, 0 for room for 600 ppm
    unsigned cluster_drift_damping = 1;
    std::vector<TransmitSlot> transmit_slots;
    uint64_t static_receive[2] = {0, 0};   // bit s-1 for slot s
    std::vector<ReceiveFilter> filters;
};

// Transmit buffer in the message RAM
struct TransmitBuffer {
    uint32_t frame_id = 0;
    unsigned payload_bytes = 8;
    unsigned cycle_base = 0;
    unsigned cycle_mask = 0;
    unsigned channels = 3;
    bool enable = true;
    bool secured = false;
    bool sync = false;
    bool ppi = false;
    gwmodel::SecocProfile profile;
    unsigned key_index = 0;
    gwmodel::Bytes payload;   // authentic PDU for a secured buffer
};

// Secured receive entry in the message RAM
struct SecuredReceive {
    uint32_t frame_id = 0;
    unsigned channel = 0;
    bool enable = true;
    unsigned key_index = 0;
    gwmodel::SecocProfile profile;
};

class GatewayConfig {
public:
    explicit GatewayConfig(Board& board) : board_(board), host_(board.host) {}

    bool configure_engine(unsigned cluster, const EngineSetup& setup);
    void run_engine(unsigned cluster, bool run);
    unsigned poc_state(unsigned cluster);

    void write_mram(unsigned cluster, uint32_t word, const std::vector<uint64_t>& data);
    uint64_t read_mram(unsigned cluster, uint32_t word, uint8_t expected_status = 0);
    void write_transmit_buffer(unsigned cluster, unsigned buffer, const TransmitBuffer& setup);
    void write_secured_receive(unsigned cluster, unsigned entry, const SecuredReceive& setup);

    bool load_key(unsigned index, const gwmodel::Block& key);
    void load_route_table(const gwmodel::RouteTable& table);
    void set_flush(uint32_t priority_cycles, uint32_t bulk_cycles);
    void set_uplink(unsigned uplink, const UplinkConfiguration& configuration);

private:
    Board& board_;
    HostPort& host_;
};

// Engine parameters derived from the cluster and the gateway's own settings
std::vector<uint32_t> engine_parameter_words(const EngineSetup& setup);

}  // namespace tb

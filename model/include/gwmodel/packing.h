// Uplink containers
#pragma once

#include <array>
#include <string>
#include <vector>

#include "gwmodel/types.h"

namespace gwmodel {

constexpr unsigned CONTAINER_VERSION = 1;
constexpr unsigned CONTAINER_HEADER_BYTES = 4;
constexpr unsigned PRIORITY_PAYLOAD_BYTES = 64;
constexpr unsigned BULK_PAYLOAD_BYTES = 1500;
constexpr unsigned PRIORITY_ALONE_ABOVE = 60;  // entry bytes
constexpr uint16_t DEFAULT_ETHERTYPE = 0x88B5;
constexpr unsigned MAX_CONTAINER_ENTRIES = 255;

// One bus frame as carried in a container. For CAN, id is the 11- or 29-bit ID. For FlexRay, id is the frame ID and
// the payload is the whole frame payload, message ID bytes included. A CAN remote frame carries no payload, and its
// entry header's length field holds remote_dlc.
struct PackEntry {
    unsigned source = 0;
    bool can = false;
    uint32_t id = 0;
    bool ide = false;
    bool fdf = false;
    bool brs = false;
    bool esi = false;
    bool rtr = false;
    uint8_t remote_dlc = 0;
    uint8_t cycle = 0;
    bool message_id_valid = false;
    uint16_t message_id = 0;
    Bytes payload;

    bool long_header() const { return can ? ide : message_id_valid; }
    unsigned header_bytes() const { return long_header() ? 8 : 4; }
    bool remote() const { return can && rtr; }
    unsigned size() const;  // header and payload padded to 4 bytes
};

bool operator==(const PackEntry& left, const PackEntry& right);

Bytes encode_entry(const PackEntry& entry);

struct PackArrival {
    PackEntry entry;
    unsigned uplink = 0;
    bool priority = false;
    uint64_t cycle = 0;  // core cycle in which the packer accepts the first word
};

// Flush times in core cycles as after reset. A flush time of 0 acts as 1.
struct PackerSettings {
    uint32_t priority_flush_cycles = 2750;
    uint32_t bulk_flush_cycles = 50000;
};

enum class CloseReason { timer, full, no_room, alone, ordering };
const char* close_reason_name(CloseReason reason);

struct Container {
    unsigned uplink = 0;
    bool priority = false;
    uint16_t sequence = 0;
    uint64_t bulk_number = 0;  // bulk frames only, 0, 1, 2 and so on per uplink
    uint64_t barrier = 0;      // priority frames only, bulk frames to send before this one
    uint64_t open_cycle = 0;
    uint64_t close_cycle = 0;
    CloseReason reason = CloseReason::timer;
    std::vector<PackEntry> entries;
    Bytes payload;             // container header, entries and, for priority frames, zero padding
};

// Packer of one or both uplinks, fed in arrival order
class Packer {
public:
    explicit Packer(const PackerSettings& settings = {});

    // Containers closed by the timer before or in cycle, then by the arrival itself
    std::vector<Container> arrive(const PackArrival& arrival);

    // Containers whose flush time is at or before cycle
    std::vector<Container> advance_to(uint64_t cycle);

    // Every open container, closed at its flush time
    std::vector<Container> finish();

private:
    struct Open {
        bool active = false;
        uint64_t open_cycle = 0;
        std::vector<PackEntry> entries;
        unsigned used = CONTAINER_HEADER_BYTES;
    };

    struct Uplink {
        Open priority;
        Open bulk;
        uint16_t priority_sequence = 0;
        uint16_t bulk_sequence = 0;
        uint64_t bulk_count = 0;
        std::array<uint64_t, 32> last_bulk_number_plus_one{};
    };

    Container close(unsigned uplink, bool priority, uint64_t cycle, CloseReason reason);
    void expire(unsigned uplink, uint64_t cycle, std::vector<Container>& closed);

    PackerSettings settings_;
    std::array<Uplink, 2> uplinks_;
};

std::vector<Container> pack(const std::vector<PackArrival>& arrivals, const PackerSettings& settings = {});

struct Unpacked {
    bool ok = false;
    std::string error;
    unsigned version = 0;
    bool priority = false;
    uint16_t sequence = 0;
    std::vector<PackEntry> entries;
};

// Trailing zero bytes after the last entry are padding
Unpacked unpack_container(const Bytes& payload);

// Ethernet frame from the destination address to the FCS, padded to 60 bytes before the FCS
using MacAddress = std::array<uint8_t, 6>;
uint32_t ethernet_fcs(const Bytes& bytes);
Bytes uplink_frame(const MacAddress& destination, const MacAddress& source, uint16_t ethertype,
                   const Bytes& container);

}  // namespace gwmodel

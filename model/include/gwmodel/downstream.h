// Downstream unpacking, table and transmit queue words
#pragma once

#include <string>
#include <vector>

#include "gwmodel/packing.h"
#include "gwmodel/routing.h"
#include "gwmodel/schedule.h"

namespace gwmodel {

constexpr unsigned DOWNSTREAM_CAN_CHANNELS = 16;
constexpr unsigned DOWNSTREAM_CAN_CHANNELS_MAX = 17;
constexpr unsigned DOWNSTREAM_CAN_PAYLOAD_MAX = 64;
constexpr unsigned DOWNSTREAM_RELOCATIONS = 500;

// Key bits that each choice array leaves out of its stored word, because its bucket index determines them
constexpr uint64_t DOWNSTREAM_IMPLIED_FIRST = 0x3FF;
constexpr uint64_t DOWNSTREAM_IMPLIED_SECOND = 0xE7F;

// Result byte: [7] FlexRay transmit buffer, [6:5] FlexRay cluster, [4:0] CAN channel or transmit buffer
struct DownstreamTarget {
    bool flexray = false;
    unsigned cluster = 0;
    unsigned target = 0;
};

uint32_t downstream_result(const DownstreamTarget& target);
DownstreamTarget downstream_target(uint32_t result);

// Key of an entry carried by an uplink, whose source field names the destination bus
uint64_t downstream_entry_key(unsigned uplink, const PackEntry& entry);

// Refuses a result whose kind differs from the destination bus of its key, a CAN channel above 16, reserved
// result bits and a table that needs the overflow store, which the downstream table does not have
RouteBuild build_downstream_table(const std::vector<RouteEntry>& entries,
                                  unsigned max_relocations = DOWNSTREAM_RELOCATIONS);

// Text table, one route a line, # starts a comment:
//   can UPLINK BUS ID std|ext CHANNEL
//   fr  UPLINK BUS FRAME_ID MESSAGE_ID|- CLUSTER BUFFER
//   key KEY RESULT
RouteParse parse_downstream_text(const std::string& text);

// Entries of one container whose header the unpacker decodes and looks up, in order. A malformed container keeps
// the entries before the point where it goes wrong. cut_word, when set, is the index of the 32-bit word that a
// receive reset cut. An entry whose header came before the cut is looked up, and complete tells whether all of its
// words came before it too.
// The unpacker does not check the padding bytes inside an entry, and raw keeps each payload padded to 4 bytes as
// received.
struct DownstreamUnpacked {
    std::vector<PackEntry> entries;
    std::vector<bool> complete;
    std::vector<Bytes> raw;
    bool malformed = false;
    std::string error;
};

constexpr size_t NO_CUT = ~size_t{0};
DownstreamUnpacked unpack_downstream(const Bytes& payload, size_t cut_word = NO_CUT);

// Words written to a transmit queue: can_tx_header_t or the FlexRay queue header, then the payload eight bytes a
// word, byte k in bits 8(k mod 8) + 7 down
std::vector<uint64_t> can_queue_words(const PackEntry& entry);
std::vector<uint64_t> flexray_queue_words(const PackEntry& entry, unsigned uplink);
std::vector<uint64_t> queue_payload_words(const Bytes& payload);

struct DownstreamOutcome {
    bool accepted = false;
    DownstreamTarget target;
    std::vector<uint64_t> words;
};

DownstreamOutcome downstream_lookup(const RouteTable& table, unsigned uplink, const PackEntry& entry,
                                    unsigned can_channels = DOWNSTREAM_CAN_CHANNELS);

// Downstream bound of one FlexRay transmit buffer, a token bucket in frames
struct FlexrayBufferBucket {
    double frames_per_second = 0;
    unsigned burst = 0;
};

// Refuses a bucket whose rate exceeds one frame per cycle that the buffer transmits in (its repetition is
// cycle_mask + 1, a power of two) or whose burst exceeds the buffer's queue depth in frames. Returns an empty text
// when the bound holds, or the reason.
std::string check_flexray_buffer_bucket(const ClusterParameters& cluster, unsigned cycle_mask, unsigned queue_depth,
                                        const FlexrayBufferBucket& bucket);

}  // namespace gwmodel

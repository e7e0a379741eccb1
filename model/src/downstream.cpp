// Downstream unpacking, table and transmit queue words

#include "gwmodel/downstream.h"

#include <optional>
#include <sstream>
#include <stdexcept>

namespace gwmodel {

namespace {

uint32_t big_endian_word(const Bytes& bytes, size_t word)
{
    size_t at = 4 * word;
    return uint32_t{bytes[at]} << 24 | uint32_t{bytes[at + 1]} << 16 | uint32_t{bytes[at + 2]} << 8 | bytes[at + 3];
}

uint64_t parse_number(const std::string& text, uint64_t limit, const std::string& what)
{
    size_t used = 0;
    uint64_t value = 0;
    try {
        value = std::stoull(text, &used, 0);
    } catch (const std::exception&) {
        used = 0;
    }
    if (used != text.size() || text.empty() || text[0] == '-')
        throw std::invalid_argument(what + " '" + text + "' is not a number");
    if (value > limit)
        throw std::invalid_argument(what + " " + text + " is larger than " + std::to_string(limit));
    return value;
}

}  // namespace

std::vector<uint64_t> queue_payload_words(const Bytes& payload)
{
    std::vector<uint64_t> words((payload.size() + 7) / 8, 0);
    for (size_t k = 0; k < payload.size(); ++k)
        words[k / 8] |= uint64_t{payload[k]} << (8 * (k % 8));
    return words;
}

uint32_t downstream_result(const DownstreamTarget& target)
{
    if (target.flexray ? (target.cluster > 3 || target.target > 31)
                       : (target.cluster != 0 || target.target >= DOWNSTREAM_CAN_CHANNELS_MAX))
        throw std::invalid_argument("downstream target out of range");
    return uint32_t{target.flexray} << 7 | target.cluster << 5 | target.target;
}

DownstreamTarget downstream_target(uint32_t result)
{
    return DownstreamTarget{bool((result >> 7) & 1), (result >> 5) & 3, result & 31};
}

uint64_t downstream_entry_key(unsigned uplink, const PackEntry& entry)
{
    if (entry.can)
        return downstream_route_key(uplink, entry.source, entry.ide, entry.id);
    uint32_t id = entry.id << 16 | (entry.message_id_valid ? entry.message_id : 0);
    return downstream_route_key(uplink, entry.source, entry.message_id_valid, id);
}

RouteBuild build_downstream_table(const std::vector<RouteEntry>& entries, unsigned max_relocations)
{
    for (size_t n = 0; n < entries.size(); ++n) {
        const RouteEntry& entry = entries[n];
        unsigned bus = (entry.key >> 33) & 31;
        DownstreamTarget target = downstream_target(entry.result);
        std::string problem;
        if (entry.result >> 8)
            problem = "result bits 31:8 must be zero";
        else if (target.flexray != (bus < SOURCE_CAN_FIRST))
            problem = "a FlexRay bus needs a FlexRay transmit buffer and a CAN bus a CAN channel";
        else if (!target.flexray && (target.cluster != 0 || target.target >= DOWNSTREAM_CAN_CHANNELS_MAX))
            problem = "CAN channel " + std::to_string(target.target) + " does not exist";
        if (!problem.empty()) {
            RouteBuild build;
            build.error = "entry " + std::to_string(n + 1) + ": " + problem;
            return build;
        }
    }

    RouteBuild build = build_route_table(entries, max_relocations);
    if (build.ok && build.overflow_used) {
        build.ok = false;
        build.error = std::to_string(build.overflow_used) +
                      " entries found no bucket, and the downstream table has no overflow store";
    }
    return build;
}

RouteParse parse_downstream_text(const std::string& text)
{
    RouteParse parse;
    std::istringstream input(text);
    std::string line;
    unsigned number = 0;
    while (std::getline(input, line)) {
        ++number;
        size_t hash = line.find('#');
        if (hash != std::string::npos)
            line.erase(hash);
        std::istringstream words(line);
        std::vector<std::string> fields;
        for (std::string word; words >> word;)
            fields.push_back(word);
        if (fields.empty())
            continue;

        try {
            RouteEntry entry;
            const std::string& kind = fields[0];
            if (kind == "key") {
                if (fields.size() != 3)
                    throw std::invalid_argument("expected: key KEY RESULT");
                entry.key = parse_number(fields[1], (uint64_t{1} << 38) - 1, "key");
                entry.result = static_cast<uint32_t>(parse_number(fields[2], 0xFF, "result"));
            } else if (kind == "can") {
                if (fields.size() != 6)
                    throw std::invalid_argument("expected: can UPLINK BUS ID std|ext CHANNEL");
                unsigned uplink = static_cast<unsigned>(parse_number(fields[1], 1, "uplink"));
                unsigned bus = static_cast<unsigned>(parse_number(fields[2], 31, "bus"));
                bool ide = fields[4] == "ext";
                if (!ide && fields[4] != "std")
                    throw std::invalid_argument("CAN format '" + fields[4] + "' is not std or ext");
                uint32_t id = static_cast<uint32_t>(parse_number(fields[3], ide ? 0x1FFFFFFF : 0x7FF, "CAN ID"));
                entry.key = downstream_route_key(uplink, bus, ide, id);
                unsigned channel = static_cast<unsigned>(parse_number(fields[5], 31, "CAN channel"));
                entry.result = downstream_result(DownstreamTarget{false, 0, channel});
            } else if (kind == "fr") {
                if (fields.size() != 7)
                    throw std::invalid_argument("expected: fr UPLINK BUS FRAME_ID MESSAGE_ID|- CLUSTER BUFFER");
                unsigned uplink = static_cast<unsigned>(parse_number(fields[1], 1, "uplink"));
                unsigned bus = static_cast<unsigned>(parse_number(fields[2], 31, "bus"));
                uint32_t frame_id = static_cast<uint32_t>(parse_number(fields[3], 2047, "frame ID"));
                bool has_message_id = fields[4] != "-";
                uint32_t message_id =
                    has_message_id ? static_cast<uint32_t>(parse_number(fields[4], 0xFFFF, "message ID")) : 0;
                entry.key = downstream_route_key(uplink, bus, has_message_id, frame_id << 16 | message_id);
                unsigned cluster = static_cast<unsigned>(parse_number(fields[5], 3, "cluster"));
                unsigned buffer = static_cast<unsigned>(parse_number(fields[6], 31, "transmit buffer"));
                entry.result = downstream_result(DownstreamTarget{true, cluster, buffer});
            } else {
                throw std::invalid_argument("line kind '" + kind + "' is not can, fr or key");
            }
            parse.entries.push_back(entry);
        } catch (const std::invalid_argument& error) {
            parse.error = "line " + std::to_string(number) + ": " + error.what();
            return parse;
        }
    }
    parse.ok = true;
    return parse;
}

DownstreamUnpacked unpack_downstream(const Bytes& payload, size_t cut_word)
{
    // Whole 32-bit words of the frame, and the words that the stream carries
    DownstreamUnpacked result;
    size_t whole = payload.size() / 4;
    size_t carried = (payload.size() + 3) / 4;
    Bytes padded = payload;
    padded.resize(4 * carried, 0);
    auto fail = [&](const std::string& error) {
        result.malformed = true;
        if (result.error.empty())
            result.error = error;
    };

    // Keep an entry when its header came before the cut
    auto keep = [&](const PackEntry& entry, size_t header_end, size_t end_word) {
        if (header_end <= cut_word) {
            result.entries.push_back(entry);
            result.complete.push_back(end_word <= cut_word);
            result.raw.emplace_back(padded.begin() + 4 * header_end, padded.begin() + 4 * end_word);
        }
    };

    if (cut_word != NO_CUT)
        fail("frame cut at word " + std::to_string(cut_word));
    if (whole == 0) {
        fail("shorter than the container header");
        return result;
    }

    uint32_t header = big_endian_word(padded, 0);
    if (header >> 28 != CONTAINER_VERSION || ((header >> 24) & 7)) {
        fail("container version or reserved bits");
        return result;
    }
    unsigned count = (header >> 16) & 0xFF;

    size_t position = 1;
    for (unsigned n = 0; n < count; ++n) {
        std::string where = "entry " + std::to_string(n) + ": ";
        if (position >= whole) {
            fail(where + "header past the end");
            return result;
        }

        // Decode the header
        uint32_t first = big_endian_word(padded, position);
        bool long_header = first >> 31;
        if (long_header && position + 2 > whole) {
            fail(where + "long header past the end");
            return result;
        }
        uint32_t second = long_header ? big_endian_word(padded, position + 1) : 0;
        PackEntry entry;
        entry.source = (first >> 26) & 31;
        entry.can = entry.source >= SOURCE_CAN_FIRST;
        unsigned length = long_header ? (first >> 18) & 0xFF : (first >> 7) & 0xFF;
        unsigned flags = long_header ? (first >> 8) & 15 : (first >> 3) & 15;
        bool reserved_ok;
        if (long_header)
            reserved_ok = (first & 0x3F) == 0 && bool((first >> 7) & 1) == entry.can &&
                          bool((first >> 6) & 1) == !entry.can;
        else
            reserved_ok = entry.can ? (first & 7) == 0 : !((first >> 6) & 1);
        if (!reserved_ok) {
            fail(where + "reserved bits or long header without IDE or message ID for its bus");
            return result;
        }
        if (entry.can) {
            entry.fdf = flags & 8;
            entry.brs = flags & 4;
            entry.esi = flags & 2;
            entry.rtr = flags & 1;
            entry.ide = long_header;
            entry.id = long_header ? second & 0x1FFFFFFF : (first >> 15) & 0x7FF;
            entry.cycle = long_header ? (first >> 12) & 0x3F : 0;
        } else {
            entry.cycle = long_header ? (first >> 12) & 0x3F : first & 0x3F;
            entry.message_id_valid = long_header;
            entry.id = long_header ? (second >> 16) & 0x7FF : (first >> 15) & 0x7FF;
            entry.message_id = long_header ? second & 0xFFFF : 0;
        }
        if (entry.can && (entry.rtr ? length > 15 : length > DOWNSTREAM_CAN_PAYLOAD_MAX)) {
            fail(where + "CAN length " + std::to_string(length));
            return result;
        }

        // Take the payload, padded to 4 bytes
        unsigned header_words = long_header ? 2 : 1;
        unsigned words = entry.remote() ? 0 : (length + 3) / 4;
        if (position + header_words + words > whole) {
            fail(where + "payload past the end");
            return result;
        }
        if (entry.remote())
            entry.remote_dlc = static_cast<uint8_t>(length);
        else
            entry.payload.assign(padded.begin() + 4 * (position + header_words),
                                 padded.begin() + 4 * (position + header_words) + length);
        keep(entry, position + header_words, position + header_words + words);
        position += header_words + words;
    }

    // Check that only zero words follow
    for (size_t word = position; word < carried; ++word) {
        if (big_endian_word(padded, word)) {
            fail("nonzero word " + std::to_string(word) + " after the last entry");
            break;
        }
    }
    return result;
}

std::vector<uint64_t> can_queue_words(const PackEntry& entry)
{
    uint64_t length = entry.remote() ? 0 : entry.payload.size();
    uint64_t dlc = entry.remote() ? entry.remote_dlc : 0;
    uint64_t header = dlc << 41 | length << 34 | uint64_t{entry.esi} << 33 | uint64_t{entry.brs} << 32 |
                      uint64_t{entry.fdf} << 31 | uint64_t{entry.rtr} << 30 | uint64_t{entry.ide} << 29 | entry.id;
    std::vector<uint64_t> words{header};
    for (uint64_t word : queue_payload_words(entry.payload))
        words.push_back(word);
    return words;
}

std::vector<uint64_t> flexray_queue_words(const PackEntry& entry, unsigned uplink)
{
    uint64_t header = uint64_t{uplink & 1} << 51 | uint64_t{entry.cycle} << 45 | uint64_t{entry.payload.size()} << 34 |
                      uint64_t{entry.message_id_valid} << 29 | uint64_t{entry.id} << 16 |
                      (entry.message_id_valid ? entry.message_id : 0u);
    std::vector<uint64_t> words{header};
    for (uint64_t word : queue_payload_words(entry.payload))
        words.push_back(word);
    return words;
}

DownstreamOutcome downstream_lookup(const RouteTable& table, unsigned uplink, const PackEntry& entry,
                                    unsigned can_channels)
{
    DownstreamOutcome outcome;
    std::optional<uint32_t> result = table.lookup(downstream_entry_key(uplink, entry));
    if (!result)
        return outcome;
    outcome.target = downstream_target(*result);
    if (outcome.target.flexray == entry.can)
        return outcome;
    if (!outcome.target.flexray && (outcome.target.cluster != 0 || outcome.target.target >= can_channels))
        return outcome;
    outcome.accepted = true;
    outcome.words = entry.can ? can_queue_words(entry) : flexray_queue_words(entry, uplink);
    return outcome;
}

std::string check_flexray_buffer_bucket(const ClusterParameters& cluster, unsigned cycle_mask, unsigned queue_depth,
                                        const FlexrayBufferBucket& bucket)
{
    if (cycle_mask > 63 || (cycle_mask & (cycle_mask + 1)))
        throw std::invalid_argument("cycle mask " + std::to_string(cycle_mask) + " is not a repetition less one");
    double cycle_seconds = double(cluster.cycle) * cluster.macrotick_ns * 1e-9;
    double sends_per_second = 1.0 / (cycle_seconds * (cycle_mask + 1));
    if (bucket.frames_per_second > sends_per_second * (1 + 1e-9))
        return "rate of " + std::to_string(bucket.frames_per_second) + " frames/s exceeds the " +
               std::to_string(sends_per_second) + " frames/s that the buffer sends";
    if (bucket.burst > queue_depth)
        return "burst of " + std::to_string(bucket.burst) + " frames exceeds the queue depth of " +
               std::to_string(queue_depth);
    return "";
}

}  // namespace gwmodel

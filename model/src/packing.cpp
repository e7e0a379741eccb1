// Uplink containers

#include "gwmodel/packing.h"

#include <algorithm>
#include <stdexcept>
#include <string>

namespace gwmodel {

namespace {

unsigned padded(size_t bytes)
{
    return static_cast<unsigned>((bytes + 3) & ~size_t{3});
}

void put_word(Bytes& out, uint64_t value, unsigned bytes)
{
    for (unsigned i = bytes; i > 0; --i)
        out.push_back(static_cast<uint8_t>(value >> (8 * (i - 1))));
}

uint64_t get_word(const Bytes& in, size_t position, unsigned bytes)
{
    uint64_t value = 0;
    for (unsigned i = 0; i < bytes; ++i)
        value = value << 8 | in[position + i];
    return value;
}

bool holds_source(const std::vector<PackEntry>& entries, unsigned source)
{
    for (const PackEntry& entry : entries)
        if (entry.source == source)
            return true;
    return false;
}

}  // namespace

unsigned PackEntry::size() const
{
    return header_bytes() + padded(payload.size());
}

bool operator==(const PackEntry& left, const PackEntry& right)
{
    return left.source == right.source && left.can == right.can && left.id == right.id && left.ide == right.ide &&
           left.fdf == right.fdf && left.brs == right.brs && left.esi == right.esi && left.rtr == right.rtr &&
           left.remote_dlc == right.remote_dlc &&
           left.cycle == right.cycle && left.message_id_valid == right.message_id_valid &&
           left.message_id == right.message_id && left.payload == right.payload;
}

Bytes encode_entry(const PackEntry& entry)
{
    if (entry.source > 31)
        throw std::invalid_argument("source " + std::to_string(entry.source) + " does not fit 5 bits");
    if (entry.payload.size() > 255)
        throw std::invalid_argument("payload of " + std::to_string(entry.payload.size()) + " bytes");
    if (entry.cycle > 63)
        throw std::invalid_argument("cycle count " + std::to_string(entry.cycle) + " does not fit 6 bits");
    if (entry.remote() && (!entry.payload.empty() || entry.remote_dlc > 15))
        throw std::invalid_argument("a remote frame carries no payload and a 4-bit DLC");

    // Give a remote frame's DLC in the length field
    Bytes out;
    uint64_t length = entry.remote() ? entry.remote_dlc : entry.payload.size();
    if (!entry.long_header()) {
        // Build the short header
        if (entry.id > 0x7FF)
            throw std::invalid_argument("ID " + std::to_string(entry.id) + " does not fit a short header");
        uint32_t info = entry.can ? (uint32_t{entry.fdf} << 6 | uint32_t{entry.brs} << 5 | uint32_t{entry.esi} << 4 |
                                     uint32_t{entry.rtr} << 3)
                                  : entry.cycle;
        put_word(out, uint64_t{entry.source} << 26 | uint64_t{entry.id} << 15 | length << 7 | info, 4);
    } else {
        // Build the long header
        uint32_t id = 0;
        if (entry.can) {
            if (entry.id > 0x1FFFFFFF)
                throw std::invalid_argument("CAN ID " + std::to_string(entry.id) + " does not fit 29 bits");
            id = entry.id;
        } else {
            if (entry.id > 0x7FF)
                throw std::invalid_argument("frame ID " + std::to_string(entry.id) + " does not fit 11 bits");
            id = entry.id << 16 | entry.message_id;
        }
        uint64_t cycle = entry.can ? 0 : entry.cycle;
        uint64_t header = uint64_t{1} << 63 | uint64_t{entry.source} << 58 | length << 50 | cycle << 44 |
                          uint64_t{entry.fdf} << 43 | uint64_t{entry.brs} << 42 | uint64_t{entry.esi} << 41 |
                          uint64_t{entry.rtr} << 40 | uint64_t{entry.can && entry.ide} << 39 |
                          uint64_t{!entry.can && entry.message_id_valid} << 38 | id;
        put_word(out, header, 8);
    }

    // Pad the payload to 4 bytes
    out.insert(out.end(), entry.payload.begin(), entry.payload.end());
    out.resize(padded(out.size()), 0);
    return out;
}

const char* close_reason_name(CloseReason reason)
{
    switch (reason) {
    case CloseReason::timer:
        return "timer";
    case CloseReason::full:
        return "full";
    case CloseReason::no_room:
        return "no_room";
    case CloseReason::alone:
        return "alone";
    case CloseReason::ordering:
        return "ordering";
    }
    return "unknown";
}

Packer::Packer(const PackerSettings& settings) : settings_(settings) {}

Container Packer::close(unsigned uplink, bool priority, uint64_t cycle, CloseReason reason)
{
    Uplink& state = uplinks_[uplink];
    Open& open = priority ? state.priority : state.bulk;

    Container container;
    container.uplink = uplink;
    container.priority = priority;
    container.open_cycle = open.open_cycle;
    container.close_cycle = cycle;
    container.reason = reason;
    container.entries = open.entries;

    // Number the frame and note the sources that a later priority frame must wait for
    if (priority) {
        container.sequence = state.priority_sequence++;
        for (const PackEntry& entry : container.entries)
            container.barrier = std::max(container.barrier, state.last_bulk_number_plus_one[entry.source & 31]);
    } else {
        container.sequence = state.bulk_sequence++;
        container.bulk_number = state.bulk_count++;
        for (const PackEntry& entry : container.entries)
            state.last_bulk_number_plus_one[entry.source & 31] = container.bulk_number + 1;
    }

    // Write header and entries, and pad a priority frame to 64 bytes unless it goes alone
    put_word(container.payload,
             uint64_t{CONTAINER_VERSION} << 28 | uint64_t{priority} << 27 | uint64_t{container.entries.size()} << 16 |
                 container.sequence,
             4);
    for (const PackEntry& entry : container.entries) {
        Bytes bytes = encode_entry(entry);
        container.payload.insert(container.payload.end(), bytes.begin(), bytes.end());
    }
    if (priority && reason != CloseReason::alone)
        container.payload.resize(PRIORITY_PAYLOAD_BYTES, 0);

    open = Open{};
    return container;
}

void Packer::expire(unsigned uplink, uint64_t cycle, std::vector<Container>& closed)
{
    Uplink& state = uplinks_[uplink];
    uint64_t priority_deadline = state.priority.open_cycle + std::max(settings_.priority_flush_cycles, 1u);
    uint64_t bulk_deadline = state.bulk.open_cycle + std::max(settings_.bulk_flush_cycles, 1u);
    bool priority_due = state.priority.active && priority_deadline <= cycle;
    bool bulk_due = state.bulk.active && bulk_deadline <= cycle;

    // Close in deadline order, the priority container first on a tie
    if (bulk_due && (!priority_due || bulk_deadline < priority_deadline)) {
        closed.push_back(close(uplink, false, bulk_deadline, CloseReason::timer));
        bulk_due = false;
    }
    if (priority_due)
        closed.push_back(close(uplink, true, priority_deadline, CloseReason::timer));
    if (bulk_due)
        closed.push_back(close(uplink, false, bulk_deadline, CloseReason::timer));
}

std::vector<Container> Packer::advance_to(uint64_t cycle)
{
    std::vector<Container> closed;
    for (unsigned uplink = 0; uplink < 2; ++uplink)
        expire(uplink, cycle, closed);
    std::stable_sort(closed.begin(), closed.end(), [](const Container& left, const Container& right) {
        return left.close_cycle < right.close_cycle;
    });
    return closed;
}

std::vector<Container> Packer::finish()
{
    return advance_to(UINT64_MAX);
}

std::vector<Container> Packer::arrive(const PackArrival& arrival)
{
    if (arrival.uplink > 1)
        throw std::invalid_argument("uplink " + std::to_string(arrival.uplink) + " does not exist");
    std::vector<Container> closed = advance_to(arrival.cycle);

    unsigned uplink = arrival.uplink;
    Uplink& state = uplinks_[uplink];
    const PackEntry& entry = arrival.entry;
    unsigned size = entry.size();
    uint64_t cycle = arrival.cycle;

    Open& own = arrival.priority ? state.priority : state.bulk;
    Open& other = arrival.priority ? state.bulk : state.priority;
    unsigned limit = arrival.priority ? PRIORITY_PAYLOAD_BYTES : BULK_PAYLOAD_BYTES;

    // Keep the order of one source across the two classes
    if (other.active && holds_source(other.entries, entry.source))
        closed.push_back(close(uplink, !arrival.priority, cycle, CloseReason::ordering));

    // Send a large priority entry alone
    if (arrival.priority && size > PRIORITY_ALONE_ABOVE) {
        if (own.active)
            closed.push_back(close(uplink, true, cycle, CloseReason::no_room));
        own.active = true;
        own.open_cycle = cycle;
        own.entries.push_back(entry);
        own.used = CONTAINER_HEADER_BYTES + size;
        closed.push_back(close(uplink, true, cycle, CloseReason::alone));
        return closed;
    }

    // Add the entry, opening a new container when it does not fit
    if (own.active && own.used + size > limit)
        closed.push_back(close(uplink, arrival.priority, cycle, CloseReason::no_room));
    if (!own.active) {
        own.active = true;
        own.open_cycle = cycle;
    }
    own.entries.push_back(entry);
    own.used += size;
    if (own.used == limit || own.entries.size() == MAX_CONTAINER_ENTRIES)
        closed.push_back(close(uplink, arrival.priority, cycle, CloseReason::full));
    return closed;
}

std::vector<Container> pack(const std::vector<PackArrival>& arrivals, const PackerSettings& settings)
{
    Packer packer(settings);
    std::vector<Container> containers;
    uint64_t last_cycle = 0;
    for (const PackArrival& arrival : arrivals) {
        if (arrival.cycle < last_cycle)
            throw std::invalid_argument("arrivals must come in cycle order");
        last_cycle = arrival.cycle;
        std::vector<Container> closed = packer.arrive(arrival);
        containers.insert(containers.end(), closed.begin(), closed.end());
    }
    std::vector<Container> rest = packer.finish();
    containers.insert(containers.end(), rest.begin(), rest.end());
    return containers;
}

Unpacked unpack_container(const Bytes& payload)
{
    Unpacked result;
    if (payload.size() < CONTAINER_HEADER_BYTES) {
        result.error = "shorter than the container header";
        return result;
    }
    uint32_t header = static_cast<uint32_t>(get_word(payload, 0, 4));
    result.version = header >> 28;
    result.priority = (header >> 27) & 1;
    unsigned count = (header >> 16) & 0xFF;
    result.sequence = static_cast<uint16_t>(header);
    if (result.version != CONTAINER_VERSION) {
        result.error = "container version " + std::to_string(result.version);
        return result;
    }
    if ((header >> 24) & 7) {
        result.error = "reserved container header bits set";
        return result;
    }

    size_t position = CONTAINER_HEADER_BYTES;
    for (unsigned n = 0; n < count; ++n) {
        std::string where = "entry " + std::to_string(n) + ": ";
        if (position + 4 > payload.size()) {
            result.error = where + "header past the end";
            return result;
        }

        // Decode the entry header
        PackEntry entry;
        unsigned length = 0;
        if (!(payload[position] & 0x80)) {
            uint32_t word = static_cast<uint32_t>(get_word(payload, position, 4));
            entry.source = (word >> 26) & 31;
            entry.id = (word >> 15) & 0x7FF;
            length = (word >> 7) & 0xFF;
            entry.can = entry.source >= SOURCE_CAN_FIRST;
            if (entry.can) {
                entry.fdf = (word >> 6) & 1;
                entry.brs = (word >> 5) & 1;
                entry.esi = (word >> 4) & 1;
                entry.rtr = (word >> 3) & 1;
                if (word & 7) {
                    result.error = where + "reserved info bits set";
                    return result;
                }
            } else {
                entry.cycle = word & 0x3F;
                if (word & 0x40) {
                    result.error = where + "reserved info bit set";
                    return result;
                }
            }
            position += 4;
        } else {
            if (position + 8 > payload.size()) {
                result.error = where + "long header past the end";
                return result;
            }
            uint64_t word = get_word(payload, position, 8);
            entry.source = (word >> 58) & 31;
            length = (word >> 50) & 0xFF;
            entry.cycle = (word >> 44) & 0x3F;
            entry.fdf = (word >> 43) & 1;
            entry.brs = (word >> 42) & 1;
            entry.esi = (word >> 41) & 1;
            entry.rtr = (word >> 40) & 1;
            entry.ide = (word >> 39) & 1;
            entry.message_id_valid = (word >> 38) & 1;
            uint32_t id = static_cast<uint32_t>(word);
            entry.can = entry.source >= SOURCE_CAN_FIRST;
            if ((word >> 32) & 0x3F) {
                result.error = where + "reserved long header bits set";
                return result;
            }
            if (entry.can != entry.ide || entry.can == entry.message_id_valid) {
                result.error = where + "long header without IDE or message ID for its source";
                return result;
            }
            if (entry.can) {
                entry.id = id & 0x1FFFFFFF;
            } else {
                entry.id = (id >> 16) & 0x7FF;
                entry.message_id = static_cast<uint16_t>(id);
            }
            position += 8;
        }

        // Take a remote frame's DLC from the length field, with no payload after it
        if (entry.can && entry.rtr) {
            if (length > 15) {
                result.error = where + "remote frame DLC " + std::to_string(length);
                return result;
            }
            entry.remote_dlc = static_cast<uint8_t>(length);
            length = 0;
        }

        // Copy the payload
        if (position + padded(length) > payload.size()) {
            result.error = where + "payload past the end";
            return result;
        }
        entry.payload.assign(payload.begin() + position, payload.begin() + position + length);
        position += padded(length);
        result.entries.push_back(entry);
    }

    // Check that only zero padding follows
    for (size_t i = position; i < payload.size(); ++i) {
        if (payload[i]) {
            result.error = "nonzero byte after the last entry at offset " + std::to_string(i);
            return result;
        }
    }
    result.ok = true;
    return result;
}

uint32_t ethernet_fcs(const Bytes& bytes)
{
    uint32_t crc = 0xFFFFFFFFu;
    for (uint8_t b : bytes) {
        crc ^= b;
        for (int i = 0; i < 8; ++i)
            crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0);
    }
    return ~crc;
}

Bytes uplink_frame(const MacAddress& destination, const MacAddress& source, uint16_t ethertype,
                   const Bytes& container)
{
    Bytes frame(destination.begin(), destination.end());
    frame.insert(frame.end(), source.begin(), source.end());
    put_word(frame, ethertype, 2);
    frame.insert(frame.end(), container.begin(), container.end());
    if (frame.size() < 60)
        frame.resize(60, 0);

    // Append the FCS, least significant byte first
    uint32_t fcs = ethernet_fcs(frame);
    for (int i = 0; i < 4; ++i)
        frame.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
    return frame;
}

}  // namespace gwmodel

// Downstream unpacking and table tests

#include <set>

#include "check.h"
#include "gwmodel/downstream.h"

using namespace gwmodel;
using gwtest::check;
using gwtest::check_equal;

namespace {

PackEntry can_entry(unsigned bus, uint32_t id, bool ide, size_t bytes)
{
    PackEntry entry;
    entry.can = true;
    entry.source = bus;
    entry.id = id;
    entry.ide = ide;
    entry.fdf = bytes > 8;
    entry.payload.assign(bytes, 0);
    for (size_t k = 0; k < bytes; ++k)
        entry.payload[k] = static_cast<uint8_t>(0x10 + k);
    return entry;
}

PackEntry flexray_entry(unsigned bus, uint16_t frame_id, bool message_id, size_t bytes)
{
    PackEntry entry;
    entry.source = bus;
    entry.id = frame_id;
    entry.cycle = 17;
    entry.message_id_valid = message_id;
    entry.message_id = message_id ? 0xBEEF : 0;
    entry.payload.assign(bytes, 0xA5);
    return entry;
}

Bytes container(const std::vector<PackEntry>& entries)
{
    Bytes payload{0x10, static_cast<uint8_t>(entries.size()), 0x00, 0x07};
    for (const PackEntry& entry : entries) {
        Bytes encoded = encode_entry(entry);
        payload.insert(payload.end(), encoded.begin(), encoded.end());
    }
    if (payload.size() < 46)
        payload.resize(46, 0);
    return payload;
}

void well_formed()
{
    // Agree with the upstream unpacker on containers that it accepts
    gwtest::Random random(21);
    for (unsigned n = 0; n < 200; ++n) {
        std::vector<PackEntry> entries;
        unsigned count = 1 + random.below(12);
        for (unsigned e = 0; e < count; ++e) {
            if (random.below(2))
                entries.push_back(can_entry(8 + random.below(16), random.below(0x800), random.below(2), random.below(65)));
            else
                entries.push_back(flexray_entry(random.below(8), random.below(2048), random.below(2),
                                                2 * random.below(60)));
            if (entries.back().ide)
                entries.back().id = random.below(1u << 29);
        }
        Bytes payload = container(entries);
        DownstreamUnpacked down = unpack_downstream(payload);
        Unpacked up = unpack_container(payload);
        check(up.ok && !down.malformed, "random container " + std::to_string(n) + " well formed");
        check(down.entries == up.entries, "random container " + std::to_string(n) + " entries as upstream");
        check(down.complete == std::vector<bool>(count, true), "every entry complete without a cut");
    }
}

void malformed()
{
    std::vector<PackEntry> three{can_entry(9, 0x123, false, 3), flexray_entry(2, 77, true, 10),
                                 can_entry(12, 0x1ABCDEF, true, 64)};

    // A reserved bit in the third header keeps the first two entries
    Bytes payload = container(three);
    payload[4 + 8 + 20 + 3] |= 0x01;
    DownstreamUnpacked result = unpack_downstream(payload);
    check(result.malformed, "reserved long header bit is malformed");
    check_equal(result.entries.size(), 2, "entries before the reserved bit kept");

    // A count one too large runs past the end of the frame
    payload = container(three);
    payload[1] = 4;
    result = unpack_downstream(payload);
    check(result.malformed, "count past the entries is malformed");
    check_equal(result.entries.size(), 3, "all three entries kept");

    // A CAN entry of 65 bytes is longer than any CAN-FD frame
    std::vector<PackEntry> too_long{can_entry(9, 0x10, false, 8), can_entry(9, 0x11, false, 65)};
    result = unpack_downstream(container(too_long));
    check(result.malformed, "65-byte CAN entry is malformed");
    check_equal(result.entries.size(), 1, "entry before it kept");

    // A nonzero word after the last entry keeps every entry
    payload = container(three);
    payload.push_back(0);
    payload.push_back(1);
    payload.push_back(0);
    payload.push_back(0);
    result = unpack_downstream(payload);
    check(result.malformed, "nonzero trailing word is malformed");
    check_equal(result.entries.size(), 3, "entries before the trailing word kept");

    // A version other than 1 keeps nothing
    payload = container(three);
    payload[0] = 0x20;
    result = unpack_downstream(payload);
    check(result.malformed && result.entries.empty(), "version 2 container dropped whole");

    // A cut in the payload of the second entry: the first is complete, the second looked up but incomplete
    payload = container(three);
    result = unpack_downstream(payload, 5);
    check(result.malformed, "cut container is malformed");
    check_equal(result.entries.size(), 2, "entries whose header came before the cut");
    check(result.complete.size() == 2 && result.complete[0] && !result.complete[1], "only the first is complete");

    // A cut in the second word of a long header leaves that entry out
    result = unpack_downstream(payload, 3);
    check_equal(result.entries.size(), 1, "long header cut before its second word is not looked up");
}

void queue_words()
{
    // CAN: DLC 0, length 3, FDF 0, ID 0x123, payload bytes from the low end of the word
    PackEntry entry = can_entry(9, 0x123, false, 3);
    std::vector<uint64_t> words = can_queue_words(entry);
    check_equal(words.size(), 2, "CAN header and one payload word");
    check_equal(words[0], uint64_t{3} << 34 | 0x123, "CAN header word");
    check_equal(words[1], 0x121110, "CAN payload word");

    // CAN remote frame with DLC 5 and a 29-bit ID
    PackEntry remote = can_entry(10, 0x1ABCDEF, true, 0);
    remote.rtr = true;
    remote.remote_dlc = 5;
    words = can_queue_words(remote);
    check_equal(words.size(), 1, "remote frame is its header alone");
    check_equal(words[0], uint64_t{5} << 41 | uint64_t{1} << 30 | uint64_t{1} << 29 | 0x1ABCDEF,
                "CAN remote header word");

    // FlexRay with a message ID on uplink 1
    PackEntry flexray = flexray_entry(3, 0x155, true, 10);
    words = flexray_queue_words(flexray, 1);
    check_equal(words.size(), 3, "FlexRay header and two payload words");
    check_equal(words[0], uint64_t{1} << 51 | uint64_t{17} << 45 | uint64_t{10} << 34 | uint64_t{1} << 29 |
                              uint64_t{0x155} << 16 | 0xBEEF,
                "FlexRay queue header word");
    check_equal(words[2], 0xA5A5, "last FlexRay payload word zero above the payload");
}

void table()
{
    // The implied key bits of each array are fixed by the bucket index: with every other bit held, the 1024
    // values of the implied bits land in 1024 different buckets
    gwtest::Random random(5);
    for (unsigned array = 0; array < 2; ++array) {
        uint64_t implied = array ? DOWNSTREAM_IMPLIED_SECOND : DOWNSTREAM_IMPLIED_FIRST;
        std::vector<unsigned> positions;
        for (unsigned i = 0; i < 38; ++i)
            if ((implied >> i) & 1)
                positions.push_back(i);
        check_equal(positions.size(), 10, "ten implied bits");
        for (unsigned trial = 0; trial < 4; ++trial) {
            uint64_t base = random.below(uint64_t{1} << 38) & ~implied;
            std::set<unsigned> buckets;
            for (unsigned value = 0; value < 1024; ++value) {
                uint64_t key = base;
                for (unsigned b = 0; b < 10; ++b)
                    if ((value >> b) & 1)
                        key |= uint64_t{1} << positions[b];
                buckets.insert(array ? route_hash2(key) : route_hash1(key));
            }
            check_equal(buckets.size(), 1024, "implied bits of array " + std::to_string(array) + " determined");
        }
    }

    // Kind, channel and reserved bits are checked
    uint64_t can_key = downstream_route_key(0, 9, false, 0x123);
    uint64_t flexray_key = downstream_route_key(1, 2, true, 77u << 16 | 0xBEEF);
    uint32_t to_can = downstream_result(DownstreamTarget{false, 0, 4});
    uint32_t to_flexray = downstream_result(DownstreamTarget{true, 2, 31});
    check(build_downstream_table({{can_key, to_can}, {flexray_key, to_flexray}}).ok, "good table builds");
    check(!build_downstream_table({{can_key, to_flexray}}).ok, "CAN bus to a FlexRay buffer refused");
    check(!build_downstream_table({{flexray_key, to_can}}).ok, "FlexRay bus to a CAN channel refused");
    check(!build_downstream_table({{can_key, 17}}).ok, "CAN channel 17 refused");
    check(!build_downstream_table({{can_key, to_can | 0x100}}).ok, "reserved result bit refused");

    // Lookups name the destination, and a key of the other uplink misses
    RouteBuild build = build_downstream_table({{can_key, to_can}, {flexray_key, to_flexray}});
    DownstreamOutcome hit = downstream_lookup(build.table, 0, can_entry(9, 0x123, false, 2));
    check(hit.accepted && !hit.target.flexray && hit.target.target == 4, "CAN entry reaches channel 4");
    check(!downstream_lookup(build.table, 1, can_entry(9, 0x123, false, 2)).accepted, "other uplink misses");
    DownstreamOutcome flexray = downstream_lookup(build.table, 1, flexray_entry(2, 77, true, 4));
    check(flexray.accepted && flexray.target.cluster == 2 && flexray.target.target == 31,
          "FlexRay entry reaches cluster 2 buffer 31");
    check(!downstream_lookup(build.table, 0, can_entry(9, 0x123, false, 2), 4).accepted,
          "CAN channel beyond the channel count misses");

    // 900 random routes fit without the overflow store
    std::vector<RouteEntry> many;
    std::set<uint64_t> keys;
    while (many.size() < 900) {
        uint64_t key = downstream_route_key(random.below(2), 8 + random.below(16), true, random.below(1u << 29));
        if (keys.insert(key).second)
            many.push_back({key, downstream_result(DownstreamTarget{false, 0, unsigned(random.below(16))})});
    }
    RouteBuild big = build_downstream_table(many);
    check(big.ok, "900 routes placed in the two arrays: " + big.error);

    // Text routes
    RouteParse parse = parse_downstream_text("can 0 9 0x123 std 4\nfr 1 2 77 0xBEEF 2 31 # comment\n");
    check(parse.ok && parse.entries.size() == 2, "two text routes");
    if (parse.ok && parse.entries.size() == 2) {
        check_equal(parse.entries[0].key, can_key, "CAN text route key");
        check_equal(parse.entries[1].result, to_flexray, "FlexRay text route result");
    }
    check(!parse_downstream_text("can 2 9 0x123 std 4\n").ok, "uplink 2 refused");
}

void buffer_bound()
{
    // The buffer of static slot 12 sends one frame in every 5 ms cycle, 200 frames a second
    ClusterParameters cluster = tightest_schedule();
    check(check_flexray_buffer_bucket(cluster, 0, 4, {200, 4}).empty(), "one frame a cycle with a burst of 4 holds");
    check(!check_flexray_buffer_bucket(cluster, 0, 4, {10400, 4}).empty(),
          "a tenth of the bus rate, 52 frames a cycle, is refused");
    check(!check_flexray_buffer_bucket(cluster, 0, 4, {200, 5}).empty(), "a burst above the queue depth is refused");
    check(check_flexray_buffer_bucket(cluster, 3, 2, {50, 2}).empty(), "every fourth cycle allows 50 frames a second");
    check(!check_flexray_buffer_bucket(cluster, 3, 2, {51, 2}).empty(), "51 frames a second are too many then");
}

}  // namespace

void test_downstream()
{
    well_formed();
    malformed();
    queue_words();
    table();
    buffer_bound();
}

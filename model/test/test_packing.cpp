// Packing tests

#include <map>

#include "check.h"
#include "gwmodel/packing.h"

using namespace gwmodel;
using gwtest::check;
using gwtest::check_equal;

namespace {

PackEntry flexray_entry(unsigned source, uint32_t frame_id, uint8_t cycle, size_t bytes, uint8_t fill = 0x11)
{
    PackEntry entry;
    entry.source = source;
    entry.id = frame_id;
    entry.cycle = cycle;
    entry.payload = Bytes(bytes, fill);
    return entry;
}

PackEntry can_entry(unsigned source, uint32_t id, bool ide, size_t bytes, uint8_t fill = 0x22)
{
    PackEntry entry;
    entry.source = source;
    entry.can = true;
    entry.id = id;
    entry.ide = ide;
    entry.fdf = bytes > 8;
    entry.payload = Bytes(bytes, fill);
    return entry;
}

PackArrival arrive(const PackEntry& entry, bool priority, uint64_t cycle, unsigned uplink = 0)
{
    return PackArrival{entry, uplink, priority, cycle};
}

// Send order with priority frames as early as their barrier allows
std::vector<const Container*> send_order(const std::vector<Container>& containers, unsigned uplink)
{
    std::vector<const Container*> order;
    std::vector<const Container*> bulk;
    size_t bulk_sent = 0;
    for (const Container& container : containers) {
        if (container.uplink != uplink)
            continue;
        if (!container.priority) {
            bulk.push_back(&container);
            continue;
        }
        while (bulk_sent < container.barrier)
            order.push_back(bulk[bulk_sent++]);
        order.push_back(&container);
    }
    while (bulk_sent < bulk.size())
        order.push_back(bulk[bulk_sent++]);
    return order;
}

}  // namespace

void test_packing()
{
    // Entry headers worked out by hand
    check_equal(encode_entry(flexray_entry(3, 0x155, 9, 8, 0x01)), from_hex("0caa8409 0101010101010101"),
                "short FlexRay header: source 3, frame 0x155, 8 bytes, cycle 9");
    PackEntry fd = can_entry(8, 0x123, false, 12, 0xAB);
    fd.brs = true;
    check_equal(encode_entry(fd), from_hex("20918660 abababababababababababab"),
                "short CAN-FD header: source 8, ID 0x123, 12 bytes, FDF and BRS");
    check_equal(encode_entry(can_entry(9, 0x1ABCDEF, true, 8, 0x33)),
                from_hex("a420008001abcdef 3333333333333333"), "long CAN header: source 9, 29-bit ID, 8 bytes");
    PackEntry remote = can_entry(12, 0x123, false, 0);
    remote.rtr = true;
    remote.remote_dlc = 5;
    check_equal(encode_entry(remote), from_hex("30918288"),
                "short CAN remote header: source 12, ID 0x123, DLC 5 in the length field, RTR, no payload");
    check_equal(remote.size(), 4, "a remote entry is its header");
    PackEntry long_remote = can_entry(9, 0x1ABCDEF, true, 0);
    long_remote.rtr = true;
    long_remote.remote_dlc = 8;
    check_equal(encode_entry(long_remote), from_hex("a420018001abcdef"),
                "long CAN remote header: source 9, 29-bit ID, DLC 8 in the length field, RTR");
    PackEntry remote_with_data = remote;
    remote_with_data.payload = from_hex("00");
    bool refused = false;
    try {
        encode_entry(remote_with_data);
    } catch (const std::invalid_argument&) {
        refused = true;
    }
    check(refused, "a remote entry with a payload is refused");

    // Remote entries read back with their DLC, and a DLC above 15 is refused
    Unpacked remote_read = unpack_container(from_hex("10020000 30918288 a420018001abcdef"));
    check(remote_read.ok && remote_read.entries.size() == 2 && remote_read.entries[0] == remote &&
              remote_read.entries[1] == long_remote,
          "two remote entries unpack with DLC 5 and 8 and no payload: " + remote_read.error);
    Unpacked remote_bad = unpack_container(from_hex("10010000 30918808"));
    check(!remote_bad.ok && remote_bad.error.find("remote frame DLC 16") != std::string::npos,
          "remote entry with 16 in the length field refused");

    PackEntry dynamic = flexray_entry(2, 100, 63, 2, 0x44);
    dynamic.message_id_valid = true;
    dynamic.message_id = 0xBEEF;
    check_equal(encode_entry(dynamic), from_hex("880bf0400064beef 44440000"),
                "long FlexRay header with message ID 0xBEEF, padded payload");

    PackerSettings settings{2750, 2750};

    // Five short 8-byte frames fill a priority frame exactly
    std::vector<PackArrival> arrivals;
    for (unsigned i = 0; i < 5; ++i)
        arrivals.push_back(arrive(flexray_entry(0, 10 + i, 1, 8), true, 100 + 10 * i));
    std::vector<Container> out = pack(arrivals, settings);
    check(out.size() == 1 && out[0].entries.size() == 5 && out[0].reason == CloseReason::full &&
              out[0].close_cycle == 140 && out[0].payload.size() == 64,
          "five short 8-byte frames fill a 64-byte priority payload");
    check_equal(Bytes(out[0].payload.begin(), out[0].payload.begin() + 4), from_hex("18050000"),
                "container header: version 1, priority, 5 entries, sequence 0");

    // Three long 8-byte frames fit and a fourth opens a new container
    arrivals.clear();
    for (unsigned i = 0; i < 4; ++i)
        arrivals.push_back(arrive(can_entry(9, 0x1000000 + i, true, 8), true, 200 + i));
    out = pack(arrivals, settings);
    check(out.size() == 2 && out[0].entries.size() == 3 && out[0].reason == CloseReason::no_room &&
              out[0].close_cycle == 203 && out[1].entries.size() == 1 && out[1].reason == CloseReason::timer &&
              out[1].close_cycle == 203 + 2750 && out[1].sequence == 1,
          "three long 8-byte frames fit, the fourth waits for the timer");

    // Flush timer: an entry in the closing cycle joins a new container
    out = pack({arrive(flexray_entry(0, 1, 0, 8), true, 1000), arrive(flexray_entry(0, 2, 0, 8), true, 3749),
                arrive(flexray_entry(0, 3, 0, 8), true, 3750)},
               settings);
    check(out.size() == 2 && out[0].entries.size() == 2 && out[0].close_cycle == 3750 &&
              out[0].reason == CloseReason::timer && out[1].open_cycle == 3750,
          "container opened at 1000 closes at 3750 and the entry of cycle 3750 starts the next");

    // Design review DR-3: bulk 0x200 at 10 us, then priority 0x080 at 20 us from source 8
    out = pack({arrive(can_entry(8, 0x200, false, 8), false, 500), arrive(can_entry(8, 0x080, false, 8), true, 1000)},
               settings);
    check(out.size() == 2 && !out[0].priority && out[0].reason == CloseReason::ordering && out[0].close_cycle == 1000 &&
              out[0].bulk_number == 0 && out[1].priority && out[1].barrier == 1,
          "priority entry closes the bulk container of its source and waits for it");

    out = pack({arrive(can_entry(8, 0x200, false, 8), false, 500), arrive(can_entry(9, 0x080, false, 8), true, 1000)},
               settings);
    check(out.size() == 2 && !out[0].priority && out[0].reason == CloseReason::timer && out[0].close_cycle == 3250 &&
              out[1].priority && out[1].barrier == 0 && out[1].close_cycle == 3750,
          "another source's bulk entry neither closes nor delays the priority frame");

    out = pack({arrive(can_entry(8, 0x080, false, 8), true, 500), arrive(can_entry(8, 0x200, false, 8), false, 1000)},
               settings);
    check(out.size() == 2 && out[0].priority && out[0].reason == CloseReason::ordering && out[0].close_cycle == 1000,
          "bulk entry closes the priority container of its source");

    // Design review DR-6: a 64-byte CAN-FD priority frame is sent alone
    out = pack({arrive(can_entry(10, 0x10, false, 8), true, 10), arrive(can_entry(11, 0x11, false, 64), true, 20)},
               settings);
    check(out.size() == 2 && out[0].reason == CloseReason::no_room && out[0].payload.size() == 64 &&
              out[1].reason == CloseReason::alone && out[1].payload.size() == 4 + 68 && out[1].close_cycle == 20,
          "68-byte entry closes the open priority container and goes alone in 72 bytes");

    // Bulk frames fill up to 1500 bytes
    arrivals.clear();
    for (unsigned i = 0; i < 125; ++i)
        arrivals.push_back(arrive(can_entry(12, i, false, 8), false, 10 + i));
    out = pack(arrivals, settings);
    check(out.size() == 2 && out[0].entries.size() == 124 && out[0].payload.size() == 1492 &&
              out[0].reason == CloseReason::no_room && out[1].entries.size() == 1 && out[1].sequence == 1,
          "124 entries of 12 bytes fill a bulk frame and the 125th opens the next");

    // Entry count stops at 255
    arrivals.clear();
    for (unsigned i = 0; i < 256; ++i)
        arrivals.push_back(arrive(can_entry(12, i & 0x7FF, false, 0), false, 10 + i));
    out = pack(arrivals, settings);
    check(out.size() == 2 && out[0].entries.size() == 255 && out[0].reason == CloseReason::full,
          "a bulk container closes at 255 entries");

    // A flush time of 0 acts as 1
    out = pack({arrive(flexray_entry(0, 1, 0, 8), true, 40), arrive(flexray_entry(0, 2, 0, 8), true, 41)},
               PackerSettings{0, 0});
    check(out.size() == 2 && out[0].close_cycle == 41 && out[0].entries.size() == 1 && out[1].close_cycle == 42,
          "flush time 0 closes one cycle after the first entry");

    // Uplinks and classes count separately
    out = pack({arrive(can_entry(8, 1, false, 8), true, 1, 0), arrive(can_entry(8, 2, false, 8), true, 2, 1),
                arrive(can_entry(9, 3, false, 8), false, 3, 1)},
               settings);
    check(out.size() == 3 && out[0].sequence == 0 && out[1].sequence == 0 && out[2].sequence == 0,
          "sequence numbers per uplink and class");

    // Random traffic: unpack every container and keep the order of each source
    gwtest::Random random(7);
    arrivals.clear();
    uint64_t cycle = 0;
    for (uint32_t n = 0; n < 3000; ++n) {
        cycle += random.below(400);
        unsigned source = static_cast<unsigned>(random.below(25));
        unsigned uplink = static_cast<unsigned>(random.below(2));
        PackEntry entry;
        if (source < 8) {
            entry = flexray_entry(source, 1 + static_cast<uint32_t>(random.below(2047)),
                                  static_cast<uint8_t>(random.below(64)), 2 * random.below(random.below(4) ? 5 : 128));
            entry.message_id_valid = random.below(3) == 0;
            entry.message_id = entry.message_id_valid ? static_cast<uint16_t>(random.next()) : 0;
        } else {
            static const unsigned lengths[] = {0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24, 32, 48, 64};
            entry = can_entry(source, 0, random.next() & 1, lengths[random.below(16)]);
            entry.id = static_cast<uint32_t>(random.below(entry.ide ? (1u << 29) : (1u << 11)));
            entry.brs = entry.fdf && (random.next() & 1);
        }
        entry.payload = random.bytes(entry.payload.size());
        arrivals.push_back(arrive(entry, random.below(3) == 0, cycle, uplink));
    }
    out = pack(arrivals, settings);

    int unpack_failures = 0;
    size_t entries_out = 0;
    for (const Container& container : out) {
        Unpacked unpacked = unpack_container(container.payload);
        if (!unpacked.ok || unpacked.priority != container.priority || unpacked.sequence != container.sequence ||
            !(unpacked.entries == container.entries))
            ++unpack_failures;
        if (container.priority && container.reason != CloseReason::alone && container.payload.size() != 64)
            ++unpack_failures;
        if (container.payload.size() > (container.priority ? 4 + 264 : 1500))
            ++unpack_failures;
        entries_out += container.entries.size();
    }
    check_equal(unpack_failures, 0, "every container of 3000 random arrivals unpacks to its entries");
    check_equal(entries_out, 3000, "no entry lost or duplicated");

    // Order per source in the send order
    int reordered = 0;
    for (unsigned uplink = 0; uplink < 2; ++uplink) {
        std::map<unsigned, std::vector<PackEntry>> seen;
        for (const Container* container : send_order(out, uplink))
            for (const PackEntry& entry_out : container->entries)
                seen[entry_out.source].push_back(entry_out);
        for (auto& [source, entries] : seen) {
            std::vector<PackEntry> expected;
            for (const PackArrival& arrival : arrivals)
                if (arrival.uplink == uplink && arrival.entry.source == source)
                    expected.push_back(arrival.entry);
            if (!(entries == expected))
                ++reordered;
        }
    }
    check_equal(reordered, 0, "each source's entries leave each uplink in arrival order");

    // Feeding the packer step by step, with time advancing between arrivals, gives the same containers
    Packer packer(settings);
    std::vector<Container> stepped;
    for (const PackArrival& arrival : arrivals) {
        std::vector<Container> due = packer.advance_to(arrival.cycle - random.below(300) % (arrival.cycle + 1));
        stepped.insert(stepped.end(), due.begin(), due.end());
        std::vector<Container> closed = packer.arrive(arrival);
        stepped.insert(stepped.end(), closed.begin(), closed.end());
    }
    std::vector<Container> rest = packer.finish();
    stepped.insert(stepped.end(), rest.begin(), rest.end());
    bool same = stepped.size() == out.size();
    for (size_t i = 0; same && i < out.size(); ++i)
        same = stepped[i].payload == out[i].payload && stepped[i].close_cycle == out[i].close_cycle &&
               stepped[i].reason == out[i].reason && stepped[i].barrier == out[i].barrier &&
               stepped[i].uplink == out[i].uplink;
    check(same, "step-by-step packing matches packing the whole list");

    // Unpacker refusals
    check(!unpack_container(from_hex("28010000")).ok, "version 2 refused");
    check(!unpack_container(from_hex("18010000 0caa8409")).ok, "payload past the end refused");
    check(!unpack_container(from_hex("18000000 00000001")).ok, "nonzero bytes after the entries refused");

    // Uplink frame: addresses, EtherType, container, padding and FCS
    Bytes frame = uplink_frame({0x02, 0, 0, 0, 0, 1}, {0x02, 0, 0, 0, 0, 2}, DEFAULT_ETHERTYPE, from_hex("18000000"));
    check(frame.size() == 64 && frame[12] == 0x88 && frame[13] == 0xB5, "short uplink frame padded to 64 bytes");
    check_equal(ethernet_fcs(from_hex("313233343536373839")), 0xCBF43926, "Ethernet FCS check value (CRC-32/ISO-HDLC)");
    Bytes body(frame.begin(), frame.end() - 4);
    uint32_t fcs = ethernet_fcs(body);
    check(frame[60] == (fcs & 0xFF) && frame[63] == (fcs >> 24), "FCS sent least significant byte first");
}

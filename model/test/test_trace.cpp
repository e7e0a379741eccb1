// Trace record tests

#include "check.h"
#include "gwmodel/trace.h"

using namespace gwmodel;
using gwtest::check;
using gwtest::check_equal;

void test_trace()
{
    // Record laid out by hand
    TraceRecord record;
    record.timestamp = 0x0102030405060708ull;
    record.source = 3;
    record.transmitted = true;
    record.status = trace_flexray_status(0x0000E000u | 1u << 25);
    record.id = trace_flexray_id(5, 0x123);
    record.payload = from_hex("aabbcc");
    check_equal(record.status, 0x1007, "FlexRay status takes descriptor bits 25 to 13");
    check_equal(record.id, 5u << 17 | 0x123, "FlexRay id holds the cycle in 22:17 and the frame ID in 10:0");
    check_equal(format_trace_record(record), from_hex("0102030405060708 2303 1007 000a0123 aabbcc0000000000"),
                "record header and payload padded to 8 bytes");

    // CAN records tell the two ID formats apart by IDE in bit 31
    TraceRecord can_record;
    can_record.timestamp = 0x10;
    can_record.source = 9;
    can_record.id = trace_can_id(0x123, false);
    check_equal(format_trace_record(can_record), from_hex("0000000000000010 0900 0000 00000123"),
                "11-bit CAN ID 0x123 with IDE clear");
    can_record.id = trace_can_id(0x123, true);
    check_equal(format_trace_record(can_record), from_hex("0000000000000010 0900 0000 80000123"),
                "29-bit CAN ID 0x123 with IDE in bit 31");
    check_equal(trace_can_id(0x1FFFFFFF, true), 0x9FFFFFFFu, "largest 29-bit ID");
    check(trace_can_id(0x7FF, false) != trace_can_id(0x7FF, true), "the same ID in the two formats differs");
    bool refused = false;
    try {
        trace_can_id(0x800, false);
    } catch (const std::invalid_argument&) {
        refused = true;
    }
    check(refused, "an 11-bit ID above 0x7FF is refused");

    record.payload.clear();
    record.state_record = true;
    record.transmitted = false;
    check_equal(format_trace_record(record).size(), 16, "record without payload is its header");
    check_equal(format_trace_record(record)[8], 0x43, "state record flag in bit 6 of the source byte");

    // Pages: records run across page boundaries after each 8-byte page header
    gwtest::Random random(8);
    std::vector<TraceRecord> records;
    for (int i = 0; i < 300; ++i) {
        TraceRecord generated;
        generated.timestamp = random.next();
        generated.source = static_cast<unsigned>(random.below(32));
        generated.transmitted = random.next() & 1;
        generated.status = static_cast<uint16_t>(random.next());
        generated.id = static_cast<uint32_t>(random.next());
        generated.payload = random.bytes(random.below(255));
        records.push_back(generated);
    }
    std::vector<Bytes> pages = trace_pages(records, 7);
    bool headers = true;
    for (size_t n = 0; n < pages.size(); ++n)
        headers = headers && pages[n][0] == 0x54 && pages[n][1] == 0x52 &&
                  (pages[n][4] << 24 | pages[n][5] << 16 | pages[n][6] << 8 | pages[n][7]) == static_cast<int>(7 + n);
    check(headers && pages.size() > 30, "page markers and sequence numbers");
    check(pages[0][2] == 0 && pages[0][3] == 8, "first record of the first page at offset 8");

    TraceParse parse = parse_trace_pages(pages);
    check(parse.ok && parse.records == records, "300 records read back from the pages: " + parse.error);

    // Start at a later page as after a ring wrap, from its first record
    std::vector<Bytes> later(pages.begin() + 5, pages.end());
    TraceParse tail = parse_trace_pages(later);
    size_t first = static_cast<size_t>(later[0][2] << 8 | later[0][3]);
    check(tail.ok && !tail.records.empty() && tail.records.back() == records.back() && first >= 8,
          "decoding from a later page starts at its first record");

    std::vector<Bytes> broken = pages;
    broken[3][0] = 0;
    check(!parse_trace_pages(broken).ok, "page without its marker refused");
    std::vector<Bytes> moved = pages;
    moved[4][3] ^= 0x08;
    TraceParse wrong = parse_trace_pages(moved);
    check(!wrong.ok && wrong.error.find("first record offset") != std::string::npos,
          "first record offset that disagrees with the records refused");
}

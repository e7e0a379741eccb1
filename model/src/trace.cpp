// Trace records and SDRAM pages

#include "gwmodel/trace.h"

#include <stdexcept>
#include <string>

namespace gwmodel {

namespace {

void put(Bytes& out, uint64_t value, unsigned bytes)
{
    for (unsigned i = bytes; i > 0; --i)
        out.push_back(static_cast<uint8_t>(value >> (8 * (i - 1))));
}

uint64_t get(const Bytes& in, size_t position, unsigned bytes)
{
    uint64_t value = 0;
    for (unsigned i = 0; i < bytes; ++i)
        value = value << 8 | in[position + i];
    return value;
}

size_t record_bytes(size_t payload)
{
    return TRACE_HEADER_BYTES + ((payload + 7) & ~size_t{7});
}

}  // namespace

bool operator==(const TraceRecord& left, const TraceRecord& right)
{
    return left.timestamp == right.timestamp && left.source == right.source &&
           left.transmitted == right.transmitted && left.state_record == right.state_record &&
           left.status == right.status && left.id == right.id && left.payload == right.payload;
}

uint32_t trace_flexray_id(uint8_t cycle, uint16_t frame_id)
{
    return uint32_t{cycle & 0x3Fu} << 17 | (frame_id & 0x7FFu);
}

uint16_t trace_flexray_status(uint32_t descriptor)
{
    return static_cast<uint16_t>((descriptor >> 13) & 0x1FFF);
}

uint32_t trace_can_id(uint32_t id, bool ide)
{
    if (id >= (ide ? (1u << 29) : (1u << 11)))
        throw std::invalid_argument("CAN ID " + std::to_string(id) + " does not fit its format");
    return uint32_t{ide} << 31 | id;
}

Bytes format_trace_record(const TraceRecord& record)
{
    if (record.source > 31)
        throw std::invalid_argument("source " + std::to_string(record.source) + " does not fit 5 bits");
    if (record.payload.size() > 254)
        throw std::invalid_argument("trace payload of " + std::to_string(record.payload.size()) + " bytes");

    Bytes out;
    put(out, record.timestamp, 8);
    out.push_back(static_cast<uint8_t>(record.source | record.transmitted << 5 | record.state_record << 6));
    out.push_back(static_cast<uint8_t>(record.payload.size()));
    put(out, record.status, 2);
    put(out, record.id, 4);
    out.insert(out.end(), record.payload.begin(), record.payload.end());
    out.resize(record_bytes(record.payload.size()), 0);
    return out;
}

std::vector<Bytes> trace_pages(const std::vector<TraceRecord>& records, uint32_t first_page)
{
    std::vector<Bytes> pages;
    uint32_t sequence = first_page;
    Bytes page;

    auto open_page = [&]() {
        page.clear();
        page.push_back(0x54);
        page.push_back(0x52);
        put(page, 0xFFFF, 2);
        put(page, sequence++, 4);
    };

    open_page();
    for (const TraceRecord& record : records) {
        Bytes bytes = format_trace_record(record);
        for (size_t i = 0; i < bytes.size(); ++i) {
            if (page.size() == TRACE_PAGE_BYTES) {
                pages.push_back(page);
                open_page();
            }

            // Note the first record header that starts in this page
            if (i == 0 && get(page, 2, 2) == 0xFFFF) {
                page[2] = static_cast<uint8_t>(page.size() >> 8);
                page[3] = static_cast<uint8_t>(page.size());
            }
            page.push_back(bytes[i]);
        }
    }
    if (page.size() > TRACE_PAGE_HEADER_BYTES)
        pages.push_back(page);
    return pages;
}

TraceParse parse_trace_pages(const std::vector<Bytes>& pages)
{
    TraceParse parse;
    Bytes stream;
    std::vector<size_t> page_starts;
    std::vector<size_t> first_offsets;

    // Check the page headers and join the page bodies from the first record on
    for (size_t n = 0; n < pages.size(); ++n) {
        const Bytes& page = pages[n];
        std::string where = "page " + std::to_string(n) + ": ";
        if (page.size() < TRACE_PAGE_HEADER_BYTES || page.size() > TRACE_PAGE_BYTES ||
            (n + 1 < pages.size() && page.size() != TRACE_PAGE_BYTES)) {
            parse.error = where + "wrong size";
            return parse;
        }
        if (page[0] != 0x54 || page[1] != 0x52) {
            parse.error = where + "no page marker";
            return parse;
        }
        if (n > 0 && get(page, 4, 4) != static_cast<uint32_t>(get(pages[n - 1], 4, 4) + 1)) {
            parse.error = where + "page sequence broken";
            return parse;
        }
        size_t first = get(page, 2, 2);
        if (stream.empty() && page_starts.empty()) {
            if (first == 0xFFFF)
                continue;
            if (first < TRACE_PAGE_HEADER_BYTES || first >= page.size()) {
                parse.error = where + "first record offset out of range";
                return parse;
            }
            page_starts.push_back(0);
            stream.insert(stream.end(), page.begin() + first, page.end());
            continue;
        }
        page_starts.push_back(stream.size());
        first_offsets.push_back(first);
        stream.insert(stream.end(), page.begin() + TRACE_PAGE_HEADER_BYTES, page.end());
    }
    first_offsets.insert(first_offsets.begin(), TRACE_PAGE_HEADER_BYTES);

    // Walk the records and note where each starts
    std::vector<bool> starts(stream.size() + 1, false);
    size_t position = 0;
    while (position < stream.size()) {
        starts[position] = true;
        if (position + TRACE_HEADER_BYTES > stream.size()) {
            parse.error = "record header cut at the end";
            return parse;
        }
        TraceRecord record;
        record.timestamp = get(stream, position, 8);
        uint8_t source = stream[position + 8];
        record.source = source & 31;
        record.transmitted = (source >> 5) & 1;
        record.state_record = (source >> 6) & 1;
        size_t length = stream[position + 9];
        record.status = static_cast<uint16_t>(get(stream, position + 10, 2));
        record.id = static_cast<uint32_t>(get(stream, position + 12, 4));
        if (position + record_bytes(length) > stream.size()) {
            parse.error = "record payload cut at the end";
            return parse;
        }
        record.payload.assign(stream.begin() + position + TRACE_HEADER_BYTES,
                              stream.begin() + position + TRACE_HEADER_BYTES + length);
        parse.records.push_back(record);
        position += record_bytes(length);
    }

    // Check each page's first record offset against the walk
    for (size_t n = 1; n < page_starts.size(); ++n) {
        size_t end = n + 1 < page_starts.size() ? page_starts[n + 1] : stream.size();
        size_t expected = 0xFFFF;
        for (size_t i = page_starts[n]; i < end; ++i) {
            if (starts[i]) {
                expected = i - page_starts[n] + TRACE_PAGE_HEADER_BYTES;
                break;
            }
        }
        if (first_offsets[n] != expected) {
            parse.error = "page " + std::to_string(n) + ": first record offset " + std::to_string(first_offsets[n]) +
                          ", the records give " + std::to_string(expected);
            parse.records.clear();
            return parse;
        }
    }
    parse.ok = true;
    return parse;
}

}  // namespace gwmodel

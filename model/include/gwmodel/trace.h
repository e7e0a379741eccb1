// Trace records and SDRAM pages
#pragma once

#include <vector>

#include "gwmodel/types.h"

namespace gwmodel {

constexpr unsigned TRACE_HEADER_BYTES = 16;
constexpr unsigned TRACE_PAGE_BYTES = 1024;
constexpr unsigned TRACE_PAGE_HEADER_BYTES = 8;

struct TraceRecord {
    uint64_t timestamp = 0;  // core time base, 20 ns a count
    unsigned source = 0;
    bool transmitted = false;
    bool state_record = false;
    uint16_t status = 0;
    uint32_t id = 0;
    Bytes payload;           // 0 to 254 bytes
};

bool operator==(const TraceRecord& left, const TraceRecord& right);

// FlexRay id and status fields
uint32_t trace_flexray_id(uint8_t cycle, uint16_t frame_id);
uint16_t trace_flexray_status(uint32_t descriptor);

// CAN id field: the 11- or 29-bit ID, with IDE in bit 31
uint32_t trace_can_id(uint32_t id, bool ide);

// Header and payload padded to 8 bytes, multi-byte fields big-endian
Bytes format_trace_record(const TraceRecord& record);

// Records back to back in 1 KB pages, each page opening with its 8-byte header
std::vector<Bytes> trace_pages(const std::vector<TraceRecord>& records, uint32_t first_page = 0);

struct TraceParse {
    bool ok = false;
    std::string error;
    std::vector<TraceRecord> records;
};

// Decode pages in order, starting at the first record header of the first page
TraceParse parse_trace_pages(const std::vector<Bytes>& pages);

}  // namespace gwmodel

// Trace capture and readout tests

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>

#include "gwmodel/trace.h"
#include "scenario.h"
#include "tests.h"

namespace tb {

namespace {

// Trace window
constexpr uint32_t TRACE_CONTROL = WINDOW_TRACE + 0x00;
constexpr uint32_t TRACE_TRIGGER = WINDOW_TRACE + 0x04;
constexpr uint32_t TRACE_AFTER_TRIGGER = WINDOW_TRACE + 0x08;
constexpr uint32_t TRACE_RING_START = WINDOW_TRACE + 0x0C;
constexpr uint32_t TRACE_RING_END = WINDOW_TRACE + 0x10;
constexpr uint32_t TRACE_STATUS = WINDOW_TRACE + 0x14;
constexpr uint32_t TRACE_WRITE_PAGE = WINDOW_TRACE + 0x18;
constexpr uint32_t TRACE_PAGE_COUNT = WINDOW_TRACE + 0x1C;
constexpr uint32_t TRACE_RECORDS = WINDOW_TRACE + 0x20;
constexpr uint32_t TRACE_DROPPED = WINDOW_TRACE + 0x24;

constexpr uint32_t STATUS_RUNNING = 1u << 0;
constexpr uint32_t STATUS_TRIGGERED = 1u << 1;
constexpr uint32_t STATUS_STOPPED = 1u << 2;
constexpr uint32_t STATUS_COMPLETE = 1u << 3;
constexpr uint32_t STATUS_SDRAM_READY = 1u << 4;
constexpr uint32_t STATUS_FIFO_OPEN = 1u << 5;

constexpr uint32_t RESET_SDRAM = 1u << 3;
constexpr uint32_t RESET_STATUS_SDRAM = 1u << 5;

// Descriptor bits 25:13 as a FlexRay record carries them
constexpr uint16_t FR_HEADER_CRC_OK = 1u << 0;
constexpr uint16_t FR_FRAME_CRC_OK = 1u << 1;
constexpr uint16_t FR_CODING_ERROR = 1u << 2;
constexpr uint16_t FR_CONTENT_ERROR = 1u << 3;
constexpr uint16_t FR_BOUNDARY_ERROR = 1u << 4;
constexpr uint16_t FR_ACCEPTED = 1u << 5;
constexpr unsigned FR_FILTER_SHIFT = 6;
constexpr uint16_t FR_MESSAGE_ID_VALID = 1u << 10;
constexpr uint16_t FR_NULL_FRAME = 1u << 11;
constexpr uint16_t FR_SLOT_MISMATCH = 1u << 12;

constexpr unsigned PAGE_BODY = gwmodel::TRACE_PAGE_BYTES - gwmodel::TRACE_PAGE_HEADER_BYTES;
constexpr unsigned TRACE_PACKET_LENGTH = 1027;
constexpr unsigned NOT_READ_LENGTH = 3;

// A record leaves the buffer manager within this time of its frame's end, the testbench's own bound
constexpr uint64_t RECORD_DELAY_PS = 20 * PS_PER_US;

// Timestamp bounds around the frame on the bus, also the testbench's own
constexpr uint64_t STAMP_BEFORE_START_PS = 1 * PS_PER_US;
constexpr uint64_t STAMP_AFTER_END_PS = 10 * PS_PER_US;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...)
{
    char text[400];
    va_list arguments;
    va_start(arguments, pattern);
    std::vsnprintf(text, sizeof text, pattern, arguments);
    va_end(arguments);
    return text;
}

size_t record_size(const gwmodel::TraceRecord& record)
{
    return gwmodel::TRACE_HEADER_BYTES + ((record.payload.size() + 7) & ~size_t{7});
}

size_t frame_record_size(const BusFrame& frame)
{
    return gwmodel::TRACE_HEADER_BYTES + ((frame.frame.payload.size() + 7) & ~size_t{7});
}

struct TracePacket {
    uint16_t length = 0;
    uint16_t page = 0;
    uint8_t status = 0xFF;
    gwmodel::Bytes bytes;
};

// A trace ring as the registers describe it after a capture
struct RingState {
    uint32_t status = 0;
    uint32_t write_page = 0;
    uint32_t page_count = 0;
    uint32_t records = 0;
    uint32_t dropped = 0;
    unsigned final_fill = 0;
};

// Where a frame stands against the capture window
enum class Presence { absent, optional, required };

// FlexRay traffic with the trace capture in the middle of it
class TraceRig {
public:
    explicit TraceRig(Board& board_)
        : board(board_), bench(board_.bench), host(board_.host), scenario(board_)
    {
        bench.on_core_rise([this] { core_times_.push_back(bench.now()); });
    }

    Board& board;
    Bench& bench;
    HostPort& host;
    Scenario scenario;
    unsigned active = 4;
    uint16_t ring_start = 0x0040;
    uint16_t ring_end = 0x07FF;

    // Every frame that the nodes put on a bus, by source, in bus order
    std::map<unsigned, std::vector<BusFrame>> frames;

    // Capture window: the enable and the stop as the host sent them and saw them answered
    uint64_t enable_sent_ps = 0, enable_done_ps = 0;
    uint64_t stop_sent_ps = NEVER, stop_done_ps = NEVER;

    bool bring_up(const std::function<void(ClusterPlan&)>& adjust = nullptr);
    bool program_ring(uint16_t start, uint16_t end, uint32_t after_trigger = 0);
    void enable_capture();
    void stop_capture();
    bool wait_complete(RingState& state);
    RingState read_state();

    // Run until no frame is on any bus of the active clusters, nor starts within the given length
    uint64_t quiet_from_ps(unsigned cluster, uint64_t cycle_index) const;
    bool run_to_quiet_time(uint64_t length);
    uint64_t quiet_until_ps = 0;

    // Enable or stop the capture inside a quiet time, so that no frame lies at the edge of the capture
    bool enable_when_quiet();
    bool stop_when_quiet();

    // Send a trace read and collect its packets, each checked for framing
    std::vector<TracePacket> trace_read(uint16_t first, unsigned count);
    std::vector<TracePacket> collect(uint8_t tag, uint16_t first, unsigned count, uint64_t timeout);

    // Read and decode the ring from its oldest page, as the trace chapter describes it
    bool decode_ring(const RingState& state, gwmodel::TraceParse& parse, unsigned& first_offset);

    // Compare the packet of a page with the SDRAM contents
    void check_page_data(const TracePacket& packet, const std::string& what);

    // Acceptance and filter index of a frame under the gateway's receive setup
    bool accepted(const BusFrame& frame, int& filter_index) const;
    Presence presence(const BusFrame& frame) const;

    // Bus time of a record's timestamp
    void take_time_reference();
    bool stamp_time(uint64_t timestamp, uint64_t& time_ps) const;
    uint64_t stamp_uncertainty_ps() const { return stamp_uncertainty_ps_; }

    // Check one record against its frame, and report the field that differs
    void check_record(const gwmodel::TraceRecord& record, const BusFrame& frame, bool corrupt_id);

    // Walk the records of every source against the frames in the window and return the matched frames
    unsigned compare_all(const std::vector<gwmodel::TraceRecord>& records, bool suffix_only,
                         std::map<unsigned, size_t>* first_index = nullptr);

    // Corrupt one expected value: the first record's id, or the accepted bit of a rejected frame
    bool flip_id = false;
    bool flip_rejected = false;

    // Records and their frames as the last comparison paired them
    std::vector<std::pair<const gwmodel::TraceRecord*, const BusFrame*>> pairs;

    int64_t earliest_stamp_ps = INT64_MAX, latest_stamp_ps = INT64_MIN;

private:
    std::vector<uint64_t> core_times_;
    int64_t stamp_offset_ = 0;
    uint64_t stamp_uncertainty_ps_ = 0;
    bool reference_taken_ = false;
};

bool TraceRig::bring_up(const std::function<void(ClusterPlan&)>& adjust)
{
    for (unsigned cluster = 0; cluster < 4; cluster++) {
        scenario.plans[cluster] = standard_plan(cluster, short_cluster(), bench.random());
        scenario.plans[cluster].active = cluster < active;
        if (adjust) adjust(scenario.plans[cluster]);
    }
    if (!scenario.bring_up(16)) return false;
    if (!board.window_answers(TRACE_STATUS)) {
        bench.fail("trace window at " + hex32(TRACE_STATUS) + " answers with an error");
        return false;
    }

    // Record every bus frame, and keep the scenario's own bookkeeping behind it
    for (unsigned cluster = 0; cluster < active; cluster++) {
        FlexRayCluster& model = *scenario.clusters[cluster];
        auto previous = model.on_bus_frame;
        model.on_bus_frame = [this, previous](const BusFrame& frame) {
            frames[2 * frame.cluster + frame.channel].push_back(frame);
            if (previous) previous(frame);
        };
    }

    // Check that the SDRAM finished its initialization during the bring-up
    uint32_t status = host.reg_read(TRACE_STATUS);
    bench.check(status & STATUS_SDRAM_READY, "SDRAM initialized after bring-up, trace status " + hex32(status));
    bench.check(board.sdram.model().initialized(), "the SDRAM model saw a complete initialization");
    return !bench.stopped();
}

bool TraceRig::program_ring(uint16_t start, uint16_t end, uint32_t after_trigger)
{
    ring_start = start;
    ring_end = end;
    host.reg_write(TRACE_RING_START, start);
    host.reg_write(TRACE_RING_END, end);
    host.reg_write(TRACE_AFTER_TRIGGER, after_trigger);
    bench.check(host.reg_read(TRACE_RING_START) == start && host.reg_read(TRACE_RING_END) == end,
                "ring pages read back");
    return !bench.stopped();
}

void TraceRig::enable_capture()
{
    enable_sent_ps = bench.now();
    host.reg_write(TRACE_CONTROL, 1);
    enable_done_ps = bench.now();
    uint32_t status = host.reg_read(TRACE_STATUS);
    bench.check(status & STATUS_RUNNING, "capture running after ENABLE, status " + hex32(status));
    bench.note(format("capture enabled at %.3f us, ring 0x%04X to 0x%04X", enable_done_ps / 1e6, ring_start,
                      ring_end));
}

void TraceRig::stop_capture()
{
    stop_sent_ps = bench.now();
    host.reg_write(TRACE_CONTROL, 0);
    stop_done_ps = bench.now();
}

bool TraceRig::enable_when_quiet()
{
    if (!run_to_quiet_time(10 * PS_PER_US)) return false;
    enable_capture();
    bench.check(enable_done_ps < quiet_until_ps, "capture enabled inside the quiet time");
    return true;
}

bool TraceRig::stop_when_quiet()
{
    if (!run_to_quiet_time(10 * PS_PER_US)) return false;
    stop_capture();
    bench.check(stop_done_ps < quiet_until_ps, "capture stopped inside the quiet time");
    return true;
}

RingState TraceRig::read_state()
{
    RingState state;
    state.status = host.reg_read(TRACE_STATUS);
    state.write_page = host.reg_read(TRACE_WRITE_PAGE);
    state.page_count = host.reg_read(TRACE_PAGE_COUNT);
    state.records = host.reg_read(TRACE_RECORDS);
    state.dropped = host.reg_read(TRACE_DROPPED);
    state.final_fill = (state.status >> 16) & 0x7FF;
    return state;
}

bool TraceRig::wait_complete(RingState& state)
{
    bool complete = bench.run_until(
        [this] {
            bench.run_for(5 * PS_PER_US);
            return (host.reg_read(TRACE_STATUS) & STATUS_COMPLETE) != 0;
        },
        2 * PS_PER_MS);
    state = read_state();
    bench.note(format("trace status 0x%08X, %u pages, write page 0x%04X, final fill %u, %u records, %u dropped",
                      state.status, state.page_count, state.write_page, state.final_fill, state.records,
                      state.dropped));
    bench.check(complete, "capture complete within 2 ms of its stop, status " + hex32(state.status));
    bench.check(!(state.status & STATUS_RUNNING), "capture no longer running");
    return complete;
}

uint64_t TraceRig::quiet_from_ps(unsigned cluster, uint64_t cycle_index) const
{
    // Lay out the cycle's dynamic frames as the cluster does, and take the end of the last one
    const ClusterPlan& plan = scenario.plans[cluster];
    uint8_t counter = gwmodel::cycle_counter(cycle_index);
    std::vector<gwmodel::DynamicTraffic> traffic;
    for (const DynamicFrameSetup& setup : plan.dynamics) {
        if ((counter & setup.cycle_mask) == (setup.cycle_base & setup.cycle_mask)) {
            traffic.push_back({setup.slot, setup.payload_bytes});
        }
    }
    std::sort(traffic.begin(), traffic.end(),
              [](const gwmodel::DynamicTraffic& a, const gwmodel::DynamicTraffic& b) { return a.slot < b.slot; });
    int64_t end_ns = gwmodel::dynamic_segment_start_ns(plan.parameters);
    if (!traffic.empty()) {
        for (const gwmodel::DynamicSlotTiming& timing : gwmodel::dynamic_schedule(plan.parameters, traffic).slots) {
            if (timing.has_frame) end_ns = std::max(end_ns, timing.dts_end_ns);
        }
    }
    return scenario.clusters[cluster]->cycle_start_ps(cycle_index) + static_cast<uint64_t>(end_ns) * 1000 +
           RECORD_DELAY_PS;
}

bool TraceRig::run_to_quiet_time(uint64_t length)
{
    // Intersect the quiet ends of the active clusters' cycles, a cycle at a time
    std::vector<uint64_t> cycle(active);
    for (unsigned c = 0; c < active; c++) cycle[c] = scenario.clusters[c]->cycle_index_at(bench.now());
    for (unsigned attempt = 0; attempt < 32; attempt++) {
        uint64_t from = bench.now() + 2 * PS_PER_US, until = NEVER;
        unsigned earliest = 0;
        for (unsigned c = 0; c < active; c++) {
            uint64_t end = scenario.clusters[c]->cycle_start_ps(cycle[c] + 1) - 2 * PS_PER_US;
            from = std::max(from, quiet_from_ps(c, cycle[c]));
            if (end < until) {
                until = end;
                earliest = c;
            }
        }
        if (until > from && until - from >= length) {
            bench.run_until(from);
            quiet_until_ps = until;
            return true;
        }
        cycle[earliest]++;
    }
    bench.fail("no common quiet time found on the buses of the active clusters");
    return false;
}

std::vector<TracePacket> TraceRig::trace_read(uint16_t first, unsigned count)
{
    uint8_t tag = host.send_trace_read(first, static_cast<uint16_t>(count));
    return collect(tag, first, count, 3 * PS_PER_MS);
}

std::vector<TracePacket> TraceRig::collect(uint8_t tag, uint16_t first, unsigned count, uint64_t timeout)
{
    std::deque<uint8_t>& in = board.usb.from_device();
    std::vector<TracePacket> packets;
    for (unsigned n = 0; n < count; n++) {
        TracePacket packet;
        uint16_t page = static_cast<uint16_t>((first + n) & 0x7FFF);
        std::string what = format("trace packet %u of %u (page 0x%04X)", n + 1, count, page);
        if (!bench.run_until([&in] { return in.size() >= 4; }, timeout)) {
            bench.fail(what + ": no packet within the time-out");
            return packets;
        }
        packet.length = static_cast<uint16_t>((in[2] << 8) | in[3]);
        bool head = in[0] == TYPE_TRACE && in[1] == tag &&
                    (packet.length == TRACE_PACKET_LENGTH || packet.length == NOT_READ_LENGTH);
        bench.check(head, what + format(": head %02X %02X length %u, expected %02X %02X and 1027 or 3", in[0], in[1],
                                        packet.length, TYPE_TRACE, tag));
        if (!head) return packets;
        size_t total = 4u + packet.length;
        if (!bench.run_until([&in, total] { return in.size() >= total; }, timeout)) {
            bench.fail(what + ": packet cut short");
            return packets;
        }
        packet.page = static_cast<uint16_t>((in[4] << 8) | in[5]);
        packet.status = in[total - 1];
        if (packet.length == TRACE_PACKET_LENGTH) packet.bytes.assign(in.begin() + 6, in.begin() + 6 + 1024);
        in.erase(in.begin(), in.begin() + static_cast<long>(total));
        bench.check(packet.page == page, what + format(": page field 0x%04X", packet.page));
        bool consistent = (packet.length == TRACE_PACKET_LENGTH && packet.status <= 1) ||
                          (packet.length == NOT_READ_LENGTH && packet.status == 2);
        bench.check(consistent, what + format(": length %u with status %u", packet.length, packet.status));
        packets.push_back(packet);
    }
    return packets;
}

void TraceRig::check_page_data(const TracePacket& packet, const std::string& what)
{
    gwmodel::Bytes stored = board.sdram.model().page_bytes(packet.page);
    size_t differ = 0;
    while (differ < stored.size() && differ < packet.bytes.size() && stored[differ] == packet.bytes[differ]) differ++;
    bench.check(packet.bytes.size() == 1024 && differ == 1024,
                what + format(": page 0x%04X differs from the SDRAM contents at byte %zu", packet.page, differ));
}

bool TraceRig::decode_ring(const RingState& state, gwmodel::TraceParse& parse, unsigned& first_offset)
{
    unsigned ring_size = ring_end - ring_start + 1u;
    unsigned count = std::min<unsigned>(state.page_count, ring_size);
    unsigned oldest = state.page_count > ring_size ? state.write_page : ring_start;
    uint32_t first_sequence = state.page_count - count;
    bench.check(state.write_page >= ring_start && state.write_page <= ring_end,
                format("write page 0x%04X inside the ring", state.write_page));
    if (count == 0) {
        bench.fail("the capture wrote no page");
        return false;
    }

    // Read the pages in ring order, in one command up to the end of the ring and one after the wrap
    std::vector<gwmodel::Bytes> pages;
    unsigned page = oldest;
    while (pages.size() < count) {
        unsigned run = std::min<unsigned>(count - static_cast<unsigned>(pages.size()), ring_end - page + 1u);
        std::vector<TracePacket> packets = trace_read(static_cast<uint16_t>(page), run);
        if (packets.size() != run) return false;
        for (const TracePacket& packet : packets) {
            bench.check(packet.status == 0, format("ring page 0x%04X read with status %u", packet.page, packet.status));
            if (packet.status != 0) return false;
            check_page_data(packet, "ring readout");
            pages.push_back(packet.bytes);
        }
        page = page + run > ring_end ? ring_start : page + run;
    }

    // Check the sequence numbers and cut the last page
    for (unsigned n = 0; n < count; n++) {
        const gwmodel::Bytes& bytes = pages[n];
        uint32_t sequence = (uint32_t{bytes[4]} << 24) | (uint32_t{bytes[5]} << 16) | (uint32_t{bytes[6]} << 8) |
                            bytes[7];
        bench.check(bytes[0] == 0x54 && bytes[1] == 0x52 && sequence == first_sequence + n,
                    format("page %u of the ring: marker %02X %02X, sequence %u, expected %u", n, bytes[0], bytes[1],
                           sequence, first_sequence + n));
    }
    bench.check(state.final_fill >= gwmodel::TRACE_PAGE_HEADER_BYTES && state.final_fill <= 1024,
                format("final fill %u", state.final_fill));
    pages.back().resize(std::max<unsigned>(state.final_fill, gwmodel::TRACE_PAGE_HEADER_BYTES));
    first_offset = (unsigned{pages[0][2]} << 8) | pages[0][3];

    parse = gwmodel::parse_trace_pages(pages);
    bench.check(parse.ok, "ring decodes: " + parse.error);
    bench.note(format("%u pages decoded from page 0x%04X, first record at offset %u, %zu records", count, oldest,
                      first_offset, parse.records.size()));
    return parse.ok;
}

bool TraceRig::accepted(const BusFrame& frame, int& filter_index) const
{
    const EngineSetup& engine = scenario.plans[frame.cluster].engine;
    filter_index = -1;
    uint32_t id = frame.frame.frame_id;
    bool message_id_valid = frame.dynamic && frame.frame.ppi && frame.frame.payload.size() >= 2;
    uint16_t message_id =
        message_id_valid ? static_cast<uint16_t>((frame.frame.payload[0] << 8) | frame.frame.payload[1]) : 0;
    if (!frame.dynamic && id >= 1 && id <= 64 && ((engine.static_receive[frame.channel] >> (id - 1)) & 1)) return true;
    for (const ReceiveFilter& filter : engine.filters) {
        if (filter.channel != frame.channel || id < filter.frame_low || id > filter.frame_high) continue;
        if (frame.dynamic && message_id_valid &&
            (message_id & filter.message_mask) != (filter.message_id & filter.message_mask)) {
            continue;
        }
        filter_index = static_cast<int>(filter.index);
        return true;
    }
    return false;
}

Presence TraceRig::presence(const BusFrame& frame) const
{
    if (frame.end_ps + RECORD_DELAY_PS < enable_sent_ps) return Presence::absent;
    if (frame.start_ps > stop_done_ps) return Presence::absent;
    if (frame.start_ps > enable_done_ps && frame.end_ps + RECORD_DELAY_PS < stop_sent_ps) return Presence::required;
    return Presence::optional;
}

void TraceRig::take_time_reference()
{
    // The time base is sampled by the TIME_LOW read, somewhere between these two core cycles
    uint64_t before = bench.core_cycle();
    uint64_t low = host.reg_read(REG_TIME_LOW);
    uint64_t after = bench.core_cycle();
    uint64_t high = host.reg_read(REG_TIME_HIGH);
    uint64_t base = (high << 32) | low;
    stamp_offset_ = static_cast<int64_t>(base) - static_cast<int64_t>((before + after) / 2);
    stamp_uncertainty_ps_ = (after - before) * 20000 / 2 + 20000;
    reference_taken_ = true;
}

bool TraceRig::stamp_time(uint64_t timestamp, uint64_t& time_ps) const
{
    int64_t cycle = static_cast<int64_t>(timestamp) - stamp_offset_;
    if (!reference_taken_ || cycle < 1 || cycle > static_cast<int64_t>(core_times_.size())) return false;
    time_ps = core_times_[static_cast<size_t>(cycle - 1)];
    return true;
}

void TraceRig::check_record(const gwmodel::TraceRecord& record, const BusFrame& frame, bool corrupt_id)
{
    std::string where = format("record of cluster %u channel %c frame %u cycle %u: ", frame.cluster,
                               frame.channel ? 'B' : 'A', frame.frame.frame_id, frame.frame.cycle);

    // Identity, direction and length
    uint32_t id = gwmodel::trace_flexray_id(frame.frame.cycle, frame.frame.frame_id) ^ (corrupt_id ? 1u : 0u);
    bench.check(record.id == id, where + format("id 0x%08X, expected 0x%08X", record.id, id));
    bench.check(!record.transmitted && !record.state_record, where + "marked transmitted or state record");
    const gwmodel::Bytes& sent = frame.frame.payload;
    bench.check(record.payload.size() == sent.size(),
                where + format("length %zu, expected %zu", record.payload.size(), sent.size()));

    // Payload as received, with the injected bit error in byte 0 of a corrupted frame
    bool same = record.payload.size() == sent.size();
    for (size_t i = 0; same && i < sent.size(); i++) {
        uint8_t difference = record.payload[i] ^ sent[i];
        if (i == 0 && frame.corrupted) same = difference != 0 && (difference & (difference - 1)) == 0;
        else same = difference == 0;
    }
    bench.check(same, where + "payload " + gwmodel::to_hex(record.payload) + ", sent " + gwmodel::to_hex(sent));

    // Status bits that the specification fixes for this frame
    int filter_index = -1;
    bool accept = accepted(frame, filter_index);
    bool message_id_valid = frame.dynamic && frame.frame.ppi && sent.size() >= 2;
    uint16_t mask = FR_HEADER_CRC_OK | FR_FRAME_CRC_OK | FR_CODING_ERROR | FR_CONTENT_ERROR | FR_BOUNDARY_ERROR |
                    FR_ACCEPTED | FR_MESSAGE_ID_VALID | FR_NULL_FRAME | FR_SLOT_MISMATCH;
    bool accept_expected = accept || (flip_rejected && !frame.corrupted);
    uint16_t expected = FR_HEADER_CRC_OK | (frame.corrupted ? 0 : FR_FRAME_CRC_OK) |
                        (accept_expected ? FR_ACCEPTED : 0) | (message_id_valid ? FR_MESSAGE_ID_VALID : 0);
    if (frame.dynamic && accept) {
        mask |= 0xF << FR_FILTER_SHIFT;
        expected |= static_cast<uint16_t>(filter_index << FR_FILTER_SHIFT);
    }
    bench.check((record.status & mask) == expected,
                where + format("status 0x%04X, expected 0x%04X under mask 0x%04X", record.status, expected, mask));

    // Timestamp within the frame's time on the bus
    uint64_t stamp_ps = 0;
    if (!stamp_time(record.timestamp, stamp_ps)) {
        bench.fail(where + format("timestamp %llu lies outside the simulated time",
                                  static_cast<unsigned long long>(record.timestamp)));
        return;
    }
    uint64_t slack = stamp_uncertainty_ps_;
    bool inside = stamp_ps + STAMP_BEFORE_START_PS + slack >= frame.start_ps &&
                  stamp_ps <= frame.end_ps + STAMP_AFTER_END_PS + slack;
    bench.check(inside, where + format("timestamp at %.3f us, frame on the bus from %.3f to %.3f us", stamp_ps / 1e6,
                                       frame.start_ps / 1e6, frame.end_ps / 1e6));
    earliest_stamp_ps = std::min(earliest_stamp_ps, static_cast<int64_t>(stamp_ps) -
                                                        static_cast<int64_t>(frame.start_ps));
    latest_stamp_ps = std::max(latest_stamp_ps, static_cast<int64_t>(stamp_ps) - static_cast<int64_t>(frame.end_ps));
}

unsigned TraceRig::compare_all(const std::vector<gwmodel::TraceRecord>& records, bool suffix_only,
                               std::map<unsigned, size_t>* first_index)
{
    // Split the records by source and check that each source's timestamps rise
    std::map<unsigned, std::vector<const gwmodel::TraceRecord*>> by_source;
    for (const gwmodel::TraceRecord& record : records) by_source[record.source].push_back(&record);
    for (auto& [source, list] : by_source) {
        for (size_t i = 1; i < list.size(); i++) {
            bench.check(list[i]->timestamp > list[i - 1]->timestamp,
                        format("source %u: record %zu has timestamp %llu after %llu", source, i,
                               static_cast<unsigned long long>(list[i]->timestamp),
                               static_cast<unsigned long long>(list[i - 1]->timestamp)));
        }
        if (frames.find(source) == frames.end()) {
            bench.fail(format("%zu records of source %u, which sent no frame", list.size(), source));
        }
    }

    // Walk every source's frames against its records in order
    unsigned matched = 0;
    pairs.clear();
    for (auto& [source, sent] : frames) {
        const std::vector<const gwmodel::TraceRecord*>& list = by_source[source];
        size_t next = 0;
        bool started = !suffix_only;
        unsigned missing = 0;
        for (size_t i = 0; i < sent.size(); i++) {
            const BusFrame& frame = sent[i];
            Presence state = presence(frame);
            uint32_t id = gwmodel::trace_flexray_id(frame.frame.cycle, frame.frame.frame_id);
            bool match = next < list.size() && list[next]->id == id;
            if (match) {
                if (!started && first_index) (*first_index)[source] = i;
                started = true;
                bench.check(state != Presence::absent,
                            format("source %u: record of frame %u cycle %u, which lies outside the capture", source,
                                   frame.frame.frame_id, frame.frame.cycle));
                check_record(*list[next], frame, flip_id && matched == 0);
                pairs.emplace_back(list[next], &frame);
                matched++;
                next++;
            } else if (state == Presence::required && started) {
                if (missing++ < 5) {
                    bench.fail(format("source %u: no record of frame %u cycle %u (bus %.3f to %.3f us)", source,
                                      frame.frame.frame_id, frame.frame.cycle, frame.start_ps / 1e6,
                                      frame.end_ps / 1e6));
                }
            }
        }
        bench.check(missing == 0, format("source %u: %u frames without a record", source, missing));
        bench.check(next == list.size(), format("source %u: %zu records explain no frame, the first with id 0x%08X",
                                                source, list.size() - next,
                                                next < list.size() ? list[next]->id : 0u));
        if (suffix_only && first_index && first_index->find(source) == first_index->end()) {
            (*first_index)[source] = sent.size();
        }
    }
    return matched;
}

// Capture a few cycles of traffic and compare the decoded ring with the frames on the buses
void capture_and_compare(TraceRig& rig, unsigned cycles, gwmodel::TraceParse& parse)
{
    Bench& bench = rig.bench;
    if (!rig.program_ring(0x0040, 0x07FF)) return;
    rig.take_time_reference();
    if (!rig.enable_when_quiet()) return;
    rig.scenario.run_cycles(0, cycles);
    if (!rig.stop_when_quiet()) return;
    RingState state;
    if (!rig.wait_complete(state)) return;
    bench.check(state.dropped == 0, format("%u records dropped", state.dropped));

    unsigned first_offset = 0;
    if (!rig.decode_ring(state, parse, first_offset)) return;
    bench.check(first_offset == gwmodel::TRACE_PAGE_HEADER_BYTES,
                format("first page's first record at offset %u, expected 8", first_offset));
    bench.check(parse.records.size() == state.records,
                format("%zu records decoded, RECORDS reads %u", parse.records.size(), state.records));
    unsigned matched = rig.compare_all(parse.records, false);
    bench.note(format("%u records matched to bus frames, each timestamp at least %.3f us after its frame's start "
                      "and at least %.3f us before its end (uncertainty %.3f us)",
                      matched, rig.earliest_stamp_ps / 1e6, -rig.latest_stamp_ps / 1e6,
                      rig.stamp_uncertainty_ps() / 1e6));
    bench.check(matched > 0, "records were matched");
}

void trace_readout(Board& board)
{
    TraceRig rig(board);
    rig.active = 4;
    rig.flip_id = board.bench.options().flip;
    if (!rig.bring_up()) return;
    gwmodel::TraceParse parse;
    capture_and_compare(rig, 2, parse);

    // Check that every source of the four clusters appears
    std::map<unsigned, unsigned> per_source;
    for (const gwmodel::TraceRecord& record : parse.records) per_source[record.source]++;
    for (unsigned source = 0; source < 8; source++) {
        board.bench.check(per_source[source] > 0, format("source %u has records", source));
    }
    board.bench.check(board.host.partial_bytes() == 0, "no stray bytes after the readout");
}

// Raise the error rates, so that a short capture holds enough bad frames
void more_errors(ClusterPlan& plan)
{
    for (StaticFrameSetup& setup : plan.statics) {
        if (setup.slot == 4) setup.crc_error_rate = 0.6;
        if (setup.secured && setup.slot == 6) setup.mac_error_rate = 0.5;
    }
}

void trace_rejected_frames(Board& board)
{
    Bench& bench = board.bench;
    TraceRig rig(board);
    rig.active = 2;
    rig.flip_rejected = bench.options().flip;
    if (!rig.bring_up(more_errors)) return;
    gwmodel::TraceParse parse;
    capture_and_compare(rig, 2, parse);
    if (bench.stopped()) return;

    // Count the filter rejects, CRC errors and accepted frames that the records show
    unsigned rejected = 0, crc_errors = 0, accepted = 0;
    for (const gwmodel::TraceRecord& record : parse.records) {
        bool good_crc = (record.status & (FR_HEADER_CRC_OK | FR_FRAME_CRC_OK)) == (FR_HEADER_CRC_OK | FR_FRAME_CRC_OK);
        if (good_crc && !(record.status & FR_ACCEPTED)) rejected++;
        if (!(record.status & FR_FRAME_CRC_OK)) crc_errors++;
        if (good_crc && (record.status & FR_ACCEPTED)) accepted++;
    }
    bench.note(format("%u records of frames that no filter accepts, %u with a frame CRC error, %u accepted",
                      rejected, crc_errors, accepted));
    bench.check(rejected >= 2, "frames rejected by the filters appear in the trace");
    bench.check(crc_errors >= 1, "frames with a CRC error appear in the trace");
}

// A frame whose tag fails must be told apart in the trace from one whose tag passes
void trace_tag_failures(Board& board)
{
    Bench& bench = board.bench;
    TraceRig rig(board);
    rig.active = 2;
    if (!rig.bring_up(more_errors)) return;
    gwmodel::TraceParse parse;
    capture_and_compare(rig, 2, parse);
    if (bench.stopped()) return;

    // Sort the secured frames' records by the verdict that each frame must get
    std::map<uint32_t, const BusFrame*> secured;
    for (auto& [source, sent] : rig.frames) {
        for (const BusFrame& frame : sent) {
            if (frame.setup && frame.setup->secured && !frame.corrupted) {
                secured[(source << 24) | gwmodel::trace_flexray_id(frame.frame.cycle, frame.frame.frame_id)] = &frame;
            }
        }
    }
    std::map<uint16_t, unsigned> pass_status, fail_status;
    for (const gwmodel::TraceRecord& record : parse.records) {
        auto found = secured.find((record.source << 24) | record.id);
        if (found == secured.end()) continue;
        (found->second->bad_mac ? fail_status : pass_status)[record.status]++;
    }
    bench.note(format("%zu status values among passing and %zu among failing secured frames", pass_status.size(),
                      fail_status.size()));
    bench.check(!pass_status.empty() && !fail_status.empty(), "secured frames with good and bad tags were traced");
    for (auto& [status, count] : fail_status) {
        bool shared = pass_status.count(status) != 0;
        if (bench.options().flip) shared = !shared;
        bench.check(!shared, format("%u records of frames whose tag fails carry status 0x%04X, which frames whose "
                                    "tag passes carry as well",
                                    count, status));
    }
    for (unsigned cluster = 0; cluster < rig.active; cluster++) {
        uint32_t failed = board.host.reg_read(cluster_register(cluster, BM_FAIL_A));
        bench.note(format("cluster %u: %u tags failed on channel A", cluster, failed));
    }
}

void trace_ring_wrap(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    TraceRig rig(board);
    rig.active = 4;
    if (!rig.bring_up()) return;

    // Use a ring of 4 pages at the top of the page numbers, which the traffic fills in about two cycles.
    // AFTER_TRIGGER must stay below the ring's size, or records after the trigger are overwritten as well.
    const uint16_t start = 0x7FFC, end = 0x7FFF;
    const uint32_t after_trigger = 1200;
    unsigned ring_size = end - start + 1u;
    if (!rig.program_ring(start, end, after_trigger)) return;
    rig.take_time_reference();
    if (!rig.enable_when_quiet()) return;

    // Let the ring wrap, then trigger once it has passed its end at least once
    bool wrapped = bench.run_until(
        [&] {
            bench.run_for(50 * PS_PER_US);
            return host.reg_read(TRACE_PAGE_COUNT) >= ring_size + 1;
        },
        5 * PS_PER_MS);
    bench.check(wrapped, "the ring wrapped within 5 ms");
    uint32_t status = host.reg_read(TRACE_STATUS);
    bench.check(!(status & STATUS_TRIGGERED), "no trigger before the TRIGGER write, status " + hex32(status));
    uint64_t trigger_ps = bench.now();
    host.reg_write(TRACE_TRIGGER, 1);
    uint64_t trigger_done_ps = bench.now();
    RingState state;
    bool complete = rig.wait_complete(state);
    bench.check((state.status & STATUS_TRIGGERED) && (state.status & STATUS_STOPPED),
                "triggered and stopped without clearing ENABLE, status " + hex32(state.status));
    host.reg_write(TRACE_CONTROL, 0);
    if (!complete) return;
    bench.check(state.page_count > ring_size, format("%u pages written into a ring of %u", state.page_count, ring_size));
    bench.check(state.dropped == 0, format("%u records dropped", state.dropped));
    rig.stop_sent_ps = trigger_ps;
    rig.stop_done_ps = bench.now();

    // Decode from the oldest page at its first record
    gwmodel::TraceParse parse;
    unsigned first_offset = 0;
    if (!rig.decode_ring(state, parse, first_offset)) return;

    // Match each source's records to its frames, without a gap to the end of the capture
    std::map<unsigned, size_t> first_index;
    unsigned matched = rig.compare_all(parse.records, true, &first_index);
    bench.note(format("%u records matched after the wrap", matched));

    // Count the records lost with the overwritten pages, which are the frames before each source's first record
    size_t lost_records = 0, lost_bytes = 0;
    for (auto& [source, sent] : rig.frames) {
        size_t first = first_index.count(source) ? first_index[source] : sent.size();
        for (size_t i = 0; i < first; i++) {
            Presence state_of = rig.presence(sent[i]);
            bench.check(state_of != Presence::optional,
                        format("source %u: frame %u cycle %u at the edge of the capture", source,
                               sent[i].frame.frame_id, sent[i].frame.cycle));
            if (state_of == Presence::required) {
                lost_records++;
                lost_bytes += frame_record_size(sent[i]);
            }
        }
    }
    size_t decoded_bytes = 0;
    for (const gwmodel::TraceRecord& record : parse.records) decoded_bytes += record_size(record);
    size_t before_first = size_t{state.page_count - ring_size} * PAGE_BODY + first_offset -
                          gwmodel::TRACE_PAGE_HEADER_BYTES + (bench.options().flip ? 8 : 0);
    bench.check(lost_bytes == before_first,
                format("%zu bytes of records before the oldest page's first record, the ring gives %zu", lost_bytes,
                       before_first));
    bench.check(lost_records + parse.records.size() == state.records,
                format("%zu lost and %zu decoded records, RECORDS reads %u", lost_records, parse.records.size(),
                       state.records));
    size_t total_bytes = size_t{state.page_count - 1} * PAGE_BODY + state.final_fill -
                         gwmodel::TRACE_PAGE_HEADER_BYTES;
    bench.check(lost_bytes + decoded_bytes == total_bytes,
                format("%zu bytes of records kept, the page count and final fill give %zu", lost_bytes + decoded_bytes,
                       total_bytes));

    // Check the stop rule: counted from the trigger on, the last record brings the bytes to AFTER_TRIGGER.
    // A frame that ended after the TRIGGER reply was certainly counted, one that ended 20 us before it was not.
    size_t counted_high = 0, counted_low = 0, last_size = 0;
    uint64_t last_end = 0;
    for (auto& [record, frame] : rig.pairs) {
        if (frame->end_ps + RECORD_DELAY_PS >= trigger_ps) counted_high += record_size(*record);
        if (frame->end_ps > trigger_done_ps) counted_low += record_size(*record);
        if (frame->end_ps >= last_end) {
            last_end = frame->end_ps;
            last_size = record_size(*record);
        }
    }
    bench.check(counted_high >= after_trigger && counted_low < after_trigger + last_size,
                format("between %zu and %zu record bytes counted from the trigger, the last record of %zu bytes, "
                       "against AFTER_TRIGGER %u",
                       counted_low, counted_high, last_size, after_trigger));
}

// A trace read sent in the first cycle after the SDRAM domain leaves reset
class FirstCycleTraceRead {
public:
    FirstCycleTraceRead(Board& board, uint16_t first, uint16_t count) : board_(board), first_(first), count_(count)
    {
        std::shared_ptr<bool> alive = alive_;
        board.bench.watch([this, alive] {
            if (*alive) sample();
        });
    }
    ~FirstCycleTraceRead() { *alive_ = false; }

    void arm() { armed_ = true; }
    bool sent() const { return sent_; }
    uint8_t tag() const { return tag_; }
    uint64_t release_ps() const { return release_ps_; }

private:
    void sample()
    {
        if (!armed_) return;
        if (board_.resets_released().sdram) {
            tag_ = board_.host.send_trace_read(first_, count_);
            release_ps_ = board_.bench.now();
            sent_ = true;
            armed_ = false;
        }
    }

    Board& board_;
    uint16_t first_, count_;
    bool armed_ = false;
    bool sent_ = false;
    uint8_t tag_ = 0;
    uint64_t release_ps_ = 0;
    std::shared_ptr<bool> alive_ = std::make_shared<bool>(true);
};

void dr17_sdram_reset_readout(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    TraceRig rig(board);
    rig.active = 4;
    if (!rig.bring_up()) return;
    if (!rig.program_ring(0x0100, 0x01FF)) return;
    rig.take_time_reference();
    if (!rig.enable_when_quiet()) return;

    // Fill two pages of the ring
    bool filled = bench.run_until(
        [&] {
            bench.run_for(50 * PS_PER_US);
            return host.reg_read(TRACE_PAGE_COUNT) >= 2;
        },
        5 * PS_PER_MS);
    bench.check(filled, "two trace pages written within 5 ms");
    if (!filled) return;

    // Read 6 pages and reset the SDRAM domain 300 bytes into the second packet
    uint8_t tag = host.send_trace_read(0x0100, 6);
    std::deque<uint8_t>& in = board.usb.from_device();
    const size_t cut_at = 4 + TRACE_PACKET_LENGTH + 4 + 2 + 300;
    if (!bench.run_until([&in, cut_at] { return in.size() >= cut_at; }, 3 * PS_PER_MS)) {
        bench.fail("the first 300 bytes of the second page did not arrive");
        return;
    }
    uint8_t reset_tag = host.send_write(REG_RESET_REQUEST, RESET_SDRAM);
    uint64_t reset_sent_ps = bench.now();
    std::vector<TracePacket> packets = rig.collect(tag, 0x0100, 6, 3 * PS_PER_MS);
    if (packets.size() != 6) return;
    bench.check(!board.resets_released().sdram, "SDRAM domain in reset after the register write");

    // Expect the first page complete, the second cut and filled, the rest not read
    bench.check(packets[0].status == 0, format("first page status %u, expected 0", packets[0].status));
    if (packets[0].status == 0) rig.check_page_data(packets[0], "page before the reset");
    uint8_t expected_cut = bench.options().flip ? 0 : 1;
    bench.check(packets[1].status == expected_cut && packets[1].length == TRACE_PACKET_LENGTH,
                format("second page status %u length %u, expected status %u and length 1027", packets[1].status,
                       packets[1].length, expected_cut));
    if (packets[1].length == TRACE_PACKET_LENGTH) {
        gwmodel::Bytes stored = board.sdram.model().page_bytes(packets[1].page);
        size_t cut = 0;
        while (cut < 1024 && packets[1].bytes[cut] == stored[cut]) cut++;
        bool filler = std::all_of(packets[1].bytes.begin() + static_cast<long>(cut), packets[1].bytes.end(),
                                  [](uint8_t byte) { return byte == 0; });
        bench.note(format("second page genuine up to byte %zu of 1024", cut));
        bench.check(cut >= 300, format("second page genuine only up to byte %zu, 300 had arrived before the reset", cut));
        bench.check(filler, format("second page bytes after %zu are all filler", cut));
    }
    for (unsigned n = 2; n < 6; n++) {
        bench.check(packets[n].length == NOT_READ_LENGTH && packets[n].status == 2,
                    format("page %u after the cut: length %u status %u, expected 3 and 2", n + 1, packets[n].length,
                           packets[n].status));
    }

    // Take the write reply, which follows the trace packets
    HostReply reply = host.receive(host.reply_timeout);
    host.check_reply(reply, TYPE_WRITE, reset_tag, 0, 0, "SDRAM reset request");

    // Register accesses and a trace read while the domain is held in reset
    uint32_t reset_status = host.reg_read(REG_RESET_STATUS);
    bench.check(reset_status & RESET_STATUS_SDRAM, "reset status shows sdram in reset: " + hex32(reset_status));
    uint32_t trace_status = host.reg_read(TRACE_STATUS);
    bench.check(!(trace_status & (STATUS_SDRAM_READY | STATUS_FIFO_OPEN)),
                "SDRAM not ready and capture FIFO closed during the reset, status " + hex32(trace_status));
    host.reg_write(REG_SCRATCH, 0x5D2A0017);
    bench.check(host.reg_read(REG_SCRATCH) == 0x5D2A0017, "scratch written and read during the SDRAM reset");
    std::vector<TracePacket> during = rig.trace_read(0x0100, 2);
    for (const TracePacket& packet : during) {
        bench.check(packet.length == NOT_READ_LENGTH && packet.status == 2,
                    format("page 0x%04X read during the reset: length %u status %u, expected not read", packet.page,
                           packet.length, packet.status));
    }

    // Release the domain with a trace read queued in its first cycle
    FirstCycleTraceRead first(board, 0x0102, 2);
    first.arm();
    host.reg_write(REG_RESET_REQUEST, 0);
    if (!bench.run_until([&first] { return first.sent(); }, 100 * PS_PER_US)) {
        bench.fail("the SDRAM domain did not leave reset within 100 us of the request being cleared");
        return;
    }
    bench.note(format("SDRAM domain held in reset from %.3f to %.3f us", reset_sent_ps / 1e6,
                      first.release_ps() / 1e6));
    std::vector<TracePacket> after = rig.collect(first.tag(), 0x0102, 2, 3 * PS_PER_MS);
    unsigned complete = 0;
    for (const TracePacket& packet : after) {
        bench.check(packet.status != 1, format("page 0x%04X read after the reset is not truncated", packet.page));
        if (packet.status == 0) {
            complete++;
            rig.check_page_data(packet, "page read in the first cycle after the reset");
        }
    }
    bench.note(format("first-cycle trace read: %u of 2 pages complete, the others not read", complete));

    // Wait for the second initialization, then read an old page back whole
    bool ready = bench.run_until(
        [&] {
            bench.run_for(20 * PS_PER_US);
            return (host.reg_read(TRACE_STATUS) & STATUS_SDRAM_READY) != 0;
        },
        1 * PS_PER_MS);
    bench.check(ready, "SDRAM initialized again within 1 ms of the release");
    bench.check(board.sdram.model().initializations() == 2,
                format("the SDRAM model saw %u initializations, expected 2", board.sdram.model().initializations()));
    std::vector<TracePacket> again = rig.trace_read(0x0102, 2);
    for (const TracePacket& packet : again) {
        bench.check(packet.status == 0, format("page 0x%04X after initialization status %u", packet.page, packet.status));
        if (packet.status == 0) rig.check_page_data(packet, "page read after the new initialization");
    }

    // Let the capture go on into a new ring, which must hold every record from the reopening of the FIFO on
    bool refilled = bench.run_until(
        [&] {
            bench.run_for(50 * PS_PER_US);
            return host.reg_read(TRACE_PAGE_COUNT) >= 1;
        },
        5 * PS_PER_MS);
    bench.check(refilled, "a page of the new ring written within 5 ms");
    if (!rig.stop_when_quiet()) return;
    RingState state;
    if (!rig.wait_complete(state)) return;
    gwmodel::TraceParse parse;
    unsigned first_offset = 0;
    if (!rig.decode_ring(state, parse, first_offset)) return;
    std::map<unsigned, size_t> first_index;
    unsigned matched = rig.compare_all(parse.records, true, &first_index);

    // Check that kept and dropped records together cover every frame of the capture
    unsigned frames_in_capture = 0;
    for (auto& [source, sent] : rig.frames) {
        for (size_t i = 0; i < sent.size(); i++) {
            Presence presence = rig.presence(sent[i]);
            bench.check(presence != Presence::optional, format("source %u: frame %u cycle %u at the capture's edge",
                                                              source, sent[i].frame.frame_id, sent[i].frame.cycle));
            if (presence == Presence::required) frames_in_capture++;
            bool late = sent[i].start_ps > first.release_ps() + 20 * PS_PER_US;
            if (late && presence == Presence::required && i < first_index[source]) {
                bench.fail(format("source %u: frame %u cycle %u after the reopening has no record in the new ring",
                                  source, sent[i].frame.frame_id, sent[i].frame.cycle));
            }
        }
    }
    bench.note(format("%u records in the new ring, %u kept and %u dropped in all against %u frames", matched,
                      state.records, state.dropped, frames_in_capture));
    bench.check(state.records + state.dropped == frames_in_capture,
                format("RECORDS %u and DROPPED %u against %u frames in the capture", state.records, state.dropped,
                       frames_in_capture));
    bench.check(state.dropped > 0, "records offered during the reset are counted as dropped");
    uint32_t scratch = host.reg_read(REG_SCRATCH);
    bench.check(scratch == 0x5D2A0017, "scratch kept through the SDRAM reset: " + hex32(scratch));
    bench.check(host.partial_bytes() == 0, "no stray bytes after the readout");
}

// Read pages with the device's data valid only from the assumed tAC after its CK edge to tOH after the next
void sdram_read_window(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    TraceRig rig(board);
    if (!board.power_up()) return;
    bool ready = bench.run_until(
        [&] {
            bench.run_for(20 * PS_PER_US);
            return (host.reg_read(TRACE_STATUS) & STATUS_SDRAM_READY) != 0;
        },
        1 * PS_PER_MS);
    bench.check(ready, "SDRAM initialized within 1 ms of the power-up");

    // Give the two pages bytes that differ from column to column, so a column taken early or late fails at byte 0
    for (unsigned page : {0x0123u, 0x0124u}) {
        std::vector<uint8_t> bytes(1024);
        for (size_t i = 0; i < bytes.size(); ++i) bytes[i] = static_cast<uint8_t>(i * 7 + (i >> 8) + page);
        board.sdram.model().set_page_bytes(page, bytes);
    }

    // Read two pages with the default window, then with the assumed one
    for (uint64_t access_ps : {board.sdram.hold_ps, uint64_t{5400}}) {
        board.sdram.access_ps = access_ps;
        std::vector<TracePacket> packets = rig.trace_read(0x0123, 2);
        for (const TracePacket& packet : packets) {
            bench.check(packet.status == 0, format("page 0x%04X status %u", packet.page, packet.status));
            if (packet.status == 0) {
                rig.check_page_data(packet, format("data valid from %.1f ns after CK", access_ps / 1e3));
            }
        }
        bench.note(format("two pages read with read data valid from %.1f ns after each CK edge", access_ps / 1e3));
    }
}

}  // namespace

std::vector<TestCase> trace_tests()
{
    return {
        {"trace_readout", 12000, trace_readout},
        {"trace_rejected_frames", 12000, trace_rejected_frames},
        {"trace_tag_failures", 12000, trace_tag_failures},
        {"trace_ring_wrap", 25000, trace_ring_wrap},
        {"dr17_sdram_reset_readout", 20000, dr17_sdram_reset_readout},
        {"sdram_read_window", 2000, sdram_read_window},
    };
}

}  // namespace tb

// Uplink receive and downstream tests

#include <algorithm>
#include <cstdio>
#include <memory>
#include <set>

#include "gwmodel/downstream.h"
#include "reset_watch.h"
#include "scenario.h"
#include "tests.h"

namespace tb {

namespace {

constexpr uint32_t WINDOW_DOWNSTREAM = 0x0032u << 16;
constexpr uint32_t DOWNSTREAM_TABLE_COMMAND = WINDOW_DOWNSTREAM + 0x0C;
constexpr uint32_t DOWNSTREAM_COUNTERS = WINDOW_DOWNSTREAM + 0x10;

constexpr uint32_t MAC_SOURCE_HIGH = 0x08;
constexpr uint32_t MAC_SOURCE_LOW = 0x0C;
constexpr uint32_t MAC_RECEIVED = 0x30;
constexpr uint32_t MAC_DISCARDS = 0x40;
constexpr uint32_t MAC_PHY_CONTROL = 0x68;

constexpr uint32_t CAN_TX_LEVEL = 0x1C;
constexpr uint32_t CAN_UPLINK_DROPPED = 0x30;
constexpr unsigned CAN_CHANNELS = 16;

constexpr unsigned ENTRIES_PER_CONTAINER = 255;

const char* const DISCARD_NAMES[8] = {"FCS_ERRORS", "RUNTS",       "TOO_LONG",         "SYMBOL_ERRORS",
                                      "OVERFLOWS",  "RESET_DROPS", "ADDRESS_DISCARDS", "ETHERTYPE_DISCARDS"};
constexpr unsigned DISCARD_RESET = 5;

const char* const DOWNSTREAM_NAMES[12] = {"CONTAINERS0", "CONTAINERS1", "ENTRIES0",   "ENTRIES1",
                                          "MISSES0",     "MISSES1",     "MALFORMED0", "MALFORMED1",
                                          "CAN_FRAMES",  "CAN_DROPPED", "FLEXRAY_FRAMES", "FLEXRAY_DROPPED"};

uint32_t mac_register(unsigned uplink, uint32_t offset) { return WINDOW_MAC + (uplink << 16) + offset; }
uint32_t can_register(unsigned channel, uint32_t offset) { return WINDOW_CAN + 0x100 * channel + offset; }

// Receive counters of one uplink, discards in register order
struct ReceiveCounters {
    uint32_t received = 0;
    std::vector<uint32_t> discards = std::vector<uint32_t>(8, 0);
};

ReceiveCounters read_receive_counters(HostPort& host, unsigned uplink)
{
    ReceiveCounters counters;
    counters.received = host.reg_read(mac_register(uplink, MAC_RECEIVED));
    std::vector<uint32_t> words = host.burst_read(mac_register(uplink, MAC_DISCARDS), 8);
    if (words.size() == 8) counters.discards = words;
    return counters;
}

// What one frame carries, and what the downstream path must make of it when the frame is passed on
struct FrameContent {
    std::vector<uint8_t> wire;   // destination address to FCS
    unsigned entries = 0;
    unsigned misses = 0;
    std::array<unsigned, CAN_CHANNELS> can_frames{};
    std::array<unsigned, CAN_CHANNELS> can_bytes{};
};

// Totals that the counters must show for a set of passed frames
struct Expected {
    uint64_t frames = 0;
    uint64_t entries = 0;
    uint64_t misses = 0;
    std::array<uint64_t, CAN_CHANNELS> can_frames{};
    std::array<uint64_t, CAN_CHANNELS> can_bytes{};

    void add(const FrameContent& content)
    {
        frames++;
        entries += content.entries;
        misses += content.misses;
        for (unsigned c = 0; c < CAN_CHANNELS; c++) {
            can_frames[c] += content.can_frames[c];
            can_bytes[c] += content.can_bytes[c];
        }
    }

    uint64_t all_can_frames() const
    {
        uint64_t total = 0;
        for (uint64_t frames_of_channel : can_frames) total += frames_of_channel;
        return total;
    }
};

// Downstream table and containers built with the reference model
class Downstream {
public:
    explicit Downstream(Board& board) : board_(board) {}

    std::array<gwmodel::MacAddress, 2> own{};
    gwmodel::MacAddress peer{{0x02, 0x50, 0x48, 0x59, 0x00, 0x01}};
    gwmodel::RouteTable table;

    // Route IDs 0x100 to 0x103 of every CAN bus to its channel from both uplinks, and ID 0x100 of bus 24 to
    // channel 16, which is not built, so its entries are misses
    bool load_table()
    {
        Bench& bench = board_.bench;
        HostPort& host = board_.host;
        std::vector<gwmodel::RouteEntry> routes;
        for (unsigned uplink = 0; uplink < 2; uplink++) {
            for (unsigned channel = 0; channel <= CAN_CHANNELS; channel++) {
                gwmodel::DownstreamTarget target;
                target.target = channel;
                unsigned ids = channel == CAN_CHANNELS ? 1 : 4;
                for (unsigned k = 0; k < ids; k++) {
                    uint64_t key = gwmodel::downstream_route_key(uplink, 8 + channel, false, 0x100 + k);
                    routes.push_back({key, gwmodel::downstream_result(target)});
                }
            }
        }
        gwmodel::RouteBuild build = gwmodel::build_downstream_table(routes);
        bench.check(build.ok, "downstream table builds: " + build.error);
        if (!build.ok) return false;
        table = build.table;

        // Wait until the table has cleared its arrays, then write every valid bucket
        bool ready = bench.run_until([&] { return (host.reg_read(DOWNSTREAM_TABLE_COMMAND) >> 29) & 1; },
                                     100 * PS_PER_US);
        bench.check(ready, "downstream table reports ready");
        if (!ready) return false;
        unsigned written = 0;
        auto write = [&](unsigned array, unsigned index, const gwmodel::RouteWord& word) {
            if (!word.valid) return;
            uint64_t low = (static_cast<uint64_t>(word.key) << 33) | word.result;
            uint32_t top = static_cast<uint32_t>(0x80 | ((word.key >> 31) & 0x7F));
            host.burst_write(WINDOW_DOWNSTREAM, {static_cast<uint32_t>(low), static_cast<uint32_t>(low >> 32), top,
                                                 (array << 30) | (index & 0x3FF)});
            written++;
        };
        for (unsigned i = 0; i < table.first.size(); i++) write(0, i, table.first[i]);
        for (unsigned i = 0; i < table.second.size(); i++) write(1, i, table.second[i]);
        bench.check(written == routes.size(), "downstream table of " + std::to_string(routes.size()) +
                                                  " routes written as " + std::to_string(written) + " buckets");
        board_.bench.note("downstream table of " + std::to_string(written) + " routes loaded");

        // Take each uplink's own address from its registers
        for (unsigned uplink = 0; uplink < 2; uplink++) {
            uint32_t high = host.reg_read(mac_register(uplink, MAC_SOURCE_HIGH));
            uint32_t low = host.reg_read(mac_register(uplink, MAC_SOURCE_LOW));
            own[uplink] = {{static_cast<uint8_t>(high >> 24), static_cast<uint8_t>(high >> 16),
                            static_cast<uint8_t>(high >> 8), static_cast<uint8_t>(high),
                            static_cast<uint8_t>(low >> 8), static_cast<uint8_t>(low)}};
        }
        return !bench.stopped();
    }

    gwmodel::PackEntry entry(unsigned bus, uint32_t id) const
    {
        gwmodel::PackEntry entry;
        entry.source = bus;
        entry.can = true;
        entry.id = id;
        return entry;
    }

    // An entry whose ID no route names, on any CAN bus
    gwmodel::PackEntry miss(std::mt19937_64& random) const
    {
        std::uniform_int_distribution<unsigned> bus(8, 8 + CAN_CHANNELS);
        std::uniform_int_distribution<uint32_t> id(0x200, 0x7FF);
        return entry(bus(random), id(random));
    }

    // Pack the entries into one bulk container with the model's packer and frame it for the uplink
    FrameContent frame(unsigned uplink, const std::vector<gwmodel::PackEntry>& entries)
    {
        Bench& bench = board_.bench;
        FrameContent content;
        std::vector<gwmodel::Container> closed;
        for (const gwmodel::PackEntry& packed : entries) {
            gwmodel::PackArrival arrival;
            arrival.entry = packed;
            arrival.uplink = uplink;
            arrival.cycle = cycle_;
            std::vector<gwmodel::Container> full = packer_.arrive(arrival);
            closed.insert(closed.end(), full.begin(), full.end());
        }
        std::vector<gwmodel::Container> rest = packer_.finish();
        closed.insert(closed.end(), rest.begin(), rest.end());
        cycle_ += 1000000;
        if (closed.size() != 1) {
            bench.fail("test entries made " + std::to_string(closed.size()) + " containers, not one");
            return content;
        }
        content.wire = gwmodel::uplink_frame(own[uplink], peer, gwmodel::DEFAULT_ETHERTYPE, closed[0].payload);

        // Ask the model what the downstream table makes of each entry
        for (const gwmodel::PackEntry& packed : entries) {
            content.entries++;
            gwmodel::DownstreamOutcome outcome = gwmodel::downstream_lookup(table, uplink, packed);
            if (!outcome.accepted || outcome.target.flexray || outcome.target.target >= CAN_CHANNELS) {
                content.misses++;
                continue;
            }
            content.can_frames[outcome.target.target]++;
            content.can_bytes[outcome.target.target] += 8 * static_cast<unsigned>(outcome.words.size());
        }
        return content;
    }

private:
    Board& board_;
    gwmodel::Packer packer_{gwmodel::PackerSettings{2750, 100000}};
    uint64_t cycle_ = 0;
};

// Keeps one uplink's PHY sending at line rate, and keeps what every frame carries
class Feeder {
public:
    Feeder(RgmiiPhy& phy, std::function<FrameContent(uint64_t)> make) : phy_(phy), make_(std::move(make))
    {
        phy_.on_start = [this](const PhyRecord&) {
            if (running && phy_.queued() < 2) queue_next();
        };
    }

    bool running = false;
    std::vector<FrameContent> contents;
    std::set<uint64_t> lost;

    void start()
    {
        running = true;
        while (phy_.queued() < 2) queue_next();
    }

    uint64_t send(const FrameContent& content, bool next_cycle = false)
    {
        contents.push_back(content);
        uint64_t tag = contents.size() - 1;
        if (next_cycle) phy_.send_next_cycle(content.wire, tag);
        else phy_.send(content.wire, tag);
        return tag;
    }

    // Totals of every frame that went onto the wire and is not expected to be lost
    Expected passed() const
    {
        Expected expected;
        for (const PhyRecord& record : phy_.records()) {
            if (!lost.count(record.tag)) expected.add(contents.at(record.tag));
        }
        return expected;
    }

private:
    void queue_next() { send(make_(contents.size())); }

    RgmiiPhy& phy_;
    std::function<FrameContent(uint64_t)> make_;
};

// Follows the receive domain resets, and starts a frame in the first RXC cycle after one ends
class ReceiveResets {
public:
    explicit ReceiveResets(Board& board) : board_(board)
    {
        std::shared_ptr<bool> alive = alive_;
        board.bench.watch([this, alive] {
            if (*alive) sample();
        });
    }

    ~ReceiveResets() { *alive_ = false; }

    std::array<uint64_t, 2> asserted_ps{};
    std::array<uint64_t, 2> released_ps{};
    std::array<std::function<void()>, 2> on_release;

private:
    void sample()
    {
        DomainResets released = board_.resets_released();
        bool now[2] = {released.rx0, released.rx1};
        for (unsigned u = 0; u < 2; u++) {
            if (!now[u] && last_[u]) asserted_ps[u] = board_.bench.now();
            if (now[u] && !last_[u]) {
                released_ps[u] = board_.bench.now();
                if (on_release[u]) {
                    std::function<void()> action = std::move(on_release[u]);
                    on_release[u] = nullptr;
                    action();
                }
            }
            last_[u] = now[u];
        }
    }

    Board& board_;
    bool last_[2] = {true, true};
    std::shared_ptr<bool> alive_ = std::make_shared<bool>(true);
};

// Everything a downstream test needs on both uplinks
struct UplinkTraffic {
    explicit UplinkTraffic(Board& board_) : board(board_), downstream(board_), resets(board_) {}

    Board& board;
    Downstream downstream;
    ReceiveResets resets;
    std::array<std::unique_ptr<Feeder>, 2> feeders;
    std::array<ReceiveCounters, 2> counters_before;
    std::vector<uint32_t> downstream_before = std::vector<uint32_t>(12, 0);
    std::array<uint32_t, CAN_CHANNELS> levels_before{};

    // Read every counter that the final check compares
    void take_counters_before()
    {
        HostPort& host = board.host;
        for (unsigned u = 0; u < 2; u++) counters_before[u] = read_receive_counters(host, u);
        downstream_before = host.burst_read(DOWNSTREAM_COUNTERS, 12);
        for (unsigned c = 0; c < CAN_CHANNELS; c++) levels_before[c] = host.reg_read(can_register(c, CAN_TX_LEVEL));
    }

    // Stop both feeders and let every frame leave the wire and the downstream path
    void drain()
    {
        Bench& bench = board.bench;
        for (auto& feeder : feeders) feeder->running = false;
        bool idle = bench.run_until([&] { return board.phy[0]->idle() && board.phy[1]->idle(); }, 200 * PS_PER_US);
        bench.check(idle, "both PHYs sent their queued frames");
        bench.run_for(20 * PS_PER_US);
    }

    // Compare every receive, downstream and CAN counter with the frames that should have passed
    void check_counters(const std::array<uint64_t, 2>& reset_drops)
    {
        Bench& bench = board.bench;
        HostPort& host = board.host;
        std::array<Expected, 2> expected = {feeders[0]->passed(), feeders[1]->passed()};
        std::vector<uint32_t> downstream_after = host.burst_read(DOWNSTREAM_COUNTERS, 12);
        if (downstream_after.size() != 12) {
            bench.fail("downstream counters could not be read");
            return;
        }
        auto delta = [&](unsigned index) { return downstream_after[index] - downstream_before.at(index); };

        for (unsigned u = 0; u < 2; u++) {
            std::string where = "uplink " + std::to_string(u) + ": ";
            ReceiveCounters after = read_receive_counters(host, u);
            uint32_t received = after.received - counters_before[u].received;
            char text[200];
            std::snprintf(text, sizeof text,
                          "uplink %u: %zu frames on the wire, %llu expected to pass, RECEIVED %u, RESET_DROPS %u, "
                          "OVERFLOWS %u",
                          u, board.phy[u]->records().size(), static_cast<unsigned long long>(expected[u].frames),
                          received, after.discards[DISCARD_RESET] - counters_before[u].discards[DISCARD_RESET],
                          after.discards[4] - counters_before[u].discards[4]);
            bench.note(text);
            bench.check(received == expected[u].frames, where + "RECEIVED counted " + std::to_string(received) +
                                                            " frames, expected " + std::to_string(expected[u].frames));
            for (unsigned d = 0; d < 8; d++) {
                uint32_t counted = after.discards[d] - counters_before[u].discards[d];
                uint64_t want = d == DISCARD_RESET ? reset_drops[u] : 0;
                bench.check(counted == want, where + DISCARD_NAMES[d] + " counted " + std::to_string(counted) +
                                                 ", expected " + std::to_string(want));
            }
            bench.check(delta(0 + u) == expected[u].frames,
                        where + "CONTAINERS " + std::to_string(delta(0 + u)) + ", expected " +
                            std::to_string(expected[u].frames));
            bench.check(delta(2 + u) == expected[u].entries,
                        where + "ENTRIES " + std::to_string(delta(2 + u)) + ", expected " +
                            std::to_string(expected[u].entries));
            bench.check(delta(4 + u) == expected[u].misses,
                        where + "MISSES " + std::to_string(delta(4 + u)) + ", expected " +
                            std::to_string(expected[u].misses));
            bench.check(delta(6 + u) == 0, where + "MALFORMED " + std::to_string(delta(6 + u)));
        }
        uint64_t can_frames = expected[0].all_can_frames() + expected[1].all_can_frames();
        if (bench.options().flip) can_frames++;
        bench.check(delta(8) == can_frames,
                    "CAN_FRAMES " + std::to_string(delta(8)) + ", expected " + std::to_string(can_frames));
        for (unsigned index = 9; index < 12; index++) {
            bench.check(delta(index) == 0, std::string(DOWNSTREAM_NAMES[index]) + " " + std::to_string(delta(index)));
        }

        // Every accepted entry waits in its channel's uplink share, because no channel runs
        for (unsigned c = 0; c < CAN_CHANNELS; c++) {
            uint32_t level = host.reg_read(can_register(c, CAN_TX_LEVEL));
            uint32_t dropped = host.reg_read(can_register(c, CAN_UPLINK_DROPPED));
            uint64_t bytes = expected[0].can_bytes[c] + expected[1].can_bytes[c];
            uint32_t uplink_bytes = (level & 0x1FFF) - (levels_before[c] & 0x1FFF);
            bench.check(uplink_bytes == bytes, "CAN channel " + std::to_string(c) + " TX_LEVEL uplink share " +
                                                   std::to_string(uplink_bytes) + " bytes, expected " +
                                                   std::to_string(bytes));
            bench.check((level >> 16) == (levels_before[c] >> 16),
                        "CAN channel " + std::to_string(c) + " bus share level " + hex32(level));
            bench.check(dropped == 0,
                        "CAN channel " + std::to_string(c) + " UPLINK_DROPPED " + std::to_string(dropped));
        }
        char text[160];
        std::snprintf(text, sizeof text, "%llu entries looked up, %llu misses, %llu CAN frames queued",
                      static_cast<unsigned long long>(expected[0].entries + expected[1].entries),
                      static_cast<unsigned long long>(expected[0].misses + expected[1].misses),
                      static_cast<unsigned long long>(can_frames));
        bench.note(text);
    }
};

// Power up, load the table and read the counters before any traffic
bool start_traffic_test(UplinkTraffic& traffic)
{
    Board& board = traffic.board;
    if (!board.power_up()) return false;
    if (!board.window_answers(DOWNSTREAM_TABLE_COMMAND)) {
        board.bench.not_run("downstream window answers with an error");
        return false;
    }
    if (!traffic.downstream.load_table()) return false;
    traffic.take_counters_before();
    return !board.bench.stopped();
}

// A container of 255 four-byte entries, of which the given number go to CAN channels of the uplink's half
FrameContent line_rate_frame(Downstream& downstream, unsigned uplink, uint64_t index, unsigned accepted,
                             std::mt19937_64& random)
{
    std::vector<gwmodel::PackEntry> entries;
    std::uniform_int_distribution<unsigned> position(0, ENTRIES_PER_CONTAINER - 1);
    std::set<unsigned> positions;
    while (positions.size() < accepted) positions.insert(position(random));
    unsigned next = 0;
    for (unsigned i = 0; i < ENTRIES_PER_CONTAINER; i++) {
        if (positions.count(i)) {
            unsigned channel = (8 * uplink + index + next) % CAN_CHANNELS;
            entries.push_back(downstream.entry(8 + channel, 0x100 + next % 4));
            next++;
        } else if (i == ENTRIES_PER_CONTAINER - 1) {
            entries.push_back(downstream.entry(8 + CAN_CHANNELS, 0x100));
        } else {
            entries.push_back(downstream.miss(random));
        }
    }
    return downstream.frame(uplink, entries);
}

// Both uplinks at line rate with containers of 255 four-byte entries
void run_line_rate(Board& board, unsigned containers, unsigned accepted)
{
    Bench& bench = board.bench;
    UplinkTraffic traffic(board);
    if (!start_traffic_test(traffic)) return;

    std::mt19937_64& random = bench.random();
    for (unsigned u = 0; u < 2; u++) {
        traffic.feeders[u] = std::make_unique<Feeder>(*board.phy[u], [&traffic, &random, u, accepted](uint64_t index) {
            return line_rate_frame(traffic.downstream, u, index, accepted, random);
        });
    }
    for (auto& feeder : traffic.feeders) feeder->start();
    bool sent = bench.run_until(
        [&] { return board.phy[0]->records().size() >= containers && board.phy[1]->records().size() >= containers; },
        containers * 12 * PS_PER_US);
    bench.check(sent, "both uplinks sent " + std::to_string(containers) + " containers");
    traffic.drain();

    // Show that the wire was busy: back-to-back frames with the shortest gap
    for (unsigned u = 0; u < 2; u++) {
        const std::vector<PhyRecord>& records = board.phy[u]->records();
        uint64_t byte_times = 0;
        for (const PhyRecord& record : records) byte_times += record.bytes + 8 + MIN_GAP_BYTES;
        double busy_ps = static_cast<double>(records.back().end_ps + MIN_GAP_BYTES * 8000 - records.front().start_ps);
        double load = byte_times * board.rxc[u]->period_ps() / busy_ps;
        char text[120];
        std::snprintf(text, sizeof text, "uplink %u: %zu frames in %.1f us, %.4f of line rate", u, records.size(),
                      busy_ps / 1e6, load);
        bench.note(text);
        bench.check(load > 0.999, "uplink " + std::to_string(u) + " ran at line rate");
    }
    traffic.check_counters({0, 0});
}

void dr5_downstream_line_rate(Board& board) { run_line_rate(board, 40, 16); }
void dr5_downstream_line_rate_full(Board& board) { run_line_rate(board, 200, 4); }

// A short container: two entries for the channel of the frame's class, the rest misses
FrameContent short_frame(Downstream& downstream, unsigned uplink, uint64_t index, std::mt19937_64& random)
{
    std::uniform_int_distribution<unsigned> length(8, 40);
    unsigned count = length(random);
    unsigned channel = 8 * uplink + index % 8;
    std::vector<gwmodel::PackEntry> entries;
    for (unsigned i = 0; i < count; i++) {
        if (i == 1 || i == count - 2) entries.push_back(downstream.entry(8 + channel, 0x100 + i % 4));
        else entries.push_back(downstream.miss(random));
    }
    return downstream.frame(uplink, entries);
}

// A long container that keeps the wire busy for 8.5 us, all of it misses
FrameContent long_frame(Downstream& downstream, unsigned uplink, std::mt19937_64& random)
{
    std::vector<gwmodel::PackEntry> entries;
    for (unsigned i = 0; i < ENTRIES_PER_CONTAINER; i++) entries.push_back(downstream.miss(random));
    return downstream.frame(uplink, entries);
}

enum class ReceiveReset { request, link_down, clock };

const char* reset_name(ReceiveReset kind)
{
    switch (kind) {
    case ReceiveReset::request: return "register request";
    case ReceiveReset::link_down: return "LINK_DOWN";
    case ReceiveReset::clock: return "stopped RXC";
    }
    return "";
}

// Cut a long frame on one uplink with a receive reset, then start a frame in the first RXC cycle after it ends.
// Both frames are lost and counted as RESET, every other frame passes.
void reset_in_frame(UplinkTraffic& traffic, unsigned uplink, ReceiveReset kind, uint32_t rejoin_cycles)
{
    Board& board = traffic.board;
    Bench& bench = board.bench;
    HostPort& host = board.host;
    RgmiiPhy& phy = *board.phy[uplink];
    Feeder& feeder = *traffic.feeders[uplink];
    std::string what = "rx" + std::to_string(uplink) + " reset by " + reset_name(kind);
    std::mt19937_64& random = bench.random();

    // Let the receiver finish every frame, then put the long frame on the wire
    feeder.running = false;
    bench.run_until([&] { return phy.idle(); }, 100 * PS_PER_US);
    bench.run_for(10 * PS_PER_US);
    uint64_t victim = feeder.send(long_frame(traffic.downstream, uplink, random));
    feeder.lost.insert(victim);
    bench.run_until([&] { return !phy.records().empty() && phy.records().back().tag == victim; }, 20 * PS_PER_US);
    uint64_t victim_start = phy.records().back().start_ps;
    std::uniform_int_distribution<uint64_t> into(1500, 3000);
    bench.run_until(victim_start + into(random) * PS_PER_NS);

    // Reset the receive domain in mid-frame
    Untouched untouched;
    (uplink == 0 ? untouched.rx0 : untouched.rx1) = false;
    ResetWatch watch(board, untouched);
    watch.armed = true;
    uint64_t cause_ps = bench.now();
    switch (kind) {
    case ReceiveReset::request: host.reg_write(REG_RESET_REQUEST, 2u << uplink); break;
    case ReceiveReset::link_down: host.reg_write(mac_register(uplink, MAC_PHY_CONTROL), 2); break;
    case ReceiveReset::clock: phy.stop_clock(); break;
    }
    auto in_reset = [&] { return uplink == 0 ? !board.resets_released().rx0 : !board.resets_released().rx1; };
    bool entered = bench.run_until(in_reset, 20 * PS_PER_US);
    bench.check(entered, what + ": domain entered reset");
    if (!entered) return;
    const PhyRecord& record = phy.records().at(phy.records().size() - 1);
    uint64_t hit_ps = kind == ReceiveReset::clock ? cause_ps : traffic.resets.asserted_ps[uplink];
    bench.check(record.tag == victim && hit_ps > record.start_ps && (record.end_ps == 0 || hit_ps <= record.end_ps),
                what + ": reset at " + std::to_string(hit_ps / 1000) + " ns is not inside the frame on the wire");
    char text[160];
    std::snprintf(text, sizeof text, "%s %.2f us into a frame of %zu bytes", what.c_str(),
                  (hit_ps - victim_start) / 1e6, record.bytes);
    bench.note(text);

    // Hold the reset past the end of the frame and check the status bits
    bench.run_for(kind == ReceiveReset::clock ? 40 * PS_PER_US : 12 * PS_PER_US);
    uint32_t status = host.reg_read(REG_RESET_STATUS);
    bench.check((status >> (3 + uplink)) & 1, what + ": STATUS " + hex32(status) + " shows the domain in reset");
    if (kind == ReceiveReset::clock) {
        bench.check((status >> (7 + uplink)) & 1, what + ": STATUS " + hex32(status) + " shows the clock lost");
    }
    if (kind == ReceiveReset::link_down) {
        bench.check((status >> (10 + uplink)) & 1, what + ": STATUS " + hex32(status) + " shows the link down");
    }
    bench.check(in_reset(), what + ": domain still in reset");

    // Queue a long frame for the first RXC cycle after the reset, then end the reset
    FrameContent first = long_frame(traffic.downstream, uplink, random);
    uint64_t first_tag = UINT64_MAX;
    traffic.resets.on_release[uplink] = [&feeder, &first, &first_tag] { first_tag = feeder.send(first, true); };
    feeder.running = true;
    uint64_t end_cause_ps = bench.now();
    switch (kind) {
    case ReceiveReset::request: host.reg_write(REG_RESET_REQUEST, 0); break;
    case ReceiveReset::link_down: host.reg_write(mac_register(uplink, MAC_PHY_CONTROL), 0); break;
    case ReceiveReset::clock: phy.start_clock(bench.now() + 1000); break;
    }
    bool released = bench.run_until([&] { return first_tag != UINT64_MAX; }, 2 * PS_PER_MS);
    bench.check(released, what + ": domain left reset");
    if (!released) {
        traffic.resets.on_release[uplink] = nullptr;
        return;
    }
    feeder.lost.insert(first_tag);
    uint64_t release_ps = traffic.resets.released_ps[uplink];
    if (rejoin_cycles > 0) {
        double waited_us = (release_ps - end_cause_ps) / 1e6;
        double rejoin_us = rejoin_cycles * 0.02;
        bench.check(waited_us >= rejoin_us,
                    what + ": domain rejoined after " + std::to_string(waited_us) + " us, before RX_REJOIN");
        std::snprintf(text, sizeof text, "%s: rejoined %.2f us after the cause ended, RX_REJOIN %.2f us",
                      what.c_str(), waited_us, rejoin_us);
        bench.note(text);
    }

    // The frame starts at the first rising RXC edge after the release
    bench.run_until([&] { return phy.records().back().tag == first_tag; }, 1 * PS_PER_US);
    const PhyRecord& started = phy.records().back();
    double after_ns = (static_cast<double>(started.start_ps) - static_cast<double>(release_ps)) / 1000.0;
    bench.check(started.tag == first_tag && after_ns > 0 && after_ns <= 1.5 * board.rxc[uplink]->period_ps() / 1000.0,
                what + ": frame started " + std::to_string(after_ns) + " ns after the release");
    watch.armed = false;
}

// Both uplinks at line rate with short containers, and each receive domain of one uplink reset twice in mid-frame
void run_reset_mid_traffic(Board& board, unsigned uplink)
{
    Bench& bench = board.bench;
    UplinkTraffic traffic(board);
    if (!start_traffic_test(traffic)) return;

    std::mt19937_64& random = bench.random();
    for (unsigned u = 0; u < 2; u++) {
        traffic.feeders[u] = std::make_unique<Feeder>(*board.phy[u], [&traffic, &random, u](uint64_t index) {
            return short_frame(traffic.downstream, u, index, random);
        });
    }
    for (auto& feeder : traffic.feeders) feeder->start();
    bench.run_for(40 * PS_PER_US);
    reset_in_frame(traffic, uplink, ReceiveReset::request, 0);
    bench.run_for(40 * PS_PER_US);
    reset_in_frame(traffic, uplink, ReceiveReset::link_down, 500);
    bench.run_for(40 * PS_PER_US);
    traffic.drain();

    std::array<uint64_t, 2> reset_drops{};
    reset_drops[uplink] = 4;
    if (bench.options().flip) reset_drops[uplink] = 3;
    traffic.check_counters(reset_drops);
}

void rx0_reset_mid_traffic(Board& board) { run_reset_mid_traffic(board, 0); }
void rx1_reset_mid_traffic(Board& board) { run_reset_mid_traffic(board, 1); }

// RXC of uplink 0 stopped in mid-frame while every cluster runs its schedule
void uplink_clock_lost_mid_frame(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    Scenario scenario(board);
    for (unsigned cluster = 0; cluster < 4; cluster++) {
        scenario.plans[cluster] = standard_plan(cluster, short_cluster(), bench.random());
    }
    scenario.add_standard_routes();
    if (!scenario.bring_up()) return;
    scenario.route_from_now();

    // Downstream traffic on both uplinks next to the FlexRay traffic
    UplinkTraffic traffic(board);
    if (!traffic.downstream.load_table()) return;
    uint32_t rejoin = 1500;
    host.reg_write(REG_RX_REJOIN, rejoin);
    traffic.take_counters_before();
    uint32_t losses_before = host.reg_read(REG_LOSS_COUNT);
    std::mt19937_64& random = bench.random();
    for (unsigned u = 0; u < 2; u++) {
        traffic.feeders[u] = std::make_unique<Feeder>(*board.phy[u], [&traffic, &random, u](uint64_t index) {
            return short_frame(traffic.downstream, u, index, random);
        });
    }
    std::vector<uint32_t> sync_before;
    for (unsigned cluster = 0; cluster < 4; cluster++) {
        sync_before.push_back(host.reg_read(cluster_register(cluster, FR_SYNC)));
    }

    // Feed both uplinks only around the outage, so the CAN uplink shares never fill
    for (auto& feeder : traffic.feeders) feeder->start();
    bench.run_for(60 * PS_PER_US);
    reset_in_frame(traffic, 0, ReceiveReset::clock, rejoin);
    uint32_t losses = host.reg_read(REG_LOSS_COUNT);
    bench.check((losses & 0xFF) == (losses_before & 0xFF) + 1,
                "rx0 clock loss count " + hex32(losses) + " before " + hex32(losses_before));
    bench.run_for(100 * PS_PER_US);
    traffic.drain();
    std::array<uint64_t, 2> reset_drops{2, 0};
    if (bench.options().flip) reset_drops[0] = 1;
    traffic.check_counters(reset_drops);

    // Keep the FlexRay traffic going, then check the schedules and every routed frame
    scenario.run_cycles(1, 2);
    for (unsigned cluster = 0; cluster < 4; cluster++) {
        uint32_t sync = host.reg_read(cluster_register(cluster, FR_SYNC));
        bench.check(((sync >> 8) & 0xFF) == ((sync_before[cluster] >> 8) & 0xFF),
                    "cluster " + std::to_string(cluster) + " kept its schedule, sync losses " + hex32(sync));
        bench.check(scenario.config.poc_state(cluster) == POC_NORMAL_ACTIVE,
                    "cluster " + std::to_string(cluster) + " still in normal active");
    }
    scenario.finish();
}

}  // namespace

std::vector<TestCase> uplink_rx_tests()
{
    return {
        {"dr5_downstream_line_rate", 3000, dr5_downstream_line_rate},
        {"dr5_downstream_line_rate_full", 6000, dr5_downstream_line_rate_full},
        {"rx0_reset_mid_traffic", 3000, rx0_reset_mid_traffic},
        {"rx1_reset_mid_traffic", 3000, rx1_reset_mid_traffic},
        {"uplink_clock_lost_mid_frame", 30000, uplink_clock_lost_mid_frame},
    };
}

}  // namespace tb

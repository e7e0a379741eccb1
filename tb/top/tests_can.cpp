// CAN-FD tests

#include <cstdio>
#include <memory>

#include "can_bus.h"
#include "gateway_config.h"
#include "tests.h"
#include "uplink_scoreboard.h"

namespace tb {

namespace {

// Channel registers, channel c at 0x100 c in window 0x0050
constexpr uint32_t CAN_CONTROL = 0x00;
constexpr uint32_t CAN_MODE = 0x04;
constexpr uint32_t CAN_NOMINAL_TIMING = 0x08;
constexpr uint32_t CAN_DATA_TIMING = 0x0C;
constexpr uint32_t CAN_TDC = 0x10;
constexpr uint32_t CAN_STATUS = 0x18;
constexpr uint32_t CAN_RX_FRAMES = 0x20;
constexpr uint32_t CAN_TX_FRAMES = 0x28;
constexpr uint32_t CAN_BUS_DROPPED = 0x34;
constexpr uint32_t CAN_BUS_ERRORS = 0x38;
constexpr uint32_t CAN_MODE_FD = 1;
constexpr unsigned CAN_SOURCE_BASE = 8;

uint32_t can_register(unsigned channel, uint32_t offset)
{
    return WINDOW_CAN + channel * 0x100 + offset;
}

// The bench's time line as the bus model sees it
class BenchTimeline : public CanTimeline {
public:
    explicit BenchTimeline(Bench& bench) : bench_(bench) {}
    uint64_t now() const override { return bench_.now(); }
    void at(uint64_t time, std::function<void()> action) override { bench_.at(time, std::move(action)); }

private:
    Bench& bench_;
};

struct Timing {
    unsigned prescaler, tseg1, tseg2, sjw;
    uint32_t word() const { return (prescaler - 1) | (tseg1 - 1) << 8 | (tseg2 - 1) << 16 | (sjw - 1) << 24; }
};

const Timing NOMINAL_1M{1, 59, 20, 16};
const Timing DATA_5M{1, 11, 4, 4};

// One channel's bus, wired to the gateway pins
struct CanChannel {
    unsigned channel = 0;
    std::unique_ptr<CanBus> bus;
};

class CanRig {
public:
    explicit CanRig(Board& board) : board_(board), timeline_(board.bench) {}

    CanChannel& attach(unsigned channel, uint64_t loop_delay_ps, unsigned nodes)
    {
        Bench& bench = board_.bench;
        CanBusSetup setup;
        setup.nominal = can_phase(80.0, NOMINAL_1M.prescaler, NOMINAL_1M.tseg1, NOMINAL_1M.tseg2, NOMINAL_1M.sjw);
        setup.data = can_phase(80.0, DATA_5M.prescaler, DATA_5M.tseg1, DATA_5M.tseg2, DATA_5M.sjw);
        setup.loop_delay_ps = loop_delay_ps;
        auto item = std::make_unique<CanChannel>();
        item->channel = channel;
        item->bus = std::make_unique<CanBus>(timeline_, "can" + std::to_string(channel), setup);
        std::uniform_real_distribution<double> ppm(-100.0, 100.0);
        for (unsigned i = 0; i < nodes; ++i) item->bus->add_node(ppm(bench.random()));
        item->bus->set_rxd = [&bench, channel](uint8_t level) {
            uint32_t pins = bench.top().can_rxd;
            bench.top().can_rxd = level ? pins | 1u << channel : pins & ~(1u << channel);
        };
        CanBus* bus = item->bus.get();
        bench.watch([&bench, bus, channel] { bus->gateway_txd((bench.top().can_txd >> channel) & 1); });
        bus->start(bench.now() + 100 * PS_PER_NS);
        channels_.push_back(std::move(item));
        return *channels_.back();
    }

    // Configure and start a channel through the host port
    void start(unsigned channel, uint32_t mode)
    {
        HostPort& host = board_.host;
        host.reg_write(can_register(channel, CAN_MODE), mode);
        host.reg_write(can_register(channel, CAN_NOMINAL_TIMING), NOMINAL_1M.word());
        host.reg_write(can_register(channel, CAN_DATA_TIMING), DATA_5M.word());
        host.reg_write(can_register(channel, CAN_TDC), 0x80 | 12);
        host.reg_write(can_register(channel, CAN_CONTROL), 1);
    }

private:
    Board& board_;
    BenchTimeline timeline_;
    std::vector<std::unique_ptr<CanChannel>> channels_;
};

bool can_present(Board& board)
{
    if (!board.power_up()) return false;
    if (!board.window_answers(can_register(0, CAN_STATUS))) {
        board.bench.not_run("CAN-FD controller window at " + hex32(WINDOW_CAN) + " answers with an error");
        return false;
    }
    return true;
}

gwmodel::CanFrame random_frame(Bench& bench, uint32_t id, bool ide, bool fdf, bool brs, unsigned length)
{
    gwmodel::CanFrame frame;
    frame.id = id;
    frame.ide = ide;
    frame.fdf = fdf;
    frame.brs = brs;
    for (unsigned i = 0; i < length; ++i) frame.data.push_back(static_cast<uint8_t>(bench.random()()));
    return frame;
}

// Routes and uplink checks shared by the cases
struct CanRoute {
    unsigned channel;
    gwmodel::CanFrame frame;
    uint8_t uplink_class[2];
    uint32_t bus_mask;   // destination bus source numbers
};

class CanScenario {
public:
    explicit CanScenario(Board& board) : board_(board), config_(board) {}

    std::vector<CanRoute> routes;
    std::unique_ptr<UplinkScoreboard> scoreboard;

    void load()
    {
        std::vector<gwmodel::RouteEntry> entries;
        for (const CanRoute& route : routes) {
            gwmodel::RouteEntry entry;
            entry.key = gwmodel::can_route_key(CAN_SOURCE_BASE + route.channel, route.frame.id, route.frame.ide);
            entry.result = gwmodel::route_result(route.uplink_class[0], route.uplink_class[1], route.bus_mask);
            entries.push_back(entry);
        }
        gwmodel::RouteBuild build = gwmodel::build_route_table(entries);
        board_.bench.check(build.ok, "route table builds: " + build.error);
        config_.load_route_table(build.table);

        gwmodel::PackerSettings packer;
        packer.priority_flush_cycles = 1500;
        packer.bulk_flush_cycles = 5000;
        scoreboard = std::make_unique<UplinkScoreboard>(board_, packer);
        config_.set_flush(packer.priority_flush_cycles, packer.bulk_flush_cycles);
        for (unsigned u = 0; u < 2; u++) {
            scoreboard->uplinks[u].source = {{0x02, 0x47, 0x57, 0x00, 0x01, static_cast<uint8_t>(0x10 + u)}};
            config_.set_uplink(u, scoreboard->uplinks[u]);
        }
    }

    // Announce the uplink entries of a frame that a node has sent
    void sent(unsigned channel, const gwmodel::CanFrame& frame, uint64_t end_ps)
    {
        for (const CanRoute& route : routes) {
            if (route.channel != channel || route.frame.id != frame.id || route.frame.ide != frame.ide) continue;
            for (unsigned u = 0; u < 2; u++) {
                if (route.uplink_class[u] == gwmodel::UPLINK_NONE) continue;
                RoutedEntry routed;
                routed.entry.source = CAN_SOURCE_BASE + channel;
                routed.entry.can = true;
                routed.entry.id = frame.id;
                routed.entry.ide = frame.ide;
                routed.entry.fdf = frame.fdf;
                routed.entry.brs = frame.brs;
                routed.entry.esi = frame.esi;
                routed.entry.rtr = frame.rtr;
                routed.entry.payload = frame.rtr ? gwmodel::Bytes() : frame.data;
                routed.priority = route.uplink_class[u] == gwmodel::UPLINK_PRIORITY;
                routed.bus_end_ps = end_ps;
                routed.deadline_ps = routed.priority ? end_ps + 100 * PS_PER_US : 0;
                scoreboard->expect(u, routed);
                expected_entries++;
            }
        }
    }

    uint64_t expected_entries = 0;

private:
    Board& board_;
    GatewayConfig config_;
};

// Follow a node's transmissions into the scenario
void announce_sent(CanScenario& scenario, CanChannel& channel)
{
    for (size_t n = 0; n < channel.bus->node_count(); ++n) {
        channel.bus->node(n).on_event = [&scenario, &channel](const CanNodeEvent& event) {
            // Announce at the ACK delimiter, since the gateway takes the frame at the sixth EOF bit, and count
            // the bus time to the start of that bit
            if (event.kind == CanNodeEvent::acknowledged)
                scenario.sent(channel.channel, event.frame, event.time_ps + 5250 * PS_PER_NS);
        };
    }
}

// Compare every completed gateway frame on a channel with the frames expected there, in order
void check_gateway_frames(Bench& bench, const CanChannel& channel, const std::vector<gwmodel::CanFrame>& expected,
                          bool flip_first)
{
    std::vector<const CanBusFrame*> sent;
    for (const CanBusFrame& record : channel.bus->frames)
        if (record.gateway_transmitter && record.completed && !record.gateway_lost) sent.push_back(&record);
    bench.check(sent.size() == expected.size(), "channel " + std::to_string(channel.channel) + " carried " +
                                                    std::to_string(sent.size()) + " gateway frames, expected " +
                                                    std::to_string(expected.size()));
    for (size_t i = 0; i < sent.size() && i < expected.size(); ++i) {
        gwmodel::CanFrame want = expected[i];
        if (flip_first && i == 0 && bench.options().flip) want.id ^= 1;
        std::string difference = can_compare_gateway(*sent[i], want);
        bench.check(difference.empty(), "channel " + std::to_string(channel.channel) + " gateway frame " +
                                            std::to_string(i) + " against can_encode: " + difference);
    }
}

void finish(Board& board, CanScenario& scenario)
{
    Bench& bench = board.bench;
    bool drained = bench.run_until([&] { return scenario.scoreboard->outstanding() == 0; }, 500 * PS_PER_US);
    bench.check(drained, std::to_string(scenario.scoreboard->outstanding()) + " uplink entries still outstanding");
    scenario.scoreboard->finish();
    bench.check(scenario.scoreboard->entries_checked() == scenario.expected_entries,
                std::to_string(scenario.scoreboard->entries_checked()) + " uplink entries checked of " +
                    std::to_string(scenario.expected_entries));
}

// Extended IDs go out with long headers on both uplinks, and a routed copy on another CAN bus keeps its 29-bit ID
void dr2_can_extended_ids(Board& board)
{
    Bench& bench = board.bench;
    if (!can_present(board)) return;
    CanRig rig(board);
    CanChannel& source = rig.attach(0, 150 * PS_PER_NS, 2);
    CanChannel& copy = rig.attach(1, 150 * PS_PER_NS, 2);
    CanScenario scenario(board);

    std::vector<gwmodel::CanFrame> frames;
    for (unsigned i = 0; i < 6; ++i) {
        uint32_t id = i == 0 ? 0x1FFFFFFF : static_cast<uint32_t>(bench.random()() & 0x1FFFFFFF);
        frames.push_back(random_frame(bench, id, true, i >= 3, i >= 4, i < 3 ? 8 : 16));
    }
    frames.push_back(random_frame(bench, 0x123, false, false, false, 8));
    for (size_t i = 0; i < frames.size(); ++i) {
        uint8_t priority = i % 2 ? gwmodel::UPLINK_BULK : gwmodel::UPLINK_PRIORITY;
        scenario.routes.push_back({0, frames[i], {priority, gwmodel::UPLINK_BULK}, i < 3 ? 1u << (CAN_SOURCE_BASE + 1) : 0u});
    }
    scenario.load();
    rig.start(0, CAN_MODE_FD);
    rig.start(1, CAN_MODE_FD);
    announce_sent(scenario, source);
    bench.run_for(40 * PS_PER_US);

    for (const gwmodel::CanFrame& frame : frames) source.bus->node(0).queue.push_back({frame, 0, false});
    bench.run_until([&] { return source.bus->node(0).queue.empty(); }, 3000 * PS_PER_US);
    finish(board, scenario);
    bench.run_for(600 * PS_PER_US);
    std::vector<gwmodel::CanFrame> copies(frames.begin(), frames.begin() + 3);
    check_gateway_frames(bench, copy, copies, true);
    bench.check(board.host.reg_read(can_register(0, CAN_RX_FRAMES)) == frames.size(), "channel 0 counts every frame");
    bench.check(board.host.reg_read(can_register(1, CAN_TX_FRAMES)) == copies.size(), "channel 1 sent every copy");
}

// A 64-byte FD priority frame makes a 68-byte entry, which goes alone, while another source keeps routing
void dr6_canfd_64_bytes(Board& board)
{
    Bench& bench = board.bench;
    if (!can_present(board)) return;
    CanRig rig(board);
    CanChannel& large = rig.attach(2, 150 * PS_PER_NS, 2);
    CanChannel& small = rig.attach(3, 150 * PS_PER_NS, 2);
    CanScenario scenario(board);

    gwmodel::CanFrame big = random_frame(bench, 0x64, false, true, true, 64);
    gwmodel::CanFrame big_extended = random_frame(bench, 0x640000, true, true, true, 64);
    gwmodel::CanFrame short_frame = random_frame(bench, 0x10, false, false, false, 8);
    scenario.routes.push_back({2, big, {gwmodel::UPLINK_PRIORITY, gwmodel::UPLINK_NONE}, 0});
    scenario.routes.push_back({2, big_extended, {gwmodel::UPLINK_PRIORITY, gwmodel::UPLINK_PRIORITY}, 0});
    scenario.routes.push_back({3, short_frame, {gwmodel::UPLINK_PRIORITY, gwmodel::UPLINK_NONE}, 0});
    scenario.load();
    rig.start(2, CAN_MODE_FD);
    rig.start(3, CAN_MODE_FD);
    announce_sent(scenario, large);
    announce_sent(scenario, small);
    bench.run_for(40 * PS_PER_US);

    for (int i = 0; i < 3; ++i) {
        large.bus->node(0).queue.push_back({i == 1 ? big_extended : big, 0, false});
        small.bus->node(1).queue.push_back({short_frame, 0, false});
        small.bus->node(1).queue.push_back({short_frame, 0, false});
    }
    bench.run_until([&] { return large.bus->node(0).queue.empty() && small.bus->node(1).queue.empty(); },
                    3000 * PS_PER_US);
    finish(board, scenario);
    bench.check(scenario.scoreboard->alone_frames() >= (bench.options().flip ? 99u : 4u),
                std::to_string(scenario.scoreboard->alone_frames()) + " entries sent alone in a priority frame");
}

// A loop delay of 255 ns at 5 Mbit/s with compensation: FD frames in and routed out on another bus without errors
void can_loop_delay(Board& board)
{
    Bench& bench = board.bench;
    if (!can_present(board)) return;
    CanRig rig(board);
    CanChannel& in = rig.attach(4, 255 * PS_PER_NS, 2);
    CanChannel& out = rig.attach(5, 255 * PS_PER_NS, 2);
    CanScenario scenario(board);

    std::vector<gwmodel::CanFrame> frames;
    const unsigned lengths[] = {64, 48, 32, 24, 20};
    for (unsigned i = 0; i < 5; ++i) frames.push_back(random_frame(bench, 0x200 + i, i % 2 == 1, true, true, lengths[i]));
    for (const gwmodel::CanFrame& frame : frames)
        scenario.routes.push_back({4, frame, {gwmodel::UPLINK_BULK, gwmodel::UPLINK_NONE}, 1u << (CAN_SOURCE_BASE + 5)});
    scenario.load();
    rig.start(4, CAN_MODE_FD);
    rig.start(5, CAN_MODE_FD);
    announce_sent(scenario, in);
    bench.run_for(40 * PS_PER_US);

    for (const gwmodel::CanFrame& frame : frames) in.bus->node(1).queue.push_back({frame, 0, false});
    bench.run_until([&] { return in.bus->node(1).queue.empty(); }, 3000 * PS_PER_US);
    finish(board, scenario);
    bench.run_for(500 * PS_PER_US);
    check_gateway_frames(bench, out, frames, true);
    for (unsigned channel : {4u, 5u}) {
        uint32_t errors = board.host.reg_read(can_register(channel, CAN_BUS_ERRORS));
        bench.check(errors == 0, "channel " + std::to_string(channel) + " saw " + std::to_string(errors) + " errors");
        uint32_t status = board.host.reg_read(can_register(channel, CAN_STATUS));
        bench.note("channel " + std::to_string(channel) + " status " + hex32(status));
    }
    unsigned measured = board.host.reg_read(can_register(5, CAN_STATUS)) >> 22 & 0x7F;
    bench.check(measured >= 20 && measured <= 26, "measured transmitter delay of " + std::to_string(measured) +
                                                      " cycles for 255 ns");
}

// Every other CAN channel sends a 64-byte FD frame routed to channel 0 at the same time, so the frames meet in its
// bus share, which must hold one longest frame from each source without a drop (DR-13, CAN sources only)
void dr13_can_bus_share(Board& board)
{
    Bench& bench = board.bench;
    if (!can_present(board)) return;
    CanRig rig(board);
    std::vector<CanChannel*> channels;
    for (unsigned c = 0; c < 16; ++c) channels.push_back(&rig.attach(c, (100 + 10 * c) * PS_PER_NS, 2));
    CanScenario scenario(board);

    std::vector<gwmodel::CanFrame> frames;
    for (unsigned c = 1; c < 16; ++c) {
        frames.push_back(random_frame(bench, 0x100 + c, false, true, true, 64));
        scenario.routes.push_back({c, frames.back(), {gwmodel::UPLINK_NONE, gwmodel::UPLINK_NONE}, 1u << CAN_SOURCE_BASE});
    }
    scenario.load();
    for (unsigned c = 0; c < 16; ++c) rig.start(c, CAN_MODE_FD);
    bench.run_for(40 * PS_PER_US);

    // Start all fifteen within one bit of each other
    uint64_t start = bench.now() + 5 * PS_PER_US;
    for (unsigned c = 1; c < 16; ++c) channels[c]->bus->node(0).queue.push_back({frames[c - 1], start, false});
    bench.run_until([&] {
        unsigned sent = 0;
        for (const CanBusFrame& record : channels[0]->bus->frames)
            if (record.gateway_transmitter && record.completed && !record.gateway_lost) sent++;
        return sent >= frames.size();
    }, 5000 * PS_PER_US);

    // Every frame leaves channel 0 once, in some order, bit for bit
    std::vector<gwmodel::CanFrame> remaining = frames;
    if (bench.options().flip) remaining[0].id ^= 1;
    unsigned sent = 0;
    for (const CanBusFrame& record : channels[0]->bus->frames) {
        if (!record.gateway_transmitter || !record.completed || record.gateway_lost) continue;
        sent++;
        bool matched = false;
        for (auto it = remaining.begin(); it != remaining.end() && !matched; ++it) {
            if (can_compare_gateway(record, *it).empty()) {
                remaining.erase(it);
                matched = true;
            }
        }
        bench.check(matched, "channel 0 sent a frame that matches a routed frame");
    }
    bench.check(sent == frames.size() && remaining.empty(), "channel 0 sent " + std::to_string(sent) + " of " +
                                                                std::to_string(frames.size()) + " routed frames");
    uint32_t dropped = board.host.reg_read(can_register(0, CAN_BUS_DROPPED));
    bench.check(dropped == 0, "channel 0 dropped " + std::to_string(dropped) + " frames for want of bus share room");
}

}  // namespace

std::vector<TestCase> can_tests()
{
    return {
        {"dr2_can_extended_ids", 6000, dr2_can_extended_ids},
        {"dr6_canfd_64_bytes", 6000, dr6_canfd_64_bytes},
        {"can_loop_delay", 6000, can_loop_delay},
        {"dr13_can_bus_share", 8000, dr13_can_bus_share},
    };
}

}  // namespace tb

// CAN bus model check

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <queue>
#include <string>

#include "can_bus.h"

namespace {

using tb::CanBus;
using tb::CanBusFrame;
using tb::CanController;
using tb::CanError;
using tb::CanNodeEvent;

class EventQueue : public tb::CanTimeline {
public:
    uint64_t now() const override { return now_; }
    void at(uint64_t time, std::function<void()> action) override
    {
        events_.push(Event{time < now_ ? now_ : time, order_++, std::move(action)});
    }
    void run_until(uint64_t time)
    {
        while (!events_.empty() && events_.top().time <= time) {
            Event event = events_.top();
            events_.pop();
            now_ = event.time;
            event.action();
        }
        now_ = time;
    }

private:
    struct Event {
        uint64_t time;
        uint64_t order;
        std::function<void()> action;
        bool operator>(const Event& other) const
        {
            return time != other.time ? time > other.time : order > other.order;
        }
    };
    std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events_;
    uint64_t now_ = 0;
    uint64_t order_ = 0;
};

bool flip = false;
unsigned checks = 0;
unsigned failures = 0;

void check(bool condition, const std::string& what)
{
    checks++;
    if (flip) condition = !condition;
    if (!condition) {
        failures++;
        std::printf("  FAIL  %s\n", what.c_str());
    }
}

// A bus with two nodes and a controller that stands in for the gateway behind the transceiver
struct Rig {
    EventQueue queue;
    tb::CanBusSetup setup;
    std::unique_ptr<CanBus> bus;
    std::unique_ptr<CanController> gateway;

    explicit Rig(uint64_t loop_delay_ps, double data_bit_ps = 500e3)
    {
        setup.nominal = tb::CanPhase{1e6, 0.75, 250e3};
        setup.data = tb::CanPhase{data_bit_ps, 0.75, data_bit_ps / 4};
        setup.loop_delay_ps = loop_delay_ps;
        bus = std::make_unique<CanBus>(queue, "can0", setup);
        bus->add_node(+80.0);
        bus->add_node(-120.0);
        gateway = std::make_unique<CanController>(*bus, 9, 40.0, false);
        gateway->drive_pin = [this](uint8_t level) { bus->gateway_txd(level); };
        gateway->sense_pin = [this] { return bus->rxd(); };
        bus->set_rxd = [this](uint8_t level) {
            if (!level) gateway->falling_edge(queue.now());
        };
        bus->start(1000);
        gateway->start(3000);
        queue.run_until(20 * 1000000ull);
    }

    void run_us(double us) { queue.run_until(queue.now() + static_cast<uint64_t>(us * 1e6)); }
};

gwmodel::CanFrame frame(uint32_t id, bool ide, bool fdf, bool brs, unsigned length, unsigned seed)
{
    gwmodel::CanFrame result;
    result.id = id;
    result.ide = ide;
    result.fdf = fdf;
    result.brs = brs;
    for (unsigned i = 0; i < length; ++i) result.data.push_back(static_cast<uint8_t>(seed * 37 + i * 11));
    return result;
}

const CanBusFrame* last_gateway_frame(const CanBus& bus)
{
    for (auto it = bus.frames.rbegin(); it != bus.frames.rend(); ++it)
        if (it->gateway_transmitter) return &*it;
    return nullptr;
}

void case_gateway_frames()
{
    std::printf("bus check: gateway frames compared bit for bit\n");
    Rig rig(150000);
    std::vector<gwmodel::CanFrame> frames = {
        frame(0x123, false, false, false, 8, 1), frame(0x1ABCDEF, true, false, false, 3, 2),
        frame(0x000, false, false, false, 0, 3), frame(0x7FF, false, true, false, 12, 4),
        frame(0x55, false, true, true, 64, 5),   frame(0x1234567, true, true, true, 20, 6),
    };
    gwmodel::CanFrame remote;
    remote.id = 0x321;
    remote.rtr = true;
    remote.remote_dlc = 5;
    frames.push_back(remote);

    for (const gwmodel::CanFrame& sent : frames) {
        size_t before = rig.bus->frames.size();
        rig.gateway->queue.push_back({sent, 0, false});
        rig.run_us(900);
        check(rig.bus->frames.size() == before + 1, "one frame on the bus for ID " + std::to_string(sent.id));
        const CanBusFrame* seen = last_gateway_frame(*rig.bus);
        check(seen && seen->completed, "gateway frame completed");
        if (!seen) continue;
        gwmodel::CanFrame expected = sent;
        std::string compare = tb::can_compare_gateway(*seen, expected);
        check(compare.empty(), "gateway bits match can_encode: " + compare);
        check(seen->decoded.ok() && seen->decoded.frame.id == sent.id, "monitor decodes the frame");
        tb::CanEdgeTiming edges = tb::can_gateway_edges(*rig.bus, *seen, expected, 1.0 + 40e-6);
        check(edges.checked && edges.edges > 5 && edges.worst_ps < 2000, "gateway edges on its grid: " + edges.text);
        tb::CanEdgeTiming skewed = tb::can_gateway_edges(*rig.bus, *seen, expected, 1.0 + 1000e-6);
        check(!skewed.checked || skewed.worst_ps > 20000 || seen->bus_bits.size() < 60,
              "a grid 1000 ppm off is told apart: " + skewed.text);
        const CanNodeEvent& received = rig.bus->node(1).events.back();
        check(received.kind == CanNodeEvent::received && received.frame.data == sent.data &&
                  received.frame.remote_dlc == sent.remote_dlc,
              "node 1 receives the frame");
    }

    // A wrong expectation must be caught
    const CanBusFrame* seen = last_gateway_frame(*rig.bus);
    gwmodel::CanFrame wrong = frames.back();
    wrong.remote_dlc = 4;
    check(seen && !tb::can_compare_gateway(*seen, wrong).empty(), "a frame with another DLC does not match");
    wrong = frames[0];
    check(seen && !tb::can_compare_gateway(*seen, wrong).empty(), "another frame does not match");
}

void case_arbitration()
{
    std::printf("bus check: arbitration between a node and the gateway\n");
    Rig rig(255000);
    gwmodel::CanFrame high = frame(0x100, false, false, false, 2, 7);
    gwmodel::CanFrame low = frame(0x101, false, false, false, 2, 8);
    uint64_t start = rig.queue.now() + 5000000;
    rig.gateway->queue.push_back({low, start, false});
    rig.bus->node(0).queue.push_back({high, start, false});
    rig.run_us(400);
    bool lost = false, sent = false;
    for (const CanNodeEvent& event : rig.gateway->events) {
        if (event.kind == CanNodeEvent::lost) lost = event.bit == 12;
        if (event.kind == CanNodeEvent::sent) sent = true;
    }
    check(lost, "gateway loses at the last ID bit (frame bit 12, after one stuff bit)");
    check(sent, "gateway sends its frame afterwards");
    unsigned gateway_frames = 0;
    for (const CanBusFrame& seen : rig.bus->frames) {
        if (!seen.gateway_transmitter) continue;
        gateway_frames++;
        std::string compare = tb::can_compare_gateway(seen, low);
        check(compare.empty(), "lost and completed attempts match: " + compare);
    }
    check(gateway_frames == 2, "two attempts of the gateway on the bus");
}

void case_errors()
{
    std::printf("bus check: error flags timed to the bit\n");
    Rig rig(200000);

    // Stuff error seen by the gateway alone, on the first stuff bit of a node's frame
    gwmodel::CanFrame sent = frame(0x3E0, false, false, false, 1, 9);
    gwmodel::CanEncoded encoded = gwmodel::can_encode(sent);
    size_t stuff_bit = 0;
    for (size_t i = 5; i < encoded.bits.size(); ++i) {
        bool run = true;
        for (size_t j = i - 5; j < i; ++j) run = run && encoded.bits[j] == encoded.bits[i - 1];
        if (run && encoded.bits[i] != encoded.bits[i - 1]) {
            stuff_bit = i;
            break;
        }
    }
    rig.bus->force_gateway_view(stuff_bit, encoded.bits[stuff_bit - 1]);
    size_t before = rig.bus->frames.size();
    rig.bus->node(0).queue.push_back({sent, 0, false});
    rig.run_us(600);
    bool flagged = false;
    for (const CanNodeEvent& event : rig.gateway->events)
        if (event.kind == CanNodeEvent::failed && event.error == CanError::stuff && event.bit == stuff_bit)
            flagged = true;
    check(flagged, "gateway stand-in sees a stuff error at bit " + std::to_string(stuff_bit));
    check(rig.bus->frames.size() >= before + 2, "the node sends the frame again");
    if (rig.bus->frames.size() > before) {
        const CanBusFrame& errored = rig.bus->frames[before];
        tb::CanFlagTiming timing = tb::can_gateway_flag(*rig.bus, errored, stuff_bit, false);
        std::printf("  %s\n", timing.text.c_str());
        check(timing.dominant && std::abs(timing.start_error_ps) < 250000 && std::abs(timing.end_error_ps) < 250000,
              "stuff error flag starts at the next bit");
        tb::CanFlagTiming late = tb::can_gateway_flag(*rig.bus, errored, stuff_bit + 1, false);
        check(!(late.dominant && std::abs(late.start_error_ps) < 250000), "a flag one bit later is told apart");
        check(rig.bus->frames.back().completed, "the repeated frame completes");
    }

    // ACK error: no node acknowledges the gateway
    rig.bus->node(0).acknowledge = false;
    rig.bus->node(1).acknowledge = false;
    before = rig.bus->frames.size();
    gwmodel::CanFrame unacked = frame(0x42, false, false, false, 1, 10);
    rig.gateway->queue.push_back({unacked, 0, true});
    rig.run_us(300);
    check(rig.bus->frames.size() > before, "gateway attempt seen");
    if (rig.bus->frames.size() > before) {
        const CanBusFrame& attempt = rig.bus->frames[before];
        check(attempt.ack_slot > 0, "ACK slot reached");
        tb::CanFlagTiming timing = tb::can_gateway_flag(*rig.bus, attempt, attempt.ack_slot, true);
        std::printf("  %s\n", timing.text.c_str());
        check(timing.dominant && std::abs(timing.start_error_ps) < 250000, "ACK error flag from the ACK delimiter");
    }

    // A one-shot frame of a node that nobody acknowledges goes out once
    rig.gateway->acknowledge = false;
    before = rig.bus->frames.size();
    rig.bus->node(0).queue.push_back({frame(0x43, false, false, false, 2, 12), 0, true});
    rig.run_us(400);
    check(rig.bus->frames.size() == before + 1 && rig.bus->node(0).queue.empty(), "one-shot frame sent once");
    rig.gateway->acknowledge = true;
    rig.bus->node(0).acknowledge = true;
    rig.bus->node(1).acknowledge = true;
}

void case_data_phase()
{
    std::printf("bus check: 64-byte FD frame of a node at a 5 Mbit/s data rate\n");
    Rig rig(100000, 200e3);
    gwmodel::CanFrame sent = frame(0x10, false, true, true, 64, 11);
    rig.bus->node(1).queue.push_back({sent, 0, false});
    rig.run_us(400);
    const CanNodeEvent& received = rig.gateway->events.empty() ? CanNodeEvent{} : rig.gateway->events.back();
    check(received.kind == CanNodeEvent::received && received.frame.data == sent.data,
          "gateway stand-in receives the frame");
    check(!rig.bus->frames.empty() && rig.bus->frames.back().completed && rig.bus->frames.back().decoded.ok(),
          "monitor decodes it");
}

}  // namespace

int main(int argc, char** argv)
{
    flip = argc > 1 && !std::strcmp(argv[1], "--flip");
    case_gateway_frames();
    case_arbitration();
    case_errors();
    case_data_phase();
    std::printf("bus check: %u checks, %u failed%s\n", checks, failures, flip ? " (every check inverted)" : "");
    if (flip) return failures == checks ? 0 : 1;
    return failures == 0 && checks > 0 ? 0 : 1;
}

// CAN-FD engine development testbench

#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vgw_can_engine.h"
#include "verilated.h"

#include "gwmodel/canfd.h"

using namespace gwmodel;

constexpr int N = CHANNELS;
constexpr int BUSES = 9;

// Event codes of can_event_e
enum Event {
    RX_FRAME = 0, RX_DROPPED, TX_FRAME, TX_ABANDONED, ARBITRATION, BIT_ERROR, STUFF_ERROR, FORM_ERROR,
    CRC_ERROR, ACK_ERROR, OVERLOAD, ERROR_PASSIVE, BUS_OFF, RECOVERED
};
const char* event_names[] = {"RX_FRAME", "RX_DROPPED", "TX_FRAME", "TX_ABANDONED", "ARBITRATION", "BIT_ERROR",
                             "STUFF_ERROR", "FORM_ERROR", "CRC_ERROR", "ACK_ERROR", "OVERLOAD", "ERROR_PASSIVE",
                             "BUS_OFF", "RECOVERED"};

// Phase timing in quanta, prescaler in cycles per quantum
struct Timing {
    unsigned prescaler, tseg1, tseg2, sjw;
    unsigned phase1() const { return (1 + tseg1) * prescaler; }
    unsigned phase2() const { return tseg2 * prescaler; }
    unsigned bit() const { return phase1() + phase2(); }
};

const Timing NOMINAL_1M = {1, 59, 20, 16};
const Timing NOMINAL_500K = {2, 59, 20, 16};
const Timing DATA_5M = {1, 11, 4, 4};
const Timing DATA_2M = {1, 29, 10, 8};
// Shortest data bit the refusal rule allows: 11 cycles less a jump of 1, with a one-cycle phase 2
const Timing DATA_TIGHT = {1, 9, 1, 1};

struct Setup {
    Timing nominal = NOMINAL_1M;
    Timing data = DATA_5M;
    bool fd = true, listen = false, loopback = false, one_shot = false, tdc = true;
    unsigned tdc_offset = 12;
};

uint64_t pack_config(const Setup& s)
{
    uint64_t v = 0;
    auto put = [&](uint64_t field, unsigned width) { v = v << width | (field & ((1ull << width) - 1)); };
    put(s.fd, 1);
    put(s.listen, 1);
    put(s.loopback, 1);
    put(s.one_shot, 1);
    put(s.tdc, 1);
    put(s.tdc_offset, 7);
    put(s.nominal.prescaler - 1, 8);
    put(s.nominal.tseg1 - 1, 8);
    put(s.nominal.tseg2 - 1, 7);
    put(s.nominal.sjw - 1, 7);
    put(s.data.prescaler - 1, 5);
    put(s.data.tseg1 - 1, 5);
    put(s.data.tseg2 - 1, 4);
    put(s.data.sjw - 1, 4);
    return v;
}

unsigned frame_dlc(const CanFrame& f)
{
    return f.rtr ? f.remote_dlc : can_length_to_dlc(static_cast<unsigned>(f.data.size()));
}

// Receive FIFO word 0 with the DLC in 44:41
uint64_t rx_word0(const CanFrame& f)
{
    return can_fifo_word0(f) | uint64_t{frame_dlc(f)} << 41;
}

// Stored transmit frame: header and payload words at the frame's own length
std::vector<uint64_t> tx_words(const CanFrame& f, unsigned length)
{
    std::vector<uint64_t> words;
    uint64_t header = (f.id & 0x1FFFFFFFu) | uint64_t{f.ide} << 29 | uint64_t{f.rtr} << 30 | uint64_t{f.fdf} << 31 |
                      uint64_t{f.brs} << 32 | uint64_t{length & 0x7F} << 34 | uint64_t{f.remote_dlc & 0xFu} << 41;
    words.push_back(header);
    for (unsigned k = 0; k < length; ++k) {
        if (k % 8 == 0)
            words.push_back(0);
        words.back() |= uint64_t{f.data[k]} << (8 * (k % 8));
    }
    return words;
}

std::vector<uint64_t> rx_payload(const CanFrame& f)
{
    std::vector<uint64_t> words;
    if (f.rtr)
        return words;
    for (size_t k = 0; k < f.data.size(); ++k) {
        if (k % 8 == 0)
            words.push_back(0);
        words.back() |= uint64_t{f.data[k]} << (8 * (k % 8));
    }
    return words;
}

// A node that follows the bus with its own bit timing and records the bits of each frame
struct Sampler {
    Setup setup;
    bool active = false, data = false, synced = false, last_sample = true;
    int previous = 1, drive = 1;
    long index = 0, pos = 0, sample_at = 0, length = 0;
    unsigned recessive_run = 0;
    Bits bits;
    std::vector<Bits> frames;
    std::vector<uint64_t> starts;   // cycle count at each frame start
    uint64_t cycles = 0;
    const CanEncoded* expect = nullptr;
    std::deque<const CanEncoded*> expect_next;   // expectations of the coming frames, in order
    bool ack = true;
    std::set<long> force;      // bit indices driven dominant in every frame
    long force_once = -1;      // bit index driven dominant in the next frame only
    long frame_count = 0;

    void start_bit()
    {
        const Timing& t = data ? setup.data : setup.nominal;
        sample_at = t.phase1() - 1;
        length = t.bit();
        pos = 0;
        bool dominant = (ack && expect && index == static_cast<long>(expect->crc_delimiter) + 1) ||
                        force.count(index) || index == force_once;
        drive = dominant ? 0 : 1;
    }

    void switch_phase(bool to_data)
    {
        data = to_data;
        const Timing& t = data ? setup.data : setup.nominal;
        length = sample_at + 1 + t.phase2();
    }

    void observe(int level)
    {
        ++cycles;
        bool falling = previous && !level;
        previous = level;
        if (!active) {
            if (falling) {
                if (!expect_next.empty()) {
                    expect = expect_next.front();
                    expect_next.pop_front();
                }
                active = true;
                starts.push_back(cycles);
                data = false;
                index = 0;
                bits.clear();
                recessive_run = 0;
                start_bit();
                synced = true;
                pos = 1;
            }
            return;
        }

        // Resynchronize on a falling edge
        bool restart = false;
        if (falling && !synced && last_sample) {
            synced = true;
            const Timing& t = data ? setup.data : setup.nominal;
            long jump = t.sjw * t.prescaler;
            if (pos > 0 && pos <= sample_at) {
                long e = std::min(pos, jump);
                sample_at += e;
                length += e;
            } else if (pos > sample_at) {
                long e = length - pos;
                if (e <= jump)
                    restart = true;
                else
                    length -= jump;
            }
        }
        if (restart) {
            ++index;
            start_bit();
            pos = 1;
            return;
        }

        if (pos == sample_at) {
            bits.push_back(static_cast<uint8_t>(level));
            last_sample = level;
            synced = false;
            if (expect && expect->data_phase_begin && index + 1 == static_cast<long>(expect->data_phase_begin) &&
                level)
                switch_phase(true);
            else if (data && expect && index == static_cast<long>(expect->data_phase_end))
                switch_phase(false);
            else if (data && expect && index < static_cast<long>(expect->bits.size()) &&
                     level != expect->bits[index])
                switch_phase(false);
            recessive_run = level ? recessive_run + 1 : 0;
            if (recessive_run >= 11) {
                active = false;
                drive = 1;
                frames.push_back(bits);
                force_once = -1;
                ++frame_count;
                return;
            }
        }
        if (pos == length - 1) {
            ++index;
            start_bit();
        } else {
            ++pos;
        }
    }
};

// A node that sends one bit stream with exact timing and does nothing else
struct Sender {
    Setup setup;
    Bits bits;
    size_t brs_bit = 0, crc_delimiter = 0;
    bool active = false;
    size_t index = 0;
    long remaining = 0;
    unsigned short_every = 0, short_by = 0;   // shorten every n-th data bit, to force resynchronization

    long duration(size_t i) const
    {
        const Timing& n = setup.nominal;
        const Timing& d = setup.data;
        if (brs_bit && i == brs_bit)
            return n.phase1() + d.phase2();
        if (brs_bit && i > brs_bit && i < crc_delimiter)
            return d.bit() - (short_every && (i - brs_bit) % short_every == 0 ? short_by : 0);
        if (brs_bit && i == crc_delimiter)
            return d.phase1() + n.phase2();
        return n.bit();
    }

    void send(const Bits& stream, const CanEncoded& encoded)
    {
        bits = stream;
        brs_bit = encoded.data_phase_begin ? encoded.data_phase_begin - 1 : 0;
        crc_delimiter = encoded.crc_delimiter;
        active = true;
        index = 0;
        remaining = duration(0);
    }

    int level()
    {
        if (!active)
            return 1;
        int value = bits[index];
        if (--remaining == 0) {
            if (++index >= bits.size())
                active = false;
            else
                remaining = duration(index);
        }
        return value;
    }
};

struct RxFrame {
    std::vector<uint64_t> words;
    uint64_t commit_cycle;
};

struct EventRecord {
    uint64_t cycle;
    int channel;
    int code;
};

class Bench {
public:
    std::unique_ptr<Vgw_can_engine> top;
    uint64_t cycle = 0;
    Setup setup[N];
    int bus_of[N];
    unsigned tx_delay = 2, rx_delay = 2;
    std::deque<int> txd_line[N];
    std::deque<int> bus_line[BUSES];
    Sampler sampler[BUSES];
    bool sampler_on[BUSES] = {};
    Sender sender[BUSES];
    std::set<uint64_t> force_dominant[BUSES];   // cycles at which a bus is driven dominant
    std::deque<std::vector<uint64_t>> tx_queue[N];
    std::vector<uint64_t> rx_open[N];
    std::vector<RxFrame> rx_frames[N];
    unsigned rx_aborts[N] = {};
    std::vector<std::pair<int, unsigned>> releases;
    std::vector<EventRecord> events;
    std::deque<std::pair<bool, uint64_t>> tx_pipe;   // read requests of the last two cycles
    uint32_t run = 0, rx_room = ~0u;
    bool txd_dominant_seen[N] = {};
    uint32_t status[N] = {};
    int failures = 0;

    Bench() : top(new Vgw_can_engine)
    {
        for (int c = 0; c < N; ++c)
            bus_of[c] = -1;
        reset();
    }

    void reset()
    {
        top->proto_clk = 0;
        top->proto_rst_n = 0;
        top->run = 0;
        top->rxd = (1u << N) - 1;
        top->rx_room = (1u << N) - 1;
        top->tx_pending = 0;
        top->tx_data = 0;
        for (int c = 0; c < N; ++c)
            top->channel_config[c] = pack_config(setup[c]);
        top->eval();
        for (int i = 0; i < 4; ++i) {
            top->proto_clk = 1;
            top->eval();
            top->proto_clk = 0;
            top->eval();
        }
        top->proto_rst_n = 1;
        top->eval();
        for (int c = 0; c < N; ++c) {
            txd_line[c].assign(tx_delay, 1);
            tx_queue[c].clear();
            rx_open[c].clear();
            rx_frames[c].clear();
            rx_aborts[c] = 0;
            txd_dominant_seen[c] = false;
        }
        for (int b = 0; b < BUSES; ++b) {
            bus_line[b].assign(rx_delay + 1, 1);
            sampler[b] = Sampler();
            sampler_on[b] = false;
            sender[b] = Sender();
            force_dominant[b].clear();
        }
        releases.clear();
        events.clear();
        tx_pipe.assign(2, {false, 0});
        run = 0;
        rx_room = ~0u;
    }

    void configure()
    {
        for (int c = 0; c < N; ++c)
            top->channel_config[c] = pack_config(setup[c]);
        for (int b = 0; b < BUSES; ++b)
            sampler[b].setup = setup[first_channel(b)];
    }

    int first_channel(int b)
    {
        for (int c = 0; c < N; ++c)
            if (bus_of[c] == b)
                return c;
        return 0;
    }

    void step()
    {
        // Observe this cycle's outputs
        for (int c = 0; c < N; ++c) {
            int t = (top->txd >> c) & 1;
            if (!t)
                txd_dominant_seen[c] = true;
            txd_line[c].push_back(t);
        }
        if (top->rx_write || top->rx_commit || top->rx_abort) {
            int c = top->rx_channel;
            if (top->rx_write)
                rx_open[c].push_back(top->rx_word);
            if (top->rx_commit) {
                rx_frames[c].push_back({rx_open[c], cycle});
                rx_open[c].clear();
            }
            if (top->rx_abort) {
                rx_open[c].clear();
                ++rx_aborts[c];
            }
        }
        if (top->tx_release) {
            int c = top->tx_release_channel;
            releases.push_back({c, top->tx_release_words});
            if (tx_queue[c].empty()) {
                std::printf("FAIL: release on channel %d with an empty queue\n", c);
                ++failures;
            } else {
                if (tx_queue[c].front().size() != top->tx_release_words) {
                    std::printf("FAIL: channel %d released %u words, the frame has %zu\n", c,
                                top->tx_release_words, tx_queue[c].front().size());
                    ++failures;
                }
                tx_queue[c].pop_front();
            }
        }
        if (top->event_valid)
            events.push_back({cycle, top->event_channel, top->event_code});
        status[top->status_channel] = top->status;

        // Answer the read of two cycles ago
        auto request = tx_pipe.front();
        tx_pipe.pop_front();
        top->tx_data = 0;
        if (request.first) {
            int c = static_cast<int>(request.second >> 8);
            unsigned offset = request.second & 0xFF;
            if (!tx_queue[c].empty() && offset < tx_queue[c].front().size())
                top->tx_data = tx_queue[c].front()[offset];
        }
        tx_pipe.push_back({top->tx_read != 0, uint64_t{top->tx_channel} << 8 | top->tx_offset});

        // Resolve each bus
        uint32_t rxd = 0;
        int level[BUSES];
        for (int b = 0; b < BUSES; ++b) {
            int v = sender[b].level();
            if (sampler_on[b])
                v &= sampler[b].drive;
            if (force_dominant[b].count(cycle))
                v = 0;
            level[b] = v;
        }
        for (int c = 0; c < N; ++c) {
            int t = txd_line[c].front();
            txd_line[c].pop_front();
            if (bus_of[c] >= 0)
                level[bus_of[c]] &= t;
        }
        for (int b = 0; b < BUSES; ++b) {
            if (sampler_on[b])
                sampler[b].observe(level[b]);
            bus_line[b].push_back(level[b]);
            bus_line[b].pop_front();
        }
        for (int c = 0; c < N; ++c) {
            int v = bus_of[c] >= 0 ? bus_line[bus_of[c]].front() : 1;
            rxd |= static_cast<uint32_t>(v) << c;
        }

        // Drive the inputs of this cycle and clock
        uint32_t pending = 0;
        for (int c = 0; c < N; ++c)
            if (!tx_queue[c].empty())
                pending |= 1u << c;
        top->rxd = rxd;
        top->tx_pending = pending;
        top->rx_room = rx_room & ((1u << N) - 1);
        top->run = run;
        top->proto_time = cycle;
        top->eval();
        top->proto_clk = 1;
        top->eval();
        top->proto_clk = 0;
        top->eval();
        ++cycle;
    }

    void run_cycles(uint64_t count)
    {
        for (uint64_t i = 0; i < count; ++i)
            step();
    }

    bool run_until(const std::function<bool()>& done, uint64_t limit)
    {
        for (uint64_t i = 0; i < limit; ++i) {
            if (done())
                return true;
            step();
        }
        return done();
    }

    void start(uint32_t channels)
    {
        configure();
        run = channels;
        // Integrate on 11 recessive bits
        run_cycles(14 * 80 * 2);
    }

    int count_events(int channel, int code) const
    {
        int n = 0;
        for (const auto& e : events)
            if (e.channel == channel && e.code == code)
                ++n;
        return n;
    }

    void check(bool condition, const std::string& what)
    {
        if (!condition) {
            std::printf("FAIL: %s\n", what.c_str());
            ++failures;
        }
    }

    void print_events()
    {
        for (const auto& e : events)
            std::printf("  event %llu ch%d %s\n", static_cast<unsigned long long>(e.cycle), e.channel,
                        event_names[e.code]);
    }
};

// Frames used by the cases
CanFrame make_frame(uint32_t id, bool ide, bool fdf, bool brs, unsigned length, unsigned seed)
{
    CanFrame f;
    f.id = id;
    f.ide = ide;
    f.fdf = fdf;
    f.brs = brs;
    for (unsigned k = 0; k < length; ++k)
        f.data.push_back(static_cast<uint8_t>((seed * 37 + k * 11 + (k >> 3)) & 0xFF));
    return f;
}

CanFrame make_remote(uint32_t id, bool ide, unsigned dlc)
{
    CanFrame f;
    f.id = id;
    f.ide = ide;
    f.rtr = true;
    f.remote_dlc = static_cast<uint8_t>(dlc);
    return f;
}

std::string describe(const CanFrame& f)
{
    char text[96];
    std::snprintf(text, sizeof text, "id %x%s%s%s%s len %zu", f.id, f.ide ? " ext" : "", f.fdf ? " fd" : "",
                  f.brs ? " brs" : "", f.rtr ? " rtr" : "", f.data.size());
    return text;
}

// Compare a recorded bus frame with the expected bits, the ACK slot dominant when acknowledged
bool bits_match(const Bits& seen, const CanEncoded& e, bool acknowledged, std::string& why)
{
    Bits want = e.bits;
    if (acknowledged)
        want[e.crc_delimiter + 1] = 0;
    if (seen.size() < want.size()) {
        why = "frame has " + std::to_string(seen.size()) + " bits, expected " + std::to_string(want.size());
        return false;
    }
    for (size_t i = 0; i < want.size(); ++i)
        if (seen[i] != want[i]) {
            why = "bit " + std::to_string(i) + " is " + std::to_string(seen[i]);
            return false;
        }
    return true;
}

bool rx_matches(const RxFrame& r, const CanFrame& f, std::string& why)
{
    std::vector<uint64_t> payload = rx_payload(f);
    if (r.words.size() != 2 + payload.size()) {
        why = "receive entry has " + std::to_string(r.words.size()) + " words, expected " +
              std::to_string(2 + payload.size());
        return false;
    }
    if (r.words[0] != rx_word0(f)) {
        char text[80];
        std::snprintf(text, sizeof text, "word 0 %016llx, expected %016llx",
                      static_cast<unsigned long long>(r.words[0]), static_cast<unsigned long long>(rx_word0(f)));
        why = text;
        return false;
    }
    if (r.words[1] >= r.commit_cycle) {
        why = "time stamp after the commit";
        return false;
    }
    for (size_t i = 0; i < payload.size(); ++i)
        if (r.words[2 + i] != payload[i]) {
            why = "payload word " + std::to_string(i) + " differs";
            return false;
        }
    return true;
}

// Case helpers
Bench* bench;

void single_bus(int channels, const Setup& s)
{
    for (int c = 0; c < N; ++c) {
        bench->setup[c] = s;
        bench->bus_of[c] = c < channels ? 0 : -1;
    }
    bench->reset();
}

// A model node sends a frame to channel 0, which must acknowledge and store it
bool receive_one(const CanFrame& f, const Setup& s, bool check_fifo = true)
{
    CanEncoded e = can_encode(f);
    size_t before = bench->rx_frames[0].size();
    bench->sampler[0].expect = &e;
    bench->sampler[0].ack = false;
    bench->sender[0].setup = s;
    bench->sender[0].send(e.bits, e);
    size_t frames = bench->sampler[0].frames.size();
    bool done = bench->run_until([&] { return bench->sampler[0].frames.size() > frames && !bench->sender[0].active; },
                                 4000 * 80);
    std::string why;
    bool ok = done;
    if (!done)
        std::printf("FAIL: %s: no end of frame\n", describe(f).c_str());
    else if (!bits_match(bench->sampler[0].frames.back(), e, !s.listen, why)) {
        std::printf("FAIL: %s: bus %s\n", describe(f).c_str(), why.c_str());
        ok = false;
    }
    if (check_fifo && ok) {
        if (bench->rx_frames[0].size() != before + 1) {
            std::printf("FAIL: %s: no receive entry committed\n", describe(f).c_str());
            ok = false;
        } else if (!rx_matches(bench->rx_frames[0].back(), f, why)) {
            std::printf("FAIL: %s: %s\n", describe(f).c_str(), why.c_str());
            ok = false;
        }
    }
    if (!ok)
        ++bench->failures;
    bench->sampler[0].expect = nullptr;
    return ok;
}

// Channel 0 sends a frame to the model node, which acknowledges it
bool send_one(int channel, const CanFrame& f, unsigned stored_length, bool expect_success = true)
{
    CanFrame sent = f;
    if (!f.rtr)
        while (!can_valid_length(static_cast<unsigned>(sent.data.size()), f.fdf))
            sent.data.push_back(0);
    CanEncoded e = can_encode(sent);
    int b = bench->bus_of[channel];
    bench->sampler[b].expect = &e;
    bench->sampler[b].ack = true;
    CanFrame stored = f;
    stored.data.resize(stored_length);
    bench->tx_queue[channel].push_back(tx_words(stored, stored_length));
    int before = bench->count_events(channel, TX_FRAME);
    bool done = bench->run_until([&] { return bench->count_events(channel, TX_FRAME) > before; }, 6000 * 80);
    done = done && bench->run_until([&] { return !bench->sampler[b].active; }, 20 * 80);
    if (!expect_success)
        return done;
    std::string why;
    bool ok = true;
    if (!done) {
        std::printf("FAIL: %s: not sent\n", describe(f).c_str());
        bench->print_events();
        ok = false;
    } else if (!bits_match(bench->sampler[b].frames.back(), e, true, why)) {
        std::printf("FAIL: %s: bus %s\n", describe(f).c_str(), why.c_str());
        ok = false;
    } else if (!bench->tx_queue[channel].empty()) {
        std::printf("FAIL: %s: frame not released\n", describe(f).c_str());
        ok = false;
    }
    if (!ok)
        ++bench->failures;
    bench->sampler[b].expect = nullptr;
    return ok;
}

std::vector<CanFrame> classic_frames()
{
    std::vector<CanFrame> frames;
    for (unsigned len = 0; len <= 8; ++len)
        frames.push_back(make_frame(0x123 + len * 0x31, false, false, false, len, len));
    frames.push_back(make_frame(0x7FF, false, false, false, 8, 9));
    frames.push_back(make_frame(0x000, false, false, false, 8, 10));
    frames.push_back(make_frame(0x1ABCDEF, true, false, false, 5, 11));
    frames.push_back(make_frame(0x1FFFFFFF, true, false, false, 8, 12));
    frames.push_back(make_frame(0x0, true, false, false, 0, 13));
    frames.push_back(make_remote(0x456, false, 4));
    frames.push_back(make_remote(0x15555555, true, 15));
    // A stuffed run of dominant and recessive bytes
    CanFrame runs = make_frame(0x0F0, false, false, false, 8, 0);
    for (unsigned k = 0; k < 8; ++k)
        runs.data[k] = k & 1 ? 0xFF : 0x00;
    frames.push_back(runs);
    return frames;
}

std::vector<CanFrame> fd_frames(bool brs)
{
    std::vector<CanFrame> frames;
    const unsigned lengths[] = {0, 1, 7, 8, 12, 16, 20, 24, 32, 48, 64};
    unsigned i = 0;
    for (unsigned len : lengths) {
        bool ide = i % 3 == 2;
        frames.push_back(make_frame(ide ? 0x0ABCDE0u + i : 0x300u + i, ide, true, brs, len, 40 + i));
        ++i;
    }
    CanFrame zeros = make_frame(0x001, false, true, brs, 64, 0);
    for (auto& byte : zeros.data)
        byte = 0;
    frames.push_back(zeros);
    CanFrame ones = make_frame(0x7FE, false, true, brs, 24, 0);
    for (auto& byte : ones.data)
        byte = 0xFF;
    frames.push_back(ones);
    return frames;
}

// The cases
void case_rx_classic()
{
    Setup s;
    single_bus(1, s);
    bench->sampler_on[0] = true;
    bench->start(1);
    for (const auto& f : classic_frames())
        receive_one(f, s);
    bench->check(bench->count_events(0, RX_FRAME) == static_cast<int>(classic_frames().size()),
                 "one RX_FRAME event per classic frame");
}

void case_rx_fd(const Timing& nominal, const Timing& data)
{
    Setup s;
    s.nominal = nominal;
    s.data = data;
    single_bus(1, s);
    bench->sampler_on[0] = true;
    bench->start(1);
    for (bool brs : {false, true})
        for (const auto& f : fd_frames(brs))
            receive_one(f, s);
}

// Data bits of the sending node are now and then 3 cycles short, so the channel shortens phase 2 by its whole
// jump width and two sample points come exactly 10 cycles apart
void case_rx_jitter()
{
    Setup s;
    s.data = {1, 7, 4, 2};
    single_bus(1, s);
    bench->sampler_on[0] = true;
    bench->start(1);
    for (unsigned every : {17u, 23u, 29u}) {
        bench->sender[0].short_every = every;
        bench->sender[0].short_by = 3;
        for (const auto& f : fd_frames(true))
            receive_one(f, s);
    }
    bench->sender[0].short_every = 0;
}

// The sending node's bit is one cycle longer or shorter than the channel's, so the channel must resynchronize
void case_rx_drift()
{
    Setup s;
    single_bus(1, s);
    bench->sampler_on[0] = true;
    bench->start(1);
    for (unsigned tseg2 : {21u, 19u}) {
        Setup fast = s;
        fast.nominal.tseg2 = tseg2;
        for (const auto& f : classic_frames())
            receive_one(f, fast);
        for (const auto& f : fd_frames(true))
            receive_one(f, fast);
    }
}

void case_tx_classic()
{
    Setup s;
    single_bus(1, s);
    bench->sampler_on[0] = true;
    bench->start(1);
    for (const auto& f : classic_frames())
        send_one(0, f, f.rtr ? 0 : static_cast<unsigned>(f.data.size()));
    bench->check(bench->count_events(0, TX_FRAME) == static_cast<int>(classic_frames().size()),
                 "one TX_FRAME event per classic frame");
}

void case_tx_fd(const Timing& nominal, const Timing& data, unsigned tx_delay, unsigned rx_delay)
{
    Setup s;
    s.nominal = nominal;
    s.data = data;
    s.tdc_offset = data.bit() / 2;
    bench->tx_delay = tx_delay;
    bench->rx_delay = rx_delay;
    single_bus(1, s);
    bench->sampler_on[0] = true;
    bench->start(1);
    for (bool brs : {false, true})
        for (const auto& f : fd_frames(brs))
            send_one(0, f, static_cast<unsigned>(f.data.size()));
    // Lengths that no DLC gives are padded with zero bytes
    for (unsigned len : {9u, 13u, 17u, 25u, 33u, 49u, 63u}) {
        CanFrame f = make_frame(0x555, false, true, true, len, len);
        send_one(0, f, len);
    }
    bench->tx_delay = 2;
    bench->rx_delay = 2;
}

// Two engine channels on one bus, each receiving what the other sends
void case_pair(int first, int second)
{
    Setup s;
    single_bus(0, s);
    bench->bus_of[first] = 0;
    bench->bus_of[second] = 0;
    bench->sampler_on[0] = true;
    bench->start(1u << first | 1u << second);
    int channel[2] = {first, second};
    std::vector<CanFrame> frames = classic_frames();
    for (const auto& f : fd_frames(true))
        frames.push_back(f);
    int sent = 0;
    for (const auto& f : frames) {
        int from = channel[sent % 2], to = channel[1 - sent % 2];
        size_t before = bench->rx_frames[to].size();
        CanEncoded e = can_encode(f);
        bench->sampler[0].expect = &e;
        bench->sampler[0].ack = false;
        bench->tx_queue[from].push_back(tx_words(f, f.rtr ? 0 : static_cast<unsigned>(f.data.size())));
        bool done = bench->run_until(
            [&] { return bench->rx_frames[to].size() > before && bench->tx_queue[from].empty(); },
                                     6000 * 80);
        std::string why;
        if (!done) {
            std::printf("FAIL: pair %s: not delivered\n", describe(f).c_str());
            bench->print_events();
            ++bench->failures;
        } else if (!rx_matches(bench->rx_frames[to].back(), f, why)) {
            std::printf("FAIL: pair %s: %s\n", describe(f).c_str(), why.c_str());
            ++bench->failures;
        }
        bench->run_cycles(20 * 80);
        if (!bits_match(bench->sampler[0].frames.back(), e, true, why)) {
            std::printf("FAIL: pair %s: bus %s\n", describe(f).c_str(), why.c_str());
            ++bench->failures;
        }
        ++sent;
    }
    bench->sampler[0].expect = nullptr;
    bench->check(bench->rx_frames[first].size() + bench->rx_frames[second].size() == frames.size(),
                 "every pair frame received once");
}

// Every channel receives, then sends, on its own bus at the same time
void case_all_channels()
{
    Setup s;
    s.data = DATA_TIGHT;
    s.tdc_offset = DATA_TIGHT.bit() / 2;
    for (int c = 0; c < N; ++c) {
        bench->setup[c] = s;
        bench->bus_of[c] = c;
    }
    bench->reset();
    for (int c = 0; c < N; ++c)
        bench->sampler_on[c] = true;
    bench->start((1u << N) - 1);
    std::vector<CanFrame> frames;
    std::vector<CanEncoded> encoded;
    for (int c = 0; c < N; ++c) {
        frames.push_back(make_frame(0x100 + c, c % 2 == 1, true, true, c % 3 == 0 ? 64 : 20 + 4 * (c % 2), c));
        encoded.push_back(can_encode(frames.back()));
    }
    for (int c = 0; c < N; ++c) {
        bench->sampler[c].expect = &encoded[c];
        bench->sampler[c].ack = false;
        bench->sender[c].setup = s;
        bench->sender[c].send(encoded[c].bits, encoded[c]);
    }
    bench->run_until([&] { for (int c = 0; c < N; ++c) if (bench->sender[c].active) return false; return true; },
                     400 * 80);
    bench->run_cycles(20 * 80);
    for (int c = 0; c < N; ++c) {
        std::string why;
        bench->check(bench->rx_frames[c].size() == 1 && rx_matches(bench->rx_frames[c].back(), frames[c], why),
                     "channel " + std::to_string(c) + " receives " + why);
    }
    for (int c = 0; c < N; ++c) {
        bench->sampler[c].ack = true;
        bench->tx_queue[c].push_back(tx_words(frames[c], static_cast<unsigned>(frames[c].data.size())));
    }
    bench->run_until([&] { for (int c = 0; c < N; ++c) if (!bench->tx_queue[c].empty()) return false; return true; },
                     400 * 80);
    bench->run_cycles(20 * 80);
    for (int c = 0; c < N; ++c) {
        std::string why;
        bench->check(bench->count_events(c, TX_FRAME) == 1 &&
                         bits_match(bench->sampler[c].frames.back(), encoded[c], true, why),
                     "channel " + std::to_string(c) + " sends " + why);
        bench->sampler[c].expect = nullptr;
    }
}

// Two channels start together, the lower ID wins and the other sends after it
void case_arbitration()
{
    Setup s;
    single_bus(2, s);
    bench->sampler_on[0] = true;
    bench->sampler[0].ack = false;
    bench->start(3);
    const std::pair<CanFrame, CanFrame> contests[] = {
        {make_frame(0x100, false, false, false, 2, 1), make_frame(0x0FF, false, false, false, 3, 2)},
        {make_frame(0x2AA, false, false, false, 1, 3), make_remote(0x2AA, false, 1)},
        {make_frame(0x3C0, false, true, true, 12, 4), make_frame(0x3C0 << 18 | 5, true, false, false, 4, 5)},
        {make_frame(0x1FFFFFF0, true, true, true, 16, 6), make_frame(0x1FFFFFEF, true, true, false, 8, 7)},
    };
    for (const auto& contest : contests) {
        bench->events.clear();
        const CanFrame* frame[2] = {&contest.first, &contest.second};
        CanEncoded encoded[2] = {can_encode(contest.first), can_encode(contest.second)};
        // The first bit in which the streams differ decides, dominant wins
        size_t i = 0;
        while (encoded[0].bits[i] == encoded[1].bits[i])
            ++i;
        int winner = encoded[0].bits[i] == 0 ? 0 : 1, loser = 1 - winner;
        // Queue both while a model node holds the bus, so both start after its intermission
        CanFrame busy = make_frame(0x7F0, false, false, false, 1, 1);
        CanEncoded busy_bits = can_encode(busy);
        bench->sender[0].setup = s;
        bench->sampler[0].expect_next = {&busy_bits};
        bench->sender[0].send(busy_bits.bits, busy_bits);
        bench->run_cycles(20 * 80);
        size_t received[2] = {bench->rx_frames[0].size() + 1, bench->rx_frames[1].size() + 1};
        for (int c = 0; c < 2; ++c)
            bench->tx_queue[c].push_back(
                tx_words(*frame[c], frame[c]->rtr ? 0 : static_cast<unsigned>(frame[c]->data.size())));
        bench->sampler[0].expect_next = {&encoded[winner], &encoded[loser]};
        bool done = bench->run_until([&] { return bench->tx_queue[0].empty() && bench->tx_queue[1].empty(); },
                                     12000 * 80);
        bench->run_cycles(20 * 80);
        std::string why, label = " (" + describe(*frame[winner]) + " over " + describe(*frame[loser]) + ")";
        bench->check(done, "both contest frames sent" + label);
        bench->check(bench->count_events(loser, ARBITRATION) == 1 && bench->count_events(winner, ARBITRATION) == 0,
                     "loser loses arbitration once" + label);
        for (int c = 0; c < 2; ++c) {
            bool got = bench->rx_frames[c].size() == received[c] + 1 &&
                       rx_matches(bench->rx_frames[c].back(), *frame[1 - c], why);
            bench->check(got, "channel " + std::to_string(c) + " receives the other's frame " + why + label);
        }
        const auto& frames = bench->sampler[0].frames;
        bench->check(frames.size() >= 2, "two frames on the bus");
        if (frames.size() >= 2) {
            bench->check(bits_match(frames[frames.size() - 2], encoded[winner], true, why),
                         "winning frame first " + why + label);
            bench->check(bits_match(frames[frames.size() - 1], encoded[loser], true, why),
                         "losing frame next " + why + label);
        }
        bench->sampler[0].expect = nullptr;
    }
}

// Find a CRC bit whose inversion gives a CRC error alone
size_t crc_flip_position(const CanEncoded& e)
{
    for (size_t i = e.crc_delimiter - 2; i > e.crc_delimiter - 12; --i) {
        Bits b = e.bits;
        b[i] ^= 1;
        CanDecoded d = can_decode(b);
        if (!d.stuff_error && !d.form_error && !d.crc_ok)
            return i;
    }
    return 0;
}

bool flag_at(const Bits& seen, size_t first, unsigned length = 6)
{
    if (seen.size() < first + length)
        return false;
    for (size_t i = first; i < first + length; ++i)
        if (seen[i] != 0)
            return false;
    return true;
}

void case_errors_rx()
{
    Setup s;
    single_bus(1, s);
    bench->sampler_on[0] = true;
    bench->start(1);

    for (bool fd : {false, true}) {
        CanFrame f = make_frame(0x2B3, false, fd, fd, fd ? 20 : 6, 77);
        CanEncoded e = can_encode(f);
        const char* kind = fd ? "FD" : "classic";

        // CRC error: flag after the ACK delimiter, nothing committed
        {
            CanEncoded corrupted = e;
            size_t flip = crc_flip_position(e);
            corrupted.bits[flip] ^= 1;
            int before = bench->count_events(0, CRC_ERROR);
            size_t committed = bench->rx_frames[0].size();
            bench->sampler[0].expect = &corrupted;
            bench->sampler[0].ack = false;
            bench->sender[0].setup = s;
            bench->sender[0].send(corrupted.bits, e);
            size_t frames = bench->sampler[0].frames.size();
            bench->run_until([&] { return bench->sampler[0].frames.size() > frames && !bench->sender[0].active; },
                             400 * 80);
            bench->check(bench->count_events(0, CRC_ERROR) == before + 1, std::string(kind) + " CRC error reported");
            bench->check(bench->rx_frames[0].size() == committed, std::string(kind) + " CRC error frame not committed");
            bench->check(flag_at(bench->sampler[0].frames.back(), e.crc_delimiter + 3),
                         std::string(kind) + " error flag after the ACK delimiter");
            bench->check(bench->sampler[0].frames.back()[e.crc_delimiter + 1] == 1,
                         std::string(kind) + " no ACK after a CRC error");
            bench->sampler[0].expect = nullptr;
        }

        // Stuff error: six dominant bits in the data field, flag at the next bit
        {
            size_t p = 30;
            while (e.bits[p - 1] != 1)
                ++p;
            Bits b(e.bits.begin(), e.bits.begin() + static_cast<long>(p));
            for (int i = 0; i < 6; ++i)
                b.push_back(0);
            // The receiver returns to the nominal rate at the sample point of the stuff error
            CanEncoded shortened = e;
            shortened.bits = b;
            if (e.data_phase_end)
                shortened.data_phase_end = p + 5;
            int before = bench->count_events(0, STUFF_ERROR);
            bench->sampler[0].expect = &shortened;
            bench->sender[0].send(b, e);
            size_t frames = bench->sampler[0].frames.size();
            bench->run_until([&] { return bench->sampler[0].frames.size() > frames && !bench->sender[0].active; },
                             400 * 80);
            bench->check(bench->count_events(0, STUFF_ERROR) == before + 1,
                         std::string(kind) + " stuff error reported");
            const Bits& seen = bench->sampler[0].frames.back();
            bench->check(flag_at(seen, p + 6) && seen.size() > p + 12 && seen[p + 12] == 1,
                         std::string(kind) + " error flag right after the stuff error");
            bench->sampler[0].expect = nullptr;
        }

        // Form error: dominant CRC delimiter
        {
            Bits b(e.bits.begin(), e.bits.begin() + static_cast<long>(e.crc_delimiter) + 1);
            b.back() = 0;
            CanEncoded shortened = e;
            shortened.bits = b;
            int before = bench->count_events(0, FORM_ERROR);
            bench->sampler[0].expect = &shortened;
            bench->sender[0].send(b, e);
            size_t frames = bench->sampler[0].frames.size();
            bench->run_until([&] { return bench->sampler[0].frames.size() > frames && !bench->sender[0].active; },
                             400 * 80);
            bench->check(bench->count_events(0, FORM_ERROR) == before + 1, std::string(kind) + " form error reported");
            const Bits& seen = bench->sampler[0].frames.back();
            bench->check(flag_at(seen, e.crc_delimiter + 1) && seen[e.crc_delimiter + 7] == 1,
                         std::string(kind) + " error flag right after the form error");
            bench->sampler[0].expect = nullptr;
        }
    }
    // Each receive error counts one, and a good frame takes one back
    bench->run_cycles(40 * 80);
    unsigned rec = bench->status[0] & 0xFF;
    bench->check(rec == 6, "receive error counter is 6 after six errors, got " + std::to_string(rec));
    receive_one(make_frame(0x10, false, false, false, 1, 1), s);
    bench->run_cycles(40 * 80);
    rec = bench->status[0] & 0xFF;
    bench->check(rec == 5, "receive error counter is 5 after a good frame, got " + std::to_string(rec));
    bench->check(bench->rx_aborts[0] >= 2, "aborted receive entries");
}

void case_overload()
{
    Setup s;
    single_bus(1, s);
    bench->sampler_on[0] = true;
    bench->start(1);
    CanFrame f = make_frame(0x321, false, false, false, 2, 5);
    CanEncoded e = can_encode(f);
    Bits b = e.bits;
    // Dominant first bit of intermission from the sending node
    b.push_back(0);
    bench->sender[0].setup = s;
    bench->sender[0].send(b, e);
    size_t frames = bench->sampler[0].frames.size();
    bench->run_until([&] { return bench->sampler[0].frames.size() > frames && !bench->sender[0].active; }, 400 * 80);
    bench->check(bench->count_events(0, OVERLOAD) == 1, "overload reported");
    bench->check(bench->count_events(0, RX_FRAME) == 1, "frame before the overload kept");
    const Bits& seen = bench->sampler[0].frames.back();
    bench->check(flag_at(seen, e.bits.size() + 1), "overload flag from the second intermission bit");
}

// Channel 0 sends, the model node destroys one bit of the first attempt
void case_bit_error()
{
    Setup s;
    single_bus(1, s);
    bench->sampler_on[0] = true;
    bench->start(1);
    for (bool fd : {false, true}) {
        CanFrame f = make_frame(0x0F1, false, fd, fd, fd ? 16 : 8, 3);
        CanEncoded e = can_encode(f);
        size_t j = 40;
        while (e.bits[j] != 1)
            ++j;
        bench->sampler[0].force_once = static_cast<long>(j);
        int errors = bench->count_events(0, BIT_ERROR);
        send_one(0, f, static_cast<unsigned>(f.data.size()));
        bench->check(bench->count_events(0, BIT_ERROR) == errors + 1, "bit error reported");
        const auto& frames = bench->sampler[0].frames;
        bench->check(frames.size() >= 2 && flag_at(frames[frames.size() - 2], j + 1),
                     "error flag right after the bit error");
    }
    bench->run_cycles(40 * 80);
    unsigned tec = (bench->status[0] >> 8) & 0x1FF;
    bench->check(tec == 14, "transmit error counter 2 x (8 - 1), got " + std::to_string(tec));
}

// Channel 0 alone on the bus: no ACK
void case_ack_error()
{
    Setup s;
    single_bus(1, s);
    bench->sampler_on[0] = true;
    bench->sampler[0].ack = false;
    bench->start(1);
    CanFrame f = make_frame(0x222, false, false, false, 1, 1);
    bench->tx_queue[0].push_back(tx_words(f, 1));
    bench->run_until([&] { return bench->count_events(0, ERROR_PASSIVE) > 0; }, 40 * 200 * 80);
    bench->check(bench->count_events(0, ACK_ERROR) == 16, "16 ACK errors to error passive, got " +
                 std::to_string(bench->count_events(0, ACK_ERROR)));
    bench->run_cycles(8 * 200 * 80);
    unsigned tec = (bench->status[0] >> 8) & 0x1FF;
    bench->check(tec == 128, "passive transmitter stops counting ACK errors at 128, got " + std::to_string(tec));
    bench->check(((bench->status[0] >> 17) & 3) == 1, "error passive state");
    bench->check(bench->count_events(0, BUS_OFF) == 0, "no bus off for a lone node");

    // One-shot: one attempt, then released
    bench->run = 0;
    bench->run_cycles(200);
    bench->setup[0].one_shot = true;
    bench->tx_queue[0].clear();
    bench->start(1);
    int acks = bench->count_events(0, ACK_ERROR);
    bench->tx_queue[0].push_back(tx_words(f, 1));
    bench->run_until([&] { return bench->count_events(0, TX_ABANDONED) > 0; }, 400 * 80);
    bench->check(bench->count_events(0, ACK_ERROR) == acks + 1, "one-shot frame sent once");
    bench->check(bench->count_events(0, TX_ABANDONED) == 1 && bench->tx_queue[0].empty(), "one-shot frame abandoned");
    bench->setup[0].one_shot = false;
}

// The model node destroys every attempt until bus off, then lets the frame through after recovery
void case_bus_off()
{
    Setup s;
    single_bus(1, s);
    bench->sampler_on[0] = true;
    bench->start(1);
    CanFrame f = make_frame(0x0AA, false, false, false, 4, 2);
    CanEncoded e = can_encode(f);
    size_t j = 30;
    while (e.bits[j] != 1)
        ++j;
    bench->sampler[0].force.insert(static_cast<long>(j));
    bench->tx_queue[0].push_back(tx_words(f, 4));
    bench->run_until([&] { return bench->count_events(0, BUS_OFF) > 0; }, 60 * 200 * 80);
    bench->check(bench->count_events(0, ERROR_PASSIVE) == 1, "error passive before bus off");
    bench->check(bench->count_events(0, BUS_OFF) == 1, "bus off");
    bench->check(bench->count_events(0, BIT_ERROR) == 32, "32 bit errors to bus off, got " +
                 std::to_string(bench->count_events(0, BIT_ERROR)));
    // An error-passive transmitter waits 8 more bits before each new attempt
    const auto& starts = bench->sampler[0].starts;
    if (starts.size() >= 32) {
        long active = static_cast<long>(starts[2] - starts[1]);
        long passive = static_cast<long>(starts[starts.size() - 1] - starts[starts.size() - 2]);
        bench->check(std::labs(passive - active - 8 * 80) <= 4, "suspend transmission adds 8 bits, got " +
                     std::to_string(passive - active) + " cycles");
    } else {
        bench->check(false, "attempts recorded");
    }
    bench->sampler[0].force.clear();
    uint64_t off = bench->cycle;
    bench->sampler[0].expect = &e;
    bench->run_until([&] { return bench->count_events(0, RECOVERED) > 0; }, 140 * 11 * 80);
    bench->check(bench->count_events(0, RECOVERED) == 1, "recovered");
    uint64_t bits = (bench->cycle - off) / 80;
    bench->check(bits >= 128 * 11 - 2 && bits < 128 * 11 + 12,
                 "recovery after 128 x 11 recessive bits, took " + std::to_string(bits));
    bench->run_until([&] { return bench->count_events(0, TX_FRAME) > 0; }, 400 * 80);
    bench->check(bench->count_events(0, TX_FRAME) == 1, "frame sent after recovery");
    bench->sampler[0].expect = nullptr;
}

// A one-shot frame that loses arbitration is released, the winner is received
void case_one_shot_lost()
{
    Setup s;
    single_bus(2, s);
    bench->setup[0].one_shot = true;
    bench->sampler_on[0] = true;
    bench->sampler[0].ack = false;
    bench->start(3);
    CanFrame busy = make_frame(0x7F0, false, false, false, 1, 1);
    CanEncoded busy_bits = can_encode(busy);
    bench->sender[0].setup = s;
    bench->sender[0].send(busy_bits.bits, busy_bits);
    bench->run_cycles(20 * 80);
    CanFrame loser = make_frame(0x400, false, false, false, 2, 1);
    CanFrame winner = make_frame(0x3FF, false, false, false, 2, 2);
    bench->tx_queue[0].push_back(tx_words(loser, 2));
    bench->tx_queue[1].push_back(tx_words(winner, 2));
    bench->run_until([&] { return bench->tx_queue[0].empty() && bench->tx_queue[1].empty(); }, 400 * 80);
    bench->run_cycles(60 * 80);
    std::string why;
    bench->check(bench->count_events(0, ARBITRATION) == 1 && bench->count_events(0, TX_ABANDONED) == 1,
                 "one-shot loser abandoned");
    bench->check(bench->count_events(0, TX_FRAME) == 0 && bench->count_events(1, TX_FRAME) == 1,
                 "only the winner sent");
    bench->check(bench->rx_frames[0].size() == 2 && rx_matches(bench->rx_frames[0].back(), winner, why),
                 "loser receives the winner " + why);
}

// RUN cleared in the middle of a frame: TXD recessive at once, the frame stays queued and goes out after RUN
void case_halt()
{
    Setup s;
    single_bus(1, s);
    bench->sampler_on[0] = true;
    bench->start(1);
    CanFrame f = make_frame(0x155, false, true, true, 32, 5);
    CanEncoded e = can_encode(f);
    bench->tx_queue[0].push_back(tx_words(f, 32));
    bench->run_until([&] { return bench->sampler[0].active; }, 100 * 80);
    bench->run_cycles(40 * 80);
    bench->run = 0;
    bench->step();
    bench->step();
    bool recessive = true;
    for (int i = 0; i < 200; ++i) {
        recessive = recessive && (bench->top->txd & 1);
        bench->step();
    }
    bench->check(recessive, "TXD recessive after RUN cleared");
    bench->check((bench->top->halted & 1) != 0, "channel halted");
    bench->check(bench->tx_queue[0].size() == 1, "frame kept in its FIFO");
    bench->run_cycles(30 * 80);
    bench->sampler[0].expect_next = {&e};
    bench->run = 1;
    bench->run_until([&] { return bench->count_events(0, TX_FRAME) > 0; }, 400 * 80);
    bench->run_until([&] { return !bench->sampler[0].active; }, 20 * 80);
    std::string why;
    bench->check(bench->count_events(0, TX_FRAME) == 1 && bits_match(bench->sampler[0].frames.back(), e, true, why),
                 "frame sent after RUN is set again " + why);
    bench->sampler[0].expect = nullptr;
}

void case_loopback()
{
    Setup s;
    s.loopback = true;
    single_bus(1, s);
    bench->bus_of[0] = -1;
    bench->start(1);
    std::vector<CanFrame> frames = {make_frame(0x111, false, false, false, 8, 1),
                                    make_frame(0x1234567, true, true, true, 64, 2),
                                    make_remote(0x22, false, 3), make_frame(0x7, false, true, false, 12, 4)};
    for (const auto& f : frames) {
        size_t before = bench->rx_frames[0].size();
        bench->tx_queue[0].push_back(tx_words(f, f.rtr ? 0 : static_cast<unsigned>(f.data.size())));
        bench->run_until([&] { return bench->tx_queue[0].empty(); }, 4000 * 80);
        bench->run_cycles(10 * 80);
        std::string why;
        bench->check(bench->rx_frames[0].size() == before + 1 && rx_matches(bench->rx_frames[0].back(), f, why),
                     "loopback frame received " + describe(f) + " " + why);
    }
    bench->check(bench->count_events(0, TX_FRAME) == 4, "loopback frames sent");
    bench->check(!bench->txd_dominant_seen[0], "TXD pin recessive in loopback");
}

void case_listen_only()
{
    Setup s;
    single_bus(2, s);
    bench->setup[1].listen = true;
    bench->sampler_on[0] = true;
    bench->start(3);
    // Channel 0 sends, channel 1 listens and never acknowledges
    CanFrame f = make_frame(0x345, false, true, true, 20, 9);
    bench->tx_queue[0].push_back(tx_words(f, 20));
    bench->run_until([&] { return bench->count_events(0, ACK_ERROR) > 0; }, 400 * 80);
    bench->check(bench->count_events(0, ACK_ERROR) == 1, "no ACK from a listening channel");
    bench->tx_queue[0].clear();
    bench->run = 1 | 0;
    bench->run_cycles(400);
    bench->run = 3;
    // A model node sends with the bus acknowledged by the sampler
    bench->rx_frames[1].clear();
    CanEncoded e = can_encode(f);
    bench->sampler[0].expect = &e;
    bench->sampler[0].ack = true;
    bench->run = 2;
    bench->run_cycles(20 * 80);
    bench->sender[0].setup = s;
    bench->sender[0].send(e.bits, e);
    bench->run_until([&] { return !bench->sender[0].active; }, 400 * 80);
    bench->run_cycles(20 * 80);
    std::string why;
    bench->check(bench->rx_frames[1].size() == 1 && rx_matches(bench->rx_frames[1].back(), f, why),
                 "listening channel receives " + why);
    bench->check(!bench->txd_dominant_seen[1], "listening channel never drives dominant");
}

// A channel started in the middle of a frame waits for 11 recessive bits
void case_integration()
{
    Setup s;
    single_bus(1, s);
    bench->sampler_on[0] = true;
    bench->configure();
    CanFrame f = make_frame(0x0, false, false, false, 8, 0);
    for (auto& byte : f.data)
        byte = 0;
    CanEncoded e = can_encode(f);
    bench->sender[0].setup = s;
    bench->sender[0].send(e.bits, e);
    bench->run_cycles(30 * 80);
    bench->run = 1;
    bench->run_until([&] { return !bench->sender[0].active; }, 400 * 80);
    bench->check(bench->rx_frames[0].empty() &&
                     bench->count_events(0, STUFF_ERROR) + bench->count_events(0, FORM_ERROR) == 0,
                 "frame in progress at start ignored");
    bench->run_cycles(20 * 80);
    receive_one(make_frame(0x55, false, false, false, 3, 3), s);
}

void case_rx_dropped()
{
    Setup s;
    single_bus(1, s);
    bench->sampler_on[0] = true;
    bench->start(1);
    bench->rx_room = 0;
    CanFrame f = make_frame(0x66, false, true, true, 32, 6);
    receive_one(f, s, false);
    bench->check(bench->rx_frames[0].empty() && bench->count_events(0, RX_DROPPED) == 1,
                 "frame dropped for want of room");
    bench->rx_room = ~0u;
    receive_one(f, s);
}

// An FD header on a channel without FD, and a classic frame with too long a payload
void case_abandon()
{
    Setup s;
    s.fd = false;
    single_bus(1, s);
    bench->sampler_on[0] = true;
    bench->start(1);
    CanFrame fd = make_frame(0x12, false, true, true, 16, 1);
    bench->tx_queue[0].push_back(tx_words(fd, 16));
    CanFrame classic = make_frame(0x13, false, false, false, 8, 2);
    classic.data.resize(12);
    bench->tx_queue[0].push_back(tx_words(classic, 12));
    bench->run_until([&] { return bench->tx_queue[0].empty(); }, 400 * 80);
    bench->check(bench->count_events(0, TX_ABANDONED) == 2, "both frames abandoned");
    bench->check(!bench->txd_dominant_seen[0], "nothing sent");
    // An FD frame on the bus is a form error at the FDF bit
    CanEncoded e = can_encode(fd);
    bench->sender[0].setup = s;
    bench->sender[0].send(Bits(e.bits.begin(), e.bits.begin() + 16), e);
    bench->run_until([&] { return !bench->sender[0].active; }, 400 * 80);
    bench->run_cycles(30 * 80);
    bench->check(bench->count_events(0, FORM_ERROR) == 1, "recessive FDF bit is a form error without FD");
}

// Transmitter delay compensation: loop delay longer than a data bit
void case_tdc()
{
    case_tx_fd(NOMINAL_1M, DATA_5M, 10, 10);
    unsigned tdc = (bench->status[0] >> 22) & 0x7F;
    bench->check(tdc >= 22 && tdc <= 24, "measured delay about 22 cycles, got " + std::to_string(tdc));
    // Without compensation the same bus gives bit errors in the data phase
    Setup s;
    s.tdc = false;
    bench->tx_delay = 10;
    bench->rx_delay = 10;
    single_bus(1, s);
    bench->sampler_on[0] = true;
    bench->start(1);
    CanFrame f = make_frame(0x77, false, true, true, 16, 7);
    bench->tx_queue[0].push_back(tx_words(f, 16));
    bench->run_until([&] { return bench->count_events(0, BIT_ERROR) > 0; }, 400 * 80);
    bench->check(bench->count_events(0, BIT_ERROR) > 0, "bit error without compensation");
    bench->tx_delay = 2;
    bench->rx_delay = 2;
}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s cases.txt\n", argv[0]);
        return 2;
    }
    std::map<std::string, std::function<void()>> cases = {
        {"rx_classic", case_rx_classic},
        {"rx_fd_1m_5m", [] { case_rx_fd(NOMINAL_1M, DATA_5M); }},
        {"rx_fd_500k_2m", [] { case_rx_fd(NOMINAL_500K, DATA_2M); }},
        {"rx_drift", case_rx_drift},
        {"rx_jitter", case_rx_jitter},
        {"rx_fd_tight", [] { case_rx_fd(NOMINAL_1M, DATA_TIGHT); }},
        {"tx_fd_tight", [] { case_tx_fd(NOMINAL_1M, DATA_TIGHT, 1, 1); }},
        {"tx_classic", case_tx_classic},
        {"tx_fd_1m_5m", [] { case_tx_fd(NOMINAL_1M, DATA_5M, 2, 2); }},
        {"tx_fd_500k_2m", [] { case_tx_fd(NOMINAL_500K, DATA_2M, 2, 2); }},
        {"pair", [] { case_pair(0, 1); }},
        {"pair_last", [] { case_pair(N - 1, N - 2); }},
        {"all_channels", case_all_channels},
        {"arbitration", case_arbitration},
        {"errors_rx", case_errors_rx},
        {"overload", case_overload},
        {"bit_error", case_bit_error},
        {"ack_error", case_ack_error},
        {"bus_off", case_bus_off},
        {"loopback", case_loopback},
        {"one_shot_lost", case_one_shot_lost},
        {"halt", case_halt},
        {"listen_only", case_listen_only},
        {"integration", case_integration},
        {"rx_dropped", case_rx_dropped},
        {"abandon", case_abandon},
        {"tdc", case_tdc},
    };
    std::ifstream list(argv[1]);
    if (!list) {
        std::fprintf(stderr, "FAIL: cannot read %s\n", argv[1]);
        return 2;
    }
    bench = new Bench;
    int total_failures = 0, run_count = 0;
    std::string line;
    while (std::getline(list, line)) {
        std::istringstream words(line);
        std::string name;
        if (!(words >> name) || name[0] == '#')
            continue;
        auto found = cases.find(name);
        if (found == cases.end()) {
            std::printf("FAIL: unknown case %s\n", name.c_str());
            ++total_failures;
            continue;
        }
        bench->failures = 0;
        found->second();
        std::printf("%s: %s (%llu cycles)\n", bench->failures ? "FAIL" : "pass", name.c_str(),
                    static_cast<unsigned long long>(bench->cycle));
        std::fflush(stdout);
        total_failures += bench->failures;
        ++run_count;
    }
    std::printf("%d cases, %d failures\n", run_count, total_failures);
    delete bench;
    return total_failures || run_count == 0 ? 1 : 0;
}

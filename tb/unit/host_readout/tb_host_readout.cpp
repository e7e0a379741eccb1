// Readout path testbench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "Vtb_host_readout.h"
#include "verilated.h"

namespace {

constexpr uint64_t PS_PER_NS = 1000;
// CLKOUT edges before the reset has reached the pin registers
constexpr uint64_t SETTLE_CYCLES = 8;
constexpr uint64_t PS_PER_US = 1000 * PS_PER_NS;
constexpr unsigned PAGE_BYTES = 1024;
// TXE#-low cycles that a packet may lose at its start, while the port's buffer fills
constexpr uint64_t PACKET_START_CYCLES = 4;
constexpr uint8_t TYPE_READ = 0x81;
constexpr uint8_t TYPE_WRITE = 0x82;
constexpr uint8_t TYPE_TRACE = 0x90;
constexpr uint8_t STATUS_DONE = 0;
constexpr uint8_t STATUS_CUT = 1;
constexpr uint8_t STATUS_SKIPPED = 2;

// Byte i of page p as the stand-in server returns it
uint8_t page_byte(unsigned page, unsigned index)
{
    return static_cast<uint8_t>(index * 7 + page * 29 + (page >> 8) * 3 + (index >> 8));
}

struct Clock {
    uint64_t half;
    uint64_t next;
    bool level = false;
};

struct Packet {
    uint8_t type = 0;
    uint8_t tag = 0;
    unsigned length = 0;
    std::vector<uint8_t> body;
    uint64_t first_cycle = 0;
    uint64_t last_cycle = 0;
};

struct Options {
    std::string test;
    unsigned seed = 1;
    unsigned txe_min = 3;
    unsigned txe_max = 12;
    double txe_probability = 0.01;
    bool bad = false;
};

class Bench {
public:
    explicit Bench(const Options& options) : options_(options), random_(options.seed)
    {
        std::uniform_int_distribution<uint64_t> phase(0, 8000);
        host_ = {8333 + options.seed % 7, phase(random_)};
        core_ = {10000, phase(random_)};
        sdram_ = {5000 - options.seed % 5, phase(random_)};
        top_.core_reset_n = 0;
        top_.host_reset_n = 1;
        top_.sdram_reset_n = 1;
        top_.server_refuse = 0;
        top_.usb_rxf_pin_n = 1;
        top_.usb_txe_pin_n = 1;
        top_.usb_data_pin_in = 0xFF;
        top_.eval();
    }

    // Checks
    void check(const std::string& name, bool ok, const std::string& detail)
    {
        auto& entry = checks_[name];
        if (!ok) {
            if (entry.failures++ < 3) std::printf("ERROR %s: %s\n", name.c_str(), detail.c_str());
        } else {
            entry.passes++;
        }
    }

    int finish()
    {
        int failed = 0;
        for (const auto& [name, entry] : checks_) {
            bool ok = entry.failures == 0 && entry.passes > 0;
            std::printf("CHECK %s %s (%u passed, %u failed)\n", name.c_str(), ok ? "PASS" : "FAIL", entry.passes,
                        entry.failures);
            failed += ok ? 0 : 1;
        }
        std::printf("%s: %s, %llu host cycles\n", options_.test.c_str(), failed ? "FAILED" : "passed",
                    static_cast<unsigned long long>(host_cycles_));
        return failed ? 1 : 0;
    }

    void note(const std::string& text)
    {
        std::printf("[%9.3f us] %s\n", static_cast<double>(now_) / PS_PER_US, text.c_str());
    }

    // Time
    uint64_t now() const { return now_; }
    std::mt19937& random() { return random_; }
    Vtb_host_readout& top() { return top_; }

    void step()
    {
        uint64_t next = std::min(host_.next, std::min(core_.next, sdram_.next));
        now_ = next;
        bool host_rise = false;
        bool sdram_rise = false;
        for (Clock* clock : {&host_, &core_, &sdram_}) {
            if (clock->next != next) continue;
            clock->level = !clock->level;
            clock->next += clock->half;
            if (clock == &host_ && clock->level) host_rise = true;
            if (clock == &sdram_ && clock->level) sdram_rise = true;
        }
        if (host_rise) chip_edge();
        top_.host_clk = host_.level;
        top_.core_clk = core_.level;
        top_.sdram_clk = sdram_.level;
        top_.eval();
        if (host_rise) chip_outputs();
        if (sdram_rise && on_sdram_edge) on_sdram_edge();
        if (host_rise && on_host_edge) on_host_edge();
    }

    void run_for(uint64_t duration)
    {
        uint64_t end = now_ + duration;
        while (now_ < end) step();
    }

    bool run_until(const std::function<bool()>& done, uint64_t timeout)
    {
        uint64_t end = now_ + timeout;
        while (!done()) {
            if (now_ >= end) return false;
            step();
        }
        return true;
    }

    std::function<void()> on_sdram_edge;
    std::function<void()> on_host_edge;

    // Chip side
    void send(const std::vector<uint8_t>& bytes) { to_device_.insert(to_device_.end(), bytes.begin(), bytes.end()); }
    size_t received() const { return stream_.size() - parsed_; }
    uint64_t host_cycles() const { return host_cycles_; }

    // Drop what the host has not taken and what it has not parsed, as after losing the port
    void purge()
    {
        to_device_.clear();
        parsed_ = stream_.size();
    }

    bool next_packet(Packet& packet, uint64_t timeout)
    {
        auto complete = [this] {
            size_t available = stream_.size() - parsed_;
            if (available < 4) return false;
            unsigned length = (stream_[parsed_ + 2] << 8) | stream_[parsed_ + 3];
            return available >= 4 + length;
        };
        if (!run_until(complete, timeout)) return false;
        packet.type = stream_[parsed_];
        packet.tag = stream_[parsed_ + 1];
        packet.length = (stream_[parsed_ + 2] << 8) | stream_[parsed_ + 3];
        packet.body.assign(stream_.begin() + parsed_ + 4, stream_.begin() + parsed_ + 4 + packet.length);
        packet.first_cycle = stream_cycle_[parsed_];
        packet.last_cycle = stream_cycle_[parsed_ + 3 + packet.length];
        parsed_ += 4 + packet.length;
        return true;
    }

    // TXE# low cycles in [first, last] and the stalls that ended in it
    uint64_t txe_low_between(uint64_t first, uint64_t last) const
    {
        return txe_low_prefix_[last + 1] - txe_low_prefix_[first];
    }
    unsigned stalls_ending_between(uint64_t first, uint64_t last) const
    {
        unsigned count = 0;
        for (uint64_t cycle : stall_ends_) count += cycle >= first && cycle <= last;
        return count;
    }
    uint64_t refusals() const { return refusals_; }
    uint64_t replays() const { return replays_; }

private:
    // Sample the pins at a CLKOUT edge
    void chip_edge()
    {
        host_cycles_++;
        if (host_cycles_ <= SETTLE_CYCLES) return;
        bool rd = !top_.usb_rd_pin_n;
        bool wr = !top_.usb_wr_pin_n;
        bool oe = !top_.usb_oe_pin_n;
        check("bus_protocol", !(wr && oe), "WR# and OE# low together");
        check("bus_protocol", !(wr && !top_.usb_data_pin_oe), "WR# low with the data bus not driven");
        check("bus_protocol", !(chip_driving_ && top_.usb_data_pin_oe), "both sides drive the data bus");

        if (rd && !rxf_n_ && !to_device_.empty()) to_device_.pop_front();

        // A byte taken after a refusal must be the first refused byte
        uint8_t data = top_.usb_data_pin_out;
        if (wr && txe_n_) {
            refusals_++;
            if (!refusal_open_) first_refused_ = data;
            refusal_open_ = true;
        }
        if (wr && !txe_n_) {
            if (refusal_open_) {
                replays_++;
                char text[96];
                std::snprintf(text, sizeof text, "byte 0x%02X taken after 0x%02X was refused", data, first_refused_);
                check("replay_order", data == first_refused_, text);
                refusal_open_ = false;
            }
            stream_.push_back(data);
            stream_cycle_.push_back(host_cycles_);
        }
        txe_low_prefix_.push_back(txe_low_prefix_.back() + (txe_n_ ? 0 : 1));

        // Draw the next stalls
        std::uniform_real_distribution<double> chance(0.0, 1.0);
        std::uniform_int_distribution<unsigned> length(options_.txe_min, options_.txe_max);
        if (tx_stall_ > 0) {
            tx_stall_--;
            if (tx_stall_ == 0) stall_ends_.push_back(host_cycles_ + 1);
        } else if (chance(random_) < options_.txe_probability) {
            tx_stall_ = length(random_);
        }
        if (rx_stall_ > 0) rx_stall_--;
        else if (chance(random_) < 0.05) rx_stall_ = length(random_);
    }

    // Drive the flags and data a few nanoseconds after the edge
    void chip_outputs()
    {
        txe_n_ = tx_stall_ > 0;
        rxf_n_ = to_device_.empty() || rx_stall_ > 0;
        chip_driving_ = !top_.usb_oe_pin_n;
        top_.usb_txe_pin_n = txe_n_;
        top_.usb_rxf_pin_n = rxf_n_;
        top_.usb_data_pin_in = (chip_driving_ && !to_device_.empty()) ? to_device_.front() : 0xFF;
        top_.eval();
    }

    struct Entry {
        unsigned passes = 0;
        unsigned failures = 0;
    };

    const Options& options_;
    std::mt19937 random_;
    Vtb_host_readout top_;
    uint64_t now_ = 0;
    Clock host_{};
    Clock core_{};
    Clock sdram_{};
    std::map<std::string, Entry> checks_;

    std::deque<uint8_t> to_device_;
    std::vector<uint8_t> stream_;
    std::vector<uint64_t> stream_cycle_;
    size_t parsed_ = 0;
    std::vector<uint64_t> txe_low_prefix_ = std::vector<uint64_t>(SETTLE_CYCLES + 2, 0);
    std::vector<uint64_t> stall_ends_;
    uint64_t host_cycles_ = 0;
    unsigned tx_stall_ = 0;
    unsigned rx_stall_ = 0;
    bool txe_n_ = true;
    bool rxf_n_ = true;
    bool chip_driving_ = false;
    bool refusal_open_ = false;
    uint8_t first_refused_ = 0;
    uint64_t refusals_ = 0;
    uint64_t replays_ = 0;
};

// Host software
class Host {
public:
    Host(Bench& bench, const Options& options) : bench_(bench), options_(options) {}

    uint8_t write(uint32_t address, uint32_t data)
    {
        uint8_t tag = next_tag();
        std::vector<uint8_t> bytes{0x01, tag};
        put32(bytes, address);
        put32(bytes, data);
        bench_.send(bytes);
        return tag;
    }

    uint8_t read(uint32_t address)
    {
        uint8_t tag = next_tag();
        std::vector<uint8_t> bytes{0x02, tag};
        put32(bytes, address);
        bench_.send(bytes);
        return tag;
    }

    uint8_t burst_read(uint32_t address, unsigned count)
    {
        uint8_t tag = next_tag();
        std::vector<uint8_t> bytes{0x04, tag};
        put32(bytes, address);
        bytes.push_back(static_cast<uint8_t>(count >> 8));
        bytes.push_back(static_cast<uint8_t>(count));
        bench_.send(bytes);
        return tag;
    }

    uint8_t trace(unsigned first_page, unsigned count)
    {
        uint8_t tag = next_tag();
        bench_.send({0x05, tag, static_cast<uint8_t>(first_page >> 8), static_cast<uint8_t>(first_page),
                     static_cast<uint8_t>(count >> 8), static_cast<uint8_t>(count)});
        return tag;
    }

    // Receive one reply and check its frame
    bool expect_reply(const std::string& check, uint8_t type, uint8_t tag, bool has_word, uint32_t word)
    {
        Packet packet;
        if (!bench_.next_packet(packet, 200 * PS_PER_US)) {
            bench_.check(check, false, "no reply");
            return false;
        }
        char text[160];
        std::snprintf(text, sizeof text, "type 0x%02X tag 0x%02X length %u, expected type 0x%02X tag 0x%02X",
                      packet.type, packet.tag, packet.length, type, tag);
        bool framed = packet.type == type && packet.tag == tag && packet.length == (has_word ? 5u : 1u);
        bench_.check(check, framed, text);
        if (!framed) return false;
        if (has_word) {
            uint32_t value = (packet.body[0] << 24) | (packet.body[1] << 16) | (packet.body[2] << 8) | packet.body[3];
            if (options_.bad) word ^= 1;
            std::snprintf(text, sizeof text, "read 0x%08X, expected 0x%08X", value, word);
            bench_.check(check, value == word && packet.body[4] == 0, text);
        }
        return true;
    }

    // Receive one trace packet, returns its status or -1 when the stream is not framed
    int expect_page(const std::string& check, uint8_t tag, unsigned page, Packet* out = nullptr)
    {
        Packet packet;
        if (!bench_.next_packet(packet, 400 * PS_PER_US)) {
            bench_.check(check + "_framing", false, "no trace packet for page " + std::to_string(page));
            return -1;
        }
        char text[200];
        bool header_ok = packet.type == TYPE_TRACE && packet.tag == tag && packet.length >= 3 &&
                         ((packet.body[0] << 8) | packet.body[1]) == page;
        std::snprintf(text, sizeof text, "type 0x%02X tag 0x%02X length %u page %u, expected tag 0x%02X page %u",
                      packet.type, packet.tag, packet.length,
                      packet.length >= 2 ? (packet.body[0] << 8) | packet.body[1] : 0, tag, page);
        uint8_t status = packet.length >= 3 ? packet.body.back() : 0xFF;
        bool length_ok = (status == STATUS_SKIPPED && packet.length == 3) ||
                         ((status == STATUS_DONE || status == STATUS_CUT) && packet.length == PAGE_BYTES + 3);
        bench_.check(check + "_framing", header_ok && length_ok, std::string(text) + ", status " +
                                                                     std::to_string(status));
        if (!header_ok || !length_ok) return -1;

        // Compare the page data, a cut page must match up to the cut and hold filler after it
        if (packet.length == PAGE_BYTES + 3) {
            unsigned cut = PAGE_BYTES;
            for (unsigned i = 0; i < PAGE_BYTES; i++) {
                uint8_t expected = page_byte(page, i) ^ (options_.bad ? 0x40 : 0);
                if (packet.body[2 + i] != expected) {
                    cut = i;
                    break;
                }
            }
            bool filler = true;
            for (unsigned i = cut; i < PAGE_BYTES; i++) filler = filler && packet.body[2 + i] == 0;
            std::snprintf(text, sizeof text, "page %u differs from byte %u, status %u", page, cut, status);
            bench_.check(check + "_data", status == STATUS_DONE ? cut == PAGE_BYTES : filler, text);
            last_cut = cut;
        }
        if (out) *out = packet;
        return status;
    }

    unsigned last_cut = 0;

private:
    static void put32(std::vector<uint8_t>& bytes, uint32_t value)
    {
        for (int shift = 24; shift >= 0; shift -= 8) bytes.push_back(static_cast<uint8_t>(value >> shift));
    }

    uint8_t next_tag()
    {
        tag_ = static_cast<uint8_t>(tag_ * 5 + 3);
        return tag_;
    }

    Bench& bench_;
    const Options& options_;
    uint8_t tag_ = 0x21;
};

void power_up(Bench& bench)
{
    bench.run_for(300 * PS_PER_NS);
    bench.top().core_reset_n = 1;
    bench.run_for(5 * PS_PER_US);
    bench.note("out of reset");
}

// Wait until the host has seen a number of bytes of the stream
bool wait_bytes(Bench& bench, size_t bytes, uint64_t timeout)
{
    return bench.run_until([&bench, bytes] { return bench.received() >= bytes; }, timeout);
}

// Every page complete at full rate while TXE# stalls
void full_rate_readout(Bench& bench, Host& host)
{
    power_up(bench);
    // Send no command during the readout, so the bus never turns around inside a packet
    uint8_t write_tag = host.write(0x8, 0x1234ABCD);
    uint8_t trace_tag = host.trace(100, 8);
    host.expect_reply("register_replies", TYPE_WRITE, write_tag, false, 0);

    uint64_t bytes = 0;
    uint64_t low_cycles = 0;
    uint64_t allowed = 0;
    for (unsigned page = 100; page < 108; page++) {
        Packet packet;
        int status = host.expect_page("readout", trace_tag, page, &packet);
        bench.check("readout_complete", status == STATUS_DONE, "page " + std::to_string(page) + " status " +
                                                                   std::to_string(status));
        if (status < 0) return;

        // Measure the rate inside the packet, where the framer always has a byte
        uint64_t packet_bytes = 4 + packet.length;
        uint64_t low = bench.txe_low_between(packet.first_cycle, packet.last_cycle);
        unsigned stalls = bench.stalls_ending_between(packet.first_cycle, packet.last_cycle);
        bytes += packet_bytes;
        low_cycles += low;
        allowed += 3 * stalls;
        char text[160];
        std::snprintf(text, sizeof text, "page %u: %llu bytes in %llu TXE#-low cycles (%llu to %llu) with %u stalls", page,
                      static_cast<unsigned long long>(packet_bytes), static_cast<unsigned long long>(low),
                      static_cast<unsigned long long>(packet.first_cycle), static_cast<unsigned long long>(packet.last_cycle), stalls);
        bench.check("write_rate", packet_bytes + 3 * stalls + PACKET_START_CYCLES >= low, text);
    }
    uint8_t read_tag = host.read(0x8);
    host.expect_reply("register_replies", TYPE_READ, read_tag, true, 0x1234ABCD);
    char text[200];
    std::snprintf(text, sizeof text,
                  "%llu bytes in %llu TXE#-low cycles (%.3f), %llu lost to stall ends, %llu refused strobes, "
                  "%llu replays",
                  static_cast<unsigned long long>(bytes), static_cast<unsigned long long>(low_cycles),
                  low_cycles ? static_cast<double>(bytes) / low_cycles : 0.0,
                  static_cast<unsigned long long>(allowed), static_cast<unsigned long long>(bench.refusals()),
                  static_cast<unsigned long long>(bench.replays()));
    bench.note(text);
    bench.check("replay_exercised", bench.replays() > 0, "no write was refused");

    // Wrap the page number, and send a count of 0
    trace_tag = host.trace(0x7FFF, 2);
    uint8_t empty_tag = host.trace(5, 0);
    read_tag = host.read(0x40);
    bench.check("readout_complete", host.expect_page("readout", trace_tag, 0x7FFF) == STATUS_DONE, "page 0x7FFF");
    bench.check("readout_complete", host.expect_page("readout", trace_tag, 0) == STATUS_DONE, "page 0 after wrap");
    host.expect_reply("register_replies", TYPE_READ, read_tag, true, 0x40 ^ 0xA5A50000);
    (void)empty_tag;
}

// Flush the readout path by an SDRAM reset in the middle of a packet
void dr17_sdram_reset_readout(Bench& bench, Host& host)
{
    power_up(bench);
    uint8_t trace_tag = host.trace(200, 6);
    if (host.expect_page("dr17", trace_tag, 200) != STATUS_DONE) {
        bench.check("dr17_first_page", false, "first page not complete");
        return;
    }

    // Reset the SDRAM domain 300 bytes into the second packet's data
    if (!wait_bytes(bench, 4 + 2 + 300, 100 * PS_PER_US)) {
        bench.check("dr17_framing", false, "second packet did not start");
        return;
    }
    bench.top().sdram_reset_n = 0;
    bench.note("SDRAM reset asserted in page 201");

    // Registers keep working while the SDRAM domain is held
    bench.run_for(1 * PS_PER_US);
    uint8_t write_tag = host.write(0x8, 0x0DD0600D);
    uint8_t read_tag = host.read(0x8);

    int status = host.expect_page("dr17", trace_tag, 201);
    bench.check("dr17_truncated", status == STATUS_CUT, "page 201 status " + std::to_string(status));
    bench.check("dr17_truncated", host.last_cut >= 300, "page 201 cut at byte " + std::to_string(host.last_cut));
    bench.note("page 201 truncated at byte " + std::to_string(host.last_cut));
    for (unsigned page = 202; page < 206; page++) {
        status = host.expect_page("dr17", trace_tag, page);
        bench.check("dr17_skipped", status == STATUS_SKIPPED, "page " + std::to_string(page) + " status " +
                                                                  std::to_string(status));
    }
    host.expect_reply("dr17_registers", TYPE_WRITE, write_tag, false, 0);
    host.expect_reply("dr17_registers", TYPE_READ, read_tag, true, 0x0DD0600D);

    // Queue a read for the first cycle after the SDRAM reset ends
    bool released = false;
    uint8_t first_tag = 0;
    bench.on_sdram_edge = [&] {
        if (!released && bench.top().sdram_rst_n) {
            released = true;
            first_tag = host.trace(300, 2);
            bench.note("SDRAM reset released, trace read queued");
        }
    };
    bench.run_for(2 * PS_PER_US);
    bench.top().sdram_reset_n = 1;
    bench.run_until([&released] { return released; }, 1 * PS_PER_US);
    bench.on_sdram_edge = nullptr;

    // The read right after the release may find the path still closed, but it stays framed
    for (unsigned page = 300; page < 302; page++) {
        status = host.expect_page("dr17", first_tag, page);
        bench.check("dr17_first_after_reset", status == STATUS_DONE || status == STATUS_SKIPPED,
                    "page " + std::to_string(page) + " status " + std::to_string(status));
        bench.note("page " + std::to_string(page) + " read at the release has status " + std::to_string(status));
    }

    // Register accesses and more readout, all framed
    write_tag = host.write(0x8, 0x5EED0001);
    trace_tag = host.trace(310, 3);
    read_tag = host.read(0x8);
    host.expect_reply("dr17_registers", TYPE_WRITE, write_tag, false, 0);
    for (unsigned page = 310; page < 313; page++) {
        status = host.expect_page("dr17", trace_tag, page);
        bench.check("dr17_readout_after", status == STATUS_DONE, "page " + std::to_string(page) + " status " +
                                                                     std::to_string(status));
    }
    host.expect_reply("dr17_registers", TYPE_READ, read_tag, true, 0x5EED0001);
}

// Reset the host domain alone in the middle of a packet
void host_reset_readout(Bench& bench, Host& host)
{
    power_up(bench);
    host.write(0x8, 0xFEED0001);
    uint8_t trace_tag = host.trace(400, 6);

    // Leave a burst reply waiting in the core behind the trace packets
    host.burst_read(0x100, 16);
    if (!wait_bytes(bench, 5 + 4 + 100, 100 * PS_PER_US)) {
        bench.check("host_reset_framing", false, "first packet did not start");
        return;
    }
    (void)trace_tag;
    bench.top().host_reset_n = 0;
    bench.note("host reset asserted in page 400");
    bench.run_for(500 * PS_PER_NS);
    bench.purge();

    // Queue a read for the first cycle after the host reset ends
    bool released = false;
    uint8_t first_tag = 0;
    bench.on_host_edge = [&] {
        if (!released && bench.top().host_rst_n) {
            released = true;
            first_tag = host.read(0x8);
            bench.note("host reset released, read queued");
        }
    };
    bench.top().host_reset_n = 1;
    bench.run_until([&released] { return released; }, 1 * PS_PER_US);
    bench.on_host_edge = nullptr;
    host.expect_reply("host_reset_first_access", TYPE_READ, first_tag, true, 0xFEED0001);

    // More readout, no word from before the reset may appear
    trace_tag = host.trace(410, 4);
    uint8_t read_tag = host.read(0x10);
    for (unsigned page = 410; page < 414; page++) {
        int status = host.expect_page("host_reset", trace_tag, page);
        bench.check("host_reset_readout_after", status == STATUS_DONE,
                    "page " + std::to_string(page) + " status " + std::to_string(status));
    }
    host.expect_reply("host_reset_registers", TYPE_READ, read_tag, true, 0x10 ^ 0xA5A50000);
}

// The SDRAM side gives up on a page that the trace unit never takes
void sdram_idle_timeout(Bench& bench, Host& host)
{
    power_up(bench);
    bench.top().server_refuse = 1;
    uint8_t trace_tag = host.trace(7, 2);
    uint8_t read_tag = host.read(0x8);
    for (unsigned page = 7; page < 9; page++) {
        int status = host.expect_page("timeout", trace_tag, page);
        bench.check("timeout_skipped", status == STATUS_SKIPPED, "page " + std::to_string(page) + " status " +
                                                                     std::to_string(status));
    }
    host.expect_reply("timeout_registers", TYPE_READ, read_tag, true, 0);
    bench.top().server_refuse = 0;
    trace_tag = host.trace(9, 1);
    bench.check("timeout_recovers", host.expect_page("timeout", trace_tag, 9) == STATUS_DONE, "page 9");
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        if (arg == "--seed" && i + 1 < argc) options.seed = std::atoi(argv[++i]);
        else if (arg == "--txe-min" && i + 1 < argc) options.txe_min = std::atoi(argv[++i]);
        else if (arg == "--bad") options.bad = true;
        else if (arg[0] != '+' && arg[0] != '-') options.test = arg;
    }

    std::map<std::string, std::function<void(Bench&, Host&)>> tests{
        {"full_rate_readout", full_rate_readout},
        {"dr17_sdram_reset_readout", dr17_sdram_reset_readout},
        {"host_reset_readout", host_reset_readout},
        {"sdram_idle_timeout", sdram_idle_timeout},
    };
    auto test = tests.find(options.test);
    if (test == tests.end()) {
        std::printf("usage: tb_host_readout TEST [--seed N] [--txe-min N] [--bad], tests:");
        for (const auto& entry : tests) std::printf(" %s", entry.first.c_str());
        std::printf("\n");
        return 2;
    }

    std::printf("%s: seed %u, shortest TXE# stall %u cycles\n", options.test.c_str(), options.seed,
                options.txe_min);
    Bench bench(options);
    Host host(bench, options);
    test->second(bench, host);
    return bench.finish();
}

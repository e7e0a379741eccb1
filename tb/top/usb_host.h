// USB FIFO chip and host register access
#pragma once

#include <deque>
#include <string>
#include <vector>

#include "bench.h"

namespace tb {

// Host port opcodes and reply types
constexpr uint8_t OPCODE_WRITE = 0x01;
constexpr uint8_t OPCODE_READ = 0x02;
constexpr uint8_t OPCODE_BURST_WRITE = 0x03;
constexpr uint8_t OPCODE_BURST_READ = 0x04;
constexpr uint8_t OPCODE_TRACE_READ = 0x05;
constexpr uint8_t TYPE_READ = 0x81;
constexpr uint8_t TYPE_WRITE = 0x82;
constexpr uint8_t TYPE_TRACE = 0x90;
constexpr uint8_t TYPE_ERROR = 0xEF;

// Synchronous 245 FIFO mode as seen from the gateway's pins
class UsbFifoChip {
public:
    UsbFifoChip(Bench& bench, double ppm);

    // The chip leaves its flags high for its first cycles whenever CLKOUT starts
    void start(uint64_t at)
    {
        settle_cycles_ = 8;
        clock_.start(at);
    }
    void stop_clock() { clock_.stop(); }
    bool clock_running() const { return clock_.running(); }
    uint64_t cycles() const { return clock_.rising_edges(); }

    // Probability per cycle that RXF# or TXE# starts a stall, and the longest stall in cycles
    double stall_probability = 0.05;
    unsigned stall_cycles = 16;

    // Shortest TXE# stall, the gateway's port needs three cycles
    unsigned txe_min_cycles = 3;

    void send(const std::vector<uint8_t>& bytes);
    size_t pending_to_device() const { return to_device_.size(); }
    std::deque<uint8_t>& from_device() { return from_device_; }
    uint64_t bytes_from_device() const { return bytes_from_device_; }
    uint64_t bytes_to_device() const { return bytes_to_device_; }
    uint64_t refused_writes() const { return refused_writes_; }
    uint64_t replays_checked() const { return replays_checked_; }

    // Drop host bytes not yet taken, as when the host side gives up on a command, and forget a pending replay
    void flush_to_device()
    {
        to_device_.clear();
        refusal_open_ = false;
    }

private:
    void rising_edge();
    void update_outputs();

    Bench& bench_;
    Clock clock_;
    std::deque<uint8_t> to_device_;
    std::deque<uint8_t> from_device_;
    uint64_t bytes_from_device_ = 0;
    uint64_t bytes_to_device_ = 0;
    unsigned settle_cycles_ = 8;
    unsigned rx_stall_ = 0;
    unsigned tx_stall_ = 0;
    uint8_t rxf_n_ = 1;
    uint8_t txe_n_ = 1;
    bool driving_ = false;
    uint64_t contention_reported_ = 0;
    bool refusal_open_ = false;
    uint8_t first_refused_ = 0;
    uint64_t refused_writes_ = 0;
    uint64_t replays_checked_ = 0;
    uint64_t replay_reported_ = 0;
};

// One reply packet as received
struct HostReply {
    bool received = false;
    uint8_t type = 0;
    uint8_t tag = 0;
    uint16_t length = 0;
    std::vector<uint32_t> words;
    uint8_t status = 0xFF;
};

// Empty when the reply has exactly the expected type, tag, length and status
std::string reply_problem(const HostReply& reply, uint8_t type, uint8_t tag, unsigned words, uint8_t expected_status);

// Register access over the USB FIFO, each call checks its reply packet
class HostPort {
public:
    HostPort(Bench& bench, UsbFifoChip& chip) : bench_(bench), chip_(chip) {}

    uint32_t reg_read(uint32_t address, uint8_t expected_status = 0);
    void reg_write(uint32_t address, uint32_t data, uint8_t expected_status = 0);
    std::vector<uint32_t> burst_read(uint32_t address, unsigned count, uint8_t expected_status = 0);
    void burst_write(uint32_t address, const std::vector<uint32_t>& data, uint8_t expected_status = 0);

    // Lower level: send one command, then collect and check its reply
    uint8_t send_read(uint32_t address);
    uint8_t send_write(uint32_t address, uint32_t data);
    uint8_t send_burst_read(uint32_t address, uint16_t count_field);
    uint8_t send_burst_write(uint32_t address, uint16_t count_field, const std::vector<uint32_t>& data);
    uint8_t send_trace_read(uint16_t first_page, uint16_t count);
    HostReply receive(uint64_t timeout);
    bool check_reply(const HostReply& reply, uint8_t type, uint8_t tag, unsigned words, uint8_t expected_status,
                     const std::string& what);

    // Bytes received that form no complete packet yet
    size_t partial_bytes() const { return chip_.from_device().size(); }

    uint64_t reply_timeout = 400 * PS_PER_US;
    unsigned commands() const { return commands_; }

private:
    uint8_t next_tag();

    Bench& bench_;
    UsbFifoChip& chip_;
    uint8_t tag_ = 0x10;
    unsigned commands_ = 0;
};

}  // namespace tb

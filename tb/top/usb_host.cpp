// USB FIFO chip and host register access

#include "usb_host.h"

#include <algorithm>
#include <cstdio>

namespace tb {

namespace {

constexpr uint64_t CLOCK_TO_OUTPUT_PS = 3000;

void put32(std::vector<uint8_t>& bytes, uint32_t value)
{
    for (int shift = 24; shift >= 0; shift -= 8) bytes.push_back(static_cast<uint8_t>(value >> shift));
}

}  // namespace

UsbFifoChip::UsbFifoChip(Bench& bench, double ppm)
    : bench_(bench), clock_(bench, "usb_clkout", 60.0, ppm, &bench.top().usb_clkout)
{
    clock_.before_rise = [this] { rising_edge(); };
}

void UsbFifoChip::send(const std::vector<uint8_t>& bytes)
{
    to_device_.insert(to_device_.end(), bytes.begin(), bytes.end());
}

void UsbFifoChip::rising_edge()
{
    Vgw_top& top = bench_.top();

    // Ignore the pins for the first cycles after CLKOUT starts, with both flags high
    if (settle_cycles_ > 0) {
        settle_cycles_--;
        bench_.after(CLOCK_TO_OUTPUT_PS, [this] { update_outputs(); });
        return;
    }

    bool rd = !top.usb_rd_n;
    bool wr = !top.usb_wr_n;
    bool oe = !top.usb_oe_n;
    uint8_t dut_enable = top.usb_data__en;

    // Catch both sides driving the data bus
    if (driving_ && dut_enable != 0 && contention_reported_ < 3) {
        contention_reported_++;
        bench_.fail("USB data bus driven by the gateway while OE# is low");
    }

    // Move a byte to the gateway when RD# and RXF# are both low
    if (rd && !rxf_n_ && !to_device_.empty()) {
        if (!driving_) bench_.fail("USB RD# strobed without OE# asserted");
        to_device_.pop_front();
        bytes_to_device_++;
    }

    // Take a byte from the gateway when WR# and TXE# are both low.
    // The first byte taken after a refused one must be that byte again, so no byte is lost or moved ahead.
    if (wr && txe_n_) {
        refused_writes_++;
        if (!refusal_open_) first_refused_ = top.usb_data__out;
        refusal_open_ = true;
    }
    if (wr && !txe_n_) {
        if (dut_enable != 0xFF) bench_.fail("USB WR# strobed with the data bus not driven");
        uint8_t byte = top.usb_data__out;
        if (refusal_open_) {
            replays_checked_++;
            if (byte != first_refused_ && replay_reported_ < 3) {
                replay_reported_++;
                char text[120];
                std::snprintf(text, sizeof text, "USB byte 0x%02X taken after byte 0x%02X was refused", byte,
                              first_refused_);
                bench_.fail(text);
            }
            refusal_open_ = false;
        }
        from_device_.push_back(byte);
        bytes_from_device_++;
    }
    if (wr && oe) bench_.fail("USB WR# and OE# asserted together");

    // Draw the next stalls
    std::uniform_real_distribution<double> chance(0.0, 1.0);
    std::uniform_int_distribution<unsigned> length(1, stall_cycles);
    std::uniform_int_distribution<unsigned> tx_length(txe_min_cycles, std::max(txe_min_cycles, stall_cycles));
    if (rx_stall_ > 0) {
        rx_stall_--;
    } else if (chance(bench_.random()) < stall_probability) {
        rx_stall_ = length(bench_.random());
    }
    if (tx_stall_ > 0) {
        tx_stall_--;
    } else if (chance(bench_.random()) < stall_probability) {
        tx_stall_ = tx_length(bench_.random());
    }

    bench_.after(CLOCK_TO_OUTPUT_PS, [this] { update_outputs(); });
}

void UsbFifoChip::update_outputs()
{
    Vgw_top& top = bench_.top();
    rxf_n_ = (to_device_.empty() || rx_stall_ > 0 || settle_cycles_ > 0) ? 1 : 0;
    txe_n_ = (tx_stall_ > 0 || settle_cycles_ > 0) ? 1 : 0;
    // OE# enables the chip's data drivers directly, a few nanoseconds after it falls
    driving_ = !top.usb_oe_n;
    top.usb_rxf_n = rxf_n_;
    top.usb_txe_n = txe_n_;
    if (driving_) {
        top.usb_data = to_device_.empty() ? 0xFF : to_device_.front();
    } else {
        top.usb_data = top.usb_data__en ? top.usb_data__out : 0xFF;
    }
}

uint8_t HostPort::next_tag()
{
    tag_ = static_cast<uint8_t>(tag_ * 5 + 3);
    commands_++;
    return tag_;
}

uint8_t HostPort::send_read(uint32_t address)
{
    uint8_t tag = next_tag();
    std::vector<uint8_t> bytes{OPCODE_READ, tag};
    put32(bytes, address);
    chip_.send(bytes);
    return tag;
}

uint8_t HostPort::send_write(uint32_t address, uint32_t data)
{
    uint8_t tag = next_tag();
    std::vector<uint8_t> bytes{OPCODE_WRITE, tag};
    put32(bytes, address);
    put32(bytes, data);
    chip_.send(bytes);
    return tag;
}

uint8_t HostPort::send_burst_read(uint32_t address, uint16_t count_field)
{
    uint8_t tag = next_tag();
    std::vector<uint8_t> bytes{OPCODE_BURST_READ, tag};
    put32(bytes, address);
    bytes.push_back(static_cast<uint8_t>(count_field >> 8));
    bytes.push_back(static_cast<uint8_t>(count_field));
    chip_.send(bytes);
    return tag;
}

uint8_t HostPort::send_burst_write(uint32_t address, uint16_t count_field, const std::vector<uint32_t>& data)
{
    uint8_t tag = next_tag();
    std::vector<uint8_t> bytes{OPCODE_BURST_WRITE, tag};
    put32(bytes, address);
    bytes.push_back(static_cast<uint8_t>(count_field >> 8));
    bytes.push_back(static_cast<uint8_t>(count_field));
    for (uint32_t word : data) put32(bytes, word);
    chip_.send(bytes);
    return tag;
}

uint8_t HostPort::send_trace_read(uint16_t first_page, uint16_t count)
{
    uint8_t tag = next_tag();
    chip_.send({OPCODE_TRACE_READ, tag, static_cast<uint8_t>(first_page >> 8), static_cast<uint8_t>(first_page),
                static_cast<uint8_t>(count >> 8), static_cast<uint8_t>(count)});
    return tag;
}

HostReply HostPort::receive(uint64_t timeout)
{
    std::deque<uint8_t>& in = chip_.from_device();
    HostReply reply;

    // Wait for a whole packet, skipping trace packets
    for (;;) {
        auto complete = [&in] {
            if (in.size() < 4) return false;
            size_t length = (static_cast<size_t>(in[2]) << 8) | in[3];
            return in.size() >= 4 + length;
        };
        if (!bench_.run_until(complete, timeout)) return reply;
        if (in[0] != TYPE_TRACE) break;
        size_t length = (static_cast<size_t>(in[2]) << 8) | in[3];
        bench_.note("trace packet of " + std::to_string(length) + " bytes skipped");
        in.erase(in.begin(), in.begin() + 4 + length);
    }

    reply.received = true;
    reply.type = in[0];
    reply.tag = in[1];
    reply.length = static_cast<uint16_t>((in[2] << 8) | in[3]);
    size_t body = reply.length;
    for (size_t i = 0; i + 4 < body; i += 4) {
        reply.words.push_back((static_cast<uint32_t>(in[4 + i]) << 24) | (in[5 + i] << 16) | (in[6 + i] << 8) |
                              in[7 + i]);
    }
    if (body > 0) reply.status = in[4 + body - 1];
    in.erase(in.begin(), in.begin() + 4 + body);
    return reply;
}

std::string reply_problem(const HostReply& reply, uint8_t type, uint8_t tag, unsigned words, uint8_t expected_status)
{
    if (!reply.received) return "no reply";
    char text[160];
    if (reply.type != type) {
        std::snprintf(text, sizeof text, "type 0x%02X, expected 0x%02X", reply.type, type);
        return text;
    }
    if (reply.tag != tag) {
        std::snprintf(text, sizeof text, "tag 0x%02X, expected 0x%02X", reply.tag, tag);
        return text;
    }
    if (reply.length != 4 * words + 1) {
        std::snprintf(text, sizeof text, "length %u, expected %u", reply.length, 4 * words + 1);
        return text;
    }
    if (reply.status != expected_status) {
        std::snprintf(text, sizeof text, "status %u, expected %u", reply.status, expected_status);
        return text;
    }
    return "";
}

bool HostPort::check_reply(const HostReply& reply, uint8_t type, uint8_t tag, unsigned words,
                           uint8_t expected_status, const std::string& what)
{
    std::string problem = reply_problem(reply, type, tag, words, expected_status);
    bench_.check(problem.empty(), what + ": " + problem);
    return problem.empty();
}

uint32_t HostPort::reg_read(uint32_t address, uint8_t expected_status)
{
    uint8_t tag = send_read(address);
    HostReply reply = receive(reply_timeout);
    check_reply(reply, TYPE_READ, tag, 1, expected_status, "read " + hex32(address));
    return reply.words.empty() ? 0xDEADBEEF : reply.words[0];
}

void HostPort::reg_write(uint32_t address, uint32_t data, uint8_t expected_status)
{
    uint8_t tag = send_write(address, data);
    HostReply reply = receive(reply_timeout);
    check_reply(reply, TYPE_WRITE, tag, 0, expected_status, "write " + hex32(address));
}

std::vector<uint32_t> HostPort::burst_read(uint32_t address, unsigned count, uint8_t expected_status)
{
    uint8_t tag = send_burst_read(address, static_cast<uint16_t>(count));
    HostReply reply = receive(reply_timeout + count * 2 * PS_PER_US);
    check_reply(reply, TYPE_READ, tag, count & 0x3FFF, expected_status, "burst read " + hex32(address));
    reply.words.resize(count & 0x3FFF);
    return reply.words;
}

void HostPort::burst_write(uint32_t address, const std::vector<uint32_t>& data, uint8_t expected_status)
{
    uint8_t tag = send_burst_write(address, static_cast<uint16_t>(data.size()), data);
    HostReply reply = receive(reply_timeout + data.size() * 2 * PS_PER_US);
    check_reply(reply, TYPE_WRITE, tag, 0, expected_status, "burst write " + hex32(address));
}

}  // namespace tb

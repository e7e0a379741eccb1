// Host port tests

#include <cstdio>

#include "gateway_config.h"
#include "tests.h"

namespace tb {

namespace {

void expect_value(Bench& bench, const std::string& what, uint32_t value, uint32_t expected)
{
    bench.check(value == expected, what + " reads " + hex32(value) + ", expected " + hex32(expected));
}

void host_registers(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    if (!board.power_up()) return;

    // Read the device ID
    uint32_t expected_id = bench.options().flip ? DEVICE_ID ^ 1 : DEVICE_ID;
    expect_value(bench, "device ID", host.reg_read(REG_DEVICE_ID), expected_id);

    // Write and read back the scratch register
    std::uniform_int_distribution<uint32_t> word;
    for (unsigned i = 0; i < 8; i++) {
        uint32_t value = word(bench.random());
        host.reg_write(REG_SCRATCH, value);
        expect_value(bench, "scratch", host.reg_read(REG_SCRATCH), value);
    }
    bench.note("device ID and scratch register checked");

    // Read the global window in one burst
    uint32_t scratch = word(bench.random());
    host.reg_write(REG_SCRATCH, scratch);
    std::vector<uint32_t> words = host.burst_read(REG_DEVICE_ID, 6);
    if (words.size() == 6) {
        expect_value(bench, "burst word 0", words[0], DEVICE_ID);
        expect_value(bench, "burst word 2", words[2], scratch);
    }

    // Write by burst, then read a burst of count 0 and one with the ignored count bits set
    scratch = word(bench.random());
    host.burst_write(REG_SCRATCH, {scratch});
    expect_value(bench, "scratch after burst write", host.reg_read(REG_SCRATCH), scratch);
    host.burst_read(REG_SCRATCH, 0);
    host.burst_write(REG_SCRATCH, {});
    uint8_t tag = host.send_burst_read(REG_SCRATCH, 0xC001);
    HostReply reply = host.receive(host.reply_timeout);
    if (host.check_reply(reply, TYPE_READ, tag, 1, 0, "burst read with count 0xC001")) {
        expect_value(bench, "scratch by burst count 0xC001", reply.words[0], scratch);
    }
    bench.note("bursts checked");

    // Answer an unknown opcode with an error packet and go on with the next byte
    uint32_t bad_before = host.reg_read(REG_BAD_OPCODES);
    board.usb.send({0x55});
    reply = host.receive(host.reply_timeout);
    host.check_reply(reply, TYPE_ERROR, 0x55, 0, 1, "unknown opcode 0x55");
    expect_value(bench, "scratch after an unknown opcode", host.reg_read(REG_SCRATCH), scratch);
    expect_value(bench, "bad opcode count", host.reg_read(REG_BAD_OPCODES), bad_before + 1);

    // Report an unmapped address and a write to a read-only register with status 1
    host.reg_read(0x00FF0000, 1);
    host.reg_write(REG_DEVICE_ID, 0, 1);
    expect_value(bench, "device ID after a refused write", host.reg_read(REG_DEVICE_ID), DEVICE_ID);

    // A burst that meets an error still moves every word and reports the worst status
    words = host.burst_read(REG_TIME_HIGH, 2, 1);
    bench.note("error replies checked");

    // Count the time base at 50 MHz
    uint64_t first = board.read_time_base();
    uint64_t start = bench.now();
    bench.run_for(20 * PS_PER_US);
    uint64_t second = board.read_time_base();
    double elapsed_cycles = (bench.now() - start) / 20000.0;
    double counted = static_cast<double>(second - first);
    bench.check(counted > elapsed_cycles - 60 && counted < elapsed_cycles + 60,
                "time base advanced " + std::to_string(second - first) + " cycles over " +
                    std::to_string(elapsed_cycles) + " core periods");
}

void host_stalls(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    board.usb.stall_probability = 0.3;
    board.usb.stall_cycles = 40;
    if (!board.power_up()) return;

    // Mix single and burst accesses under heavy stalls on both flags
    std::uniform_int_distribution<uint32_t> word;
    std::uniform_int_distribution<unsigned> kind(0, 3);
    uint32_t scratch = 0;
    for (unsigned i = 0; i < 150 && !bench.stopped(); i++) {
        switch (kind(bench.random())) {
        case 0:
            scratch = word(bench.random());
            host.reg_write(REG_SCRATCH, scratch);
            break;
        case 1:
            expect_value(bench, "scratch", host.reg_read(REG_SCRATCH), scratch);
            break;
        case 2: {
            std::vector<uint32_t> words = host.burst_read(REG_DEVICE_ID, 3);
            if (words.size() == 3) {
                expect_value(bench, "burst device ID", words[0], DEVICE_ID);
                expect_value(bench, "burst scratch", words[2], scratch);
            }
            break;
        }
        default:
            scratch = word(bench.random());
            host.burst_write(REG_SCRATCH, {scratch});
            break;
        }
    }

    // Queue several commands before the first reply
    std::vector<uint8_t> tags;
    for (unsigned i = 0; i < 6; i++) tags.push_back(host.send_read(REG_DEVICE_ID));
    for (uint8_t tag : tags) {
        HostReply reply = host.receive(host.reply_timeout);
        if (host.check_reply(reply, TYPE_READ, tag, 1, 0, "queued read")) {
            expect_value(bench, "queued device ID", reply.words[0], DEVICE_ID);
        }
    }
    bench.check(host.partial_bytes() == 0, "no stray reply bytes");

    char text[160];
    std::snprintf(text, sizeof text, "%u commands, %llu bytes in, %llu bytes out, %llu writes refused, %llu replays",
                  host.commands(), static_cast<unsigned long long>(board.usb.bytes_to_device()),
                  static_cast<unsigned long long>(board.usb.bytes_from_device()),
                  static_cast<unsigned long long>(board.usb.refused_writes()),
                  static_cast<unsigned long long>(board.usb.replays_checked()));
    bench.note(text);
    bench.check(board.usb.replays_checked() > 0, "TXE# stalls refused no write, the replay was not exercised");
}

// The trace unit is not built, so the SDRAM side gives up on each page and the host gets it as not read
void host_trace_page_read(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    if (!board.power_up()) return;

    // Send a trace read of two pages between two register accesses
    host.reg_write(REG_SCRATCH, 0x7ACE0001);
    uint8_t trace_tag = host.send_trace_read(0x0123, 2);
    uint8_t read_tag = host.send_read(REG_SCRATCH);
    std::deque<uint8_t>& in = board.usb.from_device();
    const size_t packet_bytes = 6 + 1024 + 1;
    for (unsigned page = 0x0123; page < 0x0125; page++) {
        bool complete = bench.run_until([&in, packet_bytes] { return in.size() >= packet_bytes; }, 3 * PS_PER_MS);
        if (!complete) {
            bench.fail("no complete trace packet for page " + std::to_string(page));
            return;
        }
        std::vector<uint8_t> head(in.begin(), in.begin() + 6);
        uint8_t status = in[packet_bytes - 1];
        in.erase(in.begin(), in.begin() + packet_bytes);
        uint8_t expected_status = bench.options().flip ? 0x02 : 0x00;
        char text[160];
        std::snprintf(text, sizeof text,
                      "trace packet %02X %02X %02X %02X %02X %02X status %02X, expected 90 %02X 04 03 %02X %02X status %02X",
                      head[0], head[1], head[2], head[3], head[4], head[5], status, trace_tag, page >> 8, page & 0xFF,
                      expected_status);
        bench.check(head == std::vector<uint8_t>{TYPE_TRACE, trace_tag, 0x04, 0x03, static_cast<uint8_t>(page >> 8),
                                                 static_cast<uint8_t>(page)} && status == expected_status,
                    text);
    }
    bench.note("both trace pages read in full, framed and complete");

    // The read sent after the trace read is answered after its packets
    HostReply reply = host.receive(host.reply_timeout);
    if (host.check_reply(reply, TYPE_READ, read_tag, 1, 0, "read after the trace read")) {
        expect_value(bench, "scratch after the trace read", reply.words[0], 0x7ACE0001);
    }
}

// FILTER_FRAME holds bits 10:0, 26:16 and 31, and its reserved bits read as zero
void filter_frame_reserved(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    if (!board.power_up()) return;

    for (unsigned cluster = 0; cluster < 4; cluster++) {
        std::string name = "cluster " + std::to_string(cluster) + " ";
        bool halted = bench.run_until(
            [&] { return (host.reg_read(cluster_register(cluster, FR_STATE)) >> 16) & 1; }, 50 * PS_PER_US);
        bench.check(halted, name + "engine reports halted after power-up");

        // Write every bit, then only the reserved bits, then a pattern of the fields
        struct Pattern {
            uint32_t written, expected;
        };
        for (const Pattern& pattern : {Pattern{0xFFFFFFFF, 0x87FF07FF}, Pattern{0x7800F800, 0x00000000},
                                       Pattern{0x80050003, 0x80050003}}) {
            host.reg_write(cluster_register(cluster, FR_FILTER_FRAME), pattern.written);
            expect_value(bench, name + "FILTER_FRAME written with " + hex32(pattern.written),
                         host.reg_read(cluster_register(cluster, FR_FILTER_FRAME)), pattern.expected);
        }

        // FILTER_MESSAGE has no reserved bit
        host.reg_write(cluster_register(cluster, FR_FILTER), 0xFFFFFFFF);
        expect_value(bench, name + "FILTER_MESSAGE written with 0xFFFFFFFF",
                     host.reg_read(cluster_register(cluster, FR_FILTER)), 0xFFFFFFFF);
    }
    bench.note("filter registers of four clusters read back");
}

}  // namespace

std::vector<TestCase> host_tests()
{
    return {
        {"host_registers", 2000, host_registers},
        {"host_stalls", 8000, host_stalls},
        {"host_trace_page_read", 4000, host_trace_page_read},
        {"filter_frame_reserved", 2000, filter_frame_reserved},
    };
}

}  // namespace tb

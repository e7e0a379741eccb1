// Domain reset tests

#include <cstdio>

#include "reset_watch.h"
#include "tests.h"

namespace tb {

namespace {

void reset_host_clock(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    if (!board.power_up()) return;
    uint32_t value = 0x600D0001;
    host.reg_write(REG_SCRATCH, value);
    uint32_t losses_before = host.reg_read(REG_LOSS_COUNT);

    // Stop CLKOUT in the middle of a stream of commands and a write whose reply is pending
    for (unsigned i = 0; i < 4; i++) host.send_burst_read(REG_DEVICE_ID, 6);
    host.send_write(REG_SCRATCH, 0x600D0002);
    bench.run_until([&board] { return board.usb.bytes_from_device() > 20; }, 200 * PS_PER_US);
    board.usb.stop_clock();
    bench.note("CLKOUT stopped");
    bool reset_seen = bench.run_until([&board] { return !board.resets_released().host; }, 20 * PS_PER_US);
    bench.check(reset_seen, "host domain reset after CLKOUT stopped");
    bench.run_for(20 * PS_PER_US);

    // Purge both directions of the chip, as a host does after losing the device clock
    board.usb.flush_to_device();
    board.usb.from_device().clear();

    // Restart the clock with a read queued for the first cycle after the host reset ends
    ResetWatch watch(board, Untouched{true, true, true, true, true, false});
    watch.armed = true;
    FirstCycleAccess access(board, &DomainResets::host);
    access.arm();
    board.usb.start(bench.now() + 1000);
    bench.note("CLKOUT restarted");

    // The write in flight completes at most once, and its reply never arrives
    if (!bench.run_until([&access] { return access.sent(); }, 2 * PS_PER_MS)) {
        bench.fail("host domain did not leave reset within 2 ms");
        return;
    }
    HostReply reply = host.receive(host.reply_timeout);
    if (host.check_reply(reply, TYPE_READ, access.tag(), 1, 0, "first access after the host reset")) {
        bench.check(reply.words[0] == 0x600D0001 || reply.words[0] == 0x600D0002,
                    "scratch after the host reset reads " + hex32(reply.words[0]));
        value = reply.words[0];
    }
    bench.run_for(30 * PS_PER_US);
    bench.check(host.partial_bytes() == 0, "no stale reply bytes after the host reset");

    // Check for replayed commands
    host.reg_write(REG_SCRATCH, 0x600D0003);
    bench.run_for(20 * PS_PER_US);
    uint32_t after = host.reg_read(REG_SCRATCH);
    bench.check(after == 0x600D0003, "scratch reads " + hex32(after) + " after a new write, a command was replayed");
    uint32_t losses = host.reg_read(REG_LOSS_COUNT);
    bench.check(((losses >> 16) & 0xFF) == ((losses_before >> 16) & 0xFF) + 1,
                "host clock loss count " + hex32(losses) + " before " + hex32(losses_before));
    (void)value;
}

void reset_pin(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    if (!board.power_up()) return;
    host.reg_write(REG_SCRATCH, 0xC0DE0001);

    // Pulse the reset pin while commands are in flight
    for (unsigned i = 0; i < 4; i++) host.send_burst_read(REG_DEVICE_ID, 6);
    bench.run_until([&board] { return board.usb.bytes_from_device() > 10; }, 200 * PS_PER_US);
    FirstCycleAccess access(board, &DomainResets::host);
    board.pulse_reset_pin(1 * PS_PER_US);
    bench.run_until([&board] { return !board.resets_released().core; }, 1 * PS_PER_US);
    bench.check(!board.resets_released().core, "core domain reset by the pin");

    // Purge after the strobe already in the pin register has landed
    bench.run_for(50 * PS_PER_NS);
    board.usb.flush_to_device();
    board.usb.from_device().clear();
    access.arm();

    // The core reset clears the scratch register
    check_first_access(board, access, 0, "reset pin");
    bench.check(host.reg_read(REG_DEVICE_ID) == DEVICE_ID, "device ID after the reset pin");
}

void reset_rx_clock(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    if (!board.power_up()) return;

    uint32_t losses_before = host.reg_read(REG_LOSS_COUNT);
    host.reg_write(REG_SCRATCH, 0x12340000);

    // Stop RXC of PHY 0 while register traffic runs
    ResetWatch watch(board, Untouched{true, true, true, false, true, true});
    watch.armed = true;
    board.rxc[0]->stop();
    bench.note("RXC of PHY 0 stopped");
    bench.check(bench.run_until([&board] { return !board.resets_released().rx0; }, 20 * PS_PER_US),
                "rx0 domain reset after RXC stopped");
    for (uint32_t i = 1; i <= 10; i++) {
        host.reg_write(REG_SCRATCH, 0x12340000 + i);
        uint32_t value = host.reg_read(REG_SCRATCH);
        bench.check(value == 0x12340000 + i, "scratch during the rx0 reset reads " + hex32(value));
    }
    uint32_t status = host.reg_read(REG_RESET_STATUS);
    bench.check(((status >> 7) & 1) == 1, "reset status " + hex32(status) + " shows the rx0 clock lost");

    // Restart the clock and access the registers in the first cycle after rx0 leaves reset
    FirstCycleAccess access(board, &DomainResets::rx0);
    access.arm();
    uint64_t restart = bench.now();
    board.rxc[0]->start(bench.now() + 1000);
    bench.note("RXC of PHY 0 restarted");
    check_first_access(board, access, 0x1234000A, "rx0 clock loss");
    if (access.sent()) {
        double waited_us = (access.release_ps() - restart) / 1e6;
        bench.check(waited_us >= 10.0, "rx0 rejoined after " + std::to_string(waited_us) + " us, before the 10 us");
    }
    uint32_t losses = host.reg_read(REG_LOSS_COUNT);
    bench.check((losses & 0xFF) == (losses_before & 0xFF) + 1,
                "rx0 clock loss count " + hex32(losses) + " before " + hex32(losses_before));
}

void reset_register_domains(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    if (!board.power_up()) return;
    host.reg_write(REG_SCRATCH, 0xABCD0001);

    // Reset proto alone by register, then release it with an access in its first cycle
    {
        ResetWatch watch(board, Untouched{true, false, true, true, true, true});
        watch.armed = true;
        host.reg_write(REG_RESET_REQUEST, 0x1);
        bench.check(bench.run_until([&board] { return !board.resets_released().proto; }, 5 * PS_PER_US),
                    "proto domain reset by register");
        FirstCycleAccess access(board, &DomainResets::proto);
        access.arm();
        host.reg_write(REG_RESET_REQUEST, 0x0);
        check_first_access(board, access, 0xABCD0001, "proto register reset");
        watch.armed = false;
    }

    // Reset rx1 alone by register
    {
        ResetWatch watch(board, Untouched{true, true, true, true, false, true});
        watch.armed = true;
        host.reg_write(REG_RESET_REQUEST, 0x4);
        bench.check(bench.run_until([&board] { return !board.resets_released().rx1; }, 5 * PS_PER_US),
                    "rx1 domain reset by register");
        FirstCycleAccess access(board, &DomainResets::rx1);
        access.arm();
        host.reg_write(REG_RESET_REQUEST, 0x0);
        check_first_access(board, access, 0xABCD0001, "rx1 register reset");
        watch.armed = false;
    }

    // Reset sdram alone by register, with nothing behind it yet
    {
        ResetWatch watch(board, Untouched{true, true, true, true, true, true});
        watch.armed = true;
        host.reg_write(REG_RESET_REQUEST, 0x8);
        bench.check(bench.run_until([&board] { return !board.resets_released().sdram; }, 5 * PS_PER_US),
                    "sdram domain reset by register");
        FirstCycleAccess access(board, &DomainResets::sdram);
        access.arm();
        host.reg_write(REG_RESET_REQUEST, 0x0);
        check_first_access(board, access, 0xABCD0001, "sdram register reset");
        watch.armed = false;
    }
}

void reset_host_register(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    if (!board.power_up()) return;
    host.reg_write(REG_SCRATCH, 0x55AA0001);

    // Request a host reset by register, whose own reply is lost
    ResetWatch watch(board, Untouched{true, true, true, true, true, false});
    watch.armed = true;
    host.send_write(REG_RESET_REQUEST, 0x10);
    bench.check(bench.run_until([&board] { return !board.resets_released().host; }, 20 * PS_PER_US),
                "host domain reset by register");

    // The request holds until a core reset, so the port stays silent
    host.send_read(REG_SCRATCH);
    bench.run_for(100 * PS_PER_US);
    bench.check(!board.resets_released().host, "host domain held in reset by its request");
    size_t stray = board.usb.from_device().size();
    bench.check(stray == 0, std::to_string(stray) + " reply bytes from a port held in reset");
    watch.armed = false;

    // Clear the request with the reset pin and access the port in its first cycle
    board.usb.flush_to_device();
    board.usb.from_device().clear();
    FirstCycleAccess access(board, &DomainResets::host);
    board.pulse_reset_pin(1 * PS_PER_US);
    bench.run_until([&board] { return !board.resets_released().core; }, 1 * PS_PER_US);
    access.arm();
    check_first_access(board, access, 0, "host register reset cleared by the reset pin");
}

// No clock or PLL lock is lost in this run, so every byte of LOSS_COUNT stays 0
void loss_count_power_up(Board& board)
{
    Bench& bench = board.bench;
    HostPort& host = board.host;
    if (!board.power_up()) return;

    // Read the counts after power-up and again once every clock has run a while
    uint32_t losses = host.reg_read(REG_LOSS_COUNT);
    bench.check(losses == 0, "LOSS_COUNT reads " + hex32(losses) + " after power-up, expected 0");
    bench.run_for(100 * PS_PER_US);
    losses = host.reg_read(REG_LOSS_COUNT);
    bench.check(losses == 0, "LOSS_COUNT reads " + hex32(losses) + " 100 us after power-up, expected 0");

    // A reset by the pin leaves the PLLs locked, so the counts restart from 0 and stay there
    board.pulse_reset_pin(1 * PS_PER_US);
    bench.run_for(2 * PS_PER_US);
    board.usb.flush_to_device();
    board.usb.from_device().clear();
    bool up = bench.run_until([&board] { return board.resets_released().host; }, 500 * PS_PER_US);
    bench.check(up, "host domain out of reset after the reset pin");
    bench.run_for(20 * PS_PER_US);
    bench.check(board.resets_released().proto, "proto domain out of reset after the reset pin");
    losses = host.reg_read(REG_LOSS_COUNT);
    bench.check(losses == 0, "LOSS_COUNT reads " + hex32(losses) + " after the reset pin, expected 0");
}

}  // namespace

std::vector<TestCase> reset_tests()
{
    return {
        {"reset_host_clock", 3000, reset_host_clock},
        {"reset_pin", 3000, reset_pin},
        {"reset_rx_clock", 3000, reset_rx_clock},
        {"reset_register_domains", 4000, reset_register_domains},
        {"reset_host_register", 3000, reset_host_register},
        {"loss_count_power_up", 1000, loss_count_power_up},
    };
}

}  // namespace tb

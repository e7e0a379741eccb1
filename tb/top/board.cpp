// Board around the gateway

#include "board.h"

namespace tb {

Board::Board(Bench& bench_)
    : bench(bench_),
      osc(bench_, "osc_clk", 25.0, bench_.options().osc_ppm, &bench_.top().osc_clk),
      usb(bench_, bench_.options().usb_ppm),
      host(bench_, usb),
      sdram(bench_)
{
    rxc[0] = std::make_unique<Clock>(bench, "rgmii0_rxc", 125.0, bench.options().rxc_ppm[0], &bench.top().rgmii0_rxc);
    rxc[1] = std::make_unique<Clock>(bench, "rgmii1_rxc", 125.0, bench.options().rxc_ppm[1], &bench.top().rgmii1_rxc);
    uplink[0] = std::make_unique<RgmiiMonitor>(bench, 0);
    uplink[1] = std::make_unique<RgmiiMonitor>(bench, 1);
    phy[0] = std::make_unique<RgmiiPhy>(bench, 0, *rxc[0]);
    phy[1] = std::make_unique<RgmiiPhy>(bench, 1, *rxc[1]);
    usb.stall_probability = bench.options().usb_stall;
}

DomainResets Board::resets_released()
{
    Vgw_top___024root& root = bench.root();
    DomainResets released;
    released.core = root.gw_top__DOT__subsystem__DOT__core_rst_n;
    released.proto = root.gw_top__DOT__subsystem__DOT__proto_rst_n;
    released.gtx = root.gw_top__DOT__subsystem__DOT__gtx_rst_n;
    released.rx0 = root.gw_top__DOT__subsystem__DOT__rx_rst_n & 1;
    released.rx1 = (root.gw_top__DOT__subsystem__DOT__rx_rst_n >> 1) & 1;
    released.sdram = root.gw_top__DOT__subsystem__DOT__sdram_rst_n;
    released.host = root.gw_top__DOT__subsystem__DOT__host_rst_n;
    return released;
}

bool Board::power_up()
{
    // Start the clocks at unrelated phases
    std::uniform_int_distribution<uint64_t> phase(0, 40 * PS_PER_NS);
    osc.start(phase(bench.random()));
    rxc[0]->start(phase(bench.random()));
    rxc[1]->start(phase(bench.random()));
    usb.start(phase(bench.random()));

    // Hold the reset pin while the PLLs lock
    bench.top().reset_n = 0;
    bench.run_for(2 * PS_PER_US);
    bench.top().reset_n = 1;
    bool up = bench.run_until(
        [this] {
            DomainResets released = resets_released();
            return released.core && released.host && released.proto && released.gtx;
        },
        300 * PS_PER_US);
    if (!up) {
        bench.fail("core, host, proto and gtx domains did not leave reset within 300 us of the reset pin");
        return false;
    }
    bench.note("core, host, proto and gtx domains out of reset");

    // Shorten the receive rejoin time to 500 core cycles, so every domain is running before the test starts
    host.reg_write(REG_RX_REJOIN, 500);
    up = bench.run_until(
        [this] {
            DomainResets released = resets_released();
            return released.rx0 && released.rx1 && released.sdram;
        },
        100 * PS_PER_US);
    if (!up) {
        bench.fail("rx0, rx1 and sdram domains did not leave reset within 100 us");
        return false;
    }
    return true;
}

void Board::pulse_reset_pin(uint64_t duration)
{
    bench.top().reset_n = 0;
    bench.after(duration, [this] { bench.top().reset_n = 1; });
}

uint64_t Board::read_time_base()
{
    uint64_t low = host.reg_read(REG_TIME_LOW);
    uint64_t high = host.reg_read(REG_TIME_HIGH);
    return (high << 32) | low;
}

bool Board::window_answers(uint32_t address)
{
    uint8_t tag = host.send_read(address);
    HostReply reply = host.receive(host.reply_timeout);
    bench.check(reply_problem(reply, TYPE_READ, tag, 1, reply.status).empty(),
                "read reply to " + hex32(address) + " is well formed");
    return reply.received && reply.status == 0;
}

}  // namespace tb

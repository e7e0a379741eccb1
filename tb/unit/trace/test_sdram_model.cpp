// SDRAM model checks, each rule broken once

#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "sdram_model.h"

namespace {

enum Command : unsigned { MODE = 0, REFRESH = 1, PRECHARGE = 2, ACTIVATE = 3, WRITE = 4, READ = 5, NOP = 7 };

class Driver {
public:
    explicit Driver(const SdramTiming& timing) : model(timing) {}

    void issue(unsigned code, unsigned bank = 0, unsigned address = 0, unsigned dqm = 3, uint16_t dq = 0,
               bool driven = false, bool cke = true)
    {
        SdramPins pins;
        pins.cke = cke;
        pins.cs_n = false;
        pins.ras_n = code & 4;
        pins.cas_n = code & 2;
        pins.we_n = code & 1;
        pins.ba = bank;
        pins.a = address;
        pins.dqm = dqm;
        pins.dq = dq;
        pins.dq_driven = driven;
        if (code == READ)
            read_edge = static_cast<int64_t>(model.cycle());
        model.clock(pins);
        if (model.driving()) {
            if (read.empty())
                first_drive_edge = static_cast<int64_t>(model.cycle()) - 1;
            read.push_back(model.output());
        }
    }

    void nop(unsigned cycles, unsigned dqm = 3)
    {
        for (unsigned i = 0; i < cycles; ++i)
            issue(NOP, 0, 0, dqm);
    }

    // Power-up wait, precharge all, two refreshes and the mode register
    void initialize()
    {
        nop(model_timing.power_up);
        issue(PRECHARGE, 0, 1u << 10);
        nop(model_timing.rp - 1);
        issue(REFRESH);
        nop(model_timing.rfc - 1);
        issue(REFRESH);
        nop(model_timing.rfc - 1);
        issue(MODE, 0, 0x027);
        nop(model_timing.mrd - 1);
    }

    // Eight columns written from column 0 and read back
    void write_and_read(unsigned bank, unsigned row)
    {
        issue(ACTIVATE, bank, row);
        nop(model_timing.rcd - 1);
        for (unsigned c = 0; c < 8; ++c)
            issue(c == 0 ? WRITE : NOP, bank, 0, 0, static_cast<uint16_t>(0x1100 * (c + 1) + row), true);
        nop(model_timing.wr);
        issue(PRECHARGE, bank, 0);
        nop(model_timing.rp - 1);
        issue(ACTIVATE, bank, row);
        nop(model_timing.rcd - 1);
        issue(READ, bank, 0, 0);
        nop(7, 0);
        issue(PRECHARGE, bank, 0, 0);
        nop(model_timing.cas_latency + model_timing.rp);
    }

    bool error_with(const std::string& text) const
    {
        for (const std::string& error : model.errors())
            if (error.find(text) != std::string::npos)
                return true;
        return false;
    }

    SdramModel model;
    SdramTiming model_timing;
    std::vector<uint16_t> read;
    int64_t read_edge = -1;         // edge of the last READ
    int64_t first_drive_edge = -1;  // edge after which the first read column is driven
};

SdramTiming test_timing()
{
    SdramTiming timing;
    timing.power_up = 200;
    return timing;
}

int failures = 0;

void report(bool ok, const std::string& name, const std::string& detail)
{
    printf("%s %s: %s\n", ok ? "check" : "ERROR", name.c_str(), detail.c_str());
    if (!ok)
        ++failures;
}

// Run a good prefix, then one broken step, and expect the model to name the rule
void expect_violation(const std::string& name, const std::string& text, const std::function<void(Driver&)>& steps,
                      SdramTiming timing = test_timing())
{
    Driver driver(timing);
    driver.model_timing = timing;
    steps(driver);
    bool caught = driver.error_with(text);
    report(caught, name, caught ? "caught: " + driver.model.errors().front() : "no error naming \"" + text + "\"");
}

}  // namespace

int main()
{
    // A legal sequence passes and returns its data
    {
        Driver driver(test_timing());
        driver.model_timing = test_timing();
        driver.initialize();
        driver.write_and_read(2, 77);
        driver.nop(300);
        driver.issue(REFRESH);
        driver.nop(10);
        bool data_ok = driver.read.size() == 8;
        for (size_t c = 0; c < driver.read.size(); ++c)
            data_ok = data_ok && driver.read[c] == 0x1100 * (c + 1) + 77;
        report(driver.model.errors().empty(), "legal_sequence",
               driver.model.errors().empty() ? "no violation" : driver.model.errors().front());
        report(data_ok, "read_back", std::to_string(driver.read.size()) + " columns read back as written");
        // CAS latency m: a READ at edge n drives column 0 from tAC after edge n + m - 1 until tOH after edge n + m
        int64_t latency = driver.first_drive_edge - driver.read_edge;
        report(latency == driver.model_timing.cas_latency - 1, "read_latency",
               "column 0 driven after edge n + " + std::to_string(latency) + " of a READ at edge n, CAS latency " +
                   std::to_string(driver.model_timing.cas_latency));
        std::vector<uint8_t> page = driver.model.page_bytes((77 << 2) | 2);
        report(page[0] == 77 && page[1] == 0x11, "page_bytes", "byte 0 of a page in DQ[7:0] of column 0");
    }

    expect_violation("before_initialization", "before initialization ends", [](Driver& d) {
        d.nop(10);
        d.issue(ACTIVATE, 0, 1);
    });
    expect_violation("power_up_wait", "power-up wait cut short", [](Driver& d) {
        d.nop(d.model_timing.power_up - 1);
        d.issue(PRECHARGE, 0, 1u << 10);
    });
    expect_violation("access_before_mode", "before initialization ends", [](Driver& d) {
        d.nop(d.model_timing.power_up);
        d.issue(PRECHARGE, 0, 1u << 10);
        d.nop(5);
        d.issue(ACTIVATE, 0, 1);
    });
    expect_violation("tRCD", "tRCD", [](Driver& d) {
        d.initialize();
        d.issue(ACTIVATE, 1, 9);
        d.issue(WRITE, 1, 0, 0, 1, true);
    });
    expect_violation("tRP", "tRP before activate", [](Driver& d) {
        d.initialize();
        d.issue(ACTIVATE, 1, 9);
        d.nop(6);
        d.issue(PRECHARGE, 1, 0);
        d.issue(ACTIVATE, 1, 9);
    });
    expect_violation("tRAS", "tRAS", [](Driver& d) {
        d.initialize();
        d.issue(ACTIVATE, 1, 9);
        d.nop(2);
        d.issue(PRECHARGE, 1, 0);
    });
    SdramTiming long_rc = test_timing();
    long_rc.rc = 9;
    expect_violation("tRC", "tRC", [](Driver& d) {
        d.initialize();
        d.issue(ACTIVATE, 1, 9);
        d.nop(d.model_timing.ras - 1);
        d.issue(PRECHARGE, 1, 0);
        d.nop(d.model_timing.rp - 1);
        d.issue(ACTIVATE, 1, 9);
    }, long_rc);
    expect_violation("tWR", "tWR", [](Driver& d) {
        d.initialize();
        d.issue(ACTIVATE, 1, 9);
        d.nop(d.model_timing.rcd - 1);
        for (unsigned c = 0; c < 8; ++c)
            d.issue(c == 0 ? WRITE : NOP, 1, 0, 0, 5, true);
        d.issue(PRECHARGE, 1, 0);
    });
    expect_violation("tRFC", "tRFC before activate", [](Driver& d) {
        d.initialize();
        d.issue(REFRESH);
        d.nop(2);
        d.issue(ACTIVATE, 0, 3);
    });
    expect_violation("tMRD", "tMRD", [](Driver& d) {
        d.nop(d.model_timing.power_up);
        d.issue(PRECHARGE, 0, 1u << 10);
        d.nop(d.model_timing.rp - 1);
        d.issue(REFRESH);
        d.nop(d.model_timing.rfc - 1);
        d.issue(REFRESH);
        d.nop(d.model_timing.rfc - 1);
        d.issue(MODE, 0, 0x027);
        d.issue(ACTIVATE, 0, 3);
    });
    expect_violation("refresh_interval", "refresh interval exceeded", [](Driver& d) {
        d.initialize();
        d.nop(790);
    });
    expect_violation("closed_row_read", "read to a closed row", [](Driver& d) {
        d.initialize();
        d.issue(READ, 3, 0, 0);
    });
    expect_violation("closed_row_write", "write to a closed row", [](Driver& d) {
        d.initialize();
        d.issue(ACTIVATE, 1, 9);
        d.nop(d.model_timing.ras);
        d.issue(PRECHARGE, 1, 0);
        d.nop(d.model_timing.rp);
        d.issue(WRITE, 1, 0, 0, 1, true);
    });
    expect_violation("mode_value", "mode register value", [](Driver& d) {
        d.nop(d.model_timing.power_up);
        d.issue(PRECHARGE, 0, 1u << 10);
        d.nop(d.model_timing.rp - 1);
        d.issue(REFRESH);
        d.nop(d.model_timing.rfc - 1);
        d.issue(REFRESH);
        d.nop(d.model_timing.rfc - 1);
        d.issue(MODE, 0, 0x037);
    });
    expect_violation("cke_low", "CKE low after initialization", [](Driver& d) {
        d.initialize();
        d.issue(NOP, 0, 0, 3, 0, false, false);
    });
    expect_violation("bus_contention", "DQ driven by the controller and the device", [](Driver& d) {
        d.initialize();
        d.issue(ACTIVATE, 1, 9);
        d.nop(d.model_timing.rcd - 1);
        d.issue(READ, 1, 0, 0);
        d.nop(1, 0);
        d.issue(NOP, 0, 0, 0, 0, true);
    });
    expect_violation("restart_needs_initialization", "before initialization ends", [](Driver& d) {
        d.initialize();
        d.model.controller_reset();
        d.nop(10);
        d.issue(ACTIVATE, 1, 9);
    });

    printf("SDRAM MODEL TEST %s\n", failures == 0 ? "PASSED" : "FAILED");
    return failures == 0 ? 0 : 1;
}

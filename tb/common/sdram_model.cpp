// SDR SDRAM model with timing checks

#include "sdram_model.h"

#include <algorithm>

SdramModel::SdramModel(const SdramTiming& timing)
    : timing_(timing), memory_(size_t{BANKS} * ROWS * COLUMNS, 0)
{
}

void SdramModel::error(const std::string& text)
{
    if (errors_.size() < 100)
        errors_.push_back("cycle " + std::to_string(cycle_) + ": " + text);
}

void SdramModel::check_after(int64_t since, unsigned gap, const char* what)
{
    if (cycle_ - since < static_cast<int64_t>(gap))
        error(std::string(what) + " violated: " + std::to_string(cycle_ - since) + " cycles, " + std::to_string(gap) +
              " needed");
}

void SdramModel::stop_burst()
{
    burst_ = Burst::None;
}

void SdramModel::controller_reset()
{
    init_ = Init::PowerUp;
    power_start_ = -1;
    init_refreshes_ = 0;
    refresh_late_ = false;
    restarted_ = true;
    stop_burst();
}

void SdramModel::command(const SdramPins& pins)
{
    unsigned code = (pins.ras_n ? 4u : 0u) | (pins.cas_n ? 2u : 0u) | (pins.we_n ? 1u : 0u);
    if (code == 7)
        return;

    const char* names[8] = {"mode register set", "refresh", "precharge", "activate",
                            "write", "read", "burst terminate", "nop"};
    std::string name = names[code];
    check_after(mode_set_, timing_.mrd, ("tMRD before " + name).c_str());

    // Commands during initialization
    bool access = code == 3 || code == 4 || code == 5 || code == 6;
    if (init_ == Init::PowerUp && code != 2) {
        error(name + " before initialization ends (power-up wait, then precharge all)");
        return;
    }
    if (init_ != Init::Ready && access) {
        error(name + " before initialization ends");
        return;
    }

    Bank& bank = banks_[pins.ba & 3];
    switch (code) {
    case 3: {  // activate
        if (bank.active)
            error("activate to bank " + std::to_string(pins.ba) + " with a row open");
        check_after(bank.precharged, timing_.rp, "tRP before activate");
        check_after(bank.activated, timing_.rc, "tRC");
        check_after(last_refresh_, timing_.rfc, "tRFC before activate");
        bank.active = true;
        bank.row = pins.a & (ROWS - 1);
        bank.activated = cycle_;
        break;
    }
    case 5:    // read
    case 4: {  // write
        if (!bank.active) {
            error(name + " to a closed row in bank " + std::to_string(pins.ba));
            stop_burst();
            return;
        }
        if (pins.a & (1u << 10))
            error(name + " with auto precharge is not modelled");
        check_after(bank.activated, timing_.rcd, ("tRCD before " + name).c_str());
        burst_ = code == 5 ? Burst::Read : Burst::Write;
        burst_bank_ = pins.ba & 3;
        burst_column_ = pins.a & (COLUMNS - 1);
        burst_start_ = cycle_;
        break;
    }
    case 6:  // burst terminate
        if (burst_ == Burst::Write && pins.dqm != 3)
            error("write data unmasked in the cycle of a burst terminate");
        stop_burst();
        break;
    case 2: {  // precharge
        bool all = pins.a & (1u << 10);
        if (init_ == Init::PowerUp) {
            if (!all)
                error("single-bank precharge ends the power-up wait");
            if (power_start_ < 0 || cycle_ - power_start_ < static_cast<int64_t>(timing_.power_up))
                error("power-up wait cut short: " + std::to_string(power_start_ < 0 ? 0 : cycle_ - power_start_) +
                      " cycles with CKE high");
            init_ = Init::Precharged;
            init_refreshes_ = 0;
        }
        for (unsigned b = 0; b < BANKS; ++b) {
            if (!all && b != (pins.ba & 3))
                continue;
            Bank& target = banks_[b];
            if (target.active) {
                check_after(target.activated, timing_.ras, "tRAS");
                check_after(target.written, timing_.wr, "tWR");
            }
            if (burst_ != Burst::None && burst_bank_ == b) {
                if (burst_ == Burst::Write && pins.dqm != 3)
                    error("write data unmasked in the cycle of the precharge");
                stop_burst();
            }
            target.active = false;
            target.precharged = cycle_;
        }
        break;
    }
    case 1: {  // refresh
        for (unsigned b = 0; b < BANKS; ++b) {
            if (banks_[b].active)
                error("refresh with a row open in bank " + std::to_string(b));
            check_after(banks_[b].precharged, timing_.rp, "tRP before refresh");
        }
        check_after(last_refresh_, timing_.rfc, "tRFC before refresh");
        if (init_ == Init::Ready && cycle_ - last_refresh_ > timing_.refi && !refresh_late_)
            error("refresh interval exceeded");
        last_refresh_ = cycle_;
        refresh_late_ = false;
        ++refreshes_;
        if (init_ == Init::Precharged && ++init_refreshes_ >= 2)
            init_ = Init::Refreshed;
        break;
    }
    case 0: {  // mode register set
        for (unsigned b = 0; b < BANKS; ++b) {
            if (banks_[b].active)
                error("mode register set with a row open");
            check_after(banks_[b].precharged, timing_.rp, "tRP before mode register set");
        }
        check_after(last_refresh_, timing_.rfc, "tRFC before mode register set");
        if ((pins.a & 7) != 7 || (pins.a & 8) || ((pins.a >> 4) & 7) != timing_.cas_latency || (pins.a & 0x200))
            error("mode register value " + std::to_string(pins.a) + " is not full-page sequential at the CAS latency");
        if (init_ != Init::Refreshed)
            error("mode register set before precharge all and two refreshes");
        else {
            init_ = Init::Ready;
            restarted_ = false;
            ++initializations_;
        }
        mode_set_ = cycle_;
        break;
    }
    default:
        break;
    }
}

void SdramModel::clock(const SdramPins& pins)
{
    bool issued = false;

    // Commands only with CKE high
    if (!pins.cke) {
        if (init_ == Init::Ready)
            error("CKE low after initialization");
        power_start_ = -1;
    } else {
        if (power_start_ < 0)
            power_start_ = cycle_;
        if (!pins.cs_n) {
            issued = !(pins.ras_n && pins.cas_n && pins.we_n);
            command(pins);
        }
    }

    // Write or read the column of this cycle
    if (burst_ != Burst::None) {
        Bank& bank = banks_[burst_bank_];
        unsigned column = (burst_column_ + static_cast<unsigned>(cycle_ - burst_start_)) % COLUMNS;
        size_t address = (size_t{burst_bank_} * ROWS + bank.row) * COLUMNS + column;
        if (burst_ == Burst::Write) {
            if ((pins.dqm & 3) != 3 && !pins.dq_driven)
                error("write data not driven");
            if (!(pins.dqm & 1))
                memory_[address] = static_cast<uint16_t>((memory_[address] & 0xFF00) | (pins.dq & 0x00FF));
            if (!(pins.dqm & 2))
                memory_[address] = static_cast<uint16_t>((memory_[address] & 0x00FF) | (pins.dq & 0xFF00));
            if ((pins.dqm & 3) != 3)
                bank.written = cycle_;
        } else {
            // A READ at edge n with latency m drives its first column from tAC after edge n + m - 1, so the
            // controller can take it at edge n + m
            pending_.push_back({cycle_ + timing_.cas_latency - 1, memory_[address]});
        }
    }

    // Drive the column that leaves now, until tOH after the next edge, unless DQM masked it: the read latency of
    // DQM is two cycles, so DQM at the edge before this one masks the column due at the next edge
    output_valid_ = false;
    for (size_t i = 0; i < pending_.size(); ++i) {
        if (pending_[i].cycle == cycle_) {
            unsigned mask = last_dqm_;
            if (mask != 3) {
                output_valid_ = true;
                output_ = pending_[i].data & static_cast<uint16_t>((mask & 1 ? 0 : 0x00FF) | (mask & 2 ? 0 : 0xFF00));
            }
        }
    }
    pending_.erase(std::remove_if(pending_.begin(), pending_.end(),
                                  [this](const Pending& entry) { return entry.cycle <= cycle_; }),
                   pending_.end());
    if (output_valid_ && pins.dq_driven)
        error("DQ driven by the controller and the device");
    last_dqm_ = pins.dqm & 3;

    // Check the refresh interval
    if (init_ == Init::Ready && !refresh_late_ && cycle_ - last_refresh_ > timing_.refi) {
        error("refresh interval exceeded, last refresh at cycle " + std::to_string(last_refresh_));
        refresh_late_ = true;
    }

    // Count busy cycles
    if (init_ == Init::Ready) {
        bool busy = issued || burst_ != Burst::None || !pending_.empty() || output_valid_ ||
                    cycle_ - last_refresh_ < static_cast<int64_t>(timing_.rfc);
        for (const Bank& bank : banks_)
            busy = busy || bank.active || cycle_ - bank.precharged < static_cast<int64_t>(timing_.rp);
        ++counted_;
        if (busy)
            ++busy_;
    }
    ++cycle_;
}

std::vector<uint8_t> SdramModel::page_bytes(unsigned page) const
{
    std::vector<uint8_t> bytes;
    size_t base = (size_t{page & 3u} * ROWS + ((page >> 2) & (ROWS - 1))) * COLUMNS;
    for (unsigned column = 0; column < COLUMNS; ++column) {
        bytes.push_back(static_cast<uint8_t>(memory_[base + column]));
        bytes.push_back(static_cast<uint8_t>(memory_[base + column] >> 8));
    }
    return bytes;
}

void SdramModel::set_page_bytes(unsigned page, const std::vector<uint8_t>& bytes)
{
    size_t base = (size_t{page & 3u} * ROWS + ((page >> 2) & (ROWS - 1))) * COLUMNS;
    for (unsigned column = 0; column < COLUMNS && 2 * column + 1 < bytes.size(); ++column)
        memory_[base + column] = static_cast<uint16_t>(bytes[2 * column] | (bytes[2 * column + 1] << 8));
}

// Uplink receiver and PHY management testbench

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtb_mac_rx_top.h"
#include "verilated.h"

namespace {

using Bytes = std::vector<uint8_t>;

// Discard counters in register order
enum Reason { FCS, RUNT, TOO_LONG, SYMBOL, OVERFLOW, RESET, ADDRESS, ETHERTYPE, REASONS, GOOD = REASONS };
const char* reason_names[REASONS] = {"fcs", "runt", "too_long", "symbol", "overflow", "reset", "address",
                                     "ethertype"};

constexpr uint64_t OWN_ADDRESS = 0x02A1B2C3D4E5ull;
constexpr uint16_t OWN_ETHERTYPE = 0x88B5;
constexpr double RX_PERIOD_PS = 8000.0;
constexpr double CORE_PERIOD_PS = 20000.0;
constexpr uint32_t REJOIN_CYCLES = 500;

// Registers of the clock and reset window and of the uplink window
constexpr uint16_t RESET_REQUEST = 0x0000;
constexpr uint16_t RX_REJOIN = 0x0004;
constexpr uint16_t SOURCE_HIGH = 0x0008;
constexpr uint16_t SOURCE_LOW = 0x000C;
constexpr uint16_t ETHERTYPE_REGISTER = 0x0010;
constexpr uint16_t RECEIVED = 0x0030;
constexpr uint16_t FCS_ERRORS = 0x0040;
constexpr uint16_t MDIO_COMMAND = 0x0060;
constexpr uint16_t MDIO_STATUS = 0x0064;
constexpr uint16_t PHY_CONTROL = 0x0068;
constexpr uint16_t PHY_STATUS = 0x006C;

// Check results by name
std::map<std::string, int> check_failures;
std::map<std::string, int> check_runs;
std::string bad_check;

void check(const std::string& name, bool ok, const std::string& what)
{
    check_runs[name]++;
    if (!bad_check.empty() && name == bad_check && check_runs[name] == 1) ok = !ok;
    if (ok) return;
    if (check_failures[name] < 5) std::printf("ERROR %s: %s\n", name.c_str(), what.c_str());
    check_failures[name]++;
}

uint32_t crc32(const Bytes& data)
{
    uint32_t crc = 0xFFFFFFFFu;
    for (uint8_t byte : data) {
        crc ^= byte;
        for (int i = 0; i < 8; i++) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
    }
    return ~crc;
}

struct Symbol {
    uint8_t byte = 0;
    bool dv = false;
    bool er = false;
};

struct Frame {
    int index = 0;
    Reason kind = GOOD;
    Bytes payload;  // what the receiver must pass on for a good frame
    std::vector<Symbol> symbols;
};

struct Settings {
    uint64_t seed = 1;
    double rx_ppm = 0;
    double core_ppm = 0;
};

class Bench {
public:
    explicit Bench(const Settings& settings)
        : random_(settings.seed)
    {
        context_ = std::make_unique<VerilatedContext>();
        context_->randReset(2);
        context_->randSeed(static_cast<int>(settings.seed));
        top_ = std::make_unique<Vtb_mac_rx_top>(context_.get(), "top");
        rx_half_ = RX_PERIOD_PS / 2 / (1 + settings.rx_ppm * 1e-6);
        core_half_ = CORE_PERIOD_PS / 2 / (1 + settings.core_ppm * 1e-6);
        top_->reset_pin_n = 0;
        top_->core_clk = 0;
        top_->rgmii_rxc = 0;
        top_->rgmii_rxd = 0;
        top_->rgmii_rx_ctl = 0;
        top_->clkrst_req = 0;
        top_->mac_req = 0;
        top_->reg_write = 0;
        top_->reg_addr = 0;
        top_->reg_wdata = 0;
        top_->out_ready = 1;
        top_->mdio_in = 1;
        top_->phy_int_n = 1;
        top_->eval();
        core_next_ = core_half_ * 0.37;
        rx_next_ = rx_half_ * 0.5;
    }

    ~Bench() { top_->final(); }

    Vtb_mac_rx_top& top() { return *top_; }
    std::mt19937_64& random() { return random_; }
    double now() const { return now_; }
    uint64_t core_cycles() const { return core_cycles_; }

    // Traffic
    std::deque<Symbol> line;
    std::deque<int> line_frames;  // frame index of each symbol, -1 for idle
    std::vector<Frame> frames;
    std::vector<int> expected;    // good frames in the order they went on the wire
    size_t expected_next = 0;
    int delivered = 0, lost = 0, cut_frames = 0;
    std::vector<int> delivered_indices;
    bool loss_allowed = false;
    double ready_rate = 1.0;
    uint64_t words_passed = 0, first_word_cycle = 0, last_word_cycle = 0;

    // Reset accounting: receiver pulses that it had to count, and starts that raced a reset
    int countable = 0, races = 0;
    int sent_per_kind[REASONS + 1] = {};

    // PHY management model
    uint16_t phy_registers[32] = {};
    int phy_address = 1;
    double mdc_last_rise = -1, mdc_last_fall = -1, mdc_min_high = 1e18, mdc_min_low = 1e18, mdc_min_period = 1e18;
    double mdio_last_change = -1;
    int mdio_setup_violations = 0, mdio_conflicts = 0;

    // One register access, answered within a few core cycles
    struct Access {
        uint32_t data = 0;
        bool error = true;
    };

    Access reg(bool clock_window, bool write, uint16_t address, uint32_t data = 0)
    {
        top_->clkrst_req = clock_window;
        top_->mac_req = !clock_window;
        top_->reg_write = write;
        top_->reg_addr = address;
        top_->reg_wdata = data;
        top_->eval();
        Access access;
        bool answered = run_until([this] { return top_->reg_ack; }, 1e6);
        check("register_map", answered, "no answer at " + std::to_string(address));
        access.data = top_->reg_rdata;
        access.error = top_->reg_error;
        top_->clkrst_req = 0;
        top_->mac_req = 0;
        top_->reg_write = 0;
        top_->eval();
        run_for(2 * core_half_ + 1);
        return access;
    }

    uint32_t mac_read(uint16_t address) { return reg(false, false, address).data; }
    void mac_write(uint16_t address, uint32_t data)
    {
        check("register_map", !reg(false, true, address, data).error, "write to " + std::to_string(address) + " refused");
    }

    void reset()
    {
        top_->reset_pin_n = 0;
        run_for(200000);
        top_->reset_pin_n = 1;
        run_until([this] { return top_->core_rst_n; }, 1e6);
        run_for(200000);

        // Check the reset values, then give the receiver its address and a short rejoin time
        check("register_map", mac_read(SOURCE_HIGH) == 0x02000000 && mac_read(SOURCE_LOW) == 0 &&
                                  mac_read(ETHERTYPE_REGISTER) == OWN_ETHERTYPE && mac_read(RECEIVED) == 0 &&
                                  mac_read(MDIO_STATUS) == 0 && mac_read(PHY_CONTROL) == 0,
              "reset values of the uplink window");
        for (int reason = 0; reason < REASONS; reason++) {
            check("register_map", mac_read(FCS_ERRORS + 4 * reason) == 0, "discard counter not cleared by reset");
        }
        check("register_map", !reg(true, true, RX_REJOIN, REJOIN_CYCLES).error, "RX_REJOIN write refused");
        mac_write(SOURCE_HIGH, static_cast<uint32_t>(OWN_ADDRESS >> 16));
        mac_write(SOURCE_LOW, static_cast<uint32_t>(OWN_ADDRESS & 0xFFFF));
        bool up = run_until([this] { return top_->rx_rst_n && top_->probe_write_open; }, 200e6);
        check("reset_entered", up, "receiver not open 200 us after the core reset");

        // Forget what the pins showed before the reset reached the receiver
        countable = 0;
        races = 0;
        pulse_active_ = false;
    }

    void queue_frame(Frame frame)
    {
        frame.index = static_cast<int>(frames.size());
        for (const Symbol& symbol : frame.symbols) {
            line.push_back(symbol);
            line_frames.push_back(frame.index);
        }
        frames.push_back(std::move(frame));
    }

    void queue_idle(int count)
    {
        for (int i = 0; i < count; i++) {
            line.push_back(Symbol{});
            line_frames.push_back(-1);
        }
    }

    // Stop RXC after the next falling edge, and drop the rest of the frame that was on the wire
    void stop_rx_clock()
    {
        stop_requested_ = true;
    }

    void start_rx_clock()
    {
        rx_running_ = true;
        rx_phase_ = 3;
        rx_next_ = now_ + rx_half_ / 2;
    }

    bool rx_running() const { return rx_running_; }

    void run_for(double ps)
    {
        double end = now_ + ps;
        while (now_ < end) step(end);
    }

    bool run_until(const std::function<bool()>& done, double limit_ps)
    {
        double end = now_ + limit_ps;
        while (!done()) {
            if (now_ >= end) return false;
            step(end);
        }
        return true;
    }

    uint16_t discard(Reason reason) { return static_cast<uint16_t>(mac_read(FCS_ERRORS + 4 * reason)); }
    uint32_t received() { return mac_read(RECEIVED); }

    // Wait for the line to drain and the receiver to pass everything on
    void drain()
    {
        run_until([this] { return line.empty(); }, 1e12);
        run_for(40e6);
    }

    // Send one clause 22 command, poll until it ends and give its status
    uint32_t mdio_command(bool read, int phy, int reg_number, uint16_t data)
    {
        uint32_t command = (read ? 1u << 26 : 0u) | uint32_t(phy) << 21 | uint32_t(reg_number) << 16 | data;
        mac_write(MDIO_COMMAND, command);
        uint32_t status = mac_read(MDIO_STATUS);
        check("register_map", (status & 1) == 1, "MDIO_STATUS not busy after a command");
        for (int poll = 0; poll < 1000 && (status & 1); poll++) {
            run_for(1e6);
            status = mac_read(MDIO_STATUS);
        }
        check("register_map", (status & 1) == 0, "PHY access never ended");
        return status;
    }

private:
    void step(double end)
    {
        double next = std::min(core_next_, end);
        if (rx_running_) next = std::min(next, rx_next_);
        if (mdio_drive_pending_) next = std::min(next, mdio_drive_time_);
        now_ = next;
        context_->time(static_cast<uint64_t>(now_));
        if (now_ == core_next_) core_edge();
        else if (rx_running_ && now_ == rx_next_) rx_event();
        else if (mdio_drive_pending_ && now_ == mdio_drive_time_) mdio_drive_now();
        watch_resets();
    }

    void watch_resets()
    {
        bool rx_rst_n = top_->rx_rst_n;
        if (last_rx_rst_n_ && !rx_rst_n && pulse_active_ && now_ - pulse_start_ < 3 * core_half_ * 2) races++;
        last_rx_rst_n_ = rx_rst_n;
    }

    void core_edge()
    {
        core_level_ = !core_level_;
        core_next_ += core_half_;
        if (!core_level_) {
            top_->core_clk = 0;
            top_->eval();
            return;
        }

        // Take the word offered in the cycle that ends here
        if (top_->out_valid && top_->out_ready) take_word();
        bool mdc_before = top_->mdc;
        bool mdio_out_before = top_->mdio_out, mdio_oe_before = top_->mdio_oe;
        top_->core_clk = 1;
        top_->eval();
        core_cycles_++;

        // Choose the sink for the next cycle
        std::uniform_real_distribution<double> uniform(0, 1);
        top_->out_ready = uniform(random_) < ready_rate;
        if (top_->mdio_out != mdio_out_before || top_->mdio_oe != mdio_oe_before) mdio_changed();
        if (top_->mdc != mdc_before) mdc_changed(top_->mdc);
        top_->eval();
    }

    void take_word()
    {
        if (words_passed == 0) first_word_cycle = core_cycles_;
        last_word_cycle = core_cycles_;
        words_passed++;
        uint32_t word = top_->out_data;
        for (int i = 0; i < 4; i++) collected_.push_back(static_cast<uint8_t>(word >> (8 * i)));
        if (!top_->out_last) return;
        unsigned length = top_->out_length;
        bool cut = top_->out_cut;
        Bytes bytes = collected_;
        collected_.clear();
        if (cut) {
            cut_frames++;
            return;
        }
        check("frame_length", bytes.size() == (length + 3) / 4 * 4,
              std::to_string(bytes.size()) + " bytes for a length of " + std::to_string(length));
        bytes.resize(std::min<size_t>(bytes.size(), length));
        deliver(bytes);
    }

    void deliver(const Bytes& bytes)
    {
        if (bytes.size() < 4) {
            check("good_frames", false, "frame of " + std::to_string(bytes.size()) + " bytes passed on");
            return;
        }
        int index = bytes[0] | bytes[1] << 8 | bytes[2] << 16 | bytes[3] << 24;
        auto found = std::find(expected.begin() + expected_next, expected.end(), index);
        if (found == expected.end()) {
            bool earlier = std::find(expected.begin(), expected.begin() + expected_next, index) !=
                           expected.begin() + expected_next;
            check("good_frames", false,
                  std::string(earlier ? "frame passed on twice or out of order, " : "unexpected frame, ") +
                      "index " + std::to_string(index));
            return;
        }
        size_t position = found - expected.begin();
        if (position != expected_next) {
            check("good_frames", loss_allowed,
                  std::to_string(position - expected_next) + " good frames lost before frame " +
                      std::to_string(index));
            lost += static_cast<int>(position - expected_next);
        }
        expected_next = position + 1;
        const Frame& frame = frames[index];
        check("good_frames", bytes == frame.payload,
              "frame " + std::to_string(index) + " passed on with other bytes, length " +
                  std::to_string(bytes.size()) + " of " + std::to_string(frame.payload.size()));
        delivered++;
        delivered_indices.push_back(index);
    }

    void rx_event()
    {
        switch (rx_phase_) {
        case 3: {
            // Present the rising-edge half of the next symbol
            if (!line.empty()) {
                current_ = line.front();
                current_frame_ = line_frames.front();
                line.pop_front();
                line_frames.pop_front();
                if (current_frame_ >= 0 && current_frame_ != last_frame_on_wire_) {
                    last_frame_on_wire_ = current_frame_;
                    Frame& frame = frames[current_frame_];
                    sent_per_kind[frame.kind]++;
                    if (frame.kind == GOOD) expected.push_back(frame.index);
                }
            } else {
                current_ = Symbol{};
                current_frame_ = -1;
            }
            top_->rgmii_rxd = current_.byte & 0xF;
            top_->rgmii_rx_ctl = current_.dv;
            break;
        }
        case 0: {
            // Follow the pulses that the receiver sees, sampled before its edge
            bool valid = top_->probe_line_valid, open = top_->probe_write_open;
            if (valid && !pulse_active_) {
                pulse_active_ = true;
                pulse_open_ = open;
                pulse_start_ = now_;
            } else if (valid) {
                pulse_open_ |= open;
            } else if (pulse_active_) {
                pulse_active_ = false;
                if (pulse_open_) countable++;
            }
            top_->rgmii_rxc = 1;
            break;
        }
        case 1:
            top_->rgmii_rxd = current_.byte >> 4;
            top_->rgmii_rx_ctl = current_.dv ^ current_.er;
            break;
        case 2:
            top_->rgmii_rxc = 0;
            if (stop_requested_) {
                stop_requested_ = false;
                rx_running_ = false;
                top_->eval();

                // Drop what is left of the frame on the wire, and leave the pins idle
                while (!line.empty() && current_frame_ >= 0 && line_frames.front() == current_frame_) {
                    line.pop_front();
                    line_frames.pop_front();
                }
                current_ = Symbol{};
                top_->rgmii_rxd = 0;
                top_->rgmii_rx_ctl = 0;
                top_->eval();
                return;
            }
            break;
        }
        top_->eval();
        rx_phase_ = (rx_phase_ + 1) % 4;
        rx_next_ += rx_half_ / 2;
    }

    // PHY register model, clause 22, answering at its own address
    void mdc_changed(bool high)
    {
        if (high) {
            if (mdc_last_fall >= 0) mdc_min_low = std::min(mdc_min_low, now_ - mdc_last_fall);
            if (mdc_last_rise >= 0) mdc_min_period = std::min(mdc_min_period, now_ - mdc_last_rise);
            mdc_last_rise = now_;
            if (mdio_last_change >= 0 && now_ - mdio_last_change < 10000 && top_->mdio_oe) mdio_setup_violations++;
            phy_rising_edge();
        } else {
            if (mdc_last_rise >= 0) mdc_min_high = std::min(mdc_min_high, now_ - mdc_last_rise);
            mdc_last_fall = now_;
        }
    }

    void mdio_changed()
    {
        mdio_last_change = now_;
        if (mdc_last_rise >= 0 && now_ - mdc_last_rise < 10000 && top_->mdc) mdio_setup_violations++;
        update_mdio_line();
    }

    bool line_level() const
    {
        if (top_->mdio_oe) return top_->mdio_out;
        if (phy_driving_) return phy_value_;
        return true;
    }

    void update_mdio_line()
    {
        if (top_->mdio_oe && phy_driving_) mdio_conflicts++;
        top_->mdio_in = line_level();
    }

    void phy_drive(bool driving, bool value)
    {
        // Drive 100 ns after the rising edge, within the 300 ns that clause 22 allows
        mdio_drive_pending_ = true;
        mdio_drive_time_ = now_ + 100000;
        mdio_next_driving_ = driving;
        mdio_next_value_ = value;
    }

    void mdio_drive_now()
    {
        mdio_drive_pending_ = false;
        phy_driving_ = mdio_next_driving_;
        phy_value_ = mdio_next_value_;
        update_mdio_line();
        top_->eval();
    }

    void phy_rising_edge()
    {
        bool bit = line_level();
        if (phy_state_ == 0) {
            if (!bit && ones_ >= 32) {
                phy_state_ = 1;
                shift_ = 0;
                bits_ = 1;
            }
            ones_ = bit ? ones_ + 1 : 0;
            return;
        }
        if (phy_state_ == 1) {
            // Start 01, opcode, PHY address and register, 14 bits in all
            shift_ = shift_ << 1 | bit;
            bits_++;
            if (bits_ == 14) {
                int start = (shift_ >> 12) & 3, opcode = (shift_ >> 10) & 3;
                phy_request_address_ = (shift_ >> 5) & 31;
                phy_register_ = shift_ & 31;
                bool ours = phy_request_address_ == phy_address && start == 1;
                phy_read_ = opcode == 2;
                bits_ = 0;
                shift_ = 0;
                if (ours && phy_read_) {
                    phy_state_ = 3;
                    phy_drive(false, true);
                } else {
                    phy_state_ = ours ? 2 : 5;
                }
            }
            return;
        }
        if (phy_state_ == 2) {
            // Write: turnaround then 16 data bits
            shift_ = shift_ << 1 | bit;
            bits_++;
            if (bits_ == 18) {
                phy_registers[phy_register_] = shift_ & 0xFFFF;
                phy_state_ = 0;
                ones_ = 0;
            }
            return;
        }
        if (phy_state_ == 3) {
            // Read: the first turnaround bit has passed, drive 0, then the data from the top bit
            if (bits_ == 0) phy_drive(true, false);
            else phy_drive(true, (phy_registers[phy_register_] >> (16 - bits_)) & 1);
            bits_++;
            if (bits_ == 17) phy_state_ = 4;
            return;
        }
        if (phy_state_ == 4) {
            phy_drive(false, true);
            phy_state_ = 0;
            ones_ = 0;
            return;
        }
        // Another PHY's frame: skip turnaround and data
        bits_++;
        if (bits_ == 18) {
            phy_state_ = 0;
            ones_ = 0;
        }
    }

    std::mt19937_64 random_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_mac_rx_top> top_;
    double now_ = 0, core_half_, rx_half_, core_next_, rx_next_;
    bool core_level_ = false;
    uint64_t core_cycles_ = 0;
    int rx_phase_ = 3;
    bool rx_running_ = true, stop_requested_ = false;
    Symbol current_;
    int current_frame_ = -1, last_frame_on_wire_ = -1;
    Bytes collected_;
    bool pulse_active_ = false, pulse_open_ = false, last_rx_rst_n_ = false;
    double pulse_start_ = 0;
    bool mdio_drive_pending_ = false, mdio_next_driving_ = false, mdio_next_value_ = true;
    double mdio_drive_time_ = 0;
    bool phy_driving_ = false, phy_value_ = true, phy_read_ = false;
    int phy_state_ = 0, ones_ = 0, bits_ = 0, phy_request_address_ = 0, phy_register_ = 0;
    uint32_t shift_ = 0;
};

// Build a frame of one kind with a payload of the given length before padding
Frame make_frame(std::mt19937_64& random, Reason kind, int payload_length, int preamble, int index)
{
    Frame frame;
    frame.kind = kind;
    uint64_t destination = OWN_ADDRESS;
    uint16_t ethertype = OWN_ETHERTYPE;
    if (kind == ADDRESS) {
        destination = random() % 3 == 0 ? 0xFFFFFFFFFFFFull : (OWN_ADDRESS ^ (1ull << (random() % 48)));
    }
    if (kind == ETHERTYPE) ethertype = OWN_ETHERTYPE ^ (1u << (random() % 16));

    if (kind != RUNT) payload_length = std::max(payload_length, 4);
    Bytes payload(payload_length);
    for (auto& byte : payload) byte = static_cast<uint8_t>(random());
    if (payload_length >= 4) {
        for (int i = 0; i < 4; i++) payload[i] = static_cast<uint8_t>(index >> (8 * i));
    }
    if (kind != RUNT) {
        while (payload.size() < 46) payload.push_back(0);
    }

    Bytes data;
    for (int i = 5; i >= 0; i--) data.push_back(static_cast<uint8_t>(destination >> (8 * i)));
    for (int i = 5; i >= 0; i--) data.push_back(static_cast<uint8_t>(0x020000000100ull >> (8 * i)));
    data.push_back(ethertype >> 8);
    data.push_back(ethertype & 0xFF);
    data.insert(data.end(), payload.begin(), payload.end());
    uint32_t fcs = crc32(data);
    if (kind == FCS) fcs ^= 1u << (random() % 32);
    for (int i = 0; i < 4; i++) data.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
    frame.payload = payload;

    for (int i = 0; i < preamble; i++) frame.symbols.push_back(Symbol{0x55, true, false});
    frame.symbols.push_back(Symbol{0xD5, true, false});
    size_t first_data = frame.symbols.size();
    for (uint8_t byte : data) frame.symbols.push_back(Symbol{byte, true, false});

    // Corrupt a preamble byte or assert RX_ER on a data byte
    if (kind == SYMBOL) {
        if (random() % 2 == 0) frame.symbols[random() % preamble].byte = 0x5D;
        else frame.symbols[first_data + random() % data.size()].er = true;
    }
    return frame;
}

int random_between(std::mt19937_64& random, int low, int high)
{
    return low + static_cast<int>(random() % static_cast<uint64_t>(high - low + 1));
}

// Queue frames of random kinds with random gaps, keeping the wire a little ahead
void send_mixed(Bench& bench, int count, bool only_good, int gap_low, int gap_high, int length_low, int length_high)
{
    auto& random = bench.random();
    for (int n = 0; n < count; n++) {
        Reason kind = GOOD;
        if (!only_good) {
            int pick = random_between(random, 0, 19);
            if (pick < 12) kind = GOOD;
            else if (pick == 12) kind = FCS;
            else if (pick == 13) kind = RUNT;
            else if (pick == 14) kind = TOO_LONG;
            else if (pick == 15) kind = SYMBOL;
            else if (pick == 16 || pick == 17) kind = ADDRESS;
            else kind = ETHERTYPE;
        }
        int length = random_between(random, length_low, length_high);
        if (kind == RUNT) length = random_between(random, 0, 45);
        if (kind == TOO_LONG) length = random_between(random, 1501, 1530);
        if (kind != TOO_LONG && length > 1500) length = 1500;
        int preamble = random_between(random, 5, 7);
        if (gap_low == gap_high) preamble = 7;
        bench.queue_frame(make_frame(random, kind, length, preamble, static_cast<int>(bench.frames.size())));
        bench.queue_idle(random_between(random, gap_low, gap_high));
        if (bench.line.size() > 20000) bench.run_until([&bench] { return bench.line.size() < 4000; }, 1e12);
    }
}

void check_counters(Bench& bench, const std::string& name)
{
    for (int reason = 0; reason < REASONS; reason++) {
        int expected = reason == RESET || reason == OVERFLOW ? 0 : bench.sent_per_kind[reason];
        uint16_t counted = bench.discard(static_cast<Reason>(reason));
        check("discard_counts", counted == expected,
              name + ": " + reason_names[reason] + " counted " + std::to_string(counted) + ", sent " +
                  std::to_string(expected));
    }
    check("good_frames", bench.expected_next == bench.expected.size() && bench.lost == 0,
          name + ": " + std::to_string(bench.expected.size() - bench.expected_next + bench.lost) +
              " good frames missing");
    uint32_t received = bench.received();
    check("received_count", received == static_cast<uint32_t>(bench.delivered),
          name + ": RECEIVED " + std::to_string(received) + ", passed on " + std::to_string(bench.delivered));
}

// Every pulse that the receiver saw open must be passed on or counted, but for starts that raced a reset
void check_accounting(Bench& bench, const std::string& name)
{
    int counted = 0;
    for (int reason = 0; reason < REASONS; reason++) counted += bench.discard(static_cast<Reason>(reason));
    int total = counted + bench.delivered;
    check("reset_accounting", std::abs(total - bench.countable) <= bench.races,
          name + ": " + std::to_string(bench.countable) + " frames seen, " + std::to_string(bench.delivered) +
              " passed on and " + std::to_string(counted) + " counted, " + std::to_string(bench.races) +
              " starts raced a reset");
    std::printf("tb_mac_rx: %s: %d frames seen, %d passed on, %d counted (reset %u, overflow %u), %d lost, "
                "%d cut, %d races\n",
                name.c_str(), bench.countable, bench.delivered, counted, bench.discard(RESET),
                bench.discard(OVERFLOW), bench.lost, bench.cut_frames, bench.races);
}

void test_mixed(uint64_t seed)
{
    Settings settings{seed, 80, -60};
    Bench bench(settings);
    bench.ready_rate = 0.9;
    bench.reset();
    send_mixed(bench, 500, false, 12, 40, 0, 1500);

    // Shortest, longest and boundary lengths
    auto& random = bench.random();
    int index = static_cast<int>(bench.frames.size());
    bench.queue_frame(make_frame(random, GOOD, 46, 7, index++));
    bench.queue_idle(12);
    bench.queue_frame(make_frame(random, GOOD, 1500, 7, index++));
    bench.queue_idle(12);
    bench.queue_frame(make_frame(random, RUNT, 45, 7, index++));
    bench.queue_idle(12);
    bench.queue_frame(make_frame(random, TOO_LONG, 1501, 7, index++));
    bench.queue_idle(12);
    bench.drain();
    std::printf("tb_mac_rx: mixed: %zu frames sent, %d passed on\n", bench.frames.size(), bench.delivered);
    check_counters(bench, "mixed");
}

void test_line_rate(uint64_t seed)
{
    Settings settings{seed, 100, -100};
    Bench bench(settings);
    bench.reset();
    send_mixed(bench, 1500, true, 12, 12, 46, 46);
    send_mixed(bench, 600, true, 12, 12, 46, 1500);
    bench.drain();
    uint16_t overflows = bench.discard(OVERFLOW);
    check("line_rate_no_loss", overflows == 0 && bench.expected_next == bench.expected.size(),
          std::to_string(overflows) + " overflows, " + std::to_string(bench.expected.size() - bench.expected_next) +
              " frames missing at line rate");
    double busy = static_cast<double>(bench.words_passed) / (bench.last_word_cycle - bench.first_word_cycle + 1);
    std::printf("tb_mac_rx: line_rate: %d frames back to back with 12-byte gaps, %d passed on, sink busy %.1f %%\n",
                static_cast<int>(bench.frames.size()), bench.delivered, 100 * busy);
    check_counters(bench, "line_rate");
}

void test_overflow(uint64_t seed)
{
    Settings settings{seed, 0, 0};
    Bench bench(settings);
    bench.reset();
    bench.loss_allowed = true;
    send_mixed(bench, 50, true, 12, 12, 46, 1500);

    // Stall the sink long enough to fill the bridge, then let it go
    bench.ready_rate = 0.0;
    send_mixed(bench, 60, true, 12, 12, 46, 400);
    bench.run_until([&bench] { return bench.line.size() < 200; }, 1e12);
    bench.ready_rate = 1.0;
    send_mixed(bench, 50, true, 12, 12, 46, 1500);
    bench.drain();
    uint16_t overflows = bench.discard(OVERFLOW);
    check("overflow_counted", overflows > 0 && overflows == bench.lost &&
                                  bench.expected_next == bench.expected.size(),
          std::to_string(overflows) + " overflows counted, " + std::to_string(bench.lost) + " frames lost");
    std::printf("tb_mac_rx: overflow: %zu sent, %d passed on, %u counted as overflow\n", bench.frames.size(),
                bench.delivered, overflows);
    check_accounting(bench, "overflow");
}

// Reset the receive domain several times in mid-traffic by one of its sources
void test_resets(uint64_t seed, const std::string& source)
{
    Settings settings{seed, source == "clock" ? -100.0 : 50.0, 40};
    Bench bench(settings);
    bench.reset();
    bench.loss_allowed = true;
    auto& random = bench.random();
    int resets = 0, first_cycle_frames = 0;
    std::vector<int> first_cycle_indices;
    for (int round = 0; round < 4; round++) {
        send_mixed(bench, 40, false, 12, 20, 46, 1500);

        // Reset while a frame is on the wire
        bench.run_until([&bench] { return bench.top().probe_line_valid; }, 1e9);
        bench.run_for(random_between(random, 1, 3000) * 1000.0);
        if (source == "clock") bench.stop_rx_clock();
        else if (source == "register") bench.reg(true, true, RESET_REQUEST, 0x2);
        else bench.mac_write(PHY_CONTROL, 0x2);
        bool entered = bench.run_until([&bench] { return !bench.top().rx_rst_n; }, 5e6);
        check("reset_entered", entered, source + ": the receive domain did not enter reset");
        resets++;
        bench.run_for(2e6);
        if (source == "clock") bench.start_rx_clock();
        else if (source == "register") bench.reg(true, true, RESET_REQUEST, 0x0);
        else bench.mac_write(PHY_CONTROL, 0x0);

        // Start a frame in the first cycle after the reset ends, which the closed bridge must count, not pass
        bench.line.clear();
        bench.line_frames.clear();
        bool released = bench.run_until([&bench] { return bench.top().rx_rst_n; }, 100e6);
        check("reset_entered", released, source + ": the receive domain never left reset");
        int index = static_cast<int>(bench.frames.size());
        bench.queue_frame(make_frame(random, GOOD, 200, 7, index));
        bench.queue_idle(12);
        first_cycle_frames++;
        first_cycle_indices.push_back(index);
        uint16_t resets_before = bench.discard(RESET);
        bench.run_until([&bench] { return bench.line.empty(); }, 1e9);
        bench.run_for(1e6);
        check("first_cycle_after_reset", bench.discard(RESET) >= resets_before + 1 && bench.top().probe_write_open,
              source + ": frame in the first cycle after the reset not counted, reset count " +
                  std::to_string(bench.discard(RESET)) + " before " + std::to_string(resets_before));
    }
    send_mixed(bench, 40, true, 12, 20, 46, 1500);
    bench.drain();

    // The frames sent into the closed bridge never come out, and the traffic after the last reset arrives in full
    for (int index : first_cycle_indices) {
        bool passed = std::find(bench.delivered_indices.begin(), bench.delivered_indices.end(), index) !=
                      bench.delivered_indices.end();
        check("first_cycle_after_reset", !passed,
              source + ": frame " + std::to_string(index) + " of the first cycle after a reset was passed on");
    }
    check("good_frames", bench.expected_next == bench.expected.size(), source + ": the last frames are missing");
    check_accounting(bench, "reset_" + source);
    check("reset_losses_bounded", bench.lost <= resets * 6 + first_cycle_frames,
          source + ": " + std::to_string(bench.lost) + " good frames lost in " + std::to_string(resets) + " resets");
}

void test_mdio(uint64_t seed)
{
    Settings settings{seed, 0, 30};
    Bench bench(settings);
    bench.reset();
    auto& random = bench.random();

    // Write registers of PHY 1, read them back, and read a PHY that is not there
    for (int n = 0; n < 6; n++) {
        int reg_number = random_between(random, 0, 31);
        uint16_t value = static_cast<uint16_t>(random());
        bench.mdio_command(false, 1, reg_number, value);
        check("mdio_write_read", bench.phy_registers[reg_number] == value,
              "write of " + std::to_string(value) + " to register " + std::to_string(reg_number) + " gave " +
                  std::to_string(bench.phy_registers[reg_number]));
        bench.phy_registers[reg_number] = static_cast<uint16_t>(value ^ 0x5A5A);
        uint32_t status = bench.mdio_command(true, 1, reg_number, 0);
        check("mdio_write_read", (status >> 16) == static_cast<uint16_t>(value ^ 0x5A5A) && !(status & 2),
              "read of register " + std::to_string(reg_number) + " gave status " + std::to_string(status));
    }
    uint32_t status = bench.mdio_command(true, 7, 2, 0);
    check("mdio_no_answer", (status & 2) && (status >> 16) == 0xFFFF,
          "read of an absent PHY gave status " + std::to_string(status) + " without the no-answer flag");
    status = bench.mdio_command(true, 1, 3, 0);
    check("mdio_no_answer", !(status & 2), "no-answer flag stays after an answered read");

    // Refuse a command while one runs, a write to a counter and an offset without a register
    bench.mac_write(MDIO_COMMAND, 1u << 21 | 4u << 16 | 0x1234);
    check("register_map", bench.reg(false, true, MDIO_COMMAND, 1u << 21 | 5u << 16 | 0x4321).error,
          "MDIO_COMMAND write accepted while an access runs");
    bench.run_until([&bench] { return (bench.mac_read(MDIO_STATUS) & 1) == 0; }, 100e6);
    check("register_map", bench.phy_registers[4] == 0x1234 && bench.phy_registers[5] != 0x4321,
          "the refused command changed the running access");
    check("register_map", bench.reg(false, true, RECEIVED, 1).error, "write to RECEIVED accepted");
    check("register_map", bench.reg(false, false, 0x0070).error, "read of an offset without a register accepted");

    // MDC at most 2.5 MHz with both halves at least 160 ns, MDIO steady around every rising edge
    check("mdc_rate", bench.mdc_min_period >= 400000 && bench.mdc_min_high >= 160000 && bench.mdc_min_low >= 160000,
          "MDC period " + std::to_string(bench.mdc_min_period / 1000) + " ns, high " +
              std::to_string(bench.mdc_min_high / 1000) + " ns, low " + std::to_string(bench.mdc_min_low / 1000) +
              " ns");
    check("mdio_timing", bench.mdio_setup_violations == 0 && bench.mdio_conflicts == 0,
          std::to_string(bench.mdio_setup_violations) + " setup or hold violations, " +
              std::to_string(bench.mdio_conflicts) + " cycles with two drivers");
    std::printf("tb_mac_rx: mdio: MDC period %.1f ns (%.3f MHz), high %.1f ns, low %.1f ns\n",
                bench.mdc_min_period / 1000, 1e6 / bench.mdc_min_period, bench.mdc_min_high / 1000,
                bench.mdc_min_low / 1000);

    // PHY reset pin and interrupt pin through PHY_CONTROL and PHY_STATUS
    check("phy_pins", bench.top().phy_reset_n, "PHY reset asserted without a request");
    bench.mac_write(PHY_CONTROL, 0x1);
    check("phy_pins", !bench.top().phy_reset_n, "PHY reset not asserted on request");
    bench.mac_write(PHY_CONTROL, 0x0);
    check("phy_pins", bench.top().phy_reset_n, "PHY reset not released");
    check("phy_pins", bench.mac_read(PHY_STATUS) == 0, "interrupt reported while the pin is high");
    bench.top().phy_int_n = 0;
    bench.run_for(100000);
    check("phy_pins", bench.mac_read(PHY_STATUS) == 1, "interrupt pin low not reported");
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    uint64_t seed = 1;
    std::string only;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        if (arg.rfind("+seed=", 0) == 0) seed = std::stoull(arg.substr(6));
        if (arg.rfind("+test=", 0) == 0) only = arg.substr(6);
        if (arg.rfind("+bad=", 0) == 0) bad_check = arg.substr(5);
    }
    std::printf("tb_mac_rx: seed %llu\n", static_cast<unsigned long long>(seed));
    std::vector<std::pair<std::string, std::function<void()>>> tests = {
        {"mixed", [seed] { test_mixed(seed); }},
        {"line_rate", [seed] { test_line_rate(seed); }},
        {"overflow", [seed] { test_overflow(seed); }},
        {"reset_clock", [seed] { test_resets(seed, "clock"); }},
        {"reset_register", [seed] { test_resets(seed, "register"); }},
        {"reset_link", [seed] { test_resets(seed, "link"); }},
        {"mdio", [seed] { test_mdio(seed); }},
    };
    for (auto& test : tests) {
        if (!only.empty() && test.first != only) continue;
        std::printf("tb_mac_rx: running %s\n", test.first.c_str());
        std::fflush(stdout);
        test.second();
    }

    int failed = 0;
    for (auto& run : check_runs) {
        int failures = check_failures[run.first];
        std::printf("CHECK %s %s (%d of %d)\n", run.first.c_str(), failures ? "FAIL" : "PASS", failures,
                    run.second);
        failed += failures != 0;
    }
    std::printf("%s: %d of %zu checks failed\n", failed ? "FAIL" : "PASS", failed, check_runs.size());
    return failed ? 1 : 0;
}

// SDR SDRAM model with timing checks
#pragma once

#include <cstdint>
#include <string>
#include <vector>

struct SdramTiming {
    unsigned cas_latency = 2;
    unsigned power_up = 20000;  // cycles of NOP with CKE high before the first command
    unsigned rcd = 2;
    unsigned rp = 2;
    unsigned ras = 5;
    unsigned rc = 7;
    unsigned wr = 2;
    unsigned rfc = 7;
    unsigned mrd = 2;
    double refi = 781.25;       // longest gap between two refreshes, in cycles
};

// Pins as the device samples them at one rising CK edge
struct SdramPins {
    bool cke = false;
    bool cs_n = true;
    bool ras_n = true;
    bool cas_n = true;
    bool we_n = true;
    unsigned ba = 0;
    unsigned a = 0;
    unsigned dqm = 3;
    uint16_t dq = 0;
    bool dq_driven = false;     // the controller drives DQ in this cycle
};

class SdramModel {
public:
    static constexpr unsigned BANKS = 4;
    static constexpr unsigned ROWS = 8192;
    static constexpr unsigned COLUMNS = 512;

    explicit SdramModel(const SdramTiming& timing = SdramTiming());

    // Take one edge, and set the column that the device drives on DQ from tAC after it until tOH after the next
    void clock(const SdramPins& pins);
    bool driving() const { return output_valid_; }
    uint16_t output() const { return output_; }

    // The controller was reset alone, so expect the whole initialization again
    void controller_reset();

    bool initialized() const { return init_ == Init::Ready; }
    const std::vector<std::string>& errors() const { return errors_; }
    uint64_t cycle() const { return cycle_; }
    unsigned refreshes() const { return refreshes_; }
    unsigned initializations() const { return initializations_; }

    // Occupancy counted from the end of initialization
    uint64_t busy_cycles() const { return busy_; }
    uint64_t counted_cycles() const { return counted_; }
    void clear_occupancy() { busy_ = 0; counted_ = 0; }

    // A 1 KB page as bytes, byte 2c in DQ[7:0] of column c; page bits 1:0 select the bank
    std::vector<uint8_t> page_bytes(unsigned page) const;

    // Fill a 1 KB page without commands, as page_bytes reads it, for read tests
    void set_page_bytes(unsigned page, const std::vector<uint8_t>& bytes);

private:
    enum class Init { PowerUp, Precharged, Refreshed, Ready };
    enum class Burst { None, Read, Write };

    struct Bank {
        bool active = false;
        unsigned row = 0;
        int64_t activated = -1000000;
        int64_t precharged = -1000000;
        int64_t written = -1000000;
    };

    void error(const std::string& text);
    void command(const SdramPins& pins);
    void check_after(int64_t since, unsigned gap, const char* what);
    void stop_burst();

    SdramTiming timing_;
    std::vector<uint16_t> memory_;
    Bank banks_[BANKS];
    std::vector<std::string> errors_;

    int64_t cycle_ = 0;
    Init init_ = Init::PowerUp;
    int64_t power_start_ = -1;
    unsigned init_refreshes_ = 0;
    int64_t mode_set_ = -1000000;
    int64_t last_refresh_ = -1000000;
    bool refresh_late_ = false;
    unsigned refreshes_ = 0;
    unsigned initializations_ = 0;
    bool restarted_ = false;

    Burst burst_ = Burst::None;
    unsigned burst_bank_ = 0;
    unsigned burst_column_ = 0;
    int64_t burst_start_ = 0;
    int64_t read_stop_ = -1;

    // Read columns on their way out, by the cycle they leave
    struct Pending {
        int64_t cycle;
        uint16_t data;
    };
    std::vector<Pending> pending_;
    unsigned last_dqm_ = 3;  // DQM at the edge before

    bool output_valid_ = false;
    uint16_t output_ = 0;

    uint64_t busy_ = 0;
    uint64_t counted_ = 0;
};

// RGMII PHY transmitter model
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <vector>

#include "bench.h"
#include "rgmii_monitor.h"

namespace tb {

// One frame as the PHY put it on the receive pins
struct PhyRecord {
    uint64_t number = 0;     // order of sending on this uplink, from 0
    uint64_t tag = 0;        // the caller's own label
    size_t bytes = 0;        // destination address to FCS
    uint64_t start_ps = 0;   // rising edge that samples the first preamble nibble
    uint64_t end_ps = 0;     // rising edge that samples RX_DV low again, 0 while on the wire
    bool cut = false;        // RXC stopped inside the frame
};

class RgmiiPhy {
public:
    RgmiiPhy(Bench& bench, unsigned uplink, Clock& rxc);

    // Queue a frame, given from the destination address to the FCS, behind the given idle gap
    void send(const std::vector<uint8_t>& frame, uint64_t tag = 0, unsigned gap_bytes = MIN_GAP_BYTES);

    // Start a frame in the next RXC cycle, ahead of the queue, whatever the gap
    void send_next_cycle(const std::vector<uint8_t>& frame, uint64_t tag = 0);

    // Stop RXC, which cuts the frame on the wire and leaves the pins idle, and start it again
    void stop_clock();
    void start_clock(uint64_t at);

    unsigned uplink() const { return uplink_; }
    bool on_wire() const { return active_; }
    size_t queued() const { return queue_.size(); }
    bool idle() const { return !active_ && queue_.empty(); }
    const std::vector<PhyRecord>& records() const { return records_; }

    // Preamble bytes before the start delimiter, 7 on a standard PHY
    unsigned preamble_bytes = 7;

    std::function<void(const PhyRecord&)> on_start;
    std::function<void(const PhyRecord&)> on_end;

private:
    struct Pending {
        std::vector<uint8_t> wire;
        uint64_t tag = 0;
        unsigned gap_bytes = MIN_GAP_BYTES;
        bool next_cycle = false;
    };

    void after_fall();
    void before_rise();
    void set_pins(uint8_t nibble, uint8_t control);

    Bench& bench_;
    unsigned uplink_;
    Clock& rxc_;
    uint8_t* rxd_;
    uint8_t* rx_ctl_;
    Pending pending_frame(const std::vector<uint8_t>& frame, uint64_t tag) const;

    std::deque<Pending> queue_;
    std::vector<uint8_t> wire_;
    size_t position_ = 0;
    bool active_ = false;
    size_t record_ = 0;
    uint8_t byte_ = 0;
    bool valid_ = false;
    unsigned idle_bytes_ = MIN_GAP_BYTES;
    uint64_t generation_ = 0;
    std::vector<PhyRecord> records_;
};

}  // namespace tb

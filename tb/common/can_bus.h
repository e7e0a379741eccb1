// CAN-FD bus model
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "gwmodel/canfd.h"

namespace tb {

// Event time line in picoseconds, provided by the bench that owns the bus
class CanTimeline {
public:
    virtual ~CanTimeline() = default;
    virtual uint64_t now() const = 0;
    virtual void at(uint64_t time, std::function<void()> action) = 0;
};

// Bit time, sample point and jump width of one phase, in picoseconds at the nominal clock
struct CanPhase {
    double bit_ps = 1e6;
    double sample_point = 0.75;
    double sjw_ps = 250e3;

    double phase2_ps() const { return bit_ps * (1.0 - sample_point); }
};

CanPhase can_phase(double clock_mhz, unsigned prescaler, unsigned tseg1, unsigned tseg2, unsigned sjw);

enum class CanError { none, bit, stuff, form, crc, ack };
const char* can_error_name(CanError error);

enum class CanField { idle, sof, arbitration, control, data, crc, crc_delimiter, ack_slot, ack_delimiter, eof, done };

// Field tracker over sampled bits from SOF, with destuffing, the FD fixed stuff bits and the form checks
class CanFrameReader {
public:
    struct Step {
        CanField field = CanField::idle;
        bool stuff_bit = false;
        CanError error = CanError::none;
        bool switch_to_data = false;     // BRS sampled recessive in an FD frame
        bool switch_to_nominal = false;  // CRC delimiter sampled after a bit rate switch
    };

    Step push(uint8_t bit);
    bool crc_good() const;               // valid once the CRC delimiter is reached
    size_t bits() const { return raw_.size(); }
    const gwmodel::Bits& raw() const { return raw_; }
    CanField field() const { return field_; }
    size_t arbitration_end() const { return arbitration_end_; }  // raw index of the last arbitration bit

private:
    enum class Region { dynamic, classic_tail, fixed, after_crc };

    gwmodel::Bits raw_;
    gwmodel::Bits fields_;
    Region region_ = Region::dynamic;
    int run_value_ = -1;
    unsigned run_length_ = 0;
    bool ide_ = false;
    bool fdf_ = false;
    bool brs_ = false;
    bool rtr_ = false;
    size_t header_end_ = 0;
    size_t data_end_ = 0;
    size_t arbitration_end_ = 0;
    unsigned fixed_total_ = 0;
    unsigned fixed_done_ = 0;
    bool fixed_stuff_due_ = true;
    unsigned tail_index_ = 0;
    CanField field_ = CanField::idle;
};

class CanBus;

// A frame that a node sends, with its own options
struct CanNodeFrame {
    gwmodel::CanFrame frame;
    uint64_t not_before_ps = 0;
    bool one_shot = false;
};

// What one bus participant saw of a frame. A transmitter reports acknowledged at its ACK delimiter, before the
// receivers take the frame at the sixth EOF bit, and sent after the last EOF bit.
struct CanNodeEvent {
    enum Kind { received, acknowledged, sent, lost, failed } kind = received;
    CanError error = CanError::none;
    size_t bit = 0;             // frame bit at which the error or loss was seen
    uint64_t time_ps = 0;
    gwmodel::CanFrame frame;
};

// Controller with its own clock, used for the bus nodes and for the monitor
class CanController {
public:
    CanController(CanBus& bus, int index, double ppm, bool monitor);

    int index() const { return index_; }

    // Behaviour
    bool acknowledge = true;
    bool active = true;  // a node that is not active never drives and ignores the bus
    std::deque<CanNodeFrame> queue;
    std::vector<CanNodeEvent> events;
    std::function<void(const CanNodeEvent&)> on_event;

    // Drive dominant during frame bits [first, first + count) of the next frame that the node does not send
    void inject_dominant(size_t first, unsigned count);

    // Pins of a controller that stands in for the gateway, in the bus model's own checks
    std::function<void(uint8_t)> drive_pin;
    std::function<uint8_t()> sense_pin;

    // Called by the bus
    void start(uint64_t at);
    void falling_edge(uint64_t time);
    uint8_t driven() const { return drive_level_; }

    bool idle() const { return state_ == State::idle; }

private:
    enum class State { integrating, idle, frame, error_flag, error_delimiter, intermission };

    void schedule_sample();
    void schedule_bit_start(double time);
    void bit_start();
    void sample();
    void process(uint8_t bit, uint64_t time);
    void check_pending(uint64_t time);
    void begin_frame(bool transmitting);
    void record(CanNodeEvent::Kind kind, CanError error, size_t bit, uint64_t time);
    void raise_error(CanError error, size_t bit, uint64_t time);
    void set_drive(uint8_t level);
    const CanPhase& phase() const;
    double scale() const { return 1.0 + ppm_ * 1e-6; }

    CanBus& bus_;
    int index_;
    double ppm_;
    bool monitor_;

    State state_ = State::integrating;
    unsigned count_ = 0;                // recessive bits, flag bits or delimiter bits, by state
    bool data_phase_ = false;
    double bit_start_ps_ = 0;
    double bit_length_ps_ = 0;          // length of the bit in progress
    double next_start_ps_ = 0;
    bool start_pending_ = false;
    bool bit_resynced_ = false;
    uint64_t sample_generation_ = 0;
    uint64_t start_generation_ = 0;
    uint8_t drive_level_ = 1;
    uint8_t drive_next_ = 1;

    // Frame in progress
    CanFrameReader reader_;
    bool transmitting_ = false;
    bool ack_next_ = false;
    bool crc_error_pending_ = false;
    gwmodel::CanEncoded sending_;
    size_t tx_arbitration_end_ = 0;
    size_t inject_first_ = 0;
    unsigned inject_count_ = 0;
    bool inject_armed_ = false;
    bool inject_this_frame_ = false;

    friend class CanBus;
};

// A frame on the bus as the monitor saw it, with the gateway's own bits
struct CanBusFrame {
    uint64_t start_ps = 0;
    gwmodel::Bits bus_bits;              // sampled bus, from SOF
    gwmodel::Bits gateway_bits;          // gateway TXD at the same sample points, shifted by the TXD delay
    std::vector<uint64_t> bit_start_ps;  // bus bit starts as the monitor placed them, frame bits and error bits
    bool gateway_transmitter = false;    // the gateway drove part of the arbitration field
    bool gateway_lost = false;           // and lost it to a node
    bool completed = false;              // EOF reached without an error
    CanError error = CanError::none;     // first error that the monitor saw
    size_t error_bit = 0;
    size_t arbitration_end = 0;
    size_t ack_slot = 0;                 // 0 when not reached
    gwmodel::CanDecoded decoded;         // of the bus bits, once complete
};

struct CanBusSetup {
    CanPhase nominal;
    CanPhase data{200e3, 0.75, 50e3};
    uint64_t loop_delay_ps = 150000;     // gateway TXD to its RXD
    uint64_t tx_delay_ps = 0;            // the part before the bus, half the loop delay when 0
};

// One CAN channel: nodes, the gateway's pins through the transceiver, and the monitor
class CanBus {
public:
    CanBus(CanTimeline& timeline, const std::string& name, const CanBusSetup& setup);

    const std::string& name() const { return name_; }
    const CanBusSetup& setup() const { return setup_; }
    uint64_t tx_delay() const { return tx_delay_; }
    uint64_t rx_delay() const { return rx_delay_; }

    CanController& add_node(double ppm);
    CanController& node(size_t index) { return *nodes_.at(index); }
    size_t node_count() const { return nodes_.size(); }
    void start(uint64_t at);

    // Gateway pins: report TXD after every evaluation, and RXD reaches the pin through set_rxd
    void gateway_txd(uint8_t level);
    std::function<void(uint8_t)> set_rxd;
    uint8_t rxd() const { return rxd_level_; }

    // Force what the gateway sees on RXD during frame bit index of the next frame to reach it (bus bit start plus
    // the RXD delay, for the length of that bit)
    void force_gateway_view(size_t bit, uint8_t level);
    void clear_forced() { force_pending_.clear(); }

    // Drive the bus dominant from one time to another, whatever the nodes and the gateway send
    void hold_dominant(uint64_t from, uint64_t to);

    // Frames the monitor has closed, oldest first
    std::function<void(const CanBusFrame&)> on_frame;
    std::vector<CanBusFrame> frames;

    uint8_t bus_level() const { return bus_level_; }
    bool idle() const { return monitor_->idle(); }

    // Gateway TXD history
    uint8_t gateway_level_at(uint64_t time) const;
    uint64_t gateway_fall_after(uint64_t time) const;   // first dominant edge of TXD after time, or UINT64_MAX
    uint64_t gateway_rise_after(uint64_t time) const;
    bool gateway_dominant_between(uint64_t from, uint64_t to) const;
    const std::vector<std::pair<uint64_t, uint8_t>>& gateway_changes() const { return gateway_changes_; }

    CanTimeline& timeline() { return timeline_; }

private:
    void update_bus();
    void apply_gateway_contribution(uint8_t level);
    void update_rxd();
    void monitor_bit_start(size_t frame_bit, uint64_t start, double length, bool in_frame);
    void monitor_bit(uint64_t sample_time, uint8_t bus_bit);
    void monitor_frame_start(uint64_t start);
    void monitor_error(CanError error, size_t bit);
    void monitor_complete();
    void monitor_frame_end();

    CanTimeline& timeline_;
    std::string name_;
    CanBusSetup setup_;
    uint64_t tx_delay_;
    uint64_t rx_delay_;
    std::vector<std::unique_ptr<CanController>> nodes_;
    std::unique_ptr<CanController> monitor_;

    uint8_t gateway_pin_ = 1;
    uint8_t gateway_on_bus_ = 1;
    uint8_t bus_level_ = 1;
    uint8_t rxd_bus_ = 1;
    uint8_t rxd_level_ = 1;
    int forced_level_ = -1;
    unsigned holds_ = 0;
    std::vector<std::pair<size_t, uint8_t>> force_pending_;
    std::vector<std::pair<uint64_t, uint8_t>> gateway_changes_;
    std::vector<std::pair<uint64_t, uint8_t>> bus_changes_;

    bool frame_open_ = false;
    CanBusFrame frame_;

    friend class CanController;
};

// Compare the gateway's bits of a frame with can_encode of the expected frame. A completed frame must match from
// SOF to the last EOF bit, and a lost one up to the bit at which it lost, with recessive after it outside the ACK
// slot. The SOF may be recessive when a node's SOF came first, since the gateway then joins at the first ID bit.
// Returns an empty text on a match.
// With last_bit given, only bits 0 to last_bit are compared, for an attempt that ended in an error.
std::string can_compare_gateway(const CanBusFrame& frame, const gwmodel::CanFrame& expected,
                                size_t last_bit = SIZE_MAX);

// Timing of the gateway's error flag after an error seen at frame bit error_bit. The flag must start at the next
// bit boundary as the gateway sees it (receiver: bus plus the RXD delay, transmitter: bus less the TXD delay) and
// last six nominal bits. The errored bit must be a nominal-rate bit.
struct CanFlagTiming {
    uint64_t expected_ps = 0;
    int64_t start_error_ps = 0;  // start of the dominant flag against the expected boundary
    int64_t end_error_ps = 0;    // its end against six bits later
    bool start_seen = false;     // false when TXD was already dominant in the errored bit
    bool dominant = false;       // TXD dominant in the middle of every flag bit
    std::string text;
};
CanFlagTiming can_gateway_flag(const CanBus& bus, const CanBusFrame& frame, size_t error_bit, bool transmitting);

// Position of every TXD edge of a frame that the gateway started, from its SOF to the ACK slot, against the bit
// grid of its own clock (gateway_scale is 1 plus its ppm offset): nominal bits, the BRS bit that ends with the data
// phase segment 2, data bits, and the CRC delimiter that ends with the nominal one. A transmitter hard-synchronizes
// on its own SOF as RXD shows it, so the SOF bit is longer by up to the loop delay and the grid is anchored at the
// first edge after SOF. Frames whose SOF came from a node are skipped, since the gateway then follows the node.
struct CanEdgeTiming {
    bool checked = false;
    size_t edges = 0;
    double sof_stretch_ps = 0;  // SOF bit longer than nominal by this much
    double worst_ps = 0;        // largest distance of a later edge from its boundary
    size_t worst_bit = 0;
    std::string text;
};
CanEdgeTiming can_gateway_edges(const CanBus& bus, const CanBusFrame& frame, const gwmodel::CanFrame& expected,
                                double gateway_scale);

}  // namespace tb

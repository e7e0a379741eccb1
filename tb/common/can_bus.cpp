// CAN-FD bus model

#include "can_bus.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <limits>

namespace tb {

namespace {

constexpr double NO_LIMIT = std::numeric_limits<double>::infinity();

uint64_t rounded(double time)
{
    return static_cast<uint64_t>(std::llround(time));
}

}  // namespace

CanPhase can_phase(double clock_mhz, unsigned prescaler, unsigned tseg1, unsigned tseg2, unsigned sjw)
{
    double quantum_ps = 1e6 / clock_mhz * prescaler;
    unsigned quanta = 1 + tseg1 + tseg2;
    CanPhase phase;
    phase.bit_ps = quantum_ps * quanta;
    phase.sample_point = static_cast<double>(1 + tseg1) / quanta;
    phase.sjw_ps = quantum_ps * sjw;
    return phase;
}

const char* can_error_name(CanError error)
{
    switch (error) {
    case CanError::none: return "none";
    case CanError::bit: return "bit";
    case CanError::stuff: return "stuff";
    case CanError::form: return "form";
    case CanError::crc: return "CRC";
    case CanError::ack: return "ACK";
    }
    return "?";
}

// Field tracker

CanFrameReader::Step CanFrameReader::push(uint8_t bit)
{
    Step step;
    uint8_t previous = raw_.empty() ? 1 : raw_.back();
    raw_.push_back(bit);

    switch (region_) {
    case Region::dynamic: {
        // Take a stuff bit after five equal bits
        if (run_length_ == 5) {
            step.stuff_bit = true;
            if (bit == run_value_) step.error = CanError::stuff;
            run_value_ = bit;
            run_length_ = 1;
            step.field = field_;
            return step;
        }
        if (bit == run_value_) {
            run_length_++;
        } else {
            run_value_ = bit;
            run_length_ = 1;
        }
        fields_.push_back(bit);
        size_t i = fields_.size() - 1;

        // Place the bit in its field
        if (i == 0) {
            field_ = CanField::sof;
        } else if (i <= 12) {
            field_ = CanField::arbitration;
            if (i == 12) {
                rtr_ = bit;
                arbitration_end_ = raw_.size() - 1;
            }
        } else if (i == 13) {
            ide_ = bit;
            field_ = ide_ ? CanField::arbitration : CanField::control;
        } else if (ide_ && i <= 32) {
            field_ = CanField::arbitration;
            if (i == 32) {
                rtr_ = bit;
                arbitration_end_ = raw_.size() - 1;
            }
        } else if (header_end_ == 0 || i < header_end_) {
            field_ = CanField::control;
        } else if (i < data_end_) {
            field_ = CanField::data;
        } else {
            field_ = CanField::crc;
        }

        // Decode the control field
        size_t fdf_index = ide_ ? 33 : 14;
        if (i == fdf_index) {
            fdf_ = bit;
            if (fdf_) rtr_ = false;
            header_end_ = fdf_ ? (ide_ ? 41 : 22) : (ide_ ? 39 : 19);
        }
        if (fdf_ && i == fdf_index + 2) {
            brs_ = bit;
            step.switch_to_data = brs_;
        }
        if (header_end_ && i == header_end_ - 1) {
            unsigned dlc = static_cast<unsigned>(gwmodel::read_bits(fields_, header_end_ - 4, 4));
            unsigned length = rtr_ ? 0 : gwmodel::can_dlc_to_length(dlc, fdf_);
            data_end_ = header_end_ + 8 * length;
            if (fdf_) fixed_total_ = 4 + (length > 16 ? 21 : 17);
        }

        // Leave dynamic stuffing after the data field (FD) or the CRC (classic)
        size_t n = fields_.size();
        if (header_end_ && n >= header_end_ && data_end_) {
            if (fdf_ && n == data_end_) {
                region_ = Region::fixed;
                fixed_done_ = 0;
                fixed_stuff_due_ = true;
            } else if (!fdf_ && n == data_end_ + 15) {
                region_ = run_length_ == 5 ? Region::classic_tail : Region::after_crc;
                tail_index_ = 0;
            }
        }
        step.field = field_;
        return step;
    }

    case Region::classic_tail:
        step.stuff_bit = true;
        if (bit == run_value_) step.error = CanError::stuff;
        region_ = Region::after_crc;
        step.field = field_ = CanField::crc;
        return step;

    case Region::fixed:
        // A fixed stuff bit with the value of its predecessor is a form error in ISO 11898-1 (2015)
        step.field = field_ = CanField::crc;
        if (fixed_stuff_due_) {
            step.stuff_bit = true;
            if (bit == previous) step.error = CanError::form;
            fixed_stuff_due_ = false;
            return step;
        }
        fixed_done_++;
        if (fixed_done_ % 4 == 0) fixed_stuff_due_ = true;
        if (fixed_done_ == fixed_total_) {
            region_ = Region::after_crc;
            tail_index_ = 0;
        }
        return step;

    case Region::after_crc:
        break;
    }

    // Check the fixed-form fields after the CRC
    unsigned index = tail_index_++;
    if (index == 0) {
        step.field = CanField::crc_delimiter;
        if (!bit) step.error = CanError::form;
        step.switch_to_nominal = fdf_ && brs_;
    } else if (index == 1) {
        step.field = CanField::ack_slot;
    } else if (index == 2) {
        step.field = CanField::ack_delimiter;
        if (!bit) step.error = CanError::form;
    } else {
        step.field = CanField::eof;
        // A dominant last EOF bit is an overload condition for a receiver, not an error
        if (!bit && index < 9) step.error = CanError::form;
    }
    field_ = index >= 9 ? CanField::done : step.field;
    return step;
}

bool CanFrameReader::crc_good() const
{
    gwmodel::Bits bits(raw_.begin(), raw_.end() - (field_ == CanField::crc_delimiter ? 1 : 0));
    bits.insert(bits.end(), 10, 1);
    gwmodel::CanDecoded decoded = gwmodel::can_decode(bits, 0);
    return decoded.crc_ok && decoded.stuff_count_ok && !decoded.stuff_error;
}

// Bus controller

CanController::CanController(CanBus& bus, int index, double ppm, bool monitor)
    : bus_(bus), index_(index), ppm_(ppm), monitor_(monitor)
{
    if (monitor_) acknowledge = false;
}

const CanPhase& CanController::phase() const
{
    return data_phase_ ? bus_.setup_.data : bus_.setup_.nominal;
}

void CanController::inject_dominant(size_t first, unsigned count)
{
    inject_first_ = first;
    inject_count_ = count;
    inject_armed_ = count > 0;
}

void CanController::start(uint64_t at)
{
    state_ = State::integrating;
    count_ = 0;
    schedule_bit_start(static_cast<double>(at));
}

void CanController::schedule_bit_start(double time)
{
    uint64_t generation = ++start_generation_;
    bit_start_ps_ = time;
    bus_.timeline_.at(rounded(time), [this, generation] {
        if (generation == start_generation_) bit_start();
    });
}

void CanController::schedule_sample()
{
    uint64_t generation = ++sample_generation_;
    double time = bit_start_ps_ + bit_length_ps_ * phase().sample_point;
    bus_.timeline_.at(rounded(time), [this, generation] {
        if (generation == sample_generation_) sample();
    });
}

void CanController::set_drive(uint8_t level)
{
    if (monitor_ || !active) level = 1;
    if (level == drive_level_) return;
    drive_level_ = level;
    if (drive_pin)
        drive_pin(level);
    else
        bus_.update_bus();
}

void CanController::bit_start()
{
    bit_length_ps_ = phase().bit_ps * scale();

    // Start a pending frame with its SOF
    uint8_t level = drive_next_;
    if (start_pending_) {
        start_pending_ = false;
        if (state_ == State::idle) {
            begin_frame(true);
            level = 0;
        }
    }

    // Drive the injected dominant bits of a received frame
    if (state_ == State::frame && inject_this_frame_) {
        size_t bit = reader_.bits();
        if (bit >= inject_first_ && bit < inject_first_ + inject_count_) level = 0;
    }
    if (monitor_) bus_.monitor_bit_start(reader_.bits(), rounded(bit_start_ps_), bit_length_ps_, state_ != State::idle);

    set_drive(level);
    schedule_sample();
}

void CanController::falling_edge(uint64_t time)
{
    if (!monitor_ && !active) return;
    double edge = static_cast<double>(time);

    // Take the edge as a start of frame when the bus may carry one
    bool sof_allowed = state_ == State::idle || (state_ == State::intermission && count_ == 2);
    if (sof_allowed) {
        bool own = drive_level_ == 0;
        bool join = !own && !queue.empty() && queue.front().not_before_ps <= time;
        if (monitor_) bus_.monitor_frame_end();
        start_pending_ = false;
        sample_generation_++;
        start_generation_++;
        bit_start_ps_ = edge;
        bit_length_ps_ = phase().bit_ps * scale();
        begin_frame(own || join);
        if (monitor_) bus_.monitor_bit_start(0, time, bit_length_ps_, true);
        bit_resynced_ = true;
        schedule_sample();
        return;
    }
    if (state_ == State::integrating || state_ == State::idle) return;

    // Resynchronize on edges of other nodes, at most once between two sample points
    if (drive_level_ == 0 || bit_resynced_) return;
    double sjw = monitor_ ? NO_LIMIT : phase().sjw_ps * scale();
    double phase_error = edge - bit_start_ps_;
    double sample_offset = bit_length_ps_ * phase().sample_point;
    if (phase_error < 0) return;
    bit_resynced_ = true;
    if (phase_error < sample_offset) {
        bit_start_ps_ += std::min(phase_error, sjw);
        if (monitor_ && bus_.frame_open_ && !bus_.frame_.bit_start_ps.empty())
            bus_.frame_.bit_start_ps.back() = rounded(bit_start_ps_);
        schedule_sample();
    } else {
        double early = bit_length_ps_ - phase_error;
        schedule_bit_start(bit_start_ps_ + bit_length_ps_ - std::min(early, sjw));
    }
}

void CanController::sample()
{
    uint8_t bit = sense_pin ? sense_pin() : bus_.bus_level_;
    uint64_t time = bus_.timeline_.now();
    bit_resynced_ = false;
    if (monitor_ && state_ != State::idle && state_ != State::integrating) bus_.monitor_bit(time, bit);
    next_start_ps_ = bit_start_ps_ + bit_length_ps_;
    process(bit, time);
    schedule_bit_start(next_start_ps_);
}

void CanController::check_pending(uint64_t time)
{
    if (!monitor_ && active && !queue.empty() && queue.front().not_before_ps <= time) start_pending_ = true;
}

void CanController::begin_frame(bool transmitting)
{
    reader_ = CanFrameReader();
    state_ = State::frame;
    transmitting_ = transmitting;
    ack_next_ = false;
    crc_error_pending_ = false;
    inject_this_frame_ = inject_armed_ && !transmitting;
    if (inject_this_frame_) inject_armed_ = false;
    if (transmitting_) {
        sending_ = gwmodel::can_encode(queue.front().frame);
        CanFrameReader own;
        for (uint8_t b : sending_.bits) {
            own.push(b);
            if (own.arbitration_end()) break;
        }
        tx_arbitration_end_ = own.arbitration_end();
    }
    if (monitor_) bus_.monitor_frame_start(rounded(bit_start_ps_));
}

void CanController::record(CanNodeEvent::Kind kind, CanError error, size_t bit, uint64_t time)
{
    CanNodeEvent event;
    event.kind = kind;
    event.error = error;
    event.bit = bit;
    event.time_ps = time;
    if (kind == CanNodeEvent::received) {
        gwmodel::Bits bits = reader_.raw();
        event.frame = gwmodel::can_decode(bits, 0).frame;
    } else if (!queue.empty() && (kind == CanNodeEvent::sent || kind == CanNodeEvent::acknowledged || transmitting_)) {
        event.frame = queue.front().frame;
    }
    events.push_back(event);
    if (on_event) on_event(event);
}

void CanController::raise_error(CanError error, size_t bit, uint64_t time)
{
    bool was_transmitting = transmitting_;
    record(CanNodeEvent::failed, error, bit, time);
    if (was_transmitting && !queue.empty() && queue.front().one_shot) queue.pop_front();
    transmitting_ = false;
    state_ = State::error_flag;
    count_ = 0;
    drive_next_ = 0;
    if (monitor_) bus_.monitor_error(error, bit);

    // Send the flag at the nominal rate, from the end of the present phase segment 2
    if (data_phase_) {
        data_phase_ = false;
        next_start_ps_ = static_cast<double>(time) + bus_.setup_.nominal.phase2_ps() * scale();
    }
}

void CanController::process(uint8_t bit, uint64_t time)
{
    switch (state_) {
    case State::integrating:
        count_ = bit ? count_ + 1 : 0;
        if (count_ >= 11) {
            state_ = State::idle;
            check_pending(time);
        }
        drive_next_ = 1;
        return;

    case State::idle:
        drive_next_ = 1;
        check_pending(time);
        return;

    case State::error_flag:
        count_++;
        drive_next_ = count_ < 6 ? 0 : 1;
        if (count_ == 6) {
            state_ = State::error_delimiter;
            count_ = 0;
        }
        return;

    case State::error_delimiter:
        // Wait for recessive, then seven more recessive bits
        count_ = bit ? count_ + 1 : 0;
        drive_next_ = 1;
        if (count_ == 8) {
            state_ = State::intermission;
            count_ = 0;
        }
        return;

    case State::intermission:
        drive_next_ = 1;
        if (bit) count_++;
        if (count_ == 3) {
            state_ = State::idle;
            if (monitor_) bus_.monitor_frame_end();
            check_pending(time);
        }
        return;

    case State::frame:
        break;
    }

    size_t frame_bit = reader_.bits();
    uint8_t sent = transmitting_ && frame_bit < sending_.bits.size() ? sending_.bits[frame_bit] : 1;
    CanFrameReader::Step step = reader_.push(bit);
    if (monitor_ && bus_.frame_open_) {
        if (step.field == CanField::ack_slot) bus_.frame_.ack_slot = frame_bit;
        if (reader_.arbitration_end()) bus_.frame_.arbitration_end = reader_.arbitration_end();
    }

    // Compare what was sent with what the bus carries
    if (transmitting_ && bit != sent) {
        if (sent && frame_bit <= tx_arbitration_end_) {
            record(CanNodeEvent::lost, CanError::none, frame_bit, time);
            transmitting_ = false;
        } else if (!(step.field == CanField::ack_slot && sent)) {
            raise_error(CanError::bit, frame_bit, time);
            return;
        }
    } else if (transmitting_ && step.field == CanField::ack_slot && bit) {
        raise_error(CanError::ack, frame_bit, time);
        return;
    }
    if (step.error != CanError::none && !(inject_this_frame_ && frame_bit >= inject_first_ &&
                                          frame_bit < inject_first_ + inject_count_ + 6)) {
        raise_error(step.error, frame_bit, time);
        return;
    }

    // Switch the bit rate at the sample points of BRS and of the CRC delimiter
    if (step.switch_to_data) {
        data_phase_ = true;
        next_start_ps_ = static_cast<double>(time) + bus_.setup_.data.phase2_ps() * scale();
    }
    if (step.switch_to_nominal) {
        data_phase_ = false;
        next_start_ps_ = static_cast<double>(time) + bus_.setup_.nominal.phase2_ps() * scale();
    }

    // Decide on the acknowledge at the CRC delimiter, and flag a CRC error after the ACK delimiter
    if (step.field == CanField::crc_delimiter && !transmitting_) {
        if (reader_.crc_good())
            ack_next_ = acknowledge && !monitor_;
        else
            crc_error_pending_ = true;
    }
    if (step.field == CanField::ack_delimiter && crc_error_pending_ && !transmitting_) {
        raise_error(CanError::crc, frame_bit, time);
        return;
    }
    if (step.field == CanField::ack_delimiter && transmitting_) record(CanNodeEvent::acknowledged, CanError::none, frame_bit, time);

    // End the frame after the last EOF bit
    if (reader_.field() == CanField::done) {
        if (transmitting_) {
            record(CanNodeEvent::sent, CanError::none, frame_bit, time);
            queue.pop_front();
        } else if (!monitor_) {
            record(CanNodeEvent::received, CanError::none, frame_bit, time);
        }
        if (monitor_) bus_.monitor_complete();
        transmitting_ = false;
        state_ = State::intermission;
        count_ = 0;
        drive_next_ = 1;
        return;
    }

    // Choose the next bit to drive
    if (transmitting_) {
        drive_next_ = frame_bit + 1 < sending_.bits.size() ? sending_.bits[frame_bit + 1] : 1;
    } else {
        drive_next_ = step.field == CanField::crc_delimiter && ack_next_ ? 0 : 1;
    }
}

// Bus

CanBus::CanBus(CanTimeline& timeline, const std::string& name, const CanBusSetup& setup)
    : timeline_(timeline), name_(name), setup_(setup)
{
    tx_delay_ = setup_.tx_delay_ps ? setup_.tx_delay_ps : setup_.loop_delay_ps / 2;
    rx_delay_ = setup_.loop_delay_ps - tx_delay_;
    monitor_ = std::make_unique<CanController>(*this, -1, 0.0, true);
    gateway_changes_.push_back({0, 1});
    bus_changes_.push_back({0, 1});
}

CanController& CanBus::add_node(double ppm)
{
    nodes_.push_back(std::make_unique<CanController>(*this, static_cast<int>(nodes_.size()), ppm, false));
    return *nodes_.back();
}

void CanBus::start(uint64_t at)
{
    monitor_->start(at);
    for (auto& node : nodes_) node->start(at);
}

void CanBus::gateway_txd(uint8_t level)
{
    level = level ? 1 : 0;
    if (level == gateway_pin_) return;
    gateway_pin_ = level;
    uint64_t now = timeline_.now();
    gateway_changes_.push_back({now, level});
    timeline_.at(now + tx_delay_, [this, level] {
        gateway_on_bus_ = level;
        update_bus();
    });
}

void CanBus::update_bus()
{
    uint8_t level = gateway_on_bus_ && holds_ == 0;
    for (auto& node : nodes_) level &= node->driven();
    if (level == bus_level_) return;
    bus_level_ = level;
    uint64_t now = timeline_.now();
    bus_changes_.push_back({now, level});
    timeline_.at(now + rx_delay_, [this, level] {
        rxd_bus_ = level;
        update_rxd();
    });
    if (!level) {
        monitor_->falling_edge(now);
        for (auto& node : nodes_) node->falling_edge(now);
    }
}

void CanBus::update_rxd()
{
    uint8_t level = forced_level_ >= 0 ? static_cast<uint8_t>(forced_level_) : rxd_bus_;
    if (level == rxd_level_) return;
    rxd_level_ = level;
    if (set_rxd) set_rxd(level);
}

void CanBus::hold_dominant(uint64_t from, uint64_t to)
{
    timeline_.at(from, [this] {
        holds_++;
        update_bus();
    });
    timeline_.at(to, [this] {
        holds_--;
        update_bus();
    });
}

void CanBus::force_gateway_view(size_t bit, uint8_t level)
{
    force_pending_.push_back({bit, level});
}

void CanBus::monitor_bit_start(size_t frame_bit, uint64_t start, double length, bool in_frame)
{
    if (!in_frame || !frame_open_) return;
    if (frame_.bit_start_ps.size() <= frame_.bus_bits.size()) frame_.bit_start_ps.push_back(start);

    // Apply a forced view to this bit as the gateway sees it
    if (frame_.error != CanError::none || frame_.bus_bits.size() != frame_bit) return;
    for (auto it = force_pending_.begin(); it != force_pending_.end(); ++it) {
        if (it->first != frame_bit) continue;
        uint8_t level = it->second;
        force_pending_.erase(it);
        uint64_t from = start + rx_delay_;
        uint64_t to = from + static_cast<uint64_t>(length);
        timeline_.at(from, [this, level] {
            forced_level_ = level;
            update_rxd();
        });
        timeline_.at(to, [this] {
            forced_level_ = -1;
            update_rxd();
        });
        break;
    }
}

void CanBus::monitor_bit(uint64_t sample_time, uint8_t bus_bit)
{
    if (!frame_open_) return;
    if (frame_.bit_start_ps.size() <= frame_.bus_bits.size()) frame_.bit_start_ps.push_back(sample_time);
    frame_.bus_bits.push_back(bus_bit);
    frame_.gateway_bits.push_back(gateway_level_at(sample_time - tx_delay_));
}

void CanBus::monitor_frame_start(uint64_t start)
{
    frame_ = CanBusFrame();
    frame_.start_ps = start;
    frame_open_ = true;
}

void CanBus::monitor_error(CanError error, size_t bit)
{
    if (frame_open_ && frame_.error == CanError::none && !frame_.completed) {
        frame_.error = error;
        frame_.error_bit = bit;
    }
}

void CanBus::monitor_complete()
{
    if (!frame_open_) return;
    frame_.completed = true;
    frame_.decoded = gwmodel::can_decode(frame_.bus_bits, 0);
}

void CanBus::monitor_frame_end()
{
    if (!frame_open_) return;
    frame_open_ = false;
    size_t last = std::min(frame_.arbitration_end ? frame_.arbitration_end : 12, frame_.gateway_bits.size());
    for (size_t i = 0; i <= last && i < frame_.gateway_bits.size(); ++i) {
        if (!frame_.gateway_bits[i]) frame_.gateway_transmitter = true;
        if (i > 0 && frame_.gateway_bits[i] && !frame_.bus_bits[i] && frame_.gateway_transmitter)
            frame_.gateway_lost = true;
    }
    frames.push_back(frame_);
    if (on_frame) on_frame(frames.back());
}

uint8_t CanBus::gateway_level_at(uint64_t time) const
{
    auto after = std::upper_bound(gateway_changes_.begin(), gateway_changes_.end(), std::make_pair(time, uint8_t{255}));
    if (after == gateway_changes_.begin()) return 1;
    return std::prev(after)->second;
}

namespace {

// First change to a level after a time, in a time-ordered list of changes
uint64_t change_after(const std::vector<std::pair<uint64_t, uint8_t>>& changes, uint64_t time, uint8_t level)
{
    auto it = std::upper_bound(changes.begin(), changes.end(), std::make_pair(time, uint8_t{255}));
    for (; it != changes.end(); ++it)
        if (it->second == level) return it->first;
    return UINT64_MAX;
}

}  // namespace

uint64_t CanBus::gateway_fall_after(uint64_t time) const
{
    return change_after(gateway_changes_, time, 0);
}

uint64_t CanBus::gateway_rise_after(uint64_t time) const
{
    return change_after(gateway_changes_, time, 1);
}

bool CanBus::gateway_dominant_between(uint64_t from, uint64_t to) const
{
    if (gateway_level_at(from) == 0) return true;
    uint64_t fall = gateway_fall_after(from);
    return fall < to;
}


// Checks

std::string can_compare_gateway(const CanBusFrame& frame, const gwmodel::CanFrame& expected, size_t last_bit)
{
    gwmodel::CanEncoded encoded = gwmodel::can_encode(expected);
    const gwmodel::Bits& want = encoded.bits;
    const gwmodel::Bits& got = frame.gateway_bits;
    auto bits_text = [](const gwmodel::Bits& bits, size_t from, size_t to) {
        std::string text;
        for (size_t i = from; i < to && i < bits.size(); ++i) text += bits[i] ? '1' : '0';
        return text;
    };
    auto mismatch = [&](size_t i, const std::string& what) {
        size_t from = i > 8 ? i - 8 : 0;
        return what + " at frame bit " + std::to_string(i) + " of " + std::to_string(want.size()) + " (gateway " +
               bits_text(got, from, i + 8) + ", expected " + bits_text(want, from, i + 8) + " from bit " +
               std::to_string(from) + ")";
    };

    // Find where the gateway lost arbitration, if it did
    size_t lost_at = SIZE_MAX;
    for (size_t i = 1; i < frame.bus_bits.size() && i < want.size() && i <= frame.arbitration_end; ++i) {
        if (want[i] && !frame.bus_bits[i] && got[i]) {
            bool prefix = true;
            for (size_t j = 1; j < i; ++j) prefix = prefix && got[j] == want[j];
            if (prefix) lost_at = i;
            break;
        }
    }

    if (lost_at != SIZE_MAX) {
        for (size_t i = 1; i <= lost_at; ++i)
            if (got[i] != want[i]) return mismatch(i, "arbitration bits differ");
        for (size_t i = lost_at + 1; i < got.size(); ++i)
            if (!got[i] && i != frame.ack_slot) return mismatch(i, "dominant after the lost arbitration");
        return "";
    }
    size_t length = last_bit == SIZE_MAX ? want.size() : std::min(last_bit + 1, want.size());
    if (got.size() < length) return mismatch(got.size(), "frame ends early");
    if (!(got[0] == want[0] || (!frame.bus_bits.empty() && !frame.bus_bits[0])))
        return mismatch(0, "no SOF");
    for (size_t i = 1; i < length; ++i)
        if (got[i] != want[i]) return mismatch(i, "bits differ");
    return "";
}

CanFlagTiming can_gateway_flag(const CanBus& bus, const CanBusFrame& frame, size_t error_bit, bool transmitting)
{
    CanFlagTiming timing;
    if (error_bit >= frame.bit_start_ps.size()) {
        timing.text = "frame bit " + std::to_string(error_bit) + " was not seen";
        return timing;
    }

    // Take the boundary from the start of the errored bit, since the flag itself resynchronizes the monitor
    double bit = bus.setup().nominal.bit_ps;
    uint64_t boundary = frame.bit_start_ps[error_bit] + static_cast<uint64_t>(bit);
    timing.expected_ps = transmitting ? boundary - bus.tx_delay() : boundary + bus.rx_delay();

    // Measure the dominant stretch of TXD around the expected start
    uint64_t probe = timing.expected_ps + static_cast<uint64_t>(bit / 2);
    timing.dominant = true;
    for (int i = 0; i < 6; ++i)
        timing.dominant = timing.dominant && bus.gateway_level_at(probe + static_cast<uint64_t>(i * bit)) == 0;
    uint64_t search = timing.expected_ps - static_cast<uint64_t>(bit / 2);
    uint64_t end = bus.gateway_rise_after(probe);
    timing.end_error_ps = static_cast<int64_t>(end) - static_cast<int64_t>(timing.expected_ps + 6 * bit);
    timing.start_seen = bus.gateway_level_at(search) == 1;
    if (timing.start_seen) {
        uint64_t start = bus.gateway_fall_after(search);
        timing.start_error_ps = static_cast<int64_t>(start) - static_cast<int64_t>(timing.expected_ps);
    } else {
        timing.start_error_ps = timing.end_error_ps;
    }
    char text[200];
    std::snprintf(text, sizeof text, "flag after frame bit %zu: start %+.1f ns%s, end %+.1f ns from the expected bit, %s",
                  error_bit, timing.start_error_ps / 1e3, timing.start_seen ? "" : " (taken from the end)",
                  timing.end_error_ps / 1e3, timing.dominant ? "six dominant bits" : "not six dominant bits");
    timing.text = text;
    return timing;
}

CanEdgeTiming can_gateway_edges(const CanBus& bus, const CanBusFrame& frame, const gwmodel::CanFrame& expected,
                                double gateway_scale)
{
    CanEdgeTiming timing;
    gwmodel::CanEncoded encoded = gwmodel::can_encode(expected);
    const CanPhase& nominal = bus.setup().nominal;
    const CanPhase& data = bus.setup().data;

    // Find the gateway's own SOF edge
    uint64_t margin = 50 * 1000;
    uint64_t from = frame.start_ps > bus.tx_delay() + margin ? frame.start_ps - bus.tx_delay() - margin : 0;
    uint64_t sof = bus.gateway_fall_after(from);
    if (sof == UINT64_MAX || std::llabs(static_cast<long long>(sof + bus.tx_delay()) -
                                        static_cast<long long>(frame.start_ps)) > 20 * 1000) {
        timing.text = "SOF not from the gateway";
        return timing;
    }

    // Lay out the bit boundaries up to the ACK slot
    size_t ack = encoded.crc_delimiter + 1;
    std::vector<double> boundary(ack + 1, 0.0);
    for (size_t k = 0; k < ack; ++k) {
        double length = nominal.bit_ps;
        bool switched = encoded.data_phase_begin > 0;
        if (switched && k + 1 == encoded.data_phase_begin)
            length = nominal.bit_ps * nominal.sample_point + data.phase2_ps();
        else if (switched && k >= encoded.data_phase_begin && k < encoded.data_phase_end)
            length = data.bit_ps;
        else if (switched && k == encoded.data_phase_end)
            length = data.bit_ps * data.sample_point + nominal.phase2_ps();
        boundary[k + 1] = boundary[k] + length * gateway_scale;
    }

    // Measure each TXD edge against the nearest boundary, after the stretch of the SOF bit
    bool anchored = false;
    for (const auto& change : bus.gateway_changes()) {
        if (change.first <= sof) continue;
        double offset = static_cast<double>(change.first - sof) - timing.sof_stretch_ps;
        if (!anchored) {
            size_t first = 1;
            while (first < ack && encoded.bits[first] == 0) first++;
            timing.sof_stretch_ps = offset - boundary[first];
            offset -= timing.sof_stretch_ps;
            anchored = true;
        }
        if (offset >= boundary[ack]) break;
        auto next = std::lower_bound(boundary.begin(), boundary.end(), offset);
        size_t k = static_cast<size_t>(next - boundary.begin());
        double distance = std::abs(*next - offset);
        if (k > 0 && offset - boundary[k - 1] < distance) {
            distance = offset - boundary[k - 1];
            k--;
        }
        timing.edges++;
        if (distance > timing.worst_ps) {
            timing.worst_ps = distance;
            timing.worst_bit = k;
        }
    }
    timing.checked = true;
    char text[160];
    std::snprintf(text, sizeof text,
                  "%zu TXD edges up to the ACK slot, SOF bit %.1f ns longer, later edges at most %.1f ns off the grid "
                  "(frame bit %zu)",
                  timing.edges, timing.sof_stretch_ps / 1e3, timing.worst_ps / 1e3, timing.worst_bit);
    timing.text = text;
    return timing;
}

}  // namespace tb

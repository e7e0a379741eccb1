// RGMII PHY transmitter model

#include "rgmii_phy.h"

namespace tb {

RgmiiPhy::RgmiiPhy(Bench& bench, unsigned uplink, Clock& rxc) : bench_(bench), uplink_(uplink), rxc_(rxc)
{
    rxd_ = uplink == 0 ? &bench.top().rgmii0_rxd : &bench.top().rgmii1_rxd;
    rx_ctl_ = uplink == 0 ? &bench.top().rgmii0_rx_ctl : &bench.top().rgmii1_rx_ctl;
    rxc_.after_fall = [this] { after_fall(); };
    rxc_.before_rise = [this] { before_rise(); };
}

RgmiiPhy::Pending RgmiiPhy::pending_frame(const std::vector<uint8_t>& frame, uint64_t tag) const
{
    Pending pending;
    pending.wire.assign(preamble_bytes, 0x55);
    pending.wire.push_back(0xD5);
    pending.wire.insert(pending.wire.end(), frame.begin(), frame.end());
    pending.tag = tag;
    return pending;
}

void RgmiiPhy::send(const std::vector<uint8_t>& frame, uint64_t tag, unsigned gap_bytes)
{
    Pending pending = pending_frame(frame, tag);
    pending.gap_bytes = gap_bytes;
    queue_.push_back(std::move(pending));
}

void RgmiiPhy::send_next_cycle(const std::vector<uint8_t>& frame, uint64_t tag)
{
    Pending pending = pending_frame(frame, tag);
    pending.next_cycle = true;
    queue_.push_front(std::move(pending));
}

void RgmiiPhy::set_pins(uint8_t nibble, uint8_t control)
{
    *rxd_ = nibble & 0xF;
    *rx_ctl_ = control & 1;
}

void RgmiiPhy::after_fall()
{
    uint64_t half = static_cast<uint64_t>(rxc_.period_ps() / 2);

    // End the frame whose last byte was just sampled
    if (active_ && position_ == wire_.size()) {
        active_ = false;
        records_[record_].end_ps = bench_.now() + half;
        idle_bytes_ = 0;
        if (on_end) on_end(records_[record_]);
    }

    // Start the next frame once its gap has passed
    if (!active_ && !queue_.empty() && (queue_.front().next_cycle || idle_bytes_ >= queue_.front().gap_bytes)) {
        Pending& next = queue_.front();
        wire_ = std::move(next.wire);
        position_ = 0;
        active_ = true;
        PhyRecord record;
        record.number = records_.size();
        record.tag = next.tag;
        record.bytes = wire_.size() - preamble_bytes - 1;
        record.start_ps = bench_.now() + half;
        records_.push_back(record);
        record_ = records_.size() - 1;
        queue_.pop_front();
        if (on_start) on_start(records_[record_]);
    }

    // Take the byte of the coming RXC cycle, or count an idle one
    bool was_valid = valid_;
    if (active_) {
        byte_ = wire_[position_++];
        valid_ = true;
    } else {
        byte_ = 0;
        valid_ = false;
        if (idle_bytes_ < 1000000) idle_bytes_++;
    }
    if (!valid_ && !was_valid) return;

    // Change the low nibble and RX_DV halfway to the rising edge
    uint8_t nibble = byte_ & 0xF;
    uint8_t control = valid_ ? 1 : 0;
    uint64_t generation = generation_;
    bench_.after(half / 2, [this, generation, nibble, control] {
        if (generation == generation_) set_pins(nibble, control);
    });
}

void RgmiiPhy::before_rise()
{
    if (!valid_) return;

    // Change the high nibble and RX_DV xor RX_ER halfway to the falling edge
    uint64_t quarter = static_cast<uint64_t>(rxc_.period_ps() / 4);
    uint8_t nibble = byte_ >> 4;
    uint64_t generation = generation_;
    bench_.after(quarter, [this, generation, nibble] {
        if (generation == generation_) set_pins(nibble, 1);
    });
}

void RgmiiPhy::stop_clock()
{
    rxc_.stop();
    generation_++;
    if (active_) {
        active_ = false;
        records_[record_].end_ps = bench_.now();
        records_[record_].cut = true;
        if (on_end) on_end(records_[record_]);
    }
    valid_ = false;
    byte_ = 0;
    idle_bytes_ = 0;
    set_pins(0, 0);
}

void RgmiiPhy::start_clock(uint64_t at)
{
    rxc_.start(at);
}

}  // namespace tb

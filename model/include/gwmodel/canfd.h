// CAN and CAN-FD frame coding
#pragma once

#include "gwmodel/types.h"

namespace gwmodel {

// Data frames take their DLC from data.size(), which must be a valid length. Remote frames (classic only) send
// remote_dlc and no data.
struct CanFrame {
    uint32_t id = 0;       // 11-bit, or 29-bit with ide
    bool ide = false;
    bool fdf = false;
    bool brs = false;
    bool esi = false;
    bool rtr = false;
    uint8_t remote_dlc = 0;
    Bytes data;
};

unsigned can_dlc_to_length(unsigned dlc, bool fdf);
unsigned can_length_to_dlc(unsigned length);  // throws when no DLC gives that length
bool can_valid_length(unsigned length, bool fdf);

struct CanEncoded {
    Bits bits;                  // SOF to the last EOF bit, ACK slot recessive, dominant = 0
    size_t data_phase_begin = 0;  // first bit sent at the data rate (after the BRS bit), 0 without BRS
    size_t data_phase_end = 0;    // first bit back at the nominal rate (the CRC delimiter), 0 without BRS
    size_t crc_delimiter = 0;     // position of the CRC delimiter
    uint32_t crc = 0;
    unsigned crc_width = 15;
    unsigned dynamic_stuff_bits = 0;
};

// Dynamic stuffing from SOF to the end of the CRC (classic) or of the data field (FD). FD frames then carry the
// Gray-coded stuff count with even parity and the CRC with fixed stuff bits, as ISO 11898-1:2015 specifies.
CanEncoded can_encode(const CanFrame& frame);

struct CanDecoded {
    bool stuff_error = false;
    bool form_error = false;
    bool crc_ok = false;
    bool stuff_count_ok = false;  // FD only, true for classic frames
    uint32_t crc = 0;             // as received
    size_t end_bit = 0;           // one past the last EOF bit
    CanFrame frame;
    std::string error;

    bool ok() const { return !stuff_error && !form_error && crc_ok && stuff_count_ok; }
};

// Decode a frame whose SOF is at bit position start
CanDecoded can_decode(const Bits& bits, size_t start = 0);

// Word 0 of a CAN receive FIFO entry: ID 28:0, IDE 29, RTR 30, FDF 31, BRS 32, ESI 33, payload length 40:34,
// DLC 44:41. A data frame's DLC is the one its length gives, so a classic frame received with DLC 9 to 15 shows 8.
uint64_t can_fifo_word0(const CanFrame& frame);

}  // namespace gwmodel

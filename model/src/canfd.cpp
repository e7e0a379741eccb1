// CAN and CAN-FD frame coding

#include "gwmodel/canfd.h"

#include <stdexcept>
#include <string>

#include "gwmodel/crc.h"

namespace gwmodel {

namespace {

const unsigned fd_lengths[16] = {0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24, 32, 48, 64};

unsigned stuff_count_code(unsigned count)
{
    unsigned n = count % 8;
    unsigned gray = n ^ (n >> 1);
    unsigned parity = ((gray >> 2) ^ (gray >> 1) ^ gray) & 1;
    return gray << 1 | parity;
}

// Bits from SOF to the end of the data field, unstuffed
Bits frame_fields(const CanFrame& frame, unsigned dlc, size_t& brs_index)
{
    Bits bits;
    bits.push_back(0);
    if (frame.ide) {
        append_bits(bits, frame.id >> 18, 11);
        bits.push_back(1);
        bits.push_back(1);
        append_bits(bits, frame.id & 0x3FFFF, 18);
    } else {
        append_bits(bits, frame.id, 11);
    }

    if (frame.fdf) {
        // Send RRS, IDE in base format, FDF, res, BRS and ESI
        bits.push_back(0);
        if (!frame.ide)
            bits.push_back(0);
        bits.push_back(1);
        bits.push_back(0);
        brs_index = bits.size();
        bits.push_back(frame.brs);
        bits.push_back(frame.esi);
    } else {
        // Send RTR, then IDE or r1, then r0
        bits.push_back(frame.rtr);
        bits.push_back(0);
        bits.push_back(0);
    }

    append_bits(bits, dlc, 4);
    if (!frame.rtr)
        for (uint8_t b : frame.data)
            append_bits(bits, b, 8);
    return bits;
}

struct Stuffer {
    Bits out;
    int run_value = -1;
    unsigned run_length = 0;
    unsigned stuff_bits = 0;

    void put(uint8_t bit)
    {
        if (run_length == 5) {
            uint8_t stuff = static_cast<uint8_t>(!run_value);
            out.push_back(stuff);
            ++stuff_bits;
            run_value = stuff;
            run_length = 1;
        }
        out.push_back(bit);
        if (bit == run_value) {
            ++run_length;
        } else {
            run_value = bit;
            run_length = 1;
        }
    }
};

// Reads a bit stream and removes dynamic stuff bits
struct Destuffer {
    Destuffer(const Bits& input, size_t start) : bits(input), position(start) {}

    const Bits& bits;
    size_t position;
    bool truncated = false;
    bool stuff_error = false;
    int run_value = -1;
    unsigned run_length = 0;
    unsigned stuff_bits = 0;
    Bits raw;  // bits as received, stuff bits included

    int raw_bit()
    {
        if (position >= bits.size()) {
            truncated = true;
            return 0;
        }
        uint8_t bit = bits[position++];
        raw.push_back(bit);
        return bit;
    }

    int get()
    {
        if (run_length == 5) {
            int stuff = raw_bit();
            if (stuff == run_value)
                stuff_error = true;
            ++stuff_bits;
            run_value = stuff;
            run_length = 1;
        }
        int bit = raw_bit();
        if (bit == run_value) {
            ++run_length;
        } else {
            run_value = bit;
            run_length = 1;
        }
        return bit;
    }

    uint32_t get_value(unsigned count)
    {
        uint32_t value = 0;
        for (unsigned i = 0; i < count; ++i)
            value = value << 1 | static_cast<uint32_t>(get());
        return value;
    }
};

}  // namespace

unsigned can_dlc_to_length(unsigned dlc, bool fdf)
{
    if (dlc > 15)
        throw std::invalid_argument("DLC " + std::to_string(dlc) + " does not fit 4 bits");
    if (!fdf)
        return dlc > 8 ? 8 : dlc;
    return fd_lengths[dlc];
}

unsigned can_length_to_dlc(unsigned length)
{
    for (unsigned dlc = 0; dlc < 16; ++dlc)
        if (fd_lengths[dlc] == length)
            return dlc;
    throw std::invalid_argument("no DLC gives a length of " + std::to_string(length) + " bytes");
}

bool can_valid_length(unsigned length, bool fdf)
{
    if (!fdf)
        return length <= 8;
    for (unsigned value : fd_lengths)
        if (value == length)
            return true;
    return false;
}

CanEncoded can_encode(const CanFrame& frame)
{
    if (frame.id >= (frame.ide ? (1u << 29) : (1u << 11)))
        throw std::invalid_argument("CAN ID " + std::to_string(frame.id) + " does not fit its format");
    if (frame.fdf && frame.rtr)
        throw std::invalid_argument("FD frames have no remote form");
    if (!frame.fdf && (frame.brs || frame.esi))
        throw std::invalid_argument("BRS and ESI exist only in FD frames");
    if (frame.rtr && (!frame.data.empty() || frame.remote_dlc > 15))
        throw std::invalid_argument("a remote frame carries no data and a 4-bit DLC");
    if (!frame.rtr && !can_valid_length(static_cast<unsigned>(frame.data.size()), frame.fdf))
        throw std::invalid_argument("no DLC gives " + std::to_string(frame.data.size()) + " data bytes");

    unsigned dlc = frame.rtr ? frame.remote_dlc : can_length_to_dlc(static_cast<unsigned>(frame.data.size()));
    size_t brs_index = 0;
    Bits fields = frame_fields(frame, dlc, brs_index);

    CanEncoded encoded;
    Stuffer stuffer;
    size_t data_phase_begin = 0;
    for (size_t i = 0; i < fields.size(); ++i) {
        stuffer.put(fields[i]);
        if (frame.fdf && frame.brs && i == brs_index)
            data_phase_begin = stuffer.out.size();
    }

    if (!frame.fdf) {
        // Append the classic CRC-15 of the unstuffed fields and stuff it with them
        encoded.crc = can_crc15(fields);
        encoded.crc_width = 15;
        Bits crc_bits;
        append_bits(crc_bits, encoded.crc, 15);
        for (uint8_t bit : crc_bits)
            stuffer.put(bit);
        if (stuffer.run_length == 5) {
            stuffer.out.push_back(static_cast<uint8_t>(!stuffer.run_value));
            ++stuffer.stuff_bits;
        }
        encoded.dynamic_stuff_bits = stuffer.stuff_bits;
        encoded.bits = stuffer.out;
    } else {
        // Compute the FD CRC over the stuffed fields and the stuff count, then send both with fixed stuff bits
        encoded.dynamic_stuff_bits = stuffer.stuff_bits;
        Bits sequence;
        append_bits(sequence, stuff_count_code(stuffer.stuff_bits), 4);
        Bits crc_input = stuffer.out;
        crc_input.insert(crc_input.end(), sequence.begin(), sequence.end());
        bool long_crc = frame.data.size() > 16;
        encoded.crc = long_crc ? can_crc21(crc_input) : can_crc17(crc_input);
        encoded.crc_width = long_crc ? 21 : 17;
        append_bits(sequence, encoded.crc, encoded.crc_width);

        encoded.bits = stuffer.out;
        for (size_t i = 0; i < sequence.size(); ++i) {
            if (i % 4 == 0)
                encoded.bits.push_back(static_cast<uint8_t>(!encoded.bits.back()));
            encoded.bits.push_back(sequence[i]);
        }
    }

    // Close with CRC delimiter, ACK slot, ACK delimiter and EOF
    encoded.crc_delimiter = encoded.bits.size();
    encoded.bits.insert(encoded.bits.end(), 10, 1);
    if (frame.fdf && frame.brs) {
        encoded.data_phase_begin = data_phase_begin;
        encoded.data_phase_end = encoded.crc_delimiter;
    }
    return encoded;
}

CanDecoded can_decode(const Bits& bits, size_t start)
{
    CanDecoded result;
    CanFrame& frame = result.frame;
    Destuffer reader(bits, start);
    Bits fields;
    auto take = [&](unsigned count) {
        uint32_t value = reader.get_value(count);
        append_bits(fields, value, count);
        return value;
    };

    // Read the arbitration and control fields
    if (take(1) != 0) {
        result.form_error = true;
        result.error = "no SOF";
        return result;
    }
    uint32_t base_id = take(11);
    uint32_t rtr_or_srr = take(1);
    frame.ide = take(1);
    if (frame.ide) {
        frame.id = base_id << 18 | take(18);
        frame.rtr = take(1);
    } else {
        frame.id = base_id;
        frame.rtr = rtr_or_srr;
    }
    frame.fdf = take(1);
    if (frame.fdf) {
        frame.rtr = false;
        take(1);
        frame.brs = take(1);
        frame.esi = take(1);
    } else if (frame.ide) {
        take(1);
    }
    unsigned dlc = take(4);

    // Read the data field
    unsigned length = can_dlc_to_length(dlc, frame.fdf);
    if (frame.rtr) {
        frame.remote_dlc = static_cast<uint8_t>(dlc);
        length = 0;
    }
    for (unsigned i = 0; i < length; ++i)
        frame.data.push_back(static_cast<uint8_t>(take(8)));

    if (!frame.fdf) {
        // Read the classic CRC, still stuffed
        result.crc = reader.get_value(15);
        if (reader.run_length == 5 && reader.raw_bit() == reader.run_value)
            reader.stuff_error = true;
        result.crc_ok = result.crc == can_crc15(fields);
        result.stuff_count_ok = true;
    } else {
        // Read the FD stuff count and CRC between fixed stuff bits
        Bits crc_input = reader.raw;
        unsigned width = length > 16 ? 21 : 17;
        Bits sequence;
        int previous = reader.raw.empty() ? 1 : reader.raw.back();
        for (unsigned i = 0; i < 4 + width; ++i) {
            if (i % 4 == 0) {
                int fixed = reader.raw_bit();
                if (fixed == previous)
                    reader.stuff_error = true;
            }
            int bit = reader.raw_bit();
            sequence.push_back(static_cast<uint8_t>(bit));
            previous = bit;
        }
        unsigned code = static_cast<unsigned>(read_bits(sequence, 0, 4));
        result.crc = static_cast<uint32_t>(read_bits(sequence, 4, width));
        crc_input.insert(crc_input.end(), sequence.begin(), sequence.begin() + 4);
        uint32_t expected = width == 21 ? can_crc21(crc_input) : can_crc17(crc_input);
        result.crc_ok = result.crc == expected;
        result.stuff_count_ok = code == stuff_count_code(reader.stuff_bits);
    }

    // Check the CRC delimiter, ACK delimiter and EOF
    int delimiter = reader.raw_bit();
    reader.raw_bit();
    int ack_delimiter = reader.raw_bit();
    bool eof_ok = true;
    for (int i = 0; i < 7; ++i)
        eof_ok = reader.raw_bit() == 1 && eof_ok;
    if (delimiter != 1 || ack_delimiter != 1 || !eof_ok)
        result.form_error = true;

    result.stuff_error = reader.stuff_error;
    if (reader.truncated) {
        result.form_error = true;
        result.error = "frame truncated";
    } else if (result.stuff_error) {
        result.error = "stuff rule violated";
    } else if (result.form_error) {
        result.error = "delimiter or EOF not recessive";
    } else if (!result.crc_ok) {
        result.error = "CRC mismatch";
    } else if (!result.stuff_count_ok) {
        result.error = "stuff count mismatch";
    }
    result.end_bit = reader.position;
    return result;
}

uint64_t can_fifo_word0(const CanFrame& frame)
{
    uint64_t length = frame.rtr ? 0 : frame.data.size();
    uint64_t dlc = frame.rtr ? frame.remote_dlc : can_length_to_dlc(static_cast<unsigned>(frame.data.size()));
    return (frame.id & 0x1FFFFFFFu) | uint64_t{frame.ide} << 29 | uint64_t{frame.rtr} << 30 |
           uint64_t{frame.fdf} << 31 | uint64_t{frame.brs} << 32 | uint64_t{frame.esi} << 33 | (length & 0x7F) << 34 |
           (dlc & 0xF) << 41;
}

}  // namespace gwmodel

// CAN and CAN-FD coding tests

#include "check.h"
#include "gwmodel/canfd.h"
#include "gwmodel/crc.h"

using namespace gwmodel;
using gwtest::check;
using gwtest::check_equal;

namespace {

// Independent look at an encoded frame: remove dynamic stuff bits up to the given number of field bits and check
// that no run of six equal bits remains
struct Unstuffed {
    Bits fields;
    Bits sent;  // stuffed bits as sent
    unsigned stuff_bits = 0;
    bool ok = true;
    size_t next = 0;
};

Unstuffed unstuff(const Bits& bits, size_t field_bits, bool trailing = false)
{
    Unstuffed unstuffed;
    size_t i = 0;
    unsigned run = 0;
    int value = -1;
    while (unstuffed.fields.size() < field_bits && i < bits.size()) {
        int bit = bits[i++];
        unstuffed.sent.push_back(static_cast<uint8_t>(bit));
        if (run == 5) {
            if (bit == value)
                unstuffed.ok = false;
            ++unstuffed.stuff_bits;
            value = bit;
            run = 1;
            continue;
        }
        run = bit == value ? run + 1 : 1;
        value = bit;
        unstuffed.fields.push_back(static_cast<uint8_t>(bit));
    }

    // Classic frames stuff after a run of five that ends the CRC
    if (trailing && run == 5 && i < bits.size()) {
        if (bits[i++] == value)
            unstuffed.ok = false;
        ++unstuffed.stuff_bits;
    }
    unstuffed.next = i;
    return unstuffed;
}

size_t field_bit_count(const CanFrame& frame)
{
    size_t control = frame.fdf ? (frame.ide ? 5 : 6) : 3;
    size_t arbitration = frame.ide ? 1 + 11 + 2 + 18 : 1 + 11;
    size_t data = frame.rtr ? 0 : 8 * frame.data.size();
    return arbitration + control + 4 + data;
}

uint32_t long_division(const Bits& message, unsigned width, uint32_t polynomial, uint32_t initial)
{
    Bits dividend = message;
    dividend.resize(message.size() + width, 0);
    for (unsigned i = 0; i < width; ++i)
        dividend[i] ^= static_cast<uint8_t>((initial >> (width - 1 - i)) & 1);
    for (size_t i = 0; i < message.size(); ++i)
        if (dividend[i])
            for (unsigned j = 0; j <= width; ++j)
                dividend[i + j] ^= static_cast<uint8_t>(j == 0 ? 1 : (polynomial >> (width - j)) & 1);
    uint32_t remainder = 0;
    for (unsigned i = 0; i < width; ++i)
        remainder = remainder << 1 | dividend[message.size() + i];
    return remainder;
}

CanFrame random_frame(gwtest::Random& random)
{
    static const unsigned lengths[] = {0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24, 32, 48, 64};
    CanFrame frame;
    frame.ide = random.next() & 1;
    frame.fdf = random.next() & 1;
    frame.id = static_cast<uint32_t>(random.below(frame.ide ? (1u << 29) : (1u << 11)));
    if (frame.fdf) {
        frame.brs = random.next() & 1;
        frame.esi = random.next() & 1;
        frame.data = random.bytes(lengths[random.below(16)]);
    } else if (random.below(8) == 0) {
        frame.rtr = true;
        frame.remote_dlc = static_cast<uint8_t>(random.below(9));
    } else {
        frame.data = random.bytes(random.below(9));
    }

    // Runs of equal bits stress the stuffing
    if (random.below(4) == 0)
        for (auto& b : frame.data)
            b = (random.next() & 1) ? 0xFF : 0x00;
    return frame;
}

bool same(const CanFrame& a, const CanFrame& b)
{
    return a.id == b.id && a.ide == b.ide && a.fdf == b.fdf && a.brs == b.brs && a.esi == b.esi && a.rtr == b.rtr &&
           a.data == b.data && (!a.rtr || a.remote_dlc == b.remote_dlc);
}

}  // namespace

void test_canfd()
{
    // DLC mapping
    bool mapping = true;
    const unsigned fd[] = {0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24, 32, 48, 64};
    for (unsigned dlc = 0; dlc < 16; ++dlc)
        mapping = mapping && can_dlc_to_length(dlc, true) == fd[dlc] && can_length_to_dlc(fd[dlc]) == dlc &&
                  can_dlc_to_length(dlc, false) == (dlc > 8 ? 8 : dlc);
    check(mapping, "DLC to length for classic and FD frames");
    check(!can_valid_length(9, true) && !can_valid_length(12, false) && can_valid_length(48, true),
          "lengths without a DLC refused");

    // Classic base frame counted by hand: SOF, 11 ID, RTR, IDE, r0, 4 DLC, 8 data, 15 CRC, then 10 recessive
    CanFrame classic;
    classic.id = 0x123;
    classic.data = from_hex("a5");
    CanEncoded classic_encoded = can_encode(classic);
    Unstuffed classic_unstuffed = unstuff(classic_encoded.bits, 27 + 15, true);
    Bits fields(classic_unstuffed.fields.begin(), classic_unstuffed.fields.begin() + 27);
    Bits expected_fields;
    append_bits(expected_fields, 0, 1);
    append_bits(expected_fields, 0x123, 11);
    append_bits(expected_fields, 0, 3);
    append_bits(expected_fields, 1, 4);
    append_bits(expected_fields, 0xA5, 8);
    check(fields == expected_fields, "classic base frame fields in order");
    check_equal(classic_encoded.crc, long_division(expected_fields, 15, 0x4599, 0),
                "classic CRC-15 over the unstuffed fields");
    check_equal(read_bits(classic_unstuffed.fields, 27, 15), classic_encoded.crc,
                "CRC-15 sent after the data, stuffed");
    check_equal(classic_encoded.bits.size(), 27 + 15 + classic_unstuffed.stuff_bits + 10, "classic frame length");

    // Extended FD frame with BRS
    CanFrame fd_frame;
    fd_frame.id = 0x1ABCDEF;
    fd_frame.ide = true;
    fd_frame.fdf = true;
    fd_frame.brs = true;
    fd_frame.data = Bytes(20, 0x00);
    CanEncoded fd_encoded = can_encode(fd_frame);
    check_equal(fd_encoded.crc_width, 21, "20 data bytes select CRC-21");
    size_t field_bits = field_bit_count(fd_frame);
    Unstuffed fd_unstuffed = unstuff(fd_encoded.bits, field_bits);
    check(fd_unstuffed.ok, "no six equal bits up to the end of the data field");
    check_equal(fd_encoded.dynamic_stuff_bits, fd_unstuffed.stuff_bits, "dynamic stuff bits counted");

    // Stuff count, Gray code with even parity, then the CRC with fixed stuff bits every four bits
    Bits crc_field(fd_encoded.bits.begin() + fd_unstuffed.next, fd_encoded.bits.begin() + fd_encoded.crc_delimiter);
    check_equal(crc_field.size(), 4 + 21 + 7, "CRC field with 7 fixed stuff bits");
    bool fixed_ok = true;
    int previous = fd_encoded.bits[fd_unstuffed.next - 1];
    Bits sequence;
    for (size_t i = 0; i < crc_field.size(); ++i) {
        if (i % 5 == 0)
            fixed_ok = fixed_ok && crc_field[i] != previous;
        else
            sequence.push_back(crc_field[i]);
        previous = crc_field[i];
    }
    check(fixed_ok, "fixed stuff bits are the complement of the bit before them");
    unsigned count = fd_unstuffed.stuff_bits % 8;
    unsigned gray = count ^ (count >> 1);
    unsigned parity = __builtin_popcount(gray) & 1;
    check_equal(read_bits(sequence, 0, 4), gray << 1 | parity, "stuff count in Gray code with parity");
    Bits crc_input = fd_unstuffed.sent;
    crc_input.insert(crc_input.end(), sequence.begin(), sequence.begin() + 4);
    check_equal(read_bits(sequence, 4, 21), long_division(crc_input, 21, 0x302899, 1u << 20),
                "CRC-21 over the stuffed fields and stuff count, FD initial value");
    check(fd_encoded.data_phase_begin > 0 && fd_encoded.data_phase_end == fd_encoded.crc_delimiter &&
              fd_encoded.bits[fd_encoded.crc_delimiter] == 1,
          "data phase runs from after BRS to the CRC delimiter");

    // Properties over random frames
    gwtest::Random random(5);
    int stuffing = 0, crc_failures = 0, round_trip = 0;
    for (int i = 0; i < 1000; ++i) {
        CanFrame frame = random_frame(random);
        CanEncoded encoded = can_encode(frame);
        size_t n = field_bit_count(frame);
        Unstuffed unstuffed = unstuff(encoded.bits, frame.fdf ? n : n + 15, !frame.fdf);
        if (!unstuffed.ok || unstuffed.stuff_bits != encoded.dynamic_stuff_bits)
            ++stuffing;

        // CRC from long division
        if (!frame.fdf) {
            Bits data_fields(unstuffed.fields.begin(), unstuffed.fields.begin() + static_cast<long>(n));
            if (encoded.crc != long_division(data_fields, 15, 0x4599, 0))
                ++crc_failures;
        } else {
            unsigned stuff_count = encoded.dynamic_stuff_bits % 8;
            unsigned gray_code = stuff_count ^ (stuff_count >> 1);
            Bits input = unstuffed.sent;
            append_bits(input, gray_code << 1 | (__builtin_popcount(gray_code) & 1), 4);
            bool wide = frame.data.size() > 16;
            uint32_t expected = wide ? long_division(input, 21, 0x302899, 1u << 20)
                                     : long_division(input, 17, 0x3685B, 1u << 16);
            if (encoded.crc != expected || encoded.crc_width != (wide ? 21u : 17u))
                ++crc_failures;
        }

        // Decode after a few idle bits
        Bits line(3, 1);
        line.insert(line.end(), encoded.bits.begin(), encoded.bits.end());
        CanDecoded decoded = can_decode(line, 3);
        if (!decoded.ok() || !same(decoded.frame, frame) || decoded.end_bit != line.size())
            ++round_trip;
    }
    check_equal(stuffing, 0, "dynamic stuffing of 1000 random frames has no run of six");
    check_equal(crc_failures, 0, "CRC of 1000 random frames matches long division");
    check_equal(round_trip, 0, "encode and decode 1000 random classic and FD frames");

    // Receive FIFO word 0
    check_equal(can_fifo_word0(fd_frame), uint64_t{0x1ABCDEF} | uint64_t{1} << 29 | uint64_t{1} << 31 |
                                              uint64_t{1} << 32 | uint64_t{20} << 34 | uint64_t{11} << 41,
                "CAN FIFO word 0 fields, DLC 11 for 20 bytes");
    CanFrame remote;
    remote.id = 0x456;
    remote.rtr = true;
    remote.remote_dlc = 5;
    check_equal(can_fifo_word0(remote), uint64_t{0x456} | uint64_t{1} << 30 | uint64_t{5} << 41,
                "CAN FIFO word 0 of a remote frame: length 0, DLC 5");
    CanFrame eight_bytes;
    eight_bytes.id = 0x7FF;
    eight_bytes.data = from_hex("0102030405060708");
    check_equal(can_fifo_word0(eight_bytes), uint64_t{0x7FF} | uint64_t{8} << 34 | uint64_t{8} << 41,
                "CAN FIFO word 0 of a classic 8-byte frame: DLC 8");

    // Errors
    CanFrame error_frame;
    error_frame.id = 0x2AA;
    error_frame.fdf = true;
    error_frame.data = from_hex("0123456789abcdef");
    CanEncoded good = can_encode(error_frame);
    check(can_decode(good.bits).ok(), "clean FD frame decodes");
    int undetected = 0;
    for (size_t i = 1; i < good.crc_delimiter; ++i) {
        Bits bad = good.bits;
        bad[i] ^= 1;
        if (can_decode(bad).ok())
            ++undetected;
    }
    check_equal(undetected, 0, "every single bit flip from ID to CRC is detected");
    Bits stuck = good.bits;
    stuck[good.crc_delimiter] = 0;
    check(can_decode(stuck).form_error, "dominant CRC delimiter is a form error");
}

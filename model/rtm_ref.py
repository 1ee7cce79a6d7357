#!/usr/bin/env python3
"""Bombazine-RTM flit and lane-map reference"""

import argparse
import binascii
import random
import sys

FLIT_BITS = 512
PAYLOAD_BITS = 480
SLICE_BITS = 128
WIRES = 136
DATA_WIRES = 128
CHANNELS = 4
SEQ_LSB = 480
ACK_LSB = 488
CRC_LSB = 496
CRC_BITS = 496
NUMBERS = 128
MAX_BAD_WIRES = 8

CTRL_MAGIC = 0xA5C3
MSG_IDLE = 0x01
MSG_ALIGN = 0x02
MSG_SLEEP_REQ = 0x03
MSG_SLEEP_ACK = 0x04
MSG_SLEEP_DONE = 0x05

POLY = 0x1021
REPORT_TURNS = 4

ROUND_CYCLES = 968
MARKER_FRAMES = 16
MARKER_FRAME_CYCLES = 16
START_ONES = 16
PRBS_CYCLES = 512
GAP_CYCLES = 16
MAP_PREAMBLE = 12
MAP_TAIL = 16
MAP_CYCLES = MAP_PREAMBLE + 1 + 2 + WIRES + MAP_TAIL


def mask_of(width):
    return (1 << width) - 1


def slice_of(value, index):
    return (value >> (SLICE_BITS * index)) & mask_of(SLICE_BITS)


# CRC-16

def crc16_linear(message, width=CRC_BITS):
    crc = 0
    for i in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (message >> i)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= POLY
    return crc


def crc16_init_term(width=CRC_BITS):
    crc = 0xFFFF
    for _ in range(width):
        feedback = (crc >> 15) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= POLY
    return crc


CRC_INIT_TERM = crc16_init_term()


def _byte_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ POLY) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
        table.append(crc)
    return table


BYTE_TABLE = _byte_table()


def crc16_flit(message):
    """CRC of flit bits [495:0] as rtm_pkg::crc16_flit computes it."""
    crc = 0xFFFF
    for byte in (message & mask_of(CRC_BITS)).to_bytes(CRC_BITS // 8, "big"):
        crc = ((crc << 8) & 0xFFFF) ^ BYTE_TABLE[(crc >> 8) ^ byte]
    return crc


def payload_partials(payload):
    """Linear CRC terms of the four slices of bits [479:0]."""
    payload &= mask_of(PAYLOAD_BITS)
    return [crc16_linear(payload & (mask_of(SLICE_BITS) << (SLICE_BITS * c)))
            for c in range(CHANNELS)]


def payload_term(payload):
    term = 0
    for partial in payload_partials(payload):
        term ^= partial
    return term


def header_term(seq_byte, ack_byte):
    return crc16_linear(((ack_byte << 8) | seq_byte) << SEQ_LSB)


# flits

def ack_field(turn, expected, delivered):
    """Receive report {1, E - 1} when the counter is 0, else delivery report {0, D}."""
    if turn % REPORT_TURNS == 0:
        return 0x80 | ((expected - 1) % NUMBERS)
    return delivered % NUMBERS


def seal(body):
    body &= mask_of(CRC_BITS)
    return body | (crc16_flit(body) << CRC_LSB)


def data_flit(payload, number, ack_byte):
    header = (0x80 | (number % NUMBERS)) | (ack_byte << 8)
    return seal((payload & mask_of(PAYLOAD_BITS)) | (header << SEQ_LSB))


def control_slice(code, count=0, fields=0):
    return CTRL_MAGIC | (code << 16) | ((count & 0xFF) << 24) | ((fields & 0xFFFFFFFF) << 32)


def control_flit(code, next_number, ack_byte, count=0, fields=0):
    payload = 0
    for c in range(CHANNELS):
        payload |= control_slice(code, count, fields if c == 0 else 0) << (SLICE_BITS * c)
    header = (next_number % NUMBERS) | (ack_byte << 8)
    return seal((payload & mask_of(PAYLOAD_BITS)) | (header << SEQ_LSB))


def align_fields(aligned, fresh, expected, oldest, next_number):
    """ALIGN fields as slice 0 bits [63:32], shifted down by 32."""
    return (int(aligned) | (int(fresh) << 1) | ((expected % NUMBERS) << 8)
            | ((oldest % NUMBERS) << 16) | ((next_number % NUMBERS) << 24))


def crc_good(flit):
    return crc16_flit(flit) == (flit >> CRC_LSB) & 0xFFFF


def parse_flit(flit):
    seq_byte = (flit >> SEQ_LSB) & 0xFF
    ack_byte = (flit >> ACK_LSB) & 0xFF
    fields = {
        "crc_good": crc_good(flit),
        "data": bool(seq_byte & 0x80),
        "number": seq_byte & 0x7F,
        "recv_report": bool(ack_byte & 0x80),
        "ack_number": ack_byte & 0x7F,
        "payload": flit & mask_of(PAYLOAD_BITS),
    }
    if not fields["data"]:
        first = slice_of(flit, 0)
        fields["code"] = (first >> 16) & 0xFF
        fields["count"] = (first >> 24) & 0xFF
        fields["fields"] = (first >> 32) & 0xFFFFFFFF
    return fields


def control_code_of_slice(slice_bits):
    """Message code seen by a decoder that looks at one slice without the CRC."""
    if slice_bits & 0xFFFF != CTRL_MAGIC:
        return None
    return (slice_bits >> 16) & 0xFF


def accepts(flit, expected, link_active):
    """The receiver takes a data flit only with a good CRC and number E."""
    if not link_active or not crc_good(flit):
        return False
    seq_byte = (flit >> SEQ_LSB) & 0xFF
    return bool(seq_byte & 0x80) and (seq_byte & 0x7F) == expected % NUMBERS


def report_in_window(number, oldest, send):
    """A report counts only inside [A - 1, S - 1]; A and S carry an eighth bit."""
    return (number - (oldest - 1)) % NUMBERS <= (send - oldest) % (2 * NUMBERS)


# lane map

def bad_wires(mask):
    return [w for w in range(WIRES) if (mask >> w) & 1]


def tx_selects(mask):
    """Select of each wire: the number of bad wires below it."""
    if len(bad_wires(mask)) > MAX_BAD_WIRES:
        raise ValueError("channel failed: more than 8 bad wires")
    selects = []
    below = 0
    for w in range(WIRES):
        selects.append(below)
        below += (mask >> w) & 1
    return selects


def tx_shift(data, selects):
    """Wire w carries data bit w - sel[w], and 0 past the last data bit."""
    wires = 0
    for w in range(WIRES):
        bit = w - selects[w]
        if bit < DATA_WIRES:
            wires |= ((data >> bit) & 1) << w
    return wires


def rx_selects(mask):
    """Select of each data bit: the number of bad wires at or below its wire."""
    if len(bad_wires(mask)) > MAX_BAD_WIRES:
        raise ValueError("channel failed: more than 8 bad wires")
    selects = [None] * DATA_WIRES
    bad = 0
    for w in range(WIRES):
        if (mask >> w) & 1:
            bad += 1
        elif w - bad < DATA_WIRES:
            selects[w - bad] = bad
    return selects


def rx_unshift(wires, selects):
    """Data bit d comes from wire d + sel[d]."""
    data = 0
    for d in range(DATA_WIRES):
        data |= ((wires >> (d + selects[d])) & 1) << d
    return data


# training round

def prbs31_bits(count):
    """b[0..30] are ones and b[k] = b[k - 31] ^ b[k - 28]."""
    bits = [1] * min(count, 31)
    for k in range(31, count):
        bits.append(bits[k - 31] ^ bits[k - 28])
    return bits


def prbs_words(cycles):
    """Wire w of PRBS cycle n carries b[136n + w]."""
    bits = prbs31_bits(WIRES * cycles)
    words = []
    for n in range(cycles):
        word = 0
        for w in range(WIRES):
            word |= bits[WIRES * n + w] << w
        words.append(word)
    return words


def lane_map_bits(mask, valid, have_yours):
    bits = [1] * MAP_PREAMBLE + [0, int(valid), int(have_yours)]
    bits += [(mask >> w) & 1 for w in range(WIRES)]
    bits += [0] * MAP_TAIL
    return bits


def training_round(mask, valid, have_yours):
    """Wire words of one round, one a cycle; broadcast steps drive every wire alike."""
    ones = mask_of(WIRES)
    words = []
    for _ in range(MARKER_FRAMES):
        words += [ones] + [0] * (MARKER_FRAME_CYCLES - 1)
    words += [ones] * START_ONES + [0]
    words += prbs_words(PRBS_CYCLES)
    words += [0] * GAP_CYCLES
    words += [ones if bit else 0 for bit in lane_map_bits(mask, valid, have_yours)]
    return words


def majority_bit(unshifted):
    """Lane-map bit from bits 0, 4, 8 and so on of the 128 unshifted bits."""
    ones = sum((unshifted >> b) & 1 for b in range(0, DATA_WIRES, 4))
    return int(ones > 16)


def decode_lane_map(bits):
    """Return (valid, have_yours, mask) of the first frame, or None.

    A frame starts after 16 zeros, 12 ones and a zero, and is taken only if
    16 zeros follow it.
    """
    body = 2 + WIRES
    for p in range(MAP_TAIL, len(bits) - MAP_PREAMBLE - 1 - body - MAP_TAIL + 1):
        if any(bits[p - MAP_TAIL:p]):
            continue
        if not all(bits[p:p + MAP_PREAMBLE]) or bits[p + MAP_PREAMBLE]:
            continue
        start = p + MAP_PREAMBLE + 1
        if any(bits[start + body:start + body + MAP_TAIL]):
            continue
        mask = 0
        for w in range(WIRES):
            mask |= bits[start + 2 + w] << w
        return bits[start], bits[start + 1], mask
    return None


# self-test

def random_mask(rng, count):
    mask = 0
    for w in rng.sample(range(WIRES), count):
        mask |= 1 << w
    return mask


def crc16_reference(data, width):
    """Plain shift register over a message of any width, init 0xFFFF."""
    crc = 0xFFFF
    for i in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (data >> i)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= POLY
    return crc


def prbs31_register(count):
    """Same sequence from a 31-bit Fibonacci register, oldest bit in bit 0."""
    state = mask_of(31)
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        new = (state ^ (state >> 3)) & 1
        state = (state >> 1) | (new << 30)
    return bits


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"ok      {name}")
        else:
            self.failed += 1
            print(f"FAILED  {name} {detail}")


def self_test(seed):
    rng = random.Random(seed)
    checks = Checks()

    # check the CRC against a published value and two other implementations
    text = int.from_bytes(b"123456789", "big")
    checks.check("CRC-16 of '123456789' is 0x29B1",
                 crc16_reference(text, 72) == 0x29B1,
                 f"got 0x{crc16_reference(text, 72):04X}")
    known = data_flit(int("0123456789ABCDEF" * 8, 16) & mask_of(PAYLOAD_BITS), 5,
                      ack_field(0, 9, 3))
    body = known & mask_of(CRC_BITS)
    by_table = crc16_flit(body)
    by_register = crc16_reference(body, CRC_BITS)
    by_library = binascii.crc_hqx(body.to_bytes(CRC_BITS // 8, "big"), 0xFFFF)
    print(f"        known flit CRC 0x{by_table:04X}")
    checks.check("flit CRC by table, shift register and binascii agree",
                 by_table == by_register == by_library,
                 f"0x{by_table:04X} 0x{by_register:04X} 0x{by_library:04X}")
    checks.check("init term split off from the linear CRC",
                 CRC_INIT_TERM ^ crc16_linear(body) == by_register)

    # check linearity and the slice partials
    for trial in range(20):
        payload = rng.getrandbits(PAYLOAD_BITS)
        other = rng.getrandbits(PAYLOAD_BITS)
        seq_byte = rng.getrandbits(8)
        ack_byte = rng.getrandbits(8)
        whole = payload | (((ack_byte << 8) | seq_byte) << SEQ_LSB)
        ok = (payload_term(payload) == crc16_linear(payload)
              and crc16_linear(payload ^ other) == crc16_linear(payload) ^ crc16_linear(other)
              and CRC_INIT_TERM ^ payload_term(payload) ^ header_term(seq_byte, ack_byte)
              == crc16_flit(whole))
        if not ok:
            break
    checks.check("slice partials and header term XOR to the flit CRC", ok)

    # check that a damaged flit is refused
    good = data_flit(rng.getrandbits(PAYLOAD_BITS), 17, ack_field(1, 0, 16))
    flipped = good ^ (1 << rng.randrange(CRC_BITS))
    checks.check("receiver accepts a good flit numbered E", accepts(good, 17, True))
    checks.check("receiver drops a flit with one bit flipped", not accepts(flipped, 17, True))
    checks.check("receiver drops a flit with another number", not accepts(good, 18, True))
    checks.check("receiver drops a control flit",
                 not accepts(control_flit(MSG_IDLE, 17, 0), 17, True))

    # check the control flit layout
    fields = align_fields(True, True, 100, 90, 120)
    align = control_flit(MSG_ALIGN, 120, ack_field(2, 0, 44), count=7, fields=fields)
    parsed = parse_flit(align)
    codes = [control_code_of_slice(slice_of(align, c)) for c in range(CHANNELS)]
    counts = [(slice_of(align, c) >> 24) & 0xFF for c in range(CHANNELS)]
    upper = [(slice_of(align, c) >> 32) & 0xFFFFFFFF for c in range(1, CHANNELS)]
    checks.check("ALIGN marker, code and count in every slice",
                 codes == [MSG_ALIGN] * 4 and counts == [7] * 4 and upper == [0, 0, 0])
    checks.check("ALIGN fields and header",
                 parsed["crc_good"] and not parsed["data"] and parsed["number"] == 120
                 and parsed["fields"] == fields and (fields >> 16) & 0x7F == 90
                 and not parsed["recv_report"] and parsed["ack_number"] == 44)

    # check shift and unshift for random masks
    ok = True
    for trial in range(400):
        count = trial % (MAX_BAD_WIRES + 1)
        mask = random_mask(rng, count)
        data = rng.getrandbits(DATA_WIRES)
        wires = tx_shift(data, tx_selects(mask))
        noise = rng.getrandbits(WIRES) & mask
        received = (wires & ~mask) | noise
        if rx_unshift(received, rx_selects(mask)) != data:
            ok = False
            break
    checks.check("shift and unshift round trip with up to 8 bad wires", ok)
    mask = random_mask(rng, 5)
    selects = tx_selects(mask)
    ok = max(selects) <= MAX_BAD_WIRES
    for w in bad_wires(mask):
        above = w + 1
        while above < WIRES and (mask >> above) & 1:
            above += 1
        if above < WIRES and w - selects[w] != above - selects[above]:
            ok = False
    checks.check("a bad wire carries the bit of the good wire above it", ok)
    try:
        tx_selects(random_mask(rng, MAX_BAD_WIRES + 1))
        refused = False
    except ValueError:
        refused = True
    checks.check("a ninth bad wire fails the channel", refused)
    wrong = mask ^ (1 << next(w for w in range(WIRES) if not (mask >> w) & 1))
    data = rng.getrandbits(DATA_WIRES)
    checks.check("unshift with another mask does not round trip",
                 rx_unshift(tx_shift(data, tx_selects(mask)), rx_selects(wrong)) != data)

    # check the PRBS against the register form and the first bits by hand
    checks.check("PRBS-31 recurrence matches the 31-bit register",
                 prbs31_bits(5000) == prbs31_register(5000))
    first = [1] * 31 + [0] * 28 + [1, 1, 1, 0]
    checks.check("PRBS-31 first 63 bits", prbs31_bits(63) == first)
    words = prbs_words(2)
    bits = prbs31_bits(2 * WIRES)
    checks.check("PRBS wire w of cycle n is b[136n + w]",
                 all((words[n] >> w) & 1 == bits[WIRES * n + w]
                     for n in range(2) for w in range(WIRES)))

    # check the training round and the lane-map frame
    mask = random_mask(rng, 6)
    rounds = training_round(mask, True, False)
    checks.check("training round lasts 968 cycles", len(rounds) == ROUND_CYCLES)
    tx_mask = random_mask(rng, 8)
    decoded = []
    for word in rounds + rounds[:MAP_CYCLES]:
        received = (word & ~tx_mask) | (rng.getrandbits(WIRES) & tx_mask)
        decoded.append(majority_bit(rx_unshift(received, rx_selects(tx_mask))))
    checks.check("lane-map frame decodes by majority through 8 bad wires",
                 decode_lane_map(decoded) == (1, 0, mask))
    without_map = decoded[:ROUND_CYCLES - MAP_CYCLES] + [0] * MAP_CYCLES
    checks.check("start and PRBS steps never pass for a frame",
                 decode_lane_map(without_map) is None)

    # check the report window
    checks.check("report window [A - 1, S - 1]",
                 report_in_window(9, 10, 14) and report_in_window(13, 10, 14)
                 and not report_in_window(14, 10, 14) and not report_in_window(8, 10, 14)
                 and report_in_window(127, 0, 64) and not report_in_window(64, 0, 64))

    print(f"{checks.passed} passed, {checks.failed} failed")
    return checks.failed == 0


def main():
    global CRC_INIT_TERM
    parser = argparse.ArgumentParser(description="Bombazine-RTM flit and lane-map reference")
    parser.add_argument("--self-test", action="store_true", help="run the self-test")
    parser.add_argument("--inject-fault", action="store_true",
                        help="corrupt the CRC init term first; the self-test must then fail")
    parser.add_argument("--crc", metavar="HEX", help="print the CRC of flit bits [495:0]")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.crc:
        print(f"{crc16_flit(int(args.crc, 16)):04x}")
        return 0
    if not args.self_test:
        parser.print_help()
        return 0
    if args.inject_fault:
        CRC_INIT_TERM ^= 0x0001
        print("injected fault: CRC init term off by one bit")
    return 0 if self_test(args.seed) else 1


if __name__ == "__main__":
    sys.exit(main())

# =============================================================================
# panel_tx_model.py
# Reference model of one link lane
# =============================================================================

from dataclasses import dataclass

from .coding import (D21_5, K27_7, K28_2, K28_3, K28_5, RD_NEGATIVE, SCRAMBLER_SEED,
                     CodeError, crc16_ccitt, decode_word, encode_pair, keystream)
from .line_buffer import GROUP_PIXELS, PIXEL_MASK, read_cycle

PIXEL_BITS = 30
STREAM_BITS = GROUP_PIXELS * PIXEL_BITS

# Line schedule, cycles from t0
STROBE_TO_T0 = 6
NUMBER_CYCLE = 1
IDLE_CYCLE = 2
PAYLOAD_CYCLE = 10
PAYLOAD_CYCLES = STREAM_BITS // 16
CONTROL_CYCLE = PAYLOAD_CYCLE + PAYLOAD_CYCLES
CONFIG_CYCLE = CONTROL_CYCLE + 1
LINE_CYCLES = CONFIG_CYCLE + 4

IDLE = ((True, K28_5), (True, K28_5))


@dataclass
class Line:
    pixels: list | None
    parity: int
    frame_start: int
    line_number: int
    control: int = 0
    config: int = 0

    @property
    def valid(self):
        return self.pixels is not None

    @property
    def flags(self):
        return (self.valid << 2) | (self.parity << 1) | self.frame_start


class LinkError(ValueError):
    pass


# =============================================================================
# Gearbox
# =============================================================================

def pack_pixels(pixels):
    """Payload byte pairs of a group's pixels, pixel j bit b at stream bit 30 j + b."""
    if len(pixels) != GROUP_PIXELS:
        raise ValueError(f"{len(pixels)} pixels, expected {GROUP_PIXELS}")
    stream = 0
    for index, pixel in enumerate(pixels):
        stream |= (pixel & PIXEL_MASK) << (PIXEL_BITS * index)
    return [((stream >> 16 * cycle) & 0xFF, (stream >> (16 * cycle + 8)) & 0xFF)
            for cycle in range(PAYLOAD_CYCLES)]


def unpack_pixels(pairs):
    stream = 0
    for cycle, (low, high) in enumerate(pairs):
        stream |= (low | high << 8) << (16 * cycle)
    return [(stream >> (PIXEL_BITS * index)) & PIXEL_MASK for index in range(GROUP_PIXELS)]


def read_lead():
    """Cycles from each pixel's read step to the first payload cycle that uses it."""
    return [STROBE_TO_T0 + PAYLOAD_CYCLE + PIXEL_BITS * index // 16 - read_cycle(index)
            for index in range(GROUP_PIXELS)]


# =============================================================================
# Line schedule
# =============================================================================

def data(byte):
    return (False, byte)


def line_characters(line):
    """Unscrambled characters of cycles t0 to the line's last packet cycle, as (control, byte) pairs."""
    config = list(line.config.to_bytes(4, "big"))
    crc = crc16_ccitt(config)

    pairs = [((True, K27_7), data(line.flags)),
             (data(line.line_number & 0xFF), data((line.line_number >> 8) & 0xF))]
    pairs += [IDLE] * (PAYLOAD_CYCLE - IDLE_CYCLE)
    if line.valid:
        pairs += [(data(low), data(high)) for low, high in pack_pixels(line.pixels)]
    else:
        pairs += [IDLE] * PAYLOAD_CYCLES
    pairs += [((True, K28_2), data(line.control & 0xFF)),
              ((True, K28_3), data(config[0])),
              (data(config[1]), data(config[2])),
              (data(config[3]), data(crc >> 8)),
              (data(crc & 0xFF), (True, K28_5))]
    return pairs


def scramble(pairs, state=SCRAMBLER_SEED):
    """XOR the keystream onto every data byte; control codes drop their keystream."""
    scrambled = []
    for pair, key in zip(pairs, keystream(len(pairs), state)):
        scrambled.append(tuple((control, byte if control else byte ^ mask)
                               for (control, byte), mask in zip(pair, key)))
    return scrambled


def encode_pairs(pairs, rd):
    words = []
    for pair in pairs:
        word, rd = encode_pair(pair, rd)
        words.append(word)
    return words, rd


def encode_line(line, rd=RD_NEGATIVE):
    """Link words of cycles t0 to the last packet cycle and the running disparity after them."""
    return encode_pairs(scramble(line_characters(line)), rd)


# =============================================================================
# Training
# =============================================================================

def clock_words(cycles, rd=RD_NEGATIVE):
    return encode_pairs([(data(D21_5), data(D21_5))] * cycles, rd)


def equalization_words(cycles, rd=RD_NEGATIVE):
    return encode_pairs(scramble([(data(0), data(0))] * cycles), rd)


def idle_words(cycles, rd=RD_NEGATIVE):
    return encode_pairs([IDLE] * cycles, rd)


def training_words(clock_cycles, equalization_cycles, wait_cycles, rd=RD_NEGATIVE):
    """CLOCK, EQ and WAIT in order, up to the t0 of the first data line."""
    words = []
    for pattern, cycles in ((clock_words, clock_cycles), (equalization_words, equalization_cycles),
                            (idle_words, wait_cycles)):
        part, rd = pattern(cycles, rd)
        words += part
    return words, rd


# =============================================================================
# Decoder
# =============================================================================

def decode_words(words, rd=RD_NEGATIVE):
    pairs = []
    for cycle, word in enumerate(words):
        try:
            pair, rd = decode_word(word, rd)
        except CodeError as error:
            raise LinkError(f"cycle {cycle}: {error}") from None
        pairs.append(pair)
    return pairs, rd


def decode_line(words, rd=RD_NEGATIVE):
    """Inverse of encode_line: check and parse one line; return it and the RD after."""
    if len(words) != LINE_CYCLES:
        raise LinkError(f"{len(words)} words, expected {LINE_CYCLES}")
    decoded, rd = decode_words(words, rd)
    pairs = scramble(decoded)

    def expect(cycle, slot, control, byte=None):
        got_control, got_byte = pairs[cycle][slot]
        if got_control != control or (byte is not None and got_byte != byte):
            wanted = ("K" if control else "D") + ("" if byte is None else f" {byte:#04x}")
            raise LinkError(f"cycle t0+{cycle} symbol {slot}: expected {wanted}, "
                            f"got {'K' if got_control else 'D'} {got_byte:#04x}")
        return got_byte

    # line-start packet
    expect(0, 0, True, K27_7)
    flags = expect(0, 1, False)
    number_low = expect(NUMBER_CYCLE, 0, False)
    number_high = expect(NUMBER_CYCLE, 1, False)
    if flags >> 3 or number_high >> 4:
        raise LinkError(f"reserved bits set in flags {flags:#04x} or line number {number_high:#04x}")
    for cycle in range(IDLE_CYCLE, PAYLOAD_CYCLE):
        expect(cycle, 0, True, K28_5)
        expect(cycle, 1, True, K28_5)

    # payload
    valid = bool(flags & 4)
    payload = []
    for cycle in range(PAYLOAD_CYCLE, CONTROL_CYCLE):
        if valid:
            payload.append((expect(cycle, 0, False), expect(cycle, 1, False)))
        else:
            expect(cycle, 0, True, K28_5)
            expect(cycle, 1, True, K28_5)

    # control and configuration packets
    expect(CONTROL_CYCLE, 0, True, K28_2)
    control = expect(CONTROL_CYCLE, 1, False)
    expect(CONFIG_CYCLE, 0, True, K28_3)
    config = [expect(CONFIG_CYCLE, 1, False), expect(CONFIG_CYCLE + 1, 0, False),
              expect(CONFIG_CYCLE + 1, 1, False), expect(CONFIG_CYCLE + 2, 0, False)]
    crc = expect(CONFIG_CYCLE + 2, 1, False) << 8 | expect(CONFIG_CYCLE + 3, 0, False)
    expect(CONFIG_CYCLE + 3, 1, True, K28_5)
    if crc != crc16_ccitt(config):
        raise LinkError(f"configuration CRC {crc:#06x}, expected {crc16_ccitt(config):#06x}")

    line = Line(pixels=unpack_pixels(payload) if valid else None, parity=(flags >> 1) & 1,
                frame_start=flags & 1, line_number=number_high << 8 | number_low,
                control=control, config=int.from_bytes(bytes(config), "big"))
    return line, rd

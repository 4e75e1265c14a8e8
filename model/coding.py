# =============================================================================
# coding.py
# CRC, scrambler and 8b/10b code of the link
# =============================================================================

RD_NEGATIVE = 0
RD_POSITIVE = 1


# =============================================================================
# CRC-16-CCITT
# =============================================================================

def crc16_ccitt(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021 if crc & 0x8000 else crc << 1) & 0xFFFF
    return crc


# =============================================================================
# Scrambler, x^16 + x^5 + x^4 + x^3 + 1 in Galois form
# =============================================================================

SCRAMBLER_SEED = 0xFFFF


def scrambler_step(state):
    out = state >> 15
    state = (state << 1) & 0xFFFF
    return (state ^ 0x0039 if out else state), out


def scrambler_cycle(state):
    """Advance 16 steps; return the new state and two keystream bytes."""
    keystream = 0
    for step in range(16):
        state, out = scrambler_step(state)
        keystream |= out << step
    return state, (keystream & 0xFF, keystream >> 8)


def keystream(cycles, state=SCRAMBLER_SEED):
    """Keystream byte pairs of consecutive cycles from a given state."""
    pairs = []
    for _ in range(cycles):
        state, pair = scrambler_cycle(state)
        pairs.append(pair)
    return pairs


# =============================================================================
# 8b/10b code tables, IEEE 802.3 clause 36
# =============================================================================

# 5b/6b, abcdei, column for RD-
CODE_6B = [
    0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
    0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
    0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
    0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011,
]
CODE_6B_K28 = 0b001111

# 3b/4b, fghj, column for RD-; index 8 is the alternate D.x.A7
CODE_4B_D = [0b1011, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110, 0b0111]
CODE_4B_K = [0b1011, 0b0110, 0b1010, 0b1100, 0b1101, 0b0101, 0b1001, 0b0111]
ALTERNATE_7 = {RD_NEGATIVE: (17, 18, 20), RD_POSITIVE: (11, 13, 14)}

K_CODES = [(28, y) for y in range(8)] + [(23, 7), (27, 7), (29, 7), (30, 7)]


def byte_of(x, y):
    return (y << 5) | x


K27_7 = byte_of(27, 7)
K28_2 = byte_of(28, 2)
K28_3 = byte_of(28, 3)
K28_5 = byte_of(28, 5)
D21_5 = byte_of(21, 5)


def ones(value):
    return bin(value).count("1")


def sub_block(code, width, rd, alternate=False):
    """Select the sub-block for the running disparity; return it and the RD after."""
    balanced = ones(code) * 2 == width
    if rd == RD_POSITIVE and (alternate or not balanced):
        code ^= (1 << width) - 1
    return code, rd ^ (not balanced)


def encode_byte(byte, rd, control=False):
    """Return the 10-bit code group abcdeifghj (a in bit 9) and the RD after."""
    x, y = byte & 31, byte >> 5
    if control and (x, y) not in K_CODES:
        raise ValueError(f"K{x}.{y} is not a valid control code")

    # 111000, 1100 and the balanced K28 sub-blocks still alternate with the RD
    six = CODE_6B_K28 if control and x == 28 else CODE_6B[x]
    six, rd = sub_block(six, 6, rd, six == 0b111000)

    if control:
        four = CODE_4B_K[y]
    elif y == 7 and x in ALTERNATE_7[rd]:
        four = CODE_4B_D[8]
    else:
        four = CODE_4B_D[y]
    four, rd = sub_block(four, 4, rd, control or four == 0b1100)
    return (six << 4) | four, rd


def flip(code):
    return ones(code) != 5


def build_decode_table():
    characters = [(False, byte) for byte in range(256)] + [(True, byte_of(x, y)) for x, y in K_CODES]
    table = {}
    for rd in (RD_NEGATIVE, RD_POSITIVE):
        for control, byte in characters:
            code, _ = encode_byte(byte, rd, control)
            table[rd, code] = (control, byte)
    return table


DECODE_TABLE = build_decode_table()


class CodeError(ValueError):
    pass


def decode_code(code, rd):
    """Return (control, byte, RD after) of a code group, checking the disparity."""
    entry = DECODE_TABLE.get((rd, code))
    if entry is None:
        if (rd ^ 1, code) in DECODE_TABLE:
            raise CodeError(f"disparity error on code group {code:010b}")
        raise CodeError(f"invalid code group {code:010b}")
    return entry[0], entry[1], rd ^ flip(code)


# =============================================================================
# Link symbols and words
# =============================================================================

CLOCK_BITS = 0b10


def encode_pair(pair, rd):
    """Code two characters (control, byte) into one 24-bit link word.

    Symbol 1 is coded with RD xor flip0, as the encoder's second stage does.
    """
    (control0, byte0), (control1, byte1) = pair
    code0, _ = encode_byte(byte0, rd, control0)
    rd1 = rd ^ flip(code0)
    code1, _ = encode_byte(byte1, rd1, control1)
    word = (CLOCK_BITS << 22) | (code0 << 12) | (CLOCK_BITS << 10) | code1
    return word, rd1 ^ flip(code1)


def decode_word(word, rd):
    """Split a link word into its two characters and return them with the RD after."""
    pair = []
    for symbol in (word >> 12, word & 0xFFF):
        if symbol >> 10 != CLOCK_BITS:
            raise CodeError(f"clock-transition bits {symbol >> 10:02b} in word {word:06x}")
        control, byte, rd = decode_code(symbol & 0x3FF, rd)
        pair.append((control, byte))
    return tuple(pair), rd

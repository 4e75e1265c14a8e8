#!/usr/bin/env python3
# =============================================================================
# model_selftest.py
# Known answers and round trips of the reference model
# =============================================================================

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import coding, line_buffer, mbist  # noqa: E402
from model.panel_tx_model import (  # noqa: E402
    LINE_CYCLES, Line, LinkError, clock_words, decode_line, decode_words, encode_line, encode_pairs,
    idle_words, line_characters, read_lead, scramble, training_words)

# Code groups abcdei fghj from the valid data and special code-group tables
# of IEEE 802.3 clause 36, as (RD-, RD+)
KNOWN_CODE_GROUPS = {
    "D0.0":  ("100111 0100", "011000 1011"),
    "D7.0":  ("111000 1011", "000111 0100"),
    "D10.2": ("010101 0101", "010101 0101"),
    "D11.7": ("110100 1110", "110100 1000"),
    "D17.7": ("100011 0111", "100011 0001"),
    "D21.5": ("101010 1010", "101010 1010"),
    "D23.7": ("111010 0001", "000101 1110"),
    "K27.7": ("110110 1000", "001001 0111"),
    "K28.2": ("001111 0101", "110000 1010"),
    "K28.3": ("001111 0011", "110000 1100"),
    "K28.5": ("001111 1010", "110000 0101"),
}

COMMAS = ("0011111", "1100000")


def character(name):
    x, y = name[1:].split(".")
    return name[0] == "K", coding.byte_of(int(x), int(y))


def random_pixels(generator):
    return [generator.getrandbits(30) for _ in range(line_buffer.GROUP_PIXELS)]


# =============================================================================
# Checks, each returning a list of failures
# =============================================================================

def check_known_code_groups():
    failures = []
    for name, columns in KNOWN_CODE_GROUPS.items():
        control, byte = character(name)
        for rd, expected in enumerate(columns):
            code, _ = coding.encode_byte(byte, rd, control)
            if f"{code >> 4:06b} {code & 15:04b}" != expected:
                failures.append(f"{name} RD{'-+'[rd]}: {code:010b}, expected {expected}")
    return failures


def check_code_table():
    failures = []
    characters = [(False, byte) for byte in range(256)]
    characters += [(True, coding.byte_of(x, y)) for x, y in coding.K_CODES]
    seen = {}
    for control, byte in characters:
        codes = [coding.encode_byte(byte, rd, control) for rd in (0, 1)]
        disparities = [2 * coding.ones(code) - 10 for code, _ in codes]
        if disparities[0] not in (0, 2) or disparities[1] != -disparities[0]:
            failures.append(f"{'DK'[control]}{byte:#04x}: disparities {disparities}")
        for code, _ in codes:
            if seen.setdefault(code, (control, byte)) != (control, byte):
                failures.append(f"code group {code:010b} used twice")

    # run length and comma on a long random stream of data characters
    generator = random.Random(36)
    bits, rd = [], coding.RD_NEGATIVE
    for _ in range(20000):
        code, rd = coding.encode_byte(generator.randrange(256), rd)
        bits.append(f"{code:010b}")
    stream = "".join(bits)
    if "000000" in stream or "111111" in stream:
        failures.append("run of six equal bits in a data stream")
    if any(comma in stream for comma in COMMAS):
        failures.append("comma in a data stream")
    if not all(comma in f"{coding.encode_byte(coding.K28_5, rd, True)[0]:010b}"
               for comma, rd in zip(COMMAS, (0, 1))):
        failures.append("K28.5 holds no comma")
    return failures


def check_crc():
    failures = []
    # standard check value, then the CRC of CONFIG = 0 from the specification
    for data, expected in ((b"123456789", 0x29B1), (bytes(4), 0x84C0)):
        if coding.crc16_ccitt(data) != expected:
            failures.append(f"CRC of {data!r}: {coding.crc16_ccitt(data):#06x}, expected {expected:#06x}")
    return failures


def check_scrambler():
    failures = []
    # first cycle worked by hand from the Galois recurrence, second from the specification
    state, pair = coding.scrambler_cycle(coding.SCRAMBLER_SEED)
    if (state, pair) != (0x0328, (0xFF, 0x17)):
        failures.append(f"first cycle: state {state:#06x}, keystream {pair}")
    if coding.scrambler_cycle(state)[1] != (0xC0, 0x14):
        failures.append(f"second cycle: keystream {coding.scrambler_cycle(state)[1]}")

    state, period = coding.scrambler_step(coding.SCRAMBLER_SEED)[0], 1
    while state != coding.SCRAMBLER_SEED and period <= 1 << 16:
        state, period = coding.scrambler_step(state)[0], period + 1
    if period != 65535:
        failures.append(f"scrambler period {period}, expected 65535")
    return failures


def check_link_words():
    failures = []
    words, rd = clock_words(4)
    if words != [0xAAAAAA] * 4 or rd != coding.RD_NEGATIVE:
        failures.append(f"clock pattern {[f'{word:06x}' for word in words]}")
    # K28.5 RD-, then K28.5 RD+, with 2'b10 ahead of each
    words, rd = idle_words(2)
    if words != [0x8FAB05] * 2 or rd != coding.RD_NEGATIVE:
        failures.append(f"idle pattern {[f'{word:06x}' for word in words]}")
    return failures


def check_line_round_trip():
    failures = []
    generator = random.Random(944)
    lines = [Line(random_pixels(generator), parity=1, frame_start=1, line_number=0),
             Line(random_pixels(generator), parity=0, frame_start=0, line_number=0xABC,
                  control=0x5A, config=0x12345678),
             Line(None, parity=1, frame_start=0, line_number=2249, control=0xFF, config=0xFFFFFFFF)]
    for line in lines:
        for rd in (coding.RD_NEGATIVE, coding.RD_POSITIVE):
            words, rd_after = encode_line(line, rd)
            flips = sum(coding.flip((word >> shift) & 0x3FF) for word in words for shift in (12, 0))
            if len(words) != LINE_CYCLES or rd_after != rd ^ (flips & 1):
                failures.append(f"line {line.line_number}: {len(words)} words, RD chain broken")
            decoded, rd_decoded = decode_line(words, rd)
            if decoded != line or rd_decoded != rd_after:
                failures.append(f"line {line.line_number} RD {rd}: round trip differs")

    # training then a line, decoded as one stream
    words, rd = training_words(3, 17, 5)
    line_words, _ = encode_line(lines[1], rd)
    if decode_line(line_words, rd)[0] != lines[1]:
        failures.append("line after training differs")
    return failures


def check_decoder_rejects():
    failures = []
    line = Line(list(range(line_buffer.GROUP_PIXELS)), parity=0, frame_start=0, line_number=7, config=0xCAFE0001)
    words, _ = encode_line(line)
    wrong_rd = decode_words(words[:1])[1] ^ 1

    # line-start code and CRC low byte changed before scrambling
    no_start = line_characters(line)
    no_start[0] = ((True, coding.K28_5), no_start[0][1])
    bad_crc = line_characters(line)
    bad_crc[-1] = ((False, bad_crc[-1][0][1] ^ 1), bad_crc[-1][1])

    cases = {
        "clock-transition bits": [words[0] ^ 0xC00000] + words[1:],
        "missing K27.7": encode_pairs(scramble(no_start), coding.RD_NEGATIVE)[0],
        "configuration CRC": encode_pairs(scramble(bad_crc), coding.RD_NEGATIVE)[0],
        "disparity": [words[0], coding.encode_pair(((False, 0), (False, 0)), wrong_rd)[0]] + words[2:],
        "short line": words[:-1],
    }
    for name, bad_words in cases.items():
        try:
            decode_line(bad_words)
            failures.append(f"decoder accepts a bad line ({name})")
        except LinkError:
            pass
    return failures


def check_line_buffer():
    failures = line_buffer.check_mapping()
    leads = set(read_lead())
    if len(leads) != 1:
        failures.append(f"read lead varies over the line: {sorted(leads)}")
    return failures


def check_mbist():
    failures = []
    if mbist.misr_step(0x8000, 0) != 0x100B or mbist.misr_fold(0, 0x00010002) != 0x0005:
        failures.append("MISR step or fold order")
    passed, signatures = mbist.run_bist(mbist.Bank())
    if not passed:
        failures.append("fault-free bank fails the BIST")
    if signatures[-1] != (0xD0ED, 0xD0ED):
        failures.append(f"last background signatures {signatures[-1]}, expected 0xD0ED twice")
    return failures


CHECKS = [check_known_code_groups, check_code_table, check_crc, check_scrambler, check_link_words,
          check_line_round_trip, check_decoder_rejects, check_line_buffer, check_mbist]


def main():
    passed = failed = 0
    for check in CHECKS:
        try:
            failures = check()
        except Exception as error:  # a crash fails the check
            failures = [f"{type(error).__name__}: {error}"]
        print(f"{'PASS' if not failures else 'FAIL'} {check.__name__}")
        for failure in failures[:10]:
            print(f"     {failure}")
        passed += not failures
        failed += bool(failures)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

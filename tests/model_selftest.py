#!/usr/bin/env python3
# =============================================================================
# model_selftest.py
# Known answers and round trips of the reference model
# =============================================================================

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import coding, lane_status, line_buffer, mbist  # noqa: E402
from model.lane_status import (  # noqa: E402
    CLOCK, CONFIG, DATA, EQ, EQ_CYCLES, LANES, LOCK_LOST, LOCK_SEEN, STATUS, WAIT, PartitionPort)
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


# =============================================================================
# Lane registers at the partition's ports
# =============================================================================

LINE_PERIOD = 944
STROBE_OFFSET = 100


class PortMaster:
    """Lock inputs, a line strobe every LINE_PERIOD cycles and one register access at a time."""

    def __init__(self, port):
        self.port = port
        self.cycle = 0
        self.lock = 0
        self.lock_edges = {}

    def run(self, cycles, **inputs):
        outputs = None
        for _ in range(cycles):
            for lane, value in self.lock_edges.pop(self.cycle, []):
                self.lock = self.lock & ~(1 << lane) | value << lane
            strobe = int(self.cycle % LINE_PERIOD == STROBE_OFFSET)
            outputs = self.port.step(self.lock, strobe, **inputs)
            self.cycle += 1
        return outputs

    def lock_at(self, lane, value, cycle=None):
        self.lock_edges.setdefault(self.cycle if cycle is None else cycle, []).append((lane, value))

    def run_to_line_position(self, position):
        self.run((STROBE_OFFSET + position - self.cycle) % LINE_PERIOD)

    def access(self, write, lane, register, data=0, access_cycle=None):
        """Access performed in access_cycle (A + 1), or as soon as possible; returns the read data."""
        first = self.cycle if access_cycle is None else access_cycle - 1
        if first < self.cycle:
            raise ValueError(f"access in cycle {first}, already at {self.cycle}")
        self.run(first - self.cycle)
        inputs = dict(request=1, write=write, address=16 * lane + register, write_data=data)
        early = self.run(2, **inputs)[0]
        ready, value = self.run(1, **inputs)
        if early or not ready or self.run(1)[0]:
            raise AssertionError(f"reg_ready not alone in cycle A + 2 of the access in cycle {first}")
        return value


def lock_lost_failures(port):
    """The LOCK_LOST events and cycles of the interface specification, run on one model."""
    failures = []
    master = PortMaster(port)

    def expect(lane, expected, what, access_cycle=None, mask=0xFFFFFFFF):
        value = master.access(0, lane, STATUS, access_cycle=access_cycle)
        if value & mask != expected & mask:
            failures.append(f"lane {lane}, {what}: STATUS {value:#010x}, expected {expected:#010x}")

    def relock(lanes):
        for lane in lanes:
            master.lock_at(lane, 1)
        master.run(LINE_PERIOD + 20)

    # first access after the reset, short training
    master.run(1)
    expect(0, CLOCK, "first access after the reset")
    for lane in range(LANES):
        master.access(1, lane, EQ_CYCLES, 3 + lane)
    relock(range(LANES))
    for lane in range(LANES):
        expect(lane, LOCK_SEEN | DATA, "trained")

    # reads around the set cycle S = K + 2 of three lanes
    lost = master.cycle + 4
    for lane, delay in ((0, 0), (1, 3), (2, 9)):
        master.lock_at(lane, 0, lost + delay)
    expect(0, DATA, "read in S", lost + 2)
    expect(1, LOCK_LOST | CLOCK, "read in S + 1", lost + 6)
    expect(2, LOCK_SEEN | DATA, "read in S - 1", lost + 10)
    expect(3, LOCK_SEEN | DATA, "locks of other lanes lost")
    relock(range(3))
    for lane in range(3):
        expect(lane, LOCK_LOST | LOCK_SEEN | DATA, "back in DATA")

    # writes that leave the flag, then the clear of one lane
    master.access(1, 0, STATUS, 0xFFFFFFF7)
    master.access(1, 0, CONFIG, 0xFFFFFFFF)
    expect(0, LOCK_LOST | LOCK_SEEN | DATA, "write of 0 to bit 3 and of another register")
    master.access(1, 1, STATUS, LOCK_LOST)
    for lane, expected in ((0, LOCK_LOST), (1, 0), (2, LOCK_LOST)):
        expect(lane, expected | LOCK_SEEN | DATA, "after the clear of lane 1")
    master.access(1, 0, STATUS, 0xFFFFFFFF)
    master.access(1, 2, STATUS, LOCK_LOST)

    # set and clear in S, a clear in CLOCK with lock still low
    lost = master.cycle + 4
    master.lock_at(3, 0, lost)
    master.access(1, 3, STATUS, LOCK_LOST, access_cycle=lost + 2)
    expect(3, LOCK_LOST | CLOCK, "set and clear in one cycle")
    master.access(1, 3, STATUS, LOCK_LOST)
    master.run(20)
    expect(3, CLOCK, "cleared in CLOCK")

    # lock lost in EQ and in WAIT, after the flags of the drops out of DATA are cleared
    master.access(1, 1, EQ_CYCLES, 600)
    master.lock_at(1, 0)
    master.lock_at(2, 0)
    master.run(10)
    master.access(1, 1, STATUS, LOCK_LOST)
    master.access(1, 2, STATUS, LOCK_LOST)
    master.lock_at(1, 1)
    master.run(10)
    expect(1, LOCK_SEEN | EQ, "training")
    master.lock_at(1, 0)
    master.run(10)
    expect(1, CLOCK, "lock lost in EQ")
    master.run_to_line_position(5)
    master.lock_at(2, 1)
    master.run(20)
    expect(2, LOCK_SEEN | WAIT, "waiting for a line")
    master.lock_at(2, 0)
    master.run(10)
    expect(2, CLOCK, "lock lost in WAIT")

    # core reset
    master.lock_at(0, 0)
    master.run(10)
    expect(0, LOCK_LOST | CLOCK, "before the reset")
    port.reset()
    expect(0, CLOCK, "first access after the core reset")
    return failures


class ClearWins(lane_status.Lane):
    def update_lock_lost(self, clear):
        if clear:
            self.lock_lost = 0
        elif self.lock_lost_set():
            self.lock_lost = 1


class ReadAfterSet(lane_status.Lane):
    @property
    def status(self):
        return super().status | (LOCK_LOST if self.lock_lost_set() else 0)


class SetOutsideData(lane_status.Lane):
    def lock_lost_set(self):
        return not self.lock_seen


def check_lock_lost():
    return lock_lost_failures(PartitionPort())


def check_lock_lost_rejects():
    failures = []
    for wrong in (ClearWins, ReadAfterSet, SetOutsideData):
        port = type(wrong.__name__, (PartitionPort,), {"lane_class": wrong})()
        if not lock_lost_failures(port):
            failures.append(f"the LOCK_LOST checks pass a wrong model ({wrong.__name__})")
    return failures


CHECKS = [check_known_code_groups, check_code_table, check_crc, check_scrambler, check_link_words,
          check_line_round_trip, check_decoder_rejects, check_line_buffer, check_mbist, check_lock_lost,
          check_lock_lost_rejects]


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

#!/usr/bin/env python3
# =============================================================================
# bist_fault_injection.py
# Coupling-fault coverage of the memory BIST march
# =============================================================================

import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.mbist import BACKGROUNDS, WORDS, Bank, run_bist  # noqa: E402

WORD_BITS = 32
VICTIM_WORDS = [0, 1, 2, 3, 254, 255, 256, 257, 510, 511]
TRANSITIONS = {"up": (0, 1), "down": (1, 0)}
REQUIRED_COVERAGE = 1.0


class CouplingFaultBank(Bank):
    """Bank with one idempotent coupling fault <transition, value>.

    A write that moves the aggressor cell through the transition forces the victim
    cell to the value afterwards, also when the write covers the victim's word.
    """

    def __init__(self, contents, aggressor, victim, transition, value):
        super().__init__(contents)
        self.aggressor = aggressor
        self.victim = victim
        self.transition = TRANSITIONS[transition]
        self.value = value

    def write(self, address, data):
        word, bit = self.aggressor
        before = (self.words[word] >> bit) & 1
        super().write(address, data)
        after = (self.words[word] >> bit) & 1
        if (before, after) == self.transition:
            victim_word, victim_bit = self.victim
            self.words[victim_word] &= ~(1 << victim_bit)
            self.words[victim_word] |= self.value << victim_bit


def faults():
    """(scope, side, transition, value, aggressor, victim) for every neighbour fault."""
    for victim_word in VICTIM_WORDS:
        for bit in range(WORD_BITS):
            for transition in TRANSITIONS:
                for value in (0, 1):
                    for side, offset in (("below", -1), ("above", 1)):
                        if 0 <= victim_word + offset < WORDS:
                            yield ("between words", side, transition, value,
                                   (victim_word + offset, bit), (victim_word, bit))
                        if 0 <= bit + offset < WORD_BITS:
                            yield ("within a word", side, transition, value,
                                   (victim_word, bit + offset), (victim_word, bit))


def coverage(backgrounds, contents):
    detected, injected = Counter(), Counter()
    for scope, side, transition, value, aggressor, victim in faults():
        kind = (scope, f"<{transition},{value}> aggressor {side}")
        bank = CouplingFaultBank(contents, aggressor, victim, transition, value)
        passed, _ = run_bist(bank, backgrounds)
        injected[kind] += 1
        detected[kind] += not passed
    return detected, injected


def report(title, detected, injected):
    print(f"\n{title}")
    print(f"  {'scope':<15} {'kind':<28} {'detected':>9} {'injected':>9} {'fraction':>9}")
    for scope, kind in sorted(injected):
        count, total = detected[scope, kind], injected[scope, kind]
        print(f"  {scope:<15} {kind:<28} {count:>9} {total:>9} {count / total:>9.3f}")
    total_detected, total = sum(detected.values()), sum(injected.values())
    print(f"  {'all':<15} {'':<28} {total_detected:>9} {total:>9} {total_detected / total:>9.3f}")
    return total_detected / total


def main():
    # power-up contents before the first background
    generator = random.Random(2250)
    contents = [generator.getrandbits(WORD_BITS) for _ in range(WORDS)]

    passed, signatures = run_bist(Bank(contents))
    print("fault-free run:", "pass" if passed else "FAIL")
    for (name, _), (reference, test) in zip(BACKGROUNDS, signatures):
        print(f"  {name:<22} reference {reference:04x}  test {test:04x}")

    solid = report("solid backgrounds alone", *coverage(BACKGROUNDS[:2], contents))
    full = report("all four backgrounds", *coverage(BACKGROUNDS, contents))

    failures = []
    if not passed:
        failures.append("fault-free run fails")
    if full < REQUIRED_COVERAGE:
        failures.append(f"coverage {full:.3f} below {REQUIRED_COVERAGE:.3f}")
    print(f"\nsolid backgrounds {solid:.3f}, all backgrounds {full:.3f}")
    print("FAIL: " + "; ".join(failures) if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

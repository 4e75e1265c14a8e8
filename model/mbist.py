# =============================================================================
# mbist.py
# Memory BIST march and MISR signature
# =============================================================================

WORDS = 512
WORD_MASK = 0xFFFFFFFF
MISR_TAPS = 0x100B


def misr_step(state, data):
    """One step of the MISR on x^16 + x^12 + x^3 + x + 1 with a 16-bit input."""
    feedback = MISR_TAPS if state & 0x8000 else 0
    return ((state << 1) & 0xFFFF) ^ feedback ^ data


def misr_fold(state, word):
    """Fold a 32-bit read, low half first."""
    return misr_step(misr_step(state, word & 0xFFFF), word >> 16)


# =============================================================================
# Backgrounds, in test order
# =============================================================================

def checkerboard(address):
    return 0xAAAAAAAA if address & 1 else 0x55555555


BACKGROUNDS = [
    ("solid 0", lambda address: 0x00000000),
    ("solid 1", lambda address: 0xFFFFFFFF),
    ("checkerboard", checkerboard),
    ("inverse checkerboard", lambda address: checkerboard(address) ^ WORD_MASK),
]


class Bank:
    def __init__(self, contents=None):
        self.words = list(contents) if contents is not None else [0] * WORDS

    def read(self, address):
        return self.words[address]

    def write(self, address, value):
        self.words[address] = value


# =============================================================================
# March
# =============================================================================

def march(bank, background):
    """Run one background; return the reference and test signatures."""
    addresses = range(WORDS)
    for address in addresses:
        bank.write(address, background(address))

    # prediction {up(r a); up(r a')}
    reference = 0
    for address in addresses:
        reference = misr_fold(reference, bank.read(address))
    for address in addresses:
        reference = misr_fold(reference, bank.read(address) ^ WORD_MASK)

    # base test {up(r a, w a')} then {up(r a')}
    # The write data is the inverse of the background, not of the read data.
    test = 0
    for address in addresses:
        test = misr_fold(test, bank.read(address))
        bank.write(address, background(address) ^ WORD_MASK)
    for address in addresses:
        test = misr_fold(test, bank.read(address))
    return reference, test


def run_bist(bank, backgrounds=BACKGROUNDS):
    """Signatures of every background and the pass flag of the bank."""
    signatures = [march(bank, pattern) for _, pattern in backgrounds]
    return all(reference == test for reference, test in signatures), signatures

# =============================================================================
# line_buffer.py
# Line buffer mapping and read schedule
# =============================================================================

LINKS_PER_PARTITION = 4
LINKS = 4 * LINKS_PER_PARTITION
BANKS = 16
ACTIVE_PIXELS = 3840
GROUP_PIXELS = ACTIVE_PIXELS // LINKS
WORDS_PER_GROUP = GROUP_PIXELS // BANKS
PIXELS_PER_CYCLE = 8
HALF_WORDS = 256
PIXEL_MASK = (1 << 30) - 1


def bank_address(x, parity):
    """Bank and word address of pixel x of a line of the given parity."""
    group, offset = divmod(x, GROUP_PIXELS)
    return (offset + group) % BANKS, HALF_WORDS * parity + WORDS_PER_GROUP * group + offset // 16


def pixel_word(pixel):
    return pixel & PIXEL_MASK


def read_cycle(step):
    """Cycle of read step i after the strobe cycle."""
    return 1 + 15 * step // 8


def read_step(step, parity):
    """Reads of one step: bank -> (address, link that receives the word)."""
    reads = {}
    for bank in range(BANKS):
        group = (bank - step) % BANKS
        if group < LINKS:
            reads[bank] = (HALF_WORDS * parity + WORDS_PER_GROUP * group + step // 16, group)
    return reads


# =============================================================================
# Checks
# =============================================================================

def check_mapping():
    """Return a list of violations of the mapping and read schedule (empty when clean)."""
    errors = []

    for parity in (0, 1):
        placed = {}
        for x in range(ACTIVE_PIXELS):
            bank, address = bank_address(x, parity)
            if address // HALF_WORDS != parity:
                errors.append(f"pixel {x} parity {parity}: address {address} outside its half")
            if (bank, address) in placed:
                errors.append(f"pixel {x} parity {parity}: bank {bank} address {address} "
                              f"also holds pixel {placed[bank, address]}")
            placed[bank, address] = x

        # writes, eight raster pixels a cycle
        for cycle in range(ACTIVE_PIXELS // PIXELS_PER_CYCLE):
            banks = {bank_address(PIXELS_PER_CYCLE * cycle + k, parity)[0] for k in range(PIXELS_PER_CYCLE)}
            if len(banks) != PIXELS_PER_CYCLE:
                errors.append(f"write cycle {cycle} parity {parity}: bank collision")

        # reads, one word a bank a step, link g gets pixel GROUP_PIXELS g + i
        for step in range(GROUP_PIXELS):
            reads = read_step(step, parity)
            links = sorted(group for _, group in reads.values())
            if links != list(range(LINKS)):
                errors.append(f"read step {step} parity {parity}: links served {links}")
            for bank, (address, group) in reads.items():
                if placed.get((bank, address)) != GROUP_PIXELS * group + step:
                    errors.append(f"read step {step} bank {bank}: link {group} gets the wrong pixel")

    cycles = [read_cycle(step) for step in range(GROUP_PIXELS)]
    if any(later <= earlier for earlier, later in zip(cycles, cycles[1:])):
        errors.append("two read steps share a cycle")
    return errors

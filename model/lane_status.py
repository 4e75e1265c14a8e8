# =============================================================================
# lane_status.py
# Training states and lane registers at the partition's ports
# =============================================================================

from dataclasses import dataclass, field

LANES = 4

# Training states
CLOCK, EQ, WAIT, DATA = range(4)

# Registers of a lane, at partition address 16 lane + register
CONFIG, CONTROL, EQ_CYCLES, STATUS = range(4)
EQ_CYCLES_RESET = 1024

# STATUS fields
STATE_MASK = 0x3
LOCK_SEEN = 0x4
LOCK_LOST = 0x8

SYNCHRONIZER_STAGES = 2


@dataclass
class Lane:
    config: int = 0
    control: int = 0
    eq_cycles: int = EQ_CYCLES_RESET
    state: int = CLOCK
    remaining: int = 0
    lock_stages: list = field(default_factory=lambda: [0] * SYNCHRONIZER_STAGES)
    lock_lost: int = 0

    @property
    def lock_seen(self):
        return self.lock_stages[-1]

    @property
    def status(self):
        return (LOCK_LOST if self.lock_lost else 0) | (LOCK_SEEN if self.lock_seen else 0) | self.state

    def read(self, register):
        return {CONFIG: self.config, CONTROL: self.control, EQ_CYCLES: self.eq_cycles,
                STATUS: self.status}.get(register, 0)

    def write(self, register, value):
        if register == CONFIG:
            self.config = value & 0xFFFFFFFF
        elif register == CONTROL:
            self.control = value & 0xFF
        elif register == EQ_CYCLES:
            self.eq_cycles = value & 0xFFFF

    def lock_lost_set(self):
        return self.state == DATA and not self.lock_seen

    def update_lock_lost(self, clear):
        """A set wins over a clear in the same cycle."""
        if self.lock_lost_set():
            self.lock_lost = 1
        elif clear:
            self.lock_lost = 0

    def next_state(self, line_start):
        """Training state and EQ count after this cycle."""
        if not self.lock_seen:
            return CLOCK, self.remaining
        if self.state == CLOCK:
            return (EQ if self.eq_cycles else WAIT), self.eq_cycles
        if self.state == EQ:
            return (WAIT if self.remaining == 1 else EQ), self.remaining - 1
        if self.state == WAIT and line_start:
            return DATA, self.remaining
        return self.state, self.remaining


class PartitionPort:
    """The register port and lane training of one partition, a cycle per call of step()."""

    lane_class = Lane

    def __init__(self):
        self.reset()

    def reset(self):
        self.lanes = [self.lane_class() for _ in range(LANES)]
        self.request = self.request_previous = self.write = 0
        self.address = self.write_data = 0
        self.line_start = 0
        self.ready = 0
        self.read_data = 0

    def read_register(self, address):
        lane, register = divmod(address, 16)
        return self.lanes[lane].read(register) if lane < LANES else 0

    def step(self, lock, line_strobe=0, request=0, write=0, address=0, write_data=0):
        """Take the inputs of one cycle; return reg_ready and reg_read_data of that cycle."""
        outputs = self.ready, self.read_data

        # register access, in the cycle after the request rises at the port
        access = self.request and not self.request_previous
        read_value = self.read_register(self.address) if access else self.read_data
        lane_number, register = divmod(self.address, 16)
        written = self.lanes[lane_number] if access and self.write and lane_number < LANES else None

        # lanes, then the written register at the end of the cycle
        for index, lane in enumerate(self.lanes):
            lane.update_lock_lost(lane is written and register == STATUS and bool(self.write_data & LOCK_LOST))
            lane.state, lane.remaining = lane.next_state(self.line_start)
            lane.lock_stages = [(lock >> index) & 1] + lane.lock_stages[:-1]
        if written is not None:
            written.write(register, self.write_data)

        # input registers and handshake
        self.ready = int(bool(access))
        self.read_data = read_value
        self.request_previous = self.request
        self.request, self.write, self.address, self.write_data = request, write, address, write_data
        self.line_start = line_strobe
        return outputs

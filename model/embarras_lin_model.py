# =============================================================================
# embarras_lin_model.py : cycle-exact reference model of Embarras-LIN
# =============================================================================

from collections import deque
from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

PHASES         = 8
SEGMENTS       = 64
COUNT_BITS     = 14
HISTORY_DEPTH  = 32
SAMPLE_LATENCY = 4
TX_LATENCY     = 2

CONTROL   = 0x00
DELAY     = 0x01
AMPLITUDE = 0x02
STEP      = 0x03
SEED      = 0x04

REGISTER_RANGE = {
    CONTROL:   (0, 1),
    DELAY:     (8, 31),
    AMPLITUDE: (0, 32767),
    STEP:      (0, 15),
    SEED:      (1, 2**31 - 1),
}

REGISTER_WRITE = 0x1
REGISTER_READ  = 0x2
TABLE_PRELOAD  = 0x3

OK         = 0x0
COMMAND    = 0x1
LENGTH     = 0x2
RANGE      = 0x3
NOT_FROZEN = 0x4
CORE_RESET = 0x5


def reset_seed(phase):
    return 0x1ACE0001 + phase


def reset_registers():
    return {CONTROL: 1, DELAY: 8, AMPLITUDE: 0, STEP: 8}


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def sat16(value):
    return max(-32768, min(32767, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# -----------------------------------------------------------------------------
# Table word
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Word:
    offset: int = 0
    slope:  int = 0
    acc1:   int = 0
    acc2:   int = 0
    hits:   int = 0


def unpack_word(value):
    return Word(offset=to_signed(value >> 48, 16),
                slope=(value >> 36) & 0xFFF,
                acc1=to_signed(value >> 20, 16),
                acc2=to_signed(value >> 4, 16),
                hits=value & 0xF)


def pack_word(word):
    return (((word.offset & 0xFFFF) << 48)
            | ((word.slope & 0xFFF) << 36)
            | ((word.acc1 & 0xFFFF) << 20)
            | ((word.acc2 & 0xFFFF) << 4)
            | (word.hits & 0xF))


# -----------------------------------------------------------------------------
# Sample path stages
# -----------------------------------------------------------------------------

def difference(count, previous):
    code = (count - previous) % (1 << COUNT_BITS)
    return code >> 8, code & 0xFF


def lfsr_next(state):
    feedback = ((state >> 30) ^ (state >> 27)) & 1
    return ((state << 1) & 0x7FFFFFFF) | feedback


def dither_sign(bit):
    return 1 if bit else -1


def rounded_step(slope, fraction):
    return (slope * fraction + 128) >> 8


def interpolate(offset, slope, fraction, amplitude, dither):
    return sat16(offset + rounded_step(slope, fraction) - amplitude * dither)


# -----------------------------------------------------------------------------
# Adaptation stages
# -----------------------------------------------------------------------------

def lms_fraction(fraction, fraction_bits):
    cleared = 8 - fraction_bits
    return (fraction >> cleared) << cleared


def product(y, dither):
    return y * dither


def scale(e, fraction):
    # Python floor division rounds toward minus infinity, as q requires.
    return (e * fraction) // 256


def accumulate(word, e, q):
    return sat16(word.acc1 + e), sat16(word.acc2 + q)


def step_word(word, sum1, sum2, step):
    if word.hits < 15:
        return Word(word.offset, word.slope, sum1, sum2, word.hits + 1)
    return Word(offset=sat16(word.offset + (sum1 >> step)),
                slope=clamp(word.slope + (sum2 >> step), 0, 4095))


def adapt(word, y, dither, fraction, step, fraction_bits=8):
    e = product(y, dither)
    q = scale(e, lms_fraction(fraction, fraction_bits))
    sum1, sum2 = accumulate(word, e, q)
    return step_word(word, sum1, sum2, step)


# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------

@dataclass
class Sample:
    cycle:    int
    segment:  int
    fraction: int
    dither:   int
    valid:    bool
    adapts:   bool
    y:        int = 0


class Lane:

    def __init__(self, phase, table, fraction_bits):
        self.phase = phase
        self.fraction_bits = fraction_bits
        self.words = [unpack_word(word) if isinstance(word, int) else word for word in table]
        self.registers = reset_registers()
        self.seed = reset_seed(phase)
        self.lfsr = self.seed
        self.dither_register = (self.lfsr >> 30) & 1
        self.history = deque([self.dither_register] * HISTORY_DEPTH, maxlen=HISTORY_DEPTH)
        self.previous_count = 0
        self.previous_valid = False
        self.in_flight = {}
        self.write_register = {}
        self.last_adapting_write = None

    @property
    def frozen(self):
        return self.registers[CONTROL] == 1

    def read_register(self, address):
        if address == SEED:
            return self.seed
        return self.registers[address]

    def write(self, address, value):
        if address == SEED:
            self.seed = value
            self.lfsr = value
        else:
            self.registers[address] = value

    def schedule(self, cycle, segment, word):
        if cycle in self.write_register:
            raise ValueError(f"phase {self.phase}: write register busy in cycle {cycle}")
        self.write_register[cycle] = (segment, word)

    def drive_dither(self, observed=None):
        pin = self.dither_register
        self.history.appendleft(pin if observed is None else observed)
        self.dither_register = (self.lfsr >> 30) & 1
        return pin

    def output(self, cycle):
        sample = self.in_flight.get(cycle - SAMPLE_LATENCY)
        if sample is None or not sample.valid:
            return None
        return sample

    def clock(self, cycle, count):

        # write register, forwarded to the read stage
        held = self.write_register.pop(cycle, None)
        if held is not None:
            segment, word = held
            self.words[segment] = word

        # capture and difference
        segment, fraction = difference(count, self.previous_count)
        dither = dither_sign(self.history[self.registers[DELAY]])
        valid = self.previous_valid
        adapts = valid and not self.frozen
        self.in_flight[cycle] = Sample(cycle, segment, fraction, dither, valid, adapts)
        if adapts:
            self.last_adapting_write = cycle + 8
        self.previous_count = count
        self.previous_valid = True

        # interpolate sample t = cycle - 2
        sample = self.in_flight.get(cycle - 2)
        if sample is not None and sample.valid:
            word = self.words[sample.segment]
            sample.y = interpolate(word.offset, word.slope, sample.fraction,
                                   self.registers[AMPLITUDE], sample.dither)

        # adapt sample t = cycle - 7, write register in t + 8
        # The write of sample t - 1 is held in this cycle, so the word read here
        # already holds every earlier sample, as the accumulate bypass gives.
        sample = self.in_flight.pop(cycle - 7, None)
        if sample is not None and sample.adapts:
            word = adapt(self.words[sample.segment], sample.y, sample.dither,
                         sample.fraction, self.registers[STEP], self.fraction_bits)
            self.schedule(cycle + 1, sample.segment, word)

        self.lfsr = lfsr_next(self.lfsr)

    def reset(self, count):
        self.write_register.clear()
        self.in_flight.clear()
        self.registers = reset_registers()
        self.seed = reset_seed(self.phase)
        self.lfsr = self.seed
        self.previous_count = count
        self.previous_valid = False
        self.last_adapting_write = None

    def table(self):
        return list(self.words)


# -----------------------------------------------------------------------------
# Packets
# -----------------------------------------------------------------------------

@dataclass
class Response:
    command: int
    status:  int
    tag:     int
    stamp:   int = 0
    data:    int = 0

    def status_word(self):
        return ((self.command & 0xF) << 28) | (self.status << 24) | (self.tag << 16) | (self.stamp & 0xFFFF)

    def words(self):
        return [(self.status_word(), False), (self.data & 0xFFFFFFFF, True)]


@dataclass
class Request:
    command:  int
    phase:    int
    tag:      int
    count:    int
    address:  int
    first:    int
    payload:  list = field(default_factory=list)

    @property
    def length(self):
        return 1 + len(self.payload)


def parse_request(packet):
    words = [word & 0xFFFFFFFF for word, _ in packet]
    lasts = [bool(last) for _, last in packet]
    if not words or not lasts[-1] or any(lasts[:-1]):
        raise ValueError("a request packet carries tlast on its last word only")
    header = words[0]
    return Request(command=header >> 28,
                   phase=(header >> 24) & 0x7,
                   tag=(header >> 16) & 0xFF,
                   count=(header >> 8) & 0xFF,
                   address=header & 0xFF,
                   first=header & 0x3F,
                   payload=words[1:])


def header_word(command, phase, tag=0, count=0, address=0):
    return (command << 28) | (phase << 24) | (tag << 16) | (count << 8) | address


def register_write_packet(phase, address, value, tag=0):
    return [(header_word(REGISTER_WRITE, phase, tag, address=address), False), (value, True)]


def register_read_packet(phase, address, tag=0):
    return [(header_word(REGISTER_READ, phase, tag, address=address), True)]


def preload_packet(phase, first, words, tag=0, count=None):
    count = len(words) if count is None else count
    packet = [(header_word(TABLE_PRELOAD, phase, tag, count=count, address=first), False)]
    for word in words:
        packet.append((word & 0xFFFFFFFF, False))
        packet.append((word >> 32, False))
    packet[-1] = (packet[-1][0], True)
    return packet


def preload_writes(request):
    """Segment words that a preload request may write, before any state check."""
    if not 1 <= request.count <= 64:
        return []
    complete = min(request.count, len(request.payload) // 2)
    writes = []
    for index in range(complete):
        low = request.payload[2 * index]
        high = request.payload[2 * index + 1]
        writes.append(((request.first + index) % SEGMENTS, (high << 32) | low))
    return writes


def core_reset_response(packet, written=0):
    request = parse_request(packet)
    data = written if request.command == TABLE_PRELOAD else 0
    return Response(request.command, CORE_RESET, request.tag, 0, data)


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

@dataclass
class Outputs:
    cycle:      int
    adc_dither: int
    dout_valid: int
    dout_data:  int
    tx_out:     int
    order_free: int = 0


def pack_bus(values, width):
    bus = 0
    for index, value in enumerate(values):
        bus |= (value & ((1 << width) - 1)) << (width * index)
    return bus


def unpack_bus(bus, width, count=PHASES):
    return [(bus >> (width * index)) & ((1 << width) - 1) for index in range(count)]


class Block:

    def __init__(self, tables=None, fraction_bits=8):
        if not 5 <= fraction_bits <= 8:
            raise ValueError("LMS_FRACTION_BITS is 5 to 8")
        if tables is None:
            tables = [[Word()] * SEGMENTS for _ in range(PHASES)]
        self.fraction_bits = fraction_bits
        self.lanes = [Lane(phase, tables[phase], fraction_bits) for phase in range(PHASES)]
        self.cycle = 0
        self.tx_pipe = deque([0] * TX_LATENCY)
        self.preloads = []
        self.free_windows = []

    # register and packet access, taking effect in self.cycle

    def execute(self, packet, first_write=None, accepted=None):
        request = parse_request(packet)
        response = Response(request.command, OK, request.tag)
        lane = self.lanes[request.phase]

        if request.command not in (REGISTER_WRITE, REGISTER_READ, TABLE_PRELOAD):
            response.status = COMMAND
            return response

        if request.command == REGISTER_WRITE:
            if request.length != 2:
                response.status = LENGTH
            elif request.address not in REGISTER_RANGE:
                response.status = RANGE
            else:
                low, high = REGISTER_RANGE[request.address]
                value = request.payload[0]
                if not low <= value <= high:
                    response.status = RANGE
                else:
                    lane.write(request.address, value)
                    response.stamp = self.cycle & 0xFFFF
            return response

        if request.command == REGISTER_READ:
            if request.length != 1:
                response.status = LENGTH
            elif request.address not in REGISTER_RANGE:
                response.status = RANGE
            else:
                response.data = lane.read_register(request.address)
                response.stamp = self.cycle & 0xFFFF
            return response

        return self._preload(request, response, lane, first_write, accepted)

    def _preload(self, request, response, lane, first_write, accepted):
        length_ok = request.length == 1 + 2 * request.count
        count_ok = 1 <= request.count <= 64

        # The header is judged before the length, so only an accepted
        # preload can end with LENGTH.
        if not count_ok:
            response.status = RANGE
            return response
        if not lane.frozen:
            response.status = NOT_FROZEN
            return response

        writes = preload_writes(request)
        response.status = OK if length_ok else LENGTH
        response.data = len(writes)
        if not writes:
            return response

        earliest = self.cycle
        if lane.last_adapting_write is not None:
            earliest = max(earliest, lane.last_adapting_write + 1)
        if first_write is None:
            first_write = earliest
        if first_write < earliest:
            raise ValueError(f"preload of phase {lane.phase} cannot write before cycle {earliest}")

        cycles = [first_write + index for index in range(len(writes))]
        for cycle, (segment, value) in zip(cycles, writes):
            lane.schedule(cycle, segment, unpack_word(value))
        response.stamp = cycles[-1] & 0xFFFF
        self.preloads.append((response, cycles))

        start = (self.cycle - 1 if accepted is None else accepted) + 1
        segments = {segment for segment, _ in writes}
        self.free_windows.append((lane.phase, start, cycles[-1], segments))
        return response

    def order_free(self, phase, cycle, segment):
        """True where 4.5 lets sample `cycle` read either the old or the new word."""
        for window_phase, start, stamp, segments in self.free_windows:
            if window_phase == phase and start <= cycle + 2 <= stamp and segment in segments:
                return True
        return False

    # one core cycle

    def step(self, counts, tx_in=0, reset=False, dither=None):
        cycle = self.cycle
        pins = 0
        valid = 1
        data = []
        free = 0

        for lane in self.lanes:
            observed = None if dither is None else (dither >> lane.phase) & 1
            pins |= lane.drive_dither(observed) << lane.phase

            sample = lane.output(cycle)
            if sample is None:
                valid = 0
                data.append(0)
            else:
                data.append(sample.y)
                if self.order_free(lane.phase, sample.cycle, sample.segment):
                    free |= 1 << lane.phase

            if reset:
                lane.reset(counts[lane.phase])
            else:
                lane.clock(cycle, counts[lane.phase])

        tx_out = self.tx_pipe.popleft()
        self.tx_pipe.append(tx_in)

        if reset:
            self._drop_cut_preloads(cycle)
            self.free_windows = []
            self.cycle = 0
        else:
            self.preloads = [(response, cycles) for response, cycles in self.preloads if cycles[-1] > cycle]
            self.cycle = cycle + 1

        dout = pack_bus(data, 16) if valid else 0
        return Outputs(cycle, pins, valid, dout, tx_out, free if valid else 0)

    def _drop_cut_preloads(self, reset_cycle):
        for response, cycles in self.preloads:
            written = sum(1 for cycle in cycles if cycle < reset_cycle)
            response.status = CORE_RESET
            response.stamp = 0
            response.data = written
        self.preloads = []

    def tables(self):
        return [lane.table() for lane in self.lanes]


# -----------------------------------------------------------------------------
# Trace replay
# -----------------------------------------------------------------------------

@dataclass
class TraceCommand:
    cycle:    int
    packet:   list
    accepted: int = None


def replay(counts, resets=None, commands=(), dither=None, tx=None, tables=None, fraction_bits=8):
    """Replays a trace indexed by cycle from its start.

    A row of counts is a list of eight counts or the 112-bit adc_count word.
    A register command takes effect in trace cycle `cycle` (its stamp). A
    preload's words go through the write register in consecutive cycles that
    end at `cycle` (its stamp), and `accepted` marks the cycle in which its
    header was taken. Commands are listed in the order they ran.
    """
    block = Block(tables, fraction_bits)
    pending = []
    for command in commands:
        request = parse_request(command.packet)
        start = command.cycle
        if request.command == TABLE_PRELOAD:
            start = command.cycle - max(len(preload_writes(request)), 1) + 1
            if command.accepted is not None:
                start = min(start, command.accepted + 1)
        pending.append((start, command))
    pending.sort(key=lambda item: item[0])

    offset = 0
    outputs, responses = [], []
    for index, row in enumerate(counts):
        in_reset = bool(resets and resets[index])
        while pending and pending[0][0] <= index and not in_reset:
            start, command = pending.pop(0)
            accepted = None if command.accepted is None else command.accepted - offset
            request = parse_request(command.packet)
            if request.command == TABLE_PRELOAD:
                first_write = command.cycle - max(len(preload_writes(request)), 1) + 1 - offset
                responses.append(block.execute(command.packet, first_write, accepted))
            else:
                responses.append(block.execute(command.packet))
        pins = None if dither is None else dither[index]
        word = 0 if tx is None else tx[index]
        if isinstance(row, int):
            row = unpack_bus(row, COUNT_BITS)
        outputs.append(block.step(row, word, in_reset, pins))
        if in_reset:
            offset = index + 1
    return outputs, responses, block

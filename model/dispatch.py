from dataclasses import dataclass, field

UNIT_LANES, UNIT_ADDSUB, UNIT_CORDIC, UNIT_CODEGEN, UNIT_SIN, UNIT_SOUT = range(6)
UNITS = 6

ERR_UNIT, ERR_SET, ERR_OVERLAP, ERR_LENGTH, ERR_NOPROD, ERR_CHAIN = range(1, 7)

LINEAR, STRIDED, BITREV, CONSTGEO = range(4)
SET_TW = 3

ALONE, CONSUMER, PRODUCER = range(3)

QUEUE_DEPTH = 8
EVENT_DEPTH = 16
ERROR_USED = 0x017E

# field name, low bit, width
LAYOUT = (
    ("unit", 0, 4),
    ("op", 4, 4),
    ("tag", 8, 8),
    ("src_a", 16, 6),
    ("src_b", 22, 6),
    ("dst", 28, 6),
    ("chain", 34, 1),
    ("chain_unit", 35, 4),
    ("reserved", 39, 1),
    ("length", 40, 12),
    ("src_pattern", 52, 2),
    ("dst_pattern", 54, 2),
    ("src_shift", 56, 4),
    ("dst_shift", 60, 4),
    ("param0", 64, 16),
    ("param1", 80, 16),
    ("param2", 96, 32),
)


@dataclass
class Command:
    unit: int = 0
    op: int = 0
    tag: int = 0
    src_a: int = 0
    src_b: int = 0
    dst: int = 0
    chain: int = 0
    chain_unit: int = 0
    reserved: int = 0
    length: int = 1
    src_pattern: int = LINEAR
    dst_pattern: int = LINEAR
    src_shift: int = 0
    dst_shift: int = 0
    param0: int = 0
    param1: int = 0
    param2: int = 0

    def encode(self):
        word = 0
        for name, low, width in LAYOUT:
            word |= (getattr(self, name) & ((1 << width) - 1)) << low
        return word

    @classmethod
    def decode(cls, word):
        return cls(**{name: (word >> low) & ((1 << width) - 1) for name, low, width in LAYOUT})


def bank_set(size, base):
    return (size << 4) | base


def set_mask(value):
    size, base = value >> 4, value & 15
    if size == SET_TW:
        return 0
    return (((1 << (2 << size)) - 1) << base) & 0xFFFF


def set_aligned(value):
    size, base = value >> 4, value & 15
    return size != SET_TW and base % (2 << size) == 0


def set_holds(value, length):
    size = value >> 4
    return length <= (256 if size == SET_TW else 256 * (2 << size))


def log2_floor(value):
    return max(value.bit_length() - 1, 0)


def pattern_ok(pattern, shift, bits):
    if pattern == STRIDED:
        return shift <= bits
    if pattern == CONSTGEO:
        return shift in (1, 2) and shift <= bits
    return True


def address_bit(pattern, shift, width, index_bit):
    if pattern == BITREV:
        return width - 1 - index_bit
    if pattern == STRIDED:
        return (index_bit + shift) % width
    if pattern == CONSTGEO:
        return (index_bit - shift) % width
    return index_bit


def lanes_spread(lanes, pattern, shift, length, value):
    """four lanes: their two lane bits must reach different bank bits"""
    if lanes <= 2:
        return True
    width = log2_floor(length)
    bank_bits = (value >> 4) + 1
    upper = address_bit(pattern, shift, width, width - 1) % bank_bits
    lower = address_bit(pattern, shift, width, width - 2) % bank_bits
    return upper != lower


@dataclass
class Need:
    code: int
    source: int
    destination: int
    twiddle: bool
    unit: int
    results: int


def check(c, role, lanes=2):
    is_lanes = c.unit == UNIT_LANES
    addsub = c.unit == UNIT_ADDSUB
    codegen = c.unit == UNIT_CODEGEN
    stream_in = c.unit == UNIT_SIN
    stream_out = c.unit == UNIT_SOUT
    fft = is_lanes and c.op <= 1

    reads_a = (is_lanes or addsub or c.unit == UNIT_CORDIC or stream_out or (codegen and c.op == 1)) and role != CONSUMER
    reads_b = addsub
    writes = not stream_out and role != PRODUCER
    vector_out = writes and not (is_lanes and c.op == 3) and not (codegen and c.op == 1)
    mask_a = set_mask(c.src_a) if reads_a else 0
    mask_b = set_mask(c.src_b) if reads_b else 0
    mask_d = set_mask(c.dst) if writes else 0

    op_limit = {UNIT_LANES: 3, UNIT_ADDSUB: 3, UNIT_CORDIC: 2, UNIT_CODEGEN: 1, UNIT_SIN: 0, UNIT_SOUT: 0}
    op_ok = c.unit in op_limit and c.op <= op_limit[c.unit]
    if c.chain and role != PRODUCER and c.chain_unit > UNIT_SOUT:
        op_ok = False

    bad_set = False
    if reads_a and not (set_aligned(c.src_a) and set_holds(c.src_a, c.length)):
        bad_set = True
    if reads_b and not (set_aligned(c.src_b) and set_holds(c.src_b, c.length)):
        bad_set = True
    if writes and not (stream_in and c.dst >> 4 == SET_TW) and not set_aligned(c.dst):
        bad_set = True
    if vector_out and not set_holds(c.dst, c.length):
        bad_set = True
    if is_lanes and ((reads_a and (2 << (c.src_a >> 4)) < lanes) or (writes and (2 << (c.dst >> 4)) < lanes)):
        bad_set = True

    bad_overlap = bool((mask_a & mask_d) or (mask_b & mask_d) or (mask_a & mask_b))

    power_of_two = c.length & (c.length - 1) == 0
    bits = log2_floor(c.length & 0xFFF)
    bad_length = c.length == 0 or c.length > 2048
    if (reads_a or reads_b) and not pattern_ok(c.src_pattern, c.src_shift, bits):
        bad_length = True
    if vector_out and not pattern_ok(c.dst_pattern, c.dst_shift, bits):
        bad_length = True
    if not power_of_two and (is_lanes or ((reads_a or reads_b) and c.src_pattern != LINEAR)
                             or (vector_out and c.dst_pattern != LINEAR)):
        bad_length = True
    if is_lanes and c.length < lanes:
        bad_length = True
    if fft and (c.length < 16 or c.src_pattern != CONSTGEO or c.src_shift != c.op + 1 or c.dst_pattern != LINEAR):
        bad_length = True
    if is_lanes and not bad_length and not bad_set:
        if reads_a and not lanes_spread(lanes, c.src_pattern, c.src_shift, c.length, c.src_a):
            bad_length = True
        if vector_out and not lanes_spread(lanes, c.dst_pattern, c.dst_shift, c.length, c.dst):
            bad_length = True

    if not op_ok:
        code = ERR_UNIT
    elif bad_set:
        code = ERR_SET
    elif bad_overlap:
        code = ERR_OVERLAP
    elif bad_length:
        code = ERR_LENGTH
    else:
        code = 0
    twiddle = is_lanes or (stream_in and writes and c.dst >> 4 == SET_TW)
    results = 1 if (is_lanes and c.op == 3) or (codegen and c.op == 1) else c.length
    return Need(code, mask_a | mask_b, mask_d, twiddle, (1 << (c.unit & 7)) & 0x3F, results)


def pair_code(head, following, lanes=2):
    """rejection code of a chained head whose producer is the following entry"""
    consumer = check(head, CONSUMER, lanes)
    producer = check(following, PRODUCER, lanes)
    unchainable = (head.unit == UNIT_LANES and head.op <= 1) or head.unit == UNIT_SIN
    unchainable = unchainable or (head.unit == UNIT_CODEGEN and head.op == 0)
    unchainable = unchainable or (following.unit == UNIT_LANES and following.op <= 1) or following.unit == UNIT_SOUT
    unchainable = unchainable or bool(following.chain) or following.unit == head.unit
    if following.unit != head.chain_unit:
        return ERR_NOPROD
    if unchainable or producer.code or producer.results != head.length:
        return ERR_CHAIN
    if producer.source & (consumer.source | consumer.destination):
        return ERR_CHAIN
    return 0


def completion_event(unit, tag, sat):
    return (int(bool(sat)) << 14) | (unit << 8) | tag


def error_event(code, tag):
    return 0x8000 | (code << 8) | tag


@dataclass
class Inputs:
    cmd_valid: bool = False
    cmd_data: int = 0
    unit_done: int = 0
    unit_sat: int = 0
    unit_last_read: int = 0
    tlast_error: bool = False
    clear_mask: int = 0
    clear_pulse: bool = False


@dataclass
class Outputs:
    cmd_ready: bool
    issue_valid: bool
    issue_cmd: Command
    issue2_valid: bool
    issue2_cmd: Command
    evt_valid: bool
    evt_data: int
    unit_busy: int
    bank_owned: int
    level: int
    error_bits: int


@dataclass
class Control:
    """Command queue, dispatcher and event queue, one step per core cycle.

    step returns the outputs that the registers drive during the cycle and
    then takes the clock edge. rst_q is the registered core reset, True while
    the domain runs.
    """
    lanes: int = 2
    rst_q: bool = False
    ready: bool = False
    port: object = None
    queue: list = field(default_factory=list)
    busy: int = 0
    source: list = field(default_factory=lambda: [0] * UNITS)
    destination: list = field(default_factory=lambda: [0] * UNITS)
    tw_read: bool = False
    tw_write: bool = False
    tags: list = field(default_factory=lambda: [0] * UNITS)
    done_q: int = 0
    last_read_q: int = 0
    issue_valid: bool = False
    issue_cmd: object = None
    issue2_valid: bool = False
    issue2_cmd: object = None
    err: object = None
    events: list = field(default_factory=list)
    out_valid: bool = False
    out_data: int = 0
    error: int = 0
    clear_seen: bool = False
    cmd_count: int = 0
    evt_count: int = 0

    def owned(self):
        bits = 0
        for unit in range(UNITS):
            bits |= self.source[unit] | self.destination[unit]
        return bits

    def level(self):
        return len(self.queue) + (self.port is not None)

    def outputs(self):
        return Outputs(
            cmd_ready=self.ready and self.rst_q,
            issue_valid=self.issue_valid,
            issue_cmd=self.issue_cmd,
            issue2_valid=self.issue2_valid,
            issue2_cmd=self.issue2_cmd,
            evt_valid=self.out_valid and self.rst_q,
            evt_data=self.out_data,
            unit_busy=self.busy,
            bank_owned=self.owned(),
            level=self.level(),
            error_bits=self.error,
        )

    def decide(self):
        """issue-and-mark decision of this cycle: (kind, error code)"""
        if not self.queue:
            return None, 0
        head = self.queue[0]
        following = self.queue[1] if len(self.queue) > 1 else None
        need = check(head, CONSUMER if head.chain else ALONE, self.lanes)
        if need.code:
            return "reject", need.code
        tw_busy = self.tw_read or self.tw_write
        owned = self.owned()
        if not head.chain:
            if need.unit & self.busy or (need.source | need.destination) & owned or (need.twiddle and tw_busy):
                return None, 0
            return "alone", 0
        if following is None:
            return None, 0
        code = pair_code(head, following, self.lanes)
        if code:
            return "reject", code
        producer = check(following, PRODUCER, self.lanes)
        if (need.unit | producer.unit) & self.busy:
            return None, 0
        if (need.source | need.destination | producer.source) & owned:
            return None, 0
        if (need.twiddle or producer.twiddle) and tw_busy:
            return None, 0
        return "pair", 0

    def step(self, inputs, rst_q_next=True):
        out = self.outputs()
        if not self.rst_q:
            self.reset()
            self.rst_q = rst_q_next
            return out

        take = inputs.cmd_valid and out.cmd_ready
        held = self.level() + take
        kind, code = self.decide()

        # events that arise in this cycle, error first
        arrivals = []
        if self.err is not None:
            arrivals.append(error_event(*self.err))
        for unit in range(UNITS):
            if inputs.unit_done >> unit & 1:
                arrivals.append(completion_event(unit, self.tags[unit], inputs.unit_sat >> unit & 1))
        send = bool(self.events)
        if out.evt_valid:
            self.evt_count = (self.evt_count + 1) & 0xFFFFFFFF
        if send:
            self.out_data = self.events.pop(0)
        self.out_valid = send
        self.events.extend(arrivals)
        assert len(self.events) <= EVENT_DEPTH, "event queue overflow"

        # ERROR
        error_set = 0
        if self.err is not None:
            error_set |= 1 << self.err[0]
        if inputs.tlast_error:
            error_set |= 1 << 8
        error_set &= ERROR_USED
        clear = inputs.clear_mask if inputs.clear_pulse and not self.clear_seen else 0
        self.error = (self.error & ~clear & 0xFFFF) | error_set
        self.clear_seen = inputs.clear_pulse

        # release, A0 rule
        for unit in range(UNITS):
            if self.done_q >> unit & 1:
                self.source[unit] = 0
                self.destination[unit] = 0
                self.busy &= ~(1 << unit)
        if self.done_q >> UNIT_LANES & 1:
            self.tw_read = False
        if self.done_q >> UNIT_SIN & 1:
            self.tw_write = False
        self.done_q = inputs.unit_done
        self.last_read_q = inputs.unit_last_read

        # issue and mark
        self.issue_valid = kind in ("alone", "pair")
        self.issue2_valid = kind == "pair"
        self.err = None
        if kind == "reject":
            self.err = (code, self.queue[0].tag)
            self.queue.pop(0)
        elif kind is not None:
            started = [self.queue.pop(0)]
            if kind == "pair":
                started.append(self.queue.pop(0))
            self.issue_cmd = started[0]
            if kind == "pair":
                self.issue2_cmd = started[1]
            for position, c in enumerate(started):
                need = check(c, (CONSUMER if c.chain else ALONE) if position == 0 else PRODUCER, self.lanes)
                self.busy |= need.unit
                self.source[c.unit] = need.source
                self.destination[c.unit] = need.destination
                self.tags[c.unit] = c.tag
                if need.twiddle and c.unit == UNIT_LANES:
                    self.tw_read = True
                if need.twiddle and c.unit == UNIT_SIN:
                    self.tw_write = True

        # queue and port register; ready does not count this cycle's pops
        if self.port is not None:
            self.queue.append(self.port)
        self.port = Command.decode(inputs.cmd_data) if take else None
        if take:
            self.cmd_count = (self.cmd_count + 1) & 0xFFFFFFFF
        self.ready = held < QUEUE_DEPTH
        self.rst_q = rst_q_next
        return out

    def reset(self):
        self.__init__(lanes=self.lanes)


@dataclass
class StubUnits:
    """units that finish a fixed time after they take a command, for unit benches

    A unit that takes its command in cycle t pulses last_read in cycle
    t + latency - 1 and done in cycle t + latency, with latency =
    max(2, param1[7:0]) and the saturation flag from param1[8].
    """
    pending: dict = field(default_factory=dict)

    def take(self, cycle, command):
        latency = max(2, command.param1 & 0xFF)
        self.pending[command.unit] = (cycle + latency, bool(command.param1 >> 8 & 1))

    def pulses(self, cycle):
        done = last_read = sat = 0
        for unit, (finish, flag) in list(self.pending.items()):
            if cycle == finish - 1:
                last_read |= 1 << unit
            if cycle == finish:
                done |= 1 << unit
                sat |= int(flag) << unit
                del self.pending[unit]
        return done, sat, last_read

    def reset(self):
        self.pending.clear()


def run(offers, cycles, lanes=2, resets=(), clears=(), tlast_errors=()):
    """Run commands through the control path with stub units.

    offers is a list of (gap, Command): the command is offered gap cycles
    after the previous one was taken. resets lists the cycles in which the
    registered core reset is active, clears maps a cycle to the clear mask
    of a register write (high for that cycle and the next), tlast_errors
    lists cycles with a stream-in tlast mismatch. Returns the events as
    (cycle, data), the issues and the handshakes as (cycle, tag), and the
    outputs of the last cycle.
    """
    control = Control(lanes=lanes)
    units = StubUnits()
    events = []
    issues = []
    takes = []
    pending = list(offers)
    wait = pending[0][0] if pending else 0
    clear_until = -1
    clear_mask = 0
    reset_cycles = set(resets)
    out = None
    for cycle in range(cycles):
        if cycle in reset_cycles:
            units.reset()
        done, sat, last_read = units.pulses(cycle)
        if cycle in clears:
            clear_mask = clears[cycle]
            clear_until = cycle + 1
        inputs = Inputs(unit_done=done, unit_sat=sat, unit_last_read=last_read,
                        tlast_error=cycle in tlast_errors,
                        clear_mask=clear_mask, clear_pulse=cycle <= clear_until)
        if pending and wait == 0:
            inputs.cmd_valid = True
            inputs.cmd_data = pending[0][1].encode()
        out = control.step(inputs, rst_q_next=(cycle + 1) not in reset_cycles)
        if pending and wait == 0 and out.cmd_ready and inputs.cmd_valid:
            takes.append((cycle, pending[0][1].tag))
            pending.pop(0)
            wait = pending[0][0] if pending else 0
        elif pending and wait > 0:
            wait -= 1
        if out.evt_valid:
            events.append((cycle, out.evt_data))
        if out.issue_valid and cycle not in reset_cycles:
            units.take(cycle, out.issue_cmd)
            issues.append((cycle, out.issue_cmd.tag))
        if out.issue2_valid and cycle not in reset_cycles:
            units.take(cycle, out.issue2_cmd)
            issues.append((cycle, out.issue2_cmd.tag))
    return events, issues, takes, out

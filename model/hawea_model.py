import re
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

PORTS = 16
GROUP_PORTS = 4
COMPRESSORS = 4
MAX_COMPARATORS = 4
QUEUE_DEPTH = 4
EVENT_FIFO_DEPTH = {"c": 7, "f": 6}
RECORD_FIFO_DEPTH = 64
TRACE_DEPTH = 2048
TRACE_BANKS = 8
DELTA_LIMIT = 1 << 22
DELTA_MASK = DELTA_LIMIT - 1
WORD = 0xFFFFFFFF
END = 0xFFFFFFFF

MATCH = 0
TIMESTAMP = 1
STOP_MARKER = 2
DRAINED_MARKER = 3

ADVANCE = 0
STOP = 1
TRACE_STOP = 2

PERIOD = {"m": Fraction(1000, 1066), "c": Fraction(1), "f": Fraction(5, 4)}
COMPRESSOR_DOMAIN = ("c", "c", "f", "m")

# pipeline depths in cycles of the port or compressor clock
STAMP_DELAY = 2
QUEUE_DELAY = 3
EVENT_WRITE_DELAY = 3
SYNC_STAGES = 2
STOPPED_CYCLES = 2

GLOBAL_BASE = 0x0000
PORT_BASE = 0x1000
COMPRESSOR_BASE = 0x2000
EVENT_BASE = 0x3000
TRACE_BASE = 0x4000

# global registers
HUB_ID = 0x48444247
SCAN_CHAINS = 24
RELEASE_MAJOR = 0x02
RELEASE_MINOR = 0x04

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "hawea_dbg_pkg.sv"


def verilog_number(text):
    text = text.replace("_", "").strip()
    sized = re.fullmatch(r"(\d*)'([bdh])([0-9a-fA-F]+)", text)
    if sized:
        return int(sized.group(3), {"b": 2, "d": 10, "h": 16}[sized.group(2)])
    return int(text)


def package_value(name, path=PACKAGE):
    """Value of a localparam of the package, None if the file or the name is missing."""
    try:
        text = Path(path).read_text()
    except OSError:
        return None
    found = re.search(rf"localparam\b[^;=]*\b{name}\s*=\s*([^;]+);", text)
    return verilog_number(found.group(1)) if found else None


def package_comparators(path=PACKAGE, default=2):
    value = package_value("COMPARATORS", path)
    return default if value is None else value


def config_word(comparators):
    return RELEASE_MAJOR << 24 | RELEASE_MINOR << 16 | SCAN_CHAINS << 8 | comparators


def port_domain(port):
    if port < 8:
        return "c"
    if port < 12:
        return "f"
    return "m"


class RegisterError(ValueError):
    pass


# records

# The delta is two's complement, because round robin and the markers can emit a
# record stamped before the previous one.
def delta_fits(difference):
    difference &= WORD
    if difference >= 1 << 31:
        difference -= 1 << 32
    return -DELTA_LIMIT // 2 <= difference < DELTA_LIMIT // 2


def encode_record(kind, compressor, port, vector, delta, value):
    assert 0 <= delta < DELTA_LIMIT
    return ((kind & 3) << 62 | (compressor & 3) << 60 | (port & 3) << 58
            | (vector & 0xF) << 54 | delta << 32 | (value & WORD))


def decode_record(record):
    return {
        "kind": record >> 62 & 3,
        "compressor": record >> 60 & 3,
        "port": record >> 58 & 3,
        "vector": record >> 54 & 0xF,
        "delta": record >> 32 & DELTA_MASK,
        "value": record & WORD,
    }


def without_delta(record):
    return record & ~(DELTA_MASK << 32)


# configuration

@dataclass
class Comparator:
    select: int = 0
    mask: int = 0
    value: int = 0


@dataclass
class PortConfig:
    monitor_enable: bool = False
    stop_enable: bool = False
    trace_enable: bool = False
    record_select: int = 0
    comparators: list = field(default_factory=lambda: [Comparator() for _ in range(MAX_COMPARATORS)])
    count: int = 0
    saturated: bool = False


@dataclass
class StateConfig:
    mask: int = 0
    target: int = 0
    action: int = ADVANCE


class Configuration:
    def __init__(self, comparators):
        assert 1 <= comparators <= MAX_COMPARATORS
        self.comparators = comparators
        self.ports = [PortConfig() for _ in range(PORTS)]
        self.states = [StateConfig() for _ in range(4)]
        self.armed = False
        self.trace_enable = False
        self.freeze_at_wrap = False
        self.post_count = 0
        self.writes = []

    def mask_bits(self):
        per_port = (1 << self.comparators) - 1
        return sum(per_port << 4 * p for p in range(8))

    def write(self, address, data):
        if address & 3 or not 0 <= address <= 0xFFFF:
            raise RegisterError(f"unaligned or outside the window: {address:#x}")
        data &= WORD
        block = address & 0xF000
        offset = address & 0xFFF
        if block == GLOBAL_BASE:
            if offset not in (0x000, 0x004, 0x008):
                raise RegisterError(f"unmapped {address:#x}")
        elif block == PORT_BASE:
            self.write_port(offset >> 8, offset & 0xFF, data)
        elif block == COMPRESSOR_BASE:
            if offset >> 8 >= COMPRESSORS or offset & 0xFF not in (0x00, 0x04):
                raise RegisterError(f"unmapped {address:#x}")
        elif block == EVENT_BASE:
            self.write_event(offset, data)
        elif block == TRACE_BASE:
            self.write_trace(offset, data)
        else:
            raise RegisterError(f"unmapped {address:#x}")
        self.writes.append((address, data))

    # Only the global registers are read here. The model has no domain in reset, so
    # DOMAIN_STATUS shows both crossings open.
    def read(self, address):
        if address & 3 or not 0 <= address <= 0xFFFF:
            raise RegisterError(f"unaligned or outside the window: {address:#x}")
        if address & 0xF000 != GLOBAL_BASE:
            raise NotImplementedError(f"reads outside the global registers are not modelled: {address:#x}")
        offset = address & 0xFFF
        if offset == 0x000:
            return HUB_ID
        if offset == 0x004:
            return config_word(self.comparators)
        if offset == 0x008:
            return 0
        raise RegisterError(f"unmapped {address:#x}")

    def write_port(self, port, offset, data):
        config = self.ports[port]
        if offset == 0x00:
            config.monitor_enable = bool(data & 1)
            config.stop_enable = bool(data & 2)
            config.trace_enable = bool(data & 4)
            if data & 8:
                config.count, config.saturated = 0, False
        elif offset == 0x04:
            config.count, config.saturated = data, False
        elif offset == 0x0C:
            config.record_select = data & 7
        elif offset == 0x08:
            pass
        elif 0x10 <= offset < 0x10 + 0x10 * self.comparators and offset & 0xF in (0, 4, 8):
            comparator = config.comparators[(offset >> 4) - 1]
            if offset & 0xF == 0:
                comparator.select = data & 7
            elif offset & 0xF == 4:
                comparator.mask = data
            else:
                comparator.value = data
        else:
            raise RegisterError(f"unmapped port {port} offset {offset:#x}")

    def write_event(self, offset, data):
        if offset == 0x000:
            if data & 0xC:
                raise NotImplementedError("software STOP and RESUME are not modelled")
            if data & 2:
                self.armed = False
            elif data & 1:
                self.armed = True
        elif 0x010 <= offset < 0x050:
            state = self.states[(offset >> 4) - 1]
            kind = offset & 0xF
            if kind == 0x0:
                state.mask = state.mask & ~WORD | data & self.mask_bits()
            elif kind == 0x4:
                state.mask = state.mask & WORD | (data & self.mask_bits()) << 32
            elif kind == 0x8:
                state.target = data & 0xFFFF
            else:
                state.action = data & 3
        elif offset in (0x004, 0x050, 0x054, 0x058, 0x05C, 0x060, 0x064):
            pass
        else:
            raise RegisterError(f"unmapped event core offset {offset:#x}")

    def write_trace(self, offset, data):
        if offset == 0x000:
            self.trace_enable = bool(data & 1)
            self.freeze_at_wrap = bool(data & 4)
        elif offset == 0x004:
            self.post_count = min(data & 0xFFF, TRACE_DEPTH)
        elif offset in (0x008, 0x00C, 0x010, 0x040, 0x044, 0x048) or 0x020 <= offset < 0x03C:
            pass
        else:
            raise RegisterError(f"unmapped trace offset {offset:#x}")


# field comparators

def select_field(header, select, count):
    if select == 5:
        return count & WORD
    if select > 5:
        select = 0
    return header >> 8 * select & WORD


def compare(config, comparators, header, count):
    if not config.monitor_enable:
        return 0
    vector = 0
    for k in range(comparators):
        comparator = config.comparators[k]
        value = select_field(header, comparator.select, count)
        if (value ^ comparator.value) & comparator.mask == 0:
            vector |= 1 << k
    return vector


@dataclass
class Handshake:
    port: int
    cycle: int
    header: int


@dataclass
class Match:
    port: int
    cycle: int
    vector: int
    value: int
    traced: bool

    @property
    def stamp(self):
        return self.cycle + STAMP_DELAY

    @property
    def arrival(self):
        return self.cycle + QUEUE_DELAY


# handshake count

class HandshakeCount:
    """COUNT and count saturated of one port, one port cycle at a time.

    In one cycle a count clear goes before a COUNT write, which is then lost, and
    either goes before the handshake, which is then not counted. The handshake is
    compared and recorded with the count from before the cycle.
    """

    def __init__(self, count=0, saturated=False):
        self.count = count & WORD
        self.saturated = saturated

    def cycle(self, handshake=False, write=None, clear=False):
        seen = self.count
        if clear:
            self.reset()
        elif write is not None:
            self.count = write & WORD
            self.saturated = False
        elif handshake:
            if self.count == WORD:
                self.saturated = True
            else:
                self.count += 1
        return seen

    def reset(self):
        self.count = 0
        self.saturated = False


def monitor_port(configuration, port, handshakes, stall_from=None, counter=None, writes=None, clears=()):
    """Matches of one port, with the count taken before each handshake.

    COUNT writes ({cycle: value}) and count clears (cycles) are given in the port
    cycle in which they take effect. The count ends in the counter, if one is given.
    """
    config = configuration.ports[port]
    if counter is None:
        counter = HandshakeCount(config.count, config.saturated)
    writes = writes or {}
    clears = set(clears)
    by_cycle = {h.cycle: h for h in handshakes if stall_from is None or h.cycle < stall_from}
    matches = []
    for cycle in sorted(set(by_cycle) | set(writes) | clears):
        handshake = by_cycle.get(cycle)
        seen = counter.cycle(handshake is not None, writes.get(cycle), cycle in clears)
        if handshake is None:
            continue
        vector = compare(config, configuration.comparators, handshake.header, seen)
        if vector:
            value = select_field(handshake.header, config.record_select, seen)
            matches.append(Match(port, cycle, vector, value, config.trace_enable))
    return matches, counter.count


# trigger sequencer

def occurrences(mask, vectors, comparators):
    per_port = (1 << comparators) - 1
    return sum(1 for port, vector in vectors.items() if (vector & per_port) << 4 * port & mask)


class Sequencer:
    def __init__(self, states, comparators, armed=True):
        self.states = states
        self.comparators = comparators
        self.armed = armed
        self.state = 0
        self.count = 0
        self.fired = False
        self.action = None

    def cycle(self, vectors):
        """One mclk cycle. Returns the action taken in this cycle, or None."""
        if not self.armed or self.fired:
            return None
        current = self.states[self.state]
        total = self.count + occurrences(current.mask, vectors, self.comparators)
        if total < max(current.target, 1):
            self.count = total
            return None
        self.count = 0
        if current.action in (STOP, TRACE_STOP):
            self.fired = True
            self.action = current.action
        else:
            self.state = (self.state + 1) % 4
        return current.action


# compressor

@dataclass
class Emitted:
    cycle: int
    record: int


class Compressor:
    """One compressor in its own clock. Cycle t is the cycle in which the counter reads t."""

    def __init__(self, number, stop_enables):
        self.number = number
        self.stop_enables = stop_enables
        self.queues = [[] for _ in range(GROUP_PORTS)]
        self.next_port = 0
        self.last_time = 0
        self.held = None
        self.lost = 0
        self.emitted = []

    def run(self, matches, stop_cycle=None, stop_kind=STOP):
        matches = sorted((m for m in matches if m.traced), key=lambda m: (m.arrival, m.port))
        pending = list(matches)
        marker_due = stop_cycle is not None
        drained_due = stop_cycle is not None and stop_kind == STOP
        marker_cycle = None
        ready_cycle = None
        # the group's stopped report rises one cycle after the stall, and the drained marker needs it
        # in its own cycle and in the STOPPED_CYCLES before
        if stop_cycle is not None:
            ready_cycle = stop_cycle + (2 if any(self.stop_enables) else 1) + STOPPED_CYCLES
        cycle = min([m.arrival for m in matches] + ([stop_cycle] if stop_cycle is not None else []), default=0)

        while pending or self.held or any(self.queues) or (marker_due and marker_cycle is None) or drained_due:
            occupancy = [len(queue) for queue in self.queues]

            # output slot
            if self.held is not None:
                held, self.held = self.held, None
                self.emit(cycle, *held)
            elif marker_due and marker_cycle is None and cycle >= stop_cycle:
                self.emit(cycle, STOP_MARKER, 0, 0, 0, cycle)
                marker_cycle = cycle
            elif drained_due and marker_cycle is not None and cycle > marker_cycle and cycle >= ready_cycle \
                    and not any(self.queues) and not any(m.cycle < cycle <= m.arrival for m in pending):
                self.emit(cycle, DRAINED_MARKER, 0, 0, 0, cycle)
                drained_due = False
            else:
                for step in range(GROUP_PORTS):
                    port = (self.next_port + step) % GROUP_PORTS
                    if self.queues[port]:
                        entry = self.queues[port].pop(0)
                        self.emit(cycle, MATCH, port, entry.vector, entry.value, entry.stamp)
                        self.next_port = (port + 1) % GROUP_PORTS
                        break

            # queue input, full as seen at the start of the cycle
            while pending and pending[0].arrival == cycle:
                entry = pending.pop(0)
                port = entry.port % GROUP_PORTS
                if occupancy[port] >= QUEUE_DEPTH:
                    self.lost += 1
                else:
                    self.queues[port].append(entry)
            cycle += 1

            # skip idle cycles
            if self.held is None and not any(self.queues) and not (drained_due and marker_cycle is not None):
                wake = [pending[0].arrival] if pending else []
                if marker_due and marker_cycle is None:
                    wake.append(stop_cycle)
                if wake:
                    cycle = max(cycle, min(wake))
        return self.emitted

    def emit(self, cycle, kind, port, vector, value, time):
        # an out-of-range delta sends the full time first and holds the record for the next slot
        if self.held is None and not delta_fits(time - self.last_time):
            self.emitted.append(Emitted(cycle, encode_record(TIMESTAMP, self.number, port, 0, 0, time)))
            self.last_time = time
            self.held = (kind, port, vector, value, time)
            return
        delta = (time - self.last_time) & DELTA_MASK
        self.emitted.append(Emitted(cycle, encode_record(kind, self.number, port, vector, delta, value)))
        self.last_time = time


# trace merge

def bank_row(address):
    return address % TRACE_BANKS, address // TRACE_BANKS


class TraceMerge:
    def __init__(self, post_count, enable=True, freeze_at_wrap=False):
        self.post_count = min(post_count, TRACE_DEPTH)
        self.enable = enable
        self.freeze_at_wrap = freeze_at_wrap
        self.banks = [[None] * (TRACE_DEPTH // TRACE_BANKS) for _ in range(TRACE_BANKS)]
        self.clear()

    def clear(self):
        self.write_address = 0
        self.wrapped = False
        self.written = [0] * COMPRESSORS
        self.order = []
        self.frozen = False
        self.early = False
        self.stop_kind = None
        self.trigger_cycle = None
        self.stop_markers = 0
        self.drained_markers = 0
        self.counting_from = None
        self.post_records = 0
        self.wrap_cycle = None
        self.freeze_cycle = None

    def control(self, data):
        """TRACE_CTRL write, given before the cycle in which it takes effect."""
        self.enable = bool(data & 1)
        self.freeze_at_wrap = bool(data & 4)
        if data & 2:
            self.clear()

    @property
    def stop_seen(self):
        return self.stop_kind is not None

    def status(self):
        return (int(self.frozen) | int(self.stop_seen) << 1 | self.stop_markers << 4 | self.drained_markers << 8
                | int(self.early) << 12)

    def address_word(self):
        return int(self.wrapped) << 16 | self.write_address

    def stop(self, cycle, kind):
        if self.stop_kind is None and not self.frozen:
            self.stop_kind = kind
            self.trigger_cycle = cycle
            if kind == TRACE_STOP:
                self.counting_from = cycle + 1

    def cycle(self, cycle, records, isolated=()):
        """Write one mclk cycle's records, given as {source: record}."""
        wrapped_before = self.wrapped
        if self.stop_kind == STOP:
            for source in isolated:
                if source < 3:
                    self.stop_markers |= 1 << source
                    self.drained_markers |= 1 << source
        counting = self.counting_from is not None and cycle >= self.counting_from
        for source in sorted(records):
            record = records[source]
            if self.frozen or not self.enable:
                continue
            if counting and self.post_records >= self.post_count:
                continue
            bank, row = bank_row(self.write_address)
            self.banks[bank][row] = record
            self.order.append(record)
            self.written[source] += 1
            if self.write_address == TRACE_DEPTH - 1:
                self.wrapped = True
            self.write_address = (self.write_address + 1) % TRACE_DEPTH
            if counting:
                self.post_records += 1
            if self.stop_kind == STOP and not self.frozen:
                kind = record >> 62
                if kind == STOP_MARKER:
                    self.stop_markers |= 1 << source
                elif kind == DRAINED_MARKER:
                    self.drained_markers |= 1 << source
        if self.frozen:
            return
        if self.stop_kind == STOP and self.counting_from is None and self.stop_markers == 0xF:
            self.counting_from = cycle + 1
        if self.counting_from is not None and cycle + 1 >= self.counting_from and self.post_records >= self.post_count:
            self.frozen = True
        if self.stop_kind == STOP and self.drained_markers == 0xF and not self.frozen:
            self.frozen = True
            self.early = True

        # freeze at wrap follows the wrapped bit from the start of the cycle
        if self.freeze_at_wrap and wrapped_before:
            self.frozen = True
        if self.frozen:
            self.freeze_cycle = cycle
        if self.wrapped and not wrapped_before:
            self.wrap_cycle = cycle

    def read_back(self):
        start = self.write_address if self.wrapped else 0
        length = TRACE_DEPTH if self.wrapped else self.write_address
        result = []
        for step in range(length):
            bank, row = bank_row((start + step) % TRACE_DEPTH)
            result.append(self.banks[bank][row])
        return result


# crossings

@dataclass
class Timing:
    """Phase of each domain's cycle 0 (ns) and late-resolving synchronizer flops."""
    offset: dict = field(default_factory=lambda: {"m": Fraction(0), "c": Fraction(0), "f": Fraction(0)})
    event_extra: dict = field(default_factory=lambda: {"c": 0, "f": 0})
    command_extra: dict = field(default_factory=lambda: {"c": 0, "f": 0})
    record_extra: dict = field(default_factory=lambda: {"c": 0, "f": 0})

    def edge_time(self, domain, edge):
        return self.offset[domain] + edge * PERIOD[domain]

    def crossing(self, source, edge, destination, extra=0):
        """Destination cycle in which a value loaded at a source edge leaves a two-flop synchronizer."""
        if source == destination:
            return edge + SYNC_STAGES
        time = self.edge_time(source, edge) - self.offset[destination]
        first = time // PERIOD[destination] + 1
        return int(first) + SYNC_STAGES - 1 + extra


# whole hub

@dataclass
class Outcome:
    fired: bool
    state: int
    stop_command: bool
    trigger_cycle: object
    stop_cycles: dict
    emitted: list
    lost: list
    merge: TraceMerge
    counts: list
    written_records: list

    @property
    def written(self):
        return self.merge.written

    @property
    def frozen(self):
        return self.merge.frozen


def group_events(matches_by_port):
    """Event entries per domain, keyed by handshake cycle: {port: vector}."""
    entries = {"c": {}, "f": {}, "m": {}}
    for port, matches in enumerate(matches_by_port):
        for match in matches:
            entries[port_domain(port)].setdefault(match.cycle, {})[port] = match.vector
    return entries


class CrossingFifo:
    """Entries in write order with the mclk cycle from which each is visible; one read per cycle."""

    def __init__(self, entries, depth):
        self.entries = entries
        self.depth = depth
        self.next = 0
        self.visible = 0
        self.read_cycles = []

    def next_arrival(self):
        """Cycle from which the next unread entry is visible, or None."""
        return self.entries[self.next][0] if self.next < len(self.entries) else None

    def read(self, cycle):
        while self.visible < len(self.entries) and self.entries[self.visible][0] <= cycle:
            self.visible += 1
        assert self.visible - self.next <= self.depth, "crossing FIFO overflow"
        if self.next == self.visible:
            return None
        self.next += 1
        self.read_cycles.append(cycle)
        return self.entries[self.next - 1][1]


def check_writer_view(domain, write_edges, read_cycles, timing, depth):
    """The writer sees an entry until the read pointer, loaded at the end of the read cycle, has
    passed its two flops; a write that would find all depth entries counted is a false full."""
    freed = [timing.crossing("m", cycle + 1, domain) + 1 for cycle in read_cycles]
    for index, edge in enumerate(write_edges):
        counted = sum(1 for earlier in range(index) if earlier >= len(freed) or freed[earlier] > edge)
        assert counted < depth, f"event FIFO of domain {domain} full at write edge {edge} while mclk runs"


def run_sequencer(configuration, entries, timing):
    arrivals = {}
    for domain, by_cycle in entries.items():
        queue = []
        for cycle in sorted(by_cycle):
            edge = cycle + EVENT_WRITE_DELAY
            if domain == "m":
                visible = edge + SYNC_STAGES + 1
            else:
                visible = timing.crossing(domain, edge, "m", timing.event_extra[domain])
            queue.append((visible, by_cycle[cycle]))
        arrivals[domain] = queue

    sequencer = Sequencer(configuration.states, configuration.comparators, configuration.armed)
    last = max((queue[-1][0] for queue in arrivals.values() if queue), default=0)
    fifos = {domain: CrossingFifo(queue, EVENT_FIFO_DEPTH.get(domain, 4)) for domain, queue in arrivals.items()}
    cycle = 0
    trigger_cycle = None
    while cycle <= last + 4 * max(EVENT_FIFO_DEPTH.values()) and trigger_cycle is None:
        vectors = {}
        for fifo in fifos.values():
            entry = fifo.read(cycle)
            if entry is not None:
                vectors.update(entry)
        action = sequencer.cycle(vectors)
        if action in (STOP, TRACE_STOP):
            trigger_cycle = cycle
        cycle += 1

        # a cycle without events changes nothing
        arrivals = [a for a in (fifo.next_arrival() for fifo in fifos.values()) if a is not None]
        if arrivals and trigger_cycle is None:
            cycle = max(cycle, min(arrivals))

    for domain in EVENT_FIFO_DEPTH:
        edges = [cycle + EVENT_WRITE_DELAY for cycle in sorted(entries.get(domain, {}))]
        check_writer_view(domain, edges[:len(fifos[domain].read_cycles) + 1], fifos[domain].read_cycles,
                          timing, EVENT_FIFO_DEPTH[domain])
    return sequencer, trigger_cycle


def simulate(configuration, handshakes, timing=None):
    """Run one case from its register writes and handshakes.

    Each compressor runs cycle by cycle in its own clock, so the records of one
    compressor are exact. The crossings into and out of mclk follow from the
    clock periods, the phase of each domain and two synchronizer flops, plus an
    optional late-resolving cycle given by the timing. Whatever depends on the
    crossing latency (marker times, the order of sources in the trace, the mclk
    cycle of a trigger) is one possible outcome among several.

    Not modelled: resets, the step protocol, register reads, configuration
    writes during traffic, software STOP and RESUME, and drops at a full record
    FIFO (the FIFOs are checked never to fill).
    """
    timing = timing or Timing()
    by_port = [[h for h in handshakes if h.port == p] for p in range(PORTS)]

    # events, then the trigger
    free = [monitor_port(configuration, p, by_port[p])[0] for p in range(PORTS)]
    sequencer, trigger_cycle = run_sequencer(configuration, group_events(free), timing)

    # stop command in each domain
    stop_cycles = {}
    if trigger_cycle is not None:
        stop_cycles["m"] = trigger_cycle + 1
        for domain in ("c", "f"):
            stop_cycles[domain] = timing.crossing("m", trigger_cycle + 1, domain, timing.command_extra[domain])
    stopping = sequencer.action == STOP

    # matches with the stall applied
    matches_by_port = []
    counts = []
    for port in range(PORTS):
        stall_from = None
        if stopping and configuration.ports[port].stop_enable:
            stall_from = stop_cycles[port_domain(port)] + 1
        matches, count = monitor_port(configuration, port, by_port[port], stall_from)
        matches_by_port.append(matches)
        counts.append(count)

    # compressors
    emitted = []
    lost = []
    for number in range(COMPRESSORS):
        domain = COMPRESSOR_DOMAIN[number]
        ports = range(GROUP_PORTS * number, GROUP_PORTS * number + GROUP_PORTS)
        compressor = Compressor(number, [configuration.ports[p].stop_enable for p in ports])
        group = [m for p in ports for m in matches_by_port[p]]
        emitted.append(compressor.run(group, stop_cycles.get(domain), sequencer.action))
        lost.append(compressor.lost)

    # arrival at the merge
    queues = []
    for number in range(COMPRESSORS):
        domain = COMPRESSOR_DOMAIN[number]
        queue = []
        for item in emitted[number]:
            if domain == "m":
                visible = item.cycle + 1
            else:
                visible = timing.crossing(domain, item.cycle + 2, "m", timing.record_extra[domain]) + 1
            queue.append((visible, item.record))
        queues.append(queue)

    merge = TraceMerge(configuration.post_count, configuration.trace_enable, configuration.freeze_at_wrap)
    last = max((queue[-1][0] for queue in queues if queue), default=0)
    if merge.freeze_at_wrap:
        last += 2
    fifos = [CrossingFifo(queue, RECORD_FIFO_DEPTH) for queue in queues]
    cycle = 0
    while cycle <= last:
        if trigger_cycle is not None:
            if sequencer.action == STOP and cycle == trigger_cycle + 1:
                merge.stop(cycle, STOP)
            elif sequencer.action == TRACE_STOP and cycle == trigger_cycle + 1:
                merge.stop(cycle, TRACE_STOP)
        records = {}
        for source, fifo in enumerate(fifos):
            record = fifo.read(cycle)
            if record is not None:
                records[source] = record
        merge.cycle(cycle, records)
        cycle += 1

        # before the trigger and the wrap, a cycle without records changes nothing
        arrivals = [a for a in (fifo.next_arrival() for fifo in fifos) if a is not None]
        if merge.stop_kind is None and not (merge.freeze_at_wrap and merge.wrapped) and arrivals:
            wake = min(arrivals)
            if trigger_cycle is not None:
                wake = min(wake, trigger_cycle)
            cycle = max(cycle, wake)

    written_records = [[r for r in merge.order if r >> 60 & 3 == c] for c in range(COMPRESSORS)]
    return Outcome(
        fired=sequencer.fired,
        state=sequencer.state,
        stop_command=stopping,
        trigger_cycle=trigger_cycle,
        stop_cycles=stop_cycles,
        emitted=emitted,
        lost=lost,
        merge=merge,
        counts=counts,
        written_records=written_records,
    )


def compared(records):
    """Records of one compressor with the delta cleared where it is not compared."""
    result = []
    previous_marker = True
    for record in records:
        marker = record >> 62 in (STOP_MARKER, DRAINED_MARKER)
        result.append(without_delta(record) if marker or previous_marker else record)
        previous_marker = marker
    return result


def result_words(outcome):
    return ([int(outcome.fired), outcome.state, int(outcome.stop_command), sum(outcome.written)]
            + list(outcome.written) + [int(outcome.frozen)] + list(outcome.lost))

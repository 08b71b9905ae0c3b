"""Transaction-level reference model of the Contagem-FMA window engine."""

from collections import deque
from dataclasses import dataclass, field, fields

# sizes
WINDOWS = 256
BUFFER_LINES = 128
OPEN_LINES = 16
TAGS = 256
SYNC_SLOTS = 8
PARK_ENTRIES = 16
OUTSTANDING_LIMIT = 32767
COUNTER_MODULUS = 1 << 16
REQUEST_CREDIT_MAX = 63
LINE_BYTES = 64
FULL_MASK = (1 << LINE_BYTES) - 1
IDLE_CYCLES_RESET = 64

# host address
WINDOW_LSB = 20
INDEX_LSB = 6
INDEX_BITS = 14
APERTURE_MASK = (1 << 28) - 1

# control word values
OP_PUT, OP_GET, OP_ATOMIC, OP_RESERVED = range(4)
RELAXED, ORDERED, FENCED, ORDER_RESERVED = range(4)
FETCH_ADD, SWAP, COMPARE_SWAP, ATOMIC_RESERVED = range(4)

# header opcodes
HDR_PUT = 0x1
HDR_GET = 0x2
HDR_FETCH_ADD = 0x4
HDR_SWAP = 0x5
HDR_COMPARE_SWAP = 0x6
HDR_PUT_SIGNAL = 0x9
ATOMIC_OPCODES = {
    FETCH_ADD: HDR_FETCH_ADD,
    SWAP: HDR_SWAP,
    COMPARE_SWAP: HDR_COMPARE_SWAP,
    ATOMIC_RESERVED: HDR_FETCH_ADD,
}

# response kinds
RSP_ACK = 0
RSP_DATA = 1

# AXI codes
BURST_FIXED, BURST_INCR, BURST_WRAP = range(3)
OKAY = 0
SLVERR = 2

# configuration registers
REG_ID = 0x0000
REG_CONTROL = 0x0004
REG_STATUS = 0x0008
REG_DROPPED = 0x000C
REG_OUTSTANDING = 0x0010
REG_REMOTE_ERRORS = 0x0014
REG_DESC_WINDOW = 0x0020
REG_DESC_CTRL_LO = 0x0024
REG_DESC_CTRL_HI = 0x0028
REG_DESC_ADDR = (0x0030, 0x0034, 0x0038, 0x003C)
REG_DESC_COMMIT = 0x0040
ID_VALUE = {"base": 0x464D4101, "final": 0x464D4102}

# field layouts: name, lsb, width
CONTROL_FIELDS = (
    ("enable", 0, 1),
    ("operation", 1, 2),
    ("ordering", 3, 2),
    ("atomic", 5, 2),
    ("signal", 7, 1),
    ("signal_index", 8, 14),
)
ADDRESS_FIELDS = (
    ("node", 0, 12),
    ("handle", 12, 8),
    ("base", 20, 18),
    ("counter", 38, 8),
    ("increment", 46, 4),
)
HEADER_FIELDS = (
    ("opcode", 0, 4),
    ("adaptive", 4, 1),
    ("epoch", 5, 1),
    ("reference", 6, 8),
    ("node", 14, 12),
    ("handle", 26, 8),
    ("offset", 34, 18),
    ("counter", 52, 8),
    ("increment", 60, 4),
    ("operation", 64, 64),
)
RESPONSE_FIELDS = (
    ("kind", 0, 1),
    ("epoch", 1, 1),
    ("reference", 2, 8),
    ("status", 10, 2),
)
HEADER_BITS = 128
FLIT_BITS = HEADER_BITS + 8 * LINE_BYTES
RESPONSE_BITS = 128


class EngineStall(Exception):
    """The engine cannot take the transfer until something outside it moves."""


class PortClosed(Exception):
    """A transfer was offered to a port whose logic is in reset."""


def _pack(layout, record):
    word = 0
    for name, lsb, width in layout:
        value = int(getattr(record, name))
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value:#x} does not fit in {width} bits")
        word |= value << lsb
    return word


def _unpack(layout, word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, lsb, width in layout}


def _counter_add(value, amount=1):
    return (value + amount) % COUNTER_MODULUS


def _saturating_add(value):
    return min(value + 1, 0xFFFF)


def _masked_bytes(data, strobe):
    return bytes(data[b] if (strobe >> b) & 1 else 0 for b in range(LINE_BYTES))


# descriptor words

@dataclass(frozen=True)
class Control:
    enable: int = 0
    operation: int = OP_PUT
    ordering: int = RELAXED
    atomic: int = FETCH_ADD
    signal: int = 0
    signal_index: int = 0

    def encode(self):
        return _pack(CONTROL_FIELDS, self)

    @classmethod
    def decode(cls, word):
        return cls(**_unpack(CONTROL_FIELDS, word))

    @property
    def usable(self):
        return bool(self.enable) and self.operation != OP_RESERVED

    @property
    def in_order(self):
        return self.ordering != RELAXED

    @property
    def fenced(self):
        return self.ordering in (FENCED, ORDER_RESERVED)


@dataclass(frozen=True)
class Address:
    node: int = 0
    handle: int = 0
    base: int = 0
    counter: int = 0
    increment: int = 0

    def encode(self):
        return _pack(ADDRESS_FIELDS, self)

    @classmethod
    def decode(cls, word):
        return cls(**_unpack(ADDRESS_FIELDS, word))


# request and response flits

@dataclass(frozen=True)
class Request:
    opcode: int
    adaptive: int
    epoch: int
    reference: int
    node: int
    handle: int
    offset: int
    counter: int = 0
    increment: int = 0
    operation: int = 0
    payload: bytes = bytes(LINE_BYTES)

    @property
    def window(self):
        """Window of a put. A get or atomic carries its tag instead."""
        return self.reference if self.opcode in (HDR_PUT, HDR_PUT_SIGNAL) else None

    @property
    def is_put(self):
        return self.opcode in (HDR_PUT, HDR_PUT_SIGNAL)

    def flit(self):
        return build_request_flit(self)


def build_request_flit(request):
    if len(request.payload) != LINE_BYTES:
        raise ValueError("payload must be 64 bytes")
    header = _pack(HEADER_FIELDS, request)
    return header | int.from_bytes(request.payload, "little") << HEADER_BITS


def decode_request_flit(flit):
    if not 0 <= flit < (1 << FLIT_BITS):
        raise ValueError("request flit is 640 bits")
    header = flit & ((1 << HEADER_BITS) - 1)
    payload = (flit >> HEADER_BITS).to_bytes(LINE_BYTES, "little")
    return Request(payload=payload, **_unpack(HEADER_FIELDS, header))


@dataclass(frozen=True)
class Response:
    kind: int
    epoch: int
    reference: int
    status: int = 0

    def flit(self):
        return build_response_flit(self)


def build_response_flit(response):
    return _pack(RESPONSE_FIELDS, response)


def decode_response_flit(flit):
    if not 0 <= flit < (1 << RESPONSE_BITS):
        raise ValueError("response flit is 128 bits")
    return Response(**_unpack(RESPONSE_FIELDS, flit))


def response_for(request, status=0):
    """The response a well-behaved target sends for one request."""
    kind = RSP_ACK if request.is_put else RSP_DATA
    return Response(kind, request.epoch, request.reference, status)


def beat_addresses(awaddr, awlen, awsize, awburst):
    """Byte address of every beat of a burst (INCR and FIXED)."""
    step = 1 << awsize
    aligned = awaddr & ~(step - 1)
    addresses = []
    for beat in range(awlen + 1):
        if awburst == BURST_FIXED or beat == 0:
            addresses.append(awaddr)
        else:
            addresses.append((aligned + beat * step) & APERTURE_MASK)
    return addresses


# engine state records

@dataclass(eq=False)
class Line:
    buffer: int
    window: int
    index: int
    kind: str
    control: Control
    signal: bool
    data: bytearray = field(default_factory=lambda: bytearray(LINE_BYTES))
    mask: int = 0
    written: int = 0


@dataclass(eq=False)
class Item:
    kind: str
    window: int
    line: Line = None
    slot: int = None


@dataclass(eq=False)
class ParkingEntry:
    window: int
    items: deque
    target: int = None


@dataclass(eq=False)
class Sync:
    axi_id: int
    window: int
    target: int = None
    count: int = None


class FmaModel:
    """The window engine at transaction level.

    Host writes, syncs, descriptor writes and responses change the state at
    once. The back end moves one drain queue item or woken parked head per
    step(), and run() steps until nothing can move. Issued requests collect in
    self.requests in issue order. Where the interface leaves a choice free
    (which tag, which line of a relaxed window closes first) the model takes
    the lowest tag and the oldest line, so compare those as sets.
    revision="final" adds the signal lines, which the base ignores.
    """

    def __init__(self, revision="base", open_lines=OPEN_LINES):
        if revision not in ID_VALUE:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.open_line_limit = open_lines

        # descriptor macros keep their words through every reset
        self.control_words = [0] * WINDOWS
        self.address_words = [0] * WINDOWS

        # power-on is both resets together
        self.epoch = 0
        self.core_in_reset = False
        self.cfg_in_reset = False
        self.requests = []
        self.descriptor_in_core = False
        self.desc_commit_pending = False
        self._reset_core_state()
        self._reset_cfg_state()

    # resets

    def _reset_cfg_state(self):
        self.idle_cycles = IDLE_CYCLES_RESET
        self.desc_window = 0
        self.desc_ctrl = 0
        self.desc_addr = 0
        self.desc_response_owed = False
        self.cfg_write_responses = []
        if self.core_in_reset:
            self.desc_commit_pending = False

    def _reset_core_state(self):
        self.window_enable = [False] * WINDOWS
        self.issue_count = [0] * WINDOWS
        self.complete_count = [0] * WINDOWS
        self.sync_flag = [None] * WINDOWS
        self.tags = [None] * TAGS
        self.outstanding = 0
        self.credits = 0
        self.dropped = 0
        self.remote_errors = 0
        self.open_lines = []
        self.free_buffers = list(range(BUFFER_LINES))
        self.queue = deque()
        self.parking = {}
        self.woken = deque()
        self.syncs = [None] * SYNC_SLOTS
        self.sync_order = deque()
        self.write_responses = []
        self._write_sequence = 0

        # a descriptor write cut by rst_n alone is taken again after the sweep
        if self.cfg_in_reset:
            self.desc_commit_pending = False
        elif self.descriptor_in_core:
            self.desc_commit_pending = True
        self.descriptor_in_core = False

    @property
    def desc_busy(self):
        return self.desc_commit_pending or self.descriptor_in_core

    def set_rst_n(self, level):
        """Drive rst_n. The epoch toggles on every assertion of rst_n alone."""
        if not level and not self.core_in_reset:
            self.core_in_reset = True
            self.epoch = 0 if self.cfg_in_reset else self.epoch ^ 1
            self._reset_core_state()
        elif level and self.core_in_reset:
            # the counter sweep ends before any port opens
            self.core_in_reset = False
            if self.desc_commit_pending:
                self._start_descriptor()

    def set_cfg_rst_n(self, level):
        """Drive cfg_rst_n. The core keeps running and the epoch is kept.

        A descriptor write that is busy then is still carried out by the core,
        from the cleared staging registers, and its B response is lost.
        """
        if not level and not self.cfg_in_reset:
            self.cfg_in_reset = True
            if self.core_in_reset:
                self.epoch = 0
            self._reset_cfg_state()
        elif level and self.cfg_in_reset:
            self.cfg_in_reset = False

    def reset_core(self):
        self.set_rst_n(0)
        self.set_rst_n(1)

    def reset_cfg(self):
        self.set_cfg_rst_n(0)
        self.set_cfg_rst_n(1)

    # descriptor helpers

    def control(self, window):
        control = Control.decode(self.control_words[window])
        if self.revision == "base":
            control = Control(control.enable, control.operation, control.ordering, control.atomic)
        return control

    def address(self, window):
        address = Address.decode(self.address_words[window])
        if self.revision == "base":
            address = Address(address.node, address.handle, address.base)
        return address

    def write_descriptor(self, window, control, address):
        """Descriptor write through the registers, as software does it. Returns the B response."""
        words = (address.encode() >> (32 * n) & 0xFFFFFFFF for n in range(4))
        self.cfg_write(REG_DESC_WINDOW, window)
        self.cfg_write(REG_DESC_CTRL_LO, control.encode() & 0xFFFFFFFF)
        self.cfg_write(REG_DESC_CTRL_HI, control.encode() >> 32)
        for register, word in zip(REG_DESC_ADDR, words):
            self.cfg_write(register, word)
        return self.cfg_write(REG_DESC_COMMIT, 1)

    def _start_descriptor(self):
        self.desc_commit_pending = False
        window = self.desc_window
        self.control_words[window] = self.desc_ctrl
        self.window_enable[window] = bool(self.desc_ctrl & 1)
        self._flush(window)
        self.queue.append(Item("desc", window))
        self.descriptor_in_core = True

    # configuration port

    def cfg_write(self, address, data, strobe=0xF):
        """AXI4-Lite write. Returns the B response, or None while DESC_COMMIT holds it."""
        if self.cfg_in_reset:
            raise PortClosed("cfg_rst_n")
        descriptor_registers = (REG_DESC_WINDOW, REG_DESC_CTRL_LO, REG_DESC_CTRL_HI,
                                *REG_DESC_ADDR, REG_DESC_COMMIT)
        if address in descriptor_registers and self.desc_busy:
            return SLVERR
        bytemask = sum(0xFF << (8 * b) for b in range(4) if (strobe >> b) & 1)

        def merged(old):
            return (old & ~bytemask) | (data & bytemask)

        if address == REG_CONTROL:
            self.idle_cycles = merged(self.idle_cycles) & 0xFFFF
        elif address == REG_DESC_WINDOW:
            self.desc_window = merged(self.desc_window) & 0xFF
        elif address == REG_DESC_CTRL_LO:
            self.desc_ctrl = (self.desc_ctrl & ~0xFFFFFFFF) | merged(self.desc_ctrl & 0xFFFFFFFF)
        elif address == REG_DESC_CTRL_HI:
            self.desc_ctrl = (self.desc_ctrl & 0xFFFFFFFF) | merged(self.desc_ctrl >> 32) << 32
        elif address in REG_DESC_ADDR:
            shift = 32 * REG_DESC_ADDR.index(address)
            word = merged(self.desc_addr >> shift & 0xFFFFFFFF)
            self.desc_addr = (self.desc_addr & ~(0xFFFFFFFF << shift)) | word << shift
        elif address == REG_DESC_COMMIT:
            self.desc_response_owed = True
            self.desc_commit_pending = True
            if not self.core_in_reset:
                self._start_descriptor()
            return None
        elif address == REG_DROPPED:
            self.dropped = 0
        elif address == REG_REMOTE_ERRORS:
            self.remote_errors = 0
        else:
            return SLVERR
        return OKAY

    def cfg_read(self, address):
        """AXI4-Lite read. Returns (data, response)."""
        if self.cfg_in_reset:
            raise PortClosed("cfg_rst_n")
        status = int(self.desc_busy) | int(self.core_in_reset) << 1 | self.epoch << 2
        values = {
            REG_ID: ID_VALUE[self.revision],
            REG_CONTROL: self.idle_cycles,
            REG_STATUS: status,
            REG_DROPPED: self.dropped,
            REG_OUTSTANDING: self.outstanding,
            REG_REMOTE_ERRORS: self.remote_errors,
            REG_DESC_WINDOW: self.desc_window,
            REG_DESC_CTRL_LO: self.desc_ctrl & 0xFFFFFFFF,
            REG_DESC_CTRL_HI: self.desc_ctrl >> 32,
            REG_DESC_COMMIT: 0,
        }
        for number, register in enumerate(REG_DESC_ADDR):
            values[register] = self.desc_addr >> (32 * number) & 0xFFFFFFFF
        if address not in values:
            return 0, SLVERR
        return values[address], OKAY

    # host write port

    def host_write(self, awid, awaddr, beats, awsize=6, awburst=BURST_INCR):
        """One AXI4 write burst of (data, strobe) beats. Returns the B response code.

        Raises EngineStall when a beat needs a buffer line and the back end
        cannot free one. Beats before it have then been taken.
        """
        if self.core_in_reset:
            raise PortClosed("rst_n")
        response = OKAY
        if awburst not in (BURST_FIXED, BURST_INCR):
            response = SLVERR
        else:
            addresses = beat_addresses(awaddr, len(beats) - 1, awsize, awburst)
            for address, (data, strobe) in zip(addresses, beats):
                if not self._store(address, bytes(data), strobe):
                    response = SLVERR
        self.write_responses.append((awid, response))
        return response

    def write_line(self, window, index, data, strobe=FULL_MASK, awid=0):
        """A single-beat write of one line, the usual case in tests."""
        address = window << WINDOW_LSB | index << INDEX_LSB
        return self.host_write(awid, address, [(data, strobe)])

    def _store(self, address, data, strobe):
        window = address >> WINDOW_LSB & (WINDOWS - 1)
        index = address >> INDEX_LSB & ((1 << INDEX_BITS) - 1)
        control = self.control(window)
        if not self.window_enable[window] or not control.usable:
            return False

        # a beat without strobes is looked up and stores nothing
        if strobe == 0:
            return True
        if control.operation == OP_PUT:
            self._store_put(window, index, data, strobe, control)
        else:
            self._store_operation(window, index, data, strobe, control)
        return True

    def _store_put(self, window, index, data, strobe, control):
        signal = bool(control.signal) and control.signal_index == index

        # an open signal line is the only open line of its window
        closing = [line for line in self._open_of(window)
                   if line.index != index and (signal or line.signal)]
        if closing:
            self._need_buffer()
        for line in closing:
            self._close(line)
        hit = self._find_open(window, index)
        if hit is not None and hit.signal != signal:
            raise AssertionError("a store merges into a line of another signal mark")

        # R2-2: an in-order window merges only into its youngest line
        if control.in_order:
            window_lines = self._open_of(window)
            if hit is None or hit is not window_lines[-1]:
                self._need_buffer()
                self._flush(window)
                hit = None
        elif hit is None:
            self._need_buffer()

        line = hit
        if line is None:
            if len(self.open_lines) >= self.open_line_limit:
                self._close(min(self.open_lines, key=lambda open_line: open_line.written))
            line = self._allocate(window, index, "put", control, signal)
            self.open_lines.append(line)
        for byte in range(LINE_BYTES):
            if (strobe >> byte) & 1:
                line.data[byte] = data[byte]
        line.mask |= strobe
        self._write_sequence += 1
        line.written = self._write_sequence
        if line.mask == FULL_MASK:
            self._close(line)

    def _store_operation(self, window, index, data, strobe, control):
        self._need_buffer()
        self._flush(window)
        kind = "get" if control.operation == OP_GET else "atomic"
        line = self._allocate(window, index, kind, control, False)
        line.data[:] = _masked_bytes(data, strobe)
        line.mask = strobe
        self.queue.append(Item(kind, window, line))

    def _need_buffer(self):
        if not self.free_buffers:
            self.run()
        if not self.free_buffers:
            raise EngineStall("no free buffer line")

    def _allocate(self, window, index, kind, control, signal):
        buffer = self.free_buffers.pop(0)
        return Line(buffer, window, index, kind, control, signal)

    def _find_open(self, window, index):
        for line in self.open_lines:
            if line.window == window and line.index == index:
                return line
        return None

    def _open_of(self, window):
        return [line for line in self.open_lines if line.window == window]

    def _close(self, line):
        self.open_lines.remove(line)
        self.queue.append(Item("put", line.window, line))

    def _flush(self, window):
        for line in self._open_of(window):
            if line in self.open_lines:
                self._close(line)

    def idle_close(self, window=None, index=None):
        """Close open lines as the idle timer would, all of them or the one named."""
        if self.idle_cycles == 0:
            return 0
        chosen = [line for line in self.open_lines
                  if window is None or (line.window == window and (index is None or line.index == index))]
        closed = 0
        for line in chosen:
            if line in self.open_lines:
                before = len(self.open_lines)
                self._close(line)
                closed += before - len(self.open_lines)
        return closed

    # host read port (syncs)

    def host_read(self, arid, araddr):
        """Accept a sync. Returns its slot, or None while all eight are in use."""
        if self.core_in_reset:
            raise PortClosed("rst_n")
        if None not in self.syncs:
            return None
        window = araddr >> WINDOW_LSB & (WINDOWS - 1)
        slot = self.syncs.index(None)
        self.syncs[slot] = Sync(arid, window)
        self.sync_order.append(slot)
        self._flush(window)
        self.queue.append(Item("sync", window, slot=slot))
        return slot

    def take_read_responses(self):
        """R beats that can leave now, in acceptance order: (arid, rdata[15:0])."""
        beats = []
        while self.sync_order and self.syncs[self.sync_order[0]].count is not None:
            slot = self.sync_order.popleft()
            beats.append((self.syncs[slot].axi_id, self.syncs[slot].count))
            self.syncs[slot] = None
        return beats

    # request channel

    def request_credit(self, count=1):
        if self.credits + count > REQUEST_CREDIT_MAX:
            raise ValueError("request credit counter overflows")
        self.credits += count

    def run(self, limit=None):
        """Step the back end until nothing moves. Returns the requests issued."""
        first = len(self.requests)
        steps = 0
        while (limit is None or steps < limit) and self.step() is not None:
            steps += 1
        return self.requests[first:]

    def step(self):
        """Pass one woken head or queue head. Returns what happened, or None."""
        if self.core_in_reset:
            return None
        if self.woken:
            window = self.woken[0]
            return self._pass_parked(self.parking[window])
        if not self.queue:
            return None
        item = self.queue[0]

        # later items of a parked window join its list at the queue head
        entry = self.parking.get(item.window)
        if entry is not None:
            self.queue.popleft()
            entry.items.append(item)
            return "joined"

        # R2-3: a request that may park holds a free entry before D1
        if self._may_park(item) and len(self.parking) >= PARK_ENTRIES:
            return None
        outcome = self._pass(item)
        if outcome == "parked":
            self.queue.popleft()
            self.parking[item.window] = ParkingEntry(item.window, deque([item]),
                                                     self.issue_count[item.window])
        elif outcome is not None:
            self.queue.popleft()
        return outcome

    def _pass_parked(self, entry):
        item = entry.items[0]
        outcome = self._pass(item)
        if outcome is None:
            return None
        if outcome == "parked":
            entry.target = self.issue_count[entry.window]
            self.woken.popleft()
            return outcome
        entry.items.popleft()
        if not entry.items:
            del self.parking[entry.window]
            self.woken.popleft()
        return outcome

    def _may_park(self, item):
        if item.kind not in ("put", "get", "atomic"):
            return False
        return item.line.control.fenced or item.line.signal or self.sync_flag[item.window] is not None

    def _pass(self, item):
        window = item.window
        if item.kind == "sync":
            return self._record_sync(item)
        if item.kind == "desc":
            self.address_words[window] = self.desc_addr
            self.descriptor_in_core = False
            if self.desc_response_owed:
                self.desc_response_owed = False
                self.cfg_write_responses.append(OKAY)
            return "descriptor"
        if self._may_park(item) and self.complete_count[window] != self.issue_count[window]:
            return "parked"
        if self.credits == 0 or self.outstanding >= OUTSTANDING_LIMIT:
            return None
        if item.kind != "put" and None not in self.tags:
            return None
        self._issue(item)
        return "issued"

    def _record_sync(self, item):
        sync = self.syncs[item.slot]
        count = self.issue_count[item.window]
        sync.target = count
        if self.complete_count[item.window] == count:
            sync.count = count
        else:
            self.sync_flag[item.window] = count
        return "sync"

    def _issue(self, item):
        line = item.line
        window = item.window
        address = self.address(window)
        counter = increment = 0
        if line.kind == "put":
            opcode = HDR_PUT_SIGNAL if line.signal else HDR_PUT
            reference = window
            operation = line.mask
            if line.signal:
                counter = address.counter
                increment = address.increment
        else:
            tag = self.tags.index(None)
            self.tags[tag] = window
            reference = tag
            opcode = HDR_GET if line.kind == "get" else ATOMIC_OPCODES[line.control.atomic]
            operation = int.from_bytes(line.data[:8], "little")
        request = Request(
            opcode=opcode,
            adaptive=int(line.control.ordering == RELAXED),
            epoch=self.epoch,
            reference=reference,
            node=address.node,
            handle=address.handle,
            offset=(address.base + line.index) % (1 << 18),
            counter=counter,
            increment=increment,
            operation=operation,
            payload=bytes(line.data),
        )
        self.issue_count[window] = _counter_add(self.issue_count[window])
        self.outstanding += 1
        self.credits -= 1
        self.free_buffers.append(line.buffer)
        self.free_buffers.sort()
        self.requests.append(request)

    # response channel

    def respond(self, response):
        """Take one response (a Response or its 128-bit flit). Returns completed or dropped."""
        if self.core_in_reset:
            raise PortClosed("rst_n")
        if isinstance(response, int):
            response = decode_response_flit(response)
        if response.epoch != self.epoch:
            self.dropped = _saturating_add(self.dropped)
            return "dropped"
        if response.kind == RSP_DATA:
            window = self.tags[response.reference]
            if window is None:
                self.dropped = _saturating_add(self.dropped)
                return "dropped"
            self.tags[response.reference] = None
        else:
            window = response.reference
        if response.status:
            self.remote_errors = _saturating_add(self.remote_errors)
        self.complete_count[window] = _counter_add(self.complete_count[window])
        self.outstanding = (self.outstanding - 1) % COUNTER_MODULUS
        self._completed(window)
        return "completed"

    def _completed(self, window):
        count = self.complete_count[window]
        for sync in self.syncs:
            if sync is not None and sync.window == window and sync.count is None and sync.target == count:
                sync.count = count
        if self.sync_flag[window] == count:
            self.sync_flag[window] = None
        entry = self.parking.get(window)
        if entry is not None and entry.target == count and window not in self.woken:
            entry.target = None
            self.woken.append(window)

    # views for checkers

    def open_line_count(self, window=None):
        return len(self.open_lines) if window is None else len(self._open_of(window))

    def pending_syncs(self):
        return [sync for sync in self.syncs if sync is not None]

# Makiling-CMB reference model

import copy
from dataclasses import dataclass, field

# request operations
OP_READ = 0
OP_WRITE = 1
OP_FLUSH = 2
OP_RESERVED = 3

# response status
STATUS_OKAY = 0
STATUS_DENIED = 1
STATUS_ISOLATED = 2
STATUS_UNCORRECTABLE = 3

# sources
HOST0 = 0
HOST1 = 1
FETCH = 2
SOURCES = 3

# error kinds of FIRST_ERROR_INFO
KIND_CORRECTED = 0
KIND_UNCORRECTABLE = 1
KIND_ISOLATED_READ = 2
KIND_ISOLATED_WRITE = 3
KIND_DENIED_READ = 4
KIND_DENIED_WRITE = 5

# sizes
BANKS = 8
BANK_WORDS = 512
WORDS = BANKS * BANK_WORDS
WINDOWS = 8
FULL_BE = 0xFFFF
DATA_MASK = (1 << 128) - 1
COUNT_MAX = 0xFFFFFFFF
TAGS = 1024

# register offsets
REG_STATUS = 0x000
REG_CONTROL = 0x004
REG_WEIGHTS = 0x008
REG_OUTSTANDING0 = 0x00C
REG_OUTSTANDING1 = 0x010
REG_COUNT_CORRECTED = 0x020
REG_COUNT_UNCORRECTABLE = 0x024
REG_COUNT_ISOLATED = 0x028
REG_COUNT_DENIED = 0x02C
REG_FIRST_ERROR_ADDRESS = 0x030
REG_FIRST_ERROR_INFO = 0x034
REG_INJECT = 0x040
REG_CLEAR_FIRST = 0x050
REG_CLEAR_LAST = 0x054
REG_CLEAR_START = 0x058
REG_WINDOW_BASE = (0x100, 0x200)
WINDOW_STRIDE = 0x10

# window control bits
WINDOW_ENABLE = 1
WINDOW_READ = 2
WINDOW_WRITE = 4
WINDOW_PRIVATE = 8

# control register
CONTROL_RESET = 0x3
COUNTERS = {
    REG_COUNT_CORRECTED: "corrected",
    REG_COUNT_UNCORRECTABLE: "uncorrectable",
    REG_COUNT_ISOLATED: "isolated",
    REG_COUNT_DENIED: "denied",
}


class Unspecified(Exception):
    """Raised for a combination whose outcome the specification leaves open."""


def window_register(host, window, field_index):
    return REG_WINDOW_BASE[host] + WINDOW_STRIDE * window + 4 * field_index


def codeword_lane(bit):
    if bit < 64:
        return 0
    if bit < 128:
        return 1
    if bit < 136:
        return 0
    return 1


def merge_bytes(old, new, be):
    result = old
    for byte in range(16):
        if be >> byte & 1:
            mask = 0xFF << (8 * byte)
            result = (result & ~mask) | (new & mask)
    return result & DATA_MASK


def lane_bytes(lane):
    return 0x00FF if lane == 0 else 0xFF00


@dataclass
class Word:
    data: int = 0
    owner: int = 0
    private: int = 0
    flips: frozenset = frozenset()
    poisoned: tuple = (False, False)

    def lane_state(self, lane):
        if self.poisoned[lane]:
            return "uncorrectable"
        count = sum(1 for bit in self.flips if codeword_lane(bit) == lane)
        if count == 0:
            return "clean"
        if count == 1:
            return "corrected"
        return "uncorrectable"


@dataclass
class Window:
    base: int = 0
    limit: int = 0
    target: int = 0
    control: int = 0

    def permits(self, word_address, op):
        if not self.control & WINDOW_ENABLE:
            return False
        if not self.base <= word_address <= self.limit:
            return False
        needed = WINDOW_READ if op in (OP_READ, OP_RESERVED) else WINDOW_WRITE
        return bool(self.control & needed)


@dataclass
class Response:
    status: int
    data: int = 0


@dataclass
class Inject:
    first: int = 0
    second: int = 0
    two: int = 0
    bank: int = 0


@dataclass
class ErrorRecord:
    kind: int
    source: int
    address: int


class CmbModel:
    """Transaction-level model: requests take effect in the order they are applied."""

    def __init__(self):
        self.core_in_reset = False
        self.events = []
        self.core_reset()

    # resets
    def core_reset(self):
        self.memory = [Word() for _ in range(WORDS)]
        self.windows = [[Window() for _ in range(WINDOWS)] for _ in range(2)]
        self.control = CONTROL_RESET
        self.weights = 0
        self.counts = {name: 0 for name in COUNTERS.values()}
        self.first_error = None
        self.inject = Inject()
        self.armed = {}
        self.clear_first = 0
        self.clear_last = 0
        self.open_epoch = [0, 0]

    def apb_reset(self):
        pass

    def core_reset_across_write(self, address, data):
        """Reset the core during an APB write to address. Returns a copy of the model in which the
        write takes effect after the reset, the one other outcome the interface allows for a
        write that had not reached the core when the reset came."""
        self.core_reset()
        kept = copy.deepcopy(self)
        kept.apb_write(address, data)
        return kept

    # error accounting
    def record(self, kind, source, address):
        name = {
            KIND_CORRECTED: "corrected",
            KIND_UNCORRECTABLE: "uncorrectable",
            KIND_ISOLATED_READ: "isolated",
            KIND_ISOLATED_WRITE: "isolated",
            KIND_DENIED_READ: "denied",
            KIND_DENIED_WRITE: "denied",
        }[kind]
        self.counts[name] = min(COUNT_MAX, self.counts[name] + 1)
        if self.first_error is None:
            self.first_error = ErrorRecord(kind, source, address)
        self.events.append(ErrorRecord(kind, source, address))

    # port state
    def port_enabled(self, host):
        return bool(self.control >> host & 1)

    def discarding(self, host):
        return bool(self.control >> (2 + host) & 1)

    def respond(self, source, response):
        if source != FETCH and self.discarding(source):
            return None
        return response

    # requests
    def request(self, source, op, address, wdata=0, be=FULL_BE, func=0, private=0):
        """Apply one accepted request and return its response, or None."""
        if self.core_in_reset:
            raise Unspecified("request during core reset")
        if source != FETCH and not self.port_enabled(source):
            raise Unspecified("request on a disabled port is never accepted")
        wdata &= DATA_MASK
        if source == FETCH:
            return self.fetch_request(op, address, wdata, be, func, private)
        return self.host_request(source, op, address, wdata, be)

    def host_request(self, host, op, address, wdata, be):
        address &= 0xFFFFFFFF
        if op == OP_FLUSH:
            self.open_epoch[host] ^= 1
            return self.respond(host, Response(STATUS_OKAY))
        if op == OP_WRITE and be == 0:
            if self.translate(host, address, op) is None:
                raise Unspecified("write without byte enables outside every window")
            return None
        if op == OP_RESERVED:
            return self.respond(host, Response(STATUS_DENIED))
        hit = self.translate(host, address, op)
        if hit is None:
            if op == OP_WRITE:
                self.record(KIND_DENIED_WRITE, host, address)
                return None
            self.record(KIND_DENIED_READ, host, address)
            return self.respond(host, Response(STATUS_DENIED))
        offset, private = hit
        if op == OP_READ:
            return self.respond(host, self.bank_read(host, host, offset))
        self.bank_write(host, host, offset, wdata, be, private)
        return None

    def fetch_request(self, op, address, wdata, be, func, private):
        offset = (address >> 4) & 0xFFF
        if op in (OP_FLUSH, OP_RESERVED):
            return Response(STATUS_DENIED)
        if op == OP_READ:
            return self.bank_read(FETCH, func, offset)
        if be == 0:
            return None
        self.bank_write(FETCH, func, offset, wdata, be, private)
        return None

    def translate(self, host, address, op):
        word_address = address >> 4
        for window in self.windows[host]:
            if window.permits(word_address, op):
                offset = (word_address - window.base + window.target) & 0xFFF
                return offset, int(bool(window.control & WINDOW_PRIVATE))
        return None

    # bank behaviour
    def bank_read(self, source, func, offset):
        word = self.memory[offset]
        meta = word.lane_state(1)
        lower = word.lane_state(0)
        address = offset << 4
        # one error per access: isolated, then uncorrectable, then corrected
        if meta != "uncorrectable" and word.private and word.owner != func:
            self.record(KIND_ISOLATED_READ, source, address)
            return Response(STATUS_ISOLATED)
        if "uncorrectable" in (meta, lower):
            self.record(KIND_UNCORRECTABLE, source, address)
            return Response(STATUS_UNCORRECTABLE)
        if "corrected" in (meta, lower):
            self.record(KIND_CORRECTED, source, address)
        return Response(STATUS_OKAY, word.data)

    def bank_write(self, source, func, offset, wdata, be, private):
        bank = offset & 7
        if be == FULL_BE:
            flips = frozenset()
            armed = self.armed.pop(bank, None)
            if armed is not None:
                if max(armed.first, armed.second if armed.two else 0) > 143:
                    raise Unspecified("reserved injection position")
                if armed.two and armed.first == armed.second:
                    raise Unspecified("two-bit injection on one bit")
                flips = frozenset({armed.first, armed.second} if armed.two else {armed.first})
            self.memory[offset] = Word(wdata, func, private, flips, (False, False))
            return
        self.partial_write(source, func, offset, wdata, be, private)

    def partial_write(self, source, func, offset, wdata, be, private):
        word = self.memory[offset]
        meta = word.lane_state(1)
        lower = word.lane_state(0)
        address = offset << 4
        if meta != "uncorrectable" and word.private and word.owner != func:
            self.record(KIND_ISOLATED_WRITE, source, address)
            return
        states = (lower, meta)
        if "uncorrectable" in states:
            self.record(KIND_UNCORRECTABLE, source, address)
        elif "corrected" in states:
            self.record(KIND_CORRECTED, source, address)
        poisoned = tuple(state == "uncorrectable" for state in states)
        data = merge_bytes(word.data, wdata, be)
        self.memory[offset] = Word(data, func, private, frozenset(), poisoned)

    def region_clear(self):
        for offset in range(self.clear_first, self.clear_last + 1):
            self.memory[offset] = Word()

    # registers
    def register_map(self):
        names = {
            REG_STATUS, REG_CONTROL, REG_WEIGHTS, REG_OUTSTANDING0, REG_OUTSTANDING1,
            REG_COUNT_CORRECTED, REG_COUNT_UNCORRECTABLE, REG_COUNT_ISOLATED, REG_COUNT_DENIED,
            REG_FIRST_ERROR_ADDRESS, REG_FIRST_ERROR_INFO, REG_INJECT,
            REG_CLEAR_FIRST, REG_CLEAR_LAST, REG_CLEAR_START,
        }
        for host in range(2):
            for window in range(WINDOWS):
                for field_index in range(4):
                    names.add(window_register(host, window, field_index))
        return names

    def window_field(self, address):
        for host in range(2):
            start = REG_WINDOW_BASE[host]
            if start <= address < start + WINDOWS * WINDOW_STRIDE:
                window = (address - start) // WINDOW_STRIDE
                field_index = (address - start) % WINDOW_STRIDE // 4
                return self.windows[host][window], field_index
        return None

    def status(self):
        value = 1
        value |= self.open_epoch[0] << 2
        value |= self.open_epoch[1] << 3
        return value

    def apb_read(self, address):
        """Return (prdata, pslverr)."""
        if self.core_in_reset:
            return 0, 1
        if address & 3 or address not in self.register_map():
            return 0, 1
        if address == REG_STATUS:
            return self.status(), 0
        if address == REG_CONTROL:
            return self.control, 0
        if address == REG_WEIGHTS:
            return self.weights, 0
        if address in (REG_OUTSTANDING0, REG_OUTSTANDING1):
            return 0, 0
        if address in COUNTERS:
            return self.counts[COUNTERS[address]], 0
        if address == REG_FIRST_ERROR_ADDRESS:
            return (self.first_error.address if self.first_error else 0), 0
        if address == REG_FIRST_ERROR_INFO:
            if self.first_error is None:
                return 0, 0
            record = self.first_error
            return 1 | record.kind << 1 | record.source << 4, 0
        if address == REG_INJECT:
            inject = self.inject
            return inject.first | inject.second << 8 | inject.two << 16 | inject.bank << 24, 0
        if address == REG_CLEAR_FIRST:
            return self.clear_first << 4, 0
        if address == REG_CLEAR_LAST:
            return self.clear_last << 4, 0
        if address == REG_CLEAR_START:
            return 0, 0
        window, field_index = self.window_field(address)
        if field_index == 0:
            return window.base << 4, 0
        if field_index == 1:
            return window.limit << 4, 0
        if field_index == 2:
            return window.target << 4, 0
        return window.control, 0

    def apb_write(self, address, data):
        """Return pslverr."""
        data &= 0xFFFFFFFF
        if self.core_in_reset:
            return 1
        if address & 3 or address not in self.register_map():
            return 1
        if address in (REG_STATUS, REG_OUTSTANDING0, REG_OUTSTANDING1, REG_FIRST_ERROR_ADDRESS):
            return 0
        if address == REG_CONTROL:
            self.control = data & 0xF
        elif address == REG_WEIGHTS:
            self.weights = data & 0xFFF
        elif address in COUNTERS:
            self.counts[COUNTERS[address]] = 0
        elif address == REG_FIRST_ERROR_INFO:
            if data & 1:
                self.first_error = None
        elif address == REG_INJECT:
            self.inject = Inject(data & 0xFF, data >> 8 & 0xFF, data >> 16 & 1, data >> 24 & 7)
            if data >> 31 & 1:
                self.armed[self.inject.bank] = self.inject
        elif address == REG_CLEAR_FIRST:
            self.clear_first = data >> 4 & 0xFFF
        elif address == REG_CLEAR_LAST:
            self.clear_last = data >> 4 & 0xFFF
        elif address == REG_CLEAR_START:
            if data & 1:
                self.region_clear()
        else:
            window, field_index = self.window_field(address)
            if field_index == 0:
                window.base = data >> 4
            elif field_index == 1:
                window.limit = data >> 4
            elif field_index == 2:
                window.target = data >> 4 & 0xFFF
            else:
                window.control = data & 0xF
        return 0

    # arbitration
    def weight(self, source):
        value = self.weights >> (4 * source) & 0xF
        return value if value else 1

    def shares(self, costs):
        """Expected share of one bank's grants per source when every source is backlogged.

        costs[s] is 1 for reads and full writes and 2 for partial writes."""
        for source in range(SOURCES):
            if costs[source] == 2 and self.weight(source) % 2:
                raise Unspecified("odd weight for a source of partial writes")
        rates = [self.weight(source) / costs[source] for source in range(SOURCES)]
        total = sum(rates)
        return [rate / total for rate in rates]

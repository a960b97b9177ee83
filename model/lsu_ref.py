# ----------------------------------------------------------------------
# lsu_ref.py  Transaction-level reference model of Haast-LSU
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------

PA_BITS       = 44
LINE_BYTES    = 64
DWORD_BYTES   = 8
BEAT_DWORDS   = 4
NUM_SETS      = 128
NUM_WAYS      = 4
TAG_BITS      = 31
MASK64        = (1 << 64) - 1
ID_BASE       = 0x4C53_5500
COUNT_MAX     = (1 << 32) - 1

# ----------------------------------------------------------------------
# Address arithmetic
# ----------------------------------------------------------------------


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def effective_address(ra, rb=0, imm=0, indexed=False):
    offset = rb if indexed else sign_extend(imm, 16)
    return (ra + offset) & MASK64


def size_bytes(size_code):
    return 1 << size_code


def byte_addresses(ea, size):
    return [(ea + i) & MASK64 for i in range(size)]


# Any accessed byte with bits 63:44 set is an error, including a byte
# reached by wrapping past the top of the 64-bit space.
def address_error(ea, size):
    return any(address >> PA_BITS for address in byte_addresses(ea, size))


def is_split(ea, size):
    return (ea % DWORD_BYTES) + size > DWORD_BYTES


def halves(ea, size):
    """Doubleword halves as (doubleword address, first byte, byte count)."""
    first = ea % DWORD_BYTES
    if not is_split(ea, size):
        return [(ea >> 3, first, size)]
    low = DWORD_BYTES - first
    return [(ea >> 3, first, low), ((ea >> 3) + 1, 0, size - low)]


def tag_of(pa):
    return (pa >> 13) & ((1 << TAG_BITS) - 1)


def set_of(pa):
    return (pa >> 6) & (NUM_SETS - 1)


def dword_of(pa):
    return (pa >> 3) & 7


def line_of(pa):
    return pa >> 6


def bank_of(pa, way):
    return (way << 2) | ((pa >> 3) & 3)


def bank_row(pa):
    return (set_of(pa) << 1) | ((pa >> 5) & 1)


# ----------------------------------------------------------------------
# Load and store data
# ----------------------------------------------------------------------


def load_value(raw, size, signed=False, reverse=False):
    """raw holds the accessed bytes in address order."""
    data = bytes(raw[:size])
    if reverse:
        data = data[::-1]
    value = int.from_bytes(data, "little")
    if signed:
        value = sign_extend(value, 8 * size)
    return value & MASK64


def store_bytes(rs, size, reverse=False):
    data = (rs & ((1 << (8 * size)) - 1)).to_bytes(size, "little")
    return data[::-1] if reverse else data


# ----------------------------------------------------------------------
# Cache contents
# ----------------------------------------------------------------------


class LineMissing(Exception):
    def __init__(self, lines):
        super().__init__("lines not valid: " + ", ".join(hex(line) for line in lines))
        self.lines = lines


@dataclass
class Way:
    valid: bool = False
    tag: int = 0
    dirty: bool = False
    data: list = field(default_factory=lambda: [None] * (LINE_BYTES // DWORD_BYTES))


@dataclass
class EvictBeat:
    beat: int
    set: int
    way: int
    tag: int
    line_valid: bool
    dirty: bool
    data: bytes


class Cache:
    """Valid ways, tags, dirty bits and data as the fill and evict ports see them."""

    def __init__(self):
        self.ways = [[Way() for _ in range(NUM_WAYS)] for _ in range(NUM_SETS)]

    # tag clear after a core reset
    def reset(self):
        for lines in self.ways:
            for way in lines:
                way.valid = False
                way.tag = 0
                way.dirty = False

    def lookup(self, pa):
        lines = self.ways[set_of(pa)]
        hits = [index for index, way in enumerate(lines) if way.valid and way.tag == tag_of(pa)]
        assert len(hits) <= 1, "line valid in two ways"
        return hits[0] if hits else None

    # Beat 0 clears the valid and dirty bits, beat 1 writes the tag.
    def fill(self, set_index, way_index, beat, data, tag=None):
        way = self.ways[set_index][way_index]
        data = bytes(data)
        assert len(data) == BEAT_DWORDS * DWORD_BYTES
        if beat == 0:
            way.valid = False
            way.dirty = False
        for index in range(BEAT_DWORDS):
            way.data[BEAT_DWORDS * beat + index] = data[DWORD_BYTES * index:DWORD_BYTES * (index + 1)]
        if beat == 1:
            for other_index, other in enumerate(self.ways[set_index]):
                assert not (other_index != way_index and other.valid and other.tag == tag), \
                    "FILL makes a line valid in two ways"
            way.tag = tag & ((1 << TAG_BITS) - 1)
            way.valid = True

    # Data of an invalid way is returned as None and is not checked.
    def evict(self, set_index, way_index):
        way = self.ways[set_index][way_index]
        beats = []
        for beat in range(2):
            if way.valid:
                data = b"".join(way.data[BEAT_DWORDS * beat:BEAT_DWORDS * (beat + 1)])
            else:
                data = None
            beats.append(EvictBeat(beat, set_index, way_index, way.tag, way.valid, way.dirty, data))
        way.valid = False
        way.dirty = False
        return beats

    # A split access may touch two lines, so every byte finds its own way.
    def read(self, pa, size):
        data = []
        for address in byte_addresses(pa, size):
            data.append(self._way(address).data[dword_of(address)][address % DWORD_BYTES])
        return bytes(data)

    def write(self, pa, data):
        for address, value in zip(byte_addresses(pa, len(data)), data):
            way = self._way(address)
            dword = bytearray(way.data[dword_of(address)])
            dword[address % DWORD_BYTES] = value
            way.data[dword_of(address)] = bytes(dword)
            way.dirty = True

    def _way(self, pa):
        index = self.lookup(pa)
        if index is None:
            raise LineMissing([line_of(pa)])
        return self.ways[set_of(pa)][index]


# ----------------------------------------------------------------------
# Operations in program order
# ----------------------------------------------------------------------


@dataclass
class Operation:
    store: bool
    size: int
    ra_value: int
    rb_value: int = 0
    imm: int = 0
    indexed: bool = False
    signed: bool = False
    reverse: bool = False
    update: bool = False
    rs_value: int = 0
    ra: int = 0
    rt: int = 0
    unit: int = 0
    cancelled: bool = False


@dataclass
class Result:
    ea: int
    fault: bool = False
    split: bool = False
    cancelled: bool = False
    load_data: int = None
    update_data: int = None
    stored: bytes = None


class LsuModel:
    """Outcome of operations taken in program order, as the block must show it.

    Overlapping accesses complete in program order unless both are loads, and
    loads do not change memory, so executing the committed operations one by
    one gives every load its value. A cancelled operation has no effect."""

    def __init__(self):
        self.cache = Cache()

    def execute(self, operation):
        ea = effective_address(operation.ra_value, operation.rb_value,
                               operation.imm, operation.indexed)
        result = Result(ea=ea, split=is_split(ea, operation.size))

        # cancel, address error
        if operation.cancelled:
            result.cancelled = True
            return result
        if address_error(ea, operation.size):
            result.fault = True
            return result

        # both halves present
        missing = sorted({line_of(address) for address in byte_addresses(ea, operation.size)
                          if self.cache.lookup(address) is None})
        if missing:
            raise LineMissing(missing)

        # access
        if operation.store:
            result.stored = store_bytes(operation.rs_value, operation.size, operation.reverse)
            self.cache.write(ea, result.stored)
        else:
            raw = self.cache.read(ea, operation.size)
            result.load_data = load_value(raw, operation.size, operation.signed, operation.reverse)
        if operation.update:
            result.update_data = ea
        return result


def visible_stores(operations, index):
    """For each byte of the load operations[index], the index of the store it returns, or None."""
    load = operations[index]
    ea = effective_address(load.ra_value, load.rb_value, load.imm, load.indexed)
    sources = []
    for address in byte_addresses(ea, load.size):
        source = None
        for older_index in range(index):
            older = operations[older_index]
            if not older.store or older.cancelled:
                continue
            older_ea = effective_address(older.ra_value, older.rb_value, older.imm, older.indexed)
            if address_error(older_ea, older.size):
                continue
            if address in byte_addresses(older_ea, older.size):
                source = older_index
        sources.append(source)
    return sources


def must_order(first, second):
    """Two accesses keep program order when their doubleword ranges meet and one is a store."""
    if not (first.store or second.store):
        return False
    ranges = []
    for operation in (first, second):
        ea = effective_address(operation.ra_value, operation.rb_value, operation.imm, operation.indexed)
        ranges.append({dword for dword, _, _ in halves(ea, operation.size)})
    return bool(ranges[0] & ranges[1])


# ----------------------------------------------------------------------
# APB registers
# ----------------------------------------------------------------------

ID_OFFSET         = 0x000
CTRL_OFFSET       = 0x004
STATUS_OFFSET     = 0x008
ERR_STATUS_OFFSET = 0x00C
ERR_EA_LO_OFFSET  = 0x010
ERR_EA_HI_OFFSET  = 0x014
ERR_INFO_OFFSET   = 0x018
ERR_COUNT_OFFSET  = 0x01C


# accepted is the operation's place in acceptance order, lower being older
@dataclass
class AddressError:
    unit: int
    ea: int
    store: bool = False
    update: bool = False
    accepted: int | None = None


# Release 1.0 records the lowest-numbered of several errors in one cycle,
# and release 1.1 the oldest.
RECORD_RULES = ("1.0", "1.1")


class ApbRegisters:
    def __init__(self, num_units=6, release="1.0"):
        self.num_units = num_units
        if release not in RECORD_RULES:
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.core_in_reset = False
        self.tag_clear = False
        self.l0_count = 0
        self.fill_held = False
        self.reset()

    # core reset values
    def reset(self):
        self.unit_enable = (1 << self.num_units) - 1
        self.recorded = False
        self.overflow = False
        self.error_ea = 0
        self.error_info = 0
        self.error_count = 0

    def status(self):
        return (int(self.tag_clear) | (int(self.l0_count == 0) << 1)
                | ((self.l0_count & 0xF) << 4) | (int(self.fill_held) << 8))

    def read(self, address):
        return self.cycle(("read", address))

    def write(self, address, data):
        return self.cycle(("write", address, data))

    def record(self, errors):
        self.cycle(None, errors)

    # An access and the errors completing in the same core cycle: the
    # access acts first, so a new error wins over a clear.
    def cycle(self, access=None, errors=()):
        prdata, pslverr = 0, False
        if access is not None:
            if self.core_in_reset:
                pslverr = True
            elif access[0] == "read":
                prdata, pslverr = self._read(access[1])
            else:
                pslverr = self._write(access[1], access[2])
        if errors and not self.core_in_reset:
            self._errors(errors)
        return prdata, pslverr

    def _read(self, address):
        values = {
            ID_OFFSET: ID_BASE + self.num_units,
            CTRL_OFFSET: self.unit_enable,
            STATUS_OFFSET: self.status(),
            ERR_STATUS_OFFSET: int(self.recorded) | (int(self.overflow) << 1),
            ERR_EA_LO_OFFSET: self.error_ea & 0xFFFF_FFFF,
            ERR_EA_HI_OFFSET: self.error_ea >> 32,
            ERR_INFO_OFFSET: self.error_info,
            ERR_COUNT_OFFSET: self.error_count,
        }
        if address not in values:
            return 0, True
        return values[address], False

    # Writes to read-only registers are ignored without an error response.
    def _write(self, address, data):
        if address == CTRL_OFFSET:
            self.unit_enable = data & ((1 << self.num_units) - 1)
        elif address == ERR_STATUS_OFFSET:
            if data & 1:
                self.recorded = False
            if data & 2:
                self.overflow = False
        elif address == ERR_COUNT_OFFSET:
            self.error_count = 0
        elif address not in (ID_OFFSET, STATUS_OFFSET, ERR_EA_LO_OFFSET,
                             ERR_EA_HI_OFFSET, ERR_INFO_OFFSET):
            return True
        return False

    def _errors(self, errors):
        if self.release == "1.0":
            errors = sorted(errors, key=lambda error: error.unit)
        else:
            order = [error.accepted for error in errors]
            if None in order or len(set(order)) != len(order):
                raise ValueError(f"errors without a distinct acceptance order: {order}")
            errors = sorted(errors, key=lambda error: error.accepted)
        if not self.recorded:
            first = errors[0]
            self.recorded = True
            self.error_ea = first.ea & MASK64
            self.error_info = (first.unit & 7) | (int(first.store) << 4) | (int(first.update) << 5)
            if len(errors) > 1:
                self.overflow = True
        else:
            self.overflow = True
        self.error_count = min(COUNT_MAX, self.error_count + len(errors))

# ============================================================================
# ste_model.py : transaction model of the stop-order trigger engine
# ============================================================================

from collections import deque, namedtuple
from enum import IntEnum

WINDOW_TICKS = 1024
STORE_ENTRIES = 1024

MASK16 = 0xFFFF
MASK32 = 0xFFFF_FFFF

BUY = 0
SELL = 1
MARKET = 0
LIMIT = 1

OP_INSERT = 0x1
OP_CANCEL = 0x2


class Status(IntEnum):
    INSERTED = 0
    CANCELLED = 1
    REJECT_CROSSED = 2
    REJECT_WINDOW = 3
    REJECT_FULL = 4
    NOT_FOUND = 5
    REJECT_MALFORMED = 6


# ----------------------------------------------------------------------------
# APB register map
# ----------------------------------------------------------------------------

ID = 0x000
WINDOW_BASE = 0x004
BAND_TICKS = 0x008
ELECT_LIMIT = 0x00C
QUIET_CYCLES = 0x010
STATUS = 0x014
HALT_CLEAR = 0x018
FREE_ENTRIES = 0x01C
TOMBSTONES = 0x020
LAST_PRINT = 0x024
CASCADE_ELECTIONS = 0x028

STATUS_HALTED = 1 << 0
STATUS_BAND_HALT = 1 << 1
STATUS_COUNT_HALT = 1 << 2
STATUS_CASCADE_OPEN = 1 << 3
STATUS_BUY_EMPTY = 1 << 4
STATUS_SELL_EMPTY = 1 << 5

QUIET_CYCLES_RESET = 64


# ----------------------------------------------------------------------------
# Message formats
# ----------------------------------------------------------------------------

Order = namedtuple("Order", "opcode side kind quantity stop_price limit_offset tag handle client_ref")
Ack = namedtuple("Ack", "status handle tag client_ref")
Print = namedtuple("Print", "price info")
Election = namedtuple("Election", "side kind handle quantity stop_price limit_price tag sequence")


def _field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def encode_insert(side, kind, quantity, stop_price, limit_offset=0, client_ref=0, opcode=OP_INSERT):
    word = (opcode & 0xF) << 124
    word |= (side & 1) << 123
    word |= (kind & 1) << 122
    word |= (quantity & 0xFFFFF) << 96
    word |= (stop_price & MASK32) << 64
    word |= (limit_offset & MASK16) << 48
    word |= client_ref & MASK32
    return word


def encode_cancel(handle, tag, client_ref=0):
    word = OP_CANCEL << 124
    word |= (tag & MASK16) << 48
    word |= (handle & 0x3FF) << 32
    word |= client_ref & MASK32
    return word


def decode_order(word):
    # Bits 63:48 are the limit offset of an insert and the tag of a cancel, so both readings are given.
    return Order(
        opcode=_field(word, 127, 124),
        side=_field(word, 123, 123),
        kind=_field(word, 122, 122),
        quantity=_field(word, 115, 96),
        stop_price=_field(word, 95, 64),
        limit_offset=_signed16(_field(word, 63, 48)),
        tag=_field(word, 63, 48),
        handle=_field(word, 41, 32),
        client_ref=_field(word, 31, 0),
    )


def encode_ack(status, handle=0, tag=0, client_ref=0):
    word = (int(status) & 0xF) << 60
    word |= (handle & 0x3FF) << 48
    word |= (tag & MASK16) << 32
    word |= client_ref & MASK32
    return word


def decode_ack(word):
    return Ack(
        status=Status(_field(word, 63, 60)),
        handle=_field(word, 57, 48),
        tag=_field(word, 47, 32),
        client_ref=_field(word, 31, 0),
    )


def encode_print(price, info=0):
    return (price & MASK32) << 32 | (info & MASK32)


def decode_print(word):
    return Print(price=_field(word, 63, 32), info=_field(word, 31, 0))


def encode_election(side, kind, handle, quantity, stop_price, limit_price, tag, sequence):
    word = (side & 1) << 127
    word |= (kind & 1) << 126
    word |= (handle & 0x3FF) << 116
    word |= (quantity & 0xFFFFF) << 96
    word |= (stop_price & MASK32) << 64
    word |= (limit_price & MASK32) << 32
    word |= (tag & MASK16) << 16
    word |= sequence & MASK16
    return word


def decode_election(word):
    return Election(
        side=_field(word, 127, 127),
        kind=_field(word, 126, 126),
        handle=_field(word, 125, 116),
        quantity=_field(word, 115, 96),
        stop_price=_field(word, 95, 64),
        limit_price=_field(word, 63, 32),
        tag=_field(word, 31, 16),
        sequence=_field(word, 15, 0),
    )


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Entry:
    __slots__ = ("side", "kind", "quantity", "level", "limit_offset", "tag", "cancelled")

    def __init__(self, side, kind, quantity, level, limit_offset, tag):
        self.side = side
        self.kind = kind
        self.quantity = quantity
        self.level = level
        self.limit_offset = limit_offset
        self.tag = tag
        self.cancelled = False


class Engine:
    def __init__(self, window_ticks=WINDOW_TICKS, auto_reclaim=True, sell_first=False):
        self.window_ticks = window_ticks
        self.auto_reclaim = auto_reclaim
        self.sell_first = sell_first
        self.reset()

    def reset(self):
        # configuration
        self.window_base = 0
        self.band_ticks = 0
        self.elect_limit = 0
        self.quiet_cycles = QUIET_CYCLES_RESET

        # order store and free map
        self.store = [None] * STORE_ENTRIES
        self.free_entries = STORE_ENTRIES
        self.free_start = 0
        self.tombstones = 0
        self.next_tag = 0

        # ladders, each a map of level to handles in time order
        self.ladders = ({}, {})
        self.reclaim_start = 0

        # prints and watermarks
        self.last_print = 0
        self.print_seen = False
        self.marks = [-1, self.window_ticks]

        # cascade control
        self.cascade_open = False
        self.cascade_reference = 0
        self.cascade_elections = 0
        self.quiet_elapsed = 0
        self.halted = False
        self.halt_causes = 0

        # election output
        self.sequence = 0
        self.election_log = []

    @property
    def mt_halt(self):
        return self.halted

    # levels and crossing

    def level_of(self, price):
        level = price - self.window_base
        if level < 0:
            return -1
        if level >= self.window_ticks:
            return self.window_ticks
        return level

    def _crossed(self, side, level):
        if side == BUY:
            return level <= self.marks[BUY]
        return level >= self.marks[SELL]

    def pending_levels(self, side):
        ladder = self.ladders[side]
        if side == BUY:
            return sorted(level for level in ladder if level <= self.marks[BUY])
        return sorted((level for level in ladder if level >= self.marks[SELL]), reverse=True)

    def _any_pending(self):
        return bool(self.pending_levels(BUY) or self.pending_levels(SELL))

    def _settle_marks(self):
        for side in (BUY, SELL):
            if self.pending_levels(side):
                continue
            if self.print_seen:
                self.marks[side] = self.level_of(self.last_print)
            else:
                self.marks[side] = -1 if side == BUY else self.window_ticks

    # order port

    def order(self, word):
        message = decode_order(word)
        if message.opcode == OP_INSERT:
            ack = self._insert(message)
        elif message.opcode == OP_CANCEL:
            ack = self._cancel(message)
        else:
            ack = encode_ack(Status.REJECT_MALFORMED, client_ref=message.client_ref)
        self._idle_reclaim()
        return ack

    # Both names dispatch on the opcode, as the port does.
    insert = order
    cancel = order

    def _insert(self, message):
        reference = message.client_ref
        if message.quantity == 0:
            return encode_ack(Status.REJECT_MALFORMED, client_ref=reference)

        level = message.stop_price - self.window_base
        if level < 0 or level >= self.window_ticks:
            return encode_ack(Status.REJECT_WINDOW, client_ref=reference)

        # An insert with no free entry waits for reclaim while any cancelled entry remains.
        handle = self._find_free()
        while handle is None and self.tombstones:
            self._reclaim_one()
            handle = self._find_free()
        if handle is None:
            return encode_ack(Status.REJECT_FULL, client_ref=reference)

        if self._crossed(message.side, level):
            return encode_ack(Status.REJECT_CROSSED, client_ref=reference)

        tag = self.next_tag
        self.next_tag = (tag + 1) & MASK16
        self.store[handle] = Entry(message.side, message.kind, message.quantity, level, message.limit_offset, tag)
        self.free_entries -= 1
        self.free_start = (handle + 1) % STORE_ENTRIES
        self.ladders[message.side].setdefault(level, deque()).append(handle)
        return encode_ack(Status.INSERTED, handle, tag, reference)

    def _cancel(self, message):
        entry = self.store[message.handle]
        if entry is None or entry.cancelled or entry.tag != message.tag:
            return encode_ack(Status.NOT_FOUND, client_ref=message.client_ref)
        entry.cancelled = True
        self.tombstones += 1
        return encode_ack(Status.CANCELLED, message.handle, message.tag, message.client_ref)

    # free map

    def _find_free(self):
        if self.free_entries == 0:
            return None
        for step in range(STORE_ENTRIES):
            handle = (self.free_start + step) % STORE_ENTRIES
            if self.store[handle] is None:
                return handle
        raise AssertionError("free count without a free entry")

    def _free(self, handle):
        self.store[handle] = None
        self.free_entries += 1

    # print port

    def print_(self, price):
        price &= MASK32
        level = self.level_of(price)
        self.last_print = price
        self.print_seen = True

        # watermarks
        for side in (BUY, SELL):
            if not self.pending_levels(side):
                self.marks[side] = level
            elif side == BUY:
                self.marks[BUY] = max(self.marks[BUY], level)
            else:
                self.marks[SELL] = min(self.marks[SELL], level)

        crossing = any(self._crossed(side, stop) for side in (BUY, SELL) for stop in self.ladders[side])

        # cascade and band
        if self.cascade_open:
            if crossing:
                self.quiet_elapsed = 0
            if not self.halted and self.band_ticks and abs(price - self.cascade_reference) > self.band_ticks:
                self._halt(STATUS_BAND_HALT)
        elif crossing:
            self._open_cascade(price)

        elections = [] if self.halted else self._walk()
        self._idle_reclaim()
        return elections

    def print_message(self, word):
        return self.print_(decode_print(word).price)

    def _open_cascade(self, reference):
        self.cascade_open = True
        self.cascade_reference = reference
        self.cascade_elections = 0
        self.quiet_elapsed = 0

    def _halt(self, cause):
        self.halted = True
        self.halt_causes |= cause

    # ladder walk

    def _next_level(self):
        sides = (SELL, BUY) if self.sell_first else (BUY, SELL)
        for side in sides:
            levels = self.pending_levels(side)
            if levels:
                return side, levels[0]
        return None, None

    def _walk(self):
        elections = []
        while not self.halted:
            side, level = self._next_level()
            if side is None:
                break
            queue = self.ladders[side][level]
            while queue:
                handle = queue.popleft()
                entry = self.store[handle]
                self._free(handle)
                if entry.cancelled:
                    self.tombstones -= 1
                    continue
                elections.append(self._elect(handle, entry))
                if self.elect_limit and self.cascade_elections >= self.elect_limit:
                    self._halt(STATUS_COUNT_HALT)
                    break
            if not queue:
                del self.ladders[side][level]
        self._settle_marks()
        return elections

    def _elect(self, handle, entry):
        stop_price = (self.window_base + entry.level) & MASK32
        limit_price = (stop_price + entry.limit_offset) & MASK32
        word = encode_election(entry.side, entry.kind, handle, entry.quantity, stop_price, limit_price, entry.tag, self.sequence)
        self.sequence = (self.sequence + 1) & MASK16
        self.cascade_elections += 1
        self.quiet_elapsed = 0
        self.election_log.append(word)
        return word

    # halt clear and quiet time

    def halt_clear(self):
        # a clear acts only on a halted block
        if not self.halted:
            return []
        self.halted = False
        self.halt_causes = 0
        self.cascade_open = False

        elections = []
        if self._any_pending():
            self._open_cascade(self.last_print)
            elections = self._walk()
        self._idle_reclaim()
        return elections

    def idle(self, cycles):
        if cycles < 0:
            raise ValueError("idle time must not be negative")
        if not self.cascade_open or self.halted or self._any_pending():
            return
        self.quiet_elapsed += cycles
        if self.quiet_elapsed >= self.quiet_cycles:
            self.cascade_open = False

    # reclaim

    def _idle_reclaim(self):
        if self.auto_reclaim:
            self.reclaim()

    def reclaim(self):
        freed = 0
        while self.tombstones:
            freed += self._reclaim_one()
        return freed

    def _reclaim_one(self):
        span = 2 * self.window_ticks
        positions = sorted(
            side * self.window_ticks + level
            for side in (BUY, SELL)
            for level, queue in self.ladders[side].items()
            if any(self.store[handle].cancelled for handle in queue)
        )
        if not positions:
            raise AssertionError("tombstone count without a cancelled entry")
        position = next((p for p in positions if p >= self.reclaim_start), positions[0])
        self.reclaim_start = (position + 1) % span
        side, level = divmod(position, self.window_ticks)

        queue = self.ladders[side][level]
        kept = deque()
        freed = 0
        for handle in queue:
            if self.store[handle].cancelled:
                self._free(handle)
                freed += 1
            else:
                kept.append(handle)
        self.tombstones -= freed
        if kept:
            self.ladders[side][level] = kept
        else:
            del self.ladders[side][level]
        return freed

    # APB registers

    def status(self):
        value = self.halt_causes
        if self.halted:
            value |= STATUS_HALTED
        if self.cascade_open:
            value |= STATUS_CASCADE_OPEN
        if not self.ladders[BUY]:
            value |= STATUS_BUY_EMPTY
        if not self.ladders[SELL]:
            value |= STATUS_SELL_EMPTY
        return value

    def read(self, address):
        values = {
            ID: 0x5354 << 16 | self.window_ticks,
            WINDOW_BASE: self.window_base,
            BAND_TICKS: self.band_ticks,
            ELECT_LIMIT: self.elect_limit,
            QUIET_CYCLES: self.quiet_cycles,
            STATUS: self.status(),
            HALT_CLEAR: 0,
            FREE_ENTRIES: self.free_entries,
            TOMBSTONES: self.tombstones,
            LAST_PRINT: self.last_print,
            CASCADE_ELECTIONS: self.cascade_elections & MASK16,
        }
        if address not in values:
            return 0, True
        return values[address], False

    def write(self, address, data):
        data &= MASK32
        if address == WINDOW_BASE:
            if self.ladders[BUY] or self.ladders[SELL]:
                return True
            self.window_base = data
            self._settle_marks()
        elif address == BAND_TICKS:
            self.band_ticks = data & MASK16
        elif address == ELECT_LIMIT:
            self.elect_limit = data & MASK16
        elif address == QUIET_CYCLES:
            self.quiet_cycles = data & MASK16
        elif address == HALT_CLEAR:
            if data & 1:
                self.halt_clear()
        else:
            return True
        return False


# ----------------------------------------------------------------------------
# Matcher loop
# ----------------------------------------------------------------------------

def trade_price(election, slip=1):
    if election.side == BUY:
        return (election.stop_price + slip) & MASK32
    return (election.stop_price - slip) & MASK32


def run_matcher(engine, price, round_trip=16, slip=1, max_prints=100_000):
    # Every election comes back as a print after the round trip, halted or not, as a matcher would trade it.
    elections = []
    prints = deque([price])
    count = 0
    while prints:
        if count == max_prints:
            raise RuntimeError("matcher loop did not settle")
        if count:
            engine.idle(round_trip)
        produced = engine.print_(prints.popleft())
        count += 1
        elections.extend(produced)
        prints.extend(trade_price(decode_election(word), slip) for word in produced)
    return elections

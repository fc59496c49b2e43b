"""Transaction-level reference model of torugart_psb.

A selection is decided in the cycle its descriptor enters the intake, so the model
gives the outcome that the bank pipeline must reproduce, not its timing.
"""

from collections import deque
from dataclasses import dataclass, field

PLANES = 8
CONNECTIONS = 512
RING = 256
TAGS = 512
PARK_ENTRIES = 16
ACK_MAP_BITS = 24
CREDIT_MAX = 0xFFFF
SUSPECT_PENALTY = 1024
RESTORE_WAIT = 8
BANK_ROWS = 128

UP, SUSPECT, DRAINING, DOWN, RESTORING = range(5)
STATE_NAMES = ("up", "suspect", "draining", "down", "restoring")

ACK, ECN, RTT, LOSS, PLANE_DOWN = range(5)


def debit_of(length):
    return (length + 63) >> 6


def bank_location(conn):
    """(macro, row, half) of a connection in every plane."""
    macro = bin(conn & 0x1FF).count("1") & 1
    return macro, (conn >> 1) & 0x7F, conn & 1


def row_mate(conn):
    return conn ^ 0x101


def lfsr_step(value):
    return ((value << 1) & 0x7F) | (((value >> 6) ^ (value >> 3)) & 1)


@dataclass
class Config:
    init_credit: int = 0x100
    suspect_threshold: int = 4
    drain_threshold: int = 16
    window_log2: int = 12
    ecn_shift: int = 2
    quiesce: int = 0x1000
    skid_depth: int = 4


@dataclass
class Record:
    credit: int
    rtt: int = 0
    ecn: int = 0
    loss: int = 0

    def pack(self):
        return (self.credit << 16) | (self.rtt << 8) | (self.ecn << 4) | self.loss

    @staticmethod
    def unpack(value):
        return Record((value >> 16) & 0xFFFF, (value >> 8) & 0xFF, (value >> 4) & 0xF, value & 0xF)


@dataclass
class Descriptor:
    conn: int
    length: int
    seq: int = 0
    handle: int = 0
    ident: int = 0

    @property
    def debit(self):
        return debit_of(self.length)

    def word(self, tag):
        return ((tag & 0x1FF) << 55) | (self.conn << 46) | (self.length << 32) | (self.seq << 16) | self.handle


@dataclass
class Event:
    kind: int
    plane: int
    conn: int = 0
    tag: int = 0
    ack_map: int = 1
    credit: int = 0
    rtt: int = 0
    marked: int = 0


@dataclass
class Entry:
    desc: Descriptor
    mask: int = 0
    blockers: set = field(default_factory=set)
    parked: bool = False
    woken: bool = False
    space_reason: bool = False
    order: int = 0


@dataclass
class Slot:
    desc: Descriptor
    lap: int
    acked: bool = False


class Tracker:
    def __init__(self):
        self.slots = [None] * RING
        self.head = 0
        self.tail = 0
        self.count = 0
        self.drain_ptr = None
        self.drain_end = None
        self.offer = None
        self.floor = 0
        self.issued_since_restore = TAGS

    def in_flight(self, tag):
        return (tag - self.head) % TAGS < self.count

    def mark(self, tag):
        tag %= TAGS
        slot = self.slots[tag % RING]
        if self.in_flight(tag) and slot is not None and slot.lap == tag >> 8:
            slot.acked = True
            if self.offer is not None and self.offer[0] == tag:
                self.offer = None
                self.drain_ptr = (tag + 1) % TAGS
            return True
        return False

    def credit_allowed(self, tag):
        if self.issued_since_restore >= 2 * RING:
            return True
        return (tag - self.floor) % TAGS < self.issued_since_restore

    def issue(self, desc):
        tag = self.tail
        assert self.count < RING, "ring overflow"
        self.slots[tag % RING] = Slot(desc, tag >> 8)
        self.tail = (tag + 1) % TAGS
        self.count += 1
        if self.issued_since_restore < 2 * RING:
            self.issued_since_restore += 1
        return tag

    def retire(self):
        if self.count and self.slots[self.head % RING].acked:
            self.slots[self.head % RING] = None
            self.head = (self.head + 1) % TAGS
            self.count -= 1
            return True
        return False


class PsbModel:
    def __init__(self, config=None, keep_held_space=True):
        self.config = config or Config()
        self.keep_held_space = keep_held_space
        self.sent = [[] for _ in range(PLANES)]
        self.mac_ready = [True] * PLANES
        self.dropped = []
        self.reset()

    # resets

    def reset(self):
        """Core reset: clears all core state and starts bank init and quiesce."""
        self.cycle = 0
        self.lfsr = 1
        self.window_count = 0
        self.records = [[Record(self.config.init_credit) for _ in range(CONNECTIONS)] for _ in range(PLANES)]
        self.state = [UP] * PLANES
        self.loss_count = [0] * PLANES
        self.trackers = [Tracker() for _ in range(PLANES)]
        self.skid = [deque() for _ in range(PLANES)]
        self.held = [False] * PLANES
        self.withheld = [0] * PLANES
        self.entries = []
        self.port = deque()
        self.events = deque()
        self.commands = deque()
        self.restore_left = [0] * PLANES
        self.reissue_pointer = 0
        self.order_counter = 0
        self.init_left = BANK_ROWS
        self.quiesce_left = self.config.quiesce
        self.record_reads = []

    def ahb_reset(self, config=None):
        """AHB reset alone: the core keeps its state and takes the default configuration."""
        self.config = config or Config()
        self.commands.clear()

    @property
    def ready(self):
        return self.init_left == 0 and self.quiesce_left == 0

    @property
    def quiescing(self):
        return self.init_left == 0 and self.quiesce_left > 0

    def run_until_ready(self):
        while not self.ready:
            self.step()

    # stimulus

    def send(self, conn, length, seq=0, handle=0):
        desc = Descriptor(conn, length, seq, handle, ident=self.order_counter)
        self.order_counter += 1
        self.port.append(desc)
        return desc

    def feedback(self, event):
        self.events.append(("event", event))

    def record_write(self, plane, conn, record):
        self.events.append(("write", plane, conn, record))

    def record_read(self, plane, conn):
        self.events.append(("read", plane, conn))

    def command(self, plane, verb):
        self.commands.append((plane, verb))

    @property
    def desc_ready(self):
        busy = len(self.entries) >= PARK_ENTRIES
        return self.ready and not busy

    # one core cycle

    def step(self, cycles=1):
        for _ in range(cycles):
            self._cycle()

    def _cycle(self):
        self.cycle += 1
        for _ in range(3):
            self.lfsr = lfsr_step(self.lfsr)

        if self.init_left:
            self.init_left -= 1
            self.events.clear()
            return
        losses = [0] * PLANES
        down_notice = [False] * PLANES
        if self.quiesce_left:
            self.quiesce_left -= 1
            self.events.clear()
        elif self.events:
            self._feedback(self.events.popleft(), losses, down_notice)

        self._health(losses, down_notice)
        for plane in range(PLANES):
            if self.trackers[plane].retire():
                self._wake_space()
            self._drain_step(plane)
            if self.withheld[plane] and not self.held[plane]:
                self.withheld[plane] -= 1
                self._wake_space()
        if self.ready:
            self._intake()
        self._mac()

    # feedback front and record updates

    def _live(self, plane):
        return self.state[plane] in (UP, SUSPECT)

    def _credit_wake(self, conn):
        for entry in self.entries:
            if entry.desc.conn == conn:
                entry.woken = True

    def _wake_space(self):
        for entry in self.entries:
            if entry.space_reason:
                entry.woken = True

    def _feedback(self, item, losses, down_notice):
        if item[0] == "write":
            _, plane, conn, record = item
            self.records[plane][conn] = Record(record.credit, record.rtt, record.ecn, record.loss)
            return
        if item[0] == "read":
            _, plane, conn = item
            self.record_reads.append(self.records[plane][conn].pack())
            return

        event = item[1]
        plane = event.plane
        tracker = self.trackers[plane]
        record = self.records[plane][event.conn]
        live = self._live(plane)
        if event.kind == PLANE_DOWN:
            down_notice[plane] = True
        elif event.kind == ACK:
            for bit in range(ACK_MAP_BITS):
                if event.ack_map >> bit & 1:
                    tracker.mark(event.tag + bit)
            if live and tracker.credit_allowed(event.tag):
                record.credit = min(CREDIT_MAX, record.credit + event.credit)
                self._credit_wake(event.conn)
        elif event.kind == LOSS:
            tracker.mark(event.tag)
            losses[plane] += 1
            if live:
                record.loss = min(15, record.loss + 1)
                if tracker.credit_allowed(event.tag):
                    record.credit = min(CREDIT_MAX, record.credit + event.credit)
                    self._credit_wake(event.conn)
        elif event.kind == ECN and live:
            record.ecn = min(15, record.ecn + 1) if event.marked else max(0, record.ecn - 1)
        elif event.kind == RTT and live:
            record.rtt = (record.rtt + (event.rtt & 0xFF) + 1) // 2

    # health

    def _health(self, losses, down_notice):
        config = self.config
        window_mask = (1 << config.window_log2) - 1
        window_end = (self.window_count & window_mask) == window_mask
        self.window_count += 1
        commands = {}
        while self.commands:
            plane, verb = self.commands.popleft()
            commands[plane] = verb

        for plane in range(PLANES):
            now = self.state[plane]
            total = min(255, self.loss_count[plane] + losses[plane])
            over_suspect = config.suspect_threshold != 0 and total >= config.suspect_threshold
            over_drain = config.drain_threshold != 0 and total >= config.drain_threshold
            fail = commands.get(plane) == "drain" or down_notice[plane] or over_drain
            up = commands.get(plane) == "up"
            tracker = self.trackers[plane]
            following = now
            if now == UP:
                following = DRAINING if fail else SUSPECT if over_suspect else UP
            elif now == SUSPECT:
                if fail:
                    following = DRAINING
                elif window_end and not over_suspect:
                    following = UP
            elif now == DRAINING:
                if up:
                    following = RESTORING
                elif tracker.count == 0 and tracker.offer is None:
                    following = DOWN
            elif now == DOWN:
                following = RESTORING if up else DOWN
            elif now == RESTORING:
                self.restore_left[plane] -= 1
                if self.restore_left[plane] == 0:
                    following = UP

            live = following in (UP, SUSPECT)
            self.loss_count[plane] = 0 if (window_end or not live) else total
            if following == DRAINING and now != DRAINING:
                self._start_drain(plane)
            if following == RESTORING and now != RESTORING:
                self._start_restore(plane, now)
            if following == UP and now == RESTORING:
                self._plane_up(plane)
            if following == DOWN:
                tracker.drain_ptr = None
            self.state[plane] = following

    def _start_drain(self, plane):
        tracker = self.trackers[plane]
        tracker.drain_ptr = tracker.head
        tracker.drain_end = None
        if self.skid[plane]:
            behind = list(self.skid[plane])[1:]
            self.dropped.extend((plane, word) for word in behind)
            self.skid[plane] = deque([self.skid[plane][0]])
            if self.held[plane]:
                self.withheld[plane] += len(behind)
            else:
                self._wake_space()

    def _start_restore(self, plane, was):
        tracker = self.trackers[plane]
        if was == DRAINING:
            tracker.drain_end = tracker.tail
        tracker.floor = tracker.tail
        tracker.issued_since_restore = 0
        self.restore_left[plane] = RESTORE_WAIT + BANK_ROWS

    def _plane_up(self, plane):
        for conn in range(CONNECTIONS):
            self.records[plane][conn] = Record(self.config.init_credit)
        for entry in self.entries:
            entry.mask &= ~(1 << plane)
            entry.woken = True

    # tracker drain

    def _drain_step(self, plane):
        tracker = self.trackers[plane]
        if tracker.drain_ptr is None or tracker.offer is not None:
            return
        end = tracker.tail if tracker.drain_end is None else tracker.drain_end
        if tracker.drain_ptr == end:
            if tracker.drain_end is not None:
                tracker.drain_ptr = None
                tracker.drain_end = None
            return
        tag = tracker.drain_ptr
        slot = tracker.slots[tag % RING]
        if slot is not None and not slot.acked and tracker.in_flight(tag) and slot.lap == tag >> 8:
            tracker.offer = (tag, slot.desc)
        else:
            tracker.drain_ptr = (tag + 1) % TAGS

    # intake, selection and dispatch

    def _intake(self):
        for offset in range(PLANES):
            plane = (self.reissue_pointer + offset) % PLANES
            tracker = self.trackers[plane]
            if tracker.offer is not None and len(self.entries) < PARK_ENTRIES:
                tag, desc = tracker.offer
                tracker.offer = None
                tracker.slots[tag % RING].acked = True
                tracker.drain_ptr = (tag + 1) % TAGS
                self.reissue_pointer = (plane + 1) % PLANES
                mask = 0 if self._live(plane) else 1 << plane
                self._select(self._allocate(desc, mask))
                return

        # re-entry waits only for older entries of the connection that are still parked
        parked = {id(entry) for entry in self.entries if entry.parked}
        for entry in sorted(self.entries, key=lambda e: e.order):
            if entry.parked and entry.woken and not entry.blockers & parked:
                entry.parked = False
                entry.woken = False
                self._select(entry)
                return

        if self.port and len(self.entries) < PARK_ENTRIES:
            self._select(self._allocate(self.port.popleft(), 0))

    def _allocate(self, desc, mask):
        entry = Entry(desc, mask, order=self.order_counter)
        self.order_counter += 1
        entry.blockers = {id(other) for other in self.entries if other.desc.conn == desc.conn}
        self.entries.append(entry)
        return entry

    def _key(self, plane, conn):
        record = self.records[plane][conn]
        cost = record.rtt + (record.ecn << self.config.ecn_shift)
        if self.state[plane] == SUSPECT:
            cost += SUSPECT_PENALTY
        return cost, (plane - (self.lfsr & 7)) % PLANES

    def eligibility(self, entry):
        """Per plane: (eligible, credit term, space term)."""
        desc = entry.desc
        terms = []
        for plane in range(PLANES):
            credit_ok = self.records[plane][desc.conn].credit >= desc.debit
            skid_used = len(self.skid[plane]) + self.withheld[plane]
            space_ok = self.trackers[plane].count < RING and skid_used < self.config.skid_depth
            live = self._live(plane) and not entry.mask >> plane & 1
            terms.append((live and credit_ok and space_ok, live and credit_ok, space_ok))
        return terms

    def _select(self, entry):
        desc = entry.desc
        terms = self.eligibility(entry)
        eligible = [plane for plane in range(PLANES) if terms[plane][0]]
        if not eligible or entry.blockers:
            entry.parked = True
            entry.woken = False
            entry.space_reason = any(credit and not space for _, credit, space in terms)
            return None

        plane = min(eligible, key=lambda p: self._key(p, desc.conn))
        record = self.records[plane][desc.conn]
        assert record.credit >= desc.debit
        record.credit -= desc.debit
        tag = self.trackers[plane].issue(desc)
        self.skid[plane].append((tag, desc))

        self.entries.remove(entry)
        for other in self.entries:
            if id(entry) in other.blockers:
                other.blockers.discard(id(entry))
                other.woken = True
        return plane

    def _mac(self):
        for plane in range(PLANES):
            if not self.skid[plane]:
                continue
            if not self.mac_ready[plane]:
                if self.state[plane] == RESTORING and self.keep_held_space:
                    self.held[plane] = True
                continue
            tag, desc = self.skid[plane].popleft()
            self.sent[plane].append((tag, desc))
            # a held word's own entry joins the withheld ones, which return one a cycle from the next cycle
            if self.held[plane]:
                self.held[plane] = False
                self.withheld[plane] += 1
            else:
                self._wake_space()

    # views

    def plane_status(self):
        value = 0
        for plane in range(PLANES):
            value |= self.state[plane] << (4 * plane)
        return value

    def credit(self, plane, conn):
        return self.records[plane][conn].credit

    def parked(self):
        return [entry.desc for entry in sorted(self.entries, key=lambda e: e.order) if entry.parked]

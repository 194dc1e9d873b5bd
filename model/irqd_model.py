# ============================================================================
# irqd_model.py : transaction-level reference model of irqd
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Encodings
# ----------------------------------------------------------------------------

SHARED_IDS = 2048
PRIVATE_IDS = 32
SLICES = 4
SLICE_CORES = 16
GROUP_IDS = 32
PRIORITY_IDLE = 127

UPDATE_SET = 0
UPDATE_CLEAR = 1
UPDATE_PRIORITY = 2
UPDATE_READ = 3
UPDATE_PRIVATE_WRITE = 4
UPDATE_PRIVATE_READ = 5

DATA_GROUP_BIT = 7
DATA_ENABLE_BIT = 8
DATA_REPORT_BIT = 8
DATA_RECOMPUTE = 9

NOTIFY_ACTIVATED = 0
NOTIFY_ENDED = 1
NOTIFY_READ_DATA = 2
NOTIFY_CLEARED = 3

CLUSTER_ACTIVATE = 1
CLUSTER_ACKNOWLEDGE = 1
CLUSTER_END = 2
CLUSTER_PRIVATE_SET = 3
CLUSTER_PRIVATE_CLEAR = 4

UPDATE_QUEUE_DEPTH = 4
NOTIFY_BUFFER_DEPTH = 4
CLUSTER_RX_DEPTH = 4
CLUSTER_TX_CREDIT_MAX = 15

# settling windows and limits, in main_clk cycles
SETTLE_CYCLES = 32
RUNNING_PRIORITY_SETTLE = 8
ACTIVATE_LATENCY_LIMIT = 10
MESSAGE_LATENCY_LIMIT = 8
RESET_MIN_MAIN_CYCLES = 17
RESET_MIN_FABRIC_CYCLES = 10

BIST_SLICE_LATENCY = 4

# slice macros by bist_select: words, bits
SLICE_MACROS = {
    0: ("u_pending", 256, 128),
    1: ("u_mirror", 64, 256),
    2: ("u_summary", 64, 256),
    3: ("u_private", 128, 64),
}


class ContractError(Exception):
    """An input that the specification does not allow."""


def group_of(shared_id):
    return shared_id >> 5


def priority_key(priority, private, number):
    # lower priority value, then private over shared, then lower ID
    return (priority, 0 if private else 1, number)


# ----------------------------------------------------------------------------
# Flits and notifications
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Flit:
    kind: int
    core: int
    private: int = 0
    number: int = 0
    priority: int = 0
    group: int = 0

    def encode(self):
        word = (self.kind & 0xF) << 60
        word |= (self.core & 0xF) << 56
        word |= (self.private & 1) << 55
        if self.private:
            word |= (self.number & 0x1F) << 44
        else:
            word |= (self.number & 0x7FF) << 44
        word |= (self.priority & 0x7F) << 37
        word |= (self.group & 1) << 36
        return word

    @staticmethod
    def decode(word):
        private = (word >> 55) & 1
        number = (word >> 44) & (0x1F if private else 0x7FF)
        return Flit((word >> 60) & 0xF, (word >> 56) & 0xF, private, number,
                    (word >> 37) & 0x7F, (word >> 36) & 1)


@dataclass(frozen=True)
class Notify:
    op: int
    data: int
    mask: int = 0xFFFFFFFF


def notify_core_id(op, core, shared_id, old_bit=0):
    data = (core << 11) | shared_id
    if op == NOTIFY_CLEARED:
        data |= old_bit << 15
    return Notify(op, data)


@dataclass(frozen=True)
class Update:
    op: int
    core: int
    number: int
    data: int = 0


def update_set(core, shared_id, priority, group=0):
    return Update(UPDATE_SET, core, shared_id, priority | group << DATA_GROUP_BIT)


def update_clear(core, shared_id, report=0):
    return Update(UPDATE_CLEAR, core, shared_id, report << DATA_REPORT_BIT)


def update_priority(core, shared_id, priority, group=0, recompute=1):
    data = priority | group << DATA_GROUP_BIT | recompute << DATA_RECOMPUTE
    return Update(UPDATE_PRIORITY, core, shared_id, data)


def update_read(core, shared_id):
    return Update(UPDATE_READ, core, shared_id)


def update_private_write(core, private_id, priority, group=0, enable=1):
    data = priority | group << DATA_GROUP_BIT | enable << DATA_ENABLE_BIT
    return Update(UPDATE_PRIVATE_WRITE, core, private_id, data)


def update_private_read(core, private_id):
    return Update(UPDATE_PRIVATE_READ, core, private_id)


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

@dataclass
class PrivateEntry:
    priority: int = PRIORITY_IDLE
    group: int = 0
    enable: int = 0
    pending: int = 0
    active: int = 0

    def word(self):
        return (self.priority | self.group << 7 | self.enable << 8
                | self.pending << 9 | self.active << 10)

    def effective(self):
        return self.priority if self.enable else PRIORITY_IDLE


@dataclass
class QueueEntry:
    private: int
    number: int
    priority: int
    group: int


@dataclass
class SliceModel:
    """One slice with every operation applied whole and in order.

    Outcomes that the settling windows leave open are not modelled here:
    callers let each change settle before they look at deliveries.
    """

    depth: int = 4
    strict_set_priority: bool = True
    pending_words: list = field(default_factory=list)
    mirror: list = field(default_factory=list)
    running: list = field(default_factory=list)
    queue: list = field(default_factory=list)
    private: list = field(default_factory=list)
    arbiter: int = 0

    def __post_init__(self):
        if not 2 <= self.depth <= 8:
            raise ContractError("delivery depth must be 2 to 8")
        self.reset()

    # sweep state, also after BIST
    def reset(self):
        self.pending_words = [[0] * 16 for _ in range(SLICE_CORES)]
        self.mirror = [(PRIORITY_IDLE, 0)] * SHARED_IDS
        self.running = [PRIORITY_IDLE] * SLICE_CORES
        self.queue = [[] for _ in range(SLICE_CORES)]
        self.private = [[PrivateEntry() for _ in range(PRIVATE_IDS)]
                        for _ in range(SLICE_CORES)]
        self.arbiter = 0

    # pending memory, one 128-bit word per core and block
    def _write_pending(self, core, block, word):
        self.pending_words[core][block] = word

    def is_pending(self, core, shared_id):
        word = self.pending_words[core][shared_id >> 7]
        return (word >> (shared_id & 127)) & 1

    def _set_bit(self, core, shared_id, value):
        block = shared_id >> 7
        word = self.pending_words[core][block]
        bit = 1 << (shared_id & 127)
        word = (word | bit) if value else (word & ~bit)
        self._write_pending(core, block, word)

    def pending_ids(self, core):
        for block, word in enumerate(self.pending_words[core]):
            while word:
                low = word & -word
                yield block * 128 + low.bit_length() - 1
                word ^= low

    # update port
    def update(self, item):
        handlers = {
            UPDATE_SET: self._set,
            UPDATE_CLEAR: self._clear,
            UPDATE_PRIORITY: self._priority,
            UPDATE_READ: self._read,
            UPDATE_PRIVATE_WRITE: self._private_write,
            UPDATE_PRIVATE_READ: self._private_read,
        }
        handler = handlers.get(item.op)
        if handler is None:
            return []
        return handler(item)

    def _set(self, item):
        priority = item.data & 0x7F
        group = (item.data >> DATA_GROUP_BIT) & 1
        if (priority, group) != self.mirror[item.number]:
            # The top sends a SET with the mirror's own values, or a
            # PRIORITY follows it at once. Any other SET has no outcome.
            if self.strict_set_priority:
                raise ContractError(
                    f"SET of {item.number} with priority {priority} against "
                    f"mirror {self.mirror[item.number]}")
            self.mirror[item.number] = (priority, group)
        self._set_bit(item.core, item.number, 1)
        return []

    def _clear(self, item):
        old = self.is_pending(item.core, item.number)
        self._set_bit(item.core, item.number, 0)
        if (item.data >> DATA_REPORT_BIT) & 1:
            return [notify_core_id(NOTIFY_CLEARED, item.core, item.number, old)]
        return []

    def _priority(self, item):
        priority = item.data & 0x7F
        group = (item.data >> DATA_GROUP_BIT) & 1
        self.mirror[item.number] = (priority, group)
        return []

    def _read(self, item):
        base = item.number & ~31
        word = 0
        for bit in range(GROUP_IDS):
            word |= self.is_pending(item.core, base + bit) << bit
        return [Notify(NOTIFY_READ_DATA, word)]

    def _private_write(self, item):
        entry = self.private[item.core][item.number & 31]
        entry.priority = item.data & 0x7F
        entry.group = (item.data >> DATA_GROUP_BIT) & 1
        entry.enable = (item.data >> DATA_ENABLE_BIT) & 1
        return []

    def _private_read(self, item):
        entry = self.private[item.core][item.number & 31]
        return [Notify(NOTIFY_READ_DATA, entry.word(), 0xFFFF)]

    # cluster receive port
    def receive(self, flit):
        if flit.kind == CLUSTER_ACKNOWLEDGE:
            return self._acknowledge(flit)
        if flit.kind == CLUSTER_END:
            return self._end(flit)
        if flit.kind == CLUSTER_PRIVATE_SET:
            self.private[flit.core][flit.number & 31].pending = 1
        elif flit.kind == CLUSTER_PRIVATE_CLEAR:
            self.private[flit.core][flit.number & 31].pending = 0
        return []

    def _acknowledge(self, flit):
        entries = self.queue[flit.core]
        for index, entry in enumerate(entries):
            if entry.private == flit.private and entry.number == flit.number:
                del entries[index]
                self.running[flit.core] = flit.priority
                if flit.private:
                    self.private[flit.core][flit.number].active = 1
                    return []
                return [notify_core_id(NOTIFY_ACTIVATED, flit.core, flit.number)]
        return []

    def _end(self, flit):
        self.running[flit.core] = flit.priority
        if flit.private:
            self.private[flit.core][flit.number & 31].active = 0
            return []
        return [notify_core_id(NOTIFY_ENDED, flit.core, flit.number)]

    # winner select
    def best(self, core):
        best = None
        for shared_id in self.pending_ids(core):
            priority, group = self.mirror[shared_id]
            key = priority_key(priority, 0, shared_id)
            if best is None or key < best[0]:
                best = (key, QueueEntry(0, shared_id, priority, group))
        for number, entry in enumerate(self.private[core]):
            if not entry.pending:
                continue
            key = priority_key(entry.effective(), 1, number)
            if best is None or key < best[0]:
                best = (key, QueueEntry(1, number, entry.effective(), entry.group))
        return None if best is None else best[1]

    def deliverable(self, core):
        winner = self.best(core)
        if winner is None:
            return None
        if len(self.queue[core]) >= self.depth:
            return None
        if winner.priority >= self.running[core]:
            return None
        if any(winner.priority >= entry.priority for entry in self.queue[core]):
            return None
        return winner

    def activate(self, core, winner):
        if winner.private:
            self.private[core][winner.number].pending = 0
        else:
            self._set_bit(core, winner.number, 0)
        self.queue[core].append(winner)
        return Flit(CLUSTER_ACTIVATE, core, winner.private, winner.number,
                    winner.priority, winner.group)

    def deliver(self):
        """Every ACTIVATE that the settled state leads to, in round-robin order."""
        sent = []
        progress = True
        while progress:
            progress = False
            for step in range(SLICE_CORES):
                core = (self.arbiter + step) % SLICE_CORES
                winner = self.deliverable(core)
                if winner is not None:
                    sent.append(self.activate(core, winner))
                    self.arbiter = (core + 1) % SLICE_CORES
                    progress = True
                    break
        return sent


# ----------------------------------------------------------------------------
# BIST
# ----------------------------------------------------------------------------

BIST_READ = 1
BIST_WRITE = 2
BIST_DESCENDING = 4

MARCH_C_MINUS = [
    (BIST_WRITE, 0),
    (BIST_READ | BIST_WRITE, 0),
    (BIST_READ | BIST_WRITE, 1),
    (BIST_READ | BIST_WRITE | BIST_DESCENDING, 0),
    (BIST_READ | BIST_WRITE | BIST_DESCENDING, 1),
    (BIST_READ, 0),
]


@dataclass(frozen=True)
class ElementResult:
    cycle: int
    fail: int
    last: int


class MacroModel:
    def __init__(self, words, bits, initial=None):
        self.words = words
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.data = list(initial) if initial else [0] * words

    def write(self, address, value):
        self.data[address] = value & self.mask

    def read(self, address):
        return self.data[address]


def bist_element(macro, op, background):
    """Run one march element and give the result of every word with its cycle.

    Cycles count from the cycle in which bist_valid is high at the slice port.
    """
    if op == 0:
        raise ContractError("op 0 ends BIST and runs no element")
    pattern = macro.mask if background else 0
    steps = (op & BIST_READ) + ((op & BIST_WRITE) >> 1)
    order = range(macro.words)
    if op & BIST_DESCENDING:
        order = reversed(order)
    results = []
    for k, address in enumerate(order):
        fail = 0
        if op & BIST_READ:
            fail = int(macro.read(address) != pattern)
        if op & BIST_WRITE:
            written = pattern ^ macro.mask if op & BIST_READ else pattern
            macro.write(address, written)
        results.append(ElementResult(BIST_SLICE_LATENCY + steps * k, fail,
                                     int(k == macro.words - 1)))
    return results


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

REGISTER_STATUS = 0x00000
REGISTER_BIST_CONTROL = 0x00004
REGISTER_REJECT_COUNT = 0x00008
REGISTER_SET_PENDING = 0x0000C
REGISTER_CLEAR_PENDING = 0x00010
REGISTER_BIST_RESULT = 0x00040
REGISTER_TRANSLATION = 0x01000
REGISTER_CONFIG = 0x02000
REGISTER_PRIVATE = 0x04000
REGISTER_PENDING = 0x10000

HRESP_OKAY = 0
HRESP_ERROR = 1


@dataclass
class ConfigEntry:
    priority: int = PRIORITY_IDLE
    group: int = 0
    enable: int = 0
    level: int = 0
    target: int = 0
    active: int = 0

    def word(self):
        return (self.priority | self.group << 7 | self.enable << 8
                | self.level << 9 | self.target << 10 | self.active << 16)

    def effective(self):
        return self.priority if self.enable else PRIORITY_IDLE


@dataclass
class TranslationEntry:
    valid: int = 0
    number: int = 0
    tag: int = 0

    def word(self):
        return self.valid << 31 | self.number << 20 | self.tag


@dataclass
class AhbResult:
    response: int
    data: int = 0


class TopModel:
    """The top around four slices: lookup, registers and their updates.

    Updates sent to the slices are kept in `sent` as (slice, Update), and each
    slice is a SliceModel that applies them at once.
    """

    def __init__(self, depth=4):
        self.slices = [SliceModel(depth) for _ in range(SLICES)]
        self.sent = []
        self.reset_main()
        self.bist_done = 0
        self.bist_fail = 0
        self.bist_results = [(0, 0, 0)] * 19

    def reset_main(self):
        self.config = [ConfigEntry() for _ in range(SHARED_IDS)]
        self.translation = [TranslationEntry() for _ in range(512)]
        self.reject_count = 0
        self.lines = [0] * 256
        self.init_done = 1
        self.bist_running = 0
        self.retargets = {}
        for item in self.slices:
            item.reset()

    # update fan-out
    def _send(self, core, item):
        slice_index = core >> 4
        self.sent.append((slice_index, item))
        return self.slices[slice_index].update(item)

    def _send_set(self, shared_id):
        entry = self.config[shared_id]
        item = update_set(entry.target & 15, shared_id, entry.effective(), entry.group)
        self._send(entry.target, item)

    def _send_clear(self, shared_id, core=None, report=0):
        if core is None:
            core = self.config[shared_id].target
        notes = self._send(core, update_clear(core & 15, shared_id, report))
        for note in notes:
            self.notify(core >> 4, note)

    def _send_priority(self, shared_id):
        entry = self.config[shared_id]
        for slice_index in range(SLICES):
            recompute = int(entry.target >> 4 == slice_index)
            item = update_priority(entry.target & 15, shared_id, entry.effective(),
                                   entry.group, recompute)
            self.sent.append((slice_index, item))
            self.slices[slice_index].update(item)

    # message ingress
    def message(self, device_id, event_id):
        index = (device_id & 15) << 5 | (event_id & 31)
        entry = self.translation[index]
        hit = (entry.valid and entry.tag == (device_id >> 4) & 0xFFFFF
               and device_id >> 24 == 0 and event_id >> 5 == 0)
        if not hit:
            self.reject_count = min(self.reject_count + 1, 0xFFFF)
            return False
        self._send_set(entry.number)
        return True

    # wired lines
    def wired(self, line, level):
        old = self.lines[line]
        self.lines[line] = level
        if old == level:
            return
        if level:
            self._send_set(line)
        elif self.config[line].level:
            self._send_clear(line)

    # notifications from a slice
    def notify(self, slice_index, note):
        core = slice_index << 4 | (note.data >> 11) & 15
        shared_id = note.data & 0x7FF
        if note.op == NOTIFY_ACTIVATED:
            self.config[shared_id].active = 1
        elif note.op == NOTIFY_ENDED:
            self.config[shared_id].active = 0
            if shared_id < 256 and self.config[shared_id].level and self.lines[shared_id]:
                self._send_set(shared_id)
        elif note.op == NOTIFY_CLEARED:
            new_core = self.retargets.pop((core, shared_id), None)
            if new_core is not None and (note.data >> 15) & 1:
                self._send_set(shared_id)

    def acknowledge(self, core, shared_id, running):
        notes = self.slices[core >> 4].receive(
            Flit(CLUSTER_ACKNOWLEDGE, core & 15, 0, shared_id, running))
        for note in notes:
            self.notify(core >> 4, note)

    def end(self, core, shared_id, running):
        notes = self.slices[core >> 4].receive(
            Flit(CLUSTER_END, core & 15, 0, shared_id, running))
        for note in notes:
            self.notify(core >> 4, note)

    def deliver(self):
        return [(index, flit) for index, item in enumerate(self.slices)
                for flit in item.deliver()]

    # AHB-Lite registers
    def _main_domain_ready(self):
        return self.init_done and not self.bist_running

    def ahb_read(self, address, size=2):
        if size != 2 or address & 3:
            return AhbResult(HRESP_ERROR)
        if address == REGISTER_STATUS:
            return AhbResult(HRESP_OKAY, self.init_done | self.bist_running << 1
                             | self.bist_done << 2 | self.bist_fail << 3)
        if not self._valid_address(address):
            return AhbResult(HRESP_ERROR)
        if not self._main_domain_ready():
            return AhbResult(HRESP_ERROR)
        if address in (REGISTER_BIST_CONTROL, REGISTER_SET_PENDING, REGISTER_CLEAR_PENDING):
            return AhbResult(HRESP_OKAY, 0)
        if address == REGISTER_REJECT_COUNT:
            return AhbResult(HRESP_OKAY, self.reject_count)
        if REGISTER_BIST_RESULT <= address < REGISTER_BIST_RESULT + 4 * 19:
            done, fail, first = self.bist_results[(address - REGISTER_BIST_RESULT) >> 2]
            return AhbResult(HRESP_OKAY, done | fail << 1 | first << 16)
        if REGISTER_TRANSLATION <= address < REGISTER_TRANSLATION + 4 * 512:
            return AhbResult(HRESP_OKAY,
                             self.translation[(address - REGISTER_TRANSLATION) >> 2].word())
        if REGISTER_CONFIG <= address < REGISTER_CONFIG + 4 * SHARED_IDS:
            return AhbResult(HRESP_OKAY, self.config[(address - REGISTER_CONFIG) >> 2].word())
        if REGISTER_PRIVATE <= address < REGISTER_PRIVATE + 4 * 64 * PRIVATE_IDS:
            index = (address - REGISTER_PRIVATE) >> 2
            core, number = index >> 5, index & 31
            (note,) = self.slices[core >> 4].update(update_private_read(core & 15, number))
            return AhbResult(HRESP_OKAY, note.data & 0x7FF)
        index = (address - REGISTER_PENDING) >> 2
        core, group = index >> 6, index & 63
        (note,) = self.slices[core >> 4].update(update_read(core & 15, group * 32))
        return AhbResult(HRESP_OKAY, note.data)

    def ahb_write(self, address, data, size=2):
        if size != 2 or address & 3:
            return AhbResult(HRESP_ERROR)
        if address == REGISTER_STATUS:
            return AhbResult(HRESP_OKAY)
        if not self._valid_address(address):
            return AhbResult(HRESP_ERROR)
        if not self._main_domain_ready():
            return AhbResult(HRESP_ERROR)
        if address == REGISTER_BIST_CONTROL:
            if data & 1:
                self.bist_running = 1
        elif address == REGISTER_REJECT_COUNT:
            self.reject_count = 0
        elif address == REGISTER_SET_PENDING:
            self._send_set(data & 0x7FF)
        elif address == REGISTER_CLEAR_PENDING:
            self._send_clear(data & 0x7FF)
        elif REGISTER_TRANSLATION <= address < REGISTER_TRANSLATION + 4 * 512:
            entry = self.translation[(address - REGISTER_TRANSLATION) >> 2]
            entry.valid = data >> 31 & 1
            entry.number = data >> 20 & 0x7FF
            entry.tag = data & 0xFFFFF
        elif REGISTER_CONFIG <= address < REGISTER_CONFIG + 4 * SHARED_IDS:
            self._config_write((address - REGISTER_CONFIG) >> 2, data)
        elif REGISTER_PRIVATE <= address < REGISTER_PRIVATE + 4 * 64 * PRIVATE_IDS:
            index = (address - REGISTER_PRIVATE) >> 2
            core, number = index >> 5, index & 31
            self._send(core, update_private_write(core & 15, number, data & 0x7F,
                                                  data >> 7 & 1, data >> 8 & 1))
        return AhbResult(HRESP_OKAY)

    def _valid_address(self, address):
        spans = [
            (REGISTER_STATUS, 5),
            (REGISTER_BIST_RESULT, 19),
            (REGISTER_TRANSLATION, 512),
            (REGISTER_CONFIG, SHARED_IDS),
            (REGISTER_PRIVATE, 64 * PRIVATE_IDS),
            (REGISTER_PENDING, 64 * 64),
        ]
        return any(base <= address < base + 4 * count for base, count in spans)

    def _config_write(self, shared_id, data):
        entry = self.config[shared_id]
        old_effective = entry.effective()
        old_group = entry.group
        old_target = entry.target
        entry.priority = data & 0x7F
        entry.group = data >> 7 & 1
        entry.enable = data >> 8 & 1
        entry.level = data >> 9 & 1
        entry.target = data >> 10 & 63
        if entry.effective() != old_effective or entry.group != old_group:
            self._send_priority(shared_id)
        if entry.target != old_target:
            self.retargets[(old_target, shared_id)] = entry.target
            self._send_clear(shared_id, old_target, report=1)


# ----------------------------------------------------------------------------
# Private update wait
# ----------------------------------------------------------------------------

PRIVATE_WORDS = 8
PRIVATE_EVENT_CYCLES = PRIVATE_WORDS + 4


def private_update_wait_bound(depth=2):
    """Cycles that a private update can wait in the private engine.

    Every private TAKE holds a delivery queue entry, and then an acknowledge
    in the receive buffer or the receive hold register, until the engine
    finishes that acknowledge. While the update waits the engine finishes at
    most one receive event, so at most this many TAKEs pass it, and the update
    also waits for the event in progress and that one receive event.
    """
    takes = SLICE_CORES * depth + CLUSTER_RX_DEPTH + 1 + 1
    return (takes + 2) * PRIVATE_EVENT_CYCLES


# ----------------------------------------------------------------------------
# Update schemes: throughput of the issue stage
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Scheme:
    """How the issue stage uses u_pending, u_mirror and u_summary.

    Each table gives the cycles after issue in which an operation holds the
    single port of a macro. An operation issues only when none of its cycles
    is held already.
    """

    name: str
    update_ports: tuple = (("pending", (0, 1)), ("mirror", (0, 1)), ("summary", (1, 2)))
    take_ports: tuple = (("pending", (0, 1)), ("mirror", (0,)), ("summary", (1, 2)))
    updates_per_take: int = 1
    deferred_clears: int = 0
    skip_unchanged: bool = False
    winner_copy: bool = False
    copy_miss_ports: tuple = ()
    late_writes: bool = False


CURRENT_SCHEME = Scheme("current: one slot every two cycles, updates and TAKEs alternate")

SCHEMES = [
    CURRENT_SCHEME,
    Scheme("updates win two slots in three while TAKEs wait", updates_per_take=2),
    Scheme("TAKE reads u_pending only and defers its clear, four per core; an update reads its "
           "summary word a cycle later and writes no word or entry that is unchanged; updates win "
           "two slots in three",
           update_ports=(("pending", (0, 1)), ("mirror", (0, 1)), ("summary", (2, 3))),
           take_ports=(("pending", (0,)), ("mirror", (0,)), ("summary", (1, 2))),
           updates_per_take=2, deferred_clears=4, skip_unchanged=True),
    # A TAKE that hits its copy keeps its summary word in a register for a
    # cycle. Its read and write then fall two cycles apart, on the cycles that
    # the updates' summary reads leave free.
    Scheme("flop copy of each core's winner word, which holds its deferred clears; a TAKE that "
           "hits the copy reads u_mirror and u_summary only, one that misses reads its word from "
           "u_pending and writes the old copy back; an update to a copied word takes it from the "
           "copy; a changed summary entry is written in the first free cycle after its read; "
           "updates win two slots in three",
           update_ports=(("pending", (0, 1)), ("mirror", (0, 1)), ("summary", (2, 3))),
           take_ports=(("mirror", (0,)), ("summary", (0, 2))),
           updates_per_take=2, skip_unchanged=True, winner_copy=True,
           copy_miss_ports=(("pending", (0,)), ("mirror", (0,)), ("summary", (1, 2))),
           late_writes=True),
]

SETTLE_AFTER_ISSUE = 5
SETTLE_AFTER_TAKE = 6
ACKNOWLEDGE_DELAY = 4


class _Random:
    """xorshift32, seeded as the slice bench seeds its own."""

    def __init__(self, seed):
        self.state = (seed * 0x9E3779B9 + 0x6D2B79F5) & 0xFFFFFFFF

    def below(self, limit):
        value = self.state
        value ^= (value << 13) & 0xFFFFFFFF
        value ^= value >> 17
        value ^= (value << 5) & 0xFFFFFFFF
        self.state = value
        return value % limit


@dataclass
class _Core:
    pending: dict = field(default_factory=dict)
    arriving: list = field(default_factory=list)
    running: int = PRIORITY_IDLE
    queue: list = field(default_factory=list)
    masked_until: int = 0
    deferred: int = 0
    copy_block: int = -1
    copy_dirty: bool = False
    copy_ready: int = 0


class SlotThroughput:
    """Cycle model of one slice's update port, issue stage and cluster.

    It follows the slot pipeline at the level of macro port cycles, with
    direct delivery, merging of the two oldest updates, TAKEs, and a cluster
    that acknowledges and ends every ACTIVATE as the slice bench's cluster
    does. Figures are for comparing schemes and are not cycle exact.
    """

    def __init__(self, scheme, seed=1, depth=2, end_delay=16):
        self.scheme = scheme
        self.random = _Random(seed)
        self.depth = depth
        self.end_delay = end_delay
        self.cycle = 0
        self.level = [PRIORITY_IDLE] * SHARED_IDS
        self.cores = [_Core() for _ in range(SLICE_CORES)]
        self.offers = []
        self.queue = []
        self.head = []
        self.credits = UPDATE_QUEUE_DEPTH
        self.credit_due = []
        self.busy = set()
        self.events = []
        self.updates_since_take = 0
        self.take_pointer = 0
        self.accepted = 0
        self.activations = 0
        self.copy_hits = 0
        self.copy_misses = 0
        self.port_cycles = {"pending": 0, "mirror": 0, "summary": 0}
        self.summary_writes = []
        self.summary_words = {}
        self.counting = False
        self.window = 0

    # state of one core
    def _best(self, core, visible=True):
        state = self.cores[core]
        items = list(state.pending.items())
        if not visible:
            items += [(number, level) for _, number, level in state.arriving]
        if not items:
            return None
        return min(items, key=lambda item: (item[1], item[0]))

    def _room(self, core, level):
        state = self.cores[core]
        return (len(state.queue) < self.depth and level < state.running
                and all(level < entry for entry in state.queue))

    def _deliverable(self, core):
        state = self.cores[core]
        if state.masked_until > self.cycle:
            return None
        best = self._best(core)
        if best is None or not self._room(core, best[1]):
            return None
        return best

    def _activate(self, core, number, level):
        state = self.cores[core]
        state.queue.append(level)
        if self.counting:
            self.activations += 1
        acknowledge = self.cycle + 1 + ACKNOWLEDGE_DELAY + 2
        self.events.append((acknowledge, "acknowledge", core, level))

    def _cluster(self):
        due = [event for event in self.events if event[0] <= self.cycle]
        self.events = [event for event in self.events if event[0] > self.cycle]
        for _, kind, core, level in due:
            state = self.cores[core]
            if kind == "acknowledge":
                state.queue.remove(level)
                previous = state.running
                state.running = level
                self.events.append((self.cycle + self.end_delay, "end", core, previous))
            else:
                state.running = level
        for state in self.cores:
            ready = [item for item in state.arriving if item[0] <= self.cycle]
            state.arriving = [item for item in state.arriving if item[0] > self.cycle]
            for _, number, level in ready:
                state.pending[number] = level

    # macro ports
    def _ports(self, table, skip=()):
        return [(macro, self.cycle + offset) for macro, offsets in table
                for offset in offsets if (macro, offset) not in skip]

    def _free(self, ports):
        return not any(port in self.busy for port in ports)

    def _hold(self, ports):
        self.busy.update(ports)
        if self.counting:
            for macro, _ in ports:
                self.port_cycles[macro] += 1

    # update port and merge stage
    def _port(self):
        due = [cycle for cycle in self.credit_due if cycle <= self.cycle]
        self.credit_due = [cycle for cycle in self.credit_due if cycle > self.cycle]
        self.credits += len(due)
        if self.offers and self.credits > 0:
            self.queue.append((self.cycle + 2, self.offers.pop(0)))
            self.credits -= 1
            if self.counting:
                self.accepted += 1

    @staticmethod
    def _same_word(first, second):
        return (first.op in (UPDATE_SET, UPDATE_CLEAR) and second.op in (UPDATE_SET, UPDATE_CLEAR)
                and first.core == second.core and first.number >> 7 == second.number >> 7)

    def _merge(self):
        ready = [item for cycle, item in self.queue if cycle <= self.cycle]
        taken = 0
        if not self.head and ready:
            taken = 2 if len(ready) > 1 and self._same_word(ready[0], ready[1]) else 1
            self.head = ready[:taken]
        elif len(self.head) == 1 and ready and self._same_word(self.head[0], ready[0]):
            self.head.append(ready[0])
            taken = 1
        if taken:
            self.queue = self.queue[taken:]
            self.credit_due += [self.cycle + 2] * taken

    # one issue decision
    def _direct(self):
        if len(self.head) != 1 or self.head[0].op != UPDATE_SET:
            return False
        item = self.head[0]
        state = self.cores[item.core]
        level = item.data & 0x7F
        best = self._best(item.core, visible=False)
        if state.masked_until > self.cycle or (best is not None and level >= best[1]):
            return False
        if not self._room(item.core, level):
            return False
        self.head = []
        self._activate(item.core, item.number, level)
        return True

    def _apply(self, item):
        state = self.cores[item.core]
        if item.op == UPDATE_SET:
            self.level[item.number] = item.data & 0x7F
            state.arriving.append((self.cycle + SETTLE_AFTER_ISSUE, item.number, item.data & 0x7F))
        elif item.op == UPDATE_CLEAR:
            state.pending.pop(item.number, None)
            state.arriving = [entry for entry in state.arriving if entry[1] != item.number]
        elif item.op == UPDATE_PRIORITY:
            self.level[item.number] = item.data & 0x7F
            for other in self.cores:
                if item.number in other.pending:
                    other.pending[item.number] = item.data & 0x7F

    def _unchanged(self, items):
        # a SET of a bit that is set, or one that loses in its group, writes
        # neither u_pending nor its summary entry
        skip = set()
        if not self.scheme.skip_unchanged or any(item.op != UPDATE_SET for item in items):
            return skip
        word_set = all(item.number in self.cores[item.core].pending for item in items)
        group_best = True
        for item in items:
            group = item.number >> 5
            rivals = [level for number, level in self.cores[item.core].pending.items()
                      if number >> 5 == group and number != item.number]
            if not rivals or (item.data & 0x7F) < min(rivals):
                group_best = False
        tables = dict(self.scheme.update_ports)
        if word_set:
            skip.add(("pending", max(tables["pending"])))
        if group_best:
            skip.add(("summary", max(tables["summary"])))
        skip.add(("mirror", max(tables["mirror"])))
        return skip

    def _take_candidate(self):
        for step in range(SLICE_CORES):
            core = (self.take_pointer + step) % SLICE_CORES
            best = self._deliverable(core)
            # A TAKE would read the summary word of an update that may still
            # write it, and one of the two writes would be lost.
            if best is None or (self.scheme.late_writes and self._summary_word_open(core, best[0])):
                continue
            return core, best
        return None

    def _copy_hits(self, items):
        return [self.cores[item.core] for item in items
                if self.cores[item.core].copy_block == item.number >> 7]

    def _take_ports(self, core, number):
        state = self.cores[core]
        if self.scheme.winner_copy and state.copy_block != number >> 7:
            ports = self._ports(self.scheme.copy_miss_ports)
            # the old copy goes back to its word
            if state.copy_dirty:
                ports.append(("pending", self.cycle + 1))
            return ports
        ports = self._ports(self.scheme.take_ports)
        # the last deferred clear of a core writes its word back
        if state.deferred == self.scheme.deferred_clears - 1:
            ports.append(("pending", self.cycle + 1))
        return ports

    def _take(self, core, number, level, ports):
        state = self.cores[core]
        self._hold(ports)
        del state.pending[number]
        state.masked_until = self.cycle + SETTLE_AFTER_TAKE
        if self.scheme.deferred_clears:
            state.deferred = (state.deferred + 1) % self.scheme.deferred_clears
        if self.scheme.winner_copy:
            hit = state.copy_block == number >> 7
            if self.counting:
                self.copy_hits += hit
                self.copy_misses += not hit
            if not hit:
                state.copy_block = number >> 7
                state.copy_ready = self.cycle + 2
            state.copy_dirty = True
        self._activate(core, number, level)
        self.take_pointer = (core + 1) % SLICE_CORES
        self.updates_since_take = 0

    def _update_ports(self):
        skip = self._unchanged(self.head)
        copied = []
        if self.scheme.winner_copy:
            copied = self._copy_hits(self.head)
            if copied:
                skip.add(("pending", 0))
        if self.scheme.late_writes and not copied:
            # the old bit is known only from the read, too late to free the write
            skip.discard(("pending", 1))
        ports = self._ports(self.scheme.update_ports, skip)
        summary_write = None
        if self.scheme.late_writes:
            write = ("summary", self.cycle + max(dict(self.scheme.update_ports)["summary"]))
            if write in ports:
                ports.remove(write)
                summary_write = write[1]
        return ports, copied, summary_write

    def _update_ready(self, ports, copied):
        # A word still loading into its copy has neither a valid copy nor a
        # current u_pending word, so an update to it waits.
        if any(state.copy_ready > self.cycle for state in copied):
            return False
        if any(due <= self.cycle + 1 for due, _ in self.summary_writes):
            return False
        return self._free(ports)

    def _issue(self):
        if self._direct():
            return
        update, copied, summary_write = None, [], None
        if self.head and self.head[0].op in (UPDATE_SET, UPDATE_CLEAR, UPDATE_PRIORITY, UPDATE_READ):
            update, copied, summary_write = self._update_ports()
        elif self.head:
            self.head = []
        take = self._take_candidate()
        take_ports = None
        if take is not None:
            take_ports = self._take_ports(take[0], take[1][0])
        prefer_take = self.updates_since_take >= self.scheme.updates_per_take
        if take is not None and (update is None or prefer_take) and self._free(take_ports):
            core, (number, level) = take
            self._take(core, number, level, take_ports)
        elif update is not None and self._update_ready(update, copied):
            self._hold(update)
            if self.scheme.late_writes:
                self._open_summary_words(summary_write)
            if ("pending", self.cycle + 1) in update:
                for state in copied:
                    state.copy_dirty = False
            for item in self.head:
                self._apply(item)
            self.head = []
            self.updates_since_take += 1

    # late summary writes
    def _open_summary_words(self, due):
        words = {(item.core, item.number >> 9) for item in self.head}
        for word in words:
            self.summary_words[word] = None if due is not None else self.cycle + 3
        if due is not None:
            self.summary_writes.append((due, words))

    def _place_summary_write(self):
        # An update learns from its summary read whether its entry changes.
        # The write then takes the first free cycle, and a later update waits
        # while one is left over.
        if self.summary_writes and self.summary_writes[0][0] <= self.cycle + 1:
            port = ("summary", self.cycle + 1)
            if port not in self.busy:
                self._hold([port])
                _, words = self.summary_writes.pop(0)
                for word in words:
                    self.summary_words[word] = self.cycle + 2

    def _summary_word_open(self, core, number):
        release = self.summary_words.get((core, number >> 9), 0)
        return release is None or release > self.cycle

    def step(self):
        self.busy = {port for port in self.busy if port[1] >= self.cycle}
        self._cluster()
        self._port()
        self._merge()
        self._place_summary_write()
        self._issue()
        self.cycle += 1

    def port_load(self):
        """Cycles per 1,000 in which each macro's port was held in the window."""
        return {macro: count * 1000 // self.window
                for macro, count in self.port_cycles.items()}

    # workloads
    def workload(self, cycles=20000, count_from=4000):
        """Ports and registers 10.1, with the bench's tables and offer rate."""
        target = [self.random.below(SLICE_CORES) for _ in range(SHARED_IDS)]
        for number in range(SHARED_IDS):
            self.level[number] = self.random.below(128)
        while self.cycle < cycles:
            self.counting = self.cycle >= count_from
            if self.cycle % 2 == 0:
                number = self.random.below(SHARED_IDS)
                choice = self.random.below(64)
                core = target[number]
                if choice == 0:
                    item = update_priority(core, number, self.random.below(128))
                elif choice <= 8:
                    item = update_clear(core, number)
                else:
                    item = update_set(core, number, self.level[number])
                self.offers.append(item)
            self.step()
        self.window = cycles - count_from
        return self.accepted * 1000 // self.window, self.activations * 1000 // self.window

    def backlog(self, cycles=7000, count_from=1000, backlog_ids=192, priority_step=0):
        """Every core backlogged at priority 20, new SETs at 100 to other words.

        With priority_step each SET is that much better than the one before it
        in its group, so that every SET changes its group's summary entry.
        """
        for state in self.cores:
            for number in range(backlog_ids):
                state.pending[number] = 20
        self.end_delay = 26
        offered = 0
        while self.cycle < cycles:
            self.counting = self.cycle >= count_from
            if self.cycle % 2 == 0:
                core = offered % SLICE_CORES
                block = 8 + (offered // SLICE_CORES) % 8
                index = (offered // 128) % 128
                priority = 100 - priority_step * index
                self.offers.append(update_set(core, block * 128 + index, priority))
                offered += 1
            self.step()
        self.window = cycles - count_from
        return self.accepted * 1000 // self.window, self.activations * 1000 // self.window


def scheme_figures(scheme, seed=1):
    """Updates and ACTIVATEs per 1,000 cycles in both bench workloads."""
    workload = SlotThroughput(scheme, seed).workload()
    backlog = SlotThroughput(scheme, seed).backlog()
    return workload, backlog


if __name__ == "__main__":
    print(f"{'':30}port cycles in backlog")
    print(f"{'no':>2} {'workload':>8} {'act':>4} {'backlog':>7} {'act':>4} "
          f"{'pending':>7} {'mirror':>6} {'summary':>7}  scheme")
    for number, item in enumerate(SCHEMES):
        updates, activations = SlotThroughput(item).workload()
        backlog = SlotThroughput(item)
        backlogged, taken = backlog.backlog()
        load = backlog.port_load()
        print(f"{number:2d} {updates:8d} {activations:4d} {backlogged:7d} {taken:4d} "
              f"{load['pending']:7d} {load['mirror']:6d} {load['summary']:7d}  {item.name}")

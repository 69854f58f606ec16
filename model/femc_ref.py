# =============================================================================
# femc_ref.py : transaction-level reference model of the controller
# =============================================================================
"""Reference model of Liphook-FEMC at its network ports.

Fills, fetch-and-add returns and replays complete at once, unless a bank is
built with explicit events, in which case the caller places them in the bank's
order.
"""

from collections import OrderedDict, deque
from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Codes
# -----------------------------------------------------------------------------

LOAD, STORE, FETCH_ADD, LOAD_FE, STORE_EF, STORE_FULL, STORE_EMPTY = range(7)
OPCODE_NAMES = ["LOAD", "STORE", "FETCH_ADD", "LOAD_FE", "STORE_EF",
                "STORE_FULL", "STORE_EMPTY"]
PLAIN_OPCODES = (LOAD, STORE, FETCH_ADD)
SYNC_OPCODES = (LOAD_FE, STORE_EF, STORE_FULL, STORE_EMPTY)

OK, NACK, ERROR, ECC_CORRECTED, ECC_UNCORRECTABLE = range(5)
STATUS_NAMES = ["OK", "NACK", "ERROR", "ECC_CORRECTED", "ECC_UNCORRECTABLE"]

FULL, EMPTY, FILL, LOCK = "FULL", "EMPTY", "FILL", "LOCK"

COUNTER_NAMES = ["PLAIN", "SYNC", "FETCH_ADD", "ERROR", "PARK", "WAKE",
                 "NACK", "FILL", "ECC_CORRECTED", "ECC_UNCORRECTABLE",
                 "WAIT_HIGH"]

BANKS = 4
WAIT_ENTRIES = 128
WAITER_SLOTS = 128
TAG_SETS = 128
TAG_WAYS = 4
MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1


class ModelError(Exception):
    """A case that the specification leaves open or a misuse of the model."""


# -----------------------------------------------------------------------------
# SEC-DED (72,64)
# -----------------------------------------------------------------------------

def _columns():
    weight3 = [v for v in range(256) if bin(v).count("1") == 3]
    weight5 = [v for v in range(256) if bin(v).count("1") == 5]
    return weight3[:56] + weight5[:8]


COLUMNS = _columns()
COLUMN_TO_BIT = {column: bit for bit, column in enumerate(COLUMNS)}


def secded_check(data):
    check = 0
    for bit in range(64):
        if (data >> bit) & 1:
            check ^= COLUMNS[bit]
    return check


def secded_encode(data):
    data &= MASK64
    return (secded_check(data) << 64) | data


def secded_decode(word):
    """Return (data, status) for a 72-bit word {check, data}."""
    data = word & MASK64
    syndrome = ((word >> 64) & 0xFF) ^ secded_check(data)
    if syndrome == 0:
        return data, OK
    if syndrome in COLUMN_TO_BIT:
        return data ^ (1 << COLUMN_TO_BIT[syndrome]), ECC_CORRECTED
    if bin(syndrome).count("1") == 1:
        return data, ECC_CORRECTED
    return data, ECC_UNCORRECTABLE


# -----------------------------------------------------------------------------
# Address hash
# -----------------------------------------------------------------------------

def _fold(address, first):
    value = 0
    for bit in range(first, 40, 2):
        value ^= (address >> bit) & 1
    return value


def bank_of(address):
    return _fold(address, 6) | (_fold(address, 7) << 1)


def key_of(address):
    return (((address >> 8) & ((1 << 32) - 1)) << 3) | ((address >> 3) & 7)


def address_of(bank, key):
    line = key >> 3
    word = key & 7
    address = (line << 8) | (word << 3)
    low = (bank & 1) ^ _fold(address, 8)
    high = ((bank >> 1) & 1) ^ _fold(address, 9)
    return address | (low << 6) | (high << 7)


def tag_set(key):
    return (key >> 3) & (TAG_SETS - 1)


# -----------------------------------------------------------------------------
# Requests and responses
# -----------------------------------------------------------------------------

@dataclass
class Request:
    port: int
    tag: int
    opcode: int
    address: int
    data: int = 0
    serial: int = 0

    @property
    def bank(self):
        return bank_of(self.address)

    @property
    def key(self):
        return key_of(self.address)

    @property
    def is_error(self):
        return self.opcode > STORE_EMPTY or (self.address & 7) != 0


@dataclass
class Response:
    port: int
    tag: int
    opcode: int
    status: int
    data: int
    serial: int = 0
    bank: int = 0
    key: int = 0

    def fields(self):
        return (self.port, self.tag, self.opcode, self.status, self.data)


@dataclass
class Waiter:
    request: Request
    blocked: str = ""


@dataclass
class WaitList:
    kind: str
    ident: int
    waiters: deque = field(default_factory=deque)
    woken: bool = False


@dataclass
class Lock:
    owner: Request
    word: int


# -----------------------------------------------------------------------------
# Entry mux
# -----------------------------------------------------------------------------

BASE, REPLAY_PRIORITY = "base", "replay_priority"
REVISIONS = (BASE, REPLAY_PRIORITY)
REPLAY_LOSS_LIMIT = 4
REPLAY_DEPTH = 4

SOURCE_FILL, SOURCE_NEW, SOURCE_REPLAY = "fill", "new", "replay"


@dataclass
class MuxCycle:
    """What the entry mux of a bank is offered in one cycle."""
    fill: bool = False
    new: bool = False
    new_reads: bool = True
    new_writes: bool = False
    replay: bool = False
    path: int = 0
    response: bool = True
    read_credit: bool = True
    write_credit: bool = True
    tracker: bool = True
    write_slot_hold: bool = False


class EntryMux:
    """Entry-mux order of one bank, called once for each cycle after link
    start-up.  The loss count belongs to the replay source, not to a waiter,
    so it carries over from one replay to the next until the source empties.
    A replay path (R2 and the replay queue) of three waiters also goes first,
    so that the next wake still finds room in it.
    """

    def __init__(self, revision=BASE):
        if revision not in REVISIONS:
            raise ModelError(f"unknown revision {revision!r}")
        self.revision = revision
        self.losses = 0
        self.forced = False

    def reset(self):
        self.losses = 0
        self.forced = False

    def step(self, cycle):
        """Return the source taken in this cycle, or None."""
        self.forced = (self.revision == REPLAY_PRIORITY and cycle.replay and
                       (self.losses == REPLAY_LOSS_LIMIT or
                        cycle.path >= REPLAY_DEPTH - 1))

        fill_ready = (cycle.fill and cycle.write_credit and
                      not cycle.write_slot_hold)
        new_ready = (cycle.new and cycle.response and
                     (not cycle.new_reads or
                      (cycle.read_credit and cycle.tracker)) and
                     (not cycle.new_writes or
                      (cycle.write_credit and not cycle.write_slot_hold)))
        replay_ready = (cycle.replay and cycle.response and
                        cycle.read_credit and cycle.tracker and
                        cycle.write_credit and
                        (self.forced or not cycle.write_slot_hold))

        # A forced replay that lacks a tracker entry lets a fill return
        # through, because fill returns free tracker entries.
        if self.forced:
            if replay_ready:
                taken = SOURCE_REPLAY
            elif fill_ready and not cycle.tracker:
                taken = SOURCE_FILL
            else:
                taken = None
        elif fill_ready:
            taken = SOURCE_FILL
        elif new_ready:
            taken = SOURCE_NEW
        elif replay_ready:
            taken = SOURCE_REPLAY
        else:
            taken = None

        if self.revision == REPLAY_PRIORITY:
            if not cycle.replay:
                self.losses = 0
            elif taken != SOURCE_REPLAY and not self.forced:
                self.losses += 1
        return taken


# -----------------------------------------------------------------------------
# Bank slice
# -----------------------------------------------------------------------------

class Bank:
    def __init__(self, number, controller, wait_entries=WAIT_ENTRIES,
                 waiter_slots=WAITER_SLOTS, explicit=False, ways=TAG_WAYS,
                 revision=BASE):
        self.number = number
        self.entry_mux = EntryMux(revision)
        self.ways = ways
        self.controller = controller
        self.wait_entries = wait_entries
        self.waiter_slots = waiter_slots
        self.explicit = explicit
        self.data = {}
        self.dram_fe = {}
        self.return_errors = {}
        self.reset_core()

    # state cleared by a core reset
    def reset_core(self):
        self.cache = [OrderedDict() for _ in range(TAG_SETS)]
        self.lists = OrderedDict()
        self.slots_used = 0
        self.locks = {}
        self.fills = set()
        self.flip_queue = deque()
        self.other_queue = deque()
        self.counters = [0] * len(COUNTER_NAMES)
        self.entry_mux.reset()

    def count(self, name, amount=1):
        if self.controller.count_enable:
            index = COUNTER_NAMES.index(name)
            self.counters[index] = (self.counters[index] + amount) & MASK32

    # ---- memory --------------------------------------------------------

    def read_word(self, key):
        word = self.data.get(key, 0)
        pending = self.return_errors.get(key)
        if pending:
            word ^= pending.popleft()
            if not pending:
                del self.return_errors[key]
        return word

    def cached(self, line):
        return line in self.cache[line & (TAG_SETS - 1)]

    def install(self, line):
        ways = self.cache[line & (TAG_SETS - 1)]
        if line in ways:
            return
        if len(ways) >= self.ways:
            victim, (byte, dirty) = ways.popitem(last=False)
            if dirty:
                self.dram_fe[victim] = byte
        ways[line] = [self.dram_fe.get(line, 0), False]
        self.count("FILL")

    def full_bit(self, key):
        line = key >> 3
        ways = self.cache[line & (TAG_SETS - 1)]
        if line in ways:
            ways.move_to_end(line)
            return (ways[line][0] >> (key & 7)) & 1
        return (self.dram_fe.get(line, 0) >> (key & 7)) & 1

    def set_full_bit(self, key, value):
        line = key >> 3
        entry = self.cache[line & (TAG_SETS - 1)][line]
        mask = 1 << (key & 7)
        entry[0] = (entry[0] | mask) if value else (entry[0] & ~mask)
        entry[1] = True

    # ---- wait table ----------------------------------------------------

    def free_entries(self):
        return self.wait_entries - len(self.lists)

    def free_slots(self):
        return self.waiter_slots - self.slots_used

    def park(self, kind, ident, request, moved=False):
        """Append to a list.  Returns False when the park is NACKed.

        A waiter moved off a FILL or LOCK list keeps its slot but still counts
        against the reservation: it is NACKed when no other slot is free.
        """
        needs_entry = (kind, ident) not in self.lists
        reserve = 0 if kind == FILL else 1
        if needs_entry and self.free_entries() <= reserve:
            return False
        if self.free_slots() <= (reserve - 1 if moved else reserve):
            return False
        if needs_entry:
            self.lists[(kind, ident)] = WaitList(kind, ident)
            used = len(self.lists)
            index = COUNTER_NAMES.index("WAIT_HIGH")
            if self.controller.count_enable and used > self.counters[index]:
                self.counters[index] = used
        self.lists[(kind, ident)].waiters.append(Waiter(request))
        if not moved:
            self.slots_used += 1
            self.count("PARK")
        return True

    def remove_head(self, kind, ident):
        wait_list = self.lists[(kind, ident)]
        wait_list.waiters.popleft()
        wait_list.woken = False
        if not wait_list.waiters and kind in (FULL, EMPTY):
            del self.lists[(kind, ident)]

    def has_waiters(self, kind, key):
        wait_list = self.lists.get((kind, key))
        return wait_list is not None and len(wait_list.waiters) > 0

    def wake(self, kind, key):
        wait_list = self.lists.get((kind, key))
        if wait_list is None or not wait_list.waiters or wait_list.woken:
            return
        head = wait_list.waiters[0]
        if head.blocked:
            return
        wait_list.woken = True
        self.flip_queue.append((kind, key))
        self.count("WAKE")

    def unblock(self, reason, match):
        for (kind, ident), wait_list in self.lists.items():
            if kind not in (FULL, EMPTY) or not wait_list.waiters:
                continue
            head = wait_list.waiters[0]
            if head.blocked == reason and match(ident):
                head.blocked = ""
                if not wait_list.woken:
                    wait_list.woken = True
                    self.flip_queue.append((kind, ident))

    # ---- responses -----------------------------------------------------

    def respond(self, request, status, data=0):
        response = Response(request.port, request.tag, request.opcode, status,
                            data & MASK64, request.serial, self.number,
                            request.key)
        if status == ECC_CORRECTED:
            self.count("ECC_CORRECTED")
        elif status == ECC_UNCORRECTABLE:
            self.count("ECC_UNCORRECTABLE")
        if status == NACK:
            self.count("NACK")
        if status in (ECC_CORRECTED, ECC_UNCORRECTABLE):
            self.controller.capture_error(self.number, request.key,
                                          status == ECC_UNCORRECTABLE)
        self.controller.responses.append(response)

    # ---- decision ------------------------------------------------------

    def decide(self, request, replay_from=None):
        """Decide one request.  replay_from names the list it was taken from."""
        if replay_from is None:
            if request.is_error:
                self.count("ERROR")
                self.respond(request, ERROR)
                return
            if request.opcode in (LOAD, STORE):
                self.count("PLAIN")
            elif request.opcode == FETCH_ADD:
                self.count("FETCH_ADD")
            else:
                self.count("SYNC")

        key = request.key
        line = key >> 3
        head_of_own = replay_from in (FULL, EMPTY)

        # word locked by a fetch-and-add in flight
        if key in self.locks:
            if head_of_own:
                self.lists[(replay_from, key)].waiters[0].blocked = LOCK
                self.lists[(replay_from, key)].woken = False
                return
            if not self.park(LOCK, key, request, moved=replay_from is not None):
                self.nack(request, replay_from)
            return

        if request.opcode in PLAIN_OPCODES:
            if replay_from is not None:
                self.slots_used -= 1
            self.execute_plain(request)
            return

        # tag cache
        if not self.cached(line):
            if not self.explicit:
                self.install(line)
            elif head_of_own:
                self.lists[(replay_from, key)].waiters[0].blocked = FILL
                self.lists[(replay_from, key)].woken = False
                self.start_fill(line)
                return
            else:
                if not self.park(FILL, line, request,
                                 moved=replay_from is not None):
                    self.nack(request, replay_from)
                    return
                self.start_fill(line)
                return

        self.execute_sync(request, head_of_own, replay_from)

    def nack(self, request, replay_from):
        if replay_from is not None:
            self.slots_used -= 1
        self.respond(request, NACK)

    # A fill started by a blocked head takes a tracker entry alone, and a FILL
    # entry exists only while waiters are parked on the fill.
    def start_fill(self, line):
        self.fills.add(line)

    def execute_plain(self, request):
        key = request.key
        if request.opcode == LOAD:
            value, status = secded_decode(self.read_word(key))
            self.respond(request, status, value)
        elif request.opcode == STORE:
            self.data[key] = secded_encode(request.data)
            self.respond(request, OK)
        else:
            word = self.read_word(key)
            if self.explicit:
                self.locks[key] = Lock(request, word)
            else:
                self.finish_fetch_add(key, [request], word)

    def finish_fetch_add(self, key, group, word):
        value, status = secded_decode(word)
        if status == ECC_UNCORRECTABLE:
            for request in group:
                self.respond(request, ECC_UNCORRECTABLE, word & MASK64)
            self.data[key] = word
            return
        for request in group:
            self.respond(request, status, value)
            value = (value + request.data) & MASK64
        self.data[key] = secded_encode(value)

    def execute_sync(self, request, head_of_own, replay_from):
        key = request.key
        opcode = request.opcode
        bit = self.full_bit(key)

        if opcode in (LOAD_FE, STORE_EF):
            kind = FULL if opcode == LOAD_FE else EMPTY
            wanted = 1 if opcode == LOAD_FE else 0
            queued = self.has_waiters(kind, key) and not head_of_own
            if bit != wanted or queued:
                if head_of_own:
                    self.lists[(kind, key)].woken = False
                    return
                if not self.park(kind, key, request,
                                 moved=replay_from is not None):
                    self.nack(request, replay_from)
                return
            if head_of_own:
                self.remove_head(kind, key)
            if replay_from is not None:
                self.slots_used -= 1
            if opcode == LOAD_FE:
                value, status = secded_decode(self.read_word(key))
                self.set_full_bit(key, 0)
                self.respond(request, status, value)
                self.wake(EMPTY, key)
            else:
                self.data[key] = secded_encode(request.data)
                self.set_full_bit(key, 1)
                self.respond(request, OK)
                self.wake(FULL, key)
            return

        if replay_from is not None:
            self.slots_used -= 1
        self.data[key] = secded_encode(request.data)
        if opcode == STORE_FULL:
            self.set_full_bit(key, 1)
            self.respond(request, OK)
            if bit == 0:
                self.wake(FULL, key)
        else:
            self.set_full_bit(key, 0)
            self.respond(request, OK)
            if bit == 1:
                self.wake(EMPTY, key)

    # ---- explicit events -----------------------------------------------

    def fill_return(self, line):
        """The metadata read of a line returns and the line is installed."""
        if line not in self.fills:
            raise ModelError(f"no fill in flight for line {line:#x}")
        self.fills.discard(line)
        self.install(line)
        wait_list = self.lists.get((FILL, line))
        if wait_list is not None:
            self.other_queue.extend([(FILL, line)] * len(wait_list.waiters))
        self.unblock(FILL, lambda ident: (ident >> 3) == line)

    def fetch_add_return(self, key):
        """The read of a locked word returns: combine, write, release."""
        lock = self.locks.pop(key, None)
        if lock is None:
            raise ModelError(f"no fetch-and-add in flight on key {key:#x}")
        group = [lock.owner]
        wait_list = self.lists.get((LOCK, key))
        while wait_list and wait_list.waiters and \
                wait_list.waiters[0].request.opcode == FETCH_ADD:
            group.append(wait_list.waiters.popleft().request)
            self.slots_used -= 1
        self.finish_fetch_add(key, group, lock.word)
        if wait_list is not None:
            if wait_list.waiters:
                self.other_queue.extend([(LOCK, key)] * len(wait_list.waiters))
            else:
                del self.lists[(LOCK, key)]
        self.unblock(LOCK, lambda ident: ident == key)

    def replay_pending(self):
        return bool(self.flip_queue or self.other_queue)

    def replay_one(self):
        if self.flip_queue:
            kind, key = self.flip_queue.popleft()
            wait_list = self.lists.get((kind, key))
            if wait_list is None or not wait_list.waiters:
                return
            self.decide(wait_list.waiters[0].request, replay_from=kind)
            return
        # a FILL or LOCK list replays its head, one waiter at a time
        if self.other_queue:
            kind, ident = self.other_queue.popleft()
            wait_list = self.lists.get((kind, ident))
            if wait_list is None or not wait_list.waiters:
                return
            request = wait_list.waiters.popleft().request
            if not wait_list.waiters:
                del self.lists[(kind, ident)]
            self.decide(request, replay_from=kind)

    def settle(self):
        while self.replay_pending():
            self.replay_one()

    # ---- views ---------------------------------------------------------

    def parked(self):
        """Every list and its waiters' (port, tag) in FIFO order."""
        view = {}
        for (kind, ident), wait_list in self.lists.items():
            view[(kind, ident)] = [(w.request.port, w.request.tag)
                                   for w in wait_list.waiters]
        return view

    def word(self, key):
        return self.data.get(key, 0)


# -----------------------------------------------------------------------------
# Controller
# -----------------------------------------------------------------------------

class Controller:
    def __init__(self, wait_entries=WAIT_ENTRIES, waiter_slots=WAITER_SLOTS,
                 explicit=False, ways=TAG_WAYS, revision=BASE):
        self.count_enable = True
        self.ctrl = 1
        self.responses = []
        self.error_capture = None
        self.serial = 0
        self.revision = revision
        self.banks = [Bank(b, self, wait_entries, waiter_slots, explicit, ways,
                           revision)
                      for b in range(BANKS)]

    # new request, decided by its bank at once
    def submit(self, port, tag, opcode, address, data=0):
        self.serial += 1
        request = Request(port, tag & 0xFFFF, opcode, address & ((1 << 40) - 1),
                          data & MASK64, self.serial)
        bank = self.banks[request.bank]
        bank.decide(request)
        if not bank.explicit:
            bank.settle()
        return request

    def take_responses(self):
        taken = self.responses
        self.responses = []
        return taken

    # error injection on the DRAM side
    def inject_return(self, bank, key, mask):
        self.banks[bank].return_errors.setdefault(key, deque()).append(mask)

    def corrupt_stored(self, bank, key, mask):
        bank_model = self.banks[bank]
        bank_model.data[key] = bank_model.data.get(key, 0) ^ mask

    # registers
    def capture_error(self, bank, key, uncorrectable):
        if self.error_capture is None:
            self.error_capture = (bank, address_of(bank, key), uncorrectable)

    def release_error(self):
        self.error_capture = None

    def write_ctrl(self, value):
        # the core keeps its own copy of COUNT_EN, written with every CTRL write
        self.ctrl = value & 1
        self.count_enable = bool(value & 1)
        if value & 2:
            self.clear_counters()
        if value & 4:
            self.release_error()

    def fabric_reset(self):
        self.ctrl = 1

    def clear_counters(self):
        for bank in self.banks:
            bank.counters = [0] * len(COUNTER_NAMES)

    def registers(self):
        values = {0x000: 0x46454D43, 0x004: self.ctrl}
        if self.error_capture is None:
            values.update({0x008: 0, 0x00C: 0, 0x010: 0})
        else:
            bank, address, uncorrectable = self.error_capture
            values[0x008] = 1 | (int(uncorrectable) << 1) | (bank << 4)
            values[0x00C] = address & MASK32
            values[0x010] = (address >> 32) & 0xFF
        for bank in self.banks:
            for index, value in enumerate(bank.counters):
                values[0x100 + 0x40 * bank.number + 4 * index] = value
        return values

    def core_reset(self):
        """Clear the core domain.  Returns the requests that lose their answer."""
        lost = []
        for bank in self.banks:
            for wait_list in bank.lists.values():
                lost.extend(w.request for w in wait_list.waiters)
            lost.extend(lock.owner for lock in bank.locks.values())
            bank.reset_core()
            bank.return_errors.clear()
        self.error_capture = None
        self.count_enable = True
        return lost

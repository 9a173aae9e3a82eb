"""Record-level reference model of gbn_rx (the gbn_rx specification, sections Decisions, Timers and Registers)."""

PSN_BITS = 24
PSN_MOD = 1 << PSN_BITS
HALF_WINDOW = 1 << (PSN_BITS - 1)
TICK_MOD = 1 << 16
SLICES = 4
CONNECTIONS = 2048

KIND_ACK = 0b01
KIND_NAK = 0b10

POS_FIRST = 0
POS_MIDDLE = 1
POS_LAST = 2
POS_ONLY = 3
OPCODE_ACK_REQ = 0x80

ACCEPT = "accept"
EARLY = "early"
DUPLICATE = "duplicate"
CLOSED = "closed"

COUNTER_ACCEPTED = 0
COUNTER_DUPLICATE = 1
COUNTER_EARLY = 2
COUNTER_CLOSED = 3
COUNTER_ACK = 4
COUNTER_NAK = 5
COUNTER_DEFERRED = 6
COUNTER_EVENT = 7

TIMER_COALESCE = 0
TIMER_NAK = 1


def classify(psn, expected):
    """Modular compare of a header PSN against the expected PSN."""
    diff = (psn - expected) % PSN_MOD
    if diff == 0:
        return ACCEPT
    if diff < HALF_WINDOW:
        return EARLY
    return DUPLICATE


def lapsed(tick, deadline):
    return (tick - deadline) % TICK_MOD < TICK_MOD // 2


class Config:
    def __init__(self, peer_queue=0, traffic_class=0, coalesce_count=0, coalesce_timer=0, enable=0):
        self.peer_queue = peer_queue
        self.traffic_class = traffic_class
        self.coalesce_count = coalesce_count
        self.coalesce_timer = coalesce_timer
        self.enable = enable

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFFFFF, (word >> 24) & 0x7, (word >> 27) & 0xF, (word >> 31) & 0xF, (word >> 35) & 1)

    def word(self):
        return (self.peer_queue
                | self.traffic_class << 24
                | self.coalesce_count << 27
                | self.coalesce_timer << 31
                | self.enable << 35)


class Record:
    def __init__(self, kind, conn, psn, msn, peer_queue, traffic_class, echo=0):
        self.kind = kind
        self.conn = conn
        self.psn = psn
        self.msn = msn
        self.peer_queue = peer_queue
        self.traffic_class = traffic_class
        self.echo = echo

    def word(self):
        return (self.kind
                | self.conn << 2
                | self.psn << 13
                | self.msn << 37
                | self.peer_queue << 61
                | self.traffic_class << 85
                | self.echo << 88)

    def __repr__(self):
        name = "ACK" if self.kind == KIND_ACK else "NAK"
        return f"{name}(conn={self.conn}, psn={self.psn:#x}, msn={self.msn:#x})"


class Connection:
    def __init__(self):
        self.open = False
        self.expected = 0
        self.msn = 0
        self.nak_outstanding = False
        self.dup_answered = False
        self.armed = False
        self.timer_kind = TIMER_COALESCE
        self.deadline = 0
        self.tag = 0
        self.pending = 0
        self.coalesce_count = 0
        self.coalesce_timer = 0

    def state_word(self):
        """READ_STATE layout."""
        return (self.expected
                | self.msn << 24
                | int(self.open) << 48
                | int(self.nak_outstanding) << 49
                | int(self.dup_answered) << 50
                | int(self.armed) << 51
                | self.pending << 52)


def encode_header(conn, psn, opcode, mark=0, reserved=0):
    """Lane data word. reserved fills the bits that the receiver must not read."""
    used = (1 << 43) - 1 | 1 << 48
    word = psn | opcode << 24 | conn << 32 | mark << 48
    return word | (reserved & ~used & ((1 << 96) - 1))


def decode_header(word):
    return (word >> 32) & 0x7FF, word & 0xFFFFFF, (word >> 24) & 0xFF


class GbnModel:
    """One gbn_rx at record level. The NAK tracker is a count of entries per slice that the caller frees."""

    def __init__(self, tracker_entries=32):
        self.tracker_entries = tracker_entries
        self.configs = [Config() for _ in range(CONNECTIONS)]
        self.connections = [Connection() for _ in range(CONNECTIONS)]
        self.tracker = [[] for _ in range(SLICES)]
        self.counters = [[0] * 8 for _ in range(SLICES)]
        self.tick = 0
        self.nak_retry_ticks = 64
        self.nak_defer_ticks = 2
        self.dup_hold_ticks = 16
        self.tick_prescale = 0xFF

    # Register port

    def write_config(self, conn, word):
        config = Config.from_word(word)
        self.configs[conn] = config
        state = self.connections[conn]
        state.coalesce_count = config.coalesce_count
        state.coalesce_timer = config.coalesce_timer
        if not config.enable:
            state.open = False
            state.armed = False

    def read_config(self, conn):
        return self.configs[conn].word()

    def open(self, conn, psn, msn):
        config = self.configs[conn]
        state = Connection()
        state.open = True
        state.expected = psn % PSN_MOD
        state.msn = msn % PSN_MOD
        state.tag = self.connections[conn].tag
        state.coalesce_count = config.coalesce_count
        state.coalesce_timer = config.coalesce_timer
        self.connections[conn] = state

    def write_timers(self, word):
        self.nak_retry_ticks = word & 0xFF
        self.nak_defer_ticks = (word >> 8) & 0xFF
        self.dup_hold_ticks = (word >> 16) & 0xFF

    def read_state(self, conn):
        return self.connections[conn].state_word()

    # Helpers

    def _count(self, conn, counter):
        self.counters[conn & 3][counter] = (self.counters[conn & 3][counter] + 1) % (1 << 32)

    def _record(self, kind, conn):
        state = self.connections[conn]
        config = self.configs[conn]
        self._count(conn, COUNTER_ACK if kind == KIND_ACK else COUNTER_NAK)
        return Record(kind, conn, state.expected, state.msn, config.peer_queue, config.traffic_class)

    def _arm(self, conn, kind, ticks):
        state = self.connections[conn]
        state.armed = True
        state.timer_kind = kind
        state.deadline = (self.tick + ticks) % TICK_MOD
        state.tag = (state.tag + 1) % TICK_MOD

    def tracker_hit(self, conn):
        return (conn >> 2) in self.tracker[conn & 3]

    def tracker_full(self, conn):
        return len(self.tracker[conn & 3]) >= self.tracker_entries

    def _take_entry(self, conn):
        self.tracker[conn & 3].append(conn >> 2)

    def nak_sent(self, conn):
        """A NAK record of conn left the response port."""
        self.tracker[conn & 3].remove(conn >> 2)

    # Loop decisions

    def header(self, conn, psn, opcode):
        """One header through the loop. Returns (decision, records)."""
        state = self.connections[conn]
        if not state.open:
            self._count(conn, COUNTER_CLOSED)
            return CLOSED, []
        decision = classify(psn, state.expected)
        records = []
        if decision == ACCEPT:
            self._count(conn, COUNTER_ACCEPTED)
            state.expected = (state.expected + 1) % PSN_MOD
            if opcode & 3 in (POS_LAST, POS_ONLY):
                state.msn = (state.msn + 1) % PSN_MOD
            state.dup_answered = False
            if state.nak_outstanding:
                state.nak_outstanding = False
                state.armed = False
            state.pending = (state.pending + 1) % 16
            if state.pending >= max(state.coalesce_count, 1) or opcode & OPCODE_ACK_REQ:
                records.append(self._record(KIND_ACK, conn))
                state.pending = 0
                state.armed = False
            elif state.pending == 1:
                if state.coalesce_timer:
                    self._arm(conn, TIMER_COALESCE, state.coalesce_timer)
                else:
                    state.armed = False
        elif decision == EARLY:
            self._count(conn, COUNTER_EARLY)
            if not state.nak_outstanding:
                state.nak_outstanding = True
                state.pending = 0
                if self.tracker_full(conn):
                    self._count(conn, COUNTER_DEFERRED)
                    self._arm(conn, TIMER_NAK, self.nak_defer_ticks)
                else:
                    self._take_entry(conn)
                    records.append(self._record(KIND_NAK, conn))
                    self._arm(conn, TIMER_NAK, self.nak_retry_ticks)
        else:
            self._count(conn, COUNTER_DUPLICATE)
            if not state.nak_outstanding and not state.dup_answered:
                records.append(self._record(KIND_ACK, conn))
                state.dup_answered = True
                state.pending = 0
                self._arm(conn, TIMER_COALESCE, self.dup_hold_ticks)
        return decision, records

    def timer_event(self, conn):
        """A live timer event of conn through the loop (the caller decides that it has lapsed)."""
        state = self.connections[conn]
        if not (state.open and state.armed and (state.timer_kind == TIMER_NAK) == state.nak_outstanding):
            return []
        self._count(conn, COUNTER_EVENT)
        records = []
        if state.timer_kind == TIMER_COALESCE:
            if state.pending:
                records.append(self._record(KIND_ACK, conn))
                state.pending = 0
            state.dup_answered = False
            state.armed = False
        elif self.tracker_hit(conn):
            self._arm(conn, TIMER_NAK, self.nak_retry_ticks)
        elif self.tracker_full(conn):
            self._arm(conn, TIMER_NAK, self.nak_defer_ticks)
        else:
            self._take_entry(conn)
            records.append(self._record(KIND_NAK, conn))
            self._arm(conn, TIMER_NAK, self.nak_retry_ticks)
        return records

    def advance_tick(self, ticks=1):
        """Moves the time base and returns the connections whose armed timer has lapsed."""
        self.tick = (self.tick + ticks) % TICK_MOD
        return [conn for conn, state in enumerate(self.connections)
                if state.open and state.armed and lapsed(self.tick, state.deadline)]


def self_test():
    """A few worked examples of the rules; raises AssertionError on a fault."""
    model = GbnModel(tracker_entries=2)
    model.write_config(5, Config(0x123456, 3, 2, 0, 1).word())
    model.open(5, PSN_MOD - 2, PSN_MOD - 1)

    decision, records = model.header(5, PSN_MOD - 2, POS_ONLY)
    assert decision == ACCEPT and not records
    decision, records = model.header(5, PSN_MOD - 1, POS_ONLY)
    assert decision == ACCEPT and records[0].psn == 0 and records[0].msn == 1
    assert records[0].word() & 3 == KIND_ACK and (records[0].word() >> 61) & 0xFFFFFF == 0x123456

    decision, records = model.header(5, HALF_WINDOW - 1, POS_FIRST)
    assert decision == EARLY and records[0].kind == KIND_NAK and records[0].psn == 0
    decision, records = model.header(5, 3, POS_FIRST)
    assert decision == EARLY and not records
    model.nak_sent(5)
    assert model.timer_event(5)[0].kind == KIND_NAK
    model.nak_sent(5)

    decision, records = model.header(5, HALF_WINDOW, POS_FIRST)
    assert decision == DUPLICATE and not records
    decision, records = model.header(5, 0, POS_ONLY | OPCODE_ACK_REQ)
    assert decision == ACCEPT and records[0].psn == 1 and not model.connections[5].armed

    decision, records = model.header(5, 0, POS_ONLY)
    assert decision == DUPLICATE and records[0].psn == 1
    decision, records = model.header(5, 0, POS_ONLY)
    assert decision == DUPLICATE and not records
    assert model.timer_event(5) == [] and not model.connections[5].dup_answered
    decision, records = model.header(5, 0, POS_ONLY)
    assert records and records[0].kind == KIND_ACK

    model.write_config(9, Config(1, 0, 0, 0, 1).word())
    model.open(9, 0, 0)
    model.write_config(13, Config(2, 0, 0, 0, 1).word())
    model.open(13, 0, 0)
    assert model.header(9, 4, POS_ONLY)[1][0].kind == KIND_NAK
    assert model.header(13, 4, POS_ONLY)[1][0].kind == KIND_NAK
    model.write_config(17, Config(3, 0, 0, 0, 1).word())
    model.open(17, 0, 0)
    assert model.header(17, 4, POS_ONLY)[1] == []
    assert model.counters[1][COUNTER_DEFERRED] == 1

    assert model.header(100, 0, POS_ONLY) == (CLOSED, [])


if __name__ == "__main__":
    self_test()
    print("model self-test passed")

"""Reference model of Hondara-MTX."""

from collections import deque
from typing import NamedTuple

LANES = 4
BANKS = 8
WORDS = 256
GRANULES = 8192
TICKS = 128
AGENTS = 8
CLASSES = 5
WINDOW_MAX = 48
PRESCALE_MIN = 8
QUEUE_PLACES = 16
RING_PLACES = 512
SCRUB_WORDS_PER_TICK = 4
COUNT_MAX = 0xFFFF

KIND_EMPTY = 0
KIND_COMPLETION = 1
KIND_CONFIG = 2
KIND_RESERVED = 3

OP_LOAD = 0
OP_STORE = 1
OP_TAG_WRITE = 2
OP_RETAG = 3

CLASS_NO_FAULT = 0
CLASS_FAULT = 1
CLASS_RACE = 2
CLASS_MISSED = 3
CLASS_FALSE = 4

REG_CONTROL = 0x00
REG_WINDOW = 0x01
REG_PRESCALE = 0x02
REG_MIX = 0x03
REG_GRANULES = 0x04
REG_AGENTS = 0x05
REG_SEED = 0x06
REG_STATUS = 0x07
REG_DROPPED = 0x08
REG_LOGGED = 0x09
REG_DISCARDED = 0x0A
REG_PEAK_CHECKS = 0x0B
REG_PEAK_CYCLES = 0x0C
REG_SATURATED_0 = 0x0D
REG_SATURATED_1 = 0x0E
REG_SATURATED_2 = 0x0F
REG_COUNT_BASE = 0x40

RESET_VALUES = {
    REG_CONTROL: 0x0000,
    REG_WINDOW: 0x0010,
    REG_PRESCALE: 0x0010,
    REG_MIX: 0x0082,
    REG_GRANULES: 0x1FFF,
    REG_AGENTS: 0x03FF,
    REG_SEED: 0x0001,
}


def count_address(agent, cls):
    return REG_COUNT_BASE + 8 * agent + cls


# counters flagged in the flag registers, lowest bit first
SATURATED_BITS = {
    REG_SATURATED_0: [count_address(agent, cls) for cls in (0, 1) for agent in range(AGENTS)],
    REG_SATURATED_1: [count_address(agent, cls) for cls in (2, 3) for agent in range(AGENTS)],
    REG_SATURATED_2: [count_address(agent, 4) for agent in range(AGENTS)]
    + [REG_DROPPED, REG_LOGGED, REG_DISCARDED, REG_PEAK_CHECKS, REG_PEAK_CYCLES],
}


# shadow entry and the three rules

class Entry(NamedTuple):
    c: int = 0
    r: int = 0
    f: int = 0
    s: int = 0

    def pack(self):
        return self.c << 12 | self.r << 8 | self.f << 7 | self.s

    @classmethod
    def unpack(cls, word):
        return cls(word >> 12 & 0xF, word >> 8 & 0xF, word >> 7 & 1, word & 0x7F)


def window_flags(entry, tick, window):
    age = (tick - entry.s) % TICKS
    inwin = age < window
    multi = bool(entry.f) and entry.r != entry.c
    is_open = inwin and (entry.r != entry.c or bool(entry.f))
    return inwin, multi, is_open


def verdict(entry, tick, window, op, tag, fault):
    if op in (OP_TAG_WRITE, OP_RETAG):
        return CLASS_FALSE if fault else CLASS_NO_FAULT
    _, multi, is_open = window_flags(entry, tick, window)
    if multi or (is_open and entry.f) or (is_open and tag in (entry.c, entry.r)):
        return CLASS_RACE
    if tag != entry.c:
        return CLASS_FAULT if fault else CLASS_MISSED
    return CLASS_FALSE if fault else CLASS_NO_FAULT


def update_rule(entry, tick, window, tag):
    inwin, multi, is_open = window_flags(entry, tick, window)
    stamp = tick % TICKS
    if multi and inwin:
        return Entry(tag, entry.c if tag != entry.c else entry.r, 1, stamp)
    if multi:
        return Entry(tag, tag, 1, stamp)
    if is_open:
        return Entry(tag, entry.c, 1, stamp)
    return Entry(tag, entry.c, int(tag == entry.c), stamp)


def scrub_rule(entry, tick, window):
    inwin, multi, _ = window_flags(entry, tick, window)
    if inwin or multi:
        return entry
    return entry._replace(r=entry.c, f=0)


def is_mismatch(cls):
    return cls in (CLASS_MISSED, CLASS_FALSE)


# record formats

def field(word, high, low):
    return word >> low & ((1 << (high - low + 1)) - 1)


def completion(agent, op, tag, granule, seq=0, fault=0):
    return (KIND_COMPLETION << 30 | (agent & 7) << 27 | (op & 3) << 25 | (fault & 1) << 24
            | (tag & 0xF) << 20 | (granule & 0x1FFF) << 7 | (seq & 0x7F))


def config_write(address, data):
    return KIND_CONFIG << 30 | 1 << 29 | (address & 0xFF) << 16 | (data & 0xFFFF)


def config_read(address):
    return KIND_CONFIG << 30 | (address & 0xFF) << 16


def pack_beat(records):
    records = list(records) + [0] * (4 - len(records))
    if len(records) != 4:
        raise ValueError("a beat holds four records")
    data = 0
    for index, record in enumerate(records):
        data |= (record & 0xFFFFFFFF) << (32 * index)
    return data


def split_beat(data):
    return [data >> (32 * index) & 0xFFFFFFFF for index in range(4)]


def kind_of(record):
    return field(record, 31, 30)


def bank_of(granule):
    return granule >> 2 & 7


def granule_at(row, bank, index):
    return row << 5 | bank << 2 | index


def mismatch_beat(record, entry, tick, cycle):
    return (record << 32 | entry.c << 28 | entry.r << 24 | entry.f << 23 | entry.s << 16
            | (tick % TICKS) << 8 | (cycle & 0xFF))


def answer_beat(record, value):
    return record << 32 | (value & 0xFFFFFFFF)


def needs_bank(record):
    return kind_of(record) == KIND_COMPLETION and field(record, 26, 25) in (OP_LOAD, OP_STORE)


# the block

class Scrub:
    def __init__(self):
        self.running = False
        self.pointer = 0
        self.update_flag = False
        self.found_flag = False


class MtxModel:
    """Takes updates, observation beats and resets in stream order.

    Ticks are absolute and never decrease between resets. The cycle count in a
    mismatch beat is an estimate, so compare log beats with bits 7:0 masked.
    """

    def __init__(self, lanes=LANES, scrub_rate=SCRUB_WORDS_PER_TICK):
        if not 1 <= lanes <= 8:
            raise ValueError("lanes out of range")
        self.lanes = lanes
        self.scrub_rate = scrub_rate
        self.log_ready = True
        self.generator_busy = False
        self.log = []
        self.core_reset()

    def core_reset(self):
        self.registers = dict(RESET_VALUES)
        self.counts = [[0] * CLASSES for _ in range(AGENTS)]
        self.dropped = 0
        self.logged = 0
        self.discarded = 0
        self.peak_checks = 0
        self.peak_cycles = 0
        self.saturated = set()
        self.armed = False
        self.shadow = [Entry()] * GRANULES
        self.scrubs = [Scrub() for _ in range(BANKS)]
        self.tick = 0
        self.tick_cycle = 0
        self.cycle = 0
        self.beats = deque()
        self.arrivals = deque()
        self.answers = deque()
        self.queue = deque()
        self.ring = deque()
        self.output = None
        self.log_cycle = 0
        self.mismatches = 0
        self.verdicts = []

    @property
    def window(self):
        return self.registers[REG_WINDOW]

    @property
    def prescale(self):
        return self.registers[REG_PRESCALE]

    # events

    def issue_update(self, tick, granule, tag):
        self.advance(tick)
        self.flush()
        granule &= 0x1FFF
        self.shadow[granule] = update_rule(self.shadow[granule], self.tick, self.window, tag & 0xF)
        scrub = self.scrubs[bank_of(granule)]
        scrub.running = True
        scrub.update_flag = True

    def dispatch(self, tick, beat):
        self.advance(tick)
        records = split_beat(beat) if isinstance(beat, int) else list(beat)
        if len(records) != 4:
            raise ValueError("a beat holds four records")
        self.beats.append(records)
        self._form_groups(final=False)

    def configure(self, tick, record):
        self.dispatch(tick, [record, 0, 0, 0])

    def set_log_ready(self, ready):
        self.flush()
        self._run_log(self.cycle)
        self.log_ready = ready

    def idle(self, cycles):
        self.flush()
        self.cycle += cycles
        self._run_log(self.cycle)

    def settle(self):
        """Runs the log until every mismatch judged so far has reached the queue."""
        self.flush()
        pending = [cycle + 1 for cycle, _ in self.arrivals] + [cycle + 1 for cycle, _ in self.answers]
        self.cycle = max([self.cycle] + pending)
        self._run_log(self.cycle)

    def drain(self, limit=100000):
        self.settle()
        for _ in range(limit):
            if not self.log_ready or not self._log_busy():
                break
            self.cycle += 1
            self._run_log(self.cycle)
        return self.log

    def run(self, events):
        for event in events:
            name, *arguments = event
            if name == "update":
                self.issue_update(*arguments)
            elif name == "beat":
                self.dispatch(*arguments)
            elif name == "config":
                self.configure(*arguments)
            elif name == "reset":
                self.core_reset()
            elif name == "log_ready":
                self.set_log_ready(*arguments)
            elif name == "idle":
                self.idle(*arguments)
            else:
                raise ValueError(f"unknown event {name}")
        self.flush()
        return self

    def flush(self):
        self._form_groups(final=True)

    # results

    def count(self, agent, cls):
        self.flush()
        return self.counts[agent][cls]

    def read_register(self, address):
        self.settle()
        return self._read(address)

    def class_totals(self):
        self.flush()
        return [sum(self.counts[agent][cls] for agent in range(AGENTS)) for cls in range(CLASSES)]

    def mismatch_beats(self):
        return [beat for beat in self.log if beat >> 62 == KIND_COMPLETION]

    def answer_beats(self):
        return [beat for beat in self.log if beat >> 62 == KIND_CONFIG]

    # time and scrub

    def advance(self, tick):
        if tick < self.tick:
            raise ValueError(f"tick {tick} is behind {self.tick}")
        if tick == self.tick:
            return
        self.flush()
        while self.tick < tick:
            self.tick += 1
            self.tick_cycle += self.prescale
            self.cycle = max(self.cycle, self.tick_cycle)
            self._scrub_tick()
        self._run_log(self.cycle)

    def _scrub_tick(self):
        tick = self.tick % TICKS
        for bank, scrub in enumerate(self.scrubs):
            for _ in range(self.scrub_rate):
                if not scrub.running:
                    break
                self._visit(bank, scrub, tick)

    def _visit(self, bank, scrub, tick):
        for index in range(4):
            granule = granule_at(scrub.pointer, bank, index)
            entry = scrub_rule(self.shadow[granule], tick, self.window)
            self.shadow[granule] = entry
            if window_flags(entry, tick, self.window)[2]:
                scrub.found_flag = True
        scrub.pointer += 1
        if scrub.pointer == WORDS:
            scrub.pointer = 0
            if scrub.update_flag or scrub.found_flag:
                scrub.update_flag = False
                scrub.found_flag = False
            else:
                scrub.running = False

    # dispatch and lanes

    def _form_groups(self, final):
        while self.beats:
            group, used = self._take_group()
            complete = len(group) == self.lanes or self._ends_group(group)
            # a short group waits for the next beat of the same tick
            if not complete and not final and len(self.beats) <= 2:
                return
            self._commit(used)
            if group:
                self._judge_group(group)

    def _ends_group(self, group):
        return bool(group) and kind_of(group[-1]) == KIND_CONFIG

    def _takes(self, record):
        kind = kind_of(record)
        return kind == KIND_CONFIG or (kind == KIND_COMPLETION and self.armed)

    def _take_group(self):
        group = []
        used = [0, 0]
        for slot in range(min(2, len(self.beats))):
            records = self.beats[slot]
            while used[slot] < len(records) and len(group) < self.lanes and not self._ends_group(group):
                record = records[used[slot]]
                used[slot] += 1
                if self._takes(record):
                    group.append(record)
            if used[slot] < len(records):
                break
        return group, used

    def _commit(self, used):
        for slot in (1, 0):
            if slot >= len(self.beats) or not used[slot]:
                continue
            records = self.beats[slot]
            for record in records[:used[slot]]:
                if kind_of(record) == KIND_COMPLETION and not self.armed:
                    self.discarded = self._add(REG_DISCARDED, self.discarded, 1)
            self.beats[slot] = records[used[slot]:]
        while self.beats and not self.beats[0]:
            self.beats.popleft()

    def _judge_group(self, group):
        slots = []
        waits = [0] * BANKS
        for record in group:
            if needs_bank(record):
                bank = bank_of(field(record, 19, 7))
                slots.append(waits[bank])
                waits[bank] += 1
            else:
                slots.append(max(slots, default=0))
        span = max(slots) + 1
        start = self.cycle
        if len(group) == self.lanes:
            # PEAK_CHECKS takes the group's records in its first cycle, PEAK_CYCLES one in each
            for step in range(span):
                self._count_peak(len(group) if step == 0 else 0, 1)
        order = sorted(range(len(group)), key=lambda lane: (slots[lane], lane))
        for lane in order:
            record = group[lane]
            judged = start + slots[lane] + 5
            if kind_of(record) == KIND_CONFIG:
                self._serve_config(record, judged)
            else:
                self._judge(record, judged)
        self.cycle = start + span

    def _judge(self, record, judged):
        granule = field(record, 19, 7)
        op = field(record, 26, 25)
        agent = field(record, 29, 27)
        entry = self.shadow[granule]
        cls = verdict(entry, self.tick, self.window, op, field(record, 23, 20), field(record, 24, 24))
        self.counts[agent][cls] = self._add(count_address(agent, cls), self.counts[agent][cls], 1)
        self.verdicts.append((record, cls))
        if is_mismatch(cls):
            self.mismatches += 1
            self.arrivals.append((judged + 1, mismatch_beat(record, entry, self.tick, judged)))

    def _serve_config(self, record, judged):
        address = field(record, 23, 16)
        write = field(record, 29, 29)
        if write and address == REG_CONTROL:
            # CONTROL is written one edge before the counters, at the edge that counts the
            # mismatches of the cycle ahead. Dispatch holds a configuration record while
            # another is in flight and the model does not, so a write that finds the log
            # past its edge takes the next one.
            edge = max(judged, self.log_cycle)
            self._run_log(edge)
            self._log_step(edge, control=field(record, 15, 0))
            self.log_cycle = edge + 1
            self._run_log(edge + 2)
        else:
            self._run_log(judged + 2)
            if write:
                self._write(address, field(record, 15, 0))
        self.answers.append((judged + 3, answer_beat(record, self._read(address))))

    # counters

    def _add(self, address, value, step):
        if value + step > COUNT_MAX:
            self.saturated.add(address)
            return COUNT_MAX
        return value + step

    def _count_peak(self, checks, cycles):
        if {REG_PEAK_CHECKS, REG_PEAK_CYCLES} & self.saturated:
            return
        stop = self.peak_checks + checks > COUNT_MAX or self.peak_cycles + cycles > COUNT_MAX
        self.peak_checks = min(self.peak_checks + checks, COUNT_MAX)
        self.peak_cycles = min(self.peak_cycles + cycles, COUNT_MAX)
        if stop:
            self.saturated |= {REG_PEAK_CHECKS, REG_PEAK_CYCLES}

    # registers

    def _status(self):
        running = any(scrub.running for scrub in self.scrubs)
        return 1 | int(self.generator_busy) << 1 | int(running) << 2 | int(self.armed) << 3

    def _read(self, address):
        if address in self.registers:
            return self.registers[address]
        if address == REG_STATUS:
            return self._status()
        if address == REG_DROPPED:
            return self.dropped
        if address == REG_LOGGED:
            return self.logged
        if address == REG_DISCARDED:
            return self.discarded
        if address == REG_PEAK_CHECKS:
            return self.peak_checks
        if address == REG_PEAK_CYCLES:
            return self.peak_cycles
        if address in SATURATED_BITS:
            return sum(1 << bit for bit, counter in enumerate(SATURATED_BITS[address])
                       if counter in self.saturated)
        offset = address - REG_COUNT_BASE
        if 0 <= offset < 8 * AGENTS and offset % 8 < CLASSES:
            return self.counts[offset // 8][offset % 8]
        return 0

    def _write(self, address, data):
        # a counter write clears its flag, and no other address holds one
        self.saturated.discard(address)
        if address == REG_CONTROL:
            self.registers[address] = data & 3
            if data & 1:
                self.armed = True
        elif address == REG_WINDOW:
            window = data & 0x7F
            self.registers[address] = min(max(window, 1), WINDOW_MAX)
        elif address == REG_PRESCALE:
            self.registers[address] = max(data & 0xFF, PRESCALE_MIN)
        elif address == REG_MIX:
            self.registers[address] = data & 0xFF
        elif address == REG_GRANULES:
            self.registers[address] = data & 0x1FFF
        elif address == REG_AGENTS:
            self.registers[address] = data & 0x3FF
        elif address == REG_SEED:
            self.registers[address] = data & 0xFFFF
        elif address == REG_DROPPED:
            self.dropped = data
        elif address == REG_LOGGED:
            self.logged = data
        elif address == REG_DISCARDED:
            self.discarded = data
        elif address == REG_PEAK_CHECKS:
            self.peak_checks = data
        elif address == REG_PEAK_CYCLES:
            self.peak_cycles = data
        else:
            offset = address - REG_COUNT_BASE
            if 0 <= offset < 8 * AGENTS and offset % 8 < CLASSES:
                self.counts[offset // 8][offset % 8] = data

    # log path

    def _log_busy(self):
        return bool(self.arrivals or self.answers or self.queue or self.ring or self.output is not None)

    def _run_log(self, until):
        while self.log_cycle < until:
            self._log_step(self.log_cycle)
            self.log_cycle += 1

    def _log_step(self, cycle, control=None):
        if self.output is not None and self.log_ready:
            self.log.append(self.output)
            self.output = None

        drained = False
        if self.output is None:
            if self.answers and self.answers[0][0] <= cycle:
                self.output = self.answers.popleft()[1]
            elif self.ring:
                self.output = self.ring.popleft()
                drained = True
            elif self.queue:
                self.output = self.queue.popleft()

        # mismatches of one verdict cycle enter in lane order, youngest dropped first
        arriving = []
        while self.arrivals and self.arrivals[0][0] <= cycle:
            arriving.append(self.arrivals.popleft()[1])
        stop = bool(arriving) and bool(self.registers[REG_CONTROL] & 2)
        if arriving and self.output is None and not self.ring and not self.queue:
            self.output = arriving.pop(0)
            self.logged = self._add(REG_LOGGED, self.logged, 1)
        free = QUEUE_PLACES - len(self.queue)
        for beat in arriving[:free]:
            self.queue.append(beat)
            self.logged = self._add(REG_LOGGED, self.logged, 1)
        self.dropped = self._add(REG_DROPPED, self.dropped, max(0, len(arriving) - free))

        # stop on mismatch, judged against bit 1 before this edge
        if control is not None:
            # the write wins over a stop at this edge, because the mismatches counted here
            # come from records ahead of it in the stream
            self._write(REG_CONTROL, control)
        elif stop:
            # the model has no generator, so the stop clears run and nothing more
            self.registers[REG_CONTROL] &= ~1

        # queue to ring, two writes a cycle or one while the ring drains
        moves = 1 if drained else 2
        while moves and self.queue and len(self.ring) < RING_PLACES:
            self.ring.append(self.queue.popleft())
            moves -= 1


# generator

POOL_ENTRIES = 8
SEED_KEY = 0x1357


def lfsr_shift(word):
    feedback = (word >> 15 ^ word >> 13 ^ word >> 12 ^ word >> 10) & 1
    return (word << 1 & 0xFFFF) | feedback


def lfsr_step(word):
    for _ in range(16):
        word = lfsr_shift(word)
    return word


def seed_key(agent):
    return (agent + 1) * SEED_KEY & 0xFFFF


def start_word(seed, agent):
    return (seed ^ seed_key(agent)) & 0xFFFF or 1


class Proposal(NamedTuple):
    op: int
    pointer: int
    tag: int
    granule: int

    @property
    def is_update(self):
        return self.op in (OP_TAG_WRITE, OP_RETAG)


def draw(word, pool, mix, granules):
    pointer = word & 7
    granule, tag = pool[pointer]
    following = lfsr_step(word)
    if field(word, 6, 3) < field(mix, 3, 0):
        op = OP_RETAG if word >> 7 & 1 else OP_TAG_WRITE
        tag = field(word, 15, 12)
        if op == OP_RETAG and following >> 13 & 1:
            granule = following & granules & 0x1FFF
    else:
        op = OP_STORE if field(word, 11, 8) < field(mix, 7, 4) else OP_LOAD
    return Proposal(op, pointer, tag, granule)


# ranking begins four places after the first agent
RANK_START = 4


def choose_slots(offers, first, size):
    """Agents packed into one beat, in slot order.

    offers maps every enabled agent that holds a proposal to whether it is a tag update.
    """
    slots = []
    update_offered = False
    for rank in range(AGENTS):
        agent = (first + RANK_START + rank) % AGENTS
        if agent not in offers:
            continue
        if offers[agent]:
            if update_offered:
                continue
            update_offered = True
        if len(slots) < size:
            slots.append(agent)
    return slots


class Agent:
    def __init__(self, index, seed):
        self.index = index
        self.pool = [(0, 0)] * POOL_ENTRIES
        self.load(seed)

    def load(self, seed):
        self.lfsr = start_word(seed, self.index)
        self.proposal = None
        self.seq = 0
        self.filled = 0

    @property
    def ready(self):
        return self.filled == POOL_ENTRIES


class Beat(NamedTuple):
    data: int
    update: bool


class Generator:
    """Stimulus generator, stepped once per core clock edge.

    Inputs are attributes that hold their value for the cycle that ends at the next
    step. write() is a configuration write that took effect at the last edge.
    """

    def __init__(self):
        self.stim_ready = True
        self.update_grant = True
        self.packed = []
        self.sent = []
        self.core_reset()

    def core_reset(self):
        self.registers = {address: RESET_VALUES[address]
                          for address in (REG_MIX, REG_GRANULES, REG_AGENTS, REG_SEED)}
        self.run = False
        self.init_done = False
        self.first = 0
        self.issue = None
        self.output = None
        self.load_next = False
        self.agents = [Agent(index, self.registers[REG_SEED]) for index in range(AGENTS)]

    def write(self, address, data):
        if address == REG_CONTROL:
            self.run = bool(data & 1)
        elif address == REG_MIX:
            self.registers[address] = data & 0xFF
        elif address == REG_GRANULES:
            self.registers[address] = data & 0x1FFF
        elif address == REG_AGENTS:
            self.registers[address] = data & 0x3FF
        elif address == REG_SEED:
            self.registers[address] = data & 0xFFFF
            self.load_next = True

    @property
    def stim_valid(self):
        return self.output is not None

    @property
    def stim_data(self):
        return self.output.data if self.output is not None else 0

    def enabled(self, agent):
        return bool(self.registers[REG_AGENTS] >> agent & 1)

    def step(self):
        mix = self.registers[REG_MIX]
        granules = self.registers[REG_GRANULES]
        size = field(self.registers[REG_AGENTS], 9, 8) + 1
        loading = self.load_next
        self.load_next = False

        # issue and output registers
        transfer = self.output is not None and self.stim_ready
        if self.issue is None:
            moves = False
        elif self.issue.update:
            moves = self.output is None and self.update_grant
        else:
            moves = self.output is None or transfer

        # pack
        offers = {agent.index: agent.proposal.is_update for agent in self.agents
                  if agent.proposal is not None and self.enabled(agent.index)}
        packing = self.run and self.init_done and bool(offers) and (self.issue is None or moves)
        slots = choose_slots(offers, self.first, size) if packing else []
        records = []
        for index in slots:
            agent = self.agents[index]
            proposal = agent.proposal
            records.append(completion(index, proposal.op, proposal.tag, proposal.granule, agent.seq))

        # agents
        for agent in self.agents:
            packed = agent.index in slots
            proposal = agent.proposal
            if loading:
                # the load wins over the draw of an agent packed at this edge
                agent.load(self.registers[REG_SEED])
                continue
            if packed:
                agent.seq = (agent.seq + 1) % 128
                if proposal.op == OP_RETAG:
                    agent.pool[proposal.pointer] = (proposal.granule, proposal.tag)
            if not agent.ready:
                agent.pool[agent.filled] = (agent.lfsr & granules, 0)
                agent.lfsr = lfsr_step(agent.lfsr)
                agent.filled += 1
            elif not self.run or not self.enabled(agent.index):
                agent.proposal = None
            elif self.init_done and (proposal is None or packed):
                # the pool already holds a retag packed at this edge, which the draw must see
                agent.proposal = draw(agent.lfsr, agent.pool, mix, granules)
                agent.lfsr = lfsr_step(lfsr_step(agent.lfsr))

        # registers move
        if transfer:
            self.sent.append(self.output.data)
            self.output = None
        if moves:
            self.output = self.issue
            self.issue = None
        if packing:
            update = any(offers[index] for index in slots)
            self.issue = Beat(pack_beat(records), update)
            self.packed.append(self.issue.data)
            self.first = (self.first + 1) % AGENTS

    def next_beat(self, limit=64):
        count = len(self.packed)
        for _ in range(limit):
            self.step()
            if len(self.packed) > count:
                return self.packed[count]
        raise RuntimeError(f"no beat packed in {limit} cycles")

    def beats(self, count):
        return [self.next_beat() for _ in range(count)]

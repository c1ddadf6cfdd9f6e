import pathlib
import random
import subprocess
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import mtx_model as mtx  # noqa: E402
from mtx_model import (  # noqa: E402
    CLASS_FALSE,
    CLASS_FAULT,
    CLASS_MISSED,
    CLASS_NO_FAULT,
    CLASS_RACE,
    OP_LOAD,
    OP_RETAG,
    OP_STORE,
    OP_TAG_WRITE,
    Entry,
    Generator,
    MtxModel,
    Proposal,
    config_read,
    config_write,
    granule_at,
)


def armed(control=1, **options):
    model = MtxModel(**options)
    model.configure(0, config_write(mtx.REG_CONTROL, control))
    model.drain()
    model.log.clear()
    return model


def load(granule, tag, fault=0, agent=0, seq=0):
    return mtx.completion(agent, mtx.OP_LOAD, tag, granule, seq, fault)


def classes(model):
    model.flush()
    return [cls for _, cls in model.verdicts]


def take_classes(model):
    result = classes(model)
    model.verdicts.clear()
    return result


def mismatch_count(model):
    totals = model.class_totals()
    return totals[CLASS_MISSED] + totals[CLASS_FALSE]


def settle(model, granule, tag, tick):
    """Retags a granule and lets its window close and the scrub run."""
    model.issue_update(tick, granule, tag)
    model.advance(tick + 100)


# rules on single entries

@pytest.mark.parametrize("entry, tag, fault, expected", [
    (Entry(5, 5, 0, 0), 5, 0, CLASS_NO_FAULT),
    (Entry(5, 5, 0, 0), 3, 1, CLASS_FAULT),
    (Entry(5, 5, 0, 0), 3, 0, CLASS_MISSED),
    (Entry(5, 5, 0, 0), 5, 1, CLASS_FALSE),
    (Entry(5, 3, 0, 0), 3, 0, CLASS_RACE),
    (Entry(5, 3, 0, 0), 5, 1, CLASS_RACE),
    (Entry(5, 3, 0, 0), 9, 0, CLASS_MISSED),
    (Entry(5, 5, 1, 0), 9, 0, CLASS_RACE),
    (Entry(5, 3, 1, 100), 9, 0, CLASS_RACE),
    (Entry(5, 3, 0, 100), 3, 0, CLASS_MISSED),
])
def test_verdict_rule(entry, tag, fault, expected):
    assert mtx.verdict(entry, 10, 16, mtx.OP_LOAD, tag, fault) == expected


def test_tag_update_completion_never_reads_the_shadow():
    for op in (mtx.OP_TAG_WRITE, mtx.OP_RETAG):
        assert mtx.verdict(Entry(5, 3, 1, 10), 10, 16, op, 7, 0) == CLASS_NO_FAULT
        assert mtx.verdict(Entry(5, 3, 1, 10), 10, 16, op, 7, 1) == CLASS_FALSE


@pytest.mark.parametrize("entry, tick, tag, expected", [
    (Entry(5, 3, 1, 0), 4, 9, Entry(9, 5, 1, 4)),
    (Entry(5, 3, 1, 0), 4, 5, Entry(5, 3, 1, 4)),
    (Entry(5, 3, 1, 0), 40, 9, Entry(9, 9, 1, 40)),
    (Entry(5, 3, 0, 0), 4, 9, Entry(9, 5, 1, 4)),
    (Entry(5, 5, 1, 0), 4, 5, Entry(5, 5, 1, 4)),
    (Entry(5, 3, 0, 0), 40, 9, Entry(9, 5, 0, 40)),
    (Entry(5, 5, 0, 0), 4, 9, Entry(9, 5, 0, 4)),
])
def test_update_rule(entry, tick, tag, expected):
    assert mtx.update_rule(entry, tick, 16, tag) == expected


def test_scrub_rule_closes_only_windows_that_ended():
    assert mtx.scrub_rule(Entry(5, 3, 0, 0), 10, 16) == Entry(5, 3, 0, 0)
    assert mtx.scrub_rule(Entry(5, 3, 0, 0), 20, 16) == Entry(5, 5, 0, 0)
    assert mtx.scrub_rule(Entry(5, 5, 1, 0), 20, 16) == Entry(5, 5, 0, 0)
    assert mtx.scrub_rule(Entry(5, 3, 1, 0), 20, 16) == Entry(5, 3, 1, 0)


# (a) an update is seen by a load on its word at any distance

@pytest.mark.parametrize("distance", [1, 2, 3, 4])
def test_load_sees_retag_at_distance(distance):
    model = armed()
    word = granule_at(3, 2, 1)
    model.issue_update(10, word, 5)
    for step in range(distance - 1):
        filler = [load(granule_at(step, 5, index), 0, seq=index) for index in range(4)]
        model.dispatch(10, filler)
    model.dispatch(10, [load(word, 5, fault=0, seq=1), load(word, 0, fault=1, seq=2), 0, 0])
    assert classes(model)[-2:] == [CLASS_RACE, CLASS_RACE]
    assert mismatch_count(model) == 0


# (b) a window write lands between the records around it

def test_window_write_between_records():
    model = armed()
    word = granule_at(0, 1, 0)
    model.issue_update(0, word, 5)
    first = load(word, 0, fault=0, seq=1)
    write = config_write(mtx.REG_WINDOW, 32)
    model.dispatch(20, [first, write, load(word, 0, fault=0, seq=2), 0])
    assert classes(model) == [CLASS_MISSED, CLASS_RACE]

    model.drain()
    assert len(model.log) == 2
    assert model.log[0] >> 8 == mtx.mismatch_beat(first, Entry(5, 0, 0, 0), 20, 0) >> 8
    assert model.log[1] == mtx.answer_beat(write, 32)


# (c) updates reordered by the fabric log nothing when the fabric is right

class Fabric:
    """Applies every request within its round trip, in any order, and reports the true outcome."""

    def __init__(self, rng, round_trip):
        self.rng = rng
        self.round_trip = round_trip
        self.memory = {}
        self.requests = []

    def issue(self, tick, op, granule, tag, seq):
        applied = tick + self.rng.randint(0, self.round_trip)
        returned = self.rng.randint(applied, tick + self.round_trip)
        self.requests.append({"op": op, "granule": granule, "tag": tag, "seq": seq,
                              "applied": applied, "returned": returned, "fault": None})

    def step(self, tick):
        due = [request for request in self.requests if request["applied"] == tick]
        self.rng.shuffle(due)
        for request in due:
            if request["op"] in (mtx.OP_TAG_WRITE, mtx.OP_RETAG):
                self.memory[request["granule"]] = request["tag"]
                request["fault"] = 0
            else:
                request["fault"] = int(request["tag"] != self.memory.get(request["granule"], 0))
        done = [request for request in self.requests if request["returned"] == tick]
        self.requests = [request for request in self.requests if request["returned"] != tick]
        self.rng.shuffle(done)
        return [mtx.completion(request["seq"] % 8, request["op"], request["tag"], request["granule"],
                               request["seq"], request["fault"]) for request in done]


def run_racing_workload(model, seed, ticks, same_tag_updates):
    rng = random.Random(seed)
    fabric = Fabric(rng, round_trip=7)
    granules = [granule_at(1, 0, 0), granule_at(40, 3, 2), granule_at(200, 6, 3)]
    seq = 0
    for tick in range(1, ticks):
        for _ in range(rng.randint(0, 3)):
            granule = rng.choice(granules)
            seq += 1
            if rng.random() < 0.06:
                choices = range(4) if same_tag_updates else \
                    [tag for tag in range(4) if tag != model.shadow[granule].c]
                tag = rng.choice(choices)
                model.issue_update(tick, granule, tag)
                fabric.issue(tick, rng.choice((mtx.OP_TAG_WRITE, mtx.OP_RETAG)), granule, tag, seq)
            else:
                op = rng.choice((mtx.OP_LOAD, mtx.OP_STORE))
                fabric.issue(tick, op, granule, rng.randrange(4), seq)
        completions = fabric.step(tick)
        for start in range(0, len(completions), 4):
            model.dispatch(tick, completions[start:start + 4] + [0] * (4 - len(completions[start:start + 4])))
    model.flush()


def test_reordered_updates_two_retags():
    model = armed()
    word = granule_at(5, 4, 0)
    settle(model, word, 3, 0)
    model.issue_update(200, word, 5)
    model.issue_update(201, word, 9)
    # the fabric applies 9 before 5, a load with 9 faults and one with 3 does not
    model.dispatch(203, [mtx.completion(1, mtx.OP_RETAG, 9, word, 2), load(word, 9, 1, 2, 3),
                         mtx.completion(0, mtx.OP_RETAG, 5, word, 1), load(word, 3, 0, 3, 4)])
    assert mismatch_count(model) == 0


def test_reordered_updates_random_workload():
    # updates to the tag that the shadow already holds are left to test_same_tag_update_reordered
    model = armed()
    run_racing_workload(model, seed=11, ticks=420, same_tag_updates=False)
    totals = model.class_totals()
    assert mismatch_count(model) == 0
    assert totals[CLASS_RACE] > 50 and totals[CLASS_FAULT] > 50 and totals[CLASS_NO_FAULT] > 50
    assert model.read_register(mtx.REG_LOGGED) == 0
    assert model.read_register(mtx.REG_DROPPED) == 0


def test_same_tag_update_reordered():
    model = armed()
    word = granule_at(6, 5, 1)
    settle(model, word, 3, 0)
    model.issue_update(200, word, 3)
    model.issue_update(201, word, 7)
    # the fabric applies 7 first, so memory ends at 3
    model.dispatch(240, [load(word, 3, fault=0), load(word, 7, fault=1), 0, 0])
    assert mismatch_count(model) == 0


# (d) a burst beyond the queue

def test_mismatch_burst_beyond_queue():
    model = armed()
    beats = 40
    for index in range(beats):
        model.dispatch(5, [load(granule_at(0, lane, 0), 0, fault=1, seq=(4 * index + lane) % 128)
                           for lane in range(4)])
    model.flush()
    logged = model.read_register(mtx.REG_LOGGED)
    dropped = model.read_register(mtx.REG_DROPPED)
    assert model.mismatches == 4 * beats
    assert dropped > 0
    assert logged + dropped == model.mismatches
    assert len(model.drain()) == logged


def test_mismatches_held_by_log_ready():
    model = armed()
    model.set_log_ready(False)
    word = granule_at(0, 0, 0)
    total = 600
    for index in range(total // 4):
        model.dispatch(5 + index, [load(word, 0, fault=1, seq=(4 * index + lane) % 128) for lane in range(4)])
    capacity = 1 + mtx.RING_PLACES + mtx.QUEUE_PLACES
    assert model.read_register(mtx.REG_LOGGED) == capacity
    assert model.read_register(mtx.REG_DROPPED) == total - capacity
    model.set_log_ready(True)
    beats = model.drain()
    seqs = [beat >> 32 & 0x7F for beat in beats]
    assert len(beats) == capacity
    assert seqs[:128] == list(range(128))


# (e) the prior tag is judged outside the window after each wrap

def test_prior_tag_after_wraps():
    model = armed()
    word = granule_at(9, 3, 2)
    model.issue_update(0, word, 5)
    for wraps in (1, 2, 3):
        model.dispatch(128 * wraps + 2, [load(word, 0, fault=1), load(word, 0, fault=0), load(word, 5), 0])
        assert take_classes(model) == [CLASS_FAULT, CLASS_MISSED, CLASS_NO_FAULT]


# (f) two racing retags reordered by the fabric

def test_two_racing_retags():
    model = armed()
    word = granule_at(4, 6, 3)
    settle(model, word, 3, 0)
    model.issue_update(128, word, 5)
    model.issue_update(129, word, 9)
    # memory ends at 5: loads with 5 pass and loads with 9 fault, for ever after
    for tick in (131, 150, 240, 300, 420, 520):
        model.dispatch(tick, [load(word, 5, fault=0), load(word, 9, fault=1), 0, 0])
        assert take_classes(model) == [CLASS_RACE, CLASS_RACE]

    model.issue_update(600, word, 7)
    model.dispatch(602, [load(word, 7, fault=1), load(word, 5, fault=0), 0, 0])
    assert take_classes(model) == [CLASS_RACE, CLASS_RACE]
    model.dispatch(700, [load(word, 7), load(word, 5, fault=1), load(word, 9, fault=1), load(word, 5)])
    assert take_classes(model) == [CLASS_NO_FAULT, CLASS_FAULT, CLASS_FAULT, CLASS_MISSED]


# (g) a load that raced a retag and returns late

BLOCK_LATENCY = 16


def window_for(prescale, round_trip):
    # the stamp and the verdict tick are whole ticks, which costs up to one tick more
    span = 2 * round_trip + BLOCK_LATENCY
    return -(-span // prescale) + 1


def judged_late_load(prescale, round_trip, window, phase):
    """A retag written in cycle `phase` of tick 0; a load with the new tag, issued just
    before the retag reaches memory, faults and is judged a round trip later."""
    model = armed()
    model.configure(0, config_write(mtx.REG_PRESCALE, prescale))
    model.configure(0, config_write(mtx.REG_WINDOW, window))
    word = granule_at(0, 2, 0)
    model.issue_update(0, word, 5)
    judged = phase + 2 * round_trip + BLOCK_LATENCY
    model.dispatch(judged // prescale, [load(word, 5, fault=1), 0, 0, 0])
    return classes(model)[-1]


@pytest.mark.parametrize("prescale, round_trip", [(8, 20), (16, 100), (16, 104), (40, 300)])
def test_window_covers_late_race(prescale, round_trip):
    window = window_for(prescale, round_trip)
    for phase in range(prescale):
        assert judged_late_load(prescale, round_trip, window, phase) == CLASS_RACE
    late = [judged_late_load(prescale, round_trip, window - 2, phase) for phase in range(prescale)]
    assert CLASS_FALSE in late


def test_window_rule_needs_a_tick_of_margin():
    # W * PRESCALE >= 2 * RT + 16 alone: 14 * 16 >= 216, yet the load is judged at age 14
    prescale, round_trip = 16, 100
    window = -(-(2 * round_trip + BLOCK_LATENCY) // prescale)
    assert window == 14
    assert judged_late_load(prescale, round_trip, window, prescale - 1) == CLASS_FALSE


# (h) completions after a core reset are discarded until armed

def test_discard_until_armed():
    model = armed()
    word = granule_at(7, 1, 1)
    model.issue_update(1, word, 6)
    model.dispatch(2, [load(word, 6), 0, 0, 0])
    assert classes(model) == [CLASS_RACE]

    model.core_reset()
    status = config_read(mtx.REG_STATUS)
    model.dispatch(0, [load(word, 6, fault=1), status, load(word, 0), load(word, 6)])
    model.dispatch(0, [config_read(mtx.REG_DISCARDED), 0, 0, 0])
    model.drain()
    assert model.class_totals() == [0] * 5
    assert model.answer_beats()[-2:] == [mtx.answer_beat(status, 0x1),
                                         mtx.answer_beat(config_read(mtx.REG_DISCARDED), 3)]

    model.configure(1, config_write(mtx.REG_CONTROL, 1))
    model.dispatch(2, [load(word, 0), load(word, 6, fault=1), 0, 0])
    assert model.class_totals() == [1, 1, 0, 0, 0]
    assert model.read_register(mtx.REG_DISCARDED) == 3
    assert model.read_register(mtx.REG_STATUS) & 8


# (i) an update behind the scrub pointer forces another pass

def test_update_during_scrub_pass():
    model = armed()
    first = granule_at(0, 2, 0)
    second = granule_at(8, 2, 1)
    model.issue_update(0, first, 4)
    # the second pass has visited row 8 by tick 70
    model.advance(70)
    assert model.scrubs[2].running and model.scrubs[2].pointer > 8
    model.issue_update(70, second, 6)
    model.dispatch(200, [load(second, 0, fault=1), load(second, 0, fault=0), load(second, 6), 0])
    assert classes(model) == [CLASS_FAULT, CLASS_MISSED, CLASS_NO_FAULT]
    assert not model.read_register(mtx.REG_STATUS) & 4


# (j) a second update with the same tag keeps the window open

def test_same_tag_update_keeps_window_open():
    model = armed()
    word = granule_at(2, 7, 1)
    settle(model, word, 3, 0)
    model.issue_update(100, word, 5)
    model.issue_update(101, word, 5)
    # neither update has reached memory, so loads with the new tag fault
    model.dispatch(103, [load(word, 5, fault=1), 0, 0, 0])
    model.dispatch(112, [load(word, 5, fault=1), load(word, 3, fault=0), 0, 0])
    assert classes(model) == [CLASS_RACE, CLASS_RACE, CLASS_RACE]


# registers, dispatch and log

def test_register_writes_and_answers():
    model = armed()
    writes = [(mtx.REG_WINDOW, 0, 1), (mtx.REG_WINDOW, 100, 48), (mtx.REG_WINDOW, 0x85, 5),
              (mtx.REG_PRESCALE, 3, 8), (mtx.REG_PRESCALE, 0x1ff, 0xff), (mtx.REG_STATUS, 0, 0x9),
              (0x20, 0x1234, 0), (mtx.count_address(3, 2), 0xFFFF, 0xFFFF), (mtx.count_address(3, 5), 7, 0)]
    for address, data, value in writes:
        model.configure(1, config_write(address, data))
        model.drain()
        assert model.log[-1] == mtx.answer_beat(config_write(address, data), value)
    word = granule_at(1, 1, 1)
    model.dispatch(2, [mtx.completion(3, mtx.OP_RETAG, 0, word), 0, 0, 0])
    assert model.read_register(mtx.count_address(3, 0)) == 1
    model.configure(3, config_write(mtx.count_address(3, 0), 0xFFFF))
    model.dispatch(3, [mtx.completion(3, mtx.OP_RETAG, 0, word), config_read(mtx.count_address(3, 0)), 0, 0])
    model.drain()
    assert model.log[-1] & 0xFFFFFFFF == 0xFFFF


def test_counter_read_sees_only_records_ahead():
    model = armed()
    word = granule_at(1, 2, 3)
    read = config_read(mtx.count_address(1, CLASS_NO_FAULT))
    model.dispatch(1, [load(word, 0, agent=1), load(word, 0, agent=1), read, load(word, 0, agent=1)])
    model.drain()
    assert model.answer_beats() == [mtx.answer_beat(read, 2)]
    assert model.count(1, CLASS_NO_FAULT) == 3


def test_groups_and_peak_counters():
    model = armed()
    full = [load(granule_at(0, bank, 0), 0) for bank in range(4)]
    model.dispatch(1, full)
    model.dispatch(1, [load(granule_at(0, 0, 1), 0), 0, config_read(0), load(granule_at(0, 1, 0), 0)])
    model.dispatch(1, [load(granule_at(0, 2, 0), 0), 0, 0, 0])
    model.flush()
    assert model.read_register(mtx.REG_PEAK_CHECKS) == 4
    assert model.read_register(mtx.REG_PEAK_CYCLES) == 1

    # one bank for the whole group takes four cycles, and a group across two beats two
    model.dispatch(2, [load(granule_at(row, 5, 0), 0) for row in range(4)])
    model.dispatch(2, [load(granule_at(0, 6, 0), 0), load(granule_at(0, 7, 0), 0), 0, 0])
    model.dispatch(2, [load(granule_at(1, 6, 0), 0), load(granule_at(1, 7, 0), 0), 0, 0])
    assert model.read_register(mtx.REG_PEAK_CHECKS) == 12
    assert model.read_register(mtx.REG_PEAK_CYCLES) == 7


def test_bank_conflict_changes_log_order():
    model = armed()
    records = [load(granule_at(0, 1, 0), 3, seq=0), load(granule_at(1, 1, 0), 3, seq=1),
               load(granule_at(0, 2, 0), 3, seq=2), load(granule_at(0, 3, 0), 3, seq=3)]
    model.dispatch(1, records)
    model.drain()
    assert [beat >> 32 & 0x7F for beat in model.log] == [0, 2, 3, 1]


def test_empty_and_reserved_records_are_dropped():
    model = armed()
    reserved = 3 << 30 | load(granule_at(0, 0, 0), 9)
    model.dispatch(1, [0, reserved, load(granule_at(0, 0, 0), 0), 0])
    assert model.class_totals() == [1, 0, 0, 0, 0]


def test_event_stream():
    word = granule_at(3, 4, 0)
    model = MtxModel().run([
        ("config", 0, config_write(mtx.REG_CONTROL, 1)),
        ("update", 1, word, 5),
        ("beat", 2, mtx.pack_beat([load(word, 5), load(word, 0, fault=1), load(word, 9)])),
        ("log_ready", False),
        ("idle", 40),
        ("reset",),
        ("beat", 0, [load(word, 5), 0, 0, config_read(mtx.REG_DISCARDED)]),
    ])
    model.drain()
    assert model.class_totals() == [0] * 5
    assert model.log == [mtx.answer_beat(config_write(mtx.REG_CONTROL, 1), 1)]
    model.set_log_ready(True)
    model.drain()
    assert model.answer_beats()[-1] == mtx.answer_beat(config_read(mtx.REG_DISCARDED), 1)


def test_vector_file_is_current(tmp_path):
    output = tmp_path / "vectors.hex"
    subprocess.run([sys.executable, str(REPOSITORY / "model" / "make_verdict_vectors.py"),
                    "--output", str(output)], check=True, capture_output=True)
    assert output.read_text() == (REPOSITORY / "tests" / "cases" / "verdict_vectors.hex").read_text()


# saturating counters

def preset(model, address, value, tick=1):
    model.configure(tick, config_write(address, value))


def flags(model):
    return [model.read_register(address)
            for address in (mtx.REG_SATURATED_0, mtx.REG_SATURATED_1, mtx.REG_SATURATED_2)]


def full_group(agent=0, row=0):
    return [load(granule_at(row, bank, 0), 0, agent=agent) for bank in range(4)]


def record_of_class(model, agent, cls, tick):
    granule = granule_at(agent, cls, 0)
    if cls == CLASS_RACE:
        model.issue_update(tick, granule, 5)
        return load(granule, 5, agent=agent)
    tag, fault = {CLASS_NO_FAULT: (0, 0), CLASS_FAULT: (3, 1), CLASS_MISSED: (3, 0), CLASS_FALSE: (0, 1)}[cls]
    return load(granule, tag, fault, agent)


def peak(model):
    return model.read_register(mtx.REG_PEAK_CHECKS), model.read_register(mtx.REG_PEAK_CYCLES)


def test_count_stops_at_limit_within_a_group():
    model = armed()
    address = mtx.count_address(2, CLASS_NO_FAULT)
    preset(model, address, 0xFFFD)
    model.dispatch(2, full_group(agent=2))
    assert model.read_register(address) == 0xFFFF
    assert flags(model) == [1 << 2, 0, 0]


def test_step_ending_on_limit_leaves_flag_clear():
    model = armed()
    address = mtx.count_address(5, CLASS_NO_FAULT)
    preset(model, address, 0xFFFB)
    model.dispatch(2, full_group(agent=5))
    assert model.read_register(address) == 0xFFFF
    assert flags(model) == [0, 0, 0]
    model.dispatch(3, [load(granule_at(1, 0, 0), 0, agent=5), 0, 0, 0])
    assert model.read_register(address) == 0xFFFF
    assert flags(model) == [1 << 5, 0, 0]


def test_dropped_stops_at_limit():
    model = armed()
    preset(model, mtx.REG_DROPPED, 0xFFFE, tick=5)
    # the last two beats find the queue full and lose three mismatches each
    for index in range(8):
        model.dispatch(5, [load(granule_at(0, lane, 0), 0, fault=1, seq=4 * index + lane) for lane in range(4)])
    assert model.read_register(mtx.REG_DROPPED) == 0xFFFF
    assert model.read_register(mtx.REG_LOGGED) == 26
    assert flags(model) == [0, 0, 1 << 8]


def test_logged_stops_at_limit():
    model = armed()
    preset(model, mtx.REG_LOGGED, 0xFFFE)
    model.dispatch(2, [load(granule_at(0, bank, 0), 0, fault=1, seq=bank) for bank in range(4)])
    assert model.read_register(mtx.REG_LOGGED) == 0xFFFF
    assert model.read_register(mtx.REG_DROPPED) == 0
    assert flags(model) == [0, 0, 1 << 9]
    model.drain()
    assert len(model.mismatch_beats()) == 4


def test_discarded_stops_at_limit():
    model = MtxModel()
    preset(model, mtx.REG_DISCARDED, 0xFFFA, tick=0)
    # two beats of completions, discarded in one cycle
    model.dispatch(0, full_group())
    model.dispatch(0, full_group(row=1))
    assert model.read_register(mtx.REG_DISCARDED) == 0xFFFF
    assert flags(model) == [0, 0, 1 << 10]


def test_peak_pair_stops_together_and_keeps_its_ratio():
    model = armed()
    preset(model, mtx.REG_PEAK_CHECKS, 0xFFF8)
    preset(model, mtx.REG_PEAK_CYCLES, 0x3FFE)
    for row in range(4):
        model.dispatch(2, full_group(row=row))
    checks, cycles = peak(model)
    assert (checks, cycles) == (0xFFFF, 0x4000)
    assert abs(checks / cycles - mtx.LANES) < 1e-4 * mtx.LANES
    assert flags(model) == [0, 0, 3 << 11]


def test_peak_pair_stops_on_cycles_and_restarts_after_both_writes():
    model = armed()
    preset(model, mtx.REG_PEAK_CHECKS, 0x0100)
    preset(model, mtx.REG_PEAK_CYCLES, 0xFFFF)
    model.dispatch(2, full_group())
    model.dispatch(2, full_group(row=1))
    assert peak(model) == (0x0104, 0xFFFF)
    assert flags(model) == [0, 0, 3 << 11]

    preset(model, mtx.REG_PEAK_CHECKS, 0, tick=3)
    model.dispatch(3, full_group())
    assert peak(model) == (0, 0xFFFF)
    assert flags(model) == [0, 0, 1 << 12]

    preset(model, mtx.REG_PEAK_CYCLES, 0, tick=4)
    model.dispatch(4, full_group())
    assert peak(model) == (4, 1)
    assert flags(model) == [0, 0, 0]


def test_peak_checks_stop_in_first_cycle_of_a_slow_group():
    model = armed()
    preset(model, mtx.REG_PEAK_CHECKS, 0xFFFC)
    preset(model, mtx.REG_PEAK_CYCLES, 0x0010)
    # four records on one bank keep the lanes for four cycles
    model.dispatch(2, [load(granule_at(row, 5, 0), 0) for row in range(4)])
    assert peak(model) == (0xFFFF, 0x0011)
    assert flags(model) == [0, 0, 3 << 11]


def test_peak_pair_stopped_by_records_ahead_of_a_write():
    model = armed()
    preset(model, mtx.REG_PEAK_CHECKS, 0xFFFC)
    preset(model, mtx.REG_PEAK_CYCLES, 5)
    write = config_write(mtx.REG_PEAK_CHECKS, 0x0010)
    model.dispatch(2, full_group()[:3] + [write])
    model.drain()
    assert model.answer_beats()[-1] == mtx.answer_beat(write, 0x0010)
    assert peak(model) == (0x0010, 6)
    model.dispatch(3, full_group(row=1))
    assert peak(model) == (0x0010, 6)
    assert flags(model) == [0, 0, 1 << 12]

    preset(model, mtx.REG_PEAK_CYCLES, 0, tick=4)
    model.dispatch(4, full_group(row=2))
    assert peak(model) == (0x0014, 1)
    assert flags(model) == [0, 0, 0]


@pytest.mark.parametrize("agent, cls, register, bit", [
    (0, CLASS_NO_FAULT, 0, 0),
    (7, CLASS_FAULT, 0, 15),
    (3, CLASS_RACE, 1, 3),
    (4, CLASS_MISSED, 1, 12),
    (6, CLASS_FALSE, 2, 6),
])
def test_count_flag_position(agent, cls, register, bit):
    model = armed()
    address = mtx.count_address(agent, cls)
    preset(model, address, 0xFFFF)
    model.dispatch(2, [record_of_class(model, agent, cls, 2), 0, 0, 0])
    assert classes(model) == [cls]
    assert model.read_register(address) == 0xFFFF
    expected = [0, 0, 0]
    expected[register] = 1 << bit
    assert flags(model) == expected


def test_every_count_flag_reads_back():
    model = armed()
    for agent in range(mtx.AGENTS):
        for cls in range(mtx.CLASSES):
            preset(model, mtx.count_address(agent, cls), 0xFFFF, tick=2)
            model.dispatch(2, [record_of_class(model, agent, cls, 2), 0, 0, 0])
    assert model.class_totals() == [0xFFFF * mtx.AGENTS] * mtx.CLASSES
    assert flags(model) == [0xFFFF, 0xFFFF, 0x00FF]


def test_flag_read_sees_only_records_ahead():
    model = armed()
    address = mtx.count_address(1, CLASS_NO_FAULT)
    preset(model, address, 0xFFFE)
    read = config_read(mtx.REG_SATURATED_0)
    model.dispatch(2, [load(granule_at(0, 0, 0), 0, agent=1), read, load(granule_at(0, 1, 0), 0, agent=1), read])
    model.drain()
    assert model.answer_beats()[-2:] == [mtx.answer_beat(read, 0), mtx.answer_beat(read, 1 << 1)]
    assert model.read_register(address) == 0xFFFF


def test_counter_write_clears_its_flag():
    model = armed()
    address = mtx.count_address(2, CLASS_NO_FAULT)
    preset(model, address, 0xFFFF)
    model.dispatch(2, [load(granule_at(0, 0, 0), 0, agent=2), 0, 0, 0])
    assert model.read_register(address) == 0xFFFF
    assert flags(model) == [1 << 2, 0, 0]

    preset(model, address, 0x0020, tick=3)
    assert flags(model) == [0, 0, 0]
    model.dispatch(3, [load(granule_at(0, 1, 0), 0, agent=2), 0, 0, 0])
    assert model.read_register(address) == 0x0021


def test_counter_write_of_limit_leaves_flag_clear():
    model = armed()
    address = mtx.count_address(4, CLASS_NO_FAULT)
    preset(model, address, 0xFFFF)
    assert flags(model) == [0, 0, 0]

    # the record ahead of the write would set the flag in the cycle of the write
    write = config_write(address, 0xFFFF)
    model.dispatch(2, [load(granule_at(0, 0, 0), 0, agent=4), write, 0, 0])
    model.drain()
    assert model.answer_beats()[-1] == mtx.answer_beat(write, 0xFFFF)
    assert flags(model) == [0, 0, 0]

    model.dispatch(3, [load(granule_at(0, 1, 0), 0, agent=4), 0, 0, 0])
    assert model.read_register(address) == 0xFFFF
    assert flags(model) == [1 << 4, 0, 0]


def test_flag_register_writes_are_ignored():
    model = armed()
    address = mtx.count_address(1, CLASS_FAULT)
    preset(model, address, 0xFFFF)
    model.dispatch(2, [record_of_class(model, 1, CLASS_FAULT, 2), 0, 0, 0])
    assert model.read_register(address) == 0xFFFF
    writes = [config_write(mtx.REG_SATURATED_0, 0), config_write(mtx.REG_SATURATED_1, 0xFFFF),
              config_write(mtx.REG_SATURATED_2, 0xFFFF)]
    for write in writes:
        model.configure(3, write)
    model.drain()
    assert model.answer_beats()[-3:] == [mtx.answer_beat(writes[0], 1 << 9), mtx.answer_beat(writes[1], 0),
                                         mtx.answer_beat(writes[2], 0)]
    assert flags(model) == [1 << 9, 0, 0]
    assert model.read_register(address) == 0xFFFF


def test_core_reset_clears_counters_and_flags():
    model = armed()
    for cls in (CLASS_NO_FAULT, CLASS_RACE, CLASS_FALSE):
        preset(model, mtx.count_address(0, cls), 0xFFFF, tick=2)
        model.dispatch(2, [record_of_class(model, 0, cls, 2), 0, 0, 0])
    preset(model, mtx.REG_LOGGED, 0xFFFF, tick=2)
    preset(model, mtx.REG_PEAK_CYCLES, 0xFFFF, tick=2)
    model.dispatch(2, full_group(row=1))
    model.dispatch(2, [load(granule_at(2, 0, 0), 0, fault=1), 0, 0, 0])
    assert flags(model) == [1, 1, 1 | 1 << 9 | 3 << 11]

    model.core_reset()
    registers = [mtx.REG_DROPPED, mtx.REG_LOGGED, mtx.REG_DISCARDED, mtx.REG_PEAK_CHECKS, mtx.REG_PEAK_CYCLES]
    assert [model.read_register(address) for address in registers] == [0] * 5
    assert model.class_totals() == [0] * mtx.CLASSES
    assert flags(model) == [0, 0, 0]

    model.configure(0, config_write(mtx.REG_CONTROL, 1))
    model.dispatch(1, full_group())
    assert peak(model) == (4, 1)
    assert model.count(0, CLASS_NO_FAULT) == 4


# stop on mismatch

def control(model):
    return model.read_register(mtx.REG_CONTROL)


def false_fault(bank=0, seq=0):
    return load(granule_at(0, bank, 0), 0, fault=1, seq=seq)


def test_stop_after_logged_mismatch():
    model = armed(control=3)
    read = config_read(mtx.REG_CONTROL)
    model.dispatch(1, [read, load(granule_at(0, 1, 0), 0, seq=1), false_fault(seq=2), 0])
    model.dispatch(1, [read, 0, 0, 0])
    assert model.read_register(mtx.REG_LOGGED) == 1
    assert model.read_register(mtx.REG_STATUS) & 8

    # completions behind the stop are still checked and logged
    model.dispatch(2, [false_fault(bank=2, seq=3), load(granule_at(0, 3, 0), 0, seq=4), 0, 0])
    assert model.class_totals() == [2, 0, 0, 0, 2]
    assert control(model) == 2

    restart = config_write(mtx.REG_CONTROL, 3)
    model.configure(3, restart)
    model.drain()
    assert model.answer_beats() == [mtx.answer_beat(read, 3), mtx.answer_beat(read, 2),
                                    mtx.answer_beat(restart, 3)]
    assert [beat >> 32 & 0x7F for beat in model.mismatch_beats()] == [2, 3]
    assert model.read_register(mtx.REG_LOGGED) == 2

    model.dispatch(4, [false_fault(bank=4, seq=5), 0, 0, 0])
    assert control(model) == 2


def test_stop_after_dropped_mismatch():
    model = armed()
    model.set_log_ready(False)
    word = granule_at(0, 0, 0)
    capacity = 1 + mtx.RING_PLACES + mtx.QUEUE_PLACES
    beats = capacity // 4 + 1
    for index in range(beats):
        model.dispatch(5 + index, [load(word, 0, fault=1, seq=(4 * index + lane) % 128) for lane in range(4)])
    assert model.read_register(mtx.REG_DROPPED) == 4 * beats - capacity
    assert control(model) == 1

    model.configure(5 + beats, config_write(mtx.REG_CONTROL, 3))
    assert control(model) == 3
    model.dispatch(6 + beats, [load(word, 0, fault=1), 0, 0, 0])
    assert model.read_register(mtx.REG_LOGGED) == capacity
    assert model.read_register(mtx.REG_DROPPED) == 4 * beats - capacity + 1
    assert control(model) == 2
    assert model.read_register(mtx.REG_STATUS) & 8


def stream_after_restart(first):
    model = armed(control=first)
    read = config_read(mtx.REG_CONTROL)
    model.dispatch(1, [false_fault(), read, 0, 0])
    model.configure(2, config_write(mtx.REG_CONTROL, 1))
    for index in range(40):
        model.dispatch(5, [false_fault(bank=lane, seq=(4 * index + lane) % 128) for lane in range(4)])
    model.dispatch(6, [read, config_read(mtx.REG_STATUS), 0, 0])
    model.drain()
    return model


def test_stop_bit_clear_keeps_release_1_3_behaviour():
    reference = stream_after_restart(first=1)
    model = stream_after_restart(first=3)
    assert [beat & 0xFFFF for beat in reference.answer_beats()[:2]] == [1, 1]
    assert [beat & 0xFFFF for beat in model.answer_beats()[:2]] == [2, 1]
    assert model.answer_beats()[2:] == reference.answer_beats()[2:]
    assert model.answer_beats()[-2] & 0xFFFF == 1
    assert model.mismatch_beats() == reference.mismatch_beats()
    registers = [mtx.REG_CONTROL, mtx.REG_LOGGED, mtx.REG_DROPPED, mtx.REG_STATUS]
    assert [model.read_register(address) for address in registers] == \
        [reference.read_register(address) for address in registers]
    assert model.read_register(mtx.REG_DROPPED) > 0


# mismatches counted at the edge of the write, one edge later from its own group, or behind it
@pytest.mark.parametrize("before, written, places, answer, after", [
    (3, 0, "edge", 0, 0),
    (3, 1, "edge", 1, 1),
    (3, 2, "edge", 2, 2),
    (3, 3, "edge", 3, 3),
    (1, 3, "edge", 3, 3),
    (3, 3, "edge+group", 2, 2),
    (3, 1, "edge+group", 1, 1),
    (1, 3, "group", 2, 2),
    (3, 1, "group", 1, 1),
    (1, 3, "behind", 3, 2),
    (3, 1, "behind", 1, 1),
])
def test_control_write_and_mismatch(before, written, places, answer, after):
    places = places.split("+")
    model = armed(control=before)
    assert control(model) == before
    write = config_write(mtx.REG_CONTROL, written)
    if "edge" in places:
        model.dispatch(1, [load(granule_at(0, bank, 0), 0, fault=int(bank == 3)) for bank in range(4)])
    group = [false_fault()] if "group" in places else []
    group.append(write)
    if "behind" in places:
        group.append(false_fault(bank=1))
    model.dispatch(1, group + [0] * (4 - len(group)))
    model.drain()
    assert model.answer_beats() == [mtx.answer_beat(write, answer)]
    assert control(model) == after
    assert model.read_register(mtx.REG_LOGGED) == len(places)


def test_restart_among_mismatches():
    model = armed(control=3)
    restart = config_write(mtx.REG_CONTROL, 3)
    model.dispatch(1, [false_fault(bank=lane, seq=lane) for lane in range(4)])
    model.dispatch(1, [false_fault(bank=lane, seq=4 + lane) for lane in range(4)])
    model.dispatch(1, [restart, 0, 0, 0])
    model.drain()
    assert model.answer_beats() == [mtx.answer_beat(restart, 3)]
    assert control(model) == 3

    model.dispatch(2, [false_fault(seq=8), 0, 0, 0])
    assert control(model) == 2
    assert model.read_register(mtx.REG_LOGGED) == 9


def test_core_reset_clears_stop_bit():
    model = armed(control=3)
    assert control(model) == 3
    model.core_reset()
    assert control(model) == 0
    assert not model.read_register(mtx.REG_STATUS) & 8

    model.configure(0, config_write(mtx.REG_CONTROL, 1))
    model.dispatch(1, [false_fault(), 0, 0, 0])
    assert model.read_register(mtx.REG_LOGGED) == 1
    assert control(model) == 1


@pytest.mark.parametrize("data, value", [(2, 2), (3, 3), (0xFFFE, 2), (0xFFFF, 3)])
def test_control_readback(data, value):
    model = MtxModel()
    write = config_write(mtx.REG_CONTROL, data)
    read = config_read(mtx.REG_CONTROL)
    model.configure(0, write)
    model.configure(1, read)
    model.drain()
    assert model.answer_beats() == [mtx.answer_beat(write, value), mtx.answer_beat(read, value)]
    # only bit 0 arms the block
    assert bool(model.read_register(mtx.REG_STATUS) & 8) == bool(data & 1)


def test_control_read_sees_only_stops_ahead():
    model = armed(control=3)
    read = config_read(mtx.REG_CONTROL)
    model.dispatch(1, [read, false_fault(), read, 0])
    model.drain()
    assert model.answer_beats() == [mtx.answer_beat(read, 3), mtx.answer_beat(read, 2)]


# generator

RESET_START = 0x1356


def generator(mix=None, granules=None, agents=None, seed=None, run=True):
    model = Generator()
    model.init_done = True
    for address, value in ((mtx.REG_MIX, mix), (mtx.REG_GRANULES, granules),
                           (mtx.REG_AGENTS, agents), (mtx.REG_SEED, seed)):
        if value is not None:
            model.write(address, value)
    model.run = run
    return model


def requests(beat):
    return [(mtx.field(record, 29, 27), mtx.field(record, 26, 25), mtx.field(record, 23, 20),
             mtx.field(record, 19, 7), mtx.field(record, 6, 0))
            for record in mtx.split_beat(beat) if mtx.kind_of(record) == mtx.KIND_COMPLETION]


def beat_agents(beat):
    return [request[0] for request in requests(beat)]


def word_step_by_bits(word):
    # the bit sequence s(t+16) = s(t) ^ s(t+2) ^ s(t+3) ^ s(t+5), bit 15 holding the oldest bit
    bits = [word >> (15 - index) & 1 for index in range(16)]
    for time in range(16):
        bits.append(bits[time] ^ bits[time + 2] ^ bits[time + 3] ^ bits[time + 5])
    return sum(bit << (15 - index) for index, bit in enumerate(bits[16:]))


def filled_word(start):
    word = start
    for _ in range(mtx.POOL_ENTRIES):
        word = word_step_by_bits(word)
    return word


def step_until_packed(model, limit=64):
    count = len(model.packed)
    for cycle in range(1, limit + 1):
        model.step()
        if len(model.packed) > count:
            return cycle
    raise AssertionError("no beat packed")


# lfsr and loading

@pytest.mark.parametrize("word, shifted", [
    (0x0001, 0x0002),
    (0x8000, 0x0001),
    (0x4000, 0x8000),
    (0x2000, 0x4001),
    (0x1000, 0x2001),
    (0x0800, 0x1000),
    (0x0400, 0x0801),
    (0xB400, 0x6800),
    (0xFFFF, 0xFFFE),
])
def test_lfsr_shift_and_taps(word, shifted):
    assert mtx.lfsr_shift(word) == shifted


def test_word_step_is_sixteen_shifts():
    assert mtx.lfsr_step(0x0001) == 0x002D
    assert mtx.lfsr_step(0x0080) == 0x1682
    assert mtx.lfsr_step(0x0180) == 0x3B86
    for word in (RESET_START, 0x5A3B, 0x9185, 0xBEEF, 0xFFFF):
        shifted = word
        for _ in range(16):
            shifted = mtx.lfsr_shift(shifted)
        assert mtx.lfsr_step(word) == shifted == word_step_by_bits(word)


def test_lfsr_period_is_maximum():
    word = 1
    seen = set()
    for _ in range(65535):
        seen.add(word)
        word = mtx.lfsr_shift(word)
    assert word == 1
    assert len(seen) == 65535 and 0 not in seen


def test_seed_keys():
    assert [mtx.seed_key(agent) for agent in range(8)] == \
        [0x1357, 0x26AE, 0x3A05, 0x4D5C, 0x60B3, 0x740A, 0x8761, 0x9AB8]
    assert mtx.start_word(0x0001, 0) == RESET_START
    assert mtx.start_word(0x0000, 7) == 0x9AB8


@pytest.mark.parametrize("agent", range(8))
def test_start_word_of_zero_loads_one(agent):
    key = mtx.seed_key(agent)
    assert mtx.start_word(key, agent) == 1
    assert mtx.start_word(key, (agent + 1) % 8) != 1
    model = generator(seed=key, run=False)
    model.step()
    assert model.agents[agent].lfsr == 1


def test_core_reset_loads_every_agent():
    model = Generator()
    for agent in model.agents:
        assert agent.lfsr == 0x0001 ^ mtx.seed_key(agent.index)
        assert (agent.proposal, agent.seq, agent.filled) == (None, 0, 0)
    assert model.first == 0 and not model.stim_valid


def test_fill_applies_granules_of_each_cycle():
    # run stays 0 and initialization is not done: the fill runs all the same
    model = Generator()
    masks = [0x1FFF, 0x00FF, 0x1F00, 0x0001, 0x1555, 0x0AAA, 0x0000, 0x1FFF]
    word = RESET_START
    expected = []
    for mask in masks:
        model.write(mtx.REG_GRANULES, mask)
        assert model.agents[0].lfsr == word
        expected.append((word & mask, 0))
        word = word_step_by_bits(word)
        model.step()
    assert expected[0] == (0x1356, 0)
    assert model.agents[0].pool == expected
    assert model.agents[0].lfsr == word == filled_word(RESET_START)
    assert all(agent.ready and agent.proposal is None for agent in model.agents)
    model.step()
    assert model.agents[0].lfsr == word


# draws

POOL = [(0x1000 | index * 0x111, index + 1) for index in range(8)]


@pytest.mark.parametrize("word, mix, granules, expected", [
    (0x5A3B, 0x82, 0x1FFF, Proposal(OP_LOAD, 3, 4, 0x1333)),
    (0x5A3B, 0xB2, 0x1FFF, Proposal(OP_STORE, 3, 4, 0x1333)),
    (0x5A3B, 0x07, 0x1FFF, Proposal(OP_LOAD, 3, 4, 0x1333)),
    (0x5A3B, 0x08, 0x1FFF, Proposal(OP_TAG_WRITE, 3, 5, 0x1333)),
    (0x5A3B, 0xA8, 0x0000, Proposal(OP_TAG_WRITE, 3, 5, 0x1333)),
    (0x0080, 0x01, 0x1FFF, Proposal(OP_RETAG, 0, 0, 0x1000)),
    (0x0180, 0x01, 0x1FFF, Proposal(OP_RETAG, 0, 0, 0x1B86)),
    (0x0180, 0x01, 0x00F0, Proposal(OP_RETAG, 0, 0, 0x0080)),
    (0x0180, 0x10, 0x1FFF, Proposal(OP_LOAD, 0, 1, 0x1000)),
    (0x0180, 0x20, 0x1FFF, Proposal(OP_STORE, 0, 1, 0x1000)),
    (0x9185, 0x31, 0x1FFF, Proposal(OP_RETAG, 5, 9, 0x0B16)),
    (0x9185, 0x31, 0x0F0F, Proposal(OP_RETAG, 5, 9, 0x0B06)),
    (0x0F78, 0xFF, 0x1FFF, Proposal(OP_LOAD, 0, 1, 0x1000)),
    (0x0F7E, 0x00, 0x0000, Proposal(OP_LOAD, 6, 7, 0x1666)),
])
def test_draw_fields(word, mix, granules, expected):
    # E = N(D): 0x0080 gives 0x1682 and 0x0180 gives 0x3B86, and E[13] is D[13]^D[11]^D[10]^D[8]
    assert mtx.draw(word, POOL, mix, granules) == expected


def test_draw_moves_lfsr_two_words():
    model = generator(mix=0x80, agents=0x0001)
    for _ in range(mtx.POOL_ENTRIES):
        model.step()
    word = filled_word(RESET_START)
    assert model.agents[0].lfsr == word and model.agents[0].proposal is None
    model.step()
    assert model.agents[0].proposal == mtx.draw(word, model.agents[0].pool, 0x80, 0x1FFF)
    assert model.agents[0].lfsr == word_step_by_bits(word_step_by_bits(word))
    assert not model.packed


@pytest.mark.parametrize("packed, drawn, entries", [
    (Proposal(OP_RETAG, 3, 9, 0x0ABC), Proposal(OP_STORE, 3, 9, 0x0ABC), {3: (0x0ABC, 9)}),
    (Proposal(OP_RETAG, 2, 9, 0x0ABC), Proposal(OP_STORE, 3, 2, 0x0123), {2: (0x0ABC, 9), 3: (0x0123, 2)}),
    (Proposal(OP_TAG_WRITE, 3, 9, 0x0123), Proposal(OP_STORE, 3, 2, 0x0123), {3: (0x0123, 2)}),
    (Proposal(OP_STORE, 3, 2, 0x0123), Proposal(OP_STORE, 3, 2, 0x0123), {3: (0x0123, 2)}),
    (Proposal(OP_LOAD, 3, 2, 0x0123), Proposal(OP_STORE, 3, 2, 0x0123), {3: (0x0123, 2)}),
])
def test_draw_and_pool_at_the_edge_of_a_pack(packed, drawn, entries):
    model = generator(mix=0x80, agents=0x0001)
    model.next_beat()
    agent = model.agents[0]
    agent.pool[2] = (0x0042, 1)
    agent.pool[3] = (0x0123, 2)
    before = list(agent.pool)
    agent.proposal = packed
    # D[2:0] = 3 and a store under MIX 0x80
    agent.lfsr = 0x0003
    seq = agent.seq
    assert step_until_packed(model, limit=1) == 1
    assert requests(model.packed[-1]) == [(0, packed.op, packed.tag, packed.granule, seq)]
    assert agent.proposal == drawn
    for index in range(8):
        assert agent.pool[index] == entries.get(index, before[index])


def test_pool_changes_only_on_packed_retags():
    model = generator(mix=0x48, agents=0x3FF)
    retags = moves = tag_writes = 0
    for _ in range(400):
        pools = [list(agent.pool) for agent in model.agents]
        ready = [agent.ready for agent in model.agents]
        proposals = [agent.proposal for agent in model.agents]
        count = len(model.packed)
        model.step()
        packed = beat_agents(model.packed[-1]) if len(model.packed) > count else []
        for agent in model.agents:
            expected = pools[agent.index]
            proposal = proposals[agent.index]
            if agent.index in packed and proposal.op == OP_RETAG:
                retags += 1
                moves += proposal.granule != expected[proposal.pointer][0]
                expected[proposal.pointer] = (proposal.granule, proposal.tag)
            elif agent.index in packed and proposal.op == OP_TAG_WRITE:
                tag_writes += 1
            if ready[agent.index]:
                assert agent.pool == expected
    assert retags > 20 and moves > 5 and tag_writes > 20


# packing

@pytest.mark.parametrize("offers, first, size, slots", [
    ({agent: False for agent in range(8)}, 0, 4, [4, 5, 6, 7]),
    ({agent: False for agent in range(8)}, 6, 4, [2, 3, 4, 5]),
    ({agent: False for agent in range(8)}, 5, 1, [1]),
    ({6: False, 7: True, 0: True, 1: False}, 6, 4, [6, 7, 1]),
    ({6: False, 7: True, 0: True, 1: False}, 4, 4, [0, 1, 6]),
    ({6: False, 7: True, 0: True, 1: False}, 0, 4, [6, 7, 1]),
    ({2: True, 5: True}, 3, 4, [2]),
    ({2: True, 5: True}, 7, 4, [5]),
    ({1: False, 2: False, 3: True}, 1, 2, [1, 2]),
    ({1: True, 2: True, 3: False}, 1, 1, [1]),
    ({1: False, 2: True, 3: True, 4: False}, 1, 3, [1, 2, 4]),
    ({7: False}, 0, 4, [7]),
    ({}, 0, 4, []),
])
def test_choose_slots(offers, first, size, slots):
    assert mtx.choose_slots(offers, first, size) == slots


def test_first_agent_steps_once_per_beat():
    # agent 3 alone fills every beat, and F still steps
    model = generator(agents=0x0008)
    for count in range(1, 21):
        assert beat_agents(model.next_beat()) == [3]
        assert model.first == count % 8

    # ranking starts four places after F
    model = generator(mix=0x80, agents=0x00FF)
    assert [beat_agents(beat) for beat in model.beats(20)] == [[(count + 4) % 8] for count in range(20)]


@pytest.mark.parametrize("size", [1, 2, 3, 4])
def test_beat_size(size):
    model = generator(mix=0x80, agents=(size - 1) << 8 | 0xFF)
    for count, beat in enumerate(model.beats(16)):
        assert beat_agents(beat) == [(count + 4 + slot) % 8 for slot in range(size)]
        assert mtx.split_beat(beat)[size:] == [0] * (4 - size)


def test_disabled_agents_are_not_ranked():
    enabled = [0, 2, 5, 7]
    model = generator(mix=0x80, agents=0x3A5)
    for count, beat in enumerate(model.beats(24)):
        ranked = sorted(enabled, key=lambda agent: (agent - count - 4) % 8)
        assert beat_agents(beat) == ranked
    for agent in model.agents:
        if agent.index not in enabled:
            assert agent.proposal is None and agent.lfsr == filled_word(mtx.start_word(1, agent.index))


def test_empty_slots_are_zero():
    model = generator(agents=0x311)
    for beat in model.beats(8):
        assert len(requests(beat)) == 2 and beat >> 64 == 0


def test_one_update_per_beat_and_left_out_agents_wait():
    model = generator(mix=0x0F, agents=0x3FF)
    left_out = 0
    for _ in range(200):
        proposals = [agent.proposal for agent in model.agents]
        count = len(model.packed)
        model.step()
        if len(model.packed) == count:
            continue
        packed = requests(model.packed[-1])
        assert sum(op in (OP_TAG_WRITE, OP_RETAG) for _, op, _, _, _ in packed) <= 1
        for agent, op, tag, granule, _ in packed:
            proposal = proposals[agent]
            assert (proposal.op, proposal.tag, proposal.granule) == (op, tag, granule)
        for agent in model.agents:
            if agent.index not in [request[0] for request in packed] and proposals[agent.index]:
                assert agent.proposal is proposals[agent.index]
                left_out += proposals[agent.index].is_update
    assert left_out > 50


def test_held_proposals_keep_their_fields_after_a_mix_write():
    model = generator(mix=0x80, agents=0x00FF)
    model.beats(3)
    held = [agent.proposal for agent in model.agents]
    packed = (model.first + 4) % 8
    word = model.agents[packed].lfsr
    model.write(mtx.REG_MIX, 0x0F)
    step_until_packed(model, limit=1)
    assert beat_agents(model.packed[-1]) == [packed]
    for agent in model.agents:
        if agent.index != packed:
            assert agent.proposal == held[agent.index]
    assert model.agents[packed].proposal == mtx.draw(word, model.agents[packed].pool, 0x0F, 0x1FFF)


# sequence numbers

def test_sequence_numbers_count_per_agent():
    model = generator(agents=0x0001)
    assert [requests(beat)[0][4] for beat in model.beats(300)] == [count % 128 for count in range(300)]

    model = generator(mix=0x4A, agents=0x1FF)
    seqs = {agent: [] for agent in range(8)}
    for beat in model.beats(1000):
        for agent, _, _, _, seq in requests(beat):
            seqs[agent].append(seq)
    for agent in range(8):
        assert len(seqs[agent]) > 128
        assert seqs[agent] == [count % 128 for count in range(len(seqs[agent]))]


def test_sequence_numbers_restart_on_a_load():
    model = generator(mix=0x80, agents=0x3FF)
    model.beats(12)
    model.write(mtx.REG_SEED, 0x2468)
    model.step()
    assert all(agent.seq == 0 and agent.proposal is None for agent in model.agents)
    seqs = {}
    for beat in model.beats(8):
        for agent, _, _, _, seq in requests(beat):
            seqs.setdefault(agent, []).append(seq)
    assert sorted(seqs) == list(range(8))
    assert all(values == list(range(len(values))) for values in seqs.values())


# timing, back-pressure and grant

def test_first_beat_after_core_reset():
    model = generator()
    for _ in range(mtx.POOL_ENTRIES):
        model.step()
    assert not model.packed and all(agent.proposal is None for agent in model.agents)
    model.step()
    assert not model.packed and all(agent.proposal is not None for agent in model.agents)
    model.step()
    assert len(model.packed) == 1 and not model.stim_valid
    model.step()
    assert model.stim_valid and model.stim_data == model.packed[0]


def test_no_draw_or_pack_before_initialization():
    model = generator()
    model.init_done = False
    for _ in range(30):
        model.step()
    assert not model.packed and all(agent.proposal is None for agent in model.agents)
    model.init_done = True
    assert step_until_packed(model) == 2


def stream(ready, grant, count, mix=0x4A, agents=0x2FF):
    model = generator(mix=mix, agents=agents)
    cycle = 0
    while len(model.sent) < count:
        model.stim_ready = ready(cycle)
        model.update_grant = grant(cycle)
        valid, data = model.stim_valid, model.stim_data
        model.step()
        if valid and not model.stim_ready:
            assert model.stim_valid and model.stim_data == data
        cycle += 1
        assert cycle < 20 * count
    assert model.sent == model.packed[:len(model.sent)]
    return model.sent[:count], cycle


def test_back_pressure_does_not_change_the_stream():
    reference, cycles = stream(lambda cycle: True, lambda cycle: True, 200)
    rng = random.Random(5)
    ready = [rng.random() < 0.6 for _ in range(4000)]
    grant = [rng.random() < 0.5 for _ in range(4000)]
    slowed, slow_cycles = stream(lambda cycle: ready[cycle], lambda cycle: True, 200)
    granted, grant_cycles = stream(lambda cycle: True, lambda cycle: grant[cycle], 200)
    both, _ = stream(lambda cycle: ready[cycle], lambda cycle: grant[cycle], 200)
    assert slowed == granted == both == reference
    assert slow_cycles > cycles and grant_cycles > cycles


def test_update_beat_moves_only_into_an_empty_output():
    model = generator(run=False)
    plain = mtx.Beat(mtx.pack_beat([load(1, 1)]), False)
    update = mtx.Beat(mtx.pack_beat([mtx.completion(0, OP_RETAG, 2, 1)]), True)

    model.output, model.issue = plain, plain
    model.step()
    assert model.output is plain and model.issue is None

    model.output, model.issue = plain, update
    model.step()
    assert model.output is None and model.issue is update
    model.update_grant = False
    model.step()
    assert model.output is None and model.issue is update
    model.update_grant = True
    model.step()
    assert model.output is update and model.issue is None


def test_stall_with_both_registers_full_changes_no_agent():
    model = generator(agents=0x3FF)
    model.beats(4)
    model.stim_ready = False
    model.step()
    model.step()
    assert model.issue is not None and model.output is not None
    state = [(agent.lfsr, agent.proposal, agent.seq, list(agent.pool)) for agent in model.agents]
    first, count = model.first, len(model.packed)
    for _ in range(10):
        model.step()
    assert [(agent.lfsr, agent.proposal, agent.seq, list(agent.pool)) for agent in model.agents] == state
    assert (model.first, len(model.packed)) == (first, count)


# pause, seed and reset

def test_pause_drops_proposals_and_restart_draws_the_next_word():
    model = generator(mix=0x80, agents=0x0001)
    agent = model.agents[0]
    words = [filled_word(RESET_START)]
    for _ in range(8):
        words.append(word_step_by_bits(word_step_by_bits(words[-1])))

    def request(index, seq):
        proposal = mtx.draw(words[index], agent.pool, 0x80, 0x1FFF)
        return (0, proposal.op, proposal.tag, proposal.granule, seq)

    assert [requests(beat)[0] for beat in model.beats(5)] == [request(index, index) for index in range(5)]
    assert agent.proposal == mtx.draw(words[5], agent.pool, 0x80, 0x1FFF)

    model.write(mtx.REG_CONTROL, 0)
    model.step()
    assert agent.proposal is None and agent.lfsr == words[6]
    for _ in range(5):
        model.step()
    assert len(model.packed) == 5 and model.sent == model.packed

    model.write(mtx.REG_CONTROL, 1)
    model.step()
    assert len(model.packed) == 5 and agent.proposal == mtx.draw(words[6], agent.pool, 0x80, 0x1FFF)
    model.step()
    assert requests(model.packed[5]) == [request(6, 5)]


def test_agent_disabled_and_enabled_during_a_run():
    model = generator(mix=0x80, agents=0x3FF)
    model.beats(3)
    lfsr = model.agents[1].lfsr
    model.write(mtx.REG_AGENTS, 0x3FD)
    model.step()
    assert model.agents[1].proposal is None
    beats = model.beats(10)
    while model.first != 4:
        beats.append(model.next_beat())
    assert 1 not in [agent for beat in beats for agent in beat_agents(beat)]
    assert model.agents[1].lfsr == lfsr

    # agent 1 draws at the first edge and is ranked from the next
    model.write(mtx.REG_AGENTS, 0x3FF)
    step_until_packed(model, limit=1)
    assert beat_agents(model.packed[-1]) == [0, 2, 3, 4]
    assert model.agents[1].proposal == mtx.draw(lfsr, model.agents[1].pool, 0x80, 0x1FFF)
    step_until_packed(model, limit=1)
    assert beat_agents(model.packed[-1]) == [1, 2, 3, 4]


def test_seed_load_one_cycle_after_the_write():
    model = generator(mix=0x80, agents=0x3FF)
    model.beats(6)
    old = [(agent.lfsr, agent.seq) for agent in model.agents]
    model.write(mtx.REG_SEED, 0xBEEF)
    assert [(agent.lfsr, agent.seq) for agent in model.agents] == old
    count = len(model.packed)
    model.step()
    # a beat is still packed from the proposals held at the load edge
    assert len(model.packed) == count + 1
    assert [request[4] for request in requests(model.packed[-1])] == \
        [old[agent][1] for agent in beat_agents(model.packed[-1])]
    for agent in model.agents:
        assert agent.lfsr == mtx.start_word(0xBEEF, agent.index)
        assert (agent.proposal, agent.seq, agent.filled) == (None, 0, 0)
    assert step_until_packed(model) == mtx.POOL_ENTRIES + 2


@pytest.mark.parametrize("stall", [0, 3])
def test_seed_while_running(stall):
    model = generator(mix=0x4A, agents=0x2FF)
    model.beats(7)
    model.stim_ready = not stall
    for _ in range(stall):
        model.step()
    model.write(mtx.REG_SEED, 0xBEEF)
    model.step()
    old = len(model.packed)
    first = model.first
    model.stim_ready = True
    model.beats(12)
    assert model.first == (first + 12) % 8
    while len(model.sent) < old + 12:
        model.step()

    fresh = generator(mix=0x4A, agents=0x2FF, seed=0xBEEF)
    fresh.first = first
    assert model.sent == model.packed[:old + 12]
    assert model.packed[old:old + 12] == fresh.beats(12)
    assert all(request[4] == 0 for request in requests(model.packed[old]))


def test_core_reset_loses_beats_and_restarts_the_stream():
    model = generator(mix=0x4A, agents=0x1FF, seed=0x1234)
    model.beats(9)
    model.stim_ready = False
    model.step()
    model.step()
    assert model.issue is not None and model.output is not None and model.first != 0
    model.core_reset()
    assert not model.stim_valid and model.issue is None and model.first == 0
    assert not model.run and model.registers[mtx.REG_SEED] == 0x0001
    assert [agent.lfsr for agent in model.agents] == [mtx.start_word(1, agent) for agent in range(8)]
    sent = len(model.sent)
    packed = len(model.packed)
    assert packed - sent == 2

    model.stim_ready = True
    model.init_done = True
    model.run = True
    assert model.beats(12) == generator().beats(12)
    while len(model.sent) < sent + 12:
        model.step()
    assert model.sent[sent:] == model.packed[packed:len(model.sent) - sent + packed]

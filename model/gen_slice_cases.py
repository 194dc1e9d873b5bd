#!/usr/bin/env python3
# ============================================================================
# gen_slice_cases.py : slice bench cases from the reference model
# ============================================================================

import argparse
import copy
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import irqd_model as m  # noqa: E402

STEP_UPDATE = 1
STEP_RECEIVE = 2
STEP_WAIT = 3
STEP_EXPECT_ACTIVATE = 4
STEP_EXPECT_NOTIFY = 5
STEP_CHECK = 6
STEP_END = 7
STEP_LABEL = 8

# Long enough for every window of the delivery rules plus the notify path.
SETTLE_WAIT = 64

# The bench may be built with any depth from 2 up, so no core holds more.
MAX_QUEUE = 2

BLOCK_PRIVATE = 31


class Script:
    def __init__(self):
        self.model = m.SliceModel(depth=8)
        self.steps = []
        self.batch = []
        self.notes = []
        self.scenario = 0

    # recording
    def label(self, text):
        self.scenario += 1
        self.steps.append((STEP_LABEL, self.scenario, 0, 0, text))

    def update(self, item):
        self.batch.append(("update", item))
        self.notes += self.model.update(item)
        word = item.op | item.core << 4 | item.number << 8
        self.steps.append((STEP_UPDATE, word, item.data, 0, ""))

    def receive(self, flit):
        self.batch.append(("receive", flit))
        self.notes += self.model.receive(flit)
        word = flit.encode()
        self.steps.append((STEP_RECEIVE, word >> 32, word & 0xFFFFFFFF, 0, ""))

    def settle(self):
        eager = self._eager_outcome()
        sent = self.model.deliver()
        if sorted(map(repr, eager)) != sorted(map(repr, sent)):
            raise m.ContractError(f"scenario {self.scenario}: outcome depends on timing")
        for core, entries in enumerate(self.model.queue):
            if len(entries) > MAX_QUEUE:
                raise m.ContractError(f"scenario {self.scenario}: core {core} queue too deep")
        self.steps.append((STEP_WAIT, SETTLE_WAIT, 0, 0, ""))
        for flit in sent:
            word = flit.encode()
            self.steps.append((STEP_EXPECT_ACTIVATE, word >> 32, word & 0xFFFFFFFF, 0, ""))
        for note in self.notes:
            self.steps.append((STEP_EXPECT_NOTIFY, note.op, note.data, note.mask, ""))
        self.steps.append((STEP_CHECK, self.scenario, 0, 0, ""))
        self.batch = []
        self.notes = []
        return sent

    def _eager_outcome(self):
        # Replays the batch with delivery after every step. A batch whose
        # outcome changes with the slice's speed is not a settled case.
        model = copy.deepcopy(self._before)
        sent = []
        for kind, item in self.batch:
            if kind == "update":
                model.update(item)
            else:
                model.receive(item)
            sent += model.deliver()
        return sent

    def begin(self):
        self._before = copy.deepcopy(self.model)

    # shorthand
    def program(self, core, shared_id, priority, group=0, recompute=1):
        self.update(m.update_priority(core, shared_id, priority, group, recompute))

    def set(self, core, shared_id):
        priority, group = self.model.mirror[shared_id]
        self.update(m.update_set(core, shared_id, priority, group))

    def acknowledge(self, core, number, running, private=0):
        self.receive(m.Flit(m.CLUSTER_ACKNOWLEDGE, core, private, number, running))

    def end(self, core, number, running, private=0):
        self.receive(m.Flit(m.CLUSTER_END, core, private, number, running))

    def block(self, core):
        self.end(core, BLOCK_PRIVATE, 0, private=1)

    def unblock(self, core):
        self.end(core, BLOCK_PRIVATE, m.PRIORITY_IDLE, private=1)

    def retire(self, core, flit):
        # acknowledge, then end with the idle running priority
        self.begin()
        self.acknowledge(core, flit.number, flit.priority, flit.private)
        sent = self.settle()
        self.begin()
        self.end(core, flit.number, m.PRIORITY_IDLE, flit.private)
        return sent + self.settle()

    def step(self, action, *args):
        self.begin()
        action(*args)
        return self.settle()


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def delivery_at_every_core(s):
    s.label("delivery at every core")
    ids = [0, 2047, 129, 640, 1023, 1024, 31, 32, 1500, 777, 96, 2000, 5, 1311, 416, 1919]
    s.begin()
    for core, shared_id in enumerate(ids):
        s.program(core, shared_id, 3 + 7 * core, core & 1)
    s.settle()
    s.begin()
    for core, shared_id in enumerate(ids):
        s.set(core, shared_id)
    sent = s.settle()
    s.begin()
    for flit in sent:
        s.acknowledge(flit.core, flit.number, flit.priority)
    s.settle()
    s.begin()
    for flit in sent:
        s.end(flit.core, flit.number, m.PRIORITY_IDLE)
    s.settle()


def priority_order_at_one_core(s):
    s.label("priority order at one core")
    core = 5
    table = [(300, 40, 0), (301, 20, 1), (700, 20, 0), (1500, 10, 1), (1501, 10, 0),
             (1502, 126, 0), (1503, 127, 0)]
    s.step(s.block, core)
    s.begin()
    for shared_id, priority, group in table:
        s.program(core, shared_id, priority, group)
    s.update(m.update_private_write(core, 3, 20, 1, 1))
    s.settle()
    s.begin()
    for shared_id, _, _ in table:
        s.set(core, shared_id)
    s.settle()
    s.step(s.receive, m.Flit(m.CLUSTER_PRIVATE_SET, core, 1, 3))
    for shared_id in (300, 700, 1500):
        s.step(s.update, m.update_read(core, shared_id))
    sent = s.step(s.unblock, core)
    # 1503 has priority 127 and stays pending
    for _ in range(7):
        if not sent:
            break
        (flit,) = sent
        sent = s.retire(core, flit)
    s.step(s.update, m.update_read(core, 1503))


def clear_of_a_set_bit(s):
    s.label("clear of a set bit")
    core = 2
    s.step(s.block, core)
    s.begin()
    for shared_id, priority in ((64, 30), (65, 10), (100, 20), (127, 25)):
        s.program(core, shared_id, priority)
    s.settle()
    s.begin()
    for shared_id in (64, 65, 100, 127):
        s.set(core, shared_id)
    s.settle()
    s.step(s.update, m.update_clear(core, 65))
    s.step(s.update, m.update_read(core, 64))
    s.step(s.update, m.update_read(core, 100))
    s.step(s.update, m.update_clear(core, 127, 1))
    s.step(s.update, m.update_read(core, 100))
    sent = s.step(s.unblock, core)
    while sent:
        (flit,) = sent
        sent = s.retire(core, flit)
    s.step(s.update, m.update_read(core, 64))


def cleared_reports(s):
    s.label("cleared reports")
    core = 7
    s.step(s.block, core)
    s.step(s.program, core, 900, 33)
    s.step(s.program, core, 901, 44, 1)
    s.step(s.set, core, 900)
    s.step(s.update, m.update_clear(core, 900, 1))
    s.step(s.update, m.update_clear(core, 900, 1))
    s.step(s.set, core, 901)
    (flit,) = s.step(s.unblock, core)
    s.step(s.update, m.update_clear(core, 901, 1))
    s.step(s.update, m.update_read(core, 901))
    s.retire(core, flit)
    s.step(s.update, m.update_clear(core, 1999, 1))


def priority_without_recompute(s):
    s.label("priority without recompute then set and take")
    core = 9
    s.step(s.block, core)
    s.step(s.program, 4, 1200, 12, 1, 0)
    s.step(s.program, core, 1201, 6, 0, 1)
    s.begin()
    s.set(core, 1201)
    s.set(core, 1200)
    s.settle()
    (flit,) = s.step(s.unblock, core)
    (flit,) = s.retire(core, flit)
    s.retire(core, flit)
    s.step(s.update, m.update_read(core, 1200))


def changed_priority_of_pending(s):
    s.label("changed priority of a pending interrupt")
    core = 11
    s.step(s.block, core)
    s.begin()
    s.program(core, 400, 30)
    s.program(core, 401, 40)
    s.program(core, 1800, 35, 1)
    s.settle()
    s.begin()
    s.set(core, 400)
    s.set(core, 401)
    s.set(core, 1800)
    s.settle()
    s.step(s.program, core, 400, 50, 1)
    s.step(s.program, core, 1800, 36, 0)
    sent = s.step(s.unblock, core)
    while sent:
        (flit,) = sent
        sent = s.retire(core, flit)


def queue_rules(s):
    s.label("delivery queue rules")
    core = 13
    s.begin()
    s.program(core, 1100, 60)
    s.program(core, 1101, 50)
    s.program(core, 1102, 55, 1)
    s.settle()
    (first,) = s.step(s.set, core, 1100)
    (second,) = s.step(s.set, core, 1101)
    s.step(s.set, core, 1102)
    s.step(s.acknowledge, core, 77, m.PRIORITY_IDLE)
    s.step(s.acknowledge, core, 1101, 50, 1)
    s.step(s.acknowledge, core, second.number, second.priority)
    (third,) = s.step(s.acknowledge, core, first.number, first.priority)
    s.step(s.set, core, 1102)
    s.step(s.acknowledge, core, third.number, third.priority)
    (again,) = s.step(s.end, core, third.number, m.PRIORITY_IDLE)
    s.retire(core, again)
    s.step(s.end, core, first.number, m.PRIORITY_IDLE)
    s.step(s.end, core, second.number, m.PRIORITY_IDLE)
    # an acknowledge that matches no entry leaves the running priority
    s.step(s.acknowledge, core, first.number, 0)
    (flit,) = s.step(s.set, core, first.number)
    s.retire(core, flit)


def private_interrupts(s):
    s.label("private interrupts")
    core = 6
    s.step(s.update, m.update_private_write(core, 4, 25, 1, 1))
    (flit,) = s.step(s.receive, m.Flit(m.CLUSTER_PRIVATE_SET, core, 1, 4))
    s.step(s.update, m.update_private_read(core, 4))
    s.step(s.acknowledge, core, 4, 25, 1)
    s.step(s.update, m.update_private_read(core, 4))
    s.step(s.end, core, 4, m.PRIORITY_IDLE, 1)
    s.step(s.update, m.update_private_read(core, 4))

    s.step(s.receive, m.Flit(m.CLUSTER_PRIVATE_SET, core, 1, 9))
    s.step(s.update, m.update_private_read(core, 9))
    (flit,) = s.step(s.update, m.update_private_write(core, 9, 8, 0, 1))
    s.retire(core, flit)

    s.step(s.block, core)
    s.begin()
    s.update(m.update_private_write(core, 1, 30, 0, 1))
    s.update(m.update_private_write(core, 2, 31, 1, 1))
    s.update(m.update_private_write(core, 17, 31, 0, 1))
    s.settle()
    s.begin()
    for number in (1, 2, 17):
        s.receive(m.Flit(m.CLUSTER_PRIVATE_SET, core, 1, number))
    s.settle()
    s.step(s.receive, m.Flit(m.CLUSTER_PRIVATE_CLEAR, core, 1, 1))
    s.step(s.update, m.update_private_write(core, 17, 29, 0, 0))
    s.step(s.program, core, 1600, 31)
    s.step(s.set, core, 1600)
    s.step(s.update, m.update_private_read(core, 1))
    sent = s.step(s.unblock, core)
    while sent:
        (flit,) = sent
        sent = s.retire(core, flit)
    s.step(s.update, m.update_private_read(core, 17))


def ignored_requests(s):
    s.label("reserved operations and rx types")
    core = 0
    s.step(s.update, m.Update(6, core, 10, 0x1234))
    s.step(s.update, m.Update(7, core, 11, 0xFFFF))
    for kind in (0, 5, 9, 15):
        s.step(s.receive, m.Flit(kind, core, 0, 12, 3))
    s.step(s.end, core, 55, m.PRIORITY_IDLE)
    s.step(s.program, core, 12, 3)
    (flit,) = s.step(s.set, core, 12)
    s.retire(core, flit)


def reads_at_the_edges(s):
    s.label("reads at the edges of the ID range")
    core = 15
    s.step(s.block, core)
    s.begin()
    for shared_id in (0, 31, 2016, 2047, 1055):
        s.program(core, shared_id, 90)
    s.settle()
    s.begin()
    for shared_id in (0, 31, 2016, 2047, 1055):
        s.set(core, shared_id)
    s.settle()
    for shared_id in (0, 2047, 1055, 1087):
        s.step(s.update, m.update_read(core, shared_id))
    s.begin()
    for shared_id in (0, 31, 2016, 2047, 1055):
        s.update(m.update_clear(core, shared_id))
    s.settle()
    s.step(s.update, m.update_read(core, 2047))
    s.step(s.unblock, core)


SCENARIOS = [
    delivery_at_every_core,
    priority_order_at_one_core,
    clear_of_a_set_bit,
    cleared_reports,
    priority_without_recompute,
    changed_priority_of_pending,
    queue_rules,
    private_interrupts,
    ignored_requests,
    reads_at_the_edges,
]


# ----------------------------------------------------------------------------
# March table
# ----------------------------------------------------------------------------

# After March C- every word holds 0: a read of 1 must fail on every word.
MARCH_EXTRA = [
    (m.BIST_READ, 1),
    (m.BIST_WRITE, 1),
    (m.BIST_READ | m.BIST_DESCENDING, 1),
    (m.BIST_READ | m.BIST_WRITE | m.BIST_DESCENDING, 0),
    (m.BIST_READ, 0),
]


def march_row(select, macro, op, background):
    name, words, _ = m.SLICE_MACROS[select]
    results = m.bist_element(macro, op, background)
    fails = {item.fail for item in results}
    if len(fails) != 1:
        raise m.ContractError("an element must pass or fail on every word")
    steps = (op & 1) + ((op >> 1) & 1)
    return (select, op, background, words, steps, fails.pop(), results[-1].cycle, name)


def march_table():
    rows = []
    macros = {}
    for select, (name, words, bits) in m.SLICE_MACROS.items():
        # contents before BIST are unknown, so the first element writes
        macros[select] = m.MacroModel(words, bits)
        for op, background in m.MARCH_C_MINUS + MARCH_EXTRA:
            rows.append(march_row(select, macros[select], op, background))

    # Every macro is cleared, then each in turn is written with ones while
    # every other macro must still read what it held, so a collar that
    # writes outside its own element fails.
    for select in macros:
        rows.append(march_row(select, macros[select], m.BIST_WRITE, 0))
    for select in macros:
        rows.append(march_row(select, macros[select], m.BIST_WRITE, 1))
        for other in macros:
            if other != select:
                held = int(macros[other].read(0) != 0)
                rows.append(march_row(other, macros[other], m.BIST_READ, held))
    return rows


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def header(name):
    return (f"// Generated by model/gen_slice_cases.py from model/irqd_model.py: {name}\n"
            "// Do not edit; run the script again.\n")


def write_script(path):
    s = Script()
    for scenario in SCENARIOS:
        scenario(s)
    lines = [header("settled slice scenarios, four words a step")]
    lines.append("// kind  word1     word2     word3\n")
    for kind, first, second, third, text in s.steps:
        if kind == STEP_LABEL:
            lines.append(f"// scenario {first}: {text}\n")
        lines.append(f"{kind:08x} {first:08x} {second:08x} {third:08x}\n")
    lines.append(f"{STEP_END:08x} {0:08x} {0:08x} {0:08x}\n")
    path.write_text("".join(lines))
    return len(s.steps) + 1


def write_march(path):
    lines = [header("March C- and extra elements on each slice macro")]
    lines.append("// select op background words steps fail last\n")
    rows = march_table()
    for select, op, background, words, steps, fail, last, name in rows:
        lines.append(f"{select:04x} {op:04x} {background:04x} {words:04x} {steps:04x} "
                     f"{fail:04x} {last:04x} // {name}\n")
    lines.append("0000 0000 0000 0000 0000 0000 0000\n")
    path.write_text("".join(lines))
    return len(rows) + 1


def main():
    parser = argparse.ArgumentParser(description="Write the slice bench cases.")
    root = pathlib.Path(__file__).resolve().parent.parent
    parser.add_argument("--out", type=pathlib.Path, default=root / "tests" / "cases" / "slice")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    steps = write_script(arguments.out / "directed.hex")
    rows = write_march(arguments.out / "march.hex")
    print(f"directed.hex: {steps} steps, march.hex: {rows} elements")


if __name__ == "__main__":
    main()

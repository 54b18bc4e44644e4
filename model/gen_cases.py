#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rcu_model as m

APB_LAGS = (8, 30, 70)

RULES = [
    "rules: port cycle X is the cycle whose ending edge samples a transfer; hold_q in cycle c is step_hold of c-1",
    "a step at T is examined and issued at T+1; its completion reaches the compare store at the end of the 6th cycle",
    "from T+2 on with hold_q low (T+7 without holds), and its event is on mis_valid 3 cycles later (T+10)",
    "a result at R reaches the compare store at R+5 and its event is on mis_valid at R+8; results are never frozen",
    "a completion and a result on one slot in one cycle: completion first, so the compare event is a result-side one",
    "a fill beat at t is written at the end of t+2; a panel whose later operand's beat 511 is at F may be stepped",
    "from F+1 (a step at F is NOT_FILLED); B beat 255 at L counts as the lo half written from L+3",
    "a refill beat 0 is legal from the cycle after the panel's last step",
    "the first group of a panel is loaded when at least 32 cycles of max(L+3, P0+1) .. T have hold_q low (L: B beat 255,",
    "P0: row 0 of the preceding panel's last group, T: the first step), so the least lead after idle is 34 unheld cycles",
    "a step that finds its group not loaded voids its block and drops the rest of that group's preload, and the",
    "next group's preload starts in that cycle; B_NOT_LOADED is raised only by the first such group of a block",
    "an error of a transfer at X is raised at X+2 and is on mis_valid at X+4; the causes of one cycle share one event",
    "(row of the step for STEP_ORDER, NOT_FILLED and B_NOT_LOADED, else 0; columns 0; mis_error 1)",
    "a disarming error stops the replay from X+2, so transfers from X+1 on are ignored; the armed state clears at the",
    "end of X+2 and compare-store arrivals from X+4 on are dropped",
    "events of one cycle queue in the order completion side, result side (merged on equal rows), error; 8 entries",
    "ERROR bit 4 is reserved and reads 0",
    "a JOB write with panels 0 or blocks 0 ends with pslverr and pushes nothing",
    "writes to read-only registers are ignored and reads of write-only registers return 0, both without pslverr",
    "core reset: rst_n low in cycle a resets the core at the end of a+3; after rst_n rises in b the core runs from b+3",
    "irq is IRQ_EN and (log not empty or ERROR not 0); I windows start 64 cycles after a change and end 8 before the next",
    "prdata is 0 at the end of every write",
]
APB_SPACING = 100

# pslverr of an access whose outcome the specification leaves free
FREE = "x"

# irq windows keep clear of every change that the model shows at any APB lag: the pin follows a
# change in the core within four apb_pclk cycles (43 clk cycles), and the model may place a change
# a few cycles later than the core makes it
IRQ_SETTLE = 64
IRQ_GUARD = 8
IRQ_SHORTEST = 8


class Case:
    def __init__(self, name, terms=8):
        self.name = name
        self.terms = terms
        self.ports = {}
        self.apb = []
        self.syncs = []
        self.notes = []
        self.facts = [("terms", terms)]
        self.end = None
        self.last_free_apb = 0

    # ports

    def port(self, cycle):
        if cycle not in self.ports:
            self.ports[cycle] = dict(m.IDLE)
        return self.ports[cycle]

    def note(self, text):
        self.notes.append(text)

    # register accesses

    def _access(self, cycle, op, address, data, mask, expect, slverr, synced, start=None):
        if not synced:
            assert cycle >= self.last_free_apb, f"{self.name}: APB access at {cycle} overlaps the one before"
            self.last_free_apb = cycle + APB_SPACING
        assert start in (None, "apb", "core")
        # a failed read returns 0, so a read whose pslverr is free must expect 0 where it is compared
        assert slverr != FREE or op == "W" or mask == 0 or expect == 0, f"{self.name}: free pslverr at {cycle}"
        access = {"cycle": cycle, "op": op, "address": address, "data": data, "mask": mask,
                  "expect": expect, "slverr": slverr, "synced": synced, "start": start, "seen": []}
        self.apb.append(access)
        return access

    def write(self, cycle, address, data, slverr=None, synced=False, start=None):
        return self._access(cycle, "W", address, data, 0, None, slverr, synced, start)

    def read(self, cycle, address, mask=0xFFFFFFFF, slverr=None, synced=False, expect=None, start=None):
        return self._access(cycle, "R", address, 0, mask, expect, slverr, synced, start)

    def poll(self, cycle, address, expect, mask=0xFFFFFFFF, synced=False):
        return self._access(cycle, "P", address, 0, mask, expect, 0, synced)

    def sync(self, cycle):
        for access in self.apb:
            assert access["cycle"] < cycle or "effect" in access, f"{self.name}: access at {access['cycle']} blocks the stop at {cycle}"
            if access["synced"] and "effect" not in access:
                assert access["cycle"] < cycle
                access["effect"] = cycle
        self.syncs.append((cycle, len(self.apb)))
        self.last_free_apb = cycle

    def arm_and_jobs(self, cycle, jobs, irq=False):
        """Arm, queue the jobs and start the traffic at cycle + 1."""
        if irq:
            self.write(cycle, m.IRQ_EN, 1, synced=True)
        self.write(cycle, m.CTRL, 1, synced=True)
        for fmt, panels, blocks in jobs:
            self.write(cycle, m.JOB, job_word(fmt, panels, blocks), synced=True)
        self.sync(cycle + 1)
        return cycle + 1

    # model run

    def simulate(self, lag):
        checker = m.Checker(self.terms)
        operations = []
        for index, access in enumerate(self.apb):
            effect = access.get("effect", access["cycle"] + lag)
            operations.append((effect, self._operation(access)))
        events = m.run(checker, self.ports, operations, self.end)
        if checker.ambiguous:
            raise RuntimeError(f"{self.name}: {checker.ambiguous}")
        lines = []
        for cycle, event in events:
            held = checker.held_between(event.ref, cycle) if event.ref >= 0 else 0
            lines.append((cycle, event.row, event.columns, int(event.error), event.ref, held))
        return lines, checker

    def _operation(self, access):
        def apply(checker):
            if access["op"] == "W":
                access["seen"].append((0, checker.register_write(access["address"], access["data"])))
            else:
                access["seen"].append(checker.register_read(access["address"]))
        return apply

    def build(self):
        results = []
        irq_histories = []
        for lag in APB_LAGS:
            for access in self.apb:
                access["seen"] = []
            lines, checker = self.simulate(lag)
            results.append((lines, [tuple(a["seen"]) for a in self.apb]))
            irq_histories.append(checker.irq_history)
        reference = results[0]
        for other in results[1:]:
            if other[0] != reference[0]:
                raise RuntimeError(f"{self.name}: events depend on APB timing")
            for access, seen, first in zip(self.apb, other[1], reference[1]):
                free = access["slverr"] == FREE
                masked = [(value & access["mask"], free or error) for value, error in seen]
                expected = [(value & access["mask"], free or error) for value, error in first]
                if masked != expected:
                    raise RuntimeError(f"{self.name}: APB result at {access['cycle']} depends on timing")
        for access, seen in zip(self.apb, reference[1]):
            value, error = seen[0]
            if access["expect"] is None:
                access["expect"] = value
            elif access["op"] == "R" and (access["expect"] ^ value) & access["mask"]:
                raise RuntimeError(f"{self.name}: APB read at {access['cycle']} gives {value:x}, the case expects {access['expect']:x}")
            if access["slverr"] is None:
                access["slverr"] = error
            elif access["slverr"] != FREE and access["slverr"] != error:
                raise RuntimeError(f"{self.name}: APB at {access['cycle']} expected pslverr {access['slverr']}")
        self.events = reference[0]
        self.checker = checker
        self.irq_windows = irq_windows(irq_histories, self.end)
        return self

    # files

    def write_files(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        items = []
        for cycle, port in self.ports.items():
            items.append((cycle, 0, len(items), c_line(cycle, port)))
        sync_points = {index: cycle for cycle, index in self.syncs}
        for index, access in enumerate(self.apb):
            items.append((access["cycle"], 1, index, a_line(access)))
        for order, (cycle, index) in enumerate(self.syncs):
            items.append((cycle, -1, index - 0.5, f"S {cycle}"))
        items.append((self.end, 2, 0, f"Q {self.end}"))
        items.sort(key=lambda item: (item[0], item[1], item[2]))
        with open(os.path.join(folder, "stim.txt"), "w") as stim:
            for text in RULES + self.notes:
                stim.write(f"# {text}\n")
            for item in items:
                stim.write(item[3] + "\n")
        with open(os.path.join(folder, "expect.txt"), "w") as expect:
            for text in self.notes:
                expect.write(f"# {text}\n")
            for name, value in self.facts:
                expect.write(f"F {name} {value}\n")
            for cycle, row, columns, error, ref, held in self.events:
                expect.write(f"E {cycle} {row:x} {columns:08x} {error} {ref} {held}\n")
            for first, last, level in self.irq_windows:
                expect.write(f"I {first} {last} {level}\n")
        return folder


def irq_windows(histories, end):
    """Windows (first, last, level) in which irq is settled at every APB lag."""
    changes = {0, end}
    for history in histories:
        for cycle in range(1, end):
            if history[cycle] != history[cycle - 1]:
                changes.add(cycle)
    changes = sorted(changes)
    windows = []
    for start, stop in zip(changes, changes[1:]):
        first = 0 if start == 0 else start + IRQ_SETTLE
        last = min(stop - IRQ_GUARD, end - 1)
        levels = {history[start] for history in histories}
        if last - first + 1 >= IRQ_SHORTEST and len(levels) == 1:
            windows.append((first, last, levels.pop()))
    return windows


def job_word(fmt, panels, blocks):
    return (fmt & 1) | ((panels & 0xFF) << 8) | ((blocks & 0xFFFF) << 16)


def c_line(cycle, port):
    control = (port["a_valid"] | port["b_valid"] << 1 | port["step_valid"] << 2 | port["first"] << 3
               | port["last"] << 4 | port["hold"] << 5 | port["res_valid"] << 6 | int(port["rst"]) << 7
               | int(port["apb_rst"]) << 8 | (port["row"] & 0x1F) << 9)
    words = "".join(f"{word & m.RESULT_MASK:012x}" for word in reversed(port["res_words"]))
    return f"C {cycle} {control:x} {port['a_data']:016x} {port['b_data']:016x} {words}"


def a_line(access):
    start = f" {access['start']}" if access["start"] else ""
    return (f"A {access['cycle']} {access['op']} {access['address']:03x} {access['data']:08x} "
            f"{access['expect'] & 0xFFFFFFFF:08x} {access['mask']:08x} {access['slverr']}{start}")


# operand data

def int8_codes(rng, count):
    special = [0x00, 0x7F, 0x80, 0x81, 0xFF, 0x01]
    return [rng.choice(special) if rng.random() < 0.1 else rng.randrange(256) for _ in range(count)]


def e4m3_codes(rng, count):
    codes = []
    for _ in range(count):
        pick = rng.random()
        if pick < 0.08:
            code = rng.choice([0x00, 0x80])
        elif pick < 0.25:
            code = rng.randrange(8) | rng.choice([0, 0x80])
        elif pick < 0.4:
            code = 0x78 | rng.randrange(7) | rng.choice([0, 0x80])
        else:
            code = rng.randrange(256)
            while m.is_nan_e4m3(code):
                code = rng.randrange(256)
        codes.append(code)
    return codes


class Block:
    def __init__(self, rng, fmt, panels):
        self.fmt = fmt
        self.panels = panels
        depth = m.PANEL_TERMS * panels
        make = int8_codes if fmt == m.INT8 else e4m3_codes
        self.a = [make(rng, depth) for _ in range(m.ROWS)]
        self.b = [make(rng, m.COLUMNS) for _ in range(depth)]
        self.results = m.block_results(fmt, self.a, self.b)

    def a_beat(self, panel, beat):
        row, word = divmod(beat, 16)
        base = m.PANEL_TERMS * panel + 8 * word
        return pack(self.a[row][base:base + 8])

    def b_beat(self, panel, beat):
        word, column = divmod(beat, 32)
        base = m.PANEL_TERMS * panel + 8 * word
        return pack([self.b[base + k][column] for k in range(8)])


def pack(codes):
    return sum(code << (8 * k) for k, code in enumerate(codes))


class Engine:
    """Port traffic of the engine: fills, steps and results for a list of blocks."""

    def __init__(self, case, rng):
        self.case = case
        self.rng = rng
        self.terms = case.terms
        self.groups_per_panel = m.PANEL_TERMS // self.terms
        self.blocks = []
        self.holds = set()
        self.step_gate = {}
        self.a_gate = lambda engine, cycle, panel, beat: True
        self.b_gate = lambda engine, cycle, panel, beat: True
        self.result_lag = lambda block, segment, beat: 0
        self.result_gate = lambda cycle: True
        self.result_errors = {}
        self.step_lead = 40
        self.lead_exact = {}
        self.hold_before = {}
        self.valid_in_hold = set()
        self.step_spacing = {}
        self.idle_hold = {}
        self.early_rows = set()
        self.result_after = {}
        self.stop = None
        self.held = set()
        self.log = {"steps": [], "completions": {}, "results": {}, "last_step": {}, "b_lo": {}, "b_done": {}}

    def gemm(self, fmt, panels, blocks):
        for _ in range(blocks):
            self.blocks.append(Block(self.rng, fmt, panels))

    def inject(self, block, segment, beat, word, delta):
        self.result_errors.setdefault((block, segment, beat), []).append((word, delta))

    def _sequences(self):
        panels = []
        steps = []
        for index, block in enumerate(self.blocks):
            groups = block.panels * self.groups_per_panel
            for panel in range(block.panels):
                panels.append((index, panel))
            for group in range(groups):
                for row in range(m.ROWS):
                    if block.fmt == m.INT8:
                        complete = group == groups - 1
                        segment = 0
                    else:
                        complete = ((group + 1) * self.terms) % m.SCALE_TERMS == 0
                        segment = group * self.terms // m.SCALE_TERMS
                    steps.append({"block": index, "panel": len(panels) - block.panels + group // self.groups_per_panel,
                                  "group": group, "row": row, "first": group == 0 and row == 0,
                                  "last": group == groups - 1 and row == m.ROWS - 1,
                                  "complete": complete, "segment": segment})
        results = []
        for index, block in enumerate(self.blocks):
            for segment, beats in enumerate(block.results):
                for beat, words in enumerate(beats):
                    words = list(words)
                    for word, delta in self.result_errors.get((index, segment, beat), []):
                        words[word] = m.to_word(words[word] + delta)
                    results.append({"block": index, "segment": segment, "beat": beat, "words": words})
        return panels, steps, results

    def run(self, start, limit=4000):
        panels, steps, results = self._sequences()
        a_next = [0, 0]
        b_next = [0, 0]
        a_done = {}
        b_done = {}
        b_lo = {}
        last_step = {}
        group_start = {}
        step_index = 0
        result_index = 0
        ready = {}
        self.last_step = last_step
        self.group_start = group_start
        self.b_lo = b_lo
        self.b_done = b_done
        hold_left = 0
        hold_taken = set()
        previous_step = None
        cycle = start
        while step_index < len(steps) or result_index < len(results) or a_next[0] < len(panels) or b_next[0] < len(panels):
            assert cycle < start + limit, f"{self.case.name}: engine stuck at {cycle}"
            if self.stop is not None and cycle >= self.stop:
                break
            if step_index in self.hold_before and step_index not in hold_taken:
                hold_taken.add(step_index)
                hold_left = self.hold_before[step_index]
            panel_waiting = steps[step_index]["panel"] if step_index < len(steps) else None
            idle_hold = False
            if panel_waiting in self.idle_hold and steps[step_index]["row"] == 0 and steps[step_index]["group"] % self.groups_per_panel == 0:
                begin, extra = self.idle_hold[panel_waiting]
                if begin is None:
                    begin = last_step.get(panel_waiting - 1, cycle + 1) + 1
                finish = b_done.get(panel_waiting)
                idle_hold = cycle >= begin and (finish is None or cycle <= finish + extra)
            hold = cycle in self.holds or hold_left > 0 or idle_hold
            if hold_left > 0:
                hold_left -= 1
            if hold:
                self.held.add(cycle)
                self.case.port(cycle)["hold"] = 1
                if step_index in self.valid_in_hold and step_index < len(steps):
                    step = steps[step_index]
                    self.case.port(cycle).update(step_valid=1, row=step["row"], first=int(step["first"]), last=int(step["last"]))
                    self.valid_in_hold.discard(step_index)

            # step
            if not hold and step_index < len(steps):
                step = steps[step_index]
                panel = step["panel"]
                visible = m.FULL_VISIBLE - 1
                allowed = a_done.get(panel, cycle) + visible <= cycle and b_done.get(panel, cycle) + visible <= cycle
                allowed = allowed and cycle >= self.step_gate.get(step_index, 0)
                if step_index in self.step_spacing and previous_step is not None:
                    allowed = allowed and cycle >= previous_step + self.step_spacing[step_index]
                if allowed and step["row"] == 0 and step["group"] % self.groups_per_panel == 0:
                    previous = group_start.get((panel - 1, self.groups_per_panel - 1))
                    lo = b_lo[panel]
                    if panel in self.lead_exact:
                        # the checker's own count: hold_q low in lo+3 .. cycle, so step_hold low in lo+2 .. cycle-1
                        unheld = sum(1 for x in range(lo + m.LO_VISIBLE - 1, cycle) if x not in self.held)
                        allowed = unheld >= self.lead_exact[panel]
                    elif previous is None or lo > previous - 2:
                        # the engine's rule: the lead less the cycles in between with step_hold high
                        held = sum(1 for x in range(lo + 1, cycle) if x in self.held)
                        allowed = cycle - lo - held >= self.step_lead
                if allowed:
                    previous_step = cycle
                    port = self.case.port(cycle)
                    port.update(step_valid=1, row=step["row"], first=int(step["first"]), last=int(step["last"]))
                    self.log["steps"].append(cycle)
                    if step["row"] == 0:
                        group_start[(panel, step["group"] % self.groups_per_panel)] = cycle
                    if step["group"] % self.groups_per_panel == self.groups_per_panel - 1 and step["row"] == m.ROWS - 1:
                        last_step[panel] = cycle
                        self.log["last_step"][panel] = cycle
                    if step["complete"]:
                        key = (step["block"], step["segment"], step["row"])
                        self.log["completions"][key] = cycle
                        for beat in range(4 * step["row"], 4 * step["row"] + 4):
                            ready.setdefault((step["block"], step["segment"], beat), cycle)
                        early = (step["block"], step["segment"], step["row"] + 1)
                        if early in self.early_rows:
                            for beat in range(4 * early[2], 4 * early[2] + 4):
                                ready[(early[0], early[1], beat)] = cycle + 1
                    step_index += 1

            # fills
            for tap, cursor, done, gate in (("a", a_next, a_done, self.a_gate), ("b", b_next, b_done, self.b_gate)):
                panel, beat = cursor
                if panel >= len(panels):
                    continue
                if beat == 0 and panel >= 2 and last_step.get(panel - 2, cycle) >= cycle:
                    continue
                if not gate(self, cycle, panel, beat):
                    continue
                block_index, block_panel = panels[panel]
                block = self.blocks[block_index]
                port = self.case.port(cycle)
                if tap == "a":
                    port.update(a_valid=1, a_data=block.a_beat(block_panel, beat))
                else:
                    port.update(b_valid=1, b_data=block.b_beat(block_panel, beat))
                    if beat == 255:
                        b_lo[panel] = cycle
                        self.log["b_lo"][panel] = cycle
                if beat == m.PANEL_BEATS - 1:
                    done[panel] = cycle
                    cursor[0], cursor[1] = panel + 1, 0
                else:
                    cursor[1] = beat + 1

            # results
            if result_index < len(results):
                result = results[result_index]
                key = (result["block"], result["segment"], result["beat"])
                after = self.result_after.get(key)
                if after is not None:
                    after = self.log["completions"].get(after)
                    after = None if after is None else after + 3
                waiting = key in self.result_after and after is None
                if (key in ready and not waiting and cycle >= ready[key] + self.result_lag(*key)
                        and cycle >= (after or 0) and self.result_gate(cycle)):
                    port = self.case.port(cycle)
                    port.update(res_valid=1, res_words=tuple(result["words"]))
                    self.log["results"][key] = cycle
                    result_index += 1
            cycle += 1
        return cycle


def fill_phrase(engine):
    steps = engine.log["steps"]
    return steps[0], steps[-1], len(steps)


# runs

def case_workload(terms):
    case = Case("workload" if terms == 8 else "terms4/workload", terms)
    rng = random.Random(1001 + terms)
    start = case.arm_and_jobs(0, [(m.INT8, 2, 1)])
    engine = Engine(case, rng)
    engine.gemm(m.INT8, 2, 1)
    finish = engine.run(start)
    first, last, count = fill_phrase(engine)
    assert last - first + 1 == count, "workload steps are not consecutive"
    case.note(f"INT8 block 32x32, K = 256, {count} consecutive steps from cycle {first} to {last}, no holds, no errors")
    case.note("fills double-buffered at one beat a cycle, results one beat a cycle from each row's last step")
    quiet = finish + 30
    case.read(quiet, m.STEPS)
    case.read(quiet + APB_SPACING, m.STATUS)
    case.read(quiet + 2 * APB_SPACING, m.ERROR)
    case.read(quiet + 3 * APB_SPACING, m.MISMATCHES)
    case.sync(quiet + 4 * APB_SPACING)
    case.end = quiet + 4 * APB_SPACING + 10
    case.facts += [("steps", count), ("first_step", first), ("last_step", last)]
    return case


def finish(case, cycle, reads=(), drain=False):
    """Reads after the traffic has drained, then the end of the run."""
    cycle += 30
    for address in reads:
        case.read(cycle, address)
        cycle += APB_SPACING
    if drain:
        cycle = drain_log(case, cycle)
    case.sync(cycle)
    case.end = cycle + 10
    return case


def drain_log(case, cycle):
    """Empty the log and clear ERROR back to back, so that irq falls, and read STATUS."""
    for _ in range(m.LOG_DEPTH):
        case.write(cycle, m.LOG_POP, 0, synced=True)
    case.write(cycle, m.ERROR, 0x3FF, synced=True)
    case.sync(cycle + 1)
    case.read(cycle + IRQ_SETTLE + 2 * IRQ_SHORTEST, m.STATUS)
    case.note(f"{cycle}: the log is emptied and ERROR cleared; irq falls")
    return cycle + IRQ_SETTLE + 2 * IRQ_SHORTEST + APB_SPACING


def case_mxfp8(terms):
    case = Case("mxfp8" if terms == 8 else "terms4/mxfp8", terms)
    rng = random.Random(2002 + terms)
    start = case.arm_and_jobs(0, [(m.MXFP8, 1, 2)], irq=True)
    engine = Engine(case, rng)
    engine.gemm(m.MXFP8, 1, 2)
    extreme = engine.blocks[1]
    extreme.a[0] = [0x7E if k % 2 else 0xFE for k in range(m.PANEL_TERMS)]
    for k in range(m.PANEL_TERMS):
        extreme.b[k][0] = 0x7E
        extreme.b[k][1] = rng.choice([0x00, 0x80])
    extreme.a[1] = [rng.choice([0x01, 0x81, 0x07, 0x87, 0x08, 0x88]) for _ in range(m.PANEL_TERMS)]
    extreme.results = m.block_results(m.MXFP8, extreme.a, extreme.b)
    segments = m.PANEL_TERMS // m.SCALE_TERMS
    engine.inject(0, 0, 0, 0, 1)
    engine.inject(0, 1, 37, 5, -1)
    engine.inject(0, 2, 64, 0, 1 << 47)
    engine.inject(0, 3, 127, 7, 127)
    engine.inject(1, 0, 0, 0, 5)
    engine.inject(1, 0, 1, 1, 1 << 40)
    engine.inject(1, segments - 1, 100, 3, -(1 << 20))
    engine.inject(1, 2, 4, 6, 127 * 1000)
    finish_cycle = engine.run(start)
    case.note("MXFP8 GEMM of two blocks, K = 128, subnormal, zero and largest-exponent elements")
    case.note("block 1 row 0 holds the largest exponents, row 1 subnormals and the smallest normals")
    case.note("result errors: +1, -1, sign bit, -2^20, 2^40 and +5 are flagged; +127 and +127000 alias to the same residue and are not")
    first, last, count = fill_phrase(engine)
    case.facts += [("steps", count), ("first_step", first), ("last_step", last)]
    finish_cycle = void_overrun(case, rng, finish_cycle + 40)
    return finish(case, finish_cycle, (m.STEPS, m.ERROR), drain=True)


def void_overrun(case, rng, cycle):
    """Two INT8 blocks; the second is void and its completions overrun the first's sums."""
    cycle = rearm(case, cycle, [(m.INT8, 1, 2)])
    engine = Engine(case, rng)
    engine.gemm(m.INT8, 1, 2)

    def b_gate(engine, cycle, panel, beat):
        return panel != 1 or beat < 255 or 0 in engine.last_step

    engine.b_gate = b_gate
    engine.idle_hold = {1: (None, 4)}
    engine.lead_exact = {1: 31}
    for beat in range(m.RESULT_BEATS):
        engine.result_after[(0, 0, beat)] = (1, 0, m.ROWS - 1)
        if beat % 9 == 0:
            engine.inject(0, 0, beat, beat % 8, 1)
    finish_cycle = engine.run(cycle)
    log = engine.log
    case.note(f"{cycle}: INT8 GEMM of two blocks, K = 128; block 1 lacks its B lead (31 unheld cycles) and is void")
    case.note(f"block 0 results wait until block 1 row 31 has completed ({log['completions'][(1, 0, m.ROWS - 1)]}), so every void")
    case.note("completion overruns a sum in all 32 columns; the late block 0 results, some of them wrong, then meet void")
    case.note("marks and are discarded without an event, and block 1 results wait in the slots")
    return finish_cycle


def case_gemm_chain():
    case = Case("gemm_chain")
    rng = random.Random(3003)
    start = case.arm_and_jobs(0, [(m.INT8, 1, 1), (m.MXFP8, 1, 1), (m.INT8, 1, 1)], irq=True)
    engine = Engine(case, rng)
    engine.gemm(m.INT8, 1, 1)
    engine.gemm(m.MXFP8, 1, 1)
    engine.gemm(m.INT8, 1, 1)
    engine.a_gate = lambda engine, cycle, panel, beat: cycle >= start + 100
    engine.step_gate = {0: start + 100 + m.PANEL_BEATS}
    engine.inject(0, 0, 9, 2, 1)
    engine.inject(1, 0, 0, 0, 1)
    engine.inject(1, 3, 127, 7, -3)
    engine.inject(2, 0, 64, 4, 2)
    finish_cycle = engine.run(start)
    steps = engine.log["steps"]
    assert steps[-1] - steps[0] + 1 == len(steps), "gemm chain has a gap"
    case.note("GEMMs INT8, MXFP8, INT8 back to back, K = 128 each, steps without a gap")
    case.note("the third panel refills the buffers of the first from the cycle after its last step at one beat a cycle,")
    case.note(f"and its first step ({steps[2 * m.PANEL_BEATS]}) follows its beat 511 by one cycle")
    case.note("the A tap runs 100 beats behind the B tap, so B takes the MXFP8 entry while A still fills the INT8 panel")
    case.facts += [("steps", len(steps)), ("first_step", steps[0]), ("last_step", steps[-1])]
    return finish(case, finish_cycle, (m.STEPS, m.STATUS, m.ERROR), drain=True)


def case_holds():
    case = Case("holds")
    rng = random.Random(4004)
    start = case.arm_and_jobs(0, [(m.MXFP8, 1, 5)], irq=True)
    engine = Engine(case, rng)
    engine.gemm(m.MXFP8, 1, 5)
    offsets = [1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 6, 7]
    for segment, offset in enumerate(offsets):
        last_group_row0 = 128 * segment + 96
        engine.hold_before[last_group_row0 + offset] = 1
        engine.inject(segment // 4, segment % 4, 0, 0, 1)
    engine.hold_before[512] = 300
    engine.inject(0, 3, 60, 2, 1)
    engine.inject(0, 3, 100, 5, -1)
    for step, length in ((18 + 512, 2), (63 + 512, 3), (64 + 512, 1), (95 + 512, 2), (200 + 512, 40),
                         (300 + 512, 5), (1024, 17), (1024 + 31, 2), (1024 + 32, 3), (1024 + 150, 1),
                         (1024 + 151, 1), (1024 + 153, 2), (1024 + 260, 12)):
        engine.hold_before.setdefault(step, length)

    # blocks 3 and 4: every result ahead of its completion
    for segment in range(12, 20):
        last_group_row0 = 128 * segment + 96
        for row in range(m.ROWS):
            engine.hold_before[last_group_row0 + row + 1] = 3 + (row + segment) % 3
    for segment, beat, word, delta in ((0, 22, 7, 1), (1, 73, 2, -1), (2, 106, 4, 1 << 40), (3, 124, 1, 64)):
        engine.inject(3, segment, beat, word, delta)
        engine.inject(4, 3 - segment, 127 - beat, 7 - word, -delta)
    finish_cycle = engine.run(start, limit=6000)
    case.note("MXFP8 GEMM of five blocks, K = 128, with holds; results are never frozen")
    case.note("row 0 of every scale block has a wrong result at its last step (beat 0, column 0); a one-cycle hold")
    case.note("follows that step after 1..10, 6 and 7 steps, so the mismatch moves by one cycle exactly for the holds")
    case.note("seen by the step's stages 3 to 8 (holds after 1 to 6 steps) and not for later ones")
    case.note("a 300-cycle hold follows the last step of panel 0 while panel 2 refills buffer 0 at full rate")
    case.note("blocks 3 and 4: a hold of 3 to 5 cycles follows every step of each scale block's last group, so all")
    case.note("four beats of every row reach the compare stores before the row's sum; one wrong word in each scale block")
    case.note("held counts cycles after ref_cycle and before the event in which the registered hold is high")
    case.facts.append(("hold_cycles", len(engine.held)))
    finish_cycle = disarm_in_hold(case, rng, finish_cycle + 40)
    return finish(case, finish_cycle, (m.STEPS, m.ERROR), drain=True)


def disarm_in_hold(case, rng, cycle):
    """A CTRL write of 0 while a hold keeps a row 0 step in the tiles' input registers."""
    block = Block(rng, m.INT8, 1)
    cycle = rearm(case, cycle, [(m.INT8, 1, 1)])
    fill(case, cycle, "a", block, 0)
    done = fill(case, cycle, "b", block, 0)
    for index in range(36):
        step_at(case, done + index, index % m.ROWS, first=int(index == 0))

    # a hold from four cycles after group 1 row 0 keeps that step in the tiles' input registers
    hold_from = done + 36
    for held in range(hold_from, hold_from + 200):
        case.port(held)["hold"] = 1
    case.write(hold_from + 20, m.CTRL, 0)
    case.read(hold_from + 120, m.CTRL)
    case.note(f"{done}: INT8 block stepped up to group 1 row 3 and held from {hold_from} for 200 cycles; CTRL is")
    case.note(f"written 0 at {hold_from + 20}, while the tiles hold group 1 row 0, which swaps the B banks")

    engine = Engine(case, rng)
    cycle = rearm(case, hold_from + 240, [(m.INT8, 1, 1)])
    engine.gemm(m.INT8, 1, 1)
    engine.inject(0, 0, 0, 3, 1)
    engine.inject(0, 0, 45, 6, -1)
    engine.inject(0, 0, 127, 0, 1)
    finish_cycle = engine.run(cycle)
    case.note(f"{cycle}: armed again with the engine idle; the next block is checked, with three wrong results")
    return finish_cycle


def case_b_lead():
    case = Case("b_lead")
    rng = random.Random(5005)
    start = case.arm_and_jobs(0, [(m.INT8, 1, 4)], irq=True)
    engine = Engine(case, rng)
    engine.gemm(m.INT8, 1, 4)

    def b_gate(engine, cycle, panel, beat):
        if panel == 0:
            return cycle % 2 == 0
        if panel == 1 and beat >= 250:
            began = engine.group_start.get((0, engine.groups_per_panel - 1))
            return began is not None and cycle >= began + 10
        if panel == 2 and beat >= 255:
            return 1 in engine.last_step
        return True

    engine.b_gate = b_gate
    engine.idle_hold = {0: (start + 300, 4), 2: (None, 4)}
    engine.lead_exact = {0: 32, 2: 31}
    for block in range(4):
        engine.inject(block, 0, 8, 1, 1)
        engine.inject(block, 0, 127, 6, -1)
    finish_cycle = engine.run(start)
    log = engine.log
    case.note("INT8 GEMM of four blocks, K = 128")
    case.note(f"block 0: B fills at half rate; the hold is high from {start + 300} until after the fill, and the first step")
    case.note("finds exactly 32 cycles with hold_q low from 3 cycles after B beat 255 to the step, a lead of 34 unheld")
    case.note("cycles, the least that passes")
    case.note("block 1: the B fill stalls before beat 250 until the last group of block 0 has started")
    case.note("block 2: the lo half completes during a hold after block 1, and the first step finds 31 such cycles, a lead")
    case.note("of 33: B_NOT_LOADED on row 0, the block is void and its wrong results raise nothing")
    case.note("block 3 follows without a gap and is checked")
    for panel in range(4):
        case.note(f"panel {panel}: lo half done at {log['b_lo'][panel]}, last step at {log['last_step'][panel]}")
    return finish(case, finish_cycle, (m.STEPS, m.ERROR), drain=True)


def case_results():
    case = Case("results")
    rng = random.Random(6006)
    start = case.arm_and_jobs(0, [(m.INT8, 1, 4)], irq=True)
    engine = Engine(case, rng)
    engine.gemm(m.INT8, 1, 4)

    # block 0: rows of the last group four cycles apart, results at chosen lags
    for row in range(m.ROWS):
        engine.step_spacing[480 + row] = 4
    engine.step_spacing[480 + 7] = 10
    engine.early_rows.add((0, 0, 7))
    lags = {0: 0, 1: 1, 2: 2, 3: 3, 4: 0, 5: 20, 6: 1}
    engine.result_lag = lambda block, segment, beat: (lags.get(beat // 4, 0) if block == 0 and beat % 4 == 0 else 0) + (200 if block == 1 and beat >= 124 else 0)
    for row in range(8):
        engine.inject(0, 0, 4 * row, row % 8, 1 + row)
    engine.inject(0, 0, 4 * 3 + 3, 7, -5)

    # block 1: a hold after row 5 of the last group queues completion and result events
    engine.hold_before[512 + 480 + 6] = 40
    for row in range(12):
        engine.inject(1, 0, 4 * row + row % 4, (3 * row) % 8, 1)
    engine.inject(1, 0, 127, 0, 9)

    # block 2 row 31 results come after block 3 row 31 completes: overrun
    for beat in range(124, 128):
        engine.result_after[(2, 0, beat)] = (3, 0, 31)
    for beat in range(48):
        engine.inject(3, 0, beat, (5 * beat + beat // 8) % 8, 1 + beat)
    finish_cycle = engine.run(start)

    # errors in step with the wrong block 3 results fill the collector queue
    burst = engine.log["results"][(3, 0, 2)]
    for cycle in range(burst, burst + 6):
        case.port(cycle).update(step_valid=1, hold=1, row=cycle % m.ROWS)

    # the last results again, so that row 31 results meet results still waiting: overrun
    cycle = finish_cycle + 20
    for beat in range(m.RESULT_BEATS):
        port = case.port(cycle + beat)
        port.update(res_valid=1, res_words=tuple(engine.blocks[3].results[0][beat]))
    finish_cycle = cycle + m.RESULT_BEATS
    case.note("INT8 GEMM of four blocks, K = 128")
    case.note("block 0: last-group rows four cycles apart; wrong results at the row's last step, 1, 2, 3 and 20 cycles")
    case.note("after it, and row 7 three cycles before it (too early, still compared when the sum arrives)")
    case.note("block 1: a 40-cycle hold after row 5 of the last group; completion and result events of several rows queue")
    case.note("block 1 row 31 results come 200 cycles late (legal for INT8)")
    case.note("block 2 row 31 results come after block 3 row 31 completes: overrun, then the late results mismatch")
    case.note("block 3 results are sent a second time at the end: row 31 results meet waiting results, overrun")
    case.note(f"block 3 beats 0 to 47 carry one wrong word each, and step_valid with step_hold from {burst} to {burst + 5}")
    case.note("adds a STEP_IN_HOLD event a cycle, so the collector queue fills to six and turns over all its entries")
    return finish(case, finish_cycle, (m.STEPS, m.ERROR, m.MISMATCHES), drain=True)


def rearm(case, cycle, jobs):
    case.write(cycle, m.CTRL, 0, synced=True)
    case.write(cycle, m.CTRL, 1, synced=True)
    for fmt, panels, blocks in jobs:
        case.write(cycle, m.JOB, job_word(fmt, panels, blocks), synced=True)
    case.sync(cycle + 1)
    return cycle + 1


def fill(case, cycle, tap, block, panel):
    for beat in range(m.PANEL_BEATS):
        port = case.port(cycle + beat)
        if tap == "a":
            port.update(a_valid=1, a_data=block.a_beat(panel, beat))
        else:
            port.update(b_valid=1, b_data=block.b_beat(panel, beat))
    return cycle + m.PANEL_BEATS


def step_at(case, cycle, row, first=0, last=0, hold=0):
    case.port(cycle).update(step_valid=1, row=row, first=first, last=last, hold=hold)


def case_protocol():
    case = Case("protocol")
    rng = random.Random(7007)
    block = Block(rng, m.INT8, 1)

    # fill with the queue empty and a step in hold in one cycle, then a late job entry
    case.write(0, m.IRQ_EN, 1, synced=True)
    cycle = rearm(case, 0, [])
    case.port(cycle).update(a_valid=1, a_data=block.a_beat(0, 0))
    step_at(case, cycle, 0, first=1, hold=1)
    for beat in range(1, 20):
        case.port(cycle + 3 + beat).update(a_valid=1, a_data=block.a_beat(0, beat))
    case.write(cycle + 40, m.JOB, job_word(m.INT8, 1, 1))
    case.read(cycle + 140, m.STATUS)
    case.read(cycle + 240, m.ERROR)
    case.write(cycle + 340, m.ERROR, 0x3FF)
    case.note(f"{cycle}: A beat 0 with the queue empty and a step in hold: EMPTY_QUEUE and STEP_IN_HOLD share one event")
    case.note("(row 0) and the checker is disarmed; the late JOB entry waits and later beats are ignored")

    # step with nothing filled, with B beat 0 on an empty queue in the same cycle
    cycle = rearm(case, cycle + 440, [])
    step_at(case, cycle + 5, 3)
    case.port(cycle + 5).update(b_valid=1, b_data=block.b_beat(0, 0))
    case.note(f"{cycle + 5}: step of row 3 before any fill and B beat 0 on an empty queue: NOT_FILLED and EMPTY_QUEUE")
    case.note("share one event with the step's row")

    # first step in the cycle of the last beat
    cycle = rearm(case, cycle + 40, [(m.INT8, 1, 1)])
    fill(case, cycle, "a", block, 0)
    done = fill(case, cycle, "b", block, 0)
    step_at(case, done - 1, 0, first=1)
    case.note(f"{done - 1}: first step in the cycle of both panels' beat 511: NOT_FILLED row 0")

    # step_first missing on the first step
    cycle = rearm(case, done + 40, [(m.INT8, 1, 1)])
    fill(case, cycle, "a", block, 0)
    done = fill(case, cycle, "b", block, 0)
    step_at(case, done, 0, first=0)
    case.note(f"{done}: first step without step_first, one cycle after beat 511: STEP_ORDER row 0")

    # wrong row in mid-group after a step in hold, with the steps going on
    cycle = rearm(case, done + 40, [(m.INT8, 1, 1)])
    fill(case, cycle, "a", block, 0)
    done = fill(case, cycle, "b", block, 0)
    for index in range(40):
        step_at(case, done + index, index % 32, first=int(index == 0))
    step_at(case, done + 40, 8, hold=1)
    step_at(case, done + 41, 8)
    for index in range(42, 46):
        step_at(case, done + index, index - 32)
    case.note(f"{done + 40}: step_valid with step_hold: STEP_IN_HOLD, the step is ignored and follows unheld")
    case.note(f"{done + 42}: row 10 where row 9 is due: STEP_ORDER row 10; the steps of rows 11 to 13 after it")
    case.note("are ignored, because the replay stops two cycles after the failing step")

    # refill of a panel in the cycle of its last step
    cycle = rearm(case, done + 80, [(m.INT8, 2, 1), (m.INT8, 1, 1)])
    wide = Block(rng, m.INT8, 2)
    fill(case, cycle, "a", wide, 0)
    done = fill(case, cycle, "b", wide, 0)
    fill(case, done, "a", wide, 1)
    done = fill(case, done, "b", wide, 1)
    for index in range(512):
        step_at(case, done + index, index % 32, first=int(index == 0))
    last = done + 511
    case.port(last).update(a_valid=1, a_data=block.a_beat(0, 0))
    case.note(f"{last}: A beat 0 of the third panel in the cycle of panel 0's last step: REFILL_EARLY")
    case.note("ERROR bit 4 is reserved: both taps take the same entries in the same order, so a step always finds")
    case.note("A and B panels of one job; PARITY needs a corrupted SRAM bit and cannot be raised from the ports")
    return finish(case, last + 20, (m.STATUS, m.ERROR, m.STEPS, m.LOG_ROW), drain=True)


def case_resets():
    case = Case("resets")
    rng = random.Random(8008)
    engine = Engine(case, rng)
    start = case.arm_and_jobs(0, [(m.INT8, 1, 1)])
    engine.gemm(m.INT8, 1, 1)
    engine.inject(0, 0, 0, 0, 1)
    reset_at = rng.randrange(250, 500)
    engine.stop = reset_at + 40 + m.RESET_RELEASE + 1
    engine.run(start)
    for cycle in range(reset_at, reset_at + 40):
        case.port(cycle)["rst"] = True
    release = reset_at + 40 + m.RESET_RELEASE
    case.port(release).update(a_valid=1, a_data=0x0102030405060708, b_valid=1, step_valid=1, res_valid=1)
    case.read(release, m.ID)
    case.read(release + 100, m.STATUS)
    case.read(release + 200, m.STEPS)
    case.note(f"core reset alone at {reset_at} for 40 cycles during the first fills; core out of reset at {release}")
    case.note(f"{release}: a beat, a step and a result in the first cycle after release are ignored (disarmed)")

    engine = Engine(case, rng)
    case.write(release + 300, m.IRQ_EN, 1, synced=True)
    cycle = rearm(case, release + 300, [(m.INT8, 1, 2)])
    engine.gemm(m.INT8, 1, 2)
    engine.inject(0, 0, 8, 1, 1)
    engine.inject(1, 0, 8, 1, 1)
    apb_reset = cycle + rng.randrange(600, 800)
    both_reset = cycle + rng.randrange(1000, 1100)
    engine.stop = both_reset + 43 + m.RESET_RELEASE + 1
    engine.run(cycle)
    case.port(cycle + 5).update(step_valid=1, hold=1)
    case.note(f"{cycle + 5}: a step in hold sets ERROR, so irq rises until the APB reset clears IRQ_EN")
    for reset_cycle in range(apb_reset, apb_reset + 43):
        case.port(reset_cycle)["apb_rst"] = True
    case.last_free_apb = apb_reset + 33
    case.read(apb_reset + 43 + 33, m.IRQ_EN)
    case.read(apb_reset + 43 + 133, m.CTRL)
    case.note(f"APB reset alone at {apb_reset} for 43 cycles (4 apb_pclk); traffic and events go on, IRQ_EN clears, CTRL stays armed")
    for reset_cycle in range(both_reset, both_reset + 43):
        case.port(reset_cycle).update(rst=True, apb_rst=True)
    release = both_reset + 43 + m.RESET_RELEASE
    case.port(release).update(a_valid=1, b_valid=1, step_valid=1, res_valid=1)
    case.last_free_apb = release
    case.read(release + 33, m.ID)
    case.read(release + 133, m.CTRL)
    case.read(release + 233, m.IRQ_EN)
    case.note(f"both resets at {both_reset} for 43 cycles in mid-block; core out of reset at {release}")

    engine = Engine(case, rng)
    cycle = rearm(case, release + 300, [(m.INT8, 1, 1)])
    engine.gemm(m.INT8, 1, 1)
    engine.inject(0, 0, 127, 7, 1)
    finish_cycle = engine.run(cycle)
    case.note(f"{cycle}: armed again, one clean block with one wrong result")
    return finish(case, finish_cycle, (m.STEPS, m.ERROR))


def case_apb():
    case = Case("apb")
    rng = random.Random(9009)
    case.read(0, m.ID, synced=True)
    case.read(0, m.CTRL, synced=True)
    case.write(0, m.IRQ_EN, 1, synced=True)
    case.read(0, m.IRQ_EN, synced=True)
    case.read(0, 0x02C, synced=True)
    case.read(0, 0x030, synced=True)
    case.write(0, 0xFFC, 0x12345678, synced=True)
    case.read(0, 0x040 | m.CTRL, synced=True)
    case.note("ID, CTRL and IRQ_EN, then unmapped reads and writes (0x02C and above, bits 11:6 set) end with pslverr")
    for address in (m.ID, m.STATUS, m.STEPS, m.MISMATCHES, m.LOG_ROW, m.LOG_COLS):
        case.write(0, address, 0xFFFFFFFF, synced=True)
    case.read(0, m.ID, synced=True)
    case.read(0, m.STATUS, synced=True)
    case.read(0, m.JOB, synced=True)
    case.read(0, m.LOG_POP, synced=True)
    case.note("writes to the read-only registers are ignored and reads of JOB and LOG_POP return 0, without pslverr")
    case.write(0, m.JOB, job_word(m.INT8, 0, 1), synced=True)
    case.write(0, m.JOB, job_word(m.MXFP8, 1, 0), synced=True)
    case.read(0, m.STATUS, synced=True)
    case.note("JOB writes with panels 0 and with blocks 0 end with pslverr and push nothing")
    case.sync(1)

    # full queue
    cycle = rearm(case, 10, [(m.INT8, 1, 1)] * 2 + [(m.MXFP8, 1, 1)] * 2)
    case.write(cycle, m.JOB, job_word(m.INT8, 1, 1))
    case.read(cycle + 100, m.STATUS)
    case.note(f"{cycle}: fifth JOB entry with the queue full: pslverr, no push")

    # a JOB write racing the take of an entry, then a second take
    cycle = rearm(case, cycle + 200, [(m.INT8, 1, 1), (m.INT8, 1, 1)])
    engine = Engine(case, rng)
    engine.gemm(m.INT8, 1, 2)
    for block in range(2):
        engine.inject(block, 0, 4 * block, 0, 1)
        engine.inject(block, 0, 4 * block + 1, 0, 1)
    case.write(cycle + 512 - 30, m.JOB, job_word(m.INT8, 1, 1))
    case.read(cycle + 512 + 120, m.STATUS)
    case.note(f"{cycle + 482}: JOB write while both taps take the second entry at {cycle + 512}: both happen, one entry stays")

    # pop the log while events are pushed
    engine.stop = None
    finish_cycle = engine.run(cycle)
    case.last_free_apb = 0
    case.write(engine.log["completions"][(1, 0, 1)] - 20, m.LOG_POP, 0)
    case.read(finish_cycle + 40, m.STATUS)
    case.read(finish_cycle + 140, m.LOG_ROW)
    case.read(finish_cycle + 240, m.LOG_COLS)
    case.write(finish_cycle + 340, m.LOG_POP, 0)
    case.read(finish_cycle + 440, m.LOG_ROW)
    case.note("a LOG_POP lands while the last block's events are pushed: both happen")

    # ERROR write-one-to-clear while the same error keeps coming
    cycle = finish_cycle + 560
    for index in range(120):
        step_at(case, cycle + index, 0, hold=1)
    case.write(cycle + 20, m.ERROR, 1 << m.STEP_IN_HOLD)
    case.read(cycle + 150, m.ERROR)
    case.write(cycle + 250, m.ERROR, 0x3FF)
    case.read(cycle + 350, m.ERROR)
    case.note(f"{cycle}: 120 cycles of step_valid with step_hold; a W1C of STEP_IN_HOLD lands among them and the bit stays set")

    # accesses during a core reset
    cycle += 460
    for reset_cycle in range(cycle, cycle + 300):
        case.port(reset_cycle)["rst"] = True
    case.read(cycle + 60, m.CTRL, mask=0)
    case.write(cycle + 160, m.JOB, job_word(m.INT8, 1, 1))
    case.read(cycle + 260, m.ID)
    case.read(cycle + 400, m.STATUS)
    case.note(f"{cycle}: core reset for 300 cycles; core registers end with pslverr, ID still answers")
    return finish(case, cycle + 470, (m.ERROR,))

# Shortest legal resets: 40 clk cycles for the core, and 4 apb_pclk cycles (40 ns) for the APB side,
# which are 43 whole clk cycles of 0.943 ns. The offsets of the pin's fall from the start of an
# access cover its setup, its wait for the core, its response and the drop of the acknowledge.
CORE_RESET_CYCLES = 40
APB_RESET_CYCLES = 43
SWEEP_OFFSETS = range(0, 120, 4)
JOB_OFFSETS = range(0, 64, 4)


def cut_access(case, cycle, index):
    """An access to a core register whose outcome a reset leaves free, and which changes nothing."""
    if index % 2:
        case.write(cycle, m.STATUS, 0xFFFFFFFF, slverr=FREE)
    else:
        case.read(cycle, m.CTRL, mask=0, slverr=FREE)


def reset_pins(case, cycle, length, core, apb):
    for reset_cycle in range(cycle, cycle + length):
        port = case.port(reset_cycle)
        port["rst"] = port["rst"] or core
        port["apb_rst"] = port["apb_rst"] or apb
    return cycle + length


def case_reset_sweep():
    case = Case("reset_sweep")
    rng = random.Random(10010)

    # APB resets alone, while the checker runs a GEMM
    blocks = 15
    start = case.arm_and_jobs(0, [(m.INT8, 1, blocks)])
    engine = Engine(case, rng)
    engine.gemm(m.INT8, 1, blocks)
    for block in range(blocks):
        engine.inject(block, 0, 5 * block + 2, block % 8, 1 + block)
    finish_cycle = engine.run(start, limit=10000)
    cycle = start + 60
    for index, offset in enumerate(SWEEP_OFFSETS):
        cut_access(case, cycle, index)
        release = reset_pins(case, cycle + offset, APB_RESET_CYCLES, core=False, apb=True)
        case.last_free_apb = release
        if index % 2:
            case.write(release, m.ERROR, 0, start="apb")
        else:
            case.read(release, m.CTRL, start="apb")
        cycle = release + 150
    assert cycle < finish_cycle, "the APB resets outlast the traffic"
    case.note(f"{start}: INT8 GEMM of {blocks} blocks with one wrong result each; from {start + 60} on, {len(SWEEP_OFFSETS)} APB resets of")
    case.note(f"{APB_RESET_CYCLES} cycles fall {SWEEP_OFFSETS.start} to {SWEEP_OFFSETS[-1]} cycles after a core register access is due, whose")
    case.note("pslverr is free; an access in the first cycle in which the APB side runs is served, and every event is checked")

    # A JOB write that an APB reset cuts pushes at most one entry into the emptied queue, so bit 3
    # of STATUS, which is set from two entries on, must read 0 after the release.
    cycle = finish_cycle + 60
    first = cycle
    for offset in JOB_OFFSETS:
        access = rearm(case, cycle, [])
        case.write(access, m.JOB, job_word(m.INT8, 1, 1), slverr=FREE)
        release = reset_pins(case, access + offset, APB_RESET_CYCLES, core=False, apb=True)
        case.last_free_apb = release
        case.read(release, m.STATUS, mask=0x8, start="apb")
        case.read(release + 150, m.STATUS, mask=0x8)
        cycle = release + 250
    case.note(f"{first}: {len(JOB_OFFSETS)} JOB writes into an empty queue, each cut by an APB reset {JOB_OFFSETS.start} to {JOB_OFFSETS[-1]} cycles")
    case.note("after it is due; the write may or may not push, and never pushes twice")

    # core resets and both resets, each from fills and results of a freshly armed checker
    block = Block(rng, m.INT8, 1)
    for kind in ("core", "both"):
        first = cycle
        for index, offset in enumerate(SWEEP_OFFSETS):
            start = rearm(case, cycle, [(m.INT8, 1, 1)])
            access = start + 20
            cut_access(case, access, index)
            length = CORE_RESET_CYCLES if kind == "core" else APB_RESET_CYCLES
            release = reset_pins(case, access + offset, length, core=True, apb=kind == "both")
            running = release + m.RESET_RELEASE
            for traffic in range(start, running + 1):
                beat = traffic - start
                port = case.port(traffic)
                port.update(a_valid=1, a_data=block.a_beat(0, beat), b_valid=1, b_data=block.b_beat(0, beat))
                if beat % 2 == 0:
                    port.update(res_valid=1, res_words=tuple(block.results[0][beat // 2]))
            case.port(running).update(step_valid=1, row=0, first=1, res_valid=1)
            case.last_free_apb = release
            case.read(release, m.CTRL, expect=0, slverr=FREE, start="core" if kind == "core" else "apb")
            cycle = running + 130
        length = CORE_RESET_CYCLES if kind == "core" else APB_RESET_CYCLES
        pins = "rst_n" if kind == "core" else "rst_n and apb_presetn"
        case.note(f"{first}: armed again before each of {len(SWEEP_OFFSETS)} resets of {pins} for {length} cycles, which fall at the")
        case.note("same offsets from an access while both taps fill and results arrive; a beat, a step and a result in the")
        case.note("first cycle in which the core runs are ignored, and CTRL reads 0 in the first APB cycle after the release")
    case.facts.append(("reset_kinds", "apb,core,both"))
    return finish(case, cycle, (m.STATUS, m.ERROR, m.STEPS))


CASES = {
    "workload": lambda: case_workload(8),
    "mxfp8": lambda: case_mxfp8(8),
    "gemm_chain": case_gemm_chain,
    "holds": case_holds,
    "b_lead": case_b_lead,
    "results": case_results,
    "resets": case_resets,
    "apb": case_apb,
    "protocol": case_protocol,
    "reset_sweep": case_reset_sweep,
    "terms4/workload": lambda: case_workload(4),
    "terms4/mxfp8": lambda: case_mxfp8(4),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    names = args.runs or list(CASES)
    for name in names:
        case = CASES[name]().build()
        folder = case.write_files(args.out)
        print(f"{case.name}: {case.end} stim cycles, {len(case.events)} events -> {folder}")


if __name__ == "__main__":
    main()

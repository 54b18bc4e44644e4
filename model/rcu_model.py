"""Bit-exact and cycle-level reference model of the GONDOMAR-RCU residue checker."""

MODULUS = 127
RESULT_BITS = 48
RESULT_MASK = (1 << RESULT_BITS) - 1
ROWS = 32
COLUMNS = 32
PANEL_TERMS = 128
PANEL_BEATS = 512
SCALE_TERMS = 32
RESULT_BEATS = 128
QUEUE_DEPTH = 4
COLLECTOR_DEPTH = 8
LOG_DEPTH = 16

INT8 = 0
MXFP8 = 1

# error causes, in register bit order
EMPTY_QUEUE = 0
REFILL_EARLY = 1
STEP_ORDER = 2
NOT_FILLED = 3
STEP_IN_HOLD = 5
B_NOT_LOADED = 6
OVERRUN = 7
PARITY = 8
LOG_OVERFLOW = 9
DISARMING = {EMPTY_QUEUE, REFILL_EARLY, STEP_ORDER, NOT_FILLED}
STEP_ROW_CAUSES = {STEP_ORDER, NOT_FILLED, B_NOT_LOADED}

# register addresses
ID = 0x000
CTRL = 0x004
STATUS = 0x008
ERROR = 0x00C
JOB = 0x010
STEPS = 0x014
MISMATCHES = 0x018
LOG_ROW = 0x01C
LOG_COLS = 0x020
LOG_POP = 0x024
IRQ_EN = 0x028
CORE_REGISTERS = {CTRL, STATUS, ERROR, JOB, STEPS, MISMATCHES, LOG_ROW, LOG_COLS, LOG_POP}
READ_ONLY = {ID, STATUS, STEPS, MISMATCHES, LOG_ROW, LOG_COLS}
ID_VALUE = 0x52435500

# pipeline depths in cycles after the port cycle
RESET_RELEASE = 3
FULL_VISIBLE = 2
LO_VISIBLE = 3
STEP_STAGES = 6
RESULT_COMPARE = 5

# a disarming error found in cycle c stops the replay from c+1, clears the armed state from c+2
# and holds the tiles' compare stores clear from c+3
ERROR_STOP = 1
ERROR_UNARM = 2
ERROR_TILES_CLEAR = 3


# residue arithmetic

def residue_value(code):
    """Integer value 0..126 of a 7-bit one's complement residue."""
    code &= 0x7F
    return 0 if code == 0x7F else code


def rotate7(value, amount):
    amount %= 7
    value &= 0x7F
    return ((value << amount) | (value >> (7 - amount))) & 0x7F


def negate7(code):
    return code ^ 0x7F


def parity_byte(code):
    return ((bin(code & 0x7F).count("1") & 1) << 7) | (code & 0x7F)


def eac_add(x, y):
    total = x + y
    return (total & 0x7F) + (total >> 7)


# element folds

def int8_value(code):
    return code - 256 if code & 0x80 else code


def fold_int8(code):
    return int8_value(code) % MODULUS


def e4m3_fields(code):
    return (code >> 7) & 1, (code >> 3) & 0xF, code & 0x7


def e4m3_units(code):
    """Signed significand times 2^(exponent - 1): the value in units of 2^-9."""
    sign, exponent, mantissa = e4m3_fields(code)
    significand = mantissa if exponent == 0 else 8 + mantissa
    units = significand << (max(exponent, 1) - 1)
    return -units if sign else units


def fold_e4m3(code):
    sign, exponent, mantissa = e4m3_fields(code)
    significand = mantissa if exponent == 0 else 8 + mantissa
    residue = rotate7(significand, max(exponent, 1) - 1)
    return negate7(residue) if sign else residue


def fold_element(code, fmt):
    return fold_int8(code) if fmt == INT8 else fold_e4m3(code)


def element_weight(code, fmt):
    return int8_value(code) if fmt == INT8 else e4m3_units(code)


def is_nan_e4m3(code):
    return code & 0x7F == 0x7F


# result word fold

def to_word(value):
    return value & RESULT_MASK


def word_signed(word):
    word &= RESULT_MASK
    return word - (1 << RESULT_BITS) if word >> (RESULT_BITS - 1) else word


def fold_word(word):
    """Seven 7-bit chunks summed with end-around carry, less 64 for the sign bit."""
    word &= RESULT_MASK
    total = 0
    for chunk in range(7):
        total = eac_add(total, (word >> (7 * chunk)) & 0x7F)
    if word >> (RESULT_BITS - 1):
        total = eac_add(total, negate7(64))
    return total


def residues_equal(x, y):
    return residue_value(x) == residue_value(y)


# exact GEMM results

def exact_int8(a_row, b_column):
    return sum(int8_value(a) * int8_value(b) for a, b in zip(a_row, b_column))


def exact_mxfp8(a_row, b_column):
    return sum(e4m3_units(a) * e4m3_units(b) for a, b in zip(a_row, b_column))


def block_results(fmt, a_matrix, b_matrix):
    """Result words of one block: segment -> beat -> eight 48-bit words."""
    depth = len(a_matrix[0])
    span = depth if fmt == INT8 else SCALE_TERMS
    segments = []
    for start in range(0, depth, span):
        beats = []
        for beat in range(RESULT_BEATS):
            row = beat // 4
            words = []
            for word in range(8):
                column = 8 * (beat % 4) + word
                a_part = a_matrix[row][start:start + span]
                b_part = [b_matrix[k][column] for k in range(start, start + span)]
                exact = exact_int8(a_part, b_part) if fmt == INT8 else exact_mxfp8(a_part, b_part)
                words.append(to_word(exact))
            beats.append(words)
        segments.append(beats)
    return segments


# cycle model

class Buffer:
    def __init__(self):
        self.free()
        self.data = {}

    def free(self):
        self.state = "FREE"
        self.tag = None
        self.lo_from = None
        self.full_from = None


class Tap:
    def __init__(self):
        self.job = None
        self.panels_left = 0
        self.panel_in_job = 0
        self.beat = 0
        self.select = 0
        self.pointer = 0


class Event:
    def __init__(self, row, mismatch=0, overrun=0, error=False, ref=-1):
        self.row = row
        self.mismatch = mismatch
        self.overrun = overrun
        self.error = error or overrun != 0
        self.ref = ref

    @property
    def columns(self):
        return self.mismatch | self.overrun


class Checker:
    """Cycle model of the checker as seen at its ports, one call of cycle() per clk cycle."""

    def __init__(self, terms=8):
        assert terms in (4, 8)
        self.terms = terms
        self.groups_per_panel = PANEL_TERMS // terms
        self.irq_enable = 0
        self.hold_history = {}
        self.irq_history = {}
        self.port_events = []
        self.rst_low = {}
        self.ambiguous = []
        self.in_reset = False
        self.port_q = None
        self.reset_core()

    # state

    def reset_core(self):
        self.armed = False
        self.replaying = False
        self.queue = []
        self.queue_base = 0
        self.error_bits = 0
        self.steps = 0
        self.mismatches = 0
        self.log = []
        self.collector = []
        self.mis_next = None
        self.produced = {}
        self.stop_at = None
        self.unarm_at = None
        self.tiles_clear_at = None
        self.clear_replay()
        self.clear_tiles()

    def clear_replay(self):
        self.buffers = {name: Buffer() for name in ("A0", "A1", "B0", "B1")}
        self.taps = {"A": Tap(), "B": Tap()}
        self.pointer = 0
        self.panel = 0
        self.group = 0
        self.row = 0
        self.void = False
        self.row0_issued = {}
        self.preload_target = (0, 0)
        self.preload_active = False
        self.preload_columns = 0
        self.preload_done = {}
        self.accumulators = [[0] * COLUMNS for _ in range(ROWS)]
        self.result_count = 0

    def clear_tiles(self):
        self.tokens = []
        self.result_pending = {}
        self.slots = {}
        self.tiles_clear = True

    def arm(self):
        if self.armed:
            return
        self.clear_replay()
        self.clear_tiles()
        self.tiles_clear = False
        self.queue = []
        self.queue_base = 0
        self.steps = 0
        self.mismatches = 0
        self.armed = True
        self.replaying = True
        self.stop_at = self.unarm_at = self.tiles_clear_at = None

    def disarm(self):
        """CTRL written 0: the replay stops at once and the compare stores clear a cycle later."""
        if not self.armed:
            return
        if self.tokens or self.result_pending:
            self.ambiguous.append(("disarm with work in flight", self.cycle_now))
        self.armed = False
        self.stop_replay()
        self.tiles_clear_at = self.cycle_now + 1
        self.stop_at = self.unarm_at = None

    def stop_replay(self):
        self.replaying = False
        self.clear_replay()

    # register access

    def queue_used(self):
        return len(self.queue)

    def status(self):
        return int(self.armed) | (self.queue_used() << 1) | (min(len(self.log), 31) << 4)

    def register_read(self, address):
        address &= 0xFFC
        if address == ID:
            return ID_VALUE | self.terms, 0
        if address == IRQ_EN:
            return self.irq_enable, 0
        if address not in CORE_REGISTERS:
            return 0, 1
        if self.in_reset:
            return 0, 1
        if address == CTRL:
            return int(self.armed), 0
        if address == STATUS:
            return self.status(), 0
        if address == ERROR:
            return self.error_bits, 0
        if address == STEPS:
            return min(self.steps, 0xFFFFFFFF), 0
        if address == MISMATCHES:
            return min(self.mismatches, 0xFFFFFFFF), 0
        if address == LOG_ROW:
            if not self.log:
                return 0, 0
            event = self.log[0]
            return (1 << 31) | (int(event.error) << 8) | event.row, 0
        if address == LOG_COLS:
            return (self.log[0].columns if self.log else 0), 0
        return 0, 0

    def register_write(self, address, data):
        address &= 0xFFC
        if address == IRQ_EN:
            self.irq_enable = data & 1
            return 0
        if address == ID:
            return 0
        if address not in CORE_REGISTERS:
            return 1
        if self.in_reset:
            return 1
        if address in READ_ONLY:
            return 0
        if address == CTRL:
            if data & 1:
                self.arm()
            elif self.armed:
                self.disarm()
            return 0
        if address == ERROR:
            self.error_bits &= ~data
            return 0
        if address == JOB:
            panels = (data >> 8) & 0xFF
            blocks = (data >> 16) & 0xFFFF
            if len(self.queue) >= QUEUE_DEPTH or panels == 0 or blocks == 0:
                return 1
            self.queue.append({"format": data & 1, "panels": panels, "blocks": blocks, "taken": set()})
            return 0
        if address == LOG_POP:
            if self.log:
                self.log.pop(0)
            return 0
        return 1

    def apb_reset(self):
        self.irq_enable = 0

    def irq(self):
        return bool(self.irq_enable and (self.log or self.error_bits))

    # helpers

    def produce(self, cycle, item):
        self.produced.setdefault(cycle, []).append(item)

    def raise_error(self, cycle, cause, row=0):
        self.produce(cycle, ("error", cause, row))
        if cause in DISARMING and self.stop_at is None:
            self.stop_at = cycle + ERROR_STOP
            self.unarm_at = cycle + ERROR_UNARM
            self.tiles_clear_at = cycle + ERROR_TILES_CLEAR

    def hold_q(self, cycle):
        return self.hold_history.get(cycle, 0)

    # fill side

    def take_job(self, tap_name):
        tap = self.taps[tap_name]
        index = tap.pointer - self.queue_base
        if index >= len(self.queue):
            return False
        entry = self.queue[index]
        entry["taken"].add(tap_name)
        tap.pointer += 1
        tap.job = entry
        tap.panels_left = max(entry["panels"], 1) * max(entry["blocks"], 1)
        tap.panel_in_job = 0
        while self.queue and self.queue[0]["taken"] == {"A", "B"}:
            self.queue.pop(0)
            self.queue_base += 1
        return True

    def tap_beat(self, cycle, tap_name, data):
        tap = self.taps[tap_name]
        if tap.beat == 0:
            # both causes are raised when both hold, and the beat is then ignored
            buffer = self.buffers[tap_name + str(tap.select)]
            no_job = tap.panels_left == 0 and tap.pointer - self.queue_base >= len(self.queue)
            if no_job:
                self.raise_error(cycle, EMPTY_QUEUE)
            if buffer.state != "FREE":
                self.raise_error(cycle, REFILL_EARLY)
            if no_job or buffer.state != "FREE":
                return
            if tap.panels_left == 0:
                self.take_job(tap_name)
            panels = max(tap.job["panels"], 1)
            buffer.state = "FILLING"
            buffer.tag = (tap.job["format"], tap.panel_in_job % panels == 0,
                          tap.panel_in_job % panels == panels - 1)
            buffer.data = {}
        buffer = self.buffers[tap_name + str(tap.select)]
        fmt = buffer.tag[0]
        codes = [(data >> (8 * k)) & 0xFF for k in range(8)]
        residues = [fold_element(code, fmt) for code in codes]
        if tap_name == "A":
            row, word = divmod(tap.beat, 16)
            for k in range(8):
                buffer.data[(row, 8 * word + k)] = residues[k]
        else:
            word, column = divmod(tap.beat, 32)
            for k in range(8):
                buffer.data[(8 * word + k, column)] = residues[k]
        # cycle is the port cycle + 1; the write lands at the end of port cycle + 2, and a step
        # also counts the write of beat 511 that is still in flight
        if tap_name == "B" and tap.beat == 255:
            buffer.lo_from = cycle + LO_VISIBLE - 1
        if tap.beat == PANEL_BEATS - 1:
            buffer.state = "FULL"
            buffer.full_from = cycle + FULL_VISIBLE - 1
            tap.select ^= 1
            tap.beat = 0
            tap.panels_left -= 1
            tap.panel_in_job += 1
        else:
            tap.beat += 1

    # step side

    def step(self, cycle, port):
        row_in = port["row"]
        a_buffer = self.buffers["A" + str(self.pointer)]
        b_buffer = self.buffers["B" + str(self.pointer)]
        filled = all(b.full_from is not None and b.full_from <= cycle for b in (a_buffer, b_buffer))
        if not filled:
            self.raise_error(cycle, NOT_FILLED, row_in)
            return
        fmt, first_panel, last_panel = a_buffer.tag
        last_group = self.groups_per_panel - 1
        expect_first = self.group == 0 and self.row == 0 and first_panel
        expect_last = self.group == last_group and self.row == ROWS - 1 and last_panel
        if row_in != self.row or port["first"] != expect_first or port["last"] != expect_last:
            self.raise_error(cycle, STEP_ORDER, row_in)
            return
        if expect_first:
            self.void = False
        done = self.preload_done.get((self.panel, self.group))
        if done is None or done >= cycle:
            # raised once a block, by the group that makes it void
            if not self.void:
                self.raise_error(cycle, B_NOT_LOADED, self.row)
            self.void = True
            # drop the late group so that the next group's preload starts now and is in time
            if self.preload_target == (self.panel, self.group):
                self.preload_done[self.preload_target] = cycle
                self.preload_active = False
                self.preload_target = self.next_group(self.preload_target)
        if self.row == 0:
            self.row0_issued[(self.panel, self.group)] = cycle

        if fmt == INT8:
            clear = self.group == 0 and first_panel
            complete = self.group == last_group and last_panel
        else:
            clear = (self.group * self.terms) % SCALE_TERMS == 0
            complete = ((self.group + 1) * self.terms) % SCALE_TERMS == 0
        first_term = self.group * self.terms
        accumulators = self.accumulators[self.row]
        for column in range(COLUMNS):
            total = 0 if clear else accumulators[column]
            for k in range(first_term, first_term + self.terms):
                a_residue = residue_value(a_buffer.data.get((self.row, k), 0))
                total += a_residue * residue_value(b_buffer.data.get((k, column), 0))
            accumulators[column] = total % MODULUS
        if complete:
            self.tokens.append({"port": cycle - 1, "left": STEP_STAGES, "row": self.row,
                                "void": self.void, "values": list(accumulators)})
        if not self.void:
            self.steps += 1

        self.row += 1
        if self.row == ROWS:
            self.row = 0
            self.group += 1
            if self.group == self.groups_per_panel:
                self.group = 0
                a_buffer.free()
                b_buffer.free()
                self.pointer ^= 1
                self.panel += 1

    def preload(self, cycle):
        if not self.preload_active:
            panel, group = self.preload_target
            if group > 0:
                ready = (panel, group - 1) in self.row0_issued
            else:
                lo_from = self.buffers["B" + str(panel % 2)].lo_from
                ready = lo_from is not None and lo_from <= cycle
                ready = ready and (panel == 0 or (panel - 1, self.groups_per_panel - 1) in self.row0_issued)
            if ready:
                self.preload_active = True
                self.preload_columns = 0
        if self.preload_active:
            self.preload_columns += 1
            if self.preload_columns == COLUMNS:
                self.preload_done[self.preload_target] = cycle
                self.preload_active = False
                self.preload_target = self.next_group(self.preload_target)

    def next_group(self, target):
        panel, group = target
        group += 1
        if group == self.groups_per_panel:
            return panel + 1, 0
        return panel, group

    # compare store

    def compare(self, cycle, token, results):
        completion_side = [0, 0, -1]
        result_side = [None, 0, 0, -1]
        references = []

        if token is not None:
            row = token["row"]
            for column in range(COLUMNS):
                key = (row, column)
                slot = self.slots.get(key)
                value = token["values"][column]
                if slot is None:
                    self.slots[key] = ("VOID",) if token["void"] else ("SUM", value, token["port"])
                elif slot[0] == "RESULT":
                    del self.slots[key]
                    if not token["void"] and value != residue_value(slot[1]):
                        completion_side[0] |= 1 << column
                        references.append((0, column, max(token["port"], slot[2])))
                else:
                    completion_side[1] |= 1 << column
                    self.slots[key] = ("VOID",) if token["void"] else ("SUM", value, token["port"])
        if results is not None:
            row, columns = results
            result_side[0] = row
            for column, residue, port in columns:
                key = (row, column)
                slot = self.slots.get(key)
                if slot is None:
                    self.slots[key] = ("RESULT", residue, port)
                elif slot[0] == "SUM":
                    del self.slots[key]
                    if slot[1] != residue_value(residue):
                        result_side[1] |= 1 << column
                        references.append((1, column, max(slot[2], port)))
                elif slot[0] == "VOID":
                    del self.slots[key]
                else:
                    result_side[2] |= 1 << column
                    self.slots[key] = ("RESULT", residue, port)

        events = []
        completion_event = None
        if token is not None and (completion_side[0] or completion_side[1]):
            completion_event = Event(token["row"], completion_side[0], completion_side[1])
            completion_event.refs = [r for s, c, r in references if s == 0]
        result_event = None
        if results is not None and (result_side[1] or result_side[2]):
            result_event = Event(result_side[0], result_side[1], result_side[2])
            result_event.refs = [r for s, c, r in references if s == 1]
        if completion_event and result_event and completion_event.row == result_event.row:
            completion_event.mismatch |= result_event.mismatch
            completion_event.overrun |= result_event.overrun
            completion_event.error = completion_event.overrun != 0
            completion_event.refs += result_event.refs
            result_event = None
        for event in (completion_event, result_event):
            if event is not None:
                if event.error or not event.refs:
                    event.ref = -1
                else:
                    event.ref = min(event.refs)
                events.append(event)
        for event in events:
            self.produce(cycle, ("event", event))

    # one clk cycle

    def cycle(self, cycle, port):
        """Advance one cycle. port: dict of the values driven in this cycle. Returns the
        mismatch port event seen in this cycle or None."""
        self.cycle_now = cycle
        self.hold_history[cycle] = self.port_q["hold"] if self.port_q else 0
        self.irq_history[cycle] = int(self.irq())
        self.rst_low[cycle] = port.get("rst", False)
        core_reset = self.rst_low.get(cycle - RESET_RELEASE, False)
        self.in_reset = core_reset or self.rst_low.get(cycle - 1, False) or port.get("rst", False)
        output = self.mis_next
        if output is not None:
            self.port_events.append((cycle, output))

        # disarming after an error, in three steps
        if self.stop_at == cycle:
            self.stop_replay()
        if self.unarm_at == cycle:
            self.armed = False
        if self.tiles_clear_at == cycle:
            self.tiles_clear = True
        if self.tiles_clear:
            self.clear_tiles()

        held = self.hold_q(cycle)
        previous = self.port_q

        # fill side and result port, one cycle behind their ports
        if previous is not None and self.replaying:
            if previous["a_valid"]:
                self.tap_beat(cycle, "A", previous["a_data"])
            if previous["b_valid"]:
                self.tap_beat(cycle, "B", previous["b_data"])
        if previous is not None and self.armed:
            if previous["res_valid"]:
                beat = self.result_count
                self.result_count = (beat + 1) % RESULT_BEATS
                row = beat // 4
                columns = []
                for word in range(8):
                    residue = fold_word(previous["res_words"][word])
                    columns.append((8 * (beat % 4) + word, residue, cycle - 1))
                self.result_pending[cycle + RESULT_COMPARE - 1] = (row, columns)

        # step pipeline into the compare store
        arriving = None
        if not held:
            for token in self.tokens:
                token["left"] -= 1
            if self.tokens and self.tokens[0]["left"] == 0:
                arriving = self.tokens.pop(0)

        # step side
        if previous is not None and self.replaying:
            if previous["step_valid"] and previous["hold"]:
                self.raise_error(cycle, STEP_IN_HOLD)
            elif previous["step_valid"] and not held:
                self.step(cycle, previous)
        if self.replaying and not held:
            self.preload(cycle)
        results = self.result_pending.pop(cycle, None)
        if arriving is not None or results is not None:
            self.compare(cycle, arriving, results)

        # collector and mismatch port
        self.mis_next = self.collector.pop(0) if self.collector else None
        if self.mis_next is not None:
            if not self.mis_next.error:
                self.mismatches += 1
            if len(self.log) < LOG_DEPTH:
                self.log.append(self.mis_next)
            else:
                self.error_bits |= 1 << LOG_OVERFLOW
        # tile events first, completion side ahead of result side, then one event for all causes
        items = self.produced.pop(cycle - 1, [])
        events = [item[1] for item in items if item[0] == "event"]
        causes = [item for item in items if item[0] == "error"]
        for event in events:
            if event.overrun:
                self.error_bits |= 1 << OVERRUN
        if causes:
            row = 0
            for _, cause, cause_row in causes:
                self.error_bits |= 1 << cause
                if cause in STEP_ROW_CAUSES:
                    row = cause_row
            events.append(Event(row, error=True))
        for event in events:
            if len(self.collector) < COLLECTOR_DEPTH:
                self.collector.append(event)
            else:
                self.error_bits |= 1 << LOG_OVERFLOW

        # registers at the end of the cycle
        self.port_q = port
        if core_reset:
            self.reset_core()
            self.port_q = None
        return output

    def held_between(self, start, end):
        return sum(1 for x in range(start + 1, end) if self.hold_q(x))


IDLE = {"a_valid": 0, "a_data": 0, "b_valid": 0, "b_data": 0, "step_valid": 0, "row": 0, "first": 0,
        "last": 0, "hold": 0, "res_valid": 0, "res_words": (0,) * 8, "rst": False, "apb_rst": False}


def run(checker, ports, operations, end):
    """Replay a port schedule. ports: cycle -> port dict; operations: (cycle, function of the
    checker) applied in list order before their cycle. Returns [(cycle, Event)]."""
    pending = sorted(enumerate(operations), key=lambda item: (item[1][0], item[0]))
    index = 0
    for cycle in range(end):
        while index < len(pending) and pending[index][1][0] <= cycle:
            checker.cycle_now = cycle
            pending[index][1][1](checker)
            index += 1
        port = ports.get(cycle, IDLE)
        if port.get("apb_rst"):
            checker.apb_reset()
        checker.cycle(cycle, port)
    return checker.port_events

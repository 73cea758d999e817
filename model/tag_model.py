# Tag arithmetic reference model

TAG_MASK = (1 << 56) - 1
HEAP_MASK = (1 << 32) - 1
SESSIONS = 1024
MACROS = 4
MAX_LENGTH = 4095
MAX_WEIGHT = 255

# Faults that the check injects to show that it fails on a bad model
FAULTS = ("bypass-one", "weight-late", "narrow", "last-pop", "sweep-no-drop")


def signed32(value):
    value &= HEAP_MASK
    if value & (1 << 31):
        return value - (1 << 32)
    return value


def earlier(a, b):
    return signed32(a - b) < 0


def heap_tag(finish):
    return finish & HEAP_MASK


def increment(length, weight):
    return max(length, 1) * weight


def macro(session):
    return session & (MACROS - 1)


def start_tag(finish, v, faults=()):
    # A 32-bit table compares F and V by the wrapped difference only
    if "narrow" in faults:
        finish &= HEAP_MASK
        v &= HEAP_MASK
        if earlier(finish, v):
            return v
        return finish
    return max(finish, v)


def finish_tag(finish, v, length, weight, faults=()):
    tag = start_tag(finish, v, faults) + increment(length, weight)
    if "narrow" in faults:
        return tag & HEAP_MASK
    return tag & TAG_MASK


class VirtualTime:
    """V of the egress, 56 bits, extended from each popped 32-bit tag"""

    def __init__(self, rule="forward", faults=()):
        self.rule = rule
        if "last-pop" in faults:
            self.rule = "last-pop"
        self.value = 0

    def pop(self, tag):
        step = signed32(tag - self.value)
        if self.rule == "forward" and step <= 0:
            return self.value
        self.value = (self.value + step) & TAG_MASK
        return self.value


class SessionTable:
    """One operation at a time, each seeing every result before it"""

    def __init__(self, faults=()):
        self.faults = faults
        self.finish = [0] * SESSIONS
        self.weight = [1] * SESSIONS

    def message(self, session, length, v):
        tag = finish_tag(self.finish[session], v, length, self.weight[session], self.faults)
        self.finish[session] = tag
        return tag

    def write_weight(self, session, weight):
        assert 1 <= weight <= MAX_WEIGHT
        self.weight[session] = weight

    def read_weight(self, session):
        return self.weight[session]

    def apply(self, operation, v):
        kind, session, value = operation
        if kind == "message":
            return self.message(session, value, v)
        if kind == "write":
            self.write_weight(session, value)
            return None
        return self.read_weight(session)


class TagLane:
    """Message lane of the tag unit, one operation per two-cycle slot

    An operation reads its table word in the slot in which it enters T1 and
    writes the new word back two slots later, after that slot's read. The two
    operations ahead of it may therefore still hold their words, and the
    bypass hands the newest of them on. The sweep reads an idle entry on a
    macro that the operation of the slot leaves free and writes max(F, V)
    some slots later unless an operation of its session entered T1 meanwhile.
    """

    def __init__(self, faults=()):
        self.faults = faults
        self.finish = [0] * SESSIONS
        self.weight = [1] * SESSIONS
        self.slot = 0
        self.flight = {}
        self.writes = {}
        self.sweep_writes = {}
        self.entered = [-1] * SESSIONS
        self.sweeps_done = 0
        self.sweeps_raised = 0
        self.sweeps_dropped = 0

    def idle(self, session):
        return self.entered[session] < self.slot - 2

    def step(self, operation=None, v=0, sweep=None):
        slot = self.slot
        result = None

        # Read the table and take the bypass
        if operation is not None:
            kind, session, value = operation
            finish = self.finish[session]
            weight = self.weight[session]
            table_weight = weight
            depth = 1 if "bypass-one" in self.faults else 2
            for back in range(1, depth + 1):
                ahead = self.flight.get(slot - back)
                if ahead is not None and ahead[0] == session:
                    finish = ahead[1]
                    weight = ahead[2]
                    break

            # Multiply with the weight read from the table when W is not forwarded
            if "weight-late" in self.faults:
                weight = table_weight

            if kind == "message":
                finish = finish_tag(finish, v, value, weight, self.faults)
                result = finish
            elif kind == "write":
                assert 1 <= value <= MAX_WEIGHT
                weight = value
            else:
                result = weight

            self.flight[slot] = (session, finish, weight)
            self.writes.setdefault(slot + 2, []).append((session, finish, weight))
            self.entered[session] = slot

        # Read one idle entry for the sweep
        if sweep is not None:
            session, delay = sweep
            assert delay >= 2
            assert operation is None or macro(operation[1]) != macro(session)
            assert self.idle(session)
            value = start_tag(self.finish[session], v, self.faults)
            self.sweep_writes.setdefault(slot + delay, []).append((session, value, slot))

        # Land the writes of this slot
        for session, value, read_slot in self.sweep_writes.pop(slot, []):
            if self.entered[session] > read_slot and "sweep-no-drop" not in self.faults:
                self.sweeps_dropped += 1
                continue
            if value > self.finish[session]:
                self.sweeps_raised += 1
            self.finish[session] = value
            self.sweeps_done += 1
        for session, finish, weight in self.writes.pop(slot, []):
            self.finish[session] = finish
            self.weight[session] = weight

        self.flight.pop(slot - 2, None)
        self.slot += 1
        return result

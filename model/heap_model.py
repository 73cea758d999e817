# Heap pipeline reference model

import random

LEVELS = 10
FLOP_LEVELS = 6
CHAIN_TOP = 4
CAPACITY = 1023
TAG_MASK = (1 << 32) - 1
INIT_CYCLES = 256
MACRO_ROWS = {6: 32, 7: 128, 8: 128, 9: 256}
LEFT = 0
RIGHT = 1

# Faults that the check injects to show that it fails on a bad model
FAULTS = ("insert-rule", "no-chain", "no-forward", "no-count-link", "bypass-equal")

# Marks read data that no read produced in the cycle before
UNKNOWN = "unknown"


def subtree(level):
    return (1 << (LEVELS - level)) - 1


def earlier(a, b):
    return ((a - b) & TAG_MASK) >= 1 << 31


def beats(x, y):
    """x is strictly earlier than y, where None is an empty place"""
    if x is None:
        return False
    return y is None or earlier(x[0], y[0])


def order(entry, value):
    """Lesser and greater of an insert entry and a node, the node kept on a tie"""
    if beats(entry, value):
        return entry, value
    return value, entry


class Op:
    """An operation on its way to the step of one level"""

    __slots__ = ("insert", "delete", "node", "entry", "value", "count")

    def __init__(self, insert, delete, node, entry, value, count):
        self.insert = insert
        self.delete = delete
        self.node = node
        self.entry = entry
        self.value = value
        self.count = count

    def delta(self):
        if self.insert:
            return -1
        return 1 if self.delete else 0


class Ready:
    """An operation with the children of its node registered, one cycle before its step"""

    __slots__ = ("op", "write", "carry", "children", "counts", "link")

    def __init__(self, op, write, carry, children, counts, link):
        self.op = op
        self.write = write
        self.carry = carry
        self.children = children
        self.counts = counts
        self.link = link


class Word:
    __slots__ = ("count", "value")

    def __init__(self, count, value):
        self.count = count
        self.value = value


class Outputs:
    __slots__ = ("pop_valid", "pop_entry", "occupancy", "init_done")

    def __init__(self, pop_valid, pop_entry, occupancy, init_done):
        self.pop_valid = pop_valid
        self.pop_entry = pop_entry
        self.occupancy = occupancy
        self.init_done = init_done


class HeapModel:
    """wfq_heap cycle by cycle: registers, macro ports and the step of every level"""

    def __init__(self, faults=(), rng=None):
        self.faults = set(faults)
        rng = rng or random.Random(0)

        # Power-up contents of flops and macros are arbitrary
        self.values = [[(rng.getrandbits(32), rng.getrandbits(10)) for _ in range(1 << level)]
                       for level in range(FLOP_LEVELS)]
        self.counts = [[rng.randrange(subtree(level) + 1) for _ in range(1 << level)]
                       for level in range(FLOP_LEVELS)]
        self.memory = {}
        for level, rows in MACRO_ROWS.items():
            self.memory[level] = [[Word(rng.randrange(subtree(level) + 1),
                                        (rng.getrandbits(32), rng.getrandbits(10)))
                                   for _ in range(rows)] for _ in (LEFT, RIGHT)]
        self.cycle = 0
        self.statistics = {"links": [0] * LEVELS, "forwards": [0] * LEVELS, "longest_chain": 0,
                           "longest_path": 0}
        self.reset()

    def reset(self):
        self.slot = False
        self.init_done = False
        self.init_row = 0
        self.occupancy = 0
        self.held_valid = False
        self.held = None
        for level in range(FLOP_LEVELS):
            self.counts[level] = [subtree(level)] * (1 << level)
        self.stage = [None] * (CHAIN_TOP + 1)
        self.ahead = [None] * (LEVELS + 1)
        self.ready = [None] * (LEVELS + 1)
        self.write_register = {level: None for level in MACRO_ROWS}
        self.read_data = {level: UNKNOWN for level in MACRO_ROWS}

    # Flop node as an entry, None when empty
    def node_value(self, level, node):
        if self.counts[level][node] == subtree(level):
            return None
        return self.values[level][node]

    def link(self, level, node):
        """Side of the child that the operation ahead rewrites at the next step"""
        ahead = self.ahead[level + 1]
        if ahead is not None and ahead.node >> 1 == node:
            return ahead.node & 1, ahead.delta()
        return None, 0

    def prepare(self, level, op, children, counts):
        side, delta = self.link(level, op.node)
        counts = list(counts)
        if side is not None:
            self.statistics["links"][level] += 1
            if "no-count-link" not in self.faults:
                counts[side] += delta
        if op.insert:
            write, carry = order(op.entry, op.value)
        else:
            write, carry = op.entry, None
        return Ready(op, write, carry, children, counts, side)

    def flop_step(self, level, op):
        below = level + 1
        first = 2 * op.node
        children = [self.node_value(below, first), self.node_value(below, first + 1)]
        counts = [self.counts[below][first], self.counts[below][first + 1]]
        if op.insert:
            write, entry = order(op.entry, op.value)
            count = op.count - 1
            side = RIGHT if counts[LEFT] == 0 else LEFT
            going = entry is not None
        else:
            write = op.entry
            side = None
            for child in (LEFT, RIGHT):
                if beats(children[child], write):
                    write = children[child]
                    side = child
            count = op.count + op.delete
            entry = op.entry
            going = side is not None
        following = None
        if going:
            following = Op(op.insert, op.delete, first + side, entry, children[side], counts[side])
        return (op.node, write, count), following

    def chain_step(self):
        """Steps of levels 4 to 9, which run in the same cycle

        Each operation that removes takes the least of its entry, its
        children and the value that the operation one level below writes
        into its linked child. An insert writes the lesser of its entry and
        its own node, which are both registered, so it ends the chain.
        """
        written = [None] * (LEVELS + 1)
        seen = [None] * (LEVELS + 1)
        choice = [None] * (LEVELS + 1)
        length = 0
        for level in range(LEVELS - 1, CHAIN_TOP - 1, -1):
            ready = self.ready[level]
            if ready is None:
                length = 0
                continue
            op = ready.op
            if op.insert or level == LEVELS - 1:
                written[level] = ready.write
                seen[level] = ready.write
                if op.insert and "insert-rule" in self.faults:
                    seen[level] = op.entry
                    for child in (LEFT, RIGHT):
                        if ready.children is not None and beats(ready.children[child], seen[level]):
                            seen[level] = ready.children[child]
                length = int(op.insert and level < LEVELS - 1)
                continue
            best = op.entry
            best_side = None
            for child in (LEFT, RIGHT):
                if child != ready.link and beats(ready.children[child], best):
                    best = ready.children[child]
                    best_side = child
            if ready.link is not None:
                assert self.ready[level + 1] is not None
                rewritten = seen[level + 1]
                if "no-chain" in self.faults:
                    rewritten = ready.children[ready.link]
                if beats(rewritten, best):
                    best = rewritten
                    best_side = ready.link
                length += 1
            else:
                length = 1
            written[level] = best
            seen[level] = best
            choice[level] = best_side
            self.statistics["longest_chain"] = max(self.statistics["longest_chain"], length)

        # Count the operations of levels 4 to 8 that lie on one path
        path = 0
        for level in range(CHAIN_TOP, LEVELS - 1):
            ready = self.ready[level]
            if ready is None:
                path = 0
                continue
            above = self.ready[level - 1] if level > CHAIN_TOP else None
            path = path + 1 if above is not None and ready.op.node >> 1 == above.op.node else 1
            self.statistics["longest_path"] = max(self.statistics["longest_path"], path)
        return written, seen, choice

    def tick(self, ins_valid=False, ins_tag=0, ins_handle=0, pop_room=False):
        """One clock cycle: outputs seen in the cycle, then the edge at its end"""
        assert not (ins_valid and self.held_valid), "inserts closer than two cycles"
        assert not ins_valid or self.init_done, "insert before the initialization ended"
        incoming = (ins_tag & TAG_MASK, ins_handle & 0x3FF) if ins_valid else None
        pop_valid = False
        pop_entry = None
        flop_writes = []
        macro_writes = {}
        reads = {}
        next_stage = [None] * (CHAIN_TOP + 1)
        next_ahead = [None] * (LEVELS + 1)
        next_ready = [None] * (LEVELS + 1)

        # Choose the operation of a root slot
        root = None
        root_value = self.node_value(0, 0)
        if self.slot and self.init_done:
            pending = self.held if self.held_valid else incoming
            if pending is not None and pop_room:
                pop_valid = True
                bypass = beats(pending, root_value)
                if "bypass-equal" in self.faults:
                    bypass = root_value is None or not beats(root_value, pending)
                if bypass:
                    pop_entry = pending
                else:
                    pop_entry = root_value
                    root = Op(False, False, 0, pending, None, self.counts[0][0])
            elif pending is not None:
                assert self.counts[0][0] > 0, "insert into a full heap"
                root = Op(True, False, 0, pending, root_value, self.counts[0][0])
            elif pop_room and root_value is not None:
                pop_valid = True
                pop_entry = root_value
                root = Op(False, True, 0, None, None, self.counts[0][0])
        outputs = Outputs(pop_valid, pop_entry, self.occupancy, self.init_done)

        # Step the flop levels 0 to 3
        operations = [root] + self.stage[1:CHAIN_TOP]
        for level, op in enumerate(operations):
            if op is None:
                continue
            write, following = self.flop_step(level, op)
            flop_writes.append((level,) + write)
            if following is None:
                continue
            if level + 1 < CHAIN_TOP:
                next_stage[level + 1] = following
                continue

            # Fetch the level-5 children of the new level-4 node
            first = 2 * following.node
            assert not self.chain_writes_level_5(), "level 5 written while its children are fetched"
            children = [self.node_value(CHAIN_TOP + 1, first), self.node_value(CHAIN_TOP + 1, first + 1)]
            counts = [self.counts[CHAIN_TOP + 1][first], self.counts[CHAIN_TOP + 1][first + 1]]
            next_ready[CHAIN_TOP] = self.prepare(CHAIN_TOP, following, children, counts)

        # Step levels 4 to 9 in one cycle
        written, seen, choice = self.chain_step()
        for level in range(CHAIN_TOP, LEVELS):
            ready = self.ready[level]
            if ready is None:
                continue
            op = ready.op
            count = op.count - 1 if op.insert else op.count + op.delete
            if level < FLOP_LEVELS:
                flop_writes.append((level, op.node, written[level], count))
            else:
                macro_writes[level] = (op.node & 1, op.node >> 1, Word(count, written[level]))
            if level == LEVELS - 1:
                continue
            if op.insert:
                side = RIGHT if ready.counts[LEFT] == 0 else LEFT
                entry = ready.carry
                going = entry is not None
            else:
                side = choice[level]
                entry = op.entry
                going = side is not None
            if not going:
                continue
            value = ready.children[side]
            if ready.link == side and "no-chain" not in self.faults:
                value = seen[level + 1]
            node = 2 * op.node + side
            next_ahead[level + 1] = Op(op.insert, op.delete, node, entry, value, ready.counts[side])
            if level + 2 < LEVELS:
                reads[level + 2] = node

        # Register the children read from the macros
        for level in range(FLOP_LEVELS - 1, LEVELS):
            op = self.ahead[level]
            if op is None:
                continue
            if level == LEVELS - 1:
                assert not op.insert or op.value is None, "insert into an occupied leaf"
                next_ready[level] = Ready(op, op.entry, None, None, None, None)
                continue
            below = level + 1
            words = self.read_data[below]
            assert words is not UNKNOWN, f"level {below} read data used without a read"
            words = list(words)
            pending = self.write_register[below]
            if pending is not None and pending[1] == op.node and "no-forward" not in self.faults:
                words[pending[0]] = pending[2]
                self.statistics["forwards"][below] += 1
            children = [None if word.count == subtree(below) else word.value for word in words]
            counts = [word.count for word in words]
            next_ready[level] = self.prepare(level, op, children, counts)

        # Drive the macro ports
        next_read_data = {}
        for level, rows in MACRO_ROWS.items():
            memory = self.memory[level]
            pending = self.write_register[level]
            if not self.init_done:
                row = self.init_row % rows
                for side in (LEFT, RIGHT):
                    memory[side][row] = Word(subtree(level), (0, 0))
                next_read_data[level] = UNKNOWN
                continue
            assert not (pending is not None and level in reads), f"level {level} read and write in one cycle"
            if pending is not None:
                side, row, word = pending
                memory[side][row] = word
                next_read_data[level] = UNKNOWN
            elif level in reads:
                row = reads[level]
                next_read_data[level] = (memory[LEFT][row], memory[RIGHT][row])
            else:
                next_read_data[level] = UNKNOWN

        # Clock edge
        for level, node, value, count in flop_writes:
            assert 0 <= count <= subtree(level), f"level {level} count {count}"
            self.counts[level][node] = count
            if value is not None:
                self.values[level][node] = value
        self.write_register = {level: macro_writes.get(level) for level in MACRO_ROWS}
        self.read_data = next_read_data
        self.stage = next_stage
        self.ahead = next_ahead
        self.ready = next_ready
        self.held_valid = ins_valid and not self.slot
        self.held = incoming
        self.occupancy += int(ins_valid) - int(pop_valid)
        if not self.init_done:
            self.init_done = self.init_row == INIT_CYCLES - 1
            self.init_row += 1
        self.slot = not self.slot
        self.cycle += 1
        return outputs

    def chain_writes_level_5(self):
        return self.ready[CHAIN_TOP + 1] is not None

    def idle(self):
        return (not self.held_valid and not any(self.stage) and not any(self.ahead)
                and not any(self.ready) and not any(self.write_register.values()))

    def entries(self):
        """Every entry held, read from flops and macros while the pipeline is idle"""
        assert self.idle()
        found = []
        for level in range(LEVELS):
            for node in range(1 << level):
                count, value = self.word(level, node)
                if count != subtree(level):
                    found.append(value)
        return found

    def word(self, level, node):
        if level < FLOP_LEVELS:
            return self.counts[level][node], self.values[level][node]
        word = self.memory[level][node & 1][node >> 1]
        return word.count, word.value

    def check_structure(self):
        """Heap order, free counts and empty subtrees while the pipeline is idle"""
        assert self.idle()
        for level in range(LEVELS):
            for node in range(1 << level):
                count, value = self.word(level, node)
                if level == LEVELS - 1:
                    assert count in (0, 1), f"leaf {node} count {count}"
                    continue
                below = [self.word(level + 1, 2 * node + side) for side in (LEFT, RIGHT)]
                if count == subtree(level):
                    assert all(c == subtree(level + 1) for c, _ in below), \
                        f"level {level} node {node} is empty above an entry"
                    continue
                assert count == below[0][0] + below[1][0], \
                    f"level {level} node {node} count {count} against {below[0][0]} + {below[1][0]}"
                for child_count, child_value in below:
                    if child_count != subtree(level + 1):
                        assert not earlier(child_value[0], value[0]), \
                            f"level {level} node {node} later than its child"

#!/usr/bin/env python3
# Tag arithmetic checks

import argparse
import bisect
import random
import sys
import time
from collections import deque

from tag_model import (FAULTS, HEAP_MASK, MAX_LENGTH, MAX_WEIGHT, SESSIONS, SessionTable, TagLane,
                       VirtualTime, earlier, heap_tag, increment, macro)

HEAP_ENTRIES = 1023
ELIGIBLE_SLOTS = 4
WINDOW = 1 << 30
HALF = 1 << 31


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


class Block:
    """Tag lane, heap and egress V at the level of two-cycle slots"""

    def __init__(self, faults, rng=None):
        self.lane = TagLane(faults)
        self.vt = VirtualTime(faults=faults)
        self.rng = rng
        self.pending = deque()
        self.heap = []
        self.sequence = 0
        self.history = deque([0] * 4, maxlen=4)
        self.last = {}
        self.pops = 0
        self.peak = 0
        self.widest = 0

    def live(self):
        return len(self.heap) + len(self.pending)

    def step(self, operation=None, out_ready=True, lag=0):
        slot = self.lane.slot

        # Pop the earliest eligible tag into the egress
        if self.heap and out_ready:
            tag, _, session = self.heap.pop(0)
            if self.heap:
                other = self.heap[-1][0]
                expect(other == tag or earlier(heap_tag(tag), heap_tag(other)),
                       f"slot {slot}: popped tag {tag:#x} is not earlier than {other:#x} in 32 bits")
            before = self.vt.value
            after = self.vt.pop(heap_tag(tag))
            expect(after == max(before, tag),
                   f"slot {slot}: V {after:#x} after popping {tag:#x} from V {before:#x}")
            self.pops += 1

        # Make the tags that reached the root eligible
        while self.pending and self.pending[0][0] <= slot:
            _, tag, sequence, session = self.pending.popleft()
            bisect.insort(self.heap, (tag, sequence, session))

        # Tag the operation of this slot with a V that lags by a few slots
        self.history.append(self.vt.value)
        v = self.history[-1 - lag]
        result = self.lane.step(operation, v)
        if operation is not None and operation[0] == "message":
            session = operation[1]
            expect(result > self.last.get(session, -1),
                   f"slot {slot}: session {session} tag {result:#x} after {self.last.get(session, -1):#x}")
            self.last[session] = result
            self.sequence += 1
            self.pending.append((slot + ELIGIBLE_SLOTS, result, self.sequence, session))
        self.check_window()
        return result

    def check_window(self):
        tags = [entry[0] for entry in self.heap[:1] + self.heap[-1:]]
        tags += [entry[1] for entry in self.pending]
        if not tags:
            return
        v = self.vt.value
        low = min(tags)
        high = max(tags)
        self.peak = max(self.peak, self.live())
        self.widest = max(self.widest, high - v, v - low)
        expect(high - v < WINDOW and v - low < WINDOW,
               f"slot {self.lane.slot}: live tags {low:#x} to {high:#x} not within 2^30 of V {v:#x}")
        if low != high:
            expect(earlier(heap_tag(low), heap_tag(high)),
                   f"slot {self.lane.slot}: 32-bit order of {low:#x} and {high:#x} differs from 56-bit")
        for tag in (low, high):
            if tag != v:
                expect(earlier(heap_tag(tag), heap_tag(v)) == (tag < v),
                       f"slot {self.lane.slot}: 32-bit order of {tag:#x} against V {v:#x} differs")


def case_sequential(rng, faults):
    table = SessionTable(faults)
    v = 0
    last = [-1] * SESSIONS
    for count in range(200_000):
        session = rng.randrange(SESSIONS)
        if rng.random() < 0.02:
            table.write_weight(session, rng.randint(1, MAX_WEIGHT))
            continue
        v += rng.randrange(1 << 16)
        tag = table.message(session, rng.randint(0, MAX_LENGTH), v)
        expect(tag > last[session], f"message {count}: session {session} tag did not rise")
        last[session] = tag
    return "200,000 operations on 1,024 sessions, every tag above the one before"


def random_operation(rng, sessions):
    session = rng.choice(sessions)
    draw = rng.random()
    if draw < 0.05:
        return None
    if draw < 0.15:
        return ("write", session, rng.randint(1, MAX_WEIGHT))
    if draw < 0.20:
        return ("read", session, 0)
    length = rng.choice((0, 1, MAX_LENGTH, rng.randint(0, MAX_LENGTH)))
    return ("message", session, length)


def compare_lane(rng, faults, slots, sessions, sweep_rate, v_step):
    lane = TagLane(faults)
    reference = SessionTable(faults)
    vt = VirtualTime(faults=faults)
    bypassed = 0
    last_seen = {}
    for slot in range(slots):
        # Move V by pops of tags around it, some of them earlier than V
        if rng.random() < 0.5:
            vt.pop(heap_tag(vt.value + rng.randint(-v_step // 4, v_step)))
        v = vt.value

        operation = random_operation(rng, sessions)
        sweep = None
        if rng.random() < sweep_rate:
            busy = macro(operation[1]) if operation is not None else None
            candidate = rng.choice(sessions + [rng.randrange(SESSIONS)])
            if macro(candidate) != busy and lane.idle(candidate):
                sweep = (candidate, rng.randint(2, 6))

        result = lane.step(operation, v, sweep)
        if operation is None:
            continue
        if slot - last_seen.get(operation[1], -9) <= 2:
            bypassed += 1
        last_seen[operation[1]] = slot
        wanted = reference.apply(operation, v)
        expect(result == wanted,
               f"slot {slot}: {operation[0]} on session {operation[1]} gave {result}, one at a time {wanted}")
    return lane, bypassed


def case_bypass(rng, faults):
    sessions = [3, 7, 11, 12, 5]
    lane, bypassed = compare_lane(rng, faults, 200_000, sessions, 0.0, 1 << 20)
    return f"200,000 slots on 5 sessions, {bypassed:,} operations within two slots of their session"


def case_sweep(rng, faults):
    sessions = [0, 1, 2, 4, 6, 9, 13, 17]
    lane, bypassed = compare_lane(rng, faults, 200_000, sessions, 0.7, 1 << 20)
    expect(lane.sweeps_raised > 10_000 and lane.sweeps_dropped > 1_000,
           f"sweep raised {lane.sweeps_raised} entries and dropped {lane.sweeps_dropped} writes")
    return (f"200,000 slots, {lane.sweeps_done:,} sweep writes ({lane.sweeps_raised:,} raising F) "
            f"and {lane.sweeps_dropped:,} dropped, every result as one at a time")


def case_weight_stream(rng, faults):
    # Session 5 streams in every slot while its weight goes from 255 to 1
    lane = TagLane(faults)
    v = 1000
    expected = 0
    lane.step(("write", 5, 255), v)
    lane.step(None, v)
    lane.step(None, v)
    weight = 255
    for slot in range(40):
        if slot == 20:
            lane.step(("write", 5, 1), v)
            weight = 1
            continue
        tag = lane.step(("message", 5, 100), v)
        expected = max(expected, v) + increment(100, weight)
        expect(tag == expected, f"message {slot}: tag {tag} instead of {expected} at weight {weight}")
    read = lane.step(("read", 5, 0), v)
    expect(read == 1, f"weight read back as {read}")
    for _ in range(3):
        lane.step(None, v)
    expect(lane.weight[5] == 1, f"table keeps weight {lane.weight[5]}")
    return "weight 255 to 1 under a stream on its session, every tag and the read-back right"


def traffic(rng, faults, slots, sessions, weights, ready_rate, burst):
    block = Block(faults, rng)
    for session, weight in zip(sessions, weights):
        block.step(("write", session, weight))
    out_ready = True
    for _ in range(slots):
        if rng.random() < 1.0 / burst:
            out_ready = rng.random() < ready_rate
        operation = None
        if block.live() < HEAP_ENTRIES and rng.random() < 0.9:
            session = rng.choice(sessions)
            if rng.random() < 0.01:
                operation = ("write", session, rng.randint(1, MAX_WEIGHT))
            else:
                operation = ("message", session, rng.choice((MAX_LENGTH, rng.randint(0, MAX_LENGTH))))
        block.step(operation, out_ready, rng.randint(0, 3))
    return block


def case_live_window(rng, faults):
    sessions = rng.sample(range(SESSIONS), 16)
    weights = [rng.choice((1, MAX_WEIGHT, rng.randint(1, MAX_WEIGHT))) for _ in sessions]
    block = traffic(rng, faults, 150_000, sessions, weights, 0.6, 3000)
    expect(block.peak == HEAP_ENTRIES, f"heap peaked at {block.peak}")
    return (f"{block.pops:,} pops from 16 sessions, heap up to {block.peak}, "
            f"live tags at most {block.widest / WINDOW:.3f} x 2^30 from V")


def case_full_heap(rng, faults):
    # One session at the largest increment fills the heap with out_ready low
    block = Block(faults)
    block.step(("write", 9, MAX_WEIGHT))
    while block.live() < HEAP_ENTRIES:
        block.step(("message", 9, MAX_LENGTH), out_ready=False)
    for _ in range(ELIGIBLE_SLOTS):
        block.step(None, out_ready=False)
    span = block.heap[-1][0] - block.heap[0][0]
    while block.heap:
        block.step(None, out_ready=True)
    expect(block.pops == HEAP_ENTRIES, f"{block.pops} pops")
    return f"1,023 tags of one session span {span:,}, {span / WINDOW:.4f} x 2^30, then drained in order"


def two_session_rounds(rule, faults, rounds):
    # A arrives at cycle 0 and B at cycle 4 of every 20, eligible 8 cycles later
    table = SessionTable(faults)
    vt = VirtualTime(rule, faults)
    table.write_weight(0, MAX_WEIGHT)
    pending = []
    last_pop = -2
    widest = 0
    for cycle in range(rounds * 20):
        ready = [entry for entry in pending if entry[0] <= cycle]
        if ready and cycle - last_pop >= 2:
            chosen = ready[0]
            for entry in ready[1:]:
                if earlier(heap_tag(entry[1]), heap_tag(chosen[1])):
                    chosen = entry
            pending.remove(chosen)
            vt.pop(heap_tag(chosen[1]))
            last_pop = cycle

        phase = cycle % 20
        if phase in (0, 4):
            session = 0 if phase == 0 else 1
            length = MAX_LENGTH if session == 0 else 1
            tag = table.message(session, length, vt.value)
            pending.append((cycle + 8, tag))
            if session == 0:
                v = vt.value
                widest = max(widest, tag - v)
                if (tag - v >= HALF) or earlier(heap_tag(tag), heap_tag(v)) != (tag < v):
                    return cycle // 20 + 1, tag - v, widest
    return None, None, widest


def case_v_last_pop(rng, faults):
    broken, gap, _ = two_session_rounds("last-pop", faults, 2500)
    expect(broken is not None, "no break in 2,500 rounds")
    expect(2050 <= broken <= 2065, f"break in round {broken}")
    return f"V following the last pop: F_A is {gap:,} ahead of V in round {broken:,}, 32-bit order inverted"


def case_v_forward(rng, faults):
    broken, gap, widest = two_session_rounds("forward", faults, 6200)
    if broken is not None:
        raise Failure(f"F_A {gap:,} ahead of V in round {broken}")
    expect(widest < WINDOW, f"F_A up to {widest:,} ahead of V")
    return f"V only forward: 6,200 rounds, F_A at most {widest:,} ahead of V"


def case_wrap(rng, faults):
    # Session 0 floods macro 0 at the largest increment, so the sweep never
    # reaches sessions 4, 8, 12 and 16, which keep F = 0 from the reset
    lane = TagLane(faults)
    vt = VirtualTime(faults=faults)
    lane.step(("write", 0, MAX_WEIGHT), 0)
    probes = [(1 << 31) + (1 << 22), (1 << 32) + (1 << 22), (3 << 31) + (1 << 22), (1 << 33) + (1 << 22)]
    idle = [4, 8, 12, 16]
    queue = deque()
    finish = 0
    newest = 0
    wraps = 0
    while probes:
        slot = lane.slot
        if queue and queue[0][0] <= slot:
            tag = queue.popleft()[1]
            before = vt.value
            vt.pop(heap_tag(tag))
            expect(vt.value == tag, f"V {vt.value:#x} after popping {tag:#x}")
            if (before ^ vt.value) >> 32:
                wraps += 1

        v = vt.value
        if v >= probes[0]:
            probes.pop(0)
            session = idle.pop(0)
            tag = lane.step(("message", session, 1), v)
            expect(tag == v + 1, f"session {session} at V {v:#x}: tag {tag:#x} instead of {v + 1:#x}")
            expect(earlier(heap_tag(v), heap_tag(tag)) and earlier(heap_tag(tag), heap_tag(newest)),
                   f"session {session} tag {tag:#x} out of 32-bit order with V {v:#x}")
            continue

        tag = lane.step(("message", 0, MAX_LENGTH), v)
        finish = max(finish, v) + increment(MAX_LENGTH, MAX_WEIGHT)
        expect(tag == finish, f"slot {slot}: flood tag {tag:#x} instead of {finish:#x}")
        newest = tag
        queue.append((slot + ELIGIBLE_SLOTS, tag))
    expect(wraps >= 2, f"V crossed bit 32 {wraps} times")
    return (f"V to {vt.value:#x} in {lane.slot:,} slots, across the 32-bit wrap twice, "
            "idle sessions of the flooded macro tagged from V")


CASES = (
    ("per-session order", case_sequential),
    ("bypass against one at a time", case_bypass),
    ("weight write under a stream", case_weight_stream),
    ("sweep changes no tag", case_sweep),
    ("live tags within 2^30 of V", case_live_window),
    ("full heap of one session", case_full_heap),
    ("V following the last pop breaks order", case_v_last_pop),
    ("V only forward keeps order", case_v_forward),
    ("56-bit F and V across the 32-bit wrap", case_wrap),
)


def main():
    parser = argparse.ArgumentParser(description="Tag arithmetic checks")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=FAULTS,
                        help="run against a model with this fault, which must fail")
    args = parser.parse_args()

    faults = (args.fault,) if args.fault else ()
    if args.fault:
        print(f"model with fault {args.fault}")
    passed = 0
    failed = 0
    for number, (name, case) in enumerate(CASES):
        rng = random.Random(args.seed * 1000 + number)
        start = time.time()
        try:
            detail = case(rng, faults)
            passed += 1
            print(f"pass  {name}: {detail} ({time.time() - start:.1f} s)", flush=True)
        except Failure as failure:
            failed += 1
            print(f"FAIL  {name}: {failure}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Heap pipeline checks

import argparse
import heapq
import itertools
import random
import sys
import time

from heap_model import CAPACITY, FAULTS, INIT_CYCLES, TAG_MASK, HeapModel, subtree

WINDOW = 1 << 29
WRAP_START = (1 << 32) - (1 << 24)


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


class Bench:
    """Drives the model and holds a plain priority queue of the entries that reached it"""

    def __init__(self, faults, seed):
        self.rng = random.Random(seed)
        self.model = HeapModel(faults, random.Random(seed + 1))
        self.queue = []
        self.handles = {}
        self.held = 0
        self.cycle = 0
        self.last_insert = -2
        self.pops = 0
        self.base = WRAP_START
        self.top = WRAP_START

    # Run the initialization and check its length
    def start(self):
        for count in range(INIT_CYCLES + 1):
            expect(self.model.init_done == (count >= INIT_CYCLES),
                   f"init_done is {self.model.init_done} {count} cycles after reset")
            if self.model.init_done:
                break
            self.tick(pop_room=self.rng.random() < 0.5)
        return self

    def reset(self):
        self.model.reset()
        self.queue = []
        self.handles = {}
        self.held = 0
        self.last_insert = -2
        self.start()

    def add(self, tag, handle):
        if tag not in self.handles:
            heapq.heappush(self.queue, tag)
            self.handles[tag] = []
        self.handles[tag].append(handle)
        self.held += 1
        self.top = max(self.top, tag)

    def remove(self, tag, handle):
        least = self.queue[0]
        expect(tag == least & TAG_MASK,
               f"cycle {self.cycle}: popped tag {tag:#010x}, the earliest held is {least & TAG_MASK:#010x}")
        expect(handle in self.handles[least],
               f"cycle {self.cycle}: popped handle {handle} is not held with tag {tag:#010x}")
        self.handles[least].remove(handle)
        if not self.handles[least]:
            del self.handles[least]
            heapq.heappop(self.queue)
        self.held -= 1
        self.base = max(self.base, least)

    def tick(self, insert=None, pop_room=False):
        model = self.model
        slot = model.slot and model.init_done
        expect(model.occupancy == self.held,
               f"cycle {self.cycle}: occupancy {model.occupancy}, {self.held} held")
        if insert is not None:
            expect(self.cycle - self.last_insert >= 2, "bench sent inserts closer than two cycles")
            expect(self.held < CAPACITY, "bench sent an insert into a full heap")
            self.last_insert = self.cycle
            self.add(*insert)
            tag, handle = insert[0] & TAG_MASK, insert[1]
            outputs = model.tick(True, tag, handle, pop_room)
        else:
            outputs = model.tick(False, 0, 0, pop_room)
        if outputs.pop_valid:
            expect(slot and pop_room, f"cycle {self.cycle}: pop outside a slot with room")
            self.remove(*outputs.pop_entry)
            self.pops += 1
        else:
            expect(not (slot and pop_room and self.held),
                   f"cycle {self.cycle}: no pop at a slot with room and {self.held} held")
        self.cycle += 1
        return outputs

    def next_tag(self, ties=False):
        if ties:
            return self.base + self.rng.randrange(8)
        low = min(self.queue[0], self.base) if self.queue else self.base
        return low + self.rng.randrange(WINDOW)

    def entry(self, ties=False):
        return self.next_tag(ties), self.rng.randrange(1024)

    # Issue operations at consecutive slots, each insert in its slot or all in the cycle before
    def sequence(self, operations, early=False):
        if self.model.slot == early:
            self.tick()
        for kind, tag in operations:
            insert = None
            if kind in ("insert", "replace"):
                insert = (tag, self.rng.randrange(1024)) if tag is not None else self.entry()
            pop_room = kind in ("delete", "replace")
            if early:
                self.tick(insert=insert)
                self.tick(pop_room=pop_room)
            else:
                self.tick(insert=insert, pop_room=pop_room)
                self.tick()

    def operation(self, kind, tag=None, early=False):
        self.sequence([(kind, tag)], early)

    def idle(self, cycles=40):
        for _ in range(cycles):
            self.tick()

    def drain(self):
        while self.held:
            self.tick(pop_room=True)
        self.idle()
        self.model.check_structure()
        expect(not self.model.entries(), "heap not empty after the drain")

    def settle(self):
        self.idle()
        self.model.check_structure()
        expect(len(self.model.entries()) == self.held,
               f"{len(self.model.entries())} entries in the heap, {self.held} held")

    def traffic(self, cycles, insert_rate, room_rate, ties=0.0, burst=1):
        room = False
        for _ in range(cycles):
            if self.rng.random() < 1.0 / burst:
                room = self.rng.random() < room_rate
            insert = None
            if (self.cycle - self.last_insert >= 2 and self.model.occupancy < CAPACITY
                    and self.rng.random() < insert_rate):
                insert = self.entry(self.rng.random() < ties)
            self.tick(insert=insert, pop_room=room)


def case_random(bench):
    bench.traffic(60_000, 0.5, 0.5, ties=0.1, burst=4)
    bench.drain()
    return f"60,000 cycles of mixed traffic, {bench.pops:,} pops"


def case_full_rate(bench):
    bench.traffic(40_000, 1.0, 1.0, ties=0.05)
    bench.drain()
    return f"40,000 cycles of one insert and one pop room every two cycles, {bench.pops:,} pops"


def case_fill_and_drain(bench):
    peaks = 0
    for round_number in range(4):
        while bench.model.occupancy < CAPACITY:
            bench.traffic(1_000, 1.0, 0.15, ties=0.05)
        peaks += 1
        bench.traffic(8_000, 1.0, 0.5, ties=0.05)
        expect(bench.held >= CAPACITY - 30, f"round {round_number}: heap left full at {bench.held}")
        while bench.held > 20:
            bench.traffic(1_000, 0.15, 1.0)
        bench.traffic(4_000, 0.5, 1.0)
    bench.drain()
    return f"{peaks} fills to 1,023 with traffic at full, drains to empty, {bench.pops:,} pops"


def case_full_heap(bench):
    while bench.held < CAPACITY:
        bench.operation("insert")
    bench.settle()
    model = bench.model
    expect(model.counts[0][0] == 0, f"root count {model.counts[0][0]} with a full heap")
    kinds = ["replace", "delete", "insert"]
    full = 0
    for count in range(3_000):
        kind = bench.rng.choices(kinds, (2, 1, 2))[0]
        if bench.held == CAPACITY:
            kind = "delete"
            full += 1
        bench.operation(kind)
    bench.settle()
    bench.drain()
    expect(full > 300, f"heap full at only {full} operations")
    return f"1,023 entries, then 3,000 operations at or next to full, {full} of them at full"


def case_ties(bench):
    bench.traffic(30_000, 0.5, 0.45, ties=1.0, burst=8)
    bench.drain()
    return f"30,000 cycles with 8 tag values only, {bench.pops:,} pops"


def case_wrap(bench):
    start = bench.base
    for _ in range(6):
        bench.traffic(10_000, 0.5, 0.5)
        bench.drain()
        bench.base += 1 << 30
    expect(bench.base >= (1 << 33), "tags did not wrap twice")
    return f"tags from {start & TAG_MASK:#010x} across 2^32 twice, {bench.pops:,} pops"


def build_path(bench, tags):
    """Inserts that fill the leftmost root-to-leaf path with the given ascending tags"""
    for tag in tags:
        bench.operation("insert", tag)
    bench.settle()


def path_tags():
    return [WRAP_START + 100 * (level + 1) for level in range(10)]


def case_chain(bench):
    """Five operations on one path through levels 4 to 8, every mix of types"""
    runs = 0
    longest = 0
    tags = path_tags()
    statistics = bench.model.statistics
    for mix in itertools.product(("insert", "delete", "replace"), repeat=5):
        for variant in range(2):
            build_path(bench, tags)
            statistics["longest_path"] = 0
            statistics["longest_chain"] = 0
            if variant == 0:
                entries = [tags[-1] + 1000 + bench.rng.randrange(100) for _ in mix]
            else:
                entries = [tags[0] + bench.rng.randrange(tags[-1] - tags[0]) for _ in mix]
            bench.sequence(list(zip(mix, entries)), early=bench.rng.random() < 0.5)
            bench.settle()
            expect(statistics["longest_path"] == 5 or variant == 1,
                   f"mix {mix}: {statistics['longest_path']} operations on one path at levels 4 to 8")
            if "insert" not in mix and variant == 0:
                expect(statistics["longest_chain"] == 5,
                       f"mix {mix}: chain of {statistics['longest_chain']} operations")
            longest = max(longest, statistics["longest_chain"])
            bench.drain()
            runs += 1
    return f"{runs} runs of five operations on one path, longest chain {longest}"


def case_pairs(bench):
    """INSERT and DELETE back to back through a level-6 node of 10 with children 20 and 30"""
    base = WRAP_START
    runs = 0
    for first, second in (("insert", "insert"), ("insert", "delete"), ("delete", "insert"),
                          ("replace", "insert"), ("insert", "replace")):
        for entry in (5, 15, 25, 35, 40):
            bench.reset()
            for tag in range(1, 7):
                bench.operation("insert", base + tag)
            bench.operation("insert", base + 10)
            bench.operation("insert", base + 20)
            for tag in range(21, 27):
                bench.operation("insert", base + 100 + tag)
            bench.operation("insert", base + 30)
            bench.settle()
            count, value = bench.model.word(6, 0)
            expect(value[0] == (base + 10) & TAG_MASK and count == subtree(6) - 9,
                   f"level-6 node holds {value[0]:#x} with count {count}")
            expect(bench.model.word(7, 0)[1][0] == (base + 20) & TAG_MASK
                   and bench.model.word(7, 1)[1][0] == (base + 30) & TAG_MASK,
                   "level-7 children are not 20 and 30")
            bench.sequence([(first, base + entry), (second, base + 40)], early=entry % 2 == 1)
            bench.settle()
            bench.drain()
            runs += 1
    return f"{runs} pairs on one path through levels 6 and 7"


def case_replace(bench):
    """REPLACE earlier than the root, equal to it, and into an empty heap"""
    base = WRAP_START
    bench.operation("replace", base + 7)
    expect(bench.pops == 1 and bench.held == 0, "REPLACE into an empty heap did not pop its entry")
    for tag in (50, 60, 70, 80):
        bench.operation("insert", base + tag)
    bench.settle()
    before = sorted(bench.model.entries())
    bench.operation("replace", base + 10)
    bench.settle()
    expect(sorted(bench.model.entries()) == before, "REPLACE earlier than the root changed the heap")
    root_handle = bench.model.values[0][0][1]
    outputs_before = bench.pops
    while not bench.model.slot:
        bench.tick()
    outputs = bench.tick(insert=(base + 50, 1023 - root_handle), pop_room=True)
    expect(bench.pops == outputs_before + 1 and outputs.pop_entry[1] == root_handle,
           "REPLACE with the root's tag did not pop the root")
    bench.settle()
    for early in (False, True):
        bench.sequence([("replace", base + 20), ("replace", base + 90)], early)
    bench.drain()
    return "entry popped directly when earlier or the heap is empty, root popped on a tie"


def case_arrival(bench):
    """An insert is taken at the slot of its cycle or of the next one"""
    waits = set()
    for offset in range(40):
        bench.operation("insert")
        bench.settle()
        if offset % 2:
            bench.tick()
        arrival = bench.cycle
        tag = min(bench.queue[0], bench.base) - 5
        pops = bench.pops
        bench.tick(insert=(tag, 1), pop_room=True)
        if bench.pops == pops:
            bench.tick(pop_room=True)
        expect(bench.pops == pops + 1, "early insert not popped within two cycles")
        waits.add(bench.cycle - arrival - 1)
    bench.drain()
    expect(waits == {0, 1}, f"waits seen: {sorted(waits)}")
    return "an earliest insert pops in its own cycle or the next, both seen"


def case_reset(bench):
    """Reset with a full heap: no entry from before survives the initialization"""
    for round_number in range(3):
        bench.traffic(5_000, 1.0, 0.1)
        bench.reset()
        bench.traffic(200, 1.0, 0.0)
        expect(bench.held >= 64, "fewer than 64 inserts after reset")
        bench.traffic(3_000, 0.5, 0.6)
        bench.drain()
    return "three resets with a full heap, at least 64 inserts after each, no old entry"


CASES = [
    ("random", case_random),
    ("full-rate", case_full_rate),
    ("fill-and-drain", case_fill_and_drain),
    ("full-heap", case_full_heap),
    ("ties", case_ties),
    ("wrap", case_wrap),
    ("chain", case_chain),
    ("pairs", case_pairs),
    ("replace", case_replace),
    ("arrival", case_arrival),
    ("reset", case_reset),
]


def replay(name, faults):
    """Feed a testbench trace to the model and compare every cycle"""
    model = HeapModel(faults)
    mismatches = 0
    cycles = 0
    pops = 0
    with open(name) as trace:
        for line in trace:
            fields = line.split()
            rst, insert, tag, handle, room = int(fields[0]), int(fields[1]), int(fields[2], 16), int(fields[3]), int(fields[4])
            seen = (int(fields[5]), int(fields[6], 16), int(fields[7]), int(fields[8]), int(fields[9]))
            cycles += 1
            if rst:
                model.reset()
                continue
            outputs = model.tick(bool(insert), tag, handle, bool(room))
            wanted = (int(outputs.pop_valid), 0, 0, outputs.occupancy, int(outputs.init_done))
            if outputs.pop_valid:
                wanted = (1, outputs.pop_entry[0], outputs.pop_entry[1], outputs.occupancy, int(outputs.init_done))
                pops += 1
            else:
                seen = (seen[0], 0, 0, seen[3], seen[4])
            if seen != wanted:
                mismatches += 1
                if mismatches <= 5:
                    print(f"  cycle {cycles - 1}: testbench saw {seen}, model gives {wanted}")
    if mismatches:
        print(f"FAIL  replay: {mismatches:,} of {cycles:,} cycles differ")
    else:
        print(f"pass  replay: {cycles:,} cycles and {pops:,} pops equal to the model")
    print(f"{0 if mismatches else 1} passed, {1 if mismatches else 0} failed")
    return 1 if mismatches else 0


def main():
    parser = argparse.ArgumentParser(description="Heap pipeline checks")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=FAULTS,
                        help="run against a model with this fault, which must fail")
    parser.add_argument("--case", action="append", help="run only this case")
    parser.add_argument("--replay", metavar="TRACE", help="compare a testbench trace with the model")
    args = parser.parse_args()
    faults = (args.fault,) if args.fault else ()
    if args.fault:
        print(f"model fault: {args.fault}", flush=True)
    if args.replay:
        return replay(args.replay, faults)

    passed = 0
    failed = 0
    for number, (name, case) in enumerate(CASES):
        if args.case and name not in args.case:
            continue
        bench = Bench(faults, args.seed * 100 + number).start()
        start = time.time()
        try:
            detail = case(bench)
            passed += 1
            print(f"pass  {name}: {detail} ({time.time() - start:.1f} s)", flush=True)
        except (Failure, AssertionError) as failure:
            failed += 1
            print(f"FAIL  {name}: {failure} ({time.time() - start:.1f} s)", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cycle model of the Jijiga-PA partition vertex path and of the engine."""

import argparse
import math
import os
import sys
from collections import deque

STORE_POSITIONS = 512
STORE_QUADS = 128
TABLE_ENTRIES = 8
LINK_CREDITS = 8
CORES = 8
SEQUENCE_NUMBERS = 1024
STEADY_FROM = 8

PATH_GATE = 1.6
ENGINE_GATE = 1.5
GATED_WORKLOAD = "opt64"

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def bank_xor(address):
    return (address ^ address >> 3 ^ address >> 6) & 7


def bank_mod8(address):
    return address & 7


BANK_MAPS = {"xor": bank_xor, "mod8": bank_mod8}


# Workload file

def load_workload(path):
    words = []
    with open(path) as source:
        for line in source:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    meshlets = []
    position = 0
    while words[position] != 0:
        header = words[position]
        vertex_count = header >> 16 & 0x1FF
        primitive_count = header & 0x1FF
        records = []
        for word in words[position + 1:position + 1 + primitive_count]:
            records.append((word & 0xFF, word >> 8 & 0xFF, word >> 16 & 0xFF, word >> 24 & 1, word >> 25 & 0xF))
        meshlets.append((vertex_count, records))
        position += 1 + primitive_count
    return meshlets


# Unpack

def unpack(vertex_count, records, view_enable):
    """One entry per unpack cycle: None, or a pair (tri0, tri1, last)."""
    quads = [records[q:q + 4] for q in range(0, len(records), 4)]
    steps = []
    pending = None
    for q, quad in enumerate(quads):
        survivors = [
            (i0, i1, i2) for i0, i1, i2, cull, mask in quad
            if not cull and mask & view_enable and max(i0, i1, i2) < vertex_count
        ]
        pairs = []
        if pending is not None:
            pairs.append((pending, survivors.pop(0) if survivors else None))
            pending = None
        while len(survivors) >= 2:
            pairs.append((survivors.pop(0), survivors.pop(0)))
        if survivors:
            pending = survivors.pop()

        final = q == len(quads) - 1
        if final and pending is not None:
            pairs.append((pending, None))
        if final and not pairs:
            pairs.append((None, None))
        last = len(pairs) - 1 if final else -1
        steps += [(tri0, tri1, n == last) for n, (tri0, tri1) in enumerate(pairs)] or [None]
    return steps


# Bank arbitration

def arbitrate(pair, base, held, bank):
    """Cycles the pair spends in arbitration, reads made, and the held slots it leaves."""
    slots = []
    for triangle in pair[:2]:
        if triangle is not None:
            slots += [(base + i) % STORE_POSITIONS for i in triangle]

    # A later slot with the address of an earlier one takes the same read.
    pending = []
    for address in slots:
        if address not in held and address not in pending:
            pending.append(address)
    reads = len(pending)

    cycles = 0
    while pending or cycles == 0:
        cycles += 1
        first_row = {}
        waiting = []
        for address in pending:
            row = address >> 3
            if first_row.setdefault(bank(address), row) != row:
                waiting.append(address)
        pending = waiting

    # An invalid triangle leaves its three held slots invalid.
    return cycles, reads, set(slots)


class Meshlet:
    def __init__(self, number, vertex_count, records, view_enable):
        self.number = number
        self.sequence = number % SEQUENCE_NUMBERS
        self.vertex_count = vertex_count
        self.quads = math.ceil(len(records) / 4)
        self.beats = 1 + vertex_count + self.quads
        self.steps = unpack(vertex_count, records, view_enable)
        self.triangles = sum((s[0] is not None) + (s[1] is not None) for s in self.steps if s)
        self.ready = None

    def place(self, base, bank):
        # Held slots are invalid at each meshlet's first pair.
        held = set()
        self.schedule = []
        for step in self.steps:
            if step is None:
                self.schedule.append(None)
                continue
            cycles, reads, held = arbitrate(step, base, held, bank)
            valid = (step[0] is not None) + (step[1] is not None)
            self.schedule.append((cycles, reads, valid, step[2]))


# Partition

class Partition:
    def __init__(self, bank, queue_depth, gap, preloaded=False):
        self.bank = bank
        self.queue_depth = queue_depth
        self.gap = gap
        self.preloaded = preloaded

        # link receiver and stores
        self.fifo = deque()
        self.credit_return = deque()
        self.positions_used = 0
        self.quads_used = 0
        self.table = 0
        self.position_write = 0
        self.beats_left = 0

        # unpack, pair queue, arbiter
        self.received = deque()
        self.unpacking = None
        self.step = 0
        self.pair_queue = deque()
        self.arbiter = None
        self.heads = deque()
        self.turn_from = None
        self.frees = deque()

    def preload(self, meshlet):
        meshlet.place(self.position_write, self.bank)
        self.position_write = (self.position_write + meshlet.vertex_count) % STORE_POSITIONS
        meshlet.ready = 0
        self.received.append(meshlet)
        self.heads.append(meshlet)

    def receive(self, now):
        while self.frees and self.frees[0][0] <= now:
            _, meshlet = self.frees.popleft()
            self.positions_used -= meshlet.vertex_count
            self.quads_used -= meshlet.quads
            self.table -= 1

        if not self.fifo or self.fifo[0][0] > now:
            return
        _, meshlet, kind = self.fifo[0]
        if kind == "header":
            if self.table == TABLE_ENTRIES:
                return
            self.table += 1
            meshlet.place(self.position_write, self.bank)
            self.position_write = (self.position_write + meshlet.vertex_count) % STORE_POSITIONS
            self.beats_left = meshlet.beats - 1
        elif kind == "position":
            if self.positions_used == STORE_POSITIONS:
                return
            self.positions_used += 1
            self.beats_left -= 1
        else:
            if self.quads_used == STORE_QUADS:
                return
            self.quads_used += 1
            self.beats_left -= 1
        self.fifo.popleft()
        self.credit_return.append(now + 2)

        # first quad read next cycle, head reported with its unpack
        if self.beats_left == 0:
            meshlet.ready = now + 2
            self.received.append(meshlet)
            self.heads.append(meshlet)

    def head(self, now):
        if self.heads and self.heads[0].ready <= now:
            return self.heads[0].sequence
        return None

    def grant(self, now):
        # The grant comes one cycle after the last pair is on the spine, and a pair
        # is on the spine three cycles after it enters arbitration. Setting the
        # flag here leaves exactly gap idle cycles when the next pair is queued.
        self.turn_from = now + self.gap - 3

    def issue(self, now, spine):
        if self.arbiter is None and self.pair_queue:
            ready, meshlet, entry = self.pair_queue[0]
            holds_turn = self.preloaded or (self.turn_from is not None and self.turn_from <= now)
            if ready <= now and holds_turn and meshlet is self.heads[0]:
                self.pair_queue.popleft()
                self.arbiter = (now + entry[0] - 1, meshlet, entry)
                if entry[3]:
                    self.heads.popleft()
                    self.turn_from = None

        if self.arbiter is not None and self.arbiter[0] == now:
            _, meshlet, entry = self.arbiter
            self.arbiter = None
            # vertex read, crossbar, spine
            spine.append((now + 3, meshlet, entry))
            if entry[3]:
                self.frees.append((now + 1, meshlet))

    def unpack(self, now):
        if self.unpacking is None:
            if not self.received or self.received[0].ready > now:
                return
            self.unpacking = self.received.popleft()
            self.step = 0
        entry = self.unpacking.schedule[self.step]
        if entry is not None:
            if len(self.pair_queue) >= self.queue_depth:
                return
            self.pair_queue.append((now + 1, self.unpacking, entry))
        self.step += 1
        if self.step == len(self.unpacking.schedule):
            self.unpacking = None


# Runs

class Result:
    def __init__(self):
        self.ends = {}
        self.triangles = {}

    def spine(self, cycle, meshlet, entry):
        self.triangles[meshlet.number] = self.triangles.get(meshlet.number, 0) + entry[2]
        if entry[3]:
            self.ends[meshlet.number] = cycle

    def rate(self, first):
        last = max(self.ends)
        first = min(first, last)
        triangles = sum(self.triangles[m] for m in range(first, last + 1))
        start = self.ends[first - 1] if first > 0 else 0
        return triangles / (self.ends[last] - start)


def run_path(workload, bank, queue_depth, view_enable):
    partition = Partition(bank, queue_depth, gap=0, preloaded=True)
    for number, (vertex_count, records) in enumerate(workload):
        partition.preload(Meshlet(number, vertex_count, records, view_enable))
    result = Result()
    now = 0
    while len(result.ends) < len(workload):
        spine = []
        partition.issue(now, spine)
        partition.unpack(now)
        for event in spine:
            result.spine(*event)
        now += 1
    return result


def run_engine(workload, bank, queue_depth, gap, view_enable, limit=10_000_000):
    partitions = [Partition(bank, queue_depth, gap) for _ in range(CORES)]
    beats = [deque() for _ in range(CORES)]
    for number, (vertex_count, records) in enumerate(workload):
        meshlet = Meshlet(number, vertex_count, records, view_enable)
        core = number % CORES
        beats[core].append((meshlet, "header"))
        beats[core] += [(meshlet, "position")] * vertex_count
        beats[core] += [(meshlet, "primitive")] * meshlet.quads
    credits = [LINK_CREDITS] * CORES

    result = Result()
    expected = 0
    held = False
    in_flight = []
    now = 0
    while len(result.ends) < len(workload):
        # turn grant from registered heads
        if not held:
            for partition in partitions:
                if partition.head(now) == expected:
                    partition.grant(now)
                    held = True
                    break

        # cores and links
        for core, partition in enumerate(partitions):
            while partition.credit_return and partition.credit_return[0] <= now:
                partition.credit_return.popleft()
                credits[core] += 1
            if credits[core] and beats[core]:
                credits[core] -= 1
                partition.fifo.append((now + 2, *beats[core].popleft()))
            partition.receive(now)

        for partition in partitions:
            partition.issue(now, in_flight)
            partition.unpack(now)

        # spine into the output FIFO, turn ends on the last pair
        for event in [e for e in in_flight if e[0] == now]:
            result.spine(*event)
            if event[2][3]:
                expected = (expected + 1) % SEQUENCE_NUMBERS
                held = False
        in_flight = [e for e in in_flight if e[0] > now]

        now += 1
        if now > limit:
            raise RuntimeError("engine model did not finish")
    return result


def pair_statistics(workload, bank, view_enable):
    pairs = cycles = reads = survivors = 0
    base = 0
    for number, (vertex_count, records) in enumerate(workload):
        meshlet = Meshlet(number, vertex_count, records, view_enable)
        meshlet.place(base, bank)
        base = (base + vertex_count) % STORE_POSITIONS
        survivors += meshlet.triangles
        for entry in filter(None, meshlet.schedule):
            pairs += 1
            cycles += entry[0]
            reads += entry[1]
    return survivors / len(workload), pairs, cycles / pairs, reads / pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gap", type=int, default=6, help="idle output cycles between meshlets (default 6)")
    parser.add_argument("--pair-queue", type=int, default=4, help="pair queue entries (default 4)")
    parser.add_argument("--view-enable", type=lambda text: int(text, 0), default=0xF)
    parser.add_argument("--cases", default=CASES, help="folder of the workload files")
    parser.add_argument("workloads", nargs="*", default=["opt64", "tile8", "tile16"])
    args = parser.parse_args()
    if args.gap < 3:
        parser.error("the grant round trip leaves at least 3 idle cycles")

    print(f"Turn gap {args.gap} cycles, pair queue {args.pair_queue} entries, "
          f"steady window from meshlet {STEADY_FROM} to the last.")
    print("path: triangles per clock of one partition with its stores preloaded")
    print(f"engine: triangles per clock at the output, {CORES} cores in round robin")
    print()
    print(f"{'workload':9} {'banks':5} {'meshlets':>8} {'survivors':>9} {'pairs':>6} "
          f"{'cycles/pair':>11} {'reads/pair':>10} {'path':>6} {'engine':>6}")

    figures = {}
    for name in args.workloads:
        workload = load_workload(os.path.join(args.cases, f"{name}.mem"))
        for label, bank in BANK_MAPS.items():
            survivors, pairs, cycles, reads = pair_statistics(workload, bank, args.view_enable)
            path = run_path(workload, bank, args.pair_queue, args.view_enable).rate(STEADY_FROM)
            engine = run_engine(workload, bank, args.pair_queue, args.gap, args.view_enable).rate(STEADY_FROM)
            figures[name, label] = path, engine
            print(f"{name:9} {label:5} {len(workload):8} {survivors:9.1f} {pairs:6} "
                  f"{cycles:11.3f} {reads:10.2f} {path:6.3f} {engine:6.3f}")
    print()

    missed = 0
    if (GATED_WORKLOAD, "xor") in figures:
        path, engine = figures[GATED_WORKLOAD, "xor"]
        for figure, value, gate in (("path", path, PATH_GATE), ("engine", engine, ENGINE_GATE)):
            verdict = "pass" if value >= gate else "FAIL"
            print(f"gate {GATED_WORKLOAD} {figure} {value:.3f} (at least {gate}) {verdict}")
            missed += value < gate
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Saturation throughput of eight ports under uniform forwarded traffic, for the
crossbar allocator as built and for ideal matchings that look into each region."""

import argparse
import collections
import random
import time

PORTS = 8
CLASSES = 4
LINK_RATE = 0.797
STAGING = 8
STAGING_DELAY = 5
WARMUP = 2000

# The far end's credit is away from the region for 70 of the 74 ns round trip
# (specification, Credit loop and region defaults), 32 in and 38 back.
ARRIVE_DELAY = 32
RETURN_DELAY = 38

OUTPUT, SEQUENCE, SERVED, ARRIVAL = range(4)


def round_robin(wants, pointer):
    upper = [k for k in wants if k >= pointer]
    return min(upper) if upper else min(wants)


def max_matching(offers):
    owner = {}

    def augment(i, seen):
        for o in sorted(offers[i], key=lambda o: offers[i][o][0]):
            if o in seen:
                continue
            seen.add(o)
            if o not in owner or augment(owner[o], seen):
                owner[o] = i
                return True
        return False

    busy = [i for i in range(PORTS) if offers[i]]
    for i in sorted(busy, key=lambda i: min(v[0] for v in offers[i].values())):
        augment(i, set())
    return {i: o for o, i in owner.items()}


class Fabric:
    staging = STAGING
    stage_delay = STAGING_DELAY

    def __init__(self, seed, size):
        self.rng = random.Random(seed)
        self.regions = [[[] for c in range(CLASSES)] for i in range(PORTS)]
        self.credit = [[size] * CLASSES for i in range(PORTS)]
        self.free = [self.staging] * PORTS
        self.queue = [0] * PORTS
        self.phase = [self.rng.random() for o in range(PORTS)]
        self.sent = [0] * PORTS
        self.received = [0] * PORTS
        self.events = collections.defaultdict(list)
        self.sequence = 0

    def run(self, cycles):
        rng = self.rng
        events = self.events
        for t in range(cycles):
            for kind, a, b, o in events.pop(t, ()):
                if kind == "arrive":
                    self.regions[a][b].append([o, self.sequence, False, t])
                    self.sequence += 1
                    if t >= WARMUP:
                        self.received[a] += 1
                elif kind == "credit":
                    self.credit[a][b] += 1
                elif kind == "staged":
                    self.queue[o] += 1
                else:
                    self.free[o] += 1

            # far ends send in any pool with credit
            for i in range(PORTS):
                if rng.random() < LINK_RATE:
                    open_pools = [c for c in range(CLASSES) if self.credit[i][c]]
                    if open_pools:
                        c = rng.choice(open_pools)
                        self.credit[i][c] -= 1
                        o = rng.randrange(PORTS - 1)
                        o += o >= i
                        events[t + ARRIVE_DELAY].append(("arrive", i, c, o))

            # links drain staging, a slot with nothing staged is lost
            for o in range(PORTS):
                self.phase[o] += LINK_RATE
                if self.phase[o] < 1.0:
                    continue
                self.phase[o] -= 1.0
                if self.queue[o]:
                    self.queue[o] -= 1
                    events[t + 1].append(("freed", 0, 0, o))
                    if t >= WARMUP:
                        self.sent[o] += 1

            for i, o, c, reclaimed in self.allocate(t):
                self.free[o] -= 1
                events[t + self.stage_delay].append(("staged", 0, 0, o))
                for k in range(reclaimed):
                    events[t + RETURN_DELAY].append(("credit", i, c, 0))

        scale = 1000.0 / (cycles - WARMUP)
        rates = [min(s, r) * scale for s, r in zip(self.sent, self.received)]
        return min(rates), sum(rates) / PORTS


class IdealFabric(Fabric):
    def __init__(self, seed, size, lookahead, immediate):
        super().__init__(seed, size)
        self.lookahead = lookahead
        self.immediate = immediate

    def allocate(self, t):
        offers = []
        for i in range(PORTS):
            best = {}
            for c, region in enumerate(self.regions[i]):
                for index in range(min(self.lookahead, len(region))):
                    slot = region[index]
                    o = slot[OUTPUT]
                    if slot[SERVED] or not self.free[o]:
                        continue
                    if o not in best or slot[SEQUENCE] < best[o][0]:
                        best[o] = (slot[SEQUENCE], c, index)
            offers.append(best)

        grants = []
        for i, o in max_matching(offers).items():
            sequence, c, index = offers[i][o]
            region = self.regions[i][c]
            if self.immediate:
                del region[index]
                reclaimed = 1
            else:
                region[index][SERVED] = True
                reclaimed = 0
                while region and region[0][SERVED]:
                    region.pop(0)
                    reclaimed += 1
            grants.append((i, o, c, reclaimed))
        return grants


class ProjectFabric(Fabric):
    stage_delay = STAGING_DELAY + 1
    tag_delay = 3

    def __init__(self, seed, size):
        super().__init__(seed, size)
        self.s1_request = {}
        self.s1_grant = set()
        self.s1_region = set()
        self.output_pointer = [0] * PORTS
        self.input_pointer = [0] * PORTS
        self.age = [[0] * CLASSES for i in range(PORTS)]
        self.popped = set()
        self.last_class = [0] * PORTS

    def visible(self, region, index, t):
        return len(region) > index and region[index][ARRIVAL] + self.tag_delay <= t

    def allocate(self, t):
        # second stage, two rounds from the registers
        accept1 = {}
        for i in range(PORTS):
            offered = [o for o in range(PORTS) if (i, o) in self.s1_grant]
            if offered:
                accept1[i] = round_robin(offered, self.input_pointer[i])
        output_busy = set(accept1.values())
        grant2 = collections.defaultdict(list)
        for o in range(PORTS):
            column = [i for i in range(PORTS) if (i, o) in self.s1_request and i not in accept1]
            if column and o not in output_busy:
                grant2[round_robin(column, self.output_pointer[o])].append(o)
        match = dict(accept1)
        for i, offered in grant2.items():
            match[i] = round_robin(offered, self.input_pointer[i])

        # first stage, heads before this cycle's match
        pending = {o for i, o in self.s1_request}
        room = [self.free[o] - (o in pending) >= 1 for o in range(PORTS)]
        request = {}
        stale_request = set()
        region_request = set()
        empty = set()
        for i in range(PORTS):
            start = (self.last_class[i] + 1) % CLASSES
            heads = collections.defaultdict(list)
            for c, region in enumerate(self.regions[i]):
                if not self.visible(region, 0, t):
                    empty.add((i, c))
                    continue
                o = region[0][OUTPUT]
                same = self.visible(region, 1, t) and region[1][OUTPUT] == o
                stale = (i, c) in self.s1_region and not same
                urgent = c >= 2 or (self.age[i][c] == 3 and (i, c) not in self.popped)
                if room[o]:
                    heads[o].append((stale, not urgent, (c - start) % CLASSES, c))
            for o, candidates in heads.items():
                fresh = [h for h in candidates if not h[0]] or candidates
                stale, _, _, c = min(fresh)
                request[(i, o)] = c
                region_request.add((i, c))
                if stale:
                    stale_request.add((i, o))

        grant1 = set()
        for o in range(PORTS):
            column = [i for i in range(PORTS) if (i, o) in request]
            if column:
                grant1.add((round_robin(column, self.output_pointer[o]), o))

        # stale heads leaving now are dropped on their way into the register
        for i, o in stale_request:
            if match.get(i) == o:
                del request[(i, o)]
                grant1.discard((i, o))

        grants = []
        for i, o in match.items():
            c = self.s1_request[(i, o)]
            head = self.regions[i][c].pop(0)
            assert head[OUTPUT] == o
            grants.append((i, o, c, 1))

        for i, o in accept1.items():
            self.output_pointer[o] = i + 1
            self.input_pointer[i] = o + 1
        for i in range(PORTS):
            for c in range(CLASSES):
                if (i, c) in self.popped or (i, c) in empty:
                    self.age[i][c] = 0
                else:
                    self.age[i][c] = min(self.age[i][c] + 1, 3)
        for i, c in self.popped:
            self.last_class[i] = c
        self.popped = {(i, self.s1_request[(i, o)]) for i, o in match.items()}
        self.s1_request = request
        self.s1_grant = grant1
        self.s1_region = region_request
        return grants


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--staging", type=int, default=STAGING)
    args = parser.parse_args()
    Fabric.staging = args.staging

    rows = [
        ("(a) maximum matching, region heads", lambda s: IdealFabric(args.seed, s, 1, False)),
        ("(b) two-round allocator as built", lambda s: ProjectFabric(args.seed, s)),
    ]
    for lookahead in (2, 4, 8, 24):
        rows.append((f"(c) first {lookahead} entries, in-order reclaim",
                     lambda s, k=lookahead: IdealFabric(args.seed, s, k, False)))
    rows.append(("(d) per-output queues, immediate reclaim", lambda s: IdealFabric(args.seed, s, 10 ** 6, True)))

    began = time.time()
    print(f"uniform forwarded traffic, seed {args.seed}, {args.cycles} cycles ({WARMUP} warm-up), staging {args.staging}")
    print("flits per 1,000 cycles per port, minimum / mean over ports, each way")
    print(f"{'allocator':48} {'region 24':>13} {'region 48':>13}")
    for name, build in rows:
        cells = []
        for size in (24, 48):
            low, mean = build(size).run(args.cycles)
            cells.append(f"{low:6.1f} /{mean:6.1f}")
        print(f"{name:48} {cells[0]:>13} {cells[1]:>13}")
    print(f"run time {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()

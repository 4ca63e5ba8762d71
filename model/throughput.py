#!/usr/bin/env python3
"""Cycle-level throughput model of the fragment link and the four slices."""

import argparse
import collections
import random


def make_tiles(count, seed, mix):
    rng = random.Random(seed)
    sizes, weights = zip(*mix)
    tiles = []
    for _ in range(count):
        size = rng.choices(sizes, weights)[0]
        pixels = min(256, max(1, size // 4))
        fragments = [rng.randrange(pixels) for _ in range(size)]
        tiles.append(fragments)
    return tiles


class Slice:
    def __init__(self, index, args, rng):
        self.index = index
        self.args = args
        self.rng = rng
        self.fifo = collections.deque()
        self.arrivals = collections.deque()
        self.walks = []
        self.decide_queue = collections.deque()
        self.write_queue = collections.deque()
        self.pending = collections.Counter()
        self.list_length = collections.Counter()
        self.resolve_left = 0
        self.tile_done = False
        self.inserted = 0
        self.port_reads = 0
        self.port_writes = 0
        self.resolve_cycles = 0
        self.wait_pixel = 0
        self.wait_slot = 0

    def idle(self):
        return (not self.walks and not self.decide_queue and not self.write_queue)

    def step(self, cycle, credits_out):
        args = self.args

        # take fragments that reach the FIFO this cycle
        while self.arrivals and self.arrivals[0][0] <= cycle:
            self.fifo.append(self.arrivals.popleft()[1])
        assert len(self.fifo) <= args.fifo_depth, "FIFO overflow"

        # resolve blocks insertion
        if self.resolve_left:
            self.resolve_left -= 1
            self.resolve_cycles += 1
            return

        pool_busy = False

        # write-back first, in decide order
        if self.write_queue:
            writes = self.write_queue[0]
            writes[1] -= 1
            pool_busy = True
            self.port_writes += 1
            if writes[1] == 0:
                self.write_queue.popleft()
                self.pending[writes[0]] -= 1
                self.finish_if_last(writes)

        # walk slots: a hop is one port cycle then one correction cycle
        for walk in self.walks:
            if walk["wait"]:
                walk["wait"] -= 1
            elif walk["hops"] and not pool_busy:
                pool_busy = True
                self.port_reads += 1
                walk["hops"] -= 1
                walk["wait"] = 1
        finished = [w for w in self.walks if not w["wait"] and not w["hops"]]
        for walk in finished:
            self.walks.remove(walk)
            self.decide_queue.append([cycle + args.decide_latency, walk])

        # decide, in issue order
        if self.decide_queue and self.decide_queue[0][0] <= cycle:
            walk = self.decide_queue.popleft()[1]
            count = args.writes_base + (1 if self.rng.random() < args.writes_extra else 0)
            if self.rng.random() < args.grow:
                self.list_length[walk["pixel"]] = min(args.list_limit, self.list_length[walk["pixel"]] + 1)
            self.inserted += 1
            if count:
                self.write_queue.append([walk["pixel"], count, walk["last"]])
            else:
                self.pending[walk["pixel"]] -= 1
                self.finish_if_last([walk["pixel"], 0, walk["last"]])

        # issue in order
        if self.fifo and len(self.walks) < args.walk_slots and not self.tile_done:
            tile_first, tile_last, pixel = self.fifo[0]
            if tile_first and self.inserted and not self.idle():
                pass
            elif self.pending[pixel]:
                self.wait_pixel += 1
            else:
                if tile_first:
                    self.list_length.clear()
                self.fifo.popleft()
                credits_out.append((cycle + args.credit_latency, self.index))
                self.pending[pixel] += 1
                hops = self.list_length[pixel]
                self.walks.append({"pixel": pixel, "hops": hops, "wait": args.head_cycles, "last": tile_last})
        elif self.fifo and len(self.walks) >= args.walk_slots:
            self.wait_slot += 1

        if self.tile_done and self.idle():
            self.tile_done = False
            self.resolve_left = args.resolve_cycles

    def finish_if_last(self, writes):
        if writes[2]:
            self.tile_done = True


def run(args):
    rng = random.Random(args.seed + 1)
    tiles = make_tiles(args.tiles, args.seed, [(400, 60), (150, 25), (1100, 15)])
    total = sum(len(t) for t in tiles)
    slices = [Slice(k, args, rng) for k in range(args.slices)]

    credit = [0] * args.slices
    credits_in_flight = collections.deque()
    for k in range(args.slices):
        for _ in range(args.fifo_depth):
            credits_in_flight.append((0, k))
    free_queue = collections.deque(range(args.slices))
    open_tiles = []
    next_tile = 0
    sent = 0
    link_busy = 0
    cycle = 0
    start = None

    while True:
        # credits reaching the rasterizer
        still = collections.deque()
        for when, k in credits_in_flight:
            if when <= cycle:
                credit[k] += 1
            else:
                still.append((when, k))
        credits_in_flight = still

        # start a tile on the queue head once every open tile has sent its first
        if next_tile < len(tiles) and free_queue and all(t["sent"] for t in open_tiles):
            open_tiles.append({"slice": free_queue.popleft(), "fragments": tiles[next_tile], "sent": 0})
            next_tile += 1

        # oldest open tile whose slice has a credit
        for tile in open_tiles:
            k = tile["slice"]
            if credit[k]:
                credit[k] -= 1
                index = tile["sent"]
                fragment = (index == 0, index == len(tile["fragments"]) - 1, tile["fragments"][index])
                slices[k].arrivals.append((cycle + args.link_latency + k, fragment))
                tile["sent"] += 1
                sent += 1
                link_busy += 1
                if start is None:
                    start = cycle
                if tile["sent"] == len(tile["fragments"]):
                    open_tiles.remove(tile)
                    free_queue.append(k)
                break

        returned = []
        for s in slices:
            s.step(cycle, returned)
        credits_in_flight.extend(returned)
        cycle += 1

        done = (sent == total and all(s.idle() and not s.fifo and not s.arrivals
                                      and not s.resolve_left and not s.tile_done for s in slices))
        if done or cycle > 50 * total:
            break

    cycles = cycle - start
    return total, cycles, slices


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tiles", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--fifo-depth", type=int, default=8)
    parser.add_argument("--walk-slots", type=int, default=2)
    parser.add_argument("--head-cycles", type=int, default=2)
    parser.add_argument("--writes-base", type=int, default=1)
    parser.add_argument("--writes-extra", type=float, default=0.3,
                        help="probability of a second pool write")
    parser.add_argument("--decide-latency", type=int, default=2)
    parser.add_argument("--resolve-cycles", type=int, default=520)
    parser.add_argument("--list-limit", type=int, default=8)
    parser.add_argument("--grow", type=float, default=0.73,
                        help="probability that an insertion lengthens its list")
    parser.add_argument("--link-latency", type=int, default=2)
    parser.add_argument("--credit-latency", type=int, default=3)
    args = parser.parse_args()

    print(f"running {args.tiles} tiles, seed {args.seed}")
    total, cycles, slices = run(args)
    inserted = sum(s.inserted for s in slices)
    print(f"fragments {total}, inserted {inserted}, cycles {cycles}")
    for s in slices:
        print(f"slice {s.index}: inserted {s.inserted}, pool reads {s.port_reads}, pool writes {s.port_writes}, "
              f"resolve {s.resolve_cycles}, same-pixel waits {s.wait_pixel}, slot waits {s.wait_slot}, "
              f"port or resolve busy {(s.port_reads + s.port_writes + s.resolve_cycles) / cycles:.2f}")
    hops = sum(s.port_reads for s in slices) / inserted
    print(f"mean walk {hops:.2f} entries")
    print(f"FIGURE fragments_per_cycle {total / cycles:.3f}")


if __name__ == "__main__":
    main()

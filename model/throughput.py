#!/usr/bin/env python3
"""Cycle-level throughput model of the fragment link and the four slices."""

import argparse
import collections
import random


def make_tiles(count, seed, mix, exact, fragments_per_pixel):
    rng = random.Random(seed)
    sizes, weights = zip(*mix)

    # Deal the tile sizes in their exact shares and shuffle them, as the testbench does
    dealt = None
    if exact:
        total = sum(weights)
        counts = [round(count * w / total) for w in weights]
        counts[0] += count - sum(counts)
        dealt = [s for s, n in zip(sizes, counts) for _ in range(n)]
        rng.shuffle(dealt)

    tiles = []
    for k in range(count):
        size = dealt[k] if dealt else rng.choices(sizes, weights)[0]
        pixels = min(256, max(1, int(size / fragments_per_pixel)))
        fragments = [rng.randrange(pixels) for _ in range(size)]
        tiles.append(fragments)
    return tiles


class PlanSlice:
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


# Slice pipeline of insert_ctrl
class RtlSlice:

    def __init__(self, index, args, rng):
        self.index = index
        self.args = args
        self.rng = rng
        self.fifo = collections.deque()
        self.arrivals = collections.deque()
        self.mode = "run"
        self.tile_open = False
        self.closing = False
        self.phase = 0
        self.slots = [None, None]
        self.early_age = 0
        self.contexts = collections.deque()
        self.pending = collections.deque()
        self.queue = collections.deque()
        self.second = None
        self.tokens = collections.deque()
        self.inflight = 0
        self.list_length = collections.Counter()
        self.listed = set()
        self.resolve_left = 0
        self.tile_done = False
        self.inserted = 0
        self.port_reads = 0
        self.port_writes = 0
        self.port_idle = 0
        self.busy_cycles = 0
        self.drain_cycles = 0
        self.resolve_cycles = 0
        self.resolves = 0
        self.wait_pixel = 0
        self.wait_context = 0
        self.wait_slot = 0
        self.hold_cycles = 0
        self.fresh = 0
        self.ahead_reads = 0

    def idle(self):
        return (self.slots == [None, None] and not self.tokens and not self.contexts and not self.queue
                and not self.pending and self.second is None)

    def resolve_length(self):
        entries = sum(self.list_length.values())
        return max(self.args.resolve_floor, self.args.resolve_cycles + round(self.args.resolve_per_entry * entries))

    def step(self, cycle, credits_out):
        args = self.args

        # take fragments that reach the FIFO this cycle
        while self.arrivals and self.arrivals[0][0] <= cycle:
            self.fifo.append(self.arrivals.popleft()[1])
        assert len(self.fifo) <= args.fifo_depth, "FIFO overflow"

        owner = self.phase
        self.phase ^= 1

        # resolve holds the slice, then clears the head-valid bits
        if self.mode == "resolve":
            self.resolve_left -= 1
            self.resolve_cycles += 1
            if self.resolve_left == 0:
                self.mode = "run"
                self.tile_open = False
                self.closing = False
                self.listed.clear()
                self.list_length.clear()
            return

        # hold insertion walks while the write queue lacks room for their write-backs
        hold = len(self.queue) + self.inflight > args.queue_depth - 2
        if hold:
            self.hold_cycles += 1

        slot = self.slots[owner]
        owner_free = slot is None or (slot["state"] == "walk" and slot["reads"] == 0)
        walk_continue = (slot is not None and not hold
                         and (slot["state"] in ("head", "held") or (slot["state"] == "walk" and slot["reads"])))

        # issue of the FIFO head
        frag = self.fifo[0] if self.fifo else None
        in_run = self.mode == "run"
        frag_ready = in_run and frag is not None and not self.closing and frag[2] not in self.pending
        listed = frag is not None and frag[2] in self.listed
        common = frag_ready and len(self.contexts) < args.contexts and len(self.pending) < args.pending
        early_ready = self.early_age >= 2
        issue_early = common and listed and early_ready and owner_free
        issue_late = common and listed and self.early_age == 0 and owner_free
        issue_fresh = common and not listed
        issue = issue_early or issue_late or issue_fresh
        walk_start = issue_early and not hold
        walk_read = walk_continue or walk_start

        # one pool access a cycle, walk reads first; a head write waits for issue's head reads unless it has priority
        command = self.queue[0] if self.queue else None
        pop = command is not None and not (command["pool"] and walk_read)
        head_busy = args.head_write_priority and pop and command["head"]
        if head_busy:
            issue_late = False
            issue = issue_early or issue_fresh
        early_read = frag_ready and listed and self.early_age == 0 and not issue_late and not head_busy
        if not args.head_write_priority:
            pop = pop and not (command["head"] and (early_read or issue_late))
        head_written = pop and command["head"]

        # read the head of the fragment behind the issuing one while the head port is free
        ahead_read = False
        if args.next_head_read and (issue_early or issue_fresh) and not head_written and len(self.fifo) > 1:
            following = self.fifo[1]
            ahead_read = (not frag[1] and not following[0] and following[2] in self.listed
                          and following[2] not in self.pending and following[2] != frag[2])
            self.ahead_reads += ahead_read

        if not in_run or self.closing:
            self.drain_cycles += 1
        if in_run and frag is not None:
            self.busy_cycles += 1
            if frag[2] in self.pending:
                self.wait_pixel += 1
            elif frag_ready and len(self.contexts) >= args.contexts:
                self.wait_context += 1
            elif common and listed and not owner_free:
                self.wait_slot += 1

        if walk_read:
            self.port_reads += 1
        elif pop and command["pool"]:
            self.port_writes += 1
        elif in_run and frag is not None:
            self.port_idle += 1
        if pop:
            self.queue.popleft()
            if command["head"]:
                self.listed.add(command["pixel"])
            if command["release"]:
                self.pending.popleft()

        # advance the owner slot
        def read(walk):
            walk["reads"] -= 1
            self.inflight += 1
            self.tokens.append((cycle + args.token_latency, walk["context"], walk["reads"] == 0))

        if issue_early or issue_late:
            context = {"pixel": frag[2], "done": None, "last": frag[1]}
            length = self.list_length[frag[2]]
            if issue_late:
                walk = {"state": "head", "reads": length, "context": context}
            elif hold:
                walk = {"state": "held", "reads": length, "context": context}
            else:
                walk = {"state": "walk", "reads": length, "context": context}
                read(walk)
            self.slots[owner] = walk
        elif slot is not None:
            if slot["state"] == "walk" and slot["reads"] == 0:
                self.slots[owner] = None
            elif walk_continue:
                slot["state"] = "walk"
                read(slot)
            else:
                slot["state"] = "held"

        # token stage three: one write-back of a changed survivor may join the queue here
        flush = False
        while self.tokens and self.tokens[0][0] <= cycle:
            _, context, last = self.tokens.popleft()
            self.inflight -= 1
            if self.rng.random() < args.flush_rate:
                flush = True
                self.queue.append({"pool": True, "head": False, "release": False, "pixel": context["pixel"],
                                   "last": False})
            if last:
                context["done"] = cycle + 1

        # complete insertions in issue order
        if self.second is not None:
            if not flush and not hold:
                self.queue.append(self.second)
                self.second = None
                self.contexts.popleft()
        elif self.contexts and self.contexts[0]["done"] is not None and self.contexts[0]["done"] <= cycle \
                and not flush and not hold:
            context = self.contexts[0]
            pixel = context["pixel"]
            chance = args.grow if self.list_length[pixel] else args.grow_empty
            grow = self.rng.random() < chance and self.list_length[pixel] < args.list_limit
            if grow:
                self.list_length[pixel] += 1
            pool = self.rng.random() < args.writes_base
            extra = self.rng.random() < args.writes_extra
            first = {"pool": pool, "head": grow, "release": not extra, "pixel": pixel, "last": context["last"]}
            self.queue.append(first)
            self.inserted += 1
            if extra:
                self.second = {"pool": True, "head": False, "release": True, "pixel": pixel,
                               "last": context["last"]}
            else:
                self.contexts.popleft()
        assert len(self.queue) <= args.queue_depth, "write queue overflow"

        # take the issued fragment
        if issue:
            self.fifo.popleft()
            credits_out.append((cycle + args.credit_latency, self.index))
            if issue_fresh:
                self.fresh += 1
                self.contexts.append({"pixel": frag[2], "done": cycle + 1, "last": frag[1]})
            else:
                self.contexts.append(self.slots[owner]["context"])
            self.pending.append(frag[2])
            if frag[0]:
                self.tile_open = True
            if frag[1]:
                self.closing = True

        # age the early head read until its fragment leaves the FIFO
        if issue or not in_run:
            self.early_age = 1 if ahead_read else 0
        elif early_read or self.early_age in (1, 2):
            self.early_age += 1

        # start resolve once the closed tile has drained
        if self.closing and self.idle():
            self.mode = "resolve"
            self.resolves += 1
            self.resolve_left = self.resolve_length()


def run(args):
    rng = random.Random(args.seed + 1)
    tiles = make_tiles(args.tiles, args.seed, [(400, 60), (150, 25), (1100, 15)], args.exact_mix,
                       args.fragments_per_pixel)
    total = sum(len(t) for t in tiles)
    slice_class = RtlSlice if args.costs == "rtl" else PlanSlice
    slices = [slice_class(k, args, rng) for k in range(args.slices)]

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
    last_send = None
    idle_no_credit = 0
    idle_no_tile = 0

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
        sent_before = sent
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
                last_send = cycle
                if tile["sent"] == len(tile["fragments"]):
                    open_tiles.remove(tile)
                    free_queue.append(k)
                break

        if start is not None and sent == sent_before and sent < total:
            if open_tiles:
                idle_no_credit += 1
            else:
                idle_no_tile += 1

        returned = []
        for s in slices:
            s.step(cycle, returned)
        credits_in_flight.extend(returned)
        cycle += 1

        done = (sent == total and all(s.idle() and not s.fifo and not s.arrivals
                                      and not s.resolve_left and not s.tile_done for s in slices))
        if done or cycle > 50 * total:
            break

    assert done, "the run did not drain"
    cycles = cycle - start
    sending = last_send - start + 1
    return total, cycles, sending, slices, idle_no_tile, idle_no_credit


# Costs of the plan (the figure of 0.822) and of the frozen RTL; options given on the command line win
PRESETS = {
    "plan": {"resolve_cycles": 520, "resolve_floor": 0, "writes_extra": 0.3, "grow": 0.73,
             "fragments_per_pixel": 4.0},
    "rtl": {"resolve_cycles": 301, "resolve_floor": 64, "writes_extra": 0.114, "grow": 0.5,
            "fragments_per_pixel": 4.5},
}

# The throughput change on top of the RTL's costs: next-head read, deeper queue, FIFO and credits
CHANGE = {"queue_depth": 10, "fifo_depth": 32, "next_head_read": True}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--costs", choices=sorted(PRESETS), default="plan",
                        help="slice pipeline and cost set: the plan's, or the frozen RTL's")
    parser.add_argument("--tiles", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exact-mix", action="store_true",
                        help="deal the tile sizes in their exact shares and shuffle them, as the testbench does")
    parser.add_argument("--fragments-per-pixel", type=float)
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--fifo-depth", type=int, help="input FIFO entries and credits per slice (8)")
    parser.add_argument("--walk-slots", type=int, default=2)
    parser.add_argument("--head-cycles", type=int, default=2)
    parser.add_argument("--writes-base", type=int, default=1)
    parser.add_argument("--writes-extra", type=float,
                        help="probability of a second pool write")
    parser.add_argument("--decide-latency", type=int, default=2)
    parser.add_argument("--resolve-cycles", type=int)
    parser.add_argument("--resolve-per-entry", type=float, default=0.0,
                        help="resolve cycles added for each linked entry of the tile (rtl costs)")
    parser.add_argument("--resolve-floor", type=int)
    parser.add_argument("--list-limit", type=int, default=8)
    parser.add_argument("--grow", type=float,
                        help="probability that an insertion lengthens its list")
    parser.add_argument("--grow-empty", type=float, default=1.0,
                        help="probability that an insertion into an empty list takes an entry (rtl costs)")
    parser.add_argument("--link-latency", type=int, default=2)
    parser.add_argument("--credit-latency", type=int, default=3)
    parser.add_argument("--queue-depth", type=int, help="write queue entries (rtl costs, 8)")
    parser.add_argument("--change", action="store_true",
                        help="the throughput change: " + ", ".join(f"{k} {v}" for k, v in CHANGE.items()))
    parser.add_argument("--head-write-priority", action="store_true", default=None,
                        help="a command's head write takes the head port ahead of issue's head reads (rtl costs)")
    parser.add_argument("--next-head-read", action="store_true", default=None,
                        help="read the next fragment's head in the cycle its predecessor issues (rtl costs)")
    parser.add_argument("--contexts", type=int, default=6, help="insertion contexts (rtl costs)")
    parser.add_argument("--pending", type=int, default=16, help="pending table entries (rtl costs)")
    parser.add_argument("--token-latency", type=int, default=5,
                        help="cycles from a pool read to its entry's mask update (rtl costs)")
    parser.add_argument("--flush-rate", type=float, default=0.0,
                        help="probability that a walked entry is written back during the walk (rtl costs)")
    args = parser.parse_args()
    if args.change and args.costs != "rtl":
        parser.error("--change needs --costs rtl")
    settings = dict(PRESETS[args.costs])
    settings.update(CHANGE if args.change else {})
    defaults = {"queue_depth": 8, "fifo_depth": 8, "head_write_priority": False, "next_head_read": False}
    for name, value in list(settings.items()) + list(defaults.items()):
        if getattr(args, name) is None:
            setattr(args, name, value)

    print(f"running {args.tiles} tiles, seed {args.seed}, {args.costs} costs"
          + (" with the throughput change" if args.change else ""))
    total, cycles, sending, slices, idle_no_tile, idle_no_credit = run(args)
    inserted = sum(s.inserted for s in slices)
    print(f"fragments {total}, inserted {inserted}, cycles {cycles}, first to last fragment sent {sending}")
    print(f"link idle while sending: {idle_no_tile} cycles with no open tile, {idle_no_credit} with no credit")
    for s in slices:
        print(f"slice {s.index}: inserted {s.inserted}, pool reads {s.port_reads}, pool writes {s.port_writes}, "
              f"resolve {s.resolve_cycles}, same-pixel waits {s.wait_pixel}, slot waits {s.wait_slot}, "
              f"port or resolve busy {(s.port_reads + s.port_writes + s.resolve_cycles) / cycles:.2f}")
        if args.costs == "rtl":
            print(f"slice {s.index}: cycles with the FIFO not empty {s.busy_cycles}, port idle {s.port_idle}, "
                  f"context waits {s.wait_context}, write-queue hold {s.hold_cycles}, "
                  f"insertions without a walk {s.fresh}, next heads read ahead {s.ahead_reads}, "
                  f"drain {s.drain_cycles}, resolves {s.resolves}")
    hops = sum(s.port_reads for s in slices) / inserted
    print(f"mean walk {hops:.2f} entries")
    print(f"FIGURE fragments_per_cycle {total / cycles:.3f}")
    print(f"FIGURE fragments_per_cycle_sending {total / sending:.3f}")


if __name__ == "__main__":
    main()

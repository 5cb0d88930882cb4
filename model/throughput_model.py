#!/usr/bin/env python3
"""Cycle model of the uniform workload"""

import argparse
import collections
import random

PORTS = 8
SLICES = 4
PORT_DEPTH = 4
BANK_DEPTH = 64
GRANT_TO_DRAIN = 5
DRAIN_TO_COUNTER = 3
POP_TO_CLUSTER = 2


def run(seed, banks, cycles, warm_up, credits=None, port_depth=PORT_DEPTH, skip_below=0):
    rng = random.Random(seed)
    slice_credits = [credits or BANK_DEPTH + banks - 1] * SLICES
    congested = [False] * SLICES
    cluster_credits = [0] * PORTS
    queues = [collections.deque() for _ in range(PORTS)]
    stored = [collections.deque() for _ in range(SLICES)]
    pointers = [0] * SLICES
    cluster_returns = collections.defaultdict(list)
    slice_returns = collections.defaultdict(lambda: [0] * SLICES)
    delivered = 0

    # Hand each cluster its initial credits
    for port in range(PORTS):
        cluster_returns[8].extend([port] * port_depth)

    for cycle in range(cycles):
        # Take the credits that arrive at this edge
        for port in cluster_returns.pop(cycle, []):
            cluster_credits[port] += 1
        for index, count in enumerate(slice_returns.pop(cycle, [0] * SLICES)):
            slice_credits[index] += count

        # Send on every credit held, to a uniform slice
        for port in range(PORTS):
            if cluster_credits[port]:
                cluster_credits[port] -= 1
                queues[port].append(rng.randrange(SLICES))

        # Drain one ready flit per slice
        for index in range(SLICES):
            if stored[index] and stored[index][0] <= cycle:
                stored[index].popleft()
                slice_returns[cycle + DRAIN_TO_COUNTER][index] += 1
                if cycle >= warm_up:
                    delivered += 1

        # Offer the oldest flit of each port, or with skip_below its oldest flit for a slice that is not congested
        heads = []
        for queue in queues:
            offered = [(place, target) for place, target in enumerate(queue) if not congested[target]]
            heads.append(offered[0] if offered else (0, queue[0]) if queue else None)

        # Grant up to BANKS - 1 offered flits per slice, round-robin over the ports
        for index in range(SLICES):
            limit = min(banks - 1, slice_credits[index])
            granted = []
            for step in range(PORTS):
                port = (pointers[index] + step) % PORTS
                if len(granted) < limit and heads[port] and heads[port][1] == index:
                    granted.append(port)
            for port in granted:
                del queues[port][heads[port][0]]
                stored[index].append(cycle + GRANT_TO_DRAIN)
                cluster_returns[cycle + POP_TO_CLUSTER].append(port)
            if granted:
                pointers[index] = (granted[-1] + 1) % PORTS
                slice_credits[index] -= len(granted)
        congested = [count < skip_below for count in slice_credits]

    return delivered / (cycles - warm_up)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banks", type=int, nargs="+", default=[3, 4, 5])
    parser.add_argument("--seeds", type=int, default=10)
    parser.add_argument("--cycles", type=int, default=13000)
    parser.add_argument("--warm-up", type=int, default=1000)
    parser.add_argument("--credits", type=int, help="slice credits in place of BANK_DEPTH + BANKS - 1")
    parser.add_argument("--port-depth", type=int, default=PORT_DEPTH)
    parser.add_argument("--skip-below", type=int, default=0,
                        help="offer a later flit when the head's slice holds fewer credits than this")
    options = parser.parse_args()

    print("banks  credits  port depth  skip below  mean   lowest  highest  (flits a cycle, %d seeds)" % options.seeds)
    for banks in options.banks:
        credits = options.credits or BANK_DEPTH + banks - 1
        figures = [run(seed, banks, options.cycles, options.warm_up, credits, options.port_depth, options.skip_below)
                   for seed in range(options.seeds)]
        print("%5d  %7d  %10d  %10d  %.3f  %.3f   %.3f" % (banks, credits, options.port_depth, options.skip_below,
                                                         sum(figures) / len(figures), min(figures), max(figures)))


if __name__ == "__main__":
    main()

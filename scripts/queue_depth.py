#!/usr/bin/env python3
"""Search for the deepest output queue that the keep-up rule allows.

Cycle model of the exact unit and the result port: one triangle a cycle enters
the candidate queue, the exact unit takes c cycles a candidate and one cycle
for a leaf end without one, and the port sends a leaf in eight cycles. Patterns
are grown by random steps that keep c * candidates + leaf ends at most 64 in
every window of 64 cycles, and each step is kept when it does not lower the
number of leaves (and of leaves with a candidate) waiting in the output.
"""
import argparse
import random


def allowed(triangles, cycles):
    total = 0
    for index, (candidates, last) in enumerate(triangles):
        total += cycles * candidates + last
        if index >= 64:
            old_candidates, old_last = triangles[index - 64]
            total -= cycles * old_candidates + old_last
        if total > 64:
            return False
    return True


def output_depth(triangles, cycles):
    exact_free = 0
    pushes = []
    has_candidate = False
    for index, (candidates, last) in enumerate(triangles):
        has_candidate |= candidates > 0
        if candidates == 0 and not last:
            continue
        start = max(exact_free, index + 1)
        exact_free = start + (cycles * candidates if candidates else 1)
        if last:
            pushes.append((exact_free, has_candidate))
            has_candidate = False

    port_free = 0
    leaves = []
    for time, data in pushes:
        port_free = max(port_free, time) + 8
        leaves.append((time, port_free, data))

    deepest = [0, 0]
    for index, (time, _, _) in enumerate(leaves):
        waiting = [leaf for leaf in leaves[:index + 1] if leaf[1] > time]
        deepest[0] = max(deepest[0], len(waiting))
        deepest[1] = max(deepest[1], sum(1 for leaf in waiting if leaf[2]))
    return deepest


def search(cycles, size, seed, steps, aim):
    rng = random.Random(seed)
    triangles = [[0, int(k == size - 1)] for _ in range(20) for k in range(size)]
    best = output_depth(triangles, cycles)
    for _ in range(steps):
        trial = [list(entry) for entry in triangles]
        for _ in range(rng.randint(1, 4)):
            index = rng.randrange(len(trial))
            if rng.random() < 0.6:
                trial[index][0] += 1
            elif trial[index][0] > 0:
                trial[index][0] -= 1
        if not allowed(trial, cycles):
            continue
        depth = output_depth(trial, cycles)
        if (depth[aim], depth[1 - aim]) >= (best[aim], best[1 - aim]):
            best = depth
            triangles = trial
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--steps", type=int, default=20000)
    parser.add_argument("--seeds", type=int, default=3)
    arguments = parser.parse_args()
    for cycles in (4, 8):
        for size in (13, 14, 16):
            results = [search(cycles, size, seed, arguments.steps, aim)
                       for seed in range(arguments.seeds) for aim in (0, 1)]
            leaves = max(result[0] for result in results)
            with_hit = max(result[1] for result in results)
            print(f"c {cycles} leaves of {size}: at most {leaves} leaves in the output, {with_hit} with a candidate")


if __name__ == "__main__":
    main()

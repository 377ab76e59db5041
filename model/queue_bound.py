#!/usr/bin/env python3
# ============================================================================
# queue_bound.py : write-queue occupancy and wait at three lanes
# ============================================================================
"""Search of the transpose write queue of one station with two lanes.

Each lane carries 64-point blocks of the station one after another. The
kept output positions of a block follow the bin rule of the specification,
(bitrev6(p) - k0) mod 64 < 16. A cycle with two kept bytes writes one and
queues the other; a cycle with none writes the oldest queued byte.
"""

import argparse
import sys

import numpy as np

BLOCK = 64


def bitrev6(position):
    return int(f"{position:06b}"[::-1], 2)


def kept_table():
    table = np.zeros((64, BLOCK), dtype=np.int8)
    for k0 in range(64):
        for position in range(BLOCK):
            table[k0, position] = ((bitrev6(position) - k0) % 64) < 16
    return table


def streams(table, k0_first, k0_second, starts, cycles):
    """Kept-byte flags of one lane: a block of k0_first, then k0_second."""
    count = len(starts)
    flags = np.zeros((count, cycles), dtype=np.int8)
    for block, k0 in enumerate((k0_first, k0_second, k0_second, k0_second)):
        begin = starts[:, block]
        for position in range(BLOCK):
            column = begin + position
            inside = column < cycles
            flags[np.nonzero(inside)[0], column[inside]] |= table[k0[inside], position]
    return flags


def run_queue(first, second):
    """Largest occupancy and longest wait over every configuration."""
    count, cycles = first.shape
    occupancy = np.zeros(count, dtype=np.int32)
    pushes = np.zeros(count, dtype=np.int32)
    pops = np.zeros(count, dtype=np.int32)
    push_time = np.zeros((count, 256), dtype=np.int32)
    largest = np.zeros(count, dtype=np.int32)
    longest = np.zeros(count, dtype=np.int32)
    rows = np.arange(count)
    for cycle in range(cycles):
        arrivals = first[:, cycle] + second[:, cycle]
        push = arrivals == 2
        pop = (arrivals == 0) & (occupancy > 0)
        push_time[rows[push], pushes[push]] = cycle
        pushes += push
        waited = cycle - push_time[rows[pop], pops[pop]]
        longest[pop] = np.maximum(longest[pop], waited)
        pops += pop
        occupancy += push.astype(np.int32) - pop.astype(np.int32)
        largest = np.maximum(largest, occupancy)
    return largest, longest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--random", type=int, default=20000, help="configurations with random gaps")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bound", type=int, default=6, help="occupancy that the specification proves")
    options = parser.parse_args()

    table = kept_table()
    assert all(table[k0].sum() == 16 for k0 in range(64))
    cycles = 5 * BLOCK + 80

    # Back to back on both lanes: every k0 of the first block of each lane,
    # every k0 of the blocks after it, and every offset of the second lane.
    grid = np.array(np.meshgrid(np.arange(64), np.arange(64), np.arange(BLOCK), indexing="ij"))
    k0_old = grid[0].ravel()
    k0_new = grid[1].ravel()
    offset = grid[2].ravel()
    starts_first = np.arange(4)[None, :] * BLOCK + np.zeros((len(offset), 1), dtype=np.int64)
    starts_second = starts_first + offset[:, None]
    first = streams(table, k0_old, k0_new, starts_first, cycles)
    second = streams(table, k0_new, k0_new, starts_second, cycles)
    largest, longest = run_queue(first, second)
    worst = np.argmax(largest)
    print(f"back to back: {len(offset)} configurations, largest occupancy {largest.max()} "
          f"(k0 {k0_old[worst]} then {k0_new[worst]}, offset {offset[worst]}), longest wait {longest.max()} cycles")
    # Two releases of one station are at least two cycles apart.
    same = (k0_old == k0_new) & (offset >= 2)
    collisions = (first & second).sum(axis=1)
    busiest = np.argmax(np.where(same, collisions, -1))
    print(f"most collisions with one k0 and an offset of 2 or more: {collisions[busiest]} over four blocks "
          f"(k0 {k0_old[busiest]}, offset {offset[busiest]})")
    result_largest = int(largest.max())
    result_longest = int(longest.max())

    # Random gaps between the blocks of each lane
    generator = np.random.default_rng(options.seed)
    count = options.random
    k0_old = generator.integers(0, 64, count)
    k0_new = np.where(generator.random(count) < 0.5, k0_old, generator.integers(0, 64, count))
    gaps_first = generator.integers(0, 24, (count, 4)) * (generator.random((count, 4)) < 0.5)
    gaps_second = generator.integers(0, 24, (count, 4)) * (generator.random((count, 4)) < 0.5)
    offset = generator.integers(0, BLOCK, count)
    starts_first = np.cumsum(gaps_first + BLOCK, axis=1) - BLOCK
    starts_second = np.cumsum(gaps_second + BLOCK, axis=1) - BLOCK + offset[:, None]
    cycles = int(max(starts_first.max(), starts_second.max())) + BLOCK + 80
    first = streams(table, k0_old, k0_new, starts_first, cycles)
    second = streams(table, k0_new, k0_new, starts_second, cycles)
    largest, longest = run_queue(first, second)
    print(f"random gaps: {count} configurations, largest occupancy {largest.max()}, longest wait {longest.max()} cycles")
    result_largest = max(result_largest, int(largest.max()))
    result_longest = max(result_longest, int(longest.max()))

    print(f"FIGURE queue_search_occupancy {result_largest}")
    print(f"FIGURE queue_search_wait_cycles {result_longest}")

    # The specification's bound: at most 6 entries, in a queue of 8.
    if result_largest > options.bound:
        print(f"FAIL: occupancy {result_largest} above the bound of {options.bound}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import heapq
import random

SLICES = 4
SLICE_LINES = 128
DESCRIPTOR_LINES = 64
SPLIT_CHANCE = 0.25
WARM_CYCLES = 10000


def best_rate(seed, delay, window, read_lines, cycles):
    generator = random.Random(seed)
    free = [SLICE_LINES] * SLICES
    posted = [0] * SLICES
    next_line = {}                     # (slice, descriptor) -> its oldest line not yet freed
    arrived = {}                       # (slice, line) -> cycle of its beat
    due = []                           # completions: (due cycle, order, slice, first line, lines)
    order = 0
    current = None
    beats = 0
    turn = 0

    for cycle in range(cycles):

        # LINK, ONE BEAT A CYCLE IN DUE ORDER
        if current is None and due and due[0][0] <= cycle:
            current = list(heapq.heappop(due))
        if current is not None:
            arrived[(current[2], current[3])] = cycle
            current[3] += 1
            current[4] -= 1
            if cycle >= WARM_CYCLES:
                beats += 1
            if current[4] == 0:
                current = None

        # RELEASE, ONE LINE A CYCLE, IN ORDER ONLY WITHIN A DESCRIPTOR
        for step in range(SLICES):
            unit = (turn + step) % SLICES
            heads = sorted(key for key in next_line if key[0] == unit)
            line = next((next_line[key] for key in heads if arrived.get((unit, next_line[key]), cycles) <= cycle), None)
            if line is None:
                continue
            key = (unit, line // DESCRIPTOR_LINES)
            del arrived[(unit, line)]
            free[unit] += 1
            next_line[key] += 1
            if next_line[key] == (key[1] + 1) * DESCRIPTOR_LINES:
                del next_line[key]
            turn = unit + 1
            break

        # POST, ONE READ A CYCLE, TO THE SLICE WITH THE MOST FREE LINES
        unit = max(range(SLICES), key=lambda index: (free[index], -((index - turn) % SLICES)))
        if free[unit] < read_lines:
            continue
        free[unit] -= read_lines
        first = posted[unit]
        posted[unit] += read_lines
        next_line.setdefault((unit, first // DESCRIPTOR_LINES), first)
        when = cycle + delay + generator.randint(0, window)
        line = 0
        while line < read_lines:
            count = 1
            while line + count < read_lines and generator.random() >= SPLIT_CHANCE:
                count += 1
            when += 1
            heapq.heappush(due, (when, order, unit, first + line, count))
            order += 1
            line += count

    return 64.0 * beats / (cycles - WARM_CYCLES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delay", type=int, default=466)
    parser.add_argument("--window", type=int, default=63)
    parser.add_argument("--read-lines", type=int, nargs="+", default=[8, 1])
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--cycles", type=int, default=40000)
    arguments = parser.parse_args()
    for read_lines in arguments.read_lines:
        rates = [best_rate(seed, arguments.delay, arguments.window, read_lines, arguments.cycles)
                 for seed in range(1, arguments.seeds + 1)]
        print(f"delay {arguments.delay} window {arguments.window} read lines {read_lines}: "
              f"best {max(rates):.2f} bytes per cycle, seeds " + " ".join(f"{rate:.2f}" for rate in rates))


if __name__ == "__main__":
    main()

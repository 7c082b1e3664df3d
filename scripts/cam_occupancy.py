#!/usr/bin/env python3
"""Steady-state occupancy of the hazard overflow CAM under random traffic."""
import argparse
import random


def run(in_flight, sets, steps, seed):
    rng = random.Random(seed)
    ways_used = [0] * sets
    in_cam = 0
    samples = []
    locations = []

    def insert():
        nonlocal in_cam
        first = rng.randrange(sets)
        second = rng.randrange(sets)
        # the two candidates lie in different banks (set index modulo 8)
        while second % 8 == first % 8:
            second = rng.randrange(sets)
        if ways_used[first] < 2 or ways_used[second] < 2:
            chosen = first if ways_used[first] <= ways_used[second] else second
            ways_used[chosen] += 1
            return chosen
        in_cam += 1
        return -1

    for _ in range(in_flight):
        locations.append(insert())

    # one completion in random order, then one new write, each step
    for step in range(steps):
        pick = rng.randrange(len(locations))
        locations[pick], locations[-1] = locations[-1], locations[pick]
        gone = locations.pop()
        if gone < 0:
            in_cam -= 1
        else:
            ways_used[gone] -= 1
        locations.append(insert())
        if step >= steps // 4:
            samples.append(in_cam)

    samples.sort()
    mean = sum(samples) / len(samples)
    return mean, samples[int(0.99 * len(samples))], samples[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in-flight", type=int, default=1024)
    parser.add_argument("--sets", type=int, default=1024)
    parser.add_argument("--steps", type=int, default=400000)
    parser.add_argument("--seeds", type=int, default=3)
    args = parser.parse_args()
    for seed in range(1, args.seeds + 1):
        mean, p99, most = run(args.in_flight, args.sets, args.steps, seed)
        print(f"seed {seed}: mean {mean:.1f} p99 {p99} max {most}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cycle model of ingress admission, issue and the result port, for the latency bound."""

import argparse
import random
import sys

SMP, CHN, LLR = 0, 1, 2
FRAME = 8
MAPPER_CYCLES = 7        # take to the soft-symbol count that issue reads
POST_CYCLES = (18, 17)   # issue decision to the first result beat, lane 0 and lane 1
RESULT_BEATS = 6
RESULT_BUFFERS = 3


def simulate(streams, lanes=2, places=4, phase_offset=0, cycles=4000):
    """streams[x] is a list of (earliest cycle, bundle, index, last) beats in order."""
    pointer = [0, 0, 0]
    ready = [False] * 3
    skid = [[], [], []]
    in_flight = [0, 0, 0]
    inside = [False] * 3          # stream is inside a bundle at the port
    port_bundle = [0, 0, 0]       # bundles the stream has ended at the port
    reserved = 0
    buffers = RESULT_BUFFERS
    taken = {}
    soft = {}
    mapper = []
    ended = {}
    complete = {}
    issue_bundle = 0
    issue_index = 0
    frame_last = False
    accepted = {}
    first_beat = {}
    port_free = 0
    returns = []
    issues = []

    for cycle in range(cycles):
        phase = (cycle + phase_offset) % FRAME
        buffers += returns.count(cycle)
        for done, bundle in mapper:
            if done == cycle:
                soft[bundle] = soft.get(bundle, 0) + 1

        # SOON
        # An element ready in phase 6 issues in phase 7, so admission counts it
        # as issued one cycle early.
        soon = False
        if phase == FRAME - 2:
            count_soon = issue_index + 1
            soon = complete.get(issue_bundle, 0) >= count_soon and soft.get(issue_bundle, 0) >= count_soon

        # ISSUE
        next_phase = (phase + 1) % FRAME
        issued = False
        closed = False
        if next_phase < lanes:
            count = issue_index + 1
            element_ready = complete.get(issue_bundle, 0) >= count and soft.get(issue_bundle, 0) >= count
            last = element_ready and ended.get(issue_bundle) == count
            if element_ready and (not last or next_phase == 0 or not frame_last):
                issued = True
                issues.append(cycle)
                if last:
                    closed = True
                    beat = max(cycle + POST_CYCLES[min(next_phase, 1)], port_free)
                    first_beat[issue_bundle] = beat
                    port_free = beat + RESULT_BEATS
                    returns.append(beat + RESULT_BEATS)

        # TAKES
        takes = [False] * 3
        for x in range(3):
            if not skid[x]:
                continue
            if x == LLR:
                write_phase = phase >= lanes + 1 or phase == 0
            else:
                write_phase = lanes - 1 <= phase <= 6
            takes[x] = write_phase

        # PORT
        accepts = [ready[x] and pointer[x] < len(streams[x]) and streams[x][pointer[x]][0] <= cycle
                   for x in range(3)]

        # STATE
        for x in range(3):
            if takes[x]:
                bundle, index, is_last = skid[x].pop(0)
                taken[(bundle, x)] = index + 1
                if is_last and bundle not in ended:
                    ended[bundle] = index + 1
                if x == LLR:
                    mapper.append((cycle + MAPPER_CYCLES, bundle))
        for bundle in {b for b, _ in taken}:
            smallest = min(taken.get((bundle, x), 0) for x in range(3))
            complete[bundle] = max(complete.get(bundle, 0), smallest)
        before_issue = list(in_flight)
        if issued or soon:
            before_issue = [c - 1 for c in before_issue]
        if issued:
            for x in range(3):
                in_flight[x] -= 1
            if closed:
                issue_bundle += 1
                issue_index = 0
            else:
                issue_index += 1
        if next_phase == 0:
            frame_last = closed
        elif closed:
            frame_last = True
        for x in range(3):
            if accepts[x]:
                _, bundle, index, is_last = streams[x][pointer[x]]
                pointer[x] += 1
                skid[x].append((bundle, index, is_last))
                in_flight[x] += 1
                before_issue[x] += 1
                if not inside[x] and bundle >= reserved:
                    reserved = bundle + 1
                    buffers -= 1
                inside[x] = not is_last
                if is_last:
                    port_bundle[x] = bundle + 1
                    accepted[bundle] = max(accepted.get(bundle, -1), cycle)

        # ADMISSION
        # The count leaves out this cycle's issue and a certain one in the next
        # cycle, as the registered ready does. A stream ahead of the slowest other stream completes no element, so only
        # the result buffer limits it.
        for x in range(3):
            others = min(before_issue[y] for y in range(3) if y != x)
            admit = len(skid[x]) < 2
            if before_issue[x] <= others:
                admit = admit and before_issue[x] < places
                if not inside[x]:
                    admit = admit and before_issue[x] + port_bundle[x] - issue_bundle < places
            if not inside[x] and port_bundle[x] >= reserved and buffers <= 0:
                admit = False
            ready[x] = admit

    latency = {b: first_beat[b] - accepted[b] for b in first_beat}
    return latency, issues


def beats(sizes, start, rate, rng):
    out = []
    cycle = start
    for bundle, size in enumerate(sizes):
        for index in range(size):
            out.append((cycle, bundle, index, index == size - 1))
            cycle += 1
            while rate < 1.0 and rng.random() > rate:
                cycle += 1
    return out


def directed(sizes, llr_delay):
    stream = beats(sizes, 10, 1.0, None)
    return [stream, list(stream), [(c + llr_delay, b, k, last) for c, b, k, last in stream]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--places", type=int, default=4)
    parser.add_argument("--random", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=40)
    args = parser.parse_args()

    worst = 0
    cases = {"1": [1] * 40, "2": [2] * 40, "3": [3] * 30, "3 and 1": [3, 1, 1] * 10, "5": [5], "6": [6],
             "127": [127, 127, 3], "128": [128, 128, 3],
             "mixed": [128, 1, 2, 1, 5, 1, 128, 1]}
    for name, sizes in cases.items():
        case_worst = 0
        for offset in range(FRAME):
            for delay in (0, 1, 2, 3, 5, 8, 20, 200):
                latency, _ = simulate(directed(sizes, delay), places=args.places, phase_offset=offset,
                                      cycles=400 + 16 * sum(sizes))
                if len(latency) != len(sizes):
                    print(f"bundles {name}: {len(latency)} of {len(sizes)} finished")
                    return 2
                case_worst = max(case_worst, max(latency.values()))
        print(f"bundles of {name}: worst {case_worst} cycles")
        worst = max(worst, case_worst)

    rng = random.Random(args.seed)
    random_worst = 0
    for _ in range(args.random):
        sizes = [rng.choice([1, 1, 2, 2, 3, 4, 5, 6, 8, 12, 20, 128]) for _ in range(rng.randint(2, 12))]
        streams = [beats(sizes, 10 + rng.choice([0, 0, 1, 2, 3, 5, 8, 13]), rng.choice([1.0, 1.0, 0.9, 0.5, 0.2]),
                         rng) for _ in range(3)]
        latency, _ = simulate(streams, places=args.places, phase_offset=rng.randrange(FRAME),
                              cycles=400 + 12 * sum(sizes) + max(s[-1][0] for s in streams))
        if len(latency) != len(sizes):
            print(f"random pattern {sizes}: {len(latency)} bundles finished")
            return 2
        random_worst = max(random_worst, max(latency.values()))
    print(f"random patterns: worst {random_worst} cycles over {args.random}")
    worst = max(worst, random_worst)

    # THROUGHPUT
    # Issue rate from element 64 to the last element, with the LLRs on time, 8 cycles late and 200 cycles late.
    patterns = {"128": [128] * 6, "127": [127] * 6, "33": [33] * 12, "17": [17] * 16,
                "workload": [128, 128, 57, 128, 128, 3, 128, 128, 90, 5, 41],
                "llr_last": [128, 64, 3, 128, 100, 7, 128, 70]}
    rate = FRAME
    for name, sizes in patterns.items():
        pattern_rate = FRAME
        for offset in range(FRAME):
            for delay in (0, 8, 200):
                _, issues = simulate(directed(sizes, delay), places=args.places, phase_offset=offset,
                                     cycles=1000 + 6 * sum(sizes))
                elements = (len(issues) - 1 - 64) // 2 * 2
                pattern_rate = min(pattern_rate, elements / (issues[-1] - issues[-1 - elements]) * FRAME)
        print(f"full rate, bundles of {name}: {pattern_rate:.3f} elements per frame")
        rate = min(rate, pattern_rate)

    print(f"worst latency {worst} cycles, limit {args.limit}")
    return 0 if worst <= args.limit and rate >= 1.999 else 1


if __name__ == "__main__":
    sys.exit(main())

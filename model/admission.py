#!/usr/bin/env python3
"""Cycle model of ingress admission, issue and the result port, for the latency bound."""

import argparse
import multiprocessing
import random
import sys

SMP, CHN, LLR = 0, 1, 2
FRAME = 8
MAPPER_LATENCY = 6
TERM_CYCLES = 12         # issue decision to the term stage output, lane alignment aside
CLOSE_TO_BEAT = 5
RESULT_BEATS = 6
RESULT_BUFFERS = 3


class Rules:
    """Admission, issue and slot-release rules. The defaults are those of the two-lane releases up to 1.3, 2.0 and
    3.0 as first released, which judged ahead from the counts."""

    def __init__(self, **settings):
        self.start_check = True      # a first beat also counts the stream's open bundle ends
        self.end_cap = 0             # no beat while this many ends are open (0: no cap)
        self.due_end = False         # the cap leaves out an end whose last element issues at the next decision
        self.end_gap = False         # no beat in the cycle after a last beat
        self.close_take = False      # the LLR stream takes a beat of bundle i + 2 in the cycle that closes bundle i
        self.post_change = 0         # cycles taken out of (or added to) the path from issue to the first close
        self.exact_counts = False    # beats past a bundle's known length leave the count
        self.reservation = False     # worst-case copy of the issue schedule, checked for a possible end
        self.positions = False       # ahead from each port's bundle and index
        self.lengths = False         # a port past its bundle's known length is ahead too
        self.resync = False          # the copy is packed again from the elements booked and not yet issued
        for name, value in settings.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)


RULES = {
    "released": Rules(positions=True),
    "counts": Rules(),
    "cap": Rules(end_cap=2),
    "cap-gap": Rules(end_cap=2, due_end=True, end_gap=True, close_take=True),
    "short-path": Rules(post_change=-1),
    "cap-short-path": Rules(end_cap=2, due_end=True, close_take=True, post_change=-1),
    "three-lane": Rules(start_check=False, close_take=True, exact_counts=True, reservation=True, positions=True,
                        lengths=True, resync=True),
    "three-lane-counts": Rules(start_check=False, close_take=True, exact_counts=True, reservation=True),
    "three-lane-no-resync": Rules(start_check=False, close_take=True, exact_counts=True, reservation=True,
                                  positions=True, lengths=True),
}


def ahead(mine, other, mine_accepted, other_accepted):
    difference = mine - other
    if mine_accepted and not other_accepted:
        return difference >= 0
    if other_accepted and not mine_accepted:
        return difference > 1
    return difference > 0


def in_phase(stream, phase, lanes):
    # A sample or channel beat taken in phase p is written in p + 1, an LLR beat in p + 7.
    if stream == LLR:
        return phase >= lanes + 1 or phase == 0
    return lanes - 1 <= phase <= 6


def resync(plan, booked_old, booked_new, ends_pending, window, lanes):
    """The copy packed again from the elements booked and not issued. Those booked in an earlier window can issue
    from this window's frame on, and those booked in this window from the frame after, LANES to a frame. With at
    most one end among them and no wait for a slot behind a short bundle, that packing bounds the issue frames too,
    and the copy takes it where it is earlier."""
    frame, placed, has_end, end_frame, prior_end, size, short = plan
    pending = booked_old + booked_new
    if ends_pending > 1 or short:
        return plan
    if pending == 0:
        return (window, 0, False, end_frame, prior_end, size, short) if frame > window else plan

    def place_of(n):
        # frame and lanes used by the n-th pending element, the oldest first
        if n <= booked_old:
            return window + (n - 1) // lanes, (n - 1) % lanes + 1
        last_old, used_old = place_of(booked_old) if booked_old else (window, lanes)
        if last_old == window:
            last_old, used_old = window + 1, 0
        t = used_old + n - booked_old - 1
        return last_old + t // lanes, t % lanes + 1

    at, used = place_of(pending)
    end_at = None
    if ends_pending:
        if size >= pending:
            return plan
        end_at = place_of(pending - size)[0]
    if (at, used) < (frame, placed):
        return (at, used, end_at == at, end_frame if end_at is None else min(end_frame, end_at), prior_end, size,
                short)
    return plan


def simulate(streams, lanes=2, places=4, rules=RULES["released"], phase_offset=0, cycles=4000, follow=None,
             valid_percent=None, rng=None, trace=None):
    """streams[x] is a list of (earliest cycle, bundle, index, last) beats in order. With follow, an LLR beat is
    offered that many cycles after the sample and channel beats of its element were accepted. With valid_percent,
    a stream that is not already offering offers its next beat with that chance each cycle. Returns the first
    result beat of each bundle, the issue decisions as (cycle, lane) and the acceptance cycle of every beat."""
    pointer = [0, 0, 0]
    offering = [False] * 3
    accepted = [[None] * len(stream) for stream in streams]
    position = [{(b, k): n for n, (_, b, k, _) in enumerate(stream)} for stream in streams]

    # INGRESS
    ready = [False] * 3
    skid = [[], [], []]
    bundle = [0, 0, 0]
    taken = [[0, 0, 0], [0, 0, 0]]
    ended = [[False] * 3, [False] * 3]
    complete = [0, 0]
    soft_written = [0, 0]
    port_open = [False] * 3
    port_bundle = [0, 0, 0]
    port_index = [0, 0, 0]
    port_length = {}
    reserved = 0
    buffers = RESULT_BUFFERS
    mapper = {}

    # Reservation: frame of the last element placed, elements in it, an end in it, frames of the last two ends,
    # elements of the bundle being placed, and whether the bundle before it was shorter than LANES.
    plan = (0, 0, False, -9, -9, 0, False)
    booked_old = 0       # booked in an earlier window and not issued
    booked_new = 0       # booked in this window and not issued
    ends_pending = 0

    # ISSUE AND RESULT
    issue_bundle = 0
    index = 0
    frame_last = False
    port_free = 0
    credits = set()
    first_beat = {}
    issues = []

    for cycle in range(cycles):
        phase = (cycle + phase_offset) % FRAME
        next_phase = (phase + 1) % FRAME
        window = (cycle + phase_offset) // FRAME
        next_window = (cycle + 1 + phase_offset) // FRAME

        # ISSUE
        slot_i = issue_bundle & 1
        count = index + 1
        element_ready = complete[slot_i] >= count and soft_written[slot_i] >= count
        last = any(ended[slot_i][x] and taken[slot_i][x] == count for x in range(3))
        deciding = next_phase < lanes
        allow_last = next_phase == 0 or not frame_last
        issue_valid = deciding and element_ready and (not last or allow_last)
        close_valid = issue_valid and last
        issue_soon = phase == FRAME - 2 and element_ready
        due = element_ready and last and (not deciding or allow_last)

        # MAPPER OUTPUT
        mapped = mapper.pop(cycle, None)
        soft_write = mapped is not None and (mapped[0] - issue_bundle) % 4 != 3

        # TAKES
        take = [False] * 3
        write = [False] * 3
        slot = [0] * 3
        element = [0] * 3
        carry = [False] * 3
        for x in range(3):
            distance = (bundle[x] - issue_bundle) % 4
            slot[x] = bundle[x] & 1
            element[x] = taken[slot[x]][x]
            waiting = distance == 2
            if waiting and rules.close_take and x == LLR and close_valid:
                waiting = False
                element[x] = 0
                carry[x] = True
            drop = distance == 3 or (ended[slot[x]][x] and not carry[x])
            take[x] = bool(skid[x]) and not waiting and (drop or in_phase(x, phase, lanes))
            write[x] = take[x] and not drop
            carry[x] = carry[x] and write[x]

        advance = [True, True]
        clear = [False, False]
        for s in range(2):
            for x in range(3):
                if taken[s][x] == complete[s] and not (write[x] and slot[x] == s):
                    advance[s] = False
            clear[s] = close_valid and slot_i == s

        # PORT
        offer = [False] * 3
        for x in (SMP, CHN, LLR):
            n = pointer[x]
            if n >= len(streams[x]):
                continue
            if offering[x]:
                offer[x] = True
                continue
            if follow is not None and x == LLR:
                _, b, k, _ = streams[x][n]
                latest = -1
                blocked = False
                for partner in (SMP, CHN):
                    m = position[partner].get((b, k))
                    if m is None:
                        continue
                    at = accepted[partner][m]
                    if at is None:
                        if pointer[partner] == m and offer[partner] and ready[partner]:
                            at = cycle
                        else:
                            blocked = True
                            break
                    latest = max(latest, at)
                allowed = not blocked and cycle >= latest + follow
            else:
                allowed = streams[x][n][0] <= cycle
            if allowed and (valid_percent is None or rng.random() * 100 < valid_percent[x]):
                offer[x] = True
        accept = [offer[x] and ready[x] for x in range(3)]
        port_last = [accept[x] and streams[x][pointer[x]][3] for x in range(3)]

        # ADMISSION
        # The counts leave out this cycle's issue and a certain one in the next cycle, as the registered ready
        # does. A stream ahead of the slowest other stream completes no element, so only the result buffer limits it.
        if rules.exact_counts:
            length = [min([taken[s][y] for y in range(3) if ended[s][y]] or [255]) for s in range(2)]
            in_flight = [len(skid[x]) + min(taken[slot_i][x], length[slot_i]) - index
                         + min(taken[1 - slot_i][x], length[1 - slot_i]) for x in range(3)]
        else:
            in_flight = [len(skid[x]) + taken[slot_i][x] - index + taken[1 - slot_i][x] for x in range(3)]
        base = [c - (1 if issue_valid or issue_soon else 0) for c in in_flight]
        leading = [any(ahead(base[x], base[y], accept[x], accept[y]) for y in range(3) if y != x)
                   for x in range(3)]
        element_beat = list(accept)
        end_beat = list(port_last)
        if rules.positions:
            # Each port's next beat after this cycle, as (bundle, index). A port in a closed bundle stands at the
            # start of the oldest open one. With lengths, a bundle's length is the smallest end seen at any port
            # before this cycle, and a port whose next beat lies past it is ahead as well. An accepted beat completes
            # its element when every other port holds it and no port ends the bundle before it in this cycle.
            length_next = dict(port_length)
            for x in range(3):
                if port_last[x] and port_bundle[x] >= issue_bundle:
                    b = port_bundle[x]
                    length_next[b] = min(length_next.get(b, 128), port_index[x] + 1)
            # the close in this cycle is left out: a port in the closing bundle keeps its place
            closed_next = issue_bundle
            port_position = []
            extra = []
            for x in range(3):
                b, k = port_bundle[x], port_index[x]
                if accept[x] and port_last[x]:
                    b, k = b + 1, 0
                elif accept[x]:
                    k = min(k + 1, 128)
                past = b < closed_next or k >= port_length.get(b, 128)
                extra.append(rules.lengths and past and not (accept[x] and port_last[x]))
                port_position.append((closed_next, 0) if b < closed_next else (b, k))
            leading = [extra[x] or any(port_position[y] < port_position[x] for y in range(3) if y != x)
                       for x in range(3)]
            for x in range(3):
                b, k = port_bundle[x], port_index[x]
                element_beat[x] = accept[x] and b >= closed_next and k < port_length.get(b, 128)
                end_beat[x] = port_last[x] or k + 1 == port_length.get(b, 128)
                for y in range(3):
                    if y != x:
                        ends_now = port_last[y] and port_bundle[y] == b
                        element_beat[x] = (element_beat[x] and port_position[y] > (b, k)
                                           and not (ends_now and port_index[y] < k))
                        end_beat[x] = end_beat[x] or (ends_now and port_index[y] == k)
                end_beat[x] = end_beat[x] and element_beat[x]
        starting = [not port_open[x] and port_bundle[x] % 4 == reserved % 4 for x in range(3)]
        reserve = any(accept[x] and starting[x] for x in range(3))
        reserved_next = reserved + (1 if reserve else 0)
        buffers_next = buffers + (1 if cycle in credits else 0) - (1 if reserve else 0)

        # RESERVATION
        # A beat accepted on a stream that is not ahead completes an element. It is placed in the frame after its
        # own, after the elements before it, LANES to a frame, one end to a frame, and, behind a bundle shorter than
        # LANES, two frames after the end before that one, for its beats may wait for that bundle's slot.
        if rules.resync:
            plan = resync(plan, booked_old, booked_new, ends_pending, window, lanes)
        plan_next = plan
        if rules.positions:
            completing = element_beat
        else:
            completing = [accept[x] and not leading[x] for x in range(3)]
        if rules.reservation and any(completing):
            is_end = any(completing[x] and end_beat[x] for x in range(3))
            frame, placed, has_end, end_frame, prior_end, size, short = plan
            floor = window + 1
            if short:
                floor = max(floor, prior_end + 2)
            if frame < floor:
                frame, placed, has_end = floor, 1, is_end
            elif placed == lanes or (is_end and has_end):
                frame, placed, has_end = frame + 1, 1, is_end
            else:
                placed, has_end = placed + 1, has_end or is_end
            size += 1
            if is_end:
                prior_end, end_frame = end_frame, frame
                short = size < lanes
                size = 0
            plan_next = (frame, placed, has_end, end_frame, prior_end, size, short)
        if rules.resync:
            booked = rules.reservation and any(completing)
            if issue_valid:
                if booked_old:
                    booked_old -= 1
                else:
                    booked_new -= 1
            booked_new += 1 if booked else 0
            if booked and any(completing[x] and end_beat[x] for x in range(3)):
                ends_pending += 1
            if close_valid:
                ends_pending -= 1
            if next_window != window:
                booked_old, booked_new = booked_old + booked_new, 0
            assert booked_old >= 0 and booked_new >= 0 and ends_pending >= 0
        # the frame that the next beat's element would get, were it an end
        frame, placed, has_end, end_frame, prior_end, size, short = plan_next
        floor = next_window + 1
        if short:
            floor = max(floor, prior_end + 2)
        if frame < floor:
            end_place = floor
        elif placed == lanes or has_end:
            end_place = frame + 1
        else:
            end_place = frame
        late = end_place > next_window + (1 if next_phase < 2 else 2)

        admit = [False] * 3
        port_open_next = [False] * 3
        port_bundle_next = [0] * 3
        for x in range(3):
            port_open_next[x] = (not port_last[x]) if accept[x] else port_open[x]
            port_bundle_next[x] = port_bundle[x] + (1 if port_last[x] else 0)
            ends = (port_bundle_next[x] - issue_bundle) % 4
            if ends == 3:
                ends = 0
            if rules.due_end and due and ends > 0:
                ends -= 1
            used = base[x] + (1 if accept[x] else 0)
            refuse = used >= places
            if rules.start_check and not port_open_next[x]:
                refuse = refuse or used + ends >= places
            if rules.end_cap:
                refuse = refuse or ends >= rules.end_cap
            if rules.end_gap and port_last[x]:
                refuse = True
            if rules.reservation and late:
                refuse = True
            no_buffer = not port_open_next[x] and port_bundle_next[x] % 4 == reserved_next % 4 and buffers_next <= 0
            admit[x] = not (not leading[x] and refuse) and not no_buffer

        # STATE
        entries = [skid[x].pop(0) if take[x] else None for x in range(3)]
        for x in range(3):
            if write[x] and x == LLR:
                mapper[cycle + MAPPER_LATENCY] = (bundle[x], element[x])
            if take[x] and entries[x][2]:
                bundle[x] += 1
        for s in range(2):
            if clear[s]:
                taken[s] = [0, 0, 0]
                ended[s] = [False] * 3
                complete[s] = 0
                soft_written[s] = 0
            else:
                if advance[s]:
                    complete[s] += 1
                if soft_write and (mapped[0] & 1) == s:
                    soft_written[s] += 1
        for x in range(3):
            if write[x] and (not clear[slot[x]] or carry[x]):
                taken[slot[x]][x] = element[x] + 1
                if entries[x][2] or element[x] == 127:
                    ended[slot[x]][x] = True
        for x in range(3):
            if accept[x]:
                _, b, k, is_last = streams[x][pointer[x]]
                skid[x].append((b, k, is_last))
                accepted[x][pointer[x]] = cycle
                pointer[x] += 1
                offering[x] = False
            elif offer[x]:
                offering[x] = True
        if issue_valid:
            issues.append((cycle, next_phase))
            index = 0 if last else index + 1
        if close_valid:
            close = cycle + TERM_CYCLES + (lanes - 1 - next_phase) + rules.post_change
            beat = max(close + CLOSE_TO_BEAT, port_free)
            first_beat[issue_bundle] = beat
            port_free = beat + RESULT_BEATS
            credits.add(beat + RESULT_BEATS - 1)
            issue_bundle += 1
        if next_phase == 0:
            frame_last = close_valid
        elif close_valid:
            frame_last = True
        port_open = port_open_next
        port_bundle = port_bundle_next
        if rules.positions:
            for x in range(3):
                if accept[x]:
                    port_index[x] = 0 if port_last[x] else min(port_index[x] + 1, 128)
            port_length = length_next
        reserved = reserved_next
        buffers = buffers_next
        if trace is not None:
            trace(cycle=cycle, phase=phase, accept=accept, port_last=port_last, leading=leading,
                  completing=completing, plan=plan_next, late=late, admit=admit, issue=issue_valid and next_phase,
                  close=close_valid, issue_bundle=issue_bundle, base=base, taken=taken, skid=skid)
        plan = plan_next
        ready = [len(skid[x]) < 2 and admit[x] for x in range(3)]
    return first_beat, issues, accepted


def latencies(first_beat, accepted, streams):
    """Cycles from the latest accepted beat of each bundle, dropped beats included, to its first result beat."""
    last_input = {}
    for x in range(3):
        for n, (_, b, _, _) in enumerate(streams[x]):
            if accepted[x][n] is not None:
                last_input[b] = max(last_input.get(b, -1), accepted[x][n])
    return {b: first_beat[b] - last_input[b] for b in first_beat if b in last_input}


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


def uneven(lengths, llr_delay, offsets=(0, 0, 0)):
    """Bundles whose three streams give their own lengths, as (samples, channels, LLRs), each stream starting after
    its own offset."""
    out = []
    for x in range(3):
        cycle = 10 + offsets[x] + (llr_delay if x == LLR else 0)
        stream = []
        for bundle, counts in enumerate(lengths):
            for index in range(counts[x]):
                stream.append((cycle, bundle, index, index == counts[x] - 1))
                cycle += 1
        out.append(stream)
    return out


# JOBS
# Each job is one simulation, so that a pool can run them in any order.
def run_latency(job):
    name, streams, settings, sizes = job
    first_beat, _, accepted = simulate(streams, **settings)
    latency = latencies(first_beat, accepted, streams)
    if len(latency) != len(sizes):
        return name, None
    return name, max(latency.values())


def run_rate(job):
    name, streams, settings, lanes, window = job
    first_beat, issues, accepted = simulate(streams, **settings)
    if window == "issue":
        # issue rate from element 64 to the last element
        elements = (len(issues) - 1 - 64) // lanes * lanes
        return name, elements / (issues[-1][0] - issues[-1 - elements][0]) * FRAME
    # the testbench's window: acceptances from element 64 to the last element sent
    if any(cycle is None for stream in accepted for cycle in stream):
        return name, 0.0
    last = len(accepted[SMP]) - 1
    elements = ((last - 64) // lanes) * lanes
    cycles = max(accepted[x][last] for x in range(3)) - max(accepted[x][last - elements] for x in range(3))
    return name, elements / cycles * FRAME


def pooled(function, jobs, workers):
    if workers > 1:
        with multiprocessing.Pool(workers) as pool:
            return pool.map(function, jobs, chunksize=4)
    return [function(job) for job in jobs]


def worst_by_name(results):
    worst = {}
    for name, value in results:
        if value is None:
            return name, None
        worst[name] = max(worst.get(name, value), value)
    return None, worst


def lowest_by_name(results):
    lowest = {}
    for name, value in results:
        lowest[name] = min(lowest.get(name, value), value)
    return lowest


def release_cases(args, settings):
    """The cases of the two-lane releases: directed bundles, random patterns and issue rate."""
    worst = 0
    cases = {"1": [1] * 40, "2": [2] * 40, "3": [3] * 30, "3 and 1": [3, 1, 1] * 10, "5": [5], "6": [6],
             "127": [127, 127, 3], "128": [128, 128, 3],
             "mixed": [128, 1, 2, 1, 5, 1, 128, 1]}
    jobs = []
    for name, sizes in cases.items():
        for offset in range(FRAME):
            for delay in (0, 1, 2, 3, 5, 8, 20, 200):
                jobs.append((name, directed(sizes, delay), dict(settings, phase_offset=offset,
                                                                cycles=400 + 16 * sum(sizes)), sizes))
    missing, case_worst = worst_by_name(pooled(run_latency, jobs, args.jobs))
    if missing is not None:
        print(f"bundles {missing}: not every bundle finished")
        return None, None
    for name in cases:
        print(f"bundles of {name}: worst {case_worst[name]} cycles")
        worst = max(worst, case_worst[name])

    rng = random.Random(args.seed)
    jobs = []
    for n in range(args.random):
        sizes = [rng.choice([1, 1, 2, 2, 3, 4, 5, 6, 8, 12, 20, 128]) for _ in range(rng.randint(2, 12))]
        streams = [beats(sizes, 10 + rng.choice([0, 0, 1, 2, 3, 5, 8, 13]), rng.choice([1.0, 1.0, 0.9, 0.5, 0.2]),
                         rng) for _ in range(3)]
        offset = rng.randrange(FRAME)
        jobs.append((f"random {sizes}", streams, dict(settings, phase_offset=offset,
                                                      cycles=400 + 12 * sum(sizes) + max(s[-1][0] for s in streams)),
                     sizes))
    results = pooled(run_latency, jobs, args.jobs)
    for name, value in results:
        if value is None:
            print(f"{name}: not every bundle finished")
            return None, None
    random_worst = max(value for _, value in results)
    print(f"random patterns: worst {random_worst} cycles over {args.random}")
    worst = max(worst, random_worst)

    # THROUGHPUT
    # Issue rate from element 64 to the last element, with the LLRs on time, 8 cycles late and 200 cycles late.
    patterns = {"128": [128] * 6, "127": [127] * 6, "33": [33] * 12, "17": [17] * 16,
                "workload": [128, 128, 57, 128, 128, 3, 128, 128, 90, 5, 41],
                "llr_last": [128, 64, 3, 128, 100, 7, 128, 70]}
    jobs = [(name, directed(sizes, delay), dict(settings, phase_offset=offset, cycles=1000 + 6 * sum(sizes)),
             args.lanes, "issue")
            for name, sizes in patterns.items() for offset in range(FRAME) for delay in (0, 8, 200)]
    lowest = lowest_by_name(pooled(run_rate, jobs, args.jobs))
    rate = FRAME
    for name in patterns:
        print(f"full rate, bundles of {name}: {lowest[name]:.3f} elements per frame")
        rate = min(rate, lowest[name])
    return worst, rate


# Bundles behind a bundle whose _last flags disagree, as (samples, channels, LLRs), with each stream's start offset.
MISMATCH_CASES = [
    ([(5, 4, 6), (1, 1, 1)], (0, 0, 0)),
    ([(1, 1, 1), (2, 2, 4), (1, 1, 1)], (0, 0, 4)),
    ([(1, 1, 1), (2, 1, 3), (1, 1, 1)], (2, 0, 7)),
    ([(1, 2, 1), (1, 1, 1)], (0, 0, 0)),
]


def late_stream(sizes, late, delay):
    """Clean bundles on all three streams, with the sample or channel stream starting delay cycles after the others."""
    stream = beats(sizes, 10, 1.0, None)
    out = [stream, list(stream), list(stream)]
    out[late] = [(c + delay, b, k, last) for c, b, k, last in stream]
    return out


def bench_cases(args, settings):
    """The testbench's sequences at every frame offset, the two cases worked by hand, uneven bundles, and random
    patterns with stream gaps and LLRs that follow their sample and channel beats."""
    worst = 0
    rng = random.Random(args.seed)
    back_to_back = [[rng.randint(1, 2) for _ in range(24)] for _ in range(8)]
    cases = {
        "workload": ([128, 127, 57, 128, 128, 3, 128, 127, 90, 5, 41], None),
        "llr_last": ([128, 64, 3, 127, 100, 7, 128, 57, 70], 1),
        "back-to-back 1 or 2": (None, None),
        "one-element, weights": ([1] * 300, None),
        "idle 1 and 1": ([1, 1], None),
        "idle burst of 5": ([5], None),
        "idle burst of 6": ([6], None),
        "three 1 in phase 0": ([1, 1, 1], None),
        "3 between 128 and 128": ([128, 128, 3, 128], None),
    }
    for length in (1, 2, 3, 4, 7, 12, 127, 128):
        cases[f"idle bundle of {length}"] = ([length], None)
    jobs = []
    for name, (sizes, follow) in cases.items():
        runs = back_to_back if sizes is None else [sizes]
        for sizes in runs:
            for offset in range(FRAME):
                for delay in (0, 1, 3, 8):
                    jobs.append((name, directed(sizes, delay), dict(settings, phase_offset=offset, follow=follow,
                                                                    cycles=600 + 16 * sum(sizes) + delay), sizes))
                if follow is None:
                    for follow_delay in (0, 1, 2):
                        jobs.append((name + " (LLRs follow)", directed(sizes, 0),
                                     dict(settings, phase_offset=offset, follow=follow_delay,
                                          cycles=600 + 16 * sum(sizes)), sizes))
    missing, case_worst = worst_by_name(pooled(run_latency, jobs, args.jobs))
    if missing is not None:
        print(f"bench sequence {missing}: not every bundle finished")
        return None, None
    for name in case_worst:
        print(f"bench sequence {name}: worst {case_worst[name]} cycles")
        worst = max(worst, case_worst[name])

    # uneven lengths, as in last_mismatch and mixed, with stream gaps
    jobs = []
    for _ in range(args.random // 2):
        lengths = []
        for _ in range(rng.randint(2, 10)):
            size = rng.choice([1, 2, 3, 5, 8, 20, 60, 128])
            pick = rng.random()
            if pick < 0.5:
                lengths.append([size] * 3)
            elif pick < 0.85:
                lengths.append([max(1, size + rng.randint(-3, 3)) for _ in range(3)])
            else:
                lengths.append([128 + rng.randint(0, 5) if rng.random() < 0.5 else 128 for _ in range(3)])
        percent = [rng.choice([100, 100, 90, 70]) for _ in range(3)]
        jobs.append((f"uneven {lengths}", uneven(lengths, rng.choice([0, 0, 1, 3, 8])),
                     dict(settings, phase_offset=rng.randrange(FRAME), valid_percent=percent,
                          rng=random.Random(rng.random()), cycles=1000 + 40 * sum(max(c) for c in lengths)),
                     lengths))
    # clean bundles right behind a mismatched one, from an idle block at every frame phase, as in last_mismatch
    for lengths, offsets in MISMATCH_CASES:
        for offset in range(FRAME):
            jobs.append((f"mismatch {lengths} from {offsets}", uneven(lengths, 0, offsets),
                         dict(settings, phase_offset=offset, cycles=800), lengths))
    # random sizes, with gaps on each stream and LLRs late or following
    for _ in range(args.random):
        pick = rng.random()
        count = rng.randint(2, 14)
        if pick < 0.4:
            sizes = [rng.choice([1, 1, 2, 2, 3, 4, 5, 6, 8, 12, 20, 128]) for _ in range(count)]
        elif pick < 0.7:
            sizes = [rng.choice([1, 2, 3]) for _ in range(count)]
        else:
            sizes = [rng.randint(1, 60) if rng.random() < 0.7 else rng.randint(1, 128) for _ in range(count)]
        style = rng.random()
        follow = None
        percent = None
        delay = rng.choice([0, 0, 1, 4, 13, 40])
        if style < 0.3:
            percent = None
        elif style < 0.6:
            delay = 0
            follow = rng.choice([0, 1, 2, 3, 6, 12])
            percent = [rng.choice([100, 100, 90, 70, 50]) for _ in range(3)]
        else:
            percent = [rng.choice([100, 100, 95, 80, 60, 40]) for _ in range(3)]
        jobs.append((f"random {sizes}", directed(sizes, delay),
                     dict(settings, phase_offset=rng.randrange(FRAME), follow=follow, valid_percent=percent,
                          rng=random.Random(rng.random()), cycles=1000 + 40 * sum(sizes) + delay), sizes))
    results = pooled(run_latency, jobs, args.jobs)
    for kind in ("uneven", "mismatch", "random"):
        values = [(name, value) for name, value in results if name.startswith(kind)]
        unfinished = [name for name, value in values if value is None]
        if unfinished:
            print(f"{unfinished[0]}: not every bundle finished")
            return None, None
        name, value = max(values, key=lambda item: item[1])
        label = {"uneven": "uneven patterns with stream gaps", "mismatch": "clean bundles behind a mismatch",
                 "random": "random patterns with stream gaps"}[kind]
        print(f"{label}: worst {value} cycles over {len(values)}, worst {name}")
        worst = max(worst, value)

    # THROUGHPUT
    # Bundles of LANES elements or more, with the LLRs on time, 8 and 200 cycles late and one cycle behind their
    # other beats, by issue rate, and the testbench's two runs by its own window at the ports.
    patterns = {"128": [128] * 6, "127": [127] * 6, "33": [33] * 12, "17": [17] * 16,
                "workload": [128, 127, 57, 128, 128, 3, 128, 127, 90, 5, 41],
                "llr_last": [128, 64, 3, 127, 100, 7, 128, 57, 70],
                "boundaries": [128, 3, 128, 4, 128, 5, 128, 6, 128, 3, 100, 5, 90, 7, 60, 3, 70]}
    jobs = []
    for name, sizes in patterns.items():
        for offset in range(FRAME):
            for delay, follow in ((0, None), (8, None), (200, None), (0, 1)):
                jobs.append((name, directed(sizes, delay), dict(settings, phase_offset=offset, follow=follow,
                                                                cycles=1200 + 8 * sum(sizes)), args.lanes, "issue"))
    # the sample or channel stream 4 or 8 cycles behind the other two, as at the end of llr_last
    for late in (SMP, CHN):
        for delay in (4, 8):
            for offset in range(FRAME):
                jobs.append(("late start", late_stream([128, 3, 128, 64], late, delay),
                             dict(settings, phase_offset=offset, cycles=3000), args.lanes, "issue"))
    lowest = lowest_by_name(pooled(run_rate, jobs, args.jobs))
    rate = FRAME
    for name in list(patterns) + ["late start"]:
        print(f"full rate, bundles of {name}: {lowest[name]:.3f} elements per frame")
        rate = min(rate, lowest[name])
    jobs = [("workload", directed(patterns["workload"], 0), dict(settings, phase_offset=offset, cycles=12000),
             args.lanes, "ports")
            for offset in range(FRAME)]
    jobs += [("llr_last", directed(patterns["llr_last"], 0), dict(settings, phase_offset=offset, follow=1,
                                                                   cycles=12000), args.lanes, "ports")
             for offset in range(FRAME)]
    lowest = lowest_by_name(pooled(run_rate, jobs, args.jobs))
    for name in ("workload", "llr_last"):
        print(f"testbench window, {name}: {lowest[name]:.3f} elements per frame at the ports")
        rate = min(rate, lowest[name])
    return worst, rate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=2, choices=(2, 3))
    parser.add_argument("--places", type=int, help="counted beats of a stream that is not ahead (2 x LANES)")
    parser.add_argument("--rules", default="released", choices=sorted(RULES))
    parser.add_argument("--bench", action="store_true", help="also run the testbench's sequences and harder patterns")
    parser.add_argument("--random", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=40)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    settings = dict(lanes=args.lanes, places=args.places or 2 * args.lanes, rules=RULES[args.rules])
    worst, rate = release_cases(args, settings)
    if worst is None:
        return 2
    if args.bench:
        bench_worst, bench_rate = bench_cases(args, settings)
        if bench_worst is None:
            return 2
        worst = max(worst, bench_worst)
        rate = min(rate, bench_rate)

    print(f"worst latency {worst} cycles, limit {args.limit}")
    if args.lanes != 2 or args.bench:
        print(f"lowest full rate {rate:.3f} elements per frame, full rate {args.lanes}")
    return 0 if worst <= args.limit and rate >= args.lanes - 0.001 else 1


if __name__ == "__main__":
    sys.exit(main())

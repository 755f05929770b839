#!/usr/bin/env python3
"""Core bench timeline summary"""

import argparse
import collections
import statistics
import sys


def read_jobs(case_path):
    # job number to CTU, from the case's job lines and picture width
    ctus = {}
    columns = 0
    with open(case_path) as case:
        for line in case:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "picture":
                columns = (int(fields[1]) + 127) // 128
            elif fields[0] == "job":
                number, x, y = int(fields[1]), int(fields[2]), int(fields[3])
                ctus[number] = (y >> 7) * columns + (x >> 7)
    return ctus


def read_events(path):
    with open(path) as timeline:
        for line in timeline:
            fields = line.split()
            yield int(fields[0]), fields[1], [int(value) for value in fields[2:]]


def spread(values):
    if not values:
        return "none"
    return "mean %.0f, median %.0f, min %d, max %d" % (statistics.mean(values), statistics.median(values),
                                                      min(values), max(values))


def main():
    parser = argparse.ArgumentParser(description="Sort the cycles of a core bench timeline")
    parser.add_argument("timeline")
    parser.add_argument("case")
    parser.add_argument("--until-ctu", type=int, help="also count the commands in hand up to this CTU's end")
    arguments = parser.parse_args()
    job_ctu = read_jobs(arguments.case)

    # walk the events in cycle order
    print("timeline: reading %s" % arguments.timeline, file=sys.stderr)
    accounts = collections.Counter()
    by_contexts = collections.Counter()
    state, state_since = 0, 0
    in_flight = 0
    ctu_end, ctu_freed, job_start, job_done = {}, {}, {}, {}
    job_of_id, job_of_context = {}, {}
    context_start, context_passes = {}, collections.Counter()
    freed = 0
    last_outcome = 0
    in_hand = [{}, {}]
    hand_since = 0
    hands = [collections.Counter(), collections.Counter()]
    hands_until = None

    def hold(until):
        nonlocal hand_since
        for group in range(2):
            kinds = set(in_hand[group].values())
            if "step" in kinds:
                name = "step and build" if "build" in kinds else "step"
            else:
                name = "build" if kinds else "none"
            hands[group][name] += until - hand_since
        hand_since = until

    def account(until):
        nonlocal state_since
        span = until - state_since
        if span <= 0:
            return
        busy = state & 3
        waiting = state >> 4 & 1
        accounts[(busy, waiting)] += span
        by_contexts[(min(in_flight, 6), busy)] += span
        state_since = until

    for cycle, kind, values in read_events(arguments.timeline):
        if kind == "state":
            account(cycle)
            state = values[0]
        elif kind == "end":
            ctu_end[values[0]] = cycle
            if values[0] == arguments.until_ctu:
                hold(cycle)
                hands_until = [collections.Counter(counter) for counter in hands]
        elif kind == "freed":
            for ctu in range(freed, values[0]):
                ctu_freed[ctu] = cycle
            freed = values[0]
        elif kind == "start":
            job_of_id[values[0]] = values[1]
            job_start[values[1]] = cycle
        elif kind == "context":
            account(cycle)
            in_flight += 1
            context, job = values
            job_of_context[context] = job_of_id[job]
            context_start[(job_of_id[job], context)] = cycle
        elif kind == "cmd":
            group, context, build, trail, size = values
            hold(cycle)
            in_hand[group][context] = "build" if build else "step"
            if not build and size == 4:
                context_passes[(job_of_context[context], context)] += 1
        elif kind == "result":
            hold(cycle)
            in_hand[values[0]].pop(values[1], None)
        elif kind == "outcome":
            account(cycle)
            in_flight -= 1
            number = job_of_id[values[0]]
            job_done[number] = cycle
            last_outcome = cycle
    account(last_outcome)
    hold(last_outcome)
    total = sum(accounts.values())

    # cycles by group activity and credit wait
    print("Cycles up to the last outcome: %d" % total)
    names = {3: "both groups busy", 2: "group 1 busy, group 0 idle", 1: "group 0 busy, group 1 idle",
             0: "both groups idle"}
    print("%-30s %12s %12s %12s" % ("", "host sends", "credit wait", "all"))
    for busy in (3, 2, 1, 0):
        sending, waiting = accounts[(busy, 0)], accounts[(busy, 1)]
        print("%-30s %12d %12d %12d  %5.1f%%" % (names[busy], sending, waiting, sending + waiting,
                                                 100.0 * (sending + waiting) / total))
    sending = sum(accounts[(busy, 0)] for busy in range(4))
    waiting = sum(accounts[(busy, 1)] for busy in range(4))
    print("%-30s %12d %12d %12d" % ("all", sending, waiting, total))

    # cycles by contexts in flight
    print()
    print("Cycles by contexts in flight")
    print("%-10s %12s %12s %12s %12s %12s" % ("contexts", "both busy", "g1 only", "g0 only", "both idle", "all"))
    for count in range(7):
        row = [by_contexts[(count, busy)] for busy in (3, 2, 1, 0)]
        if sum(row):
            print("%-10d %12d %12d %12d %12d %12d" % (count, *row, sum(row)))

    # job spans, CTUs of one job only
    ctu_jobs = collections.defaultdict(list)
    for number, ctu in job_ctu.items():
        ctu_jobs[ctu].append(number)
    whole = [ctu for ctu, numbers in ctu_jobs.items() if len(numbers) == 1 and ctu in ctu_freed and ctu in ctu_end]
    arrival_to_start = [job_start[ctu_jobs[c][0]] - ctu_end[c] for c in whole if ctu_jobs[c][0] in job_start]
    start_to_done = [job_done[ctu_jobs[c][0]] - job_start[ctu_jobs[c][0]] for c in whole
                     if ctu_jobs[c][0] in job_done]
    done_to_freed = [ctu_freed[c] - job_done[ctu_jobs[c][0]] for c in whole if ctu_jobs[c][0] in job_done]
    freed_to_next = [ctu_end[c + 2] - ctu_freed[c] for c in whole if c + 2 in ctu_end]
    end_to_end = [ctu_end[c + 1] - ctu_end[c] for c in sorted(ctu_end) if c + 1 in ctu_end]
    print()
    print("CTUs of one job: %d" % len(whole))
    print("CTU end to job start:          %s" % spread(arrival_to_start))
    print("job start to its last outcome: %s" % spread(start_to_done))
    print("last outcome to CTU freed:     %s" % spread(done_to_freed))
    print("CTU freed to end of CTU + 2:   %s" % spread(freed_to_next))
    print("CTU end to next CTU end:       %s" % spread(end_to_end))

    # commands in hand
    for title, counts in (("up to the last outcome", hands), ("up to CTU %s's end" % arguments.until_ctu, hands_until)):
        if counts is None:
            continue
        print()
        print("Group commands in hand, %s" % title)
        for group in range(2):
            cycles = sum(counts[group].values())
            print("group %d: %s" % (group, ", ".join("%s %d (%.1f%%)" % (name, counts[group][name],
                                                                         100.0 * counts[group][name] / cycles)
                                                  for name in ("step", "step and build", "build", "none"))))

    # contexts
    passes = collections.Counter(context_passes.values())
    print()
    print("Contexts by passes: %s" % ", ".join("%d passes %d" % item for item in sorted(passes.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())

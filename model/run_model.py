#!/usr/bin/env python3
# Reference model self-checks

import argparse
import cmath
import math
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import pucch_model as model
import stimulus

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
        print("  FAIL " + text, flush=True)


# Arithmetic examples worked by hand

def arithmetic_examples():
    print("arithmetic examples", flush=True)
    check(model.strip(100, 20, 1) == (80, 120), "strip by 1+j")
    check(model.strip(100, 20, 0) == (-120, 80), "strip by -1+j")
    check(model.strip(-32768, -32768, 2) == (-65536, 0), "strip at the rails")
    taps = model.transform([(1000, 0)] * 12, 0)
    check(taps == [(375, 0)] + [(0, 0)] * 11, "transform of a constant")
    taps = model.transform([(1000, 0)] * 12, 5)
    check(taps[7] == (375, 0) and taps.count((0, 0)) == 11, "offset moves bin 0 to shift 7")
    check(model.scaled(1000, model.ROOT3) == 3464 and model.scaled(-1000, model.ROOT3) == -3465,
          "sqrt3/2 product rounds toward minus infinity")
    energy, cross = model.slice_metrics([[(3, 4)] * 12] * 2, 0)
    check(energy == [50] * 12 and cross[0] == [50] * 12, "energy and cross term of two antennas")
    energy, cross = model.slice_metrics([[(1000, -1), (-1, 7)] + [(0, 0)] * 10], 3)
    check(energy[0] == 125000 and energy[1] == 6 and cross[0][0] == -126, "values scaled by 3")
    check(model.sat_u(1 << 33, 32) == 0xFFFFFFFF and model.sat_s(-(1 << 40), 32) == -(1 << 31),
          "saturation")
    check(model.window_metric(3, [0, 0, 5, 7] + [0] * 8, [[0, 0, 2] + [0] * 9], 2) == 8,
          "window metric E[c] + E[c-1] - 2 C[c-1]")


# Port examples with status words worked by hand

def port_examples():
    print("port examples", flush=True)
    b = stimulus.Builder("port", 7)
    b.reset(2)
    b.config((5 << 28) | (31 << 23))
    b.config(stimulus.header_word(3, 1))
    listed = stimulus.list_word(0, 2)
    b.config(listed, data=[listed, listed, listed ^ 1, listed])
    b.define_slot(2, model.KIND_SINGLE, 3, width=1, users=make_cases.one_bit(3))
    b.rb(2, sym_start=1)
    last = len(b.lines) - 1
    b.idle(model.DECISION_DELAY - 1)
    b.reset(1)
    b.define_slot(2, model.KIND_SINGLE, 3, width=1, users=make_cases.one_bit(3))
    b.header(3, [2])
    b.rb(2, sym_start=1, words=50)
    b.config(stimulus.floor_word(2, 1000))
    b.rb(2, sym_start=1)
    second_last = len(b.lines) - 1
    b.rb(2)
    b.idle(200)
    result = model.Receiver().run(b.lines)
    statuses = sorted("%016x" % status["word"] for status in result["statuses"])
    check(statuses == ["8466000000000000", "be02000000000000", "be64800000000000",
                       "be68000000000000"], "status words %s" % statuses)
    edges = [d["edge"] - last for d in result["decisions"][:2]]
    edges += [d["edge"] - second_last for d in result["decisions"][2:]]
    delay = model.DECISION_DELAY
    check(edges == [delay, delay + 1, delay, delay + 1, delay + 2],
          "words up to one edge after a reset leave, got %s" % edges)


# Review cases DR-1 and DR-2 on single-antenna taps

def metrics_of(taps):
    energy = [abs(t) ** 2 for t in taps]
    cross = [[round((taps[s] * taps[(s + lag) % 12].conjugate()).real) for s in range(12)]
             for lag in range(1, model.LAGS + 1)]
    return [round(e) for e in energy], cross


def rejected(users, width):
    entry = model.empty_entry()
    entry["users"], entry["width"] = len(users), width
    for u, (m0, form) in enumerate(users):
        entry["m0"][u], entry["format"][u] = m0, form
    return model.entry_rejected(entry)


def review_examples():
    print("review examples", flush=True)

    # Reject DR-1 and DR-2 wherever a window reaches another user's candidate
    six = [(m0, 1) for m0 in range(6)]
    three = [(m0, 2) for m0 in range(3)]
    pair = [(0, 1), (1, 1)]
    for name, users in (("DR-1 six one-bit users", six), ("DR-1 three two-bit users", three),
                        ("DR-2 neighbouring one-bit users", pair)):
        check(not rejected(users, 1), "%s taken at width 1" % name)
        for width in range(2, model.LAGS + 2):
            check(rejected(users, width), "%s rejected at width %d" % (name, width))

    # Take the closest spacings that keep every candidate out of other windows
    check(not rejected([(0, 1), (2, 1), (4, 1)], 2), "one-bit users two shifts apart at width 2")
    check(rejected([(0, 1), (2, 1), (4, 1)], 3), "one-bit users two shifts apart at width 3")
    check(not rejected([(0, 1), (3, 1)], 3), "one-bit users three shifts apart at width 3")
    check(rejected([(0, 2), (2, 0)], 2) and rejected([(0, 2), (1, 0)], 2),
          "a two-bit user at width 2 leaves no shift to another user")
    check(not rejected([(m0, 0) for m0 in range(0, 12, 2)], 2), "six SR users at width 2")

    # Silent user B beside A at width 1, and at width 2 with B two shifts up
    taps = [3 + 0j] * 12
    taps[0], taps[1], taps[5], taps[6], taps[7], taps[11] = 0, 0, -60, 100, 2, 0
    for width, users, b_shift in ((1, [(0, 1, 128), (1, 1, 128)], 7),
                                  (2, [(0, 1, 128), (2, 1, 128)], 2)):
        decision = decide(users, width, 0, taps)
        a, b = decision["results"]
        check(a["shift"] == 6 and not a["dtx"] and b["shift"] == b_shift and b["dtx"],
              "DR-2 silent user at width %d" % width)

    # Keep user A silent while user B's path lies half a tap below its candidate 8
    taps = [cmath.exp(2j * math.pi * 0.3) * half_tap(8, k) for k in range(12)]
    users = [(0, 1, 128), (2, 1, 128)]
    narrow, wide = [decide(users, width, 0, taps)["results"] for width in (1, 2)]
    check(wide[0]["dtx"] and wide[1]["shift"] == 8 and not wide[1]["dtx"],
          "delayed path at width 2 leaves the silent user DTX")
    check(wide[1]["share"] > narrow[1]["share"], "width 2 takes the delayed tap into the share")


def half_tap(shift, k):
    angle = 2 * math.pi * (shift - 0.5 - k) / 12
    value = 2 / (1 - cmath.exp(1j * angle))
    scale = abs(2 / (1 - cmath.exp(1j * 2 * math.pi * (-0.5) / 12)))
    return 1000 * value / scale


def decide(users, width, floor, taps):
    rounded = [complex(round(t.real), round(t.imag)) for t in taps]
    energy, cross = metrics_of(rounded)
    return model.decide(users, width, floor, energy, cross)


# Recursion against a search over every hypothesis

def random_allocation(rng, width):
    kind = rng.random()
    if kind < 0.2 and width == 1:
        return [(m0, 1) for m0 in range(6)]
    if kind < 0.35 and width == 1:
        start = rng.randrange(3)
        return [(start + u, 2) for u in range(3)]
    while True:
        count = rng.randint(1, 6)
        forms = [rng.choice([0, 1, 2, 3]) for _ in range(count)]
        if sum(len(model.CANDIDATES[form][0]) for form in forms) > 12:
            continue
        m0s = sorted(rng.sample(range(12), count))
        users = list(zip(m0s, forms))
        if not rejected(users, width):
            return users


def random_metrics(rng, shifts, width):
    mode = rng.random()
    if mode < 0.5:
        antennas = rng.randint(1, 4)
        energy, cross = [0] * 12, [[0] * 12 for _ in range(model.LAGS)]
        for _ in range(antennas):
            taps = [complex(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(12)]
            for row in shifts:
                c = rng.choice(row)
                taps[c] += complex(rng.randint(-900, 900), rng.randint(-900, 900))
                if rng.random() < 0.5:
                    taps[(c - 1) % 12] -= 0.6 * taps[c]
            taps = [complex(round(t.real), round(t.imag)) for t in taps]
            e, c = metrics_of(taps)
            energy = [x + y for x, y in zip(energy, e)]
            cross = [[x + y for x, y in zip(row, other)] for row, other in zip(cross, c)]
        return energy, cross
    if mode < 0.8:
        energy = [rng.choice([0, rng.randint(0, 50), rng.randint(0, 100000)]) for _ in range(12)]
    else:
        energy = [rng.randint(0, 4) for _ in range(12)]
    cross = []
    for lag in range(1, model.LAGS + 1):
        row = []
        for s in range(12):
            bound = int(math.sqrt(energy[s] * energy[(s + lag) % 12]))
            row.append(rng.randint(-bound, bound))
        cross.append(row)
    return energy, cross


def search_batch(arguments):
    seed, count, first_chain_only = arguments
    rng = random.Random(seed)
    outcome = {"rbs": 0, "wide": 0, "score_differ": 0, "choice_differ": 0,
               "traceback_differ": 0, "first": None}
    for _ in range(count):
        width = rng.randint(1, model.LAGS + 1)
        users = random_allocation(rng, width)
        shifts = [model.candidate_shifts(m0, form) for m0, form in users]
        energy, cross = random_metrics(rng, shifts, width)
        metrics = [[model.window_metric(c, energy, cross, width) for c in row] for row in shifts]
        score, choice, _ = model.ring_search(shifts, metrics, first_chain_only)
        best, best_choice = model.full_search(shifts, metrics)
        outcome["rbs"] += 1
        outcome["wide"] += int(width > 1)
        if score != best or choice != best_choice:
            outcome["score_differ"] += int(score != best)
            outcome["choice_differ"] += int(choice != best_choice)
            if outcome["first"] is None:
                outcome["first"] = "users %s width %d: recursion %d %s, full search %d %s" % (
                    users, width, score, choice, best, best_choice)
        if model.exact_score(choice, metrics) != score:
            outcome["traceback_differ"] += 1
    return outcome


def search_check(rbs, seed, threads, first_chain_only):
    print("recursion against full search on %d random RBs%s" % (
        rbs, " from the first user's candidate 0 alone" if first_chain_only else ""), flush=True)
    batches = 16
    jobs = [(seed * 1000 + i, rbs // batches + (1 if i < rbs % batches else 0), first_chain_only)
            for i in range(batches)]
    total = {"rbs": 0, "wide": 0, "score_differ": 0, "choice_differ": 0, "traceback_differ": 0,
             "first": None}
    with multiprocessing.Pool(threads) as pool:
        for done, outcome in enumerate(pool.imap(search_batch, jobs), 1):
            for key in total:
                if key == "first":
                    total[key] = total[key] or outcome[key]
                else:
                    total[key] += outcome[key]
            print("  batch %2d/%d  rbs %5d  score mismatches %d  choice mismatches %d" % (
                done, batches, total["rbs"], total["score_differ"], total["choice_differ"]),
                flush=True)
    print("  %d RBs at width 2 or more, every allocation one that the slot entry check takes"
          % total["wide"])
    if total["first"]:
        print("  first mismatch: " + total["first"])
    check(total["score_differ"] == 0, "recursion score differs from the full search on %d RBs"
          % total["score_differ"])
    check(total["choice_differ"] == 0, "recursion choice differs from the full search on %d RBs"
          % total["choice_differ"])
    check(total["traceback_differ"] == 0, "traceback score differs on %d RBs"
          % total["traceback_differ"])


# Case files against the generator and the model

def case_check(directory, threads, runs):
    print("case files in %s" % directory, flush=True)
    with multiprocessing.Pool(threads) as pool:
        outcomes = pool.map(case_outcome, [(name, directory) for name in runs])
    for name, stats, problems in outcomes:
        make_cases.report(name, stats)
        for problem in problems:
            check(False, problem)


def case_outcome(arguments):
    name, directory = arguments
    builder, result, stats, problems = make_cases.evaluate(name)
    texts = make_cases.file_texts(builder, result)

    # Compare the stored files with a fresh generation
    for suffix, lines in texts.items():
        path = os.path.join(directory, "%s.%s" % (name, suffix))
        if not os.path.exists(path):
            problems.append("%s missing" % path)
            continue
        with open(path) as handle:
            stored = handle.read().splitlines()
        if stored != lines:
            problems.append("%s differs from the generator" % path)

    # Run the model on the stored stimulus and compare with the stored words
    stim = os.path.join(directory, name + ".stim")
    if os.path.exists(stim):
        lines = model.read_stim(stim)
        receiver = model.Receiver()
        replay = receiver.run(lines)

        # A run with a forced slice fault expects code 6 in place of the
        # forced RB-symbols' decisions, as its generator does
        if hasattr(builder, "forced"):
            make_cases.apply_slice_fault(builder, receiver)
            replay = receiver.summary(len(lines))
        decisions = [["%016x" % d["word"], str(d["edge"]), str(d["last"])]
                     for d in replay["decisions"]]
        statuses = sorted(["%016x" % s["word"]] for s in replay["statuses"])
        dec_path = os.path.join(directory, name + ".dec")
        sts_path = os.path.join(directory, name + ".sts")
        if os.path.exists(dec_path) and model.read_words(dec_path) != decisions:
            problems.append("%s does not match the model on %s" % (dec_path, stim))
        if os.path.exists(sts_path) and sorted(model.read_words(sts_path)) != statuses:
            problems.append("%s does not match the model on %s" % (sts_path, stim))

        # Check that word j of an RB leaves DECISION_DELAY + j edges after its last tone
        words = {}
        for d in replay["decisions"]:
            j = words.get(d["last"], 0)
            words[d["last"]] = j + 1
            if d["edge"] != d["last"] + model.DECISION_DELAY + j:
                problems.append("%s: decision at edge %d breaks the timing rule"
                                % (name, d["edge"]))
                break
    return name, stats, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rbs", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cases", default=make_cases.CASES)
    parser.add_argument("--break-search", action="store_true",
                        help="search from the first user's candidate 0 alone, which the "
                             "comparison must catch")
    parser.add_argument("--skip-cases", action="store_true", help="skip the case file checks")
    args = parser.parse_args()
    threads = max(1, min(4, args.threads))

    print("model LAGS %d DECISION_DELAY %d" % (model.LAGS, model.DECISION_DELAY), flush=True)
    arithmetic_examples()
    port_examples()
    review_examples()
    search_check(args.rbs, args.seed, threads, first_chain_only=args.break_search)
    if not args.skip_cases:
        case_check(args.cases, threads, list(make_cases.BUILDERS))

    print("%d checks failed" % len(failures))
    print("MODEL FAIL" if failures else "MODEL PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

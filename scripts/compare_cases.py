#!/usr/bin/env python3
# Bench cases against a release

import argparse
import collections
import difflib
import multiprocessing
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pucch_model import read_package  # noqa: E402

SUFFIXES = ("stim", "dec", "sts")
KINDS = ("stim", "last", "status-order", "words", "statuses", "added", "dropped")
PATTERNS = {
    "stim": re.compile(r"^[0-9a-f]+$"),
    "dec": re.compile(r"^([0-9a-f]{16}) (\d+) (\d+)$"),
    "sts": re.compile(r"^[0-9a-f]{16}$"),
}


class Unparsed(Exception):
    pass


def read_lines(path, suffix):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            match = PATTERNS[suffix].match(line)
            if not match:
                raise Unparsed("%s line %d: %r" % (path, number, line[:60]))
            if suffix == "dec":
                values.append((match.group(1), int(match.group(2)), int(match.group(3))))
            else:
                values.append(line)
    return values


def read_changes(path):
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3 or fields[1] not in KINDS:
                raise Unparsed("%s line %d: expected 'case kind explanation' with a kind of %s"
                               % (path, number, ", ".join(KINDS)))
            key = (fields[0], fields[1])
            if key in listed:
                raise Unparsed("%s line %d: %s %s listed twice" % (path, number, *key))
            listed[key] = fields[2].strip()
    return listed


def case_names(directory):
    names = collections.defaultdict(set)
    for entry in os.listdir(directory):
        name, dot, suffix = entry.rpartition(".")
        if dot and suffix in SUFFIXES:
            names[name].add(suffix)
    return names


def runs(lines):
    """Collapse repeated lines into (line, count, first edge)."""
    collapsed = []
    for edge, line in enumerate(lines):
        if collapsed and collapsed[-1][0] == line:
            collapsed[-1][1] += 1
        else:
            collapsed.append([line, 1, edge])
    return collapsed


def compare_stimulus(old, new):
    """Return the edge map of unchanged lines and a description of the changes."""
    old_runs, new_runs = runs(old), runs(new)
    matcher = difflib.SequenceMatcher(None, [tuple(r[:2]) for r in old_runs],
                                      [tuple(r[:2]) for r in new_runs], autojunk=False)
    edge_map = {}
    lengthened = collections.Counter()
    first = None
    other = []
    for tag, i1, i2, j1, j2 in matcher.get_opcodes():
        if tag == "equal":
            for old_run, new_run in zip(old_runs[i1:i2], new_runs[j1:j2]):
                for offset in range(old_run[1]):
                    edge_map[old_run[2] + offset] = new_run[2] + offset
            continue

        # Count a repeated line that only grew or shrank apart from other edits
        if tag == "replace" and i2 - i1 == 1 and j2 - j1 == 1 and old_runs[i1][0] == new_runs[j1][0]:
            lengthened[new_runs[j1][1] - old_runs[i1][1]] += 1
            first = first if first is not None else old_runs[i1][2]
        else:
            start = old_runs[i1][2] if i1 < len(old_runs) else len(old)
            other.append("%s at edge %d" % (tag, start))
    parts = ["%d runs of a repeated line %+d" % (count, change)
             for change, count in sorted(lengthened.items())]
    if lengthened:
        parts[-1] += ", first at edge %d" % first
    if other:
        parts.append("%d other edits, first %s" % (len(other), other[0]))
    return edge_map, "%d to %d lines, %s" % (len(old), len(new), ", ".join(parts))


def first_difference(old, new):
    return next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))


def generated_case(name):
    """Return the generator's stimulus, decisions and status words of one run."""
    import make_cases
    builder, result, _, _ = make_cases.evaluate(name)
    texts = make_cases.file_texts(builder, result)
    values = {}
    for suffix in SUFFIXES:
        values[suffix] = []
        for line in texts[suffix]:
            if line.startswith("#"):
                continue
            match = PATTERNS[suffix].match(line)
            if suffix == "dec":
                values[suffix].append((match.group(1), int(match.group(2)), int(match.group(3))))
            else:
                values[suffix].append(line)
    return name, values


def compare_generated(new, fresh):
    """Hold a case whose words changed on purpose to a fresh generation of its run."""
    failures = []
    if new["stim"] != fresh["stim"]:
        failures.append("stimulus differs from the generator's from line %d"
                        % first_difference(new["stim"], fresh["stim"]))
    new_words, fresh_words = [d[0] for d in new["dec"]], [d[0] for d in fresh["dec"]]
    if new_words != fresh_words:
        failures.append("decision words differ from the generator's from word %d (%d words "
                        "generated, %d in the case)" % (first_difference(new_words, fresh_words),
                                                         len(fresh_words), len(new_words)))
    elif new["dec"] != fresh["dec"]:
        failures.append("decision edges differ from the generator's from word %d"
                        % first_difference(new["dec"], fresh["dec"]))
    if new["sts"] != fresh["sts"]:
        failures.append("status words differ from the generator's (%d generated, %d in the case)"
                        % (len(fresh["sts"]), len(new["sts"])))
    return failures


def compare_case(old, new, delay_change, words_listed=False, fresh=None):
    """Return (counts text, hard failures, {kind: detail}) for a case in both sets."""
    failures = []
    found = {}

    # Hold every decision word and its order, unless a listed cause changed them, when the
    # case must match a fresh generation of its run instead
    old_words = [d[0] for d in old["dec"]]
    new_words = [d[0] for d in new["dec"]]
    words_changed = old_words != new_words
    if words_changed:
        detail = "decision words differ from word %d (%d words at the release, %d now)" % (
            first_difference(old_words, new_words), len(old_words), len(new_words))
        if words_listed:
            found["words"] = detail
            if fresh is None:
                failures.append("no generator run for a listed change of words")
            else:
                failures += compare_generated(new, fresh)
        else:
            failures.append(detail)

    # Hold every status word, and find a change of order
    if old["sts"] != new["sts"]:
        if sorted(old["sts"]) == sorted(new["sts"]):
            found["status-order"] = "%d status words reordered" % len(new["sts"])
        else:
            found["statuses"] = "status words differ (%d at the release, %d now)" % (
                len(old["sts"]), len(new["sts"]))

    # Compare the stimulus, keeping the map of its unchanged edges
    edge_map = None
    if old["stim"] != new["stim"]:
        edge_map, detail = compare_stimulus(old["stim"], new["stim"])
        found["stim"] = detail

    # Check each decision's delay from its last tone, then where that tone went. Where the
    # words changed on purpose, the generator's run holds the edges in place of the release.
    if words_changed and words_listed:
        return "%d decision words and %d status words held to the generator" % (
            len(new_words), len(new["sts"])), failures, found
    moved = 0
    shifts = collections.Counter()
    bad_delay = []
    off_stimulus = []
    for (word, old_edge, old_last), (_, new_edge, new_last) in zip(old["dec"], new["dec"]):
        change = (new_edge - new_last) - (old_edge - old_last)
        if change != delay_change:
            bad_delay.append("word %s at edge %d moved by %d" % (word, new_edge, change))
            continue
        moved += 1
        if new_last == old_last:
            continue
        shifts[new_last - old_last] += 1
        if edge_map is None or edge_map.get(old_last) != new_last:
            off_stimulus.append("word %s 'last' %d to %d" % (word, old_last, new_last))
    if bad_delay:
        failures.append("%d decision edges not moved by %d, first %s"
                        % (len(bad_delay), delay_change, bad_delay[0]))
    if off_stimulus:
        failures.append("%d 'last' edges moved apart from their tone line, first %s"
                        % (len(off_stimulus), off_stimulus[0]))
    if shifts:
        found["last"] = "on %d decisions, by %s" % (
            sum(shifts.values()), "%+d" % min(shifts) if len(shifts) == 1 else
            "%+d to %+d in %d steps" % (min(shifts), max(shifts), len(shifts)))

    counts = "%d decision words and %d status words compared, %d edges moved by %d" % (
        len(new_words), len(new["sts"]), moved, delay_change)
    if shifts:
        counts += " (%d past a moved 'last')" % sum(shifts.values())
    return counts, failures, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--baseline", required=True, help="folder of the release's case files")
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "pucch_pkg.sv"))
    parser.add_argument("--baseline-package", required=True)
    parser.add_argument("--changes", default=os.path.join(ROOT, "tests", "case_changes.txt"))
    args = parser.parse_args()

    # Read both delays and the list of expected changes
    try:
        old_delay = read_package(args.baseline_package)["DECISION_DELAY"]
        new_delay = read_package(args.package)["DECISION_DELAY"]
        listed = read_changes(args.changes)
        old_names, new_names = case_names(args.baseline), case_names(args.cases)
    except (OSError, RuntimeError, Unparsed) as error:
        print("compare-cases: FAIL, %s" % error)
        return 1
    delay_change = new_delay - old_delay

    # Generate the runs whose words changed on purpose, to hold their cases to the generator
    regenerate = sorted(name for name, kind in listed if kind == "words"
                        and name in old_names and name in new_names)
    fresh = {}
    if regenerate:
        print("compare-cases: generating %d runs whose decision words changed on purpose"
              % len(regenerate), flush=True)
        with multiprocessing.Pool(4) as pool:
            fresh = dict(pool.map(generated_case, regenerate))
    print("compare-cases: DECISION_DELAY %d at the release, %d now, so every decision moves by %d"
          % (old_delay, new_delay, delay_change))
    print("compare-cases: %s against %s, changes listed in %s"
          % (args.cases, args.baseline, args.changes), flush=True)

    failed = []
    seen = set()
    for name in sorted(set(old_names) | set(new_names)):
        failures = []
        found = {}
        counts = ""

        # Sort out cases that exist on one side only or lack a file
        missing = ["%s/%s.%s" % (folder, name, suffix)
                   for folder, names in ((args.baseline, old_names), (args.cases, new_names))
                   if name in names for suffix in SUFFIXES if suffix not in names[name]]
        if missing:
            failures.append("missing " + ", ".join(missing))
        elif name not in new_names:
            found["dropped"] = "case only in the release"
        elif name not in old_names:
            found["added"] = "case only in %s" % args.cases
        else:
            try:
                old = {s: read_lines(os.path.join(args.baseline, "%s.%s" % (name, s)), s)
                       for s in SUFFIXES}
                new = {s: read_lines(os.path.join(args.cases, "%s.%s" % (name, s)), s)
                       for s in SUFFIXES}
            except (OSError, Unparsed) as error:
                failures.append("unparsed %s" % error)
            else:
                counts, hard, found = compare_case(old, new, delay_change,
                                                   (name, "words") in listed, fresh.get(name))
                failures += hard

        # Match the differences found with the listed ones
        notes = []
        for kind, detail in sorted(found.items()):
            seen.add((name, kind))
            if (name, kind) in listed:
                notes.append("%s (%s), listed" % (kind, detail))
            else:
                notes.append("%s (%s), NOT LISTED" % (kind, detail))
                failures.append("unlisted %s" % kind)
        for (case, kind) in sorted(listed):
            if case == name and kind not in found:
                notes.append("%s listed but not found" % kind)
                failures.append("stale listing %s" % kind)

        status = "FAIL" if failures else "PASS"
        print("case %-10s %s: %s%s" % (name, status, counts or "not compared",
                                       "; " + "; ".join(notes) if notes else ""))
        for failure in failures:
            print("  %s: %s" % (name, failure))
        if failures:
            failed.append(name)

    # Catch listings of cases that neither side has
    cases = set(old_names) | set(new_names)
    for case, kind in sorted(set(listed) - seen):
        if case not in cases:
            print("case %-10s FAIL: %s listed for a case on neither side" % (case, kind))
            failed.append(case)

    print("compare-cases: %d cases, %d passed, %d failed, %d differences listed"
          % (len(cases), len(cases - set(failed)), len(set(failed)), len(listed)))
    print("compare-cases: FAIL" if failed else "compare-cases: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

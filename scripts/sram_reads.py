#!/usr/bin/env python3
# Verdicts of the SRAM read runs

import argparse
import collections
import os
import re
import sys

PASS, FAIL, BROKEN = 0, 1, 2
NAMES = {PASS: "PASS", FAIL: "FAIL", BROKEN: "BROKEN"}

TEST_LINE = re.compile(r"^test (\S+): \d+ stimulus cycles")
MATCHED_LINE = re.compile(r"^\d+ RB-symbols applied, \d+ complete, (\d+) of (\d+) decision and (\d+) of (\d+) "
                          r"status words matched$")
MISMATCH_LINE = re.compile(r"^(\d+) mismatches, \d+ of them in the case files$")
SRAM_LINE = re.compile(r"^SRAM READS (sram_\w+) (\S+): (\d+) cycles, (\d+) reads, (\d+) writes, (\d+) poisoned, "
                       r"(\d+) macro clock edges, (\d+) not forced$")
MEETING_LINE = re.compile(r"^SRAM MEETINGS (tap_store) (\S+): (\d+) (\d+) (\d+) (\d+) reads met a write at SRAMs 0 to 3$")
ERROR_LINE = re.compile(r"^(ERROR|FATAL|Error|error)\b")

Sram = collections.namedtuple("Sram", "wrapper path cycles reads writes poisoned edges wrong")
Store = collections.namedtuple("Store", "kind path meetings")


class Run:
    """One case of one pass, read from its log and exit status."""

    def __init__(self, folder, case, expected):
        self.case = case
        self.verdict = BROKEN
        self.text = ""
        self.srams = []
        self.stores = []
        self.errors = []
        log_path = os.path.join(folder, case + ".log")
        status_path = os.path.join(folder, case + ".rc")
        if not os.path.isfile(log_path) or not os.path.isfile(status_path):
            self.text = "no log or exit status in %s" % folder
            return
        status_text = open(status_path).read().strip()
        if not status_text.isdigit():
            self.text = "unreadable exit status %r" % status_text
            return
        self.status = int(status_text)
        self.read(open(log_path, errors="replace").read().splitlines(), expected)

    def read(self, lines, expected):
        tests = []
        verdicts = []
        matched = None
        mismatches = None
        for line in lines:
            if TEST_LINE.match(line):
                tests.append(TEST_LINE.match(line).group(1))
            elif line in ("BENCH PASS", "BENCH FAIL"):
                verdicts.append(line.split()[1])
            elif MATCHED_LINE.match(line):
                matched = MATCHED_LINE.match(line).groups()
            elif MISMATCH_LINE.match(line):
                mismatches = int(MISMATCH_LINE.match(line).group(1))
            elif line.startswith("SRAM MEETINGS"):
                match = MEETING_LINE.match(line)
                if not match:
                    self.text = "unparsed meeting line: %s" % line[:100]
                    return
                values = match.groups()
                self.stores.append(Store(values[0], values[1], sum(map(int, values[2:]))))
            elif line.startswith("SRAM READS"):
                match = SRAM_LINE.match(line)
                if not match:
                    self.text = "unparsed monitor line: %s" % line[:100]
                    return
                values = match.groups()
                self.srams.append(Sram(values[0], values[1], *map(int, values[2:])))
            elif ERROR_LINE.match(line):
                self.errors.append(line)

        # Runs that gave no verdict of their own
        if tests != [self.case]:
            self.text = "the bench named no test %s (exit %d)" % (self.case, self.status)
            return
        if not verdicts:
            self.text = "no bench verdict (exit %d)" % self.status
            return
        problem = self.check_srams(expected)
        if problem:
            self.text = problem
            return

        # Bench verdict
        if verdicts == ["PASS"] and self.status == 0 and matched:
            self.verdict = PASS
            self.text = "%s of %s decision and %s of %s status words matched" % matched
        elif "FAIL" in verdicts:
            self.verdict = FAIL
            self.text = "bench failed" if mismatches is None else "%d mismatches" % mismatches
        else:
            self.text = "bench passed, but the simulator exited with %d" % self.status
        if self.srams:
            self.text += ", %d reads at %d SRAMs" % (sum(sram.reads for sram in self.srams), len(self.srams))
        if self.stores:
            self.text += ", %d reads met a write" % self.meetings()

    def meetings(self):
        return sum(store.meetings for store in self.stores)

    def check_srams(self, expected):
        counts = collections.Counter(sram.wrapper for sram in self.srams)
        counts.update(store.kind for store in self.stores)
        if counts != expected:
            found = ", ".join("%s=%d" % item for item in sorted(counts.items())) or "none"
            wanted = ", ".join("%s=%d" % item for item in sorted(expected.items())) or "none"
            return "monitor lines %s, expected %s" % (found, wanted)
        if len({sram.path for sram in self.srams}) != len(self.srams):
            return "an SRAM is reported twice"
        if len({store.path for store in self.stores}) != len(self.stores):
            return "a tap store is reported twice"
        for sram in self.srams:
            if sram.wrong:
                return "%s: the poison did not hold in %d cycles" % (sram.path, sram.wrong)
            if sram.cycles == 0:
                return "%s: no clock" % sram.path
        return None


def parse_expected(items):
    expected = collections.Counter()
    for item in items:
        wrapper, _, count = item.partition("=")
        if not count.isdigit():
            raise SystemExit("sram_reads.py: --expect takes WRAPPER=COUNT, not %r" % item)
        expected[wrapper] = int(count)
    return expected


def clock_kind(samples):
    if all(sram.edges < sram.cycles for sram in samples):
        return "gated"
    if all(sram.edges == sram.cycles for sram in samples):
        return "ungated"
    return "mixed"


def summary(args, expected):
    runs = [Run(args.folder, case, expected) for case in args.cases]
    for run in runs:
        if run.verdict == BROKEN:
            print("%s %s: %s, %s" % (args.label, run.case, NAMES[run.verdict], run.text))
    counts = collections.Counter(run.verdict for run in runs)

    # Reads and clocking of each wrapper over every case
    by_path = collections.defaultdict(list)
    for run in runs:
        for sram in run.srams:
            by_path[(sram.wrapper, sram.path)].append(sram)
    unread = sorted(path for (wrapper, path), samples in by_path.items() if not any(s.reads for s in samples))
    for wrapper in sorted(expected):
        samples = [s for (name, _), values in by_path.items() if name == wrapper for s in values]
        paths = {path for (name, path) in by_path if name == wrapper}
        if samples:
            print("%s: %s, %d SRAMs, %d reads over %d cases, clock %s"
                  % (args.label, wrapper, len(paths), sum(s.reads for s in samples), len(runs),
                     clock_kind(samples)))
    for path in unread:
        print("%s: %s is never read, so nothing checks it" % (args.label, path))

    # Reads that met a write, by case
    missing = []
    if any(run.stores for run in runs):
        met = [(run.case, run.meetings()) for run in runs if run.stores and run.meetings()]
        print("%s: %d reads met a write in a tap-store SRAM over %d cases%s"
              % (args.label, sum(count for _, count in met), len(runs),
                 ", %s" % ", ".join("%d in %s" % (count, case) for case, count in met) if met else ""))
        missing = [run.case for run in runs if run.case in args.meetings and run.stores
                   and not run.meetings()]
        for case in missing:
            print("%s: %s has no read meeting a write, so that situation goes unchecked" % (args.label, case))
        for case in sorted(set(args.meetings) - {run.case for run in runs}):
            print("%s: %s should have a read meeting a write but is not run" % (args.label, case))
            missing.append(case)

    print("%s: %d passed, %d failed" % (args.label, counts[PASS], counts[FAIL] + counts[BROKEN]))
    if counts[BROKEN] or unread or missing:
        return BROKEN
    return FAIL if counts[FAIL] else PASS


def main():
    parser = argparse.ArgumentParser(description="Verdicts of the SRAM read runs")
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("case", help="verdict of one run")
    one.add_argument("folder")
    one.add_argument("case")
    every = sub.add_parser("summary", help="verdicts of every run of a pass")
    every.add_argument("folder")
    every.add_argument("cases", nargs="+")
    for command in (one, every):
        command.add_argument("--label", required=True)
        command.add_argument("--expect", action="append", default=[], help="WRAPPER=COUNT")
        command.add_argument("--errors", type=int, default=2, help="error lines shown of a failed run")
        command.add_argument("--meetings", action="append", default=[],
                             help="case that must have a read meeting a write")
    args = parser.parse_args()
    expected = parse_expected(args.expect)

    if args.command == "case":
        run = Run(args.folder, args.case, expected)
        print("%s %s: %s, %s" % (args.label, args.case, NAMES[run.verdict], run.text))
        for line in run.errors[:args.errors] if run.verdict != PASS else []:
            print("  " + line)
        return run.verdict
    return summary(args, expected)


if __name__ == "__main__":
    sys.exit(main())

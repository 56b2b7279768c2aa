#!/usr/bin/env python3
# Slice output words against a release

import argparse
import os
import re
import sys

PASS, FAIL, BROKEN = 0, 1, 2

TEST_LINE = re.compile(r"^test (\S+): \d+ stimulus cycles")
END_LINE = re.compile(r"^\d+ RB-symbols applied, \d+ complete, \d+ of \d+ decision and \d+ of \d+ status words matched$")
WORD_LINE = re.compile(r"^SLICE WORD (\S+) (\d+) ([01xXzZ]) ([0-9a-fA-FxXzZ]) ([0-9a-fA-FxXzZ]+)$")
TOTAL_LINE = re.compile(r"^SLICE WORDS (\S+): (\d+) words, (\d+) edges$")
JOINS_LINE = re.compile(r"^SLICE JOINS (\S+): (\d+) sent RB-symbols cut short and followed at once by a first symbol$")


class Broken(Exception):
    pass


def short_name(path):
    return path.rsplit(".", 1)[-1]


class Run:
    """Words of every slice in one case, read from the run's log and exit status."""

    def __init__(self, folder, case, slices):
        self.case = case
        self.words = {}
        self.counts = {}
        self.edges = None
        self.joins = None
        self.verdict = None
        log_path = os.path.join(folder, case + ".log")
        status_path = os.path.join(folder, case + ".rc")
        for path in (log_path, status_path):
            if not os.path.isfile(path):
                raise Broken("%s is missing" % path)
        status_text = open(status_path).read().strip()
        if not status_text.isdigit():
            raise Broken("unreadable exit status %r in %s" % (status_text, status_path))
        self.status = int(status_text)
        self.read(open(log_path, errors="replace").read().splitlines(), log_path)
        self.check(slices)

    def read(self, lines, log_path):
        tests = []
        verdicts = []
        self.ended = False
        self.watchdog = False
        totals = {}
        joins = {}
        for number, line in enumerate(lines, 1):
            if line.startswith("SLICE"):
                word = WORD_LINE.match(line)
                total = TOTAL_LINE.match(line)
                join = JOINS_LINE.match(line)
                if word:
                    slice_name = short_name(word.group(1))
                    cycle = int(word.group(2))
                    key = (slice_name, cycle)
                    if key in self.words:
                        raise Broken("%s line %d: second word of %s at cycle %d" % (log_path, number, *key))
                    self.words[key] = "valid %s shift %s data %s" % tuple(value.lower() for value in word.group(3, 4, 5))
                elif total:
                    slice_name = short_name(total.group(1))
                    if slice_name in totals:
                        raise Broken("%s line %d: second total of %s" % (log_path, number, slice_name))
                    totals[slice_name] = (int(total.group(2)), int(total.group(3)))
                elif join:
                    slice_name = short_name(join.group(1))
                    if slice_name in joins:
                        raise Broken("%s line %d: second join count of %s" % (log_path, number, slice_name))
                    joins[slice_name] = int(join.group(2))
                else:
                    raise Broken("%s line %d: unparsed recorder line: %s" % (log_path, number, line[:120]))
            elif TEST_LINE.match(line):
                tests.append(TEST_LINE.match(line).group(1))
            elif END_LINE.match(line):
                self.ended = True
            elif line in ("BENCH PASS", "BENCH FAIL"):
                verdicts.append(line.split()[1])
            elif line.startswith("watchdog:"):
                self.watchdog = True
        self.tests = tests
        self.last_line = lines[-1][:120] if lines else "an empty log"
        self.verdicts = verdicts
        self.totals = totals
        self.slice_joins = joins

    def check(self, slices):
        if not self.tests:
            raise Broken("the bench never started (exit %d), the log ends with: %s" % (self.status, self.last_line))
        if self.tests != [self.case]:
            raise Broken("the bench named test %s, not %s (exit %d)" % (",".join(self.tests), self.case, self.status))
        if self.watchdog:
            raise Broken("the bench watchdog ended the run")
        if not self.ended or len(self.verdicts) != 1:
            raise Broken("the run did not reach the bench's end (exit %d)" % self.status)
        self.verdict = self.verdicts[0]
        if (self.verdict, self.status) not in (("PASS", 0), ("FAIL", 1)):
            raise Broken("bench %s with exit %d" % (self.verdict, self.status))
        if len(self.totals) != slices:
            raise Broken("%d recorder totals, expected %d slices" % (len(self.totals), slices))
        edges = {edge_count for _, edge_count in self.totals.values()}
        if len(edges) != 1:
            raise Broken("the slices saw different edge counts: %s" % sorted(edges))
        self.edges = edges.pop()
        for slice_name, (count, _) in sorted(self.totals.items()):
            self.counts[slice_name] = sum(1 for name, _ in self.words if name == slice_name)
            if self.counts[slice_name] != count:
                raise Broken("%s recorded %d words, its total says %d" % (slice_name, self.counts[slice_name], count))
        if set(self.slice_joins) != set(self.totals):
            raise Broken("join counts of %s, expected one from each slice"
                         % (", ".join(sorted(self.slice_joins)) or "no slice"))
        joins = set(self.slice_joins.values())
        if len(joins) != 1:
            raise Broken("the slices counted different joins: %s" % sorted(joins))
        self.joins = joins.pop()
        strays = {name for name, _ in self.words} - set(self.totals)
        if strays:
            raise Broken("words of %s without a total" % ", ".join(sorted(strays)))
        if not self.words:
            raise Broken("no slice sent a word, so nothing is compared")

    def unknown(self):
        return sum(1 for value in self.words.values() if re.search("[xz]", value))


def record(args):
    try:
        run = Run(args.folder, args.case, args.slices)
    except Broken as problem:
        print("%s %s: BROKEN, %s" % (args.label, args.case, problem))
        return BROKEN
    per_slice = " ".join("%s=%d" % item for item in sorted(run.counts.items()))
    print("%s %s: %d words over %d edges (%s), %d with unknown bits, %d sent RB-symbols cut ahead of a "
          "first symbol, bench %s"
          % (args.label, args.case, len(run.words), run.edges, per_slice, run.unknown(), run.joins,
             run.verdict))
    return PASS


def compare(args):
    results = {}
    joins = {}
    total_words = 0
    total_differ = 0
    for case in args.cases:
        try:
            reference = Run(args.reference, case, args.slices)
            design = Run(args.design, case, args.slices)
        except Broken as problem:
            print("%s %s: BROKEN, %s" % (args.label, case, problem))
            results[case] = BROKEN
            continue

        # Words by slice and cycle
        differences = []
        keys = sorted(set(reference.words) | set(design.words), key=lambda key: (key[1], key[0]))
        for key in keys:
            old = reference.words.get(key, "none")
            new = design.words.get(key, "none")
            if old != new:
                differences.append((key, old, new))

        # Report the first differences of the case
        for (slice_name, cycle), old, new in differences[:args.show]:
            print("  %s %s cycle %d: %s %s, design %s" % (case, slice_name, cycle, args.reference_name, old, new))
        if len(differences) > args.show:
            print("  %s: %d more words differ" % (case, len(differences) - args.show))
        runs_differ = []
        if reference.edges != design.edges:
            runs_differ.append("%d edges, %s %d" % (design.edges, args.reference_name, reference.edges))
        if reference.verdict != design.verdict:
            text = "bench %s, %s %s" % (design.verdict, args.reference_name, reference.verdict)

            # Let a listed case keep its words when only the release's spine decides it otherwise
            if case in args.spine_changed and design.verdict == "PASS":
                print("  %s: %s, the release's spine decides this case otherwise, so only its words count"
                      % (case, text))
            else:
                runs_differ.append(text)
        if reference.joins != design.joins:
            runs_differ.append("%d sent RB-symbols cut ahead of a first symbol, %s %d"
                               % (design.joins, args.reference_name, reference.joins))
        for text in runs_differ:
            print("  %s: %s" % (case, text))

        verdict = FAIL if differences or runs_differ else PASS
        results[case] = verdict
        joins[case] = design.joins
        total_words += len(keys)
        total_differ += len(differences)
        per_slice = " ".join("%s=%d" % item for item in sorted(design.counts.items()))
        print("%s %s: %s, %d words compared (%s), %d differ, %d edges, %d sent RB-symbols cut ahead of a "
              "first symbol, bench %s"
              % (args.label, case, "PASS" if verdict == PASS else "FAIL", len(keys), per_slice,
                 len(differences), design.edges, design.joins,
                 design.verdict if design.verdict == reference.verdict
                 else "%s (%s %s)" % (design.verdict, args.reference_name, reference.verdict)))

    # Sent RB-symbols cut short and followed at once by a first symbol, by case
    joined = [(case, count) for case, count in joins.items() if count]
    print("%s: %d sent RB-symbols cut short and followed at once by a first symbol%s"
          % (args.label, sum(count for _, count in joined),
             ", %s" % ", ".join("%d in %s" % (count, case) for case, count in joined) if joined else ""))
    missing = [case for case in args.joins if not joins.get(case)]
    for case in missing:
        print("%s: %s has no sent RB-symbol cut short and followed at once by a first symbol, so that "
              "situation goes unchecked" % (args.label, case))

    broken = sum(1 for verdict in results.values() if verdict == BROKEN)
    failed = sum(1 for verdict in results.values() if verdict == FAIL)
    print("%s: %d cases, %d words compared, %d differ, %d cases failed, %d broken"
          % (args.label, len(results), total_words, total_differ, failed, broken))
    if broken or missing:
        return BROKEN
    return FAIL if failed else PASS


def main():
    parser = argparse.ArgumentParser(description="Slice output words against a release")
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("record", help="words of one run")
    one.add_argument("folder")
    one.add_argument("case")
    both = sub.add_parser("compare", help="words of every case of two passes")
    both.add_argument("--reference", required=True, help="folder of the release pass")
    both.add_argument("--reference-name", default="release")
    both.add_argument("--design", required=True, help="folder of the pass under check")
    both.add_argument("--show", type=int, default=10, help="differences shown of each case")
    both.add_argument("--joins", action="append", default=[],
                      help="case that must cut a sent RB-symbol ahead of a first symbol")
    both.add_argument("--spine-changed", action="append", default=[],
                      help="a case whose decisions the release's spine gives otherwise")
    both.add_argument("cases", nargs="+")
    for command in (one, both):
        command.add_argument("--label", required=True)
        command.add_argument("--slices", type=int, required=True)
    args = parser.parse_args()
    return record(args) if args.command == "record" else compare(args)


if __name__ == "__main__":
    sys.exit(main())

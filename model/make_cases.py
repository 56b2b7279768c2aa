#!/usr/bin/env python3
# Test case generator

import argparse
import cmath
import collections
import itertools
import math
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pucch_model import (ANTENNAS_PER_SLICE, CANDIDATES, DECISION_DELAY, HARQ_LIMIT,
                         KIND_COHERENT, KIND_HOPPED, KIND_SINGLE, LAGS, RB_WORDS, ROLE_FIRST,
                         ROLE_SECOND, ROOT, SLICES, STRIP_FACTOR, TONES, Receiver, add_metrics,
                         antenna_taps, at_rail, candidate_shifts, decide, empty_entry,
                         PACKAGE, STATUS_DELAY, STATUS_SOURCES, entry_rejected, exact_score,
                         full_search, ring_search, slice_metrics, unpack_decision, window,
                         window_metric)
from pucch_model import to_signed16
from stimulus import (ANTENNAS, FLOOR, Builder, floor_word, header_word, list_word,
                      sequence_words, slot_word, user_word)

CASES = os.path.join(ROOT, "tests", "cases")
THRESHOLD = 128
WIDE = min(2, LAGS + 1)
WIDEST = LAGS + 1


# Allocations

def one_bit(count, threshold=THRESHOLD):
    return [(m0, 1, threshold) for m0 in range(count)]


def spaced_one_bit(width, threshold=THRESHOLD):

    # Space one-bit users by the width, the closest that keeps candidates out of other windows
    return [(m0, 1, threshold) for m0 in range(0, 6, width)]


def valid_users(users, width=1):
    entry = empty_entry()
    entry["users"], entry["width"] = len(users), width
    for u, (m0, form, threshold) in enumerate(users):
        entry["m0"][u], entry["format"][u], entry["threshold"][u] = m0, form, threshold
    return not entry_rejected(entry)


def close_users(rng, count, width, threshold=THRESHOLD):

    # Give each user the lowest m0 above the last that the slot entry check takes, and skip a
    # format that finds none
    forms = [rng.choice([0, 1, 1, 1, 2, 3]) for _ in range(count)]
    m0 = rng.randrange(3)
    users = []
    for form in forms:
        for trial in range(m0, TONES):
            if valid_users(users + [(trial, form, threshold)], width):
                users.append((trial, form, threshold))
                m0 = trial + 1
                break
    return users


def random_users(rng, count, threshold=THRESHOLD, width=1):
    if width > 1:
        return close_users(rng, count, width, threshold)
    while True:
        forms = [rng.choice([0, 1, 1, 2, 3]) for _ in range(count)]
        if sum(len(CANDIDATES[form][0]) for form in forms) > TONES:
            continue
        m0s = sorted(rng.sample(range(TONES), count))
        users = [(m0, form, threshold) for m0, form in zip(m0s, forms)]
        if valid_users(users):
            return users


def prologue(builder):
    builder.reset(4)
    builder.idle(4)


# Exact taps

# Antennas that carry single exact taps, two for each shift that is raised
SPARE_ANTENNAS = [15, 31, 47, 63, 14, 30, 46, 62, 13, 29, 45, 61, 12, 28, 44, 60]


def exact_shifts(offset):

    # A strip output that is constant, or turns by a quarter or a half turn from tone to tone,
    # falls into bin 0, 3, 6 or 9 with exact zeros elsewhere, so only these shifts take exact taps
    return sorted((turn - offset) % TONES for turn in (0, 3, 6, 9))


def exact_level(value):

    # Find an even strip value whose bin, 48 times it, rounds to the tap
    start = (128 * value - 64) // 48 - 2
    for level in range(start, start + 8):
        if level % 2 == 0 and (48 * level + 64) >> 7 == value:
            return level
    raise ValueError("no strip level for tap %d" % value)


def exact_row(entry, shift, tap):
    phases, offset = entry["phases"][0], entry["offsets"][0] % TONES
    turn = (shift + offset) % TONES
    if turn % 3:
        raise ValueError("shift %d takes no exact tap at offset %d" % (shift, offset))
    level = complex(exact_level(tap[0]), exact_level(tap[1]))

    # Undo the strip, whose factor has magnitude squared 2
    row = []
    for n in range(TONES):
        value = level * 1j ** (n * turn // 3)
        a, b = STRIP_FACTOR[phases[n]]
        tone = value * complex(a, -b) / 2
        row.append((int(round(tone.real)), int(round(tone.imag))))
    expected = [(0, 0)] * TONES
    expected[shift] = tuple(tap)
    if antenna_taps(row, phases, offset) != expected:
        raise ValueError("tones for shift %d do not give the tap %s" % (shift, tap))
    return row


def square_parts(value):

    # Split an energy into four squares, the taps of two antennas
    for a in range(math.isqrt(value), -1, -1):
        rest = value - a * a
        for b in range(math.isqrt(rest), -1, -1):
            left = rest - b * b
            for c in range(math.isqrt(left), -1, -1):
                d = math.isqrt(left - c * c)
                if d * d == left - c * c:
                    return [(a, b), (c, d)]
    raise ValueError("no squares for %d" % value)


def clear_spares(tones):
    tones = [list(row) for row in tones]
    for antenna in SPARE_ANTENNAS:
        tones[antenna] = [(0, 0)] * TONES
    return tones


def raise_energies(entry, tones, extra):

    # Add the given energy at each exact shift on spare antennas, which the other shifts never see
    tones = clear_spares(tones)
    spare = iter(SPARE_ANTENNAS)
    for shift, amount in sorted(extra.items()):
        if amount < 0:
            raise ValueError("energy at shift %d cannot fall by %d" % (shift, -amount))
        for tap in square_parts(amount):
            antenna = next(spare)
            if tap != (0, 0):
                tones[antenna] = exact_row(entry, shift, tap)
    return tones


def single_metrics(entry, tones):
    return add_metrics(slice_parts(entry, single_taps(entry, tones)))


def own_taps(entry, chosen, u):
    return window(chosen[u], entry["width"])


def optimal_count(decision, energy, width):

    # Count the hypotheses that reach the best score, more than one being a tie
    shifts, metrics = decision["shifts"], decision["metrics"]
    best = None
    count = 0
    for choice in itertools.product(*[range(len(row)) for row in shifts]):
        score = exact_score(list(choice), metrics)
        if best is None or score > best:
            best, count = score, 1
        elif score == best:
            count += 1
    return count


# Run: basic

def build_basic():
    b = Builder("basic", 101)
    prologue(b)
    b.define_slot(0, KIND_SINGLE, 2, width=1, users=[(3, 1, THRESHOLD)])
    formats = [(0, 2, THRESHOLD), (1, 3, THRESHOLD), (2, 1, THRESHOLD), (5, 0, THRESHOLD)]
    b.define_slot(1, KIND_SINGLE, 2, width=1, users=formats)
    b.define_slot(2, KIND_COHERENT, 2, 3, width=1, users=[(0, 1, THRESHOLD), (4, 2, THRESHOLD)])
    b.define_slot(3, KIND_HOPPED, 2, 3, width=WIDE,
                  users=[(1, 1, THRESHOLD), (3, 0, THRESHOLD), (5, 1, THRESHOLD)])
    b.define_slot(4, KIND_SINGLE, 2, width=1, users=[])
    b.define_slot(5, KIND_SINGLE, 2, width=1, users=one_bit(6))
    b.define_slot(6, KIND_SINGLE, 2, width=1, users=[(0, 1, THRESHOLD), (3, 4, THRESHOLD)])

    # Fill the wide window with six SR users two shifts apart, and keep a neighbouring pair
    # whose windows reach each other's candidates, which the slot entry check rejects
    b.define_slot(7, KIND_SINGLE, 3, width=WIDE,
                  users=[(m0, 0, THRESHOLD) for m0 in range(0, TONES, 2)])
    b.define_slot(8, KIND_SINGLE, 3, width=WIDE, users=one_bit(2))

    # Send two transmissions of both symbols
    for transmission in range(2):
        pair_sends = {2: [b.rng.randrange(2), b.rng.randrange(4)],
                      3: [b.rng.randrange(2), 0, b.rng.randrange(2)]}
        b.idle(10)
        b.header(2, [0, 1, 2, 3, 4, 5, 6])
        b.rb(0, gap=0.3, sym_start=1, expect="decode", label="valid gaps")
        b.rb(1, sends=[b.rng.randrange(4), None, b.rng.randrange(2), 0], expect="decode",
             label="four formats")
        b.rb(2, sends=pair_sends[2], expect="none", label="coherent first")
        b.rb(3, sends=pair_sends[3], expect="none", label="hop one")
        b.rb(4, expect="none", label="no users")
        b.rb(5, expect="decode", label="six users")
        b.rb(6, expect="rejected", label="rejected format")
        b.idle(12)
        b.header(3, [2, 3, 7, 8])
        b.rb(2, sends=pair_sends[2], sym_start=1, expect="decode", label="coherent second")
        b.rb(3, sends=pair_sends[3], expect="decode", label="hop two")
        b.rb(7, gap=0.2, sends=[0 if u % 2 == 0 else None for u in range(6)],
             expect="decode", label="valid gaps")
        b.rb(8, sends=[1, None], expect="rejected", label="window over a neighbour's candidate")
    return b


# Run: ring

def build_ring():
    b = Builder("ring", 202)
    prologue(b)
    b.define_slot(0, KIND_SINGLE, 0, width=1, users=one_bit(6))
    b.define_slot(1, KIND_SINGLE, 0, width=WIDE, users=spaced_one_bit(WIDE))
    two_bit = [(0, 2, THRESHOLD), (1, 2, THRESHOLD), (2, 2, THRESHOLD)]
    b.define_slot(2, KIND_SINGLE, 0, width=WIDEST, users=spaced_one_bit(WIDEST))
    b.define_slot(3, KIND_SINGLE, 0, width=1, users=two_bit)
    b.idle(8)
    b.header(0, [0, 1, 2, 3, 1, 2, 2, 1])
    b.rb(0, sym_start=1, expect="decode", label="six one-bit")
    b.rb(1, sends=[0, 1, 0], expect="decode", label="wrap 11 into the window of 0")
    b.rb(2, sends=[0, 1], expect="decode", label="shifts 0 9, windows to 10 and 7")
    b.rb(3, sends=[3, 0, 2], expect="decode", label="shifts 9 1 8")
    b.rb(1, sends=[0, 0, 1], expect="decode", label="wrap 11 into the window of 0")
    b.rb(2, sends=[1, 0], expect="decode", label="shifts 6 3")
    b.rb(2, sends=[None, 1], expect="decode", label="shift 9 beside a silent user")
    b.rb(1, sends=[1, None, 0], expect="decode", label="alternate silent")

    # Random allocations at every width, as close as the slot entry check takes at 2 and 3
    for symbol in (1, 2):
        slots = list(range(4, 14))
        for slot in slots:
            width = b.rng.choice([1, WIDE, WIDEST])
            b.define_slot(slot, KIND_SINGLE, symbol, width=width,
                          users=random_users(b.rng, b.rng.randint(3, 6), width=width))
        b.idle(6)
        b.header(symbol, slots)
        for i, slot in enumerate(slots):
            b.rb(slot, sym_start=int(i == 0), expect="decode", label="random")
    b.idle(20)
    ring_ties(b)
    return b


# Exact metric ties: width, users and the tied candidates of each user. An SR-only user 4
# sits in every ring, last of five users or between two one-bit users of six.
SIX_WITH_SR = [(0, 1), (1, 1), (2, 1), (3, 1), (4, 0), (5, 1)]
FIVE_WITH_SR = [(0, 2), (1, 1), (2, 1), (4, 1), (5, 0)]

# At width 2 the SR-only user sits between two one-bit users two shifts apart
THREE_WITH_SR = [(0, 1), (2, 0), (4, 1)]
TIES = [
    (1, SIX_WITH_SR, {0: [0, 1], 3: [0, 1]}),
    (1, SIX_WITH_SR, {2: [0, 1], 5: [0, 1]}),
    (1, FIVE_WITH_SR, {0: [0, 1, 2, 3]}),
    (1, FIVE_WITH_SR, {0: [1, 2, 3]}),
    (1, FIVE_WITH_SR, {0: [0, 2]}),
    (WIDE, THREE_WITH_SR, {0: [0, 1]}),
    (WIDE, THREE_WITH_SR, {2: [0, 1]}),
    (WIDE, [(0, 1), (3, 1)], {1: [0, 1]}),
]
EXACT_TIE_TRIES = 10


def tie_rb(b, slot, width, users, groups):
    shifts = [candidate_shifts(m0, form) for m0, form, _ in users]
    tied = sorted(shifts[u][i] for u, indices in groups.items() for i in indices)
    offsets = [o for o in range(TONES) if set(tied) <= set(exact_shifts(o))]
    offset = b.rng.choice(offsets)
    b.define_slot(slot, KIND_SINGLE, 3, width=width, users=users, offsets=[offset, offset])
    entry = b.slots[slot]

    # Leave the tied users silent, then raise their tied candidates to one equal metric
    sends = [None if u in groups else b.rng.randrange(len(row)) for u, row in enumerate(shifts)]
    delays = [b.rng.uniform(0.0, 0.3 * (width - 1)) for _ in users]
    base = clear_spares(b.channel(slot, ROLE_FIRST, sends, [1000.0] * len(users), delays, 150.0))
    energy, cross = single_metrics(entry, base)
    metrics = [[window_metric(c, energy, cross, width) for c in row] for row in shifts]
    lift = max(max(row) for u, row in enumerate(metrics) if sends[u] is not None)
    extra = {}
    for u, indices in groups.items():
        target = max(metrics[u]) + lift
        for i in indices:
            extra[shifts[u][i]] = target - metrics[u][i]
    tones = raise_energies(entry, base, extra)

    # Check the tie in the metrics, and at width 1 in the score, where the lowest index wins
    energy, cross = single_metrics(entry, tones)
    decision = decide(users, width, entry["floor"], energy, cross)
    if decision["tie_rule_matters"]:
        return None
    problems = []
    for u, indices in groups.items():
        if len({decision["metrics"][u][i] for i in indices}) != 1:
            problems.append("user %d metrics %s do not tie" % (u, decision["metrics"][u]))
        if width == 1 and decision["results"][u]["index"] != indices[0]:
            problems.append("user %d takes candidate %d" % (u, decision["results"][u]["index"]))
    if width == 1 and optimal_count(decision, energy, width) < 2:
        problems.append("no tie in the score")
    if problems:
        b.problems.append("ring: tie in slot %d: %s" % (slot, ", ".join(problems)))
    return tones, sends


def ring_ties(b):
    b.problems = []
    for i, (width, users, groups) in enumerate(TIES):
        slot = 14 + i % 6
        users = [(m0, form, THRESHOLD) for m0, form in users]
        for _ in range(EXACT_TIE_TRIES):
            made = tie_rb(b, slot, width, users, groups)
            if made is not None:
                break
        else:
            b.problems.append("ring: no tie without a chain-order hazard for %s" % (groups,))
            continue
        tones, sends = made
        b.header(3, [slot])
        b.rb(slot, tones=tones, sends=sends, sym_start=1, expect="decided",
             label="width %d, exact ties %s" % (width, groups))


# Run: dtx

def build_dtx():
    b = Builder("dtx", 303)
    prologue(b)
    # Put B on the next shift at width 1 and two shifts up at width 2, the closest that the
    # slot entry check takes, so that B's delayed path falls between the users
    pair = [(0, 1, THRESHOLD), (1, 1, THRESHOLD)]
    spaced = [(0, 1, THRESHOLD), (2, 1, THRESHOLD)]
    b.define_slot(0, KIND_SINGLE, 5, width=1, users=pair)
    b.define_slot(1, KIND_SINGLE, 5, width=WIDE, users=spaced)
    b.define_slot(2, KIND_SINGLE, 5, width=1, users=spaced)
    b.define_slot(3, KIND_SINGLE, 5, width=WIDE, users=spaced)
    b.define_slot(4, KIND_SINGLE, 5, width=WIDE, users=spaced_one_bit(WIDE))
    b.define_slot(5, KIND_SINGLE, 5, width=1, users=one_bit(6))
    b.idle(8)
    b.header(5, [0, 1, 0, 1, 0, 1, 2, 3, 2, 3, 4, 4, 5])

    # Silent user beside a strong neighbour
    b.rb(0, sends=[1, None], amplitude=[4000.0, 0.0], sym_start=1, expect="decode",
         label="strong A silent B")
    b.rb(1, sends=[1, None], amplitude=[4000.0, 0.0], expect="decode", label="strong A silent B")
    b.rb(0, sends=[None, 0], amplitude=[0.0, 4000.0], expect="decode", label="silent A strong B")
    b.rb(1, sends=[None, 1], amplitude=[0.0, 4000.0], expect="decode", label="silent A strong B")
    b.rb(0, sends=[None, None], expect="decode", label="both silent")
    b.rb(1, sends=[None, None], expect="decode", label="both silent")

    # Half-tap delayed path beside a silent user
    b.rb(2, sends=[None, 1], delays=[0.0, 0.5], expect="delayed", label="half tap into 7")
    b.rb(3, sends=[None, 1], delays=[0.0, 0.5], expect="delayed", label="half tap into 7")
    b.rb(2, sends=[None, 0], delays=[0.0, 0.5], expect="delayed", label="half tap into 1")
    b.rb(3, sends=[None, 0], delays=[0.0, 0.5], expect="delayed", label="half tap into 1")

    # Every shift covered so the floor sets the noise
    b.rb(4, sends=[0, None, 1], expect="decode", label="floor")
    b.rb(4, sends=[None] * 3, expect="decode", label="floor all silent")
    b.rb(5, sends=[1, None, 0, None, 1, None], expect="decode", label="uncovered noise")

    # Set two floors from the model's shares to put one DTX decision at its edge. User 4 of
    # slot 0 must stay decided at threshold 128 and fall to DTX at 192, and in slot 6 a user
    # whose share has bit 3 clear must be DTX by less than 8.
    b.problems = []
    b.define_slot(0, KIND_SINGLE, 5, width=1, users=one_bit(6), scale=4)
    b.define_slot(6, KIND_SINGLE, 5, width=1, users=one_bit(6), scale=4)
    edges = {}
    for slot in (0, 6):
        entry = b.slots[slot]
        sends = [b.rng.randrange(2) for _ in range(6)]
        delays = [b.rng.uniform(0.0, 0.1) for _ in range(6)]
        tones = b.channel(slot, ROLE_FIRST, sends, [2000.0] * 6, delays, 150.0)
        decision = outcome(entry, slice_parts(entry, single_taps(entry, tones)))[2]
        shares = [result["share"] for result in decision["results"]]
        if slot == 0:
            floor = shares[4] // 10
        else:
            edge = [share for share in shares if share & 8 == 0]
            floor = edge[0] // 8 + 1 if edge else 0
        if not 0 < floor < 1 << 23:
            b.problems.append("dtx: no floor for the edge of slot %d (shares %s)" % (slot, shares))
            floor = FLOOR[KIND_SINGLE]
        b.note("floor %d from shares %s" % (floor, shares))
        b.config(floor_word(slot, floor))
        entry["floor"] = floor
        edges[slot] = (tones, sends)
    b.idle(8)
    b.header(5, [0, 6])
    b.rb(0, tones=edges[0][0], sends=edges[0][1], sym_start=1, expect="decided",
         label="user 4 decided by one threshold step")
    b.rb(6, tones=edges[6][0], sends=edges[6][1], expect="decided",
         label="DTX by less than 8 in the share")
    b.idle(20)
    dtx_thresholds(b)
    return b


# Exact DTX edges with one uncovered shift: users, the user held at the edge, its threshold and
# the window width. The noise comes from shift 0, 11 or 10, the first and last of the noise walk
# and one beside an SR-only user 4.
NOISE_EDGES = [
    ([(1, 1), (2, 1), (3, 1), (4, 1), (5, 1), (6, 0)], 2, 16, 1),
    ([(0, 1), (1, 1), (2, 1), (3, 1), (4, 1), (5, 0)], 2, 40, 1),
    ([(0, 1), (1, 1), (2, 1), (3, 1), (4, 0), (5, 1)], 4, 100, 1),
]

# Exact DTX edges with every shift covered, so that the floor decides
FLOOR_EDGES = [
    ([(m0, 1) for m0 in range(6)], 3, 1),
    ([(0, 1), (2, 1), (4, 1)], 1, WIDE),
]

# Steps from the exact edge: label, share step, noise or floor step, threshold step, DTX
EDGE_STEPS = [
    ("at the edge", 0, 0, 0, False),
    ("noise one above", 0, 1, 0, True),
    ("noise one below", 0, -1, 0, False),
    ("share one above", 1, 0, 0, False),
    ("share one below", -1, 0, 0, True),
    ("threshold one above", 0, 0, 1, True),
    ("threshold one below", 0, 0, -1, False),
]


def set_threshold(b, slot, user, threshold):
    entry = b.slots[slot]
    m0, form, old = entry["users"][user]
    if old != threshold:
        b.config(user_word(slot, user, m0, form, threshold))
        entry["users"] = [(m0, form, threshold) if u == user else row
                          for u, row in enumerate(entry["users"])]


def set_floor(b, slot, floor):
    if b.slots[slot]["floor"] != floor:
        b.config(floor_word(slot, floor))
        b.slots[slot]["floor"] = floor


def edge_check(b, entry, tones, tested, share, noise, dtx, label):

    # Hold the generator to the edge that it meant, before the model writes the words
    energy, cross = single_metrics(entry, tones)
    decision = decide(entry["users"], entry["width"], entry["floor"], energy, cross)
    result = decision["results"][tested]
    uncovered = uncovered_shifts(entry)
    seen = (result["share"], sum(energy[s] for s in uncovered) if uncovered else entry["floor"])
    if result["index"] != 0 or result["dtx"] != dtx or seen != (share, noise) \
            or decision["tie_rule_matters"]:
        b.problems.append("dtx: %s gives candidate %d, DTX %d, share and noise %s, meant %s"
                          % (label, result["index"], result["dtx"], seen, (share, noise, dtx)))


def dtx_thresholds(b):
    slot = 7
    for users, tested, threshold, width in NOISE_EDGES:
        users = [(m0, form, threshold) for m0, form in users]
        uncovered = uncovered_shifts({"users": users, "width": width})
        m0 = users[tested][0]
        offsets = [o for o in range(TONES) if set(uncovered + [m0]) <= set(exact_shifts(o))]
        offset = b.rng.choice(offsets)
        b.define_slot(slot, KIND_SINGLE, 5, width=width, users=users, scale=0,
                      offsets=[offset, offset])
        entry = b.slots[slot]

        # Send every user and a noise source on the uncovered shift, tuned to about the edge
        sends = [0 if u == tested else b.rng.choice([0, 1, None]) for u in range(len(users))]
        gains, samples = b.draw(slot, ROLE_FIRST, len(users) + 1, 150.0)
        signals = b.user_signals(slot, sends, [2000.0] * len(users), [0.0] * len(users))

        def tones_at(level):
            noise = (len(users), uncovered[0], level, [(0.0, 1.0)])
            return clear_spares(b.mix(slot, ROLE_FIRST, gains, samples, signals + [noise]))

        level = 2000.0
        for _ in range(2):
            energy = single_metrics(entry, tones_at(level))[0]
            level *= math.sqrt(0.97 * 16 * energy[m0] / (threshold * energy[uncovered[0]]))
        base = tones_at(level)
        energy = single_metrics(entry, base)[0]
        share, noise = energy[m0], energy[uncovered[0]]

        # Raise both to the nearest exact edge, 16 x share = T x noise, with room for a step down
        common = math.gcd(16, threshold)
        k = max(-(-(share + 1) * common // threshold), -(-(noise + 1) * common // 16))
        edge_share, edge_noise = k * threshold // common, k * 16 // common
        b.note("exact DTX edge, share %d and noise %d at threshold %d"
               % (edge_share, edge_noise, threshold))
        b.header(5, [slot] * len(EDGE_STEPS))
        for i, (label, share_step, noise_step, threshold_step, dtx) in enumerate(EDGE_STEPS):
            set_threshold(b, slot, tested, threshold + threshold_step)
            tones = raise_energies(entry, base, {
                m0: edge_share + share_step - share,
                uncovered[0]: edge_noise + noise_step - noise})
            edge_check(b, entry, tones, tested, edge_share + share_step, edge_noise + noise_step,
                       dtx, label)
            b.rb(slot, tones=tones, sends=sends, sym_start=int(i == 0), expect="decided",
                 label="noise on shift %d only, %s" % (uncovered[0], label))
        set_threshold(b, slot, tested, threshold)
        b.idle(20)
        slot += 1

    # Set the floor to the share, where T x own taps is 16
    for users, tested, width in FLOOR_EDGES:
        users = [(m0, form, THRESHOLD) for m0, form in users]
        b.define_slot(slot, KIND_SINGLE, 5, width=width, users=users, scale=0)
        entry = b.slots[slot]
        sends = [0 if u == tested else b.rng.choice([0, 1, None]) for u in range(len(users))]
        tones = b.channel(slot, ROLE_FIRST, sends, [400.0] * len(users),
                          [b.rng.uniform(0.0, 0.3) for _ in users], 150.0)
        energy, cross = single_metrics(entry, tones)
        decision = decide(users, width, 0, energy, cross)
        chosen = [result["shift"] for result in decision["results"]]
        own = len(own_taps(entry, chosen, tested))
        threshold = 16 // own
        share = decision["results"][tested]["share"]
        set_threshold(b, slot, tested, threshold)
        b.note("exact DTX edge on the floor, share %d over %d taps" % (share, own))
        b.header(5, [slot] * 5)
        for i, (label, _, floor_step, threshold_step, dtx) in enumerate(
                [step for step in EDGE_STEPS if step[1] == 0]):
            set_threshold(b, slot, tested, threshold + threshold_step)
            set_floor(b, slot, share + floor_step)
            edge_check(b, entry, tones, tested, share, share + floor_step, dtx, label)
            b.rb(slot, tones=tones, sends=sends, sym_start=int(i == 0), expect="decided",
                 label="floor with every shift covered, %s" % label)
        b.idle(20)
        slot += 1


# Run: pairs

def build_pairs():
    b = Builder("pairs", 404)
    prologue(b)
    # Space the users of wide slots as closely as the slot entry check takes
    users = [(0, 1, THRESHOLD), (2, 2, THRESHOLD), (4, 1, THRESHOLD)]
    close = [(0, 1, THRESHOLD), (2, 0, THRESHOLD), (4, 1, THRESHOLD)]
    b.define_slot(0, KIND_COHERENT, 11, 12, width=WIDE, users=close)
    b.define_slot(1, KIND_COHERENT, 12, 13, width=1, users=users)
    b.define_slot(2, KIND_HOPPED, 11, 12, width=WIDEST, users=spaced_one_bit(WIDEST))
    b.define_slot(3, KIND_HOPPED, 11, 12, width=1, users=[(1, 3, THRESHOLD), (2, 1, THRESHOLD)])
    b.define_slot(4, KIND_COHERENT, 4, 5, width=1, users=one_bit(6))
    b.define_slot(5, KIND_HOPPED, 4, 5, width=WIDE, users=spaced_one_bit(WIDE))
    b.define_slot(6, KIND_COHERENT, 4, 5, width=WIDE, users=[(0, 1, THRESHOLD),
                                                              (2, 1, THRESHOLD)])
    sends = {0: [1, 0, 0], 1: [0, 2, 1], 2: [1, None], 3: [2, 1]}

    # Stagger P and Q and cross the hops
    b.idle(8)
    b.header(11, [0, 2, 3])
    b.rb(0, sends=sends[0], sym_start=1, expect="none", label="P first")
    b.rb(2, sends=sends[2], expect="none", label="A hop one")
    b.rb(3, sends=sends[3], amplitude=1200.0, expect="none", label="B hop one")
    b.idle(6)
    b.header(12, [1, 0, 3, 2])
    b.rb(1, sends=sends[1], sym_start=1, expect="none", label="Q first")
    b.rb(0, sends=sends[0], expect="decode", label="P second")
    b.rb(3, sends=sends[3], amplitude=1200.0, expect="decode", label="B hop two")
    b.rb(2, sends=sends[2], expect="decode", label="A hop two")
    b.idle(6)
    b.header(13, [1])
    b.rb(1, sends=sends[1], sym_start=1, expect="decode", label="Q second")

    # Send a whole pair, then a second symbol alone
    for transmission in range(2):
        b.idle(6)
        b.header(4, [4] if transmission == 0 else [])
        if transmission == 0:
            b.rb(4, sends=[0, 1, 0, 1, 0, 1], sym_start=1, expect="none", label="R first")
        b.idle(6)
        b.header(5, [4])
        b.rb(4, sends=[0, 1, 0, 1, 0, 1], sym_start=1, expect="decode",
             label="R second" if transmission == 0 else "R second without first")

    # Rewrite slots between their pair's symbols
    b.idle(6)
    b.header(4, [5, 6])
    b.rb(5, sends=[1, 0, 1], sym_start=1, expect="none", label="S hop one")
    b.rb(6, sends=[1, 1], expect="none", label="T first")
    b.config(floor_word(5, FLOOR[KIND_HOPPED]))
    b.config(user_word(6, 1, 2, 1, THRESHOLD))
    b.idle(6)
    b.header(5, [5, 6])
    b.rb(5, sends=[1, 0, 1], sym_start=1, expect="decode", label="S hop two after rewrite")
    b.rb(6, sends=[1, 1], expect="decode", label="T second after rewrite")

    # Put a first symbol between two second symbols, two idle cycles from each. The idle cycles
    # before W's second symbol put its first tap store read, from SRAM 0, in the cycle of V's
    # last write to SRAM 3, and that write must still reach V's second symbol.
    b.define_slot(7, KIND_COHERENT, 8, 9, width=1, users=one_bit(3))
    b.define_slot(8, KIND_COHERENT, 9, 10, width=WIDE, users=close)
    b.define_slot(9, KIND_COHERENT, 8, 9, width=1, users=one_bit(6))
    sends.update({7: [0, 1, 1], 8: [1, 0, 1], 9: [1, 0, 0, 1, 1, 0]})
    b.idle(6)
    b.header(8, [7, 9])
    b.rb(7, sends=sends[7], sym_start=1, expect="none", label="U first")
    b.rb(9, sends=sends[9], expect="none", label="W first")
    b.idle(6)
    b.header(9, [7, 8, 9])
    b.rb(7, sends=sends[7], sym_start=1, expect="decode", label="U second")
    b.idle(2)
    b.rb(8, sends=sends[8], expect="none", label="V first between second symbols")
    b.idle(2)
    b.rb(9, sends=sends[9], expect="decode", label="W second")
    b.idle(6)
    b.header(10, [8])
    b.rb(8, sends=sends[8], sym_start=1, expect="decode", label="V second")

    # Repeat the second symbol, which must find the flag cleared by the one before
    b.idle(6)
    b.header(10, [8])
    b.rb(8, sends=sends[8], sym_start=1, expect="decode", label="V second again without first")
    return b


# Run: fullscale

def build_fullscale():
    b = Builder("fullscale", 505)
    prologue(b)

    # Use phase codes 1 and 2 only because I = Q = -32768 with phi = 3 or -3 leaves 17 bits
    gentle = [[b.rng.choice([1, 2]) for _ in range(TONES)] for _ in range(2)]
    users = [(0, 1, THRESHOLD), (4, 2, THRESHOLD)]
    close = [(0, 1, THRESHOLD), (2, 1, THRESHOLD)]
    b.define_slot(0, KIND_SINGLE, 7, width=WIDE, users=close, scale=0, phases=gentle)
    b.define_slot(1, KIND_SINGLE, 7, width=WIDE, users=close, scale=3, phases=gentle)
    b.define_slot(2, KIND_COHERENT, 7, 8, width=1, users=users, scale=0, phases=gentle)
    b.define_slot(3, KIND_COHERENT, 7, 8, width=1, users=users, scale=5, phases=gentle)
    b.idle(8)
    b.header(7, [0, 1, 0, 1, 2, 3])
    b.rb(0, tones=b.rail_tones(0, "high"), sym_start=1, expect="saturated", label="I = Q = 32767")
    b.rb(1, tones=b.rail_tones(1, "high"), expect="unsaturated", label="I = Q = 32767")
    b.rb(0, tones=b.rail_tones(0, 1, 1), expect="saturated", label="user 1 at the rails")
    b.rb(1, tones=b.rail_tones(1, 1, 1), expect="unsaturated", label="user 1 at the rails")
    b.rb(2, tones=b.rail_tones(2, 0, 1), expect="none", label="user 0 at the rails")
    b.rb(3, tones=b.rail_tones(3, 0, 1), expect="none", label="user 0 at the rails")
    b.idle(6)
    b.header(8, [2, 3])
    b.rb(2, tones=b.rail_tones(2, 0, 1), sym_start=1, expect="saturated",
         label="user 0 at the rails")
    b.rb(3, tones=b.rail_tones(3, 0, 1), expect="unsaturated", label="user 0 at the rails")
    b.idle(6)
    b.header(7, [2, 3])
    b.rb(2, tones=b.rail_tones(2, "low"), sym_start=1, expect="none", label="I = Q = -32768")
    b.rb(3, tones=b.rail_tones(3, "low"), expect="none", label="I = Q = -32768")
    b.idle(6)
    b.header(8, [2, 3])
    b.rb(2, tones=b.rail_tones(2, "mixed"), sym_start=1, expect="saturated", label="mixed rails")
    b.rb(3, tones=b.rail_tones(3, "mixed"), expect="unsaturated", label="mixed rails")
    return b


# Run: reset

def configure_reset_slots(b):
    b.define_slot(0, KIND_SINGLE, 3, width=1, users=one_bit(6))
    b.define_slot(1, KIND_SINGLE, 3, width=WIDE, users=[(0, 1, THRESHOLD), (2, 0, THRESHOLD),
                                                         (4, 1, THRESHOLD)])
    b.header(3, [0, 1, 0, 1, 0, 1])


def build_reset():
    b = Builder("reset", 606)
    prologue(b)
    configure_reset_slots(b)

    # Cut an RB-symbol with resets of one to six cycles
    cut_words = [10, 120, 40, 150, 30, 100]
    for length in range(1, 7):
        b.idle(4)
        b.rb(0, sym_start=1, expect="decode", label="before reset")
        b.rb(1, words=cut_words[length - 1], expect="cut", label="cut by reset")
        b.reset(length)
        b.rb(0, expect="dropped", label="first cycle after reset")
        configure_reset_slots(b)
        b.rb(0, sym_start=1, expect="decode", label="after reset")
        b.rb(1, expect="decode", label="after reset")
        b.idle(20)

    # Reset while decisions are in flight
    for delay in (20, DECISION_DELAY - 1, DECISION_DELAY + 2):
        b.rb(0, sym_start=1, expect="decode", label="reset %d cycles after last tone" % delay)
        b.idle(delay)
        b.reset(1)
        configure_reset_slots(b)
        b.idle(4)
        b.rb(0, sym_start=1, expect="decode", label="after reset")
        b.rb(1, expect="decode", label="after reset")
        b.idle(20)

    # Hold a slot word for a pair on symbols 1 and 3 on the bus through a reset. The reset opens
    # every entry's clock gate, so the unused slots take its symbols, and only the cleared kind
    # keeps the listed ones out of a role.
    b.idle(DECISION_DELAY)
    stale = slot_word(10, KIND_COHERENT, 1, 3, 1, 1, 0)
    b.reset(2, words=[(15, 0, 0, 15, [stale] * 4)] * 2)
    configure_reset_slots(b)
    b.header(3, [0, 10, 19, 1])
    b.rb(0, sym_start=1, expect="decode", label="after reset")
    b.rb(10, expect="role none", label="unused since reset")
    b.rb(19, expect="role none", label="unused since reset")
    b.rb(1, expect="decode", label="after reset")
    b.idle(20)
    return b


# Run: pairreset

def configure_pair_slots(b):
    b.define_slot(0, KIND_COHERENT, 6, 7, width=1, users=one_bit(4))
    b.define_slot(1, KIND_HOPPED, 6, 7, width=WIDE, users=[(0, 1, THRESHOLD), (2, 1, THRESHOLD)])
    b.define_slot(2, KIND_SINGLE, 6, width=1, users=one_bit(3))


def build_pairreset():
    b = Builder("pairreset", 707)
    prologue(b)
    configure_pair_slots(b)
    sends = {0: [1, 0, 1, 1], 1: [1, 0], 2: [0, 1, 1]}

    # Reset between the symbols of both pairs
    b.header(6, [0, 1, 2])
    b.rb(0, sends=sends[0], sym_start=1, expect="none", label="coherent first")
    b.rb(1, sends=sends[1], expect="none", label="hop one")
    b.rb(2, sends=sends[2], expect="decode", label="single")
    b.idle(100)
    b.reset(3)
    configure_pair_slots(b)
    b.header(7, [0, 1])
    b.rb(0, sends=sends[0], sym_start=1, expect="decode", label="coherent second after reset")
    b.rb(1, sends=sends[1], expect="decode", label="hop two after reset")

    # Complete both pairs normally
    b.idle(8)
    b.header(6, [0, 1])
    b.rb(0, sends=sends[0], sym_start=1, expect="none", label="coherent first")
    b.rb(1, sends=sends[1], expect="none", label="hop one")
    b.idle(8)
    b.header(7, [0, 1])
    b.rb(0, sends=sends[0], sym_start=1, expect="decode", label="coherent second")
    b.rb(1, sends=sends[1], expect="decode", label="hop two")

    # Truncate both first symbols, by a start and by a header
    b.idle(8)
    b.header(6, [0, 1])
    b.rb(0, sends=sends[0], sym_start=1, words=100, expect="truncated", label="coherent first cut")
    b.rb(1, sends=sends[1], words=150, expect="truncated", label="hop one cut")
    b.header(7, [0, 1])
    b.rb(0, sends=sends[0], sym_start=1, expect="decode", label="coherent second without first")
    b.rb(1, sends=sends[1], expect="decode", label="hop two without first")

    # Reset both pairs at each point of their two symbols, and start a configuration word or an
    # RB-symbol in the first cycle after the reset, followed by both pairs whole
    b.idle(DECISION_DELAY + 8)
    for i, (point, length) in enumerate(PAIR_RESET_POINTS):
        pair_symbols(b, sends, cut=point)
        b.reset(length)
        if i % 2:
            b.rb(0, words=2, expect="dropped", label="first cycle after reset")
        configure_pair_slots(b)
        b.idle(4)
        pair_symbols(b, sends)
        b.idle(DECISION_DELAY + 8)
    return b


# Reset points in a coherent pair and a hopped pair sent side by side: the RB-symbol (0 and 1 in
# the first symbol, 2 and 3 in the second) and the words it has before the reset, or 192 and the
# cycles from its last tone to the reset, and the reset length
PAIR_RESET_POINTS = [
    ((0, 13), 1),
    ((0, 120), 2),
    ((1, 5), 1),
    ((1, RB_WORDS + 3), 1),
    ((1, RB_WORDS + 20), 3),
    ((2, 40), 1),
    ((3, 10), 1),
    ((3, RB_WORDS + 24), 1),
    ((3, RB_WORDS + DECISION_DELAY - 1), 2),
]


def pair_symbols(b, sends, cut=None):
    steps = [(6, 0, "coherent first"), (6, 1, "hop one"), (7, 0, "coherent second"),
             (7, 1, "hop two")]
    for index, (symbol, slot, label) in enumerate(steps):
        if index % 2 == 0:
            b.header(symbol, [0, 1])
        words = RB_WORDS
        if cut is not None and cut[0] == index:
            words = min(cut[1], RB_WORDS)
            label += " cut by reset" if words < RB_WORDS else " before reset"
        expect = "decode" if symbol == 7 else "none"
        b.rb(slot, sends=sends[slot], sym_start=int(index % 2 == 0), words=words,
             expect=expect if words == RB_WORDS else "cut", label=label)
        if cut is not None and cut[0] == index:
            b.idle(max(0, cut[1] - RB_WORDS - 1))
            return


# Run: paircuts

# Antennas at which a coherent first symbol is cut, two tones in, ahead of a second symbol
MEETING_ANTENNAS = [1, 2, 3, 4]

# Sent RB-symbols cut short ahead of a coherent first symbol: the slot and its words
SENT_CUTS = [(8, 1), (9, 50), (10, 96), (8, 137), (10, 191)]


def build_paircuts():
    b = Builder("paircuts", 1414)
    prologue(b)
    for i in range(len(MEETING_ANTENNAS)):
        width = b.rng.choice([1, WIDE])
        b.define_slot(i, KIND_COHERENT, 2, 3, width=width,
                      users=random_users(b.rng, b.rng.randint(2, 5), width=width))
        b.define_slot(4 + i, KIND_COHERENT, 3, 4, width=1, users=one_bit(4))
    b.define_slot(8, KIND_SINGLE, 5, width=WIDE, users=random_users(b.rng, 4, width=WIDE))
    b.define_slot(9, KIND_HOPPED, 5, 6, width=1, users=one_bit(3))
    b.define_slot(10, KIND_COHERENT, 4, 5, width=WIDE, users=random_users(b.rng, 3, width=WIDE))
    for j in range(len(SENT_CUTS)):
        width = b.rng.choice([1, WIDE])
        b.define_slot(12 + j, KIND_COHERENT, 5, 6, width=width,
                      users=random_users(b.rng, b.rng.randint(2, 6), width=width))
    sends = {slot: [b.rng.randrange(len(CANDIDATES[form][0])) for _, form, _ in entry["users"]]
             for slot, entry in b.slots.items()}
    b.idle(8)

    # Cut a first symbol two tones into antenna 1 to 4 and start a stored pair's second symbol
    # at once. The cut symbol's last whole antenna writes SRAM 0 in the cycle of the second
    # symbol's first read from it, and the read takes the port.
    for i, antenna in enumerate(MEETING_ANTENNAS):
        cut = 4 + i
        b.header(2, [i])
        b.rb(i, sends=sends[i], sym_start=1, expect="none", label="stored first")
        b.header(3, [cut, i])
        b.rb(cut, sends=sends[cut], sym_start=1, words=TONES * antenna + 2, expect="truncated",
             label="first cut two tones into antenna %d" % antenna)
        b.rb(i, sends=sends[i], expect="decode", label="second reading SRAM 0 at the cut write")
        b.header(4, [cut])
        b.rb(cut, sends=sends[cut], sym_start=1, expect="decode", label="second of the cut first")
        b.idle(6)

    # Cut a sent RB-symbol and start a coherent first symbol in the next cycle, then a whole
    # single, and complete the pair later
    for j, (slot, words) in enumerate(SENT_CUTS):
        first = 12 + j
        if slot == 10:
            b.header(4, [10])
            b.rb(10, sends=sends[10], sym_start=1, expect="none", label="stored first")
        b.header(5, [slot, first, 8])
        b.rb(slot, sends=sends[slot], sym_start=1, words=words, expect="truncated",
             label="sent RB-symbol cut after %d words" % words)
        b.rb(first, sends=sends[first], expect="none", label="first at once after the cut")
        b.rb(8, sends=sends[8], expect="decode", label="single after the first")
        b.idle(6)
        b.header(6, [first])
        b.rb(first, sends=sends[first], sym_start=1, expect="decode",
             label="second of the first after the cut")
        b.idle(6)
    return b


# Run: framing

def build_framing():
    b = Builder("framing", 808)
    prologue(b)
    for slot in range(4):
        width = b.rng.choice([1, WIDE])
        b.define_slot(slot, KIND_SINGLE, 9, width=width,
                      users=random_users(b.rng, b.rng.randint(2, 6), width=width))
    b.idle(8)

    # Send 21 RB-symbols against a 20-entry list
    listed = [i % 4 for i in range(20)]
    b.header(9, listed)
    for i in range(21):
        control, label, expect = None, "", "decode"
        if i == 2:
            control, label = {0: (15, 0b1011, 0, 0)}, "rb_start missing on stream 2"
        elif i == 5:
            control, label = {77: (0b1101, 0, 0, 0)}, "valid low on stream 1"
        elif i == 8:
            control, label = {130: (15, 0, 0b1000, 0)}, "sym_start on stream 3 alone"
        elif i == 20:
            expect, label = "dropped", "21st RB-symbol"
        b.rb(listed[i] if i < 20 else 0, sym_start=int(i == 0), control=control, expect=expect,
             label=label)

    # Send three RB-symbols against a two-entry list
    b.idle(6)
    b.header(10, [0, 1])
    b.rewrite_slot(0, first=10)
    b.rewrite_slot(1, first=10)

    # Keep both entries through LIST words that name slots 20 and beyond
    b.note("list words naming slots 27 and 20")
    b.config(list_word(0, 27))
    b.config(list_word(1, 20))
    b.idle(4)
    b.rb(0, sym_start=1, expect="decode")
    b.rb(1, expect="decode")
    b.rb(0, expect="dropped", label="beyond a two-entry list")

    # Send configuration words that differ or are ignored
    b.idle(40)
    b.note("floor word that differs on stream 3")
    differing = floor_word(0, FLOOR[KIND_SINGLE])
    b.config(differing, data=[differing] * 3 + [floor_word(0, 5)])
    b.idle(3)
    b.note("unknown opcode")

    # Fill the slot bits of ignored words with 31 so that the status word reads the same
    # whether it reports the field or no slot
    b.config((5 << 28) | (31 << 23) | 0x1234)
    b.note("slot 31")
    b.config(slot_word(31, KIND_SINGLE, 1, 0, 1, 1, 0))
    b.note("user 6")
    b.config(user_word(2, 6, 9, 1, THRESHOLD))
    b.note("list position 31")
    b.config(list_word(31, 31))
    b.idle(100)

    # Reject a slot at the spine while the slices take it
    b.define_slot(4, KIND_SINGLE, 11, width=1, users=one_bit(2))
    b.define_slot(5, KIND_SINGLE, 11, width=1, users=one_bit(6))
    b.define_slot(6, KIND_SINGLE, 12, width=WIDE, users=random_users(b.rng, 4, width=WIDE))
    b.define_slot(7, KIND_SINGLE, 12, width=WIDE, users=one_bit(2))
    b.rewrite_slot(4, kind=KIND_COHERENT, second=12,
                   users=[(0, 1, THRESHOLD), (2, 4, THRESHOLD)])
    b.idle(4)
    b.header(11, [4, 5, 0])
    b.rb(4, sym_start=1, sends=[1, None], expect="rejected", label="rejected first")
    b.rb(5, expect="decode", label="after rejected")
    b.rb(0, expect="role none", label="symbol outside the slot")
    b.idle(6)
    b.header(12, [4, 7, 6, 6])
    b.rb(4, sym_start=1, sends=[1, None], expect="rejected", label="rejected second")
    b.rb(7, sends=[1, None], expect="rejected", label="window over a neighbour's candidate")
    b.rb(6, expect="decode", label="after rejected")

    # Truncate an RB-symbol with a header
    b.rb(6, words=90, expect="truncated", label="cut by a header")
    b.header(12, [6])
    b.rb(6, sym_start=1, expect="decode", label="after the header")
    return b


# Run: workload

def build_workload():
    b = Builder("workload", 909)
    prologue(b)
    layouts = []
    for slot in range(20):
        if slot < 6:
            kind = KIND_COHERENT
        elif slot < 10:
            kind = KIND_HOPPED
        else:
            kind = KIND_SINGLE
        width = b.rng.choice([1, WIDE, WIDEST])
        if slot % 3 == 0:
            users = one_bit(6) if width == 1 else spaced_one_bit(width)
        elif slot % 3 == 1:
            users = random_users(b.rng, 6, width=width)
        else:
            users = random_users(b.rng, b.rng.randint(3, 5), width=width)
        layouts.append((kind, users, width))

    # Send six pairs of PUCCH symbols, 20 RB-symbols each, back to back
    for pair in range(6):
        first = 2 * pair
        for slot, (kind, users, width) in enumerate(layouts):
            if pair == 0:
                b.define_slot(slot, kind, first, first + 1 if kind != KIND_SINGLE else 0,
                              width=width, users=users)
            else:
                b.rewrite_slot(slot, first=first, second=first + 1 if kind != KIND_SINGLE else 0)
        order = list(range(20))
        b.rng.shuffle(order)
        b.header(first, order)
        sends = {}
        for i, slot in enumerate(order):
            sends[slot] = [None if b.rng.random() < 0.1
                           else b.rng.randrange(len(CANDIDATES[form][0]))
                           for _, form, _ in layouts[slot][1]]
            b.rb(slot, sends=sends[slot], sym_start=int(i == 0),
                 expect="none" if layouts[slot][0] != KIND_SINGLE else "decode")
        for slot in range(10, 20):
            b.rewrite_slot(slot, first=first + 1)
        b.rng.shuffle(order)
        b.header(first + 1, order)
        for i, slot in enumerate(order):
            b.rb(slot, sends=sends[slot], sym_start=int(i == 0), expect="decode")
    return b


# Run: slots

def ignored_words(position):

    # Give each word its own slot field so that the status words differ
    return [slot_word(20 + position % 4, KIND_SINGLE, 0, 0, 1, 1, 0),
            floor_word(24 + position % 4, FLOOR[KIND_SINGLE]),
            user_word(position % 20, 6 + position % 2, 0, 1, THRESHOLD),
            list_word(20 + position % 12, 28 + position % 3),
            (5 + position % 3) << 28 | (position % 20) << 23]


def clear_flags(b, slots):

    # Write each slot's own fields back, cycling through the four opcodes that clear its flag
    for i, slot in enumerate(slots):
        entry = b.slots[slot]
        opcode = ("slot", "sequence", "user", "floor")[i % 4]
        b.note("%s word clears the flag of slot %d" % (opcode, slot))
        if i % 4 == 0:
            b.rewrite_slot(slot)
        elif i % 4 == 1:
            b.config(sequence_words(slot, 1, entry["phases"][1], entry["offsets"][1])[0])
        elif i % 4 == 2:
            b.config(user_word(slot, 0, *entry["users"][0]))
        else:
            b.config(floor_word(slot, entry["floor"]))


def rail_pair_tones(b, slot, shift, level, coefficient):

    # Drive taps shift and shift - 1 on every antenna with unit gains, so that the level is exact
    gains = [[cmath.exp(2j * math.pi * b.rng.random()) for _ in range(ANTENNAS)]]
    quiet = [[0j] * TONES for _ in range(ANTENNAS)]
    return b.mix(slot, b.role(slot), gains, quiet,
                 [(0, shift, level, [(0.0, 1.0), (1.0, coefficient)])])


def hop_pair(b, slot, step, sym_start=0):

    # Saturate a first hop through its lag-1 cross term alone, whose four-slice sum is about
    # -3.0e9 while every energy stays below the rail, and give the second hop a positive cross
    # term at that shift, so that only the stored saturated bit marks the pair
    shift = 1 + slot % 11
    if step == "saturated":
        b.rb(slot, tones=rail_pair_tones(b, slot, shift, 12900.0, -1.0), sym_start=sym_start,
             expect="none", label="hop one saturated")
    elif step == "second":
        b.rb(slot, tones=rail_pair_tones(b, slot, shift, 2000.0, 1.0), sym_start=sym_start,
             expect="decided", label="hop two after a saturated hop")
    else:
        if step == "first":
            b.pair_sends[slot] = [b.rng.randrange(len(CANDIDATES[form][0]))
                                  for _, form, _ in b.slots[slot]["users"]]
        b.rb(slot, sends=b.pair_sends[slot], sym_start=sym_start,
             expect="none" if step == "first" else "decode",
             label="hop one" if step == "first" else "hop two")


# Status event whose queue head is at entry 5 when its decision words leave
FILL_EVENT = 3


def cutting_word(b, event):
    word = ignored_words(event)[4]
    b.note("ignored word that differs on stream 3 and cuts the RB-symbol")
    b.config(word, data=[word] * 3 + [word ^ (1 << event)])


def fill_queue(b, event, lead):

    # Fill the queue from five words to eight while the last decision word leaves, with the head
    # at entry 5 and the tail at entry 2, where no write may reach the head. The next event's
    # first two ignored words wait here with the cut of the rejected entry, its entry check and
    # the role check, which an idle cycle keeps apart from the three words of the cutting word.
    b.idle(lead - 1)
    b.note("next event's first two ignored words, to wait behind the decision words")
    for word in ignored_words(event + 1)[:2]:
        b.config(word)
    b.rb(1, words=2, expect="cut", label="rejected entry")
    b.rb(2, words=1, expect="cut", label="no role")
    b.idle(1)
    cutting_word(b, event)


def build_slots():
    b = Builder("slots", 1111)
    b.pair_sends = {}
    prologue(b)
    slots = list(range(20))
    evens, odds = slots[0::2], slots[1::2]

    # Define in ascending order with scales that differ from the last slot written
    for slot in slots:
        width = 1 + slot % (LAGS + 1)
        b.define_slot(slot, KIND_COHERENT, 2, 3, width=width,
                      users=random_users(b.rng, 6, width=width), scale=slot % 16,
                      floor=FLOOR[KIND_SINGLE] >> slot % 16,
                      offsets=[b.rng.choice(range(4, 8)), b.rng.choice(range(8, 12))])

    # Write user 0 again after user 5, as a table write in any order must reach only its user
    for slot in slots:
        b.config(user_word(slot, 0, *b.slots[slot]["users"][0]))
    sends = {}
    b.idle(6)
    b.header(2, slots)
    for slot in slots:
        sends[slot] = [b.rng.randrange(len(CANDIDATES[form][0])) for _, form, _ in
                       b.slots[slot]["users"]]
        b.rb(slot, sends=sends[slot], sym_start=int(slot == 0), expect="none",
             label="coherent first")

    # Clear the flags of the odd slots and of slots 0 and 2 between the symbols
    b.idle(6)
    written = [0, 2] + odds
    clear_flags(b, written)
    b.note("ignored words naming slots 8 and 16 keep their flags")
    b.config(5 << 28 | 8 << 23)
    b.config(user_word(16, 7, 0, 1, THRESHOLD))
    b.idle(100)

    # Send the second symbols with bursts of ignored words while six decision words leave
    b.header(3, slots)
    for slot in slots:
        b.rb(slot, sends=sends[slot], sym_start=int(slot == 0), expect="decode",
             label="coherent second" if slot not in written else "coherent second after a write")
        if slot + 1 in written or slot == 19:
            continue

        # Let the words reach the status queue while the decision words hold it, so that it
        # fills to six entries, the fourth word raising two status words in one cycle
        lead = DECISION_DELAY - 5 + slot % 2
        b.idle(lead)
        b.note("ignored words at %d cycles after the last tone, the fourth also differing on "
               "stream 3" % (lead + 1))
        for i, word in enumerate(ignored_words(slot)):
            b.config(word, data=[word] * 3 + [word ^ (1 << slot % 28)] if i == 3 else None)
        b.idle(DECISION_DELAY + 20 - lead)

    # Repeat the coherent pairs with the odd slots on symbols 7 and 8 and the even slots on 8
    # and 9, which follows every first symbol of symbol 8 at once by a second symbol, and clear
    # the flags of the even slots but 0 and 2 before their second symbols
    b.idle(100)
    for slot in slots:
        first = 7 if slot % 2 else 8
        b.rewrite_slot(slot, first=first, second=first + 1)
    b.idle(6)
    b.header(7, odds)
    for slot in odds:
        b.rb(slot, sends=sends[slot], sym_start=int(slot == 1), expect="none",
             label="coherent first")
    b.idle(6)
    b.header(8, slots)
    for slot in slots:
        b.rb(slot, sends=sends[slot], sym_start=int(slot == 0),
             expect="none" if slot % 2 == 0 else "decode",
             label="coherent first" if slot % 2 == 0 else "coherent second after a first",
             stall_cfg={60: header_word(9, 0)} if slot == 6 else None)

        # Hold tone_valid low with tone_cfg set and a header word on the data, which is no word
        if slot == 4:
            b.note("tone_cfg set without tone_valid")
            b.cycle(0, 0, 0, 15, [header_word(9, 0)] * 4)

    # Follow with two RB-symbols' worth of tone words without a start, which are ignored
    b.note("tone words after a complete RB-symbol")
    for _ in range(2 * RB_WORDS):
        b.cycle(15, 0, 0, 0, [b.rng.getrandbits(32) for _ in range(4)])
    b.idle(6)
    clear_flags(b, evens[2:])
    b.idle(100)
    b.header(9, evens)
    for slot in evens:
        b.rb(slot, sends=sends[slot], sym_start=int(slot == 0), expect="decode",
             label="coherent second" if slot < 4 else "coherent second after a write")

    # Repeat with hopped pairs, even slots on symbols 4 and 5 and odd slots on 5 and 6
    b.idle(100)
    for slot in slots[::-1]:
        first = 4 if slot % 2 == 0 else 5
        b.define_slot(slot, KIND_HOPPED, first, first + 1, width=1 + slot % (LAGS + 1),
                      users=random_users(b.rng, 6, width=1 + slot % (LAGS + 1)),
                      floor=FLOOR[KIND_SINGLE],
                      offsets=[b.rng.randrange(8, 12), b.rng.randrange(4, 8)])
    b.idle(6)
    b.header(4, evens)
    for slot in evens:
        hop_pair(b, slot, "saturated", sym_start=int(slot == 0))
    b.note("sequence words clear the flag of slot 14")
    for word in sequence_words(14, 1, b.slots[14]["phases"][1], b.slots[14]["offsets"][1]):
        b.config(word)
    b.idle(100)

    # Read every saturated record just after another slot's first hop
    b.header(5, [slot + step for slot in evens for step in (1, 0)])
    for slot in evens:
        hop_pair(b, slot + 1, "first", sym_start=int(slot == 0))
        hop_pair(b, slot, "second")
    b.note("slot word clears the flag of slot 9")
    b.rewrite_slot(9)
    b.note("ignored words naming slots 3 and 17 keep their flags")
    b.config(6 << 28 | 3 << 23)
    b.config(user_word(17, 6, 0, 1, THRESHOLD))
    b.idle(100)
    b.header(6, odds)
    for slot in odds:
        hop_pair(b, slot, "last", sym_start=int(slot == 1))

    # Swap the roles, odd slots on symbols 7 and 8 and even slots on 8 and 9
    b.idle(6)
    for slot in slots:
        first = 7 if slot % 2 else 8
        b.rewrite_slot(slot, first=first, second=first + 1)
    b.idle(6)
    b.header(7, odds)
    for slot in odds:
        hop_pair(b, slot, "saturated", sym_start=int(slot == 1))
    b.idle(6)
    b.header(8, slots)
    for slot in slots:
        hop_pair(b, slot, "first" if slot % 2 == 0 else "second", sym_start=int(slot == 0))
    b.idle(6)
    b.header(9, evens)
    for slot in evens:
        hop_pair(b, slot, "last", sym_start=int(slot == 0))

    # Take an RB-symbol whose first tone reads as a header word with tone_cfg set
    b.idle(100)
    b.header(2, [0, 1, 2])
    b.rewrite_slot(0, kind=KIND_SINGLE, first=2)
    b.rewrite_slot(1, kind=KIND_SINGLE, first=2)
    b.rewrite_slot(2, kind=KIND_SINGLE, first=2)
    b.rb(0, sym_start=1, expect="decode", label="single")
    b.rb(1, first_word=header_word(9, 0), expect="decided", label="first tone reads as a header")
    b.rb(2, expect="decode", label="single after it")

    # Raise four or five status words in one cycle while six decision words hold the queue
    b.idle(100)
    b.define_slot(0, KIND_SINGLE, 6, width=2,
                  users=[(m0, 0, THRESHOLD) for m0 in range(0, TONES, 2)])
    b.define_slot(1, KIND_SINGLE, 6, width=1, users=[(0, 1, THRESHOLD), (3, 4, THRESHOLD)])
    b.define_slot(2, KIND_SINGLE, 7, width=1, users=one_bit(2))
    for event in range(16):
        rejected = event % 2 == 1
        lead = DECISION_DELAY - 5 + event // 2 % 2
        b.idle(100)

        # Move the queue's head on by an odd count after every two events
        if event % 2 == 0 and event > 0 and event != FILL_EVENT + 1:
            b.config(ignored_words(event)[0])
        b.header(6, [0, 1, 2] if rejected else [0, 2])
        b.rb(0, sym_start=1, expect="decode", label="six users")
        if event == FILL_EVENT:
            fill_queue(b, event, lead)
            continue

        # Start the rejected entry three cycles and the slot without a role one cycle before the
        # cutting word, because the entry check, the role check and the cut then report together
        b.idle(lead)
        if rejected:
            b.idle(1)
            b.rb(1, words=2, expect="cut", label="rejected entry")
        else:

            # Idle in place of the words that the filling event has sent already
            words = ignored_words(event)[1:3]
            if event == FILL_EVENT + 1:
                b.idle(1)
                words = words[1:]
            for word in words:
                b.config(word)
            b.idle(1)
        b.rb(2, words=1, expect="cut", label="no role")
        cutting_word(b, event)

    # Reset, then define one slot fully and half of the others without users or floor, and list
    # every slot. The bare slots must decide with zero user fields and the rest must be unused,
    # although each held a single on the header's symbol before the reset.
    for written, bare, listed in ((0, odds, slots), (1, evens, slots), (2, [], [2, 0, 1])):
        b.idle(50)
        for slot in listed:
            b.define_slot(slot, KIND_SINGLE, 4, width=1, users=random_users(b.rng, 3))
        b.idle(150)

        # Drive a start, a tone and a slot word during the reset, all to be discarded
        b.reset(3, words=[(15, 15, 15, 0, [0x12345678] * 4), (15, 0, 0, 0, [0x0badcafe] * 4),
                          (15, 0, 0, 15, [slot_word(written, KIND_SINGLE, 4, 0, 1, 2, 0)] * 4)])
        b.define_slot(written, KIND_SINGLE, 4, width=1, users=random_users(b.rng, 4))
        for slot in bare:
            b.define_slot(slot, KIND_SINGLE, 4, width=1, users=[(0, 0, 0)], skip_users=[0],
                          skip_floor=True)
        b.header(4, listed)
        for i, slot in enumerate(listed):
            if slot == written:
                expect, label = "decode", "written after reset"
            elif slot in bare:
                expect, label = "decided", "users and floor unwritten after reset"
            else:
                expect, label = "role none", "unused after reset"
            b.rb(slot, sym_start=int(i == 0), expect=expect, label=label)

    # Leave one user of each slot unwritten after a reset, every user index in turn, and start
    # an RB-symbol on each. Its entry must be rejected, because the zero user breaks the order
    # of m0 or, for user 0, shares shift 0 with user 2.
    for turn in range(6):
        b.idle(50)
        users = {}
        for slot in slots:
            skipped = (slot + turn) % 6
            users[slot] = [(1, 1, THRESHOLD), (2, 1, THRESHOLD), (3, 2, THRESHOLD),
                           (4, 1, THRESHOLD), (5, 1, THRESHOLD)] if skipped == 0 \
                else random_users(b.rng, 6)
            b.define_slot(slot, KIND_SINGLE, 4, width=1, users=users[slot])
        b.idle(150)
        b.reset(1)
        for slot in slots:
            b.define_slot(slot, KIND_SINGLE, 4, width=1, users=users[slot],
                          skip_users=[(slot + turn) % 6], skip_floor=True)
        b.header(4, slots)
        for slot in slots:
            b.rb(slot, sym_start=int(slot == 0), words=2, expect="cut",
                 label="user %d unwritten after reset" % ((slot + turn) % 6))
            b.idle(38)
        b.config(ignored_words(turn)[4])

    # Put a clean first hop of slot 18 between the hops of slot 16, whose first hop saturated
    b.idle(50)
    for slot in (16, 18):
        b.define_slot(slot, KIND_HOPPED, 8, 9, width=1 + slot % (LAGS + 1),
                      users=random_users(b.rng, 6, width=1 + slot % (LAGS + 1)),
                      floor=FLOOR[KIND_SINGLE],
                      offsets=[b.rng.randrange(8, 12), b.rng.randrange(4, 8)])
    b.idle(6)
    b.header(8, [16, 18])
    hop_pair(b, 16, "saturated", sym_start=1)
    hop_pair(b, 18, "first")
    b.idle(6)
    b.header(9, [16, 18])
    hop_pair(b, 16, "second", sym_start=1)
    hop_pair(b, 18, "last")
    b.idle(20)
    return b


# Run: margins

# Drive the other slices with this share of the amplitude so that one slice's terms decide
QUIET_SLICE = (0.2, 0.45)

# Place the runner-up this fraction of the target term below the winner
MARGIN_SHARE = 0.35

MARGIN_TRIES = 6
MARGIN_SCALES = [1, 3, 5, 0, 1, 3, 5, 2]
REFERENCE = 2000.0

# Move one candidate metric by these amounts to see whether a near tie flips
TIE_STEPS = (1, 4)
TIE_TRIES = 40


def single_taps(entry, tones):
    return [antenna_taps(row, entry["phases"][0], entry["offsets"][0] % TONES) for row in tones]


def slice_parts(entry, taps):
    return [slice_metrics(taps[k * ANTENNAS_PER_SLICE:(k + 1) * ANTENNAS_PER_SLICE],
                          entry["scale"]) for k in range(SLICES)]


def float_parts(entry, taps):
    step = 2.0 ** -entry["scale"]
    parts = []
    for k in range(SLICES):
        energy = [0.0] * TONES
        cross = [[0.0] * TONES for _ in range(LAGS)]
        for row in taps[k * ANTENNAS_PER_SLICE:(k + 1) * ANTENNAS_PER_SLICE]:
            for s in range(TONES):
                energy[s] += abs(row[s]) ** 2 * step
                for lag in range(1, LAGS + 1):
                    product = row[s] * row[(s + lag) % TONES].conjugate()
                    cross[lag - 1][s] += product.real * step
        parts.append((energy, cross))
    return parts


def float_total(parts):
    energy = [sum(part[0][s] for part in parts) for s in range(TONES)]
    cross = [[sum(part[1][l][s] for part in parts) for s in range(TONES)] for l in range(LAGS)]
    return energy, cross


# Twiddles of the transform with its gain of 4/128
TWIDDLE = [cmath.exp(-2j * math.pi * r / TONES) / 32.0 for r in range(TONES)]


def complex_taps(entry, tones, divisor=1.0):

    # Transform in floating point, which is close enough to tune a level before the exact check
    phases, offset = entry["phases"][0], entry["offsets"][0] % TONES
    factors = [complex(*STRIP_FACTOR[code]) / divisor for code in phases]
    taps = []
    for row in tones:
        samples = [factor * complex(i, q) for factor, (i, q) in zip(factors, row)]
        taps.append([sum(y * TWIDDLE[(n * (s + offset)) % TONES] for n, y in enumerate(samples))
                     for s in range(TONES)])
    return taps


def combined(fixed, unit, amplitude):
    return [[f + amplitude * u for f, u in zip(row, unit_row)]
            for row, unit_row in zip(fixed, unit)]


def outcome(entry, parts):
    energy, cross = add_metrics(parts)
    decision = decide(entry["users"], entry["width"], entry["floor"], energy, cross)
    return [(r["index"], r["dtx"]) for r in decision["results"]], energy, decision


def positive_root(values, step):

    # Fit a quadratic through f(0), f(step) and f(2 step), and take its first positive root
    f0, f1, f2 = values
    if f0 <= 0:
        return None
    p = (f2 - 2 * f1 + f0) / (2 * step * step)
    q = (f1 - f0) / step - p * step
    if p == 0:
        roots = [-f0 / q] if q else []
    else:
        disc = q * q - 4 * p * f0
        if disc < 0:
            return None
        roots = [(-q - disc ** 0.5) / (2 * p), (-q + disc ** 0.5) / (2 * p)]
    roots = [r for r in roots if r > 0]
    return min(roots) if roots else None


def scaled_cross(parts, k, lag, shifts, factor):
    changed = list(parts)
    energy, cross = parts[k]
    row = list(cross[lag - 1])
    for s in shifts:
        row[s] = int(row[s] * factor)
    changed[k] = (energy, cross[:lag - 1] + [row] + cross[lag:])
    return changed


def cross_flips(entry, parts):
    base = outcome(entry, parts)[0]
    covered = covered_shifts(entry)
    flips = set()
    for k in range(SLICES):
        for lag in range(1, LAGS + 1):
            shifts = [s for s in range(TONES) if s in covered and (s + lag) % TONES in covered]
            for mode, factor in (("zero", 0), ("double", 2)):
                for s in shifts:
                    if outcome(entry, scaled_cross(parts, k, lag, [s], factor))[0] != base:
                        flips.add(("cross", k, lag, s, mode))
            for mode, factor in (("halve", 0.5), ("double", 2)):
                if outcome(entry, scaled_cross(parts, k, lag, range(TONES), factor))[0] != base:
                    flips.add(("scale", k, lag, mode))
    return flips


def dtx_flags(entry, energy, chosen, noise_sum, count):
    width = entry["width"]
    flags = []
    for u, (_, _, threshold) in enumerate(entry["users"]):
        others = set(chosen[:u] + chosen[u + 1:])
        own = [t for t in window(chosen[u], width) if t not in others]
        share = sum(energy[t] for t in own)
        if count:
            flags.append(16 * share * count < threshold * len(own) * noise_sum)
        else:
            flags.append(16 * share < threshold * len(own) * entry["floor"])
    return flags


def covered_shifts(entry):
    covered = set()
    for m0, form, _ in entry["users"]:
        for c in candidate_shifts(m0, form):
            covered.update(window(c, entry["width"]))
    return covered


def uncovered_shifts(entry):
    covered = covered_shifts(entry)
    return [s for s in range(TONES) if s not in covered]


def dtx_flips(b, entry, energy, decision):
    chosen = [r["shift"] for r in decision["results"]]
    uncovered = uncovered_shifts(entry)
    noise_sum = sum(energy[s] for s in uncovered)
    count = len(uncovered)
    base = dtx_flags(entry, energy, chosen, noise_sum, count)

    # Hold this copy of the DTX rule to the model's own decisions
    if base != [r["dtx"] for r in decision["results"]]:
        b.problems.append("%s: DTX rule copy disagrees with the model at line %d"
                          % (b.name, len(b.lines)))
    flips = set()
    for t in uncovered:
        if dtx_flags(entry, energy, chosen, noise_sum - energy[t], count) != base:
            flips.add(("noise drop", t))
    for change in (-1, 1):
        if count + change > 0 and dtx_flags(entry, energy, chosen, noise_sum,
                                            count + change) != base:
            flips.add(("noise count", change))

    # Count a shift on the wrong side of the coverage mask
    for t in range(TONES):
        if t in uncovered and dtx_flags(entry, energy, chosen, noise_sum - energy[t],
                                        count - 1) != base:
            flips.add(("noise cover", t))
        if t not in uncovered and dtx_flags(entry, energy, chosen, noise_sum + energy[t],
                                            count + 1) != base:
            flips.add(("noise uncover", t))
    return flips


def margin_slot(b, slot, symbol, width, users, scale=None):
    if scale is None:
        scale = MARGIN_SCALES[b.margin_count % len(MARGIN_SCALES)]
        b.margin_count += 1
    b.define_slot(slot, KIND_SINGLE, symbol, width=width, users=users, scale=scale)
    return b.slots[slot]


def spread_paths(rng, width):

    # Give every tap of the window a path, with the signs that the window adds coherently
    if width > 1 and rng.random() < 0.3:
        return [(rng.uniform(0.3, width - 1.3), 1.0)]
    return [(i + rng.uniform(0.0, 0.1), (-1) ** i * (1.0 if i == 0 else rng.uniform(0.5, 1.0)))
            for i in range(width)]


def cross_attempt(b, slot, symbol, target):
    rng = b.rng
    if target[0] == "scale":
        _, k, lag, mode = target
        s = rng.randrange(TONES)
    else:
        _, k, lag, s, mode = target
    width = LAGS + 1 if lag > 1 or rng.random() < 0.7 else lag + 1
    depth = rng.choice(range(lag, width))
    holder = (s + depth) % TONES

    # Put the term in the winner's window, or in the runner-up's when it is to be doubled
    form = rng.choice([1, 1, 2])
    step = 6 if form == 1 else 3
    candidates = sorted((holder + step * i) % TONES for i in range(TONES // step))
    m0 = candidates[0]
    rival = rng.choice([c for c in candidates if c != holder])
    winner, runner = (rival, holder) if mode == "double" else (holder, rival)
    entry = margin_slot(b, slot, symbol, width, [(m0, form, THRESHOLD)])
    send = candidate_shifts(m0, form).index(winner)

    # Let the whole-slice targets see one spread window only
    plain = [(rng.uniform(0.0, 0.1), 1.0)]
    winner_paths, runner_paths = spread_paths(rng, width), spread_paths(rng, width)
    if target[0] == "scale":
        if mode == "double":
            winner_paths = plain
        else:
            runner_paths = plain
    if rng.random() < 0.4:
        weights = [1.0 if i == k else rng.uniform(*QUIET_SLICE) for i in range(SLICES)]
    else:
        weights = [rng.uniform(0.8, 1.0) for _ in range(SLICES)]
    gains, samples = b.draw(slot, ROLE_FIRST, 2, 150.0)
    quiet = [[0j] * TONES for _ in samples]
    amplitude = rng.uniform(1500.0, 2500.0)
    user = (0, winner, amplitude, winner_paths)

    def rival_signal(level):
        return (1, runner, level, runner_paths)

    fixed = complex_taps(entry, b.mix(slot, ROLE_FIRST, gains, samples, [user], weights))
    unit = complex_taps(entry, b.mix(slot, ROLE_FIRST, gains, quiet, [rival_signal(REFERENCE)],
                                     weights), REFERENCE)
    sign = -2 if lag % 2 else 2

    # Tune the runner-up's amplitude so that its metric lies just below the winner's
    def gap(level):
        parts = float_parts(entry, combined(fixed, unit, level))
        energy, cross = float_total(parts)
        term = sign * parts[k][1][lag - 1][s]
        return window_metric(winner, energy, cross, width) \
            - window_metric(runner, energy, cross, width) - MARGIN_SHARE * abs(term)

    level = positive_root([gap(0.0), gap(amplitude), gap(2 * amplitude)], amplitude)
    if level is None or level > 4 * amplitude:
        return None
    tones = b.mix(slot, ROLE_FIRST, gains, samples, [user, rival_signal(level)], weights)
    parts = slice_parts(entry, single_taps(entry, tones))
    if outcome(entry, parts)[0][0][0] != send:
        return None
    flips = cross_flips(entry, parts)
    if target not in flips:
        return None
    return tones, [send], flips


def dtx_attempt(b, slot, symbol, target):
    rng = b.rng
    kind = target[0]
    width = rng.randint(1, LAGS + 1)
    threshold = rng.randint(40, 220)

    # Keep the targeted shift out of every window, or in a window other than the tuned user's
    for _ in range(50):
        users = [(rng.randrange(6), 1, threshold)]
        if rng.random() < 0.3:
            m0 = rng.randrange(TONES)
            if m0 % 6 != users[0][0] % 6:
                users.append((m0, 0, rng.randint(40, 220)))
                users.sort()
        tuned = [u for u, user in enumerate(users) if user[1] == 1][0]
        sends = [rng.randrange(2) if u == tuned else rng.choice([0, None])
                 for u in range(len(users))]
        shifts = [candidate_shifts(m0, form)[send] if send is not None else None
                  for (m0, form, _), send in zip(users, sends)]
        uncovered = uncovered_shifts({"users": users, "width": width})
        if len(uncovered) < 3 or not valid_users(users, width):
            continue
        if kind in ("noise drop", "noise cover") and target[1] not in uncovered:
            continue
        if kind == "noise uncover" and (target[1] in uncovered
                                        or target[1] in window(shifts[tuned], width)):
            continue
        break
    else:
        return None
    entry = margin_slot(b, slot, symbol, width, users)

    # Raise the noise unevenly, loudest at the targeted shift
    gains, samples = b.draw(slot, ROLE_FIRST, len(users) + 3, 150.0)
    quiet = [[0j] * TONES for _ in samples]
    loud = [target[1]] if kind != "noise count" else []
    loud += rng.sample([s for s in uncovered if s not in loud], 2)
    others = [(len(users) + i, shift, rng.uniform(250.0, 600.0) if i == 0 and
               kind != "noise count" else rng.uniform(0.0, 400.0), [(0.0, 1.0)])
              for i, shift in enumerate(loud)]
    others += [(u, shifts[u], rng.uniform(1500.0, 2500.0), [(rng.uniform(0.0, 0.1), 1.0)])
               for u in range(len(users)) if u != tuned and sends[u] is not None]
    fixed = complex_taps(entry, b.mix(slot, ROLE_FIRST, gains, samples, others))
    user_paths = [(rng.uniform(0.0, 0.3), 1.0)]
    unit = complex_taps(entry, b.mix(slot, ROLE_FIRST, gains, quiet,
                                     [(tuned, shifts[tuned], REFERENCE, user_paths)]), REFERENCE)
    chosen = [c if c is not None else candidate_shifts(m0, form)[0]
              for c, (m0, form, _) in zip(shifts, users)]
    own = [t for t in window(chosen[tuned], width)
           if t not in chosen[:tuned] + chosen[tuned + 1:]]
    count = len(uncovered)

    # Aim the tuned user halfway between the threshold and the ratio at which the target flips it
    energy = float_total(float_parts(entry, fixed))[0]
    noise_sum = sum(energy[s] for s in uncovered)
    share = energy[target[1]] / noise_sum if kind != "noise count" else 0.0
    critical = {"noise drop": 1.0 - share,
                "noise cover": (1.0 - share) * count / (count - 1.0),
                "noise uncover": (1.0 + share) * count / (count + 1.0),
                "noise count": count / float(count + target[1])}[kind]
    aim = (1.0 + critical) / 2.0

    def excess(level):
        energy = float_total(float_parts(entry, combined(fixed, unit, level)))[0]
        return aim * threshold * len(own) * sum(energy[s] for s in uncovered) \
            - 16 * count * sum(energy[t] for t in own)

    level = positive_root([excess(0.0), excess(REFERENCE), excess(2 * REFERENCE)], REFERENCE)
    if level is None:
        return None
    signals = others + [(tuned, shifts[tuned], level, user_paths)]
    tones = b.mix(slot, ROLE_FIRST, gains, samples, signals)
    parts = slice_parts(entry, single_taps(entry, tones))
    _, energy, decision = outcome(entry, parts)
    flips = dtx_flips(b, entry, energy, decision)
    if target not in flips:
        return None
    return tones, sends, flips


def tie_flips(entry, parts, kind):
    energy, cross = add_metrics(parts)
    decision = decide(entry["users"], entry["width"], entry["floor"], energy, cross)
    if decision["tie_rule_matters"]:
        return set()
    base = [r["index"] for r in decision["results"]]
    shifts, metrics = decision["shifts"], decision["metrics"]
    flips = set()
    for u, row in enumerate(metrics):
        for i in range(len(row)):
            for step in TIE_STEPS:
                for sign in (-1, 1):
                    nudged = [list(values) for values in metrics]
                    nudged[u][i] += sign * step
                    if ring_search(shifts, nudged)[1] != base:
                        flips.add(("tie", kind, shifts[u][i], sign, step))
    return flips


def tie_users(rng, kind, shift):

    # Put the targeted shift among the candidates, with a four-candidate user in a ring of four
    # or five users for the kind that needs one
    for _ in range(200):
        if kind in ("one", "low") or kind.startswith("wide"):
            users = [(shift % 6, 1, THRESHOLD)]
        elif kind == "ring2":
            m0s = sorted(rng.sample([m0 for m0 in range(6) if m0 != shift % 6], 2) + [shift % 6])
            users = [(m0, 1, THRESHOLD) for m0 in m0s]
        else:
            forms = [rng.choice([1, 1, 2, 3]) for _ in range(rng.randint(3, 5))]
            m0s = sorted(rng.sample(range(TONES), len(forms)))
            users = [(m0, form, THRESHOLD) for m0, form in zip(m0s, forms)]
        shifts = [c for m0, form, _ in users for c in candidate_shifts(m0, form)]
        if valid_users(users) and shift in shifts and (kind != "ring4" or max(
                len(CANDIDATES[form][0]) for _, form, _ in users) == 4):
            return users
    return None


def tie_attempt(b, slot, symbol, target):
    _, kind, shift, _, _ = target
    rng = b.rng
    users = tie_users(rng, kind, shift)
    if users is None:
        return None

    # Keep the low kind at full width and small scales, where the low bits of a cross term count
    # Take only the widths that the slot entry check accepts for these users
    if kind == "low":
        width, scale = LAGS + 1, rng.choice([0, 1, 2])
    elif kind.startswith("wide"):
        width, scale = LAGS + 1, rng.choice([0, 1, 2, 3, 6, 7, 8])
    else:
        widths = [width for width in range(1, LAGS + 2) if valid_users(users, width)]
        width, scale = rng.choice(widths), rng.choice([0, 1, 2, 3, 6, 7, 8])
    entry = margin_slot(b, slot, symbol, width, users, scale=scale)
    sends = [rng.randrange(len(CANDIDATES[form][0])) for _, form, _ in users]
    gains, samples = b.draw(slot, ROLE_FIRST, len(users), 150.0)
    level = 2000.0 * 2.0 ** ((scale - 7) / 2.0)
    delays = [rng.uniform(0.0, 0.6) for _ in users]
    tones = b.mix(slot, ROLE_FIRST, gains, samples,
                  b.user_signals(slot, sends, [level] * len(users), delays))

    # Keep only the tones that make every tap equal the taps six (or three) shifts on, so that
    # the candidates tie exactly, then break the ties by a few units with one small other tone
    period = 2 if kind != "ring4" else 4
    tones = [[tone if n % period == 0 else (0, 0) for n, tone in enumerate(row)]
             for row in tones]
    taps = single_taps(entry, tones)
    for _ in range(TIE_TRIES):
        antenna = rng.randrange(ANTENNAS)
        n = rng.choice([n for n in range(TONES) if n % period])
        size = rng.choice([-4, -3, -2, -1, 1, 2, 3, 4])
        row = list(tones[antenna])
        row[n] = (size, 0) if rng.random() < 0.5 else (0, size)
        trial = list(taps)
        trial[antenna] = single_taps(entry, [row])[0]
        flips = tie_flips(entry, slice_parts(entry, trial), kind)
        if target in flips:
            tones = list(tones)
            tones[antenna] = row
            return tones, sends, flips
    return None


def ring_paths(b, symbol):

    # Send three four-candidate users on single-tap windows, each with a weaker second
    # candidate, so that every state of both chain lanes picks each earlier candidate over each
    # higher-indexed runner-up
    layout = [(0, 2, THRESHOLD), (1, 2, THRESHOLD), (2, 3, THRESHOLD)]
    needed = {(lane, c, p, q) for lane in range(2) for c in range(4) for p in range(4)
              for q in range(p + 1, 4)}
    choices = [(mains, seconds) for mains in itertools.product(range(4), repeat=3)
               for seconds in itertools.product(range(4), repeat=3)
               if all(m != s for m, s in zip(mains, seconds))]
    plan = []
    while needed:
        mains, seconds = max(choices, key=lambda pair: len(needed & ring_picks(*pair)))
        needed -= ring_picks(mains, seconds)
        plan.append((layout, list(mains), list(seconds)))

    # Close five users on a four-candidate last user, with user 3 on either candidate
    five = [(0, 1, THRESHOLD), (1, 1, THRESHOLD), (3, 1, THRESHOLD), (4, 1, THRESHOLD),
            (5, 2, THRESHOLD)]
    plan += [(five, [first, b.rng.randrange(2), b.rng.randrange(2), third, last], None)
             for first in range(2) for third in range(2) for last in range(4)]

    # Reach user 5 from each candidate of a four-candidate user 4, with user 3 on its odd
    # candidate, which six users allow only with SR-only users in front
    for lane, forms in ((0, [0, 0, 0, 1, 2, 1]), (1, [1, 0, 0, 1, 2, 1])):
        users = next(users for users in ([(m0, form, THRESHOLD) for m0, form in zip(m0s, forms)]
                                         for m0s in itertools.combinations(range(TONES), 6))
                     if valid_users(users))
        plan += [(users, [lane, 0, 0, 1, fourth, fifth], None)
                 for fourth in range(4) for fifth in range(2)]
    for i, (users, mains, seconds) in enumerate(plan):
        slot = i % 20
        b.define_slot(slot, KIND_SINGLE, symbol, width=1, users=users)
        role = b.role(slot)
        signals = b.user_signals(slot, mains, [2000.0] * len(users), [0.0] * len(users))
        if seconds is not None:
            signals += [(len(users) + u, m0 + CANDIDATES[form][0][second], 1200.0, [(0.0, 1.0)])
                        for u, ((m0, form, _), second) in enumerate(zip(users, seconds))]
        gains, samples = b.draw(slot, role, 2 * len(users), 150.0)
        tones = b.mix(slot, role, gains, samples, signals)
        b.header(symbol, [slot])
        b.rb(slot, sends=mains, tones=tones, sym_start=1, expect="decode",
             label="ring path %s second %s" % (mains, seconds))


def ring_picks(mains, seconds):
    lane = mains[0] % 2
    picks = set()
    for u in range(len(mains)):
        p, q = mains[u], seconds[u]
        if p < q:
            picks.add((lane, mains[(u + 1) % len(mains)], p, q))
    return picks


def build_margins():
    b = Builder("margins", 1212)
    b.problems = []
    b.sensitive = set()
    b.margin_count = 0
    prologue(b)
    targets = [("cross", k, lag, s, mode) for mode in ("zero", "double") for s in range(TONES)
               for lag in range(1, LAGS + 1) for k in range(SLICES)]
    targets += [("scale", k, lag, mode) for mode in ("halve", "double")
                for lag in range(1, LAGS + 1) for k in range(SLICES)]
    targets += [(change, t) for change in ("noise drop", "noise cover", "noise uncover")
                for t in range(TONES)]
    targets += [("noise count", 1), ("noise count", -1)]
    targets += [("tie", kind, s, sign, 4) for kind in ("one", "low", "ring2", "ring4")
                for sign in (-1, 1) for s in range(TONES)]
    targets += [("tie", kind, s, sign, 1) for kind in ("ring2", "ring4") for sign in (-1, 1)
                for s in range(TONES)]

    # Repeat full-width ties on the two wrapped windows, which have logic of their own, so that
    # each bit of their terms is likely to be set in some near tie
    targets += [("tie", "wide%d" % copy, s, sign, 4) for copy in range(4) for s in range(LAGS)
                for sign in (-1, 1)]

    # Send one RB for every target that earlier RBs left unflipped
    sent = 0
    for target in targets:
        if target[0].startswith("noise"):
            attempt = dtx_attempt
        elif target[0] == "tie":
            attempt = tie_attempt
        else:
            attempt = cross_attempt
        for _ in range(MARGIN_TRIES):
            if target in b.sensitive:
                break
            slot, symbol = sent % 20, sent % 14
            made = attempt(b, slot, symbol, target)
            if made is None:
                continue
            tones, sends, flips = made
            b.header(symbol, [slot])
            b.rb(slot, sends=sends, tones=tones, sym_start=1, expect="decided",
                 label="margin for %s" % " ".join(str(part) for part in target))
            b.sensitive |= flips
            sent += 1
    for target in targets:
        if target not in b.sensitive:
            b.problems.append("margins: no RB flips for %s" % (target,))
    ring_paths(b, 13)
    b.idle(20)
    return b


# Run: powerup

# Hold the first reset back this many cycles after power-up
POWER_UP_CYCLES = 6


def build_powerup():
    b = Builder("powerup", 1313)

    # Leave the power-up state running for six cycles before a one-cycle reset. From a start of
    # all ones, the spine's slice check then closes a frame of its own while the reset is 18
    # registers along the spine's reset delay line, and no status word of that frame may leave.
    b.note("power-up state for %d cycles" % POWER_UP_CYCLES)
    b.idle(POWER_UP_CYCLES)
    b.reset(1)

    # Configure in the first cycle after the reset, then decode a single and a coherent pair
    b.define_slot(0, KIND_SINGLE, 1, width=WIDE, users=spaced_one_bit(WIDE))
    b.define_slot(1, KIND_COHERENT, 1, 2, width=1, users=[(0, 1, THRESHOLD), (4, 2, THRESHOLD)])
    b.idle(4)
    b.header(1, [0, 1])
    b.rb(0, sym_start=1, expect="decode", label="single after a power-up reset")
    b.rb(1, expect="none", label="coherent first")
    b.idle(6)
    b.header(2, [1])
    b.rb(1, sym_start=1, expect="decode", label="coherent second")
    b.idle(20)
    return b


# Run: overlap

# Words of a slot whose window reaches another user's candidate, one a cycle after a reset:
# slot 0 single on symbol 5 at width 2, phase codes 1 on symbol 0, one-bit users on m0 0 and 1
# with threshold 64, floor 1000, then a header and list for one RB-symbol
OVERLAP_WORDS = [0x102A1200, 0x20000555, 0x20200555, 0x30002040, 0x30112040, 0x400003E8,
                 0x85080000, 0x90000000]

# Tones that strip to a pure shift-6 tone on every antenna, and the small shift-3 tone that
# antenna 0 of stream 0 carries as the noise reference
SHIFT_SIX_TONES = [0x0400FC00, 0xFC000400]
SHIFT_THREE_TONES = [0x0480FB80, 0xFC800480, 0x0380FC80, 0xFB800380]

# Allocations of the design review's DR-1 and DR-2 at each width: six one-bit users, three
# two-bit users, and a one-bit pair on neighbouring m0, with the sends of each
OVERLAP_REVIEW = [
    ("DR-1 six one-bit users", lambda m: one_bit(6), lambda rng: [rng.randrange(2)
                                                                 for _ in range(6)]),
    ("DR-1 three two-bit users", lambda m: [(u, 2, THRESHOLD) for u in range(3)],
     lambda rng: [rng.randrange(4) for _ in range(3)]),
    ("neighbours both on candidate 0", lambda m: [(m, 1, THRESHOLD), (m + 1, 1, THRESHOLD)],
     lambda rng: [0, 0]),
    ("DR-2 sender beside a silent user", lambda m: [(m, 1, THRESHOLD), (m + 1, 1, THRESHOLD)],
     lambda rng: [1, None]),
]

# Accepted allocations as close as the slot entry check allows at each width, from m0 m
OVERLAP_CLOSE = {
    2: [lambda m: [(m, 1, THRESHOLD), (m + 2, 1, THRESHOLD), (m + 4, 1, THRESHOLD)],
        lambda m: [(m, 1, THRESHOLD), (m + 2, 0, THRESHOLD), (m + 4, 1, THRESHOLD)],
        lambda m: [(m % 2 + k, 0, THRESHOLD) for k in range(0, TONES, 2)]],
    3: [lambda m: [(m, 1, THRESHOLD), (m + 3, 1, THRESHOLD)],
        lambda m: [(m % 3 + k, 0, THRESHOLD) for k in range(0, TONES, 3)],
        lambda m: [(m % 3, 1, THRESHOLD), (m % 3 + 3, 0, THRESHOLD), (m % 3 + 9, 0, THRESHOLD)]],
}
OVERLAP_KINDS = [(KIND_SINGLE, "single"), (KIND_COHERENT, "coherent"), (KIND_HOPPED, "hopped")]

# Edges of the window rule in singles: the label, width, users as (m0, format) and the sends,
# None for a rejected entry's random sends
OVERLAP_EDGES = [
    ("SR users on m0 0 and 11, shift 11 in the window of 0", 2, [(0, 0), (11, 0)], None),
    ("SR users on m0 0 and 10 across the wrap", 2, [(0, 0), (10, 0)], [0, None]),
    ("SR users on m0 0 and 10 across the wrap", 2, [(0, 0), (10, 0)], [None, 0]),
    ("SR users on m0 0 and 10 across the wrap", 2, [(0, 0), (10, 0)], [0, 0]),
    ("SR user on m0 0, one-bit user on m0 5 with candidate 11", 2, [(0, 0), (5, 1)], None),
    ("SR users two shifts apart", 3, [(4, 0), (6, 0)], None),
    ("one-bit users two shifts apart", 3, [(1, 1), (3, 1)], None),
    ("SR users on m0 0 and 10, two shifts apart across the wrap", 3, [(0, 0), (10, 0)], None),
    ("SR users three shifts apart", 3, [(4, 0), (7, 0)], [0, None]),
    ("SR users three shifts apart", 3, [(4, 0), (7, 0)], [None, 0]),
    ("SR users on m0 0 and 9, three shifts apart across the wrap", 3, [(0, 0), (9, 0)], [0, 0]),
    ("one-bit users three shifts apart", 3, [(2, 1), (5, 1)], [1, None]),
]

# DTX at the fewest uncovered shifts and with none, where the floor decides: the width, users as
# (m0, format), the number of uncovered shifts and the sends. The sender's candidate sits next to
# an uncovered shift where one is left, so that its sidelobes raise the noise reference at least
# as much as any silent user's taps.
OVERLAP_DTX = [
    (1, [(0, 2), (1, 2), (2, 1), (5, 0)], 1, [0, None, None, None]),
    (1, [(0, 2), (1, 2), (2, 2)], 0, [0, None, None]),
    (2, [(0, 1), (2, 1), (4, 0)], 2, [None, 1, None]),
    (2, [(0, 1), (2, 1), (4, 1)], 0, [0, None, None]),
    (3, [(0, 1), (3, 0)], 3, [1, None]),
    (3, [(0, 1), (3, 1)], 0, [0, None]),
]


def signed_tone(word):
    return to_signed16(word >> 16), to_signed16(word)


def overlap_words(b):
    b.reset(4)
    b.note("slot 0 width 2, users on m0 0 and 1, header and list, one word a cycle")
    for word in OVERLAP_WORDS:
        b.config(word)
    b.slots[0] = {"kind": KIND_SINGLE, "first": 5, "second": 0, "width": 2,
                  "users": [(0, 1, 64), (1, 1, 64)], "scale": 0, "floor": 1000,
                  "phases": [[1] * TONES, [0] * TONES], "offsets": [0, 0]}
    b.symbol, b.listed, b.count, b.position = 5, [0], 1, 0
    tones = [[signed_tone(SHIFT_SIX_TONES[n % 2]) for n in range(TONES)] for _ in range(ANTENNAS)]
    tones[0] = [signed_tone(SHIFT_THREE_TONES[n % 4]) for n in range(TONES)]
    b.rb(0, sends=[1, None], tones=tones, expect="rejected",
         label="user 0 on shift 6, user 1 silent, window of shift 7 over shift 6")


def delayed_signals(b, slot, sends, amplitude):

    # Give each sender a direct path and weaker paths one and two taps later, inside its window
    width = b.slots[slot]["width"]
    signals = []
    for u, (m0, form, _) in enumerate(b.slots[slot]["users"]):
        if sends[u] is None:
            continue
        delay = b.rng.uniform(0.0, 0.2)
        paths = [(delay, 1.0)]
        for tap in range(1, width):
            size = b.rng.uniform(0.3, 0.6) / tap
            paths.append((delay + tap, size * cmath.exp(2j * math.pi * b.rng.random())))
        signals.append((u, m0 + CANDIDATES[form][0][sends[u]], amplitude, paths))
    return signals


def overlap_symbols(b, slot, kind, sends, expect, label, amplitude=None, parts=(0, 1)):

    # Send one RB-symbol for a single, or the given symbols of a pair, each under its own header
    symbols = [b.slots[slot]["first"]]
    if kind != KIND_SINGLE:
        symbols.append(b.slots[slot]["second"])
    symbols = [symbols[i] if i in parts else None for i in range(len(symbols))]
    for i, symbol in enumerate(symbols):
        if symbol is None:
            continue
        b.header(symbol, [slot])
        role = b.role(slot)
        tones = None
        if amplitude is not None:
            gains, samples = b.draw(slot, role, len(sends), 150.0)
            tones = b.mix(slot, role, gains, samples, delayed_signals(b, slot, sends, amplitude))
        last = i == len(symbols) - 1
        b.rb(slot, sends=sends, tones=tones, sym_start=1,
             expect=expect if last or expect == "rejected" else "none",
             label=label if kind == KIND_SINGLE else "%s %s" % (label, ("first", "second")[i]))
        b.idle(8)


def random_sends(b, users):
    return [b.rng.randrange(len(CANDIDATES[form][0])) for _, form, _ in users]


def window_only(b, users, width):

    # Check that an entry meant for rejection passes at width 1, so that only its windows meet
    if not valid_users(users) or valid_users(users, width):
        b.problems.append("overlap: users %s at width %d are not rejected by their windows alone"
                          % (users, width))


def overlap_edges(b, slot):

    # Send each edge of the window rule once, held to code 1 or to the bits sent
    for label, width, pairs, sends in OVERLAP_EDGES:
        users = [(m0, form, THRESHOLD) for m0, form in pairs]
        expect = "rejected" if sends is None else "decode"
        if sends is None:
            window_only(b, users, width)
        b.define_slot(slot, KIND_SINGLE, 6, width=width, users=users)
        overlap_symbols(b, slot, KIND_SINGLE, sends or random_sends(b, users), expect,
                        "%s at width %d" % (label, width), 3000.0)
        slot = slot % 19 + 1
    return slot


def four_candidate_users(b, slot):
    for width in (WIDE, WIDEST):
        for form in (2, 3):

            # Reject a four-candidate user beside an SR or one-bit user on no shared candidate
            for other in (0, 1):
                m0 = b.rng.randrange(TONES)
                step = b.rng.choice([k for k in range(1, TONES) if k % 3])
                users = sorted([(m0, form, THRESHOLD), ((m0 + step) % TONES, other, THRESHOLD)])
                window_only(b, users, width)
                b.define_slot(slot, KIND_SINGLE, 6, width=width, users=users)
                overlap_symbols(b, slot, KIND_SINGLE, random_sends(b, users), "rejected",
                                "format %d user with a format %d user at width %d"
                                % (form, other, width), 3000.0)
                slot = slot % 19 + 1

            # Decide the user alone on each of its candidates
            users = [(b.rng.randrange(TONES), form, THRESHOLD)]
            for send in range(4):
                b.define_slot(slot, KIND_SINGLE, 8, width=width, users=users)
                overlap_symbols(b, slot, KIND_SINGLE, [send], "decode",
                                "format %d user alone at width %d" % (form, width), 3000.0)
                slot = slot % 19 + 1
    return slot


def rewritten_pairs(b, slot):
    for width in (WIDE, WIDEST):
        for kind, kind_name in OVERLAP_KINDS[1:]:
            m0 = b.rng.randrange(TONES - width)
            near = [(m0, 1, THRESHOLD), (m0 + width - 1, 0, THRESHOLD)]
            spaced = [(m0, 1, THRESHOLD), (m0 + width, 0, THRESHOLD)]
            label = "%s pair at width %d" % (kind_name, width)
            window_only(b, near, width)

            # Reject both symbols, then rewrite the slot to spaced users and decode a pair
            b.define_slot(slot, kind, 10, 11, width=width, users=near)
            overlap_symbols(b, slot, kind, random_sends(b, near), "rejected",
                            "SR user beside a one-bit user, " + label, 3000.0)
            b.rewrite_slot(slot, users=spaced)
            overlap_symbols(b, slot, kind, random_sends(b, spaced), "decode",
                            "rewritten to spaced users, " + label, 3000.0)
            b.intents[-1]["flag"] = True

            # Send a rejected first symbol alone, whose flag the rewrite must clear
            b.rewrite_slot(slot, users=near)
            overlap_symbols(b, slot, kind, random_sends(b, near), "rejected",
                            "SR user beside a one-bit user, first alone, " + label, 3000.0,
                            parts=(0,))
            b.rewrite_slot(slot, users=spaced)
            overlap_symbols(b, slot, kind, random_sends(b, spaced), "decode",
                            "rewritten, second alone, " + label, 3000.0, parts=(1,))
            b.intents[-1]["flag"] = False
            overlap_symbols(b, slot, kind, random_sends(b, spaced), "decode",
                            "rewritten, whole pair, " + label, 3000.0)
            b.intents[-1]["flag"] = True
            slot = slot % 19 + 1
    return slot


def fewest_uncovered(b, slot):
    for width, pairs, count, sends in OVERLAP_DTX:
        users = [(m0, form, THRESHOLD) for m0, form in pairs]
        entry = {"users": users, "width": width}
        if len(uncovered_shifts(entry)) != count or not valid_users(users, width):
            b.problems.append("overlap: users %s at width %d do not leave %d uncovered shifts"
                              % (pairs, width, count))

        # Decide the sender and the silent users in every kind
        for kind, kind_name in OVERLAP_KINDS:
            b.define_slot(slot, kind, 12, 13 if kind != KIND_SINGLE else 0, width=width,
                          users=users)
            overlap_symbols(b, slot, kind, sends, "decode", "%d uncovered shift%s at width %d, %s"
                            % (count, "" if count == 1 else "s", width, kind_name), 3000.0)
            slot = slot % 19 + 1


def build_overlap():
    b = Builder("overlap", 1515)
    overlap_words(b)
    b.idle(DECISION_DELAY + 40)

    # Reject the review's allocations at widths 2 and 3, in singles and both kinds of pair
    slot = 1
    for width in (WIDE, WIDEST):
        for kind, kind_name in OVERLAP_KINDS:
            for name, users, sends in OVERLAP_REVIEW:
                m = b.rng.randrange(TONES - 1)
                b.define_slot(slot, kind, 6, 7 if kind != KIND_SINGLE else 0, width=width,
                              users=users(m))
                overlap_symbols(b, slot, kind, sends(b.rng), "rejected",
                                "%s at width %d, %s" % (name, width, kind_name), 3000.0)
                slot = slot % 19 + 1

    # Hold the closest accepted allocations to the bits sent, with delayed paths in the window
    for width in (WIDE, WIDEST):
        for kind, kind_name in OVERLAP_KINDS:
            for allocation in OVERLAP_CLOSE[width]:
                for _ in range(2):
                    users = allocation(b.rng.randrange(3))
                    sends = [None if b.rng.random() < 0.3 else b.rng.randrange(
                        len(CANDIDATES[form][0])) for _, form, _ in users]
                    b.define_slot(slot, kind, 8, 9 if kind != KIND_SINGLE else 0, width=width,
                                  users=users)
                    overlap_symbols(b, slot, kind, sends, "decode",
                                    "closest users at width %d, %s" % (width, kind_name), 3000.0)
                    slot = slot % 19 + 1

    # Add the window rule's edges, four-candidate users, rewritten pairs and DTX at the
    # fewest uncovered shifts
    b.problems = []
    slot = overlap_edges(b, slot)
    slot = four_candidate_users(b, slot)
    slot = rewritten_pairs(b, slot)
    fewest_uncovered(b, slot)
    b.idle(40)
    return b


# Run: mismatch
# This run needs a fault at the slice boundary that the testbench forces, so
# it is not part of the bench's runs. The own fault-injection check forces
# slice 1's shift on the shift-4 word of its second RB-symbol and its valid on
# the shift-11 word of its fourth, and expects code 6 for both in place of
# their decisions.

# Edges from the input register sampling an RB-symbol's last word to the cycle
# in which the spine raises code 6 for it: the input and fan-out stages, the
# slice and the spine's metric stages.
MISMATCH_AFTER_LAST = STATUS_DELAY["slice"]
MISMATCH_SLICE = 1


def build_mismatch():
    b = Builder("mismatch", 6060)
    prologue(b)
    b.define_slot(0, KIND_SINGLE, 1, width=WIDE, users=random_users(b.rng, 6, width=WIDE))
    b.define_slot(1, KIND_SINGLE, 1, width=1, users=[(0, 1, THRESHOLD), (3, 4, THRESHOLD)])
    b.define_slot(2, KIND_SINGLE, 9, width=1, users=one_bit(2))
    b.idle(20)
    b.forced = []

    # One forced word between two clean RB-symbols
    b.header(1, [0, 0, 0])
    b.rb(0, sym_start=1, expect="decode", label="clean before")
    b.rb(0, expect="decided", label="shift 4 forced to 9 on slice 1")
    b.forced.append(len(b.intents) - 1)
    b.rb(0, expect="decode", label="clean after")
    b.idle(60)

    # Fill the status queue to eight words, so that its tail is back at entry 0
    for word in range(6):
        b.config((5 << 28) | (word << 23))
    b.idle(120)

    # Six status sources in one cycle: code 6 with a rejected entry (1), a
    # symbol in no role (8), a start beyond the list (4), which cuts the RB
    # before it (3), and stream 3 differing in tone_sym_start (2)
    b.header(1, [0, 1, 2], count=3)
    b.rb(0, sym_start=1, expect="decided", label="valid of shift 11 held low on slice 1")
    b.forced.append(len(b.intents) - 1)
    event = len(b.lines) - 1 + MISMATCH_AFTER_LAST
    b.idle(event - 4 - len(b.lines))
    b.rb(1, words=2, expect="cut", label="rejected entry")
    b.rb(2, words=1, expect="cut", label="no role")
    b.note("start beyond the list, stream 3 differing in tone_sym_start")
    b.rb(0, words=1, expect="dropped", label="beyond the list", control={0: (15, 15, 8, 0)})
    b.idle(120)
    b.header(1, [0])
    b.rb(0, sym_start=1, expect="decode", label="clean after the event")
    b.idle(20)
    return b


def apply_slice_fault(builder, receiver):
    """Drop the forced RB-symbols' decisions and raise their code 6 status words."""
    starts = {builder.intents[index]["start"] for index in builder.forced}
    records = [record for record in receiver.records if record["start"] in starts]
    dropped = {record["last"] for record in records}
    receiver.decisions = [d for d in receiver.decisions if d["last"] not in dropped]
    for record in records:
        receiver.status(record["last"], 6, "slice", record["slot"], record["symbol"],
                        1 << MISMATCH_SLICE)
    return len(records)


BUILDERS = collections.OrderedDict([
    ("basic", build_basic), ("ring", build_ring), ("dtx", build_dtx), ("pairs", build_pairs),
    ("fullscale", build_fullscale), ("reset", build_reset), ("pairreset", build_pairreset),
    ("framing", build_framing), ("workload", build_workload), ("slots", build_slots),
    ("margins", build_margins), ("powerup", build_powerup), ("mismatch", build_mismatch),
    ("paircuts", build_paircuts), ("overlap", build_overlap),
])

# Minimum counts that show each run exercises its cases
CLAIMS = {
    "basic": {"decisions": 40, "missing_first": 0, "code1": 4, "dtx": 1},
    "ring": {"decisions": 80},
    "dtx": {"dtx": 10},
    "pairs": {"missing_first": 3, "code5": 3},
    "fullscale": {"saturated": 4},
    "reset": {"lost": 6, "code4": 6},
    "pairreset": {"missing_first": 4, "code5": 4, "code3": 2, "code4": 4, "lost": 7},
    "framing": {"code1": 7, "code2": 4, "code3": 1, "code4": 2, "code8": 1},
    "workload": {"decisions": 450},
    "slots": {"decisions": 400, "missing_first": 20, "hop_saturated": 18, "code1": 120,
              "code2": 20, "code3": 130, "code5": 20, "code8": 36, "fill_at_5": 1},
    "margins": {"sensitive": 350},
    "mismatch": {"code1": 1, "code2": 1, "code3": 1, "code4": 1, "code8": 1},
    "powerup": {"decisions": 5},
    "paircuts": {"missing_first": 4, "code3": 9, "code5": 4},
    "overlap": {"code1": 66, "decisions": 165, "missing_first": 4, "code5": 4},
}


# Checks of one run

REJECT_SOURCE = STATUS_SOURCES.index("reject")

def intent_failures(builder, result):
    records = {record["start"]: record for record in result["records"]}
    failures = []
    for intent in builder.intents:
        record = records.get(intent["start"])
        expect = intent["expect"]
        where = "%s rb at line %d (%s)" % (builder.name, intent["start"], intent["label"])
        if record is None:
            failures.append(where + ": no record")
            continue

        # Let only entries meant to be rejected, or cut before their last tone, meet the check
        if record["rejected"] and expect not in ("rejected", "cut", "truncated"):
            failures.append(where + ": entry rejected")
            continue
        if "flag" in intent and record["flag"] != intent["flag"]:
            failures.append(where + ": first-symbol flag %s" % record["flag"])
        decided = record.get("decision")
        if expect == "decode":
            if decided is None:
                failures.append(where + ": no decision")
                continue

            for u, send in enumerate(intent["sends"]):
                outcome = decided["results"][u]
                if send is None and not outcome["dtx"]:
                    failures.append(where + ": silent user %d decided at shift %d"
                                    % (u, outcome["shift"]))
                if send is not None and (outcome["dtx"] or outcome["index"] != send):
                    failures.append(where + ": user %d sent %d, decided %d dtx %d"
                                    % (u, send, outcome["index"], outcome["dtx"]))
        elif expect == "delayed":

            # Hold the silent user to DTX only where the window can take the delayed tap
            if decided is None:
                failures.append(where + ": no decision")
            elif record["entry"]["width"] >= 2:
                for u, send in enumerate(intent["sends"]):
                    outcome = decided["results"][u]
                    if (send is None) != outcome["dtx"] or \
                            (send is not None and outcome["index"] != send):
                        failures.append(where + ": user %d sent %s, decided %d dtx %d"
                                        % (u, send, outcome["index"], outcome["dtx"]))
        elif expect == "rejected":
            if not record["rejected"] or record["decisions"]:
                outcomes = decided["results"] if decided else []
                failures.append(where + ": not rejected, decided %s" % ", ".join(
                    "user %d sent %s, candidate %d dtx %d" % (u, send, outcome["index"],
                                                              outcome["dtx"])
                    for u, (send, outcome) in enumerate(zip(intent["sends"], outcomes))))
            elif not any(status["edge"] == record["start"] and status["code"] == 1
                         and status["source"] == REJECT_SOURCE for status in result["statuses"]):
                failures.append(where + ": no code 1 for the rejected entry")
        elif expect == "decided" and decided is None:
            failures.append(where + ": no decision")
        elif expect == "none" and record["decisions"]:
            failures.append(where + ": unexpected decisions")
        elif expect == "dropped" and not record["dropped"]:
            failures.append(where + ": not dropped")
        elif expect in ("cut", "truncated") and record["complete"]:
            failures.append(where + ": completed")
        elif expect == "role none" and record["role"] != 0:
            failures.append(where + ": has a role")
        elif expect == "saturated" and not (decided and record["saturated"]):
            failures.append(where + ": not saturated")
        elif expect == "unsaturated" and not (decided and not record["saturated"]):
            failures.append(where + ": saturated")
    return failures


def accuracy(builder, result):
    records = {record["start"]: record for record in result["records"]}
    sent, right = 0, 0
    for intent in builder.intents:
        record = records.get(intent["start"])
        if intent["expect"] != "decode" or record is None or record.get("decision") is None:
            continue
        for u, send in enumerate(intent["sends"]):
            outcome = record["decision"]["results"][u]
            sent += 1
            if (send is None and outcome["dtx"]) or \
                    (send is not None and not outcome["dtx"] and outcome["index"] == send):
                right += 1
    return sent, right


def search_failures(name, result):
    failures = []
    for record in result["records"]:
        decision = record.get("decision")
        if decision is None:
            continue
        best, best_choice = full_search(decision["shifts"], decision["metrics"])
        choice = [result["index"] for result in decision["results"]]
        if (best, best_choice) != (decision["score"], choice):
            failures.append("%s rb at line %d: recursion %d %s, full search %d %s"
                            % (name, record["start"], decision["score"], choice, best,
                               best_choice))
    return failures


def statistics(builder, result):
    decisions = result["decisions"]
    codes = collections.Counter(status["code"] for status in result["statuses"])
    decided = [r for r in result["records"] if r.get("decision") is not None]
    latency = 0
    for record in decided:
        sent = [d for d in record["decisions"] if d["lost_at"] is None]
        if sent:
            latency = max(latency, sent[-1]["edge"] - record["last"])
    stats = {
        "cycles": len(builder.lines),
        "rbs": sum(1 for r in result["records"]),
        "decisions": len(decisions),
        "lost": len(result["lost_decisions"]),
        "statuses": len(result["statuses"]),
        "dtx": sum(1 for d in decisions if unpack_decision(d["word"])["dtx"]),
        "saturated": sum(1 for r in decided if r["saturated"]),
        "rejected": sum(1 for r in result["records"] if r["rejected"]),
        "missing_first": sum(1 for r in decided if r["role"] == 2 and not r["flag"]),
        "hop_saturated": sum(1 for r in decided if r["role"] == ROLE_SECOND
                             and r["kind"] == KIND_HOPPED and r["saturated"]
                             and not at_rail(r["energy"], r["cross"])),
        "latency": latency,
        "sensitive": len(getattr(builder, "sensitive", ())),
        # Three words that fill the queue while its head, at entry 5, waits behind a decision
        "fill_at_5": sum(1 for fill in result["queue"]["fills"]
                         if fill["head"] == 5 and fill["arriving"] == 3),
    }
    stats["users"], stats["right"] = accuracy(builder, result)
    for code in (1, 2, 3, 4, 5, 8):
        stats["code%d" % code] = codes.get(code, 0)
    return stats


def evaluate(name):
    builder = BUILDERS[name]()
    receiver = Receiver()
    result = receiver.run(builder.lines)
    forced = None
    if hasattr(builder, "forced"):
        forced = apply_slice_fault(builder, receiver)
        result = receiver.summary(len(builder.lines))
    stats = statistics(builder, result)
    problems = list(result["hazards"]) + list(getattr(builder, "problems", []))
    problems += intent_failures(builder, result)
    problems += search_failures(name, result)
    if forced is not None and forced != len(builder.forced):
        problems.append("%s: %d of %d forced RB-symbols found" % (name, forced, len(builder.forced)))
    for key, minimum in CLAIMS.get(name, {}).items():
        if stats[key] < minimum:
            problems.append("%s: %s is %d, below %d" % (name, key, stats[key], minimum))
    if stats["latency"] > HARQ_LIMIT:
        problems.append("%s: latency %d over %d" % (name, stats["latency"], HARQ_LIMIT))
    return builder, result, stats, problems


# File output

def file_texts(builder, result):
    banner = "# Generated by model/make_cases.py, run %s, seed %d. Do not edit." % (
        builder.name, builder.seed)
    stim = [banner,
            "# One line per clock edge: {3'b000, rst_n, tone_valid, tone_rb_start, "
            "tone_sym_start, tone_cfg, tone_data}"]
    stim += builder.text()
    dec = [banner, "# word edge last"]
    dec += ["%016x %d %d" % (d["word"], d["edge"], d["last"]) for d in result["decisions"]]
    sts = [banner, "# status word"]
    sts += ["%016x" % status["word"] for status in result["statuses"]]
    return {"stim": stim, "dec": dec, "sts": sts}


def report(name, stats):
    print("%-10s cycles %6d  rbs %3d  decisions %4d  lost %2d  statuses %2d  dtx %3d  "
          "saturated %2d  rejected %3d  missing-first %2d  latency %2d  as sent %d/%d  codes %s"
          "%s"
          % (name, stats["cycles"], stats["rbs"], stats["decisions"], stats["lost"],
             stats["statuses"], stats["dtx"], stats["saturated"], stats["rejected"],
             stats["missing_first"], stats["latency"], stats["right"], stats["users"],
             " ".join("%d:%d" % (c, stats["code%d" % c]) for c in (1, 2, 3, 4, 5, 8)
                      if stats["code%d" % c]),
             "  sensitive %d" % stats["sensitive"] if stats["sensitive"] else ""), flush=True)


def generate(name):
    builder, result, stats, problems = evaluate(name)
    return name, file_texts(builder, result), stats, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("runs", nargs="*", default=list(BUILDERS))
    args = parser.parse_args()
    threads = max(1, min(4, args.threads))

    os.makedirs(args.out, exist_ok=True)
    print("generating %d runs with %d threads into %s" % (len(args.runs), threads, args.out),
          flush=True)
    failed = False
    total = 0
    with multiprocessing.Pool(threads) as pool:
        outcomes = pool.imap(generate, args.runs)

        # Write every run and list what it exercises
        for name, texts, stats, problems in outcomes:
            failed |= write_run(args.out, name, texts, stats, problems)
            total += stats["cycles"]
    print("total cycles %d" % total)
    print("CASES FAIL" if failed else "CASES PASS")
    return 1 if failed else 0


def write_run(directory, name, texts, stats, problems):
    for suffix, lines in texts.items():
        with open(os.path.join(directory, "%s.%s" % (name, suffix)), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    report(name, stats)
    for problem in problems:
        print("  problem: " + problem)
    return bool(problems)


if __name__ == "__main__":
    sys.exit(main())

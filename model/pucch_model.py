# Receiver reference model

import ast
import collections
import itertools
import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join(ROOT, "rtl", "pucch_pkg.sv")


# Package constants

def clog2(value):
    return max(0, (int(value) - 1).bit_length())


def evaluate(expression, known):
    text = expression.strip()
    text = re.sub(r"\$clog2\s*\(", "clog2(", text)
    text = re.sub(r"\d*'[sS]?[dD](\d+)", r"\1", text)
    text = re.sub(r"\d*'[sS]?[hH]([0-9a-fA-F_]+)",
                  lambda match: str(int(match.group(1).replace("_", ""), 16)), text)
    text = re.sub(r"\d*'[sS]?[bB]([01_]+)",
                  lambda match: str(int(match.group(1).replace("_", ""), 2)), text)
    text = text.replace("/", "//")
    tree = ast.parse(text, mode="eval")
    operators = {
        ast.Add: lambda a, b: a + b,
        ast.Sub: lambda a, b: a - b,
        ast.Mult: lambda a, b: a * b,
        ast.FloorDiv: lambda a, b: int(a / b),
        ast.Mod: lambda a, b: a % b,
        ast.Pow: lambda a, b: a ** b,
        ast.LShift: lambda a, b: a << b,
        ast.RShift: lambda a, b: a >> b,
    }

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            return known[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in operators:
            return operators[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.UAdd):
            return walk(node.operand)
        if isinstance(node, ast.IfExp):
            return walk(node.body) if walk(node.test) else walk(node.orelse)
        if isinstance(node, ast.Compare) and len(node.ops) == 1:
            left, right = walk(node.left), walk(node.comparators[0])
            compare = {ast.Lt: left < right, ast.LtE: left <= right, ast.Gt: left > right,
                       ast.GtE: left >= right, ast.Eq: left == right, ast.NotEq: left != right}
            return int(compare[type(node.ops[0])])
        if isinstance(node, ast.Call) and getattr(node.func, "id", None) == "clog2":
            return clog2(walk(node.args[0]))
        raise ValueError("unsupported expression: " + expression)

    return walk(tree)


def read_package(path=PACKAGE_PATH):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    values = {}
    pattern = r"\b(?:localparam|parameter)\b[^;=]*?\b([A-Za-z_]\w*)\s*=\s*([^;]+);"
    for match in re.finditer(pattern, text):
        name, expression = match.group(1), match.group(2)

        # Rewrite a SystemVerilog conditional as a Python one
        ternary = re.match(r"(.+?)\?(.+?):(.+)", expression)
        if ternary:
            expression = "(%s) if (%s) else (%s)" % (ternary.group(2), ternary.group(1),
                                                     ternary.group(3))
        try:
            values[name] = evaluate(expression, values)
        except (ValueError, KeyError, SyntaxError):
            continue
    for name in ("LAGS", "DECISION_DELAY"):
        if name not in values:
            raise RuntimeError("%s not found in %s" % (name, path))
    return values


PACKAGE = read_package()
LAGS = PACKAGE["LAGS"]
DECISION_DELAY = PACKAGE["DECISION_DELAY"]
METRIC_BITS = PACKAGE["ML_METRIC_WIDTH"]
SCORE_BITS = PACKAGE["ML_SCORE_WIDTH"]
RB_WORDS = PACKAGE.get("RB_WORDS", 192)
SLOTS = PACKAGE.get("SLOTS", 20)
LIST_LENGTH = 20
TONES = 12
ANTENNAS_PER_SLICE = 16
SLICES = 4
MAX_USERS = 6
HARQ_LIMIT = 75
IDLE_TAIL = 150

# Status words caused this close before a reset may or may not have left
STATUS_GUARD = 96

# Status queue at the output
# Each source raises its word this many cycles after the port cycle of its cause (the slice
# check after the RB-symbol's last tone), and the words raised in one cycle enter the queue a
# cycle later in source order. The queue sends in cycles without a decision word once the
# blanking after a reset is down to STATUS_HOLD.
STATUS_QUEUE_WORDS = 8
STATUS_SOURCES = ("mismatch", "drop", "truncated", "ignored", "role", "reject", "slice")
STATUS_DELAY = {"mismatch": 1, "drop": 1, "truncated": 1, "ignored": 1, "role": 2, "reject": 4,
                "slice": DECISION_DELAY - PACKAGE["ML_LATENCY"] - 1}
DRAIN_CYCLES = DECISION_DELAY + MAX_USERS - 3
STATUS_HOLD = MAX_USERS - 2
LOST_LIMIT = 255

KIND_UNUSED, KIND_SINGLE, KIND_COHERENT, KIND_HOPPED = 0, 1, 2, 3
ROLE_NONE, ROLE_FIRST, ROLE_SECOND = 0, 1, 2

OPCODE_SLOT, OPCODE_SEQUENCE, OPCODE_USER, OPCODE_FLOOR = 1, 2, 3, 4
OPCODE_HEADER, OPCODE_LIST = 8, 9

CODE_IGNORED = 1
CODE_MISMATCH = 2
CODE_TRUNCATED = 3
CODE_DROPPED = 4
CODE_MISSING_FIRST = 5
CODE_NO_ROLE = 8

# candidate offsets and (HARQ, SR) per candidate index
CANDIDATES = {
    0: ([0], [(0, 1)]),
    1: ([0, 6], [(0, 0), (1, 0)]),
    2: ([0, 3, 6, 9], [(0, 0), (1, 0), (3, 0), (2, 0)]),
    3: ([0, 6, 3, 9], [(0, 0), (1, 0), (0, 1), (1, 1)]),
}


# Saturation and ranges

def sat_u(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def sat_s(value, bits):
    return min(max(value, -(1 << (bits - 1))), (1 << (bits - 1)) - 1)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# Base sequence strip

STRIP_FACTOR = {0: (-1, 1), 1: (1, 1), 2: (1, -1), 3: (-1, -1)}


def strip(tone_i, tone_q, phase_code):
    a, b = STRIP_FACTOR[phase_code]
    return a * tone_i - b * tone_q, a * tone_q + b * tone_i


# Twelve-point transform

ZERO, HALF, ROOT3, ONE = 0, 1, 2, 3
COSINE = [(ONE, 1), (ROOT3, 1), (HALF, 1), (ZERO, 1), (HALF, -1), (ROOT3, -1),
          (ONE, -1), (ROOT3, -1), (HALF, -1), (ZERO, 1), (HALF, 1), (ROOT3, 1)]
SINE = [(ZERO, 1), (HALF, 1), (ROOT3, 1), (ONE, 1), (ROOT3, 1), (HALF, 1),
        (ZERO, 1), (HALF, -1), (ROOT3, -1), (ONE, -1), (ROOT3, -1), (HALF, -1)]


def scaled(value, magnitude):
    if magnitude == ZERO:
        return 0
    if magnitude == HALF:
        return 2 * value
    if magnitude == ROOT3:
        return (887 * value) >> 8
    return 4 * value


def transform(samples, offset, diagnostics=None):
    accumulators = [[0, 0] for _ in range(TONES)]
    for n, (y_i, y_q) in enumerate(samples):
        for k in range(TONES):
            r = (n * k) % TONES
            c_magnitude, c_sign = COSINE[r]
            s_magnitude, s_sign = SINE[r]
            real = c_sign * scaled(y_i, c_magnitude) + s_sign * scaled(y_q, s_magnitude)
            imag = c_sign * scaled(y_q, c_magnitude) - s_sign * scaled(y_i, s_magnitude)
            accumulators[k][0] += real
            accumulators[k][1] += imag
    taps = []
    for s in range(TONES):
        x_i, x_q = accumulators[(s + offset) % TONES]
        if diagnostics is not None and not (fits_signed(x_i, 24) and fits_signed(x_q, 24)):
            diagnostics["accumulator_overflow"] += 1
        h_i, h_q = (x_i + 64) >> 7, (x_q + 64) >> 7
        if diagnostics is not None and not (fits_signed(h_i, 16) and fits_signed(h_q, 16)):
            diagnostics["tap_overflow"] += 1
        taps.append((h_i, h_q))
    return taps


def antenna_taps(tones, phases, offset, diagnostics=None):
    samples = []
    for n, (tone_i, tone_q) in enumerate(tones):
        y_i, y_q = strip(tone_i, tone_q, phases[n])
        if diagnostics is not None and not (fits_signed(y_i, 17) and fits_signed(y_q, 17)):
            diagnostics["strip_overflow"] += 1
        samples.append((y_i, y_q))
    return transform(samples, offset, diagnostics)


# Partial metrics of one slice

def slice_metrics(taps, scale):
    energy = [0] * TONES
    cross = [[0] * TONES for _ in range(LAGS)]
    for antenna in taps:
        for s in range(TONES):
            g_i, g_q = antenna[s]
            energy[s] += g_i * g_i + g_q * g_q
            for lag in range(1, LAGS + 1):
                n_i, n_q = antenna[(s + lag) % TONES]
                cross[lag - 1][s] += g_i * n_i + g_q * n_q
    rounding = (1 << (scale - 1)) if scale > 0 else 0
    energy_out = [sat_u((value + rounding) >> scale, 32) for value in energy]
    cross_out = [[sat_s((value + rounding) >> scale, 32) for value in row] for row in cross]
    return energy_out, cross_out


def at_rail(energy, cross):
    if any(value == 0xFFFFFFFF for value in energy):
        return True
    return any(value in (0x7FFFFFFF, -0x80000000) for row in cross for value in row)


# Four-slice sum and hop add

def add_metrics(parts):
    energy = [sat_u(sum(part[0][s] for part in parts), 32) for s in range(TONES)]
    cross = [[sat_s(sum(part[1][l][s] for part in parts), 32) for s in range(TONES)]
             for l in range(LAGS)]
    return energy, cross


# Candidate metrics

def candidate_shifts(m0, form):
    return [(m0 + offset) % TONES for offset in CANDIDATES[form][0]]


def window(shift, width):
    return [(shift - i) % TONES for i in range(width)]


def window_metric(shift, energy, cross, width):
    total = 0
    for i in range(width):
        total += energy[(shift - i) % TONES]
    for i in range(width):
        for j in range(i + 1, width):
            sign = -1 if (j - i) % 2 else 1
            total += 2 * sign * cross[j - i - 1][(shift - j) % TONES]
    return total


# Ring recursion with one chain per first-user candidate
# The slot entry check leaves no candidate in another user's window, so each step adds the
# candidate's window metric alone and the closure adds nothing. With first_chain_only the
# search starts from the first user's candidate 0 alone, which the self-check must catch.

def ring_search(shifts, metrics, first_chain_only=False):
    users = len(shifts)
    finals = []
    chains = 1 if first_chain_only else len(shifts[0])
    for chain in range(chains):
        scores = [None] * len(shifts[0])
        scores[chain] = metrics[0][chain]
        back = []
        for u in range(1, users):
            new_scores, choices = [], []
            for position in range(len(shifts[u])):
                best, best_index = None, None
                for index in range(len(shifts[u - 1])):
                    if scores[index] is None:
                        continue
                    if best is None or scores[index] > best:
                        best, best_index = scores[index], index
                new_scores.append(best)
                choices.append(best_index)
            scores = [metrics[u][i] + value for i, value in enumerate(new_scores)]
            back.append(choices)
        for last, score in enumerate(scores):
            if score is None:
                continue
            assert fits_signed(score, SCORE_BITS), "chain score beyond %d bits" % SCORE_BITS
            finals.append((chain, last, score, back))

    # Break a final tie by chain first, then by the last user's candidate, and flag RBs where
    # the other order would choose differently
    winner = None
    for entry in finals:
        if winner is None or entry[2] > winner[2]:
            winner = entry
    other = None
    for entry in sorted(finals, key=lambda item: (item[1], item[0])):
        if other is None or entry[2] > other[2]:
            other = entry
    tie_rule_matters = (other[0], other[1]) != (winner[0], winner[1])

    chain, last, score, back = winner
    choice = [0] * users
    choice[users - 1] = last
    for u in range(users - 1, 0, -1):
        choice[u - 1] = back[u - 1][choice[u]]
    return score, choice, tie_rule_matters


def exact_score(choice, metrics):
    return sum(metrics[u][i] for u, i in enumerate(choice))


def full_search(shifts, metrics):
    best, best_choice = None, None
    for choice in itertools.product(*[range(len(s)) for s in shifts]):
        score = exact_score(choice, metrics)
        if best is None or score > best:
            best, best_choice = score, list(choice)
    return best, best_choice


# Decision for one RB

def decide(users, width, floor, energy, cross):
    shifts = [candidate_shifts(m0, form) for m0, form, _ in users]
    metrics = [[window_metric(c, energy, cross, width) for c in row] for row in shifts]
    for row in metrics:
        for value in row:
            assert fits_signed(value, METRIC_BITS), "candidate metric beyond %d bits" % METRIC_BITS
    score, choice, tie_rule_matters = ring_search(shifts, metrics)
    assert fits_signed(score, SCORE_BITS), "search sum beyond %d bits" % SCORE_BITS
    chosen = [shifts[u][i] for u, i in enumerate(choice)]

    # Judge DTX on every tap of the chosen window against uncovered shifts or the floor
    covered = set()
    for row in shifts:
        for c in row:
            covered.update(window(c, width))
    uncovered = [s for s in range(TONES) if s not in covered]
    noise_sum = sum(energy[s] for s in uncovered)
    results = []
    for u, (m0, form, threshold) in enumerate(users):
        share = sum(energy[t] for t in window(chosen[u], width))
        if uncovered:
            silent = 16 * share * len(uncovered) < threshold * width * noise_sum
        else:
            silent = 16 * share < threshold * width * floor
        results.append({"index": choice[u], "shift": chosen[u], "dtx": silent, "share": share})
    return {"results": results, "score": score, "tie_rule_matters": tie_rule_matters,
            "shifts": shifts, "metrics": metrics}


# Word packing

def decision_word(slot, symbol, user, m0, form, result, saturated, missing_first):
    harq, sr = CANDIDATES[form][1][result["index"]]
    if result["dtx"]:
        harq, sr = 0, 0
    word = 1 << 62
    word |= slot << 57
    word |= symbol << 53
    word |= user << 50
    word |= m0 << 46
    word |= form << 43
    word |= result["index"] << 41
    word |= result["shift"] << 37
    word |= int(result["dtx"]) << 36
    word |= harq << 34
    word |= sr << 33
    word |= int(saturated) << 31
    word |= int(missing_first) << 30
    word |= min(result["share"] >> 4, (1 << 30) - 1)
    return word


def status_word(slot, symbol, code, mask, lost=0):
    return (2 << 62) | (slot << 57) | (symbol << 53) | (code << 49) | (mask << 45) | (lost << 37)


def unpack_decision(word):
    return {
        "slot": (word >> 57) & 31, "symbol": (word >> 53) & 15, "user": (word >> 50) & 7,
        "m0": (word >> 46) & 15, "format": (word >> 43) & 7, "index": (word >> 41) & 3,
        "shift": (word >> 37) & 15, "dtx": (word >> 36) & 1, "harq": (word >> 34) & 3,
        "sr": (word >> 33) & 1, "reserved": (word >> 32) & 1, "saturated": (word >> 31) & 1,
        "missing_first": (word >> 30) & 1, "share": word & ((1 << 30) - 1),
    }


# Stimulus line packing

def pack_line(rst_n, valid, rb_start, sym_start, cfg, data):
    value = (rst_n << 144) | (valid << 140) | (rb_start << 136) | (sym_start << 132) | (cfg << 128)
    for k in range(4):
        value |= (data[k] & 0xFFFFFFFF) << (32 * k)
    return "%037x" % value


def unpack_line(text):
    value = int(text, 16)
    data = [(value >> (32 * k)) & 0xFFFFFFFF for k in range(4)]
    return ((value >> 144) & 1, (value >> 140) & 15, (value >> 136) & 15,
            (value >> 132) & 15, (value >> 128) & 15, data)


# Allocation table entry

def empty_entry():
    return {
        "kind": KIND_UNUSED, "first": 0, "second": 0, "width": 0, "users": 0, "scale": 0,
        "phases": [[0] * TONES, [0] * TONES], "offset": [0, 0],
        "m0": [0] * MAX_USERS, "format": [0] * MAX_USERS, "threshold": [0] * MAX_USERS,
        "floor": 0,
    }


def copy_entry(entry):
    copied = dict(entry)
    copied["phases"] = [list(row) for row in entry["phases"]]
    copied["offset"] = list(entry["offset"])
    for key in ("m0", "format", "threshold"):
        copied[key] = list(entry[key])
    return copied


def role_of(entry, symbol):
    if entry["kind"] != KIND_UNUSED and symbol == entry["first"]:
        return ROLE_FIRST
    if entry["kind"] in (KIND_COHERENT, KIND_HOPPED) and entry["first"] != entry["second"] \
            and symbol == entry["second"]:
        return ROLE_SECOND
    return ROLE_NONE


def entry_rejected(entry):
    count = entry["users"]
    if count > MAX_USERS:
        return True
    if entry["width"] == 0 or entry["width"] > LAGS + 1:
        return True
    if any(entry["format"][u] >= 4 for u in range(count)):
        return True
    if any(entry["m0"][u] >= entry["m0"][u + 1] for u in range(count - 1)):
        return True
    seen = set()
    for u in range(count):
        for c in candidate_shifts(entry["m0"][u], entry["format"][u]):
            if c in seen:
                return True
            seen.add(c)

    # Reject a candidate in the window of another user's candidate, whose delayed path a
    # window metric cannot tell from that user's direct path
    for u in range(count):
        for v in range(count):
            if u == v:
                continue
            for a in candidate_shifts(entry["m0"][u], entry["format"][u]):
                for b in candidate_shifts(entry["m0"][v], entry["format"][v]):
                    if (a - b) % TONES in range(1, entry["width"]):
                        return True
    return False


# Receiver at the port level

class Receiver:
    def __init__(self):
        self.table = [empty_entry() for _ in range(SLOTS)]
        self.flags = [False] * SLOTS
        self.tap_store = [None] * SLOTS
        self.hop_record = [None] * SLOTS
        self.header_symbol = 0
        self.header_count = 0
        self.positions = [0] * LIST_LENGTH
        self.position = 0
        self.current = None
        self.decisions = []
        self.statuses = []
        self.records = []
        self.resets = []
        self.diagnostics = {"strip_overflow": 0, "accumulator_overflow": 0, "tap_overflow": 0,
                            "tie_rule_matters": 0}

    # Reset and status

    def reset(self, edge):
        self.current = None
        self.table = [empty_entry() for _ in range(SLOTS)]
        self.flags = [False] * SLOTS
        self.header_symbol = 0
        self.header_count = 0
        self.position = 0
        for decision in self.decisions:
            if decision["edge"] >= edge + 2 and decision["lost_at"] is None:
                decision["lost_at"] = edge
        self.resets.append(edge)

    def status(self, edge, code, source, slot=31, symbol=None, mask=0):
        if symbol is None:
            symbol = self.header_symbol
        self.statuses.append({"edge": edge, "code": code, "slot": slot, "symbol": symbol,
                              "mask": mask, "source": STATUS_SOURCES.index(source),
                              "raised": edge + STATUS_DELAY[source],
                              "word": status_word(slot, symbol, code, mask)})

    # One clock edge

    def step(self, edge, line):
        rst_n, valid, rb_start, sym_start, cfg, data = line
        if not rst_n:
            self.reset(edge)
            return

        # Compare streams 1 to 3 with stream 0
        mask = 0
        for k in range(1, 4):
            for bits in (valid, rb_start, sym_start, cfg):
                if ((bits >> k) & 1) != (bits & 1):
                    mask |= 1 << k
        is_config = (valid & 1) and (cfg & 1) and not (rb_start & 1)
        if is_config:
            for k in range(1, 4):
                if data[k] != data[0]:
                    mask |= 1 << k
        if mask:
            self.status(edge, CODE_MISMATCH, "mismatch", mask=mask)

        if not valid & 1:
            return
        if rb_start & 1:
            self.truncate(edge)
            self.start(edge, sym_start & 1)
            self.tone(edge, data)
        elif cfg & 1:
            self.truncate(edge)
            self.configure(edge, data[0])
        elif self.current is not None and not self.current["complete"]:
            self.tone(edge, data)

    def truncate(self, edge):
        current = self.current
        if current is None or current["complete"]:
            return
        if not current["dropped"]:
            self.status(edge, CODE_TRUNCATED, "truncated", current["slot"], current["symbol"])
        self.current = None

    # Configuration words

    def configure(self, edge, word):
        opcode = word >> 28
        slot = (word >> 23) & 31
        if opcode in (OPCODE_SLOT, OPCODE_SEQUENCE, OPCODE_USER, OPCODE_FLOOR):
            if slot >= SLOTS:
                self.status(edge, CODE_IGNORED, "ignored", slot)
                return
            entry = self.table[slot]
            if opcode == OPCODE_SLOT:
                entry["kind"] = (word >> 21) & 3
                entry["first"] = (word >> 17) & 15
                entry["second"] = (word >> 13) & 15
                entry["width"] = (word >> 11) & 3
                entry["users"] = (word >> 8) & 7
                entry["scale"] = (word >> 4) & 15
            elif opcode == OPCODE_SEQUENCE:
                symbol = (word >> 22) & 1
                if (word >> 21) & 1:
                    for n in range(6):
                        entry["phases"][symbol][6 + n] = (word >> (2 * n)) & 3
                else:
                    for n in range(6):
                        entry["phases"][symbol][n] = (word >> (2 * n)) & 3
                    entry["offset"][symbol] = (word >> 16) & 15
            elif opcode == OPCODE_USER:
                user = (word >> 20) & 7
                if user >= MAX_USERS:
                    self.status(edge, CODE_IGNORED, "ignored", slot)
                    return
                entry["m0"][user] = (word >> 16) & 15
                entry["format"][user] = (word >> 13) & 7
                entry["threshold"][user] = word & 255
            else:
                entry["floor"] = word & 0x7FFFFF
            self.flags[slot] = False
        elif opcode == OPCODE_HEADER:
            self.header_symbol = (word >> 24) & 15
            self.header_count = (word >> 19) & 31
            self.position = 0
        elif opcode == OPCODE_LIST:
            position = (word >> 23) & 31
            list_slot = (word >> 18) & 31
            if position >= LIST_LENGTH or list_slot >= SLOTS:
                self.status(edge, CODE_IGNORED, "ignored", list_slot)
                return
            self.positions[position] = list_slot
        else:
            self.status(edge, CODE_IGNORED, "ignored")

    # RB-symbol start, tones and completion

    def start(self, edge, sym_start):
        if sym_start:
            self.position = 0
        position = self.position
        self.position += 1
        current = {"start": edge, "position": position, "symbol": self.header_symbol,
                   "words": [], "complete": False, "dropped": False,
                   "slot": 31, "role": ROLE_NONE, "flag": None,
                   "rejected": False, "last": None, "decisions": []}
        self.current = current
        self.records.append(current)
        if position >= self.header_count or position >= LIST_LENGTH:
            current["dropped"] = True
            self.status(edge, CODE_DROPPED, "drop")
            return
        slot = self.positions[position]
        entry = copy_entry(self.table[slot])
        role = role_of(entry, self.header_symbol)
        current.update({"slot": slot, "role": role, "entry": entry, "kind": entry["kind"]})
        if role == ROLE_NONE:
            self.status(edge, CODE_NO_ROLE, "role", slot)
            return
        if role == ROLE_SECOND:
            current["flag"] = self.flags[slot]
            if not current["flag"]:
                self.status(edge, CODE_MISSING_FIRST, "role", slot)
        self.flags[slot] = False
        if entry_rejected(entry):
            current["rejected"] = True
            self.status(edge, CODE_IGNORED, "reject", slot)

    def tone(self, edge, data):
        current = self.current
        current["words"].append(list(data))
        if len(current["words"]) == RB_WORDS:
            current["complete"] = True
            current["last"] = edge
            self.complete(current, edge)

    def complete(self, current, edge):
        if current["dropped"] or current["role"] == ROLE_NONE:
            return
        slot, role, entry = current["slot"], current["role"], current["entry"]
        kind = entry["kind"]
        phase_index = 0 if role == ROLE_FIRST else 1

        # Strip and transform every antenna
        taps = []
        for k in range(SLICES):
            for antenna in range(ANTENNAS_PER_SLICE):
                tones = []
                for n in range(TONES):
                    word = current["words"][antenna * TONES + n][k]
                    tones.append((to_signed16(word >> 16), to_signed16(word)))
                taps.append(antenna_taps(tones, entry["phases"][phase_index],
                                         entry["offset"][phase_index] % TONES, self.diagnostics))

        # Store or combine coherent taps
        if kind == KIND_COHERENT and role == ROLE_FIRST:
            self.tap_store[slot] = taps
            self.flags[slot] = True
            return
        if kind == KIND_COHERENT and role == ROLE_SECOND and current["flag"]:
            stored = self.tap_store[slot]
            taps = [[(h[0] + f[0], h[1] + f[1]) for h, f in zip(row, first_row)]
                    for row, first_row in zip(taps, stored)]

        # Scale per slice and add the four slices
        parts = []
        saturated = False
        for k in range(SLICES):
            part = slice_metrics(taps[k * ANTENNAS_PER_SLICE:(k + 1) * ANTENNAS_PER_SLICE],
                                 entry["scale"])
            saturated |= at_rail(*part)
            parts.append(part)
        energy, cross = add_metrics(parts)
        saturated |= at_rail(energy, cross)

        # Keep or add the first hop
        if kind == KIND_HOPPED and role == ROLE_FIRST:
            self.hop_record[slot] = (energy, cross, saturated)
            self.flags[slot] = True
            return
        if kind == KIND_HOPPED and role == ROLE_SECOND and current["flag"]:
            first_energy, first_cross, first_saturated = self.hop_record[slot]
            energy, cross = add_metrics([(energy, cross), (first_energy, first_cross)])
            saturated |= at_rail(energy, cross) or first_saturated

        current["energy"], current["cross"], current["saturated"] = energy, cross, saturated
        count = 0 if current["rejected"] else entry["users"]
        if count == 0:
            return
        users = [(entry["m0"][u], entry["format"][u], entry["threshold"][u]) for u in range(count)]
        decision = decide(users, entry["width"], entry["floor"], energy, cross)
        if decision["tie_rule_matters"]:
            self.diagnostics["tie_rule_matters"] += 1
        current["decision"] = decision
        missing_first = role == ROLE_SECOND and not current["flag"]
        for u, result in enumerate(decision["results"]):
            m0, form, _ = users[u]
            word = decision_word(slot, current["symbol"], u, m0, form, result, saturated,
                                 missing_first)
            record = {"word": word, "edge": edge + DECISION_DELAY + u, "last": edge,
                      "lost_at": None}
            self.decisions.append(record)
            current["decisions"].append(record)

    # Whole run

    def run(self, lines):
        for edge, line in enumerate(lines):
            self.step(edge, line)
        return self.summary(len(lines))

    def summary(self, length):
        sent = [d for d in self.decisions if d["lost_at"] is None]
        lost = [d for d in self.decisions if d["lost_at"] is not None]
        queue = queue_statuses(self.statuses, sent, self.resets, length)
        return {"decisions": sent, "lost_decisions": lost,
                "statuses": queue["sent"], "queue": queue, "records": self.records,
                "resets": self.resets, "diagnostics": dict(self.diagnostics),
                "hazards": self.hazards(length) + queue["hazards"]}

    # Cases whose outcome the specification leaves to timing

    def hazards(self, length):
        found = []
        reset_edges = self.resets
        for status in self.statuses:
            for edge in reset_edges:
                if edge - STATUS_GUARD <= status["edge"] <= edge:
                    found.append("status code %d at edge %d is within %d cycles before reset at %d"
                                 % (status["code"], status["edge"], STATUS_GUARD, edge))
                    break
        for record in self.records:
            if record.get("decision") is None:
                continue
            for decision in record["decisions"]:
                if decision["lost_at"] is None and decision["edge"] > length + IDLE_TAIL - 10:
                    found.append("decision at edge %d comes after the idle tail" % decision["edge"])
        for name in ("strip_overflow", "accumulator_overflow", "tap_overflow", "tie_rule_matters"):
            if self.diagnostics[name]:
                found.append("%s: %d" % (name, self.diagnostics[name]))
        return found


# Status queue, cycle by cycle

def queue_statuses(statuses, decisions, resets, length, trace=None):
    """Send the raised status words through the output queue as the egress does.

    Cycle c lies between edges c and c + 1, and a word sent in it is on the ports at edge c + 1.
    A word lost to a full queue is a hazard, because the interface leaves the order of status
    words raised close together free, so which word is lost is not defined. With a trace list,
    each cycle appends (cycle, head, waiting words, arriving words, decision sent). The cycles in
    which arriving words fill the queue while its head waits are listed as fills.
    """
    decision_cycles = {decision["edge"] - 1 for decision in decisions}
    reset_cycles = set(resets)
    first = min(reset_cycles, default=length)
    end = length + IDLE_TAIL - 1

    # A reset clears every stage between a cause and its raised word
    raised = collections.defaultdict(list)
    for order, status in enumerate(statuses):
        status["order"], status["sent_at"] = order, None
        if status["raised"] < first or any(status["edge"] < r <= status["raised"]
                                           for r in reset_cycles):
            status["fate"] = "cleared by a reset"
        else:
            status["fate"] = "after the idle tail"
            raised[status["raised"]].append(status)

    queue = collections.deque()
    pending = []
    head, lost, drain = 0, 0, DRAIN_CYCLES
    sent, found, fills = [], [], []
    for cycle in range(first, end):
        send_decision = cycle in decision_cycles
        send_status = not send_decision and bool(queue) and drain <= STATUS_HOLD
        free = STATUS_QUEUE_WORDS - len(queue)
        taken, dropped = pending[:free], pending[free:]
        if trace is not None:
            trace.append((cycle, head, len(queue), len(pending), send_decision))

        # Send the head with the count of words lost since the last one sent
        if send_status:
            status = queue.popleft()
            status["word"] = status_word(status["slot"], status["symbol"], status["code"],
                                         status["mask"], lost)
            status["sent_at"], status["fate"] = cycle + 1, "sent"
            sent.append(status)
            head = (head + 1) % STATUS_QUEUE_WORDS
        for status in dropped:
            status["fate"] = "lost to a full queue"
            found.append("status code %d raised at cycle %d is lost: %d words wait and %d arrive"
                         % (status["code"], status["raised"], len(queue) + int(send_status),
                            len(pending)))
        lost = len(dropped) if send_status else min(LOST_LIMIT, lost + len(dropped))
        if not send_status and taken and len(queue) + len(taken) == STATUS_QUEUE_WORDS:
            fills.append({"cycle": cycle, "head": head, "waiting": len(queue),
                          "arriving": len(pending)})
        queue.extend(taken)

        # Take this cycle's raised words in source order, or clear everything on a reset
        pending = sorted(raised.get(cycle, []), key=lambda status: status["source"])
        if cycle in reset_cycles:
            for status in list(queue) + pending:
                status["fate"] = "cleared by a reset"
            queue.clear()
            pending = []
            head, lost, drain = 0, 0, DRAIN_CYCLES
        elif drain:
            drain -= 1
    for status in statuses:
        if status["fate"] == "after the idle tail":
            found.append("status code %d raised at cycle %d leaves after the idle tail"
                         % (status["code"], status["raised"]))

    # Keep the words in the order of their causes, as the case files list them
    sent.sort(key=lambda status: status["order"])
    return {"sent": sent, "hazards": found, "fills": fills}


def read_stim(path):
    lines = []
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            lines.append(unpack_line(text))
    return lines


def read_words(path):
    rows = []
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            rows.append(text.split())
    return rows

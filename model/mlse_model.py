# ============================================================================
# mlse_model.py
# Bit-exact reference model of the MLSE detector
# ============================================================================

import copy
import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
BRANCHES    = 4
STATES      = 64
SQ_MAX      = 32767
BM_PENALTY  = 131068
PM_BITS     = 20
PM_MASK     = (1 << PM_BITS) - 1
PM_HALF     = 1 << (PM_BITS - 1)
TAP_MIN     = -32768
TAP_MAX     = 32767
REL_MAX     = 255
DEPTH_MIN   = 8
DEPTH_MAX   = 64
ROWS        = 256

REG_CTRL     = 0x00
REG_STEP     = 0x04
REG_DEPTH    = 0x08
REG_RELSHIFT = 0x0C
REG_STATUS   = 0x10
REG_SEED0    = 0x40


# ----------------------------------------------------------------------------
# Field helpers
# ----------------------------------------------------------------------------
def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def tap_word(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def tap_from_word(word):
    return (signed(word, 16), signed(word >> 16, 16))


def pack_sample(branch_samples, training=False, known=0):
    """branch_samples: four (I, Q) pairs of 10-bit signed values."""
    word = 0
    for r, (i, q) in enumerate(branch_samples):
        word |= (i & 0x3FF) << (20 * r)
        word |= (q & 0x3FF) << (20 * r + 10)
    word |= (known & 7) << 80
    word |= (1 if training else 0) << 83
    return word


def unpack_sample(word):
    branches = []
    for r in range(BRANCHES):
        i = signed(word >> (20 * r), 10)
        q = signed(word >> (20 * r + 10), 10)
        branches.append((i, q))
    known = (word >> 80) & 7
    training = bool((word >> 83) & 1)
    return branches, training, known


def pack_decision(symbol, reliability, mark):
    return ((1 if mark else 0) << 11) | ((reliability & 0xFF) << 3) | (symbol & 7)


def unpack_decision(word):
    return word & 7, (word >> 3) & 0xFF, bool((word >> 11) & 1)


def clamp_depth(value):
    value &= 0xFFFFFFFF
    return min(max(value, DEPTH_MIN), DEPTH_MAX)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def ks(v):
    return (v * 181) >> 8


def rotate(k, x, y):
    k &= 7
    if k & 1:
        sx = ks(x)
        sy = ks(y)
        x1 = sx - sy
        y1 = sx + sy
    else:
        x1 = x
        y1 = y
    quadrant = k >> 1
    if quadrant == 0:
        return (x1, y1)
    if quadrant == 1:
        return (-y1, x1)
    if quadrant == 2:
        return (-x1, -y1)
    return (y1, -x1)


def conjugate(k):
    return (8 - k) % 8


def predict(taps, c, a, b):
    """taps: ((h0I, h0Q), (h1I, h1Q), (h2I, h2Q)) of one branch."""
    p0 = rotate(c, *taps[0])
    p1 = rotate(a, *taps[1])
    p2 = rotate(b, *taps[2])
    return (p0[0] + p1[0] + p2[0], p0[1] + p1[1] + p2[1])


def error(sample, prediction):
    return (16 * sample[0] - prediction[0], 16 * sample[1] - prediction[1])


def sq_error(e):
    ei = (e[0] + 8) >> 4
    eq = (e[1] + 8) >> 4
    return min(ei * ei + eq * eq, SQ_MAX)


def sat16(v):
    return min(max(v, TAP_MIN), TAP_MAX)


def lms_update(taps, e, c, a, b, mu):
    updated = []
    for tap, symbol in zip(taps, (c, a, b)):
        u = rotate(conjugate(symbol), e[0], e[1])
        updated.append((sat16(tap[0] + (u[0] >> mu)), sat16(tap[1] + (u[1] >> mu))))
    return tuple(updated)


def pm_less(u, v):
    return ((u - v) & PM_MASK) >= PM_HALF


def branch_metric(sq_errors, training, known, c):
    if training and c != known:
        return BM_PENALTY
    return sum(sq_errors)


def best_state(path_metrics):
    """Returns (state index 8c + a, margin). Scans in bit order 8a + c."""
    best = None
    for a in range(8):
        for c in range(8):
            s = 8 * c + a
            if best is None or pm_less(path_metrics[s], path_metrics[best]):
                best = s
    margin = None
    for s in range(STATES):
        if s == best:
            continue
        d = (path_metrics[s] - path_metrics[best]) & PM_MASK
        if margin is None or d < margin:
            margin = d
    return best, margin


def reliability(margin, shift):
    return min(REL_MAX, margin >> shift)


# ----------------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------------
class Detector:
    """Detector from one start. push() takes one 84-bit sample word and returns
    the decision words (none or one) that leave after that symbol."""

    def __init__(self, step=6, depth=32, relshift=4, seeds=(0,) * 12):
        self.step = step & 0xF
        self.relshift = relshift & 0xF
        self.depth = clamp_depth(depth)
        seed_taps = [tap_from_word(w) for w in seeds]
        branch_taps = tuple(tuple(seed_taps[3 * r + k] for k in range(3)) for r in range(BRANCHES))
        self.taps = [branch_taps for _ in range(STATES)]
        self.pm = [0] * STATES
        self.rows = [None] * ROWS
        self.training = []
        self.known = []
        self.steps = []
        self.relshifts = []
        self.n = 0
        self.pending = {}

    def clone(self):
        return copy.deepcopy(self)

    def set_shifts(self, step=None, relshift=None):
        """New step or reliability shift, taken from the next symbol on."""
        if step is not None:
            self.step = step & 0xF
        if relshift is not None:
            self.relshift = relshift & 0xF

    def change_at(self, symbol, step=None, relshift=None):
        self.pending[symbol] = (step, relshift)

    def push(self, word):
        if self.n in self.pending:
            self.set_shifts(*self.pending.pop(self.n))
        samples, training, known = unpack_sample(word)
        n = self.n
        mu = self.step
        self.training.append(training)
        self.known.append(known)
        self.steps.append(mu)
        self.relshifts.append(self.relshift)
        forced = n >= 2 and self.training[n - 2]
        forced_b = self.known[n - 2] if forced else None

        # Errors of every transition, by predecessor
        errors = {}
        for a in range(8):
            for b in range(8):
                pred = 8 * a + b
                taps = self.taps[pred]
                per_c = [[None] * BRANCHES for _ in range(8)]
                for r in range(BRANCHES):
                    h0, h1, h2 = taps[r]
                    r1 = rotate(a, *h1)
                    r2 = rotate(b, *h2)
                    common_i = r1[0] + r2[0]
                    common_q = r1[1] + r2[1]
                    yi, yq = samples[r]
                    for c in range(8):
                        r0 = rotate(c, *h0)
                        per_c[c][r] = (16 * yi - (r0[0] + common_i), 16 * yq - (r0[1] + common_q))
                errors[pred] = per_c

        # Compare-select and LMS
        new_pm = [0] * STATES
        new_taps = [None] * STATES
        row = [0] * STATES
        for a in range(8):
            for c in range(8):
                cands = []
                for b in range(8):
                    pred = 8 * a + b
                    bm = branch_metric([sq_error(e) for e in errors[pred][c]], training, known, c)
                    cands.append((self.pm[pred] + bm) & PM_MASK)
                if forced:
                    winner = forced_b
                else:
                    winner = 0
                    for b in range(1, 8):
                        if pm_less(cands[b], cands[winner]):
                            winner = b
                succ = 8 * c + a
                pred = 8 * a + winner
                new_pm[succ] = cands[winner]
                new_taps[succ] = tuple(
                    lms_update(self.taps[pred][r], errors[pred][c][r], c, a, winner, mu)
                    for r in range(BRANCHES))
                row[8 * a + c] = winner
        self.pm = new_pm
        self.taps = new_taps
        self.rows[n % ROWS] = row
        self.n += 1

        # Best state, traceback and decision
        if n < self.depth:
            return []
        best, margin = best_state(self.pm)
        s = best
        for m in range(n, n - self.depth, -1):
            c, a = s >> 3, s & 7
            b = self.rows[m % ROWS][8 * a + c]
            s = 8 * a + b
        decided = n - self.depth
        symbol = s >> 3
        mark = self.training[decided] and (decided == 0 or not self.training[decided - 1])
        return [pack_decision(symbol, reliability(margin, self.relshifts[n]), mark)]

    def run(self, words, changes=None):
        """changes: {symbol: (step, relshift)} applied from that symbol on."""
        for symbol, change in (changes or {}).items():
            self.change_at(symbol, *change)
        out = []
        for word in words:
            out.extend(self.push(word))
        return out


def detect(words, step=6, depth=32, relshift=4, seeds=(0,) * 12, changes=None):
    return Detector(step, depth, relshift, seeds).run(words, changes)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def self_test():
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, want {want}")

    # Rotation
    check("R1(100,0)", rotate(1, 100, 0), (70, 70))
    check("R2(100,0)", rotate(2, 100, 0), (0, 100))
    check("R3(100,0)", rotate(3, 100, 0), (-70, 70))
    check("R4(3,-5)", rotate(4, 3, -5), (-3, 5))
    check("R5(100,0)", rotate(5, 100, 0), (-70, -70))
    check("R7(100,0)", rotate(7, 100, 0), (70, -70))
    check("R1(-100,0)", rotate(1, -100, 0), (-71, -71))
    check("R1(0,100)", rotate(1, 0, 100), (-70, 70))
    check("R_conj(1)", rotate(conjugate(1), 70, 70), (98, 0))

    # Prediction and error
    taps = ((6400, 0), (1600, -800), (0, 320))
    check("P(0,2,4)", predict(taps, 0, 2, 4), (6400 + 800 + 0, 0 + 1600 - 320))
    check("e", error((400, 0), (6400, 0)), (0, 0))

    # Squared error rounding and saturation
    check("sq(8,-8)", sq_error((8, -8)), 1 + 0)
    check("sq(7,-9)", sq_error((7, -9)), 0 + 1)
    check("sq(24,0)", sq_error((24, 0)), 4)
    check("sq sat", sq_error((16 * 200, 16 * 200)), SQ_MAX)
    check("sq edge", sq_error((16 * 181, 0)), 32761)

    # Training penalty
    check("bm train", branch_metric([1, 2, 3, 4], True, 3, 2), BM_PENALTY)
    check("bm known", branch_metric([1, 2, 3, 4], True, 3, 3), 10)
    check("bm data", branch_metric([SQ_MAX] * 4, False, 3, 2), BM_PENALTY)

    # Modulo compare across the wrap
    check("less wrap", pm_less(PM_MASK - 5, 10), True)
    check("not less wrap", pm_less(10, PM_MASK - 5), False)
    check("less plain", pm_less(3, 4), True)
    check("equal", pm_less(7, 7), False)
    check("half", pm_less(0, PM_HALF), True)

    # LMS with saturation
    check("lms", lms_update(((0, 0), (0, 0), (0, 0)), (6400, 0), 0, 2, 1, 6),
          ((100, 0), (0, -100), (70, -71)))
    check("lms sat", lms_update(((32760, 0), (0, 0), (0, 0)), (6400, 0), 0, 0, 0, 0)[0], (32767, 0))
    check("lms floor", lms_update(((0, 0), (0, 0), (0, 0)), (-1, 0), 0, 0, 0, 4)[0], (-1, 0))

    # Best state: equal metrics pick the lowest bit position 8a + c
    pms = [5] * STATES
    pms[8 * 3 + 1] = 2
    pms[8 * 1 + 3] = 2
    check("best tie", best_state(pms), (8 * 3 + 1, 0))
    pms = [100] * STATES
    pms[8 * 2 + 0] = PM_MASK - 10
    check("best wrap", best_state(pms), (16, 111))

    # Depth clamp and words
    check("clamp low", clamp_depth(3), 8)
    check("clamp high", clamp_depth(100), 64)
    check("clamp wide", clamp_depth(0x100), 64)
    check("clamp all ones", clamp_depth(0xFFFFFFFF), 64)
    check("tap word", tap_from_word(tap_word(-2, 300)), (-2, 300))
    word = pack_sample([(-512, 511), (1, -1), (0, 0), (-3, 7)], True, 5)
    check("sample", unpack_sample(word), ([(-512, 511), (1, -1), (0, 0), (-3, 7)], True, 5))

    # Flat channel, zero seeds: training converges through the forced rule
    import random
    rng = random.Random(1)
    symbols = [rng.randrange(8) for _ in range(140)]
    unit = [(400, 0), (283, 283), (0, 400), (-283, 283), (-400, 0), (-283, -283), (0, -400), (283, -283)]
    words = []
    for n, x in enumerate(symbols):
        pt = unit[x]
        words.append(pack_sample([pt] * 4, n < 100, x))
    decisions = detect(words, step=6, depth=8, relshift=4)
    check("decision count", len(decisions), len(words) - 8)
    wrong = sum(1 for n, d in enumerate(decisions) if n >= 100 and (d & 7) != symbols[n])
    check("flat channel errors after training", wrong, 0)
    check("first mark", decisions[0] >> 11, 1)
    check("marks", sum(d >> 11 for d in decisions), 1)

    for line in failures:
        print("FAIL", line)
    print(f"{len(failures)} failed" if failures else "model self-test passed")
    return not failures


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)

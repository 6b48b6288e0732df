# ----------------------------------------------------------------------------
# kanjira_model.py : bit-exact reference model of Kanjira-DOA
# ----------------------------------------------------------------------------
import math

BEAMS = 16
SNAPSHOTS = 16
CHANNELS = 192
BEATS = SNAPSHOTS * CHANNELS // 4
TABLE_SIZE = 97
WORD_MAX = (1 << 17) - 1
WORD_MIN = -(1 << 17)
ACC_MAX = (1 << 47) - 1
ACC_MIN = -(1 << 47)
PSI_FRACTION = 13
RESTART_BITS = 8
RESTART_BUDGET = 26
START_COLUMN = 8
RECORD_WORDS = 128
COLUMN_ORDER = [8, 9, 7, 10, 6, 11, 5, 12, 4, 13, 3, 14, 2, 15, 1, 0]

# status flags of the result header
FLAG_FRAMING = 1 << 0
FLAG_TUSER = 1 << 1
FLAG_RESTART = 1 << 2
FLAG_RANK = 1 << 3
FLAG_SINGULAR = 1 << 4
FLAG_SATURATED = 1 << 5


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------
def nominal_table():
    return [int(round(65536 * math.cos(2 * math.pi * k / 384))) for k in range(TABLE_SIZE)]


def bitlen(value):
    return abs(value).bit_length()


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    bottom = -(1 << (bits - 1))
    if value > top:
        return top, True
    if value < bottom:
        return bottom, True
    return value, False


def shift_round(value, shift):
    """Shift right with round to nearest, ties to even; a negative shift is exact."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


class Rounder:
    """Rounds into words and remembers whether any result saturated."""

    def __init__(self):
        self.saturated = False

    def word(self, value, shift, bits=18):
        result, hit = saturate(shift_round(value, shift), bits)
        self.saturated |= hit
        return result


def accumulate(value):
    """Every accumulator and reduction sum stays below 2**47; this checks it."""
    assert ACC_MIN <= value <= ACC_MAX, "accumulator bound broken"
    return value


def cos_sin(table, phase):
    """cos and sin of 2*pi*phase/384 from the quarter-wave table."""
    phase %= 384
    if phase <= 96:
        return table[phase], table[96 - phase]
    if phase <= 192:
        return -table[192 - phase], table[phase - 96]
    if phase <= 288:
        return -table[phase - 192], -table[288 - phase]
    return table[384 - phase], -table[phase - 288]


def reciprocal(mantissa):
    """Reciprocal unit: returns (q, s) with 1/mantissa ~= q * 2**(s - 33)."""
    if mantissa == 0:
        return 0, 0
    magnitude = min(abs(mantissa), WORD_MAX)
    shift = 17 - magnitude.bit_length()
    normal = magnitude << shift
    quotient = (1 << 34) // normal
    remainder = (1 << 34) - quotient * normal
    rounded = quotient >> 1
    if quotient & 1 and (remainder != 0 or rounded & 1):
        rounded += 1
    rounded = min(rounded, WORD_MAX)
    return (-rounded if mantissa < 0 else rounded), shift


def coefficient(total, scale, fraction_min, fraction_max, rounder):
    """Spine coefficient former: total * 2**scale as (mantissa, fraction bits)."""
    if total == 0:
        return 0, fraction_max
    natural = 17 - bitlen(total) - scale
    fraction = max(fraction_min, min(fraction_max, natural))
    return rounder.word(total, -(scale + fraction)), fraction


# ----------------------------------------------------------------------------
# Input checks
# ----------------------------------------------------------------------------
def check_packet(beats):
    """beats: list of (tdata, tuser, tlast). Returns (flags, tuser of beat 0)."""
    flags = 0
    first_user = beats[0][1]
    if len(beats) != BEATS or not beats[-1][2] or any(b[2] for b in beats[:-1]):
        flags |= FLAG_FRAMING
    order = (first_user >> 24) & 0xF
    beam = (first_user >> 16) & 0xFF
    if order < 1 or order > 8 or beam > 191:
        flags |= FLAG_TUSER
    if any(b[1] != first_user for b in beats):
        flags |= FLAG_TUSER
    return flags, first_user


def unpack_samples(beats):
    """Returns x[s][n] = (I, Q) from 768 beats."""
    samples = [[None] * CHANNELS for _ in range(SNAPSHOTS)]
    for index, (data, _, _) in enumerate(beats):
        snapshot, group = divmod(index, 48)
        for lane in range(4):
            word = (data >> (32 * lane)) & 0xFFFFFFFF
            in_phase = word & 0xFFFF
            quadrature = word >> 16
            in_phase -= (in_phase & 0x8000) << 1
            quadrature -= (quadrature & 0x8000) << 1
            samples[snapshot][4 * group + lane] = (in_phase, quadrature)
    return samples


# ----------------------------------------------------------------------------
# Projection onto 16 beams
# ----------------------------------------------------------------------------
def project(samples, coarse_beam, table):
    peak = max(max(abs(i), abs(q)) for row in samples for i, q in row)
    y_exponent = (272 * peak).bit_length()
    rounder = Rounder()
    y_real = [[0] * SNAPSHOTS for _ in range(BEAMS)]
    y_imag = [[0] * SNAPSHOTS for _ in range(BEAMS)]
    for beam in range(BEAMS):
        m = coarse_beam - 8 + beam
        weights = [cos_sin(table, m * (2 * n - 191)) for n in range(CHANNELS)]
        for snapshot in range(SNAPSHOTS):
            real = 0
            imag = 0
            for n, (a, b) in enumerate(samples[snapshot]):
                c, s = weights[n]
                real += a * c + b * s
                imag += b * c - a * s
            y_real[beam][snapshot] = rounder.word(accumulate(real), y_exponent, 17)
            y_imag[beam][snapshot] = rounder.word(accumulate(imag), y_exponent, 17)
    return y_real, y_imag, y_exponent, peak


# ----------------------------------------------------------------------------
# Covariance
# ----------------------------------------------------------------------------
def covariance(y_real, y_imag):
    peak = max(abs(v) for rows in (y_real, y_imag) for row in rows for v in row)
    r_exponent = max(0, 2 * peak.bit_length() - 12)
    rounder = Rounder()
    r = [[0] * BEAMS for _ in range(BEAMS)]
    for i in range(BEAMS):
        for j in range(i + 1):
            total = 0
            for s in range(SNAPSHOTS):
                total += y_real[i][s] * y_real[j][s] + y_imag[i][s] * y_imag[j][s]
            value = rounder.word(accumulate(total), r_exponent)
            r[i][j] = value
            r[j][i] = value
    return r, r_exponent


# ----------------------------------------------------------------------------
# Lanczos basis with full reorthogonalization
# ----------------------------------------------------------------------------
class Basis:
    def __init__(self):
        self.vectors = []
        self.tilde = []
        self.scales = []
        self.restarts = 0
        self.units = 0
        self.accepted = 0
        self.steps = []


def normalize_vector(w):
    top = max(abs(v) for v in w)
    return [v << max(0, 17 - top.bit_length()) for v in w]


def weight_vector(p, rounder):
    norm = accumulate(sum(v * v for v in p))
    norm_shift = max(0, norm.bit_length() - 17)
    mantissa = rounder.word(norm, norm_shift)
    q, s = reciprocal(mantissa)
    tilde = [rounder.word(v * q, 17) for v in p]
    return tilde, s - 16 - norm_shift


def reorthogonalize(source, basis, rounder):
    top = max(abs(v) for v in source)
    w_shift = max(0, top.bit_length() - 15)
    w = [rounder.word(v, w_shift) for v in source]
    before = top.bit_length() - w_shift
    dots = 0
    for p, tilde, scale in zip(basis.vectors, basis.tilde, basis.scales):
        total = accumulate(sum(t * v for t, v in zip(tilde, w)))
        h, fraction = coefficient(total, scale, 15, 29, rounder)
        w = [rounder.word(accumulate((v << fraction) - h * e), fraction) for v, e in zip(w, p)]
        dots += 1
    after = max(abs(v) for v in w)
    accepted = after != 0 and after.bit_length() >= before - RESTART_BITS
    return w, accepted, dots


def lanczos(r, order, budget=RESTART_BUDGET):
    """A budget of None lets restarts go on until the column order runs out."""
    basis = Basis()
    rounder = Rounder()
    columns = iter(COLUMN_ORDER)
    flags = 0
    ended = False
    for t in range(order):
        if t == 0:
            column = next(columns)
            source = [r[k][column] for k in range(BEAMS)]
            kind = "column"
        else:
            p = basis.vectors[-1]
            source = [accumulate(sum(r[k][j] * p[j] for j in range(BEAMS))) for k in range(BEAMS)]
            kind = "product"
        while True:
            w, accepted, dots = reorthogonalize(source, basis, rounder)
            basis.steps.append((kind, dots, accepted))
            if accepted:
                break
            flags |= FLAG_RESTART
            column = next(columns, None)
            charge = t + 2
            if column is None or (budget is not None and basis.units + charge > budget):
                ended = True
                break
            basis.restarts += 1
            basis.units += charge
            source = [r[k][column] for k in range(BEAMS)]
            kind = "column"
        if ended:
            break
        p = normalize_vector(w)
        basis.vectors.append(p)
        if t < order - 1:
            tilde, scale = weight_vector(p, rounder)
            basis.tilde.append(tilde)
            basis.scales.append(scale)
    basis.accepted = len(basis.vectors)
    if basis.accepted < order:
        flags |= FLAG_RANK
    while len(basis.vectors) < order:
        basis.vectors.append([0] * BEAMS)
    return basis, flags


def basis_record(vectors):
    """Words of the basis record after a detection that reached the Lanczos phase.

    A failed packet leaves the record as it was, and after a compute reset the
    record reads as basis_record([]).
    """
    words = [value for vector in vectors for value in vector]
    return words + [0] * (RECORD_WORDS - len(words))


# ----------------------------------------------------------------------------
# Invariance equation by normal equations
# ----------------------------------------------------------------------------
def invariance_rows(table, coarse_beam):
    exchanged = 48 <= coarse_beam < 144
    g1 = []
    g2 = []
    for row in range(BEAMS - 1):
        m = coarse_beam - 8 + row
        c0, s0 = cos_sin(table, m)
        c1, s1 = cos_sin(table, m + 1)
        g1.append((c0, c1))
        g2.append((s0, s1))
    if exchanged:
        g1, g2 = g2, g1
    return g1, g2, exchanged


def solve(vectors, table, coarse_beam):
    order = len(vectors)
    rounder = Rounder()
    g1, g2, exchanged = invariance_rows(table, coarse_beam)

    def project_rows(g):
        return [[rounder.word(g[row][0] * vectors[i][row] + g[row][1] * vectors[i][row + 1], 17)
                 for i in range(order)] for row in range(BEAMS - 1)]

    f1 = project_rows(g1)
    f2 = project_rows(g2)

    def dot(fa, i, fb, j):
        return accumulate(sum(fa[row][i] * fb[row][j] for row in range(BEAMS - 1)))

    diagonal = max(max(dot(f1, i, f1, i), dot(f2, i, f2, i)) for i in range(order))
    m_shift = max(0, diagonal.bit_length() - 17)
    matrix = [[rounder.word(dot(f1, i, f1, j), m_shift) for j in range(order)]
              + [rounder.word(dot(f1, i, f2, j), m_shift) for j in range(order)]
              for i in range(order)]

    flags = 0
    pivots = []
    for k in range(order):
        q, s = reciprocal(matrix[k][k])
        if q == 0:
            flags |= FLAG_SINGULAR
        pivots.append((q, s))
        for i in range(k + 1, order):
            l, fraction = coefficient(matrix[i][k] * q, s - 33, 0, 29, rounder)
            for j in range(k + 1, 2 * order):
                matrix[i][j] = rounder.word(
                    accumulate((matrix[i][j] << fraction) - l * matrix[k][j]), fraction)

    psi = [[0] * order for _ in range(order)]
    for k in reversed(range(order)):
        row = matrix[k][order:]
        for j in range(k + 1, order):
            u, fraction = coefficient(matrix[k][j], -PSI_FRACTION, PSI_FRACTION, PSI_FRACTION, rounder)
            row = [rounder.word(accumulate((b << fraction) - u * x), fraction)
                   for b, x in zip(row, psi[j])]
        q, s = pivots[k]
        psi[k] = [rounder.word(b * q, 20 - s) for b in row]
    if rounder.saturated:
        flags |= FLAG_SATURATED
    return psi, flags, exchanged, m_shift


# ----------------------------------------------------------------------------
# One detection, end to end
# ----------------------------------------------------------------------------
class Result:
    def __init__(self):
        self.header = {}
        self.psi = []
        self.beats = []
        self.trace = {}
        # basis record words, None for a failed packet
        self.record = None


def run_detection(beats, table=None):
    table = table or nominal_table()
    result = Result()
    flags, user = check_packet(beats)
    ident = user & 0xFFFF
    beam = (user >> 16) & 0xFF
    order = (user >> 24) & 0xF
    y_exponent = 0
    r_exponent = 0
    exchanged = False
    accepted = 0
    psi = []
    if not flags:
        samples = unpack_samples(beats)
        y_real, y_imag, y_exponent, peak = project(samples, beam, table)
        r, r_exponent = covariance(y_real, y_imag)
        basis, basis_flags = lanczos(r, order)
        psi, solve_flags, exchanged, m_shift = solve(basis.vectors, table, beam)
        flags |= basis_flags | solve_flags
        accepted = basis.accepted
        result.record = basis_record(basis.vectors)
        result.trace = {"peak": peak, "y_exponent": y_exponent, "r_exponent": r_exponent,
                        "m_shift": m_shift, "steps": basis.steps, "y_real": y_real,
                        "y_imag": y_imag, "r": r, "basis": basis.vectors,
                        "restarts": basis.restarts, "units": basis.units}
    header = (ident
              | beam << 16
              | order << 24
              | ((-PSI_FRACTION) & 0x3F) << 28
              | int(exchanged) << 34
              | flags << 35
              | (y_exponent & 0x3F) << 41
              | (r_exponent & 0x3F) << 47
              | accepted << 53)
    entries = [v & 0x3FFFF for row in psi for v in row]
    words = [header]
    for start in range(0, len(entries), 3):
        group = entries[start:start + 3] + [0, 0]
        words.append(group[0] | group[1] << 18 | group[2] << 36)
    result.header = {"id": ident, "beam": beam, "order": order, "flags": flags,
                     "exchanged": exchanged, "y_exponent": y_exponent, "r_exponent": r_exponent,
                     "accepted": accepted}
    result.psi = psi
    result.beats = [(w, int(i == len(words) - 1)) for i, w in enumerate(words)]
    return result

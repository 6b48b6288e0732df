# ----------------------------------------------------------------------------
# kanjira_schedule.py : cycle schedule of the Kanjira-DOA core by phase
# ----------------------------------------------------------------------------
import functools
import math
import sys

from kanjira_model import RESTART_BUDGET

BUDGET = 3424
PROJECTION_MACS = 196608
DESIGN_LANES = 8
ORDERS = range(1, 9)
LANE_COUNTS = (6, 8, 12)
COLUMNS = 16

# lane pipeline, counted from the cycle an instruction sits on the lane bus
MULTIPLY = 2                  # multiplier stages after the input registers
ACCUMULATE = MULTIPLY + 1     # accumulator written at the end of this cycle
PARTIAL = ACCUMULATE + 1      # accumulator on the reduction inputs
ROUND = PARTIAL + 1           # round and saturate, lane file written
RESULT = ROUND + 1            # rounded word in the lane result register
MAGNITUDE = RESULT + 1        # lane magnitude register includes the element

# spine
TREE = 2                      # partial sums to the total register
FORMER = 2                    # total to the former's output register
COEFFICIENT = 5               # last accumulate to coefficient in every lane
RECIPROCAL = 10               # argument register, normalize, 7 steps of 3 bits, round
PAIR = 2                      # matrix read to the lanes' pair operand
DOT_TO_UPDATE = ACCUMULATE + COEFFICIENT

# matrix and basis macros
ROW_PERIOD = 32               # covariance cycles for one row of R
COLUMN_READS = 8              # one column of R, two rows a cycle
PRODUCT_READS = 128           # all of R, two entries a cycle
BASIS_WORDS = 16              # basis macro writes of one vector


def elements(lanes):
    return math.ceil(16 / lanes)


def column_slots(lanes, order):
    return math.ceil(2 * order / lanes)


# ----------------------------------------------------------------------------
# Main sequencer
# ----------------------------------------------------------------------------
def start(lanes):
    """The cycle that takes the bank, then the lane phase chain of the first beam."""
    return 1 + lanes + 2


def projection(lanes):
    return PROJECTION_MACS // lanes


def covariance(lanes):
    """Projection drain, the rows of R by block, and one row period for the last writes.

    The projection ends when the last Y word leaves the former, one cycle for the
    registered instruction, the lane and spine latency and one cycle to count it.
    """
    drain = 1 + PARTIAL + TREE + FORMER + 1
    rows = sum(16 - first for first in range(0, 16, lanes))
    return drain + ROW_PERIOD * rows + ROW_PERIOD


# ----------------------------------------------------------------------------
# Lanczos sequencer
# ----------------------------------------------------------------------------
def dot_issue(lanes):
    """Cycles from one reorthogonalization dot to the next.

    The next dot takes the updated element straight from the round stage.
    """
    e = elements(lanes)
    return (ROUND - e) + e + (DOT_TO_UPDATE - 1) + e


def attempt(lanes, reads, earlier):
    """A source streamed, measured, rounded, reorthogonalized and judged.

    After the stream the magnitude settles for PAIR + MAGNITUDE cycles, which the
    weights of the previous vector share. The judgement comes MAGNITUDE + 1
    cycles after the last rounding, with or without the squared norm.
    """
    e = elements(lanes)
    measure = PAIR + MAGNITUDE
    rounding = 1 + e
    judge = MAGNITUDE + 1
    return reads + measure + rounding + earlier * dot_issue(lanes) + judge


def accept(lanes):
    """Normalize, then wait for the first normalized element before the product stream."""
    return ROUND + 1


def vector_write(lanes):
    """Normalize one vector and let it reach the basis macro."""
    return elements(lanes) + RESULT + 1 + BASIS_WORDS


def plain_steps(order):
    return [("column", 0, True)] + [("product", t, True) for t in range(1, order)]


def lanczos(lanes, order, steps=None):
    """Cycles of the main sequencer's Lanczos state for one basis trace.

    steps lists each reorthogonalization as (kind, dots, accepted), as the model's
    trace gives it, and defaults to a basis without restarts. A basis that ends
    short writes each missing vector as zeros and waits for its macro writes.
    """
    steps = plain_steps(order) if steps is None else steps
    accepted = 0
    columns = 0
    expected = "column"
    passed = True
    total = 1
    for kind, dots, passed in steps:
        if kind != expected or dots != accepted or accepted >= order:
            raise ValueError("basis trace out of order: %r" % (steps,))
        columns += kind == "column"
        total += attempt(lanes, COLUMN_READS if kind == "column" else PRODUCT_READS, dots)
        if passed:
            accepted += 1
            expected = "product"
            if accepted < order:
                total += accept(lanes)
        else:
            expected = "column"
    if columns > COLUMNS:
        raise ValueError("basis trace uses more than %d columns" % COLUMNS)
    if accepted == order:
        return total + vector_write(lanes) + 1
    if passed:
        raise ValueError("basis trace ends short after an accepted vector")

    # zero vectors, then the fill state finds the basis full and the sequencer ends
    return total + (order - accepted) * (1 + vector_write(lanes)) + 3


def worst_lanczos(lanes, order, budget=RESTART_BUDGET):
    """Longest Lanczos state over every accept and reject pattern that the budget allows.

    A budget of None lets restarts go on until the column order runs out.
    """
    @functools.lru_cache(maxsize=None)
    def longest(accepted, units, column, kind):
        reads = COLUMN_READS if kind == "column" else PRODUCT_READS
        cost = attempt(lanes, reads, accepted)
        if accepted + 1 == order:
            passed = vector_write(lanes) + 1
        else:
            passed = accept(lanes) + longest(accepted + 1, units, column, "product")
        charge = accepted + 2
        if column + 1 < COLUMNS and (budget is None or units + charge <= budget):
            failed = longest(accepted, units + charge, column + 1, "column")
        else:
            failed = (order - accepted) * (1 + vector_write(lanes)) + 3
        return cost + max(passed, failed)

    return 1 + longest(0, 0, 0, "column")


def worst_restarts(lanes, order):
    """Cycles that restarts can add to a detection within the restart budget.

    At e = 2 every unit of the budget costs the same 14 cycles wherever it is
    spent, and a basis that the budget ends at its last step adds 3 cycles for
    its zero vector.
    """
    return worst_lanczos(lanes, order) - lanczos(lanes, order)


# ----------------------------------------------------------------------------
# Solve sequencer
# ----------------------------------------------------------------------------
def solve(lanes, order):
    """Invariance rows, products, elimination and back substitution, as sequenced.

    F rows take four instructions an element and vector. The diagonal bound takes
    2d dots and the products d(d + 1)/2 + d*d dots of e instructions. Each
    elimination step waits for its pivot's reciprocal; its row multipliers issue
    every ceil(2d / lanes) + 1 cycles. Back substitution updates a row every 4
    cycles, and each row ends with its scale and the next row's first fetch. The
    main sequencer sees the done pulse one cycle later and commits the result in
    the next.
    """
    e = elements(lanes)
    period = column_slots(lanes, order) + 1
    former = ACCUMULATE + COEFFICIENT + 1
    drain = ROUND + 2 if order == 1 else 1
    products_start = 2 + 4 * order * e + drain + 2 * order * e + max(0, 3 - e) + 1
    products = 2 * order * order - order * (order - 1) // 2
    products_end = products_start + products * e

    # the last lower entry is copied from the R macro once its product is out
    if order == 1:
        entry = products_end - 1 + former + 3
    else:
        second = sum(2 * order - i for i in range(order - 2)) + 1
        entry = max(products_end, products_start + (second + 1) * e - 1 + former + 6)

    begin = max(entry, products_start + e - 1 + former + 1 + RECIPROCAL)
    chain = PAIR + 1 + former + 1 + RESULT + 2 + RECIPROCAL
    for k in range(order - 1):
        rows = order - 1 - k
        begin = max(begin + chain, begin + (rows - 1) * period + PAIR + 1 + former + 2)

    back_groups = (2 * order - 1) // lanes - order // lanes + 1
    frames = sum(4 * updates + 6 + back_groups for updates in range(1, order))
    last_row = 5 + RESULT + back_groups + order
    return begin + 2 + frames + last_row + 2


# ----------------------------------------------------------------------------
# Detection
# ----------------------------------------------------------------------------
def detection(lanes, order, steps=None):
    phases = {
        "start": start(lanes),
        "covariance": covariance(lanes),
        "lanczos": lanczos(lanes, order, steps),
        "solve": solve(lanes, order),
    }
    phases["rest"] = sum(phases.values())
    phases["projection"] = projection(lanes)
    return phases


def interval(lanes, order, steps):
    """Exact clk cycles of one good detection's interval.

    The interval runs from the transfer of the previous result's header beat to
    the transfer of this result's header beat, under back-to-back input with
    m_axis_tready held high. It holds when the detection's packet is complete in
    its bank by the time the previous result is committed (see in_bank), and it
    is the core's count from taking the bank to committing the result,
    DETECTION_CYCLES + 2.
    """
    return projection(lanes) + detection(lanes, order, steps)["rest"]


def failed_interval(previous_words):
    """Interval of a header-only result after a result of previous_words beats.

    The failed packet waits until the previous result has left the output buffer
    and is committed in the next cycle, so its interval does not depend on LANES.
    """
    return previous_words + 2


FAULT_RECORDS = 2              # one for each bank


def in_bank(faults_before):
    """Whether back-to-back input completes a good packet in its bank in time.

    faults_before counts the header-only packets directly ahead of it, behind a
    detection that the core works on. Those packets and the good one wait until
    that detection is committed, and every one of them needs a record: the two
    banks' and their fault records. With more, the good packet enters its bank
    only once the first failed packet is committed, and its interval then
    includes its input beats.
    """
    return faults_before <= 1 + FAULT_RECORDS


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def main():
    failed = False
    header = f"{'lanes':>5} {'d':>2} {'start':>5} {'projection':>10} {'covariance':>10} {'lanczos':>8} " \
             f"{'solve':>6} {'rest':>6} {'restarts':>8} {'total':>7} {'margin':>6} {'worst':>6}"
    print(header)
    for lanes in LANE_COUNTS:
        for order in ORDERS:
            phases = detection(lanes, order)
            extra = worst_restarts(lanes, order)
            total = interval(lanes, order, None)
            margin = BUDGET - phases["rest"]
            failed |= lanes == DESIGN_LANES and margin - extra < 0
            print(f"{lanes:>5} {order:>2} {phases['start']:>5} {phases['projection']:>10} "
                  f"{phases['covariance']:>10} {phases['lanczos']:>8} {phases['solve']:>6} "
                  f"{phases['rest']:>6} {extra:>8} {total:>7} {margin:>6} {margin - extra:>6}")
    print(f"budget for the rest of a detection: {BUDGET} cycles, judged at {DESIGN_LANES} lanes "
          f"with the worst restarts")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

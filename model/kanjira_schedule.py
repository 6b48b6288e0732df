# ----------------------------------------------------------------------------
# kanjira_schedule.py : cycle schedule of the Kanjira-DOA core by phase
# ----------------------------------------------------------------------------
import math
import sys

BUDGET = 3424
ORDERS = range(1, 9)
LANE_COUNTS = (6, 8, 12)

# lane pipeline, counted from the cycle an instruction sits in the lane
MULTIPLY = 2                  # multiplier stages after the input registers
ACCUMULATE = MULTIPLY + 1     # accumulator written at the end of this cycle
SHIFT = ACCUMULATE + 1        # shift, guard and sticky registered
ROUND = SHIFT + 1             # round and saturate, lane file written
RESULT = ROUND + 1            # rounded word in the lane result register
MAGNITUDE = RESULT + 1        # lane magnitude register includes the element
COEFFICIENT = 5               # last accumulate to coefficient in every lane
RECIPROCAL = 10               # argument register, normalize, 7 steps of 3 bits, round
PAIR = 2                      # matrix read to the lanes' pair operand


def elements(lanes):
    return math.ceil(16 / lanes)


def column_slots(lanes, order):
    return math.ceil(2 * order / lanes)


def dot_issue(lanes):
    """Cycles from one reorthogonalization dot to the next.

    The next dot takes the updated element straight from the round stage.
    """
    return elements(lanes) - 1 + ACCUMULATE + COEFFICIENT + ROUND


# ----------------------------------------------------------------------------
# Phases
# ----------------------------------------------------------------------------
def projection(lanes):
    return 16 * 16 * (768 // lanes)


def covariance(lanes):
    rows = sum(16 - start for start in range(0, 16, lanes))
    return 32 * rows + ROUND + 2 * lanes


COLUMN_READS = 8              # one column of R, two rows a cycle
PRODUCT_READS = 128           # all of R, two entries a cycle
BASIS_WORDS = 16              # basis macro writes of one vector


def attempt(lanes, reads, earlier):
    """A source streamed, measured, rounded, reorthogonalized and judged."""
    e = elements(lanes)
    measure = PAIR + MAGNITUDE
    rounding = 1 + e + MAGNITUDE
    return reads + measure + rounding + earlier * dot_issue(lanes) + 1


def accept(lanes):
    """Normalize; the product stream starts as the first element arrives."""
    return ROUND + 1


def finish(lanes):
    """Normalize the last vector and write it to the basis macro."""
    return elements(lanes) + RESULT + BASIS_WORDS + 1


def lanczos(lanes, order):
    total = 1 + attempt(lanes, COLUMN_READS, 0)
    for t in range(1, order):
        total += accept(lanes) + attempt(lanes, PRODUCT_READS, t)
    return total + finish(lanes)


def restart(lanes, earlier):
    """A rejected vector: the next column, rounded and reorthogonalized again."""
    return attempt(lanes, COLUMN_READS, earlier)


def solve(lanes, order):
    """Invariance rows, products, elimination and back substitution, as sequenced.

    F rows take four instructions an element and vector. The diagonal bound takes
    2d dots and the products d(d + 1)/2 + d*d dots of e instructions. Each
    elimination step waits for its pivot's reciprocal; its row multipliers issue
    every ceil(2d / lanes) + 1 cycles. Back substitution updates a row every 4
    cycles, and each row ends with its scale and the next row's first fetch.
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
    return begin + 2 + frames + last_row


def detection(lanes, order):
    phases = {
        "covariance": covariance(lanes),
        "lanczos": lanczos(lanes, order),
        "solve": solve(lanes, order),
    }
    phases["rest"] = sum(phases.values())
    return phases


def worst_restarts(lanes, order):
    """Bound on the cycles that restarts add.

    Every column after the start column is rejected with order - 1 vectors to
    reorthogonalize against, and the basis is then filled with zero vectors.
    """
    fill = order * (1 + elements(lanes) + RESULT + BASIS_WORDS + 1)
    return 15 * restart(lanes, order - 1) + fill


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def main():
    failed = False
    header = f"{'lanes':>5} {'d':>2} {'projection':>10} {'covariance':>10} {'lanczos':>8} " \
             f"{'solve':>6} {'rest':>6} {'restarts':>8} {'total':>7} {'margin':>6}"
    print(header)
    for lanes in LANE_COUNTS:
        for order in ORDERS:
            phases = detection(lanes, order)
            extra = worst_restarts(lanes, order)
            total = projection(lanes) + phases["rest"]
            margin = BUDGET - phases["rest"]
            failed |= margin < 0
            print(f"{lanes:>5} {order:>2} {projection(lanes):>10} {phases['covariance']:>10} "
                  f"{phases['lanczos']:>8} {phases['solve']:>6} {phases['rest']:>6} "
                  f"{extra:>8} {total:>7} {margin:>6}")
    print(f"budget for the rest of a detection: {BUDGET} cycles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

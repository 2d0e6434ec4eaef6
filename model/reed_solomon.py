# ---------------------------------------------------------------------------
# reed_solomon.py : RS(1901,1855) over GF(2^11), errors and erasures
# ---------------------------------------------------------------------------

from galois import RS_FIELD as GF

LENGTH = 1901
DATA = 1855
PARITY = LENGTH - DATA
MAXIMUM_ERASURES = PARITY
SYMBOL_BITS = 11
CHIEN_LANES = 5


def generator_polynomial(first_root=0, roots=PARITY):
    """Coefficients, lowest degree first."""
    polynomial = [1]
    for index in range(roots):
        root = GF.alpha(first_root + index)
        product = [0] * (len(polynomial) + 1)
        for degree, coefficient in enumerate(polynomial):
            product[degree + 1] ^= coefficient
            product[degree] ^= GF.multiply(coefficient, root)
        polynomial = product
    return polynomial


GENERATOR = generator_polynomial()


def encode(data, generator=GENERATOR):
    """data: 1855 symbols, symbol 0 of highest degree. Returns 1901 symbols."""
    if len(data) != DATA:
        raise ValueError("expected %d data symbols" % DATA)
    taps = [GF.log[coefficient] if coefficient else None for coefficient in generator[:PARITY]]
    remainder = [0] * PARITY          # remainder[d] is the coefficient of x^d
    exp = GF.exp
    log = GF.log
    for symbol in data:
        feedback = symbol ^ remainder[PARITY - 1]
        remainder = [0] + remainder[:PARITY - 1]
        if feedback:
            feedback_log = log[feedback]
            for degree, tap in enumerate(taps):
                if tap is not None:
                    remainder[degree] ^= exp[tap + feedback_log]
    return list(data) + remainder[::-1]


def syndromes(received):
    """S_m = r(alpha^m), m = 0..45, symbol i of degree 1900 - i."""
    exp = GF.exp
    log = GF.log
    order = GF.order
    result = []
    for m in range(PARITY):
        accumulator = 0
        for symbol in received:
            if accumulator:
                accumulator = exp[(log[accumulator] + m) % order]
            accumulator ^= symbol
        result.append(accumulator)
    return result


def polynomial_multiply(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        if x:
            for j, y in enumerate(b):
                if y:
                    product[i + j] ^= GF.multiply(x, y)
    return product


def degree_of(polynomial):
    for degree in range(len(polynomial) - 1, -1, -1):
        if polynomial[degree]:
            return degree
    return -1


def add_outside_pattern(codeword, errors):
    """Add a pattern with the syndromes of errors {degree: value}.

    Degrees may exceed 1900 (up to 2046), which no real error can reach.
    The pattern is errors mod g(x), so it sits on the 46 parity symbols.
    """
    top = max(errors)
    dividend = [0] * (top + 1)
    for degree, value in errors.items():
        dividend[degree] ^= value
    for degree in range(top, PARITY - 1, -1):
        coefficient = dividend[degree]
        if coefficient:
            for offset, tap in enumerate(GENERATOR):
                dividend[degree - PARITY + offset] ^= GF.multiply(coefficient, tap)
    received = list(codeword)
    for degree in range(PARITY):
        received[LENGTH - 1 - degree] ^= dividend[degree]
    return received


# ---------------------------------------------------------------------------
# Key equation
# ---------------------------------------------------------------------------

class SolverResult:
    def __init__(self, locator, evaluator_high, length, balance):
        self.locator = locator                # Lambda, lowest degree first
        self.evaluator_high = evaluator_high  # coefficients 46..91 of S Lambda
        self.length = length                  # L
        self.balance = balance                # k = 46 - (2e + f) at the end


def solve(syndrome_list, erasure_locators):
    """Reformulated inversionless Berlekamp-Massey, erasure steps first.

    The discrepancy array holds S(x) + x^92 multiplied by the locator and
    shifted down one place a step, so after 46 steps cells 46..92 hold
    Lambda and cells 0..45 the high-order evaluator. k = r + f - 2L.
    """
    size = 2 * PARITY + 1
    delta = list(syndrome_list) + [0] * (size - PARITY)
    delta[size - 1] = 1
    multiply = GF.multiply

    # erasure steps
    for locator in erasure_locators:
        delta = [delta[i + 1] ^ multiply(locator, delta[i]) for i in range(size - 1)] + \
                [multiply(locator, delta[size - 1])]
    theta = list(delta)
    gamma = 1
    balance = 0

    # error steps
    for _ in range(PARITY - len(erasure_locators)):
        discrepancy = delta[0]
        updated = [multiply(gamma, delta[i + 1]) ^ multiply(discrepancy, theta[i])
                   for i in range(size - 1)]
        updated.append(multiply(discrepancy, theta[size - 1]))
        if discrepancy and balance >= 0:
            theta = delta[1:] + [0]
            gamma = discrepancy
            balance = -balance - 1
        else:
            balance += 1
        delta = updated

    erasures = len(erasure_locators)
    length = (PARITY + erasures - balance) // 2
    return SolverResult(delta[PARITY:], delta[:PARITY], length, balance)


def solve_reference(syndrome_list, erasure_locators, erasure_length_rule=True):
    """Textbook inversionless Berlekamp-Massey with erasures, for cross-checks.

    erasure_length_rule=False gives the usual rule 2L <= r - 1, which reaches
    only e + f <= 23 when the locator starts from the erasures.
    """
    erasures = len(erasure_locators)
    locator = [1]
    for position in erasure_locators:
        locator = polynomial_multiply(locator, [1, position])
    previous = list(locator)
    gamma = 1
    length = erasures
    for step in range(erasures + 1, PARITY + 1):
        discrepancy = 0
        for degree, coefficient in enumerate(locator):
            if degree <= step - 1:
                discrepancy ^= GF.multiply(coefficient, syndrome_list[step - 1 - degree])
        shifted = [0] + previous
        size = max(len(locator), len(shifted))
        locator_padded = locator + [0] * (size - len(locator))
        shifted = shifted + [0] * (size - len(shifted))
        updated = [GF.multiply(gamma, a) ^ GF.multiply(discrepancy, b)
                   for a, b in zip(locator_padded, shifted)]
        slack = erasures if erasure_length_rule else 0
        if discrepancy and 2 * length <= step - 1 + slack:
            previous = list(locator)
            gamma = discrepancy
            length = step - length + slack
        else:
            previous = shifted
        locator = updated
    return locator, length


# ---------------------------------------------------------------------------
# Chien search and Forney
# ---------------------------------------------------------------------------

def evaluator(syndrome_list, locator):
    """Omega = S Lambda mod x^46."""
    product = polynomial_multiply(syndrome_list, locator)
    return (product + [0] * PARITY)[:PARITY]


def chien_positions(last_position=LENGTH - 1):
    """Positions the scan evaluates. The design masks lanes past 1900."""
    return range(0, last_position + 1)


class DecodeResult:
    def __init__(self, fail, corrections, erasures, errors_only, length, roots, reason):
        self.fail = fail
        self.corrections = corrections    # (degree j, value), descending j
        self.erasures = erasures          # f used by the solver
        self.errors_only = errors_only
        self.length = length
        self.roots = roots
        self.reason = reason


def decode(received, erased_symbols=(), last_position=LENGTH - 1):
    """Decode one codeword.

    received: 1901 symbols, symbol i of degree 1900 - i.
    erased_symbols: symbol indices i that carry an erasure mark.
    last_position: highest degree the Chien scan evaluates (1900 in the design).
    """
    marks = sorted(set(erased_symbols))
    errors_only = len(marks) > MAXIMUM_ERASURES
    if errors_only:
        marks = []
    erasure_locators = [GF.alpha(LENGTH - 1 - i) for i in marks]
    erasures = len(erasure_locators)

    syndrome_list = syndromes(received)
    if erasures == 0 and not any(syndrome_list):
        return DecodeResult(False, [], 0, errors_only, 0, 0, "")

    solution = solve(syndrome_list, erasure_locators)
    locator = solution.locator
    locator_degree = degree_of(locator)
    omega = evaluator(syndrome_list, locator)
    odd = [coefficient if degree & 1 else 0 for degree, coefficient in enumerate(locator)]

    terms = [(GF.log[c], d) for d, c in enumerate(locator) if c]
    odd_terms = [(GF.log[c], d) for d, c in enumerate(odd) if c]
    omega_terms = [(GF.log[c], d) for d, c in enumerate(omega) if c]
    exp = GF.exp
    order = GF.order

    roots = []
    zero_derivative = False
    corrections = []
    for position in chien_positions(last_position):
        value = 0
        for coefficient_log, degree in terms:
            value ^= exp[(coefficient_log - degree * position) % order]
        if value:
            continue
        roots.append(position)
        denominator = 0
        for coefficient_log, degree in odd_terms:
            denominator ^= exp[(coefficient_log - degree * position) % order]
        if denominator == 0:
            zero_derivative = True
            continue
        numerator = 0
        for coefficient_log, degree in omega_terms:
            numerator ^= exp[(coefficient_log - degree * position) % order]
        if numerator:
            corrections.append((position, GF.divide(numerator, denominator)))

    reason = ""
    if len(roots) != locator_degree:
        reason = "roots"
    elif solution.balance < 0:
        reason = "capacity"
    elif zero_derivative:
        reason = "derivative"
    if reason:
        return DecodeResult(True, [], erasures, errors_only, solution.length, len(roots), reason)
    corrections.sort(reverse=True)
    return DecodeResult(False, corrections, erasures, errors_only, solution.length, len(roots), "")

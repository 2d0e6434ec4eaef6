# ---------------------------------------------------------------------------
# galois.py : binary extension field arithmetic
# ---------------------------------------------------------------------------


class GaloisField:
    def __init__(self, degree, polynomial):
        self.degree = degree
        self.polynomial = polynomial
        self.size = 1 << degree
        self.order = self.size - 1
        self.exp = [0] * (2 * self.order)
        self.log = [None] * self.size

        value = 1
        for power in range(self.order):
            if self.log[value] is not None:
                raise ValueError("polynomial 0x%x is not primitive" % polynomial)
            self.exp[power] = value
            self.log[value] = power
            value <<= 1
            if value & self.size:
                value ^= polynomial
        if value != 1:
            raise ValueError("polynomial 0x%x is not primitive" % polynomial)
        for power in range(self.order, 2 * self.order):
            self.exp[power] = self.exp[power - self.order]

    def alpha(self, power):
        return self.exp[power % self.order]

    def multiply(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def divide(self, a, b):
        if b == 0:
            raise ZeroDivisionError("division by zero in GF(2^%d)" % self.degree)
        if a == 0:
            return 0
        return self.exp[(self.log[a] - self.log[b]) % self.order]

    def inverse(self, a):
        return self.divide(1, a)

    def power(self, a, exponent):
        if a == 0:
            return 0 if exponent else 1
        return self.exp[(self.log[a] * exponent) % self.order]

    def evaluate(self, coefficients, point):
        # coefficients[i] is the coefficient of x^i
        result = 0
        for coefficient in reversed(coefficients):
            result = self.multiply(result, point) ^ coefficient
        return result


HAMMING_FIELD = GaloisField(9, (1 << 9) | (1 << 4) | 1)
RS_FIELD = GaloisField(11, (1 << 11) | (1 << 2) | 1)

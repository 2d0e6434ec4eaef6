# ---------------------------------------------------------------------------
# test_model.py : self-tests of the reference model
# ---------------------------------------------------------------------------
#
# Run with: python3 -m unittest -v test_model   (from model/)
#
# To see the checks fail on a wrong input, run with WILLET_MODEL_FIRST_ROOT=1.
# The encoder under test is then built from the roots alpha^1 to alpha^46
# instead of alpha^0 to alpha^45, and the generator, encoder and injected
# pattern tests fail.

import os
import random
import sys
import time
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import injector
import product_code
import reed_solomon
import willet
from galois import HAMMING_FIELD, RS_FIELD, GaloisField

FIRST_ROOT = int(os.environ.get("WILLET_MODEL_FIRST_ROOT", "0"))
GENERATOR_UNDER_TEST = reed_solomon.generator_polynomial(first_root=FIRST_ROOT)


def encode_under_test(data):
    return reed_solomon.encode(data, GENERATOR_UNDER_TEST)


def inject_symbols(rng, codeword, erasures, errors):
    received = list(codeword)
    positions = rng.sample(range(reed_solomon.LENGTH), erasures + errors)
    for index in positions:
        received[index] ^= rng.randrange(1, 1 << reed_solomon.SYMBOL_BITS)
    return received, positions[:erasures]


def apply_corrections(received, corrections):
    result = list(received)
    for degree, value in corrections:
        result[reed_solomon.LENGTH - 1 - degree] ^= value
    return result


# ---------------------------------------------------------------------------
# Fields
# ---------------------------------------------------------------------------

class FieldTest(unittest.TestCase):
    def test_primitive_polynomials(self):
        self.assertEqual(HAMMING_FIELD.alpha(511), 1)
        self.assertEqual(RS_FIELD.alpha(2047), 1)
        self.assertEqual(len(set(RS_FIELD.exp[:2047])), 2047)

    def test_rejects_non_primitive(self):
        with self.assertRaises(ValueError):
            GaloisField(4, 0b11111)

    def test_hand_values(self):
        # alpha^11 = alpha^2 + 1 and alpha^9 = alpha^4 + 1
        self.assertEqual(RS_FIELD.alpha(11), 0b101)
        self.assertEqual(HAMMING_FIELD.alpha(9), 0b10001)
        self.assertEqual(RS_FIELD.alpha(12), 0b1010)

    def test_inverse(self):
        for value in range(1, 2048, 37):
            self.assertEqual(RS_FIELD.multiply(value, RS_FIELD.inverse(value)), 1)


# ---------------------------------------------------------------------------
# Product code
# ---------------------------------------------------------------------------

class ProductCodeTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(11)
        cls.rows = product_code.encode([rng.getrandbits(502) for _ in range(500)])

    def test_check_columns(self):
        self.assertEqual(len(set(product_code.ROW_CHECKS)), 512)
        self.assertEqual(len(set(product_code.COLUMN_CHECKS)), 510)
        for bit in range(9):
            self.assertEqual(product_code.ROW_CHECKS[510 - bit], 0x200 | 1 << bit)
            self.assertEqual(product_code.COLUMN_CHECKS[508 - bit], 0x200 | 1 << bit)
        self.assertEqual(product_code.ROW_CHECKS[511], 0x200)
        self.assertEqual(product_code.COLUMN_CHECKS[509], 0x200)
        # alpha^509 and alpha^510 are the two column syndromes with no row
        unused = {0x200 | HAMMING_FIELD.alpha(509), 0x200 | HAMMING_FIELD.alpha(510)}
        self.assertFalse(unused & set(product_code.COLUMN_CHECKS))

    def test_encoder(self):
        for row in self.rows:
            self.assertEqual(product_code.row_syndrome(row), 0)
        self.assertEqual(product_code.column_syndromes(self.rows), [0] * 10)

    def test_clean_block(self):
        result = product_code.decode(self.rows)
        self.assertEqual(result.rows, self.rows)
        self.assertEqual(result.corrected_bits, 0)
        self.assertFalse(any(result.row_fail) or any(result.column_fail))

    def test_single_errors(self):
        for row, column in [(0, 0), (509, 511), (250, 300), (499, 501), (500, 7)]:
            damaged = list(self.rows)
            damaged[row] ^= 1 << column
            result = product_code.decode(damaged)
            self.assertEqual(result.rows, self.rows)
            self.assertEqual(result.corrected_bits, 1)

    def test_row_with_two_errors_fixed_by_columns(self):
        damaged = list(self.rows)
        damaged[17] ^= (1 << 3) | (1 << 400)
        for accumulators in (192, 256, 384):
            result = product_code.decode(damaged, accumulators)
            self.assertEqual(result.rows, self.rows)
            self.assertEqual(result.corrected_bits, 2)

    def test_square_is_stuck(self):
        damaged = list(self.rows)
        for row in (10, 20):
            damaged[row] ^= (1 << 30) | (1 << 60)
        result = product_code.decode(damaged)
        self.assertEqual(result.corrected_bits, 0)
        self.assertEqual([r for r in range(510) if result.row_fail[r]], [10, 20])
        self.assertEqual([c for c in range(512) if result.column_fail[c]], [30, 60])

    def test_stale_snapshot_would_change_clean_block(self):
        # three errors in each of two columns of different groups point at
        # a fourth row, whose row decode undoes every column flip, so the
        # last snapshot still holds a correctable syndrome
        damaged = list(self.rows)
        for row in (5, 9, 40):
            damaged[row] ^= (1 << 100) | (1 << 450)
        failing = product_code.decode(damaged)
        self.assertTrue(any(failing.row_fail))
        clean = product_code.decode(self.rows)
        stale = product_code.decode(self.rows, first_pass_snapshot=failing.snapshot)
        self.assertEqual(clean.corrected_bits, 0)
        self.assertGreater(stale.corrected_bits, 0)


# ---------------------------------------------------------------------------
# Reed-Solomon
# ---------------------------------------------------------------------------

class ReedSolomonTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(21)
        cls.data = [rng.randrange(2048) for _ in range(reed_solomon.DATA)]
        cls.codeword = encode_under_test(cls.data)

    def test_generator_roots(self):
        for m in range(46):
            self.assertEqual(RS_FIELD.evaluate(GENERATOR_UNDER_TEST, RS_FIELD.alpha(m)), 0)
        self.assertNotEqual(RS_FIELD.evaluate(GENERATOR_UNDER_TEST, RS_FIELD.alpha(46)), 0)
        self.assertEqual(len(GENERATOR_UNDER_TEST), 47)

    def test_encoder_systematic(self):
        self.assertEqual(self.codeword[:reed_solomon.DATA], self.data)
        self.assertEqual(reed_solomon.syndromes(self.codeword), [0] * 46)

    def test_injected_patterns(self):
        # DR-1 cases, checked against the injected pattern
        rng = random.Random(22)
        for erasures, errors in [(24, 2), (30, 1), (2, 22), (46, 0), (0, 23), (10, 18), (45, 0)]:
            for _ in range(3):
                received, erased = inject_symbols(rng, self.codeword, erasures, errors)
                result = reed_solomon.decode(received, erased)
                self.assertFalse(result.fail, (erasures, errors, result.reason))
                self.assertEqual(apply_corrections(received, result.corrections), self.codeword)
                self.assertEqual(result.erasures, erasures)
                self.assertEqual(result.length, erasures + errors)

    def test_usual_length_rule_falls_short(self):
        rng = random.Random(23)
        received, erased = inject_symbols(rng, self.codeword, 24, 2)
        syndromes = reed_solomon.syndromes(received)
        locators = willet.erasure_locators(sorted(erased))
        _, length = reed_solomon.solve_reference(syndromes, locators, erasure_length_rule=False)
        self.assertEqual(length, 24)
        _, length = reed_solomon.solve_reference(syndromes, locators)
        self.assertEqual(length, 26)

    def test_solver_matches_reference(self):
        rng = random.Random(24)
        for _ in range(40):
            erasures = rng.randrange(0, 47)
            errors = rng.randrange(0, 30)
            received, erased = inject_symbols(rng, self.codeword, erasures, errors)
            syndromes = reed_solomon.syndromes(received)
            locators = willet.erasure_locators(sorted(erased))
            solution = reed_solomon.solve(syndromes, locators)
            reference, length = reed_solomon.solve_reference(syndromes, locators)
            reference = reference + [0] * (47 - len(reference))
            top = reed_solomon.degree_of(reference)
            scale = RS_FIELD.divide(solution.locator[top], reference[top])
            self.assertEqual([RS_FIELD.multiply(scale, c) for c in reference], solution.locator)
            self.assertEqual(length, solution.length)
            self.assertEqual(solution.balance, 46 + erasures - 2 * length)

            # high-order evaluator gives the same numerator at every root
            omega = reed_solomon.evaluator(syndromes, solution.locator)
            for position in range(reed_solomon.LENGTH):
                point = RS_FIELD.alpha(-position)
                if RS_FIELD.evaluate(solution.locator, point) == 0:
                    high = RS_FIELD.evaluate(solution.evaluator_high, point)
                    self.assertEqual(RS_FIELD.evaluate(omega, point),
                                     RS_FIELD.multiply(RS_FIELD.power(point, 46), high))

    def test_beyond_reach_fails(self):
        rng = random.Random(25)
        for erasures, errors in [(0, 24), (0, 40), (20, 14), (10, 25)]:
            received, erased = inject_symbols(rng, self.codeword, erasures, errors)
            result = reed_solomon.decode(received, erased)
            self.assertTrue(result.fail, (erasures, errors))
            self.assertEqual(result.corrections, [])

    def test_errors_only_above_46_marks(self):
        rng = random.Random(26)
        received, _ = inject_symbols(rng, self.codeword, 0, 20)
        marks = rng.sample(range(reed_solomon.LENGTH), 47)
        result = reed_solomon.decode(received, marks)
        self.assertTrue(result.errors_only)
        self.assertEqual(result.erasures, 0)
        self.assertFalse(result.fail)
        self.assertEqual(apply_corrections(received, result.corrections), self.codeword)

    def test_root_beyond_1900(self):
        # DR-9: a locator root at degree 1902 must fail, not miscorrect
        errors = {1902: 0x155, 1000: 0x2AA, 17: 0x7FF, 1900: 0x001}
        received = reed_solomon.add_outside_pattern(self.codeword, errors)
        result = reed_solomon.decode(received)
        self.assertTrue(result.fail)
        self.assertEqual(result.reason, "roots")
        self.assertEqual(result.roots, 3)
        unmasked = reed_solomon.decode(received, last_position=1904)
        self.assertFalse(unmasked.fail)
        self.assertIn((1902, 0x155), unmasked.corrections)


# ---------------------------------------------------------------------------
# Injector
# ---------------------------------------------------------------------------

class InjectorTest(unittest.TestCase):
    def test_first_steps(self):
        self.assertEqual(injector.lfsr_step(1), 0x80200003)
        self.assertEqual(injector.lfsr_step(0x80200003), 0x40100001 ^ 0x80200003)
        self.assertEqual(injector.lfsr_step(2), 1)

    def test_maximal_length(self):
        # transition matrix as 32 column images
        columns = [injector.lfsr_step(1 << bit) for bit in range(32)]

        def apply(matrix, vector):
            result = 0
            for bit in range(32):
                if vector >> bit & 1:
                    result ^= matrix[bit]
            return result

        def power(matrix, exponent):
            result = [1 << bit for bit in range(32)]
            while exponent:
                if exponent & 1:
                    result = [apply(matrix, column) for column in result]
                matrix = [apply(matrix, column) for column in matrix]
                exponent >>= 1
            return result

        identity = [1 << bit for bit in range(32)]
        period = (1 << 32) - 1
        self.assertEqual(power(columns, period), identity)
        for factor in (3, 5, 17, 257, 65537):
            self.assertNotEqual(power(columns, period // factor), identity)

    def test_random_mode(self):
        unit = injector.Injector()
        unit.set_control(1)
        unit.set_rate(0xFFFF)
        unit.load_seed(0)
        self.assertEqual(unit.state, 1)
        word, count = unit.inject(0)
        # state 0x80200003: low half 3 < T, bit 0x20 = 32
        self.assertEqual((word, count), (1 << 32, 1))

    def test_off_and_mode_three(self):
        unit = injector.Injector()
        unit.set_rate(0xFFFF)
        unit.set_control(0)
        self.assertEqual(unit.inject(5), (5, 0))
        self.assertEqual(unit.state, 1)
        unit.set_control(3)
        self.assertEqual(unit.inject(5), (5, 0))
        self.assertEqual(unit.state, 0x80200003)

    def test_burst_runs_across_words(self):
        unit = injector.Injector()
        unit.set_control(2)
        unit.set_rate((63 << 16) | 0xFFFF)
        words = [unit.inject(0) for _ in range(3)]
        # burst of 64 from bit 32 of word 0, then new burst in word 2
        self.assertEqual(words[0], (0xFFFFFFFF00000000, 32))
        self.assertEqual(words[1], (0x00000000FFFFFFFF, 32))
        start = (unit.state >> 16) & 63
        self.assertEqual(words[2][1], 64 - start)

    def test_burst_ended_by_mode_change(self):
        unit = injector.Injector()
        unit.set_control(2)
        unit.set_rate((63 << 16) | 0xFFFF)
        unit.inject(0)
        unit.set_control(0)
        self.assertEqual(unit.inject(0), (0, 0))
        unit.set_control(2)
        unit.set_rate((63 << 16) | 0)
        self.assertEqual(unit.inject(0), (0, 0))


# ---------------------------------------------------------------------------
# Whole block
# ---------------------------------------------------------------------------

class BlockTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        rng = random.Random(31)
        cls.data = willet.random_data(rng)
        cls.rows = willet.encode_block(cls.data)
        cls.words = willet.rows_to_words(cls.rows)

    def stream(self, model, words, start=True):
        for index, word in enumerate(words):
            model.accept(start and index == 0, word)

    def test_layout(self):
        self.assertEqual(willet.CODED_BITS, 250932)
        self.assertEqual(willet.PAD_BITS, 68)
        self.assertEqual(willet.words_to_rows(self.words), self.rows)
        self.assertEqual(self.rows[499] >> 434 & ((1 << 68) - 1), 0)
        bits = willet.info_string(self.rows)
        for codeword in range(12):
            symbols = willet.codeword_symbols(bits, codeword)
            self.assertEqual(symbols[:1855], self.data[codeword])
            self.assertEqual(reed_solomon.syndromes(symbols), [0] * 46)

    def test_clean_block(self):
        model = willet.Willet()
        started = time.time()
        self.stream(model, self.words)
        elapsed = time.time() - started
        self.assertEqual([word for _, _, word in model.output], self.words)
        self.assertFalse(any(flag for _, flag, _ in model.output))
        self.assertEqual([start for start, _, _ in model.output].count(True), 1)
        expected = dict.fromkeys(willet.COUNTER_NAMES, 0)
        expected["BLOCKS"] = 1
        self.assertEqual(model.counters, expected)
        self.assertLess(elapsed, 10.0)

    def test_random_injection_corrected(self):
        model = willet.Willet()
        model.write(willet.ADDRESS_SEED, 0x1234)
        model.write(willet.ADDRESS_RATE, 400)
        model.write(willet.ADDRESS_CONTROL, 1)
        self.stream(model, self.words)
        self.assertEqual([word for _, _, word in model.output], self.words)
        self.assertGreater(model.counters["INJECTED_BITS"], 10)
        self.assertEqual(model.counters["FAILED_CODEWORDS"], 0)

    def test_failed_codeword_flags(self):
        rng = random.Random(32)
        data = [list(symbols) for symbols in self.data]
        codewords = [reed_solomon.encode(symbols) for symbols in data]
        for index in rng.sample(range(1901), 30):
            codewords[4][index] ^= rng.randrange(1, 2048)
        rows = product_code.encode(willet.information_rows(codewords))
        model = willet.Willet()
        self.stream(model, willet.rows_to_words(rows))
        self.assertEqual(model.counters["FAILED_CODEWORDS"], 1)
        self.assertEqual([word for _, _, word in model.output], willet.rows_to_words(rows))
        flagged = [index for index, (_, flag, _) in enumerate(model.output) if flag]
        first = 4 * willet.CODEWORD_BITS
        last = 5 * willet.CODEWORD_BITS - 1
        row, column = willet.bit_location(first)
        self.assertEqual(flagged[0], 8 * row + column // 64)
        row, column = willet.bit_location(last)
        self.assertEqual(flagged[-1], 8 * row + column // 64)

    def test_erasures_corrected(self):
        damaged = list(self.rows)
        for row, columns in [(30, (100, 150)), (31, (150, 200)), (32, (100, 200))]:
            for column in columns:
                damaged[row] ^= 1 << column
        model = willet.Willet()
        self.stream(model, willet.rows_to_words(damaged))
        self.assertEqual([word for _, _, word in model.output], self.words)
        self.assertEqual(model.counters["ERASURES"], 9)
        self.assertEqual(model.counters["CORRECTED_SYMBOLS"], 6)

    def test_framing(self):
        model = willet.Willet()
        model.accept(False, 1)
        self.assertEqual(model.status, willet.STATUS_START_MISSING)
        self.stream(model, self.words[:100])
        self.stream(model, self.words)
        self.assertEqual(model.status, 3)
        self.assertEqual(model.counters["BLOCKS"], 1)
        self.assertEqual(len(model.output), 4080)
        model.write(willet.ADDRESS_STATUS, 1)
        self.assertEqual(model.read(willet.ADDRESS_STATUS), 2)

    def test_registers(self):
        model = willet.Willet()
        self.assertEqual(model.read(0x00), 0x57464543)
        self.assertEqual(model.read(0x02), 1)
        model.write(0x02, 0)
        self.assertEqual(model.read(0x02), 0)
        self.assertEqual(model.injector.state, 1)
        model.write(0x01, 0xFFFFFFFF)
        self.assertEqual(model.read(0x01), 3)
        model.write(0x03, 0xFFFFFFFF)
        self.assertEqual(model.read(0x03), 0x3FFFFF)
        model.write(0x3F, 5)
        self.assertEqual(model.read(0x3F), 0)
        model.counters["BLOCKS"] = 7
        model.write(0x0D, 0)
        self.assertEqual(model.read(0x0D), 0)
        model.counters["ERASURES"] = 0xFFFFFFFF
        model.add("ERASURES", 5)
        self.assertEqual(model.read(0x0A), 0xFFFFFFFF)


if __name__ == "__main__":
    unittest.main()

# ---------------------------------------------------------------------------
# willet.py : block decoder, framing, registers and counters
# ---------------------------------------------------------------------------

import product_code
import reed_solomon
from galois import RS_FIELD
from injector import Injector

WORD_BITS = 64
WORD_MASK = (1 << WORD_BITS) - 1
WORDS_PER_ROW = product_code.COLUMNS // WORD_BITS
WORDS_PER_BLOCK = product_code.ROWS * WORDS_PER_ROW
CODEWORDS = 12
CODEWORD_BITS = reed_solomon.LENGTH * reed_solomon.SYMBOL_BITS
CODED_BITS = CODEWORDS * CODEWORD_BITS
INFO_BITS = product_code.INFO_ROWS * product_code.INFO_COLUMNS
PAD_BITS = INFO_BITS - CODED_BITS
COUNTER_MAX = 0xFFFFFFFF

# register map
ID_VALUE = 0x57464543
ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x01
ADDRESS_SEED = 0x02
ADDRESS_RATE = 0x03
ADDRESS_STATUS = 0x04
COUNTER_NAMES = [
    "CORRECTED_BITS",
    "CORRECTED_SYMBOLS",
    "ERASURES",
    "FAILED_CODEWORDS",
    "ERRORS_ONLY_CODEWORDS",
    "BLOCKS",
    "INJECTED_BITS",
]
COUNTER_ADDRESS = {name: 0x08 + index for index, name in enumerate(COUNTER_NAMES)}
STATUS_START_MISSING = 1
STATUS_START_EARLY = 2


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

def rows_to_words(rows):
    words = []
    for row in rows:
        for word in range(WORDS_PER_ROW):
            words.append(row >> (WORD_BITS * word) & WORD_MASK)
    return words


def words_to_rows(words):
    rows = []
    for first in range(0, WORDS_PER_BLOCK, WORDS_PER_ROW):
        row = 0
        for word in range(WORDS_PER_ROW):
            row |= words[first + word] << (WORD_BITS * word)
        rows.append(row)
    return rows


def info_string(rows):
    """Information bits n = 502 r + c as a string of '0' and '1'."""
    width = product_code.INFO_COLUMNS
    parts = []
    for row in rows[:product_code.INFO_ROWS]:
        parts.append(format(row & ((1 << width) - 1), "0%db" % width)[::-1])
    return "".join(parts)


def replace_info(rows, bits):
    width = product_code.INFO_COLUMNS
    high = ((1 << product_code.COLUMNS) - 1) ^ ((1 << width) - 1)
    result = list(rows)
    for row_index in range(product_code.INFO_ROWS):
        text = bits[width * row_index:width * (row_index + 1)]
        result[row_index] = (rows[row_index] & high) | int(text[::-1], 2)
    return result


def codeword_symbols(bits, codeword):
    base = codeword * CODEWORD_BITS
    size = reed_solomon.SYMBOL_BITS
    return [int(bits[base + size * i:base + size * (i + 1)], 2) for i in range(reed_solomon.LENGTH)]


def symbols_to_bits(symbols):
    return "".join(format(symbol, "011b") for symbol in symbols)


def information_rows(codewords):
    """Rows 0..499 of information bits from twelve codewords of symbols."""
    bits = "".join(symbols_to_bits(symbols) for symbols in codewords) + "0" * PAD_BITS
    return replace_info([0] * product_code.INFO_ROWS, bits)


def encode_block(data):
    """data: twelve lists of 1855 symbols. Returns the 510 coded rows."""
    codewords = [reed_solomon.encode(symbols) for symbols in data]
    return product_code.encode(information_rows(codewords))


def random_data(rng):
    return [[rng.randrange(1 << reed_solomon.SYMBOL_BITS) for _ in range(reed_solomon.DATA)]
            for _ in range(CODEWORDS)]


def bit_location(n):
    return divmod(n, product_code.INFO_COLUMNS)


# ---------------------------------------------------------------------------
# Block decoder
# ---------------------------------------------------------------------------

class CodewordReport:
    def __init__(self, codeword, marks, result):
        self.codeword = codeword
        self.marks = marks                    # marked symbol indices, stream order
        self.result = result                  # reed_solomon.DecodeResult


class BlockResult:
    def __init__(self, rows, flags, inner, codewords):
        self.rows = rows
        self.flags = flags                    # out_uncorrectable per word
        self.inner = inner                    # product_code.ProductResult
        self.codewords = codewords            # CodewordReport per codeword

    def words(self):
        return rows_to_words(self.rows)

    def counts(self):
        counts = dict.fromkeys(COUNTER_NAMES, 0)
        counts["CORRECTED_BITS"] = self.inner.corrected_bits
        for report in self.codewords:
            result = report.result
            counts["ERASURES"] += result.erasures
            counts["ERRORS_ONLY_CODEWORDS"] += int(result.errors_only)
            counts["FAILED_CODEWORDS"] += int(result.fail)
            counts["CORRECTED_SYMBOLS"] += len(result.corrections)
        counts["BLOCKS"] = 1
        return counts


def erasure_marks(row_fail, column_fail):
    marks = [set() for _ in range(CODEWORDS)]
    columns = [c for c in range(product_code.INFO_COLUMNS) if column_fail[c]]
    for row in range(product_code.INFO_ROWS):
        if not row_fail[row]:
            continue
        for column in columns:
            n = product_code.INFO_COLUMNS * row + column
            if n < CODED_BITS:
                codeword, offset = divmod(n, CODEWORD_BITS)
                marks[codeword].add(offset // reed_solomon.SYMBOL_BITS)
    return [sorted(codeword_marks) for codeword_marks in marks]


def word_flags(failed):
    flags = []
    for row in range(product_code.ROWS):
        for word in range(WORDS_PER_ROW):
            first_column = WORD_BITS * word
            last_column = min(first_column + WORD_BITS - 1, product_code.INFO_COLUMNS - 1)
            flag = False
            if row < product_code.INFO_ROWS and first_column <= last_column:
                first = product_code.INFO_COLUMNS * row + first_column
                last = min(product_code.INFO_COLUMNS * row + last_column, CODED_BITS - 1)
                if first <= last:
                    for codeword in range(first // CODEWORD_BITS, last // CODEWORD_BITS + 1):
                        flag |= failed[codeword]
            flags.append(flag)
    return flags


def decode_block(rows, column_accumulators=192, first_pass_snapshot=None,
                 last_position=reed_solomon.LENGTH - 1):
    inner = product_code.decode(rows, column_accumulators, first_pass_snapshot)
    bits = info_string(inner.rows)
    marks = erasure_marks(inner.row_fail, inner.column_fail)

    reports = []
    corrected = list(bits)
    for codeword in range(CODEWORDS):
        symbols = codeword_symbols(bits, codeword)
        result = reed_solomon.decode(symbols, marks[codeword], last_position)
        reports.append(CodewordReport(codeword, marks[codeword], result))
        for degree, value in result.corrections:
            index = reed_solomon.LENGTH - 1 - degree
            first = codeword * CODEWORD_BITS + reed_solomon.SYMBOL_BITS * index
            fixed = format(symbols[index] ^ value, "011b")
            corrected[first:first + reed_solomon.SYMBOL_BITS] = fixed

    output_rows = replace_info(inner.rows, "".join(corrected))
    flags = word_flags([report.result.fail for report in reports])
    return BlockResult(output_rows, flags, inner, reports)


def erasure_locators(marks):
    return [RS_FIELD.alpha(reed_solomon.LENGTH - 1 - i) for i in marks]


# ---------------------------------------------------------------------------
# Whole block: framing, injector, registers
# ---------------------------------------------------------------------------

class Willet:
    def __init__(self, column_accumulators=192):
        self.column_accumulators = column_accumulators
        self.reset()

    def reset(self):
        self.injector = Injector()
        self.control = 0
        self.seed = 1
        self.rate = 0
        self.status = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.waiting = True
        self.block_words = []
        self.output = []                      # (start, uncorrectable, word)
        self.results = []
        self.previous_snapshot = None

    # registers
    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == ADDRESS_CONTROL:
            self.control = value & 3
            self.injector.set_control(self.control)
        elif address == ADDRESS_SEED:
            self.seed = value
            self.injector.load_seed(value)
        elif address == ADDRESS_RATE:
            self.rate = value & 0x3FFFFF
            self.injector.set_rate(self.rate)
        elif address == ADDRESS_STATUS:
            self.status &= ~value & 3
        else:
            for name, counter_address in COUNTER_ADDRESS.items():
                if address == counter_address:
                    self.counters[name] = 0

    def read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_CONTROL:
            return self.control
        if address == ADDRESS_SEED:
            return self.seed
        if address == ADDRESS_RATE:
            return self.rate
        if address == ADDRESS_STATUS:
            return self.status
        for name, counter_address in COUNTER_ADDRESS.items():
            if address == counter_address:
                return self.counters[name]
        return 0

    def add(self, name, amount):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    # stream
    def accept(self, start, word):
        """One accepted input word with its in_start bit."""
        if self.waiting and not start:
            self.status |= STATUS_START_MISSING
            return
        if start:
            if not self.waiting:
                self.status |= STATUS_START_EARLY
            self.waiting = False
            self.block_words = []

        word, inverted = self.injector.inject(word & WORD_MASK)
        self.add("INJECTED_BITS", inverted)
        self.block_words.append(word)
        if len(self.block_words) == WORDS_PER_BLOCK:
            self.finish_block(words_to_rows(self.block_words))
            self.block_words = []
            self.waiting = True

    def finish_block(self, rows):
        result = decode_block(rows, self.column_accumulators)
        self.results.append(result)
        for name, amount in result.counts().items():
            self.add(name, amount)
        for index, (word, flag) in enumerate(zip(result.words(), result.flags)):
            self.output.append((index == 0, flag, word))

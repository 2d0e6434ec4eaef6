# ---------------------------------------------------------------------------
# product_code.py : extended Hamming product code, encoder and decoder
# ---------------------------------------------------------------------------

from galois import HAMMING_FIELD

ROWS = 510
COLUMNS = 512
INFO_ROWS = 500
INFO_COLUMNS = 502
OVERALL = 1 << 9
ROW_MASK = (1 << COLUMNS) - 1


def row_check(column):
    if column == COLUMNS - 1:
        return OVERALL
    return OVERALL | HAMMING_FIELD.alpha(COLUMNS - 2 - column)


def column_check(row):
    if row == ROWS - 1:
        return OVERALL
    return OVERALL | HAMMING_FIELD.alpha(ROWS - 2 - row)


ROW_CHECKS = [row_check(column) for column in range(COLUMNS)]
COLUMN_CHECKS = [column_check(row) for row in range(ROWS)]
ROW_POSITION = {check: column for column, check in enumerate(ROW_CHECKS)}
COLUMN_POSITION = {check: row for row, check in enumerate(COLUMN_CHECKS)}

# syndrome of one byte of a row, by byte index and value
ROW_BYTE_SYNDROME = []
for byte_index in range(COLUMNS // 8):
    table = [0] * 256
    for value in range(1, 256):
        low = value & -value
        bit = low.bit_length() - 1
        table[value] = table[value ^ low] ^ ROW_CHECKS[8 * byte_index + bit]
    ROW_BYTE_SYNDROME.append(table)


def row_syndrome(row):
    syndrome = 0
    for table, value in zip(ROW_BYTE_SYNDROME, row.to_bytes(COLUMNS // 8, "little")):
        syndrome ^= table[value]
    return syndrome


def column_syndromes(rows):
    slices = [0] * 10
    for row_index, row in enumerate(rows):
        check = COLUMN_CHECKS[row_index]
        for bit in range(10):
            if check >> bit & 1:
                slices[bit] ^= row
    return slices


def slice_value(slices, column):
    value = 0
    for bit in range(10):
        value |= (slices[bit] >> column & 1) << bit
    return value


# ---------------------------------------------------------------------------
# Encoder
# ---------------------------------------------------------------------------

def encode(info_rows):
    """Rows 0..499 hold the information in columns 0..501."""
    rows = []
    for info in info_rows[:INFO_ROWS]:
        info &= (1 << INFO_COLUMNS) - 1
        syndrome = row_syndrome(info) & (OVERALL - 1)
        row = info
        for bit in range(9):
            if syndrome >> bit & 1:
                row |= 1 << (COLUMNS - 2 - bit)
        if bin(row).count("1") & 1:
            row |= 1 << (COLUMNS - 1)
        rows.append(row)

    slices = column_syndromes(rows)
    parity_rows = [0] * 10
    for bit in range(9):
        parity_rows[ROWS - 2 - bit - INFO_ROWS] = slices[bit]
    rows.extend(parity_rows)

    overall = 0
    for row in rows[:ROWS - 1]:
        overall ^= row
    rows[ROWS - 1] = overall
    return rows


# ---------------------------------------------------------------------------
# Decoder
# ---------------------------------------------------------------------------

def column_groups(column_accumulators):
    groups = []
    for first in range(0, COLUMNS, column_accumulators):
        last = min(first + column_accumulators, COLUMNS)
        groups.append(((1 << last) - 1) ^ ((1 << first) - 1))
    return groups


def column_failures(snapshot, group_mask):
    """Columns of a group whose stored syndrome is not a single error."""
    nonzero = 0
    for bit in range(10):
        nonzero |= snapshot[bit]
    correctable = 0
    for check in COLUMN_CHECKS:
        match = group_mask
        for bit in range(10):
            if check >> bit & 1:
                match &= snapshot[bit]
            else:
                match &= ~snapshot[bit]
        correctable |= match
    return nonzero & group_mask & ~correctable


class ProductResult:
    def __init__(self, rows, row_fail, column_fail, corrected_bits, snapshot):
        self.rows = rows
        self.row_fail = row_fail
        self.column_fail = column_fail
        self.corrected_bits = corrected_bits
        self.snapshot = snapshot


def decode(rows, column_accumulators=192, first_pass_snapshot=None):
    """Run 3G accumulating passes and the closing pass on one block.

    first_pass_snapshot, when given, is applied in the first pass as if it
    were the previous pass's snapshot. The design never does that, and the
    option serves only to show what a stale snapshot would change.
    """
    rows = list(rows)
    groups = column_groups(column_accumulators)
    group_count = len(groups)
    accumulating_passes = 3 * group_count
    corrected_bits = 0
    row_fail = [False] * ROWS
    column_fail_mask = 0

    snapshot = None
    snapshot_mask = 0
    if first_pass_snapshot is not None:
        snapshot, snapshot_mask = first_pass_snapshot

    for pass_index in range(accumulating_passes + 1):
        closing = pass_index == accumulating_passes
        accumulate_mask = 0 if closing else groups[pass_index % group_count]
        accumulators = [0] * 10

        for row_index in range(ROWS):
            row = rows[row_index]

            # column decode from the previous pass
            if snapshot is not None:
                check = COLUMN_CHECKS[row_index]
                match = snapshot_mask
                for bit in range(10):
                    if check >> bit & 1:
                        match &= snapshot[bit]
                    else:
                        match &= ~snapshot[bit]
                if match:
                    row ^= match
                    corrected_bits += bin(match).count("1")

            # row decode; the closing pass only records what is left
            syndrome = row_syndrome(row)
            if syndrome:
                if closing:
                    row_fail[row_index] = True
                elif syndrome & OVERALL:
                    row ^= 1 << ROW_POSITION[syndrome]
                    corrected_bits += 1

            # accumulate the current group
            if accumulate_mask:
                check = COLUMN_CHECKS[row_index]
                masked = row & accumulate_mask
                for bit in range(10):
                    if check >> bit & 1:
                        accumulators[bit] ^= masked

            rows[row_index] = row

        # last decode of each group decides its columns
        if snapshot is not None and pass_index >= accumulating_passes - group_count + 1:
            column_fail_mask |= column_failures(snapshot, snapshot_mask)

        if closing:
            break
        snapshot = accumulators
        snapshot_mask = accumulate_mask

    column_fail = [bool(column_fail_mask >> column & 1) for column in range(COLUMNS)]
    return ProductResult(rows, row_fail, column_fail, corrected_bits, (snapshot, snapshot_mask))

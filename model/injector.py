# ---------------------------------------------------------------------------
# injector.py : LFSR error injector on input words
# ---------------------------------------------------------------------------

TAPS = 0x80200003
WORD_BITS = 64
MODE_OFF = 0
MODE_RANDOM = 1
MODE_BURST = 2


def lfsr_step(state):
    if state & 1:
        return (state >> 1) ^ TAPS
    return state >> 1


class Injector:
    def __init__(self):
        self.state = 1
        self.mode = MODE_OFF
        self.threshold = 0
        self.burst_length = 1
        self.burst_remaining = 0

    def load_seed(self, seed):
        self.state = (seed & 0xFFFFFFFF) or 1

    def set_control(self, control):
        self.mode = control & 3

    def set_rate(self, rate):
        self.threshold = rate & 0xFFFF
        self.burst_length = ((rate >> 16) & 0x3F) + 1

    def inject(self, word):
        """Return (word after injection, bits inverted) for one block word."""
        if self.mode != MODE_BURST:
            self.burst_remaining = 0
        if self.mode == MODE_OFF:
            return word, 0

        self.state = lfsr_step(self.state)
        event = (self.state & 0xFFFF) < self.threshold
        bit = (self.state >> 16) & 0x3F

        if self.mode == MODE_RANDOM:
            if event:
                return word ^ (1 << bit), 1
            return word, 0

        if self.mode == MODE_BURST:
            first = 0
            if self.burst_remaining == 0:
                if not event:
                    return word, 0
                self.burst_remaining = self.burst_length
                first = bit
            count = min(WORD_BITS - first, self.burst_remaining)
            self.burst_remaining -= count
            return word ^ (((1 << count) - 1) << first), count

        return word, 0

# ============================================================================
# nlpc_model.py        Word-level reference model of the precompensator
# ============================================================================

"""Bit-exact reference model of Scilly-NLPC at the level of framer words.

The model follows the words in order. It holds the coefficient store, the
armed set and the active set, and takes a marker only while a set is armed,
as the load, arm and swap rules of the specification state. It does not
model cycles, the clock crossing or the resets' lags.
"""

# ----------------------------------------------------------------------------
# Sizes and tables
# ----------------------------------------------------------------------------

NUM_LANES = 16
IN_SYMBOLS = 32
HALF_WINDOW = 8
RESULT_BITS = 10
OUT_BITS = 4 * RESULT_BITS
NUM_PAIRS = 17
MAX_PAIRS = 28
SCALE_BITS = 4
LATENCY = 9
NUM_SETS = 128

RESULT_MAX = (1 << (RESULT_BITS - 1)) - 1
RESULT_MIN = -(1 << (RESULT_BITS - 1))

# Gray code of a level
LEVEL = {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3}
CODE = {level: code for code, level in LEVEL.items()}

# Ranked pair table (m, n)
PAIRS = [
    (1, 1), (-1, -1), (1, -1), (2, 1), (-2, -1), (3, 2), (-3, -2),
    (4, 2), (-4, -2), (4, 3), (-4, -3), (4, 4), (-4, -4), (2, -1),
    (-2, 1), (2, 2), (-2, -2), (3, 1), (-3, -1), (3, -1), (-3, 1),
    (3, 3), (-3, -3), (5, 1), (-5, -1), (5, 3), (-5, -3), (6, 2),
]

# Coefficient code: sign and magnitude
COEF_VALUE = {0b000: 0, 0b001: 1, 0b010: 2, 0b011: 4,
              0b100: 0, 0b101: -1, 0b110: -2, 0b111: -4}
COEF_CODE = {1: 0b001, 2: 0b010, 4: 0b011, 0: 0b000,
             -1: 0b101, -2: 0b110, -4: 0b111}

# Register map
ADDR_LOAD = 0x1000
ADDR_STATUS = 0x1004
ADDR_FLAGS = 0x1008
ADDR_DROP_COUNT = 0x100C
ADDR_CONFIG = 0x1010


# ----------------------------------------------------------------------------
# Symbols and complex arithmetic on integer pairs
# ----------------------------------------------------------------------------

def decode_symbol(byte):
    """Return ((xI, xQ), (yI, yQ)) levels of one 8-bit input symbol."""
    return ((LEVEL[byte & 3], LEVEL[(byte >> 2) & 3]),
            (LEVEL[(byte >> 4) & 3], LEVEL[(byte >> 6) & 3]))


def encode_symbol(x, y):
    """Return the 8-bit symbol of levels x = (I, Q) and y = (I, Q)."""
    return (CODE[x[0]] | (CODE[x[1]] << 2)
            | (CODE[y[0]] << 4) | (CODE[y[1]] << 6))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cconj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


# ----------------------------------------------------------------------------
# Coefficient sets
# ----------------------------------------------------------------------------

class CoefSet:
    """One 256-bit set vector V, decoded for the first num_pairs pairs."""

    def __init__(self, vector=0, num_pairs=NUM_PAIRS):
        self.vector = vector & ((1 << 256) - 1)
        self.num_pairs = num_pairs
        self.scale = self.vector & 0xF
        self.coefs = []
        for p in range(num_pairs):
            cr = COEF_VALUE[(self.vector >> (6 * p + 4)) & 7]
            ci = COEF_VALUE[(self.vector >> (6 * p + 7)) & 7]
            self.coefs.append((cr, ci))

    @staticmethod
    def build(scale, coefs, reserved=0, num_pairs=NUM_PAIRS):
        """Set vector from a scale, (cr, ci) values and reserved bits."""
        used = SCALE_BITS + 6 * num_pairs
        vector = scale & 0xF
        for p, (cr, ci) in enumerate(coefs[:num_pairs]):
            vector |= COEF_CODE[cr] << (6 * p + 4)
            vector |= COEF_CODE[ci] << (6 * p + 7)
        vector |= (reserved << used) & ((1 << 256) - 1)
        return CoefSet(vector, num_pairs)

    def words(self):
        """The eight 32-bit words at 0x20*s to 0x20*s+0x1C."""
        return [(self.vector >> (32 * i)) & 0xFFFFFFFF for i in range(8)]


ZERO_SET = CoefSet(0)


# ----------------------------------------------------------------------------
# Datapath
# ----------------------------------------------------------------------------

def round_shift(total, scale):
    """Shift right by scale, rounded to nearest with ties toward plus infinity."""
    half = (1 << (scale - 1)) if scale > 0 else 0
    return (total + half) >> scale


def saturate(value):
    return max(RESULT_MIN, min(RESULT_MAX, value))


def window(word, lane):
    """Symbols at offsets -8..+8 of a lane, as decoded levels."""
    return [decode_symbol((word >> (8 * (lane + HALF_WINDOW + d))) & 0xFF)
            for d in range(-HALF_WINDOW, HALF_WINDOW + 1)]


def lane_sums(symbols, coef_set):
    """Exact sums (Re Σx, Im Σx, Re Σy, Im Σy) of one lane's window."""
    def at(d):
        return symbols[d + HALF_WINDOW]

    sum_x = (0, 0)
    sum_y = (0, 0)
    for p in range(coef_set.num_pairs):
        m, n = PAIRS[p]
        xm, ym = at(m)
        xn, yn = at(n)
        xmn, ymn = at(m + n)
        shared = cadd(cmul(xm, cconj(xmn)), cmul(ym, cconj(ymn)))
        coef = coef_set.coefs[p]
        sum_x = cadd(sum_x, cmul(coef, cmul(xn, shared)))
        sum_y = cadd(sum_y, cmul(coef, cmul(yn, shared)))
    return (sum_x[0], sum_x[1], sum_y[0], sum_y[1])


def lane_result(symbols, coef_set):
    """The four saturated result components of one lane."""
    own_x, own_y = symbols[HALF_WINDOW]
    levels = (own_x[0], own_x[1], own_y[0], own_y[1])
    sums = lane_sums(symbols, coef_set)
    return [saturate(64 * level - round_shift(total, coef_set.scale))
            for level, total in zip(levels, sums)]


def pack_result(components):
    value = 0
    for i, component in enumerate(components):
        value |= (component & ((1 << RESULT_BITS) - 1)) << (RESULT_BITS * i)
    return value


def process_word(word, coef_set):
    """640-bit out_data of one 256-bit in_data word."""
    out = 0
    for lane in range(NUM_LANES):
        out |= pack_result(lane_result(window(word, lane), coef_set)) << (OUT_BITS * lane)
    return out


def unpack_output(out):
    """Signed components [lane][xI, xQ, yI, yQ] of a 640-bit word."""
    lanes = []
    for lane in range(NUM_LANES):
        symbol = []
        for i in range(4):
            raw = (out >> (OUT_BITS * lane + RESULT_BITS * i)) & ((1 << RESULT_BITS) - 1)
            symbol.append(raw - (1 << RESULT_BITS) if raw >> (RESULT_BITS - 1) else raw)
        lanes.append(symbol)
    return lanes


# ----------------------------------------------------------------------------
# Store, loader and swap at word level
# ----------------------------------------------------------------------------

class Precompensator:
    """Coefficient store, armed and active sets, and the word stream."""

    def __init__(self, num_pairs=NUM_PAIRS):
        self.num_pairs = num_pairs
        self.store = [None] * (2 * NUM_SETS * 4)
        self.reset()

    def reset(self):
        """Core reset: the store keeps its contents."""
        self.active = CoefSet(0, self.num_pairs)
        self.active_set = 0
        self.active_loaded = False
        self.armed = False
        self.armed_set = 0
        self.shadow = None
        self.load_register = 0
        self.marker_dropped = False
        self.load_refused = False
        self.drop_count = 0

    # Bus side

    def write_word(self, address, data):
        if address < ADDR_LOAD:
            self.store[address >> 2] = data & 0xFFFFFFFF
        elif address == ADDR_LOAD:
            self.request_load(data & 0x7F)
        elif address == ADDR_FLAGS:
            self.marker_dropped &= not data & 1
            self.load_refused &= not data & 2
        elif address == ADDR_DROP_COUNT:
            self.drop_count = 0

    def read_word(self, address):
        if address < ADDR_LOAD:
            return self.store[address >> 2]
        if address == ADDR_LOAD:
            return self.load_register
        if address == ADDR_STATUS:
            return ((self.armed << 1) | (self.armed_set << 8)
                    | (self.active_set << 16) | (self.active_loaded << 23))
        if address == ADDR_FLAGS:
            return self.marker_dropped | (self.load_refused << 1)
        if address == ADDR_DROP_COUNT:
            return self.drop_count
        if address == ADDR_CONFIG:
            return self.num_pairs | (LATENCY << 8)
        return 0

    def write_set(self, index, coef_set):
        for i, data in enumerate(coef_set.words()):
            self.write_word(0x20 * index + 4 * i, data)

    def set_vector(self, index):
        vector = 0
        for i in range(8):
            data = self.store[8 * index + i]
            if data is None:
                raise ValueError("set %d read before it was written" % index)
            vector |= data << (32 * i)
        return vector

    def request_load(self, index, swap_in_flight=False):
        """A LOAD write that completes before the next word; returns True if taken."""
        if swap_in_flight:
            self.load_refused = True
            return False
        self.load_register = index
        self.armed_set = index
        self.shadow = CoefSet(self.set_vector(index), self.num_pairs)
        self.armed = True
        return True

    # Framer side

    def word(self, data, swap=False):
        """Process one valid framer word; returns (out_data, swap accepted)."""
        accepted = False
        if swap:
            if self.armed:
                accepted = True
                self.armed = False
                self.active = self.shadow
                self.active_set = self.armed_set
                self.active_loaded = True
            else:
                self.marker_dropped = True
                self.drop_count = min(self.drop_count + 1, 0xFFFF)
        return process_word(data, self.active), accepted

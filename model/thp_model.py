"""Bit-exact reference model of the THP engine.

Every function on the data path works on Python integers. A complex value is
a pair (re, im).
"""

LATENCY = 36
LANE_LATENCY = 30
# complex multiply-accumulators per lane, as in thp_pkg
LANE_MACS = 3
LANE_INTERVAL = 11 if LANE_MACS == 3 else 9
TONES = 800 if LANE_MACS == 3 else 960
CYCLES_PER_SYMBOL = 2208
BITLOAD_WORDS = 1024
ID_VALUE = 0x54485031

ELEMENT_BITS = 12
STATE_BITS = 16
SET_BITS = 384
WORD_MASK = (1 << 64) - 1

L_FIELDS = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))
U_FIELDS = (("ua", 2), ("ua", 3), ("ub", 1), ("ub", 2), ("ub", 3),
            ("uc", 0), ("uc", 1), ("uc", 2), ("uc", 3))
U_ROWS = {"ua": (2, 3), "ub": (1, 2, 3), "uc": (0, 1, 2, 3)}


# scalar arithmetic

def rnd10(a):
    return (a + 512) >> 10


def sat(a, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if a > high:
        return high
    if a < low:
        return low
    return a


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def mod_s(a, s):
    if s == 0:
        return 0
    s = min(s, 9)
    return to_signed(a, s + 1)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


# complex fields

def pack_complex(value, bits=ELEMENT_BITS):
    re, im = value
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if not (low <= re <= high and low <= im <= high):
        raise ValueError("complex value %r does not fit %d + %d bits" % (value, bits, bits))
    mask = (1 << bits) - 1
    return (re & mask) | ((im & mask) << bits)


def unpack_complex(field, bits=ELEMENT_BITS):
    return (to_signed(field, bits), to_signed(field >> bits, bits))


def _check_fields(words, count, bits):
    if len(words) != count:
        raise ValueError("expected %d words, got %d" % (count, len(words)))
    for word in words:
        if not 0 <= word < (1 << bits):
            raise ValueError("word %r is not a %d-bit value" % (word, bits))


# tone and matrix vectors

def pack_tone(x):
    if len(x) != 4:
        raise ValueError("a tone has four lines")
    value = 0
    for line, sample in enumerate(x):
        value |= pack_complex(sample) << (24 * line)
    return value


def unpack_tone(value):
    if not 0 <= value < (1 << 96):
        raise ValueError("tone word is not a 96-bit value")
    return [unpack_complex(value >> (24 * line)) for line in range(4)]


def pack_matrix(C):
    vector = 0
    for i in range(4):
        for j in range(4):
            vector |= pack_complex(C[i][j]) << (24 * (4 * j + i))
    return [(vector >> (64 * beat)) & WORD_MASK for beat in range(6)]


def unpack_matrix(beats):
    _check_fields(beats, 6, 64)
    vector = 0
    for beat, word in enumerate(beats):
        vector |= word << (64 * beat)
    return [[unpack_complex(vector >> (24 * (4 * j + i))) for j in range(4)]
            for i in range(4)]


# coefficient set

def _row_vector(name, values):
    rows = U_ROWS[name]
    if len(values) == len(rows):
        full = [(0, 0)] * 4
        for row, value in zip(rows, values):
            full[row] = tuple(value)
        return full
    if len(values) == 4:
        for row in range(4):
            if row not in rows and tuple(values[row]) != (0, 0):
                raise ValueError("%s has no element in row %d" % (name, row))
        return [tuple(value) for value in values]
    raise ValueError("%s needs %d elements or a 4-element row vector" % (name, len(rows)))


def pack_set(order, exponents, L, ua, ub, uc):
    """Pack a coefficient set into the 384-bit vector S.

    order: order[k] is the line carried by row k, a permutation of 0 to 3.
    exponents: (e1, e2, e3), or four values with e[0] = 0.
    L: a 4x4 matrix indexed L[k][j] (only j < k is used and the rest must be
    zero), or the six elements L10, L20, L21, L30, L31, L32.
    ua, ub, uc: the elements in their rows (2, 3 and 4 values), or 4-element
    vectors indexed by row with zeros outside those rows.
    """
    if sorted(order) != [0, 1, 2, 3]:
        raise ValueError("order %r is not a permutation of the lines" % (order,))
    if len(exponents) == 4:
        if exponents[0] != 0:
            raise ValueError("row 0 has no exponent")
        exponents = exponents[1:]
    if len(exponents) != 3 or any(not 0 <= e <= 3 for e in exponents):
        raise ValueError("exponents %r are not three values in 0 to 3" % (exponents,))

    if len(L) == 6:
        lower = [tuple(value) for value in L]
    elif len(L) == 4:
        for k in range(4):
            for j in range(k, 4):
                if tuple(L[k][j]) != (0, 0):
                    raise ValueError("L[%d][%d] is not below the diagonal" % (k, j))
        lower = [tuple(L[k][j]) for k, j in L_FIELDS]
    else:
        raise ValueError("L needs six elements or a 4x4 matrix")
    vectors = {"ua": _row_vector("ua", ua), "ub": _row_vector("ub", ub),
               "uc": _row_vector("uc", uc)}

    value = 0
    for k in range(4):
        value |= order[k] << (2 * k)
    for index, e in enumerate(exponents):
        value |= e << (8 + 2 * index)
    for index, element in enumerate(lower):
        value |= pack_complex(element) << (16 + 24 * index)
    for index, (name, row) in enumerate(U_FIELDS):
        value |= pack_complex(vectors[name][row]) << (160 + 24 * index)
    return value


def unpack_set(value):
    """Unpack the 384-bit vector S.

    Returns a dict with order, exponents (four values, e[0] = 0), L (4x4,
    zero on and above the diagonal), ua, ub and uc (4-element row vectors,
    zero outside their rows) and reserved (bits 15:14 and 383:376 of S,
    which are zero in a valid set).
    """
    if not 0 <= value < (1 << SET_BITS):
        raise ValueError("set is not a 384-bit value")
    order = [(value >> (2 * k)) & 3 for k in range(4)]
    exponents = [0] + [(value >> (8 + 2 * index)) & 3 for index in range(3)]
    L = [[(0, 0)] * 4 for _ in range(4)]
    for index, (k, j) in enumerate(L_FIELDS):
        L[k][j] = unpack_complex(value >> (16 + 24 * index))
    vectors = {"ua": [(0, 0)] * 4, "ub": [(0, 0)] * 4, "uc": [(0, 0)] * 4}
    for index, (name, row) in enumerate(U_FIELDS):
        vectors[name][row] = unpack_complex(value >> (160 + 24 * index))
    reserved = ((value >> 14) & 3) | (((value >> 376) & 0xFF) << 2)
    return {"order": order, "exponents": exponents, "L": L,
            "ua": vectors["ua"], "ub": vectors["ub"], "uc": vectors["uc"],
            "reserved": reserved}


def set_words(value):
    if not 0 <= value < (1 << SET_BITS):
        raise ValueError("set is not a 384-bit value")
    return [(value >> (64 * n)) & WORD_MASK for n in range(6)]


def words_to_set(words):
    _check_fields(words, 6, 64)
    value = 0
    for n, word in enumerate(words):
        value |= word << (64 * n)
    return value


def sram_address(set_bit, tone, word):
    return (set_bit << 9) | ((tone // 4) << 1) | word


def sram_contents(value):
    """Words of one tone in lane SRAMs 0 to 2, as ((word 0, word 1), ...)."""
    words = set_words(value)
    return [(words[k], words[k + 3]) for k in range(3)]


# lane data path

def line_fields(bitload16):
    return [(bitload16 >> (4 * line)) & 0xF for line in range(4)]


def feedback(v, fields, L, exponents):
    y = []
    for k in range(4):
        if k == 0:
            target = v[0]
        else:
            acc_re = 0
            acc_im = 0
            for j in range(k):
                product = cmul(L[k][j], y[j])
                acc_re += product[0]
                acc_im += product[1]
            f = (rnd10(acc_re << exponents[k]), rnd10(acc_im << exponents[k]))
            target = (v[k][0] - f[0], v[k][1] - f[1])
        y.append((mod_s(target[0], fields[k]), mod_s(target[1], fields[k])))
    return y


def reflect(z, u):
    """One saturating reflection z - u * p with p = sat(rnd10(u^H z), 16)."""
    dot_re = 0
    dot_im = 0
    for i in range(4):
        product = cmul(conj(u[i]), z[i])
        dot_re += product[0]
        dot_im += product[1]
    p = (sat(rnd10(dot_re), STATE_BITS), sat(rnd10(dot_im), STATE_BITS))
    result = []
    for i in range(4):
        product = cmul(u[i], p)
        result.append((sat(z[i][0] - rnd10(product[0]), STATE_BITS),
                       sat(z[i][1] - rnd10(product[1]), STATE_BITS)))
    return result


def reflections(y, ua, ub, uc):
    z = [tuple(value) for value in y]
    for u in (ua, ub, uc):
        z = reflect(z, u)
    return z


def precode_trace(x, set_int, bitload16):
    """Intermediate values of precode: dict with v, fields, y, z and out."""
    coefficients = unpack_set(set_int)
    order = coefficients["order"]
    lines = line_fields(bitload16)
    v = [tuple(x[order[k]]) for k in range(4)]
    row_fields = [lines[order[k]] for k in range(4)]
    y = feedback(v, row_fields, coefficients["L"], coefficients["exponents"])
    stages = [y]
    for name in ("ua", "ub", "uc"):
        stages.append(reflect(stages[-1], coefficients[name]))
    out = [(sat(re, ELEMENT_BITS), sat(im, ELEMENT_BITS)) for re, im in stages[-1]]
    return {"v": v, "fields": row_fields, "y": y, "za": stages[1],
            "zb": stages[2], "z": stages[3], "out": out}


def precode(x, set_int, bitload16):
    return precode_trace(x, set_int, bitload16)["out"]


# engine state

STATUS_COEF_VALID = 1 << 0
STATUS_UPDATE_BUSY = 1 << 1
STATUS_SWAP_ARMED = 1 << 2
STATUS_COPY_BUSY = 1 << 3
STATUS_FULL_UPDATE_DONE = 1 << 4
STATUS_UPDATE_REFUSED = 1 << 8
STATUS_SWAP_REFUSED = 1 << 9
STATUS_BITLOAD_REFUSED = 1 << 10
STATUS_COEF_SATURATED = 1 << 11
STATUS_ZERO_DIAGONAL = 1 << 12
STATUS_TONE_DROPPED = 1 << 13
STATUS_STICKY = 0x3F00

REG_ID = 0x000
REG_CONTROL = 0x001
REG_STATUS = 0x002
REG_UPDATE_FIRST = 0x003
REG_UPDATE_COUNT = 0x004
REG_SWAP_SYMBOL = 0x005
REG_SYMBOL_COUNT = 0x006
REG_ACTIVE_SET = 0x007
REG_DROP_COUNT = 0x008
REG_UPDATE_CYCLES = 0x009
REG_BITLOAD = 0x400

UNKNOWN = None


class UnknownContent(Exception):
    """A result depends on SRAM contents that are undefined after a core reset."""


def symbol_ahead(symbol, count):
    return 1 <= (symbol - count) % 65536 <= 32767


def _load_retriangulate():
    if __package__:
        from .thp_retri import retriangulate
    else:
        from thp_retri import retriangulate
    return retriangulate


def _retri_status(flags):
    if isinstance(flags, dict):
        status = 0
        if flags.get("coef_saturated"):
            status |= STATUS_COEF_SATURATED
        if flags.get("zero_diagonal"):
            status |= STATUS_ZERO_DIAGONAL
        return status
    return int(flags) & (STATUS_COEF_SATURATED | STATUS_ZERO_DIAGONAL)


class ThpEngine:
    """Transaction-level model of one engine.

    Flags that depend on cycle timing (UPDATE_BUSY, COPY_BUSY and a lane
    write buffer holding a tone) can be passed in as the bench observes
    them. Without them the model uses its own view: an update is busy from
    start_update until its last tone is written by update_tone, and a copy
    is busy from the flip until copy_done. SRAM contents are UNKNOWN after a
    core reset, and a tone that needs them raises UnknownContent.
    """

    def __init__(self, retriangulate=None):
        self._retriangulate = retriangulate
        self.core_reset()

    def core_reset(self):
        """Core reset. Outputs already returned for tones still in flight are lost."""
        self.bitload = [[UNKNOWN, UNKNOWN] for _ in range(BITLOAD_WORDS)]
        self.sets = [[UNKNOWN] * TONES, [UNKNOWN] * TONES]
        self.active_set = 0
        self.symbol_count = 0
        self.coef_valid = False
        self.full_update_done = False
        self.update_busy = False
        self.swap_armed = False
        self.copy_busy = False
        self.update_first = 0
        self.update_count = 0
        self.swap_symbol = 0
        self.drop_count = 0
        self.update_cycles = 0
        self.sticky = 0
        self._update = None
        self._lane_last = [None] * 4
        self._last_cycle = None

    @property
    def shadow_set(self):
        return 1 - self.active_set

    def _copy_busy(self, copy_busy):
        if copy_busy is None:
            return self.copy_busy
        if not copy_busy and self.copy_busy:
            self.copy_done()
        return copy_busy

    # status and registers

    def status(self, update_busy=None, copy_busy=None):
        busy = self.update_busy if update_busy is None else update_busy
        copying = self.copy_busy if copy_busy is None else copy_busy
        value = self.sticky
        if self.coef_valid:
            value |= STATUS_COEF_VALID
        if busy:
            value |= STATUS_UPDATE_BUSY
        if self.swap_armed:
            value |= STATUS_SWAP_ARMED
        if copying:
            value |= STATUS_COPY_BUSY
        if self.full_update_done:
            value |= STATUS_FULL_UPDATE_DONE
        return value

    def read_register(self, address, update_busy=None, copy_busy=None):
        """Expected reg_rdata, or UNKNOWN where it depends on timing or SRAM contents."""
        address &= 0xFFF
        if address >= REG_BITLOAD:
            return self.read_bitload(address - REG_BITLOAD)
        values = {
            REG_ID: ID_VALUE,
            REG_CONTROL: 0,
            REG_STATUS: self.status(update_busy, copy_busy),
            REG_UPDATE_FIRST: self.update_first,
            REG_UPDATE_COUNT: self.update_count,
            REG_SWAP_SYMBOL: self.swap_symbol,
            REG_SYMBOL_COUNT: self.symbol_count,
            REG_ACTIVE_SET: self.active_set,
            REG_DROP_COUNT: self.drop_count,
            REG_UPDATE_CYCLES: self.update_cycles,
        }
        return values.get(address, 0)

    def write_register(self, address, data, update_busy=None, copy_busy=None,
                       write_buffer_busy=False):
        """Apply a register write. Returns False when the write is refused."""
        address &= 0xFFF
        data &= 0xFFFFFFFF
        if address >= REG_BITLOAD:
            return self.write_bitload(address - REG_BITLOAD, data, copy_busy)
        if address == REG_CONTROL and data & 1:
            return self.start_update(update_busy=update_busy, copy_busy=copy_busy)
        if address == REG_STATUS:
            self.sticky &= ~(data & STATUS_STICKY)
        elif address == REG_UPDATE_FIRST:
            self.update_first = data & 0x3FF
        elif address == REG_UPDATE_COUNT:
            self.update_count = data & 0x7FF
        elif address == REG_SWAP_SYMBOL:
            return self.arm_swap(data & 0xFFFF, update_busy, copy_busy, write_buffer_busy)
        elif address == REG_DROP_COUNT:
            self.drop_count = 0
        return True

    # bit-load table

    def write_bitload(self, tone, value16, copy_busy=None):
        if not 0 <= tone < BITLOAD_WORDS:
            raise ValueError("bit-load word %d does not exist" % tone)
        if self._copy_busy(copy_busy) or self.swap_armed:
            self.sticky |= STATUS_BITLOAD_REFUSED
            return False
        self.bitload[tone][self.shadow_set] = value16 & 0xFFFF
        return True

    def read_bitload_masked(self, tone):
        """The word of tone and the mask of its bits that are known.

        While the post-swap copy runs, a shadow half holds either its old
        value or the active one, so only the bits where both agree are known.
        """
        word = self.bitload[tone]
        value = 0
        known = 0
        for half in (0, 1):
            content = word[half]
            mask = 0xFFFF
            if self.copy_busy and half == self.shadow_set:
                other = word[self.active_set]
                if other is UNKNOWN:
                    content = UNKNOWN
                elif content is not UNKNOWN:
                    mask = ~(content ^ other) & 0xFFFF
            if content is not UNKNOWN:
                value |= (content & mask) << (16 * half)
                known |= mask << (16 * half)
        return value, known

    def read_bitload(self, tone):
        value, known = self.read_bitload_masked(tone)
        return value if known == 0xFFFFFFFF else UNKNOWN

    # update

    def start_update(self, first=None, count=None, update_busy=None, copy_busy=None):
        if first is not None:
            self.update_first = first & 0x3FF
        if count is not None:
            self.update_count = count & 0x7FF
        busy = self.update_busy if update_busy is None else update_busy
        refused = (busy or self.swap_armed or self._copy_busy(copy_busy)
                   or not 1 <= self.update_count <= TONES
                   or self.update_first >= TONES)
        if refused:
            self.sticky |= STATUS_UPDATE_REFUSED
            return False
        self._update = {"first": self.update_first, "count": self.update_count, "done": 0}
        self.update_busy = True
        self.update_cycles = UNKNOWN
        return True

    def tones_expected(self):
        """Tones that the running update still expects, in stream order."""
        if self._update is None:
            return []
        first = self._update["first"]
        return [(first + n) % TONES for n in range(self._update["done"], self._update["count"])]

    def update_tone(self, matrix):
        """Take the next tone of the running update (a 4x4 C or its six beats)."""
        if self._update is None:
            raise RuntimeError("no update expects beats")
        if len(matrix) == 6:
            matrix = unpack_matrix(matrix)
        if self._retriangulate is None:
            self._retriangulate = _load_retriangulate()
        set_value, flags = self._retriangulate(matrix)
        tone = (self._update["first"] + self._update["done"]) % TONES
        self.sets[self.shadow_set][tone] = set_value
        self.sticky |= _retri_status(flags)
        self._update["done"] += 1
        if self._update["done"] == self._update["count"]:
            if self._update["count"] == TONES:
                self.full_update_done = True
            self._update = None
            self.update_busy = False
        return tone, set_value

    def update(self, first, count, matrices, update_busy=None, copy_busy=None):
        """Start an update and feed every tone. Returns False when refused."""
        if 1 <= count & 0x7FF <= TONES and len(matrices) != count & 0x7FF:
            raise ValueError("the update takes %d tones, got %d" % (count & 0x7FF, len(matrices)))
        if not self.start_update(first, count, update_busy, copy_busy):
            return False
        for matrix in matrices:
            self.update_tone(matrix)
        return True

    # swap

    def arm_swap(self, symbol, update_busy=None, copy_busy=None, write_buffer_busy=False):
        """A SWAP_SYMBOL write.

        For a write in the cycle of a start of symbol, call start_of_symbol
        (or tone_stream with that tone) first.
        """
        symbol &= 0xFFFF
        busy = self.update_busy if update_busy is None else update_busy
        refused = (busy or self.swap_armed or self._copy_busy(copy_busy)
                   or write_buffer_busy
                   or not (self.coef_valid or self.full_update_done)
                   or not symbol_ahead(symbol, self.symbol_count))
        if refused:
            self.sticky |= STATUS_SWAP_REFUSED
            return False
        self.swap_symbol = symbol
        self.swap_armed = True
        return True

    def start_of_symbol(self):
        """Count a symbol. Returns True when the active set flips at it."""
        self.symbol_count = (self.symbol_count + 1) & 0xFFFF
        if not (self.swap_armed and self.symbol_count == self.swap_symbol):
            return False
        self.swap_armed = False
        self.active_set = self.shadow_set
        if self.full_update_done:
            self.coef_valid = True
        self.copy_busy = True
        return True

    def copy_done(self):
        """End the post-swap copy: the shadow set and halves equal the active ones."""
        if not self.copy_busy:
            return
        active = self.active_set
        shadow = self.shadow_set
        self.sets[shadow] = list(self.sets[active])
        for word in self.bitload:
            word[shadow] = word[active]
        self.copy_busy = False

    # tones

    def tone(self, index, x, set_bit=None, coef_valid=None):
        """Expected output of one tone that enters with the given set bit."""
        if not 0 <= index < TONES:
            raise ValueError("tone %d is out of range" % index)
        valid = self.coef_valid if coef_valid is None else coef_valid
        if not valid:
            return [(0, 0)] * 4
        set_bit = self.active_set if set_bit is None else set_bit
        set_value = self.sets[set_bit][index]
        bitload16 = self.bitload[index][set_bit]
        if set_value is UNKNOWN or bitload16 is UNKNOWN:
            raise UnknownContent("tone %d uses set %d, which is not loaded" % (index, set_bit))
        return precode(x, set_value, bitload16)

    def tone_stream(self, tones, unknown="raise"):
        """Expected output of (cycle, index, sos, x) inputs.

        Returns (cycle + LATENCY, index, sos, y) for every tone that is not
        dropped. With unknown="marker" a tone that needs undefined SRAM
        contents gets y = UNKNOWN instead of raising.
        """
        outputs = []
        for cycle, index, sos, x in tones:
            if self._last_cycle is not None and cycle <= self._last_cycle:
                raise ValueError("tones must be presented in distinct, rising cycles")
            if not 0 <= index < BITLOAD_WORDS:
                raise ValueError("tone index %d does not fit 10 bits" % index)
            self._last_cycle = cycle

            lane = index % 4
            last = self._lane_last[lane]
            dropped = index >= TONES or (last is not None and cycle - last < LANE_INTERVAL)
            # a dropped tone still starts its symbol
            if sos:
                self.start_of_symbol()
            if dropped:
                self.drop_count = min(self.drop_count + 1, 0xFFFF)
                self.sticky |= STATUS_TONE_DROPPED
                continue
            self._lane_last[lane] = cycle

            try:
                y = self.tone(index, x)
            except UnknownContent:
                if unknown != "marker":
                    raise
                y = UNKNOWN
            outputs.append((cycle + LATENCY, index, sos, y))
        return outputs

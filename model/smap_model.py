import math

# SIZES
RU_ENTRIES = 74
RU_MAP_RESET = 0xFAC
STREAMS = 4
SETS = 2
ROWS = 4
GROUPS = 128
STBC_MAX_TONES = 1024

SAMPLE_BITS = 12
STS_BITS = 13
COEFF_BITS = 16
COEFF_FRACTION = 14
ROUNDED_BITS = 19
SAMPLE_MIN = -(1 << (SAMPLE_BITS - 1))
SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1

# REGISTER MAP
CONTROL = 0x00
STATUS = 0x01
MODE = 0x02
SHIFT = 0x03
RU_MAP_BASE = 0x10

CONTROL_APPLY = 1 << 0
CONTROL_CLEAR_STICKY = 1 << 1
CONTROL_DISCARD_LOAD = 1 << 2

MODE_STBC = 1 << 0
MODE_TWO_STREAMS = 1 << 1
MODE_STEER_SET = 1 << 8

STATUS_APPLY_BUSY = 1 << 0
STATUS_APPLY_QUEUED = 1 << 1
STATUS_CORE_RESET = 1 << 2
STATUS_LATE_SYMBOL = 1 << 3
STATUS_STBC_OVERFLOW = 1 << 4
STATUS_RU_ERROR = 1 << 5
STATUS_SET0_COMPLETE = 1 << 6
STATUS_SET1_COMPLETE = 1 << 7
STATUS_ACTIVE_SET = 1 << 8
STATUS_CLIPPED0 = 1 << 9
STATUS_CLIPPED1 = 1 << 10
STATUS_CLIPPED2 = 1 << 11
STATUS_CLIPPED3 = 1 << 12

# Bits 0 and 1 depend on handshake timing, which a transaction-level model cannot know.
STATUS_PREDICTED = 0x1FFC

QUARTER_WAVE = [math.floor(16384 * math.sin(2 * math.pi * i / 256) + 0.5) for i in range(65)]


class NotReady(Exception):
    """The port would hold its ready low, so the transfer cannot be taken."""


class UnwrittenWord(LookupError):
    """A steering word that a tone needs was never loaded."""


# FIELD HELPERS
def to_signed(value, bits):
    """Reads a bits-wide field as two's complement."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_signed(value, bits, what):
    if not isinstance(value, int) or not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError("%s %r is not a %d-bit signed integer" % (what, value, bits))
    return value


def check_unsigned(value, bits, what):
    if not isinstance(value, int) or not 0 <= value < (1 << bits):
        raise ValueError("%s %r is not a %d-bit unsigned integer" % (what, value, bits))
    return value


def check_pairs(pairs, bits, what):
    pairs = [tuple(pair) for pair in pairs]
    if len(pairs) != 4 or any(len(pair) != 2 for pair in pairs):
        raise ValueError("%s needs four (I, Q) pairs, got %r" % (what, pairs))
    for i, q in pairs:
        check_signed(i, bits, what)
        check_signed(q, bits, what)
    return pairs


def round_half_up(value, drop):
    """Drops drop fraction bits, rounding half up: floor((value + 2^(drop-1)) / 2^drop)."""
    return (value + (1 << (drop - 1))) >> drop


def saturate(value, bits=SAMPLE_BITS):
    """Clamps to the bits-wide two's-complement range."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def clips(value):
    """True where an output value lies outside -2048 to 2047 before saturation."""
    return not SAMPLE_MIN <= value <= SAMPLE_MAX


# PACKING
def pack_samples(samples):
    """Four (I, Q) 12-bit samples to the 96-bit tin_data/tout_data word, sample s in bits 24s+23..24s, I low."""
    word = 0
    for s, (i, q) in enumerate(check_pairs(samples, SAMPLE_BITS, "sample")):
        word |= ((i & 0xFFF) | (q & 0xFFF) << 12) << (24 * s)
    return word


def unpack_samples(word):
    """96-bit tin_data/tout_data word to four signed (I, Q) pairs."""
    check_unsigned(word, 96, "sample word")
    return [(to_signed(word >> (24 * s), 12), to_signed(word >> (24 * s + 12), 12)) for s in range(4)]


def pack_coeffs(coeffs):
    """Four (I, Q) 16-bit coefficients to the 128-bit sld_data word, coefficient c in bits 32c+31..32c, I low."""
    word = 0
    for c, (i, q) in enumerate(check_pairs(coeffs, COEFF_BITS, "coefficient")):
        word |= ((i & 0xFFFF) | (q & 0xFFFF) << 16) << (32 * c)
    return word


def unpack_coeffs(word):
    """128-bit sld_data word to four signed (I, Q) coefficients."""
    check_unsigned(word, 128, "coefficient word")
    return [(to_signed(word >> (32 * c), 16), to_signed(word >> (32 * c + 16), 16)) for c in range(4)]


# TONES
class Tone:
    """A tone at a port: data (four (I, Q) pairs), ru, tone and the three markers."""

    __slots__ = ("data", "ru", "tone", "symbol_start", "symbol_end", "packet_start")

    def __init__(self, data, ru=0, tone=0, symbol_start=False, symbol_end=False, packet_start=False):
        self.data = [tuple(pair) for pair in data]
        self.ru = ru
        self.tone = tone
        self.symbol_start = bool(symbol_start)
        self.symbol_end = bool(symbol_end)
        self.packet_start = bool(packet_start)

    @classmethod
    def coerce(cls, item):
        """Accepts a Tone or a dict with the same keys."""
        if isinstance(item, cls):
            return item
        if isinstance(item, dict):
            return cls(**item)
        raise TypeError("a tone is a Tone or a dict, got %r" % (item,))

    def copy(self, data=None):
        """Same tone information, with new data if given."""
        return Tone(self.data if data is None else data, self.ru, self.tone,
                    self.symbol_start, self.symbol_end, self.packet_start)

    def as_dict(self):
        return {name: getattr(self, name) for name in self.__slots__}

    def __eq__(self, other):
        return isinstance(other, Tone) and self.as_dict() == other.as_dict()

    def __repr__(self):
        return "Tone(%r)" % (self.as_dict(),)


class SymbolList(list):
    """List of symbols from stbc_encode; overflow is True when a symbol was cut to 1024 tones."""

    overflow = False


class ToneList(list):
    """Output tones of a packet, with the sticky events it raised (ru_error, stbc_overflow).

    clips holds one chain mask per output tone, bit r set where chain r clipped.
    """

    ru_error = False
    stbc_overflow = False

    def __init__(self, *tones):
        super().__init__(*tones)
        self.clips = []

    def clipped(self):
        """Chains that clipped in any tone of the packet, bit r for chain r."""
        mask = 0
        for tone_mask in self.clips:
            mask |= tone_mask
        return mask


def mark_packet(symbols):
    """Sets the symbol and packet markers of a list of symbols (lists of Tone) in place and returns it."""
    for index, symbol in enumerate(symbols):
        for position, tone in enumerate(symbol):
            tone.symbol_start = position == 0
            tone.symbol_end = position == len(symbol) - 1
            tone.packet_start = index == 0 and position == 0
    return symbols


def coerce_symbols(symbols):
    return [[Tone.coerce(item) for item in symbol] for symbol in symbols]


def check_packet(symbols):
    """Raises ValueError unless the markers delimit exactly these symbols of one packet."""
    if not symbols:
        raise ValueError("a packet needs at least one symbol")
    for index, symbol in enumerate(symbols):
        if not symbol:
            raise ValueError("symbol %d has no tones" % index)
        for position, tone in enumerate(symbol):
            check_unsigned(tone.ru, 7, "RU index")
            check_unsigned(tone.tone, 11, "tone index")
            if tone.symbol_start != (position == 0) or tone.symbol_end != (position == len(symbol) - 1):
                raise ValueError("symbol %d tone %d has wrong symbol markers" % (index, position))
            if tone.packet_start != (index == 0 and position == 0):
                raise ValueError("symbol %d tone %d has a wrong packet marker" % (index, position))


# SETTINGS
class Settings:
    """One copy of the settings: stbc, two_streams, steer_set, shift[4] and ru_map[74]."""

    __slots__ = ("stbc", "two_streams", "steer_set", "shift", "ru_map")

    def __init__(self, stbc=False, two_streams=False, steer_set=0, shift=None, ru_map=None):
        self.stbc = bool(stbc)
        self.two_streams = bool(two_streams)
        self.steer_set = steer_set
        self.shift = list(shift) if shift is not None else [0] * 4
        self.ru_map = list(ru_map) if ru_map is not None else [RU_MAP_RESET] * RU_ENTRIES
        self.check()

    @classmethod
    def reset(cls):
        """Reset values: direct mode, set 0, no shifts, every RU map entry 0xFAC."""
        return cls()

    @classmethod
    def from_registers(cls, mode_word, shift_word, ru_words):
        """From MODE, SHIFT and the 74 RU_MAP words, ignoring the bits that read zero."""
        if len(ru_words) != RU_ENTRIES:
            raise ValueError("the RU map has %d entries" % RU_ENTRIES)
        return cls(stbc=mode_word & MODE_STBC,
                   two_streams=mode_word & MODE_TWO_STREAMS,
                   steer_set=1 if mode_word & MODE_STEER_SET else 0,
                   shift=[(shift_word >> (8 * r)) & 0xFF for r in range(4)],
                   ru_map=[word & 0xFFF for word in ru_words])

    def to_registers(self):
        """Returns (mode_word, shift_word, ru_words) as the registers read back."""
        self.check()
        mode_word = (MODE_STBC if self.stbc else 0) | (MODE_TWO_STREAMS if self.two_streams else 0)
        mode_word |= MODE_STEER_SET if self.steer_set else 0
        shift_word = 0
        for r in range(4):
            shift_word |= self.shift[r] << (8 * r)
        return mode_word, shift_word, list(self.ru_map)

    def check(self):
        if self.steer_set not in (0, 1):
            raise ValueError("steer_set is 0 or 1, got %r" % (self.steer_set,))
        if len(self.shift) != 4:
            raise ValueError("shift has one entry per chain")
        for value in self.shift:
            check_unsigned(value, 8, "shift")
        if len(self.ru_map) != RU_ENTRIES:
            raise ValueError("the RU map has %d entries" % RU_ENTRIES)
        for value in self.ru_map:
            check_unsigned(value, 12, "RU map entry")

    def copy(self):
        return Settings(self.stbc, self.two_streams, self.steer_set, self.shift, self.ru_map)

    def __eq__(self, other):
        return isinstance(other, Settings) and all(
            getattr(self, name) == getattr(other, name) for name in self.__slots__)

    def __repr__(self):
        mode_word, shift_word, _ = self.to_registers()
        changed = sum(1 for value in self.ru_map if value != RU_MAP_RESET)
        return "Settings(mode=0x%03X, shift=0x%08X, ru_map entries changed=%d)" % (mode_word, shift_word, changed)


# STEERING STORE
class SteeringStore:
    """Steering macros: 2 sets x 4 rows x 128 groups of four (I, Q) 16-bit coefficients."""

    def __init__(self):
        self._words = {}

    @staticmethod
    def _address(steer_set, row, group):
        if steer_set not in (0, 1):
            raise ValueError("steering set is 0 or 1, got %r" % (steer_set,))
        check_unsigned(row, 2, "row")
        if not isinstance(group, int) or not 0 <= group < GROUPS:
            raise ValueError("group %r is not 0 to %d" % (group, GROUPS - 1))
        return steer_set, row, group

    def write(self, steer_set, row, group, coeffs):
        """Writes one word, given as four (I, Q) pairs or as the 128-bit sld_data value."""
        if isinstance(coeffs, int):
            coeffs = unpack_coeffs(coeffs)
        self._words[self._address(steer_set, row, group)] = check_pairs(coeffs, COEFF_BITS, "coefficient")

    def written(self, steer_set, row, group):
        return self._address(steer_set, row, group) in self._words

    def coeffs(self, steer_set, row, group):
        """Four (I, Q) coefficients Q[row][c]; raises UnwrittenWord if never loaded."""
        address = self._address(steer_set, row, group)
        if address not in self._words:
            raise UnwrittenWord("set %d row %d group %d was never loaded" % address)
        return list(self._words[address])

    def word(self, steer_set, row, group):
        """The word as the 128-bit sld_data value."""
        return pack_coeffs(self.coeffs(steer_set, row, group))

    def matrix(self, steer_set, group):
        """Q[r][c] as (I, Q) pairs; raises UnwrittenWord if any row's word was never loaded."""
        return [self.coeffs(steer_set, row, group) for row in range(ROWS)]

    def copy(self):
        other = SteeringStore()
        other._words = dict(self._words)
        return other


# STBC ENCODER
def negate_conj(x):
    return (-x[0], x[1])


def conj(x):
    return (x[0], -x[1])


def stbc_encode(symbols, two_streams):
    """Alamouti-encodes the symbols of an STBC packet into symbols of tones carrying four 13-bit STS pairs.

    Slot 0 is stream 0 (STS 0, 1) and slot 1 stream 1 (STS 2, 3); slot 1 is ignored with one stream.
    Raises ValueError on an odd symbol count or a pair that does not carry the same tones. Tones past the
    1024th of a symbol are dropped, the 1024th then ends the symbol, and the returned SymbolList has overflow True.
    """
    symbols = coerce_symbols(symbols)
    if len(symbols) % 2:
        raise ValueError("an STBC packet has an even number of symbols, got %d" % len(symbols))

    streams = 2 if two_streams else 1
    encoded = SymbolList()
    for m in range(0, len(symbols), 2):
        first, second = symbols[m], symbols[m + 1]
        if len(first) != len(second):
            raise ValueError("symbols %d and %d have %d and %d tones" % (m, m + 1, len(first), len(second)))
        if [tone.tone for tone in first] != [tone.tone for tone in second]:
            raise ValueError("symbols %d and %d do not carry the same tones in the same order" % (m, m + 1))
        if len(first) > STBC_MAX_TONES:
            encoded.overflow = True
            first = first[:STBC_MAX_TONES - 1] + [first[STBC_MAX_TONES - 1].copy()]
            second = second[:STBC_MAX_TONES - 1] + [second[STBC_MAX_TONES - 1].copy()]
            first[-1].symbol_end = True
            second[-1].symbol_end = True

        even_out = []
        odd_out = []
        for even, odd in zip(first, second):
            x_even = check_pairs(even.data, SAMPLE_BITS, "input sample")
            x_odd = check_pairs(odd.data, SAMPLE_BITS, "input sample")
            even_sts = [(0, 0)] * STREAMS
            odd_sts = [(0, 0)] * STREAMS
            for i in range(streams):
                even_sts[2 * i] = x_even[i]
                even_sts[2 * i + 1] = negate_conj(x_odd[i])
                odd_sts[2 * i] = x_odd[i]
                odd_sts[2 * i + 1] = conj(x_even[i])
            even_out.append(even.copy(data=even_sts))
            odd_out.append(odd.copy(data=odd_sts))
        encoded.append(even_out)
        encoded.append(odd_out)
    return encoded


# TONE PIPELINE
def tone_group(tone):
    """Steering group of a tone index, tone[10:4]."""
    return (check_unsigned(tone, 11, "tone index") >> 4) & 0x7F


def phase_index(tone, shift):
    """CSD phase index p = (k * n) mod 256 from the low 8 bits of the tone index."""
    return ((tone & 0xFF) * check_unsigned(shift, 8, "shift")) & 0xFF


def quarter_sine(p):
    p &= 0xFF
    if p <= 64:
        return QUARTER_WAVE[p]
    if p <= 128:
        return QUARTER_WAVE[128 - p]
    if p <= 192:
        return -QUARTER_WAVE[p - 128]
    return -QUARTER_WAVE[256 - p]


def phasor(p):
    """(C, S) of the phasor C - jS for phase index p, 14 fraction bits."""
    check_unsigned(p, 8, "phase index")
    return quarter_sine((p + 64) & 0xFF), quarter_sine(p)


def crossbar(sts, ru, ru_map):
    """Column samples u[c] from the STS pairs and the RU map; returns (columns, ru_error)."""
    sts = check_pairs(sts, STS_BITS, "STS sample")
    check_unsigned(ru, 7, "RU index")
    if ru >= RU_ENTRIES:
        return [(0, 0)] * 4, True

    entry = ru_map[ru]
    columns = []
    for c in range(4):
        select = (entry >> (3 * c)) & 3
        enabled = (entry >> (3 * c + 2)) & 1
        columns.append(sts[select] if enabled else (0, 0))
    return columns, False


def row_sums(matrix, columns):
    """Exact v[r] = sum of Q[r][c] * u[c], as (I, Q) with 14 fraction bits."""
    sums = []
    for r in range(ROWS):
        total_i = 0
        total_q = 0
        for c in range(4):
            a, b = matrix[r][c]
            x, y = columns[c]
            total_i += a * x - b * y
            total_q += a * y + b * x
        sums.append((check_signed(total_i, 31, "row sum"), check_signed(total_q, 31, "row sum")))
    return sums


def round_rows(sums):
    """Drops 12 of the 14 fraction bits, rounding half up, to 19-bit values with 2 fraction bits."""
    drop = COEFF_FRACTION - 2
    return [(check_signed(round_half_up(i, drop), ROUNDED_BITS, "rounded sum"),
             check_signed(round_half_up(q, drop), ROUNDED_BITS, "rounded sum")) for i, q in sums]


def rotate_unsaturated(rounded, rotation):
    """Multiplies one rounded row by C - jS and rounds half up to an integer, before the saturation."""
    y_i, y_q = rounded
    c, s = rotation
    z_i = y_i * c + y_q * s
    z_q = y_q * c - y_i * s
    return round_half_up(z_i, 16), round_half_up(z_q, 16)


def rotate(rounded, rotation):
    """Multiplies one rounded row by C - jS, rounds half up to an integer and saturates to 12 bits."""
    z_i, z_q = rotate_unsaturated(rounded, rotation)
    return saturate(z_i), saturate(z_q)


def chain_values(sts, ru, tone, settings, store):
    """The four chains of one tone before the saturation; returns (values, ru_error).

    The steering word is read from settings.steer_set for every tone, so an unloaded group raises
    UnwrittenWord even where the RU map zeroes the columns.
    """
    columns, ru_error = crossbar(sts, ru, settings.ru_map)
    matrix = store.matrix(settings.steer_set, tone_group(tone))
    rounded = round_rows(row_sums(matrix, columns))
    values = [rotate_unsaturated(rounded[r], phasor(phase_index(tone, settings.shift[r]))) for r in range(ROWS)]
    return values, ru_error


def clip_mask(values):
    """Chains whose I or Q value lies outside the 12-bit range, bit r for chain r."""
    mask = 0
    for r, (i, q) in enumerate(values):
        if clips(i) or clips(q):
            mask |= 1 << r
    return mask


def map_tone(sts, ru, tone, settings, store):
    """Maps one tone of four STS pairs to four chain samples; returns (outputs, ru_error)."""
    values, ru_error = chain_values(sts, ru, tone, settings, store)
    return [(saturate(i), saturate(q)) for i, q in values], ru_error


def process_packet(symbols, settings, store):
    """Runs one packet (list of symbols, each a list of tones) through the block on fixed settings.

    Returns a ToneList of output tones in output order, each with its chain samples as data and its
    own ru, tone and markers, with the ru_error and stbc_overflow events of the packet and the chains
    that each tone clipped.
    """
    symbols = coerce_symbols(symbols)
    check_packet(symbols)
    settings.check()

    output = ToneList()
    if settings.stbc:
        encoded = stbc_encode(symbols, settings.two_streams)
        output.stbc_overflow = encoded.overflow
    else:
        encoded = [[tone.copy(data=check_pairs(tone.data, SAMPLE_BITS, "input sample")) for tone in symbol]
                   for symbol in symbols]

    for symbol in encoded:
        for tone in symbol:
            values, ru_error = chain_values(tone.data, tone.ru, tone.tone, settings, store)
            output.ru_error = output.ru_error or ru_error
            output.clips.append(clip_mask(values))
            output.append(tone.copy(data=[(saturate(i), saturate(q)) for i, q in values]))
    return output


# SYMBOL TIMING
def slot_cycles(lanes):
    """Cycles from one tone's cycle 0 to the next tone's earliest cycle 0: ceil(16 / LANES)."""
    return -(-16 // lanes)


def latency(lanes):
    """Cycles from a tone's cycle 0 to the edge that presents it at the output: T + 6."""
    return slot_cycles(lanes) + 6


def first_tone_output(strobe_edge, previous_cycle0, lanes):
    """The edge that begins the tout_valid cycle of a waiting first tone whose strobe is sampled at strobe_edge.

    previous_cycle0 is the edge that began the previous tone's cycle 0, or None. The strobe releases the tone only
    if that tone's slot has ended by the edge after the strobe. Otherwise the result is None: the strobe sets
    LATE_SYMBOL and the tone waits for the next strobe.
    """
    cycle0 = strobe_edge + 1
    if previous_cycle0 is not None and cycle0 < previous_cycle0 + slot_cycles(lanes):
        return None
    return cycle0 + latency(lanes)


# TRANSACTION-LEVEL BLOCK
def merge_applies(controls):
    """The CONTROL word of the single apply into which writes queued behind an apply in flight merge.

    It carries CLEAR_STICKY and DISCARD_LOAD if any write with APPLY had them. A write without APPLY does
    nothing, and with no APPLY among the writes the result is 0.
    """
    merged = 0
    for control in controls:
        check_unsigned(control, 32, "CONTROL word")
        if control & CONTROL_APPLY:
            merged |= control & (CONTROL_APPLY | CONTROL_CLEAR_STICKY | CONTROL_DISCARD_LOAD)
    return merged


class SmapModel:
    """The whole block at transaction level; calls take effect in the order they are made.

    An apply arms at once, so APPLY_BUSY and APPLY_QUEUED always read 0, and status bits read their
    settled values (compare reg_read(STATUS) under STATUS_PREDICTED). A packet is sent whole, so the
    order of the calls alone puts a clip before or after a clear, and a tone lost to a core reset is
    simply not sent.
    """

    def __init__(self, store=None):
        self.store = store if store is not None else SteeringStore()
        self.staging = Settings.reset()
        self.armed = Settings.reset()
        self.active = Settings.reset()
        self.core_reset_seen = True
        self.late_symbol_seen = False
        self.stbc_overflow_seen = False
        self.ru_error_seen = False
        self.clipped = 0
        self.set_complete = [False, False]
        self.load_open = False
        self.dropping_tones = True

    # register port
    def reg_write(self, addr, data):
        """A write on the register port; CONTROL with APPLY applies at once."""
        check_unsigned(addr, 8, "register address")
        check_unsigned(data, 32, "register data")
        if addr == CONTROL:
            if data & CONTROL_APPLY:
                self.apply(clear_sticky=bool(data & CONTROL_CLEAR_STICKY),
                           discard_load=bool(data & CONTROL_DISCARD_LOAD))
        elif addr == MODE:
            self.staging.stbc = bool(data & MODE_STBC)
            self.staging.two_streams = bool(data & MODE_TWO_STREAMS)
            self.staging.steer_set = 1 if data & MODE_STEER_SET else 0
        elif addr == SHIFT:
            self.staging.shift = [(data >> (8 * r)) & 0xFF for r in range(4)]
        elif RU_MAP_BASE <= addr < RU_MAP_BASE + RU_ENTRIES:
            self.staging.ru_map[addr - RU_MAP_BASE] = data & 0xFFF

    def reg_read(self, addr):
        """A read on the register port; unmapped addresses and CONTROL read zero."""
        check_unsigned(addr, 8, "register address")
        mode_word, shift_word, ru_words = self.staging.to_registers()
        if addr == STATUS:
            return self.status()
        if addr == MODE:
            return mode_word
        if addr == SHIFT:
            return shift_word
        if RU_MAP_BASE <= addr < RU_MAP_BASE + RU_ENTRIES:
            return ru_words[addr - RU_MAP_BASE]
        return 0

    def status(self):
        """STATUS as it reads once the synchronizers have settled."""
        word = 0
        if self.core_reset_seen:
            word |= STATUS_CORE_RESET
        if self.late_symbol_seen:
            word |= STATUS_LATE_SYMBOL
        if self.stbc_overflow_seen:
            word |= STATUS_STBC_OVERFLOW
        if self.ru_error_seen:
            word |= STATUS_RU_ERROR
        if self.set_complete[0]:
            word |= STATUS_SET0_COMPLETE
        if self.set_complete[1]:
            word |= STATUS_SET1_COMPLETE
        if self.active.steer_set:
            word |= STATUS_ACTIVE_SET
        for r in range(ROWS):
            if self.clipped >> r & 1:
                word |= STATUS_CLIPPED0 << r
        return word

    # settings
    def apply(self, clear_sticky=False, discard_load=False):
        """Copies the staging registers into the armed settings, as the core does when it takes an apply.

        With discard_load the set that is not active loses its complete bit, and words without sld_first
        are dropped until the next word with sld_first.
        """
        self.armed = self.staging.copy()
        self.core_reset_seen = False
        if clear_sticky:
            self.late_symbol_seen = False
            self.stbc_overflow_seen = False
            self.ru_error_seen = False
            self.clipped = 0
        if discard_load:
            self.set_complete[1 - self.active.steer_set] = False
            self.load_open = False

    def queued_applies(self, controls):
        """CONTROL writes made while the first of them is in flight, as the core takes them.

        The first arms alone, and the rest arm after it as one merged apply (see merge_applies). Both arm
        the staging values held at the time of the call.
        """
        if not controls or not controls[0] & CONTROL_APPLY:
            raise ValueError("the apply in flight needs APPLY, got %r" % (controls,))
        self.reg_write(CONTROL, controls[0])
        self.reg_write(CONTROL, merge_applies(controls[1:]))

    def adopt(self, settings):
        """A packet start leaving the entry register: the settings become active.

        A set that stops being active becomes the load set, free and without a load in progress.
        """
        if settings.steer_set != self.active.steer_set:
            self.set_complete[self.active.steer_set] = False
            self.load_open = False
        self.active = settings.copy()
        self.dropping_tones = False

    # steering load port
    def load_set(self):
        """The set that is neither active nor armed, or None when there is none."""
        if self.armed.steer_set != self.active.steer_set:
            return None
        return 1 - self.active.steer_set

    def load_ready(self):
        """sld_ready: there is a load set and it is not complete."""
        steer_set = self.load_set()
        return steer_set is not None and not self.set_complete[steer_set]

    def load(self, row, group, data, first=False, last=False):
        """Takes one steering word; returns the set written, or None when the word is dropped.

        Raises NotReady where sld_ready is low. A word is kept only inside a load that began with sld_first,
        and sld_last ends the load and marks the set complete.
        """
        steer_set = self.load_set()
        if steer_set is None:
            raise NotReady("no load set: armed set %d differs from active set %d"
                           % (self.armed.steer_set, self.active.steer_set))
        if self.set_complete[steer_set]:
            raise NotReady("load set %d is complete until it is applied or discarded" % steer_set)
        if first:
            self.load_open = True
        if not self.load_open:
            return None
        self.store.write(steer_set, row, group, data)
        if last:
            self.set_complete[steer_set] = True
            self.load_open = False
        return steer_set

    # tone ports
    def late_symbol(self):
        """Records an ignored strobe (see first_tone_output), which the caller alone can know."""
        self.late_symbol_seen = True

    def drop_tones(self, tones):
        """Tones taken after a core reset and before a packet start; they are dropped without any status.

        Returns the number dropped.
        """
        if self.core_reset_seen:
            raise NotReady("tin_ready stays low until an apply is armed after the core reset")
        if not self.dropping_tones:
            raise ValueError("tones without a packet start are dropped only after a core reset")
        tones = [Tone.coerce(item) for item in tones]
        if any(tone.packet_start for tone in tones):
            raise ValueError("a packet start ends the dropping; send it with send_packet")
        return len(tones)

    def send_packet(self, symbols):
        """Sends one marked packet, adopting the armed settings at its start; returns the output ToneList.

        The input side and the pipeline adopt the same armed settings at the same packet start here,
        because a packet is taken whole.
        """
        if self.core_reset_seen:
            raise NotReady("tin_ready stays low until an apply is armed after the core reset")
        self.adopt(self.armed)

        output = process_packet(symbols, self.active, self.store)
        self.record(output)
        return output

    def record(self, output):
        """Takes the sticky events of a packet's output tones into the status bits.

        send_packet calls it, and a caller that runs process_packet itself calls it for tones that are sent.
        """
        self.ru_error_seen = self.ru_error_seen or output.ru_error
        self.stbc_overflow_seen = self.stbc_overflow_seen or output.stbc_overflow
        self.clipped |= output.clipped()

    # resets
    def core_reset(self):
        """rst_n alone: armed and active settings to reset values, CORE_RESET set, sticky and set bits cleared.

        The staging registers and the steering contents are kept. A load in progress ends, and tones are
        dropped until a packet start. An apply in flight during the reset, and one armed before it whose request the
        core still sees when it leaves reset, are modelled by calling apply() after this. One whose request the
        core no longer sees is lost, and CORE_RESET stays set until the next apply.
        """
        self.armed = Settings.reset()
        self.active = Settings.reset()
        self.core_reset_seen = True
        self.late_symbol_seen = False
        self.stbc_overflow_seen = False
        self.ru_error_seen = False
        self.clipped = 0
        self.set_complete = [False, False]
        self.load_open = False
        self.dropping_tones = True

    def cfg_reset(self):
        """cfg_rst_n alone: the staging registers return to reset values, and the core keeps its settings."""
        self.staging = Settings.reset()

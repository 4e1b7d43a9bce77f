import math
from collections import namedtuple

NUM_STATIONS = 16
NUM_TONES = 256
ACC_BITS = 27
WINDOW_MAX = 11
COUNTER_MAX = 0xFFFF
FIRST_BEAT = 1 << 12


# SINE TABLE

def round_away(x):
    """Round to the nearest integer, ties away from zero."""
    magnitude = math.floor(abs(x) + 0.5)
    return magnitude if x >= 0 else -magnitude


SINE = [min(round_away(1024 * math.sin((k + 0.5) * math.pi / 256)), 1023)
        for k in range(128)]


# ANGLE RECORDS

RECORD_FIELDS = (
    ("phi11", 0, 9),
    ("phi21", 9, 9),
    ("phi31", 18, 9),
    ("psi21", 27, 7),
    ("psi31", 34, 7),
    ("psi41", 41, 7),
)

Angles = namedtuple("Angles", [name for name, _, _ in RECORD_FIELDS])


def pack_record(phi11, phi21, phi31, psi21, psi31, psi41):
    """Pack six angle codes into a 48-bit tone record."""
    record = 0
    for (name, low, width), code in zip(RECORD_FIELDS,
                                        (phi11, phi21, phi31, psi21, psi31, psi41)):
        if not 0 <= code < (1 << width):
            raise ValueError(f"{name} code {code} out of range")
        record |= code << low
    return record


def unpack_record(record):
    return Angles(*[(record >> low) & ((1 << width) - 1) for _, low, width in RECORD_FIELDS])


# DECOMPRESSOR

def psi_trig(code):
    """Return (cos, sin) of a psi code as unsigned table values."""
    return SINE[127 - code], SINE[code]


def phi_trig(code):
    """Return (cos, sin) of a phi code as signed table values."""
    quadrant = code >> 7
    index = code & 127
    if quadrant == 0:
        return SINE[127 - index], SINE[index]
    if quadrant == 1:
        return -SINE[index], SINE[127 - index]
    if quadrant == 2:
        return -SINE[127 - index], -SINE[index]
    return SINE[index], -SINE[127 - index]


def r10(a, b):
    return (a * b + 512) >> 10


def out(c, m):
    """Scale a signed table value times a magnitude to 1/128 and saturate."""
    magnitude = min((abs(c) * m + 4096) >> 13, 127)
    if c < 0:
        return -magnitude
    return magnitude if c > 0 else 0


def decompress_elements(record):
    """Return the four (I, Q) pairs of the vector for a 48-bit record."""
    angles = unpack_record(record)
    c21, s21 = psi_trig(angles.psi21)
    c31, s31 = psi_trig(angles.psi31)
    c41, s41 = psi_trig(angles.psi41)

    m34 = r10(c31, c41)
    magnitudes = (r10(c21, m34), r10(s21, m34), r10(s31, c41))
    m3 = s41

    elements = []
    for phi, magnitude in zip((angles.phi11, angles.phi21, angles.phi31), magnitudes):
        cosine, sine = phi_trig(phi)
        elements.append((out(cosine, magnitude), out(sine, magnitude)))
    elements.append((min((m3 + 4) >> 3, 127), 0))
    return elements


def pack_vector(elements):
    vector = 0
    for e, (i, q) in enumerate(elements):
        vector |= ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * e)
    return vector


def signed8(value):
    return value - 256 if value & 0x80 else value


def unpack_vector(vector):
    return [(signed8((vector >> (16 * e)) & 0xFF), signed8((vector >> (16 * e + 8)) & 0xFF))
            for e in range(4)]


def decompress(record):
    """Return the 64-bit stored vector for a 48-bit record."""
    return pack_vector(decompress_elements(record))


# REPORT PACKING

Beat = namedtuple("Beat", "tdata tuser tlast")


def report_beats_count(tones):
    return (3 * tones + 3) // 4


def first_tuser(station, tones):
    if not 0 <= station < NUM_STATIONS or not 1 <= tones <= NUM_TONES:
        raise ValueError("station or tone count out of range")
    return FIRST_BEAT | ((tones - 1) << 4) | station


def pack_report(station, records):
    """Pack the records of tones 0 to N-1 into beats, fb_tlast on the last one."""
    tones = len(records)
    tuser = first_tuser(station, tones)
    stream = 0
    for tone, record in enumerate(records):
        stream |= record << (48 * tone)
    count = report_beats_count(tones)
    beats = []
    for index in range(count):
        beats.append(Beat((stream >> (64 * index)) & ((1 << 64) - 1),
                          tuser if index == 0 else 0,
                          1 if index == count - 1 else 0))
    return beats


def used_bits_in_last_beat(tones):
    return 48 * tones - 64 * (report_beats_count(tones) - 1)


def encode_beat(beat):
    """Return the 80-bit testbench word {2'b00, tlast, tuser[12:0], tdata[63:0]}."""
    return ((beat.tlast & 1) << 77) | ((beat.tuser & 0x1FFF) << 64) | (beat.tdata & ((1 << 64) - 1))


# SETTINGS

class Settings(namedtuple("Settings",
                          "enable group_size threshold window priority_lo priority_hi")):
    """Register values as written; fields wider than the register are masked on use."""

    def slots(self):
        return ([(self.priority_lo >> (4 * s)) & 15 for s in range(8)]
                + [(self.priority_hi >> (4 * s)) & 15 for s in range(8)])

    def largest_group(self):
        return (self.group_size & 3) + 1

    def shift(self):
        return min(self.window & 0xF, WINDOW_MAX)


RESET_SETTINGS = Settings(enable=0x0000, group_size=3, threshold=0x1000, window=8,
                          priority_lo=0x76543210, priority_hi=0xFEDCBA98)


def priority_registers(slots):
    """Encode a list of 16 stations by slot into (PRIORITY_LO, PRIORITY_HI)."""
    if len(slots) != 16:
        raise ValueError("priority list needs 16 slots")
    low = sum(station << (4 * s) for s, station in enumerate(slots[:8]))
    high = sum(station << (4 * s) for s, station in enumerate(slots[8:]))
    return low, high


# CORRELATION AND ORTHOGONALITY

CROSS_PAIRS = [(i, j) for i in range(NUM_STATIONS) for j in range(i + 1, NUM_STATIONS)]


def check_accumulator(value):
    """Raise when a sum does not fit the 27-bit two's complement accumulator."""
    if not -(1 << (ACC_BITS - 1)) <= value < (1 << (ACC_BITS - 1)):
        raise OverflowError(f"correlation {value} exceeds {ACC_BITS} bits")
    return value


def correlate(a_vectors, b_vectors):
    """Return the exact (Re, Im) of sum conj(a) b over all tones and elements."""
    real = 0
    imag = 0
    for a_vector, b_vector in zip(a_vectors, b_vectors):
        if a_vector == 0 or b_vector == 0:
            continue
        for (ai, aq), (bi, bq) in zip(unpack_vector(a_vector), unpack_vector(b_vector)):
            real += ai * bi + aq * bq
            imag += ai * bq - aq * bi
    return check_accumulator(real), check_accumulator(imag)


def win(value, shift):
    """Arithmetic shift right, then clamp to 16-bit two's complement."""
    return max(-32768, min(32767, value >> shift))


def is_orthogonal(window_re, window_im, window_norm_i, window_norm_j, threshold):
    return (((window_re * window_re + window_im * window_im) << 16)
            <= (threshold & 0xFFFF) * window_norm_i * window_norm_j)


def orth_registers(bits):
    """Pack the 120 cross-pair bits (row order) into ORTH0 to ORTH3."""
    words = [0] * 4
    for k, bit in enumerate(bits):
        if bit:
            words[k // 32] |= 1 << (k % 32)
    return words


def norm_registers(window_norms):
    return [(window_norms[2 * i] & 0xFFFF) | ((window_norms[2 * i + 1] & 0xFFFF) << 16)
            for i in range(NUM_STATIONS // 2)]


# GROUP FORMER

def form_groups(orthogonal, settings):
    """Return the group masks as (mask, last) pairs.

    orthogonal(i, j) gives the bit of the cross pair of stations i and j.
    """
    enable = settings.enable & 0xFFFF
    largest = settings.largest_group()
    slots = settings.slots()
    placed = set()
    groups = []
    for index, station in enumerate(slots):
        if not (enable >> station) & 1 or station in placed:
            continue
        group = [station]
        placed.add(station)
        for candidate in slots[index + 1:]:
            if len(group) >= largest:
                break
            if not (enable >> candidate) & 1 or candidate in placed:
                continue
            if all(orthogonal(member, candidate) for member in group):
                group.append(candidate)
                placed.add(candidate)
        groups.append(group)

    masks = [sum(1 << station for station in group) for group in groups] or [0]
    return [(mask, 1 if n == len(masks) - 1 else 0) for n, mask in enumerate(masks)]


SweepResult = namedtuple("SweepResult",
                         "masks orth norm correlations window_norms orthogonal_bits")


def sweep(vectors, settings):
    """Correlate the stored vectors of all stations and form the groups."""
    shift = settings.shift()
    correlations = {}
    for i in range(NUM_STATIONS):
        for j in range(i, NUM_STATIONS):
            correlations[(i, j)] = correlate(vectors[i], vectors[j])

    norms = [correlations[(s, s)][0] for s in range(NUM_STATIONS)]
    window_norms = [win(n, shift) for n in norms]
    bits = []
    for i, j in CROSS_PAIRS:
        real, imag = correlations[(i, j)]
        bits.append(1 if is_orthogonal(win(real, shift), win(imag, shift),
                                       window_norms[i], window_norms[j],
                                       settings.threshold) else 0)

    index = {pair: k for k, pair in enumerate(CROSS_PAIRS)}

    def orthogonal(a, b):
        return bits[index[(min(a, b), max(a, b))]] == 1

    return SweepResult(masks=form_groups(orthogonal, settings),
                       orth=orth_registers(bits),
                       norm=norm_registers(window_norms),
                       correlations=correlations,
                       window_norms=window_norms,
                       orthogonal_bits=bits)


# CORE STATE

class Core:
    """Stored vectors, report parser and status counters of the core domain.

    REFUSED_STARTS is kept here because core_rst_n clears it, but the model has
    no sweep timing, so its caller counts the refused starts.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        """core_rst_n: banks cleared, counters and last sweep zero, no report open."""
        self.vectors = [[0] * NUM_TONES for _ in range(NUM_STATIONS)]
        self.short_reports = 0
        self.long_reports = 0
        self.orphan_beats = 0
        self.orth = [0] * 4
        self.norm = [0] * 8
        self.sweeps = 0
        self.refused_starts = 0
        self._open = None
        self._dropping = False

    @property
    def report_open(self):
        return self._open is not None

    @property
    def idle(self):
        """No report open and no long-report tail being dropped."""
        return self._open is None and not self._dropping

    def receive(self, beat):
        """Take one beat of the feedback stream."""
        if beat.tuser & FIRST_BEAT:
            if self._open is not None:
                self._close_short()

            # A first beat also ends the tail of a long report.
            self._dropping = False
            tones = ((beat.tuser >> 4) & 0xFF) + 1
            self._open = {"station": beat.tuser & 0xF, "tones": tones,
                          "expected": report_beats_count(tones), "data": []}
        elif self._open is None:
            if self._dropping:
                if beat.tlast:
                    self._dropping = False
            else:
                self.orphan_beats = min(self.orphan_beats + 1, COUNTER_MAX)
            return

        report = self._open
        report["data"].append(beat.tdata)
        received = len(report["data"])
        if received == report["expected"]:
            self._write(report["tones"])
            if not beat.tlast:
                self.long_reports = min(self.long_reports + 1, COUNTER_MAX)
                self._dropping = True
        elif beat.tlast:
            self._close_short()

    def _close_short(self):
        report = self._open
        self.short_reports = min(self.short_reports + 1, COUNTER_MAX)
        self._write(min(report["tones"], 64 * len(report["data"]) // 48))

    def _write(self, complete_tones):
        report = self._open
        stream = 0
        for index, word in enumerate(report["data"]):
            stream |= word << (64 * index)
        vectors = self.vectors[report["station"]]
        for tone in range(NUM_TONES):
            if tone < complete_tones:
                vectors[tone] = decompress((stream >> (48 * tone)) & ((1 << 48) - 1))
            else:
                vectors[tone] = 0
        self._open = None

    def sweep(self, settings):
        """Run a sweep and keep its ORTH and NORM register values."""
        result = sweep(self.vectors, settings)
        self.orth = result.orth
        self.norm = result.norm
        self.sweeps = min(self.sweeps + 1, COUNTER_MAX)
        return result


# REGISTER MAP

OKAY = 0
ERROR = 1

REGISTERS = {
    0x00: ("CTRL", "W"),
    0x04: ("STATUS", "R/W"),
    0x08: ("ENABLE", "R/W"),
    0x0C: ("GROUP_SIZE", "R/W"),
    0x10: ("THRESHOLD", "R/W"),
    0x14: ("WINDOW", "R/W"),
    0x18: ("PRIORITY_LO", "R/W"),
    0x1C: ("PRIORITY_HI", "R/W"),
    0x20: ("REFUSED_STARTS", "R"),
    0x24: ("SHORT_REPORTS", "R"),
    0x28: ("LONG_REPORTS", "R"),
    0x2C: ("ORPHAN_BEATS", "R"),
    0x30: ("SWEEPS", "R"),
}
REGISTERS.update({0x40 + 4 * k: (f"ORTH{k}", "R") for k in range(4)})
REGISTERS.update({0x60 + 4 * k: (f"NORM{k}", "R") for k in range(8)})

SETTING_FIELDS = {
    0x08: ("enable", 0xFFFF),
    0x0C: ("group_size", 0x3),
    0x10: ("threshold", 0xFFFF),
    0x14: ("window", 0xF),
    0x18: ("priority_lo", 0xFFFFFFFF),
    0x1C: ("priority_hi", 0xFFFFFFFF),
}

START = 1 << 0
START_CANCELLED = 1 << 8

# (hreadyout, hresp) in each cycle of a data phase that does not wait on a start
OKAY_PHASE = ((1, OKAY),)
ERROR_PHASE = ((0, ERROR), (1, ERROR))


def word_address(address):
    """haddr[1:0] are ignored, so every byte address selects its whole word."""
    return address & 0xFC


def register_name(address):
    entry = REGISTERS.get(word_address(address))
    return entry[0] if entry else None


def response(address, write):
    """OKAY or ERROR for a transfer: unmapped words and writes to read-only registers are refused."""
    entry = REGISTERS.get(word_address(address))
    if entry is None:
        return ERROR
    if write and entry[1] == "R":
        return ERROR
    return OKAY


def data_phase(address, write):
    return ERROR_PHASE if response(address, write) == ERROR else OKAY_PHASE


class RegisterFile:
    """hclk side of the register map, without the timing of the start and status handshakes.

    STATUS bits 0 to 3 follow the core's timing and read zero here, as for an
    idle core. Settings read back their fields only, because the other bits
    are not defined.
    """

    def __init__(self, core=None):
        self.core = core if core is not None else Core()
        self.reset()

    def reset(self):
        """hresetn: settings to their reset values, START_CANCELLED cleared."""
        self.settings = RESET_SETTINGS
        self.start_cancelled = False
        self.starts = []

    def write(self, address, data):
        """Return the response; a refused write changes nothing."""
        result = response(address, True)
        if result == ERROR:
            return result
        word = word_address(address)
        if word == 0x00:
            if data & START:
                self.starts.append(self.settings)
        elif word == 0x04:
            if data & START_CANCELLED:
                self.start_cancelled = False
        else:
            name, _ = SETTING_FIELDS[word]
            self.settings = self.settings._replace(**{name: data & 0xFFFFFFFF})
        return OKAY

    def read(self, address):
        """Return (response, data); a refused read returns zero."""
        result = response(address, False)
        if result == ERROR:
            return result, 0
        word = word_address(address)
        if word == 0x00:
            return OKAY, 0
        if word == 0x04:
            return OKAY, START_CANCELLED if self.start_cancelled else 0
        if word in SETTING_FIELDS:
            name, mask = SETTING_FIELDS[word]
            return OKAY, getattr(self.settings, name) & mask
        counters = {0x20: self.core.refused_starts, 0x24: self.core.short_reports,
                    0x28: self.core.long_reports, 0x2C: self.core.orphan_beats, 0x30: self.core.sweeps}
        if word in counters:
            return OKAY, counters[word]
        if word < 0x60:
            return OKAY, self.core.orth[(word - 0x40) // 4]
        return OKAY, self.core.norm[(word - 0x60) // 4]

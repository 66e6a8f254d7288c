# ==============================================================================
# hpg_model.py
# Bit-exact reference model of Starogard-HPG
# ==============================================================================

import math
from collections import namedtuple

# ------------------------------------------------------------------------------
# Parameters and formats
# ------------------------------------------------------------------------------

TILES            = 12
WORDS            = 2048
SEGMENTS         = 32
TEMPERATURES     = 16
CURVE_WORDS      = 256

X_BITS           = 13
Y_BITS           = 13
R_BITS           = 13
COEFFICIENT_BITS = 16
PHASE_SUM_BITS   = 20
PHASE_BITS       = 16
COSINE_ENTRIES   = 65
DEPTH_MAX        = 4095
BASE_BITS        = 12
SLOPE_BITS       = 13
TARGET_MAX       = 4095
RESIDUAL_BITS    = 18
CODE_MAX         = 63

COORDINATE_BITS  = 39
RECORD_BITS      = 32
CURVE_WORD_BITS  = 64
MESSAGE_BITS     = 72

# ------------------------------------------------------------------------------
# Cascade message kinds
# ------------------------------------------------------------------------------

KIND_COEF        = 1
KIND_SEG         = 2
KIND_SWAP        = 3
KIND_FENCE       = 4

# ------------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------------

REG_ID           = 0x000
REG_COMMAND      = 0x001
REG_STATUS       = 0x002
REG_ELEMENTS     = 0x003
REG_BETA         = 0x004
REG_KX           = 0x005
REG_KY           = 0x006
REG_SWEEPS       = 0x007
REG_TEMP0        = 0x008
REG_COORD_PTR    = 0x020
REG_COORD_LO     = 0x021
REG_COORD_HI     = 0x022
REG_CURVE        = 0x200
REG_CURVE_LAST   = 0x3FF

ID_VALUE         = 0x48504702
SWEEPS_WRAP      = 1 << 16

COMMAND_COMMIT   = 1 << 0
COMMAND_UPDATE   = 1 << 1
COMMAND_CLEAR    = 1 << 2

STATUS_SWEEP       = 1 << 0
STATUS_HELD        = 1 << 1
STATUS_COMMIT_BUSY = 1 << 2
STATUS_UPDATE_BUSY = 1 << 3
STATUS_ARMED       = 1 << 4
STATUS_ERROR       = 1 << 5
STATUS_OVERRUNS    = 0xFF << 8

# The other STATUS bits depend on cycle timing, so only these are compared.
STATUS_STABLE_MASK = STATUS_ERROR | STATUS_OVERRUNS


class ModelError(Exception):
    """Model used outside the contract, or a value the contract leaves open."""


class Mismatch(AssertionError):
    """Observed output differs from the model."""


# ------------------------------------------------------------------------------
# Two's complement helpers
# ------------------------------------------------------------------------------

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value = to_unsigned(value, bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def check_unsigned(value, bits, name="value"):
    if not isinstance(value, int) or not 0 <= value < (1 << bits):
        raise ValueError(f"{name} = {value!r} is not a {bits}-bit unsigned value")
    return value


def check_signed(value, bits, name="value"):
    limit = 1 << (bits - 1)
    if not isinstance(value, int) or not -limit <= value < limit:
        raise ValueError(f"{name} = {value!r} is not a {bits}-bit signed value")
    return value


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# ------------------------------------------------------------------------------
# Phase
# ------------------------------------------------------------------------------

def phase_sum(beta, kx, ky, x, y, r):
    check_signed(beta, COEFFICIENT_BITS, "beta")
    check_signed(kx, COEFFICIENT_BITS, "kx")
    check_signed(ky, COEFFICIENT_BITS, "ky")
    check_signed(x, X_BITS, "x")
    check_signed(y, Y_BITS, "y")
    check_unsigned(r, R_BITS, "r")
    return (beta * r - kx * x - ky * y) % (1 << PHASE_SUM_BITS)


def round_phase(total):
    check_unsigned(total, PHASE_SUM_BITS, "phase sum")
    return round_half_up(total, PHASE_SUM_BITS - PHASE_BITS) % (1 << PHASE_BITS)


def phase(beta, kx, ky, x, y, r):
    return round_phase(phase_sum(beta, kx, ky, x, y, r))


# ------------------------------------------------------------------------------
# Cosine and depth
# ------------------------------------------------------------------------------

def fold(phase_value):
    """Quadrant fold: returns (angle, negative) with angle in 0 to 16384."""
    check_unsigned(phase_value, PHASE_BITS, "phase")
    quadrant = phase_value >> 14
    part = phase_value & 0x3FFF
    if quadrant in (0, 2):
        angle = part
    else:
        angle = 16384 - part
    negative = quadrant in (1, 2)
    return angle, negative


def build_cosine_table():
    table = []
    for index in range(COSINE_ENTRIES):
        scaled = 2048 * math.cos(math.pi / 2 * index / 64)

        # A float error could only flip an entry that sits on a rounding boundary.
        if abs(scaled - math.floor(scaled) - 0.5) < 1e-9:
            raise ModelError(f"cosine entry {index} is too close to a rounding boundary")

        table.append(math.floor(scaled + 0.5))
    return table


COSINE_TABLE = build_cosine_table()


def interpolate_cosine(angle):
    check_unsigned(angle, 15, "angle")
    if angle > 16384:
        raise ValueError(f"angle = {angle} is above 16384")
    index = angle >> 8
    fraction = angle & 0xFF
    following = min(index + 1, COSINE_ENTRIES - 1)
    step = COSINE_TABLE[following] - COSINE_TABLE[index]
    return COSINE_TABLE[index] + round_half_up(step * fraction, 8)


def depth_from_cosine(cosine, negative):
    if not isinstance(cosine, int) or not 0 <= cosine <= 2048:
        raise ValueError(f"cosine = {cosine!r} is outside 0 to 2048")
    if negative:
        return 2048 - cosine
    return min(DEPTH_MAX, 2048 + cosine)


def phase_to_depth(phase_value):
    angle, negative = fold(phase_value)
    return depth_from_cosine(interpolate_cosine(angle), negative)


# ------------------------------------------------------------------------------
# Response curve
# ------------------------------------------------------------------------------

def fraction_bits(segments=SEGMENTS):
    if segments not in (16, 32):
        raise ValueError(f"SEGMENTS = {segments} is not 16 or 32")
    return 12 - (segments.bit_length() - 1)


def curve_select(depth, segments=SEGMENTS):
    """Segment and fraction of a depth: returns (segment, fraction)."""
    check_unsigned(depth, 12, "depth")
    bits = fraction_bits(segments)
    return depth >> bits, depth & ((1 << bits) - 1)


def curve_target(depth, bank, segments=SEGMENTS):
    """Drive target of a depth through one bank of (base, slope) records."""
    if len(bank) != segments:
        raise ValueError(f"bank holds {len(bank)} records, not {segments}")
    segment, fraction = curve_select(depth, segments)
    record = bank[segment]
    if record is None:
        raise ModelError(f"curve segment {segment} has never been written")
    base, slope = record
    check_unsigned(base, BASE_BITS, "base")
    check_signed(slope, SLOPE_BITS, "slope")
    target = base + round_half_up(slope * fraction, fraction_bits(segments))
    return min(TARGET_MAX, max(0, target))


# ------------------------------------------------------------------------------
# Quantizer
# ------------------------------------------------------------------------------

def quantize(target, residual):
    """One error-diffusion step: returns (code, new residual)."""
    check_unsigned(target, 12, "target")
    check_signed(residual, RESIDUAL_BITS, "residual")
    value = target + residual
    code = min(CODE_MAX, round_half_up(value, 6))
    if code < 0:
        raise ModelError(f"residual {residual} is below the reachable range")
    new_residual = value - 64 * code
    try:
        check_signed(new_residual, RESIDUAL_BITS, "residual")
    except ValueError as error:
        raise ModelError(f"residual overflow: {error}") from None
    return code, new_residual


# ------------------------------------------------------------------------------
# Curve blend
# ------------------------------------------------------------------------------

def split_temperature(temperature):
    """Region temperature {t[7:4], w[3:0]}: returns (lower, upper, weight)."""
    check_unsigned(temperature, 8, "temperature")
    lower = temperature >> 4
    upper = min(lower + 1, TEMPERATURES - 1)
    return lower, upper, temperature & 0xF


def blend_field(lower, upper, weight):
    check_unsigned(weight, 4, "weight")
    return lower + round_half_up((upper - lower) * weight, 4)


def blend_record(lower, upper, weight):
    return (blend_field(lower[0], upper[0], weight),
            blend_field(lower[1], upper[1], weight))


def blend_curve(curve_words, temperature, segments=SEGMENTS):
    """Blended bank of one tile from the 256 curve SRAM words and its TEMP value."""
    if temperature is None:
        raise ModelError("TEMP is undetermined; write it before a curve update")
    lower, upper, weight = split_temperature(temperature)
    bank = []
    for pair in range(segments // 2):
        lower_word = curve_words[TEMPERATURES * lower + pair]
        upper_word = curve_words[TEMPERATURES * upper + pair]
        if lower_word is None or upper_word is None:
            raise ModelError(f"curve word of pair {pair} at points {lower}, {upper} never written")
        lower_records = unpack_curve_word(lower_word)
        upper_records = unpack_curve_word(upper_word)
        for half in range(2):
            bank.append(blend_record(lower_records[half], upper_records[half], weight))
    return bank


# ------------------------------------------------------------------------------
# Element pipeline
# ------------------------------------------------------------------------------

Stages = namedtuple("Stages",
                    "phase_sum phase angle negative cosine depth segment fraction target")

Traced = namedtuple("Traced", Stages._fields + ("residual_in", "code", "residual_out"))


def element_stages(coefficients, bank, element, segments=SEGMENTS):
    """Every intermediate value of one element up to its drive target."""
    if coefficients is None:
        raise ModelError("coefficients are undetermined; commit a beam first")
    beta, kx, ky = coefficients
    x, y, r = element
    total = phase_sum(beta, kx, ky, x, y, r)
    phase_value = round_phase(total)
    angle, negative = fold(phase_value)
    cosine = interpolate_cosine(angle)
    depth = depth_from_cosine(cosine, negative)
    segment, fraction = curve_select(depth, segments)
    target = curve_target(depth, bank, segments)
    return Stages(total, phase_value, angle, negative, cosine, depth, segment, fraction, target)


def element_target(coefficients, bank, element, segments=SEGMENTS):
    return element_stages(coefficients, bank, element, segments).target


# ------------------------------------------------------------------------------
# Tile refresh
# ------------------------------------------------------------------------------

def tile_trace(coefficients, bank, elements, segments=SEGMENTS):
    """Stages, residuals and code of every element of one refresh of one tile."""
    trace = []
    residual = 0
    for element in elements:
        stages = element_stages(coefficients, bank, element, segments)
        code, new_residual = quantize(stages.target, residual)
        trace.append(Traced(*stages, residual, code, new_residual))
        residual = new_residual
    return trace


def tile_refresh(coefficients, bank, elements, segments=SEGMENTS):
    """Drive codes of one refresh of one tile, residual cleared at the first element."""
    return [item.code for item in tile_trace(coefficients, bank, elements, segments)]


# ------------------------------------------------------------------------------
# Coordinate and curve words
# ------------------------------------------------------------------------------

def pack_coordinate(x, y, r):
    check_signed(x, X_BITS, "x")
    check_signed(y, Y_BITS, "y")
    check_unsigned(r, R_BITS, "r")
    return (r << 26) | (to_unsigned(y, Y_BITS) << 13) | to_unsigned(x, X_BITS)


def unpack_coordinate(word):
    """Coordinate SRAM word {r, y, x}: returns (x, y, r)."""
    check_unsigned(word, COORDINATE_BITS, "coordinate word")
    return to_signed(word, X_BITS), to_signed(word >> 13, Y_BITS), (word >> 26) & 0x1FFF


def pack_record(base, slope):
    check_unsigned(base, BASE_BITS, "base")
    check_signed(slope, SLOPE_BITS, "slope")
    return (to_unsigned(slope, SLOPE_BITS) << 12) | base


def unpack_record(record):
    """Segment record {7'b0, slope, base}: returns (base, slope). Bits 31:25 are ignored."""
    check_unsigned(record, RECORD_BITS, "segment record")
    return record & 0xFFF, to_signed(record >> 12, SLOPE_BITS)


def pack_curve_word(even, odd):
    return (pack_record(*odd) << 32) | pack_record(*even)


def unpack_curve_word(word):
    """Curve SRAM word {record 2p+1, record 2p}: returns (even, odd) records."""
    check_unsigned(word, CURVE_WORD_BITS, "curve word")
    return unpack_record(word & 0xFFFFFFFF), unpack_record(word >> 32)


# ------------------------------------------------------------------------------
# Cascade messages
# ------------------------------------------------------------------------------

def pack_message(kind, hops, payload):
    check_unsigned(kind, 4, "kind")
    check_unsigned(hops, 4, "hops")
    check_unsigned(payload, 64, "payload")
    return (kind << 68) | (hops << 64) | payload


def unpack_message(message):
    """72-bit cascade message: returns (kind, hops, payload)."""
    check_unsigned(message, MESSAGE_BITS, "message")
    return message >> 68, (message >> 64) & 0xF, message & ((1 << 64) - 1)


def pack_coef_payload(beta, kx, ky):
    for name, value in (("beta", beta), ("kx", kx), ("ky", ky)):
        check_signed(value, COEFFICIENT_BITS, name)
    return ((to_unsigned(beta, 16) << 32)
            | (to_unsigned(kx, 16) << 16)
            | to_unsigned(ky, 16))


def unpack_coef_payload(payload):
    """COEF payload {16'b0, beta, kx, ky}: returns signed (beta, kx, ky)."""
    check_unsigned(payload, 64, "payload")
    return to_signed(payload >> 32, 16), to_signed(payload >> 16, 16), to_signed(payload, 16)


def pack_seg_payload(pair, even, odd):
    check_unsigned(pair, 4, "pair")
    return pack_curve_word(even, odd) | (pair << 25)


def unpack_seg_payload(payload):
    """SEG payload: returns (pair, even, odd). The zero fields are ignored."""
    check_unsigned(payload, 64, "payload")
    pair = (payload >> 25) & 0xF
    even = (payload & 0xFFF, to_signed(payload >> 12, SLOPE_BITS))
    odd = ((payload >> 32) & 0xFFF, to_signed(payload >> 44, SLOPE_BITS))
    return pair, even, odd


def coef_message(beta, kx, ky):
    return pack_message(KIND_COEF, 0, pack_coef_payload(beta, kx, ky))


def seg_message(tile, pair, even, odd):
    return pack_message(KIND_SEG, tile, pack_seg_payload(pair, even, odd))


SWAP_MESSAGE     = pack_message(KIND_SWAP, 0, 0)
FENCE_MESSAGE    = pack_message(KIND_FENCE, 0, 0)


# ------------------------------------------------------------------------------
# Register sequences
# ------------------------------------------------------------------------------

def coordinate_writes(tile, elements, first_word=0):
    """Register writes (address, data) that load (x, y, r) elements from first_word on."""
    check_unsigned(tile, 4, "tile")
    check_unsigned(first_word, 11, "word")
    writes = [(REG_COORD_PTR, (tile << 12) | first_word)]
    for x, y, r in elements:
        word = pack_coordinate(x, y, r)
        writes.append((REG_COORD_LO, word & 0x3FFFFFF))
        writes.append((REG_COORD_HI, word >> 26))
    return writes


def curve_writes(temperature, records):
    """Register writes (address, data) that load the (base, slope) records of one curve."""
    check_unsigned(temperature, 4, "temperature point")
    if len(records) % 2 or len(records) > 32:
        raise ValueError("a curve holds an even number of records, at most 32")
    writes = []
    for pair in range(len(records) // 2):
        word = pack_curve_word(records[2 * pair], records[2 * pair + 1])
        address = REG_CURVE + 2 * (TEMPERATURES * temperature + pair)
        writes.append((address, word & 0xFFFFFFFF))
        writes.append((address + 1, word >> 32))
    return writes


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare_codes(expected, observed):
    """Differences between two code lists as (element, expected, observed)."""
    differences = []
    for index in range(max(len(expected), len(observed))):
        want = expected[index] if index < len(expected) else None
        got = observed[index] if index < len(observed) else None
        if want != got:
            differences.append((index, want, got))
    return differences


def check_refresh(expected, observed, limit=8):
    """Raise Mismatch when the per-tile code lists of a refresh differ."""
    if len(expected) != len(observed):
        raise Mismatch(f"{len(observed)} tiles observed, {len(expected)} expected")
    lines = []
    total = 0
    for tile, (want, got) in enumerate(zip(expected, observed)):
        differences = compare_codes(want, got)
        total += len(differences)
        for index, want_code, got_code in differences[:limit - len(lines)]:
            lines.append(f"tile {tile} element {index}: expected {want_code}, observed {got_code}")
    if total:
        raise Mismatch(f"{total} drive codes differ\n" + "\n".join(lines))


# ------------------------------------------------------------------------------
# Tile state
# ------------------------------------------------------------------------------

class HpgTile:
    def __init__(self, segments=SEGMENTS):
        fraction_bits(segments)
        self.segments = segments
        self.shadow_coefficients = None
        self.active_coefficients = None
        self.banks = [[None] * segments, [None] * segments]
        self.select = 0
        self.armed = False

    @property
    def active_bank(self):
        return self.banks[self.select]

    @property
    def shadow_bank(self):
        return self.banks[1 - self.select]

    def receive(self, message):
        """One cascade hop: act on the message, return what leaves north or None."""
        kind, hops, payload = unpack_message(message)

        if kind == KIND_SEG:
            if hops:
                return pack_message(kind, hops - 1, payload)
            pair, even, odd = unpack_seg_payload(payload)
            if pair < self.segments // 2:
                self.shadow_bank[2 * pair] = even
                self.shadow_bank[2 * pair + 1] = odd
            return None

        if kind == KIND_COEF:
            self.shadow_coefficients = unpack_coef_payload(payload)
        elif kind == KIND_SWAP:
            self.armed = True
        return message

    def start_refresh(self):
        """elem_first actions: coefficient load at E0, armed exchange at E4."""
        self.active_coefficients = self.shadow_coefficients
        if self.armed:
            self.select ^= 1
            self.armed = False

    def run(self, elements):
        return tile_refresh(self.active_coefficients, self.active_bank, elements, self.segments)

    def compute_reset(self):
        self.active_coefficients = None
        self.select = 0
        self.armed = False


# ------------------------------------------------------------------------------
# System state
# ------------------------------------------------------------------------------

class HpgSystem:
    """Transaction-level model of hpg_top.

    Register accesses are applied in the order in which the RTL performs them.
    Where the outcome depends on cycle timing, the pieces are separate calls and
    the testbench picks the order: a commit is accept_commit then send_coef, an
    update is accept_update then send_update, and refresh sends nothing pending.
    Reads return None where the contract leaves the value open.
    """

    def __init__(self, segments=SEGMENTS):
        fraction_bits(segments)
        self.segments = segments
        self.tiles = [HpgTile(segments) for _ in range(TILES)]
        self.coordinate_sram = [[None] * WORDS for _ in range(TILES)]
        self.curve_sram = [None] * CURVE_WORDS
        self.compute_reset()
        self.config_reset()

    # --------------------------------------------------------------------------
    # Resets
    # --------------------------------------------------------------------------

    def compute_reset(self):
        """Compute reset alone. SRAMs, curve banks and shadow coefficients are kept."""
        self.elements = WORDS
        self.beta = 0
        self.kx = 0
        self.ky = 0
        self.holding = None
        self.commit_pending = False
        self.update_pending = False
        self.error = False
        self.overruns = 0
        self.sweep_count = 0

        # Reset values of the interface specification
        self.temperature = [0] * TILES
        self.pointer_valid = False
        self.pointer_tile = 0
        self.pointer_word = 0
        self.coordinate_staged = 0
        self.coordinate_staged_valid = False
        self.coordinate_latched_r = 0
        self.curve_staged = 0
        self.curve_staged_valid = False
        self.curve_latched_high = 0

        for tile in self.tiles:
            tile.compute_reset()

    def config_reset(self):
        """Configuration reset alone. The pointer and both staged low halves become invalid, the sweep count is kept."""
        self.pointer_valid = False
        self.coordinate_staged_valid = False
        self.curve_staged_valid = False

    # --------------------------------------------------------------------------
    # Register port
    # --------------------------------------------------------------------------

    def write(self, address, data):
        check_unsigned(address, 12, "address")
        check_unsigned(data, 32, "data")

        if address == REG_COMMAND:
            if data & COMMAND_CLEAR:
                self.error = False
                self.overruns = 0
            if data & COMMAND_COMMIT:
                self.accept_commit()
            if data & COMMAND_UPDATE:
                self.accept_update()

        elif address == REG_ELEMENTS:
            count = data & 0xFFF
            if 1 <= count <= WORDS:
                self.elements = count

        elif address == REG_BETA:
            self.beta = data & 0xFFFF
        elif address == REG_KX:
            self.kx = data & 0xFFFF
        elif address == REG_KY:
            self.ky = data & 0xFFFF

        elif REG_TEMP0 <= address < REG_TEMP0 + TILES:
            self.finish_update_before_write()
            self.temperature[address - REG_TEMP0] = data & 0xFF

        elif address == REG_COORD_PTR:
            self.pointer_tile = (data >> 12) & 0xF
            self.pointer_word = data & 0x7FF
            self.pointer_valid = self.pointer_tile < TILES

        elif address == REG_COORD_LO:
            self.coordinate_staged = data & 0x3FFFFFF
            self.coordinate_staged_valid = True

        elif address == REG_COORD_HI:
            if not (self.pointer_valid and self.coordinate_staged_valid):
                self.error = True
                return
            word = ((data & 0x1FFF) << 26) | self.coordinate_staged
            self.coordinate_sram[self.pointer_tile][self.pointer_word] = word
            self.pointer_word = (self.pointer_word + 1) % WORDS

        elif REG_CURVE <= address <= REG_CURVE_LAST:
            self.finish_update_before_write()
            index = (address - REG_CURVE) >> 1
            if address & 1 == 0:
                self.curve_staged = data
                self.curve_staged_valid = True
            elif not self.curve_staged_valid:
                self.error = True
            else:
                self.curve_sram[index] = (data << 32) | self.curve_staged

    def read(self, address):
        check_unsigned(address, 12, "address")

        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return self.status()
        if address == REG_ELEMENTS:
            return self.elements
        if address == REG_BETA:
            return self.beta
        if address == REG_KX:
            return self.kx
        if address == REG_KY:
            return self.ky
        if address == REG_SWEEPS:
            return self.sweep_count
        if REG_TEMP0 <= address < REG_TEMP0 + TILES:
            return self.temperature[address - REG_TEMP0]

        if address == REG_COORD_PTR:
            if self.pointer_tile is None:
                return None
            return (self.pointer_tile << 12) | self.pointer_word

        if address == REG_COORD_LO:
            if not self.pointer_valid:
                self.error = True
                return 0
            word = self.coordinate_sram[self.pointer_tile][self.pointer_word]
            if word is None:
                self.coordinate_latched_r = None
                return None
            self.coordinate_latched_r = word >> 26
            return word & 0x3FFFFFF

        # No error for this read, and an invalid pointer does not move.
        if address == REG_COORD_HI:
            value = self.coordinate_latched_r
            if self.pointer_valid and self.pointer_word is not None:
                self.pointer_word = (self.pointer_word + 1) % WORDS
            return value

        if REG_CURVE <= address <= REG_CURVE_LAST:
            if address & 1:
                return self.curve_latched_high
            word = self.curve_sram[(address - REG_CURVE) >> 1]
            if word is None:
                self.curve_latched_high = None
                return None
            self.curve_latched_high = word >> 32
            return word & 0xFFFFFFFF

        return 0

    def status(self):
        """STATUS as in a quiet system. Only the bits of STATUS_STABLE_MASK are timing-free."""
        value = self.overruns << 8
        if self.commit_pending:
            value |= STATUS_COMMIT_BUSY
        if self.update_pending:
            value |= STATUS_UPDATE_BUSY
        if self.armed:
            value |= STATUS_ARMED
        if self.error:
            value |= STATUS_ERROR
        return value

    def note_overrun(self):
        """A trigger arrived while one was already held."""
        self.overruns = min(255, self.overruns + 1)

    # --------------------------------------------------------------------------
    # Beam commit
    # --------------------------------------------------------------------------

    def accept_commit(self):
        """Take BETA, KX and KY into the holding set. A commit still waiting is sent first."""
        if self.commit_pending:
            self.send_coef()
        self.holding = (to_signed(self.beta, 16), to_signed(self.kx, 16), to_signed(self.ky, 16))
        self.commit_pending = True

    def send_coef(self):
        """Send COEF and FENCE. The testbench decides whether this precedes a racing sweep start."""
        if not self.commit_pending:
            raise ModelError("no commit is waiting")
        self.cascade(coef_message(*self.holding))
        self.cascade(FENCE_MESSAGE)
        self.commit_pending = False

    def commit(self):
        self.accept_commit()
        self.send_coef()

    # --------------------------------------------------------------------------
    # Curve update
    # --------------------------------------------------------------------------

    @property
    def armed(self):
        return any(tile.armed for tile in self.tiles)

    def accept_update(self):
        """Start an update. An update still in progress is finished first."""
        if self.update_pending:
            self.send_update()
        self.update_pending = True

    def update_messages(self):
        """SEG messages of every tile, then SWAP and FENCE. The SEG order is free."""
        messages = []
        for tile in range(TILES):
            bank = blend_curve(self.curve_sram, self.temperature[tile], self.segments)
            for pair in range(self.segments // 2):
                messages.append(seg_message(tile, pair, bank[2 * pair], bank[2 * pair + 1]))
        messages.append(SWAP_MESSAGE)
        messages.append(FENCE_MESSAGE)
        return messages

    def send_update(self):
        """Blend into every shadow bank and arm. Raises while an earlier exchange is armed."""
        if not self.update_pending:
            raise ModelError("no update is waiting")
        if self.armed:
            raise ModelError("an exchange is armed, so the first SEG waits for a sweep start")
        for message in self.update_messages():
            self.cascade(message)
        self.update_pending = False

    def update(self):
        self.accept_update()
        self.send_update()

    def finish_update_before_write(self):
        # TEMP and CURVE writes are acknowledged only after the update has sent its SWAP.
        if self.update_pending:
            self.send_update()

    def settle(self):
        """Send whatever is waiting, as a quiet system would before the next trigger."""
        if self.commit_pending:
            self.send_coef()
        if self.update_pending and not self.armed:
            self.send_update()

    # --------------------------------------------------------------------------
    # Cascade and refresh
    # --------------------------------------------------------------------------

    def cascade(self, message):
        """Pass a message from tile 0 to tile 11, return what leaves tile 11 or None."""
        for tile in self.tiles:
            message = tile.receive(message)
            if message is None:
                return None
        return message

    def refresh(self):
        """One sweep of words 0 to N-1 on every tile; returns twelve code lists.

        A SWEEPS read that the RTL performs in the cycle of the sweep start
        belongs before this call.
        """
        count = self.elements
        sweeps = []
        for index in range(TILES):
            words = self.coordinate_sram[index][:count]
            if None in words:
                raise ModelError(f"tile {index} coordinate word {words.index(None)} never written")
            sweeps.append([unpack_coordinate(word) for word in words])

        self.sweep_count = (self.sweep_count + 1) % SWEEPS_WRAP
        codes = []
        for tile, elements in zip(self.tiles, sweeps):
            tile.start_refresh()
            codes.append(tile.run(elements))
        return codes

    # --------------------------------------------------------------------------
    # Direct loading
    # --------------------------------------------------------------------------

    def load_coordinates(self, tile, elements, first_word=0):
        for offset, (x, y, r) in enumerate(elements):
            self.coordinate_sram[tile][(first_word + offset) % WORDS] = pack_coordinate(x, y, r)

    def load_curve(self, temperature, records):
        for pair in range(len(records) // 2):
            word = pack_curve_word(records[2 * pair], records[2 * pair + 1])
            self.curve_sram[TEMPERATURES * temperature + pair] = word


# ------------------------------------------------------------------------------
# Curve update timing
# ------------------------------------------------------------------------------

# Cycle figures of the specification, sections 5.5 and 6
READ_AHEAD       = 4     # pairs read and not yet sent
SEG_AFTER_UPPER  = 5     # upper read to the first cycle its SEG can leave
HOLD_RELEASE     = 10    # sweep start to the first cycle of a held SEG, COEF or SWAP
TRIGGER_TO_START = 1     # trigger sample to its sweep start, from idle
START_TO_CODE    = 12    # sweep start to the edge of the first drive code
FENCE_TO_START   = 29    # FENCE chosen to the first cycle a sweep can start


def update_schedule(pairs, first_read, release=0):
    """Cycles of the SEGs of an update that meets no other traffic, and the cycle of its SWAP.

    Reads may start in cycle first_read and no SEG leaves before cycle release.
    A lower read waits while READ_AHEAD pairs are ahead, but the upper read of a
    pair always follows its lower read in the next cycle.
    """
    lower = []
    upper = []
    sent = []
    cycle = first_read
    while len(sent) < pairs:
        ahead = len(lower) - len(sent)
        ready = len(sent) < len(upper) and cycle >= max(release, upper[len(sent)] + SEG_AFTER_UPPER)
        if len(upper) < len(lower):
            upper.append(cycle)
        elif len(lower) < pairs and ahead < READ_AHEAD:
            lower.append(cycle)
        if ready:
            sent.append(cycle)
        cycle += 1
    return sent, sent[-1] + 1


def held_update_race(segments=SEGMENTS, performed=-100):
    """A second trigger after a held update, in edges from the trigger that performs the exchange.

    The UPDATE write was performed in cycle performed, early enough for the
    update to hold READ_AHEAD pairs. Returns the last trigger edge whose
    refresh still runs on the old curves, the edge of that refresh's first
    code, and the edge of the first code when the trigger comes one edge later
    and waits for the FENCE.
    """
    pairs = TILES * segments // 2
    start = TRIGGER_TO_START
    _, swap = update_schedule(pairs, performed + 1, start + HOLD_RELEASE)
    last_old = swap - TRIGGER_TO_START
    old_code = swap + START_TO_CODE
    new_code = swap + 1 + FENCE_TO_START + START_TO_CODE
    return last_old, old_code, new_code

# Ulva-TKA reference model

import struct

KEYS = 256
TOP = 16
HEADS = 4
DIMS = 64
KV_ROWS = 1024
SKETCH_ROWS = 32
LOAD_BEATS = KV_ROWS + SKETCH_ROWS
GROUP_BEATS = 18

FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0

# Fixed-point resolutions (fraction bits)
SCORE_FRAC = 21
EXP_FRAC = 23
WEIGHT_FRAC = 15
OUTPUT_FRAC = 24

LOG2E = 1512775
LN2 = 181704
LN2_SQUARED_HALF = 62974

EXP_TABLE = (
    0x800000, 0x7D41D9, 0x7A92BF, 0x77F25D, 0x756063, 0x72DC83, 0x70666F, 0x6DFDDC,
    0x6BA27E, 0x69540F, 0x671246, 0x64DCDF, 0x62B395, 0x609626, 0x5E8452, 0x5C7DD8,
    0x5A827A, 0x5891FB, 0x56AC1F, 0x54D0AD, 0x52FF6B, 0x513822, 0x4F7A99, 0x4DC69D,
    0x4C1BF8, 0x4A7A78, 0x48E1EA, 0x47521D, 0x45CAE1, 0x444C07, 0x42D562, 0x4166C3,
)


# FP8 E4M3

def _decode_fp8(byte):
    sign = byte >> 7
    exponent = (byte >> 3) & 0xF
    mantissa = byte & 0x7
    if exponent == 0xF and mantissa == 0x7:
        return True, 0
    significand = mantissa if exponent == 0 else 8 + mantissa
    magnitude = significand << (max(exponent, 1) - 1)
    return False, -magnitude if sign else magnitude


_FP8 = tuple(_decode_fp8(code) for code in range(256))


def decode_fp8(byte):
    """Return (is_nan, value) with the value in units of 2^-9."""
    return _FP8[byte & 0xFF]


# Rounding to binary floating point

def round_float(value, frac_bits, man_bits, exp_bits):
    """Round value * 2^-frac_bits to a normal binary float, nearest even."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value

    # Keep man_bits + 1 significant bits
    shift = magnitude.bit_length() - (man_bits + 1)
    if shift > 0:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand >> (man_bits + 1):
            significand >>= 1
            shift += 1
    else:
        significand = magnitude << -shift

    # Pack
    bias = (1 << (exp_bits - 1)) - 1
    exponent = shift - frac_bits + man_bits + bias
    if not 0 < exponent < (1 << exp_bits) - 1:
        raise ValueError("value %d * 2^-%d is outside the normal range" % (value, frac_bits))
    mantissa = significand & ((1 << man_bits) - 1)
    return (sign << (man_bits + exp_bits)) | (exponent << man_bits) | mantissa


def fp32_round(value, frac_bits):
    return round_float(value, frac_bits, 23, 8)


def bf16_round(value, frac_bits):
    return round_float(value, frac_bits, 7, 8)


def fp32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x7FFFFF) != 0


def fp32_to_fixed(bits, frac_bits):
    """Return an FP32 pattern as an exact integer in units of 2^-frac_bits."""
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0xFF:
        raise ValueError("FP32 0x%08X is not finite" % bits)
    if exponent == 0:
        if mantissa:
            raise ValueError("FP32 0x%08X is subnormal" % bits)
        return 0
    significand = mantissa | 0x800000
    shift = exponent - 150 + frac_bits
    if shift >= 0:
        magnitude = significand << shift
    else:
        if significand & ((1 << -shift) - 1):
            raise ValueError("FP32 0x%08X is not a multiple of 2^-%d" % (bits, frac_bits))
        magnitude = significand >> -shift
    return -magnitude if bits >> 31 else magnitude


def fp32_to_float(bits):
    return struct.unpack(">f", (bits & 0xFFFFFFFF).to_bytes(4, "big"))[0]


def bf16_to_float(bits):
    return fp32_to_float((bits & 0xFFFF) << 16)


# Sketch scores and ranking

def _sketch_channels(word):
    channels = []
    for channel in range(8):
        nibble = (word >> (4 * channel)) & 0xF
        channels.append(nibble - 16 if nibble & 0x8 else nibble)
    return channels


def sketch_score(query_word, key_word):
    """Exact dot product of two INT4 sketches, a signed integer from -448 to 512."""
    query = _sketch_channels(query_word)
    key = _sketch_channels(key_word)
    return sum(a * b for a, b in zip(query, key))


def rank_head(query_word, key_words):
    """Return the 16 best key indices, best first, ties to the lower index."""
    query = _sketch_channels(query_word)
    scores = []
    for index, word in enumerate(key_words):
        key = _sketch_channels(word)
        scores.append((-sum(a * b for a, b in zip(query, key)), index))
    scores.sort()
    return [index for _, index in scores[:TOP]]


# QK scores

def qk_accumulate(q_bytes, k_bytes):
    """Return (is_nan, acc) with acc the exact dot product in units of 2^-18."""
    is_nan = False
    acc = 0
    for q_code, k_code in zip(q_bytes, k_bytes):
        q_nan, q_value = _FP8[q_code]
        k_nan, k_value = _FP8[k_code]
        is_nan = is_nan or q_nan or k_nan
        acc += q_value * k_value
    return is_nan, acc


def qk_score(q_bytes, k_bytes):
    """FP32 pattern of the dot product scaled by 1/8."""
    if len(q_bytes) != DIMS or len(k_bytes) != DIMS:
        raise ValueError("a query and a key have 64 bytes")
    is_nan, acc = qk_accumulate(q_bytes, k_bytes)
    if is_nan:
        return FP32_NAN
    return fp32_round(acc, SCORE_FRAC)


# Softmax

def exp_fixed(distance):
    """exp(-d) as UQ1.23 for d = distance * 2^-21 >= 0."""
    if distance < 0:
        raise ValueError("the exponential takes a non-negative distance")
    if distance >= 32 << SCORE_FRAC:
        return 0
    dq = distance >> (SCORE_FRAC - 18)

    # Split d * log2(e) into whole and fraction
    t = (dq * LOG2E) >> 20
    n = t >> 18
    f = t & 0x3FFFF
    if n >= 24:
        return 0

    # Table and polynomial for 2^-f
    i = f >> 13
    r = f & 0x1FFF
    p = (1 << 36) - LN2 * r + ((LN2_SQUARED_HALF * r * r) >> 18)
    return ((EXP_TABLE[i] * p) >> 36) >> n


def weight_round(exp_value, total):
    """exp_value / total as UQ1.15, nearest even."""
    quotient, remainder = divmod(exp_value << WEIGHT_FRAC, total)
    if 2 * remainder > total or (2 * remainder == total and quotient & 1):
        quotient += 1
    return quotient


def softmax(score_bits):
    """Softmax of one head's 16 FP32 scores, in the order given."""
    if len(score_bits) != TOP:
        raise ValueError("a head has 16 scores")
    if any(fp32_is_nan(bits) for bits in score_bits):
        return dict(weights=[0] * TOP, max=FP32_NAN, sum=FP32_NAN, nan=True, exps=[0] * TOP)

    # Work on the rounded scores as exact fixed point
    scores = [fp32_to_fixed(bits, SCORE_FRAC) for bits in score_bits]
    maximum = max(scores)
    exps = [exp_fixed(maximum - score) for score in scores]
    total = sum(exps)

    weights = [weight_round(value, total) for value in exps]
    return dict(
        weights=weights,
        max=fp32_round(maximum, SCORE_FRAC),
        sum=fp32_round(total, EXP_FRAC),
        nan=False,
        exps=exps,
    )


# PV and outputs

def pv(weights, v_rows, nan):
    """64 BF16 outputs from 16 UQ1.15 weights and 16 V rows of 64 bytes."""
    if nan:
        return [BF16_NAN] * DIMS
    if len(weights) != TOP or len(v_rows) != TOP:
        raise ValueError("a head has 16 weights and 16 V rows")
    outputs = []
    for dim in range(DIMS):
        is_nan = False
        acc = 0
        for weight, row in zip(weights, v_rows):
            v_nan, v_value = _FP8[row[dim]]
            is_nan = is_nan or v_nan
            acc += weight * v_value
        outputs.append(BF16_NAN if is_nan else bf16_round(acc, OUTPUT_FRAC))
    return outputs


# Window

def _row_bytes(data):
    return (data & ((1 << 256) - 1)).to_bytes(32, "little")


class Window:
    """One window load: per-key K and V bytes and sketch words."""

    def __init__(self, beats):
        if isinstance(beats, dict):
            beats = beats.items()
        rows = {}
        for address, data in beats:
            if address >= LOAD_BEATS:
                continue
            if address in rows:
                raise ValueError("window address %d written twice" % address)
            rows[address] = data
        missing = [address for address in range(LOAD_BEATS) if address not in rows]
        if missing:
            raise ValueError("window has %d unwritten addresses, first %d"
                             % (len(missing), missing[0]))

        self.k = []
        self.v = []
        for key in range(KEYS):
            parts = [_row_bytes(rows[4 * key + part]) for part in range(4)]
            self.k.append(parts[0] + parts[1])
            self.v.append(parts[2] + parts[3])
        self.sketch = []
        for row in range(SKETCH_ROWS):
            data = rows[KV_ROWS + row]
            for lane in range(8):
                self.sketch.append((data >> (32 * lane)) & 0xFFFFFFFF)

    @classmethod
    def from_keys(cls, k, v, sketch):
        if len(k) != KEYS or len(v) != KEYS or len(sketch) != KEYS:
            raise ValueError("a window has 256 keys")
        rows = {}
        for key in range(KEYS):
            if len(k[key]) != DIMS or len(v[key]) != DIMS:
                raise ValueError("key %d needs 64 K and 64 V bytes" % key)
            for half in range(2):
                rows[4 * key + half] = int.from_bytes(bytes(k[key][32 * half:32 * half + 32]), "little")
                rows[4 * key + 2 + half] = int.from_bytes(bytes(v[key][32 * half:32 * half + 32]), "little")
        for row in range(SKETCH_ROWS):
            data = 0
            for lane in range(8):
                data |= (sketch[8 * row + lane] & 0xFFFFFFFF) << (32 * lane)
            rows[KV_ROWS + row] = data
        return cls(rows)

    def row(self, address):
        """The 256-bit data of one window address."""
        if KV_ROWS <= address < LOAD_BEATS:
            data = 0
            for lane in range(8):
                data |= self.sketch[8 * (address - KV_ROWS) + lane] << (32 * lane)
            return data
        if not 0 <= address < KV_ROWS:
            raise ValueError("address %d is not a window row" % address)
        key = address >> 2
        part = address & 3
        source = self.k[key] if part < 2 else self.v[key]
        offset = 32 * (part & 1)
        return int.from_bytes(source[offset:offset + 32], "little")

    def beats(self, order=None):
        """The load as (address, data) beats, sketch rows first unless order is given."""
        if order is None:
            order = list(range(KV_ROWS, LOAD_BEATS)) + list(range(KV_ROWS))
        return [(address, self.row(address)) for address in order]


# Group

class Group:
    """One group of 18 query beats: the last flag, four sketch words and four queries."""

    def __init__(self, beats):
        beats = list(beats)
        if len(beats) != GROUP_BEATS:
            raise ValueError("a group has 18 beats")
        self.header = beats[0]
        self.last = bool(beats[0] & 1)
        self.sketch_words = [(beats[1] >> (32 * head)) & 0xFFFFFFFF for head in range(HEADS)]
        self.queries = []
        for head in range(HEADS):
            query = b"".join((beats[2 + 4 * head + block] & ((1 << 128) - 1)).to_bytes(16, "little")
                             for block in range(4))
            self.queries.append(query)

    @classmethod
    def from_heads(cls, last, sketch_words, queries):
        if len(sketch_words) != HEADS or len(queries) != HEADS:
            raise ValueError("a group has four heads")
        beats = [1 if last else 0]
        beats.append(sum((word & 0xFFFFFFFF) << (32 * head) for head, word in enumerate(sketch_words)))
        for head in range(HEADS):
            query = bytes(queries[head])
            if len(query) != DIMS:
                raise ValueError("head %d needs 64 query bytes" % head)
            for block in range(4):
                beats.append(int.from_bytes(query[16 * block:16 * block + 16], "little"))
        return cls(beats)

    def beats(self):
        beats = [self.header]
        beats.append(sum(word << (32 * head) for head, word in enumerate(self.sketch_words)))
        for query in self.queries:
            for block in range(4):
                beats.append(int.from_bytes(query[16 * block:16 * block + 16], "little"))
        return beats


# Results

def head_result(query_word, q_bytes, window, head=0):
    """Full result of one head: keys, scores, weights, max, sum and outputs."""
    keys = rank_head(query_word, window.sketch)
    scores = [qk_score(q_bytes, window.k[key]) for key in keys]
    soft = softmax(scores)
    outputs = pv(soft["weights"], [window.v[key] for key in keys], soft["nan"])
    return dict(
        head=head,
        keys=keys,
        scores=scores,
        exps=soft["exps"],
        weights=soft["weights"],
        nan=soft["nan"],
        max=soft["max"],
        sum=soft["sum"],
        outputs=outputs,
    )


def group_heads(window, group):
    return [head_result(group.sketch_words[head], group.queries[head], window, head)
            for head in range(HEADS)]


def result_beats(result):
    """The four (res_data, res_side) beats of one head."""
    side = (result["sum"] << 32) | result["max"]
    beats = []
    for beat in range(4):
        data = 0
        for lane in range(16):
            data |= result["outputs"][16 * beat + lane] << (16 * lane)
        beats.append((data, side))
    return beats


def group_results(window, group):
    """The 16 result beats of a group, heads 0 to 3 and beats 0 to 3."""
    beats = []
    for result in group_heads(window, group):
        beats.extend(result_beats(result))
    return beats


# Streams and window binding

class Engine:
    """Accepted stream beats in, result beats out, in the engine's order.

    A load that writes an address twice is undefined, and the 16 beats of
    every group bound to it come out as (None, None).
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.windows = []
        self.groups = []
        self.bad_address = False
        self._window_index = 0
        self._next_group = 0
        self._query_beats = []
        self._load_rows = {}
        self._load_valid = True
        self._kv_beats = 0
        self._sketch_beats = 0

    def add_load(self, window):
        self.windows.append(window)

    def add_group(self, group):
        self.groups.append((group, self._window_index))
        if group.last:
            self._window_index += 1

    def query_beat(self, data):
        self._query_beats.append(data)
        if len(self._query_beats) == GROUP_BEATS:
            self.add_group(Group(self._query_beats))
            self._query_beats = []

    def window_beat(self, address, data):
        if address >= LOAD_BEATS:
            self.bad_address = True
            return
        if address < KV_ROWS:
            self._kv_beats += 1
        else:
            self._sketch_beats += 1
        if address in self._load_rows:
            self._load_valid = False
        self._load_rows[address] = data

        # Close the load on its last counted beat
        if self._kv_beats >= KV_ROWS and self._sketch_beats >= SKETCH_ROWS:
            complete = self._load_valid and len(self._load_rows) == LOAD_BEATS
            self.add_load(Window(self._load_rows) if complete else None)
            self._load_rows = {}
            self._load_valid = True
            self._kv_beats = 0
            self._sketch_beats = 0

    @property
    def loads(self):
        return len(self.windows)

    def results(self):
        """Result beats that have become due since the last call."""
        beats = []
        while self._next_group < len(self.groups):
            group, window_index = self.groups[self._next_group]
            if window_index >= len(self.windows):
                break
            window = self.windows[window_index]
            if window is None:
                beats.extend([(None, None)] * 16)
            else:
                beats.extend(group_results(window, group))
            self._next_group += 1
        return beats


def run_stream(loads, groups):
    """Result beats for groups bound to loads in order by the header's last bit."""
    engine = Engine()
    for window in loads:
        engine.add_load(window)
    for group in groups:
        engine.add_group(group)
    return engine.results()

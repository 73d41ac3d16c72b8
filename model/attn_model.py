# -----------------------------------------------------------------------------
# attn_model.py : bit-exact reference model of the engine
# -----------------------------------------------------------------------------

import bisect
from fractions import Fraction

# -----------------------------------------------------------------------------
# Sizes and formats
# -----------------------------------------------------------------------------

ROWS         = 4
DIMS         = 32
TILES        = 8
TILE_DIMS    = 4
KEYS         = 256
CODES        = 256

SCORE_FRAC   = 18
WEIGHT_FRAC  = 15
ACC_FRAC     = 24
EXP2_ENTRIES = 64
EXP2_SCALE   = 1 << 20
SHIFT_CLEAR  = 63

PARTIAL_BITS = 39
SCORE_BITS   = 43
MAXIMUM_BITS = 25
BIAS_BITS    = 32
WEIGHT_BITS  = 16
SUM_BITS     = 24
ACC_BITS     = 44

FP8_NAN      = 0x7F
CHECK_RANGES = True


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


def check_range(value, bits, signed, what):
    if not CHECK_RANGES:
        return
    inside = fits_signed(value, bits) if signed else fits_unsigned(value, bits)
    if not inside:
        raise OverflowError(f"{what} = {value} does not fit {bits} bits")


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# -----------------------------------------------------------------------------
# FP8 E4M3 operands
# -----------------------------------------------------------------------------

def is_nan(byte):
    return byte & 0x7F == FP8_NAN


def decode_fp8(byte):
    """Return (sign, integer mantissa, exponent); NaN decodes as +0."""
    if is_nan(byte):
        return 0, 0, -9
    sign = byte >> 7 & 1
    exponent_field = byte >> 3 & 0xF
    mantissa_field = byte & 0x7
    if exponent_field == 0:
        return sign, mantissa_field, -9
    return sign, 8 + mantissa_field, exponent_field - 10


def fp8_value(byte):
    sign, mantissa, exponent = decode_fp8(byte)
    value = Fraction(mantissa) * Fraction(2) ** exponent
    return -value if sign else value


FP8_MAGNITUDES = sorted((float(fp8_value(byte)), byte) for byte in range(FP8_NAN))


def fp8_from_float(value):
    """Nearest FP8 encoding of a float; used to build test data."""
    magnitude = abs(value)
    place = bisect.bisect_left(FP8_MAGNITUDES, (magnitude, -1))
    candidates = [FP8_MAGNITUDES[index] for index in (place - 1, place) if 0 <= index < len(FP8_MAGNITUDES)]
    byte = min(candidates, key=lambda item: abs(item[0] - magnitude))[1]
    return byte | (0x80 if value < 0 else 0)


# -----------------------------------------------------------------------------
# Scores (tile and center)
# -----------------------------------------------------------------------------

def product(q_byte, k_byte):
    q_sign, q_mantissa, q_exponent = decode_fp8(q_byte)
    k_sign, k_mantissa, k_exponent = decode_fp8(k_byte)
    magnitude = (q_mantissa * k_mantissa) << (q_exponent + k_exponent + 18)
    check_range(magnitude, 36, False, "product")
    return -magnitude if q_sign ^ k_sign else magnitude


def partial_score(q_row, k_key, tile):
    dims = range(TILE_DIMS * tile, TILE_DIMS * tile + TILE_DIMS)
    total = sum(product(q_row[d], k_key[d]) for d in dims)
    check_range(total, PARTIAL_BITS, True, "partial score")
    return total


def row_score(q_row, k_key, bias):
    total = sum(partial_score(q_row, k_key, tile) for tile in range(TILES)) + bias
    check_range(total, SCORE_BITS, True, "row score")
    return total


# -----------------------------------------------------------------------------
# Running maximum and exp2
# -----------------------------------------------------------------------------

def exp2_table():
    return [int(2.0 ** (index / EXP2_ENTRIES) * EXP2_SCALE + 0.5) for index in range(EXP2_ENTRIES + 1)]


EXP2_TABLE = exp2_table()


def exp2_weight(fraction, down_shift):
    index = fraction >> 12
    remainder = fraction & 0xFFF
    base = EXP2_TABLE[index]
    step = EXP2_TABLE[index + 1] - base
    interpolated = base + (step * remainder >> 12)
    if 5 + down_shift >= 22:
        return 0
    return interpolated >> (5 + down_shift)


def maximum_step(score, maximum, first):
    """Return (new maximum, shift, weight) for one key of one row."""
    floor_part = score >> SCORE_FRAC
    fraction = score & ((1 << SCORE_FRAC) - 1)
    check_range(floor_part, MAXIMUM_BITS, True, "floor of score")
    if first:
        return floor_part, 0, exp2_weight(fraction, 0)
    if floor_part > maximum:
        return floor_part, min(floor_part - maximum, SHIFT_CLEAR), exp2_weight(fraction, 0)
    return maximum, 0, exp2_weight(fraction, min(maximum - floor_part, SHIFT_CLEAR))


def rescale(value, shift):
    return 0 if shift == SHIFT_CLEAR else value >> shift


def value_term(weight, v_byte):
    sign, mantissa, exponent = decode_fp8(v_byte)
    magnitude = (weight * mantissa) << (exponent + 9)
    return -magnitude if sign else magnitude


# -----------------------------------------------------------------------------
# Result rounding (normalizer)
# -----------------------------------------------------------------------------

def divide_half_even(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


def floor_log2_ratio(numerator, denominator):
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = numerator < denominator << exponent
    else:
        below = numerator << -exponent < denominator
    return exponent - 1 if below else exponent


def bf16_from_ratio(numerator, denominator, negative):
    """BF16 of numerator / denominator (both positive integers), ties to even."""
    exponent = floor_log2_ratio(numerator, denominator)
    if exponent >= 7:
        mantissa = divide_half_even(numerator, denominator << (exponent - 7))
    else:
        mantissa = divide_half_even(numerator << (7 - exponent), denominator)
    if mantissa == 256:
        mantissa = 128
        exponent += 1
    biased = exponent + 127
    if not 1 <= biased <= 254:
        raise OverflowError(f"result exponent {exponent} out of the normal range")
    return (int(negative) << 15) | (biased << 7) | (mantissa & 0x7F)


def result_bf16(accumulator, running_sum):
    if accumulator == 0:
        return 0x0000
    return bf16_from_ratio(abs(accumulator), running_sum << 9, accumulator < 0)


def bf16_value(bits):
    if bits & 0x7FFF == 0:
        return Fraction(0)
    exponent = (bits >> 7 & 0xFF) - 127
    value = Fraction(128 + (bits & 0x7F), 128) * Fraction(2) ** exponent
    return -value if bits >> 15 else value


# -----------------------------------------------------------------------------
# One query block against one node tile
# -----------------------------------------------------------------------------

def run_block(q_rows, keys, values, codes, bias_table, nodes):
    """q_rows[r][d], keys[j][d], values[j][d]: FP8 bytes; codes[j][r]: bias address.

    Returns (results[r][d] as BF16 words, nan_seen).
    """
    nan_seen = any(is_nan(byte) for row in q_rows for byte in row)
    results = []
    for row in range(ROWS):
        maximum = None
        running_sum = 0
        accumulators = [0] * DIMS
        for key in range(nodes):
            first = key == 0
            score = row_score(q_rows[row], keys[key], bias_table[codes[key][row]])
            maximum, shift, weight = maximum_step(score, maximum, first)
            check_range(weight, WEIGHT_BITS, False, "weight")
            running_sum = weight if first else rescale(running_sum, shift) + weight
            check_range(running_sum, SUM_BITS, False, "running sum")
            for dim in range(DIMS):
                term = value_term(weight, values[key][dim])
                accumulator = term if first else rescale(accumulators[dim], shift) + term
                check_range(accumulator, ACC_BITS, True, "accumulator")
                accumulators[dim] = accumulator
        results.append([result_bf16(accumulators[dim], running_sum) for dim in range(DIMS)])
    for key in range(nodes):
        if any(is_nan(byte) for byte in keys[key] + values[key]):
            nan_seen = True
    return results, nan_seen


def output_beats(results):
    beats = []
    for row in range(ROWS):
        for group in range(DIMS // 8):
            beat = 0
            for lane in range(8):
                beat |= results[row][8 * group + lane] << (16 * lane)
            beats.append(beat)
    return beats


def reference_block(q_rows, keys, values, codes, bias_table, nodes):
    """Real-valued softmax attention of one block, for cross-checks only."""
    outputs = []
    for row in range(ROWS):
        scores = []
        for key in range(nodes):
            dot = sum(float(fp8_value(q_rows[row][d]) * fp8_value(keys[key][d])) for d in range(DIMS))
            scores.append(dot + bias_table[codes[key][row]] / 2.0 ** SCORE_FRAC)
        peak = max(scores)
        weights = [2.0 ** (score - peak) for score in scores]
        total = sum(weights)
        outputs.append([
            sum(weights[key] * float(fp8_value(values[key][dim])) for key in range(nodes)) / total
            for dim in range(DIMS)
        ])
    return outputs


# -----------------------------------------------------------------------------
# Stimulus commands, tags, registers
# -----------------------------------------------------------------------------

OP_END      = 0x00
OP_LOAD     = 0x01
OP_WRITE    = 0x02
OP_START    = 0x03
OP_WAIT     = 0x04
OP_READ     = 0x05

TAG_K       = 0
TAG_V       = 1
TAG_Q       = 2
TAG_CODES   = 3
TAG_BIAS    = 4

REG_ID          = 0x00
REG_NODES       = 0x04
REG_BLOCKS      = 0x08
REG_STATUS      = 0x0C
REG_ERRORS      = 0x10
REG_BLOCKS_DONE = 0x14

ERROR_TAG   = 1 << 0
ERROR_KV    = 1 << 1
ERROR_Q     = 1 << 2
ERROR_CODES = 1 << 3
ERROR_BIAS  = 1 << 4
ERROR_START = 1 << 5
ERROR_NAN   = 1 << 6

ID_VALUE    = 0x4D410000 | ROWS
KV_BEATS    = 512
Q_BEATS     = 2 * ROWS
CODES_BEATS = 64
BIAS_BEATS  = 64
CODE_LAG    = 3

# Latency bounds of the design that the stream proofs rest on (core cycles)
START_LATENCY    = 8
CODES_HELD       = 16
CODES_FIFO_DRAIN = 4 * CODES_HELD
COPY_LATENCY     = 16
DRAIN_CYCLES     = ROWS * DIMS + 16
OUTPUT_LATENCY   = 16
REGISTER_CYCLES  = 40
PIPELINE_STAGES  = 16


class Command:
    def __init__(self, op, arg=0, payload=0):
        self.op = op
        self.arg = arg
        self.payload = payload

    def hex(self):
        return f"{self.op:02x}{self.arg:02x}{self.payload:032x}"


class StreamError(Exception):
    pass


def pack_bytes(values):
    word = 0
    for lane, byte in enumerate(values):
        word |= (byte & 0xFF) << (8 * lane)
    return word


def unpack_bytes(word, count):
    return [word >> (8 * lane) & 0xFF for lane in range(count)]


def kv_beats(keys, values):
    """K and V beats of one bank, alternating K and V."""
    beats = []
    for number in range(KV_BEATS):
        key, half = number >> 1, number & 1
        beats.append((TAG_K, pack_bytes(keys[key][16 * half:16 * half + 16])))
        beats.append((TAG_V, pack_bytes(values[key][16 * half:16 * half + 16])))
    return beats


def q_beats(q_rows):
    return [(TAG_Q, pack_bytes(q_rows[number >> 1][16 * (number & 1):16 * (number & 1) + 16]))
            for number in range(Q_BEATS)]


def codes_beats(codes):
    beats = []
    for number in range(CODES_BEATS):
        word = 0
        for lane in range(4):
            word |= pack_bytes(codes[4 * number + lane][:ROWS]) << (32 * lane)
        beats.append((TAG_CODES, word))
    return beats


def bias_beats(table):
    beats = []
    for number in range(BIAS_BEATS):
        word = 0
        for lane in range(4):
            word |= (table[4 * number + lane] & 0xFFFFFFFF) << (32 * lane)
        beats.append((TAG_BIAS, word))
    return beats


def command_cycles(command):
    if command.op in (OP_WRITE, OP_READ):
        return REGISTER_CYCLES
    if command.op == OP_END:
        return 0
    return 1


# -----------------------------------------------------------------------------
# Load-port protocol model
# -----------------------------------------------------------------------------

class Block:
    def __init__(self):
        self.q_rows = [[0] * DIMS for _ in range(ROWS)]
        self.q_count = 0
        self.q_event = None
        self.codes = [[0] * ROWS for _ in range(KEYS)]
        self.codes_count = 0
        self.codes_event = None
        self.codes_written_event = None
        self.job = None


class Job:
    def __init__(self, index, nodes, blocks, first_block, event, bias_table):
        self.index = index
        self.nodes = nodes
        self.blocks = blocks
        self.first_block = first_block
        self.start_event = event
        self.wait_event = None
        self.bias_table = list(bias_table)

    @property
    def last_block(self):
        return self.first_block + self.blocks - 1


class Fill:
    def __init__(self):
        self.keys = [[0] * DIMS for _ in range(KEYS)]
        self.values = [[0] * DIMS for _ in range(KEYS)]
        self.k_count = 0
        self.v_count = 0
        self.event = None


class LoadPort:
    """In-order walk of a stimulus that decides every beat with certainty.

    A beat is taken or dropped only where the outcome holds for every timing
    of the load port. Normal beats that need an earlier block to have started
    are proved from guaranteed gaps in the stream and the latency bounds
    above; error beats need the blocking block to be unable to start. Any
    other beat raises StreamError. With drain_bounded False the output port
    may stall for any time, so no proof may count on a shadow being freed.
    """

    def __init__(self, drain_bounded=True, margin=0):
        self.drain_bounded = drain_bounded
        self.margin = margin
        self.commands = []
        self.times = []
        self.blocks = []
        self.jobs = []
        self.fills = []
        self.bias_table = [0] * CODES
        self.bias_count = 0
        self.nodes_field = 0xFF
        self.blocks_field = 0
        self.errors = 0
        self.nan_cleared_jobs = 0
        self.q_block = 0
        self.codes_block = 0
        self.evidence = []
        self.dropped = []
        self.needed_starts = []

    # -------------------------------------------------------------------------
    # Guaranteed time
    # -------------------------------------------------------------------------

    def gap(self, event, at):
        """Fewest cycles from the end of command event to the offer of command at."""
        before = self.times[at - 1] if at > 0 else 0
        return before - self.times[event]

    def block(self, index):
        while len(self.blocks) <= index:
            self.blocks.append(Block())
        return self.blocks[index]

    def job_of(self, index):
        return self.block(index).job

    def nodes_of(self, index):
        return self.jobs[self.job_of(index)].nodes

    def load_events(self, index):
        job_index = self.job_of(index)
        if job_index is None or job_index >= len(self.fills):
            return None
        block = self.block(index)
        events = [self.jobs[job_index].start_event, block.q_event, block.codes_event, self.fills[job_index].event]
        if any(event is None for event in events):
            return None
        return events

    def done_by_wait(self, index, at):
        job_index = self.job_of(index)
        if job_index is None:
            return None
        event = self.jobs[job_index].wait_event
        return event if event is not None and event < at else None

    # -------------------------------------------------------------------------
    # Proofs
    # -------------------------------------------------------------------------

    def issued(self, first, last):
        return sum(self.nodes_of(index) for index in range(first, last))

    def proves(self, kind, index, extra, at):
        """True when (start or copy time of block index) + extra < offer time of at."""
        key = (kind, index, extra, at)
        if key not in self.proof_cache:
            self.proof_cache[key] = self.prove_uncached(kind, index, extra, at)
        return self.proof_cache[key]

    def prove_uncached(self, kind, index, extra, at):
        if index < 0:
            return True
        if self.job_of(index) is None:
            return False
        wait_event = self.done_by_wait(index, at)
        if wait_event is not None:
            job = self.jobs[self.job_of(index)]
            before_done = 0 if kind == "copy" else self.issued(index, job.last_block + 1) + PIPELINE_STAGES
            if self.gap(wait_event, at) > extra - before_done:
                return True
        if kind == "start":
            for event, later, constant in self.evidence:
                if event < at and later >= index and later < len(self.blocks) and self.job_of(later) is not None:
                    if constant + self.issued(index, later) + self.gap(event, at) > extra:
                        return True
            events = self.load_events(index)
            if events is None:
                return False
            for event in events:
                if event >= at or self.gap(event, at) <= extra + START_LATENCY:
                    return False
            if not self.codes_written_by(index, extra + START_LATENCY, at):
                return False
            if index >= 1 and not self.proves("start", index - 1, extra + self.nodes_of(index - 1) + 1, at):
                return False
            if index >= 2:
                if not self.drain_bounded:
                    return self.done_by_wait(index - 2, at) is not None and \
                        self.gap(self.done_by_wait(index - 2, at), at) > extra + START_LATENCY
                return self.proves("copy", index - 2, extra + DRAIN_CYCLES + START_LATENCY, at)
            return True
        if not self.proves("start", index, extra + self.nodes_of(index) + COPY_LATENCY, at):
            return False
        if index >= 1:
            if not self.drain_bounded:
                wait_event = self.done_by_wait(index - 1, at)
                return wait_event is not None and self.gap(wait_event, at) > extra
            return self.proves("copy", index - 1, extra + DRAIN_CYCLES, at)
        return True

    def codes_written_by(self, index, extra, at):
        """True when every codes word of block index is in its bank, plus extra, before at."""
        block = self.block(index)
        written = block.codes_written_event
        if written is not None and written < at and self.gap(written, at) > extra:
            return True
        return self.gap(block.codes_event, at) > extra + CODES_FIFO_DRAIN

    def cannot_start(self, index, at):
        """True when block index cannot have started before the offer of at."""
        if index < 0:
            return False
        events = self.load_events(index)
        if events is None or any(event >= at for event in events):
            return True
        return self.cannot_start(index - 1, at)

    def starts_eventually(self, index, at):
        if index < 0:
            return True
        events = self.load_events(index)
        return events is not None and all(event < at for event in events) and self.starts_eventually(index - 1, at)

    def job_done(self, job, at):
        if job.wait_event is not None and job.wait_event < at:
            return True
        if not self.drain_bounded:
            return False
        return self.proves("copy", job.last_block, DRAIN_CYCLES + OUTPUT_LATENCY + self.margin, at)

    def decide(self, needs_started, at, error):
        """Outcome of a beat that is legal only once block needs_started has started."""
        if needs_started < 0 or self.proves("start", needs_started, self.margin, at):
            return "take", None
        if self.cannot_start(needs_started, at):
            return "drop", error
        return "unsure", f"block {needs_started} may or may not have started"

    # -------------------------------------------------------------------------
    # Beat classification
    # -------------------------------------------------------------------------

    def classify(self, command, at=None):
        at = len(self.commands) if at is None else at
        self.proof_cache = {}
        if command.op == OP_LOAD:
            return self.classify_beat(command.arg, at)
        if command.op == OP_START:
            open_jobs = [job for job in self.jobs if not self.job_done(job, at)]
            stuck_jobs = [job for job in open_jobs if self.cannot_start(job.last_block, at)]
            if len(stuck_jobs) >= 2:
                return "drop", ERROR_START
            if len(open_jobs) <= 1:
                return "take", None
            return "unsure", "the queue may hold two jobs"
        return "take", None

    def classify_beat(self, tag, at):
        if tag > TAG_BIAS:
            return "drop", ERROR_TAG
        if tag == TAG_BIAS:
            open_jobs = [job for job in self.jobs if not self.job_done(job, at)]
            if not open_jobs:
                return "take", None
            if any(self.cannot_start(job.last_block, at) for job in open_jobs):
                return "drop", ERROR_BIAS
            return "unsure", "a job may still be queued"
        if tag in (TAG_K, TAG_V):
            fill_index = self.current_fill()
            fill = self.fills[fill_index] if fill_index < len(self.fills) else None
            if fill is not None and (fill.k_count if tag == TAG_K else fill.v_count) == KV_BEATS:
                raise StreamError(f"command {at}: K/V beat past the end of its bank")
            if fill_index < 2 or (fill is not None and fill.k_count + fill.v_count > 0):
                return "take", None
            if fill_index - 2 >= len(self.jobs):
                return "drop", ERROR_KV
            job = self.jobs[fill_index - 2]
            if self.proves("start", job.last_block, self.nodes_of(job.last_block) + self.margin, at):
                return "take", None
            if self.cannot_start(job.last_block, at):
                return "drop", ERROR_KV
            return "unsure", f"bank of job {job.index} may still be in use"
        if tag == TAG_Q:
            index = self.q_block
            if self.block(index).q_count > 0:
                return "take", None
            return self.decide(index - 1, at, ERROR_Q)
        index = self.codes_block
        if self.block(index).codes_count > 0:
            return "take", None
        return self.decide(index - 2, at, ERROR_CODES)

    def current_fill(self):
        if self.fills and self.fills[-1].event is None:
            return len(self.fills) - 1
        return len(self.fills)

    # -------------------------------------------------------------------------
    # Command application
    # -------------------------------------------------------------------------

    def feed(self, command):
        """Apply one command; returns it, with the expected value filled in for reads."""
        at = len(self.commands)
        outcome, detail = self.classify(command, at)
        if outcome == "unsure":
            raise StreamError(f"command {at} ({command.hex()}): outcome depends on timing: {detail}")
        self.commands.append(command)
        self.times.append((self.times[-1] if self.times else 0) + command_cycles(command))
        if outcome == "drop":
            self.errors |= detail
            self.dropped.append((at, detail))
            return command
        if command.op == OP_LOAD:
            self.take_beat(command.arg, command.payload, at)
        elif command.op == OP_START:
            self.start_job(at)
        elif command.op == OP_WRITE:
            self.write_register(command.payload >> 32 & 0xFF, command.payload & 0xFFFFFFFF, at)
        elif command.op == OP_READ:
            value = self.read_register(command.payload >> 32 & 0xFF, at)
            command.payload = (command.payload >> 32 & 0xFF) << 32 | value
        elif command.op == OP_WAIT:
            self.wait_jobs(command.payload & 0xFFFFFFFF, at)
        return command

    def take_beat(self, tag, payload, at):
        if tag == TAG_BIAS:
            for lane in range(4):
                self.bias_table[4 * self.bias_count + lane] = to_signed(payload >> (32 * lane), BIAS_BITS)
            self.bias_count = (self.bias_count + 1) % BIAS_BEATS
        elif tag in (TAG_K, TAG_V):
            if self.current_fill() == len(self.fills):
                self.fills.append(Fill())
            fill = self.fills[-1]
            count = fill.k_count if tag == TAG_K else fill.v_count
            target = fill.keys if tag == TAG_K else fill.values
            key, half = count >> 1, count & 1
            target[key][16 * half:16 * half + 16] = unpack_bytes(payload, 16)
            if tag == TAG_K:
                fill.k_count += 1
            else:
                fill.v_count += 1
            if fill.k_count == KV_BEATS and fill.v_count == KV_BEATS:
                fill.event = at
        elif tag == TAG_Q:
            index = self.q_block
            block = self.block(index)
            row, half = block.q_count >> 1, block.q_count & 1
            block.q_rows[row][16 * half:16 * half + 16] = unpack_bytes(payload, 16)
            block.q_count += 1
            if block.q_count == Q_BEATS:
                block.q_event = at
                self.q_block += 1
            if block.q_count == 1 and index >= 1:
                self.note_start(index - 1, at, 1)
        else:
            index = self.codes_block
            block = self.block(index)
            number = block.codes_count
            if index >= 2 and not self.starts_eventually(index - 2, at):
                raise StreamError(f"command {at}: codes beat may wait forever for its bank")
            for lane in range(4):
                for row in range(ROWS):
                    block.codes[4 * number + lane][row] = payload >> (32 * lane + 8 * row) & 0xFF
            block.codes_count += 1
            if block.codes_count == CODES_BEATS:
                block.codes_event = at
                self.codes_block += 1
            if index >= 2 and number == 0:
                self.note_start(index - 2, at, 1)
            # At most CODES_HELD beats sit between the port and the codes banks
            # (the staging FIFO and any buffer in front of it), so a later beat
            # proves that older ones are written.
            if index >= 2 and number >= CODES_HELD:
                self.evidence.append((at, index - 2, self.nodes_of(index - 2) + CODE_LAG - 1))
            if index >= 1 and number == CODES_HELD - 1:
                self.block(index - 1).codes_written_event = at

    def note_start(self, index, at, constant):
        self.evidence.append((at, index, constant))
        self.needed_starts.append((at, index))

    def start_job(self, at):
        first_block = sum(job.blocks for job in self.jobs)
        job = Job(len(self.jobs), self.nodes_field + 1, self.blocks_field + 1, first_block, at, self.bias_table)
        self.jobs.append(job)
        for index in range(first_block, first_block + job.blocks):
            self.block(index).job = job.index

    def idle(self, at):
        return all(job.wait_event is not None and job.wait_event < at for job in self.jobs)

    def write_register(self, address, data, at):
        address &= 0xFC
        if address == REG_NODES:
            self.nodes_field = data & 0xFF
        elif address == REG_BLOCKS:
            self.blocks_field = data & 0xFFFF
        elif address == REG_ERRORS:
            if data & ERROR_NAN:
                if not self.idle(at):
                    raise StreamError(f"command {at}: NAN cleared while a job may still set it")
                self.nan_cleared_jobs = len(self.jobs)
            self.errors &= ~data

    def read_register(self, address, at):
        address &= 0xFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_NODES:
            return self.nodes_field
        if address == REG_BLOCKS:
            return self.blocks_field
        if address == REG_ERRORS:
            nan = self.jobs_nan(self.jobs[self.nan_cleared_jobs:])
            if nan and not self.idle(at):
                raise StreamError(f"command {at}: ERRORS.NAN read while a job may still set it")
            return self.errors | (ERROR_NAN if nan else 0)
        if address == REG_STATUS:
            if not self.idle(at):
                raise StreamError(f"command {at}: STATUS read while a job may be running")
            status = 0
            for fill_index, fill in enumerate(self.fills):
                if fill.event is not None and fill.event < at and fill_index >= len(self.jobs):
                    status |= 1 << (2 + fill_index % 2)
            return status
        if address == REG_BLOCKS_DONE:
            if not self.idle(at):
                raise StreamError(f"command {at}: BLOCKS_DONE read while a job may be running")
            return sum(job.blocks for job in self.jobs) & 0xFFFFFFFF
        return 0

    def wait_jobs(self, count, at):
        if count > len(self.jobs):
            raise StreamError(f"command {at}: wait for {count} jobs, only {len(self.jobs)} started")
        for job in self.jobs[:count]:
            if not self.starts_eventually(job.last_block, at):
                raise StreamError(f"command {at}: wait for job {job.index}, which cannot finish")
            if job.wait_event is None:
                job.wait_event = at

    # -------------------------------------------------------------------------
    # Results
    # -------------------------------------------------------------------------

    def job_nan(self, job):
        fill = self.fills[job.index]
        for index in range(job.first_block, job.last_block + 1):
            if any(is_nan(byte) for row in self.block(index).q_rows for byte in row):
                return True
        return any(is_nan(byte) for key in range(job.nodes) for byte in fill.keys[key] + fill.values[key])

    def jobs_nan(self, jobs):
        return any(self.job_nan(job) for job in jobs if job.index < len(self.fills))

    def finish(self):
        at = len(self.commands)
        for job in self.jobs:
            if not self.starts_eventually(job.last_block, at):
                raise StreamError(f"job {job.index} never gets all its data")
        beats = []
        for job in self.jobs:
            fill = self.fills[job.index]
            for index in range(job.first_block, job.last_block + 1):
                block = self.block(index)
                results, _ = run_block(block.q_rows, fill.keys, fill.values, block.codes, job.bias_table, job.nodes)
                beats.extend(output_beats(results))
        errors = self.errors | (ERROR_NAN if self.jobs_nan(self.jobs[self.nan_cleared_jobs:]) else 0)
        return beats, errors

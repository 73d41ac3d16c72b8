# -----------------------------------------------------------------------------
# gen_cases.py : writes the testbench cases from the reference model
# -----------------------------------------------------------------------------

import bisect
import copy
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from attn_model import (  # noqa: E402
    BIAS_BITS, CODES, DIMS, ERROR_BIAS, ERROR_CODES, ERROR_KV, ERROR_NAN, ERROR_Q, ERROR_START, ERROR_TAG,
    EXP2_TABLE, KEYS,
    OP_END, OP_LOAD, OP_READ, OP_START, OP_WAIT, OP_WRITE, REG_BLOCKS, REG_BLOCKS_DONE, REG_ERRORS,
    REG_ID, REG_NODES, REG_STATUS, ROWS, SCORE_FRAC, TAG_BIAS, TAG_CODES, TAG_K, TAG_Q, TAG_V, Command,
    LoadPort, StreamError, bias_beats, codes_beats, fp8_from_float, kv_beats, q_beats,
)

CASES_DIR   = pathlib.Path("tests/cases")
ONE         = 0x38
NAN_POS     = 0x7F
NAN_NEG     = 0xFF
MAX_POS     = 0x7E
MAX_NEG     = 0xFE
TINY_POS    = 0x01
TINY_NEG    = 0x81
ZERO_POS    = 0x00
ZERO_NEG    = 0x80
BIAS_MIN    = -(1 << (BIAS_BITS - 1))
BIAS_MAX    = (1 << (BIAS_BITS - 1)) - 1
SPACER_MAX  = 12

# One bit of the NaN pattern flipped, 0x7E (448) last
NEAR_NAN    = [NAN_POS ^ (1 << bit) for bit in (1, 2, 3, 4, 5, 6, 0)]

# Extra cycles the builder keeps on every proved block start, against latencies above the model's bounds
STREAM_MARGIN = 32

# -----------------------------------------------------------------------------
# Random data
# -----------------------------------------------------------------------------

def normal_bytes(rng, count, sigma, limit):
    return [fp8_from_float(max(-limit, min(limit, rng.gauss(0.0, sigma)))) for _ in range(count)]


def any_bytes(rng, count):
    """Uniform over every encoding except NaN."""
    result = []
    while len(result) < count:
        byte = rng.randrange(256)
        if byte & 0x7F != NAN_POS:
            result.append(byte)
    return result


def bias_word(value):
    return max(BIAS_MIN, min(BIAS_MAX, round(value * (1 << SCORE_FRAC))))


def random_bias_table(rng, sigma, limit):
    return [bias_word(max(-limit, min(limit, rng.gauss(0.0, sigma)))) for _ in range(CODES)]


def random_codes(rng):
    return [[rng.randrange(CODES) for _ in range(ROWS)] for _ in range(KEYS)]


def realistic_job(rng, blocks):
    keys = [normal_bytes(rng, DIMS, 2.0, 8.0) for _ in range(KEYS)]
    values = [normal_bytes(rng, DIMS, 4.0, 16.0) for _ in range(KEYS)]
    queries = [[normal_bytes(rng, DIMS, 1.0, 8.0) for _ in range(ROWS)] for _ in range(blocks)]
    codes = [random_codes(rng) for _ in range(blocks)]
    return keys, values, queries, codes


# -----------------------------------------------------------------------------
# Stream builder
# -----------------------------------------------------------------------------

class StreamBuilder:
    """Appends commands through the load-port model, which rejects any beat
    whose outcome would depend on timing."""

    def __init__(self, drain_bounded):
        self.port = LoadPort(drain_bounded, STREAM_MARGIN)
        self.commands = []
        self.spacers = 0
        self.waits_added = 0

    def add(self, command):
        self.commands.append(self.port.feed(command))

    def load(self, beats):
        for tag, payload in beats:
            self.add(Command(OP_LOAD, tag, payload))

    def write(self, address, data):
        self.add(Command(OP_WRITE, 0, address << 32 | data))

    def read(self, address):
        self.add(Command(OP_READ, 0, address << 32))

    def configure(self, nodes, blocks):
        self.write(REG_NODES, nodes - 1)
        self.write(REG_BLOCKS, blocks - 1)

    def start(self):
        command = Command(OP_START)
        while self.port.classify(command)[0] == "unsure":
            self.unblock([command])
        self.add(command)

    def wait(self, count):
        self.add(Command(OP_WAIT, 0, count))

    def wait_all(self):
        self.wait(len(self.port.jobs))

    def error_beat(self, tag, payload, error):
        before = len(self.port.dropped)
        self.add(Command(OP_LOAD, tag, payload))
        if len(self.port.dropped) != before + 1 or self.port.dropped[-1][1] != error:
            raise StreamError(f"beat with tag {tag} was expected to be dropped with error {error:#x}")

    def takes(self, beat):
        return self.port.classify(Command(OP_LOAD, beat[0], beat[1]))[0] == "take"

    def unblock(self, heads):
        """Add register reads or the shortest wait after which one head can go."""
        done = sum(1 for job in self.port.jobs if job.wait_event is not None)
        options = [[]] + [[Command(OP_WAIT, 0, count)] for count in range(done + 1, len(self.port.jobs) + 1)]
        for option in options:
            for spacers in range(1, SPACER_MAX + 1) if not option else range(0, 3):
                trial = copy.deepcopy(self.port)
                try:
                    for command in option + [Command(OP_READ, 0, REG_ID << 32)] * spacers:
                        trial.feed(command)
                except StreamError:
                    break
                if any(trial.classify(head)[0] == "take" for head in heads):
                    for command in option:
                        self.add(command)
                        self.waits_added += 1
                    for _ in range(spacers):
                        self.read(REG_ID)
                        self.spacers += 1
                    return
        raise StreamError("stream is stuck: no wait lets the next beat go")

    def stream(self, codes, queries, pads, spacing=3):
        """One codes beat, then up to spacing beats of Q or pad, while each can go."""
        codes, queries, pads = list(codes), list(queries), list(pads)
        while codes or queries or pads:
            progress = False
            if codes and self.takes(codes[0]):
                self.load([codes.pop(0)])
                progress = True
            for _ in range(spacing if codes else 1):
                if queries and self.takes(queries[0]):
                    self.load([queries.pop(0)])
                    progress = True
                elif pads and self.takes(pads[0]):
                    self.load([pads.pop(0)])
                    progress = True
            if not progress:
                heads = [Command(OP_LOAD, beat[0], beat[1]) for beat in (codes[:1] + queries[:1] + pads[:1])]
                self.unblock(heads)

    def finish(self):
        self.add(Command(OP_END))
        return self.port.finish()


def block_beats(queries, codes):
    q_list = [beat for rows in queries for beat in q_beats(rows)]
    codes_list = [beat for table in codes for beat in codes_beats(table)]
    return q_list, codes_list


def closing_reads(builder):
    builder.wait_all()
    builder.read(REG_ERRORS)
    builder.read(REG_BLOCKS_DONE)
    builder.read(REG_STATUS)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_workload():
    rng = random.Random(1001)
    builder = StreamBuilder(drain_bounded=True)
    builder.load(bias_beats(random_bias_table(rng, 16.0, 64.0)))
    jobs = [realistic_job(rng, 6) for _ in range(2)]
    builder.configure(256, 6)
    builder.start()
    builder.start()
    builder.load(kv_beats(jobs[0][0], jobs[0][1]))
    q_list, codes_list = block_beats(jobs[0][2] + jobs[1][2], jobs[0][3] + jobs[1][3])
    builder.load(q_list[:8])
    builder.stream(codes_list, q_list[8:], kv_beats(jobs[1][0], jobs[1][1]))
    closing_reads(builder)
    return builder


def split_jobs(seed, nodes, plan):
    """Jobs of equal N, each job's K/V loaded as pads during the job before it."""
    rng = random.Random(seed)
    builder = StreamBuilder(drain_bounded=False)
    builder.load(bias_beats(random_bias_table(rng, 16.0, 64.0)))
    jobs = [realistic_job(rng, blocks) for blocks in plan]
    builder.load(kv_beats(jobs[0][0], jobs[0][1]))
    for number, blocks in enumerate(plan):
        builder.configure(nodes, blocks)
        builder.start()
        q_list, codes_list = block_beats(jobs[number][2], jobs[number][3])
        pads = kv_beats(jobs[number + 1][0], jobs[number + 1][1]) if number + 1 < len(plan) else []
        builder.stream(codes_list, q_list, pads)
    closing_reads(builder)
    return builder


# Four or more blocks in one job would make the Q beats of the fourth block
# depend on how fast the output port drains, so the blocks come as jobs of at
# most three, with the waits that the load-port model asks for.
def case_backpressure():
    return split_jobs(2002, 256, [3, 1])


def case_short_blocks():
    return split_jobs(3003, 12, [3, 3])


def case_nodes():
    rng = random.Random(4004)
    builder = StreamBuilder(drain_bounded=False)
    builder.load(bias_beats(random_bias_table(rng, 16.0, 64.0)))
    plan = [(1, 2), (200, 2), (256, 1)]
    jobs = []
    for nodes, blocks in plan:
        keys, values, queries, codes = realistic_job(rng, blocks)
        for key in range(nodes, KEYS):
            keys[key] = [NAN_POS] * DIMS
            values[key] = [NAN_NEG] * DIMS
        jobs.append((nodes, blocks, keys, values, queries, codes))
    builder.load(kv_beats(jobs[0][2], jobs[0][3]))
    for number, (nodes, blocks, keys, values, queries, codes) in enumerate(jobs):
        builder.configure(nodes, blocks)
        builder.start()
        q_list, codes_list = block_beats(queries, codes)
        pads = kv_beats(jobs[number + 1][2], jobs[number + 1][3]) if number + 1 < len(jobs) else []
        builder.stream(codes_list, q_list, pads)
    closing_reads(builder)
    return builder


def extreme_bias_table(rng):
    table = [bias_word(rng.uniform(-8192.0, 8192.0)) for _ in range(CODES)]
    for code in range(0, CODES, 16):
        table[code] = bias_word(rng.gauss(0.0, 8.0))
    table[0] = BIAS_MIN
    table[1] = BIAS_MIN + 1
    table[254] = BIAS_MAX - 1
    table[255] = BIAS_MAX
    return table


def extreme_values(rng):
    values = [normal_bytes(rng, DIMS, 4.0, 16.0) for _ in range(KEYS)]
    specials = [MAX_POS, MAX_NEG, TINY_POS, TINY_NEG, ZERO_POS, ZERO_NEG]
    for key in range(KEYS):
        for dim in range(DIMS):
            if rng.random() < 0.15:
                values[key][dim] = rng.choice(specials)
    values[5][9] = NAN_POS
    values[200][31] = NAN_NEG
    return values


def case_extremes():
    rng = random.Random(5005)
    builder = StreamBuilder(drain_bounded=False)
    builder.load(bias_beats(extreme_bias_table(rng)))

    # job 0: every K is 1.0, so row 0 (Q = -448, bias -8192) scores below -8192 on every key
    keys = [[ONE] * DIMS for _ in range(KEYS)]
    keys[7][3] = NAN_POS
    values = extreme_values(rng)
    low_row = [MAX_NEG] * DIMS
    high_row = [MAX_POS] * DIMS
    small_row = [rng.choice([TINY_POS, TINY_NEG, ZERO_POS, ZERO_NEG, MAX_POS]) for _ in range(DIMS)]
    nan_row = normal_bytes(rng, DIMS, 2.0, 8.0)
    nan_row[0] = NAN_POS
    block0_codes = [[0, rng.randrange(CODES), rng.randrange(CODES), rng.randrange(CODES)] for _ in range(KEYS)]
    block1_rows = [any_bytes(rng, DIMS) for _ in range(ROWS)]
    block1_codes = [[(key + 64 * row) % CODES for row in range(ROWS)] for key in range(KEYS)]
    job0 = (keys, values, [[low_row, high_row, small_row, nan_row], block1_rows], [block0_codes, block1_codes])

    # job 1: full-range K, V and Q, large positive scores in row 1
    keys = [any_bytes(rng, DIMS) for _ in range(KEYS)]
    keys[100] = [MAX_POS] * DIMS
    values = extreme_values(rng)
    rows = [any_bytes(rng, DIMS) for _ in range(ROWS)]
    rows[1] = [MAX_POS] * DIMS
    codes = [[rng.choice([0, 1, 254, 255, rng.randrange(CODES)]) for _ in range(ROWS)] for _ in range(KEYS)]
    job1 = (keys, values, [rows], [codes])

    builder.configure(256, 2)
    builder.start()
    builder.load(kv_beats(job0[0], job0[1]))
    q_list, codes_list = block_beats(job0[2], job0[3])
    builder.stream(codes_list, q_list, kv_beats(job1[0], job1[1]))
    builder.configure(256, 1)
    builder.start()
    q_list, codes_list = block_beats(job1[2], job1[3])
    builder.stream(codes_list, q_list, [])

    # ERRORS.NAN of jobs 0 and 1 cleared, so that each later job shows its own source
    builder.wait_all()
    clear_nan(builder)

    # jobs 2 and 3: every operand decoder sees the near-NaN encodings, and no NaN
    for turn in (0, 3):
        keys, values = near_nan_bank(rng)
        queries = [near_nan_rows(rng, turn + block) for block in range(3)]
        run_job(builder, keys, values, queries, [random_codes(rng) for _ in range(3)])
        builder.read(REG_ERRORS)

    # job 4: NaN in V only, with small K so that every key keeps some weight
    keys = [normal_bytes(rng, DIMS, 0.25, 2.0) for _ in range(KEYS)]
    values = [normal_bytes(rng, DIMS, 4.0, 16.0) for _ in range(KEYS)]
    for dim in range(DIMS):
        for number, key in enumerate((8 * dim + 1, 8 * dim + 4, 8 * dim + 6)):
            values[key][dim] = NAN_NEG if number % 2 else NAN_POS
    queries = [[normal_bytes(rng, DIMS, 1.0, 4.0) for _ in range(ROWS)]]
    run_job(builder, keys, values, queries, [random_codes(rng)])
    clear_nan(builder)

    # job 5: NaN in K only, against the last near-NaN Q set
    keys = [normal_bytes(rng, DIMS, 1.0, 4.0) for _ in range(KEYS)]
    for dim in range(DIMS):
        keys[8 * dim + 2][dim] = NAN_POS
        keys[8 * dim + 5][dim] = NAN_NEG
    values = [normal_bytes(rng, DIMS, 4.0, 16.0) for _ in range(KEYS)]
    run_job(builder, keys, values, [near_nan_rows(rng, 6)], [random_codes(rng)])
    clear_nan(builder)

    # job 6: NaN in Q only, weights resolved to one LSB
    table, codes, values = weight_probe_block()
    builder.load(bias_beats(table))
    keys = [normal_bytes(rng, DIMS, 2.0, 8.0) for _ in range(KEYS)]
    queries = [[rng.choice([NAN_POS, NAN_NEG]) for _ in range(DIMS)] for _ in range(ROWS)]
    run_job(builder, keys, values, [queries], [codes])
    closing_reads(builder)
    return builder


def run_job(builder, keys, values, queries, codes):
    """K/V loaded with no job running, then one job of N = 256 that runs to its end."""
    builder.stream([], [], kv_beats(keys, values))
    builder.configure(KEYS, len(queries))
    builder.start()
    q_list, codes_list = block_beats(queries, codes)
    builder.stream(codes_list, q_list, [])
    builder.wait_all()


def clear_nan(builder):
    builder.read(REG_ERRORS)
    builder.write(REG_ERRORS, ERROR_NAN)
    builder.read(REG_ERRORS)


def near_nan_rows(rng, turn):
    """Q rows of near-NaN encodings; over seven turns each place takes all seven."""
    return [[NEAR_NAN[(turn + row + dim) % len(NEAR_NAN)] | rng.choice([0x00, 0x80]) for dim in range(DIMS)]
            for row in range(ROWS)]


def near_nan_bank(rng):
    """K and V with every near-NaN encoding of either sign in every dimension."""
    keys = [normal_bytes(rng, DIMS, 2.0, 8.0) for _ in range(KEYS)]
    values = [normal_bytes(rng, DIMS, 4.0, 16.0) for _ in range(KEYS)]
    signed = NEAR_NAN + [byte | 0x80 for byte in NEAR_NAN]
    for dim in range(DIMS):
        for number, byte in enumerate(signed):
            keys[(8 * dim + 17 * number) % KEYS][dim] = byte
            values[(8 * dim + 19 * number + 5) % KEYS][dim] = byte
    return keys, values


# -----------------------------------------------------------------------------
# Weight probes
# -----------------------------------------------------------------------------

# With Q = NaN every score is its bias, a fraction below 1, so every key has
# shift 0 and p = y >> 5. Each probe sits on the edge of a 32-wide bucket of y,
# where one LSB of error in the table or the interpolation moves p. Its partner
# lies mid-bucket at another table index with p_partner * Mb == p_probe * Ma,
# so V = +Ma and -Mb cancel exactly and every result is +0. The four pairs of a
# dimension are scaled 16 apart so that their errors cannot cancel.

PAIR_EXPONENTS = (-8, -4, 0, 4)


def exp2_y(fraction):
    index, remainder = fraction >> 12, fraction & 0xFFF
    return EXP2_TABLE[index] + ((EXP2_TABLE[index + 1] - EXP2_TABLE[index]) * remainder >> 12)


def fp8_exact(mantissa, exponent, negative):
    return (0x80 if negative else 0) | (exponent + 10) << 3 | (mantissa - 8)


def weight_probe_pairs():
    y_values = [exp2_y(fraction) for fraction in range(1 << SCORE_FRAC)]
    used = set()

    def partner(probe):
        weight = y_values[probe] >> 5
        for mantissa_a in range(8, 16):
            for mantissa_b in range(8, 16):
                if mantissa_a == mantissa_b or weight * mantissa_a % mantissa_b:
                    continue
                target = weight * mantissa_a // mantissa_b
                if not 1 << 15 <= target < 1 << 16:
                    continue
                fraction = bisect.bisect_left(y_values, 32 * target + 10)
                while fraction < len(y_values) and y_values[fraction] <= 32 * target + 22:
                    if fraction >> 12 != probe >> 12 and fraction not in used:
                        return fraction, mantissa_a, mantissa_b
                    fraction += 1
        return None

    # Per index one probe just above a bucket edge and one just below the next,
    # at small and large remainders alternately, since an error in the base
    # entry shows at small remainders and one in the next entry at large ones.
    pairs = []
    for index in range(64):
        for edge in (0, 31):
            small = (edge == 0) == (index % 2 == 0)
            for remainder in (range(0, 1024) if small else range(4095, 1023, -1)):
                probe = index << 12 | remainder
                if y_values[probe] % 32 != edge or probe in used:
                    continue
                match = partner(probe)
                if match is not None:
                    break
            else:
                raise StreamError(f"no weight probe for table index {index}")
            used.update((probe, match[0]))
            pairs.append((probe,) + match)
    return pairs


def weight_probe_block():
    """Bias table, codes and V of the weight probes, the same 128 pairs on every row."""
    pairs = weight_probe_pairs()
    table = [probe for probe, _, _, _ in pairs] + [fraction for _, fraction, _, _ in pairs]
    values = [[ZERO_POS] * DIMS for _ in range(KEYS)]
    codes = [[0] * ROWS for _ in range(KEYS)]
    for key in range(KEYS):
        dim, slot = key // 8, key % 8 // 2
        pair = 4 * dim + slot
        codes[key] = [pair if key % 2 == 0 else len(pairs) + pair] * ROWS
        _, _, mantissa_a, mantissa_b = pairs[pair]
        if key % 2 == 0:
            values[key][dim] = fp8_exact(mantissa_a, PAIR_EXPONENTS[slot], False)
        else:
            values[key][dim] = fp8_exact(mantissa_b, PAIR_EXPONENTS[slot], True)
    return table, codes, values


def case_protocol():
    rng = random.Random(6006)
    builder = StreamBuilder(drain_bounded=False)
    builder.load(bias_beats(random_bias_table(rng, 16.0, 64.0)))
    keys, values, queries, codes = realistic_job(rng, 3)
    keys_b, values_b, _, _ = realistic_job(rng, 0)

    def junk():
        return rng.getrandbits(128)

    builder.configure(40, 2)
    builder.start()
    builder.configure(30, 1)
    builder.start()
    builder.add(Command(OP_START))
    if builder.port.dropped[-1:] != [(len(builder.commands) - 1, ERROR_START)]:
        raise StreamError("the third ctl_start was expected to be ignored")
    builder.error_beat(TAG_BIAS, junk(), ERROR_BIAS)
    for tag in (5, 6, 7):
        builder.error_beat(tag, junk(), ERROR_TAG)
    q_list, codes_list = block_beats(queries, codes)
    builder.load(codes_list[:128])
    builder.error_beat(TAG_CODES, junk(), ERROR_CODES)
    builder.load(q_list[:8])
    builder.error_beat(TAG_Q, junk(), ERROR_Q)
    builder.read(REG_ERRORS)
    builder.load(kv_beats(keys, values))
    builder.error_beat(TAG_BIAS, junk(), ERROR_BIAS)
    builder.load(kv_beats(keys_b, values_b))
    builder.error_beat(TAG_K, junk(), ERROR_KV)
    builder.error_beat(TAG_V, junk(), ERROR_KV)
    builder.stream(codes_list[128:], q_list[8:], [])
    builder.read(REG_ERRORS)
    closing_reads(builder)
    return builder


def case_random():
    rng = random.Random(7007)
    builder = StreamBuilder(drain_bounded=False)
    builder.load(bias_beats(random_bias_table(rng, 24.0, 64.0)))
    for _ in range(4):
        nodes = rng.randrange(1, KEYS + 1)
        blocks = rng.randrange(1, 4)
        keys = [normal_bytes(rng, DIMS, rng.uniform(0.5, 3.0), 8.0) for _ in range(KEYS)]
        values = [normal_bytes(rng, DIMS, rng.uniform(1.0, 6.0), 16.0) for _ in range(KEYS)]
        queries = [[normal_bytes(rng, DIMS, rng.uniform(0.5, 2.0), 8.0) for _ in range(ROWS)] for _ in range(blocks)]
        codes = [random_codes(rng) for _ in range(blocks)]
        builder.stream([], [], kv_beats(keys, values))
        builder.configure(nodes, blocks)
        builder.start()
        q_list, codes_list = block_beats(queries, codes)
        builder.stream(codes_list, q_list, [])
    closing_reads(builder)
    return builder


def case_regs():
    rng = random.Random(8008)
    builder = StreamBuilder(drain_bounded=False)
    for address in (REG_ID, REG_NODES, REG_BLOCKS, REG_STATUS, REG_ERRORS, REG_BLOCKS_DONE, 0x18, 0xFC, 0x02, 0x05):
        builder.read(address)
    for address, data in ((REG_NODES, 0x12345678), (REG_BLOCKS, 0xFFFFABCD), (REG_ID, 0), (REG_STATUS, 0xFF),
                          (REG_BLOCKS_DONE, 5), (0x18, 0xFFFFFFFF), (REG_ERRORS, 0x7F)):
        builder.write(address, data)
        builder.read(address)
    builder.error_beat(6, rng.getrandbits(128), ERROR_TAG)
    builder.read(REG_ERRORS)
    builder.write(REG_ERRORS, 0x7E)
    builder.read(REG_ERRORS)
    builder.write(REG_ERRORS, 0x01)
    builder.read(REG_ERRORS)
    builder.load(bias_beats(random_bias_table(rng, 16.0, 64.0)))
    builder.read(REG_STATUS)
    keys, values, _, _ = realistic_job(rng, 0)
    builder.load(kv_beats(keys, values))
    builder.read(REG_STATUS)
    builder.load(kv_beats(values, keys))
    builder.read(REG_STATUS)
    builder.error_beat(TAG_K, rng.getrandbits(128), ERROR_KV)
    builder.read(REG_ERRORS)
    builder.configure(256, 1)
    builder.read(REG_NODES)
    builder.read(REG_BLOCKS)
    return builder


CASES = {
    "workload":     case_workload,
    "backpressure": case_backpressure,
    "short_blocks": case_short_blocks,
    "nodes":        case_nodes,
    "extremes":     case_extremes,
    "protocol":     case_protocol,
    "random":       case_random,
    "regs":         case_regs,
}


# -----------------------------------------------------------------------------
# Output files
# -----------------------------------------------------------------------------

def drain_dependencies(commands):
    """(command index, block) of every beat that needs a block start which the output port can delay."""
    port = LoadPort(drain_bounded=True)
    found = []
    for index, command in enumerate(commands):
        port.drain_bounded = False
        outcome, detail = port.classify(command)
        port.drain_bounded = True
        if outcome == "unsure":
            found.append((index, detail))
        port.feed(Command(command.op, command.arg, command.payload))
    return found


def write_case(name, builder):
    beats, errors = builder.finish()
    folder = CASES_DIR / name
    folder.mkdir(parents=True, exist_ok=True)
    jobs = builder.port.jobs
    first_nodes = jobs[0].nodes if jobs else 0
    first_blocks = jobs[0].blocks if jobs else 0
    meta = [len(beats), len(jobs), errors, first_nodes, first_blocks]
    (folder / "stim.hex").write_text("".join(command.hex() + "\n" for command in builder.commands))
    (folder / "expect.hex").write_text("".join(f"{beat:032x}\n" for beat in beats))
    (folder / "meta.hex").write_text("".join(f"{word:08x}\n" for word in meta))
    loads = sum(1 for command in builder.commands if command.op == OP_LOAD)
    print(f"{name:<13} commands {len(builder.commands):5}  loads {loads:5}  beats {len(beats):4}  "
          f"jobs {len(jobs)}  errors {errors:#04x}  waits added {builder.waits_added}  "
          f"spacer reads {builder.spacers}")
    for index, detail in drain_dependencies(builder.commands):
        print(f"{'':<13} command {index} needs the output port to drain in time: {detail}")


def main():
    names = sys.argv[1:] or list(CASES)
    for name in names:
        write_case(name, CASES[name]())


if __name__ == "__main__":
    main()

# -----------------------------------------------------------------------------
# gen_limit_cases.py : q6 cases at the DMA limits and their probes
# -----------------------------------------------------------------------------

import argparse
import pathlib
import random
import sys

# ---------------------------------------------------------------------------
# Patched model
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Writes the q6 limit cases from the patched reference model.")
parser.add_argument("names", nargs="*", help="cases to write (default: all)")
parser.add_argument("--model", type=pathlib.Path, default=pathlib.Path("build/q6/model"),
                    help="folder of the patched model (make q6-sources)")
parser.add_argument("--output", type=pathlib.Path, default=pathlib.Path("build/q6/tests/limits"),
                    help="folder of the cases")
arguments = parser.parse_args()

if not (arguments.model / "gen_cases.py").is_file():
    sys.exit(f"gen_limit_cases: no patched model in {arguments.model}, run make q6-sources first")
sys.path.insert(0, str(arguments.model.resolve()))

import attn_model as model  # noqa: E402
import gen_cases  # noqa: E402
from attn_model import OP_LOAD, OP_START, TAG_CODES, Command, StreamError, kv_beats  # noqa: E402

model.set_rows(6)

WHOLE_TILE  = 43
BURST_LIMIT = 24

# ---------------------------------------------------------------------------
# DMA order with a host of chosen promptness
# ---------------------------------------------------------------------------

# A tile may be loaded after the last job without a ctl_start of its own.
# The load of a tile whose bank a job used before starts once that job's
# ctl_done is certain by host_margin cycles. The generator's order takes its
# stream margin of 32 cycles there, and its host then starts about 78 cycles
# after the ctl_done.
class LimitOrder(gen_cases.DmaOrder):
    def __init__(self, builder, jobs, burst, preload=None, host_margin=None):
        super().__init__(builder, jobs, burst)
        if preload is not None:
            self.loads += [Command(OP_LOAD, tag, payload) for tag, payload in kv_beats(preload[0], preload[1])]
        self.host_margin = builder.port.margin if host_margin is None else host_margin

    def next_load(self):
        port = self.builder.port
        command = self.loads[0]
        if command.arg is None:
            command = Command(OP_START)
        if port.classify(command)[0] != "take":
            return None
        fill = port.current_fill()
        if command.op == OP_LOAD and fill >= 2:
            job = port.jobs[fill - 2]
            at = len(port.commands)
            done = job.wait_event is not None and job.wait_event < at
            extra = model.DRAIN_CYCLES + model.OUTPUT_LATENCY + self.host_margin
            if not done and not port.proves("copy", job.last_block, extra, at):
                return None
        return command

    # As the generator's run, but a burst never holds more beats than the
    # codes of its block that follow it. The generator's order relies on the
    # K/V share of a block for that, which a tile that starts loading in the
    # middle of a block breaks.
    def run(self):
        pending_q = []
        for q_list, codes_list in self.blocks:
            kv_left = self.kv_per_block
            for place in range(0, len(codes_list), self.burst):
                following = min(self.burst, len(codes_list) - place)
                for _ in range(following):
                    if pending_q:
                        tag, payload = pending_q.pop(0)
                        self.take(Command(OP_LOAD, tag, payload))
                        continue
                    command = self.add_load() if kv_left > 0 else None
                    if command is None:
                        break
                    kv_left -= command.op == OP_LOAD
                for tag, payload in codes_list[place:place + self.burst]:
                    self.take(Command(OP_LOAD, tag, payload))
            pending_q = list(q_list)
        for tag, payload in pending_q:
            self.take(Command(OP_LOAD, tag, payload))
        if self.loads:
            raise StreamError(f"{len(self.loads)} K/V beats and starts not loaded by the end of the stream")


def limit_workload(seed, plan, burst, preload=False, host_margin=None):
    rng = random.Random(seed)
    builder = gen_cases.StreamBuilder(drain_bounded=True, ready_waits=True)
    builder.load(model.bias_beats(gen_cases.random_bias_table(rng, 16.0, 64.0)))
    jobs = [gen_cases.tile_job(rng, blocks) for blocks in plan]
    extra_tile = gen_cases.tile_job(rng, 1) if preload else None
    builder.configure(model.KEYS, plan[0])
    builder.load(kv_beats(jobs[0][0], jobs[0][1]))
    builder.start()
    LimitOrder(builder, jobs, burst, extra_tile, host_margin).run()
    gen_cases.closing_reads(builder)
    return builder


# ---------------------------------------------------------------------------
# Stream rule
# ---------------------------------------------------------------------------

# Bursts are the runs of other beats between codes beats, once codes have
# begun. The run after the last codes beat is the stream's tail.
def bursts(builder):
    tags = [command.arg for command in builder.commands if command.op == OP_LOAD]
    runs = []
    kind, length = None, 0
    for tag in tags:
        current = "codes" if tag == TAG_CODES else "other"
        if current == kind:
            length += 1
        else:
            if kind is not None:
                runs.append((kind, length))
            kind, length = current, 1
    runs.append((kind, length))
    first_codes = next(index for index, (kind, _) in enumerate(runs) if kind == "codes")
    found = []
    for index in range(first_codes + 1, len(runs) - 1):
        kind, length = runs[index]
        if kind == "other":
            found.append((length, runs[index + 1][1]))
    return found


def burst_summary(builder):
    found = bursts(builder)
    largest = max(length for length, _ in found)
    at_largest = sum(1 for length, _ in found if length == largest)
    short = sum(1 for length, codes in found if codes < length)
    return largest, at_largest, short


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

# name: (builder, largest burst that the stream must reach, or None)
CASES = {
    # Two whole tiles, the next tile's K/V and the Q in bursts of the limit,
    # and a third tile loaded in the same bursts during the second job
    "burst_limit": (lambda: limit_workload(6001, [WHOLE_TILE] * 2, BURST_LIMIT, preload=True), BURST_LIMIT),
    # Probe: the same with one beat more in every burst
    "burst_over":  (lambda: limit_workload(6001, [WHOLE_TILE] * 2, BURST_LIMIT + 1, preload=True), BURST_LIMIT + 1),
    # Four jobs of the smallest length that hides the next tile's load
    "job11":       (lambda: limit_workload(6011, [11] * 4, 1), None),
    # Probe: four jobs of 10 blocks with the generator's own host
    "job10_late":  (lambda: limit_workload(6010, [10] * 4, 1), None),
    # Four jobs of 10 blocks with a host that starts 32 cycles sooner
    "job10_prompt": (lambda: limit_workload(6010, [10] * 4, 1, host_margin=0), None),
}


def main():
    for name in arguments.names or list(CASES):
        if name not in CASES:
            sys.exit(f"gen_limit_cases: unknown case {name}")
        build, reach = CASES[name]
        try:
            builder = build()
        except StreamError as error:
            sys.exit(f"gen_limit_cases: {name}: {error}")
        largest, at_largest, short = burst_summary(builder)
        if reach is not None and largest != reach:
            sys.exit(f"gen_limit_cases: {name}: largest burst {largest}, the case must reach {reach}")
        if short:
            sys.exit(f"gen_limit_cases: {name}: {short} bursts followed by fewer codes beats than they hold")
        gen_cases.write_case(arguments.output, name, builder)
        print(f"{'':<13} largest burst {largest} beats ({at_largest} of them)")


if __name__ == "__main__":
    main()

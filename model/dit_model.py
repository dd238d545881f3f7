# Dhahran-DIT reference model

import argparse
import struct
import sys
from fractions import Fraction
from pathlib import Path

# sample geometry
FEATURES = 32
ELEMENTS = 128
LANES = 16
EMBEDDING_BEATS = FEATURES * ELEMENTS // LANES
DENSE_BEATS = ELEMENTS // LANES
PAIRS = FEATURES * (FEATURES - 1) // 2
PACKED_BEATS = DENSE_BEATS + PAIRS // LANES
GRADIENT_BEATS = PACKED_BEATS
GRADIENT_OUT_BEATS = FEATURES * ELEMENTS // LANES

# array and schedule
PE_ROWS = 3
PE_ROWS_SUPPORTED = (3, 4)
PE_COLUMNS = 2
STEP_CYCLES = 2
BLOCK_COLUMNS = PE_COLUMNS * STEP_CYCLES
GAP_F = 16
GAP_B = 32
FORWARD_LIMIT = 9600
BACKWARD_LIMIT = 18000
LIMIT_PES = 8
SLOTS = 4
BAND_ROWS = 4
BANDS = FEATURES // BAND_ROWS

# encodings
FP32_QNAN = 0x7FC00000
FP32_INFINITY = 0x7F800000
FP32_SIGN = 0x80000000
BF16_QNAN = 0x7FC0
BF16_ONE = 0x3F80


# Numerics

def bf16_mul(a, b):
    sign = ((a ^ b) & 0x8000) << 16
    exponent_a = (a >> 7) & 0xFF
    exponent_b = (b >> 7) & 0xFF

    # special operands
    if exponent_a == 255 or exponent_b == 255:
        if (exponent_a == 255 and a & 0x7F) or (exponent_b == 255 and b & 0x7F):
            return FP32_QNAN
        if exponent_a == 0 or exponent_b == 0:
            return FP32_QNAN
        return sign | FP32_INFINITY
    if exponent_a == 0 or exponent_b == 0:
        return sign

    # exact product of the 8-bit significands
    product = ((a & 0x7F) | 0x80) * ((b & 0x7F) | 0x80)
    if product & 0x8000:
        exponent = exponent_a + exponent_b - 126
        fraction = (product << 8) & 0x7FFFFF
    else:
        exponent = exponent_a + exponent_b - 127
        fraction = (product << 9) & 0x7FFFFF
    if exponent >= 255:
        return sign | FP32_INFINITY
    if exponent <= 0:
        return sign
    return sign | (exponent << 23) | fraction


def fp32_add(x, y):
    exponent_x = (x >> 23) & 0xFF
    exponent_y = (y >> 23) & 0xFF

    # infinities and NaN
    if exponent_x == 255 or exponent_y == 255:
        if (exponent_x == 255 and x & 0x7FFFFF) or (exponent_y == 255 and y & 0x7FFFFF):
            return FP32_QNAN
        if exponent_x == 255 and exponent_y == 255:
            return x if x == y else FP32_QNAN
        return x if exponent_x == 255 else y

    # zeros
    if exponent_x == 0:
        if exponent_y == 0:
            return x & y & FP32_SIGN
        return y
    if exponent_y == 0:
        return x

    # exact sum at the smaller exponent
    significand_x = (x & 0x7FFFFF) | 0x800000
    significand_y = (y & 0x7FFFFF) | 0x800000
    if x & FP32_SIGN:
        significand_x = -significand_x
    if y & FP32_SIGN:
        significand_y = -significand_y
    if exponent_x >= exponent_y:
        distance = exponent_x - exponent_y
        # From 26 places apart the smaller operand is below half an ulp of the larger one,
        # even just below a power of two.
        if distance > 25:
            return x
        total = (significand_x << distance) + significand_y
        base = exponent_y
    else:
        distance = exponent_y - exponent_x
        if distance > 25:
            return y
        total = (significand_y << distance) + significand_x
        base = exponent_x
    if total == 0:
        return 0
    sign = 0
    if total < 0:
        sign = FP32_SIGN
        total = -total

    # round to 24 bits, nearest even
    shift = total.bit_length() - 24
    if shift > 0:
        kept = total >> shift
        rest = total - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 0x1000000:
                kept >>= 1
                shift += 1
    else:
        kept = total << -shift

    # overflow and flush
    exponent = base + shift
    if exponent >= 255:
        return sign | FP32_INFINITY
    if exponent <= 0:
        return sign
    return sign | (exponent << 23) | (kept & 0x7FFFFF)


def round_bf16(x):
    if (x & FP32_INFINITY) == FP32_INFINITY and x & 0x7FFFFF:
        return BF16_QNAN
    upper = x >> 16
    lower = x & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper


def dot(row, column):
    total = 0
    for a, b in zip(row, column):
        total = fp32_add(total, bf16_mul(a, b))
    return total


# Value conversion

def bf16_from_float(value):
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    if bits & 0xFFFF:
        raise ValueError(f"{value!r} is not a BF16 value")
    return bits >> 16


# Layout

def pair_order():
    return [(a, b) for a in range(FEATURES) for b in range(a + 1, FEATURES)]


PAIR_INDEX = {pair: index for index, pair in enumerate(pair_order())}


def embedding_beats(features):
    beats = []
    for feature in features:
        for chunk in range(ELEMENTS // LANES):
            beats.append(list(feature[LANES * chunk:LANES * (chunk + 1)]))
    return beats


def features_from_beats(beats):
    if len(beats) != EMBEDDING_BEATS:
        raise ValueError(f"a sample has {EMBEDDING_BEATS} embedding beats, not {len(beats)}")
    chunks = ELEMENTS // LANES
    return [sum(beats[chunks * feature:chunks * (feature + 1)], []) for feature in range(FEATURES)]


def pack_lanes(values):
    return [list(values[index:index + LANES]) for index in range(0, len(values), LANES)]


# Forward pass

def forward_products(features):
    products = {}
    for a, b in pair_order():
        products[a, b] = dot(features[a], features[b])
    return products


def forward(features):
    products = forward_products(features)
    triangle = [round_bf16(products[pair]) for pair in pair_order()]
    return pack_lanes(features[0]) + pack_lanes(triangle)


# Backward pass

def unpack_gradient(beats):
    if len(beats) != GRADIENT_BEATS:
        raise ValueError(f"a gradient has {GRADIENT_BEATS} beats, not {len(beats)}")
    dense = sum(beats[:DENSE_BEATS], [])
    triangle = sum(beats[DENSE_BEATS:], [])
    symmetric = [[0] * FEATURES for _ in range(FEATURES)]
    for (a, b), value in zip(pair_order(), triangle):
        symmetric[a][b] = value
        symmetric[b][a] = value
    return dense, symmetric


def backward(features, gradient_beats):
    dense, symmetric = unpack_gradient(gradient_beats)
    columns = [[features[j][e] for j in range(FEATURES)] for e in range(ELEMENTS)]
    result = []
    for f in range(FEATURES):
        weights = symmetric[f]
        row = []
        for e in range(ELEMENTS):
            total = 0
            # dense step, row 0 only
            if f == 0:
                total = fp32_add(total, bf16_mul(BF16_ONE, dense[e]))
            for weight, x in zip(weights, columns[e]):
                total = fp32_add(total, bf16_mul(weight, x))
            row.append(total)
        result.append(row)
    return result


def gradient_out_order(pe_rows=PE_ROWS):
    order = []
    for rows in row_blocks(pe_rows):
        for chunk in range(ELEMENTS // LANES):
            for f in rows:
                order.append((f, chunk))
    return order


def gradient_out(features, gradient_beats, pe_rows=PE_ROWS):
    embedding_gradient = backward(features, gradient_beats)
    beats = []
    for f, chunk in gradient_out_order(pe_rows):
        beats.append([round_bf16(x) for x in embedding_gradient[f][LANES * chunk:LANES * (chunk + 1)]])
    return beats


# Hex beats

def beat_hex(lanes):
    return "".join(f"{value:04x}" for value in reversed(lanes))


def beat_from_hex(text):
    if len(text) != 4 * LANES:
        raise ValueError(f"a beat has {4 * LANES} hex digits: {text!r}")
    return [int(text[4 * (LANES - 1 - lane):4 * (LANES - lane)], 16) for lane in range(LANES)]


def read_hex_lines(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        lines.append(line)
    return lines


def read_beats(path):
    return [beat_from_hex(line) for line in read_hex_lines(path)]


# Block schedule

def row_blocks(pe_rows=PE_ROWS):
    return [list(range(first, min(first + pe_rows, FEATURES))) for first in range(0, FEATURES, pe_rows)]


def forward_blocks(pe_rows):
    # Issue a block of pe_rows row features by four column features when it holds a pair a < b.
    # The last row block is short when pe_rows does not divide 32.
    column_blocks = [list(range(first, first + BLOCK_COLUMNS)) for first in range(0, FEATURES, BLOCK_COLUMNS)]
    blocks = []
    for row_index, rows in enumerate(row_blocks(pe_rows)):
        for column_index, columns in enumerate(column_blocks):
            if columns[-1] > rows[0]:
                blocks.append((row_index, column_index))
    return blocks


def forward_job_cycles(pe_rows=PE_ROWS):
    return len(forward_blocks(pe_rows)) * ELEMENTS * STEP_CYCLES


def backward_row_block_cycles(row_block):
    steps = FEATURES + (1 if row_block == 0 else 0)
    return (ELEMENTS // BLOCK_COLUMNS) * steps * STEP_CYCLES


def backward_job_cycles(pe_rows=PE_ROWS):
    return sum(backward_row_block_cycles(index) for index in range(len(row_blocks(pe_rows))))


def scaled_limits(pe_rows):
    pes = pe_rows * PE_COLUMNS
    return Fraction(FORWARD_LIMIT * LIMIT_PES, pes), Fraction(BACKWARD_LIMIT * LIMIT_PES, pes)


def counts(pe_rows):
    forward_limit, backward_limit = scaled_limits(pe_rows)
    forward_job = forward_job_cycles(pe_rows)
    backward_job = backward_job_cycles(pe_rows)
    return {
        "pe_rows": pe_rows,
        "pes": pe_rows * PE_COLUMNS,
        "row_blocks": len(row_blocks(pe_rows)),
        "forward_blocks": len(forward_blocks(pe_rows)),
        "forward_job": forward_job,
        "backward_job": backward_job,
        "forward_interval": forward_job + GAP_F,
        "backward_interval": backward_job + GAP_B,
        "forward_limit": forward_limit,
        "backward_limit": backward_limit,
        "forward_ok": forward_job + GAP_F <= forward_limit,
        "backward_ok": backward_job + GAP_B <= backward_limit,
    }


# Workload schedule

# Port-to-port latencies of the simulation. Each shifts every event of one kind by a constant,
# so the intervals do not depend on them.
INGEST_LATENCY = 3
SLOT_FREE_LATENCY = 2
PACK_LATENCY = 24
GRADIENT_IN_LATENCY = 2
BAND_WRITE_LATENCY = 1
MATRIX_READ_LEAD = 4
GRADIENT_OUT_LATENCY = 24


def band_entries():
    bands = []
    for band in range(BANDS):
        rows = range(BAND_ROWS * band, BAND_ROWS * (band + 1))
        bands.append([PAIR_INDEX[a, b] for a in rows for b in range(a + 1, FEATURES)])
    return bands


def band_words(band):
    return 2 * (BANDS - band) - 1


def row_block_bands(pe_rows):
    return [rows[-1] // BAND_ROWS for rows in row_blocks(pe_rows)]


class Job:
    def __init__(self, kind, slot, sample, start):
        self.kind = kind
        self.slot = slot
        self.sample = sample
        self.start = start
        self.gradient = None
        self.row_block = 0
        self.boundary = start
        self.first_row_end = None
        self.last = None
        self.waits = 0


class Gradient:
    def __init__(self, sample, slot, arrived, previous, bands):
        self.sample = sample
        self.slot = slot
        self.arrived = arrived
        self.previous = previous
        self.beat = 0
        self.accepted = [None] * GRADIENT_BEATS
        self.dense_ready = None
        self.band_ready = [None] * bands
        self.job = None


def simulate_workload(pe_rows=PE_ROWS, forward_samples=range(0, 6), backward_samples=range(4, 8), limit=2_000_000):
    forward_length = forward_job_cycles(pe_rows)
    row_lengths = [backward_row_block_cycles(index) for index in range(len(row_blocks(pe_rows)))]
    bands = band_entries()
    needed_band = row_block_bands(pe_rows)
    band_last_beat = [DENSE_BEATS + max(entries) // LANES for entries in bands]
    beat_band = {}
    for band, entries in enumerate(bands):
        for entry in entries:
            beat_band.setdefault(DENSE_BEATS + entry // LANES, band)

    # slots and queues
    slot_state = ["free"] * SLOTS
    slot_keep = [0] * SLOTS
    slot_sample = [None] * SLOTS
    slot_free_at = [0] * SLOTS
    ready_queue = []
    held_queue = []
    pending_ready = []

    # embedding source, forward phase first
    offers = [(sample, 0) for sample in forward_samples]
    offer_open = 0
    filling = None
    phase = "forward"
    backward_set = []

    # gradient source and unpacker
    gradient_open = None
    waiting_gradients = []
    gradients = []
    unpacking = None

    # sequencer
    job = None
    jobs = []
    next_allowed = 0
    packed_last = {}
    gradient_out_last = {}

    t = 0
    while True:
        if t >= limit:
            raise RuntimeError("the workload did not finish")

        # open the backward phase once the forward phase has left the tile
        if phase == "forward" and len(packed_last) == len(forward_samples) and t > max(packed_last.values()):
            phase = "backward"
            backward_set = [("backward", sample) for sample in backward_samples]
            offers = [(sample, 1) for sample in backward_set]
            offer_open = t
        if phase == "backward" and gradient_open is None:
            done = [packed_last.get(sample) for sample in backward_set]
            if None not in done and t > max(done):
                gradient_open = t
                waiting_gradients = list(backward_set)

        # make ingested samples ready
        for entry in list(pending_ready):
            if entry[0] <= t:
                pending_ready.remove(entry)
                slot_state[entry[1]] = "ready"
                ready_queue.append(entry[1])

        # ingest into the lowest free slot
        if filling is None and offers and t >= offer_open:
            free = [slot for slot in range(SLOTS) if slot_state[slot] == "free" and slot_free_at[slot] <= t]
            if free:
                slot = free[0]
                sample, keep = offers.pop(0)
                slot_state[slot] = "filling"
                slot_keep[slot] = keep
                slot_sample[slot] = sample
                filling = (slot, t)
        if filling is not None and t == filling[1] + EMBEDDING_BEATS - 1:
            pending_ready.append((t + INGEST_LATENCY, filling[0]))
            filling = None

        # pair a gradient when its first beat reaches the unpacker
        if gradient_open is not None and unpacking is None and waiting_gradients:
            owner = next(slot for slot in held_queue if all(item.slot != slot or item.job for item in gradients))
            previous = gradients[-1] if gradients else None
            unpacking = Gradient(waiting_gradients.pop(0), owner, t + GRADIENT_IN_LATENCY, previous, len(bands))
            gradients.append(unpacking)

        # accept one gradient beat
        if unpacking is not None and t >= unpacking.arrived:
            beat = unpacking.beat
            previous = unpacking.previous
            allowed = True
            if previous is not None and beat < DENSE_BEATS:
                allowed = previous.job is not None and previous.job.first_row_end is not None \
                    and t >= previous.job.first_row_end
            elif previous is not None and beat == DENSE_BEATS:
                allowed = previous.band_ready[-1] is not None and t >= previous.band_ready[-1]
            if allowed and beat >= DENSE_BEATS and beat_band[beat] >= 2:
                # Hold a beat that opens a band until the band two before it is written.
                # This models a band buffer of one band plus the beat that spills into the next.
                written = unpacking.band_ready[beat_band[beat] - 2]
                allowed = written is not None and t >= written
            if allowed:
                unpacking.accepted[beat] = t
                unpacking.beat += 1
                if beat == DENSE_BEATS - 1:
                    unpacking.dense_ready = t + 1
                if unpacking.beat == GRADIENT_BEATS:
                    unpacking = None

        # write complete bands into the gradient matrix
        for gradient in gradients:
            if gradient.band_ready[-1] is not None:
                continue
            band = gradient.band_ready.index(None)
            complete = gradient.accepted[band_last_beat[band]]
            if complete is None or t < complete + BAND_WRITE_LATENCY:
                continue
            if band > 0 and t < gradient.band_ready[band - 1]:
                continue
            previous_job = gradient.previous.job if gradient.previous is not None else None
            if gradient.previous is not None and (previous_job is None or previous_job.last is None
                                                  or t <= previous_job.last - MATRIX_READ_LEAD):
                continue
            gradient.band_ready[band] = t + band_words(band)

        # finish the running job on its last step
        if job is not None and job.last is not None and t == job.last:
            slot = job.slot
            if job.kind == "forward":
                packed_last[slot_sample[slot]] = t + PACK_LATENCY
                if slot_keep[slot]:
                    slot_state[slot] = "held"
                    held_queue.append(slot)
                else:
                    slot_state[slot] = "free"
                    slot_free_at[slot] = t + SLOT_FREE_LATENCY
                next_allowed = t + 1 + GAP_F
            else:
                held_back = job.gradient.accepted[GRADIENT_BEATS - 1] + GRADIENT_OUT_LATENCY
                gradient_out_last[job.gradient.sample] = max(t + GRADIENT_OUT_LATENCY, held_back)
                slot_state[slot] = "free"
                slot_free_at[slot] = t + SLOT_FREE_LATENCY
                next_allowed = t + 1 + GAP_B
            job = None

        # select the next job
        if job is None and t >= next_allowed:
            started = None
            if held_queue:
                slot = held_queue[0]
                gradient = next((item for item in gradients if item.slot == slot and item.job is None), None)
                if gradient is not None and t >= gradient.arrived:
                    started = Job("backward", slot, slot_sample[slot], t)
                    started.gradient = gradient
                    gradient.job = started
                    held_queue.remove(slot)
            if started is None and ready_queue:
                slot = ready_queue.pop(0)
                started = Job("forward", slot, slot_sample[slot], t)
                started.last = t + forward_length - 1
            if started is not None:
                job = started
                jobs.append(job)
                slot_state[job.slot] = job.kind

        # start backward row blocks once their last band is written
        if job is not None and job.kind == "backward" and job.last is None and t == job.boundary:
            gradient = job.gradient
            ready = gradient.band_ready[needed_band[job.row_block]]
            if job.row_block == 0 and (gradient.dense_ready is None or t < gradient.dense_ready):
                ready = None
            if ready is None or t < ready:
                job.waits += 1
                job.boundary += 1
            else:
                job.boundary = t + row_lengths[job.row_block]
                if job.row_block == 0:
                    job.first_row_end = job.boundary
                job.row_block += 1
                if job.row_block == len(row_lengths):
                    job.last = job.boundary - 1

        # stop when the last gradient-out beat has left
        if len(gradient_out_last) == len(backward_samples) and t >= max(gradient_out_last.values()):
            break
        t += 1

    forward_times = [packed_last[sample] for sample in forward_samples]
    backward_times = [gradient_out_last[sample] for sample in backward_set]
    return {
        "jobs": jobs,
        "forward_last_beats": forward_times,
        "backward_last_beats": backward_times,
        "forward_intervals": [b - a for a, b in zip(forward_times, forward_times[1:])],
        "backward_intervals": [b - a for a, b in zip(backward_times, backward_times[1:])],
        "row_block_waits": sum(job.waits for job in jobs),
        "cycles": t,
    }


# Case check

def check_case(folder, packed_path=None, gradient_out_path=None, pe_rows=PE_ROWS):
    folder = Path(folder)
    embeddings = read_beats(folder / "embeddings.hex")
    gradients = read_beats(folder / "gradients.hex")
    packed = read_beats(packed_path or folder / "packed.hex")
    produced = read_beats(gradient_out_path or folder / "gradient_out.hex")
    samples = len(embeddings) // EMBEDDING_BEATS
    mismatches = 0
    for sample in range(samples):
        features = features_from_beats(embeddings[EMBEDDING_BEATS * sample:EMBEDDING_BEATS * (sample + 1)])
        gradient = gradients[GRADIENT_BEATS * sample:GRADIENT_BEATS * (sample + 1)]
        expected = [("packed", forward(features), packed[PACKED_BEATS * sample:PACKED_BEATS * (sample + 1)]),
                    ("gradient_out", gradient_out(features, gradient, pe_rows),
                     produced[GRADIENT_OUT_BEATS * sample:GRADIENT_OUT_BEATS * (sample + 1)])]
        for name, want, got in expected:
            if len(got) != len(want):
                print(f"sample {sample} {name}: {len(got)} beats, expected {len(want)}")
                mismatches += 1
                continue
            for index, (a, b) in enumerate(zip(want, got)):
                if a != b:
                    mismatches += 1
                    if mismatches <= 10:
                        print(f"sample {sample} {name} beat {index}: got {beat_hex(b)} expected {beat_hex(a)}")
        print(f"sample {sample}: checked")
    return mismatches


# Command line

def report_counts(pe_rows_in_use):
    failed = False
    print("PE_ROWS  PEs  forward job  +GAP_F  limit     backward job  +GAP_B  limit     result")
    for pe_rows in (3, 4, 5, 6):
        row = counts(pe_rows)
        result = "meets" if row["forward_ok"] and row["backward_ok"] else "misses"
        print(f"{pe_rows:7d}  {row['pes']:3d}  {row['forward_job']:11,d}  {row['forward_interval']:6,d}  "
              f"{float(row['forward_limit']):8,.0f}  {row['backward_job']:12,d}  {row['backward_interval']:6,d}  "
              f"{float(row['backward_limit']):8,.0f}  {result}")
        if pe_rows == pe_rows_in_use and result == "misses":
            failed = True

    run = simulate_workload(pe_rows_in_use)
    forward_limit, backward_limit = scaled_limits(pe_rows_in_use)
    print(f"workload at PE_ROWS {pe_rows_in_use}: forward intervals {run['forward_intervals']}, "
          f"backward intervals {run['backward_intervals']}, row block waits {run['row_block_waits']}")
    forward_figure = max(run["forward_intervals"])
    backward_figure = max(run["backward_intervals"])
    print(f"forward_cycles {forward_figure} (limit {float(forward_limit):,.0f}), "
          f"backward_cycles {backward_figure} (limit {float(backward_limit):,.0f})")
    if forward_figure > forward_limit or backward_figure > backward_limit:
        failed = True
    print("counts: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Dhahran-DIT reference model")
    commands = parser.add_subparsers(dest="command")
    counts_command = commands.add_parser("counts", help="cycle counts and the workload intervals")
    check_command = commands.add_parser("check", help="compare output beats with the model")
    check_command.add_argument("case", help="case folder with embeddings.hex and gradients.hex")
    check_command.add_argument("--packed", help="packed beats to check (default: the case's packed.hex)")
    check_command.add_argument("--gradient-out", help="gradient-out beats to check (default: the case's gradient_out.hex)")
    for command in (counts_command, check_command):
        command.add_argument("--pe-rows", type=int, choices=PE_ROWS_SUPPORTED, default=PE_ROWS,
                             help=f"PE rows of the build (default {PE_ROWS})")
    arguments = parser.parse_args(argv)

    if arguments.command == "check":
        mismatches = check_case(arguments.case, arguments.packed, arguments.gradient_out, arguments.pe_rows)
        print(f"{mismatches} mismatching beats")
        return 1 if mismatches else 0
    return report_counts(getattr(arguments, "pe_rows", PE_ROWS))


if __name__ == "__main__":
    sys.exit(main())

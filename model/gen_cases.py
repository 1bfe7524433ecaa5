import argparse
import math
import os
import random
import sys
import time

import mre_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NO_UPSET = 0xFFFFFFFF
PULSE = (0.1, 0.35, 0.75, 1.0, 0.75, 0.35, 0.1)


# READ-CHANNEL SIGNAL

def sector_wave(rng, samples, amplitude):
    bits = [rng.choice((-1.0, 1.0)) for _ in range(samples + len(PULSE))]
    scale = amplitude / sum(PULSE)
    return [scale * sum(tap * bits[n + k] for k, tap in enumerate(PULSE)) for n in range(samples)]


def reread(rng, wave, gain=1.0, offset=0.0, noise=1.0, asperities=(), dropouts=()):
    """Codes of one reread: (start, height, decay) asperities, (start, length, depth) dropouts."""
    samples = len(wave)
    baseline = [offset] * samples
    for start, height, decay in asperities:
        for n in range(start, min(samples, start + int(6 * decay))):
            baseline[n] += height * math.exp(-(n - start) / decay)

    envelope = [1.0] * samples
    for start, length, depth in dropouts:
        ramp = max(1, length // 4)
        for n in range(start, min(samples, start + length)):
            t = n - start
            edge = min(t, length - 1 - t)
            fall = min(1.0, edge / ramp)
            envelope[n] = min(envelope[n], 1.0 - (1.0 - depth) * fall)

    codes = []
    for n in range(samples):
        level = 32 + baseline[n] + gain * envelope[n] * wave[n] + rng.gauss(0.0, noise)
        codes.append(model.clamp(int(math.floor(level + 0.5)), 0, 63))
    return codes


def random_defects(rng, samples, asperity_count, dropout_count):
    asperities = []
    for _ in range(asperity_count):
        sign = 1 if rng.random() < 0.7 else -1
        asperities.append((rng.randrange(samples - 600), sign * rng.uniform(8, 25), rng.uniform(60, 180)))
    dropouts = []
    for _ in range(dropout_count):
        length = rng.randrange(200, 700)
        dropouts.append((rng.randrange(samples - length), length, rng.uniform(0.1, 0.4)))
    return asperities, dropouts


def random_reread(rng, wave, asperity_range, dropout_range):
    asperities, dropouts = random_defects(rng, len(wave), rng.randint(*asperity_range), rng.randint(*dropout_range))
    return reread(rng, wave, gain=rng.uniform(0.88, 1.12), offset=rng.uniform(-3, 3),
                  noise=rng.uniform(1.0, 1.5), asperities=asperities, dropouts=dropouts)


def pack_words(codes):
    words = []
    for a in range(len(codes) // 6):
        data = 0
        for i in range(6):
            data |= codes[6 * a + i] << (6 * i)
        words.append(data)
    return words


def read_stream(read, codes, start=True):
    words = pack_words(codes)
    return [(start and a == 0, read, data) for a, data in enumerate(words)]


# CASES

class Case:
    def __init__(self, name, n, stimulus, threshold=model.DEFAULT_THRESHOLD, upset_row=None, after=None):
        self.name = name
        self.n = n
        self.stimulus = stimulus
        self.threshold = threshold
        self.upset_row = upset_row
        self.after = after


def full_case(name, seed, n, reads, asperity_range=(1, 3), dropout_range=(0, 2), upset_row=None):
    rng = random.Random(seed)
    wave = sector_wave(rng, model.SECTOR_SAMPLES, rng.uniform(16, 20))
    stimulus = []
    for r in range(min(n, reads)):
        stimulus += read_stream(r, random_reread(rng, wave, asperity_range, dropout_range))
    return Case(name, min(n, reads), stimulus, upset_row=upset_row)


def short_case(reads):
    rng = random.Random(4003)
    long_samples = 6200 * 6
    wave = sector_wave(rng, long_samples, 16)
    full = random_reread(rng, wave, (1, 2), (0, 1))
    orphan = random_reread(rng, wave, (0, 1), (0, 1))
    cut = random_reread(rng, wave, (1, 2), (0, 1))
    overlong = random_reread(rng, wave, (1, 2), (0, 1))

    # Read 3 never sees a sync mark, so all of its words are dropped.
    ordered = (read_stream(0, full[:model.SECTOR_SAMPLES])
               + read_stream(3, orphan[:1536 * 6], start=False)
               + read_stream(1, cut[:3001 * 6])
               + read_stream(2, overlong))

    for _ in range(30):
        bad = (rng.random() < 0.2, rng.choice((5, 6, 7)), rng.getrandbits(36))
        ordered.insert(rng.randrange(len(ordered) + 1), bad)
    return Case("short", min(4, reads), ordered, after="full3")


def n2_case():
    rng = random.Random(4005)
    wave = sector_wave(rng, model.SECTOR_SAMPLES, 16)
    clean = reread(rng, wave, gain=1.02, offset=0.5, noise=0.8)
    struck = reread(rng, wave, gain=0.97, offset=-0.5, noise=0.8, asperities=[(12000, 28.0, 500.0)])
    return Case("n2", 2, read_stream(0, clean) + read_stream(1, struck))


def balanced_offsets(rng, count, spread):
    # Each run of six samples takes every order of (-spread, 0, +spread) once,
    # so every read gets each offset equally often and SD stays exactly 0.
    orders = [(a, b, c) for a in range(3) for b in range(3) for c in range(3) if len({a, b, c}) == 3]
    levels = (-spread, 0, spread)
    rows = []
    for _ in range(count // len(orders)):
        block = list(orders)
        rng.shuffle(block)
        rows += [[levels[k] for k in order] for order in block]
    return rows


def flat_case():
    rng = random.Random(4006)
    wave = sector_wave(rng, model.SECTOR_SAMPLES, 12)
    codes = [reread(rng, wave, gain=rng.uniform(0.95, 1.05), offset=rng.uniform(-1, 1), noise=1.0) for _ in range(3)]
    span = model.SEGMENT_WORDS * 6

    # every read flat
    for segment in (10, 11, 12, 100, 201):
        for r in range(3):
            codes[r][segment * span:(segment + 1) * span] = [32] * span

    # first half of the segment flat in every read
    for r in range(3):
        codes[r][220 * span:220 * span + span // 2] = [32] * (span // 2)

    # read 2 flat alone
    codes[2][180 * span:181 * span] = [32] * span

    # reads far apart, every weight 0
    for segment in (40, 41, 150):
        for j in range(model.SUBSEGMENTS):
            first = segment * span + j * 24
            offsets = balanced_offsets(rng, 24, 16)
            for t in range(24):
                centre = 32 + int(math.floor(wave[first + t] + 0.5))
                for r in range(3):
                    codes[r][first + t] = centre + offsets[t][r]

    # read 0 alone unmasked, reads 1 and 2 shifted apart
    for n in range(70 * span, 71 * span):
        codes[1][n] = min(63, codes[1][n] + 20)
        codes[2][n] = max(0, codes[2][n] - 20)

    stimulus = []
    for r in range(3):
        stimulus += read_stream(r, codes[r])
    return Case("flat", 3, stimulus)


def n1_case():
    rng = random.Random(4004)
    wave = sector_wave(rng, model.SECTOR_SAMPLES, 16)
    codes = reread(rng, wave, gain=1.05, offset=1.5, noise=1.2,
                   asperities=[(9000, 20.0, 150.0)], dropouts=[(25000, 500, 0.2)])
    return Case("n1", 1, read_stream(0, codes))


def build_cases(reads):
    return [
        full_case("full5", 4001, 5, reads),
        full_case("full3", 4002, 3, reads),
        short_case(reads),
        n1_case(),
        n2_case(),
        flat_case(),
        full_case("upset", 4007, 3, reads, upset_row=100),
        Case("empty", min(5, reads), []),
    ]


# RUNS

def run_case(engine, case):
    outcomes = {}
    for start, read, data in case.stimulus:
        outcome = engine.capture(start, read, data)
        outcomes[outcome] = outcomes.get(outcome, 0) + 1
    began = time.time()
    result = engine.run(case.n, case.threshold)
    result.seconds = time.time() - began
    result.outcomes = outcomes
    return result


def run_cases(reads):
    cases = build_cases(reads)
    engines = {}
    results = {}
    for case in cases:
        if case.after:
            engine = engines[case.after]
        else:
            engine = model.Engine(reads, case.upset_row)
        results[case.name] = run_case(engine, case)
        engines[case.name] = engine
    return cases, results


def check_short_alone(cases, results, reads):
    # The same capture on a fresh engine with random macro contents must give
    # the same output as behind full3, since every stale word is invalid.
    case = next(case for case in cases if case.name == "short")
    alone = run_case(model.Engine(reads, fill_seed=99), case)
    after = results["short"]
    if alone.merged != after.merged or alone.status_words() != after.status_words():
        raise SystemExit("short: output depends on the words left by full3")


# FILES

def write_hex(path, header, values, digits):
    with open(path, "w") as handle:
        handle.write("// " + header + "\n")
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(directory, case, result, reads, header):
    os.makedirs(directory, exist_ok=True)
    upset = NO_UPSET if case.upset_row is None else case.upset_row
    config = [case.n, case.threshold, len(case.stimulus), upset, reads]
    stimulus = [(int(start) << 39) | (read << 36) | data for start, read, data in case.stimulus]
    entries = []
    for r in range(reads):
        entries += result.entries[r] if result.entries[r] is not None else [0] * model.SEGMENTS

    write_hex(os.path.join(directory, "config.hex"), header, config, 8)
    write_hex(os.path.join(directory, "stim.hex"), header, stimulus, 10)
    write_hex(os.path.join(directory, "expect.hex"), header, result.merged, 12)
    write_hex(os.path.join(directory, "status.hex"), header, result.status_words(), 8)
    write_hex(os.path.join(directory, "entries.hex"), header, entries, 8)
    write_hex(os.path.join(directory, "erased.hex"), header, [result.erased()], 8)


def summary_line(case, result):
    dropped = sum(count for outcome, count in result.outcomes.items() if outcome != model.STORED)
    masked = " ".join("%3d" % result.masked[r] for r in range(case.n))
    mapped = sum(bin(word).count("1") for word in result.segmap)
    return "%-6s N=%d words %5d dropped %4d masked [%s] map %3d erasures %5d %.2f s" % (
        case.name, case.n, len(case.stimulus), dropped, masked, mapped, result.erasures(), result.seconds)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the engine from the reference model.")
    parser.add_argument("--reads", type=int, default=5, choices=(3, 4, 5), help="READS of the engine under test")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"), help="case directory")
    arguments = parser.parse_args()

    cases, results = run_cases(arguments.reads)
    check_short_alone(cases, results, arguments.reads)

    header = "generated by python3 model/gen_cases.py --reads %d, do not edit" % arguments.reads
    for case in cases:
        write_case(os.path.join(arguments.out, case.name), case, results[case.name], arguments.reads, header)
        print(summary_line(case, results[case.name]))
        for outcome in (model.BAD_INDEX, model.UNSTARTED, model.OVERFLOW):
            if outcome in results[case.name].outcomes:
                print("       %-9s %d" % (outcome, results[case.name].outcomes[outcome]))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Bit-exact reference model of prach

import argparse
import cmath
import math
import random
import sys
from collections import Counter

LANES = 2
ROOTS_MAX = 4 * LANES
SLOT_CYCLES = 256 // LANES
SUBCARRIERS = 139
BLOCKS = 6
PORTS = 4
LAGS = 256
PEAKS = 8
WORDS = 35
BEATS = BLOCKS * SUBCARRIERS
ZERO = (0, 0)

DEFAULT_CONFIG = dict(root_count=ROOTS_MAX, threshold=80, threshold_min=0, roots=[slot + 1 for slot in range(ROOTS_MAX)])

# Saturation events by point, for the full-scale vectors
saturations = Counter()


# Arithmetic

def rhe(v, s):
    q = v >> s
    r = v - (q << s)
    half = 1 << (s - 1)
    if r > half:
        return q + 1
    if r == half:
        return q + (q & 1)
    return q


def sat(v, point=None):
    if -32767 <= v <= 32767:
        return v
    if point:
        saturations[point] += 1
    return 32767 if v > 0 else -32767


def round_away(v):
    return int(math.copysign(math.floor(abs(v) + 0.5), v))


def coefficient(angle):
    clamp = lambda v: max(-8191, min(8191, v))
    return (clamp(round_away(8192 * math.cos(angle))), clamp(round_away(8192 * math.sin(angle))))


def coefficient_ratio(num, den):
    return coefficient(2 * math.pi * num / den)


def rot(x, c, point="rotator"):
    product_i = x[0] * c[0] - x[1] * c[1]
    product_q = x[0] * c[1] + x[1] * c[0]
    return (sat(rhe(product_i, 13), point), sat(rhe(product_q, 13), point))


def hsum(a, b):
    return (sat(rhe(a[0] + b[0], 1), "butterfly"), sat(rhe(a[1] + b[1], 1), "butterfly"))


def hdif(a, b):
    return (sat(rhe(a[0] - b[0], 1), "butterfly"), sat(rhe(a[1] - b[1], 1), "butterfly"))


def mul_j(x):
    return (-x[1], x[0])


# Butterflies

W1 = coefficient(math.pi / 4)
W3 = coefficient(3 * math.pi / 4)


def radix4(v):
    s0 = hsum(v[0], v[2])
    s1 = hsum(v[1], v[3])
    t0 = hdif(v[0], v[2])
    t1 = mul_j(hdif(v[1], v[3]))
    return [hsum(s0, s1), hsum(t0, t1), hdif(s0, s1), hdif(t0, t1)]


def radix8(v):
    e = [hsum(v[i], v[i + 4]) for i in range(4)]
    g = [hdif(v[0], v[4]),
         rot(hdif(v[1], v[5]), W1, "W8 rotation"),
         mul_j(hdif(v[2], v[6])),
         rot(hdif(v[3], v[7]), W3, "W8 rotation")]
    even = radix4(e)
    odd = radix4(g)
    out = [None] * 8
    for m in range(4):
        out[2 * m] = even[m]
        out[2 * m + 1] = odd[m]
    return out


# Coefficient tables

REFERENCE_TABLE = [coefficient_ratio(phase, SUBCARRIERS) for phase in range(SUBCARRIERS)]
TWIDDLE_TABLE = [coefficient_ratio(e, LAGS) for e in range(LAGS)]
CORDIC_ATAN = [math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5) for i in range(15)]


def reference_phase(u, k):
    return (u % SUBCARRIERS) * k * (k + 1) // 2 % SUBCARRIERS


def reference_coefficient(u, k):
    return REFERENCE_TABLE[reference_phase(u, k)]


def reference_recursion(u, position, words):
    # Phase of word position j over the given word sequence, as the hardware steps it
    u %= SUBCARRIERS
    k = position
    phase = reference_phase(u, k)
    delta = u * (4 * k + 10) % SUBCARRIERS
    phases = {}
    for word in range(max(words) + 1):
        phases[word] = phase
        phase = (phase + delta) % SUBCARRIERS
        delta = (delta + 16 * u) % SUBCARRIERS
    return [phases[word] for word in words]


def twiddle(e):
    return TWIDDLE_TABLE[e % LAGS]


# Transform

def word_exists(word):
    return 4 * word < SUBCARRIERS


def pass_a_reads():
    reads = []
    for m in range(16):
        for a in range(4):
            if word_exists(m + 16 * a):
                reads.append((m, m + 16 * a))
    return reads


def pass_a(X):
    if len(X) == WORDS:
        X = [sample for word in X for sample in word]
    X = list(X[:SUBCARRIERS]) + [ZERO] * (LAGS - SUBCARRIERS)
    A = [[None] * 64 for _ in range(4)]
    for d in range(64):
        out = radix4([X[d + 64 * a] for a in range(4)])
        for n1 in range(4):
            A[n1][d] = out[n1]
    return A


def pass_b(A):
    B = [[None] * 8 for _ in range(4)]
    for n1 in range(4):
        for c in range(8):
            v = [rot(A[n1][8 * b + c], twiddle((8 * b + c) * n1), "pass B twiddle") for b in range(8)]
            B[n1][c] = radix8(v)
    return B


def pass_c(B):
    x = [None] * LAGS
    for n1 in range(4):
        for n2 in range(8):
            v = [rot(B[n1][c][n2], twiddle(4 * c * n2), "pass C twiddle") for c in range(8)]
            for n3, value in enumerate(radix8(v)):
                x[n1 + 4 * n2 + 32 * n3] = value
    return x


def correlate(y, u):
    X = [rot(y[k], reference_coefficient(u, k), "reference rotation") for k in range(SUBCARRIERS)]
    return pass_c(pass_b(pass_a(X)))


# Banks and accumulator RAMs

def bank_of(n1, x, c):
    return (n1 + x + (x >> 2) + c + (c >> 2)) % 4


def address_of(x, c):
    return 8 * x + c


def frame_location(i):
    n1, x, c = i >> 6, (i >> 3) & 7, i & 7
    return bank_of(n1, x, c), address_of(x, c)


# Cycle pairs and group orders

# These orders hold for two lanes only, the one value of LANES that is built.
# OUTPUT_PAIRS are the radix-2 pairs of the last butterfly level, in the order
# pass B writes them and pass C hands them to the detector.
OUTPUT_PAIRS = [(0, 4), (2, 6), (1, 5), (3, 7)]


def pass_b_groups():
    return [(g >> 3, g & 7) for g in range(32)]


def pass_c_groups():
    return [(g & 3, g >> 2) for g in range(32)]


def slot_groups(kind):
    # Read and written frame indices for each cycle of a slot
    cycles = []
    if kind == "A":
        for d in range(64):
            for pair in ((0, 2), (1, 3)):
                cycles.append(([], [64 * n1 + d for n1 in pair]))
    elif kind == "B":
        for n1, c in pass_b_groups():
            for i, pair in enumerate(OUTPUT_PAIRS):
                cycles.append(([64 * n1 + 8 * b + c for b in (i, i + 4)],
                               [64 * n1 + 8 * n2 + c for n2 in pair]))
    else:
        for n1, n2 in pass_c_groups():
            for i in range(4):
                cycles.append(([64 * n1 + 8 * n2 + c for c in (i, i + 4)], []))
    return cycles


def cycle_sets():
    return {"A write": [written for _, written in slot_groups("A")],
            "B read": [read for read, _ in slot_groups("B")],
            "B write": [written for _, written in slot_groups("B")],
            "C read": [read for read, _ in slot_groups("C")]}


def pass_c_output_lags():
    return [[n1 + 4 * n2 + 32 * n3 for n3 in pair] for n1, n2 in pass_c_groups() for pair in OUTPUT_PAIRS]


def slot_sequence(correlations, idle):
    slots = [("A", 0), None]
    for n in range(correlations):
        slots += [("B", n), ("A", n + 1) if n + 1 < correlations else None, ("C", n)]
    sequence = []
    for index, slot in enumerate(slots):
        sequence += [slot] + [None] * idle(index)
    return sequence


def schedule_faults(latency, slots):
    write_frame = {"A": 0, "B": 1}
    read_frame = {"B": 0, "C": 1}
    reads, writes = {}, {}
    for position, slot in enumerate(slots):
        if slot is None:
            continue
        kind, n = slot
        start = SLOT_CYCLES * position
        for t, (read, written) in enumerate(slot_groups(kind)):
            for i in read:
                reads.setdefault(start + t, []).append((frame_location(i), read_frame[kind], (kind, n)))
            for i in written:
                writes.setdefault(start + t + latency, []).append((frame_location(i), write_frame[kind], (kind, n)))

    # A read and a write of one bank word in one cycle collide whichever frames they address
    faults = []
    writer = {}
    for cycle in sorted(set(reads) | set(writes)):
        cycle_reads, cycle_writes = reads.get(cycle, []), writes.get(cycle, [])
        for port, accesses in (("read", cycle_reads), ("write", cycle_writes)):
            if len({location[0] for location, _, _ in accesses}) != len(accesses):
                faults.append((cycle, "bank port", "two accesses on one %s port" % port))
        written_words = {location: source for location, _, source in cycle_writes}
        for location, frame, (kind, n) in cycle_reads:
            if location in written_words:
                source = written_words[location]
                faults.append((cycle, "read during write %s/%s" % (kind, source[0]),
                               "%s%d reads a word that %s%d writes" % (kind, n, *source)))
            expected = ("A", n) if kind == "B" else ("B", n)
            if writer.get((location, frame)) != expected:
                faults.append((cycle, "wrong data", "%s%d reads data of %s" % (kind, n, writer.get((location, frame)))))
        for location, frame, source in cycle_writes:
            writer[location, frame] = source
    return faults


def accumulator_slot(lag):
    return lag >> 7, lag & 63, (lag >> 6) & 1


# Detector

def lag_power_term(v):
    return (v[0] * v[0] + v[1] * v[1]) >> 12


def accumulate_root(correlations):
    S = None
    for lag_values in correlations:
        terms = [lag_power_term(v) for v in lag_values]
        if S is None:
            S = terms
        else:
            S = [min(total + term, (1 << 24) - 1) for total, term in zip(S, terms)]
    return S


def select_peaks(S, threshold, threshold_min=0):
    floor = sum(S) >> 8
    limit = (floor * threshold) >> 3
    candidates = [(lag, total) for lag, total in enumerate(S) if total > limit and total > 256 * threshold_min]
    candidates.sort(key=lambda item: (-item[1], item[0]))
    return floor, limit, candidates[:PEAKS]


# Doppler estimator

cordic_inputs = Counter()


def cordic(re, im):
    cordic_inputs["max |Re Z|"] = max(cordic_inputs["max |Re Z|"], abs(re))
    cordic_inputs["max |Im Z|"] = max(cordic_inputs["max |Im Z|"], abs(im))
    x, y, z = re, im, 0
    if x < 0:
        cordic_inputs["Re Z < 0"] += 1
        x, y, z = -x, -y, 32768
    for i in range(15):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ATAN[i]
    return z % 65536


def signed16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def doppler_step(est, theta):
    return (est + (signed16(theta - est) >> 2)) & 0xFFFF


def doppler_update(phases):
    est = phases[0] & 0xFFFF
    for theta in phases[1:]:
        est = doppler_step(est, theta)
    return est


def block_product(values, block):
    re = im = 0
    for port in range(PORTS):
        a = values[block][port]
        b = values[block - 1][port]
        re += a[0] * b[0] + a[1] * b[1]
        im += a[1] * b[0] - a[0] * b[1]
    return re, im


# Occasion

def ingest(beats):
    assert len(beats) == BEATS
    samples = [[[None] * SUBCARRIERS for _ in range(BLOCKS)] for _ in range(PORTS)]
    error = False
    for index, (flags, data) in enumerate(beats):
        block, k = divmod(index, SUBCARRIERS)
        if (flags & 1) != (k == SUBCARRIERS - 1):
            error = True
        for port in range(PORTS):
            word = data >> (32 * port)
            samples[port][block][k] = (signed16(word), signed16(word >> 16))
    return samples, error


def peak_record(slot, rank, root, lag, total, doppler):
    return (slot << 59) | (rank << 56) | ((root & 0xFF) << 48) | (lag << 40) | (total << 16) | doppler


def end_record(occasion_number, processed, detected, configured, ingest_error, strobe_overrun):
    return ((1 << 63) | ((occasion_number & 0xFF) << 55) | (processed << 50) | (detected << 45)
            | (int(not configured) << 44) | (int(ingest_error) << 43) | (int(strobe_overrun) << 42))


def process_occasion(beats, config=None, occasion_number=0, configured=True, strobe_overrun=False):
    config = config or DEFAULT_CONFIG
    samples, ingest_error = ingest(beats)
    root_count = min(max(config["root_count"] & 0x1F, 1), ROOTS_MAX)
    records = []
    detected = 0

    for slot in range(root_count):
        root = config["roots"][slot] & 0xFF
        values = [[correlate(samples[port][block], root) for port in range(PORTS)] for block in range(BLOCKS)]
        S = accumulate_root([values[block][port] for block in range(BLOCKS) for port in range(PORTS)])
        _, _, peaks = select_peaks(S, config["threshold"] & 0xFF, config.get("threshold_min", 0) & 0xFF)
        if peaks:
            detected += 1

        for rank, (lag, total) in enumerate(peaks):
            at_lag = [[values[block][port][lag] for port in range(PORTS)] for block in range(BLOCKS)]
            phases = [cordic(*block_product(at_lag, block)) for block in range(1, BLOCKS)]
            records.append((0, peak_record(slot, rank, root, lag, total, doppler_update(phases))))

    records.append((1, end_record(occasion_number, root_count, detected, configured, ingest_error, strobe_overrun)))
    return records


# Checks

def check_banks():
    locations = {frame_location(i) for i in range(LAGS)}
    ok = len(locations) == LAGS and all(0 <= bank < 4 and 0 <= address < 64 for bank, address in locations)
    for name, sets in cycle_sets().items():
        ok &= len(sets) == SLOT_CYCLES
        ok &= sorted(i for indices in sets for i in indices) == list(range(LAGS))
        ok &= all(len({frame_location(i)[0] for i in indices}) == LANES for indices in sets)
    return ok, "bank/address bijective, every index once a pass and two banks in every cycle of passes A, B and C"


ACCUMULATOR_LATENCY = 3


def check_accumulator():
    cycles = pass_c_output_lags()
    ok = len(cycles) == SLOT_CYCLES
    ok &= sorted(lag for lags in cycles for lag in lags) == list(range(LAGS))
    for lags in cycles:
        slots = [accumulator_slot(lag) for lag in lags]
        ok &= lags[0] < 128 and lags[1] == lags[0] + 128
        ok &= [ram for ram, _, _ in slots] == [0, 1] and slots[0][1:] == slots[1][1:]

    # Read-add-write of three correlations, each write masked to its half
    rng = random.Random(3)
    words = [[[0, 0] for _ in range(64)] for _ in range(2)]
    expected = [0] * LAGS
    collisions = 0
    for correlation in range(3):
        terms = [rng.randrange(1 << 20) for _ in range(LAGS)]
        pending = {}
        for t in range(SLOT_CYCLES + ACCUMULATOR_LATENCY):
            cycle_writes = pending.pop(t, [])
            written = {(ram, address) for ram, address, _, _ in cycle_writes}
            for lag in (cycles[t] if t < SLOT_CYCLES else []):
                ram, address, half = accumulator_slot(lag)
                collisions += (ram, address) in written
                old = words[ram][address][half] if correlation else 0
                pending.setdefault(t + ACCUMULATOR_LATENCY, []).append((ram, address, half, old + terms[lag]))
                expected[lag] += terms[lag]
            for ram, address, half, value in cycle_writes:
                words[ram][address][half] = value
    for lag in range(LAGS):
        ram, address, half = accumulator_slot(lag)
        ok &= words[ram][address][half] == expected[lag]
    ok &= collisions == 0
    return ok, ("lags r and r+128 of every pass C cycle in one half of one address of RAM 0 and RAM 1; "
                "three-cycle read-add-write: %d read-during-write collisions" % collisions)


def check_reads():
    reads = pass_a_reads()
    words = [word for _, word in reads]
    ok = len(reads) == 35 and all(0 <= word <= 34 for word in words)
    ok &= all(m <= 2 for m, word in reads if word == m + 32)
    ok &= sorted(words) == list(range(35))
    for u in (1, 25, 129):
        for position in range(4):
            stepped = reference_recursion(u, position, range(WORDS))
            ok &= stepped == [reference_phase(u, 4 * word + position) for word in range(WORDS)]
    return ok, "pass A reads words 0..34 once each, m+32 only for m <= 2; phase recursion of each word position"


def check_schedule():
    rng = random.Random(5)
    slots_plain = slot_sequence(4, lambda index: 0)
    slots_stalled = slot_sequence(4, lambda index: rng.choice((0, 0, 1, 2)))
    faults = []
    for latency in range(2, SLOT_CYCLES // 2 + 1):
        for slots in (slots_plain, slots_stalled):
            faults += [(latency,) + fault for fault in schedule_faults(latency, slots)]
    text = "latency 2 to %d, with and without idle slots: %d conflicts" % (SLOT_CYCLES // 2, len(faults))
    if faults:
        kinds = Counter(kind for _, _, kind, _ in faults)
        latency, cycle, _, detail = faults[0]
        text += " (%s), first at latency %d cycle %d: %s" % (
            ", ".join("%s %d" % item for item in sorted(kinds.items())), latency, cycle, detail)
        return False, text

    # Margin beyond the specification's limit, for information
    for latency in range(SLOT_CYCLES // 2 + 1, SLOT_CYCLES + 1):
        beyond = schedule_faults(latency, slots_plain)
        if beyond:
            text += "; first conflict at latency %d: %s" % (latency, beyond[0][2])
            break
    return True, text


def direct_idft(X):
    return [sum(complex(*X[k]) * cmath.exp(2j * math.pi * k * n / LAGS) for k in range(len(X))) / LAGS
            for n in range(LAGS)]


def check_transform():
    rng = random.Random(7)
    inputs = [[(rng.randint(-32767, 32767), rng.randint(-32767, 32767)) for _ in range(SUBCARRIERS)],
              [ZERO] * 37 + [(30000, -20000)] + [ZERO] * 101]
    worst = 0.0
    for X in inputs:
        got = pass_c(pass_b(pass_a(X)))
        expected = direct_idft(X)
        for value, reference in zip(got, expected):
            worst = max(worst, abs(value[0] - reference.real), abs(value[1] - reference.imag))
    return worst <= 3.0, "three passes against a direct inverse DFT, worst error %.2f LSB" % worst


def check_butterflies():
    rng = random.Random(11)
    worst4 = worst8 = 0.0
    # Radix-8 inputs stay within 16383 because a full-scale W8 rotation saturates
    for _ in range(2000):
        for size, butterfly, limit in ((4, radix4, 32767), (8, radix8, 16383)):
            v = [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(size)]
            got = butterfly(v)
            for m in range(size):
                reference = sum(complex(*v[i]) * cmath.exp(2j * math.pi * i * m / size) for i in range(size)) / size
                error = max(abs(got[m][0] - reference.real), abs(got[m][1] - reference.imag))
                if size == 4:
                    worst4 = max(worst4, error)
                else:
                    worst8 = max(worst8, error)
    return worst4 <= 1.0 and worst8 <= 2.0, "radix-4 and radix-8 against direct DFT, worst %.2f and %.2f LSB" % (worst4, worst8)


def check_doppler():
    est = doppler_update([0x7000, 0x9000])
    return est == 0x7800, "est 0x7000, theta 0x9000 gives 0x%04X" % est


def check_cordic():
    # 15 steps with rounded angles give up to 3 LSB, not 2, so the bound is 3
    worst = 0
    for step in range(0, 65536, 37):
        for magnitude in (2.0 ** 26, 2.0 ** 30, 2.0 ** 33 - 2 ** 20):
            angle = 2 * math.pi * step / 65536
            re, im = round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))
            expected = math.atan2(im, re) * 65536 / (2 * math.pi)
            error = abs((cordic(re, im) - expected + 32768) % 65536 - 32768)
            worst = max(worst, error)
    return worst <= 3.1, "CORDIC against atan2, worst error %.2f LSB" % worst


def check_tables():
    ok = W1 == (5793, 5793) and W3 == (-5793, 5793) and twiddle(0) == (8191, 0)
    for num, den in [(p, SUBCARRIERS) for p in range(SUBCARRIERS)] + [(e, LAGS) for e in range(LAGS)]:
        for value in (math.cos(2 * math.pi * num / den), math.sin(2 * math.pi * num / den)):
            ok &= abs(abs(8192 * value) % 1 - 0.5) > 1e-6
    return ok, "coefficient constants and rounding margins"


CHECKS = [("banks", check_banks), ("accumulator", check_accumulator), ("reads", check_reads),
          ("schedule", check_schedule), ("transform", check_transform), ("butterflies", check_butterflies), ("doppler", check_doppler),
          ("cordic", check_cordic), ("tables", check_tables)]


# Faults for --break, one per check subject
def break_model(name):
    module = globals()
    if name == "banks":
        module["bank_of"] = lambda n1, x, c: (n1 + x + c + (c >> 2)) % 4
    elif name == "accumulator":
        module["accumulator_slot"] = lambda lag: (lag & 1, (lag >> 1) & 63, lag >> 7)
    elif name == "reads":
        module["word_exists"] = lambda word: word < 48
    elif name == "schedule":
        module["pass_c_groups"] = lambda: [(g & 3, 7 - (g >> 2)) for g in range(32)]
        module["OUTPUT_PAIRS"] = [(2, 6), (0, 4), (3, 7), (1, 5)]
    elif name == "transform":
        module["twiddle"] = lambda e: TWIDDLE_TABLE[-e % LAGS]
    elif name == "butterflies":
        module["W1"] = W3
    elif name == "doppler":
        module["doppler_step"] = lambda est, theta: (est + (signed16(theta) >> 2) - (signed16(est) >> 2)) & 0xFFFF
    elif name == "cordic":
        CORDIC_ATAN[0] -= 64
    elif name == "tables":
        module["W1"] = (5792, 5792)
    else:
        raise SystemExit("unknown check %s" % name)


def run_checks():
    failures = 0
    for name, check in CHECKS:
        try:
            ok, text = check()
        except Exception as error:
            ok, text = False, "crashed: %r" % error
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, text))
        failures += not ok
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--break", dest="fault")
    args = parser.parse_args()
    if not args.check:
        parser.error("nothing to do, use --check")
    if args.fault:
        break_model(args.fault)
    failures = run_checks()
    print("checks: %d failed" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

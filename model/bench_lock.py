#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import asrc_model as model  # noqa: E402
import simulate  # noqa: E402



class TraceConverter:
    def __init__(self, edge_cycle, sample_i, sample_q):
        self.edge_cycle = edge_cycle
        self.valid = [True] * len(edge_cycle)
        self.sample_i = sample_i
        self.sample_q = sample_q


def read_trace(path):
    lines = Path(path).read_text().splitlines()
    releases = [n for n, line in enumerate(lines) if line.startswith("release ")]
    if not releases:
        raise ValueError(f"{path}: no core release")
    lines = lines[releases[-1]:]
    clock = [line.split() for line in lines if line.startswith("clock ")]
    if not clock:
        raise ValueError(f"{path}: no clock line after the last core release")
    first_edge, period = float(clock[0][1]), float(clock[0][2])
    writes = [[] for _ in range(model.STREAMS)]
    published = [[] for _ in range(model.STREAMS)]
    states = []
    for line in lines:
        fields = line.split()
        if fields[0] == "write":
            writes[int(fields[1])].append((float(fields[2]), int(fields[3]), int(fields[4])))
        elif fields[0] == "publish":
            published[int(fields[1])].append(float(fields[2]))
        elif fields[0] == "state":
            if len(fields) != 2 + STATE_FIELDS:
                raise ValueError(f"{path}: a state line of {len(fields) - 2} fields, not {STATE_FIELDS}: {line}")
            states.append((int(fields[1]), *(int(value, 2) for value in fields[2:])))
    return first_edge, period, writes, published, states


def read_samples(path):
    """The probe's timing errors {cycle: errors} and level lines {cycle: values} after the last release."""
    lines = Path(path).read_text().splitlines()
    lines = lines[max(n for n, line in enumerate(lines) if line.startswith("release ")):]
    errors = {}
    levels = {}
    for line in lines:
        fields = line.split()
        if fields[0] == "error":
            errors[int(fields[1])] = tuple(int(value) for value in fields[2:])
        elif fields[0] == "level":
            levels[int(fields[1])] = tuple(int(value) for value in fields[2:])
    return errors, levels


def converters_from_trace(first_edge, period, writes, published):
    # model cycle n is core edge n after the release, and a word published between edges a - 1
    # and a enters the level of cycle a + 2, as in simulate.py's testbench stimulus
    converters = []
    for stream in range(model.STREAMS):
        count = min(len(writes[stream]), len(published[stream]))
        cycles = [round((published[stream][n] - first_edge) / period, 6) + 1.0 for n in range(count)]
        converters.append(TraceConverter(cycles, [w[1] for w in writes[stream][:count]],
                                         [w[2] for w in writes[stream][:count]]))
    return converters


def lock_events(states, column):
    """(cycle, stream, locked) for every change of the locked bits in (cycle, bits) rows."""
    events = []
    before = 0
    for row in states:
        bits = row[column]
        for stream in range(model.STREAMS):
            if (bits ^ before) >> stream & 1:
                events.append((row[0], stream, bits >> stream & 1))
        before = bits
    return events


def summary(events, cycles):
    first = [None] * model.STREAMS
    last = [None] * model.STREAMS
    locked = [False] * model.STREAMS
    for cycle, stream, value in events:
        if cycle > cycles:
            break
        locked[stream] = bool(value)
        if value and first[stream] is None:
            first[stream] = cycle
        if value:
            last[stream] = cycle
    all_first = None
    state = [False] * model.STREAMS
    for cycle, stream, value in events:
        if cycle > cycles:
            break
        state[stream] = bool(value)
        if all(state):
            all_first = cycle
            break
    return {"first": first, "last": [l if locked[s] else None for s, l in enumerate(last)], "all": all_first}


# A probe line of cycle c shows a register as the edge before c loaded it, that is the model's
# value after cycle c - 1. The top captures the reader's running flag in one more register and
# the FIFO level in two more. Each age is c less the model cycle, for the flags of the state
# line, the timing errors, and the fields of a level line (FIFO levels, averaged and home
# levels, integrals). The alignment's decision is a strobe of the model's own cycle.
# Each flag is (name, field of the state line, age, one bit a stream).
FLAGS = (("running", 0, 2, True), ("locked", 1, 1, True), ("faulted", 2, 1, True), ("steered down", 3, 1, True),
         ("steered up", 4, 1, True), ("in use", 5, 1, True), ("acquired", 6, 1, False),
         ("has locked", 8, 1, True), ("decision", 9, 0, False))
STATE_FIELDS = 10
ERROR_AGE = -1
LEVEL_AGES = ((0, 4, 3), (4, 8, 1), (8, 12, 1), (12, 17, 2))


def flag_bits(system):
    top = system.top
    streams = range(model.STREAMS)
    return (sum(int(system.running[s]) << s for s in streams),
            sum(int(top.locked(s)) << s for s in streams),
            sum(int(top.fault[s]) << s for s in streams),
            sum(int(top.steer[s] > 0) << s for s in streams),
            sum(int(top.steer[s] < 0) << s for s in streams),
            sum(int(top.in_use[s]) << s for s in streams),
            int(top.acquired),
            sum(int(top.has_locked[s]) << s for s in streams),
            int(top.decision))


def level_values(system):
    top = system.top
    return (*system.levels, *top.level_average, *(home >> model.HOME_AVERAGE_SHIFT for home in top.home),
            *(loop.integrator >> 16 for loop in top.differential), top.common.integrator >> 16)


def run_model(converters, cycles, states, level_cycles=()):
    """The model's flag rows (cycle, flags...) on change, its timing errors and the values of the
    probe's level lines, with CONTROL.MANUAL_RECOVERY as the probe saw it."""
    system = model.System(converters)
    top = system.top
    manual = {row[0]: bool(row[8]) for row in states if len(row) > 8}
    wanted = {cycle - age for cycle in level_cycles for _, _, age in LEVEL_AGES}
    # the reset values, which the probe's first line shows
    rows = [(-1, *flag_bits(system))]
    errors = {}
    values = {}
    before = rows[0][1:]
    symbols = 0
    for n in range(cycles):
        if n in manual:
            system.registers.manual_recovery = manual[n]
        system.step(n)
        bits = flag_bits(system)
        if bits != before:
            rows.append((n, *bits))
            before = bits
        if top.symbols != symbols:
            symbols = top.symbols
            errors[n] = tuple(top.last_errors)
        if n in wanted:
            values[n] = level_values(system)
    return rows, errors, values


def bench_flag_rows(states, cycles):
    """The probe's flag rows in model cycles, one row for every cycle in which a flag changes."""
    changes = {}
    for row in states:
        for column, (_, field, age, _) in enumerate(FLAGS):
            changes.setdefault(row[0] - age, {})[column] = row[1 + field]
    rows = []
    bits = [0] * len(FLAGS)
    for cycle in sorted(changes):
        if cycle > cycles:
            break
        for column, value in changes[cycle].items():
            bits[column] = value
        if not rows or tuple(bits) != rows[-1][1:]:
            rows.append((cycle, *bits))
    return rows


def flag_events(rows, column, stream):
    """(cycle, value) for every change of one stream's flag."""
    events = []
    before = 0
    for row in rows:
        value = row[1 + column] >> stream & 1 if FLAGS[column][3] else row[1 + column]
        if value != before:
            events.append((row[0], value))
            before = value
    return events


def flag_differences(model_rows, bench_rows, cycles, tolerance):
    """The largest distance between the model's and the bench's changes of every probed flag, and
    the first change beyond the tolerance as (flag, stream, bench change, model change)."""
    worst = 0
    parted = False
    first = None
    for column, (name, _, _, per_stream) in enumerate(FLAGS):
        for stream in range(model.STREAMS if per_stream else 1):
            ours = [e for e in flag_events(model_rows, column, stream) if e[0] <= cycles - 3]
            theirs = [e for e in flag_events(bench_rows, column, stream) if e[0] <= cycles - 3]
            for n in range(max(len(ours), len(theirs))):
                mine = ours[n] if n < len(ours) else None
                bench = theirs[n] if n < len(theirs) else None
                distance = abs(mine[0] - bench[0]) if mine and bench and mine[1] == bench[1] else None
                if distance is not None and distance <= tolerance:
                    worst = max(worst, distance)
                    continue
                if first is None or (bench or mine)[0] < (first[2] or first[3])[0]:
                    first = (name, stream, bench, mine)
                if distance is None:
                    parted = True
                else:
                    worst = max(worst, distance)
                break
    return None if parted else worst, first


def value_differences(model_errors, model_values, bench_errors, bench_levels, cycles):
    """Count of timing errors and level-line values that differ, with the first of each."""
    errors = [(cycle, bench_errors.get(cycle + ERROR_AGE), mine) for cycle, mine in sorted(model_errors.items())
              if cycle + ERROR_AGE < cycles - 2 and bench_errors.get(cycle + ERROR_AGE) != mine]
    extra = [cycle for cycle in bench_errors if cycle < cycles - 2 and cycle - ERROR_AGE not in model_errors]
    levels = []
    for cycle, line in sorted(bench_levels.items()):
        if cycle > cycles:
            break
        for low, high, age in LEVEL_AGES:
            mine = model_values.get(cycle - age)
            if mine is not None and line[low:high] != mine[low:high]:
                levels.append((cycle, line, mine))
                break
    return errors, extra, levels


def bench_figures(log):
    """The bench's own lock and relock figures, from its LOCK lines, in cycles from the release or the return."""
    text = Path(log).read_text()
    lock = re.search(r"^LOCK .*: streams 1111 locked (\d+) cycles after", text, re.M)
    fault = re.search(r"^FAULT (.*) on stream (\d): from ([\d.]+) to ([\d.]+) ns", text, re.M)
    relock = re.search(r"^LOCK .* on stream \d: .*locked (\d+) cycles after its converter's return", text, re.M)
    return (int(lock.group(1)) if lock else None, (float(fault.group(3)), float(fault.group(4))) if fault else None,
            int(fault.group(2)) if fault else None, int(relock.group(1)) if relock else None)


def main():
    parser = argparse.ArgumentParser(description="The reference model on the words that the bench wrote into the FIFOs, "
                                     "and on simulate.py's copy of the bench's stimulus.")
    parser.add_argument("trace", type=Path, help="the probe's trace (+lock_trace)")
    parser.add_argument("--log", type=Path, help="the bench's log; with it, the check fails beyond the tolerance")
    parser.add_argument("--tolerance", type=int, default=1, help="cycles between model and bench lock instants")
    parser.add_argument("--cycles", type=int, help="core cycles from the core release, by default the whole trace")
    parser.add_argument("--stimulus", choices=("trace", "bench", "model"), nargs="+", default=["trace", "bench"],
                        help="stimulus of the model runs: the probe's words, simulate.py's copy of the bench's, or the "
                        "loop design's own")
    parser.add_argument("--adc-ppm", default="-200,-200,-200,-200")
    parser.add_argument("--symbol-ppm", type=float, default=-100.0)
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0xFA170002)
    parser.add_argument("--every-flag", action="store_true",
                        help="on the trace stimulus, compare every flag of the probe within the tolerance, and every "
                        "timing error and level line exactly")
    parser.add_argument("--release-1.5", dest="release_1_5", default="",
                        help=f"rules to take from release 1.5, of {','.join(model.RELEASE_1_5_RULES)}")
    args = parser.parse_args()
    model.use_release_1_5(name for name in args.release_1_5.split(",") if name)
    first_edge, period, writes, published, states = read_trace(args.trace)
    cycles = args.cycles or states[-1][0]
    # the probe reads a register at the edge that follows its load
    bench_rows = [(row[0] - 1, row[1], row[2]) for row in states]
    bench = summary(lock_events(bench_rows, 2), cycles)
    bench_flags = bench_flag_rows(states, cycles)
    bench_errors, bench_levels = read_samples(args.trace)

    fault = None
    if args.log:
        lock, return_ns, stream, relock = bench_figures(args.log)
        if lock is None:
            print(f"model-bench lock {args.trace.name}: no lock line in {args.log}")
            sys.exit(1)
        if return_ns is not None:
            # the fault's times as the bench prints them, in cycles from the release
            release = first_edge - period / 2.0
            start = (return_ns[0] - release) / period
            ppm = 20000.0 if "+2%" in Path(args.log).read_text() else -20000.0
            fault = ((stream, "ppm", start, (return_ns[1] - return_ns[0]) / period, ppm),)
        print(f"bench {args.trace.name}: STATUS showed all four locked at {lock}, "
              f"the probe at {bench['all']}, STATUS later by {lock - bench['all']}")

    failed = False
    print(f"bench: locked first {bench['first']}, all four {bench['all']}, last entry {bench['last']}")
    for stimulus in args.stimulus:
        if stimulus == "trace":
            converters = converters_from_trace(first_edge, period, writes, published)
        else:
            # the bench's edges are summed from its start of the signal, which lies before the release
            origin = first_edge - period / 2.0 - simulate.bench_timing()[1]
            scenario = simulate.Scenario(name=stimulus, cycles=cycles + 8, adc_ppm=tuple(float(v) for v in args.adc_ppm.split(",")),
                                         symbol_ppm=args.symbol_ppm, seed=args.seed if stimulus == "bench" else 1,
                                         stimulus=stimulus, faults=fault or (), bench_origin_ns=origin)
            converters, _ = simulate.build(scenario)
        rows, model_errors, model_values = run_model(converters, cycles, states, bench_levels)
        result = summary(lock_events(rows, 2), cycles)
        differences = [abs(m - b) if m is not None and b is not None else None
                       for m, b in zip(result["first"] + result["last"], bench["first"] + bench["last"])]
        worst = None if None in differences else max(differences)
        verdict = "within" if worst is not None and worst <= args.tolerance else "BEYOND"
        failed = failed or verdict == "BEYOND"
        print(f"model on the {stimulus} stimulus: locked first {result['first']}, all four {result['all']}, "
              f"last entry {result['last']}; largest difference {worst} cycles, {verdict} the tolerance of {args.tolerance}")
        if not args.every_flag or stimulus != "trace":
            continue

        # On the probe's own words, every flag within the tolerance and every timing error and
        # level line exactly. The copy of the bench's stimulus times a fault from the instants
        # that the bench prints, and its steering during a +2% fault drifts from the bench's by
        # tens of cycles, so the copy is held to the lock instants alone.
        flags_worst, first = flag_differences(rows, bench_flags, cycles, args.tolerance)
        verdict = "within" if first is None else "BEYOND"
        failed = failed or first is not None
        print(f"model on the {stimulus} stimulus: every flag's changes {verdict} the tolerance of {args.tolerance} "
              f"(largest difference {flags_worst} cycles)")
        if first is not None:
            name, stream, theirs, mine = first
            print(f"  first parting: {name} of stream {stream}, bench {theirs}, model {mine} (cycle, value)")
        errors, extra, levels = value_differences(model_errors, model_values, bench_errors, bench_levels, cycles)
        failed = failed or bool(errors or extra or levels) or not bench_errors or not bench_levels
        print(f"model on the trace stimulus: {len(errors) + len(extra)} of {len(bench_errors)} timing errors and "
              f"{len(levels)} of {len(bench_levels)} level lines differ")
        if errors:
            print(f"  first timing error apart: model cycle {errors[0][0]}, bench {errors[0][1]}, model {errors[0][2]}")
        if extra:
            print(f"  first timing error of the bench alone: probe cycle {min(extra)}")
        if levels:
            print(f"  first level line apart: probe cycle {levels[0][0]}, bench {list(levels[0][1])}")
    if args.log and failed:
        sys.exit(1)


if __name__ == "__main__":
    main()

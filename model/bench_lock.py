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
            states.append((int(fields[1]), *(int(value, 2) for value in fields[2:])))
    return first_edge, period, writes, published, states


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


def run_model(converters, cycles):
    system = model.System(converters)
    top = system.top
    rows = []
    before = None
    for n in range(cycles):
        system.step(n)
        bits = (sum(int(system.running[s]) << s for s in range(model.STREAMS)),
                sum(int(top.lock[s].locked) << s for s in range(model.STREAMS)))
        if bits != before:
            rows.append((n, *bits))
            before = bits
    return rows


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
    args = parser.parse_args()
    first_edge, period, writes, published, states = read_trace(args.trace)
    cycles = args.cycles or states[-1][0]
    # the probe reads a register at the edge that follows its load
    bench_rows = [(row[0] - 1, row[1], row[2]) for row in states]
    bench = summary(lock_events(bench_rows, 2), cycles)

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
            scenario = simulate.Scenario(name=stimulus, cycles=cycles + 8, adc_ppm=tuple(float(v) for v in args.adc_ppm.split(",")),
                                         symbol_ppm=args.symbol_ppm, seed=args.seed if stimulus == "bench" else 1,
                                         stimulus=stimulus, faults=fault or ())
            converters, _ = simulate.build(scenario)
        result = summary(lock_events(run_model(converters, cycles), 2), cycles)
        differences = [abs(m - b) if m is not None and b is not None else None
                       for m, b in zip(result["first"] + result["last"], bench["first"] + bench["last"])]
        worst = None if None in differences else max(differences)
        verdict = "within" if worst is not None and worst <= args.tolerance else "BEYOND"
        failed = failed or verdict == "BEYOND"
        print(f"model on the {stimulus} stimulus: locked first {result['first']}, all four {result['all']}, "
              f"last entry {result['last']}; largest difference {worst} cycles, {verdict} the tolerance of {args.tolerance}")
    if args.log and failed:
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import asrc_model as model  # noqa: E402
import simulate  # noqa: E402

TOLERANCE = 1.0 / 32
BENCH_SEED = 0xFA170000


def run(name, stream, kind, ppm, fault_start, fault_cycles, after_cycles, start_ns, manual,
        adc_ppm=(200.0, -200.0, 200.0, -200.0), symbol_ppm=100.0, stimulus="model", seed=None):
    cycles = fault_start + fault_cycles + after_cycles
    faulted = stream if isinstance(stream, tuple) else (stream,)
    if seed is None:
        # the testbench's fault runs seed their symbols with the faulted stream
        seed = BENCH_SEED + faulted[0] if stimulus == "bench" else 1
    scenario = simulate.Scenario(name=name, cycles=cycles, start_ns=start_ns, adc_ppm=adc_ppm, symbol_ppm=symbol_ppm,
                                 faults=tuple((s, kind, fault_start, fault_cycles, ppm) for s in faulted),
                                 manual_recovery=manual, stimulus=stimulus, seed=seed)
    converters, source = simulate.build(scenario)
    registers = model.Registers()
    registers.manual_recovery = manual
    system = model.System(converters, registers)
    top = system.top

    locked = np.zeros((cycles, model.STREAMS), dtype=bool)
    in_use = np.zeros((cycles, model.STREAMS), dtype=bool)
    slips = []
    output_cycles = []
    output_position = []
    output_delay = []
    for cycle in range(cycles):
        results, emerging = system.step(cycle)
        for s, result in enumerate(results):
            if result["slip_empty"] or result["slip_full"]:
                slips.append((cycle, s, "empty" if result["slip_empty"] else "full"))
            locked[cycle, s] = top.locked(s)
            in_use[cycle, s] = top.in_use[s]
        if emerging is not None:
            output_cycles.append(cycle)
            output_position.append([entry[2] for entry in emerging])
            output_delay.append([top.delay_in_use(s) for s in range(model.STREAMS)])

    # absolute signal instant of every output
    output_cycles = np.array(output_cycles)
    times = np.full((len(output_cycles), model.STREAMS), np.nan)
    for s, partition in enumerate(system.partitions):
        written = np.array(partition.written_samples)
        edges = converters[s].edge_seconds
        positions = np.array([p[s] if p[s] is not None else np.nan for p in output_position])
        good = ~np.isnan(positions) & (positions >= 0)
        whole = np.floor(positions[good]).astype(int)
        fraction = positions[good] - whole
        ok = whole + 1 < len(written)
        begin = edges[written[whole[ok]]]
        end = edges[written[whole[ok] + 1]]
        index = np.flatnonzero(good)[ok]
        times[index, s] = begin + fraction[ok] * (end - begin) - converters[s].delay_seconds

    # instants at the equalizer, after each stream's alignment delay
    output_delay = np.array(output_delay)
    aligned = np.full_like(times, np.nan)
    for s in range(model.STREAMS):
        rows = np.arange(8, len(output_cycles))
        aligned[rows, s] = times[rows - output_delay[rows, s], s]
    times = aligned

    others = [s for s in range(model.STREAMS) if s not in faulted]
    fault_end = fault_start + fault_cycles
    rows = output_cycles >= fault_start
    spread = np.zeros(1)
    if len(others) > 1:
        spread = (np.nanmax(times[rows][:, others], axis=1) - np.nanmin(times[rows][:, others], axis=1)) / simulate.ADC_PERIOD
    others_left_lock = [s for s in others if not locked[fault_start:, s].all()]
    others_slips = [x for x in slips if x[1] in others and x[0] >= fault_start]
    # the others' alignment delays must not move once the fault starts
    after_start = np.flatnonzero(output_cycles >= fault_start)
    delay_moves = 0
    if len(after_start) and others:
        held = output_delay[after_start][:, others]
        delay_moves = int((np.abs(np.diff(held, axis=0)).sum(axis=1) > 0).sum())

    # faulted streams after their converters are back, against the others or, with none, each other
    relock = 0
    for s in faulted:
        column = locked[fault_end:, s]
        drops = np.flatnonzero(~column)
        if not column[-1]:
            relock = None
            break
        relock = max(relock, int(drops[-1] + 1) if len(drops) else 0)
    relocks = max(int(np.sum(locked[fault_end + 1:, s] & ~locked[fault_end:-1, s])) for s in faulted)
    reference = others if others else list(range(model.STREAMS))
    centre = np.nanmean(times[:, reference], axis=1)
    offset = np.nanmax(np.abs(times[:, list(faulted)] - centre[:, None]), axis=1) / simulate.ADC_PERIOD
    late = np.flatnonzero((output_cycles >= fault_end) & ~(offset < TOLERANCE))
    last_misaligned = int(output_cycles[late[-1]]) - fault_end if len(late) else None
    tail = output_cycles >= cycles - 2000
    return {
        "name": name, "rule": "manual" if manual else "auto", "stream": stream, "kind": kind, "ppm": ppm,
        "adc_ppm": list(adc_ppm), "symbol_ppm": symbol_ppm,
        "fault_start": fault_start, "fault_cycles": fault_cycles,
        "others_left_lock": others_left_lock, "others_slips": len(others_slips),
        "others_spread_max": round(float(np.nanmax(spread)), 4),
        "others_delay_moves": delay_moves,
        "faulted_slips": len([x for x in slips if x[1] in faulted]),
        "relock_after_fault_end": relock,
        "lock_rises_after_fault_end": relocks,
        "last_misaligned_after_fault_end": last_misaligned,
        "final_offset": round(float(np.nanmax(offset[tail])), 4),
        "out_of_use_cycles": int((~in_use[:, list(faulted)]).any(axis=1).sum()),
    }


def main():
    parser = argparse.ArgumentParser(description="Converter faults on one stream, with and without the recovery rule.")
    parser.add_argument("--fault-start", type=int, default=26000)
    parser.add_argument("--fault-cycles", type=int, default=6000)
    parser.add_argument("--after", type=int, default=30000)
    parser.add_argument("--streams", default="0,1", help="faulted streams, one run each; with --together, all in one run")
    parser.add_argument("--together", action="store_true")
    parser.add_argument("--kinds", default="ppm:20000,ppm:-20000,stop:0")
    parser.add_argument("--offsets", default="0", help="extra cycles added to the fault start, one run each")
    parser.add_argument("--start-ns", default="40,130,75,210")
    parser.add_argument("--rules", default="auto,manual")
    parser.add_argument("--corners", action="store_true", help="every fault at each of the six ppm corners")
    parser.add_argument("--adc-ppm", default="200,-200,200,-200", help="converters without --corners")
    parser.add_argument("--symbol-ppm", type=float, default=100.0, help="symbols without --corners")
    parser.add_argument("--stimulus", choices=("model", "bench"), default="model",
                        help="the loop design's converters and symbols, or the testbench's")
    parser.add_argument("--seed", type=lambda text: int(text, 0),
                        help="symbol seed; by default 1, or the testbench's seed of the faulted stream")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--json", type=Path)
    parser.add_argument("--bound", type=int, help="fail unless every faulted stream relocks within this many "
                        "cycles of its return and the others keep lock, slip-free, at their delays and within 1/32")
    parser.add_argument("--home-follow", help="LOW,HIGH: home follows while the distance lies within LOW..HIGH "
                        "(release 1.3: -18,18); by default -32,31")
    parser.add_argument("--steer-stop", help="LOW,HIGH: the window that ends steering, in 1/16 word "
                        "(the model's rule by default; release 1.3's was -4,4)")
    parser.add_argument("--level-guard", type=int, help="bits kept below 1/16 word in the averaged level "
                        "(release 1.4: 0); by default the model's")
    parser.add_argument("--release-1.5", dest="release_1_5", default="",
                        help=f"rules to take from release 1.5, of {','.join(model.RELEASE_1_5_RULES)}")
    args = parser.parse_args()
    model.use_release_1_5(name for name in args.release_1_5.split(",") if name)
    if args.level_guard is not None:
        model.LEVEL_GUARD = args.level_guard
    start_ns = tuple(float(v) for v in args.start_ns.split(","))
    if args.home_follow:
        low, high = (int(v) for v in args.home_follow.split(","))
        model.home_window = lambda distance: low <= distance <= high
    if args.steer_stop:
        model.STEER_STOP_LOW, model.STEER_STOP_HIGH = (int(v) for v in args.steer_stop.split(","))
    corners = [(tuple(float(v) for v in args.adc_ppm.split(",")), args.symbol_ppm)]
    if args.corners:
        corners = [(adc, symbol) for adc in ((200.0, -200.0, 200.0, -200.0), (200.0,) * 4, (-200.0,) * 4)
                   for symbol in (100.0, -100.0)]
    jobs = []
    for adc_ppm, symbol_ppm in corners:
        for rule in args.rules.split(","):
            stream_sets = [int(v) for v in args.streams.split(",")]
            if args.together:
                stream_sets = [tuple(stream_sets)]
            for kind_text in args.kinds.split(","):
                kind, ppm = kind_text.split(":")
                # every converter stopped at once, in one run
                streams = [tuple(range(model.STREAMS))] if kind == "all-stop" else stream_sets
                kind = "stop" if kind == "all-stop" else kind
                for stream in streams:
                    for offset in (int(v) for v in args.offsets.split(",")):
                        label = "".join(str(v) for v in stream) if isinstance(stream, tuple) else stream
                        name = f"{kind}{ppm}_s{label}_o{offset}_{adc_ppm[0]:+.0f}{adc_ppm[1]:+.0f}_{symbol_ppm:+.0f}"
                        jobs.append((name, stream, kind, float(ppm), args.fault_start + offset, args.fault_cycles,
                                     args.after, start_ns, rule == "manual", adc_ppm, symbol_ppm, args.stimulus,
                                     args.seed))
    with Pool(args.jobs) as pool:
        results = pool.starmap(run, jobs)
    for result in results:
        print(json.dumps(result))
    if args.json:
        args.json.write_text(json.dumps(results, indent=1) + "\n")
    if args.bound is not None:
        misses = [r for r in results if r["relock_after_fault_end"] is None or r["relock_after_fault_end"] > args.bound
                  or r["others_left_lock"] or r["others_slips"] or r["others_delay_moves"]
                  or r["others_spread_max"] >= TOLERANCE or r["final_offset"] >= TOLERANCE]
        worst = max((r["relock_after_fault_end"] for r in results if r["relock_after_fault_end"] is not None), default=None)
        print(f"fault model: {len(results)} cases, worst relock {worst} cycles, {len(misses)} beyond the bound of "
              f"{args.bound} or the others' figures", file=sys.stderr)
        for r in misses[:5]:
            print(f"  {r['name']}: relock {r['relock_after_fault_end']}", file=sys.stderr)
        if misses or not results:
            sys.exit(1)


if __name__ == "__main__":
    main()

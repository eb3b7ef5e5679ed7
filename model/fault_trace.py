#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import asrc_model as model  # noqa: E402
import fault_runs  # noqa: E402
import simulate  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Phases of one faulted stream, cycle by cycle, as fault_runs.py runs it.")
    parser.add_argument("--stream", type=int, default=2)
    parser.add_argument("--kind", default="ppm:20000")
    parser.add_argument("--adc-ppm", default="-200,-200,-200,-200")
    parser.add_argument("--symbol-ppm", type=float, default=-100.0)
    parser.add_argument("--fault-start", type=int, default=26000)
    parser.add_argument("--fault-cycles", type=int, default=10000)
    parser.add_argument("--after", type=int, default=30000)
    parser.add_argument("--start-ns", default="40,130,75,210")
    parser.add_argument("--steer-stop", help="LOW,HIGH, as fault_runs.py")
    parser.add_argument("--home-follow", help="LOW,HIGH, as fault_runs.py")
    parser.add_argument("--level-guard", type=int, help="as fault_runs.py")
    parser.add_argument("--release-1.5", dest="release_1_5", default="", help="as fault_runs.py")
    parser.add_argument("--stimulus", choices=("model", "bench"), default="model", help="as fault_runs.py")
    parser.add_argument("--every", type=int, default=0, help="also print every this many cycles")
    args = parser.parse_args()
    model.use_release_1_5(name for name in args.release_1_5.split(",") if name)
    if args.level_guard is not None:
        model.LEVEL_GUARD = args.level_guard
    if args.steer_stop:
        model.STEER_STOP_LOW, model.STEER_STOP_HIGH = (int(v) for v in args.steer_stop.split(","))
    if args.home_follow:
        low, high = (int(v) for v in args.home_follow.split(","))
        model.home_window = lambda distance: low <= distance <= high
    kind, ppm = args.kind.split(":")
    stream = args.stream
    fault_end = args.fault_start + args.fault_cycles
    cycles = fault_end + args.after
    scenario = simulate.Scenario(name="trace", cycles=cycles, start_ns=tuple(float(v) for v in args.start_ns.split(",")),
                                 adc_ppm=tuple(float(v) for v in args.adc_ppm.split(",")), symbol_ppm=args.symbol_ppm,
                                 faults=((stream, kind, args.fault_start, args.fault_cycles, float(ppm)),),
                                 manual_recovery=False, stimulus=args.stimulus,
                                 seed=fault_runs.BENCH_SEED + stream if args.stimulus == "bench" else 1)
    converters, _ = simulate.build(scenario)
    system = model.System(converters, model.Registers())
    top = system.top
    print("cycle after return, faulted, steered, integrating, lock judged, locked, distance, integral, lock average, "
          "averaged level, home")
    before = None
    for cycle in range(cycles):
        system.step(cycle)
        state = (top.fault[stream], top.steer[stream], top.settled[stream] >= model.SETTLED_CYCLES,
                 top.settled[stream] >= model.LOCK_SETTLED_CYCLES, top.locked(stream))
        sample = args.every and cycle % args.every == 0
        if (state != before or sample) and cycle >= args.fault_start:
            home = top.home[stream] >> model.HOME_AVERAGE_SHIFT
            print(cycle - fault_end, *(int(value) for value in state), top.level_average[stream] - home,
                  top.differential[stream].integral, top.lock[stream].average >> 4, top.level_average[stream], home)
        before = state


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Whether a converter outside the tracking range drives its rate step to a clamp.

One converter runs at the given offset, the other three at 125 MHz, with
the loop design's gains. For every offset the script prints the range of
that stream's rate step before the clamp (the sum RATE_NOMINAL + F - P - I),
its integral term at the end, the cycles in which the sum lay beyond a
clamp, and the slips.
"""
import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import asrc_model as model  # noqa: E402
import simulate  # noqa: E402

STREAM = 3
SETTLE_CYCLES = 2000


def reach(arguments):
    offset_ppm, cycles = arguments
    scenario = simulate.Scenario(name=f"{offset_ppm:+.0f}", cycles=cycles,
                                 adc_ppm=(0.0, 0.0, 0.0, offset_ppm), symbol_ppm=0.0)
    converters, _ = simulate.build(scenario)
    system = model.System(converters)
    top = system.top
    low = None
    high = None
    beyond = 0
    slips = [0, 0]
    for cycle in range(cycles):
        results, _ = system.step(cycle)
        result = results[STREAM]
        slips[0] += int(result["slip_empty"])
        slips[1] += int(result["slip_full"])
        loop = top.differential[STREAM]
        fill = model.apply_gain(system.levels[STREAM] - model.FIFO_START_LEVEL, system.registers.k_fill)
        step = model.RATE_NOMINAL + fill - loop.proportional - loop.integral
        if step > model.RATE_MAX or step < model.RATE_MIN:
            beyond += 1
        if cycle >= SETTLE_CYCLES:
            low = step if low is None else min(low, step)
            high = step if high is None else max(high, step)
    integral = top.differential[STREAM].integral
    return offset_ppm, low, high, integral, beyond, slips


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cycles", type=int, default=30000)
    parser.add_argument("--offsets", default="25000,50000,140000,-70000,-100000",
                        help="converter offsets in ppm, comma-separated")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    offsets = [float(value) for value in args.offsets.split(",")]
    with Pool(args.jobs) as pool:
        rows = pool.map(reach, [(offset, args.cycles) for offset in offsets])
    scale = float(1 << 32)
    print(f"{'offset ppm':>11} {'step low':>9} {'step high':>9} {'integral':>10} {'beyond':>7} {'empty':>6} {'full':>5}")
    for offset, low, high, integral, beyond, slips in rows:
        print(f"{offset:>11.0f} {low / scale:>9.4f} {high / scale:>9.4f} {integral / scale:>10.6f} "
              f"{beyond:>7d} {slips[0]:>6d} {slips[1]:>5d}")
    print(f"clamps {model.RATE_MIN / scale:.4f} and {model.RATE_MAX / scale:.4f}, {args.cycles} cycles, "
          f"ranges from cycle {SETTLE_CYCLES}")


if __name__ == "__main__":
    main()

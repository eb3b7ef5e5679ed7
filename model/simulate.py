#!/usr/bin/env python3
import argparse
import json
import math
import sys
from dataclasses import dataclass, field
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import asrc_model as model  # noqa: E402

CORE_PERIOD = 1.0 / (model.CORE_MHZ * 1e6)
ADC_PERIOD = 1.0 / (model.ADC_MHZ * 1e6)
ROLL_OFF = 0.35
PULSE_SPAN = 16
TOLERANCE = 1.0 / 32

# the testbench's stimulus (tb/asrc_tb.sv, start_converters and signal_at): its core period,
# converter phases and reset order, and its symbols and windowed pulse
BENCH_CORE_PERIOD_NS = 7.272
BENCH_PULSE_SPAN = 6
BENCH_SYMBOLS = 65536
BENCH_PHASE_NS = (0.7, 3.0, 5.3, 7.6)
BENCH_SAMPLE_NS = 8.0
BENCH_START_NS = 20.0
BENCH_RELEASE_NS = 3090.0
# The fault runs start the signal at this simulation time, after their first run and a core reset.
# The bench sums every converter edge from there, and so does the copy, because edges summed from
# 0 round differently. That moved a few samples by 1 LSB and a relock by 3 cycles.
BENCH_ORIGIN_NS = 374760.704
# the write side's reset synchronizer and clear let the third converter edge after the core
# release take the first word, and a word's pointer reaches the core side four edges later
BENCH_FIRST_EDGE = 3
PUBLISH_EDGES = 4


@dataclass
class Scenario:
    name: str = "default"
    cycles: int = 40000
    adc_ppm: tuple = (200.0, -200.0, 200.0, -200.0)
    symbol_ppm: float = 100.0
    delay: tuple = (0.1, 0.35, 0.6, 0.85)
    start_ns: tuple = (40.0, 130.0, 75.0, 210.0)
    gaps: tuple = ()
    amplitude: float = 700.0
    snr_db: float = None
    seed: int = 1
    gains: dict = field(default_factory=dict)
    correct_strobe_offset: bool = True
    auto_align: bool = True
    # converter faults: (stream, "ppm" or "stop", first core cycle, core cycles, ppm while it lasts)
    faults: tuple = ()
    manual_recovery: bool = False
    # "model": the loop design's converters and symbols; "bench": the testbench's, with seed
    # as its symbol seed
    stimulus: str = "model"
    # the bench's start of the signal in simulation time, from which its edges are summed
    bench_origin_ns: float = BENCH_ORIGIN_NS


class Converter:
    def __init__(self, edge_seconds, valid, sample_i, sample_q, delay_seconds, edge_cycle=None):
        self.edge_seconds = edge_seconds
        self.edge_cycle = (edge_seconds / CORE_PERIOD).tolist() if edge_cycle is None else edge_cycle
        self.valid = valid.tolist()
        self.sample_i = sample_i.tolist()
        self.sample_q = sample_q.tolist()
        self.delay_seconds = delay_seconds


def raised_cosine(t):
    denominator = 1.0 - (2.0 * ROLL_OFF * t) ** 2
    singular = np.abs(denominator) < 1e-9
    value = np.sinc(t) * np.cos(np.pi * ROLL_OFF * t) / np.where(singular, 1.0, denominator)
    return np.where(singular, np.pi / 4.0 * np.sinc(1.0 / (2.0 * ROLL_OFF)), value)


class SymbolSource:
    def __init__(self, scenario, rng):
        self.period = 1.0 / (model.SYMBOL_MBD * 1e6 * (1.0 + scenario.symbol_ppm * 1e-6))
        self.first = -64
        count = int(scenario.cycles * CORE_PERIOD / self.period) + 256
        self.symbols = (rng.integers(0, 2, count) * 2 - 1) + 1j * (rng.integers(0, 2, count) * 2 - 1)
        self.start = rng.uniform(0.0, 1.0) * self.period
        self.amplitude = scenario.amplitude

    def instant(self, k):
        return self.start + k * self.period

    def waveform(self, t):
        centre = np.round((t - self.start) / self.period).astype(np.int64)
        k = centre[:, None] + np.arange(-PULSE_SPAN, PULSE_SPAN + 1)[None, :]
        index = np.clip(k - self.first, 0, len(self.symbols) - 1)
        pulse = raised_cosine((t[:, None] - self.instant(k)) / self.period)
        return self.amplitude * (self.symbols[index] * pulse).sum(axis=1)


class BenchSource:
    def __init__(self, scenario):
        self.period = 1.0 / (model.SYMBOL_MBD * 1e6 * (1.0 + scenario.symbol_ppm * 1e-6))
        self.start = 0.0
        self.amplitude = scenario.amplitude
        state = scenario.seed & 0xFFFFFFFF
        self.symbols = np.zeros(BENCH_SYMBOLS, dtype=complex)
        for k in range(BENCH_SYMBOLS):
            state ^= (state << 13) & 0xFFFFFFFF
            state ^= state >> 17
            state ^= (state << 5) & 0xFFFFFFFF
            self.symbols[k] = complex(1 if state >> 7 & 1 else -1, 1 if state >> 19 & 1 else -1)

    @staticmethod
    def pulse(u):
        small = np.abs(u) < 1e-12
        safe = np.where(small, 1.0, u)
        denominator = 1.0 - (2.0 * ROLL_OFF * safe) ** 2
        singular = np.abs(denominator) < 1e-9
        shape = np.where(singular, np.pi / 4.0, np.cos(np.pi * ROLL_OFF * safe) / np.where(singular, 1.0, denominator))
        window = np.cos(np.pi * safe / (2.0 * BENCH_PULSE_SPAN))
        value = np.sin(np.pi * safe) / (np.pi * safe) * shape * window * window
        value = np.where(small, 1.0, value)
        return np.where(np.abs(u) >= BENCH_PULSE_SPAN, 0.0, value)

    def waveform(self, t):
        u = (t - self.start) / self.period
        centre = np.floor(u).astype(np.int64)
        k = centre[:, None] + np.arange(1 - BENCH_PULSE_SPAN, BENCH_PULSE_SPAN + 1)[None, :]
        inside = (k >= 0) & (k < BENCH_SYMBOLS)
        weight = np.where(inside, self.pulse(u[:, None] - k), 0.0)
        return self.amplitude * (weight * self.symbols[np.clip(k, 0, BENCH_SYMBOLS - 1)]).sum(axis=1)


def bench_timing():
    """Core period, the core release and the first core edge after it, in ns from the signal's start."""
    period = BENCH_CORE_PERIOD_NS
    # start_converters starts the signal 20 ns after a falling core edge and releases the core at
    # the first falling edge 3,090 ns after that
    release = math.ceil((BENCH_RELEASE_NS + BENCH_START_NS) / period) * period - BENCH_START_NS
    return period, release, release + period / 2.0


def bench_edges(scenario, stream, release, core_period, end):
    """Rising converter edges in ns as the testbench's converter process computes them. A fault from
    cycle c after the core release changes the period, or holds the clock low from the next falling
    edge, until cycle c + length."""
    normal = BENCH_SAMPLE_NS / (1.0 + scenario.adc_ppm[stream] * 1e-6)
    origin = scenario.bench_origin_ns
    faults = [(origin + release + start * core_period, origin + release + (start + length) * core_period, kind, ppm)
              for fault_stream, kind, start, length, ppm in scenario.faults if fault_stream == stream]

    def period_at(time):
        for begin, stop, kind, ppm in faults:
            if kind == "ppm" and begin <= time < stop:
                return BENCH_SAMPLE_NS / (1.0 + ppm * 1e-6)
        return normal

    holds = sorted((begin, stop - begin) for begin, stop, kind, _ in faults if kind == "stop")
    edges = []
    edge = origin + BENCH_PHASE_NS[stream]
    end = origin + end
    while edge < end:
        edges.append(edge)
        edge += period_at(edge) / 2.0
        falling = edge
        edge += period_at(falling) / 2.0
        while holds and holds[0][0] <= falling:
            edge += holds.pop(0)[1]
    return np.array(edges) - origin


def converter_edges(scenario, stream, first=None, origin=0.0, core_period=CORE_PERIOD, extra=0):
    period = ADC_PERIOD / (1.0 + scenario.adc_ppm[stream] * 1e-6)
    if first is None:
        # a small irrational offset keeps converter edges off core edges
        first = scenario.start_ns[stream] * 1e-9 + 0.0137 * CORE_PERIOD * math.sqrt(2 + stream)
    end = origin + scenario.cycles * core_period + (4 + extra) * period
    faults = sorted((f for f in scenario.faults if f[0] == stream), key=lambda f: f[2])
    if not faults:
        count = int((origin + scenario.cycles * core_period) / period) + 4 + extra
        return first + np.arange(count) * period
    pieces = []
    time = first
    for _, kind, start, length, ppm in faults:
        begin = origin + start * core_period
        stop = origin + (start + length) * core_period
        count = max(0, int(np.ceil((begin - time) / period)))
        pieces.append(time + np.arange(count) * period)
        time = time + count * period
        if kind == "stop":
            # the clock restarts at a phase of its own
            time = max(time, stop + 0.37 * period)
        else:
            fast = ADC_PERIOD / (1.0 + ppm * 1e-6)
            count = max(0, int(np.ceil((stop - time) / fast)))
            pieces.append(time + np.arange(count) * fast)
            time = time + count * fast
    count = max(0, int(np.ceil((end - time) / period)))
    pieces.append(time + np.arange(count) * period)
    return np.concatenate(pieces)


def make_converters(scenario, source, rng):
    converters = []
    for stream in range(model.STREAMS):
        edge_cycle = None
        if scenario.stimulus == "bench":
            core_period, release, first_core_edge = bench_timing()
            end = first_core_edge + (scenario.cycles + 8) * core_period + (PUBLISH_EDGES + 1) * BENCH_SAMPLE_NS
            edges = bench_edges(scenario, stream, release, core_period, end)
            edges = edges[np.flatnonzero(edges > release)[BENCH_FIRST_EDGE - 1]:]
            # A word published between core edges a - 1 and a enters the level of cycle a + 2. Core
            # edges lie on the same grid, and a word published on an edge misses it.
            # the simulator puts every edge on its 1 ps grid
            published = np.round(edges[PUBLISH_EDGES:] * 1000.0) / 1000.0
            edges = edges[:len(published)]
            edge_cycle = (np.round((published - first_core_edge) / core_period, 6) + 1.0).tolist()
            edges = edges * 1e-9
        else:
            edges = converter_edges(scenario, stream)
        count = len(edges)
        delay = scenario.delay[stream] * ADC_PERIOD
        signal = source.waveform(edges - delay)
        if scenario.snr_db is not None:
            power = np.mean(np.abs(signal) ** 2)
            sigma = math.sqrt(power / 2.0 / 10 ** (scenario.snr_db / 10.0))
            signal = signal + sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
        limit = (1 << (model.SAMPLE_BITS - 1)) - 1
        sample_i = np.clip(np.round(signal.real), -limit - 1, limit).astype(int)
        sample_q = np.clip(np.round(signal.imag), -limit - 1, limit).astype(int)
        valid = np.ones(count, dtype=bool)
        for gap_stream, first, length in scenario.gaps:
            if gap_stream == stream:
                valid[first:first + length] = False
        converters.append(Converter(edges, valid, sample_i, sample_q, delay, edge_cycle))
    return converters


def apply_gains(registers, gains):
    for name, value in gains.items():
        setattr(registers, name, value)


def build(scenario):
    rng = np.random.default_rng(scenario.seed)
    source = BenchSource(scenario) if scenario.stimulus == "bench" else SymbolSource(scenario, rng)
    return make_converters(scenario, source, rng), source


def run(scenario, keep_trace=False):
    converters, source = build(scenario)

    registers = model.Registers()
    apply_gains(registers, scenario.gains)
    registers.auto_align = scenario.auto_align
    registers.manual_recovery = scenario.manual_recovery
    system = model.System(converters, registers, correct_strobe_offset=scenario.correct_strobe_offset)
    top = system.top

    output_cycles = []
    output_symbol = []
    output_position = []
    output_delay = []
    locked = np.zeros((scenario.cycles, model.STREAMS), dtype=bool)
    slip_empty = [0] * model.STREAMS
    slip_full = [0] * model.STREAMS
    slip_cycles = []
    level_trace = np.zeros((scenario.cycles, model.STREAMS), dtype=np.int16)
    strobe_trace = np.zeros(scenario.cycles, dtype=np.int64)
    integrators = []

    for cycle in range(scenario.cycles):
        results, emerging = system.step(cycle)
        for stream, result in enumerate(results):
            if result["slip_empty"]:
                slip_empty[stream] += 1
                slip_cycles.append((cycle, stream, "empty"))
            if result["slip_full"]:
                slip_full[stream] += 1
                slip_cycles.append((cycle, stream, "full"))
            level_trace[cycle, stream] = result["level"]
            locked[cycle, stream] = top.locked(stream)
        strobe_trace[cycle] = top.strobe_rate
        if emerging is not None:
            output_cycles.append(cycle)
            output_symbol.append(emerging[0][3])
            output_position.append([entry[2] for entry in emerging])
            output_delay.append([top.delay_in_use(s) for s in range(model.STREAMS)])
        if keep_trace and cycle % 64 == 0:
            integrators.append([loop.integrator for loop in top.differential])

    # true output instants
    times = np.full((len(output_cycles), model.STREAMS), np.nan)
    for stream, partition in enumerate(system.partitions):
        written = np.array(partition.written_samples)
        edge_seconds = converters[stream].edge_seconds
        positions = np.array([p[stream] if p[stream] is not None else np.nan for p in output_position])
        good = ~np.isnan(positions) & (positions >= 0)
        whole = np.floor(positions[good]).astype(int)
        fraction = positions[good] - whole
        ok = whole + 1 < len(written)
        start = edge_seconds[written[whole[ok]]]
        stop = edge_seconds[written[whole[ok] + 1]]
        index = np.flatnonzero(good)[ok]
        times[index, stream] = start + fraction[ok] * (stop - start) - converters[stream].delay_seconds

    half = source.period / 2.0
    grid = (times - source.start) / half
    nearest = np.round(grid)
    error = (grid - nearest) * half / ADC_PERIOD

    output_cycles = np.array(output_cycles)
    output_symbol = np.array(output_symbol, dtype=bool)
    output_delay = np.array(output_delay)

    lock_cycle = []
    for stream in range(model.STREAMS):
        column = locked[:, stream]
        if not column[-1]:
            lock_cycle.append(None)
            continue
        drops = np.flatnonzero(~column)
        lock_cycle.append(int(drops[-1] + 1) if len(drops) else 0)
    all_locked = None if None in lock_cycle else max(lock_cycle)

    summary = {
        "name": scenario.name,
        "adc_ppm": list(scenario.adc_ppm),
        "symbol_ppm": scenario.symbol_ppm,
        "delay": list(scenario.delay),
        "lock_cycle": lock_cycle,
        "all_locked": all_locked,
        "slip_empty": slip_empty,
        "slip_full": slip_full,
        "level_min": level_trace[1000:].min(axis=0).tolist() if scenario.cycles > 1000 else None,
        "level_max": level_trace[1000:].max(axis=0).tolist() if scenario.cycles > 1000 else None,
        "final_level": level_trace[-1].tolist(),
        "strobe_ppm": (int(strobe_trace[-1]) - model.STROBE_NOMINAL) / model.STROBE_NOMINAL * 1e6,
        "correction": list(top.correction),
        "delay_in_use": [top.delay_in_use(s) for s in range(model.STREAMS)],
    }

    if all_locked is not None:
        after = output_cycles >= all_locked
        # absolute error of every output against the half-symbol grid
        summary["abs_error_max"] = float(np.nanmax(np.abs(error[after])))
        summary["abs_error_rms"] = float(np.sqrt(np.nanmean(error[after] ** 2)))
        symbol_rows = after & output_symbol
        late = np.flatnonzero(np.nan_to_num(np.abs(error)).max(axis=1) >= TOLERANCE)
        summary["last_abs_violation"] = int(output_cycles[late[-1]]) if len(late) else None
        summary["symbol_on_even_grid"] = bool(np.all(np.mod(nearest[symbol_rows], 2) == 0))

        # eq outputs after alignment delays, from the first full delay window after lock
        settle = all_locked + 2 * model.LEVEL_AVERAGE_CYCLES + 32
        rows = np.flatnonzero(output_cycles >= settle)
        rows = rows[rows >= 8]
        aligned = np.stack([times[rows - output_delay[rows, s], s] for s in range(model.STREAMS)], axis=1)
        spread = (np.nanmax(aligned, axis=1) - np.nanmin(aligned, axis=1)) / ADC_PERIOD
        summary["eq_spread_max"] = float(np.nanmax(spread)) if len(spread) else None
        summary["eq_outputs_checked"] = int(len(rows))
        wide = rows[spread >= TOLERANCE]
        summary["last_spread_violation"] = int(output_cycles[wide[-1]]) if len(wide) else None
        summary["eq_same_symbol"] = bool(np.all(spread < 0.5))

    if keep_trace:
        summary["trace"] = {"cycles": output_cycles, "error": error, "grid": grid, "symbol": output_symbol, "locked": locked}
        summary["integrator_sums"] = sorted({int(sum(row)) for row in integrators})
    return summary


def corner_scenarios(cycles, seed):
    scenarios = []
    for adc_name, adc in [
        ("alternate", (200.0, -200.0, 200.0, -200.0)),
        ("all_plus", (200.0, 200.0, 200.0, 200.0)),
        ("all_minus", (-200.0, -200.0, -200.0, -200.0)),
    ]:
        for symbol_ppm in (100.0, -100.0):
            scenarios.append(Scenario(name=f"{adc_name}_sym{symbol_ppm:+.0f}", cycles=cycles, adc_ppm=adc,
                                      symbol_ppm=symbol_ppm, seed=seed))
    return scenarios


def parse_gain(text):
    mantissa, shift = text.split(":")
    return model.gain_register(int(mantissa, 0), int(shift, 0))


def main():
    parser = argparse.ArgumentParser(description="Closed-loop simulation of the four streams and the top loops.")
    parser.add_argument("--corners", action="store_true", help="run the six ppm corners")
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--adc-ppm", default="200,-200,200,-200")
    parser.add_argument("--symbol-ppm", type=float, default=100.0)
    parser.add_argument("--delay", default="0.1,0.35,0.6,0.85", help="path delays in input samples")
    parser.add_argument("--start-ns", default="40,130,75,210")
    parser.add_argument("--gap", action="append", default=[], help="stream:first_sample:length with adc_valid low")
    parser.add_argument("--snr-db", type=float)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--uncorrected-offset", action="store_true", help="send the strobe residue without the 125/112 scale")
    parser.add_argument("--no-align", action="store_true")
    for name in ("kp-common", "ki-common", "kp-diff", "ki-diff", "k-fill"):
        parser.add_argument(f"--{name}", type=parse_gain, help="mantissa:shift")
    parser.add_argument("--lock-threshold", type=int)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--trace", action="store_true", help="also report the sums of the differential integrators")
    parser.add_argument("--json", type=Path, help="write the summaries here")
    args = parser.parse_args()

    gains = {}
    for name in ("kp_common", "ki_common", "kp_diff", "ki_diff", "k_fill", "lock_threshold"):
        value = getattr(args, name)
        if value is not None:
            gains[name] = value

    if args.corners:
        scenarios = corner_scenarios(args.cycles, args.seed)
    else:
        scenarios = [Scenario(
            name="single",
            cycles=args.cycles,
            adc_ppm=tuple(float(v) for v in args.adc_ppm.split(",")),
            symbol_ppm=args.symbol_ppm,
            delay=tuple(float(v) for v in args.delay.split(",")),
            start_ns=tuple(float(v) for v in args.start_ns.split(",")),
            gaps=tuple(tuple(int(v) for v in gap.split(":")) for gap in args.gap),
            snr_db=args.snr_db,
            seed=args.seed,
            correct_strobe_offset=not args.uncorrected_offset,
            auto_align=not args.no_align,
        )]
    for scenario in scenarios:
        scenario.gains = gains

    jobs = max(1, min(args.jobs, 4, len(scenarios)))
    if jobs > 1:
        with Pool(jobs) as pool:
            summaries = pool.starmap(run, [(s, args.trace) for s in scenarios])
    else:
        summaries = [run(s, args.trace) for s in scenarios]

    for summary in summaries:
        summary.pop("trace", None)
        print(json.dumps(summary))
    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps(summaries, indent=1) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Stimulus and expected response of one asrc_stream, taken from a closed-loop run.

The folder receives three text files. Each starts with one comment line
(``//``), then holds one record a line, fields separated by one space, all
in hexadecimal without a prefix. Cycle 0 is the first core cycle after both
of the partition's resets are released. Converter edges, rate steps and
strobes are those that the closed loop produced for the selected stream.

``stimulus.hex``, one line per core cycle:

=========  ======  ===================================================
field      digits  meaning
=========  ======  ===================================================
edge       1       a converter edge falls in this core cycle
valid      1       ``adc_valid`` at that edge
adc_i      3       ``adc_i`` at that edge, 12-bit two's complement
adc_q      3       ``adc_q`` at that edge
edge_ps    4       time of the converter edge after the core edge, ps
rate_step  8       rate step of this cycle's phase add
strobe     1       strobe of this cycle
symbol     1       ``strobe_symbol``
offset     4       ``strobe_offset``
=========  ======  ===================================================

``cycles.hex``, one line per core cycle: ``running`` (1 digit), ``fifo_level``
(3), ``slip_empty`` (1), ``slip_full`` (1) and ``phase`` after this cycle's
add (8).

``outputs.hex``, one line per strobe: the strobe's cycle (8), ``out_i`` (3),
``out_q`` (3), ``out_symbol`` (1), the phase index (2) and the borrow (1).
The partition presents the sample INTERP_LATENCY cycles after the strobe's
cycle in the model. A testbench that compares the samples in strobe order
does not depend on that latency.

Rate step, strobe, symbol flag and offset are given as they enter the phase
add, so a testbench drives them at the partition ports one input-register
stage earlier, all four together. A converter edge in core cycle k is seen
by the read side in the synchronized write pointer from cycle k + 2 on,
and the write side sees the read pointer of two core cycles before its
edge. The reader starts in the cycle after ``fifo_level`` reaches 128.
"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import asrc_model as model  # noqa: E402
import simulate  # noqa: E402

CORE_PERIOD_PS = 1e12 / (model.CORE_MHZ * 1e6)


class StreamProbe:
    def __init__(self, stream, converter, cycles):
        self.stream = stream
        self.converter = converter
        self.edges = [None] * cycles
        self.stimulus = []
        self.cycles = []
        self.outputs = []

    def edge(self, stream, cycle, index, written):
        if stream != self.stream:
            return
        offset_ps = int((self.converter.edge_cycle[index] - cycle) * CORE_PERIOD_PS)
        self.edges[cycle] = (
            int(self.converter.valid[index]),
            self.converter.sample_i[index] & 0xFFF,
            self.converter.sample_q[index] & 0xFFF,
            offset_ps,
        )

    def cycle(self, cycle, rate_steps, strobe, symbol, offset, results, emerging):
        result = results[self.stream]
        edge = self.edges[cycle]
        valid, sample_i, sample_q, offset_ps = edge if edge else (0, 0, 0, 0)
        self.stimulus.append(
            f"{int(edge is not None):x} {valid:x} {sample_i:03x} {sample_q:03x} {offset_ps:04x} "
            f"{rate_steps[self.stream]:08x} {int(strobe):x} {int(symbol and strobe):x} {offset if strobe else 0:04x}"
        )
        self.cycles.append(
            f"{int(result['running']):x} {result['level']:03x} {int(result['slip_empty']):x} "
            f"{int(result['slip_full']):x} {result['phase']:08x}"
        )
        if strobe:
            out_i, out_q, _ = result["output"]
            index, borrow = result["window"]
            self.outputs.append(f"{cycle:08x} {out_i & 0xFFF:03x} {out_q & 0xFFF:03x} {int(symbol):x} {index:02x} {borrow:x}")


def main():
    parser = argparse.ArgumentParser(description="Write partition vectors from a closed-loop run.")
    parser.add_argument("folder", nargs="?", type=Path, default=model.ROOT / "build" / "model")
    parser.add_argument("--cycles", type=int, default=6000)
    parser.add_argument("--stream", type=int, default=0, choices=range(model.STREAMS))
    parser.add_argument("--adc-ppm", default="200,-200,200,-200")
    parser.add_argument("--symbol-ppm", type=float, default=100.0)
    parser.add_argument("--gap", action="append", default=[], help="stream:first_sample:length with adc_valid low")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    scenario = simulate.Scenario(
        name="vectors",
        cycles=args.cycles,
        adc_ppm=tuple(float(v) for v in args.adc_ppm.split(",")),
        symbol_ppm=args.symbol_ppm,
        gaps=tuple(tuple(int(v) for v in gap.split(":")) for gap in args.gap),
        seed=args.seed,
    )
    converters, _ = simulate.build(scenario)
    system = model.System(converters)
    probe = StreamProbe(args.stream, converters[args.stream], args.cycles)
    for cycle in range(args.cycles):
        system.step(cycle, probe)

    args.folder.mkdir(parents=True, exist_ok=True)
    header = f"// asrc_stream {args.stream}, {args.cycles} cycles, converters {args.adc_ppm} ppm, seed {args.seed}"
    for name, lines in (("stimulus.hex", probe.stimulus), ("cycles.hex", probe.cycles), ("outputs.hex", probe.outputs)):
        (args.folder / name).write_text("\n".join([header] + lines) + "\n")
    print(f"{args.folder}: {args.cycles} cycles, {len(probe.outputs)} strobes")


if __name__ == "__main__":
    main()

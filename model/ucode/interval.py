import argparse
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import seqsim  # noqa: E402
from ucode import h2c_program, timing  # noqa: E402

LANES = 2
PROGRAMS = {
    "plain": {"sqrt_window": 1, "fermat_window": 1, "shared_swu": False},
    "windowed": {},
}


def trace_of(options):
    program = h2c_program.build(**options)
    ucode = program.assemble()
    result = seqsim.run_message(ucode, program.constant_image(), [1, 2, 3, 4], trace=True)
    return len(ucode), result


def steady(job):
    name, spacing, messages = job
    _, result = trace_of(PROGRAMS[name])
    estimate = timing.simulate(result.trace, LANES, messages=messages, start_spacing=spacing)
    return name, spacing, timing.steady_interval(estimate.finish)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--messages", type=int, default=32)
    parser.add_argument("--spacing", type=int, nargs="+", default=[0, 230_000, 250_000, 270_000])
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    print("PROGRAMS")
    for name, options in PROGRAMS.items():
        words, result = trace_of(options)
        print(f"  {name:<9} {words:>5,} words {result.counts['MUL']:>6,} products"
              f" {result.counts['MUL'] * 78 / LANES:>9,.0f} cycles lane bound")
    print()

    print(f"STEADY INTERVAL AT {LANES} LANES, {arguments.messages} MESSAGES")
    print("  program    spacing   interval  window   group means")
    jobs = [(name, spacing, arguments.messages) for name in PROGRAMS for spacing in arguments.spacing]
    with ProcessPoolExecutor(arguments.jobs) as pool:
        for name, spacing, result in pool.map(steady, jobs):
            print(f"  {name:<9} {spacing:>8,} {result.interval:>10,.0f}  {result.first}-{result.last}"
                  f"  {result.spread[0]:,.0f} to {result.spread[1]:,.0f}")


if __name__ == "__main__":
    main()

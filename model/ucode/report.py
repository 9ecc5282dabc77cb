import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import seqsim  # noqa: E402
from isa import decode  # noqa: E402
from ucode import timing  # noqa: E402
from ucode.asm import CONSTANT_ENTRIES, REPOSITORY, UCODE_WORDS  # noqa: E402

CASES = REPOSITORY / "tests/cases/ucode"
TARGET_INTERVAL = 270_000
TARGET_LANES = 2
MESSAGES = 16
START_SPACING = 260_000
STEADY_MESSAGES = 32
REGISTER_OPS = ("MUL", "ADD", "SUB", "CANON", "CMOV", "OUT")


def registers_used(ucode):
    used = set()
    for word in ucode.values():
        fields = decode(word)
        if fields["name"] not in REGISTER_OPS:
            continue
        used.update((fields["dst"], fields["a"]))
        if fields["name"] in ("MUL", "ADD", "SUB", "CMOV") and not fields["bconst"]:
            used.add(fields["b"] & 63)
    return len(used)


# The final inversion follows the last subroutine call of the program.
def tail(trace):
    last_call = max(i for i, step in enumerate(trace) if step.name == "CALL")
    stack = 0
    for i in range(last_call, len(trace)):
        if trace[i].name == "CALL":
            stack += 1
        elif trace[i].name == "RET":
            stack -= 1
            if stack == 0:
                return trace[i + 1:]
    return []


def main():
    ucode, constants = seqsim.load(CASES / "h2c.ucode.hex", CASES / "h2c.const.hex")
    result = seqsim.run_message(ucode, constants, [1, 2, 3, 4], trace=True)
    trace = result.trace
    products = result.counts["MUL"]
    depth, depth_cycles = timing.critical_path(trace)
    final = tail(trace)
    final_products = sum(1 for step in final if step.name == "MUL")
    final_depth, final_cycles = timing.critical_path(final)

    print("HASH-TO-CURVE MICROPROGRAM")
    print(f"  microcode words        {len(ucode):>9,} of {UCODE_WORDS:,}")
    print(f"  constants              {len(constants):>9,} of {CONSTANT_ENTRIES}")
    print(f"  registers              {registers_used(ucode):>9,} of 64")
    print(f"  products a message     {products:>9,}")
    print(f"  instructions a message {result.steps:>9,}")
    counts = Counter(result.counts)
    print("  " + ", ".join(f"{name} {count:,}" for name, count in counts.most_common()))
    print(f"  critical path          {depth:>9,} dependent products, {depth_cycles:,} cycles unloaded")
    print(f"  final inversion        {final_depth:>9,} dependent products, {final_products:,} products,"
          f" {final_cycles:,} cycles unloaded")
    print()

    print(f"MESSAGE INTERVAL IN CYCLES, FOUR MESSAGES IN FLIGHT, {MESSAGES} MESSAGES")
    print("  lanes   interval  cycles/product  starts 78 apart  oldest first  lane bound")
    estimates = {}
    for lanes in (1, 2, 3):
        estimate = timing.simulate(trace, lanes, messages=MESSAGES)
        spaced = timing.simulate(trace, lanes, messages=MESSAGES, spacing=78)
        oldest = timing.simulate(trace, lanes, messages=MESSAGES, oldest_first=True)
        estimates[lanes] = estimate.interval
        bound = products * 78 / lanes
        print(f"  {lanes:>5} {estimate.interval:>10,.0f} {estimate.cycles_per_product:>15.1f}"
              f" {spaced.interval:>16,.0f} {oldest.interval:>13,.0f} {bound:>11,.0f}")
    print()

    print(f"STEADY INTERVAL AT {TARGET_LANES} LANES, {STEADY_MESSAGES} MESSAGES")
    steady = {}
    for spacing in (0, START_SPACING):
        estimate = timing.simulate(trace, TARGET_LANES, messages=STEADY_MESSAGES, start_spacing=spacing)
        steady[spacing] = timing.steady_interval(estimate.finish)
        print(f"  start spacing {spacing:>8,}  {steady[spacing].interval:>9,.0f} cycles,"
              f" messages {steady[spacing].first} to {steady[spacing].last}")
    print()

    interval = steady[START_SPACING].interval
    saturated = (products - final_products) * 78 / TARGET_LANES
    print(f"TARGET {TARGET_INTERVAL:,} cycles at {TARGET_LANES} lanes: {interval:,.0f} with start spacing"
          f" {START_SPACING:,}, {100 * (interval / TARGET_INTERVAL - 1):+.1f}%")
    print(f"  The lanes alone need {products * 78 / TARGET_LANES:,.0f} cycles for {products:,} products.")
    print(f"  Without spacing the contexts reach the final inversion together. Its {final_depth}")
    print(f"  dependent products take about {final_cycles:,} cycles with one or two products in flight")
    print(f"  per context. Saturated work {saturated:,.0f} plus a quarter of that inversion"
          f" {final_cycles / 4:,.0f} gives {saturated + final_cycles / 4:,.0f}.")
    print()

    ucode, constants = seqsim.load(CASES / "workload.ucode.hex", CASES / "workload.const.hex")
    workload = seqsim.run_message(ucode, constants, [1, 2, 3, 4], trace=True)
    estimate = timing.simulate(workload.trace, TARGET_LANES, messages=MESSAGES)
    print("WORKLOAD PROGRAM")
    print(f"  products a message     {workload.counts['MUL']:>9,}")
    print(f"  cycles per product at {TARGET_LANES} lanes {estimate.cycles_per_product:>6.1f}")


if __name__ == "__main__":
    main()

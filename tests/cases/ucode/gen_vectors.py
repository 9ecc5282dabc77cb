import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))

import seqsim  # noqa: E402
from bls12_381 import P  # noqa: E402
from h2c import (  # noqa: E402
    beats_from_point, beats_from_strings, point_from_strings, reduce_strings, strings_from_msg,
)
from ucode import workload  # noqa: E402
from ucode.asm import banner  # noqa: E402

MESSAGES = 8
SEED = 9380


def message_strings():
    rng = random.Random(SEED)
    messages = [[rng.getrandbits(512) for _ in range(4)] for _ in range(MESSAGES - 4)]
    messages += [
        [2**512 - 1] * 4,
        [P - 1, P, P + 1, 2 * P - 1],
        [P * (2**128 - 1) + P - 1, 1, 2**384, P * 2**127],
        [0, 0, 0, 0],
    ]
    return messages


def write_beats(path, beats):
    lines = [banner(__file__)] + [f"{beat:032x}\n" for beat in beats]
    path.write_text("".join(lines))


def workload_vectors():
    ucode, constants = seqsim.load(HERE / "workload.ucode.hex", HERE / "workload.const.hex")
    in_beats = []
    out_beats = []
    for strings in message_strings():
        inputs = reduce_strings(strings)
        values = seqsim.point_values(seqsim.run_message(ucode, constants, inputs))
        if values != workload.expected(inputs):
            raise SystemExit("workload: the microprogram and the field reference disagree")
        in_beats += beats_from_strings(strings)
        out_beats += beats_from_point(values)
    write_beats(HERE / "workload.in.hex", in_beats)
    write_beats(HERE / "workload.out.hex", out_beats)


# The last three sets give the same point twice, opposite points and the
# exceptional case u = 0 of the map, with u0 and u1 chosen directly.
def h2c_strings():
    rng = random.Random(SEED + 1)
    messages = [b"", b"abc", b"abcdef0123456789", b"a512_" + b"a" * 512]
    messages += [bytes(rng.randrange(256) for _ in range(rng.randrange(1, 80)))
                 for _ in range(MESSAGES - 4 - 3)]
    sets = [strings_from_msg(message) for message in messages]
    e0, e1 = rng.randrange(P), rng.randrange(P)
    sets.append([e0, e1, e0, e1])
    sets.append([e0, e1, (P - e0) % P, (P - e1) % P])
    sets.append([0, 0, e1, e0])
    return sets


def h2c_vectors():
    ucode, constants = seqsim.load(HERE / "h2c.ucode.hex", HERE / "h2c.const.hex")
    in_beats = []
    out_beats = []
    for strings in h2c_strings():
        values = seqsim.point_values(seqsim.run_message(ucode, constants, reduce_strings(strings)))
        if values != point_from_strings(strings):
            raise SystemExit("h2c: the microprogram and the reference model disagree")
        in_beats += beats_from_strings(strings)
        out_beats += beats_from_point(values)
    write_beats(HERE / "h2c.in.hex", in_beats)
    write_beats(HERE / "h2c.out.hex", out_beats)


def main():
    workload_vectors()
    h2c_vectors()


if __name__ == "__main__":
    main()

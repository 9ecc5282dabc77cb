import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from bls12_381 import P  # noqa: E402
from ucode.asm import REPOSITORY, Program  # noqa: E402

R = 2**384
PRODUCTS = 500
CHAINS = 12
ROUNDS = 41  # products per chain, 12 x 41 + 4 entry + 4 exit = 500
ADD_EVERY = 5
WEIGHTS = 8
MONT_REG = 4  # r4 to r7 hold r0 to r3 in Montgomery form
CHAIN_REG = 8  # r8 to r19 hold the chains
OUT_REG = 20

UCODE_IMAGE = REPOSITORY / "tests/cases/ucode/workload.ucode.hex"
CONST_IMAGE = REPOSITORY / "tests/cases/ucode/workload.const.hex"


def weight(index):
    digest = hashlib.sha256(f"workload weight {index}".encode()).digest()
    return int.from_bytes(digest, "big") % P


# Every step of the program as (kind, destination, source A, source B), where a
# source is ("r", register) or ("w", weight index). Both the microprogram and the
# plain field reference below are built from it.
def schedule():
    steps = []
    for i in range(4):
        steps.append(("enter", MONT_REG + i, ("r", i), None))

    for j in range(1, ROUNDS + 1):
        for c in range(CHAINS):
            chain = CHAIN_REG + c
            a = ("r", MONT_REG + c % 4) if j == 1 else ("r", chain)
            if j % 2:
                b = ("w", (c + j) % WEIGHTS)
            else:
                b = ("r", MONT_REG + (c + j) % 4)
            steps.append(("mul", chain, a, b))
        if j % ADD_EVERY == 0:
            kind = "add" if (j // ADD_EVERY) % 2 else "sub"
            for c in range(CHAINS):
                steps.append((kind, CHAIN_REG + c, ("r", CHAIN_REG + c),
                              ("r", MONT_REG + (c + 2 * j) % 4)))

    for i in range(4):
        steps.append(("add", CHAIN_REG + i, ("r", CHAIN_REG + i), ("r", CHAIN_REG + i + 4)))
        steps.append(("add", CHAIN_REG + i, ("r", CHAIN_REG + i), ("r", CHAIN_REG + i + 8)))
    for i in range(4):
        steps.append(("leave", OUT_REG + i, ("r", CHAIN_REG + i), None))
    return steps


def build():
    program = Program()
    r2 = program.constant("r2_mod_p", R * R % P)
    one = program.constant("one", 1)
    weights = [program.constant(f"weight{i}", weight(i) * R % P) for i in range(WEIGHTS)]

    def operand(source):
        kind, index = source
        return weights[index] if kind == "w" else index

    for kind, dst, a, b in schedule():
        if kind == "enter":
            program.mul(dst, operand(a), r2)
        elif kind == "mul":
            program.mul(dst, operand(a), operand(b))
        elif kind == "add":
            program.add(dst, operand(a), operand(b))
        elif kind == "sub":
            program.sub(dst, operand(a), operand(b))
        elif kind == "leave":
            program.mul(dst, operand(a), one)

    for i in range(4):
        program.canon(OUT_REG + i, OUT_REG + i)
    for i in range(4):
        program.out(OUT_REG + i, last=(i == 3))
    program.done()
    return program


def expected(inputs):
    """The four OUT values for r0 to r3 = inputs, by plain arithmetic mod p."""
    registers = {i: value % P for i, value in enumerate(inputs)}
    for kind, dst, a, b in schedule():
        a_value = registers[a[1]] if a[0] == "r" else weight(a[1])
        if b is not None:
            b_value = registers[b[1]] if b[0] == "r" else weight(b[1])
        if kind in ("enter", "leave"):
            registers[dst] = a_value
        elif kind == "mul":
            registers[dst] = a_value * b_value % P
        elif kind == "add":
            registers[dst] = (a_value + b_value) % P
        else:
            registers[dst] = (a_value - b_value) % P
    return tuple(registers[OUT_REG + i] for i in range(4))


def main():
    build().write(UCODE_IMAGE, CONST_IMAGE, __file__)


if __name__ == "__main__":
    main()

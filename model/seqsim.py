import sys
from collections import Counter, namedtuple
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from bls12_381 import P  # noqa: E402
from isa import FOP_AND, FOP_ANDN, FOP_OR, FOP_XOR, decode  # noqa: E402
from ucode.asm import read_image  # noqa: E402

R_BITS = 384
R_MASK = 2**R_BITS - 1
P_NEG_INV = -pow(P, -1, 2**R_BITS) & R_MASK
STACK_DEPTH = 4
COUNTER_MASK = 0x3FF

# One executed instruction, as the timing model needs it
Step = namedtuple("Step", "pc name dst sources last")
Result = namedtuple("Result", "outputs error counts steps trace registers")


class ProgramFault(Exception):
    """A microprogram fault that the hardware would not flag, such as an operand out of range."""


# The lane's product-scanning result before any final subtraction. The digits
# q_k of the lane make up the unique q below 2^384 with a*b + q*p = 0 mod 2^384.
def mont_mul(a, b):
    if not (0 <= a < 2 * P and 0 <= b < 2 * P):
        raise ProgramFault("MUL operand outside [0, 2p)")
    product = a * b
    q = product * P_NEG_INV & R_MASK
    return (product + q * P) >> R_BITS


def add(a, b):
    if not (0 <= a < 2 * P and 0 <= b < 2 * P):
        raise ProgramFault("ADD operand outside [0, 2p)")
    total = a + b
    return total - 2 * P if total >= 2 * P else total


def sub(a, b):
    if not (0 <= a < 2 * P and 0 <= b < 2 * P):
        raise ProgramFault("SUB operand outside [0, 2p)")
    difference = a - b + 2 * P
    return difference - 2 * P if difference >= 2 * P else difference


def canon(a):
    if not 0 <= a < 2 * P:
        raise ProgramFault("CANON operand outside [0, 2p)")
    return a - P if a >= P else a


FLAG_FUNCTIONS = {
    FOP_AND: lambda x, y: x & y,
    FOP_OR: lambda x, y: x | y,
    FOP_XOR: lambda x, y: x ^ y,
    FOP_ANDN: lambda x, y: x & (1 - y),
}


class Context:
    def __init__(self, ucode, constants):
        self.ucode = ucode
        self.constants = constants
        self.registers = [None] * 64

    def _read(self, index):
        value = self.registers[index]
        if value is None:
            raise ProgramFault(f"r{index} read before it was written")
        return value

    def _constant(self, index):
        if index not in self.constants:
            raise ProgramFault(f"constant {index} is not loaded")
        return self.constants[index]

    def run(self, inputs, max_steps=1_000_000, trace=False, keep_registers=False):
        """Run one message with r0 to r3 = inputs. Registers r4 to r63 start unwritten
        unless keep_registers is set, so a program that reads a leftover value faults."""
        if len(inputs) != 4 or not all(0 <= value < P for value in inputs):
            raise ValueError("a context starts with four values in [0, p)")
        if not keep_registers:
            self.registers = [None] * 64
        self.registers[0:4] = list(inputs)
        flags = [0] * 8
        counters = [0, 0]
        stack = []
        outputs = []
        counts = Counter()
        steps = []
        pc = 0
        error = None

        for _ in range(max_steps):
            word = decode(self.ucode.get(pc, 0))
            name = word["name"]
            counts[name] += 1
            b_is_constant = word["bconst"] == 1
            b_index = word["b"] if b_is_constant else word["b"] & 63
            next_pc = (pc + 1) & COUNTER_MASK
            dst = None
            sources = ()

            def source_b():
                if b_is_constant:
                    return self._constant(b_index)
                return self._read(b_index)

            if name in ("MUL", "ADD", "SUB", "CMOV"):
                dst = word["dst"]
                sources = (word["a"],) if b_is_constant else (word["a"], b_index)
                a_value = self._read(word["a"])
                b_value = source_b()
                if name == "MUL":
                    result = mont_mul(a_value, b_value)
                elif name == "ADD":
                    result = add(a_value, b_value)
                elif name == "SUB":
                    result = sub(a_value, b_value)
                else:
                    if not (0 <= a_value < 2 * P and 0 <= b_value < 2 * P):
                        raise ProgramFault("CMOV operand outside [0, 2p)")
                    take_b = flags[word["f0"]] ^ word["neg"]
                    result = b_value if take_b else a_value
                self.registers[dst] = result
            elif name == "CANON":
                dst = word["dst"]
                sources = (word["a"],)
                result = canon(self._read(word["a"]))
                self.registers[dst] = result
                flags[word["f0"]] = int(result == 0)
                flags[word["f1"]] = result & 1
            elif name == "BIT":
                n = counters[word["k"]]
                table = self._constant((word["b"] + (n >> 8)) & 127)
                flags[word["f0"]] = (table >> (n & 0xFF)) & 1
            elif name == "OUT":
                sources = (word["a"],)
                outputs.append((self._read(word["a"]), word["neg"]))
            elif name == "DONE":
                pass
            elif name == "JMP":
                next_pc = word["target"]
            elif name == "BRF":
                if flags[word["f0"]] ^ word["neg"]:
                    next_pc = word["target"]
            elif name == "LOOP":
                k = word["k"]
                if counters[k] != 0:
                    counters[k] -= 1
                    next_pc = word["target"]
            elif name == "LDC":
                counters[word["k"]] = word["imm"]
            elif name == "CALL":
                if len(stack) == STACK_DEPTH:
                    error = "stack"
                else:
                    stack.append(next_pc)
                    next_pc = word["target"]
            elif name == "RET":
                if not stack:
                    error = "stack"
                else:
                    next_pc = stack.pop()
            elif name == "FOP":
                flags[word["f0"]] = FLAG_FUNCTIONS[word["fn"]](flags[word["f1"]], flags[word["f2"]])
            else:
                error = "illegal"

            if error:
                break
            if trace:
                steps.append(Step(pc, name, dst, sources, word["neg"] if name == "OUT" else 0))
            if name == "DONE":
                break
            pc = next_pc
        else:
            raise ProgramFault(f"no DONE within {max_steps} instructions")

        total = sum(counts.values())
        return Result(outputs, error, counts, total, steps, list(self.registers))


def load(ucode_path, const_path):
    return read_image(ucode_path), read_image(const_path)


def run_message(ucode, constants, inputs, **options):
    return Context(ucode, constants).run(inputs, **options)


def point_values(result):
    """The four output values of a finished context, checking the last marks."""
    if result.error:
        raise ProgramFault(f"context stopped with a {result.error} error")
    values = [value for value, _ in result.outputs]
    marks = [last for _, last in result.outputs]
    if len(values) != 4 or marks != [0, 0, 0, 1]:
        raise ProgramFault(f"expected four OUT values with the last marked, got marks {marks}")
    return tuple(values)

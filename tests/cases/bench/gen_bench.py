#!/usr/bin/env python3
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "model"))

import h2c  # noqa: E402
import isa  # noqa: E402
from bls12_381 import P  # noqa: E402

GENERATOR = "tests/cases/bench/gen_bench.py"
UCODE_DIR = ROOT / "tests" / "cases" / "ucode"

ZERO_FLAG = 7  # no bench program writes it, so it stays 0
ERROR_ILLEGAL = 1 << 2
ERROR_STACK = 1 << 3
ILLEGAL_WORD = 0x0F << 58
STRING_BITS = 512
VALUE_BITS = 384


# PROGRAM BUILDER

class Program:
    def __init__(self):
        self.code = {}
        self.address = 0
        self.labels = {}
        self.constants = {}

    def constant(self, value):
        index = len(self.constants)
        assert 0 <= value < 2**VALUE_BITS
        self.constants[index] = value
        return index

    def org(self, address):
        self.address = address

    def label(self, name):
        assert name not in self.labels, name
        self.labels[name] = self.address

    def emit(self, op, target=None, **fields):
        self.raw((op, target, fields))

    def raw(self, entry):
        assert self.address not in self.code and self.address < 1024, self.address
        self.code[self.address] = entry if isinstance(entry, tuple) else (None, entry, {})
        self.address += 1

    def here(self):
        return self.address

    def words(self):
        image = {}
        for address, (op, target, fields) in self.code.items():
            if op is None:
                image[address] = target
                continue
            if target is not None:
                fields = dict(fields, target=self.labels[target])
            image[address] = isa.encode(op, **fields)
        assert len(self.constants) <= 128
        return image

    # r[dst] = constant, since the zero flag never selects A
    def load(self, dst, const):
        self.emit("CMOV", dst=dst, a=0, bconst=1, b=const, f0=ZERO_FLAG, neg=1)

    def out(self, reg, last=False):
        self.emit("OUT", a=reg, neg=int(last))


# INSTRUCTION-LEVEL REFERENCE
# Each register holds (value, exact). MUL pins its result only mod p within
# [0, 2p), so values derived from a product are compared mod p by the bench.

def execute(words, constants, inputs, step_limit=5_000_000):
    regs = [None] * 64
    for index, value in enumerate(inputs):
        regs[index] = (value, True)
    flags = [0] * 8
    counters = [0, 0]
    stack = []
    outs = []
    pc = 0

    def read(number):
        if regs[number] is None:
            raise ValueError(f"pc {pc}: r{number} read before written")
        return regs[number]

    for _ in range(step_limit):
        if pc not in words:
            raise ValueError(f"fetch from unwritten address {pc}")
        field = isa.decode(words[pc])
        name = field["name"]
        following = pc + 1
        if name in ("MUL", "ADD", "SUB", "CANON", "CMOV", "OUT"):
            a = read(field["a"])
        if name in ("MUL", "ADD", "SUB", "CMOV"):
            if field["bconst"]:
                b = (constants[field["b"]], True)
            else:
                b = read(field["b"] & 63)
        select = flags[field["f0"]] ^ field["neg"]

        if name == "MUL":
            regs[field["dst"]] = (h2c.mont_mul_words(a[0], b[0]), False)
        elif name == "ADD":
            regs[field["dst"]] = (h2c.addsub_add(a[0], b[0]), a[1] and b[1])
        elif name == "SUB":
            regs[field["dst"]] = (h2c.addsub_sub(a[0], b[0]), a[1] and b[1])
        elif name == "CANON":
            value, zero, parity = h2c.canon(a[0])
            regs[field["dst"]] = (value, True)
            flags[field["f0"]] = zero
            flags[field["f1"]] = parity
        elif name == "CMOV":
            regs[field["dst"]] = b if select else a
        elif name == "BIT":
            n = counters[field["k"]]
            flags[field["f0"]] = (constants[field["b"] + (n >> 8)] >> (n & 255)) & 1
        elif name == "OUT":
            outs.append((a[0], a[1], field["neg"]))
        elif name == "DONE":
            return outs, 0
        elif name == "JMP":
            following = field["target"]
        elif name == "BRF":
            if select:
                following = field["target"]
        elif name == "LOOP":
            if counters[field["k"]]:
                counters[field["k"]] -= 1
                following = field["target"]
        elif name == "LDC":
            counters[field["k"]] = field["imm"]
        elif name == "CALL":
            if len(stack) == 4:
                return outs, ERROR_STACK
            stack.append(pc + 1)
            following = field["target"]
        elif name == "RET":
            if not stack:
                return outs, ERROR_STACK
            following = stack.pop()
        elif name == "FOP":
            f1 = flags[field["f1"]]
            f2 = flags[field["f2"]]
            flags[field["f0"]] = (f1 & f2, f1 | f2, f1 ^ f2, f1 & (1 - f2))[field["fn"]]
        else:
            return outs, ERROR_ILLEGAL
        pc = following
    raise ValueError("step limit reached")


def point_values(words, constants, strings):
    outs, error = execute(words, constants, h2c.reduce_strings(strings))
    if error:
        return [], error
    assert outs and outs[-1][2] == 1, "the final OUT must mark the last value"
    assert all(last == 0 for _, _, last in outs[:-1]), "only the final OUT may mark the last value"
    return [(value, not exact) for value, exact, _ in outs], 0


# IMAGE FILES

def write_lines(path, lines):
    text = [f"// generated by {GENERATOR}, do not edit"] + lines
    path.write_text("\n".join(text) + "\n")


def write_program(stem, program):
    words = program.words()
    lines = []
    for address in sorted(words):
        lines.append(f"@{address:x}")
        lines.append(f"{words[address]:016x}")
    write_lines(HERE / f"{stem}.ucode.hex", lines)
    lines = []
    for index in sorted(program.constants):
        lines.append(f"@{index:x}")
        lines.append(f"{program.constants[index]:096x}")
    write_lines(HERE / f"{stem}.const.hex", lines)
    return words, program.constants


def read_image(path, width_digits):
    image = {}
    address = 0
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        for token in line.split():
            if token.startswith("@"):
                address = int(token[1:], 16)
            else:
                assert len(token) <= width_digits, f"{path}: word too wide"
                image[address] = int(token, 16)
                address += 1
    return image


# Word 0 holds the message count and the values a message, then each message
# has four strings, its expected ERROR bits and its values. Bit 384 of a value
# asks for a comparison mod p.
def write_vectors(stem, messages):
    count = len(messages[0]["values"]) if messages else 0
    lines = [f"{(count << 16) | len(messages):0128x}"]
    for message in messages:
        for string in message["strings"]:
            assert 0 <= string < 2**STRING_BITS
            lines.append(f"{string:0128x}")
        lines.append(f"{message['error']:0128x}")
        values = message["values"] or [(0, False)] * count
        assert len(values) == count, "every message of a file has the same value count"
        for value, modulo in values:
            lines.append(f"{(int(modulo) << VALUE_BITS) | value:0128x}")
    write_lines(HERE / f"{stem}.vec.hex", lines)


def messages_for(words, constants, string_sets):
    messages = []
    for strings in string_sets:
        values, error = point_values(words, constants, strings)
        messages.append({"strings": strings, "error": error, "values": values})
    return messages


def random_strings(rng):
    return [rng.getrandbits(STRING_BITS) for _ in range(4)]


# ECHO PROGRAM
# Sends r0 to r3 as loaded, then overwrites them, so that a message whose
# strings were not written would show the filler instead of old values.
# A message with r0 even first spends a few thousand cycles in a loop, so
# that the next message reaches its OUT first and must wait for the order.

ECHO_LAST_OUT = 8
ECHO_WAIT = 1000


def echo_program(rng):
    program = Program()
    marker = program.constant(rng.randrange(P))
    filler = program.constant(rng.randrange(2 * P))
    program.load(4, marker)
    program.emit("CANON", dst=5, a=0, f0=0, f1=1)
    program.emit("BRF", target="send", f0=1)
    program.emit("LDC", k=0, imm=ECHO_WAIT)
    program.label("wait")
    program.emit("LOOP", target="wait", k=0)
    program.label("send")
    for reg in range(4):
        if reg == 3:
            assert program.here() == ECHO_LAST_OUT
        program.out(reg, last=reg == 3)
    for reg in range(4):
        program.load(reg, filler)
    program.emit("DONE")
    return program


# Random messages after the edges alternate odd and even r0, so that slow
# and fast messages take turns.
def echo_strings(rng):
    top = 2**STRING_BITS - 1
    multiple = top - top % P
    sets = [
        [0, P - 1, P, top],
        [multiple, multiple - 1, 2**VALUE_BITS, 2**(STRING_BITS - 1)],
        [2 * P - 1, P + 1, 2**VALUE_BITS - 1, top - 2**256],
        [2 * P, 3 * P + 7, 1, multiple + (top % P)],
    ]
    for index in range(16):
        strings = random_strings(rng)
        while (strings[0] % P) % 2 != (index + 1) % 2:
            strings[0] = rng.getrandbits(STRING_BITS)
        sets.append(strings)
    return sets


# SWEEP PROGRAM
# The first SWEEP_WORDS words are written under core resets at growing
# offsets. Each adds 1 to r4, so the count it sends shows that all landed.

SWEEP_WORDS = 48


def sweep_program(rng):
    program = Program()
    c_zero = program.constant(0)
    c_one = program.constant(1)
    filler = program.constant(rng.randrange(2 * P))
    program.load(4, c_zero)
    for _ in range(SWEEP_WORDS - 1):
        program.emit("ADD", dst=4, a=4, bconst=1, b=c_one)
    for reg in (0, 1, 2, 4):
        program.out(reg, last=reg == 4)
    for reg in range(4):
        program.load(reg, filler)
    program.emit("DONE")
    return program


# ARITHMETIC PROGRAM

# Write-port contention section, in instructions and loop counts
FLOOD_LOOPS = 520       # 16 add/subtract operations a loop
SWEEP_ROUNDS = 16
LANE0_PRODUCTS = 9      # eight slots and the staging register
LANE0_SPACING = 4       # operations between the lane 0 products
LANE1_DELAY = 11        # loops of 8 operations before the lane 1 run
LANE1_PRODUCTS = 10
TAIL_LOOPS = 12


# Only the last message has r3 odd, which gives it the lane products of the
# contention section. Flipping bit 0 moves r3 by one, which changes its
# parity unless r3 wraps at p.
def arith_role(string, odd):
    if (string % P) % 2 != int(odd):
        string ^= 1
    assert (string % P) % 2 == int(odd)
    return string


def arith_program(rng):
    program = Program()
    emit = program.emit
    c_zero = program.constant(0)
    c_one = program.constant(1)
    c_pm1 = program.constant(P - 1)
    c_2pm1 = program.constant(2 * P - 1)
    c_r2 = program.constant(h2c.R2)
    c_p = program.constant(P)
    c_pp1 = program.constant(P + 1)
    c_rand = program.constant(rng.randrange(2 * P))
    bits = [program.constant(rng.getrandbits(VALUE_BITS)) for _ in range(4)]

    # edge operands
    zero, one, pm1, tpm1, preg, pp1 = 10, 11, 12, 13, 14, 15
    edges = [(zero, c_zero), (one, c_one), (pm1, c_pm1), (tpm1, c_2pm1)]
    for reg, const in edges + [(preg, c_p), (pp1, c_pp1)]:
        program.load(reg, const)

    # WRITE-PORT CONTENTION
    # Add/subtract results take the write port ahead of the lanes, and lane 0
    # ahead of lane 1. A lane 1 product can therefore finish while the one
    # before it still waits in the write-back register, which takes every
    # context flooding the adders and a lane 0 product finishing just after
    # a lane 1 one. The first three messages only flood. The last, picked by
    # an odd r3, fills lane 0, so that its next products go to lane 1 at the
    # lane's own pace until lane 0 drains and takes some back. The lane 1 run
    # starts four cycles later in each round, to meet lane 0 at every offset.
    fillers = range(48, 56)
    total = 62
    program.load(total, c_zero)
    emit("CANON", dst=56, a=3, f0=0, f1=1)
    emit("JMP", target="contention")
    program.label("contention_done")
    resume = program.here()
    program.org(0x110)
    program.label("contention")

    def flood(loops):
        label = f"flood{program.here()}"
        emit("LDC", k=1, imm=loops - 1)
        program.label(label)
        for dst in fillers:
            emit("ADD", dst=dst, a=pm1, b=tpm1)
            emit("SUB", dst=dst - 26, a=tpm1, b=pm1)
        emit("LOOP", target=label, k=1)

    def pause(count):
        for index in range(count):
            emit("ADD", dst=fillers[index % 8], a=pm1, b=tpm1)

    emit("BRF", target="lane_products", f0=1)
    flood(FLOOD_LOOPS)
    emit("JMP", target="contention_done")

    program.label("lane_products")
    for shift in range(SWEEP_ROUNDS):
        emit("CALL", target="lane0_fill")
        emit("CALL", target=f"shift{shift}")
        emit("CALL", target="lane1_run")
    emit("JMP", target="contention_done")

    for shift in reversed(range(SWEEP_ROUNDS)):
        program.label(f"shift{shift}")
        if shift:
            emit("ADD", dst=fillers[shift % 8], a=pm1, b=tpm1)
    emit("RET")

    factors = [c_r2, c_rand, c_pm1, c_2pm1]
    lane0 = range(30, 30 + LANE0_PRODUCTS)
    lane1 = [*range(40, 48), *range(4, 10)][:LANE1_PRODUCTS]
    assert len(lane0) <= 10 and len(lane1) == LANE1_PRODUCTS
    program.label("lane0_fill")
    for index, dst in enumerate(lane0):
        emit("MUL", dst=dst, a=index % 4, bconst=1, b=factors[index % 3])
        pause(LANE0_SPACING)
    emit("RET")

    program.label("lane1_run")
    emit("LDC", k=1, imm=LANE1_DELAY - 1)
    program.label("lane1_delay")
    pause(8)
    emit("LOOP", target="lane1_delay", k=1)
    for index, dst in enumerate(lane1):
        emit("MUL", dst=dst, a=(index + 1) % 4, bconst=1, b=factors[index % 4])
    flood(TAIL_LOOPS)
    for dst in [*lane0, *lane1]:
        emit("ADD", dst=total, a=total, b=dst)
    emit("RET")
    program.org(resume)

    # MUL, every pair of edges, B from a register or a constant
    results = []
    for i, (a_reg, _) in enumerate(edges):
        for j, (b_reg, b_const) in enumerate(edges):
            dst = 16 + 4 * i + j
            if (i + j) % 2:
                emit("MUL", dst=dst, a=a_reg, bconst=1, b=b_const)
            else:
                emit("MUL", dst=dst, a=a_reg, b=b_reg)
            results.append(dst)

    # MUL chains through Montgomery form and back
    emit("MUL", dst=32, a=0, b=1)
    emit("MUL", dst=33, a=32, bconst=1, b=c_r2)
    emit("MUL", dst=34, a=2, bconst=1, b=c_rand)
    emit("MUL", dst=35, a=33, b=34)
    emit("MUL", dst=36, a=35, bconst=1, b=c_one)
    emit("CANON", dst=37, a=36, f0=0, f1=1)
    emit("MUL", dst=38, a=pm1, b=tpm1)
    emit("MUL", dst=38, a=tpm1, b=tpm1)
    emit("ADD", dst=39, a=38, b=zero)
    results += [32, 33, 34, 35, 36, 37, 38, 39]
    for reg in results:
        program.out(reg)

    # ADD and SUB at the reduction edges
    sums = [
        ("ADD", tpm1, tpm1, None), ("ADD", pm1, None, c_one), ("ADD", tpm1, None, c_one),
        ("ADD", zero, zero, None), ("ADD", 0, 1, None), ("ADD", pp1, None, c_pm1),
        ("SUB", zero, tpm1, None), ("SUB", tpm1, zero, None), ("SUB", pm1, pm1, None),
        ("SUB", 0, 1, None), ("SUB", one, None, c_2pm1), ("SUB", preg, None, c_one),
        ("SUB", 3, 2, None),
    ]
    for index, (op, a_reg, b_reg, b_const) in enumerate(sums):
        dst = 40 + index
        if b_const is None:
            emit(op, dst=dst, a=a_reg, b=b_reg)
        else:
            emit(op, dst=dst, a=a_reg, bconst=1, b=b_const)
        program.out(dst)

    # CANON with its zero and parity flags on several flag numbers
    flag_pairs = [(0, 1), (2, 3), (4, 5), (6, 0), (1, 2), (3, 4)]
    for src, (f0, f1) in zip([zero, one, pm1, preg, pp1, tpm1], flag_pairs):
        emit("CANON", dst=53, a=src, f0=f0, f1=f1)
        program.out(53)
        emit("CMOV", dst=54, a=zero, b=one, f0=f0)
        program.out(54)
        emit("CMOV", dst=55, a=zero, b=one, f0=f1)
        program.out(55)

    # CMOV both ways, flag 5 set and flag 6 clear
    emit("CANON", dst=56, a=zero, f0=5, f1=6)
    for index, (flag, neg) in enumerate([(5, 0), (5, 1), (6, 0), (6, 1)]):
        emit("CMOV", dst=57 + index, a=one, b=pm1, f0=flag, neg=neg)
        program.out(57 + index)

    # BRF taken and not taken, JMP over an illegal word
    acc = 61
    program.load(acc, c_zero)
    emit("BRF", target="brf1", f0=5)
    emit("ADD", dst=acc, a=acc, bconst=1, b=c_one)
    program.label("brf1")
    emit("BRF", target="brf2", f0=6)
    emit("ADD", dst=acc, a=acc, bconst=1, b=c_pm1)
    program.label("brf2")
    emit("BRF", target="brf3", f0=6, neg=1)
    emit("ADD", dst=acc, a=acc, bconst=1, b=c_one)
    program.label("brf3")
    emit("BRF", target="brf4", f0=5, neg=1)
    emit("ADD", dst=acc, a=acc, b=acc)
    program.label("brf4")
    # JMP over an illegal word by way of the top of bank 0, so that the
    # targets set most of their bits
    emit("JMP", target="far")
    program.raw(ILLEGAL_WORD)
    program.label("jumped")
    program.out(acc)
    resume = program.here()
    program.org(0xfe)
    program.label("far")
    emit("JMP", target="jumped")
    program.org(resume)

    # BIT under LOOP, across the step from one constant to the next
    acc, bit = 16, 17
    program.load(acc, c_zero)
    emit("LDC", k=1, imm=259)
    program.label("bit_loop")
    emit("ADD", dst=acc, a=acc, b=acc)
    emit("BIT", f0=2, bconst=1, b=bits[0], k=1)
    emit("CMOV", dst=bit, a=zero, b=one, f0=2)
    emit("ADD", dst=acc, a=acc, b=bit)
    emit("LOOP", target="bit_loop", k=1)
    program.out(acc)

    # BIT at single counter values, high constant offsets
    for n in (0x211, 0x2FF, 0x380, 0x3FF, 0x000, 0x1FF):
        emit("LDC", k=0, imm=n)
        emit("BIT", f0=3, bconst=1, b=bits[0], k=0)
        emit("CMOV", dst=18, a=zero, b=one, f0=3)
        program.out(18)

    # nested loops on both counters
    acc = 19
    program.load(acc, c_zero)
    emit("LDC", k=0, imm=2)
    program.label("outer")
    emit("LDC", k=1, imm=3)
    program.label("inner")
    emit("ADD", dst=acc, a=acc, bconst=1, b=c_one)
    emit("LOOP", target="inner", k=1)
    emit("ADD", dst=acc, a=acc, b=acc)
    emit("LOOP", target="outer", k=0)
    program.out(acc)

    # CALL and RET four deep, order shown by doubling and adding. The
    # subroutines lie in the other three microcode banks, the last at the top.
    acc = 20
    program.load(acc, c_zero)
    emit("CALL", target="sub1")
    emit("ADD", dst=acc, a=acc, bconst=1, b=c_one)
    program.out(acc)
    resume = program.here()
    for depth, address in zip(range(1, 5), (0x100, 0x200, 0x300, 0x3fe)):
        program.org(address)
        program.label(f"sub{depth}")
        emit("ADD", dst=acc, a=acc, b=acc)
        if depth % 2:
            emit("ADD", dst=acc, a=acc, bconst=1, b=c_one)
        if depth < 4:
            emit("CALL", target=f"sub{depth + 1}")
            emit("ADD", dst=acc, a=acc, b=acc)
        emit("RET")
    assert program.here() == 1024
    program.org(resume)

    program.out(total)
    program.out(fillers[0])
    program.out(fillers[0] - 26)

    # FOP, every function on every input pair
    for fn in range(4):
        for f1, f2 in ((6, 6), (6, 5), (5, 6), (5, 5)):
            emit("FOP", f0=2, f1=f1, f2=f2, fn=fn)
            emit("CMOV", dst=21, a=zero, b=one, f0=2)
            program.out(21, last=(fn, f1, f2) == (3, 5, 5))
    emit("DONE")
    return program


# BOOT PROGRAM
# The echo again, unless a string reduces to 0: string 0 leads to an
# undefined operation, string 1 to RET on an empty stack, string 2 to a
# fifth nested CALL.

def boot_program():
    program = Program()
    emit = program.emit
    emit("CANON", dst=8, a=0, f0=0, f1=1)
    emit("BRF", target="illegal", f0=0)
    emit("CANON", dst=8, a=1, f0=2, f1=1)
    emit("BRF", target="ret_empty", f0=2)
    emit("CANON", dst=8, a=2, f0=3, f1=1)
    emit("BRF", target="deep", f0=3)
    for reg in range(4):
        program.out(reg, last=reg == 3)
    emit("DONE")
    program.label("illegal")
    program.raw(ILLEGAL_WORD)
    program.label("ret_empty")
    emit("RET")
    program.label("deep")
    emit("CALL", target="deep")
    return program


def boot_strings(rng):
    sets = [random_strings(rng) for _ in range(6)]
    illegal = random_strings(rng)
    illegal[0] = P
    ret_empty = random_strings(rng)
    ret_empty[1] = 0
    deep = random_strings(rng)
    deep[2] = 2 * P
    return sets + [illegal, ret_empty, deep]


# FULL-MESSAGE VECTORS, RFC 9380, appendix J.10.1, and the two edge points

RFC_MESSAGES = [b"", b"abc", b"abcdef0123456789", b"q128_" + b"q" * 128, b"a512_" + b"a" * 512]


def full_messages(rng):
    sets = [h2c.strings_from_msg(message) for message in RFC_MESSAGES]
    base = h2c.strings_from_msg(b"edge")
    e0, e1 = h2c.reduce_strings(base[:2])
    sets.append([base[0], base[1], e0, e1])
    sets.append([base[0], base[1], (P - e0) % P, (P - e1) % P])
    sets += [random_strings(rng) for _ in range(2)]
    messages = []
    for strings in sets:
        values = [(value, False) for value in h2c.point_from_strings(strings)]
        messages.append({"strings": strings, "error": 0, "values": values})
    assert messages[len(RFC_MESSAGES) + 1]["values"] == [(0, False)] * 4
    return messages


# The microprogram's own vectors, as beats, must agree with this reference.
def cross_check_workload(words, constants):
    beats_in = UCODE_DIR / "workload.in.hex"
    beats_out = UCODE_DIR / "workload.out.hex"
    if not (beats_in.exists() and beats_out.exists()):
        return
    inputs = [value for _, value in sorted(read_image(beats_in, 32).items())]
    outputs = [value for _, value in sorted(read_image(beats_out, 32).items())]
    for index in range(len(inputs) // 16):
        beats = inputs[16 * index:16 * index + 16]
        strings = [int("".join(f"{beat:032x}" for beat in beats[4 * s:4 * s + 4]), 16) for s in range(4)]
        values, error = point_values(words, constants, strings)
        expected = h2c.beats_from_point([value for value, _ in values]) if not error else []
        if expected != outputs[12 * index:12 * index + 12]:
            raise SystemExit(f"workload message {index}: this reference and workload.out.hex disagree")


def main():
    rng = random.Random(9380)
    missing = []

    words, constants = write_program("echo", echo_program(rng))
    write_vectors("echo", messages_for(words, constants, echo_strings(rng)))

    words, constants = write_program("sweep", sweep_program(rng))
    write_vectors("sweep", messages_for(words, constants, [random_strings(rng) for _ in range(20)]))

    program = arith_program(rng)
    words, constants = write_program("arith", program)
    string_sets = [random_strings(rng) for _ in range(4)]
    for index, strings in enumerate(string_sets):
        strings[3] = arith_role(strings[3], index == len(string_sets) - 1)
    arith = messages_for(words, constants, string_sets)
    write_vectors("arith", arith)
    print(f"arith: {len(words)} words, {len(constants)} constants, {len(arith[0]['values'])} values")

    words, constants = write_program("boot", boot_program())
    write_vectors("boot", messages_for(words, constants, boot_strings(rng)))

    image = UCODE_DIR / "workload.ucode.hex"
    table = UCODE_DIR / "workload.const.hex"
    if image.exists() and table.exists():
        words = read_image(image, 16)
        constants = read_image(table, 96)
        sets = [random_strings(rng) for _ in range(4)]
        messages = messages_for(words, constants, sets)
        cross_check_workload(words, constants)
        write_vectors("workload", messages)
        print(f"workload: {len(words)} words, {len(constants)} constants")
    else:
        missing.append(str(image.relative_to(ROOT)))

    write_vectors("full", full_messages(rng))

    if missing:
        print("missing: " + ", ".join(missing), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from isa import FOP_AND, FOP_ANDN, FOP_OR, FOP_XOR, encode  # noqa: E402

UCODE_WORDS = 1024
CONSTANT_ENTRIES = 128
VALUE_BITS = 384
REGISTERS = 64
FLAGS = 8
COUNTERS = 2
REPOSITORY = Path(__file__).resolve().parents[2]


class AssemblyError(Exception):
    pass


class Constant:
    __slots__ = ("name", "index", "value")

    def __init__(self, name, index, value):
        self.name = name
        self.index = index
        self.value = value

    def __repr__(self):
        return f"#{self.name}"


def _register(value, what="register"):
    if not isinstance(value, int) or not 0 <= value < REGISTERS:
        raise AssemblyError(f"{what} {value!r} is not r0 to r{REGISTERS - 1}")
    return value


def _flag(value):
    if not isinstance(value, int) or not 0 <= value < FLAGS:
        raise AssemblyError(f"flag {value!r} is not f0 to f{FLAGS - 1}")
    return value


def _counter(value):
    if value not in range(COUNTERS):
        raise AssemblyError(f"counter {value!r} is not k0 or k1")
    return value


class Program:
    def __init__(self):
        self.pc = 0
        self.slots = {}  # address -> (op, fields, target label or None)
        self.labels = {}
        self.constants = {}  # index -> Constant
        self.constant_names = {}

    # CONSTANT TABLE

    def constant(self, name, value, index=None):
        if not 0 <= value < 2**VALUE_BITS:
            raise AssemblyError(f"constant {name} does not fit {VALUE_BITS} bits")
        if name in self.constant_names:
            existing = self.constant_names[name]
            if existing.value != value or (index is not None and index != existing.index):
                raise AssemblyError(f"constant {name} defined twice")
            return existing
        if index is None:
            index = next((i for i in range(CONSTANT_ENTRIES) if i not in self.constants), None)
            if index is None:
                raise AssemblyError(f"constant table full at {name}")
        if not 0 <= index < CONSTANT_ENTRIES or index in self.constants:
            raise AssemblyError(f"constant index {index} of {name} is taken or out of range")
        entry = Constant(name, index, value)
        self.constants[index] = entry
        self.constant_names[name] = entry
        return entry

    # Exponent bits for BIT are read as bit n[7:0] of entry base + n[9:8], so an
    # exponent wider than 256 bits is split over consecutive entries.
    def bit_table(self, name, bits):
        if len(bits) > 1024:
            raise AssemblyError(f"bit table {name} is longer than the 10-bit counter")
        chunks = [bits[i:i + 256] for i in range(0, len(bits), 256)]
        free = [i for i in range(CONSTANT_ENTRIES)
                if all(i + j not in self.constants for j in range(len(chunks)))
                and i + len(chunks) <= CONSTANT_ENTRIES]
        if not free:
            raise AssemblyError(f"no room for bit table {name}")
        base = free[0]
        entries = []
        for j, chunk in enumerate(chunks):
            value = sum(bit << position for position, bit in enumerate(chunk))
            entries.append(self.constant(f"{name}.{j}", value, base + j))
        return entries[0]

    def constant_image(self):
        return {index: entry.value for index, entry in self.constants.items()}

    # LABELS AND PLACEMENT

    def label(self, name):
        if name in self.labels:
            raise AssemblyError(f"label {name} defined twice")
        self.labels[name] = self.pc
        return name

    def org(self, address):
        if not 0 <= address < UCODE_WORDS:
            raise AssemblyError(f"address {address} outside the microcode memory")
        self.pc = address

    def emit(self, op, target=None, **fields):
        if self.pc >= UCODE_WORDS:
            raise AssemblyError("microprogram longer than 1024 words")
        if self.pc in self.slots:
            raise AssemblyError(f"address {self.pc:#x} written twice")
        encode(op, **fields)
        self.slots[self.pc] = (op, fields, target)
        self.pc += 1
        return self.pc - 1

    def _source_b(self, b):
        if isinstance(b, Constant):
            if self.constants.get(b.index) is not b:
                raise AssemblyError(f"constant {b.name} belongs to another program")
            return {"bconst": 1, "b": b.index}
        return {"bconst": 0, "b": _register(b, "source B")}

    # DATA OPERATIONS

    def mul(self, dst, a, b):
        return self.emit("MUL", dst=_register(dst), a=_register(a), **self._source_b(b))

    def add(self, dst, a, b):
        return self.emit("ADD", dst=_register(dst), a=_register(a), **self._source_b(b))

    def sub(self, dst, a, b):
        return self.emit("SUB", dst=_register(dst), a=_register(a), **self._source_b(b))

    def canon(self, dst, a, zero_flag=0, parity_flag=1):
        return self.emit("CANON", dst=_register(dst), a=_register(a),
                         f0=_flag(zero_flag), f1=_flag(parity_flag))

    def cmov(self, dst, a, b, flag, neg=0):
        return self.emit("CMOV", dst=_register(dst), a=_register(a), f0=_flag(flag),
                         neg=int(bool(neg)), **self._source_b(b))

    def bit(self, flag, table, counter):
        if not isinstance(table, Constant):
            raise AssemblyError("BIT reads a constant")
        return self.emit("BIT", f0=_flag(flag), bconst=1, b=table.index, k=_counter(counter))

    def out(self, a, last=False):
        return self.emit("OUT", a=_register(a), neg=int(bool(last)))

    def done(self):
        return self.emit("DONE")

    # CONTROL OPERATIONS

    def jmp(self, target):
        return self.emit("JMP", target=target)

    def brf(self, target, flag, neg=0):
        return self.emit("BRF", target=target, f0=_flag(flag), neg=int(bool(neg)))

    def loop(self, counter, target):
        return self.emit("LOOP", target=target, k=_counter(counter))

    def ldc(self, counter, value):
        return self.emit("LDC", k=_counter(counter), imm=value)

    def call(self, target):
        return self.emit("CALL", target=target)

    def ret(self):
        return self.emit("RET")

    def fop(self, dst_flag, first, second, function):
        return self.emit("FOP", f0=_flag(dst_flag), f1=_flag(first), f2=_flag(second),
                         fn=function)

    # OUTPUT

    def assemble(self):
        words = {}
        for address, (op, fields, target) in sorted(self.slots.items()):
            fields = dict(fields)
            if target is not None:
                if isinstance(target, str):
                    if target not in self.labels:
                        raise AssemblyError(f"undefined label {target}")
                    target = self.labels[target]
                fields["target"] = target
            words[address] = encode(op, **fields)
        return words

    def write(self, ucode_path, const_path, generator):
        write_ucode_image(ucode_path, self.assemble(), generator)
        write_const_image(const_path, self.constant_image(), generator)


# IMAGE FILES

def banner(generator):
    generator = Path(generator).resolve()
    try:
        generator = generator.relative_to(REPOSITORY)
    except ValueError:
        pass
    return f"// generated by {generator.as_posix()}, do not edit\n"


def _write_image(path, entries, digits, generator):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = [banner(generator)]
    expected = 0
    for address, value in sorted(entries.items()):
        if address != expected or digits > 16:
            lines.append(f"@{address:x}\n")
        lines.append(f"{value:0{digits}x}\n")
        expected = address + 1
    path.write_text("".join(lines))


def write_ucode_image(path, words, generator):
    _write_image(path, words, 16, generator)


def write_const_image(path, constants, generator):
    _write_image(path, constants, VALUE_BITS // 4, generator)


def read_image(path):
    entries = {}
    address = 0
    for line in Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        for token in line.split():
            if token.startswith("@"):
                address = int(token[1:], 16)
            else:
                entries[address] = int(token, 16)
                address += 1
    return entries


# TEXT SOURCE
# One instruction a line, for example "loop: MUL r4, r5, #r2_mont" or
# "BRF done, !f2". Constants are declared as ".const name value".

FOP_NAMES = {"AND": FOP_AND, "OR": FOP_OR, "XOR": FOP_XOR, "ANDN": FOP_ANDN}


def _operand(token, program):
    token = token.strip()
    if token.startswith("#"):
        name = token[1:]
        if name not in program.constant_names:
            raise AssemblyError(f"undefined constant {name}")
        return program.constant_names[name]
    match = re.fullmatch(r"([rfk])(\d+)", token)
    if match:
        return int(match.group(2))
    return token


def assemble_source(text):
    program = Program()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split(";", 1)[0].strip()
        try:
            label = re.match(r"(\w+):\s*(.*)", line)
            while label:
                program.label(label.group(1))
                line = label.group(2)
                label = re.match(r"(\w+):\s*(.*)", line)
            if not line:
                continue
            mnemonic, _, rest = line.partition(" ")
            mnemonic = mnemonic.upper()
            if mnemonic == ".CONST":
                name, value = rest.split()
                program.constant(name, int(value, 0))
                continue
            if mnemonic == ".ORG":
                program.org(int(rest, 0))
                continue
            tokens = [t.strip() for t in rest.split(",")] if rest.strip() else []
            negated = any(t.startswith("!") for t in tokens)
            tokens = [t.lstrip("!") for t in tokens]
            if "last" in tokens:
                tokens.remove("last")
                negated = True
            args = [_operand(t, program) for t in tokens]
            if mnemonic in ("MUL", "ADD", "SUB"):
                getattr(program, mnemonic.lower())(*args)
            elif mnemonic == "CANON":
                program.canon(*args)
            elif mnemonic == "CMOV":
                program.cmov(*args[:4], neg=negated)
            elif mnemonic == "BIT":
                program.bit(*args)
            elif mnemonic == "OUT":
                program.out(args[0], last=negated)
            elif mnemonic == "DONE":
                program.done()
            elif mnemonic == "JMP":
                program.jmp(args[0])
            elif mnemonic == "BRF":
                program.brf(args[0], args[1], neg=negated)
            elif mnemonic == "LOOP":
                program.loop(args[0], args[1])
            elif mnemonic == "LDC":
                program.ldc(args[0], int(str(args[1]), 0))
            elif mnemonic == "CALL":
                program.call(args[0])
            elif mnemonic == "RET":
                program.ret()
            elif mnemonic == "FOP":
                program.fop(args[0], args[1], args[2], FOP_NAMES[args[3].upper()])
            else:
                raise AssemblyError(f"unknown operation {mnemonic}")
        except (AssemblyError, TypeError, ValueError, KeyError, IndexError) as error:
            raise AssemblyError(f"line {number}: {raw.strip()}: {error}") from None
    return program

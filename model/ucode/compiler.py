import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from ucode.asm import REGISTERS, Constant, Program  # noqa: E402

MUL_LATENCY = 640
ADDSUB_LATENCY = 8
ISSUE_GAP = 4


class CompileError(Exception):
    pass


class Var:
    """A value of one context. A var may be written more than once (loop state);
    registers are given after scheduling."""

    count = 0

    def __init__(self, name=None, pinned=None):
        Var.count += 1
        self.name = name or f"t{Var.count}"
        self.pinned = pinned
        self.register = pinned
        self.order = Var.count
        self.version = 0

    def __repr__(self):
        return self.name


class Op:
    __slots__ = ("name", "dst", "a", "b", "fields", "target", "flag_reads", "flag_writes",
                 "callee")

    def __init__(self, name, dst=None, a=None, b=None, target=None, flag_reads=(),
                 flag_writes=(), callee=None, **fields):
        self.name = name
        self.dst = dst
        self.a = a
        self.b = b
        self.target = target
        self.fields = fields
        self.flag_reads = flag_reads
        self.flag_writes = flag_writes
        self.callee = callee

    def reads(self):
        return [v for v in (self.a, self.b) if isinstance(v, Var)]

    def writes(self):
        return [self.dst] if self.dst is not None else []

    def latency(self):
        if self.name == "MUL":
            return MUL_LATENCY
        if self.name in ("ADD", "SUB", "CANON", "CMOV", "BIT"):
            return ADDSUB_LATENCY
        return 1


class Function:
    def __init__(self, name, inputs=(), outputs=()):
        self.name = name
        self.inputs = list(inputs)
        self.outputs = list(outputs)
        self.items = []  # ("block", [ops]) | ("control", op) | ("label", name)
        self.code = []  # scheduled ops and labels


# BUILDER

class Builder:
    def __init__(self):
        self.functions = []
        self.function = None
        self.block = None
        self.program = Program()
        self.known = {}

    def begin(self, name, inputs=(), outputs=()):
        self.function = Function(name, inputs, outputs)
        self.functions.append(self.function)
        self.block = None
        self.known = {}
        return self.function

    def _data(self, op):
        if self.block is None:
            self.block = []
            self.function.items.append(("block", self.block))
        self.block.append(op)
        for written in op.writes():
            written.version += 1
        return op.dst

    def _control(self, op):
        self.block = None
        self.known = {}
        self.function.items.append(("control", op))

    @staticmethod
    def _key(value):
        if isinstance(value, Var):
            return ("v", value.order, value.version)
        return ("c", value.index)

    # A product or sum of the same operands within one stretch of straight code
    # is computed once.
    def _pure(self, name, a, b, into, label):
        if into is not None:
            return self._data(Op(name, into, a, b))
        keys = [self._key(a), self._key(b)]
        if name in ("MUL", "ADD"):
            keys.sort()
        key = (name, *keys)
        if key in self.known:
            result, version = self.known[key]
            if result.version == version:
                return result
        result = self._data(Op(name, Var(label), a, b))
        self.known[key] = (result, result.version)
        return result

    @staticmethod
    def _target(into, name):
        return into if into is not None else Var(name)

    def mul(self, a, b, into=None, name=None):
        return self._pure("MUL", a, b, into, name)

    def add(self, a, b, into=None, name=None):
        return self._pure("ADD", a, b, into, name)

    def sub(self, a, b, into=None, name=None):
        return self._pure("SUB", a, b, into, name)

    def canon(self, a, zero_flag, parity_flag, into=None, name=None):
        return self._data(Op("CANON", self._target(into, name), a, None,
                             flag_writes=(zero_flag, parity_flag),
                             f0=zero_flag, f1=parity_flag))

    def cmov(self, a, b, flag, neg=0, into=None, name=None):
        return self._data(Op("CMOV", self._target(into, name), a, b, flag_reads=(flag,),
                             f0=flag, neg=neg))

    def bit(self, flag, table, counter):
        self._data(Op("BIT", b=table, flag_writes=(flag,), f0=flag, k=counter))

    def fop(self, dst_flag, first, second, function):
        self._data(Op("FOP", flag_reads=(first, second), flag_writes=(dst_flag,),
                      f0=dst_flag, f1=first, f2=second, fn=function))

    def out(self, a, last=False):
        self._data(Op("OUT", a=a, neg=int(last)))

    def label(self, name):
        self.block = None
        self.known = {}
        self.function.items.append(("label", name))

    def jmp(self, target):
        self._control(Op("JMP", target=target))

    def brf(self, target, flag, neg=0):
        self._control(Op("BRF", target=target, flag_reads=(flag,), f0=flag, neg=neg))

    def loop(self, counter, target):
        self._control(Op("LOOP", target=target, k=counter))

    def ldc(self, counter, value):
        self._control(Op("LDC", k=counter, imm=value))

    def call(self, function):
        self._control(Op("CALL", target=function.name, callee=function))

    def ret(self):
        self._control(Op("RET"))

    def done(self):
        self._control(Op("DONE"))

    def compile(self, entry):
        """Schedule, allocate and assemble entry and the subroutines it calls."""
        functions = [entry]
        for function in functions:
            for kind, item in function.items:
                if kind == "control" and item.callee and item.callee not in functions:
                    functions.append(item.callee)
        for function in functions:
            schedule_function(function)
        allocate(functions)
        return emit(functions, self.program)


# SCHEDULING

def _dependencies(ops):
    """Predecessors of each op in a block, as (index, delay) pairs."""
    last_write = {}
    readers = {}
    predecessors = []
    for index, op in enumerate(ops):
        edges = {}

        def need(source, delay):
            edges[source] = max(edges.get(source, 0), delay)

        keys_read = list(op.reads()) + [("flag", f) for f in op.flag_reads]
        keys_written = list(op.writes()) + [("flag", f) for f in op.flag_writes]
        if op.name == "OUT":
            keys_read.append(("out",))
            keys_written.append(("out",))
        for key in keys_read:
            if key in last_write:
                writer = last_write[key]
                need(writer, ops[writer].latency())
        for key in keys_written:
            if key in last_write:
                need(last_write[key], 1)
            for reader in readers.get(key, ()):
                if reader != index:
                    need(reader, 1)
        for key in keys_read:
            readers.setdefault(key, []).append(index)
        for key in keys_written:
            last_write[key] = index
            readers[key] = []
        predecessors.append(list(edges.items()))
    return predecessors


# Ops are issued in the order given, so the block is listed in the order that an
# unloaded context would issue it: each op as early as its inputs allow, and among
# ops that could go at the same time the one heading the longest remaining path.
def schedule_block(ops):
    count = len(ops)
    predecessors = _dependencies(ops)
    successors = [[] for _ in range(count)]
    for index, edges in enumerate(predecessors):
        for source, delay in edges:
            successors[source].append((index, delay))

    priority = [0] * count
    for index in reversed(range(count)):
        own = ops[index].latency()
        priority[index] = max([own] + [delay + priority[s] for s, delay in successors[index]])

    waiting = [len(edges) for edges in predecessors]
    earliest = [0] * count
    ready = [i for i in range(count) if waiting[i] == 0]
    order = []
    now = 0
    while ready:
        best = min(ready, key=lambda i: (max(earliest[i], now), -priority[i], i))
        ready.remove(best)
        now = max(earliest[best], now)
        order.append(ops[best])
        for successor, delay in successors[best]:
            earliest[successor] = max(earliest[successor], now + delay)
            waiting[successor] -= 1
            if waiting[successor] == 0:
                ready.append(successor)
        now += ISSUE_GAP
    if len(order) != count:
        raise CompileError("dependency cycle in a block")
    return order


def schedule_function(function):
    code = []
    for kind, item in function.items:
        if kind == "block":
            code.extend(schedule_block(item))
        elif kind == "control":
            code.append(item)
        else:
            code.append(("label", item))
    function.code = code


# REGISTER ALLOCATION

def _uses_and_defs(op):
    if op.name == "CALL":
        return list(op.callee.inputs), list(op.callee.outputs)
    return op.reads(), op.writes()


def _clobbers(function, seen=None):
    seen = seen or set()
    if function.name in seen:
        raise CompileError(f"recursive call of {function.name}")
    seen = seen | {function.name}
    result = set()
    for item in function.code:
        if isinstance(item, tuple):
            continue
        if item.name == "CALL":
            result |= _clobbers(item.callee, seen)
        result |= set(item.writes())
    return result


def _liveness(function):
    code = function.code
    labels = {item[1]: index for index, item in enumerate(code) if isinstance(item, tuple)}
    successors = []
    for index, item in enumerate(code):
        if isinstance(item, tuple):
            successors.append([index + 1])
        elif item.name == "JMP":
            successors.append([labels[item.target]])
        elif item.name in ("BRF", "LOOP"):
            successors.append([labels[item.target], index + 1])
        elif item.name in ("RET", "DONE"):
            successors.append([])
        else:
            successors.append([index + 1])

    live_in = [set() for _ in code]
    live_out = [set() for _ in code]
    changed = True
    while changed:
        changed = False
        for index in reversed(range(len(code))):
            item = code[index]
            out = set()
            for successor in successors[index]:
                if successor < len(code):
                    out |= live_in[successor]
            if not isinstance(item, tuple) and item.name == "RET":
                out = set(function.outputs)
            if isinstance(item, tuple):
                uses, defs = [], []
            else:
                uses, defs = _uses_and_defs(item)
            new_in = (out - set(defs)) | set(uses)
            if out != live_out[index] or new_in != live_in[index]:
                live_out[index] = out
                live_in[index] = new_in
                changed = True
    return live_in, live_out


def allocate(functions):
    edges = {}
    variables = set()

    def connect(first, second):
        if first is not second:
            edges.setdefault(first, set()).add(second)
            edges.setdefault(second, set()).add(first)

    for function in functions:
        live_in, live_out = _liveness(function)
        entry = live_in[0] if function.code else set()
        allowed = set(function.inputs)
        stray = [v for v in entry if v not in allowed and v.pinned is None]
        if stray:
            raise CompileError(f"{function.name} reads {stray} before writing them")
        entry_list = list(entry)
        for i, first in enumerate(entry_list):
            for second in entry_list[i + 1:]:
                connect(first, second)
        for index, item in enumerate(function.code):
            if isinstance(item, tuple):
                continue
            uses, defs = _uses_and_defs(item)
            variables.update(uses, defs)
            for written in defs:
                for live in live_out[index]:
                    connect(written, live)
            if item.name == "CALL":
                clobbered = _clobbers(item.callee)
                for live in live_out[index] - set(item.callee.outputs):
                    for target in clobbered:
                        connect(live, target)
        for v in entry:
            variables.add(v)

    for v in sorted(variables, key=lambda v: (v.pinned is None, v.order)):
        if v.pinned is not None:
            v.register = v.pinned
            continue
        taken = {n.register for n in edges.get(v, ()) if n.register is not None}
        free = [r for r in range(REGISTERS) if r not in taken]
        if not free:
            raise CompileError(f"no register left for {v.name}")
        v.register = free[0]
    for v in variables:
        for n in edges.get(v, ()):
            if n.register == v.register:
                raise CompileError(f"{v.name} and {n.name} share r{v.register}")
    return max(v.register for v in variables) + 1


# EMISSION

def emit(functions, program):
    for function in functions:
        program.label(function.name)
        for item in function.code:
            if isinstance(item, tuple):
                program.label(f"{function.name}.{item[1]}")
                continue
            emit_op(program, function, item)
    return program


def _reg(value):
    if isinstance(value, Constant):
        return value
    return value.register


def emit_op(program, function, op):
    name = op.name
    f = op.fields
    if name in ("MUL", "ADD", "SUB"):
        getattr(program, name.lower())(op.dst.register, op.a.register, _reg(op.b))
    elif name == "CANON":
        program.canon(op.dst.register, op.a.register, f["f0"], f["f1"])
    elif name == "CMOV":
        program.cmov(op.dst.register, op.a.register, _reg(op.b), f["f0"], f["neg"])
    elif name == "BIT":
        program.bit(f["f0"], op.b, f["k"])
    elif name == "FOP":
        program.fop(f["f0"], f["f1"], f["f2"], f["fn"])
    elif name == "OUT":
        program.out(op.a.register, last=f["neg"])
    elif name == "JMP":
        program.jmp(f"{function.name}.{op.target}")
    elif name == "BRF":
        program.brf(f"{function.name}.{op.target}", f["f0"], f["neg"])
    elif name == "LOOP":
        program.loop(f["k"], f"{function.name}.{op.target}")
    elif name == "LDC":
        program.ldc(f["k"], f["imm"])
    elif name == "CALL":
        program.call(op.target)
    elif name == "RET":
        program.ret()
    elif name == "DONE":
        program.done()
    else:
        raise CompileError(f"unknown operation {name}")

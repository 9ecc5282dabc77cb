#!/usr/bin/env python3
import argparse
import pathlib
import random

SEED = 256
VALUES = 256
LIMBS = 6
CONSTANTS = 24
MAX_LANES = 3
MARKER = 0x554E4954
X = "x"

# Stimulus fields, least significant first: (name, width)
STIMULUS = [
    ("rst", 1), ("scan_en", 1), ("read_valid", 1), ("read_a", 8), ("read_b_const", 1), ("read_b", 8),
    ("read_tag", 32), ("addsub_valid", 2),
    ("addsub0_ctx", 2), ("addsub0_reg", 6), ("addsub0_value", 8),
    ("addsub1_ctx", 2), ("addsub1_reg", 6), ("addsub1_value", 8),
    ("lane_req", 3),
    ("lane0_ctx", 2), ("lane0_reg", 6), ("lane0_value", 8),
    ("lane1_ctx", 2), ("lane1_reg", 6), ("lane1_value", 8),
    ("lane2_ctx", 2), ("lane2_reg", 6), ("lane2_value", 8),
    ("loader_req", 1), ("loader_ctx", 2), ("loader_reg", 6), ("loader_value", 8),
    ("const_we", 1), ("const_addr", 7), ("const_limb", 3), ("const_value", 8),
    ("last", 1),
]
STIMULUS_BITS = 176

# Expected fields: (name, width)
EXPECTED = [
    ("operand_valid", 1), ("operand_a", 8), ("operand_b", 8), ("operand_tag", 32),
    ("lane_grant", 3), ("loader_grant", 1),
    ("write_done", 1), ("write_done_ctx", 2), ("write_done_reg", 6), ("write_wait", 1),
    ("read_pins_a", 2), ("read_pins_b", 2), ("write_pins", 2), ("const_enable_pins", 6), ("const_write_pins", 6),
    ("check_a", 1), ("check_b", 1),
]
EXPECTED_BITS = 84


def pack(fields, values, total):
    word = 0
    position = 0
    for name, width in fields:
        value = values.get(name, 0)
        assert 0 <= value < 1 << width, (name, value)
        word |= value << position
        position += width
    assert position <= total
    return f"{word:0{total // 4}x}"


class Model:
    """Cycle model of the register file as the plan gives it: address registers in I+1, macros read at
    the end of I+1, capture registers at the end of I+2, operands in I+3; writes granted in W, written at
    the end of W+1 and reported in W+1."""

    def __init__(self):
        self.memory = {}                      # register -> value index or X
        self.constants = {}                   # (constant, limb) -> value index
        self.macro_out = {(copy, half): None for copy in (0, 1) for half in (0, 1)}
        self.const_out = [None] * LIMBS
        self.read_enable_a = [0, 0]
        self.read_enable_b = [0, 0]
        self.read_const = 0
        self.read_word_a = 0
        self.read_word_b = 0
        self.capture_valid_a = 0
        self.capture_valid_b = 0
        self.capture_half_a = 0
        self.capture_half_b = 0
        self.capture_const = 0
        self.capture_a = None
        self.capture_b = None
        self.tag_valid = [0, 0, 0]
        self.tags = [0, 0, 0]
        self.write_enable = [0, 0]
        self.write_word = 0
        self.write_value = None
        self.write_done = 0
        self.write_done_target = 0
        self.const_word = 0
        self.const_enable = [0] * LIMBS
        self.const_write = [0] * LIMBS
        self.const_data = None
        self.blocked = set()                  # registers whose write scan_en held off

    def landing(self, scan):
        """The register write that lands at the end of this cycle, as (register, value) or None."""
        if scan or not any(self.write_enable):
            return None
        half = 1 if self.write_enable[1] else 0
        return (half << 7 | self.write_word, self.write_value)

    def value_after_landing(self, register, scan):
        land = self.landing(scan)
        if land and land[0] == register:
            return land[1]
        return self.memory.get(register)

    def const_after_landing(self, constant, limb, scan):
        if not scan and self.const_write[limb] and self.const_word == constant:
            return self.const_data
        return self.constants.get((constant, limb))

    def step(self, stimulus):
        rst = stimulus["rst"]
        scan = stimulus["scan_en"]
        out = {}

        # OUTPUTS OF THIS CYCLE
        out["operand_valid"] = self.tag_valid[2]
        out["operand_tag"] = self.tags[2]
        for name, value in (("a", self.capture_a), ("b", self.capture_b)):
            if isinstance(value, tuple):
                value = value[0] if len(set(value)) == 1 else None
            known = isinstance(value, int)
            out["operand_" + name] = value if known else 0
            out["check_" + name] = int(known and self.tag_valid[2] == 1)

        requests = []
        if stimulus["addsub_valid"] & 1:
            requests.append(("addsub0", None))
        if stimulus["addsub_valid"] & 2:
            requests.append(("addsub1", None))
        for lane in range(MAX_LANES):
            if stimulus["lane_req"] >> lane & 1:
                requests.append((f"lane{lane}", lane))
        if stimulus["loader_req"]:
            requests.append(("loader", "loader"))
        granted = None
        if not rst and requests:
            granted = requests[0][0]
        out["lane_grant"] = sum(1 << lane for lane in range(MAX_LANES) if granted == f"lane{lane}")
        out["loader_grant"] = int(granted == "loader")
        out["write_wait"] = int(stimulus["lane_req"] != 0 or stimulus["loader_req"] == 1)
        out["write_done"] = self.write_done
        out["write_done_ctx"] = self.write_done_target >> 6 if self.write_done else 0
        out["write_done_reg"] = self.write_done_target & 63 if self.write_done else 0
        blocked = 0 if scan else 1
        out["read_pins_a"] = (self.read_enable_a[0] | self.read_enable_a[1] << 1) * blocked
        out["read_pins_b"] = (self.read_enable_b[0] | self.read_enable_b[1] << 1) * blocked
        out["write_pins"] = (self.write_enable[0] | self.write_enable[1] << 1) * blocked
        out["const_enable_pins"] = sum(bit << j for j, bit in enumerate(self.const_enable)) * blocked
        out["const_write_pins"] = sum(bit << j for j, bit in enumerate(self.const_write)) * blocked

        # EDGE AT THE END OF THE CYCLE
        # Captures take the macro outputs of this cycle
        gate_open = rst or scan
        if self.capture_valid_a or gate_open:
            self.capture_a = self.macro_out[(0, self.capture_half_a)]
        if self.capture_valid_b or gate_open:
            if self.capture_const:
                self.capture_b = tuple(self.const_out)
            else:
                self.capture_b = self.macro_out[(1, self.capture_half_b)]

        land = self.landing(scan)
        if scan and any(self.write_enable):
            self.blocked.add((1 if self.write_enable[1] else 0) << 7 | self.write_word)
        if not scan:
            for copy, enables, word in ((0, self.read_enable_a, self.read_word_a),
                                        (1, self.read_enable_b, self.read_word_b)):
                for half in (0, 1):
                    if enables[half]:
                        register = half << 7 | word
                        if land and land[0] == register:
                            self.macro_out[(copy, half)] = X
                        else:
                            self.macro_out[(copy, half)] = self.memory.get(register)
            for limb in range(LIMBS):
                if self.const_enable[limb] and self.const_write[limb]:
                    self.constants[(self.const_word, limb)] = self.const_data
                elif self.const_enable[limb]:
                    self.const_out[limb] = self.constants.get((self.const_word, limb))
        if land:
            self.memory[land[0]] = land[1]

        # Pipeline registers
        self.tags[2] = self.tags[1] if self.tag_valid[1] or gate_open else self.tags[2]
        self.tags[1] = self.tags[0] if self.tag_valid[0] or gate_open else self.tags[1]
        self.tags[0] = stimulus["read_tag"] if stimulus["read_valid"] or gate_open else self.tags[0]
        if rst:
            self.tag_valid = [0, 0, 0]
        else:
            self.tag_valid = [stimulus["read_valid"], self.tag_valid[0], self.tag_valid[1]]

        self.capture_half_a = self.read_enable_a[1]
        self.capture_half_b = self.read_enable_b[1]
        self.capture_const = self.read_const
        if rst:
            self.capture_valid_a = 0
            self.capture_valid_b = 0
        else:
            self.capture_valid_a = int(any(self.read_enable_a))
            self.capture_valid_b = int(any(self.read_enable_b) or self.read_const)

        valid = stimulus["read_valid"] and not rst
        read_a = stimulus["read_a"]
        read_b = stimulus["read_b"]
        b_register = valid and not stimulus["read_b_const"]
        self.read_enable_a = [int(valid and read_a >> 7 == half) for half in (0, 1)]
        self.read_enable_b = [int(b_register and read_b >> 7 == half) for half in (0, 1)]
        self.read_const = int(valid and stimulus["read_b_const"] == 1)
        self.read_word_a = read_a & 127
        self.read_word_b = read_b & 127

        write_any = bool(requests)
        target = 0
        value = None
        if granted:
            target = stimulus[granted + "_ctx"] << 6 | stimulus[granted + "_reg"]
            value = stimulus[granted + "_value"]
        if write_any or gate_open:
            self.write_word = target & 127
            self.write_value = value
        if rst:
            self.write_enable = [0, 0]
            self.write_done = 0
        else:
            self.write_enable = [int(write_any and target >> 7 == half) for half in (0, 1)]
            self.write_done = int(write_any)
        self.write_done_target = target

        const_we = stimulus["const_we"]
        self.const_word = stimulus["const_addr"] if const_we else read_b & 127
        if const_we or gate_open:
            self.const_data = stimulus["const_value"] if const_we else None
        if rst:
            self.const_enable = [0] * LIMBS
            self.const_write = [0] * LIMBS
        else:
            self.const_write = [int(const_we and stimulus["const_limb"] == j) for j in range(LIMBS)]
            if const_we:
                self.const_enable = list(self.const_write)
            else:
                self.const_enable = [int(stimulus["read_valid"] and stimulus["read_b_const"])] * LIMBS
        return out


class Requester:
    def __init__(self, name):
        self.name = name
        self.pending = None                   # (register, value index)


def generate(lanes, generator):
    model = Model()
    requesters = [Requester(f"lane{lane}") for lane in range(lanes)] + [Requester("loader")]
    const_queue = [(constant, limb) for constant in range(CONSTANTS) for limb in range(LIMBS)]
    generator.shuffle(const_queue)
    const_values = {constant: generator.randrange(VALUES) for constant in range(CONSTANTS)}
    rows = []
    cycle = 0

    def run_cycle(rst=0, scan=0, read_rate=0.0, request_rate=0.0, addsub_rate=0.0, const_rate=0.0,
                  read=None, write=None, burst=False):
        nonlocal cycle
        stimulus = {name: 0 for name, _ in STIMULUS}
        stimulus["rst"] = rst
        stimulus["scan_en"] = scan
        land_scan = scan

        # REQUESTS
        # A register has at most one write on its way, so that no two requests meet on it
        # Requests are also raised in reset, where none may be granted
        busy = {r.pending[0] for r in requesters if r.pending}
        for requester in requesters:
            rate = 1.0 if burst else request_rate
            if requester.pending is None and generator.random() < rate:
                register = generator.choice([g for g in range(256) if g not in busy])
                requester.pending = (register, generator.randrange(VALUES))
                busy.add(register)
        for requester in requesters:
            if requester.pending:
                register, value = requester.pending
                if requester.name == "loader":
                    stimulus["loader_req"] = 1
                else:
                    stimulus["lane_req"] |= 1 << int(requester.name[4:])
                stimulus[requester.name + "_ctx"] = register >> 6
                stimulus[requester.name + "_reg"] = register & 63
                stimulus[requester.name + "_value"] = value
        addsub = None
        if write is not None:
            addsub = write
        elif burst or generator.random() < addsub_rate:
            addsub = (generator.choice([g for g in range(256) if g not in busy]), generator.randrange(VALUES))
        if addsub:
            unit = generator.randrange(2)
            stimulus["addsub_valid"] = 1 << unit
            stimulus[f"addsub{unit}_ctx"] = addsub[0] >> 6
            stimulus[f"addsub{unit}_reg"] = addsub[0] & 63
            stimulus[f"addsub{unit}_value"] = addsub[1]
            busy.add(addsub[0])

        # CONSTANT WRITES
        if const_queue and generator.random() < const_rate:
            constant, limb = const_queue.pop()
            stimulus["const_we"] = 1
            stimulus["const_addr"] = constant
            stimulus["const_limb"] = limb
            stimulus["const_value"] = const_values[constant]

        # READS
        # A read samples at the end of the next cycle, after the write that lands at the end of this one
        def readable(register):
            if register in busy:
                return False
            value = model.value_after_landing(register, land_scan)
            return isinstance(value, int)

        def readable_constant(constant):
            limbs = {model.const_after_landing(constant, limb, land_scan) for limb in range(LIMBS)}
            return len(limbs) == 1 and isinstance(limbs.pop(), int)

        if read is not None or generator.random() < read_rate:
            choices = [g for g in range(256) if readable(g)]
            constants = [c for c in range(128) if readable_constant(c)] if not stimulus["const_we"] else []
            if read is not None:
                first, second, by_constant = read
                first_ok = readable(first)
                second_ok = readable_constant(second) if by_constant else readable(second)
                if not first_ok or not second_ok:
                    read = None
            if read is None and choices:
                by_constant = bool(constants) and generator.random() < 0.3
                first = generator.choice(choices)
                second = generator.choice(constants) if by_constant else generator.choice(choices)
                read = (first, second, by_constant)
            if read is not None:
                first, second, by_constant = read
                stimulus["read_valid"] = 1
                stimulus["read_a"] = first
                stimulus["read_b_const"] = int(by_constant)
                stimulus["read_b"] = second
                stimulus["read_tag"] = generator.getrandbits(32)

        expected = model.step(stimulus)
        granted = None
        if expected["lane_grant"]:
            granted = f"lane{expected['lane_grant'].bit_length() - 1}"
        elif expected["loader_grant"]:
            granted = "loader"
        for requester in requesters:
            if requester.name == granted:
                requester.pending = None
        rows.append((stimulus, expected))
        cycle += 1

    # RESET
    for _ in range(4):
        run_cycle(rst=1)

    # FILL: constants and registers, reads as soon as there is something to read
    while const_queue or cycle < 420:
        run_cycle(read_rate=0.5, request_rate=0.5, addsub_rate=0.15, const_rate=0.6)

    # MIXED TRAFFIC with bursts where every requester asks at once
    for block in range(10):
        for _ in range(90):
            run_cycle(read_rate=0.7, request_rate=0.15, addsub_rate=0.2)
        for _ in range(6):
            run_cycle(read_rate=0.7, burst=True)

    # READ JUST AFTER WRITE: an add/subtract write in W, its register read on both ports in W+1
    for _ in range(40):
        register = generator.randrange(256)
        if any(r.pending and r.pending[0] == register for r in requesters):
            continue
        run_cycle(write=(register, generator.randrange(VALUES)))
        run_cycle(read=(register, register, False))
        run_cycle()

    # SCAN SHIFT: the macros must neither read nor write while scan_en is high
    for _ in range(3):
        run_cycle(read_rate=0.8, request_rate=0.3, addsub_rate=0.2)
    for _ in range(16):
        run_cycle(scan=1, read_rate=0.8, request_rate=0.5, addsub_rate=0.3)
    for _ in range(4):
        run_cycle()
    for register in sorted(model.blocked):
        run_cycle(read=(register, register, False))

    # RESET IN MID-TRAFFIC, then a read and a write in the first cycle after it
    for length in (1, 2, 3):
        for _ in range(20):
            run_cycle(read_rate=0.9, request_rate=0.4, addsub_rate=0.2)
        for _ in range(length):
            run_cycle(rst=1, read_rate=0.9, request_rate=0.9, addsub_rate=0.5)
        run_cycle(read_rate=1.0, request_rate=1.0)

    # CONSTANTS REWRITTEN AND READ BACK AT ONCE
    const_queue.extend((constant, limb) for constant in range(4) for limb in range(LIMBS))
    for constant in range(4):
        const_values[constant] = generator.randrange(VALUES)
    while const_queue:
        run_cycle(const_rate=1.0)
        run_cycle(read_rate=1.0)

    # SWEEP: every register on both ports, every constant
    for _ in range(8):
        run_cycle()
    for register in range(256):
        run_cycle(read=(register, (register + 1) & 255, False))
    for constant in range(CONSTANTS):
        run_cycle(read=(generator.randrange(256), constant, True))
    for _ in range(6):
        run_cycle()

    rows[-1][0]["last"] = 1
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    folder = parser.parse_args().folder

    generator = random.Random(SEED)
    values = [generator.getrandbits(384) for _ in range(VALUES)]
    header = "// generated by tests/cases/unit/reg_file_gen.py, do not edit"
    lines = [header] + [f"{value:096x}" for value in values]
    (folder / "reg_file_values.hex").write_text("\n".join(lines) + "\n")

    for lanes in (1, 2, 3):
        rows = generate(lanes, random.Random(SEED + lanes))
        # The first word holds a marker and the cycle count, so that a missing file cannot pass
        count = f"{MARKER << 32 | len(rows):0{STIMULUS_BITS // 4}x}"
        stimulus = [header, count] + [pack(STIMULUS, row[0], STIMULUS_BITS) for row in rows]
        expected = [header, "0" * (EXPECTED_BITS // 4)] + [pack(EXPECTED, row[1], EXPECTED_BITS) for row in rows]
        (folder / f"reg_file_lanes{lanes}_stimulus.hex").write_text("\n".join(stimulus) + "\n")
        (folder / f"reg_file_lanes{lanes}_expected.hex").write_text("\n".join(expected) + "\n")
        reads = sum(row[1]["check_a"] + row[1]["check_b"] for row in rows)
        grants = sum(bin(row[1]["lane_grant"]).count("1") + row[1]["loader_grant"] for row in rows)
        print(f"lanes {lanes}: {len(rows)} cycles, {reads} operands checked, {grants} grants")


if __name__ == "__main__":
    main()

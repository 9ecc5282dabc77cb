OPCODES = {
    "MUL": 0x01,
    "ADD": 0x02,
    "SUB": 0x03,
    "CANON": 0x04,
    "CMOV": 0x05,
    "BIT": 0x06,
    "OUT": 0x07,
    "DONE": 0x08,
    "JMP": 0x10,
    "BRF": 0x11,
    "LOOP": 0x12,
    "LDC": 0x13,
    "CALL": 0x14,
    "RET": 0x15,
    "FOP": 0x16,
}
NAMES = {code: name for name, code in OPCODES.items()}

FOP_AND = 0
FOP_OR = 1
FOP_XOR = 2
FOP_ANDN = 3

# field: (lsb, width)
FIELDS = {
    "op": (58, 6),
    "dst": (52, 6),
    "a": (46, 6),
    "bconst": (45, 1),
    "b": (38, 7),
    "f0": (35, 3),
    "f1": (32, 3),
    "f2": (29, 3),
    "neg": (28, 1),
    "fn": (26, 2),
    "k": (25, 1),
    "target": (10, 10),
    "imm": (0, 10),
}


def encode(op, **fields):
    word = OPCODES[op] << FIELDS["op"][0]
    for name, value in fields.items():
        lsb, width = FIELDS[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{op}: field {name}={value} does not fit {width} bits")
        word |= value << lsb
    return word


def decode(word):
    out = {}
    for name, (lsb, width) in FIELDS.items():
        out[name] = (word >> lsb) & ((1 << width) - 1)
    out["name"] = NAMES.get(out["op"], "ILLEGAL")
    return out

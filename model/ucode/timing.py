from collections import namedtuple

MUL_LATENCY = 640
READ_CYCLES = 4
SLOTS = 8
SLOT_CYCLES = 78 * 8  # a product holds its slot for 78 rounds of eight cycles
ADDSUB_LATENCY = 8
CONTEXT_ISSUE_GAP = 4
CONTEXTS = 4
LOAD_CYCLES = 2100  # 16 beats and four 512-cycle reductions
OUT_CYCLES = READ_CYCLES + 3

ADDSUB = ("ADD", "SUB", "CANON", "CMOV")
FLAG_WRITERS = ("CANON", "BIT")
FLAG_READERS = ("CANON", "CMOV", "BIT", "BRF", "FOP", "DONE")

Timing = namedtuple("Timing", "lanes messages finish interval cycles_per_product products")
Steady = namedtuple("Steady", "interval first last spread")


def critical_path(trace):
    """Longest chain of dependent products, and its length in cycles at the
    unloaded latencies, over register dependencies of one message."""
    depth = [0] * 64
    cycles = [0] * 64
    longest = longest_cycles = 0
    for step in trace:
        if step.dst is None:
            continue
        before = max((depth[s] for s in step.sources), default=0)
        before_cycles = max((cycles[s] for s in step.sources), default=0)
        if step.name == "MUL":
            depth[step.dst] = before + 1
            cycles[step.dst] = before_cycles + MUL_LATENCY
        else:
            depth[step.dst] = before
            cycles[step.dst] = before_cycles + ADDSUB_LATENCY
        longest = max(longest, depth[step.dst])
        longest_cycles = max(longest_cycles, cycles[step.dst])
    return longest, longest_cycles


class Lane:
    def __init__(self):
        self.slot_free = [0] * SLOTS
        self.credit_time = 0  # the staging register is free from this cycle

    # The staging register moves into the first slot to come free, and the
    # staging credit returns in that cycle.
    def issue(self, now, spacing):
        arrive = now + READ_CYCLES
        slot = min(range(SLOTS), key=lambda index: self.slot_free[index])
        start = max(arrive, self.slot_free[slot])
        if spacing:
            start = max(start, max(self.slot_free) - SLOT_CYCLES + spacing)
        self.slot_free[slot] = start + SLOT_CYCLES
        self.credit_time = start
        return start + MUL_LATENCY - READ_CYCLES


class ContextState:
    def __init__(self):
        self.position = None  # None while idle
        self.message = None
        self.ready = [0] * 64
        self.flag_ready = 0
        self.next_issue = 0
        self.last_write = 0


def simulate(trace, lanes, messages=12, spacing=0, stagger=0, oldest_first=False,
             start_spacing=0):
    """Issue the same instruction trace for a stream of messages on four contexts.
    spacing, when set, also keeps each lane's product starts that many cycles apart.
    stagger spaces the first four starts at least that far apart. oldest_first
    gives the issue slot to the oldest message that can go, in place of
    round-robin. start_spacing holds the loader's take of a message's first beat
    until that many cycles after the previous one."""
    steps = [(step.name, step.dst, step.sources, step.last) for step in trace]
    lane_units = [Lane() for _ in range(lanes)]
    contexts = [ContextState() for _ in range(CONTEXTS)]
    order = []  # contexts in message order, for OUT
    out_credit = 0
    loader_free = 0
    last_begin = None
    next_message = 0
    finish = {}
    start_time = {}
    now = 0
    turn = 0

    def load(now):
        nonlocal loader_free, last_begin, next_message
        while next_message < messages:
            idle = [i for i, c in enumerate(contexts) if c.position is None and c.message is None]
            if not idle:
                return
            context = contexts[idle[0]]
            begin = max(now, loader_free)
            if start_spacing and last_begin is not None:
                begin = max(begin, last_begin + start_spacing)
            last_begin = begin
            loader_free = begin + LOAD_CYCLES
            if next_message < CONTEXTS:
                loader_free = max(loader_free, next_message * stagger)
            context.message = next_message
            context.position = -1
            context.next_issue = loader_free
            start_time[next_message] = loader_free
            order.append(idle[0])
            next_message += 1

    def earliest(index):
        context = contexts[index]
        if context.position is None:
            return None
        if context.position < 0:
            return context.next_issue
        name, dst, sources, _ = steps[context.position]
        time = context.next_issue
        for source in sources:
            time = max(time, context.ready[source])
        if dst is not None:
            time = max(time, context.ready[dst])
        if name in FLAG_READERS:
            time = max(time, context.flag_ready)
        if name == "MUL":
            time = max(time, min(lane.credit_time for lane in lane_units))
        elif name == "OUT":
            if order[0] != index:
                return float("inf")
            time = max(time, out_credit)
        elif name == "DONE":
            time = max(time, context.last_write)
        return time

    load(0)
    while len(finish) < messages:
        candidates = []
        for offset in range(CONTEXTS):
            index = (turn + offset) % CONTEXTS
            time = earliest(index)
            if time is not None:
                rank = contexts[index].message if oldest_first else offset
                candidates.append((time, rank, index))
        if not candidates:
            raise RuntimeError("no context can proceed")
        time, _, index = min(candidates)
        if time == float("inf"):
            raise RuntimeError("output order deadlock")
        now = max(now, time)
        turn = (index + 1) % CONTEXTS
        context = contexts[index]

        if context.position < 0:
            context.position = 0
            continue

        name, dst, sources, last = steps[context.position]
        context.next_issue = now + CONTEXT_ISSUE_GAP
        if name == "MUL":
            lane = next(lane for lane in lane_units if lane.credit_time <= now)
            done = lane.issue(now, spacing)
            context.ready[dst] = done
            context.last_write = max(context.last_write, done)
        elif name in ADDSUB:
            context.ready[dst] = now + ADDSUB_LATENCY
            context.last_write = max(context.last_write, now + ADDSUB_LATENCY)
        if name in FLAG_WRITERS:
            context.flag_ready = now + ADDSUB_LATENCY
        if name == "OUT":
            out_credit = now + OUT_CYCLES
            if last:
                order.pop(0)
        if name == "DONE":
            finish[context.message] = now
            context.position = None
            context.message = None
            load(now)
        else:
            context.position += 1
        now += 1

    ordered = [finish[m] for m in range(messages)]
    # The interval is taken between the ends of whole groups of four, leaving out
    # the fill and the last group, which runs with fewer messages behind it.
    first = CONTEXTS - 1
    last = (messages // CONTEXTS - 1) * CONTEXTS - 1
    if last <= first:
        raise ValueError(f"{messages} messages leave no steady window")
    interval = (ordered[last] - ordered[first]) / (last - first)
    products = sum(1 for step in trace if step.name == "MUL")
    return Timing(lanes, messages, ordered, interval, interval / products, products)


def steady_interval(finish, warm_up=8, tail=4):
    """Mean spacing of completions after warm_up messages, leaving out the last tail,
    which run with fewer messages behind them. Both ends fall on whole groups of four,
    and spread gives the least and greatest group mean inside the window."""
    first = warm_up - 1
    last = len(finish) - tail - 1
    last -= (last - first) % CONTEXTS
    if last - first < 2 * CONTEXTS:
        raise ValueError(f"{len(finish)} messages leave no steady window after {warm_up}")
    groups = [(finish[i + CONTEXTS] - finish[i]) / CONTEXTS for i in range(first, last, CONTEXTS)]
    interval = (finish[last] - finish[first]) / (last - first)
    return Steady(interval, first, last, (min(groups), max(groups)))

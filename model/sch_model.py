#!/usr/bin/env python3
"""Reference model of the Rankinite-SCH scheduling rules."""

import argparse
import random
import sys
from dataclasses import dataclass, field

CHANNELS = 4
BANKS = 16
QUEUE_DEPTH = 29
INPUT_DEPTH = 8
CREDIT_LIMIT = 8
WBUF_SLOTS = 128
WBUF_RELEASE_CYCLES = 16
STARTUP_CYCLES = 128
BURSTS = 4
SIDEBAND_DELAY = 2

# link valid in cycle v: channel input register in v + 3, first column on DFI in v + 5
INPUT_REGISTER_DELAY = 3
PICK_DELAY = 5

DEFAULTS = {
    "refresh_enable": 1,
    "t_rcd": 16,
    "t_rp": 16,
    "t_ras": 29,
    "t_rc": 45,
    "t_rrds": 5,
    "t_rrdl": 6,
    "t_faw": 18,
    "t_ccds": 1,
    "t_ccdl": 2,
    "t_wtrs": 4,
    "t_wtrl": 7,
    "t_rtw": 8,
    "t_wr": 18,
    "t_rtp": 4,
    "t_rfcpb": 53,
    "t_refi": 1615,
    "ref_postpone": 8,
    "wm_high": 24,
    "wm_low": 8,
    "batch_max": 64,
}

ACT, PRE, PREAB, REFPB = "ACT", "PRE", "PREab", "REFpb"
NEVER = -(10**9)


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def hash_address(address):
    line = address >> 7
    group = bits(line, 3, 2) ^ bits(line, 11, 10)
    bank_in_group = bits(line, 5, 4) ^ bits(line, 13, 12)
    return {
        "channel": bits(line, 1, 0) ^ bits(line, 15, 14),
        "bank": (group << 2) | bank_in_group,
        "line": bits(line, 9, 6),
        "row": bits(line, 23, 10),
    }


def group_of(bank):
    return bank >> 2


@dataclass
class Request:
    tag: int
    write: bool
    bank: int
    row: int
    line: int
    wbuf: int = 0
    valid_cycle: int = 0
    beat: int = 0

    @property
    def queue_cycle(self):
        return self.valid_cycle + INPUT_REGISTER_DELAY + 1


@dataclass
class Command:
    cycle: int
    kind: str
    bank: int = 0
    row: int = 0
    line: int = 0
    beat: int = 0
    tag: int = 0
    wbuf: int = 0


class Violation(Exception):
    pass


class RuleChecker:
    """Checks a channel's command trace against the DRAM and scheduling rules."""

    def __init__(self, config=None, startup=True):
        self.config = dict(DEFAULTS if config is None else config)
        self.violations = []
        self.applying = True
        self.startup_done = not startup
        self.open_row = [None] * BANKS
        self.last = {name: [NEVER] * BANKS for name in (ACT, PRE, REFPB, "RD", "WR")}
        self.activates = []
        self.last_column = None
        self.last_read = NEVER
        self.last_write = [NEVER] * 4
        self.owed = [self.config["ref_postpone"]] * BANKS
        self.requests = {}
        self.arrival_order = []
        self.owner = [None] * BANKS
        self.row_slot = (None, None)
        self.column_slot = (None, None)
        self.refresh_cycle = None

    def report(self, cycle, rule, text):
        self.violations.append((cycle, rule, text))

    def timing(self, cycle, since, parameter, text):
        if cycle < since + self.config[parameter]:
            self.report(cycle, "timing", f"{text} after {cycle - since} cycles "
                                         f"({parameter.upper()} {self.config[parameter]})")

    # each bank's interval is offset by its number, so refreshes fall due one bank at a time
    def advance(self, cycle):
        if self.refresh_cycle is None or not self.config["refresh_enable"]:
            return
        interval = self.config["t_refi"]
        while self.refresh_cycle < cycle:
            self.refresh_cycle += 1
            for bank in range(BANKS):
                if (self.refresh_cycle - bank * interval // BANKS) % interval == 0:
                    if self.owed[bank] >= self.config["ref_postpone"]:
                        self.report(self.refresh_cycle, "refresh",
                                    f"bank {bank} owes more than REF_POSTPONE refreshes")
                    else:
                        self.owed[bank] += 1

    def arrive(self, request):
        self.requests[request.tag] = request
        self.arrival_order.append(request.tag)

    def allows(self, command):
        """True when the command breaks no rule. Nothing is recorded."""
        kept = self.violations
        self.violations = []
        self.applying = False
        try:
            self.command(command)
            return not self.violations
        finally:
            self.violations = kept
            self.applying = True

    def command(self, command):
        cycle = command.cycle
        if self.applying:
            self.advance(cycle)
        if not self.startup_done:
            if command.kind != PREAB:
                self.report(cycle, "startup", f"{command.kind} before the startup PREab")
            elif cycle < STARTUP_CYCLES:
                self.report(cycle, "startup", f"PREab in cycle {cycle}, before {STARTUP_CYCLES}")
            if self.applying:
                self.startup_done = True
                self.refresh_cycle = cycle
                self.last[PRE] = [cycle] * BANKS
                self.open_row = [None] * BANKS
            return
        if command.kind in ("RD", "WR"):
            self.column(command)
        else:
            self.row(command)

    def row(self, command):
        cycle, bank, kind = command.cycle, command.bank, command.kind
        if self.row_slot[0] == cycle:
            self.report(cycle, "slot", "two row commands in one cycle")
        if self.column_slot == (cycle, bank) and kind != PREAB:
            self.report(cycle, "slot", f"row and column command to bank {bank}")
        for each in (range(BANKS) if kind == PREAB else [bank]):
            if self.owner[each] is not None:
                self.report(cycle, "ownership", f"{kind} to bank {each} owned by tag {self.owner[each]}")

        if kind == ACT:
            if self.open_row[bank] is not None:
                self.report(cycle, "state", f"ACT to open bank {bank}")
            self.timing(cycle, self.last[PRE][bank], "t_rp", "ACT after PRE")
            self.timing(cycle, self.last[ACT][bank], "t_rc", "ACT after ACT")
            self.timing(cycle, self.last[REFPB][bank], "t_rfcpb", "ACT after REFpb")
            self.spacing(cycle, bank)
        elif kind == PRE:
            if self.open_row[bank] is None:
                self.report(cycle, "state", f"PRE to closed bank {bank}")
            self.precharge_timing(cycle, bank)
        elif kind == PREAB:
            for each in range(BANKS):
                self.precharge_timing(cycle, each)
                self.timing(cycle, self.last[REFPB][each], "t_rfcpb", "PREab after REFpb")
        elif kind == REFPB:
            if not self.config["refresh_enable"]:
                self.report(cycle, "refresh", "REFpb while refresh is disabled")
            if self.open_row[bank] is not None:
                self.report(cycle, "state", f"REFpb to open bank {bank}")
            if self.owed[bank] == 0:
                self.report(cycle, "refresh", f"REFpb to bank {bank}, which owes none")
            self.timing(cycle, self.last[PRE][bank], "t_rp", "REFpb after PRE")
            self.timing(cycle, self.last[REFPB][bank], "t_rfcpb", "REFpb after REFpb")
            self.spacing(cycle, bank)
        else:
            self.report(cycle, "command", f"unknown row command {kind}")
        if not self.applying:
            return

        self.row_slot = (cycle, bank)
        if kind == ACT:
            self.open_row[bank] = command.row
            self.last[ACT][bank] = cycle
        elif kind == PRE:
            self.open_row[bank] = None
            self.last[PRE][bank] = cycle
        elif kind == PREAB:
            self.open_row = [None] * BANKS
            self.last[PRE] = [cycle] * BANKS
        elif kind == REFPB:
            self.owed[bank] = max(0, self.owed[bank] - 1)
            self.last[REFPB][bank] = cycle
        if kind in (ACT, REFPB):
            self.activates = self.activates[-3:] + [(cycle, bank)]

    def precharge_timing(self, cycle, bank):
        self.timing(cycle, self.last[ACT][bank], "t_ras", "PRE after ACT")
        self.timing(cycle, self.last["WR"][bank], "t_wr", "PRE after WR")
        self.timing(cycle, self.last["RD"][bank], "t_rtp", "PRE after RD")

    # ACT and REFpb share tRRD and tFAW
    def spacing(self, cycle, bank):
        for earlier, earlier_bank in self.activates:
            if earlier_bank != bank:
                parameter = "t_rrdl" if group_of(earlier_bank) == group_of(bank) else "t_rrds"
                self.timing(cycle, earlier, parameter, "ACT or REFpb after another bank's")
        if len(self.activates) == 4:
            self.timing(cycle, self.activates[0][0], "t_faw", "fifth ACT or REFpb")

    def column(self, command):
        cycle, bank = command.cycle, command.bank
        write = command.kind == "WR"
        if self.column_slot[0] == cycle:
            self.report(cycle, "slot", "two column commands in one cycle")
        if self.row_slot == (cycle, bank):
            self.report(cycle, "slot", f"row and column command to bank {bank}")

        # DRAM state and timing
        request = self.requests.get(command.tag)
        if self.open_row[bank] is None:
            self.report(cycle, "state", f"{command.kind} to closed bank {bank}")
        elif request is not None and self.open_row[bank] != request.row:
            self.report(cycle, "state", f"{command.kind} to bank {bank} open on another row")
        self.timing(cycle, self.last[ACT][bank], "t_rcd", f"{command.kind} after ACT")
        if self.last_column is not None:
            last_cycle, last_bank = self.last_column
            parameter = "t_ccdl" if group_of(last_bank) == group_of(bank) else "t_ccds"
            self.timing(cycle, last_cycle, parameter, "column after column")
        if write:
            self.timing(cycle, self.last_read, "t_rtw", "WR after RD")
        else:
            for group in range(4):
                parameter = "t_wtrl" if group == group_of(bank) else "t_wtrs"
                self.timing(cycle, self.last_write[group], parameter, "RD after WR")

        # request, burst order, sideband and ownership
        owner = self.owner[bank]
        if request is None:
            self.report(cycle, "data", f"column command for unknown tag {command.tag}")
        else:
            if (request.write, request.bank, request.line) != (write, bank, command.line):
                self.report(cycle, "data", f"tag {command.tag} sideband does not match the command")
            if request.write and command.wbuf != request.wbuf:
                self.report(cycle, "data", f"tag {command.tag} sideband names slot {command.wbuf}")
            if command.beat != request.beat:
                self.report(cycle, "order", f"tag {command.tag} burst {command.beat} out of order")
            if command.beat == 0:
                if owner is not None:
                    self.report(cycle, "ownership", f"tag {command.tag} starts on bank {bank} "
                                                    f"owned by tag {owner}")
                for older in self.arrival_order:
                    if older == command.tag:
                        break
                    other = self.requests[older]
                    if (other.bank, other.row, other.line) == (request.bank, request.row, request.line):
                        self.report(cycle, "order", f"tag {command.tag} starts before older tag {older} "
                                                    f"to the same line finished")
                        break
            elif owner != command.tag:
                self.report(cycle, "ownership", f"tag {command.tag} burst {command.beat} "
                                                f"without owning bank {bank}")
        if not self.applying:
            return

        self.column_slot = (cycle, bank)
        self.last_column = (cycle, bank)
        if write:
            self.last["WR"][bank] = cycle
            self.last_write[group_of(bank)] = cycle
        else:
            self.last["RD"][bank] = cycle
            self.last_read = cycle
        if request is not None:
            request.beat = command.beat + 1
            self.owner[bank] = command.tag
            if request.beat == BURSTS:
                self.owner[bank] = None
                self.arrival_order.remove(command.tag)
                del self.requests[command.tag]

    def check(self, trace):
        """Feed a whole trace of ("request", Request) and ("command", Command) events."""
        for kind, item in trace:
            if kind == "request":
                self.arrive(Request(**vars(item)))
            else:
                self.command(item)
        if self.refresh_cycle is not None and trace:
            self.advance(max(item.cycle for kind, item in trace if kind == "command"))
        return self.violations


class Channel:
    """One channel: queue, bank state, write batching and refresh under the rules."""

    def __init__(self, config, checker=None):
        self.config = config
        self.rules = RuleChecker(config)
        self.checker = checker
        self.queue = []
        self.arrivals = []
        self.write_phase = False
        self.phase_columns = 0
        self.phase_served = False
        self.turn_cycle = NEVER
        self.columns = 0
        self.column_log = []
        self.done = []
        self.first_column = {}

    def accept(self, request):
        self.arrivals.append(request)

    def issue(self, command):
        self.rules.command(command)
        if self.checker is not None:
            self.checker.command(command)

    def forced(self, bank):
        return self.config["refresh_enable"] and self.rules.owed[bank] >= self.config["ref_postpone"]

    def owner_of(self, bank):
        return self.rules.owner[bank]

    def counts(self):
        writes = sum(1 for request in self.queue if request.write)
        return len(self.queue) - writes, writes

    def update_phase(self):
        reads, writes = self.counts()
        config = self.config
        if not self.write_phase:
            waiting, here = writes, reads
            turn = writes >= config["wm_high"] or reads == 0 or self.phase_columns >= config["batch_max"]
        else:
            waiting, here = reads, writes
            turn = writes <= config["wm_low"] or writes == 0 or self.phase_columns >= config["batch_max"]
        # the minimum phase only holds while a request of the phase's direction waits
        if waiting and turn and (self.phase_served or here == 0):
            self.write_phase = not self.write_phase
            self.phase_columns = 0
            self.phase_served = False
            self.turn_cycle = self.last_column_cycle()

    def last_column_cycle(self):
        return self.column_log[-1] if self.column_log else NEVER

    def column_candidate(self, cycle, request, input_busy):
        if self.rules.open_row[request.bank] != request.row:
            return None
        owner = self.owner_of(request.bank)
        if request.beat > 0:
            if owner != request.tag:
                return None
        else:
            if input_busy or owner is not None or self.forced(request.bank):
                return None
            if request.write != self.write_phase:
                return None
            for older in self.queue:
                if older is request:
                    break
                if older.bank != request.bank:
                    continue
                if older.line == request.line and older.row == request.row:
                    return None
                if older.row != request.row and older.write == request.write:
                    return None
        command = Command(cycle, "WR" if request.write else "RD", bank=request.bank, line=request.line,
                          beat=request.beat, tag=request.tag, wbuf=request.wbuf)
        return command if self.rules.allows(command) else None

    def pick_column(self, cycle, input_busy):
        present = [request for request in self.queue if request.queue_cycle < cycle]
        forced_owners = [request for request in present if request.beat > 0 and self.forced(request.bank)]
        starts = [request for request in present if request.beat == 0]
        owners = [request for request in present if request.beat > 0]
        for request in forced_owners + starts + owners:
            command = self.column_candidate(cycle, request, input_busy)
            if command is not None:
                return request, command
        return None, None

    def row_candidates(self, cycle, column_bank):
        config = self.config
        present = [request for request in self.queue if request.queue_cycle < cycle]
        busy = {request.bank for request in self.queue}

        def free(bank):
            return bank != column_bank and self.owner_of(bank) is None

        for bank in range(BANKS):
            if self.forced(bank) and free(bank):
                yield Command(cycle, REFPB if self.rules.open_row[bank] is None else PRE, bank=bank)
        if cycle < self.turn_cycle + max(config["t_rtw"], config["t_wtrl"]) and config["refresh_enable"]:
            for bank in range(BANKS):
                if self.rules.owed[bank] and self.rules.open_row[bank] is None and free(bank):
                    yield Command(cycle, REFPB, bank=bank)
        # each bank serves the oldest request of the phase's direction, else its oldest request
        leaders = {}
        for request in present:
            leader = leaders.get(request.bank)
            if leader is None or (leader.write != self.write_phase and request.write == self.write_phase):
                leaders[request.bank] = request
        for request in sorted(leaders.values(), key=present.index):
            if self.rules.open_row[request.bank] == request.row or self.forced(request.bank):
                continue
            if not free(request.bank):
                continue
            if self.rules.open_row[request.bank] is None:
                yield Command(cycle, ACT, bank=request.bank, row=request.row)
            else:
                yield Command(cycle, PRE, bank=request.bank)
        if config["refresh_enable"]:
            for bank in range(BANKS):
                if self.rules.owed[bank] and bank not in busy and free(bank):
                    if self.rules.open_row[bank] is None:
                        yield Command(cycle, REFPB, bank=bank)
                    elif self.rules.owed[bank] * 2 >= config["ref_postpone"]:
                        yield Command(cycle, PRE, bank=bank)

    def step(self, cycle):
        self.rules.advance(cycle)
        if not self.rules.startup_done:
            if cycle >= STARTUP_CYCLES:
                self.issue(Command(cycle, PREAB))
            return

        # arrivals reach the queue
        while self.arrivals and self.arrivals[0].valid_cycle + INPUT_REGISTER_DELAY < cycle:
            request = self.arrivals.pop(0)
            self.queue.append(request)
            self.rules.arrive(Request(**vars(request)))
            if self.checker is not None:
                self.checker.arrive(Request(**vars(request)))
        input_busy = any(request.valid_cycle + INPUT_REGISTER_DELAY == cycle - 1
                         for request in self.queue + self.arrivals)

        self.update_phase()
        request, column = self.pick_column(cycle, input_busy)
        column_bank = column.bank if column else None
        if column is not None:
            self.issue(column)
            self.columns += 1
            self.column_log.append(cycle)
            self.phase_columns += 1
            self.first_column.setdefault(request.tag, cycle)
            request.beat += 1
            if request.beat == BURSTS:
                self.queue.remove(request)
                self.done.append((request, cycle))
                if request.write == self.write_phase:
                    self.phase_served = True
        for row in self.row_candidates(cycle, column_bank):
            if self.rules.allows(row):
                self.issue(row)
                break


class Ingress:
    """Credits, the input buffer and per-channel queue counts, as seen from the link."""

    def __init__(self, channels):
        self.channels = channels
        self.credits_held = 0
        self.credits_in_flight = []
        self.outstanding = 0
        self.buffer = []
        self.free_entries = [QUEUE_DEPTH] * CHANNELS
        self.free_slots = list(range(WBUF_SLOTS))
        self.slot_returns = []
        self.freed = [0] * CHANNELS

    def step(self, cycle, source):
        # credits granted last cycle reach the sender
        arrived = [grant for grant in self.credits_in_flight if grant < cycle]
        self.credits_in_flight = [grant for grant in self.credits_in_flight if grant >= cycle]
        self.credits_held += len(arrived)

        # one request a cycle, for a credit held
        if self.credits_held and source:
            request, channel = source.pop(0)
            request.valid_cycle = cycle
            if request.write:
                request.wbuf = self.free_slots.pop(0)
            self.credits_held -= 1
            self.outstanding -= 1
            self.buffer.append((request, channel))

        # launch from the buffer in order while the channel has room
        while self.buffer:
            request, channel = self.buffer[0]
            if self.free_entries[channel] == 0:
                break
            self.free_entries[channel] -= 1
            self.buffer.pop(0)
            self.channels[channel].accept(request)

        # queue entries and write slots come back
        for index, channel in enumerate(self.channels):
            finished = len(channel.done)
            self.free_entries[index] += finished - self.freed[index]
            for request, done_cycle in channel.done[self.freed[index]:]:
                if request.write:
                    self.slot_returns.append((done_cycle + SIDEBAND_DELAY + WBUF_RELEASE_CYCLES, request.wbuf))
            self.freed[index] = finished
        self.free_slots += [slot for release, slot in self.slot_returns if release <= cycle]
        self.slot_returns = [(release, slot) for release, slot in self.slot_returns if release > cycle]

        # each credit reserves a buffer entry and a write slot
        room = min(INPUT_DEPTH - len(self.buffer), len(self.free_slots)) - self.outstanding
        if self.outstanding < CREDIT_LIMIT and room > 0:
            self.outstanding += 1
            self.credits_in_flight.append(cycle)


def streaming(cycles, write_share, config, seed):
    checkers = [RuleChecker(config) for _ in range(CHANNELS)]
    channels = [Channel(config, checkers[index]) for index in range(CHANNELS)]
    ingress = Ingress(channels)
    source = []
    line = 0
    chooser = random.Random(seed)
    for cycle in range(cycles):
        while len(source) < 4:
            fields = hash_address(line << 7)
            request = Request(tag=line % 4096, write=chooser.random() < write_share,
                              bank=fields["bank"], row=fields["row"], line=fields["line"])
            source.append((request, fields["channel"]))
            line += 1
        ingress.step(cycle, source)
        for channel in channels:
            channel.step(cycle)
    return channels, checkers


def hit_latency(config):
    """Send one request to open a row, let the channel go idle, then time a second request to that row."""
    checker = RuleChecker(config)
    channel = Channel(config, checker)
    first = Request(tag=1, write=False, bank=5, row=3, line=0)
    second = Request(tag=2, write=False, bank=5, row=3, line=1)
    cycle = 0
    first.valid_cycle = 1000
    channel.accept(first)
    while cycle < 1200:
        channel.step(cycle)
        cycle += 1
    second.valid_cycle = cycle
    channel.accept(second)
    while 2 not in channel.first_column and cycle < 2000:
        channel.step(cycle)
        cycle += 1
    return channel.first_column.get(2, NEVER) - second.valid_cycle, checker.violations


def run_stream(arguments):
    config = dict(DEFAULTS)
    config["refresh_enable"] = 0 if arguments.no_refresh else 1
    channels, checkers = streaming(arguments.cycles, arguments.write_share, config, arguments.seed)
    start = arguments.cycles // 4
    rates = []
    for channel in channels:
        columns = sum(1 for cycle in channel.column_log if cycle >= start)
        rates.append(32.0 * columns / (arguments.cycles - start))
    latency, latency_violations = hit_latency(config)
    violations = [item for checker in checkers for item in checker.violations] + latency_violations
    print(f"cycles {arguments.cycles}, measured from {start}, write share {arguments.write_share}, "
          f"refresh {'on' if config['refresh_enable'] else 'off'}")
    for index, rate in enumerate(rates):
        print(f"channel {index}: {rate:.2f} column commands per 32 cycles")
    print(f"FIGURE columns_per_32_cycles {min(rates):.2f}")
    print(f"FIGURE hit_latency_cycles {latency}")
    for cycle, rule, text in violations[:20]:
        print(f"violation cycle {cycle} {rule}: {text}")
    print(f"{len(violations)} rule violations")
    ok = not violations and min(rates) >= 27 and latency <= 7
    return 0 if ok else 1


def legal_prefix():
    """A short legal trace: startup, one ACT and one read of four bursts to bank 5."""
    request = Request(tag=7, write=False, bank=5, row=3, line=2, valid_cycle=120)
    trace = [("request", request), ("command", Command(STARTUP_CYCLES, PREAB)),
             ("command", Command(144, ACT, bank=5, row=3))]
    for beat in range(BURSTS):
        trace.append(("command", Command(160 + 2 * beat, "RD", bank=5, line=2, beat=beat, tag=7)))
    return trace


def selftest():
    cases = {}

    cases["legal trace"] = (legal_prefix(), None, {})

    trace = legal_prefix()
    trace[3] = ("command", Command(150, "RD", bank=5, line=2, beat=0, tag=7))
    cases["RD before T_RCD"] = (trace, "timing", {})

    trace = legal_prefix()
    del trace[2]
    cases["RD to a closed bank"] = (trace, "state", {})

    trace = [("command", Command(20, ACT, bank=1, row=0))]
    cases["ACT before the startup PREab"] = (trace, "startup", {})

    trace = legal_prefix()
    other = Request(tag=8, write=False, bank=5, row=3, line=4, valid_cycle=121)
    trace.insert(1, ("request", other))
    trace.insert(5, ("command", Command(161, "RD", bank=5, line=4, beat=0, tag=8)))
    cases["second request starts on an owned bank"] = (trace, "ownership", {})

    trace = legal_prefix()
    trace.insert(5, ("command", Command(163, PRE, bank=5)))
    cases["PRE to an owned bank"] = (trace, "ownership", {})

    trace = legal_prefix()
    older = Request(tag=6, write=True, bank=5, row=3, line=2, wbuf=9, valid_cycle=110)
    trace.insert(0, ("request", older))
    cases["request passes an older one to the same line"] = (trace, "order", {})

    trace = legal_prefix()
    trace[4] = ("command", Command(162, "RD", bank=5, line=2, beat=2, tag=7))
    cases["bursts out of order"] = (trace, "order", {})

    trace = legal_prefix()
    write = Request(tag=9, write=True, bank=5, row=3, line=3, wbuf=40, valid_cycle=150)
    trace.append(("request", write))
    for beat in range(BURSTS):
        trace.append(("command", Command(180 + 2 * beat, "WR", bank=5, line=3, beat=beat, tag=9, wbuf=41)))
    cases["WR sideband names another slot"] = (trace, "data", {})

    trace = legal_prefix()
    trace.append(("command", Command(167, "WR", bank=9, line=0, beat=0, tag=99)))
    cases["column command for an unknown request"] = (trace, "data", {})

    trace = [("command", Command(STARTUP_CYCLES, PREAB))]
    for index, bank in enumerate((0, 4, 8, 12, 1)):
        trace.append(("command", Command(150 + 5 * index, ACT, bank=bank, row=0)))
    cases["five ACT in tFAW"] = (trace, "timing", {"t_faw": 30})

    trace = legal_prefix()
    trace.insert(3, ("command", Command(160, ACT, bank=5, row=3)))
    cases["row and column command to one bank"] = (trace, "slot", {})

    trace = [("command", Command(STARTUP_CYCLES, PREAB)),
             ("command", Command(3 * DEFAULTS["t_refi"], ACT, bank=0, row=0))]
    cases["refresh never issued"] = (trace, "refresh", {})

    failures = 0
    for name, (trace, expected, changes) in cases.items():
        violations = RuleChecker(dict(DEFAULTS, **changes)).check(trace)
        rules = sorted({rule for _, rule, _ in violations})
        if expected is None:
            ok = not violations
        else:
            ok = expected in rules
        failures += not ok
        found = "; ".join(f"{rule}: {text}" for _, rule, text in violations[:2]) or "no violation"
        print(f"{'pass' if ok else 'FAIL'}  {name:48s} {found}")
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    stream = commands.add_parser("stream", help="streaming workload over four channels")
    stream.add_argument("--cycles", type=int, default=12000)
    stream.add_argument("--write-share", type=float, default=0.125)
    stream.add_argument("--seed", type=int, default=1)
    stream.add_argument("--no-refresh", action="store_true")
    commands.add_parser("selftest", help="illegal traces that the checker must catch")
    arguments = parser.parse_args()
    if arguments.command == "stream":
        return run_stream(arguments)
    return selftest()


if __name__ == "__main__":
    sys.exit(main())

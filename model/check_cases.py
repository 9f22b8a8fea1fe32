#!/usr/bin/env python3
"""Directed testbench vectors from the reference model, and the check of the committed copies."""

import argparse
import collections
import os
import re
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pcr_model as pm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

OP_CASE = 1
OP_RATE = 2
OP_DESC = 3
OP_EGRESS = 4
OP_COUNT = 5
OP_END = 6

FLAG_CLAMP_CERTAIN = 1 << 0
FLAG_CLAMP_POSSIBLE = 1 << 1
FLAG_COARSE_CERTAIN = 1 << 2
FLAG_COARSE_POSSIBLE = 1 << 3
FLAG_ON_TIME = 1 << 4
FLAG_LATENCY = 1 << 5

RATE_ONE_NS = 0x010000
RATE_MAX = 0xFFFFFF
TI_4NS = 4 << 24
TI_16NS = 16 << 24
TI_64NS = 64 << 24
TI_128NS = 128 << 24


class Case:
    def __init__(self, name, case_id, time_incr, start, slack=40):
        self.name = name
        self.case_id = case_id
        self.time_incr = time_incr
        self.start = start
        self.slack = slack
        self.records = []
        self.flows = collections.defaultdict(pm.FlowBounds)
        self.sequence = 0
        self.count = collections.defaultdict(lambda: [0, 0, 0, 0, 0])
        self.last_cycle = start
        self.drain_time = 0
        self.records.append([OP_CASE, start, time_incr, slack, 0, case_id, 0, 0])

    def now(self, cycle):
        return pm.now_q8(cycle, self.time_incr)

    def rate(self, flow, rate):
        self.records.append([OP_RATE, 0, flow, rate, 0, 0, 0, 0])
        self.flows[flow].rate_low = rate
        self.flows[flow].rate_high = rate

    def desc(self, cycle, flow, length, flags=0, deadline=0, due=0, advance=0):
        assert cycle >= self.last_cycle, (self.name, cycle)
        self.last_cycle = cycle
        state = self.flows[flow]
        bounds = pm.DepartureBounds(state, self.now(cycle), self.now(cycle + self.slack), length)
        if bounds.clamp_certain:
            flags |= FLAG_CLAMP_CERTAIN
        if bounds.clamp_possible:
            flags |= FLAG_CLAMP_POSSIBLE
        if bounds.coarse_certain:
            flags |= FLAG_COARSE_CERTAIN
        if bounds.coarse_possible:
            flags |= FLAG_COARSE_POSSIBLE
        handle = (self.case_id << 20) | self.sequence
        self.sequence += 1
        word = pm.descriptor(flow, length, handle)
        self.records.append([OP_DESC | (flags << 8), cycle, word, bounds.low, bounds.high,
                             deadline, due, advance])
        count = self.count[flow >> 10]
        count[0] += 1
        count[1] += bool(bounds.coarse_certain)
        count[2] += bool(bounds.coarse_possible)
        count[3] += bool(bounds.clamp_certain)
        count[4] += bool(bounds.clamp_possible)
        self.drain_time = max(self.drain_time, bounds.high >> 8)
        return bounds

    def egress(self, cycle, ready):
        self.records.append([OP_EGRESS, cycle, ready, 0, 0, 0, 0, 0])

    def finish(self, margin_cycles):
        for slice_index in range(4):
            insert, coarse_low, coarse_high, clamp_low, clamp_high = self.count[slice_index]
            self.records.append([OP_COUNT, 0, slice_index, insert, coarse_low, coarse_high,
                                 clamp_low, clamp_high])
        drain_by = pm.first_edge_at(self.drain_time, self.time_incr) + margin_cycles
        drain_by = max(drain_by, self.last_cycle + margin_cycles)
        self.records.append([OP_END, drain_by, 0, 0, 0, 0, 0, 0])
        return self


def length_for(target_q8, now_q8):
    """Length in bytes at 1 ns per byte that puts now + length at or just past target."""
    gap = target_q8 - now_q8
    length = max(1, -(-gap // pm.Q8_ONE) + 1)
    assert length <= 0xFFFF
    return length


# latency run

LATENCY_SHORT = list(range(0, 25)) + [28, 32, 40, 48, 64, 96, 128]
LATENCY_LONG = [18000, 16000, 4000, 2048, 1024, 512, 256]


def latency_case():
    case = Case("latency", 1, pm.TIME_INCR_RESET, 1200)
    pool = {s: [(s << 10) | (index + 1) for index in range(3)] for s in range(4)}
    for s in range(4):
        for flow in pool[s]:
            case.rate(flow, RATE_ONE_NS)
    used_slots = set()
    trials = []

    def schedule(advance, earliest):
        slot = pm.slot_start(case.now(earliest + advance) + (pm.SLOT_NS << 8) - 1)
        while True:
            due = pm.first_edge_at(slot >> 8, case.time_incr)
            accept = due - advance
            if slot not in used_slots and accept >= earliest:
                used_slots.add(slot)
                return slot, due, accept
            slot += pm.SLOT_NS << 8

    earliest = case.start
    for advance in LATENCY_LONG:
        slot, due, accept = schedule(advance, earliest)
        trials.append((accept, advance, slot, due))
        earliest = accept + 4
    for advance in LATENCY_SHORT:
        slot, due, accept = schedule(advance, earliest)
        trials.append((accept, advance, slot, due))
        earliest = due + 16
    trials.sort()

    for number, (accept, advance, slot, due) in enumerate(trials):
        slice_index = number % 4
        now_low = case.now(accept)
        flow = None
        for candidate in pool[slice_index]:
            if not pm.later(case.flows[candidate].last_high, now_low):
                flow = candidate
                break
        assert flow is not None
        length = length_for(slot, now_low)
        bounds = case.desc(accept, flow, length, FLAG_ON_TIME | FLAG_LATENCY, due=due, advance=advance)
        assert pm.slot_start(bounds.low) == slot and pm.slot_start(bounds.high) == slot
    return case.finish(400)


# second review's cases

def half2_after_reset_case():
    case = Case("half2_after_reset", 2, TI_4NS, 700)
    flows = [(s << 10) | 7 for s in range(4)]
    for flow in flows:
        case.rate(flow, RATE_ONE_NS)
    targets = [pm.half_start(2) + (200 << 8), 20000 << 8, pm.half_start(3) - (300 << 8),
               pm.half_start(2) - (400 << 8)]
    cycle = case.start
    for flow, target in zip(flows, targets):
        bounds = case.desc(cycle, flow, length_for(target, case.now(cycle)), FLAG_ON_TIME)
        assert pm.half_of(bounds.low) == pm.half_of(bounds.high) == pm.half_of(target)
        cycle += 1
    for index in range(8):
        case.desc(cycle, ((index % 4) << 10) | 40 + index, 64 + 8 * index, FLAG_ON_TIME)
        cycle += 1
    return case.finish(200)


def clamp_order_case():
    case = Case("clamp_order", 3, TI_128NS, 800)
    slow = (1 << 10) | 11
    moderate = (2 << 10) | 12
    unpaced = (1 << 10) | 13
    case.rate(slow, RATE_MAX)
    case.rate(moderate, RATE_MAX)
    cycle = case.start
    for _ in range(3):
        bounds = case.desc(cycle, slow, 0xFFFF, FLAG_ON_TIME)
        assert bounds.clamp_certain
        cycle += 1
    # three quarters of the horizon at the slowest rate, so that the flow clamps on its second descriptor
    moderate_length = 3 * pm.HORIZON_HALVES * pm.HALF_NS // (4 * 256)
    for index in range(3):
        bounds = case.desc(cycle + 20 * index, moderate, moderate_length, FLAG_ON_TIME)
        assert bounds.clamp_certain == (index > 0)
    cycle += 60
    for index in range(6):
        case.desc(cycle + 3 * index, unpaced, 200, FLAG_ON_TIME)
    cycle += 40
    bounds = case.desc(cycle, slow, 64, FLAG_ON_TIME)
    assert bounds.clamp_possible
    return case.finish(200)


def stall_spacing_case():
    case = Case("stall_spacing", 4, TI_16NS, 700)
    paced = (3 << 10) | 21
    case.rate(paced, 0x8000)
    cycle = case.start
    for index in range(20):
        case.desc(cycle + 2 * index, paced, 1000, FLAG_ON_TIME)
    stall_from = cycle + 50
    stall_to = stall_from + 2050
    case.egress(stall_from, 0)
    for index in range(48):
        flow = ((3 if index % 2 else 0) << 10) | (100 + index % 16)
        case.desc(stall_from + 10 + 4 * index, flow, 256)
    case.egress(stall_to, 1)
    for index in range(20):
        case.desc(stall_to + 100 + 2 * index, paced, 1000)
    return case.finish(400)


def back_to_back_case():
    case = Case("back_to_back", 5, pm.TIME_INCR_RESET, 500)
    for index in range(1, 16, 2):
        case.rate(((index % 4) << 10) | (400 + index), 0x1000)
    cycle = case.start
    for index in range(256):
        flow = ((index % 4) << 10) | (200 + (index >> 2) % 16)
        case.desc(cycle + index, flow, 64 + (index % 24) * 60, deadline=cycle + index + 16)
    burst = cycle + 400
    for index in range(64):
        flow = (2 << 10) | (300 + index % 8)
        case.desc(burst + index, flow, 512, deadline=burst + 2 * index + 24)
    pairs = burst + 300
    for index in range(16):
        flow = ((index % 4) << 10) | (400 + index)
        case.desc(pairs + 8 * index, flow, 200)
        case.desc(pairs + 8 * index + 1, flow, 300)
    return case.finish(300)


def mixed_after_reset_case():
    """One descriptor a cycle over 16 flows of all four slices, from shortly after reset."""
    case = Case("mixed_after_reset", 8, pm.TIME_INCR_RESET, 400)
    for s in range(4):
        case.rate((s << 10) | 16, 2000)
    state = 5
    for index in range(400):
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        flow = (((state >> 8) & 3) << 10) | (16 + ((state >> 12) & 3))
        length = 64 + (state >> 16) % 1437
        case.desc(case.start + index, flow, length)
    return case.finish(3000)


# coarse wheel cases with a fast time base

def chain_to(case, cycle, flow, target, rate):
    """Descriptors of one paced flow, each as long as allowed, until its last reaches target."""
    while True:
        state = case.flows[flow]
        base = max(state.last_low, case.now(cycle))
        gap = target - base
        if gap <= 0:
            return cycle
        length = min(0xFFFF, -(-(gap << 8) // rate))
        case.desc(cycle, flow, length, FLAG_ON_TIME)
        cycle += 2


def overload_case():
    """A backlog in the last slots of a half while the half two ahead holds entries."""
    case = Case("slot_overload", 6, TI_16NS, 800)
    cluster = 40
    step = 0x1000
    cluster_step = pm.product(64, step)
    chain_flow = 31
    far_flow = 32
    case.rate(chain_flow, step)
    case.rate(far_flow, step)
    for index in range(8):
        case.rate((1 << 10) | (40 + index), RATE_ONE_NS)
    start_now = case.now(case.start)
    boundary_half = pm.half_of(start_now) + 4
    boundary = pm.half_start(boundary_half)
    spread = case.slack * case.time_incr >> 16
    head_target = boundary - cluster * cluster_step - spread - (300 << 8)
    cycle = chain_to(case, case.start, chain_flow, head_target, step)
    for _ in range(cluster):
        bounds = case.desc(cycle, chain_flow, 64, FLAG_ON_TIME)
        cycle += 2
    assert pm.later(boundary, bounds.high) and pm.half_of(bounds.low) == boundary_half - 1
    far_target = boundary + (pm.HALF_NS + 600 << 8)
    cycle = chain_to(case, cycle, far_flow, far_target, step)
    for _ in range(12):
        bounds = case.desc(cycle, far_flow, 1500, FLAG_ON_TIME)
        cycle += 2
    assert pm.half_of(bounds.high) == boundary_half + 1
    for index in range(8):
        target = boundary + ((pm.HALF_NS + 100 + 900 * index) << 8)
        flow = (1 << 10) | (40 + index)
        case.desc(cycle, flow, length_for(target, case.now(cycle)), FLAG_ON_TIME)
        cycle += 1
    return case.finish(400)


def release_stall_case():
    """Egress held not ready across a half boundary, with departures near the horizon."""
    case = Case("release_stall", 7, TI_64NS, 800)
    far = [(s << 10) | 51 for s in range(4)]
    for flow in far:
        case.rate(flow, RATE_MAX)
    cycle = case.start
    for index in range(32):
        case.desc(cycle + index, ((index % 4) << 10) | (60 + index // 4), 128, FLAG_ON_TIME)
    stall_from = cycle + 40
    case.egress(stall_from, 0)
    for index in range(24):
        case.desc(stall_from + 4 + 2 * index, (0 << 10) | (70 + index % 8), 256)
    late = stall_from + 200
    for number, flow in enumerate(far):
        case.desc(late + 40 * number, flow, 2000)
        case.desc(late + 40 * number + 1, flow, 1000)
    stall_to = stall_from + 420
    case.egress(stall_to, 1)
    for number, flow in enumerate(far):
        case.desc(stall_to + 60 + number, flow, 500)
    return case.finish(400)


CASE_FILES = {
    "latency.hex": [latency_case],
    "review.hex": [half2_after_reset_case, clamp_order_case, stall_spacing_case, back_to_back_case,
                   mixed_after_reset_case],
    "coarse.hex": [overload_case, release_stall_case],
}


def render(builders):
    lines = ["// generated by model/check_cases.py from model/pcr_model.py; do not edit",
             "// one record a line: op|flags<<8, cycle, word, departure low, departure high, a, b, c"]
    for builder in builders:
        case = builder()
        lines.append("// case %d %s: TIME_INCR 0x%08x, start cycle %d, slack %d cycles"
                     % (case.case_id, case.name, case.time_incr, case.start, case.slack))
        for record in case.records:
            lines.append(" ".join("%016x" % (field & ((1 << 64) - 1)) for field in record))
    lines.append(" ".join("%016x" % 0 for _ in range(8)))
    return "\n".join(lines) + "\n"


def compare(directory):
    failures = []
    for name, builders in CASE_FILES.items():
        path = os.path.join(directory, name)
        expected = render(builders)
        try:
            with open(path) as handle:
                found = handle.read()
        except OSError as error:
            failures.append("%s: %s" % (name, error))
            continue
        if found != expected:
            failures.append("%s differs from the generator's output" % name)
    return failures


# the ID register's value as the RTL and the top benches state it, each read from its source
ID_SOURCES = (("rtl/top/pcr_axi_regs.sv", r"ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)"),
              ("tb/pcr_tb.sv", r"ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)"),
              ("tests/unit/top/tb_axi_regs.sv", r'check\("ID", data, 32\'h([0-9A-Fa-f_]+)\)'))


def source_id(path, pattern):
    """The ID value that one source states, or None where it states none."""
    with open(os.path.join(ROOT, path)) as handle:
        match = re.search(pattern, handle.read())
    return int(match.group(1).replace("_", ""), 16) if match else None


def unit_checks():
    failures = []

    def expect(label, got, want):
        if got != want:
            failures.append("%s: got %r, want %r" % (label, got, want))

    expect("now after edge 2", pm.now_q24(2, pm.TIME_INCR_RESET), 0)
    expect("ID value", pm.ID_VALUE, 0x5043_5203)
    for path, pattern in ID_SOURCES:
        expect("ID value in %s" % path, source_id(path, pattern), pm.ID_VALUE)
    expect("now after edge 3", pm.now_q24(3, pm.TIME_INCR_RESET), pm.TIME_INCR_RESET)
    expect("truncated product", pm.product(1500, 0x000155), (1500 * 0x155) >> 8)
    expect("first edge at 64 ns", pm.now_q24(pm.first_edge_at(64, pm.TIME_INCR_RESET) - 1,
                                             pm.TIME_INCR_RESET) < (64 << 24), True)
    now = 1000 << 8
    dep, clamped, _, _ = pm.departure(now, 0, 100, RATE_ONE_NS, 2)
    expect("unpaced flow from now", (dep, clamped), (1100 << 8, False))
    dep, _, _, _ = pm.departure(now, 5000 << 8, 100, RATE_ONE_NS, 2)
    expect("last ahead of now", dep, 5100 << 8)
    dep, clamped, _, _ = pm.departure(now, 0, 0xFFFF, RATE_MAX, 2)
    expect("clamp to L - 1 ns", (dep, clamped), ((((2 + pm.HORIZON_HALVES) * pm.HALF_NS) - 1) << 8, True))
    limit = pm.clamp_limit(2)
    dep, _, _, stale = pm.departure(now, limit, 10, RATE_ONE_NS, 2)
    expect("last at L is stale", (stale, dep), (True, 1010 << 8))
    idle_last = 10 << 8
    wrapped_now = (10 + (1 << 31) + 1000) << 8
    horizon = pm.half_of(wrapped_now) + 2
    dep, _, _, stale = pm.departure(wrapped_now, idle_last, 10, RATE_ONE_NS, horizon)
    expect("idle flow past the wrap", (stale, dep), (True, (wrapped_now + (10 << 8)) & pm.MASK40))
    expect("placement behind cursor", pm.placement(500 << 8, 2, 900 << 8), ("fine", 14))
    expect("placement at horizon", pm.placement(pm.half_start(2), 2, 0), ("coarse", 2))
    expect("cursor limit", pm.placement(pm.half_start(2) - (1 << 8), 2, pm.half_start(2) + (5 << 8)),
           ("fine", 255))
    expect("rate response, AXI edges after frame starts", pm.rate_response_cycle(295, 271, 1) - 295, 14)
    expect("rate response, AXI edges on frame starts", pm.rate_response_cycle(338, 271, 0) - 338, 16)
    expect("rate response in frame 0, which the scrub shares", pm.rate_response_cycle(1285, 271, 1) - 1285, 14)
    expect("rate response in frame 507 of a period with banks to spare", pm.rate_response_cycle(2299, 271, 1) - 2299, 14)
    expect("rate response in frame 507 of a full period that the scrub holds",
           pm.rate_response_cycle(2299, 271, 1, {1}) - 2299, 14)
    expect("rate response in frame 507 of the 63rd full period in a row",
           pm.rate_response_cycle(65787, 271, 1, set(range(1, 64))) - 65787, 14)
    expect("rate response over the scrub's frame 507 of the 64th full period in a row",
           pm.rate_response_cycle(65787, 271, 1, set(range(64))) - 65787, 16)
    expect("rate response at the longest", pm.rate_response_cycle(65786, 271, 0, set(range(64))) - 65786, 18)
    expect("rate response in frame 507 of the 65th full period in a row",
           pm.rate_response_cycle(66811, 271, 1, set(range(128))) - 66811, 14)
    expect("rate response over the scrub's frame 507 of the 128th full period in a row",
           pm.rate_response_cycle(131323, 271, 1, set(range(128))) - 131323, 16)
    expect("rate response over the scrub's frame 507 after a period that is not full",
           pm.rate_response_cycle(131323, 271, 1, set(range(128)) - {63}) - 131323, 16)
    expect("rate response in frame 507 of the 64th full period after one that is not full",
           pm.rate_response_cycle(131323, 271, 1, set(range(128)) - {64}) - 131323, 14)
    expect("visit bound with the banks to spare", pm.visit_bound(False), 263158)
    expect("visit bound under a load of one bank", pm.visit_bound(True), 16778230)
    expect("visit bound at the slowest clock of 16 ns within 2^29 ns", pm.visit_bound(True) * 16 < (1 << 29), True)
    expect("migration of 40 entries", pm.migration_cycles(40), 164)
    expect("record that fits a 512-cycle half", pm.migration_entries(0, 512), 127)
    m_start = pm.half_start(10)
    last_m2_slot = pm.half_start(9) - (pm.SLOT_NS << 8)
    expect("start beside a fine insertion into half M - 1",
           pm.start_held(pm.half_start(9) + (100 << 8), 10, pm.half_start(9), False), False)
    expect("start held by a descriptor for the last slot of half M - 2 while the cursor is still there",
           pm.start_held(last_m2_slot + (10 << 8), 10, last_m2_slot, False), True)
    expect("start beside a late descriptor once the cursor has left half M - 2",
           pm.start_held(last_m2_slot, 10, pm.half_start(9), False), False)
    expect("start beside an append to a non-empty record M", pm.start_held(m_start + (5 << 8), 10, 0, False), False)
    expect("start held by the first entry of record M", pm.start_held(m_start + (5 << 8), 10, 0, True), True)
    expect("start beside an empty record M + 1", pm.start_held(pm.half_start(11), 10, 0, True), False)
    return failures


def self_test():
    failures = unit_checks()
    with tempfile.TemporaryDirectory() as scratch:
        for name, builders in CASE_FILES.items():
            text = render(builders)
            if name == "review.hex":
                lines = text.splitlines(True)
                index = next(i for i, line in enumerate(lines) if line.startswith("0000000000001003"))
                fields = lines[index].split()
                fields[3] = "%016x" % (int(fields[3], 16) - 1)
                lines[index] = " ".join(fields) + "\n"
                text = "".join(lines)
            with open(os.path.join(scratch, name), "w") as handle:
                handle.write(text)
        caught = compare(scratch)
    if caught != ["review.hex differs from the generator's output"]:
        failures.append("a corrupted review.hex was not caught: %r" % caught)
    else:
        print("bad input rejected as expected: %s" % caught[0])
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", action="store_true", help="rewrite tests/cases")
    parser.add_argument("--self-test", action="store_true",
                        help="unit checks, and one corrupted vector file that must be caught")
    parser.add_argument("--directory", default=CASE_DIR)
    args = parser.parse_args()
    if args.self_test:
        failures = self_test()
    elif args.write:
        os.makedirs(args.directory, exist_ok=True)
        for name, builders in CASE_FILES.items():
            with open(os.path.join(args.directory, name), "w") as handle:
                handle.write(render(builders))
        failures = compare(args.directory)
    else:
        failures = unit_checks() + compare(args.directory)
    for failure in failures:
        print("FAIL " + failure)
    print("CASES FAIL" if failures else "CASES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

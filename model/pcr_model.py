"""Reference model of the pacing rules, in the fixed-point formats of the specification."""

TIME_INCR_RESET = 18641351
Q8_ONE = 1 << 8
MASK40 = (1 << 40) - 1
MASK56 = (1 << 56) - 1
SLOT_NS = 64
HALF_NS = 8192
COARSE_SLOTS = 32
HORIZON_HALVES = 2 * COARSE_SLOTS
RESET_HALF = 2

# ID register (interface, section Registers): "PCR" in [31:8] and the revision of the base layers and metal in [7:0],
# 0x01 up to release 2.0, 0x02 in release 2.1 and 0x03 from release 3.0
ID_PREFIX = 0x504352
ID_REVISION = 0x03
ID_VALUE = (ID_PREFIX << 8) | ID_REVISION


def now_q24(edge, time_incr):
    """Time base after rising edge number edge of an unreset core clock."""
    if edge < 2:
        return 0
    return ((edge - 2) * time_incr) & MASK56


def q24_to_q8(value):
    return (value >> 16) & MASK40


def now_q8(edge, time_incr):
    return q24_to_q8(now_q24(edge, time_incr))


def first_edge_at(time_ns, time_incr):
    """First edge after which the time base holds now >= time_ns."""
    target = time_ns << 24
    if target <= 0:
        return 2
    return 2 + -(-target // time_incr)


def signed40(value):
    value &= MASK40
    if value >> 39:
        return value - (1 << 40)
    return value


def later(a, b):
    """True when time a lies after time b (Q32.8, modulo 2^32 ns)."""
    return signed40(a - b) > 0


def not_before(a, b):
    return signed40(a - b) >= 0


def half_of(time_q8):
    return (time_q8 >> 21) & 0x7FFFF


def half_start(half):
    return ((half * HALF_NS) & 0xFFFFFFFF) << 8


def slot_start(time_q8):
    return time_q8 & ~((SLOT_NS << 8) - 1) & MASK40


def fine_slot(time_q8):
    return (time_q8 >> 14) & 0xFF


def product(length, rate):
    """length x per-byte time, truncated to Q24.8."""
    return ((length & 0xFFFF) * (rate & 0xFFFFFF)) >> 8


def clamp_limit(horizon_half):
    """L, the start of half M + HORIZON_HALVES, where M is the next half to migrate."""
    return half_start(horizon_half + HORIZON_HALVES)


def departure(now, last, length, rate, horizon_half):
    """One descriptor through the flow-state pipeline.

    Returns (departure, clamped, unclamped, stale); the departure is also the
    flow's new last.
    """
    limit = clamp_limit(horizon_half)
    stale = not_before(last, limit)
    if stale:
        last = now
    base = last if later(last, now) else now
    unclamped = (base + product(length, rate)) & MASK40
    clamped = not_before(unclamped, limit)
    if clamped:
        result = (limit - Q8_ONE) & MASK40
    else:
        result = unclamped
    return result, clamped, unclamped, stale


def placement(dep, horizon_half, now):
    """Where pcr_wheel_place puts a departure: ('fine', slot) or ('coarse', half)."""
    if later(half_start(horizon_half), dep):
        cursor_limit = half_start(horizon_half) - (SLOT_NS << 8)
        cursor = slot_start(now)
        if later(cursor, cursor_limit):
            cursor = cursor_limit
        if later(cursor, dep):
            return ("fine", fine_slot(cursor))
        return ("fine", fine_slot(dep))
    return ("coarse", half_of(dep))


def start_held(dep, horizon_half, cursor, record_empty):
    """True when the descriptor in stage 1 of the insertion keeps half M from starting in this cycle A.

    cursor is the release position as a time (the start of its slot). A descriptor bound for a fine slot of
    half M - 2 keeps the start back until that slot has been released, and the first entry of an empty record M
    keeps it back for one frame. Every other insertion goes on beside the start.
    """
    if later(half_start(horizon_half), dep):
        target = cursor if later(cursor, dep) else dep
        return half_of(target) == (horizon_half - 2) & 0x7FFFF
    return record_empty and half_of(dep) == horizon_half


def horizon_bounds(now_low, now_high):
    """Bounds on M at the moment a descriptor is issued.

    M never passes half(now) + 2, because a half starts migrating only when now
    has reached the half before it.  A descriptor is never issued while
    now >= start of half M, so M > half(now) at issue.
    """
    return half_of(now_low) + 1, half_of(now_high) + 2


class FlowBounds:
    """Lower and upper bound on one flow's last departure and per-byte time."""

    def __init__(self):
        self.last_low = 0
        self.last_high = 0
        self.rate_low = 0
        self.rate_high = 0


class DepartureBounds:
    """Departure interval of one descriptor whose processing now is only bounded.

    The departure is monotonic in now, last, the per-byte time and M, so the
    bounds follow from the two corner cases.  A stale last needs 2^31 ns of
    simulated time and is left to the unit checks.
    """

    def __init__(self, flow, now_low, now_high, length):
        m_low, m_high = horizon_bounds(now_low, now_high)
        self.low, clamp_low, raw_low, _ = departure(
            now_low, flow.last_low, length, flow.rate_low, m_low)
        self.high, clamp_high, raw_high, _ = departure(
            now_high, flow.last_high, length, flow.rate_high, m_high)
        self.clamp_certain = not_before(raw_low, clamp_limit(m_high))
        self.clamp_possible = clamp_low or clamp_high or not_before(raw_high, clamp_limit(m_low))
        self.coarse_certain = not_before(self.low, half_start(m_high))
        self.coarse_possible = not_before(self.high, half_start(m_low))
        flow.last_low = self.low
        flow.last_high = self.high


def descriptor(flow, length, handle):
    return ((flow & 0xFFF) << 52) | ((length & 0xFFFF) << 36) | (handle & 0xFFFFFFFFF)


def descriptor_fields(word):
    return (word >> 52) & 0xFFF, (word >> 36) & 0xFFFF, word & 0xFFFFFFFFF


# frame schedule of the slice front end, in core cycles numbered by the edge that starts them
FRAME_ORIGIN_BEFORE_READY = 3
SCRUB_PERIOD = 1024
SCRUB_LAST_FRAME = 507
SCRUB_WORDS = 256
SCRUB_HOLD_PERIODS = 64
RATE_ISSUE_CYCLES = 7
RATE_CREDIT_CYCLES = 5


def full_run(period, full_periods):
    """Number of full periods in a row that ends with period (0 when period is not full)."""
    length = 0
    while period - length in full_periods:
        length += 1
    return length


def scrub_frame(offset, full_periods):
    """Whether the frame that starts offset cycles after the frame origin belongs to the scrub.

    A period is full when frames 0 to 506 all carried a descriptor or rate write of one flow-state bank. The scrub
    holds its visit in a full period, and takes frame 507 only of the 64th, 128th or later multiple of 64 of the
    full periods in a row.
    """
    if offset % SCRUB_PERIOD // 2 != SCRUB_LAST_FRAME:
        return False
    run = full_run(offset // SCRUB_PERIOD, full_periods)
    return run > 0 and run % SCRUB_HOLD_PERIODS == 0


def visit_bound(held):
    """Longest time in cycles between two visits of one word: from frame 0 of the last period at an address in one
    round to frame 507 of the last period at it in the next, with every address held for 63 periods when held is
    true, and with none held otherwise."""
    periods = SCRUB_WORDS * (SCRUB_HOLD_PERIODS if held else 1)
    return periods * SCRUB_PERIOD + 2 * SCRUB_LAST_FRAME


def rate_commit_cycle(taken, ready, full_periods=()):
    """Cycle in which a slice starts a RATE_FLOW write whose address and data were both taken at
    the edge that starts cycle taken; ready is the first cycle with ingress_ready high after reset.
    full_periods lists the scrub periods, counted from the frame origin, whose frames 0 to 506 all
    carried one bank (see scrub_frame)."""
    origin = ready - FRAME_ORIGIN_BEFORE_READY
    cycle = max(taken + RATE_ISSUE_CYCLES, origin)
    while (cycle - origin) % 2 or scrub_frame(cycle - origin, full_periods):
        cycle += 1
    return cycle


def rate_response_cycle(taken, ready, axi_parity, full_periods=()):
    """Edge at which axi_bvalid rises: the second edge of clk_axi_out from commit + 5.
    The AXI edges are the core edges whose number has parity axi_parity."""
    cycle = rate_commit_cycle(taken, ready, full_periods) + RATE_CREDIT_CYCLES
    if cycle % 2 != axi_parity:
        cycle += 1
    return cycle + 2


# migration walker: one entry in at most two frames whatever the release does
MIGRATION_CYCLES_PER_ENTRY = 4
MIGRATION_FINISH_CYCLES = 4


def migration_cycles(entries):
    """Longest time from the start of a migration to its finish, in core cycles."""
    return MIGRATION_CYCLES_PER_ENTRY * entries + MIGRATION_FINISH_CYCLES


def migration_entries(start, late_cycle):
    """Largest record that is certain to migrate between cycle start and cycle late_cycle."""
    return max(0, (late_cycle - start - MIGRATION_FINISH_CYCLES) // MIGRATION_CYCLES_PER_ENTRY)

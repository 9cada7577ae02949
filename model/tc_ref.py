#!/usr/bin/env python3
"""Reference model of the Jadeite-TC texel cache.

The functional part gives, for a sequence of quads and an L2 memory function,
the waves that the return port must deliver, and checks an observed return
stream against them. The throughput part is a cycle-approximate model of the
stated workload.
"""

import argparse
import heapq
import os
import random
import re
import sys
from collections import deque
from dataclasses import dataclass, field


def package_parameters():
    """Integer localparams of rtl/tc_pkg.sv, so the model follows the package."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "tc_pkg.sv")
    values = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", line)
            if match:
                values[match.group(1)] = int(match.group(2))
    return values


PKG = package_parameters()
LANES = PKG["LANES"]
WORD_BITS = PKG["WORD_BITS"]
WORD_MASK = (1 << WORD_BITS) - 1
LINE_MASK = (1 << PKG["LINE_BITS"]) - 1
SLICES = PKG["SLICES"]
SLOTS = PKG["SLOTS"]
WAVE_ENTRIES = PKG["WAVE_ENTRIES"]
QUADS_PER_WAVE = PKG["QUADS_PER_WAVE"]
MSHR_ENTRIES = PKG["MSHR_ENTRIES"]
WAITER_ENTRIES = PKG["WAITER_ENTRIES"]
REPLAY_ENTRIES = PKG["REPLAY_ENTRIES"]
READ_QUEUE_ENTRIES = PKG["READ_QUEUE_ENTRIES"]
LOOKUP_CREDITS = PKG["LOOKUP_CREDITS"]
RETURN_CREDITS = PKG["RETURN_CREDITS"]
MISS_CREDITS = PKG["MISS_CREDITS"]
L2_REQUEST_CREDITS = PKG["L2_REQUEST_CREDITS"]
L2_FILL_CREDITS = PKG["L2_FILL_CREDITS"]
ISSUE_FIFO_DEPTH = 4
L2_ROUND_TRIP = 120


@dataclass
class Quad:
    lane_valid: int
    lines: tuple
    words: tuple
    wave: int
    quad: int
    last: bool
    info: int


@dataclass
class Return:
    data: tuple
    lane_valid: int
    wave: int
    quad: int
    last: bool
    info: int


def default_memory(line):
    """64-byte line as an integer, byte 0 at bits 7:0.

    32-bit word k of line L is ((16 L + k) * 2654435761) mod 2**32, which a
    bench L2 model can compute in a line of SystemVerilog.
    """
    value = 0
    for k in range(16):
        value |= (((16 * line + k) * 2654435761) & 0xFFFFFFFF) << (32 * k)
    return value


def texel(memory, line, word):
    return (memory(line & LINE_MASK) >> (WORD_BITS * word)) & WORD_MASK


# functional model

def split_waves(quads):
    waves = []
    current = []
    for q in quads:
        if not current and q.quad != 0:
            raise ValueError("wave does not start with quad 0: %r" % (q,))
        if current and q.quad != len(current):
            raise ValueError("quad number out of sequence: %r" % (q,))
        if len(current) == QUADS_PER_WAVE:
            raise ValueError("wave longer than %d quads" % QUADS_PER_WAVE)
        current.append(q)
        if q.last:
            waves.append(current)
            current = []
    if current:
        raise ValueError("last wave has no quad with req_last")
    return waves


def returned_waves(quads, memory=default_memory):
    """Waves in arrival order, each a list of Return in req_quad order.

    req_info is taken from quad 0 of each wave. Data of an invalid lane is
    None, because the port leaves it unspecified.
    """
    result = []
    for wave in split_waves(quads):
        info = wave[0].info
        returns = []
        for q in wave:
            data = tuple(
                texel(memory, q.lines[i], q.words[i]) if q.lane_valid >> i & 1 else None
                for i in range(LANES))
            returns.append(Return(data, q.lane_valid, q.wave, q.quad, q.last, info))
        result.append(returns)
    return result


def same_return(expected, observed):
    if (expected.lane_valid, expected.wave, expected.quad, expected.last, expected.info) != \
            (observed.lane_valid, observed.wave, observed.quad, observed.last, observed.info):
        return False
    for i in range(LANES):
        if expected.lane_valid >> i & 1 and expected.data[i] != observed.data[i]:
            return False
    return True


def check_returns(quads, observed, memory=default_memory, completion_order=None):
    """Check a return stream; return a list of faults, empty when it passes.

    Every wave must leave whole and exactly once, its quads in req_quad order
    with no quad of another wave between them. Waves may leave in any order
    unless completion_order (wave indices in arrival order, as the bench saw
    them complete) is given, in which case they must leave in that order.
    """
    expected = returned_waves(quads, memory)
    pending = list(range(len(expected)))
    order = []
    faults = []
    position = 0
    while position < len(observed):
        first = observed[position]
        index = None
        for w in pending:
            if len(expected[w]) <= len(observed) - position and all(
                    same_return(expected[w][k], observed[position + k])
                    for k in range(len(expected[w]))):
                index = w
                break
        if index is None:
            faults.append("return %d (wave tag %d, quad %d) starts no expected wave"
                          % (position, first.wave, first.quad))
            position += 1
            continue
        pending.remove(index)
        order.append(index)
        position += len(expected[index])
    for w in pending:
        faults.append("wave %d (tag %d) never returned" % (w, expected[w][0].wave))
    if completion_order is not None and not faults and order != list(completion_order):
        faults.append("waves left in order %s, completed in order %s"
                      % (order, list(completion_order)))
    return faults


# throughput model

@dataclass(eq=False)
class Lookup:
    quad: "QuadState"
    lanes: tuple
    beats: int
    outcome: str = ""
    entry: int = -1


@dataclass(eq=False)
class QuadState:
    wave: "WaveState"
    lanes_left: int
    complete: bool = False


@dataclass(eq=False)
class WaveState:
    quads: list = field(default_factory=list)
    closed: bool = False
    queued: bool = False


@dataclass(eq=False)
class Slice:
    fifo: deque = field(default_factory=deque)
    queue: deque = field(default_factory=deque)
    replay: deque = field(default_factory=deque)
    retry: bool = False
    retry_next: bool = False
    compare: Lookup = None
    read_queue: deque = field(default_factory=deque)
    ready_waiters: deque = field(default_factory=deque)
    waiter_turn: bool = False
    second: Lookup = None
    mshr: dict = field(default_factory=dict)
    filled: set = field(default_factory=set)
    waiters: int = 0
    unsent: deque = field(default_factory=deque)
    miss_buffer: deque = field(default_factory=deque)
    return_buffer: list = field(default_factory=list)
    lookup_credits: int = LOOKUP_CREDITS
    return_credits: int = RETURN_CREDITS
    miss_credits: int = MISS_CREDITS
    fill_credits: int = 1
    fill: list = None
    next_entry: int = 0


def lane_groups(lines, rng):
    """Quad lanes served by each distinct line, for 1 to 4 distinct lines."""
    shapes = {1: [(4,)], 2: [(2, 2), (3, 1)], 3: [(2, 1, 1)], 4: [(1, 1, 1, 1)]}
    return split_lanes(rng.choice(shapes[lines]), rng)


def split_lanes(shape, rng):
    lanes = list(range(LANES))
    rng.shuffle(lanes)
    groups = []
    for n in shape:
        groups.append(tuple(sorted(lanes[:n])))
        lanes = lanes[n:]
    return groups


def simulate(cycles=40000, warmup=4000, lines_per_quad=None, miss_rate=0.10,
             pending_share=0.5, round_trip=L2_ROUND_TRIP, wave_quads=QUADS_PER_WAVE,
             shape=None, offer_limit=None, mshr_entries=MSHR_ENTRIES, seed=1):
    """Run the stated workload; return quads per kilocycle and slot figures.

    One quad with four valid lanes is offered in every cycle and the filter
    unit never holds ret_ready low. Distinct lines per quad are 1 to 4 with
    probabilities 0.4, 0.3, 0.2 and 0.1 (mean 2.0) unless lines_per_quad
    fixes them, and each line goes to a random slice. shape fixes the lanes
    of every line of a quad, for example (1,) for one line serving one lane,
    and offer_limit stops the offers after that many quads. Line counters
    are not modelled, so a fill finds its victim idle.
    """
    rng = random.Random(seed)
    slices = [Slice() for _ in range(SLICES)]
    events = []
    sequence = 0
    free_slots = SLOTS
    free_waves = WAVE_ENTRIES
    open_wave = None
    offered = None
    completed = deque()
    leaving = deque()
    l2_credits = L2_REQUEST_CREDITS
    l2_fill_credits = L2_FILL_CREDITS
    l2_waiting = deque()
    fill_buffer = []
    arbiter = 0
    accepted = 0
    occupancy_sum = 0
    occupancy_peak = 0
    offers = 0
    first_accept = None
    first_return = None

    def later(t, action, *args):
        nonlocal sequence
        sequence += 1
        heapq.heappush(events, (t, sequence, action, args))

    def new_quad():
        if shape is not None:
            groups = split_lanes(shape, rng)
        else:
            n = lines_per_quad or rng.choices((1, 2, 3, 4), weights=(4, 3, 2, 1))[0]
            groups = lane_groups(n, rng)
        return [(rng.randrange(SLICES), lanes) for lanes in groups]

    def wave_check(w):
        if w.closed and not w.queued and all(q.complete for q in w.quads):
            w.queued = True
            completed.append(w)

    def quad_complete(q):
        q.complete = True
        wave_check(q.wave)

    def add(obj, name, value):
        setattr(obj, name, getattr(obj, name) + value)

    def retry(sl):
        sl.retry_next = True

    def to_l2(s, entry):
        nonlocal l2_fill_credits
        if l2_fill_credits == 0:
            l2_waiting.append((s, entry))
            return
        l2_fill_credits -= 1
        fill_buffer.append((s, entry))

    def l2_fill_credit():
        nonlocal l2_fill_credits
        l2_fill_credits += 1
        if l2_waiting:
            to_l2(*l2_waiting.popleft())

    def l2_request_credit():
        nonlocal l2_credits
        l2_credits += 1

    def valid_set(sl, entry):
        sl.filled.add(entry)

    # the waiters reach the waiter read register as the entry is released, so
    # the first is granted in V+2
    def release(sl, entry):
        sl.ready_waiters.extend(sl.mshr.pop(entry))
        sl.filled.discard(entry)
        retry(sl)

    def compare(sl, lk):
        """Outcome in cycle 4: read, waiter or replay."""
        if lk.outcome == "":
            draw = rng.random()
            if draw >= miss_rate:
                lk.outcome = "hit"
            elif draw < miss_rate * pending_share and len(sl.mshr) > len(sl.filled):
                lk.outcome = "join"
                lk.entry = rng.choice([e for e in sl.mshr if e not in sl.filled])
            else:
                lk.outcome = "miss"
        # a pending line hits once its valid bit is set
        if lk.outcome == "join" and (lk.entry not in sl.mshr or lk.entry in sl.filled):
            lk.outcome = "hit"
        if lk.outcome == "hit":
            return "replay" if len(sl.read_queue) == READ_QUEUE_ENTRIES else "read"
        if sl.waiters == WAITER_ENTRIES:
            return "replay"
        if lk.outcome == "join":
            if len(sl.mshr[lk.entry]) == 15:
                return "replay"
            sl.mshr[lk.entry].append(lk)
            sl.waiters += 1
            return "waiter"
        if len(sl.mshr) == mshr_entries:
            return "replay"
        lk.outcome = "join"
        lk.entry = sl.next_entry
        sl.next_entry += 1
        sl.mshr[lk.entry] = [lk]
        sl.waiters += 1
        sl.unsent.append(lk.entry)
        return "waiter"

    def grant(sl, lk, now):
        """Bank read in the next cycle; a beat's lanes compete from cycle 8."""
        sl.return_credits -= lk.beats
        if lk.beats == 2:
            sl.second = lk
        for b in range(lk.beats):
            later(now + 4 + b, sl.return_buffer.append, [lk.quad, list(lk.lanes[2 * b:2 * b + 2])])

    for now in range(cycles):
        while events and events[0][0] <= now:
            _, _, action, args = heapq.heappop(events)
            action(*args)

        # return port: one slot read a cycle, the slot freed at the port register
        if leaving:
            leaving.popleft()
            free_slots += 1
            if first_return is None:
                first_return = now + 2
            if not leaving:
                free_waves += 1
        if not leaving and completed:
            leaving.extend(completed.popleft().quads)

        # slot-array lanes: one write per lane a cycle, round-robin between
        # slices, every return buffer entry competing, partial grants
        lane_free = [True] * LANES
        for k in range(SLICES):
            sl = slices[(now + k) % SLICES]
            for entry in sl.return_buffer:
                q, lanes = entry
                for lane in list(lanes):
                    if lane_free[lane]:
                        lane_free[lane] = False
                        lanes.remove(lane)
                        q.lanes_left -= 1
                        if q.lanes_left == 0:
                            later(now + 2, quad_complete, q)
                if not lanes:
                    later(now + 2, add, sl, "return_credits", 1)
            sl.return_buffer[:] = [entry for entry in sl.return_buffer if entry[1]]

        # L2 port: round-robin over the miss buffers
        for k in range(SLICES):
            s = (arbiter + k) % SLICES
            if slices[s].miss_buffer and l2_credits > 0:
                entry = slices[s].miss_buffer.popleft()
                l2_credits -= 1
                later(now + 4, l2_request_credit)
                later(now + 3, add, slices[s], "miss_credits", 1)
                later(now + 2 + round_trip, to_l2, s, entry)
                arbiter = (s + 1) % SLICES
                break

        # fill buffer: the oldest fill whose slice holds its fill credit
        for k, (s, entry) in enumerate(fill_buffer):
            if slices[s].fill_credits > 0:
                slices[s].fill_credits -= 1
                del fill_buffer[k]
                later(now + 1, l2_fill_credit)
                later(now + 3, setattr, slices[s], "fill", [entry, now + 3])
                break

        for sl in slices:
            sl.retry = sl.retry or sl.retry_next
            sl.retry_next = False

            # lookup link and miss link
            if sl.fifo and sl.lookup_credits > 0:
                sl.lookup_credits -= 1
                later(now + 2, sl.queue.append, sl.fifo.popleft())
            if sl.unsent and sl.miss_credits > 0:
                sl.miss_credits -= 1
                later(now + 2, sl.miss_buffer.append, sl.unsent.popleft())

            # cycle 4
            lk, sl.compare = sl.compare, None
            result = compare(sl, lk) if lk is not None else None
            if result == "replay":
                sl.replay.append(lk)

            # bank arbiter for the next cycle: second beat, ready fill, then
            # waiter reads and the read queue in turn
            if sl.second is not None:
                sl.second = None
            elif sl.fill is not None and now > sl.fill[1]:
                entry = sl.fill[0]
                sl.fill = None
                later(now + 4, valid_set, sl, entry)
                later(now + 5, release, sl, entry)
                later(now + 6, add, sl, "fill_credits", 1)
            else:
                present = bool(sl.read_queue) or result is not None
                choose_waiter = bool(sl.ready_waiters) and (sl.waiter_turn or not present)
                if choose_waiter:
                    candidate = sl.ready_waiters[0]
                elif sl.read_queue:
                    candidate = sl.read_queue[0]
                elif result == "read":
                    candidate = lk
                else:
                    candidate = None
                granted = candidate is not None and sl.return_credits >= candidate.beats
                if granted:
                    grant(sl, candidate, now)
                    if choose_waiter:
                        sl.ready_waiters.popleft()
                        sl.waiters -= 1
                        retry(sl)
                    elif sl.read_queue:
                        sl.read_queue.popleft()
                        retry(sl)
                    else:
                        result = "granted"
                if granted and choose_waiter:
                    sl.waiter_turn = False
                elif sl.ready_waiters:
                    sl.waiter_turn = True
            if result == "read":
                sl.read_queue.append(lk)

            # issue into cycle 3
            in_compare = 1 if sl.compare is not None else 0
            new_allowed = bool(sl.queue) and len(sl.replay) + in_compare < REPLAY_ENTRIES
            replay_allowed = bool(sl.replay) and len(sl.replay) + in_compare <= REPLAY_ENTRIES
            if replay_allowed and (sl.retry or not new_allowed):
                sl.compare = sl.replay.popleft()
                sl.retry = False
            elif new_allowed:
                sl.compare = sl.queue.popleft()
                later(now + 2, add, sl, "lookup_credits", 1)

        # distributor: takes the offered quad when a slot, a wave entry and
        # room in every target issue FIFO are free
        if offered is None and (offer_limit is None or offers < offer_limit):
            offered = new_quad()
            offers += 1
        need = [0] * SLICES
        for s, _ in offered or []:
            need[s] += 1
        fits = all(len(slices[s].fifo) + need[s] <= ISSUE_FIFO_DEPTH for s in range(SLICES))
        if offered is not None and fits and free_slots > 0 and (open_wave is not None or free_waves > 0):
            if open_wave is None:
                open_wave = WaveState()
                free_waves -= 1
            q = QuadState(open_wave, sum(len(lanes) for _, lanes in offered))
            open_wave.quads.append(q)
            free_slots -= 1
            for s, lanes in offered:
                later(now + 2, slices[s].fifo.append, Lookup(q, lanes, 2 if len(lanes) > 2 else 1))
            if first_accept is None:
                first_accept = now
            if len(open_wave.quads) == wave_quads:
                open_wave.closed = True
                wave_check(open_wave)
                open_wave = None
            offered = None
            if now >= warmup:
                accepted += 1

        if now >= warmup:
            used = SLOTS - free_slots
            occupancy_sum += used
            occupancy_peak = max(occupancy_peak, used)

    measured = cycles - warmup
    return {
        "quads_per_kcycle": 1000.0 * accepted / measured,
        "slots_mean": occupancy_sum / measured,
        "slots_peak": occupancy_peak,
        "first_latency": None if first_return is None else first_return - first_accept,
    }


# self test

def selftest():
    failures = []
    checks = []

    def expect(name, got, want):
        checks.append(name)
        if got != want:
            failures.append("%s: got %r, expected %r" % (name, got, want))

    def memory(line):
        return sum(((line << 8) | b) << (32 * b) for b in range(16))

    expect("texel of word 2", texel(memory, 5, 2), (((5 << 8) | 11) << 96) | (((5 << 8) | 10) << 64) |
           (((5 << 8) | 9) << 32) | ((5 << 8) | 8))
    expect("default memory word 0", default_memory(1) & 0xFFFFFFFF, (16 * 2654435761) & 0xFFFFFFFF)

    quads = [
        Quad(0b1011, (7, 7, 0, 9), (0, 3, 0, 1), 4, 0, False, 0xABCDEF),
        Quad(0b0000, (0, 0, 0, 0), (0, 0, 0, 0), 4, 1, False, 0x111111),
        Quad(0b1000, (0, 0, 0, 7), (0, 0, 0, 2), 4, 2, True, 0x222222),
        Quad(0b0001, (3, 0, 0, 0), (1, 0, 0, 0), 4, 0, True, 0x333333),
    ]
    waves = returned_waves(quads, memory)
    expect("wave count", len(waves), 2)
    expect("quads in wave 0", [r.quad for r in waves[0]], [0, 1, 2])
    expect("info from quad 0", [r.info for r in waves[0]], [0xABCDEF] * 3)
    expect("lane 1 data", waves[0][0].data[1], texel(memory, 7, 3))
    expect("invalid lane", waves[0][0].data[2], None)
    expect("empty quad", waves[0][1].lane_valid, 0)
    expect("last flags", [r.last for r in waves[0]], [False, False, True])

    stream = waves[1] + waves[0]
    expect("out-of-order waves pass", check_returns(quads, stream, memory), [])
    swapped = [waves[0][1], waves[0][0], waves[0][2]] + waves[1]
    expect("swapped quads fail", len(check_returns(quads, swapped, memory)) > 0, True)
    split = [waves[0][0], waves[1][0], waves[0][1], waves[0][2]]
    expect("split wave fails", len(check_returns(quads, split, memory)) > 0, True)
    expect("completion order enforced",
           len(check_returns(quads, stream, memory, completion_order=[0, 1])) > 0, True)

    # idle block, one-quad waves: the hit pipeline table
    for lanes, want in (((1,), 14), ((2,), 14), ((4,), 15)):
        result = simulate(cycles=100, warmup=0, miss_rate=0.0, wave_quads=1,
                          shape=lanes, offer_limit=1)
        expect("hit latency, %d lanes" % lanes[0], result["first_latency"], want)

    # one lane per quad and no misses: one quad is taken every cycle
    result = simulate(cycles=3000, warmup=500, miss_rate=0.0, shape=(1,))
    expect("hit-only one-lane rate", round(result["quads_per_kcycle"]), 1000)

    # one-quad waves that all miss: l2_req_valid 9 cycles after the
    # acceptance, the fill 120 cycles later, F 4 cycles after it, W = F+2,
    # V = F+4, the waiter granted in V+2 and ret_valid 9 cycles after its
    # grant, so 148 cycles. With enough miss entries, 32 wave entries held
    # from acceptance to the slot read (146 cycles) cap the rate at 32 / 146
    # a cycle, and queueing for the fill registers may take a few percent
    # off it
    result = simulate(cycles=300, warmup=0, miss_rate=1.0, wave_quads=1,
                      shape=(1,), offer_limit=1)
    expect("miss latency", result["first_latency"], 148)
    result = simulate(cycles=6000, warmup=2000, miss_rate=1.0, pending_share=0.0,
                      wave_quads=1, shape=(1,), mshr_entries=32)
    bound = 1000 * 32 / 146
    expect("all-miss rate within 5% below the wave-table bound",
           0.95 * bound <= result["quads_per_kcycle"] <= bound, True)

    for f in failures:
        print("FAIL", f)
    print("%d passed, %d failed" % (len(checks) - len(failures), len(failures)))
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1

    print("MSHR_ENTRIES %d, %d cycles after 4000 of warm-up, seed %d"
          % (MSHR_ENTRIES, args.cycles, args.seed))
    print("%-22s %14s %12s %10s" % ("workload", "quads/kcycle", "slots mean", "slots peak"))
    for name, lines in (("stated (2.0 lines)", None), ("four lines per quad", 4)):
        r = simulate(cycles=args.cycles, lines_per_quad=lines, seed=args.seed)
        print("%-22s %14.0f %12.1f %10d" % (name, r["quads_per_kcycle"], r["slots_mean"], r["slots_peak"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# psf_model.py  Reference model and case generator of psf
# ----------------------------------------------------------------------------

import argparse
import itertools
import math
import os
import random
import sys

HOME_ATOMS = 4
CELL_EDGE = 1 << 16
ONE_CELL_SQUARED = 1 << 32
MAGIC = 0x50534643

HEADER_FIELDS = (
    "magic",
    "region",
    "home_range",
    "cutoff_lo",
    "cutoff_hi",
    "beats",
    "records",
    "cycles_min",
    "cycles_max",
    "stalls_min",
    "stalls_max",
    "flags",
    "cycles",
    "stalls",
)

FLAG_CHECK_CYCLES = 1
FLAG_NO_HOLD = 2

# Cell list of a batch, in list order (position 0 is the home cell)
CELL_LIST = (
    (0, 0, 0),
    (-1, -1, 1),
    (1, -1, 1),
    (-1, 1, 1),
    (1, 1, 1),
    (-1, 1, 0),
    (1, 1, 0),
    (1, 0, 1),
    (-1, 0, 1),
    (0, 0, 1),
    (0, 1, 1),
    (0, 1, 0),
    (0, -1, 1),
    (1, 0, 0),
)

REGION_SHAPES = ((1, 1, 3), (1, 3, 1), (3, 1, 1), (1, 2, 2), (2, 1, 2), (2, 2, 1))


# ----------------------------------------------------------------------------
# Region and slots
# ----------------------------------------------------------------------------

class Region:
    def __init__(self, lx, ly, lz):
        if min(lx, ly, lz) < 1 or max(lx, ly, lz) > 3 or lx + ly + lz != 5:
            raise ValueError("bad region shape %d %d %d" % (lx, ly, lz))
        self.lx = lx
        self.ly = ly
        self.lz = lz

    @classmethod
    def from_register(cls, value):
        return cls(value & 3, (value >> 2) & 3, (value >> 4) & 3)

    @property
    def register(self):
        return self.lx | (self.ly << 2) | (self.lz << 4)

    def coords(self, cell):
        x = cell & ((1 << self.lx) - 1)
        y = (cell >> self.lx) & ((1 << self.ly) - 1)
        z = cell >> (self.lx + self.ly)
        return x, y, z

    def index(self, x, y, z):
        inside = 0 <= x < (1 << self.lx) and 0 <= y < (1 << self.ly) and 0 <= z < (1 << self.lz)
        if not inside:
            return None
        return x + (y << self.lx) + (z << (self.lx + self.ly))

    def neighbor(self, cell, offset):
        x, y, z = self.coords(cell)
        return self.index(x + offset[0], y + offset[1], z + offset[2])

    def bank(self, cell):
        x, y, z = self.coords(cell)
        return (x & 1) | ((y & 1) << 1) | ((z & 1) << 2)


def slot_address(cell, atom):
    return (cell << 6) | atom


def beat_word(cell, atom, position, atom_id):
    x, y, z = position
    word = x | (y << 16) | (z << 32) | (atom_id << 48)
    return word | (slot_address(cell, atom) << 64)


def decode_beat(word):
    slot = (word >> 64) & 0x7FF
    x = word & 0xFFFF
    y = (word >> 16) & 0xFFFF
    z = (word >> 32) & 0xFFFF
    return slot, (x, y, z)


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, title, region, first, last, cutoff, flags=0):
        self.name = name
        self.title = title
        self.region = region
        self.first = first
        self.last = last
        self.cutoff = cutoff
        self.flags = flags
        self.beats = []

    @property
    def home_range(self):
        return self.first | (self.last << 8)

    def add_cell(self, rng, cell, count, place=None):
        atoms = list(range(count))
        rng.shuffle(atoms)
        for atom in atoms:
            position = place(rng, atom) if place else tuple(rng.randrange(CELL_EDGE) for _ in range(3))
            self.beats.append(beat_word(cell, atom, position, rng.randrange(1 << 16)))

    def store(self):
        """Memory words and cell counts after every beat has been imported."""
        memory = {}
        counts = [0] * 32
        for word in self.beats:
            slot, position = decode_beat(word)
            memory[slot] = position
            cell = slot >> 6
            counts[cell] = max(counts[cell], (slot & 63) + 1)
        for cell in range(32):
            for atom in range(counts[cell]):
                if slot_address(cell, atom) not in memory:
                    raise ValueError("%s: slot %d.%d below the count was never imported" % (self.name, cell, atom))
        return memory, counts

    def home_cells(self):
        return range(self.first, self.last + 1)


# ----------------------------------------------------------------------------
# Pair selection
# ----------------------------------------------------------------------------

def pair_records(case):
    memory, counts = case.store()
    records = set()
    for home in case.home_cells():
        for h in range(counts[home]):
            hx, hy, hz = memory[slot_address(home, h)]
            for position, offset in enumerate(CELL_LIST):
                cell = case.region.neighbor(home, offset)
                if cell is None:
                    continue
                first_atom = h + 1 if position == 0 else 0
                for n in range(first_atom, counts[cell]):
                    nx, ny, nz = memory[slot_address(cell, n)]
                    dx = nx + CELL_EDGE * offset[0] - hx
                    dy = ny + CELL_EDGE * offset[1] - hy
                    dz = nz + CELL_EDGE * offset[2] - hz
                    r2 = dx * dx + dy * dy + dz * dz
                    if r2 > case.cutoff:
                        continue
                    record = slot_address(home, h)
                    record |= slot_address(cell, n) << 11
                    record |= ((r2 >> 7) & 0x3FFFFFF) << 22
                    if record in records:
                        raise AssertionError("record %012x twice" % record)
                    records.add(record)
    return sorted(records)


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

# The primary reading is the order that the sequencing section fixes. The
# other combinations of the five orderings are run too, and a case reports
# their smallest and largest result to show how far each ordering moves it.
# The home cell is read on one issue in HOME_SPACING while another cell is
# open beside it.
HOME_SPACING = 8

READING_NAMES = (
    "alternate_take",
    "home_first",
    "newer_first",
    "stream1_takes_first",
    "phase_restart",
)
PRIMARY_READING = (True, True, False, False, False)


def all_readings():
    for code in range(1 << len(READING_NAMES)):
        yield tuple(bool((code >> bit) & 1) for bit in range(len(READING_NAMES)))


class OpenCell:
    def __init__(self, position, bank, reads):
        self.position = position
        self.bank = bank
        self.remaining = reads
        self.done = 0


def run_batch(entries, reading, trace=None):
    alternate_take, home_first, newer_first, stream1_takes_first, phase_restart = reading
    untaken = list(entries)
    open_cells = ([], [])
    phase = [0, 0]

    def take(stream):
        if not untaken:
            return
        entry = untaken.pop(0) if stream == 0 else untaken.pop()
        open_cells[stream].append(OpenCell(*entry))
        if phase_restart:
            phase[stream] = 0

    def choose(stream):
        cells = open_cells[stream]
        if not cells:
            return None
        if len(cells) == 1:
            return cells[0]
        home = [cell for cell in cells if cell.position == 0]
        if home:
            other = [cell for cell in cells if cell.position != 0][0]
            home_turn = 0 if home_first else HOME_SPACING - 1
            return home[0] if phase[stream] % HOME_SPACING == home_turn else other
        older, newer = cells
        lead, trail = (newer, older) if newer_first else (older, newer)
        return lead if phase[stream] % 2 == 0 else trail

    for stream in ((0, 1, 0, 1) if alternate_take else (0, 0, 1, 1)):
        take(stream)

    def left(stream):
        return sum(cell.remaining for cell in open_cells[stream])

    # A stream with room takes the next cell only while it has no more reads
    # left than the other stream, judged on the counts at the start of the
    # cycle, so the two streams end a batch close together.
    def wants(stream, before):
        if len(open_cells[stream]) == 2 or not untaken:
            return False
        if not open_cells[stream]:
            return True
        mine, theirs = before[stream], before[1 - stream]
        favoured = stream == (1 if stream1_takes_first else 0)
        return mine <= theirs if favoured else mine < theirs

    # The trace gets, for every cycle, the read of each stream as (list
    # position, reads done before it in that cell), or None.
    cycles = 0
    stalls = 0
    while open_cells[0] or open_cells[1]:
        before = (left(0), left(1))
        picks = [choose(0), choose(1)]
        if picks[0] and picks[1] and picks[0].bank == picks[1].bank:
            picks[1] = None
            stalls += 1
        if trace is not None:
            trace.append(tuple((cell.position, cell.done) if cell else None for cell in picks))
        for stream in (0, 1):
            cell = picks[stream]
            if cell is None:
                continue
            cell.remaining -= 1
            cell.done += 1
            phase[stream] += 1
            if cell.remaining == 0:
                open_cells[stream].remove(cell)
        takers = [stream for stream in (0, 1) if wants(stream, before)]
        for stream in sorted(takers, reverse=stream1_takes_first):
            take(stream)
        cycles += 1
    return cycles, stalls


def batch_entries(case, counts, home, batch):
    entries = []
    for position, offset in enumerate(CELL_LIST):
        cell = case.region.neighbor(home, offset)
        if cell is None:
            continue
        if position == 0:
            reads = counts[home] - (batch * HOME_ATOMS + 1)
        else:
            reads = counts[cell]
        if reads > 0:
            entries.append((position, case.region.bank(cell), reads))
    return entries


def schedule(case, reading):
    """Issue cycles and bank-conflict stalls of a run, without backpressure."""
    _, counts = case.store()
    cycles = 0
    stalls = 0
    empty_batches = 0
    shared_bank = False
    for home in case.home_cells():
        count = counts[home]
        if count == 0:
            continue
        cycles += min(HOME_ATOMS, count)
        for batch in range((count + HOME_ATOMS - 1) // HOME_ATOMS):
            entries = batch_entries(case, counts, home, batch)
            if not entries:
                empty_batches += 1
            banks = [entry[1] for entry in entries]
            shared_bank |= len(set(banks)) < len(banks)
            batch_cycles, batch_stalls = run_batch(entries, reading)
            cycles += batch_cycles
            stalls += batch_stalls
    return cycles, stalls, empty_batches, shared_bank


def schedule_range(case):
    results = {}
    for reading in all_readings():
        results[reading] = schedule(case, reading)
    cycles_min = min(result[0] for result in results.values())
    cycles_max = max(result[0] + result[2] for result in results.values())
    stalls_min = min(result[1] for result in results.values())
    stalls_max = max(result[1] for result in results.values())
    return cycles_min, cycles_max, stalls_min, stalls_max, results


# ----------------------------------------------------------------------------
# Pair FIFOs and merge
# ----------------------------------------------------------------------------

LANES = 2
FILTERS = 2 * HOME_ATOMS
WAIT_LIMIT = 7
STATE_LIMIT = 20000


def pair_r2(case, memory, home, h, position, n):
    hx, hy, hz = memory[slot_address(home, h)]
    offset = CELL_LIST[position]
    cell = case.region.neighbor(home, offset)
    nx, ny, nz = memory[slot_address(cell, n)]
    dx = nx + CELL_EDGE * offset[0] - hx
    dy = ny + CELL_EDGE * offset[1] - hy
    dz = nz + CELL_EDGE * offset[2] - hz
    return dx * dx + dy * dy + dz * dz


def fifo_writes(case):
    """Filters that pass a pair, for every issue cycle of the primary reading.

    Stream s with home register k feeds filter s * HOME_ATOMS + k. Every read
    reaches its filters after the same latency, so the list is also the
    order of FIFO writes while nothing holds. A load sweep adds cycles
    without writes.
    """
    memory, counts = case.store()
    writes = []
    for home in case.home_cells():
        count = counts[home]
        if count == 0:
            continue
        writes.extend([frozenset()] * min(HOME_ATOMS, count))
        for batch in range((count + HOME_ATOMS - 1) // HOME_ATOMS):
            trace = []
            run_batch(batch_entries(case, counts, home, batch), PRIMARY_READING, trace)
            for reads in trace:
                passed = set()
                for stream, read in enumerate(reads):
                    if read is None:
                        continue
                    position, done = read
                    n = done + (batch * HOME_ATOMS + 1 if position == 0 else 0)
                    for k in range(HOME_ATOMS):
                        h = batch * HOME_ATOMS + k
                        if h >= count or (position == 0 and n <= h):
                            continue
                        if pair_r2(case, memory, home, h, position, n) <= case.cutoff:
                            passed.add(stream * HOME_ATOMS + k)
                writes.append(frozenset(passed))
    return writes


# With both lanes always ready each lane queue sends its record in the cycle
# after it took it, so both lanes have room in every cycle. The merge serves
# the full FIFOs first and the others in an order of its own, which is why
# every order is followed here. A run needs no hold when no order leaves
# more full FIFOs than lanes, and no FIFO holds records unserved for the
# WAIT_LIMIT cycles after which the one at the turn would go first. A search
# that grows past STATE_LIMIT states proves nothing.
def hold_free(writes):
    """True when a run with these FIFO writes cannot hold with both lanes ready."""
    empty = ((0,) * FILTERS, (0,) * FILTERS)
    states = {empty}
    cycle = 0
    while cycle < len(writes) or states != {empty}:
        written = writes[cycle] if cycle < len(writes) else frozenset()
        following = set()
        for held, waited in states:
            full = [k for k in range(FILTERS) if held[k] == 2]
            partly = [k for k in range(FILTERS) if held[k] == 1]
            if len(full) > LANES:
                return False
            spare = LANES - len(full)
            choices = itertools.combinations(partly, spare) if len(partly) > spare else [partly]
            for chosen in choices:
                served = set(full) | set(chosen)
                new_held = tuple(held[k] - (k in served) + (k in written) for k in range(FILTERS))
                new_waited = tuple(waited[k] + 1 if held[k] and k not in served else 0 for k in range(FILTERS))
                if max(new_waited) >= WAIT_LIMIT:
                    return False
                following.add((new_held, new_waited))
        if len(following) > STATE_LIMIT:
            return False
        states = following
        cycle += 1
    return True


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

DEFAULT_REGION = Region(2, 2, 1)
WORKLOAD_HOME = 5


def neighbor_cells(region, home):
    cells = []
    for offset in CELL_LIST:
        cells.append(region.neighbor(home, offset))
    return cells


def near_face(rng, axis, high):
    position = [rng.randrange(CELL_EDGE) for _ in range(3)]
    position[axis] = rng.randrange(CELL_EDGE - 2048, CELL_EDGE) if high else rng.randrange(2048)
    return tuple(position)


def case_workload():
    rng = random.Random(101)
    case = Case("workload", "Full home cell, 13 full neighbors", DEFAULT_REGION,
                WORKLOAD_HOME, WORKLOAD_HOME, ONE_CELL_SQUARED, FLAG_CHECK_CYCLES)
    for cell in neighbor_cells(case.region, WORKLOAD_HOME):
        case.add_cell(rng, cell, 64)
    rng.shuffle(case.beats)
    return [case]


def case_uneven():
    rng = random.Random(102)
    case = Case("uneven", "Full home cell, classes 110 and 111 empty", DEFAULT_REGION,
                WORKLOAD_HOME, WORKLOAD_HOME, ONE_CELL_SQUARED // 64, FLAG_CHECK_CYCLES)
    for position, cell in enumerate(neighbor_cells(case.region, WORKLOAD_HOME)):
        if 1 <= position <= 6:
            continue
        case.add_cell(rng, cell, 64)
    return [case]


def case_conflict():
    rng = random.Random(103)
    case = Case("conflict", "Corner cells only, one bank for both streams", DEFAULT_REGION,
                WORKLOAD_HOME, WORKLOAD_HOME, ONE_CELL_SQUARED, FLAG_CHECK_CYCLES)
    cells = neighbor_cells(case.region, WORKLOAD_HOME)
    case.add_cell(rng, cells[0], 5)
    for position, count in zip((1, 2, 3, 4), (17, 23, 30, 9)):
        case.add_cell(rng, cells[position], count)
    return [case]


def case_partial():
    rng = random.Random(104)
    case = Case("partial", "Partly filled cells over a home range", DEFAULT_REGION,
                3, 28, ONE_CELL_SQUARED)
    counts = [0, 1, 2, 3, 4, 5, 6, 7, 9, 13, 0, 2, 5, 11]
    for cell in range(32):
        case.add_cell(rng, cell, counts[(cell * 5) % len(counts)])
    rng.shuffle(case.beats)
    return [case]


def case_backpressure():
    rng = random.Random(105)
    case = Case("backpressure", "Dense cells for lane backpressure", DEFAULT_REGION,
                5, 6, ONE_CELL_SQUARED)
    filled = set()
    for home, home_count in ((5, 24), (6, 17)):
        for position, cell in enumerate(neighbor_cells(case.region, home)):
            if cell is None or cell in filled:
                continue
            filled.add(cell)
            case.add_cell(rng, cell, home_count if position == 0 else rng.randrange(8, 31))
    rng.shuffle(case.beats)
    return [case]


def case_short():
    rng = random.Random(106)
    case = Case("short", "Short run of two small cells", DEFAULT_REGION,
                WORKLOAD_HOME, WORKLOAD_HOME, ONE_CELL_SQUARED)
    cells = neighbor_cells(case.region, WORKLOAD_HOME)
    case.add_cell(rng, cells[0], 4)
    case.add_cell(rng, cells[13], 4)
    return [case]


def case_tiny():
    rng = random.Random(107)
    case = Case("tiny", "Three records, all held in the lane queues", DEFAULT_REGION,
                WORKLOAD_HOME, WORKLOAD_HOME, ONE_CELL_SQUARED)
    cells = neighbor_cells(case.region, WORKLOAD_HOME)
    case.add_cell(rng, cells[0], 2, lambda rng, atom: near_face(rng, 0, True))
    case.add_cell(rng, cells[13], 1, lambda rng, atom: near_face(rng, 0, False))
    return [case]


def case_handover():
    rng = random.Random(108)
    home = WORKLOAD_HOME
    cells = neighbor_cells(DEFAULT_REGION, home)
    first = Case("step_a", "First step of the handover", DEFAULT_REGION,
                 home, home, ONE_CELL_SQUARED)
    for position, count in ((0, 12), (13, 12), (11, 12), (9, 12)):
        first.add_cell(rng, cells[position], count)
    second = Case("step_b", "Second step, fewer cells", DEFAULT_REGION,
                  home, home, ONE_CELL_SQUARED)
    for position, count in ((0, 7), (11, 3)):
        second.add_cell(rng, cells[position], count)
    third = Case("step_c", "Step imported after a core reset", DEFAULT_REGION,
                 home, home, ONE_CELL_SQUARED)
    for position, count in ((0, 6), (13, 5)):
        third.add_cell(rng, cells[position], count)
    return [first, second, third]


def case_boundary():
    rng = random.Random(112)
    case = Case("boundary", "One cell in slot order, every pair passes", DEFAULT_REGION,
                WORKLOAD_HOME, WORKLOAD_HOME, ONE_CELL_SQUARED)
    corner = 0x6000
    for atom in range(24):
        position = tuple(corner + rng.randrange(0x4000) for _ in range(3))
        case.beats.append(beat_word(WORKLOAD_HOME, atom, position, rng.randrange(1 << 16)))
    return [case]


def case_cutoff():
    rng = random.Random(109)
    home = WORKLOAD_HOME
    cells = neighbor_cells(DEFAULT_REGION, home)
    full = Case("cutoff_full", "Cutoff of one cell edge squared", DEFAULT_REGION,
                home, home, ONE_CELL_SQUARED)
    for position in (0, 9, 11, 13, 10):
        full.add_cell(rng, cells[position], 10)
    half = Case("cutoff_half", "Same atoms, cutoff of one half", DEFAULT_REGION,
                home, home, ONE_CELL_SQUARED // 2)
    half.beats = list(full.beats)
    return [full, half]


def case_twice():
    rng = random.Random(110)
    home = WORKLOAD_HOME
    cells = neighbor_cells(DEFAULT_REGION, home)
    case = Case("twice", "One slot written twice", DEFAULT_REGION,
                home, home, ONE_CELL_SQUARED)
    case.add_cell(rng, cells[0], 6)
    case.add_cell(rng, cells[13], 4)

    # The first word has every coordinate bit set, so a store that merged
    # the two writes would keep the first atom.
    slot = slot_address(cells[0], 2)
    index = [decode_beat(word)[0] for word in case.beats].index(slot)
    case.beats[index] = beat_word(cells[0], 2, (0xFFFF, 0xFFFF, 0xFFFF), 0xFFFF)
    case.beats.append(beat_word(cells[0], 2, (0x0100, 0x0200, 0x0300), 0x0001))
    return [case]


# Both streams meet on one bank for most of each batch. The counts are
# picked so that a change to the take rule or to the home cell spacing
# changes the number of stalls.
def case_meet():
    rng = random.Random(113)
    cells = neighbor_cells(DEFAULT_REGION, WORKLOAD_HOME)
    corner = Case("meet_corner", "Corner cells on one bank beside the home cell", DEFAULT_REGION,
                  WORKLOAD_HOME, WORKLOAD_HOME, ONE_CELL_SQUARED, FLAG_CHECK_CYCLES)
    corner.add_cell(rng, cells[0], 21)
    for position, count in ((1, 20), (2, 27), (4, 33), (9, 14)):
        corner.add_cell(rng, cells[position], count)
    rng.shuffle(corner.beats)
    mixed = Case("meet_mixed", "Uneven cells of three shared banks", DEFAULT_REGION,
                 WORKLOAD_HOME, WORKLOAD_HOME, ONE_CELL_SQUARED, FLAG_CHECK_CYCLES)
    mixed.add_cell(rng, cells[0], 21)
    for position, count in ((3, 19), (5, 25), (6, 31), (8, 12), (13, 40)):
        mixed.add_cell(rng, cells[position], count)
    rng.shuffle(mixed.beats)
    return [corner, mixed]


# Every atom of a burst in the neighbor cell at +y passes with all four home
# atoms, which sit on a square around it and fail with each other, so each
# burst read writes FIFOs 0 to 3. Bursts of two reads in a row leave two of
# those FIFOs full for one cycle, which the two lanes serve without a hold.
# The quiet reads between bursts vary, so the bursts meet the merge's turn
# at different places.
BURST_GAPS = (3, 4, 5, 6, 7, 8, 3, 5)


def case_bursts():
    rng = random.Random(118)
    cells = neighbor_cells(DEFAULT_REGION, WORKLOAD_HOME)
    case = Case("bursts", "Two reads in a row, each passing with four home atoms", DEFAULT_REGION,
                WORKLOAD_HOME, WORKLOAD_HOME, 6000 * 6000, FLAG_CHECK_CYCLES)
    middle = CELL_EDGE // 2
    corners = ((-4500, 0), (4500, 0), (0, -4500), (0, 4500))
    for atom, (dx, dz) in enumerate(corners):
        case.beats.append(beat_word(cells[0], atom, (middle + dx, CELL_EDGE - 1000, middle + dz), rng.randrange(1 << 16)))

    # Stream 0 reads the home cell on issues 0, 8 and 16 and the +y cell on
    # the others, so a burst must not span issue 8 or 16.
    issues = []
    issue = 1
    for gap in BURST_GAPS:
        while any(issue <= home_issue <= issue + 1 for home_issue in (8, 16)):
            issue += 1
        issues += [issue, issue + 1]
        issue += 2 + gap
    home_issues = sum(1 for home_issue in (0, 8, 16) if home_issue < issue)
    for atom in range(issue - home_issues):
        read = atom + 1 + (atom >= 7) + (atom >= 14)
        if read in issues:
            position = (middle + rng.randrange(-200, 201), 500 + rng.randrange(-200, 201), middle + rng.randrange(-200, 201))
        else:
            position = (rng.randrange(CELL_EDGE), rng.randrange(20000, CELL_EDGE), rng.randrange(CELL_EDGE))
        case.beats.append(beat_word(cells[11], atom, position, rng.randrange(1 << 16)))
    case.add_cell(rng, cells[13], 6, lambda rng, atom: (rng.randrange(20000, CELL_EDGE), rng.randrange(CELL_EDGE), rng.randrange(CELL_EDGE)))
    rng.shuffle(case.beats)
    return [case]


# ----------------------------------------------------------------------------
# Pairs at the cutoff
# ----------------------------------------------------------------------------

def is_prime(value):
    if value < 2:
        return False
    for prime in (2, 3, 5, 7, 11, 13, 17):
        if value % prime == 0:
            return value == prime
    odd, shift = value - 1, 0
    while odd % 2 == 0:
        odd //= 2
        shift += 1
    for base in (2, 3, 5, 7, 11, 13, 17):
        power = pow(base, odd, value)
        if power in (1, value - 1):
            continue
        for _ in range(shift - 1):
            power = power * power % value
            if power == value - 1:
                break
        else:
            return False
    return True


def prime_as_two_squares(prime, rng):
    """a, b with a*a + b*b == prime, for a prime of the form 4k + 1."""
    while True:
        root = pow(rng.randrange(2, prime - 1), (prime - 1) // 4, prime)
        if root * root % prime == prime - 1:
            break
    high, low = prime, root
    limit = math.isqrt(prime)
    while low > limit:
        high, low = low, high % low
    return low, math.isqrt(prime - low * low)


# Every way of writing 4t as three squares uses even magnitudes, and a
# total of the form 8k + 7 has none.
def exact_squares(rng, total):
    """Three magnitudes whose squares sum to total, or None."""
    scale = 1
    while total > 0 and total % 4 == 0:
        total //= 4
        scale *= 2
    if total % 8 == 7:
        return None
    for _ in range(2000):
        first = rng.randrange(math.isqrt(total) + 1)
        rest = total - first * first
        root = math.isqrt(rest)
        if root * root == rest:
            return first * scale, root * scale, 0
        if rest % 4 == 1 and is_prime(rest):
            second, third = prime_as_two_squares(rest, rng)
            return first * scale, second * scale, third * scale
        if rest % 8 == 2 and is_prime(rest // 2):
            second, third = prime_as_two_squares(rest // 2, rng)
            return first * scale, (second + third) * scale, abs(second - third) * scale
    return None


def near_squares(rng, total):
    """Three magnitudes whose squares sum to at most total, within 2**17 of it."""
    first = rng.randrange(math.isqrt(total) + 1)
    second = rng.randrange(math.isqrt(total - first * first) + 1)
    third = math.isqrt(total - first * first - second * second)
    return first, second, third


def place_neighbor(rng, home, magnitudes, positions):
    """List position and coordinates of a neighbor atom at these magnitudes from home."""
    for _ in range(64):
        order = list(magnitudes)
        rng.shuffle(order)
        delta = [value if rng.randrange(2) else -value for value in order]
        offset = tuple((home[axis] + delta[axis]) >> 16 for axis in range(3))
        if offset in CELL_LIST and CELL_LIST.index(offset) in positions:
            coords = tuple(home[axis] + delta[axis] - CELL_EDGE * offset[axis] for axis in range(3))
            return CELL_LIST.index(offset), coords
    return None


# Four home atoms share one position, so every neighbor atom meets each home
# register on either stream at the same r2. Neighbors sit exactly at the
# cutoff (unless it has the form 8k + 7), one below and one above it, and
# spread over the 2**17 units around it, where the high half of the compare
# decides.
def cutoff_edge_case(name, title, seed, cutoff):
    rng = random.Random(seed)
    case = Case(name, title, DEFAULT_REGION, WORKLOAD_HOME, WORKLOAD_HOME, cutoff, FLAG_CHECK_CYCLES)
    cells = neighbor_cells(DEFAULT_REGION, WORKLOAD_HOME)
    home = tuple(rng.randrange(0xA000, 0xF000) for _ in range(3))
    for atom in range(HOME_ATOMS):
        case.beats.append(beat_word(cells[0], atom, home, rng.randrange(1 << 16)))

    targets = [("exact", cutoff)] * 16 + [("exact", cutoff - 1)] * 8 + [("exact", cutoff + 1)] * 8
    targets += [("near", cutoff + rng.randrange(-(1 << 17), 1 << 17)) for _ in range(64)]
    counts = [0] * len(CELL_LIST)
    for kind, total in targets:
        open_positions = [position for position in range(1, len(CELL_LIST)) if counts[position] < 16]
        for _ in range(20):
            magnitudes = exact_squares(rng, total) if kind == "exact" else near_squares(rng, total)
            placed = place_neighbor(rng, home, magnitudes, open_positions) if magnitudes else None
            if placed:
                break
        else:
            continue
        position, coords = placed
        case.beats.append(beat_word(cells[position], counts[position], coords, rng.randrange(1 << 16)))
        counts[position] += 1
    rng.shuffle(case.beats)
    return case


def case_cutoff_edge():
    return [
        cutoff_edge_case("edge_full", "Pairs around a cutoff of 1.0", 114, ONE_CELL_SQUARED),
        cutoff_edge_case("edge_zero", "Pairs around a cutoff with low half 0", 115, 0xB5C3_0000),
        cutoff_edge_case("edge_ones", "Pairs around a cutoff with low half all ones", 116, 0x4E21_FFFF),
        cutoff_edge_case("edge_mixed", "Pairs around a cutoff of mixed bits", 117, 0x6A3D_9E53),
    ]


def case_shapes():
    cases = []
    for number, shape in enumerate(REGION_SHAPES):
        rng = random.Random(120 + number)
        region = Region(*shape)
        case = Case("shape_%d%d%d" % shape, "Region of %d x %d x %d cells" % tuple(1 << s for s in shape),
                    region, 0, 31, ONE_CELL_SQUARED)
        for cell in range(32):
            case.add_cell(rng, cell, rng.randrange(5))
        rng.shuffle(case.beats)
        cases.append(case)
    return cases


def case_other_region():
    rng = random.Random(111)
    region = Region(1, 2, 2)
    case = Case("region_122", "Imports under a 2 x 4 x 4 region", region, 0, 31, ONE_CELL_SQUARED)
    for cell in range(0, 32, 3):
        case.add_cell(rng, cell, rng.randrange(1, 6))
    return [case]


CASE_BUILDERS = (
    case_workload,
    case_uneven,
    case_conflict,
    case_partial,
    case_backpressure,
    case_short,
    case_tiny,
    case_handover,
    case_boundary,
    case_cutoff,
    case_twice,
    case_shapes,
    case_other_region,
    case_meet,
    case_cutoff_edge,
    case_bursts,
)


def all_cases():
    cases = []
    for builder in CASE_BUILDERS:
        cases.extend(builder())
    return cases


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def summarize(case):
    records = pair_records(case)
    cycles_min, cycles_max, stalls_min, stalls_max, results = schedule_range(case)
    cycles, stalls = results[PRIMARY_READING][:2]
    flags = case.flags
    if hold_free(fifo_writes(case)):
        flags |= FLAG_NO_HOLD
    header = {
        "magic": MAGIC,
        "region": case.region.register,
        "home_range": case.home_range,
        "cutoff_lo": case.cutoff & 0xFFFFFFFF,
        "cutoff_hi": case.cutoff >> 32,
        "beats": len(case.beats),
        "records": len(records),
        "cycles_min": cycles_min,
        "cycles_max": cycles_max,
        "stalls_min": stalls_min,
        "stalls_max": stalls_max,
        "flags": flags,
        "cycles": cycles,
        "stalls": stalls,
    }
    return header, records, results


def write_case(directory, case):
    header, records, _ = summarize(case)
    path = os.path.join(directory, case.name + ".hex")
    rule = "// " + "-" * 76
    lines = [
        rule,
        "// %s  %s" % (case.name + ".hex", case.title),
        rule,
        "// Generated by: python3 model/psf_model.py generate --out %s" % directory,
        "// Do not edit. Header, then import beats, then sorted pair records.",
    ]
    for field in HEADER_FIELDS:
        lines.append("// %-11s %d" % (field, header[field]))
    lines.append("@0")
    for field in HEADER_FIELDS:
        lines.append("%08x" % header[field])
    lines.append("@10")
    for word in case.beats:
        lines.append("%019x" % word)
    lines.append("@%x" % (0x10 + len(case.beats)))
    for record in records:
        lines.append("%012x" % record)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return header


def command_generate(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    for case in all_cases():
        header = write_case(arguments.out, case)
        print("%-14s beats %4d  records %5d  cycles %5d (%d to %d)  stalls %4d (%d to %d)" % (
            case.name, header["beats"], header["records"], header["cycles"],
            header["cycles_min"], header["cycles_max"],
            header["stalls"], header["stalls_min"], header["stalls_max"]))
    return 0


def command_show(arguments):
    cases = {case.name: case for case in all_cases()}
    if arguments.name not in cases:
        print("unknown case %s, known: %s" % (arguments.name, " ".join(sorted(cases))))
        return 1
    case = cases[arguments.name]
    header, records, results = summarize(case)
    for field in HEADER_FIELDS:
        print("%-11s %d" % (field, header[field]))
    print("reading (%s): cycles stalls empty_batches" % ", ".join(READING_NAMES))
    for reading, (cycles, stalls, empty, _) in sorted(results.items()):
        print("  %s  %5d %4d %d" % ("".join("1" if flag else "0" for flag in reading), cycles, stalls, empty))
    return 0


# ----------------------------------------------------------------------------
# Self-check against hand-worked examples
# ----------------------------------------------------------------------------

def command_check(arguments):
    failures = 0

    def expect(name, seen, wanted):
        nonlocal failures
        if seen != wanted:
            failures += 1
            print("FAIL %s: got %r, expected %r" % (name, seen, wanted))
        else:
            print("ok   %s" % name)

    # Two atoms one half cell apart along x, in cells 5 and 6
    case = Case("hand", "", DEFAULT_REGION, 5, 5, ONE_CELL_SQUARED)
    case.beats = [beat_word(5, 0, (0xC000, 0, 0), 7), beat_word(6, 0, (0x4000, 0, 0), 9)]
    r2 = (0x8000 * 0x8000) >> 7
    expect("face pair record", pair_records(case), [5 << 6 | (6 << 6) << 11 | r2 << 22])

    case.cutoff = 0x8000 * 0x8000 - 1
    expect("cutoff is inclusive", pair_records(case), [])

    case = Case("edge", "", DEFAULT_REGION, 3, 3, ONE_CELL_SQUARED)
    case.beats = [beat_word(3, 0, (0xFFFF, 0, 0), 0), beat_word(0, 0, (0, 0, 0), 0)]
    expect("no wrap along x", pair_records(case), [])

    case = Case("home", "", DEFAULT_REGION, 5, 5, ONE_CELL_SQUARED)
    case.beats = [beat_word(5, 0, (0, 0, 0), 0), beat_word(5, 1, (0x100, 0, 0), 0)]
    expect("home pair once", len(pair_records(case)), 1)

    case.beats.append(beat_word(5, 1, (0x200, 0, 0), 0))
    expect("second write wins", pair_records(case)[0] >> 22, (0x200 * 0x200) >> 7)

    # Full cells, batch 0: stream 0 takes the home cell (63 reads) and six
    # neighbors, stream 1 the other seven (448 reads), no shared bank
    case = case_workload()[0]
    counts = case.store()[1]
    expect("full batch 0", run_batch(batch_entries(case, counts, 5, 0), PRIMARY_READING), (448, 0))

    # Batch 8 has 31 home reads, so stream 0 runs out of cells first. Stream 1
    # holds 448 reads in all, so the batch still takes 7 x 64 cycles
    expect("full batch 8", run_batch(batch_entries(case, counts, 5, 8), PRIMARY_READING)[0], 448)

    # Two cells of one bank on both streams: stream 1 waits until stream 0 ends
    entries = [(1, 7, 10), (4, 7, 10)]
    expect("same bank", run_batch(entries, PRIMARY_READING), (20, 10))

    # The home cell and one other on one stream: every issue is used
    entries = [(0, 0, 4), (13, 4, 12)]
    expect("home interleave", run_batch(entries, (False, True, False, False, False)), (16, 0))

    # Two reads in a row that each write FIFOs 0 to 3 leave two of them
    # full, which the lanes serve together. A third read fills all four.
    burst = frozenset(range(4))
    expect("two burst reads need no hold", hold_free([burst, burst]), True)
    expect("three burst reads hold", hold_free([burst, burst, burst]), False)
    expect("one FIFO written every cycle needs no hold", hold_free([frozenset([5])] * 20), True)

    # Neighbors placed exactly at a cutoff
    for total in (ONE_CELL_SQUARED + 1, 0xB5C3_0000, 0x6A3D_9E53):
        magnitudes = exact_squares(random.Random(total), total)
        expect("three squares of %09x" % total, sum(value * value for value in magnitudes), total)
    expect("no three squares of 8k + 7", exact_squares(random.Random(1), 0x4E21_FFFF), None)

    return 1 if failures else 0


DESCRIPTION = """Reference model of the psf block: expected pair records and the
schedule's cycle count, and the generator of the testbench cases.

commands:
  python3 model/psf_model.py generate [--out DIR]
      Write every case to DIR (default tests/cases) as one $readmemh file
      and print one summary line per case. The files in tests/cases are
      made only by this command, run from the project root.
  python3 model/psf_model.py show NAME
      Print one case's header and its schedule under every reading.
  python3 model/psf_model.py check
      Compare the model with hand-worked examples.

case file (80-bit words, hex addresses):
  @00         header, one word per field of HEADER_FIELDS
  @10         import beats, imp_data[74:0], in import order
  @10+beats   expected pair records, sorted

flags: 1 asks the bench to check the run time, 2 marks a case that cannot
hold while both lanes stay ready.
"""


def main():
    parser = argparse.ArgumentParser(
        description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate", help="write every case file")
    generate.add_argument("--out", default="tests/cases")
    generate.set_defaults(handler=command_generate)
    show = commands.add_parser("show", help="print one case and its schedule")
    show.add_argument("name")
    show.set_defaults(handler=command_show)
    check = commands.add_parser("check", help="compare with hand-worked examples")
    check.set_defaults(handler=command_check)
    arguments = parser.parse_args()
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())

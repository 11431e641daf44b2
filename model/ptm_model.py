#!/usr/bin/env python3
import argparse
import multiprocessing
import random
import sys
import time

BANKS = 16
PORTS = 4
OCTAVES = 4
SRAM_WORDS = 256
MAX_WIDTH_WORDS = 120
BAND_BASE = (0, 120, 180, 210)
BAND_HALF = (60, 30, 15, 8)
WRITE_QUEUE_DEPTH = 16
HALO_COLS = 4
TILES_PER_PASS = 30

GRANT_RATE_LIMIT = 87.5
GRANT_MIN_OF_8_LIMIT = 7
INPUT_RATE_LIMIT = 98.0
ROW_AGE = 20

# an injected fault shows that the checks catch it
fault = None

# plan: the architecture's mapping; rotated: octave 0 turns its upper band half by four pairs
mapping = "rotated"

# readings of the ECO A guard
# spare is the revision's; cheap and early weigh the ports that a forced write would hold back
ECO_A_VARIANTS = ("first", "free", "protect", "history", "spare", "displaced", "cheap", "early")
LOSS_WINDOW = 7


def octave_width(width_words, octave):
    return (8 * width_words) >> octave


def octave_height(height, octave):
    return height >> octave


def row_words(width_words, octave):
    return (octave_width(width_words, octave) + 7) // 8


def bank_of(octave, band_row, word):
    step = 4 if fault == "bank" else 2
    parity = (word >> 1) & 1 if fault == "pair" else word & 1
    low = band_row + step * octave
    if mapping == "rotated" and octave == 0:
        low = band_row + 2 + 4 * (band_row // 8)
    return 8 * parity + low % 8


def address_of(octave, band_row, word):
    half = BAND_HALF[octave]
    if fault == "address" and octave == 1:
        half -= 1
    return BAND_BASE[octave] + (band_row // 8) * half + word // 2


def window_band_row(row, i):
    return 8 * (row % 2) + i


def parent_band_row(row, i):
    if fault == "parent_row":
        return (4 * row + 4 + i) % 16
    return (4 * row + 12 + i) % 16


def window_origin(col, row):
    return 4 * col, 8 * row


def parent_origin(col, row):
    return 2 * col - 4, 4 * row - 4


# pyramid

def build_pyramid(frame, width_words, height):
    levels = [[list(line) for line in frame]]
    for octave in range(1, OCTAVES):
        below = levels[-1]
        rows = octave_height(height, octave)
        columns = octave_width(width_words, octave)
        level = []
        for y in range(rows):
            upper = below[2 * y]
            lower = below[2 * y + 1]
            level.append([(upper[2 * x] + upper[2 * x + 1] + lower[2 * x] + lower[2 * x + 1] + 2) >> 2 for x in range(columns)])
        levels.append(level)
    return levels


def pixel(levels, octave, x, y):
    level = levels[octave]
    if y < 0 or y >= len(level) or x < 0 or x >= len(level[0]):
        return 0
    return level[y][x]


def reference_window(levels, octave, col, row):
    x0, y0 = window_origin(col, row)
    px, py = parent_origin(col, row)
    rows = []
    for i in range(8):
        window = [pixel(levels, octave, x0 + k, y0 + i) for k in range(8)]
        if octave < OCTAVES - 1:
            parent = [pixel(levels, octave + 1, px + k, py + i) for k in range(8)]
        else:
            parent = [0] * 8
        rows.append((window, parent))
    return rows


def words_of_beat(line, beat, width_words, height):
    # octave o word m is complete at beat 2^o (m+1) - 1 of the last line of its 2^o lines
    words = []
    for octave in range(OCTAVES):
        span = 1 << octave
        if line % span != span - 1:
            continue
        y = line >> octave
        if y >= octave_height(height, octave):
            continue
        count = row_words(width_words, octave)
        for word in range(count):
            last_beat = min(span * (word + 1) - 1, width_words - 1)
            if last_beat == beat:
                words.append((octave, y, word))
    return words


# admission

def rows_read(octave, row, height):
    rows = []
    for i in range(8):
        y = 8 * row + i
        if 0 <= y < octave_height(height, octave):
            rows.append((octave, y))
    if octave < OCTAVES - 1:
        for i in range(8):
            y = 4 * row - 4 + i
            if 0 <= y < octave_height(height, octave + 1):
                rows.append((octave + 1, y))
    return rows


def admission(octave, row, height, written, retired):
    rows = rows_read(octave, row, height)
    if fault != "admit" and any(y // 8 < retired[o] for o, y in rows):
        return "error"
    if all(y < written[o] for o, y in rows):
        return "admit"
    return "wait"


# self-checks

def check_mapping(failures):
    seen = {}
    for octave in range(OCTAVES):
        for band_row in range(16):
            for word in range(row_words(MAX_WIDTH_WORDS, octave)):
                key = (bank_of(octave, band_row, word), address_of(octave, band_row, word))
                if key[1] >= SRAM_WORDS:
                    failures.append(f"mapping: octave {octave} band row {band_row} word {word} at address {key[1]}")
                if key in seen:
                    failures.append(f"mapping: octave {octave} band row {band_row} word {word} meets {seen[key]} at bank {key[0]} address {key[1]}")
                seen[key] = (octave, band_row, word)
    used = max(address for _, address in seen) + 1
    return used


def lane_banks(octave, band_row, x0, y, width_words, height):
    if octave >= OCTAVES or y < 0 or y >= octave_height(height, octave):
        return set()
    columns = octave_width(width_words, octave)
    words = {x // 8 for x in (x0, x0 + 7) if 0 <= x < columns}
    return {bank_of(octave, band_row, word) for word in words}


def check_parent_banks(failures):
    cases = 0
    for octave in range(OCTAVES - 1):
        for row in range(32):
            for col in range(-2, 4 * MAX_WIDTH_WORDS // 2 + 2):
                x0, y0 = window_origin(col, row)
                px, py = parent_origin(col, row)
                for i in range(8):
                    window = lane_banks(octave, window_band_row(row, i), x0, y0 + i, MAX_WIDTH_WORDS, 2048)
                    parent = lane_banks(octave + 1, parent_band_row(row, i), px, py + i, MAX_WIDTH_WORDS, 2048)
                    cases += 1
                    if window & parent:
                        failures.append(f"parent banks: octave {octave} col {col} row {row} cycle {i} share bank {sorted(window & parent)}")
                        return cases
    return cases


def check_pairs(failures):
    cases = 0
    for octave in range(OCTAVES):
        for band_row in range(16):
            for word in range(row_words(MAX_WIDTH_WORDS, octave) - 1):
                left = bank_of(octave, band_row, word)
                right = bank_of(octave, band_row, word + 1)
                cases += 1
                if left % 8 != right % 8 or left == right:
                    failures.append(f"pairs: octave {octave} band row {band_row} words {word} and {word + 1} in banks {left} and {right}")
                    return cases
    return cases


def check_band_rows(failures):
    for row in range(64):
        for i in range(8):
            if window_band_row(row, i) != (8 * row + i) % 16:
                failures.append(f"band rows: window row {row} cycle {i}")
                return
            if parent_band_row(row, i) != (4 * row - 4 + i) % 16:
                failures.append(f"band rows: parent of row {row} cycle {i} reads band row {parent_band_row(row, i)}")
                return


def read_banks(banks, octave, band_row, x0, y, width_words, height, stale):
    values = []
    for k in range(8):
        x = x0 + k
        if octave >= OCTAVES or y < 0 or y >= octave_height(height, octave) or x < 0 or x >= octave_width(width_words, octave):
            values.append(0)
            continue
        word = x // 8
        entry = banks[bank_of(octave, band_row, word)][address_of(octave, band_row, word)]
        if entry is None or entry[0] != (octave, y, word):
            stale.append((octave, y, word))
            values.append(-1)
            continue
        values.append(entry[1][x % 8])
    return values


def check_through_banks(failures, width_words, height, seed):
    generator = random.Random(seed)
    frame = [[generator.randrange(256) for _ in range(8 * width_words)] for _ in range(height)]
    levels = build_pyramid(frame, width_words, height)
    banks = [[None] * SRAM_WORDS for _ in range(BANKS)]
    stored = {}
    written = [0] * OCTAVES
    retired = [0] * OCTAVES
    windows = errors = 0

    for line in range(height):
        for beat in range(width_words):
            for octave, y, word in words_of_beat(line, beat, width_words, height):
                tile = y // 8
                if tile >= 2 and retired[octave] < tile - 1:
                    retired[octave] = tile - 1
                values = [pixel(levels, octave, 8 * word + k, y) for k in range(8)]
                band_row = y % 16
                banks[bank_of(octave, band_row, word)][address_of(octave, band_row, word)] = ((octave, y, word), values)
                stored[(octave, y)] = stored.get((octave, y), 0) + 1
                while stored.get((octave, written[octave]), 0) == row_words(width_words, octave):
                    written[octave] += 1

        for octave in range(OCTAVES):
            columns = octave_width(width_words, octave)
            for row in range(max(retired[octave] - 1, 0), octave_height(height, octave) // 8 + 2):
                verdict = admission(octave, row, height, written, retired)
                if verdict != "admit":
                    continue
                for col in range(-3, columns // 4 + 2):
                    stale = []
                    got = []
                    for i in range(8):
                        x0, y0 = window_origin(col, row)
                        px, py = parent_origin(col, row)
                        window = read_banks(banks, octave, window_band_row(row, i), x0, y0 + i, width_words, height, stale)
                        if octave < OCTAVES - 1:
                            parent = read_banks(banks, octave + 1, parent_band_row(row, i), px, py + i, width_words, height, stale)
                        else:
                            parent = [0] * 8
                        got.append((window, parent))
                    windows += 1
                    if stale or got != reference_window(levels, octave, col, row):
                        errors += 1
                        if errors <= 3:
                            what = f"stale words {stale[:2]}" if stale else "data differs"
                            failures.append(f"through banks: line {line} octave {octave} col {col} row {row}: {what}")
    return windows


def run_checks():
    failures = []
    started = time.time()
    used = check_mapping(failures)
    print(f"mapping: {BANKS} banks, addresses 0 to {used - 1} used")
    print(f"parent banks: {check_parent_banks(failures)} window rows checked")
    print(f"pairs: {check_pairs(failures)} neighbouring words checked")
    check_band_rows(failures)
    for width_words, height in ((25, 42), (120, 48)):
        windows = check_through_banks(failures, width_words, height, seed=width_words)
        print(f"through banks: {width_words} words x {height} lines, {windows} admitted windows compared")
    print(f"self-checks: {time.time() - started:.1f} s")
    return failures


# sustained sweep

class Port:
    def __init__(self, index, delay):
        self.index = index
        self.delay = delay
        self.tile = 0
        self.pass_row = None
        self.window = None
        self.last = None
        self.windows_in_frame = 0
        self.lost = False
        self.grants = 0
        self.requests = 0
        self.history = []


class Window:
    def __init__(self, col, row, masks, tiles, error=False):
        self.col = col
        self.row = row
        self.masks = masks
        self.tiles = tiles
        self.error = error
        self.cycle = 0


class Sweep:
    def __init__(self, rule, guard, delays, height=64, frames=2, width_words=MAX_WIDTH_WORDS, halo=HALO_COLS, trace=False, offer="pair", eco_a="first",
                 source=None, restart=False, lag=0):
        self.rule = rule
        self.offer = offer
        self.guard = guard
        self.eco_a = eco_a
        self.height = height
        self.frames = frames
        self.width_words = width_words
        self.halo = halo
        self.trace = [] if trace else None
        self.ports = [Port(p, delays[p]) for p in range(PORTS)]
        self.age = list(range(PORTS))
        self.queue = []
        self.peak_fill = 0
        self.throttled = 0
        self.start_held = 0
        self.beats_taken = 0
        self.write_lost = 0
        self.write_priority_cycles = 0
        self.loss_count = [0] * PORTS
        self.recent_losses = [0] * PORTS
        self.protected = [0] * PORTS
        self.displaced = [False] * PORTS
        self.write_losses = 0
        self.write_losses_max = 0
        self.first_offered = {}
        self.word_wait_max = 0
        self.watch = None
        self.arrivals = {}
        self.pass_starts = set()
        # source: (beats held at the frame offer, cycles to its next beat less one)
        self.source = source
        self.restart = restart
        self.lag = lag
        self.row_written_at = {}

    def window_masks(self, port, col, row):
        octave = 0
        x0, y0 = window_origin(col, row)
        px, py = parent_origin(col, row)
        previous = port.last
        hit = previous is not None and previous[1] == row
        masks = []
        tiles = []
        for i in range(8):
            window = self.lane(octave, window_band_row(row, i), x0, y0 + i, previous[0] * 4 if hit else None)
            parent = self.lane(octave + 1, parent_band_row(row, i), px, py + i, previous[0] * 2 - 4 if hit else None)
            mask = 0
            for bank in window | parent:
                mask |= 1 << bank
            masks.append(mask)
            rows = [(octave, y0 + i)]
            if 0 <= py + i < octave_height(self.height, octave + 1):
                rows.append((octave + 1, py + i))
            tiles.append({(o, y // 8) for o, y in rows})
        return masks, tiles

    def lane(self, octave, band_row, x0, y, halo_x0):
        if y < 0 or y >= octave_height(self.height, octave):
            return set()
        columns = octave_width(self.width_words, octave)
        words = sorted({x // 8 for x in (x0, x0 + 7) if 0 <= x < columns})
        if len(words) == 2 and halo_x0 is not None:
            # the left word's columns are held in the halo of the last window
            if halo_x0 + 8 - self.halo <= x0 and 8 * words[0] + 7 <= halo_x0 + 7:
                words = words[1:]
        return {bank_of(octave, band_row, word) for word in words}

    def newest_row(self, cycle=None):
        top = self.written[0] // 8
        for row in range(top, max(self.retired[0], 0) - 1, -1):
            if admission(0, row, self.height, self.written, self.retired) != "admit":
                continue
            if self.lag and cycle is not None and not self.row_written_at.get(8 * row + 7, cycle) <= cycle - self.lag:
                continue
            return row
        if self.lag:
            # a row chosen from its age alone may have retired since, and its request gets the error response
            for row in range(self.retired[0] - 1, -1, -1):
                if self.row_written_at.get(8 * row + 7, cycle) <= cycle - self.lag:
                    return row
        return None

    def order(self, cycle):
        pointer = cycle % PORTS
        rotation = [(pointer + n) % PORTS for n in range(PORTS)]
        if self.rule == "loser_fixed":
            rotation = list(range(PORTS))
        if self.rule == "least_recent":
            return list(self.age)
        if self.guard and self.eco_a == "protect":
            return sorted(rotation, key=lambda p: (not self.protected[p], not self.ports[p].lost))
        if self.guard and self.eco_a == "history":
            return sorted(rotation, key=lambda p: (-bin(self.recent_losses[p]).count("1"), not self.ports[p].lost))
        if self.guard and self.eco_a == "displaced":
            return sorted(rotation, key=lambda p: (not self.displaced[p], not self.ports[p].lost))
        return [p for p in rotation if self.ports[p].lost] + [p for p in rotation if not self.ports[p].lost]

    def guard_choice(self, offered, requests):
        if self.eco_a == "first":
            return offered[0]
        if self.eco_a in ("cheap", "early"):
            return self.cheapest(offered, requests)[1]
        asked = 0
        for mask in requests:
            asked |= mask
        for entry in offered:
            if not asked >> bank_of(entry[0], entry[1] % 16, entry[2]) & 1:
                return entry
        if self.eco_a in ("history", "spare", "displaced"):
            # spare a port that has already lost within its window of eight cycles
            for entry in offered:
                bank = bank_of(entry[0], entry[1] % 16, entry[2])
                if not any(requests[p] >> bank & 1 and self.recent_losses[p] for p in range(PORTS)):
                    return entry
        return offered[0]

    @staticmethod
    def next_row_banks(mask):
        # the banks of a port's next row of the same window: each lane's bank moves by one pair
        low = mask & 0xFF
        high = mask >> 8 & 0xFF
        low = (low << 1 | low >> 7) & 0xFF
        high = (high << 1 | high >> 7) & 0xFF
        return low | high << 8

    def cheapest(self, offered, requests):
        # cost of each offered word: one for each port that it holds back, ten more for each of those
        # that lost lately, and three for each other port that such a port would meet in the next
        # cycle, when it retries its row while the others move on by one row
        best = None
        for entry in offered:
            bank = bank_of(entry[0], entry[1] % 16, entry[2])
            held = [p for p in range(PORTS) if requests[p] >> bank & 1]
            cost = 0
            for p in held:
                cost += 1 + (10 if self.recent_losses[p] else 0)
                cost += sum(3 for q in range(PORTS) if q not in held and requests[q] and requests[p] & self.next_row_banks(requests[q]))
            if best is None or cost < best[0]:
                best = (cost, entry)
        return best

    def offered_entries(self):
        queue = self.queue
        if self.offer == "pair" and len(queue) > 2:
            octave, y, word = queue[0]
            partner = bank_of(octave, y % 16, word) ^ 8
            for entry in queue[1:]:
                if entry[0] == octave and entry[1] == y and bank_of(octave, y % 16, entry[2]) == partner:
                    return [queue[0], entry]
        return queue[:2]


    def run(self):
        height = self.height
        width_words = self.width_words
        self.written = [0] * OCTAVES
        self.retired = [0] * OCTAVES
        stored = {}
        frame = 1
        line = beat = 0
        next_beat = 0
        advance = 0
        if self.source is not None:
            held, phase = self.source
            next_beat = 1 + phase - 2 * held
            advance = 2 * held + 1 - phase
        ready = True
        start_pending = False
        frame_open = True
        sweep_from = None
        cycle = 0
        done = False

        while not done:
            # stream input
            held_beat = None
            # the source makes a beat available every second cycle and catches up after a
            # throttle, but builds no backlog while a frame start holds it
            if cycle >= next_beat:
                if start_pending:
                    self.start_held += 1
                    next_beat = cycle + 1
                elif not ready:
                    self.throttled += 1
                else:
                    if frame > 1 and line == 0 and beat == 0 and frame_open:
                        start_pending = True
                        frame_open = False
                    else:
                        held_beat = (line, beat)
                        self.beats_taken += 1
                    next_beat = next_beat + 2
            if held_beat is not None:
                for word in words_of_beat(held_beat[0], held_beat[1], width_words, height):
                    self.queue.append(word)
                    if self.watch is not None:
                        self.arrivals.setdefault(cycle, []).append(word)
                beat += 1
                if beat == width_words:
                    beat = 0
                    line += 1
                    if line == height:
                        line = 0
                        frame += 1
                        if frame > self.frames:
                            done = True

            # frame start
            if start_pending and not self.queue and all(port.window is None for port in self.ports):
                start_pending = False
                frame_open = True
                self.written = [0] * OCTAVES
                self.retired = [0] * OCTAVES
                self.row_written_at = {}
                stored = {}
                sweep_from = None
                for port in self.ports:
                    port.windows_in_frame = 0
                    port.last = None
                    port.pass_row = None
                for word in words_of_beat(0, 0, width_words, height):
                    self.queue.append(word)
                beat = 1
                if self.source is not None:
                    # the first beat is taken here, so the held count starts one cycle later
                    next_beat = cycle + 2 + phase - 2 * held

            # write queue offers its two oldest words
            offers = []
            retiring = set()
            for position, entry in enumerate(self.offered_entries()):
                octave, y, word = entry
                tile = y // 8
                # a new tile row starts only from the oldest entry, so the last one is complete by then
                if tile >= 2 and self.retired[octave] < tile - 1:
                    if position == 0:
                        self.retired[octave] = tile - 1
                    retiring.add(octave)
                if octave in retiring:
                    offers.append(None)
                    continue
                busy = tile >= 2 and any(port.window is not None and any((octave, tile - 2) in t for t in port.window.tiles[port.window.cycle:]) for port in self.ports)
                offers.append(None if busy else entry)

            # arbitration
            if self.watch is not None:
                self.watch(self, cycle)
            requests = [port.window.masks[port.window.cycle] if port.window is not None else 0 for port in self.ports]
            taken = 0
            write_bank = None
            write_entry = None
            offered = [entry for entry in offers if entry is not None]
            priority = self.guard and self.write_lost >= 2 and offered
            if self.guard and self.eco_a == "early" and offered and self.write_lost == 1:
                # after a single loss the write also takes a word that holds back only one port, which
                # has not lost lately and would meet no other port
                priority = self.cheapest(offered, requests)[0] == 1
            if priority:
                write_entry = self.guard_choice(offered, requests)
                write_bank = bank_of(write_entry[0], write_entry[1] % 16, write_entry[2])
                taken |= 1 << write_bank
                self.write_priority_cycles += 1
                for p in range(PORTS):
                    if requests[p] >> write_bank & 1:
                        self.protected[p] = LOSS_WINDOW + 1
            order = self.order(cycle)
            self.displaced = [bool(priority) and bool(requests[p] >> write_bank & 1) for p in range(PORTS)]
            granted = [port.window is not None and port.window.error for port in self.ports]
            for p in order:
                if requests[p] and not requests[p] & taken:
                    granted[p] = True
                    taken |= requests[p]
            # least recently granted first, losers of this cycle keep their order
            self.age = [p for p in self.age if requests[p] and not granted[p]] + [p for p in self.age if not (requests[p] and not granted[p])]

            if not priority:
                for entry in offered:
                    bank = bank_of(entry[0], entry[1] % 16, entry[2])
                    if not taken >> bank & 1:
                        write_entry = entry
                        write_bank = bank
                        break
            if offered:
                self.write_lost = 0 if write_entry is not None else min(self.write_lost + 1, 2)
            elif self.eco_a != "first":
                self.write_lost = 0

            # write waits and loss windows
            if offered and write_entry is None:
                self.write_losses += 1
                self.write_losses_max = max(self.write_losses_max, self.write_losses)
            else:
                self.write_losses = 0
            for entry in offered:
                self.first_offered.setdefault(entry, cycle)
            if write_entry is not None:
                self.word_wait_max = max(self.word_wait_max, cycle - self.first_offered.pop(write_entry))
            for p in range(PORTS):
                self.recent_losses[p] = (self.recent_losses[p] << 1 | (requests[p] != 0 and not granted[p])) & ((1 << LOSS_WINDOW) - 1)
                self.protected[p] = max(self.protected[p] - 1, 0)

            if self.trace is not None:
                self.trace.append((cycle, [(port.window.row, port.window.col, port.window.cycle) if port.window else None for port in self.ports],
                                   requests, granted, [p for p in range(PORTS) if self.ports[p].lost], order,
                                   [(e[0], e[1], e[2], bank_of(e[0], e[1] % 16, e[2])) if e else None for e in offers], write_bank, len(self.queue)))

            # write
            if write_entry is not None:
                self.queue.remove(write_entry)
                octave, y, word = write_entry
                stored[(octave, y)] = stored.get((octave, y), 0) + 1
                while stored.get((octave, self.written[octave]), 0) == row_words(width_words, octave):
                    if octave == 0:
                        self.row_written_at[self.written[0]] = cycle
                    self.written[octave] += 1

            # read ports
            for p, port in enumerate(self.ports):
                if port.window is None:
                    continue
                counted = port.windows_in_frame >= TILES_PER_PASS
                if counted:
                    port.history.append((cycle, granted[p]))
                    if port.window.col == 60 * port.index:
                        self.pass_starts.add(cycle)
                port.lost = not granted[p]
                if granted[p]:
                    port.window.cycle += 1
                    if port.window.cycle == 8:
                        port.last = (port.window.col, port.window.row)
                        port.window = None
                        port.windows_in_frame += 1
                        port.tile = (port.tile + 1) % TILES_PER_PASS
                else:
                    self.loss_count[p] += 1

            # admission for the next cycle
            if not start_pending:
                row = self.newest_row(cycle)
                if row is not None and sweep_from is None:
                    sweep_from = cycle
                for port in self.ports:
                    # the ports keep their start cycle while the source's lead moves the input
                    if port.window is None and row is not None and cycle >= sweep_from + advance + port.delay:
                        if self.restart and row != port.pass_row:
                            port.tile = 0
                        port.pass_row = row
                        col = 60 * port.index + 2 * port.tile
                        if admission(0, row, self.height, self.written, self.retired) == "error":
                            port.window = Window(col, row, [0] * 8, [set()] * 8, error=True)
                            port.lost = False
                            continue
                        masks, tiles = self.window_masks(port, col, row)
                        port.window = Window(col, row, masks, tiles)
                        port.lost = False

            self.peak_fill = max(self.peak_fill, len(self.queue))
            ready = WRITE_QUEUE_DEPTH - len(self.queue) >= 4 and not start_pending
            cycle += 1

        self.cycles = cycle
        return self.figures()

    def figures(self):
        rate = 100.0
        worst = (9, None, None)
        port_min = [8] * PORTS
        short_windows = 0
        short_at_pass_start = 0
        min_elsewhere = 8
        for port in self.ports:
            history = port.history
            if not history:
                continue
            rate = min(rate, 100.0 * sum(g for _, g in history) / len(history))
            for n in range(len(history) - 7):
                if history[n + 7][0] - history[n][0] != 7:
                    continue
                count = sum(g for _, g in history[n:n + 8])
                port_min[port.index] = min(port_min[port.index], count)
                at_pass_start = any(cycle in self.pass_starts for cycle, _ in history[n:n + 8])
                short_windows += count < GRANT_MIN_OF_8_LIMIT
                short_at_pass_start += count < GRANT_MIN_OF_8_LIMIT and at_pass_start
                if not at_pass_start:
                    min_elsewhere = min(min_elsewhere, count)
                if count < worst[0]:
                    worst = (count, port.index, history[n][0])
        return {"grant_rate_pct": rate, "grant_min_of_8": worst[0], "worst_port": worst[1], "worst_cycle": worst[2],
                "peak_fill": self.peak_fill, "throttled": self.throttled, "start_held": self.start_held,
                "write_priority_cycles": self.write_priority_cycles, "cycles": self.cycles,
                "beats_taken": self.beats_taken, "port_min_of_8": port_min, "short_windows": short_windows,
                "short_at_pass_start": short_at_pass_start, "min_elsewhere": min_elsewhere,
                "write_losses_max": self.write_losses_max, "word_wait_max": self.word_wait_max}


PHASES = [(0, 0, 0, 0), (0, 1, 2, 3), (0, 2, 4, 6), (0, 3, 5, 6), (3, 0, 2, 1), (0, 4, 1, 5), (5, 2, 7, 0), (1, 1, 6, 6)]
# the input sweep also starts port N at N times S cycles after port 0, for S from 1 to 7 (S = 0 is
# the first of PHASES)
STAGGERS = [(0, s, 2 * s, 3 * s) for s in range(1, 8)]
RULES = ("loser_rotate", "loser_fixed", "least_recent")


def sweep_case(case):
    rule, guard, delays, source, height, frames, offer, eco_a, restart, lag = case
    result = Sweep(rule, guard, delays, height, frames, offer=offer, eco_a=eco_a, source=source, restart=restart, lag=lag).run()
    result["input_rate_pct"] = 100.0 * result["beats_taken"] / max((result["cycles"] - result["start_held"]) / 2, 1)
    return result


def sweep_figures(rule, guard, phases, height, frames, offer, verbose, eco_a="first", sources=(None,), restart=False, lag=0, jobs=1):
    cases = [(rule, guard, delays, source, height, frames, offer, eco_a, restart, lag) for source in sources for delays in phases]
    if jobs > 1:
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            results = pool.map(sweep_case, cases)
    else:
        results = [sweep_case(case) for case in cases]

    total = None
    by_source = {}
    for case, result in zip(cases, results):
        delays, source = case[2], case[3]
        if verbose:
            held = "" if source is None else f" held {source[0]} phase {source[1]}"
            print(f"  phases {delays}{held}: rate {result['grant_rate_pct']:.2f}% min_of_8 {result['grant_min_of_8']} "
                  f"(port {result['worst_port']} from cycle {result['worst_cycle']}) peak fill {result['peak_fill']} "
                  f"throttled {result['throttled']} write priority {result['write_priority_cycles']}")
        if source is not None:
            by_source[source] = min(by_source.get(source, 8), result["grant_min_of_8"])
        if total is None:
            total = dict(result)
            total["worst_phases"] = delays
            total["worst_source"] = source
            total["priority_cycles"] = result["write_priority_cycles"]
            continue
        total["grant_rate_pct"] = min(total["grant_rate_pct"], result["grant_rate_pct"])
        if result["grant_min_of_8"] < total["grant_min_of_8"]:
            total.update(grant_min_of_8=result["grant_min_of_8"], worst_port=result["worst_port"], worst_cycle=result["worst_cycle"],
                         worst_phases=delays, worst_source=source)
        total["peak_fill"] = max(total["peak_fill"], result["peak_fill"])
        total["throttled"] = max(total["throttled"], result["throttled"])
        total["input_rate_pct"] = min(total["input_rate_pct"], result["input_rate_pct"])
        total["port_min_of_8"] = [min(pair) for pair in zip(total["port_min_of_8"], result["port_min_of_8"])]
        total["short_windows"] += result["short_windows"]
        total["short_at_pass_start"] += result["short_at_pass_start"]
        total["min_elsewhere"] = min(total["min_elsewhere"], result["min_elsewhere"])
        total["write_losses_max"] = max(total["write_losses_max"], result["write_losses_max"])
        total["word_wait_max"] = max(total["word_wait_max"], result["word_wait_max"])
        total["priority_cycles"] += result["write_priority_cycles"]
    total["by_source"] = by_source
    return total


def print_trace(rule, guard, delays, height, frames, offer, cycle, span=12, eco_a="first", source=None, restart=False, lag=0):
    sweep = Sweep(rule, guard, delays, height, frames, trace=True, offer=offer, eco_a=eco_a, source=source, restart=restart, lag=lag)
    sweep.run()
    for record in sweep.trace:
        if not cycle - span <= record[0] < cycle + 8 + span:
            continue
        number, windows, requests, granted, losers, order, offers, write_bank, fill = record
        cells = []
        for p in range(PORTS):
            if windows[p] is None:
                cells.append(f"{'idle':26}")
                continue
            banks = ",".join(str(b) for b in range(BANKS) if requests[p] >> b & 1)
            mark = "G" if granted[p] else "-"
            cells.append(f"{mark} r{windows[p][0]} c{windows[p][1]:3d} i{windows[p][2]} [{banks:>8}]")
        write = ",".join(f"o{e[0]}y{e[1]}w{e[2]}b{e[3]}" if e else "x" for e in offers)
        marker = ">" if cycle <= number < cycle + 8 else " "
        print(f"{marker}{number:6d} order {''.join(map(str, order))} lost {''.join(map(str, losers)) or '-':4} | " + " | ".join(cells) + f" | wr {write} -> {write_bank} q{fill}")


def oracle(phases, height, frames, horizon=40):
    # searches every grant sequence from each tile-row switch of the sweep; a switch without any
    # sequence that keeps every port within one loss in 8 cycles defeats every arbitration rule
    class Recorder(Sweep):
        def order(self, cycle):
            row = self.newest_row()
            if row is not None and row != getattr(self, "previous_row", None) and all(port.window for port in self.ports):
                self.switches.append((row, [(port.window.col, port.window.row, port.window.cycle, port.last, port.tile) for port in self.ports]))
            self.previous_row = row
            return super().order(cycle)

    def search(sweep, row, state, cycle):
        if cycle == horizon:
            return True
        requests = [entry["masks"][entry["cycle"]] for entry in state]
        choices = []
        for chosen in range(1 << PORTS):
            taken = 0
            for p in range(PORTS):
                if chosen >> p & 1:
                    if requests[p] & taken:
                        break
                    taken |= requests[p]
            else:
                choices.append(chosen)
        choices.sort(key=lambda chosen: -bin(chosen).count("1"))
        for chosen in choices:
            following = []
            for p, entry in enumerate(state):
                entry = dict(entry)
                if chosen >> p & 1:
                    entry["cycle"] += 1
                    if entry["cycle"] == 8:
                        port = Port(p, 0)
                        port.last = (entry["col"], entry["row"])
                        entry["tile"] = (entry["tile"] + 1) % TILES_PER_PASS
                        entry["col"] = 60 * p + 2 * entry["tile"]
                        entry["row"] = row
                        entry["cycle"] = 0
                        entry["masks"] = sweep.window_masks(port, entry["col"], row)[0]
                else:
                    entry["losses"] = tuple(n for n in entry["losses"] if n > cycle - 8) + (cycle,)
                    if len(entry["losses"]) > 8 - GRANT_MIN_OF_8_LIMIT:
                        break
                following.append(entry)
            else:
                if search(sweep, row, following, cycle + 1):
                    return True
        return False

    feasible = total = 0
    for delays in phases:
        sweep = Recorder("loser_rotate", False, delays, height, frames)
        sweep.switches = []
        sweep.run()
        for row, ports in sweep.switches:
            state = []
            for p, (col, window_row, cycle, last, tile) in enumerate(ports):
                port = Port(p, 0)
                port.last = last
                state.append({"col": col, "row": window_row, "cycle": cycle, "tile": tile, "losses": (),
                              "masks": sweep.window_masks(port, col, window_row)[0]})
            total += 1
            found = search(sweep, row, state, 0)
            feasible += found
            print(f"  phases {delays} switch to tile row {row}: {'a sequence exists' if found else 'no sequence'}")
    print(f"FIGURE oracle_switches_feasible {feasible} of {total}")


def guard_oracle(phases, height, frames, lead, span=16, budget=400000):
    # searches every grant sequence with the ECO A guard in force, from lead cycles before each point of the
    # base sweep where the write path loses twice in a row. Reads may also be held back to let a write through.
    horizon = lead + span

    def bank(entry):
        return bank_of(entry[0], entry[1] % 16, entry[2])

    def offers(sweep, queue, ports):
        kept = sweep.queue
        sweep.queue = list(queue)
        entries = sweep.offered_entries()
        sweep.queue = kept
        result = []
        for octave, y, word in entries:
            tile = y // 8
            if tile >= 2 and sweep.retired[octave] < tile - 1:
                raise ValueError("a tile row retires")
            if not (tile >= 2 and any((octave, tile - 2) in tiles for port in ports for tiles in port["tiles"][port["cycle"]:])):
                result.append((octave, y, word))
        return result

    def search(point, step, ports, losses, queue, write_lost):
        if step == horizon:
            return True
        point["nodes"] += 1
        if point["nodes"] > budget:
            raise TimeoutError
        key = (step, tuple((port["col"], port["cycle"], port["tile"], port["last"]) for port in ports), losses, queue, write_lost)
        if key in point["failed"]:
            return False
        sweep = point["sweep"]
        if step:
            queue = queue + tuple(sweep.arrivals.get(point["start"] + step, ()))
        offered = offers(sweep, queue, ports)
        requests = [port["masks"][port["cycle"]] for port in ports]
        forced = [None]
        if write_lost >= 2 and offered:
            forced = list({bank(entry): entry for entry in reversed(offered)}.values())
        choices = []
        for chosen in range(1 << PORTS):
            if any(losses[p] and not chosen >> p & 1 for p in range(PORTS)):
                continue
            taken = 0
            for p in range(PORTS):
                if chosen >> p & 1:
                    if requests[p] & taken:
                        break
                    taken |= requests[p]
            else:
                choices.append((chosen, taken))
        choices.sort(key=lambda choice: -bin(choice[0]).count("1"))
        for write_entry in forced:
            for chosen, taken in choices:
                written = write_entry
                if written is not None and taken >> bank(written) & 1:
                    continue
                if written is None:
                    written = next((entry for entry in offered if not taken >> bank(entry) & 1), None)
                following = list(queue)
                if written is not None:
                    following.remove(written)
                lost = (0 if written is not None else min(write_lost + 1, 2)) if offered else 0
                moved = []
                for p, port in enumerate(ports):
                    if chosen >> p & 1:
                        port = dict(port, cycle=port["cycle"] + 1)
                        if port["cycle"] == 8:
                            last = (port["col"], port["row"])
                            tile = (port["tile"] + 1) % TILES_PER_PASS
                            col = 60 * p + 2 * tile
                            reader = Port(p, 0)
                            reader.last = last
                            masks, tiles = sweep.window_masks(reader, col, port["row"])
                            port = {"col": col, "row": port["row"], "cycle": 0, "tile": tile, "last": last, "masks": masks, "tiles": tiles}
                    moved.append(port)
                history = tuple((losses[p] << 1 | (not chosen >> p & 1)) & ((1 << LOSS_WINDOW) - 1) for p in range(PORTS))
                if search(point, step + 1, moved, history, tuple(following), lost):
                    return True
        point["failed"].add(key)
        return False

    missed = searched = 0
    for delays in phases:
        base = Sweep("loser_rotate", False, delays, height, frames, trace=True)
        base.run()
        lost = {record[0]: any(record[6]) and record[7] is None for record in base.trace}
        starts = {cycle - lead for cycle in lost if lost[cycle] and lost.get(cycle + 1) and not lost.get(cycle - 1)}
        rows = {}
        points = {}

        def watch(sweep, cycle):
            rows[cycle] = sweep.newest_row()
            if cycle in starts and all(port.window is not None and port.windows_in_frame >= TILES_PER_PASS for port in sweep.ports):
                points[cycle] = (tuple(sweep.queue), list(sweep.retired),
                                 [{"col": port.window.col, "row": port.window.row, "cycle": port.window.cycle, "tile": port.tile,
                                   "last": port.last, "masks": port.window.masks, "tiles": port.window.tiles} for port in sweep.ports])

        sweep = Sweep("loser_rotate", False, delays, height, frames)
        sweep.watch = watch
        sweep.run()
        outcome = {"sequence": 0, "none": 0, "skipped": 0, "undecided": 0}
        without = []
        for start, (queue, retired, ports) in sorted(points.items()):
            if any(rows.get(start + step) != ports[0]["row"] for step in range(horizon)) or any(port["row"] != ports[0]["row"] for port in ports):
                outcome["skipped"] += 1
                continue
            sweep.retired = retired
            point = {"sweep": sweep, "start": start, "nodes": 0, "failed": set()}
            try:
                found = search(point, 0, ports, (0,) * PORTS, queue, 0)
            except ValueError:
                outcome["skipped"] += 1
                continue
            except TimeoutError:
                outcome["undecided"] += 1
                continue
            outcome["sequence" if found else "none"] += 1
            if not found:
                without.append(start + lead)
        missed += outcome["none"] + outcome["undecided"]
        searched += outcome["sequence"] + outcome["none"] + outcome["undecided"]
        print(f"  phases {delays}: {len(starts)} double write losses, {outcome['sequence']} with a sequence, {outcome['none']} without, "
              f"{outcome['undecided']} undecided, {outcome['skipped']} at a tile-row change; without at cycles {without[:8]}")
    print(f"FIGURE guard_oracle_lead {lead}")
    print(f"FIGURE guard_oracle_points_without_sequence {missed} of {searched}")


def main():
    global fault, mapping
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--fault", choices=["bank", "pair", "address", "parent_row", "admit"])
    parser.add_argument("--mapping", choices=["plan", "rotated"], default="rotated")
    parser.add_argument("--rule", choices=RULES, default="loser_rotate")
    parser.add_argument("--offer", choices=["oldest", "pair"], default="pair")
    parser.add_argument("--height", type=int, default=64)
    parser.add_argument("--frames", type=int, default=2)
    parser.add_argument("--phases", type=int, default=len(PHASES))
    parser.add_argument("--stagger", type=int, nargs="+", help="start port N at N times S cycles after port 0, instead of the start phases")
    parser.add_argument("--strict-eco", action="store_true")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--trace", action="store_true")
    parser.add_argument("--oracle", action="store_true")
    parser.add_argument("--eco-a", choices=ECO_A_VARIANTS)
    parser.add_argument("--guard-oracle", action="store_true")
    parser.add_argument("--lead", type=int, default=0)
    parser.add_argument("--input-sweep", action="store_true")
    parser.add_argument("--held", type=int, nargs="+")
    parser.add_argument("--source-phase", type=int, nargs="+", choices=[0, 1])
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()
    fault = arguments.fault
    mapping = arguments.mapping
    phases = PHASES[:arguments.phases]

    if arguments.oracle:
        oracle(phases, arguments.height, arguments.frames)
        return 0
    if arguments.guard_oracle:
        guard_oracle(phases, arguments.height, arguments.frames, arguments.lead)
        return 0

    failures = []
    open_items = []
    if arguments.check:
        failures = run_checks()
        if fault:
            print(f"FAIL fault {fault} injected" if failures else f"fault {fault} not detected")
            for failure in failures:
                print("FAIL " + failure)
            return 1 if failures else 2

    rule = arguments.rule
    # the revision's guard unless another reading is named
    eco_a = arguments.eco_a or "spare"

    # input timing: the source's held beats at the frame offer and its phase, with every pass
    # restarted on a new tile row once its last row has been written for ROW_AGE cycles
    sources = (None,)
    restart = False
    lag = 0
    if arguments.input_sweep or arguments.held is not None or arguments.source_phase is not None:
        held_counts = arguments.held if arguments.held is not None else range(5)
        source_phases = arguments.source_phase if arguments.source_phase is not None else (0, 1)
        sources = tuple((held, phase) for held in held_counts for phase in source_phases)
        restart = True
        lag = ROW_AGE
        if arguments.phases == len(PHASES):
            phases = PHASES + STAGGERS
    if arguments.stagger is not None:
        phases = [(0, s, 2 * s, 3 * s) for s in arguments.stagger]

    print(f"sweep: mapping {mapping}, rule {rule}, write offer {arguments.offer}, {len(phases)} start phases, "
          f"{arguments.frames} frames of {arguments.height} lines at {MAX_WIDTH_WORDS} words"
          + f", ECO A reading {eco_a}"
          + (f", {len(sources)} input timings, passes restarted on a new tile row" if restart else ""))
    for guard, name in ((False, "base"), (True, "eco_a")):
        started = time.time()
        total = sweep_figures(rule, guard, phases, arguments.height, arguments.frames, arguments.offer, arguments.verbose, eco_a,
                              sources, restart, lag, arguments.jobs)
        print(f"FIGURE {name} grant_rate_pct {total['grant_rate_pct']:.2f}")
        print(f"FIGURE {name} grant_min_of_8 {total['grant_min_of_8']}")
        print(f"FIGURE {name} write_queue_peak {total['peak_fill']}")
        print(f"FIGURE {name} throttled_cycles {total['throttled']}")
        print(f"FIGURE {name} input_rate_pct {total['input_rate_pct']:.2f}")
        if arguments.eco_a:
            print(f"FIGURE {name} grant_min_of_8_by_port {' '.join(map(str, total['port_min_of_8']))}")
            print(f"FIGURE {name} windows_below_7 {total['short_windows']}")
            print(f"FIGURE {name} windows_below_7_at_pass_start {total['short_at_pass_start']}")
            print(f"FIGURE {name} grant_min_of_8_away_from_pass_start {total['min_elsewhere']}")
            print(f"FIGURE {name} write_losses_max {total['write_losses_max']}")
            print(f"FIGURE {name} word_wait_max {total['word_wait_max']}")
            print(f"FIGURE {name} priority_cycles {total['priority_cycles']}")
        if restart:
            for held in sorted({source[0] for source in sources}):
                figures = " ".join(f"{total['by_source'][source]}" for source in sources if source[0] == held)
                print(f"FIGURE {name} grant_min_of_8_held_{held} {figures}")
        held = "" if total["worst_source"] is None else f" held {total['worst_source'][0]} phase {total['worst_source'][1]}"
        print(f"  worst window: port {total['worst_port']} from cycle {total['worst_cycle']} at phases {total['worst_phases']}{held}, "
              f"{total['write_priority_cycles']} write priority cycles, {time.time() - started:.1f} s")
        # ECO A's misses are listed in signoff/pending, so they are reported as open
        misses = failures if not guard or arguments.strict_eco else open_items
        if total["grant_rate_pct"] < GRANT_RATE_LIMIT:
            misses.append(f"{name}: grant_rate_pct {total['grant_rate_pct']:.2f} below {GRANT_RATE_LIMIT}")
        if total["grant_min_of_8"] < GRANT_MIN_OF_8_LIMIT:
            misses.append(f"{name}: grant_min_of_8 {total['grant_min_of_8']} below {GRANT_MIN_OF_8_LIMIT}")
        if total["input_rate_pct"] < INPUT_RATE_LIMIT:
            misses.append(f"{name}: input_rate_pct {total['input_rate_pct']:.2f} below {INPUT_RATE_LIMIT}")
        if arguments.trace and total["worst_port"] is not None:
            print_trace(rule, guard, total["worst_phases"], arguments.height, arguments.frames, arguments.offer, total["worst_cycle"], eco_a=eco_a,
                        source=total["worst_source"], restart=restart, lag=lag)

    for item in open_items:
        print("OPEN " + item)
    for failure in failures:
        print("FAIL " + failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
#  dtf_model.py    Cycle reference model of the track finder
# ============================================================================

import argparse
import sys
from collections import defaultdict, deque
from dataclasses import dataclass, field
from pathlib import Path

# ----------------------------------------------------------------------------
#  Design constants
# ----------------------------------------------------------------------------

LAYERS     = 4
SECTORS    = 8
COLUMNS    = 4
SLOTS      = 4
SEEDS      = 32
WORDS      = 64
BANKS      = 2
HYPOTHESES = 16

FRAME_CYCLES     = 1600
CONFIG_LIMIT     = 16
ECHO_QUEUE_DEPTH = 16
NO_HIT           = 1023
CHI2_LIMIT       = 262143

KIND_START  = 0
KIND_SEED   = 1
KIND_HIT    = 2
KIND_CONFIG = 3

ADDRESS_Z         = 0x080
ADDRESS_WEIGHT    = 0x088
ADDRESS_THRESHOLD = 0x090
ADDRESS_COMMIT    = 0x0FF

# ----------------------------------------------------------------------------
#  Timing, in core cycles
# ----------------------------------------------------------------------------

CORE_SYNC_DELAY = 2             # raw reset sampled at n resets the top at n + 2
LINK_SYNC_DELAY = 4             # raw reset sampled at link edge E resets capture at E + 4
ROUTER_DELAY    = 2             # router acts on beat p of pair E at edge E + 2 + p
ENGINE_DELAY    = 2             # engine input register, router edge + 2 + column
CLOSE_EDGE      = FRAME_CYCLES + ROUTER_DELAY
ECHO_READY      = 12
WINDOW_START    = 2944
WINDOW_SLOT     = 32
TRAILER_CYCLE   = 3200
SNAPSHOT_LIMIT  = 3184
CHAIN_CYCLES    = 16
SCAN_MARGIN     = 32            # scan end ahead of the window, checked by the model

MASK_BEAT = (1 << 144) - 1
MASK_DATA = (1 << 128) - 1


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def lowest_bit(mask):
    return (mask & -mask).bit_length() - 1


# ----------------------------------------------------------------------------
#  Case files
# ----------------------------------------------------------------------------

@dataclass
class Stimulus:
    resets: list
    pairs: dict
    check: int
    end: int


def parse_stimulus(text):
    resets = []
    pairs = {}
    check = None
    end = None
    for line_number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        record = line[0]
        if record == "R":
            resets.append((int(line[1]), int(line[2]), int(line[3])))
        elif record == "L":
            edge = int(line[1])
            if edge % 2:
                raise ValueError(f"line {line_number}: link edge {edge} is odd")
            if edge in pairs:
                raise ValueError(f"line {line_number}: link edge {edge} given twice")
            pairs[edge] = (int(line[2], 16), int(line[3], 16))
        elif record == "CHECK":
            check = int(line[1])
        elif record == "END":
            end = int(line[1])
        else:
            raise ValueError(f"line {line_number}: unknown record {record}")
    if not resets or resets[0][0] != 0:
        raise ValueError("the first R line must be at edge 0")
    if check is None or end is None:
        raise ValueError("CHECK and END are required")
    return Stimulus(sorted(resets), pairs, check, end)


def expected_text(result, header):
    lines = [header]
    entries = [(cycle, 1, f"W {cycle} {data:016x} {eoe}") for cycle, data, eoe in result.words]
    entries += [(edge, 0, f"S {edge}") for edge in result.starts]
    lines += [text for _, _, text in sorted(entries)]
    return "\n".join(lines) + "\n"


def best_text(result, header):
    # Every accepted start beat is listed, also those of events that a reset
    # ends before their trailer, because their scans still run.
    entries = [(event.e0, 0, f"E {event.e0}") for event in result.events]
    for edge, sector, index, hypothesis, chi2, update in result.best:
        entries.append((edge, 1, f"U {edge} {sector} {index} {hypothesis} {chi2} {update}"))
    return "\n".join([header] + [text for _, _, text in sorted(entries)]) + "\n"


# ----------------------------------------------------------------------------
#  Configuration registers
# ----------------------------------------------------------------------------

class Table:
    def __init__(self):
        self.offset = [[0] * LAYERS for _ in range(HYPOTHESES)]
        self.z = [0] * LAYERS
        self.weight = [0] * LAYERS
        self.threshold = 0

    def copy(self):
        other = Table()
        other.offset = [row[:] for row in self.offset]
        other.z = self.z[:]
        other.weight = self.weight[:]
        other.threshold = self.threshold
        return other

    def write(self, address, value):
        if address < ADDRESS_Z:
            hypothesis = address >> 3
            layer = address & 7
            if layer < LAYERS:
                self.offset[hypothesis][layer] = signed16(value)
        elif address < ADDRESS_WEIGHT:
            layer = address - ADDRESS_Z
            if layer < LAYERS:
                self.z[layer] = value & 0xFFFF
        elif address < ADDRESS_THRESHOLD:
            layer = address - ADDRESS_WEIGHT
            if layer < LAYERS:
                self.weight[layer] = value & 0xFF
        elif address == ADDRESS_THRESHOLD:
            self.threshold = value & 0x3FFFFFFF

    def __eq__(self, other):
        return (self.offset, self.z, self.weight, self.threshold) == \
            (other.offset, other.z, other.weight, other.threshold)


# ----------------------------------------------------------------------------
#  Output words
# ----------------------------------------------------------------------------

def track_word(sector, index, hypothesis, chi2, seed_id):
    return (1 << 62) | (sector << 59) | (index << 54) | (hypothesis << 50) | \
        (min(chi2, CHI2_LIMIT) << 32) | seed_id


def echo_word(broadcast, sector, address, value):
    return (2 << 62) | (broadcast << 61) | (sector << 58) | (address << 48) | value


def trailer_word(number, records, beat_drops, start_drops, config_drops, link_flag):
    return (3 << 62) | ((number % 16) << 58) | (records << 49) | \
        (min(beat_drops, 255) << 41) | (min(start_drops, 15) << 37) | \
        (min(config_drops, 31) << 32) | (link_flag << 31)


# ----------------------------------------------------------------------------
#  Sector engine
# ----------------------------------------------------------------------------

class Engine:
    def __init__(self, sector):
        self.sector = sector
        self.seed_ram = [[None] * SEEDS for _ in range(SLOTS)]
        self.layer_ram = [[[None] * WORDS for _ in range(LAYERS)] for _ in range(SLOTS)]
        self.records = {}
        self.scan_end = {}
        self.scan_tables = {}
        self.best_log = []
        self.reset()

    def reset(self):
        self.index = [[[None] * WORDS for _ in range(LAYERS)] for _ in range(BANKS)]
        self.bitmap = [0] * SLOTS
        self.write_slot = 0
        self.shadow = Table()
        self.active = Table()
        self.commit_pending = False

        self.scanning = False
        self.scan_slot = 0
        self.scan_table = Table()
        self.scan_serial = None
        self.mask = 0
        self.queue = []
        self.read_pending = None
        self.current = None
        self.current_h = 0
        self.pipeline = deque()
        self.best = 0
        self.best_h = 0

    # hit word into the write slot
    def write_hit(self, layer, word, data):
        slot = self.write_slot
        self.layer_ram[slot][layer][word] = data
        valid = [hit & 0xFFFF for hit in ((data >> (32 * position)) & 0xFFFFFFFF for position in range(4))
                 if hit >> 31]
        self.index[slot & 1][layer][word] = (valid[0], valid[-1]) if valid else None

    # An entry of None is a cleared flag. A set entry holds the lowest and the
    # highest valid hit of the word's latest write. The lower word is the
    # highest entry at or below the prediction, the upper word the lowest
    # entry above it. The upper word is read when its lowest hit is strictly
    # closer than the lower word's highest hit, or when there is no lower word.
    def residual(self, layer, predicted):
        if predicted < 0 or predicted > 0xFFFF:
            return NO_HIT
        entries = self.index[self.scan_slot & 1][layer]
        flagged = [word for word in range(WORDS) if entries[word] is not None]
        if not flagged:
            return NO_HIT
        below = [word for word in flagged if entries[word][0] <= predicted]
        above = [word for word in flagged if entries[word][0] > predicted]
        if not below:
            word = min(above)
        elif above and entries[min(above)][0] - predicted < predicted - entries[max(below)][1]:
            word = min(above)
        else:
            word = max(below)
        data = self.layer_ram[self.scan_slot][layer][word]
        assert data is not None, "index flags an unwritten word"
        closest = NO_HIT
        for position in range(4):
            hit = (data >> (32 * position)) & 0xFFFFFFFF
            if hit >> 31:
                closest = min(closest, abs((hit & 0xFFFF) - predicted))
        return closest

    def chi_square(self, seed, hypothesis):
        table = self.scan_table
        x = seed & 0xFFFF
        slope = signed16(seed >> 32)
        total = 0
        for layer in range(LAYERS):
            deflection = (slope * table.z[layer]) >> 12
            predicted = x + deflection + table.offset[hypothesis][layer]
            residual = self.residual(layer, predicted)
            total += residual * residual * table.weight[layer]
        return total

    # best-register step at this edge
    def update_best(self, edge, serial, index, seed, hypothesis, chi2):
        if hypothesis == 0 or chi2 < self.best:
            self.best = chi2
            self.best_h = hypothesis
            changed = 1
        else:
            changed = 0
        self.best_log.append((edge, self.sector, index, hypothesis, chi2, changed))
        if hypothesis == HYPOTHESES - 1:
            if self.best <= self.scan_table.threshold:
                seed_id = (seed >> 64) & 0xFFFFFFFF
                self.records[serial].append(
                    track_word(self.sector, index, self.best_h, self.best, seed_id))
            self.scan_end[serial] = edge

    def run(self, steps, reset_edges, last_cycle):
        for cycle in range(last_cycle + 1):
            edge = cycle + 1
            if edge in reset_edges:
                self.reset()
                continue

            while self.pipeline and self.pipeline[0][0] == edge:
                self.update_best(*self.pipeline.popleft())

            actions = steps.get(cycle, ())
            beat = actions[-1] if actions and actions[-1][0] in ("seed", "hit", "config") else None
            seed_write = beat is not None and beat[0] == "seed"
            hit_beat = beat is not None and beat[0] == "hit"

            # issue decisions from the cycle's register values
            fetch = (self.scanning and self.mask != 0 and not seed_write and
                     len(self.queue) + (self.read_pending is not None) < 2)
            issue = self.current is not None and not hit_beat
            finishes = issue and self.current_h == HYPOTHESES - 1
            load = bool(self.queue) and (self.current is None or finishes)
            done = (self.scanning and self.mask == 0 and not self.queue and
                    self.read_pending is None and self.current is None)

            if issue:
                index, seed = self.current
                chi2 = self.chi_square(seed, self.current_h)
                self.pipeline.append((edge + CHAIN_CYCLES, self.scan_serial, index, seed,
                                      self.current_h, chi2))
                self.current_h += 1
                if finishes:
                    self.current = None
            if load:
                self.current = self.queue.pop(0)
                self.current_h = 0
            if self.read_pending is not None:
                self.queue.append(self.read_pending)
            self.read_pending = None
            if fetch:
                index = lowest_bit(self.mask)
                self.mask &= ~(1 << index)
                seed = self.seed_ram[self.scan_slot][index]
                assert seed is not None, "fetch of an unwritten seed"
                self.read_pending = (index, seed)
            if done:
                self.scanning = False

            for action in actions:
                if action[0] == "close":
                    self.close(action[1])
                elif action[0] == "open":
                    self.open(action[1])
                elif action[0] == "seed":
                    assert not (self.scanning and self.write_slot == self.scan_slot)
                    self.seed_ram[self.write_slot][action[1]] = action[2]
                    self.bitmap[self.write_slot] |= 1 << action[1]
                elif action[0] == "hit":
                    assert not (self.scanning and self.write_slot == self.scan_slot)
                    self.write_hit(action[1], action[2], action[3])
                elif action[0] == "config":
                    self.shadow.write(action[1], action[2])
                    if action[1] == ADDRESS_COMMIT:
                        self.commit_pending = True

    def close(self, serial):
        assert not self.scanning and not self.pipeline, \
            f"sector {self.sector}: scan still running at a frame close"
        self.scanning = True
        self.scan_slot = self.write_slot
        self.mask = self.bitmap[self.write_slot]
        if self.commit_pending:
            self.active = self.shadow.copy()
            self.commit_pending = False
        self.scan_table = self.active.copy()
        self.scan_tables[serial] = self.scan_table
        self.scan_serial = serial
        self.records[serial] = []
        self.scan_end[serial] = None

    def open(self, slot):
        assert not (self.scanning and self.scan_slot & 1 == slot & 1), \
            f"sector {self.sector}: frame open of slot {slot} during the scan of its index bank"
        self.index[slot & 1] = [[None] * WORDS for _ in range(LAYERS)]
        self.bitmap[slot] = 0
        self.write_slot = slot


# ----------------------------------------------------------------------------
#  Top level
# ----------------------------------------------------------------------------

@dataclass
class Event:
    serial: int
    number: int
    e0: int
    position: int
    slot: int
    epoch: int
    killed: int = None
    link_flag: int = 0
    tables: list = field(default_factory=list)
    records: list = field(default_factory=list)
    trailer: int = None


@dataclass
class Result:
    words: list
    starts: list
    best: list
    events: list
    drops: list


def reset_levels(resets, last_edge):
    core = [1] * (last_edge + 1)
    link = [1] * (last_edge + 1)
    bounds = [edge for edge, _, _ in resets[1:]] + [last_edge + 1]
    for (edge, core_level, link_level), stop in zip(resets, bounds):
        for n in range(edge, min(stop, last_edge + 1)):
            core[n] = core_level
            link[n] = link_level
    return core, link


@dataclass
class Stream:
    steps: list
    events: list
    drops: list
    echoes: list
    reset_edges: list
    epoch_starts: list


def route(stim, last, horizon):
    core_raw, link_raw = reset_levels(stim.resets, horizon)

    # Edges before the synchronizers have sampled anything count as reset,
    # so the model starts from the reset state.
    core_reset = [n < CORE_SYNC_DELAY or core_raw[n - CORE_SYNC_DELAY] == 0
                  for n in range(horizon)]

    def link_lost(edge):
        return edge < LINK_SYNC_DELAY or link_raw[edge - LINK_SYNC_DELAY] == 0

    stream = Stream([defaultdict(list) for _ in range(SECTORS)], [], [], [], [], [])
    alive = []
    frame = None
    discard = False
    event_count = 0
    config_count = 0
    committed = 0

    def to_engines(sectors, edge, action):
        for sector in sectors:
            stream.steps[sector][edge + ENGINE_DELAY + sector % COLUMNS].append(action)

    for n in range(last + 1):
        if core_reset[n]:
            if not stream.reset_edges or stream.reset_edges[-1] != n - 1:
                stream.epoch_starts.append(n)
            stream.reset_edges.append(n)
            for event in alive:
                event.killed = n
            alive = []
            frame = None
            discard = False
            event_count = 0
            continue
        epoch = len(stream.epoch_starts)

        # frame close, ahead of the beat of the same step
        if frame is not None and n == frame.e0 + CLOSE_EDGE:
            to_engines(range(SECTORS), n, ("close", frame.serial))
            frame = None

        position = n & 1
        link_edge = n - ROUTER_DELAY - position
        if link_edge < 0:
            continue
        if link_lost(link_edge):
            if position == 0 and frame is not None:
                frame.link_flag = 1
            continue
        if any(core_reset[m] for m in range(link_edge + 1, n)):
            continue
        valid, data = stim.pairs.get(link_edge, (0, 0))
        if not (valid >> position) & 1:
            continue
        beat = (data >> (144 * position)) & MASK_BEAT
        tag = beat >> 128
        payload = beat & MASK_DATA
        kind = tag >> 14
        broadcast = (tag >> 13) & 1
        sector = (tag >> 10) & 7
        layer = (tag >> 7) & 7
        index = tag & 63

        if kind == KIND_START:
            if frame is None:
                frame = Event(len(stream.events), event_count, link_edge, position,
                              event_count % SLOTS, epoch)
                stream.events.append(frame)
                alive.append(frame)
                event_count += 1
                discard = False
                config_count = 0
                committed = 0
                to_engines(range(SECTORS), n, ("open", frame.slot))
            else:
                stream.drops.append((n, link_edge, "start", epoch))
                discard = True
            continue

        if frame is None or discard:
            stream.drops.append((n, link_edge, "beat", epoch))
            continue

        if kind == KIND_SEED:
            if index >= SEEDS:
                stream.drops.append((n, link_edge, "beat", epoch))
            else:
                to_engines([sector], n, ("seed", index, payload & ((1 << 96) - 1)))
        elif kind == KIND_HIT:
            if layer >= LAYERS:
                stream.drops.append((n, link_edge, "beat", epoch))
            else:
                to_engines([sector], n, ("hit", layer, index, payload))
        else:
            config_count += 1
            targets = 0xFF if broadcast else 1 << sector
            if config_count > CONFIG_LIMIT or targets & committed:
                stream.drops.append((n, link_edge, "config", epoch))
                continue
            address = (payload >> 32) & 0x3FF
            value = payload & 0xFFFFFFFF
            if address == ADDRESS_COMMIT:
                committed |= targets
            to_engines([s for s in range(SECTORS) if targets >> s & 1], n,
                       ("config", address, value))
            stream.echoes.append((n, link_edge + position + ECHO_READY, epoch,
                                  echo_word(broadcast, sector, address, value)))
    return stream


def records_and_trailers(stream, engines, last, never):
    words = []
    starts = []
    for epoch in range(1, len(stream.epoch_starts) + 1):
        pending = [d for d in stream.drops if d[3] == epoch]
        taken = 0
        for event in (e for e in stream.events if e.epoch == epoch):
            limit = event.killed if event.killed is not None else never
            count = 0
            for sector, engine in enumerate(engines):
                records = engine.records.get(event.serial)
                if records is None:
                    continue
                end_edge = engine.scan_end.get(event.serial)
                window = event.e0 + WINDOW_START + WINDOW_SLOT * sector
                if event.e0 + TRAILER_CYCLE < limit:
                    assert end_edge is None or end_edge <= window - SCAN_MARGIN, \
                        f"sector {sector} scan of event {event.serial} ends at {end_edge}"
                for number, word in enumerate(records):
                    if window + number < limit:
                        words.append((window + number, word, 0))
                count += len(records)
                event.records.append(len(records))

            trailer_cycle = event.e0 + TRAILER_CYCLE
            if trailer_cycle >= limit or trailer_cycle > last:
                continue
            counts = {"beat": 0, "start": 0, "config": 0}
            while taken < len(pending) and pending[taken][1] <= event.e0 + SNAPSHOT_LIMIT:
                counts[pending[taken][2]] += 1
                taken += 1
            word = trailer_word(event.number, count, counts["beat"], counts["start"],
                                counts["config"], event.link_flag)
            event.trailer = word
            words.append((trailer_cycle, word, 1))
            starts.append(event.e0)
    return words, starts


def echo_words(stream, last, never):
    words = []
    epoch_end = stream.epoch_starts[1:] + [never]
    for epoch, stop in enumerate(epoch_end, 1):
        blackouts = [(e.e0 + WINDOW_START, e.e0 + TRAILER_CYCLE)
                     for e in stream.events if e.epoch == epoch]
        previous = -1
        leaving = []
        for accepted, ready, _, word in (x for x in stream.echoes if x[2] == epoch):
            cycle = max(ready, previous + 1)
            moved = True
            while moved:
                moved = False
                for first, final in blackouts:
                    if first <= cycle <= final:
                        cycle = final + 1
                        moved = True

            # A core reset empties the queue, so nothing queued before it leaves.
            if cycle >= stop or cycle > last:
                break
            leaving.append((accepted, cycle))
            words.append((cycle, word, 0))
            previous = cycle

        for accepted, cycle in leaving:
            waiting = sum(1 for a, c in leaving if a < cycle <= c)
            assert waiting <= ECHO_QUEUE_DEPTH, f"echo queue holds {waiting} words at {cycle}"
    return words


def simulate(stim):
    last = stim.end
    horizon = last + 16
    never = horizon + 4 * FRAME_CYCLES
    stream = route(stim, last, horizon)

    # sector engines
    engines = []
    for sector in range(SECTORS):
        engine = Engine(sector)
        delay = ENGINE_DELAY + 1 + sector % COLUMNS
        engine_resets = {edge + delay for edge in stream.reset_edges}
        engine.run(stream.steps[sector], engine_resets, last)
        engines.append(engine)

    # east edge
    words, starts = records_and_trailers(stream, engines, last, never)
    words += echo_words(stream, last, never)
    words.sort()
    for (first, _, _), (second, _, _) in zip(words, words[1:]):
        assert first != second, f"two words leave in cycle {first}"
    words = [w for w in words if w[0] <= last]

    best = sorted(entry for engine in engines for entry in engine.best_log if entry[0] <= last)
    for event in stream.events:
        event.tables = [engine.scan_tables.get(event.serial) for engine in engines]
    return Result(words, sorted(starts), best, stream.events, stream.drops)


# ----------------------------------------------------------------------------
#  Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a case stimulus.")
    parser.add_argument("stim", help="NAME.stim")
    parser.add_argument("--out", help="folder for NAME.exp and NAME.best")
    args = parser.parse_args()

    path = Path(args.stim)
    stim = parse_stimulus(path.read_text())
    result = simulate(stim)
    records = sum(1 for _, word, _ in result.words if word >> 62 == 1)
    echoes = sum(1 for _, word, _ in result.words if word >> 62 == 2)
    print(f"{path.stem}: {len(result.starts)} events, {len(result.words)} words "
          f"({records} tracks, {echoes} echoes), {len(result.best)} best steps")
    if args.out:
        header = f"# Generated by model/dtf_model.py from {path.name}. Do not edit by hand."
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / f"{path.stem}.exp").write_text(expected_text(result, header))
        (out / f"{path.stem}.best").write_text(best_text(result, header))
    return 0


if __name__ == "__main__":
    sys.exit(main())

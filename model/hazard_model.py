"""Bit-exact reference model of hazard_engine, from the input stream to the output beats."""

import dataclasses
import sys
from pathlib import Path

import numpy as np

ROWS = 504
COLUMNS = 156
TILE_COLUMNS = 126
APRON = 15
STRIPS = 4
HALF_WINDOW = 6
WINDOW_CELLS = 169
NEIGHBOURHOOD = 3
UNSAFE = 15
TOP_SCORE = 14
VOID = 0xFFFF

PACKET_BEATS = 8
SAMPLE_CYCLES = ROWS * COLUMNS
FRAME_CYCLES = PACKET_BEATS + SAMPLE_CYCLES
MIN_FRAME_GAP = 2400
BIST_MIN_CYCLES = 5120
BIST_MAX_CYCLES = 5400
KEY = 0x4844
LIST_DEPTH = 9
MASK32 = 0xFFFFFFFF

# Frames and requests this close to a boundary of the memory test cannot be predicted.
BIST_MARGIN = 16


class UncertainStimulus(Exception):
    pass


@dataclasses.dataclass
class Settings:
    list_depth: int = 16
    spacing: int = 24
    weight_slope: int = 2
    weight_deviation: int = 2
    weight_roughness: int = 1
    slope_threshold: tuple = (0, 0, 0)
    deviation_threshold: tuple = (0, 0, 0)
    roughness_threshold: tuple = (0, 0, 0, 0, 0, 0, 0)


# Configuration packet

def encode_packet(settings, key=KEY, reserved=0, check_error=0):
    """Eight 64-bit beats with a matching check word.

    reserved is OR-ed into beat 0 and should hold reserved bits only; check_error is XOR-ed into the
    check word to make a bad packet."""
    beat0 = (key & 0xFFFF) << 48
    beat0 |= (settings.list_depth & 0x1F) << 40
    beat0 |= (settings.spacing & 0x3F) << 32
    beat0 |= (settings.weight_slope & 3) << 28
    beat0 |= (settings.weight_deviation & 3) << 26
    beat0 |= (settings.weight_roughness & 3) << 24
    beat0 |= reserved
    words = [beat0 & MASK32, beat0 >> 32]
    words += list(settings.slope_threshold)
    words += list(settings.deviation_threshold)
    words += list(settings.roughness_threshold)
    check = 0
    for word in words:
        check ^= word & MASK32
    words.append(check ^ check_error)
    return [(words[2 * i] & MASK32) | ((words[2 * i + 1] & MASK32) << 32) for i in range(PACKET_BEATS)]


def decode_packet(data, valid, last, user, list_depth_limit=LIST_DEPTH):
    """Returns (good, settings) for the eight packet beats; settings is None when the packet is bad."""
    data = [int(beat) for beat in data]
    good = all(bool(bit) for bit in valid)
    good &= [bool(bit) for bit in last] == [False] * 7 + [True]
    good &= [bool(bit) for bit in user] == [True] + [False] * 7
    check = 0
    for beat in data:
        check ^= (beat & MASK32) ^ (beat >> 32)
    good &= check == 0
    beat0 = data[0]
    good &= (beat0 >> 48) & 0xFFFF == KEY
    list_depth = (beat0 >> 40) & 0x1F
    good &= 1 <= list_depth <= list_depth_limit
    if not good:
        return False, None
    halves = []
    for beat in data[1:]:
        halves += [beat & MASK32, beat >> 32]
    settings = Settings(
        list_depth=list_depth,
        spacing=(beat0 >> 32) & 0x3F,
        weight_slope=(beat0 >> 28) & 3,
        weight_deviation=(beat0 >> 26) & 3,
        weight_roughness=(beat0 >> 24) & 3,
        slope_threshold=tuple(halves[0:3]),
        deviation_threshold=tuple(halves[3:6]),
        roughness_threshold=tuple(halves[6:13]),
    )
    return True, settings


# Scoring

def box_sum(values, half):
    rows, columns = values.shape
    width = 2 * half + 1
    padded = np.zeros((rows + 2 * half + 1, columns + 2 * half + 1), dtype=np.int64)
    padded[half + 1:half + 1 + rows, half + 1:half + 1 + columns] = values
    integral = padded.cumsum(axis=0).cumsum(axis=1)
    return (integral[width:, width:] - integral[:-width, width:]
            - integral[width:, :-width] + integral[:-width, :-width])


def sliding_extreme(values, half, fill, function):
    rows, columns = values.shape
    padded = np.full((rows + 2 * half, columns + 2 * half), fill, dtype=values.dtype)
    padded[half:half + rows, half:half + columns] = values
    along_rows = padded[0:rows, :].copy()
    for shift in range(1, 2 * half + 1):
        along_rows = function(along_rows, padded[shift:shift + rows, :])
    result = along_rows[:, 0:columns].copy()
    for shift in range(1, 2 * half + 1):
        result = function(result, along_rows[:, shift:shift + columns])
    return result


def window_sums(elevation, valid):
    height = np.where(valid, elevation, 0).astype(np.int64)
    row_index, column_index = np.indices(height.shape, dtype=np.int64)
    count = box_sum(valid.astype(np.int64), HALF_WINDOW)
    total = box_sum(height, HALF_WINDOW)
    sum_x = box_sum(height * column_index, HALF_WINDOW) - column_index * total
    sum_y = box_sum(height * row_index, HALF_WINDOW) - row_index * total
    return count, total, sum_x, sum_y


def level(measure, thresholds):
    result = np.zeros(measure.shape, dtype=np.int64)
    for threshold in thresholds:
        result += measure >= int(threshold)
    return result


def score_strip(elevation, valid, settings):
    """Scores one strip (504 x 156); elevation uint16, valid False where the sample is void."""
    valid = valid & (elevation != VOID)
    count, total, sum_x, sum_y = window_sums(elevation, valid)
    complete = count == WINDOW_CELLS
    slope = np.abs(sum_x) + np.abs(sum_y)
    deviation = WINDOW_CELLS * elevation.astype(np.int64) - total
    magnitude = np.abs(deviation)

    slope_level = level(slope, settings.slope_threshold)
    deviation_level = level(magnitude, settings.deviation_threshold)
    code = np.where(complete, level(magnitude, settings.roughness_threshold), UNSAFE)

    weighted = settings.weight_slope * slope_level + settings.weight_deviation * deviation_level
    partial = np.where(complete, np.minimum(TOP_SCORE, weighted), UNSAFE)
    roughness = sliding_extreme(code, HALF_WINDOW, UNSAFE, np.maximum)
    unsafe = (partial == UNSAFE) | (roughness == UNSAFE)
    score = np.where(unsafe, UNSAFE,
                     np.minimum(TOP_SCORE, partial + settings.weight_roughness * roughness))
    return {
        "count": count, "sum": total, "sum_x": sum_x, "sum_y": sum_y, "complete": complete,
        "slope": slope, "deviation": deviation, "slope_level": slope_level,
        "deviation_level": deviation_level, "code": code, "partial": partial,
        "roughness": roughness, "score": score, "byte": (roughness << 4) | score,
    }


# Site selection

def candidates(score):
    """Candidates of one strip in raster order, as (score, row, tile column within the strip)."""
    neighbourhood = sliding_extreme(score, NEIGHBOURHOOD, UNSAFE, np.minimum)
    flag = (score < UNSAFE) & (score <= neighbourhood)
    flag[:, :APRON] = False
    flag[:, APRON + TILE_COLUMNS:] = False
    rows, columns = np.nonzero(flag)
    return [(int(score[r, c]), int(r), int(c) - APRON) for r, c in zip(rows, columns)]


@dataclasses.dataclass
class Entry:
    score: int
    row: int
    column: int
    state: str = "active"

    @property
    def superseded(self):
        return self.state == "superseded"


def near(row_a, column_a, row_b, column_b, spacing):
    return max(abs(row_a - row_b), abs(column_a - column_b)) < spacing


def removal(entries, states):
    """Index of the entry nearest the end in the first of the states that the list holds, or None."""
    for state in states:
        found = [i for i, entry in enumerate(entries) if entry.state == state]
        if found:
            return found[-1]
    return None


def strip_list(candidate_list, spacing, depth=LIST_DEPTH):
    """Applies the strip list rule; returns every entry left, superseded ones included, in list order."""
    entries = []
    for score, row, column in candidate_list:
        close = [near(entry.row, entry.column, row, column, spacing) for entry in entries]
        blocked = any(close[i] and entry.state == "active" and entry.score <= score
                      for i, entry in enumerate(entries))

        if blocked:
            if any(close[i] and entry.state in ("held", "spare") and entry.score == score
                   for i, entry in enumerate(entries)):
                if len(entries) >= depth:
                    continue
                state = "spare"
            else:
                if len(entries) >= depth:
                    place = removal(entries, ("superseded", "spare"))
                    if place is None:
                        continue
                    del entries[place]
                state = "held"
        else:
            for i, entry in enumerate(entries):
                if close[i] and entry.state != "superseded" and entry.score > score:
                    entry.state = "superseded"
            if len(entries) >= depth:
                place = removal(entries, ("superseded", "spare", "held"))
                if place is None and entries[-1].score > score:
                    place = len(entries) - 1
                if place is None:
                    continue
                del entries[place]
            state = "active"

        position = sum(1 for entry in entries if entry.score <= score)
        entries.insert(position, Entry(score, row, column, state))
    return entries


def strip_readout(entries):
    return [(entry.score, entry.row, entry.column) for entry in entries]


def merge(readouts, list_depth, spacing):
    """Four-way merge of the strip readouts; returns the kept sites as (score, row, tile column)."""
    heads = [list(readout) for readout in readouts]
    kept = []
    while len(kept) < list_depth:
        best = None
        for strip, readout in enumerate(heads):
            if not readout:
                continue
            score, row, column = readout[0]
            key = (score, row, TILE_COLUMNS * strip + column)
            if best is None or key < best[0]:
                best = (key, strip)
        if best is None:
            break
        key, strip = best
        heads[strip].pop(0)
        if not any(near(site[1], site[2], key[1], key[2], spacing) for site in kept):
            kept.append(key)
    return kept


# Output words

TLAST = 1 << 32
TUSER_FIRST = 1 << 33
TUSER_LIST = 1 << 34
CUT = 1 << 35


@dataclasses.dataclass
class FrameFlags:
    bad_packet: bool = False
    no_settings: bool = False
    gap: bool = False
    framing: bool = False


@dataclasses.dataclass
class WindowFlags:
    bist_drop: bool = False
    early_drop: bool = False
    stray: bool = False
    dropped: int = 0


def status_word(count, frame, window, frame_count):
    word = count & 0x1F
    word |= int(frame.bad_packet) << 5
    word |= int(frame.no_settings) << 6
    word |= int(frame.gap) << 7
    word |= int(frame.framing) << 8
    word |= int(window.bist_drop) << 9
    word |= int(window.early_drop) << 10
    word |= int(window.stray) << 11
    word |= min(window.dropped, 15) << 12
    word |= (frame_count & 0xFF) << 16
    word |= 1 << 31
    return word


def list_word(site):
    score, row, column = site
    return (column & 0x1FF) | ((row & 0x1FF) << 9) | ((score & 0xF) << 18)


def score_beats(bytes_by_strip):
    """Score beats in order, one 32-bit word per beat; bytes_by_strip is (4, 504, 156)."""
    tile = bytes_by_strip[:, :, APRON:APRON + TILE_COLUMNS].astype(np.uint64)
    words = np.zeros((ROWS, TILE_COLUMNS), dtype=np.uint64)
    for strip in range(STRIPS):
        words |= tile[strip] << np.uint64(8 * strip)
    return words.reshape(-1)


@dataclasses.dataclass
class FrameResult:
    first_sample: int
    words: np.ndarray
    cut: bool
    settings: object
    frame_flags: FrameFlags
    window_flags: WindowFlags
    frame_count: int
    sites: list
    readouts: list
    strip_entries: list
    scoring: list


def process_frame(elevation, valid, settings, frame_flags, window_flags, frame_count,
                  list_depth_limit=LIST_DEPTH, keep_scoring=False):
    """elevation (4, 504, 156) uint16 and valid (4, 504, 156) bool; returns the frame's words and lists."""
    if settings is None:
        frame_flags.no_settings = True
        bytes_by_strip = np.full((STRIPS, ROWS, COLUMNS), 0xFF, dtype=np.int64)
        sites, readouts, entries_by_strip, scoring = [], [[] for _ in range(STRIPS)], [], []
    else:
        scoring = [score_strip(elevation[k], valid[k], settings) for k in range(STRIPS)]
        bytes_by_strip = np.stack([result["byte"] for result in scoring])
        entries_by_strip = [strip_list(candidates(result["score"]), settings.spacing, list_depth_limit)
                            for result in scoring]
        readouts = [strip_readout(entries) for entries in entries_by_strip]
        sites = merge(readouts, settings.list_depth, settings.spacing)

    words = list(score_beats(bytes_by_strip).tolist())
    words[0] |= TUSER_FIRST
    words += [list_word(site) | TUSER_LIST for site in sites]
    words.append(status_word(len(sites), frame_flags, window_flags, frame_count) | TUSER_LIST | TLAST)
    return FrameResult(
        first_sample=0, words=np.array(words, dtype=np.uint64), cut=False, settings=settings,
        frame_flags=frame_flags, window_flags=window_flags, frame_count=frame_count, sites=sites,
        readouts=readouts, strip_entries=entries_by_strip,
        scoring=scoring if keep_scoring else [],
    )


# Cycle-level engine

@dataclasses.dataclass
class Stimulus:
    data: np.ndarray
    valid: np.ndarray
    last: np.ndarray
    user: np.ndarray
    reset_n: np.ndarray
    bist_start: np.ndarray

    def __len__(self):
        return len(self.data)


def lanes_from_beats(data, valid):
    """Splits sample beats (in timeline order, 78,624 of them) into four strips of elevation and valid."""
    lanes = np.stack([(data >> np.uint64(16 * k)) & np.uint64(0xFFFF) for k in range(STRIPS)])
    elevation = lanes.astype(np.uint16).reshape(STRIPS, ROWS, COLUMNS)
    present = np.broadcast_to(valid.astype(bool), (STRIPS, SAMPLE_CYCLES)).reshape(STRIPS, ROWS, COLUMNS)
    return elevation, present & (elevation != VOID)


@dataclasses.dataclass
class FinishedFrame:
    result: FrameResult
    last_sample: int


class Engine:
    def __init__(self, stimulus, list_depth_limit=LIST_DEPTH, keep_scoring=False):
        self.stimulus = stimulus
        self.list_depth_limit = list_depth_limit
        self.keep_scoring = keep_scoring
        self.frames = []
        self.events = []
        reset_n = stimulus.reset_n.astype(bool)
        previous = np.concatenate([[False], reset_n[:-1]])
        second = np.concatenate([[False, False], reset_n[:-2]])
        self.taken = reset_n & previous & second

        # A memory test request is a rising edge of bist_start among the taken cycles
        level = stimulus.bist_start.astype(bool) & self.taken
        self.request = level & ~np.concatenate([[False], level[:-1]])
        activity = (~self.taken) | stimulus.valid.astype(bool) | self.request
        self.activity = np.flatnonzero(activity)
        self.clear()

    def clear(self):
        self.phase = "idle"
        self.start = None
        self.last_sample = None
        self.settings = None
        self.window = WindowFlags()
        self.frame_count = 0
        self.bist_pending = False
        self.bist_grant = None
        self.bist_spread = 0
        self.bist_chained = False
        self.bist_done = 0
        self.packet = None
        self.finished = None

    def next_activity(self, cycle):
        index = np.searchsorted(self.activity, cycle)
        return int(self.activity[index]) if index < len(self.activity) else len(self.stimulus)

    def test_running(self, cycle):
        return self.bist_grant is not None and cycle - self.bist_grant <= BIST_MAX_CYCLES

    def run(self):
        cycle = 0
        total = len(self.stimulus)
        while cycle < total:
            cycle = self.step(cycle)
        return self

    def reset(self, cycle):
        if self.finished is not None and cycle <= self.finished.last_sample + MIN_FRAME_GAP:
            self.finished.result.cut = True
            self.finished.result.words |= np.uint64(CUT)
        if self.phase != "idle" or self.bist_grant is not None:
            self.events.append((cycle, "reset", self.phase))
        self.clear()

    def step(self, cycle):
        stimulus = self.stimulus
        if not stimulus.reset_n[cycle]:
            self.reset(cycle)
            return cycle + 1
        if not self.taken[cycle]:
            return cycle + 1

        valid = bool(stimulus.valid[cycle])
        user = bool(stimulus.user[cycle])
        begin = valid and user
        if self.request[cycle]:
            self.bist_pending = True
            self.bist_chained = self.test_running(cycle)

        if self.phase == "packet":
            self.packet.append(cycle)
            if cycle - self.start == PACKET_BEATS - 1:
                self.phase = "samples"
            return cycle + 1

        if self.phase == "samples":
            return self.take_samples(cycle)

        if self.phase == "drop":
            end = self.start + FRAME_CYCLES - 1
            if cycle >= end:
                self.last_sample = end
                self.phase = "gap"
                return cycle + 1
            return min(end, self.next_activity(cycle + 1))

        if self.phase == "gap":
            if cycle <= self.last_sample + MIN_FRAME_GAP:
                if begin:
                    self.drop(cycle, "early")
                elif valid:
                    self.window.stray = True
                    self.events.append((cycle, "stray", "gap"))
                return min(self.last_sample + MIN_FRAME_GAP + 1, self.next_activity(cycle + 1))
            self.phase = "idle"
            self.finished = None

        # idle
        # A request held during a test is granted in the cycle after its bist_done rises, which the model
        # knows only to within the test's length, so that grant is dated at the latest and widened.
        chained_edge = None
        if self.bist_grant is not None and not self.test_running(cycle):
            if self.bist_pending and self.bist_chained and cycle == self.bist_grant + BIST_MAX_CYCLES + 1:
                chained_edge = cycle
            self.bist_grant = None
            self.bist_done = 2
        if begin:
            if self.test_running(cycle):
                age = cycle - self.bist_grant
                if age < BIST_MARGIN or age > BIST_MIN_CYCLES - BIST_MARGIN - self.bist_spread:
                    raise UncertainStimulus(f"frame at {cycle}, {age} cycles after a memory test grant")
                self.drop(cycle, "bist")
            else:
                self.phase = "packet"
                self.start = cycle
                self.packet = [cycle]
                self.finished = None
            return cycle + 1
        if valid:
            self.window.stray = True
            self.events.append((cycle, "stray", "idle"))
        if self.bist_pending and not self.test_running(cycle):
            self.bist_pending = False
            self.bist_chained = False
            self.bist_grant = cycle
            self.bist_spread = BIST_MAX_CYCLES - BIST_MIN_CYCLES if cycle == chained_edge else 0
            self.bist_done = 0
            self.events.append((cycle, "bist_grant", ""))
        if self.test_running(cycle):
            edge = self.bist_grant + BIST_MAX_CYCLES + 1
            return min(edge, self.next_activity(cycle + 1))
        return self.next_activity(cycle + 1)

    def drop(self, cycle, reason):
        self.phase = "drop"
        self.start = cycle
        if reason == "early":
            self.window.early_drop = True
        else:
            self.window.bist_drop = True
        self.window.dropped += 1
        self.events.append((cycle, "drop", reason))

    def take_samples(self, cycle):
        stimulus = self.stimulus
        first = self.start + PACKET_BEATS
        assert cycle == first
        end = first + SAMPLE_CYCLES
        cut = np.flatnonzero(~self.taken[first:min(end, len(stimulus))])
        stop = first + int(cut[0]) if len(cut) else min(end, len(stimulus))
        if stop < end and not len(cut):
            raise UncertainStimulus("stimulus ends inside a frame")
        if stop < end:
            self.finish_frame(stop, cut_at=stop)
            return stop
        self.finish_frame(end - 1)
        self.phase = "gap"
        self.last_sample = end - 1
        return end

    def finish_frame(self, cycle, cut_at=None):
        stimulus = self.stimulus
        first = self.start + PACKET_BEATS
        stop = cut_at if cut_at is not None else first + SAMPLE_CYCLES
        count = stop - first

        data = np.zeros(SAMPLE_CYCLES, dtype=np.uint64)
        valid = np.zeros(SAMPLE_CYCLES, dtype=bool)
        last = np.zeros(SAMPLE_CYCLES, dtype=bool)
        user = np.zeros(SAMPLE_CYCLES, dtype=bool)
        data[:count] = stimulus.data[first:stop]
        valid[:count] = stimulus.valid[first:stop]
        last[:count] = stimulus.last[first:stop]
        user[:count] = stimulus.user[first:stop]
        if self.request[first:stop].any():
            if self.test_running(first):
                raise UncertainStimulus("memory test request while a test runs")
            self.bist_pending = True

        packet = self.packet
        good, settings = decode_packet(stimulus.data[packet], stimulus.valid[packet],
                                       stimulus.last[packet], stimulus.user[packet],
                                       self.list_depth_limit)
        frame = FrameFlags(bad_packet=not good)
        if good:
            self.settings = settings

        timeline_last = (np.arange(SAMPLE_CYCLES) % COLUMNS) == COLUMNS - 1
        taken = np.arange(SAMPLE_CYCLES) < count
        frame.gap = bool((taken & ~valid).any())
        frame.framing = bool((taken & valid & ((last != timeline_last) | user)).any())

        self.frame_count += 1
        elevation, present = lanes_from_beats(data, valid)
        result = process_frame(elevation, present, self.settings, frame, self.window, self.frame_count,
                               self.list_depth_limit, self.keep_scoring)
        self.window = WindowFlags()
        result.first_sample = first
        if cut_at is not None:
            sample_cycle = (first + np.arange(ROWS)[:, None] * COLUMNS
                            + APRON + np.arange(TILE_COLUMNS)[None, :]).reshape(-1)
            keep = int((sample_cycle < cut_at).sum())
            result.words = result.words[:keep] | np.uint64(CUT)
            result.cut = True
        self.frames.append(result)
        self.finished = FinishedFrame(result, first + SAMPLE_CYCLES - 1) if cut_at is None else None
        if cut_at is not None:
            self.phase = "idle"

    def bist_state(self):
        end = len(self.stimulus) - 1
        if self.bist_grant is not None:
            age = end - self.bist_grant
            if age <= BIST_MAX_CYCLES:
                return MASK32
            return 2
        return self.bist_done


def run(stimulus, list_depth_limit=LIST_DEPTH, keep_scoring=False):
    return Engine(stimulus, list_depth_limit, keep_scoring).run()


def expected_words(engine):
    if not engine.frames:
        return np.zeros(0, dtype=np.uint64)
    return np.concatenate([frame.words for frame in engine.frames])


# Case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_stimulus(path):
    lines = read_hex(path)
    counts = [(line & MASK32) if line >> 71 else 1 for line in lines]
    total = sum(counts)
    data = np.zeros(total, dtype=np.uint64)
    flags = np.zeros(total, dtype=np.uint8)
    position = 0
    for line, count in zip(lines, counts):
        if line >> 71:
            flags[position:position + count] = (line >> 64) & 0x18
        else:
            data[position] = line & ((1 << 64) - 1)
            flags[position] = (line >> 64) & 0x1F
        position += count
    return Stimulus(data=data, valid=(flags & 1) > 0, last=(flags & 2) > 0, user=(flags & 4) > 0,
                    reset_n=(flags & 8) > 0, bist_start=(flags & 16) > 0), len(lines)


def check_case(folder):
    """Runs the model on a case's stimulus and compares with its expected and info files."""
    folder = Path(folder)
    stimulus, line_count = read_stimulus(folder / "stimulus.hex")
    engine = run(stimulus)
    words = expected_words(engine)
    expected = np.array(read_hex(folder / "expected.hex"), dtype=np.uint64)
    info = read_hex(folder / "info.hex")
    first = [frame.first_sample for frame in engine.frames]
    mine = [line_count, len(words), engine.bist_state(), len(first)] + first
    problems = []
    if len(expected) != len(words) or not np.array_equal(expected, words):
        problems.append("expected.hex differs")
    if info != mine:
        problems.append("info.hex differs")
    return problems


if __name__ == "__main__":
    failures = 0
    for name in sys.argv[1:]:
        problems = check_case(name)
        print(name, "ok" if not problems else ", ".join(problems))
        failures += bool(problems)
    sys.exit(1 if failures else 0)

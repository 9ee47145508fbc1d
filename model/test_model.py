"""Hand-worked checks of the reference model."""

import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hazard_model as model  # noqa: E402

NEVER = 0xFFFFFFFF
OPEN = model.Settings(
    list_depth=16, spacing=0, weight_slope=1, weight_deviation=1, weight_roughness=1,
    slope_threshold=(NEVER,) * 3, deviation_threshold=(NEVER,) * 3, roughness_threshold=(NEVER,) * 7,
)


def grid():
    return np.indices((model.ROWS, model.COLUMNS))


def score(elevation, settings=OPEN, valid=None):
    if valid is None:
        valid = np.ones(elevation.shape, dtype=bool)
    return model.score_strip(elevation.astype(np.uint16), valid, settings)


# Plane fit

def test_tilted_plane():
    rows, columns = grid()
    result = score(5000 + 3 * columns + 2 * rows)
    inside = (slice(6, 498), slice(6, 150))
    assert result["complete"][inside].all()
    assert (result["count"][inside] == 169).all()
    assert (result["sum"][inside] == 169 * (5000 + 3 * columns + 2 * rows)[inside]).all()
    assert (result["sum_x"][inside] == 3 * 2366).all()
    assert (result["sum_y"][inside] == 2 * 2366).all()
    assert (result["slope"][inside] == 5 * 2366).all()
    assert (result["deviation"][inside] == 0).all()


def test_slope_level_counts_reached_thresholds():
    rows, columns = grid()
    settings = model.Settings(**{**OPEN.__dict__, "slope_threshold": (5 * 2366, 5 * 2366 + 1, 2366)})
    result = score(5000 + 3 * columns + 2 * rows, settings)
    assert (result["slope_level"][100:400, 20:130] == 2).all()


def test_single_rock():
    elevation = np.full((model.ROWS, model.COLUMNS), 1000)
    elevation[200, 70] += 10
    result = score(elevation)
    assert result["deviation"][200, 70] == 168 * 10
    assert result["deviation"][203, 66] == -10
    assert result["deviation"][200, 77] == 0
    assert result["sum_x"][203, 66] == 4 * 10
    assert result["sum_y"][203, 66] == -3 * 10
    assert result["slope"][203, 66] == 7 * 10
    assert result["slope"][200, 70] == 0


def test_levels_and_codes():
    elevation = np.full((model.ROWS, model.COLUMNS), 1000)
    elevation[200, 70] += 10
    settings = model.Settings(
        list_depth=16, spacing=0, weight_slope=0, weight_deviation=2, weight_roughness=1,
        slope_threshold=(NEVER,) * 3, deviation_threshold=(1680, 10, 1681),
        roughness_threshold=(1, 10, 11, 1680, 1681, NEVER, 0),
    )
    result = score(elevation, settings)
    assert result["deviation_level"][200, 70] == 2
    assert result["code"][200, 70] == 5
    assert result["deviation_level"][203, 66] == 1
    assert result["code"][203, 66] == 3
    assert result["partial"][200, 70] == 4
    assert result["roughness"][206, 76] == 5
    assert result["score"][206, 76] == 2 * 1 + 5
    assert result["score"][200, 70] == 4 + 5
    assert result["byte"][200, 70] == 0x59


# Voids and edges

def test_void_rules():
    rows, columns = grid()
    elevation = 2000 + columns
    elevation[100, 60] = model.VOID
    valid = np.ones(elevation.shape, dtype=bool)
    valid[300, 90] = False
    result = score(elevation, OPEN, valid)
    for row, column in ((100, 60), (300, 90)):
        assert not result["complete"][row - 6:row + 7, column - 6:column + 7].any()
        assert result["complete"][row + 7, column]
        assert (result["code"][row - 6:row + 7, column - 6:column + 7] == 15).all()
        assert (result["score"][row - 12:row + 13, column - 12:column + 13] == 15).all()
        assert result["score"][row + 13, column] == 0
        assert result["score"][row, column - 13] == 0
    assert result["count"][100, 60] == 168


def test_edge_rules():
    result = score(np.full((model.ROWS, model.COLUMNS), 700))
    middle = slice(12, 492)
    assert (result["score"][:12] == 15).all() and (result["score"][492:] == 15).all()
    assert (result["score"][middle, 12:144] == 0).all()
    assert (result["score"][middle, :12] == 15).all() and (result["score"][middle, 144:] == 15).all()
    assert (result["byte"][:12] == 0xFF).all()
    assert result["count"][0, 0] == 49


def test_height_does_not_matter():
    bytes_by_height = []
    for height in (0, 1000, 65534):
        elevation = np.full((model.ROWS, model.COLUMNS), height)
        elevation[240, 78] = model.VOID
        settings = model.Settings(**{**OPEN.__dict__, "roughness_threshold": (1, 2, 3, 4, 5, 6, 7)})
        bytes_by_height.append(score(elevation, settings)["byte"])
    assert np.array_equal(bytes_by_height[0], bytes_by_height[1])
    assert np.array_equal(bytes_by_height[0], bytes_by_height[2])


# Candidates and lists

def test_candidates_less_or_equal():
    scores = np.full((model.ROWS, model.COLUMNS), 15)
    scores[100, 40:42] = 3
    scores[100, 43] = 4
    scores[200, 14] = 2
    scores[200, 16] = 5
    scores[300, 140] = 1
    scores[300, 141] = 0
    scores[400, 140] = 6
    found = model.candidates(scores)
    assert found == [(3, 100, 25), (3, 100, 26), (6, 400, 125)], found


def test_list_drop_and_supersede():
    entries = model.strip_list([(5, 100, 10), (5, 105, 12), (3, 104, 15), (4, 100, 22)], spacing=10)
    assert [(e.score, e.row, e.column, e.state) for e in entries] == [
        (3, 104, 15, "active"), (4, 100, 22, "held"), (5, 100, 10, "superseded"), (5, 105, 12, "superseded")]
    assert model.merge([model.strip_readout(entries)], 9, 10) == [(3, 104, 15)]


def test_list_spacing_zero_and_ties():
    entries = model.strip_list([(2, 10, 5), (2, 10, 5), (1, 10, 6), (2, 9, 0)], spacing=0)
    assert model.strip_readout(entries) == [(1, 10, 6), (2, 10, 5), (2, 10, 5), (2, 9, 0)]


def test_full_list_without_superseded():
    sequence = [(5, 0, 0), (6, 0, 20), (7, 0, 40), (8, 0, 60), (6, 0, 80), (7, 0, 100), (9, 0, 120)]
    entries = model.strip_list(sequence, spacing=5, depth=4)
    assert model.strip_readout(entries) == [(5, 0, 0), (6, 0, 20), (6, 0, 80), (7, 0, 40)]


def test_full_list_removes_last_superseded():
    sequence = [(3, 0, 0), (6, 20, 20), (7, 40, 40), (4, 22, 22), (5, 42, 42), (6, 80, 80)]
    entries = model.strip_list(sequence, spacing=5, depth=5)
    assert [(e.score, e.row, e.superseded) for e in entries] == [
        (3, 0, False), (4, 22, False), (5, 42, False), (6, 20, True), (6, 80, False)]


def test_mark_made_by_the_same_candidate_frees_a_place():
    sequence = [(1, 0, 0), (5, 0, 20), (6, 0, 40), (2, 0, 22)]
    entries = model.strip_list(sequence, spacing=5, depth=3)
    assert [(e.score, e.column, e.superseded) for e in entries] == [(1, 0, False), (2, 22, False), (6, 40, False)]


def superseded_sequence():
    sequence = [(9, 60, 85)]
    for row in (150, 250, 350):
        sequence += [(8 - k, row, 25 + 4 * k) for k in range(6)]
    return sequence


def test_superseded_keeps_isolated_site():
    entries = model.strip_list(superseded_sequence(), spacing=24, depth=16)
    assert len(entries) == 16 and sum(e.superseded for e in entries) == 12
    assert model.merge([model.strip_readout(entries)], 16, 24) == [(3, 150, 45), (3, 250, 45), (3, 350, 45), (9, 60, 85)]
    assert all(e.score != 8 for e in entries)


def test_isolated_site_lost_when_nothing_is_superseded():
    entries = model.strip_list(superseded_sequence(), spacing=0, depth=16)
    assert (9, 60, 85) not in model.strip_readout(entries)


def test_superseded_entry_presented_when_its_superseder_leaves_it_clear():
    entries = model.strip_list([(6, 32, 20), (3, 40, 50), (0, 60, 80)], spacing=40)
    assert [e.state for e in entries] == ["active", "superseded", "superseded"]
    assert model.merge([model.strip_readout(entries)], 9, 40) == [(0, 60, 80), (6, 32, 20)]


def test_active_candidate_removes_the_last_held_entry():
    entries = model.strip_list([(1, 0, 0), (2, 0, 3), (5, 0, 40), (6, 0, 80)], spacing=10, depth=3)
    assert [(e.score, e.column, e.state) for e in entries] == [(1, 0, "active"), (5, 40, "active"), (6, 80, "active")]


def test_blocked_candidate_needs_a_free_superseded_or_spare_place():
    entries = model.strip_list([(1, 0, 0), (5, 0, 40), (6, 0, 80), (2, 0, 3)], spacing=10, depth=3)
    assert [(e.score, e.column, e.state) for e in entries] == [(1, 0, "active"), (5, 40, "active"), (6, 80, "active")]


def test_held_entry_of_equal_score_makes_a_blocked_candidate_spare():
    entries = model.strip_list([(1, 0, 0), (2, 0, 5), (2, 0, 6), (3, 0, 7)], spacing=10)
    assert [(e.score, e.column, e.state) for e in entries] == [
        (1, 0, "active"), (2, 5, "held"), (2, 6, "spare"), (3, 7, "held")]


def test_spare_entry_of_equal_score_makes_a_blocked_candidate_spare():
    # (2, 0, 14) is near the spare (2, 0, 9) but not the held (2, 0, 0); the 3 is near only spares of score 2.
    entries = model.strip_list([(1, 0, 5), (2, 0, 0), (2, 0, 9), (2, 0, 14), (3, 0, 13)], spacing=10)
    assert [(e.score, e.column, e.state) for e in entries] == [
        (1, 5, "active"), (2, 0, "held"), (2, 9, "spare"), (2, 14, "spare"), (3, 13, "held")]


def test_spare_candidate_needs_a_free_place():
    # The full list holds the superseded 6, which the spare candidate (2, 0, 6) may not take but the held
    # candidate (3, 0, 7) does.
    sequence = [(1, 0, 0), (2, 0, 5), (6, 0, 80), (4, 0, 82)]
    entries = model.strip_list(sequence, spacing=10, depth=4)
    assert [(e.score, e.column, e.state) for e in entries] == [
        (1, 0, "active"), (2, 5, "held"), (4, 82, "active"), (6, 80, "superseded")]
    entries = model.strip_list(sequence + [(2, 0, 6)], spacing=10, depth=4)
    assert [(e.score, e.column, e.state) for e in entries] == [
        (1, 0, "active"), (2, 5, "held"), (4, 82, "active"), (6, 80, "superseded")]
    entries = model.strip_list(sequence + [(2, 0, 6), (3, 0, 7)], spacing=10, depth=4)
    assert [(e.score, e.column, e.state) for e in entries] == [
        (1, 0, "active"), (2, 5, "held"), (3, 7, "held"), (4, 82, "active")]


def test_held_candidate_takes_a_superseded_then_a_spare_place():
    # Full list: the superseded 4 in place 2 and the spare 6 in the last place.
    sequence = [(1, 0, 0), (4, 0, 40), (3, 0, 42), (6, 0, 5), (6, 0, 6)]
    steps = [
        [(1, 0, "active"), (3, 42, "active"), (4, 40, "superseded"), (6, 5, "held"), (6, 6, "spare")],
        [(1, 0, "active"), (3, 42, "active"), (5, 3, "held"), (6, 5, "held"), (6, 6, "spare")],
        [(1, 0, "active"), (3, 42, "active"), (5, 3, "held"), (6, 5, "held"), (7, 4, "held")],
        [(1, 0, "active"), (3, 42, "active"), (5, 3, "held"), (6, 5, "held"), (7, 4, "held")],
    ]
    for candidate, expected in zip([None, (5, 0, 3), (7, 0, 4), (8, 0, 1)], steps):
        if candidate:
            sequence.append(candidate)
        entries = model.strip_list(sequence, spacing=10, depth=5)
        assert [(e.score, e.column, e.state) for e in entries] == expected, candidate


def test_free_candidate_removes_superseded_spare_held_then_a_worse_last_entry():
    sequence = [(1, 0, 0), (2, 0, 5), (2, 0, 6), (5, 0, 40), (4, 0, 42)]
    steps = [
        [(1, 0, "active"), (2, 5, "held"), (2, 6, "spare"), (4, 42, "active"), (5, 40, "superseded")],
        [(1, 0, "active"), (2, 5, "held"), (2, 6, "spare"), (3, 80, "active"), (4, 42, "active")],
        [(1, 0, "active"), (2, 5, "held"), (3, 80, "active"), (4, 42, "active"), (6, 120, "active")],
        [(1, 0, "active"), (3, 80, "active"), (4, 42, "active"), (5, 160, "active"), (6, 120, "active")],
        [(1, 0, "active"), (3, 80, "active"), (4, 42, "active"), (4, 200, "active"), (5, 160, "active")],
    ]
    last = steps[-1]
    arrivals = [None, (3, 0, 80), (6, 0, 120), (5, 0, 160), (4, 0, 200), (9, 0, 240), (5, 0, 280)]
    for candidate, expected in zip(arrivals, steps + [last, last]):
        if candidate:
            sequence.append(candidate)
        entries = model.strip_list(sequence, spacing=10, depth=5)
        assert [(e.score, e.column, e.state) for e in entries] == expected, candidate


def test_free_candidate_supersedes_a_near_spare_of_worse_score():
    entries = model.strip_list([(1, 0, 10), (3, 0, 2), (3, 0, 11), (3, 0, 18), (2, 0, 25)], spacing=10)
    assert [(e.score, e.column, e.state) for e in entries] == [
        (1, 10, "active"), (2, 25, "active"), (3, 2, "held"), (3, 11, "spare"), (3, 18, "superseded")]


def plain_list(candidate_list, spacing, depth):
    """The strip list rule without held and spare entries: a blocked candidate is dropped."""
    entries = []
    for score, row, column in candidate_list:
        close = [model.near(e.row, e.column, row, column, spacing) for e in entries]
        if any(close[i] and e.state == "active" and e.score <= score for i, e in enumerate(entries)):
            continue
        for i, e in enumerate(entries):
            if close[i] and e.state == "active" and e.score > score:
                e.state = "superseded"
        if len(entries) >= depth:
            superseded = [i for i, e in enumerate(entries) if e.state == "superseded"]
            if superseded:
                del entries[superseded[-1]]
            elif entries[-1].score > score:
                del entries[-1]
            else:
                continue
        entries.insert(sum(1 for e in entries if e.score <= score), model.Entry(score, row, column))
    return entries


def test_active_entries_follow_the_rule_without_held_and_spare_entries():
    random = np.random.default_rng(5)
    for _ in range(3000):
        depth = int(random.integers(2, 10))
        spacing = int(random.integers(0, 9))
        count = int(random.integers(1, 40))
        stream = [(int(s), int(r), int(c)) for s, r, c in zip(random.integers(0, 3, count),
                                                              random.integers(0, 12, count),
                                                              random.integers(0, 12, count))]
        active = [(e.score, e.row, e.column) for e in model.strip_list(stream, spacing, depth) if e.state == "active"]
        plain = [(e.score, e.row, e.column) for e in plain_list(stream, spacing, depth) if e.state == "active"]
        assert active == plain, (stream, spacing, depth)


REVIVAL = model.Settings(
    list_depth=9, spacing=40, weight_slope=3, weight_deviation=0, weight_roughness=0,
    slope_threshold=(2366, 2366 * 3, 2366 * 6), deviation_threshold=(1, 1, 1), roughness_threshold=(1,) * 7,
)


def island_list(islands):
    """Strip 1's list and the merged sites for plane islands (first row, first tile column, rise per column)."""
    rows, columns = grid()
    tile = columns + model.TILE_COLUMNS - model.APRON
    elevation = np.full((model.ROWS, model.COLUMNS), model.VOID)
    for row, column, rise in islands:
        area = (rows >= row) & (rows < row + 30) & (tile >= column) & (tile < column + 30)
        elevation[area] = 20000 + rise * (tile[area] - column)
    result = score(elevation, REVIVAL, elevation != model.VOID)
    found = model.candidates(result["score"])
    entries = model.strip_list(found, REVIVAL.spacing)
    readouts = [[], model.strip_readout(entries), [], []]
    return found, entries, model.merge(readouts, REVIVAL.list_depth, REVIVAL.spacing)


def test_blocked_site_revived_by_a_later_supersede():
    _, _, sites = island_list([(20, 150, 2), (20, 181, 4), (55, 120, 0), (300, 160, 8)])
    assert sites == [(0, 67, 132), (6, 32, 193), (9, 312, 172)]
    assert [model.list_word(site) for site in sites] == [0x008684, 0x1840C1, 0x2670AC]


def test_blocked_plateau_site_revived_as_a_spare_entry():
    found, entries, sites = island_list([(20, 150, 2), (20, 181, 4), (55, 143, 0), (300, 160, 8)])
    assert sites == [(0, 67, 155), (6, 32, 195), (9, 312, 172)]
    assert [model.list_word(site) for site in sites] == [0x00869B, 0x1840C3, 0x2670AC]
    assert [(e.score, e.row, e.column, e.state) for e in entries] == [
        (0, 67, 29, "active"), (0, 67, 30, "held"), (3, 32, 36, "superseded"), (3, 32, 37, "superseded"),
        (3, 32, 38, "superseded"), (3, 32, 39, "superseded"), (6, 32, 69, "spare"), (9, 312, 46, "active"),
        (9, 312, 47, "held")]

    # y's first cell supersedes A's core and x's first two cells, not (32, 69) 40 columns away.
    first_y = found.index((0, 67, 29))
    entries = model.strip_list(found[:first_y + 1], REVIVAL.spacing)
    assert [(e.score, e.column, e.state) for e in entries] == (
        [(0, 29, "active")] + [(3, column, "superseded") for column in range(36, 42)]
        + [(6, 67, "superseded"), (6, 69, "spare")])


def test_merge():
    readouts = [
        [(1, 50, 100), (2, 100, 120)],
        [(1, 50, 100), (2, 100, 0), (2, 300, 60)],
        [(1, 50, 5)],
        [],
    ]
    assert model.merge(readouts, list_depth=16, spacing=10) == [
        (1, 50, 100), (1, 50, 226), (1, 50, 257), (2, 100, 120), (2, 300, 186)]
    assert model.merge(readouts, list_depth=2, spacing=10) == [(1, 50, 100), (1, 50, 226)]
    assert model.merge(readouts, list_depth=16, spacing=63) == [(1, 50, 100), (1, 50, 226), (2, 300, 186)]
    assert model.merge([[], [], [], []], list_depth=16, spacing=0) == []


# Packet and words

def packet_settings():
    return model.Settings(
        list_depth=9, spacing=33, weight_slope=1, weight_deviation=2, weight_roughness=3,
        slope_threshold=(1, 2, 3), deviation_threshold=(4, 5, 6),
        roughness_threshold=(7, 8, 9, 10, 11, 12, 0xFFFFFFFF),
    )


def decode(beats, valid=None, last=None, user=None):
    valid = valid or [1] * 8
    last = last or [0] * 7 + [1]
    user = user or [1] + [0] * 7
    return model.decode_packet(beats, valid, last, user)


def test_packet_round_trip():
    settings = packet_settings()
    beats = model.encode_packet(settings, reserved=(7 << 45) | (3 << 38) | (3 << 30) | 0xFFFFFF)
    assert beats[0] >> 48 == 0x4844
    good, decoded = decode(beats)
    assert good and decoded == settings


def test_packet_check():
    settings = packet_settings()
    beats = model.encode_packet(settings)
    assert not decode(model.encode_packet(settings, key=0x4845))[0]
    assert not decode(model.encode_packet(settings, check_error=1))[0]
    for depth in (0, model.LIST_DEPTH + 1, 31):
        bad = model.Settings(**{**settings.__dict__, "list_depth": depth})
        assert not decode(model.encode_packet(bad))[0]
    assert decode(model.encode_packet(model.Settings(**{**settings.__dict__, "list_depth": model.LIST_DEPTH})))[0]
    assert not decode(beats, valid=[1, 1, 1, 0, 1, 1, 1, 1])[0]
    assert not decode(beats, last=[0, 0, 0, 0, 0, 0, 1, 1])[0]
    assert not decode(beats, last=[0] * 8)[0]
    assert not decode(beats, user=[1, 0, 1, 0, 0, 0, 0, 0])[0]
    flipped = list(beats)
    flipped[3] ^= 1 << 40
    assert not decode(flipped)[0]


def test_words():
    site = (13, 491, 503)
    assert model.list_word(site) == 503 | (491 << 9) | (13 << 18)
    frame = model.FrameFlags(bad_packet=True, gap=True)
    window = model.WindowFlags(bist_drop=True, stray=True, dropped=20)
    assert model.status_word(16, frame, window, 257) == 0x8001FAB0


# Cycle-level engine

def stimulus_of(events, length):
    data = np.zeros(length, dtype=np.uint64)
    valid = np.zeros(length, dtype=bool)
    last = np.zeros(length, dtype=bool)
    user = np.zeros(length, dtype=bool)
    reset_n = np.ones(length, dtype=bool)
    bist = np.zeros(length, dtype=bool)
    reset_n[:4] = False
    for kind, cycle, *rest in events:
        if kind == "frame":
            beats = rest[0]
            last[cycle:cycle + model.FRAME_CYCLES] = False
            data[cycle:cycle + 8] = beats
            valid[cycle:cycle + model.FRAME_CYCLES] = True
            user[cycle] = True
            last[cycle + 7] = True
            last[cycle + 8 + 155:cycle + model.FRAME_CYCLES:156] = True
            data[cycle + 8:cycle + model.FRAME_CYCLES] = 0x1234123412341234
        elif kind == "beat":
            valid[cycle] = True
            user[cycle] = rest[0]
        elif kind == "gap":
            valid[cycle] = False
        elif kind == "reset":
            reset_n[cycle:cycle + rest[0]] = False
        elif kind == "bist":
            bist[cycle] = True
    return model.Stimulus(data, valid, last, user, reset_n, bist)


BAD = model.encode_packet(OPEN, key=0)


def status(frame):
    return int(frame.words[-1]) & 0xFFFFFFFF


def test_engine_no_settings_and_flags():
    first = 10
    second = first + model.FRAME_CYCLES - 1 + 2401
    events = [("beat", 6, False), ("frame", first, BAD), ("gap", first + 8 + 5000),
              ("beat", first + model.FRAME_CYCLES + 3, False), ("frame", second, BAD)]
    engine = model.run(stimulus_of(events, second + model.FRAME_CYCLES + 3000))
    one, two = engine.frames
    assert one.first_sample == first + 8
    assert (one.words[:-1] & np.uint64(0xFFFFFFFF) == np.uint64(0xFFFFFFFF)).all()
    assert int(one.words[0]) >> 32 == 0b010
    assert int(one.words[-1]) >> 32 == 0b101
    assert status(one) == 0x80010000 | 0x20 | 0x40 | 0x80 | 0x800
    assert status(two) == 0x80020000 | 0x20 | 0x40 | 0x800


def test_engine_early_frame():
    first = 10
    early = first + model.FRAME_CYCLES - 1 + 2400
    late = early + model.FRAME_CYCLES - 1 + 2401
    events = [("frame", first, BAD), ("frame", early, BAD), ("frame", late, BAD)]
    engine = model.run(stimulus_of(events, late + model.FRAME_CYCLES + 3000))
    assert [frame.first_sample for frame in engine.frames] == [first + 8, late + 8]
    assert status(engine.frames[1]) == 0x80020000 | 0x60 | 0x400 | 0x1000


def test_engine_reset_release():
    first = 20
    events = [("reset", first - 4, 2), ("beat", first - 1, True), ("frame", first, BAD),
              ("reset", 40000, 3), ("frame", 40005, BAD)]
    engine = model.run(stimulus_of(events, 40005 + model.FRAME_CYCLES + 3000))
    one, two = engine.frames
    assert one.first_sample == first + 8 and one.cut
    assert two.first_sample == 40005 + 8 and not two.cut
    assert status(two) == 0x80010060
    late = [("reset", 100, 3), ("frame", 104, BAD)]
    engine = model.run(stimulus_of(late, 104 + model.FRAME_CYCLES + 3000))
    assert engine.frames == []


def test_engine_memory_test_waits_and_loses_ties():
    first = 10
    end = first + model.FRAME_CYCLES - 1
    second = end + 2401
    events = [("frame", first, BAD), ("bist", first + 1), ("frame", second, BAD), ("bist", second)]
    engine = model.run(stimulus_of(events, second + model.FRAME_CYCLES + 2401 + 6000))
    grants = [cycle for cycle, kind, _ in engine.events if kind == "bist_grant"]
    assert grants == [second + model.FRAME_CYCLES - 1 + 2401]
    assert engine.bist_state() == 2


def test_engine_long_request_is_one_test():
    events = [("bist", cycle) for cycle in (10, 11, 12)] + [("frame", 10 + 5500, BAD)]
    engine = model.run(stimulus_of(events, 10 + 5500 + model.FRAME_CYCLES + 3000))
    grants = [cycle for cycle, kind, _ in engine.events if kind == "bist_grant"]
    assert grants == [10]
    assert status(engine.frames[0]) == 0x80010060
    assert engine.bist_state() == 2


def test_engine_frame_during_memory_test():
    events = [("bist", 10), ("frame", 1010, BAD), ("frame", 1010 + model.FRAME_CYCLES - 1 + 2401, BAD)]
    engine = model.run(stimulus_of(events, 1010 + 2 * model.FRAME_CYCLES + 2401 + 3000))
    assert len(engine.frames) == 1
    assert status(engine.frames[0]) == 0x80010000 | 0x60 | 0x200 | 0x1000


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAILED {name}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

"""The testbench runs: traffic, AXI script and expected results of each."""

import htf_model as hm
import vote_table as vt
from vectors import (Case, Segment, default_config, noise_hit, rng_for, track_hits,
                     sector_register, table_address,
                     OP_IDLE, OP_READ_WRITE, OP_VOTED, OP_CORE_RESET, OP_AXI_RESET, OP_WRITE_LOOSE,
                     OP_RESPONSE_DELAY, OP_READ_LOOSE, OP_WRITE_PAIR, OP_RESET_PULSE, OP_CLEARING_SWEEP,
                     OP_AIM_WRITE, OP_AIM_READ, OP_BEAT_RESET,
                     OP_COUNTERS, SLVERR, DECERR, ANY_RESPONSE,
                     CTRL, STATUS, THRESHOLD, BAND, MERGE, HITS, TRACKS, counter_block)

STEREO_ROUNDS = {1, 3, 5, 8, 10, 12, 14}


def stereo_slot(index):
    """Keep positions that take a stereo hit, seven of sixteen in every lane."""
    return (index // 4 + 5 * (index % 4)) % 16 in STEREO_ROUNDS


def full_window(config, rng, tracks, stagger=0, overflow=2):
    """Hits that fill every sector to exactly 64, with an even lane load.

    Returns (slot, superlayer, phi); slot k is offered on stream k % 2 in cycle
    k // 2 from the start. Sector s receives nothing before cycle stagger * s,
    so each sector has its own quiet time at the end of the window. Track hits
    are placed where their type fits the keep position in every sector they
    reach; noise fills the rest. Each sector is then offered a few hits more,
    which it must drop as full.
    """
    band = config.band
    kept = [0] * 8
    pending = []
    for curvature, phi, dip in tracks:
        pending += track_hits(config, curvature, phi, dip)
    placed = []
    slot = 0

    def sectors_of(superlayer, phi):
        return hm.route(hm.Hit(0, 0, hm.hit_word(0, superlayer, phi)), band)

    while min(kept) < 64:
        cycle = slot // 2
        open_sectors = [s for s in range(8) if kept[s] < 64 and cycle >= stagger * s]
        if not open_sectors:
            slot += 1
            continue
        choice = None
        for j, (superlayer, phi) in enumerate(pending):
            sectors = sectors_of(superlayer, phi)
            if any(s not in open_sectors for s in sectors):
                continue
            fits = all(stereo_slot(kept[s]) == (superlayer % 2 == 1) for s in sectors)
            if fits or min(kept[s] for s in sectors) > 40:
                choice = pending.pop(j)
                break
        if choice is None:
            low = min(kept[s] for s in open_sectors)
            sector = rng.choice([s for s in open_sectors if kept[s] == low])
            stereo = stereo_slot(kept[sector])
            local = rng.randrange(band, 32 - band)
            if rng.random() < 0.3:
                side = rng.choice((-1, 1))
                neighbour = (sector + side) % 8
                if neighbour in open_sectors and stereo_slot(kept[neighbour]) == stereo:
                    local = rng.randrange(0, band) if side < 0 else rng.randrange(32 - band, 32)
            choice = noise_hit(rng, axial=not stereo, phi=sector * 32 + local)
        placed.append((slot, choice[0], choice[1]))
        slot += 1
        for s in sectors_of(*choice):
            kept[s] += 1
    for sector in range(8):
        for _ in range(overflow):
            superlayer, phi = noise_hit(rng, phi=sector * 32 + rng.randrange(band, 32 - band))
            placed.append((slot, superlayer, phi))
            slot += 1
    return placed


def random_tracks(rng, count, curvatures=(7, 8), dips=(3, 4)):
    tracks = []
    while len(tracks) < count:
        candidate = (rng.choice(curvatures), rng.randrange(256), rng.choice(dips))
        if all(hm.circular_distance(candidate[1], t[1]) > 8 for t in tracks):
            tracks.append(candidate)
    return tracks


def light_window(config, rng, tracks, noise):
    pairs = []
    for curvature, phi, dip in tracks:
        pairs += track_hits(config, curvature, phi, dip)
    pairs += [noise_hit(rng) for _ in range(noise)]
    rng.shuffle(pairs)
    return pairs


def workload():
    case = Case("workload", """
Sustained traffic: every sector is offered 66 hits in each of twelve windows
(usual mix of superlayers, four tracks embedded per window). Sector s is fed
from cycle 18 s of the window on, and its VOTED is read once per window in the
quiet time after its last vote.
""")
    config = default_config()
    windows = 12
    offset = 30
    stagger = 18
    segment = Segment(config, first_tag=3, windows=windows)
    rng = rng_for(case.name)
    for w in range(windows):
        for slot, superlayer, phi in full_window(config, rng, random_tracks(rng, 4), stagger):
            segment.add(slot % 2, segment.opening(w) + offset + slot // 2, segment.tag(w), superlayer, phi)
    result = segment.model()
    assert result.certain
    case.segments.append(segment)
    case.setup(segment, check_reset_values=True)
    case.start(0)
    for w, window in enumerate(result.windows):
        assert window.voted == [64] * 8, (w, window.voted)
        steady = 1 if 0 < w < windows - 1 else 0
        for s in range(8):
            following = [h.route for h in result.hits if h.window == w + 1
                         and s in hm.route(h, config.band)]
            quiet_end = min(following) if following else window.opening + 1024
            quiet_from = window.quiet_sector[s]
            assert quiet_end - quiet_from > 40, (w, s, quiet_from, quiet_end)
            case.op(OP_VOTED, cycle=quiet_from + 2, arg=s | (steady << 3), data=window.voted[s],
                    rdata=quiet_end)
    case.finish_segment(segment)
    case.end()
    return case


def reset_core():
    case = Case("reset_core", """
Core reset in the middle of window 2 while hits are offered, tracks leave and a
register write is in flight; a read is issued in the first cycle after the
reset ends. The second segment starts afresh and checks that no vote of the
interrupted window survives. Three more segments, each after a core reset,
write hand-made vote tables that shape single cells of sector 0: maxima next
to equal cells, exact scores after shared hits are flagged, a THRESHOLD of 0,
and a table entry that the reset must clear.
""")
    rng = rng_for(case.name)
    config = default_config(threshold=20)
    first = Segment(config, first_tag=6, windows=3)
    for w in range(3):
        tracks = random_tracks(rng, 3)
        first.add_hits(w, 30, light_window(config, rng, tracks, 60))
        if w < 2:
            first.add_hits(w, 300, light_window(config, rng, random_tracks(rng, 1), 120))
        else:
            first.add_hits(w, 420, light_window(config, rng, random_tracks(rng, 1), 200))
    first.cut = first.opening(2) + 508
    first.pulses = [p for p in first.pulses if p[0] < first.cut + 300]
    first.model()
    assert all(w.certain for w in first.result.windows[:2])
    case.segments.append(first)
    case.setup(first)
    case.start(0)
    case.read(THRESHOLD, 20, cycle=first.opening(1) + 100)
    case.op(OP_WRITE_LOOSE, cycle=first.cut - 3, addr=THRESHOLD, data=16, bresp=ANY_RESPONSE)
    case.op(OP_CORE_RESET, cycle=first.cut, arg=40)
    case.read(STATUS, 0x4, cycle=first.cut + 41)
    case.read(CTRL, 0)
    case.read(THRESHOLD, 16)
    case.read(HITS, 0)

    config = default_config()
    second = Segment(config, first_tag=1, windows=3)
    for w in range(3):
        tracks = random_tracks(rng, 3)
        second.add_hits(w, 30, light_window(config, rng, tracks, 60))
    second.model()
    assert second.result.certain
    case.segments.append(second)
    case.setup(second)
    case.start(1)
    case.finish_segment(second)

    for index, build in enumerate((cell_shapes, shared_hits, zero_threshold)):
        segment = build()
        if build is zero_threshold:
            case.op(OP_IDLE)
            for entry, word in enumerate(dense_table()):
                case.write(0x400 + 4 * entry, word)
        case.op(OP_CORE_RESET, arg=40)
        case.segments.append(segment)
        case.setup(segment)
        case.start(2 + index)
        if segment.stop is not None:
            case.write(CTRL, 0, cycle=segment.stop - 100)
        case.finish_segment(segment)
    case.end()
    return case


def synthetic_config(entries, band, threshold):
    """Config with a hand-made table; entries maps (superlayer, curvature) to its branches."""
    table = [0] * 144
    for (superlayer, curvature), branches in entries.items():
        if len(branches) == 1:
            branches = (branches[0], (0, 0, 0))
        table[16 * superlayer + curvature] = vt.pack(branches)
    return hm.Config(threshold=threshold, band=band, merge=4, table=table)


def track_list(window):
    return [(t[0], t[1], t[2], t[3], t[4]) for t in window.tracks]


def cell_shapes():
    """Single cells, one superlayer for each shape.

    Window 0 holds a cell at dip 6 with an equal cell at dip 5 one curvature
    row up, which must not count as a maximum, and a second pair of votes at
    curvature 4, dip 5 (bank 0). Window 1 votes one cell of curvature 5, dip 2
    twice, far apart in time (bank 1), and one of curvature 10, dip 6.
    Window 2 checks that a superlayer with one entry votes only there, adds a
    cell at curvature 7, dip 1, gives sector 4 two candidates above 127, and
    sector 7 one whose hit lies off every earlier road.
    In the first cycles of window 4, hits of windows 3 and 4 reach one lane in
    the same cycle, in lanes 0 and 1 of sector 0 and lane 2 of sector 4. In
    window 5 one track flags the hit at entry 8 of lane 0 (kept 33rd in sector
    0), and a later one flags the hit at entry 0 of that lane.
    """
    config = synthetic_config({
        (1, 3): ((0, 7, 6),),
        (3, 4): ((0, 7, 5),),
        (5, 5): ((0, 3, 2), (8, 3, 6)),
        (7, 7): ((28, 5, 1),),
        (7, 10): ((0, 5, 6),),
        (0, 6): ((0, 6, 0),),
        (2, 8): ((0, 6, 0),),
        (4, 12): ((0, 5, 0),),
        (6, 14): ((0, 7, 0),),
        (8, 2): ((0, 4, 0),),
    }, band=0, threshold=2)
    s = Segment(config, first_tag=0, windows=6)
    s.add_hits(0, 30, [(1, 20), (1, 20), (3, 20), (3, 20), (3, 8), (3, 8), (2, 28), (4, 28)])
    s.add(0, s.opening(1) + 30, s.tag(1), 5, 12)
    s.add(0, s.opening(1) + 90, s.tag(1), 5, 12)
    s.add(1, s.opening(1) + 40, s.tag(1), 7, 4)
    s.add_hits(2, 30, [(2, 10), (6, 24), (7, 0), (2, 234)] + [(2, 150)] * 23 + [(0, 138)] * 22)
    s.add(0, s.opening(3) + 30, s.tag(3), 0, 150)
    s.add(0, s.opening(3) + 31, s.tag(3), 0, 150)
    for cycle, late_phi, phi in ((4, 16, 2), (6, None, 136), (10, 16, 9), (12, None, 142), (16, 150, 148)):
        if late_phi is not None:
            s.add(0, s.opening(4) + cycle, s.tag(3), 0, late_phi)
        s.add(1, s.opening(4) + cycle, s.tag(4), 8, phi)
    # window 5: entry 8 of lane 0 (keep index 32) is flagged before entry 0
    s.add_hits(5, 30, [(5, 4), (5, 4)] + [(8, 30)] * 30 + [(6, 24)], stream=0)
    result = s.model()
    assert result.certain
    expected = [
        [(0, 20, 3, 6, 14), (0, 8, 4, 5, 14), (0, 28, 8, 0, 6), (0, 28, 12, 0, 5)],
        [(0, 12, 5, 2, 6), (0, 4, 10, 6, 5)],
        [(4, 150, 8, 0, 138), (4, 138, 6, 0, 132), (0, 24, 14, 0, 7), (0, 10, 8, 0, 6), (7, 234, 8, 0, 6),
         (0, 28, 7, 1, 5)],
        [(4, 150, 6, 0, 18), (0, 16, 6, 0, 12)],
        [(0, 2, 2, 0, 4), (0, 9, 2, 0, 4), (4, 136, 2, 0, 4), (4, 142, 2, 0, 4), (4, 148, 2, 0, 4)],
        [(0, 30, 2, 0, 120), (0, 24, 14, 0, 7), (0, 4, 5, 2, 6)],
    ]
    assert [track_list(w) for w in result.windows] == expected, [track_list(w) for w in result.windows]
    return s


def shared_hits():
    """Rescore of sector 0's candidates by hits that they share with accepted tracks.

    A track in sector 1 is accepted first. Its road holds a hit from sector 7
    (band 2) that adds to sector 0's first and fourth candidates. The first is
    accepted next and takes a stereo hit from sector 7, which the second
    candidate shares through its other branch, and a stereo and an axial hit
    that the fourth candidate shares with other offsets and weights. The
    stereo hit lies where the second candidate's empty entry points.
    """
    config = synthetic_config({
        (7, 4): ((12, 4, 3),),
        (7, 8): ((0, 0, 0), (5, 3, 5)),
        (3, 4): ((7, 5, 3),),
        (3, 14): ((23, 3, 1),),
        (2, 4): ((-8, 6, 0),),
        (2, 14): ((8, 2, 0),),
        (1, 4): ((0, 7, 3),),
        (5, 8): ((0, 7, 5),),
        (6, 12): ((0, 7, 0),),
        (8, 14): ((0, 4, 0),),
        (0, 6): ((0, 7, 0),),
        (4, 4): ((11, 2, 0),),
        (4, 6): ((41, 1, 0),),
        (4, 14): ((27, 3, 0),),
    }, band=2, threshold=2)
    s = Segment(config, first_tag=2, windows=1)
    s.add_hits(0, 30, [(7, 254), (3, 3), (2, 18), (1, 10), (1, 10), (5, 3), (5, 3), (6, 20), (6, 20),
                       (8, 26), (4, 255)] + [(0, 40)] * 5)
    s.stop = s.opening(0) + 300
    s.pulses = s.pulses[:1]
    result = s.model()
    assert result.certain
    expected = [(1, 40, 6, 0, 35), (0, 10, 4, 3, 29), (0, 3, 8, 5, 14), (0, 20, 12, 0, 14), (0, 26, 14, 1, 4)]
    assert track_list(result.windows[0]) == expected, track_list(result.windows[0])
    return s


def dense_table():
    """Every entry with weight 1 and offset 0, stereo dips by curvature."""
    words = []
    for superlayer in range(9):
        for curvature in range(16):
            dip = 0 if vt.is_axial(superlayer) else curvature % 8
            words.append(vt.pack(((0, 1, dip), (0, 0, 0))))
    return words


def zero_threshold():
    """THRESHOLD 0, so every sector with an empty bank offers its first cell.

    Sector 0 has one maximum, and its first cell lies beside a voted one. The
    table written before the reset held every entry; one hit of each other
    superlayer in every sector must not vote.
    """
    config = synthetic_config({(0, 0): ((0, 3, 0),), (2, 0): ((0, 5, 0),)}, band=0, threshold=0)
    s = Segment(config, first_tag=5, windows=1)
    quiet = [(superlayer, 32 * sector + 20) for sector in range(8) for superlayer in (1, 3, 4, 5, 6, 7, 8)]
    s.add_hits(0, 30, [(0, 1), (2, 2)] + quiet)
    # Every window that opens would send tracks of empty cells, so run is cleared in the first.
    s.stop = s.opening(0) + 300
    s.pulses = s.pulses[:1]
    result = s.model()
    assert result.certain
    expected = [(0, 2, 0, 0, 5)] + [(sector, 32 * sector, 0, 0, 0) for sector in range(1, 6)]
    assert track_list(result.windows[0]) == expected, track_list(result.windows[0])
    return s


def reset_axi():
    case = Case("reset_axi", """
AXI reset alone during traffic: a write and two counter reads are abandoned,
every AXI output must be low, the core keeps its registers and goes on finding
tracks, and a read is issued in the first cycle after the AXI reset ends.
Then a counter read held through a short core reset is served again when the
core leaves reset, and an AXI reset abandons it while the core serves it. The
AXI reset falls 7 to 10 clk edges after rst_n rises, which meets the read
before the core takes it, in decode, in execute or while the core waits for the
sector's reply, with core resets of 5 and 6 edges and from both clk phases of
the start. A read issued in the first cycle after the AXI reset ends must
return its own register, never the abandoned read's data, in each of the two
clk phases of the AXI reset.
""")
    rng = rng_for(case.name)
    config = default_config()
    segment = Segment(config, first_tag=0, windows=4)
    for w in range(4):
        segment.add_hits(w, 30, light_window(config, rng, random_tracks(rng, 3), 80))
    segment.model()
    assert segment.result.certain
    case.segments.append(segment)
    case.setup(segment)
    case.start(0)
    at = segment.opening(1) + 300
    case.op(OP_WRITE_LOOSE, cycle=at - 2, addr=MERGE, data=4, bresp=ANY_RESPONSE)
    case.op(OP_AXI_RESET, cycle=at, arg=24)
    case.read(CTRL, 1, cycle=at + 25)
    case.read(STATUS, 0x2, mask=0x3)
    for window, lead in ((2, 8), (3, 14)):
        at = segment.opening(window) + 300
        case.op(OP_READ_LOOSE, cycle=at - lead, addr=sector_register(5, 2))
        case.op(OP_AXI_RESET, cycle=at, arg=24)
        case.read(MERGE, 4, cycle=at + 25)
    case.finish_segment(segment)

    # abandoned access after a core reset
    # The held read waits in the slave through the core reset, and the top
    # takes it again eight edges after rst_n rises. The read issued after a
    # two-cycle AXI reset reaches the core about eight edges after the slave
    # drops the held one, so a late acknowledge of the abandoned read can only
    # meet it when the AXI reset falls within a cycle or two of the release.
    # The sequencer's steps, the sector's reply time and the slave's latency
    # are not fixed by the interface, so we sweep the AXI reset over four edges
    # around the release, and core resets of 5 and 6 edges put the release on
    # either phase of axi_clk.
    # Idle comes about 1,024 cycles after run is cleared. The sweep starts
    # later, since an operation whose cycle has passed runs at once.
    case.start(1)
    case.write(CTRL, 0)
    case.op(OP_IDLE)
    sweep = [(phase, length, offset) for phase in (0, 1) for length in (5, 6) for offset in range(7, 11)]
    for index, (phase, length, offset) in enumerate(sweep):
        start = 1500 + 100 * index + phase
        register, value = ((THRESHOLD, 16), (MERGE, 4))[index % 2]
        case.op(OP_READ_LOOSE, cycle=start, addr=sector_register(5, 2))
        case.op(OP_CORE_RESET, cycle=start + 6, arg=length)
        case.op(OP_AXI_RESET, cycle=start + 6 + length + offset, arg=2)
        case.read(register, value)
    case.read(THRESHOLD, 16)
    case.read(MERGE, 4)
    case.end()
    return case


def window_events():
    case = Case("window_events", """
Window intake: stream 1 skewed by 0, 8 and 60 cycles, next-window tags held
in the input buffer with and without a hit behind them, previous-window tags
inside and outside the first 64 cycles and in the first window, stray tags and
invalid superlayers with every tag, win_start pulses off the timer or with a
wrong tag, and hits of the previous window near the vote deadline (some surely
voted, some surely dropped).
""")
    rng = rng_for(case.name)
    config = default_config()
    windows = 8
    segment = Segment(config, first_tag=5, windows=windows)
    s = segment

    # skewed streams, windows 0 to 5
    for w, skew in ((0, 0), (1, 0), (2, 8), (3, 8), (4, 60), (5, 60)):
        pairs = light_window(config, rng, random_tracks(rng, 3), 40)
        for i, (superlayer, phi) in enumerate(pairs):
            stream = i % 2
            cycle = 80 + 3 * (i // 2) + (skew if stream else 0)
            s.add(stream, s.opening(w) + cycle, s.tag(w), superlayer, phi)
    # window 5: stream 1 runs late into window 6 with the old tag (axial, voted)
    for i, phi in enumerate((20, 90, 150, 230)):
        s.add(1, s.opening(5) + 460 + 12 * i, s.tag(5), 2 * (i % 5), phi)

    # window 0: a previous-window tag has no open window and is late
    s.add(0, s.opening(0) + 20, (s.tag(0) - 1) % 8, 0, 30)

    # next-window tag held in stream 0's buffer from cycle 300 of window 2 until
    # window 3 opens, with one hit taken behind it and one kept out
    s.add(0, s.opening(2) + 300, s.tag(3), 0, 100)
    s.add(0, s.opening(2) + 301, s.tag(3), 2, 101)
    s.add(0, s.opening(2) + 330, s.tag(3), 4, 102)
    s.add(1, s.opening(2) + 305, s.tag(2), 4, 40)

    # window 3: previous tag inside and after the first 64 cycles, stray tags
    s.add(1, s.opening(3) + 20, s.tag(2), 0, 200)
    s.add(1, s.opening(3) + 63, s.tag(2), 4, 201)
    s.add(1, s.opening(3) + 64, s.tag(2), 6, 60)
    s.add(1, s.opening(3) + 200, s.tag(2), 8, 61)
    s.add(0, s.opening(3) + 210, (s.tag(3) + 3) % 8, 0, 10)
    s.add(0, s.opening(3) + 211, (s.tag(3) + 4) % 8, 1, 11)
    s.add(0, s.opening(3) + 212, s.tag(3), 9, 12)
    s.add(0, s.opening(3) + 213, s.tag(3), 15, 13)
    s.add(0, s.opening(3) + 214, s.tag(4), 10, 14)     # invalid before next-window: not held
    s.add(0, s.opening(3) + 215, s.tag(2), 11, 15)     # invalid before late
    s.add(0, s.opening(3) + 216, s.tag(3), 2, 16)
    s.add(0, s.opening(3) + 30, s.tag(2), 13, 17)      # invalid before previous-window

    # held hits with nothing taken behind them (stream 0, window 4) and with a
    # previous-window hit behind them (stream 1, window 6)
    s.add(0, s.opening(4) + 400, s.tag(5), 0, 120)
    s.add(0, s.opening(4) + 410, s.tag(5), 1, 121)
    s.add(0, s.opening(4) + 411, s.tag(5), 2, 122)
    s.add(1, s.opening(6) + 300, s.tag(7), 2, 180)
    s.add(1, s.opening(6) + 301, s.tag(6), 4, 181)
    s.add(1, s.opening(6) + 305, s.tag(7), 6, 182)

    # window 6: previous-window hits near the deadline, after the window 5 stragglers
    s.add(0, s.opening(6) + 12, s.tag(5), 0, 170)     # axial, cycle 524 of window 5: voted
    s.add(0, s.opening(6) + 36, s.tag(5), 3, 110)     # stereo, cycle 548: dropped
    s.add(0, s.opening(6) + 52, s.tag(5), 6, 250)     # axial, cycle 564: dropped
    s.add_hits(6, 120, light_window(config, rng, random_tracks(rng, 2), 30))
    s.add_hits(7, 100, light_window(config, rng, random_tracks(rng, 2), 30))
    for stream in (0, 1):
        mine = sorted((h for h in s.hits if h.stream == stream), key=lambda h: h.offer)
        s.hits = [h for h in s.hits if h.stream != stream] + mine

    # win_start off the timer, with a wrong tag, and one missing
    s.pulses.append((s.opening(4) + 100, s.tag(4)))
    s.pulses = [(c, t if c != s.opening(5) else (t + 1) % 8) for c, t in s.pulses]
    s.pulses = [p for p in s.pulses if p[0] != s.opening(6)]
    s.pulses.sort()
    s.model()
    result = s.result
    assert result.certain, result.uncertain_hits
    assert result.counters["SYNC_ERRORS"] == 2
    assert sum(sc[3] for sc in result.sector_counts) >= 2
    held = [h for h in s.hits if h.take >= 0 and h.route > h.take]
    assert len(held) == 5, [(h.take, h.route) for h in held]
    assert result.counters["LATE"] >= 2
    case.segments.append(s)
    case.setup(s)
    case.start(0)
    case.finish_segment(s)
    case.end()
    return case


def separated_tracks(rng, count, curvatures=(7, 8)):
    """Tracks in distinct sectors, well inside them."""
    sectors = rng.sample(range(8), count)
    return [(rng.choice(curvatures), s * 32 + rng.randrange(8, 24), rng.choice((3, 4)))
            for s in sectors]


def backpressure():
    case = Case("backpressure", """
Output backpressure: trk_ready is held low for 3,000 cycles twice. Windows
carry six tracks, so the output FIFO takes two windows and the selector must
drop whole windows until it drains. In the second stall two windows of five
tracks and one of six fill the FIFO to its 16 entries.
""")
    rng = rng_for(case.name)
    config = default_config()
    windows = 16
    segment = Segment(config, first_tag=2, windows=windows)
    # windows 7 and 8 carry five tracks, so window 9 fills the FIFO to 16 during the second stall
    for w in range(windows):
        count = 5 if w in (7, 8) else 6
        segment.add_hits(w, 30, light_window(config, rng, separated_tracks(rng, count), 20))
    segment.ready = [(0, 1),
                     (segment.opening(1) + 150, 0), (segment.opening(1) + 3150, 1),
                     (segment.opening(8) + 150, 0), (segment.opening(8) + 3150, 1)]
    for w in (14, 15):
        for i in range(40):
            segment.ready.append((segment.opening(w) + 300 + 7 * i, i % 2))
    segment.ready.append((segment.opening(16) + 300, 1))
    segment.model()
    result = segment.result
    assert result.certain
    assert all(len(w.tracks) == (5 if w.index in (7, 8) else 6) for w in result.windows if not w.dropped)
    assert not any(result.windows[w].dropped for w in (7, 8, 9))
    assert result.counters["WINDOWS_DROPPED"] >= 6, result.counters
    case.segments.append(segment)
    case.setup(segment)
    case.start(0)
    case.finish_segment(segment, end=segment.opening(16) + 1300)
    case.end()
    return case


def deadline():
    case = Case("deadline", """
Vote deadline: window 1 sends a burst of stereo hits to sector 3 so that its
lanes surely drop the last hits, which form a stereo-only track that must not
be found. Window 2 ends with a late burst in sector 5, and windows 3 and 4
carry all-stereo traffic that overloads every sector; there the bench checks
VOTED + DROPPED_DEADLINE == KEPT and bounds rather than exact tracks.
""")
    rng = rng_for(case.name)
    config = default_config()
    windows = 5
    s = Segment(config, first_tag=4, windows=windows)
    s.add_hits(0, 30, light_window(config, rng, random_tracks(rng, 3), 60))

    # window 1: 60 stereo hits in sector 3, then a stereo-only track
    burst = [noise_hit(rng, axial=False, phi=3 * 32 + rng.randrange(20, 28)) for _ in range(56)]
    hidden = track_hits(config, 7, 3 * 32 + 8, 4, superlayers=(1, 3, 5, 7)) * 2
    assert len(hidden) == 8
    alone = Segment(config, first_tag=0, windows=1)
    alone.add_hits(0, 30, hidden)
    assert any(t[1] == 104 for t in alone.model().windows[0].tracks)
    s.add_hits(1, 100, burst + hidden)
    s.add_hits(1, 200, light_window(config, rng, [(8, 6 * 32 + 12, 4)], 10))

    # window 2: late burst in sector 5
    s.add_hits(2, 30, light_window(config, rng, random_tracks(rng, 2), 40))
    late = [noise_hit(rng, phi=5 * 32 + rng.randrange(6, 26)) for _ in range(30)]
    s.add_hits(2, 440, late + track_hits(config, 8, 5 * 32 + 20, 4))

    # windows 3 and 4: all stereo
    for w in (3, 4):
        pairs = [noise_hit(rng, axial=False, phi=(i % 8) * 32 + rng.randrange(32))
                 for i in range(560)]
        for curvature, phi, dip in random_tracks(rng, 3):
            pairs[40:40] = track_hits(config, curvature, phi, dip, superlayers=(1, 3, 5, 7))
        s.add_hits(w, 90, pairs)
    s.model()
    result = s.result
    w1 = result.windows[1]
    assert w1.certain and not any(abs(t[1] - 104) < 3 for t in w1.tracks), w1.tracks
    assert result.sector_counts[3][3] >= 8
    assert not result.windows[3].certain
    case.segments.append(s)
    case.setup(s)
    case.start(0)
    case.finish_segment(s)
    case.end()
    return case


def scores_config():
    case = Case("scores_config", """
Scores: two tracks of different score in one sector, two tracks of equal
score in two sectors, a pile of identical hits that saturates its cells (one
maximum, then the rescore clamps at zero), and tracks sharing hits (in sectors
2 and 5). Writes to
TABLE, THRESHOLD, BAND and MERGE while running end with SLVERR and change
nothing. Run is cleared while window 4 is open: hits offered afterwards wait,
the timer stops and window 4 still sends its tracks. Run is set again while
window 4 is active, so the next pulses are ignored until it has ended; the
pulse after that starts the timer anew with its own window number, and the
waiting hits are taken. Once run is cleared again and the block is idle, the
same writes are taken.
""")
    rng = rng_for(case.name)
    config = default_config()
    s = Segment(config, first_tag=7, windows=7)
    # window 0: a full and a partial track in sector 2, plus noise elsewhere
    strong = track_hits(config, 7, 2 * 32 + 8, 4)
    weak = track_hits(config, 8, 2 * 32 + 22, 4, superlayers=(0, 1, 2, 3, 4))
    s.add_hits(0, 30, strong + weak + [noise_hit(rng, phi=rng.choice((0, 4, 5, 6)) * 32 + rng.randrange(32))
                                       for _ in range(20)])
    # window 1: equal tracks in sectors 6 and 1 (sector 1 must win the tie)
    s.add_hits(1, 30, track_hits(config, 8, 6 * 32 + 15, 4) + track_hits(config, 8, 1 * 32 + 15, 4))
    # window 2: saturation
    pile = track_hits(config, 7, 4 * 32 + 12, 4) * 4 + [(0, 4 * 32 + 13)] * 30
    s.add_hits(2, 30, pile)
    # window 3: two tracks sharing their inner hits
    shared = (track_hits(config, 7, 5 * 32 + 10, 4) + track_hits(config, 7, 2 * 32 + 10, 4)
              + track_hits(config, 7, 2 * 32 + 10, 4, superlayers=(5, 6, 7)))
    other = (track_hits(config, 8, 5 * 32 + 12, 4, superlayers=(2, 3, 4, 5, 6, 7, 8))
             + track_hits(config, 8, 2 * 32 + 12, 4, superlayers=(2, 3, 4, 5, 6, 7, 8))
             + track_hits(config, 8, 2 * 32 + 12, 4, superlayers=(5, 6, 7)))
    s.add_hits(3, 30, shared + other + track_hits(config, 6, 0 * 32 + 16, 3))
    s.add_hits(4, 30, light_window(config, rng, random_tracks(rng, 4), 100))

    # stop in window 4, restart while it is still active
    stop = s.opening(4) + 200
    restart = s.opening(4) + 400
    s.stop = stop + 100
    s.restart = restart + 100
    waiting = [(0, 40), (2, 41), (4, 150), (1, 151)]
    s.add_hits(4, 300, waiting)
    second_start = s.opening(4) + 1100
    second_tag = s.tag(4)
    s.pulses = [p for p in s.pulses if p[0] < stop]
    s.pulses += [(s.opening(4) + 512, s.tag(5)), (s.opening(4) + 900, 6)]
    s.pulses += [(second_start + 512 * w, (second_tag + w) % 8) for w in range(3)]
    for w in range(2):
        for pair_index, (superlayer, phi) in enumerate(light_window(config, rng, random_tracks(rng, 2), 20)):
            s.add(pair_index % 2, second_start + 512 * w + 30 + pair_index // 2, second_tag + w,
                  superlayer, phi)
    final_stop = second_start + 512 + 200
    s.model()
    result = s.result
    timer = result.timer
    assert result.certain and len(result.windows[4].tracks) >= 3
    assert timer.epochs[1].start == second_start and timer.first_of_run(5)
    assert all(w.tracks for w in result.windows[5:])
    late_takes = sorted(h.take for h in s.hits if h.offer >= s.opening(4) + 300 and h.offer < second_start)
    assert late_takes == [second_start + 3] * 2 + [second_start + 4] * 2, late_takes
    assert result.counters["SYNC_ERRORS"] == 0
    w0 = [t for t in result.windows[0].tracks if t[0] == 2]
    assert len(w0) == 2 and w0[0][4] > w0[1][4], result.windows[0].tracks
    w1 = result.windows[1].tracks
    assert len(w1) >= 2 and w1[0][4] == w1[1][4] and w1[0][0] == 1, w1
    assert result.windows[2].tracks[0][4] == 255
    case.segments.append(s)
    case.setup(s)
    case.start(0)
    during = s.opening(1) + 200
    bad_entry = 0x7FFFFFF
    case.write(table_address(0, 7), bad_entry, bresp=SLVERR, cycle=during)
    case.write(table_address(1, 8), bad_entry, bresp=SLVERR)
    case.write(THRESHOLD, 1, bresp=SLVERR)
    case.write(BAND, 15, bresp=SLVERR)
    case.write(MERGE, 0, bresp=SLVERR)
    case.read(THRESHOLD, 16)
    case.read(BAND, 4)
    case.read(MERGE, 4)
    case.read(STATUS, 0x2, mask=0x7)
    case.write(CTRL, 0, cycle=stop)
    case.read(STATUS, 0x0, mask=0x7)
    case.write(CTRL, 1, cycle=restart)
    case.read(STATUS, 0x0, mask=0x7, cycle=s.opening(4) + 1060)
    case.read(STATUS, 0x2, mask=0x7, cycle=second_start + 20)
    case.write(CTRL, 0, cycle=final_stop)
    case.finish_segment(s)
    case.op(OP_IDLE)
    case.read(STATUS, 0x1, mask=0x7)
    case.write(THRESHOLD, 0x21)
    case.write(BAND, 7)
    case.write(MERGE, 0)
    case.write(table_address(0, 7), config.table[7])
    case.read(THRESHOLD, 0x21)
    case.read(BAND, 7)
    case.read(MERGE, 0)
    case.read(table_address(0, 7), 0, rresp=SLVERR)
    case.end()
    return case


def edges():
    case = Case("edges", """
Tracks on every sector edge, the edge between sectors 7 and 0 included, with
the track on either side of the edge; each leaves once.
""")
    rng = rng_for(case.name)
    config = default_config()
    s = Segment(config, first_tag=0, windows=4)
    for w in range(4):
        pairs = []
        for edge in (w, w + 4):
            high = edge * 32 + 31
            low = (edge * 32 + 32) % 256
            phi = high if (edge + w) % 2 else low
            pairs += track_hits(config, rng.choice((7, 8)), phi, 4)
        pairs += [noise_hit(rng) for _ in range(12)]
        s.add_hits(w, 40, pairs)
    s.model()
    result = s.result
    assert result.certain
    for window in result.windows:
        assert len(window.tracks) >= 2, window.tracks
    case.segments.append(s)
    case.setup(s)
    case.start(0)
    case.finish_segment(s)
    case.end()
    return case


def loopers():
    case = Case("loopers", """
Loopers with the band at 15 and the threshold at 7: second branches offset by
one phi bin (towards sectors s+3, s+4 and s+5, one across a sector edge), a
weaker straight track accepted after a merge,
two straight back-to-back tracks of opposite charge that must not be merged,
a curler whose outer hits lie two sectors away (their votes are lost), and a
second branch that loses score to an earlier track before it is merged (the
track word carries its score when merged).
""")
    config = default_config(band=15, threshold=7)
    s = Segment(config, first_tag=2, windows=5)
    # window 0: looper at sector 0 with its branch in sector 4, one bin up, and a
    # weaker track in sector 7 whose stereo hit is kept first there (lane 0)
    s.add_hits(0, 30, track_hits(config, 7, 240, 4, superlayers=(1, 0)), stream=0)
    s.add_hits(0, 40, track_hits(config, 3, 20, 3) + track_hits(config, 12, 20 + 128 + 1, 3))
    # window 1: looper across an edge (sector 1 local 31, branch in sector 6 local 0),
    # and one whose branch lies in sector s+3 at the neighbouring curvature
    s.add_hits(1, 40, track_hits(config, 3, 63, 3) + track_hits(config, 12, 63 + 128 + 1, 3)
               + track_hits(config, 3, 96, 3) + track_hits(config, 13, 96 + 128 - 1, 3))
    # window 2: straight back-to-back tracks, sector 1 phi 10 c 7 and sector 5 phi 10 c 8
    s.add_hits(2, 40, track_hits(config, 7, 32 + 10, 4) + track_hits(config, 8, 5 * 32 + 10, 4))
    # window 3: a curler seen at every superlayer it reaches
    curler = []
    kappa = vt.curvature(1)
    for l in range(9):
        r = vt.radius(l)
        if abs(kappa) * r / 2 >= 1:
            continue
        azimuth = vt.hit_azimuth(2 * 32 * vt.BIN_RAD + 16 * vt.BIN_RAD, kappa, r)
        curler.append((l, int(round(azimuth / vt.BIN_RAD)) % 256))
    assert any(hm.circular_distance(phi, 80) > 40 for _, phi in curler)
    s.add_hits(3, 40, curler)
    # window 4: a straight track accepted first flags an inner hit of the
    # looper's second branch, which is then merged with its lowered score
    s.add_hits(4, 40, track_hits(config, 3, 20, 3) + track_hits(config, 12, 149, 3)
               + track_hits(config, 7, 141, 4))
    s.model()
    result = s.result
    assert result.certain
    w0 = result.windows[0].tracks
    assert w0 and w0[0][5] is not None, w0
    assert [t[0] for t in w0] == [0, 7] and w0[1][4] == 12, w0
    w1 = result.windows[1].tracks
    assert len(w1) == 2 and all(t[5] is not None for t in w1), w1
    w2 = result.windows[2].tracks
    assert len(w2) == 2 and all(t[5] is None for t in w2), w2
    w4 = result.windows[4].tracks
    assert len(w4) == 2 and w4[0][5] is None and w4[1][5] is not None, w4
    assert 0 < w4[1][5].score < w0[0][5].score, (w4, w0)
    case.segments.append(s)
    case.setup(s)
    case.start(0)
    case.finish_segment(s)
    case.end()
    return case


def axi():
    case = Case("axi", """
AXI4-Lite slave: STATUS while the banks are cleared, reset values, unused bits,
unmapped and unaligned addresses (DECERR, also with a partial strobe),
read-only registers and TABLE reads (SLVERR), partial strobes (SLVERR, no
change), write address and data in different cycles, two writes whose data
beats both go ahead of their addresses, and a read and a write of
one register in the same cycle, also with the write data late (the write is
served first), and responses held by bready and rready low. A short run
follows with a changed threshold.
""")
    rng = rng_for(case.name)
    config = default_config(threshold=0x14)
    s = Segment(config, first_tag=4, windows=2)
    for w in range(2):
        s.add_hits(w, 30, light_window(config, rng, random_tracks(rng, 3), 60))
    s.model()
    assert s.result.certain

    case.read(STATUS, 0x4)
    case.op(OP_IDLE)
    case.reset_values()
    for addr, strobe in ((0x001, 0xF), (0x00A, 0x3), (0x023, 0x8), (0x105, 0xF), (0x406, 0xC), (0x014, 0x1)):
        case.read(addr, 0, mask=0, rresp=DECERR)
        case.write(addr, 0x0000000F, bresp=DECERR, strb=strobe)
    for addr in (0x014, 0x018, 0x01C, 0x038, 0x0FC, 0x110, 0x11C, 0x1F0, 0x200, 0x3FC, 0x640, 0xFFC):
        case.read(addr, 0, mask=0, rresp=DECERR)
        case.write(addr, 0x12345678, bresp=DECERR)
    for addr in (STATUS, HITS, TRACKS, sector_register(3, 2), sector_register(7, 0)):
        case.write(addr, 0xFFFFFFFF, bresp=SLVERR)
    case.read(STATUS, 1)
    case.read(HITS, 0)
    case.read(table_address(4, 4), 0, rresp=SLVERR)
    for strobe in (0x0, 0x1, 0x7, 0xE):
        case.write(THRESHOLD, 0x55, bresp=SLVERR, strb=strobe)
        case.write(CTRL, 1, bresp=SLVERR, strb=strobe)
    case.read(THRESHOLD, 16)
    case.read(CTRL, 0)
    case.write(THRESHOLD, 0xFFFFFF42)
    case.read(THRESHOLD, 0x42)
    case.op(OP_WRITE_PAIR, addr=THRESHOLD, data=0x44, addr2=MERGE, rdata=0x2)
    case.read(THRESHOLD, 0x44)
    case.read(MERGE, 0x2)
    case.write(MERGE, 0x4)
    case.write(BAND, 0xFFFFFFF9, skew=3)
    case.read(BAND, 0x9)
    case.write(MERGE, 0xFFFFFFF2, skew=0x80 | 4)
    case.read(MERGE, 0x2)
    case.write(CTRL, 0xFFFFFFFE)
    case.read(CTRL, 0)
    case.op(OP_READ_WRITE, addr=THRESHOLD, data=0x37, addr2=THRESHOLD, rdata=0x37, rmask=0xFFFFFFFF)
    case.op(OP_READ_WRITE, addr=BAND, data=0x4, addr2=BAND, rdata=0x4, rmask=0xFFFFFFFF)
    case.op(OP_READ_WRITE, addr=MERGE, data=0x4, addr2=MERGE, rdata=0x4, rmask=0xFFFFFFFF)
    case.read(THRESHOLD, 0x37)
    case.op(OP_READ_WRITE, arg=6, addr=MERGE, data=0x3, addr2=MERGE, rdata=0x3, rmask=0xFFFFFFFF)
    case.op(OP_READ_WRITE, arg=1, addr=MERGE, data=0x4, addr2=MERGE, rdata=0x4, rmask=0xFFFFFFFF)
    case.op(OP_RESPONSE_DELAY, arg=5)
    case.write(BAND, 0x6)
    case.read(BAND, 0x6)
    case.write(STATUS, 0, bresp=SLVERR)
    case.read(0x0FC, 0, mask=0, rresp=DECERR)
    case.op(OP_READ_WRITE, addr=BAND, data=0x4, addr2=BAND, rdata=0x4, rmask=0xFFFFFFFF)
    case.op(OP_RESPONSE_DELAY, arg=0)

    case.segments.append(s)
    case.setup(s)
    case.start(0)
    case.read(STATUS, 0x2, mask=0x7, cycle=s.opening(1) + 10)
    case.read(CTRL, 1)
    case.read(THRESHOLD, 0x14)
    case.op(OP_READ_WRITE, addr=CTRL, data=1, addr2=CTRL, rdata=1, rmask=0xFFFFFFFF)
    case.write(STATUS, 0, bresp=SLVERR)
    case.read(0x7F0, 0, mask=0, rresp=DECERR)
    case.finish_segment(s)
    case.end()
    return case


def shapes():
    case = Case("shapes", """
Hand-made vote tables after core resets, one segment each. A diagonal of
three cells with falling scores in the last curvature row of a peak-finder
group gives one maximum, in four sectors. Two maxima in one phi bin whose
scores differ by one, one of them in the row held over from the group before,
both leave as tracks. Roads at curvature 6 flag hits that a candidate at
curvature 2 shares, in sectors 2 and 3, where the shared hits are the first
of their lane in a window that opens while the lane's hits of the window
before have all been fetched.
""")
    for index, build in enumerate((falling_diagonal, stacked_maxima, shared_first_hits)):
        segment = build()
        if index:
            case.op(OP_CORE_RESET, arg=40)
        case.segments.append(segment)
        case.setup(segment)
        case.start(index)
        case.finish_segment(segment)
    case.end()
    return case


def falling_diagonal():
    """Cells 7, 6 and 5 at (7, p, 2), (7, p + 1, 3) and (7, p + 2, 4).

    Curvature 7 is the last row of its group. Only the first cell is a
    maximum, and the third is two bins away from it, so a false maximum there
    would survive the removal around the accepted track.
    """
    config = synthetic_config({
        (1, 7): ((0, 7, 2), (1, 6, 3)),
        (3, 7): ((2, 5, 4),),
    }, band=0, threshold=2)
    s = Segment(config, first_tag=3, windows=1)
    s.add_hits(0, 30, [(superlayer, 32 * sector + 10) for sector in (0, 2, 4, 6) for superlayer in (1, 3)])
    result = s.model()
    assert result.certain
    expected = [(sector, 32 * sector + 10, 7, 2, 7) for sector in (0, 2, 4, 6)]
    assert track_list(result.windows[0]) == expected, track_list(result.windows[0])
    return s


def stacked_maxima():
    """Maxima 6 at (7, p, 1) and (11, p, 1), 7 at (10, p, 6) and (15, p, 6).

    Curvatures 7 and 11 reach the scans of the next groups from the line
    buffer, each meeting a maximum of one more in the same phi bin there.
    Sectors 2 and 6 hold them all, so the last two of the eight stay behind.
    """
    config = synthetic_config({
        (7, 7): ((0, 6, 1),),
        (1, 11): ((0, 6, 1),),
        (5, 10): ((0, 7, 6),),
        (3, 15): ((0, 7, 6),),
    }, band=0, threshold=2)
    s = Segment(config, first_tag=6, windows=1)
    s.add_hits(0, 30, [(superlayer, 32 * sector + 20) for sector in (2, 6) for superlayer in (7, 1, 5, 3)])
    result = s.model()
    assert result.certain
    expected = [(2, 84, 10, 6, 7), (2, 84, 15, 6, 7), (6, 212, 10, 6, 7), (6, 212, 15, 6, 7),
                (2, 84, 7, 1, 6), (2, 84, 11, 1, 6)]
    assert track_list(result.windows[0]) == expected, track_list(result.windows[0])
    return s


def shared_first_hits():
    """A road at curvature 6 takes back hits that a candidate at curvature 2 shares.

    Window 1 gives each lane of sectors 2 and 3 one or two hits that vote
    nothing. Window 2 opens before window 1 is purged, and its first four
    hits in each sector, one per lane, vote (6, g, 1) and (2, g + 4, 5). Two
    more hits add to (2, g + 4, 5) alone. The track at curvature 6 is
    accepted first and its four hits come off the other candidate.
    """
    config = synthetic_config({
        (5, 6): ((0, 7, 1),),
        (5, 2): ((4, 3, 5),),
        (1, 2): ((0, 5, 5),),
    }, band=0, threshold=2)
    s = Segment(config, first_tag=1, windows=3)
    s.add_hits(1, 30, [(8, 32 * sector + 16) for sector in (2, 3) for _ in range(6)])
    pairs = []
    for sector in (2, 3):
        g = 32 * sector + 10
        pairs += [(5, g)] * 4 + [(1, g + 4)] * 2
    s.add_hits(2, 10, pairs)
    result = s.model()
    assert result.certain
    expected = [(2, 74, 6, 1, 28), (3, 106, 6, 1, 28), (2, 78, 2, 5, 10), (3, 110, 2, 5, 10)]
    assert track_list(result.windows[2]) == expected, track_list(result.windows[2])
    return s


def lanes():
    case = Case("lanes", """
Vote lanes at the end of a window. In every window, sector 7 takes eight
stereo hits early, which its lanes vote, and then the previous window's last
stereo hits, too late to start before that window's vote deadline. Each lane
thus holds hits of the old window behind a waiting hit of the new one until
the old window is purged, and must count each dropped hit once. The early
hits come one cycle later in each window.

Sector 0 takes four stereo hits early in every window and 60 more from cycle
481. Each of its lanes votes two of those and still holds twelve or more when
the next window opens. That window's four hits, one per lane, come in cycle 4
or 30, wait behind the old hits and are voted once these are dropped.
""")
    rng = rng_for(case.name)
    backlog_rng = rng_for(case.name + " backlog")
    config = default_config()
    early = (20, 21, 22, 23)
    # Lane 3 of sector 0 fetches an old hit in these cycles, and the new hit is written with it.
    probes = (4, 30, 4, 30)
    windows = len(early) + 1
    s = Segment(config, first_tag=4, windows=windows)

    def stereo():
        return noise_hit(rng, axial=False, phi=7 * 32 + rng.randrange(4, 28))

    def backlog(count):
        return [noise_hit(backlog_rng, axial=False, phi=backlog_rng.randrange(4, 28))
                for _ in range(count)]

    s.add_hits(0, 30, backlog(4))
    s.add_hits(0, 481, backlog(60))
    for w in range(1, windows):
        probe = probes[w - 1]
        if probe < early[w - 1]:
            s.add_hits(w, probe, backlog(4))
        s.add_hits(w, early[w - 1], [stereo() for _ in range(8)])
        if probe > early[w - 1]:
            s.add_hits(w, probe, backlog(4))
        s.add_hits(w, 33, [stereo() for _ in range(30)], tag=s.tag(w - 1))
        if w < windows - 1:
            s.add_hits(w, 481, backlog(60))
    result = s.model()
    assert result.certain
    assert result.sector_counts[7] == [152, 0, 32, 120], result.sector_counts[7]
    assert result.sector_counts[0] == [260, 0, 52, 208], result.sector_counts[0]
    case.segments.append(s)
    case.setup(s)
    case.start(0)
    case.finish_segment(s)
    case.end()
    return case


def start_in_clearing():
    case = Case("start_in_clearing", """
A win_start during the bank clearing after a core reset, with run already set,
must be ignored and not counted in SYNC_ERRORS; the next pulse starts the
timer. A run is cut by a core reset of three cycles, CTRL is written 1 as the
reset ends and a pulse comes in cycle 40 after the release. Once the banks are
clear STATUS must read 0 (run set, timer stopped, clearing done). The timer
starts at the pulse of cycle 552. One hit on each stream, offered before it,
is taken three cycles after that pulse (the one with the ignored pulse's tag
as late), and the hits offered on both streams in the next three windows are
taken and counted. A second core reset, of four cycles, cuts that run while a
write of 1 to CTRL is issued with it, so the write is served after the
release, and this time the pulse comes in cycle 120. The table is empty after
each reset, so only hits and counters are checked there.
""")
    rng = rng_for(case.name)
    config = synthetic_config({(0, 7): ((0, 7, 0),), (2, 7): ((0, 7, 0),)}, band=4, threshold=14)
    first = Segment(config, first_tag=2, windows=2)
    for w in range(2):
        first.add_hits(w, 30, [(0, 70), (2, 70)] + [noise_hit(rng) for _ in range(20)])
    first.cut = first.opening(1) + 100
    first.pulses = [p for p in first.pulses if p[0] < first.cut]
    first.model()
    case.segments.append(first)
    case.setup(first)
    case.start(0)
    case.op(OP_CORE_RESET, cycle=first.cut, arg=3)

    # The core reset clears the table and the registers, and CTRL is set at
    # the release, so these runs go with the reset values.
    empty = hm.Config()
    for index, (pulse, tag, windows, in_flight) in enumerate(((40, 5, 3, False), (120, 1, 2, True)), start=1):
        segment = Segment(empty, first_tag=(tag + 1) % 8, start=pulse + 512, windows=windows)
        segment.clearing_pulses = [(pulse, tag)]
        # Offered before the timer runs. The ignored pulse's tag is that of
        # the window before the first, so its hit is late.
        segment.add(0, 60, tag, 0, 40)
        segment.add(1, 64, (tag + 1) % 8, 3, 140)
        for w in range(windows):
            segment.add_hits(w, 8, [noise_hit(rng) for _ in range(60)], step=3)
        if index == 1:
            segment.cut = segment.opening(windows + 2) + 100
            segment.pulses = [p for p in segment.pulses if p[0] < segment.cut]
        result = segment.model()
        assert result.certain and result.counters["SYNC_ERRORS"] == 0
        assert result.counters["LATE"] == 1 and result.counters["HITS"] == 60 * windows + 1
        assert [h.take for h in segment.hits[:2]] == [segment.start + 3] * 2
        case.segments.append(segment)
        case.start(index)
        if not in_flight:
            case.write(CTRL, 1)
        case.read(STATUS, 0x0, mask=0x7, cycle=300)
        case.read(CTRL, 1)
        case.read(STATUS, 0x2, mask=0x7, cycle=segment.opening(0) + 100)
        case.finish_segment(segment)
        if index == 1:
            case.op(OP_WRITE_LOOSE, cycle=segment.cut, addr=CTRL, data=1, bresp=ANY_RESPONSE)
            case.op(OP_CORE_RESET, cycle=segment.cut, arg=4)
    case.end()
    return case


# Window cycle and length in clk edges of each pulse. In the bench's count of
# window cycles the partitions send their candidates in cycles 721 to 725
# after the scan and 38 cycles later after each broadcast, and each pulse
# falls in the middle of one of these spells.
SHORT_RESETS = ((723, 1), (723, 2), (761, 1), (799, 2), (837, 1), (875, 2), (913, 1), (951, 2))


def short_reset():
    case = Case("short_reset", """
Core reset pulses one or two clock edges long. Each falls and rises a quarter
period after a rising edge of clk, while the partitions send their candidates
to the selector: after the scan of a window with six tracks, or after one of
its broadcasts. The block must then clear its banks and become idle, with
STATUS 1 when read 300 cycles after the pulse, and take writes of THRESHOLD and
TABLE. The tracks that leave before the pulse are checked for their form
only. A core reset of 40 cycles comes before each further pulse.
""")
    config = synthetic_config({(0, 7): ((0, 7, 0),), (2, 7): ((0, 7, 0),)}, band=4, threshold=14)
    rng = rng_for(case.name)
    for index, (cycle, edges) in enumerate(SHORT_RESETS):
        segment = Segment(config, first_tag=index % 8, windows=1)
        pairs = []
        for sector in range(6):
            phi = 32 * sector + 10 + sector
            pairs += [(0, phi), (2, phi)]
        segment.add_hits(0, 30, pairs + [noise_hit(rng, axial=False) for _ in range(12)])
        segment.cut = segment.opening(0) + cycle
        segment.partial = True
        segment.pulses = segment.pulses[:1]
        segment.model()
        uncut = Segment(config, first_tag=index % 8, windows=1)
        uncut.hits = [hm.Hit(h.stream, h.offer, h.word) for h in segment.hits]
        assert len(uncut.model().windows[0].tracks) == 6
        if index:
            case.op(OP_CORE_RESET, arg=40)
        case.segments.append(segment)
        case.setup(segment)
        case.start(index)
        case.op(OP_RESET_PULSE, cycle=segment.cut, arg=edges)
        case.read(STATUS, 0x1, mask=0x7, cycle=segment.cut + 300)
        case.write(THRESHOLD, 9)
        case.read(THRESHOLD, 9)
        case.write(table_address(4, 7), vt.pack(((0, 7, 0), (0, 0, 0))))
    case.end()
    return case


def held_at_stop():
    case = Case("held_at_stop", """
Run cleared while hits of the next window are held in the input buffers.
Window 0 has one track (curvature 7, two hits of weight 7, THRESHOLD 7, BAND 0,
MERGE 0). In its cycle 400 stream 0 takes a hit of the next window with a hit
of window 0 behind it, and stream 1 takes a hit of the next window alone. CTRL
is written 0 in cycle 440, so the next window never opens. Both held hits must
be dropped and counted in LATE by the time STATUS reads idle; the hit behind
may go into window 0 or be dropped as late, and carries no weight. Run is then
set again and the first pulse carries the held hits' tag, but no held hit may
enter the new run: its windows must give exactly their own tracks, and HITS
must not count the held hits.
""")
    config = synthetic_config({(0, 7): ((0, 7, 0),)}, band=0, threshold=7)
    config.merge = 0
    first_tag = 3
    start = 16
    windows = 3
    # The counter check at idle takes about 650 cycles, so run is set again
    # only in cycle 2000.
    restart = 2000
    second_start = 2200

    def build(with_new_run):
        s = Segment(config, first_tag=first_tag, start=start, windows=windows if with_new_run else 1)
        s.add_hits(0, 30, [(0, 70), (0, 70)], stream=1)
        s.add(0, s.opening(0) + 400, s.tag(1), 0, 200)
        s.add(0, s.opening(0) + 401, s.tag(0), 2, 130)
        s.add(1, s.opening(0) + 405, s.tag(1), 0, 20)
        s.stop = s.opening(0) + 480
        s.pulses = [(s.opening(0), s.tag(0))]
        if with_new_run:
            s.restart = restart + 100
            s.pulses += [(second_start + 512 * w, (first_tag + 1 + w) % 8) for w in range(windows)]
            for w, phi in ((1, 150), (2, 100)):
                for i in range(3):
                    s.add(i % 2, second_start + 512 * (w - 1) + 30 + i, (first_tag + w) % 8, 0, phi)
        return s

    before = build(False)
    before.model()
    segment = build(True)
    result = segment.model()
    assert result.certain and result.counters["LATE"] == 2 and result.spread["LATE"] == 1
    assert result.timer.epochs[1].start == second_start and result.timer.number(1) == first_tag + 1
    assert [track_list(w) for w in result.windows] == [[(2, 70, 7, 0, 14)], [(4, 150, 7, 0, 21)],
                                                       [(3, 100, 7, 0, 21)]], [track_list(w) for w in result.windows]
    case.segments.append(segment)
    case.setup(segment)
    case.start(0)
    case.write(CTRL, 0, cycle=segment.opening(0) + 440)
    case.op(OP_IDLE)
    case.op(OP_COUNTERS, arg=len(case.counts))
    case.counts.append(counter_block(before.result))
    case.write(CTRL, 1, cycle=restart)
    case.finish_segment(segment)
    case.end()
    return case


# Core resets of reset_beats, each with a write of 1 to CTRL and a read, either
# of which may be left out. A write gives the axi_clk edges after the fall of
# rst_n at which its address and data beats are taken, and a read its
# register, the edge of its address beat and the value that it returns. Each
# reset falls in the high or the low phase of axi_clk and lasts that many clk
# edges.
BEAT_RESETS = (
    dict(write=(1, 1), high_phase=False, length=40),
    dict(read=(THRESHOLD, 1, 16), high_phase=True, length=40),
    dict(write=(2, 2), high_phase=True, length=3),
    dict(read=(STATUS, 2, 0x4), high_phase=False, length=40),
    dict(write=(1, 2), read=(HITS, 1, 0), high_phase=False, length=2),
)

# The bench drops rst_n up to two and a half cycles after the operation's
# cycle, to reach the wanted phase of axi_clk, so no hit is offered in the two
# cycles after it. A hit offered later is never taken.
BEAT_GAP = (1, 3)


def reset_beats():
    case = Case("reset_beats", """
AXI beats taken while the core reset is on its way to the AXI readies. Five
core resets each cut a run while hits are taken and the tracks of window 0
leave. Each reset carries accesses whose beats are aimed at the first or
second axi_clk edge after rst_n falls, where the readies may still be high,
and the bench fails if a beat is taken at any other edge. Writes of 1 to CTRL
take both beats at the first edge, both at the second (after a reset of three
clk edges, so that rst_n is high again), and the address at the first and the
data at the second. Reads take their address at the first edge (THRESHOLD,
which held 14) and at the second (STATUS). In the last reset a read of HITS
also takes its address at the first edge and waits behind the write, still in
the slave's input stage when the readies fall. Every
access must get exactly one response, OKAY and after the release of the top's
logic. CTRL then reads 1, and the reads return the values after the reset:
THRESHOLD 16, STATUS 4 (clearing) and HITS 0.
""")
    rng = rng_for(case.name)
    config = synthetic_config({(0, 7): ((0, 7, 0),), (2, 7): ((0, 7, 0),)}, band=4, threshold=14)
    for index, plan in enumerate(BEAT_RESETS):
        segment = Segment(config, first_tag=(3 * index) % 8, windows=2)
        pairs = []
        for sector in range(6):
            phi = 32 * sector + 10 + sector
            pairs += [(0, phi), (2, phi)]
        segment.add_hits(0, 30, pairs + [noise_hit(rng, axial=False) for _ in range(20)])
        # The five falls spread over one iteration of the selector.
        segment.cut = segment.opening(0) + 780 + 8 * index
        gap = range(segment.cut + BEAT_GAP[0], segment.cut + BEAT_GAP[1])
        cycles = [c for c in range(8, 420, 3) if segment.opening(1) + c not in gap]
        for i, cycle in enumerate(cycles):
            segment.add(i % 2, segment.opening(1) + cycle, segment.tag(1), *noise_hit(rng, axial=False))
        segment.partial = True
        segment.pulses = [p for p in segment.pulses if p[0] < segment.cut]
        result = segment.model()
        assert any(h.take < 0 and h.offer > segment.cut for h in segment.hits)
        assert result.counters["HITS"] > 0
        uncut = Segment(config, first_tag=segment.first_tag, windows=1)
        uncut.hits = [hm.Hit(h.stream, h.offer, h.word) for h in segment.hits
                      if h.offer < segment.opening(1)]
        assert len(uncut.model().windows[0].tracks) == 6
        case.segments.append(segment)
        case.setup(segment)
        case.start(index)
        if "write" in plan:
            address_edge, data_edge = plan["write"]
            case.op(OP_AIM_WRITE, arg=address_edge | (data_edge << 4), addr=CTRL, data=1)
        if "read" in plan:
            register, address_edge, value = plan["read"]
            case.op(OP_AIM_READ, arg=address_edge, addr=register, rdata=value, rmask=0xFFFFFFFF)
        case.op(OP_BEAT_RESET, cycle=segment.cut, arg=plan["length"], data=int(plan["high_phase"]))
        if "write" in plan:
            case.read(CTRL, 1)
            case.write(CTRL, 0)
    case.end()
    return case


def clearing_status():
    case = Case("clearing_status", """
STATUS around the end of the bank clearing, with run 0. Core resets are
repeated, and STATUS is read back to back after each, until a read address has
been taken in every clk cycle from 105 to 165 after the release of rst_n. Every
read must give 4 (clearing) or 1 (idle), and after each reset no 4 may follow a
1. The bench moves the first read of each round and the phase of the release
against axi_clk by itself.
""")
    case.op(OP_CLEARING_SWEEP, data=105, rdata=165)
    case.end()
    return case


ALL = [workload, reset_core, reset_axi, window_events, backpressure, deadline,
       scores_config, edges, loopers, axi, shapes, lanes,
       start_in_clearing, short_reset, held_at_stop, clearing_status, reset_beats]

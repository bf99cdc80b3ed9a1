"""Reference model of the Hough track finder, window by window."""

from dataclasses import dataclass, field

import numpy as np

import vote_table as tables

WINDOW_CYCLES = 512
INTAKE_CLOSE = 576
PREVIOUS_TAG_CYCLES = 64
DECISION_CYCLE = 720
SECTORS = 8
KEEP_LIMIT = 64
LANES = 4
FIFO_DEPTH = 16
TRACKS_PER_WINDOW = 6

# hit outcomes at the top
ROUTED, LATE, ERROR, NOT_TAKEN = "routed", "late", "error", "not taken"
ROUTED_OR_LATE = "routed or late"       # the interface allows either

# vote outcomes in a sector
VOTED, DROPPED_DEADLINE, UNCERTAIN = "voted", "deadline", "uncertain"


def field_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def hit_word(tag, superlayer, phi, priority=0, left_right=0, drift=0):
    return ((tag & 7) << 29) | ((superlayer & 15) << 25) | ((phi & 255) << 17) \
        | ((priority & 3) << 15) | ((left_right & 1) << 14) | (drift & 0x3FFF)


def circular_distance(a, b):
    d = (a - b) % 256
    return min(d, 256 - d)


@dataclass
class Config:
    threshold: int = 16
    band: int = 4
    merge: int = 4
    table: list = field(default_factory=lambda: [0] * 144)

    def entry(self, superlayer, curvature):
        return tables.unpack(self.table[16 * superlayer + curvature], superlayer)


@dataclass
class Hit:
    stream: int
    offer: int
    word: int
    take: int = -1
    route: int = -1
    outcome: str = NOT_TAKEN
    window: int = -1

    @property
    def tag(self):
        return field_of(self.word, 29, 3)

    @property
    def superlayer(self):
        return field_of(self.word, 25, 4)

    @property
    def phi(self):
        return field_of(self.word, 17, 8)

    @property
    def axial(self):
        return self.superlayer % 2 == 0

    @property
    def slots(self):
        return 16 if self.axial else 32


@dataclass
class LaneTiming:
    """Bounds on the partition's vote timing.

    A hit taken at the top in cycle t can start its first slot no earlier than
    t and no later than t + latency when its lane is free. Outcomes are taken
    as certain only when every latency in that range and every starting lane of
    the round-robin agree.
    """
    latencies: tuple = (0, 20)
    rotations: tuple = (0, 1, 2, 3)


@dataclass
class Scenario:
    """Inputs of one run segment, in cycles from the segment's start."""
    config: Config
    pulses: list                    # (cycle, tag)
    hits: list                      # Hit, in offer order per stream
    ready: list = field(default_factory=lambda: [(0, 1)])   # (cycle, level)
    cut: int = None                 # core reset asserted after this cycle's edge
    stop: int = None                # CTRL.run surely cleared: no opening, no hit taken from here
    restart: int = None             # CTRL.run surely set again from here


@dataclass
class Epoch:
    start: int
    first_number: int
    first_index: int
    count: int = None               # windows opened before the timer stopped


class Timer:
    """Window openings and numbers, counted over the whole segment.

    The first pulse starts the timer. When run is cleared the timer stops, and
    once run is set again the first pulse after the last window has ended
    starts it anew with a new window number.
    """

    def __init__(self, pulses, stop=None, restart=None):
        pulses = sorted(pulses)
        self.sync_errors = 0
        self.epochs = [Epoch(pulses[0][0], pulses[0][1], 0)]
        for cycle, tag in pulses[1:]:
            epoch = self.epochs[-1]
            if stop is not None and len(self.epochs) == 1 and cycle >= stop:
                if epoch.count is None:
                    epoch.count = (stop - epoch.start - 1) // WINDOW_CYCLES + 1
                ended = self.opening(epoch.count - 1) + 2 * WINDOW_CYCLES
                if restart is not None and cycle >= restart and cycle >= ended:
                    self.epochs.append(Epoch(cycle, tag, epoch.count))
                continue
            since = cycle - epoch.start
            if since % WINDOW_CYCLES != 0 or tag != (epoch.first_number + since // WINDOW_CYCLES) % 8:
                self.sync_errors += 1
        if stop is not None and self.epochs[0].count is None:
            self.epochs[0].count = (stop - self.epochs[0].start - 1) // WINDOW_CYCLES + 1
        self.stop = stop

    @property
    def start(self):
        return self.epochs[0].start

    def epoch_of(self, index):
        for epoch in reversed(self.epochs):
            if index >= epoch.first_index:
                assert epoch.count is None or index < epoch.first_index + epoch.count, \
                    f"window {index} never opens"
                return epoch
        raise AssertionError(f"no window {index}")

    def opening(self, index):
        epoch = self.epoch_of(index)
        return epoch.start + (index - epoch.first_index) * WINDOW_CYCLES

    def number(self, index):
        epoch = self.epoch_of(index)
        return (epoch.first_number + index - epoch.first_index) % 256

    def tag(self, index):
        return self.number(index) % 8

    def first_of_run(self, index):
        return index == self.epoch_of(index).first_index

    def opens_in_run(self, index, cycle):
        """Whether window index opens in the run that is on in this cycle."""
        epoch = [e for e in self.epochs if e.start <= cycle][-1]
        return epoch.count is None or index < epoch.first_index + epoch.count

    def last_opened(self, cycle):
        epoch = [e for e in self.epochs if e.start <= cycle][-1]
        index = (cycle - epoch.start) // WINDOW_CYCLES
        if epoch.count is not None:
            index = min(index, epoch.count - 1)
        return epoch.first_index + index

    def ready_from(self, cycle):
        """First cycle from cycle on in which intake may be open, or None."""
        if self.stop is None or cycle < self.stop:
            return cycle
        if len(self.epochs) == 1:
            return None
        return max(cycle, self.epochs[1].start + 3)


HOLD = "hold"


def classify(hit, timer, cycle):
    """Outcome and window of a hit at the head of its stream in this cycle."""
    index = timer.last_opened(cycle)
    current = timer.tag(index)
    if hit.superlayer > 8:
        return ERROR, -1
    if hit.tag == current:
        return ROUTED, index
    if hit.tag == (current - 1) % 8:
        if not timer.first_of_run(index) and cycle - timer.opening(index) < PREVIOUS_TAG_CYCLES:
            return ROUTED, index - 1
        return LATE, -1
    if hit.tag == (current + 1) % 8:
        return HOLD, index + 1
    return ERROR, -1


def take_hits(scenario, timer):
    """Take cycle, routing cycle and outcome of every hit, by the tag rules.

    A stream enters through a two-entry buffer. A hit of the next window waits
    at the head until its window opens; the buffer takes one more hit only in
    the cycle after the held hit arrived, and the stream's ready is low from
    then until the cycle after the held hit (or that follower) leaves.

    If run is cleared before the held hit's window opens, the held hit is
    dropped as late. A follower of the window still in its intake may then be
    routed into that window or dropped as late.
    """
    def allowed(cycle):
        return scenario.cut is None or cycle <= scenario.cut

    for stream in (0, 1):
        queue = [h for h in scenario.hits if h.stream == stream]
        # The readies rise three cycles after the pulse that starts the timer.
        free = timer.start + 3
        position = 0
        while position < len(queue):
            hit = queue[position]
            take = timer.ready_from(max(hit.offer, free))
            if take is None or not allowed(take):
                break
            hit.take = take
            position += 1
            enter = take
            while True:
                cycle = enter
                outcome, window = classify(hit, timer, cycle)
                held = outcome == HOLD
                if held and not timer.opens_in_run(window, cycle):
                    hit.route, hit.outcome, hit.window = timer.stop, LATE, -1
                    follower = queue[position] if position < len(queue) else None
                    if follower is not None and follower.offer <= enter + 1 and allowed(enter + 1):
                        assert timer.ready_from(enter + 1) == enter + 1, "follower taken after the stop"
                        follower.take = enter + 1
                        position += 1
                        outcome, window = classify(follower, timer, enter + 1)
                        if outcome == ROUTED:
                            outcome = ROUTED_OR_LATE
                        elif outcome == HOLD:
                            outcome, window = LATE, -1
                        follower.route, follower.outcome, follower.window = timer.stop, outcome, window
                    free = enter + 2
                    break
                if held:
                    cycle = timer.opening(window)
                    outcome, window = classify(hit, timer, cycle)
                    assert outcome == ROUTED
                hit.route, hit.outcome, hit.window = cycle, outcome, window
                if not held:
                    free = cycle + 1
                    break
                follower = queue[position] if position < len(queue) else None
                if follower is None or follower.offer > enter + 1 or not allowed(enter + 1):
                    free = cycle + 2
                    break
                assert timer.ready_from(enter + 1) == enter + 1, "follower taken after the stop"
                follower.take = enter + 1
                position += 1
                hit, enter = follower, cycle + 1

    counts = {"hits": 0, "late": 0, "errors": 0, "either": 0}
    taken = sorted((h for h in scenario.hits if h.take >= 0), key=lambda h: (h.route, h.stream))
    for hit in taken:
        if hit.outcome == ROUTED:
            counts["hits"] += 1
        elif hit.outcome == LATE:
            counts["late"] += 1
        elif hit.outcome == ROUTED_OR_LATE:
            counts["either"] += 1
        else:
            counts["errors"] += 1
    return taken, counts


def route(hit, band):
    home = hit.phi >> 5
    local = hit.phi & 31
    sectors = [home]
    if local < band:
        sectors.append((home - 1) % 8)
    if local > 31 - band:
        sectors.append((home + 1) % 8)
    return sectors


def lane_outcomes(kept, timer, timing):
    """Vote outcome of each kept hit of one sector; kept is in keep order.

    Every element is (hit, keep index within its window). Returns outcomes and
    the latest slot end seen for each window (for quiet read points).
    """
    results = []
    last_end = {}
    for latency in timing.latencies:
        for rotation in timing.rotations:
            free = [0] * LANES
            outcome = []
            for hit, index in kept:
                lane = (index + rotation) % LANES
                start = max(hit.route + latency, free[lane])
                deadline = timer.opening(hit.window) + INTAKE_CLOSE
                if start + hit.slots - 1 < deadline:
                    free[lane] = start + hit.slots
                    outcome.append(VOTED)
                    last_end[hit.window] = max(last_end.get(hit.window, 0), start + hit.slots)
                else:
                    outcome.append(DROPPED_DEADLINE)
            results.append(outcome)
    final = []
    for position in range(len(kept)):
        seen = {r[position] for r in results}
        final.append(seen.pop() if len(seen) == 1 else UNCERTAIN)
    return final, last_end


def branches(config, superlayer, curvature):
    entry = config.entry(superlayer, curvature)
    if superlayer % 2 == 0:
        return [entry[0]]
    return list(entry)


def vote(config, sector, hits):
    bank = np.zeros((16, 32, 8), dtype=np.int64)
    for hit in hits:
        for c in range(16):
            for offset, weight, dip in branches(config, hit.superlayer, c):
                target = (hit.phi + offset) % 256
                if weight == 0 or target >> 5 != sector:
                    continue
                if hit.axial:
                    bank[c, target & 31, :] += weight
                else:
                    bank[c, target & 31, dip] += weight
    return np.minimum(bank, 255)


_NEIGHBOURS = [(dc, dp, dd) for dc in (-1, 0, 1) for dp in (-1, 0, 1) for dd in (-1, 0, 1)
               if (dc, dp, dd) != (0, 0, 0)]


def find_peaks(bank, threshold):
    """Up to four candidates (score, c, local phi, dip) of one sector."""
    padded = np.full((18, 34, 10), -1, dtype=np.int64)
    padded[1:17, 1:33, 1:9] = bank
    is_max = bank >= threshold
    for dc, dp, dd in _NEIGHBOURS:
        other = padded[1 + dc:17 + dc, 1 + dp:33 + dp, 1 + dd:9 + dd]
        if (dc, dp, dd) < (0, 0, 0):
            is_max &= bank > other
        else:
            is_max &= bank >= other
    best = {}
    for c, p, d in zip(*np.nonzero(is_max)):
        score = int(bank[c, p, d])
        key = (int(c), int(p))
        if key not in best or score > best[key][0]:
            best[key] = (score, int(c), int(p), int(d))
    ranked = sorted(best.values(), key=lambda x: (-x[0], x[1], x[2], x[3]))
    return ranked[:4]


@dataclass
class Candidate:
    sector: int
    index: int
    score: int
    curvature: int
    phi: int          # global
    dip: int
    valid: bool = True


def on_road(config, hit, road):
    curvature, phi, dip = road
    for offset, weight, hit_dip in branches(config, hit.superlayer, curvature):
        if weight == 0:
            continue
        if circular_distance((hit.phi + offset) % 256, phi) > 1:
            continue
        if hit.axial or abs(hit_dip - dip) <= 1:
            return True
    return False


def contribution(config, hit, sector, candidate):
    total = 0
    for offset, weight, hit_dip in branches(config, hit.superlayer, candidate.curvature):
        target = (hit.phi + offset) % 256
        if weight == 0 or target >> 5 != sector or target != candidate.phi:
            continue
        if hit.axial or hit_dip == candidate.dip:
            total += weight
    return total


def near(a, b):
    return (abs(a.curvature - b.curvature) <= 1 and circular_distance(a.phi, b.phi) <= 1
            and abs(a.dip - b.dip) <= 1)


def select(config, candidates, voted):
    """Accept, merge, flag and rescore; returns the track tuples of a window.

    candidates: per sector, a list of Candidate (index order).
    voted: per sector, the hits voted in that sector for this window.
    """
    flagged = [set() for _ in range(SECTORS)]
    tracks = []
    while len(tracks) < TRACKS_PER_WINDOW:
        eligible = [k for s in range(SECTORS) for k in candidates[s]
                    if k.valid and k.score >= config.threshold]
        if not eligible:
            break
        accepted = min(eligible, key=lambda k: (-k.score, k.sector, k.index))
        merged = None
        c = accepted.curvature
        if min(c, 15 - c) < config.merge:
            matches = []
            for step in (3, 4, 5):
                for k in candidates[(accepted.sector + step) % 8]:
                    if not k.valid or k.score == 0:
                        continue
                    if abs(k.curvature - (15 - c)) > 1:
                        continue
                    if min(k.curvature, 15 - k.curvature) >= config.merge:
                        continue
                    if circular_distance(k.phi, (accepted.phi + 128) % 256) > 1:
                        continue
                    matches.append(k)
            if matches:
                merged = min(matches, key=lambda k: (-k.score, k.sector, k.index))
        snapshot = None if merged is None else Candidate(**vars(merged))
        tracks.append((accepted.sector, accepted.phi, accepted.curvature, accepted.dip,
                       accepted.score, snapshot))
        roads = [accepted] + ([merged] if merged else [])
        for s in range(SECTORS):
            for k in candidates[s]:
                if k.valid and any(k is r or near(k, r) for r in roads):
                    k.valid = False
        for s in range(SECTORS):
            newly = []
            for position, hit in enumerate(voted[s]):
                if position in flagged[s]:
                    continue
                if any(on_road(config, hit, (r.curvature, r.phi, r.dip)) for r in roads):
                    flagged[s].add(position)
                    newly.append(hit)
            for k in candidates[s]:
                lost = sum(contribution(config, hit, s, k) for hit in newly)
                k.score = max(0, k.score - lost)
    return tracks


def track_word(number, index, track):
    sector, phi, curvature, dip, score, merged = track
    word = (number << 56) | (index << 53) | (sector << 50) | (phi << 42) \
        | (curvature << 38) | (dip << 35) | (score << 27)
    if merged is not None:
        word |= (1 << 26) | (merged.sector << 23) | (merged.phi << 15) \
            | (merged.curvature << 11) | (merged.dip << 8) | merged.score
    return word


def decode_track(word):
    names = ["window", 56, 8, "index", 53, 3, "sector", 50, 3, "phi", 42, 8,
             "curvature", 38, 4, "dip", 35, 3, "score", 27, 8, "merged", 26, 1,
             "m_sector", 23, 3, "m_phi", 15, 8, "m_curvature", 11, 4, "m_dip", 8, 3,
             "m_score", 0, 8]
    return {names[i]: field_of(word, names[i + 1], names[i + 2]) for i in range(0, len(names), 3)}


@dataclass
class WindowResult:
    index: int
    number: int
    opening: int
    tracks: list
    dropped: bool = False
    certain: bool = True
    complete: bool = True
    voted: list = field(default_factory=lambda: [0] * SECTORS)
    quiet_from: int = 0
    quiet_sector: list = field(default_factory=lambda: [0] * SECTORS)


@dataclass
class Result:
    windows: list
    hits: list
    counters: dict
    certain: bool
    sector_counts: list            # per sector: kept, full, voted, deadline (certain parts)
    uncertain_hits: list           # per sector: hits whose vote outcome is open
    timer: Timer = None
    spread: dict = field(default_factory=dict)     # counter: how far it may lie above its value
    sector_spread: list = field(default_factory=lambda: [0] * SECTORS)   # hits that may reach a sector


def ready_level(ready, cycle):
    level = 1
    for when, value in ready:
        if when <= cycle:
            level = value
    return level


class OutputFifo:
    """Output FIFO occupancy, precise enough for the selector's gate.

    Tracks enter from the window's cycle 720 on, one every ENTRY_STEP cycles,
    and leave one a cycle while trk_ready is high. Callers check that the gate
    decides the same way over a spread of decision cycles.
    """
    ENTRY_STEP = 38

    def __init__(self, ready):
        self.ready = ready
        self.pushes = []

    def occupancy(self, cycle):
        pops = []
        last = -1
        for push in sorted(self.pushes):
            t = max(push + 1, last + 1)
            while not ready_level(self.ready, t):
                t += 1
                if t > push + 100000:
                    break
            pops.append(t)
            last = t
        return sum(1 for p in self.pushes if p <= cycle) - sum(1 for p in pops if p <= cycle)


def run(scenario, timing=LaneTiming(), windows=None):
    config = scenario.config
    timer = Timer(scenario.pulses, scenario.stop, scenario.restart)
    taken, counts = take_hits(scenario, timer)
    routed = [h for h in taken if h.outcome == ROUTED]
    if windows is None:
        windows = max((h.window for h in routed), default=-1) + 1

    # A hit that may be routed or dropped is left out of the vote, so it must
    # carry no weight; it only widens the counters that it may reach.
    sector_spread = [0] * SECTORS
    for hit in (h for h in taken if h.outcome == ROUTED_OR_LATE):
        assert not any(w for c in range(16) for _, w, _ in branches(config, hit.superlayer, c)), \
            "a hit whose routing is open must not vote"
        for s in route(hit, config.band):
            sector_spread[s] += 1

    sector_hits = [[] for _ in range(SECTORS)]        # (hit, index in window), keep order
    kept_count = [dict() for _ in range(SECTORS)]
    sector_counts = [[0, 0, 0, 0] for _ in range(SECTORS)]
    for hit in routed:
        for s in route(hit, config.band):
            n = kept_count[s].get(hit.window, 0)
            kept_count[s][hit.window] = n + 1
            if n < KEEP_LIMIT:
                sector_hits[s].append((hit, n))
                sector_counts[s][0] += 1
            else:
                sector_counts[s][1] += 1

    outcomes = []
    uncertain_hits = [0] * SECTORS
    quiet = {}
    quiet_sector = {}
    window_certain = {}
    for s in range(SECTORS):
        result, last_end = lane_outcomes(sector_hits[s], timer, timing)
        outcomes.append(result)
        for w, end in last_end.items():
            quiet[w] = max(quiet.get(w, 0), end)
            quiet_sector.setdefault(w, [0] * SECTORS)[s] = end
        for (hit, _), outcome in zip(sector_hits[s], result):
            if outcome == VOTED:
                sector_counts[s][2] += 1
            elif outcome == DROPPED_DEADLINE:
                sector_counts[s][3] += 1
            else:
                uncertain_hits[s] += 1
                window_certain[hit.window] = False

    fifo = OutputFifo(scenario.ready)
    results = []
    tracks_sent = 0
    windows_dropped = 0
    for w in range(windows):
        opening = timer.opening(w)
        window = WindowResult(w, timer.number(w), opening, [],
                              certain=window_certain.get(w, True), quiet_from=quiet.get(w, 0),
                              quiet_sector=quiet_sector.get(w, [0] * SECTORS))
        if scenario.cut is not None and opening + 1000 > scenario.cut:
            window.complete = False
            results.append(window)
            continue
        voted = []
        candidates = []
        for s in range(SECTORS):
            mine = [hit for (hit, _), outcome in zip(sector_hits[s], outcomes[s])
                    if hit.window == w and outcome == VOTED]
            window.voted[s] = len(mine)
            voted.append(mine)
            peaks = find_peaks(vote(config, s, mine), config.threshold)
            candidates.append([Candidate(s, i, score, c, s * 32 + p, d)
                               for i, (score, c, p, d) in enumerate(peaks)])
        gate = {FIFO_DEPTH - fifo.occupancy(opening + t) >= TRACKS_PER_WINDOW for t in (690, 720, 800)}
        assert len(gate) == 1, f"output FIFO gate of window {w} depends on timing"
        if not gate.pop():
            window.dropped = True
            windows_dropped += 1
            results.append(window)
            continue
        window.tracks = select(config, candidates, voted)
        for i, _ in enumerate(window.tracks):
            fifo.pushes.append(opening + DECISION_CYCLE + i * OutputFifo.ENTRY_STEP)
        tracks_sent += len(window.tracks)
        results.append(window)

    counters = {
        "HITS": counts["hits"], "LATE": counts["late"], "ERRORS": counts["errors"],
        "WINDOWS_DROPPED": windows_dropped, "SYNC_ERRORS": timer.sync_errors,
        "TRACKS": tracks_sent,
    }
    certain = all(u == 0 for u in uncertain_hits)
    spread = {"HITS": counts["either"], "LATE": counts["either"]}
    return Result(results, taken, counters, certain, sector_counts, uncertain_hits, timer, spread,
                  sector_spread)

"""Scenario builder and writer of the testbench's vector files."""

import os
import random

import htf_model as hm
import vote_table as vt

# AXI script operations, as the testbench decodes them
OP_END, OP_WRITE, OP_READ, OP_READ_WRITE, OP_IDLE, OP_START = 0, 1, 2, 3, 4, 5
OP_WAIT, OP_COUNTERS, OP_VOTED, OP_CORE_RESET, OP_AXI_RESET, OP_WRITE_LOOSE = 6, 7, 8, 9, 10, 11
OP_RESPONSE_DELAY, OP_READ_LOOSE, OP_WRITE_PAIR = 12, 13, 14
OP_RESET_PULSE, OP_CLEARING_SWEEP, OP_AIM_WRITE, OP_AIM_READ, OP_BEAT_RESET = 15, 16, 17, 18, 19

OKAY, SLVERR, DECERR = 0, 2, 3
ANY_RESPONSE = 1        # encodes "do not check" in the response fields (EXOKAY is never used)

CTRL, STATUS, THRESHOLD, BAND, MERGE = 0x000, 0x004, 0x008, 0x00C, 0x010
HITS, LATE, ERRORS, WINDOWS_DROPPED, SYNC_ERRORS, TRACKS = 0x020, 0x024, 0x028, 0x02C, 0x030, 0x034
GLOBAL_COUNTERS = [HITS, LATE, ERRORS, WINDOWS_DROPPED, SYNC_ERRORS, TRACKS]
COUNTER_NAMES = ["HITS", "LATE", "ERRORS", "WINDOWS_DROPPED", "SYNC_ERRORS", "TRACKS"]


def sector_register(sector, which):
    return 0x100 + 0x20 * sector + 4 * which


def table_address(superlayer, curvature):
    return 0x400 + 4 * (16 * superlayer + curvature)


MODE_RANGE, MODE_RECEIVED = 0, 2

DEFAULTS = {THRESHOLD: 16, BAND: 4, MERGE: 4}
NEVER = 0xFFFFFFFF


class Segment:
    """One stretch of traffic between core resets, with its own time base."""

    def __init__(self, config, first_tag=0, start=16, windows=4):
        self.config = config
        self.first_tag = first_tag
        self.start = start
        self.windows = windows
        self.pulses = [(start + 512 * w, (first_tag + w) % 8) for w in range(windows + 3)]
        self.hits = []
        self.ready = [(0, 1)]
        self.clearing_pulses = []       # sent while the banks are cleared, which the block ignores
        self.partial = False            # tracks of the window that the reset cuts may have left
        self.cut = None
        self.stop = None
        self.restart = None
        self.ops = []
        self.result = None

    def opening(self, window):
        return self.start + 512 * window

    def tag(self, window):
        return (self.first_tag + window) % 8

    def add(self, stream, cycle, tag, superlayer, phi):
        self.hits.append(hm.Hit(stream, cycle, hm.hit_word(tag, superlayer, phi % 256)))

    def add_hits(self, window, cycle, pairs, stream=None, tag=None, step=1):
        """Offer (superlayer, phi) pairs from the window's cycle on, alternating streams."""
        tag = self.tag(window) if tag is None else tag
        for i, (superlayer, phi) in enumerate(pairs):
            s = (i % 2) if stream is None else stream
            t = cycle + (i // 2 if stream is None else i) * step
            self.add(s, self.opening(window) + t, tag, superlayer, phi)

    def model(self, timing=hm.LaneTiming()):
        self.ready.sort(key=lambda entry: entry[0])
        self.pulses.sort(key=lambda entry: entry[0])
        for stream in (0, 1):
            mine = [h for h in self.hits if h.stream == stream]
            assert all(a.offer <= b.offer for a, b in zip(mine, mine[1:])), "offers out of order"
        scenario = hm.Scenario(self.config, self.pulses, self.hits, self.ready, self.cut, self.stop,
                              self.restart)
        self.result = hm.run(scenario, timing, windows=self.windows)
        return self.result


def track_hits(config, curvature, phi, dip=None, superlayers=range(9), branch=None):
    """Hits whose votes all land on (curvature, phi); stereo hits use the branch of the dip."""
    pairs = []
    for l in superlayers:
        options = hm.branches(config, l, curvature)
        chosen = None
        if branch is not None:
            chosen = options[branch] if options[branch][1] else None
        else:
            for o, w, d in options:
                if w and (dip is None or d == dip) and chosen is None:
                    chosen = (o, w, d)
            if chosen is None:
                for o, w, d in options:
                    if w and chosen is None:
                        chosen = (o, w, d)
        if chosen is not None:
            pairs.append((l, (phi - chosen[0]) % 256))
    return pairs


def noise_hit(rng, axial=None, phi=None):
    if axial is None:
        axial = rng.random() < 5 / 9
    superlayer = rng.choice([0, 2, 4, 6, 8] if axial else [1, 3, 5, 7])
    return superlayer, (rng.randrange(256) if phi is None else phi)


class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.segments = []
        self.ops = []
        self.counts = []
        self.records = 0

    # AXI script
    def op(self, op, cycle=0, arg=0, addr=0, data=0, strb=0xF, bresp=OKAY, rresp=OKAY,
           addr2=0, rdata=0, rmask=0):
        self.ops.append((cycle, op, arg, strb, bresp, rresp, addr, addr2, data, rdata, rmask))

    def write(self, addr, data, bresp=OKAY, cycle=0, strb=0xF, skew=0):
        self.op(OP_WRITE, cycle, skew & 0xFF, addr, data, strb, bresp)

    def read(self, addr, expect=0, mask=0xFFFFFFFF, rresp=OKAY, cycle=0):
        self.op(OP_READ, cycle, 0, addr, rresp=rresp, rdata=expect, rmask=mask)

    def setup(self, segment, check_reset_values=False):
        self.op(OP_IDLE)
        if check_reset_values:
            self.reset_values()
        config = segment.config
        for addr, value in ((THRESHOLD, config.threshold), (BAND, config.band), (MERGE, config.merge)):
            if value != DEFAULTS[addr]:
                self.write(addr, value)
        for i, word in enumerate(config.table):
            if word:
                self.write(0x400 + 4 * i, word)
        self.write(CTRL, 1)

    def reset_values(self):
        self.read(CTRL, 0)
        self.read(STATUS, 1)
        for addr, value in DEFAULTS.items():
            self.read(addr, value)
        for addr in GLOBAL_COUNTERS:
            self.read(addr, 0)
        for s in range(8):
            for which in range(4):
                self.read(sector_register(s, which), 0)

    def start(self, index):
        self.op(OP_START, arg=index)

    def finish_segment(self, segment, end=None):
        result = segment.result
        last = max([w.opening for w in result.windows], default=segment.start)
        self.op(OP_WAIT, cycle=end if end is not None else last + 1200)
        self.op(OP_COUNTERS, arg=len(self.counts))
        self.counts.append(counter_block(result))

    def end(self):
        self.op(OP_END)

    # file output
    def write_files(self, root, command):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        for old in os.listdir(folder):
            os.remove(os.path.join(folder, old))
        files = {}
        hits = {0: [], 1: []}
        pulses, ready, tracks, skip = [], [], [], []
        for index, segment in enumerate(self.segments):
            result = segment.result
            for stream in (0, 1):
                for hit in (h for h in segment.hits if h.stream == stream):
                    take = hit.take if hit.take >= 0 else NEVER
                    hits[stream].append(f"{index:02x}{take:08x}{hit.offer:08x}{hit.word:08x}")
            limit = segment.cut if segment.cut is not None else 1 << 30
            for cycle, tag in sorted(segment.pulses + segment.clearing_pulses):
                pulses.append(f"{index:02x}{cycle:08x}{tag:02x}")
            for cycle, level in segment.ready:
                ready.append(f"{index:02x}{cycle:08x}{level:02x}")
            for window in result.windows:
                if segment.partial and not window.complete and window.opening < limit:
                    skip.append(f"{window.number:02x}")
                if not window.complete or window.opening >= limit:
                    continue
                if not window.certain:
                    skip.append(f"{window.number:02x}")
                    continue
                for i, track in enumerate(window.tracks):
                    tracks.append(f"{hm.track_word(window.number, i, track):016x}")
        counts = [line for block in self.counts for line in block]
        axi = [f"{c:08x}{o:02x}{a:02x}{s:01x}{(b << 2) | r:01x}{ad:03x}{ad2:03x}{d:08x}{rd:08x}{m:08x}"
               for c, o, a, s, b, r, ad, ad2, d, rd, m in self.ops]
        files["hits0.hex"] = hits[0]
        files["hits1.hex"] = hits[1]
        files["pulses.hex"] = pulses
        files["ready.hex"] = ready
        files["tracks.hex"] = tracks
        files["skip.hex"] = skip
        files["counts.hex"] = counts
        files["axi.hex"] = axi
        sizes = [len(hits[0]), len(hits[1]), len(pulses), len(ready), len(tracks), len(skip),
                 len(self.counts), len(axi)]
        files["sizes.hex"] = [f"{n:08x}" for n in sizes]
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("".join(line + "\n" for line in lines))
        with open(os.path.join(folder, "README"), "w") as handle:
            handle.write(f"Generated by `{command}` (model/vectors.py, case {self.name}).\n")
            handle.write(self.description.strip() + "\n")
        return sizes


def counter_block(result):
    lines = []
    exact = result.certain

    def line(mode, low, high=None):
        high = low if high is None else high
        lines.append(f"{mode:02x}{low & 0xFFFFFFFF:08x}{high & 0xFFFFFFFF:08x}")

    for name in COUNTER_NAMES:
        value = result.counters[name]
        if name == "TRACKS" and not exact:
            line(MODE_RECEIVED, 0)
        else:
            line(MODE_RANGE, value, value + result.spread.get(name, 0))
    for s in range(8):
        kept, full, voted, deadline = result.sector_counts[s]
        open_hits = result.uncertain_hits[s]
        either = result.sector_spread[s]
        line(MODE_RANGE, kept, kept + either)
        line(MODE_RANGE, full)
        line(MODE_RANGE, voted, voted + open_hits + either)
        line(MODE_RANGE, deadline, deadline + open_hits + either)
    return lines


def default_config(band=4, threshold=16, merge=4):
    return hm.Config(threshold=threshold, band=band, merge=merge,
                     table=vt.words(vt.train(band)))


def rng_for(name):
    return random.Random(sum(ord(ch) * (i + 1) for i, ch in enumerate(name)))

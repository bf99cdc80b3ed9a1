import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import htf_model as hm  # noqa: E402
import vote_table as vt  # noqa: E402
from vectors import Segment, default_config, track_hits  # noqa: E402


@pytest.mark.parametrize("band", [0, 4, 8, 15])
def test_every_weighted_entry_is_reachable(band):
    entries = vt.train(band)
    for l in range(vt.SUPERLAYERS):
        for c in range(vt.CURVATURES):
            for offset, weight, _ in entries[l][c]:
                if weight == 0:
                    continue
                for phi in range(256):
                    target = (phi + offset) % 256
                    assert target >> 5 in vt.delivered_sectors(phi, band), (l, c, phi)


@pytest.mark.parametrize("band", [4, 15])
def test_table_words_round_trip(band):
    entries = vt.train(band)
    for l in range(vt.SUPERLAYERS):
        for c in range(vt.CURVATURES):
            assert vt.unpack(vt.pack(entries[l][c]), l) == entries[l][c]


def test_table_is_mirror_symmetric():
    entries = vt.train(15)
    for l in range(0, vt.SUPERLAYERS, 2):
        for c in range(vt.CURVATURES):
            (o, w, _), _ = entries[l][c]
            (o_mirror, w_mirror, _), _ = entries[l][15 - c]
            assert w == w_mirror and (w == 0 or o == -o_mirror), (l, c)


def test_routing_with_band():
    def sectors(phi, band):
        return sorted(hm.route(hm.Hit(0, 0, hm.hit_word(0, 0, phi)), band))

    assert sectors(3, 4) == [0, 7]
    assert sectors(4, 4) == [0]
    assert sectors(28, 4) == [0, 1]
    assert sectors(27, 4) == [0]
    assert sectors(255, 4) == [0, 7]
    assert sectors(100, 0) == [3]


def test_peak_scan_order_tie_rule():
    bank = np.zeros((16, 32, 8), dtype=np.int64)
    bank[5, 10, :] = 30
    bank[6, 10, 2] = 30
    peaks = hm.find_peaks(bank, 16)
    assert peaks == [(30, 5, 10, 0)]


def test_one_maximum_per_curvature_and_phi():
    bank = np.zeros((16, 32, 8), dtype=np.int64)
    bank[3, 4, 1] = 20
    bank[3, 4, 6] = 25
    bank[9, 20, 0] = 25
    peaks = hm.find_peaks(bank, 16)
    assert peaks == [(25, 3, 4, 6), (25, 9, 20, 0)]


def test_peaks_do_not_see_across_the_sector_edge():
    bank = np.zeros((16, 32, 8), dtype=np.int64)
    bank[7, 0, 4] = 18
    bank[7, 31, 4] = 18
    assert [p[2] for p in hm.find_peaks(bank, 16)] == [0, 31]


def test_four_best_candidates():
    bank = np.zeros((16, 32, 8), dtype=np.int64)
    for i, score in enumerate((20, 40, 30, 20, 50)):
        bank[2 * i, 3 * i, 0] = score
    assert [p[0] for p in hm.find_peaks(bank, 16)] == [50, 40, 30, 20]
    assert hm.find_peaks(bank, 16)[3][1] == 0


def test_vote_saturates():
    config = default_config()
    hits = [hm.Hit(0, 0, hm.hit_word(0, 0, 40)) for _ in range(50)]
    bank = hm.vote(config, 1, hits)
    assert bank.max() == 255


def single_track_window(config, curvature, phi, dip=4):
    segment = Segment(config, first_tag=0, windows=1)
    segment.add_hits(0, 40, track_hits(config, curvature, phi, dip))
    return segment.model()


def test_single_track_found():
    config = default_config()
    result = single_track_window(config, 7, 100)
    tracks = result.windows[0].tracks
    assert len(tracks) == 1
    sector, phi, curvature, dip, score, merged = tracks[0]
    assert (sector, phi, curvature) == (3, 100, 7) and merged is None
    assert score >= config.threshold


def test_edge_track_leaves_once():
    config = default_config()
    for phi in (31, 32, 255, 0):
        tracks = single_track_window(config, 8, phi).windows[0].tracks
        assert len(tracks) == 1 and tracks[0][1] == phi


def test_looper_is_merged_and_straight_pair_is_not():
    config = default_config(band=15, threshold=7)
    segment = Segment(config, first_tag=0, windows=2)
    segment.add_hits(0, 40, track_hits(config, 3, 20, 3) + track_hits(config, 12, 149, 3))
    segment.add_hits(1, 40, track_hits(config, 7, 42, 4) + track_hits(config, 8, 170, 4))
    result = segment.model()
    looper = result.windows[0].tracks
    assert len(looper) == 1 and looper[0][5] is not None
    assert looper[0][5].score > 0
    straight = result.windows[1].tracks
    assert len(straight) == 2 and all(t[5] is None for t in straight)


def test_merge_limit_zero_turns_merging_off():
    config = default_config(band=15, threshold=7, merge=0)
    segment = Segment(config, first_tag=0, windows=1)
    segment.add_hits(0, 40, track_hits(config, 3, 20, 3) + track_hits(config, 12, 149, 3))
    tracks = segment.model().windows[0].tracks
    assert len(tracks) == 2 and all(t[5] is None for t in tracks)


def test_tag_rules_and_counters():
    config = default_config()
    segment = Segment(config, first_tag=2, windows=3)
    s = segment
    s.add(0, s.opening(1) + 10, s.tag(0), 0, 50)       # previous window, in time
    s.add(0, s.opening(1) + 70, s.tag(0), 0, 51)       # late
    s.add(0, s.opening(1) + 80, s.tag(2), 0, 52)       # next window: held
    s.add(0, s.opening(1) + 81, s.tag(1), 0, 53)       # waits behind it
    s.add(0, s.opening(1) + 82, s.tag(1), 0, 56)       # stays out until the held hit leaves
    s.add(1, s.opening(1) + 90, (s.tag(1) + 3) % 8, 0, 54)
    s.add(1, s.opening(1) + 91, s.tag(1), 12, 55)
    result = s.model()
    hits = result.hits
    stream0 = [h for h in s.hits if h.stream == 0]
    assert [h.outcome for h in stream0] == [hm.ROUTED, hm.LATE, hm.ROUTED, hm.ROUTED, hm.ROUTED]
    held, follower, third = stream0[2:]
    assert held.take == s.opening(1) + 80 and held.route == s.opening(2) and held.window == 2
    assert follower.take == s.opening(1) + 81 and follower.route == s.opening(2) + 1
    assert follower.window == 1
    assert third.take == third.route == s.opening(2) + 2 and third.window == 1
    assert result.counters["LATE"] == 1 and result.counters["ERRORS"] == 2
    assert result.counters["HITS"] == 4
    assert [h.route for h in hits] == sorted(h.route for h in hits)


def test_held_hit_without_follower():
    config = default_config()
    s = Segment(config, first_tag=0, windows=3)
    s.add(1, s.opening(1) + 100, s.tag(2), 0, 40)
    s.add(1, s.opening(1) + 102, s.tag(1), 0, 41)
    s.add(1, s.opening(1) + 103, s.tag(1), 0, 42)
    s.model()
    held, second, third = s.hits
    assert held.take == s.opening(1) + 100 and held.route == s.opening(2)
    assert second.take == second.route == s.opening(2) + 2 and second.window == 1
    assert third.take == s.opening(2) + 3


def test_held_hit_is_late_when_run_stops():
    s = Segment(hm.Config(), first_tag=0, windows=1)
    s.add(0, s.opening(0) + 400, s.tag(1), 0, 40)
    s.add(0, s.opening(0) + 401, s.tag(0), 2, 41)      # behind it: routed or late
    s.add(1, s.opening(0) + 405, s.tag(1), 0, 42)
    s.stop = s.opening(0) + 480
    s.pulses = s.pulses[:1]
    result = s.model()
    assert [h.outcome for h in s.hits] == [hm.LATE, hm.ROUTED_OR_LATE, hm.LATE]
    assert [h.take for h in s.hits] == [s.opening(0) + 400, s.opening(0) + 401, s.opening(0) + 405]
    assert result.counters["LATE"] == 2 and result.counters["HITS"] == 0
    assert result.spread == {"HITS": 1, "LATE": 1} and result.sector_spread == [0, 1, 0, 0, 0, 0, 0, 0]


def test_hits_offered_before_the_timer_wait_for_it():
    s = Segment(hm.Config(), first_tag=2, start=300, windows=1)
    s.add(0, 100, 1, 0, 40)
    s.add(1, 120, 2, 0, 41)
    s.add(1, 130, 2, 0, 42)
    s.model()
    assert [h.take for h in s.hits] == [303, 303, 304]
    assert [h.outcome for h in s.hits] == [hm.LATE, hm.ROUTED, hm.ROUTED]


def test_invalid_superlayer_is_checked_before_the_tag():
    config = default_config()
    s = Segment(config, first_tag=3, windows=3)
    s.add(0, s.opening(1) + 100, s.tag(2), 9, 40)      # next tag: an error, not held
    s.add(0, s.opening(1) + 101, s.tag(0), 12, 41)     # previous tag after 64 cycles: an error
    s.add(0, s.opening(1) + 102, s.tag(1), 4, 42)
    result = s.model()
    assert [h.take for h in s.hits] == [s.opening(1) + 100 + i for i in range(3)]
    assert [h.outcome for h in s.hits] == [hm.ERROR, hm.ERROR, hm.ROUTED]
    assert result.counters["ERRORS"] == 2 and result.counters["LATE"] == 0


def test_previous_tag_in_the_first_window_is_late():
    config = default_config()
    s = Segment(config, first_tag=3, windows=2)
    s.add(0, s.opening(0) + 10, 2, 0, 40)
    s.add(0, s.opening(1) + 10, s.tag(0), 0, 41)
    result = s.model()
    assert [h.outcome for h in s.hits] == [hm.LATE, hm.ROUTED]
    assert result.counters["LATE"] == 1


def test_restart_waits_for_the_last_window():
    opening = [16 + 512 * w for w in range(8)]
    pulses = [(c, w % 8) for w, c in enumerate(opening[:4])]
    stop = opening[2] + 300
    pulses += [(opening[3] + 700, 5), (opening[3] + 800, 1)]
    timer = hm.Timer(pulses, stop=stop, restart=stop + 150)
    assert timer.epochs[0].count == 3
    assert timer.epochs[1].start == opening[3] + 700 and timer.number(3) == 5
    assert timer.opening(4) == opening[3] + 700 + 512 and timer.first_of_run(3)
    assert timer.sync_errors == 1


def test_keep_limit_and_deadline_counts():
    config = default_config()
    segment = Segment(config, first_tag=0, windows=1)
    segment.add_hits(0, 40, [(1, 40)] * 70)
    result = segment.model()
    kept, full, voted, deadline = result.sector_counts[1]
    assert (kept, full) == (64, 6)
    assert voted + deadline + result.uncertain_hits[1] == kept


def test_rescore_clamps_at_zero():
    config = default_config()
    segment = Segment(config, first_tag=0, windows=1)
    segment.add_hits(0, 40, track_hits(config, 7, 140, 4) * 4 + [(0, 141)] * 30)
    tracks = segment.model().windows[0].tracks
    assert tracks[0][4] == 255
    assert all(t[4] >= config.threshold for t in tracks)


def test_sync_errors():
    timer = hm.Timer([(16, 3), (528, 4), (600, 5), (1040, 0), (1552, 6)])
    assert timer.sync_errors == 2


def test_track_word_fields():
    merged = hm.Candidate(5, 1, 40, 12, 170, 3)
    word = hm.track_word(0x1A, 2, (1, 42, 3, 4, 99, merged))
    fields = hm.decode_track(word)
    assert fields["window"] == 0x1A and fields["index"] == 2 and fields["sector"] == 1
    assert fields["phi"] == 42 and fields["curvature"] == 3 and fields["dip"] == 4
    assert fields["score"] == 99 and fields["merged"] == 1 and fields["m_sector"] == 5
    assert fields["m_phi"] == 170 and fields["m_curvature"] == 12 and fields["m_score"] == 40


def test_committed_vectors_are_current(tmp_path):
    import cases

    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for build in cases.ALL:
        case = build()
        case.write_files(str(tmp_path), "check")
        folder = os.path.join(root, case.name)
        if not os.path.isdir(folder):
            pytest.fail(f"no committed vectors for {case.name}")
        for name in os.listdir(tmp_path / case.name):
            if name == "README":
                continue
            with open(tmp_path / case.name / name) as fresh, open(os.path.join(folder, name)) as old:
                assert fresh.read() == old.read(), f"{case.name}/{name} is stale"

import json

import pytest

from conftest import CASES, TARGETS, sector_lefs, top_lefs

SECTOR = TARGETS / "htf_sector.json"
TOP = TARGETS / "htf_top.json"


def check(run, targets, def_file, lefs, layers=None):
    settings = layers or CASES / ("top_layers.tcl" if targets == TOP else "sector_layers.tcl")
    return run("check_floorplan.py", targets, "--def", def_file, "--lef", *lefs, "--settings", settings)


@pytest.fixture
def small_sector(tmp_path):
    """The partition's targets with a utilization range that suits the small case (21%)."""
    def targets(low=18.0, high=24.0):
        data = json.loads(SECTOR.read_text())
        data["utilization"]["range_pct"] = [low, high]
        path = tmp_path / "htf_sector.json"
        path.write_text(json.dumps(data))
        return path
    return targets


def test_sector_case_meets_targets(run, small_sector):
    result = check(run, small_sector(), CASES / "sector_placed.def", sector_lefs())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan chain 3: scan_in[3] -> scan_out[3]: flop 2, inverter 1, lockup 1" in result.stdout


@pytest.mark.parametrize("pairs, message", [
    ([("PLACED ( 0 45000 )", "PLACED ( 60000 102000 )")],
     "hb_valid[0] is on the north edge, wants west"),
    ([("g0 NAND2xp33_ASAP7_75t_SL + PLACED ( 58320 40500 )", "g0 NAND2xp33_ASAP7_75t_SL + PLACED ( 28500 10000 )")],
     "g0 lies inside the keep-out of u_bank1[0].u_ram"),
    ([("FIXED ( 20000 68400 ) FN", "FIXED ( 20000 68400 ) N")],
     "u_bank0[0].u_ram N and u_bank0[1].u_ram N are no facing pair"),
    ([("FIXED ( 0 51200 ) FN", "FIXED ( 0 51200 ) S")],
     "u_hitbuf[2].u_ram is S, wants FN"),
    ([("( u_scan\\/f2a QN ) ( f2b SI )", "( u_scan\\/f2a QN )")],
     "scan_in[2] does not reach scan_out[2]"),
    ([("( PIN scan_out[2] ) ( f2b QN )", "( PIN scan_out[2] ) ( l3 Q )"),
      ("( PIN scan_out[3] ) ( l3 Q )", "( PIN scan_out[3] ) ( f2b QN )")],
     "scan_in[2] does not reach scan_out[2], reaches scan_out[3]"),
    ([("COMPONENTS 26 ;", "COMPONENTS 27 ;"),
      ("END COMPONENTS", "    - extra SDFHx1_ASAP7_75t_R + PLACED ( 70200 40770 ) FS ;\nEND COMPONENTS"),
      ("( u_scan\\/f2a QN ) ( f2b SI )", "( u_scan\\/f2a QN ) ( f2b SI ) ( extra SI )")],
     "chain2_1 feeds 2 scan inputs"),
], ids=["pin_edge", "keep_out", "pair", "hit_buffer", "broken_chain", "crossed_chains", "forked_chain"])
def test_sector_misses(run, edited, small_sector, pairs, message):
    result = check(run, small_sector(), edited("sector_placed.def", *pairs), sector_lefs())
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


def test_top_case_meets_targets(run):
    result = check(run, TOP, CASES / "top_placed.def", top_lefs())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan chain 7: scan_in[7] -> scan_out[7]: block 1, flop 1" in result.stdout


@pytest.mark.parametrize("pairs, message", [
    ([("PLACED ( 330000 240000 )", "PLACED ( 330000 450000 )")],
     "trk_valid lies at 96% of the east edge, wants 25% to 75%"),
    ([("( u_sector_5 scan_in[0] )", "( u_sector_5 scan_in[1] )")],
     "scan_in[5] does not reach scan_out[5]"),
], ids=["pin_span", "block_chain"])
def test_top_misses(run, edited, pairs, message):
    result = check(run, TOP, edited("top_placed.def", *pairs), top_lefs())
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


@pytest.mark.parametrize("pairs, message", [
    ([("( 54000 40770 ) FS ;", "( 54000 40770 ) ;")], "can't parse component"),
    ([("COMPONENTS 26 ;", "COMPONENTS 27 ;")], "COMPONENTS declares 27 items and holds 26"),
    ([("- fill_0 FILLERxp5_ASAP7_75t_R", "- fill_0 FILLERxp9_ASAP7_75t_R")], "no LEF for FILLERxp9_ASAP7_75t_R"),
], ids=["bad_component", "count", "unknown_master"])
def test_unreadable_input_fails(run, edited, pairs, message):
    result = check(run, SECTOR, edited("sector_placed.def", *pairs), sector_lefs())
    assert result.returncode == 2, result.stdout
    assert message in result.stdout


def test_missing_def_fails(run, tmp_path):
    result = check(run, SECTOR, tmp_path / "absent.def", sector_lefs())
    assert result.returncode == 2
    assert "no such file" in result.stdout


def test_absent_section_fails(run, tmp_path):
    text = (CASES / "sector_placed.def").read_text()
    start, end = text.index("NETS 19 ;"), text.index("END NETS") + len("END NETS")
    path = tmp_path / "no_nets.def"
    path.write_text(text[:start] + text[end:])
    result = check(run, SECTOR, path, sector_lefs())
    assert result.returncode == 2
    assert "no NETS section" in result.stdout


def test_sector_utilization_miss(run, small_sector):
    result = check(run, small_sector(51.0, 57.0), CASES / "sector_placed.def", sector_lefs())
    assert result.returncode == 1, result.stdout
    assert "lies outside 51.0 to 57.0%" in result.stdout


def test_routing_layer_miss(run, small_sector, tmp_path):
    settings = tmp_path / "setup.tcl"
    settings.write_text("set ::routing_layers {-signal M2-M7 -clock M4-M6}\n")
    result = check(run, small_sector(), CASES / "sector_placed.def", sector_lefs(), settings)
    assert result.returncode == 1, result.stdout
    assert "signal nets route up to M7, above M6" in result.stdout


def test_routing_layer_setting_missing(run, small_sector, tmp_path):
    settings = tmp_path / "setup.tcl"
    settings.write_text("# no layers here\n")
    result = check(run, small_sector(), CASES / "sector_placed.def", sector_lefs(), settings)
    assert result.returncode == 2, result.stdout

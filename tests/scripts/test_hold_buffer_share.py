from conftest import CASES, sector_lefs

CASE = "hold_repaired.def"


def test_share_within_limit(run):
    result = run("hold_buffer_share.py", CASES / CASE, "--lef", *sector_lefs())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "24 standard cells of 3.92 um2, 3 taps, fill, decaps and macros left out" in result.stdout
    assert "hold cells (holdN): 3 of 0.20 um2" in result.stdout
    assert "PASS: hold buffer share 5.20%" in result.stdout


def test_share_over_limit_fails(run, edited):
    case = edited(CASE, ("rebuffer4 ", "hold10 "), ("rebuffer5 ", "hold11 "), ("input6 ", "hold12 "))
    result = run("hold_buffer_share.py", case, "--lef", *sector_lefs())
    assert result.returncode == 1, result.stdout
    assert "hold cells (holdN): 6 of 0.42 um2" in result.stdout
    assert "FAIL: hold buffer share 10.78% is above 8.0%" in result.stdout


def test_limit_is_an_option(run):
    result = run("hold_buffer_share.py", CASES / CASE, "--lef", *sector_lefs(), "--max", "5")
    assert result.returncode == 1, result.stdout
    assert "FAIL: hold buffer share 5.20% is above 5.0%" in result.stdout


def test_prefix_is_an_option(run):
    result = run("hold_buffer_share.py", CASES / CASE, "--lef", *sector_lefs(), "--prefix", "rebuffer")
    assert result.returncode == 0, result.stdout
    assert "hold cells (rebufferN): 2 of 0.15 um2" in result.stdout


def test_unsized_master_fails(run, edited):
    case = edited(CASE, ("hold8 HB1xp67_ASAP7_75t_R", "hold8 HB9x9_ASAP7_75t_R"))
    result = run("hold_buffer_share.py", case, "--lef", *sector_lefs())
    assert result.returncode == 2
    assert "no LEF for HB9x9_ASAP7_75t_R (hold8)" in result.stdout


def test_missing_components_fail(run, edited):
    case = edited(CASE, ("COMPONENTS 27 ;", "COMPONENTS 28 ;"))
    result = run("hold_buffer_share.py", case, "--lef", *sector_lefs())
    assert result.returncode == 2
    assert "COMPONENTS declares 28 items and holds 27" in result.stdout


def test_missing_file_fails(run, tmp_path):
    result = run("hold_buffer_share.py", tmp_path / "absent.def", "--lef", *sector_lefs())
    assert result.returncode == 2
    assert "no such file" in result.stdout

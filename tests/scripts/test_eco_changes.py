from conftest import CASES, sector_lefs

START = CASES / "eco_start.def"
FINAL = "eco_final.def"


def test_small_eco_passes(run):
    result = run("eco_changes.py", START, CASES / FINAL, "--lef", *sector_lefs())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "read" in result.stdout and "50 standard cells" in result.stdout
    assert "added 1, resized 1, moved 1, removed 0: 2 cells changed, 4.00% of the start's" in result.stdout
    assert "largest move 0.108 um (g7)" in result.stdout
    assert "PASS: 4.00% of the cells changed" in result.stdout


def test_share_over_limit_fails(run, edited):
    case = edited(FINAL, ("g12 BUFx2_ASAP7_75t_R", "g12 BUFx4_ASAP7_75t_R"))
    result = run("eco_changes.py", START, case, "--lef", *sector_lefs())
    assert result.returncode == 1, result.stdout
    assert "added 1, resized 2, moved 1, removed 0: 3 cells changed, 6.00% of the start's" in result.stdout
    assert "FAIL: 6.00% of the cells changed, more than 4.0%" in result.stdout


def test_removed_cell_counts(run, edited):
    case = edited(FINAL, ("COMPONENTS 55 ;", "COMPONENTS 54 ;"),
                  ("    - g3 SDFHx1_ASAP7_75t_R + PLACED ( 35050 10000 ) N ;\n", ""))
    result = run("eco_changes.py", START, case, "--lef", *sector_lefs())
    assert result.returncode == 1, result.stdout
    assert "added 1, resized 1, moved 1, removed 1: 3 cells changed" in result.stdout


def test_far_move_fails(run, edited):
    case = edited(FINAL, ("g12 BUFx2_ASAP7_75t_R + PLACED ( 47200 10000 )", "g12 BUFx2_ASAP7_75t_R + PLACED ( 51200 11080 )"))
    result = run("eco_changes.py", START, case, "--lef", *sector_lefs(), "--max-share", "10")
    assert result.returncode == 1, result.stdout
    assert "largest move 5.080 um (g12)" in result.stdout
    assert "FAIL: g12 moved 5.080 um, more than 5.0 um" in result.stdout


def test_fill_and_taps_are_left_out(run, edited):
    case = edited(FINAL, ("fill_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 30216 10000 )",
                          "fill_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 60000 10000 )"),
                  ("tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 30000 10000 )",
                   "tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 20000 10000 )"))
    result = run("eco_changes.py", START, case, "--lef", *sector_lefs())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 cells changed, 4.00% of the start's" in result.stdout


def test_unknown_master_fails(run, edited):
    case = edited(FINAL, ("hold0 BUFx2_ASAP7_75t_R", "hold0 BUFx9_ASAP7_75t_R"))
    result = run("eco_changes.py", START, case, "--lef", *sector_lefs())
    assert result.returncode == 2
    assert "no LEF for BUFx9_ASAP7_75t_R (hold0)" in result.stdout
    assert "FAIL: the ECO's changes could not be measured" in result.stdout


def test_missing_file_fails(run, tmp_path):
    result = run("eco_changes.py", START, tmp_path / "absent.def", "--lef", *sector_lefs())
    assert result.returncode == 2
    assert "no such file" in result.stdout

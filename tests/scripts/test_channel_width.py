import pytest

from conftest import CASES, TARGETS, top_lefs

TOP = TARGETS / "htf_top.json"


def check(run, def_file):
    return run("channel_width.py", TOP, "--def", def_file, "--lef", *top_lefs())


def test_top_case_meets_targets(run):
    result = check(run, CASES / "top_placed.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "channel u_sector_0 / u_sector_1: 8.000 um" in result.stdout


def test_stack_flush_with_core_passes(run, edited):
    result = check(run, edited("top_placed.def", ("FIXED ( 30000 ", "FIXED ( 10000 ")))
    assert result.returncode == 0, result.stdout
    assert "free column x 10.000 to 10.000: 0.000 um" in result.stdout


@pytest.mark.parametrize("pairs, message", [
    ([("u_sector_1 htf_sector + FIXED ( 30000 122000 )", "u_sector_1 htf_sector + FIXED ( 30000 126000 )")],
     "channel u_sector_0 / u_sector_1 is 12.000 um, at most 10.0"),
    ([("FIXED ( 174000 ", "FIXED ( 166000 ")],
     "column x 154.000 to 166.000 is 12.000 um, at least 14.0 or flush"),
    ([("FIXED ( 30000 ", "FIXED ( 18000 ")],
     "column x 10.000 to 18.000 is 8.000 um, at least 14.0 or flush"),
    ([("COMPONENTS 17 ;", "COMPONENTS 16 ;"), ("    - u_sector_7 htf_sector + FIXED ( 174000 342000 ) N ;\n", "")],
     "7 htf_sector instances, wants 8"),
], ids=["wide_channel", "narrow_column", "sliver_at_core_edge", "missing_partition"])
def test_misses(run, edited, pairs, message):
    result = check(run, edited("top_placed.def", *pairs))
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


def test_def_without_rows_fails(run, edited):
    path = edited("top_placed.def", ("ROW ROW_0 asap7sc7p5t 10000 10000 N DO 5740 BY 1 STEP 54 0 ;\n", ""),
                  ("ROW ROW_1 asap7sc7p5t 10000 459730 FS DO 5740 BY 1 STEP 54 0 ;\n", ""))
    result = check(run, path)
    assert result.returncode == 2
    assert "no ROW statements" in result.stdout

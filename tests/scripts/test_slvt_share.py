from conftest import CASES


def test_netlist_within_limit(run):
    result = run("slvt_share.py", CASES / "slvt_netlist.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "standard cells 10: RVT 5, LVT 2, SLVT 3, SRAM 0" in result.stdout
    assert "PASS: SLVT share 30.0%" in result.stdout


def test_netlist_over_limit_fails(run, edited):
    result = run("slvt_share.py", edited("slvt_netlist.v", ("AND2x2_ASAP7_75t_L g3", "AND2x2_ASAP7_75t_SL g3")))
    assert result.returncode == 1, result.stdout
    assert "FAIL: SLVT share 40.0% is above 35.0%" in result.stdout


def test_def_is_read(run):
    result = run("slvt_share.py", CASES / "sector_placed.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SLVT share 16.7%" in result.stdout


def test_hierarchical_netlist_fails(run, edited):
    result = run("slvt_share.py", edited("slvt_netlist.v", ("endmodule", "endmodule\nmodule other (a);\nendmodule")))
    assert result.returncode == 2
    assert "wants one flat module, holds 2" in result.stdout


def test_missing_file_fails(run, tmp_path):
    result = run("slvt_share.py", tmp_path / "absent.v")
    assert result.returncode == 2
    assert "no such file" in result.stdout

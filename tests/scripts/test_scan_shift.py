import glob
import os
import subprocess

import pytest

from conftest import CASES, ROOT

PARTITION = "scan_partition.v"
TOP = "scan_top.v"
ICG_MODEL = ROOT / "tests" / "unit" / "sector" / "ICGx1_ASAP7_75t_R.v"


def plain_environment():
    # an outer make's flags (-n, -w) would change what the inner one prints
    return {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}


@pytest.fixture(scope="module")
def simulator():
    """The netlist simulator's command, as the make include of the tools gives it."""
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/simulation.mk", "--eval",
                             'print: ; @echo "$(SIMULATE_NETLIST)|$(SIM_LIBRARY_OPTION)"', "print"],
                            cwd=ROOT, capture_output=True, text=True, timeout=30, env=plain_environment())
    assert result.returncode == 0, result.stderr
    command, option = result.stdout.strip().split("|")
    cells = sorted(glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
    assert cells, "no cell models under $FLOW_HOME"
    return ["--simulate", command, f"--library-option={option}", "--cells", *cells, "--model", ICG_MODEL]


def test_partition_shifts(run, simulator, tmp_path):
    result = run("scan_shift.py", CASES / PARTITION, "--work", tmp_path, *simulator)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chain 0: 3 flops (3 of its own), inverted at scan_out[0]" in result.stdout
    assert "chain 1: 2 flops (2 of its own), inverted at scan_out[1]" in result.stdout
    assert "PASS: every chain shifts its pattern to scan_out after its length (3, 2)" in result.stdout


def test_top_shifts_through_the_partition(run, simulator, tmp_path):
    result = run("scan_shift.py", CASES / TOP, "--partition", CASES / PARTITION, "--work", tmp_path, *simulator)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chain 0: 6 flops (1 of its own, then 2 partition chains from u_part.scan_in[0]), inverted" \
        in result.stdout
    assert "chain 1: 2 flops (2 of its own), true at scan_out[1]" in result.stdout
    assert "PASS: every chain shifts its pattern to scan_out after its length (6, 2)" in result.stdout


def test_enable_tied_low_fails(run, simulator, edited, tmp_path):
    case = edited(PARTITION, (".QN(n2),\n    .SE(scan_en)", ".QN(n2),\n    .SE(1'b0)"))
    result = run("scan_shift.py", case, "--work", tmp_path, *simulator)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "chain 0: " in result.stdout and "shifted bits wrong" in result.stdout
    assert "FAIL: " in result.stdout


def test_closed_clock_gate_fails(run, simulator, edited, tmp_path):
    case = edited(PARTITION, (".GCLK(gated_clk),\n    .SE(scan_en)", ".GCLK(gated_clk),\n    .SE(1'b0)"))
    result = run("scan_shift.py", case, "--work", tmp_path, *simulator)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "chain 1: first known bit after None cycles, the chain holds 2" in result.stdout


def test_fork_fails(run, edited):
    case = edited(PARTITION, (".QN(n5),\n    .SE(scan_en),\n    .SI(n4)", ".QN(n5),\n    .SE(scan_en),\n    .SI(n1)"))
    result = run("scan_shift.py", case, "--trace-only")
    assert result.returncode == 2
    assert "chain 0: net n1 after 1 flops reaches" in result.stdout


def test_crossed_outputs_fail(run, edited):
    case = edited(PARTITION, (".Y(scan_out[0])", ".Y(scan_out[9])"), (".Y(scan_out[1])", ".Y(scan_out[0])"),
                  (".Y(scan_out[9])", ".Y(scan_out[1])"))
    result = run("scan_shift.py", case, "--trace-only")
    assert result.returncode == 2
    assert "chain 0 ends on scan_out[1]" in result.stdout


def test_flop_off_the_chains_fails(run, edited):
    case = edited(PARTITION, (".QN(n2),\n    .SE(scan_en),\n    .SI(n1)", ".QN(n2),\n    .SE(scan_en),\n    .SI(d)"),
                  (".QN(n3),\n    .SE(scan_en),\n    .SI(n2)", ".QN(n3),\n    .SE(scan_en),\n    .SI(n1)"))
    result = run("scan_shift.py", case, "--trace-only")
    assert result.returncode == 2
    assert "1 of 5 scan flops on no chain" in result.stdout or "1 of 5 scan flops lie on no chain" in result.stdout


def test_top_without_partition_netlist_fails(run):
    result = run("scan_shift.py", CASES / TOP, "--trace-only")
    assert result.returncode == 2
    assert "instantiates scan_part, whose netlist is not given" in result.stdout

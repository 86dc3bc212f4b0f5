import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"


def run(script, *words):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, words)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# SLVT share

def write_def(path, components):
    lines = ["VERSION 5.8 ;", "DESIGN t ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(components)} ;"]
    for index, master in enumerate(components):
        lines.append(f"    - c{index} {master} + PLACED ( 0 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


@pytest.fixture
def slvt_defs(tmp_path):
    walker = write_def(tmp_path / "walker.def", ["INVx1_ASAP7_75t_SL"] * 2 + ["INVx1_ASAP7_75t_R"] * 8
                       + ["TAPCELL_ASAP7_75t_SL"] * 20 + ["fakeram_256x64"])
    top = write_def(tmp_path / "top.def", ["rse_walker"] * 8 + ["BUFx2_ASAP7_75t_L"] * 10 + ["FILLERxp5_ASAP7_75t_SL"] * 50)
    return top, walker


def test_slvt_passes_under_limit(slvt_defs):
    top, walker = slvt_defs
    status, output = run("check_slvt.py", "--top", top, "--block", f"rse_walker={walker}:8")
    assert status == 0, output
    assert "SLVT PASS" in output
    assert "20.00%" in output
    assert "17.78%" in output


def test_slvt_fails_over_limit(slvt_defs, tmp_path):
    top, _ = slvt_defs
    walker = write_def(tmp_path / "hot.def", ["INVx1_ASAP7_75t_SL"] * 4 + ["INVx1_ASAP7_75t_R"] * 6)
    status, output = run("check_slvt.py", "--top", top, "--block", f"rse_walker={walker}:8")
    assert status == 1
    assert "SLVT FAIL: rse_walker: 40.00% SLVT" in output


def test_slvt_fails_on_walker_count(slvt_defs):
    top, walker = slvt_defs
    status, output = run("check_slvt.py", "--top", top, "--block", f"rse_walker={walker}:9")
    assert status == 1
    assert "holds 8 instances of rse_walker, expected 9" in output


def test_slvt_fails_on_missing_def(slvt_defs, tmp_path):
    top, _ = slvt_defs
    status, output = run("check_slvt.py", "--top", top, "--block", f"rse_walker={tmp_path / 'none.def'}:8")
    assert status == 1
    assert "SLVT FAIL" in output


# IR drop summed per rail

def write_report(path, drops, figure=None):
    items = [{"name": f"drop/{net}", "status": "pass", "text": f"{value:.5g} % (at most 5), {value * 7:.3g} mV at u1 (1, 2)"}
             for net, value in drops.items()]
    worst = max(drops.values()) if figure is None else figure
    report = {"verdict": "PASS", "figures": {"ir_drop_pct": worst},
              "checks": {"ir": {"status": "pass", "items": items,
                                "figures": {"ir_drop_pct": {"value": worst, "recorded": False, "scale": None}}}}}
    path.write_text(json.dumps(report))
    return path


def test_ir_passes_within_sum(tmp_path):
    walker = write_report(tmp_path / "walker.json", {"VDD": 0.8, "VSS": 0.6})
    tile = write_report(tmp_path / "tile.json", {"VDD": 1.9, "VSS": 1.7})
    status, output = run("check_ir_sum.py", "--report", f"rse_walker={walker}", f"rse_tile={tile}")
    assert status == 0, output
    assert "IR PASS" in output
    assert "2.700%" in output


def test_ir_fails_over_sum(tmp_path):
    walker = write_report(tmp_path / "walker.json", {"VDD": 1.2, "VSS": 0.6})
    tile = write_report(tmp_path / "tile.json", {"VDD": 1.9, "VSS": 1.7})
    status, output = run("check_ir_sum.py", "--report", f"rse_walker={walker}", f"rse_tile={tile}")
    assert status == 1
    assert "IR FAIL: VDD: 3.100%" in output


def test_ir_fails_on_missing_report(tmp_path):
    tile = write_report(tmp_path / "tile.json", {"VDD": 1.0, "VSS": 1.0})
    status, output = run("check_ir_sum.py", "--report", f"rse_walker={tmp_path / 'none.json'}", f"rse_tile={tile}")
    assert status == 1
    assert "IR FAIL" in output


def test_ir_fails_on_missing_rail(tmp_path):
    walker = write_report(tmp_path / "walker.json", {"VDD": 0.5})
    status, output = run("check_ir_sum.py", "--report", f"rse_walker={walker}")
    assert status == 1
    assert "no drop/VSS" in output


def test_ir_fails_without_ir_check(tmp_path):
    path = tmp_path / "early.json"
    path.write_text(json.dumps({"verdict": "PARTIAL", "figures": {}, "checks": {"slack": {"items": []}}}))
    status, output = run("check_ir_sum.py", "--report", f"rse_walker={path}")
    assert status == 1
    assert "the ir check was not run" in output


def test_ir_fails_on_unmeasured_rail(tmp_path):
    path = write_report(tmp_path / "walker.json", {"VDD": 0.5, "VSS": 0.4})
    report = json.loads(path.read_text())
    report["checks"]["ir"]["items"][1] = {"name": "drop/VSS", "status": "error", "text": "no value was measured (got None)"}
    path.write_text(json.dumps(report))
    status, output = run("check_ir_sum.py", "--report", f"rse_walker={path}")
    assert status == 1
    assert "drop/VSS has no value" in output


# scan shift set-up

def test_scan_setup_fails_on_chain_count(tmp_path):
    netlist = tmp_path / "net.v"
    netlist.write_text("module t (clk, scan_en, scan_in, scan_out);\n input clk;\n input scan_en;\n"
                       " input [1:0] scan_in;\n output [1:0] scan_out;\nendmodule\n")
    chains = tmp_path / "chains.tsv"
    chains.write_text("chain\tposition\tinstance\tinverted\n0\t0\tf0\t0\n")
    status, output = run("scan_shift.py", "--netlist", netlist, "--top", "t", "--chains", chains,
                         "--bench", ROOT / "tests/scan/scan_shift_tb.sv", "--out", tmp_path / "out")
    assert status == 1
    assert "SCAN FAIL t: the chain list numbers chains [0], the netlist has 2" in output

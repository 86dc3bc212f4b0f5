import json
import os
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


# tile floorplan targets

TILE_SETTINGS = """\
set channel_max 4.0
set edge_margin 2.0
set hub_width 3.0
set walker_master rse_walker
set walker_grid_x 0.432
set walker_grid_y 0.27
set walker_slots {
  u_walker_0 {0 0 R0}
  u_walker_1 {1 0 R0}
  u_walker_2 {2 0 R0}
  u_walker_3 {0 1 R0}
  u_walker_4 {1 1 R0}
  u_walker_5 {2 1 R0}
  u_walker_6 {0 2 MX}
  u_walker_7 {1 2 MX}
}
set pin_length 0.4
set pin_tracks 2
set notch_pin_gap 0.2
set notch_corner_keepout 1.0
set r_pin_layers {M5 M7}
set ar_pin_layers {M4 M6}
set west_pin_layers {M4 M6}
set south_pin_layers {M5 M7}
set command_pins {cmd_*}
set result_pins {res_*}
set ahb_pins {ahb_*}
set test_pins {clk hclk rst_n hrst_n scan_en scan_in* scan_out*}
set west_span 6.0
set ahb_span 6.0
set test_span 6.0
set mesh_layers {M8 M9}
set min_routing_layer M2
set max_routing_layer M7
set scan_clock_chains {
  clk  {8 1}
  hclk {9 1}
}
set scan_chain_max 2
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stage_patterns {*stage1*}
"""

WALKER_SETTINGS = "set pin_layer M5\nset scan_chains 1\nset scan_chain_max 4\n"

# Walker 19.872 x 20.25 um with 4 um channels: slot pitch 23.76 x 24.03 um,
# margins 2.16 um, die 71.712 x 72.63 um, notch from (52.272, 53.19).
TILE_SLOTS = {f"u_walker_{index}": (2160 + (index % 3) * 23760, 2160 + (index // 3) * 24030,
                                    "FS" if index >= 6 else "N") for index in range(8)}


def tile_lefs(tmp_path):
    tech = tmp_path / "tech.lef"
    tech.write_text("".join(f"LAYER M{n}\n  TYPE ROUTING ;\n  DIRECTION {'VERTICAL' if n % 2 else 'HORIZONTAL'} ;\n"
                            f"END M{n}\n" for n in range(1, 10)))
    pins = ["scan_in[0]", "scan_out[0]", "clk", "VDD"]
    walker = tmp_path / "walker.lef"
    walker.write_text("MACRO rse_walker\n  CLASS BLOCK ;\n  SIZE 19.872 BY 20.25 ;\n" + "".join(
        f"  PIN {pin}\n    PORT\n      LAYER M5 ;\n        RECT 1.0 20.0 1.024 20.25 ;\n    END\n  END {pin}\n"
        for pin in pins) + "  OBS\n    LAYER M4 ;\n      RECT 0 0 19.872 20.25 ;\n  END\nEND rse_walker\n")
    return [tech, walker]


def on_track(start, step, at):
    return start + -(-(at - start) // step) * step


def tile_pins():
    """Signal pins as name: (layer, x, y, rect) in database units."""
    west = (-42, -12, 42, 12)
    south = (-12, -42, 12, 42)
    pins = {"cmd_valid": ("M4", 42, on_track(12, 48, 48330), west),
            "res_valid": ("M6", 42, on_track(16, 64, 24300), west),
            "ahb_hsel": ("M5", on_track(12, 48, 53000), 42, south),
            "axi_rvalid": ("M5", on_track(12, 48, 54000), 53190 - 200 - 200, (-12, -200, 12, 200)),
            "axi_arvalid": ("M4", 52272 - 200 - 200, on_track(12, 48, 55000), (-200, -12, 200, 12))}
    test = ["clk", "hclk", "rst_n", "hrst_n", "scan_en"] + [f"scan_{kind}[{bit}]" for kind in ("in", "out")
                                                             for bit in range(10)]
    for index, name in enumerate(test):
        pins[name] = ("M5", on_track(12, 48, 45000) + 192 * index, 42, south)
    return pins


def write_tile(tmp_path, walkers=None, pins=None, chain_flops=2, settings=TILE_SETTINGS):
    walkers = {**TILE_SLOTS, **(walkers or {})}
    pins = {**tile_pins(), **(pins or {})}
    flops = [f"f{index}" for index in range(chain_flops)]
    components = [f"- {name} rse_walker + FIXED ( {x} {y} ) {orient} ;" for name, (x, y, orient) in walkers.items()]
    components += [f"- {name} SDFHx1_ASAP7_75t_R + PLACED ( 30000 {1000 + 300 * n} ) N ;"
                   for n, name in enumerate(flops + ["g0"])]
    components += ["- b0 BUFx2_ASAP7_75t_L + PLACED ( 40000 1000 ) N ;",
                   "- i0 INVx2_ASAP7_75t_L + PLACED ( 40000 1300 ) N ;"]
    pin_lines = [f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n  + PORT\n"
                 f"    + LAYER {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )\n    + PLACED ( {x} {y} ) N ;"
                 for name, (layer, x, y, rect) in pins.items()]
    pin_lines.append("- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n  + PORT\n"
                     "    + LAYER M9 ( -1000 -30000 ) ( 1000 30000 )\n    + FIXED ( 30000 30000 ) N ;")

    # walker chains on bits 0 to 7, the top's on 8 (clk) and 9 (hclk)
    nets = []
    for index in range(8):
        nets.append(f"- scan_in[{index}] ( PIN scan_in[{index}] ) ( u_walker_{index} scan_in[0] ) + USE SIGNAL ;")
        nets.append(f"- scan_out[{index}] ( u_walker_{index} scan_out[0] ) ( PIN scan_out[{index}] ) + USE SIGNAL ;")
    net, previous = "scan_in[8]", "( PIN scan_in[8] )"
    for name in flops:
        nets.append(f"- {net} {previous} ( {name} SI ) ;")
        net, previous = f"n_{name}", f"( {name} QN )"
    nets.append(f"- scan_out[8] {previous} ( PIN scan_out[8] ) ;")
    nets += ["- scan_in[9] ( PIN scan_in[9] ) ( b0 A ) ;", "- n_b0 ( b0 Y ) ( g0 SI ) ;",
             "- n_g0 ( g0 QN ) ( i0 A ) ;", "- scan_out[9] ( i0 Y ) ( PIN scan_out[9] ) ;"]

    tracks = ["TRACKS Y 12 DO 2000 STEP 48 LAYER M4 ;", "TRACKS X 12 DO 2000 STEP 48 LAYER M5 ;",
              "TRACKS Y 16 DO 1500 STEP 64 LAYER M6 ;", "TRACKS X 16 DO 1500 STEP 64 LAYER M7 ;"]
    lines = ["VERSION 5.8 ;", "DESIGN rse_tile ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 0 72630 ) ( 52272 72630 ) ( 52272 53190 ) ( 71712 53190 ) ( 71712 0 ) ;",
             *tracks, f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"PINS {len(pin_lines)} ;", *pin_lines, "END PINS", f"NETS {len(nets)} ;", *nets, "END NETS",
             "END DESIGN"]
    files = {"def": tmp_path / "placed.def", "settings": tmp_path / "settings.tcl",
             "walker-settings": tmp_path / "walker_settings.tcl", "chains": tmp_path / "chains.tsv",
             "walker-chains": tmp_path / "walker_chains.tsv"}
    files["def"].write_text("\n".join(lines) + "\n")
    files["settings"].write_text(settings)
    files["walker-settings"].write_text(WALKER_SETTINGS)
    header = "chain\tposition\tinstance\tinverted\n"
    files["chains"].write_text(header + "".join(f"8\t{n}\t{name}\t{n % 2}\n" for n, name in enumerate(flops))
                               + "9\t0\tg0\t0\n")
    files["walker-chains"].write_text(header + "".join(f"0\t{n}\tw{n}\t{n % 2}\n" for n in range(2)))
    words = []
    for option, path in files.items():
        words += [f"--{option}", path]
    return words + ["--lef", *tile_lefs(tmp_path)]


def test_tile_floorplan_passes_on_synthetic_tile(tmp_path):
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path))
    assert status == 0, output
    assert "PASS outline: die 71.712 x 72.630 um" in output
    assert "PASS channels: 10 channels 3.780 to 3.888 um" in output
    assert "PASS scan: 10 chains" in output
    assert "FLOORPLAN PASS: 6 items" in output


def test_tile_floorplan_passes_on_placed_tile(tmp_path):
    build = ROOT / "build"
    kit = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lef"
    inputs = [build / "rse_tile/placed.def", build / "rse_tile/scan_chains.tsv",
              build / "rse_walker/rse_walker.lef", build / "rse_walker/scan_chains.tsv",
              kit / "asap7_tech_1x_201209.lef"]
    if all(path.exists() for path in inputs):
        words = ["--def", inputs[0], "--chains", inputs[1], "--walker-chains", inputs[3],
                 "--settings", ROOT / "flow/rse_tile/settings.tcl",
                 "--walker-settings", ROOT / "flow/rse_walker/settings.tcl", "--lef", inputs[4], inputs[2]]
    else:
        words = write_tile(tmp_path)
    status, output = run("check_tile_floorplan.py", *words)
    assert status == 0, output
    assert "FLOORPLAN PASS" in output


@pytest.mark.parametrize("name, dx, dy", [("u_walker_4", 432, 0), ("u_walker_6", 0, 270)])
def test_tile_floorplan_fails_on_moved_walker(tmp_path, name, dx, dy):
    x, y, orient = TILE_SLOTS[name]
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path, walkers={name: (x + dx, y + dy, orient)}))
    assert status == 1
    assert "FAIL walkers: 7 of 8" in output
    assert f"{name} at ({(x + dx) / 1000:.3f}, {(y + dy) / 1000:.3f})" in output
    assert "FAIL channels" in output


def test_tile_floorplan_fails_on_walker_orientation(tmp_path):
    x, y, _orient = TILE_SLOTS["u_walker_6"]
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path, walkers={"u_walker_6": (x, y, "N")}))
    assert status == 1
    assert "u_walker_6 placed N, slot orientation MX (FS)" in output


def test_tile_floorplan_fails_on_pin_edge(tmp_path):
    pins = {"cmd_valid": ("M5", on_track(12, 48, 48000), 42, (-12, -42, 12, 42))}
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path, pins=pins))
    assert status == 1
    assert "FAIL pins" in output
    assert "command pin cmd_valid on M5 at (48.012, 0.042): off the west edge" in output


def test_tile_floorplan_fails_on_pin_layer(tmp_path):
    pins = {"res_valid": ("M5", 42, on_track(12, 48, 24300), (-42, -12, 42, 12))}
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path, pins=pins))
    assert status == 1
    assert "result pin res_valid on M5 at (0.042, 24.300): layer not in west_pin_layers M4/M6" in output


def test_tile_floorplan_fails_on_notch_gap(tmp_path):
    pins = {"axi_rvalid": ("M5", on_track(12, 48, 54000), 53190 - 200, (-12, -200, 12, 200))}
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path, pins=pins))
    assert status == 1
    assert "0.000 um from the notch, notch_pin_gap 0.200" in output


def test_tile_floorplan_fails_on_long_chain(tmp_path):
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path, chain_flops=3))
    assert status == 1
    assert "chain 8: 3 flops, over 2" in output


def test_tile_floorplan_fails_on_missing_def(tmp_path):
    words = write_tile(tmp_path)
    (tmp_path / "placed.def").unlink()
    status, output = run("check_tile_floorplan.py", *words)
    assert status == 1
    assert "FAIL read" in output
    assert "FLOORPLAN FAIL" in output


def test_tile_floorplan_fails_on_missing_setting(tmp_path):
    settings = TILE_SETTINGS.replace("set hub_width 3.0\n", "")
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path, settings=settings))
    assert status == 1
    assert "no setting hub_width" in output

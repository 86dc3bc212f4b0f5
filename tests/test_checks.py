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


# tile outline of release 1.1, in database units

WALKER_SIZE = (131976, 132030)
GAPS_X = (6048, 5400, 11880, 1080)
GAPS_Y = (6210, 11880, 11880, 11880)
# hub_width 25 um snapped down to the 0.432 x 0.27 um grid
HUB = (24624, 24840)


def outline(gaps_x=GAPS_X, gaps_y=GAPS_Y):
    width, height = WALKER_SIZE
    columns = [sum(gaps_x[:column + 1]) + column * width for column in range(3)]
    rows = [sum(gaps_y[:row + 1]) + row * height for row in range(3)]
    die_x = sum(gaps_x) + 3 * width
    die_y = sum(gaps_y) + 3 * height
    notch_x, notch_y = columns[2] + HUB[0], rows[2] + HUB[1]
    die = f"( 0 0 ) ( 0 {die_y} ) ( {notch_x} {die_y} ) ( {notch_x} {notch_y} ) ( {die_x} {notch_y} ) ( {die_x} 0 )"
    slots = {f"u_walker_{index}": (columns[index % 3], rows[index // 3], "N") for index in range(8)}
    return {"columns": columns, "rows": rows, "die_x": die_x, "die_y": die_y, "notch": (notch_x, notch_y),
            "die": die, "slots": slots}


def walker_lef(path, pins=("scan_in[0]", "scan_out[0]", "clk", "VDD")):
    width, height = (value / 1000 for value in WALKER_SIZE)
    path.write_text(f"MACRO rse_walker\n  CLASS BLOCK ;\n  SIZE {width} BY {height} ;\n" + "".join(
        f"  PIN {pin}\n    PORT\n      LAYER M5 ;\n        RECT 1.0 {height - 0.25} 1.024 {height} ;\n"
        f"    END\n  END {pin}\n" for pin in pins) + f"  OBS\n    LAYER M4 ;\n      RECT 0 0 {width} {height} ;\n"
        "  END\nEND rse_walker\n")
    return path


# channel widths, density and walker orientation

CELL_LEF = ("SITE core\n  CLASS CORE ;\n  SIZE 0.054 BY 0.27 ;\nEND core\n"
            "MACRO BUFx2_ASAP7_75t_L\n  CLASS CORE ;\n  SIZE 0.432 BY 0.27 ;\nEND BUFx2_ASAP7_75t_L\n"
            "MACRO BLOCKAGE_CELL\n  CLASS CORE ;\n  SIZE 5.4 BY 100.0 ;\nEND BLOCKAGE_CELL\n")


def write_channel_def(tmp_path, walkers=None, cells=(), die=None, with_rows=True):
    plan = outline()
    walkers = {**plan["slots"], **(walkers or {})}
    components = [f"- {name} rse_walker + FIXED ( {x} {y} ) {orient} ;" for name, (x, y, orient) in walkers.items()]
    components += [f"- b{index} BUFx2_ASAP7_75t_L + PLACED ( {x} {y} ) N ;"
                   for index, (x, y) in enumerate([(140000, 1000), (200000, 142000), (280000, 290000)])]
    components += list(cells)
    rows = []
    if with_rows:
        inset = 1080
        for index, y in enumerate(range(inset, plan["die_y"] - inset - 270 + 1, 270)):
            right = (plan["die_x"] if y + 270 <= plan["notch"][1] else plan["notch"][0]) - inset
            rows.append(f"ROW row{index} core {inset} {y} N DO {(right - inset) // 54} BY 1 STEP 54 0 ;")
    lines = ["VERSION 5.8 ;", "DESIGN rse_tile ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA {die or plan['die']} ;", *rows, f"COMPONENTS {len(components)} ;", *components,
             "END COMPONENTS", "END DESIGN"]
    path = tmp_path / "placed.def"
    path.write_text("\n".join(lines) + "\n")
    cells_lef = tmp_path / "cells.lef"
    cells_lef.write_text(CELL_LEF)
    return ["--def", path, "--lef", cells_lef, walker_lef(tmp_path / "walker.lef")]


def test_channels_pass_on_release_outline(tmp_path):
    status, output = run("check_channels.py", *write_channel_def(tmp_path), "--max-width", 12, "--max-density", 60)
    assert status == 0, output
    assert "CHANNELS PASS: 22 gaps 1.080 to 11.880 um (limit 12.000), walkers R0" in output
    for name in ("west margin", "V1", "V2", "east margin", "south margin", "channel A", "channel B", "channel C"):
        assert f"\n{name:14s} " in output, name
    assert "u_walker_7|hub" in output
    assert "u_walker_6|north edge" in output


def test_channels_fail_on_mirrored_walker(tmp_path):
    x, y, _orient = outline()["slots"]["u_walker_6"]
    status, output = run("check_channels.py", *write_channel_def(tmp_path, walkers={"u_walker_6": (x, y, "FS")}))
    assert status == 1
    assert "FAIL u_walker_6 placed FS, every walker must be R0 (N)" in output
    assert "CHANNELS FAIL" in output


def test_channels_fail_on_wide_gap(tmp_path):
    x, y, orient = outline()["slots"]["u_walker_4"]
    status, output = run("check_channels.py", *write_channel_def(tmp_path, walkers={"u_walker_4": (x + 7100, y, orient)}))
    assert status == 1
    assert "FAIL V1 u_walker_3|u_walker_4: 12.500 um wide, limit 12.000" in output


def test_channels_fail_on_wide_margin(tmp_path):
    plan = outline()
    die = plan["die"].replace(str(plan["die_x"]), str(plan["die_x"] + 11420))
    status, output = run("check_channels.py", *write_channel_def(tmp_path, die=die))
    assert status == 1
    assert "FAIL east margin u_walker_2|east edge: 12.500 um wide, limit 12.000" in output
    assert "FAIL east margin u_walker_5|east edge: 12.500 um wide" in output


def test_channels_fail_without_channel_c(tmp_path):
    plan = outline()
    die = plan["die"].replace(str(plan["die_y"]), str(plan["rows"][2] + WALKER_SIZE[1]))
    status, output = run("check_channels.py", *write_channel_def(tmp_path, die=die))
    assert status == 1
    assert "FAIL channel C u_walker_6|north edge: no gap, the walker touches it" in output


def test_channels_fail_on_dense_gap(tmp_path):
    x = outline()["columns"][1] - GAPS_X[1]
    cells = [f"- fill0 BLOCKAGE_CELL + PLACED ( {x} 20000 ) N ;"]
    status, output = run("check_channels.py", *write_channel_def(tmp_path, cells=cells))
    assert status == 1
    assert "FAIL V1 u_walker_0|u_walker_1: 75.7% dense, limit 60.0%" in output


def test_channels_fail_on_unplaced_component(tmp_path):
    status, output = run("check_channels.py", *write_channel_def(tmp_path, cells=["- u9 BUFx2_ASAP7_75t_L + UNPLACED ;"]))
    assert status == 1
    assert "1 component entries not understood" in output


def test_channels_fail_on_missing_def(tmp_path):
    words = write_channel_def(tmp_path)
    (tmp_path / "placed.def").unlink()
    status, output = run("check_channels.py", *words)
    assert status == 1
    assert "CHANNELS FAIL: inputs unreadable" in output


# tile floorplan targets

TILE_SETTINGS = """\
set channel_max 12.0
set gaps_x {6.048 5.400 11.880 1.080}
set gaps_y {6.210 11.880 11.880 11.880}
set hub_width 25.0
set walker_master rse_walker
set walker_grid_x 0.432
set walker_grid_y 0.27
set walker_slots {
  u_walker_0 {0 0 R0} u_walker_1 {1 0 R0} u_walker_2 {2 0 R0}
  u_walker_3 {0 1 R0} u_walker_4 {1 1 R0} u_walker_5 {2 1 R0}
  u_walker_6 {0 2 R0} u_walker_7 {1 2 R0}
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
set west_span 30.0
set command_span 96.0
set ahb_span 40.0
set test_span 12.0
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

TILE_SLOTS = outline()["slots"]


def tile_settings(gaps_x=GAPS_X, gaps_y=GAPS_Y, settings=TILE_SETTINGS):
    def words(gaps):
        return " ".join(f"{gap / 1000:.3f}" for gap in gaps)

    return (settings.replace("set gaps_x {6.048 5.400 11.880 1.080}", f"set gaps_x {{{words(gaps_x)}}}")
            .replace("set gaps_y {6.210 11.880 11.880 11.880}", f"set gaps_y {{{words(gaps_y)}}}"))


def tile_lefs(tmp_path):
    tech = tmp_path / "tech.lef"
    tech.write_text("".join(f"LAYER M{n}\n  TYPE ROUTING ;\n  DIRECTION {'VERTICAL' if n % 2 else 'HORIZONTAL'} ;\n"
                            f"END M{n}\n" for n in range(1, 10)))
    return [tech, walker_lef(tmp_path / "walker.lef")]


def on_track(start, step, at):
    return start + -(-(at - start) // step) * step


def tile_pins(plan):
    """Signal pins as name: (layer, x, y, rect) in database units."""
    west = (-42, -12, 42, 12)
    south = (-12, -42, 12, 42)
    notch_x, notch_y = plan["notch"]
    command_y = plan["rows"][2] + WALKER_SIZE[1] // 2
    result_y = plan["rows"][0] + WALKER_SIZE[1] + GAPS_Y[1] // 2
    v2_x = plan["columns"][2] - GAPS_X[2] // 2
    pins = {"cmd_valid": ("M4", 42, on_track(12, 48, command_y), west),
            "res_valid": ("M6", 42, on_track(16, 64, result_y), west),
            "ahb_hsel": ("M5", on_track(12, 48, v2_x + 20000), 42, south),
            "axi_rvalid": ("M5", on_track(12, 48, notch_x + 20000), notch_y - 200 - 200, (-12, -200, 12, 200)),
            "axi_arvalid": ("M4", notch_x - 200 - 200, on_track(12, 48, notch_y + 20000), (-200, -12, 200, 12))}
    test = ["clk", "hclk", "rst_n", "hrst_n", "scan_en"] + [f"scan_{kind}[{bit}]" for kind in ("in", "out")
                                                             for bit in range(10)]
    for index, name in enumerate(test):
        pins[name] = ("M5", on_track(12, 48, v2_x - 2400) + 192 * index, 42, south)
    return pins


def write_tile(tmp_path, walkers=None, pins=None, chain_flops=2, settings=None, gaps_x=GAPS_X, gaps_y=GAPS_Y):
    plan = outline(gaps_x, gaps_y)
    walkers = {**plan["slots"], **(walkers or {})}
    pins = {**tile_pins(plan), **(pins or {})}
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

    tracks = ["TRACKS Y 12 DO 10000 STEP 48 LAYER M4 ;", "TRACKS X 12 DO 10000 STEP 48 LAYER M5 ;",
              "TRACKS Y 16 DO 7500 STEP 64 LAYER M6 ;", "TRACKS X 16 DO 7500 STEP 64 LAYER M7 ;"]
    lines = ["VERSION 5.8 ;", "DESIGN rse_tile ;", "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA {plan['die']} ;",
             *tracks, f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"PINS {len(pin_lines)} ;", *pin_lines, "END PINS", f"NETS {len(nets)} ;", *nets, "END NETS",
             "END DESIGN"]
    files = {"def": tmp_path / "placed.def", "settings": tmp_path / "settings.tcl",
             "walker-settings": tmp_path / "walker_settings.tcl", "chains": tmp_path / "chains.tsv",
             "walker-chains": tmp_path / "walker_chains.tsv"}
    files["def"].write_text("\n".join(lines) + "\n")
    files["settings"].write_text(settings if settings is not None else tile_settings(gaps_x, gaps_y))
    files["walker-settings"].write_text(WALKER_SETTINGS)
    header = "chain\tposition\tinstance\tinverted\n"
    files["chains"].write_text(header + "".join(f"8\t{n}\t{name}\t{n % 2}\n" for n, name in enumerate(flops))
                               + "9\t0\tg0\t0\n")
    files["walker-chains"].write_text(header + "".join(f"0\t{n}\tw{n}\t{n % 2}\n" for n in range(2)))
    words = []
    for option, path in files.items():
        words += [f"--{option}", path]
    from test_trunk_checks import add_trunk
    return add_trunk(tmp_path, words + ["--lef", *tile_lefs(tmp_path)])


def test_tile_floorplan_passes_on_synthetic_tile(tmp_path):
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path))
    assert status == 0, output
    assert "PASS outline: die 420.336 x 437.940 um, bounding box 184082 um2" in output
    assert "notch 108.432 x 119.070 um from (311.904, 318.870)" in output
    assert ("PASS channels: settings west margin 6.048, V1 5.400, V2 11.880, east margin 1.080, "
            "south margin 6.210, channel A 11.880, channel B 11.880, channel C 11.880 um (channel_max 12.0); "
            "placed gaps 1.080 to 11.880 um in 20, hub sides 36.504 to 36.720 um in 2") in output
    assert "PASS walkers: 8 of 8 walkers at their slots, on the 0.432 x 0.270 um grid, R0 and FIXED" in output
    assert "PASS scan: 10 chains" in output
    assert "FLOORPLAN PASS: 9 items" in output


def test_tile_floorplan_passes_on_placed_tile(tmp_path):
    build = ROOT / "build"
    kit = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lef"
    inputs = [build / "rse_tile/placed.def", build / "rse_tile/scan_chains.tsv",
              build / "rse_walker/rse_walker.lef", build / "rse_walker/scan_chains.tsv",
              kit / "asap7_tech_1x_201209.lef", build / "rse_tile/trunk_plan.tsv"]
    if all(path.exists() for path in inputs):
        words = ["--def", inputs[0], "--chains", inputs[1], "--walker-chains", inputs[3], "--trunk-plan", inputs[5],
                 "--spares", ROOT / "flow/lib/spares.tcl", "--settings", ROOT / "flow/rse_tile/settings.tcl",
                 "--walker-settings", ROOT / "flow/rse_walker/settings.tcl", "--lef", inputs[4], inputs[2],
                 *(kit / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL"))]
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


def test_tile_floorplan_fails_on_mirrored_walker(tmp_path):
    x, y, _orient = TILE_SLOTS["u_walker_6"]
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path, walkers={"u_walker_6": (x, y, "FS")}))
    assert status == 1
    assert "u_walker_6 placed FS, every walker must be R0 (N)" in output


def test_tile_floorplan_fails_on_mirrored_slot(tmp_path):
    settings = tile_settings().replace("u_walker_7 {1 2 R0}", "u_walker_7 {1 2 MX}")
    x, y, _orient = TILE_SLOTS["u_walker_7"]
    words = write_tile(tmp_path, walkers={"u_walker_7": (x, y, "FS")}, settings=settings)
    status, output = run("check_tile_floorplan.py", *words)
    assert status == 1
    assert "u_walker_7 slot orientation MX, every walker must be R0" in output


def test_tile_floorplan_fails_on_wide_gap(tmp_path):
    gaps_x = (6048, 12500, 11880, 1080)
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path, gaps_x=gaps_x))
    assert status == 1
    assert "PASS outline" in output
    assert "gaps_x: V1 is 12.500 um, channel_max 12.0" in output
    assert "V1 u_walker_0|u_walker_1: 12.500 um, channel_max 12.0" in output


def test_tile_floorplan_fails_on_wide_margin(tmp_path):
    gaps_x = (6048, 5400, 11880, 12500)
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path, gaps_x=gaps_x))
    assert status == 1
    assert "PASS outline: die 431.756 x 437.940 um" in output
    assert "gaps_x: east margin is 12.500 um, channel_max 12.0" in output
    assert "east margin u_walker_2|east edge: 12.500 um, channel_max 12.0" in output


def test_tile_floorplan_fails_on_even_gap(tmp_path):
    gaps_x = (6048, 5616, 11664, 1080)
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path, gaps_x=gaps_x))
    assert status == 1
    assert ("column 1 origin x = 143.640 is off the 0.432 um grid: "
            "V1 5.616 um and the walker's 131.976 um make no whole number of steps") in output
    assert "u_walker_1 origin x = 143.640 is off the 0.432 um site and M5 grid" in output
    assert "u_walker_2 origin" not in output


def test_tile_floorplan_fails_on_walker_half_a_row_off(tmp_path):
    x, y, orient = TILE_SLOTS["u_walker_3"]
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path, walkers={"u_walker_3": (x, y + 135, orient)}))
    assert status == 1
    assert "u_walker_3 origin y = 150.255 is off the 0.270 um row grid" in output


def test_tile_floorplan_fails_without_channel_c(tmp_path):
    gaps_y = GAPS_Y[:3]
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path, gaps_y=gaps_y))
    assert status == 1
    assert "PASS outline: die 420.336 x 426.060 um" in output
    assert "gaps_y holds 3 gaps for 3 rows, so channel C above the top row is missing" in output
    assert "channel C u_walker_6|north edge: no gap, the walker touches it" in output


def test_tile_floorplan_fails_on_command_pin_height(tmp_path):
    pins = {"cmd_valid": ("M4", 42, on_track(12, 48, 282000), (-42, -12, 42, 12))}
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path, pins=pins))
    assert status == 1
    assert "command pin cmd_valid on M4 at (0.042, 282.012): outside 312.045 to 408.045 along the west edge" in output


def test_tile_floorplan_fails_on_pin_edge(tmp_path):
    pins = {"cmd_valid": ("M5", on_track(12, 48, 48000), 42, (-12, -42, 12, 42))}
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path, pins=pins))
    assert status == 1
    assert "FAIL pins" in output
    assert "command pin cmd_valid on M5 at (48.012, 0.042): off the west edge" in output


def test_tile_floorplan_fails_on_pin_layer(tmp_path):
    pins = {"res_valid": ("M5", 42, on_track(12, 48, 144180), (-42, -12, 42, 12))}
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path, pins=pins))
    assert status == 1
    assert "result pin res_valid on M5 at (0.042, 144.204): layer not in west_pin_layers M4/M6" in output


def test_tile_floorplan_fails_on_notch_gap(tmp_path):
    notch_x, notch_y = outline()["notch"]
    pins = {"axi_rvalid": ("M5", on_track(12, 48, notch_x + 20000), notch_y - 200, (-12, -200, 12, 200))}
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
    settings = tile_settings().replace("set hub_width 25.0\n", "")
    status, output = run("check_tile_floorplan.py", *write_tile(tmp_path, settings=settings))
    assert status == 1
    assert "no setting hub_width" in output


def test_channels_fail_without_rows(tmp_path):
    status, output = run("check_channels.py", *write_channel_def(tmp_path, with_rows=False))
    assert status == 1
    assert "FAIL the DEF has no rows" in output


def test_wire_demand_fails_on_narrow_channel_and_over_v2():
    platform = os.environ.get("PLATFORM_DIR") or str(Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7")
    words = ["--walker-lef", ROOT / "build/rse_walker/rse_walker.lef", "--platform", platform]

    status, output = run("wire_demand.py", *words, "--gaps-y", 6.210, 6.0, 11.880, 11.880)
    assert status == 1, output
    assert "FAIL: A0 density 76.6% over 60%" in output
    assert "FAIL: A1 M6 uses 437 of 79 tracks (551%)" in output

    status, output = run("wire_demand.py", *words)
    assert status == 1, output
    for line in ("FAIL: A1 M6 uses 315 of 171 tracks (184%)", "FAIL: V2-1 M7 uses 468 of 166 tracks (281%)",
                 "FAIL: X2A M6 uses 325 of 171 tracks (190%)", "FAIL: X2A M7 uses 487 of 166 tracks (293%)",
                 "FAIL: X2B M7 uses 463 of 166 tracks (278%)",
                 "FAIL: hub exit X2B north side (V2 into the hub) carries 687 wires on 390 tracks",
                 "FAIL: 6 items over their limit"):
        assert line in output

    status, output = run("wire_demand.py", *words, "--channel-a-over-row-1")
    assert status == 0, output
    assert "PASS: 26 segments, the hub, 4 exits and 8 walkers" in output

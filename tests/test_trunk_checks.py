import os
import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
from test_checks import run, write_tile  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# A small trunk on the release 1.1 outline: the root at V2's foot, a feed
# node where V2 meets channel A, two drivers at V1 and the taps of W0 and W1.
TRUNK_SETTINGS = """\
set row_height 0.27
set core_inset 1.08
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_nodes [list \\
  root  ""    {v2 south} $trunk_cell \\
  feed  root  {v2 a}     $trunk_cell \\
  a_w0  feed  {v1 a}     $trunk_cell \\
  a_w1  feed  {v1 a}     $trunk_cell]
set trunk_tap_cell BUFx12f_ASAP7_75t_L
set trunk_taps [list \\
  w0 a_w0 {walker:u_walker_0 walker:u_walker_0} $trunk_tap_cell \\
  w1 a_w1 {walker:u_walker_1 walker:u_walker_1} $trunk_tap_cell]
set trunk_site_pitch 1.35
set trunk_site_margin 0.27
set trunk_site_columns 2
set trunk_narrow_sites {{v1 a} 1}
set trunk_runs {
  feed_v2 {v2 south} {v2 a} M7
  feed_a  {v2 a}     {v1 a} M6
}
set trunk_corridor_width 1.2
set trunk_layers M6-M7
"""

SITES = [
    ("ctrunk_root", (280.368, 3.510, 282.258, 3.780)),
    ("ctrunk_feed", (280.368, 144.180, 282.258, 144.450)),
    ("ctrunk_a_w0,ctrunk_a_w1", (139.752, 144.180, 141.642, 144.720)),
    ("ctap_w0", (12.852, 144.180, 14.742, 144.450)),
    ("ctap_w1", (151.308, 144.180, 153.198, 144.450)),
]
CORRIDORS = [
    ("feed_v2", "M7", (280.740, 3.645, 281.940, 144.180)),
    ("feed_a", "M6", (140.724, 143.580, 281.340, 144.780)),
]

CELLS_LEF = "".join(f"MACRO {name}\n  CLASS CORE ;\n  SIZE {width} BY 0.27 ;\nEND {name}\n" for name, width in (
    ("SDFHx1_ASAP7_75t_R", 1.35), ("BUFx2_ASAP7_75t_L", 0.432), ("INVx2_ASAP7_75t_L", 0.324)))

VIAS = ["VIAS 1 ;",
        "    - via6_7_test + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 46 46"
        " + ENCLOSURE 11 0 0 11 + ROWCOL 5 2 ;",
        "END VIAS"]

# a grid clear of both corridors: an M7 strap, an M6 strap, a via between them and a patch
GRID = ["+ ROUTED M7 400 + SHAPE STRIPE ( 200000 1080 ) ( 200000 300000 )",
        "NEW M6 400 + SHAPE STRIPE ( 1080 100000 ) ( 400000 100000 )",
        "NEW M6 0 + SHAPE STRIPE ( 200000 100000 ) via6_7_test",
        "+ ROUTED + SHAPE STRIPE + RECT M6 ( 300000 200000 ) ( 301000 201000 )"]


def dbu(value):
    return round(value * 1000)


def plan_text(sites=SITES, corridors=CORRIDORS):
    lines = ["kind\tname\tlayer\tx1\ty1\tx2\ty2"]
    lines += ["site\t%s\t-\t%.3f\t%.3f\t%.3f\t%.3f" % (cells, *box) for cells, box in sites]
    lines += ["corridor\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" % (name, layer, *box) for name, layer, box in corridors]
    return "\n".join(lines) + "\n"


def add_trunk(tmp_path, words, sites=SITES, corridors=CORRIDORS, cells=(), grid=(), blockages=None):
    """Adds the trunk's settings, plan, blockages and grid to a synthetic tile, in place of any earlier ones."""
    settings = tmp_path / "settings.tcl"
    settings.write_text(settings.read_text().split(TRUNK_SETTINGS)[0] + TRUNK_SETTINGS)
    plan = tmp_path / "trunk_plan.tsv"
    plan.write_text(plan_text(sites, corridors))
    cells_lef = tmp_path / "cells.lef"
    cells_lef.write_text(CELLS_LEF)

    if blockages is None:
        blockages = ["    - PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % tuple(dbu(v) for v in box) for _cells, box in SITES]
    special = ["SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
               *("      " + line for line in list(GRID) + list(grid)), "    ;", "END SPECIALNETS"]
    placed = tmp_path / "placed.def"
    text = placed.read_text()
    for section in ("VIAS", "BLOCKAGES", "SPECIALNETS"):
        text = re.sub(r"^%s \d+ ;\n.*?^END %s\n" % (section, section), "", text, flags=re.M | re.S)
    text = text.replace("COMPONENTS ", "\n".join(VIAS) + "\nCOMPONENTS ", 1)
    text = text.replace("END COMPONENTS", "".join(line + "\n" for line in cells) + "END COMPONENTS", 1)
    count = len(re.findall(r"^- \S+ \S+ \+ (?:PLACED|FIXED)", text, re.M))
    text = re.sub(r"^COMPONENTS \d+ ;", "COMPONENTS %d ;" % count, text, flags=re.M)
    text = text.replace("\nNETS ", "\n" + "\n".join([f"BLOCKAGES {len(blockages)} ;", *blockages, "END BLOCKAGES",
                                                    *special]) + "\nNETS ", 1)
    placed.write_text(text)

    kept = []
    for index, word in enumerate(words):
        if word == "--trunk-plan" or (index and words[index - 1] == "--trunk-plan"):
            continue
        kept.append(word)
    return kept + ["--lef", cells_lef, "--trunk-plan", plan]


def write_trunk_tile(tmp_path, **options):
    return add_trunk(tmp_path, write_tile(tmp_path), **options)


def test_trunk_passes_on_synthetic_tile(tmp_path):
    status, output = run("check_tile_floorplan.py", *write_trunk_tile(tmp_path))
    assert status == 0, output
    assert ("PASS trunk plan: 5 sites for 6 cells in %s, the settings give 5 anchors and 6 cells"
            % (tmp_path / "trunk_plan.tsv")) in output
    assert "PASS trunk sites: 5 of 5 sites under a placement blockage and free of the 13 placed components" in output
    assert "PASS trunk corridors: 2 of 2 corridors on M6/M7 inside the die and clear of 5 special shapes" in output
    assert "FLOORPLAN PASS: 9 items" in output


def test_trunk_fails_on_cell_in_site(tmp_path):
    cells = ["- u_hub_buf BUFx2_ASAP7_75t_L + PLACED ( 14364 144180 ) N ;"]
    status, output = run("check_tile_floorplan.py", *write_trunk_tile(tmp_path, cells=cells))
    assert status == 1
    assert "FAIL trunk sites: 4 of 5 sites" in output
    assert ("site of ctap_w0 at (12.852, 144.180) to (14.742, 144.450) holds u_hub_buf (BUFx2_ASAP7_75t_L) "
            "at (14.364, 144.180)") in output
    assert "FLOORPLAN FAIL: 1 of 9 items" in output


def test_trunk_allows_its_own_cell_in_site(tmp_path):
    cells = ["- ctap_w0 BUFx2_ASAP7_75t_L + PLACED ( 13000 144180 ) N ;"]
    status, output = run("check_tile_floorplan.py", *write_trunk_tile(tmp_path, cells=cells))
    assert status == 0, output


@pytest.mark.parametrize("soft, message", [(False, "no placement blockage over all of it"),
                                           (True, "only a soft or partial placement blockage")])
def test_trunk_fails_on_site_without_blockage(tmp_path, soft, message):
    blockages = ["    - PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % tuple(dbu(v) for v in box) for _cells, box in SITES[1:]]
    if soft:
        blockages.append("    - PLACEMENT + SOFT RECT ( 280368 3510 ) ( 282258 3780 ) ;")
    else:
        blockages.append("    - PLACEMENT RECT ( 280368 3510 ) ( 281500 3780 ) ;")
    status, output = run("check_tile_floorplan.py", *write_trunk_tile(tmp_path, blockages=blockages))
    assert status == 1
    assert "site of ctrunk_root at (280.368, 3.510) to (282.258, 3.780) has %s" % message in output
    assert "FAIL trunk sites: 4 of 5 sites" in output


@pytest.mark.parametrize("shape, message", [
    ("NEW M6 400 + SHAPE STRIPE ( 200000 130000 ) ( 200000 150000 )",
     "corridor feed_a on M6 (line 8) is crossed by VDD at (199.800, 130.000) to (200.200, 150.000)"),
    ("NEW M6 0 + SHAPE STRIPE ( 281340 60000 ) via6_7_test",
     "corridor feed_v2 on M7 (line 7) is crossed by VDD at (281.285, 59.817) to (281.395, 60.183)"),
])
def test_trunk_fails_on_strap_across_corridor(tmp_path, shape, message):
    status, output = run("check_tile_floorplan.py", *write_trunk_tile(tmp_path, grid=[shape]))
    assert status == 1
    assert message in output
    assert "FAIL trunk corridors: 1 of 2 corridors" in output


def test_trunk_fails_on_corridor_off_its_layer(tmp_path):
    corridors = [CORRIDORS[0], ("feed_a", "M5", (140.724, 143.580, 281.340, 144.780))]
    status, output = run("check_tile_floorplan.py", *write_trunk_tile(tmp_path, corridors=corridors))
    assert status == 1
    assert "corridor feed_a on M5 (line 8) is off the trunk layers M6/M7" in output
    assert "corridor feed_a on M5 (line 8), trunk_runs gives M6" in output


def test_trunk_fails_on_corridor_outside_die(tmp_path):
    corridors = [("feed_v2", "M7", (280.740, -2.0, 281.940, 144.180)), CORRIDORS[1]]
    status, output = run("check_tile_floorplan.py", *write_trunk_tile(tmp_path, corridors=corridors))
    assert status == 1
    assert "corridor feed_v2 on M7 (line 7) leaves the die" in output


def test_trunk_fails_on_plan_missing_cell(tmp_path):
    status, output = run("check_tile_floorplan.py", *write_trunk_tile(tmp_path, sites=SITES[:-1]))
    assert status == 1
    assert "FAIL trunk plan: 4 sites for 5 cells" in output
    assert "1 trunk cells have no site: ctap_w1" in output
    assert "4 sites in the plan for the settings' 5 anchors" in output


def test_trunk_fails_on_cell_named_twice(tmp_path):
    sites = SITES[:3] + [("ctap_w0,ctap_w1", (12.852, 144.180, 15.552, 144.450)), SITES[4]]
    status, output = run("check_tile_floorplan.py", *write_trunk_tile(tmp_path, sites=sites))
    assert status == 1
    assert "ctap_w1 stands in 2 sites (lines 5, 6)" in output
    assert "site of ctap_w0,ctap_w1 (line 5) mixes the anchors" in output


def test_trunk_fails_on_missing_plan(tmp_path):
    words = write_trunk_tile(tmp_path)
    (tmp_path / "trunk_plan.tsv").unlink()
    status, output = run("check_tile_floorplan.py", *words)
    assert status == 1
    for item in ("trunk plan", "trunk sites", "trunk corridors"):
        assert f"FAIL {item}: could not be checked" in output
    assert "No such file or directory" in output
    assert "FLOORPLAN FAIL: 3 of 9 items" in output


def test_trunk_fails_without_plan_option(tmp_path):
    words = write_trunk_tile(tmp_path)
    status, output = run("check_tile_floorplan.py", *words[:-2])
    assert status != 0
    assert "--trunk-plan" in output


# wire demand with the trunk of the layout settings

def wire_words():
    platform = os.environ.get("PLATFORM_DIR") or str(Path(os.environ.get("FLOW_HOME", "/nonexistent"))
                                                     / "platforms/asap7")
    return ["--walker-lef", ROOT / "build/rse_walker/rse_walker.lef", "--platform", platform, "--trunk"]


def test_wire_demand_counts_trunk():
    status, output = run("wire_demand.py", *wire_words(), "--settings", ROOT / "flow/rse_tile/settings.tcl")
    assert status == 1, output
    assert "clock trunk: 17 nets at 3 tracks a wire, 0 items over their limit that were not before" in output
    assert "ctrunk_a_w1     ctap_w1" in output
    for line in ("FAIL: A1 M6 uses 321 of 171 tracks (187%)", "FAIL: X2A M7 uses 487 of 166 tracks (293%)",
                 "FAIL: hub exit X2B north side (V2 into the hub) carries 687 wires on 390 tracks",
                 "FAIL: 6 items over their limit"):
        assert line in output

    status, output = run("wire_demand.py", *wire_words(), "--settings", ROOT / "flow/rse_tile/settings.tcl",
                         "--channel-a-over-row-1")
    assert status == 0, output
    assert "PASS: 26 segments, the hub, 4 exits and 8 walkers" in output


def test_wire_demand_fails_on_trunk_run_layer(tmp_path):
    settings = tmp_path / "settings.tcl"
    text = (ROOT / "flow/rse_tile/settings.tcl").read_text()
    settings.write_text(re.sub(r"(feed_south\s+\{v2 south\}\s+\{v1 south\}\s+)M6", r"\1M7", text))
    status, output = run("wire_demand.py", *wire_words(), "--settings", settings)
    assert status == 1
    assert "FAIL: trunk run feed_south lies on M7, the count routes it on the other layer" in output


def test_wire_demand_fails_without_trunk_levels(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text(re.sub(r"set trunk_levels \{.*?\n\}\n", "", (ROOT / "flow/rse_tile/settings.tcl").read_text(),
                               flags=re.S))
    status, output = run("wire_demand.py", *wire_words(), "--settings", settings)
    assert status == 1
    assert "the trunk settings are incomplete ('trunk_levels')" in output

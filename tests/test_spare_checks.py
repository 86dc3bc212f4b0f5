import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
SPARES = ROOT / "flow/lib/spares.tcl"


def run(script, *words):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, words)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# A walker outline that the floorplan check passes: the SRAM columns where
# the settings put them, a block of logic at 52% and four one-flop chains.

WALKER_LEF = """MACRO fakeram7_64x256
  CLASS BLOCK ;
  SIZE 33.25 BY 46.8 ;
END fakeram7_64x256
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.72 BY 42.0 ;
END fakeram_256x64
MACRO LOGIC
  CLASS CORE ;
  SIZE 42.5 BY 100.0 ;
END LOGIC
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_L
MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END TIELOx1_ASAP7_75t_R
"""


def write_walker(tmp_path, spare_status="FIXED", spare_on_chain=False, with_spares=True):
    components = [
        "- u_key_store.u_macro fakeram7_64x256 + FIXED ( 97646 2160 ) N ;",
        "- u_line_buffer.u_macro fakeram7_64x256 + FIXED ( 97646 51840 ) N ;",
        "- u_parent.g_stack\\[1\\].u_macro fakeram_256x64 + FIXED ( 1080 2160 ) FN ;",
        "- u_parent.g_stack\\[0\\].u_macro fakeram_256x64 + FIXED ( 1080 47520 ) FN ;",
        "- logic LOGIC + PLACED ( 30000 1080 ) N ;",
    ]
    components += [f"- f{chain} SDFHx1_ASAP7_75t_L + PLACED ( 80000 {120000 + chain * 270} ) N ;" for chain in range(4)]
    nets = []
    for chain in range(4):
        head = f"( PIN scan_in[{chain}] ) ( f{chain} SI )"
        if spare_on_chain and chain == 0:
            head = f"( PIN scan_in[0] ) ( spare_00_flop_0 SI ) ;\n- spare_chain ( spare_00_flop_0 QN ) ( f0 SI )"
        nets.append(f"- scan_in[{chain}] {head} ;")
        nets.append(f"- scan_out[{chain}] ( f{chain} QN ) ( PIN scan_out[{chain}] ) ;")
    if with_spares:
        components += [f"- spare_00_tie_0 TIELOx1_ASAP7_75t_R + {spare_status} ( 60000 110000 ) N ;",
                       f"- spare_00_flop_0 SDFHx1_ASAP7_75t_L + {spare_status} ( 60162 110000 ) N ;"]
        tied = "( spare_00_flop_0 D ) ( spare_00_flop_0 SE )" + ("" if spare_on_chain else " ( spare_00_flop_0 SI )")
        nets.append(f"- spare_00_tie ( spare_00_tie_0 L ) {tied} ;")
    pins = [f"- {port}[{chain}] + NET {port}[{chain}] + DIRECTION {direction} + USE SIGNAL"
            f" + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( {40000 + 1000 * (chain + 4 * side)} 131630 ) N ;"
            for side, (port, direction) in enumerate((("scan_in", "INPUT"), ("scan_out", "OUTPUT")))
            for chain in range(4)]
    lines = ["VERSION 5.8 ;", "DESIGN rse_walker ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 131976 132030 ) ;", f"COMPONENTS {len(components)} ;", *components,
             "END COMPONENTS", f"PINS {len(pins)} ;", *pins, "END PINS", f"NETS {len(nets)} ;", *nets,
             "END NETS", "END DESIGN"]
    def_file = tmp_path / "placed.def"
    def_file.write_text("\n".join(lines) + "\n")
    lef = tmp_path / "cells.lef"
    lef.write_text(WALKER_LEF)
    return ["--def", def_file, "--settings", ROOT / "flow/rse_walker/settings.tcl", "--lef", lef]


def test_floorplan_passes_with_spares_off_the_chains(tmp_path):
    status, output = run("check_floorplan.py", *write_walker(tmp_path), "--spares", SPARES)
    assert status == 0, output
    assert "ok   1 spare flops (spare_*) on no chain, as their scan inputs are tied" in output
    assert "ok   all 4 scan flops on 4 chains" in output
    assert "ok   2 spare cells, all FIXED" in output


def test_floorplan_fails_on_spare_flop_without_its_prefix(tmp_path):
    status, output = run("check_floorplan.py", *write_walker(tmp_path))
    assert status == 1
    assert "FAIL 1 scan flops on no chain, such as spare_00_flop_0" in output


def test_floorplan_fails_on_spare_flop_on_a_chain(tmp_path):
    status, output = run("check_floorplan.py", *write_walker(tmp_path, spare_on_chain=True), "--spares", SPARES)
    assert status == 1
    assert "FAIL 1 spare flops on a chain, such as spare_00_flop_0" in output


def test_floorplan_fails_on_movable_spare(tmp_path):
    status, output = run("check_floorplan.py", *write_walker(tmp_path, spare_status="PLACED"), "--spares", SPARES)
    assert status == 1
    assert "FAIL 2 of 2 spare cells are not FIXED, such as spare_00_tie_0" in output


def test_floorplan_fails_without_spares(tmp_path):
    status, output = run("check_floorplan.py", *write_walker(tmp_path, with_spares=False), "--spares", SPARES)
    assert status == 1
    assert "FAIL no spare cell (spare_*) in the DEF" in output


# scan shift set-up: every scan flop on the chain list but the spares

def write_netlist(tmp_path, flops):
    netlist = tmp_path / "net.v"
    cells = "".join(f" SDFHx1_ASAP7_75t_L {name} (.CLK(clk), .D(d), .SE(scan_en), .SI(si), .QN(q));\n"
                    for name in flops)
    netlist.write_text("module t (clk, scan_en, scan_in, scan_out);\n input clk;\n input scan_en;\n"
                       f" input [1:0] scan_in;\n output [1:0] scan_out;\n{cells}endmodule\n")
    chains = tmp_path / "chains.tsv"
    chains.write_text("chain\tposition\tinstance\tinverted\n0\t0\tf0\t0\n1\t0\tf1\t0\n")
    return ["--netlist", netlist, "--top", "t", "--chains", chains,
            "--bench", ROOT / "tests/scan/scan_shift_tb.sv", "--out", tmp_path / "out"]


def test_scan_setup_passes_with_spare_flops(tmp_path):
    status, output = run("scan_shift.py", *write_netlist(tmp_path, ["f0", "f1", "spare_03_flop_1"]), "--spares", SPARES)
    assert status == 0, output
    assert "scan shift of t: 1 spare flops (spare_*) on no chain, as their scan inputs are tied" in output


def test_scan_setup_fails_on_spare_flops_without_their_prefix(tmp_path):
    status, output = run("scan_shift.py", *write_netlist(tmp_path, ["f0", "f1", "spare_03_flop_1"]))
    assert status == 1
    assert "SCAN FAIL t: the netlist has 3 scan flops, the chain list 2" in output


def test_scan_setup_fails_on_flop_off_the_chain_list(tmp_path):
    status, output = run("scan_shift.py", *write_netlist(tmp_path, ["f0", "f1", "f2", "spare_03_flop_1"]),
                         "--spares", SPARES)
    assert status == 1
    assert "SCAN FAIL t: the netlist has 3 scan flops besides 1 spare ones, the chain list 2" in output


# the tile's floorplan check, on the synthetic tile of the other checks' tests

def write_tile_with_spare(tmp_path):
    from test_checks import write_tile
    words = write_tile(tmp_path)
    def_file = Path(words[words.index("--def") + 1])
    text = def_file.read_text().replace(
        "END COMPONENTS", "- spare_00_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 30000 4000 ) N ;\nEND COMPONENTS")
    def_file.write_text(text)
    return words


def test_tile_floorplan_passes_with_spare_flop(tmp_path):
    status, output = run("check_tile_floorplan.py", *write_tile_with_spare(tmp_path), "--spares", SPARES)
    assert status == 0, output
    assert "1 spare flops (spare_*) on no chain, as their scan inputs are tied" in output
    assert "FLOORPLAN PASS" in output


def test_tile_floorplan_fails_on_spare_flop_without_its_prefix(tmp_path):
    status, output = run("check_tile_floorplan.py", *write_tile_with_spare(tmp_path))
    assert status == 1
    assert "1 scan flops of the top on no chain, such as spare_00_flop_0" in output


# the list of spare cells for the run record

def write_spare_def(tmp_path, sets=2, drop=None, status="FIXED"):
    sys.path.insert(0, str(SCRIPTS))
    from list_spares import read_spare_settings
    _, wanted = read_spare_settings(SPARES)
    lef = "".join(f"MACRO {master}\n  CLASS CORE ;\n  SIZE 0.54 BY 0.27 ;\nEND {master}\n" for _, master in wanted)
    components = []
    for number in range(sets):
        x = 10000 + 30000 * number
        for (kind, master), count in wanted.items():
            for copy in range(count):
                name = f"spare_{number:02d}_{kind}_{copy}"
                if name != drop:
                    components.append(f"- {name} {master} + {status} ( {x} 20000 ) N ;")
                x += 540
    components.append("- u_logic INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;")
    def_file = tmp_path / "final.def"
    def_file.write_text("\n".join(["VERSION 5.8 ;", "DESIGN t ;", "UNITS DISTANCE MICRONS 1000 ;",
                                   f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
                                   "END DESIGN"]) + "\n")
    lef_file = tmp_path / "cells.lef"
    lef_file.write_text(lef)
    return ["--def", def_file, "--spares", SPARES, "--lef", lef_file]


def test_spare_list_gives_kinds_and_pitch(tmp_path):
    status, output = run("list_spares.py", *write_spare_def(tmp_path))
    assert status == 0, output
    assert "2 sets, 36 cells" in output
    assert "flop   SDFHx1_ASAP7_75t_L            4" in output
    assert "pitch: nearest set 30.0 to 30.0 um, median 30.0 um" in output
    assert "SPARES PASS: 2 sets of 18 cells, all fixed" in output


def test_spare_list_fails_without_spares(tmp_path):
    status, output = run("list_spares.py", *write_spare_def(tmp_path, sets=0))
    assert status == 1
    assert "FAIL no spare cell (spare_*)" in output


def test_spare_list_fails_on_short_set(tmp_path):
    status, output = run("list_spares.py", *write_spare_def(tmp_path, drop="spare_01_mux2_0"))
    assert status == 1
    assert "FAIL set 01 differs from the set: missing {('mux2', 'AO22x1_ASAP7_75t_R'): 1}" in output


def test_spare_list_fails_on_movable_spare(tmp_path):
    status, output = run("list_spares.py", *write_spare_def(tmp_path, status="PLACED"))
    assert status == 1
    assert "FAIL spare_00_inv_0 is PLACED, not FIXED" in output


def test_spare_list_fails_on_missing_def(tmp_path):
    status, output = run("list_spares.py", "--def", tmp_path / "none.def", "--spares", SPARES, "--lef", tmp_path / "x.lef")
    assert status == 1
    assert "SPARES FAIL" in output

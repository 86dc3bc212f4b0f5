import os
import shutil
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


# hclk route and coupling

DEF_TEXT = """\
VERSION 5.8 ;
DESIGN rse_tile ;
UNITS DISTANCE MICRONS 1000 ;
VIAS 1 ;
    - via3_4_custom + VIARULE M4_M3 + CUTSIZE 18 18  + LAYERS M3 V3 M4  + CUTSPACING 18 18  ;
END VIAS
COMPONENTS 6 ;
    - hbuf BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hreg SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - ctrunk_root BUFx12_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - ctap_w0 BUFx4_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - creg SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - other SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 2 ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 5 ;
    - hclk ( PIN hclk ) ( hbuf A ) + USE CLOCK
      + ROUTED M4 ( 0 0 ) ( 10000 * )
      NEW M5 TAPER ( 10000 0 ) ( * 5000 ) RECT ( -12 0 12 24 ) ;
    - hclk_leaf ( hbuf Y ) ( hreg CLK ) + USE CLOCK
      + ROUTED M3 ( 0 0 ) ( * 2000 ) via3_4_custom ( 3000 * )
      NEW M2 ( 0 0 ) VIA12 ;
    - clk ( PIN clk ) ( ctrunk_root A ) + USE CLOCK
      + ROUTED M6 ( 0 0 ) ( 4000 * ) ;
    - ctrunk_root ( ctrunk_root Y ) ( ctap_w0 A ) + USE CLOCK
      + ROUTED M7 ( 0 0 ) ( 0 8000 ) ;
    - ctap_w0 ( ctap_w0 Y ) ( creg CLK ) ( other D ) + USE CLOCK
      + ROUTED M6 ( 0 0 ) ( 7000 0 ) ;
END NETS
END DESIGN
"""

SPEF_TEXT = """\
*SPEF "ieee 1481-1999"
*DESIGN "rse_tile"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM

*NAME_MAP
*1 hclk
*2 hclk_leaf
*3 ctrunk_root
*4 ctap_w0
*5 clk
*6 hbuf
*7 ctap_w0

*D_NET *1 0.004
*CONN
*P hclk I
*I *6:A I
*CAP
1 *1:1 0.002
2 *1:1 *3:2 0.001
*RES
1 hclk *1:1 10
*END

*D_NET *2 0.003
*CONN
*I *6:Y O
*CAP
1 *2:1 0.002
2 *2:1 *7:Y 0.0005
*END

*D_NET *3 0.005
*CONN
*I *7:A I
*CAP
1 *3:2 0.004
2 *3:2 *1:1 0.001
*END

*D_NET *4 0.002
*CONN
*I *7:Y O
*CAP
1 *4:1 0.002
*END

*D_NET *5 0.001
*CAP
1 *5:1 0.001
*END
"""


def write_layout(tmp_path, def_text=DEF_TEXT, spef_text=SPEF_TEXT):
    def_path = tmp_path / "final.def"
    spef_path = tmp_path / "final.spef"
    def_path.write_text(def_text)
    spef_path.write_text(spef_text)
    return def_path, spef_path


def test_coupling_reports_route_and_pairs(tmp_path):
    def_path, spef_path = write_layout(tmp_path)
    status, output = run("clock_coupling.py", "--def", def_path, "--spef", spef_path)
    assert status == 0, output
    assert "hclk tree: 2 nets from port hclk" in output
    assert "net\tM3\tM4\tM5\ttotal_um" in output
    assert "hclk\t0.0\t10.0\t5.0\t15.0" in output
    assert "hclk_leaf\t2.0\t3.0\t0.0\t5.0" in output
    assert "all\t2.0\t13.0\t5.0\t20.0" in output
    assert "hclk tree capacitance 7.00 fF, of which 1.500 fF couples to the 2 nets of the clk trunk" in output
    assert output.index("hclk\tctrunk_root\t1.000") < output.index("hclk_leaf\tctap_w0\t0.500")


def test_coupling_fails_without_port(tmp_path):
    def_path, spef_path = write_layout(tmp_path, DEF_TEXT.replace("( PIN hclk )", "( PIN hclk_x )"))
    status, output = run("clock_coupling.py", "--def", def_path, "--spef", spef_path)
    assert status == 1
    assert "CLOCK COUPLING FAIL: no net connects the port hclk" in output


def test_coupling_fails_without_trunk(tmp_path):
    def_path, spef_path = write_layout(tmp_path, DEF_TEXT.replace("ctrunk_root", "croot").replace("ctap_w0", "ctw0"))
    status, output = run("clock_coupling.py", "--def", def_path, "--spef", spef_path)
    assert status == 1
    assert "has no net driven by an instance named ctrunk_* or ctap_*" in output


def test_coupling_fails_on_missing_net_section(tmp_path):
    spef = SPEF_TEXT.replace("*D_NET *2 0.003", "*D_NET *9 0.003")
    def_path, spef_path = write_layout(tmp_path, spef_text=spef)
    status, output = run("clock_coupling.py", "--def", def_path, "--spef", spef_path)
    assert status == 1
    assert "has no *D_NET for 1 nets of the hclk tree and the trunk, such as hclk_leaf" in output


def test_coupling_fails_on_missing_spef(tmp_path):
    def_path, _ = write_layout(tmp_path)
    status, output = run("clock_coupling.py", "--def", def_path, "--spef", tmp_path / "none.spef")
    assert status == 1
    assert "CLOCK COUPLING FAIL: cannot read" in output


def test_coupling_fails_on_unknown_via_inside_a_wire(tmp_path):
    def_path, spef_path = write_layout(tmp_path, DEF_TEXT.replace("via3_4_custom ( 3000", "via_odd ( 3000"))
    status, output = run("clock_coupling.py", "--def", def_path, "--spef", spef_path)
    assert status == 1
    assert "via via_odd has no known layer pair with M3" in output


# Groups, taps and named paths of flat timing, on a small top with two
# walkers that the timer reads in well under a second

BLOCK_NETLIST = """\
module rse_walker (clk, rs_data, rq_valid);
  input clk;
  input rs_data;
  output rq_valid;
  wire n1, n2;
  DFFHQNx1_ASAP7_75t_R rs_data_q (.CLK(clk), .D(rs_data), .QN(n1));
  DFFHQNx1_ASAP7_75t_R inner_q (.CLK(clk), .D(n1), .QN(n2));
  DFFHQNx1_ASAP7_75t_R rq_valid_q (.CLK(clk), .D(n2), .QN(rq_valid));
endmodule
"""

TOP_NETLIST = """\
module rse_tile (clk, cmd_valid, cmd_ready, res_valid, res_ready, axi_arvalid, axi_arready, axi_rvalid, axi_rid,
  axi_rready);
  input clk;
  input cmd_valid;
  output cmd_ready;
  output res_valid;
  input res_ready;
  output axi_arvalid;
  input axi_arready;
  input axi_rvalid;
  input axi_rid;
  output axi_rready;
  wire ctrunk_root, ctrunk_bal_h, ctrunk_a_w0, ctrunk_h_w5, ctrunk_h_hub, ctap_w0, ctap_w5, ctap_hub, ctap_port;
  wire hub_clk, bank_clk, c1, l0, r0, r5, b0, b5, a0, a1, h1, o1, w1;
  BUFx4_ASAP7_75t_R ctrunk_root (.A(clk), .Y(ctrunk_root));
  BUFx4_ASAP7_75t_R ctrunk_a_w0 (.A(ctrunk_root), .Y(ctrunk_a_w0));
  BUFx4_ASAP7_75t_R ctrunk_bal_h (.A(ctrunk_root), .Y(ctrunk_bal_h));
  BUFx4_ASAP7_75t_R ctrunk_h_w5 (.A(ctrunk_bal_h), .Y(ctrunk_h_w5));
  BUFx4_ASAP7_75t_R ctrunk_h_hub (.A(ctrunk_bal_h), .Y(ctrunk_h_hub));
  BUFx4_ASAP7_75t_R ctap_w0 (.A(ctrunk_a_w0), .Y(ctap_w0));
  BUFx4_ASAP7_75t_R ctap_w5 (.A(ctrunk_h_w5), .Y(ctap_w5));
  BUFx4_ASAP7_75t_R ctap_hub (.A(ctrunk_h_hub), .Y(ctap_hub));
  BUFx4_ASAP7_75t_R cpad_hub_1 (.A(ctap_hub), .Y(hub_clk));
  BUFx4_ASAP7_75t_R ctap_port (.A(ctrunk_root), .Y(ctap_port));
  ICGx1_ASAP7_75t_R \\u_port_w0.u_rq_bank.u_gate  (.CLK(ctap_w0), .ENA(c1), .SE(1'b0), .GCLK(bank_clk));
  DFFHQNx1_ASAP7_75t_R \\u_dispatch.u_input.q[0]$_DFF_P_  (.CLK(hub_clk), .D(cmd_valid), .QN(c1));
  DFFHQNx1_ASAP7_75t_R \\u_dispatch.held$_DFF_P_  (.CLK(ctap_port), .D(cmd_valid), .QN(h1));
  DFFHQNx1_ASAP7_75t_R \\u_dispatch.cmd_ready$_DFF_P_  (.CLK(ctap_port), .D(cmd_valid), .QN(cmd_ready));
  DFFHQNx1_ASAP7_75t_R \\u_line_copy_a.q[0]$_DFF_P_  (.CLK(hub_clk), .D(c1), .QN(l0));
  rse_walker u_walker_0 (.clk(ctap_w0), .rs_data(l0), .rq_valid(r0));
  rse_walker u_walker_5 (.clk(ctap_w5), .rs_data(l0), .rq_valid(r5));
  DFFHQNx1_ASAP7_75t_R \\u_port_w0.u_rq_bank.q[0]$_DFF_P_  (.CLK(bank_clk), .D(r0), .QN(b0));
  DFFHQNx1_ASAP7_75t_R \\u_port_w5.u_rq_bank.q[0]$_DFF_P_  (.CLK(ctap_w5), .D(r5), .QN(b5));
  DFFHQNx1_ASAP7_75t_R \\u_arbiter.g_entry[0].u_entry.q[0]$_DFF_P_  (.CLK(hub_clk), .D(b0), .QN(a0));
  DFFHQNx1_ASAP7_75t_R \\u_arbiter.g_entry[1].u_entry.q[0]$_DFF_P_  (.CLK(hub_clk), .D(b5), .QN(a1));
  DFFHQNx1_ASAP7_75t_R \\u_arbiter.axi_arvalid$_DFF_P_  (.CLK(ctap_port), .D(axi_arready), .QN(axi_arvalid));
  DFFHQNx1_ASAP7_75t_R \\u_merge.u_out.q[0]$_DFF_P_  (.CLK(hub_clk), .D(a0), .QN(res_valid));
  DFFHQNx1_ASAP7_75t_R \\u_merge.u_out.q[1]$_DFF_P_  (.CLK(ctap_port), .D(res_ready), .QN(o1));
  DFFHQNx1_ASAP7_75t_R \\u_router.axi_rready$_DFF_P_  (.CLK(ctap_port), .D(axi_rvalid), .QN(axi_rready));
  DFFHQNx1_ASAP7_75t_R \\u_router.beat_wait$_DFF_P_  (.CLK(ctap_port), .D(axi_rid), .QN(w1));
endmodule
"""

TOP_SDC = """\
set walker_input_ports {rs_data}
set walker_output_ports {rq_valid}
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 200 -clock clk [get_ports {cmd_valid res_ready axi_arready axi_rvalid axi_rid}]
set_output_delay 100 -clock clk [get_ports {res_valid cmd_ready axi_arvalid axi_rready}]
"""

SPEF_HEADER = """\
*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET {net} 0.0001
*CONN
*I {driver} O
*I {load} I
*CAP
1 {load} 0.0001
*RES
1 {driver} {load} 1.0
*END
"""

CLOCK_GROUPS = """\
set clock_groups {
  walker_w0 {u_walker_0} walker_w5 {u_walker_5/*}
  bank_w0 {u_port_w0.*} bank_w5 {u_port_w5.*}
  command {u_dispatch.u_input.*} result {u_merge.u_out.*}
  hub {*}
}
"""

CLOCK_OFFSETS = """\
set clock_group_offsets {
  command -20
}
"""


def timer():
    return os.environ.get("STA") or shutil.which("sta") or "sta"


def cell_libraries():
    platform = os.environ.get("PLATFORM_DIR") or str(Path(os.environ.get("FLOW_HOME", "/nonexistent"))
                                                      / "platforms/asap7")
    libraries = Path(platform) / "lib/NLDM"
    return (f"{libraries}/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz "
            f"{libraries}/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"), f"{libraries}/fakeram_256x64.lib"


def flat_session(tmp_path, top=TOP_NETLIST, settings=CLOCK_GROUPS + CLOCK_OFFSETS, block=BLOCK_NETLIST,
                 cells=None):
    (tmp_path / "block.v").write_text(block)
    (tmp_path / "top.v").write_text(top)
    (tmp_path / "top.sdc").write_text(TOP_SDC)
    (tmp_path / "settings.tcl").write_text("set site asap7sc7p5t\n" + settings + "set place_density 0.55\n")
    (tmp_path / "block.spef").write_text(SPEF_HEADER.format(design="rse_walker", net="n1",
                                                            driver="rs_data_q:QN", load="inner_q:D"))
    (tmp_path / "top.spef").write_text(SPEF_HEADER.format(design="rse_tile", net="ctrunk_root",
                                                          driver="ctrunk_root:Y", load="ctrunk_a_w0:A"))
    kit_cells, macros = cell_libraries()
    environment = dict(os.environ, FLAT_TOP="rse_tile", FLAT_BLOCK="rse_walker", FLAT_MODE="func",
                       FLAT_CORNER="SS", FLAT_CELL_LIBS=cells or kit_cells, FLAT_MACRO_LIBS=macros,
                       FLAT_TOP_NETLIST="top.v", FLAT_BLOCK_NETLIST="block.v", FLAT_TOP_SPEF="top.spef",
                       FLAT_BLOCK_SPEF="block.spef", FLAT_SDC="top.sdc", FLAT_REPORT_DIR="out",
                       FLAT_MAX_SKEW_PS="100", FLAT_PAIRED_MODES="func", FLAT_SETTINGS="settings.tcl")
    environment.pop("FLAT_CLOCK_GROUPS", None)
    result = subprocess.run([timer(), "-no_init", "-no_splash", "-exit", str(SCRIPTS / "flat_timing.tcl")],
                            cwd=tmp_path, env=environment, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr, tmp_path / "out"


def rows(path):
    return [line.split("\t") for line in path.read_text().splitlines()]


def test_flat_timing_writes_groups_taps_and_named_paths(tmp_path):
    status, output, out = flat_session(tmp_path)
    assert status == 0, output
    assert "FLAT TIMING PASS (func, SS)" in output
    assert output.count("FLAT GOALS (func, SS): ") == 6

    groups = {row[0]: row[1:] for row in rows(out / "func_SS.groups.tsv")[1:]}
    assert groups["walker_w0"][0] == "2" and groups["walker_w5"][0] == "2"
    assert groups["bank_w0"][0] == "1" and groups["command"][0] == "1" and groups["result"][0] == "2"
    assert groups["hub"][0] == "8"
    spreads = [float(figures[4]) for name, figures in groups.items() if name != "mean of the groups"]
    assert abs(sum(spreads)) < 0.5
    assert groups["command"][5] == "-20.0" and groups["hub"][5] == "+0.0"
    assert abs(float(groups["command"][6]) - float(groups["command"][4]) - 20) < 0.11
    worst = max((figures for name, figures in groups.items() if name != "mean of the groups"),
                key=lambda figures: abs(float(figures[6])))
    assert f"group arrivals against their designed offsets: worst {worst[6]} ps" in output

    taps = {(row[0], row[1]): row[2:] for row in rows(out / "func_SS.taps.tsv")[1:]}
    assert set(taps) == {("ctap_hub", "ctap_hub"), ("ctap_hub", "ctap_w0"), ("ctap_hub", "ctap_w5"),
                         ("ctap_w0", "ctap_w0"), ("ctap_w5", "ctap_w5")}
    assert taps[("ctap_hub", "ctap_w0")][:2] == ["both", "ctrunk_root"]
    assert taps[("ctap_hub", "ctap_w5")][:2] == ["both", "ctrunk_bal_h"]
    assert taps[("ctap_w5", "ctap_w5")][:2] == ["own", "ctap_w5"]
    assert float(taps[("ctap_hub", "ctap_w0")][2]) < float(taps[("ctap_hub", "ctap_w5")][2])

    named = (out / "func_SS.named.rpt").read_text()
    assert named.count("\n==== ") == 11
    assert named.count("slack (") == 11
    assert "ctrunk_bal_h/Y" in named and "Endpoint: u_walker_5/rs_data_q" in named
    for title, end in [("res_ready into its output stage", "u_merge.u_out.q[1]"),
                       ("axi_arready into its output stage", "u_arbiter.axi_arvalid"),
                       ("axi_rvalid and axi_rid into axi_rready", "u_router.axi_rready"),
                       ("axi_rvalid and axi_rid into the router's wait flop", "u_router.beat_wait"),
                       ("cmd_valid into cmd_ready's next state", "u_dispatch.cmd_ready"),
                       ("cmd_valid into its valid flop", "u_dispatch.held")]:
        section = named.split(f"==== {title}")[1].split("\n==== ")[0]
        assert f"Endpoint: {end}" in section, title


def test_flat_timing_measures_port_registers_against_the_mean(tmp_path):
    status, output, out = flat_session(tmp_path)
    assert status == 0, output
    table = rows(out / "func_SS.port_registers.tsv")
    assert table[0] == ["register", "side", "arrival_ps", "from_mean_ps"]
    sides = {row[0].split("$")[0]: row[1] for row in table[1:-1]}
    assert sides == {"u_dispatch.u_input.q[0]": "input", "u_dispatch.held": "input",
                     "u_dispatch.cmd_ready": "both", "u_arbiter.axi_arvalid": "both",
                     "u_merge.u_out.q[0]": "output", "u_merge.u_out.q[1]": "input",
                     "u_router.axi_rready": "both", "u_router.beat_wait": "input"}
    assert table[-1][0] == "mean of the top's 13 registers"
    mean = float(table[-1][2])
    for row in table[1:-1]:
        assert abs(float(row[2]) - mean - float(row[3])) < 0.11
    offsets = [abs(float(row[3])) for row in table[1:-1]]
    assert offsets == sorted(offsets, reverse=True)
    over = sum(1 for offset in offsets if offset > 40)
    assert f"port registers against the mean arrival: worst {table[1][3]} ps ({table[1][0]} at {table[1][2]} ps, " \
           f"mean {mean:.1f} ps), {over} of 8 over 40 ps, goal 40 ps, {'missed' if over else 'met'}" in output


def test_flat_timing_reports_walker_port_groups_in_budget(tmp_path):
    status, output, out = flat_session(tmp_path)
    assert status == 0, output
    table = rows(out / "func_SS.ports.tsv")
    assert table[0][-1] == "budget"
    groups = {(row[0], row[1]): row for row in table[1:]}
    assert len(groups) == 14
    for instance in ("u_walker_0", "u_walker_5"):
        for group in ("rs_", "rq_"):
            row = groups[(instance, group)]
            setup, hold = float(row[3]), float(row[7])
            expected = [text for text, short in (("setup", setup < 0), ("hold", hold < 10)) if short]
            assert row[-1] == ("in budget" if not expected else "over: " + ", ".join(
                f"{label} {slack:.1f} ps" for label, slack in (("setup", setup), ("hold", hold)) if label in expected))
        assert groups[(instance, "cmd_")][2] == "0" and groups[(instance, "cmd_")][-1] == ""
    over = sum(1 for row in table[1:] if row[-1].startswith("over"))
    assert f"hold at least 10 ps): {over} of 4 port groups over" in output


def test_flat_timing_fails_on_a_port_group_without_paths(tmp_path):
    block = BLOCK_NETLIST.replace("(clk, rs_data, rq_valid);", "(clk, rs_data, rq_valid, cmd_spare);") \
        .replace("  output rq_valid;\n", "  output rq_valid;\n  input cmd_spare;\n")
    status, output, out = flat_session(tmp_path, block=block)
    assert status == 1
    assert "FLAT TIMING FAIL (func, SS): no setup path through the cmd_ pins of u_walker_0" in output
    row = [row for row in rows(out / "func_SS.ports.tsv") if row[:2] == ["u_walker_5", "cmd_"]][0]
    assert row[3] == "no path" and row[-1] == "over: setup not timed, hold not timed"


@pytest.mark.parametrize("offsets, message", [
    ("set clock_group_offsets {command -20 spare 5}\n",
     "FLAT TIMING FAIL: clock_group_offsets names 'spare', which is not a group of clock_groups"),
    ("set clock_group_offsets {command early}\n",
     "FLAT TIMING FAIL: the designed offset of group 'command' is not a number: 'early'"),
    ("set clock_group_offsets {command}\n",
     "FLAT TIMING FAIL: clock_group_offsets is not a list of groups and offsets: command"),
    ("set clock_group_offsets [open /etc/hostname]\n",
     "FLAT TIMING FAIL: clock_group_offsets in settings.tcl cannot be read"),
])
def test_flat_timing_fails_on_bad_offsets(tmp_path, offsets, message):
    status, output, _ = flat_session(tmp_path, settings=CLOCK_GROUPS + offsets)
    assert status == 1
    assert message in output


def test_flat_timing_fails_on_a_port_register_without_arrival(tmp_path):
    top = TOP_NETLIST.replace("endmodule", "  DFFHQNx1_ASAP7_75t_R \\u_router.stuck$_DFF_P_  "
                                           "(.CLK(1'b0), .D(axi_rvalid), .QN(w2));\nendmodule")
    status, output, out = flat_session(tmp_path, top=top)
    assert status == 1
    assert ("FLAT TIMING FAIL (func, SS): 1 port registers without a clk arrival, "
            "such as u_router.stuck$_DFF_P_") in output
    assert "port registers against the mean arrival: not measured (1 without an arrival), goal 40 ps, missed" in output
    assert rows(out / "func_SS.port_registers.tsv")[1] == ["u_router.stuck$_DFF_P_", "input", "no clk arrival", ""]


def test_flat_timing_fails_on_a_missing_corner_library(tmp_path):
    cells, _ = cell_libraries()
    status, output, _ = flat_session(tmp_path, cells=cells.replace("_SS_", "_XX_"))
    assert status == 1
    assert "FLAT TIMING FAIL: there is no file" in output and "_XX_" in output


def test_flat_timing_fails_on_empty_group(tmp_path):
    settings = CLOCK_GROUPS.replace("hub {*}", "hub {*} spare {u_spare.*}")
    status, output, _ = flat_session(tmp_path, settings=settings)
    assert status == 1
    assert "FLAT TIMING FAIL (func, SS): register group 'spare' holds no clk register" in output


def test_flat_timing_fails_without_groups(tmp_path):
    status, output, _ = flat_session(tmp_path, settings="")
    assert status == 1
    assert "FLAT TIMING FAIL: no register groups to measure (clock_groups)" in output


def test_flat_timing_fails_on_missing_named_path(tmp_path):
    top = TOP_NETLIST.replace("u_walker_5", "u_walker_4")
    status, output, out = flat_session(tmp_path, top=top, settings=CLOCK_GROUPS.replace("u_walker_5", "u_walker_4")
                                       .replace("u_port_w5", "u_port_w4"))
    assert status == 1
    assert "no path for the named path 'R input to W5's line bank, hold (goal at FF)'" in output
    assert "no path" in (out / "func_SS.named.rpt").read_text()


def test_flat_timing_notes_a_top_without_taps(tmp_path):
    status, output, out = flat_session(tmp_path, top=TOP_NETLIST.replace("ctap_", "tap_"))
    assert status == 0, output
    lines = (out / "func_SS.taps.tsv").read_text().splitlines()
    assert lines == ["tap_a\ttap_b\tpaths\tlast_common\tcommon_ps\ttap_a_ps\ttap_b_ps",
                     "# no ctap_ instance in rse_tile, so there are no taps to pair"]


# The port-register goal across corners, from each session's log

PORT_GOAL = "port registers against the mean arrival"


def goal_logs(tmp_path, words):
    for corner, word in words.items():
        line = (f"FLAT GOALS (func, {corner}): {PORT_GOAL}: worst -31.5 ps (u_dispatch.u_input.q[3]$_DFF_P_ "
                f"at 600.0 ps, mean 631.5 ps), 0 of 1137 over 40 ps, goal 40 ps, {word}\n" if word
                else "FLAT TIMING PASS\n")
        (tmp_path / f"func_{corner}.log").write_text("setup WNS 1.0 ps\n" + line)


def corner_goal(tmp_path, run):
    return run_goal("--dir", tmp_path, "--modes", "func", "--run", *run, "--corners", "SS", "TT", "FF",
                    "--goal", PORT_GOAL)


def run_goal(*words):
    return run("flat_goals.py", *words)


def test_corner_goal_is_met_at_every_corner(tmp_path):
    goal_logs(tmp_path, {"SS": "met", "TT": "met", "FF": "met"})
    status, output = corner_goal(tmp_path, ["SS", "TT", "FF"])
    assert status == 0, output
    assert output.strip() == (f"FLAT GOALS (func, SS TT FF): {PORT_GOAL} at SS, TT and FF: SS worst -31.5 ps met, "
                              "TT worst -31.5 ps met, FF worst -31.5 ps met, met")


def test_corner_goal_writes_a_corner_not_run_as_not_run(tmp_path):
    goal_logs(tmp_path, {"SS": "met", "TT": "met", "FF": "met"})
    status, output = corner_goal(tmp_path, ["SS", "FF"])
    assert status == 0, output
    assert "TT not run" in output and output.strip().endswith(", not met (TT not run)")


def test_corner_goal_fails_without_the_line_of_a_corner_run(tmp_path):
    goal_logs(tmp_path, {"SS": "missed", "FF": ""})
    status, output = corner_goal(tmp_path, ["SS", "TT", "FF"])
    assert status == 1
    assert "SS worst -31.5 ps missed, TT no goal line, FF no goal line, missed" in output
    assert f"FLAT TIMING FAIL (func): no '{PORT_GOAL}' line in the log of a corner that was run" in output

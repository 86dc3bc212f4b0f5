import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"


def run(script, *words):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, words)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# A top with one hold cell of every class, a walker, the trunk and fill

COMPONENTS = """\
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
    - TAP_TAPCELL_ROW_0_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_walker_0 rse_walker + FIXED ( 10000 10000 ) N ;
    - ctap_w0 BUFx4_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - cpad_w0_flops_0 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - output2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - rebuffer5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - cmd_valid_in_hold0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - axi_rready_hold0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - buffer7 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _123_ AND2x2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_router.q\\[0\\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_dispatch.u_input.q\\[0\\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_port_w0.u_res_bank.q\\[0\\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_merge.q\\[0\\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_merge.q\\[1\\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_merge.ready$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_ar.rready$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
"""

PINS = """\
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 0 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 0 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL ;
    - axi_rdata[0] + NET axi_rdata[0] + DIRECTION INPUT + USE SIGNAL ;
    - res_ready + NET res_ready + DIRECTION INPUT + USE SIGNAL ;
    - axi_rready + NET axi_rready + DIRECTION OUTPUT + USE SIGNAL ;
"""

NETS = """\
    - clk ( PIN clk ) ( ctap_w0 A ) + USE CLOCK ;
    - ctap_w0 ( ctap_w0 Y ) ( cpad_w0_flops_0 A ) ( u_walker_0 clk ) + USE CLOCK
      + ROUTED M6 ( 0 0 ) ( 7000 0 )
      NEW M5 ( 7000 0 ) ( * 900 ) VIA56 ;
    - clk_flops ( cpad_w0_flops_0 Y ) ( u_router.q\\[0\\]$_DFF_P_ CLK ) ( u_dispatch.u_input.q\\[0\\]$_DFF_P_ CLK )
      ( u_port_w0.u_res_bank.q\\[0\\]$_DFF_P_ CLK ) ( u_merge.q\\[0\\]$_DFF_P_ CLK ) ( u_merge.q\\[1\\]$_DFF_P_ CLK )
      ( u_merge.ready$_DFF_P_ CLK ) ( u_ar.rready$_DFF_P_ CLK ) + USE CLOCK ;
    - axi_rdata[0] ( PIN axi_rdata[0] ) ( input1 A ) + USE SIGNAL ;
    - n1 ( input1 Y ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 100 * ) ;
    - n2 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - n3 ( hold2 Y ) ( u_router.q\\[0\\]$_DFF_P_ D ) + USE SIGNAL ;
    - q0 ( u_router.q\\[0\\]$_DFF_P_ QN ) ( u_dispatch.u_input.q\\[0\\]$_DFF_P_ SI ) + USE SIGNAL ;
    - cmd_valid ( PIN cmd_valid ) ( cmd_valid_in_hold0 A ) + USE SIGNAL ;
    - cmd_valid_in_hold0_net ( cmd_valid_in_hold0 Y ) ( hold3 A ) + USE SIGNAL ;
    - n4 ( hold3 Y ) ( u_dispatch.u_input.q\\[0\\]$_DFF_P_ D ) + USE SIGNAL ;
    - q1 ( u_dispatch.u_input.q\\[0\\]$_DFF_P_ QN ) ( u_port_w0.u_res_bank.q\\[0\\]$_DFF_P_ SI ) ( _123_ A ) + USE SIGNAL ;
    - w0 ( u_walker_0 res_data[0] ) ( hold4 A ) + USE SIGNAL ;
    - n5 ( hold4 Y ) ( u_port_w0.u_res_bank.q\\[0\\]$_DFF_P_ D ) + USE SIGNAL ;
    - line0 ( u_port_w0.u_res_bank.q\\[0\\]$_DFF_P_ QN ) ( hold5 A ) ( _123_ B ) + USE SIGNAL ;
    - n6 ( hold5 Y ) ( u_merge.q\\[0\\]$_DFF_P_ SI ) + USE SIGNAL ;
    - line1 ( u_merge.q\\[0\\]$_DFF_P_ QN ) ( hold6 A ) + USE SIGNAL ;
    - n7 ( hold6 Y ) ( buffer7 A ) + USE SIGNAL ;
    - n8 ( buffer7 Y ) ( u_merge.q\\[1\\]$_DFF_P_ D ) + USE SIGNAL ;
    - res_ready ( PIN res_ready ) ( hold7 A ) + USE SIGNAL ;
    - n9 ( hold7 Y ) ( u_merge.ready$_DFF_P_ D ) + USE SIGNAL ;
    - n10 ( u_ar.rready$_DFF_P_ QN ) ( axi_rready_hold0 A ) + USE SIGNAL ;
    - axi_rready_hold0_net ( axi_rready_hold0 Y ) ( output2 A ) + USE SIGNAL ;
    - axi_rready ( output2 Y ) ( PIN axi_rready ) + USE SIGNAL ;
    - n11 ( _123_ Y ) ( rebuffer5 A ) + USE SIGNAL ;
    - n12 ( rebuffer5 Y ) ( u_ar.rready$_DFF_P_ D ) + USE SIGNAL ;
"""


def layout(components=COMPONENTS, pins=PINS, nets=NETS, design="rse_tile"):
    def section(name, body):
        count = sum(1 for line in body.splitlines() if line.strip().startswith("- "))
        return "%s %d ;\n%sEND %s\n" % (name, count, body, name)

    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN %s ;\n"
            "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 100000 ) ;\n" % design
            + section("COMPONENTS", components) + section("PINS", pins)
            + "SPECIALNETS 1 ;\n    - VDD ( * VDD ) + USE POWER ;\nEND SPECIALNETS\n"
            + section("NETS", nets) + "END DESIGN\n")


def write(tmp_path, text, name="final.def"):
    path = tmp_path / name
    path.write_text(text)
    return path


def table(output, header):
    """Rows of the tab-separated table under a header line."""
    lines = output.splitlines()
    start = lines.index(header) + 1
    rows = {}
    for line in lines[start:]:
        fields = line.split("\t")
        if len(fields) < 2:
            break
        rows[fields[0]] = fields[1:]
    return rows


def test_hold_classes_count_every_class(tmp_path):
    status, output = run("hold_classes.py", "--def", write(tmp_path, layout()))
    assert status == 0, output
    classes = table(output, "class\tcells\tshare")
    assert {name: int(figures[0]) for name, figures in classes.items()} == {
        "repair, AXI inputs": 2, "repair, command inputs": 1, "repair, other inputs": 1,
        "repair, scan links": 1, "repair, walker-to-bank": 1, "repair, other": 1,
        "ECO, after input ports": 1, "ECO, before output ports": 1, "all": 9}
    assert "hold cells by master: BUFx2_ASAP7_75t_R 8, BUFx4_ASAP7_75t_R 1" in output
    kinds = table(output, "kind\tcells")
    assert int(kinds["hold"][0]) == 9
    assert int(kinds["clock trunk, taps and padding"][0]) == 2
    assert int(kinds["timing repair"][0]) == 1
    assert int(kinds["port buffers and constant-output ties"][0]) == 2
    assert int(kinds["synthesis and scan"][0]) == 9
    assert int(kinds["all"][0]) == 23


def test_hold_classes_count_cells_of_earlier_stages(tmp_path):
    earlier = layout(components=COMPONENTS.replace("    - hold3", "    - hold9"), nets="")
    status, output = run("hold_classes.py", "--def", write(tmp_path, layout()),
                         "--earlier", "clock=%s" % write(tmp_path, earlier, "clocked.def"))
    assert status == 0, output
    classes = table(output, "class\tcells\tshare\tin clock")
    assert classes["repair, AXI inputs"] == ["2", "22.2%", "2"]
    assert classes["repair, command inputs"] == ["1", "11.1%", "0"]
    assert classes["all"] == ["9", "100.0%", "8"]


def test_cell_kinds_count_every_kind(tmp_path):
    status, output = run("cell_breakdown.py", "--def", write(tmp_path, layout()))
    assert status == 0, output
    assert "hold                                                  9" in output
    assert "all, without taps, fillers and blocks                23" in output


def failure(tmp_path, text, *words):
    status, output = run("hold_classes.py", "--def", write(tmp_path, text), *words)
    assert status == 1, output
    assert output.startswith("HOLD CLASSES FAIL: "), output
    return output


def test_hold_classes_fail_on_unparsed_net_line(tmp_path):
    nets = NETS.replace("      + ROUTED M2 ( 0 0 ) ( 100 * ) ;", "      ROUTED M2 ( 0 0 ) ( 100 * ) ;")
    assert "unparsed line" in failure(tmp_path, layout(nets=nets))


def test_hold_classes_fail_on_unparsed_connection(tmp_path):
    nets = NETS.replace("( hold1 Y ) ( hold2 A )", "( hold1 Y ) hold2 A")
    assert "unparsed connections" in failure(tmp_path, layout(nets=nets))


def test_hold_classes_fail_on_unparsed_component_line(tmp_path):
    components = COMPONENTS.replace("    - hold5 BUFx2", "    hold5 BUFx2")
    assert "unparsed line 13 of COMPONENTS" in failure(tmp_path, layout(components=components))


def test_hold_classes_fail_without_nets(tmp_path):
    text = layout()
    text = text[:text.index("NETS ")] + "END DESIGN\n"
    assert "has no NETS section" in failure(tmp_path, text)


def test_hold_classes_fail_without_components(tmp_path):
    text = layout().replace("COMPONENTS ", "BLOCKAGES ").replace("END COMPONENTS", "END BLOCKAGES")
    assert "has no COMPONENTS section" in failure(tmp_path, text)


def test_hold_classes_fail_on_short_section(tmp_path):
    text = layout().replace("NETS 26 ;", "NETS 27 ;")
    assert "read 26 nets, the section says 27" in failure(tmp_path, text)


def test_hold_classes_fail_on_cut_file(tmp_path):
    text = layout()
    assert "ends inside its NETS section" in failure(tmp_path, text[:text.index("    - n9")])


def test_hold_classes_fail_on_eco_buffer_of_no_port(tmp_path):
    text = layout().replace("axi_rready_hold0 ", "axi_rreadx_hold0 ")
    assert "axi_rreadx_hold0 names no output port" in failure(tmp_path, text)


def test_hold_classes_fail_on_two_drivers(tmp_path):
    nets = NETS.replace("( hold1 Y ) ( hold2 A )", "( hold1 Y ) ( hold2 A ) ( hold6 Y )")
    assert "net n2 has 2 drivers" in failure(tmp_path, layout(nets=nets))


def test_hold_classes_fail_on_other_design(tmp_path):
    assert "holds design rse_hub, not rse_tile" in failure(tmp_path, layout(design="rse_hub"))


def test_hold_classes_fail_on_missing_def(tmp_path):
    status, output = run("hold_classes.py", "--def", tmp_path / "none.def")
    assert status == 1
    assert "HOLD CLASSES FAIL: cannot read" in output


def test_hold_classes_fail_on_earlier_stage_without_components(tmp_path):
    earlier = write(tmp_path, "VERSION 5.8 ;\nDESIGN rse_tile ;\nEND DESIGN\n", "clocked.def")
    output = failure(tmp_path, layout(), "--earlier", "clock=%s" % earlier)
    assert "clocked.def has no COMPONENTS section" in output


def test_cell_kinds_fail_without_components(tmp_path):
    status, output = run("cell_breakdown.py", "--def", write(tmp_path, "VERSION 5.8 ;\nDESIGN rse_tile ;\n"))
    assert status == 1
    assert "CELLS FAIL: " in output and "has no COMPONENTS section" in output

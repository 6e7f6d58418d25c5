# Tests of the ECO's netlist patch and DEF splice

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
COMMON = os.path.join(ROOT, "flow", "common")
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib",
                       "sg13g2_stdcell_typ_1p20V_25C.lib")

DEF_BASE = """VERSION 5.8 ;
VIAS 1 ;
    - via_a + RECT Metal1 ( 0 0 ) ( 10 10 ) ;
END VIAS
NETS 3 ;
    - a ( u1 A ) ( u2 Y )
      + ROUTED Metal2 ( 0 0 ) ( 100 0 ) ;
    - b ( u1 B ) ( u3 Y ) + USE SIGNAL ;
    - c ( u1 Y ) ( u4 A )
      + ROUTED Metal2 ( 5 5 ) ( 5 50 ) RECT ( -10 -10 10 10 ) ;
END NETS
END DESIGN
"""

DEF_ROUTED = """VERSION 5.8 ;
VIAS 2 ;
    - via_a + RECT Metal1 ( 0 0 ) ( 10 10 ) ;
    - via_b + RECT Metal2 ( 0 0 ) ( 20 20 ) ;
END VIAS
NETS 2 ;
    - a ( u1 A ) ( u2 Y ) + USE SIGNAL ;
    - b ( u1 B ) ( u3 Y )
      + ROUTED Metal3 ( 0 0 ) ( 0 70 ) via_b ;
END NETS
END DESIGN
"""


def run(script, *args):
    return subprocess.run([sys.executable, os.path.join(COMMON, script), *map(str, args)],
                          capture_output=True, text=True)


def write(path, text):
    path.write_text(text)
    return path


def test_splice_replaces_the_changed_net_alone(tmp_path):
    changed = write(tmp_path / "changed.txt", "# changed\nb\n")
    result = run("def_splice.py", "--base", write(tmp_path / "base.def", DEF_BASE),
                 "--routed", write(tmp_path / "routed.def", DEF_ROUTED), "--changed", changed,
                 "--out", tmp_path / "out.def")
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "out.def").read_text()
    assert "+ ROUTED Metal3 ( 0 0 ) ( 0 70 ) via_b" in text
    assert "+ ROUTED Metal2 ( 0 0 ) ( 100 0 )" in text
    assert "VIAS 2 ;" in text and "- via_b" in text


def test_splice_fails_when_the_routed_nets_differ(tmp_path):
    changed = write(tmp_path / "changed.txt", "a\nb\n")
    result = run("def_splice.py", "--base", write(tmp_path / "base.def", DEF_BASE),
                 "--routed", write(tmp_path / "routed.def", DEF_ROUTED), "--changed", changed,
                 "--out", tmp_path / "out.def")
    assert result.returncode != 0
    assert "FAIL the routed nets differ from the changed nets" in result.stdout + result.stderr


def test_rects_lists_each_patch_by_net(tmp_path):
    out = tmp_path / "rects.tsv"
    result = run("def_rects.py", write(tmp_path / "base.def", DEF_BASE), out)
    assert result.returncode == 0
    assert out.read_text() == "c\t-10 -10 10 10\n"


def test_rects_fails_without_nets(tmp_path):
    result = run("def_rects.py", write(tmp_path / "empty.def", "VERSION 5.8 ;\nEND DESIGN\n"), tmp_path / "r.tsv")
    assert result.returncode != 0


# A database with two registers and a NAND gate between them, and new
# netlists that keep or change that gate

DUMP = "\n".join([
    "# dump",
    "P\tclk\tINPUT\tclk",
    "P\tin\tINPUT\tin",
    "P\tout\tOUTPUT\tq2",
    "I\tr1\tsg13g2_dfrbp_1\tCLK\tINPUT\tclk",
    "I\tr1\tsg13g2_dfrbp_1\tD\tINPUT\tin",
    "I\tr1\tsg13g2_dfrbp_1\tRESET_B\tINPUT\tone",
    "I\tr1\tsg13g2_dfrbp_1\tQ\tOUTPUT\tq1",
    "I\tr1\tsg13g2_dfrbp_1\tQ_N\tOUTPUT\t-",
    "I\tg1\tsg13g2_nand2_1\tA\tINPUT\tq1",
    "I\tg1\tsg13g2_nand2_1\tB\tINPUT\tin",
    "I\tg1\tsg13g2_nand2_1\tY\tOUTPUT\tn1",
    "I\tt1\tsg13g2_tiehi\tL_HI\tOUTPUT\tone",
    "I\tr2\tsg13g2_dfrbp_1\tCLK\tINPUT\tclk",
    "I\tr2\tsg13g2_dfrbp_1\tD\tINPUT\tn1",
    "I\tr2\tsg13g2_dfrbp_1\tRESET_B\tINPUT\tone",
    "I\tr2\tsg13g2_dfrbp_1\tQ\tOUTPUT\tq2",
    "I\tr2\tsg13g2_dfrbp_1\tQ_N\tOUTPUT\t-",
]) + "\n"


def netlist(gate):
    flop = {"CLK": "input", "D": "input", "RESET_B": "input", "Q": "output", "Q_N": "output"}
    cells = {
        "r1$_DFF_PN0_": {"type": "sg13g2_dfrbp_1", "port_directions": flop,
                         "connections": {"CLK": [2], "D": [3], "RESET_B": ["1"], "Q": [5], "Q_N": [9]}},
        "g1": {"type": gate, "port_directions": {"A": "input", "B": "input", "Y": "output"},
               "connections": {"A": [5], "B": [3], "Y": [6]}},
        "r2$_DFF_PN0_": {"type": "sg13g2_dfrbp_1", "port_directions": flop,
                         "connections": {"CLK": [2], "D": [6], "RESET_B": ["1"], "Q": [4], "Q_N": [10]}},
    }
    ports = {"clk": {"direction": "input", "bits": [2]}, "in": {"direction": "input", "bits": [3]},
             "out": {"direction": "output", "bits": [4]}}
    return {"modules": {"top": {"ports": ports, "cells": cells, "netnames": {}}}}


def patch(tmp_path, gate):
    new = tmp_path / "new.json"
    new.write_text(json.dumps(netlist(gate)))
    return run("eco_patch.py", "--db", write(tmp_path / "db.tsv", DUMP), "--new", new, "--top", "top",
               "--liberty", LIBERTY, "--out", tmp_path / "patch.tsv", "--report", tmp_path / "patch.rpt")


@pytest.mark.skipif(not os.path.isfile(LIBERTY), reason="needs the platform's Liberty")
def test_patch_is_empty_for_the_same_function(tmp_path):
    result = patch(tmp_path, "sg13g2_nand2_1")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 changed sinks" in result.stdout


@pytest.mark.skipif(not os.path.isfile(LIBERTY), reason="needs the platform's Liberty")
def test_patch_copies_a_changed_gate(tmp_path):
    result = patch(tmp_path, "sg13g2_nor2_1")
    assert result.returncode == 0, result.stdout + result.stderr
    lines = (tmp_path / "patch.tsv").read_text().splitlines()
    assert "cell\tg1_eco\tsg13g2_nor2_1" in lines
    assert "sink\tr2\tD\tnew\teco_net_0\t-" in lines


@pytest.mark.skipif(not os.path.isfile(LIBERTY), reason="needs the platform's Liberty")
def test_patch_fails_on_other_ports(tmp_path):
    bad = DUMP.replace("P\tout\tOUTPUT\tq2", "P\tout2\tOUTPUT\tq2")
    new = tmp_path / "new.json"
    new.write_text(json.dumps(netlist("sg13g2_nand2_1")))
    result = run("eco_patch.py", "--db", write(tmp_path / "db.tsv", bad), "--new", new, "--top", "top",
                 "--liberty", LIBERTY, "--out", tmp_path / "patch.tsv", "--report", tmp_path / "patch.rpt")
    assert result.returncode != 0
    assert "ports differ" in result.stderr


# A register whose new input differs from the database's on one input
# pattern of twenty, which the random simulation does not meet

def rare_netlists():
    ports = [f"in{index}" for index in range(20)]
    dump = ["# dump", "P\tclk\tINPUT\tclk", "P\tout\tOUTPUT\tq2"]
    dump += [f"P\t{port}\tINPUT\t{port}" for port in ports]
    dump += [
        "I\tt1\tsg13g2_tielo\tL_LO\tOUTPUT\tzero",
        "I\tt2\tsg13g2_tiehi\tL_HI\tOUTPUT\tone",
        "I\tr2\tsg13g2_dfrbp_1\tCLK\tINPUT\tclk",
        "I\tr2\tsg13g2_dfrbp_1\tD\tINPUT\tzero",
        "I\tr2\tsg13g2_dfrbp_1\tRESET_B\tINPUT\tone",
        "I\tr2\tsg13g2_dfrbp_1\tQ\tOUTPUT\tq2",
        "I\tr2\tsg13g2_dfrbp_1\tQ_N\tOUTPUT\t-",
    ]
    bits = {port: 10 + index for index, port in enumerate(ports)}
    cells = {}
    terms = []
    for group in range(3):
        cells[f"a{group}"] = {"type": "sg13g2_and4_1",
                              "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "X": "output"},
                              "connections": {pin: [bits[ports[4 * group + k]]] for k, pin in enumerate("ABCD")} | {"X": [40 + group]}}
        terms.append(40 + group)
    for group in range(2):
        cells[f"n{group}"] = {"type": "sg13g2_nor4_1",
                              "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Y": "output"},
                              "connections": {pin: [bits[ports[12 + 4 * group + k]]] for k, pin in enumerate("ABCD")} | {"Y": [43 + group]}}
        terms.append(43 + group)
    cells["b0"] = {"type": "sg13g2_and4_1",
                   "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "X": "output"},
                   "connections": {"A": [terms[0]], "B": [terms[1]], "C": [terms[2]], "D": [terms[3]], "X": [50]}}
    cells["b1"] = {"type": "sg13g2_and2_1", "port_directions": {"A": "input", "B": "input", "X": "output"},
                   "connections": {"A": [50], "B": [terms[4]], "X": [51]}}
    flop = {"CLK": "input", "D": "input", "RESET_B": "input", "Q": "output", "Q_N": "output"}
    cells["r2$_DFF_PN0_"] = {"type": "sg13g2_dfrbp_1", "port_directions": flop,
                             "connections": {"CLK": [2], "D": [51], "RESET_B": ["1"], "Q": [4], "Q_N": [9]}}
    module_ports = {"clk": {"direction": "input", "bits": [2]}, "out": {"direction": "output", "bits": [4]}}
    module_ports |= {port: {"direction": "input", "bits": [bit]} for port, bit in bits.items()}
    new = {"modules": {"top": {"ports": module_ports, "cells": cells, "netnames": {}}}}
    return "\n".join(dump) + "\n", new


@pytest.mark.skipif(not os.path.isfile(LIBERTY), reason="needs the platform's Liberty")
def test_proof_patches_a_change_that_simulation_misses(tmp_path):
    dump, new = rare_netlists()
    (tmp_path / "new.json").write_text(json.dumps(new))
    result = run("eco_patch.py", "--db", write(tmp_path / "db.tsv", dump), "--new", tmp_path / "new.json",
                 "--top", "top", "--liberty", LIBERTY, "--out", tmp_path / "patch.tsv", "--report", tmp_path / "patch.rpt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "proof round 1: 0 changed sinks, 1 sinks" in result.stdout
    assert "1 changed sinks" in result.stdout
    lines = (tmp_path / "patch.tsv").read_text().splitlines()
    assert any(line.startswith("sink\tr2\tD\tnew\t") for line in lines)
    assert "proof rounds 2" in (tmp_path / "patch.rpt").read_text()


@pytest.mark.skipif(not os.path.isfile(LIBERTY), reason="needs the platform's Liberty")
def test_proof_fails_without_yosys(tmp_path):
    dump, new = rare_netlists()
    (tmp_path / "new.json").write_text(json.dumps(new))
    result = subprocess.run([sys.executable, os.path.join(COMMON, "eco_patch.py"), "--db", write(tmp_path / "db.tsv", dump),
                             "--new", tmp_path / "new.json", "--top", "top", "--liberty", LIBERTY,
                             "--out", tmp_path / "patch.tsv", "--report", tmp_path / "patch.rpt"],
                            capture_output=True, text=True, env=dict(os.environ, PATH="/nonexistent"))
    assert result.returncode != 0
    assert "proof did not run" in result.stderr


@pytest.mark.skipif(not os.path.isfile(LIBERTY), reason="needs the platform's Liberty")
def test_patch_leaves_out_cells_without_load(tmp_path):
    new = netlist("sg13g2_nand2_1")
    flop = {"CLK": "input", "D": "input", "RESET_B": "input", "Q": "output", "Q_N": "output"}
    new["modules"]["top"]["cells"]["r3$_DFF_PN0_"] = {
        "type": "sg13g2_dfrbp_1", "port_directions": flop,
        "connections": {"CLK": [2], "D": [3], "RESET_B": ["1"], "Q": [20], "Q_N": [21]}}
    (tmp_path / "new.json").write_text(json.dumps(new))
    result = run("eco_patch.py", "--db", write(tmp_path / "db.tsv", DUMP), "--new", tmp_path / "new.json",
                 "--top", "top", "--liberty", LIBERTY, "--out", tmp_path / "patch.tsv", "--report", tmp_path / "patch.rpt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 cells without load removed" in result.stdout
    assert "0 changed sinks, 0 new registers" in result.stdout


# A register with an asynchronous set, held inverted in a cell with a clear
# and read from Q_N, that the new netlist sets synchronously and reads from Q

FLIP_DUMP = "\n".join([
    "# dump",
    "P\tclk\tINPUT\tclk",
    "P\tin\tINPUT\tin",
    "P\tout\tOUTPUT\tq2",
    "I\ti1\tsg13g2_inv_1\tA\tINPUT\tin",
    "I\ti1\tsg13g2_inv_1\tY\tOUTPUT\tnin",
    "I\tr1$_DFF_PN1_\tsg13g2_dfrbp_1\tCLK\tINPUT\tclk",
    "I\tr1$_DFF_PN1_\tsg13g2_dfrbp_1\tD\tINPUT\tnin",
    "I\tr1$_DFF_PN1_\tsg13g2_dfrbp_1\tRESET_B\tINPUT\tone",
    "I\tr1$_DFF_PN1_\tsg13g2_dfrbp_1\tQ\tOUTPUT\t-",
    "I\tr1$_DFF_PN1_\tsg13g2_dfrbp_1\tQ_N\tOUTPUT\tq1",
    "I\tg1\tsg13g2_nand2_1\tA\tINPUT\tq1",
    "I\tg1\tsg13g2_nand2_1\tB\tINPUT\tin",
    "I\tg1\tsg13g2_nand2_1\tY\tOUTPUT\tn1",
    "I\tt1\tsg13g2_tiehi\tL_HI\tOUTPUT\tone",
    "I\tr2\tsg13g2_dfrbp_1\tCLK\tINPUT\tclk",
    "I\tr2\tsg13g2_dfrbp_1\tD\tINPUT\tn1",
    "I\tr2\tsg13g2_dfrbp_1\tRESET_B\tINPUT\tone",
    "I\tr2\tsg13g2_dfrbp_1\tQ\tOUTPUT\tq2",
    "I\tr2\tsg13g2_dfrbp_1\tQ_N\tOUTPUT\t-",
]) + "\n"


def flip_netlist(name):
    new = netlist("sg13g2_nand2_1")
    cells = new["modules"]["top"]["cells"]
    cells[name] = cells.pop("r1$_DFF_PN0_")
    return new


@pytest.mark.skipif(not os.path.isfile(LIBERTY), reason="needs the platform's Liberty")
def test_patch_swaps_a_register_that_now_holds_the_true_value(tmp_path):
    (tmp_path / "new.json").write_text(json.dumps(flip_netlist("r1$_SDFF_PN1_")))
    result = run("eco_patch.py", "--db", write(tmp_path / "db.tsv", FLIP_DUMP), "--new", tmp_path / "new.json",
                 "--top", "top", "--liberty", LIBERTY, "--out", tmp_path / "patch.tsv", "--report", tmp_path / "patch.rpt")
    assert result.returncode == 0, result.stdout + result.stderr
    lines = (tmp_path / "patch.tsv").read_text().splitlines()
    assert "swap\tr1$_DFF_PN1_\tQ\tQ_N\t-\t-" in lines
    assert "sink\tr1$_DFF_PN1_\tD\tnet\tin\t-" in lines
    assert not any(line.startswith("sink\tr2\t") or line.startswith("cell\t") for line in lines)


@pytest.mark.skipif(not os.path.isfile(LIBERTY), reason="needs the platform's Liberty")
def test_patch_keeps_a_register_that_stays_inverted(tmp_path):
    (tmp_path / "new.json").write_text(json.dumps(flip_netlist("r1$_DFF_PN1_")))
    result = run("eco_patch.py", "--db", write(tmp_path / "db.tsv", FLIP_DUMP), "--new", tmp_path / "new.json",
                 "--top", "top", "--liberty", LIBERTY, "--out", tmp_path / "patch.tsv", "--report", tmp_path / "patch.rpt")
    assert result.returncode == 0, result.stdout + result.stderr
    lines = (tmp_path / "patch.tsv").read_text().splitlines()
    assert not any(line.startswith("swap\t") for line in lines)
    assert any(line.startswith("sink\tr2\tD\t") for line in lines)

# ------------------------------------------------------------------
# test_unit_cells.py: cell counts per unit from a netlist
# ------------------------------------------------------------------

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "unit_cells.py"
SMALL = ROOT / "tests" / "cases" / "unit_cells_small.v"


def run(netlist):
    return subprocess.run([sys.executable, str(SCRIPT), str(netlist)], capture_output=True, text=True)


# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------


def test_missing_netlist_fails(tmp_path):
    result = run(tmp_path / "1_synth.v")
    assert result.returncode != 0
    assert "FAIL unit_cells: no netlist at" in result.stdout


def test_netlist_without_cells_fails(tmp_path):
    empty = tmp_path / "1_synth.v"
    empty.write_text("module whinchat_hdr(clk);\n  input clk;\n  wire clk;\nendmodule\n")
    result = run(empty)
    assert result.returncode != 0
    assert "FAIL unit_cells: no cell instance in" in result.stdout


# ------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------


def test_unnamed_cells_follow_their_loads():
    result = run(SMALL)
    assert result.returncode == 0, result.stdout
    fields = [re.split(r"\s{2,}", line.strip()) for line in result.stdout.splitlines() if line[:1].isalnum()]
    rows = {row[0]: row[1:] for row in fields}
    assert rows["u_pix_rx"] == ["3", "2", "1", "50.0%"]
    assert rows["u_write_master"] == ["0", "0", "0", "0.0%", "1"]
    assert rows["u_reg_file"] == ["1", "1", "1", "16.7%"]
    assert rows["top-level glue"] == ["2", "1", "0", "33.3%"]
    assert rows["Total"] == ["6", "4", "2", "100.0%", "1"]

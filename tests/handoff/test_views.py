"""Hand-off view checks: pass on a small hand-made folder and fail on each broken copy of it."""

import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "handoff_views.py"
GOOD = Path(__file__).resolve().parent / "views"
CORNERS = ("SS", "TT", "FF")


def run_check(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder)], cwd=ROOT, capture_output=True, text=True,
                            timeout=120)
    print(result.stdout, result.stderr)
    return result


# copy of the good folder with one text replaced in a file, or in every view
def broken(tmp_path, name, old, new, count=1):
    folder = tmp_path / "views"
    shutil.copytree(GOOD, folder)
    for path in [folder / f"nse_top_{corner}.lib" for corner in CORNERS] if name == "views" else [folder / name]:
        text = path.read_text()
        changed = re.sub(old, new, text, count=count, flags=re.S)
        assert changed != text, f"the fault no longer applies to {path.name}"
        path.write_text(changed)
    return folder


# one pin group of the views, for editing
def pin_group(name):
    return r'(    pin\("' + re.escape(name) + r'"\) \{\n      direction : \w+;\n      capacitance : [\d.]+;\n)(.*?)(\n    \}\n)'


def test_good_folder_passes():
    result = run_check(GOOD)
    assert result.returncode == 0
    assert "tests/handoff/views: PASS" in result.stdout.replace(str(ROOT) + "/", "")
    assert result.stdout.count("every one of 10 signal pins has its arcs") == 3


def test_input_without_any_group(tmp_path):
    folder = broken(tmp_path, "views", pin_group("tap_data[0]"), r"\1\3")
    result = run_check(folder)
    assert result.returncode != 0
    for corner in CORNERS:
        assert (f"nse_top_{corner}.lib: 1 signal inputs lack setup or hold (tap_data 1 of 2; "
                "no hold against clk 1, no setup against clk 1): tap_data[0]") in result.stdout


def test_input_without_hold(tmp_path):
    hold = r'      timing\(\) \{\n        related_pin : "ring_clk";\n        timing_type : hold_rising;.*?\n      \}\n'
    folder = broken(tmp_path, "nse_top_TT.lib", r'(pin\("ring_in_valid"\) \{.*?)' + hold, r"\1")
    result = run_check(folder)
    assert result.returncode != 0
    assert "nse_top_TT.lib: 1 signal inputs lack setup or hold (ring_in_valid 1 of 1; no hold against ring_clk 1)" \
        in result.stdout
    assert "nse_top_SS.lib: every one of 10 signal pins has its arcs" in result.stdout


def test_input_timed_against_the_other_clock(tmp_path):
    # the constraints put tap_valid on clk, so arcs against ring_clk alone do not do
    folder = broken(tmp_path, "nse_top_FF.lib", r'(pin\("tap_valid"\) \{.*?)related_pin : "clk";(.*?)related_pin : "clk";',
                    r'\1related_pin : "ring_clk";\2related_pin : "ring_clk";')
    result = run_check(folder)
    assert result.returncode != 0
    assert "nse_top_FF.lib: 1 signal inputs lack setup or hold (tap_valid 1 of 1; no hold against clk 1, " \
        "no setup against clk 1): tap_valid" in result.stdout


def test_output_without_clock_to_output(tmp_path):
    folder = broken(tmp_path, "nse_top_SS.lib", pin_group("ring_out_data[1]"), r"\1\3")
    result = run_check(folder)
    assert result.returncode != 0
    assert "nse_top_SS.lib: 1 signal outputs lack a clock-to-output arc (ring_out_data 1 of 2; " \
        "no clock-to-output from ring_clk 1): ring_out_data[1]" in result.stdout


def test_reset_needs_hold_where_a_mode_keeps_it(tmp_path):
    # the views carry no hold on the resets only because every mode cuts it
    folder = broken(tmp_path, "nse_top.shift.sdc", r"set_false_path -hold\\\n    -from \[list \[get_ports \{ring_rst_n\}\]\\\n"
                    r"           \[get_ports \{rst_n\}\]\]\n", "")
    result = run_check(folder)
    assert result.returncode != 0
    assert "2 signal inputs lack setup or hold (ring_rst_n 1 of 1, rst_n 1 of 1; no hold against clk 2, " \
        "no hold against ring_clk 2)" in result.stdout


def test_shift_constraints_with_the_crossing_cut(tmp_path):
    cut = "set_false_path -hold\\\n    -from [get_clocks {clk}]\\\n    -to [get_clocks {ring_clk}]\n"
    folder = broken(tmp_path, "nse_top.shift.sdc", r"\Z", cut.replace("\\", "\\\\"))
    result = run_check(folder)
    assert result.returncode != 0
    assert "nse_top.shift.sdc carries hold cut from clk to ring_clk" in result.stdout


def test_func_constraints_without_the_return_bound(tmp_path):
    folder = broken(tmp_path, "nse_top.func.sdc", r"set_max_delay -ignore_clock_latency\\\n    -from \[get_clocks \{ring_clk\}\]"
                    r"\\\n    -to \[get_clocks \{clk\}\] 900.0000\n", "")
    result = run_check(folder)
    assert result.returncode != 0
    assert "nse_top.func.sdc has no set_max_delay from ring_clk to clk" in result.stdout


@pytest.mark.parametrize("name", ["nse_top_FF.lib", "nse_top.lef", "nse_top.shift.sdc"])
def test_missing_file(tmp_path, name):
    folder = tmp_path / "views"
    shutil.copytree(GOOD, folder)
    (folder / name).unlink()
    result = run_check(folder)
    assert result.returncode != 0
    assert f"cannot check the views without {name}" in result.stdout


def test_unreadable_view(tmp_path):
    folder = broken(tmp_path, "nse_top_TT.lib", r"\n  \}\n\n\}\n\Z", "\n")
    result = run_check(folder)
    assert result.returncode != 0
    assert "nse_top_TT.lib cannot be read" in result.stdout

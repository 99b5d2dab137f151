"""Four-state reset check: passes on the RTL and fails on a copy with a reset removed."""

import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_reset_x.sh"


def run_check(rtl_dir, build_dir):
    return subprocess.run(["bash", str(SCRIPT), str(rtl_dir), str(build_dir)], cwd=ROOT,
                          capture_output=True, text=True, timeout=600)


def test_rtl_has_no_unknown_control_output(tmp_path):
    result = run_check(ROOT / "rtl", tmp_path / "build")
    print(result.stdout)
    assert result.returncode == 0
    assert "xcheck: PASS" in result.stdout


def test_removed_reset_is_caught(tmp_path):
    copy = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", copy)
    fit = copy / "nse_fit_engine.sv"
    text = fit.read_text()
    # lose the fit timer's reset, so that its count and run flag start unknown
    broken = text.replace("      timer_running <= 1'b0;\n      fit_timer <= '0;\n",
                          "      timer_running <= timer_running;\n      fit_timer <= fit_timer;\n", 1)
    assert broken != text, "the fault no longer applies to nse_fit_engine.sv"
    fit.write_text(broken)
    result = run_check(copy, tmp_path / "build")
    print(result.stdout)
    assert result.returncode != 0
    assert "window_done is unknown" in result.stdout

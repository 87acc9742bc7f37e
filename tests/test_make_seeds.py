# ============================================================================
# test_make_seeds.py
# make seeds fails when one seed's route stage fails
# ============================================================================
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

# Stand-in for scripts/stage.py: records each stage and fails the one named in
# FAIL_STAGE, as a route whose crossing check fails would.
STAGE_STUB = """import os, sys
with open("stages.txt", "a") as handle:
    handle.write(sys.argv[1] + "\\n")
sys.exit(1 if sys.argv[1] == os.environ.get("FAIL_STAGE") else 0)
"""


def run_seeds(folder, fail_stage):
    shutil.copy(ROOT / "Makefile", folder / "Makefile")
    (folder / "stage_stub.py").write_text(STAGE_STUB)
    env = dict(os.environ, FAIL_STAGE=fail_stage)
    env.pop("MAKEFLAGS", None)
    result = subprocess.run(
        ["make", "-s", "seeds", "SEEDS=1 2 3 4",
         f"STAGE={sys.executable} stage_stub.py", "SUMMARY=true"],
        cwd=folder, env=env, capture_output=True, text=True, timeout=120)
    stages = sorted((folder / "stages.txt").read_text().split())
    return result, stages


def test_every_seed_passing_passes(tmp_path):
    result, stages = run_seeds(tmp_path, fail_stage="none")
    assert result.returncode == 0, result.stderr
    assert [s for s in stages if s.startswith("pnr-")] == ["pnr-1", "pnr-2", "pnr-3", "pnr-4"]


@pytest.mark.parametrize("seed", ["1", "3", "4"])
def test_one_failing_seed_fails(tmp_path, seed):
    result, stages = run_seeds(tmp_path, fail_stage=f"pnr-{seed}")
    assert result.returncode != 0
    assert "seeds: a route stage failed" in result.stderr
    assert [s for s in stages if s.startswith("pnr-")] == ["pnr-1", "pnr-2", "pnr-3", "pnr-4"]

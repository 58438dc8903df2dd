import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def test_cases_are_current():
    result = subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr

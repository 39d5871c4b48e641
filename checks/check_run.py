import subprocess
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def verdict(check, passed, text):
    print(f"{check}: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def existing(path):
    if not Path(path).is_file():
        raise CannotRun(f"{path} is missing")
    return str(path)


def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CannotRun(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")

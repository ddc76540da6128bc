#!/usr/bin/env python3
# ==========================================================================
# workload_window.py  Power window inside the workload's full-rate span
# ==========================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

SPAN = re.compile(r"^tb: workload window\s+(\d+(?:\.\d+)?)\s*ns\s+to\s+(\d+(?:\.\d+)?)\s*ns\s*$", re.M)
FIGURE = re.compile(r"^FIGURE\s+(\S+)\s+(-?\d+(?:\.\d+)?)\s*$", re.M)
DEFAULT_RUN = "test=workload"


class Refused(Exception):
    pass


# --------------------------------------------------------------------------
# Configuration
# --------------------------------------------------------------------------

def power_settings(config, root):
    """[power] of a configuration and the files it includes."""
    settings = {}
    files = [Path(config)]
    while files:
        path = files.pop(0)
        if not path.is_file():
            raise Refused(f"cannot read {path}")
        table = tomllib.loads(path.read_text())
        for key, value in table.get("power", {}).items():
            if key in settings and settings[key] != value:
                raise Refused(f"power.{key} is set twice, the second time in {path}")
            settings[key] = value
        included = table.get("include", [])
        files += [root / name for name in ([included] if isinstance(included, str) else included)]
    return settings


# The sign-off command names a run after its plusargs, without the leading
# plus signs, with commas between them and brackets turned into underscores.
def run_name(workload):
    words = [word.lstrip("+") for word in workload.split()]
    return re.sub(r"[\[\]]", "_", ",".join(words))


# --------------------------------------------------------------------------
# Bench log
# --------------------------------------------------------------------------

def printed_span(text, log):
    found = SPAN.findall(text)
    if not found:
        raise Refused(f"{log} has no line 'tb: workload window A ns to B ns'")
    if len(found) > 1:
        raise Refused(f"{log} prints the workload window {len(found)} times")
    start, end = (float(value) for value in found[0])
    if end <= start:
        raise Refused(f"{log} prints an empty workload window, {start:g} to {end:g} ns")
    return start, end


# A bound is a time in ns or the name of a FIGURE that the run prints
def bound(settings, key, text, log):
    if key not in settings:
        raise Refused(f"power.{key} is not set")
    value = settings[key]
    if isinstance(value, bool) or not isinstance(value, (int, float, str)):
        raise Refused(f"power.{key} is neither a time nor a figure's name")
    if isinstance(value, str):
        figures = dict(FIGURE.findall(text))
        if value not in figures:
            raise Refused(f"power.{key} names the figure {value}, which {log} does not print")
        return float(figures[value])
    return float(value)


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

def check(config, bench, root):
    settings = power_settings(config, root)
    run = run_name(settings.get("workload", DEFAULT_RUN))
    log = Path(bench) / f"run.{run}.log"
    if not log.is_file():
        raise Refused(f"no log of the run {run} in {bench}; run the bench first (make check-design)")
    text = log.read_text(errors="replace")
    if not re.search(r"^BENCH PASS\s*$", text, re.M):
        raise Refused(f"the run {run} did not pass ({log})")
    start, end = printed_span(text, log)
    low = bound(settings, "from_ns", text, log)
    high = bound(settings, "to_ns", text, log)
    if high <= low:
        raise Refused(f"power window {low:g} to {high:g} ns is empty")
    words = f"power window {low:g} to {high:g} ns, printed span {start:g} to {end:g} ns"
    if low < start or high > end:
        raise Refused(f"{words}: the window reaches outside the span")
    return f"{words}, {100.0 * (high - low) / (end - start):.1f}% of the span"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--bench", required=True, help="bench folder of a sign-off run of that level")
    parser.add_argument("--root", default=".", help="project root, for included files")
    args = parser.parse_args()

    name = Path(args.config).stem
    try:
        text = check(args.config, args.bench, Path(args.root))
    except (Refused, tomllib.TOMLDecodeError, OSError) as error:
        print(f"WORKLOAD WINDOW FAIL: {name}: {error}")
        return 1
    print(f"WORKLOAD WINDOW PASS: {name}: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

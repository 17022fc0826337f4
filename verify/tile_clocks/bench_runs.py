#!/usr/bin/env python3
"""Run the bench's sign-off runs on one build and judge them as sign-off does."""

import argparse
import json
import pathlib
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CHECK_TAG = "tile_clock_check"


def run(plusargs, arguments):
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    log = arguments.out / f"{name}.log"
    command = [str(arguments.binary), *plusargs.split(), f"+period_ns={arguments.period}"]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    lines = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    errors = [line for line in lines if line.startswith("%Error") or "BENCH FAIL" in line]
    passed = status == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not errors
    check = [line for line in lines if CHECK_TAG in line]
    cycles = next((line.split()[-1] for line in lines if line.startswith("FIGURE cycles ")), "?")
    rate = next((line.split()[-1] for line in lines if line.startswith("FIGURE cycles_per_update")), "")
    first = check[0] if check else (errors[0] if errors else (f"exit {status}" if not passed else ""))
    return name, passed, bool(check), cycles, rate, first


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("binary", type=pathlib.Path)
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--period", default="8.5")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--expect", choices=["pass", "check-fails"], default="pass",
                        help="check-fails: at least one run must fail on the clock check")
    arguments = parser.parse_args()

    if not arguments.binary.is_file():
        print(f"FAIL: {arguments.binary} is missing")
        return 1
    runs = json.loads(arguments.design.read_text())["bench"]["plusargs"]
    arguments.out.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda plusargs: run(plusargs, arguments), runs))

    for name, passed, check, cycles, rate, first in results:
        print(f"{'PASS' if passed else 'FAIL':4} {name:44} {cycles:>7} cycles {rate}")
        if first:
            print(f"     {first[:300]}")
    passed = sum(result[1] for result in results)
    caught = sum(result[2] for result in results)
    print(f"{passed} of {len(results)} runs passed, {caught} failed on the clock check")
    if arguments.expect == "pass":
        return 0 if passed == len(results) and results else 1
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# ci.py : landing checks with a pass and fail tally
# ============================================================================

import argparse
import pathlib
import subprocess
import sys
import time

BUILD = pathlib.Path("build")

# ----------------------------------------------------------------------------
# Steps: name, command, time-out in seconds
# ----------------------------------------------------------------------------
STEPS = [
    ("lock", ["signoff", "lock"], 120),
    ("model-unit", ["python3", "-m", "pytest", "-q", "tests/model"], 300),
    ("slice-function", ["signoff", "run", "signoff/irqd_slice.toml",
                        "--only", "lock,design,bench,mutants"], 3600),
    ("top-function", ["signoff", "run", "signoff/irqd.toml",
                      "--only", "lock,design,bench,mutants"], 3600),
    ("latency", ["make", "test-latency"], 600),
    ("xprop", ["make", "test-xprop"], 600),
    ("slice-gpl", ["make", "slice-gpl"], 3600),
    ("slice-floorplan-check", ["make", "slice-check-floorplan"], 600),
    ("slice-early", ["make", "slice-early"], 1800),
    ("top-early", ["make", "top-early"], 1800),
]


def run_step(name, command, timeout):
    log = BUILD / "ci" / f"{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with log.open("w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
            ok = result.returncode == 0
            why = f"exit {result.returncode}"
        except subprocess.TimeoutExpired:
            ok = False
            why = f"time-out after {timeout} s"
        except FileNotFoundError as error:
            ok = False
            why = str(error)
    seconds = time.time() - start
    tail = log.read_text(errors="replace").splitlines()[-12:]
    status = "PASS" if ok else "FAIL"
    print(f"{status} {name} ({why}, {seconds:.0f} s)", flush=True)
    for line in tail:
        print(f"    {line}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="step names to run")
    args = parser.parse_args()

    steps = [step for step in STEPS if not args.only or step[0] in args.only]
    unknown = set(args.only or []) - {step[0] for step in STEPS}
    if unknown:
        print(f"unknown steps: {sorted(unknown)}")
        return 2

    passed = 0
    failed = 0
    for name, command, timeout in steps:
        if run_step(name, command, timeout):
            passed += 1
        else:
            failed += 1

    print(f"ci: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

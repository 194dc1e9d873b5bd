#!/usr/bin/env python3
# ============================================================================
# ci.py : landing checks with a pass and fail tally
# ============================================================================

import argparse
import pathlib
import subprocess
import sys
import threading
import time

BUILD = pathlib.Path("build")

# ----------------------------------------------------------------------------
# Lanes of steps: name, command, time-out in seconds
# ----------------------------------------------------------------------------
# Lanes run side by side; the steps of one lane run in order, and a lane stops
# at its first failure because later steps need the earlier results.
LANES = [
    [
        ("lock", ["signoff", "lock"], 120),
        ("sram-views-case", ["make", "test-sram-views-case"], 120),
        ("model-unit", ["python3", "-m", "pytest", "-q", "tests/model"], 300),
        ("slice-drop-case", ["make", "test-slice-drop-case"], 300),
        ("latency", ["make", "test-latency"], 900),
        ("xprop", ["make", "test-xprop"], 900),
        ("slice-function", ["signoff", "run", "signoff/irqd_slice.toml", "-j", "3",
                            "--out", "build/signoff/irqd_slice.function",
                            "--only", "lock,design,bench,mutants,coverage"], 5400),
    ],
    [
        ("top-function", ["signoff", "run", "signoff/irqd.toml", "-j", "6",
                          "--out", "build/signoff/irqd.function",
                          "--only", "lock,design,bench,mutants,coverage"], 7200),
    ],
    [
        ("slice-gpl", ["make", "slice-gpl"], 5400),
        ("slice-check", ["make", "slice-check"], 900),
        ("slice-early", ["make", "slice-early"], 1800),
        ("slice-views", ["make", "slice-views-early"], 1800),
        ("top-synth", ["make", "top-synth"], 3600),
        ("top-early", ["make", "top-early-synth"], 1800),
    ],
]


def run_step(name, command, timeout):
    log = BUILD / "ci" / f"{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with log.open("w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=timeout)
            ok = result.returncode == 0
            why = f"exit {result.returncode}"
        except subprocess.TimeoutExpired:
            ok = False
            why = f"time-out after {timeout} s"
        except FileNotFoundError as error:
            ok = False
            why = str(error)
    seconds = time.time() - start
    status = "PASS" if ok else "FAIL"
    report = [f"{status} {name} ({why}, {seconds:.0f} s)"]
    report += [f"    {line}" for line in log.read_text(errors="replace").splitlines()[-12:]]
    print(report[0], flush=True)
    return ok, report


def run_lane(lane, results):
    for name, command, timeout in lane:
        ok, report = run_step(name, command, timeout)
        results.append((name, ok, report))
        if not ok:
            for later, _, _ in lane[lane.index((name, command, timeout)) + 1:]:
                results.append((later, False, [f"FAIL {later} (not run: {name} failed)"]))
            return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="step names to run")
    args = parser.parse_args()

    names = {step[0] for lane in LANES for step in lane}
    unknown = set(args.only or []) - names
    if unknown:
        print(f"unknown steps: {sorted(unknown)}")
        return 2
    lanes = [[step for step in lane if not args.only or step[0] in args.only] for lane in LANES]

    results = []
    threads = [threading.Thread(target=run_lane, args=(lane, results)) for lane in lanes if lane]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    for name, ok, report in results:
        for line in report:
            print(line)
    passed = sum(1 for _, ok, _ in results if ok)
    failed = len(results) - passed
    print(f"ci: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

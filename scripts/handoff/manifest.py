#!/usr/bin/env python3
# ============================================================================
# manifest.py : run, commit and checksums of one level's views
# ============================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--run", required=True, help="sign-off run folder")
parser.add_argument("--label", required=True, help="name of the run in the run table")
parser.add_argument("--views", required=True, help="folder of the views, where the manifest is written")
parser.add_argument("--source", action="append", default=[], metavar="VIEW=FILE",
                    help="file of the views folder and the file or files it was made from")
parser.add_argument("--same", action="append", default=[], metavar="FILE=FILE",
                    help="two files that must be equal, such as a flow database and the one sign-off judged")
parser.add_argument("--judged", action="append", default=[], metavar="FILE",
                    help="layout that the sign-off report may list among its inputs, by file name")
parser.add_argument("--committed", action="append", default=[], metavar="FILE",
                    help="repository file that the views were made from")
parser.add_argument("--commit", default="HEAD", help="commit that the repository files are compared with")
parser.add_argument("--draft", action="store_true",
                    help="write the manifest for a run that did not pass or for uncommitted inputs, marked draft")
args = parser.parse_args()

problems = []


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True)


# Sign-off verdict
report_path = os.path.join(args.run, "report.json")
try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    sys.exit(f"FAIL: {report_path}: {error}")
verdict = report.get("verdict", "none")
if verdict != "PASS":
    problems.append(f"sign-off verdict of {args.run} is {verdict}")
failing = sorted(name for name, check in report.get("checks", {}).items()
                 if check.get("status") not in ("pass", "n/a"))

# Databases that must be the ones signed off
identical = []
for pair in args.same:
    first, _, second = pair.partition("=")
    first_sum, second_sum = sha256(first), sha256(second)
    if first_sum != second_sum:
        sys.exit(f"FAIL: {first} differs from {second}, which sign-off judged")
    identical.append({"file": first, "signed_off": second, "sha256": first_sum})

# Layouts that the report lists by name must match it
inputs = report.get("inputs", {})
for path in args.judged:
    listed = [key for key in inputs if os.path.basename(key) == os.path.basename(path)]
    own_sum = sha256(path)
    for key in listed:
        if inputs[key] != own_sum:
            sys.exit(f"FAIL: {path} differs from {key}, which sign-off judged")
    identical.append({"file": path, "signed_off": listed[0] if listed else "not listed in the report",
                      "sha256": own_sum})

# Repository state
commit = git("rev-parse", "--verify", args.commit + "^{commit}").stdout.strip()
if not commit:
    sys.exit(f"FAIL: no git commit {args.commit}")
repository = []
for path in args.committed:
    tracked = git("cat-file", "-e", f"{commit}:{path}").returncode == 0
    clean = tracked and git("diff", "--quiet", commit, "--", path).returncode == 0
    if not clean:
        problems.append(f"{path} is {'changed since' if tracked else 'not in'} commit {commit[:7]}")
    repository.append({"file": path, "committed": clean, "sha256": sha256(path)})

# Views
sources = dict(item.split("=", 1) for item in args.source)
views = []
for name in sorted(os.listdir(args.views)):
    path = os.path.join(args.views, name)
    if name == "manifest.json" or not os.path.isfile(path):
        continue
    views.append({"file": name, "bytes": os.path.getsize(path), "sha256": sha256(path),
                  "from": sources.get(name, "written by make handoff")})
missing = sorted(set(sources) - {view["file"] for view in views})
if missing:
    sys.exit(f"FAIL: views not written: {' '.join(missing)}")

if problems and not args.draft:
    sys.exit("FAIL: " + "; ".join(problems) + " (HANDOFF_DRAFT=1 writes a draft)")

manifest = {
    "level": args.level,
    "run": args.label,
    "signoff_run": os.path.abspath(args.run),
    "signoff_report": os.path.abspath(report_path),
    "verdict": verdict,
    "checks_not_passed": failing,
    "commit": commit,
    "draft": bool(problems),
    "draft_reasons": problems,
    "signed_off_databases": identical,
    "repository_inputs": repository,
    "views": views,
}
with open(os.path.join(args.views, "manifest.json"), "w") as stream:
    json.dump(manifest, stream, indent=2)
    stream.write("\n")
print(f"{args.level}: run {args.label}, verdict {verdict}, commit {commit[:7]}, {len(views)} views"
      + (", DRAFT" if problems else ""))

#!/usr/bin/env python3
"""Hand-off views and their manifest"""

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent


def fail(reason):
    print(f"RESULT FAIL handoff: {reason}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values, option):
    found = []
    for value in values:
        name, separator, path = value.partition("=")
        if not separator or not name or not path:
            fail(f"{option} {value} is not NAME=PATH")
        found.append((name, Path(path)))
    return found


def git(*arguments):
    result = subprocess.run(["git", "-C", str(PROJECT), *arguments], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


# Read a level's sign-off verdict, and list every file it read that has changed since
def signoff_run(level, folder, build):
    report = folder / "report.json"
    if not report.is_file():
        return None, [f"no sign-off report {report}"]
    data = json.loads(report.read_text())
    problems = []
    for name, digest in sorted(data.get("inputs", {}).items()):
        path = build / name[len("build/"):] if name.startswith("build/") else PROJECT / name
        if not path.is_file():
            problems.append(f"{level}: sign-off read {name}, which is missing now")
        elif sha256(path) != digest:
            problems.append(f"{level}: sign-off read another {name} than the one here")
    if not data.get("inputs"):
        problems.append(f"{level}: {report} lists no inputs")
    return f"{data.get('verdict', 'unknown')} (signoff {data.get('version', '?')})", problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True, help="the folder that sign-off's reports call build/")
    parser.add_argument("--run", default="", help="run name, the commit if empty")
    parser.add_argument("--view", action="append", default=[], help="NAME=PATH, copied to NAME")
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=FOLDER, the level's sign-off run")
    parser.add_argument("--same", action="append", default=[], help="A=B, two files that must be equal")
    arguments = parser.parse_args()
    views = pairs(arguments.view, "--view")
    runs = pairs(arguments.signoff, "--signoff")
    same = pairs(arguments.same, "--same")
    if not views:
        fail("no view given")

    # Drop the last hand-off, so that a failed one leaves no manifest behind
    shutil.rmtree(arguments.out, ignore_errors=True)

    # Check that every view is there
    missing = [f"{name} ({path})" for name, path in views if not path.is_file()]
    for entry in missing:
        print(f"missing view {entry}")
    if missing:
        fail(f"{len(missing)} of {len(views)} views missing")

    # Check that sign-off judged these files, and read its verdicts
    verdicts = []
    problems = []
    for level, folder in runs:
        print(f"checking the sign-off run of {level} in {folder}")
        verdict, found = signoff_run(level, folder, arguments.build)
        problems += found
        if verdict:
            verdicts.append((level, verdict))
            print(f"sign-off of {level}: {verdict}")
    for name, second in same:
        first = Path(name)
        if not first.is_file() or not second.is_file():
            problems.append(f"{first} or {second} is missing")
        elif sha256(first) != sha256(second):
            problems.append(f"{first} differs from {second}")
    for problem in problems:
        print(f"VIOLATION {problem}")
    if problems:
        fail(f"{len(problems)} problems; run make signoff on this build")

    # Copy the views and hash the copies
    commit = git("rev-parse", "HEAD")
    describe = git("describe", "--always", "--dirty")
    dirty = "yes" if git("status", "--porcelain", "--untracked-files=no") else "no"
    run = arguments.run or commit[:7]
    rows = []
    for name, path in views:
        target = arguments.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)
        rows.append((name, target.stat().st_size, sha256(target)))
        print(f"copied {name} ({rows[-1][1]:,} bytes) from {path}")

    # Write the manifest
    lines = [
        "# Kuusamo-CE hand-off",
        f"# run\t{run}",
        f"# commit\t{commit}",
        f"# describe\t{describe}",
        f"# dirty\t{dirty}",
    ]
    lines += [f"# signoff\t{level}\t{verdict}" for level, verdict in verdicts]
    lines.append("file\tbytes\tsha256")
    lines += [f"{name}\t{size}\t{digest}" for name, size, digest in rows]
    manifest = arguments.out / "manifest.tsv"
    manifest.write_text("\n".join(lines) + "\n")
    total = sum(size for _, size, _ in rows)
    print(f"RESULT PASS handoff: {len(rows)} files, {total:,} bytes, run {run} at {describe}, in {manifest}")


if __name__ == "__main__":
    main()

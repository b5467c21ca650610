"""Fails unless a level's sign-off run passed on the very files named.

    python3 flow/handoff/verdict.py RUN_FOLDER FILE...
"""
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    run, files = sys.argv[1], sys.argv[2:]
    try:
        with open(f"{run}/report.json") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"verdict: no readable sign-off report in {run} ({error})")

    faults = []
    if report.get("verdict") != "PASS":
        faults.append(f"the run says {report.get('verdict')}, not PASS")
    if report.get("not_run"):
        faults.append(f"checks left out: {', '.join(map(str, report['not_run']))}")
    judged = report.get("inputs", {})
    for path in files:
        if path not in judged:
            faults.append(f"{path} was not among the run's inputs")
        elif judged[path] != sha256(path):
            faults.append(f"{path} changed after the run")

    if faults:
        for fault in faults:
            print(f"verdict: {run}: {fault}")
        sys.exit(1)
    print(f"verdict: {run} passed {report.get('name')} on {len(files)} unchanged files")


main()

import hashlib
import json
import os
import subprocess


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    """The checkout's commit and whether the working tree differs from it."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changed = [line for line in status.splitlines() if line.strip()]
    if changed:
        return head, f"tree not clean ({len(changed)} paths changed or untracked)"
    return head, "tree clean"


def run_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise SystemExit(f"HANDOFF FAILED: {run} holds no report.json, so it is no finished sign-off run")
    with open(path) as stream:
        return json.load(stream)

#!/usr/bin/env python3
# ===========================================================================
# manifest.py -- commit, sign-off run and checksums of a package
# ===========================================================================

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path

MANIFEST = "manifest.json"
SUMS = "SHA256SUMS"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *words):
    done = subprocess.run(["git", *words], cwd=root, capture_output=True, text=True)
    if done.returncode:
        raise RuntimeError(f"git {' '.join(words)}: {done.stderr.strip()}")
    return done.stdout


def signed(report, layout):
    """The sign-off report, if it passed and judged exactly these layout files."""
    data = json.loads(Path(report).read_text())
    if data.get("verdict") != "PASS":
        raise RuntimeError(f"the sign-off run in {report} ended in {data.get('verdict')}, not PASS")
    judged = set(data.get("inputs", {}).values())
    unjudged = [str(path) for path in layout if sha256(path) not in judged]
    if unjudged:
        raise RuntimeError(f"the sign-off run in {report} did not judge {' '.join(unjudged)}")
    return data


def main():
    parser = argparse.ArgumentParser(description="Write or verify the manifest of a hand-off package.")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--layout", nargs="+", required=True, help="layout files that the run must have judged")
    parser.add_argument("--package", help="package folder; without it only the sign-off run is verified")
    parser.add_argument("--root", default=".", help="work tree of the repository")
    parser.add_argument("--release", help="release of the block that the package holds")
    parser.add_argument("--change", help="change of the release against the one before")
    parser.add_argument("--run", help="run record of the sign-off run")
    args = parser.parse_args()

    try:
        report = signed(args.signoff, [Path(path) for path in args.layout])
        if not args.package:
            print(f"manifest: sign-off run {args.signoff} passed on this layout")
            return 0

        root = Path(args.root).resolve()
        commit = git(root, "rev-parse", "HEAD").strip()
        changes = git(root, "status", "--porcelain").splitlines()

        # Committed inputs of the run that the tree no longer holds as judged
        changed = []
        for name, digest in sorted(report.get("inputs", {}).items()):
            path = root / name
            if name.startswith("build/") or not path.is_file() or path.is_symlink():
                continue
            if sha256(path) != digest:
                changed.append(name)

        package = Path(args.package)
        files = []
        for path in sorted(package.iterdir()):
            if path.is_file() and path.name not in (MANIFEST, SUMS):
                files.append({"name": path.name, "bytes": path.stat().st_size, "sha256": sha256(path)})
    except (OSError, RuntimeError, ValueError) as error:
        print(f"manifest: FAIL, {error}")
        return 1

    finished = datetime.datetime.fromtimestamp(Path(args.signoff).stat().st_mtime, datetime.timezone.utc)
    manifest = {
        "design": report.get("top"),
        "release": args.release,
        "change": args.change,
        "configuration": report.get("name"),
        "run": args.run,
        "commit": commit,
        "tree": "clean" if not changes else "modified",
        "tree_changes": changes,
        "signoff": {
            "verdict": report.get("verdict"),
            "finished_utc": finished.isoformat(timespec="seconds"),
            "signoff_version": report.get("version"),
            "inputs_changed_since": changed,
        },
        "files": files,
    }
    (package / MANIFEST).write_text(json.dumps(manifest, indent=2) + "\n")
    (package / SUMS).write_text("".join(f"{entry['sha256']}  {entry['name']}\n" for entry in files))

    print(f"manifest: commit {commit[:12]}, tree {manifest['tree']}"
          + (f" ({len(changes)} paths)" if changes else ""))
    print(f"manifest: sign-off {report.get('verdict')}, finished {manifest['signoff']['finished_utc']}"
          + (f", {len(changed)} of its inputs differ in the tree: {' '.join(changed)}" if changed else ""))
    print(f"manifest: {len(files)} files in {package / MANIFEST}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

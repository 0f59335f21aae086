#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_manifest.py : list the hand-off views with size and hash
# ------------------------------------------------------------------

import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path

NAME = "manifest.txt"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout():
    """Commit of the working tree, marked where files differ from it."""
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    return commit + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of one stepping's hand-off views.")
    parser.add_argument("views", type=Path)
    parser.add_argument("--stepping", required=True)
    parser.add_argument("--source", type=Path, required=True, help="routed database the views were written from")
    parser.add_argument("--copied-from", type=Path, help="where that database was copied from")
    arguments = parser.parse_args()

    files = sorted(path for path in arguments.views.iterdir() if path.is_file() and path.name != NAME)
    if not files:
        print(f"no views in {arguments.views}")
        return 1
    if not arguments.source.is_file():
        print(f"no source database {arguments.source}")
        return 1

    width = max(len(path.name) for path in files)
    lines = [
        f"# {NAME} : hand-off views of the efu block, stepping {arguments.stepping}",
        "# Written by scripts/handoff_manifest.py after every view was read back.",
        f"# Source database: {os.path.relpath(arguments.copied_from or arguments.source)}",
        f"#   as copied for this hand-off, sha256 {sha256(arguments.source)}",
        f"# Checkout: {checkout()}",
        "",
        f"{'file':<{width}}  {'bytes':>10}  sha256",
    ]
    for path in files:
        lines.append(f"{path.name:<{width}}  {path.stat().st_size:>10}  {sha256(path)}")
    (arguments.views / NAME).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Manifest of a hand-off folder"""

import argparse
import hashlib
import os
import subprocess
import sys


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="the folder's files, each built as its own make target")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--layout", action="append", required=True, help="final layout folder used")
    parser.add_argument("--target", required=True, help="make target that builds the whole folder")
    parser.add_argument("--release", required=True, help="release that the views belong to")
    parser.add_argument("--gds", help="GDS of the folder's design, where it is not the layout folder's")
    args = parser.parse_args()

    # Every file listed, nothing else
    present = sorted(name for name in os.listdir(args.folder) if name != "MANIFEST")
    missing = sorted(set(args.files) - set(present))
    extra = sorted(set(present) - set(args.files))
    if missing:
        sys.exit(f"manifest: {args.folder} lacks {' '.join(missing)}")
    if extra:
        sys.exit(f"manifest: {args.folder} holds files that no rule lists: {' '.join(extra)}")

    # Name the commit and whether the tree had changes
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = f"dirty, {len(changes)} paths changed or untracked" if changes else "clean"

    rows = []
    for name in sorted(args.files):
        path = os.path.join(args.folder, name)
        rows.append((name, str(os.path.getsize(path)), sha256(path), path))
    widths = [max(len(row[column]) for row in rows + [("File", "Bytes", "SHA-256", "Make target")])
              for column in range(4)]

    with open(os.path.join(args.folder, "MANIFEST"), "w") as output:
        output.write(f"Hand-off of {args.design}, release {args.release}\n\n")
        output.write(f"Commit     {commit} ({state})\n")
        output.write(f"Layouts    {' '.join(args.layout)}\n")
        if args.gds:
            output.write(f"GDS        {args.gds}\n")
        output.write(f"Built by   make {args.target}, each file also by make with its path as the target\n\n")
        for row in [("File", "Bytes", "SHA-256", "Make target")] + rows:
            output.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    print(f"manifest: {args.folder}/MANIFEST lists {len(rows)} files of release {args.release} at {commit[:12]} ({state})")


if __name__ == "__main__":
    main()

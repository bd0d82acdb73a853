#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"handoff_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


parser = argparse.ArgumentParser()
parser.add_argument("package")
parser.add_argument("--database", required=True)
arguments = parser.parse_args()

commit = git("rev-parse", "HEAD")
changed = git("status", "--porcelain", "--untracked-files=no")

files = []
for folder, _, names in os.walk(arguments.package):
    for name in names:
        path = os.path.relpath(os.path.join(folder, name), arguments.package)
        if path != "MANIFEST":
            files.append(path)
if not files:
    sys.exit(f"handoff_manifest: {arguments.package} holds no files")

lines = [
    f"commit {commit}",
    f"tracked files {'modified' if changed else 'unmodified'}",
    f"database {digest(arguments.database)} {os.path.basename(arguments.database)}",
]
total = 0
for path in sorted(files):
    size = os.path.getsize(os.path.join(arguments.package, path))
    total += size
    lines.append(f"file {digest(os.path.join(arguments.package, path))} {size} {path}")

with open(os.path.join(arguments.package, "MANIFEST"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"handoff_manifest: {len(files)} files, {total / 1e6:.1f} MB, commit {commit[:7]}"
      f"{' with modified files' if changed else ''}")

#!/usr/bin/env python3
"""Gives each committed file back the date it had when the build last saw the same content.

make redoes a stage when one of its inputs is newer than its result. A fresh checkout dates every file at the
time of the checkout, so a build folder kept from an earlier checkout would be redone from synthesis on, although
nothing changed. This script keeps, in the build folder, each committed file's SHA-256 and modification time as
the build last saw them. A file whose content is unchanged gets that time back; a new or changed file keeps its
own time and is recorded with it. Stages are thus redone when the content of their inputs changes, not their
dates. The Makefile runs it before it reads any rule.

Usage: content_dates.py BUILD_DIR [--check]
  --check  read only: print the files whose content differs from the record, and set no date
"""
import hashlib
import json
import os
import subprocess
import sys

RECORD = ".content_dates.json"


def committed_files(root):
    """The files that git tracks under root; without git, every file outside the build folder and .git."""
    try:
        out = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True, capture_output=True).stdout
        return [name for name in out.decode().split("\0") if name]
    except (OSError, subprocess.CalledProcessError):
        names = []
        for folder, dirs, files in os.walk(root):
            rel = os.path.relpath(folder, root)
            dirs[:] = [d for d in dirs if not (rel == "." and d in ("build", ".git"))]
            names.extend(os.path.normpath(os.path.join(rel, f)) for f in files)
        return names


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main(argv):
    if not argv or argv[0].startswith("-"):
        print(__doc__, file=sys.stderr)
        return 2
    build = argv[0]
    check = "--check" in argv[1:]
    root = os.getcwd()
    record_path = os.path.join(build, RECORD)
    try:
        with open(record_path) as handle:
            record = json.load(handle)
    except FileNotFoundError:
        record = {}
    except (OSError, ValueError) as error:
        # an unreadable record is dropped: every file keeps its own date, as with no record
        print(f"content dates: {record_path} unreadable ({error}); every file keeps its own date", file=sys.stderr)
        record = {}

    restored = changed = 0
    new_record = {}
    for name in committed_files(root):
        path = os.path.join(root, name)
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        sha = digest(path)
        mtime_ns = os.stat(path).st_mtime_ns
        seen = record.get(name)
        if seen and seen["sha256"] == sha:
            if mtime_ns != seen["mtime_ns"]:
                if not check:
                    os.utime(path, ns=(seen["mtime_ns"], seen["mtime_ns"]))
                restored += 1
            new_record[name] = seen
        else:
            if check:
                print(f"changed {name}")
            changed += 1
            new_record[name] = {"sha256": sha, "mtime_ns": mtime_ns}

    if not check:
        os.makedirs(build, exist_ok=True)
        temporary = record_path + f".{os.getpid()}"
        with open(temporary, "w") as handle:
            json.dump(new_record, handle, indent=0, sort_keys=True)
        os.replace(temporary, record_path)
    print(f"content dates: {restored} files given back their recorded date, {changed} new or changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

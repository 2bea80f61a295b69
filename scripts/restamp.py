#!/usr/bin/env python3
import hashlib
import json
import os
import subprocess
import sys


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, check=True, text=True).stdout


def blob_id(data):
    return hashlib.sha1(b"blob %d\0" % len(data) + data).hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: restamp.py STAMPS.json")
    stamps_path = sys.argv[1]

    try:
        with open(stamps_path) as stamps_file:
            stamps = json.load(stamps_file)
    except (OSError, ValueError):
        stamps = {}

    # COMMITTED CONTENT
    try:
        tree = git("ls-tree", "-r", "HEAD")
    except (OSError, subprocess.CalledProcessError):
        print("restamp: not a git checkout, so file dates stay as they are")
        return
    committed = {}
    for line in tree.splitlines():
        meta, name = line.split("\t", 1)
        committed[name] = meta.split()[2]

    # DATES
    # A file seen for the first time, and equal to HEAD, is dated by the commit
    # that last changed it, so that a build kept from an earlier checkout of
    # the same content stays current.
    restored = 0
    for name in git("ls-files", "-z").split("\0"):
        if not name or not os.path.isfile(name) or os.path.islink(name):
            continue
        with open(name, "rb") as source:
            content = blob_id(source.read())
        mtime = os.stat(name).st_mtime_ns
        recorded = stamps.get(name)
        if recorded is None or recorded["content"] != content:
            date = mtime
            if recorded is None and committed.get(name) == content:
                date = int(git("log", "-1", "--format=%ct", "--", name).strip()) * 10**9
            recorded = {"content": content, "mtime_ns": min(date, mtime)}
            stamps[name] = recorded
        if recorded["mtime_ns"] != mtime:
            os.utime(name, ns=(recorded["mtime_ns"], recorded["mtime_ns"]))
            restored += 1

    os.makedirs(os.path.dirname(os.path.abspath(stamps_path)), exist_ok=True)
    temporary = f"{stamps_path}.{os.getpid()}"
    with open(temporary, "w") as stamps_file:
        json.dump(stamps, stamps_file, indent=0, sort_keys=True)
    os.replace(temporary, stamps_path)
    print(f"restamp: {restored} files given the date of their content")


if __name__ == "__main__":
    main()

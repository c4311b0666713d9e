#!/usr/bin/env python3
"""Write the manifest of a level's hand-off views: size, sha256 and the commit they were written from."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--root", required=True, help="the level's build folder, which view paths are relative to")
    parser.add_argument("--output", required=True)
    parser.add_argument("views", nargs="+", help="view=path pairs, path relative to --root")
    args = parser.parse_args()

    # a stale manifest beside incomplete views would vouch for them
    if os.path.exists(args.output):
        os.remove(args.output)

    entries = []
    missing = []
    for pair in args.views:
        view, separator, path = pair.partition("=")
        if not separator or not view or not path:
            print(f"manifest: FAIL, {pair!r} is not view=path")
            return 1
        full = os.path.join(args.root, path)
        if not os.path.isfile(full) or os.path.getsize(full) == 0:
            missing.append(f"{view} {full}")
            continue
        entries.append({"view": view, "path": path, "bytes": os.path.getsize(full), "sha256": sha256(full)})
    if missing:
        for line in missing:
            print(f"manifest: missing or empty {line}")
        print(f"manifest: FAIL, {len(missing)} of {len(args.views)} views of {args.level} missing, no manifest written")
        return 1

    # the commit is the checkout's when the manifest is written, and dirty means tracked files differ from it
    try:
        commit = git("rev-parse", "HEAD")
        dirty = git("status", "--porcelain", "--untracked-files=no") != ""
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"manifest: FAIL, no commit: {error}")
        return 1

    manifest = {
        "level": args.level,
        "commit": commit,
        "dirty": dirty,
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "root": args.root,
        "views": entries,
    }
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output + ".tmp", "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    os.replace(args.output + ".tmp", args.output)
    for entry in entries:
        print(f"{entry['sha256']}  {entry['bytes']:>10}  {entry['path']}")
    print(f"manifest: {args.output}, {len(entries)} views of {args.level} at {commit}{' (dirty)' if dirty else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

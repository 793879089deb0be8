#!/usr/bin/env python3
"""Writes the manifest of a level's hand-off folder.

usage: manifest.py LEVEL FOLDER SIGNOFF.toml FILE:VIEW:CORNER_OR_MODE ... [--source PATH ...]
"""

import argparse
import hashlib
import os
import subprocess
import sys
import tomllib


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise SystemExit("manifest: no git commit to name: %s" % head.stderr.strip())
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head.stdout.strip() + ("-dirty" if changed else "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main(argv):
    parser = argparse.ArgumentParser(prog="manifest.py")
    parser.add_argument("level")
    parser.add_argument("folder")
    parser.add_argument("configuration")
    parser.add_argument("entries", nargs="+", metavar="FILE:VIEW:CORNER_OR_MODE")
    parser.add_argument("--source", action="append", default=[],
                        help="a file outside the folder that the views were made from, listed after them")
    arguments = parser.parse_args(argv[1:])
    level, folder, configuration = arguments.level, arguments.folder, arguments.configuration
    entries = [item.split(":") for item in arguments.entries]
    faults = []

    for name, view, _ in entries:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append("%s view %s is missing or empty" % (view, name))
    listed = {name for name, _, _ in entries} | {"manifest.tsv"}
    extra = sorted(set(os.listdir(folder)) - listed)
    if extra:
        faults.append("files that no rule lists: %s" % ", ".join(extra))
    for path in arguments.source:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append("source %s is missing or empty" % path)

    with open(configuration, "rb") as text:
        signed_off = sorted(mode["name"] for mode in tomllib.load(text).get("mode", []))
    handed_off = sorted(place for _, view, place in entries if view == "sdc")
    if signed_off != handed_off:
        faults.append("SDC of modes %s, while %s times %s"
                      % (", ".join(handed_off), configuration, ", ".join(signed_off)))
    if faults:
        raise SystemExit("manifest: %s\n  %s" % (folder, "\n  ".join(faults)))

    built_by = commit()
    with open(os.path.join(folder, "manifest.tsv"), "w") as out:
        out.write("file\tview\tcorner_or_mode\tcommit\tsha256\n")
        for name, view, place in entries:
            out.write("%s\t%s\t%s\t%s\t%s\n" % (name, view, place, built_by, digest(os.path.join(folder, name))))
        for path in arguments.source:
            out.write("%s\tsource\t-\t%s\t%s\n" % (path, built_by, digest(path)))
    sources = ", from %d sources" % len(arguments.source) if arguments.source else ""
    print("manifest: %d files of %s at commit %s%s" % (len(entries), level, built_by, sources))


if __name__ == "__main__":
    main(sys.argv)

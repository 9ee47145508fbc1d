#!/usr/bin/env python3
"""Fails a hand-off folder whose manifest leaves out an expected file, names no commit or has a line it
cannot read, whose files are missing, empty, unlisted or changed since the manifest was written, or whose
SDC files read a file from outside the folder."""
import argparse
import hashlib
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
COMMIT = re.compile(r"\bcommit [0-9a-f]{40}\b")
TABLE = "Files (SHA-256):"
ENTRY = re.compile(r"^([0-9a-f]{64})  (\S+)$")
READS = re.compile(r"(?:^|[\[;])\s*(source|read_sdc|include)\s+(?:-\S+\s+)*(\S+)")


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names.append(f"{level}.v")
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def outside_reads(folder, name):
    """Each file that an SDC sources or reads and that does not lie in the folder."""
    found = []
    inside = os.path.abspath(folder) + os.sep
    statement, first = "", 0
    for number, line in enumerate(open(os.path.join(folder, name), errors="replace").read().splitlines(), 1):
        if not statement:
            first = number
        if line.endswith("\\"):
            statement += line[:-1] + " "
            continue
        statement, line = "", statement + line
        if line.lstrip().startswith("#"):
            continue
        for command, target in READS.findall(line):
            target = target.strip("{}\"]")
            verb = {"source": "sources", "read_sdc": "reads", "include": "includes"}[command]
            path = os.path.abspath(os.path.join(folder, target))
            if "$" in target or "[" in target:
                found.append(f"{name}:{first}: {verb} a computed path {target}")
            elif not path.startswith(inside):
                found.append(f"{name}:{first}: {verb} {target}, outside the folder")
            elif not os.path.isfile(path):
                found.append(f"{name}:{first}: {verb} {target}, which the folder does not hold")
    return found


def read_manifest(path, problems):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, f"cannot read {path}: {error}"
    if not any(COMMIT.search(line) for line in lines):
        problems.append("the manifest names no commit")
    if TABLE not in lines:
        return None, f"{path} has no line '{TABLE}'"
    listed = {}
    start = lines.index(TABLE) + 1
    for number, line in enumerate(lines[start:], start + 1):
        match = ENTRY.match(line)
        if not match:
            problems.append(f"MANIFEST:{number}: unreadable line: {line!r}")
            continue
        digest, name = match.groups()
        if name in listed:
            problems.append(f"{name}: listed twice")
        listed[name] = digest
    return listed, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder of one level, named after the level")
    parser.add_argument("--level", help="level name, by default the folder's name")
    args = parser.parse_args()
    folder = args.folder.rstrip("/")
    level = args.level or os.path.basename(folder)
    if not os.path.isdir(folder):
        print(f"check_handoff: no folder {folder}")
        return 2

    problems = []
    listed, error = read_manifest(os.path.join(folder, "MANIFEST"), problems)
    if error:
        print(f"check_handoff: {error}")
        return 2

    expected = expected_files(level)
    for name in expected:
        path = os.path.join(folder, name)
        if name not in listed:
            problems.append(f"{name}: not in the manifest")
        if not os.path.isfile(path):
            problems.append(f"{name}: missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{name}: empty")
        elif name.endswith(".sdc"):
            problems += outside_reads(folder, name)

    for name, digest in sorted(listed.items()):
        path = os.path.join(folder, name)
        if name not in expected:
            problems.append(f"{name}: listed but not a hand-off file of {level}")
        if not os.path.isfile(path):
            if name not in expected:
                problems.append(f"{name}: missing")
        elif sha256(path) != digest:
            problems.append(f"{name}: changed since the manifest was written")

    for name in sorted(os.listdir(folder)):
        if name != "MANIFEST" and name not in listed and name not in expected:
            problems.append(f"{name}: in the folder but not in the manifest")

    for problem in problems:
        print(f"check_handoff: {folder}: FAIL {problem}")
    if problems:
        print(f"check_handoff: {folder}: {len(problems)} problems")
        return 1
    print(f"check_handoff: {folder}: PASS, {len(listed)} files listed and matching")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""trg release tags"""

import argparse
import csv
import re
import subprocess
import sys

COLUMNS = ["release", "commit", "flow_library", "flow_commit", "release_run", "verdict", "open"]
FULL_HASH = re.compile(r"^[0-9a-f]{40}$")


def say(text):
    print(f"make_tags: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True)


def read_table(path):
    try:
        with open(path, newline="", encoding="ascii") as handle:
            rows = list(csv.reader(handle))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != COLUMNS:
        fail(f"{path}: the header must be {','.join(COLUMNS)}")
    table = []
    for number, row in enumerate(rows[1:], 2):
        if not any(field.strip() for field in row):
            continue
        if len(row) != len(COLUMNS):
            fail(f"{path}:{number}: {len(row)} fields, {len(COLUMNS)} expected")
        entry = dict(zip(COLUMNS, (field.strip() for field in row)))
        for key in ("release", "flow_library", "release_run", "verdict"):
            if not entry[key]:
                fail(f"{path}:{number}: no {key}")
        for key in ("commit", "flow_commit"):
            if not FULL_HASH.match(entry[key]):
                fail(f"{path}:{number}: {key} {entry[key]!r} is not a full commit hash")
        table.append(entry)
    if not table:
        fail(f"{path}: no release")
    return table


def main():
    parser = argparse.ArgumentParser(description="Create the annotated release and flow library tags of a release table.")
    parser.add_argument("table", nargs="?", default="releases.csv")
    args = parser.parse_args()

    table = read_table(args.table)
    say(f"read {len(table)} releases from {args.table}")

    # list the tags with their commits and messages
    wanted = {}
    for entry in table:
        release_tag = (f"v{entry['release']}", entry["commit"],
                       f"trg {entry['release']}, run {entry['release_run']}: {entry['verdict']}")
        flow_tag = (f"flow-{entry['flow_library']}", entry["flow_commit"],
                    f"trg flow library {entry['flow_library']}, of release {entry['release']}")
        for name, commit, message in (release_tag, flow_tag):
            if name in wanted and wanted[name][0] != commit:
                fail(f"{name} is asked for on {wanted[name][0]} and on {commit}")
            wanted.setdefault(name, (commit, message))

    # check every commit and every existing tag before making any tag
    for name, (commit, _) in wanted.items():
        if git("cat-file", "-e", f"{commit}^{{commit}}").returncode != 0:
            fail(f"commit {commit} of {name} is not in this clone, no tag made")
    create = []
    for name, (commit, message) in wanted.items():
        found = git("rev-parse", "-q", "--verify", f"refs/tags/{name}^{{commit}}")
        if found.returncode != 0:
            create.append((name, commit, message))
        elif found.stdout.strip() == commit:
            say(f"kept {name}, already on {commit[:12]}")
        else:
            fail(f"tag {name} is on {found.stdout.strip()}, not on {commit}, no tag made")

    # create the missing tags
    for name, commit, message in create:
        result = git("tag", "-a", name, "-m", message, commit)
        if result.returncode != 0:
            fail(f"git tag {name}: {result.stderr.strip()}")
        say(f"tagged {name} on {commit[:12]}: {message}")
    say(f"{len(create)} tags created, {len(wanted) - len(create)} kept")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def expected_views(level):
    views = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    views += [f"{level}_{corner}.lib" for corner in ("slow", "typical", "fast")]
    views += [f"{level}_{corner}.spef" for corner in ("SS", "TT", "FF")]
    views += [f"{level}_{mode}.sdc" for mode in ("func", "scan_shift")]
    if level == "ldpc_decoder":
        views.append("ldpc_decoder_common.tcl")
    return views


LEVELS = ("ldpc_engine", "ldpc_decoder")


class Refused(Exception):
    pass


def git(*args):
    result = subprocess.run(["git", "-C", ROOT, *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise Refused(f"git {' '.join(args)}: {result.stderr.strip() or 'failed'}")
    return result.stdout.strip()


def resolve(revision):
    return git("rev-parse", "--verify", "--quiet", f"{revision}^{{commit}}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def parse_level(text):
    fields = text.split(":")
    if len(fields) != 4 or not all(field.strip() for field in fields):
        raise Refused(f"--level '{text}' is not LEVEL:VARIANT:RUN:COMMIT")
    level, variant, run, revision = (field.strip() for field in fields)
    if level not in LEVELS:
        raise Refused(f"--level names {level}, not one of {', '.join(LEVELS)}")
    return level, {"variant": variant, "run": run, "commit": resolve(revision)}


def read_sources(path):
    if not os.path.isfile(path):
        raise Refused(f"no {path}")
    sources = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not all(fields):
                raise Refused(f"{path}:{number}: unread line {line.rstrip()!r}")
            if fields[0] in sources:
                raise Refused(f"{path}:{number}: {fields[0]} listed twice")
            sources[fields[0]] = fields[1]
    return sources


def repository_state(source, head):
    path = os.path.relpath(os.path.join(ROOT, source), ROOT)
    if path.startswith(".."):
        return None
    if path.startswith("build" + os.sep):
        return None
    tracked = subprocess.run(["git", "-C", ROOT, "ls-files", "--error-unmatch", path],
                             capture_output=True).returncode == 0
    if not tracked:
        return f"{head} (untracked)"
    changed = subprocess.run(["git", "-C", ROOT, "diff", "--quiet", "HEAD", "--", path]).returncode != 0
    return f"{head} (modified)" if changed else head


def main():
    parser = argparse.ArgumentParser(description="Writes VIEWS/MANIFEST for the hand-off views.")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--level", action="append", default=[],
                        help="LEVEL:VARIANT:RUN:COMMIT, once for each level")
    parser.add_argument("--output", help="default VIEWS/MANIFEST")
    arguments = parser.parse_args()

    problems = []
    try:
        levels = dict(parse_level(text) for text in arguments.level)
        for level in LEVELS:
            if level not in levels:
                raise Refused(f"no --level for {level}")
        head = resolve("HEAD")
        modified = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
        sources = read_sources(os.path.join(arguments.views, "SOURCES"))
    except Refused as error:
        print(f"views_manifest: {error}")
        print("VIEWS_MANIFEST FAIL")
        return 1

    rows = []
    expected = set()
    for level in LEVELS:
        folder = os.path.join(arguments.views, level)
        for name in expected_views(level):
            view = f"{level}/{name}"
            expected.add(view)
            path = os.path.join(arguments.views, view)
            if not os.path.isfile(path):
                problems.append(f"missing view {view}")
                continue
            size = os.path.getsize(path)
            if size == 0:
                problems.append(f"empty view {view}")
                continue
            if view not in sources:
                problems.append(f"{view} has no source in SOURCES")
                continue
            try:
                commit = repository_state(sources[view], head) or levels[level]["commit"]
            except Refused as error:
                problems.append(str(error))
                continue
            rows.append([level, name, str(size), sha256(path), levels[level]["run"],
                         levels[level]["variant"], commit, sources[view]])
        if os.path.isdir(folder):
            for name in sorted(os.listdir(folder)):
                if f"{level}/{name}" not in expected:
                    problems.append(f"unexpected file {level}/{name}")
    for view in sorted(set(sources) - expected):
        problems.append(f"SOURCES lists {view}, which is no view")

    if problems:
        for problem in problems:
            print(f"views_manifest: {problem}")
        print("VIEWS_MANIFEST FAIL")
        return 1

    output = arguments.output or os.path.join(arguments.views, "MANIFEST")
    state = "clean" if not modified else f"{len(modified)} tracked files modified"
    with open(output, "w") as handle:
        handle.write("# generated by scripts/views_manifest.py (make views); do not edit\n")
        handle.write(f"# written at {head}, working tree {state}\n")
        handle.write("# commit: the flow that built the view, or for a file of the repository the\n")
        handle.write("# commit it was copied at, marked (modified) when it differs from that commit\n")
        handle.write("\t".join(["level", "view", "bytes", "sha256", "run", "variant", "commit", "source"]) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"views_manifest: {len(rows)} views in {output}")
    print("VIEWS_MANIFEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

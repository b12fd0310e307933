#!/usr/bin/env python3
"""A release's bench against the one built from the locked files, and its bench settings against 2.1's."""
import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

LOCKED_PATCHES = ["eco/tests.patch", "eco/release_2_1_bench.patch"]
BENCH_FOLDER = "tb/"


def patch_sections(path):
    """File sections of a unified diff, each as (target path with its first folder dropped, lines)."""
    with open(path) as handle:
        lines = handle.readlines()
    starts = [index for index in range(len(lines) - 1)
              if lines[index].startswith("--- ") and lines[index + 1].startswith("+++ ")]
    if not starts:
        raise ValueError(f"{path} holds no file section")
    sections = []
    for number, start in enumerate(starts):
        begin = start - 1 if start > 0 and lines[start - 1].startswith("diff ") else start
        end = starts[number + 1] if number + 1 < len(starts) else len(lines)
        if end < len(lines) and lines[end - 1].startswith("diff "):
            end -= 1
        old = lines[start][4:].split("\t")[0].strip()
        new = lines[start + 1][4:].split("\t")[0].strip()
        target = old if new == "/dev/null" else new
        sections.append((target.split("/", 1)[1] if "/" in target else target, lines[begin:end]))
    return sections


def relative(path, folder, problems, what):
    prefix = folder.rstrip("/") + "/"
    if not path.startswith(prefix):
        problems.append(f"{what} {path} is not in {prefix}")
        return None
    return path[len(prefix):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description of the release under test")
    parser.add_argument("sources", help="folder of that release's patched copy")
    parser.add_argument("base_design", help="design description of release 2.1")
    parser.add_argument("base_sources", help="folder of release 2.1's patched copy")
    parser.add_argument("work", help="scratch folder for the locked bench")
    args = parser.parse_args()
    problems = []

    # Design descriptions
    designs = []
    for path in (args.design, args.base_design):
        try:
            with open(path) as handle:
                design = json.load(handle)
            bench = design["bench"]
            designs.append((design, bench, bench["files"], bench.get("inc", []), design["model"]))
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"bench_locked: FAIL, {path} is missing or unreadable ({type(error).__name__}: {error})")
            return 1
    (design, bench, files, includes, model), (_, base_bench, base_files, base_includes, base_model) = designs

    # Other patches must leave the bench alone, as the locked list names only these two
    for path in sorted(glob.glob("eco/*.patch")):
        if path in LOCKED_PATCHES:
            continue
        try:
            touched = [target for target, _ in patch_sections(path) if target.startswith(BENCH_FOLDER)]
        except (OSError, ValueError) as error:
            problems.append(f"{path} could not be read ({error})")
            continue
        for target in touched:
            problems.append(f"{path} touches {target}, which is not in the locked list")

    # Locked bench: tb/*.sv of the checkout, then the tb/ sections of the locked patches in order
    locked = os.path.join(args.work, "locked")
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(os.path.join(locked, BENCH_FOLDER))
    sources = sorted(glob.glob(BENCH_FOLDER + "*.sv"))
    if not sources:
        print(f"bench_locked: FAIL, no {BENCH_FOLDER}*.sv in the checkout")
        return 1
    for path in sources:
        shutil.copy(path, os.path.join(locked, path))
    for path in LOCKED_PATCHES:
        try:
            kept = [lines for target, lines in patch_sections(path) if target.startswith(BENCH_FOLDER)]
        except (OSError, ValueError) as error:
            print(f"bench_locked: FAIL, locked patch {path} could not be read ({error})")
            return 1
        if not kept:
            print(f"bench_locked: FAIL, locked patch {path} has no section in {BENCH_FOLDER}")
            return 1
        part = os.path.join(args.work, os.path.basename(path))
        with open(part, "w") as handle:
            handle.writelines(line for lines in kept for line in lines)
        with open(part) as handle:
            result = subprocess.run(["patch", "-p1", "--quiet", "--no-backup-if-mismatch", "--batch", "-d", locked],
                                    stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr, end="")
            print(f"bench_locked: FAIL, the {BENCH_FOLDER} part of {path} does not apply to {BENCH_FOLDER}*.sv")
            return 1

    # Every bench file that the description names, byte for byte
    named = [("bench file", path) for path in files] + [("bench include", path) for path in includes] + \
        [("model", model)]
    compared = set()
    differing = set()
    for what, path in named:
        name = relative(path, args.sources, problems, what)
        if name is None:
            continue
        reference = os.path.join(locked, name)
        if not os.path.isfile(reference):
            problems.append(f"{what} {name} is not a file of the locked bench")
        elif not os.path.isfile(path):
            problems.append(f"{what} {path} is missing")
        else:
            with open(path, "rb") as built, open(reference, "rb") as wanted:
                if built.read() != wanted.read():
                    problems.append(f"{what} {name} differs from the locked bench ({path})")
                    differing.add(name)
            compared.add(name)

    # The copy's bench folder holds the locked files and no other
    built_folder = os.path.join(args.sources, BENCH_FOLDER)
    built_names = set(os.listdir(built_folder)) if os.path.isdir(built_folder) else set()
    locked_names = set(os.listdir(os.path.join(locked, BENCH_FOLDER)))
    for name in sorted(built_names - locked_names):
        problems.append(f"{BENCH_FOLDER}{name} of {args.sources} is not in the locked bench")
    for name in sorted(locked_names - built_names):
        problems.append(f"{BENCH_FOLDER}{name} of the locked bench is missing from {args.sources}")
    for name in sorted(built_names & locked_names):
        with open(os.path.join(built_folder, name), "rb") as built, \
                open(os.path.join(locked, BENCH_FOLDER, name), "rb") as wanted:
            if built.read() != wanted.read() and BENCH_FOLDER + name not in differing:
                problems.append(f"{BENCH_FOLDER}{name} of {args.sources} differs from the locked bench")

    # Run list and settings against 2.1's: the same file list in the same order, every other key equal
    for key, ours, theirs in (("bench.files", files, base_files), ("bench.inc", includes, base_includes),
                              ("model", [model], [base_model])):
        ours = [relative(path, args.sources, [], key) or path for path in ours]
        theirs = [relative(path, args.base_sources, [], key) or path for path in theirs]
        if ours != theirs:
            problems.append(f"{key} is {ours}, 2.1's is {theirs}")
    for key in sorted(set(bench) | set(base_bench)):
        if key in ("files", "inc"):
            continue
        if key not in bench or key not in base_bench:
            problems.append(f"bench.{key} is in only one of {args.design} and {args.base_design}")
        elif bench[key] != base_bench[key]:
            problems.append(f"bench.{key} is {json.dumps(bench[key])}, 2.1's is {json.dumps(base_bench[key])}")

    if problems:
        for problem in problems:
            print(f"bench_locked: {problem}")
        print(f"bench_locked: FAIL, {len(problems)} difference{'s' if len(problems) > 1 else ''} between the bench of "
              f"{args.design} and the locked one")
        return 1
    settings = ", ".join(key for key in sorted(bench) if key not in ("files", "inc"))
    print(f"bench_locked: PASS, {len(compared)} bench files of {args.design} byte for byte those built from "
          f"{BENCH_FOLDER}*.sv, {' and '.join(LOCKED_PATCHES)}, and its {len(bench.get('plusargs', []))} runs and "
          f"bench settings ({settings}) those of {args.base_design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

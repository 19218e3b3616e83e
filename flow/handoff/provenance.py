import argparse
import datetime
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def stamp_time(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime).strftime("%Y-%m-%d %H:%M:%S")


def relative(path):
    path = Path(path)
    return str(path.relative_to(Path.cwd())) if path.is_absolute() and path.is_relative_to(Path.cwd()) else str(path)


def check(args):
    failures = []
    record = []
    commit = git("rev-parse", "HEAD")
    record.append(f"commit {commit}")
    if git("status", "--porcelain", "--untracked-files=no"):
        failures.append("tracked files differ from the commit: commit or restore them first")

    # BUILD COMMIT
    # The databases may come from an earlier commit when every file changed since then lies
    # where no stage and no sign-off run reads, such as the documents or the handoff itself.
    built_at = commit
    if args.build_commit:
        built_at = git("rev-parse", f"{args.build_commit}^{{commit}}")
    if built_at != commit:
        ancestor = subprocess.run(["git", "merge-base", "--is-ancestor", built_at, commit])
        changed = git("diff", "--name-only", built_at, commit).splitlines()
        unbuilt = args.unbuilt.split()
        if ancestor.returncode:
            failures.append(f"build commit {built_at} is not an ancestor of {commit}")
        for path in changed:
            if not any(path == place or path.startswith(place.rstrip("/") + "/") for place in unbuilt):
                failures.append(f"{path} changed since build commit {built_at}, and the build may read it")
        record.append(f"built {built_at} {len(changed)} files changed since, all in {' '.join(unbuilt)}")

    # STAGE STAMPS
    # Each database must be the one that its stage wrote at this commit, from a clean tree,
    # and no file of it may be newer than the stamp.
    stamped = {}
    for entry in args.stamp:
        name, rest = entry.split("=", 1)
        stamp, files = rest.split(":", 1)
        stamp = Path(stamp)
        commit_file = Path(f"{stamp}.commit")
        if not stamp.is_file():
            failures.append(f"{name}: no stamp {relative(stamp)}, the stage has not run")
            continue
        if not commit_file.is_file():
            failures.append(f"{name}: {relative(commit_file)} is missing, so the stage's commit is unknown")
            continue
        # The commit file names the commit that built the stage; the file .current beside
        # it, each later commit at which the stage found the same inputs and did not run.
        built = commit_file.read_text().split()
        current_file = Path(f"{stamp}.current")
        current = [line.split() for line in current_file.read_text().splitlines()] \
            if current_file.is_file() else []
        if built != [built_at, "clean"] and [built_at, "clean"] not in current:
            failures.append(f"{name}: built at {' '.join(built) or 'nothing'}, not at {built_at} clean, "
                            f"and not found current at {built_at} either")
        confirmed = f" current at {built_at}" if built != [built_at, "clean"] else ""
        record.append(f"stamp {name} {relative(stamp)} {' '.join(built)}{confirmed} {stamp_time(commit_file)}")
        for file in files.split(","):
            path = Path(file)
            if not path.is_file():
                failures.append(f"{name}: {relative(path)} is missing")
            elif path.stat().st_mtime > commit_file.stat().st_mtime + 1:
                failures.append(f"{name}: {relative(path)} is newer than its stamp")
            else:
                stamped[relative(path)] = commit_file

    # SIGN-OFF RUNS
    # The command writes no commit. Its report.json holds a hash of each input that it read
    # inside the project: the databases must be the stamped ones, read after their stage
    # ended, and every other input must be unchanged since, a committed file or a build file.
    allowed = args.verdicts.split()
    tracked = set(git("ls-files").splitlines())
    for entry in args.signoff:
        name, rest = entry.split("=", 1)
        folder, databases = rest.split(":", 1)
        report_path = Path(folder) / "report.json"
        if not report_path.is_file():
            failures.append(f"signoff {name}: {relative(report_path)} is missing, the run has not ended")
            continue
        report = json.loads(report_path.read_text())
        ended = report_path.stat().st_mtime
        if report.get("verdict") not in allowed:
            failures.append(f"signoff {name}: verdict {report.get('verdict')}, the handoff takes {' '.join(allowed)}")
        if report.get("not_run") and "PARTIAL" not in allowed:
            failures.append(f"signoff {name}: checks not run: {', '.join(report['not_run'])}")
        inputs = report.get("inputs", {})
        for database in databases.split(","):
            # A partial run, taken only where PARTIAL is allowed, may leave the layout unread.
            if database.endswith(".gds") and report.get("not_run"):
                continue
            if relative(database) not in inputs:
                failures.append(f"signoff {name}: the run did not read {relative(database)}")
        for path, sha in sorted(inputs.items()):
            if not Path(path).is_file():
                failures.append(f"signoff {name}: input {path} is gone")
            elif digest(path) != sha:
                failures.append(f"signoff {name}: input {path} changed since the run")
            elif path in stamped and ended < stamped[path].stat().st_mtime:
                failures.append(f"signoff {name}: the run ended before {relative(stamped[path])} was written")
            elif path not in stamped and path not in tracked and not path.startswith("build/"):
                failures.append(f"signoff {name}: input {path} is not committed")
        for path in Path(folder).glob("*/*"):
            if path.is_file() and path.suffix in (".spef", ".v") and path.stat().st_mtime > ended + 1:
                failures.append(f"signoff {name}: {relative(path)} is newer than the run's report")
        record.append(f"signoff {name} {relative(folder)} {report.get('verdict')} {stamp_time(report_path)} "
                      f"{len(inputs)} inputs")

    for failure in failures:
        print(f"HANDOFF FAIL: {failure}")
    if failures:
        return 1
    Path(args.record).write_text("\n".join(record) + "\n")
    print("\n".join(record))
    print(f"HANDOFF PROVENANCE PASS: commit {commit}")
    return 0


def manifest(args):
    record = Path(args.record).read_text().splitlines()
    commit = record[0].split()[1]
    folder = Path(args.folder)
    rows = [line.split("\t") for line in Path(args.sources).read_text().splitlines() if line]
    listed = {row[0] for row in rows}
    present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()}
    failures = [f"{name} is listed but missing or empty" for name in sorted(listed)
                if not (folder / name).is_file() or not (folder / name).stat().st_size]
    failures += [f"{name} is in the handoff but not listed" for name in sorted(present - listed - {"MANIFEST"})]
    for failure in failures:
        print(f"HANDOFF FAIL: {failure}")
    if failures:
        return 1

    built = [line.split()[1] for line in record if line.startswith("built ")]
    databases = f", databases of commit {built[0]}" if built else ""
    runs = {"head": args.head_run, "top": args.top_run}
    lines = [f"Medick-HSB handoff, commit {commit} (clean){databases}, written {datetime.datetime.now():%Y-%m-%d %H:%M}", ""]
    lines.append("PROVENANCE")
    for line in record[1:]:
        words = line.split()
        label = runs.get(words[1].split(":")[0]) if words[0] in ("stamp", "signoff") else ""
        lines.append("  " + line + (f" (run {label})" if label else ""))
    lines += ["", "FILES (tab-separated)", "file\tbytes\tsha256\tfrom\trun\tcommit"]
    for name, source, run in sorted(rows):
        path = folder / name
        origin = source if source != "-" else "made here"
        lines.append(f"{name}\t{path.stat().st_size}\t{digest(path)}\t{origin}\t{run}\t{commit}")
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"MANIFEST: {len(rows)} files")
    return 0


# PARTS LEFT OUT OF THE COMPARISON
# Each entry is a file pattern, a pattern of what may change between two runs on one build,
# and what that is. The pattern is removed from every line of both files before they are
# compared, and any other difference fails the comparison. No made file holds a date or a
# path outside the checkout, so only the manifest's own time is left out.
VOLATILE = [
    ("MANIFEST", r", written \d{4}-\d\d-\d\d \d\d:\d\d$", "the time the manifest was written"),
]
MANIFEST_COLUMNS = "file\tbytes\tsha256\tfrom\trun\tcommit"


def read_manifest(folder):
    path = Path(folder) / "MANIFEST"
    if not path.is_file():
        return None, None
    lines = path.read_text().splitlines()
    if MANIFEST_COLUMNS not in lines:
        return lines, None
    start = lines.index(MANIFEST_COLUMNS)
    rows = {}
    for line in lines[start + 1:]:
        if line:
            fields = line.split("\t")
            rows[fields[0]] = fields
    return lines[:start], rows


def volatile(name):
    return [(re.compile(pattern), label) for glob, pattern, label in VOLATILE if fnmatch.fnmatch(name, glob)]


def steady(line, rules):
    for pattern, label in rules:
        line = pattern.sub("", line)
    return line


# Lines are read as Latin-1, which maps every byte to one character and back.
def steady_digest(path, rules):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for line in file:
            sha.update(steady(line.decode("latin-1"), rules).encode("latin-1"))
    return sha.hexdigest()


def labels(rules):
    return ", ".join(label for pattern, label in rules)


def compare(args):
    failures = []
    notes = []
    first, second = Path(args.first), Path(args.second)
    first_head, first_rows = read_manifest(first)
    second_head, second_rows = read_manifest(second)
    for folder, rows in ((first, first_rows), (second, second_rows)):
        if rows is None:
            failures.append(f"{folder}/MANIFEST is missing or has no file table")
    if failures:
        for failure in failures:
            print(f"HANDOFF REPEAT FAIL: {failure}")
        return 1

    # MANIFEST HEADER AND PROVENANCE
    rules = volatile("MANIFEST")
    first_lines = [steady(line, rules) for line in first_head]
    second_lines = [steady(line, rules) for line in second_head]
    if first_lines != second_lines:
        differing = [f"first run: {line.strip()}" for line in first_lines if line not in second_lines]
        differing += [f"second run: {line.strip()}" for line in second_lines if line not in first_lines]
        failures += [f"MANIFEST header differs, {line}" for line in differing] or ["MANIFEST header lines differ in order"]
    elif first_head != second_head:
        notes.append(f"MANIFEST header equal apart from {labels(rules)}")

    # FILES
    for name in sorted(set(first_rows) - set(second_rows)):
        failures.append(f"{name} is only in the first run")
    for name in sorted(set(second_rows) - set(first_rows)):
        failures.append(f"{name} is only in the second run")
    counts = {"made": [0, 0], "copied": [0, 0]}
    for name in sorted(set(first_rows) & set(second_rows)):
        one, two = first_rows[name], second_rows[name]
        made = one[3] == "made here" or args.work and one[3].startswith(args.work.rstrip("/") + "/")
        kind = "made" if made else "copied"
        if one[3:] != two[3:]:
            failures.append(f"{name} differs in origin: {' / '.join(one[3:])} against {' / '.join(two[3:])}")
            continue
        if one[1:3] == two[1:3]:
            counts[kind][0] += 1
            continue
        rules = volatile(name)
        if not rules:
            failures.append(f"{name} differs: {one[1]} bytes sha256 {one[2][:16]} against {two[1]} bytes {two[2][:16]}")
            continue
        paths = [first / name, second / name]
        stale = [str(path) for path, row in zip(paths, (one, two)) if not path.is_file() or digest(path) != row[2]]
        if stale:
            failures.append(f"{name} differs, and {' and '.join(stale)} no longer match their manifest")
        elif steady_digest(paths[0], rules) != steady_digest(paths[1], rules):
            failures.append(f"{name} differs outside {labels(rules)}")
        else:
            counts[kind][1] += 1
            notes.append(f"{name} equal apart from {labels(rules)}")

    for note in notes:
        print(f"HANDOFF REPEAT: {note}")
    for failure in failures:
        print(f"HANDOFF REPEAT FAIL: {failure}")
    summary = ", ".join(f"{sum(counts[kind])} {kind} files equal ({counts[kind][1]} apart from volatile lines)"
                        for kind in ("made", "copied"))
    if failures:
        print(f"HANDOFF REPEAT FAIL: {len(failures)} difference{'' if len(failures) == 1 else 's'}; {summary}")
        return 1
    print(f"HANDOFF REPEAT PASS: {summary}")
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
checking = commands.add_parser("check")
checking.add_argument("--record", required=True)
checking.add_argument("--verdicts", default="PASS OPEN")
checking.add_argument("--stamp", action="append", default=[], help="NAME=STAMP:FILE,FILE")
checking.add_argument("--signoff", action="append", default=[], help="NAME=FOLDER:DATABASE,DATABASE")
checking.add_argument("--build-commit", default="")
checking.add_argument("--unbuilt", default="")
listing = commands.add_parser("manifest")
listing.add_argument("--record", required=True)
listing.add_argument("--sources", required=True)
listing.add_argument("--folder", required=True)
listing.add_argument("--head-run", default="")
listing.add_argument("--top-run", default="")
comparing = commands.add_parser("compare")
comparing.add_argument("first")
comparing.add_argument("second")
comparing.add_argument("--work", default="", help="folder in which the handoff runs its own checks")
arguments = parser.parse_args()
sys.exit({"check": check, "manifest": manifest, "compare": compare}[arguments.command](arguments))

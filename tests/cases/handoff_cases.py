import argparse
import datetime
import hashlib
import re
import sys
from pathlib import Path


def digest(data):
    return hashlib.sha256(data).hexdigest()


# Every file but the manifest and the altered one is a link into the first run.
def mirror(first, out, keep):
    for path in sorted(first.rglob("*")):
        name = str(path.relative_to(first))
        if path.is_file() and name != "MANIFEST" and name != keep:
            target = out / name
            target.parent.mkdir(parents=True, exist_ok=True)
            target.symlink_to(path.resolve())


def alter(first, out, name):
    data = (first / name).read_bytes()
    lines = data.split(b"\n")
    numbered = [index for index, line in enumerate(lines) if re.search(rb"\d", line)]
    if not numbered:
        sys.exit(f"{name} holds no digit to change")
    index = numbered[len(numbered) // 2]
    line = lines[index]
    place = max(match.start() for match in re.finditer(rb"\d", line))
    lines[index] = line[:place] + str((int(line[place:place + 1]) + 1) % 10).encode() + line[place + 1:]
    altered = b"\n".join(lines)
    (out / name).parent.mkdir(parents=True, exist_ok=True)
    (out / name).write_bytes(altered)
    print(f"{name}: line {index + 1} now reads {lines[index].decode(errors='replace').strip()[:100]}")

    # The manifest row takes the altered size and checksum, as a second handoff would write it.
    manifest = []
    for row in (first / "MANIFEST").read_text().splitlines():
        fields = row.split("\t")
        if fields[0] == name and len(fields) == 6:
            fields[1:3] = [str(len(altered)), digest(altered)]
        manifest.append("\t".join(fields))
    (out / "MANIFEST").write_text("\n".join(manifest) + "\n")


# Only the manifest's time changes, by a minute, as in a second run on the same build.
def later(first, out):
    text = (first / "MANIFEST").read_text()
    found = re.search(r", written (\d{4}-\d\d-\d\d \d\d:\d\d)$", text, flags=re.MULTILINE)
    if not found:
        sys.exit("the manifest has no time to change")
    written = datetime.datetime.strptime(found.group(1), "%Y-%m-%d %H:%M") + datetime.timedelta(minutes=1)
    (out / "MANIFEST").write_text(text[:found.start(1)] + f"{written:%Y-%m-%d %H:%M}" + text[found.end(1):])


parser = argparse.ArgumentParser()
parser.add_argument("case", choices=["alter", "later"])
parser.add_argument("first", type=Path)
parser.add_argument("out", type=Path)
parser.add_argument("file", nargs="?", default="")
arguments = parser.parse_args()
if not (arguments.first / "MANIFEST").is_file():
    sys.exit(f"{arguments.first}/MANIFEST is missing")
if arguments.case == "alter" and not (arguments.first / arguments.file).is_file():
    sys.exit(f"{arguments.first}/{arguments.file} is missing")
arguments.out.mkdir(parents=True)
mirror(arguments.first, arguments.out, arguments.file)
if arguments.case == "alter":
    alter(arguments.first, arguments.out, arguments.file)
else:
    later(arguments.first, arguments.out)

#!/usr/bin/env python3
# Hand-off manifest and its table in the hand-off document
import argparse
import hashlib
import os
import sys

BEGIN = ".. handoff manifest begin"
END = ".. handoff manifest end"


def fail(message):
    print(f"handoff manifest: FAIL {message}")
    sys.exit(1)


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--sources", required=True)
parser.add_argument("--root", required=True)
parser.add_argument("--manifest", required=True)
parser.add_argument("--doc", required=True)
arguments = parser.parse_args()

# Read each file's source
sources = {}
with open(arguments.sources) as stream:
    for number, line in enumerate(stream, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2 or not fields[0] or not fields[1]:
            fail(f"{arguments.sources} line {number} is not a file and its source")
        sources[fields[0]] = fields[1]
if not sources:
    fail(f"{arguments.sources} lists no file")

# Match the listed files with those present
present = set()
for level in sorted({name.split("/")[0] for name in sources}):
    for name in os.listdir(os.path.join(arguments.root, level)):
        present.add(f"{level}/{name}")
for name in sorted(present - set(sources)):
    fail(f"{name} is in the hand-off but has no source")
for name in sorted(set(sources) - present):
    fail(f"{name} is listed but missing")

# Write the manifest
records = []
for name in sorted(sources):
    path = os.path.join(arguments.root, name)
    records.append((name, os.path.getsize(path), md5(path), sources[name]))
    print(f"handoff manifest: {name} {records[-1][1]} bytes")
with open(arguments.manifest, "w") as stream:
    stream.write("file\tbytes\tmd5\trun\tcommit\tsource\n")
    for name, size, digest, source in records:
        stream.write(f"{name}\t{size}\t{digest}\t{arguments.run}\t{arguments.commit}\t{source}\n")
print(f"handoff manifest: {len(records)} files in {arguments.manifest}")

# Replace the document's table
with open(arguments.doc) as stream:
    text = stream.read().split("\n")
if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
    fail(f"{arguments.doc} needs one '{BEGIN}' line and one '{END}' line after it")
rows = [("File", "Bytes", "MD5", "Source")]
rows += [
    (f"``{name}``", f"{size:,}", digest, " ".join(f"``{word}``" if "/" in word else word for word in source.split()))
    for name, size, digest, source in records
]
generated = [
    BEGIN,
    "",
    f"The files of {arguments.run}, made by the flow at commit ``{arguments.commit}``:",
    "",
    *table(rows),
    "",
    END,
]
text = text[: text.index(BEGIN)] + generated + text[text.index(END) + 1 :]
with open(arguments.doc, "w") as stream:
    stream.write("\n".join(text))
print(f"handoff manifest: table of {len(records)} files in {arguments.doc}")

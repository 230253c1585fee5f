#!/usr/bin/env python3
# ============================================================================
# handoff_list.py : contents list of the hand-off package
# ============================================================================
#   handoff_list.py DIR --origin 'PATTERN=TEXT' ... [--source COMMIT] [--skip NAME]
#
# Each file under DIR is matched, by its path inside DIR, against the
# patterns in the order given, and the first match names the stage and run
# that made it. Exit 0 when the list is written, 1 when a file matches no
# pattern or a pattern matches no file, and 2 when DIR can't be read.

import argparse
import fnmatch
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dir")
    parser.add_argument("--origin", action="append", default=[], required=True)
    parser.add_argument("--source", default="")
    parser.add_argument("--skip", action="append", default=[])
    arguments = parser.parse_args()

    origins = []
    for entry in arguments.origin:
        pattern, separator, text = entry.partition("=")
        if not separator or not text:
            print(f"HANDOFF LIST ERROR: '{entry}' is not PATTERN=TEXT", file=sys.stderr)
            return 2
        origins.append((pattern, text))

    if not os.path.isdir(arguments.dir):
        print(f"HANDOFF LIST ERROR: no folder {arguments.dir}", file=sys.stderr)
        return 2
    files = sorted(os.path.relpath(os.path.join(root, name), arguments.dir)
                   for root, _, names in os.walk(arguments.dir) for name in names)
    files = [name for name in files if name not in arguments.skip]
    if not files:
        print(f"HANDOFF LIST ERROR: {arguments.dir} is empty", file=sys.stderr)
        return 2

    rows = []
    unmatched = []
    used = set()
    for name in files:
        origin = next((text for pattern, text in origins if fnmatch.fnmatch(name, pattern)), None)
        if origin is None:
            unmatched.append(name)
            continue
        used.update(pattern for pattern, _ in origins if fnmatch.fnmatch(name, pattern))
        path = os.path.join(arguments.dir, name)
        rows.append((name, os.path.getsize(path), origin, sha256(path)))
    unused = [pattern for pattern, _ in origins if pattern not in used]
    if unmatched or unused:
        for name in unmatched:
            print(f"HANDOFF LIST FAIL: no stage or run is given for {name}", file=sys.stderr)
        for pattern in unused:
            print(f"HANDOFF LIST FAIL: nothing in the package matches {pattern}", file=sys.stderr)
        return 1

    widths = [max(len(header), *(len(str(row[column])) for row in rows))
              for column, header in enumerate(("File", "Bytes", "Made by", "SHA-256"))]
    rule = "  ".join("=" * width for width in widths)
    print("Morpeth-HRS hand-off package")
    if arguments.source:
        print(f"Built from commit {arguments.source}")
    print()
    print(rule)
    print("  ".join(header.ljust(width) for header, width in zip(("File", "Bytes", "Made by", "SHA-256"), widths)).rstrip())
    print(rule)
    for name, size, origin, digest in rows:
        print(f"{name.ljust(widths[0])}  {str(size).rjust(widths[1])}  {origin.ljust(widths[2])}  {digest}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------
# stamp.py   content hash of a stage's inputs, for make
# ------------------------------------------------------------------
"""Write STAMP with the hash of the files and words given, only when it changes.

make compares the dates of stamps, so a stage reruns when the content
of its inputs changes and not when a file is merely touched.
"""

import hashlib
import pathlib
import sys


def main() -> int:
    if len(sys.argv) < 3:
        print("usage: stamp.py STAMP INPUT...", file=sys.stderr)
        return 2
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        digest.update(name.encode() + b"\0")
        if path.is_file():
            digest.update(path.read_bytes())
        elif not name.startswith("-"):
            print(f"stamp.py: input {name} is missing", file=sys.stderr)
            return 1
    text = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

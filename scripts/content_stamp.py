#!/usr/bin/env python3
# ============================================================================
# content_stamp.py    Rewrite a stamp only when its inputs change
# ============================================================================
"""Usage: content_stamp.py STAMP FILE.. [-- WORD..]

Writes the MD5 of the files' names and contents, and of the words after
'--' (settings such as LANES=4), into STAMP, and leaves STAMP untouched
when the sum is unchanged. A make target that depends on STAMP is then
rebuilt when its inputs change, whatever their dates.

Names under the build folder ($BUILD) are summed as if it were 'build',
so that a copy of a build in another folder keeps its stamps.
"""

import hashlib
import os
import sys
from pathlib import Path


def main(arguments):
    if len(arguments) < 2:
        sys.exit(__doc__)

    stamp = Path(arguments[0])
    rest = arguments[1:]
    if "--" in rest:
        split = rest.index("--")
        files, words = rest[:split], rest[split + 1:]
    else:
        files, words = rest, []
    if not files:
        sys.exit(f"{stamp}: no input files")

    build = os.environ.get("BUILD", "build").rstrip("/")

    digest = hashlib.md5()
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"{stamp}: input {name} is missing")
        key = name
        if build and (name == build or name.startswith(build + "/")):
            key = "build" + name[len(build):]
        digest.update(key.encode() + b"\0")
        digest.update(path.read_bytes())
        digest.update(b"\0")
    for word in words:
        digest.update(b"word\0" + word.encode() + b"\0")
    line = digest.hexdigest() + "\n"

    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main(sys.argv[1:])

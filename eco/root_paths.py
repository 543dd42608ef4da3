#!/usr/bin/env python3
# ============================================================================
# root_paths.py : patched design.json with paths from the project root
# ============================================================================
#
# Usage: root_paths.py COPY OUTPUT

import json
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: root_paths.py COPY OUTPUT")
copy = Path(sys.argv[1])
design = json.loads((copy / "design.json").read_text())


def rooted(path):
    return str(copy / path)


# Sign-off reads every path from the project root, and the bench runs there, so the copy's
# files and the vector folders named on the plusargs are given with the copy's folder in front.
design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design["inc"]]
design["model"] = rooted(design["model"])
design["flow"]["sdc"] = [rooted(path) for path in design["flow"]["sdc"]]

bench = design["bench"]
bench["files"] = [rooted(path) for path in bench["files"]]
bench["inc"] = [rooted(path) for path in bench["inc"]]
bench["data"] = [rooted(path) for path in bench["data"]]


def rooted_plusargs(entry):
    words = []
    for word in entry.split():
        if word.startswith("+vectors="):
            word = "+vectors=" + rooted(word[len("+vectors="):])
        words.append(word)
    return " ".join(words)


bench["plusargs"] = [rooted_plusargs(entry) for entry in bench["plusargs"]]

Path(sys.argv[2]).write_text(json.dumps(design, indent=2) + "\n")

#!/usr/bin/env python3
"""Print the absolute paths of one list in design.json (files or inc); nothing if the file is absent."""
import json
import pathlib
import sys

design = pathlib.Path(sys.argv[1])
if design.exists():
    entries = json.loads(design.read_text()).get(sys.argv[2]) or []
    print(" ".join(str((design.parent / entry).resolve()) for entry in entries))

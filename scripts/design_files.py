#!/usr/bin/env python3
"""Prints file lists and bench runs from design.json for make: rtl, bench, runs."""
import json
import sys

design = json.load(open("design.json"))
words = []
for part in sys.argv[1:]:
    if part == "rtl":
        words += design["files"]
    elif part == "bench":
        words += design["bench"]["files"]
    elif part == "runs":
        words += [" ".join(entry.split()) .replace(" ", ",") for entry in design["bench"]["plusargs"]]
    else:
        sys.exit(f"design_files.py: unknown part {part}")
print(" ".join(words))

#!/usr/bin/env python3
"""Copy of the platform's metal fill rules without TopMetal2, which belongs to the chip."""
import json
import sys

source, target = sys.argv[1:3]
with open(source) as file:
    rules = json.load(file)
rules["layers"].pop("TopMetal2", None)
text = json.dumps(rules, indent=2) + "\n"
try:
    with open(target) as file:
        if file.read() == text:
            sys.exit(0)
except OSError:
    pass
with open(target, "w") as file:
    file.write(text)

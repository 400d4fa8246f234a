#!/usr/bin/env python3
"""Writes a copy of the platform's metal fill rules without the layers named after the output path.

usage: fill_rules.py RULES_JSON OUTPUT_JSON LAYER...
"""
import json
import sys

if len(sys.argv) < 3:
    sys.exit(__doc__)
rules = json.load(open(sys.argv[1]))
for layer in sys.argv[3:]:
    if layer not in rules["layers"]:
        sys.exit(f"fill_rules.py: no layer {layer} in {sys.argv[1]}")
    del rules["layers"][layer]
json.dump(rules, open(sys.argv[2], "w"), indent=2)

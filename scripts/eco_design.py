#!/usr/bin/env python3
"""Design description of the patched sources: the patched design.json with each RTL, bench and model path
moved into the folder that holds the patched copy, since sign-off reads every path from the project's root."""
import json
import sys

source, folder = sys.argv[1], sys.argv[2].rstrip('/')
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    return f'{folder}/{path}'


design['files'] = [moved(path) for path in design['files']]
design['inc'] = [moved(path) for path in design['inc']]
design['bench']['files'] = [moved(path) for path in design['bench']['files']]
design['bench']['inc'] = [moved(path) for path in design['bench']['inc']]
design['model'] = moved(design['model'])
json.dump(design, sys.stdout, indent=2)
print()

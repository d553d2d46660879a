# Design description of the patched copy

import json
import sys

# Point every file of the copy's design description into the copy
source, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))
copied = ("rtl/", "tb/", "model/")


def moved(value):
    if isinstance(value, str) and value.startswith(copied):
        return f"{folder}/{value}"
    if isinstance(value, str) and value in ("tb", "rtl", "model"):
        return f"{folder}/{value}"
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    return value


json.dump(moved(design), sys.stdout, indent=2)
print()

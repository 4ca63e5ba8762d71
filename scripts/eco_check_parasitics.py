#!/usr/bin/env python3
"""Check that a sign-off run's parasitics were extracted from a given DEF."""

import hashlib
import json
import sys
from pathlib import Path


def main():
    report_file, def_key, def_file = sys.argv[1:4]
    inputs = json.loads(Path(report_file).read_text()).get("inputs", {})
    recorded = inputs.get(def_key)
    actual = hashlib.sha256(Path(def_file).read_bytes()).hexdigest()
    print(f"eco parasitics: {report_file} read {def_key} as {recorded}")
    print(f"eco parasitics: {def_file} is {actual}")
    if recorded != actual:
        print("eco parasitics: FAIL, the sign-off run's parasitics belong to another layout")
        sys.exit(1)
    print("eco parasitics: the sign-off run's parasitics belong to this layout")


if __name__ == "__main__":
    main()

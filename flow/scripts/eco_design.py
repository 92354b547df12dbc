#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Point the sources, bench, specification and model at the copy
    # Test data and the flow's settings stay those of the project.
    source = Path(args.copy) / "design.json"
    if not source.is_file():
        print(f"eco design: error: {source} not found", file=sys.stderr)
        sys.exit(1)
    design = json.loads(source.read_text())
    copy = args.copy.rstrip("/")
    design["files"] = [f"{copy}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
    for key in ("spec", "model"):
        design[key] = f"{copy}/{design[key]}"
    for name in design["files"] + design["bench"]["files"] + [design["spec"], design["model"]]:
        if not Path(name).is_file():
            print(f"eco design: error: {name} not found", file=sys.stderr)
            sys.exit(1)
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco design: wrote {args.out} for {copy}")


if __name__ == "__main__":
    main()

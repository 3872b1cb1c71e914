#!/usr/bin/env python3
"""Writes the patched copy of release 1.0's sources for the release 1.1 ECO.

Copies rtl/, tb/ and the design description into --out, applies each patch
with `patch -p1` in the order given, and rewrites the description's source
and bench paths so that they name the copy. Fails on any patch that does not
apply cleanly (no fuzz, no offset beyond what patch reports as an error).
"""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, out / folder)
    shutil.copy(args.design, out / "design.json")

    for patch in args.patches:
        text = Path(patch).read_text()
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out)],
                                input=text, text=True, capture_output=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            sys.exit(f"{patch} does not apply")

    # paths of the copy, from the project's root
    design = json.loads((out / "design.json").read_text())
    prefix = out.as_posix().rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write the LVT and SLVT cell models as copies of the platform's RVT models."""

import argparse
import re
import sys
from pathlib import Path

# The platform models only the RVT cells. The other threshold flavours have
# the same function, so their modules are the RVT text under the other name.
# The shared primitives are guarded, so each is defined once.
MODULE = re.compile(r"^(module\s+\w+_ASAP7_75t_)R\b", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="RVT model files")
    parser.add_argument("--out", required=True, help="folder for the copies")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for source in map(Path, arguments.models):
        text = source.read_text()
        if not MODULE.search(text):
            sys.exit(f"{source}: no RVT cell modules")
        for flavour in ("L", "SL"):
            target = out / source.name.replace("_RVT_", f"_{flavour}VT_")
            if target.name == source.name:
                target = out / f"{source.stem}_{flavour}{source.suffix}"
            target.write_text(MODULE.sub(lambda match: match.group(1) + flavour, text))
            written.append(target)
    for path in written:
        print(path)


if __name__ == "__main__":
    main()

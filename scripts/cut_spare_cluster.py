#!/usr/bin/env python3
"""Copy a DEF without one spare cluster, for the floorplan check to fail on."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cluster", type=int, default=0)
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    prefix = f"spare_{arguments.cluster}_"
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    entries = re.findall(r"^ *- .*?;\n", section[2], re.M | re.S)
    kept = [entry for entry in entries if not entry.split()[1].startswith(prefix)]
    removed = len(entries) - len(kept)
    if removed == 0:
        sys.exit(f"no cell of cluster {arguments.cluster} in {arguments.source}")
    text = text[:section.start()] + f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + text[section.end(2):]

    # the removed cells' pins leave their nets
    text = re.sub(r"\( " + re.escape(prefix) + r"\S+ \S+ \) ?", "", text)
    open(arguments.target, "w").write(text)
    print(f"removed {removed} cells of spare cluster {arguments.cluster}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cell layouts merged in."""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
from def2stream import merge_gds  # noqa: E402
from generate_klayout_tech import generate_klayout_tech  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's .lyt")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# The .lyt names its LEFs relative to the DEF, and a LEF that is not found
# only costs a warning and the vias, so every path is checked here.
for path in args.lef + args.gds + [args.def_file, args.tech]:
    if not os.path.isfile(path):
        sys.exit(f"gds: {path} is missing")
def_dir = os.path.dirname(os.path.abspath(args.def_file))
tech_file = os.path.join(def_dir, os.path.basename(args.output) + ".lyt")
generate_klayout_tech(args.tech, tech_file, args.lef, def_dir, [], True)

errors = merge_gds(db, tech_file, "", args.def_file, args.design, " ".join(args.gds), "", args.output,
                   args.allow_empty)
if errors:
    sys.exit(f"gds: {errors} errors in the merge")

print(f"gds: wrote {args.output}")

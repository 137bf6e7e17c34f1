#!/usr/bin/env python3
# deliberate test bug: the first routed signal wire on M2 is moved onto M8, above the signal layers
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/final.def"
text = open(path).read()
nets = text.index("\nNETS ")
wire = text.find("+ ROUTED M2 ", nets)
if wire < 0:
    sys.exit(f"{path} has no signal wire on M2")
text = text[:wire] + "+ ROUTED M8 " + text[wire + len("+ ROUTED M2 "):]
open(path, "w").write(text)

#!/usr/bin/env python3
# deliberate test bug: one input of a spare island is taken off its tie net and left floating
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/final.def"
text = open(path).read()
nets = text.index("\nNETS ")
match = re.compile(r"- spare_[a-z0-9_]+_low_0 \( \S+ L \) (\( (spare_\S+) (\S+) \) )").search(text, nets)
if not match:
    sys.exit(f"{path} has no tie net of a spare island")
text = text[:match.start(1)] + text[match.end(1):]
open(path, "w").write(text)
print(f"{match.group(2)}/{match.group(3)} left untied")

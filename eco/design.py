#!/usr/bin/env python3
import argparse
import json
import re
import shutil
from pathlib import Path


def read_parameters(path):
    parameters = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            name, value = line.split("=", 1)
            parameters[name.strip()] = value.strip()
    return parameters


def set_defaults(text, top, parameters, source):
    module = re.search(r"\bmodule\s+%s\b.*?\)\s*;" % re.escape(top), text, re.S)
    if not module:
        raise SystemExit(f"{source} holds no header of module {top}")
    header = module.group(0)
    for name, value in parameters.items():
        pattern = re.compile(r"(\bparameter\b[^=,;]*?\b%s\s*=\s*)([^,)\n]+?)(\s*[,)\n])" % re.escape(name))
        header, count = pattern.subn(lambda match: match.group(1) + value + match.group(3), header)
        if count != 1:
            raise SystemExit(f"{source}: module {top} declares parameter {name} {count} times, not once")
    return text[:module.start()] + header + text[module.end():]


parser = argparse.ArgumentParser()
parser.add_argument("design", help="the design file of the release")
parser.add_argument("--parameters", required=True, help="NAME=VALUE lines for the top module")
parser.add_argument("--output", required=True, help="folder for the RTL copy and its design file")
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
parameters = read_parameters(args.parameters)
output = Path(args.output)
rtl = output / "rtl"
if rtl.exists():
    shutil.rmtree(rtl)
rtl.mkdir(parents=True)

top = design["top"]
files = []
found_top = False
for name in design["files"]:
    text = Path(name).read_text()
    if re.search(r"\bmodule\s+%s\b" % re.escape(top), text):
        text = set_defaults(text, top, parameters, name)
        found_top = True
    copy = rtl / Path(name).name
    copy.write_text(text)
    files.append(str(copy))
if not found_top:
    raise SystemExit(f"no file of {args.design} declares module {top}")

design["files"] = files
(output / "design.json").write_text(json.dumps(design, indent=2) + "\n")
for name, value in parameters.items():
    print(f"{top}.{name} = {value}")

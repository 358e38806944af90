"""Copy of a revision T netlist without the self-test ports: mbist_start tied low, mbist_done
and mbist_fail left as internal nets, so that it can be compared with bnr_lp's RTL."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r"module bnr\((.*?)\);", text, re.S)
if header is None:
    sys.exit("tie_test_ports: no module bnr header")
ports = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in ports if name not in ("mbist_start", "mbist_done", "mbist_fail")]
if len(ports) - len(kept) != 3:
    sys.exit("tie_test_ports: the header does not list the three self-test ports")
text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]

replacements = [
    ("  input mbist_start;\n", "  wire mbist_start;\n  assign mbist_start = 1'b0;\n"),
    ("  output mbist_done;\n", "  wire mbist_done;\n"),
    ("  output mbist_fail;\n", "  wire mbist_fail;\n"),
]
for old, new in replacements:
    if text.count(old) != 1:
        sys.exit(f"tie_test_ports: {old.strip()!r} found {text.count(old)} times")
    text = text.replace(old, new)

open(args.out, "w").write(text)
print(f"tie_test_ports: {args.out} without mbist_start, mbist_done and mbist_fail")

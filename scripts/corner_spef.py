"""Writes the flow's final extraction with the capacitance of one sign-off corner."""

import argparse
import re
import sys

# Sign-off scales the capacitance of the nominal IHP extraction to its slow (maximum RC) and fast (minimum RC)
# corners and leaves resistance as extracted. Its help (signoff help timing, corners and parasitics) gives about 11%
# from nominal, and the *C_UNIT lines of its slow and fast SPEF give these factors.
FACTORS = {"slow": "1.12", "typ": "1", "fast": "0.88"}

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True, help="the flow's extraction at nominal capacitance")
parser.add_argument("--corner", required=True, choices=sorted(FACTORS))
parser.add_argument("--out", required=True, help="the corner's SPEF")
args = parser.parse_args()

with open(args.spef) as file:
    text = file.read()
units = re.findall(r"^\*C_UNIT\b.*$", text, re.M)
if units != ["*C_UNIT 1 PF"]:
    sys.exit(f"corner_spef: {args.spef} has {units or 'no *C_UNIT line'}, where one line '*C_UNIT 1 PF' is expected")

note = f"// Written by scripts/corner_spef.py from {args.spef}, capacitance of the {args.corner} corner"
text = re.sub(r"^\*C_UNIT 1 PF$", f"*C_UNIT {FACTORS[args.corner]} PF\n{note}", text, count=1, flags=re.M)
with open(args.out, "w") as file:
    file.write(text)

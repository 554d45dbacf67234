import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True, help="the kit's Liberty")
parser.add_argument("--out", required=True, help="copy with the given cells alone, for mapping onto spares")
parser.add_argument("cells", nargs="+", help="cell names without the sg13g2_ prefix")
args = parser.parse_args()

with open(args.liberty) as handle:
    text = handle.read()
starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
if not starts:
    sys.exit(f"spare_liberty: no cell in {args.liberty}")
kept = [text[:starts[0].start()]]
wanted = {f"sg13g2_{cell}" for cell in args.cells}
found = set()
for match in starts:
    depth = 0
    end = match.end() - 1
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    if match.group(1) in wanted:
        kept.append(text[match.start():end + 1])
        found.add(match.group(1))
if found != wanted:
    sys.exit(f"spare_liberty: {sorted(wanted - found)} not in {args.liberty}")
kept.append("\n}\n")
with open(args.out, "w") as handle:
    handle.write("".join(kept))
print(f"spare_liberty: {len(found)} cells written to {args.out}")

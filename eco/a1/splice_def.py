import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def net_entries(path):
    in_nets = False
    entry = []
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if not entry:
                match = ENTRY.match(line)
                if not match:
                    sys.exit(f"splice: unparsed NETS line in {path}: {line.rstrip()}")
                name = match.group(1)
            entry.append(line)
            if line.rstrip().endswith(";"):
                yield name, "".join(entry)
                entry = []
    if entry:
        sys.exit(f"splice: {path} ends inside the entry of {name}")


parser = argparse.ArgumentParser(description="Copies the rerouted nets' entries out of the held-layer route's DEF.")
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", nargs="+", required=True, help="files that list the rerouted nets")
parser.add_argument("--output", required=True)
args = parser.parse_args()

names = set()
for path in args.nets:
    with open(path) as handle:
        names.update(line.strip() for line in handle if line.strip())
if not names:
    sys.exit("splice: no rerouted nets listed")

routed = {name: text for name, text in net_entries(args.routed) if name in names}
missing = names - set(routed)
if missing:
    sys.exit(f"splice: {len(missing)} nets missing from {args.routed}, {sorted(missing)[0]} first")
for name, text in routed.items():
    if "+ ROUTED" not in text:
        sys.exit(f"splice: {name} has no routing in {args.routed}")

with open(args.output, "w") as output:
    for name in sorted(routed):
        output.write(routed[name])
print(f"splice: {len(routed)} nets from {args.routed}")

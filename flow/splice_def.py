"""Splices the routed wires of the touched nets into the edited DEF.

The edited DEF holds the change's connections with the touched nets unrouted and every other
net as release 1.2 routed it. The scratch DEF holds the same netlist with the touched nets
routed and the others turned special. Each touched net's entry is taken from the scratch DEF,
after checking that both entries join the same pins; every other line stays as it is.
"""

import argparse
import re
import sys


def nets_section(text):
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    return start, end


def entries(text):
    start, end = nets_section(text)
    body = text[start:end]
    found = {}
    for match in re.finditer(r"\n    - (\S+)(.*?;)(?=\n)", body, re.S):
        found[match.group(1).replace("\\", "")] = (start + match.start(), start + match.end(), match.group(0))
    return found


def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    edited = open(arguments.edited).read()
    routed = open(arguments.routed).read()
    touched = [line.strip().replace("\\", "") for line in open(arguments.touched) if line.strip()]
    before = entries(edited)
    after = entries(routed)

    problems = []
    replacements = []
    for name in touched:
        if name not in before:
            problems.append(f"{name}: not in the edited DEF")
            continue
        if name not in after:
            problems.append(f"{name}: not routed in the scratch DEF")
            continue
        if pins(before[name][2]) != pins(after[name][2]):
            problems.append(f"{name}: the scratch DEF joins other pins")
            continue
        replacements.append((before[name][0], before[name][1], after[name][2]))
    # The held nets come out of the scratch session without wires; none may carry any.
    extra = sorted(name for name in set(after) - set(touched) if "ROUTED" in after[name][2])
    if extra:
        problems.append(f"{len(extra)} nets routed in the scratch DEF that the change did not touch: {' '.join(extra[:10])}")
    if problems:
        print("\n".join(problems), file=sys.stderr)
        sys.exit(1)

    pieces = []
    position = 0
    for start, end, text in sorted(replacements):
        pieces.append(edited[position:start])
        pieces.append(text)
        position = end
    pieces.append(edited[position:])
    with open(arguments.out, "w") as channel:
        channel.write("".join(pieces))
    print(f"splice: {len(replacements)} touched nets take their new wires, {len(before) - len(replacements)} keep theirs")


if __name__ == "__main__":
    main()

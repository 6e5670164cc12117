import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", required=True, action="append",
                        help="escaped instance name, without its backslash")
    parser.add_argument("--pin", default="RESET_B")
    parser.add_argument("--inactive", default="1'b1")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # INSTANCES
    # Each instance runs from its name to the semicolon that closes its pin list.
    for name in arguments.instance:
        match = re.search(r"\\" + re.escape(name) + r"\s+\(([^;]*)\);", text)
        if not match:
            sys.exit(f"untie_reset: no instance {name} in {arguments.netlist}")
        pins = match.group(1)
        tied, count = re.subn(r"\." + arguments.pin + r"\(([^()]*)\)",
                              f".{arguments.pin}({arguments.inactive})", pins)
        if count != 1:
            sys.exit(f"untie_reset: {name} has {count} {arguments.pin} pins")
        text = text[:match.start(1)] + tied + text[match.end(1):]
        print(f"{name}: {arguments.pin} tied to {arguments.inactive}")

    with open(arguments.out, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()

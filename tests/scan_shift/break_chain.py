import argparse
import re
import sys

FLOP = re.compile(r"^[ \t]*(SDF[HL]x\w+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def pin(body, name):
    match = re.search(r"\.%s\(\s*(.*?)\s*\)\s*(,|$)" % name, body, re.S)
    if match is None:
        sys.exit(f"break_chain: no {name} connection in {body[:80]}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--members", required=True)
    parser.add_argument("--mode", required=True, choices=["skip", "cross", "enable"])
    parser.add_argument("netlist")
    parser.add_argument("broken")
    arguments = parser.parse_args()

    chains = {}
    with open(arguments.members) as handle:
        for line in handle:
            chain, position, name = line.split(maxsplit=2)
            chains.setdefault(int(chain), []).append(name.strip())
    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = {match.group(2).lstrip("\\"): match for match in FLOP.finditer(text)}

    # Only flops of this netlist can be changed, not those inside a hardened block.
    own = {chain: [name for name in names if "/" not in name] for chain, names in chains.items()}
    usable = [chain for chain in sorted(own) if len(own[chain]) >= 4]
    if not usable:
        sys.exit("break_chain: no chain with four flops of this netlist")
    chain = usable[-1]
    target = own[chain][len(own[chain]) // 2]
    match = flops[target]
    body = match.group(3)

    # SKIP removes the stage before the target, CROSS feeds the target from another chain, and
    # ENABLE ties the target's SE low so that it captures D while the others shift.
    if arguments.mode == "skip":
        before = flops[own[chain][len(own[chain]) // 2 - 1]]
        new_net = pin(before.group(3), "SI").group(1)
        old = pin(body, "SI")
        change = f"{target}.SI now {new_net}, so {before.group(2).lstrip(chr(92))} leaves chain {chain}"
    elif arguments.mode == "cross":
        others = [other for other in usable if other != chain]
        if not others:
            sys.exit("break_chain: cross needs a second chain")
        donor = flops[own[others[0]][len(own[others[0]]) // 2]]
        new_net = pin(donor.group(3), "QN").group(1)
        old = pin(body, "SI")
        change = f"{target}.SI now {new_net}, the QN of {donor.group(2).lstrip(chr(92))} on chain {others[0]}"
    else:
        new_net = "1'b0"
        old = pin(body, "SE")
        change = f"{target}.SE tied low on chain {chain}"

    # An escaped name ends at white space.
    if new_net.startswith("\\"):
        new_net += " "
    start = match.start(3) + old.start(1)
    end = match.start(3) + old.end(1)
    with open(arguments.broken, "w") as handle:
        handle.write(text[:start] + new_net + text[end:])
    print(f"break_chain: {arguments.mode}: {change}")


if __name__ == "__main__":
    main()

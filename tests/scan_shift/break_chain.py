import argparse
import re
import sys

FLOP = re.compile(r"^[ \t]*(SDF[HL]x\w+|DFFHQNx\w+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def net_text(net):
    # An escaped name ends at white space.
    return net + " " if net.startswith("\\") else net


def pin(body, name):
    match = re.search(r"\.%s\(\s*(.*?)\s*\)\s*(,|$)" % name, body, re.S)
    if match is None:
        sys.exit(f"break_chain: no {name} connection in {body[:80]}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--members")
    parser.add_argument("--mode", required=True, choices=["skip", "cross", "enable", "bypass"])
    parser.add_argument("netlist")
    parser.add_argument("broken")
    arguments = parser.parse_args()
    if arguments.mode != "bypass" and arguments.members is None:
        sys.exit(f"break_chain: {arguments.mode} needs --members")

    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = {match.group(2).lstrip("\\"): match for match in FLOP.finditer(text)}

    # BYPASS
    # A buffer from D to QN takes the place of the last head register, which stays in the netlist
    # with QN open. The chain still shifts, one stage shorter. The heads are found by name, so that
    # this copy can be made before the good netlist is traced.
    if arguments.mode == "bypass":
        heads = sorted(name for name, match in flops.items()
                       if match.group(1).startswith("DFFHQNx") and "scan_head_q" in name)
        if not heads:
            sys.exit("break_chain: no head register in the netlist")
        target = heads[-1]
        match = flops[target]
        data = pin(match.group(3), "D").group(1)
        output = pin(match.group(3), "QN")
        buffer = f"  BUFx2_ASAP7_75t_R scan_head_bypass (.A({net_text(data)}), .Y({net_text(output.group(1))}));\n"
        start = match.start(3) + output.start(1)
        end = match.start(3) + output.end(1)
        with open(arguments.broken, "w") as handle:
            handle.write(text[:match.start()] + buffer + text[match.start():start] + text[end:])
        print(f"break_chain: bypass: {target} bypassed by a buffer from {data} to {output.group(1)}")
        return

    chains = {}
    with open(arguments.members) as handle:
        for line in handle:
            chain, position, name = line.split(maxsplit=2)
            chains.setdefault(int(chain), []).append(name.strip())

    # Only flops of this netlist can be changed, not those inside a hardened block.
    own = {chain: [name for name in names if "/" not in name and "scan_head_q" not in name]
           for chain, names in chains.items()}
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

    start = match.start(3) + old.start(1)
    end = match.start(3) + old.end(1)
    with open(arguments.broken, "w") as handle:
        handle.write(text[:start] + net_text(new_net) + text[end:])
    print(f"break_chain: {arguments.mode}: {change}")


if __name__ == "__main__":
    main()

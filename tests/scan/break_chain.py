"""Write a copy of a netlist with the scan input of the middle flop of one chain tied low."""
import argparse
import re
import sys

from scan_trace import BUFFER, INVERTER, Netlist, ParseError


def chain_order(netlist, chain):
    """The chain's flops in shift order, found by walking SI and QN pins and buffers, without cell models."""
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        left, right = find(left), find(right)
        if left != right:
            parent[right] = left
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin in ("SI", "A"):
            if isinstance(pins.get(pin), str):
                loads.setdefault(find(pins[pin]), []).append((name, pin))
    order = []
    nets = [find(f"scan_in[{chain}]")]
    while nets:
        net = nets.pop()
        for name, pin in loads.get(net, []):
            master, pins = netlist.instances[name]
            if pin == "SI":
                order.append(name)
                nets.append(find(pins["QN"]))
            elif (BUFFER.match(master) or INVERTER.match(master)) and isinstance(pins.get("Y"), str):
                nets.append(find(pins["Y"]))
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("--chain", type=int, required=True)
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist)
    except (ParseError, OSError) as error:
        sys.exit(f"break_chain: {error}")
    order = chain_order(netlist, args.chain)
    if len(order) < 3:
        sys.exit(f"break_chain: chain {args.chain} has {len(order)} flops")
    victim = order[len(order) // 2]
    master = netlist.instances[victim][0]

    # tie SI low inside the victim's own instance statement
    text = netlist.text
    start = re.search(re.escape(f" {master} {victim}") + r"\s*\(", text)
    if start is None:
        sys.exit(f"break_chain: no statement for {victim}")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start.start():end])
    if count != 1:
        sys.exit(f"break_chain: {count} SI pins on {victim}")
    with open(args.broken, "w") as handle:
        handle.write(text[:start.start()] + statement + text[end:])
    print(f"chain {args.chain}: tied SI of flop {len(order) // 2 + 1} of {len(order)} ({victim}) low")


if __name__ == "__main__":
    main()

"""Counts the hold buffers of a routed DEF by the kind of path that they delay."""
import collections
import re
import sys

PORT_BUFFER = "BUFx2_ASAP7_75t_L"
SCAN_FLOP = "SDFH"
CLASSES = ["scan_inside_group", "scan_across_groups", "scan_port", "functional", "port_input", "output_port", "sram_input"]


def read_def(path):
    masters, nets, net_of = {}, {}, {}
    section, net, routed = None, None, False
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                name, master = text.split()[1:3]
                masters[name] = master
            elif section == "nets":
                if text.startswith("- "):
                    net, routed = text.split()[1], False
                    nets[net] = []
                    text = text[len(net) + 3:]
                if net is None:
                    continue
                if not routed:
                    if "+" in text:
                        text, routed = text.split("+")[0], True
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                        nets[net].append((instance, pin))
                        net_of[instance, pin] = net
                if text.endswith(";"):
                    net = None
    return masters, nets, net_of


def main(path):
    masters, nets, net_of = read_def(path)
    is_hold = lambda name: re.fullmatch(r"hold\d+", name) is not None

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance != "PIN" and (pin in ("Y", "QN") or pin.startswith("rd_out")):
                return instance
        return "PIN"

    heads = [name for name in masters if is_hold(name) and not is_hold(driver(net_of.get((name, "A"))))]
    links, buffers, lengths = collections.Counter(), collections.Counter(), collections.Counter()
    for head in heads:
        source = driver(net_of[head, "A"])
        if source == "PIN" or masters.get(source) == PORT_BUFFER and source.startswith("input"):
            origin = "port"
        elif masters.get(source, "").startswith(SCAN_FLOP):
            origin = "flop"
        else:
            origin = "logic"
        waiting, count, ends = [head], 0, []
        while waiting:
            buffer = waiting.pop()
            count += 1
            for instance, pin in nets.get(net_of.get((buffer, "Y")), []):
                if instance == buffer:
                    continue
                (waiting if is_hold(instance) else ends).append(instance if is_hold(instance) else (instance, pin))
        kinds = set()
        for instance, pin in ends:
            master = masters.get(instance, "")
            if master.startswith("fakeram"):
                kinds.add("sram_input")
            elif instance == "PIN" or master == PORT_BUFFER and instance.startswith("output"):
                kinds.add("output_port")
            elif pin == "SI" and origin == "flop":
                same = net_of.get((source, "CLK")) == net_of.get((instance, "CLK"))
                kinds.add("scan_inside_group" if same else "scan_across_groups")
            elif pin == "SI":
                kinds.add("scan_port")
            else:
                kinds.add("port_input" if origin == "port" else "functional")
        kind = min(kinds, key=CLASSES.index) if kinds else "functional"
        links[kind] += 1
        buffers[kind] += count
        lengths[count] += 1
    total = sum(1 for name in masters if is_hold(name))
    print(f"hold buffers: {total} in {len(heads)} links of {path}")
    for kind in CLASSES:
        print(f"hold buffers: {kind:20s} {links[kind]:6d} links {buffers[kind]:6d} buffers")
    print("hold buffers: per link " + ", ".join(f"{size}: {lengths[size]}" for size in sorted(lengths)))
    cells = collections.Counter(masters[name] for name in masters if is_hold(name))
    print("hold buffers: cells " + ", ".join(f"{cell} {count}" for cell, count in cells.most_common()))


if __name__ == "__main__":
    main(sys.argv[1])

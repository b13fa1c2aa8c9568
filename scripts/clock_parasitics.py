import os
import sys

CAP_UNITS = {"FF": 1.0, "PF": 1e3}
RES_UNITS = {"OHM": 1e-3, "KOHM": 1.0}


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise SpefError(f"{path}:{line_number}: '{text}' is no single value") from None


# SPEF
# Every net in wanted with its total capacitance from the D_NET line, its ground capacitance, its coupling
# capacitance by the other net's name, and its resistance. Capacitance in fF, resistance in kohm. A coupling entry
# may end on another net's node or on a pin, whose net comes from the CONN sections of the whole file.
def read_spef(path, wanted):
    names = {}
    nets = {}
    net_names = set()
    pins = {}
    cap_scale = None
    res_scale = None
    section = None
    name = None
    current = None

    def node_name(node):
        base, colon, pin = node.rpartition(":") if ":" in node else (node, "", "")
        return plain(names.get(base, base)) + colon + pin

    with open(path) as spef:
        for line_number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if section == "map" and keyword.startswith("*") and keyword[1:].isdigit():
                names[keyword] = words[1]
                continue
            if keyword in ("*C_UNIT", "*R_UNIT"):
                units = CAP_UNITS if keyword == "*C_UNIT" else RES_UNITS
                if len(words) != 3 or words[2].upper() not in units:
                    raise SpefError(f"{path}:{line_number}: unknown unit '{line.rstrip()}'")
                scale = number(words[1], path, line_number) * units[words[2].upper()]
                if keyword == "*C_UNIT":
                    cap_scale = scale
                else:
                    res_scale = scale
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise SpefError(f"{path}:{line_number}: a D_NET before the units")
                name = plain(names.get(words[1], words[1]))
                net_names.add(name)
                section = "net"
                current = None
                if name in wanted:
                    current = {"total": number(words[2], path, line_number) * cap_scale, "ground": 0.0,
                               "coupling": {}, "resistance": 0.0, "entries": []}
                    nets[name] = current
            elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = keyword
            elif keyword == "*END":
                section = None
                current = None
            elif section == "*CONN" and keyword in ("*I", "*P"):
                pins[node_name(words[1])] = name
            elif keyword.startswith("*") and section not in ("*CAP", "*RES", "*INDUC"):
                section = None
            elif current is None:
                continue
            elif section == "*CAP" and len(words) == 3:
                current["ground"] += number(words[2], path, line_number) * cap_scale
            elif section == "*CAP" and len(words) == 4:
                value = number(words[3], path, line_number) * cap_scale
                current["entries"].append((node_name(words[1]), node_name(words[2]), value, line_number))
            elif section == "*RES" and len(words) == 4:
                current["resistance"] += number(words[3], path, line_number) * res_scale
            elif section == "*INDUC":
                continue
            else:
                raise SpefError(f"{path}:{line_number}: unparsed line '{line.rstrip()}'")
    if cap_scale is None:
        raise SpefError(f"{path}: no *C_UNIT")

    def owner(node):
        if node in pins:
            return pins[node]
        base = node.rpartition(":")[0]
        return base if base in net_names else None

    for name, net in nets.items():
        for first, second, value, line_number in net.pop("entries"):
            other = owner(first) if owner(second) == name else owner(second)
            if other is None:
                raise SpefError(f"{path}:{line_number}: no net found for the coupling node of {name}")
            net["coupling"][other] = net["coupling"].get(other, 0.0) + value
    return nets


# SPLICE
# The first SPEF with the D_NETs of the named nets taken from the second, their names written out in full, since
# the two name maps need not agree.
def splice(before_path, after_path, nets_path, out_path):
    with open(nets_path) as lines:
        wanted = {plain(line.strip()) for line in lines if line.strip()}
    names = {}
    blocks = {}
    block = None
    section = None
    with open(after_path) as spef:
        for line in spef:
            words = line.split()
            if words and words[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and words and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif words and words[0] == "*D_NET":
                section = None
                if plain(names.get(words[1], words[1])) in wanted:
                    block = []
            if block is not None:
                block.append(" ".join(full_name(word, names) for word in words))
                if words and words[0] == "*END":
                    blocks[plain(names.get(block[0].split()[1], block[0].split()[1]))] = block
                    block = None
    if set(blocks) != wanted:
        raise SpefError(f"{after_path} has no D_NET for {', '.join(sorted(wanted - set(blocks)))}")

    names = {}
    section = None
    skipping = False
    replaced = 0
    with open(before_path) as spef, open(out_path, "w") as out:
        for line in spef:
            words = line.split()
            if words and words[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and words and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif words and words[0] == "*D_NET":
                section = None
                name = plain(names.get(words[1], words[1]))
                if name in blocks:
                    out.write("\n".join(blocks[name]) + "\n")
                    skipping = True
                    replaced += 1
            if skipping:
                if words and words[0] == "*END":
                    skipping = False
                continue
            out.write(line)
    if replaced != len(blocks):
        raise SpefError(f"{before_path} has {replaced} of the {len(blocks)} D_NETs to replace")
    print(f"{replaced} D_NETs of {before_path} replaced from {after_path}")


def full_name(word, names):
    base, colon, rest = word.partition(":")
    return names[base] + colon + rest if base in names else word


def main(before_path, after_path, clock_path, rewired_path, summary_path):
    verdicts = {}
    with open(clock_path) as lines:
        for line in lines:
            name, verdict = line.rstrip("\n").split("\t")
            verdicts[plain(name)] = verdict
    if not verdicts:
        raise SpefError(f"{clock_path} names no clock net")
    with open(rewired_path) as lines:
        rewired = {plain(line.strip()) for line in lines if line.strip()}

    before = read_spef(before_path, verdicts)
    after = read_spef(after_path, verdicts)
    both = [name for name in verdicts if name in before and name in after]
    missing_before = [name for name in verdicts if name not in before and verdicts[name] != "only_after"]
    missing_after = [name for name in verdicts if name not in after and verdicts[name] != "only_before"]
    print(f"{len(both)} clock nets in both SPEFs, {len(missing_before)} missing from the first, "
          f"{len(missing_after)} from the second")
    for name in (missing_before + missing_after)[:10]:
        print(f"  {name}")

    # CHANGES
    coupling_entries = sum(len(nets[name]["coupling"]) for nets in (before, after) for name in both)
    changes = []
    coupling_rewired = coupling_other = ground = resistance = 0.0
    for name in both:
        old, new = before[name], after[name]
        delta = new["total"] - old["total"]
        if delta == 0.0 and old["coupling"] == new["coupling"] and old["ground"] == new["ground"]:
            continue
        to_rewired = to_other = 0.0
        partners = []
        for other in set(old["coupling"]) | set(new["coupling"]):
            step = new["coupling"].get(other, 0.0) - old["coupling"].get(other, 0.0)
            if step == 0.0:
                continue
            if other in rewired:
                to_rewired += step
            else:
                to_other += step
            partners.append((abs(step), other, step))
        coupling_rewired += to_rewired
        coupling_other += to_other
        ground += new["ground"] - old["ground"]
        resistance += new["resistance"] - old["resistance"]
        partners.sort(reverse=True)
        changes.append((abs(delta), name, old, new, delta, to_rewired, to_other, partners))
    changes.sort(key=lambda change: change[0], reverse=True)
    same = [change for change in changes if verdicts[change[1]] == "same"]
    total = sum(change[4] for change in changes)
    largest = changes[0] if changes else (0.0, "none", None, None, 0.0)

    print(f"{len(changes)} clock nets with other capacitance, {total:+.4f} fF in all, "
          f"{sum(change[0] for change in changes):.4f} fF of absolute change, at most {largest[4]:+.4f} fF on {largest[1]}")
    print(f"{len(same)} of them with the same wiring in both databases")
    print(f"{coupling_entries} coupled nets on the clock nets of both SPEFs together")
    if changes:
        print(f"change of ground capacitance {ground:+.4f} fF, coupling to nets routed again {coupling_rewired:+.4f} fF, "
              f"to other nets {coupling_other:+.4f} fF, resistance {resistance:+.6f} kohm")
        print(f"  {'net':<40} {'wiring':<8} {'before':>9} {'after':>9} {'change':>9} {'rerouted':>9} {'other':>9}  "
              f"largest coupling change")
        for _, name, old, new, delta, to_rewired, to_other, partners in changes[:15]:
            partner = f"{partners[0][2]:+.4f} with {partners[0][1]}" if partners else ""
            print(f"  {name:<40} {verdicts[name]:<8} {old['total']:9.4f} {new['total']:9.4f} {delta:+9.4f} "
                  f"{to_rewired:+9.4f} {to_other:+9.4f}  {partner}")
        print("  capacitance in fF; rerouted and other are the changes of coupling to nets that the hold stage routed")
        print("  again or created, and to all other nets")

    if same:
        print(f"  changed with the same wiring: {', '.join(change[1] for change in same[:20])}"
              + (f" and {len(same) - 20} more" if len(same) > 20 else ""))
    with open(os.path.join(os.path.dirname(summary_path), "changed_clock_nets.txt"), "w") as listing:
        for _, name, old, new, delta, to_rewired, to_other, partners in changes:
            couplings = " ".join(f"{other}:{step:+.5f}" for _, other, step in partners)
            listing.write(f"{name}\t{verdicts[name]}\t{old['total']:.5f}\t{new['total']:.5f}\t{delta:+.5f}\t{couplings}\n")

    with open(summary_path, "w") as summary:
        summary.write(f"changed {len(changes)}\nchanged_same_wiring {len(same)}\nsum {total}\n")
        summary.write(f"largest {largest[4]}\nlargest_net {{{largest[1]}}}\ncoupling_entries {coupling_entries}\n")
        summary.write(f"coupling_rewired {coupling_rewired}\ncoupling_other {coupling_other}\nground {ground}\n")
        summary.write(f"missing {len(missing_before) + len(missing_after)}\n")


if __name__ == "__main__":
    splicing = len(sys.argv) == 6 and sys.argv[1] == "splice"
    if len(sys.argv) != 6:
        sys.exit("usage: clock_parasitics.py BEFORE.spef AFTER.spef CLOCK_NETS REWIRED_NETS SUMMARY\n"
                 "       clock_parasitics.py splice BEFORE.spef AFTER.spef NETS OUT.spef")
    try:
        if splicing:
            splice(*sys.argv[2:])
        else:
            main(*sys.argv[1:])
    except (SpefError, OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL: {error}")

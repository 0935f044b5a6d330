#!/usr/bin/env python3
import argparse
import os
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
ICG_NAME = re.compile(r"^ICG\w+_ASAP7_75t_(R|L|SL)$")
VT_TAG = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# CHAIN REPORT
def read_chains(path):
    if not os.path.isfile(path):
        raise Failure(f"no chain report {path}")
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            header = re.fullmatch(r"chain (\d+) (\d+)", line)
            member = re.fullmatch(r"  (\S+)", line)
            if header:
                if int(header.group(1)) != len(chains):
                    raise Failure(f"{path}:{number}: chain {header.group(1)} out of order")
                chains.append((int(header.group(2)), []))
            elif member and chains:
                chains[-1][1].append(plain(member.group(1)))
            else:
                raise Failure(f"{path}:{number}: unparsed line: {line!r}")
    seen = set()
    for index, (count, flops) in enumerate(chains):
        if count != len(flops) or count == 0:
            raise Failure(f"{path}: chain {index} declares {count} flops and lists {len(flops)}")
        for flop in flops:
            if flop in seen:
                raise Failure(f"{path}: flop {flop} is on two chains")
            seen.add(flop)
    return chains


# NETLIST
# Instances of every module in a netlist, as {module: [(cell, instance, connected)]}
def read_instances(path):
    if not os.path.isfile(path):
        raise Failure(f"no netlist {path}")
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/|^\s*`[^\n]*", "", netlist.read(), flags=re.S | re.M)
    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first == "module":
            current = plain(re.match(r"module\s+(\\\S+|[A-Za-z_][\w$]*)", statement).group(1))
            modules[current] = []
        elif first in KEYWORDS:
            continue
        else:
            instance = re.fullmatch(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
            if instance is None or current is None:
                raise Failure(f"{path}: unparsed statement: {statement[:120]!r}")
            connected = instance.group(3).strip() != ""
            modules[current].append((instance.group(1), plain(instance.group(2)), connected))
    if not modules:
        raise Failure(f"{path}: no module")
    return modules


def defined_modules(path):
    with open(path) as source:
        return set(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", source.read(), re.M))


def is_icg(cell, liberty_dir):
    vt = ICG_NAME.match(cell)
    if vt is None:
        return False
    library = os.path.join(liberty_dir, f"asap7sc7p5t_SEQ_{VT_TAG[vt.group(1)]}_SS_nldm_220123.lib")
    if not os.path.isfile(library):
        raise Failure(f"no Liberty file {library}")
    with open(library) as liberty:
        text = liberty.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        return False
    head = text[start:start + 400]
    return "clock_gating_integrated_cell : latch_posedge_precontrol" in head


def command_models(arguments):
    defined = set()
    for path in arguments.models:
        if not os.path.isfile(path):
            raise Failure(f"no model file {path}")
        defined |= defined_modules(path)
    with open(arguments.icg) as source:
        icg_text = source.read()
    icg_cells = defined_modules(arguments.icg)
    if len(icg_cells) != 1:
        raise Failure(f"{arguments.icg} should hold one clock gate model")
    icg_model = icg_cells.pop()
    defined.add(icg_model)

    usage = {}
    for path in arguments.netlists:
        for module, instances in read_instances(path).items():
            defined.add(module)
            for cell, _, connected in instances:
                usage.setdefault(cell, []).append(connected)

    extra = []
    missing = []
    for cell in sorted(usage):
        if cell in defined:
            continue
        if is_icg(cell, arguments.liberty_dir):
            # Every ASAP7 ICG is a positive-edge precontrol latch gate with the pins CLK, ENA, SE and
            # GCLK, so a larger one reuses the clock gate model under its own name.
            extra.append(re.sub(rf"\bmodule\s+{icg_model}\b", f"module {cell}", icg_text))
            print(f"scan models: {cell} ({len(usage[cell])}) uses the {icg_model} model")
        elif not any(usage[cell]):
            extra.append(f"module {cell};\nendmodule\n")
            print(f"scan models: {cell} ({len(usage[cell])}) has no pins connected, empty model")
        else:
            missing.append(f"{cell} ({len(usage[cell])})")
    if missing:
        raise Failure("no model for " + ", ".join(missing))
    for cell in sorted(usage):
        if ICG_NAME.match(cell) and cell in defined:
            print(f"scan models: {cell} ({len(usage[cell])}) uses the {icg_model} model")
    with open(arguments.out, "w") as out:
        out.write("// Generated by scripts/scan_shift.py for the scan shift simulation.\n")
        out.write("\n".join(extra))


# LENGTHS
def count_scan_flops(path, module):
    modules = read_instances(path)
    if module not in modules:
        raise Failure(f"{path}: no module {module}")
    return {name for cell, name, _ in modules[module] if cell.startswith("SDFH")}


def check_membership(report, chains, netlist, module):
    flops = count_scan_flops(netlist, module)
    listed = {flop for _, members in chains for flop in members}
    absent = listed - flops
    if absent:
        raise Failure(f"{netlist}: {len(absent)} flops of {report} are not scan flops there, e.g. {sorted(absent)[0]}")
    unchained = flops - listed
    if unchained:
        raise Failure(f"{netlist}: {len(unchained)} scan flops on no chain of {report}, e.g. {sorted(unchained)[0]}")
    return len(flops)


def command_lengths(arguments):
    slice_chains = read_chains(arguments.slice_report)
    if len(slice_chains) != 4:
        raise Failure(f"{arguments.slice_report}: {len(slice_chains)} chains, wvac_slice has 4")
    flops = check_membership(arguments.slice_report, slice_chains, arguments.slice_netlist, "wvac_slice")
    print(f"scan chains: wvac_slice {flops} scan flops on 4 chains")
    lengths = [count for count, _ in slice_chains]
    if arguments.level == "top":
        top_chains = read_chains(arguments.top_report)
        if len(top_chains) != 17:
            raise Failure(f"{arguments.top_report}: {len(top_chains)} chains, wvac has 17")
        flops = check_membership(arguments.top_report, top_chains, arguments.top_netlist, "wvac")
        print(f"scan chains: wvac {flops} scan flops on 17 chains")
        lengths = [top_chains[k][0] + (lengths[k % 4] if k < 16 else 0) for k in range(17)]
    with open(arguments.out, "w") as out:
        out.write("".join(f"{length:x}\n" for length in lengths))
    print(f"scan chains: {arguments.level} lengths " + " ".join(str(length) for length in lengths))


# FAULTS
def flop_statement(text, flop):
    head = re.compile(r"(?m)^\s*SDFH\w+\s+\\?" + re.escape(flop) + r"\s+\(")
    found = head.search(text)
    if found is None:
        raise Failure(f"no instance {flop} in the netlist")
    end = text.index(");", found.end())
    return found.start(), end


def si_net(text, flop):
    start, end = flop_statement(text, flop)
    pin = re.compile(r"\.SI\((\\\S+ |[^()\s]+)\s*\)")
    found = pin.search(text, start, end)
    if found is None:
        raise Failure(f"no SI connection on {flop}")
    return found


def command_faults(arguments):
    chains = read_chains(arguments.report)
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    notes = []

    # Chain 0: one SI tied low
    flops = chains[0][1]
    target = flops[len(flops) // 2]
    found = si_net(text, target)
    text = text[:found.start(1)] + "1'b0" + text[found.end(1):]
    notes.append(f"chain 0: SI of {target} tied low")

    # Chain 1: one SI moved to the previous flop's input, so that flop drops out
    flops = chains[1][1]
    position = len(flops) // 2
    earlier = si_net(text, flops[position - 1]).group(1)
    found = si_net(text, flops[position])
    text = text[:found.start(1)] + earlier + text[found.end(1):]
    notes.append(f"chain 1: SI of {flops[position]} moved to the input of {flops[position - 1]}")

    # Chain 2: an inverter added before one SI
    flops = chains[2][1]
    target = flops[len(flops) // 2]
    found = si_net(text, target)
    driver = found.group(1)
    text = text[:found.start(1)] + "scan_fault_inverted" + text[found.end(1):]
    declaration = re.search(r"(?m)^\s*wire\s", text).start()
    text = text[:declaration] + " wire scan_fault_inverted;\n" + text[declaration:]
    ending = text.rindex("endmodule")
    text = (text[:ending] + f" INVx1_ASAP7_75t_R scan_fault_inverter (.A({driver}),\n"
            "    .Y(scan_fault_inverted));\n" + text[ending:])
    notes.append(f"chain 2: inverter added before SI of {target}")

    with open(arguments.out, "w") as out:
        out.write(text)
    for note in notes:
        print(f"scan fault: {note}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models")
    models.add_argument("--models", nargs="+", required=True)
    models.add_argument("--icg", required=True)
    models.add_argument("--liberty-dir", required=True)
    models.add_argument("--out", required=True)
    models.add_argument("netlists", nargs="+")

    lengths = commands.add_parser("lengths")
    lengths.add_argument("--level", choices=["slice", "top"], required=True)
    lengths.add_argument("--slice-netlist", required=True)
    lengths.add_argument("--slice-report", required=True)
    lengths.add_argument("--top-netlist")
    lengths.add_argument("--top-report")
    lengths.add_argument("--out", required=True)

    faults = commands.add_parser("faults")
    faults.add_argument("--netlist", required=True)
    faults.add_argument("--report", required=True)
    faults.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        {"models": command_models, "lengths": command_lengths, "faults": command_faults}[arguments.command](arguments)
    except (Failure, OSError) as error:
        print(f"scan shift FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

# ----------------------------------------------------------------------
# check_scan_false_path.py  Scan inputs reach only scan flop SI pins
# ----------------------------------------------------------------------
"""Usage: check_scan_false_path.py --top lusk_tdu
           --netlist build/lusk_tdu/final.v --netlist build/tdu_slice/final.v
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan_shift import CONSTANT, is_buffer, is_inverter, loads_of, read_netlist  # noqa: E402

DEPTH = 64
OUTPUT_PINS = {"Y", "H", "L", "Q", "QN", "GCLK", "CON", "SN"}
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "assign")


def item(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)
    return 0 if ok else 1


def stop(text):
    item(False, "scan_false_path/setup", text)
    print("CHECK FAIL: cannot run")
    sys.exit(1)


# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------

def unparsed_statements(path):
    """Statements that the shared reader skips without a word."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    skipped = []
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        for statement in match.group(3).split(";"):
            statement = " ".join(statement.split())
            if not statement or statement.split()[0] in DECLARATIONS:
                continue
            if not re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement):
                skipped.append(f"{match.group(1)}: {statement[:80]}")
    return skipped


class Level:
    """One module with its loads, drivers and scan_en tree."""

    def __init__(self, module):
        self.module = module
        self.loads = loads_of(module)
        self.output_ports = {name for direction, name, _ in module.ports if direction == "output"}
        self.outputs = {net for direction, name, _ in module.ports if direction == "output"
                        for net in module.bits[name]}
        self.drivers = {}
        for master, name, pins in module.instances:
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    for net in nets:
                        self.drivers.setdefault(net, []).append(f"{name}/{pin} ({master})")
        for left, right in module.assigns:
            self.drivers.setdefault(left, []).append(f"assign from {right}")
        self.enables = self.enable_tree()

    def enable_tree(self):
        """Nets reached from scan_en, with the inverters passed on the way."""
        reached = {"scan_en": 0}
        pending = ["scan_en"]
        while pending:
            net = pending.pop()
            for master, name, pin, _, pins in self.loads.get(net, []):
                through = master == "assign" or (is_buffer(master) and pin == "A")
                output = pins.get("Y", [None])[0]
                if not through or not output or output in reached:
                    continue
                reached[output] = reached[net] + (1 if is_inverter(master) else 0)
                pending.append(output)
        return reached

    def enable_fault(self, net, where):
        """Why a net is not scan_en through buffers, or None."""
        if net is None:
            return f"{where} is unconnected"
        if CONSTANT.match(net):
            return f"{where} is tied to {net}"
        if net not in self.enables:
            source = ", ".join(self.drivers.get(net, [])) or "no driver found"
            return f"{where} net {net} is not driven from scan_en (driver {source})"
        if self.enables[net]:
            count = self.enables[net]
            return f"{where} net {net} is driven from scan_en through {count} inverter{'s' if count > 1 else ''}"
        return None


# ----------------------------------------------------------------------
# Fanout tracing
# ----------------------------------------------------------------------

def trace(levels, level, start, cache):
    """SI pins and faults in the fanout of one net of a level."""
    key = (level.module.name, start)
    if key in cache:
        return cache[key]
    si_pins, faults = [], []
    seen = {start}
    pending = [(start, 0)]
    while pending:
        net, depth = pending.pop()
        if net in level.outputs:
            faults.append(f"reaches output port {net}")
        for master, name, pin, bit, pins in level.loads.get(net, []):
            if pin in (levels[master].output_ports if master in levels else OUTPUT_PINS):
                continue
            where = f"{name}/{pin}" + (f"[{bit}]" if len(pins.get(pin, [])) > 1 else "")
            if master.startswith("SDFH") and pin == "SI":
                si_pins.append(name)
                fault = level.enable_fault(pins.get("SE", [None])[0], f"SE of {name}")
                if fault:
                    faults.append(fault)
            elif master == "assign" or (is_buffer(master) and pin == "A"):
                output = pins.get("Y", [None])[0]
                if output is None:
                    faults.append(f"{where} ({master}) drives nothing")
                elif depth >= DEPTH:
                    faults.append(f"more than {DEPTH} buffers before {where}")
                elif output not in seen:
                    seen.add(output)
                    pending.append((output, depth + 1))
            elif master in levels and pin == "scan_in":
                fault = level.enable_fault(pins.get("scan_en", [None])[0], f"{name}/scan_en")
                if fault:
                    faults.append(fault)
                below_si, below_faults = trace(levels, levels[master], f"scan_in[{bit}]", cache)
                si_pins += [f"{name}/{flop}" for flop in below_si]
                faults += [f"in {name} from scan_in[{bit}], {fault}" for fault in below_faults]
                if not below_si:
                    faults.append(f"{name}/scan_in[{bit}] reaches no SI pin inside {master}")
            else:
                faults.append(f"load {where} ({master}) is not an SI pin")
    cache[key] = (si_pins, faults)
    return cache[key]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        if not os.path.exists(path):
            stop(f"no netlist {path}")
        skipped = unparsed_statements(path)
        if skipped:
            stop(f"{len(skipped)} statements not parsed in {path}, first {skipped[0]}")
        found = read_netlist(path)
        if not found:
            stop(f"no module parsed in {path}")
        modules.update(found)
        print(f"NOTE netlist {path}: {', '.join(sorted(found))}", flush=True)
    if args.top not in modules:
        stop(f"no module {args.top} in {args.netlist}")
    top = modules[args.top]
    if "scan_in" not in top.bits or "scan_en" not in top.bits:
        stop(f"{args.top} has no scan_in or scan_en port")

    # Hardened blocks below are entered through their scan_in ports
    levels = {name: Level(module) for name, module in modules.items()}
    for master in sorted({inst[0] for inst in top.instances if inst[0] in modules}):
        print(f"NOTE block {master}: {len(modules[master].bits.get('scan_in', []))} scan_in bits", flush=True)

    failures = 0
    cache = {}
    for net in top.bits["scan_in"]:
        si_pins, faults = trace(levels, levels[args.top], net, cache)
        name = f"scan_false_path/{net}"
        if not si_pins and not faults:
            faults = ["no loads"]
        if faults:
            shown = "; ".join(faults[:6]) + (f"; {len(faults) - 6} more" if len(faults) > 6 else "")
            failures += item(False, name, f"{len(si_pins)} SI pins, {len(faults)} faults: {shown}")
        else:
            blocks = sorted({pin.split("/")[0] for pin in si_pins if "/" in pin})
            inside = f" ({sum(1 for pin in si_pins if '/' in pin)} inside {', '.join(blocks)})" if blocks else ""
            failures += item(True, name, f"{len(si_pins)} SI pins{inside}")

    print(f"CHECK FAIL: {failures} items" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
